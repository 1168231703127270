# ==============================================================================
# spare_slack.tcl : clk_core setup slack spread of a routed layout
# ==============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname $flow_dir]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set layout_dir   [file join $project_dir build eco1 layout]

foreach {name default} [list \
    SPARE_ODB    [file join $layout_dir orfs results asap7 pandanus_rpi eco1 6_final.odb] \
    SPARE_SPEF   [file join $layout_dir final.spef] \
    SPARE_SDC    [file join $project_dir constraints pandanus_rpi.func.sdc] \
    SPARE_REPORT spare_slack.txt] {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Both corners are loaded as at sign-off, because the port budgets of the
# constraints count from the clock arrival averaged over every corner.
set lib_dir [file join $platform_dir lib NLDM]
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*] 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty -corner $corner [file join $lib_dir $macro.lib]
  }
}

read_db $::env(SPARE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
source [file join $platform_dir setRC.tcl]
read_spef -corner slow $::env(SPARE_SPEF)
read_spef -corner fast $::env(SPARE_SPEF)

# ------------------------------------------------------------------------------
# Endpoint slack
# ------------------------------------------------------------------------------

# One path per endpoint, the worst, so the list holds every endpoint once.
set paths [find_timing_paths -path_group clk_core -corner slow -path_delay max \
  -group_path_count 10000000 -endpoint_path_count 1]

set flop_slacks {}
set macro_count 0
set other_slacks {}
foreach path $paths {
  set slack [get_property $path slack]
  set pin   [get_property $path endpoint]
  set master ""
  catch {set master [get_property [get_cells -of_objects $pin] ref_name]}
  if {[string match SDFH* $master]} {
    lappend flop_slacks $slack
  } else {
    lappend other_slacks $slack
    if {[string match fake* $master]} {
      incr macro_count
    }
  }
}

proc count_at_least {slacks limit} {
  set count 0
  foreach slack $slacks {
    if {$slack >= $limit} {
      incr count
    }
  }
  return $count
}

set report [open $::env(SPARE_REPORT) w]
set all_slacks [concat $flop_slacks $other_slacks]
puts $report "clk_core setup endpoints, slow corner: [llength $all_slacks] ([llength $flop_slacks] flops, $macro_count macro pins, [expr {[llength $other_slacks] - $macro_count}] ports and clock gates)"
puts $report [format "worst slack %.1f ps, median %.1f ps" \
  [tcl::mathfunc::min {*}$all_slacks] [lindex [lsort -real $all_slacks] [expr {[llength $all_slacks] / 2}]]]
puts $report ""
puts $report [format "%-16s %10s %8s %10s %8s" "slack at least" "endpoints" share flops share]
# The spare budget of a tenth of the clk_core period, rounded up: 94 ps at
# 937.5 ps, 84 ps at the grade's 833.3 ps
set period [expr {[info exists ::env(CLK_CORE_PERIOD)] ? $::env(CLK_CORE_PERIOD) : 937.5}]
set budget [expr {int(ceil($period / 10.0))}]
foreach limit [list 0 20 40 60 80 $budget 100 150 200] {
  set all   [count_at_least $all_slacks $limit]
  set flops [count_at_least $flop_slacks $limit]
  puts $report [format "%13d ps %10d %7.1f%% %10d %7.1f%%" $limit \
    $all [expr {100.0 * $all / [llength $all_slacks]}] \
    $flops [expr {100.0 * $flops / [llength $flop_slacks]}]]
}
close $report
puts [exec cat $::env(SPARE_REPORT)]
