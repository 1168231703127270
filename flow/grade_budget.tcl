# ==============================================================================
# grade_budget.tcl : stage slack of a layout at the grade's period
# ==============================================================================

# Reads a final DEF and its extraction at the slow corner with the
# function-mode constraints, at the period in CLK_CORE_PERIOD, and lists
# the worst setup path of each stage that the grade's budget names.
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

foreach pattern {*_LVT_SS_nldm_2*.lib* *_SLVT_SS_nldm_2*.lib*} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_$pattern]] {
    read_liberty $file
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(BUDGET_DEF)

# The SPEF is read ahead of the SDC so that the port budgets count from the
# extracted tree, and again after it so that the loads it sets are timed.
read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
source $platform/setRC.tcl
read_spef $::env(BUDGET_SPEF)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

set core    u_replay_core
set host    $core.u_host_staging
set seek    $core.u_checkpoint_seek
set reader  $core.u_log_reader
set banks   [get_cells -hierarchical *u_macro]
set vectors [get_cells $core.u_vector_staging.*u_macro]

set stages [list \
  "loop stage 1, host bank to match"       [list -from [get_cells $host.u_host_bank.u_macro] -to [get_pins $host.match_result*/D]] \
  "loop stage 2, match to host bank"       [list -from [get_pins $host.match_result*/CLK] -to [get_cells $host.u_host_bank.u_macro]] \
  "host bank to stamp error"               [list -from [get_cells $host.u_host_bank.u_macro] -to [get_pins -quiet "$host.log_error*/D $host.part_*/D"]] \
  "index bank to probe compare"            [list -from [get_cells $seek.u_index_bank.u_macro] -to [get_pins -quiet "$seek.probe_fits*/D $seek.probe_below*/D $seek.probe_equal*/D"]] \
  "vector banks to any register"           [list -from $vectors] \
  "any register to vector banks"           [list -to $vectors] \
  "AXI inputs to registers"                [list -from [get_ports axi_*]] \
  "registers to AXI outputs"               [list -to [get_ports axi_*]] \
  "AXI R port register to beat compare"    [list -from [get_pins -quiet $reader.port_data*/CLK]] \
  "clk_core, every path"                   [list -to [get_clocks clk_core]] \
  ]

set report [open $::env(BUDGET_REPORT) w]
puts $report [format "%-40s %10s %10s  %s" stage "slack" "arrival" "endpoint"]
foreach {name options} $stages {
  set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $report [format "%-40s %10s" $name "no path"]
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%-40s %10.1f %10.1f  %s" $name [get_property $path slack] [get_property $path arrival] \
    [get_full_name [get_property $path endpoint]]]
}
close $report

# Full paths of the stages, for the record
foreach {name options} $stages {
  puts "=== $name"
  report_checks {*}$options -path_delay max -format full_clock_expanded -digits 1
}
