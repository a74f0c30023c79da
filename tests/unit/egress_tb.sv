// Unit testbench of psoct_egress, with a credit-driven source in place of the pipeline
`timescale 1ns / 1ps

module egress_tb;

    parameter int PIXEL_CYCLES = 4;
    parameter int LINE_DEPTHS = 512;
    localparam int DEPTH_WIDTH = $clog2(LINE_DEPTHS);
    localparam int EGRESS_DEPTH = 32;
    localparam int WATCHDOG_CYCLES = 2000000;

    typedef struct {
        longint      due;
        logic        first;
        logic        pad;
        logic [DEPTH_WIDTH-1:0] depth;
        logic [11:0] retardation;
        logic [11:0] axis_angle;
        logic [7:0]  uniformity;
    } result_t;

    typedef struct {
        logic [31:0] data;
        logic [9:0]  user;
        logic        last;
    } beat_t;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        port_rst_n = 1'b0;
    logic        res_valid = 1'b0;
    logic        res_first = 1'b0;
    logic        res_pad = 1'b0;
    logic [DEPTH_WIDTH-1:0] res_depth = '0;
    logic [11:0] res_retardation = '0;
    logic [11:0] res_axis_angle = '0;
    logic [7:0]  res_uniformity = '0;
    logic [8:0]  line_angle = '0;
    logic [31:0] m_axis_tdata;
    logic [9:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b0;
    logic        credit_return;
    logic [15:0] count_lines;

    psoct_egress #(
        .LINE_DEPTHS(LINE_DEPTHS),
        .EGRESS_DEPTH(EGRESS_DEPTH)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .port_rst_n(port_rst_n),
        .res_valid(res_valid),
        .res_first(res_first),
        .res_pad(res_pad),
        .res_depth(res_depth),
        .res_retardation(res_retardation),
        .res_axis_angle(res_axis_angle),
        .res_uniformity(res_uniformity),
        .line_angle(line_angle),
        .line_uniformity_min(8'd0),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .credit_return(credit_return),
        .count_lines(count_lines)
    );

    always #4 clk = ~clk;

    // source side: lines to send, pixels in the pipeline, credits
    result_t pending[$];
    result_t in_flight[$];
    logic [8:0] angle_queue[$];
    beat_t   expected[$];
    int      credits = EGRESS_DEPTH;
    int      pipeline_delay = 40;
    int      spacing_extra_percent = 0;
    int      ready_percent = 100;
    bit      ready_hold_low = 0;
    longint  cycle = 0;
    longint  last_issue_cycle = -100;
    int      errors = 0;
    int      taken = 0;
    int      written = 0;
    int      returned = 0;
    int      lines_taken = 0;
    int      lines_total = 0;
    int      pads_taken = 0;
    int      max_held = 0;
    int      full_cycles = 0;
    int      wait_cycles = 0;
    bit      waiting = 0;
    beat_t   waiting_beat;

    task automatic fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // one output line: depths 0 to LINE_DEPTHS - 1, pads from pad_from on
    task automatic add_line(int pad_from = LINE_DEPTHS);
        result_t pixel;
        for (int depth = 0; depth < LINE_DEPTHS; depth++) begin
            pixel.due = 0;
            pixel.first = depth == 0;
            pixel.pad = depth >= pad_from;
            pixel.depth = DEPTH_WIDTH'(depth);
            pixel.retardation = 12'($urandom);
            pixel.axis_angle = 12'($urandom);
            pixel.uniformity = 8'($urandom);
            if (depth < 3 || depth > LINE_DEPTHS - 3) begin
                pixel.retardation = ($urandom % 2) ? 12'hFFF : 12'h000;
                pixel.axis_angle = ($urandom % 2) ? 12'hFFF : 12'h800;
                pixel.uniformity = ($urandom % 2) ? 8'hFF : 8'h00;
            end
            pending.push_back(pixel);
        end
        angle_queue.push_back(9'($urandom));
    endtask

    function automatic beat_t expected_beat(result_t pixel, logic [8:0] angle);
        beat_t beat;
        beat.data = pixel.pad ? 32'd0 : {pixel.uniformity, pixel.axis_angle, pixel.retardation};
        beat.user = pixel.first ? {angle, 1'b1} : 10'd0;
        beat.last = pixel.depth == DEPTH_WIDTH'(LINE_DEPTHS - 1);
        return beat;
    endfunction

    always @(posedge clk) begin
        result_t    pixel;
        beat_t      want;
        logic [8:0] angle;
        cycle++;

        if (!port_rst_n && m_axis_tvalid) begin
            fail("m_axis_tvalid high during the port reset");
        end

        if (!rst_n) begin
            pending.delete();
            angle_queue.delete();
            in_flight.delete();
            expected.delete();
            credits = EGRESS_DEPTH;
            waiting = 0;
            taken = 0;
            written = 0;
            returned = 0;
            res_valid <= 1'b0;
        end else begin
            // output side, where the port reset may drop a waiting beat
            if (waiting && port_rst_n) begin
                if (!m_axis_tvalid) begin
                    fail("m_axis_tvalid fell before the beat was taken");
                end else if (m_axis_tdata !== waiting_beat.data || m_axis_tuser !== waiting_beat.user
                             || m_axis_tlast !== waiting_beat.last) begin
                    fail("output beat changed while waiting");
                end
            end
            if (m_axis_tvalid && m_axis_tready) begin
                taken++;
                if (expected.size() == 0) begin
                    fail("unexpected beat");
                end else begin
                    want = expected.pop_front();
                    if (m_axis_tdata !== want.data || m_axis_tuser !== want.user || m_axis_tlast !== want.last) begin
                        fail($sformatf("beat %h %h %b, expected %h %h %b", m_axis_tdata, m_axis_tuser,
                                       m_axis_tlast, want.data, want.user, want.last));
                    end
                    if (want.last) begin
                        lines_taken++;
                        lines_total++;
                    end
                    if (want.user == 0 && want.data == 0) begin
                        pads_taken++;
                    end
                end
                waiting = 0;
            end else if (m_axis_tvalid) begin
                waiting = 1;
                waiting_beat.data = m_axis_tdata;
                waiting_beat.user = m_axis_tuser;
                waiting_beat.last = m_axis_tlast;
                wait_cycles++;
            end else begin
                waiting = 0;
            end

            if (credit_return) begin
                returned++;
                credits++;
                if (returned > taken) begin
                    fail("credit returned without a beat taken");
                end
            end
            if (written - taken > max_held) begin
                max_held = written - taken;
            end
            if (written - taken == EGRESS_DEPTH) begin
                full_cycles++;
            end

            // pipeline exit onto the result bus
            if (in_flight.size() > 0 && in_flight[0].due <= cycle) begin
                pixel = in_flight.pop_front();
                res_valid <= 1'b1;
                res_first <= pixel.first;
                res_pad <= pixel.pad;
                res_depth <= pixel.depth;
                res_retardation <= pixel.retardation;
                res_axis_angle <= pixel.axis_angle;
                res_uniformity <= pixel.uniformity;
                written++;
            end else begin
                res_valid <= 1'b0;
                res_first <= 1'($urandom);
                res_pad <= 1'($urandom);
                res_depth <= DEPTH_WIDTH'($urandom);
                res_retardation <= 12'($urandom);
                res_axis_angle <= 12'($urandom);
                res_uniformity <= 8'($urandom);
            end

            // issue against a credit, at most one per PIXEL_CYCLES
            if (pending.size() > 0 && credits > 0 && cycle - last_issue_cycle >= PIXEL_CYCLES
                && ($urandom % 100) >= spacing_extra_percent) begin
                pixel = pending.pop_front();
                pixel.due = cycle + pipeline_delay;
                // the issue register moves at depth 0 and holds for the line
                if (pixel.first) begin
                    angle = angle_queue.pop_front();
                    line_angle <= angle;
                    expected.push_back(expected_beat(pixel, angle));
                end else begin
                    expected.push_back(expected_beat(pixel, 9'(0)));
                end
                in_flight.push_back(pixel);
                credits--;
                last_issue_cycle = cycle;
            end
        end

        m_axis_tready <= !ready_hold_low && (($urandom % 100) < ready_percent);
    end

    task automatic drain(string name);
        longint start;
        start = cycle;
        ready_hold_low = 0;
        while (pending.size() > 0 || in_flight.size() > 0 || expected.size() > 0 || credits != EGRESS_DEPTH) begin
            @(posedge clk);
            if (cycle - start > 200000) begin
                $error("UNIT FAIL egress: %s stalled", name);
                $finish;
            end
        end
        repeat (4) @(posedge clk);
        if (m_axis_tvalid !== 1'b0) begin
            fail({name, ": output still valid after drain"});
        end
        if (returned != taken) begin
            fail($sformatf("%s: %0d credits returned for %0d beats", name, returned, taken));
        end
        if (count_lines !== 16'(lines_taken)) begin
            fail($sformatf("%s: count_lines %0d, expected %0d", name, count_lines, lines_taken));
        end
        $display("scenario %s done at cycle %0d: %0d beats, %0d lines, %0d pads, %0d waiting, %0d held at most, %0d cycles full",
                 name, cycle, taken, lines_taken, pads_taken, wait_cycles, max_held, full_cycles);
    endtask

    // A line counts two edges after its last beat is taken: the beat sets line_taken at its
    // own edge, and the counter follows at the next.
    logic        last_taken_pending = 1'b0;
    logic [15:0] count_expected = '0;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_taken_pending = 1'b0;
            count_expected = '0;
        end else begin
            if (count_lines !== count_expected) begin
                fail($sformatf("count_lines %0d at cycle %0d, expected %0d", count_lines, cycle, count_expected));
            end
            count_expected = count_expected + 16'(last_taken_pending);
            last_taken_pending = m_axis_tvalid && m_axis_tready && m_axis_tlast;
        end
    end

    task automatic core_reset(int length);
        @(posedge clk);
        #1 port_rst_n = 1'b0;
        @(posedge clk);
        if (m_axis_tvalid !== 1'b0) begin
            fail("m_axis_tvalid did not close with the port reset");
        end
        #1 rst_n = 1'b0;
        repeat (length) @(posedge clk);
        #1 port_rst_n = 1'b1;
        @(posedge clk);
        #1 rst_n = 1'b1;
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        repeat (3) @(posedge clk);
        #1 port_rst_n = 1'b1;
        @(posedge clk);
        #1 rst_n = 1'b1;
        @(posedge clk);
        if (m_axis_tvalid !== 1'b0 || credit_return !== 1'b0 || count_lines !== 16'd0) begin
            fail("control outputs not clear after reset");
        end

        // free-running output
        add_line();
        add_line();
        drain("ready always high");

        // random back-pressure
        ready_percent = 50;
        add_line();
        add_line(300);
        add_line();
        drain("random back-pressure");

        // FIFO full on credits: a long stop with a deep pipeline
        pipeline_delay = 100;
        ready_percent = 100;
        add_line();
        add_line(1);
        fork
            begin
                repeat (3) begin
                    repeat (300) @(posedge clk);
                    ready_hold_low = 1;
                    repeat (600) @(posedge clk);
                    ready_hold_low = 0;
                end
            end
        join
        drain("full FIFO");

        // short pipeline, sparse ready
        pipeline_delay = 3;
        ready_percent = 15;
        spacing_extra_percent = 30;
        add_line(LINE_DEPTHS - 1);
        add_line();
        drain("sparse ready");
        ready_percent = 100;
        spacing_extra_percent = 0;

        // reset in mid-traffic, then a line again
        pipeline_delay = 30;
        ready_percent = 60;
        add_line();
        repeat (700) @(posedge clk);
        ready_hold_low = 1;
        repeat (20) @(posedge clk);
        if (m_axis_tvalid !== 1'b1) begin
            fail("no beat waiting before the reset");
        end
        core_reset(4);
        ready_hold_low = 0;
        if (count_lines !== 16'd0) begin
            fail("count_lines not cleared by reset");
        end
        lines_taken = 0;
        add_line();
        add_line();
        drain("reset in mid-traffic");

        if (errors == 0) begin
            $display("UNIT PASS egress PIXEL_CYCLES=%0d LINE_DEPTHS=%0d: %0d lines", PIXEL_CYCLES, LINE_DEPTHS,
                     lines_total);
        end else begin
            $error("UNIT FAIL egress: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $error("UNIT FAIL egress: watchdog after %0d cycles", WATCHDOG_CYCLES);
        $finish;
    end

endmodule
