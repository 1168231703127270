.. =============================================================================
.. interface.rst : ports and registers of the replay injector
.. =============================================================================

=========================================
Pandanus-RPI ports and registers
=========================================

1 Ports
=======

All signals are active high unless the name ends in ``_n``. Every port is
sampled or driven on the rising edge of its clock. The ports are listed below
by interface.

1.1 Clocks, resets and test
---------------------------

===============  ====  =====  =========  ==================================================
Port             Dir   Width  Edge       Function
===============  ====  =====  =========  ==================================================
clk_core         in    1      north      core clock, 1.0667 GHz
rst_core_n       in    1      north      clk_core domain reset, asynchronous, active low
clk_emu          in    1      south      emulator link clock, 500 MHz
rst_emu_n        in    1      south      clk_emu domain reset, asynchronous, active low
pclk             in    1      west       register clock, 100 MHz
rst_pclk_n       in    1      west       pclk domain reset, asynchronous, active low
scan_clk         in    1      east       scan shift clock, 100 MHz
test_mode        in    1      east       1 in scan modes; 0 in function
scan_en          in    1      east       scan shift enable
scan_in          in    16     east       scan chain inputs, on scan_clk
scan_out         out   16     east       scan chain outputs, on scan_clk
===============  ====  =====  =========  ==================================================

1.2 Log memory (AXI4 read master, clk_core)
-------------------------------------------

===============  ====  =====  ==================================================
Port             Dir   Width  Function
===============  ====  =====  ==================================================
axi_arid         out   4      always 0
axi_araddr       out   40     burst address, a multiple of 64
axi_arlen        out   8      beats minus one, at most 15
axi_arsize       out   3      always 6
axi_arburst      out   2      always 1 (INCR)
axi_arlock       out   1      always 0
axi_arcache      out   4      always 0b0011
axi_arprot       out   3      always 0
axi_arqos        out   4      always 0
axi_arvalid      out   1      address valid
axi_arready      in    1      address ready
axi_rid          in    4      not read
axi_rdata        in    512    read data, one log record
axi_rresp        in    2      response; 2 or 3 is an AXI error
axi_rlast        in    1      last beat of a burst
axi_rvalid       in    1      read valid
axi_rready       out   1      read ready
===============  ====  =====  ==================================================

1.3 Injection and return (clk_emu)
----------------------------------

===============  ====  =====  ==================================================
Port             Dir   Width  Function
===============  ====  =====  ==================================================
inj_valid        out   1      beat valid
inj_ready        in    1      beat ready
inj_data         out   256    beat 0: vector 255:0; beat 1: vector 511:256
inj_last         out   1      1 on beat 1
inj_sb_valid     out   1      host transaction present, beat 0 only
inj_sb_data      out   128    host transaction payload on beat 0, 0 on a beat without one
inj_irq_n        out   8      interrupt line outputs of the vector, both beats
ret_valid        in    1      return beat valid
ret_ready        out   1      return beat ready
ret_data         in    256    returned outputs
ret_last         in    1      1 on the second beat of a design cycle
===============  ====  =====  ==================================================

The outputs ``inj_data``, ``inj_last``, ``inj_sb_valid``, ``inj_sb_data`` and
``inj_irq_n`` hold while ``inj_valid`` is high and ``inj_ready`` low. While
``inj_valid`` is low their values are free.

1.4 Registers (APB3, pclk)
--------------------------

===============  ====  =====  ==================================================
Port             Dir   Width  Function
===============  ====  =====  ==================================================
apb_psel         in    1      select
apb_penable      in    1      access phase
apb_pwrite       in    1      write
apb_paddr        in    12     byte address; bits 1:0 are not read
apb_pwdata       in    32     write data
apb_prdata       out   32     read data, valid when pready is high
apb_pready       out   1      0 in pclk reset and, from releases 1.4 and 2.1, in the first cycle after it (specification, section 6); no other wait state
apb_pslverr      out   1      access refused, valid when pready is high
irq              out   1      level interrupt, OR of the bits set in both INT_STATUS and INT_ENABLE
===============  ====  =====  ==================================================


2 Registers
===========

2.1 Register map
----------------

An access ends in the access phase in which ``apb_psel`` and ``apb_penable``
are both high. The registers are listed below. Reserved bits read 0 and
ignore writes.

=======  ================  ======  ============  ===============================================
Offset   Name              Access  Reset         Fields
=======  ================  ======  ============  ===============================================
0x000    ID                RO      0x52504901    block identifier
0x004    CONTROL           WO      0             0 ARM, 1 DISARM; each acts when written 1
0x008    STATUS            RO      0             0 BUSY, 1 DONE, 2 CORE_IN_RESET, 3 EMU_IN_RESET
0x00C    ERROR             W1C     0             0 LOG, 1 AXI, 2 SEEK, 3 CORE_RESET, 4 EMU_RESET,
                                                 5 ARM_REFUSED
0x010    INT_STATUS        W1C     0             0 DIVERGENCE, 1 ERROR, 2 DONE
0x014    INT_ENABLE        RW      0             0 DIVERGENCE, 1 ERROR, 2 DONE
0x020    RESTORE_LO        RW      0             31:0 of R
0x024    RESTORE_HI        RW      0             15:0 hold 47:32 of R
0x028    LOG_BASE_LO       RW      0             31:6 of the log base address; 5:0 read 0
0x02C    LOG_BASE_HI       RW      0             7:0 hold 39:32 of the log base address
0x030    INDEX_BASE_LO     RW      0             31:6 of the index base address; 5:0 read 0
0x034    INDEX_BASE_HI     RW      0             7:0 hold 39:32 of the index base address
0x038    INDEX_COUNT       RW      0             8:0 number of index entries
0x03C    IRQ_MODE          RW      0             7:0, bit i: 0 level, 1 falling edge for line i
0x040    DIV_WINDOW        RO      0             31:0 of the diverging window number
0x044    DIV_EXPECTED      RO      0             logged CRC-32C of that window
0x048    DIV_ACTUAL        RO      0             computed CRC-32C of that window
0x04C    CHECK_COUNT       RO      0             15:0 CHECKED, 31:16 DIVERGED (release 1.1)
0x050    CYCLE_LO          RO      0             31:0 of the release cycle C
0x054    CYCLE_HI          RO      0             15:0 hold 47:32 of C
=======  ================  ======  ============  ===============================================

2.2 Access rules
----------------

- An access to an offset not in the map completes with ``apb_pslverr`` high,
  reads 0 and has no effect.
- A read of CONTROL returns 0 with ``apb_pslverr`` low, unless the next
  rule refuses it.
- An access to CONTROL, CHECK_COUNT, CYCLE_LO or CYCLE_HI while
  STATUS.CORE_IN_RESET is 1 completes with ``apb_pslverr`` high and has no
  effect. CHECK_COUNT is in this rule from release 1.1.
- A write to a configuration register (0x020 to 0x03C) after an ARM write
  that is taken, and before the copy into clk_core, completes with
  ``apb_pslverr`` high and has no effect. The copy ends within 10 pclk cycles
  of the ARM write. An ARM written while STATUS.BUSY is 1 is refused and
  does not hold the registers, so writes after it are taken.
- ARM and DISARM written together in one access: DISARM wins, and ARM is
  ignored.
- ERROR bits set by the block in the same cycle as a write of 1 to them stay
  set. The same holds for INT_STATUS.
- INT_STATUS.ERROR is set whenever an ERROR bit is set. INT_STATUS.DONE is set
  when STATUS.DONE rises, from release 1.3 in the pclk cycle after the rise.
  DIV_* are copied from clk_core when INT_STATUS.DIVERGENCE is set and hold
  until the next divergence.
- STATUS.DONE is cleared by the next arm. Outside a core reset, CYCLE
  follows C with a delay of at most 20 pclk cycles. After rst_core_n, CYCLE
  keeps its value from before the reset until the first copy after it, which
  shows the C of 0 that the reset leaves.
- From release 1.1, CHECK_COUNT follows the window counts of the
  specification (section 3.7) with a delay of at most 20 pclk cycles. Both
  halves are taken in one clk_core cycle and copied to pclk as one word, so a
  read never shows a value that the counts did not hold together, and DIVERGED
  never exceeds CHECKED. CHECK_COUNT reads 0 from a pclk or core reset until
  the first copy after it, at most 20 pclk cycles after the later of the two
  resets ends.
- In releases 1.1 and 1.2 the counts of a replay are final when STATUS.DONE
  rises or STATUS.BUSY falls, but CHECK_COUNT shows them only 20 pclk cycles
  after the host sees that change. A read sooner can be short by the last
  windows, so the host must wait 20 pclk cycles before it reads the final
  counts. The same wait holds for CYCLE.
- From release 1.3 STATUS.BUSY falls, and STATUS.DONE rises, only once
  CHECK_COUNT and CYCLE hold the replay's final values (specification,
  section 14). A read of CHECK_COUNT or CYCLE in the first pclk cycle after
  the STATUS read that shows the end, or after the DONE interrupt, returns
  the final values, and no wait is needed. DONE and BUSY never read 1
  together. After a pclk or core reset DONE reads 0 until the first copy,
  so DONE of the last replay returns after rst_pclk_n alone with its
  counts, and sets INT_STATUS.DONE again.
- In every release CHECK_COUNT read on INT_STATUS.DIVERGENCE gives the
  running counts, up to 20 pclk cycles old, so DIVERGED can still read 0
  there. DIV_* hold the first divergence in full, and the counts are final
  when STATUS.BUSY falls.
- STATUS.CORE_IN_RESET follows the core reset through a synchronizer that
  resets to 1, so it also reads 1 for two pclk cycles after rst_pclk_n ends.
  Accesses to CONTROL, CHECK_COUNT and CYCLE in those cycles complete with
  ``apb_pslverr`` high. This holds in release 1.0 for CONTROL and CYCLE.


3 The 1,200 MHz grade
=====================

The 1,200 MHz grade (``pandanus_rpi_1200``, release 2.0) has the ports,
registers and rules of release 1.3, with clk_core at 0.8333 ns. Its changes
of latency at the ports are listed below. None changes the order of
transfers at a port or the value of a register.

==================================  ===========================================================
Behaviour                           1,200 MHz grade against release 1.3
==================================  ===========================================================
R beat to its use                   one clk_core cycle later; the reader holds one more beat
``axi_rready``                      registered, 0 while the reader's spare register is full, as
                                    in release 1.3; the beat accepted in the cycle in which it
                                    fills is held, so no beat is dropped at any ``axi_rvalid``
Seek                                one clk_core cycle more for each index probe, at most nine
ERROR.LOG for a HOST record whose   set one clk_core cycle later, with the same abort
stamp is below C
==================================  ===========================================================
