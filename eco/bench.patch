diff --git a/tb/psoct_engine_tb.sv b/tb/psoct_engine_tb.sv
index 91012a2..24547b6 100644
--- a/tb/psoct_engine_tb.sv
+++ b/tb/psoct_engine_tb.sv
@@ -398,17 +398,22 @@ module psoct_engine_tb;
         end
     endtask
 
+    // CTRL of a line: UNIFORMITY_MIN from bits 31:24 of its word, the low fields from bits 11:0
+    function automatic logic [31:0] ctrl_of(input int line);
+        return {8'd0, line_words[line][31:24], 4'd0, line_words[line][11:0]};
+    endfunction
+
     task automatic program_case_start();
         cal_rewritten = 0;
         write_version(0);
-        write_ctrl({20'd0, line_words[0][11:0]});
+        write_ctrl(ctrl_of(0));
     endtask
 
     // CTRL and calibration as the case expects before its first line
     task automatic restore_case_start();
         if (cal_rewritten) write_version(0);
         cal_rewritten = 0;
-        if (ctrl_shadow != {20'd0, line_words[0][11:0]}) write_ctrl({20'd0, line_words[0][11:0]});
+        if (ctrl_shadow != ctrl_of(0)) write_ctrl(ctrl_of(0));
     endtask
 
     task automatic apply_rule(input int line);
@@ -419,8 +424,8 @@ module psoct_engine_tb;
             version = int'(line_words[line][23:16]);
             previous = line > 0 ? int'(line_words[line - 1][23:16]) : 0;
             if (version > previous) write_version(version);
-            if (line + 1 < line_total && line_words[line + 1][11:0] != line_words[line][11:0]) begin
-                write_ctrl({20'd0, line_words[line + 1][11:0]});
+            if (line + 1 < line_total && ctrl_of(line + 1) != ctrl_of(line)) begin
+                write_ctrl(ctrl_of(line + 1));
                 if (rule_readback) reg_expect(CTRL, ctrl_shadow, "CTRL");
             end
         end
@@ -1371,7 +1376,7 @@ module psoct_engine_tb;
             fail($sformatf("overlap gap %0d hold %0d: second access answered in cycle %0d, first in %0d", gap, hold,
                            answered[1], answered[0]));
         for (int i = 0; i < 2; i++) begin
-            if (is_write[i] && address[i] == CTRL) ctrl_shadow = value[i] & 32'h0000_0f01;
+            if (is_write[i] && address[i] == CTRL) ctrl_shadow = value[i] & 32'h00ff_0f01;
         end
     endtask
 
@@ -1404,7 +1409,7 @@ module psoct_engine_tb;
 
         // CTRL fields and byte strobes
         reg_write(CTRL, 32'hffff_ffff);
-        reg_expect(CTRL, 32'h0000_0f01, "CTRL all ones");
+        reg_expect(CTRL, 32'h00ff_0f01, "CTRL all ones");
         reg_write(CTRL, 32'h0000_0000);
         reg_expect(CTRL, 32'h0000_0000, "CTRL zero");
         write_strobe(CTRL, 32'hffff_ffff, 4'b0001);
@@ -1541,6 +1546,324 @@ module psoct_engine_tb;
         reg_expect(CTRL, 32'h0000_0901, "CTRL after core reset");
     endtask
 
+    // CTRL.UNIFORMITY_MIN against the line framing, the two resets and a full output FIFO
+    localparam int EGRESS_ENTRIES = 32;
+    localparam int STALL_LINE = 4;
+    localparam int STALL_DEPTH = 300;
+    localparam int STALL_CYCLES = 600;
+    localparam int LATE_WRITE_BIN = 700;
+    localparam int SHORT_WRITE_BIN = 300;
+    localparam int AXIL_RESET_LINE = 4;
+    localparam int AXIL_RESET_BIN = 300;
+    localparam int CORE_RESET_BIN = 700;
+
+    // Edges of the line starts taken, of the depth-0 pixels taken and of the last rise of
+    // s_axil_bvalid, numbered as clk_edges counts them.
+    longint start_edge [LINE_LIMIT];
+    longint first_pixel_edge [LINE_LIMIT];
+    int     starts_seen = 0;
+    int     firsts_seen = 0;
+    longint bvalid_edge = 0;
+    bit     bvalid_before = 0;
+
+    always @(posedge clk) begin
+        if (s_axis_tvalid && s_axis_tready && s_axis_tuser[0]) begin
+            if (starts_seen < LINE_LIMIT) start_edge[starts_seen] = clk_edges + 1;
+            starts_seen++;
+        end
+        if (m_axis_tvalid && m_axis_tready && m_axis_tuser[0] && !core_masked) begin
+            if (firsts_seen < LINE_LIMIT) first_pixel_edge[firsts_seen] = clk_edges + 1;
+            firsts_seen++;
+        end
+        if (s_axil_bvalid && !bvalid_before) bvalid_edge = clk_edges;
+        bvalid_before = s_axil_bvalid;
+    end
+
+    task automatic clear_edges();
+        starts_seen = 0;
+        firsts_seen = 0;
+    endtask
+
+    function automatic int start_index(input int line);
+        int index;
+        index = u_source.next_start(0);
+        for (int k = 0; k < line; k++) index = u_source.next_start(index + 1);
+        return index;
+    endfunction
+
+    function automatic int line_length(input int line);
+        int start;
+        start = start_index(line);
+        return u_source.next_start(start + 1) - start;
+    endfunction
+
+    // Whether two thresholds treat some pixel of a line differently, as the expected pixels show it.
+    // Depths 0 to 3 carry no retardation or axis, so a line that ends there counts as showing.
+    function automatic bit shows(input int line, input logic [31:0] first, input logic [31:0] second);
+        int low;
+        int high;
+        int depths;
+        logic [43:0] pixel;
+        low = int'(first[23:16] < second[23:16] ? first[23:16] : second[23:16]);
+        high = int'(first[23:16] < second[23:16] ? second[23:16] : first[23:16]);
+        depths = line_length(line) - 512;
+        if (depths > 512) depths = 512;
+        if (depths <= 4) return 1;
+        for (int depth = 4; depth < depths; depth++) begin
+            pixel = u_sink.expected[512 * line + depth];
+            if (int'(pixel[31:24]) >= low && int'(pixel[31:24]) < high) return 1;
+        end
+        return 0;
+    endfunction
+
+    task automatic expect_visible(input int line, input logic [31:0] kept, input logic [31:0] other, input string how);
+        if (!shows(line, kept, other))
+            fail($sformatf("line %0d: thresholds %0d and %0d give the same pixels, so the %s shows nothing", line,
+                           kept[23:16], other[23:16], how));
+    endtask
+
+    // A decoy threshold that differs from this line's and from the next one's where it shows
+    function automatic logic [31:0] decoy_for(input int line);
+        logic [31:0] decoy;
+        decoy = ctrl_of(line);
+        for (int candidate = 255; candidate >= 0; candidate -= 255) begin
+            decoy[23:16] = 8'(candidate);
+            if (shows(line, ctrl_of(line), decoy) && (line + 1 >= line_total || shows(line + 1, ctrl_of(line + 1), decoy)))
+                return decoy;
+        end
+        return ctrl_of(line);
+    endfunction
+
+    // clk edges from an s_axil_aclk-aligned falling edge to the rise of s_axil_bvalid, at which CTRL
+    // takes the written value
+    int write_edges;
+
+    task automatic align_to_axil();
+        @(negedge clk);
+        while (!s_axil_aclk) @(negedge clk);
+    endtask
+
+    task automatic measure_ctrl_write();
+        longint called;
+        int response;
+        lock_axil();
+        align_to_axil();
+        called = clk_edges;
+        u_axil.write(CTRL, ctrl_shadow, response);
+        unlock_axil();
+        write_edges = int'(bvalid_edge - called);
+        $display("a CTRL write takes effect %0d clk edges after it is offered", write_edges);
+        if (response != OKAY || write_edges < 2) fail($sformatf("CTRL write answered %s after %0d edges",
+                                                                 response_name(response), write_edges));
+    endtask
+
+    // The source waits at the start of line. CTRL is written so that it changes offset clk edges after
+    // the edge at which the input port takes the start: 0 is the edge before ingress samples the start,
+    // 1 the edge at which it does, which must keep the old value.
+    task automatic timed_start(input int line, input logic [31:0] value, input int offset);
+        int response;
+        wait_source_idle();
+        repeat (16) @(negedge clk);
+        lock_axil();
+        align_to_axil();
+        fork
+            u_axil.write(CTRL, value, response);
+            begin
+                repeat (write_edges - offset - 1) @(posedge clk);
+                u_source.stop_at = u_source.next_start(u_source.next + 1);
+            end
+        join
+        unlock_axil();
+        if (response != OKAY) fail($sformatf("timed CTRL write before line %0d: %s", line, response_name(response)));
+        ctrl_shadow = value;
+        wait_position(line, 0);
+        if (bvalid_edge - start_edge[line] != offset)
+            fail($sformatf("CTRL changed %0d edges after line %0d started, expected %0d", bvalid_edge - start_edge[line],
+                           line, offset));
+    endtask
+
+    // Pass 1: the writing rule, a stall that fills the output FIFO inside a masked line, and the line
+    // after the cut at bin 513 starting while the cut line's depth 0 is still in the pipeline.
+    task automatic threshold_stream();
+        int accepted;
+        int received;
+        int margin;
+
+        clear_edges();
+        u_sink.long_stall_at = 512 * STALL_LINE + STALL_DEPTH;
+        u_sink.long_stall_cycles = STALL_CYCLES;
+        stream_from_start();
+
+        wait_pixels(512 * STALL_LINE + STALL_DEPTH);
+        repeat (STALL_CYCLES / 2) @(negedge clk);
+        accepted = u_source.accepted;
+        repeat (STALL_CYCLES / 2 - 8) @(negedge clk);
+        if (u_source.accepted != accepted || u_sink.received != 512 * STALL_LINE + STALL_DEPTH)
+            fail($sformatf("input taken during the output stall (%0d bins), so the FIFO never filled",
+                           u_source.accepted - accepted));
+        wait_pixels(512 * STALL_LINE + STALL_DEPTH + 1);
+        received = u_sink.received;
+        repeat (EGRESS_ENTRIES + 1) @(negedge clk);
+        if (u_sink.received - received < EGRESS_ENTRIES - 1)
+            fail($sformatf("%0d pixels in the %0d cycles after the stall, expected a full FIFO",
+                           u_sink.received - received + 1, EGRESS_ENTRIES + 1));
+
+        wait_source_idle();
+        wait_pixels(pixel_total);
+        drain();
+        if (u_sink.received != pixel_total)
+            fail($sformatf("%0d pixels received, expected %0d", u_sink.received, pixel_total));
+
+        for (int line = 0; line + 1 < line_total; line++) begin
+            if (line_length(line) == 513) begin
+                margin = int'(first_pixel_edge[line] - start_edge[line + 1]);
+                $display("line %0d starts %0d cycles before depth 0 of the cut line %0d leaves", line + 1, margin, line);
+                if (margin < 4) fail($sformatf("line %0d started only %0d cycles before the cut line's depth 0 left",
+                                               line + 1, margin));
+            end
+        end
+    endtask
+
+    // Pass 2: every line start but the first timed against a CTRL write. At odd lines a decoy lands on
+    // the sampling edge after the line's own value was written in mid-line, and the line keeps its own.
+    // At even lines the line's value lands one edge earlier, and the line takes it.
+    task automatic threshold_timed();
+        logic [31:0] decoy;
+        int position;
+
+        measure_ctrl_write();
+        clear_edges();
+        stream_from_start();
+        u_source.stop_at = start_index(1);
+        for (int line = 1; line < line_total; line++) begin
+            if (line % 2) begin
+                position = line_length(line - 1) > LATE_WRITE_BIN ? LATE_WRITE_BIN : SHORT_WRITE_BIN;
+                wait_position(line - 1, position);
+                expect_visible(line - 1, ctrl_of(line - 1), ctrl_of(line), "write in mid-line");
+                write_ctrl(ctrl_of(line));
+                decoy = decoy_for(line);
+                expect_visible(line, ctrl_of(line), decoy, "decoy at the line start");
+                timed_start(line, decoy, 1);
+            end else begin
+                expect_visible(line, ctrl_of(line), ctrl_shadow, "write before the line start");
+                timed_start(line, ctrl_of(line), 0);
+            end
+        end
+        wait_source_idle();
+        wait_pixels(pixel_total);
+        drain();
+        if (u_sink.received != pixel_total)
+            fail($sformatf("%0d pixels received, expected %0d", u_sink.received, pixel_total));
+    endtask
+
+    // Pass 3: a register reset in mid-line. The open line keeps its threshold, and the next line
+    // starts with the reset value 0, since only ENABLE and GAIN_SHIFT are written again.
+    task automatic threshold_axil_reset();
+        logic [31:0] low_fields;
+
+        stream_from_start();
+        wait_position(AXIL_RESET_LINE, 0);
+        rule_enabled = 0;
+        u_source.stop_at = start_index(AXIL_RESET_LINE + 1);
+        if (ctrl_shadow[23:16] == 8'd0 || ctrl_of(AXIL_RESET_LINE + 1)[23:16] != 8'd0)
+            fail("the register reset needs a line with a threshold before one without");
+        expect_visible(AXIL_RESET_LINE, ctrl_shadow, 32'd0, "register reset");
+        expect_visible(AXIL_RESET_LINE + 1, ctrl_shadow, 32'd0, "register reset");
+        wait_position(AXIL_RESET_LINE, AXIL_RESET_BIN);
+        @(negedge clk);
+        while (!s_axil_aclk) @(negedge clk);
+        pulse_axil_reset(4);
+        ctrl_shadow = CTRL_RESET;
+        reg_expect(CTRL, CTRL_RESET, "CTRL after register reset");
+        low_fields = ctrl_of(AXIL_RESET_LINE + 1);
+        write_strobe(CTRL, low_fields, 4'b0011);
+        ctrl_shadow = {20'd0, low_fields[11:0]};
+        reg_expect(CTRL, ctrl_shadow, "CTRL with ENABLE and GAIN_SHIFT written after register reset");
+        wait_source_idle();
+        rule_enabled = 1;
+        u_source.stop_at = bin_total;
+        wait_source_idle();
+        wait_pixels(pixel_total);
+        drain();
+        if (u_sink.received != pixel_total)
+            fail($sformatf("%0d pixels received, expected %0d", u_sink.received, pixel_total));
+    endtask
+
+    // Pass 4: a core reset in mid-line keeps CTRL, and the case from its start takes line 0's
+    // threshold from it unwritten.
+    task automatic threshold_core_reset(output int dropped);
+        int accepted;
+        logic [31:0] data;
+
+        if (ctrl_of(0)[23:16] == 8'd0) fail("line 0 of the case needs a threshold for the core reset");
+        expect_visible(0, ctrl_of(0), 32'd0, "core reset");
+        rule_enabled = 0;
+        stream_from_start();
+        u_source.stop_at = start_index(1);
+        wait_position(0, CORE_RESET_BIN);
+        pulse_core_reset(4);
+        accepted = u_source.accepted;
+        u_sink.restart();
+        wait_source_idle();
+        drain();
+        dropped = u_source.accepted - accepted;
+        reg_read_after_core_reset(LINES, data);
+        expect_counters(0, 0, dropped, 0, 0);
+        reg_expect(CTRL, ctrl_of(0), "CTRL after core reset");
+        rule_enabled = 1;
+        restore_case_start();
+        run_case();
+    endtask
+
+    task automatic fresh_history();
+        logic [31:0] data;
+        pulse_core_reset(4);
+        reg_read_after_core_reset(LINES, data);
+        u_sink.restart();
+        restore_case_start();
+    endtask
+
+    task automatic test_threshold();
+        int dropped;
+
+        release_initial_resets(0);
+
+        // the field, its byte strobe and the bits around it
+        reg_expect(CTRL, CTRL_RESET, "CTRL");
+        write_strobe(CTRL, 32'h1234_5678, 4'b0100);
+        reg_expect(CTRL, 32'h0034_0600, "CTRL byte 2");
+        write_strobe(CTRL, 32'hffff_ffff, 4'b1000);
+        reg_expect(CTRL, 32'h0034_0600, "CTRL byte 3");
+        write_strobe(CTRL, 32'hffff_ffff, 4'b0011);
+        reg_expect(CTRL, 32'h0034_0f01, "CTRL bytes 0 and 1");
+        reg_write(CTRL, 32'hff00_f0fe);
+        reg_expect(CTRL, 32'h0000_0000, "CTRL with UNIFORMITY_MIN cleared");
+        ctrl_shadow = 32'h0000_0000;
+
+        start_case("threshold");
+        if (output_lines != line_total) fail("every line of the threshold case must give an output line");
+        u_sink.ready_percent = 100;
+
+        threshold_stream();
+        check_case_counters();
+
+        fresh_history();
+        rule_enabled = 0;
+        threshold_timed();
+        rule_enabled = 1;
+        check_case_counters();
+
+        fresh_history();
+        threshold_axil_reset();
+        check_case_counters();
+
+        fresh_history();
+        threshold_core_reset(dropped);
+        expect_counters(output_lines, expect_early, expect_dropped_bins + dropped, expect_dropped_lines,
+                        expect_line_open);
+        reg_expect(CTRL, ctrl_shadow, "CTRL at the end");
+    endtask
+
     // run selection
     string test_name;
     int seed;
@@ -1566,6 +1889,7 @@ module psoct_engine_tb;
             "reset_sweep": test_reset_sweep();
             "regs": test_regs();
             "test_mode": test_test_mode();
+            "threshold": test_threshold();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
         finish_run();
