// Unit testbench of psoct_regs with the core side of the calibration handshake in psoct_comp
`timescale 1ns / 1fs

module regs_tb #(
    parameter int PIXEL_CYCLES = 4
);

    localparam real HALF_PERIOD = 4.1665;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;
    localparam int REPORT_LIMIT = 20;

    // clocks, aligned rising edges
    logic clk = 1'b0;
    logic s_axil_aclk = 1'b0;

    initial begin
        forever begin
            #(HALF_PERIOD);
            clk = 1'b1;
            s_axil_aclk = ~s_axil_aclk;
            #(HALF_PERIOD);
            clk = 1'b0;
        end
    end

    // resets through the design's synchronizers
    logic rst_n = 1'b0;
    logic s_axil_aresetn = 1'b0;
    logic core_port_rst_n;
    logic core_rst_n;
    logic axil_port_rst_n;
    logic axil_rst_n;

    reset_sync u_core_reset (
        .clk(clk),
        .reset_n_in(rst_n),
        .test_mode(1'b0),
        .port_reset_n(core_port_rst_n),
        .reset_n(core_rst_n)
    );

    reset_sync u_axil_reset (
        .clk(s_axil_aclk),
        .reset_n_in(s_axil_aresetn),
        .test_mode(1'b0),
        .port_reset_n(axil_port_rst_n),
        .reset_n(axil_rst_n)
    );

    // AXI4-Lite
    logic [13:0] awaddr = '0;
    logic        awvalid = 1'b0;
    logic        awready;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        bready = 1'b0;
    logic [13:0] araddr = '0;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        rready = 1'b0;

    // core side
    logic        cfg_enable;
    logic [3:0]  cfg_gain_shift;
    logic [7:0]  cfg_uniformity_min;
    logic        cfg_axis_negate;
    logic        status_line_open = 1'b0;
    logic        status_busy = 1'b0;
    logic [15:0] count_lines = '0;
    logic [15:0] count_early_starts = '0;
    logic [15:0] count_dropped_bins = '0;
    logic [15:0] count_dropped_lines = '0;
    logic         cal_request;
    logic         cal_write;
    logic [8:0]   cal_address;
    logic         cal_row;
    logic [127:0] cal_write_data;
    logic         cal_acknowledge;
    logic [63:0]  cal_read_data;
    logic         line_load = 1'b0;
    logic [8:0]   line_angle = '0;
    logic         sym_valid;
    logic         sym_first;
    logic         sym_pad;
    logic [8:0]   sym_depth;
    logic [59:0]  sym_word;

    psoct_regs #(
        .PIXEL_CYCLES(PIXEL_CYCLES)
    ) dut (
        .s_axil_aclk(s_axil_aclk),
        .rst_n(axil_rst_n),
        .scan_en(1'b0),
        .port_rst_n(axil_port_rst_n),
        .s_axil_awaddr(awaddr),
        .s_axil_awvalid(awvalid),
        .s_axil_awready(awready),
        .s_axil_wdata(wdata),
        .s_axil_wstrb(wstrb),
        .s_axil_wvalid(wvalid),
        .s_axil_wready(wready),
        .s_axil_bresp(bresp),
        .s_axil_bvalid(bvalid),
        .s_axil_bready(bready),
        .s_axil_araddr(araddr),
        .s_axil_arvalid(arvalid),
        .s_axil_arready(arready),
        .s_axil_rdata(rdata),
        .s_axil_rresp(rresp),
        .s_axil_rvalid(rvalid),
        .s_axil_rready(rready),
        .core_port_rst_n(core_port_rst_n),
        .cfg_enable(cfg_enable),
        .cfg_gain_shift(cfg_gain_shift),
        .cfg_uniformity_min(cfg_uniformity_min),
        .cfg_axis_negate(cfg_axis_negate),
        .status_line_open(status_line_open),
        .status_busy(status_busy),
        .count_lines(count_lines),
        .count_early_starts(count_early_starts),
        .count_dropped_bins(count_dropped_bins),
        .count_dropped_lines(count_dropped_lines),
        .cal_request(cal_request),
        .cal_write(cal_write),
        .cal_address(cal_address),
        .cal_row(cal_row),
        .cal_write_data(cal_write_data),
        .cal_acknowledge(cal_acknowledge),
        .cal_read_data(cal_read_data)
    );

    psoct_comp #(
        .PIXEL_CYCLES(PIXEL_CYCLES)
    ) u_comp (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(1'b0),
        .pix_valid(1'b0),
        .pix_first(1'b0),
        .pix_pad(1'b0),
        .pix_depth(9'd0),
        .pix_jones(128'd0),
        .line_load(line_load),
        .line_angle(line_angle),
        .line_gain_shift(4'd0),
        .cal_request(cal_request),
        .cal_write(cal_write),
        .cal_address(cal_address),
        .cal_row(cal_row),
        .cal_write_data(cal_write_data),
        .cal_acknowledge(cal_acknowledge),
        .cal_read_data(cal_read_data),
        .sym_valid(sym_valid),
        .sym_first(sym_first),
        .sym_pad(sym_pad),
        .sym_depth(sym_depth),
        .sym_word(sym_word)
    );

    int errors = 0;
    int checks = 0;
    int answered_slverr = 0;
    int dropped_commits = 0;
    bit axi_abort = 1'b0;

    task automatic fail(input string message);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            $error("%s", message);
        end
    endtask

    // The bench drives shortly after a rising edge and samples at the falling edge
    // of s_axil_aclk, where nothing of either clock changes.
    task automatic aclk_step();
        @(posedge s_axil_aclk);
        #1;
    endtask

    task automatic clk_step();
        @(posedge clk);
        #1;
    endtask

    // AXI4-Lite master
    task automatic send_address_write(input logic [13:0] address, input int delay, output bit taken);
        taken = 1'b0;
        repeat (delay) aclk_step();
        awaddr = address;
        awvalid = 1'b1;
        while (!axi_abort) begin
            @(negedge s_axil_aclk);
            if (awready === 1'b1) begin
                taken = 1'b1;
                break;
            end
        end
        if (taken) begin
            aclk_step();
        end
        awvalid = 1'b0;
        awaddr = 'x;
    endtask

    task automatic send_write_data(input logic [31:0] data, input logic [3:0] strobe, input int delay,
                                   output bit taken);
        taken = 1'b0;
        repeat (delay) aclk_step();
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
        while (!axi_abort) begin
            @(negedge s_axil_aclk);
            if (wready === 1'b1) begin
                taken = 1'b1;
                break;
            end
        end
        if (taken) begin
            aclk_step();
        end
        wvalid = 1'b0;
        wdata = 'x;
        wstrb = 'x;
    endtask

    task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int address_delay, input int data_delay,
                             output logic [1:0] response, output bit completed);
        bit address_taken;
        bit data_taken;
        completed = 1'b0;
        response = 'x;
        aclk_step();
        fork
            send_address_write(address, address_delay, address_taken);
            send_write_data(data, strobe, data_delay, data_taken);
        join
        if (!address_taken || !data_taken) begin
            return;
        end
        bready = 1'b1;
        while (!axi_abort) begin
            @(negedge s_axil_aclk);
            if (bvalid === 1'b1) begin
                response = bresp;
                completed = 1'b1;
                break;
            end
        end
        if (completed) begin
            aclk_step();
        end
        bready = 1'b0;
    endtask

    task automatic axi_read(input logic [13:0] address, input int delay,
                            output logic [31:0] data, output logic [1:0] response, output bit completed);
        bit taken;
        completed = 1'b0;
        taken = 1'b0;
        response = 'x;
        data = 'x;
        repeat (delay + 1) aclk_step();
        araddr = address;
        arvalid = 1'b1;
        while (!axi_abort) begin
            @(negedge s_axil_aclk);
            if (arready === 1'b1) begin
                taken = 1'b1;
                break;
            end
        end
        if (taken) begin
            aclk_step();
        end
        arvalid = 1'b0;
        araddr = 'x;
        if (!taken) begin
            return;
        end
        rready = 1'b1;
        while (!axi_abort) begin
            @(negedge s_axil_aclk);
            if (rvalid === 1'b1) begin
                data = rdata;
                response = rresp;
                completed = 1'b1;
                break;
            end
        end
        if (completed) begin
            aclk_step();
        end
        rready = 1'b0;
    endtask

    task automatic check_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input logic [1:0] expected_response);
        logic [1:0] response;
        bit completed;
        axi_write(address, data, strobe, $urandom_range(2, 0), $urandom_range(2, 0), response, completed);
        checks++;
        if (!completed || response !== expected_response) begin
            fail($sformatf("write %h: response %b, expected %b", address, response, expected_response));
        end
    endtask

    task automatic check_read(input logic [13:0] address, input logic [31:0] expected_data,
                              input logic [1:0] expected_response);
        logic [31:0] data;
        logic [1:0] response;
        bit completed;
        axi_read(address, $urandom_range(1, 0), data, response, completed);
        checks++;
        if (!completed || response !== expected_response
            || (expected_response == OKAY && data !== expected_data)) begin
            fail($sformatf("read %h: %h response %b, expected %h response %b",
                           address, data, response, expected_data, expected_response));
        end
    endtask

    // calibration model
    logic [127:0] memory [512];
    bit           written [512];
    logic [127:0] staging = '0;

    function automatic logic [13:0] window(input int angle, input int half_index);
        return 14'h2000 + 14'(16 * angle) + 14'(4 * half_index);
    endfunction

    task automatic stage(input int angle, input int half_index, input logic [31:0] data, input logic [3:0] strobe);
        for (int b = 0; b < 4; b++) begin
            if (strobe[b]) begin
                staging[32 * half_index + 8 * b +: 8] = data[8 * b +: 8];
            end
        end
        check_write(window(angle, half_index), data, strobe, OKAY);
        if (half_index == 3) begin
            memory[angle] = staging;
            written[angle] = 1'b1;
        end
    endtask

    task automatic load_angle(input int angle, input logic [127:0] matrix);
        for (int h = 0; h < 4; h++) begin
            stage(angle, h, matrix[32 * h +: 32], 4'hF);
        end
    endtask

    task automatic check_angle(input int angle);
        for (int h = 0; h < 4; h++) begin
            check_read(window(angle, h), memory[angle][32 * h +: 32], OKAY);
        end
    endtask

    function automatic logic [127:0] random_matrix();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // reads the whole matrix back and returns it
    task automatic read_angle(input int angle, output logic [127:0] matrix);
        logic [31:0] data;
        logic [1:0] response;
        bit completed;
        for (int h = 0; h < 4; h++) begin
            axi_read(window(angle, h), 0, data, response, completed);
            if (!completed || response !== OKAY) begin
                fail($sformatf("read back of angle %0d half %0d: response %b", angle, h, response));
            end
            matrix[32 * h +: 32] = data;
        end
    endtask

    // monitors
    int sram_writes = 0;
    logic         last_request = 1'b0;
    logic [138:0] last_fields;

    always @(posedge clk) begin
        if (u_comp.sram_enable === 1'b1 && u_comp.sram_write === 1'b1) begin
            sram_writes++;
        end
    end

    always @(negedge clk) begin
        if (axil_rst_n === 1'b1 && last_request === 1'b1 && cal_request === 1'b1
            && {cal_write, cal_address, cal_write ? cal_write_data : {127'd0, cal_row}} !== last_fields) begin
            fail("request fields changed while the request was high");
        end
        last_request = cal_request;
        last_fields = {cal_write, cal_address, cal_write ? cal_write_data : {127'd0, cal_row}};
    end

    // no port takes a transfer while the logic behind it is in reset
    bit no_write_response = 1'b0;

    always @(negedge s_axil_aclk) begin
        if (no_write_response && bvalid !== 1'b0) begin
            fail("write response to an access cut by the register reset");
        end
        if (axil_rst_n === 1'b0 && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0
                                    || bvalid !== 1'b0 || rvalid !== 1'b0)) begin
            fail("AXI4-Lite port open during reset");
        end
        if (axil_rst_n === 1'b1 && (^{awready, wready, arready, bvalid, rvalid, cal_request}) === 1'bx) begin
            fail("AXI4-Lite control output unknown");
        end
        if (core_rst_n === 1'b1 && cal_acknowledge === 1'bx) begin
            fail("acknowledge unknown");
        end
        if (core_rst_n === 1'b0 && cal_acknowledge !== 1'b0) begin
            fail("acknowledge high during core reset");
        end
    end

    // watchdog
    initial begin
        #5ms;
        $fatal(1, "UNIT FAIL: watchdog");
    end

    // tests
    task automatic test_reset_values();
        check_read(14'h0000, 32'h5053_4F43, OKAY);
        check_read(14'h0004, 32'h0000_0600, OKAY);
        check_read(14'h001C, 32'(PIXEL_CYCLES), OKAY);
        if (cfg_enable !== 1'b0 || cfg_gain_shift !== 4'd6) begin
            fail("configuration outputs after reset");
        end
    endtask

    task automatic test_status();
        for (int k = 0; k < 4; k++) begin
            status_line_open = k[0];
            status_busy = k[1];
            count_lines = 16'($urandom);
            count_early_starts = 16'($urandom);
            count_dropped_bins = 16'($urandom);
            count_dropped_lines = 16'($urandom);
            check_read(14'h0008, {30'd0, status_busy, status_line_open}, OKAY);
            check_read(14'h000C, {16'd0, count_lines}, OKAY);
            check_read(14'h0010, {16'd0, count_early_starts}, OKAY);
            check_read(14'h0014, {16'd0, count_dropped_bins}, OKAY);
            check_read(14'h0018, {16'd0, count_dropped_lines}, OKAY);
        end
    endtask

    logic [13:0] decoded_errors [5] = '{14'h0020, 14'h0024, 14'h0100, 14'h1000, 14'h1FFC};

    task automatic test_control();
        logic [31:0] ctrl;
        ctrl = 32'h600;
        check_write(14'h0004, 32'hFFFF_FFFF, 4'hF, OKAY);
        ctrl = 32'h01FF_0F01;
        check_read(14'h0004, ctrl, OKAY);
        if (cfg_uniformity_min !== 8'hFF || cfg_axis_negate !== 1'b1) begin
            fail("UNIFORMITY_MIN or AXIS_NEGATE does not follow CTRL");
        end
        check_write(14'h0004, 32'h0000_0300, 4'b0001, OKAY);
        ctrl = 32'h01FF_0F00;
        check_read(14'h0004, ctrl, OKAY);
        check_write(14'h0004, 32'h0000_0A01, 4'b0010, OKAY);
        ctrl = 32'h01FF_0A00;
        check_read(14'h0004, ctrl, OKAY);
        check_write(14'h0004, 32'h0000_0F01, 4'b0000, OKAY);
        check_read(14'h0004, ctrl, OKAY);
        check_write(14'h0004, 32'h0000_0F01, 4'b1100, OKAY);
        ctrl = 32'h0000_0A00;
        check_read(14'h0004, ctrl, OKAY);
        if (cfg_uniformity_min !== 8'h00 || cfg_axis_negate !== 1'b0) begin
            fail("UNIFORMITY_MIN or AXIS_NEGATE does not follow CTRL");
        end
        check_write(14'h0004, 32'h0000_0501, 4'b0011, OKAY);
        ctrl = 32'h0501;
        check_read(14'h0006, ctrl, OKAY);
        if (cfg_enable !== 1'b1 || cfg_gain_shift !== 4'd5) begin
            fail("configuration outputs do not follow CTRL");
        end

        // read-only registers ignore writes
        check_write(14'h0000, 32'h0, 4'hF, OKAY);
        check_write(14'h0008, 32'hFFFF_FFFF, 4'hF, OKAY);
        check_write(14'h000C, 32'hFFFF_FFFF, 4'hF, OKAY);
        check_write(14'h0018, 32'hFFFF_FFFF, 4'hF, OKAY);
        check_write(14'h001C, 32'hFFFF_FFFF, 4'hF, OKAY);
        check_read(14'h0000, 32'h5053_4F43, OKAY);
        check_read(14'h001C, 32'(PIXEL_CYCLES), OKAY);
        check_read(14'h0004, ctrl, OKAY);

        // outside the map
        foreach (decoded_errors[k]) begin
            check_write(decoded_errors[k], 32'hFFFF_FFFF, 4'hF, DECERR);
            check_read(decoded_errors[k], 32'h0, DECERR);
        end
        check_read(14'h0004, ctrl, OKAY);
    endtask

    // write and read offered in the same cycle: the write goes first
    task automatic test_write_before_read();
        logic [31:0] data;
        logic [1:0] write_response;
        logic [1:0] read_response;
        bit write_done;
        bit read_done;
        for (int k = 0; k < 4; k++) begin
            logic [31:0] value;
            value = {20'd0, 4'(k + 1), 7'd0, k[0]};
            fork
                axi_write(14'h0004, value, 4'hF, 0, 0, write_response, write_done);
                axi_read(14'h0004, 0, data, read_response, read_done);
            join
            checks++;
            if (!write_done || !read_done || write_response !== OKAY || read_response !== OKAY || data !== value) begin
                fail($sformatf("write and read together: read %h, expected %h", data, value));
            end
        end
        // address ahead of data, and data ahead of address, with a read waiting
        fork
            axi_write(14'h0004, 32'h0000_0701, 4'hF, 0, 3, write_response, write_done);
            axi_read(14'h0004, 1, data, read_response, read_done);
        join
        checks++;
        if (data !== 32'h0701 || write_response !== OKAY) begin
            fail($sformatf("read behind a write waiting for its data: %h", data));
        end
        fork
            axi_write(14'h0004, 32'h0000_0801, 4'hF, 3, 0, write_response, write_done);
            axi_read(14'h0004, 1, data, read_response, read_done);
        join
        checks++;
        if (data !== 32'h0801 || write_response !== OKAY) begin
            fail($sformatf("read behind a write waiting for its address: %h", data));
        end
    endtask

    task automatic test_window();
        int angles [6] = '{0, 1, 17, 255, 300, 511};
        foreach (angles[k]) begin
            load_angle(angles[k], random_matrix());
        end
        foreach (angles[k]) begin
            check_angle(angles[k]);
        end

        // strobes on the staging register, and a commit from half 3 alone
        stage(17, 0, 32'hA5A5_A5A5, 4'b0101);
        stage(17, 2, 32'h1234_5678, 4'b1000);
        stage(17, 3, 32'hCAFE_F00D, 4'b0110);
        check_angle(17);
        stage(300, 3, 32'h0BAD_BEEF, 4'hF);
        check_angle(300);
        check_angle(17);

        // random traffic
        for (int k = 0; k < 30; k++) begin
            int angle;
            angle = $urandom_range(511, 0);
            if (!written[angle]) begin
                load_angle(angle, random_matrix());
            end
            stage(angle, $urandom_range(3, 0), $urandom, 4'($urandom));
            check_angle(angle);
        end
    endtask

    // a line read meeting the register file's accesses
    task automatic test_line_reads();
        logic [1:0] response;
        bit completed;
        fork
            begin
                for (int k = 0; k < 200; k++) begin
                    clk_step();
                    line_load = ($urandom_range(3, 0) == 0);
                    line_angle = 9'($urandom);
                end
                clk_step();
                line_load = 1'b0;
            end
            begin
                for (int k = 0; k < 6; k++) begin
                    stage(17, $urandom_range(3, 0), $urandom, 4'hF);
                    check_angle(17);
                end
            end
        join
    endtask

    task automatic test_core_reset_slverr();
        logic [127:0] original;
        original = memory[255];
        clk_step();
        rst_n = 1'b0;
        repeat (6) clk_step();
        check_read(14'h0000, 32'h5053_4F43, OKAY);
        check_read(14'h0004, 32'h0801, OKAY);
        check_read(14'h001C, 32'(PIXEL_CYCLES), OKAY);
        for (int a = 14'h0008; a <= 14'h0018; a += 4) begin
            check_read(14'(a), 32'h0, SLVERR);
            check_write(14'(a), 32'h0, 4'hF, SLVERR);
        end
        check_read(window(255, 0), 32'h0, SLVERR);
        check_read(window(255, 3), 32'h0, SLVERR);
        check_write(window(255, 0), 32'hFFFF_FFFF, 4'hF, SLVERR);
        check_write(window(255, 3), 32'hFFFF_FFFF, 4'hF, SLVERR);
        check_write(14'h0004, 32'h0000_0901, 4'hF, OKAY);

        // the first access after the core reset ends
        rst_n = 1'b1;
        @(posedge core_port_rst_n);
        aclk_step();
        check_read(window(255, 1), original[63:32], OKAY);
        check_read(14'h0008, {30'd0, status_busy, status_line_open}, OKAY);
        // the SLVERR writes left staging and the memory alone
        stage(255, 3, original[127:96], 4'hF);
        check_angle(255);
    endtask

    // core reset in each cycle of a commit and of a read
    task automatic test_core_reset_in_request();
        for (int offset = 0; offset < 16; offset++) begin
            logic [127:0] old_matrix;
            logic [127:0] new_matrix;
            logic [127:0] seen;
            logic [1:0] response;
            bit completed;
            int writes_before;
            int angle;
            angle = 100 + offset;
            old_matrix = random_matrix();
            load_angle(angle, old_matrix);
            new_matrix = random_matrix();
            for (int h = 0; h < 3; h++) begin
                stage(angle, h, new_matrix[32 * h +: 32], 4'hF);
            end
            staging[127:96] = new_matrix[127:96];
            writes_before = sram_writes;
            fork
                axi_write(window(angle, 3), new_matrix[127:96], 4'hF, 0, 0, response, completed);
                begin
                    aclk_step();
                    repeat (offset) clk_step();
                    rst_n = 1'b0;
                    repeat (4) clk_step();
                    rst_n = 1'b1;
                end
            join
            repeat (8) clk_step();
            read_angle(angle, seen);
            checks++;
            if (!completed || (response !== OKAY && response !== SLVERR)) begin
                fail($sformatf("commit with a core reset at %0d: response %b", offset, response));
            end else if (seen !== old_matrix && seen !== new_matrix) begin
                fail($sformatf("commit with a core reset at %0d left a mixed matrix", offset));
            end else if (response === OKAY && seen !== new_matrix) begin
                fail($sformatf("commit with a core reset at %0d answered OKAY without the commit", offset));
            end
            if (sram_writes - writes_before > 1) begin
                fail($sformatf("commit with a core reset at %0d wrote %0d times", offset, sram_writes - writes_before));
            end
            memory[angle] = seen;
            if (response === SLVERR) begin
                dropped_commits += (seen === old_matrix);
                answered_slverr++;
            end

            // a read in the same position
            fork
                begin
                    logic [31:0] data;
                    axi_read(window(angle, 2), 0, data, response, completed);
                    checks++;
                    if (!completed || !(response === SLVERR || (response === OKAY && data === seen[95:64]))) begin
                        fail($sformatf("read with a core reset at %0d: %h response %b", offset, data, response));
                    end
                end
                begin
                    aclk_step();
                    repeat (offset) clk_step();
                    rst_n = 1'b0;
                    repeat (4) clk_step();
                    rst_n = 1'b1;
                end
            join
            repeat (8) clk_step();
            check_angle(angle);
        end
    endtask

    // register file reset in each cycle of a commit, then the first access after it
    task automatic test_axil_reset_in_request(input bit with_core);
        for (int offset = 0; offset < 12; offset++) begin
            logic [127:0] old_matrix;
            logic [127:0] new_matrix;
            logic [127:0] seen;
            logic [1:0] response;
            logic [31:0] data;
            bit completed;
            int angle;
            angle = 200 + offset;
            old_matrix = random_matrix();
            load_angle(angle, old_matrix);
            new_matrix = random_matrix();
            for (int h = 0; h < 3; h++) begin
                stage(angle, h, new_matrix[32 * h +: 32], 4'hF);
            end
            fork
                axi_write(window(angle, 3), new_matrix[127:96], 4'hF, 0, 0, response, completed);
                begin
                    aclk_step();
                    repeat (offset) clk_step();
                    s_axil_aresetn = 1'b0;
                    if (with_core) begin
                        rst_n = 1'b0;
                    end
                    repeat (2) clk_step();
                    axi_abort = 1'b1;
                    repeat (6) clk_step();
                    s_axil_aresetn = 1'b1;
                    rst_n = 1'b1;
                end
            join
            axi_abort = 1'b0;
            no_write_response = 1'b1;
            staging = '0;

            // the first access after the reset ends, offered while the port is still closed
            fork
                axi_read(14'h0004, 0, data, response, completed);
                begin
                    @(posedge axil_rst_n);
                    @(negedge s_axil_aclk);
                    if (arready !== 1'b1) begin
                        fail("read not taken in the first cycle after the register reset");
                    end
                end
            join
            no_write_response = 1'b0;
            checks++;
            if (!completed || response !== OKAY || data !== 32'h600) begin
                fail($sformatf("CTRL after a register reset: %h response %b", data, response));
            end
            repeat (8) clk_step();
            read_angle(angle, seen);
            if (seen !== old_matrix && seen !== new_matrix) begin
                fail($sformatf("commit with a register reset at %0d left a mixed matrix", offset));
            end
            memory[angle] = seen;
            // staging came back cleared
            stage(angle, 3, 32'h1357_9BDF, 4'hF);
            check_angle(angle);
        end
        check_write(14'h0004, 32'h0000_0801, 4'hF, OKAY);
    endtask

    initial begin
        foreach (written[k]) begin
            written[k] = 1'b0;
        end
        repeat (6) @(posedge s_axil_aclk);
        #1;
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;

        test_reset_values();
        test_status();
        test_control();
        test_write_before_read();
        test_window();
        test_line_reads();
        test_core_reset_slverr();
        test_core_reset_in_request();
        test_axil_reset_in_request(1'b0);
        test_axil_reset_in_request(1'b1);

        repeat (10) aclk_step();
        if (errors == 0) begin
            $display("UNIT PASS: %0d checks, %0d commits written, %0d commits cut by a core reset (%0d dropped), PIXEL_CYCLES %0d",
                     checks, sram_writes, answered_slverr, dropped_commits, PIXEL_CYCLES);
        end else begin
            $fatal(1, "UNIT FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
