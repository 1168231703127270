# ==============================================================================
# pandanus_rpi_eco4.limits.toml : specification limits, ECO 4 of the 1,066.7 MHz grade
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 96000                        # ceiling, twice the 48,000-instance estimate

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_emu"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Setup uncertainty taken equal to pclk's, both being 100 MHz clocks from
# outside the block.
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = ["inj_*", "ret_*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["apb_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------------------
# Macro power estimates, for power and IR drop
# ------------------------------------------------------------------------------

[power]
macro_mw.fakeram_256x128   = 4.0
macro_mw.fakeram_256x64    = 2.0
macro_mw.fakeregfile_64x64 = 1.5

# ------------------------------------------------------------------------------
# Throughput: design cycles per microsecond on the injection port, sustained
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_replay_mcps"
min    = 250.0

# ------------------------------------------------------------------------------
# Outline at RTL freeze: 2:1 core at 53% starting utilization
# (core 302.4 x 151.2 um, 2.16 um margin, die 47,701.1 um2)
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 47702.0
