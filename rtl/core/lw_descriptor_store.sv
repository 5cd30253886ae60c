// Descriptor store: 64 banks feeding the similarity array
//
// Bank p holds element k of descriptor j = 64·block + p of set s at word
// 256·block + 64·s + k, with the zero flag stored above the byte. Port B of
// every bank feeds its lane in lockstep. Port A carries the broadcast read
// when the array points at the bank, and otherwise at most one write or
// readout read per cycle for the whole store, writes first and the two
// samplers in turn.
module lw_descriptor_store
  import lw_pkg::*;
#(
  parameter int K = 512
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clk_en,

  input  logic                         left_desc_write_valid,
  input  logic [IndexWidth-1:0]        left_desc_write_index,
  input  logic [5:0]                   left_desc_write_element,
  input  logic [7:0]                   left_desc_write_byte,
  input  logic                         left_desc_write_zero,
  input  logic                         left_desc_write_slot,
  output logic                         left_desc_write_ready,

  input  logic                         right_desc_write_valid,
  input  logic [IndexWidth-1:0]        right_desc_write_index,
  input  logic [5:0]                   right_desc_write_element,
  input  logic [7:0]                   right_desc_write_byte,
  input  logic                         right_desc_write_zero,
  input  logic                         right_desc_write_slot,
  output logic                         right_desc_write_ready,

  input  logic                         read_req_valid,
  input  logic [1:0]                   read_set,
  input  logic [IndexWidth-1:0]        read_index,
  output logic                         read_req_ready,
  output logic                         read_data_valid,
  output logic [63:0]                  read_data,
  output logic                         read_data_zero,
  output logic                         read_data_last,
  input  logic                         read_data_ready,

  input  logic                         broadcast_read_en,
  input  logic [1:0]                   broadcast_set,
  input  logic [IndexWidth-1:0]        broadcast_index,
  input  logic [5:0]                   broadcast_element,
  output logic [8:0]                   broadcast_data,

  input  logic                         lane_read_en,
  input  logic [1:0]                   lane_set,
  input  logic [IndexWidth-7:0]        lane_block,
  input  logic [5:0]                   lane_element,
  output logic [Lanes*9-1:0]           lane_data
);

  localparam int Blocks = (K + Lanes - 1) / Lanes;
  localparam bit Overflow = (Blocks > 8);
  localparam int BankDepth = (Overflow ? 8 : Blocks) * 256;
  localparam int AddrWidth = $clog2(BankDepth);
  localparam int Groups = Lanes / 8;
  localparam int OverflowCount = Overflow ? K - 512 : 4;
  localparam int OverflowBanks = OverflowCount / 4;
  localparam int CopyDepth = OverflowCount * 256;
  localparam int CopyAddrWidth = $clog2(CopyDepth);

  // descriptors 512 and up go to the overflow RAMs
  logic left_overflow, right_overflow, readout_overflow, broadcast_overflow;
  logic engine_free, engine_read_request, copy_taken;

  // Ready outputs are combinational, so they are held low during reset and
  // in the first cycle after it, when no request can be taken.
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else if (clk_en) running <= 1'b1;
  end

  // service arbitration
  logic       left_conflict, right_conflict, readout_conflict;
  logic       left_ok, right_ok;
  logic       grant_left, grant_right, grant_readout;
  logic       prefer_right;
  logic       readout_active, readout_hold;
  logic [1:0] readout_set;
  logic [IndexWidth-1:0] readout_index;
  logic [5:0] readout_element;

  assign left_overflow = Overflow && left_desc_write_index[9];
  assign right_overflow = Overflow && right_desc_write_index[9];
  assign readout_overflow = Overflow && readout_index[9];
  assign broadcast_overflow = Overflow && broadcast_index[9];
  assign copy_taken = (broadcast_read_en && broadcast_overflow) || engine_read_request;

  // A write or readout read must not meet the broadcast in the same bank.
  // Both go through the same two register stages, so the check is made here.
  assign left_conflict = left_overflow ? !engine_free
                       : broadcast_read_en && !broadcast_overflow
                         && (broadcast_index[5:0] == left_desc_write_index[5:0]);
  assign right_conflict = right_overflow ? !engine_free
                        : broadcast_read_en && !broadcast_overflow
                          && (broadcast_index[5:0] == right_desc_write_index[5:0]);
  assign readout_conflict = readout_overflow ? copy_taken
                          : broadcast_read_en && !broadcast_overflow
                            && (broadcast_index[5:0] == readout_index[5:0]);

  assign left_ok = running && left_desc_write_valid && !left_conflict;
  assign right_ok = running && right_desc_write_valid && !right_conflict;
  assign grant_left = left_ok && (!right_ok || !prefer_right);
  assign grant_right = right_ok && !grant_left;
  assign grant_readout = readout_active && !readout_hold && !readout_conflict && !left_ok && !right_ok;

  assign left_desc_write_ready = grant_left;
  assign right_desc_write_ready = grant_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) prefer_right <= 1'b0;
    else if (clk_en) begin
      if (grant_left) prefer_right <= 1'b1;
      else if (grant_right) prefer_right <= 1'b0;
    end
  end

  // service and broadcast request registers
  logic                 service_valid, service_write;
  logic [5:0]           service_bank;
  logic [AddrWidth-1:0] service_addr;
  logic [8:0]           service_data;
  logic                 broadcast_valid;
  logic [5:0]           broadcast_bank;
  logic [AddrWidth-1:0] broadcast_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      service_valid <= 1'b0;
      service_write <= 1'b0;
      broadcast_valid <= 1'b0;
    end else if (clk_en) begin
      service_valid <= (grant_left && !left_overflow) || (grant_right && !right_overflow)
                       || (grant_readout && !readout_overflow);
      service_write <= grant_left || grant_right;
      broadcast_valid <= broadcast_read_en && !broadcast_overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_en) begin
      if (grant_left) begin
        service_bank <= left_desc_write_index[5:0];
        service_addr <= AddrWidth'({left_desc_write_index[IndexWidth-1:6], 1'b0,
                                    left_desc_write_slot, left_desc_write_element});
        service_data <= {left_desc_write_zero, left_desc_write_byte};
      end else if (grant_right) begin
        service_bank <= right_desc_write_index[5:0];
        service_addr <= AddrWidth'({right_desc_write_index[IndexWidth-1:6], 1'b1,
                                    right_desc_write_slot, right_desc_write_element});
        service_data <= {right_desc_write_zero, right_desc_write_byte};
      end else begin
        service_bank <= readout_index[5:0];
        service_addr <= AddrWidth'({readout_index[IndexWidth-1:6], readout_set, readout_element});
        service_data <= '0;
      end
      broadcast_bank <= broadcast_index[5:0];
      broadcast_addr <= AddrWidth'({broadcast_index[IndexWidth-1:6], broadcast_set, broadcast_element});
    end
  end

  // per-bank decode
  logic [Lanes-1:0]     broadcast_hit, service_hit;
  logic [Lanes*9-1:0]   port_a_data;
  logic [Lanes*9-1:0]   bank_lane_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_hit <= '0;
      service_hit <= '0;
    end else if (clk_en) begin
      for (int p = 0; p < Lanes; p++) begin
        broadcast_hit[p] <= broadcast_valid && (broadcast_bank == 6'(p));
        service_hit[p] <= service_valid && (service_bank == 6'(p));
      end
    end
  end

  // The request registers are copied per group of eight banks to keep their
  // fan-out low. The keep attribute stops synthesis from merging the copies.
  for (genvar g = 0; g < Groups; g++) begin : gen_group
    logic [AddrWidth-1:0] group_broadcast_addr;
    logic [AddrWidth-1:0] group_service_addr;
    logic [8:0]           group_service_data;
    logic                 group_service_write;
    logic                 group_lane_en;
    logic [AddrWidth-1:0] group_lane_addr;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_service_write <= 1'b0;
        group_lane_en <= 1'b0;
      end else if (clk_en) begin
        group_service_write <= service_write;
        group_lane_en <= lane_read_en;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (clk_en) begin
        group_broadcast_addr <= broadcast_addr;
        group_service_addr <= service_addr;
        group_service_data <= service_data;
        group_lane_addr <= AddrWidth'({lane_block, lane_set, lane_element});
      end
    end

    for (genvar i = 0; i < 8; i++) begin : gen_bank
      localparam int P = 8 * g + i;

      lw_ram_2rw #(
        .WIDTH(9),
        .DEPTH(BankDepth)
      ) bank (
        .clk         (clk),
        .a_en        (clk_en && (broadcast_hit[P] || service_hit[P])),
        .a_write     (!broadcast_hit[P] && group_service_write),
        .a_addr      (broadcast_hit[P] ? group_broadcast_addr : group_service_addr),
        .a_write_data(group_service_data),
        .a_read_data (port_a_data[P*9 +: 9]),
        .b_en        (clk_en && group_lane_en),
        .b_write     (1'b0),
        .b_addr      (group_lane_addr),
        .b_write_data(9'd0),
        .b_read_data (bank_lane_data[P*9 +: 9])
      );
    end
  end

  // bank numbers travel with the reads to the select stages
  logic [5:0] broadcast_bank_hit, service_bank_hit;
  logic [2:0] broadcast_bank_high, service_bank_high;

  always_ff @(posedge clk) begin
    if (clk_en) begin
      broadcast_bank_hit <= broadcast_bank;
      broadcast_bank_high <= broadcast_bank_hit[5:3];
      service_bank_hit <= service_bank;
      service_bank_high <= service_bank_hit[5:3];
    end
  end

  // Registered 64-to-1 selects of the port A data in two 8-to-1 stages. Each
  // group of eight banks has its own copy of the low bank bits, because one
  // copy reaches every bank of the store and overloads the routing of the
  // RAM row. The keep attribute stops synthesis from merging the copies.
  logic [8:0] bank_broadcast_data, bank_readout_byte;
  logic [8:0] broadcast_group_data [Groups];
  logic [8:0] readout_group_data [Groups];

  for (genvar g = 0; g < Groups; g++) begin : gen_select
    logic [2:0] broadcast_low, readout_low;

    (* keep *) always_ff @(posedge clk) begin
      if (clk_en) begin
        broadcast_low <= broadcast_bank_hit[2:0];
        readout_low <= service_bank_hit[2:0];
      end
    end

    always_ff @(posedge clk) begin
      if (clk_en) begin
        broadcast_group_data[g] <= port_a_data[(8 * g + int'(broadcast_low)) * 9 +: 9];
        readout_group_data[g] <= port_a_data[(8 * g + int'(readout_low)) * 9 +: 9];
      end
    end
  end

  logic [2:0] broadcast_group, readout_group;

  always_ff @(posedge clk) begin
    if (clk_en) begin
      broadcast_group <= broadcast_bank_high;
      readout_group <= service_bank_high;
      bank_broadcast_data <= broadcast_group_data[broadcast_group];
      bank_readout_byte <= readout_group_data[readout_group];
    end
  end

  // Block 8 at K = 560 (descriptors 512 and up). Overflow RAM q holds
  // descriptors 512 + 4q .. 512 + 4q + 3 side by side in one 36-bit word per
  // set and element, so one read feeds four lanes. The copy RAM holds the same
  // bytes one per word and serves the broadcast, the merge below and readout.
  // The RAM cells have no byte enables, so a sampler byte is written to the
  // copy first, the four bytes of its word are read back from the copy, and
  // the whole word is then written to the overflow RAM.
  logic [8:0] readout_byte;
  logic [Lanes*9-1:0] overflow_lane_data;
  logic               lane_overflow;
  logic [8:0]         copy_byte;
  logic               copy_broadcast, copy_readout;

  if (Overflow) begin : gen_overflow
    logic                     engine_busy;
    logic [3:0]               engine_group;
    logic [1:0]               engine_set;
    logic [5:0]               engine_element;
    logic [2:0]               engine_read_count;
    logic [26:0]              engine_word;
    logic                     engine_read_grant;
    logic                     copy_write_en [1:2];
    logic [CopyAddrWidth-1:0] copy_write_addr [1:2];
    logic [8:0]               copy_write_data [1:2];
    logic                     copy_read_en [1:2];
    logic [CopyAddrWidth-1:0] copy_read_addr [1:2];
    logic                     copy_read_engine [1:3];
    logic                     copy_read_broadcast [1:3];
    logic                     copy_read_readout [1:3];
    logic [1:0]               copy_read_byte [1:3];
    logic [8:0]               copy_read_data;
    logic [8:0]               copy_data [4:5];
    logic                     copy_data_broadcast [4:5];
    logic                     copy_data_readout [4:5];
    logic                     overflow_write_en;
    logic [3:0]               overflow_write_bank;
    logic [7:0]               overflow_write_addr;
    logic [35:0]              overflow_write_data;
    logic                     lane_overflow_request;
    logic [7:0]               lane_overflow_addr;
    logic                     lane_overflow_data;

    assign engine_free = !engine_busy;
    assign engine_read_request = engine_busy && !engine_read_count[2];
    assign engine_read_grant = engine_read_request && !(broadcast_read_en && broadcast_overflow);

    // merge engine
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_busy <= 1'b0;
        engine_read_count <= '0;
        overflow_write_en <= 1'b0;
      end else if (clk_en) begin
        overflow_write_en <= 1'b0;
        if ((grant_left && left_overflow) || (grant_right && right_overflow)) begin
          engine_busy <= 1'b1;
          engine_read_count <= '0;
        end else begin
          if (engine_read_grant) engine_read_count <= engine_read_count + 1'b1;
          if (copy_read_engine[3] && copy_read_byte[3] == 2'd3) begin
            engine_busy <= 1'b0;
            overflow_write_en <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (clk_en) begin
        if (grant_left && left_overflow) begin
          engine_group <= left_desc_write_index[5:2];
          engine_set <= {1'b0, left_desc_write_slot};
          engine_element <= left_desc_write_element;
        end else if (grant_right && right_overflow) begin
          engine_group <= right_desc_write_index[5:2];
          engine_set <= {1'b1, right_desc_write_slot};
          engine_element <= right_desc_write_element;
        end

        if (copy_read_engine[3] && copy_read_byte[3] != 2'd3)
          engine_word[9*int'(copy_read_byte[3]) +: 9] <= copy_read_data;

        overflow_write_bank <= engine_group;
        overflow_write_addr <= {engine_set, engine_element};
        overflow_write_data <= {copy_read_data, engine_word[26:0]};
      end
    end

    // copy RAM requests, two register stages like the banks
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_write_en[1] <= 1'b0;
        copy_write_en[2] <= 1'b0;
        copy_read_en[1] <= 1'b0;
        copy_read_en[2] <= 1'b0;
      end else if (clk_en) begin
        copy_write_en[1] <= (grant_left && left_overflow) || (grant_right && right_overflow);
        copy_write_en[2] <= copy_write_en[1];
        copy_read_en[1] <= (broadcast_read_en && broadcast_overflow) || engine_read_grant
                           || (grant_readout && readout_overflow);
        copy_read_en[2] <= copy_read_en[1];
      end
    end

    always_ff @(posedge clk) begin
      if (clk_en) begin
        if (grant_left) begin
          copy_write_addr[1] <= {left_desc_write_index[5:0], 1'b0, left_desc_write_slot, left_desc_write_element};
          copy_write_data[1] <= {left_desc_write_zero, left_desc_write_byte};
        end else begin
          copy_write_addr[1] <= {right_desc_write_index[5:0], 1'b1, right_desc_write_slot, right_desc_write_element};
          copy_write_data[1] <= {right_desc_write_zero, right_desc_write_byte};
        end
        copy_write_addr[2] <= copy_write_addr[1];
        copy_write_data[2] <= copy_write_data[1];

        if (broadcast_read_en && broadcast_overflow)
          copy_read_addr[1] <= {broadcast_index[5:0], broadcast_set, broadcast_element};
        else if (engine_read_request)
          copy_read_addr[1] <= {engine_group, engine_read_count[1:0], engine_set, engine_element};
        else
          copy_read_addr[1] <= {readout_index[5:0], readout_set, readout_element};
        copy_read_addr[2] <= copy_read_addr[1];

        copy_read_byte[1] <= engine_read_count[1:0];
        copy_read_byte[2] <= copy_read_byte[1];
        copy_read_byte[3] <= copy_read_byte[2];

        copy_data[4] <= copy_read_data;
        copy_data[5] <= copy_data[4];
      end
    end

    // copy read tags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = 1; s <= 3; s++) begin
          copy_read_broadcast[s] <= 1'b0;
          copy_read_engine[s] <= 1'b0;
          copy_read_readout[s] <= 1'b0;
        end
        copy_data_broadcast[4] <= 1'b0;
        copy_data_broadcast[5] <= 1'b0;
        copy_data_readout[4] <= 1'b0;
        copy_data_readout[5] <= 1'b0;
      end else if (clk_en) begin
        copy_read_broadcast[1] <= broadcast_read_en && broadcast_overflow;
        copy_read_engine[1] <= engine_read_grant;
        copy_read_readout[1] <= grant_readout && readout_overflow;
        for (int s = 2; s <= 3; s++) begin
          copy_read_broadcast[s] <= copy_read_broadcast[s-1];
          copy_read_engine[s] <= copy_read_engine[s-1];
          copy_read_readout[s] <= copy_read_readout[s-1];
        end
        copy_data_broadcast[4] <= copy_read_broadcast[3];
        copy_data_broadcast[5] <= copy_data_broadcast[4];
        copy_data_readout[4] <= copy_read_readout[3];
        copy_data_readout[5] <= copy_data_readout[4];
      end
    end

    lw_ram_1r1w #(
      .WIDTH(9),
      .DEPTH(CopyDepth)
    ) copy (
      .clk       (clk),
      .write_en  (clk_en && copy_write_en[2]),
      .write_addr(copy_write_addr[2]),
      .write_data(copy_write_data[2]),
      .read_en   (clk_en && copy_read_en[2]),
      .read_addr (copy_read_addr[2]),
      .read_data (copy_read_data)
    );

    assign copy_byte = copy_data[5];
    assign copy_broadcast = copy_data_broadcast[5];
    assign copy_readout = copy_data_readout[5];

    // lane side of block 8
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_overflow_request <= 1'b0;
        lane_overflow_data <= 1'b0;
      end else if (clk_en) begin
        lane_overflow_request <= lane_read_en && (lane_block == 4'd8);
        lane_overflow_data <= lane_overflow_request;
      end
    end

    always_ff @(posedge clk) begin
      if (clk_en) lane_overflow_addr <= {lane_set, lane_element};
    end

    assign lane_overflow = lane_overflow_data;

    for (genvar q = 0; q < OverflowBanks; q++) begin : gen_overflow_bank
      lw_ram_1r1w #(
        .WIDTH(36),
        .DEPTH(256)
      ) bank (
        .clk       (clk),
        .write_en  (clk_en && overflow_write_en && (overflow_write_bank == 4'(q))),
        .write_addr(overflow_write_addr),
        .write_data(overflow_write_data),
        .read_en   (clk_en && lane_overflow_request),
        .read_addr (lane_overflow_addr),
        .read_data (overflow_lane_data[q*36 +: 36])
      );
    end

    if (OverflowCount < Lanes) begin : gen_unused_lanes
      assign overflow_lane_data[Lanes*9-1:OverflowCount*9] = '0;
    end
  end else begin : gen_no_overflow
    assign engine_free = 1'b1;
    assign engine_read_request = 1'b0;
    assign copy_byte = '0;
    assign copy_broadcast = 1'b0;
    assign copy_readout = 1'b0;
    assign lane_overflow = 1'b0;
    assign overflow_lane_data = '0;
  end

  assign broadcast_data = copy_broadcast ? copy_byte : bank_broadcast_data;
  assign readout_byte = copy_readout ? copy_byte : bank_readout_byte;
  assign lane_data = lane_overflow ? overflow_lane_data : bank_lane_data;

  // readout return tags, aligned with readout_byte
  logic [4:0] return_valid;
  logic [2:0] return_element [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) return_valid <= '0;
    else if (clk_en) return_valid <= {return_valid[3:0], grant_readout};
  end

  always_ff @(posedge clk) begin
    if (clk_en) begin
      return_element[0] <= readout_element[2:0];
      for (int s = 1; s < 5; s++) return_element[s] <= return_element[s-1];
    end
  end

  // readout engine
  logic [63:0] beat_bytes;
  logic        beat_complete;
  logic        readout_zero;
  logic [2:0]  beat_count;
  logic        beat_move;

  assign read_req_ready = running && !readout_active;
  assign beat_move = beat_complete && (!read_data_valid || read_data_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_hold <= 1'b0;
      readout_set <= '0;
      readout_index <= '0;
      readout_element <= '0;
      beat_complete <= 1'b0;
      beat_count <= '0;
      readout_zero <= 1'b0;
      read_data_valid <= 1'b0;
      read_data_last <= 1'b0;
      read_data_zero <= 1'b0;
    end else if (clk_en) begin
      if (read_req_valid && read_req_ready) begin
        readout_active <= 1'b1;
        readout_set <= read_set;
        readout_index <= read_index;
        readout_hold <= 1'b0;
        readout_element <= '0;
        beat_count <= '0;
        readout_zero <= 1'b0;
      end else begin
        if (grant_readout) begin
          readout_element <= readout_element + 1'b1;
          if (readout_element[2:0] == 3'd7) readout_hold <= 1'b1;
        end

        if (return_valid[4]) begin
          readout_zero <= readout_zero | readout_byte[8];
          if (return_element[4] == 3'd7) beat_complete <= 1'b1;
        end

        if (beat_move) begin
          beat_complete <= 1'b0;
          readout_hold <= 1'b0;
          beat_count <= beat_count + 1'b1;
          if (beat_count == 3'd7) readout_active <= 1'b0;
        end
      end

      if (beat_move) begin
        read_data_valid <= 1'b1;
        read_data_last <= (beat_count == 3'd7);
        read_data_zero <= readout_zero;
      end else if (read_data_ready) begin
        read_data_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clk_en) begin
      if (return_valid[4]) beat_bytes[8*int'(return_element[4]) +: 8] <= readout_byte[7:0];
      if (beat_move) read_data <= beat_bytes;
    end
  end

endmodule
