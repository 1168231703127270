# ==============================================================================
# stage_paths.tcl : worst setup endpoints and paths of a stage
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) [file rootname $::env(STAGE_ODB)].sdc

if {[string match 3_* $::env(STAGE_ODB)]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  source $::env(DESIGN_SDC_FILE)
  estimate_parasitics -placement
}

set report [open $::env(STAGE_PATHS) w]

# Failing endpoints by register group, worst first
set groups [dict create]
foreach path [find_timing_paths -path_group clk_core -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0.0] {
  set end   [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  regsub -all {\[[0-9]+\]} [lindex [split $end \$] 0] {[]} group
  regsub -all {\[[0-9]+\]} [lindex [split $start \$] 0] {[]} origin
  dict lappend groups $group [list [get_property $path slack] $origin]
}
puts $report [format "%8s %5s  %-60s %s" worst count endpoints "worst start"]
set rows {}
dict for {group entries} $groups {
  set entries [lsort -real -index 0 $entries]
  lappend rows [list [lindex $entries 0 0] [llength $entries] $group [lindex $entries 0 1]]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row worst count group origin
  puts $report [format "%8.1f %5d  %-60s %s" $worst $count $group $origin]
}
puts $report ""
close $report

report_checks -path_group clk_core -path_delay max -group_path_count 8 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $::env(STAGE_PATHS)
