# ==============================================================================
# view_libraries.tcl : kit and macro views at one corner
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)

# ------------------------------------------------------------------------------
# Abstracts
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# The macros have a typical view only, read at every corner.
foreach flavour {LVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                 SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_$corner] $group]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
