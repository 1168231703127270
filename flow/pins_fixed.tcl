# ==============================================================================
# pins_fixed.tcl : signal pins at the positions of a reference DEF
# ==============================================================================

# Every signal pin takes the layer, shape and position that it has in
# PIN_DEF. Supply pins are left to the grid.
set def [open $::env(PIN_DEF)]
set in_pins 0
set placed 0

while {[gets $def line] >= 0} {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} continue
  if {[regexp {^END PINS} $line]} break

  if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set special [string match "*SPECIAL*" $line]
  } elseif {!$special && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    set shape [list $layer $x1 $y1 $x2 $y2]
  } elseif {!$special && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \)} $line -> x y]} {
    lassign $shape layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x + ($x1 + $x2) / 2.0) / 1000.0}] [expr {($y + ($y1 + $y2) / 2.0) / 1000.0}]] \
      -pin_size [list [expr {($x2 - $x1) / 1000.0}] [expr {($y2 - $y1) / 1000.0}]]
    incr placed
  }
}
close $def

# A pin of the netlist that the DEF does not place would be left to chance.
set missing [lmap bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]]} continue
  $bterm getName
}]
if {[llength $missing]} {
  error "pins_fixed.tcl: [llength $missing] pins have no place in $::env(PIN_DEF), first [lindex $missing 0]"
}
puts "pins_fixed.tcl: $placed pins placed from $::env(PIN_DEF)"
