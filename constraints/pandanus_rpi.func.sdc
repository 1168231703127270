# =============================================================================
# pandanus_rpi.func.sdc : function-mode constraints (ps, fF)
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The 1,200 MHz grade gives its period in CLK_CORE_PERIOD, and every bound
# below that follows the clk_core period takes it from there.
if {[info exists ::env(CLK_CORE_PERIOD)]} {
  set core_period $::env(CLK_CORE_PERIOD)
} else {
  set core_period 937.5
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_emu  -period 2000.0  [get_ports clk_emu]
create_clock -name pclk     -period 10000.0 [get_ports pclk]

set_clock_uncertainty -setup 28.0  [get_clocks clk_core]
set_clock_uncertainty -setup 60.0  [get_clocks clk_emu]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold  8.0   [all_clocks]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Function mode: the clock muxes pass the functional clocks and the root
# clock gates and scan flops ignore their test inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set axi_outputs   [get_ports -filter "direction == output" axi_*]
set other_outputs [get_ports {inj_* ret_ready apb_* irq scan_out*} -filter "direction == output"]

set_load 5.0  $axi_outputs
set_load 10.0 $other_outputs

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register-file macros have a typical view only, so they take
# twice the derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_* */fakeregfile_*}]

# -----------------------------------------------------------------------------
# Log memory, AXI4 read master on clk_core
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_edge  [at_mean_arrival clk_core]
set axi_inputs [get_ports -filter "direction == input" axi_*]

set_input_delay  {*}$core_edge -max 375.0 $axi_inputs
set_input_delay  {*}$core_edge -min 0.0   $axi_inputs
set_output_delay {*}$core_edge -max 375.0 $axi_outputs
set_output_delay {*}$core_edge -min 0.0   $axi_outputs

# -----------------------------------------------------------------------------
# Emulator link, injection and return on clk_emu
# -----------------------------------------------------------------------------

set emu_edge    [at_mean_arrival clk_emu]
set emu_inputs  [get_ports {inj_ready ret_valid ret_data* ret_last}]
set emu_outputs [get_ports {inj_valid inj_data* inj_last inj_sb_valid inj_sb_data* inj_irq_n* ret_ready}]

set_input_delay  {*}$emu_edge -max 1000.0 $emu_inputs
set_input_delay  {*}$emu_edge -min 0.0    $emu_inputs
set_output_delay {*}$emu_edge -max 1000.0 $emu_outputs
set_output_delay {*}$emu_edge -min 0.0    $emu_outputs

# -----------------------------------------------------------------------------
# Registers, APB3 on pclk
# -----------------------------------------------------------------------------

set register_edge    [at_mean_arrival pclk]
set register_inputs  [get_ports -filter "direction == input" apb_*]
set register_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]

set_input_delay  {*}$register_edge -max 4000.0 $register_inputs
set_input_delay  {*}$register_edge -min 0.0    $register_inputs
set_output_delay {*}$register_edge -max 4000.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0    $register_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Each reset port feeds only the first stage of its own domain's three-stage
# synchronizer, so it is bounded by that clock's period and has no hold check.
set_max_delay  $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay  2000.0  -ignore_clock_latency -from [get_ports rst_emu_n]
set_max_delay  10000.0 -ignore_clock_latency -from [get_ports rst_pclk_n]
set_false_path -hold -from [get_ports {rst_core_n rst_emu_n rst_pclk_n}]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# The scan chains hold still in function mode, so scan_in and scan_out are
# static. They keep a loose bound instead of being cut.
set_max_delay  2000.0 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay  2000.0 -ignore_clock_latency -to   [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to   [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# Every crossing goes through a synchronizer, a Gray pointer or a word that is
# held stable behind a synchronized flag, such as the configuration copied at
# an arm. Each is bounded by the shorter of the two periods, which keeps the
# bits of a Gray pointer within one source period, and has no hold check.
# Nothing crosses from pclk to clk_emu.
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_emu]
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks clk_emu]  -to [get_clocks clk_core]
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks pclk]     -to [get_clocks clk_core]
set_max_delay  2000.0 -ignore_clock_latency -from [get_clocks clk_emu]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_emu pclk}]
set_false_path -hold -from [get_clocks clk_emu]  -to [get_clocks {clk_core pclk}]
set_false_path -hold -from [get_clocks pclk]     -to [get_clocks clk_core]
