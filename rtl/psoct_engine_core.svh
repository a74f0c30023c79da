// Units and their connections, shared by psoct_engine and its derivatives
    localparam int EGRESS_DEPTH = 32;
    localparam int DEPTH_WIDTH = $clog2(LINE_DEPTHS);

    // resets
    logic       core_port_rst_n;
    logic [5:0] core_rst_n;
    logic       axil_port_rst_n;
    logic       axil_rst_n;

    // one release register for each core unit: ingress, comp, avg, diff, recur, egress
    reset_sync #(
        .COPIES(6)
    ) u_core_reset (
        .clk(clk),
        .reset_n_in(rst_n),
        .test_mode(test_mode),
        .port_reset_n(core_port_rst_n),
        .reset_n(core_rst_n)
    );

    reset_sync u_axil_reset (
        .clk(s_axil_aclk),
        .reset_n_in(s_axil_aresetn),
        .test_mode(test_mode),
        .port_reset_n(axil_port_rst_n),
        .reset_n(axil_rst_n)
    );

    // configuration and status
    logic        cfg_enable;
    logic [3:0]  cfg_gain_shift;
    logic [7:0]  cfg_uniformity_min;
    logic        cfg_axis_negate;
    logic        status_line_open;
    logic        status_busy;
    logic [15:0] count_lines;
    logic [15:0] count_early_starts;
    logic [15:0] count_dropped_bins;
    logic [15:0] count_dropped_lines;

    // calibration access
    logic         cal_request;
    logic         cal_write;
    logic [8:0]   cal_address;
    logic         cal_row;
    logic [127:0] cal_write_data;
    logic         cal_acknowledge;
    logic [63:0]  cal_read_data;

    // line state
    logic       line_load;
    logic [8:0] line_angle;
    logic [3:0] line_gain_shift;
    logic [7:0] line_uniformity_min;
    logic       line_axis_negate;
    logic       line_restart;
    logic       credit_return;

    // pixel buses
    logic         pix_valid;
    logic         pix_first;
    logic         pix_pad;
    logic [DEPTH_WIDTH-1:0] pix_depth;
    logic [127:0] pix_jones;

    logic         sym_early;
    logic         sym_valid;
    logic         sym_first;
    logic         sym_pad;
    logic [DEPTH_WIDTH-1:0] sym_depth;
    logic [59:0]  sym_word;

    logic         avg_valid;
    logic         avg_first;
    logic         avg_pad;
    logic [DEPTH_WIDTH-1:0] avg_depth;
    logic [89:0]  avg_terms;
    logic [7:0]   avg_uniformity;

    logic         loc_valid;
    logic         loc_first;
    logic         loc_pad;
    logic [DEPTH_WIDTH-1:0] loc_depth;
    logic [11:0]  loc_retardation;
    logic [35:0]  loc_axis;
    logic [7:0]   loc_uniformity;

    logic         res_valid;
    logic         res_first;
    logic         res_pad;
    logic [DEPTH_WIDTH-1:0] res_depth;
    logic [11:0]  res_retardation;
    logic [11:0]  res_axis_angle;
    logic [7:0]   res_uniformity;

    psoct_ingress #(
        .PIXEL_CYCLES(PIXEL_CYCLES),
        .LINE_DEPTHS(LINE_DEPTHS),
        .EGRESS_DEPTH(EGRESS_DEPTH)
    ) u_ingress (
        .clk(clk),
        .rst_n(core_rst_n[0]),
        .scan_en(scan_en),
        .port_rst_n(core_port_rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .cfg_enable(cfg_enable),
        .cfg_gain_shift(cfg_gain_shift),
        .cfg_uniformity_min(cfg_uniformity_min),
        .cfg_axis_negate(cfg_axis_negate),
        .credit_return(credit_return),
        .pix_valid(pix_valid),
        .pix_first(pix_first),
        .pix_pad(pix_pad),
        .pix_depth(pix_depth),
        .pix_jones(pix_jones),
        .line_load(line_load),
        .line_angle(line_angle),
        .line_gain_shift(line_gain_shift),
        .line_uniformity_min(line_uniformity_min),
        .line_axis_negate(line_axis_negate),
        .line_restart(line_restart),
        .status_line_open(status_line_open),
        .status_busy(status_busy),
        .count_early_starts(count_early_starts),
        .count_dropped_bins(count_dropped_bins),
        .count_dropped_lines(count_dropped_lines)
    );

    psoct_comp #(
        .PIXEL_CYCLES(PIXEL_CYCLES),
        .LINE_DEPTHS(LINE_DEPTHS)
    ) u_comp (
        .clk(clk),
        .rst_n(core_rst_n[1]),
        .scan_en(scan_en),
        .pix_valid(pix_valid),
        .pix_first(pix_first),
        .pix_pad(pix_pad),
        .pix_depth(pix_depth),
        .pix_jones(pix_jones),
        .line_load(line_load),
        .line_angle(line_angle),
        .line_gain_shift(line_gain_shift),
        .cal_request(cal_request),
        .cal_write(cal_write),
        .cal_address(cal_address),
        .cal_row(cal_row),
        .cal_write_data(cal_write_data),
        .cal_acknowledge(cal_acknowledge),
        .cal_read_data(cal_read_data),
        .sym_early(sym_early),
        .sym_valid(sym_valid),
        .sym_first(sym_first),
        .sym_pad(sym_pad),
        .sym_depth(sym_depth),
        .sym_word(sym_word)
    );

    psoct_avg #(
        .PIXEL_CYCLES(PIXEL_CYCLES),
        .LINE_DEPTHS(LINE_DEPTHS)
    ) u_avg (
        .clk(clk),
        .rst_n(core_rst_n[2]),
        .scan_en(scan_en),
        .sym_early(sym_early),
        .sym_valid(sym_valid),
        .sym_first(sym_first),
        .sym_pad(sym_pad),
        .sym_depth(sym_depth),
        .sym_word(sym_word),
        .line_restart(line_restart),
        .avg_valid(avg_valid),
        .avg_first(avg_first),
        .avg_pad(avg_pad),
        .avg_depth(avg_depth),
        .avg_terms(avg_terms),
        .avg_uniformity(avg_uniformity)
    );

    psoct_diff #(
        .PIXEL_CYCLES(PIXEL_CYCLES),
        .LINE_DEPTHS(LINE_DEPTHS)
    ) u_diff (
        .clk(clk),
        .rst_n(core_rst_n[3]),
        .scan_en(scan_en),
        .avg_valid(avg_valid),
        .avg_first(avg_first),
        .avg_pad(avg_pad),
        .avg_depth(avg_depth),
        .avg_terms(avg_terms),
        .avg_uniformity(avg_uniformity),
        .loc_valid(loc_valid),
        .loc_first(loc_first),
        .loc_pad(loc_pad),
        .loc_depth(loc_depth),
        .loc_retardation(loc_retardation),
        .loc_axis(loc_axis),
        .loc_uniformity(loc_uniformity)
    );

    psoct_recur #(
        .PIXEL_CYCLES(PIXEL_CYCLES),
        .LINE_DEPTHS(LINE_DEPTHS)
    ) u_recur (
        .clk(clk),
        .rst_n(core_rst_n[4]),
        .scan_en(scan_en),
        .loc_valid(loc_valid),
        .loc_first(loc_first),
        .loc_pad(loc_pad),
        .loc_depth(loc_depth),
        .loc_retardation(loc_retardation),
        .loc_axis(loc_axis),
        .loc_uniformity(loc_uniformity),
        .res_valid(res_valid),
        .res_first(res_first),
        .res_pad(res_pad),
        .res_depth(res_depth),
        .res_retardation(res_retardation),
        .res_axis_angle(res_axis_angle),
        .res_uniformity(res_uniformity),
        .line_axis_negate(line_axis_negate)
    );

    psoct_egress #(
        .LINE_DEPTHS(LINE_DEPTHS),
        .EGRESS_DEPTH(EGRESS_DEPTH)
    ) u_egress (
        .clk(clk),
        .rst_n(core_rst_n[5]),
        .scan_en(scan_en),
        .port_rst_n(core_port_rst_n),
        .res_valid(res_valid),
        .res_first(res_first),
        .res_pad(res_pad),
        .res_depth(res_depth),
        .res_retardation(res_retardation),
        .res_axis_angle(res_axis_angle),
        .res_uniformity(res_uniformity),
        .line_angle(line_angle),
        .line_uniformity_min(line_uniformity_min),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .credit_return(credit_return),
        .count_lines(count_lines)
    );

    psoct_regs #(
        .PIXEL_CYCLES(PIXEL_CYCLES),
        .BLOCK_ID(BLOCK_ID)
    ) u_regs (
        .s_axil_aclk(s_axil_aclk),
        .rst_n(axil_rst_n),
        .scan_en(scan_en),
        .port_rst_n(axil_port_rst_n),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready),
        .core_port_rst_n(core_port_rst_n),
        .cfg_enable(cfg_enable),
        .cfg_gain_shift(cfg_gain_shift),
        .cfg_uniformity_min(cfg_uniformity_min),
        .cfg_axis_negate(cfg_axis_negate),
        .status_line_open(status_line_open),
        .status_busy(status_busy),
        .count_lines(count_lines),
        .count_early_starts(count_early_starts),
        .count_dropped_bins(count_dropped_bins),
        .count_dropped_lines(count_dropped_lines),
        .cal_request(cal_request),
        .cal_write(cal_write),
        .cal_address(cal_address),
        .cal_row(cal_row),
        .cal_write_data(cal_write_data),
        .cal_acknowledge(cal_acknowledge),
        .cal_read_data(cal_read_data)
    );

    // scan chains are stitched after placement
    assign scan_out = 8'd0;
