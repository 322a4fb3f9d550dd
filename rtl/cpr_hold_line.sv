module cpr_hold_line (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic [4:3]  stage_clk,
  input  logic        write,
  input  logic [31:0] symbol,
  output logic [31:0] detector_symbol,
  output logic [31:0] search_symbol,
  output logic [31:0] final_symbol
);

  localparam int ROWS = 10;

  logic [31:0] detector_held;
  logic [31:0] search_held;
  logic [3:0]  row;
  logic [ROWS-1:0][31:0] held;

  // edges 3 and 4, which the detector and the search read
  always_ff @(posedge stage_clk[3]) begin
    detector_held <= symbol;
  end

  always_ff @(posedge stage_clk[4]) begin
    search_held <= detector_held;
  end

  // Edges 5 to 14 as a ring of rows. A symbol that enters edge 5 always reaches edge 15 ten clocks
  // later, so the row that the pointer names is written as it leaves edge 4 and read as it leaves
  // edge 14, and a row is clocked only when it is written.
  always_ff @(posedge clk) begin
    if (reset || row == ROWS - 1) begin
      row <= '0;
    end else begin
      row <= row + 1'b1;
    end
  end

  for (genvar index = 0; index < ROWS; index++) begin : g_row
    logic row_clk;

    cpr_clock_gate u_gate (
      .clk(clk),
      .enable(reset | (write & row == index)),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      held[index] <= search_held;
    end
  end

  assign detector_symbol = detector_held;
  assign search_symbol = search_held;
  assign final_symbol = held[row];

endmodule
