// Input stream driver: sends the bins of a case, with optional random gaps
`timescale 1ns/1ps
module stream_source (
    input  logic        clk,
    output logic [63:0] s_axis_tdata,
    output logic [9:0]  s_axis_tuser,
    output logic        s_axis_tvalid,
    input  logic        s_axis_tready,
    input  logic        hold_depth0
);

    localparam int BIN_LIMIT = 65536;
    localparam int START_LIMIT = 1024;

    logic [75:0] bin_words [BIN_LIMIT];
    int bin_count = 0;

    // the bench moves these
    int stop_at = 0;
    int gap_percent = 0;

    // synthetic bins sent after the case, all with the same user bits
    int burst_left = 0;
    logic [9:0] burst_user = '0;
    bit bursting = 0;

    // progress
    int next = 0;
    int accepted = 0;
    int line = -1;
    int position = 0;
    int offered_position = 0;
    longint cycle = 0;
    bit fire = 0;
    bit depth64 = 0;
    bit depth64_pulse = 0;
    int depth64_line = 0;

    int held_cycles = 0;

    // accepted line starts, for the line period
    int starts = 0;
    longint start_cycle [START_LIMIT];

    initial begin
        s_axis_tdata = '0;
        s_axis_tuser = '0;
        s_axis_tvalid = 1'b0;
    end

    task automatic load(input string path, input int count);
        if (count > BIN_LIMIT) begin
            $display("ERROR source: %0d bins exceed the bench limit", count);
            $finish;
        end
        $readmemh(path, bin_words, 0, count - 1);
        bin_count = count;
        rewind();
    endtask

    // back to the first bin; the bench calls this only while the source is idle
    task automatic rewind();
        next = 0;
        line = -1;
        position = 0;
        starts = 0;
        stop_at = 0;
    endtask

    function automatic int position_of(int index);
        if (bin_words[index][64]) return 0;
        return position + 1;
    endfunction

    // index of the next line start at or after index
    function automatic int next_start(int index);
        while (index < bin_count && !bin_words[index][64]) index++;
        return index;
    endfunction

    function automatic bit idle();
        return !s_axis_tvalid && next >= stop_at && burst_left == 0;
    endfunction

    always @(negedge clk) begin
        cycle <= cycle + 1;
        depth64_pulse = 0;

        // beat taken at the edge just passed
        if (fire && bursting) begin
            accepted++;
            burst_left--;
            bursting = 0;
            s_axis_tvalid = 1'b0;
        end else if (fire) begin
            accepted++;
            if (s_axis_tuser[0]) begin
                line++;
                position = 0;
                if (starts < START_LIMIT) start_cycle[starts] = cycle;
                starts++;
            end else begin
                position++;
            end
            if (line >= 0 && position == 64) begin
                depth64_pulse = 1;
                depth64_line = line;
            end
            next++;
            s_axis_tvalid = 1'b0;
        end
        depth64 = depth64_pulse;

        // offer the next bin unless a beat is already waiting
        if (!s_axis_tvalid && next < stop_at && next < bin_count) begin
            offered_position = position_of(next);
            if (hold_depth0 && offered_position == 512) held_cycles++;
            if (!(hold_depth0 && offered_position == 512) && ($urandom_range(99) >= gap_percent)) begin
                s_axis_tdata = bin_words[next][63:0];
                s_axis_tuser = bin_words[next][73:64];
                s_axis_tvalid = 1'b1;
            end
        end else if (!s_axis_tvalid && burst_left > 0) begin
            s_axis_tdata = {$urandom, $urandom};
            s_axis_tuser = burst_user;
            s_axis_tvalid = 1'b1;
            bursting = 1;
        end

        fire = s_axis_tvalid && s_axis_tready;
    end

endmodule
