module cpr_control
  import cpr_pkg::*;
(
  input  logic core_clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic eq_valid,
  input  logic enable,
  input  logic enable_commit,

  output logic rst_q1,
  output logic rst_q2,
  output logic valid_q1,
  output logic gate_q1,
  output logic gate_enable,
  output logic draining,
  output logic err_valid,
  output logic dm_valid
);

  localparam int ERR_EDGE = 5;
  localparam int DM_EDGE = 16;
  localparam logic [4:0] DRAIN_LOAD = 5'(DRAIN_CYCLES);

  // reset registers
  always_ff @(posedge core_clk) begin
    rst_q1 <= !rst_n;
    rst_q2 <= rst_q1;
  end

  // enable delay and input valid
  logic en_d1;
  logic en_d2;

  always_ff @(posedge core_clk) begin
    if (rst_q2) begin
      en_d1 <= 1'b1;
      en_d2 <= 1'b1;
    end else begin
      en_d1 <= enable;
      en_d2 <= en_d1;
    end
  end

  always_ff @(posedge core_clk) begin
    valid_q1 <= eq_valid && en_d2;
  end

  // drain counter and gate enables
  logic [4:0] drain;
  logic       gate_next;

  always_ff @(posedge core_clk) begin
    if (rst_q2 || enable) begin
      drain <= DRAIN_LOAD;
    end else if (drain != 5'd0) begin
      drain <= drain - 5'd1;
    end
  end

  assign draining = drain != 5'd0;
  assign gate_next = rst_q1 || enable || draining || enable_commit;

  always_ff @(posedge core_clk) begin
    gate_q1 <= gate_next;
  end

  // the top gate also stays open through the last rst_q2 cycle, which
  // rst_q1 alone would miss after a reset of a single cycle
  assign gate_enable = gate_next || rst_q2;

  // valid delay line
  logic                valid_q2;
  logic [DM_EDGE:2]    valid_line;

  always_ff @(posedge gated_clk) begin
    if (rst_q2) begin
      valid_q2 <= 1'b0;
      valid_line <= '0;
    end else begin
      valid_q2 <= valid_q1;
      valid_line <= {valid_line[DM_EDGE-1:2], valid_q2};
    end
  end

  assign err_valid = valid_line[ERR_EDGE];
  assign dm_valid = valid_line[DM_EDGE];

endmodule
