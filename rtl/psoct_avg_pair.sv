// One facing pair of history memories: part sums and the pair's share of the sample power.
// A memory whose line does not count gives zero operands.
module psoct_avg_pair #(
    parameter int SUM_WIDTH = 11
) (
    input  logic                   clk,
    input  logic [3:0]             slot,
    input  logic [59:0]            north_word,
    input  logic [59:0]            south_word,
    input  logic                   north_counts,
    input  logic                   south_counts,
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

    // part sums, two parts a slot: Soff in slot 0, S00 in slot 1, S11 in slot 2
    // Each sum is read in the next cycle only, so the register runs without an enable.
    // Slot 3 and the cycles between pixels keep S11, so the adders see no change there.
    logic signed [PART_WIDTH-1:0] north_part [2];
    logic signed [PART_WIDTH-1:0] south_part [2];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            north_part[lane] = part(north_word, 4 + lane);
            south_part[lane] = part(south_word, 4 + lane);
            if (slot[0]) begin
                north_part[lane] = part(north_word, 2 + lane);
                south_part[lane] = part(south_word, 2 + lane);
            end
            if (slot[1]) begin
                north_part[lane] = part(north_word, lane);
                south_part[lane] = part(south_word, lane);
            end
            if (!north_counts) begin
                north_part[lane] = '0;
            end
            if (!south_counts) begin
                south_part[lane] = '0;
            end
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

    always_comb begin
        north_operand = '0;
        south_operand = '0;
        off_operand = '0;
        if (slot[0]) begin
            north_operand = part(north_word, 0);
            south_operand = part(south_word, 0);
            off_operand = part(north_word, 2);
        end
        if (slot[1]) begin
            north_operand = part(north_word, 1);
            south_operand = part(south_word, 1);
            off_operand = part(north_word, 3);
        end
        if (slot[2]) begin
            north_operand = part(north_word, 4);
            south_operand = part(south_word, 4);
            off_operand = part(south_word, 2);
        end
        if (slot[3]) begin
            north_operand = part(north_word, 5);
            south_operand = part(south_word, 5);
            off_operand = part(south_word, 3);
        end
        if (!north_counts) begin
            north_operand = '0;
        end
        if (!south_counts) begin
            south_operand = '0;
        end
        if ((slot[0] | slot[1]) & !north_counts) begin
            off_operand = '0;
        end
        if ((slot[2] | slot[3]) & !south_counts) begin
            off_operand = '0;
        end
    end

    logic [SQUARE_WIDTH-1:0] north_square;
    logic [SQUARE_WIDTH-1:0] south_square;
    logic [SQUARE_WIDTH-1:0] off_square;

    assign north_square = north_operand * north_operand;
    assign south_square = south_operand * south_operand;
    assign off_square = off_operand * off_operand;

    // power accumulator
    logic [22:0] power_base;
    logic [22:0] power_extra;

    assign power_base = slot[0] ? '0 : power;
    assign power_extra = slot[1] ? 23'(current_power) : '0;

    // The operands are zero outside the slots, so the sum holds there without an enable.
    always_ff @(posedge clk) begin
        power <= power_base + north_square + south_square + {off_square, 1'b0} + power_extra;
    end

endmodule
