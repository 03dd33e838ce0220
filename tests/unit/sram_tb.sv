// SRAM wrapper unit bench

`timescale 1ns/1ps

module sram_tb;

    logic clk = 1'b0;
    logic ce_small = 1'b0;
    logic we_small = 1'b0;
    logic [7:0] addr_small = '0;
    logic [127:0] wdata_small = '0;
    wire [127:0] rdata_small;
    logic ce_wide = 1'b0;
    logic we_wide = 1'b0;
    logic [5:0] addr_wide = '0;
    logic [255:0] wdata_wide = '0;
    wire [255:0] rdata_wide;

    always #0.5 clk = ~clk;

    hdm_sram_256x128 narrow (
        .clk(clk),
        .ce(ce_small),
        .we(we_small),
        .addr(addr_small),
        .wdata(wdata_small),
        .rdata(rdata_small)
    );

    hdm_sram_64x256 wide (
        .clk(clk),
        .ce(ce_wide),
        .we(we_wide),
        .addr(addr_wide),
        .wdata(wdata_wide),
        .rdata(rdata_wide)
    );

    logic [127:0] small_expect [256];
    logic [255:0] wide_expect [64];
    bit small_written [256];
    bit wide_written [64];
    integer errors = 0;
    integer reads = 0;
    bit inject_error = 1'b0;

    function automatic logic [127:0] random128();
        return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    initial begin
        logic [127:0] small_due;
        logic [255:0] wide_due;
        bit small_check;
        bit wide_check;
        inject_error = $test$plusargs("inject_error");
        foreach (small_written[i])
            small_written[i] = 1'b0;
        foreach (wide_written[i])
            wide_written[i] = 1'b0;
        small_check = 1'b0;
        wide_check = 1'b0;

        // random reads, writes and idle cycles on both macros
        for (int cycle = 0; cycle < 4000; cycle++) begin
            @(negedge clk);
            if (small_check && rdata_small !== small_due) begin
                errors++;
                $display("FAIL sram: 256x128 read %h, expected %h", rdata_small, small_due);
            end
            if (wide_check && rdata_wide !== wide_due) begin
                errors++;
                $display("FAIL sram: 64x256 read %h, expected %h", rdata_wide, wide_due);
            end
            small_check = 1'b0;
            wide_check = 1'b0;
            ce_small = $urandom_range(3) != 0;
            we_small = $urandom_range(1);
            addr_small = 8'($urandom_range(15));
            wdata_small = random128();
            if (ce_small && we_small) begin
                small_expect[addr_small] = wdata_small;
                small_written[addr_small] = 1'b1;
            end else if (ce_small && small_written[addr_small]) begin
                small_due = small_expect[addr_small];
                small_check = 1'b1;
                reads++;
            end
            ce_wide = $urandom_range(3) != 0;
            we_wide = $urandom_range(1);
            addr_wide = 6'($urandom_range(7));
            wdata_wide = {random128(), random128()};
            if (ce_wide && we_wide) begin
                wide_expect[addr_wide] = wdata_wide;
                wide_written[addr_wide] = 1'b1;
            end else if (ce_wide && wide_written[addr_wide]) begin
                wide_due = wide_expect[addr_wide];
                if (inject_error)
                    wide_due[0] = ~wide_due[0];
                wide_check = 1'b1;
                reads++;
            end
        end

`ifndef VERILATOR
        // an edge with ce low leaves the read data unknown
        @(negedge clk);
        ce_small = 1'b0;
        ce_wide = 1'b0;
        @(negedge clk);
        if (rdata_small !== {128{1'bx}} || rdata_wide !== {256{1'bx}}) begin
            errors++;
            $display("FAIL sram: read data not unknown after an edge with ce low");
        end
`endif

        if (errors == 0)
            $display("PASS sram: %0d reads checked", reads);
        else
            $display("FAIL sram: %0d errors in %0d reads", errors, reads);
        $finish;
    end

endmodule
