diff --git a/doc/specification.rst b/doc/specification.rst
index 21942d4..73efce0 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -169,6 +169,19 @@ in reset.
      - Final rotation: products, then ``dm = rot(y, choice_cos, choice_sin)``
        into the corrected output register at edge 16
 
+The pipeline's clock gates follow the valid. A register loads at its edge
+only when the valid of the symbol that enters its stage is set, because what
+it would take as a valid leaves the stage is never read. The output registers
+and the phase detectors' registers also load as a valid leaves their stage, so
+that they clear behind the last valid. The offsets register, the ``theta``
+input register, the four registers of (c, s) and the choice input register
+load only when the value to load differs from what they hold, because at full
+load the offsets come from configuration and the loop's phase and the choice
+hold still for long runs. Edges 5 to 14 of the hold line are a ring of ten rows. A
+row pointer advances at every edge of the tile's clock, the row that it names
+takes y as y leaves edge 4 with its valid set, and the final rotation reads the
+same row ten edges later, so only one row is clocked for each symbol.
+
 Slicer
 ~~~~~~
 
diff --git a/rtl/cpr_clock_gate.sv b/rtl/cpr_clock_gate.sv
index 28aa4e2..858fdd4 100644
--- a/rtl/cpr_clock_gate.sv
+++ b/rtl/cpr_clock_gate.sv
@@ -13,3 +13,25 @@ module cpr_clock_gate (
   );
 
 endmodule
+
+// a clock gate that also stays shut while the value to load equals the value held
+module cpr_change_gate #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic             enable,
+  input  logic             reset,
+  input  logic             test_enable,
+  input  logic [WIDTH-1:0] next_value,
+  input  logic [WIDTH-1:0] held_value,
+  output logic             gated_clk
+);
+
+  cpr_clock_gate u_gate (
+    .clk(clk),
+    .enable((enable & next_value != held_value) | reset),
+    .test_enable(test_enable),
+    .gated_clk(gated_clk)
+  );
+
+endmodule
diff --git a/rtl/cpr_hold_line.sv b/rtl/cpr_hold_line.sv
index 1f02395..6b4fa93 100644
--- a/rtl/cpr_hold_line.sv
+++ b/rtl/cpr_hold_line.sv
@@ -1,27 +1,59 @@
 module cpr_hold_line (
-  input  logic [14:3] stage_clk,
+  input  logic        clk,
+  input  logic        reset,
+  input  logic        test_enable,
+  input  logic [4:3]  stage_clk,
+  input  logic        write,
   input  logic [31:0] symbol,
   output logic [31:0] detector_symbol,
   output logic [31:0] search_symbol,
   output logic [31:0] final_symbol
 );
 
-  wire [31:0] line [2:14];
+  localparam int ROWS = 10;
 
-  assign line[2] = symbol;
+  logic [31:0] detector_held;
+  logic [31:0] search_held;
+  logic [3:0]  row;
+  logic [31:0] held [ROWS];
 
-  for (genvar edge_index = 3; edge_index <= 14; edge_index++) begin : g_stage
-    logic [31:0] held;
+  // edges 3 and 4, which the detector and the search read
+  always_ff @(posedge stage_clk[3]) begin
+    detector_held <= symbol;
+  end
+
+  always_ff @(posedge stage_clk[4]) begin
+    search_held <= detector_held;
+  end
 
-    always_ff @(posedge stage_clk[edge_index]) begin
-      held <= line[edge_index-1];
+  // Edges 5 to 14 as a ring of rows. A symbol that enters edge 5 always reaches edge 15 ten clocks
+  // later, so the row that the pointer names is written as it leaves edge 4 and read as it leaves
+  // edge 14, and a row is clocked only when it is written.
+  always_ff @(posedge clk) begin
+    if (reset || row == ROWS - 1) begin
+      row <= '0;
+    end else begin
+      row <= row + 1'b1;
     end
+  end
 
-    assign line[edge_index] = held;
+  for (genvar index = 0; index < ROWS; index++) begin : g_row
+    logic row_clk;
+
+    cpr_clock_gate u_gate (
+      .clk(clk),
+      .enable(reset | (write & row == index)),
+      .test_enable(test_enable),
+      .gated_clk(row_clk)
+    );
+
+    always_ff @(posedge row_clk) begin
+      held[index] <= search_held;
+    end
   end
 
-  assign detector_symbol = line[3];
-  assign search_symbol = line[4];
-  assign final_symbol = line[14];
+  assign detector_symbol = detector_held;
+  assign search_symbol = search_held;
+  assign final_symbol = held[row];
 
 endmodule
diff --git a/rtl/cpr_tile.sv b/rtl/cpr_tile.sv
index 019740a..d2b0bb7 100644
--- a/rtl/cpr_tile.sv
+++ b/rtl/cpr_tile.sv
@@ -42,7 +42,17 @@ module cpr_tile
   logic        reset;
   logic        tile_clk;
   logic [16:1] valid;
-  logic [16:2] stage_clk;
+  logic [5:2]   load_clk;
+  logic         final_clk;
+  logic         detector_clk;
+  logic         error_clk;
+  logic         distance_clk;
+  logic         output_clk;
+  logic         offsets_clk;
+  logic         theta_clk;
+  logic [3:0]   trig_clk;
+  logic [3:0]   trig_load;
+  logic         choice_clk;
 
   logic [15:0]                          theta_q;
   logic signed [7:0]                    symbol_xi;
@@ -51,14 +61,8 @@ module cpr_tile
   logic signed [7:0]                    symbol_yq;
   logic signed [TRIG_BITS-1:0]          theta_cos;
   logic signed [TRIG_BITS-1:0]          theta_sin;
-  logic signed [TRIG_BITS-1:0]          theta_cos0;
-  logic signed [TRIG_BITS-1:0]          theta_sin0;
-  logic signed [TRIG_BITS-1:0]          theta_cos1;
-  logic signed [TRIG_BITS-1:0]          theta_sin1;
-  logic signed [TRIG_BITS-1:0]          theta_cos2;
-  logic signed [TRIG_BITS-1:0]          theta_sin2;
-  logic signed [TRIG_BITS-1:0]          theta_cos3;
-  logic signed [TRIG_BITS-1:0]          theta_sin3;
+  logic signed [TRIG_BITS-1:0]          cos_line [4];
+  logic signed [TRIG_BITS-1:0]          sin_line [4];
 
   logic signed [7:0]                    y_xi;
   logic signed [7:0]                    y_xq;
@@ -105,32 +109,110 @@ module cpr_tile
     end
   end
 
-  // stage gates, open while a valid enters or leaves the stage
-  for (genvar stage = 2; stage <= 16; stage++) begin : g_stage_gate
+  // Stage gates. A register loads only as a valid enters its stage, since what it would take as the
+  // valid leaves is never read. The output registers and the phase detectors load as a valid
+  // enters or leaves, so that they clear behind the last valid.
+  for (genvar stage = 2; stage <= 5; stage++) begin : g_load_gate
     cpr_clock_gate u_gate (
       .clk(tile_clk),
-      .enable(valid[stage-1] | valid[stage] | reset),
+      .enable(valid[stage-1] | reset),
       .test_enable(scan_en),
-      .gated_clk(stage_clk[stage])
+      .gated_clk(load_clk[stage])
     );
   end
 
+  cpr_clock_gate u_final_gate (
+    .clk(tile_clk),
+    .enable(valid[14] | reset),
+    .test_enable(scan_en),
+    .gated_clk(final_clk)
+  );
+
+  cpr_clock_gate u_detector_gate (
+    .clk(tile_clk),
+    .enable(valid[3] | valid[4] | reset),
+    .test_enable(scan_en),
+    .gated_clk(detector_clk)
+  );
+
+  cpr_clock_gate u_error_gate (
+    .clk(tile_clk),
+    .enable(valid[4] | valid[5] | reset),
+    .test_enable(scan_en),
+    .gated_clk(error_clk)
+  );
+
+  cpr_clock_gate u_distance_gate (
+    .clk(tile_clk),
+    .enable(valid[5] | valid[6] | reset),
+    .test_enable(scan_en),
+    .gated_clk(distance_clk)
+  );
+
+  cpr_clock_gate u_output_gate (
+    .clk(tile_clk),
+    .enable(valid[15] | valid[16] | reset),
+    .test_enable(scan_en),
+    .gated_clk(output_clk)
+  );
+
+  // The offsets come from configuration, and the loop's phase and the search's choice hold still
+  // for long runs at full load, so their registers load only when the value to load is new.
+  cpr_change_gate #(
+    .WIDTH(2 * TRIG_BITS * OFFSET_MAGNITUDES)
+  ) u_offsets_gate (
+    .clk(tile_clk),
+    .enable(valid[1]),
+    .reset(reset),
+    .test_enable(scan_en),
+    .next_value({off_cos, off_sin}),
+    .held_value({off_cos_q, off_sin_q}),
+    .gated_clk(offsets_clk)
+  );
+
+  cpr_change_gate #(
+    .WIDTH(16)
+  ) u_theta_gate (
+    .clk(tile_clk),
+    .enable(1'b1),
+    .reset(reset),
+    .test_enable(scan_en),
+    .next_value(theta),
+    .held_value(theta_q),
+    .gated_clk(theta_clk)
+  );
+
+  cpr_change_gate #(
+    .WIDTH(2 * TRIG_BITS)
+  ) u_choice_gate (
+    .clk(tile_clk),
+    .enable(valid[13]),
+    .reset(reset),
+    .test_enable(scan_en),
+    .next_value({choice_cos, choice_sin}),
+    .held_value({choice_cos_q, choice_sin_q}),
+    .gated_clk(choice_clk)
+  );
+
   // input registers
   // edges -1 to 1 run on the root gate alone, because in_valid arrives a cycle after its symbol
-  always_ff @(posedge tile_clk) begin
+  always_ff @(posedge theta_clk) begin
     theta_q <= theta;
+  end
+
+  always_ff @(posedge tile_clk) begin
     symbol_xi <= sym_xi;
     symbol_xq <= sym_xq;
     symbol_yi <= sym_yi;
     symbol_yq <= sym_yq;
   end
 
-  always_ff @(posedge stage_clk[2]) begin
+  always_ff @(posedge offsets_clk) begin
     off_cos_q <= off_cos;
     off_sin_q <= off_sin;
   end
 
-  always_ff @(posedge stage_clk[14]) begin
+  always_ff @(posedge choice_clk) begin
     choice_cos_q <= choice_cos;
     choice_sin_q <= choice_sin;
   end
@@ -142,44 +224,60 @@ module cpr_tile
     .sin_value(theta_sin)
   );
 
-  always_ff @(posedge tile_clk) begin
-    theta_cos0 <= theta_cos;
-    theta_sin0 <= theta_sin;
-    theta_cos1 <= theta_cos0;
-    theta_sin1 <= theta_sin0;
-  end
+  // (c, s) of edges 0 to 3, each register behind a gate of its own
+  assign trig_load = {valid[2], valid[1], 2'b11};
 
-  always_ff @(posedge stage_clk[2]) begin
-    theta_cos2 <= theta_cos1;
-    theta_sin2 <= theta_sin1;
-  end
+  for (genvar step = 0; step <= 3; step++) begin : g_trig
+    logic signed [TRIG_BITS-1:0] next_cos;
+    logic signed [TRIG_BITS-1:0] next_sin;
+
+    if (step == 0) begin : g_first
+      assign next_cos = theta_cos;
+      assign next_sin = theta_sin;
+    end else begin : g_later
+      assign next_cos = cos_line[step-1];
+      assign next_sin = sin_line[step-1];
+    end
 
-  always_ff @(posedge stage_clk[3]) begin
-    theta_cos3 <= theta_cos2;
-    theta_sin3 <= theta_sin2;
+    cpr_change_gate #(
+      .WIDTH(2 * TRIG_BITS)
+    ) u_gate (
+      .clk(tile_clk),
+      .enable(trig_load[step]),
+      .reset(reset),
+      .test_enable(scan_en),
+      .next_value({next_cos, next_sin}),
+      .held_value({cos_line[step], sin_line[step]}),
+      .gated_clk(trig_clk[step])
+    );
+
+    always_ff @(posedge trig_clk[step]) begin
+      cos_line[step] <= next_cos;
+      sin_line[step] <= next_sin;
+    end
   end
 
   // derotator
   cpr_rotator u_derotator_x (
     .product_clk(tile_clk),
-    .sum_clk(stage_clk[2]),
+    .sum_clk(load_clk[2]),
     .clear(1'b0),
     .in_i(symbol_xi),
     .in_q(symbol_xq),
-    .cos_value(theta_cos0),
-    .sin_value(theta_sin0),
+    .cos_value(cos_line[0]),
+    .sin_value(sin_line[0]),
     .out_i(y_xi),
     .out_q(y_xq)
   );
 
   cpr_rotator u_derotator_y (
     .product_clk(tile_clk),
-    .sum_clk(stage_clk[2]),
+    .sum_clk(load_clk[2]),
     .clear(1'b0),
     .in_i(symbol_yi),
     .in_q(symbol_yq),
-    .cos_value(theta_cos0),
-    .sin_value(theta_sin0),
+    .cos_value(cos_line[0]),
+    .sin_value(sin_line[0]),
     .out_i(y_yi),
     .out_q(y_yq)
   );
@@ -209,14 +307,18 @@ module cpr_tile
     .error(slice_error[3])
   );
 
-  always_ff @(posedge stage_clk[3]) begin
+  always_ff @(posedge load_clk[3]) begin
     level <= slice_level;
     error <= slice_error;
   end
 
   // hold line from edge 3 to edge 14
   cpr_hold_line u_hold_line (
-    .stage_clk(stage_clk[14:3]),
+    .clk(tile_clk),
+    .reset(reset),
+    .test_enable(scan_en),
+    .stage_clk(load_clk[4:3]),
+    .write(valid[4]),
     .symbol({y_xi, y_xq, y_yi, y_yq}),
     .detector_symbol(detector_symbol),
     .search_symbol(search_symbol),
@@ -225,7 +327,7 @@ module cpr_tile
 
   // phase detectors
   cpr_phase_detector u_phase_detector_x (
-    .clk(stage_clk[4]),
+    .clk(detector_clk),
     .clear(reset | !valid[3]),
     .value_i(detector_symbol[31:24]),
     .value_q(detector_symbol[23:16]),
@@ -235,7 +337,7 @@ module cpr_tile
   );
 
   cpr_phase_detector u_phase_detector_y (
-    .clk(stage_clk[4]),
+    .clk(detector_clk),
     .clear(reset | !valid[3]),
     .value_i(detector_symbol[15:8]),
     .value_q(detector_symbol[7:0]),
@@ -249,13 +351,13 @@ module cpr_tile
     .INPUT_BITS(7),
     .INVERSE(1'b1)
   ) u_error_rotator_x (
-    .product_clk(stage_clk[4]),
-    .sum_clk(stage_clk[5]),
+    .product_clk(load_clk[4]),
+    .sum_clk(error_clk),
     .clear(reset | !valid[4]),
     .in_i(error[0]),
     .in_q(error[1]),
-    .cos_value(theta_cos3),
-    .sin_value(theta_sin3),
+    .cos_value(cos_line[3]),
+    .sin_value(sin_line[3]),
     .out_i(err_xi),
     .out_q(err_xq)
   );
@@ -264,21 +366,21 @@ module cpr_tile
     .INPUT_BITS(7),
     .INVERSE(1'b1)
   ) u_error_rotator_y (
-    .product_clk(stage_clk[4]),
-    .sum_clk(stage_clk[5]),
+    .product_clk(load_clk[4]),
+    .sum_clk(error_clk),
     .clear(reset | !valid[4]),
     .in_i(error[2]),
     .in_q(error[3]),
-    .cos_value(theta_cos3),
-    .sin_value(theta_sin3),
+    .cos_value(cos_line[3]),
+    .sin_value(sin_line[3]),
     .out_i(err_yi),
     .out_q(err_yq)
   );
 
   // search candidates
   cpr_candidates u_candidates_x (
-    .product_clk(stage_clk[3]),
-    .candidate_clk(stage_clk[4]),
+    .product_clk(load_clk[3]),
+    .candidate_clk(load_clk[4]),
     .value_i(y_xi),
     .value_q(y_xq),
     .off_cos(off_cos_q),
@@ -290,8 +392,8 @@ module cpr_tile
   );
 
   cpr_candidates u_candidates_y (
-    .product_clk(stage_clk[3]),
-    .candidate_clk(stage_clk[4]),
+    .product_clk(load_clk[3]),
+    .candidate_clk(load_clk[4]),
     .value_i(y_yi),
     .value_q(y_yq),
     .off_cos(off_cos_q),
@@ -305,8 +407,8 @@ module cpr_tile
   // distances
   for (genvar k = 0; k < TEST_ANGLES; k++) begin : g_distance
     cpr_distance u_distance (
-      .slice_clk(stage_clk[5]),
-      .sum_clk(stage_clk[6]),
+      .slice_clk(load_clk[5]),
+      .sum_clk(distance_clk),
       .clear(reset | !valid[5]),
       .candidate_xi(candidate_xi[8*k+7 -: 8]),
       .candidate_xq(candidate_xq[8*k+7 -: 8]),
@@ -318,8 +420,8 @@ module cpr_tile
 
   // final rotation
   cpr_rotator u_final_rotator_x (
-    .product_clk(stage_clk[15]),
-    .sum_clk(stage_clk[16]),
+    .product_clk(final_clk),
+    .sum_clk(output_clk),
     .clear(reset | !valid[15]),
     .in_i(final_symbol[31:24]),
     .in_q(final_symbol[23:16]),
@@ -330,8 +432,8 @@ module cpr_tile
   );
 
   cpr_rotator u_final_rotator_y (
-    .product_clk(stage_clk[15]),
-    .sum_clk(stage_clk[16]),
+    .product_clk(final_clk),
+    .sum_clk(output_clk),
     .clear(reset | !valid[15]),
     .in_i(final_symbol[15:8]),
     .in_q(final_symbol[7:0]),
