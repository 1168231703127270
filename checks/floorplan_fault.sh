#!/bin/sh
# =============================================================================
# floorplan_fault.sh : floorplan check against a damaged placed design
# =============================================================================

# Turn one macro to E, move scan_in[0] to the west edge, cut chain 3 at its
# first flop and widen the die to 316.72 um; the check must name all four.
# The pins are PLACED in the block's layouts and FIXED in the grade's, whose
# pins come fixed from release 1.3's layout.
set -eu
placed=$1
damaged=${2:-build/checks/damaged.def}
mkdir -p "$(dirname "$damaged")"

sed -e '/ fakeram_256x64 + FIXED/ s/ N ;$/ E ;/' \
    -e 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 316720 155520 ) ;/' \
    -e '/^    - scan_in\[0\] + NET/,/PLACED\|FIXED/ s/+ \(PLACED\|FIXED\) ( [0-9]* / + \1 ( 0 /' \
    -e '/^    - scan_in\[3\] ( PIN scan_in\[3\] )/ s/( PIN scan_in\[3\] ) .*/( PIN scan_in[3] ) + USE SIGNAL ;/' \
    "$placed" > "$damaged"

if python3 checks/floorplan_check.py "$damaged" > "$damaged.log" 2>&1; then
  echo "floorplan check passed a damaged design"
  exit 1
fi
for finding in "orientation E" "pin scan_in\[0\] on the west edge" "chain 3: broken" "die .* the frozen outline"; do
  grep -q "$finding" "$damaged.log" || { echo "floorplan check missed: $finding"; cat "$damaged.log"; exit 1; }
done
echo "floorplan check fails on the damaged design, as it must"
