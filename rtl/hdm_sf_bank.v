// Snoop-filter bank

module hdm_sf_bank (
    input clk,
    input rst,

    input select,
    input lookup_valid,
    input [39:8] lookup_dpa,

    output hit,
    output [1:0] hit_way,
    output [1:0] hit_state,
    output full,
    output [1:0] allocate_way,
    output [23:0] victim_tag,
    output [2:0] victim_window,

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

    // Find the queued updates on the set being looked up a cycle early,
    // from the pointers and count that the next edge leaves. A slot counts
    // if it is queued, or if it is the slot written at the last stage-4
    // lookup and the decision's update arrives with the compare. That slot
    // is the newest, so only the update decides between the two choices.
    wire [1:0] read_pointer_next = wbq_read_pointer + drain;
    wire [2:0] count_next = wbq_count + update_valid - drain;
    reg [WBQ_DEPTH-1:0] same_set_next;
    reg [WBQ_DEPTH-1:0] queued_hit_next;
    reg [WBQ_DEPTH-1:0] queued_newest_next;
    reg [WBQ_DEPTH-1:0] arriving_hit_next;
    reg [1:0] age_next [0:WBQ_DEPTH-1];
    reg [WBQ_DEPTH-1:0] queued_hit;
    reg [WBQ_DEPTH-1:0] queued_newest;
    reg [WBQ_DEPTH-1:0] arriving_hit;
    reg write_same_set;
    integer slot_index;
    integer newer;

    always @(*) begin
        for (slot_index = 0; slot_index < WBQ_DEPTH; slot_index = slot_index + 1) begin
            same_set_next[slot_index] = ((lookup_s4 && write_slot == slot_index) ? set_s4 : wbq_set[slot_index]) == sram_addr;
            age_next[slot_index] = slot_index - read_pointer_next;
            queued_hit_next[slot_index] = same_set_next[slot_index] && {1'b0, age_next[slot_index]} < count_next;
            arriving_hit_next[slot_index] = same_set_next[slot_index] && {1'b0, age_next[slot_index]} == count_next;
        end
        for (slot_index = 0; slot_index < WBQ_DEPTH; slot_index = slot_index + 1) begin
            queued_newest_next[slot_index] = queued_hit_next[slot_index];
            for (newer = 0; newer < WBQ_DEPTH; newer = newer + 1)
                if (queued_hit_next[newer] && age_next[newer] > age_next[slot_index])
                    queued_newest_next[slot_index] = 1'b0;
        end
    end

    // The write to the macro in the next cycle is a drain, which never
    // shares a cycle with a lookup
    always @(posedge clk) begin
        if (rst) begin
            queued_hit <= {WBQ_DEPTH{1'b0}};
            queued_newest <= {WBQ_DEPTH{1'b0}};
            arriving_hit <= {WBQ_DEPTH{1'b0}};
            write_same_set <= sram_addr == 8'd0;
        end else begin
            queued_hit <= queued_hit_next;
            queued_newest <= queued_newest_next;
            arriving_hit <= arriving_hit_next;
            write_same_set <= drain && wbq_set[wbq_read_pointer] == sram_addr;
        end
    end

    // Same-set bypass: the newest queued update wins, then the set being
    // written, then the macro
    wire use_arriving = update_valid && (|arriving_hit);
    reg [127:0] arriving_ways;
    reg [127:0] queued_ways;
    reg [127:0] stored_ways;
    reg [127:0] ways;

    always @(*) begin
        arriving_ways = 128'd0;
        queued_ways = 128'd0;
        for (slot_index = 0; slot_index < WBQ_DEPTH; slot_index = slot_index + 1) begin
            arriving_ways = arriving_ways | (wbq_data[slot_index] & {128{arriving_hit[slot_index]}});
            queued_ways = queued_ways | (wbq_data[slot_index] & {128{queued_newest[slot_index]}});
        end
        if (|queued_hit)
            stored_ways = queued_ways;
        else if (write_same_set)
            stored_ways = sram_wdata;
        else
            stored_ways = sram_rdata;
        ways = use_arriving ? arriving_ways : stored_ways;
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

    reg found_hit;
    reg [1:0] found_way;
    reg [1:0] found_state;
    reg found_full;
    reg [1:0] found_free_way;
    reg [23:0] found_victim_tag;
    reg [2:0] found_victim_window;

    always @(posedge clk) begin
        if (lookup_s3) begin
            found_hit <= |way_hit;
            found_way <= lowest_hit;
            found_state <= hit_entry[25:24];
            found_full <= &way_valid;
            found_free_way <= chosen;
            found_victim_tag <= chosen_entry[23:0];
            found_victim_window <= chosen_entry[28:26];
            ways_s4 <= ways;
            set_s4 <= set_s3;
        end
    end

    // Drive the result only in the cycle of this bank's own decision, so
    // that the table can merge the banks without the message's bank select
    assign hit = found_hit && lookup_s4;
    assign hit_way = found_way & {2{lookup_s4}};
    assign hit_state = found_state & {2{lookup_s4}};
    assign full = found_full && lookup_s4;
    assign allocate_way = found_free_way & {2{lookup_s4}};
    assign victim_tag = found_victim_tag & {24{lookup_s4}};
    assign victim_window = found_victim_window & {3{lookup_s4}};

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
