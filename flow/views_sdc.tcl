# ==============================================================================
# views_sdc.tcl : stand-alone constraints of one mode, written out
# ==============================================================================

source [file join [file dirname [info script]] view_libraries.tcl]

read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

set mode_sdc $::env(MODE_SDC)
set mode     [string trimleft [file extension [file rootname $mode_sdc]] .]

set ::clock_tree_built 1
read_sdc $mode_sdc

# ------------------------------------------------------------------------------
# Constraints as read
# ------------------------------------------------------------------------------

set written $::env(MODE_OUT).written
write_sdc -digits 4 $written

set stream [open $written]
regsub -all {\\\n\s*} [read $stream] " " text
close $stream

# ------------------------------------------------------------------------------
# Port budgets as numbers
# ------------------------------------------------------------------------------

# A budget measured from a reference register becomes a plain delay at this
# corner, shifted by that register's clock arrival. The timer takes the late
# arrival for a -max budget and the early one for a -min budget, at inputs
# and outputs alike, so the same pairing is written here.
proc arrival {pin check} {
  set value [get_property [get_pins $pin] arrival_${check}_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at reference pin $pin"
  }
  return $value
}

set lines {}
set moved 0
foreach line [split $text \n] {
  if {[string match "#*" $line] || $line eq ""} continue
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
         $line -> command direction value middle pin rest]} {
    set check [expr {[string match "*-max*" $middle] ? "max" : "min"}]
    if {$direction eq "output"} {
      set value [expr {$value - [arrival $pin $check]}]
    } else {
      set value [expr {$value + [arrival $pin $check]}]
    }
    set line [format "%s %.4f %s%s" $command $value $middle $rest]
    incr moved
  }
  lappend lines $line
}

# ------------------------------------------------------------------------------
# Stand-alone file
# ------------------------------------------------------------------------------

set stream [open $::env(MODE_OUT) w]
puts $stream "# Written by flow/views_sdc.tcl from $mode_sdc, $mode mode, corner $corner,\
  layout [file tail $::env(VIEW_DEF)] with [file tail $::env(VIEW_SPEF)] (ps, fF)."
puts $stream "# Port budgets that the source measures from a register's clock arrival\
  are given here as delays at this corner."
puts $stream [join $lines \n]
close $stream
file delete $written
puts "views_sdc: $mode mode, $moved port delays written as numbers at $corner"
