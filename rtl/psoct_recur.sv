// Depth recursion: keeps the line's overlying one-way rotation as a unit quaternion, turns
// each measured axis back by it and gives the axis angle. A pixel spends cycles 1-4 in a
// folded rotation CORDIC and 5-7 on one multiplier for the step quaternion, cycles 8-11 in
// the loop q(z) = renorm(q_step (x) q(z-1)), whose 12 multipliers also do the axis
// correction, and cycles 11-15 in a folded vectoring CORDIC. Pixels are at least four
// cycles apart, and every shared register or multiplier is used within four cycles of one
// pixel.
module psoct_recur #(
    parameter int PIXEL_CYCLES = 4,
    parameter int LINE_DEPTHS = 512,
    localparam int DEPTH_WIDTH = $clog2(LINE_DEPTHS)
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        loc_valid,
    input  logic        loc_first,
    input  logic        loc_pad,
    input  logic [DEPTH_WIDTH-1:0] loc_depth,
    input  logic [11:0] loc_retardation,
    input  logic [35:0] loc_axis,
    input  logic [7:0]  loc_uniformity,
    output logic        res_valid,
    output logic        res_first,
    output logic        res_pad,
    output logic [DEPTH_WIDTH-1:0] res_depth,
    output logic [11:0] res_retardation,
    output logic [11:0] res_axis_angle,
    output logic [7:0]  res_uniformity,
    input  logic        line_axis_negate
);

    localparam int STAGES = 16;

    // CORDIC angle table, 16-bit binary angle
    localparam logic [15:0] ATAN [14] = '{
        16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
        16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
    };

    // state of the step rotation CORDIC after its first two iterations, which are the same
    // for every RET because RET never exceeds 4095
    localparam logic signed [15:0] ROTATE_X2 = 16'sd14923;
    localparam logic signed [15:0] ROTATE_Y2 = 16'sd4975;
    localparam logic signed [13:0] ROTATE_ANGLE2 = 14'sd3356;

    // pixel position, one bit per cycle after the input register
    logic [STAGES-1:0] stage_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            res_valid <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], loc_valid};
            res_valid <= stage_valid[STAGES-1];
        end
    end

    // Pixels closer than PIXEL_CYCLES would collide in the shared multipliers. The check waits
    // until rst_n was high three edges before, since a random power-up state can hold the
    // synchronized reset high until the pin's reset has passed the synchronizer.
    assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n, 3) && loc_valid |-> stage_valid[PIXEL_CYCLES-2:0] == '0);

    // datapath clock
    logic datapath_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(loc_valid | (|stage_valid)),
        .test_enable(scan_en),
        .gated_clk(datapath_clk)
    );

    // pixel fields, each copy held for four cycles
    logic        first_a;
    logic        pad_a;
    logic [DEPTH_WIDTH-1:0] depth_a;
    logic [11:0] retardation_a;
    logic [7:0]  uniformity_a;
    logic signed [11:0] n1_a;
    logic signed [11:0] n2_a;
    logic signed [11:0] n3_a;

    logic        first_b;
    logic        pad_b;
    logic [DEPTH_WIDTH-1:0] depth_b;
    logic [11:0] retardation_b;
    logic [7:0]  uniformity_b;
    logic signed [11:0] n1_b;
    logic signed [11:0] n2_b;
    logic signed [11:0] n3_b;

    logic        first_c;
    logic        pad_c;
    logic [DEPTH_WIDTH-1:0] depth_c;
    logic [11:0] retardation_c;
    logic [7:0]  uniformity_c;
    logic signed [11:0] n1_c;
    logic signed [11:0] n3_c;

    logic        first_d;
    logic        pad_d;
    logic [DEPTH_WIDTH-1:0] depth_d;
    logic [11:0] retardation_d;
    logic [7:0]  uniformity_d;

    // Registers that load on a condition are grouped by it, and each group has a gate of its
    // own below datapath_clk, opened by that condition.
    logic loc_valid_clk;
    logic stage3_clk;
    logic loop_phase0_clk;
    logic stage11_clk;

    // input copy
    clock_gate u_loc_valid_gate (
        .clk(datapath_clk),
        .enable(loc_valid),
        .test_enable(scan_en),
        .gated_clk(loc_valid_clk)
    );

    always_ff @(posedge loc_valid_clk) begin
        first_a <= loc_first;
        pad_a <= loc_pad;
        depth_a <= loc_depth;
        retardation_a <= loc_retardation;
        uniformity_a <= loc_uniformity;
        n1_a <= loc_axis[11:0];
        n2_a <= loc_axis[23:12];
        n3_a <= loc_axis[35:24];
    end

    // copy at edge 4, with the sine
    clock_gate u_stage3_gate (
        .clk(datapath_clk),
        .enable(stage_valid[3]),
        .test_enable(scan_en),
        .gated_clk(stage3_clk)
    );

    always_ff @(posedge stage3_clk) begin
        first_b <= first_a;
        pad_b <= pad_a;
        depth_b <= depth_a;
        retardation_b <= retardation_a;
        uniformity_b <= uniformity_a;
        n1_b <= n1_a;
        n2_b <= n2_a;
        n3_b <= n3_a;
    end

    // copy at edge 8, on the L0 gate
    always_ff @(posedge loop_phase0_clk) begin
        first_c <= first_b;
        pad_c <= pad_b;
        depth_c <= depth_b;
        retardation_c <= retardation_b;
        uniformity_c <= uniformity_b;
        n1_c <= n1_b;
        n3_c <= n3_b;
    end

    // copy at edge 12
    clock_gate u_stage11_gate (
        .clk(datapath_clk),
        .enable(stage_valid[11]),
        .test_enable(scan_en),
        .gated_clk(stage11_clk)
    );

    always_ff @(posedge stage11_clk) begin
        first_d <= first_c;
        pad_d <= pad_c;
        depth_d <= depth_c;
        retardation_d <= retardation_c;
        uniformity_d <= uniformity_c;
    end

    // step rotation CORDIC, iterations 2-4, 5-7, 8-10 and 11-13 in cycles 1-4
    logic signed [15:0] rotate_x;
    logic signed [15:0] rotate_y;
    logic signed [13:0] rotate_angle;
    logic signed [15:0] rotate_x_next;
    logic signed [15:0] rotate_y_next;
    logic signed [13:0] rotate_angle_next;

    // Cycle 1 starts from the constants rather than from the registers, so that a pixel
    // writes x and y only at edges 1 to 4 and the next pixel can start at edge 4.
    always_comb begin
        logic signed [15:0] x;
        logic signed [15:0] y;
        logic signed [13:0] angle;
        logic signed [15:0] x_shifted;
        logic signed [15:0] y_shifted;
        logic [15:0]        step;
        x = stage_valid[0] ? ROTATE_X2 : rotate_x;
        y = stage_valid[0] ? ROTATE_Y2 : rotate_y;
        angle = rotate_angle;
        for (int j = 0; j < 3; j++) begin
            case (1'b1)
                stage_valid[0]: begin
                    x_shifted = x >>> (2 + j);
                    y_shifted = y >>> (2 + j);
                    step = ATAN[2 + j];
                end
                stage_valid[1]: begin
                    x_shifted = x >>> (5 + j);
                    y_shifted = y >>> (5 + j);
                    step = ATAN[5 + j];
                end
                stage_valid[2]: begin
                    x_shifted = x >>> (8 + j);
                    y_shifted = y >>> (8 + j);
                    step = ATAN[8 + j];
                end
                default: begin
                    x_shifted = x >>> (11 + j);
                    y_shifted = y >>> (11 + j);
                    step = ATAN[11 + j];
                end
            endcase
            if (angle >= 0) begin
                x = x - y_shifted;
                y = y + x_shifted;
                angle = angle - $signed(step[13:0]);
            end else begin
                x = x + y_shifted;
                y = y - x_shifted;
                angle = angle + $signed(step[13:0]);
            end
        end
        rotate_x_next = x;
        rotate_y_next = y;
        rotate_angle_next = angle;
    end

    // sine held for the three step products
    logic signed [13:0] sine;

    always_ff @(posedge datapath_clk) begin
        rotate_x <= rotate_x_next;
        rotate_y <= rotate_y_next;
        if (loc_valid) begin
            rotate_angle <= $signed({2'b00, loc_retardation}) - ROTATE_ANGLE2;
        end else begin
            rotate_angle <= rotate_angle_next;
        end
    end

    always_ff @(posedge stage3_clk) begin
        sine <= rotate_y_next[13:0];
    end

    // step quaternion: -pw from the cosine, then one product per cycle for px, py, pz
    logic signed [11:0] negative_w;
    logic signed [10:0] step_x;
    logic signed [10:0] step_y;
    logic signed [10:0] step_z;
    logic signed [10:0] negative_x;
    logic signed [10:0] negative_y;
    logic signed [10:0] negative_z;
    logic [11:0]        cosine_rounded;
    logic signed [11:0] step_axis;
    logic signed [25:0] step_product;
    logic signed [11:0] step_rounded;

    assign cosine_rounded = (rotate_x[15:4] + 12'(rotate_x[3]))
                          & ~12'(rotate_x[3:0] == 4'b1000);

    always_comb begin
        if (stage_valid[4]) begin
            step_axis = n1_b;
        end else if (stage_valid[5]) begin
            step_axis = n2_b;
        end else begin
            step_axis = n3_b;
        end
    end

    assign step_product = sine * step_axis + 26'sd8192;
    assign step_rounded = {step_product[25:15], step_product[14] & (step_product[13:0] != '0)};

    logic stage4_clk;
    logic stage5_clk;
    logic stage6_clk;

    // -pw and px
    clock_gate u_stage4_gate (
        .clk(datapath_clk),
        .enable(stage_valid[4]),
        .test_enable(scan_en),
        .gated_clk(stage4_clk)
    );

    always_ff @(posedge stage4_clk) begin
        negative_w <= -$signed(cosine_rounded);
        step_x <= step_rounded[10:0];
    end

    // py
    clock_gate u_stage5_gate (
        .clk(datapath_clk),
        .enable(stage_valid[5]),
        .test_enable(scan_en),
        .gated_clk(stage5_clk)
    );

    always_ff @(posedge stage5_clk) begin
        step_y <= step_rounded[10:0];
    end

    // pz
    clock_gate u_stage6_gate (
        .clk(datapath_clk),
        .enable(stage_valid[6]),
        .test_enable(scan_en),
        .gated_clk(stage6_clk)
    );

    always_ff @(posedge stage6_clk) begin
        step_z <= step_rounded[10:0];
    end

    // The negated parts follow their sources one cycle late, which holds them from edges 6,
    // 7 and 8 until the loop has read them in cycle 9.
    always_ff @(posedge stage5_clk) begin
        negative_x <= -step_x;
    end

    always_ff @(posedge stage6_clk) begin
        negative_y <= -step_y;
    end

    always_ff @(posedge loop_phase0_clk) begin
        negative_z <= -step_z;
    end

    // overlying rotation q(z-1), identity before depth 0 of a line
    logic signed [11:0] rotation_w;
    logic signed [11:0] rotation_x;
    logic signed [11:0] rotation_y;
    logic signed [11:0] rotation_z;
    logic signed [11:0] rotation_w_next;
    logic signed [11:0] rotation_x_next;
    logic signed [11:0] rotation_y_next;
    logic signed [11:0] rotation_z_next;

    // The identity is written in cycle 7 of a first pixel, which is the cycle in which the
    // pixel before it writes its own result when they are four cycles apart, so it must win.
    // Both writes share one gate, because a register can hang from one gated clock only.
    logic rotation_identity;
    logic rotation_load;
    logic rotation_clk;

    assign rotation_identity = stage_valid[6] && first_b;
    assign rotation_load = rotation_identity || stage_valid[10];

    clock_gate u_rotation_gate (
        .clk(datapath_clk),
        .enable(rotation_load),
        .test_enable(scan_en),
        .gated_clk(rotation_clk)
    );

    always_ff @(posedge rotation_clk) begin
        if (rotation_identity) begin
            rotation_w <= 12'sd1024;
            rotation_x <= '0;
            rotation_y <= '0;
            rotation_z <= '0;
        end else begin
            rotation_w <= rotation_w_next;
            rotation_x <= rotation_x_next;
            rotation_y <= rotation_y_next;
            rotation_z <= rotation_z_next;
        end
    end

    // loop operands
    logic [3:0] loop_phase;

    assign loop_phase = stage_valid[10:7];

    // L0 results and the copy at edge 8
    clock_gate u_loop_phase0_gate (
        .clk(datapath_clk),
        .enable(loop_phase[0]),
        .test_enable(scan_en),
        .gated_clk(loop_phase0_clk)
    );

    // Units A and B form -r from -p, so unit_w to unit_z hold -u, and unit C gives -g from
    // positive squares. The scale (-u)(-g) is then exact without a negated square.
    logic signed [13:0] unit_w;
    logic signed [13:0] unit_x;
    logic signed [13:0] unit_y;
    logic signed [13:0] unit_z;
    logic signed [14:0] cross1;
    logic signed [14:0] cross2;
    logic signed [14:0] cross3;
    logic signed [27:0] square_partial;
    logic signed [15:0] gain;

    // Each operand is an AND-OR of single stage-valid bits, which are one-hot by the pixel
    // spacing, so no select waits on a priority decode.

    // unit A: -r_w, -r_y, e1, scale of u_w
    logic signed [13:0] unit_a_a0;
    logic signed [11:0] unit_a_a1;
    logic signed [11:0] unit_a_a2;
    logic signed [10:0] unit_a_a3;
    logic signed [15:0] unit_a_b0;
    logic signed [14:0] unit_a_b1;
    logic signed [14:0] unit_a_b2;
    logic signed [11:0] unit_a_b3;
    logic signed [29:0] unit_a_addend;
    logic signed [29:0] unit_a_sum;

    assign unit_a_a0 = {14{loop_phase[0] | loop_phase[1]}} & 14'(negative_w)
                     | {14{loop_phase[2]}} & 14'(rotation_w)
                     | {14{loop_phase[3]}} & unit_w;
    assign unit_a_a1 = {12{loop_phase[0] | loop_phase[1]}} & 12'(step_x)
                     | {12{loop_phase[2]}} & rotation_y;
    assign unit_a_a2 = {12{loop_phase[0]}} & 12'(step_y)
                     | {12{loop_phase[1]}} & 12'(negative_y)
                     | {12{loop_phase[2]}} & rotation_z;
    assign unit_a_a3 = {11{loop_phase[0]}} & step_z
                     | {11{loop_phase[1]}} & negative_z;
    assign unit_a_b0 = {16{loop_phase[0]}} & 16'(rotation_w)
                     | {16{loop_phase[1]}} & 16'(rotation_y)
                     | {16{loop_phase[2]}} & 16'(cross1)
                     | {16{loop_phase[3]}} & gain;
    assign unit_a_b1 = {15{loop_phase[0]}} & 15'(rotation_x)
                     | {15{loop_phase[1]}} & 15'(rotation_z)
                     | {15{loop_phase[2]}} & cross3;
    assign unit_a_b2 = {15{loop_phase[0]}} & 15'(rotation_y)
                     | {15{loop_phase[1]}} & 15'(rotation_w)
                     | {15{loop_phase[2]}} & cross2;
    assign unit_a_b3 = {12{loop_phase[0]}} & rotation_z
                     | {12{loop_phase[1]}} & rotation_x;
    assign unit_a_addend = {{8{loop_phase[2] & n1_c[11]}}, {12{loop_phase[2]}} & n1_c, 10'd512};

    psoct_recur_dot #(
        .A0_WIDTH(14),
        .B0_WIDTH(16),
        .A1_WIDTH(12),
        .B1_WIDTH(15),
        .A2_WIDTH(12),
        .B2_WIDTH(15),
        .A3_WIDTH(11),
        .B3_WIDTH(12),
        .SUM_WIDTH(30)
    ) u_unit_a (
        .a0(unit_a_a0),
        .b0(unit_a_b0),
        .a1(unit_a_a1),
        .b1(unit_a_b1),
        .a2(unit_a_a2),
        .b2(unit_a_b2),
        .a3(unit_a_a3),
        .b3(unit_a_b3),
        .negate({2'b00, loop_phase[2], 1'b0}),
        .addend(unit_a_addend),
        .sum(unit_a_sum)
    );

    // unit B: -r_x, -r_z, e3, scale of u_x
    logic signed [13:0] unit_b_a0;
    logic signed [11:0] unit_b_a1;
    logic signed [11:0] unit_b_a2;
    logic signed [10:0] unit_b_a3;
    logic signed [15:0] unit_b_b0;
    logic signed [14:0] unit_b_b1;
    logic signed [14:0] unit_b_b2;
    logic signed [11:0] unit_b_b3;
    logic signed [29:0] unit_b_addend;
    logic signed [29:0] unit_b_sum;

    assign unit_b_a0 = {14{loop_phase[0] | loop_phase[1]}} & 14'(negative_w)
                     | {14{loop_phase[2]}} & 14'(rotation_w)
                     | {14{loop_phase[3]}} & unit_x;
    assign unit_b_a1 = {12{loop_phase[0] | loop_phase[1]}} & 12'(negative_x)
                     | {12{loop_phase[2]}} & rotation_x;
    assign unit_b_a2 = {12{loop_phase[0]}} & 12'(negative_y)
                     | {12{loop_phase[1]}} & 12'(step_y)
                     | {12{loop_phase[2]}} & rotation_y;
    assign unit_b_a3 = {11{loop_phase[0]}} & step_z
                     | {11{loop_phase[1]}} & negative_z;
    assign unit_b_b0 = {16{loop_phase[0]}} & 16'(rotation_x)
                     | {16{loop_phase[1]}} & 16'(rotation_z)
                     | {16{loop_phase[2]}} & 16'(cross3)
                     | {16{loop_phase[3]}} & gain;
    assign unit_b_b1 = {15{loop_phase[0]}} & 15'(rotation_w)
                     | {15{loop_phase[1]}} & 15'(rotation_y)
                     | {15{loop_phase[2]}} & cross2;
    assign unit_b_b2 = {15{loop_phase[0]}} & 15'(rotation_z)
                     | {15{loop_phase[1]}} & 15'(rotation_x)
                     | {15{loop_phase[2]}} & cross1;
    assign unit_b_b3 = {12{loop_phase[0]}} & rotation_y
                     | {12{loop_phase[1]}} & rotation_w;
    assign unit_b_addend = {{8{loop_phase[2] & n3_c[11]}}, {12{loop_phase[2]}} & n3_c, 10'd512};

    psoct_recur_dot #(
        .A0_WIDTH(14),
        .B0_WIDTH(16),
        .A1_WIDTH(12),
        .B1_WIDTH(15),
        .A2_WIDTH(12),
        .B2_WIDTH(15),
        .A3_WIDTH(11),
        .B3_WIDTH(12),
        .SUM_WIDTH(30)
    ) u_unit_b (
        .a0(unit_b_a0),
        .b0(unit_b_b0),
        .a1(unit_b_a1),
        .b1(unit_b_b1),
        .a2(unit_b_a2),
        .b2(unit_b_b2),
        .a3(unit_b_a3),
        .b3(unit_b_b3),
        .negate({2'b00, loop_phase[2], 1'b0}),
        .addend(unit_b_addend),
        .sum(unit_b_sum)
    );

    // unit C: (q x n)_1, the two halves of |u|^2 - 3 x 2^20, scale of u_y
    logic signed [13:0] unit_c_a0;
    logic signed [13:0] unit_c_a1;
    logic signed [15:0] unit_c_b0;
    logic signed [13:0] unit_c_b1;
    logic signed [29:0] unit_c_addend;
    logic signed [29:0] unit_c_sum;

    assign unit_c_a0 = {14{loop_phase[0]}} & 14'(rotation_z)
                     | {14{loop_phase[1]}} & unit_w
                     | {14{loop_phase[2] | loop_phase[3]}} & unit_y;
    assign unit_c_b0 = {16{loop_phase[0]}} & 16'(n2_b)
                     | {16{loop_phase[1]}} & 16'(unit_w)
                     | {16{loop_phase[2]}} & 16'(unit_y)
                     | {16{loop_phase[3]}} & gain;
    assign unit_c_a1 = {14{loop_phase[0]}} & 14'(rotation_y)
                     | {14{loop_phase[1]}} & unit_x
                     | {14{loop_phase[2]}} & unit_z;
    assign unit_c_b1 = {14{loop_phase[0]}} & 14'(n3_b)
                     | {14{loop_phase[1]}} & unit_x
                     | {14{loop_phase[2]}} & unit_z;

    // addend: 2^8 in L0, -3 x 2^20 + 2^10 in L1, the L1 sum in L2, 2^9 in L3
    assign unit_c_addend = {30{loop_phase[0]}} & 30'sd256
                         | {30{loop_phase[1]}} & -30'sd3144704
                         | {30{loop_phase[2]}} & 30'(square_partial)
                         | {30{!(loop_phase[0] | loop_phase[1] | loop_phase[2])}} & 30'sd512;

    psoct_recur_dot #(
        .A0_WIDTH(14),
        .B0_WIDTH(16),
        .A1_WIDTH(14),
        .B1_WIDTH(14),
        .A2_WIDTH(1),
        .B2_WIDTH(1),
        .A3_WIDTH(1),
        .B3_WIDTH(1),
        .SUM_WIDTH(30)
    ) u_unit_c (
        .a0(unit_c_a0),
        .b0(unit_c_b0),
        .a1(unit_c_a1),
        .b1(unit_c_b1),
        .a2(1'b0),
        .b2(1'b0),
        .a3(1'b0),
        .b3(1'b0),
        .negate({2'b00, loop_phase[0], 1'b0}),
        .addend(unit_c_addend),
        .sum(unit_c_sum)
    );

    // unit D: (q x n)_3, (q x n)_2, scale of u_z
    logic signed [13:0] unit_d_a0;
    logic signed [11:0] unit_d_a1;
    logic signed [15:0] unit_d_b0;
    logic signed [11:0] unit_d_b1;
    logic signed [29:0] unit_d_addend;
    logic signed [29:0] unit_d_sum;

    assign unit_d_a0 = {14{loop_phase[0]}} & 14'(rotation_y)
                     | {14{loop_phase[1]}} & 14'(rotation_x)
                     | {14{loop_phase[3]}} & unit_z;
    assign unit_d_b0 = {16{loop_phase[0]}} & 16'(n1_b)
                     | {16{loop_phase[1]}} & 16'(n3_c)
                     | {16{loop_phase[3]}} & gain;
    assign unit_d_a1 = {12{loop_phase[0]}} & rotation_x
                     | {12{loop_phase[1]}} & rotation_z;
    assign unit_d_b1 = {12{loop_phase[0]}} & n2_b
                     | {12{loop_phase[1]}} & n1_c;
    assign unit_d_addend = (loop_phase[0] | loop_phase[1]) ? 30'sd256 : 30'sd512;

    psoct_recur_dot #(
        .A0_WIDTH(14),
        .B0_WIDTH(16),
        .A1_WIDTH(12),
        .B1_WIDTH(12),
        .A2_WIDTH(1),
        .B2_WIDTH(1),
        .A3_WIDTH(1),
        .B3_WIDTH(1),
        .SUM_WIDTH(30)
    ) u_unit_d (
        .a0(unit_d_a0),
        .b0(unit_d_b0),
        .a1(unit_d_a1),
        .b1(unit_d_b1),
        .a2(1'b0),
        .b2(1'b0),
        .a3(1'b0),
        .b3(1'b0),
        .negate(4'b0010),
        .addend(unit_d_addend),
        .sum(unit_d_sum)
    );

    // Each sum already holds half an LSB of its rounding, so rne is the shifted sum with the
    // LSB cleared on an exact tie.
    logic signed [19:0] unit_a_round10;
    logic signed [19:0] unit_b_round10;
    logic signed [19:0] unit_c_round10;
    logic signed [19:0] unit_d_round10;
    logic signed [14:0] unit_c_round9;
    logic signed [14:0] unit_d_round9;
    logic signed [15:0] unit_c_round11;

    assign unit_a_round10 = {unit_a_sum[29:11], unit_a_sum[10] & (unit_a_sum[9:0] != '0)};
    assign unit_b_round10 = {unit_b_sum[29:11], unit_b_sum[10] & (unit_b_sum[9:0] != '0)};
    assign unit_c_round10 = {unit_c_sum[29:11], unit_c_sum[10] & (unit_c_sum[9:0] != '0)};
    assign unit_d_round10 = {unit_d_sum[29:11], unit_d_sum[10] & (unit_d_sum[9:0] != '0)};
    assign unit_c_round9 = {unit_c_sum[23:10], unit_c_sum[9] & (unit_c_sum[8:0] != '0)};
    assign unit_d_round9 = {unit_d_sum[23:10], unit_d_sum[9] & (unit_d_sum[8:0] != '0)};
    assign unit_c_round11 = {unit_c_sum[26:12], unit_c_sum[11] & (unit_c_sum[10:0] != '0)};

    // A value fits 12 bits when bits 18 to 11 all equal its sign, so no comparator is needed.
    function automatic logic signed [11:0] saturate12(input logic signed [19:0] value);
        if (value[18:11] != {8{value[19]}}) begin
            return {value[19], {11{!value[19]}}};
        end else begin
            return value[11:0];
        end
    endfunction

    assign rotation_w_next = saturate12(unit_a_round10);
    assign rotation_x_next = saturate12(unit_b_round10);
    assign rotation_y_next = saturate12(unit_c_round10);
    assign rotation_z_next = saturate12(unit_d_round10);

    // loop and axis-correction registers
    logic signed [11:0] corrected1;
    logic signed [11:0] corrected3;

    logic loop_phase1_clk;

    // L0 results
    always_ff @(posedge loop_phase0_clk) begin
        unit_w <= unit_a_round10[13:0];
        unit_x <= unit_b_round10[13:0];
        cross1 <= unit_c_round9;
        cross3 <= unit_d_round9;
    end

    // L1 results
    clock_gate u_loop_phase1_gate (
        .clk(datapath_clk),
        .enable(loop_phase[1]),
        .test_enable(scan_en),
        .gated_clk(loop_phase1_clk)
    );

    always_ff @(posedge loop_phase1_clk) begin
        unit_y <= unit_a_round10[13:0];
        unit_z <= unit_b_round10[13:0];
    end

    // results of every loop cycle
    always_ff @(posedge datapath_clk) begin
        cross2 <= unit_d_round9;
        square_partial <= unit_c_sum[27:0];
        gain <= unit_c_round11;
        corrected1 <= saturate12(unit_a_round10);
        corrected3 <= saturate12(unit_b_round10);
    end

    // axis vectoring CORDIC: sign fold and iterations 0-1 in cycle 11, then 2-13 in 12-15
    logic signed [15:0] vector_x;
    logic signed [15:0] vector_y;
    logic [15:0]        vector_angle;
    logic [2:0]         vector_turns;
    logic               vector_zero;
    logic signed [15:0] vector_x_first;
    logic signed [15:0] vector_y_first;
    logic [2:0]         vector_turns_first;
    logic [15:0]        vector_angle_start;
    logic signed [15:0] vector_x_next;
    logic signed [15:0] vector_y_next;
    logic [15:0]        vector_angle_next;

    always_comb begin
        logic signed [15:0] x;
        logic signed [15:0] y;
        x = {{2{corrected3[11]}}, corrected3, 2'b00};
        y = {{2{corrected1[11]}}, corrected1, 2'b00};
        vector_turns_first[2] = x < 0;
        if (x < 0) begin
            x = -x;
            y = -y;
        end
        for (int i = 0; i < 2; i++) begin
            vector_turns_first[1 - i] = y >= 0;
            if (y >= 0) begin
                {x, y} = {x + (y >>> i), y - (x >>> i)};
            end else begin
                {x, y} = {x - (y >>> i), y + (x >>> i)};
            end
        end
        vector_x_first = x;
        vector_y_first = y;
    end

    // angle after the fold and iterations 0-1, from their three decisions
    always_comb begin
        vector_angle_start = vector_turns[2] ? 16'd32768 : 16'd0;
        vector_angle_start = vector_turns[1] ? vector_angle_start + ATAN[0]
                                             : vector_angle_start - ATAN[0];
        vector_angle_start = vector_turns[0] ? vector_angle_start + ATAN[1]
                                             : vector_angle_start - ATAN[1];
    end

    always_comb begin
        logic signed [15:0] x;
        logic signed [15:0] y;
        logic [15:0]        angle;
        logic signed [15:0] x_shifted;
        logic signed [15:0] y_shifted;
        logic [15:0]        step;
        x = vector_x;
        y = vector_y;
        angle = stage_valid[11] ? vector_angle_start : vector_angle;
        for (int j = 0; j < 3; j++) begin
            case (1'b1)
                stage_valid[11]: begin
                    x_shifted = x >>> (2 + j);
                    y_shifted = y >>> (2 + j);
                    step = ATAN[2 + j];
                end
                stage_valid[12]: begin
                    x_shifted = x >>> (5 + j);
                    y_shifted = y >>> (5 + j);
                    step = ATAN[5 + j];
                end
                stage_valid[13]: begin
                    x_shifted = x >>> (8 + j);
                    y_shifted = y >>> (8 + j);
                    step = ATAN[8 + j];
                end
                default: begin
                    x_shifted = x >>> (11 + j);
                    y_shifted = y >>> (11 + j);
                    step = ATAN[11 + j];
                end
            endcase
            if (y >= 0) begin
                x = x + y_shifted;
                y = y - x_shifted;
                angle = angle + step;
            end else begin
                x = x - y_shifted;
                y = y + x_shifted;
                angle = angle - step;
            end
        end
        vector_x_next = x;
        vector_y_next = y;
        vector_angle_next = angle;
    end

    // A pixel writes x and y at edges 11 to 14 and its angle at edges 12 to 15, so the next
    // pixel's start at edge 15 drops only x and y of the last cycle. x never shrinks in
    // vectoring mode, so it is zero after iteration 10 exactly when the input was (0, 0).
    always_ff @(posedge datapath_clk) begin
        if (stage_valid[10]) begin
            vector_x <= vector_x_first;
            vector_y <= vector_y_first;
        end else begin
            vector_x <= vector_x_next;
            vector_y <= vector_y_next;
        end
        vector_turns <= vector_turns_first;
        vector_angle <= vector_angle_next;
        vector_zero <= vector_x == '0;
    end

    // outputs
    logic [11:0] angle_rounded;
    logic [11:0] angle_result;

    assign angle_rounded = (vector_angle[15:4] + 12'(vector_angle[3]))
                         & ~12'(vector_angle[3:0] == 4'b1000);

    // AXIS_NEGATE (release 2.1): a line whose copy is set leaves with (4096 - a) mod 4096. The
    // copy is loaded at the line's depth-0 issue and stands while the line's results pass here.
    assign angle_result = vector_zero ? '0 : angle_rounded;

    logic stage15_clk;

    clock_gate u_stage15_gate (
        .clk(datapath_clk),
        .enable(stage_valid[15]),
        .test_enable(scan_en),
        .gated_clk(stage15_clk)
    );

    always_ff @(posedge stage15_clk) begin
        res_first <= first_d;
        res_pad <= pad_d;
        res_depth <= depth_d;
        res_retardation <= retardation_d;
        res_uniformity <= uniformity_d;
        res_axis_angle <= line_axis_negate ? 12'd0 - angle_result : angle_result;
    end

endmodule
