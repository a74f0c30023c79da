// Averaging network. Each pixel reads the four history memories at its depth and
// adds the current S word and every history line that counts into the line sum L,
// then L over the last four depths of the line into the averaged term A. The squared
// norms of the twenty samples give the window power W and those of A the coherent
// power F, and a restoring divider turns them into the uniformity U. The current word
// is written over the oldest line one cycle after the read, and every pixel leaves
// exactly 12 cycles after it arrived.
module psoct_avg #(
    parameter int PIXEL_CYCLES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sym_valid,
    input  logic        sym_first,
    input  logic        sym_pad,
    input  logic [8:0]  sym_depth,
    input  logic [59:0] sym_word,
    input  logic        line_restart,

    output logic        avg_valid,
    output logic        avg_first,
    output logic        avg_pad,
    output logic [8:0]  avg_depth,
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
    localparam int COHERENT_WIDTH = 30;
    localparam int DIVISOR_WIDTH = 30;

    function automatic logic signed [PART_WIDTH-1:0] part(input logic [59:0] word, input int index);
        return word[PART_WIDTH*index +: PART_WIDTH];
    endfunction

    function automatic logic [PART_WIDTH-1:0] picked_part(input logic [59:0] word, input int index,
                                                          input logic select);
        return part(word, index) & {PART_WIDTH{select}};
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
    logic [8:0]  pixel_depth;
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
    assign line_complete = sym_valid & ~sym_pad & (sym_depth == 9'd511);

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
    // The pairs fold the next value of the copy into their registered selects.
    logic [3:0] read_mask;
    logic [3:0] next_mask;

    assign next_mask = phase[2] ? line_snapshot : read_mask;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_mask <= '0;
        end else begin
            read_mask <= next_mask;
        end
    end

    // operand selects
    // The phase bits fan out across the whole datapath, so each operand group takes a one-hot
    // copy of its phases, registered one cycle ahead, and its multiplexer starts from a
    // flip-flop. The copies run on datapath_clk without a reset. After the first edge of a
    // pixel they equal the phases, and an accumulator that a stale copy disturbs before
    // that edge is cleared in its first phase anyway.
    logic [5:3] parts_select;
    logic       current_hold;
    logic       current_double;
    logic [6:4] window_select [2];
    logic       coherent_hold;
    logic       coherent_double;
    logic [2:0] divide_start;

    always_ff @(posedge datapath_clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            window_select[lane] <= phase[5:3];
        end
        parts_select <= phase[4:2];
        current_hold <= ~(sym_valid | phase[1]);
        current_double <= phase[1];
        coherent_hold <= ~(phase[4] | phase[5]);
        coherent_double <= phase[5];
        divide_start <= {3{phase[7]}};
    end

    // history memories, read in phase 1 and written in phase 2, read data held in phases 3 to 6
    logic       pixel_writes;
    logic [3:0] write_select;
    logic [3:0] memory_enable;
    logic       memory_write;

    assign pixel_writes = phase[1] & ~pixel_pad;
    assign write_select = 4'b0001 << write_slot;

    always_ff @(posedge clk) begin
        memory_enable <= {4{rst_n}} & ({4{sym_valid}} | ({4{pixel_writes}} & write_select));
        memory_write <= rst_n & pixel_writes;
    end

    logic [63:0] history_data [4];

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

    // current sample power, phases 1 to 3
    // The Soff parts go first and the sum is doubled in phase 2, which gives them their
    // weight of two without a shift behind the squarers. The sum is read in phase 4 only,
    // so it runs on without an enable.
    // The squarers take their parts from a register of their own, loaded a cycle ahead, because
    // the pixel register drives the four memories and sits far from the squarers. The register
    // holds zero outside phases 1 to 3.
    logic [19:0]                  current_operands;
    logic signed [PART_WIDTH-1:0] current_operand_i;
    logic signed [PART_WIDTH-1:0] current_operand_q;
    logic [2*PART_WIDTH-2:0]      current_square_i;
    logic [2*PART_WIDTH-2:0]      current_square_q;
    logic [21:0]                  current_power;
    logic [21:0]                  current_base;

    always_ff @(posedge datapath_clk) begin
        current_operands <= (sym_word[39:20] & {20{sym_valid}})
                          | (pixel_word[19:0] & {20{phase[1]}})
                          | (pixel_word[59:40] & {20{phase[2]}});
    end

    assign current_operand_i = current_operands[PART_WIDTH-1:0];
    assign current_operand_q = current_operands[2*PART_WIDTH-1:PART_WIDTH];

    assign current_square_i = current_operand_i * current_operand_i;
    assign current_square_q = current_operand_q * current_operand_q;

    assign current_base = (current_power & {22{current_hold}})
                        | ({current_power[20:0], 1'b0} & {22{current_double}});

    always_ff @(posedge datapath_clk) begin
        current_power <= current_base + current_square_i + current_square_q;
    end

    // current parts for the even pair's sums, phases 3 to 5
    // The pixel register is reloaded after phase 4, so S11 is kept one cycle longer.
    logic [19:0] current_late;
    logic [19:0] current_parts;

    always_ff @(posedge datapath_clk) begin
        current_late <= pixel_word[59:40];
    end

    assign current_parts = (pixel_word[39:20] & {20{parts_select[3]}})
                         | (pixel_word[19:0] & {20{parts_select[4]}})
                         | (current_late & {20{parts_select[5]}});

    // facing pairs, phases 3 to 6
    logic [2*EVEN_WIDTH-1:0] even_sums;
    logic [2*ODD_WIDTH-1:0]  odd_sums;
    logic [22:0]             even_power;
    logic [22:0]             odd_power;

    psoct_avg_pair #(
        .SUM_WIDTH(EVEN_WIDTH)
    ) u_pair_even (
        .clk(datapath_clk),
        .next_slot(phase[4:2]),
        .north_word(history_data[0][59:0]),
        .south_word(history_data[2][59:0]),
        .next_north_counts(next_mask[0]),
        .next_south_counts(next_mask[2]),
        .current_parts(current_parts),
        .current_power(current_power),
        .part_sums(even_sums),
        .power(even_power)
    );

    psoct_avg_pair #(
        .SUM_WIDTH(ODD_WIDTH)
    ) u_pair_odd (
        .clk(datapath_clk),
        .next_slot(phase[4:2]),
        .north_word(history_data[1][59:0]),
        .south_word(history_data[3][59:0]),
        .next_north_counts(next_mask[1]),
        .next_south_counts(next_mask[3]),
        .current_parts(20'd0),
        .current_power(22'd0),
        .part_sums(odd_sums),
        .power(odd_power)
    );

    // depths of the line that the windows reach
    logic [3:1] reach;

    always_ff @(posedge datapath_clk) begin
        if (phase[3]) begin
            reach[1] <= pixel_depth >= 9'd1;
            reach[2] <= pixel_depth >= 9'd2;
            reach[3] <= pixel_depth >= 9'd3;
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
            lane_window1[lane] = (window1[2+lane] & {LINE_WIDTH{window_select[lane][4]}})
                               | (window1[lane] & {LINE_WIDTH{window_select[lane][5]}})
                               | (window1[4+lane] & {LINE_WIDTH{window_select[lane][6]}});
            lane_window2[lane] = (window2[2+lane] & {LINE_WIDTH{window_select[lane][4]}})
                               | (window2[lane] & {LINE_WIDTH{window_select[lane][5]}})
                               | (window2[4+lane] & {LINE_WIDTH{window_select[lane][6]}});
            lane_window3[lane] = (window3[2+lane] & {LINE_WIDTH{window_select[lane][4]}})
                               | (window3[lane] & {LINE_WIDTH{window_select[lane][5]}})
                               | (window3[4+lane] & {LINE_WIDTH{window_select[lane][6]}});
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
    logic [8:0] middle_depth;
    logic       middle_first;
    logic       middle_pad;

    always_ff @(posedge phase4_clk) begin
        middle_depth <= pixel_depth;
        middle_first <= pixel_first;
        middle_pad <= pixel_pad;
    end

    // carry-save step, prefix adder and the squares of the coherent power
    // Synthesis builds the final adder of a wide sum or sum of squares as a ripple adder,
    // which misses the clock once placed. These sums are therefore written out as rows of
    // partial products, a carry-save tree and a parallel prefix adder.
    function automatic logic [2*DIVISOR_WIDTH-1:0] carry_save(input logic [DIVISOR_WIDTH-1:0] a,
                                                              input logic [DIVISOR_WIDTH-1:0] b,
                                                              input logic [DIVISOR_WIDTH-1:0] c);
        logic [DIVISOR_WIDTH-1:0] carry;
        carry = (a & b) | (a & c) | (b & c);
        return {carry[DIVISOR_WIDTH-2:0], 1'b0, a ^ b ^ c};
    endfunction

    function automatic logic [DIVISOR_WIDTH-1:0] prefix_sum(input logic [DIVISOR_WIDTH-1:0] a,
                                                            input logic [DIVISOR_WIDTH-1:0] b);
        logic [DIVISOR_WIDTH-1:0] carry_generate;
        logic [DIVISOR_WIDTH-1:0] carry_propagate;
        logic [DIVISOR_WIDTH-1:0] next_generate;
        logic [DIVISOR_WIDTH-1:0] next_propagate;
        carry_generate = a & b;
        carry_propagate = a ^ b;
        for (int distance = 1; distance < DIVISOR_WIDTH; distance = 2 * distance) begin
            next_generate = carry_generate;
            next_propagate = carry_propagate;
            for (int index = distance; index < DIVISOR_WIDTH; index++) begin
                next_generate[index] = carry_generate[index]
                                     | (carry_propagate[index] & carry_generate[index-distance]);
                next_propagate[index] = carry_propagate[index] & carry_propagate[index-distance];
            end
            carry_generate = next_generate;
            carry_propagate = next_propagate;
        end
        return a ^ b ^ {carry_generate[DIVISOR_WIDTH-2:0], 1'b0};
    endfunction

    // A signed square x * x with x = u - s 2^n is u^2 + ~(s u) 2^(n+1) + s 2^2n plus the
    // constant 2^(n+1) - 2^(2n+1), here taken modulo 2^30. Row k of u^2 holds u[k] 2^2k and
    // u[k] u[j] 2^(k+j+1) for j > k, which covers columns 2k to k+14, and rows whose columns
    // do not overlap share a line. Each squarer reads its select bits and its data bits from
    // two copies of the operand register, which halves the load on each.
    localparam int SQUARE_ROWS = 9;
    localparam int COHERENT_ROWS = 2 * SQUARE_ROWS + 2;

    function automatic int tree_levels(input int rows);
        int levels;
        levels = 0;
        while (rows > 2) begin
            rows = rows - rows / 3;
            levels++;
        end
        return levels;
    endfunction

    localparam int COHERENT_LEVELS = tree_levels(COHERENT_ROWS);

    function automatic logic [COHERENT_WIDTH-1:0] square_row(input logic [TERM_WIDTH-1:0] select,
                                                             input logic [TERM_WIDTH-1:0] data,
                                                             input int index);
        logic [COHERENT_WIDTH-1:0] low;
        low = COHERENT_WIDTH'(data[TERM_WIDTH-2:0]);
        return select[index] ? ((low >> (index + 1)) << (2 * index + 2)) | (COHERENT_WIDTH'(1) << (2 * index)) : '0;
    endfunction

    function automatic void square_rows(input logic [TERM_WIDTH-1:0] select, input logic [TERM_WIDTH-1:0] data,
                                        input int first, inout logic [COHERENT_WIDTH-1:0] rows [COHERENT_ROWS]);
        logic [TERM_WIDTH-2:0] inverted;
        inverted = ~(data[TERM_WIDTH-2:0] & {(TERM_WIDTH-1){data[TERM_WIDTH-1]}});
        rows[first] = square_row(select, data, 0) | square_row(select, data, 8) | square_row(select, data, 12);
        rows[first+1] = square_row(select, data, 1) | square_row(select, data, 9) | square_row(select, data, 13);
        rows[first+2] = square_row(select, data, 2) | square_row(select, data, 10);
        rows[first+3] = square_row(select, data, 3) | square_row(select, data, 11);
        rows[first+4] = square_row(select, data, 4) | (COHERENT_WIDTH'(select[TERM_WIDTH-1]) << (2 * TERM_WIDTH - 2));
        rows[first+5] = square_row(select, data, 5);
        rows[first+6] = square_row(select, data, 6);
        rows[first+7] = square_row(select, data, 7);
        rows[first+8] = COHERENT_WIDTH'(inverted) << TERM_WIDTH;
    endfunction

    function automatic logic [COHERENT_WIDTH-1:0] coherent_sum(input logic [COHERENT_WIDTH-1:0] base,
                                                               input logic [TERM_WIDTH-1:0] first_select,
                                                               input logic [TERM_WIDTH-1:0] first_data,
                                                               input logic [TERM_WIDTH-1:0] second_select,
                                                               input logic [TERM_WIDTH-1:0] second_data);
        logic [COHERENT_WIDTH-1:0] rows [COHERENT_ROWS];
        logic [COHERENT_WIDTH-1:0] next_rows [COHERENT_ROWS];
        int                        count;
        int                        next_count;
        square_rows(first_select, first_data, 0, rows);
        square_rows(second_select, second_data, SQUARE_ROWS, rows);
        rows[2*SQUARE_ROWS] = base;
        rows[2*SQUARE_ROWS+1] = 2 * ((COHERENT_WIDTH'(1) << TERM_WIDTH) - (COHERENT_WIDTH'(1) << (2 * TERM_WIDTH - 1)));
        count = COHERENT_ROWS;
        for (int level = 0; level < COHERENT_LEVELS; level++) begin
            next_count = 0;
            for (int row = 0; row < COHERENT_ROWS; row++) begin
                next_rows[row] = '0;
            end
            for (int row = 0; row < COHERENT_ROWS; row++) begin
                if (row % 3 == 2 && row < count) begin
                    {next_rows[next_count+1], next_rows[next_count]} = carry_save(rows[row-2], rows[row-1], rows[row]);
                    next_count += 2;
                end
            end
            for (int row = 0; row < COHERENT_ROWS; row++) begin
                if (row >= count - count % 3 && row < count) begin
                    next_rows[next_count] = rows[row];
                    next_count++;
                end
            end
            rows = next_rows;
            count = next_count;
        end
        return prefix_sum(rows[0], rows[1]);
    endfunction

    // coherent power, phases 5 to 7, Aoff first as for the current power
    // The squarers take each new pair of A from a copy of its own, loaded at every edge from the
    // lanes, instead of picking it out of the six registers of A.
    logic [TERM_WIDTH-1:0]        term_operand_i;
    logic [TERM_WIDTH-1:0]        term_operand_q;
    logic [TERM_WIDTH-1:0]        term_copy_i;
    logic [TERM_WIDTH-1:0]        term_copy_q;
    logic [COHERENT_WIDTH-1:0]    coherent;
    logic [COHERENT_WIDTH-1:0]    coherent_base;

    always_ff @(posedge datapath_clk) begin
        term_operand_i <= lane_term[0];
        term_operand_q <= lane_term[1];
        term_copy_i <= lane_term[0];
        term_copy_q <= lane_term[1];
    end

    assign coherent_base = (coherent & {COHERENT_WIDTH{coherent_hold}})
                         | ({coherent[COHERENT_WIDTH-2:0], 1'b0} & {COHERENT_WIDTH{coherent_double}});

    always_ff @(posedge datapath_clk) begin
        coherent <= coherent_sum(coherent_base, term_copy_i, term_operand_i, term_copy_q, term_operand_q);
    end

    // sample power window and divisor 20 W, phases 5 and 7
    // The three earlier depths enter D in phase 5 already, once the previous pixel has
    // shifted the window in its phase 7 and this pixel has set the reach bits. The powers
    // of the five samples stay below 2^24 and W below 2^26, so neither sum wraps and the
    // split gives D exactly as one sum would.
    logic [POWER_WIDTH-1:0]        sample_power;
    logic [POWER_WIDTH-1:0]        power1;
    logic [POWER_WIDTH-1:0]        power2;
    logic [POWER_WIDTH-1:0]        power3;
    logic [DIVISOR_WIDTH-1:0]      history_divisor;
    logic [DIVISOR_WIDTH-1:0]      window_divisor;
    logic [DIVISOR_WIDTH-1:0]      divisor;

    logic [2*DIVISOR_WIDTH-1:0] history_level1;
    logic [2*DIVISOR_WIDTH-1:0] history_level2;
    logic [2*DIVISOR_WIDTH-1:0] history_level3;
    logic [DIVISOR_WIDTH-1:0]   history_sum;
    logic [DIVISOR_WIDTH-1:0]   history_carry;

    assign history_level1 = carry_save(DIVISOR_WIDTH'(power1 & {POWER_WIDTH{reach[1]}}),
                                       DIVISOR_WIDTH'(power2 & {POWER_WIDTH{reach[2]}}),
                                       DIVISOR_WIDTH'(power3 & {POWER_WIDTH{reach[3]}}));
    assign history_sum = history_level1[DIVISOR_WIDTH-1:0];
    assign history_carry = history_level1[2*DIVISOR_WIDTH-1:DIVISOR_WIDTH];
    assign history_level2 = carry_save(history_sum << 4, history_sum << 2, history_carry << 4);
    assign history_level3 = carry_save(history_level2[DIVISOR_WIDTH-1:0],
                                       history_level2[2*DIVISOR_WIDTH-1:DIVISOR_WIDTH], history_carry << 2);

    always_ff @(posedge phase5_clk) begin
        history_divisor <= prefix_sum(history_level3[DIVISOR_WIDTH-1:0],
                                      history_level3[2*DIVISOR_WIDTH-1:DIVISOR_WIDTH]);
    end

    logic [2*DIVISOR_WIDTH-1:0] divisor_level1;
    logic [2*DIVISOR_WIDTH-1:0] divisor_level2;
    logic [2*DIVISOR_WIDTH-1:0] divisor_level3;

    assign divisor_level1 = carry_save({even_power, 4'd0}, {even_power, 2'd0}, {odd_power, 4'd0});
    assign divisor_level2 = carry_save(divisor_level1[DIVISOR_WIDTH-1:0], divisor_level1[2*DIVISOR_WIDTH-1:DIVISOR_WIDTH],
                                       {odd_power, 2'd0});
    assign divisor_level3 = carry_save(divisor_level2[DIVISOR_WIDTH-1:0], divisor_level2[2*DIVISOR_WIDTH-1:DIVISOR_WIDTH],
                                       history_divisor);
    assign window_divisor = prefix_sum(divisor_level3[DIVISOR_WIDTH-1:0],
                                       divisor_level3[2*DIVISOR_WIDTH-1:DIVISOR_WIDTH]);

    assign sample_power = even_power + odd_power;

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
        divisor <= window_divisor;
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

    always_comb begin
        for (int index = 0; index < DIVISOR_WIDTH; index++) begin
            divide_input[index] = divide_start[index / 10] ? coherent[index] : remainder[index];
        end
    end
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
