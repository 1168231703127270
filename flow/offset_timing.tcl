# ==============================================================================
# offset_timing.tcl : macro clock arrivals and paths, one mode and corner
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_report.tcl]
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)

# One corner a session, because with several corners loaded the timer mixes
# their clock latencies.
if {[llength $::env(CORNERS)] != 1} {
  error "offset_timing.tcl times one corner a session, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set mode   [string trimleft [file extension [file rootname $::env(MODE_SDC)]] .]

# The SPEF is read ahead of the SDC so that its port budgets count from the
# extracted tree, and again after it so that the loads it sets are timed.
read_spef -corner $corner $::env(MODE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner $corner $::env(MODE_SPEF)

set report [open $::env(OFFSET_REPORT).part w]
proc record {args} {
  puts $::report [join $args \t]
}

record mode     $mode
record corner   $corner
record intended $::env(MACRO_CLOCK_OFFSET_[string toupper $corner])

# ------------------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------------------

# Macros and clock gates are no registers of the tree. The macros are known
# by their LEF class, because their Liberty does not mark them as macros.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach clock $clocks {
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in $macros} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set arrival [clock_arrival [get_full_name $pin] $corner $clock]
    if {$arrival ne ""} {
      record register [get_full_name $pin] $clock [format %.3f [lindex $arrival 1]]
    }
  }
}

# ------------------------------------------------------------------------------
# Macro clock pins and their paths
# ------------------------------------------------------------------------------

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  return [lindex $paths 0]
}

proc slack {path} {
  return [format %.3f [get_property $path slack]]
}

set clock_pins_of {}
foreach macro $macros {
  set cell [get_cells $macro]
  set clock_pins {}
  set data_pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property [get_property $pin liberty_port] is_clock]} {
      lappend clock_pins $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend data_pins $pin
    }
  }
  dict set clock_pins_of $macro $clock_pins
  set master [[[[ord::get_db_block] findInst $macro] getMaster] getName]

  foreach pin $clock_pins {
    set name [get_full_name $pin]
    set arrival [clock_arrival $name $corner $clocks]
    if {$arrival eq ""} {
      record macro $name $master - unclocked
      continue
    }
    record macro $name $master [lindex $arrival 0] [format %.3f [lindex $arrival 1]]
  }
  if {$mode ne "func"} continue

  foreach delay {max min} {

    # Worst launch from each clock pin, read data into its first registers
    foreach pin $clock_pins {
      set path [worst_path -from $pin -path_delay $delay]
      if {$path eq ""} {
        record launch [get_full_name $pin] $delay - none
      } else {
        record launch [get_full_name $pin] $delay [get_full_name [get_property $path endpoint]] [slack $path]
      }
    }

    # Worst capture at each clock pin, sorted by the pin that clocks the check
    set captures {}
    set paths [find_timing_paths -to $data_pins -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      set clock_pin [get_full_name [get_property $path endpoint_clock_pin]]
      if {![dict exists $captures $clock_pin]} {
        dict set captures $clock_pin $path
      }
    }
    foreach pin $clock_pins {
      set name [get_full_name $pin]
      if {![dict exists $captures $name]} {
        record capture $name $delay - - none
        continue
      }
      set path [dict get $captures $name]
      record capture $name $delay [get_full_name [get_property $path startpoint]] \
        [get_name [get_property $path endpoint]] [slack $path]
    }
  }
}

# ------------------------------------------------------------------------------
# Staging banks into the cycle-match loop
# ------------------------------------------------------------------------------

# Every pattern must name at least one instance, so that a renamed register
# fails the table instead of leaving a blank row.
proc matching {names patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $names $pattern]
    if {![llength $matched]} {
      error "offset_timing.tcl: pattern '$pattern' matches no instance"
    }
    lappend found {*}$matched
  }
  return [lsort -unique $found]
}

if {$mode eq "func"} {
  set instances [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
  set banks [matching $macros $::env(OFFSET_STAGING_BANKS)]
  set targets [dict create \
    compare [matching $instances $::env(OFFSET_COMPARE_REGISTERS)] \
    release [matching $instances $::env(OFFSET_RELEASE_REGISTERS)]]
  dict for {target registers} $targets {
    record target $target {*}$registers
  }

  foreach bank $banks {
    foreach pin [dict get $clock_pins_of $bank] {
      dict for {target registers} $targets {
        set path [worst_path -from $pin -to [get_cells $registers] -path_delay max]
        if {$path eq ""} {
          record loop [get_full_name $pin] $target - none
        } else {
          record loop [get_full_name $pin] $target [get_full_name [get_property $path endpoint]] [slack $path]
        }
      }
    }
  }
}

record end
close $report
file rename -force $::env(OFFSET_REPORT).part $::env(OFFSET_REPORT)
