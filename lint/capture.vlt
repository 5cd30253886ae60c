`verilator_config

// The capture writer needs the read-side level only, and the handshake's valid flag serves other users.
lint_off -rule UNUSEDSIGNAL -file "*/lws_capture.sv" -match "*'fifo_write_level'*"
lint_off -rule UNUSEDSIGNAL -file "*/lws_capture.sv" -match "*'fifo_write_flush'*"
lint_off -rule UNUSEDSIGNAL -file "*/lws_capture.sv" -match "*'size_valid'*"

// A partner's reset level is sampled by lw_sync_cell on purpose, so that each side sees the other in reset.
lint_off -rule SYNCASYNCNET -file "*/lws_capture.sv"
lint_off -rule SYNCASYNCNET -file "*/lws_toggle_sync.sv"
