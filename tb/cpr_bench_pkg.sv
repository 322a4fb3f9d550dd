package cpr_bench_pkg;

  localparam int MAX_ROWS = 4000;
  localparam int PRINT_LIMIT = 20;
  localparam real DEFAULT_PERIOD_NS = 1.0667;

  // cycles the watchdog allows beyond the longest case
  localparam int WATCHDOG_MARGIN = 64;

  // lane by lane, so that a difference names its slot or test angle
  task automatic compare_port(
    input int          cycle,
    input string       port,
    input logic [127:0] got,
    input logic [127:0] want,
    input int          width,
    input int          lane_bits,
    inout int          mismatches
  );
    logic [127:0] mask;
    logic [127:0] got_lane;
    logic [127:0] want_lane;
    int lanes;

    lanes = width / lane_bits;
    mask = (128'd1 << lane_bits) - 128'd1;
    for (int lane = 0; lane < lanes; lane++) begin
      got_lane = (got >> (lane * lane_bits)) & mask;
      want_lane = (want >> (lane * lane_bits)) & mask;
      if (got_lane !== want_lane) begin
        mismatches++;
        if (mismatches <= PRINT_LIMIT) begin
          if (lanes == 1) begin
            $display("cycle %0d %s: got 0x%0h, expected 0x%0h", cycle, port, got_lane, want_lane);
          end else begin
            $display("cycle %0d %s[%0d]: got 0x%0h, expected 0x%0h", cycle, port, lane, got_lane, want_lane);
          end
        end
      end
    end
  endtask

  // +case=NAME or +case=NAME,NAME,...: the cases of one run, played one after another
  function automatic void cases_from_plusargs(output string names[$]);
    string list;
    int start;
    names.delete();
    if (!$value$plusargs("case=%s", list)) begin
      return;
    end
    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (index > start) begin
          names.push_back(list.substr(start, index - 1));
        end
        start = index + 1;
      end
    end
  endfunction

  function automatic real period_from_plusargs();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = DEFAULT_PERIOD_NS;
    end
    return period_ns;
  endfunction

endpackage
