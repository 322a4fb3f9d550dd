module cpr_hold_line (
  input  logic [14:3] stage_clk,
  input  logic [31:0] symbol,
  output logic [31:0] detector_symbol,
  output logic [31:0] search_symbol,
  output logic [31:0] final_symbol
);

  wire [31:0] line [2:14];

  assign line[2] = symbol;

  for (genvar edge_index = 3; edge_index <= 14; edge_index++) begin : g_stage
    logic [31:0] held;

    always_ff @(posedge stage_clk[edge_index]) begin
      held <= line[edge_index-1];
    end

    assign line[edge_index] = held;
  end

  assign detector_symbol = line[3];
  assign search_symbol = line[4];
  assign final_symbol = line[14];

endmodule
