module cpr_search
  import cpr_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic [11:0]                               spacing,
  input  logic [SLOTS*TEST_ANGLES*DIST_BITS-1:0]    distance,
  output logic [TRIG_BITS-1:0]                      choice_cos,
  output logic [TRIG_BITS-1:0]                      choice_sin
);

  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = SLOTS / GROUPS;
  localparam int GROUP_BITS = DIST_BITS + $clog2(GROUP_SIZE);
  localparam int BLOCK_BITS = GROUP_BITS + $clog2(GROUPS);
  localparam int WINDOW_BITS = BLOCK_BITS + 2;
  localparam int SPACING_DELAY = 11;
  localparam logic [TRIG_BITS-1:0] UNIT_COS = 10'd511;

  // lower rank wins a tie: zero offset, then smaller magnitude, then lower index
  function automatic int tie_rank(input int angle);
    int offset;
    offset = angle - ZERO_INDEX;
    if (offset < 0) begin
      offset = -offset;
    end
    return offset * TEST_ANGLES + angle;
  endfunction

  // distance input registers
  logic [SLOTS*TEST_ANGLES*DIST_BITS-1:0] distance_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      distance_q <= '0;
    end else begin
      distance_q <= distance;
    end
  end

  // block sums
  logic [GROUP_BITS-1:0] group_next [TEST_ANGLES][GROUPS];
  logic [GROUP_BITS-1:0] group_q [TEST_ANGLES][GROUPS];
  logic [BLOCK_BITS-1:0] block_next [TEST_ANGLES];
  logic [BLOCK_BITS-1:0] block_q [TEST_ANGLES];

  always_comb begin
    for (int angle = 0; angle < TEST_ANGLES; angle++) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_next[angle][group] = '0;
        for (int index = 0; index < GROUP_SIZE; index++) begin
          group_next[angle][group] += GROUP_BITS'(distance_q[((group*GROUP_SIZE+index)*TEST_ANGLES+angle)*DIST_BITS +: DIST_BITS]);
        end
      end
    end
  end

  always_comb begin
    for (int angle = 0; angle < TEST_ANGLES; angle++) begin
      block_next[angle] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        block_next[angle] += BLOCK_BITS'(group_q[angle][group]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int angle = 0; angle < TEST_ANGLES; angle++) begin
      if (rst) begin
        block_q[angle] <= '0;
      end else begin
        block_q[angle] <= block_next[angle];
      end
      for (int group = 0; group < GROUPS; group++) begin
        if (rst) begin
          group_q[angle][group] <= '0;
        end else begin
          group_q[angle][group] <= group_next[angle][group];
        end
      end
    end
  end

  // window of three blocks
  logic [BLOCK_BITS-1:0]  block_d1 [TEST_ANGLES];
  logic [BLOCK_BITS-1:0]  block_d2 [TEST_ANGLES];
  logic [WINDOW_BITS-1:0] window_q [TEST_ANGLES];

  always_ff @(posedge clk) begin
    for (int angle = 0; angle < TEST_ANGLES; angle++) begin
      if (rst) begin
        block_d1[angle] <= '0;
        block_d2[angle] <= '0;
        window_q[angle] <= '0;
      end else begin
        block_d1[angle] <= block_q[angle];
        block_d2[angle] <= block_d1[angle];
        window_q[angle] <= WINDOW_BITS'(block_q[angle]) + WINDOW_BITS'(block_d1[angle]) + WINDOW_BITS'(block_d2[angle]);
      end
    end
  end

  // minimum select
  logic [TEST_ANGLES-1:0] select_next;
  logic [TEST_ANGLES-1:0] select_q;

  always_comb begin
    for (int angle = 0; angle < TEST_ANGLES; angle++) begin
      select_next[angle] = 1'b1;
      for (int other = 0; other < TEST_ANGLES; other++) begin
        if (other != angle) begin
          if (tie_rank(angle) < tie_rank(other)) begin
            select_next[angle] &= window_q[angle] <= window_q[other];
          end else begin
            select_next[angle] &= window_q[angle] < window_q[other];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_q <= TEST_ANGLES'(1) << ZERO_INDEX;
    end else begin
      select_q <= select_next;
    end
  end

  // spacing delay line, so each block meets the spacing its candidates used
  logic [11:0] spacing_line [1:SPACING_DELAY];

  always_ff @(posedge clk) begin
    spacing_line[1] <= spacing;
    for (int stage = 2; stage <= SPACING_DELAY; stage++) begin
      spacing_line[stage] <= spacing_line[stage-1];
    end
  end

  // offset sine and cosine of the block, beside the select register
  logic [TRIG_BITS-1:0] offset_cos_q [1:OFFSET_MAGNITUDES];
  logic [TRIG_BITS-1:0] offset_sin_q [1:OFFSET_MAGNITUDES];
  logic [TRIG_BITS-1:0] offset_sin_negated_q [1:OFFSET_MAGNITUDES];

  for (genvar m = 1; m <= OFFSET_MAGNITUDES; m++) begin : g_magnitude
    logic [PHASE_BITS-1:0] phase;
    logic [TRIG_BITS-1:0]  cos_value;
    logic [TRIG_BITS-1:0]  sin_value;

    assign phase = PHASE_BITS'(m * spacing_line[SPACING_DELAY]);

    cpr_sincos u_sincos (
      .phase(phase),
      .cos_value(cos_value),
      .sin_value(sin_value)
    );

    always_ff @(posedge clk) begin
      offset_cos_q[m] <= cos_value;
      offset_sin_q[m] <= sin_value;
      offset_sin_negated_q[m] <= -sin_value;
    end
  end

  // choice output register
  logic [TRIG_BITS-1:0] choice_cos_next;
  logic [TRIG_BITS-1:0] choice_sin_next;

  always_comb begin
    choice_cos_next = '0;
    choice_sin_next = '0;
    for (int angle = 0; angle < TEST_ANGLES; angle++) begin
      if (angle == ZERO_INDEX) begin
        choice_cos_next |= {TRIG_BITS{select_q[angle]}} & UNIT_COS;
      end else if (angle > ZERO_INDEX) begin
        choice_cos_next |= {TRIG_BITS{select_q[angle]}} & offset_cos_q[angle-ZERO_INDEX];
        choice_sin_next |= {TRIG_BITS{select_q[angle]}} & offset_sin_q[angle-ZERO_INDEX];
      end else begin
        choice_cos_next |= {TRIG_BITS{select_q[angle]}} & offset_cos_q[ZERO_INDEX-angle];
        choice_sin_next |= {TRIG_BITS{select_q[angle]}} & offset_sin_negated_q[ZERO_INDEX-angle];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      choice_cos <= UNIT_COS;
      choice_sin <= '0;
    end else begin
      choice_cos <= choice_cos_next;
      choice_sin <= choice_sin_next;
    end
  end

endmodule
