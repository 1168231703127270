# ==============================================================================
# pandanus_rpi_1200_eco2.toml : sign-off configuration of ECO 2 of the 1,200 MHz grade
# ==============================================================================

include = "signoff/pandanus_rpi_1200_eco2.limits.toml"
design  = "grade/eco2/design.json"
# The constraint audit on the routed layout times each of the 1,291 ports
# alone at the slow corner, about 6 s a port (run 005): give it room.
patience = 20

# The idle run gives the idle power: make power-idle sets it with -D.
[vars]
workload = "test=workload"

[files]
synth = "build/grade_eco2/synth/pandanus_rpi.v"
def   = "build/grade_eco2/spares/final.def"
gds   = "build/grade_eco2/spares/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The function-mode constraints take the grade's clk_core period from
# CLK_CORE_PERIOD, in ps.
[[mode]]
name = "func"
sdc  = ["constraints/pandanus_rpi.func.sdc"]
vars = { CLK_CORE_PERIOD = "833.3" }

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
# Outline and pins of release 1.3
# ------------------------------------------------------------------------------

# The repair is laid out afresh inside release 1.3's outline, ports, pin
# shapes and pin order, as make rebuilds release 1.3, which release 2.0
# shares, so the chip keeps one abstract for every level.
[frozen]
start = "build/eco2/layout/final.def"
keep  = ["ports", "pins", "pin_order", "outline"]
