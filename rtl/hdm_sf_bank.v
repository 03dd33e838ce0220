// Snoop-filter bank

module hdm_sf_bank (
    input clk,
    input rst,

    input select,
    input lookup_valid,
    input [39:8] lookup_dpa,

    output reg hit,
    output reg [1:0] hit_way,
    output reg [1:0] hit_state,
    output reg full,
    output reg [1:0] allocate_way,
    output reg [23:0] victim_tag,
    output reg [2:0] victim_window,

    input update_valid,
    input [1:0] update_way,
    input [31:0] update_value,
    input update_evict,

    output [2:0] wbq_free,
    output cleared,
    output busy
);

    localparam WBQ_DEPTH = 4;

    // Write-back queue of whole sets
    reg [7:0] wbq_set [0:WBQ_DEPTH-1];
    reg [127:0] wbq_data [0:WBQ_DEPTH-1];
    reg [1:0] wbq_write_pointer;
    reg [1:0] wbq_read_pointer;
    reg [2:0] wbq_count;

    // The decision's update arrives registered, a cycle after its set was
    // written into the queue. Until the pointers move at the next edge, that
    // slot counts as the newest queued update, the next set goes to the slot
    // after it, and the victim pointer has moved on.
    wire [1:0] write_slot = wbq_write_pointer + update_valid;
    wire [2:0] queued = wbq_count + update_valid;

    assign wbq_free = WBQ_DEPTH - queued;

    // SRAM inputs. Out of reset they write set 0, so the clear starts at
    // the edge on which the reset stage releases.
    reg clearing;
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

    // A decode miss still reads its set, so that the adder behind the
    // decoder's overflow check stays off the SRAM address path. Its update
    // is never counted, because the decision drops it.
    wire lookup = select && lookup_valid;
    wire drain = !lookup && !clearing && wbq_count != 3'd0;

    always @(posedge clk) begin
        if (rst) begin
            clearing <= 1'b1;
            sram_ce <= 1'b1;
            sram_we <= 1'b1;
            sram_addr <= 8'd0;
            sram_wdata <= 128'd0;
        end else if (clearing) begin
            clearing <= (sram_addr != 8'd255);
            sram_ce <= (sram_addr != 8'd255);
            sram_addr <= sram_addr + 8'd1;
        end else begin
            sram_ce <= lookup || drain;
            sram_we <= drain;
            sram_addr <= lookup ? lookup_dpa[15:8] : wbq_set[wbq_read_pointer];
            sram_wdata <= wbq_data[wbq_read_pointer];
        end
    end

    assign cleared = !clearing;

    // Lookup stages 2 to 4
    reg lookup_s2;
    reg lookup_s3;
    reg lookup_s4;
    reg [23:0] tag_s2;
    reg [23:0] tag_s3;
    reg [7:0] set_s3;
    reg [7:0] set_s4;
    reg [127:0] ways_s4;

    always @(posedge clk) begin
        if (rst) begin
            lookup_s2 <= 1'b0;
            lookup_s3 <= 1'b0;
            lookup_s4 <= 1'b0;
        end else begin
            lookup_s2 <= lookup;
            lookup_s3 <= lookup_s2;
            lookup_s4 <= lookup_s3;
        end
    end

    always @(posedge clk) begin
        if (lookup)
            tag_s2 <= lookup_dpa[39:16];
        tag_s3 <= tag_s2;
        set_s3 <= sram_addr;
    end

    // Compare the queued sets with the set being looked up a cycle early.
    // The slot that the stage-4 lookup writes at this edge is compared at
    // its new set.
    reg [WBQ_DEPTH-1:0] slot_same_set;
    integer slot_index;

    always @(posedge clk) begin
        for (slot_index = 0; slot_index < WBQ_DEPTH; slot_index = slot_index + 1)
            slot_same_set[slot_index] <= ((lookup_s4 && write_slot == slot_index) ? set_s4 : wbq_set[slot_index]) == sram_addr;
    end

    // Same-set bypass: the newest queued update wins, then the set being
    // written, then the macro
    reg [WBQ_DEPTH-1:0] slot_hit;
    reg [WBQ_DEPTH-1:0] slot_newest;
    reg [1:0] slot_age [0:WBQ_DEPTH-1];
    reg [127:0] queued_ways;
    reg [127:0] ways;
    integer newer;

    always @(*) begin
        for (slot_index = 0; slot_index < WBQ_DEPTH; slot_index = slot_index + 1) begin
            slot_age[slot_index] = slot_index - wbq_read_pointer;
            slot_hit[slot_index] = slot_age[slot_index] < queued && slot_same_set[slot_index];
        end
        queued_ways = 128'd0;
        for (slot_index = 0; slot_index < WBQ_DEPTH; slot_index = slot_index + 1) begin
            slot_newest[slot_index] = slot_hit[slot_index];
            for (newer = 0; newer < WBQ_DEPTH; newer = newer + 1)
                if (slot_hit[newer] && slot_age[newer] > slot_age[slot_index])
                    slot_newest[slot_index] = 1'b0;
            queued_ways = queued_ways | (wbq_data[slot_index] & {128{slot_newest[slot_index]}});
        end
        if (|slot_hit)
            ways = queued_ways;
        else if (sram_we && sram_addr == set_s3)
            ways = sram_wdata;
        else
            ways = sram_rdata;
    end

    // Tag compare and way select
    reg [3:0] way_valid;
    reg [3:0] way_hit;
    integer way;

    always @(*) begin
        for (way = 0; way < 4; way = way + 1) begin
            way_valid[way] = (ways[32*way + 24 +: 2] != 2'd0);
            way_hit[way] = way_valid[way] && (ways[32*way +: 24] == tag_s3);
        end
    end

    reg [1:0] victim_pointer;
    reg [1:0] lowest_free;
    reg [1:0] lowest_hit;

    always @(*) begin
        lowest_free = 2'd0;
        lowest_hit = 2'd0;
        for (way = 3; way >= 0; way = way - 1) begin
            if (!way_valid[way])
                lowest_free = way;
            if (way_hit[way])
                lowest_hit = way;
        end
    end

    wire [1:0] victim_way = victim_pointer + (update_valid && update_evict);
    wire [1:0] chosen = (&way_valid) ? victim_way : lowest_free;
    wire [31:0] hit_entry = ways[32*lowest_hit +: 32];
    wire [31:0] chosen_entry = ways[32*chosen +: 32];

    always @(posedge clk) begin
        if (lookup_s3) begin
            hit <= |way_hit;
            hit_way <= lowest_hit;
            hit_state <= hit_entry[25:24];
            full <= &way_valid;
            allocate_way <= chosen;
            victim_tag <= chosen_entry[23:0];
            victim_window <= chosen_entry[28:26];
            ways_s4 <= ways;
            set_s4 <= set_s3;
        end
    end

    // Update from the decision, queued for write-back
    // The way is written through constant part-selects, because Yosys turns
    // a variable-index part-select write into a negative shift, and the
    // netlist that Yosys writes back is then misread in simulation.
    reg [127:0] updated_ways;
    integer slot;

    always @(*) begin
        updated_ways = ways_s4;
        for (slot = 0; slot < 4; slot = slot + 1)
            if (update_way == slot)
                updated_ways[32*slot +: 32] = update_value;
    end

    // Write the free slot on every lookup in stage 4, so that the wide write
    // enable does not wait for the decision. Admission keeps a slot free for
    // each lookup in flight, and the slot counts only once update_valid
    // moves the write pointer.
    always @(posedge clk) begin
        if (lookup_s4) begin
            wbq_set[write_slot] <= set_s4;
            wbq_data[write_slot] <= updated_ways;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            wbq_write_pointer <= 2'd0;
            wbq_read_pointer <= 2'd0;
            wbq_count <= 3'd0;
            victim_pointer <= 2'd0;
        end else begin
            if (update_valid)
                wbq_write_pointer <= wbq_write_pointer + 2'd1;
            if (drain)
                wbq_read_pointer <= wbq_read_pointer + 2'd1;
            wbq_count <= wbq_count + update_valid - drain;
            if (update_valid && update_evict)
                victim_pointer <= victim_pointer + 2'd1;
        end
    end

    assign busy = select || lookup_s2 || lookup_s3 || lookup_s4 || sram_ce || clearing || update_valid || (wbq_count != 3'd0);

endmodule
