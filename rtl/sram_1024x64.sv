// Single-port 1024x64 SRAM with a two-cycle read, registered at the macro pins
module sram_1024x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        enable,
    input  logic        write,
    input  logic [9:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic [63:0] macro_data;
    logic        read_pending;
    logic        read_due;
    logic        read_clk;

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(write),
        .A_REN(~write),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(macro_data),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(10'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    // The macro's clock-to-output at the slow corner is longer than the clock period, so the
    // read data is taken at the second edge after the access, and the constraints give the path
    // from the macro clock to read_data two cycles. The macro must see no access in between.
    always_ff @(posedge clk) begin
        read_pending <= enable & ~write;
        read_due <= read_pending;
    end

    clock_gate u_read_gate (
        .clk(clk),
        .enable(read_due),
        .test_enable(test_enable),
        .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= macro_data;
    end

    // two-cycle read checks
    // rst_n serves these checks alone. They wait until it was high three edges before, because a
    // random power-up state can hold the synchronized reset high for the first three edges, and
    // they rest in scan shift.
    access_after_read : assert property (@(posedge clk) disable iff (!rst_n || test_enable)
        $past(rst_n, 3) && read_pending |-> !enable)
        else $error("sram_1024x64 %m: access in the cycle after a read, before its data is taken");

    // The capture checks look back at the access itself, not at read_pending or read_due, so that
    // a capture register fed from the wrong stage fails them.
    capture_at_second_edge : assert property (@(posedge clk) disable iff (!rst_n || test_enable)
        $past(rst_n, 3) && $past(enable && !write, 2) |=> read_data === $past(macro_data))
        else $error("sram_1024x64 %m: read data not taken at the second edge after a read");

    held_between_reads : assert property (@(posedge clk) disable iff (!rst_n || test_enable)
        $past(rst_n, 3) && !$past(enable && !write, 2) |=> read_data === $past(read_data))
        else $error("sram_1024x64 %m: read data loaded at an edge other than the second after a read");

endmodule
