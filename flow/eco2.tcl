# ==============================================================================
# eco2.tcl : metal-only count wait on the release 1.2 layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) [file rootname $::env(STAGE_ODB)].sdc

set ::clock_tree_built 1
source $::env(DESIGN_SDC_FILE)
source $::env(ECO_MAPPING)

set block [ord::get_db_block]

proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Worst setup and hold slack of each clock and corner, in ps
proc slack_table {} {
  set table {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner {slow fast} {
      foreach check {max min} {
        set worst [find_timing_paths -path_group $name -corner $corner -path_delay $check \
          -group_path_count 1 -endpoint_path_count 1]
        dict set table $name $corner $check \
          [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
      }
    }
  }
  return $table
}

# ------------------------------------------------------------------------------
# Start layout
# ------------------------------------------------------------------------------

read_extraction $::env(REPORTS_DIR)/eco2_before.spef
set slack_before [slack_table]

# Every cell, fill and taps included, must keep its master and place.
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "ECO 2 start: [dict size $start] cells"

proc check_start {step} {
  set block [ord::get_db_block]
  set changed 0
  foreach inst [$block getInsts] {
    if {![dict exists $::start [$inst getName]]} {
      utl::warn FLW 722 "Cell [$inst getName] was added by $step."
      incr changed
    }
  }
  dict for {name place} $::start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::warn FLW 723 "Start cell $name is gone after $step."
      incr changed
      continue
    }
    lassign $place master location orient
    if {[[$inst getMaster] getName] ne $master} {
      utl::warn FLW 724 "Start cell $name is now [[$inst getMaster] getName] after $step."
      incr changed
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      utl::warn FLW 725 "Start cell $name moved after $step."
      incr changed
    }
  }
  if {$changed} {
    utl::error FLW 726 "After $step: $changed cells added, moved, resized or removed."
  }
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------

set touched {}

proc iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 727 "No cell $inst_name."
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    utl::error FLW 728 "Cell $inst_name has no pin $pin."
  }
  return $term
}

proc net_of {inst_name pin} {
  set net [[iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 729 "Pin $inst_name/$pin is unconnected."
  }
  return $net
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Moves one pin onto a net, marking the nets that it leaves and joins.
proc attach {inst_name pin net} {
  set term [iterm $inst_name $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    touch $old
    $term disconnect
  }
  $term connect $net
  touch $net
}

# The output net of a spare, made on first use
proc output_of {function} {
  set spare [dict get $::eco2_spares $function]
  set pin [expr {[string match "*_flop_*" $spare] ? "QN" : "Y"}]
  set term [iterm $spare $pin]
  if {[$term getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] eco2_$function]
    $term connect $net
    touch $net
  }
  return [$term getNet]
}

proc spare {function} {
  return [dict get $::eco2_spares $function]
}

# Spares are dont_touch against repair; the change lifts that for its own
# spares and sets it again after the edit.
dict for {function name} $eco2_spares {
  [$block findInst $name] setDoNotTouch 0
}

# Nets of release 1.2 that the change reads
set request_n  [net_of {u_apb_registers.cycle_request$_DFFE_PP_} QN]
set seen_n     [net_of {u_apb_registers.cycle_seen$_DFF_P_} QN]
set event_n    [net_of eco1_cell_4 Y]
set busy_raw_n [net_of _065447_ Y]
set busy_raw_m [net_of eco1_cell_435 Y]
set core_reset [net_of _075655_ Y]
set done_n     [net_of {u_apb_registers.u_done_sync.stage[1]$_DFF_P_} QN]

# Loads that move to the new logic
set busy_loads {}
foreach net [list $busy_raw_n $busy_raw_m] {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    lappend busy_loads [list [[$term getInst] getName] [[$term getMTerm] getName]]
  }
}
if {[llength $busy_loads] != 5} {
  utl::error FLW 730 "Expected 5 loads of the busy view, found [llength $busy_loads]."
}

# count_wait: set by the busy view, held until the copy of a snapshot that
# was asked for with the core idle
attach [spare wait_hit] A [output_of count_request]
attach [spare wait_hit] B $event_n
attach [spare wait_keep] A [output_of count_wait]
attach [spare wait_keep] B [output_of wait_hit]
attach [spare wait_keep_n] A [output_of wait_keep]
attach [spare wait_next] A1 $busy_raw_m
attach [spare wait_next] A2 [output_of wait_keep_n]
attach [spare wait_next] B $core_reset
attach [spare count_wait] D [output_of wait_next]

# count_copied: a snapshot has been copied since the last reset
attach [spare copied_next] A1 [output_of count_copied]
attach [spare copied_next] A2 $event_n
attach [spare copied_next] B $core_reset
attach [spare count_copied] D [output_of copied_next]

# count_request: the request in flight was sent with the core idle
attach [spare request_turn] A $request_n
attach [spare request_turn] B $seen_n
attach [spare request_hold] A [output_of count_request]
attach [spare request_hold] B [output_of request_turn]
attach [spare request_gate] A $busy_raw_m
attach [spare request_gate] B [output_of request_hold]
attach [spare request_next] A [output_of count_wait]
attach [spare request_next] B [output_of request_gate]
attach [spare count_request] D [output_of request_next]

# STATUS.BUSY and every other use of the busy view take the count wait
attach [spare busy_view] A $busy_raw_n
attach [spare busy_view] B [output_of count_wait]
attach [spare busy_view_n] A [output_of busy_view]
foreach load $busy_loads {
  attach {*}$load [output_of busy_view_n]
}

# STATUS.DONE is the synchronized done outside the busy view, once a copy
# has been made since the last reset.
attach [spare done_copied] A $done_n
attach [spare done_copied] B [output_of count_copied]
attach [spare done_view_n] A [output_of done_copied]
attach [spare done_view_n] B [output_of busy_view_n]
attach eco1_cell_539 B1 [output_of done_view_n]

# INT_STATUS.DONE is set on the rise of STATUS.DONE.
attach [spare done_low] D [output_of done_view_n]
attach [spare done_rise] A [output_of done_view_n]
attach [spare done_rise] B [output_of done_low]
attach _065853_ A2 [output_of done_rise]
attach _065853_ A3 [output_of done_rise]

# Scan: each used flop goes ahead of a chain flop of its clock.
foreach function {count_wait count_request count_copied done_low} {
  set after [dict get $eco2_splices $function]
  set flop [spare $function]
  set shift_in [net_of $after SI]
  attach $flop SE [net_of $after SE]
  attach $flop SI $shift_in
  attach $after SI [output_of $function]
}

# Every input of a used spare must now be off its cluster's tie nets.
dict for {function name} $eco2_spares {
  foreach term [[[$block findInst $name] getMaster] getMTerms] {
    if {[$term getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT" || [$term getName] eq "CLK"} continue
    set net [[iterm $name [$term getName]] getNet]
    if {$net eq "NULL" || [string match "spare_*" [$net getName]]} {
      utl::error FLW 731 "$name/[$term getName] of $function is still tied or open."
    }
  }
}

dict for {function name} $eco2_spares {
  [$block findInst $name] setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Each net whose pins changed is routed again from scratch.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO 2 nets routed: [dict size $touched]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco2_drc.rpt -droute_end_iter 64 -verbose 1
check_start "routing"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

write_db $::env(ECO_ODB)
write_sdc $::env(ECO_SDC)

read_extraction $::env(REPORTS_DIR)/eco2_after.spef
set slack_after [slack_table]

set violations 0
set drc [open $::env(REPORTS_DIR)/eco2_drc.rpt]
while {[gets $drc line] >= 0} {
  incr violations [string match "violation type:*" $line]
}
close $drc

set summary [open $::env(REPORTS_DIR)/summary.txt w]
puts $summary [format "%-36s %s" "spares used" [dict size $eco2_spares]]
puts $summary [format "%-36s %s" "nets routed" [dict size $touched]]
puts $summary [format "%-36s %s" "router violations" $violations]
puts $summary ""
puts $summary [format "%-10s %-6s %-6s %12s %12s %12s %12s" clock mode corner \
  "setup start" "setup eco2" "hold start" "hold eco2"]
dict for {name corners} $slack_after {
  set mode [expr {$name eq "scan_clk" ? "shift" : "func"}]
  dict for {corner checks} $corners {
    puts $summary [format "%-10s %-6s %-6s %12s %12s %12s %12s" $name $mode $corner \
      [dict get $slack_before $name $corner max] [dict get $checks max] \
      [dict get $slack_before $name $corner min] [dict get $checks min]]
  }
}
close $summary
puts [exec cat $::env(REPORTS_DIR)/summary.txt]

# The new paths, worst first, at both corners
foreach corner {slow fast} {
  foreach check {max min} {
    report_checks -corner $corner -path_delay $check -through [get_pins -of_objects [get_nets eco2_*]] \
      -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
      >> $::env(REPORTS_DIR)/eco2_paths.txt
  }
}
