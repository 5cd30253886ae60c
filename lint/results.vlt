`verilator_config
// the package serves every unit, so most of its sizes are unused here
lint_off -rule UNUSEDPARAM -file "*/lw_pkg.sv"
// a record section ends on pair_done, which follows the last match, so match_last is not needed
lint_off -rule UNUSEDSIGNAL -file "*/lw_core.sv" -match "*'match_last'*"
// a matched D1 is at most 2,096,770 and the record keeps 21 bits of it
lint_off -rule UNUSEDSIGNAL -file "*/lw_result_formatter.sv" -match "*'held_d1'*"
