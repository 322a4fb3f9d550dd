module cpr_phase_detector
  import cpr_pkg::*;
(
  input  logic                       clk,
  input  logic                       clear,
  input  logic signed [7:0]          value_i,
  input  logic signed [7:0]          value_q,
  input  logic signed [4:0]          level_i,
  input  logic signed [4:0]          level_q,
  output logic signed [PD_BITS-1:0]  pd
);

  logic signed [PD_BITS-1:0] detected;

  // exact in 12 bits, the magnitude never exceeds 1536
  assign detected = value_q * level_i - value_i * level_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      pd <= '0;
    end else begin
      pd <= detected;
    end
  end

endmodule
