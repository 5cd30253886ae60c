#!/bin/bash
# Runs tb_host once per seed, two at a time, and sums the results.
# Usage: run_seeds.sh <tb_host binary> <log folder> <seed>...
set -u
binary=$1
logs=$2
shift 2

if [ ! -x "$binary" ]; then
  echo "no testbench binary $binary"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$logs"

# A seed that hangs or crashes leaves no summary line and counts as failed.
printf '%s\n' "$@" | xargs -P 2 -I{} sh -c \
  "timeout 120 '$binary' +verilator+quiet +verilator+seed+{} > '$logs/seed{}.log' 2>&1; true"

passed=0
failed=0
for seed in "$@"; do
  log=$logs/seed$seed.log
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  grep -E '^FAIL' "$log" | sed "s/^/seed $seed: /"
  if [ -z "$summary" ]; then
    echo "seed $seed: no summary, see $log"
    failed=$((failed + 1))
    continue
  fi
  echo "seed $seed: $summary"
  passed=$((passed + ${summary%% passed*}))
  rest=${summary#*, }
  failed=$((failed + ${rest%% failed*}))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
