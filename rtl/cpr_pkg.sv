package cpr_pkg;

  // sizing
  localparam int TEST_ANGLES = 6;
  localparam int ZERO_INDEX = TEST_ANGLES / 2;
  localparam int OFFSET_MAGNITUDES = (ZERO_INDEX > TEST_ANGLES - 1 - ZERO_INDEX) ? ZERO_INDEX : TEST_ANGLES - 1 - ZERO_INDEX;
  localparam int SLOTS = 16;
  localparam int TILE_CHAINS = 3;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = SLOTS * TILE_CHAINS + TOP_CHAINS;

  // widths
  localparam int SYMBOL_BITS = 8;
  localparam int PHASE_BITS = 16;
  localparam int TRIG_BITS = 10;
  localparam int PD_BITS = 12;
  localparam int DIST_BITS = 12;
  localparam int LOOP_BITS = 32;

  // configuration defaults and gain ranges
  localparam int KP_SEL_BITS = 2;
  localparam int KI_SEL_BITS = 3;
  localparam int KP_BASE = 4;
  localparam int KI_BASE = 15;
  localparam logic [KP_SEL_BITS-1:0] KP_SEL_RESET = 2'd2;
  localparam logic [KI_SEL_BITS-1:0] KI_SEL_RESET = 3'd1;
  localparam logic [11:0] SPACING_RESET = 12'd128;
  localparam int DRAIN_CYCLES = 24;

  // phase detector levels outside the corner ring, radius 92
  localparam int CORNER_RING = 8464;
  localparam int CORNER_LEVEL = 12;

  // round to nearest, ties away from zero, then saturate to 8 bits
  function automatic logic signed [7:0] round_sat8(input logic signed [23:0] value, input int shift);
    logic signed [23:0] bias;
    logic signed [23:0] rounded;
    bias = (24'sd1 <<< (shift - 1)) - {23'd0, value[23]};
    rounded = (value + bias) >>> shift;
    if (rounded > 24'sd127) begin
      return 8'sd127;
    end
    if (rounded < -24'sd128) begin
      return -8'sd128;
    end
    return rounded[7:0];
  endfunction

endpackage
