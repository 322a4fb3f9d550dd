module cpr_detector_level
  import cpr_pkg::*;
(
  input  logic signed [7:0] value_i,
  input  logic signed [7:0] value_q,
  input  logic signed [3:0] slice_i,
  input  logic signed [3:0] slice_q,
  output logic signed [4:0] level_i,
  output logic signed [4:0] level_q
);

  logic signed [15:0] square_i;
  logic signed [15:0] square_q;
  logic [16:0]        radius_squared;
  logic               corner;

  // corner ring
  assign square_i = value_i * value_i;
  assign square_q = value_q * value_q;
  assign radius_squared = {1'b0, square_i} + {1'b0, square_q};
  assign corner = radius_squared >= 17'(CORNER_RING);

  // Outside the ring only the corner points lie, at any phase error, so these take the corner of
  // their quadrant. The slicer's decision there would be wrong beyond about 10 degrees and would
  // give the detector stable points away from the quarter turns.
  always_comb begin
    if (corner) begin
      level_i = value_i[7] ? -5'(CORNER_LEVEL) : 5'(CORNER_LEVEL);
      level_q = value_q[7] ? -5'(CORNER_LEVEL) : 5'(CORNER_LEVEL);
    end else begin
      level_i = slice_i;
      level_q = slice_q;
    end
  end

endmodule
