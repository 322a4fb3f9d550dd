module cpr_loop
  import cpr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          clear,
  input  logic                          hold,
  input  logic [KP_SEL_BITS-1:0]        kp_sel_next,
  input  logic [KI_SEL_BITS-1:0]        ki_sel_next,
  input  logic [KI_SEL_BITS-1:0]        ki_sel,
  input  logic [SLOTS*PD_BITS-1:0]      pd_x,
  input  logic [SLOTS*PD_BITS-1:0]      pd_y,
  output logic [SLOTS*PHASE_BITS-1:0]   theta
);

  localparam int DETECTORS = 2 * SLOTS;
  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = DETECTORS / GROUPS;
  localparam int GROUP_BITS = PD_BITS + $clog2(GROUP_SIZE);
  localparam int SUM_BITS = GROUP_BITS + $clog2(GROUPS);
  localparam int PROPORTIONAL_BITS = SUM_BITS + 16 - KP_BASE;
  localparam int LAST_EXACT_KI_SEL = 16 - KI_BASE;
  localparam int EXACT_SHIFT = 16 - KI_BASE;
  localparam logic [LOOP_BITS-1:0] THETA_ROUNDING = LOOP_BITS'(1) << 15;

  // detector input registers
  logic [DETECTORS*PD_BITS-1:0] detector_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      detector_q <= '0;
    end else begin
      detector_q <= {pd_y, pd_x};
    end
  end

  // first summing stage
  logic signed [GROUP_BITS-1:0] group_next [GROUPS];
  logic signed [GROUP_BITS-1:0] group_q [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_next[group] = '0;
      for (int index = 0; index < GROUP_SIZE; index++) begin
        group_next[group] += GROUP_BITS'($signed(detector_q[(group*GROUP_SIZE+index)*PD_BITS +: PD_BITS]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (rst) begin
        group_q[group] <= '0;
      end else begin
        group_q[group] <= group_next[group];
      end
    end
  end

  // second summing stage
  // the proportional shift and the integral rounding bias belong to the
  // update one edge later, so they use the gains loaded at this edge
  logic [3:0]                          round_shift;
  logic signed [SUM_BITS:0]            bias_up;
  logic signed [SUM_BITS:0]            bias_down;
  logic signed [SUM_BITS:0]            loop_sum;
  logic signed [SUM_BITS:0]            rounded_up;
  logic signed [SUM_BITS:0]            rounded_down;
  logic signed [PROPORTIONAL_BITS-1:0] proportional_q;
  logic signed [SUM_BITS:0]            rounded_q;

  assign round_shift = 4'(ki_sel_next) - 4'(LAST_EXACT_KI_SEL);

  always_comb begin
    bias_up = '0;
    bias_down = '0;
    if (4'(ki_sel_next) > 4'(LAST_EXACT_KI_SEL)) begin
      bias_up = (SUM_BITS+1)'(1) <<< (round_shift - 4'd1);
      bias_down = bias_up - (SUM_BITS+1)'(1);
    end
  end

  // both biased sums are formed beside the plain one, and its sign picks the
  // one that rounds ties away from zero
  always_comb begin
    loop_sum = '0;
    rounded_up = bias_up;
    rounded_down = bias_down;
    for (int group = 0; group < GROUPS; group++) begin
      loop_sum += (SUM_BITS+1)'(group_q[group]);
      rounded_up += (SUM_BITS+1)'(group_q[group]);
      rounded_down += (SUM_BITS+1)'(group_q[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      proportional_q <= '0;
      rounded_q <= '0;
    end else begin
      proportional_q <= PROPORTIONAL_BITS'(loop_sum) <<< (4'(16 - KP_BASE) - 4'(kp_sel_next));
      rounded_q <= loop_sum[SUM_BITS] ? rounded_down : rounded_up;
    end
  end

  // loop update
  // phase holds the loop phase plus the 2^15 rounding offset of theta, so the
  // slot adders need no constant; a held integrator keeps its frequency and the
  // clear still wins over the hold
  logic signed [SUM_BITS+EXACT_SHIFT:0] integral_wide;
  logic [LOOP_BITS-1:0]       integral;
  logic [LOOP_BITS-1:0]       phase;
  logic [LOOP_BITS-1:0]       frequency;

  assign integral_wide = $signed({rounded_q, EXACT_SHIFT'(0)}) >>> ki_sel;
  assign integral = LOOP_BITS'(integral_wide);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      phase <= THETA_ROUNDING;
      frequency <= '0;
    end else begin
      phase <= phase + (frequency << 4) + LOOP_BITS'(proportional_q);
      frequency <= hold ? frequency : frequency + integral;
    end
  end

  // slot phase output registers
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [LOOP_BITS-1:0]  slot_phase;
    logic [PHASE_BITS-1:0] theta_q;

    assign slot_phase = phase + LOOP_BITS'(slot) * frequency;

    always_ff @(posedge clk) begin
      if (rst) begin
        theta_q <= '0;
      end else begin
        theta_q <= slot_phase[LOOP_BITS-1 -: PHASE_BITS];
      end
    end

    assign theta[slot*PHASE_BITS +: PHASE_BITS] = theta_q;
  end

endmodule
