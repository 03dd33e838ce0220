// Park buffer for held write data

module hdm_park_buffer (
    input clk,
    input rst,

    input write_valid,
    input [5:0] write_index,
    input [575:0] write_data,

    input read_valid,
    input [5:0] read_index,
    output [575:0] read_data,

    output busy
);

    // Carry the read request to stage 2
    reg read_s2;
    reg [5:0] read_index_s2;

    always @(posedge clk) begin
        if (rst)
            read_s2 <= 1'b0;
        else
            read_s2 <= read_valid;
    end

    always @(posedge clk) begin
        read_index_s2 <= read_index;
    end

    // SRAM inputs, common to the three macros
    reg sram_ce;
    reg sram_we;
    reg [5:0] sram_addr;
    reg [575:0] sram_wdata;

    always @(posedge clk) begin
        if (rst) begin
            sram_ce <= 1'b0;
            sram_we <= 1'b0;
        end else begin
            sram_ce <= write_valid || read_s2;
            sram_we <= write_valid;
        end
    end

    always @(posedge clk) begin
        sram_addr <= write_valid ? write_index : read_index_s2;
        sram_wdata <= write_data;
    end

    // Data in u_sram0 and u_sram1, byte enables in the low quarter of u_sram2
    wire [255:0] rdata0;
    wire [255:0] rdata1;
    wire [255:0] rdata2;

    hdm_sram_64x256 u_sram0 (
        .clk(clk),
        .ce(sram_ce),
        .we(sram_we),
        .addr(sram_addr),
        .wdata(sram_wdata[255:0]),
        .rdata(rdata0)
    );

    hdm_sram_64x256 u_sram1 (
        .clk(clk),
        .ce(sram_ce),
        .we(sram_we),
        .addr(sram_addr),
        .wdata(sram_wdata[511:256]),
        .rdata(rdata1)
    );

    hdm_sram_64x256 u_sram2 (
        .clk(clk),
        .ce(sram_ce),
        .we(sram_we),
        .addr(sram_addr),
        .wdata({192'd0, sram_wdata[575:512]}),
        .rdata(rdata2)
    );

    // Read data is used straight from the macros in the cycle after the read
    assign read_data = {rdata2[63:0], rdata1, rdata0};

    assign busy = write_valid || read_valid || read_s2 || sram_ce;

endmodule
