# ==============================================================================
# eco.tcl : timing repair on the routed and extracted layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) [file rootname $::env(STAGE_ODB)].sdc

set ::clock_tree_built 1
source $::env(DESIGN_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The extraction reaches the timer through a SPEF, read once for each corner.
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

read_extraction $::env(REPORTS_DIR)/7_eco_before.spef

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] scan_clock_balance.tcl]
balance_scan_legs 0
global_connect

repair_timing_helper
detailed_placement

# Nets of every new, moved or resized cell lose their wires, so that the
# router takes them up again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets rerouted: [dict size $touched]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

write_db $::env(ECO_ODB)
write_sdc $::env(ECO_SDC)

read_extraction $::env(REPORTS_DIR)/7_eco_after.spef
