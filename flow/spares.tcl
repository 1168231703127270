# ==============================================================================
# spares.tcl : spare-cell clusters on the release 1.1 layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) [file rootname $::env(STAGE_ODB)].sdc

set ::clock_tree_built 1
source $::env(DESIGN_SDC_FILE)

set block [ord::get_db_block]
set db    [ord::get_db]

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

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Start layout
# ------------------------------------------------------------------------------

read_extraction $::env(REPORTS_DIR)/spares_before.spef
set slack_before [slack_table]

set start {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  dict set start [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
}
puts "Spares start: [dict size $start] cells besides fill"

proc check_start {step} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name place} $::start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::warn FLW 712 "Start cell $name is gone after $step."
      incr changed
      continue
    }
    lassign $place master location orient
    if {[[$inst getMaster] getName] ne $master} {
      utl::warn FLW 713 "Start cell $name is now [[$inst getMaster] getName] after $step."
      incr changed
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      utl::warn FLW 714 "Start cell $name moved after $step."
      incr changed
    }
  }
  if {$changed} {
    utl::error FLW 715 "After $step: $changed start cells moved, resized or removed."
  }
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

# kind, master, count, inputs on the high tie (the rest go to the low tie).
# Each gate is tied in its state of least leakage at TT (flow/spare_ties.py).
# The flop's D, SI and SE are all low, 12 pW above its least state, so that
# a fix moves only D.
set contents {
  nand2 NAND2x1_ASAP7_75t_L 2 {}
  nor2  NOR2x1_ASAP7_75t_L  2 {A B}
  inv   INVx1_ASAP7_75t_L   2 {A}
  aoi21 AOI21x1_ASAP7_75t_L 1 {A1 A2 B}
  oai21 OAI21x1_ASAP7_75t_L 1 {}
  xor2  XOR2x1_ASAP7_75t_L  1 {A B}
  buf   BUFx2_ASAP7_75t_L   1 {}
  flop  SDFHx1_ASAP7_75t_L  2 {}
}

# ------------------------------------------------------------------------------
# Cluster places
# ------------------------------------------------------------------------------

# Clusters stand on a square grid whose points lie half a pitch in from the
# core's edge. A point over a macro or its halo, or with no standard cell
# within a pitch, is dropped, and clusters are then added where a standard
# cell is still farther than a pitch from every point, which happens along
# the macros' edges.
set pitch [dbu $::env(SPARE_PITCH_UM)]
set halo  [dbu 2.5]
set core  [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc free_point {x y} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Standard cells in 1 um bins
set bins {}
set step [dbu 1]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  lassign [centre $inst] x y
  dict set bins [list [expr {$x / $step}] [expr {$y / $step}]] 1
}

# A grid point with no standard cell within a pitch serves nothing.
proc serves {x y} {
  foreach bin [dict keys $::bins] {
    lassign $bin bx by
    if {abs($bx * $::step - $x) + abs($by * $::step - $y) <= $::pitch} {
      return 1
    }
  }
  return 0
}

set points {}
set columns [expr {[$core dx] / $pitch}]
set rows    [expr {[$core dy] / $pitch}]
set last_column [expr {([$core dx] - $pitch / 2) / $pitch}]
set last_row    [expr {([$core dy] - $pitch / 2) / $pitch}]
for {set row 0} {$row <= $rows} {incr row} {
  for {set column 0} {$column <= $columns} {incr column} {
    set x [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]
    set y [expr {[$core yMin] + $pitch / 2 + $row * $pitch}]
    if {$x > [$core xMax] || $y > [$core yMax] || ![free_point $x $y] || ![serves $x $y]} continue
    lappend points [list [format "spare_c%02dr%02d" $column $row] $x $y]
  }
}
set grid_points [llength $points]

# Distance of each bin to the nearest point
set distance {}
foreach bin [dict keys $bins] {
  lassign $bin bx by
  set best inf
  foreach point $points {
    lassign $point name x y
    set best [expr {min($best, abs($bx * $step - $x) + abs($by * $step - $y))}]
  }
  dict set distance $bin $best
}

proc point_name {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set column [expr {min($::last_column, max(0, round(double($x - [$core xMin] - $::pitch / 2) / $::pitch)))}]
  set row    [expr {min($::last_row, max(0, round(double($y - [$core yMin] - $::pitch / 2) / $::pitch)))}]
  set base [format "spare_c%02dr%02d" $column $row]
  set name $base
  foreach letter {b c d e f g h} {
    if {[lsearch -exact -index 0 $::points $name] < 0} break
    set name $base$letter
  }
  if {[lsearch -exact -index 0 $::points $name] >= 0} {
    error "Spares: no free name near $base"
  }
  return $name
}

while {1} {
  set worst_bin {}
  set worst 0
  dict for {bin value} $distance {
    if {$value > $worst} {
      set worst $value
      set worst_bin $bin
    }
  }
  if {$worst <= $pitch} break
  lassign $worst_bin bx by
  set x [expr {$bx * $step}]
  set y [expr {$by * $step}]
  lappend points [list [point_name $x $y] $x $y]
  dict for {bin value} $distance {
    lassign $bin cx cy
    set reach [expr {abs($cx * $step - $x) + abs($cy * $step - $y)}]
    if {$reach < $value} {
      dict set distance $bin $reach
    }
  }
}
puts "Spares: [llength $points] clusters, $grid_points on the grid, worst planned reach [um $worst] um"

# ------------------------------------------------------------------------------
# Cells and ties
# ------------------------------------------------------------------------------

proc new_inst {name master_name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "Spares: instance $name exists already"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "Spares: no cell $master_name"
  }
  return [odb::dbInst_create $block $master $name]
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "Spares: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# Cells of a cluster are set out in three rows around its point before
# legalization, the flops first.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set flops {}
set clusters {}
foreach point $points {
  lassign $point cluster x y
  set high [new_net ${cluster}_hi]
  set low  [new_net ${cluster}_lo]
  set cells {}
  set tie [new_inst ${cluster}_tiehi TIEHIx1_ASAP7_75t_L]
  [$tie findITerm H] connect $high
  lappend cells $tie
  set tie [new_inst ${cluster}_tielo TIELOx1_ASAP7_75t_L]
  [$tie findITerm L] connect $low
  lappend cells $tie
  foreach {kind master count high_pins} $contents {
    for {set index 0} {$index < $count} {incr index} {
      set inst [new_inst ${cluster}_${kind}_${index} $master]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {![$iterm isInputSignal] || [$mterm getName] eq "CLK"} continue
        $iterm connect [expr {[lsearch -exact $high_pins [$mterm getName]] >= 0 ? $high : $low}]
      }
      lappend cells $inst
      if {$kind eq "flop"} {
        lappend flops [list $inst $cluster]
      }
    }
  }

  set widths 0
  foreach inst $cells {
    incr widths [[$inst getMaster] getWidth]
  }
  set line_width [expr {$widths / 3}]
  set left [expr {$x - $line_width / 2}]
  set cursor $left
  set line 0
  foreach inst [lsort -command {apply {{a b} {
      expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
    set inst_y [expr {$y + ($line - 1) * $row_height}]
    $inst setLocation [expr {max([$core xMin], min($cursor, [$core xMax] - [[$inst getMaster] getWidth]))}] \
      [expr {max([$core yMin], min($inst_y, [$core yMax] - $row_height))}]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    if {$cursor - $left >= $line_width} {
      set cursor $left
      incr line
    }
  }
  lappend spares {*}$cells
  dict set clusters $cluster $cells
}
puts "Spares: [llength $spares] cells in [dict size $clusters] clusters"

# ------------------------------------------------------------------------------
# Clock of the spare flops
# ------------------------------------------------------------------------------

# A spare flop hangs on a leaf net that drives flops alone, so its load and
# clock power are signed off now and a fix needs no clock change. The first
# flop of a cluster takes the leaf of the nearest flops, and so their clock
# and gate. Where a flop of another clock lies within SPARE_MIX_UM, the second
# takes that clock's leaf, else it joins the first.
#
# The router routes a leaf that gains a pin again from scratch, which moved
# the arrival at its flops by up to 6 ps in the first trial (a hold path fell
# from 10 to 3.8 ps at FF), so leaves whose flops start or end paths with
# less than SPARE_LEAF_HOLD_PS of hold slack or SPARE_LEAF_SETUP_PS of setup
# slack are passed over, and a leaf takes four spare flops at most.
proc leaf_net {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
      incr sinks
    }
  }
  return [expr {$sinks > 0}]
}

# Functional clock ports upstream of a clock net; the clock muxes also
# reach scan_clk, which is left out.
set clock_ports {}
proc clock_of {net} {
  set name [$net getName]
  if {[dict exists $::clock_ports $name]} {
    return [dict get $::clock_ports $name]
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ne "scan_clk"} {
      lappend ports [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {![llength [$net getBTerms]] && $driver ne "NULL"} {
    foreach iterm [[$driver getInst] getITerms] {
      set input [$iterm getNet]
      if {![$iterm isInputSignal] || $input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
      lappend ports {*}[clock_of $input]
    }
  }
  set ports [lsort -unique $ports]
  dict set ::clock_ports $name $ports
  return $ports
}

# Worst slack of the paths that start or end at each register
set register_slack {}
foreach pin [concat [all_registers -data_pins] [all_registers -output_pins]] {
  set inst [file dirname [get_full_name $pin]]
  foreach check {min max} {
    set slack [get_property $pin slack_$check]
    if {![string is double -strict $slack]} continue
    if {![dict exists $register_slack $inst $check] || $slack < [dict get $register_slack $inst $check]} {
      dict set register_slack $inst $check $slack
    }
  }
}

proc leaf_slack {net check} {
  set worst 1e30
  foreach iterm [$net getITerms] {
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    if {[$iterm isInputSignal] && [dict exists $::register_slack $name $check]} {
      set worst [expr {min($worst, [dict get $::register_slack $name $check])}]
    }
  }
  return $worst
}

set leaves {}
set passed 0
foreach net [$block getNets] {
  if {![leaf_net $net]} continue
  if {[leaf_slack $net min] < $::env(SPARE_LEAF_HOLD_PS) || [leaf_slack $net max] < $::env(SPARE_LEAF_SETUP_PS)} {
    incr passed
    continue
  }
  set clock [clock_of $net]
  if {[llength $clock] != 1} {
    error "Spares: clock leaf [$net getName] comes from '$clock', not from one clock port"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [centre [$iterm getInst]]
    }
  }
  lappend leaves [list $net $clock $sinks]
}
puts "Spares: $passed clock leaves passed over for slack, [llength $leaves] open to spare flops"

set mix [dbu $::env(SPARE_MIX_UM)]
set spare_sinks {}
set leaf_of {}
dict for {cluster cells} $clusters {
  lassign [lsearch -exact -index 0 -inline $points $cluster] name x y
  set ranked {}
  foreach leaf $leaves {
    lassign $leaf net clock sinks
    if {[dict exists $spare_sinks [$net getName]] && [dict get $spare_sinks [$net getName]] > 2} continue
    set reach inf
    foreach sink $sinks {
      set reach [expr {min($reach, abs($x - [lindex $sink 0]) + abs($y - [lindex $sink 1]))}]
    }
    lappend ranked [list $net $clock $reach]
  }
  if {![llength $ranked]} {
    error "Spares: no clock leaf left for $cluster"
  }
  set ranked [lsort -real -index 2 $ranked]
  set first [lindex $ranked 0]
  set second $first
  foreach leaf $ranked {
    if {[lindex $leaf 2] > $mix} break
    if {[lindex $leaf 1] ne [lindex $first 1]} {
      set second $leaf
      break
    }
  }
  dict set leaf_of $cluster [list $first $second]
  foreach leaf [list $first $second] {
    dict incr spare_sinks [[lindex $leaf 0] getName]
  }
}
foreach item $flops {
  lassign $item flop cluster
  set index [string index [$flop getName] end]
  set net [lindex [dict get $leaf_of $cluster] $index 0]
  [$flop findITerm CLK] connect $net
}
set per_clock {}
dict for {cluster pair} $leaf_of {
  foreach leaf $pair {
    dict incr per_clock [lindex $leaf 1]
  }
}
puts "Spares: spare flops per clock: $per_clock"
global_connect

# ------------------------------------------------------------------------------
# Legalization with the start cells locked
# ------------------------------------------------------------------------------

set states {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  dict set states $name [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set before {}
foreach inst $spares {
  dict set before $inst [$inst getLocation]
}
detailed_placement
set total 0.0
set worst_move 0.0
dict for {inst location} $before {
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set move [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set total [expr {$total + $move}]
  set worst_move [expr {max($worst_move, $move)}]
}
check_start "legalization"
puts [format "Spares legalization: displacement %.2f um in total, %.2f um at most" $total $worst_move]

# The reach of the plan allows for moves of 5 um unless SPARE_MOVE_UM says
# otherwise.
set move_limit [expr {[info exists ::env(SPARE_MOVE_UM)] ? $::env(SPARE_MOVE_UM) : 5.0}]
if {$worst_move > $move_limit} {
  utl::error FLW 716 [format "Spares: legalization moved a spare by %.2f um, more than %s um." $worst_move $move_limit]
}

# The spares are left alone by later repair.
foreach inst $spares {
  $inst setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# New tie nets route from scratch, and each leaf that gained flops is routed
# again from its driver.
set rerouted 0
dict for {cluster cells} $clusters {
  incr rerouted 2
}
set leaf_nets {}
dict for {cluster pair} $leaf_of {
  foreach leaf $pair {
    dict set leaf_nets [[lindex $leaf 0] getName] [lindex $leaf 0]
  }
}
dict for {name net} $leaf_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "Spares nets routed: $rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spares_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_start "routing"

dict for {name status} $states {
  [$block findInst $name] setPlacementStatus $status
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

write_db $::env(SPARES_ODB)
write_sdc $::env(SPARES_SDC)

read_extraction $::env(REPORTS_DIR)/spares_after.spef
set slack_after [slack_table]

set violations 0
set drc [open $::env(REPORTS_DIR)/spares_drc.rpt]
while {[gets $drc line] >= 0} {
  incr violations [string match "violation type:*" $line]
}
close $drc

set area 0
foreach inst $spares {
  set master [$inst getMaster]
  incr area [expr {[$master getWidth] * [$master getHeight]}]
}
set area [expr {$area / double([$db getDbuPerMicron]) / [$db getDbuPerMicron]}]

set summary [open $::env(REPORTS_DIR)/summary.txt w]
proc line {channel label value} {
  puts $channel [format "%-36s %s" $label $value]
}
line $summary "clusters" "[dict size $clusters] ($grid_points on the grid)"
line $summary "cells added" [llength $spares]
line $summary "spare area" [format "%.2f um2" $area]
line $summary "worst planned reach" [format "%.2f um" [um $worst]]
line $summary "displacement" [format "%.2f um in total, %.2f um at most" $total $worst_move]
line $summary "nets routed" $rerouted
line $summary "router violations" $violations
puts $summary ""
puts $summary [format "%-10s %-6s %-6s %12s %12s %12s %12s" clock mode corner \
  "setup start" "setup spares" "hold start" "hold spares"]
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

# Cluster list: name, centre in um, clock and leaf of each flop
set listing [open $::env(REPORTS_DIR)/spare_clusters.txt w]
dict for {cluster cells} $clusters {
  set xs [lmap inst $cells {lindex [centre $inst] 0}]
  set ys [lmap inst $cells {lindex [centre $inst] 1}]
  set line [format "%-16s %9.3f %9.3f" $cluster \
    [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
  foreach leaf [dict get $leaf_of $cluster] {
    append line [format "  %-8s %s" [lindex $leaf 1] [[lindex $leaf 0] getName]]
  }
  puts $listing $line
}
close $listing
