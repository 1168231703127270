#!/bin/bash
# =============================================================================
# signoff.sh : full rebuild, sign-off run and the project's own checks
# =============================================================================

# Every step runs even after an earlier one fails, so that one run lists
# every miss; the script fails if any step failed.
set -u
cd "$(dirname "$0")/.."

status=0
summary=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    summary+=("pass  $name")
  else
    summary+=("FAIL  $name")
    status=1
  fi
}

# Build
step "synthesis"            make synth
step "layout to GDS"        make eco -o build/synth/pandanus_rpi.v
step "hand-off views"       make views
step "views SDC"            make check-views-sdc
step "views SDC fault"      make check-views-sdc-fault

# Sign-off
# SIGNOFF_FLAGS=--record makes this run the project's record.
step "sign-off"             signoff run signoff/pandanus_rpi.toml -j 4 ${SIGNOFF_FLAGS:-} --out build/signoff/pandanus_rpi
step "power reports"        make power-reports
step "power report fault"   make power-reports-fault
step "offset table"         make offset-table
step "offset table fault"   make check-offsets-fault

# Own checks
step "floorplan and scan"   make check-floorplan
step "scan shift"           make check-scan
step "scan shift fault"     make check-scan-fault
step "reset X on RTL"       make check-reset-x
step "reset X on netlist"   make check-reset-x-netlist
step "reset X fault"        make check-reset-x-fault
step "layout targets"       python3 checks/targets_check.py --power-full build/signoff/pandanus_rpi/report.json
step "layout targets fault" make check-targets-fault

printf '%s\n' "${summary[@]}"
exit $status
