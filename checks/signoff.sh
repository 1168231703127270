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

# -----------------------------------------------------------------------------
# Sign-off pool
# -----------------------------------------------------------------------------

# A sign-off run holds 6 to 8 GB in its own process and 2 to 2.5 GB in each
# of its two constraint audits, so 13 GB is reserved for each. In run 015
# four runs at once and a layout passed the machine's 47 GB and the kernel
# ended one run. Runs are therefore queued as their layouts are built and
# started by a scheduler in the background, at most three at once, and each
# only when the memory available, less what the running ones may still
# take to reach 13 GB, leaves 13 GB for it. Project steps wait for 4 GB on
# the same count. The scheduler writes each run's start, end, time and peak
# memory to build/signoff/pool_usage.txt.
jobs=${SIGNOFF_JOBS:-4}
pool_size=${SIGNOFF_POOL:-3}
run_reserve_kb=$(( ${SIGNOFF_RUN_GB:-13} * 1048576 ))
step_reserve_kb=$(( ${SIGNOFF_STEP_GB:-4} * 1048576 ))
pool=build/signoff/pool
usage=build/signoff/pool_usage.txt
rm -rf "$pool"
mkdir -p "$pool"
: > "$usage"

# Resident memory of a process and every process below it, in kB
tree_kb() {
  ps -eo pid=,ppid=,rss= | awk -v root="$1" '
    { parent[$1] = $2; rss[$1] = $3 }
    END {
      for (p in parent) {
        q = p
        while (q != root && q in parent && q > 1) q = parent[q]
        if (q == root) total += rss[p]
      }
      print total + 0
    }'
}

# Memory available less what the running runs may still take
headroom_kb() {
  local available taken pid_file name
  available=$(awk '/^MemAvailable:/ {print $2}' /proc/meminfo)
  for pid_file in "$pool"/*.pid; do
    [ -e "$pid_file" ] || continue
    name=$(basename "$pid_file" .pid)
    [ -e "$pool/$name.rc" ] && continue
    taken=$(tree_kb "$(cat "$pid_file")")
    (( taken < run_reserve_kb )) && available=$(( available - run_reserve_kb + taken ))
  done
  echo "$available"
}

# queue NAME ARGS...: the run's command, in order of arrival
queue() {
  local name=$1
  shift
  printf '%s\n' "$@" > "$pool/$(date +%s%N).$name.cmd"
}

scheduler() {
  local -A started=() peak=()
  local name cmd pid_file pid taken headroom
  trap 'for pid_file in "$pool"/*.pid; do kill -- -"$(cat "$pid_file")" 2>/dev/null; done; exit 130' INT TERM
  while true; do

    # Peaks and ends
    for name in "${!started[@]}"; do
      pid=$(cat "$pool/$name.pid")
      taken=$(tree_kb "$pid")
      (( taken > peak[$name] )) && peak[$name]=$taken
      if [ -e "$pool/$name.rc" ]; then
        awk -v name="$name" -v start="$(date -d @"${started[$name]}" +%H:%M)" -v end="$(date +%H:%M)" \
          -v seconds="$(( $(date +%s) - started[$name] ))" -v kb="${peak[$name]}" -v rc="$(cat "$pool/$name.rc")" \
          'BEGIN { printf "%-22s start %s  end %s  %5.2f h  peak %5.1f GB  exit %s\n",
                   name, start, end, seconds / 3600, kb / 1048576, rc }' >> "$usage"
        unset "started[$name]"
      fi
    done

    # Next run, if the pool and the memory allow
    cmd=$(ls "$pool"/*.cmd 2>/dev/null | head -n 1)
    headroom=$(headroom_kb)
    if [ -n "$cmd" ] && (( ${#started[@]} < pool_size )) && (( headroom >= run_reserve_kb )); then
      name=$(basename "$cmd" .cmd)
      name=${name#*.}
      mapfile -t args < "$cmd"
      rm "$cmd"
      (
        setsid "${args[@]}" > "build/signoff/$name.log" 2>&1 &
        echo $! > "$pool/$name.pid"
        code=0
        wait $! || code=$?
        echo $code > "$pool/$name.rc"
      ) &
      while [ ! -s "$pool/$name.pid" ]; do sleep 1; done
      started[$name]=$(date +%s)
      peak[$name]=0
      echo "$(date +%H:%M) started $name with $(( headroom / 1048576 )) GB of headroom before it"
      continue
    fi

    [ -e "$pool/closed" ] && [ -z "$cmd" ] && (( ${#started[@]} == 0 )) && break
    sleep 15
  done
}

scheduler > build/signoff/pool.log 2>&1 &
scheduler_pid=$!
trap 'kill "$scheduler_pid" 2>/dev/null; exit 130' INT TERM

# A project step waits for memory, then runs.
step() {
  local name=$1
  shift
  while (( $(headroom_kb) < step_reserve_kb )); do sleep 15; done
  echo "=== $name"
  if "$@"; then
    summary+=("pass  $name")
  else
    summary+=("FAIL  $name")
    status=1
  fi
}

# A sign-off step waits for its run's exit code, then shows the end of its
# log.
finished() {
  local name=$1
  while [ ! -e "$pool/$name.rc" ]; do
    if ! kill -0 "$scheduler_pid" 2>/dev/null; then
      echo "the scheduler ended before the run of $name"
      return 1
    fi
    sleep 15
  done
  tail -n 3 "build/signoff/$name.log"
  return "$(cat "$pool/$name.rc")"
}

# SIGNOFF_FLAGS applies to every run (--record makes them the project's
# record, --release applies the release bars, which compare with the
# record); RELEASE_SIGNOFF_FLAGS, ECO1_SIGNOFF_FLAGS, SPARES_SIGNOFF_FLAGS,
# ECO2_SIGNOFF_FLAGS, GRADE_SIGNOFF_FLAGS, ECO4_SIGNOFF_FLAGS and
# GRADE_ECO2_SIGNOFF_FLAGS add flags to one level's run.

# Release 1.0
step "synthesis"                make synth
step "layout to GDS"            make eco -o build/synth/pandanus_rpi.v
queue pandanus_rpi signoff run signoff/pandanus_rpi.toml -j "$jobs" ${SIGNOFF_FLAGS:-} ${RELEASE_SIGNOFF_FLAGS:-} \
  --out build/signoff/pandanus_rpi

# ECO 1
step "ECO sources"              make eco1-sources
step "ECO synthesis"            make eco1-synth
step "ECO netlist edit"         make eco1-edit
step "ECO layout"               make eco1-layout
step "ECO equivalence"          make eco1-equivalence
queue pandanus_rpi_eco1 signoff run signoff/pandanus_rpi_eco1.toml -j "$jobs" ${SIGNOFF_FLAGS:-} ${ECO1_SIGNOFF_FLAGS:-} \
  --out build/signoff/pandanus_rpi_eco1

# Releases 1.2 and 1.3, whose runs are queued after the grade's
step "spare layout"             make spares-layout
step "spare equivalence"        make spares-equivalence
step "ECO 2 sources"            make eco2-sources
step "ECO 2 synthesis"          make eco2-synth
step "ECO 2 layout"             make eco2-layout

# The 1,200 MHz grade, whose pins come from release 1.3's layout, takes the
# third place of the first group of runs.
step "grade sources"            make grade-sources
step "grade synthesis"          make grade-synth
step "grade layout"             make grade-layout
queue pandanus_rpi_1200 signoff run signoff/pandanus_rpi_1200.toml -j "$jobs" ${SIGNOFF_FLAGS:-} ${GRADE_SIGNOFF_FLAGS:-} \
  --out build/signoff/pandanus_rpi_1200
queue pandanus_rpi_spares signoff run signoff/pandanus_rpi_spares.toml -j "$jobs" ${SIGNOFF_FLAGS:-} ${SPARES_SIGNOFF_FLAGS:-} \
  --out build/signoff/pandanus_rpi_spares
queue pandanus_rpi_eco2 signoff run signoff/pandanus_rpi_eco2.toml -j "$jobs" ${SIGNOFF_FLAGS:-} ${ECO2_SIGNOFF_FLAGS:-} \
  --out build/signoff/pandanus_rpi_eco2

# The repair levels of both grades
step "ECO 4 sources"            make eco4-sources
step "ECO 4 synthesis"          make eco4-synth
step "ECO 4 layout"             make eco4-layout
queue pandanus_rpi_eco4 signoff run signoff/pandanus_rpi_eco4.toml -j "$jobs" ${SIGNOFF_FLAGS:-} ${ECO4_SIGNOFF_FLAGS:-} \
  --out build/signoff/pandanus_rpi_eco4
step "grade ECO 2 sources"      make grade-eco2-sources
step "grade ECO 2 synthesis"    make grade-eco2-synth
step "grade ECO 2 layout"       make grade-eco2-layout
queue pandanus_rpi_1200_eco2 signoff run signoff/pandanus_rpi_1200_eco2.toml -j "$jobs" ${SIGNOFF_FLAGS:-} \
  ${GRADE_ECO2_SIGNOFF_FLAGS:-} --out build/signoff/pandanus_rpi_1200_eco2
touch "$pool/closed"

# The placed netlists of the grade and the repair levels against their RTL,
# while the runs go
step "grade equivalence"        make grade-equivalence
step "ECO 4 equivalence"        make eco4-equivalence
step "grade ECO 2 equivalence"  make grade-eco2-equivalence

# Views of the five levels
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
step "grade hand-off views"     make grade-views
step "grade views SDC"          make grade-check-views-sdc
step "grade views SDC fault"    make grade-check-views-sdc-fault
step "ECO 4 hand-off views"     make eco4-views
step "ECO 4 views SDC"          make eco4-check-views-sdc
step "ECO 4 views SDC fault"    make eco4-check-views-sdc-fault
step "grade ECO 2 hand-off views" make grade-eco2-views
step "grade ECO 2 views SDC"    make grade-eco2-check-views-sdc
step "grade ECO 2 views SDC fault" make grade-eco2-check-views-sdc-fault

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

# Own checks of the 1,200 MHz grade
step "grade power reports"      make grade-power-reports
step "grade power report fault" make grade-power-reports-fault
step "grade offset table"       make grade-offset-table
step "grade offset table fault" make grade-check-offsets-fault
step "grade floorplan and scan" make grade-check-floorplan
step "grade scan shift"         make grade-check-scan
step "grade scan shift fault"   make grade-check-scan-fault
step "grade reset X on RTL"     make grade-check-reset-x
step "grade reset X on netlist" make grade-check-reset-x-netlist
step "grade reset X fault"      make grade-check-reset-x-fault
step "grade spare reach"        make grade-spares-reach
step "grade spare finder fault" make grade-spares-finder-fault
step "grade spare flop reach"   make grade-spares-flop-reach
step "grade spare flop reach fault" make grade-spares-flop-reach-fault

# Own checks of ECO 4 of the 1,066.7 MHz grade
step "ECO 4 power reports"          make eco4-power-reports
step "ECO 4 power report fault"     make eco4-power-reports-fault
step "ECO 4 offset table"           make eco4-offset-table
step "ECO 4 offset table fault"     make eco4-check-offsets-fault
step "ECO 4 floorplan and scan"     make eco4-check-floorplan
step "ECO 4 scan shift"             make eco4-check-scan
step "ECO 4 scan shift fault"       make eco4-check-scan-fault
step "ECO 4 reset X on RTL"         make eco4-check-reset-x
step "ECO 4 reset X on netlist"     make eco4-check-reset-x-netlist
step "ECO 4 reset X fault"          make eco4-check-reset-x-fault
step "ECO 4 crossing late"          make eco4-check-crossing-late
step "ECO 4 crossing late fault"    make eco4-check-crossing-late-fault
step "ECO 4 kept slots"             make eco4-check-kept-slots
step "ECO 4 kept slots fault"       make eco4-check-kept-slots-fault
step "ECO 4 spare reach"            make eco4-spares-reach
step "ECO 4 spare finder fault"     make eco4-spares-finder-fault
step "ECO 4 spare flop reach"       make eco4-spares-flop-reach
step "ECO 4 spare flop reach fault" make eco4-spares-flop-reach-fault

# Own checks of ECO 2 of the 1,200 MHz grade
step "grade ECO 2 power reports"    make grade-eco2-power-reports
step "grade ECO 2 power report fault" make grade-eco2-power-reports-fault
step "grade ECO 2 offset table"     make grade-eco2-offset-table
step "grade ECO 2 offset table fault" make grade-eco2-check-offsets-fault
step "grade ECO 2 floorplan and scan" make grade-eco2-check-floorplan
step "grade ECO 2 scan shift"       make grade-eco2-check-scan
step "grade ECO 2 scan shift fault" make grade-eco2-check-scan-fault
step "grade ECO 2 reset X on RTL"   make grade-eco2-check-reset-x
step "grade ECO 2 reset X on netlist" make grade-eco2-check-reset-x-netlist
step "grade ECO 2 reset X fault"    make grade-eco2-check-reset-x-fault
step "grade ECO 2 crossing late"    make grade-eco2-check-crossing-late
step "grade ECO 2 crossing late fault" make grade-eco2-check-crossing-late-fault
step "grade ECO 2 kept slots"       make grade-eco2-check-kept-slots
step "grade ECO 2 kept slots fault" make grade-eco2-check-kept-slots-fault
step "grade ECO 2 spare reach"      make grade-eco2-spares-reach
step "grade ECO 2 spare finder fault" make grade-eco2-spares-finder-fault
step "grade ECO 2 spare flop reach" make grade-eco2-spares-flop-reach
step "grade ECO 2 spare flop reach fault" make grade-eco2-spares-flop-reach-fault

# Sign-off runs, and the targets that take power from them
step "sign-off"                 finished pandanus_rpi
step "ECO sign-off"             finished pandanus_rpi_eco1
step "spare sign-off"           finished pandanus_rpi_spares
step "ECO 2 sign-off"           finished pandanus_rpi_eco2
step "grade sign-off"           finished pandanus_rpi_1200
step "ECO 4 sign-off"           finished pandanus_rpi_eco4
step "grade ECO 2 sign-off"     finished pandanus_rpi_1200_eco2
wait "$scheduler_pid"
trap - INT TERM
step "layout targets"           python3 checks/targets_check.py --power-full build/signoff/pandanus_rpi/report.json
step "layout targets fault"     make check-targets-fault
step "ECO layout targets"       make eco1-check-targets ECO1_TARGETS_POWER=build/signoff/pandanus_rpi_eco1/report.json
step "ECO layout targets fault" make eco1-check-targets-fault
step "spare layout targets"     make spares-check-targets SPARES_TARGETS_POWER=build/signoff/pandanus_rpi_spares/report.json
step "spare layout targets fault" make spares-check-targets-fault
step "ECO 2 layout targets"     make eco2-check-targets ECO2_TARGETS_POWER=build/signoff/pandanus_rpi_eco2/report.json
step "ECO 2 layout targets fault" make eco2-check-targets-fault
step "grade layout targets"     make grade-check-targets GRADE_TARGETS_POWER=build/signoff/pandanus_rpi_1200/report.json
step "grade layout targets fault" make grade-check-targets-fault
step "ECO 4 layout targets"     make eco4-check-targets GRADE_TARGETS_POWER=build/signoff/pandanus_rpi_eco4/report.json
step "ECO 4 layout targets fault" make eco4-check-targets-fault
step "grade ECO 2 layout targets" make grade-eco2-check-targets GRADE_TARGETS_POWER=build/signoff/pandanus_rpi_1200_eco2/report.json
step "grade ECO 2 layout targets fault" make grade-eco2-check-targets-fault

printf '%s\n' "${summary[@]}"
cat "$usage"
exit $status
