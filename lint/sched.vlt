`verilator_config
// the package serves every unit, so most of its sizes are unused here
lint_off -rule UNUSEDPARAM -file "*/lw_pkg.sv"
// only a memory reset changes scheduler state; the other domains reach it through error words and monitor toggles
lint_off -rule UNUSEDSIGNAL -file "*/lw_scheduler.sv" -match "*'domain_in_reset'[4:1]*"
