// Unit testbench of psoct_ingress with its own line-framing reference
`timescale 1ns / 1ps

module ingress_tb;

    parameter int PIXEL_CYCLES = 4;
    parameter int LINE_DEPTHS = 512;
    localparam int DEPTH_WIDTH = $clog2(LINE_DEPTHS);
    localparam int BINS = 2 * LINE_DEPTHS;
    localparam int EGRESS_DEPTH = 32;
    localparam int WATCHDOG_CYCLES = 4000000;
    localparam logic [DEPTH_WIDTH:0] LAST_BIN = (DEPTH_WIDTH + 1)'(BINS - 1);
    localparam logic [DEPTH_WIDTH:0] LAST_FIRST_BIN = (DEPTH_WIDTH + 1)'(LINE_DEPTHS - 1);
    // register writes at random edges: one in RANDOM_WRITE_RATE, and one in WAITING_WRITE_RATE
    // more at edges where a line start waits in the skid buffer
    localparam int RANDOM_WRITE_RATE = 200;
    localparam int WAITING_WRITE_RATE = 8;

    // the configuration inputs, in the order of the skid buffer's start tag
    typedef struct packed {
        logic       axis_negate;
        logic [7:0] uniformity_min;
        logic [3:0] gain_shift;
        logic       enable;
    } cfg_t;

    typedef struct {
        logic [9:0]  user;
        logic [63:0] data;
        cfg_t        cfg;
    } beat_t;

    typedef struct {
        logic         pad;
        logic         first;
        logic [DEPTH_WIDTH-1:0] depth;
        logic [127:0] jones;
        logic [8:0]   angle;
        logic [3:0]   gain_shift;
        logic [7:0]   uniformity_min;
        logic         axis_negate;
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
    logic [7:0]   cfg_uniformity_min = 8'd0;
    logic         cfg_axis_negate = 1'b0;
    logic         credit_return = 1'b0;
    logic         pix_valid;
    logic         pix_first;
    logic         pix_pad;
    logic [DEPTH_WIDTH-1:0] pix_depth;
    logic [127:0] pix_jones;
    logic         line_load;
    logic [8:0]   line_angle;
    logic [3:0]   line_gain_shift;
    logic [7:0]   line_uniformity_min;
    logic         line_axis_negate;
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
        .cfg_uniformity_min(cfg_uniformity_min),
        .cfg_axis_negate(cfg_axis_negate),
        .credit_return(credit_return),
        .pix_valid(pix_valid),
        .pix_first(pix_first),
        .pix_pad(pix_pad),
        .pix_depth(pix_depth),
        .pix_jones(pix_jones),
        .line_load(line_load),
        .line_angle(line_angle),
        .line_gain_shift(line_gain_shift),
        .line_uniformity_min(line_uniformity_min),
        .line_axis_negate(line_axis_negate),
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
    int     gap_percent = 0;
    int     return_percent = 100;
    int     credit_budget = -1;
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
    logic [22:0] issue_previous = '0;
    cfg_t   last_line_cfg;
    int     starts_taken = 0;
    int     stalled_scenarios = 0;
    int     start_read_waits = 0;

    // A beat taken at the port takes the cfg inputs as they stand in the cycle after that edge,
    // so the reference takes it one edge later.
    bit     pending_valid = 0;
    beat_t  pending_beat;

    // A line start sets its own cfg inputs when it is offered. If a line start was taken at the
    // same edge, the write waits one edge, so that the start just taken keeps its values.
    bit     cfg_deferred = 0;
    cfg_t   cfg_deferred_value;

    // random register writes, one in cfg_write_rate edges (0: none); without random_enable they
    // leave cfg_enable as it is
    int     cfg_write_rate = RANDOM_WRITE_RATE;
    bit     random_enable = 1;
    int     random_writes = 0;
    int     random_writes_waiting = 0;
    int     random_writes_at_take = 0;

    // a write timed against the port's take of line start number edge_write_target
    int     edge_write_target = -1;
    int     edge_write_delay = 0;
    cfg_t   edge_write_value;
    bit     edge_write_next = 0;
    bit     edge_write_now = 0;
    bit     edge_write_track = 0;
    bit     edge_write_done = 0;
    bit     edge_write_framer = 0;
    bit     edge_write_waiting = 0;

    // Line period measurement, for each line start that the port takes while measure is set:
    // the cycles from the last measured line start taken at the port, and the first state's
    // hold-off, the edge at which the framer takes the line's bin LINE_DEPTHS - 1 less the edge
    // at which the port took its bin 0 less LINE_DEPTHS (the edges in between at which the framer
    // takes no bin of the line's first state). Within those edges it counts the port stalls
    // (s_axis_tvalid high, s_axis_tready low) and the edges at which the head bin waits.
    bit     measure = 0;
    int     measure_line = 0;
    longint measure_last_start = -1;
    bit     fs_open = 0;
    longint fs_port = 0;
    longint fs_period = 0;
    longint fs_framer = 0;
    int     fs_port_stalls = 0;
    int     fs_head_waits = 0;

    // reference line state
    logic [63:0] first_state [LINE_DEPTHS];
    bit          ref_open = 0;
    bit          ref_enabled = 0;
    int          ref_bin = 0;
    logic [8:0]  ref_angle = '0;
    cfg_t        ref_cfg = '0;
    bit          ref_restart_pending = 0;
    int          expect_early_starts = 0;
    int          expect_dropped_bins = 0;
    int          expect_dropped_lines = 0;
    int          lines_dropped = 0;

    function automatic int saturate16(int value);
        return (value > 65535) ? 65535 : value;
    endfunction

    task automatic fail(string message);
        errors++;
        if (errors <= 50) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    function automatic cfg_t cfg_inputs();
        return {cfg_axis_negate, cfg_uniformity_min, cfg_gain_shift, cfg_enable};
    endfunction

    function automatic cfg_t make_cfg(bit enable, logic [3:0] gain_shift, logic [7:0] uniformity_min,
                                      bit axis_negate);
        return {axis_negate, uniformity_min, gain_shift, enable};
    endfunction

    function automatic string cfg_text(cfg_t value);
        return $sformatf("enable %b gain %0d uniformity %0d negate %b", value.enable, value.gain_shift,
                         value.uniformity_min, value.axis_negate);
    endfunction

    // the cfg inputs change after this edge (non-blocking, as a register would)
    task automatic write_cfg(cfg_t value);
        cfg_enable <= value.enable;
        cfg_gain_shift <= value.gain_shift;
        cfg_uniformity_min <= value.uniformity_min;
        cfg_axis_negate <= value.axis_negate;
    endtask

    // Before an edge: the skid buffer holds a line start that the port took at an earlier edge
    // and that the framer does not take at this one. A cfg change at this edge must not reach it.
    function automatic bit start_waits();
        return (dut.u_skid.spare_valid && dut.u_skid.spare_data[64])
            || (dut.head_valid && dut.head_start && !dut.do_start);
    endfunction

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
        issue_previous = '0;
        pending_valid = 0;
        fs_open = 0;
    endfunction

    function automatic void push_pixel(bit pad, int depth, logic [127:0] jones);
        pixel_t pixel;
        pixel.pad = pad;
        pixel.first = !pad && depth == 0;
        pixel.depth = DEPTH_WIDTH'(depth);
        pixel.jones = jones;
        pixel.angle = ref_angle;
        pixel.gain_shift = ref_cfg.gain_shift;
        pixel.uniformity_min = ref_cfg.uniformity_min;
        pixel.axis_negate = ref_cfg.axis_negate;
        pixel.restart = ref_restart_pending;
        expected.push_back(pixel);
    endfunction

    // a beat taken at the port, in stream order, with the cfg inputs of the cycle after its edge
    function automatic void reference_accept(beat_t beat, cfg_t cfg);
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
            ref_enabled = cfg.enable;
            ref_bin = 1;
            ref_angle = beat.user[9:1];
            ref_cfg = cfg;
            if (!cfg.enable) begin
                expect_dropped_lines++;
                lines_dropped++;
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
        cfg_t   seen;
        cfg_t   drive;
        cfg_t   value;
        bit     start_taken;
        cycle++;

        // the cfg inputs as they stand before this edge's writes
        seen = cfg_inputs();
        drive = seen;
        start_taken = 0;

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
            end else if ({line_angle, line_gain_shift, line_uniformity_min, line_axis_negate, line_restart}
                         != issue_previous) begin
                fail("issue register changed without line_load");
            end
            issue_previous = {line_angle, line_gain_shift, line_uniformity_min, line_axis_negate, line_restart};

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
                            || line_uniformity_min !== want.uniformity_min
                            || line_axis_negate !== want.axis_negate || line_restart !== want.restart) begin
                            fail($sformatf("line state angle %0d gain %0d uniformity %0d negate %b restart %b, expected angle %0d gain %0d uniformity %0d negate %b restart %b",
                                           line_angle, line_gain_shift, line_uniformity_min, line_axis_negate,
                                           line_restart, want.angle, want.gain_shift, want.uniformity_min,
                                           want.axis_negate, want.restart));
                        end
                        last_line_cfg = {line_axis_negate, line_uniformity_min, line_gain_shift, 1'b1};
                        loads_since_first = 0;
                    end
                end
            end

            // a beat taken at the last edge takes the cfg inputs as they stand now
            if (pending_valid) begin
                reference_accept(pending_beat, seen);
                pending_valid = 0;
            end

            // a line start waiting at the head behind a read in the issue pipeline
            if (dut.head_valid && dut.head_start && dut.read_busy) begin
                start_read_waits++;
            end

            // the edge after the port took the start of a timed write
            if (edge_write_track) begin
                edge_write_framer = dut.do_start;
                edge_write_waiting = start_waits();
                edge_write_track = 0;
                if (edge_write_next) begin
                    edge_write_now = 1;
                    edge_write_next = 0;
                end
            end

            // first state of a measured line: from the edge after the port took its start up to
            // the edge at which the framer takes its bin LINE_DEPTHS - 1
            if (fs_open) begin
                if (s_axis_tvalid && !s_axis_tready) begin
                    fs_port_stalls++;
                end
                if (dut.head_valid && !dut.head_take) begin
                    fs_head_waits++;
                end
                if (dut.do_start && fs_framer < 0) begin
                    fs_framer = cycle;
                end
                if (dut.do_store && dut.bin_index == LAST_FIRST_BIN) begin
                    fs_open = 0;
                    if (fs_period < 0) begin
                        $display("line period PIXEL_CYCLES=%0d LINE_DEPTHS=%0d line %0d: first line, from idle; start taken by the framer %0d cycles after the port; first state held off %0d cycles (port stalled in %0d, head bin waiting in %0d)",
                                 PIXEL_CYCLES, LINE_DEPTHS, measure_line, fs_framer - fs_port,
                                 cycle - fs_port - LINE_DEPTHS, fs_port_stalls, fs_head_waits);
                    end else begin
                        $display("line period PIXEL_CYCLES=%0d LINE_DEPTHS=%0d line %0d: %0d cycles from line %0d's start at the port; start taken by the framer %0d cycles after the port; first state held off %0d cycles (port stalled in %0d, head bin waiting in %0d)",
                                 PIXEL_CYCLES, LINE_DEPTHS, measure_line, fs_period, measure_line - 1,
                                 fs_framer - fs_port, cycle - fs_port - LINE_DEPTHS, fs_port_stalls,
                                 fs_head_waits);
                    end
                end
            end

            // beat taken at this edge
            if (s_axis_tvalid && s_axis_tready) begin
                pending_beat = current;
                pending_valid = 1;
                presenting = 0;
                if (current.user[0]) begin
                    start_taken = 1;
                    starts_taken++;
                    if (starts_taken == edge_write_target) begin
                        edge_write_target = -1;
                        edge_write_track = 1;
                        if (edge_write_delay == 0) begin
                            edge_write_now = 1;
                        end else begin
                            edge_write_next = 1;
                        end
                    end
                    if (measure) begin
                        if (fs_open) begin
                            fail("measured line started before the last one's first state");
                        end
                        measure_line++;
                        fs_period = (measure_last_start < 0) ? -1 : cycle - measure_last_start;
                        measure_last_start = cycle;
                        fs_open = 1;
                        fs_port = cycle;
                        fs_framer = -1;
                        fs_port_stalls = 0;
                        fs_head_waits = 0;
                    end
                end
            end else if (s_axis_tvalid) begin
                stall_cycles++;
            end

            // egress side returns credits
            if (outstanding > 0 && !starve && credit_budget != 0 && ($urandom % 100) < return_percent) begin
                credit_return <= 1'b1;
                if (credit_budget > 0) begin
                    credit_budget--;
                end
            end else begin
                credit_return <= 1'b0;
            end
        end

        // a line start's own values, held back one edge behind a start just taken
        if (cfg_deferred) begin
            drive = cfg_deferred_value;
            cfg_deferred = 0;
        end

        // next beat
        if (!presenting && beat_queue.size() > 0 && ($urandom % 100) >= gap_percent) begin
            current = beat_queue.pop_front();
            presenting = 1;
            if (current.user[0]) begin
                if (start_taken) begin
                    cfg_deferred = 1;
                    cfg_deferred_value = current.cfg;
                end else begin
                    drive = current.cfg;
                end
            end
            s_axis_tdata <= current.data;
            s_axis_tuser <= current.user;
            s_axis_tvalid <= 1'b1;
        end else if (!presenting) begin
            s_axis_tvalid <= 1'b0;
            s_axis_tdata <= {$urandom, $urandom};
            s_axis_tuser <= 10'($urandom);
        end

        // register writes at random edges, and more often while a line start waits in the skid
        // buffer
        if (cfg_write_rate > 0 && (($urandom % cfg_write_rate) == 0
                                   || (rst_n && start_waits() && ($urandom % WAITING_WRITE_RATE) == 0))) begin
            value = cfg_t'(14'($urandom));
            if (!random_enable) begin
                value.enable = drive.enable;
            end
            drive = value;
            random_writes++;
            if (rst_n && start_waits()) begin
                random_writes_waiting++;
            end
            if (start_taken) begin
                random_writes_at_take++;
            end
        end

        // a write timed against a line start
        if (edge_write_now) begin
            drive = edge_write_value;
            edge_write_now = 0;
            edge_write_done = 1;
        end

        if (drive != seen) begin
            write_cfg(drive);
        end
    end

    // stimulus helpers
    function automatic logic [63:0] random_word();
        return {$urandom, $urandom};
    endfunction

    function automatic cfg_t random_cfg(bit enable);
        cfg_t value;
        value = cfg_t'(14'($urandom));
        value.enable = enable;
        return value;
    endfunction

    task automatic add_line_cfg(int length, cfg_t cfg, logic [8:0] angle = 9'($urandom));
        beat_t beat;
        for (int index = 0; index < length; index++) begin
            beat.data = random_word();
            beat.cfg = cfg;
            if (index == 0) begin
                beat.user = {angle, 1'b1};
            end else begin
                beat.user = {9'($urandom), 1'b0};
            end
            beat_queue.push_back(beat);
        end
    endtask

    task automatic add_line(int length, bit enable, logic [3:0] gain_shift = 4'($urandom),
                            logic [8:0] angle = 9'($urandom));
        cfg_t cfg;
        cfg = random_cfg(enable);
        cfg.gain_shift = gain_shift;
        add_line_cfg(length, cfg, angle);
    endtask

    task automatic add_bins(int count);
        beat_t beat;
        for (int index = 0; index < count; index++) begin
            beat.data = random_word();
            beat.cfg = '0;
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
        credit_budget = -1;
        while (beat_queue.size() > 0 || presenting || pending_valid || expected.size() > 0 || outstanding > 0) begin
            @(posedge clk);
            // A scenario that stalls fails, and a core reset clears it for the next one.
            if (cycle - start > 200000) begin
                fail($sformatf("%s: no progress, %0d beats to send, %0d pixels expected, %0d credits out",
                               name, beat_queue.size(), expected.size(), outstanding));
                if (stalled_scenarios++ > 4) begin
                    $error("UNIT FAIL ingress: %s stalled", name);
                    $finish;
                end
                check_status(name);
                beat_queue.delete();
                core_reset(4);
                start = cycle;
            end
        end
        repeat (3 * PIXEL_CYCLES + 8) @(posedge clk);
        if (expected.size() != 0 || pix_valid) begin
            fail({name, ": pixels after drain"});
        end
        check_status(name);
        $display("scenario %s done at cycle %0d: %0d pixels, %0d pads, %0d lines, %0d stalled beats, %0d max in flight",
                 name, cycle, pixels_seen, pads_seen, lines_seen, stall_cycles, max_outstanding);
    endtask

    // starvation: credits come back in bursts after long pauses
    task automatic starve_while_busy(int pause, int run);
        longint start;
        start = cycle;
        while ((beat_queue.size() > 0 || presenting || expected.size() > 0) && cycle - start < 200000) begin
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

    // lines seen and dropped in the scenario, and the values of the last line seen at depth 0
    // (unless the line due last is dropped)
    task automatic check_line(string name, cfg_t want, int lines_before, int lines_added,
                              int dropped_before, int dropped_added);
        if (lines_seen != lines_before + lines_added) begin
            fail($sformatf("%s: %0d lines seen, expected %0d", name, lines_seen - lines_before, lines_added));
        end
        if (lines_dropped != dropped_before + dropped_added) begin
            fail($sformatf("%s: %0d lines dropped, expected %0d", name, lines_dropped - dropped_before,
                           dropped_added));
        end
        if (want.enable && last_line_cfg != want) begin
            fail($sformatf("%s: last line ran with %s, expected %s", name, cfg_text(last_line_cfg),
                           cfg_text(want)));
        end
    endtask

    // A register write at edge N + delay, where N is the edge at which the port takes the line
    // start of the scenario's last line. With after_line that start follows a whole line at full
    // rate and waits in the skid buffer behind its bin BINS - 1 and that bin's read.
    task automatic timed_write(string name, int delay, bit after_line, cfg_t own, cfg_t written);
        int lines_before;
        int dropped_before;
        int read_waits_before;
        bit takes_new;
        cfg_t want;
        cfg_write_rate = 0;
        lines_before = lines_seen;
        dropped_before = lines_dropped;
        edge_write_done = 0;
        edge_write_delay = delay;
        edge_write_value = written;
        edge_write_target = starts_taken + (after_line ? 2 : 1);
        if (after_line) begin
            add_line_cfg(BINS, random_cfg(1));
        end
        add_line_cfg(BINS, own);
        read_waits_before = start_read_waits;
        drain(name);
        if (!edge_write_done) begin
            fail({name, ": the timed write never happened"});
        end
        if (after_line) begin
            if (!edge_write_waiting) begin
                fail({name, ": the start did not wait in the skid buffer at the edge after the port"});
            end
            if (start_read_waits == read_waits_before) begin
                fail({name, ": the start never waited behind a read in the issue pipeline"});
            end
        end else if (!edge_write_framer) begin
            fail({name, ": the framer did not take the start at the edge after the port"});
        end
        takes_new = delay == 0;
        want = takes_new ? written : own;
        if (want == (takes_new ? own : written)) begin
            fail({name, ": the written values do not differ from the line's own"});
        end
        check_line(name, want, lines_before, (after_line ? 1 : 0) + want.enable, dropped_before, !want.enable);
        $display("scenario %s: write %0d edge(s) after the port's edge, framer took the start at the edge after the port %b, waited %b, line ran with %s",
                 name, delay, edge_write_framer, edge_write_waiting, want.enable ? cfg_text(last_line_cfg) : "none (dropped)");
        cfg_write_rate = RANDOM_WRITE_RATE;
    endtask

    // A register write from the stimulus at the next rising edge, where the scenario's state
    // must hold (0: credit_hold, 1: pad_hold) and the skid buffer must hold a line start that the
    // port took at an earlier edge and that the framer does not take at this one.
    task automatic held_write(string name, cfg_t value, int which);
        @(posedge clk);
        if (!(which == 0 ? credit_hold() : pad_hold()) || !start_waits()) begin
            fail($sformatf("%s: cfg written while the line start did not wait (%s)", name, cfg_text(value)));
        end
        write_cfg(value);
    endtask

    function automatic bit credit_hold();
        return dut.head_valid && !dut.head_start && dut.line_open && dut.bin_index == LAST_BIN
            && dut.credits == 0 && dut.u_skid.spare_valid && dut.u_skid.spare_data[64];
    endfunction

    function automatic bit pad_hold();
        return dut.pad_active && dut.head_valid && !dut.head_start && dut.line_open
            && dut.bin_index == (DEPTH_WIDTH + 1)'(LINE_DEPTHS)
            && dut.u_skid.spare_valid && dut.u_skid.spare_data[64];
    endfunction

    task automatic wait_state(string name, int which);
        longint start;
        start = cycle;
        while (which == 0 ? !credit_hold() : !pad_hold()) begin
            @(posedge clk);
            if (cycle - start > 20000) begin
                fail({name, ": the line start never came to wait in the skid buffer"});
                return;
            end
        end
    endtask

    initial begin
        int seed;
        int pixels_before;
        int lines_before;
        int dropped_before;
        int starts_before;
        cfg_t own;
        cfg_t other;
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

        // back-to-back lines at full rate, with the line period measured; the random writes
        // leave ENABLE alone here
        random_enable = 0;
        measure = 1;
        measure_last_start = -1;
        measure_line = 0;
        add_line(BINS, 1, 4'd3, 9'd17);
        add_line(BINS, 1, 4'd15, 9'd511);
        add_line(BINS, 1, 4'd0, 9'd0);
        add_line(BINS, 1);
        add_line(BINS, 1);
        drain("back-to-back lines");
        measure = 0;
        random_enable = 1;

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

        // A line start waits in the spare entry behind the last bin of a line, which waits for a
        // credit at the head, while CTRL changes several times. The credits return afterwards.
        cfg_write_rate = 0;
        lines_before = lines_seen;
        dropped_before = lines_dropped;
        starts_before = starts_taken;
        own = make_cfg(1, 4'd9, 8'd200, 1);
        credit_budget = LINE_DEPTHS - 1 - EGRESS_DEPTH;
        add_line_cfg(BINS, make_cfg(1, 4'd5, 8'd40, 0), 9'd100);
        add_line_cfg(BINS, own, 9'd101);
        wait_state("start held behind a credit", 0);
        if (starts_taken != starts_before + 2) begin
            fail("start held behind a credit: the port has not taken the line start");
        end
        repeat (5) @(posedge clk);
        held_write("start held behind a credit", make_cfg(0, 4'd9, 8'd200, 1), 0);
        repeat (11) @(posedge clk);
        held_write("start held behind a credit", make_cfg(0, 4'd2, 8'd7, 0), 0);
        repeat (7) @(posedge clk);
        held_write("start held behind a credit", make_cfg(1, 4'd14, 8'd255, 0), 0);
        repeat (13) @(posedge clk);
        held_write("start held behind a credit", make_cfg(0, 4'd1, 8'd0, 0), 0);
        repeat (3) @(posedge clk);
        if (!credit_hold()) begin
            fail("start held behind a credit: the start left the skid buffer before the credits returned");
        end
        credit_budget = -1;
        drain("start held behind a credit");
        check_line("start held behind a credit", own, lines_before, 2, dropped_before, 0);

        // writes timed against the port's edge: a write at that edge reaches the line, one an
        // edge later does not, for a start that the framer takes at once and for one that waits
        timed_write("write at the port's edge", 0, 0, make_cfg(1, 4'd4, 8'd10, 0), make_cfg(1, 4'd11, 8'd90, 1));
        timed_write("write one edge after the port", 1, 0, make_cfg(1, 4'd7, 8'd33, 1), make_cfg(0, 4'd8, 8'd34, 0));
        timed_write("write at the port's edge, start waiting", 0, 1, make_cfg(1, 4'd2, 8'd60, 0),
                    make_cfg(0, 4'd12, 8'd61, 1));
        timed_write("write one edge after the port, start waiting", 1, 1, make_cfg(1, 4'd13, 8'd150, 1),
                    make_cfg(0, 4'd3, 8'd151, 0));

        // A line start waits behind a second-state bin that waits for the pads of a cut line:
        // the first line is cut at bin LINE_DEPTHS + 2, the second at LINE_DEPTHS + 1, so the
        // second line's bin LINE_DEPTHS waits for the first line's pads with the third line's
        // start in the spare entry. CTRL changes meanwhile.
        cfg_write_rate = 0;
        lines_before = lines_seen;
        dropped_before = lines_dropped;
        own = make_cfg(1, 4'd6, 8'd128, 1);
        add_line_cfg(LINE_DEPTHS + 2, make_cfg(1, 4'd1, 8'd20, 0));
        add_line_cfg(LINE_DEPTHS + 1, make_cfg(1, 4'd10, 8'd21, 1));
        add_line_cfg(BINS, own);
        wait_state("start held behind pads", 1);
        repeat (9) @(posedge clk);
        held_write("start held behind pads", make_cfg(0, 4'd6, 8'd128, 1), 1);
        repeat (17) @(posedge clk);
        held_write("start held behind pads", make_cfg(0, 4'd0, 8'd255, 0), 1);
        repeat (5) @(posedge clk);
        held_write("start held behind pads", make_cfg(1, 4'd15, 8'd3, 0), 1);
        drain("start held behind pads");
        check_line("start held behind pads", own, lines_before, 3, dropped_before, 0);
        cfg_write_rate = RANDOM_WRITE_RATE;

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

        // random mix of everything, with frequent register writes
        gap_percent = 10;
        return_percent = 50;
        cfg_write_rate = 25;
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
        cfg_write_rate = RANDOM_WRITE_RATE;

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

        // counters saturate at 65,535; the random writes leave ENABLE alone, so that every
        // one-bin line stays disabled
        random_enable = 0;
        add_line(BINS, 1);
        add_bins(65540);
        drain("dropped bins saturate");
        for (int line = 0; line < 65540; line++) begin
            add_line(1, 0);
        end
        drain("early starts and dropped lines saturate");
        if (expect_dropped_bins < 65535 || expect_early_starts < 65535 || expect_dropped_lines < 65535) begin
            fail("the counters were not driven into saturation");
        end
        random_enable = 1;
        add_line(BINS, 1);
        add_line(BINS, 1);
        drain("restart after saturation");

        if (demux_reads_ahead != 0) begin
            fail($sformatf("%0d demux buffer reads left without a pixel", demux_reads_ahead));
        end
        if (restarts_seen < 3) begin
            fail($sformatf("only %0d lines with the restart flag", restarts_seen));
        end
        $display("random cfg writes: %0d, %0d while a line start waited in the skid buffer, %0d at the edge at which the port took a line start",
                 random_writes, random_writes_waiting, random_writes_at_take);
        if (random_writes_waiting == 0 || random_writes_at_take == 0) begin
            fail("no random cfg write met a waiting line start or the port's edge of one");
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
