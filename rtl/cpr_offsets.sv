module cpr_offsets
  import cpr_pkg::*;
(
  input  logic                                   core_clk,
  input  logic [11:0]                            spacing,
  output logic [TRIG_BITS*OFFSET_MAGNITUDES-1:0] off_cos,
  output logic [TRIG_BITS*OFFSET_MAGNITUDES-1:0] off_sin
);

  for (genvar m = 1; m <= OFFSET_MAGNITUDES; m++) begin : g_magnitude
    logic [PHASE_BITS-1:0] phase;
    logic [TRIG_BITS-1:0]  cos_value;
    logic [TRIG_BITS-1:0]  sin_value;
    logic [TRIG_BITS-1:0]  cos_q;
    logic [TRIG_BITS-1:0]  sin_q;

    assign phase = PHASE_BITS'(m * spacing);

    cpr_sincos u_sincos (
      .phase(phase),
      .cos_value(cos_value),
      .sin_value(sin_value)
    );

    always_ff @(posedge core_clk) begin
      cos_q <= cos_value;
      sin_q <= sin_value;
    end

    assign off_cos[TRIG_BITS*m-1 -: TRIG_BITS] = cos_q;
    assign off_sin[TRIG_BITS*m-1 -: TRIG_BITS] = sin_q;
  end

endmodule
