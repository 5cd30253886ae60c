`verilator_config

// The shared package holds sizes of every unit; the score pipeline uses a few.
lint_off -rule UNUSEDPARAM -file "*/lw_pkg.sv"

// Gradients keep bits 10:2 after the arithmetic shift by two.
lint_off -rule UNUSEDSIGNAL -file "*/lw_score_pipeline.sv" -match "*'gradient_?'[1:0]*"

// Gradient products keep bits 15:6 (squares) and 16:6 (cross term) after the shift by six.
lint_off -rule UNUSEDSIGNAL -file "*/lw_score_pipeline.sv" -match "*'square_?'[17:16,5:0]*"
lint_off -rule UNUSEDSIGNAL -file "*/lw_score_pipeline.sv" -match "*'cross_xy'[17,5:0]*"

// Harris products fit 28 bits (29 for the trace square), above that they are sign bits.
lint_off -rule UNUSEDSIGNAL -file "*/lw_score_pipeline.sv" -match "*'diagonal_product'[35:28]*"
lint_off -rule UNUSEDSIGNAL -file "*/lw_score_pipeline.sv" -match "*'cross_product'[35:28]*"
lint_off -rule UNUSEDSIGNAL -file "*/lw_score_pipeline.sv" -match "*'trace_product'[35:29]*"

// k = 1/16 drops the low four bits of the trace square.
lint_off -rule UNUSEDSIGNAL -file "*/lw_score_pipeline.sv" -match "*'trace_square'[3:0]*"

// The key keeps 11 mantissa bits below the leading one.
lint_off -rule UNUSEDSIGNAL -file "*/lw_score_pipeline.sv" -match "*'key_mantissa'[26:11]*"
