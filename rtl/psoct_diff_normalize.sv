// Block normalizer of the differential stage: one common shift, round to nearest even, saturate
module psoct_diff_normalize #(
    parameter int COUNT = 8,
    parameter int IN_WIDTH = 32,
    parameter int OUT_WIDTH = 15
) (
    input  logic [COUNT-1:0][IN_WIDTH-1:0]  values,
    output logic [COUNT-1:0][OUT_WIDTH-1:0] normalized
);

    localparam int SHIFT_WIDTH = $clog2(IN_WIDTH - OUT_WIDTH + 2);
    localparam logic [OUT_WIDTH-1:0] LARGEST = {1'b0, {(OUT_WIDTH - 1){1'b1}}};

    // widest member: highest bit that differs from the bit above it in any member
    logic [IN_WIDTH-2:0]    differs;
    logic [SHIFT_WIDTH-1:0] shift;

    always_comb begin
        differs = '0;
        for (int member = 0; member < COUNT; member++) begin
            differs = differs | (values[member][IN_WIDTH-2:0] ^ values[member][IN_WIDTH-1:1]);
        end
        shift = '0;
        for (int bit_index = OUT_WIDTH - 1; bit_index <= IN_WIDTH - 2; bit_index++) begin
            if (differs[bit_index]) begin
                shift = SHIFT_WIDTH'(bit_index - OUT_WIDTH + 2);
            end
        end
    end

    // shift, round and saturate each member
    always_comb begin
        for (int member = 0; member < COUNT; member++) begin
            logic [IN_WIDTH:0]    extended;
            logic [IN_WIDTH:0]    shifted;
            logic [IN_WIDTH:0]    below;
            logic [OUT_WIDTH-1:0] truncated;
            logic                 half;
            logic                 sticky;
            logic                 round_up;

            extended = {values[member], 1'b0};
            shifted = $unsigned($signed(extended) >>> shift);
            below = extended & ~({(IN_WIDTH + 1){1'b1}} << shift);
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
