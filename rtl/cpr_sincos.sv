module cpr_sincos (
  input  logic        [15:0] phase,
  output logic signed [9:0]  cos_value,
  output logic signed [9:0]  sin_value
);

  logic [15:0] rounded;
  logic [1:0]  quadrant;
  logic [7:0]  index;
  logic [8:0]  rising_index;
  logic [8:0]  falling_index;
  logic [8:0]  rising;
  logic [8:0]  falling;

  // phase to 1024 steps a turn, rounded half up
  assign rounded = phase + 16'd32;
  assign quadrant = rounded[15:14];
  assign index = rounded[13:6];
  assign rising_index = {1'b0, index};
  assign falling_index = 9'd256 - {1'b0, index};

  cpr_sine_table u_rising (
    .index(rising_index),
    .value(rising)
  );

  cpr_sine_table u_falling (
    .index(falling_index),
    .value(falling)
  );

  always_comb begin
    case (quadrant)
      2'd0: begin
        sin_value = $signed({1'b0, rising});
        cos_value = $signed({1'b0, falling});
      end
      2'd1: begin
        sin_value = $signed({1'b0, falling});
        cos_value = -$signed({1'b0, rising});
      end
      2'd2: begin
        sin_value = -$signed({1'b0, rising});
        cos_value = -$signed({1'b0, falling});
      end
      default: begin
        sin_value = -$signed({1'b0, falling});
        cos_value = $signed({1'b0, rising});
      end
    endcase
  end

endmodule
