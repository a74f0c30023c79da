// Simulation model of the kit's scan clock gate, for simulators that cannot read the kit's cell library
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latch;

    // transparent while the clock is low
    always_latch begin
        if (!CLK) begin
            enable_latch <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
