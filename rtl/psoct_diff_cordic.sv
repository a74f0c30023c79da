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
            logic [4:0]         amount;
            logic signed [19:0] y_shifted;
            logic signed [Y_WIDTH-1:0] x_shifted;
            logic signed [15:0] shadow_y_shifted;
            logic signed [15:0] shadow_x_shifted;
            logic               upward;

            amount = 5'(FIRST + half) + {2'b00, step, 1'b0};
            y_shifted = 20'(y_now >>> amount);
            x_shifted = Y_WIDTH'(x_now >>> amount);
            shadow_y_shifted = shadow_y_now >>> amount;
            shadow_x_shifted = shadow_x_now >>> amount;
            upward = ~y_now[Y_WIDTH-1];
            if (upward) begin
                x_now = x_now + y_shifted;
                y_now = y_now - x_shifted;
                shadow_x_now = shadow_x_now + shadow_y_shifted;
                shadow_y_now = shadow_y_now - shadow_x_shifted;
                angle_now = angle_now + arctangent(int'(amount));
            end else begin
                x_now = x_now - y_shifted;
                y_now = y_now + x_shifted;
                shadow_x_now = shadow_x_now - shadow_y_shifted;
                shadow_y_now = shadow_y_now + shadow_x_shifted;
                angle_now = angle_now - arctangent(int'(amount));
            end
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
