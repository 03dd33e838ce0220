// Extent map

module hdm_extent_map (
    input clk,
    input rst,

    input lookup_valid,
    input [39:30] lookup_dpa,
    output reg extent_valid,
    output reg [1:0] extent_subchannel,
    output reg [9:0] extent_number,

    input ext_req,
    input ext_write,
    input [9:0] ext_index,
    input [13:0] ext_wdata,
    output reg ext_ack,
    output reg [13:0] ext_rdata,

    output bubble_request,
    input bubble_granted,
    output busy
);

    localparam STATE_IDLE = 3'd0;
    localparam STATE_READ_SLOT = 3'd1;
    localparam STATE_READ_WAIT = 3'd2;
    localparam STATE_READ_DATA = 3'd3;
    localparam STATE_WRITE_SLOT = 3'd4;
    localparam STATE_RELEASE = 3'd5;

    reg [2:0] state;
    reg [127:0] row;

    // SRAM inputs
    reg sram_ce;
    reg sram_we;
    reg [7:0] sram_addr;
    reg [127:0] sram_wdata;
    wire [127:0] sram_rdata;

    hdm_sram_256x128 u_sram (
        .clk(clk),
        .ce(sram_ce),
        .we(sram_we),
        .addr(sram_addr),
        .wdata(sram_wdata),
        .rdata(sram_rdata)
    );

    // Lookup stages 2 and 3
    reg lookup_s2;
    reg lookup_s3;
    reg [1:0] select_s2;
    reg [1:0] select_s3;

    wire access_slot = bubble_granted && (state == STATE_READ_SLOT || state == STATE_WRITE_SLOT);

    // Merge the new entry into the row read before
    reg [127:0] merged_row;
    integer slot;

    always @(*) begin
        merged_row = row;
        for (slot = 0; slot < 4; slot = slot + 1)
            if (ext_index[1:0] == slot)
                merged_row[32*slot +: 32] = {18'd0, ext_wdata[13:4], 1'b0, ext_wdata[2:0]};
    end

    always @(posedge clk) begin
        if (rst) begin
            sram_ce <= 1'b0;
            sram_we <= 1'b0;
        end else begin
            sram_ce <= lookup_valid || access_slot;
            sram_we <= !lookup_valid && access_slot && state == STATE_WRITE_SLOT;
        end
    end

    always @(posedge clk) begin
        sram_addr <= lookup_valid ? lookup_dpa[39:32] : ext_index[9:2];
        sram_wdata <= merged_row;
        select_s2 <= lookup_dpa[31:30];
        select_s3 <= select_s2;
    end

    always @(posedge clk) begin
        if (rst) begin
            lookup_s2 <= 1'b0;
            lookup_s3 <= 1'b0;
        end else begin
            lookup_s2 <= lookup_valid;
            lookup_s3 <= lookup_s2;
        end
    end

    // Decode the entry
    wire [31:0] entry = sram_rdata[32*select_s3 +: 32];

    always @(posedge clk) begin
        if (rst) begin
            extent_valid <= 1'b0;
        end else if (lookup_s3) begin
            extent_valid <= entry[0];
        end
    end

    always @(posedge clk) begin
        if (lookup_s3) begin
            extent_subchannel <= entry[2:1];
            extent_number <= entry[13:4];
        end
    end

    // Register access, one pipeline bubble for a read and two for a write
    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            ext_ack <= 1'b0;
        end else begin
            ext_ack <= 1'b0;
            case (state)
                STATE_IDLE:
                    if (ext_req)
                        state <= STATE_READ_SLOT;
                STATE_READ_SLOT:
                    if (bubble_granted)
                        state <= STATE_READ_WAIT;
                STATE_READ_WAIT:
                    state <= STATE_READ_DATA;
                STATE_READ_DATA:
                    if (ext_write) begin
                        state <= STATE_WRITE_SLOT;
                    end else begin
                        state <= STATE_RELEASE;
                        ext_ack <= 1'b1;
                    end
                STATE_WRITE_SLOT:
                    if (bubble_granted) begin
                        state <= STATE_RELEASE;
                        ext_ack <= 1'b1;
                    end
                default:
                    if (!ext_req && !ext_ack)
                        state <= STATE_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == STATE_READ_DATA) begin
            row <= sram_rdata;
            ext_rdata <= {sram_rdata[32*ext_index[1:0] + 4 +: 10], 1'b0, sram_rdata[32*ext_index[1:0] +: 3]};
        end
    end

    assign bubble_request = (state == STATE_READ_SLOT) || (state == STATE_WRITE_SLOT);
    assign busy = (state != STATE_IDLE) || ext_req || lookup_valid || lookup_s2 || lookup_s3;

endmodule
