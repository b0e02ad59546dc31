#!/bin/bash
# The stages of make signoff after the release database (flow/signoff.mk)
#
# The ECOs build one database after another; the rest runs beside them in
# lanes, on a schedule set by memory. The machine has 47 GB. A sign-off run
# of this block takes about 30 minutes and up to about 26 GB (two side by
# side reached 46 GB in route-10 and were killed), the held routing of a
# hold ECO or of the revision about 10 GB, and the spares ECO's whole-block
# routing about 35 GB. So the sign-offs run one at a time, none beside the
# spares routing, and the revision's comes second, since the project's
# timing checks take its parasitics. The outputs run one job at a time, so
# that the first sign-off (up to 24 GB early on) and the revision's held
# routing (about 13 GB with its session) have room beside them.
#   ECO lane:       hold ECO, spares ECO and its hold pass, revision, and
#                   the revision's spare and base-layer check
#   outputs lane:   each database's netlist, GDS, picture and timing, the
#                   base-layer checks, then the project's layout checks
#   sign-off lane:  the release database's once the spares are routed, the
#                   revision's, the hold ECO's, the spares database's
#   timing lane:    the project's timing checks on the revision's parasitics
#   The patched RTL's synthesis, for the revision's sign-off, runs first.
# Each stage writes its log to LOGS/signoff_NAME.log and a line to
# LOGS/signoff_timeline.txt when it starts and ends. A stage that waits for
# another which failed does not run, and is counted failed.
#
# Usage: MAKE=make ECO_DIR=... SPARES_DIR=... REVISION_DIR=... flow/signoff.sh LOGS
set -u
logs=$1
make=${MAKE:-make}
ECO_DIR=${ECO_DIR:-build/eco}
SPARES_DIR=${SPARES_DIR:-build/spares}
REVISION_DIR=${REVISION_DIR:-build/revision}
timeline=$logs/signoff_timeline.txt
mkdir -p "$logs"
rm -f "$logs"/signoff_*.done
: > "$timeline"

mark() {
  echo "$(date -u +%Y-%m-%dT%H:%M:%SZ) $*" >> "$timeline"
}

# run NAME COMMAND...: one stage, its log, its timeline lines and its flag
run() {
  local name=$1
  shift
  mark "start $name"
  if "$@" > "$logs/signoff_$name.log" 2>&1; then
    mark "end $name ok"
    echo ok > "$logs/signoff_$name.done"
    return 0
  fi
  mark "end $name FAILED"
  echo failed > "$logs/signoff_$name.done"
  echo "signoff: $name failed, log $logs/signoff_$name.log"
  tail -n 5 "$logs/signoff_$name.log"
  return 1
}

# await NAME...: until each stage has ended; fails if any of them failed
await() {
  local name
  for name in "$@"; do
    while [ ! -e "$logs/signoff_$name.done" ]; do
      sleep 20
    done
  done
  for name in "$@"; do
    if [ "$(cat "$logs/signoff_$name.done")" != ok ]; then
      mark "not run: waits for $name, which failed"
      return 1
    fi
  done
}

# skip NAME: a stage that does not run, since one that it needs failed
skip() {
  mark "not run: $1"
  echo failed > "$logs/signoff_$1.done"
}

# after "STAGES" NAME COMMAND...: NAME once every stage in STAGES has ended
# well, or skipped
after() {
  local stages=$1 name=$2
  shift 2
  # shellcheck disable=SC2086
  if await $stages; then
    run "$name" "$@"
  else
    skip "$name"
    return 1
  fi
}

mark "start signoff after the release database"

run revision_synth $make revision-synth &
synth_lane=$!

(
  status=0
  after spares_groups signoff_release $make signoff-release-database || status=1
  after revision_outputs signoff_revision $make signoff-revision || status=1
  after eco_outputs signoff_eco $make signoff-eco || status=1
  after "spares_outputs base_layers" signoff_spares $make signoff-spares || status=1
  exit $status
) &
signoff_lane=$!

(
  after signoff_revision checks_timing $make signoff-checks-timing
) &
timing_lane=$!

(
  status=0
  after eco_database eco_outputs $make eco || status=1
  after spares_database spares_outputs $make spares || status=1
  after spares_outputs base_layers $make base-layers base-layers-bad || status=1
  after "revision_database revision_synth spares_outputs" revision_outputs $make revision || status=1
  after revision_outputs checks_layout $make signoff-checks-layout || status=1
  exit $status
) &
outputs_lane=$!

status=0
run eco_database $make "$ECO_DIR/eco.odb" || status=1
after eco_database spares_groups $make "$SPARES_DIR/spares.odb" || status=1
after spares_groups spares_database $make spares-database || status=1
after spares_database revision_database $make "$REVISION_DIR/eco.odb" || status=1
after revision_database revision_check $make revision-check || status=1
for lane in $synth_lane $signoff_lane $timing_lane $outputs_lane; do
  wait "$lane" || status=1
done
mark "end signoff, status $status"

grep -h '^SIGNOFF' "$logs"/signoff_signoff_*.log
cat "$timeline"
exit $status
