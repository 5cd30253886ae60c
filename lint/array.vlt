`verilator_config
// lw_pkg holds the sizes of every unit, and each unit uses only some of them
lint_off -rule UNUSEDPARAM -file "*rtl/core/lw_pkg.sv"
// At K = 512 the RAM address is one bit narrower than an index, and indices never reach 512
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/lw_row_reducer.sv" -match "*'row_read_a'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/lw_row_reducer.sv" -match "*'col_read_b'*"
