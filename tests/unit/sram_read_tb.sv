// Unit testbench of the two-cycle read of sram_1024x64 on the kit's memory model
`timescale 1ns / 1ps

module sram_read_tb;

    localparam int WORDS = 1024;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        enable = 1'b0;
    logic        write = 1'b0;
    logic [9:0]  address = '0;
    logic [63:0] write_data = '0;
    logic [63:0] read_data;

    sram_1024x64 dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(1'b0),
        .enable(enable),
        .write(write),
        .address(address),
        .write_data(write_data),
        .read_data(read_data)
    );

    always #3.333 clk = ~clk;

    logic [63:0] contents [WORDS];
    bit          written [WORDS];
    int          errors = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at %0t: %s", $time, message);
        end
    endtask

    // Inputs change on the falling edge, away from the edge at which the memory and the checks
    // sample them. An access is presented for one cycle, and the given idle cycles follow it.
    task automatic access(bit is_write, int where, logic [63:0] data, int idle);
        @(negedge clk);
        enable = 1'b1;
        write = is_write;
        address = 10'(where);
        write_data = data;
        @(negedge clk);
        enable = 1'b0;
        write = 1'b0;
        address = 10'($urandom);
        write_data = {$urandom, $urandom};
        repeat (idle) @(negedge clk);
    endtask

    // A read at edge E must leave read_data as it was after E + 1 and give the word after E + 2.
    // With write_back, the same address is written at E + 2, as the history memories are.
    task automatic read_check(int where, bit write_back);
        logic [63:0] held;
        logic [63:0] fresh;
        @(negedge clk);
        enable = 1'b1;
        write = 1'b0;
        address = 10'(where);
        held = read_data;
        @(negedge clk);
        enable = 1'b0;
        address = 10'($urandom);
        if (read_data !== held) begin
            fail($sformatf("address %0d: read data changed at the edge of the read", where));
        end
        @(negedge clk);
        if (read_data !== held) begin
            fail($sformatf("address %0d: read data changed at the first edge after the read", where));
        end
        fresh = {$urandom, $urandom};
        if (write_back) begin
            enable = 1'b1;
            write = 1'b1;
            address = 10'(where);
            write_data = fresh;
        end
        @(negedge clk);
        enable = 1'b0;
        write = 1'b0;
        if (read_data !== contents[where]) begin
            fail($sformatf("address %0d: read %h at the second edge, expected %h", where, read_data,
                           contents[where]));
        end
        if (write_back) begin
            contents[where] = fresh;
        end
    endtask

    initial begin
        string mode;
        if (!$value$plusargs("mode=%s", mode)) begin
            mode = "good";
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        if (mode == "good") begin
            // fill, then read in the schedules of the demux buffer and the history
            for (int index = 0; index < 64; index++) begin
                int where;
                where = (index == 0) ? 0 : (index == 1) ? WORDS - 1 : int'($urandom % WORDS);
                contents[where] = {$urandom, $urandom};
                written[where] = 1;
                access(1, where, contents[where], 0);
            end
            for (int index = 0; index < 200; index++) begin
                int where;
                do begin
                    where = $urandom % WORDS;
                end while (!written[where]);
                // read, idle, write and idle, the history's pixel interval at PIXEL_CYCLES = 4, or
                // the demux buffer's reads alone
                read_check(where, index % 2 == 0);
                @(negedge clk);
            end
            if (errors == 0) begin
                $display("UNIT PASS sram_1024x64: 200 reads taken at the second edge");
            end else begin
                $error("UNIT FAIL sram_1024x64: %0d errors", errors);
            end
        end else begin
            // a read followed at once by another read, which the wrapper's check must refuse
            access(1, 5, 64'h0123_4567_89AB_CDEF, 1);
            @(negedge clk);
            enable = 1'b1;
            address = 10'd5;
            @(negedge clk);
            address = 10'd6;
            @(negedge clk);
            enable = 1'b0;
            repeat (4) @(negedge clk);
            $display("the back-to-back reads went unnoticed");
        end
        $finish;
    end

endmodule
