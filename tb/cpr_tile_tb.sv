module cpr_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cpr_pkg::*;
  import cpr_bench_pkg::*;

  logic                   core_clk = 1'b0;
  logic                   rst_n;
  logic                   clk_en;
  logic                   in_valid;
  logic [7:0]             sym_xi;
  logic [7:0]             sym_xq;
  logic [7:0]             sym_yi;
  logic [7:0]             sym_yq;
  logic [15:0]            theta;
  logic [OFFSET_BITS-1:0] off_cos;
  logic [OFFSET_BITS-1:0] off_sin;
  logic [9:0]             choice_cos;
  logic [9:0]             choice_sin;
  logic [11:0]            pd_x;
  logic [11:0]            pd_y;
  logic [DIST_WIDTH-1:0]  distance;
  logic [7:0]             err_xi;
  logic [7:0]             err_xq;
  logic [7:0]             err_yi;
  logic [7:0]             err_yq;
  logic [7:0]             dm_xi;
  logic [7:0]             dm_xq;
  logic [7:0]             dm_yi;
  logic [7:0]             dm_yq;
  logic                   scan_en = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  cpr_tile dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .clk_en    (clk_en),
    .in_valid  (in_valid),
    .sym_xi    (sym_xi),
    .sym_xq    (sym_xq),
    .sym_yi    (sym_yi),
    .sym_yq    (sym_yq),
    .err_xi    (err_xi),
    .err_xq    (err_xq),
    .err_yi    (err_yi),
    .err_yq    (err_yq),
    .dm_xi     (dm_xi),
    .dm_xq     (dm_xq),
    .dm_yi     (dm_yi),
    .dm_yq     (dm_yq),
    .theta     (theta),
    .off_cos   (off_cos),
    .off_sin   (off_sin),
    .choice_cos(choice_cos),
    .choice_sin(choice_sin),
    .pd_x      (pd_x),
    .pd_y      (pd_y),
    .distance  (distance),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  string case_name;
  real   period_ns;
  int    cycles;
  int    mismatches;
  int    problems;

  task automatic drive(input int cycle);
    {rst_n, clk_en, in_valid, sym_xi, sym_xq, sym_yi, sym_yq, theta, off_cos, off_sin, choice_cos, choice_sin} = stim_rows[cycle][$bits(tile_stimulus_t)-1:0];
  endtask

  task automatic compare(input int cycle);
    tile_expected_t row;
    row = exp_rows[cycle][$bits(tile_expected_t)-1:0];
    if (row.check) begin
      compare_port(cycle, "pd_x", 128'(pd_x), 128'(row.pd_x), PD_BITS, PD_BITS, mismatches);
      compare_port(cycle, "pd_y", 128'(pd_y), 128'(row.pd_y), PD_BITS, PD_BITS, mismatches);
      compare_port(cycle, "distance", 128'(distance), 128'(row.distance), DIST_WIDTH, DIST_BITS, mismatches);
      compare_port(cycle, "err_xi", 128'(err_xi), 128'(row.err_xi), 8, 8, mismatches);
      compare_port(cycle, "err_xq", 128'(err_xq), 128'(row.err_xq), 8, 8, mismatches);
      compare_port(cycle, "err_yi", 128'(err_yi), 128'(row.err_yi), 8, 8, mismatches);
      compare_port(cycle, "err_yq", 128'(err_yq), 128'(row.err_yq), 8, 8, mismatches);
      compare_port(cycle, "dm_xi", 128'(dm_xi), 128'(row.dm_xi), 8, 8, mismatches);
      compare_port(cycle, "dm_xq", 128'(dm_xq), 128'(row.dm_xq), 8, 8, mismatches);
      compare_port(cycle, "dm_yi", 128'(dm_yi), 128'(row.dm_yi), 8, 8, mismatches);
      compare_port(cycle, "dm_yq", 128'(dm_yq), 128'(row.dm_yq), 8, 8, mismatches);
    end
  endtask

  initial begin : watchdog
    real limit_ns;
    limit_ns = (MAX_ROWS + WATCHDOG_MARGIN) * period_from_plusargs();
    #(limit_ns * 1ns);
    $display("watchdog: no verdict after %0.1f ns", limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : run
    mismatches = 0;
    problems = 0;
    period_ns = period_from_plusargs();
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("no +case=NAME given");
      problems++;
    end else begin
      cycles = read_case(case_name, $bits(tile_stimulus_t), $bits(tile_expected_t));
      if (cycles == 0) begin
        problems++;
      end
    end

    // stimulus half a period ahead of each rising edge, outputs checked at the falling edge
    if (cycles > 0) begin
      drive(1);
      for (int cycle = 1; cycle <= cycles; cycle++) begin
        #(period_ns / 2.0 * 1ns);
        core_clk = 1'b1;
        #(period_ns / 2.0 * 1ns);
        core_clk = 1'b0;
        compare(cycle);
        if (cycle < cycles) begin
          drive(cycle + 1);
        end
      end
    end

    if (mismatches > PRINT_LIMIT) begin
      $display("%0d further differences not printed", mismatches - PRINT_LIMIT);
    end
    if (mismatches > 0 || problems > 0) begin
      if (cycles > 0) begin
        $display("case %s: %0d differences in %0d cycles", case_name, mismatches, cycles);
      end
      $display("BENCH FAIL");
    end else begin
      $display("case %s: %0d cycles compared", case_name, cycles);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
