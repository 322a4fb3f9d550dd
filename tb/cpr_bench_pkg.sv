package cpr_bench_pkg;

  import cpr_pkg::*;

  localparam int MAX_ROWS = 4000;
  localparam int PRINT_LIMIT = 20;
  localparam real DEFAULT_PERIOD_NS = 1.0667;

  // cycles the watchdog allows beyond the longest case
  localparam int WATCHDOG_MARGIN = 64;

  // rows of the case files
  typedef struct packed {
    logic         rst_n;
    logic         eq_valid;
    logic [127:0] eq_xi;
    logic [127:0] eq_xq;
    logic [127:0] eq_yi;
    logic [127:0] eq_yq;
    logic         cfg_in_valid;
    logic [7:0]   cfg_in_data;
    logic         sync_in;
    logic [1:0]   cfg_id;
  } block_stimulus_t;

  typedef struct packed {
    logic         check;
    logic         err_valid;
    logic [127:0] err_xi;
    logic [127:0] err_xq;
    logic [127:0] err_yi;
    logic [127:0] err_yq;
    logic         dm_valid;
    logic [127:0] dm_xi;
    logic [127:0] dm_xq;
    logic [127:0] dm_yi;
    logic [127:0] dm_yq;
    logic         cfg_out_valid;
    logic [7:0]   cfg_out_data;
    logic         sync_out;
  } block_expected_t;

  localparam int OFFSET_BITS = TRIG_BITS * OFFSET_MAGNITUDES;
  localparam int DIST_WIDTH = DIST_BITS * TEST_ANGLES;

  typedef struct packed {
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
  } tile_stimulus_t;

  typedef struct packed {
    logic                  check;
    logic [11:0]           pd_x;
    logic [11:0]           pd_y;
    logic [DIST_WIDTH-1:0] distance;
    logic [7:0]            err_xi;
    logic [7:0]            err_xq;
    logic [7:0]            err_yi;
    logic [7:0]            err_yq;
    logic [7:0]            dm_xi;
    logic [7:0]            dm_xq;
    logic [7:0]            dm_yi;
    logic [7:0]            dm_yq;
  } tile_expected_t;

  // a row is padded to whole hex digits and read zero-extended into a word as
  // wide as the widest, the block's expected row
  localparam int ROW_BITS = 4 * (($bits(block_expected_t) + 3) / 4);

  logic [ROW_BITS-1:0] stim_rows [0:MAX_ROWS];
  logic [ROW_BITS-1:0] exp_rows [0:MAX_ROWS];

  // the cycle count of the case, or 0 when its files cannot be read
  function automatic int read_case(input string name, input int stim_bits, input int exp_bits);
    int cycles;

    if (stim_bits > ROW_BITS || exp_bits > ROW_BITS) begin
      $display("case %s: rows of %0d and %0d bits exceed %0d", name, stim_bits, exp_bits, ROW_BITS);
      return 0;
    end
    for (int row = 0; row <= MAX_ROWS; row++) begin
      stim_rows[row] = '1;
      exp_rows[row] = '1;
    end
    $readmemh({"tests/cases/", name, ".stim"}, stim_rows);
    $readmemh({"tests/cases/", name, ".exp"}, exp_rows);

    // a short or missing file leaves rows of ones, whose padding bits are set
    cycles = int'(stim_rows[0][31:0]);
    if (cycles < 1 || cycles > MAX_ROWS || exp_rows[0] !== stim_rows[0]) begin
      $display("case %s: cannot read its cycle count", name);
      return 0;
    end
    for (int row = 1; row <= cycles; row++) begin
      if ((stim_rows[row] >> stim_bits) !== '0 || (exp_rows[row] >> exp_bits) !== '0) begin
        $display("case %s: row %0d missing or malformed", name, row);
        return 0;
      end
    end
    return cycles;
  endfunction

  function automatic block_stimulus_t block_stimulus(input int row);
    return block_stimulus_t'(stim_rows[row][$bits(block_stimulus_t)-1:0]);
  endfunction

  function automatic block_expected_t block_expected(input int row);
    return block_expected_t'(exp_rows[row][$bits(block_expected_t)-1:0]);
  endfunction

  // broadcast write of CTRL, whose data bit 0 is the enable
  localparam int PACKET_BYTES = 4;

  function automatic logic [7:0] enable_packet(input logic enable, input int index);
    logic [7:0] packet [PACKET_BYTES];
    packet = '{8'h80, 8'h00, 8'h00, {7'd0, enable}};
    return packet[index];
  endfunction

  // failures of the assertions that the benches bind into the design
  int assertion_errors = 0;
  int bound_checkers = 0;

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
