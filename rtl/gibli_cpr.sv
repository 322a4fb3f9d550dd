module gibli_cpr
  import cpr_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,

  // west edge: equalizer
  input  logic                   eq_valid,
  input  logic [127:0]           eq_xi,
  input  logic [127:0]           eq_xq,
  input  logic [127:0]           eq_yi,
  input  logic [127:0]           eq_yq,
  output logic                   err_valid,
  output logic [127:0]           err_xi,
  output logic [127:0]           err_xq,
  output logic [127:0]           err_yi,
  output logic [127:0]           err_yq,

  // east edge: demapper
  output logic                   dm_valid,
  output logic [127:0]           dm_xi,
  output logic [127:0]           dm_xq,
  output logic [127:0]           dm_yi,
  output logic [127:0]           dm_yq,

  // south and north edges: configuration chain
  input  logic                   cfg_in_valid,
  input  logic [7:0]             cfg_in_data,
  input  logic                   sync_in,
  output logic                   cfg_out_valid,
  output logic [7:0]             cfg_out_data,
  output logic                   sync_out,
  input  logic [1:0]             cfg_id,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
