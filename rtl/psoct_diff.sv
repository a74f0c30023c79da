// Differential stage: local round-trip matrix between depths z-4 and z, and its retardation and axis.
// We keep A of the last four pixels of the line and form the Pauli components of
// A(z) adj(A(z-4)) with seven multipliers over four slots, then r0 and v with two more, and run
// three vectoring CORDICs at two iterations per cycle. Each shared resource holds a pixel for at
// most four consecutive cycles, so pixels may arrive at any spacing of four cycles or more.
module psoct_diff #(
    parameter int PIXEL_CYCLES = 4,
    parameter int LINE_DEPTHS = 512,
    localparam int DEPTH_WIDTH = $clog2(LINE_DEPTHS)
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        avg_valid,
    input  logic        avg_first,
    input  logic        avg_pad,
    input  logic [DEPTH_WIDTH-1:0] avg_depth,
    input  logic [89:0] avg_terms,
    input  logic [7:0]  avg_uniformity,
    output logic        loc_valid,
    output logic        loc_first,
    output logic        loc_pad,
    output logic [DEPTH_WIDTH-1:0] loc_depth,
    output logic [11:0] loc_retardation,
    output logic [35:0] loc_axis,
    output logic [7:0]  loc_uniformity
);

    // offsets from the input strobe
    localparam int MULTIPLY = 1;
    localparam int ACCUMULATE = 2;
    localparam int NORMALIZE = 6;
    localparam int PRODUCT = 7;
    localparam int FIRST_LOAD = 12;
    localparam int SECOND_LOAD = 20;
    localparam int THIRD_LOAD = 28;
    localparam int OUTPUT = 36;
    localparam int FLAG_COPIES = OUTPUT / 4 - 1;
    localparam int FLAG_WIDTH = DEPTH_WIDTH + 10;

    localparam logic signed [15:0] CORDIC_UNIT = 16'sd9949;
    localparam logic signed [15:0] CORDIC_GAIN_INVERSE = 16'sd19898;

    // valid pipeline, stage[k] holds the pixel k cycles after its strobe
    logic [OUTPUT:1] stage;
    logic            gate_enable;
    logic            gated_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[OUTPUT-1:1], avg_valid};
        end
    end

    assign gate_enable = avg_valid | (|stage);

    // CORDIC steps, registered so that no decode lies on the iteration paths
    logic [1:0] first_step;
    logic [1:0] first_late_step;
    logic [1:0] second_step;
    logic [1:0] second_late_step;
    logic [1:0] third_step;
    logic [1:0] third_late_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_step <= '0;
            first_late_step <= '0;
            second_step <= '0;
            second_late_step <= '0;
            third_step <= '0;
            third_late_step <= '0;
        end else begin
            first_step <= {stage[FIRST_LOAD + 2] | stage[FIRST_LOAD + 3], stage[FIRST_LOAD + 1] | stage[FIRST_LOAD + 3]};
            first_late_step <= {stage[FIRST_LOAD + 6], stage[FIRST_LOAD + 5]};
            second_step <= {stage[SECOND_LOAD + 2] | stage[SECOND_LOAD + 3], stage[SECOND_LOAD + 1] | stage[SECOND_LOAD + 3]};
            second_late_step <= {stage[SECOND_LOAD + 6], stage[SECOND_LOAD + 5]};
            third_step <= {stage[THIRD_LOAD + 2] | stage[THIRD_LOAD + 3], stage[THIRD_LOAD + 1] | stage[THIRD_LOAD + 3]};
            third_late_step <= {stage[THIRD_LOAD + 6], stage[THIRD_LOAD + 5]};
        end
    end

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // input capture
    // avg_valid comes straight from a register of the averaging stage, so it can enable a gate
    // like the valid pipeline does.
    logic        capture_clk;
    logic [89:0] current;
    logic [89:0] history [4];

    clock_gate u_capture_gate (
        .clk(gated_clk),
        .enable(avg_valid),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    // depth history of the line
    always_ff @(posedge capture_clk) begin
        current <= avg_terms;
        history[0] <= current;
        history[1] <= history[0];
        history[2] <= history[1];
        history[3] <= history[2];
    end

    function automatic logic signed [14:0] term(input logic [89:0] word, input int index);
        term = word[15 * index +: 15];
    endfunction

    // matrix products, slot 0 to 3: xI yI, xQ yQ, xI yQ, xQ yI
    logic [2:0]         x_quadrature;
    logic [2:0]         y_quadrature;
    logic signed [14:0] a_now;
    logic signed [14:0] b_now;
    logic signed [14:0] d_now;
    logic signed [14:0] a_before;
    logic signed [14:0] b_before;
    logic signed [14:0] d_before;
    logic signed [29:0] product [7];
    logic signed [30:0] sum_t0;
    logic signed [30:0] sum_t3;
    logic signed [30:0] sum_upper;
    logic signed [30:0] sum_lower;

    // operand selects
    // They are decoded from the valid pipeline a cycle ahead, one copy for each pair of operands,
    // because a decode of the pipeline fanned out to 90 multiplexers was the latest path of the
    // stage. They stay on clk with the pipeline, since the gated clock would start them late.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_quadrature <= '0;
            y_quadrature <= '0;
        end else begin
            x_quadrature <= {3{stage[MULTIPLY] | stage[MULTIPLY + 2]}};
            y_quadrature <= {3{stage[MULTIPLY] | stage[MULTIPLY + 1]}};
        end
    end

    assign a_now = term(current, {31'd0, x_quadrature[0]});
    assign b_now = term(current, 2 + {31'd0, x_quadrature[1]});
    assign d_now = term(current, 4 + {31'd0, x_quadrature[2]});
    assign a_before = term(history[3], {31'd0, y_quadrature[0]});
    assign b_before = term(history[3], 2 + {31'd0, y_quadrature[1]});
    assign d_before = term(history[3], 4 + {31'd0, y_quadrature[2]});

    assign product[0] = a_now * d_before;
    assign product[1] = d_now * a_before;
    assign product[2] = b_now * b_before;
    assign product[3] = b_now * a_before;
    assign product[4] = a_now * b_before;
    assign product[5] = b_now * d_before;
    assign product[6] = d_now * b_before;

    always_ff @(posedge gated_clk) begin
        sum_t0 <= 31'(product[0]) + 31'(product[1]) - (31'(product[2]) <<< 1);
        sum_t3 <= 31'(product[0]) - 31'(product[1]);
        sum_upper <= 31'(product[3]) - 31'(product[4]);
        sum_lower <= 31'(product[5]) - 31'(product[6]);
    end

    // accumulation: slots 0 and 1 give the I parts, slots 2 and 3 the Q parts (t2 the other way round)
    logic [1:0]         accumulate_slot;
    logic               restart;
    logic               negate;
    logic               negate_t2;
    logic signed [31:0] addend [4];
    logic signed [31:0] in_phase [4];
    logic signed [31:0] quadrature [4];
    logic signed [31:0] base [4];

    assign accumulate_slot[1] = stage[ACCUMULATE + 2] | stage[ACCUMULATE + 3];
    assign accumulate_slot[0] = stage[ACCUMULATE + 1] | stage[ACCUMULATE + 3];
    assign restart = ~accumulate_slot[0];
    assign negate = accumulate_slot == 2'd1;
    assign negate_t2 = accumulate_slot != 2'd0;

    always_comb begin
        addend[0] = negate ? -32'(sum_t0) : 32'(sum_t0);
        addend[1] = negate ? -(32'(sum_upper) + 32'(sum_lower)) : 32'(sum_upper) + 32'(sum_lower);
        addend[2] = negate_t2 ? -(32'(sum_upper) - 32'(sum_lower)) : 32'(sum_upper) - 32'(sum_lower);
        addend[3] = negate ? -32'(sum_t3) : 32'(sum_t3);
        for (int tree = 0; tree < 4; tree++) begin
            if (restart) begin
                base[tree] = '0;
            end else if (accumulate_slot[1]) begin
                base[tree] = quadrature[tree];
            end else begin
                base[tree] = in_phase[tree];
            end
        end
    end

    // I bank
    logic in_phase_clk;

    clock_gate u_in_phase_gate (
        .clk(gated_clk),
        .enable(|stage[ACCUMULATE + 1:ACCUMULATE]),
        .test_enable(scan_en),
        .gated_clk(in_phase_clk)
    );

    always_ff @(posedge in_phase_clk) begin
        for (int tree = 0; tree < 4; tree++) begin
            in_phase[tree] <= base[tree] + addend[tree];
        end
    end

    // Q bank
    logic quadrature_clk;

    clock_gate u_quadrature_gate (
        .clk(gated_clk),
        .enable(|stage[ACCUMULATE + 3:ACCUMULATE + 2]),
        .test_enable(scan_en),
        .gated_clk(quadrature_clk)
    );

    always_ff @(posedge quadrature_clk) begin
        for (int tree = 0; tree < 4; tree++) begin
            quadrature[tree] <= base[tree] + addend[tree];
        end
    end

    // first block normalization
    // The I bank holds t0.I t1.I t2.Q t3.I and is rewritten by the next pixel after this cycle, so
    // those four are normalized at once with t0.Q and t1.Q, and t2.I and t3.Q follow a cycle later.
    logic [7:0][31:0] components;
    logic [5:0][31:0] first_members;
    logic [4:0]       first_shift_found;
    logic [4:0]       first_shift;
    logic [5:0][14:0] first_normalized;
    logic [7:0][14:0] normalized;

    assign components = {
        quadrature[3], in_phase[3],
        in_phase[2], quadrature[2],
        quadrature[1], in_phase[1],
        quadrature[0], in_phase[0]
    };

    assign first_members[3:0] = components[3:0];
    assign first_members[4] = stage[NORMALIZE + 1] ? quadrature[2] : in_phase[2];
    assign first_members[5] = stage[NORMALIZE + 1] ? quadrature[3] : in_phase[3];

    psoct_diff_normalize #(
        .COUNT(8),
        .MEMBERS(6),
        .IN_WIDTH(32),
        .OUT_WIDTH(15)
    ) u_components (
        .values(components),
        .members(first_members),
        .hold(stage[NORMALIZE + 1]),
        .held_shift(first_shift),
        .shift(first_shift_found),
        .normalized(first_normalized)
    );

    always_ff @(posedge gated_clk) begin
        first_shift <= first_shift_found;
    end

    // first six parts
    logic normalize_clk;

    clock_gate u_normalize_gate (
        .clk(gated_clk),
        .enable(stage[NORMALIZE]),
        .test_enable(scan_en),
        .gated_clk(normalize_clk)
    );

    always_ff @(posedge normalize_clk) begin
        normalized[0] <= first_normalized[0];
        normalized[1] <= first_normalized[1];
        normalized[2] <= first_normalized[2];
        normalized[3] <= first_normalized[3];
        normalized[5] <= first_normalized[4];
        normalized[6] <= first_normalized[5];
    end

    // t2.I and t3.Q
    logic normalize_late_clk;

    clock_gate u_normalize_late_gate (
        .clk(gated_clk),
        .enable(stage[NORMALIZE + 1]),
        .test_enable(scan_en),
        .gated_clk(normalize_late_clk)
    );

    always_ff @(posedge normalize_late_clk) begin
        normalized[4] <= first_normalized[4];
        normalized[7] <= first_normalized[5];
    end

    // v1, r0, v2, v3 on two multipliers, one per slot
    logic               power_slot;
    logic signed [14:0] t0_in_phase;
    logic signed [14:0] t0_quadrature;
    logic signed [14:0] other_in_phase;
    logic signed [14:0] other_quadrature;
    logic signed [14:0] left_x;
    logic signed [14:0] left_y;
    logic signed [14:0] right_x;
    logic signed [14:0] right_y;
    logic signed [30:0] dot;
    logic [3:0][30:0]   power_terms;

    assign power_slot = stage[PRODUCT + 1];
    assign t0_in_phase = normalized[0];
    assign t0_quadrature = normalized[1];

    always_comb begin
        if (stage[PRODUCT]) begin
            other_in_phase = normalized[2];
            other_quadrature = normalized[3];
        end else if (stage[PRODUCT + 2]) begin
            other_in_phase = normalized[4];
            other_quadrature = normalized[5];
        end else begin
            other_in_phase = normalized[6];
            other_quadrature = normalized[7];
        end
    end

    // The subtracted product takes the inverted t0.I and adds t_k.Q back, since ~x y + y = -x y.
    assign left_x = power_slot ? t0_in_phase : t0_quadrature;
    assign left_y = power_slot ? t0_in_phase : other_in_phase;
    assign right_x = power_slot ? t0_quadrature : ~t0_in_phase;
    assign right_y = power_slot ? t0_quadrature : other_quadrature;
    assign dot = 31'(left_x * left_y) + 31'(right_x * right_y) + (power_slot ? 31'sd0 : 31'(right_y));

    // v1 enters at the top and has moved to the bottom when v3 comes in
    always_ff @(posedge gated_clk) begin
        power_terms <= {dot, power_terms[3:1]};
    end

    // second block normalization: v1 and v2 first, r0 and v3 one shift of the chain later
    logic [1:0][30:0] second_members;
    logic [4:0]       second_shift_found;
    logic [4:0]       second_shift;
    logic [1:0][15:0] second_normalized;
    logic [1:0][15:0] scaled;

    assign second_members = {power_terms[2], power_terms[0]};

    psoct_diff_normalize #(
        .COUNT(4),
        .MEMBERS(2),
        .IN_WIDTH(31),
        .OUT_WIDTH(16)
    ) u_power_terms (
        .values(power_terms),
        .members(second_members),
        .hold(stage[FIRST_LOAD]),
        .held_shift(second_shift),
        .shift(second_shift_found),
        .normalized(second_normalized)
    );

    always_ff @(posedge gated_clk) begin
        second_shift <= second_shift_found;
        scaled <= second_normalized;
    end

    // first CORDIC on (v1', v2'), turned half a turn when v1' is negative
    logic               turn;
    logic signed [19:0] first_x;
    logic signed [18:0] first_y;
    logic signed [15:0] first_shadow_x;
    logic               first_handover;
    logic signed [19:0] first_head_x;
    logic signed [18:0] first_head_y;
    logic signed [15:0] first_head_shadow_x;
    logic signed [15:0] first_head_shadow_y;
    logic signed [19:0] first_result;
    logic signed [15:0] alpha_cosine;
    logic signed [15:0] alpha_sine_negated;
    logic signed [15:0] first_power;
    logic signed [15:0] first_third;
    logic signed [15:0] second_power;
    logic signed [15:0] second_third;

    assign turn = scaled[0][15];
    assign first_x = turn ? -(20'(signed'(scaled[0])) <<< 2) : 20'(signed'(scaled[0])) <<< 2;
    assign first_y = turn ? -(19'(signed'(scaled[1])) <<< 2) : 19'(signed'(scaled[1])) <<< 2;
    assign first_shadow_x = turn ? -CORDIC_UNIT : CORDIC_UNIT;

    assign first_handover = stage[FIRST_LOAD + 4];

    psoct_diff_cordic #(
        .FIRST(0),
        .SHADOW(1'b1),
        .ANGLE(1'b0)
    ) u_first_head (
        .clk(gated_clk),
        .load(stage[FIRST_LOAD]),
        .step(first_step),
        .load_x(first_x),
        .load_y(first_y),
        .load_shadow_x(first_shadow_x),
        .load_shadow_y(16'sd0),
        .load_angle(15'd0),
        .x(),
        .y(),
        .shadow_x(),
        .shadow_y(),
        .angle(),
        .next_x(first_head_x),
        .next_y(first_head_y),
        .next_shadow_x(first_head_shadow_x),
        .next_shadow_y(first_head_shadow_y),
        .next_angle()
    );

    psoct_diff_cordic #(
        .FIRST(8),
        .SHADOW(1'b1),
        .ANGLE(1'b0),
        .Y_WIDTH(14)
    ) u_first_tail (
        .clk(gated_clk),
        .load(first_handover),
        .step(first_late_step),
        .load_x(first_head_x),
        .load_y(14'(first_head_y)),
        .load_shadow_x(first_head_shadow_x),
        .load_shadow_y(first_head_shadow_y),
        .load_angle(15'd0),
        .x(first_result),
        .y(),
        .shadow_x(alpha_cosine),
        .shadow_y(alpha_sine_negated),
        .angle(),
        .next_x(),
        .next_y(),
        .next_shadow_x(),
        .next_shadow_y(),
        .next_angle()
    );

    // r0' and v3' ride along with the first CORDIC
    logic first_load_clk;
    logic first_handover_clk;

    clock_gate u_first_load_gate (
        .clk(gated_clk),
        .enable(stage[FIRST_LOAD]),
        .test_enable(scan_en),
        .gated_clk(first_load_clk)
    );

    always_ff @(posedge first_load_clk) begin
        first_power <= second_normalized[0];
        first_third <= second_normalized[1];
    end

    clock_gate u_first_handover_gate (
        .clk(gated_clk),
        .enable(first_handover),
        .test_enable(scan_en),
        .gated_clk(first_handover_clk)
    );

    always_ff @(posedge first_handover_clk) begin
        second_power <= first_power;
        second_third <= first_third;
    end

    // gain correction of x1 and the second CORDIC on (x1 / K, v3')
    logic [33:0]        first_corrected_product;
    logic signed [19:0] second_x;
    logic               second_handover;
    logic signed [19:0] second_head_x;
    logic signed [18:0] second_head_y;
    logic signed [15:0] second_head_shadow_x;
    logic signed [15:0] second_head_shadow_y;
    logic signed [19:0] second_result;
    logic signed [15:0] beta_cosine;
    logic signed [15:0] beta_sine_negated;
    logic signed [15:0] third_power;
    logic signed [15:0] third_cosine;
    logic signed [15:0] third_sine_negated;
    logic signed [15:0] fourth_power;
    logic signed [15:0] fourth_cosine;
    logic signed [15:0] fourth_sine_negated;

    function automatic logic signed [19:0] round_half_even(input logic signed [35:0] value, input int shift);
        logic signed [35:0] truncated;
        logic               half;
        logic               sticky;
        truncated = value >>> shift;
        half = value[shift - 1];
        sticky = |(value & ((36'd1 << (shift - 1)) - 36'd1));
        round_half_even = 20'(truncated) + 20'(half & (sticky | truncated[0]));
    endfunction

    // x1 is never negative and stays below 2^19, and the half for rounding enters the product
    assign first_corrected_product = 34'(first_result[18:0]) * 34'(CORDIC_GAIN_INVERSE) + 34'd16384;
    assign second_x = {1'b0, first_corrected_product[33:16], first_corrected_product[15] & (|first_corrected_product[14:0])};

    assign second_handover = stage[SECOND_LOAD + 4];

    psoct_diff_cordic #(
        .FIRST(0),
        .SHADOW(1'b1),
        .ANGLE(1'b0)
    ) u_second_head (
        .clk(gated_clk),
        .load(stage[SECOND_LOAD]),
        .step(second_step),
        .load_x(second_x),
        .load_y(19'(second_third) <<< 2),
        .load_shadow_x(CORDIC_UNIT),
        .load_shadow_y(16'sd0),
        .load_angle(15'd0),
        .x(),
        .y(),
        .shadow_x(),
        .shadow_y(),
        .angle(),
        .next_x(second_head_x),
        .next_y(second_head_y),
        .next_shadow_x(second_head_shadow_x),
        .next_shadow_y(second_head_shadow_y),
        .next_angle()
    );

    psoct_diff_cordic #(
        .FIRST(8),
        .SHADOW(1'b1),
        .ANGLE(1'b0),
        .Y_WIDTH(14)
    ) u_second_tail (
        .clk(gated_clk),
        .load(second_handover),
        .step(second_late_step),
        .load_x(second_head_x),
        .load_y(14'(second_head_y)),
        .load_shadow_x(second_head_shadow_x),
        .load_shadow_y(second_head_shadow_y),
        .load_angle(15'd0),
        .x(second_result),
        .y(),
        .shadow_x(beta_cosine),
        .shadow_y(beta_sine_negated),
        .angle(),
        .next_x(),
        .next_y(),
        .next_shadow_x(),
        .next_shadow_y(),
        .next_angle()
    );

    // r0' and the first shadow ride along with the second CORDIC
    logic second_load_clk;
    logic second_handover_clk;

    clock_gate u_second_load_gate (
        .clk(gated_clk),
        .enable(stage[SECOND_LOAD]),
        .test_enable(scan_en),
        .gated_clk(second_load_clk)
    );

    always_ff @(posedge second_load_clk) begin
        third_power <= second_power;
        third_cosine <= alpha_cosine;
        third_sine_negated <= alpha_sine_negated;
    end

    clock_gate u_second_handover_gate (
        .clk(gated_clk),
        .enable(second_handover),
        .test_enable(scan_en),
        .gated_clk(second_handover_clk)
    );

    always_ff @(posedge second_handover_clk) begin
        fourth_power <= third_power;
        fourth_cosine <= third_cosine;
        fourth_sine_negated <= third_sine_negated;
    end

    // shared multiplier: x2 / K, then cb ca and cb sa
    logic signed [19:0] shared_left;
    logic signed [15:0] shared_right;
    logic signed [35:0] shared_sum;
    logic               gain_select;
    logic               cosine_select;
    logic signed [19:0] third_y;
    logic signed [15:0] axis_beta_cosine;
    logic signed [15:0] axis_beta_sine_negated;
    logic signed [15:0] axis_alpha_cosine;
    logic signed [15:0] axis_alpha_sine_negated;
    logic signed [11:0] axis_first;
    logic signed [11:0] axis_second;
    logic signed [11:0] axis_third;
    logic signed [11:0] rounded_axis;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_select <= 1'b0;
            cosine_select <= 1'b0;
        end else begin
            gain_select <= stage[THIRD_LOAD - 1];
            cosine_select <= stage[THIRD_LOAD];
        end
    end

    always_comb begin
        if (gain_select) begin
            shared_left = second_result;
            shared_right = CORDIC_GAIN_INVERSE;
        end else if (cosine_select) begin
            shared_left = 20'(axis_beta_cosine);
            shared_right = axis_alpha_cosine;
        end else begin
            shared_left = 20'(axis_beta_cosine);
            shared_right = axis_alpha_sine_negated;
        end
    end

    // The half for rounding enters the product. A tie then leaves the bits below the result at
    // zero, and rounding to even clears the lowest bit of the result.
    assign shared_sum = shared_left * shared_right + (gain_select ? 36'sd16384 : 36'sd131072);
    assign third_y = {shared_sum[34:16], shared_sum[15] & (|shared_sum[14:0])};

    // The axis parts cannot saturate: every shadow part stays within +-16416, so the
    // 12-bit range is never reached and rne_sat reduces to rne.
    assign rounded_axis = {shared_sum[29:19], shared_sum[18] & (|shared_sum[17:0])};

    // both shadows
    logic third_load_clk;

    clock_gate u_third_load_gate (
        .clk(gated_clk),
        .enable(stage[THIRD_LOAD]),
        .test_enable(scan_en),
        .gated_clk(third_load_clk)
    );

    always_ff @(posedge third_load_clk) begin
        axis_beta_cosine <= beta_cosine;
        axis_beta_sine_negated <= beta_sine_negated;
        axis_alpha_cosine <= fourth_cosine;
        axis_alpha_sine_negated <= fourth_sine_negated;
    end

    // cb ca
    logic axis_first_clk;

    clock_gate u_axis_first_gate (
        .clk(gated_clk),
        .enable(stage[THIRD_LOAD + 1]),
        .test_enable(scan_en),
        .gated_clk(axis_first_clk)
    );

    always_ff @(posedge axis_first_clk) begin
        axis_first <= rounded_axis;
    end

    // cb sa
    logic axis_second_clk;

    clock_gate u_axis_second_gate (
        .clk(gated_clk),
        .enable(stage[THIRD_LOAD + 2]),
        .test_enable(scan_en),
        .gated_clk(axis_second_clk)
    );

    always_ff @(posedge axis_second_clk) begin
        axis_second <= rounded_axis;
    end

    // third CORDIC on (r0', x2 / K) for theta
    logic               third_handover;
    logic signed [19:0] third_head_x;
    logic signed [18:0] third_head_y;
    logic [14:0]        third_head_angle;
    logic [14:0]        theta;
    logic signed [11:0] final_first;
    logic signed [11:0] final_second;
    logic signed [11:0] final_third;

    assign third_handover = stage[THIRD_LOAD + 4];

    psoct_diff_cordic #(
        .FIRST(0),
        .SHADOW(1'b0),
        .ANGLE(1'b1)
    ) u_third_head (
        .clk(gated_clk),
        .load(stage[THIRD_LOAD]),
        .step(third_step),
        .load_x(20'(fourth_power) <<< 2),
        .load_y(19'(third_y)),
        .load_shadow_x(16'sd0),
        .load_shadow_y(16'sd0),
        .load_angle(15'd0),
        .x(),
        .y(),
        .shadow_x(),
        .shadow_y(),
        .angle(),
        .next_x(third_head_x),
        .next_y(third_head_y),
        .next_shadow_x(),
        .next_shadow_y(),
        .next_angle(third_head_angle)
    );

    psoct_diff_cordic #(
        .FIRST(8),
        .SHADOW(1'b0),
        .ANGLE(1'b1),
        .Y_WIDTH(14)
    ) u_third_tail (
        .clk(gated_clk),
        .load(third_handover),
        .step(third_late_step),
        .load_x(third_head_x),
        .load_y(14'(third_head_y)),
        .load_shadow_x(16'sd0),
        .load_shadow_y(16'sd0),
        .load_angle(third_head_angle),
        .x(),
        .y(),
        .shadow_x(),
        .shadow_y(),
        .angle(theta),
        .next_x(),
        .next_y(),
        .next_shadow_x(),
        .next_shadow_y(),
        .next_angle()
    );

    // n3 = rne(sb, 4) with sb = -shadow_y; the axis rides along with the third CORDIC
    assign axis_third = -12'(round_half_even(36'(axis_beta_sine_negated), 4));

    logic third_handover_clk;

    clock_gate u_third_handover_gate (
        .clk(gated_clk),
        .enable(third_handover),
        .test_enable(scan_en),
        .gated_clk(third_handover_clk)
    );

    always_ff @(posedge third_handover_clk) begin
        final_first <= axis_first;
        final_second <= -axis_second;
        final_third <= axis_third;
    end

    // flags travel in copies four cycles apart
    // From flags[3] on, the copies fall on the loads and handovers of the CORDICs and share their gates.
    logic [FLAG_COPIES:0][FLAG_WIDTH-1:0] flags;
    logic        flags_1_clk;
    logic        flags_2_clk;

    always_ff @(posedge capture_clk) begin
        flags[0] <= {avg_uniformity, avg_depth, avg_pad, avg_first};
    end

    clock_gate u_flags_1_gate (
        .clk(gated_clk),
        .enable(stage[4]),
        .test_enable(scan_en),
        .gated_clk(flags_1_clk)
    );

    always_ff @(posedge flags_1_clk) begin
        flags[1] <= flags[0];
    end

    clock_gate u_flags_2_gate (
        .clk(gated_clk),
        .enable(stage[8]),
        .test_enable(scan_en),
        .gated_clk(flags_2_clk)
    );

    always_ff @(posedge flags_2_clk) begin
        flags[2] <= flags[1];
    end

    always_ff @(posedge first_load_clk) begin
        flags[3] <= flags[2];
    end

    always_ff @(posedge first_handover_clk) begin
        flags[4] <= flags[3];
    end

    always_ff @(posedge second_load_clk) begin
        flags[5] <= flags[4];
    end

    always_ff @(posedge second_handover_clk) begin
        flags[6] <= flags[5];
    end

    always_ff @(posedge third_load_clk) begin
        flags[7] <= flags[6];
    end

    always_ff @(posedge third_handover_clk) begin
        flags[8] <= flags[7];
    end

    // output
    logic [FLAG_WIDTH-1:0] output_flags;
    logic        near_line_start;
    logic [12:0] retardation_rounded;

    assign output_flags = flags[FLAG_COPIES];
    assign near_line_start = output_flags[DEPTH_WIDTH+1:2] < DEPTH_WIDTH'(4);
    logic [14:0] theta_clamped;

    // A degenerate input leaves theta up to 10 degrees past either end of its range, so it
    // is clamped to 0 to 90 degrees: bit 14 with bit 13 is a small negative angle.
    assign theta_clamped = theta[14] ? (theta[13] ? 15'd0 : 15'd16384) : theta;
    assign retardation_rounded = 13'(round_half_even(36'(signed'({1'b0, theta_clamped})), 3));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loc_valid <= 1'b0;
            loc_first <= 1'b0;
            loc_pad <= 1'b0;
        end else begin
            loc_valid <= stage[OUTPUT];
            loc_first <= stage[OUTPUT] & output_flags[0];
            loc_pad <= stage[OUTPUT] & output_flags[1];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (near_line_start) begin
            loc_retardation <= '0;
        end else begin
            loc_retardation <= retardation_rounded[11:0];
        end
    end

    // fields taken the cycle after the third handover
    logic output_fields_clk;

    clock_gate u_output_fields_gate (
        .clk(gated_clk),
        .enable(stage[THIRD_LOAD + 5]),
        .test_enable(scan_en),
        .gated_clk(output_fields_clk)
    );

    always_ff @(posedge output_fields_clk) begin
        loc_depth <= output_flags[DEPTH_WIDTH+1:2];
        loc_uniformity <= output_flags[FLAG_WIDTH-1:DEPTH_WIDTH+2];
        if (near_line_start) begin
            loc_axis <= '0;
        end else begin
            loc_axis <= {final_third, final_second, final_first};
        end
    end

endmodule
