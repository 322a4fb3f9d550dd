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
  logic [5:2]   load_clk;
  logic         final_clk;
  logic         detector_clk;
  logic         error_clk;
  logic         distance_clk;
  logic         output_clk;
  logic         offsets_clk;
  logic         theta_clk;
  logic [3:0]   trig_clk;
  logic [3:0]   trig_load;
  logic [4:1]   reset_line;
  logic         flush;
  logic         choice_clk;
  logic         offsets_changed;
  logic         theta_changed;
  logic         choice_changed;

  logic [15:5]                          theta_q;
  logic signed [7:0]                    symbol_xi;
  logic signed [7:0]                    symbol_xq;
  logic signed [7:0]                    symbol_yi;
  logic signed [7:0]                    symbol_yq;
  logic signed [TRIG_BITS-1:0]          theta_cos;
  logic signed [TRIG_BITS-1:0]          theta_sin;
  logic [3:0][TRIG_BITS-1:0]            cos_line;
  logic [3:0][TRIG_BITS-1:0]            sin_line;

  logic signed [7:0]                    y_xi;
  logic signed [7:0]                    y_xq;
  logic signed [7:0]                    y_yi;
  logic signed [7:0]                    y_yq;
  logic signed [3:0]                    slice_level [4];
  logic signed [6:0]                    slice_error [4];
  logic signed [4:0]                    detector_level [4];
  logic signed [4:0]                    level [4];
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

  // Stage gates. A register loads only as a valid enters its stage, since what it would take as the
  // valid leaves is never read. The output registers and the phase detectors load as a valid
  // enters or leaves, so that they clear behind the last valid.
  for (genvar stage = 2; stage <= 5; stage++) begin : g_load_gate
    cpr_clock_gate u_gate (
      .clk(tile_clk),
      .enable(valid[stage-1] | reset),
      .test_enable(scan_en),
      .gated_clk(load_clk[stage])
    );
  end

  cpr_clock_gate u_final_gate (
    .clk(tile_clk),
    .enable(valid[14] | reset),
    .test_enable(scan_en),
    .gated_clk(final_clk)
  );

  cpr_clock_gate u_detector_gate (
    .clk(tile_clk),
    .enable(valid[3] | valid[4] | reset),
    .test_enable(scan_en),
    .gated_clk(detector_clk)
  );

  cpr_clock_gate u_error_gate (
    .clk(tile_clk),
    .enable(valid[4] | valid[5] | reset),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  cpr_clock_gate u_distance_gate (
    .clk(tile_clk),
    .enable(valid[5] | valid[6] | reset),
    .test_enable(scan_en),
    .gated_clk(distance_clk)
  );

  cpr_clock_gate u_output_gate (
    .clk(tile_clk),
    .enable(valid[15] | valid[16] | reset),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // The offsets come from configuration, and the loop's phase and the search's choice hold still
  // for long runs at full load, so their registers load only a value that differs from the one held.
  // The five low bits of theta never reach the table, so they are neither held nor compared.
  assign offsets_changed = {off_cos, off_sin} != {off_cos_q, off_sin_q};
  assign theta_changed = theta[15:5] != theta_q;
  assign choice_changed = {choice_cos, choice_sin} != {choice_cos_q, choice_sin_q};

  cpr_clock_gate u_offsets_gate (
    .clk(tile_clk),
    .enable((valid[1] & offsets_changed) | reset),
    .test_enable(scan_en),
    .gated_clk(offsets_clk)
  );

  cpr_clock_gate u_theta_gate (
    .clk(tile_clk),
    .enable(theta_changed | reset),
    .test_enable(scan_en),
    .gated_clk(theta_clk)
  );

  cpr_clock_gate u_choice_gate (
    .clk(tile_clk),
    .enable((valid[13] & choice_changed) | reset),
    .test_enable(scan_en),
    .gated_clk(choice_clk)
  );

  // input registers
  // edges -1 to 1 run on the root gate alone, because in_valid arrives a cycle after its symbol
  always_ff @(posedge theta_clk) begin
    theta_q <= theta[15:5];
  end

  always_ff @(posedge tile_clk) begin
    symbol_xi <= sym_xi;
    symbol_xq <= sym_xq;
    symbol_yi <= sym_yi;
    symbol_yq <= sym_yq;
  end

  always_ff @(posedge offsets_clk) begin
    off_cos_q <= off_cos;
    off_sin_q <= off_sin;
  end

  always_ff @(posedge choice_clk) begin
    choice_cos_q <= choice_cos;
    choice_sin_q <= choice_sin;
  end

  // sine and cosine of theta, kept for the error rotator
  cpr_sincos u_sincos (
    .phase({theta_q, 5'b0}),
    .cos_value(theta_cos),
    .sin_value(theta_sin)
  );

  // (c, s) of edges 0 to 3, each register behind a gate of its own. The gates stay open for four
  // clocks after the reset, so that a short reset still fills the chain from theta and no register
  // is left holding an unknown that a change gate would keep.
  always_ff @(posedge tile_clk) begin
    if (reset) begin
      reset_line <= '1;
    end else begin
      reset_line <= {reset_line[3:1], 1'b0};
    end
  end

  assign flush = reset | reset_line[4];
  assign trig_load = {valid[2], valid[1], 2'b11};

  for (genvar step = 0; step <= 3; step++) begin : g_trig
    logic signed [TRIG_BITS-1:0] next_cos;
    logic signed [TRIG_BITS-1:0] next_sin;
    logic                        changed;

    if (step == 0) begin : g_first
      assign next_cos = theta_cos;
      assign next_sin = theta_sin;
    end else begin : g_later
      assign next_cos = cos_line[step-1];
      assign next_sin = sin_line[step-1];
    end

    assign changed = {next_cos, next_sin} != {cos_line[step], sin_line[step]};

    cpr_clock_gate u_gate (
      .clk(tile_clk),
      .enable((trig_load[step] & changed) | flush),
      .test_enable(scan_en),
      .gated_clk(trig_clk[step])
    );

    always_ff @(posedge trig_clk[step]) begin
      cos_line[step] <= next_cos;
      sin_line[step] <= next_sin;
    end
  end

  // derotator
  cpr_rotator u_derotator_x (
    .product_clk(tile_clk),
    .sum_clk(load_clk[2]),
    .clear(1'b0),
    .in_i(symbol_xi),
    .in_q(symbol_xq),
    .cos_value(cos_line[0]),
    .sin_value(sin_line[0]),
    .out_i(y_xi),
    .out_q(y_xq)
  );

  cpr_rotator u_derotator_y (
    .product_clk(tile_clk),
    .sum_clk(load_clk[2]),
    .clear(1'b0),
    .in_i(symbol_yi),
    .in_q(symbol_yq),
    .cos_value(cos_line[0]),
    .sin_value(sin_line[0]),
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

  cpr_detector_level u_detector_level_x (
    .value_i(y_xi),
    .value_q(y_xq),
    .slice_i(slice_level[0]),
    .slice_q(slice_level[1]),
    .level_i(detector_level[0]),
    .level_q(detector_level[1])
  );

  cpr_detector_level u_detector_level_y (
    .value_i(y_yi),
    .value_q(y_yq),
    .slice_i(slice_level[2]),
    .slice_q(slice_level[3]),
    .level_i(detector_level[2]),
    .level_q(detector_level[3])
  );

  always_ff @(posedge load_clk[3]) begin
    level <= detector_level;
    error <= slice_error;
  end

  // hold line from edge 3 to edge 14
  cpr_hold_line u_hold_line (
    .clk(tile_clk),
    .reset(reset),
    .test_enable(scan_en),
    .stage_clk(load_clk[4:3]),
    .write(valid[4]),
    .symbol({y_xi, y_xq, y_yi, y_yq}),
    .detector_symbol(detector_symbol),
    .search_symbol(search_symbol),
    .final_symbol(final_symbol)
  );

  // phase detectors
  cpr_phase_detector u_phase_detector_x (
    .clk(detector_clk),
    .clear(reset | !valid[3]),
    .value_i(detector_symbol[31:24]),
    .value_q(detector_symbol[23:16]),
    .level_i(level[0]),
    .level_q(level[1]),
    .pd(pd_x)
  );

  cpr_phase_detector u_phase_detector_y (
    .clk(detector_clk),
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
    .product_clk(load_clk[4]),
    .sum_clk(error_clk),
    .clear(reset | !valid[4]),
    .in_i(error[0]),
    .in_q(error[1]),
    .cos_value(cos_line[3]),
    .sin_value(sin_line[3]),
    .out_i(err_xi),
    .out_q(err_xq)
  );

  cpr_rotator #(
    .INPUT_BITS(7),
    .INVERSE(1'b1)
  ) u_error_rotator_y (
    .product_clk(load_clk[4]),
    .sum_clk(error_clk),
    .clear(reset | !valid[4]),
    .in_i(error[2]),
    .in_q(error[3]),
    .cos_value(cos_line[3]),
    .sin_value(sin_line[3]),
    .out_i(err_yi),
    .out_q(err_yq)
  );

  // search candidates
  cpr_candidates u_candidates_x (
    .product_clk(load_clk[3]),
    .candidate_clk(load_clk[4]),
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
    .product_clk(load_clk[3]),
    .candidate_clk(load_clk[4]),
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
      .slice_clk(load_clk[5]),
      .sum_clk(distance_clk),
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
    .product_clk(final_clk),
    .sum_clk(output_clk),
    .clear(reset | !valid[15]),
    .in_i(final_symbol[31:24]),
    .in_q(final_symbol[23:16]),
    .cos_value(choice_cos_q),
    .sin_value(choice_sin_q),
    .out_i(dm_xi),
    .out_q(dm_xq)
  );

  cpr_rotator u_final_rotator_y (
    .product_clk(final_clk),
    .sum_clk(output_clk),
    .clear(reset | !valid[15]),
    .in_i(final_symbol[15:8]),
    .in_q(final_symbol[7:0]),
    .cos_value(choice_cos_q),
    .sin_value(choice_sin_q),
    .out_i(dm_yi),
    .out_q(dm_yq)
  );

endmodule
