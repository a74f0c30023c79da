// Vectoring CORDIC engine of the differential stage, two iterations per cycle.
// From iteration 8 on, y stays within +-2^12, so a tail engine keeps 14 bits of it.
module psoct_diff_cordic #(
    parameter int FIRST = 0,
    parameter bit SHADOW = 1'b1,
    parameter bit ANGLE = 1'b0,
    parameter int Y_WIDTH = 19
) (
    input  logic               clk,
    input  logic               load,
    input  logic [1:0]         step,
    input  logic signed [19:0] load_x,
    input  logic signed [Y_WIDTH-1:0] load_y,
    input  logic signed [15:0] load_shadow_x,
    input  logic signed [15:0] load_shadow_y,
    input  logic [14:0]        load_angle,
    output logic signed [19:0] x,
    output logic signed [Y_WIDTH-1:0] y,
    output logic signed [15:0] shadow_x,
    output logic signed [15:0] shadow_y,
    output logic [14:0]        angle,
    output logic signed [19:0] next_x,
    output logic signed [Y_WIDTH-1:0] next_y,
    output logic signed [15:0] next_shadow_x,
    output logic signed [15:0] next_shadow_y,
    output logic [14:0]        next_angle
);

    // ATAN16 modulo 2^15, enough for the retardation code
    function automatic logic [14:0] arctangent(input int iteration);
        case (iteration)
            0:       arctangent = 15'd8192;
            1:       arctangent = 15'd4836;
            2:       arctangent = 15'd2555;
            3:       arctangent = 15'd1297;
            4:       arctangent = 15'd651;
            5:       arctangent = 15'd326;
            6:       arctangent = 15'd163;
            7:       arctangent = 15'd81;
            8:       arctangent = 15'd41;
            9:       arctangent = 15'd20;
            10:      arctangent = 15'd10;
            11:      arctangent = 15'd5;
            12:      arctangent = 15'd3;
            default: arctangent = 15'd1;
        endcase
    endfunction

    // Shifts by a constant for each step, so that a step is a four-way choice and not a shifter.
    function automatic logic signed [19:0] shift_wide(input logic signed [19:0] value, input logic [1:0] step,
                                                      input int offset);
        case (step)
            2'd0:    shift_wide = value >>> (FIRST + offset);
            2'd1:    shift_wide = value >>> (FIRST + offset + 2);
            2'd2:    shift_wide = value >>> (FIRST + offset + 4);
            default: shift_wide = value >>> (FIRST + offset + 6);
        endcase
    endfunction

    function automatic logic signed [15:0] shift_shadow(input logic signed [15:0] value, input logic [1:0] step,
                                                        input int offset);
        case (step)
            2'd0:    shift_shadow = value >>> (FIRST + offset);
            2'd1:    shift_shadow = value >>> (FIRST + offset + 2);
            2'd2:    shift_shadow = value >>> (FIRST + offset + 4);
            default: shift_shadow = value >>> (FIRST + offset + 6);
        endcase
    endfunction

    function automatic logic [14:0] step_arctangent(input logic [1:0] step, input int offset);
        case (step)
            2'd0:    step_arctangent = arctangent(FIRST + offset);
            2'd1:    step_arctangent = arctangent(FIRST + offset + 2);
            2'd2:    step_arctangent = arctangent(FIRST + offset + 4);
            default: step_arctangent = arctangent(FIRST + offset + 6);
        endcase
    endfunction

    // first iteration, turned by the sign of the stored y
    logic                      first_upward;
    logic signed [19:0]        first_y_shifted;
    logic signed [Y_WIDTH-1:0] first_x_shifted;
    logic signed [15:0]        first_shadow_y_shifted;
    logic signed [15:0]        first_shadow_x_shifted;
    logic [14:0]               first_arctangent;
    logic [14:0]               first_turn;
    logic signed [19:0]        middle_x;
    logic signed [Y_WIDTH-1:0] middle_y;
    logic signed [15:0]        middle_shadow_x;
    logic signed [15:0]        middle_shadow_y;

    assign first_upward = ~y[Y_WIDTH-1];
    assign first_y_shifted = shift_wide(20'(y), step, 0);
    assign first_x_shifted = Y_WIDTH'(shift_wide(x, step, 0));
    assign first_shadow_y_shifted = shift_shadow(shadow_y, step, 0);
    assign first_shadow_x_shifted = shift_shadow(shadow_x, step, 0);
    assign first_arctangent = step_arctangent(step, 0);

    assign middle_x = first_upward ? x + first_y_shifted : x - first_y_shifted;
    assign middle_y = first_upward ? y - first_x_shifted : y + first_x_shifted;
    assign middle_shadow_x = first_upward ? shadow_x + first_shadow_y_shifted : shadow_x - first_shadow_y_shifted;
    assign middle_shadow_y = first_upward ? shadow_y - first_shadow_x_shifted : shadow_y + first_shadow_x_shifted;
    assign first_turn = first_upward ? first_arctangent : -first_arctangent;

    // second iteration
    // Both turns are formed from the middle values and the sign of the middle y picks one at the
    // end, so that the sign does not have to reach the adders' inputs. The angle takes both
    // arctangents in one addition, since their sum is a constant of the step and the stored sign.
    logic                      second_upward;
    logic signed [19:0]        second_y_shifted;
    logic signed [Y_WIDTH-1:0] second_x_shifted;
    logic signed [15:0]        second_shadow_y_shifted;
    logic signed [15:0]        second_shadow_x_shifted;
    logic [14:0]               second_arctangent;

    assign second_upward = ~middle_y[Y_WIDTH-1];
    assign second_y_shifted = shift_wide(20'(middle_y), step, 1);
    assign second_x_shifted = Y_WIDTH'(shift_wide(middle_x, step, 1));
    assign second_shadow_y_shifted = shift_shadow(middle_shadow_y, step, 1);
    assign second_shadow_x_shifted = shift_shadow(middle_shadow_x, step, 1);
    assign second_arctangent = step_arctangent(step, 1);

    always_comb begin
        logic signed [19:0]        x_up;
        logic signed [19:0]        x_down;
        logic signed [Y_WIDTH-1:0] y_up;
        logic signed [Y_WIDTH-1:0] y_down;
        logic signed [15:0]        shadow_x_up;
        logic signed [15:0]        shadow_x_down;
        logic signed [15:0]        shadow_y_up;
        logic signed [15:0]        shadow_y_down;
        logic [14:0]               angle_up;
        logic [14:0]               angle_down;

        x_up = middle_x + second_y_shifted;
        x_down = middle_x - second_y_shifted;
        y_up = middle_y - second_x_shifted;
        y_down = middle_y + second_x_shifted;
        shadow_x_up = middle_shadow_x + second_shadow_y_shifted;
        shadow_x_down = middle_shadow_x - second_shadow_y_shifted;
        shadow_y_up = middle_shadow_y - second_shadow_x_shifted;
        shadow_y_down = middle_shadow_y + second_shadow_x_shifted;
        angle_up = angle + (first_turn + second_arctangent);
        angle_down = angle + (first_turn - second_arctangent);

        next_x = second_upward ? x_up : x_down;
        next_y = second_upward ? y_up : y_down;
        next_shadow_x = second_upward ? shadow_x_up : shadow_x_down;
        next_shadow_y = second_upward ? shadow_y_up : shadow_y_down;
        next_angle = second_upward ? angle_up : angle_down;
    end

    // The state takes the next value on every cycle of the gated clock, not only on its own steps,
    // because each step reads only what the step before it wrote.
    always_ff @(posedge clk) begin
        if (load) begin
            x <= load_x;
            y <= load_y;
        end else begin
            x <= next_x;
            y <= next_y;
        end
    end

    if (SHADOW) begin : g_shadow
        always_ff @(posedge clk) begin
            if (load) begin
                shadow_x <= load_shadow_x;
                shadow_y <= load_shadow_y;
            end else begin
                shadow_x <= next_shadow_x;
                shadow_y <= next_shadow_y;
            end
        end
    end else begin : g_no_shadow
        assign shadow_x = '0;
        assign shadow_y = '0;
    end

    if (ANGLE) begin : g_angle
        always_ff @(posedge clk) begin
            if (load) begin
                angle <= load_angle;
            end else begin
                angle <= next_angle;
            end
        end
    end else begin : g_no_angle
        assign angle = '0;
    end

endmodule
