module cpr_slicer (
  input  logic signed [7:0] value,
  output logic signed [3:0] level,
  output logic signed [6:0] error
);

  logic signed [8:0] decision;
  logic signed [8:0] difference;

  // level is the decision divided by 10
  always_comb begin
    if (value >= 8'sd60) begin
      level = 4'sd7;
    end else if (value >= 8'sd40) begin
      level = 4'sd5;
    end else if (value >= 8'sd20) begin
      level = 4'sd3;
    end else if (value >= 8'sd0) begin
      level = 4'sd1;
    end else if (value >= -8'sd20) begin
      level = -4'sd1;
    end else if (value >= -8'sd40) begin
      level = -4'sd3;
    end else if (value >= -8'sd60) begin
      level = -4'sd5;
    end else begin
      level = -4'sd7;
    end
  end

  assign decision = level * 9'sd10;
  assign difference = value - decision;
  assign error = difference[6:0];

endmodule
