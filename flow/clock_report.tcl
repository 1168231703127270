# ==============================================================================
# clock_report.tcl : register arrival and macro clock offset tables
# ==============================================================================

# Rising-edge clock arrival at a pin as {clock time late}, the time midway
# between early and late; empty where none of the clocks arrives.
proc clock_arrival {pin_name scene clocks} {
  with_output_to_variable text \
    [list report_arrival -scene $scene -digits 3 [get_pins $pin_name]]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]
        && $clock in $clocks} {
      return [list $clock [expr {($early + $late) / 2.0}] $late]
    }
  }
  return {}
}

# Earliest, mean and latest arrival over the registers of a clock, and the
# latest late arrival, which is the insertion delay. Macros and clock gates
# are no registers of the tree. The arrival may be taken of another clock
# that reaches the same registers.
proc register_arrivals {clock scene {arriving ""}} {
  if {$arriving eq ""} {
    set arriving $clock
  }
  set times {}
  set insertion 0.0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set arrival [clock_arrival [get_full_name $pin] $scene $arriving]
    if {$arrival ne ""} {
      lappend times [lindex $arrival 1]
      set insertion [expr {max($insertion, [lindex $arrival 2])}]
    }
  }
  if {![llength $times]} {
    return {}
  }
  set sorted [lsort -real $times]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted end] $insertion]
}

# Both tables into one report: the spread of each clock's registers, then
# every macro clock pin against its scheduled offset. Returns the worst
# offset error.
proc write_clock_report {file_name} {
  set report [open $file_name w]
  set block [ord::get_db_block]

  puts $report [format "%-9s %-5s %9s %9s %9s %9s %9s" clock scene earliest mean latest spread insertion]
  set means {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach scene {slow fast} {
      set arrivals [register_arrivals $name $scene]
      if {$arrivals eq ""} continue
      lassign $arrivals earliest mean latest insertion
      dict set means $name $scene $mean
      puts $report [format "%-9s %-5s %9.1f %9.1f %9.1f %9.1f %9.1f" $name $scene $earliest $mean $latest \
        [expr {$latest - $earliest}] $insertion]
    }
  }

  # In shift mode scan_clk reaches each functional tree through its mux.
  if {[llength [get_clocks -quiet scan_clk]]} {
    puts $report ""
    puts $report [format "%-18s %-5s %9s %9s %9s %9s" "scan_clk over" scene earliest mean latest spread]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {$name eq "scan_clk"} continue
      foreach scene {slow fast} {
        set arrivals [register_arrivals $name $scene scan_clk]
        if {$arrivals eq ""} continue
        lassign $arrivals earliest mean latest
        puts $report [format "%-18s %-5s %9.1f %9.1f %9.1f %9.1f" "scan_clk/$name" $scene $earliest $mean \
          $latest [expr {$latest - $earliest}]]
      }
    }
  }

  puts $report ""
  puts $report [format "%-62s %-9s %-5s %9s %9s %9s %9s %7s" \
    pin clock scene mean arrival offset intended error]
  # The offsets are scheduled against the functional clocks, so the scan
  # clock, which reaches the same pins after the flow adds it, is left out.
  set functional [lsearch -all -inline -not [dict keys $means] scan_clk]
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property $pin is_clock]} continue
      set pin_name [get_full_name $pin]
      foreach scene {slow fast} {
        set intended $::env(MACRO_CLOCK_OFFSET_[string toupper $scene])
        set arrival [clock_arrival $pin_name $scene $functional]
        if {$arrival eq ""} {
          puts $report [format "%-62s %-9s %-5s %9s" $pin_name - $scene unclocked]
          set worst inf
          continue
        }
        lassign $arrival clock time late
        set mean [dict get $means $clock $scene]
        set offset [expr {$mean - $time}]
        set error [expr {$offset - $intended}]
        set worst [expr {max($worst, abs($error))}]
        puts $report [format "%-62s %-9s %-5s %9.1f %9.1f %9.1f %9.1f %7.1f" \
          $pin_name $clock $scene $mean $time $offset $intended $error]
      }
    }
  }
  puts $report ""
  puts $report [format "worst offset error %.1f ps" $worst]
  close $report
  return $worst
}
