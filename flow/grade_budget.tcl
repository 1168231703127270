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

# Registers that a layout may not have are "missing"
proc named {objects} {
  return [expr {[llength $objects] ? $objects : "missing"}]
}

# Each stage: name, start objects, end objects (an empty list is any)
set stages [list \
  "loop stage 1, host bank to match"    [get_cells $host.u_host_bank.u_macro] [named [get_pins -quiet $host.match_result*/D]] \
  "loop stage 2, match to host bank"    [named [get_pins -quiet $host.match_result*/CLK]] [get_cells $host.u_host_bank.u_macro] \
  "host bank to stamp error"            [get_cells $host.u_host_bank.u_macro] [named [get_pins -quiet "$host.log_error*/D $host.part_*/D"]] \
  "index bank to probe compare"         [get_cells $seek.u_index_bank.u_macro] [named [get_pins -quiet "$seek.probe_fits*/D $seek.probe_below*/D $seek.probe_equal*/D"]] \
  "vector banks to any register"        $vectors {} \
  "any register to vector banks"        {} $vectors \
  "AXI inputs to registers"             [get_ports axi_*] {} \
  "registers to AXI outputs"            {} [get_ports axi_*] \
  "R port register to beat compare"     [named [get_pins -quiet $reader.port_data*/CLK]] {} \
  "clk_core to clk_core, every path"    [get_clocks clk_core] [get_clocks clk_core] \
  ]

proc stage_options {from to} {
  set options {}
  if {[llength $from]} {
    lappend options -from $from
  }
  if {[llength $to]} {
    lappend options -to $to
  }
  return $options
}

set report [open $::env(BUDGET_REPORT) w]
puts $report [format "%-40s %10s  %-60s %s" stage "slack" "startpoint" "endpoint"]
foreach {name from to} $stages {
  if {$from eq "missing" || $to eq "missing"} {
    puts $report [format "%-40s %10s" $name "no such register"]
    continue
  }
  set paths [find_timing_paths {*}[stage_options $from $to] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts $report [format "%-40s %10s" $name "no path"]
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%-40s %10.1f  %-60s %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# Full paths of the stages, for the record
foreach {name from to} $stages {
  if {$from eq "missing" || $to eq "missing"} continue
  puts "=== $name"
  report_checks {*}[stage_options $from $to] -path_delay max -format full_clock_expanded -digits 1
}
