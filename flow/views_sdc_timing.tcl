# ==============================================================================
# views_sdc_timing.tcl : clocks and worst slack under one SDC
# ==============================================================================

source [file join [file dirname [info script]] view_libraries.tcl]

read_verilog $::env(CHECK_NETLIST)
link_design pandanus_rpi
read_spef $::env(CHECK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set report [open $::env(CHECK_REPORT) w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set clock [get_clocks $clock]
  set sources [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
  puts $report [format "clock %-10s %12.4f  %-24s %-10s %s" [get_name $clock] \
    [get_property $clock period] [join [lmap edge [$clock waveform] { format %.4f [sta::time_sta_ui $edge] }] ,] \
    [expr {[$clock is_propagated] ? "propagated" : "ideal"}] [join $sources ,]]
}

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

foreach check {max min} {
  set worst [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  set slack [tcl::mathfunc::min {*}[lmap path $worst { get_property $path slack }]]
  puts $report [format "%-5s %-10s %12.4f" $check all $slack]
  foreach clock [all_clocks] {
    set worst [find_timing_paths -path_group [get_name $clock] -path_delay $check \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} continue
    puts $report [format "%-5s %-10s %12.4f" $check [get_name $clock] [get_property [lindex $worst 0] slack]]
  }

  # Output budgets are where the two files differ in form. Input budgets are
  # judged within the clock groups only, since a search from the inputs did
  # not end in shift mode, where a port selects the clock ahead of the
  # reference pin.
  if {$check eq "min"} continue
  set worst [find_timing_paths -to [all_outputs] -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst]} {
    set slack [tcl::mathfunc::min {*}[lmap path $worst { get_property $path slack }]]
    puts $report [format "%-5s %-10s %12.4f" $check outputs $slack]
  }
}

# ------------------------------------------------------------------------------
# Slack at each port
# ------------------------------------------------------------------------------

# The worst slack through a port is read from the timing graph, so a port
# whose budget is wrong shows even where a register path is worse. Ports held
# constant by the mode and ports that reach no cell are left out, since the
# graph gives them no slack of their own.
if {[info exists ::env(CHECK_PORTS)] && $::env(CHECK_PORTS)} {
  foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
    foreach port $ports {
      set pin [sta::get_port_pin $port]
      if {[sta::pin_sim_logic_value $pin] ne "X"} continue
      set cells 0
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        if {![[$connected next] is_top_level_port]} { incr cells }
      }
      $connected finish
      if {!$cells} continue

      foreach check {max min} {
        puts $report [format "port  %-5s %-6s %-28s %s" $check $direction [get_full_name $port] \
          [get_property $port slack_$check]]
      }
    }
  }
}
close $report
