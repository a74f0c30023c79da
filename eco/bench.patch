diff -ruN a/tb/psoct_engine_tb.sv b/tb/psoct_engine_tb.sv
--- a/tb/psoct_engine_tb.sv
+++ b/tb/psoct_engine_tb.sv
@@ -398,9 +398,10 @@
         end
     endtask
 
-    // CTRL of a line: UNIFORMITY_MIN from bits 31:24 of its word, the low fields from bits 11:0
+    // CTRL of a line: UNIFORMITY_MIN from bits 31:24 of its word, AXIS_NEGATE from bit 12, the low
+    // fields from bits 11:0
     function automatic logic [31:0] ctrl_of(input int line);
-        return {8'd0, line_words[line][31:24], 4'd0, line_words[line][11:0]};
+        return {7'd0, line_words[line][12], line_words[line][31:24], 4'd0, line_words[line][11:0]};
     endfunction
 
     task automatic program_case_start();
@@ -1376,7 +1377,7 @@
             fail($sformatf("overlap gap %0d hold %0d: second access answered in cycle %0d, first in %0d", gap, hold,
                            answered[1], answered[0]));
         for (int i = 0; i < 2; i++) begin
-            if (is_write[i] && address[i] == CTRL) ctrl_shadow = value[i] & 32'h00ff_0f01;
+            if (is_write[i] && address[i] == CTRL) ctrl_shadow = value[i] & 32'h01ff_0f01;
         end
     endtask
 
@@ -1409,7 +1410,7 @@
 
         // CTRL fields and byte strobes
         reg_write(CTRL, 32'hffff_ffff);
-        reg_expect(CTRL, 32'h00ff_0f01, "CTRL all ones");
+        reg_expect(CTRL, 32'h01ff_0f01, "CTRL all ones");
         reg_write(CTRL, 32'h0000_0000);
         reg_expect(CTRL, 32'h0000_0000, "CTRL zero");
         write_strobe(CTRL, 32'hffff_ffff, 4'b0001);
@@ -1660,14 +1661,15 @@
     // The source waits at the start of line. CTRL is written so that it changes offset clk edges after
     // the edge at which the input port takes the start: 0 is the edge before ingress samples the start,
     // 1 the edge at which it does, which must keep the old value.
-    task automatic timed_start(input int line, input logic [31:0] value, input int offset);
+    task automatic timed_start(input int line, input logic [31:0] value, input int offset,
+                               input logic [3:0] strobe = 4'hf);
         int response;
         wait_source_idle();
         repeat (16) @(negedge clk);
         lock_axil();
         align_to_axil();
         fork
-            u_axil.write(CTRL, value, response);
+            u_axil.write_split(CTRL, value, strobe, 0, 0, response);
             begin
                 repeat (write_edges - offset - 1) @(posedge clk);
                 u_source.stop_at = u_source.next_start(u_source.next + 1);
@@ -1675,7 +1677,9 @@
         join
         unlock_axil();
         if (response != OKAY) fail($sformatf("timed CTRL write before line %0d: %s", line, response_name(response)));
-        ctrl_shadow = value;
+        for (int b = 0; b < 4; b++) begin
+            if (strobe[b]) ctrl_shadow[8 * b +: 8] = value[8 * b +: 8];
+        end
         wait_position(line, 0);
         if (bvalid_edge - start_edge[line] != offset)
             fail($sformatf("CTRL changed %0d edges after line %0d started, expected %0d", bvalid_edge - start_edge[line],
@@ -1833,12 +1837,12 @@
         write_strobe(CTRL, 32'h1234_5678, 4'b0100);
         reg_expect(CTRL, 32'h0034_0600, "CTRL byte 2");
         write_strobe(CTRL, 32'hffff_ffff, 4'b1000);
-        reg_expect(CTRL, 32'h0034_0600, "CTRL byte 3");
+        reg_expect(CTRL, 32'h0134_0600, "CTRL byte 3");
         write_strobe(CTRL, 32'hffff_ffff, 4'b0011);
-        reg_expect(CTRL, 32'h0034_0f01, "CTRL bytes 0 and 1");
+        reg_expect(CTRL, 32'h0134_0f01, "CTRL bytes 0 and 1");
         reg_write(CTRL, 32'hff00_f0fe);
-        reg_expect(CTRL, 32'h0000_0000, "CTRL with UNIFORMITY_MIN cleared");
-        ctrl_shadow = 32'h0000_0000;
+        reg_expect(CTRL, 32'h0100_0000, "CTRL with UNIFORMITY_MIN cleared");
+        ctrl_shadow = 32'h0100_0000;
 
         start_case("threshold");
         if (output_lines != line_total) fail("every line of the threshold case must give an output line");
@@ -1864,6 +1868,332 @@
         reg_expect(CTRL, ctrl_shadow, "CTRL at the end");
     endtask
 
+    // CTRL.AXIS_NEGATE against the line framing, the two resets and a full output FIFO
+    localparam logic [31:0] AXIS_NEGATE = 32'h0100_0000;
+    localparam int MIRROR_STALL_LINE = 4;
+    localparam int MIRROR_STALL_DEPTH = 496;
+    localparam int MIRROR_STALL_CYCLES = 2000;
+    localparam int MIRROR_AXIL_RESET_LINE = 8;
+    localparam int MIRROR_AXIL_RESET_BIN = 300;
+    localparam int MIRROR_CORE_RESET_BIN = 700;
+    localparam int PIXEL_RECORD = 8192;
+
+    // edges at which the output pixels are taken, numbered as clk_edges counts them
+    longint pixel_edge [PIXEL_RECORD];
+    int     pixels_seen = 0;
+
+    always @(posedge clk) begin
+        if (m_axis_tvalid && m_axis_tready && !core_masked) begin
+            if (pixels_seen < PIXEL_RECORD) pixel_edge[pixels_seen] = clk_edges + 1;
+            pixels_seen++;
+        end
+    end
+
+    // Whether the negation changes some expected pixel of a range: one that is sent with an axis
+    // other than 0 and 0x800. Masked pixels and pads carry axis 0.
+    function automatic bit negation_shows(input int first, input int count);
+        logic [43:0] pixel;
+        for (int index = first; index < first + count; index++) begin
+            pixel = u_sink.expected[index];
+            if (pixel[23:12] != 12'h000 && pixel[23:12] != 12'h800) return 1;
+        end
+        return 0;
+    endfunction
+
+    function automatic int real_depths(input int line);
+        int depths;
+        depths = line_length(line) - 512;
+        return depths > 512 ? 512 : depths;
+    endfunction
+
+    task automatic expect_mirror_visible(input int line, input string how);
+        if (!negation_shows(512 * line, real_depths(line)))
+            fail($sformatf("line %0d: the negation changes no pixel, so the %s shows nothing", line, how));
+    endtask
+
+    task automatic expect_settings_differ(input int line, input logic [31:0] kept, input logic [31:0] other,
+                                          input string how);
+        if (kept[24] == other[24])
+            fail($sformatf("line %0d: AXIS_NEGATE %0d both ways, so the %s shows nothing", line, kept[24], how));
+        expect_mirror_visible(line, how);
+    endtask
+
+    // Codes that must leave a negated line at depth 4 or later, where the axis is computed, and
+    // a negated line with a threshold must mask some pixel there.
+    logic [11:0] mirror_codes [5] = '{12'h000, 12'h001, 12'h7ff, 12'h800, 12'hfff};
+
+    task automatic check_mirror_case();
+        bit found [5];
+        int masked;
+        logic [43:0] pixel;
+        logic [31:0] ctrl;
+
+        found = '{0, 0, 0, 0, 0};
+        masked = 0;
+        for (int line = 0; line < line_total; line++) begin
+            ctrl = ctrl_of(line);
+            if (!ctrl[24]) continue;
+            for (int depth = 4; depth < real_depths(line); depth++) begin
+                pixel = u_sink.expected[512 * line + depth];
+                if (pixel[31:24] < ctrl[23:16]) begin
+                    masked++;
+                end else begin
+                    foreach (mirror_codes[k]) begin
+                        if (pixel[23:12] == mirror_codes[k]) found[k] = 1;
+                    end
+                end
+            end
+        end
+        foreach (mirror_codes[k]) begin
+            if (!found[k]) fail($sformatf("no pixel of a negated line leaves with axis 0x%03h", mirror_codes[k]));
+        end
+        $display("%0d pixels of negated lines masked", masked);
+        if (masked == 0) fail("no pixel of a negated line is masked");
+    endtask
+
+    task automatic clear_pixel_edges();
+        clear_edges();
+        pixels_seen = 0;
+    endtask
+
+    // Pass 1: the writing rule with read-back, a stall that fills the output FIFO with the end of a
+    // line and the start of the next, which has the other setting, and the cut lines.
+    task automatic mirror_stream();
+        int accepted;
+        int received;
+        int margin;
+        int stall_at;
+        int depth;
+
+        stall_at = 512 * MIRROR_STALL_LINE + MIRROR_STALL_DEPTH;
+        expect_settings_differ(MIRROR_STALL_LINE, ctrl_of(MIRROR_STALL_LINE), ctrl_of(MIRROR_STALL_LINE + 1),
+                               "output stall");
+        if (!negation_shows(stall_at, 512 - MIRROR_STALL_DEPTH)
+            || !negation_shows(512 * (MIRROR_STALL_LINE + 1), EGRESS_ENTRIES - 512 + MIRROR_STALL_DEPTH))
+            fail("the pixels of the full FIFO do not show the negation in both lines");
+
+        clear_pixel_edges();
+        rule_readback = 1;
+        u_sink.long_stall_at = stall_at;
+        u_sink.long_stall_cycles = MIRROR_STALL_CYCLES;
+        stream_from_start();
+
+        wait_pixels(stall_at);
+        repeat (MIRROR_STALL_CYCLES / 2) @(negedge clk);
+        accepted = u_source.accepted;
+        repeat (MIRROR_STALL_CYCLES / 2 - 8) @(negedge clk);
+        if (u_source.accepted != accepted || u_sink.received != stall_at)
+            fail($sformatf("input taken during the output stall (%0d bins), so the FIFO never filled",
+                           u_source.accepted - accepted));
+        wait_pixels(stall_at + 1);
+        received = u_sink.received;
+        repeat (EGRESS_ENTRIES + 1) @(negedge clk);
+        if (u_sink.received - received < EGRESS_ENTRIES - 1)
+            fail($sformatf("%0d pixels in the %0d cycles after the stall, expected a full FIFO",
+                           u_sink.received - received + 1, EGRESS_ENTRIES + 1));
+
+        wait_source_idle();
+        wait_pixels(pixel_total);
+        drain();
+        rule_readback = 0;
+        if (u_sink.received != pixel_total)
+            fail($sformatf("%0d pixels received, expected %0d", u_sink.received, pixel_total));
+
+        // The next line must start while the cut line's depth 0, or its first depth with an axis,
+        // is still on its way to the FIFO.
+        for (int line = 0; line + 1 < line_total; line++) begin
+            if (line_length(line) == 513 || line_length(line) == 520) begin
+                expect_settings_differ(line + 1, ctrl_of(line + 1), ctrl_of(line), "line after a cut");
+                depth = real_depths(line) > 4 ? 4 : 0;
+                margin = int'(pixel_edge[512 * line + depth] - start_edge[line + 1]);
+                $display("line %0d starts %0d cycles before depth %0d of the cut line %0d leaves", line + 1, margin,
+                         depth, line);
+                if (margin < 4) fail($sformatf("line %0d started only %0d cycles before depth %0d of the cut line left",
+                                               line + 1, margin, depth));
+            end
+        end
+    endtask
+
+    // Pass 2: every line start but the first timed against a CTRL write that flips AXIS_NEGATE.
+    // Where line % 4 is 1 the flip lands on the edge at which ingress samples the start, after the
+    // line's own value was written in mid-line, and the line keeps its own. Where it is 3 the flip is
+    // written with byte strobe 3 low on the edge before, and changes nothing. Even lines take their
+    // own value written on the edge before. A flip left in CTRL holds the even line's own value, so
+    // the line before gets its own value back in mid-line first.
+    function automatic int write_position(input int line);
+        return line_length(line) > LATE_WRITE_BIN ? LATE_WRITE_BIN : SHORT_WRITE_BIN;
+    endfunction
+
+    task automatic mirror_timed();
+        logic [31:0] decoy;
+
+        measure_ctrl_write();
+        clear_pixel_edges();
+        stream_from_start();
+        u_source.stop_at = start_index(1);
+        for (int line = 1; line < line_total; line++) begin
+            decoy = ctrl_of(line) ^ AXIS_NEGATE;
+
+            // a line that ends before depth 4 carries no axis, so it only takes its own value
+            if (real_depths(line) <= 4) begin
+                timed_start(line, ctrl_of(line), 0);
+            end else if (line % 2) begin
+                wait_position(line - 1, write_position(line - 1));
+                expect_settings_differ(line - 1, ctrl_of(line - 1), ctrl_of(line), "write in mid-line");
+                write_ctrl(ctrl_of(line));
+                expect_settings_differ(line, ctrl_of(line), decoy, "write at the line start");
+                if (line % 4 == 1) begin
+                    timed_start(line, decoy, 1);
+                end else begin
+                    timed_start(line, decoy, 0, 4'b0111);
+                    reg_expect(CTRL, ctrl_of(line), "CTRL after a write with byte strobe 3 low");
+                end
+            end else begin
+                if (ctrl_shadow[24] == ctrl_of(line)[24]) begin
+                    wait_position(line - 1, write_position(line - 1));
+                    write_ctrl(ctrl_of(line - 1));
+                end
+                expect_settings_differ(line, ctrl_of(line), ctrl_shadow, "write before the line start");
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
+    // Pass 3: a register reset in mid-line, between the line start and its depth 0. The open line
+    // keeps AXIS_NEGATE, and the next line starts with the reset value 0, since only ENABLE and
+    // GAIN_SHIFT are written again.
+    task automatic mirror_axil_reset();
+        logic [31:0] low_fields;
+
+        low_fields = ctrl_of(MIRROR_AXIL_RESET_LINE + 1);
+        if (!ctrl_of(MIRROR_AXIL_RESET_LINE)[24] || low_fields != {20'd0, low_fields[11:0]})
+            fail("the register reset needs a negated line before one with CTRL at its reset fields");
+        expect_mirror_visible(MIRROR_AXIL_RESET_LINE, "register reset");
+        expect_mirror_visible(MIRROR_AXIL_RESET_LINE + 1, "register reset");
+
+        stream_from_start();
+        wait_position(MIRROR_AXIL_RESET_LINE, 0);
+        rule_enabled = 0;
+        u_source.stop_at = start_index(MIRROR_AXIL_RESET_LINE + 1);
+        wait_position(MIRROR_AXIL_RESET_LINE, MIRROR_AXIL_RESET_BIN);
+        align_to_axil();
+        pulse_axil_reset(4);
+        ctrl_shadow = CTRL_RESET;
+        reg_expect(CTRL, CTRL_RESET, "CTRL after register reset");
+        write_strobe(CTRL, low_fields, 4'b0011);
+        ctrl_shadow = low_fields;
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
+    // AXIS_NEGATE from it unwritten.
+    task automatic mirror_core_reset(output int dropped);
+        int accepted;
+        logic [31:0] data;
+
+        if (!ctrl_of(0)[24]) fail("line 0 of the case must be negated for the core reset");
+        expect_mirror_visible(0, "core reset");
+        rule_enabled = 0;
+        stream_from_start();
+        u_source.stop_at = start_index(1);
+        wait_position(0, MIRROR_CORE_RESET_BIN);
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
+    // field, strobe and reset of CTRL.AXIS_NEGATE, and writes that follow one another
+    task automatic mirror_register();
+        logic [31:0] data;
+        int write_response;
+        int read_response;
+
+        reg_expect(CTRL, CTRL_RESET, "CTRL");
+        write_strobe(CTRL, 32'hffff_ffff, 4'b1000);
+        reg_expect(CTRL, 32'h0100_0600, "CTRL byte 3");
+        write_strobe(CTRL, 32'h0000_0000, 4'b0111);
+        reg_expect(CTRL, 32'h0100_0000, "CTRL bytes 0 to 2");
+        write_strobe(CTRL, 32'h00ff_ffff, 4'b1000);
+        reg_expect(CTRL, 32'h0000_0000, "CTRL byte 3 cleared");
+        write_strobe(CTRL, 32'h0100_0000, 4'b0111);
+        reg_expect(CTRL, 32'h0000_0000, "CTRL bytes 0 to 2 with bit 24 offered");
+        reg_write(CTRL, 32'hffff_ffff);
+        reg_expect(CTRL, 32'h01ff_0f01, "CTRL all ones");
+        align_to_axil();
+        pulse_axil_reset(4);
+        ctrl_shadow = CTRL_RESET;
+        reg_expect(CTRL, CTRL_RESET, "CTRL after register reset");
+
+        u_axil.write_and_read(CTRL, 32'h0100_0301, CTRL, write_response, data, read_response);
+        if (write_response != OKAY || read_response != OKAY || data !== 32'h0100_0301)
+            fail($sformatf("write and read together: %s, %s, read 0x%08h, expected 0x01000301",
+                           response_name(write_response), response_name(read_response), data));
+        ctrl_shadow = 32'h0100_0301;
+        for (int hold = 0; hold <= 4; hold += 4) begin
+            for (int gap = 0; gap < 6; gap++) begin
+                overlap(1, CTRL, 32'h0100_0000 | 32'(gap << 8), 1, CTRL, 32'h0000_0301, gap, hold);
+                reg_expect(CTRL, 32'h0000_0301, "CTRL after two writes clearing AXIS_NEGATE");
+                overlap(1, CTRL, 32'h0000_0000, 1, CTRL, 32'h0100_0000 | 32'(gap << 8), gap, hold);
+                reg_expect(CTRL, 32'h0100_0000 | 32'(gap << 8), "CTRL after two writes setting AXIS_NEGATE");
+                overlap(1, CTRL, 32'h0000_0201, 0, CTRL, 32'h0000_0201, gap, hold);
+                overlap(1, CTRL, 32'hff00_0201, 0, CTRL, 32'h0100_0201, gap, hold);
+            end
+        end
+    endtask
+
+    task automatic test_mirror();
+        int dropped;
+
+        release_initial_resets(0);
+        mirror_register();
+
+        start_case("mirror");
+        if (output_lines != line_total) fail("every line of the mirror case must give an output line");
+        check_mirror_case();
+        u_sink.ready_percent = 100;
+
+        mirror_stream();
+        check_case_counters();
+
+        fresh_history();
+        rule_enabled = 0;
+        mirror_timed();
+        rule_enabled = 1;
+        check_case_counters();
+
+        fresh_history();
+        mirror_axil_reset();
+        check_case_counters();
+
+        fresh_history();
+        mirror_core_reset(dropped);
+        expect_counters(output_lines, expect_early, expect_dropped_bins + dropped, expect_dropped_lines,
+                        expect_line_open);
+        reg_expect(CTRL, ctrl_shadow, "CTRL at the end");
+    endtask
+
     // run selection
     string test_name;
     int seed;
@@ -1890,6 +2220,7 @@
             "regs": test_regs();
             "test_mode": test_test_mode();
             "threshold": test_threshold();
+            "mirror": test_mirror();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
         finish_run();
