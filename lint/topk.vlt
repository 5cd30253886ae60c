`verilator_config
// The shared package holds the sizes of every unit, and each unit uses a few
lint_off -rule UNUSEDPARAM -file "*/lw_pkg.sv"
// Legal widths are multiples of 64 and heights multiples of 32, so the tile
// size drops the low bits of the frame size
lint_off -rule UNUSEDSIGNAL -file "*/lw_topk.sv" -match "*'width'[2:0]*"
lint_off -rule UNUSEDSIGNAL -file "*/lw_topk.sv" -match "*'height'[1:0]*"
