// Four-state check: no control output of psoct_engine is unknown once both resets have acted
`timescale 1ns/1ps
`ifndef XCHECK_TOP
`define XCHECK_TOP psoct_engine
`endif
module xcheck_tb;

    localparam real PERIOD_NS = 8.333;
    localparam int RESET_CYCLES = 8;
    localparam int CHECK_CYCLES = 400;

    logic        clk = 1'b0;
    logic        s_axil_aclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        s_axil_aresetn = 1'b0;
    logic [63:0] s_axis_tdata = '0;
    logic [9:0]  s_axis_tuser = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [31:0] m_axis_tdata;
    logic [9:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
    logic [13:0] s_axil_awaddr = '0;
    logic        s_axil_awvalid = 1'b0;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0]  s_axil_wstrb = '0;
    logic        s_axil_wvalid = 1'b0;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready = 1'b1;
    logic [13:0] s_axil_araddr = '0;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready = 1'b1;
    logic [7:0]  scan_out;

    initial begin
        forever begin
            #(PERIOD_NS / 2.0);
            clk = 1'b1;
            s_axil_aclk = ~s_axil_aclk;
            #(PERIOD_NS / 2.0);
            clk = 1'b0;
        end
    end

    `XCHECK_TOP dut (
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
        .test_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // control outputs, checked on every falling clk edge after both resets have acted
    bit checking = 0;
    int checked = 0;
    int unknown_cycles = 0;

    wire [11:0] controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                            s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp};

    always @(negedge clk) begin
        if (checking) begin
            checked++;
            if ($isunknown(controls)) unknown_cycles++;
            if ($isunknown(controls) && unknown_cycles <= 5)
                $error("control output unknown at %0t: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                       $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                       s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp);
        end
    end

    task automatic axil_cycle();
        do @(negedge clk); while (!s_axil_aclk);
    endtask

    task automatic axil_write(input logic [13:0] address, input logic [31:0] data);
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hf;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        repeat (8) begin
            axil_cycle();
            if (s_axil_awready === 1'b1) s_axil_awvalid = 1'b0;
            if (s_axil_wready === 1'b1) s_axil_wvalid = 1'b0;
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        repeat (4) axil_cycle();
    endtask

    task automatic axil_read(input logic [13:0] address);
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        repeat (8) begin
            axil_cycle();
            if (s_axil_arready === 1'b1) s_axil_arvalid = 1'b0;
        end
        s_axil_arvalid = 1'b0;
        repeat (4) axil_cycle();
    endtask

    // a line start and a few bins, as far as the port takes them
    int bins_taken = 0;

    task automatic send_bins(input int count);
        bit taken;
        for (int i = 0; i < count; i++) begin
            s_axis_tdata = {16'(3 * i), 16'(i), 16'(-i), 16'(7 * i)};
            s_axis_tuser = i == 0 ? {9'd5, 1'b1} : 10'd0;
            s_axis_tvalid = 1'b1;
            for (int wait_cycles = 0; wait_cycles < 16; wait_cycles++) begin
                taken = s_axis_tready === 1'b1;
                @(negedge clk);
                if (taken) begin
                    bins_taken++;
                    break;
                end
            end
        end
        @(negedge clk);
        s_axis_tvalid = 1'b0;
    endtask

    initial begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;

        // the port registers follow the second synchronizer stage, the rest the third
        repeat (4) @(negedge clk);
        checking = 1;

        axil_read(14'h0000);
        axil_write(14'h2000 + 14'd80, 32'h0000_4000);
        axil_write(14'h2000 + 14'd92, 32'h0000_4000);
        axil_write(14'h0004, 32'h0000_0301);
        axil_read(14'h0008);
        send_bins(40);
        axil_read(14'h000C);
        axil_write(14'h0020, 32'h0);

        while (checked < CHECK_CYCLES) @(negedge clk);
        if (unknown_cycles != 0) $fatal(1, "xcheck: control outputs unknown in %0d of %0d cycles", unknown_cycles, checked);
        $display("xcheck: %0d cycles checked, %0d bins taken, no control output unknown", checked, bins_taken);
        $finish;
    end

endmodule
