// Output stream monitor: takes pixels with optional back-pressure and compares every bit
`timescale 1ns/1ps
module stream_sink (
    input  logic        clk,
    input  logic [31:0] m_axis_tdata,
    input  logic [9:0]  m_axis_tuser,
    input  logic        m_axis_tlast,
    input  logic        m_axis_tvalid,
    output logic        m_axis_tready,
    input  logic        masked
);

    localparam int PIXEL_LIMIT = 32768;
    localparam int REPORT_LIMIT = 8;
    localparam logic [43:0] EMPTY = 44'h800_0000_0000;

    logic [43:0] expected [PIXEL_LIMIT];
    logic [43:0] alternative [PIXEL_LIMIT];
    int pixel_count = 0;
    bit has_alternative = 0;

    // the bench moves these
    bit checking = 0;
    int ready_percent = 100;
    int long_stall_at = -1;
    int long_stall_cycles = 0;

    // progress
    int received = 0;
    int errors = 0;
    bit main_matches = 1;
    bit alternative_matches = 1;
    int stall_left = 0;
    longint cycle = 0;

    // pixel interval within a line
    longint last_pixel_cycle = 0;
    bit in_line = 0;
    longint gap_sum = 0;
    longint gap_count = 0;
    int gap_min = 1 << 30;
    int gap_max = 0;

    // hold check
    bit waiting = 0;
    logic [42:0] waiting_pixel;

    initial m_axis_tready = 1'b0;

    function automatic void fail(string message);
        errors++;
        if (errors <= REPORT_LIMIT) $display("ERROR %0t sink: %s", $time, message);
    endfunction

    task automatic load(input string path, input string alternative_path, input int count, input bit use_alternative);
        if (count > PIXEL_LIMIT) begin
            $display("ERROR sink: %0d pixels exceed the bench limit", count);
            $finish;
        end
        for (int i = 0; i < PIXEL_LIMIT; i++) begin
            expected[i] = EMPTY;
            alternative[i] = EMPTY;
        end
        if (count > 0) $readmemh(path, expected, 0, count - 1);
        if (use_alternative && count > 0) $readmemh(alternative_path, alternative, 0, count - 1);
        for (int i = 0; i < count; i++) begin
            if (expected[i][43] || (use_alternative && alternative[i][43])) begin
                $display("ERROR sink: expected pixel file shorter than %0d words", count);
                $finish;
            end
        end
        pixel_count = count;
        has_alternative = use_alternative;
        restart();
    endtask

    // expect the case from its first pixel again, after a core reset
    task automatic restart();
        received = 0;
        main_matches = 1;
        alternative_matches = has_alternative;
        in_line = 0;
        waiting = 0;
    endtask

    function automatic string describe(logic [42:0] pixel);
        return $sformatf("last %0d user 0x%03h data 0x%08h", pixel[42], pixel[41:32], pixel[31:0]);
    endfunction

    always @(negedge clk) begin
        logic [42:0] pixel;

        cycle <= cycle + 1;
        pixel = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

        // a pixel offered and refused must stay, unchanged
        if (checking && waiting && !masked) begin
            if (!m_axis_tvalid) fail($sformatf("tvalid fell before pixel %0d was taken", received));
            else if (pixel != waiting_pixel)
                fail($sformatf("pixel %0d changed while waiting: %s, was %s", received, describe(pixel),
                               describe(waiting_pixel)));
        end

        // back-pressure for the coming edge
        if (stall_left > 0) begin
            stall_left--;
            m_axis_tready = 1'b0;
        end else if (long_stall_at >= 0 && received == long_stall_at) begin
            long_stall_at = -1;
            stall_left = long_stall_cycles - 1;
            m_axis_tready = 1'b0;
        end else begin
            m_axis_tready = $urandom_range(99) < ready_percent;
        end

        waiting = m_axis_tvalid && !m_axis_tready;
        waiting_pixel = pixel;

        // pixel taken at the coming edge
        if (checking && m_axis_tvalid && m_axis_tready) begin
            if (received >= pixel_count) begin
                fail($sformatf("extra pixel %0d: %s", received, describe(pixel)));
            end else begin
                if (pixel != expected[received][42:0]) main_matches = 0;
                if (!has_alternative || pixel != alternative[received][42:0]) alternative_matches = 0;
                if (!main_matches && !alternative_matches)
                    fail($sformatf("pixel %0d (line %0d, depth %0d): got %s, expected %s", received,
                                   received / 512, received % 512, describe(pixel),
                                   describe(expected[received][42:0])));
            end
            if (in_line && !m_axis_tuser[0]) begin
                gap_sum += cycle - last_pixel_cycle;
                gap_count++;
                if (cycle - last_pixel_cycle < gap_min) gap_min = int'(cycle - last_pixel_cycle);
                if (cycle - last_pixel_cycle > gap_max) gap_max = int'(cycle - last_pixel_cycle);
            end
            in_line = !m_axis_tlast;
            last_pixel_cycle = cycle;
            received++;
        end
    end

endmodule
