// Birefringence and optic-axis engine of the PS-OCT processor.
// Pixels flow ingress, compensation, averaging network, differential stage,
// depth recursion, egress, one every PIXEL_CYCLES cycles, with no stall
// inside: ingress issues a pixel only against a credit for the output FIFO.
// The register file runs on s_axil_aclk, synchronous with clk.
module psoct_engine #(
    parameter int PIXEL_CYCLES = 4
) (
`include "psoct_engine_ports.svh"
);

    // 1,024-bin lines, 512 depths
    localparam int LINE_DEPTHS = 512;
    localparam logic [31:0] BLOCK_ID = 32'h5053_4F43;

`include "psoct_engine_core.svh"

endmodule
