// Unit testbench of psoct_recur, driven by the files of recur_vectors.py
`timescale 1ns / 1ps

module recur_tb #(
    parameter int PIXEL_CYCLES = 4
);

    localparam int MAX_PIXELS = 65536;
    localparam int REPORT_LIMIT = 20;
    localparam int LATENCY = 17;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        loc_valid = 1'b0;
    logic        loc_first = 1'b0;
    logic        loc_pad = 1'b0;
    logic [8:0]  loc_depth = '0;
    logic [11:0] loc_retardation = '0;
    logic [35:0] loc_axis = '0;
    logic [7:0]  loc_uniformity = '0;
    logic        res_valid;
    logic        res_first;
    logic        res_pad;
    logic [8:0]  res_depth;
    logic [11:0] res_retardation;
    logic [11:0] res_axis_angle;
    logic [7:0]  res_uniformity;

    psoct_recur #(
        .PIXEL_CYCLES(PIXEL_CYCLES)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .loc_valid(loc_valid),
        .loc_first(loc_first),
        .loc_pad(loc_pad),
        .loc_depth(loc_depth),
        .loc_retardation(loc_retardation),
        .loc_axis(loc_axis),
        .loc_uniformity(loc_uniformity),
        .res_valid(res_valid),
        .res_first(res_first),
        .res_pad(res_pad),
        .res_depth(res_depth),
        .res_retardation(res_retardation),
        .res_axis_angle(res_axis_angle),
        .res_uniformity(res_uniformity),
        // the vectors are of lines without AXIS_NEGATE
        .line_axis_negate(1'b0)
    );

    localparam realtime HALF_PERIOD = 4.1665;

    always #HALF_PERIOD clk = ~clk;

    // vectors
    logic [31:0] sizes [1];
    logic [123:0] stimulus [MAX_PIXELS];
    logic [42:0] expected [MAX_PIXELS];
    int          pixel_count;

    // checker
    int      received = 0;
    int      errors = 0;
    realtime issue_time [MAX_PIXELS];

    // Inputs change and outputs are read on the falling edge, away from the gated clock.
    always @(negedge clk) begin
        if (rst_n && $isunknown(res_valid)) begin
            $error("res_valid unknown at %t", $realtime);
            errors++;
        end
        if (rst_n && res_valid === 1'b1) begin
            logic [42:0] got;
            got = {res_first, res_pad, res_depth, res_retardation, res_axis_angle, res_uniformity};
            if (received >= pixel_count) begin
                $error("extra output pixel at %t", $realtime);
                errors++;
            end else begin
                if (got !== expected[received]) begin
                    if (errors < REPORT_LIMIT) begin
                        $error("pixel %0d (depth %0d): got first %b pad %b depth %0d RET %0d AXIS %0d U %0d, expected first %b pad %b depth %0d RET %0d AXIS %0d U %0d",
                               received, expected[received][40:32],
                               got[42], got[41], got[40:32], got[31:20], got[19:8], got[7:0],
                               expected[received][42], expected[received][41], expected[received][40:32],
                               expected[received][31:20], expected[received][19:8], expected[received][7:0]);
                    end
                    errors++;
                end
                if (($realtime - issue_time[received]) / (2 * HALF_PERIOD) < LATENCY - 0.1
                    || ($realtime - issue_time[received]) / (2 * HALF_PERIOD) > LATENCY + 0.1) begin
                    if (errors < REPORT_LIMIT) begin
                        $error("pixel %0d came after %.1f cycles, expected %0d", received,
                               ($realtime - issue_time[received]) / (2 * HALF_PERIOD), LATENCY);
                    end
                    errors++;
                end
            end
            received++;
        end
    end

    // watchdog
    initial begin
        #(2 * HALF_PERIOD * 100000);
        $fatal(1, "UNIT FAIL: watchdog");
    end

    // stimulus
    initial begin
        string folder;
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/recur/vectors";
        end
        $readmemh({folder, "/sizes.hex"}, sizes);
        pixel_count = int'(sizes[0]);
        $readmemh({folder, "/stimulus.hex"}, stimulus, 0, pixel_count - 1);
        $readmemh({folder, "/expected.hex"}, expected, 0, pixel_count - 1);

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        for (int index = 0; index < pixel_count; index++) begin
            logic [123:0] word;
            word = stimulus[index];
            repeat (int'(word[74:67])) begin
                @(negedge clk);
            end

            // No input stream takes the rotation far enough from unit length to saturate the
            // renormalization, so such a pixel comes with a rotation that is written into the
            // registers here. It is a plain write because Verilator drops a forced value at
            // its release.
            if (word[123]) begin
                {dut.rotation_w, dut.rotation_x, dut.rotation_y, dut.rotation_z} = word[122:75];
            end
            loc_valid = 1'b1;
            {loc_first, loc_pad, loc_depth, loc_retardation, loc_axis, loc_uniformity} = word[66:0];
            issue_time[index] = $realtime;
            @(negedge clk);
            // junk on the data inputs between pixels, which the unit must ignore
            loc_valid = 1'b0;
            loc_first = 1'($urandom);
            loc_pad = 1'($urandom);
            loc_depth = 9'($urandom);
            loc_retardation = 12'($urandom);
            loc_axis = {4'($urandom), $urandom};
            loc_uniformity = 8'($urandom);
            repeat (PIXEL_CYCLES - 1) @(negedge clk);
        end

        repeat (LATENCY + 10) @(negedge clk);
        if (pixel_count == 0) begin
            $error("no vectors read");
            errors++;
        end
        if (received != pixel_count) begin
            $error("received %0d of %0d pixels", received, pixel_count);
            errors++;
        end
        if (errors == 0) begin
            $display("UNIT PASS: %0d pixels, PIXEL_CYCLES %0d", pixel_count, PIXEL_CYCLES);
        end else begin
            $display("UNIT FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
