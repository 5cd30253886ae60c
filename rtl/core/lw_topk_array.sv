// Tile list insertion array of the streaming top-k
//
// The array holds one tile list of 32 entries sorted by key, best first. An
// insert places the new entry after every entry whose key is greater or equal
// and pushes the rest down by one, so the last entry falls off a full list.
// For parking, the 32 entries form four banks of eight, and a shift moves every
// bank down by one, taking a new entry in at each bank head and handing the
// four bank tails out, so a whole list is exchanged in eight shifts.
`default_nettype none

module lw_topk_array (
  input  logic            clk,
  input  logic            clk_en,

  input  logic            insert,
  input  logic [31:0]     insert_entry,

  input  logic            shift,
  input  logic [3:0][31:0] shift_in,
  output logic [3:0][31:0] shift_out
);

  localparam int Entries = 32;
  localparam int BankLength = 8;

  // entry layout: key [31:16], dy [15:8], dx [7:0]
  logic [31:0] entry [Entries];
  logic [Entries-1:0] stay;

  for (genvar i = 0; i < Entries; i++) begin : g_compare
    assign stay[i] = entry[i][31:16] >= insert_entry[31:16];
  end

  for (genvar i = 0; i < Entries; i++) begin : g_entry
    logic        take_new;
    logic [31:0] previous;

    if (i == 0) begin : g_first
      assign take_new = 1'b1;
      assign previous = shift_in[0];
    end else begin : g_rest
      assign take_new = stay[i-1];
      assign previous = entry[i-1];
    end

    // bank heads load from the park port, every other entry from its neighbour
    if (i % BankLength == 0) begin : g_head
      always_ff @(posedge clk) begin
        if (clk_en) begin
          if (shift) entry[i] <= shift_in[i / BankLength];
          else if (insert && !stay[i]) entry[i] <= take_new ? insert_entry : previous;
        end
      end
    end else begin : g_body
      always_ff @(posedge clk) begin
        if (clk_en) begin
          if (shift || (insert && !stay[i])) entry[i] <= (take_new && !shift) ? insert_entry : previous;
        end
      end
    end
  end

  for (genvar bank = 0; bank < Entries / BankLength; bank++) begin : g_tail
    assign shift_out[bank] = entry[bank * BankLength + BankLength - 1];
  end

endmodule

`default_nettype wire
