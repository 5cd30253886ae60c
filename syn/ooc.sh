#!/usr/bin/env bash
# Out-of-context synthesis, placement and routing of one unit
# usage: syn/ooc.sh OUTDIR TOP MHZ SEED file.sv ... [-- extra read_slang args]
set -euo pipefail

out=$1 top=$2 mhz=$3 seed=$4
shift 4
mkdir -p "$out"

cells=(rtl/cells/fpga/*.sv)
sources=("$@")

yosys -q -l "$out/yosys.log" -p "
  read_slang -DSYNTHESIS --top $top rtl/core/lw_pkg.sv ${cells[*]} ${sources[*]}
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -o $out/utilization.txt stat
"

start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$out/$top.json" --freq "$mhz" --seed "$seed" --placer static \
  --report "$out/report.json" --log "$out/nextpnr.log" --timing-allow-fail \
  > /dev/null 2>&1 || { echo "nextpnr failed, see $out/nextpnr.log"; exit 1; }
echo "$(( $(date +%s) - start )) s" > "$out/runtime.txt"

python3 scripts/ooc_summary.py "$out" "$top" "$mhz"
