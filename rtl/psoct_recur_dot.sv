// Sum of four signed products, a correction row and an addend
module psoct_recur_dot #(
    parameter int A0_WIDTH = 12,
    parameter int B0_WIDTH = 12,
    parameter int A1_WIDTH = 12,
    parameter int B1_WIDTH = 12,
    parameter int A2_WIDTH = 12,
    parameter int B2_WIDTH = 12,
    parameter int A3_WIDTH = 12,
    parameter int B3_WIDTH = 12,
    parameter int CORRECTION_WIDTH = 12,
    parameter int SUM_WIDTH = 32
) (
    input  logic signed [A0_WIDTH-1:0]         a0,
    input  logic signed [B0_WIDTH-1:0]         b0,
    input  logic signed [A1_WIDTH-1:0]         a1,
    input  logic signed [B1_WIDTH-1:0]         b1,
    input  logic signed [A2_WIDTH-1:0]         a2,
    input  logic signed [B2_WIDTH-1:0]         b2,
    input  logic signed [A3_WIDTH-1:0]         a3,
    input  logic signed [B3_WIDTH-1:0]         b3,
    input  logic signed [CORRECTION_WIDTH-1:0] correction,
    input  logic signed [SUM_WIDTH-1:0]        addend,
    output logic signed [SUM_WIDTH-1:0]        sum
);

    assign sum = a0 * b0 + a1 * b1 + a2 * b2 + a3 * b3 + correction + addend;

endmodule
