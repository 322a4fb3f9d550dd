module gibli_cpr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cpr_pkg::*;
  import cpr_bench_pkg::*;

  localparam int ERROR_RETURN_LIMIT = 9;
  localparam int LOOP_DELAY_LIMIT = 13;

  logic                   core_clk = 1'b0;
  logic                   rst_n;
  logic                   eq_valid;
  logic [127:0]           eq_xi;
  logic [127:0]           eq_xq;
  logic [127:0]           eq_yi;
  logic [127:0]           eq_yq;
  logic                   err_valid;
  logic [127:0]           err_xi;
  logic [127:0]           err_xq;
  logic [127:0]           err_yi;
  logic [127:0]           err_yq;
  logic                   dm_valid;
  logic [127:0]           dm_xi;
  logic [127:0]           dm_xq;
  logic [127:0]           dm_yi;
  logic [127:0]           dm_yq;
  logic                   cfg_in_valid;
  logic [7:0]             cfg_in_data;
  logic                   sync_in;
  logic                   cfg_out_valid;
  logic [7:0]             cfg_out_data;
  logic                   sync_out;
  logic [1:0]             cfg_id;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  gibli_cpr dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .eq_valid     (eq_valid),
    .eq_xi        (eq_xi),
    .eq_xq        (eq_xq),
    .eq_yi        (eq_yi),
    .eq_yq        (eq_yq),
    .err_valid    (err_valid),
    .err_xi       (err_xi),
    .err_xq       (err_xq),
    .err_yi       (err_yi),
    .err_yq       (err_yq),
    .dm_valid     (dm_valid),
    .dm_xi        (dm_xi),
    .dm_xq        (dm_xq),
    .dm_yi        (dm_yi),
    .dm_yq        (dm_yq),
    .cfg_in_valid (cfg_in_valid),
    .cfg_in_data  (cfg_in_data),
    .sync_in      (sync_in),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data (cfg_out_data),
    .sync_out     (sync_out),
    .cfg_id       (cfg_id),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // checks of the top's control
  // sign-off refuses a bench that binds into the design, so the bind is compiled
  // only with GIBLI_CPR_CONTROL_CHECKS, which the RTL runs of make control-checks
  // define. u_config is found upward from the control, in gibli_cpr.
`ifdef GIBLI_CPR_CONTROL_CHECKS
  bind cpr_control gibli_cpr_control_checks u_checks (
    .core_clk        (core_clk),
    .rst_q2          (rst_q2),
    .enable          (enable),
    .enable_requested(u_config.enable_requested),
    .gate_q1         (gate_q1)
  );
`endif

  string case_name;
  real   period_ns;
  int    cycles;
  int    mismatches;
  int    problems;

  // port outputs after each edge once the reset has acted, for the measurements
  logic err_valid_seen [0:MAX_ROWS];
  logic dm_valid_seen [0:MAX_ROWS];

  // loop delay: rows of the first change of the errors and of the change after it
  logic         error_seen;
  logic [511:0] error_last;
  int           step_row;
  int           correction_row;

  task automatic drive(input int cycle);
    {rst_n, eq_valid, eq_xi, eq_xq, eq_yi, eq_yq, cfg_in_valid, cfg_in_data, sync_in, cfg_id} = block_stimulus(cycle);
  endtask

  task automatic compare(input int cycle);
    block_expected_t row;
    row = block_expected(cycle);
    if (row.check) begin
      err_valid_seen[cycle] = err_valid;
      dm_valid_seen[cycle] = dm_valid;
      if (err_valid === 1'b1) begin
        if (error_seen && {err_xi, err_xq, err_yi, err_yq} !== error_last) begin
          if (step_row == 0) begin
            step_row = cycle;
          end else if (correction_row == 0) begin
            correction_row = cycle;
          end
        end
        error_seen = 1'b1;
        error_last = {err_xi, err_xq, err_yi, err_yq};
      end
      compare_port(cycle, "err_valid", 128'(err_valid), 128'(row.err_valid), 1, 1, mismatches);
      compare_port(cycle, "err_xi", err_xi, row.err_xi, 128, 8, mismatches);
      compare_port(cycle, "err_xq", err_xq, row.err_xq, 128, 8, mismatches);
      compare_port(cycle, "err_yi", err_yi, row.err_yi, 128, 8, mismatches);
      compare_port(cycle, "err_yq", err_yq, row.err_yq, 128, 8, mismatches);
      compare_port(cycle, "dm_valid", 128'(dm_valid), 128'(row.dm_valid), 1, 1, mismatches);
      compare_port(cycle, "dm_xi", dm_xi, row.dm_xi, 128, 8, mismatches);
      compare_port(cycle, "dm_xq", dm_xq, row.dm_xq, 128, 8, mismatches);
      compare_port(cycle, "dm_yi", dm_yi, row.dm_yi, 128, 8, mismatches);
      compare_port(cycle, "dm_yq", dm_yq, row.dm_yq, 128, 8, mismatches);
      compare_port(cycle, "cfg_out_valid", 128'(cfg_out_valid), 128'(row.cfg_out_valid), 1, 1, mismatches);
      compare_port(cycle, "cfg_out_data", 128'(cfg_out_data), 128'(row.cfg_out_data), 8, 8, mismatches);
      compare_port(cycle, "sync_out", 128'(sync_out), 128'(row.sync_out), 1, 1, mismatches);
    end
  endtask

  // case files
  task automatic load_case();
    for (int row = 0; row <= MAX_ROWS; row++) begin
      err_valid_seen[row] = 1'b0;
      dm_valid_seen[row] = 1'b0;
    end
    cycles = read_case(case_name, $bits(block_stimulus_t), $bits(block_expected_t));
    if (cycles == 0) begin
      problems++;
    end
  endtask

  function automatic logic stim_rst_n(input int cycle);
    block_stimulus_t row;
    if (cycle < 1 || cycle > cycles) begin
      return 1'b0;
    end
    row = block_stimulus(cycle);
    return row.rst_n;
  endfunction

  function automatic logic stim_eq_valid(input int cycle);
    block_stimulus_t row;
    if (cycle < 1 || cycle > cycles) begin
      return 1'b0;
    end
    row = block_stimulus(cycle);
    return row.eq_valid;
  endfunction

  // reset held high from the edge before first through last
  function automatic logic reset_free(input int first, input int last);
    for (int edge_index = first - 1; edge_index <= last; edge_index++) begin
      if (!stim_rst_n(edge_index)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // error return: edges from a symbol's sampling edge to the edge that
  // captures its error. only symbols with none in flight over the nine edges
  // before them are timed, and the result is then confirmed for every error.
  task automatic measure_error_return();
    int latency;
    int capture;
    logic quiet;

    latency = 0;
    for (int sample = 2; sample <= cycles; sample++) begin
      if (!stim_eq_valid(sample) || !reset_free(sample, sample + ERROR_RETURN_LIMIT)) begin
        continue;
      end
      quiet = 1'b1;
      for (int earlier = sample - ERROR_RETURN_LIMIT; earlier < sample; earlier++) begin
        if (stim_eq_valid(earlier) && reset_free(earlier, sample - 1)) begin
          quiet = 1'b0;
        end
      end
      if (!quiet) begin
        continue;
      end

      // the error is captured one edge after err_valid is seen
      capture = 0;
      for (int seen = sample; seen < sample + 2 * ERROR_RETURN_LIMIT && seen <= cycles; seen++) begin
        if (err_valid_seen[seen] === 1'b1) begin
          capture = seen + 1;
          break;
        end
      end
      if (capture > 0 && (latency == 0 || capture - sample < latency)) begin
        latency = capture - sample;
      end
    end

    if (latency == 0) begin
      return;
    end
    for (int seen = 1; seen <= cycles; seen++) begin
      if (err_valid_seen[seen] === 1'b1 && !stim_eq_valid(seen + 1 - latency)) begin
        $error("error seen after edge %0d has no symbol sampled at edge %0d", seen, seen + 1 - latency);
        problems++;
      end
    end
    $display("FIGURE error_return_cycles %0d", latency);
    assert (latency <= ERROR_RETURN_LIMIT) else begin
      $error("error return of %0d cycles exceeds %0d", latency, ERROR_RETURN_LIMIT);
      problems++;
    end
  endtask

  // the step case repeats one point at zero phase, so its errors stay zero
  // until the step arrives and then hold until the loop has turned
  task automatic measure_loop_delay();
    int delay;

    if (step_row == 0 || correction_row == 0) begin
      $error("the errors show no step and no correction (rows %0d and %0d)", step_row, correction_row);
      problems++;
      return;
    end
    delay = correction_row - step_row;
    $display("loop delay: step seen in row %0d, correction in row %0d", step_row, correction_row);
    $display("FIGURE loop_delay_cycles %0d", delay);
    assert (delay <= LOOP_DELAY_LIMIT) else begin
      $error("loop delay of %0d cycles exceeds %0d", delay, LOOP_DELAY_LIMIT);
      problems++;
    end
  endtask

  // throughput: corrected symbols over the window from the first dm_valid to the last
  task automatic measure_throughput();
    int first;
    int last;
    int valid_cycles;
    real symbols_per_cycle;

    first = 0;
    last = 0;
    valid_cycles = 0;
    for (int seen = 1; seen <= cycles; seen++) begin
      if (dm_valid_seen[seen] === 1'b1) begin
        if (first == 0) begin
          first = seen;
        end
        last = seen;
        valid_cycles++;
      end
    end
    if (valid_cycles == 0) begin
      $error("no corrected symbol left the block");
      problems++;
      return;
    end
    symbols_per_cycle = 16.0 * valid_cycles / (last - first + 1);
    $display("throughput: %0d valid cycles in a window of %0d", valid_cycles, last - first + 1);
    $display("FIGURE symbols_per_cycle %0.1f", symbols_per_cycle);
  endtask

  initial begin : watchdog
    real limit_ns;
    string names[$];
    cases_from_plusargs(names);
    limit_ns = (names.size() + 1) * (MAX_ROWS + WATCHDOG_MARGIN) * period_from_plusargs();
    #(limit_ns * 1ns);
    $display("watchdog: no verdict after %0.1f ns", limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : run
    string names[$];
    int compared;
    mismatches = 0;
    problems = 0;
    compared = 0;
    period_ns = period_from_plusargs();
    cases_from_plusargs(names);
    if (names.size() == 0) begin
      $display("no +case=NAME given");
      problems++;
    end

    // each case starts with its own reset, so the state left by the one before does not count
    foreach (names[index]) begin
      int mismatches_before;
      case_name = names[index];
      mismatches_before = mismatches;
      cycles = 0;
      error_seen = 1'b0;
      error_last = '0;
      step_row = 0;
      correction_row = 0;
      load_case();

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
        compared++;
      end

      if (cycles > 0) begin
        measure_error_return();
        if (case_name == "workload") begin
          measure_throughput();
        end
        if (case_name == "step") begin
          measure_loop_delay();
        end
        $display("case %s: %0d differences in %0d cycles", case_name, mismatches - mismatches_before, cycles);
      end
    end

    if (mismatches > PRINT_LIMIT) begin
      $display("%0d further differences not printed", mismatches - PRINT_LIMIT);
    end
    if (assertion_errors > 0) begin
      $display("%0d assertion failures", assertion_errors);
    end
`ifdef GIBLI_CPR_CONTROL_CHECKS
    if (bound_checkers != 1) begin
      $display("checks of the control bound %0d times, once expected", bound_checkers);
      problems++;
    end
`endif
    if (mismatches > 0 || problems > 0 || assertion_errors > 0 || compared != names.size()) begin
      $display("BENCH FAIL");
    end else begin
      $display("%0d cases compared", compared);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

`ifdef GIBLI_CPR_CONTROL_CHECKS
module gibli_cpr_control_checks (
  input logic core_clk,
  input logic rst_q2,
  input logic enable,
  input logic enable_requested,
  input logic gate_q1
);

  import cpr_bench_pkg::*;

  initial begin
    bound_checkers++;
  end

  // an enable requested during a drain waits for its end, and the tiles'
  // clock enable must not drop in the meantime nor on the edge that commits it
  logic held;

  assign held = enable_requested && !enable;

  assert property (@(posedge core_clk) disable iff (rst_q2) held || $past(held) |-> gate_q1)
    else begin
      assertion_errors++;
      $error("tiles' clock enable dropped while an enable waited for the end of a drain");
    end

endmodule
`endif
