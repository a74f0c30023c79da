// Block normalizer of the differential stage: one common shift, round to nearest even, saturate.
// The shift is found over every value of the block, but only the members given are shifted, so
// that a block can pass through a few members at a time. With hold, the members take a shift
// found earlier instead, which the caller keeps.
module psoct_diff_normalize #(
    parameter int COUNT = 8,
    parameter int MEMBERS = 8,
    parameter int IN_WIDTH = 32,
    parameter int OUT_WIDTH = 15,
    parameter int SHIFT_WIDTH = $clog2(IN_WIDTH - OUT_WIDTH + 2)
) (
    input  logic [COUNT-1:0][IN_WIDTH-1:0]    values,
    input  logic [MEMBERS-1:0][IN_WIDTH-1:0]  members,
    input  logic                              hold,
    input  logic [SHIFT_WIDTH-1:0]            held_shift,
    output logic [SHIFT_WIDTH-1:0]            shift,
    output logic [MEMBERS-1:0][OUT_WIDTH-1:0] normalized
);

    localparam logic [OUT_WIDTH-1:0] LARGEST = {1'b0, {(OUT_WIDTH - 1){1'b1}}};

    // widest value: highest bit that differs from the bit above it in any value
    logic [IN_WIDTH-2:0]    differs;
    logic [SHIFT_WIDTH-1:0] shift_used;

    always_comb begin
        differs = '0;
        for (int value = 0; value < COUNT; value++) begin
            differs = differs | (values[value][IN_WIDTH-2:0] ^ values[value][IN_WIDTH-1:1]);
        end
        shift = '0;
        for (int bit_index = OUT_WIDTH - 1; bit_index <= IN_WIDTH - 2; bit_index++) begin
            if (differs[bit_index]) begin
                shift = SHIFT_WIDTH'(bit_index - OUT_WIDTH + 2);
            end
        end
    end

    assign shift_used = hold ? held_shift : shift;

    // shift, round and saturate each member
    always_comb begin
        for (int member = 0; member < MEMBERS; member++) begin
            logic [IN_WIDTH:0]    extended;
            logic [IN_WIDTH:0]    shifted;
            logic [IN_WIDTH:0]    below;
            logic [OUT_WIDTH-1:0] truncated;
            logic                 half;
            logic                 sticky;
            logic                 round_up;

            extended = {members[member], 1'b0};
            shifted = $unsigned($signed(extended) >>> shift_used);
            below = extended & ~({(IN_WIDTH + 1){1'b1}} << shift_used);
            truncated = shifted[OUT_WIDTH:1];
            half = shifted[0];
            sticky = |below;
            round_up = half & (sticky | truncated[0]);
            if (round_up && truncated == LARGEST) begin
                normalized[member] = LARGEST;
            end else begin
                normalized[member] = truncated + OUT_WIDTH'(round_up);
            end
        end
    end

endmodule
