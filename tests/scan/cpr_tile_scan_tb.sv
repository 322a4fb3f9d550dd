module cpr_tile_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cpr_pkg::*;

  logic                   core_clk;
  logic                   scan_en;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;

  scan_shift #(.CHAINS(TILE_CHAINS)) u_shift (.*);

  // functional inputs float, because shifting must not depend on them
  cpr_tile dut (
    .core_clk(core_clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
