// Unit testbench of psoct_ingress with its own line-framing reference
`timescale 1ns / 1ps

module ingress_tb;

    parameter int PIXEL_CYCLES = 4;
    parameter int LINE_DEPTHS = 512;
    localparam int DEPTH_WIDTH = $clog2(LINE_DEPTHS);
    localparam int BINS = 2 * LINE_DEPTHS;
    localparam int EGRESS_DEPTH = 32;
    localparam int WATCHDOG_CYCLES = 4000000;

    typedef struct {
        logic [9:0]  user;
        logic [63:0] data;
        logic        enable;
        logic [3:0]  gain_shift;
    } beat_t;

    typedef struct {
        logic         pad;
        logic         first;
        logic [DEPTH_WIDTH-1:0] depth;
        logic [127:0] jones;
        logic [8:0]   angle;
        logic [3:0]   gain_shift;
        logic         restart;
    } pixel_t;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         port_rst_n = 1'b0;
    logic [63:0]  s_axis_tdata = '0;
    logic [9:0]   s_axis_tuser = '0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tready;
    logic         cfg_enable = 1'b1;
    logic [3:0]   cfg_gain_shift = 4'd6;
    logic         credit_return = 1'b0;
    logic         pix_valid;
    logic         pix_first;
    logic         pix_pad;
    logic [DEPTH_WIDTH-1:0] pix_depth;
    logic [127:0] pix_jones;
    logic         line_load;
    logic [8:0]   line_angle;
    logic [3:0]   line_gain_shift;
    logic         line_restart;
    logic         status_line_open;
    logic         status_busy;
    logic [15:0]  count_early_starts;
    logic [15:0]  count_dropped_bins;
    logic [15:0]  count_dropped_lines;

    psoct_ingress #(
        .PIXEL_CYCLES(PIXEL_CYCLES),
        .LINE_DEPTHS(LINE_DEPTHS),
        .EGRESS_DEPTH(EGRESS_DEPTH)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .port_rst_n(port_rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .cfg_enable(cfg_enable),
        .cfg_gain_shift(cfg_gain_shift),
        .credit_return(credit_return),
        .pix_valid(pix_valid),
        .pix_first(pix_first),
        .pix_pad(pix_pad),
        .pix_depth(pix_depth),
        .pix_jones(pix_jones),
        .line_load(line_load),
        .line_angle(line_angle),
        .line_gain_shift(line_gain_shift),
        .line_restart(line_restart),
        .status_line_open(status_line_open),
        .status_busy(status_busy),
        .count_early_starts(count_early_starts),
        .count_dropped_bins(count_dropped_bins),
        .count_dropped_lines(count_dropped_lines)
    );

    always #4 clk = ~clk;

    // stimulus and scoreboard state
    beat_t  beat_queue[$];
    pixel_t expected[$];
    beat_t  current;
    bit     presenting = 0;
    int     config_lock = 0;
    int     gap_percent = 0;
    int     return_percent = 100;
    bit     starve = 0;
    int     errors = 0;
    longint cycle = 0;
    int     outstanding = 0;
    int     pixels_seen = 0;
    int     pads_seen = 0;
    int     lines_seen = 0;
    int     restarts_seen = 0;
    int     max_outstanding = 0;
    int     demux_reads_ahead = 0;
    int     stall_cycles = 0;
    longint last_pixel_cycle = -100;
    longint last_load_cycle = -100000;
    int     loads_since_first = 0;
    logic [13:0] issue_previous = '0;

    // reference line state
    logic [63:0] first_state [LINE_DEPTHS];
    bit          ref_open = 0;
    bit          ref_enabled = 0;
    int          ref_bin = 0;
    logic [8:0]  ref_angle = '0;
    logic [3:0]  ref_gain_shift = '0;
    bit          ref_restart_pending = 0;
    int          expect_early_starts = 0;
    int          expect_dropped_bins = 0;
    int          expect_dropped_lines = 0;

    function automatic int saturate16(int value);
        return (value > 65535) ? 65535 : value;
    endfunction

    task automatic fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    function automatic void reference_reset();
        expected.delete();
        ref_open = 0;
        ref_enabled = 0;
        ref_bin = 0;
        ref_restart_pending = 0;
        expect_early_starts = 0;
        expect_dropped_bins = 0;
        expect_dropped_lines = 0;
        outstanding = 0;
        loads_since_first = 0;
        config_lock = 0;
        issue_previous = '0;
    endfunction

    function automatic void push_pixel(bit pad, int depth, logic [127:0] jones);
        pixel_t pixel;
        pixel.pad = pad;
        pixel.first = !pad && depth == 0;
        pixel.depth = DEPTH_WIDTH'(depth);
        pixel.jones = jones;
        pixel.angle = ref_angle;
        pixel.gain_shift = ref_gain_shift;
        pixel.restart = ref_restart_pending;
        expected.push_back(pixel);
    endfunction

    // a beat taken at the port, in stream order
    function automatic void reference_accept(beat_t beat);
        if (beat.user[0]) begin
            if (ref_open) begin
                expect_early_starts++;
                if (ref_enabled && ref_bin > LINE_DEPTHS) begin
                    for (int depth = ref_bin - LINE_DEPTHS; depth < LINE_DEPTHS; depth++) begin
                        push_pixel(1, depth, '0);
                    end
                end
            end
            ref_open = 1;
            ref_enabled = cfg_enable;
            ref_bin = 1;
            ref_angle = beat.user[9:1];
            ref_gain_shift = cfg_gain_shift;
            if (!cfg_enable) begin
                expect_dropped_lines++;
                ref_restart_pending = 1;
            end else begin
                first_state[0] = beat.data;
            end
        end else if (!ref_open) begin
            expect_dropped_bins++;
        end else begin
            if (ref_enabled) begin
                if (ref_bin < LINE_DEPTHS) begin
                    first_state[ref_bin] = beat.data;
                end else begin
                    push_pixel(0, ref_bin - LINE_DEPTHS, {beat.data, first_state[ref_bin - LINE_DEPTHS]});
                    if (ref_bin == LINE_DEPTHS) begin
                        ref_restart_pending = 0;
                    end
                end
            end
            ref_bin++;
            if (ref_bin == BINS) begin
                ref_open = 0;
            end
        end
    endfunction

    // port, credits and checks, all on the rising edge
    always @(posedge clk) begin
        pixel_t want;
        cycle++;

        if (!port_rst_n && s_axis_tready) begin
            fail("s_axis_tready high during the port reset");
        end

        if (!rst_n) begin
            if (pix_valid || line_load) begin
                fail("pixel or line_load during reset");
            end
            reference_reset();
            credit_return <= 1'b0;
            demux_reads_ahead = 0;
        end else begin
            if (outstanding > 0 && !status_busy) begin
                fail("status_busy low with pixels in flight");
            end
            if (credit_return) begin
                outstanding--;
            end

            // The demux buffer reads once for each pixel that carries data and is otherwise
            // idle, since a read that no pixel takes still costs its power. A reset may drop one.
            if (dut.demux_enable && !dut.demux_write) begin
                demux_reads_ahead++;
                if (demux_reads_ahead > 1) begin
                    fail("demux buffer read with no pixel to take it");
                end
            end
            if (pix_valid && !pix_pad) begin
                demux_reads_ahead--;
            end

            // issue register
            if (line_load) begin
                if (loads_since_first != 0) begin
                    fail("second line_load before depth 0");
                end
                if (cycle - last_load_cycle < LINE_DEPTHS) begin
                    fail($sformatf("line_load only %0d cycles after the last", cycle - last_load_cycle));
                end
                loads_since_first++;
                last_load_cycle = cycle;
            end else if ({line_angle, line_gain_shift, line_restart} != issue_previous) begin
                fail("issue register changed without line_load");
            end
            issue_previous = {line_angle, line_gain_shift, line_restart};

            // pixels
            if (pix_valid) begin
                if (cycle - last_pixel_cycle < PIXEL_CYCLES) begin
                    fail($sformatf("pixels %0d cycles apart", cycle - last_pixel_cycle));
                end
                last_pixel_cycle = cycle;
                outstanding++;
                pixels_seen++;
                if (outstanding > max_outstanding) begin
                    max_outstanding = outstanding;
                end
                if (outstanding > EGRESS_DEPTH) begin
                    fail("pixel issued without a credit");
                end
                if (expected.size() == 0) begin
                    fail("unexpected pixel");
                end else begin
                    want = expected.pop_front();
                    if (pix_pad !== want.pad || pix_first !== want.first || pix_depth !== want.depth) begin
                        fail($sformatf("flags pad %b first %b depth %0d, expected %b %b %0d",
                                       pix_pad, pix_first, pix_depth, want.pad, want.first, want.depth));
                    end
                    if (pix_jones !== want.jones) begin
                        fail($sformatf("depth %0d jones %h, expected %h", want.depth, pix_jones, want.jones));
                    end
                    if (pix_pad) begin
                        pads_seen++;
                    end
                    if (want.first) begin
                        lines_seen++;
                        if (want.restart) begin
                            restarts_seen++;
                        end
                        if (loads_since_first != 1) begin
                            fail("depth 0 without its line_load");
                        end
                        if (cycle - last_load_cycle < 4) begin
                            fail($sformatf("depth 0 only %0d cycles after line_load", cycle - last_load_cycle));
                        end
                        if (line_angle !== want.angle || line_gain_shift !== want.gain_shift
                            || line_restart !== want.restart) begin
                            fail($sformatf("line state %0d %0d %b, expected %0d %0d %b",
                                           line_angle, line_gain_shift, line_restart,
                                           want.angle, want.gain_shift, want.restart));
                        end
                        loads_since_first = 0;
                    end
                end
            end

            // beat taken at this edge
            if (s_axis_tvalid && s_axis_tready) begin
                reference_accept(current);
                presenting = 0;
                if (current.user[0]) begin
                    config_lock = 2;
                end else if (config_lock > 0) begin
                    config_lock--;
                end
            end else if (s_axis_tvalid) begin
                stall_cycles++;
            end

            // egress side returns credits
            if (outstanding > 0 && !starve && ($urandom % 100) < return_percent) begin
                credit_return <= 1'b1;
            end else begin
                credit_return <= 1'b0;
            end
        end

        // next beat
        if (!presenting && beat_queue.size() > 0 && ($urandom % 100) >= gap_percent) begin
            current = beat_queue.pop_front();
            presenting = 1;
            // CTRL may move once the last line start is known to be taken by the framer
            if (current.user[0] && config_lock == 0) begin
                cfg_enable <= current.enable;
                cfg_gain_shift <= current.gain_shift;
            end
            s_axis_tdata <= current.data;
            s_axis_tuser <= current.user;
            s_axis_tvalid <= 1'b1;
        end else if (!presenting) begin
            s_axis_tvalid <= 1'b0;
            s_axis_tdata <= {$urandom, $urandom};
            s_axis_tuser <= 10'($urandom);
        end

        // register writes in the middle of a line must not reach it
        if (config_lock == 0 && !(presenting && current.user[0]) && ($urandom % 200) == 0) begin
            cfg_enable <= 1'($urandom);
            cfg_gain_shift <= 4'($urandom);
        end
    end

    // stimulus helpers
    function automatic logic [63:0] random_word();
        return {$urandom, $urandom};
    endfunction

    task automatic add_line(int length, bit enable, logic [3:0] gain_shift = 4'($urandom),
                            logic [8:0] angle = 9'($urandom));
        beat_t beat;
        for (int index = 0; index < length; index++) begin
            beat.data = random_word();
            beat.enable = enable;
            beat.gain_shift = gain_shift;
            if (index == 0) begin
                beat.user = {angle, 1'b1};
            end else begin
                beat.user = {9'($urandom), 1'b0};
            end
            beat_queue.push_back(beat);
        end
    endtask

    task automatic add_bins(int count);
        beat_t beat;
        for (int index = 0; index < count; index++) begin
            beat.data = random_word();
            beat.enable = 1'b1;
            beat.gain_shift = '0;
            beat.user = {9'($urandom), 1'b0};
            beat_queue.push_back(beat);
        end
    endtask

    task automatic check_status(string name);
        if (status_busy !== 1'b0) begin
            fail({name, ": status_busy still high"});
        end
        if (status_line_open !== ref_open) begin
            fail($sformatf("%s: status_line_open %b, expected %b", name, status_line_open, ref_open));
        end
        if (count_early_starts !== 16'(saturate16(expect_early_starts))) begin
            fail($sformatf("%s: early starts %0d, expected %0d", name, count_early_starts, expect_early_starts));
        end
        if (count_dropped_bins !== 16'(saturate16(expect_dropped_bins))) begin
            fail($sformatf("%s: dropped bins %0d, expected %0d", name, count_dropped_bins, expect_dropped_bins));
        end
        if (count_dropped_lines !== 16'(saturate16(expect_dropped_lines))) begin
            fail($sformatf("%s: dropped lines %0d, expected %0d", name, count_dropped_lines, expect_dropped_lines));
        end
    endtask

    // wait until every beat is taken, every pixel seen and every credit back
    task automatic drain(string name);
        longint start;
        start = cycle;
        starve = 0;
        while (beat_queue.size() > 0 || presenting || expected.size() > 0 || outstanding > 0) begin
            @(posedge clk);
            if (cycle - start > 200000) begin
                fail({name, ": no progress"});
                $error("UNIT FAIL ingress: %s stalled", name);
                $finish;
            end
        end
        repeat (3 * PIXEL_CYCLES + 8) @(posedge clk);
        config_lock = 0;
        if (expected.size() != 0 || pix_valid) begin
            fail({name, ": pixels after drain"});
        end
        check_status(name);
        $display("scenario %s done at cycle %0d: %0d pixels, %0d pads, %0d lines, %0d stalled beats, %0d max in flight",
                 name, cycle, pixels_seen, pads_seen, lines_seen, stall_cycles, max_outstanding);
    endtask

    // starvation: credits come back in bursts after long pauses
    task automatic starve_while_busy(int pause, int run);
        while (beat_queue.size() > 0 || presenting || expected.size() > 0) begin
            starve = 1;
            repeat (pause) @(posedge clk);
            starve = 0;
            repeat (run) @(posedge clk);
        end
    endtask

    // reset as the synchronizer gives it: port stage first, the rest one cycle later
    task automatic core_reset(int length);
        bit was_open;
        @(posedge clk);
        was_open = status_line_open;
        #1 port_rst_n = 1'b0;
        @(posedge clk);
        if (s_axis_tready !== 1'b0) begin
            fail("s_axis_tready did not close with the port reset");
        end
        if (status_line_open !== was_open) begin
            fail("line state cleared with the port reset");
        end
        #1 rst_n = 1'b0;
        @(posedge clk);
        if (status_line_open !== 1'b0 || pix_valid !== 1'b0) begin
            fail("core state not cleared one cycle after the port reset");
        end
        repeat (length) @(posedge clk);
        #1 port_rst_n = 1'b1;
        @(posedge clk);
        #1 rst_n = 1'b1;
    endtask

    initial begin
        int seed;
        int pixels_before;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        // power-up reset
        repeat (3) @(posedge clk);
        #1 port_rst_n = 1'b1;
        @(posedge clk);
        #1 rst_n = 1'b1;
        @(posedge clk);
        if (pix_valid !== 1'b0 || line_load !== 1'b0 || status_busy !== 1'b0 || status_line_open !== 1'b0) begin
            fail("control outputs not clear after reset");
        end

        // bins before the first line start
        add_bins(7);
        drain("bins before the first line start");

        // back-to-back lines at full rate
        add_line(BINS, 1, 4'd3, 9'd17);
        add_line(BINS, 1, 4'd15, 9'd511);
        add_line(BINS, 1, 4'd0, 9'd0);
        drain("back-to-back lines");

        // random input gaps and slow credits
        gap_percent = 40;
        return_percent = 20;
        add_line(BINS, 1);
        add_line(BINS, 1);
        drain("random input gaps");
        gap_percent = 0;
        return_percent = 100;

        // credit starvation
        add_line(BINS, 1);
        add_line(BINS, 1);
        starve_while_busy(700, 40);
        drain("credit starvation");

        // early starts in the first state, at its last bin, at the first and later bins of the
        // second state and one bin before the end, with the pad sequence
        add_line(300, 1);
        add_line(LINE_DEPTHS - 1, 1);
        add_line(LINE_DEPTHS, 1);
        add_line(LINE_DEPTHS + 1, 1);
        add_line(LINE_DEPTHS + 188, 1);
        add_line(BINS - 48, 1);
        add_line(BINS - 1, 1);
        add_line(1, 1);
        add_line(BINS, 1);
        drain("early starts");

        // early start while credits are short, pads waiting for credits
        return_percent = 5;
        add_line(600, 1);
        add_line(BINS, 1);
        drain("early start with slow credits");
        return_percent = 100;

        // extra bins after a whole line
        add_line(BINS, 1);
        add_bins(10);
        add_line(BINS, 1);
        add_bins(3);
        drain("extra bins");

        // disabled lines, then a restart
        add_line(BINS, 0);
        add_line(200, 0);
        add_line(BINS, 1);
        add_line(BINS, 1);
        drain("disabled lines then restart");

        // a line cut before its first pixel keeps the restart for the next one
        add_line(BINS, 0);
        add_line(100, 1);
        add_line(BINS, 1);
        add_line(BINS, 1);
        drain("restart kept over a cut line");

        // random mix of everything
        gap_percent = 10;
        return_percent = 50;
        for (int line = 0; line < 12; line++) begin
            int kind;
            kind = $urandom % 8;
            case (kind)
                0: add_line(1 + $urandom % LINE_DEPTHS, 1);
                1: add_line(LINE_DEPTHS + 1 + $urandom % (LINE_DEPTHS - 2), 1);
                2: add_line(BINS, 0);
                3: add_bins(1 + $urandom % 20);
                default: add_line(BINS, 1);
            endcase
        end
        add_line(BINS, 1);
        drain("random mix");
        gap_percent = 0;
        return_percent = 100;

        // reset in the middle of traffic, then lines again
        add_line(BINS, 1);
        add_line(BINS, 1);
        pixels_before = pixels_seen;
        wait (pixels_seen > pixels_before + 100);
        core_reset(4);
        beat_queue.delete();
        wait (!presenting);
        add_line(BINS, 1);
        add_line(BINS, 1);
        drain("reset in mid-traffic");

        // reset while the line is still in its first state
        add_line(BINS, 1);
        repeat (200) @(posedge clk);
        core_reset(6);
        drain("reset in the first state");

        // counters saturate at 65,535
        add_line(BINS, 1);
        add_bins(65540);
        drain("dropped bins saturate");
        for (int line = 0; line < 65540; line++) begin
            add_line(1, 0);
        end
        drain("early starts and dropped lines saturate");
        add_line(BINS, 1);
        add_line(BINS, 1);
        drain("restart after saturation");

        if (demux_reads_ahead != 0) begin
            fail($sformatf("%0d demux buffer reads left without a pixel", demux_reads_ahead));
        end
        if (restarts_seen < 3) begin
            fail($sformatf("only %0d lines with the restart flag", restarts_seen));
        end
        if (errors == 0) begin
            $display("UNIT PASS ingress PIXEL_CYCLES=%0d LINE_DEPTHS=%0d: %0d pixels, %0d pads, %0d lines, %0d restarts",
                     PIXEL_CYCLES, LINE_DEPTHS, pixels_seen, pads_seen, lines_seen, restarts_seen);
        end else begin
            $error("UNIT FAIL ingress: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $error("UNIT FAIL ingress: watchdog after %0d cycles", WATCHDOG_CYCLES);
        $finish;
    end

endmodule
