.. =============================================================================
.. index.rst : contents of the block documents
.. =============================================================================

=====================
Pandanus-RPI
=====================

Pandanus-RPI is the replay input injector of the emulator host-interface
chip, a hardened ASAP7 block. Its documents are listed below.

=========================================  =====================================
Document                                   Contents
=========================================  =====================================
Pandanus-RPI replay input injector         log format, replay rules, floorplan
                                           and clocking
Pandanus-RPI ports and registers           ports and register map
Pandanus-RPI integration notes             what the chip top must provide
Pandanus-RPI design review                 review findings and their tests
Pandanus-RPI scheduled macro clock         macro clock arrivals and their paths
offsets                                    on the final layout of each release,
                                           one file a release (generated)
Pandanus-RPI release notes                 contents, sign-off and open items of
                                           each release
=========================================  =====================================
