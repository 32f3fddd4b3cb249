#!/bin/bash
# ============================================================================
# run.sh : MBIST against a clean and a faulty SRAM model
# ============================================================================
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/mbist_fault
rtl="$root/rtl/cgra_pkg.sv $(ls "$root"/rtl/*.sv | grep -v '/cgra_pkg.sv$')"
passed=0
failed=0

# Case name, SRAM model, expected fail flags
for case in "clean $root/tb/fakeram_256x64.v 00" "stuck $root/tests/mbist_fault/fakeram_256x64_stuck.v ff"; do
  set -- $case
  mkdir -p "$work/$1"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mbist_fault_tb \
       --Mdir "$work/$1" -o bench $rtl "$2" "$root/tb/cells/asap7_cells.v" "$root/tests/mbist_fault/mbist_fault_tb.sv" \
       > "$work/$1/build.log" 2>&1; then
    echo "$1: build failed, see $work/$1/build.log"
    failed=$((failed + 1))
    continue
  fi
  "$work/$1/bench" +expect_fail=$3 > "$work/$1/run.log" 2>&1
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$1/run.log" | tail -1)
  echo "$1: ${line:-no verdict}"
  grep '^FAIL' "$work/$1/run.log" | sed "s/^/$1: /"
  if [ -z "$line" ]; then
    failed=$((failed + 1))
  else
    set -- $line
    passed=$((passed + $1))
    failed=$((failed + $3))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
