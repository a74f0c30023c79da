// Sum of four signed products and an addend, each product optionally negated
module psoct_recur_dot #(
    parameter int A0_WIDTH = 12,
    parameter int B0_WIDTH = 12,
    parameter int A1_WIDTH = 12,
    parameter int B1_WIDTH = 12,
    parameter int A2_WIDTH = 12,
    parameter int B2_WIDTH = 12,
    parameter int A3_WIDTH = 12,
    parameter int B3_WIDTH = 12,
    parameter int SUM_WIDTH = 32
) (
    input  logic signed [A0_WIDTH-1:0]  a0,
    input  logic signed [B0_WIDTH-1:0]  b0,
    input  logic signed [A1_WIDTH-1:0]  a1,
    input  logic signed [B1_WIDTH-1:0]  b1,
    input  logic signed [A2_WIDTH-1:0]  a2,
    input  logic signed [B2_WIDTH-1:0]  b2,
    input  logic signed [A3_WIDTH-1:0]  a3,
    input  logic signed [B3_WIDTH-1:0]  b3,
    input  logic [3:0]                  negate,
    input  logic signed [SUM_WIDTH-1:0] addend,
    output logic signed [SUM_WIDTH-1:0] sum
);

    // -a b = (~a) b + b, so a negated product costs one more row in the tree
    logic signed [A0_WIDTH-1:0] term_a0;
    logic signed [A1_WIDTH-1:0] term_a1;
    logic signed [A2_WIDTH-1:0] term_a2;
    logic signed [A3_WIDTH-1:0] term_a3;
    logic signed [B0_WIDTH-1:0] correction0;
    logic signed [B1_WIDTH-1:0] correction1;
    logic signed [B2_WIDTH-1:0] correction2;
    logic signed [B3_WIDTH-1:0] correction3;

    assign term_a0 = a0 ^ {A0_WIDTH{negate[0]}};
    assign term_a1 = a1 ^ {A1_WIDTH{negate[1]}};
    assign term_a2 = a2 ^ {A2_WIDTH{negate[2]}};
    assign term_a3 = a3 ^ {A3_WIDTH{negate[3]}};

    assign correction0 = negate[0] ? b0 : '0;
    assign correction1 = negate[1] ? b1 : '0;
    assign correction2 = negate[2] ? b2 : '0;
    assign correction3 = negate[3] ? b3 : '0;

    assign sum = term_a0 * b0 + term_a1 * b1 + term_a2 * b2 + term_a3 * b3
               + correction0 + correction1 + correction2 + correction3 + addend;

endmodule
