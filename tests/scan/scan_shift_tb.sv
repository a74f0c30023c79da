// Scan shift through every chain of a stitched psoct_engine netlist
`timescale 1ns/10ps
`ifndef SCAN_TOP
`define SCAN_TOP psoct_engine
`endif

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 4096;
    localparam int EXTRA_CYCLES = 64;
    localparam real PERIOD = 40.0;

    logic       clk = 1'b0;
    logic       s_axil_aclk = 1'b0;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    // shift mode at 25 MHz, both clocks in phase
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) s_axil_aclk = ~s_axil_aclk;

    // Resets stay inactive: test_mode bypasses the synchronizers, so the raw pins reach the flops.
    `SCAN_TOP dut (
        .clk(clk),
        .rst_n(1'b1),
        .s_axis_tdata(64'd0),
        .s_axis_tuser(10'd0),
        .s_axis_tvalid(1'b0),
        .s_axis_tready(),
        .m_axis_tdata(),
        .m_axis_tuser(),
        .m_axis_tlast(),
        .m_axis_tvalid(),
        .m_axis_tready(1'b0),
        .s_axil_aclk(s_axil_aclk),
        .s_axil_aresetn(1'b1),
        .s_axil_awaddr(14'd0),
        .s_axil_awvalid(1'b0),
        .s_axil_awready(),
        .s_axil_wdata(32'd0),
        .s_axil_wstrb(4'd0),
        .s_axil_wvalid(1'b0),
        .s_axil_wready(),
        .s_axil_bresp(),
        .s_axil_bvalid(),
        .s_axil_bready(1'b0),
        .s_axil_araddr(14'd0),
        .s_axil_arvalid(1'b0),
        .s_axil_arready(),
        .s_axil_rdata(),
        .s_axil_rresp(),
        .s_axil_rvalid(),
        .s_axil_rready(1'b0),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    int length [CHAINS];
    int inverted [CHAINS];
    logic pattern [CHAINS][MAX_LENGTH + EXTRA_CYCLES + 1];
    int errors [CHAINS];
    int first_error [CHAINS];

    // expected chain lengths, a line a chain: flip-flops, then 1 where the chain inverts
    task automatic read_lengths();
        string path;
        int file;
        if (!$value$plusargs("lengths=%s", path)) begin
            $fatal(1, "no +lengths=FILE given");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($fscanf(file, "%d %d", length[chain], inverted[chain]) != 2 || length[chain] < 1
                    || length[chain] > MAX_LENGTH) begin
                $fatal(1, "%s: no valid length for chain %0d", path, chain);
            end
        end
        $fclose(file);
    endtask

    // A different 16-bit LFSR sequence on each chain, so that a swapped chain shows too.
    task automatic make_patterns();
        logic [15:0] state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 16'hACE1 ^ (16'h1F35 * (chain + 1));
            for (int cycle = 0; cycle <= MAX_LENGTH + EXTRA_CYCLES; cycle++) begin
                pattern[chain][cycle] = state[0];
                state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
            end
        end
    endtask

    int cycles;
    int passed;
    int failed;
    logic expected;

    // The bit driven before rising edge n is at flip-flop k after edge n + k - 1, so scan_out
    // shows it after edge n + length - 1. Until then the last flip-flop still holds X.
    initial begin
        read_lengths();
        make_patterns();
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            cycles = (length[chain] > cycles) ? length[chain] : cycles;
            errors[chain] = 0;
            first_error[chain] = -1;
            scan_in[chain] = pattern[chain][0];
        end
        cycles += EXTRA_CYCLES;

        for (int edge_index = 0; edge_index < cycles; edge_index++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edge_index >= length[chain] - 1) begin
                    expected = pattern[chain][edge_index - length[chain] + 1] ^ inverted[chain][0];
                end else begin
                    expected = 1'bx;
                end
                if (scan_out[chain] !== expected) begin
                    errors[chain]++;
                    if (first_error[chain] < 0) first_error[chain] = edge_index;
                end
                scan_in[chain] = pattern[chain][edge_index + 1];
            end
        end

        passed = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] == 0) begin
                passed++;
                $display("chain %0d: %0d flip-flops, pass", chain, length[chain]);
            end else begin
                failed++;
                $display("chain %0d: %0d flip-flops, FAIL: %0d wrong bits from edge %0d", chain,
                         length[chain], errors[chain], first_error[chain]);
            end
        end
        $display("scan shift: %0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $error("scan shift failed on %0d chains", failed);
        end
        $finish;
    end

endmodule
