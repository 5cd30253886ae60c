`verilator_config
// data bits 1:0 of each sensor are below the 8 bits that are kept
lint_off -rule UNUSEDSIGNAL -file "*/lapwing_top.sv" -match "*'cam_?_data'[1:0]*"
// status and measurement outputs of the shell units that nothing on the board reads are left open
lint_off -rule PINCONNECTEMPTY -file "*/lapwing_top.sv"
lint_off -rule PINCONNECTEMPTY -file "*/lws_memory_crossing.sv"
lint_off -rule PINCONNECTEMPTY -file "*/lws_error_stream.sv"
// the PLL's simulation model is timing code with delays computed from the measured oscillator period
lint_off -rule BLKSEQ -file "*/lws_pll.sv"
lint_off -rule PROCASSINIT -file "*/lws_pll.sv"
lint_off -rule ZERODLY -file "*/lws_pll.sv"
// the divider phase is a port of lw_core for testbench monitors only
lint_off -rule UNUSEDSIGNAL -file "*/lapwing_top.sv" -match "*'register_phase'*"
// unregistered pads leave the clock input of the wrapper unused
lint_off -rule UNUSEDSIGNAL -file "*/lws_io_bidir.sv" -match "*'clk'*"
// the fabric copy of the USB data enable is read by the testbenches only
lint_off -rule UNUSEDSIGNAL -file "*/lapwing_top.sv" -match "*'usb_data_oe'*"
