// Depth recursion: keeps the line's overlying one-way rotation as a unit quaternion, turns
// each measured axis back by it and gives the axis angle. A pixel spends cycles 1-4 in a
// folded rotation CORDIC and 5-7 on one multiplier for the step quaternion, cycles 8-11 in
// the loop q(z) = renorm(q_step (x) q(z-1)), whose 12 multipliers also do the axis
// correction, and cycles 11-16 in a folded vectoring CORDIC. Pixels are at least four
// cycles apart, and every shared register or multiplier is used within four cycles of one
// pixel.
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

    localparam int STAGES = 16;

    // CORDIC angle table, 16-bit binary angle
    localparam logic [15:0] ATAN [14] = '{
        16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
        16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
    };

    // The step rotation CORDIC's first two iterations are the same for every RET, because RET
    // never exceeds 4095. Iterations 2-5 then take one of eight paths, and RET's interval among
    // ROTATE_BOUNDS tells which. Each path gives the x and y after iteration 5 and the offset
    // from RET to its angle.
    localparam logic [11:0] ROTATE_BOUNDS [7] = '{
        12'd155, 12'd801, 12'd1447, 12'd2098, 12'd2749, 12'd3356, 12'd3963
    };
    localparam logic signed [15:0] ROTATE_X5 [8] = '{
        16'sd16377, 16'sd16363, 16'sd16285, 16'sd16145,
        16'sd15940, 16'sd15674, 16'sd15394, 16'sd15016
    };
    localparam logic signed [15:0] ROTATE_Y5 [8] = '{
        -16'sd266, 16'sd756, 16'sd1759, 16'sd2771,
        16'sd3772, 16'sd4758, 16'sd5597, 16'sd6547
    };
    localparam logic signed [13:0] ROTATE_OFFSET5 [8] = '{
        14'sd171, -14'sd481, -14'sd1121, -14'sd1773,
        -14'sd2423, -14'sd3075, -14'sd3637, -14'sd4289
    };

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

    // Copies of stage_valid for the shared blocks' multiplexers. Each loads from the stage
    // before, so its selects come straight from a flip-flop, and every operand group has its
    // own copy to keep the fanout down.
    logic [3:0] rotate_x_phase;
    logic [3:0] rotate_y_phase;
    logic [3:0] vector_x_phase;
    logic [3:0] vector_y_phase;
    logic [3:0] unit_a_a_phase;
    logic [3:0] unit_a_b_phase;
    logic [3:0] unit_b_a_phase;
    logic [3:0] unit_b_b_phase;
    logic [3:0] unit_c_a_phase;
    logic [3:0] unit_c_b_phase;
    logic [3:0] unit_d_a_phase;
    logic [3:0] unit_d_b_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotate_x_phase <= '0;
            rotate_y_phase <= '0;
            vector_x_phase <= '0;
            vector_y_phase <= '0;
            unit_a_a_phase <= '0;
            unit_a_b_phase <= '0;
            unit_b_a_phase <= '0;
            unit_b_b_phase <= '0;
            unit_c_a_phase <= '0;
            unit_c_b_phase <= '0;
            unit_d_a_phase <= '0;
            unit_d_b_phase <= '0;
        end else begin
            rotate_x_phase <= {stage_valid[2:0], loc_valid};
            rotate_y_phase <= {stage_valid[2:0], loc_valid};
            vector_x_phase <= stage_valid[13:10];
            vector_y_phase <= stage_valid[13:10];
            unit_a_a_phase <= stage_valid[9:6];
            unit_a_b_phase <= stage_valid[9:6];
            unit_b_a_phase <= stage_valid[9:6];
            unit_b_b_phase <= stage_valid[9:6];
            unit_c_a_phase <= stage_valid[9:6];
            unit_c_b_phase <= stage_valid[9:6];
            unit_d_a_phase <= stage_valid[9:6];
            unit_d_b_phase <= stage_valid[9:6];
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

    // one input of a one-hot multiplexer, sign-extended to 16 bits
    function automatic logic signed [15:0] pick(input logic select,
                                                input logic signed [15:0] value);
        return value & {16{select}};
    endfunction

    // step rotation CORDIC: iterations 2-5 by table in cycle 0, then 6-7, 8-9, 10-11 and
    // 12-13 in cycles 1-4
    logic [2:0]         rotate_path;
    logic [2:0]         rotate_path_next;
    logic signed [13:0] rotate_angle5;
    logic signed [15:0] rotate_x;
    logic signed [15:0] rotate_y;
    logic signed [13:0] rotate_angle;
    logic signed [15:0] rotate_x_next;
    logic signed [15:0] rotate_y_next;
    logic signed [13:0] rotate_angle_next;

    always_comb begin
        logic [6:0] above;
        for (int i = 0; i < 7; i++) begin
            above[i] = loc_retardation >= ROTATE_BOUNDS[i];
        end
        rotate_path_next[2] = above[3];
        rotate_path_next[1] = above[1] && !above[3] || above[5];
        rotate_path_next[0] = above[0] && !above[1] || above[2] && !above[3]
                            || above[4] && !above[5] || above[6];
        rotate_angle5 = $signed({2'b00, loc_retardation}) + ROTATE_OFFSET5[rotate_path_next];
    end

    always_ff @(posedge loc_valid_clk) begin
        rotate_path <= rotate_path_next;
    end

    // Cycle 1 starts from the table rather than from the registers, so that a pixel writes
    // x and y only at edges 1 to 4 and the next pixel can start at edge 4.
    always_comb begin
        logic signed [15:0] x;
        logic signed [15:0] y;
        logic signed [13:0] angle;
        logic signed [15:0] x_shifted;
        logic signed [15:0] y_shifted;
        logic [15:0]        step;
        x = rotate_x_phase[0] ? ROTATE_X5[rotate_path] : rotate_x;
        y = rotate_y_phase[0] ? ROTATE_Y5[rotate_path] : rotate_y;
        angle = rotate_angle;
        for (int j = 0; j < 2; j++) begin
            x_shifted = (pick(rotate_x_phase[0], x >>> (6 + j))
                           | pick(rotate_x_phase[1], x >>> (8 + j)))
                        | (pick(rotate_x_phase[2], x >>> (10 + j))
                           | pick(rotate_x_phase[3], x >>> (12 + j)));
            y_shifted = (pick(rotate_y_phase[0], y >>> (6 + j))
                           | pick(rotate_y_phase[1], y >>> (8 + j)))
                        | (pick(rotate_y_phase[2], y >>> (10 + j))
                           | pick(rotate_y_phase[3], y >>> (12 + j)));
            step = '0;
            for (int k = 0; k < 4; k++) begin
                if (rotate_y_phase[k]) begin
                    step |= ATAN[6 + 2 * k + j];
                end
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
        rotate_x <= rotate_x_next;
        rotate_y <= rotate_y_next;
        if (loc_valid) begin
            rotate_angle <= rotate_angle5;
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
    always_ff @(posedge datapath_clk) begin
        negative_x <= -step_x;
        negative_y <= -step_y;
        negative_z <= -step_z;
    end

    // A value fits 12 bits when its top nine bits agree.
    function automatic logic signed [11:0] saturate12(input logic signed [19:0] value);
        if (&value[19:11] || !(|value[19:11])) begin
            return value[11:0];
        end else begin
            return {value[19], {11{!value[19]}}};
        end
    endfunction

    // overlying rotation q(z-1), identity before depth 0 of a line
    logic signed [11:0] rotation_w;
    logic signed [11:0] rotation_x;
    logic signed [11:0] rotation_y;
    logic signed [11:0] rotation_z;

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

    // unit A: -r_w, -r_y, e1, scale of u_w
    logic signed [13:0] unit_a_a0;
    logic signed [11:0] unit_a_a1;
    logic signed [11:0] unit_a_a2;
    logic signed [10:0] unit_a_a3;
    logic signed [15:0] unit_a_b0;
    logic signed [14:0] unit_a_b1;
    logic signed [14:0] unit_a_b2;
    logic signed [11:0] unit_a_b3;
    logic signed [14:0] unit_a_correction;
    logic signed [29:0] unit_a_addend;
    logic signed [29:0] unit_a_sum;

    always_comb begin
        unit_a_a0 = 14'(pick(unit_a_a_phase[0] | unit_a_a_phase[1], negative_w)
                        | pick(unit_a_a_phase[2], rotation_w) | pick(unit_a_a_phase[3], unit_w));
        unit_a_a1 = 12'(pick(unit_a_a_phase[0] | unit_a_a_phase[1], step_x)
                        | pick(unit_a_a_phase[2], ~rotation_y));
        unit_a_a2 = 12'(pick(unit_a_a_phase[0], step_y) | pick(unit_a_a_phase[1], negative_y)
                        | pick(unit_a_a_phase[2], rotation_z));
        unit_a_a3 = 11'(pick(unit_a_a_phase[0], step_z) | pick(unit_a_a_phase[1], negative_z));

        unit_a_b0 = (pick(unit_a_b_phase[0], rotation_w) | pick(unit_a_b_phase[1], rotation_y))
                  | (pick(unit_a_b_phase[2], cross1) | pick(unit_a_b_phase[3], gain));
        unit_a_b1 = 15'(pick(unit_a_b_phase[0], rotation_x) | pick(unit_a_b_phase[1], rotation_z)
                        | pick(unit_a_b_phase[2], cross3));
        unit_a_b2 = 15'(pick(unit_a_b_phase[0], rotation_y) | pick(unit_a_b_phase[1], rotation_w)
                        | pick(unit_a_b_phase[2], cross2));
        unit_a_b3 = 12'(pick(unit_a_b_phase[0], rotation_z) | pick(unit_a_b_phase[1], rotation_x));
    end

    assign unit_a_correction = unit_a_b_phase[2] ? cross3 : '0;
    assign unit_a_addend = {unit_a_b_phase[2] ? {{8{n1_c[11]}}, n1_c} : 20'd0, 10'd512};

    psoct_recur_dot #(
        .A0_WIDTH(14),
        .B0_WIDTH(16),
        .A1_WIDTH(12),
        .B1_WIDTH(15),
        .A2_WIDTH(12),
        .B2_WIDTH(15),
        .A3_WIDTH(11),
        .B3_WIDTH(12),
        .CORRECTION_WIDTH(15),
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
        .correction(unit_a_correction),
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
    logic signed [14:0] unit_b_correction;
    logic signed [29:0] unit_b_addend;
    logic signed [29:0] unit_b_sum;

    always_comb begin
        unit_b_a0 = 14'(pick(unit_b_a_phase[0] | unit_b_a_phase[1], negative_w)
                        | pick(unit_b_a_phase[2], rotation_w) | pick(unit_b_a_phase[3], unit_x));
        unit_b_a1 = 12'(pick(unit_b_a_phase[0] | unit_b_a_phase[1], negative_x)
                        | pick(unit_b_a_phase[2], ~rotation_x));
        unit_b_a2 = 12'(pick(unit_b_a_phase[0], negative_y) | pick(unit_b_a_phase[1], step_y)
                        | pick(unit_b_a_phase[2], rotation_y));
        unit_b_a3 = 11'(pick(unit_b_a_phase[0], step_z) | pick(unit_b_a_phase[1], negative_z));

        unit_b_b0 = (pick(unit_b_b_phase[0], rotation_x) | pick(unit_b_b_phase[1], rotation_z))
                  | (pick(unit_b_b_phase[2], cross3) | pick(unit_b_b_phase[3], gain));
        unit_b_b1 = 15'(pick(unit_b_b_phase[0], rotation_w) | pick(unit_b_b_phase[1], rotation_y)
                        | pick(unit_b_b_phase[2], cross2));
        unit_b_b2 = 15'(pick(unit_b_b_phase[0], rotation_z) | pick(unit_b_b_phase[1], rotation_x)
                        | pick(unit_b_b_phase[2], cross1));
        unit_b_b3 = 12'(pick(unit_b_b_phase[0], rotation_y) | pick(unit_b_b_phase[1], rotation_w));
    end

    assign unit_b_correction = unit_b_b_phase[2] ? cross2 : '0;
    assign unit_b_addend = {unit_b_b_phase[2] ? {{8{n3_c[11]}}, n3_c} : 20'd0, 10'd512};

    psoct_recur_dot #(
        .A0_WIDTH(14),
        .B0_WIDTH(16),
        .A1_WIDTH(12),
        .B1_WIDTH(15),
        .A2_WIDTH(12),
        .B2_WIDTH(15),
        .A3_WIDTH(11),
        .B3_WIDTH(12),
        .CORRECTION_WIDTH(15),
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
        .correction(unit_b_correction),
        .addend(unit_b_addend),
        .sum(unit_b_sum)
    );

    // unit C: (q x n)_1, the two halves of |u|^2 - 3 x 2^20, scale of u_y
    logic signed [13:0] unit_c_a0;
    logic signed [13:0] unit_c_a1;
    logic signed [15:0] unit_c_b0;
    logic signed [13:0] unit_c_b1;
    logic signed [11:0] unit_c_correction;
    logic signed [29:0] unit_c_addend;
    logic signed [29:0] unit_c_sum;

    always_comb begin
        unit_c_a0 = 14'(pick(unit_c_a_phase[0], rotation_z) | pick(unit_c_a_phase[1], unit_w)
                        | pick(unit_c_a_phase[2] | unit_c_a_phase[3], unit_y));
        unit_c_a1 = 14'(pick(unit_c_a_phase[0], ~rotation_y) | pick(unit_c_a_phase[1], unit_x)
                        | pick(unit_c_a_phase[2], unit_z));

        unit_c_b0 = (pick(unit_c_b_phase[0], n2_b) | pick(unit_c_b_phase[1], unit_w))
                  | (pick(unit_c_b_phase[2], unit_y) | pick(unit_c_b_phase[3], gain));
        unit_c_b1 = 14'(pick(unit_c_b_phase[0], n3_b) | pick(unit_c_b_phase[1], unit_x)
                        | pick(unit_c_b_phase[2], unit_z));

        unit_c_addend = '0;
        if (unit_c_b_phase[0]) begin
            unit_c_addend |= 30'sd256;
        end
        if (unit_c_b_phase[1]) begin
            unit_c_addend |= -30'sd3144704;
        end
        if (unit_c_b_phase[2]) begin
            unit_c_addend |= square_partial;
        end
        if (unit_c_b_phase[3]) begin
            unit_c_addend |= 30'sd512;
        end
    end

    assign unit_c_correction = unit_c_b_phase[0] ? n3_b : '0;

    psoct_recur_dot #(
        .A0_WIDTH(14),
        .B0_WIDTH(16),
        .A1_WIDTH(14),
        .B1_WIDTH(14),
        .A2_WIDTH(1),
        .B2_WIDTH(1),
        .A3_WIDTH(1),
        .B3_WIDTH(1),
        .CORRECTION_WIDTH(12),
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
        .correction(unit_c_correction),
        .addend(unit_c_addend),
        .sum(unit_c_sum)
    );

    // unit D: (q x n)_3, (q x n)_2, scale of u_z
    logic signed [13:0] unit_d_a0;
    logic signed [11:0] unit_d_a1;
    logic signed [15:0] unit_d_b0;
    logic signed [11:0] unit_d_b1;
    logic signed [11:0] unit_d_correction;
    logic signed [29:0] unit_d_addend;
    logic signed [29:0] unit_d_sum;

    always_comb begin
        unit_d_a0 = 14'(pick(unit_d_a_phase[0], rotation_y) | pick(unit_d_a_phase[1], rotation_x)
                        | pick(unit_d_a_phase[3], unit_z));
        unit_d_a1 = 12'(pick(unit_d_a_phase[0], ~rotation_x)
                        | pick(unit_d_a_phase[1], ~rotation_z));

        unit_d_b0 = pick(unit_d_b_phase[0], n1_b) | pick(unit_d_b_phase[1], n3_c)
                  | pick(unit_d_b_phase[3], gain);
        unit_d_b1 = 12'(pick(unit_d_b_phase[0], n2_b) | pick(unit_d_b_phase[1], n1_c));
        unit_d_correction = unit_d_b1;
        unit_d_addend = {unit_d_b_phase[3], unit_d_b_phase[0] | unit_d_b_phase[1], 8'd0};
    end

    psoct_recur_dot #(
        .A0_WIDTH(14),
        .B0_WIDTH(16),
        .A1_WIDTH(12),
        .B1_WIDTH(12),
        .A2_WIDTH(1),
        .B2_WIDTH(1),
        .A3_WIDTH(1),
        .B3_WIDTH(1),
        .CORRECTION_WIDTH(12),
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
        .correction(unit_d_correction),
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

    // L3 results, or the identity
    always_ff @(posedge rotation_clk) begin
        if (rotation_identity) begin
            rotation_w <= 12'sd1024;
            rotation_x <= '0;
            rotation_y <= '0;
            rotation_z <= '0;
        end else begin
            rotation_w <= saturate12(unit_a_round10);
            rotation_x <= saturate12(unit_b_round10);
            rotation_y <= saturate12(unit_c_round10);
            rotation_z <= saturate12(unit_d_round10);
        end
    end

    // loop and axis-correction registers; e1 and e3 are saturated in cycle 11
    logic signed [19:0] corrected1;
    logic signed [19:0] corrected3;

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
        corrected1 <= unit_a_round10;
        corrected3 <= unit_b_round10;
    end

    // axis vectoring CORDIC: sign fold and iterations 0-2 in cycle 11, 3-10 in 12-15 and
    // 11-13 with the rounding in cycle 16
    logic signed [15:0] vector_fold_x;
    logic signed [15:0] vector_fold_y;
    logic [3:0]         vector_turns;
    logic signed [15:0] vector_x;
    logic signed [15:0] vector_y;
    logic [15:0]        vector_angle;
    logic signed [15:0] vector_x_first;
    logic signed [15:0] vector_y_first;
    logic [2:0]         vector_turns_first;
    logic signed [15:0] vector_fold_x_next;
    logic signed [15:0] vector_fold_y_next;
    logic               vector_turn2;
    logic [15:0]        vector_angle_start;
    logic signed [15:0] vector_x_next;
    logic signed [15:0] vector_y_next;
    logic [15:0]        vector_angle_next;

    // The fold and iterations 0-1 act on multiples of four, so they are exact and linear.
    // With s = -1 when x < 0, and the signs d1 and d0 of the two iterations, the result is
    // x2 = s (k1 a + k2 b) and y2 = s (k1 b - k2 a) for a = x/4 and b = y/4, where
    // (k1, k2) is (2, 6 d1) if d0 = d1 and (6, 2 d1) otherwise. Both candidates are summed
    // while d0 is still being found, and the negations become complements plus constants.
    always_comb begin
        logic signed [15:0] a;
        logic signed [15:0] b;
        logic               fold;
        logic               turn1;
        logic               turn0;
        logic               b_zero;
        logic               b_negated;
        logic signed [15:0] a_folded;
        logic signed [15:0] b_folded;
        logic signed [15:0] a_turned;
        logic signed [15:0] b_turned;
        logic signed [15:0] difference;
        logic signed [15:0] difference_negated;
        logic signed [15:0] x_same;
        logic signed [15:0] x_opposite;
        logic signed [15:0] y_same;
        logic signed [15:0] y_opposite;
        a = 16'(saturate12(corrected3));
        b = 16'(saturate12(corrected1));
        b_zero = corrected1 == '0;

        // d1 = +1 when s b >= 0
        fold = corrected3[19];
        turn1 = fold ? corrected1[19] || b_zero : !corrected1[19];

        // d0 = +1 when s (b - d1 a) >= 0
        difference = turn1 ? b - a : b + a;
        difference_negated = turn1 ? a - b : -a - b;
        turn0 = fold ? difference_negated >= 0 : difference >= 0;

        // s a, s d1 b and -s d1 a as complements; the missing ones go into the constants
        b_negated = fold ^ !turn1;
        a_folded = a ^ {16{fold}};
        b_folded = b ^ {16{fold}};
        a_turned = a ^ {16{!b_negated}};
        b_turned = b ^ {16{b_negated}};
        x_same = (a_folded <<< 1) + (b_turned <<< 2) + (b_turned <<< 1)
               + 16'(2 * fold + 6 * b_negated);
        x_opposite = (a_folded <<< 2) + (a_folded <<< 1) + (b_turned <<< 1)
                   + 16'(6 * fold + 2 * b_negated);
        y_same = (b_folded <<< 1) + (a_turned <<< 2) + (a_turned <<< 1)
               + 16'(2 * fold + 6 * !b_negated);
        y_opposite = (b_folded <<< 2) + (b_folded <<< 1) + (a_turned <<< 1)
                   + 16'(6 * fold + 2 * !b_negated);

        vector_turns_first = {fold, turn1, turn0};
        vector_x_first = turn0 == turn1 ? x_same : x_opposite;
        vector_y_first = turn0 == turn1 ? y_same : y_opposite;
    end

    // iteration 2
    always_comb begin
        vector_turn2 = vector_y_first >= 0;
        if (vector_turn2) begin
            vector_fold_x_next = vector_x_first + (vector_y_first >>> 2);
            vector_fold_y_next = vector_y_first - (vector_x_first >>> 2);
        end else begin
            vector_fold_x_next = vector_x_first - (vector_y_first >>> 2);
            vector_fold_y_next = vector_y_first + (vector_x_first >>> 2);
        end
    end

    // The fold registers are read only in the next cycle, so they can load at every edge.
    always_ff @(posedge datapath_clk) begin
        vector_fold_x <= vector_fold_x_next;
        vector_fold_y <= vector_fold_y_next;
        vector_turns <= {vector_turns_first, vector_turn2};
    end

    // angle after the fold and iterations 0-2, from their four decisions
    always_comb begin
        vector_angle_start = vector_turns[3] ? 16'd32768 : 16'd0;
        for (int i = 0; i < 3; i++) begin
            vector_angle_start = vector_turns[2 - i] ? vector_angle_start + ATAN[i]
                                                     : vector_angle_start - ATAN[i];
        end
    end

    always_comb begin
        logic signed [15:0] x;
        logic signed [15:0] y;
        logic [15:0]        angle;
        logic signed [15:0] x_shifted;
        logic signed [15:0] y_shifted;
        logic [15:0]        step;
        x = vector_x_phase[0] ? vector_fold_x : vector_x;
        y = vector_y_phase[0] ? vector_fold_y : vector_y;
        angle = vector_y_phase[0] ? vector_angle_start : vector_angle;
        for (int j = 0; j < 2; j++) begin
            x_shifted = (pick(vector_x_phase[0], x >>> (3 + j))
                           | pick(vector_x_phase[1], x >>> (5 + j)))
                        | (pick(vector_x_phase[2], x >>> (7 + j))
                           | pick(vector_x_phase[3], x >>> (9 + j)));
            y_shifted = (pick(vector_y_phase[0], y >>> (3 + j))
                           | pick(vector_y_phase[1], y >>> (5 + j)))
                        | (pick(vector_y_phase[2], y >>> (7 + j))
                           | pick(vector_y_phase[3], y >>> (9 + j)));
            step = '0;
            for (int k = 0; k < 4; k++) begin
                if (vector_y_phase[k]) begin
                    step |= ATAN[3 + 2 * k + j];
                end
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

    // A pixel writes x, y and the angle at edges 12 to 15, and the next pixel's first write
    // is at edge 16, after cycle 16 has read them.
    always_ff @(posedge datapath_clk) begin
        vector_x <= vector_x_next;
        vector_y <= vector_y_next;
        vector_angle <= vector_angle_next;
    end

    // Iterations 11-13 need only their decisions. Their angle steps and the half LSB of the
    // rounding go into one sum, and rne is that sum with its LSB cleared on an exact tie. x
    // never shrinks in vectoring mode, so it is zero after iteration 10 exactly when the
    // input was (0, 0).
    logic [11:0] angle_rounded;
    logic        vector_zero;

    always_comb begin
        logic signed [15:0] x;
        logic signed [15:0] y;
        logic [15:0]        angle;
        x = vector_x;
        y = vector_y;
        angle = vector_angle + 16'd8;
        for (int i = 11; i < 14; i++) begin
            if (y >= 0) begin
                {x, y} = {x + (y >>> i), y - (x >>> i)};
                angle = angle + ATAN[i];
            end else begin
                {x, y} = {x - (y >>> i), y + (x >>> i)};
                angle = angle - ATAN[i];
            end
        end
        angle_rounded = {angle[15:5], angle[4] && angle[3:0] != '0};
        vector_zero = vector_x == '0;
    end

    // outputs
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
        res_axis_angle <= vector_zero ? '0 : angle_rounded;
    end

endmodule
