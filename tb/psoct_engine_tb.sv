// Self-checking top-level testbench of psoct_engine
`timescale 1ns/1ps
module psoct_engine_tb;

    localparam int OKAY = 0;
    localparam int SLVERR = 2;
    localparam int DECERR = 3;
    localparam int ABORTED = -1;

    localparam logic [13:0] ID = 14'h0000;
    localparam logic [13:0] CTRL = 14'h0004;
    localparam logic [13:0] STATUS = 14'h0008;
    localparam logic [13:0] LINES = 14'h000C;
    localparam logic [13:0] EARLY_STARTS = 14'h0010;
    localparam logic [13:0] DROPPED_BINS = 14'h0014;
    localparam logic [13:0] DROPPED_LINES = 14'h0018;
    localparam logic [13:0] PIXEL_CYCLES = 14'h001C;
    localparam logic [13:0] WINDOW = 14'h2000;

    localparam logic [31:0] ID_VALUE = 32'h50534F43;
    localparam logic [31:0] CTRL_RESET = 32'h00000600;

    localparam int LINE_LIMIT = 1024;
    localparam int CAL_LIMIT = 8192;
    localparam int ERROR_LIMIT = 20;

    // line period allowance over 512 + 512 PIXEL_CYCLES for the line framing
    localparam int LINE_OVERHEAD = 32;

    // clocks
    real period_ns = 8.333;
    logic clk = 1'b0;
    logic s_axil_aclk = 1'b0;

    // s_axil_aclk toggles in the same step as the clk rising edge, so both domains sample together
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            s_axil_aclk = ~s_axil_aclk;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    // device under test
    logic        rst_n = 1'b0;
    logic        s_axil_aresetn = 1'b0;
    logic [63:0] s_axis_tdata;
    logic [9:0]  s_axis_tuser;
    logic        s_axis_tvalid;
    logic        s_axis_tready;
    logic [31:0] m_axis_tdata;
    logic [9:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
    logic [13:0] s_axil_awaddr;
    logic        s_axil_awvalid;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready;
    logic [13:0] s_axil_araddr;
    logic        s_axil_arvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready;
    logic [7:0]  scan_out;
    logic        test_mode = 1'b0;

    psoct_engine dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .s_axil_aclk(s_axil_aclk),
        .s_axil_aresetn(s_axil_aresetn),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready),
        .scan_en(1'b0),
        .test_mode(test_mode),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // bench units
    int  rule_jobs = 0;
    bit  core_masked;

    axil_master u_axil (
        .clk(clk),
        .s_axil_aclk(s_axil_aclk),
        .s_axil_aresetn(s_axil_aresetn),
        .test_mode(test_mode),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready)
    );

    stream_source u_source (
        .clk(clk),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .hold_depth0(rule_jobs != 0)
    );

    stream_sink u_sink (
        .clk(clk),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .masked(core_masked)
    );

    // errors and the end of a run
    int errors = 0;

    function automatic void fail(string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endfunction

    function automatic int error_total();
        return errors + u_axil.errors + u_sink.errors;
    endfunction

    task automatic finish_run();
        int total;
        if (u_source.held_cycles != 0)
            $display("bin 512 held %0d cycles for register writes", u_source.held_cycles);
        total = error_total();
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", total);
        end
        $finish;
    endtask

    always @(posedge clk) begin
        if (error_total() > ERROR_LIMIT) begin
            $display("too many errors, stopping");
            finish_run();
        end
    end

    // watchdog
    int watchdog_cycles = 3000000;

    initial begin
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
        repeat (watchdog_cycles) @(posedge clk);
        fail("watchdog expired");
        finish_run();
    end

    // core port closed while rst_n is held
    int core_reset_edges = 0;
    int core_release_edges = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_reset_edges <= core_reset_edges + 1;
            core_release_edges <= 0;
        end else begin
            core_release_edges <= core_release_edges + 1;
            if (core_release_edges >= 1) core_reset_edges <= 0;
        end
    end

    assign core_masked = !rst_n || core_reset_edges != 0;

    // the second synchronizer stage closes the ports, so they are low from the second edge on (at once in test_mode)
    always @(posedge clk) begin
        if (test_mode ? !rst_n || (core_reset_edges != 0 && core_release_edges == 0) : core_reset_edges >= 2) begin
            if (s_axis_tready) fail("s_axis_tready high while the core is in reset");
            if (m_axis_tvalid) fail("m_axis_tvalid high while the core is in reset");
        end
    end

    // case files
    string case_dir = "tests/cases";
    string case_name;
    logic [31:0]  meta [6];
    logic [31:0]  line_words [LINE_LIMIT];
    logic [159:0] cal_words [CAL_LIMIT];
    int bin_total;
    int pixel_total;
    int line_total;
    int cal_total;
    int output_lines;

    // register shadows
    logic [31:0]  ctrl_shadow;
    logic [127:0] cal_shadow [512];
    bit           cal_known [512];
    bit           cal_rewritten;
    int           pixel_cycles;

    task automatic load_case(input string name);
        string base;
        base = {case_dir, "/", name};
        case_name = name;
        for (int i = 0; i < 6; i++) meta[i] = '0;
        $readmemh({base, ".meta.hex"}, meta, 0, 5);
        bin_total = int'(meta[0]);
        pixel_total = int'(meta[1]);
        line_total = int'(meta[2]);
        cal_total = int'(meta[3]);
        output_lines = int'(meta[5]);
        if (bin_total == 0 || line_total > LINE_LIMIT || cal_total > CAL_LIMIT) begin
            $display("ERROR: case %s is empty or too large for the bench", name);
            $display("BENCH FAIL");
            $finish;
        end
        if (line_total > 0) $readmemh({base, ".lines.hex"}, line_words, 0, line_total - 1);
        if (cal_total > 0) $readmemh({base, ".cal.hex"}, cal_words, 0, cal_total - 1);
        u_source.load({base, ".bins.hex"}, bin_total);
        u_sink.load({base, ".pixels.hex"}, {base, ".pixels_alt.hex"}, pixel_total, meta[4][0]);
        $display("case %s: %0d bins, %0d pixels, %0d lines, %0d calibration records", name, bin_total,
                 pixel_total, line_total, cal_total);
    endtask

    // register access, one process at a time
    bit axil_busy = 0;

    task automatic lock_axil();
        while (axil_busy) @(negedge clk);
        axil_busy = 1;
    endtask

    task automatic unlock_axil();
        axil_busy = 0;
    endtask

    function automatic string response_name(int response);
        case (response)
            OKAY: return "OKAY";
            1: return "EXOKAY";
            SLVERR: return "SLVERR";
            DECERR: return "DECERR";
            default: return "no response";
        endcase
    endfunction

    task automatic reg_write_response(input logic [13:0] address, input logic [31:0] data, input int expected);
        int response;
        lock_axil();
        u_axil.write(address, data, response);
        unlock_axil();
        if (response != expected)
            fail($sformatf("write 0x%04h: %s, expected %s", address, response_name(response),
                           response_name(expected)));
    endtask

    task automatic reg_write(input logic [13:0] address, input logic [31:0] data);
        reg_write_response(address, data, OKAY);
    endtask

    task automatic reg_read_raw(input logic [13:0] address, output logic [31:0] data, output int response);
        lock_axil();
        u_axil.read(address, data, response);
        unlock_axil();
    endtask

    task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
        int response;
        reg_read_raw(address, data, response);
        if (response != OKAY)
            fail($sformatf("read 0x%04h: %s, expected OKAY", address, response_name(response)));
    endtask

    task automatic reg_expect(input logic [13:0] address, input logic [31:0] expected, input string name);
        logic [31:0] data;
        reg_read(address, data);
        if (data !== expected)
            fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, data, expected));
    endtask

    task automatic reg_expect_response(input logic [13:0] address, input int expected);
        logic [31:0] data;
        int response;
        reg_read_raw(address, data, response);
        if (response != expected)
            fail($sformatf("read 0x%04h: %s, expected %s", address, response_name(response),
                           response_name(expected)));
    endtask

    // core registers can answer SLVERR for a few cycles after rst_n rises
    task automatic reg_read_after_core_reset(input logic [13:0] address, output logic [31:0] data);
        int response;
        int tries;
        tries = 0;
        do begin
            reg_read_raw(address, data, response);
            tries++;
        end while (response == SLVERR && tries < 16);
        if (response != OKAY)
            fail($sformatf("read 0x%04h after reset: %s", address, response_name(response)));
    endtask

    function automatic logic [13:0] window(input int angle, input int word);
        return WINDOW + 14'(16 * angle) + 14'(4 * word);
    endfunction

    // staging is shared, so one process at a time writes a whole matrix
    bit staging_busy = 0;

    task automatic write_matrix(input int angle, input logic [127:0] matrix);
        while (staging_busy) @(negedge clk);
        staging_busy = 1;
        for (int word = 0; word < 4; word++) reg_write(window(angle, word), matrix[32 * word +: 32]);
        cal_shadow[angle] = matrix;
        cal_known[angle] = 1;
        staging_busy = 0;
    endtask

    task automatic read_matrix(input int angle, output logic [127:0] matrix);
        for (int word = 0; word < 4; word++) begin
            logic [31:0] data;
            reg_read(window(angle, word), data);
            matrix[32 * word +: 32] = data;
        end
    endtask

    task automatic expect_matrix(input int angle);
        logic [127:0] matrix;
        read_matrix(angle, matrix);
        if (matrix !== cal_shadow[angle])
            fail($sformatf("calibration of angle %0d reads 0x%032h, expected 0x%032h", angle, matrix,
                           cal_shadow[angle]));
    endtask

    task automatic write_ctrl(input logic [31:0] value);
        reg_write(CTRL, value);
        ctrl_shadow = value;
    endtask

    // writing rule of the case files
    bit rule_enabled = 0;
    bit rule_readback = 0;

    task automatic write_version(input int version);
        for (int i = 0; i < cal_total; i++) begin
            if (int'(cal_words[i][151:144]) == version) begin
                write_matrix(int'(cal_words[i][136:128]), cal_words[i][127:0]);
                if (version != 0) cal_rewritten = 1;
                if (rule_readback) expect_matrix(int'(cal_words[i][136:128]));
            end
        end
    endtask

    task automatic program_case_start();
        cal_rewritten = 0;
        write_version(0);
        write_ctrl({20'd0, line_words[0][11:0]});
    endtask

    // CTRL and calibration as the case expects before its first line
    task automatic restore_case_start();
        if (cal_rewritten) write_version(0);
        cal_rewritten = 0;
        if (ctrl_shadow != {20'd0, line_words[0][11:0]}) write_ctrl({20'd0, line_words[0][11:0]});
    endtask

    task automatic apply_rule(input int line);
        int version;
        int previous;
        rule_jobs++;
        if (line < line_total) begin
            version = int'(line_words[line][23:16]);
            previous = line > 0 ? int'(line_words[line - 1][23:16]) : 0;
            if (version > previous) write_version(version);
            if (line + 1 < line_total && line_words[line + 1][11:0] != line_words[line][11:0]) begin
                write_ctrl({20'd0, line_words[line + 1][11:0]});
                if (rule_readback) reg_expect(CTRL, ctrl_shadow, "CTRL");
            end
        end
        rule_jobs--;
    endtask

    always @(posedge clk) begin
        if (rule_enabled && u_source.depth64) begin
            fork
                apply_rule(u_source.depth64_line);
            join_none
        end
    end

    // line framing implied by the bins and the CTRL of each line
    int expect_early;
    int expect_dropped_bins;
    int expect_dropped_lines;
    bit expect_line_open;

    task automatic count_framing();
        int received;
        int line;
        bit open;
        expect_early = 0;
        expect_dropped_bins = 0;
        expect_dropped_lines = 0;
        open = 0;
        received = 0;
        line = -1;
        for (int i = 0; i < bin_total; i++) begin
            if (u_source.bin_words[i][64]) begin
                if (open) expect_early++;
                line++;
                open = 1;
                received = 1;
                if (line < line_total && !line_words[line][0]) expect_dropped_lines++;
            end else if (!open) begin
                expect_dropped_bins++;
            end else begin
                received++;
                if (received == 1024) open = 0;
            end
        end
        expect_line_open = open;
        if (line + 1 != line_total) fail($sformatf("case has %0d line starts, lines file %0d", line + 1, line_total));
    endtask

    task automatic expect_counters(input int lines, input int early, input int dropped_bins,
                                   input int dropped_lines, input bit line_open);
        reg_expect(LINES, 32'(lines), "LINES");
        reg_expect(EARLY_STARTS, 32'(early), "EARLY_STARTS");
        reg_expect(DROPPED_BINS, 32'(dropped_bins), "DROPPED_BINS");
        reg_expect(DROPPED_LINES, 32'(dropped_lines), "DROPPED_LINES");
        reg_expect(STATUS, {31'd0, line_open}, "STATUS");
    endtask

    // streaming
    task automatic wait_source_idle();
        int waited;
        waited = 0;
        while (!u_source.idle()) begin
            @(negedge clk);
            if (++waited > 400000) begin
                fail($sformatf("input stream stuck at bin %0d", u_source.next));
                finish_run();
            end
        end
    endtask

    task automatic wait_pixels(input int count);
        int waited;
        int last;
        waited = 0;
        last = u_sink.received;
        while (u_sink.received < count) begin
            @(negedge clk);
            if (u_sink.received != last) begin
                last = u_sink.received;
                waited = 0;
            end
            if (++waited > 20000) begin
                fail($sformatf("output stopped at pixel %0d of %0d", u_sink.received, count));
                finish_run();
            end
        end
    endtask

    // pipeline drain, long enough to see an extra pixel or a late counter update
    task automatic drain();
        repeat (400) @(negedge clk);
    endtask

    task automatic wait_position(input int line, input int position);
        int waited;
        waited = 0;
        while (!(u_source.line > line || (u_source.line == line && u_source.position >= position))) begin
            @(negedge clk);
            if (++waited > 400000) begin
                fail($sformatf("input never reached line %0d bin %0d", line, position));
                finish_run();
            end
        end
    endtask

    task automatic stream_from_start();
        u_source.rewind();
        u_sink.restart();
        u_source.stop_at = bin_total;
    endtask

    task automatic run_case();
        stream_from_start();
        wait_source_idle();
        wait_pixels(pixel_total);
        drain();
        if (u_sink.received != pixel_total)
            fail($sformatf("%0d pixels received, expected %0d", u_sink.received, pixel_total));
    endtask

    // resets
    task automatic release_initial_resets(input bit minimum);
        fork
            begin
                repeat (minimum ? 4 : 12) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (minimum ? 4 : 8) @(posedge s_axil_aclk);
                @(negedge clk);
                s_axil_aresetn = 1'b1;
            end
        join
        u_axil.checking = 1;
        u_sink.checking = 1;
    endtask

    // assertion and release on falling clk edges; lengths count rising edges of each reset's own clock
    task automatic pulse_core_reset(input int cycles);
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic pulse_axil_reset(input int cycles);
        s_axil_aresetn = 1'b0;
        repeat (cycles) @(posedge s_axil_aclk);
        @(negedge clk);
        s_axil_aresetn = 1'b1;
    endtask

    task automatic read_pixel_cycles();
        logic [31:0] data;
        reg_read(PIXEL_CYCLES, data);
        pixel_cycles = int'(data);
        if (pixel_cycles < 4 || pixel_cycles > 6) fail($sformatf("PIXEL_CYCLES reads %0d", pixel_cycles));
    endtask

    task automatic start_case(input string name);
        load_case(name);
        count_framing();
        program_case_start();
        rule_enabled = 1;
    endtask

    task automatic check_case_counters();
        expect_counters(output_lines, expect_early, expect_dropped_bins, expect_dropped_lines, expect_line_open);
    endtask

    // sustained workload and its figures
    task automatic report_figures();
        real pixel_mean;
        real line_mean;
        int starts;
        starts = u_source.starts;
        if (u_sink.gap_count == 0 || starts < 2) begin
            fail("too few pixels or lines for the figures");
            return;
        end
        pixel_mean = real'(u_sink.gap_sum) / real'(u_sink.gap_count);
        line_mean = real'(u_source.start_cycle[starts - 1] - u_source.start_cycle[0]) / real'(starts - 1);
        $display("FIGURE pixel_cycles %0.3f", pixel_mean);
        $display("FIGURE line_cycles %0.1f", line_mean);
        if (pixel_mean > real'(pixel_cycles) + 0.001)
            fail($sformatf("mean pixel interval %0.3f over PIXEL_CYCLES %0d", pixel_mean, pixel_cycles));
        if (line_mean > real'(512 + 512 * pixel_cycles + LINE_OVERHEAD))
            fail($sformatf("mean line period %0.1f over %0d", line_mean, 512 + 512 * pixel_cycles + LINE_OVERHEAD));
        if (u_sink.gap_min != pixel_cycles || u_sink.gap_max != pixel_cycles)
            fail($sformatf("pixels of a line %0d to %0d cycles apart, expected %0d", u_sink.gap_min, u_sink.gap_max,
                           pixel_cycles));
        if (line_mean < real'(512 + 512 * pixel_cycles))
            fail($sformatf("mean line period %0.1f below the %0d cycles of one line", line_mean,
                           512 + 512 * pixel_cycles));
        if (pixel_cycles == 4 && line_mean > 3000.0) fail($sformatf("mean line period %0.1f over 3000", line_mean));
    endtask

    // commits to unused angles timed around each line's calibration read, which must keep its own matrix
    localparam int SPARE_ANGLE = 400;

    task automatic collide_commits(input int first_position, input int step, input int spread);
        for (int line = 0; line < line_total; line++) begin
            wait_position(line, first_position + step * line + (spread > 0 ? $urandom_range(spread) : 0));
            write_matrix(SPARE_ANGLE + line, {$urandom, $urandom, $urandom, $urandom});
        end
    endtask

    task automatic test_workload();
        release_initial_resets(0);
        read_pixel_cycles();
        start_case("workload");
        u_sink.ready_percent = 100;
        stream_from_start();
        wait_position(3, 700);
        reg_expect(STATUS, 32'h0000_0003, "STATUS inside a line");
        wait_source_idle();
        wait_pixels(pixel_total);
        drain();
        if (u_sink.received != pixel_total)
            fail($sformatf("%0d pixels received, expected %0d", u_sink.received, pixel_total));
        report_figures();
        check_case_counters();
    endtask

    // random input gaps and output back-pressure, with long stalls inside lines
    task automatic test_stalls();
        release_initial_resets(0);
        start_case("workload");
        u_source.gap_percent = 10 + $urandom_range(40);
        u_sink.ready_percent = 15 + $urandom_range(60);
        $display("input gaps %0d%%, output ready %0d%%", u_source.gap_percent, u_sink.ready_percent);
        stream_from_start();
        fork
            collide_commits(460, 0, 50);
        join_none

        // long stalls inside lines, from a few cycles past a full FIFO to several lines of input
        for (int stall = 0; stall < 4; stall++) begin
            u_sink.long_stall_at = 700 + 1100 * stall + $urandom_range(300);
            u_sink.long_stall_cycles = 100 + $urandom_range(900);
            wait_pixels(u_sink.long_stall_at + 1);
        end
        wait_source_idle();
        wait_pixels(pixel_total);
        drain();
        if (u_sink.received != pixel_total)
            fail($sformatf("%0d pixels received, expected %0d", u_sink.received, pixel_total));
        check_case_counters();
        expect_all_matrices();
    endtask

    task automatic expect_all_matrices();
        for (int angle = 0; angle < 512; angle++) begin
            if (cal_known[angle]) expect_matrix(angle);
        end
    endtask

    // CTRL and calibration rewritten while lines stream, read back as they are written
    task automatic test_config();
        release_initial_resets(0);
        rule_readback = 1;
        start_case("config");
        u_sink.ready_percent = 100;
        fork
            collide_commits(470, 5, 0);
        join_none
        run_case();
        check_case_counters();
        reg_expect(CTRL, ctrl_shadow, "CTRL");
        expect_all_matrices();
    endtask

    task automatic test_case(input string name);
        release_initial_resets(0);
        start_case(name);
        u_sink.ready_percent = 100;
        run_case();
        check_case_counters();
    endtask

    task automatic test_layers();
        release_initial_resets(0);
        start_case("layers");
        u_sink.ready_percent = 100;
        fork
            collide_commits(472, 6, 0);
        join_none
        run_case();
        check_case_counters();
        expect_all_matrices();
    endtask

    // error case, then every error counter driven into saturation
    localparam int SATURATING_BURST = 65540;

    task automatic send_burst(input logic [9:0] user);
        u_source.burst_user = user;
        u_source.burst_left = SATURATING_BURST;
        wait_source_idle();
    endtask

    task automatic test_errors();
        test_case("errors");
        rule_enabled = 0;
        send_burst(10'd0);
        send_burst({9'd50, 1'b1});
        write_ctrl(32'h0000_0300);
        send_burst({9'd51, 1'b1});
        drain();
        expect_counters(output_lines, 16'hffff, 16'hffff, 16'hffff, 1);
        if (u_sink.received != pixel_total) fail("pixels after the bursts of line starts");
    endtask

    // rst_n alone during streaming, once long with register accesses inside it and once at its minimum
    task automatic test_reset_core();
        int first_angle;
        int accepted;
        logic [31:0] data;

        release_initial_resets(0);
        start_case("short");
        first_angle = int'(u_source.bin_words[0][73:65]);
        u_sink.ready_percent = 100;
        stream_from_start();
        wait_position(0, 600);

        // long reset in the second state of line 0
        u_source.stop_at = u_source.next_start(u_source.next);
        fork
            begin
                pulse_core_reset(200);
                accepted = u_source.accepted;
            end
            begin
                repeat (12) @(negedge clk);
                reg_expect_response(STATUS, SLVERR);
                reg_expect_response(LINES, SLVERR);
                reg_expect_response(DROPPED_BINS, SLVERR);
                reg_expect_response(window(first_angle, 1), SLVERR);
                reg_write_response(STATUS, 32'hffff_ffff, SLVERR);
                reg_write_response(window(first_angle, 0), 32'h1234_5678, SLVERR);
                reg_write_response(window(first_angle, 3), 32'h9abc_def0, SLVERR);
                reg_expect(ID, ID_VALUE, "ID during core reset");
                reg_expect(CTRL, ctrl_shadow, "CTRL during core reset");
            end
        join
        u_sink.restart();
        wait_source_idle();
        drain();
        expect_counters(0, 0, u_source.accepted - accepted, 0, 0);
        if (u_source.accepted == accepted) fail("no bin accepted after the core reset");

        // CTRL and calibration survive, and the refused writes left no trace
        reg_expect(CTRL, ctrl_shadow, "CTRL after core reset");
        expect_all_matrices();

        // Minimum-length resets swept over two beats of the second state, and twice in the first.
        // Each pass also commits an unused angle near bin 512, one clk cycle later from pass to pass
        // in both phases of s_axil_aclk, so that one commit meets the calibration read of line 0.
        for (int word = 0; word < 3; word++) reg_write(window(SPARE_ANGLE, word), 32'(word + 1));
        for (int step = 0; step < 34; step++) begin
            restore_case_start();
            if (step % 2) @(negedge clk);
            stream_from_start();
            if (step < 32) begin
                wait_position(0, 496 + step / 2);
                reg_write(window(SPARE_ANGLE, 3), 32'(step));
                cal_shadow[SPARE_ANGLE] = {32'(step), 32'd3, 32'd2, 32'd1};
                cal_known[SPARE_ANGLE] = 1;
            end
            wait_position(0, step < 32 ? 700 : 200);
            repeat (step % 8) @(negedge clk);
            u_source.stop_at = u_source.next_start(u_source.next);
            pulse_core_reset(4);
            accepted = u_source.accepted;
            u_sink.restart();
            wait_source_idle();
            drain();
            reg_read_after_core_reset(LINES, data);
            expect_counters(0, 0, u_source.accepted - accepted, 0, 0);
        end
        expect_all_matrices();

        // the case from its start, with a minimum-length reset early in line 1 while line 0 drains
        restore_case_start();
        stream_from_start();
        wait_position(1, 20);
        u_source.stop_at = u_source.next_start(u_source.next);
        pulse_core_reset(4);
        accepted = u_source.accepted;
        u_sink.restart();
        wait_source_idle();
        drain();
        reg_read_after_core_reset(LINES, data);
        expect_counters(0, 0, u_source.accepted - accepted, 0, 0);
        accepted = u_source.accepted - accepted;

        // a line cut after its 512 first-state bins issues nothing, so the case still matches
        restore_case_start();
        u_source.burst_user = {u_source.bin_words[0][73:65], 1'b1};
        u_source.burst_left = 1;
        wait_source_idle();
        u_source.burst_user = 10'd0;
        u_source.burst_left = 511;
        wait_source_idle();
        run_case();
        expect_counters(output_lines, 1, accepted, 0, 0);
    endtask

    // s_axil_aresetn alone during streaming: line 0 completes, later lines are dropped until ENABLE returns
    task automatic test_reset_axil();
        logic [31:0] data;
        int spare_angle;

        release_initial_resets(0);
        start_case("short");
        u_sink.ready_percent = 100;
        stream_from_start();
        wait_position(0, 300);
        @(negedge clk);
        while (!s_axil_aclk) @(negedge clk);
        pulse_axil_reset(4);
        ctrl_shadow = CTRL_RESET;
        reg_expect(CTRL, CTRL_RESET, "CTRL after register reset");

        // staging cleared: a lone commit stores zeros in the other three words
        spare_angle = 511;
        while (cal_known[spare_angle]) spare_angle--;
        reg_write(window(spare_angle, 3), 32'h0bad_cafe);
        cal_shadow[spare_angle] = {32'h0bad_cafe, 96'd0};
        cal_known[spare_angle] = 1;
        expect_matrix(spare_angle);

        wait_source_idle();
        wait_pixels(512);
        drain();
        if (u_sink.received != 512) fail($sformatf("%0d pixels after the register reset, expected 512",
                                                   u_sink.received));
        expect_counters(1, 0, 0, line_total - 1, 0);
        reg_expect(CTRL, CTRL_RESET, "CTRL after dropped lines");

        restore_case_start();
        run_case();
        expect_counters(1 + output_lines, 0, 0, line_total - 1, 0);
    endtask

    // both resets at their minimum lengths, from the random start state and during streaming
    task automatic test_reset_both();
        int accepted;
        logic [31:0] data;

        release_initial_resets(1);
        reg_expect(ID, ID_VALUE, "ID");
        reg_expect(CTRL, CTRL_RESET, "CTRL");
        expect_counters(0, 0, 0, 0, 0);
        start_case("short");
        u_sink.ready_percent = 100;
        stream_from_start();
        wait_position(1, 700);
        u_source.stop_at = u_source.next_start(u_source.next);
        @(negedge clk);
        while (!s_axil_aclk) @(negedge clk);
        fork
            begin
                pulse_core_reset(4);
                accepted = u_source.accepted;
            end
            pulse_axil_reset(4);
        join
        ctrl_shadow = CTRL_RESET;
        reg_expect(CTRL, CTRL_RESET, "CTRL after both resets");
        u_sink.restart();
        wait_source_idle();
        drain();
        reg_read_after_core_reset(LINES, data);
        expect_counters(0, 0, u_source.accepted - accepted, 0, 0);
        accepted = u_source.accepted - accepted;
        expect_all_matrices();

        restore_case_start();
        run_case();
        expect_counters(output_lines, 0, accepted, 0, 0);
    endtask

    // each reset asserted in every cycle of a calibration commit
    localparam int SWEEP_ANGLE = 300;
    localparam int SWEEP_CYCLES = 24;

    function automatic bit is_sweep_neighbour(input int angle);
        return (angle & ~SWEEP_ANGLE) == 0;
    endfunction

    task automatic test_reset_sweep();
        logic [127:0] old_matrix;
        logic [127:0] new_matrix;
        logic [127:0] matrix;
        logic [31:0] data;
        int response;

        release_initial_resets(0);
        for (int angle = 0; angle < 512; angle++) write_matrix(angle, {$urandom, $urandom, $urandom, $urandom});
        old_matrix = cal_shadow[SWEEP_ANGLE];

        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
                new_matrix = {$urandom, $urandom, $urandom, $urandom};
                for (int word = 0; word < 3; word++)
                    reg_write(window(SWEEP_ANGLE, word), new_matrix[32 * word +: 32]);
                lock_axil();
                fork
                    u_axil.write(window(SWEEP_ANGLE, 3), new_matrix[127:96], response);
                    begin
                        repeat (offset) @(negedge clk);
                        if (kind == 0) pulse_core_reset(4);
                        else if (kind == 1) pulse_axil_reset(4);
                        else begin
                            fork
                                pulse_core_reset(4);
                                pulse_axil_reset(4);
                            join
                        end
                    end
                join
                unlock_axil();

                for (int word = 0; word < 4; word++) begin
                    reg_read_after_core_reset(window(SWEEP_ANGLE, word), data);
                    matrix[32 * word +: 32] = data;
                end
                if (response == OKAY && matrix !== new_matrix)
                    fail($sformatf("reset %0d at cycle %0d: commit answered OKAY but angle holds 0x%032h",
                                   kind, offset, matrix));
                else if (matrix !== new_matrix && matrix !== old_matrix)
                    fail($sformatf("reset %0d at cycle %0d: angle holds 0x%032h, neither old 0x%032h nor new 0x%032h",
                                   kind, offset, matrix, old_matrix, new_matrix));
                if (response != OKAY && response != SLVERR && response != ABORTED)
                    fail($sformatf("reset %0d at cycle %0d: commit answered %s", kind, offset,
                                   response_name(response)));
                if (kind == 0 && response == ABORTED)
                    fail($sformatf("core reset at cycle %0d: commit got no response", offset));
                old_matrix = matrix;
                cal_shadow[SWEEP_ANGLE] = matrix;
            end
            for (int angle = 0; angle < 512; angle++) begin
                if (is_sweep_neighbour(angle)) expect_matrix(angle);
            end
        end
        expect_all_matrices();
    endtask

    // Raw resets with the synchronizers in use and bypassed. With test_mode high both reset outputs
    // follow the pin, so the ports must close as soon as it falls instead of at the second edge.
    function automatic bit core_ports_open();
        return s_axis_tready && m_axis_tvalid;
    endfunction

    function automatic bit axil_readies_open();
        return s_axil_awready && s_axil_wready && s_axil_arready;
    endfunction

    function automatic bit axil_ports_closed();
        return !(s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid);
    endfunction

    // checks shortly after the falling clk edge, once the bypassed reset has acted
    task automatic settle();
        #(period_ns / 8.0);
    endtask

    task automatic core_port_timing(input bit bypass, output int dropped);
        int accepted;
        logic [31:0] data;

        // start with an empty history, so that line 0 matches the case
        pulse_core_reset(4);
        reg_read_after_core_reset(LINES, data);
        restore_case_start();
        stream_from_start();
        wait_position(0, 1016);
        u_sink.ready_percent = 0;
        wait_position(1, 40);
        u_source.stop_at = u_source.next_start(u_source.next);
        @(negedge clk);
        if (!core_ports_open()) fail("s_axis_tready and m_axis_tvalid not both high before the core reset");

        rst_n = 1'b0;
        settle();
        if (bypass && (s_axis_tready || m_axis_tvalid)) fail("core ports still open as rst_n falls in test_mode");
        if (!bypass && !core_ports_open()) fail("core ports closed as rst_n falls, before any clk edge");
        @(negedge clk);
        if (!bypass && !core_ports_open()) fail("core ports closed one clk edge after rst_n fell");
        @(negedge clk);
        if (s_axis_tready || m_axis_tvalid)
            fail($sformatf("core ports open two clk edges after rst_n fell (test_mode %0d)", bypass));
        repeat (2) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        accepted = u_source.accepted;
        u_sink.ready_percent = 100;
        u_sink.restart();
        wait_source_idle();
        drain();
        if (u_sink.received != 0) fail($sformatf("%0d pixels after the core reset", u_sink.received));
        dropped = u_source.accepted - accepted;
        reg_read_after_core_reset(LINES, data);
        expect_counters(0, 0, dropped, 0, 0);
    endtask

    task automatic axil_port_timing(input bit bypass);
        bit shown;

        // idle port: the three readies are high
        while (s_axil_aclk) @(negedge clk);
        if (!axil_readies_open()) fail("AXI4-Lite readies not high on an idle port");
        s_axil_aresetn = 1'b0;
        settle();
        if (bypass && !axil_ports_closed()) fail("AXI4-Lite readies still high as s_axil_aresetn falls in test_mode");
        if (!bypass && !axil_readies_open()) fail("AXI4-Lite readies low as s_axil_aresetn falls, before any edge");
        repeat (2) @(negedge clk);
        if (!bypass && !axil_readies_open()) fail("AXI4-Lite readies low one s_axil_aclk edge after the reset fell");
        repeat (2) @(negedge clk);
        if (!axil_ports_closed())
            fail($sformatf("AXI4-Lite port open two s_axil_aclk edges after the reset fell (test_mode %0d)", bypass));
        repeat (2) @(posedge s_axil_aclk);
        @(negedge clk);
        s_axil_aresetn = 1'b1;
        ctrl_shadow = CTRL_RESET;
        repeat (8) @(negedge clk);

        // a read response waiting to be taken
        lock_axil();
        u_axil.start_read(ID, shown);
        if (!shown) fail("no read response to hold");
        while (s_axil_aclk) @(negedge clk);
        s_axil_aresetn = 1'b0;
        settle();
        if (bypass && s_axil_rvalid) fail("s_axil_rvalid still high as s_axil_aresetn falls in test_mode");
        if (!bypass && !s_axil_rvalid) fail("s_axil_rvalid low as s_axil_aresetn falls, before any edge");
        repeat (2) @(negedge clk);
        if (!bypass && !s_axil_rvalid) fail("s_axil_rvalid low one s_axil_aclk edge after the reset fell");
        repeat (2) @(negedge clk);
        if (s_axil_rvalid)
            fail($sformatf("s_axil_rvalid high two s_axil_aclk edges after the reset fell (test_mode %0d)", bypass));
        u_axil.drop_all();
        repeat (2) @(posedge s_axil_aclk);
        @(negedge clk);
        s_axil_aresetn = 1'b1;
        unlock_axil();
        reg_expect(CTRL, CTRL_RESET, "CTRL after register reset");
    endtask

    task automatic test_test_mode();
        int dropped;

        release_initial_resets(0);
        start_case("corners");
        u_sink.ready_percent = 100;
        run_case();
        check_case_counters();

        for (int bypass = 0; bypass < 2; bypass++) begin
            @(negedge clk);
            test_mode = bypass[0];
            axil_port_timing(bypass[0]);
            core_port_timing(bypass[0], dropped);

            // the case from its start, in this mode
            restore_case_start();
            run_case();
            expect_counters(output_lines, 0, dropped, 0, 0);
        end
        test_mode = 1'b0;
    endtask

    // register map, strobes, responses and ordering
    logic [13:0] decode_misses [6] = '{14'h0020, 14'h0024, 14'h0100, 14'h1000, 14'h1ffc, 14'h0ffc};

    task automatic write_strobe(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe);
        int response;
        u_axil.write_split(address, data, strobe, 0, 0, response);
        if (response != OKAY) fail($sformatf("write 0x%04h with strobe %b: %s", address, strobe,
                                             response_name(response)));
    endtask

    // A second access offered while one is in progress must be taken after it, exactly once, and
    // answered in order. For a write, value is the data written, for a read the data expected.
    task automatic overlap(input bit first_write, input logic [13:0] first_address, input logic [31:0] first_value,
                           input bit second_write, input logic [13:0] second_address,
                           input logic [31:0] second_value, input int gap, input int hold);
        bit          is_write [2];
        logic [13:0] address [2];
        logic [31:0] value [2];
        int          response [2];
        logic [31:0] read_data [2];
        int          answered [2];

        is_write = '{first_write, second_write};
        address = '{first_address, second_address};
        value = '{first_value, second_value};
        lock_axil();
        u_axil.pair(is_write, address, value, gap, hold, response, read_data, answered);
        unlock_axil();
        for (int i = 0; i < 2; i++) begin
            if (response[i] != OKAY)
                fail($sformatf("overlap gap %0d hold %0d: access %0d to 0x%04h answered %s", gap, hold, i, address[i],
                               response_name(response[i])));
            else if (!is_write[i] && read_data[i] !== value[i])
                fail($sformatf("overlap gap %0d hold %0d: read %0d of 0x%04h returned 0x%08h, expected 0x%08h", gap,
                               hold, i, address[i], read_data[i], value[i]));
        end
        if (answered[0] >= answered[1])
            fail($sformatf("overlap gap %0d hold %0d: second access answered in cycle %0d, first in %0d", gap, hold,
                           answered[1], answered[0]));
        for (int i = 0; i < 2; i++) begin
            if (is_write[i] && address[i] == CTRL) ctrl_shadow = value[i] & 32'h0000_0f01;
        end
    endtask

    task automatic test_regs();
        logic [31:0] data;
        logic [127:0] kept [3];
        int write_response;
        int read_response;

        release_initial_resets(0);

        // reset values
        reg_expect(ID, ID_VALUE, "ID");
        reg_expect(CTRL, CTRL_RESET, "CTRL");
        expect_counters(0, 0, 0, 0, 0);
        read_pixel_cycles();

        // read-only registers ignore writes
        reg_write(ID, 32'hffff_ffff);
        reg_write(STATUS, 32'hffff_ffff);
        reg_write(LINES, 32'hffff_ffff);
        reg_write(EARLY_STARTS, 32'hffff_ffff);
        reg_write(DROPPED_BINS, 32'hffff_ffff);
        reg_write(DROPPED_LINES, 32'hffff_ffff);
        reg_write(PIXEL_CYCLES, 32'hffff_ffff);
        reg_expect(ID, ID_VALUE, "ID after write");
        reg_expect(PIXEL_CYCLES, 32'(pixel_cycles), "PIXEL_CYCLES after write");
        expect_counters(0, 0, 0, 0, 0);
        reg_expect(CTRL, CTRL_RESET, "CTRL after read-only writes");

        // CTRL fields and byte strobes
        reg_write(CTRL, 32'hffff_ffff);
        reg_expect(CTRL, 32'h0000_0f01, "CTRL all ones");
        reg_write(CTRL, 32'h0000_0000);
        reg_expect(CTRL, 32'h0000_0000, "CTRL zero");
        write_strobe(CTRL, 32'hffff_ffff, 4'b0001);
        reg_expect(CTRL, 32'h0000_0001, "CTRL byte 0");
        write_strobe(CTRL, 32'hffff_f5fe, 4'b0010);
        reg_expect(CTRL, 32'h0000_0501, "CTRL byte 1");
        write_strobe(CTRL, 32'h0000_0000, 4'b1100);
        reg_expect(CTRL, 32'h0000_0501, "CTRL bytes 2 and 3");
        write_strobe(CTRL, 32'h0000_0000, 4'b0000);
        reg_expect(CTRL, 32'h0000_0501, "CTRL no strobe");
        write_strobe(CTRL, 32'h0000_0a00, 4'b0011);
        reg_expect(CTRL, 32'h0000_0a00, "CTRL bytes 0 and 1");

        // address and data on different cycles, slow response handshakes
        u_axil.write_split(CTRL, 32'h0000_0301, 4'hf, 3, 0, write_response);
        if (write_response != OKAY) fail("write with late data");
        reg_expect(CTRL, 32'h0000_0301, "CTRL address late");
        u_axil.write_split(CTRL, 32'h0000_0c00, 4'hf, 0, 4, write_response);
        if (write_response != OKAY) fail("write with late address");
        reg_expect(CTRL, 32'h0000_0c00, "CTRL data late");
        u_axil.response_delay = 6;
        for (int i = 0; i < 6; i++) begin
            write_ctrl(32'(i << 8) | 32'(i & 1));
            reg_expect(CTRL, ctrl_shadow, "CTRL slow handshakes");
            reg_expect(ID, ID_VALUE, "ID slow handshakes");
        end
        u_axil.response_delay = 0;

        // outside the map
        foreach (decode_misses[i]) begin
            reg_expect_response(decode_misses[i], DECERR);
            reg_write_response(decode_misses[i], 32'hffff_ffff, DECERR);
        end
        reg_expect(CTRL, ctrl_shadow, "CTRL after DECERR writes");

        // write first when both are offered together
        u_axil.write_and_read(CTRL, 32'h0000_0701, CTRL, write_response, data, read_response);
        if (write_response != OKAY || read_response != OKAY || data !== 32'h0000_0701)
            fail($sformatf("write and read together: %s, %s, read 0x%08h, expected 0x00000701",
                           response_name(write_response), response_name(read_response), data));
        u_axil.write_and_read(CTRL, 32'h0000_0200, CTRL, write_response, data, read_response);
        if (data !== 32'h0000_0200) fail($sformatf("write and read together: read 0x%08h, expected 0x00000200", data));
        ctrl_shadow = 32'h0000_0200;

        // staging starts cleared and commits all four words
        reg_write(window(3, 3), 32'h1357_9bdf);
        cal_shadow[3] = {32'h1357_9bdf, 96'd0};
        cal_known[3] = 1;
        expect_matrix(3);

        // staging is indexed by row and half alone
        read_matrix(7, kept[0]);
        read_matrix(8, kept[1]);
        read_matrix(9, kept[2]);
        reg_write(window(7, 0), 32'h0101_0101);
        reg_write(window(8, 1), 32'h0202_0202);
        reg_write(window(9, 2), 32'h0303_0303);
        reg_write(window(10, 3), 32'h0404_0404);
        cal_shadow[10] = {32'h0404_0404, 32'h0303_0303, 32'h0202_0202, 32'h0101_0101};
        cal_known[10] = 1;
        expect_matrix(10);
        cal_shadow[7] = kept[0];
        cal_shadow[8] = kept[1];
        cal_shadow[9] = kept[2];
        expect_matrix(7);
        expect_matrix(8);
        expect_matrix(9);

        // strobes select bytes of staging
        write_strobe(window(11, 0), 32'haaaa_aaaa, 4'b0101);
        write_strobe(window(11, 2), 32'hbbbb_bbbb, 4'b1000);
        write_strobe(window(11, 3), 32'hcccc_cccc, 4'b0110);
        cal_shadow[11] = {32'h04cc_cc04, 32'hbb03_0303, 32'h0202_0202, 32'h01aa_01aa};
        cal_known[11] = 1;
        expect_matrix(11);

        // a commit with a read of the same word in one cycle returns the new word
        reg_write(window(12, 0), 32'h1111_2222);
        reg_write(window(12, 1), 32'h3333_4444);
        reg_write(window(12, 2), 32'h5555_6666);
        u_axil.write_and_read(window(12, 3), 32'h7777_8888, window(12, 3), write_response, data, read_response);
        if (write_response != OKAY || read_response != OKAY || data !== 32'h7777_8888)
            fail($sformatf("commit and read together: %s, %s, read 0x%08h", response_name(write_response),
                           response_name(read_response), data));
        cal_shadow[12] = {32'h7777_8888, 32'h5555_6666, 32'h3333_4444, 32'h1111_2222};
        cal_known[12] = 1;
        expect_matrix(12);

        // second access offered during the first, in each cycle of it, with and without held responses
        for (int hold = 0; hold <= 4; hold += 4) begin
            for (int gap = 0; gap < 6; gap++) begin
                overlap(0, ID, ID_VALUE, 0, CTRL, ctrl_shadow, gap, hold);
                overlap(0, window(10, 1), cal_shadow[10][63:32], 0, window(11, 2), cal_shadow[11][95:64], gap, hold);
                overlap(0, window(12, 3), cal_shadow[12][127:96], 0, PIXEL_CYCLES, 32'(pixel_cycles), gap, hold);
                overlap(1, CTRL, 32'(gap << 8) | 32'(hold != 0), 0, CTRL, 32'(gap << 8) | 32'(hold != 0), gap, hold);
                overlap(0, CTRL, ctrl_shadow, 1, CTRL, 32'h0000_0e01, gap, hold);
                reg_expect(CTRL, 32'h0000_0e01, "CTRL after read and write");
                overlap(1, CTRL, 32'h0000_0d00, 1, CTRL, 32'(gap << 8), gap, hold);
                reg_expect(CTRL, 32'(gap << 8), "CTRL after two writes");
                // staging word 0 keeps the value of the last commit, which the core reset check below relies on
                overlap(1, window(14, 0), 32'h1111_2222, 0, window(10, 0), cal_shadow[10][31:0], gap, hold);
            end
        end

        // core resources answer SLVERR during a core reset and keep their contents
        fork
            pulse_core_reset(300);
            begin
                repeat (12) @(negedge clk);
                reg_expect_response(STATUS, SLVERR);
                reg_expect_response(LINES, SLVERR);
                reg_expect_response(EARLY_STARTS, SLVERR);
                reg_expect_response(DROPPED_BINS, SLVERR);
                reg_expect_response(DROPPED_LINES, SLVERR);
                reg_expect_response(window(12, 2), SLVERR);
                reg_write_response(window(12, 0), 32'hdead_beef, SLVERR);
                reg_write_response(window(12, 3), 32'hdead_beef, SLVERR);
                reg_write_response(LINES, 32'hdead_beef, SLVERR);
                reg_expect(ID, ID_VALUE, "ID during core reset");
                reg_expect(PIXEL_CYCLES, 32'(pixel_cycles), "PIXEL_CYCLES during core reset");
                write_ctrl(32'h0000_0901);
                reg_expect(CTRL, 32'h0000_0901, "CTRL during core reset");
                reg_expect_response(window(12, 0), SLVERR);
            end
        join
        reg_read_after_core_reset(window(12, 0), data);
        expect_matrix(12);

        // the refused staging write left staging as the last commit had it
        reg_write(window(13, 3), 32'h2468_ace0);
        cal_shadow[13] = {32'h2468_ace0, 32'h5555_6666, 32'h3333_4444, 32'h1111_2222};
        cal_known[13] = 1;
        expect_matrix(13);
        reg_expect(CTRL, 32'h0000_0901, "CTRL after core reset");
    endtask

    // run selection
    string test_name;
    int seed;

    initial begin
        for (int angle = 0; angle < 512; angle++) cal_known[angle] = 0;
        ctrl_shadow = CTRL_RESET;
        cal_rewritten = 0;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        void'($value$plusargs("case_dir=%s", case_dir));
        $display("test %s", test_name);

        case (test_name)
            "workload": test_workload();
            "stalls": test_stalls();
            "config": test_config();
            "errors": test_errors();
            "layers": test_layers();
            "reset_core": test_reset_core();
            "reset_axil": test_reset_axil();
            "reset_both": test_reset_both();
            "reset_sweep": test_reset_sweep();
            "regs": test_regs();
            "test_mode": test_test_mode();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
