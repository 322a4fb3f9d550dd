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

  // control
  logic rst_q1;
  logic rst_q2;
  logic valid_q1;
  logic gate_q1;
  logic gate_enable;
  logic draining;
  logic gated_clk;
  logic enable;
  logic enable_commit;
  logic restart_commit;
  logic freq_hold;
  logic [KP_SEL_BITS-1:0] kp_sel_next;
  logic [KI_SEL_BITS-1:0] ki_sel_next;
  logic [KI_SEL_BITS-1:0] ki_sel;
  logic [11:0] spacing;

  cpr_control u_control (
    .core_clk(core_clk),
    .gated_clk(gated_clk),
    .rst_n(rst_n),
    .eq_valid(eq_valid),
    .enable(enable),
    .enable_commit(enable_commit),
    .rst_q1(rst_q1),
    .rst_q2(rst_q2),
    .valid_q1(valid_q1),
    .gate_q1(gate_q1),
    .gate_enable(gate_enable),
    .draining(draining),
    .err_valid(err_valid),
    .dm_valid(dm_valid)
  );

  // datapath clock gate
  cpr_clock_gate u_clock_gate (
    .clk(core_clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // configuration
  cpr_config u_config (
    .core_clk(core_clk),
    .rst(rst_q2),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .sync_in(sync_in),
    .cfg_id(cfg_id),
    .draining(draining),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .sync_out(sync_out),
    .enable(enable),
    .enable_commit(enable_commit),
    .restart_commit(restart_commit),
    .freq_hold(freq_hold),
    .kp_sel_next(kp_sel_next),
    .ki_sel_next(ki_sel_next),
    .ki_sel(ki_sel),
    .spacing(spacing)
  );

  // loop
  logic [SLOTS*PD_BITS-1:0] pd_x;
  logic [SLOTS*PD_BITS-1:0] pd_y;
  logic [SLOTS*PHASE_BITS-1:0] theta;
  logic loop_clear;

  assign loop_clear = enable_commit || restart_commit;

  cpr_loop u_loop (
    .clk(gated_clk),
    .rst(rst_q2),
    .clear(loop_clear),
    .hold(freq_hold),
    .kp_sel_next(kp_sel_next),
    .ki_sel_next(ki_sel_next),
    .ki_sel(ki_sel),
    .pd_x(pd_x),
    .pd_y(pd_y),
    .theta(theta)
  );

  // offsets
  logic [TRIG_BITS*OFFSET_MAGNITUDES-1:0] off_cos;
  logic [TRIG_BITS*OFFSET_MAGNITUDES-1:0] off_sin;

  cpr_offsets u_offsets (
    .core_clk(core_clk),
    .spacing(spacing),
    .off_cos(off_cos),
    .off_sin(off_sin)
  );

  // search
  logic [SLOTS*TEST_ANGLES*DIST_BITS-1:0] distance;
  logic [TRIG_BITS-1:0] choice_cos;
  logic [TRIG_BITS-1:0] choice_sin;

  cpr_search u_search (
    .clk(gated_clk),
    .rst(rst_q2),
    .spacing(spacing),
    .distance(distance),
    .choice_cos(choice_cos),
    .choice_sin(choice_sin)
  );

  // tiles
  logic tile_rst_n;

  assign tile_rst_n = !rst_q1;

  cpr_tile u_tile [SLOTS-1:0] (
    .core_clk(core_clk),
    .rst_n(tile_rst_n),
    .clk_en(gate_q1),
    .in_valid(valid_q1),
    .sym_xi(eq_xi),
    .sym_xq(eq_xq),
    .sym_yi(eq_yi),
    .sym_yq(eq_yq),
    .err_xi(err_xi),
    .err_xq(err_xq),
    .err_yi(err_yi),
    .err_yq(err_yq),
    .dm_xi(dm_xi),
    .dm_xq(dm_xq),
    .dm_yi(dm_yi),
    .dm_yq(dm_yq),
    .theta(theta),
    .off_cos(off_cos),
    .off_sin(off_sin),
    .choice_cos(choice_cos),
    .choice_sin(choice_sin),
    .pd_x(pd_x),
    .pd_y(pd_y),
    .distance(distance),
    .scan_en(scan_en),
    .scan_in(scan_in[SLOTS*TILE_CHAINS-1:0]),
    .scan_out(scan_out[SLOTS*TILE_CHAINS-1:0])
  );

  // top chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:SLOTS*TILE_CHAINS] = '0;

endmodule
