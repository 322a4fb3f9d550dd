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
  output logic [DIST_BITS*TEST_ANGLES-1:0]  distance,

  // scan
  input  logic                              scan_en,
  input  logic [TILE_CHAINS-1:0]            scan_in,
  output logic [TILE_CHAINS-1:0]            scan_out
);

  logic        gate_enable;
  logic        reset;
  logic        tile_clk;
  logic [16:1] valid;
  logic [16:2] stage_clk;

  logic [15:0]                          theta_q;
  logic signed [7:0]                    symbol_xi;
  logic signed [7:0]                    symbol_xq;
  logic signed [7:0]                    symbol_yi;
  logic signed [7:0]                    symbol_yq;
  logic signed [TRIG_BITS-1:0]          theta_cos;
  logic signed [TRIG_BITS-1:0]          theta_sin;
  logic signed [TRIG_BITS-1:0]          theta_cos0;
  logic signed [TRIG_BITS-1:0]          theta_sin0;
  logic signed [TRIG_BITS-1:0]          theta_cos1;
  logic signed [TRIG_BITS-1:0]          theta_sin1;
  logic signed [TRIG_BITS-1:0]          theta_cos2;
  logic signed [TRIG_BITS-1:0]          theta_sin2;
  logic signed [TRIG_BITS-1:0]          theta_cos3;
  logic signed [TRIG_BITS-1:0]          theta_sin3;

  logic signed [7:0]                    y_xi;
  logic signed [7:0]                    y_xq;
  logic signed [7:0]                    y_yi;
  logic signed [7:0]                    y_yq;
  logic signed [3:0]                    slice_level [4];
  logic signed [6:0]                    slice_error [4];
  logic signed [3:0]                    level [4];
  logic signed [6:0]                    error [4];
  logic [31:0]                          detector_symbol;
  logic [31:0]                          search_symbol;
  logic [31:0]                          final_symbol;

  logic [TRIG_BITS*OFFSET_MAGNITUDES-1:0] off_cos_q;
  logic [TRIG_BITS*OFFSET_MAGNITUDES-1:0] off_sin_q;
  logic [8*TEST_ANGLES-1:0]             candidate_xi;
  logic [8*TEST_ANGLES-1:0]             candidate_xq;
  logic [8*TEST_ANGLES-1:0]             candidate_yi;
  logic [8*TEST_ANGLES-1:0]             candidate_yq;
  logic signed [TRIG_BITS-1:0]          choice_cos_q;
  logic signed [TRIG_BITS-1:0]          choice_sin_q;

  assign scan_out = '0;

  // root gate, its enable and the reset
  always_ff @(posedge core_clk) begin
    gate_enable <= clk_en;
    reset <= !rst_n;
  end

  cpr_clock_gate u_root_gate (
    .clk(core_clk),
    .enable(gate_enable | reset),
    .test_enable(scan_en),
    .gated_clk(tile_clk)
  );

  // valid pipeline
  always_ff @(posedge tile_clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[15:1], in_valid};
    end
  end

  // stage gates, open while a valid enters or leaves the stage
  for (genvar stage = 2; stage <= 16; stage++) begin : g_stage_gate
    cpr_clock_gate u_gate (
      .clk(tile_clk),
      .enable(valid[stage-1] | valid[stage] | reset),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // input registers
  // edges -1 to 1 run on the root gate alone, because in_valid arrives a cycle after its symbol
  always_ff @(posedge tile_clk) begin
    theta_q <= theta;
    symbol_xi <= sym_xi;
    symbol_xq <= sym_xq;
    symbol_yi <= sym_yi;
    symbol_yq <= sym_yq;
  end

  always_ff @(posedge stage_clk[2]) begin
    off_cos_q <= off_cos;
    off_sin_q <= off_sin;
  end

  always_ff @(posedge stage_clk[14]) begin
    choice_cos_q <= choice_cos;
    choice_sin_q <= choice_sin;
  end

  // sine and cosine of theta, kept for the error rotator
  cpr_sincos u_sincos (
    .phase(theta_q),
    .cos_value(theta_cos),
    .sin_value(theta_sin)
  );

  always_ff @(posedge tile_clk) begin
    theta_cos0 <= theta_cos;
    theta_sin0 <= theta_sin;
    theta_cos1 <= theta_cos0;
    theta_sin1 <= theta_sin0;
  end

  always_ff @(posedge stage_clk[2]) begin
    theta_cos2 <= theta_cos1;
    theta_sin2 <= theta_sin1;
  end

  always_ff @(posedge stage_clk[3]) begin
    theta_cos3 <= theta_cos2;
    theta_sin3 <= theta_sin2;
  end

  // derotator
  cpr_rotator u_derotator_x (
    .product_clk(tile_clk),
    .sum_clk(stage_clk[2]),
    .clear(1'b0),
    .in_i(symbol_xi),
    .in_q(symbol_xq),
    .cos_value(theta_cos0),
    .sin_value(theta_sin0),
    .out_i(y_xi),
    .out_q(y_xq)
  );

  cpr_rotator u_derotator_y (
    .product_clk(tile_clk),
    .sum_clk(stage_clk[2]),
    .clear(1'b0),
    .in_i(symbol_yi),
    .in_q(symbol_yq),
    .cos_value(theta_cos0),
    .sin_value(theta_sin0),
    .out_i(y_yi),
    .out_q(y_yq)
  );

  // decisions and errors
  cpr_slicer u_slicer_xi (
    .value(y_xi),
    .level(slice_level[0]),
    .error(slice_error[0])
  );

  cpr_slicer u_slicer_xq (
    .value(y_xq),
    .level(slice_level[1]),
    .error(slice_error[1])
  );

  cpr_slicer u_slicer_yi (
    .value(y_yi),
    .level(slice_level[2]),
    .error(slice_error[2])
  );

  cpr_slicer u_slicer_yq (
    .value(y_yq),
    .level(slice_level[3]),
    .error(slice_error[3])
  );

  always_ff @(posedge stage_clk[3]) begin
    level <= slice_level;
    error <= slice_error;
  end

  // hold line from edge 3 to edge 14
  cpr_hold_line u_hold_line (
    .stage_clk(stage_clk[14:3]),
    .symbol({y_xi, y_xq, y_yi, y_yq}),
    .detector_symbol(detector_symbol),
    .search_symbol(search_symbol),
    .final_symbol(final_symbol)
  );

  // phase detectors
  cpr_phase_detector u_phase_detector_x (
    .clk(stage_clk[4]),
    .clear(reset | !valid[3]),
    .value_i(detector_symbol[31:24]),
    .value_q(detector_symbol[23:16]),
    .level_i(level[0]),
    .level_q(level[1]),
    .pd(pd_x)
  );

  cpr_phase_detector u_phase_detector_y (
    .clk(stage_clk[4]),
    .clear(reset | !valid[3]),
    .value_i(detector_symbol[15:8]),
    .value_q(detector_symbol[7:0]),
    .level_i(level[2]),
    .level_q(level[3]),
    .pd(pd_y)
  );

  // error rotator
  cpr_rotator #(
    .INPUT_BITS(7),
    .INVERSE(1'b1)
  ) u_error_rotator_x (
    .product_clk(stage_clk[4]),
    .sum_clk(stage_clk[5]),
    .clear(reset | !valid[4]),
    .in_i(error[0]),
    .in_q(error[1]),
    .cos_value(theta_cos3),
    .sin_value(theta_sin3),
    .out_i(err_xi),
    .out_q(err_xq)
  );

  cpr_rotator #(
    .INPUT_BITS(7),
    .INVERSE(1'b1)
  ) u_error_rotator_y (
    .product_clk(stage_clk[4]),
    .sum_clk(stage_clk[5]),
    .clear(reset | !valid[4]),
    .in_i(error[2]),
    .in_q(error[3]),
    .cos_value(theta_cos3),
    .sin_value(theta_sin3),
    .out_i(err_yi),
    .out_q(err_yq)
  );

  // search candidates
  cpr_candidates u_candidates_x (
    .product_clk(stage_clk[3]),
    .candidate_clk(stage_clk[4]),
    .value_i(y_xi),
    .value_q(y_xq),
    .off_cos(off_cos_q),
    .off_sin(off_sin_q),
    .center_i(search_symbol[31:24]),
    .center_q(search_symbol[23:16]),
    .candidate_i(candidate_xi),
    .candidate_q(candidate_xq)
  );

  cpr_candidates u_candidates_y (
    .product_clk(stage_clk[3]),
    .candidate_clk(stage_clk[4]),
    .value_i(y_yi),
    .value_q(y_yq),
    .off_cos(off_cos_q),
    .off_sin(off_sin_q),
    .center_i(search_symbol[15:8]),
    .center_q(search_symbol[7:0]),
    .candidate_i(candidate_yi),
    .candidate_q(candidate_yq)
  );

  // distances
  for (genvar k = 0; k < TEST_ANGLES; k++) begin : g_distance
    cpr_distance u_distance (
      .slice_clk(stage_clk[5]),
      .sum_clk(stage_clk[6]),
      .clear(reset | !valid[5]),
      .candidate_xi(candidate_xi[8*k+7 -: 8]),
      .candidate_xq(candidate_xq[8*k+7 -: 8]),
      .candidate_yi(candidate_yi[8*k+7 -: 8]),
      .candidate_yq(candidate_yq[8*k+7 -: 8]),
      .distance(distance[DIST_BITS*k+DIST_BITS-1 -: DIST_BITS])
    );
  end

  // final rotation
  cpr_rotator u_final_rotator_x (
    .product_clk(stage_clk[15]),
    .sum_clk(stage_clk[16]),
    .clear(reset | !valid[15]),
    .in_i(final_symbol[31:24]),
    .in_q(final_symbol[23:16]),
    .cos_value(choice_cos_q),
    .sin_value(choice_sin_q),
    .out_i(dm_xi),
    .out_q(dm_xq)
  );

  cpr_rotator u_final_rotator_y (
    .product_clk(stage_clk[15]),
    .sum_clk(stage_clk[16]),
    .clear(reset | !valid[15]),
    .in_i(final_symbol[15:8]),
    .in_q(final_symbol[7:0]),
    .cos_value(choice_cos_q),
    .sin_value(choice_sin_q),
    .out_i(dm_yi),
    .out_q(dm_yq)
  );

endmodule
