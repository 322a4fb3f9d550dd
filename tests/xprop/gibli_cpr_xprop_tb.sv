module gibli_cpr_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cpr_pkg::*;
  import cpr_bench_pkg::*;

  localparam int RESET_CYCLES = 4;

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

  int  edges = 0;
  int  checked = 0;
  int  unknown = 0;
  bit  checking = 1'b0;
  int  disabled_valid = 0;
  int  restart_err_valid = 0;
  int  restart_dm_valid = 0;
  int  restart_nonzero = 0;

  // every output after the falling edge that follows a rising one
  task automatic check_outputs();
    if ($isunknown({err_valid, dm_valid, cfg_out_valid, sync_out})
        || $isunknown({err_xi, err_xq, err_yi, err_yq, dm_xi, dm_xq, dm_yi, dm_yq, cfg_out_data})) begin
      unknown++;
      if (unknown <= PRINT_LIMIT) begin
        $display("edge %0d: unknown output: err_valid %b dm_valid %b cfg_out_valid %b sync_out %b, data %s",
                 edges, err_valid, dm_valid, cfg_out_valid, sync_out,
                 $isunknown({err_xi, err_xq, err_yi, err_yq, dm_xi, dm_xq, dm_yi, dm_yq, cfg_out_data}) ? "unknown" : "known");
      end
    end
    checked++;
  endtask

  task automatic cycle();
    #(DEFAULT_PERIOD_NS / 2.0 * 1ns);
    core_clk = 1'b1;
    edges++;
    #(DEFAULT_PERIOD_NS / 2.0 * 1ns);
    core_clk = 1'b0;
    if (checking) begin
      check_outputs();
    end
  endtask

  task automatic symbols(input logic valid);
    eq_valid = valid;
    for (int slot = 0; slot < SLOTS; slot++) begin
      eq_xi[8*slot +: 8] = 8'($urandom);
      eq_xq[8*slot +: 8] = 8'($urandom);
      eq_yi[8*slot +: 8] = 8'($urandom);
      eq_yq[8*slot +: 8] = 8'($urandom);
    end
  endtask

  // rst_n is first sampled low at the next edge, and the outputs are judged
  // from the second edge after that one
  task automatic reset_pulse();
    int low_edge;
    rst_n = 1'b0;
    low_edge = edges + 1;
    for (int count = 0; count < RESET_CYCLES; count++) begin
      cycle();
      if (edges == low_edge + 1) begin
        checking = 1'b1;
      end
      symbols(eq_valid);
    end
    rst_n = 1'b1;
  endtask

  // CTRL write of the enable bit, then a frame sync
  task automatic write_enable(input logic value);
    for (int index = 0; index < PACKET_BYTES; index++) begin
      cfg_in_valid = 1'b1;
      cfg_in_data = enable_packet(value, index);
      cycle();
    end
    cfg_in_valid = 1'b0;
    cfg_in_data = 8'h00;
    repeat (3) cycle();
    sync_in = 1'b1;
    cycle();
    sync_in = 1'b0;
  endtask

  initial begin
    rst_n = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_data = 8'h00;
    sync_in = 1'b0;
    cfg_id = 2'd0;
    symbols(1'b0);

    // power-up from unknown state, then traffic with gaps
    reset_pulse();
    for (int count = 0; count < 60; count++) begin
      symbols(1'($urandom));
      cycle();
    end
    symbols(1'b0);
    repeat (30) cycle();

    // disable while symbols keep arriving, until the tile clocks have stopped
    symbols(1'b1);
    write_enable(1'b0);
    for (int count = 0; count < 60; count++) begin
      symbols(1'b1);
      cycle();
      if (count >= 20 && (err_valid !== 1'b0 || dm_valid !== 1'b0)) begin
        disabled_valid++;
      end
    end

    // reset while disabled: the reset restores the enable and must restart the tiles
    reset_pulse();
    for (int count = 0; count < 40; count++) begin
      symbols(1'b1);
      cycle();
      if (err_valid === 1'b1) begin
        restart_err_valid++;
        if ({err_xi, err_xq, err_yi, err_yq} !== '0) begin
          restart_nonzero++;
        end
      end
      if (dm_valid === 1'b1) begin
        restart_dm_valid++;
      end
    end

    $display("XPROP edges %0d", edges);
    $display("XPROP checked_cycles %0d", checked);
    $display("XPROP unknown_cycles %0d", unknown);
    $display("XPROP disabled_valid_cycles %0d", disabled_valid);
    $display("XPROP restart_err_valid_cycles %0d", restart_err_valid);
    $display("XPROP restart_dm_valid_cycles %0d", restart_dm_valid);
    $display("XPROP restart_nonzero_error_cycles %0d", restart_nonzero);
    $display("XPROP END");
    $finish;
  end

endmodule
