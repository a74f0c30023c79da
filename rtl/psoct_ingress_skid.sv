// Two-entry skid buffer with a registered ready
// Each entry also holds a tag for the line start in it. The tag is the configuration as it stands
// in the cycle after the port takes the beat, so a start that waits behind an earlier bin keeps
// the configuration of its own arrival.
module psoct_ingress_skid #(
    parameter int WIDTH = 74,
    parameter int START_BIT = 64,
    parameter int TAG_WIDTH = 14
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 port_rst_n,

    input  logic [WIDTH-1:0]     in_data,
    input  logic                 in_valid,
    output logic                 in_ready,
    input  logic [TAG_WIDTH-1:0] in_tag,

    output logic [WIDTH-1:0]     out_data,
    output logic                 out_valid,
    output logic [TAG_WIDTH-1:0] out_tag,
    input  logic                 out_take
);

    logic [WIDTH-1:0] spare_data;
    logic             spare_valid;
    logic             spare_next;
    logic             in_push;
    logic             head_free;

    assign in_push = in_valid & in_ready;
    assign head_free = ~out_valid | out_take;

    // the spare entry fills only when a beat arrives behind a head that stays
    assign spare_next = spare_valid ? ~head_free : in_push & ~head_free;

    // ready closes with the port reset, one cycle ahead of the rest
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= ~spare_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (head_free) begin
                out_valid <= spare_valid | in_push;
            end
            spare_valid <= spare_next;
        end
    end

    // Entries load whenever they are free to, so the input valid reaches only the
    // valid flags, and the entry gates open on the head alone.
    logic spare_load;
    logic head_clk;
    logic spare_clk;

    assign spare_load = ~head_free & ~spare_valid;

    // head entry
    clock_gate u_head_gate (
        .clk(clk),
        .enable(head_free),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
        out_data <= spare_valid ? spare_data : in_data;
    end

    // spare entry
    clock_gate u_spare_gate (
        .clk(clk),
        .enable(spare_load),
        .test_enable(scan_en),
        .gated_clk(spare_clk)
    );

    always_ff @(posedge spare_clk) begin
        spare_data <= in_data;
    end

    // entries that took a beat at the last edge
    logic head_fresh;
    logic spare_fresh;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_fresh <= 1'b0;
            spare_fresh <= 1'b0;
        end else begin
            head_fresh <= head_free & ~spare_valid & in_push;
            spare_fresh <= spare_load & in_push;
        end
    end

    // start tags
    // A fresh entry passes the tag input straight through and holds it at the next edge. The tag
    // gates open only for entries that hold a line start.
    logic [TAG_WIDTH-1:0] head_tag;
    logic [TAG_WIDTH-1:0] spare_tag;
    logic [TAG_WIDTH-1:0] spare_tag_now;
    logic                 head_tag_load;
    logic                 spare_tag_load;
    logic                 head_tag_clk;
    logic                 spare_tag_clk;

    assign spare_tag_now = spare_fresh ? in_tag : spare_tag;
    assign out_tag = head_fresh ? in_tag : head_tag;

    assign head_tag_load = head_free ? spare_valid & spare_data[START_BIT] : head_fresh & out_data[START_BIT];
    assign spare_tag_load = spare_fresh & spare_data[START_BIT];

    clock_gate u_head_tag_gate (
        .clk(clk),
        .enable(head_tag_load),
        .test_enable(scan_en),
        .gated_clk(head_tag_clk)
    );

    always_ff @(posedge head_tag_clk) begin
        head_tag <= head_free ? spare_tag_now : in_tag;
    end

    clock_gate u_spare_tag_gate (
        .clk(clk),
        .enable(spare_tag_load),
        .test_enable(scan_en),
        .gated_clk(spare_tag_clk)
    );

    always_ff @(posedge spare_tag_clk) begin
        spare_tag <= in_tag;
    end

endmodule
