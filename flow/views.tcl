# ==============================================================================
# views.tcl : abstract and timing view of the routed block
# ==============================================================================

# One corner a session, since a timing model written with several corners
# loaded takes the slow clock-to-output at every corner.
set out $::env(VIEW_DIR)

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] view_libraries.tcl]

read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# ------------------------------------------------------------------------------
# Constraints after the clock tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name pandanus_rpi_$corner $out/pandanus_rpi_$corner.lib

# The writer leaves the semicolon off the cell's area, which stricter Liberty
# readers refuse, so it is added here.
set stream [open $out/pandanus_rpi_$corner.lib]
set model [read $stream]
close $stream
regsub -line {^(\s*area\s*:\s*[0-9.eE+-]+)\s*$} $model {\1;} model
set stream [open $out/pandanus_rpi_$corner.lib w]
puts -nonewline $stream $model
close $stream

if {$corner eq "SS"} {
  write_abstract_lef $out/pandanus_rpi.lef
}

# ------------------------------------------------------------------------------
# Ports whose arcs pass a macro
# ------------------------------------------------------------------------------

# The macros have a typical view only, so every arc that ends or starts at
# one of their data pins is an estimate at this corner.
if {$corner eq "SS"} {
  set macro_inputs {}
  set macro_outputs {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *]] {
    if {[sta::is_clock $pin]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend macro_inputs $pin
    } else {
      lappend macro_outputs $pin
    }
  }
  set report [open $out/macro_ports.txt w]
  puts $report "macros [llength [get_cells -filter "ref_name =~ fake*" *]]"
  foreach pin [get_fanin -to $macro_inputs -startpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      puts $report "input [get_full_name $pin]"
    }
  }
  foreach pin [get_fanout -from $macro_outputs -endpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      puts $report "output [get_full_name $pin]"
    }
  }
  close $report
}
