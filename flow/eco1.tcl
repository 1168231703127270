# ==============================================================================
# eco1.tcl : functional ECO 1 on the release 1.0 layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) [file rootname $::env(STAGE_ODB)].sdc

set ::clock_tree_built 1
source $::env(DESIGN_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] eco1_scan.tcl]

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

read_extraction $::env(REPORTS_DIR)/eco1_before.spef
set slack_before [slack_table]

set start {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  dict set start [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
}
puts "ECO start: [dict size $start] cells besides fill"

# Start cells are compared after every step that places or repairs.
proc check_start {step} {
  set block [ord::get_db_block]
  set moved 0
  set resized 0
  set removed 0
  dict for {name place} $::start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {![dict exists $::removed $name]} {
        utl::warn FLW 702 "Start cell $name is gone after $step."
        incr removed
      }
      continue
    }
    lassign $place master location orient
    if {[[$inst getMaster] getName] ne $master} {
      utl::warn FLW 703 "Start cell $name is now [[$inst getMaster] getName] after $step."
      incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      utl::warn FLW 704 "Start cell $name moved after $step."
      incr moved
    }
  }
  if {$moved || $resized || $removed} {
    utl::error FLW 705 "After $step: $moved start cells moved, $resized resized, $removed removed."
  }
  return [list $moved $resized]
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Netlist edit
# ------------------------------------------------------------------------------

# The edit is a list of calls. They are collected first and applied in order
# of kind, so that a reference to a new register may come before it.
set ::edits    {}
set ::touched  {}
set ::removed  {}

proc eco_net {name} {
  lappend ::edits [list net $name]
}
proc eco_cell {name master pins} {
  lappend ::edits [list cell $name $master $pins]
}
proc eco_register {name master pins peers} {
  lappend ::edits [list register $name $master $pins $peers]
}
proc eco_reconnect {inst pin reference} {
  lappend ::edits [list reconnect $inst $pin $reference]
}

# Names as the database holds them, with escaped brackets
proc eco_name {name} {
  regsub -all {\\?([\[\]])} $name {\\\1}
}

proc eco_touch {args} {
  foreach net $args {
    if {$net ne "NULL"} {
      dict set ::touched [$net getName] 1
    }
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [eco_name $name]]
  if {$inst eq "NULL"} {
    error "ECO edit: no instance $name"
  }
  return $inst
}

# A start pin without a net gets one, named after the pin.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO edit: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    if {![$iterm isOutputSignal]} {
      error "ECO edit: input [$inst getName]/$pin has no net"
    }
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc resolve {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $::new_nets [eco_name $name]]} {
        error "ECO edit: net $name is not made by eco_net"
      }
      return [dict get $::new_nets [eco_name $name]]
    }
    pin {
      set key [eco_name $name]
      if {[dict exists $::registers $key]} {
        set pins [dict get $::registers $key]
        if {[dict exists $pins $pin]} {
          return [resolve [dict get $pins $pin]]
        }
      }
      if {![dict exists $::start $key]} {
        error "ECO edit: $name is neither a start cell nor a new register"
      }
      return [pin_net [find_inst $name] $pin]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "ECO edit: no port $name"
      }

      # An input port feeds the core through its port buffer, so new loads
      # go behind that buffer as the start loads do. Repair may have turned
      # the buffer into a delay cell (HB).
      set net [$bterm getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        foreach iterm [$buffer getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
          }
        }
      }
      return $net
    }
  }
  error "ECO edit: unknown reference {$reference}"
}

proc new_inst {name master_name} {
  set block [ord::get_db_block]
  set key [eco_name $name]
  if {[$block findInst $key] ne "NULL"} {
    error "ECO edit: instance $name exists already"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO edit: no cell $master_name"
  }
  return [odb::dbInst_create $block $master $key]
}

proc connect_pins {inst connections} {
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO edit: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
    eco_touch $net
  }
}

source $::env(ECO_EDIT)

set ::new_nets  {}
set ::registers {}
foreach edit $::edits {
  switch [lindex $edit 0] {
    net {
      set name [eco_name [lindex $edit 1]]
      if {[$block findNet $name] ne "NULL"} {
        error "ECO edit: net $name exists already"
      }
      dict set ::new_nets $name [odb::dbNet_create $block $name]
    }
    register {
      dict set ::registers [eco_name [lindex $edit 1]] [lindex $edit 3]
    }
  }
}

# Every reference is resolved on the start netlist, before any pin moves.
set pending {}
set new_cells {}
set new_flops {}
foreach edit $::edits {
  switch [lindex $edit 0] {
    cell {
      lassign $edit kind name master pins
      set connections {}
      foreach {pin reference} $pins {
        lappend connections $pin [resolve $reference]
      }
      lappend pending [list cell $name $master $connections]
    }
    register {
      lassign $edit kind name master pins peers
      if {![string match DFFHQNx* $master]} {
        error "ECO edit: register $name is a $master, which has no scan twin"
      }
      set connections {}
      foreach {pin reference} $pins {
        lappend connections $pin [resolve $reference]
      }
      set peer_insts [lmap peer $peers {find_inst $peer}]
      if {![llength $peer_insts]} {
        error "ECO edit: register $name has no peer"
      }
      lappend pending [list register $name [string map {DFFHQN SDFH} $master] $connections $peer_insts]
    }
    reconnect {
      lassign $edit kind name pin reference
      set inst [find_inst $name]
      if {![dict exists $::start [$inst getName]]} {
        error "ECO edit: reconnect of $name, which is no start cell"
      }
      lappend pending [list reconnect $inst $pin [resolve $reference]]
    }
  }
}

set old_nets {}
foreach edit $pending {
  switch [lindex $edit 0] {
    cell {
      lassign $edit kind name master connections
      set inst [new_inst $name $master]
      connect_pins $inst $connections
      lappend new_cells $inst
    }
    register {
      lassign $edit kind name master connections peers
      set inst [new_inst $name $master]
      connect_pins $inst $connections
      lappend new_cells $inst
      lappend new_flops [list $inst $peers]
    }
    reconnect {
      lassign $edit kind inst pin net
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        error "ECO edit: [$inst getName]/$pin is no input pin"
      }
      lappend old_nets [$iterm getNet]
      eco_touch [$iterm getNet] $net
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# Each new net has one driver.
dict for {name net} $::new_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
  }
  if {$drivers != 1} {
    error "ECO edit: new net $name has $drivers drivers"
  }
}
puts "ECO edit: [dict size $::new_nets] nets, [llength $new_cells] cells,\
  [llength $new_flops] of them registers, [llength $old_nets] pins moved"

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr loads [expr {[$bterm getIoType] ne "INPUT"}]
  }
  return $loads
}

# Flops, macros, taps, clock tree and scan tree cells are never removed,
# and neither is anything else marked to be left alone.
proc removable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[regexp {^(TAPCELL|ICG|SDF|DFF|DHL|DLL)} $name]} {
    return 0
  }
  if {[regexp {^(scan_|clkbuf|clkload|clone_)} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK" || [string match scan_en* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Nets go by name, since a net met twice may be gone the second time.
set frontier [lsort -unique [lmap net $old_nets {$net getName}]]
while {[llength $frontier]} {
  set next {}
  foreach name $frontier {
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_loads $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} continue
    if {![removable $inst]} {
      utl::warn FLW 706 "[$inst getName] drives no load after the edit and is kept."
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin_net
      } else {
        lappend inputs $pin_net
      }
    }
    dict set ::removed [$inst getName] [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        dict unset ::touched [$output getName]
        odb::dbNet_destroy $output
      }
    }
    foreach input [lsort -unique $inputs] {
      eco_touch $input
      lappend next [$input getName]
    }
  }
  set frontier [lsort -unique $next]
}

# Nets that the edit left without pins
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset ::touched $name
    odb::dbNet_destroy $net
  }
}
puts "ECO dead gates removed: [dict size $::removed]"
dict for {name master} $::removed {
  puts "  $name ($master)"
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

set ::spread_limit 24

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Points that pull a new cell: the other pins of its nets, or only the
# driver of a wide net. New cells count once they have a place.
proc pulls {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set others [$net getITerms]
    if {[llength $others] > $::spread_limit} {
      set others [lsearch -all -inline -not [list [$net getFirstOutput]] NULL]
    }
    foreach other $others {
      set cell [$other getInst]
      if {$cell eq $inst || ![info exists ::has_place($cell)]} continue
      lappend points [centre $cell]
    }
    if {[llength [$net getBTerms]] && [llength [$net getITerms]] <= $::spread_limit} {
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
  }
  return $points
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {round($x - [$master getWidth] / 2.0)}]
  set y [expr {round($y - [$master getHeight] / 2.0)}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    set ::has_place($inst) 1
  }
}

# Cells next to start cells are placed first, the rest as their neighbours
# get places, then all new cells are averaged a few more times.
set unplaced $new_cells
for {set round 0} {$round < 40 && [llength $unplaced]} {incr round} {
  set left {}
  foreach inst $unplaced {
    set points [pulls $inst]
    if {![llength $points]} {
      lappend left $inst
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    place_at $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set ::has_place($inst) 1
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "ECO place: [llength $unplaced] new cells connect to nothing placed, first [[lindex $unplaced 0] getName]"
}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_cells {
    set points [pulls $inst]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    place_at $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
}

# ------------------------------------------------------------------------------
# Clock and scan enable of the new flops
# ------------------------------------------------------------------------------

# The clock comes from a nearby leaf of the same tree, so that the tree keeps
# its cells and places and only gains the new sinks.
set enable_leaves {}
foreach net [$block getNets] {
  if {[string match scan_enable_0_* [$net getName]]} {
    lappend enable_leaves [list $net [centre [[$net getFirstOutput] getInst]]]
  }
}
if {![llength $enable_leaves]} {
  error "ECO scan: no scan enable leaf nets"
}

proc nearest {place candidates} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate object point
    set distance [expr {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $object $distance]
    }
  }
  return [lindex $best 0]
}

# A leaf takes new sinks up to a quarter of its own, and at least two: the
# first trial put all 34 new check clock flops on one leaf, which came out
# 20 ps later than the rest of clk_core and broke the skew target.
set leaf_sinks {}

# A leaf drives flops alone. A flop on a net that also drives tree cells sits
# high in the tree, and a new sink there would arrive far too early.
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
foreach item $new_flops {
  lassign $item flop peers
  set key [[lindex $peers 0] getName]
  if {![info exists leaves_of($key)]} {
    set leaves_of($key) {}
    set seen {}
    foreach peer $peers {
      set net [[$peer findITerm CLK] getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {[leaf_net $net]} {
        lappend leaves_of($key) [list $net [centre [[$net getFirstOutput] getInst]]]
        dict set leaf_limit [$net getName] [expr {max(2, [llength [$net getITerms]] / 4)}]
      }
    }
  }
  set place [centre $flop]
  set open_leaves [lmap leaf $leaves_of($key) {
    expr {[dict exists $leaf_sinks [[lindex $leaf 0] getName]]
          && [dict get $leaf_sinks [[lindex $leaf 0] getName]] >= [dict get $leaf_limit [[lindex $leaf 0] getName]]
          ? [continue] : $leaf}
  }]
  if {![llength $open_leaves]} {
    error "ECO clock: no leaf of [$flop getName]'s clock has room for another sink"
  }
  set clock [nearest $place $open_leaves]
  dict incr leaf_sinks [$clock getName]
  [$flop findITerm CLK] connect $clock
  set enable [nearest $place $enable_leaves]
  [$flop findITerm SE] connect $enable
  eco_touch $clock $enable
  puts "ECO flop [$flop getName]: clock [$clock getName], scan enable [$enable getName]"
}
global_connect

# ------------------------------------------------------------------------------
# Legalization with the start cells locked
# ------------------------------------------------------------------------------

# Start cells are locked for the placer, and their own states come back
# before the database is written.
set states {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  dict set states $name [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

proc legalize {step} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start [$inst getName]]} {
      dict set before $inst [$inst getLocation]
    }
  }
  detailed_placement
  set total 0.0
  set worst 0.0
  dict for {inst location} $before {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set total [expr {$total + $distance}]
    set worst [expr {max($worst, $distance)}]
  }
  check_start $step
  puts [format "ECO %s: %d new cells, displacement %.2f um in total, %.2f um at most" \
    $step [dict size $before] $total $worst]
  return [list [dict size $before] $total $worst]
}

set first_legal [legalize "first legalization"]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

lassign [stitch_new_flops [lmap item $new_flops {lindex $item 0}] $::env(ECO_START_CHAINS) \
  $::env(REPORTS_DIR)/scan_chains.txt] chain_lengths end_inverters
puts "ECO scan chains: $chain_lengths"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Start cells are marked to be left alone, so the repair can only add
# buffers and size the new cells. Cell moves would shift start cells. The
# mark is set only now, because the database refuses to change the pins of
# a marked cell, as the scan stitch does.
dict for {name state} $states {
  [$block findInst $name] setDoNotTouch 1
}

# The repair runs on placement estimates of every net, as before routing.
# On the start extraction a net that gains a pin is estimated only in part,
# which showed the new counters 600 ps short of setup where they meet on
# estimates, and the hold repair then slowed start paths.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_vt_swap \
  -skip_cell_moves -verbose
global_connect
set second_legal [legalize "repair"]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
}
set rerouted 0
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets rerouted: $rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
lassign [check_start "routing"] moved resized

dict for {name state} $states {
  set inst [$block findInst $name]
  lassign $state status untouched
  $inst setPlacementStatus $status
  $inst setDoNotTouch $untouched
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

write_db $::env(ECO_ODB)
write_sdc $::env(ECO_SDC)

read_extraction $::env(REPORTS_DIR)/eco1_after.spef

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![[$inst getMaster] isFiller]} {
    incr added
  }
}
set violations 0
set drc [open $::env(REPORTS_DIR)/eco1_drc.rpt]
while {[gets $drc line] >= 0} {
  incr violations [string match "violation type:*" $line]
}
close $drc

set slack_after [slack_table]

set summary [open $::env(REPORTS_DIR)/summary.txt w]
proc line {channel label value} {
  puts $channel [format "%-36s %s" $label $value]
}
line $summary "cells added" "$added ([llength $new_cells] from the edit, [llength $end_inverters] scan end inverters)"
line $summary "cells removed" [dict size $::removed]
line $summary "start cells moved" $moved
line $summary "start cells resized" $resized
line $summary "nets rerouted" $rerouted
line $summary "displacement, edit cells" [format "%.2f um in total, %.2f um at most" {*}[lrange $first_legal 1 2]]
line $summary "displacement, after repair" [format "%.2f um in total, %.2f um at most" {*}[lrange $second_legal 1 2]]
line $summary "scan chain lengths" $chain_lengths
line $summary "router violations" $violations
puts $summary ""
puts $summary [format "%-10s %-6s %-6s %12s %12s %12s %12s" clock mode corner \
  "setup start" "setup ECO" "hold start" "hold ECO"]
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

# Lists for the comparison with the start layout
set listing [open $::env(REPORTS_DIR)/removed_cells.txt w]
dict for {name master} $::removed {
  puts $listing "$name $master"
}
close $listing
set listing [open $::env(REPORTS_DIR)/clock_sinks.txt w]
foreach item $new_flops {
  set flop [lindex $item 0]
  puts $listing "[$flop getName] [[[$flop findITerm CLK] getNet] getName]"
}
close $listing
