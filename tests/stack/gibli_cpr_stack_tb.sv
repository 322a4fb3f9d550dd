module gibli_cpr_stack_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cpr_pkg::*;
  import cpr_bench_pkg::*;

  localparam int INSTANCES = 4;
  localparam int RESET_ROWS = 4;

  // symbol components from most significant: xi, xq, yi, yq
  typedef struct packed {
    logic              rst_n;
    logic              eq_valid;
    logic [3:0][127:0] eq;
  } lane_t;

  typedef struct packed {
    logic                  cfg_in_valid;
    logic [7:0]            cfg_in_data;
    logic                  sync_in;
    lane_t [INSTANCES-1:0] lanes;
  } stimulus_t;

  typedef struct packed {
    logic              check;
    logic              err_valid;
    logic [3:0][127:0] err;
    logic              dm_valid;
    logic [3:0][127:0] dm;
    logic              cfg_out_valid;
    logic [7:0]        cfg_out_data;
    logic              sync_out;
  } outputs_t;

  typedef outputs_t [INSTANCES-1:0] expected_t;

  // every row has at least one padding bit, which a row that the file lacks leaves set
  localparam int STIM_BITS = $bits(stimulus_t);
  localparam int EXP_BITS = $bits(expected_t);
  localparam int STIM_ROW_BITS = 4 * (STIM_BITS / 4 + 1);
  localparam int EXP_ROW_BITS = 4 * (EXP_BITS / 4 + 1);

  logic [STIM_ROW_BITS-1:0] stimulus_rows [0:MAX_ROWS];
  logic [EXP_ROW_BITS-1:0]  expected_rows [0:MAX_ROWS];

  // south ports of instance 0, and each instance's own reset and symbols
  logic              core_clk = 1'b0;
  logic              cfg_in_valid;
  logic [7:0]        cfg_in_data;
  logic              sync_in;
  logic              rst_n [INSTANCES];
  logic              eq_valid [INSTANCES];
  logic [3:0][127:0] eq [INSTANCES];

  // configuration chain, element k entering instance k from the south
  wire               chain_valid [INSTANCES+1];
  wire [7:0]         chain_data [INSTANCES+1];
  wire               chain_sync [INSTANCES+1];

  wire                   err_valid [INSTANCES];
  wire [3:0][127:0]      err [INSTANCES];
  wire                   dm_valid [INSTANCES];
  wire [3:0][127:0]      dm [INSTANCES];
  wire [SCAN_CHAINS-1:0] scan_out [INSTANCES];

  assign chain_valid[0] = cfg_in_valid;
  assign chain_data[0] = cfg_in_data;
  assign chain_sync[0] = sync_in;

  for (genvar k = 0; k < INSTANCES; k++) begin : stack
    gibli_cpr dut (
      .core_clk     (core_clk),
      .rst_n        (rst_n[k]),
      .eq_valid     (eq_valid[k]),
      .eq_xi        (eq[k][3]),
      .eq_xq        (eq[k][2]),
      .eq_yi        (eq[k][1]),
      .eq_yq        (eq[k][0]),
      .err_valid    (err_valid[k]),
      .err_xi       (err[k][3]),
      .err_xq       (err[k][2]),
      .err_yi       (err[k][1]),
      .err_yq       (err[k][0]),
      .dm_valid     (dm_valid[k]),
      .dm_xi        (dm[k][3]),
      .dm_xq        (dm[k][2]),
      .dm_yi        (dm[k][1]),
      .dm_yq        (dm[k][0]),
      .cfg_in_valid (chain_valid[k]),
      .cfg_in_data  (chain_data[k]),
      .sync_in      (chain_sync[k]),
      .cfg_out_valid(chain_valid[k+1]),
      .cfg_out_data (chain_data[k+1]),
      .sync_out     (chain_sync[k+1]),
      .cfg_id       (2'(k)),
      .scan_en      (1'b0),
      .scan_in      ({SCAN_CHAINS{1'b0}}),
      .scan_out     (scan_out[k])
    );
  end

  string case_dir;
  string case_name;
  string component [4] = '{"yq", "yi", "xq", "xi"};
  int    cycles;
  int    mismatches = 0;
  int    problems = 0;
  int    differences [INSTANCES];

  function automatic stimulus_t stimulus(input int cycle);
    return stimulus_t'(stimulus_rows[cycle][STIM_BITS-1:0]);
  endfunction

  task automatic drive(input int cycle);
    stimulus_t row;
    row = stimulus(cycle);
    cfg_in_valid = row.cfg_in_valid;
    cfg_in_data = row.cfg_in_data;
    sync_in = row.sync_in;
    for (int k = 0; k < INSTANCES; k++) begin
      rst_n[k] = row.lanes[k].rst_n;
      eq_valid[k] = row.lanes[k].eq_valid;
      eq[k] = row.lanes[k].eq;
    end
  endtask

  function automatic outputs_t observed(input int k);
    outputs_t ports;
    ports.check = 1'b1;
    ports.err_valid = err_valid[k];
    ports.err = err[k];
    ports.dm_valid = dm_valid[k];
    ports.dm = dm[k];
    ports.cfg_out_valid = chain_valid[k+1];
    ports.cfg_out_data = chain_data[k+1];
    ports.sync_out = chain_sync[k+1];
    return ports;
  endfunction

  task automatic compare_instance(input int cycle, input int k, input outputs_t want);
    outputs_t got;
    string name;
    int earlier;
    got = observed(k);
    earlier = mismatches;
    name = $sformatf("instance %0d ", k);
    compare_port(cycle, {name, "err_valid"}, 128'(got.err_valid), 128'(want.err_valid), 1, 1, mismatches);
    for (int c = 3; c >= 0; c--) begin
      compare_port(cycle, {name, "err_", component[c]}, got.err[c], want.err[c], 128, 8, mismatches);
    end
    compare_port(cycle, {name, "dm_valid"}, 128'(got.dm_valid), 128'(want.dm_valid), 1, 1, mismatches);
    for (int c = 3; c >= 0; c--) begin
      compare_port(cycle, {name, "dm_", component[c]}, got.dm[c], want.dm[c], 128, 8, mismatches);
    end
    compare_port(cycle, {name, "cfg_out_valid"}, 128'(got.cfg_out_valid), 128'(want.cfg_out_valid), 1, 1, mismatches);
    compare_port(cycle, {name, "cfg_out_data"}, 128'(got.cfg_out_data), 128'(want.cfg_out_data), 8, 8, mismatches);
    compare_port(cycle, {name, "sync_out"}, 128'(got.sync_out), 128'(want.sync_out), 1, 1, mismatches);
    differences[k] += mismatches - earlier;
  endtask

  task automatic compare(input int cycle);
    expected_t want;
    want = expected_t'(expected_rows[cycle][EXP_BITS-1:0]);
    for (int k = 0; k < INSTANCES; k++) begin
      if (want[k].check) begin
        compare_instance(cycle, k, want[k]);
      end
    end
  endtask

  // a missing file leaves row 0 at ones, a short one leaves ones in the padding
  task automatic load_case();
    for (int row = 0; row <= MAX_ROWS; row++) begin
      stimulus_rows[row] = '1;
      expected_rows[row] = '1;
    end
    $readmemh({case_dir, "/", case_name, ".stim"}, stimulus_rows);
    $readmemh({case_dir, "/", case_name, ".exp"}, expected_rows);

    cycles = int'(stimulus_rows[0][31:0]);
    if (cycles < 1 || cycles > MAX_ROWS || stimulus_rows[0] !== STIM_ROW_BITS'(cycles)
        || expected_rows[0] !== EXP_ROW_BITS'(cycles)) begin
      $error("case %s: no cycle count that both files agree on", case_name);
      cycles = 0;
      problems++;
      return;
    end
    if (cycles < MAX_ROWS && (stimulus_rows[cycles+1] !== '1 || expected_rows[cycles+1] !== '1)) begin
      $error("case %s: rows beyond the %0d cycles of row 0", case_name, cycles);
      cycles = 0;
      problems++;
      return;
    end
    for (int row = 1; row <= cycles; row++) begin
      if (stimulus_rows[row][STIM_ROW_BITS-1:STIM_BITS] !== '0 || expected_rows[row][EXP_ROW_BITS-1:EXP_BITS] !== '0
          || $isunknown(stimulus_rows[row]) || $isunknown(expected_rows[row])) begin
        $error("case %s: row %0d missing or malformed", case_name, row);
        cycles = 0;
        problems++;
        return;
      end
    end

    // each case starts from a reset of all four instances
    for (int row = 1; row <= RESET_ROWS; row++) begin
      for (int k = 0; k < INSTANCES; k++) begin
        if (row > cycles || stimulus(row).lanes[k].rst_n !== 1'b0) begin
          $error("case %s: instance %0d not in reset at row %0d", case_name, k, row);
          cycles = 0;
          problems++;
          return;
        end
      end
    end
  endtask

  initial begin : clock
    real half_ns;
    half_ns = period_from_plusargs() / 2.0;
    forever begin
      #(half_ns * 1ns);
      core_clk = !core_clk;
    end
  end

  // counted in clock cycles, every case being at most MAX_ROWS long
  initial begin : watchdog
    string names[$];
    cases_from_plusargs(names);
    repeat ((names.size() + 1) * (MAX_ROWS + WATCHDOG_MARGIN)) @(posedge core_clk);
    $error("watchdog: no verdict after %0d cycles", (names.size() + 1) * (MAX_ROWS + WATCHDOG_MARGIN));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : run
    string names[$];
    int played;
    cases_from_plusargs(names);
    if (names.size() == 0) begin
      $error("no +case=NAME given");
      problems++;
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/stack/cases";
    end
    played = 0;

    // stimulus after each falling edge, outputs of the rising edge compared at the next falling edge
    foreach (names[index]) begin
      case_name = names[index];
      for (int k = 0; k < INSTANCES; k++) begin
        differences[k] = 0;
      end
      load_case();
      if (cycles == 0) begin
        continue;
      end
      for (int cycle = 1; cycle <= cycles; cycle++) begin
        drive(cycle);
        @(posedge core_clk);
        @(negedge core_clk);
        compare(cycle);
      end
      played++;
      $display("case %s: %0d differences in %0d cycles (instances 0 to 3: %0d %0d %0d %0d)", case_name,
               differences[0] + differences[1] + differences[2] + differences[3], cycles,
               differences[0], differences[1], differences[2], differences[3]);
    end

    if (mismatches > PRINT_LIMIT) begin
      $display("%0d further differences not printed", mismatches - PRINT_LIMIT);
    end
    if (mismatches > 0 || problems > 0 || played != names.size()) begin
      $error("%0d differences, %0d of %0d cases played", mismatches, played, names.size());
      $display("BENCH FAIL");
    end else begin
      $display("%0d cases compared", played);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
