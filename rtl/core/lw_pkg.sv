// Shared sizes of the core
package lw_pkg;

  // coordinates and keys
  localparam int XWidth = 11;
  localparam int YWidth = 10;
  localparam int KeyWidth = 16;
  localparam int IndexWidth = 10;

  // frame size registers (width/64, height/32)
  localparam int MaxWidth = 1280;
  localparam int MaxHeight = 800;

  // detector
  localparam int ScoreWidth = 28;
  localparam int MinScoreWidth = 27;
  localparam int CandidateMargin = 16;
  localparam int TileColumns = 8;
  localparam int TileRows = 4;
  localparam int TileListLength = 32;

  // descriptor and matching
  localparam int PatchSize = 32;
  localparam int DescriptorLength = 64;
  localparam int Lanes = 64;
  localparam int DistanceWidth = 22;
  localparam int DistanceMax = (1 << DistanceWidth) - 1;
  localparam int DotWidth = 21;

endpackage
