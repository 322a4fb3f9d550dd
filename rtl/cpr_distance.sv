module cpr_distance
  import cpr_pkg::*;
(
  input  logic                 slice_clk,
  input  logic                 sum_clk,
  input  logic                 clear,
  input  logic signed [7:0]    candidate_xi,
  input  logic signed [7:0]    candidate_xq,
  input  logic signed [7:0]    candidate_yi,
  input  logic signed [7:0]    candidate_yq,
  output logic [DIST_BITS-1:0] distance
);

  logic signed [7:0] component [4];
  logic [9:0]        square [4];

  assign component[0] = candidate_xi;
  assign component[1] = candidate_xq;
  assign component[2] = candidate_yi;
  assign component[3] = candidate_yq;

  // slice, then keep the error magnitude clamped to 31
  for (genvar c = 0; c < 4; c++) begin : g_component
    logic signed [3:0] level;
    logic signed [6:0] error;
    logic [6:0]        error_magnitude;
    logic [4:0]        magnitude;

    cpr_slicer u_slicer (
      .value(component[c]),
      .level(level),
      .error(error)
    );

    assign error_magnitude = error[6] ? -error : error;

    always_ff @(posedge slice_clk) begin
      if (error_magnitude > 7'd31) begin
        magnitude <= 5'd31;
      end else begin
        magnitude <= error_magnitude[4:0];
      end
    end

    assign square[c] = magnitude * magnitude;
  end

  // sum of squares
  always_ff @(posedge sum_clk) begin
    if (clear) begin
      distance <= '0;
    end else begin
      distance <= square[0] + square[1] + square[2] + square[3];
    end
  end

endmodule
