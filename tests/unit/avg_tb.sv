// Unit testbench of the averaging network, against vectors from tests/unit/avg_vectors.py
`timescale 1ns/1ps

module avg_tb;

    parameter int PIXEL_CYCLES = 4;
    parameter int LINE_DEPTHS = 512;

    localparam int DEPTH_WIDTH = $clog2(LINE_DEPTHS);

    localparam int LATENCY = 12;
    localparam int MAX_PIXELS = 65536;
    localparam int RESET_CYCLES = 4;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        sym_early = 1'b0;
    logic        sym_valid = 1'b0;
    logic        sym_first = 1'b0;
    logic        sym_pad = 1'b0;
    logic [DEPTH_WIDTH-1:0] sym_depth = '0;
    logic [59:0] sym_word = '0;
    logic        line_restart = 1'b0;
    logic        avg_valid;
    logic        avg_first;
    logic        avg_pad;
    logic [DEPTH_WIDTH-1:0] avg_depth;
    logic [89:0] avg_terms;
    logic [7:0]  avg_uniformity;

    always #4.1665 clk = ~clk;

    psoct_avg #(
        .PIXEL_CYCLES(PIXEL_CYCLES),
        .LINE_DEPTHS(LINE_DEPTHS)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .sym_early(sym_early),
        .sym_valid(sym_valid),
        .sym_first(sym_first),
        .sym_pad(sym_pad),
        .sym_depth(sym_depth),
        .sym_word(sym_word),
        .line_restart(line_restart),
        .avg_valid(avg_valid),
        .avg_first(avg_first),
        .avg_pad(avg_pad),
        .avg_depth(avg_depth),
        .avg_terms(avg_terms),
        .avg_uniformity(avg_uniformity)
    );

    // vectors
    logic [81:0]  stimulus [MAX_PIXELS];
    logic [109:0] expected [MAX_PIXELS];
    logic [31:0]  count_word [1];
    int           count;
    string        folder;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/avg/vectors";
        end
        $readmemh({folder, "/avg_count.hex"}, count_word);
        $readmemh({folder, "/avg_stimulus.hex"}, stimulus);
        $readmemh({folder, "/avg_expected.hex"}, expected);
        count = int'(count_word[0]);
        if (count <= 0 || count > MAX_PIXELS) begin
            $fatal(1, "no vectors in %s", folder);
        end
    end

    // history writes that the non-pad pixels must make, in order
    logic [69:0] write_queue [$];

    // cycle counter and issue times
    longint cycle = 0;
    longint issue_cycle [MAX_PIXELS];
    int     issued = 0;
    int     received = 0;
    int     errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // driver, which changes the inputs at falling edges
    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    initial begin
        idle(RESET_CYCLES + 1);
        rst_n = 1'b1;
        idle(3);
        for (int index = 0; index < count; index++) begin
            logic [81:0] entry;
            entry = stimulus[index];

            // reset between lines, once every pixel has left
            if (entry[73]) begin
                wait (received == issued);
                idle(2);
                rst_n = 1'b0;
                idle(RESET_CYCLES);
                rst_n = 1'b1;
                idle(2);
            end

            // line state changes ahead of the line's first pixel and stays
            if (entry[71]) begin
                line_restart = entry[72];
                idle(1);
            end
            idle(int'(entry[81:74]));

            // As from comp, sym_early comes a cycle ahead with the depth, which then stays.
            sym_early = 1'b1;
            sym_depth = entry[69:60];
            idle(1);
            sym_early = 1'b0;
            sym_valid = 1'b1;
            sym_first = entry[71];
            sym_pad = entry[70];
            sym_word = entry[59:0];
            issue_cycle[index] = cycle;
            issued = index + 1;
            if (!entry[70]) begin
                write_queue.push_back(entry[69:0]);
            end
            idle(1);
            sym_valid = 1'b0;
            sym_first = 1'b0;
            sym_pad = 1'b0;
            sym_depth = 'x;
            sym_word = 'x;
            idle(PIXEL_CYCLES - 2);
        end
    end

    // monitor
    always @(posedge clk) begin
        if (rst_n && avg_valid !== 1'b0) begin
            if (avg_valid !== 1'b1) begin
                $error("avg_valid is unknown at cycle %0d", cycle);
                errors++;
            end else if (received >= issued) begin
                $error("output without a pixel at cycle %0d", cycle);
                errors++;
            end else begin
                logic [109:0] want;
                logic [109:0] seen;
                want = expected[received];
                seen = {avg_first, avg_pad, 10'(avg_depth), avg_uniformity, avg_terms};
                if (seen !== want) begin
                    if (errors < 20) begin
                        $error("pixel %0d (depth %0d): got first %b pad %b depth %0d U %0d terms %h, want first %b pad %b depth %0d U %0d terms %h",
                               received, want[107:98], seen[109], seen[108], seen[107:98], seen[97:90], seen[89:0],
                               want[109], want[108], want[107:98], want[97:90], want[89:0]);
                    end
                    errors++;
                end
                if (cycle - issue_cycle[received] != LATENCY) begin
                    if (errors < 20) begin
                        $error("pixel %0d left after %0d cycles, not %0d", received, cycle - issue_cycle[received], LATENCY);
                    end
                    errors++;
                end
                received++;
            end
        end
    end

    // output hold
    // The flags and terms may change only 9 cycles after a pixel was taken and the
    // uniformity only 12 cycles after, so every cycle of the outputs is checked, not
    // only the avg_valid cycle. The check starts with the first reset, because an unknown
    // clock at power-up may load a less unknown value.
    logic [11:0]  taken = '0;
    logic [DEPTH_WIDTH+91:0] held_terms;
    logic [7:0]   held_uniformity;
    bit           sampled = 1'b0;

    always @(posedge clk) begin
        if (sampled) begin
            if ({avg_first, avg_pad, avg_depth, avg_terms} !== held_terms && !taken[8]) begin
                if (errors < 20) begin
                    $error("flags or terms changed at cycle %0d, outside their load cycle", cycle);
                end
                errors++;
            end
            if (avg_uniformity !== held_uniformity && !taken[11]) begin
                if (errors < 20) begin
                    $error("uniformity changed at cycle %0d, outside its load cycle", cycle);
                end
                errors++;
            end
        end
        if (rst_n) begin
            sampled <= 1'b1;
        end
        taken <= {taken[10:0], sym_valid};
        held_terms <= {avg_first, avg_pad, avg_depth, avg_terms};
        held_uniformity <= avg_uniformity;
    end

    // history writes at the memory pins
    always @(posedge clk) begin
        logic [3:0] writes;
        logic [59:0] data;
        writes = {dut.u_hist3.enable & dut.u_hist3.write, dut.u_hist2.enable & dut.u_hist2.write,
                  dut.u_hist1.enable & dut.u_hist1.write, dut.u_hist0.enable & dut.u_hist0.write};
        data = dut.u_hist0.write_data[59:0];
        if (rst_n && writes !== 4'b0000) begin
            if (!$onehot(writes)) begin
                $error("history writes %b at cycle %0d", writes, cycle);
                errors++;
            end else if (write_queue.size() == 0) begin
                $error("history write with no non-pad pixel to make it at cycle %0d", cycle);
                errors++;
            end else begin
                logic [69:0] want;
                want = write_queue.pop_front();
                if ({10'(dut.u_hist0.address), data} !== want) begin
                    $error("history write of depth %0d at cycle %0d, want depth %0d", dut.u_hist0.address, cycle, want[69:60]);
                    errors++;
                end
            end
        end
    end

    // end and watchdog
    initial begin
        wait (count > 0);
        wait (received == count);
        idle(LATENCY + PIXEL_CYCLES);
        if (write_queue.size() != 0) begin
            $error("%0d history writes missing", write_queue.size());
            errors++;
        end
        if (errors == 0 && received == count) begin
            $display("%0d pixels at PIXEL_CYCLES = %0d, latency %0d", received, PIXEL_CYCLES, LATENCY);
            $display("UNIT PASS");
            $finish;
        end else begin
            $fatal(1, "UNIT FAIL: %0d errors", errors);
        end
    end

    initial begin
        idle(100);
        wait (count > 0);
        idle(count * (PIXEL_CYCLES + 8) + 50000);
        $fatal(1, "UNIT FAIL: watchdog, %0d of %0d pixels out", received, count);
    end

endmodule
