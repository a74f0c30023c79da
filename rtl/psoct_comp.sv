// Compensation: K = C J with the line's calibration matrix, then transpose symmetry
// and narrowing to the 60-bit word S. The matrix is loaded when the line read returns,
// and each pixel goes to the multipliers as it arrives. Six shared multipliers form
// one complex K term per slot (K01, K10, K11, K00), the next stage adds up their
// products, and one pair of narrowers rounds the three terms of S. The calibration
// memories also serve the register file through a four-phase handshake.
module psoct_comp #(
    parameter int PIXEL_CYCLES = 4,
    parameter int LINE_DEPTHS = 512,
    localparam int DEPTH_WIDTH = $clog2(LINE_DEPTHS)
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         pix_valid,
    input  logic         pix_first,
    input  logic         pix_pad,
    input  logic [DEPTH_WIDTH-1:0] pix_depth,
    input  logic [127:0] pix_jones,

    input  logic         line_load,
    input  logic [8:0]   line_angle,
    input  logic [3:0]   line_gain_shift,

    input  logic         cal_request,
    input  logic         cal_write,
    input  logic [8:0]   cal_address,
    input  logic         cal_row,
    input  logic [127:0] cal_write_data,
    output logic         cal_acknowledge,
    output logic [63:0]  cal_read_data,

    output logic         sym_early,
    output logic         sym_valid,
    output logic         sym_first,
    output logic         sym_pad,
    output logic [DEPTH_WIDTH-1:0] sym_depth,
    output logic [59:0]  sym_word
);

    localparam int PHASES = 6;

    // pixel phase, one bit per cycle after pix_valid
    // phase 0 to 3: multiplier slots, 1 to 4: sums, 3 to 5: narrowing
    logic [PHASES-1:0] phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else begin
            phase <= {phase[PHASES-2:0], pix_valid};
        end
    end

    // Pixels arrive at least PIXEL_CYCLES apart, and the four slots need at least four.
    // Each check in this unit waits until rst_n was already high three edges before, because a
    // random power-up state can hold the synchronized reset high for the first three edges,
    // until the pin's reset has passed the synchronizer.
    assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n, 3) && pix_valid |-> phase[PIXEL_CYCLES-2:0] == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
        end else begin
            sym_valid <= phase[PHASES-1];
        end
    end

    // sym_early comes a cycle ahead of sym_valid, while sym_depth already holds the pixel's depth
    assign sym_early = phase[PHASES-1];

    // datapath clock gate
    logic gated_clk;
    logic gate_enable;

    assign gate_enable = pix_valid | (|phase);

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // calibration memories
    logic         sram_enable;
    logic         sram_write;
    logic [8:0]   sram_address;
    logic [63:0]  row0_data;
    logic [63:0]  row1_data;
    logic [63:0]  row0_read;
    logic [63:0]  row1_read;

    sram_512x64 u_cal_row0 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(sram_enable),
        .write(sram_write),
        .address(sram_address),
        .write_data(row0_data),
        .read_data(row0_read)
    );

    sram_512x64 u_cal_row1 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(sram_enable),
        .write(sram_write),
        .address(sram_address),
        .write_data(row1_data),
        .read_data(row1_read)
    );

    // access issue, the line read first
    logic       cal_issue;
    logic [2:0] line_step;
    logic [2:0] cal_step;

    assign cal_issue = cal_request & ~cal_acknowledge & ~(|cal_step) & ~line_load;

    // The enables take the reset through their data input, so that the macro pins
    // only change on clock edges and are covered by setup and hold checks.
    always_ff @(posedge clk) begin
        sram_enable <= rst_n & (line_load | cal_issue);
        sram_write <= rst_n & cal_issue & cal_write;
    end

    always_ff @(posedge clk) begin
        if (line_load) begin
            sram_address <= line_angle;
        end else if (cal_issue) begin
            sram_address <= cal_address;
        end
    end

    // Row 0 write data also holds the word of a read while the acknowledge is high.
    always_ff @(posedge clk) begin
        if (cal_issue & cal_write) begin
            row0_data <= cal_write_data[63:0];
            row1_data <= cal_write_data[127:64];
        end else if (cal_step[2] & ~cal_write) begin
            row0_data <= cal_row ? row1_read : row0_read;
        end
    end

    assign cal_read_data = row0_data;

    // read data arrives three cycles after the issue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_step <= '0;
            cal_step <= '0;
            cal_acknowledge <= 1'b0;
        end else begin
            line_step <= {line_step[1:0], line_load};
            cal_step <= {cal_step[1:0], cal_issue};
            cal_acknowledge <= cal_request & (cal_acknowledge | cal_step[2]);
        end
    end

    // Pixel flags. The output flags are taken in the last slot, before the next pixel
    // arrives, and hold until its last slot, which is after its sym_valid.
    logic       pixel_clk;
    logic       phase3_clk;
    logic       pixel_first;
    logic       pixel_pad;
    logic [DEPTH_WIDTH-1:0] pixel_depth;

    clock_gate u_pixel_gate (
        .clk(gated_clk),
        .enable(pix_valid),
        .test_enable(scan_en),
        .gated_clk(pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
        pixel_first <= pix_first;
        pixel_pad <= pix_pad;
        pixel_depth <= pix_depth;
    end

    clock_gate u_phase3_gate (
        .clk(gated_clk),
        .enable(phase[3]),
        .test_enable(scan_en),
        .gated_clk(phase3_clk)
    );

    always_ff @(posedge phase3_clk) begin
        sym_first <= pixel_first;
        sym_pad <= pixel_pad;
        sym_depth <= pixel_depth;
    end

    // operand registers
    logic [127:0] jones;
    logic [127:0] matrix;

    // Slot order K01, K10, K11, K00. The row and column of a slot are turned into the
    // low halves by swapping the halves of the registers, which keeps the operand
    // multiplexers out of the multiplier paths. The Jones register swaps on every
    // cycle that it does not load, and the matrix swaps twice a pixel, so it is back
    // in order for the next one.
    always_ff @(posedge gated_clk) begin
        if (pix_valid) begin
            jones <= {pix_jones[63:0], pix_jones[127:64]};
        end else begin
            jones <= {jones[63:0], jones[127:64]};
        end
    end

    // The matrix loads straight from the memories when the line read returns, three
    // cycles after line_load. Ingress paces line_load like a pixel issue and sends
    // depth 0 at least four cycles after it, so by then the previous line's last pixel has left
    // the slots and depth 0 is still to come.
    // The matrix gate hangs from clk, because line reads come while the datapath gate is shut.
    logic matrix_load;
    logic matrix_clk;

    assign matrix_load = line_step[2] | phase[0] | phase[2];

    clock_gate u_matrix_gate (
        .clk(clk),
        .enable(matrix_load),
        .test_enable(scan_en),
        .gated_clk(matrix_clk)
    );

    always_ff @(posedge matrix_clk) begin
        if (line_step[2]) begin
            matrix <= {row1_read, row0_read};
        end else begin
            matrix <= {matrix[63:0], matrix[127:64]};
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n, 3) && line_step[2] |-> phase[2:0] == '0 && !pix_valid);
    assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n, 3) && pix_valid && pix_first |-> !line_load && line_step == '0);

    // Each complex product c j takes three real products that share the first:
    // c.re (j.re + j.im) - j.im (c.re + c.im) is the real part,
    // c.re (j.re + j.im) + j.re (c.im - c.re) the imaginary part.
    // The multipliers of the two complex products of a slot add up in pairs.
    logic signed [15:0] matrix_real [2];
    logic signed [15:0] matrix_imag [2];
    logic signed [15:0] jones_real [2];
    logic signed [15:0] jones_imag [2];

    for (genvar k = 0; k < 2; k++) begin : g_operand
        assign matrix_real[k] = matrix[32*k +: 16];
        assign matrix_imag[k] = matrix[32*k+16 +: 16];
        assign jones_real[k] = jones[32*k +: 16];
        assign jones_imag[k] = jones[32*k+16 +: 16];
    end

    logic signed [33:0] product_common;
    logic signed [33:0] product_real;
    logic signed [32:0] product_imag;

    always_ff @(posedge gated_clk) begin
        product_common <= matrix_real[0] * (17'(jones_real[0]) + 17'(jones_imag[0]))
                          + matrix_real[1] * (17'(jones_real[1]) + 17'(jones_imag[1]));
        product_real <= jones_imag[0] * (17'(matrix_real[0]) + 17'(matrix_imag[0]))
                        + jones_imag[1] * (17'(matrix_real[1]) + 17'(matrix_imag[1]));
        product_imag <= jones_real[0] * (17'(matrix_imag[0]) - 17'(matrix_real[0]))
                        + jones_real[1] * (17'(matrix_imag[1]) - 17'(matrix_real[1]));
    end

    // term register, accumulating K01 + K10
    logic               accumulate;
    logic signed [34:0] term_real;
    logic signed [34:0] term_imag;
    logic signed [34:0] carry_real;
    logic signed [34:0] carry_imag;

    assign accumulate = phase[2];
    assign carry_real = accumulate ? term_real : 35'sd0;
    assign carry_imag = accumulate ? term_imag : 35'sd0;

    // The product and term registers load on every gated cycle, because each value is
    // only read in the cycle after it and an enable would cost a multiplexer per bit.
    always_ff @(posedge gated_clk) begin
        term_real <= carry_real + 35'(product_common) - 35'(product_real);
        term_imag <= carry_imag + 35'(product_common) + 35'(product_imag);
    end

    // narrowing, shift 14 + g, one more for the off-diagonal sum
    logic [3:0] gain_shift;
    logic       narrow_off;
    logic [9:0] narrow_real;
    logic [9:0] narrow_imag;

    always_ff @(posedge gated_clk) begin
        if (phase[2] & pixel_first) begin
            gain_shift <= line_gain_shift;
        end
    end

    assign narrow_off = phase[3];

    // The saturation tests look at the quotient before rounding, so that they run
    // beside the 10-bit increment instead of after a full-width one.
    function automatic logic [9:0] narrow(input logic signed [34:0] value, input logic [3:0] gain,
                                          input logic off);
        logic signed [21:0] upper;
        logic signed [21:0] shifted;
        logic [21:0]        lost;
        logic signed [20:0] quotient;
        logic               half;
        logic               sticky;
        logic               round_up;
        upper = value[34:13];
        shifted = upper >>> gain;
        lost = upper & ~({22{1'b1}} << gain);
        sticky = (|value[12:0]) | (|lost) | (off & shifted[0]);
        half = off ? shifted[1] : shifted[0];
        quotient = off ? 21'(shifted >>> 2) : 21'(shifted >>> 1);
        round_up = half & (sticky | quotient[0]);
        if (quotient > 21'sd511 || (quotient == 21'sd511 && round_up)) begin
            narrow = 10'h1FF;
        end else if (quotient < -21'sd512) begin
            narrow = 10'h200;
        end else begin
            narrow = quotient[9:0] + {9'd0, round_up};
        end
    endfunction

    assign narrow_real = narrow(term_real, gain_shift, narrow_off);
    assign narrow_imag = narrow(term_imag, gain_shift, narrow_off);

    // The parts of S come out as Soff, S11, S00 and shift along on every gated cycle,
    // so the word is whole in the sym_valid cycle only, which is when the next unit
    // reads it.
    logic [19:0] part_newest;
    logic [19:0] part_middle;
    logic [19:0] part_oldest;

    always_ff @(posedge gated_clk) begin
        part_newest <= {narrow_imag, narrow_real};
        part_middle <= part_newest;
        part_oldest <= part_middle;
    end

    assign sym_word = {part_middle, part_oldest, part_newest};

endmodule
