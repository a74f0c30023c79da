// AXI4-Lite master and port checker for the register file
`timescale 1ns/1ps
module axil_master (
    input  logic        clk,
    input  logic        s_axil_aclk,
    input  logic        s_axil_aresetn,
    input  logic        test_mode,
    output logic [13:0] s_axil_awaddr,
    output logic        s_axil_awvalid,
    input  logic        s_axil_awready,
    output logic [31:0] s_axil_wdata,
    output logic [3:0]  s_axil_wstrb,
    output logic        s_axil_wvalid,
    input  logic        s_axil_wready,
    input  logic [1:0]  s_axil_bresp,
    input  logic        s_axil_bvalid,
    output logic        s_axil_bready,
    output logic [13:0] s_axil_araddr,
    output logic        s_axil_arvalid,
    input  logic        s_axil_arready,
    input  logic [31:0] s_axil_rdata,
    input  logic [1:0]  s_axil_rresp,
    input  logic        s_axil_rvalid,
    output logic        s_axil_rready
);

    localparam int ABORTED = -1;
    localparam int ACCESS_LIMIT = 4000;

    int errors = 0;
    bit checking = 0;
    int response_delay = 0;

    // outstanding accesses, for the unexpected-response check
    int writes_open = 0;
    int reads_open = 0;

    initial begin
        s_axil_awaddr = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_araddr = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
    end

    function automatic void fail(string message);
        errors++;
        $display("ERROR %0t axil: %s", $time, message);
    endfunction

    // one register-clock cycle: the clk falling edge inside the high phase of s_axil_aclk
    task automatic cycle();
        do @(negedge clk); while (!s_axil_aclk);
    endtask

    // an access started from a rising-edge process waits for the next register-clock cycle
    task automatic align();
        if (clk || !s_axil_aclk) cycle();
    endtask

    function automatic bit in_reset();
        return !s_axil_aresetn;
    endfunction

    task automatic drop_all();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        writes_open = 0;
        reads_open = 0;
    endtask

    task automatic wait_response_delay();
        int delay;
        delay = response_delay > 0 ? $urandom_range(response_delay) : 0;
        repeat (delay) cycle();
    endtask

    // write with independent address and data offsets; returns BRESP or ABORTED
    task automatic write_split(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int address_delay, input int data_delay, output int response);
        bit address_done;
        bit data_done;
        bit address_fire;
        bit data_fire;
        int waited;

        align();
        address_done = 0;
        data_done = 0;
        waited = 0;
        response = ABORTED;
        writes_open++;
        while (!(address_done && data_done)) begin
            if (in_reset()) begin
                drop_all();
                return;
            end
            if (!address_done && address_delay == 0) begin
                s_axil_awaddr = address;
                s_axil_awvalid = 1'b1;
            end
            if (!data_done && data_delay == 0) begin
                s_axil_wdata = data;
                s_axil_wstrb = strobe;
                s_axil_wvalid = 1'b1;
            end
            address_fire = s_axil_awvalid && s_axil_awready;
            data_fire = s_axil_wvalid && s_axil_wready;
            cycle();
            if (address_delay > 0) address_delay--;
            if (data_delay > 0) data_delay--;
            if (address_fire) begin
                address_done = 1;
                s_axil_awvalid = 1'b0;
            end
            if (data_fire) begin
                data_done = 1;
                s_axil_wvalid = 1'b0;
            end
            if (++waited > ACCESS_LIMIT) begin
                fail($sformatf("write 0x%04h not accepted", address));
                drop_all();
                return;
            end
        end

        wait_response_delay();
        s_axil_bready = 1'b1;
        waited = 0;
        while (!s_axil_bvalid) begin
            cycle();
            if (in_reset()) begin
                drop_all();
                return;
            end
            if (++waited > ACCESS_LIMIT) begin
                fail($sformatf("no write response for 0x%04h", address));
                drop_all();
                return;
            end
        end
        response = int'(s_axil_bresp);
        cycle();
        s_axil_bready = 1'b0;
        writes_open--;
    endtask

    task automatic write(input logic [13:0] address, input logic [31:0] data, output int response);
        write_split(address, data, 4'hf, 0, 0, response);
    endtask

    task automatic read(input logic [13:0] address, output logic [31:0] data, output int response);
        bit address_fire;
        int waited;

        align();
        response = ABORTED;
        data = '0;
        waited = 0;
        reads_open++;
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        do begin
            if (in_reset()) begin
                drop_all();
                return;
            end
            address_fire = s_axil_arready;
            cycle();
            if (++waited > ACCESS_LIMIT) begin
                fail($sformatf("read 0x%04h not accepted", address));
                drop_all();
                return;
            end
        end while (!address_fire);
        s_axil_arvalid = 1'b0;

        wait_response_delay();
        s_axil_rready = 1'b1;
        waited = 0;
        while (!s_axil_rvalid) begin
            cycle();
            if (in_reset()) begin
                drop_all();
                return;
            end
            if (++waited > ACCESS_LIMIT) begin
                fail($sformatf("no read response for 0x%04h", address));
                drop_all();
                return;
            end
        end
        data = s_axil_rdata;
        response = int'(s_axil_rresp);
        cycle();
        s_axil_rready = 1'b0;
        reads_open--;
    endtask

    // write and read offered in the same cycle
    task automatic write_and_read(input logic [13:0] write_address, input logic [31:0] write_data,
                                  input logic [13:0] read_address, output int write_response,
                                  output logic [31:0] read_data, output int read_response);
        fork
            write(write_address, write_data, write_response);
            read(read_address, read_data, read_response);
        join
    endtask

    // a read left with its response pending, for the reset checks
    task automatic start_read(input logic [13:0] address, output bit shown);
        int waited;

        align();
        shown = 0;
        reads_open++;
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        waited = 0;
        while (!s_axil_rvalid) begin
            if (s_axil_arvalid && s_axil_arready) begin
                cycle();
                s_axil_arvalid = 1'b0;
            end else begin
                cycle();
            end
            waited++;
            if (in_reset() || waited > ACCESS_LIMIT) begin
                drop_all();
                return;
            end
        end
        s_axil_arvalid = 1'b0;
        shown = 1;
    endtask

    // one access's address (and data), offered until taken
    task automatic offer(input bit is_write, input logic [13:0] address, input logic [31:0] data, output bit taken);
        bit address_done;
        bit data_done;
        bit address_fire;
        bit data_fire;
        int waited;

        address_done = 0;
        data_done = !is_write;
        waited = 0;
        if (is_write) begin
            s_axil_awaddr = address;
            s_axil_awvalid = 1'b1;
            s_axil_wdata = data;
            s_axil_wstrb = 4'hf;
            s_axil_wvalid = 1'b1;
        end else begin
            s_axil_araddr = address;
            s_axil_arvalid = 1'b1;
        end
        while (!(address_done && data_done)) begin
            address_fire = is_write ? s_axil_awvalid && s_axil_awready : s_axil_arvalid && s_axil_arready;
            data_fire = s_axil_wvalid && s_axil_wready;
            cycle();
            if (address_fire) begin
                address_done = 1;
                if (is_write) s_axil_awvalid = 1'b0;
                else s_axil_arvalid = 1'b0;
            end
            if (data_fire) begin
                data_done = 1;
                s_axil_wvalid = 1'b0;
            end
            if (++waited > ACCESS_LIMIT) begin
                fail($sformatf("%s 0x%04h not taken", is_write ? "write" : "read", address));
                s_axil_awvalid = 1'b0;
                s_axil_wvalid = 1'b0;
                s_axil_arvalid = 1'b0;
                taken = 0;
                return;
            end
        end
        taken = 1;
    endtask

    // Two accesses, the second offered gap cycles after the first's address (and data) were taken,
    // with both responses held off for hold cycles. Each response goes to the oldest access of its
    // kind, and answered gives the cycle in which it was taken.
    task automatic pair(input bit is_write [2], input logic [13:0] address [2], input logic [31:0] data [2],
                        input int gap, input int hold, output int response [2], output logic [31:0] read_data [2],
                        output int answered [2]);
        int cycles;
        bit taken;

        align();
        cycles = 0;
        for (int i = 0; i < 2; i++) begin
            response[i] = ABORTED;
            read_data[i] = '0;
            answered[i] = -1;
            if (is_write[i]) writes_open++;
            else reads_open++;
        end
        fork
            begin
                offer(is_write[0], address[0], data[0], taken);
                if (taken) begin
                    repeat (gap) cycle();
                    offer(is_write[1], address[1], data[1], taken);
                end
            end
            begin
                int count;
                bit b_fire;
                bit r_fire;

                count = 0;
                repeat (hold) begin
                    cycle();
                    cycles++;
                end
                s_axil_bready = 1'b1;
                s_axil_rready = 1'b1;
                while (count < 2 && cycles < ACCESS_LIMIT) begin
                    int closed_writes;
                    int closed_reads;

                    closed_writes = 0;
                    closed_reads = 0;
                    b_fire = s_axil_bvalid;
                    r_fire = s_axil_rvalid;
                    for (int i = 0; i < 2 && (b_fire || r_fire); i++) begin
                        if (answered[i] < 0 && ((is_write[i] && b_fire) || (!is_write[i] && r_fire))) begin
                            answered[i] = cycles;
                            if (is_write[i]) begin
                                response[i] = int'(s_axil_bresp);
                                b_fire = 0;
                                closed_writes++;
                            end else begin
                                response[i] = int'(s_axil_rresp);
                                read_data[i] = s_axil_rdata;
                                r_fire = 0;
                                closed_reads++;
                            end
                            count++;
                        end
                    end
                    if (b_fire) fail("write response with no write waiting");
                    if (r_fire) fail("read response with no read waiting");
                    cycle();
                    cycles++;
                    writes_open -= closed_writes;
                    reads_open -= closed_reads;
                end
                s_axil_bready = 1'b0;
                s_axil_rready = 1'b0;
                if (count < 2) begin
                    fail($sformatf("%0d of two accesses answered", count));
                    drop_all();
                end
            end
        join
    endtask

    // stability checks at every register-clock cycle
    bit         held_b = 0;
    bit         held_r = 0;
    logic [1:0] last_bresp;
    logic [1:0] last_rresp;
    logic [31:0] last_rdata;
    int         reset_edges = 0;
    int         release_edges = 0;

    always @(posedge s_axil_aclk) begin
        if (!s_axil_aresetn) begin
            reset_edges <= reset_edges + 1;
            release_edges <= 0;
        end else begin
            release_edges <= release_edges + 1;
            if (release_edges >= 1) reset_edges <= 0;
        end
    end

    // Sampled at the edge, before the port's registers update. The port closes at the second edge of
    // the reset, or at once in test_mode, and stays closed through the first edge after its release.
    always @(posedge s_axil_aclk) begin
        if (checking) begin
            if (test_mode ? !s_axil_aresetn || (reset_edges != 0 && release_edges == 0) : reset_edges >= 2) begin
                if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
                    fail("port active while the register file is in reset");
            end
            if (!s_axil_aresetn || reset_edges != 0) begin
                held_b = 0;
                held_r = 0;
            end else begin
                if (held_b && !(s_axil_bvalid && s_axil_bresp == last_bresp))
                    fail("write response changed before it was taken");
                if (held_r && !(s_axil_rvalid && s_axil_rresp == last_rresp && s_axil_rdata == last_rdata))
                    fail("read response changed before it was taken");
                if (s_axil_aresetn && reset_edges == 0) begin
                    if (s_axil_bvalid && writes_open == 0) fail("write response without a write");
                    if (s_axil_rvalid && reads_open == 0) fail("read response without a read");
                end
                held_b = s_axil_bvalid && !s_axil_bready;
                held_r = s_axil_rvalid && !s_axil_rready;
                last_bresp = s_axil_bresp;
                last_rresp = s_axil_rresp;
                last_rdata = s_axil_rdata;
            end
        end
    end

endmodule
