module scan_shift #(
  parameter int CHAINS = 3,
  parameter int MAX_LENGTH = 1000
) (
  output logic              core_clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MARGIN = 64;
  localparam int HALF = MAX_LENGTH + MARGIN;

  logic [CHAINS-1:0] pattern [HALF];
  real period_ns;

  // a random pattern, then its complement, so that every flop holds both values
  // and a chain stuck at either level or inverting once too often shows
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    for (int cycle = 0; cycle < HALF; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = 1'($urandom);
      end
    end

    core_clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    $display("SCAN CHAINS %0d CYCLES %0d", CHAINS, 2 * HALF);

    // scan_in set half a period ahead of each rising edge, scan_out read at the falling edge
    for (int cycle = 0; cycle < 2 * HALF; cycle++) begin
      scan_in = cycle < HALF ? pattern[cycle] : ~pattern[cycle - HALF];
      #(period_ns / 2.0 * 1ns);
      core_clk = 1'b1;
      #(period_ns / 2.0 * 1ns);
      core_clk = 1'b0;
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SCAN END");
    $finish;
  end

endmodule
