// SRAM 64 x 256

module hdm_sram_64x256 (
    input clk,
    input ce,
    input we,
    input [5:0] addr,
    input [255:0] wdata,
    output [255:0] rdata
);

    fakeram7_64x256 memory (
        .clk(clk),
        .ce_in(ce),
        .we_in(we),
        .addr_in(addr),
        .wd_in(wdata),
        .rd_out(rdata)
    );

endmodule
