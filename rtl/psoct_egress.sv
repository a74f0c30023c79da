// Egress: output FIFO, packing and line framing of the output stream.
// Each result is packed into a FIFO slot as it arrives, and the head moves into the
// registered output stage. The output stage is the last of the EGRESS_DEPTH entries,
// so the slots number one fewer. Ingress holds one credit per entry, so the FIFO
// never overflows, and a credit goes back as each beat is taken.
module psoct_egress #(
    parameter int LINE_DEPTHS = 512,
    parameter int EGRESS_DEPTH = 32,
    localparam int DEPTH_WIDTH = $clog2(LINE_DEPTHS)
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        port_rst_n,

    input  logic        res_valid,
    input  logic        res_first,
    input  logic        res_pad,
    input  logic [DEPTH_WIDTH-1:0] res_depth,
    input  logic [11:0] res_retardation,
    input  logic [11:0] res_axis_angle,
    input  logic [7:0]  res_uniformity,
    input  logic [8:0]  line_angle,
    input  logic [7:0]  line_uniformity_min,

    output logic [31:0] m_axis_tdata,
    output logic [9:0]  m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,

    output logic        credit_return,
    output logic [15:0] count_lines
);

    localparam int SLOTS = EGRESS_DEPTH - 1;
    localparam int POINTER_WIDTH = $clog2(SLOTS);
    localparam int COUNT_WIDTH = $clog2(SLOTS + 1);
    localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(SLOTS - 1);

    // A slot keeps {tlast, first, tdata}. Depth-0 pixels are at least LINE_DEPTHS apart and the
    // FIFO holds far fewer, so one angle register serves the single depth 0 inside.
    logic [SLOTS-1:0][33:0]   slot_data;
    logic [33:0]              slot_in;
    logic [33:0]              head;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [COUNT_WIDTH-1:0]   used;
    logic [8:0]               first_angle;
    logic                     output_free;
    logic                     move;
    logic                     take;

    // Ingress loads the next line's threshold at that line's depth-0 issue, at least LINE_DEPTHS
    // cycles after this line's last real pixel, so the threshold stands while the line arrives here.
    logic masked;

    assign masked = res_uniformity < line_uniformity_min;

    assign slot_in[33] = res_depth == DEPTH_WIDTH'(LINE_DEPTHS - 1);
    assign slot_in[32] = res_first;
    assign slot_in[31:24] = res_pad ? 8'd0 : res_uniformity;
    assign slot_in[23:0] = (res_pad | masked) ? 24'd0 : {res_axis_angle, res_retardation};

    // head select, written out so that no pointer value reads past the last slot
    always_comb begin
        head = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            head = head | (slot_data[slot] & {34{read_pointer == POINTER_WIDTH'(slot)}});
        end
    end
    assign take = m_axis_tvalid & m_axis_tready;
    assign output_free = ~m_axis_tvalid | m_axis_tready;
    assign move = (used != '0) & output_free;

    // slots
    for (genvar entry = 0; entry < SLOTS; entry++) begin : g_entry
        logic entry_write;
        logic entry_clk;

        assign entry_write = res_valid & (write_pointer == POINTER_WIDTH'(entry));

        clock_gate u_entry_gate (
            .clk(clk),
            .enable(entry_write),
            .test_enable(scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            slot_data[entry] <= slot_in;
        end
    end

    // line start angle
    logic first_angle_write;
    logic first_angle_clk;

    assign first_angle_write = res_valid & res_first;

    clock_gate u_first_angle_gate (
        .clk(clk),
        .enable(first_angle_write),
        .test_enable(scan_en),
        .gated_clk(first_angle_clk)
    );

    always_ff @(posedge first_angle_clk) begin
        first_angle <= line_angle;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            used <= '0;
        end else begin
            if (res_valid) begin
                write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + POINTER_WIDTH'(1);
            end
            if (move) begin
                read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + POINTER_WIDTH'(1);
            end
            used <= used + COUNT_WIDTH'(res_valid) - COUNT_WIDTH'(move);
        end
    end

    // output stage
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            m_axis_tvalid <= 1'b0;
        end else if (output_free) begin
            m_axis_tvalid <= used != '0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tdata <= 32'd0;
            m_axis_tuser <= 10'd0;
            m_axis_tlast <= 1'b0;
        end else if (move) begin
            m_axis_tdata <= head[31:0];
            m_axis_tuser <= head[32] ? {first_angle, 1'b1} : 10'd0;
            m_axis_tlast <= head[33];
        end
    end

    // credits and line count
    // The line count is read by the register file at the west end, so it counts from a
    // register set here rather than from m_axis_tready, which would cross the strip.
    logic line_taken;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_return <= 1'b0;
            line_taken <= 1'b0;
        end else begin
            credit_return <= take;
            line_taken <= take & m_axis_tlast;
        end
    end

    // line count
    logic count_lines_load;
    logic count_lines_clk;

    assign count_lines_load = line_taken & (count_lines != 16'hFFFF);

    clock_gate u_count_lines_gate (
        .clk(clk),
        .enable(count_lines_load),
        .test_enable(scan_en),
        .gated_clk(count_lines_clk)
    );

    always_ff @(posedge count_lines_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_lines <= 16'd0;
        end else begin
            count_lines <= count_lines + 16'd1;
        end
    end

endmodule
