module cpr_tile
  import cpr_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              clk_en,
  input  logic                              in_valid,

  // west edge
  input  logic [7:0]                        sym_xi,
  input  logic [7:0]                        sym_xq,
  input  logic [7:0]                        sym_yi,
  input  logic [7:0]                        sym_yq,
  output logic [7:0]                        err_xi,
  output logic [7:0]                        err_xq,
  output logic [7:0]                        err_yi,
  output logic [7:0]                        err_yq,

  // east edge
  output logic [7:0]                        dm_xi,
  output logic [7:0]                        dm_xq,
  output logic [7:0]                        dm_yi,
  output logic [7:0]                        dm_yq,

  // control edge
  input  logic [15:0]                       theta,
  input  logic [TRIG_BITS*OFFSET_MAGNITUDES-1:0] off_cos,
  input  logic [TRIG_BITS*OFFSET_MAGNITUDES-1:0] off_sin,
  input  logic [9:0]                        choice_cos,
  input  logic [9:0]                        choice_sin,
  output logic [11:0]                       pd_x,
  output logic [11:0]                       pd_y,
  output logic [DIST_BITS*TEST_ANGLES-1:0]  dist,

  // scan
  input  logic                              scan_en,
  input  logic [TILE_CHAINS-1:0]            scan_in,
  output logic [TILE_CHAINS-1:0]            scan_out
);

endmodule
