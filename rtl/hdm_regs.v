// Register file

module hdm_regs (
    input clk,
    input clk_free,
    input rst,
    input req_async,
    input write_async,
    input [9:0] word_async,
    input [31:0] wdata_async,
    output reg ack,
    output reg [31:0] rdata,
    output reg error,
    output active,
    output [8*20-1:0] window_ctrl,
    output [8*24-1:0] window_base,
    output [8*24-1:0] window_size,
    output [8*12-1:0] window_dpa_base,
    output [4:0] bi_cap,
    input ready,
    input [4:0] bi_pending,
    input [5:0] entries_used,
    input decode_miss,
    input [51:6] decode_miss_hpa,
    input [2:0] stray_cpl,
    input birsp_error,
    output ext_req,
    output ext_write,
    output [9:0] ext_index,
    output [13:0] ext_wdata,
    input ext_ack,
    input [13:0] ext_rdata
);

    localparam [31:0] ID_VALUE = 32'h48444D31;
    localparam [19:0] CTRL_BITS = 20'hFF7F1;
    localparam [13:0] EXTENT_BITS = 14'h3FF7;

    // The request synchronizer runs on the free clock and has no reset, so
    // that it shows the true level of req_async as soon as rst ends. The
    // register file acts on a copy one cycle later, so that the synchronizer
    // output can open the ingress gate for the edge at which it acts.
    wire request_next;
    reg request;

    hdm_sync request_sync (
        .clk(clk_free),
        .rst(1'b0),
        .d(req_async),
        .q(request_next)
    );

    always @(posedge clk_free)
        request <= request_next;

    // decode the word address
    wire is_window = word_async[9:5] == 5'b00010;
    wire [2:0] window_index = word_async[4:2];
    wire [1:0] window_field = word_async[1:0];
    wire is_extent_data = word_async == 10'h081;

    reg [4:0] control;
    reg [31:0] miss_count;
    reg miss_logged;
    reg [51:6] miss_address;
    reg [31:0] stray_count;
    reg [31:0] birsp_count;
    reg [9:0] extent_index;
    reg [8*20-1:0] ctrl_q;
    reg [8*24-1:0] base_q;
    reg [8*24-1:0] size_q;
    reg [8*12-1:0] dpa_base_q;

    // multiplex the read data
    reg [31:0] read_data;
    reg listed;

    always @* begin
        read_data = 32'd0;
        listed = 1'b1;
        case (word_async)
            10'h000: read_data = ID_VALUE;
            10'h001: read_data = {10'd0, entries_used, 3'd0, bi_pending, 7'd0, ready};
            10'h002: read_data = {27'd0, control};
            10'h004: read_data = miss_count;
            10'h005: read_data = {miss_address[31:6], 5'd0, miss_logged};
            10'h006: read_data = {12'd0, miss_address[51:32]};
            10'h007: read_data = stray_count;
            10'h008: read_data = birsp_count;
            10'h080: read_data = {22'd0, extent_index};
            10'h081: read_data = 32'd0;
            default: begin
                if (is_window) begin
                    case (window_field)
                        2'd0: read_data = {12'd0, ctrl_q[20*window_index +: 20]};
                        2'd1: read_data = {8'd0, base_q[24*window_index +: 24]};
                        2'd2: read_data = {8'd0, size_q[24*window_index +: 24]};
                        default: read_data = {20'd0, dpa_base_q[12*window_index +: 12]};
                    endcase
                end else begin
                    listed = 1'b0;
                end
            end
        endcase
    end

    // The core side takes a request only after it has seen req low since its
    // own reset, so that a request left over from before the reset is never
    // carried out again.
    reg armed;
    reg extent_pending;
    reg extent_abandoned;
    reg extent_write;
    reg [13:0] extent_wdata;
    reg [3:0] window_settle;

    wire start = request && armed && !ack && !extent_pending;
    wire finish = !request && ack;
    wire write_now = start && write_async && listed;

    // Answer requests and run extent accesses. A reset leaves rdata and
    // error as they are, so that they stay stable while an acknowledge that
    // the reset ended is still on its way through the hclk synchronizer.
    always @(posedge clk) begin
        if (rst) begin
            armed <= 1'b0;
            ack <= 1'b0;
            extent_pending <= 1'b0;
            extent_abandoned <= 1'b0;
            window_settle <= 4'd0;
        end else begin
            if (write_now && is_window)
                window_settle <= 4'd9;
            else if (window_settle != 4'd0)
                window_settle <= window_settle - 4'd1;
            if (!request)
                armed <= 1'b1;
            if (start && is_extent_data) begin
                extent_pending <= 1'b1;
            end else if (start) begin
                ack <= 1'b1;
                rdata <= write_async ? 32'd0 : read_data;
                error <= !listed;
            end
            // A reset of hclk alone drops req while an extent access runs.
            // That access then ends without an acknowledge, which the next
            // request would otherwise take as its own.
            if (extent_pending && !request)
                extent_abandoned <= 1'b1;
            if (extent_pending && ext_ack) begin
                extent_pending <= 1'b0;
                extent_abandoned <= 1'b0;
                ack <= request && !extent_abandoned;
                rdata <= extent_write ? 32'd0 : {18'd0, ext_rdata & EXTENT_BITS};
                error <= 1'b0;
            end
            if (finish)
                ack <= 1'b0;
        end
    end

    // hold the extent request
    always @(posedge clk) begin
        if (start && is_extent_data) begin
            extent_write <= write_async;
            extent_wdata <= wdata_async[13:0] & EXTENT_BITS;
        end
    end

    // update control and the extent index
    always @(posedge clk) begin
        if (rst) begin
            control <= 5'd16;
            extent_index <= 10'd0;
        end else begin
            if (write_now && word_async == 10'h002) begin
                if (wdata_async[4:0] == 5'd0)
                    control <= 5'd1;
                else if (wdata_async[4:0] > 5'd16)
                    control <= 5'd16;
                else
                    control <= wdata_async[4:0];
            end
            if (write_now && word_async == 10'h080)
                extent_index <= wdata_async[9:0];
            if (extent_pending && ext_ack)
                extent_index <= extent_index + 10'd1;
        end
    end

    // Write the window registers through constant part-selects. Yosys turns
    // a part-select write with a variable index into a shift by a negative
    // amount, which Verilator misreads in the netlist that Yosys writes back,
    // so every window but 0 would lose its writes there.
    integer window;

    always @(posedge clk) begin
        if (rst) begin
            ctrl_q <= {8*20{1'b0}};
            base_q <= {8*24{1'b0}};
            size_q <= {8*24{1'b0}};
            dpa_base_q <= {8*12{1'b0}};
        end else if (write_now && is_window) begin
            for (window = 0; window < 8; window = window + 1) begin
                if (window_index == window) begin
                    case (window_field)
                        2'd0: ctrl_q[20*window +: 20] <= wdata_async[19:0] & CTRL_BITS;
                        2'd1: base_q[24*window +: 24] <= wdata_async[23:0];
                        2'd2: size_q[24*window +: 24] <= wdata_async[23:0];
                        default: dpa_base_q[12*window +: 12] <= wdata_async[11:0];
                    endcase
                end
            end
        end
    end

    // Register the BIRsp and stray events where they arrive, because both
    // come from the far side of the block and the counters need a whole
    // cycle for their carry.
    reg birsp_event;
    reg [2:0] stray_event;

    always @(posedge clk) begin
        if (rst) begin
            birsp_event <= 1'b0;
            stray_event <= 3'd0;
        end else begin
            birsp_event <= birsp_error;
            stray_event <= stray_cpl;
        end
    end

    // A write clears a counter. An event in the same cycle counts after the
    // clear, so that none is lost.
    wire clear_miss = write_now && word_async == 10'h004;
    wire clear_stray = write_now && word_async == 10'h007;
    wire clear_birsp = write_now && word_async == 10'h008;
    wire [32:0] stray_sum = {1'b0, stray_count} + {30'd0, stray_event};

    // count events
    always @(posedge clk) begin
        if (rst) begin
            miss_count <= 32'd0;
            stray_count <= 32'd0;
            birsp_count <= 32'd0;
        end else begin
            if (clear_miss)
                miss_count <= {31'd0, decode_miss};
            else if (decode_miss && miss_count != 32'hFFFFFFFF)
                miss_count <= miss_count + 32'd1;
            if (clear_stray)
                stray_count <= {29'd0, stray_event};
            else if (stray_sum[32])
                stray_count <= 32'hFFFFFFFF;
            else
                stray_count <= stray_sum[31:0];
            if (clear_birsp)
                birsp_count <= {31'd0, birsp_event};
            else if (birsp_event && birsp_count != 32'hFFFFFFFF)
                birsp_count <= birsp_count + 32'd1;
        end
    end

    // log the first decode miss
    always @(posedge clk) begin
        if (rst) begin
            miss_logged <= 1'b0;
            miss_address <= 46'd0;
        end else if (clear_miss) begin
            miss_logged <= decode_miss;
            miss_address <= decode_miss ? decode_miss_hpa : 46'd0;
        end else if (decode_miss && !miss_logged) begin
            miss_logged <= 1'b1;
            miss_address <= decode_miss_hpa;
        end
    end

    // Ask for the clock at this edge and at the next one. The top level
    // registers the enable, so a request opens the gate from the
    // synchronizer output, a cycle before the register file acts on it. The
    // decoder refreshes the terms that it derives from the window registers
    // one window a cycle, so the clock runs for nine cycles after a window
    // write.
    assign active = request_next || ack || (!armed && !request_next) || extent_pending || (window_settle != 4'd0)
        || decode_miss || birsp_error || birsp_event || (stray_cpl != 3'd0) || (stray_event != 3'd0);

    assign window_ctrl = ctrl_q;
    assign window_base = base_q;
    assign window_size = size_q;
    assign window_dpa_base = dpa_base_q;
    assign bi_cap = control;
    assign ext_req = extent_pending;
    assign ext_write = extent_write;
    assign ext_index = extent_index;
    assign ext_wdata = extent_wdata;

endmodule
