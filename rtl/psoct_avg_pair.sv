// One facing pair of history memories: part sums and the pair's share of the sample power.
// A memory whose line does not count gives zero operands.
module psoct_avg_pair #(
    parameter int SUM_WIDTH = 11
) (
    input  logic                   clk,
    input  logic [3:0]             next_slot,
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
    localparam int SQUARE_WIDTH = 2 * PART_WIDTH - 1;

    function automatic logic signed [PART_WIDTH-1:0] part(input logic [59:0] word, input int index);
        return word[PART_WIDTH*index +: PART_WIDTH];
    endfunction

    function automatic logic [PART_WIDTH-1:0] picked_part(input logic [59:0] word, input int index,
                                                          input logic select);
        return part(word, index) & {PART_WIDTH{select}};
    endfunction

    // slot selects
    // The slot and count bits are decoded one cycle ahead into one-hot selects, one set per
    // operand group, so that the operand multiplexers start from a flip-flop of their own.
    // All selects are low outside the slots.
    logic [2:0] north_sum_select;
    logic [2:0] south_sum_select;
    logic [3:0] north_select;
    logic [3:0] south_select;
    logic [3:0] off_select;
    logic       power_clear;
    logic       power_add_current;

    always_ff @(posedge clk) begin
        north_sum_select <= next_slot[2:0] & {3{next_north_counts}};
        south_sum_select <= next_slot[2:0] & {3{next_south_counts}};
        north_select <= next_slot & {4{next_north_counts}};
        south_select <= next_slot & {4{next_south_counts}};
        off_select <= next_slot & {{2{next_south_counts}}, {2{next_north_counts}}};
        power_clear <= next_slot[0];
        power_add_current <= next_slot[1];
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

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            part_sums[SUM_WIDTH*lane +: SUM_WIDTH] <= north_part[lane]
                                                   + south_part[lane]
                                                   + signed'(current_parts[PART_WIDTH*lane +: PART_WIDTH]);
        end
    end

    // squarer operands by slot
    // The diagonal squarers take S00.I, S00.Q, S11.I and S11.Q of their own word. The
    // off-diagonal squarer takes both words' Soff parts, which count twice.
    logic signed [PART_WIDTH-1:0] north_operand;
    logic signed [PART_WIDTH-1:0] south_operand;
    logic signed [PART_WIDTH-1:0] off_operand;

    assign north_operand = picked_part(north_word, 0, north_select[0])
                         | picked_part(north_word, 1, north_select[1])
                         | picked_part(north_word, 4, north_select[2])
                         | picked_part(north_word, 5, north_select[3]);
    assign south_operand = picked_part(south_word, 0, south_select[0])
                         | picked_part(south_word, 1, south_select[1])
                         | picked_part(south_word, 4, south_select[2])
                         | picked_part(south_word, 5, south_select[3]);
    assign off_operand = picked_part(north_word, 2, off_select[0])
                       | picked_part(north_word, 3, off_select[1])
                       | picked_part(south_word, 2, off_select[2])
                       | picked_part(south_word, 3, off_select[3]);

    logic [SQUARE_WIDTH-1:0] north_square;
    logic [SQUARE_WIDTH-1:0] south_square;
    logic [SQUARE_WIDTH-1:0] off_square;

    assign north_square = north_operand * north_operand;
    assign south_square = south_operand * south_operand;
    assign off_square = off_operand * off_operand;

    // power accumulator
    logic [22:0] power_base;
    logic [22:0] power_extra;

    assign power_base = power_clear ? '0 : power;
    assign power_extra = power_add_current ? 23'(current_power) : '0;

    // The operands are zero outside the slots, so the sum holds there without an enable.
    always_ff @(posedge clk) begin
        power <= power_base + north_square + south_square + {off_square, 1'b0} + power_extra;
    end

endmodule
