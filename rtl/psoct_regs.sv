// Register file: an AXI4-Lite slave on s_axil_aclk that serves one access at a time.
// The address and data channels are collected first, a complete write goes ahead of
// a read, and the access is then decoded in one cycle. Calibration window accesses
// (the commit at offset 0xC of an angle, and every read) go to the core through a
// four-phase handshake on cal_request and cal_acknowledge, and answer after it.
module psoct_regs #(
    parameter int PIXEL_CYCLES = 4,
    parameter logic [31:0] BLOCK_ID = 32'h5053_4F43
) (
    input  logic         s_axil_aclk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         port_rst_n,

    input  logic [13:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [13:0]  s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,

    input  logic         core_port_rst_n,

    output logic         cfg_enable,
    output logic [3:0]   cfg_gain_shift,
    output logic [7:0]   cfg_uniformity_min,
    output logic         cfg_axis_negate,

    input  logic         status_line_open,
    input  logic         status_busy,
    input  logic [15:0]  count_lines,
    input  logic [15:0]  count_early_starts,
    input  logic [15:0]  count_dropped_bins,
    input  logic [15:0]  count_dropped_lines,

    output logic         cal_request,
    output logic         cal_write,
    output logic [8:0]   cal_address,
    output logic         cal_row,
    output logic [127:0] cal_write_data,
    input  logic         cal_acknowledge,
    input  logic [63:0]  cal_read_data
);

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [1:0] RESP_DECERR = 2'b11;

    typedef enum logic [1:0] {
        COLLECT,
        EXECUTE,
        HANDSHAKE,
        RESPOND
    } state_t;

    state_t state;
    state_t state_next;

    // channel capture
    logic        aw_held;
    logic        w_held;
    logic        ar_held;
    logic        aw_held_next;
    logic        w_held_next;
    logic        ar_held_next;
    logic [13:2] write_address;
    logic [13:2] read_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        access_write;

    assign aw_held_next = aw_held | (s_axil_awvalid & s_axil_awready);
    assign w_held_next = w_held | (s_axil_wvalid & s_axil_wready);
    assign ar_held_next = ar_held | (s_axil_arvalid & s_axil_arready);

    always_ff @(posedge s_axil_aclk) begin
        if (s_axil_awvalid & s_axil_awready) begin
            write_address <= s_axil_awaddr[13:2];
        end
        if (s_axil_wvalid & s_axil_wready) begin
            write_data <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
        end
        if (s_axil_arvalid & s_axil_arready) begin
            read_address <= s_axil_araddr[13:2];
        end
    end

    // decode
    logic [13:2] access_address;
    logic        in_window;
    logic        in_registers;
    logic [2:0]  register_index;
    logic        core_register;
    logic        core_down;
    logic        commit;
    logic        response_error;
    logic [1:0]  error_code;

    assign access_address = access_write ? write_address : read_address;
    assign in_window = access_address[13];
    assign in_registers = (access_address[12:5] == '0) & ~in_window;
    assign register_index = access_address[4:2];
    assign core_register = in_registers & (register_index >= 3'd2) & (register_index <= 3'd6);
    assign core_down = ~core_port_rst_n;
    assign commit = access_write & (access_address[3:2] == 2'd3);
    assign response_error = ~(in_window | in_registers) | ((in_window | core_register) & core_down);
    assign error_code = (in_window | in_registers) ? RESP_SLVERR : RESP_DECERR;

    logic [31:0] register_value;

    always_comb begin
        case (register_index)
            3'd0: register_value = BLOCK_ID;
            3'd1: register_value = {7'd0, cfg_axis_negate, cfg_uniformity_min, 4'd0, cfg_gain_shift, 7'd0, cfg_enable};
            3'd2: register_value = {30'd0, status_busy, status_line_open};
            3'd3: register_value = {16'd0, count_lines};
            3'd4: register_value = {16'd0, count_early_starts};
            3'd5: register_value = {16'd0, count_dropped_bins};
            3'd6: register_value = {16'd0, count_dropped_lines};
            default: register_value = 32'(PIXEL_CYCLES);
        endcase
    end

    // calibration handshake
    logic         handshake_done;
    logic [127:0] staging;

    assign handshake_done = cal_request & cal_acknowledge;
    assign cal_write = access_write;
    assign cal_address = access_address[12:4];
    assign cal_row = read_address[3];
    assign cal_write_data = staging;

    // state
    always_comb begin
        state_next = state;
        case (state)
            COLLECT: begin
                if ((aw_held_next & w_held_next) | (ar_held_next & ~aw_held_next & ~w_held_next)) begin
                    state_next = EXECUTE;
                end
            end
            EXECUTE: begin
                if (~response_error & in_window & (commit | ~access_write)) begin
                    state_next = HANDSHAKE;
                end else begin
                    state_next = RESPOND;
                end
            end
            HANDSHAKE: begin
                if (core_down | handshake_done) begin
                    state_next = RESPOND;
                end
            end
            default: begin
                if (access_write ? (s_axil_bvalid & s_axil_bready) : (s_axil_rvalid & s_axil_rready)) begin
                    state_next = (access_write & ar_held) ? EXECUTE : COLLECT;
                end
            end
        endcase
    end

    // Readies follow the held flags as they stand after the response, so that in the first
    // cycle back in COLLECT a write and a read offered together are both taken and the write
    // goes first.
    logic response_done;
    logic aw_held_after;
    logic w_held_after;
    logic ar_held_after;

    assign response_done = (state == RESPOND) & (state_next != RESPOND);
    assign aw_held_after = response_done ? (aw_held & ~access_write) : aw_held_next;
    assign w_held_after = response_done ? (w_held & ~access_write) : w_held_next;
    assign ar_held_after = response_done ? (ar_held & access_write) : ar_held_next;

    always_ff @(posedge s_axil_aclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= COLLECT;
            aw_held <= 1'b0;
            w_held <= 1'b0;
            ar_held <= 1'b0;
            access_write <= 1'b0;
        end else begin
            state <= state_next;
            if (response_done) begin
                aw_held <= aw_held_after;
                w_held <= w_held_after;
                ar_held <= ar_held_after;
                access_write <= 1'b0;
            end else begin
                aw_held <= aw_held_next;
                w_held <= w_held_next;
                ar_held <= ar_held_next;
                if (state == COLLECT) begin
                    access_write <= aw_held_next & w_held_next;
                end
            end
        end
    end

    // The readies and valids close on the port reset, one cycle ahead of the rest.
    always_ff @(posedge s_axil_aclk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_arready <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
        end else begin
            s_axil_awready <= (state_next == COLLECT) & ~aw_held_after;
            s_axil_wready <= (state_next == COLLECT) & ~w_held_after;
            s_axil_arready <= (state_next == COLLECT) & ~ar_held_after;
            s_axil_bvalid <= (state_next == RESPOND) & access_write;
            s_axil_rvalid <= (state_next == RESPOND) & ~access_write;
        end
    end

    // responses
    logic [31:0] window_word;

    assign window_word = read_address[2] ? cal_read_data[63:32] : cal_read_data[31:0];

    always_ff @(posedge s_axil_aclk or negedge rst_n) begin
        if (!rst_n) begin
            s_axil_bresp <= RESP_OKAY;
            s_axil_rresp <= RESP_OKAY;
        end else if (state == EXECUTE) begin
            s_axil_bresp <= response_error ? error_code : RESP_OKAY;
            s_axil_rresp <= response_error ? error_code : RESP_OKAY;
        end else if (state == HANDSHAKE && core_down) begin
            s_axil_bresp <= RESP_SLVERR;
            s_axil_rresp <= RESP_SLVERR;
        end
    end

    logic read_data_load;
    logic read_data_clk;

    assign read_data_load = (state == EXECUTE) | (state == HANDSHAKE);

    clock_gate u_read_data_gate (
        .clk(s_axil_aclk),
        .enable(read_data_load),
        .test_enable(scan_en),
        .gated_clk(read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        if (state == EXECUTE) begin
            s_axil_rdata <= response_error ? 32'd0 : register_value;
        end else if (state == HANDSHAKE) begin
            s_axil_rdata <= core_down ? 32'd0 : window_word;
        end
    end

    // A new request waits for the acknowledge of the last one to fall, and none is
    // raised while the port is closing.
    always_ff @(posedge s_axil_aclk or negedge rst_n) begin
        if (!rst_n) begin
            cal_request <= 1'b0;
        end else if (state == HANDSHAKE) begin
            cal_request <= ~core_down & ~handshake_done & (cal_request | (~cal_acknowledge & port_rst_n));
        end
    end

    // configuration and staging
    logic write_effect;

    assign write_effect = (state == EXECUTE) & access_write & ~response_error;

    always_ff @(posedge s_axil_aclk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            cfg_gain_shift <= 4'd6;
            cfg_uniformity_min <= 8'd0;
            cfg_axis_negate <= 1'b0;
        end else if (write_effect & in_registers & (register_index == 3'd1)) begin
            if (write_strobe[0]) begin
                cfg_enable <= write_data[0];
            end
            if (write_strobe[1]) begin
                cfg_gain_shift <= write_data[11:8];
            end
            if (write_strobe[2]) begin
                cfg_uniformity_min <= write_data[23:16];
            end
            if (write_strobe[3]) begin
                cfg_axis_negate <= write_data[24];
            end
        end
    end

    // The gate opens on the window write alone. The core's reset state in write_effect comes
    // from clk, so it stays in the enable inside and never reaches the gate's latch.
    logic staging_open;
    logic staging_clk;

    assign staging_open = (state == EXECUTE) & access_write & in_window;

    clock_gate u_staging_gate (
        .clk(s_axil_aclk),
        .enable(staging_open),
        .test_enable(scan_en),
        .gated_clk(staging_clk)
    );

    always_ff @(posedge staging_clk or negedge rst_n) begin
        if (!rst_n) begin
            staging <= '0;
        end else if (write_effect & in_window) begin
            // Each half is selected by a constant part-select: the open-source reader used for
            // mutants built the variable-based form wrongly.
            for (int half = 0; half < 4; half++) begin
                for (int b = 0; b < 4; b++) begin
                    if (access_address[3:2] == 2'(half) && write_strobe[b]) begin
                        staging[32 * half + 8 * b +: 8] <= write_data[8 * b +: 8];
                    end
                end
            end
        end
    end

endmodule
