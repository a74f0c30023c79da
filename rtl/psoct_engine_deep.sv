// Deep-range derivative of psoct_engine: 2,048-bin lines and 1,024 depths, with the demux buffer
// and the history memories as 1024x64 SRAMs on a two-cycle read. It must be built with the macro
// PSOCT_DEEP defined, which selects those memories in ingress and the averaging network.
module psoct_engine_deep #(
    parameter int PIXEL_CYCLES = 4
) (
`include "psoct_engine_ports.svh"
);

    // 2,048-bin lines, 1,024 depths
    localparam int LINE_DEPTHS = 1024;
    localparam logic [31:0] BLOCK_ID = 32'h5053_4F44;

`include "psoct_engine_core.svh"

endmodule
