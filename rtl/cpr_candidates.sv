module cpr_candidates
  import cpr_pkg::*;
(
  input  logic                                   product_clk,
  input  logic                                   candidate_clk,
  input  logic signed [7:0]                      value_i,
  input  logic signed [7:0]                      value_q,
  input  logic [TRIG_BITS*OFFSET_MAGNITUDES-1:0] off_cos,
  input  logic [TRIG_BITS*OFFSET_MAGNITUDES-1:0] off_sin,
  input  logic [7:0]                             center_i,
  input  logic [7:0]                             center_q,
  output logic [8*TEST_ANGLES-1:0]               candidate_i,
  output logic [8*TEST_ANGLES-1:0]               candidate_q
);

  localparam int PRODUCT_BITS = SYMBOL_BITS + TRIG_BITS;

  logic signed [TRIG_BITS-1:0]    cos_value [1:OFFSET_MAGNITUDES];
  logic signed [TRIG_BITS-1:0]    sin_value [1:OFFSET_MAGNITUDES];
  logic signed [PRODUCT_BITS-1:0] i_cos [1:OFFSET_MAGNITUDES];
  logic signed [PRODUCT_BITS-1:0] q_sin [1:OFFSET_MAGNITUDES];
  logic signed [PRODUCT_BITS-1:0] q_cos [1:OFFSET_MAGNITUDES];
  logic signed [PRODUCT_BITS-1:0] i_sin [1:OFFSET_MAGNITUDES];

  for (genvar m = 1; m <= OFFSET_MAGNITUDES; m++) begin : g_offset
    assign cos_value[m] = off_cos[TRIG_BITS*m-1 -: TRIG_BITS];
    assign sin_value[m] = off_sin[TRIG_BITS*m-1 -: TRIG_BITS];
  end

  // products shared by the offsets +m and -m
  always_ff @(posedge product_clk) begin
    for (int m = 1; m <= OFFSET_MAGNITUDES; m++) begin
      i_cos[m] <= value_i * cos_value[m];
      q_sin[m] <= value_q * sin_value[m];
      q_cos[m] <= value_q * cos_value[m];
      i_sin[m] <= value_i * sin_value[m];
    end
  end

  // one candidate per test angle
  for (genvar k = 0; k < TEST_ANGLES; k++) begin : g_angle
    localparam int OFFSET = k - ZERO_INDEX;
    localparam int MAGNITUDE = (OFFSET < 0) ? -OFFSET : OFFSET;

    if (OFFSET == 0) begin : g_center
      assign candidate_i[8*k+7 -: 8] = center_i;
      assign candidate_q[8*k+7 -: 8] = center_q;
    end else begin : g_rotated
      logic signed [23:0] sum_i;
      logic signed [23:0] sum_q;
      logic signed [7:0]  rotated_i;
      logic signed [7:0]  rotated_q;

      if (OFFSET > 0) begin : g_positive
        assign sum_i = i_cos[MAGNITUDE] + q_sin[MAGNITUDE];
        assign sum_q = q_cos[MAGNITUDE] - i_sin[MAGNITUDE];
      end else begin : g_negative
        assign sum_i = i_cos[MAGNITUDE] - q_sin[MAGNITUDE];
        assign sum_q = q_cos[MAGNITUDE] + i_sin[MAGNITUDE];
      end

      always_ff @(posedge candidate_clk) begin
        rotated_i <= round_sat8(sum_i, 9);
        rotated_q <= round_sat8(sum_q, 9);
      end

      assign candidate_i[8*k+7 -: 8] = rotated_i;
      assign candidate_q[8*k+7 -: 8] = rotated_q;
    end
  end

endmodule
