# ==============================================================================
# clock_finish.tcl : propagated constraints and repair after the tree
# ==============================================================================

source [file join [file dirname [info script]] clock_report.tcl]

# ------------------------------------------------------------------------------
# Propagated constraints
# ------------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
source $::env(DESIGN_SDC_FILE)
estimate_parasitics -placement
write_clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt

source [file join [file dirname [info script]] scan_clock_balance.tcl]
balance_scan_legs 1
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
estimate_parasitics -placement
write_clock_report $::env(REPORTS_DIR)/4_clock_repaired.rpt
