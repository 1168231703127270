# ==============================================================================
# spare_reach.tcl : path delay added by a distant spare gate
# ==============================================================================

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir      [file join $platform_dir lib NLDM]
if {![info exists ::env(SPARE_REACH_DIR)]} {
  set ::env(SPARE_REACH_DIR) spare_reach
}
set out_dir [file normalize $::env(SPARE_REACH_DIR)]
file mkdir $out_dir

# Signal wire RC of the platform, read from its set_wire_rc -signal line
# because sta has no such command. The values are in the Liberty units
# kohm/um and fF/um, and the SPEF below carries them in KOHM and FF.
set rc_file [open [file join $platform_dir setRC.tcl]]
set rc_text [read $rc_file]
close $rc_file
if {![regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
      $rc_text -> wire_resistance wire_capacitance]} {
  error "no set_wire_rc -signal line in [file join $platform_dir setRC.tcl]"
}

set segment_length   1.0
set local_length     2.0
set cluster_length   0.5
set distances        {0 5 10 15 20 25 30 40 50}
set period           [expr {[info exists ::env(CLK_CORE_PERIOD)] ? $::env(CLK_CORE_PERIOD) : 937.5}]

# Spare variants and their cells in path order
set spare_kinds {
  nand2     {NAND2x1}
  inv_pair  {INVx1 INVx1}
  nand2_buf {NAND2x1 BUFx2}
  buf       {BUFx2}
}

proc master {name} {
  return ${name}_ASAP7_75t_L
}

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------

# Each case is one register-to-register path of x1 gates. Every path net has
# a second load, an INVx1, so the gates drive a fanout of two as in the block.
# A spare goes between the NAND2 and the NOR2: the NAND2 output runs d um to
# the cluster and the last spare cell output runs d um back to the NOR2.
set verilog_lines {}
set spef_nets {}

proc instance {cell name pins} {
  set connections [lmap {pin net} $pins { format ".%s(%s)" $pin $net }]
  lappend ::verilog_lines "  [master $cell] $name ([join $connections {, }]);"
}

# Star net: each sink hangs on its own chain of wire segments.
proc wire_net {name driver sinks} {
  lappend ::spef_nets [list $name $driver $sinks]
}

proc add_case {case spare distance} {
  set hi ${case}_hi
  set lo ${case}_lo
  instance TIEHIx1 ${case}_tiehi [list H $hi]
  instance TIELOx1 ${case}_tielo [list L $lo]

  # Spare chain, out to the cluster and back
  set net ${case}_n2
  set driver ${case}_g2:Y
  set length $distance
  set loads [list ${case}_side_n2:A $::local_length]
  set index 0
  foreach cell $spare {
    set name ${case}_spare$index
    set output ${case}_s$index
    # A spare NAND2 takes the path on B, its slower input, and A is tied high.
    if {$cell eq "NAND2x1"} {
      set input B
      instance $cell $name [list A $hi B $net Y $output]
    } else {
      set input A
      instance $cell $name [list A $net Y $output]
    }
    wire_net $net $driver [concat $loads [list $name:$input $length]]
    set net $output
    set driver $name:Y
    set length $::cluster_length
    set loads {}
    incr index
  }
  # The baseline NAND2 drives the NOR2 over a local wire
  if {$spare eq ""} {
    set distance $::local_length
  }
  wire_net $net $driver [concat $loads [list ${case}_g3:A $distance]]

  instance SDFHx1 ${case}_launch [list CLK clk D $lo SI $lo SE $lo QN ${case}_n0]
  instance INVx1 ${case}_g1 [list A ${case}_n0 Y ${case}_n1]
  instance NAND2x1 ${case}_g2 [list A ${case}_n1 B $hi Y ${case}_n2]
  instance NOR2x1 ${case}_g3 [list A $net B $lo Y ${case}_n4]
  instance AOI21x1 ${case}_g4 [list A1 ${case}_n4 A2 $hi B $lo Y ${case}_n5]
  instance INVx1 ${case}_g5 [list A ${case}_n5 Y ${case}_n6]
  instance SDFHx1 ${case}_capture [list CLK clk D ${case}_n6 SI $lo SE $lo QN ${case}_q]

  instance INVx1 ${case}_side_n2 [list A ${case}_n2 Y ${case}_side_n2_y]
  foreach {net driver sink} {n0 launch:QN g1:A n1 g1:Y g2:A n4 g3:Y g4:A1 n5 g4:Y g5:A n6 g5:Y capture:D} {
    instance INVx1 ${case}_side_$net [list A ${case}_$net Y ${case}_side_${net}_y]
    wire_net ${case}_$net ${case}_$driver \
      [list ${case}_$sink $::local_length ${case}_side_$net:A $::local_length]
  }
}

add_case base "" 0
foreach {kind cells} $spare_kinds {
  foreach distance $distances {
    add_case ${kind}_$distance $cells $distance
  }
}

set nets {}
foreach line $verilog_lines {
  foreach {-> net} [regexp -all -inline {\.[A-Z0-9]+\(([^)]+)\)} $line] {
    if {$net ne "clk"} {
      dict set nets $net 1
    }
  }
}

set verilog [open [file join $out_dir spare_reach.v] w]
puts $verilog "// Written by flow/spare_reach.tcl"
puts $verilog "module spare_reach (clk);"
puts $verilog "  input clk;"
foreach net [dict keys $nets] {
  puts $verilog "  wire $net;"
}
puts $verilog [join $verilog_lines \n]
puts $verilog "endmodule"
close $verilog

set spef [open [file join $out_dir spare_reach.spef] w]
puts $spef "*SPEF \"IEEE 1481-1998\""
puts $spef "*DESIGN \"spare_reach\""
puts $spef "*DATE \"-\""
puts $spef "*VENDOR \"-\""
puts $spef "*PROGRAM \"spare_reach.tcl\""
puts $spef "*VERSION \"1\""
puts $spef "*DESIGN_FLOW \"PIN_CAP NONE\""
puts $spef "*DIVIDER /"
puts $spef "*DELIMITER :"
puts $spef "*BUS_DELIMITER \[ \]"
puts $spef "*T_UNIT 1 PS"
puts $spef "*C_UNIT 1 FF"
puts $spef "*R_UNIT 1 KOHM"
puts $spef "*L_UNIT 1 HENRY"
foreach entry $spef_nets {
  lassign $entry net driver sinks
  set caps {}
  set resistors {}
  set total 0.0
  set internal 0
  foreach {sink length} $sinks {
    # A zero length keeps a short stub so that every sink has a resistor.
    set length   [expr {max($length, 0.01)}]
    set segments [expr {int(ceil($length / $segment_length))}]
    set r [expr {$wire_resistance * $length / $segments}]
    set c [expr {$wire_capacitance * $length / $segments}]
    set from $driver
    for {set i 1} {$i <= $segments} {incr i} {
      set to [expr {$i == $segments ? $sink : "$net:[incr internal]"}]
      lappend resistors [list $from $to $r]
      foreach node [list $from $to] {
        if {![dict exists $caps $node]} {
          dict set caps $node 0.0
        }
      }
      dict set caps $from [expr {[dict get $caps $from] + $c / 2.0}]
      dict set caps $to [expr {[dict get $caps $to] + $c / 2.0}]
      set total [expr {$total + $c}]
      set from $to
    }
  }
  puts $spef "\n*D_NET $net [format %.5f $total]"
  puts $spef "*CONN"
  puts $spef "*I $driver O"
  foreach {sink length} $sinks {
    puts $spef "*I $sink I"
  }
  puts $spef "*CAP"
  set index 0
  dict for {node c} $caps {
    puts $spef "[incr index] $node [format %.6f $c]"
  }
  puts $spef "*RES"
  set index 0
  foreach resistor $resistors {
    lassign $resistor from to r
    puts $spef "[incr index] $from $to [format %.6f $r]"
  }
  puts $spef "*END"
}
close $spef

# ------------------------------------------------------------------------------
# Corners and constraints
# ------------------------------------------------------------------------------

# The Liberty files as the flow reads them, both threshold voltages
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*] 0]
    }
  }
}

# openroad links into its database, which needs the cells' LEF
if {[llength [info commands ord::get_db]]} {
  read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
  read_lef [file join $platform_dir lef asap7sc7p5t_28_L_1x_220121a.lef]
}
read_verilog [file join $out_dir spare_reach.v]
link_design spare_reach
create_clock -name clk_core -period $period [get_ports clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
read_spef -corner slow [file join $out_dir spare_reach.spef]
read_spef -corner fast [file join $out_dir spare_reach.spef]

# ------------------------------------------------------------------------------
# Added delay
# ------------------------------------------------------------------------------

proc case_slack {case corner} {
  set path [find_timing_paths -to [get_pins ${case}_capture/D] -path_delay max -scenes $corner]
  return [get_property $path slack]
}

set table {}
foreach corner {slow fast} {
  set base [case_slack base $corner]
  dict set table base $corner $base
  foreach {kind cells} $spare_kinds {
    foreach distance $distances {
      dict set table ${kind}_$distance $corner \
        [expr {$base - [case_slack ${kind}_$distance $corner]}]
    }
  }
}

puts [format "Baseline path slack at %.1f ps: %.1f ps slow, %.1f ps fast (late derate 1.05)" \
  $period [dict get $table base slow] [dict get $table base fast]]
puts "Added delay (ps) of the spare, with d um of wire to it and d um back\n"
set header [format "%6s" "d (um)"]
foreach corner {slow fast} {
  foreach {kind cells} $spare_kinds {
    append header [format " %14s" "$kind $corner"]
  }
}
puts $header
foreach distance $distances {
  set line [format "%6s" $distance]
  foreach corner {slow fast} {
    foreach {kind cells} $spare_kinds {
      append line [format " %14.1f" [dict get $table ${kind}_$distance $corner]]
    }
  }
  puts $line
}

# Distance at which each spare uses a tenth of the period
set budget [expr {$period / 10.0}]
set line [format "%6s" reach]
foreach corner {slow fast} {
  foreach {kind cells} $spare_kinds {
    set reach "> [lindex $distances end]"
    set previous_distance 0
    set previous_delay 0.0
    foreach distance $distances {
      set delay [dict get $table ${kind}_$distance $corner]
      if {$delay >= $budget} {
        if {$distance == [lindex $distances 0]} {
          set reach 0.0
        } else {
          set reach [format %.1f [expr {$previous_distance + ($distance - $previous_distance) \
            * ($budget - $previous_delay) / ($delay - $previous_delay)}]]
        }
        break
      }
      set previous_distance $distance
      set previous_delay $delay
    }
    append line [format " %14s" $reach]
  }
}
puts ""
puts [format "Distance (um) at which the added delay reaches %.2f ps, a tenth of the period" $budget]
puts $line
