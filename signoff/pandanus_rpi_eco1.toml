# ==============================================================================
# pandanus_rpi_eco1.toml : sign-off configuration of ECO 1
# ==============================================================================

include = "signoff/pandanus_rpi_eco1.limits.toml"
design  = "eco/design.json"
# The constraint audit on the routed layout times each of the 1,291 ports
# alone at the slow corner, about 6 s a port (run 005): give it room.
patience = 20

# The idle run gives the idle power: make power-idle sets it with -D.
[vars]
workload = "test=workload"

[files]
synth = "build/eco1/synth/pandanus_rpi.v"
def   = "build/eco1/layout/final.def"
gds   = "build/eco1/layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pandanus_rpi.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pandanus_rpi.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros, with the project's own models
# ------------------------------------------------------------------------------

# A write replaces the word and read data holds until the next read, which
# the kit's models of these macros do not do.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's interfaces
# ------------------------------------------------------------------------------

# Clock, reset and test inputs are driven like the interface ports.
[[timing.port]]
name   = ["clk_core", "clk_emu", "pclk", "scan_clk", "rst_*", "test_mode", "scan_en", "scan_in*"]
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name    = ["scan_out*"]
modes   = ["func"]
load_ff = 10

# In shift mode every register runs on scan_clk, so every port is timed
# against it with the test ports' 4.0 ns budget.
[[timing.port]]
name      = ["axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = ["inj_*", "ret_*", "apb_*", "irq", "scan_in*", "scan_out*", "test_mode", "scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "$workload"
# The chip's bumps stand over the M9 straps on 50 um columns per rail, and
# each 16 um pad is fed as five points along its strap (DR-10).
# Written by checks/bump_sources.py from the final DEF.
sources.VDD = [["M9", 11.340, 19.760], ["M9", 11.340, 23.760], ["M9", 11.340, 27.760], ["M9", 11.340, 31.760], ["M9", 11.340, 35.760], ["M9", 11.340, 69.760], ["M9", 11.340, 73.760], ["M9", 11.340, 77.760], ["M9", 11.340, 81.760], ["M9", 11.340, 85.760], ["M9", 11.340, 119.760], ["M9", 11.340, 123.760], ["M9", 11.340, 127.760], ["M9", 11.340, 131.760], ["M9", 11.340, 135.760], ["M9", 17.340, 19.760], ["M9", 17.340, 23.760], ["M9", 17.340, 27.760], ["M9", 17.340, 31.760], ["M9", 17.340, 35.760], ["M9", 17.340, 69.760], ["M9", 17.340, 73.760], ["M9", 17.340, 77.760], ["M9", 17.340, 81.760], ["M9", 17.340, 85.760], ["M9", 17.340, 119.760], ["M9", 17.340, 123.760], ["M9", 17.340, 127.760], ["M9", 17.340, 131.760], ["M9", 17.340, 135.760], ["M9", 61.340, 19.760], ["M9", 61.340, 23.760], ["M9", 61.340, 27.760], ["M9", 61.340, 31.760], ["M9", 61.340, 35.760], ["M9", 61.340, 69.760], ["M9", 61.340, 73.760], ["M9", 61.340, 77.760], ["M9", 61.340, 81.760], ["M9", 61.340, 85.760], ["M9", 61.340, 119.760], ["M9", 61.340, 123.760], ["M9", 61.340, 127.760], ["M9", 61.340, 131.760], ["M9", 61.340, 135.760], ["M9", 67.340, 19.760], ["M9", 67.340, 23.760], ["M9", 67.340, 27.760], ["M9", 67.340, 31.760], ["M9", 67.340, 35.760], ["M9", 67.340, 69.760], ["M9", 67.340, 73.760], ["M9", 67.340, 77.760], ["M9", 67.340, 81.760], ["M9", 67.340, 85.760], ["M9", 67.340, 119.760], ["M9", 67.340, 123.760], ["M9", 67.340, 127.760], ["M9", 67.340, 131.760], ["M9", 67.340, 135.760], ["M9", 111.340, 19.760], ["M9", 111.340, 23.760], ["M9", 111.340, 27.760], ["M9", 111.340, 31.760], ["M9", 111.340, 35.760], ["M9", 111.340, 69.760], ["M9", 111.340, 73.760], ["M9", 111.340, 77.760], ["M9", 111.340, 81.760], ["M9", 111.340, 85.760], ["M9", 111.340, 119.760], ["M9", 111.340, 123.760], ["M9", 111.340, 127.760], ["M9", 111.340, 131.760], ["M9", 111.340, 135.760], ["M9", 117.340, 19.760], ["M9", 117.340, 23.760], ["M9", 117.340, 27.760], ["M9", 117.340, 31.760], ["M9", 117.340, 35.760], ["M9", 117.340, 69.760], ["M9", 117.340, 73.760], ["M9", 117.340, 77.760], ["M9", 117.340, 81.760], ["M9", 117.340, 85.760], ["M9", 117.340, 119.760], ["M9", 117.340, 123.760], ["M9", 117.340, 127.760], ["M9", 117.340, 131.760], ["M9", 117.340, 135.760], ["M9", 161.340, 19.760], ["M9", 161.340, 23.760], ["M9", 161.340, 27.760], ["M9", 161.340, 31.760], ["M9", 161.340, 35.760], ["M9", 161.340, 69.760], ["M9", 161.340, 73.760], ["M9", 161.340, 77.760], ["M9", 161.340, 81.760], ["M9", 161.340, 85.760], ["M9", 161.340, 119.760], ["M9", 161.340, 123.760], ["M9", 161.340, 127.760], ["M9", 161.340, 131.760], ["M9", 161.340, 135.760], ["M9", 167.340, 19.760], ["M9", 167.340, 23.760], ["M9", 167.340, 27.760], ["M9", 167.340, 31.760], ["M9", 167.340, 35.760], ["M9", 167.340, 69.760], ["M9", 167.340, 73.760], ["M9", 167.340, 77.760], ["M9", 167.340, 81.760], ["M9", 167.340, 85.760], ["M9", 167.340, 119.760], ["M9", 167.340, 123.760], ["M9", 167.340, 127.760], ["M9", 167.340, 131.760], ["M9", 167.340, 135.760], ["M9", 211.340, 19.760], ["M9", 211.340, 23.760], ["M9", 211.340, 27.760], ["M9", 211.340, 31.760], ["M9", 211.340, 35.760], ["M9", 211.340, 69.760], ["M9", 211.340, 73.760], ["M9", 211.340, 77.760], ["M9", 211.340, 81.760], ["M9", 211.340, 85.760], ["M9", 211.340, 119.760], ["M9", 211.340, 123.760], ["M9", 211.340, 127.760], ["M9", 211.340, 131.760], ["M9", 211.340, 135.760], ["M9", 217.340, 19.760], ["M9", 217.340, 23.760], ["M9", 217.340, 27.760], ["M9", 217.340, 31.760], ["M9", 217.340, 35.760], ["M9", 217.340, 69.760], ["M9", 217.340, 73.760], ["M9", 217.340, 77.760], ["M9", 217.340, 81.760], ["M9", 217.340, 85.760], ["M9", 217.340, 119.760], ["M9", 217.340, 123.760], ["M9", 217.340, 127.760], ["M9", 217.340, 131.760], ["M9", 217.340, 135.760], ["M9", 261.340, 19.760], ["M9", 261.340, 23.760], ["M9", 261.340, 27.760], ["M9", 261.340, 31.760], ["M9", 261.340, 35.760], ["M9", 261.340, 69.760], ["M9", 261.340, 73.760], ["M9", 261.340, 77.760], ["M9", 261.340, 81.760], ["M9", 261.340, 85.760], ["M9", 261.340, 119.760], ["M9", 261.340, 123.760], ["M9", 261.340, 127.760], ["M9", 261.340, 131.760], ["M9", 261.340, 135.760], ["M9", 267.340, 19.760], ["M9", 267.340, 23.760], ["M9", 267.340, 27.760], ["M9", 267.340, 31.760], ["M9", 267.340, 35.760], ["M9", 267.340, 69.760], ["M9", 267.340, 73.760], ["M9", 267.340, 77.760], ["M9", 267.340, 81.760], ["M9", 267.340, 85.760], ["M9", 267.340, 119.760], ["M9", 267.340, 123.760], ["M9", 267.340, 127.760], ["M9", 267.340, 131.760], ["M9", 267.340, 135.760]]
sources.VSS = [["M9", 36.340, 19.760], ["M9", 36.340, 23.760], ["M9", 36.340, 27.760], ["M9", 36.340, 31.760], ["M9", 36.340, 35.760], ["M9", 36.340, 69.760], ["M9", 36.340, 73.760], ["M9", 36.340, 77.760], ["M9", 36.340, 81.760], ["M9", 36.340, 85.760], ["M9", 36.340, 119.760], ["M9", 36.340, 123.760], ["M9", 36.340, 127.760], ["M9", 36.340, 131.760], ["M9", 36.340, 135.760], ["M9", 42.340, 19.760], ["M9", 42.340, 23.760], ["M9", 42.340, 27.760], ["M9", 42.340, 31.760], ["M9", 42.340, 35.760], ["M9", 42.340, 69.760], ["M9", 42.340, 73.760], ["M9", 42.340, 77.760], ["M9", 42.340, 81.760], ["M9", 42.340, 85.760], ["M9", 42.340, 119.760], ["M9", 42.340, 123.760], ["M9", 42.340, 127.760], ["M9", 42.340, 131.760], ["M9", 42.340, 135.760], ["M9", 86.340, 19.760], ["M9", 86.340, 23.760], ["M9", 86.340, 27.760], ["M9", 86.340, 31.760], ["M9", 86.340, 35.760], ["M9", 86.340, 69.760], ["M9", 86.340, 73.760], ["M9", 86.340, 77.760], ["M9", 86.340, 81.760], ["M9", 86.340, 85.760], ["M9", 86.340, 119.760], ["M9", 86.340, 123.760], ["M9", 86.340, 127.760], ["M9", 86.340, 131.760], ["M9", 86.340, 135.760], ["M9", 92.340, 19.760], ["M9", 92.340, 23.760], ["M9", 92.340, 27.760], ["M9", 92.340, 31.760], ["M9", 92.340, 35.760], ["M9", 92.340, 69.760], ["M9", 92.340, 73.760], ["M9", 92.340, 77.760], ["M9", 92.340, 81.760], ["M9", 92.340, 85.760], ["M9", 92.340, 119.760], ["M9", 92.340, 123.760], ["M9", 92.340, 127.760], ["M9", 92.340, 131.760], ["M9", 92.340, 135.760], ["M9", 136.340, 19.760], ["M9", 136.340, 23.760], ["M9", 136.340, 27.760], ["M9", 136.340, 31.760], ["M9", 136.340, 35.760], ["M9", 136.340, 69.760], ["M9", 136.340, 73.760], ["M9", 136.340, 77.760], ["M9", 136.340, 81.760], ["M9", 136.340, 85.760], ["M9", 136.340, 119.760], ["M9", 136.340, 123.760], ["M9", 136.340, 127.760], ["M9", 136.340, 131.760], ["M9", 136.340, 135.760], ["M9", 142.340, 19.760], ["M9", 142.340, 23.760], ["M9", 142.340, 27.760], ["M9", 142.340, 31.760], ["M9", 142.340, 35.760], ["M9", 142.340, 69.760], ["M9", 142.340, 73.760], ["M9", 142.340, 77.760], ["M9", 142.340, 81.760], ["M9", 142.340, 85.760], ["M9", 142.340, 119.760], ["M9", 142.340, 123.760], ["M9", 142.340, 127.760], ["M9", 142.340, 131.760], ["M9", 142.340, 135.760], ["M9", 186.340, 19.760], ["M9", 186.340, 23.760], ["M9", 186.340, 27.760], ["M9", 186.340, 31.760], ["M9", 186.340, 35.760], ["M9", 186.340, 69.760], ["M9", 186.340, 73.760], ["M9", 186.340, 77.760], ["M9", 186.340, 81.760], ["M9", 186.340, 85.760], ["M9", 186.340, 119.760], ["M9", 186.340, 123.760], ["M9", 186.340, 127.760], ["M9", 186.340, 131.760], ["M9", 186.340, 135.760], ["M9", 192.340, 19.760], ["M9", 192.340, 23.760], ["M9", 192.340, 27.760], ["M9", 192.340, 31.760], ["M9", 192.340, 35.760], ["M9", 192.340, 69.760], ["M9", 192.340, 73.760], ["M9", 192.340, 77.760], ["M9", 192.340, 81.760], ["M9", 192.340, 85.760], ["M9", 192.340, 119.760], ["M9", 192.340, 123.760], ["M9", 192.340, 127.760], ["M9", 192.340, 131.760], ["M9", 192.340, 135.760], ["M9", 236.340, 19.760], ["M9", 236.340, 23.760], ["M9", 236.340, 27.760], ["M9", 236.340, 31.760], ["M9", 236.340, 35.760], ["M9", 236.340, 69.760], ["M9", 236.340, 73.760], ["M9", 236.340, 77.760], ["M9", 236.340, 81.760], ["M9", 236.340, 85.760], ["M9", 236.340, 119.760], ["M9", 236.340, 123.760], ["M9", 236.340, 127.760], ["M9", 236.340, 131.760], ["M9", 236.340, 135.760], ["M9", 242.340, 19.760], ["M9", 242.340, 23.760], ["M9", 242.340, 27.760], ["M9", 242.340, 31.760], ["M9", 242.340, 35.760], ["M9", 242.340, 69.760], ["M9", 242.340, 73.760], ["M9", 242.340, 77.760], ["M9", 242.340, 81.760], ["M9", 242.340, 85.760], ["M9", 242.340, 119.760], ["M9", 242.340, 123.760], ["M9", 242.340, 127.760], ["M9", 242.340, 131.760], ["M9", 242.340, 135.760], ["M9", 286.340, 19.760], ["M9", 286.340, 23.760], ["M9", 286.340, 27.760], ["M9", 286.340, 31.760], ["M9", 286.340, 35.760], ["M9", 286.340, 69.760], ["M9", 286.340, 73.760], ["M9", 286.340, 77.760], ["M9", 286.340, 81.760], ["M9", 286.340, 85.760], ["M9", 286.340, 119.760], ["M9", 286.340, 123.760], ["M9", 286.340, 127.760], ["M9", 286.340, 131.760], ["M9", 286.340, 135.760], ["M9", 292.340, 19.760], ["M9", 292.340, 23.760], ["M9", 292.340, 27.760], ["M9", 292.340, 31.760], ["M9", 292.340, 35.760], ["M9", 292.340, 69.760], ["M9", 292.340, 73.760], ["M9", 292.340, 77.760], ["M9", 292.340, 81.760], ["M9", 292.340, 85.760], ["M9", 292.340, 119.760], ["M9", 292.340, 123.760], ["M9", 292.340, 127.760], ["M9", 292.340, 131.760], ["M9", 292.340, 135.760]]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_arid", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
          "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize", "axi_arburst", "axi_arlock",
          "axi_arcache", "axi_arprot", "axi_arqos"]
reason = "every read uses ID 0, INCR bursts of at most 16 beats of 64 bytes at 64-byte aligned addresses, and fixed attributes"

[[allow]]
what   = "unread_input"
names  = ["axi_rid", "axi_rresp[0]", "apb_paddr[0]", "apb_paddr[1]"]
reason = "one read ID is in flight, bit 1 of the response alone marks an error, and registers are word aligned"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stage"]
reason = "asynchronous reset port into its own three-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_emu_n"]
to     = ["u_emu_reset.stage"]
reason = "asynchronous reset port into its own three-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_pclk_n"]
to     = ["u_pclk_reset.stage"]
reason = "asynchronous reset port into its own three-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage[2]", "u_emu_reset.stage[2]", "u_pclk_reset.stage[2]"]
reason = "each domain's synchronized reset is taken into the domains that act on it through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.arm_toggle", "u_apb_registers.cycle_request", "u_apb_registers.disarm_toggle",
          "u_apb_registers.event_ack", "u_core_control.abort_toggle", "u_core_control.arm_ack", "u_core_control.busy",
          "u_core_control.cycle_ack", "u_core_control.done", "u_core_control.event_request",
          "u_injection_port.u_delivered_pointer.gray", "u_injection_port.u_write_pointer.gray",
          "u_return_port.settled", "u_return_port.u_read_pointer.gray", "u_return_port.u_write_pointer.gray"]
reason = "toggle handshakes, level flags and Gray-coded crossing pointers, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.restore", "u_apb_registers.log_base", "u_apb_registers.index_base",
          "u_apb_registers.index_count", "u_apb_registers.irq_mode"]
reason = "configuration held by pclk from the ARM write until its acknowledge, copied on the synchronized arm toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_injection_port.sideband"]
reason = "sideband entries written before the write pointer that the clk_emu side synchronizes moves past them"

[[crossing]]
scheme = "qualified"
from   = ["u_core_control.event_bits", "u_divergence_check.div_window", "u_divergence_check.div_expected",
          "u_divergence_check.div_actual"]
reason = "event bits and latched divergence values held from the event request until its acknowledge, copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_control.cycle_snapshot", "u_core_control.count_snapshot"]
reason = "release cycle and window count snapshots held from the acknowledge toggle until the next request, copied on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Engineering change on the release layout
# ------------------------------------------------------------------------------

# The start is release 1.0's final layout as make rebuilds it. The new flops
# are new sinks of existing clock nets, next to their nearest release flop.
# The removed cells are the dead gates of the changed read data cones, as the
# ECO's list of removed cells (build/eco1/layout/removed_cells.txt, written by
# flow/eco1.tcl) gives them.
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb_registers.check_count*", "u_core_control.count_snapshot*",
          "u_divergence_check.checked_count*", "u_divergence_check.diverged_count*",
          "u_divergence_check.count_checked*", "u_divergence_check.count_diverged*",
           "_065459_", "_065468_", "_065476_", "_065484_", "_065491_", "_065498_", "_065506_", "_065514_",
           "_065521_", "_065527_", "_065533_", "_065539_", "_065545_", "_065551_", "_065557_", "_065563_",
           "_065575_", "_065580_", "_065585_", "_065590_", "_065596_", "_065600_", "_065605_", "_065609_",
           "_065613_", "_065618_", "_065623_", "_065628_", "_065633_", "_065638_", "_065643_", "_065648_",
           "_077009_", "_065446_", "_065455_", "_065467_", "_065475_", "_065483_", "_065490_", "_065497_",
           "_065505_", "_065513_", "_065520_", "_065526_", "_065532_", "_065538_", "_065544_", "_065550_",
           "_065556_", "_065562_", "_065574_", "_065579_", "_065584_", "_065589_", "_065595_", "_065599_",
           "_065604_", "_065608_", "_065612_", "_065617_", "_065622_", "_065627_", "_065632_", "_065637_",
           "_065642_", "_065647_", "rebuffer3989", "rebuffer3990", "_065454_", "_065458_", "_065466_", "_065474_",
           "_065482_", "_065489_", "_065496_", "_065504_", "_065512_", "_065519_", "_065525_", "_065531_",
           "_065537_", "_065543_", "_065549_", "_065555_", "_065561_", "_065573_", "_065578_", "_065583_",
           "_065588_", "_065591_", "_065592_", "_065594_", "_065597_", "_065598_", "_065601_", "_065602_",
           "_065603_", "_065606_", "_065607_", "_065610_", "_065611_", "_065614_", "_065615_", "_065616_",
           "_065621_", "_065626_", "_065629_", "_065630_", "_065631_", "_065636_", "_065639_", "_065640_",
           "_065641_", "_065646_", "_065450_", "_065451_", "_065452_", "_065453_", "_065457_", "_065460_",
           "_065461_", "_065462_", "_065463_", "_065465_", "_065469_", "_065470_", "_065471_", "_065472_",
           "_065473_", "_065477_", "_065478_", "_065479_", "_065480_", "_065481_", "_065485_", "_065486_",
           "_065487_", "_065488_", "_065492_", "_065493_", "_065494_", "_065495_", "_065499_", "_065500_",
           "_065501_", "_065502_", "_065503_", "_065507_", "_065508_", "_065509_", "_065510_", "_065511_",
           "_065515_", "_065516_", "_065517_", "_065518_", "_065522_", "_065523_", "_065524_", "_065528_",
           "_065529_", "_065530_", "_065534_", "_065535_", "_065536_", "_065540_", "_065541_", "_065542_",
           "_065546_", "_065547_", "_065548_", "_065552_", "_065553_", "_065554_", "_065558_", "_065559_",
           "_065560_", "_065568_", "_065572_", "_065576_", "_065577_", "_065581_", "_065582_", "_065586_",
           "_065587_", "_065593_", "_065619_", "_065620_", "_065624_", "_065625_", "_065634_", "_065635_",
           "_065644_", "_065645_", "load_slew13396", "load_slew13397", "load_slew13398", "load_slew13399", "load_slew13400", "rebuffer2054",
           "rebuffer8138", "rebuffer8139", "_065448_", "_065449_", "_065456_", "_065564_", "_065565_", "_065566_",
           "_065567_", "_065569_", "_065570_", "_065571_", "load_slew13395", "rebuffer2056", "rebuffer2101", "rebuffer8132",
           "rebuffer8133", "rebuffer8143", "rebuffer8144", "rebuffer8145", "rebuffer8147", "rebuffer8149", "rebuffer8150", "rebuffer8151",
           "rebuffer8152", "rebuffer8153", "rebuffer8154", "rebuffer8155", "rebuffer9654", "rebuffer9655", "rebuffer9656", "rebuffer9657",
           "rebuffer9658", "rebuffer9661", "rebuffer9662", "rebuffer9663", "rebuffer9664", "rebuffer9665", "rebuffer9666", "rebuffer9667",
           "_065445_", "rebuffer8148", "_065444_", "_065426_", "_065435_", "_065438_", "_065440_", "_065442_",
           "_065425_", "_065429_", "_065430_", "_065433_", "_065434_", "_065436_", "_065441_", "_065424_",
           "_065428_", "_065431_", "_065432_", "_065421_", "_065420_", "rebuffer8131", "_065419_", "_065418_"]
reason = "new clock sinks of the window counts, and the dead gates of the changed read data cones that the netlist edit removes"

# Planned from the netlist edit: 785 cells from the edit, 8 scan end inverters
# and up to 200 repair buffers added; about 260 dead gates removed; no start
# cell moved. Nets: about 970 new, 264 removed with their gates, 674 start
# nets reconnected (cone inputs, clock leaves, scan links and scan enable
# leaves), and up to 300 that the router moves aside.
[[goal]]
figure = "cells_added"
max    = 1000

[[goal]]
figure = "cells_removed"
max    = 400

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2200
