// Reset synchronizer: assertion and release on clock edges.
// Only the second stage reads the first, which can go metastable. The second
// stage closes the port handshakes and the third resets the rest of the
// domain one cycle later. The third stage is built once for each unit, so
// that each copy is placed among the flip-flops that it resets. test_mode
// hands the raw pin to every output so that scan controls every reset.
module reset_sync #(
    parameter int COPIES = 1
) (
    input  logic              clk,
    input  logic              reset_n_in,
    input  logic              test_mode,
    output logic              port_reset_n,
    output logic [COPIES-1:0] reset_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= reset_n_in;
        stage2 <= stage1;
    end

    // The bypass uses kit multiplexers, because the one that synthesis built from gates let
    // the raw reset reach the domain's flip-flops with test_mode low.
    sg13g2_mux2_1 u_port_bypass (
        .A0(stage2),
        .A1(reset_n_in),
        .S(test_mode),
        .X(port_reset_n)
    );

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
        logic stage3;

        always_ff @(posedge clk) begin
            stage3 <= stage2;
        end

        sg13g2_mux2_1 u_reset_bypass (
            .A0(stage3),
            .A1(reset_n_in),
            .S(test_mode),
            .X(reset_n[copy])
        );
    end

endmodule
