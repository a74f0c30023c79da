// Vectoring CORDIC engine of the differential stage, two iterations per cycle.
// From iteration 8 on, y stays within +-2^12, so a tail engine keeps 14 bits of it.
module psoct_diff_cordic #(
    parameter int FIRST = 0,
    parameter bit SHADOW = 1'b1,
    parameter bit ANGLE = 1'b0,
    parameter int Y_WIDTH = 19,
    parameter int COPIES = 2 + 2 * int'(SHADOW) + int'(ANGLE)
) (
    input  logic               clk,
    input  logic               load,
    input  logic [COPIES-1:0][3:0] step,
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

    // copies of the step and of the sign of y, one per register group
    localparam int X_COPY = 0;
    localparam int Y_COPY = 1;
    localparam int SHADOW_X_COPY = SHADOW ? 2 : X_COPY;
    localparam int SHADOW_Y_COPY = SHADOW ? 3 : Y_COPY;
    localparam int ANGLE_COPY = ANGLE ? COPIES - 1 : X_COPY;

    function automatic logic signed [19:0] shifted(input logic signed [19:0] value, input logic [3:0] select,
                                                   input int amount);
        shifted = '0;
        for (int option = 0; option < 4; option++) begin
            if (select[option]) begin
                shifted = shifted | (value >>> (amount + 2 * option));
            end
        end
    endfunction

    function automatic logic [14:0] arctangent_step(input logic [3:0] select, input int amount);
        arctangent_step = '0;
        for (int option = 0; option < 4; option++) begin
            if (select[option]) begin
                arctangent_step = arctangent_step | arctangent(amount + 2 * option);
            end
        end
    endfunction

    // The sign of y steers about seventy adders in the first iteration, so each group reads its own
    // copy of it from a register instead of the one y flip-flop.
    logic [COPIES-1:0] negative;

    // two iterations from the state
    always_comb begin
        logic signed [19:0] x_now;
        logic signed [Y_WIDTH-1:0] y_now;
        logic signed [15:0] shadow_x_now;
        logic signed [15:0] shadow_y_now;
        logic [14:0]        angle_now;

        x_now = x;
        y_now = y;
        shadow_x_now = shadow_x;
        shadow_y_now = shadow_y;
        angle_now = angle;
        for (int half = 0; half < 2; half++) begin
            logic signed [19:0] y_shifted;
            logic signed [Y_WIDTH-1:0] x_shifted;
            logic signed [15:0] shadow_y_shifted;
            logic signed [15:0] shadow_x_shifted;
            logic [14:0]        angle_step;
            logic [COPIES-1:0]  upward;

            y_shifted = shifted(20'(y_now), step[X_COPY], FIRST + half);
            x_shifted = Y_WIDTH'(shifted(x_now, step[Y_COPY], FIRST + half));
            shadow_y_shifted = 16'(shifted(20'(shadow_y_now), step[SHADOW_X_COPY], FIRST + half));
            shadow_x_shifted = 16'(shifted(20'(shadow_x_now), step[SHADOW_Y_COPY], FIRST + half));
            angle_step = arctangent_step(step[ANGLE_COPY], FIRST + half);
            upward = half == 0 ? ~negative : {COPIES{~y_now[Y_WIDTH-1]}};

            x_now = upward[X_COPY] ? x_now + y_shifted : x_now - y_shifted;
            y_now = upward[Y_COPY] ? y_now - x_shifted : y_now + x_shifted;
            shadow_x_now = upward[SHADOW_X_COPY] ? shadow_x_now + shadow_y_shifted
                                                 : shadow_x_now - shadow_y_shifted;
            shadow_y_now = upward[SHADOW_Y_COPY] ? shadow_y_now - shadow_x_shifted
                                                 : shadow_y_now + shadow_x_shifted;
            angle_now = upward[ANGLE_COPY] ? angle_now + angle_step : angle_now - angle_step;
        end
        next_x = x_now;
        next_y = y_now;
        next_shadow_x = shadow_x_now;
        next_shadow_y = shadow_y_now;
        next_angle = angle_now;
    end

    // The state takes the next value on every cycle of the gated clock, not only on its own steps,
    // because each step reads only what the step before it wrote.
    always_ff @(posedge clk) begin
        if (load) begin
            x <= load_x;
            y <= load_y;
            negative <= {COPIES{load_y[Y_WIDTH-1]}};
        end else begin
            x <= next_x;
            y <= next_y;
            negative <= {COPIES{next_y[Y_WIDTH-1]}};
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
