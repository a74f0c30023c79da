// Depth recursion: keeps the line's overlying one-way rotation as a unit quaternion, turns
// each measured axis back by it and gives the axis angle. A pixel spends cycles 1-3 in a
// folded rotation CORDIC and 4-6 on one multiplier for the step quaternion, cycles 7-10 in
// the loop q(z) = renorm(q_step (x) q(z-1)), whose 13 multipliers also do the axis
// correction, and cycles 10-13 in a folded vectoring CORDIC. Pixels are at least four
// cycles apart, and every shared resource is used within four cycles of one pixel.
module psoct_recur #(
    parameter int PIXEL_CYCLES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        loc_valid,
    input  logic        loc_first,
    input  logic        loc_pad,
    input  logic [8:0]  loc_depth,
    input  logic [11:0] loc_retardation,
    input  logic [35:0] loc_axis,
    input  logic [7:0]  loc_uniformity,
    output logic        res_valid,
    output logic        res_first,
    output logic        res_pad,
    output logic [8:0]  res_depth,
    output logic [11:0] res_retardation,
    output logic [11:0] res_axis_angle,
    output logic [7:0]  res_uniformity
);

    localparam int STAGES = 14;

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

    // pixels closer than PIXEL_CYCLES would collide in the shared multipliers
    assert property (@(posedge clk) disable iff (!rst_n)
        loc_valid |-> stage_valid[PIXEL_CYCLES-2:0] == '0);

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
    logic [8:0]  depth_a;
    logic [11:0] retardation_a;
    logic [7:0]  uniformity_a;
    logic signed [11:0] n1_a;
    logic signed [11:0] n2_a;
    logic signed [11:0] n3_a;

    logic        first_b;
    logic        pad_b;
    logic [8:0]  depth_b;
    logic [11:0] retardation_b;
    logic [7:0]  uniformity_b;
    logic signed [11:0] n1_b;
    logic signed [11:0] n2_b;
    logic signed [11:0] n3_b;

    logic        first_c;
    logic        pad_c;
    logic [8:0]  depth_c;
    logic [11:0] retardation_c;
    logic [7:0]  uniformity_c;
    logic signed [11:0] n1_c;
    logic signed [11:0] n3_c;

    logic        first_d;
    logic        pad_d;
    logic [8:0]  depth_d;
    logic [11:0] retardation_d;
    logic [7:0]  uniformity_d;

    always_ff @(posedge datapath_clk) begin
        if (loc_valid) begin
            first_a <= loc_first;
            pad_a <= loc_pad;
            depth_a <= loc_depth;
            retardation_a <= loc_retardation;
            uniformity_a <= loc_uniformity;
            n1_a <= loc_axis[11:0];
            n2_a <= loc_axis[23:12];
            n3_a <= loc_axis[35:24];
        end
        if (stage_valid[3]) begin
            first_b <= first_a;
            pad_b <= pad_a;
            depth_b <= depth_a;
            retardation_b <= retardation_a;
            uniformity_b <= uniformity_a;
            n1_b <= n1_a;
            n2_b <= n2_a;
            n3_b <= n3_a;
        end
        if (stage_valid[7]) begin
            first_c <= first_b;
            pad_c <= pad_b;
            depth_c <= depth_b;
            retardation_c <= retardation_b;
            uniformity_c <= uniformity_b;
            n1_c <= n1_b;
            n3_c <= n3_b;
        end
        if (stage_valid[11]) begin
            first_d <= first_c;
            pad_d <= pad_c;
            depth_d <= depth_c;
            retardation_d <= retardation_c;
            uniformity_d <= uniformity_c;
        end
    end

    // step rotation CORDIC, iterations 2-5, 6-9 and 10-13 in cycles 1-3
    logic signed [15:0] rotate_x;
    logic signed [15:0] rotate_y;
    logic signed [13:0] rotate_angle;
    logic signed [15:0] rotate_x_next;
    logic signed [15:0] rotate_y_next;
    logic signed [13:0] rotate_angle_next;

    always_comb begin
        logic signed [15:0] x;
        logic signed [15:0] y;
        logic signed [13:0] angle;
        logic signed [15:0] x_shifted;
        logic signed [15:0] y_shifted;
        logic [15:0]        step;
        x = rotate_x;
        y = rotate_y;
        angle = rotate_angle;
        for (int j = 0; j < 4; j++) begin
            if (stage_valid[0]) begin
                x_shifted = x >>> (2 + j);
                y_shifted = y >>> (2 + j);
                step = ATAN[2 + j];
            end else if (stage_valid[1]) begin
                x_shifted = x >>> (6 + j);
                y_shifted = y >>> (6 + j);
                step = ATAN[6 + j];
            end else begin
                x_shifted = x >>> (10 + j);
                y_shifted = y >>> (10 + j);
                step = ATAN[10 + j];
            end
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
        if (loc_valid) begin
            rotate_x <= ROTATE_X2;
            rotate_y <= ROTATE_Y2;
            rotate_angle <= $signed({2'b00, loc_retardation}) - ROTATE_ANGLE2;
        end else if (|stage_valid[2:0]) begin
            rotate_x <= rotate_x_next;
            rotate_y <= rotate_y_next;
            rotate_angle <= rotate_angle_next;
        end
        if (stage_valid[2]) begin
            sine <= rotate_y_next[13:0];
        end
    end

    // step quaternion: pw from the cosine, then one product per cycle for px, py, pz
    logic signed [11:0] step_w;
    logic signed [10:0] step_x;
    logic signed [10:0] step_y;
    logic signed [10:0] step_z;
    logic [11:0]        cosine_rounded;
    logic signed [11:0] step_axis;
    logic signed [25:0] step_product;
    logic signed [11:0] step_rounded;

    assign cosine_rounded = (rotate_x[15:4] + 12'(rotate_x[3]))
                          & ~12'(rotate_x[3:0] == 4'b1000);

    always_comb begin
        if (stage_valid[3]) begin
            step_axis = n1_a;
        end else if (stage_valid[4]) begin
            step_axis = n2_b;
        end else begin
            step_axis = n3_b;
        end
    end

    assign step_product = sine * step_axis + 26'sd8192;
    assign step_rounded = {step_product[25:15], step_product[14] & (step_product[13:0] != '0)};

    always_ff @(posedge datapath_clk) begin
        if (stage_valid[3]) begin
            step_w <= cosine_rounded;
            step_x <= step_rounded[10:0];
        end
        if (stage_valid[4]) begin
            step_y <= step_rounded[10:0];
        end
        if (stage_valid[5]) begin
            step_z <= step_rounded[10:0];
        end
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

    // The identity is written in cycle 6 of a first pixel, which is the cycle in which the
    // pixel before it writes its own result when they are four cycles apart, so it must win.
    always_ff @(posedge datapath_clk) begin
        if (stage_valid[5] && first_b) begin
            rotation_w <= 12'sd1024;
            rotation_x <= '0;
            rotation_y <= '0;
            rotation_z <= '0;
        end else if (stage_valid[9]) begin
            rotation_w <= rotation_w_next;
            rotation_x <= rotation_x_next;
            rotation_y <= rotation_y_next;
            rotation_z <= rotation_z_next;
        end
    end

    // loop operands
    logic [3:0] loop_phase;

    assign loop_phase = stage_valid[9:6];

    logic signed [13:0] unit_w;
    logic signed [13:0] unit_x;
    logic signed [13:0] unit_y;
    logic signed [13:0] unit_z;
    logic signed [14:0] cross1;
    logic signed [14:0] cross2;
    logic signed [14:0] cross3;
    logic [16:0]        magnitude_rounded;
    logic signed [17:0] magnitude_inverse;
    logic signed [11:0] gain_offset;

    // u g = u (1536 - R) = u ~R + 1537 u, so the gain needs no subtractor in the loop
    assign magnitude_inverse = ~$signed({1'b0, magnitude_rounded});
    assign gain_offset = 12'sd1537;

    logic signed [17:0] unit0_a0;
    logic signed [13:0] unit0_a1;
    logic signed [13:0] unit0_a2;
    logic signed [13:0] unit0_a3;
    logic signed [13:0] unit0_b0;
    logic signed [13:0] unit0_b1;
    logic signed [13:0] unit0_b2;
    logic signed [13:0] unit0_b3;
    logic [3:0]         unit0_negate;
    logic signed [30:0] unit0_addend;
    logic signed [30:0] unit0_sum;

    logic signed [17:0] unit1_a0;
    logic signed [14:0] unit1_a1;
    logic signed [14:0] unit1_a2;
    logic signed [10:0] unit1_a3;
    logic signed [13:0] unit1_b0;
    logic signed [13:0] unit1_b1;
    logic signed [11:0] unit1_b2;
    logic signed [11:0] unit1_b3;
    logic [3:0]         unit1_negate;
    logic signed [30:0] unit1_addend;
    logic signed [30:0] unit1_sum;

    logic signed [17:0] unit2_a0;
    logic signed [14:0] unit2_a1;
    logic signed [14:0] unit2_a2;
    logic signed [13:0] unit2_b0;
    logic signed [13:0] unit2_b1;
    logic signed [11:0] unit2_b2;
    logic [2:0]         unit2_negate;
    logic signed [30:0] unit2_addend;
    logic signed [30:0] unit2_sum;

    logic signed [17:0] unit3_a0;
    logic signed [11:0] unit3_a1;
    logic signed [13:0] unit3_b0;
    logic signed [13:0] unit3_b1;
    logic [1:0]         unit3_negate;
    logic signed [30:0] unit3_addend;
    logic signed [30:0] unit3_sum;

    // unit 0: r_w, r_y, |u|^2, scale of u_w
    always_comb begin
        unit0_a0 = '0;
        unit0_a1 = '0;
        unit0_a2 = '0;
        unit0_a3 = '0;
        unit0_b0 = '0;
        unit0_b1 = '0;
        unit0_b2 = '0;
        unit0_b3 = '0;
        unit0_negate = '0;
        unit0_addend = '0;
        case (1'b1)
            loop_phase[0]: begin
                unit0_a0 = step_w;
                unit0_a1 = step_x;
                unit0_a2 = step_y;
                unit0_a3 = step_z;
                unit0_b0 = rotation_w;
                unit0_b1 = rotation_x;
                unit0_b2 = rotation_y;
                unit0_b3 = rotation_z;
                unit0_negate = 4'b1110;
                unit0_addend = 31'sd512;
            end
            loop_phase[1]: begin
                unit0_a0 = step_w;
                unit0_a1 = step_x;
                unit0_a2 = step_y;
                unit0_a3 = step_z;
                unit0_b0 = rotation_y;
                unit0_b1 = rotation_z;
                unit0_b2 = rotation_w;
                unit0_b3 = rotation_x;
                unit0_negate = 4'b0010;
                unit0_addend = 31'sd512;
            end
            loop_phase[2]: begin
                unit0_a0 = unit_w;
                unit0_a1 = unit_x;
                unit0_a2 = unit_y;
                unit0_a3 = unit_z;
                unit0_b0 = unit_w;
                unit0_b1 = unit_x;
                unit0_b2 = unit_y;
                unit0_b3 = unit_z;
                unit0_addend = 31'sd1024;
            end
            loop_phase[3]: begin
                unit0_a0 = magnitude_inverse;
                unit0_a1 = gain_offset;
                unit0_b0 = unit_w;
                unit0_b1 = unit_w;
                unit0_addend = 31'sd512;
            end
            default: begin
            end
        endcase
    end

    // unit 1: r_x, r_z, e1, scale of u_x
    always_comb begin
        unit1_a0 = '0;
        unit1_a1 = '0;
        unit1_a2 = '0;
        unit1_a3 = '0;
        unit1_b0 = '0;
        unit1_b1 = '0;
        unit1_b2 = '0;
        unit1_b3 = '0;
        unit1_negate = '0;
        unit1_addend = '0;
        case (1'b1)
            loop_phase[0]: begin
                unit1_a0 = step_w;
                unit1_a1 = step_x;
                unit1_a2 = step_y;
                unit1_a3 = step_z;
                unit1_b0 = rotation_x;
                unit1_b1 = rotation_w;
                unit1_b2 = rotation_z;
                unit1_b3 = rotation_y;
                unit1_negate = 4'b1000;
                unit1_addend = 31'sd512;
            end
            loop_phase[1]: begin
                unit1_a0 = step_w;
                unit1_a1 = step_x;
                unit1_a2 = step_y;
                unit1_a3 = step_z;
                unit1_b0 = rotation_z;
                unit1_b1 = rotation_y;
                unit1_b2 = rotation_x;
                unit1_b3 = rotation_w;
                unit1_negate = 4'b0100;
                unit1_addend = 31'sd512;
            end
            loop_phase[2]: begin
                unit1_a0 = cross3;
                unit1_a1 = cross1;
                unit1_a2 = cross2;
                unit1_b0 = rotation_y;
                unit1_b1 = rotation_w;
                unit1_b2 = rotation_z;
                unit1_negate = 4'b0110;
                unit1_addend = {{9{n1_c[11]}}, n1_c, 10'd512};
            end
            loop_phase[3]: begin
                unit1_a0 = magnitude_inverse;
                unit1_a1 = gain_offset;
                unit1_b0 = unit_x;
                unit1_b1 = unit_x;
                unit1_addend = 31'sd512;
            end
            default: begin
            end
        endcase
    end

    // unit 2: cross products 1 and 3, e3, scale of u_y
    always_comb begin
        unit2_a0 = '0;
        unit2_a1 = '0;
        unit2_a2 = '0;
        unit2_b0 = '0;
        unit2_b1 = '0;
        unit2_b2 = '0;
        unit2_negate = '0;
        unit2_addend = '0;
        case (1'b1)
            loop_phase[0]: begin
                unit2_a0 = n3_b;
                unit2_a1 = n2_b;
                unit2_b0 = rotation_y;
                unit2_b1 = rotation_z;
                unit2_negate = 3'b010;
                unit2_addend = 31'sd256;
            end
            loop_phase[1]: begin
                unit2_a0 = n2_b;
                unit2_a1 = n1_b;
                unit2_b0 = rotation_x;
                unit2_b1 = rotation_y;
                unit2_negate = 3'b010;
                unit2_addend = 31'sd256;
            end
            loop_phase[2]: begin
                unit2_a0 = cross2;
                unit2_a1 = cross3;
                unit2_a2 = cross1;
                unit2_b0 = rotation_x;
                unit2_b1 = rotation_w;
                unit2_b2 = rotation_y;
                unit2_negate = 3'b110;
                unit2_addend = {{9{n3_c[11]}}, n3_c, 10'd512};
            end
            loop_phase[3]: begin
                unit2_a0 = magnitude_inverse;
                unit2_a1 = gain_offset;
                unit2_b0 = unit_y;
                unit2_b1 = unit_y;
                unit2_addend = 31'sd512;
            end
            default: begin
            end
        endcase
    end

    // unit 3: cross product 2, scale of u_z
    always_comb begin
        unit3_a0 = '0;
        unit3_a1 = '0;
        unit3_b0 = '0;
        unit3_b1 = '0;
        unit3_negate = '0;
        unit3_addend = '0;
        case (1'b1)
            loop_phase[0]: begin
                unit3_a0 = n1_b;
                unit3_a1 = n3_b;
                unit3_b0 = rotation_z;
                unit3_b1 = rotation_x;
                unit3_negate = 2'b10;
                unit3_addend = 31'sd256;
            end
            loop_phase[3]: begin
                unit3_a0 = magnitude_inverse;
                unit3_a1 = gain_offset;
                unit3_b0 = unit_z;
                unit3_b1 = unit_z;
                unit3_addend = 31'sd512;
            end
            default: begin
            end
        endcase
    end

    psoct_recur_dot #(
        .A0_WIDTH(18),
        .B0_WIDTH(14),
        .A1_WIDTH(14),
        .B1_WIDTH(14),
        .A2_WIDTH(14),
        .B2_WIDTH(14),
        .A3_WIDTH(14),
        .B3_WIDTH(14),
        .SUM_WIDTH(31)
    ) u_unit0 (
        .a0(unit0_a0),
        .b0(unit0_b0),
        .a1(unit0_a1),
        .b1(unit0_b1),
        .a2(unit0_a2),
        .b2(unit0_b2),
        .a3(unit0_a3),
        .b3(unit0_b3),
        .negate(unit0_negate),
        .addend(unit0_addend),
        .sum(unit0_sum)
    );

    psoct_recur_dot #(
        .A0_WIDTH(18),
        .B0_WIDTH(14),
        .A1_WIDTH(15),
        .B1_WIDTH(14),
        .A2_WIDTH(15),
        .B2_WIDTH(12),
        .A3_WIDTH(11),
        .B3_WIDTH(12),
        .SUM_WIDTH(31)
    ) u_unit1 (
        .a0(unit1_a0),
        .b0(unit1_b0),
        .a1(unit1_a1),
        .b1(unit1_b1),
        .a2(unit1_a2),
        .b2(unit1_b2),
        .a3(unit1_a3),
        .b3(unit1_b3),
        .negate(unit1_negate),
        .addend(unit1_addend),
        .sum(unit1_sum)
    );

    psoct_recur_dot #(
        .A0_WIDTH(18),
        .B0_WIDTH(14),
        .A1_WIDTH(15),
        .B1_WIDTH(14),
        .A2_WIDTH(15),
        .B2_WIDTH(12),
        .A3_WIDTH(1),
        .B3_WIDTH(1),
        .SUM_WIDTH(31)
    ) u_unit2 (
        .a0(unit2_a0),
        .b0(unit2_b0),
        .a1(unit2_a1),
        .b1(unit2_b1),
        .a2(unit2_a2),
        .b2(unit2_b2),
        .a3(1'b0),
        .b3(1'b0),
        .negate({1'b0, unit2_negate}),
        .addend(unit2_addend),
        .sum(unit2_sum)
    );

    psoct_recur_dot #(
        .A0_WIDTH(18),
        .B0_WIDTH(14),
        .A1_WIDTH(12),
        .B1_WIDTH(14),
        .A2_WIDTH(1),
        .B2_WIDTH(1),
        .A3_WIDTH(1),
        .B3_WIDTH(1),
        .SUM_WIDTH(31)
    ) u_unit3 (
        .a0(unit3_a0),
        .b0(unit3_b0),
        .a1(unit3_a1),
        .b1(unit3_b1),
        .a2(1'b0),
        .b2(1'b0),
        .a3(1'b0),
        .b3(1'b0),
        .negate({2'b00, unit3_negate}),
        .addend(unit3_addend),
        .sum(unit3_sum)
    );

    // Each sum already holds half an LSB of its rounding, so rne is the shifted sum with the
    // LSB cleared on an exact tie.
    logic signed [20:0] unit0_round10;
    logic signed [20:0] unit1_round10;
    logic signed [20:0] unit2_round10;
    logic signed [20:0] unit3_round10;
    logic signed [21:0] unit2_round9;
    logic signed [21:0] unit3_round9;
    logic [19:0]        unit0_round11;

    assign unit0_round10 = {unit0_sum[30:11], unit0_sum[10] & (unit0_sum[9:0] != '0)};
    assign unit1_round10 = {unit1_sum[30:11], unit1_sum[10] & (unit1_sum[9:0] != '0)};
    assign unit2_round10 = {unit2_sum[30:11], unit2_sum[10] & (unit2_sum[9:0] != '0)};
    assign unit3_round10 = {unit3_sum[30:11], unit3_sum[10] & (unit3_sum[9:0] != '0)};
    assign unit2_round9 = {unit2_sum[30:10], unit2_sum[9] & (unit2_sum[8:0] != '0)};
    assign unit3_round9 = {unit3_sum[30:10], unit3_sum[9] & (unit3_sum[8:0] != '0)};
    assign unit0_round11 = {unit0_sum[30:12], unit0_sum[11] & (unit0_sum[10:0] != '0)};

    function automatic logic signed [11:0] saturate12(input logic signed [20:0] value);
        if (value > 21'sd2047) begin
            return 12'sd2047;
        end else if (value < -21'sd2048) begin
            return -12'sd2048;
        end else begin
            return value[11:0];
        end
    endfunction

    assign rotation_w_next = saturate12(unit0_round10);
    assign rotation_x_next = saturate12(unit1_round10);
    assign rotation_y_next = saturate12(unit2_round10);
    assign rotation_z_next = saturate12(unit3_round10);

    // loop and axis-correction registers
    logic signed [11:0] corrected1;
    logic signed [11:0] corrected3;

    always_ff @(posedge datapath_clk) begin
        if (loop_phase[0]) begin
            unit_w <= unit0_round10[13:0];
            unit_x <= unit1_round10[13:0];
            cross1 <= unit2_round9[14:0];
            cross2 <= unit3_round9[14:0];
        end
        if (loop_phase[1]) begin
            unit_y <= unit0_round10[13:0];
            unit_z <= unit1_round10[13:0];
            cross3 <= unit2_round9[14:0];
        end
        if (loop_phase[2]) begin
            magnitude_rounded <= unit0_round11[16:0];
            corrected1 <= saturate12(unit1_round10);
            corrected3 <= saturate12(unit2_round10);
        end
    end

    // axis vectoring CORDIC: sign fold and iterations 0-1 in cycle 10, then 2-13 in 11-13
    logic signed [15:0] vector_x;
    logic signed [15:0] vector_y;
    logic [15:0]        vector_angle;
    logic               vector_zero;
    logic signed [15:0] vector_x_start;
    logic signed [15:0] vector_y_start;
    logic [15:0]        vector_angle_start;
    logic signed [15:0] vector_x_next;
    logic signed [15:0] vector_y_next;
    logic [15:0]        vector_angle_next;

    always_comb begin
        logic signed [15:0] x;
        logic signed [15:0] y;
        logic [15:0]        angle;
        x = {{2{corrected3[11]}}, corrected3, 2'b00};
        y = {{2{corrected1[11]}}, corrected1, 2'b00};
        angle = '0;
        if (x < 0) begin
            x = -x;
            y = -y;
            angle = 16'd32768;
        end
        for (int i = 0; i < 2; i++) begin
            if (y >= 0) begin
                {x, y} = {x + (y >>> i), y - (x >>> i)};
                angle = angle + ATAN[i];
            end else begin
                {x, y} = {x - (y >>> i), y + (x >>> i)};
                angle = angle - ATAN[i];
            end
        end
        vector_x_start = x;
        vector_y_start = y;
        vector_angle_start = angle;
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
        angle = vector_angle;
        for (int j = 0; j < 4; j++) begin
            if (stage_valid[10]) begin
                x_shifted = x >>> (2 + j);
                y_shifted = y >>> (2 + j);
                step = ATAN[2 + j];
            end else if (stage_valid[11]) begin
                x_shifted = x >>> (6 + j);
                y_shifted = y >>> (6 + j);
                step = ATAN[6 + j];
            end else begin
                x_shifted = x >>> (10 + j);
                y_shifted = y >>> (10 + j);
                step = ATAN[10 + j];
            end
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

    always_ff @(posedge datapath_clk) begin
        if (stage_valid[9]) begin
            vector_x <= vector_x_start;
            vector_y <= vector_y_start;
            vector_angle <= vector_angle_start;
            vector_zero <= (corrected1 == '0) && (corrected3 == '0);
        end else if (|stage_valid[12:10]) begin
            vector_x <= vector_x_next;
            vector_y <= vector_y_next;
            vector_angle <= vector_angle_next;
        end
    end

    // outputs
    logic [11:0] angle_rounded;

    assign angle_rounded = (vector_angle[15:4] + 12'(vector_angle[3]))
                         & ~12'(vector_angle[3:0] == 4'b1000);

    always_ff @(posedge datapath_clk) begin
        if (stage_valid[13]) begin
            res_first <= first_d;
            res_pad <= pad_d;
            res_depth <= depth_d;
            res_retardation <= retardation_d;
            res_uniformity <= uniformity_d;
            res_axis_angle <= vector_zero ? '0 : angle_rounded;
        end
    end

endmodule
