// AHB-Lite register port

module hdm_ahb (
    input hclk,
    input hreset_n,
    input core_reset_n,
    input hsel,
    input [11:0] haddr,
    input [1:0] htrans,
    input hwrite,
    input [2:0] hsize,
    input [2:0] hburst,
    input [3:0] hprot,
    input [31:0] hwdata,
    input hready,
    output reg hreadyout,
    output reg [31:0] hrdata,
    output reg hresp,
    output reg req,
    output reg write,
    output reg [9:0] word,
    output reg [31:0] wdata,
    input ack_async,
    input [31:0] rdata_async,
    input error_async
);

    // These synchronizers have no reset, so that they follow the core side
    // through a reset of hclk alone.
    wire core_ready;
    wire ack;

    hdm_sync core_reset_sync (
        .clk(hclk),
        .rst(1'b0),
        .d(core_reset_n),
        .q(core_ready)
    );

    hdm_sync ack_sync (
        .clk(hclk),
        .rst(1'b0),
        .d(ack_async),
        .q(ack)
    );

    // decode the address phase
    wire access = hsel && htrans[1] && hready;
    wire supported = (hsize == 3'b010) && (haddr[1:0] == 2'b00);

    localparam IDLE = 3'd0;
    localparam START = 3'd1;
    localparam REQUEST = 3'd2;
    localparam RELEASE = 3'd3;
    localparam ERROR = 3'd4;

    reg [2:0] state;
    reg failed;

    // The master may start a transfer at the first edge after hresetn
    // rises, while the synchronized reset stays low for up to two more
    // edges. A transfer taken then holds the reset off for those two edges,
    // so that it is carried out. A reset still low after them is a new one,
    // which abandons the transfer.
    reg [1:0] hold_off;
    wire reset = !hreset_n && hold_off == 2'b00;
    wire idle = reset || state == IDLE;

    always @(posedge hclk) begin
        if (hreset_n)
            hold_off <= 2'b00;
        else if (idle && access && hold_off == 2'b00)
            hold_off <= 2'b10;
        else
            hold_off <= hold_off >> 1;
    end

    always @(posedge hclk) begin
        if (reset) begin
            state <= IDLE;
            req <= 1'b0;
            failed <= 1'b0;
        end
        case (idle ? IDLE : state)
            // take an address phase, or refuse it at once
            IDLE: begin
                hreadyout <= 1'b1;
                hresp <= 1'b0;
                if (access) begin
                    hreadyout <= 1'b0;
                    if (supported && core_ready) begin
                        state <= START;
                    end else begin
                        hresp <= 1'b1;
                        state <= ERROR;
                    end
                end
            end

            // Raise the request once hwdata is valid. A request never
            // starts while the acknowledge of an abandoned one is still up.
            START: begin
                if (!core_ready) begin
                    hresp <= 1'b1;
                    state <= ERROR;
                end else if (!ack) begin
                    req <= 1'b1;
                    state <= REQUEST;
                end
            end

            // wait for the acknowledge, or give up if the core is reset
            REQUEST: begin
                if (!core_ready) begin
                    req <= 1'b0;
                    hresp <= 1'b1;
                    state <= ERROR;
                end else if (ack) begin
                    req <= 1'b0;
                    failed <= error_async;
                    state <= RELEASE;
                end
            end

            // finish the four-phase handshake before responding
            RELEASE: begin
                if (!ack) begin
                    if (failed) begin
                        hresp <= 1'b1;
                        state <= ERROR;
                    end else begin
                        hreadyout <= 1'b1;
                        state <= IDLE;
                    end
                end
            end

            // end the ERROR response with its second cycle
            default: begin
                hreadyout <= 1'b1;
                state <= IDLE;
            end
        endcase
    end

    // capture the read data
    always @(posedge hclk) begin
        if (reset)
            hrdata <= 32'd0;
        else if (state == REQUEST && ack && !write)
            hrdata <= rdata_async;
    end

    // capture the address and the write data
    always @(posedge hclk) begin
        if (idle && access) begin
            write <= hwrite;
            word <= haddr[11:2];
        end
        if (state == START) begin
            wdata <= hwdata;
        end
    end

endmodule
