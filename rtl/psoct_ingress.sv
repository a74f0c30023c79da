// Ingress: input skid buffer, line framing, demux buffer and pixel issue.
// The first state of a line (bins 0 to LINE_DEPTHS - 1) is written into the demux buffer at
// one bin per cycle. Each second-state bin LINE_DEPTHS + z is read back against depth z and
// sent out as pixel z, at most one every PIXEL_CYCLES cycles and only against a credit for
// the egress FIFO. A line cut short after its first pixel is completed with pad pixels.
module psoct_ingress #(
    parameter int PIXEL_CYCLES = 4,
    parameter int LINE_DEPTHS = 512,
    parameter int EGRESS_DEPTH = 32,
    localparam int DEPTH_WIDTH = $clog2(LINE_DEPTHS)
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         port_rst_n,

    input  logic [63:0]  s_axis_tdata,
    input  logic [9:0]   s_axis_tuser,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    input  logic         cfg_enable,
    input  logic [3:0]   cfg_gain_shift,
    input  logic [7:0]   cfg_uniformity_min,
    input  logic         cfg_axis_negate,
    input  logic         credit_return,

    output logic         pix_valid,
    output logic         pix_first,
    output logic         pix_pad,
    output logic [DEPTH_WIDTH-1:0] pix_depth,
    output logic [127:0] pix_jones,

    output logic         line_load,
    output logic [8:0]   line_angle,
    output logic [3:0]   line_gain_shift,
    output logic [7:0]   line_uniformity_min,
    output logic         line_axis_negate,
    output logic         line_restart,

    output logic         status_line_open,
    output logic         status_busy,
    output logic [15:0]  count_early_starts,
    output logic [15:0]  count_dropped_bins,
    output logic [15:0]  count_dropped_lines
);

    localparam int CREDIT_WIDTH = $clog2(EGRESS_DEPTH + 1);
    localparam int HOLD_WIDTH = $clog2(PIXEL_CYCLES);
    localparam logic [HOLD_WIDTH-1:0] PIXEL_HOLD = HOLD_WIDTH'(PIXEL_CYCLES - 1);
    localparam logic [CREDIT_WIDTH-1:0] CREDITS_FULL = CREDIT_WIDTH'(EGRESS_DEPTH);
    localparam logic [DEPTH_WIDTH-1:0] LAST_DEPTH = DEPTH_WIDTH'(LINE_DEPTHS - 1);
    localparam logic [DEPTH_WIDTH:0] LAST_BIN = (DEPTH_WIDTH + 1)'(2 * LINE_DEPTHS - 1);

    // input skid buffer
    logic [73:0] head_word;
    logic        head_valid;
    logic        head_take;
    logic        head_start;
    logic [8:0]  head_angle;
    logic [63:0] head_data;
    logic        start_enable;
    logic [3:0]  start_gain_shift;
    logic [7:0]  start_uniformity_min;
    logic        start_axis_negate;

    psoct_ingress_skid #(
        .WIDTH(74),
        .START_BIT(64),
        .TAG_WIDTH(14)
    ) u_skid (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port_rst_n(port_rst_n),
        .in_data({s_axis_tuser, s_axis_tdata}),
        .in_valid(s_axis_tvalid),
        .in_ready(s_axis_tready),
        .in_tag({cfg_axis_negate, cfg_uniformity_min, cfg_gain_shift, cfg_enable}),
        .out_data(head_word),
        .out_valid(head_valid),
        .out_tag({start_axis_negate, start_uniformity_min, start_gain_shift, start_enable}),
        .out_take(head_take)
    );

    assign head_start = head_word[64];
    assign head_angle = head_word[73:65];
    assign head_data = head_word[63:0];

    // line register
    logic       line_open;
    logic       line_enabled;
    logic [DEPTH_WIDTH:0] bin_index;
    logic [8:0] held_angle;
    logic [3:0] held_gain_shift;
    logic [7:0] held_uniformity_min;
    logic       held_axis_negate;
    logic       line_loaded;
    logic       restart_pending;

    // issue control
    logic                    pad_active;
    logic [DEPTH_WIDTH-1:0]  pad_depth;
    logic [HOLD_WIDTH-1:0]   issue_hold;
    logic [CREDIT_WIDTH-1:0] credits;
    logic [CREDIT_WIDTH-1:0] credits_next;

    // issue pipeline, matched to the demux buffer read
    logic stage1_valid;
    logic stage1_first;
    logic stage1_pad;
    logic stage2_valid;
    logic stage2_first;
    logic stage2_pad;
`ifdef PSOCT_DEEP
    logic wait_valid;
    logic wait_first;
    logic wait_pad;
`endif

    // demux buffer port
    logic        demux_enable;
    logic        demux_write;
    logic [DEPTH_WIDTH-1:0] demux_address;
    logic [63:0] demux_read_data;
    logic [63:0] held_data;

    // head classification
    logic slot_free;
    logic credit_free;
    logic read_busy;
    logic depth_zero;
    logic bin_outside;
    logic bin_discarded;
    logic bin_first_state;
    logic bin_second_state;
    logic second_ready;
    logic do_start;
    logic do_store;
    logic do_load;
    logic do_read;
    logic do_pad;
    logic do_issue;
    logic do_advance;
    logic early_start;
    logic start_pads;
    logic demux_write_next;
    logic demux_access_next;

    assign slot_free = issue_hold == '0;
    assign credit_free = credits != '0;
    assign depth_zero = bin_index[DEPTH_WIDTH-1:0] == '0;

    // The held data register doubles as the write data of the demux buffer, so no
    // write may start while a second-state bin in it is still on its way out.
`ifdef PSOCT_DEEP
    assign read_busy = (wait_valid & ~wait_pad) | (stage1_valid & ~stage1_pad)
                     | (stage2_valid & ~stage2_pad);
`else
    assign read_busy = (stage1_valid & ~stage1_pad) | (stage2_valid & ~stage2_pad);
`endif

    assign bin_outside = head_valid & ~head_start & ~line_open;
    assign bin_discarded = head_valid & ~head_start & line_open & ~line_enabled;
    assign bin_first_state = head_valid & ~head_start & line_open & line_enabled & ~bin_index[DEPTH_WIDTH];
    assign bin_second_state = head_valid & ~head_start & line_open & line_enabled & bin_index[DEPTH_WIDTH];

    assign second_ready = bin_second_state & ~pad_active & slot_free;
    assign do_load = second_ready & depth_zero & ~line_loaded;
    assign do_read = second_ready & (line_loaded | ~depth_zero) & credit_free;
    assign do_start = head_valid & head_start & ~read_busy;
    assign do_store = bin_first_state & ~read_busy;
    assign do_pad = pad_active & slot_free & credit_free;
    assign do_issue = do_read | do_pad;
    assign do_advance = bin_discarded | do_store | do_read;

    assign head_take = bin_outside | do_start | do_advance;

    assign early_start = do_start & line_open;
    assign start_pads = early_start & line_enabled & bin_index[DEPTH_WIDTH] & ~depth_zero;

    assign demux_write_next = (do_start & start_enable) | do_store;
    assign demux_access_next = demux_write_next | do_read;

    // line framing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_open <= 1'b0;
            line_enabled <= 1'b0;
            line_loaded <= 1'b0;
            restart_pending <= 1'b0;
        end else begin
            if (do_start) begin
                line_open <= 1'b1;
                line_enabled <= start_enable;
                line_loaded <= 1'b0;
            end else if (do_advance) begin
                if (bin_index == LAST_BIN) begin
                    line_open <= 1'b0;
                end
            end else if (do_load) begin
                line_loaded <= 1'b1;
            end

            // a dropped line makes the next issued line clear the history
            if (do_start & ~start_enable) begin
                restart_pending <= 1'b1;
            end else if (do_load) begin
                restart_pending <= 1'b0;
            end
        end
    end

    // bin counter
    logic bin_index_load;
    logic bin_index_clk;

    assign bin_index_load = do_start | do_advance;

    clock_gate u_bin_index_gate (
        .clk(clk),
        .enable(bin_index_load),
        .test_enable(scan_en),
        .gated_clk(bin_index_clk)
    );

    always_ff @(posedge bin_index_clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_index <= '0;
        end else if (do_start) begin
            bin_index <= (DEPTH_WIDTH + 1)'(1);
        end else begin
            bin_index <= bin_index + (DEPTH_WIDTH + 1)'(1);
        end
    end

    // line start angle
    logic start_clk;

    clock_gate u_start_gate (
        .clk(clk),
        .enable(do_start),
        .test_enable(scan_en),
        .gated_clk(start_clk)
    );

    always_ff @(posedge start_clk) begin
        held_angle <= head_angle;
        held_gain_shift <= start_gain_shift;
    end

    always_ff @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_uniformity_min <= 8'd0;
            held_axis_negate <= 1'b0;
        end else begin
            held_uniformity_min <= start_uniformity_min;
            held_axis_negate <= start_axis_negate;
        end
    end

    // issue register
    logic line_load_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_load <= 1'b0;
        end else begin
            line_load <= do_load;
        end
    end

    clock_gate u_line_load_gate (
        .clk(clk),
        .enable(do_load),
        .test_enable(scan_en),
        .gated_clk(line_load_clk)
    );

    always_ff @(posedge line_load_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_angle <= 9'd0;
            line_gain_shift <= 4'd0;
            line_uniformity_min <= 8'd0;
            line_axis_negate <= 1'b0;
            line_restart <= 1'b0;
        end else begin
            line_angle <= held_angle;
            line_gain_shift <= held_gain_shift;
            line_uniformity_min <= held_uniformity_min;
            line_axis_negate <= held_axis_negate;
            line_restart <= restart_pending;
        end
    end

    // pads and pacing
    assign credits_next = credits - CREDIT_WIDTH'(do_issue) + CREDIT_WIDTH'(credit_return);

    logic pad_load;
    logic pad_clk;

    assign pad_load = start_pads | do_pad;

    clock_gate u_pad_gate (
        .clk(clk),
        .enable(pad_load),
        .test_enable(scan_en),
        .gated_clk(pad_clk)
    );

    always_ff @(posedge pad_clk or negedge rst_n) begin
        if (!rst_n) begin
            pad_active <= 1'b0;
            pad_depth <= '0;
        end else if (start_pads) begin
            pad_active <= 1'b1;
            pad_depth <= bin_index[DEPTH_WIDTH-1:0];
        end else begin
            pad_depth <= pad_depth + DEPTH_WIDTH'(1);
            if (pad_depth == LAST_DEPTH) begin
                pad_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_hold <= '0;
            credits <= CREDITS_FULL;
            status_busy <= 1'b0;
        end else begin
            // depth 0 leaves at least two cycles after line_load
            if (do_issue) begin
                issue_hold <= PIXEL_HOLD;
            end else if (do_load) begin
                issue_hold <= HOLD_WIDTH'(1);
            end else if (!slot_free) begin
                issue_hold <= issue_hold - HOLD_WIDTH'(1);
            end

            credits <= credits_next;
            status_busy <= credits_next != CREDITS_FULL;
        end
    end

    // demux buffer
    always_ff @(posedge clk) begin
        demux_enable <= demux_access_next;
        demux_write <= demux_write_next;
        demux_address <= do_start ? '0 : bin_index[DEPTH_WIDTH-1:0];
    end

    // held bin
    // At a line start the held bin loads only if start_enable is set, and start_enable can come
    // straight from the s_axil_aclk domain. The gate opens on the head's own conditions and
    // start_enable stays in the enable inside, so that this crossing never ends at the gate's latch.
    logic held_data_open;
    logic held_data_clk;

    assign held_data_open = do_start | do_store | do_read;

    clock_gate u_held_data_gate (
        .clk(clk),
        .enable(held_data_open),
        .test_enable(scan_en),
        .gated_clk(held_data_clk)
    );

    always_ff @(posedge held_data_clk) begin
        if (demux_access_next) begin
            held_data <= head_data;
        end
    end

    // The macro PSOCT_DEEP, and not LINE_DEPTHS, picks the derivative's 1024x64 buffer, because
    // a generate branch would put a scope into the instance path that the layout scripts name.
`ifdef PSOCT_DEEP
    sram_1024x64 u_demux_buf (
        .clk(clk),
        .rst_n(rst_n),
`else
    sram_512x64 u_demux_buf (
        .clk(clk),
`endif
        .test_enable(scan_en),
        .enable(demux_enable),
        .write(demux_write),
        .address(demux_address),
        .write_data(held_data),
        .read_data(demux_read_data)
    );

`ifdef PSOCT_DEEP
    // The 1024x64 buffer gives its read data a cycle later, so each issue waits one stage more.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_valid <= 1'b0;
            wait_first <= 1'b0;
            wait_pad <= 1'b0;
        end else begin
            wait_valid <= do_issue;
            wait_first <= do_read & depth_zero;
            wait_pad <= do_pad;
        end
    end

`endif
    // pixel output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_first <= 1'b0;
            stage1_pad <= 1'b0;
            stage2_valid <= 1'b0;
            stage2_first <= 1'b0;
            stage2_pad <= 1'b0;
            pix_valid <= 1'b0;
            pix_first <= 1'b0;
            pix_pad <= 1'b0;
        end else begin
`ifdef PSOCT_DEEP
            stage1_valid <= wait_valid;
            stage1_first <= wait_first;
            stage1_pad <= wait_pad;
`else
            stage1_valid <= do_issue;
            stage1_first <= do_read & depth_zero;
            stage1_pad <= do_pad;
`endif
            stage2_valid <= stage1_valid;
            stage2_first <= stage1_first;
            stage2_pad <= stage1_pad;
            pix_valid <= stage2_valid;
            pix_first <= stage2_first;
            pix_pad <= stage2_pad;
        end
    end

    // pixel depth
    logic pix_depth_clk;

    clock_gate u_pix_depth_gate (
        .clk(clk),
        .enable(stage2_valid),
        .test_enable(scan_en),
        .gated_clk(pix_depth_clk)
    );

    always_ff @(posedge pix_depth_clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_depth <= '0;
        end else begin
            pix_depth <= stage2_first ? '0 : pix_depth + DEPTH_WIDTH'(1);
        end
    end

    assign pix_jones = {held_data, demux_read_data} & {128{~pix_pad}};

    // status
    assign status_line_open = line_open;

    // The gate opens at every line start and dropped bin. A dropped line also needs
    // start_enable low, and start_enable stays in the enable inside, as at the held bin.
    logic count_open;
    logic count_clk;

    assign count_open = do_start | bin_outside;

    clock_gate u_count_gate (
        .clk(clk),
        .enable(count_open),
        .test_enable(scan_en),
        .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_early_starts <= 16'd0;
            count_dropped_bins <= 16'd0;
            count_dropped_lines <= 16'd0;
        end else begin
            if (early_start & (count_early_starts != 16'hFFFF)) begin
                count_early_starts <= count_early_starts + 16'd1;
            end
            if (bin_outside & (count_dropped_bins != 16'hFFFF)) begin
                count_dropped_bins <= count_dropped_bins + 16'd1;
            end
            if (do_start & ~start_enable & (count_dropped_lines != 16'hFFFF)) begin
                count_dropped_lines <= count_dropped_lines + 16'd1;
            end
        end
    end

endmodule
