`verilator_config
// The shared package holds the sizes of every unit, and the shell uses few
lint_off -rule UNUSEDPARAM -file "*/lw_pkg.sv"
// Word addresses drop the byte lane of the pixel
lint_off -rule UNUSEDSIGNAL -file "*/lws_tile_map.sv" -match "*'x'[1:0]*"
// After the last visit of a patch no word returns, so the return side never
// needs the no-successor flag of the visit search
lint_off -rule UNUSEDSIGNAL -file "*/lws_patch_engine.sv" -match "*'return_following'[2]*"
// Replay and patch only read, so their write completions stay unconnected
lint_off -rule UNUSEDSIGNAL -file "*/lws_sdram.sv" -match "*'write_ready'[4,2]*"
lint_off -rule UNUSEDSIGNAL -file "*/lws_sdram.sv" -match "*'write_done'[4,2]*"
lint_off -rule UNUSEDSIGNAL -file "*/lws_sdram.sv" -match "*'write_error'[4,2]*"
// The SDRAM model is behavioral: one clocked process keeps its bookkeeping
// with blocking assignments, its counters start from declared values, and
// its address arguments are plain integers
lint_off -rule BLKSEQ -file "*/sdram_model.sv"
lint_off -rule PROCASSINIT -file "*/sdram_model.sv"
lint_off -rule UNUSEDSIGNAL -file "*/sdram_model.sv" -match "*'address'[31:23]*"
// The controller clears its pad-facing registers synchronously with the same
// memory reset that clears the rest of the domain asynchronously
lint_off -rule SYNCASYNCNET -file "*/lws_sdram.sv" -match "*'rst_n'*"
