# ==============================================================================
# views_readback.tcl : block LEF and Liberty under a stub top
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set views    $::env(VIEW_DIR)
set corners  {SS FF}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/pandanus_rpi.lef

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/pandanus_rpi_$corner.lib
}

read_verilog $::env(READBACK_STUB)
link_design pandanus_rpi_stub

set report [open $::env(READBACK_FACTS) w]
set block  [ord::get_db_block]
set master [[lindex [$block getInsts] 0] getMaster]
set width  [$master getWidth]
set height [$master getHeight]

puts $report [format "instance %s %s" [[lindex [$block getInsts] 0] getName] [$master getName]]
puts $report [format "size %.3f %.3f" [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]

# ------------------------------------------------------------------------------
# Pins and sides
# ------------------------------------------------------------------------------

# A pin is counted on each edge that one of its shapes touches, and inside
# if none does.
foreach mterm [$master getMTerms] {
  set sides {}
  set layers {}
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend layers [$layer getName]
      }
      if {[$box xMin] <= 0}       { lappend sides west }
      if {[$box xMax] >= $width}  { lappend sides east }
      if {[$box yMin] <= 0}       { lappend sides south }
      if {[$box yMax] >= $height} { lappend sides north }
    }
  }
  set sides [lsort -unique $sides]
  if {![llength $sides]} {
    set sides inside
  }
  puts $report [format "pin %s %s %s %s %d %s" [$mterm getName] [$mterm getSigType] [$mterm getIoType] \
    [join $sides ,] $shapes [join [lsort -unique $layers] ,]]
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
  puts $report [format "obstruction %s %.3f" $name \
    [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]]
}

# ------------------------------------------------------------------------------
# Timing arcs as the timer holds them
# ------------------------------------------------------------------------------

foreach corner $corners {
  set cell [get_lib_cells pandanus_rpi_$corner/pandanus_rpi]
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    puts $report [format "arc %s|%s|%s|%s" $corner [$arc_set role] \
      [expr {$from eq "NULL" ? "-" : [get_name $from]}] [get_name [$arc_set to]]]
  }
}

# The stub's instance reaches the slow and the fast model alike
foreach corner $corners {
  set found [get_lib_cells -quiet pandanus_rpi_$corner/pandanus_rpi]
  puts $report [format "library %s %s" $corner [expr {[llength $found] ? "read" : "missing"}]]
}
close $report
