diff --git a/rtl/psoct_egress.sv b/rtl/psoct_egress.sv
index 8e6304a..546aa83 100644
--- a/rtl/psoct_egress.sv
+++ b/rtl/psoct_egress.sv
@@ -19,6 +19,7 @@ module psoct_egress #(
     input  logic [11:0] res_axis_angle,
     input  logic [7:0]  res_uniformity,
     input  logic [8:0]  line_angle,
+    input  logic [7:0]  line_uniformity_min,
 
     output logic [31:0] m_axis_tdata,
     output logic [9:0]  m_axis_tuser,
@@ -48,9 +49,16 @@ module psoct_egress #(
     logic                     move;
     logic                     take;
 
+    // Ingress loads the next line's threshold at that line's depth-0 issue, at least 512 cycles
+    // after this line's last real pixel, so the threshold stands while the line arrives here.
+    logic masked;
+
+    assign masked = res_uniformity < line_uniformity_min;
+
     assign slot_in[33] = res_depth == 9'd511;
     assign slot_in[32] = res_first;
-    assign slot_in[31:0] = res_pad ? 32'd0 : {res_uniformity, res_axis_angle, res_retardation};
+    assign slot_in[31:24] = res_pad ? 8'd0 : res_uniformity;
+    assign slot_in[23:0] = (res_pad | masked) ? 24'd0 : {res_axis_angle, res_retardation};
 
     // head select, written out so that no pointer value reads past the last slot
     always_comb begin
diff --git a/rtl/psoct_engine.sv b/rtl/psoct_engine.sv
index ccc7fa6..5ee553f 100644
--- a/rtl/psoct_engine.sv
+++ b/rtl/psoct_engine.sv
@@ -73,6 +73,7 @@ module psoct_engine #(
     // configuration and status
     logic        cfg_enable;
     logic [3:0]  cfg_gain_shift;
+    logic [7:0]  cfg_uniformity_min;
     logic        status_line_open;
     logic        status_busy;
     logic [15:0] count_lines;
@@ -93,6 +94,7 @@ module psoct_engine #(
     logic       line_load;
     logic [8:0] line_angle;
     logic [3:0] line_gain_shift;
+    logic [7:0] line_uniformity_min;
     logic       line_restart;
     logic       credit_return;
 
@@ -146,6 +148,7 @@ module psoct_engine #(
         .s_axis_tready(s_axis_tready),
         .cfg_enable(cfg_enable),
         .cfg_gain_shift(cfg_gain_shift),
+        .cfg_uniformity_min(cfg_uniformity_min),
         .credit_return(credit_return),
         .pix_valid(pix_valid),
         .pix_first(pix_first),
@@ -155,6 +158,7 @@ module psoct_engine #(
         .line_load(line_load),
         .line_angle(line_angle),
         .line_gain_shift(line_gain_shift),
+        .line_uniformity_min(line_uniformity_min),
         .line_restart(line_restart),
         .status_line_open(status_line_open),
         .status_busy(status_busy),
@@ -269,6 +273,7 @@ module psoct_engine #(
         .res_axis_angle(res_axis_angle),
         .res_uniformity(res_uniformity),
         .line_angle(line_angle),
+        .line_uniformity_min(line_uniformity_min),
         .m_axis_tdata(m_axis_tdata),
         .m_axis_tuser(m_axis_tuser),
         .m_axis_tlast(m_axis_tlast),
@@ -305,6 +310,7 @@ module psoct_engine #(
         .core_port_rst_n(core_port_rst_n),
         .cfg_enable(cfg_enable),
         .cfg_gain_shift(cfg_gain_shift),
+        .cfg_uniformity_min(cfg_uniformity_min),
         .status_line_open(status_line_open),
         .status_busy(status_busy),
         .count_lines(count_lines),
diff --git a/rtl/psoct_ingress.sv b/rtl/psoct_ingress.sv
index a9a2940..ec0bea1 100644
--- a/rtl/psoct_ingress.sv
+++ b/rtl/psoct_ingress.sv
@@ -19,6 +19,7 @@ module psoct_ingress #(
 
     input  logic         cfg_enable,
     input  logic [3:0]   cfg_gain_shift,
+    input  logic [7:0]   cfg_uniformity_min,
     input  logic         credit_return,
 
     output logic         pix_valid,
@@ -30,6 +31,7 @@ module psoct_ingress #(
     output logic         line_load,
     output logic [8:0]   line_angle,
     output logic [3:0]   line_gain_shift,
+    output logic [7:0]   line_uniformity_min,
     output logic         line_restart,
 
     output logic         status_line_open,
@@ -77,6 +79,7 @@ module psoct_ingress #(
     logic [9:0] bin_index;
     logic [8:0] held_angle;
     logic [3:0] held_gain_shift;
+    logic [7:0] held_uniformity_min;
     logic       line_loaded;
     logic       restart_pending;
 
@@ -228,6 +231,14 @@ module psoct_ingress #(
         end
     end
 
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            held_uniformity_min <= 8'd0;
+        end else if (do_start) begin
+            held_uniformity_min <= cfg_uniformity_min;
+        end
+    end
+
     // issue register
     logic line_load_clk;
 
@@ -250,10 +261,12 @@ module psoct_ingress #(
         if (!rst_n) begin
             line_angle <= 9'd0;
             line_gain_shift <= 4'd0;
+            line_uniformity_min <= 8'd0;
             line_restart <= 1'b0;
         end else begin
             line_angle <= held_angle;
             line_gain_shift <= held_gain_shift;
+            line_uniformity_min <= held_uniformity_min;
             line_restart <= restart_pending;
         end
     end
diff --git a/rtl/psoct_regs.sv b/rtl/psoct_regs.sv
index 0475bc9..3243e4c 100644
--- a/rtl/psoct_regs.sv
+++ b/rtl/psoct_regs.sv
@@ -33,6 +33,7 @@ module psoct_regs #(
 
     output logic         cfg_enable,
     output logic [3:0]   cfg_gain_shift,
+    output logic [7:0]   cfg_uniformity_min,
 
     input  logic         status_line_open,
     input  logic         status_busy,
@@ -121,7 +122,7 @@ module psoct_regs #(
     always_comb begin
         case (register_index)
             3'd0: register_value = BLOCK_ID;
-            3'd1: register_value = {20'd0, cfg_gain_shift, 7'd0, cfg_enable};
+            3'd1: register_value = {8'd0, cfg_uniformity_min, 4'd0, cfg_gain_shift, 7'd0, cfg_enable};
             3'd2: register_value = {30'd0, status_busy, status_line_open};
             3'd3: register_value = {16'd0, count_lines};
             3'd4: register_value = {16'd0, count_early_starts};
@@ -270,6 +271,7 @@ module psoct_regs #(
         if (!rst_n) begin
             cfg_enable <= 1'b0;
             cfg_gain_shift <= 4'd6;
+            cfg_uniformity_min <= 8'd0;
         end else if (write_effect & in_registers & (register_index == 3'd1)) begin
             if (write_strobe[0]) begin
                 cfg_enable <= write_data[0];
@@ -277,6 +279,9 @@ module psoct_regs #(
             if (write_strobe[1]) begin
                 cfg_gain_shift <= write_data[11:8];
             end
+            if (write_strobe[2]) begin
+                cfg_uniformity_min <= write_data[23:16];
+            end
         end
     end
 
