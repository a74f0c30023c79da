// Unit testbench of psoct_diff, driven by the files of diff_vectors.py
`timescale 1ns / 1ps

module diff_tb #(
    parameter int PIXEL_CYCLES = 4
);

    localparam int MAX_PIXELS = 16384;
    localparam int REPORT_LIMIT = 20;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        avg_valid = 1'b0;
    logic        avg_first = 1'b0;
    logic        avg_pad = 1'b0;
    logic [8:0]  avg_depth = '0;
    logic [89:0] avg_terms = '0;
    logic [7:0]  avg_uniformity = '0;
    logic        loc_valid;
    logic        loc_first;
    logic        loc_pad;
    logic [8:0]  loc_depth;
    logic [11:0] loc_retardation;
    logic [35:0] loc_axis;
    logic [7:0]  loc_uniformity;

    psoct_diff #(
        .PIXEL_CYCLES(PIXEL_CYCLES)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .avg_valid(avg_valid),
        .avg_first(avg_first),
        .avg_pad(avg_pad),
        .avg_depth(avg_depth),
        .avg_terms(avg_terms),
        .avg_uniformity(avg_uniformity),
        .loc_valid(loc_valid),
        .loc_first(loc_first),
        .loc_pad(loc_pad),
        .loc_depth(loc_depth),
        .loc_retardation(loc_retardation),
        .loc_axis(loc_axis),
        .loc_uniformity(loc_uniformity)
    );

    always #4.1665 clk = ~clk;

    // vectors
    logic [119:0] pixels [MAX_PIXELS];
    logic [66:0]  expected [MAX_PIXELS];
    logic [31:0]  sizes [1];
    string        folder;

    int errors = 0;
    int outputs = 0;
    int cycle = 0;
    int issue_cycle [MAX_PIXELS];
    int latency = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Inputs change shortly after the rising edge, so that no simulator can race them.
    task automatic tick();
        @(posedge clk);
        #1;
    endtask

    task automatic fail(input string message);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            $error("%s", message);
        end
    endtask

    // output check, with the latency taken from the first pixel and held to it
    always @(negedge clk) begin
        if (rst_n) begin
            if (loc_valid !== 1'b0 && loc_valid !== 1'b1) begin
                fail("loc_valid unknown");
            end
            if (loc_valid === 1'b1) begin
                if (outputs >= int'(sizes[0])) begin
                    fail("more outputs than pixels");
                end else begin
                    if (latency < 0) begin
                        latency = cycle - issue_cycle[outputs];
                    end else if (cycle - issue_cycle[outputs] != latency) begin
                        fail($sformatf("pixel %0d: latency %0d, expected %0d", outputs,
                                       cycle - issue_cycle[outputs], latency));
                    end
                    if ({loc_first, loc_pad, loc_depth, loc_uniformity, loc_retardation, loc_axis}
                        !== expected[outputs]) begin
                        fail($sformatf("pixel %0d: first %b pad %b depth %0d U %0d RET %0d n %h, expected %b %b %0d %0d %0d %h",
                                       outputs, loc_first, loc_pad, loc_depth, loc_uniformity,
                                       loc_retardation, loc_axis,
                                       expected[outputs][66], expected[outputs][65],
                                       expected[outputs][64:56], expected[outputs][55:48],
                                       expected[outputs][47:36], expected[outputs][35:0]));
                    end
                end
                outputs++;
            end
        end
    end

    // watchdog
    initial begin
        #10ms;
        $fatal(1, "UNIT FAIL: watchdog");
    end

    initial begin
        int count;
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/diff/vectors";
        end
        $readmemh({folder, "/sizes.hex"}, sizes);
        count = int'(sizes[0]);
        if (count < 1 || count > MAX_PIXELS) begin
            $fatal(1, "UNIT FAIL: %0d pixels in %s", count, folder);
        end
        $readmemh({folder, "/pixels.hex"}, pixels, 0, count - 1);
        $readmemh({folder, "/expected.hex"}, expected, 0, count - 1);

        repeat (4) tick();
        rst_n = 1'b1;
        repeat (3) tick();

        for (int index = 0; index < count; index++) begin
            avg_valid = 1'b1;
            avg_terms = pixels[index][89:0];
            avg_uniformity = pixels[index][97:90];
            avg_depth = pixels[index][106:98];
            avg_pad = pixels[index][107];
            avg_first = pixels[index][108];
            issue_cycle[index] = cycle;
            tick();
            avg_valid = 1'b0;
            avg_terms = 'x;
            avg_uniformity = 'x;
            avg_depth = 'x;
            avg_pad = 1'bx;
            avg_first = 1'bx;
            repeat (PIXEL_CYCLES - 1 + int'(pixels[index][119:112])) tick();
        end

        repeat (60) tick();
        if (outputs != count) begin
            fail($sformatf("%0d outputs, expected %0d", outputs, count));
        end
        if (errors == 0) begin
            $display("UNIT PASS: %0d pixels, latency %0d cycles, PIXEL_CYCLES %0d", outputs, latency,
                     PIXEL_CYCLES);
        end else begin
            $fatal(1, "UNIT FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
