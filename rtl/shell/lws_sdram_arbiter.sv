// Five-port SDRAM arbiter: capture left and right, replay, host/result DMA and
// patch. Commands are granted by fixed priority into the controller's queue,
// with refresh after capture and replay, the host port held to a cycle credit
// per 1,024-cycle window and the patch port to the cycle credit of
// lws_patch_budget.
// A later line of the patch visit just granted is taken ahead of the others,
// so a patch visit keeps its row open.
module lws_sdram_arbiter #(
  parameter int WINDOW = 1024,
  parameter logic [22:0] HOST_WRITE_BASE = 23'h30_0000
) (
  input  logic             clk,
  input  logic             rst_n,

  // ports: 0 capture left, 1 capture right, 2 replay, 3 host, 4 patch
  input  logic [4:0]       cmd_valid,
  output logic [4:0]       cmd_ready,
  input  logic [4:0]       cmd_write,
  input  logic [4:0][22:0] cmd_address,
  input  logic [4:0][6:0]  cmd_length,
  input  logic [8:0]       patch_visit_words,
  input  logic             patch_visit_first,
  input  logic signed [12:0] patch_room,
  output logic             patch_visit_start,
  input  logic [4:0]       write_valid,
  output logic [4:0]       write_ready,
  input  logic [4:0][31:0] write_data,
  output logic [4:0]       write_done,
  output logic [4:0]       write_error,
  output logic [4:0]       read_valid,
  output logic [31:0]      read_data,
  output logic [4:0]       read_last,
  output logic [4:0]       read_error,

  // controller
  output logic             visit_valid,
  input  logic             visit_ready,
  output logic [2:0]       visit_port,
  output logic             visit_write,
  output logic [22:0]      visit_address,
  output logic [6:0]       visit_length,
  output logic             visit_phantom,
  output logic             visit_same_row,
  input  logic             ctrl_write_pull,
  input  logic [2:0]       ctrl_write_port,
  input  logic [4:0]       ctrl_write_pull_ports,
  output logic [31:0]      ctrl_write_data,
  input  logic             ctrl_write_done,
  input  logic [2:0]       ctrl_write_done_port,
  input  logic             ctrl_write_done_error,
  input  logic             ctrl_read_valid,
  input  logic [2:0]       ctrl_read_port,
  input  logic             ctrl_read_last,
  input  logic             ctrl_read_error,
  input  logic [31:0]      ctrl_read_data,
  input  logic             ctrl_ready,
  input  logic             ctrl_busy,
  input  logic             refresh_due,
  input  logic             refresh_urgent,
  input  logic             capture_in_reset,

  // measurement
  output logic [4:0]       grant_strobe,
  output logic             window_strobe,
  output logic [10:0]      window_total
);

  localparam int Capture0 = 0;
  localparam int Capture1 = 1;
  localparam int Replay = 2;
  localparam int Host = 3;
  localparam int Patch = 4;

  localparam int WindowWidth = $clog2(WINDOW);

  // host share: 32 cycles a window, a command costing its words plus an
  // activate and a read-to-write turnaround
  localparam logic signed [8:0] HostCredit = 9'sd32;
  localparam logic signed [8:0] HostOverhead = 9'sd5;

  // window and busy count
  logic [WindowWidth-1:0] window_cycle;
  logic [10:0] window_busy;
  logic window_end;

  // the last cycle of a window, flagged a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) window_end <= 1'b0;
    else window_end <= window_cycle == WindowWidth'(WINDOW - 2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_cycle <= '0;
      window_busy <= '0;
      window_total <= '0;
      window_strobe <= 1'b0;
    end else begin
      window_cycle <= window_cycle + 1'b1;
      window_strobe <= window_end;
      if (window_end) window_total <= window_busy + 11'(ctrl_busy);
      if (window_end) window_busy <= '0;
      else if (ctrl_busy) window_busy <= window_busy + 1'b1;
    end
  end

  // Patch admission is decided on registered copies of the port inputs, so a
  // patch command waits one cycle before it can be granted. That keeps the
  // row compare and the budget compare out of the grant path.
  logic [4:0]  eligible;
  logic [4:0]  grant;
  logic        patch_seen;
  logic        patch_continues;
  logic        patch_fits;
  logic        last_was_patch;
  logic        last_real;
  logic [13:0] last_row_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_seen <= 1'b0;
      patch_continues <= 1'b0;
      patch_fits <= 1'b0;
    end else begin
      patch_seen <= cmd_valid[Patch] && !cmd_ready[Patch];
      patch_continues <= last_was_patch && last_real && !(|grant[Host:Capture0])
                         && !patch_visit_first && cmd_address[Patch][22:9] == last_row_bank;
      patch_fits <= !patch_room[12] && {4'b0, patch_visit_words} <= patch_room;
    end
  end

  // host credit, refilled every window up to one window's worth. We keep
  // the credit less one, so its sign bit alone says whether the host may
  // start, and the four outcomes of a cycle are formed side by side.
  logic signed [8:0] host_balance;
  logic signed [8:0] host_cost;
  logic signed [8:0] host_balance_refilled;
  logic signed [8:0] host_balance_kept;
  logic signed [8:0] host_balance_spent;
  logic host_allowed;

  assign host_allowed = !host_balance[8];
  assign host_cost = $signed({2'b00, cmd_length[Host]}) + HostOverhead;

  always_comb begin
    host_balance_refilled = host_allowed ? HostCredit - 9'sd1 : host_balance + HostCredit;
    host_balance_kept = window_end ? host_balance_refilled : host_balance;
    host_balance_spent = window_end ? host_balance_refilled - host_cost : host_balance - host_cost;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) host_balance <= HostCredit - 9'sd1;
    else host_balance <= cmd_ready[Host] ? host_balance_spent : host_balance_kept;
  end

  // grant
  logic take;
  logic granted;

  always_comb begin
    eligible[Capture0] = cmd_valid[Capture0] && !refresh_urgent;
    eligible[Capture1] = cmd_valid[Capture1] && !refresh_urgent;
    eligible[Replay] = cmd_valid[Replay] && !refresh_urgent;
    eligible[Host] = cmd_valid[Host] && !refresh_due && host_allowed;
    eligible[Patch] = cmd_valid[Patch] && patch_seen && !refresh_due
                      && (patch_continues || patch_fits);

    grant = '0;
    take = ctrl_ready && visit_ready;
    if (take) begin
      if (eligible[Patch] && patch_continues) grant[Patch] = 1'b1;
      else if (eligible[Capture0]) grant[Capture0] = 1'b1;
      else if (eligible[Capture1]) grant[Capture1] = 1'b1;
      else if (eligible[Replay]) grant[Replay] = 1'b1;
      else if (eligible[Host]) grant[Host] = 1'b1;
      else if (eligible[Patch]) grant[Patch] = 1'b1;
    end
  end

  assign cmd_ready = grant;
  assign patch_visit_start = grant[Patch] && !patch_continues;

  // the same as any grant, without waiting for the priority chain
  assign granted = take && (|eligible);

  // Host writes into the frame slots are refused, and reads during a
  // read-capture reset never reach the SDRAM. Both run as phantom commands
  // that only move the words and report the error.
  logic [4:0] phantom;

  always_comb begin
    for (int port = 0; port < 5; port++) begin
      phantom[port] = cmd_write[port] ? (port == Host && cmd_address[port] < HOST_WRITE_BASE)
                                      : capture_in_reset;
    end
  end

  // The winner's fields are picked by a balanced tree on the eligible flags
  // instead of the one-hot grant, which saves two levels on the way into the
  // visit register. Fields picked when nothing is granted are never loaded.
  function automatic logic [34:0] pick(input logic [4:0][34:0] field, input logic [4:0] ready,
                                       input logic patch_first);
    logic [34:0] capture_pick;
    logic [34:0] other_pick;
    logic [34:0] upper_pick;
    capture_pick = ready[Capture0] ? field[Capture0] : field[Capture1];
    other_pick = ready[Replay] ? field[Replay] : field[Host];
    upper_pick = (ready[Capture0] || ready[Capture1]) ? capture_pick : other_pick;
    pick = (patch_first || !(|ready[Host:Capture0])) ? field[Patch] : upper_pick;
  endfunction

  logic [4:0][34:0] field;
  logic [34:0]      chosen;
  logic [2:0]       chosen_port;
  logic             chosen_write;
  logic [22:0]      chosen_address;
  logic [6:0]       chosen_length;
  logic             chosen_phantom;

  always_comb begin
    for (int port = 0; port < 5; port++) begin
      field[port] = {phantom[port], 3'(port), cmd_write[port], cmd_address[port], cmd_length[port]};
    end
    chosen = pick(field, eligible, eligible[Patch] && patch_continues);
    {chosen_phantom, chosen_port, chosen_write, chosen_address, chosen_length} = chosen;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_valid <= 1'b0;
      last_was_patch <= 1'b0;
      last_real <= 1'b0;
      grant_strobe <= '0;
    end else begin
      grant_strobe <= grant;
      if (visit_ready) visit_valid <= granted;
      if (granted) begin
        last_was_patch <= grant[Patch];
        last_real <= !chosen_phantom;
      end
    end
  end

  // The row compare for an open-row continuation is made on the visit
  // register against the row of the visit before it, off the grant path.
  logic [13:0] visit_previous_row_bank;
  logic        visit_follows_real;

  always_ff @(posedge clk) begin
    if (granted) begin
      visit_port <= chosen_port;
      visit_write <= chosen_write;
      visit_address <= chosen_address;
      visit_length <= chosen_length;
      visit_phantom <= chosen_phantom;
      visit_previous_row_bank <= last_row_bank;
      visit_follows_real <= last_real;
      last_row_bank <= chosen_address[22:9];
    end
  end

  assign visit_same_row = visit_follows_real && !visit_phantom
                          && visit_address[22:9] == visit_previous_row_bank;

`ifndef SYNTHESIS
  // a burst never waits for data
  always_ff @(posedge clk) begin
    if (ctrl_write_pull && !write_valid[ctrl_write_port]) begin
      $error("port %0d has no write data for a burst in progress", ctrl_write_port);
    end
  end
`endif

  // write data toward the controller
  assign write_ready = ctrl_write_pull_ports;
  assign ctrl_write_data = write_data[ctrl_write_port];

  // completions back to the ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_done <= '0;
      write_error <= '0;
      read_valid <= '0;
      read_last <= '0;
      read_error <= '0;
    end else begin
      write_done <= '0;
      write_error <= '0;
      read_valid <= '0;
      read_last <= '0;
      read_error <= '0;
      if (ctrl_write_done) begin
        write_done[ctrl_write_done_port] <= 1'b1;
        write_error[ctrl_write_done_port] <= ctrl_write_done_error;
      end
      if (ctrl_read_valid) begin
        read_valid[ctrl_read_port] <= 1'b1;
        read_last[ctrl_read_port] <= ctrl_read_last;
        read_error[ctrl_read_port] <= ctrl_read_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_data <= ctrl_read_data;
  end

endmodule
