#!/bin/bash
# Short excerpts of one make signoff run's logs and reports, for its run
# record under runs/ (the build folder is not committed).
#
# Usage: scripts/run_excerpt.sh BUILD RUN > runs/RUN-excerpt.txt
#   BUILD  the run's build folder (the one holding flow/, eco/, spares/, ...)
#   RUN    the run's name, as in runs.csv
# Stops with status 1 when a log or report that it copies from is missing or
# holds none of the lines it looks for.
set -eu
B=$1
run=$2
L=$B/flow/logs

sec() { echo; echo "== $1"; }
need() {
  local f
  for f in "$@"; do
    [ -s "$f" ] || { echo "run_excerpt: $f missing or empty" >&2; exit 1; }
  done
}
# pick PATTERN FILE...: the lines that match, at least one
pick() {
  local pattern=$1
  shift
  need "$@"
  grep -h -E "$pattern" "$@" || { echo "run_excerpt: no line matching '$pattern' in $*" >&2; exit 1; }
}
verdict() { pick '^(PASS|FAIL|N/A|OPEN|SIGNOFF)|^        note: (logic|clock_tree|the deck)' "$1"; }

echo "Excerpts of $run's logs and reports (runs/$run.rst), copied from the build folder by scripts/run_excerpt.sh."
sec "build/flow/logs/signoff_timeline.txt"
need "$L/signoff_timeline.txt"
cat "$L/signoff_timeline.txt"
sec "signoff-release-database (signoff/rangeley_eia.toml, build/flow/final.odb)"
verdict "$L/signoff_signoff_release.log"
sec "hold ECO: build/eco/logs/hold.log and eco_route_held.log"
pick '^eco:' "$B/eco/logs/hold.log"
pick '^route_held:' "$B/eco/logs/eco_route_held.log"
sec "hold ECO: build/eco/summary.txt"
need "$B/eco/summary.txt"
cat "$B/eco/summary.txt"
sec "signoff-eco (signoff/rangeley_eia_eco.toml)"
verdict "$L/signoff_signoff_eco.log"
sec "spares ECO: build/spares/logs/spares.log"
pick '^spares:|^spare crossings:' "$B/spares/logs/spares.log"
pick 'Number of violations' "$B/spares/logs/spares_route_1.log"
sec "spares' hold pass: build/spares/logs/hold.log and eco_route_held.log"
pick '^eco:' "$B/spares/logs/hold.log"
pick '^route_held:' "$B/spares/logs/eco_route_held.log"
sec "spares: build/spares/summary.txt"
need "$B/spares/summary.txt"
cat "$B/spares/summary.txt"
sec "make base-layers base-layers-bad"
pick '^base_layers|^base-layers-bad|^layer_digest' "$L/signoff_base_layers.log"
sec "signoff-spares (signoff/rangeley_eia_spares.toml)"
verdict "$L/signoff_signoff_spares.log"
sec "revision: build/revision/logs/revision.log and revision_route_held.log"
pick '^revision' "$B/revision/logs/revision.log"
pick '^route_held:' "$B/revision/logs/revision_route_held.log"
sec "revision: build/revision/layers.txt"
pick '^layer_digest' "$B/revision/layers.txt"
sec "revision-check"
pick '^used by|^registers that lost|^spare check|^base_layers' "$L/signoff_revision_check.log" | sort -u
sec "signoff-revision (signoff/rangeley_eia_rev1.toml)"
verdict "$L/signoff_signoff_revision.log"
sec "signoff-checks-layout"
pick 'FLOORPLAN|as it must|SCAN SIM|XSIM PASS|XSIM FAIL' "$L/signoff_checks_layout.log"
sec "signoff-checks-timing"
pick '^(PASS|FAIL)|VIEWS CHECK|SLVT' "$L/signoff_checks_timing.log"
if [ -e "$L/release.log" ]; then
  sec "make release (signoff run signoff/rangeley_eia_rev1.toml --release)"
  verdict "$L/release.log"
fi
