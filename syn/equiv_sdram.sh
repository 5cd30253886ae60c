#!/usr/bin/env bash
# Sequential equivalence of the memory side against the same unit at another commit
# usage: syn/equiv_sdram.sh OUTDIR GOLD_COMMIT [GATE_DIR]
set -euo pipefail

out=$1 commit=$2 gate=${3:-.}
mkdir -p "$out/gold/rtl/shell"

sources=(rtl/shell/lws_tile_map.sv rtl/shell/lws_read_fifo.sv rtl/shell/lws_sdram_ctrl.sv
         rtl/shell/lws_patch_budget.sv rtl/shell/lws_sdram_arbiter.sv rtl/shell/lws_replay_engine.sv
         rtl/shell/lws_patch_engine.sv rtl/shell/lws_sdram.sv)
cells=(rtl/core/lw_pkg.sv rtl/cells/fpga/lw_ram_1r1w.sv rtl/cells/fpga/lw_sync_cell.sv)

for file in "${sources[@]}"; do
  git show "$commit:$file" > "$out/gold/$file"
done

# The replay and patch engines and the patch budget are cut out, so their pins
# become ports of both sides. Their RAMs are out of reach of the SAT solver,
# and they connect to the arbiter and controller only through those pins.
read_side() {
  local dir=$1 name=$2
  echo "read_slang -DSYNTHESIS --keep-hierarchy --top lws_sdram ${cells[*]} ${sources[*]/#/$dir/}
        hierarchy -top lws_sdram
        proc
        expose -evert lws_sdram/replay lws_sdram/patch lws_sdram/patch_budget
        flatten
        memory
        hierarchy -top lws_sdram
        async2sync
        opt_clean
        rename lws_sdram $name
        design -stash $name"
}

yosys -l "$out/equiv.log" -p "
  $(read_side "$out/gold" gold)
  $(read_side "$gate" gate)
  design -copy-from gold -as gold gold
  design -copy-from gate -as gate gate
  equiv_make gold gate equiv
  hierarchy -top equiv
  equiv_simple -seq 4
  equiv_induct -seq 4
  equiv_status -assert
" > /dev/null || { grep -E "ERROR|Unproven|unproven" "$out/equiv.log" | head -20; echo "equiv: failed"; exit 1; }

grep -E "Found [0-9]+ \\\$equiv cells|Of those cells [0-9]+ are proven" "$out/equiv.log" | tail -2
echo "equiv: proven"
