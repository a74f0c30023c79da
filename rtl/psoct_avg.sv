// Averaging network. Each pixel reads the four history memories at its depth and
// adds the current S word and every history line that counts into the line sum L,
// then L over the last four depths of the line into the averaged term A. The squared
// norms of the twenty samples give the window power W and those of A the coherent
// power F, and a restoring divider turns them into the uniformity U. The current word
// is written over the oldest line in phase 2, and every pixel leaves exactly 12 cycles
// after it arrived.
module psoct_avg #(
    parameter int PIXEL_CYCLES = 4,
    parameter int LINE_DEPTHS = 512,
    localparam int DEPTH_WIDTH = $clog2(LINE_DEPTHS)
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sym_early,
    input  logic        sym_valid,
    input  logic        sym_first,
    input  logic        sym_pad,
    input  logic [DEPTH_WIDTH-1:0] sym_depth,
    input  logic [59:0] sym_word,
    input  logic        line_restart,

    output logic        avg_valid,
    output logic        avg_first,
    output logic        avg_pad,
    output logic [DEPTH_WIDTH-1:0] avg_depth,
    output logic [89:0] avg_terms,
    output logic [7:0]  avg_uniformity
);

    localparam int LAST_PHASE = 11;
    localparam int PART_WIDTH = 10;
    localparam int EVEN_WIDTH = 12;
    localparam int ODD_WIDTH = 11;
    localparam int LINE_WIDTH = 13;
    localparam int TERM_WIDTH = 15;
    localparam int POWER_WIDTH = 24;
    localparam int WINDOW_POWER_WIDTH = 26;
    localparam int COHERENT_WIDTH = 30;
    localparam int DIVISOR_WIDTH = 30;
    localparam logic [DEPTH_WIDTH-1:0] LAST_DEPTH = DEPTH_WIDTH'(LINE_DEPTHS - 1);

    function automatic logic signed [PART_WIDTH-1:0] part(input logic [59:0] word, input int index);
        return word[PART_WIDTH*index +: PART_WIDTH];
    endfunction

    // pixel phases, phase[k] is high k cycles after the pixel arrived
    logic [LAST_PHASE:1] phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            avg_valid <= 1'b0;
        end else begin
            phase <= {phase[LAST_PHASE-1:1], sym_valid};
            avg_valid <= phase[LAST_PHASE];
        end
    end

    // datapath clock
    logic datapath_enable;
    logic datapath_clk;

    assign datapath_enable = sym_valid | (|phase);

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(datapath_enable),
        .test_enable(scan_en),
        .gated_clk(datapath_clk)
    );

    // pixel register, which also drives the memory address and write data
    logic        pixel_clk;
    logic [59:0] pixel_word;
    logic [DEPTH_WIDTH-1:0] pixel_depth;
    logic        pixel_first;
    logic        pixel_pad;

    clock_gate u_pixel_gate (
        .clk(datapath_clk),
        .enable(sym_valid),
        .test_enable(scan_en),
        .gated_clk(pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
        pixel_word <= sym_word;
        pixel_depth <= sym_depth;
        pixel_first <= sym_first;
        pixel_pad <= sym_pad;
    end

    // write slot and valid bits
    // These stay on the free clock. Behind a gate they would miss their reset in simulation
    // when rst_n is low from time zero, because no clock edge and no reset edge would come.
    logic [1:0] write_slot;
    logic [1:0] next_slot;
    logic [3:0] line_valid;
    logic [3:0] line_snapshot;
    logic       line_complete;

    assign next_slot = write_slot + 2'd1;
    assign line_complete = sym_valid & ~sym_pad & (sym_depth == LAST_DEPTH);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 2'd3;
            line_valid <= '0;
            line_snapshot <= '0;
        end else if (sym_valid & sym_first) begin
            write_slot <= next_slot;
            if (line_restart) begin
                line_valid <= '0;
                line_snapshot <= '0;
            end else begin
                line_snapshot <= line_valid;
                line_valid[next_slot] <= 1'b0;
            end
        end else if (line_complete) begin
            line_valid[write_slot] <= 1'b1;
        end
    end

    // The last pixel of a line still reads under the old snapshot after the next line's
    // first pixel has replaced it, so each pixel takes its own copy before its data arrives.
    logic [3:0] read_mask;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_mask <= '0;
        end else if (phase[2]) begin
            read_mask <= line_snapshot;
        end
    end

    // history memories, read data held in phases 3 to 6
    logic       pixel_writes;
    logic [3:0] write_select;
    logic [3:0] memory_enable;
    logic       memory_write;

    assign pixel_writes = phase[1] & ~pixel_pad;
    assign write_select = 4'b0001 << write_slot;

    logic [63:0] history_data [4];

    // The macro PSOCT_DEEP, and not LINE_DEPTHS, picks the derivative's 1024x64 memories, because
    // a generate branch would put a scope into the instance path that the layout scripts name.
`ifdef PSOCT_DEEP
    // The 1024x64 memories take two cycles to read, and no access may follow a read at once. They
    // read one cycle ahead, in phase 0, on sym_early and the depth that comp already holds then,
    // idle in phase 1 and are written in phase 2, so the read data still arrives in phase 3.
    logic [DEPTH_WIDTH-1:0] memory_address;

    always_ff @(posedge clk) begin
        memory_enable <= {4{rst_n}} & ({4{sym_early}} | ({4{pixel_writes}} & write_select));
        memory_write <= rst_n & pixel_writes;
        if (sym_early) begin
            memory_address <= sym_depth;
        end
    end

    sram_1024x64 u_hist0 (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .enable(memory_enable[0]),
        .write(memory_write),
        .address(memory_address),
        .write_data({4'd0, pixel_word}),
        .read_data(history_data[0])
    );

    sram_1024x64 u_hist1 (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .enable(memory_enable[1]),
        .write(memory_write),
        .address(memory_address),
        .write_data({4'd0, pixel_word}),
        .read_data(history_data[1])
    );

    sram_1024x64 u_hist2 (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .enable(memory_enable[2]),
        .write(memory_write),
        .address(memory_address),
        .write_data({4'd0, pixel_word}),
        .read_data(history_data[2])
    );

    sram_1024x64 u_hist3 (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .enable(memory_enable[3]),
        .write(memory_write),
        .address(memory_address),
        .write_data({4'd0, pixel_word}),
        .read_data(history_data[3])
    );
`else
    // read in phase 1 and written in phase 2
    always_ff @(posedge clk) begin
        memory_enable <= {4{rst_n}} & ({4{sym_valid}} | ({4{pixel_writes}} & write_select));
        memory_write <= rst_n & pixel_writes;
    end

    sram_512x64 u_hist0 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(memory_enable[0]),
        .write(memory_write),
        .address(pixel_depth),
        .write_data({4'd0, pixel_word}),
        .read_data(history_data[0])
    );

    sram_512x64 u_hist1 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(memory_enable[1]),
        .write(memory_write),
        .address(pixel_depth),
        .write_data({4'd0, pixel_word}),
        .read_data(history_data[1])
    );

    sram_512x64 u_hist2 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(memory_enable[2]),
        .write(memory_write),
        .address(pixel_depth),
        .write_data({4'd0, pixel_word}),
        .read_data(history_data[2])
    );

    sram_512x64 u_hist3 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(memory_enable[3]),
        .write(memory_write),
        .address(pixel_depth),
        .write_data({4'd0, pixel_word}),
        .read_data(history_data[3])
    );
`endif

    // current sample power, phases 1 to 3
    // The Soff parts go first and the sum is doubled in phase 2, which gives them their
    // weight of two without a shift behind the squarers. The sum is read in phase 4 only,
    // so it runs on without an enable. Outside phases 1 and 2 the select stays on the S11
    // parts of phase 3, which keeps the squarers still until the next word.
    logic signed [PART_WIDTH-1:0] current_operand_i;
    logic signed [PART_WIDTH-1:0] current_operand_q;
    logic [2*PART_WIDTH-2:0]      current_square_i;
    logic [2*PART_WIDTH-2:0]      current_square_q;
    logic [21:0]                  current_power;
    logic [21:0]                  current_base;

    always_comb begin
        current_operand_i = part(pixel_word, 4);
        current_operand_q = part(pixel_word, 5);
        if (phase[1]) begin
            current_operand_i = part(pixel_word, 2);
            current_operand_q = part(pixel_word, 3);
        end
        if (phase[2]) begin
            current_operand_i = part(pixel_word, 0);
            current_operand_q = part(pixel_word, 1);
        end
    end

    assign current_square_i = current_operand_i * current_operand_i;
    assign current_square_q = current_operand_q * current_operand_q;

    always_comb begin
        current_base = current_power;
        if (phase[1]) begin
            current_base = '0;
        end
        if (phase[2]) begin
            current_base = {current_power[20:0], 1'b0};
        end
    end

    always_ff @(posedge datapath_clk) begin
        current_power <= current_base + current_square_i + current_square_q;
    end

    // current parts for the even pair's sums, phases 3 to 5
    // The pixel register is reloaded after phase 4, so S11 is kept one cycle longer.
    logic        phase1_clk;
    logic [19:0] current_late;
    logic [19:0] current_parts;

    clock_gate u_phase1_gate (
        .clk(datapath_clk),
        .enable(phase[1]),
        .test_enable(scan_en),
        .gated_clk(phase1_clk)
    );

    always_ff @(posedge phase1_clk) begin
        current_late <= pixel_word[59:40];
    end

    always_comb begin
        current_parts = pixel_word[39:20];
        if (phase[4]) begin
            current_parts = pixel_word[19:0];
        end
        if (phase[5]) begin
            current_parts = current_late;
        end
    end

    // facing pairs, phases 3 to 6
    logic [2*EVEN_WIDTH-1:0] even_sums;
    logic [2*ODD_WIDTH-1:0]  odd_sums;
    logic [22:0]             even_power;
    logic [22:0]             odd_power;

    psoct_avg_pair #(
        .SUM_WIDTH(EVEN_WIDTH)
    ) u_pair_even (
        .clk(datapath_clk),
        .slot(phase[6:3]),
        .north_word(history_data[0][59:0]),
        .south_word(history_data[2][59:0]),
        .north_counts(read_mask[0]),
        .south_counts(read_mask[2]),
        .current_parts(current_parts),
        .current_power(current_power),
        .part_sums(even_sums),
        .power(even_power)
    );

    psoct_avg_pair #(
        .SUM_WIDTH(ODD_WIDTH)
    ) u_pair_odd (
        .clk(datapath_clk),
        .slot(phase[6:3]),
        .north_word(history_data[1][59:0]),
        .south_word(history_data[3][59:0]),
        .north_counts(read_mask[1]),
        .south_counts(read_mask[3]),
        .current_parts(20'd0),
        .current_power(22'd0),
        .part_sums(odd_sums),
        .power(odd_power)
    );

    // depths of the line that the windows reach
    logic [3:1] reach;

    always_ff @(posedge datapath_clk) begin
        if (phase[3]) begin
            reach[1] <= pixel_depth >= DEPTH_WIDTH'(1);
            reach[2] <= pixel_depth >= DEPTH_WIDTH'(2);
            reach[3] <= pixel_depth >= DEPTH_WIDTH'(3);
        end
    end

    // line sum and four-depth window, two parts at a time in phases 4 to 6
    // Aoff goes first because the coherent power needs it first.
    logic signed [LINE_WIDTH-1:0] lane_window1 [2];
    logic signed [LINE_WIDTH-1:0] lane_window2 [2];
    logic signed [LINE_WIDTH-1:0] lane_window3 [2];
    logic signed [LINE_WIDTH-1:0] lane_line [2];
    logic signed [TERM_WIDTH-1:0] lane_term [2];
    // Packed, because the words load under different gates and a memory cannot take several
    // write clocks. Every use copies a whole word, so the words need no sign of their own.
    logic [5:0][LINE_WIDTH-1:0] window1;
    logic [5:0][LINE_WIDTH-1:0] window2;
    logic [5:0][LINE_WIDTH-1:0] window3;
    logic [5:0][TERM_WIDTH-1:0] terms;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            lane_window1[lane] = window1[2+lane];
            lane_window2[lane] = window2[2+lane];
            lane_window3[lane] = window3[2+lane];
            if (phase[5]) begin
                lane_window1[lane] = window1[lane];
                lane_window2[lane] = window2[lane];
                lane_window3[lane] = window3[lane];
            end
            if (phase[6]) begin
                lane_window1[lane] = window1[4+lane];
                lane_window2[lane] = window2[4+lane];
                lane_window3[lane] = window3[4+lane];
            end
            lane_line[lane] = signed'(even_sums[EVEN_WIDTH*lane +: EVEN_WIDTH])
                            + signed'(odd_sums[ODD_WIDTH*lane +: ODD_WIDTH]);
            lane_term[lane] = lane_line[lane]
                            + signed'(lane_window1[lane] & {LINE_WIDTH{reach[1]}})
                            + signed'(lane_window2[lane] & {LINE_WIDTH{reach[2]}})
                            + signed'(lane_window3[lane] & {LINE_WIDTH{reach[3]}});
        end
    end

    // part gates, Aoff in phase 4, A00 in phase 5, A11 in phase 6
    logic       phase4_clk;
    logic       phase5_clk;
    logic       phase6_clk;
    logic [5:0] part_clk;

    clock_gate u_phase4_gate (
        .clk(datapath_clk),
        .enable(phase[4]),
        .test_enable(scan_en),
        .gated_clk(phase4_clk)
    );

    clock_gate u_phase5_gate (
        .clk(datapath_clk),
        .enable(phase[5]),
        .test_enable(scan_en),
        .gated_clk(phase5_clk)
    );

    clock_gate u_phase6_gate (
        .clk(datapath_clk),
        .enable(phase[6]),
        .test_enable(scan_en),
        .gated_clk(phase6_clk)
    );

    assign part_clk = {phase6_clk, phase6_clk, phase4_clk, phase4_clk, phase5_clk, phase5_clk};

    for (genvar index = 0; index < 6; index++) begin : g_part
        always_ff @(posedge part_clk[index]) begin
            window1[index] <= lane_line[index % 2];
            window2[index] <= window1[index];
            window3[index] <= window2[index];
            terms[index] <= lane_term[index % 2];
        end
    end

    // flags between the pixel register and the output
    logic [DEPTH_WIDTH-1:0] middle_depth;
    logic       middle_first;
    logic       middle_pad;

    always_ff @(posedge phase4_clk) begin
        middle_depth <= pixel_depth;
        middle_first <= pixel_first;
        middle_pad <= pixel_pad;
    end

    // coherent power, phases 5 to 7, Aoff first as for the current power
    // Outside phases 5 and 6 the select stays on A11, as for the current power.
    logic signed [TERM_WIDTH-1:0] term_operand_i;
    logic signed [TERM_WIDTH-1:0] term_operand_q;
    logic [2*TERM_WIDTH-2:0]      term_square_i;
    logic [2*TERM_WIDTH-2:0]      term_square_q;
    logic [COHERENT_WIDTH-1:0]    coherent;
    logic [COHERENT_WIDTH-1:0]    coherent_base;

    always_comb begin
        term_operand_i = terms[4];
        term_operand_q = terms[5];
        if (phase[5]) begin
            term_operand_i = terms[2];
            term_operand_q = terms[3];
        end
        if (phase[6]) begin
            term_operand_i = terms[0];
            term_operand_q = terms[1];
        end
    end

    assign term_square_i = term_operand_i * term_operand_i;
    assign term_square_q = term_operand_q * term_operand_q;

    always_comb begin
        coherent_base = coherent;
        if (phase[5]) begin
            coherent_base = '0;
        end
        if (phase[6]) begin
            coherent_base = {coherent[COHERENT_WIDTH-2:0], 1'b0};
        end
    end

    always_ff @(posedge datapath_clk) begin
        coherent <= coherent_base + COHERENT_WIDTH'(term_square_i) + COHERENT_WIDTH'(term_square_q);
    end

    // sample power window and divisor 20 W, phase 7
    logic [POWER_WIDTH-1:0]        sample_power;
    logic [POWER_WIDTH-1:0]        power1;
    logic [POWER_WIDTH-1:0]        power2;
    logic [POWER_WIDTH-1:0]        power3;
    logic [WINDOW_POWER_WIDTH-1:0] window_power;
    logic [DIVISOR_WIDTH-1:0]      divisor;

    assign sample_power = even_power + odd_power;
    assign window_power = WINDOW_POWER_WIDTH'(even_power)
                        + WINDOW_POWER_WIDTH'(odd_power)
                        + (power1 & {POWER_WIDTH{reach[1]}})
                        + (power2 & {POWER_WIDTH{reach[2]}})
                        + (power3 & {POWER_WIDTH{reach[3]}});

    logic phase7_clk;

    clock_gate u_phase7_gate (
        .clk(datapath_clk),
        .enable(phase[7]),
        .test_enable(scan_en),
        .gated_clk(phase7_clk)
    );

    always_ff @(posedge phase7_clk) begin
        power1 <= sample_power;
        power2 <= power1;
        power3 <= power2;
        divisor <= {window_power, 4'd0} + {window_power, 2'd0};
    end

    // uniformity, two quotient bits in each of phases 8 to 11
    // F <= 20 W holds for every window (Cauchy-Schwarz over the 20 samples), so the
    // remainder never exceeds the divisor, and F = 20 W gives all ones, which is the
    // saturated 255. W = 0 is the one case the divider cannot give. Each cycle compares
    // 4 r with D, 2 D and 3 D side by side, which keeps one subtraction on the path.
    function automatic logic [DIVISOR_WIDTH+1:0] divide_step(input logic [DIVISOR_WIDTH-1:0] partial,
                                                             input logic [DIVISOR_WIDTH-1:0] denominator);
        logic [DIVISOR_WIDTH+2:0] scaled;
        logic [DIVISOR_WIDTH+2:0] less_one;
        logic [DIVISOR_WIDTH+2:0] less_two;
        logic [DIVISOR_WIDTH+2:0] less_three;
        scaled = {1'b0, partial, 2'b00};
        less_one = scaled - {3'b000, denominator};
        less_two = scaled - {2'b00, denominator, 1'b0};
        less_three = scaled - {3'b000, denominator} - {2'b00, denominator, 1'b0};
        if (!less_three[DIVISOR_WIDTH+2]) begin
            return {2'd3, less_three[DIVISOR_WIDTH-1:0]};
        end
        if (!less_two[DIVISOR_WIDTH+2]) begin
            return {2'd2, less_two[DIVISOR_WIDTH-1:0]};
        end
        if (!less_one[DIVISOR_WIDTH+2]) begin
            return {2'd1, less_one[DIVISOR_WIDTH-1:0]};
        end
        return {2'd0, scaled[DIVISOR_WIDTH-1:0]};
    endfunction

    logic [DIVISOR_WIDTH-1:0] remainder;
    logic [DIVISOR_WIDTH-1:0] divide_input;
    logic [DIVISOR_WIDTH+1:0] divide_result;
    logic [5:0]               quotient;

    assign divide_input = phase[8] ? coherent : remainder;
    assign divide_result = divide_step(divide_input, divisor);

    always_ff @(posedge datapath_clk) begin
        remainder <= divide_result[DIVISOR_WIDTH-1:0];
        quotient <= {quotient[3:0], divide_result[DIVISOR_WIDTH+1:DIVISOR_WIDTH]};
    end

    // uniformity output
    logic phase11_clk;

    clock_gate u_phase11_gate (
        .clk(datapath_clk),
        .enable(phase[11]),
        .test_enable(scan_en),
        .gated_clk(phase11_clk)
    );

    always_ff @(posedge phase11_clk) begin
        avg_uniformity <= (divisor == '0) ? 8'd0 : {quotient, divide_result[DIVISOR_WIDTH+1:DIVISOR_WIDTH]};
    end

    // output, held from phase 8
    logic phase8_clk;

    clock_gate u_phase8_gate (
        .clk(datapath_clk),
        .enable(phase[8]),
        .test_enable(scan_en),
        .gated_clk(phase8_clk)
    );

    always_ff @(posedge phase8_clk) begin
        for (int index = 0; index < 6; index++) begin
            avg_terms[TERM_WIDTH*index +: TERM_WIDTH] <= terms[index];
        end
        avg_first <= middle_first;
        avg_pad <= middle_pad;
        avg_depth <= middle_depth;
    end

    // Pixel spacing and divider range, checked from three edges after the synchronized reset
    // was high, since a random power-up state can hold it high before the pin's reset arrives.
    pixel_spacing : assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n, 3) && sym_valid |-> phase[PIXEL_CYCLES-1:1] == '0);
    coherent_range : assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n, 3) && phase[8] |-> coherent <= divisor);

endmodule
