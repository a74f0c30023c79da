// One facing pair of history memories: part sums and the pair's share of the sample power.
// A memory whose line does not count gives zero operands.
module psoct_avg_pair #(
    parameter int SUM_WIDTH = 11
) (
    input  logic                   clk,
    input  logic [2:0]             next_slot,
    input  logic [59:0]            north_word,
    input  logic [59:0]            south_word,
    input  logic                   next_north_counts,
    input  logic                   next_south_counts,
    input  logic [19:0]            current_parts,
    input  logic [21:0]            current_power,
    output logic [2*SUM_WIDTH-1:0] part_sums,
    output logic [22:0]            power
);

    localparam int PART_WIDTH = 10;
    localparam int POWER_WIDTH = 23;

    function automatic logic [PART_WIDTH-1:0] picked_part(input logic [59:0] word, input int index,
                                                          input logic select);
        return word[PART_WIDTH*index +: PART_WIDTH] & {PART_WIDTH{select}};
    endfunction

    // carry-save step, prefix adder and the power sum
    // Synthesis builds the part sums and the power sum as small ripple adders, which miss the
    // clock once placed behind the long wires of the pair. Both are therefore written out as
    // rows, a carry-save tree and a parallel prefix adder.
    localparam int SQUARE_ROWS = 6;
    localparam int POWER_ROWS = 4 * SQUARE_ROWS + 2;

    function automatic logic [2*POWER_WIDTH-1:0] carry_save(input logic [POWER_WIDTH-1:0] a,
                                                            input logic [POWER_WIDTH-1:0] b,
                                                            input logic [POWER_WIDTH-1:0] c);
        logic [POWER_WIDTH-1:0] carry;
        carry = (a & b) | (a & c) | (b & c);
        return {carry[POWER_WIDTH-2:0], 1'b0, a ^ b ^ c};
    endfunction

    function automatic logic [POWER_WIDTH-1:0] prefix_sum(input logic [POWER_WIDTH-1:0] a,
                                                          input logic [POWER_WIDTH-1:0] b);
        logic [POWER_WIDTH-1:0] carry_generate;
        logic [POWER_WIDTH-1:0] carry_propagate;
        logic [POWER_WIDTH-1:0] next_generate;
        logic [POWER_WIDTH-1:0] next_propagate;
        carry_generate = a & b;
        carry_propagate = a ^ b;
        for (int distance = 1; distance < POWER_WIDTH; distance = 2 * distance) begin
            next_generate = carry_generate;
            next_propagate = carry_propagate;
            for (int index = distance; index < POWER_WIDTH; index++) begin
                next_generate[index] = carry_generate[index]
                                     | (carry_propagate[index] & carry_generate[index-distance]);
                next_propagate[index] = carry_propagate[index] & carry_propagate[index-distance];
            end
            carry_generate = next_generate;
            carry_propagate = next_propagate;
        end
        return a ^ b ^ {carry_generate[POWER_WIDTH-2:0], 1'b0};
    endfunction

    function automatic int tree_levels(input int rows);
        int levels;
        levels = 0;
        while (rows > 2) begin
            rows = rows - rows / 3;
            levels++;
        end
        return levels;
    endfunction

    localparam int POWER_LEVELS = tree_levels(POWER_ROWS);

    // Row k of the square of m holds m[k] 2^2k and m[k] m[j] 2^(k+j+1) for j > k, which
    // covers columns 2k to k+10. Rows whose columns do not overlap share a line, which
    // leaves six lines for the ten rows. The select bits and the data bits come from two
    // copies of the operand register, which halves the load on each.
    function automatic logic [POWER_WIDTH-1:0] square_row(input logic [PART_WIDTH-1:0] select,
                                                          input logic [PART_WIDTH-1:0] data, input int index);
        logic [POWER_WIDTH-1:0] wide;
        wide = POWER_WIDTH'(data);
        return select[index] ? ((wide >> (index + 1)) << (2 * index + 2)) | (POWER_WIDTH'(1) << (2 * index)) : '0;
    endfunction

    function automatic logic [POWER_WIDTH-1:0] power_sum(input logic [POWER_WIDTH-1:0] base,
                                                         input logic [POWER_WIDTH-1:0] extra,
                                                         input logic [PART_WIDTH-1:0] selects [4],
                                                         input logic [PART_WIDTH-1:0] operands [4]);
        logic [POWER_WIDTH-1:0] rows [POWER_ROWS];
        logic [POWER_WIDTH-1:0] next_rows [POWER_ROWS];
        int                     count;
        int                     next_count;
        for (int index = 0; index < 4; index++) begin
            rows[SQUARE_ROWS*index] = square_row(selects[index], operands[index], 0)
                                    | square_row(selects[index], operands[index], 6)
                                    | square_row(selects[index], operands[index], 9);
            rows[SQUARE_ROWS*index+1] = square_row(selects[index], operands[index], 1)
                                      | square_row(selects[index], operands[index], 7);
            rows[SQUARE_ROWS*index+2] = square_row(selects[index], operands[index], 2)
                                      | square_row(selects[index], operands[index], 8);
            rows[SQUARE_ROWS*index+3] = square_row(selects[index], operands[index], 3);
            rows[SQUARE_ROWS*index+4] = square_row(selects[index], operands[index], 4);
            rows[SQUARE_ROWS*index+5] = square_row(selects[index], operands[index], 5);
        end
        rows[4*SQUARE_ROWS] = base;
        rows[4*SQUARE_ROWS+1] = extra;
        count = POWER_ROWS;
        for (int level = 0; level < POWER_LEVELS; level++) begin
            next_count = 0;
            for (int row = 0; row < POWER_ROWS; row++) begin
                next_rows[row] = '0;
            end
            for (int row = 0; row < POWER_ROWS; row++) begin
                if (row % 3 == 2 && row < count) begin
                    {next_rows[next_count+1], next_rows[next_count]} = carry_save(rows[row-2], rows[row-1], rows[row]);
                    next_count += 2;
                end
            end
            for (int row = 0; row < POWER_ROWS; row++) begin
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

    // slot selects
    // Slots 0 to 2 are the first three cycles of the read data. The slot and count bits are
    // decoded one cycle ahead into one-hot selects, one set per multiplexer group, so that
    // each multiplexer starts from a flip-flop of its own. The selects are low outside the slots.
    logic [2:0] north_sum_select;
    logic [2:0] south_sum_select;
    logic [2:0] operand_select [4];
    logic [1:0] power_double;
    logic [1:0] power_hold;
    logic       power_add_current;

    always_ff @(posedge clk) begin
        north_sum_select <= next_slot & {3{next_north_counts}};
        south_sum_select <= next_slot & {3{next_south_counts}};
        operand_select[0] <= next_slot & {3{next_north_counts}};
        operand_select[1] <= next_slot & {3{next_north_counts}};
        operand_select[2] <= next_slot & {3{next_south_counts}};
        operand_select[3] <= next_slot & {3{next_south_counts}};
        power_double <= {2{next_slot[2]}};
        power_hold <= {2{~(next_slot[1] | next_slot[2])}};
        power_add_current <= next_slot[2];
    end

    // part sums, two parts a slot: Soff in slot 0, S00 in slot 1, S11 in slot 2
    // Each sum is read in the next cycle only, so the register runs without an enable.
    logic signed [PART_WIDTH-1:0] north_part [2];
    logic signed [PART_WIDTH-1:0] south_part [2];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            north_part[lane] = picked_part(north_word, 2 + lane, north_sum_select[0])
                             | picked_part(north_word, lane, north_sum_select[1])
                             | picked_part(north_word, 4 + lane, north_sum_select[2]);
            south_part[lane] = picked_part(south_word, 2 + lane, south_sum_select[0])
                             | picked_part(south_word, lane, south_sum_select[1])
                             | picked_part(south_word, 4 + lane, south_sum_select[2]);
        end
    end

    logic [2*POWER_WIDTH-1:0] part_rows [2];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            part_rows[lane] = carry_save(POWER_WIDTH'(north_part[lane]), POWER_WIDTH'(south_part[lane]),
                                         POWER_WIDTH'(signed'(current_parts[PART_WIDTH*lane +: PART_WIDTH])));
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            part_sums[SUM_WIDTH*lane +: SUM_WIDTH] <= SUM_WIDTH'(prefix_sum(part_rows[lane][POWER_WIDTH-1:0],
                                                                            part_rows[lane][2*POWER_WIDTH-1:POWER_WIDTH]));
        end
    end

    // squarer operands
    // Four squarers take the I and Q parts of both words, loaded from the read data in
    // slots 0 to 2 and squared one cycle later, so that the memory wires end at a register.
    // The register holds the magnitude of the part, which leaves the squarers unsigned.
    // The Soff parts go first and the sum is doubled in the next slot, which gives them their
    // weight of two. Outside the slots the operands are zero.
    function automatic logic [PART_WIDTH-1:0] magnitude(input logic [PART_WIDTH-1:0] value);
        return value[PART_WIDTH-1] ? -value : value;
    endfunction

    logic [PART_WIDTH-1:0] next_operand [4];
    logic [PART_WIDTH-1:0] operand [4];
    logic [PART_WIDTH-1:0] operand_copy [4];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            next_operand[lane] = magnitude(picked_part(north_word, 2 + lane, operand_select[lane][0])
                                           | picked_part(north_word, lane, operand_select[lane][1])
                                           | picked_part(north_word, 4 + lane, operand_select[lane][2]));
            next_operand[2+lane] = magnitude(picked_part(south_word, 2 + lane, operand_select[2+lane][0])
                                             | picked_part(south_word, lane, operand_select[2+lane][1])
                                             | picked_part(south_word, 4 + lane, operand_select[2+lane][2]));
        end
    end

    always_ff @(posedge clk) begin
        operand <= next_operand;
        operand_copy <= next_operand;
    end

    // power accumulator, cleared with the Soff squares, doubled with the S00 squares and the
    // current power, and held once the S11 squares are in
    logic [POWER_WIDTH-1:0] power_base;
    logic [POWER_WIDTH-1:0] power_extra;

    always_comb begin
        for (int index = 0; index < POWER_WIDTH; index++) begin
            power_base[index] = (power[index] & power_hold[index % 2])
                              | ((index > 0 ? power[index-1] : 1'b0) & power_double[index % 2]);
        end
    end

    assign power_extra = power_add_current ? POWER_WIDTH'(current_power) : '0;

    always_ff @(posedge clk) begin
        power <= power_sum(power_base, power_extra, operand_copy, operand);
    end

endmodule
