module cpr_rotator
  import cpr_pkg::*;
#(
  parameter int INPUT_BITS = SYMBOL_BITS,
  parameter bit INVERSE = 1'b0
) (
  input  logic                         product_clk,
  input  logic                         sum_clk,
  input  logic                         clear,
  input  logic signed [INPUT_BITS-1:0] in_i,
  input  logic signed [INPUT_BITS-1:0] in_q,
  input  logic signed [TRIG_BITS-1:0]  cos_value,
  input  logic signed [TRIG_BITS-1:0]  sin_value,
  output logic signed [7:0]            out_i,
  output logic signed [7:0]            out_q
);

  localparam int PRODUCT_BITS = INPUT_BITS + TRIG_BITS;

  logic signed [PRODUCT_BITS-1:0] i_cos;
  logic signed [PRODUCT_BITS-1:0] q_sin;
  logic signed [PRODUCT_BITS-1:0] q_cos;
  logic signed [PRODUCT_BITS-1:0] i_sin;
  logic signed [23:0]             sum_i;
  logic signed [23:0]             sum_q;

  // products
  always_ff @(posedge product_clk) begin
    i_cos <= in_i * cos_value;
    q_sin <= in_q * sin_value;
    q_cos <= in_q * cos_value;
    i_sin <= in_i * sin_value;
  end

  // inverse turns by +angle, so only the signs of the sine terms change
  if (INVERSE) begin : g_inverse
    assign sum_i = i_cos - q_sin;
    assign sum_q = q_cos + i_sin;
  end else begin : g_forward
    assign sum_i = i_cos + q_sin;
    assign sum_q = q_cos - i_sin;
  end

  // rounded sums
  always_ff @(posedge sum_clk) begin
    if (clear) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= round_sat8(sum_i, 9);
      out_q <= round_sat8(sum_q, 9);
    end
  end

endmodule
