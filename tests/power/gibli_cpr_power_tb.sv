module gibli_cpr_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cpr_pkg::*;
  import cpr_bench_pkg::*;

  // the disable packet and its sync, in rows of the case
  localparam int DISABLE_ROW = 600;
  localparam int SYNC_ROW = 620;

  logic         core_clk = 1'b0;
  logic         rst_n;
  logic         eq_valid;
  logic [127:0] eq_xi;
  logic [127:0] eq_xq;
  logic [127:0] eq_yi;
  logic [127:0] eq_yq;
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
  logic         cfg_in_valid;
  logic [7:0]   cfg_in_data;
  logic         sync_in;
  logic         cfg_out_valid;
  logic [7:0]   cfg_out_data;
  logic         sync_out;
  logic [1:0]   cfg_id;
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
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  string mode;
  string case_name;
  string dump_file;
  real   period_ns;
  int    first;
  int    length;
  int    cycles;
  int    mismatches;
  int    valid_cycles;

  task automatic drive(input int row);
    block_stimulus_t stimulus;
    stimulus = block_stimulus(row);
    if (mode == "idle") begin
      if (row >= DISABLE_ROW && row < DISABLE_ROW + PACKET_BYTES) begin
        stimulus.cfg_in_valid = 1'b1;
        stimulus.cfg_in_data = enable_packet(1'b0, row - DISABLE_ROW);
      end
      if (row == SYNC_ROW) begin
        stimulus.sync_in = 1'b1;
      end
    end
    {rst_n, eq_valid, eq_xi, eq_xq, eq_yi, eq_yq, cfg_in_valid, cfg_in_data, sync_in, cfg_id} = stimulus;
  endtask

  // in the workload the outputs must be the case's own, so that the activity is that of
  // real traffic; while idle the block must show no valid output at all
  task automatic observe(input int row);
    block_expected_t expected;
    expected = block_expected(row);
    if (dm_valid === 1'b1) begin
      valid_cycles++;
    end
    if (mode == "idle") begin
      if (err_valid !== 1'b0 || dm_valid !== 1'b0) begin
        mismatches++;
      end
    end else if (expected.check && {err_valid, err_xi, err_xq, err_yi, err_yq, dm_valid, dm_xi, dm_xq, dm_yi, dm_yq}
        !== {expected.err_valid, expected.err_xi, expected.err_xq, expected.err_yi, expected.err_yq,
             expected.dm_valid, expected.dm_xi, expected.dm_xq, expected.dm_yi, expected.dm_yq}) begin
      mismatches++;
    end
  endtask

  initial begin
    if (!$value$plusargs("mode=%s", mode) || !(mode inside {"workload", "idle"})) begin
      $fatal(1, "+mode=workload or +mode=idle is needed");
    end
    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    period_ns = period_from_plusargs();
    if (!$value$plusargs("first=%d", first)) first = 1000;
    if (!$value$plusargs("length=%d", length)) length = 400;
    if (!$value$plusargs("dump=%s", dump_file)) dump_file = "activity.vcd";

    cycles = read_case(case_name, $bits(block_stimulus_t), $bits(block_expected_t));
    if (cycles == 0) begin
      $fatal(1, "case %s: cannot read its rows", case_name);
    end
    if (first <= SYNC_ROW + 64 || first + length - 1 > cycles) begin
      $fatal(1, "window of rows %0d to %0d does not fit after the drain and inside %0d rows",
             first, first + length - 1, cycles);
    end

    // dumped from the falling edge ahead of the window's first edge to the one after its last
    mismatches = 0;
    valid_cycles = 0;
    drive(1);
    for (int row = 1; row < first + length; row++) begin
      if (row == first) begin
        // nets of the block and of each tile, and none inside the cell models
        $dumpfile(dump_file);
        $dumpvars(1, dut,
                 dut.\u_tile[0] ,
                 dut.\u_tile[1] ,
                 dut.\u_tile[2] ,
                 dut.\u_tile[3] ,
                 dut.\u_tile[4] ,
                 dut.\u_tile[5] ,
                 dut.\u_tile[6] ,
                 dut.\u_tile[7] ,
                 dut.\u_tile[8] ,
                 dut.\u_tile[9] ,
                 dut.\u_tile[10] ,
                 dut.\u_tile[11] ,
                 dut.\u_tile[12] ,
                 dut.\u_tile[13] ,
                 dut.\u_tile[14] ,
                 dut.\u_tile[15] );
        $display("POWER window_begin_ps %0d", longint'($realtime * 1000.0));
      end
      #(period_ns / 2.0 * 1ns);
      core_clk = 1'b1;
      #(period_ns / 2.0 * 1ns);
      core_clk = 1'b0;
      if (row >= first) begin
        observe(row);
      end
      drive(row + 1);
    end
    $display("POWER window_end_ps %0d", longint'($realtime * 1000.0));
    $dumpflush;

    $display("POWER mode %s", mode);
    $display("POWER window_cycles %0d", length);
    $display("POWER dm_valid_cycles %0d", valid_cycles);
    $display("POWER mismatches %0d", mismatches);
    $finish;
  end

endmodule
