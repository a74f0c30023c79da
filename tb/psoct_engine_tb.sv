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

    // CTRL of a line: UNIFORMITY_MIN from bits 31:24 of its word, AXIS_NEGATE from bit 12, the low
    // fields from bits 11:0
    function automatic logic [31:0] ctrl_of(input int line);
        return {7'd0, line_words[line][12], line_words[line][31:24], 4'd0, line_words[line][11:0]};
    endfunction

    task automatic program_case_start();
        cal_rewritten = 0;
        write_version(0);
        write_ctrl(ctrl_of(0));
    endtask

    // CTRL and calibration as the case expects before its first line
    task automatic restore_case_start();
        if (cal_rewritten) write_version(0);
        cal_rewritten = 0;
        if (ctrl_shadow != ctrl_of(0)) write_ctrl(ctrl_of(0));
    endtask

    task automatic apply_rule(input int line);
        int version;
        int previous;
        rule_jobs++;
        if (line < line_total) begin
            version = int'(line_words[line][23:16]);
            previous = line > 0 ? int'(line_words[line - 1][23:16]) : 0;
            if (version > previous) write_version(version);
            if (line + 1 < line_total && ctrl_of(line + 1) != ctrl_of(line)) begin
                write_ctrl(ctrl_of(line + 1));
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

    // Each reset kind (core, register, both) at its minimum length, asserted in every clk cycle of
    // the transfers between the two clocks: a calibration commit and a window read, a counter read
    // and the CTRL value that ingress samples at a line start. Around an access the reset falls from
    // ACCESS_LEAD cycles before it is offered to SWEEP_CYCLES - 1 after, so that the release meets
    // its first cycles too.
    localparam int SWEEP_ANGLE = 300;
    localparam int SWEEP_CYCLES = 24;
    localparam int ACCESS_LEAD = 8;
    localparam int SWEEP_DROPPED_BINS = 5;
    localparam int START_LEAD = 10;
    localparam int START_CYCLES = 18;

    longint clk_edges = 0;

    always @(posedge clk) clk_edges <= clk_edges + 1;

    function automatic bit is_sweep_neighbour(input int angle);
        return (angle & ~SWEEP_ANGLE) == 0;
    endfunction

    function automatic string kind_name(input int kind);
        return kind == 0 ? "core reset" : kind == 1 ? "register reset" : "both resets";
    endfunction

    // input beats taken when rst_n rose; none is taken in the last cycles of a reset
    int core_release_accepted;

    task automatic pulse_kind(input int kind);
        if (kind == 0) begin
            pulse_core_reset(4);
            core_release_accepted = u_source.accepted;
        end else if (kind == 1) begin
            pulse_axil_reset(4);
        end else begin
            fork
                begin
                    pulse_core_reset(4);
                    core_release_accepted = u_source.accepted;
                end
                pulse_axil_reset(4);
            join
        end
    endtask

    // The sweep must reach past the cycle in which the access is answered.
    task automatic check_sweep_length(input string transfer, input longint cycles, input int sweep);
        $display("%s takes %0d clk cycles, swept over %0d", transfer, cycles, sweep);
        if (cycles >= sweep) fail($sformatf("%s takes %0d clk cycles, more than the %0d swept", transfer, cycles, sweep));
    endtask

    // responses seen in a sweep: OKAY, SLVERR, none
    int answers [3];

    task automatic count_answer(input int response);
        answers[response == OKAY ? 0 : response == SLVERR ? 1 : 2]++;
    endtask

    task automatic report_answers(input int kind, input string transfer);
        $display("%s over %s: %0d OKAY, %0d SLVERR, %0d without response", kind_name(kind), transfer, answers[0],
                 answers[1], answers[2]);
        answers = '{0, 0, 0};
    endtask

    function automatic bit response_allowed(input int kind, input int response);
        if (response == OKAY || response == SLVERR) return kind != 1 || response == OKAY;
        return response == ABORTED && kind != 0;
    endfunction

    task automatic sweep_commits(input int kind);
        logic [127:0] old_matrix;
        logic [127:0] new_matrix;
        logic [127:0] matrix;
        logic [31:0] data;
        int response;

        old_matrix = cal_shadow[SWEEP_ANGLE];
        for (int offset = -ACCESS_LEAD; offset < SWEEP_CYCLES; offset++) begin
            new_matrix = {$urandom, $urandom, $urandom, $urandom};
            for (int word = 0; word < 3; word++)
                reg_write(window(SWEEP_ANGLE, word), new_matrix[32 * word +: 32]);
            lock_axil();
            fork
                begin
                    repeat (ACCESS_LEAD) @(negedge clk);
                    u_axil.write(window(SWEEP_ANGLE, 3), new_matrix[127:96], response);
                end
                begin
                    repeat (offset + ACCESS_LEAD) @(negedge clk);
                    pulse_kind(kind);
                end
            join
            unlock_axil();
            count_answer(response);

            for (int word = 0; word < 4; word++) begin
                reg_read_after_core_reset(window(SWEEP_ANGLE, word), data);
                matrix[32 * word +: 32] = data;
            end
            if (response == OKAY && matrix !== new_matrix)
                fail($sformatf("%s at commit cycle %0d: commit answered OKAY but angle holds 0x%032h",
                               kind_name(kind), offset, matrix));
            else if (matrix !== new_matrix && matrix !== old_matrix)
                fail($sformatf("%s at commit cycle %0d: angle holds 0x%032h, neither old 0x%032h nor new 0x%032h",
                               kind_name(kind), offset, matrix, old_matrix, new_matrix));
            if (response != OKAY && response != SLVERR && response != ABORTED)
                fail($sformatf("%s at commit cycle %0d: commit answered %s", kind_name(kind), offset,
                               response_name(response)));
            if (kind == 0 && response == ABORTED)
                fail($sformatf("core reset at commit cycle %0d: commit got no response", offset));
            old_matrix = matrix;
            cal_shadow[SWEEP_ANGLE] = matrix;
        end
        report_answers(kind, "a commit");
    endtask

    // A window read answers OKAY with the stored word, SLVERR with zero (core reset), or not at all
    // (register reset), and leaves the angle as it was.
    task automatic sweep_window_reads(input int kind);
        logic [31:0] data;
        logic [31:0] expected;
        int response;
        int word;

        for (int offset = -ACCESS_LEAD; offset < SWEEP_CYCLES; offset++) begin
            word = (offset + ACCESS_LEAD) % 4;
            expected = cal_shadow[SWEEP_ANGLE][32 * word +: 32];
            lock_axil();
            fork
                begin
                    repeat (ACCESS_LEAD) @(negedge clk);
                    u_axil.read(window(SWEEP_ANGLE, word), data, response);
                end
                begin
                    repeat (offset + ACCESS_LEAD) @(negedge clk);
                    pulse_kind(kind);
                end
            join
            unlock_axil();
            count_answer(response);
            if (!response_allowed(kind, response))
                fail($sformatf("%s at window read cycle %0d: read answered %s", kind_name(kind), offset,
                               response_name(response)));
            else if (response == OKAY && data !== expected)
                fail($sformatf("%s at window read cycle %0d: read 0x%08h, expected 0x%08h", kind_name(kind), offset,
                               data, expected));
            else if (response == SLVERR && data !== 32'd0)
                fail($sformatf("%s at window read cycle %0d: SLVERR with data 0x%08h", kind_name(kind), offset, data));
            reg_read_after_core_reset(window(SWEEP_ANGLE, word), data);
            if (data !== expected)
                fail($sformatf("%s at window read cycle %0d: word %0d reads 0x%08h afterwards, expected 0x%08h",
                               kind_name(kind), offset, word, data, expected));
        end
        report_answers(kind, "a window read");
    endtask

    // Stray bins set DROPPED_BINS before each pass. A read during a core reset sees the count or zero,
    // and the core reset clears it. The register reset alone leaves it.
    task automatic send_stray_bins(input int count);
        u_source.burst_user = 10'd0;
        u_source.burst_left = count;
        wait_source_idle();
        repeat (4) @(negedge clk);
    endtask

    task automatic sweep_counter_reads(input int kind);
        logic [31:0] data;
        int response;

        for (int offset = -ACCESS_LEAD; offset < SWEEP_CYCLES; offset++) begin
            pulse_core_reset(4);
            reg_read_after_core_reset(DROPPED_BINS, data);
            send_stray_bins(SWEEP_DROPPED_BINS);
            lock_axil();
            fork
                begin
                    repeat (ACCESS_LEAD) @(negedge clk);
                    u_axil.read(DROPPED_BINS, data, response);
                end
                begin
                    repeat (offset + ACCESS_LEAD) @(negedge clk);
                    pulse_kind(kind);
                end
            join
            unlock_axil();
            count_answer(response);
            if (!response_allowed(kind, response))
                fail($sformatf("%s at counter read cycle %0d: read answered %s", kind_name(kind), offset,
                               response_name(response)));
            else if (response == OKAY && data !== 32'(SWEEP_DROPPED_BINS) && !(kind != 1 && data === 32'd0))
                fail($sformatf("%s at counter read cycle %0d: DROPPED_BINS read %0d", kind_name(kind), offset, data));
            else if (response == SLVERR && data !== 32'd0)
                fail($sformatf("%s at counter read cycle %0d: SLVERR with data 0x%08h", kind_name(kind), offset,
                               data));
            reg_read_after_core_reset(DROPPED_BINS, data);
            if (data !== 32'(kind == 1 ? SWEEP_DROPPED_BINS : 0))
                fail($sformatf("%s at counter read cycle %0d: DROPPED_BINS reads %0d afterwards", kind_name(kind),
                               offset, data));
        end
        report_answers(kind, "a counter read");
    endtask

    // A lone line start is offered while ENABLE is 1, and the reset falls from START_LEAD cycles before
    // the offer on. A start taken before the core port closed is cleared with the core. One taken later
    // opens the line, as a dropped line where the register reset had cleared ENABLE. The later the
    // register reset falls, the later ENABLE clears, so once a start finds ENABLE set, every later pass
    // must too. Each sweep must see both outcomes.
    task automatic sweep_line_starts(input int kind, input int angle);
        logic [31:0] status;
        logic [31:0] dropped;
        logic [31:0] data;
        int accepted;
        bit taken_after;
        bit open;
        bit enabled_seen;
        bit dropped_seen;
        bit before_seen;
        bit after_seen;

        enabled_seen = 0;
        dropped_seen = 0;
        before_seen = 0;
        after_seen = 0;
        for (int offset = 0; offset < START_CYCLES; offset++) begin
            pulse_core_reset(4);
            reg_read_after_core_reset(LINES, data);
            write_ctrl(32'h0000_0601);
            accepted = u_source.accepted;
            fork
                begin
                    repeat (START_LEAD) @(negedge clk);
                    u_source.burst_user = {9'(angle), 1'b1};
                    u_source.burst_left = 1;
                end
                begin
                    repeat (offset) @(negedge clk);
                    pulse_kind(kind);
                end
            join
            taken_after = kind == 1 || core_release_accepted == accepted;
            wait_source_idle();
            repeat (4) @(negedge clk);
            reg_read_after_core_reset(STATUS, status);
            reg_read(DROPPED_LINES, dropped);
            reg_read(CTRL, data);
            ctrl_shadow = data;
            open = status[0] === 1'b1;
            if (taken_after) after_seen = 1;
            else before_seen = 1;
            if (data !== (kind == 0 ? 32'h0000_0601 : CTRL_RESET))
                fail($sformatf("%s at line start cycle %0d: CTRL reads 0x%08h", kind_name(kind), offset, data));
            if (status[0] !== taken_after || !(dropped === 32'd0 || (dropped === 32'd1 && taken_after && kind != 0)))
                fail($sformatf("%s at line start cycle %0d: line open %0d, %0d dropped lines, start taken %s",
                               kind_name(kind), offset, open, dropped, taken_after ? "after" : "before"));
            if (kind != 0 && taken_after) begin
                if (dropped === 32'd0) enabled_seen = 1;
                else if (enabled_seen)
                    fail($sformatf("%s at line start cycle %0d: line dropped after an earlier pass found ENABLE set",
                                   kind_name(kind), offset));
                else dropped_seen = 1;
            end
        end
        if (kind == 1 && !(enabled_seen && dropped_seen))
            fail("register reset sweep over a line start never met the cycle in which ENABLE clears");
        if (kind != 1 && !(before_seen && after_seen))
            fail($sformatf("%s sweep over a line start never met the cycle in which the input port closes",
                           kind_name(kind)));
    endtask

    task automatic test_reset_sweep();
        longint cycles;
        int response;
        logic [31:0] data;

        release_initial_resets(0);
        for (int angle = 0; angle < 512; angle++) write_matrix(angle, {$urandom, $urandom, $urandom, $urandom});

        // each transfer's length without a reset
        for (int word = 0; word < 3; word++) reg_write(window(SWEEP_ANGLE, word), cal_shadow[SWEEP_ANGLE][32 * word +: 32]);
        cycles = clk_edges;
        reg_write(window(SWEEP_ANGLE, 3), cal_shadow[SWEEP_ANGLE][127:96]);
        check_sweep_length("a calibration commit", clk_edges - cycles, SWEEP_CYCLES);
        cycles = clk_edges;
        reg_read(window(SWEEP_ANGLE, 1), data);
        check_sweep_length("a window read", clk_edges - cycles, SWEEP_CYCLES);
        cycles = clk_edges;
        reg_read(DROPPED_BINS, data);
        check_sweep_length("a counter read", clk_edges - cycles, SWEEP_CYCLES);

        for (int kind = 0; kind < 3; kind++) begin
            sweep_commits(kind);
            sweep_window_reads(kind);
            for (int angle = 0; angle < 512; angle++) begin
                if (is_sweep_neighbour(angle)) expect_matrix(angle);
            end
            sweep_counter_reads(kind);
            sweep_line_starts(kind, SWEEP_ANGLE);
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
            if (is_write[i] && address[i] == CTRL) ctrl_shadow = value[i] & 32'h01ff_0f01;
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
        reg_expect(CTRL, 32'h01ff_0f01, "CTRL all ones");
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

    // CTRL.UNIFORMITY_MIN against the line framing, the two resets and a full output FIFO
    localparam int EGRESS_ENTRIES = 32;
    localparam int STALL_LINE = 4;
    localparam int STALL_DEPTH = 300;
    localparam int STALL_CYCLES = 600;
    localparam int LATE_WRITE_BIN = 700;
    localparam int SHORT_WRITE_BIN = 300;
    localparam int AXIL_RESET_LINE = 4;
    localparam int AXIL_RESET_BIN = 300;
    localparam int CORE_RESET_BIN = 700;

    // Edges of the line starts taken, of the depth-0 pixels taken and of the last rise of
    // s_axil_bvalid, numbered as clk_edges counts them.
    longint start_edge [LINE_LIMIT];
    longint first_pixel_edge [LINE_LIMIT];
    int     starts_seen = 0;
    int     firsts_seen = 0;
    longint bvalid_edge = 0;
    bit     bvalid_before = 0;

    always @(posedge clk) begin
        if (s_axis_tvalid && s_axis_tready && s_axis_tuser[0]) begin
            if (starts_seen < LINE_LIMIT) start_edge[starts_seen] = clk_edges + 1;
            starts_seen++;
        end
        if (m_axis_tvalid && m_axis_tready && m_axis_tuser[0] && !core_masked) begin
            if (firsts_seen < LINE_LIMIT) first_pixel_edge[firsts_seen] = clk_edges + 1;
            firsts_seen++;
        end
        if (s_axil_bvalid && !bvalid_before) bvalid_edge = clk_edges;
        bvalid_before = s_axil_bvalid;
    end

    task automatic clear_edges();
        starts_seen = 0;
        firsts_seen = 0;
    endtask

    function automatic int start_index(input int line);
        int index;
        index = u_source.next_start(0);
        for (int k = 0; k < line; k++) index = u_source.next_start(index + 1);
        return index;
    endfunction

    function automatic int line_length(input int line);
        int start;
        start = start_index(line);
        return u_source.next_start(start + 1) - start;
    endfunction

    // Whether two thresholds treat some pixel of a line differently, as the expected pixels show it.
    // Depths 0 to 3 carry no retardation or axis, so a line that ends there counts as showing.
    function automatic bit shows(input int line, input logic [31:0] first, input logic [31:0] second);
        int low;
        int high;
        int depths;
        logic [43:0] pixel;
        low = int'(first[23:16] < second[23:16] ? first[23:16] : second[23:16]);
        high = int'(first[23:16] < second[23:16] ? second[23:16] : first[23:16]);
        depths = line_length(line) - 512;
        if (depths > 512) depths = 512;
        if (depths <= 4) return 1;
        for (int depth = 4; depth < depths; depth++) begin
            pixel = u_sink.expected[512 * line + depth];
            if (int'(pixel[31:24]) >= low && int'(pixel[31:24]) < high) return 1;
        end
        return 0;
    endfunction

    task automatic expect_visible(input int line, input logic [31:0] kept, input logic [31:0] other, input string how);
        if (!shows(line, kept, other))
            fail($sformatf("line %0d: thresholds %0d and %0d give the same pixels, so the %s shows nothing", line,
                           kept[23:16], other[23:16], how));
    endtask

    // A decoy threshold that differs from this line's and from the next one's where it shows
    function automatic logic [31:0] decoy_for(input int line);
        logic [31:0] decoy;
        decoy = ctrl_of(line);
        for (int candidate = 255; candidate >= 0; candidate -= 255) begin
            decoy[23:16] = 8'(candidate);
            if (shows(line, ctrl_of(line), decoy) && (line + 1 >= line_total || shows(line + 1, ctrl_of(line + 1), decoy)))
                return decoy;
        end
        return ctrl_of(line);
    endfunction

    // clk edges from an s_axil_aclk-aligned falling edge to the rise of s_axil_bvalid, at which CTRL
    // takes the written value
    int write_edges;

    task automatic align_to_axil();
        @(negedge clk);
        while (!s_axil_aclk) @(negedge clk);
    endtask

    task automatic measure_ctrl_write();
        longint called;
        int response;
        lock_axil();
        align_to_axil();
        called = clk_edges;
        u_axil.write(CTRL, ctrl_shadow, response);
        unlock_axil();
        write_edges = int'(bvalid_edge - called);
        $display("a CTRL write takes effect %0d clk edges after it is offered", write_edges);
        if (response != OKAY || write_edges < 2) fail($sformatf("CTRL write answered %s after %0d edges",
                                                                 response_name(response), write_edges));
    endtask

    // The source waits at the start of line. CTRL is written so that it changes offset clk edges after
    // the edge at which the input port takes the start: 0 is the edge before ingress samples the start,
    // 1 the edge at which it does, which must keep the old value.
    task automatic timed_start(input int line, input logic [31:0] value, input int offset,
                               input logic [3:0] strobe = 4'hf);
        int response;
        wait_source_idle();
        repeat (16) @(negedge clk);
        lock_axil();
        align_to_axil();
        fork
            u_axil.write_split(CTRL, value, strobe, 0, 0, response);
            begin
                repeat (write_edges - offset - 1) @(posedge clk);
                u_source.stop_at = u_source.next_start(u_source.next + 1);
            end
        join
        unlock_axil();
        if (response != OKAY) fail($sformatf("timed CTRL write before line %0d: %s", line, response_name(response)));
        for (int b = 0; b < 4; b++) begin
            if (strobe[b]) ctrl_shadow[8 * b +: 8] = value[8 * b +: 8];
        end
        wait_position(line, 0);
        if (bvalid_edge - start_edge[line] != offset)
            fail($sformatf("CTRL changed %0d edges after line %0d started, expected %0d", bvalid_edge - start_edge[line],
                           line, offset));
    endtask

    // Pass 1: the writing rule, a stall that fills the output FIFO inside a masked line, and the line
    // after the cut at bin 513 starting while the cut line's depth 0 is still in the pipeline.
    task automatic threshold_stream();
        int accepted;
        int received;
        int margin;

        clear_edges();
        u_sink.long_stall_at = 512 * STALL_LINE + STALL_DEPTH;
        u_sink.long_stall_cycles = STALL_CYCLES;
        stream_from_start();

        wait_pixels(512 * STALL_LINE + STALL_DEPTH);
        repeat (STALL_CYCLES / 2) @(negedge clk);
        accepted = u_source.accepted;
        repeat (STALL_CYCLES / 2 - 8) @(negedge clk);
        if (u_source.accepted != accepted || u_sink.received != 512 * STALL_LINE + STALL_DEPTH)
            fail($sformatf("input taken during the output stall (%0d bins), so the FIFO never filled",
                           u_source.accepted - accepted));
        wait_pixels(512 * STALL_LINE + STALL_DEPTH + 1);
        received = u_sink.received;
        repeat (EGRESS_ENTRIES + 1) @(negedge clk);
        if (u_sink.received - received < EGRESS_ENTRIES - 1)
            fail($sformatf("%0d pixels in the %0d cycles after the stall, expected a full FIFO",
                           u_sink.received - received + 1, EGRESS_ENTRIES + 1));

        wait_source_idle();
        wait_pixels(pixel_total);
        drain();
        if (u_sink.received != pixel_total)
            fail($sformatf("%0d pixels received, expected %0d", u_sink.received, pixel_total));

        for (int line = 0; line + 1 < line_total; line++) begin
            if (line_length(line) == 513) begin
                margin = int'(first_pixel_edge[line] - start_edge[line + 1]);
                $display("line %0d starts %0d cycles before depth 0 of the cut line %0d leaves", line + 1, margin, line);
                if (margin < 4) fail($sformatf("line %0d started only %0d cycles before the cut line's depth 0 left",
                                               line + 1, margin));
            end
        end
    endtask

    // Pass 2: every line start but the first timed against a CTRL write. At odd lines a decoy lands on
    // the sampling edge after the line's own value was written in mid-line, and the line keeps its own.
    // At even lines the line's value lands one edge earlier, and the line takes it.
    task automatic threshold_timed();
        logic [31:0] decoy;
        int position;

        measure_ctrl_write();
        clear_edges();
        stream_from_start();
        u_source.stop_at = start_index(1);
        for (int line = 1; line < line_total; line++) begin
            if (line % 2) begin
                position = line_length(line - 1) > LATE_WRITE_BIN ? LATE_WRITE_BIN : SHORT_WRITE_BIN;
                wait_position(line - 1, position);
                expect_visible(line - 1, ctrl_of(line - 1), ctrl_of(line), "write in mid-line");
                write_ctrl(ctrl_of(line));
                decoy = decoy_for(line);
                expect_visible(line, ctrl_of(line), decoy, "decoy at the line start");
                timed_start(line, decoy, 1);
            end else begin
                expect_visible(line, ctrl_of(line), ctrl_shadow, "write before the line start");
                timed_start(line, ctrl_of(line), 0);
            end
        end
        wait_source_idle();
        wait_pixels(pixel_total);
        drain();
        if (u_sink.received != pixel_total)
            fail($sformatf("%0d pixels received, expected %0d", u_sink.received, pixel_total));
    endtask

    // Pass 3: a register reset in mid-line. The open line keeps its threshold, and the next line
    // starts with the reset value 0, since only ENABLE and GAIN_SHIFT are written again.
    task automatic threshold_axil_reset();
        logic [31:0] low_fields;

        stream_from_start();
        wait_position(AXIL_RESET_LINE, 0);
        rule_enabled = 0;
        u_source.stop_at = start_index(AXIL_RESET_LINE + 1);
        if (ctrl_shadow[23:16] == 8'd0 || ctrl_of(AXIL_RESET_LINE + 1)[23:16] != 8'd0)
            fail("the register reset needs a line with a threshold before one without");
        expect_visible(AXIL_RESET_LINE, ctrl_shadow, 32'd0, "register reset");
        expect_visible(AXIL_RESET_LINE + 1, ctrl_shadow, 32'd0, "register reset");
        wait_position(AXIL_RESET_LINE, AXIL_RESET_BIN);
        @(negedge clk);
        while (!s_axil_aclk) @(negedge clk);
        pulse_axil_reset(4);
        ctrl_shadow = CTRL_RESET;
        reg_expect(CTRL, CTRL_RESET, "CTRL after register reset");
        low_fields = ctrl_of(AXIL_RESET_LINE + 1);
        write_strobe(CTRL, low_fields, 4'b0011);
        ctrl_shadow = {20'd0, low_fields[11:0]};
        reg_expect(CTRL, ctrl_shadow, "CTRL with ENABLE and GAIN_SHIFT written after register reset");
        wait_source_idle();
        rule_enabled = 1;
        u_source.stop_at = bin_total;
        wait_source_idle();
        wait_pixels(pixel_total);
        drain();
        if (u_sink.received != pixel_total)
            fail($sformatf("%0d pixels received, expected %0d", u_sink.received, pixel_total));
    endtask

    // Pass 4: a core reset in mid-line keeps CTRL, and the case from its start takes line 0's
    // threshold from it unwritten.
    task automatic threshold_core_reset(output int dropped);
        int accepted;
        logic [31:0] data;

        if (ctrl_of(0)[23:16] == 8'd0) fail("line 0 of the case needs a threshold for the core reset");
        expect_visible(0, ctrl_of(0), 32'd0, "core reset");
        rule_enabled = 0;
        stream_from_start();
        u_source.stop_at = start_index(1);
        wait_position(0, CORE_RESET_BIN);
        pulse_core_reset(4);
        accepted = u_source.accepted;
        u_sink.restart();
        wait_source_idle();
        drain();
        dropped = u_source.accepted - accepted;
        reg_read_after_core_reset(LINES, data);
        expect_counters(0, 0, dropped, 0, 0);
        reg_expect(CTRL, ctrl_of(0), "CTRL after core reset");
        rule_enabled = 1;
        restore_case_start();
        run_case();
    endtask

    task automatic fresh_history();
        logic [31:0] data;
        pulse_core_reset(4);
        reg_read_after_core_reset(LINES, data);
        u_sink.restart();
        restore_case_start();
    endtask

    task automatic test_threshold();
        int dropped;

        release_initial_resets(0);

        // the field, its byte strobe and the bits around it
        reg_expect(CTRL, CTRL_RESET, "CTRL");
        write_strobe(CTRL, 32'h1234_5678, 4'b0100);
        reg_expect(CTRL, 32'h0034_0600, "CTRL byte 2");
        write_strobe(CTRL, 32'hffff_ffff, 4'b1000);
        reg_expect(CTRL, 32'h0134_0600, "CTRL byte 3");
        write_strobe(CTRL, 32'hffff_ffff, 4'b0011);
        reg_expect(CTRL, 32'h0134_0f01, "CTRL bytes 0 and 1");
        reg_write(CTRL, 32'hff00_f0fe);
        reg_expect(CTRL, 32'h0100_0000, "CTRL with UNIFORMITY_MIN cleared");
        ctrl_shadow = 32'h0100_0000;

        start_case("threshold");
        if (output_lines != line_total) fail("every line of the threshold case must give an output line");
        u_sink.ready_percent = 100;

        threshold_stream();
        check_case_counters();

        fresh_history();
        rule_enabled = 0;
        threshold_timed();
        rule_enabled = 1;
        check_case_counters();

        fresh_history();
        threshold_axil_reset();
        check_case_counters();

        fresh_history();
        threshold_core_reset(dropped);
        expect_counters(output_lines, expect_early, expect_dropped_bins + dropped, expect_dropped_lines,
                        expect_line_open);
        reg_expect(CTRL, ctrl_shadow, "CTRL at the end");
    endtask

    // CTRL.AXIS_NEGATE against the line framing, the two resets and a full output FIFO
    localparam logic [31:0] AXIS_NEGATE = 32'h0100_0000;
    localparam int MIRROR_STALL_LINE = 4;
    localparam int MIRROR_STALL_DEPTH = 496;
    localparam int MIRROR_STALL_CYCLES = 2000;
    localparam int MIRROR_AXIL_RESET_LINE = 8;
    localparam int MIRROR_AXIL_RESET_BIN = 300;
    localparam int MIRROR_CORE_RESET_BIN = 700;
    localparam int PIXEL_RECORD = 8192;

    // edges at which the output pixels are taken, numbered as clk_edges counts them
    longint pixel_edge [PIXEL_RECORD];
    int     pixels_seen = 0;

    always @(posedge clk) begin
        if (m_axis_tvalid && m_axis_tready && !core_masked) begin
            if (pixels_seen < PIXEL_RECORD) pixel_edge[pixels_seen] = clk_edges + 1;
            pixels_seen++;
        end
    end

    // Whether the negation changes some expected pixel of a range: one that is sent with an axis
    // other than 0 and 0x800. Masked pixels and pads carry axis 0.
    function automatic bit negation_shows(input int first, input int count);
        logic [43:0] pixel;
        for (int index = first; index < first + count; index++) begin
            pixel = u_sink.expected[index];
            if (pixel[23:12] != 12'h000 && pixel[23:12] != 12'h800) return 1;
        end
        return 0;
    endfunction

    function automatic int real_depths(input int line);
        int depths;
        depths = line_length(line) - 512;
        return depths > 512 ? 512 : depths;
    endfunction

    task automatic expect_mirror_visible(input int line, input string how);
        if (!negation_shows(512 * line, real_depths(line)))
            fail($sformatf("line %0d: the negation changes no pixel, so the %s shows nothing", line, how));
    endtask

    task automatic expect_settings_differ(input int line, input logic [31:0] kept, input logic [31:0] other,
                                          input string how);
        if (kept[24] == other[24])
            fail($sformatf("line %0d: AXIS_NEGATE %0d both ways, so the %s shows nothing", line, kept[24], how));
        expect_mirror_visible(line, how);
    endtask

    // Codes that must leave a negated line at depth 4 or later, where the axis is computed, and
    // a negated line with a threshold must mask some pixel there.
    logic [11:0] mirror_codes [5] = '{12'h000, 12'h001, 12'h7ff, 12'h800, 12'hfff};

    task automatic check_mirror_case();
        bit found [5];
        int masked;
        logic [43:0] pixel;
        logic [31:0] ctrl;

        found = '{0, 0, 0, 0, 0};
        masked = 0;
        for (int line = 0; line < line_total; line++) begin
            ctrl = ctrl_of(line);
            if (!ctrl[24]) continue;
            for (int depth = 4; depth < real_depths(line); depth++) begin
                pixel = u_sink.expected[512 * line + depth];
                if (pixel[31:24] < ctrl[23:16]) begin
                    masked++;
                end else begin
                    foreach (mirror_codes[k]) begin
                        if (pixel[23:12] == mirror_codes[k]) found[k] = 1;
                    end
                end
            end
        end
        foreach (mirror_codes[k]) begin
            if (!found[k]) fail($sformatf("no pixel of a negated line leaves with axis 0x%03h", mirror_codes[k]));
        end
        $display("%0d pixels of negated lines masked", masked);
        if (masked == 0) fail("no pixel of a negated line is masked");
    endtask

    task automatic clear_pixel_edges();
        clear_edges();
        pixels_seen = 0;
    endtask

    // Pass 1: the writing rule with read-back, a stall that fills the output FIFO with the end of a
    // line and the start of the next, which has the other setting, and the cut lines.
    task automatic mirror_stream();
        int accepted;
        int received;
        int margin;
        int stall_at;
        int depth;

        stall_at = 512 * MIRROR_STALL_LINE + MIRROR_STALL_DEPTH;
        expect_settings_differ(MIRROR_STALL_LINE, ctrl_of(MIRROR_STALL_LINE), ctrl_of(MIRROR_STALL_LINE + 1),
                               "output stall");
        if (!negation_shows(stall_at, 512 - MIRROR_STALL_DEPTH)
            || !negation_shows(512 * (MIRROR_STALL_LINE + 1), EGRESS_ENTRIES - 512 + MIRROR_STALL_DEPTH))
            fail("the pixels of the full FIFO do not show the negation in both lines");

        clear_pixel_edges();
        rule_readback = 1;
        u_sink.long_stall_at = stall_at;
        u_sink.long_stall_cycles = MIRROR_STALL_CYCLES;
        stream_from_start();

        wait_pixels(stall_at);
        repeat (MIRROR_STALL_CYCLES / 2) @(negedge clk);
        accepted = u_source.accepted;
        repeat (MIRROR_STALL_CYCLES / 2 - 8) @(negedge clk);
        if (u_source.accepted != accepted || u_sink.received != stall_at)
            fail($sformatf("input taken during the output stall (%0d bins), so the FIFO never filled",
                           u_source.accepted - accepted));
        wait_pixels(stall_at + 1);
        received = u_sink.received;
        repeat (EGRESS_ENTRIES + 1) @(negedge clk);
        if (u_sink.received - received < EGRESS_ENTRIES - 1)
            fail($sformatf("%0d pixels in the %0d cycles after the stall, expected a full FIFO",
                           u_sink.received - received + 1, EGRESS_ENTRIES + 1));

        wait_source_idle();
        wait_pixels(pixel_total);
        drain();
        rule_readback = 0;
        if (u_sink.received != pixel_total)
            fail($sformatf("%0d pixels received, expected %0d", u_sink.received, pixel_total));

        // The next line must start while the cut line's depth 0, or its first depth with an axis,
        // is still on its way to the FIFO.
        for (int line = 0; line + 1 < line_total; line++) begin
            if (line_length(line) == 513 || line_length(line) == 520) begin
                expect_settings_differ(line + 1, ctrl_of(line + 1), ctrl_of(line), "line after a cut");
                depth = real_depths(line) > 4 ? 4 : 0;
                margin = int'(pixel_edge[512 * line + depth] - start_edge[line + 1]);
                $display("line %0d starts %0d cycles before depth %0d of the cut line %0d leaves", line + 1, margin,
                         depth, line);
                if (margin < 4) fail($sformatf("line %0d started only %0d cycles before depth %0d of the cut line left",
                                               line + 1, margin, depth));
            end
        end
    endtask

    // Pass 2: every line start but the first timed against a CTRL write that flips AXIS_NEGATE.
    // Where line % 4 is 1 the flip lands on the edge at which ingress samples the start, after the
    // line's own value was written in mid-line, and the line keeps its own. Where it is 3 the flip is
    // written with byte strobe 3 low on the edge before, and changes nothing. Even lines take their
    // own value written on the edge before. A flip left in CTRL holds the even line's own value, so
    // the line before gets its own value back in mid-line first.
    function automatic int write_position(input int line);
        return line_length(line) > LATE_WRITE_BIN ? LATE_WRITE_BIN : SHORT_WRITE_BIN;
    endfunction

    task automatic mirror_timed();
        logic [31:0] decoy;

        measure_ctrl_write();
        clear_pixel_edges();
        stream_from_start();
        u_source.stop_at = start_index(1);
        for (int line = 1; line < line_total; line++) begin
            decoy = ctrl_of(line) ^ AXIS_NEGATE;

            // a line that ends before depth 4 carries no axis, so it only takes its own value
            if (real_depths(line) <= 4) begin
                timed_start(line, ctrl_of(line), 0);
            end else if (line % 2) begin
                wait_position(line - 1, write_position(line - 1));
                expect_settings_differ(line - 1, ctrl_of(line - 1), ctrl_of(line), "write in mid-line");
                write_ctrl(ctrl_of(line));
                expect_settings_differ(line, ctrl_of(line), decoy, "write at the line start");
                if (line % 4 == 1) begin
                    timed_start(line, decoy, 1);
                end else begin
                    timed_start(line, decoy, 0, 4'b0111);
                    reg_expect(CTRL, ctrl_of(line), "CTRL after a write with byte strobe 3 low");
                end
            end else begin
                if (ctrl_shadow[24] == ctrl_of(line)[24]) begin
                    wait_position(line - 1, write_position(line - 1));
                    write_ctrl(ctrl_of(line - 1));
                end
                expect_settings_differ(line, ctrl_of(line), ctrl_shadow, "write before the line start");
                timed_start(line, ctrl_of(line), 0);
            end
        end
        wait_source_idle();
        wait_pixels(pixel_total);
        drain();
        if (u_sink.received != pixel_total)
            fail($sformatf("%0d pixels received, expected %0d", u_sink.received, pixel_total));
    endtask

    // Pass 3: a register reset in mid-line, between the line start and its depth 0. The open line
    // keeps AXIS_NEGATE, and the next line starts with the reset value 0, since only ENABLE and
    // GAIN_SHIFT are written again.
    task automatic mirror_axil_reset();
        logic [31:0] low_fields;

        low_fields = ctrl_of(MIRROR_AXIL_RESET_LINE + 1);
        if (!ctrl_of(MIRROR_AXIL_RESET_LINE)[24] || low_fields != {20'd0, low_fields[11:0]})
            fail("the register reset needs a negated line before one with CTRL at its reset fields");
        expect_mirror_visible(MIRROR_AXIL_RESET_LINE, "register reset");
        expect_mirror_visible(MIRROR_AXIL_RESET_LINE + 1, "register reset");

        stream_from_start();
        wait_position(MIRROR_AXIL_RESET_LINE, 0);
        rule_enabled = 0;
        u_source.stop_at = start_index(MIRROR_AXIL_RESET_LINE + 1);
        wait_position(MIRROR_AXIL_RESET_LINE, MIRROR_AXIL_RESET_BIN);
        align_to_axil();
        pulse_axil_reset(4);
        ctrl_shadow = CTRL_RESET;
        reg_expect(CTRL, CTRL_RESET, "CTRL after register reset");
        write_strobe(CTRL, low_fields, 4'b0011);
        ctrl_shadow = low_fields;
        reg_expect(CTRL, ctrl_shadow, "CTRL with ENABLE and GAIN_SHIFT written after register reset");
        wait_source_idle();
        rule_enabled = 1;
        u_source.stop_at = bin_total;
        wait_source_idle();
        wait_pixels(pixel_total);
        drain();
        if (u_sink.received != pixel_total)
            fail($sformatf("%0d pixels received, expected %0d", u_sink.received, pixel_total));
    endtask

    // Pass 4: a core reset in mid-line keeps CTRL, and the case from its start takes line 0's
    // AXIS_NEGATE from it unwritten.
    task automatic mirror_core_reset(output int dropped);
        int accepted;
        logic [31:0] data;

        if (!ctrl_of(0)[24]) fail("line 0 of the case must be negated for the core reset");
        expect_mirror_visible(0, "core reset");
        rule_enabled = 0;
        stream_from_start();
        u_source.stop_at = start_index(1);
        wait_position(0, MIRROR_CORE_RESET_BIN);
        pulse_core_reset(4);
        accepted = u_source.accepted;
        u_sink.restart();
        wait_source_idle();
        drain();
        dropped = u_source.accepted - accepted;
        reg_read_after_core_reset(LINES, data);
        expect_counters(0, 0, dropped, 0, 0);
        reg_expect(CTRL, ctrl_of(0), "CTRL after core reset");
        rule_enabled = 1;
        restore_case_start();
        run_case();
    endtask

    // field, strobe and reset of CTRL.AXIS_NEGATE, and writes that follow one another
    task automatic mirror_register();
        logic [31:0] data;
        int write_response;
        int read_response;

        reg_expect(CTRL, CTRL_RESET, "CTRL");
        write_strobe(CTRL, 32'hffff_ffff, 4'b1000);
        reg_expect(CTRL, 32'h0100_0600, "CTRL byte 3");
        write_strobe(CTRL, 32'h0000_0000, 4'b0111);
        reg_expect(CTRL, 32'h0100_0000, "CTRL bytes 0 to 2");
        write_strobe(CTRL, 32'h00ff_ffff, 4'b1000);
        reg_expect(CTRL, 32'h0000_0000, "CTRL byte 3 cleared");
        write_strobe(CTRL, 32'h0100_0000, 4'b0111);
        reg_expect(CTRL, 32'h0000_0000, "CTRL bytes 0 to 2 with bit 24 offered");
        reg_write(CTRL, 32'hffff_ffff);
        reg_expect(CTRL, 32'h01ff_0f01, "CTRL all ones");
        align_to_axil();
        pulse_axil_reset(4);
        ctrl_shadow = CTRL_RESET;
        reg_expect(CTRL, CTRL_RESET, "CTRL after register reset");

        u_axil.write_and_read(CTRL, 32'h0100_0301, CTRL, write_response, data, read_response);
        if (write_response != OKAY || read_response != OKAY || data !== 32'h0100_0301)
            fail($sformatf("write and read together: %s, %s, read 0x%08h, expected 0x01000301",
                           response_name(write_response), response_name(read_response), data));
        ctrl_shadow = 32'h0100_0301;
        for (int hold = 0; hold <= 4; hold += 4) begin
            for (int gap = 0; gap < 6; gap++) begin
                overlap(1, CTRL, 32'h0100_0000 | 32'(gap << 8), 1, CTRL, 32'h0000_0301, gap, hold);
                reg_expect(CTRL, 32'h0000_0301, "CTRL after two writes clearing AXIS_NEGATE");
                overlap(1, CTRL, 32'h0000_0000, 1, CTRL, 32'h0100_0000 | 32'(gap << 8), gap, hold);
                reg_expect(CTRL, 32'h0100_0000 | 32'(gap << 8), "CTRL after two writes setting AXIS_NEGATE");
                overlap(1, CTRL, 32'h0000_0201, 0, CTRL, 32'h0000_0201, gap, hold);
                overlap(1, CTRL, 32'hff00_0201, 0, CTRL, 32'h0100_0201, gap, hold);
            end
        end
    endtask

    task automatic test_mirror();
        int dropped;

        release_initial_resets(0);
        mirror_register();

        start_case("mirror");
        if (output_lines != line_total) fail("every line of the mirror case must give an output line");
        check_mirror_case();
        u_sink.ready_percent = 100;

        mirror_stream();
        check_case_counters();

        fresh_history();
        rule_enabled = 0;
        mirror_timed();
        rule_enabled = 1;
        check_case_counters();

        fresh_history();
        mirror_axil_reset();
        check_case_counters();

        fresh_history();
        mirror_core_reset(dropped);
        expect_counters(output_lines, expect_early, expect_dropped_bins + dropped, expect_dropped_lines,
                        expect_line_open);
        reg_expect(CTRL, ctrl_shadow, "CTRL at the end");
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
            "threshold": test_threshold();
            "mirror": test_mirror();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
