diff -ruN a/rtl/psoct_engine.sv b/rtl/psoct_engine.sv
--- a/rtl/psoct_engine.sv	2026-12-24 08:03:46.769367569 +0000
+++ b/rtl/psoct_engine.sv	2026-12-24 08:10:19.273365036 +0000
@@ -77,6 +77,7 @@
     logic        cfg_enable;
     logic [3:0]  cfg_gain_shift;
     logic [7:0]  cfg_uniformity_min;
+    logic        cfg_axis_negate;
     logic        status_line_open;
     logic        status_busy;
     logic [15:0] count_lines;
@@ -98,6 +99,7 @@
     logic [8:0] line_angle;
     logic [3:0] line_gain_shift;
     logic [7:0] line_uniformity_min;
+    logic       line_axis_negate;
     logic       line_restart;
     logic       credit_return;
 
@@ -152,6 +154,7 @@
         .cfg_enable(cfg_enable),
         .cfg_gain_shift(cfg_gain_shift),
         .cfg_uniformity_min(cfg_uniformity_min),
+        .cfg_axis_negate(cfg_axis_negate),
         .credit_return(credit_return),
         .pix_valid(pix_valid),
         .pix_first(pix_first),
@@ -162,6 +165,7 @@
         .line_angle(line_angle),
         .line_gain_shift(line_gain_shift),
         .line_uniformity_min(line_uniformity_min),
+        .line_axis_negate(line_axis_negate),
         .line_restart(line_restart),
         .status_line_open(status_line_open),
         .status_busy(status_busy),
@@ -258,7 +262,8 @@
         .res_depth(res_depth),
         .res_retardation(res_retardation),
         .res_axis_angle(res_axis_angle),
-        .res_uniformity(res_uniformity)
+        .res_uniformity(res_uniformity),
+        .line_axis_negate(line_axis_negate)
     );
 
     psoct_egress #(
@@ -289,6 +294,7 @@
     psoct_regs #(
         .PIXEL_CYCLES(PIXEL_CYCLES)
     ) u_regs (
+        .clk(clk),
         .s_axil_aclk(s_axil_aclk),
         .rst_n(axil_rst_n),
         .scan_en(scan_en),
@@ -314,6 +320,7 @@
         .cfg_enable(cfg_enable),
         .cfg_gain_shift(cfg_gain_shift),
         .cfg_uniformity_min(cfg_uniformity_min),
+        .cfg_axis_negate(cfg_axis_negate),
         .status_line_open(status_line_open),
         .status_busy(status_busy),
         .count_lines(count_lines),
diff -ruN a/rtl/psoct_ingress.sv b/rtl/psoct_ingress.sv
--- a/rtl/psoct_ingress.sv	2026-12-24 08:03:46.769431419 +0000
+++ b/rtl/psoct_ingress.sv	2026-12-24 08:03:55.653297713 +0000
@@ -20,6 +20,7 @@
     input  logic         cfg_enable,
     input  logic [3:0]   cfg_gain_shift,
     input  logic [7:0]   cfg_uniformity_min,
+    input  logic         cfg_axis_negate,
     input  logic         credit_return,
 
     output logic         pix_valid,
@@ -32,6 +33,7 @@
     output logic [8:0]   line_angle,
     output logic [3:0]   line_gain_shift,
     output logic [7:0]   line_uniformity_min,
+    output logic         line_axis_negate,
     output logic         line_restart,
 
     output logic         status_line_open,
@@ -80,6 +82,7 @@
     logic [8:0] held_angle;
     logic [3:0] held_gain_shift;
     logic [7:0] held_uniformity_min;
+    logic       held_axis_negate;
     logic       line_loaded;
     logic       restart_pending;
 
@@ -239,6 +242,25 @@
         end
     end
 
+    // AXIS_NEGATE (release 2.1) is held like UNIFORMITY_MIN, and its line copy is loaded at the
+    // same depth-0 issue from the plain clock with an enable, since it was added in the metal
+    // layers on a spare flip-flop of the clk tree.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            held_axis_negate <= 1'b0;
+        end else if (do_start) begin
+            held_axis_negate <= cfg_axis_negate;
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            line_axis_negate <= 1'b0;
+        end else if (do_load) begin
+            line_axis_negate <= held_axis_negate;
+        end
+    end
+
     // issue register
     logic line_load_clk;
 
diff -ruN a/rtl/psoct_recur.sv b/rtl/psoct_recur.sv
--- a/rtl/psoct_recur.sv	2026-12-24 08:03:46.769531436 +0000
+++ b/rtl/psoct_recur.sv	2026-12-24 08:10:19.274838358 +0000
@@ -24,7 +24,8 @@
     output logic [8:0]  res_depth,
     output logic [11:0] res_retardation,
     output logic [11:0] res_axis_angle,
-    output logic [7:0]  res_uniformity
+    output logic [7:0]  res_uniformity,
+    input  logic        line_axis_negate
 );
 
     localparam int STAGES = 16;
@@ -878,10 +879,15 @@
 
     // outputs
     logic [11:0] angle_rounded;
+    logic [11:0] angle_result;
 
     assign angle_rounded = (vector_angle[15:4] + 12'(vector_angle[3]))
                          & ~12'(vector_angle[3:0] == 4'b1000);
 
+    // AXIS_NEGATE (release 2.1): a line whose copy is set leaves with (4096 - a) mod 4096. The
+    // copy is loaded at the line's depth-0 issue and stands while the line's results pass here.
+    assign angle_result = vector_zero ? '0 : angle_rounded;
+
     logic stage15_clk;
 
     clock_gate u_stage15_gate (
@@ -897,7 +903,7 @@
         res_depth <= depth_d;
         res_retardation <= retardation_d;
         res_uniformity <= uniformity_d;
-        res_axis_angle <= vector_zero ? '0 : angle_rounded;
+        res_axis_angle <= line_axis_negate ? 12'd0 - angle_result : angle_result;
     end
 
 endmodule
diff -ruN a/rtl/psoct_regs.sv b/rtl/psoct_regs.sv
--- a/rtl/psoct_regs.sv	2026-12-24 08:03:46.769769483 +0000
+++ b/rtl/psoct_regs.sv	2026-12-24 11:07:30.975173480 +0000
@@ -6,6 +6,7 @@
 module psoct_regs #(
     parameter int PIXEL_CYCLES = 4
 ) (
+    input  logic         clk,
     input  logic         s_axil_aclk,
     input  logic         rst_n,
     input  logic         scan_en,
@@ -34,6 +35,7 @@
     output logic         cfg_enable,
     output logic [3:0]   cfg_gain_shift,
     output logic [7:0]   cfg_uniformity_min,
+    output logic         cfg_axis_negate,
 
     input  logic         status_line_open,
     input  logic         status_busy,
@@ -122,7 +124,7 @@
     always_comb begin
         case (register_index)
             3'd0: register_value = BLOCK_ID;
-            3'd1: register_value = {8'd0, cfg_uniformity_min, 4'd0, cfg_gain_shift, 7'd0, cfg_enable};
+            3'd1: register_value = {7'd0, cfg_axis_negate, cfg_uniformity_min, 4'd0, cfg_gain_shift, 7'd0, cfg_enable};
             3'd2: register_value = {30'd0, status_busy, status_line_open};
             3'd3: register_value = {16'd0, count_lines};
             3'd4: register_value = {16'd0, count_early_starts};
@@ -285,6 +287,40 @@
         end
     end
 
+    // AXIS_NEGATE (release 2.1) was added in the metal layers on spare flip-flops, which all hang
+    // on clk, twice the rate of s_axil_aclk with every s_axil_aclk rising edge on a clk rising
+    // edge. The execute cycle spans two clk cycles, and no execute cycle follows another. The
+    // phase register is low in the second clk cycle of the execute cycle alone, so the field loads
+    // on the s_axil_aclk edge, together with the rest of CTRL. At every clk edge between two
+    // s_axil_aclk edges the phase register holds the load off, which the constraints of the
+    // release 2.1 layout count on (two clk cycles from s_axil_aclk into the field).
+    logic ctrl_write_high;
+    logic axis_negate_phase;
+
+    assign ctrl_write_high = write_effect & in_registers & (register_index == 3'd1) & write_strobe[3];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            axis_negate_phase <= 1'b0;
+        end else begin
+            axis_negate_phase <= ~((state == EXECUTE) & axis_negate_phase);
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            cfg_axis_negate <= 1'b0;
+        end else if (ctrl_write_high & ~axis_negate_phase) begin
+            cfg_axis_negate <= write_data[24];
+        end
+    end
+
+    // The load must fall on an s_axil_aclk rising edge, where s_axil_aclk is still sampled low.
+    axis_negate_on_axil_edge : assert property (@(posedge clk) disable iff (!rst_n)
+        ctrl_write_high & ~axis_negate_phase |-> !s_axil_aclk);
+    axis_negate_held_between : assert property (@(posedge clk) disable iff (!rst_n)
+        s_axil_aclk & (state != COLLECT) |-> axis_negate_phase);
+
     always_ff @(posedge s_axil_aclk or negedge rst_n) begin
         if (!rst_n) begin
             staging <= '0;
