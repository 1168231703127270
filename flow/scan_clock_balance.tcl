# ==============================================================================
# scan_clock_balance.tcl : scan_clk delay ahead of each clock mux
# ==============================================================================

# In shift mode scan_clk enters every tree at its clock mux. The trees are
# balanced per functional clock, so the shorter trees get a buffer chain on
# the scan_clk leg of their muxes. A chain grows until its registers' latest
# scan_clk arrival at the slow corner lies within half a buffer below that of
# the longest tree, less half a buffer: the spread then stays that of the
# longest tree, and data into it from the shorter trees gains hold margin.
# The tree stage builds the chains on estimated wires, and the ECO stage
# lengthens them on the extracted layout.

set ::balance_cell   BUFx4f_ASAP7_75t_SL
set ::balance_scene  slow
set ::balance_limit  24
set ::balance_step   12.0

# ------------------------------------------------------------------------------
# Clock muxes and their scan legs
# ------------------------------------------------------------------------------

# The tree builder clones the muxes and buffers their inputs, so a domain's
# scan leg is the input of the highest buffer whose fanout reaches only that
# domain's muxes, or the mux pin itself where there is none.
set ::mux_names {clk_core u_core_mux clk_emu u_emu_mux pclk u_pclk_mux}

proc mux_domain {inst} {
  set name [$inst getName]
  dict for {clock mux} $::mux_names {
    if {$name eq "$mux.u_select" || [string match "clone_*_${mux}_u_select" $name]} {
      return $clock
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Domains reached from a net through buffers, or "other" for any other load
proc net_domains {net} {
  set reached {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set clock [mux_domain $inst]
    if {$clock ne "" && [[$iterm getMTerm] getName] eq "B1"} {
      lappend reached $clock
    } elseif {[is_buffer $inst]} {
      lappend reached {*}[net_domains [[$inst findITerm Y] getNet]]
    } else {
      lappend reached other
    }
  }
  return [lsort -unique $reached]
}

proc scan_legs {clock} {
  set legs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[mux_domain $inst] ne $clock} continue
    set iterm [$inst findITerm B1]
    while 1 {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
      if {[net_domains [$iterm getNet]] ne [list $clock]} break
      set iterm [[$driver getInst] findITerm A]
    }
    lappend legs "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {![llength $legs]} {
    error "scan clock balance: no clock mux for $clock"
  }
  return [lsort -unique $legs]
}

proc mean_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    set arrival [clock_arrival $pin $scene scan_clk]
    if {$arrival eq ""} {
      error "scan clock balance: no scan_clk arrival at $pin"
    }
    set total [expr {$total + [lindex $arrival 1]}]
  }
  return [expr {$total / [llength $pins]}]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# A leg buffer left where the tree builder put it can drive mux clones
# spread over a hundred um from one end. It goes to the centre of its loads.
proc centre_leg_driver {leg} {
  lassign [split $leg /] name pin
  set inst [[ord::get_db_block] findInst $name]
  if {$pin ne "A" || ![is_buffer $inst]} return
  set x 0.0
  set y 0.0
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr loads
  }
  if {$loads < 2} return
  $inst setLocation [expr {round($x / $loads)}] [expr {round($y / $loads)}]
  $inst setPlacementStatus PLACED
}

# Latest scan_clk arrival over the registers of a functional clock
proc scan_register_latest {clock scene} {
  set arrivals [register_arrivals $clock $scene scan_clk]
  if {$arrivals eq ""} {
    error "scan clock balance: no scan_clk arrival at the registers of $clock"
  }
  return [lindex $arrivals 2]
}

# Each new buffer goes in front of the chain, so that the leg keeps its
# driver. The leg's own arrival tracks the registers behind it, so only
# the leg is timed while the chain grows. On the placed layout the legs are
# centred and the wires estimated after each change; on the extracted
# layout the new wires are short and go without parasitics until the
# extraction after routing.
proc balance_scan_legs {placed} {
  set block [ord::get_db_block]
  set scene $::balance_scene
  set target 0.0
  foreach clock [dict keys $::mux_names] {
    set legs($clock) [scan_legs $clock]
    if {$placed} {
      foreach leg $legs($clock) {
        centre_leg_driver $leg
      }
    }
  }
  if {$placed} {
    estimate_parasitics -placement
  }
  foreach clock [dict keys $::mux_names] {
    set latest($clock) [scan_register_latest $clock $scene]
    set tree($clock) [expr {$latest($clock) - [mean_arrival $legs($clock) $scene]}]
    set target [expr {max($target, $latest($clock))}]
    puts [format "Scan clock at %-8s latest %7.1f ps from %s" $clock $latest($clock) [lindex $legs($clock) 0]]
  }
  set target [expr {$target - $::balance_step / 2.0}]

  foreach clock [dict keys $::mux_names] {
    set load_pins $legs($clock)
    set anchor [[$block findInst [lindex [split [lindex $load_pins 0] /] 0]] getLocation]
    set location [list [ord::dbu_to_microns [lindex $anchor 0]] [ord::dbu_to_microns [lindex $anchor 1]]]
    set reached $latest($clock)
    set step $::balance_step
    set count 0
    while {$target - $reached >= $step / 2.0} {
      if {$count == $::balance_limit} {
        error "scan clock balance: $clock still [format %.1f [expr {$target - $reached}]] ps early after $count buffers"
      }
      incr count
      set name "scan_balance_${clock}_"
      insert_buffer -buffer_cell $::balance_cell -load_pins [get_pins $load_pins] -load_pins_on_diff_nets \
        -location $location -buffer_name $name -net_name "${name}net"

      # The buffer's name gets a number appended, so it is found as the new
      # driver of the load pins.
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $load_pins 0]]] \
        -filter "direction == output"]
      set buffer [get_full_name [get_cells -of_objects $driver]]
      if {![string match "${name}*" $buffer]} {
        error "scan clock balance: [lindex $load_pins 0] is driven by $buffer after the insertion"
      }
      set load_pins [list "$buffer/A"]
      if {$placed} {
        estimate_parasitics -placement
      }

      set before $reached
      set reached [expr {[mean_arrival $legs($clock) $scene] + $tree($clock)}]
      set step [expr {$reached - $before}]
    }
    puts [format "Scan clock at %-8s %2d buffers added, latest %7.1f ps against %7.1f ps" \
      $clock $count $reached $target]
  }
}
