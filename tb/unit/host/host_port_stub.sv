// Stand-in for the host/result DMA port of the SDRAM arbiter. It executes
// commands in order against a word memory and checks the port protocol:
// command length and 2 KB rule, stable commands, write data ready when pulled.
`timescale 1ps / 1ps

module host_port_stub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [22:0] cmd_address,
  input  logic [6:0]  cmd_length,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [31:0] write_data,
  output logic        write_done,
  output logic        write_error,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic        read_last,
  output logic        read_error
);

  int   ready_percent = 50;
  bit   read_errors = 1'b0;
  int   errors = 0;
  logic [31:0] memory [int];
  int   writes_seen = 0;
  int   ring_writes = 0;

  typedef struct {
    bit        write;
    int        address;
    int        length;
  } command_t;

  command_t queue [$];
  bit       ready_bit = 1'b0;

  assign cmd_ready = ready_bit && rst_n;

  function automatic void report(input string message);
    errors++;
    if (errors <= 10) $display("FAIL port stub at %0t ps: %s", $time, message);
  endfunction

  // command side
  logic        held_valid = 1'b0;
  logic        held_write;
  logic [22:0] held_address;
  logic [6:0]  held_length;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue.delete();
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!cmd_valid || cmd_write != held_write || cmd_address != held_address
                         || cmd_length != held_length))
        report("command changed while waiting for ready");
      if (cmd_valid && cmd_ready) begin
        command_t command;
        if (cmd_length == 0 || cmd_length > 64) report($sformatf("length %0d", cmd_length));
        if (int'(cmd_address[8:0]) + int'(cmd_length) > 512) report("command crosses 2 KB");
        command.write = cmd_write;
        command.address = int'(cmd_address);
        command.length = int'(cmd_length);
        queue.push_back(command);
      end
      held_valid <= cmd_valid && !cmd_ready;
      held_write <= cmd_write;
      held_address <= cmd_address;
      held_length <= cmd_length;
    end
    ready_bit <= $urandom_range(99) < ready_percent;
  end

  // execution, one command at a time
  initial begin
    write_ready = 1'b0;
    write_done = 1'b0;
    write_error = 1'b0;
    read_valid = 1'b0;
    read_data = '0;
    read_last = 1'b0;
    read_error = 1'b0;
    forever begin
      @(posedge clk);
      #100;
      write_ready = 1'b0;
      write_done = 1'b0;
      write_error = 1'b0;
      read_valid = 1'b0;
      read_last = 1'b0;
      read_error = 1'b0;
      if (rst_n && queue.size() != 0) begin
        command_t command;
        command = queue.pop_front();
        repeat ($urandom_range(8, 3)) @(posedge clk);
        #100;
        if (command.write) begin
          bit refused;
          refused = command.address < 32'h30_0000;
          for (int i = 0; i < command.length && rst_n; i++) begin
            write_ready = 1'b1;
            @(posedge clk);
            if (!write_valid && rst_n) report("write data not valid when pulled");
            if (!refused) memory[command.address + i] = write_data;
            #100;
            write_ready = 1'b0;
          end
          writes_seen++;
          if (command.address >= 32'h30_0000 && command.address < 32'h50_0000) ring_writes++;
          @(posedge clk);
          #100;
          write_done = rst_n;
          write_error = refused && rst_n;
        end else begin
          repeat (8) @(posedge clk);
          #100;
          for (int i = 0; i < command.length && rst_n; i++) begin
            read_valid = 1'b1;
            read_error = read_errors || !rst_n;
            read_data = read_error ? 32'd0
                      : (memory.exists(command.address + i) ? memory[command.address + i] : 32'hDEAD_0000 ^ 32'(command.address + i));
            read_last = i == command.length - 1;
            @(posedge clk);
            #100;
          end
          read_valid = 1'b0;
          read_last = 1'b0;
          read_error = 1'b0;
        end
      end
    end
  end

endmodule
