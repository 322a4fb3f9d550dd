module gibli_cpr_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cpr_pkg::*;

  logic                   core_clk;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  scan_shift #(.CHAINS(SCAN_CHAINS)) u_shift (.*);

  // functional inputs float, because shifting must not depend on them
  gibli_cpr dut (
    .core_clk(core_clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
