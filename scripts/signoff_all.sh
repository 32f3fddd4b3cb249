#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : both levels to GDS, sign-off and own checks
# ============================================================================
#
# Usage: scripts/signoff_all.sh THREADS
#
# The tile's sign-off runs beside the top's flow and the project's own checks;
# the top's sign-off starts once the tile's has ended, since its levels check
# reads the tile's run. Every step runs even when an earlier one fails, and
# the script fails if any did.

set -u
threads=${1:-8}
logs=build/signoff/logs
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"
started=$(date +%s)
failures=0

# Run a step, log it, note its wall time and status
step() {
  local name=$1
  shift
  local begin=$(date +%s)
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  local line
  line=$(printf "%-22s %s %5d s" "$name" "$([ $status -eq 0 ] && echo pass || echo FAIL)" $(( $(date +%s) - begin )))
  echo "$line" | tee -a "$summary"
  return $status
}

# ----------------------------------------------------------------------------
# Tile to GDS and its views
# ----------------------------------------------------------------------------

step tile-flow make gds-tile views-tile-final THREADS=$threads || failures=$((failures + 1))

# ----------------------------------------------------------------------------
# Tile sign-off beside the top's flow and the own checks
# ----------------------------------------------------------------------------

step signoff-tile signoff run signoff/cgra_tile.toml --out build/signoff/cgra_tile -j "$threads" --record &
tile_job=$!

own_threads=$(( threads / 2 > 1 ? threads / 2 : 1 ))
step top-flow make gds-top views-top check-top THREADS=$own_threads || failures=$((failures + 1))
step handoff make handoff THREADS=$own_threads || failures=$((failures + 1))
step check-scan-chains make check-scan-chains || failures=$((failures + 1))
step netlist-sims make -k scan-tile xcheck-tile scan-top xcheck-top mbist-netlist THREADS=$own_threads \
  || failures=$((failures + 1))
step flat-timing make -k -j 4 flat-timing THREADS=1 || failures=$((failures + 1))
step view-timing make check-view-timing THREADS=$own_threads || failures=$((failures + 1))
wait $tile_job || failures=$((failures + 1))

# ----------------------------------------------------------------------------
# Top sign-off
# ----------------------------------------------------------------------------

step signoff-top signoff run signoff/cgra_array.toml --out build/signoff/cgra_array -j "$threads" --record \
  || failures=$((failures + 1))

# The target checks read the top's IR drop from its sign-off report
step check-targets make check-targets THREADS=$threads || failures=$((failures + 1))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

for level in cgra_tile cgra_array; do
  name=$([ $level = cgra_tile ] && echo signoff-tile || echo signoff-top)
  grep -E "^(SIGNOFF|FAIL|OPEN) " "$logs/$name.log" | sed "s/^/$level: /" | tee -a "$summary"
done
elapsed=$(( $(date +%s) - started ))
printf "whole sign-off: %d failed steps, %d min %d s at commit %s\n" $failures $((elapsed / 60)) $((elapsed % 60)) \
  "$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" | tee -a "$summary"
[ $failures -eq 0 ]
