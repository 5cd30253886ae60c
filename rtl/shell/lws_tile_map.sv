// Frame tile address map: slot, camera and pixel to SDRAM word address
module lws_tile_map (
  input  logic        camera,
  input  logic [1:0]  slot,
  input  logic [10:0] x,
  input  logic [9:0]  y,
  output logic [22:0] word_address
);

  logic [4:0]  tile_x;
  logic [4:0]  tile_y;
  logic [1:0]  bank;
  logic [11:0] row;
  logic [8:0]  column;
  logic [2:0]  slot_index;

  assign tile_x = x[10:6];
  assign tile_y = y[9:5];
  assign slot_index = camera ? 3'(slot) + 3'd3 : 3'(slot);

  // banks differ by camera and by tile parity in x and y
  assign bank = {tile_y[0], tile_x[0] ^ camera};
  assign row = {1'b0, slot_index, tile_y[4:1], tile_x[4:1]};
  assign column = {y[4:0], x[5:2]};

  assign word_address = {row, bank, column};

endmodule
