`verilator_config
// the package serves every unit, so most of its sizes are unused here
lint_off -rule UNUSEDPARAM -file "*/lw_pkg.sv"
// the list key travels with the list but plays no part in the descriptor
lint_off -rule UNUSEDSIGNAL -file "*/lw_descriptor_sampler.sv" -match "*'list_key'*"
// low bits are discarded by the >>> 4 of u_c and the >>> 20 of the rounding
lint_off -rule UNUSEDSIGNAL -file "*/lw_descriptor_sampler.sv" -match "*'centred_full'*"
lint_off -rule UNUSEDSIGNAL -file "*/lw_descriptor_sampler.sv" -match "*'rounded'*"
