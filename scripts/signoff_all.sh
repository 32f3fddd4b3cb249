#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : every level and the ECO, sign-off and own checks
# ============================================================================
#
# Usage: scripts/signoff_all.sh THREADS [GRADE]
#
# GRADE is 900 (the default) or 1000, and selects the build folders, the
# constraints and the sign-off configurations of that speed grade.
# The tile's sign-off runs beside the top's flow and the project's own checks;
# the top's sign-off starts once the tile's has ended, since its levels check
# reads the tile's run. Every step runs even when an earlier one fails, and
# the script fails if any did.

set -u
threads=${1:-8}
grade=${2:-900}
case $grade in
  900)  suffix= ;;
  1000) suffix=_1000 ;;
  *)    echo "grade $grade: 900 or 1000"; exit 2 ;;
esac
logs=build/signoff/logs$suffix
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"
started=$(date +%s)
failures=0

# The machine's memory in use, every 10 s, for the peak of each step
memory=$logs/memory.tsv
printf "time_s\tused_mb\n" > "$memory"
( while :; do
    printf "%d\t%d\n" "$(date +%s)" "$(free -m | awk '/^Mem:/ { print $3 }')" >> "$memory"
    sleep 10
  done ) &
sampler=$!
trap 'kill $sampler 2>/dev/null' EXIT

# The machine's peak memory in use between two times, in GB
machine_peak() {
  awk -v from="$1" -v to="$2" 'NR > 1 && $1 >= from && $1 <= to && $2 > peak { peak = $2 }
    END { printf "%.1f", peak / 1024 }' "$memory"
}

# Run a step, log it, note its wall time, the peak resident memory of its
# largest process, the machine's peak memory in use while it ran, and its
# status
step() {
  local name=$1
  shift
  local begin=$(date +%s)
  /usr/bin/time -f "%M" -o "$logs/$name.rss" "$@" > "$logs/$name.log" 2>&1
  local status=$?
  local end=$(date +%s)
  local rss
  rss=$(tail -n 1 "$logs/$name.rss" 2>/dev/null | awk '/^[0-9]+$/ { printf "%.1f", $1 / 1048576 }')
  local line
  line=$(printf "%-22s %s %5d s  largest process %4s GB  machine %4s GB" "$name" \
    "$([ $status -eq 0 ] && echo pass || echo FAIL)" $(( end - begin )) "${rss:-?}" "$(machine_peak $begin $end)")
  echo "$line" | tee -a "$summary"
  return $status
}

# ----------------------------------------------------------------------------
# Tile to GDS and its views
# ----------------------------------------------------------------------------

step tile-flow make gds-tile views-tile-final GRADE=$grade THREADS=$threads || failures=$((failures + 1))

# ----------------------------------------------------------------------------
# Tile sign-off beside the top's flow and the own checks
# ----------------------------------------------------------------------------

step signoff-tile signoff run signoff/cgra_tile$suffix.toml --out build/signoff/cgra_tile$suffix -j "$threads" --record &
tile_job=$!

own_threads=$(( threads / 2 > 1 ? threads / 2 : 1 ))
step top-flow make gds-top views-top check-top GRADE=$grade THREADS=$own_threads || failures=$((failures + 1))
step check-scan-chains make check-scan-chains GRADE=$grade || failures=$((failures + 1))
step power-sources make power-sources power-sources-negative GRADE=$grade || failures=$((failures + 1))
step netlist-sims make -k scan-tile xcheck-tile scan-top xcheck-top mbist-netlist GRADE=$grade THREADS=$own_threads \
  || failures=$((failures + 1))
step flat-timing make -k -j 2 flat-timing GRADE=$grade THREADS=2 || failures=$((failures + 1))
step flat-timing-untimed make flat-timing-untimed-negative GRADE=$grade THREADS=2 || failures=$((failures + 1))
step view-timing make check-view-timing GRADE=$grade THREADS=$own_threads || failures=$((failures + 1))
wait $tile_job || failures=$((failures + 1))

# ----------------------------------------------------------------------------
# Top sign-off
# ----------------------------------------------------------------------------

step signoff-top signoff run signoff/cgra_array$suffix.toml --out build/signoff/cgra_array$suffix -j "$threads" --record &
top_job=$!

# ----------------------------------------------------------------------------
# ECO of release 1.2 on the routed top, its own checks beside the top's
# sign-off, then its sign-off
# ----------------------------------------------------------------------------

step eco-flow make gds-top views-top check-top ECO=1 GRADE=$grade THREADS=$own_threads || failures=$((failures + 1))
# The ECO configuration lists what this ECO removed and the registers that
# it added, as its frozen check's exceptions
step eco-frozen make eco-frozen GRADE=$grade || failures=$((failures + 1))
step handoff make handoff GRADE=$grade THREADS=$own_threads || failures=$((failures + 1))
step eco-sims make -k scan-top xcheck-top mbist-netlist eco-bench-rtl eco-bench-netlist ECO=1 GRADE=$grade \
  THREADS=$own_threads || failures=$((failures + 1))
step eco-flat-timing make -k -j 2 flat-timing ECO=1 GRADE=$grade THREADS=2 || failures=$((failures + 1))
wait $top_job || failures=$((failures + 1))

# The target checks read the top's IR drop from its sign-off report
step check-targets make check-targets GRADE=$grade THREADS=$threads || failures=$((failures + 1))
step signoff-eco signoff run signoff/cgra_array${suffix}_eco.toml --out build/signoff/cgra_array${suffix}_eco -j "$threads" \
  --record || failures=$((failures + 1))
step eco-check-targets make check-targets ECO=1 GRADE=$grade THREADS=$threads || failures=$((failures + 1))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

for name in signoff-tile signoff-top signoff-eco; do
  case $name in
    signoff-tile) label=cgra_tile$suffix ;;
    signoff-top)  label=cgra_array$suffix ;;
    *)            label=cgra_array${suffix}_eco ;;
  esac
  grep -E "^(SIGNOFF|FAIL|OPEN) " "$logs/$name.log" | sed "s/^/$label: /" | tee -a "$summary"
done
elapsed=$(( $(date +%s) - started ))
printf "whole sign-off, $grade MHz grade: %d failed steps, %d min %d s at commit %s\n" $failures $((elapsed / 60)) $((elapsed % 60)) \
  "$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" | tee -a "$summary"
[ $failures -eq 0 ]
