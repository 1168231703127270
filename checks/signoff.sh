#!/bin/bash
# =============================================================================
# signoff.sh : full rebuild, sign-off runs and the project's own checks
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

# A sign-off run in the background is waited for by its step, which then
# shows the end of its log.
finished() {
  local code=0
  wait "$1" || code=$?
  tail -n 3 "$2"
  return $code
}

# Each level's sign-off run starts in the background as soon as its layout
# is built, and the views and own checks of the four levels run beside
# them. At three jobs a run, each run's two constraint audits, about two
# hours each, ran one after the other (run 014); at four they run side by
# side, as in run 013, so four is the default. SIGNOFF_FLAGS applies to
# every run (--record makes them the project's record, --release applies the
# release bars, which compare with the record); RELEASE_SIGNOFF_FLAGS,
# ECO1_SIGNOFF_FLAGS, SPARES_SIGNOFF_FLAGS and ECO2_SIGNOFF_FLAGS add flags
# to one level's run.
jobs=${SIGNOFF_JOBS:-4}
mkdir -p build/signoff
pids=()
trap 'kill "${pids[@]}" 2>/dev/null; exit 130' INT TERM

# Release 1.0
step "synthesis"                make synth
step "layout to GDS"            make eco -o build/synth/pandanus_rpi.v
signoff run signoff/pandanus_rpi.toml -j "$jobs" ${SIGNOFF_FLAGS:-} ${RELEASE_SIGNOFF_FLAGS:-} \
  --out build/signoff/pandanus_rpi \
  > build/signoff/pandanus_rpi.log 2>&1 &
release_signoff=$!
pids+=($release_signoff)

# ECO 1
step "ECO sources"              make eco1-sources
step "ECO synthesis"            make eco1-synth
step "ECO netlist edit"         make eco1-edit
step "ECO layout"               make eco1-layout
step "ECO equivalence"          make eco1-equivalence
signoff run signoff/pandanus_rpi_eco1.toml -j "$jobs" ${SIGNOFF_FLAGS:-} ${ECO1_SIGNOFF_FLAGS:-} \
  --out build/signoff/pandanus_rpi_eco1 > build/signoff/pandanus_rpi_eco1.log 2>&1 &
eco_signoff=$!
pids+=($eco_signoff)

# Release 1.2
step "spare layout"             make spares-layout
step "spare equivalence"        make spares-equivalence
signoff run signoff/pandanus_rpi_spares.toml -j "$jobs" ${SIGNOFF_FLAGS:-} ${SPARES_SIGNOFF_FLAGS:-} \
  --out build/signoff/pandanus_rpi_spares > build/signoff/pandanus_rpi_spares.log 2>&1 &
spares_signoff=$!
pids+=($spares_signoff)

# Release 1.3
step "ECO 2 sources"            make eco2-sources
step "ECO 2 synthesis"          make eco2-synth
step "ECO 2 layout"             make eco2-layout
signoff run signoff/pandanus_rpi_eco2.toml -j "$jobs" ${SIGNOFF_FLAGS:-} ${ECO2_SIGNOFF_FLAGS:-} \
  --out build/signoff/pandanus_rpi_eco2 > build/signoff/pandanus_rpi_eco2.log 2>&1 &
eco2_signoff=$!
pids+=($eco2_signoff)

# Views of the four levels
step "hand-off views"           make views
step "views SDC"                make check-views-sdc
step "views SDC fault"          make check-views-sdc-fault
step "ECO hand-off views"       make eco1-views
step "ECO views SDC"            make eco1-check-views-sdc
step "ECO views SDC fault"      make eco1-check-views-sdc-fault
step "spare hand-off views"     make spares-views
step "spare views SDC"          make spares-check-views-sdc
step "spare views SDC fault"    make spares-check-views-sdc-fault
step "ECO 2 hand-off views"     make eco2-views
step "ECO 2 views SDC"          make eco2-check-views-sdc
step "ECO 2 views SDC fault"    make eco2-check-views-sdc-fault

# Own checks of release 1.0
step "power reports"            make power-reports
step "power report fault"       make power-reports-fault
step "offset table"             make offset-table
step "offset table fault"       make check-offsets-fault
step "floorplan and scan"       make check-floorplan
step "scan shift"               make check-scan
step "scan shift fault"         make check-scan-fault
step "reset X on RTL"           make check-reset-x
step "reset X on netlist"       make check-reset-x-netlist
step "reset X fault"            make check-reset-x-fault

# Own checks of ECO 1
step "ECO count proof"          make eco1-proof
step "ECO count proof fault"    make eco1-proof-fault
step "ECO count proof tag fault" make eco1-proof-fault-tag
step "mutant 112 proof"         make m112-proof
step "mutant 112 proof fault"   make m112-proof-fault
step "ECO power reports"        make eco1-power-reports
step "ECO power report fault"   make eco1-power-reports-fault
step "ECO offset table"         make eco1-offset-table
step "ECO offset table fault"   make eco1-check-offsets-fault
step "ECO floorplan and scan"   make eco1-check-floorplan
step "ECO scan shift"           make eco1-check-scan
step "ECO scan shift fault"     make eco1-check-scan-fault
step "ECO reset X on RTL"       make eco1-check-reset-x
step "ECO reset X on netlist"   make eco1-check-reset-x-netlist
step "ECO reset X fault"        make eco1-check-reset-x-fault

# Own checks of release 1.2
step "spare reach"              make spares-reach
step "spare finder fault"       make spares-finder-fault
step "spare power reports"      make spares-power-reports
step "spare power report fault" make spares-power-reports-fault
step "spare offset table"       make spares-offset-table
step "spare offset table fault" make spares-check-offsets-fault
step "spare floorplan and scan" make spares-check-floorplan
step "spare scan shift"         make spares-check-scan
step "spare scan shift fault"   make spares-check-scan-fault
step "spare reset X on netlist" make spares-check-reset-x-netlist
step "spare reset X fault"      make spares-check-reset-x-fault
step "spare flop reach"         make spares-flop-reach
step "spare flop reach fault"   make spares-flop-reach-fault

# Own checks of release 1.3
step "ECO 2 protocol model"     make eco2-model
step "ECO 2 protocol model fault" make eco2-model-fault
step "ECO 2 protocol model request fault" make eco2-model-fault-request
step "ECO 2 spares"             make eco2-spares
step "ECO 2 spare finder fault" make eco2-spares-fault
step "ECO 2 power reports"      make eco2-power-reports
step "ECO 2 power report fault" make eco2-power-reports-fault
step "ECO 2 offset table"       make eco2-offset-table
step "ECO 2 offset table fault" make eco2-check-offsets-fault
step "ECO 2 floorplan and scan" make eco2-check-floorplan
step "ECO 2 scan shift"         make eco2-check-scan
step "ECO 2 scan shift fault"   make eco2-check-scan-fault
step "ECO 2 reset X on RTL"     make eco2-check-reset-x
step "ECO 2 reset X on netlist" make eco2-check-reset-x-netlist
step "ECO 2 reset X fault"      make eco2-check-reset-x-fault

# Sign-off runs, and the targets that take power from them
step "sign-off"                 finished $release_signoff build/signoff/pandanus_rpi.log
step "ECO sign-off"             finished $eco_signoff build/signoff/pandanus_rpi_eco1.log
step "spare sign-off"           finished $spares_signoff build/signoff/pandanus_rpi_spares.log
step "ECO 2 sign-off"           finished $eco2_signoff build/signoff/pandanus_rpi_eco2.log
trap - INT TERM
step "layout targets"           python3 checks/targets_check.py --power-full build/signoff/pandanus_rpi/report.json
step "layout targets fault"     make check-targets-fault
step "ECO layout targets"       make eco1-check-targets ECO1_TARGETS_POWER=build/signoff/pandanus_rpi_eco1/report.json
step "ECO layout targets fault" make eco1-check-targets-fault
step "spare layout targets"     make spares-check-targets SPARES_TARGETS_POWER=build/signoff/pandanus_rpi_spares/report.json
step "spare layout targets fault" make spares-check-targets-fault
step "ECO 2 layout targets"     make eco2-check-targets ECO2_TARGETS_POWER=build/signoff/pandanus_rpi_eco2/report.json
step "ECO 2 layout targets fault" make eco2-check-targets-fault

printf '%s\n' "${summary[@]}"
exit $status
