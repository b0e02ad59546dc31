#!/bin/bash
# The stages of make signoff after the release database (flow/signoff.mk)
#
# Three lanes run side by side, so that no more than two heavy jobs (a
# sign-off run of about 15 GB, or an ECO's held routing of about 10 GB) share
# the machine:
#   ECO lane:      hold ECO, spares ECO, base-layer checks, revision, its
#                  checks, then the project's layout checks
#   sign-off lane: the release database's sign-off, then the hold ECO's once
#                  that database is built, then the spares database's
#   revision lane: the patched RTL's synthesis, then the revision's sign-off
#                  with the release bars once its database is built, then the
#                  project's timing checks on that sign-off's parasitics
# Each stage writes its log to LOGS/signoff_NAME.log and a line to
# LOGS/signoff_timeline.txt when it starts and ends. A stage that waits for
# another which failed does not run, and is counted failed.
#
# Usage: MAKE=make flow/signoff.sh LOGS
set -u
logs=$1
make=${MAKE:-make}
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

mark "start signoff after the release database"

(
  status=0
  run signoff_release $make signoff-release-database || status=1
  if await eco; then run signoff_eco $make signoff-eco || status=1; else skip signoff_eco; status=1; fi
  if await spares; then run signoff_spares $make signoff-spares || status=1; else skip signoff_spares; status=1; fi
  exit $status
) &
signoff_lane=$!

(
  status=0
  run revision_synth $make revision-synth || status=1
  if await revision; then
    run signoff_revision $make signoff-revision || status=1
  else
    skip signoff_revision
    status=1
  fi
  if await signoff_revision; then
    run checks_timing $make signoff-checks-timing || status=1
  else
    skip checks_timing
    status=1
  fi
  exit $status
) &
revision_lane=$!

status=0
run eco $make -j3 eco || status=1
if await eco; then run spares $make -j3 spares || status=1; else skip spares; status=1; fi
if await spares; then run base_layers $make base-layers base-layers-bad || status=1; else skip base_layers; status=1; fi
if await spares revision_synth; then run revision $make -j3 revision || status=1; else skip revision; status=1; fi
if await revision; then run revision_check $make revision-check || status=1; else skip revision_check; status=1; fi
if await revision; then run checks_layout $make signoff-checks-layout || status=1; else skip checks_layout; status=1; fi
wait $signoff_lane || status=1
wait $revision_lane || status=1
mark "end signoff, status $status"

grep -h '^SIGNOFF' "$logs"/signoff_signoff_*.log
cat "$timeline"
exit $status
