diff --git a/doc/specification.rst b/doc/specification.rst
index 21942d4..47ec27e 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -169,6 +169,17 @@ in reset.
      - Final rotation: products, then ``dm = rot(y, choice_cos, choice_sin)``
        into the corrected output register at edge 16
 
+The pipeline's clock gates follow the valid. A register loads at its edge
+only when the valid of the symbol that enters its stage is set, because what
+it would take as a valid leaves the stage is never read. The output registers
+and the phase detectors' registers also load as a valid leaves their stage, so
+that they clear behind the last valid. The offsets register loads only when
+``off_cos`` or ``off_sin`` differs from what it holds, since the offsets come
+from configuration. Edges 5 to 14 of the hold line are a ring of ten rows. A
+row pointer advances at every edge of the tile's clock, the row that it names
+takes y as y leaves edge 4 with its valid set, and the final rotation reads the
+same row ten edges later, so only one row is clocked for each symbol.
+
 Slicer
 ~~~~~~
 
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
index 019740a..a3f1bd7 100644
--- a/rtl/cpr_tile.sv
+++ b/rtl/cpr_tile.sv
@@ -42,7 +42,14 @@ module cpr_tile
   logic        reset;
   logic        tile_clk;
   logic [16:1] valid;
-  logic [16:2] stage_clk;
+  logic [5:2]   load_clk;
+  logic [15:14] final_clk;
+  logic         detector_clk;
+  logic         error_clk;
+  logic         distance_clk;
+  logic         output_clk;
+  logic         offsets_clk;
+  logic         offsets_changed;
 
   logic [15:0]                          theta_q;
   logic signed [7:0]                    symbol_xi;
@@ -105,16 +112,66 @@ module cpr_tile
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
 
+  for (genvar stage = 14; stage <= 15; stage++) begin : g_final_gate
+    cpr_clock_gate u_gate (
+      .clk(tile_clk),
+      .enable(valid[stage-1] | reset),
+      .test_enable(scan_en),
+      .gated_clk(final_clk[stage])
+    );
+  end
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
+  // The offsets come from configuration and seldom change, so their register loads only when a
+  // valid enters edge 2 with new values.
+  assign offsets_changed = off_cos != off_cos_q || off_sin != off_sin_q;
+
+  cpr_clock_gate u_offsets_gate (
+    .clk(tile_clk),
+    .enable((valid[1] & offsets_changed) | reset),
+    .test_enable(scan_en),
+    .gated_clk(offsets_clk)
+  );
+
   // input registers
   // edges -1 to 1 run on the root gate alone, because in_valid arrives a cycle after its symbol
   always_ff @(posedge tile_clk) begin
@@ -125,12 +182,12 @@ module cpr_tile
     symbol_yq <= sym_yq;
   end
 
-  always_ff @(posedge stage_clk[2]) begin
+  always_ff @(posedge offsets_clk) begin
     off_cos_q <= off_cos;
     off_sin_q <= off_sin;
   end
 
-  always_ff @(posedge stage_clk[14]) begin
+  always_ff @(posedge final_clk[14]) begin
     choice_cos_q <= choice_cos;
     choice_sin_q <= choice_sin;
   end
@@ -149,12 +206,12 @@ module cpr_tile
     theta_sin1 <= theta_sin0;
   end
 
-  always_ff @(posedge stage_clk[2]) begin
+  always_ff @(posedge load_clk[2]) begin
     theta_cos2 <= theta_cos1;
     theta_sin2 <= theta_sin1;
   end
 
-  always_ff @(posedge stage_clk[3]) begin
+  always_ff @(posedge load_clk[3]) begin
     theta_cos3 <= theta_cos2;
     theta_sin3 <= theta_sin2;
   end
@@ -162,7 +219,7 @@ module cpr_tile
   // derotator
   cpr_rotator u_derotator_x (
     .product_clk(tile_clk),
-    .sum_clk(stage_clk[2]),
+    .sum_clk(load_clk[2]),
     .clear(1'b0),
     .in_i(symbol_xi),
     .in_q(symbol_xq),
@@ -174,7 +231,7 @@ module cpr_tile
 
   cpr_rotator u_derotator_y (
     .product_clk(tile_clk),
-    .sum_clk(stage_clk[2]),
+    .sum_clk(load_clk[2]),
     .clear(1'b0),
     .in_i(symbol_yi),
     .in_q(symbol_yq),
@@ -209,14 +266,18 @@ module cpr_tile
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
@@ -225,7 +286,7 @@ module cpr_tile
 
   // phase detectors
   cpr_phase_detector u_phase_detector_x (
-    .clk(stage_clk[4]),
+    .clk(detector_clk),
     .clear(reset | !valid[3]),
     .value_i(detector_symbol[31:24]),
     .value_q(detector_symbol[23:16]),
@@ -235,7 +296,7 @@ module cpr_tile
   );
 
   cpr_phase_detector u_phase_detector_y (
-    .clk(stage_clk[4]),
+    .clk(detector_clk),
     .clear(reset | !valid[3]),
     .value_i(detector_symbol[15:8]),
     .value_q(detector_symbol[7:0]),
@@ -249,8 +310,8 @@ module cpr_tile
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
@@ -264,8 +325,8 @@ module cpr_tile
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
@@ -277,8 +338,8 @@ module cpr_tile
 
   // search candidates
   cpr_candidates u_candidates_x (
-    .product_clk(stage_clk[3]),
-    .candidate_clk(stage_clk[4]),
+    .product_clk(load_clk[3]),
+    .candidate_clk(load_clk[4]),
     .value_i(y_xi),
     .value_q(y_xq),
     .off_cos(off_cos_q),
@@ -290,8 +351,8 @@ module cpr_tile
   );
 
   cpr_candidates u_candidates_y (
-    .product_clk(stage_clk[3]),
-    .candidate_clk(stage_clk[4]),
+    .product_clk(load_clk[3]),
+    .candidate_clk(load_clk[4]),
     .value_i(y_yi),
     .value_q(y_yq),
     .off_cos(off_cos_q),
@@ -305,8 +366,8 @@ module cpr_tile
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
@@ -318,8 +379,8 @@ module cpr_tile
 
   // final rotation
   cpr_rotator u_final_rotator_x (
-    .product_clk(stage_clk[15]),
-    .sum_clk(stage_clk[16]),
+    .product_clk(final_clk[15]),
+    .sum_clk(output_clk),
     .clear(reset | !valid[15]),
     .in_i(final_symbol[31:24]),
     .in_q(final_symbol[23:16]),
@@ -330,8 +391,8 @@ module cpr_tile
   );
 
   cpr_rotator u_final_rotator_y (
-    .product_clk(stage_clk[15]),
-    .sum_clk(stage_clk[16]),
+    .product_clk(final_clk[15]),
+    .sum_clk(output_clk),
     .clear(reset | !valid[15]),
     .in_i(final_symbol[15:8]),
     .in_q(final_symbol[7:0]),
