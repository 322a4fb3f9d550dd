diff --git a/doc/interface.rst b/doc/interface.rst
index 6b88463..17042cb 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -88,7 +88,7 @@ Block ports
      - in
      - 1
      - west
-     - Scan shift enable
+     - Scan shift enable, low in functional operation
    * - ``scan_in``, ``scan_out``
      - in, out
      - 52 each
@@ -640,7 +640,7 @@ rotated by the ``choice_cos`` and ``choice_sin`` captured at edge 14.
      - in
      - 1
      - control
-     - Scan shift enable
+     - Scan shift enable, low in functional operation
    * - ``scan_in``, ``scan_out``
      - in, out
      - 3 each
diff --git a/doc/specification.rst b/doc/specification.rst
index 21942d4..88bd2ba 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -169,6 +169,21 @@ in reset.
      - Final rotation: products, then ``dm = rot(y, choice_cos, choice_sin)``
        into the corrected output register at edge 16
 
+The pipeline's clock gates follow the valid. A register loads at its edge
+only when the valid of the symbol that enters its stage is set, because what
+it would take as a valid leaves the stage is never read. The output registers
+and the phase detectors' registers also load as a valid leaves their stage, so
+that they clear behind the last valid. The offsets register, the four registers
+of (c, s) and the choice input register load only when the value to load
+differs from what they hold, and the ``theta`` input register only when bits
+15 to 5 of ``theta`` do, because at full load the offsets come from
+configuration and the loop's phase and the choice hold still for long runs. The registers of (c, s) also load at every edge
+for four clocks after the reset, so that a short reset still fills them from
+``theta``. Edges 5 to 14 of the hold line are a ring of ten rows. A
+row pointer advances at every edge of the tile's clock, the row that it names
+takes y as y leaves edge 4 with its valid set, and the final rotation reads the
+same row ten edges later, so only one row is clocked for each symbol.
+
 Slicer
 ~~~~~~
 
diff --git a/doc/verification.rst b/doc/verification.rst
index 16f19f9..882c25e 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -475,6 +475,44 @@ update was zero in all 48 such cycles of the twelve runs. The tool's proof
 cuts out instances, so the tiles' detector outputs are free there and the
 drain need not leave the loop's registers at zero.
 
+Clock gates of Release 1.5
+--------------------------
+
+Release 1.5 changes only the tile's clock gates (Gibli-CPR specification,
+Tile pipeline), and every output keeps its Release 1.4 value in every cycle,
+so the cases, the model and the testbenches are those of Release 1.4 and
+stand in for a proof of the patched RTL against Release 1.4's, which the
+moved registers keep from closing. Faults of the new gates were run in a
+scratch copy against the tile cases and the block runs:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Fault
+     - Caught by
+   * - A row gate of the hold line's ring held open
+     - All four tile cases
+   * - A register without a clear moved back onto a gate that opens as a
+       valid leaves
+     - None, since the stale load that it takes is never read
+   * - A change gate without its comparison, so that it opens at every load
+     - None, since it loads the value that it holds
+   * - A ring row gate without its write term
+     - None, since a row is read only after a valid has written it
+   * - The offsets' comparator without ``off_cos``
+     - None. The block never changes ``off_cos`` without ``off_sin``, and the
+       tile cases, which drive the tile's ports at random, change both
+       together.
+
+The last fault would pass a tile whose ``off_cos`` changes alone, which only
+a tile driven on its own ports can see, and the locked cases do not hold
+such a change. The ring's read multiplexer follows a pointer that runs with
+the tile's clock, so with the tile enabled and no valids it still moves the
+final rotation's products. The idle figure of 12.3% with every root gate held
+open is that of Releases 1.0 to 1.4. Raising ``scan_en`` outside scan opens
+the ring's row gates and changes the corrected outputs, so it must stay low
+in functional operation (Gibli-CPR interface).
+
 Project checks
 --------------
 
diff --git a/rtl/cpr_hold_line.sv b/rtl/cpr_hold_line.sv
index 1f02395..970e7c9 100644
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
+  logic [ROWS-1:0][31:0] held;
 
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
index 019740a..a808ba5 100644
--- a/rtl/cpr_tile.sv
+++ b/rtl/cpr_tile.sv
@@ -42,23 +42,32 @@ module cpr_tile
   logic        reset;
   logic        tile_clk;
   logic [16:1] valid;
-  logic [16:2] stage_clk;
-
-  logic [15:0]                          theta_q;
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
+  logic [4:1]   reset_line;
+  logic         flush;
+  logic         choice_clk;
+  logic         offsets_changed;
+  logic         theta_changed;
+  logic         choice_changed;
+
+  logic [15:5]                          theta_q;
   logic signed [7:0]                    symbol_xi;
   logic signed [7:0]                    symbol_xq;
   logic signed [7:0]                    symbol_yi;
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
+  logic [3:0][TRIG_BITS-1:0]            cos_line;
+  logic [3:0][TRIG_BITS-1:0]            sin_line;
 
   logic signed [7:0]                    y_xi;
   logic signed [7:0]                    y_xq;
@@ -105,81 +114,174 @@ module cpr_tile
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
+  // for long runs at full load, so their registers load only a value that differs from the one held.
+  // The five low bits of theta never reach the table, so they are neither held nor compared.
+  assign offsets_changed = {off_cos, off_sin} != {off_cos_q, off_sin_q};
+  assign theta_changed = theta[15:5] != theta_q;
+  assign choice_changed = {choice_cos, choice_sin} != {choice_cos_q, choice_sin_q};
+
+  cpr_clock_gate u_offsets_gate (
+    .clk(tile_clk),
+    .enable((valid[1] & offsets_changed) | reset),
+    .test_enable(scan_en),
+    .gated_clk(offsets_clk)
+  );
+
+  cpr_clock_gate u_theta_gate (
+    .clk(tile_clk),
+    .enable(theta_changed | reset),
+    .test_enable(scan_en),
+    .gated_clk(theta_clk)
+  );
+
+  cpr_clock_gate u_choice_gate (
+    .clk(tile_clk),
+    .enable((valid[13] & choice_changed) | reset),
+    .test_enable(scan_en),
+    .gated_clk(choice_clk)
+  );
+
   // input registers
   // edges -1 to 1 run on the root gate alone, because in_valid arrives a cycle after its symbol
+  always_ff @(posedge theta_clk) begin
+    theta_q <= theta[15:5];
+  end
+
   always_ff @(posedge tile_clk) begin
-    theta_q <= theta;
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
 
   // sine and cosine of theta, kept for the error rotator
   cpr_sincos u_sincos (
-    .phase(theta_q),
+    .phase({theta_q, 5'b0}),
     .cos_value(theta_cos),
     .sin_value(theta_sin)
   );
 
+  // (c, s) of edges 0 to 3, each register behind a gate of its own. The gates stay open for four
+  // clocks after the reset, so that a short reset still fills the chain from theta and no register
+  // is left holding an unknown that a change gate would keep.
   always_ff @(posedge tile_clk) begin
-    theta_cos0 <= theta_cos;
-    theta_sin0 <= theta_sin;
-    theta_cos1 <= theta_cos0;
-    theta_sin1 <= theta_sin0;
+    if (reset) begin
+      reset_line <= '1;
+    end else begin
+      reset_line <= {reset_line[3:1], 1'b0};
+    end
   end
 
-  always_ff @(posedge stage_clk[2]) begin
-    theta_cos2 <= theta_cos1;
-    theta_sin2 <= theta_sin1;
-  end
+  assign flush = reset | reset_line[4];
+  assign trig_load = {valid[2], valid[1], 2'b11};
+
+  for (genvar step = 0; step <= 3; step++) begin : g_trig
+    logic signed [TRIG_BITS-1:0] next_cos;
+    logic signed [TRIG_BITS-1:0] next_sin;
+    logic                        changed;
 
-  always_ff @(posedge stage_clk[3]) begin
-    theta_cos3 <= theta_cos2;
-    theta_sin3 <= theta_sin2;
+    if (step == 0) begin : g_first
+      assign next_cos = theta_cos;
+      assign next_sin = theta_sin;
+    end else begin : g_later
+      assign next_cos = cos_line[step-1];
+      assign next_sin = sin_line[step-1];
+    end
+
+    assign changed = {next_cos, next_sin} != {cos_line[step], sin_line[step]};
+
+    cpr_clock_gate u_gate (
+      .clk(tile_clk),
+      .enable((trig_load[step] & changed) | flush),
+      .test_enable(scan_en),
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
@@ -209,14 +311,18 @@ module cpr_tile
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
@@ -225,7 +331,7 @@ module cpr_tile
 
   // phase detectors
   cpr_phase_detector u_phase_detector_x (
-    .clk(stage_clk[4]),
+    .clk(detector_clk),
     .clear(reset | !valid[3]),
     .value_i(detector_symbol[31:24]),
     .value_q(detector_symbol[23:16]),
@@ -235,7 +341,7 @@ module cpr_tile
   );
 
   cpr_phase_detector u_phase_detector_y (
-    .clk(stage_clk[4]),
+    .clk(detector_clk),
     .clear(reset | !valid[3]),
     .value_i(detector_symbol[15:8]),
     .value_q(detector_symbol[7:0]),
@@ -249,13 +355,13 @@ module cpr_tile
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
@@ -264,21 +370,21 @@ module cpr_tile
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
@@ -290,8 +396,8 @@ module cpr_tile
   );
 
   cpr_candidates u_candidates_y (
-    .product_clk(stage_clk[3]),
-    .candidate_clk(stage_clk[4]),
+    .product_clk(load_clk[3]),
+    .candidate_clk(load_clk[4]),
     .value_i(y_yi),
     .value_q(y_yq),
     .off_cos(off_cos_q),
@@ -305,8 +411,8 @@ module cpr_tile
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
@@ -318,8 +424,8 @@ module cpr_tile
 
   // final rotation
   cpr_rotator u_final_rotator_x (
-    .product_clk(stage_clk[15]),
-    .sum_clk(stage_clk[16]),
+    .product_clk(final_clk),
+    .sum_clk(output_clk),
     .clear(reset | !valid[15]),
     .in_i(final_symbol[31:24]),
     .in_q(final_symbol[23:16]),
@@ -330,8 +436,8 @@ module cpr_tile
   );
 
   cpr_rotator u_final_rotator_y (
-    .product_clk(stage_clk[15]),
-    .sum_clk(stage_clk[16]),
+    .product_clk(final_clk),
+    .sum_clk(output_clk),
     .clear(reset | !valid[15]),
     .in_i(final_symbol[15:8]),
     .in_q(final_symbol[7:0]),
