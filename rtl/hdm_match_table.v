// Match table and decision

module hdm_match_table #(
    parameter MT_DEPTH = 32
) (
    input clk,
    input rst,

    input line_valid,
    input line_hit,
    input [2:0] line_window,
    input [39:6] line_dpa,

    input s3_replay,
    input [5:0] s3_index,
    input s4_valid,
    input [1:0] s4_class,
    input s4_replay,
    input [5:0] s4_index,
    input [MT_DEPTH-1:0] s4_self,
    input [3:0] s4_bank,
    input [1:0] s4_meta,
    input [15:0] s4_tag,
    input [3:0] s4_ld,
    input [51:6] s4_address,
    input s4_poison,

    input [3:0] sf_hit,
    input [7:0] sf_hit_way,
    input [7:0] sf_hit_state,
    input [3:0] sf_full,
    input [7:0] sf_allocate_way,
    input [95:0] sf_victim_tag,
    input [11:0] sf_victim_window,
    output reg [3:0] sf_update_valid,
    output [1:0] sf_update_way,
    output [31:0] sf_update_value,
    output reg sf_update_evict,

    input extent_valid,
    input [1:0] extent_subchannel,
    input [9:0] extent_number,
    input [8*20-1:0] window_ctrl,

    output data_release,
    output park_write,
    output [5:0] park_index,

    input replay_ready,
    output replay_push,
    output replay_due,
    output [5:0] replay_index,
    output [1:0] replay_class,
    output [1:0] replay_meta,
    output [15:0] replay_tag,
    output [3:0] replay_ld,
    output [39:6] replay_line,
    output [2:0] replay_window,
    output replay_poison,

    input [3:0] read_epoch,
    output reg subq_push,
    output reg [1:0] subq_channel,
    output reg subq_write,
    output reg subq_poison,
    output reg [33:0] subq_media,
    output reg [15:0] subq_tag,
    output reg [3:0] subq_ld,
    output reg [5:0] subq_wtag,
    output reg subq_gen,
    output reg subq_epoch,
    output wd_push,
    output [7:0] wd_id,
    output reg ndr_push,
    output reg [3:0] ndr_opcode,
    output reg [1:0] ndr_meta,
    output reg [15:0] ndr_tag,
    output reg [3:0] ndr_ld,
    output tracker_push,
    output [1:0] tracker_channel,
    output tracker_wait_valid,
    output [5:0] tracker_wait_index,
    output [1:0] tracker_meta,
    output [15:0] tracker_tag,
    output [3:0] tracker_ld,

    input cpl_check_valid,
    input [1:0] cpl_channel,
    input [5:0] cpl_wtag,
    input cpl_gen,
    input ndr_spare,
    output reg cpl_done,
    output reg [5:0] cpl_done_wtag,
    output reg [15:0] cpl_tag,
    output reg [3:0] cpl_ld,
    output reg [1:0] cpl_meta,

    input birsp_valid,
    input [19:0] birsp,
    output birsp_error,

    output reg rev_valid,
    output reg [39:6] rev_dpa,
    output reg [2:0] rev_window,
    output reg rev_issue,
    output reg [5:0] rev_tag,
    output rev_due,
    input bisnp_room,

    output reg [6:0] table_used,
    output [6:0] table_count,
    output [6:0] request_count,
    output [6:0] bi_count,
    output reg birsp_freed,
    output reg [4:0] bi_pending,
    output decode_miss,
    output [51:6] decode_miss_hpa,
    output writes_in_flight,
    output busy
);

    localparam CLASS_READ = 2'd0;
    localparam CLASS_INV = 2'd1;
    localparam CLASS_CONFLICT = 2'd2;
    localparam CLASS_WRITE = 2'd3;
    localparam BISNP_DEPTH = 16;

    // Entry fields
    // The kind is kept one-hot, one flag for each kind, so that no decode
    // stands between the flags and the decision. An entry is valid while
    // one of its flags is set.
    reg [MT_DEPTH-1:0] is_write;
    reg [MT_DEPTH-1:0] is_pending;
    reg [MT_DEPTH-1:0] is_held_req;
    reg [MT_DEPTH-1:0] is_held_write;
    wire [MT_DEPTH-1:0] valid = is_write | is_pending | is_held_req | is_held_write;
    reg [34*MT_DEPTH-1:0] line_bits;
    reg [16*MT_DEPTH-1:0] tag_bits;
    reg [4*MT_DEPTH-1:0] ld_bits;
    reg [2*MT_DEPTH-1:0] meta_bits;
    reg [MT_DEPTH-1:0] invalidate;
    reg [MT_DEPTH-1:0] poison;
    reg [MT_DEPTH-1:0] gen;
    reg [2*MT_DEPTH-1:0] channel_bits;
    reg [3*MT_DEPTH-1:0] window_bits;

    // Order links: the chain of held messages of one kind on a line, the
    // message of the other kind that arrived just before, the write in
    // flight or held write that the entry waits for, and the line's pending
    // back-invalidate
    reg [MT_DEPTH-1:0] head;
    reg [MT_DEPTH-1:0] next_valid;
    reg [6*MT_DEPTH-1:0] next;
    reg [MT_DEPTH-1:0] pred_valid;
    reg [6*MT_DEPTH-1:0] pred;
    reg [MT_DEPTH-1:0] wait_valid;
    reg [6*MT_DEPTH-1:0] wait_index;
    reg [MT_DEPTH-1:0] pending_valid;
    reg [6*MT_DEPTH-1:0] pending_index;
    reg [MT_DEPTH-1:0] replaying;
    reg [MT_DEPTH-1:0] bisnp_ready;
    reg [MT_DEPTH-1:0] bisnp_sent;

    integer e;
    wire [MT_DEPTH-1:0] is_held = is_held_req | is_held_write;

    // One-hot of the lowest set bit, from a parallel prefix OR of the bits
    // below it, because a priority loop maps to a chain as long as the table
    function [MT_DEPTH-1:0] lowest_mask;
        input [MT_DEPTH-1:0] bits;
        reg [MT_DEPTH-1:0] below;
        integer span;
        begin
            below = bits << 1;
            for (span = 1; span < MT_DEPTH; span = span * 2)
                below = below | (below << span);
            lowest_mask = bits & ~below;
        end
    endfunction

    // Index of the only set bit, by OR trees
    function [5:0] encode;
        input [MT_DEPTH-1:0] bits;
        integer i;
        integer b;
        begin
            encode = 6'd0;
            for (i = 0; i < MT_DEPTH; i = i + 1)
                for (b = 0; b < 6; b = b + 1)
                    if ((i >> b) & 1)
                        encode[b] = encode[b] | bits[i];
        end
    endfunction

    // One entry's field, by one-hot mask
    function [2:0] select3;
        input [3*MT_DEPTH-1:0] bits;
        input [MT_DEPTH-1:0] mask;
        integer i;
        begin
            select3 = 0;
            for (i = 0; i < MT_DEPTH; i = i + 1)
                select3 = select3 | (bits[3*i +: 3] & {3{mask[i]}});
        end
    endfunction

    function [1:0] select2;
        input [2*MT_DEPTH-1:0] bits;
        input [MT_DEPTH-1:0] mask;
        integer i;
        begin
            select2 = 0;
            for (i = 0; i < MT_DEPTH; i = i + 1)
                select2 = select2 | (bits[2*i +: 2] & {2{mask[i]}});
        end
    endfunction

    function [3:0] select4;
        input [4*MT_DEPTH-1:0] bits;
        input [MT_DEPTH-1:0] mask;
        integer i;
        begin
            select4 = 0;
            for (i = 0; i < MT_DEPTH; i = i + 1)
                select4 = select4 | (bits[4*i +: 4] & {4{mask[i]}});
        end
    endfunction

    function [15:0] select16;
        input [16*MT_DEPTH-1:0] bits;
        input [MT_DEPTH-1:0] mask;
        integer i;
        begin
            select16 = 0;
            for (i = 0; i < MT_DEPTH; i = i + 1)
                select16 = select16 | (bits[16*i +: 16] & {16{mask[i]}});
        end
    endfunction

    function [33:0] select34;
        input [34*MT_DEPTH-1:0] bits;
        input [MT_DEPTH-1:0] mask;
        integer i;
        begin
            select34 = 0;
            for (i = 0; i < MT_DEPTH; i = i + 1)
                select34 = select34 | (bits[34*i +: 34] & {34{mask[i]}});
        end
    endfunction

    // Victim fields written a cycle after the decision
    reg fix_valid;
    reg [MT_DEPTH-1:0] fix_mask;
    reg [23:0] fix_tag;
    reg [2:0] fix_window;
    reg [3:0] fix_ld;

    // Stage 3: line address from the decoder
    reg line_s3_valid;
    reg line_s3_hit;
    reg [2:0] window_s3;
    reg [39:6] line_s3;
    reg line_s4_valid;
    reg hit_s4;
    reg [2:0] window_s4;
    reg [39:6] line_s4;
    reg [MT_DEPTH-1:0] low_match_s4;
    reg same_set_s4;
    reg [39:6] previous_line;

    always @(posedge clk) begin
        if (rst) begin
            line_s3_valid <= 1'b0;
            line_s4_valid <= 1'b0;
        end else begin
            line_s3_valid <= line_valid && line_hit;
            line_s4_valid <= line_s3_valid;
        end
    end

    always @(posedge clk) begin
        line_s3_hit <= line_hit;
        window_s3 <= line_window;
        line_s3 <= line_dpa;
        hit_s4 <= line_s3_hit;
        window_s4 <= window_s3;
        line_s4 <= line_s3;
    end

    // Stage 4: compare with every entry and with the request ahead. The set
    // and bank half is also kept apart, because a victim shares it.
    reg [MT_DEPTH-1:0] low_match_now;
    reg [MT_DEPTH-1:0] high_match_now;
    wire same_line_now = line_s3_valid && line_s4_valid && line_s4 == line_s3;

    always @(*) begin
        for (e = 0; e < MT_DEPTH; e = e + 1) begin
            low_match_now[e] = valid[e] && line_bits[34*e +: 10] == line_s3[15:6];
            high_match_now[e] = ((fix_valid && fix_mask[e]) ? fix_tag : line_bits[34*e + 10 +: 24]) == line_s3[39:16];
        end
    end

    always @(posedge clk) begin
        low_match_s4 <= low_match_now;
        same_set_s4 <= line_s4[15:6] == line_s3[15:6];
        previous_line <= line_s4;
    end

    // Outcome of the decision ahead, which the compare above did not see
    reg previous_entry_valid;
    reg [MT_DEPTH-1:0] previous_entry;
    reg previous_moved_valid;
    reg [MT_DEPTH-1:0] previous_moved;

    // Decision inputs
    wire deciding = s4_valid;
    wire decoded = hit_s4 && extent_valid;
    reg filter_hit;
    reg [1:0] filter_hit_way;
    reg [1:0] filter_hit_state;
    reg filter_full;
    reg [1:0] filter_way;
    reg [23:0] filter_victim_tag;
    reg [2:0] filter_victim_window;
    integer b;

    // Merge the banks' lookups. Only the bank that the message looked up
    // drives its result, and a message that looked up no bank never reads
    // the result.
    always @(*) begin
        filter_hit = 1'b0;
        filter_hit_way = 2'd0;
        filter_hit_state = 2'd0;
        filter_full = 1'b0;
        filter_way = 2'd0;
        filter_victim_tag = 24'd0;
        filter_victim_window = 3'd0;
        for (b = 0; b < 4; b = b + 1) begin
            filter_hit = filter_hit | sf_hit[b];
            filter_hit_way = filter_hit_way | sf_hit_way[2*b +: 2];
            filter_hit_state = filter_hit_state | sf_hit_state[2*b +: 2];
            filter_full = filter_full | sf_full[b];
            filter_way = filter_way | sf_allocate_way[2*b +: 2];
            filter_victim_tag = filter_victim_tag | sf_victim_tag[24*b +: 24];
            filter_victim_window = filter_victim_window | sf_victim_window[3*b +: 3];
        end
    end

    wire [39:6] victim_line = {filter_victim_tag, line_s4[15:6]};

    wire is_read_class = (s4_class == CLASS_READ);
    wire is_inv_class = (s4_class == CLASS_INV);
    wire is_conflict_class = (s4_class == CLASS_CONFLICT);
    wire is_write_class = (s4_class == CLASS_WRITE);
    wire is_request = is_read_class || is_inv_class;
    wire [5:0] self_index = s4_index;
    wire [MT_DEPTH-1:0] self = s4_self;

    // Entries of each kind on this line other than the message's own, with
    // the decision ahead folded in, registered at the last edge
    wire [MT_DEPTH-1:0] moved_mask = previous_moved_valid ? previous_moved : {MT_DEPTH{1'b0}};
    reg [MT_DEPTH-1:0] line_writes;
    reg [MT_DEPTH-1:0] line_pending;
    reg [MT_DEPTH-1:0] line_held_req;
    reg [MT_DEPTH-1:0] line_held_write;
    wire has_write = |line_writes;
    wire has_pending = |line_pending;
    wire has_held_req = |line_held_req;
    wire has_held_write = |line_held_write;
    wire [MT_DEPTH-1:0] req_tail_mask = line_held_req & ~next_valid;
    wire [MT_DEPTH-1:0] write_tail_mask = line_held_write & ~next_valid;
    wire [5:0] write_entry = encode(line_writes);
    wire [5:0] pending_entry = encode(line_pending);
    wire [5:0] req_tail = encode(req_tail_mask);
    wire [5:0] write_tail = encode(write_tail_mask);

    // Hold rules. A write passes held requests that wait for the BIRsp.
    wire new_message = deciding && !s4_replay;
    wire write_blocked = has_write || has_held_write || (!has_pending && has_held_req);
    wire request_blocked = has_write || has_pending || has_held_req || has_held_write;
    wire hold_new = new_message && decoded && ((is_write_class && write_blocked) || (is_request && request_blocked));
    wire hold_again = deciding && s4_replay && decoded && (is_write_class ? has_write : (has_write || has_pending));
    wire proceed = deciding && decoded && !is_conflict_class && !hold_new && !hold_again;
    wire missed = deciding && !decoded;

    // Offer a free entry chosen a cycle ahead. The entry on offer stays on
    // offer until an allocation takes it, and the spare is the lowest other
    // entry that was free in the same cycle. Admission reserves an entry for
    // every message that allocates one, so whenever the offer is taken the
    // spare exists. An empty offer, left when the table was full, counts as
    // taken.
    reg [MT_DEPTH-1:0] offered;
    reg [MT_DEPTH-1:0] spare;
    reg offer_taken;
    wire [MT_DEPTH-1:0] free_mask = offer_taken ? spare : offered;
    wire [5:0] offered_entry = encode(offered);
    wire [5:0] spare_entry = encode(spare);
    wire [5:0] free_entry = offer_taken ? spare_entry : offered_entry;

    // Snoop-filter action
    wire allocating = is_request && s4_meta != 2'd0;
    wire [1:0] wanted_state = (s4_meta == 2'd2) ? 2'd1 : 2'd2;
    wire removing = (is_inv_class || is_write_class) && s4_meta == 2'd0;
    wire evicting = proceed && allocating && !filter_hit && filter_full;
    wire filter_update = proceed && ((removing && filter_hit)
        || ((allocating || is_write_class) && filter_hit && filter_hit_state != wanted_state)
        || (allocating && !filter_hit));

    // Way and value do not wait for the decision, because the bank writes
    // them into its queue on every lookup and counts them only on an update.
    wire [1:0] filter_update_way = (allocating && !filter_hit) ? filter_way : filter_hit_way;
    wire [31:0] filter_update_value = removing ? 32'd0 : {3'd0, window_s4, wanted_state, line_s4[39:16]};

    assign sf_update_way = filter_update_way;
    assign sf_update_value = filter_update_value;

    // Register the update for the banks, which count it a cycle after its
    // set entered their queue
    always @(posedge clk) begin
        if (rst) begin
            sf_update_valid <= 4'b0000;
            sf_update_evict <= 1'b0;
        end else begin
            sf_update_valid <= filter_update ? s4_bank : 4'b0000;
            sf_update_evict <= evicting;
        end
    end

    // Entry that this decision writes
    wire [5:0] target = s4_replay ? self_index : free_entry;
    wire [MT_DEPTH-1:0] target_mask = s4_replay ? self : free_mask;
    wire target_gen = s4_replay ? |(gen & self) : !(|(gen & free_mask));
    wire write_goes = proceed && is_write_class;
    wire read_goes = proceed && is_read_class;
    wire replay_leaves = deciding && s4_replay && (proceed || missed);

    // Held entries on the victim line, with the entry written by the
    // decision ahead checked on its own
    reg [MT_DEPTH-1:0] victim_high;

    always @(*) begin
        for (e = 0; e < MT_DEPTH; e = e + 1)
            victim_high[e] = line_bits[34*e + 10 +: 24] == filter_victim_tag;
    end

    wire ahead_on_victim = previous_entry_valid && same_set_s4 && previous_line[39:16] == filter_victim_tag;
    wire [MT_DEPTH-1:0] victim_match = (low_match_s4 & victim_high & ~moved_mask)
        | (ahead_on_victim ? previous_entry : {MT_DEPTH{1'b0}});

    wire [MT_DEPTH-1:0] victim_held = victim_match & is_held & ~self;
    wire [MT_DEPTH-1:0] victim_held_write = victim_match & is_held_write & ~self;
    wire victim_waits = |victim_held_write;
    wire [5:0] victim_write_tail = encode(victim_held_write & ~next_valid);

    // Subchannel request
    // Register the request for the egress, which loads its output register
    // straight from here when the queue is empty. A read takes its epoch at
    // the decision.
    wire [1:0] request_channel = missed ? 2'd0 : extent_subchannel;

    always @(posedge clk) begin
        if (rst)
            subq_push <= 1'b0;
        else
            subq_push <= (deciding && (read_goes || write_goes)) || (missed && is_read_class);
    end

    always @(posedge clk) begin
        subq_channel <= request_channel;
        subq_write <= is_write_class;
        subq_poison <= missed ? 1'b1 : (is_write_class && s4_poison);
        subq_media <= missed ? 34'd0 : {extent_number, line_s4[29:6]};
        subq_tag <= s4_tag;
        subq_ld <= s4_ld;
        subq_wtag <= is_write_class ? target : 6'd0;
        subq_gen <= is_write_class ? target_gen : 1'b0;
        subq_epoch <= !is_write_class && read_epoch[request_channel];
    end

    // Write data
    assign wd_push = write_goes;
    assign wd_id = {target, extent_subchannel};
    assign data_release = new_message && is_write_class;
    assign park_write = hold_new && is_write_class;
    assign park_index = free_entry;

    // Register the NDR of the decision for the egress. The admission's
    // stage 5 flag covers it for the extra cycle.
    always @(posedge clk) begin
        if (rst)
            ndr_push <= 1'b0;
        else
            ndr_push <= (proceed && is_inv_class) || (missed && !is_read_class);
    end

    always @(posedge clk) begin
        ndr_opcode <= (missed && is_conflict_class) ? 4'd4 : (missed || s4_meta == 2'd0) ? 4'd0 : (s4_meta == 2'd2) ? 4'd1 : 4'd2;
        ndr_meta <= s4_meta;
        ndr_tag <= s4_tag;
        ndr_ld <= s4_ld;
    end

    // BIConflict tracker, which switches the read epoch at the decision
    assign tracker_push = deciding && decoded && is_conflict_class;
    assign tracker_channel = extent_subchannel;
    assign tracker_wait_index = write_entry;
    assign tracker_meta = s4_meta;
    assign tracker_tag = s4_tag;
    assign tracker_ld = s4_ld;

    assign decode_miss = missed;
    assign decode_miss_hpa = s4_address;

    // Completion match. Every entry checks its own subchannel and gen
    // while the wtag is decoded, so no field is multiplexed before the
    // compare. The completion is taken only while the NDR queue has room for
    // its Cmp.
    reg [MT_DEPTH-1:0] cpl_select;
    reg [MT_DEPTH-1:0] cpl_fits;

    always @(*) begin
        for (e = 0; e < MT_DEPTH; e = e + 1) begin
            cpl_select[e] = cpl_wtag == e;
            cpl_fits[e] = is_write[e] && channel_bits[2*e +: 2] == cpl_channel && gen[e] == cpl_gen;
        end
    end

    // Only the selected entry can match, so each entry frees itself on its
    // own check
    wire cpl_match = cpl_check_valid && (|(cpl_select & cpl_fits));
    wire cpl_take = cpl_match && ndr_spare;
    wire [MT_DEPTH-1:0] cpl_free = (cpl_check_valid && ndr_spare) ? (cpl_select & cpl_fits) : {MT_DEPTH{1'b0}};

    wire write_freed_now = cpl_check_valid && ndr_spare && (|(line_writes & cpl_select & cpl_fits));

    assign tracker_wait_valid = has_write && !write_freed_now;

    // Register the Cmp for the egress, which pushes it a cycle later
    always @(posedge clk) begin
        if (rst)
            cpl_done <= 1'b0;
        else
            cpl_done <= cpl_take;
    end

    always @(posedge clk) begin
        if (cpl_take) begin
            cpl_done_wtag <= cpl_wtag;
            cpl_tag <= select16(tag_bits, cpl_select);
            cpl_ld <= select4(ld_bits, cpl_select);
            cpl_meta <= select2(meta_bits, cpl_select);
        end
    end

    // BIRsp
    wire [11:0] birsp_tag = birsp[15:4];
    wire [5:0] birsp_entry = birsp_tag[5:0];
    reg [MT_DEPTH-1:0] birsp_fits;

    always @(*) begin
        for (e = 0; e < MT_DEPTH; e = e + 1)
            birsp_fits[e] = birsp_tag == e && is_pending[e] && bisnp_sent[e] && ld_bits[4*e +: 4] == birsp[19:16];
    end

    wire birsp_match = birsp_valid && (|birsp_fits);

    assign birsp_error = birsp_valid && (!birsp_match || birsp[3:0] != 4'd0);

    // Entries freed and entries leaving their order at this edge. A write in
    // flight goes only at its completion, a pending back-invalidate only at
    // its BIRsp, and a held entry only at its own replay.
    wire replay_frees = replay_leaves && !(is_write_class && proceed) && !evicting;

    reg [MT_DEPTH-1:0] freed_now;

    always @(*) begin
        for (e = 0; e < MT_DEPTH; e = e + 1)
            freed_now[e] = cpl_free[e] || (birsp_valid && birsp_fits[e]) || (replay_frees && self[e]);
    end

    // Pending back-invalidate created by this decision
    wire pending_create = evicting;
    wire [5:0] pending_new = target;
    reg [3:0] owner_ld;

    always @(*) begin
        owner_ld = 4'd0;
        for (e = 0; e < 8; e = e + 1)
            if (filter_victim_window == e)
                owner_ld = window_ctrl[20*e + 16 +: 4];
    end

    // BISnp order: entries are queued when they become ready to send
    reg [5:0] bisnp_queue [0:BISNP_DEPTH-1];
    reg [3:0] bisnp_write_pointer;
    reg [3:0] bisnp_read_pointer;
    reg [4:0] bisnp_count;

    reg [MT_DEPTH-1:0] pending_release;
    reg [MT_DEPTH-1:0] wait_done;
    reg [MT_DEPTH-1:0] pending_done;
    reg [MT_DEPTH-1:0] pred_done;

    always @(*) begin
        for (e = 0; e < MT_DEPTH; e = e + 1) begin
            pending_release[e] = is_pending[e] && wait_valid[e] && replay_leaves && wait_index[6*e +: 6] == self_index;
            wait_done[e] = is_pending[e] ? pending_release[e] : (cpl_take && wait_index[6*e +: 6] == cpl_wtag);
            pending_done[e] = birsp_match && pending_index[6*e +: 6] == birsp_entry;
            pred_done[e] = replay_leaves && pred[6*e +: 6] == self_index;
        end
    end

    wire release_push = |pending_release;
    wire create_push = pending_create && !victim_waits;
    wire bisnp_pop = (bisnp_count != 5'd0) && bisnp_room;
    wire [5:0] bisnp_head = bisnp_queue[bisnp_read_pointer];

    // Register the entries that become ready before they join the queue,
    // so that the queue's pointers and slots are not behind the decision
    reg create_queued;
    reg release_queued;
    reg [5:0] created_entry;
    reg [5:0] released_entry;

    always @(posedge clk) begin
        if (rst) begin
            create_queued <= 1'b0;
            release_queued <= 1'b0;
        end else begin
            create_queued <= create_push;
            release_queued <= release_push;
        end
    end

    always @(posedge clk) begin
        created_entry <= pending_new;
        released_entry <= encode(pending_release);
    end

    always @(posedge clk) begin
        if (create_queued)
            bisnp_queue[bisnp_write_pointer] <= created_entry;
        if (release_queued)
            bisnp_queue[bisnp_write_pointer + create_queued] <= released_entry;
    end

    always @(posedge clk) begin
        if (rst) begin
            bisnp_write_pointer <= 4'd0;
            bisnp_read_pointer <= 4'd0;
            bisnp_count <= 5'd0;
        end else begin
            bisnp_write_pointer <= bisnp_write_pointer + create_queued + release_queued;
            bisnp_read_pointer <= bisnp_read_pointer + bisnp_pop;
            bisnp_count <= bisnp_count + create_queued + release_queued - bisnp_pop;
        end
    end

    // Issue a BISnp in two registered steps, the head entry and then its
    // line and window, so that neither the queue read nor the 32-way select
    // shares a cycle with the wire to the decoder. The entry stays pending
    // until its BIRsp, which needs the BISnp sent first, so its line cannot
    // change in between.
    reg [MT_DEPTH-1:0] rev_select;

    always @(posedge clk) begin
        if (rst) begin
            rev_issue <= 1'b0;
            rev_valid <= 1'b0;
        end else begin
            rev_issue <= bisnp_pop;
            rev_valid <= rev_issue;
        end
    end

    always @(posedge clk) begin
        if (bisnp_pop) begin
            rev_tag <= bisnp_head;
            for (e = 0; e < MT_DEPTH; e = e + 1)
                rev_select[e] <= bisnp_head == e;
        end
        if (rev_issue) begin
            rev_dpa <= select34(line_bits, rev_select);
            rev_window <= select3(window_bits, rev_select);
        end
    end

    assign rev_due = (bisnp_count != 5'd0) || create_queued || release_queued || rev_issue;

    // Replay choice
    reg [MT_DEPTH-1:0] eligible;

    always @(*) begin
        for (e = 0; e < MT_DEPTH; e = e + 1)
            eligible[e] = is_held[e] && head[e] && !replaying[e] && !wait_valid[e]
                && (is_held_req[e] ? (!pending_valid[e] && !pred_valid[e]) : (!pred_valid[e] || pending_valid[e]));
    end

    // Register the choice and send the entry's fields a cycle later. A held
    // entry changes only at its own replay, so the fields cannot move in
    // between.
    wire [MT_DEPTH-1:0] replay_pick = lowest_mask(eligible);
    reg replay_chosen_valid;
    reg [MT_DEPTH-1:0] replay_chosen;
    wire replay_choose = replay_ready && !replay_chosen_valid && (|eligible);

    always @(posedge clk) begin
        if (rst)
            replay_chosen_valid <= 1'b0;
        else
            replay_chosen_valid <= replay_choose;
    end

    // Load the choice in every cycle in which none is being sent, so that
    // the enable does not wait for the eligible entries. A choice loaded
    // without replay_choose is never sent.
    always @(posedge clk) begin
        if (!replay_chosen_valid)
            replay_chosen <= replay_pick;
    end

    assign replay_push = replay_chosen_valid;
    assign replay_due = replay_choose || replay_chosen_valid;
    assign replay_index = encode(replay_chosen);
    assign replay_class = (|(is_held_write & replay_chosen)) ? CLASS_WRITE : (|(invalidate & replay_chosen)) ? CLASS_INV : CLASS_READ;
    assign replay_meta = select2(meta_bits, replay_chosen);
    assign replay_tag = select16(tag_bits, replay_chosen);
    assign replay_ld = select4(ld_bits, replay_chosen);
    assign replay_line = select34(line_bits, replay_chosen);
    assign replay_window = select3(window_bits, replay_chosen);
    assign replay_poison = |(poison & replay_chosen);

    // Links set by this decision, cleared at once if their target goes now
    // Only a completion frees a write in flight and only a BIRsp frees a
    // pending back-invalidate
    wire set_wait = has_write && !write_freed_now;
    wire set_pending = has_pending && !(birsp_valid && (|(line_pending & birsp_fits)));
    wire new_pred_valid = is_write_class ? (!has_pending && has_held_req) : has_held_write;
    wire [5:0] new_pred = is_write_class ? req_tail : write_tail;
    wire new_pred_self = |((is_write_class ? req_tail_mask : write_tail_mask) & self);
    wire append_valid = hold_new && (is_write_class ? has_held_write : has_held_req);
    wire [MT_DEPTH-1:0] append_mask = is_write_class ? write_tail_mask : req_tail_mask;
    wire successor_valid = replay_leaves && (|(next_valid & self));
    reg [5:0] successor;

    always @(*) begin
        successor = 6'd0;
        for (e = 0; e < MT_DEPTH; e = e + 1)
            if (self[e])
                successor = successor | next[6*e +: 6];
    end

    // A held write that arrives while the line's BISnp still waits for held
    // writes becomes the write that the BISnp waits for.
    wire extend_wait = hold_new && is_write_class && has_pending && !(|(line_pending & bisnp_ready));

    // One entry is written whole at most each cycle: a new write in
    // flight, a new held message, or a pending back-invalidate
    wire allocate = (new_message && write_goes) || hold_new || pending_create;
    wire [MT_DEPTH-1:0] allocate_mask = target_mask;

    // Kind that each allocation gives its entry. Only a free entry or the
    // replayed entry itself is allocated, so these terms can simply be
    // added to the flags that stay.
    wire [MT_DEPTH-1:0] becomes_write = (new_message && write_goes) ? free_mask : {MT_DEPTH{1'b0}};
    wire [MT_DEPTH-1:0] becomes_held_write = (hold_new && is_write_class) ? free_mask : {MT_DEPTH{1'b0}};
    wire [MT_DEPTH-1:0] becomes_held_req = (hold_new && is_request) ? free_mask : {MT_DEPTH{1'b0}};
    wire [MT_DEPTH-1:0] becomes_pending = pending_create ? target_mask : {MT_DEPTH{1'b0}};
    wire [MT_DEPTH-1:0] write_leaves_hold = write_goes ? self : {MT_DEPTH{1'b0}};
    wire renew = allocate && !(pending_create && s4_replay);
    wire [MT_DEPTH-1:0] is_write_next = becomes_write | write_leaves_hold | (is_write & ~freed_now);
    wire [MT_DEPTH-1:0] is_held_write_next = becomes_held_write | (is_held_write & ~freed_now & ~write_leaves_hold);
    wire [MT_DEPTH-1:0] is_held_req_next = becomes_held_req | (is_held_req & ~freed_now & ~becomes_pending);
    wire [MT_DEPTH-1:0] is_pending_next = becomes_pending | (is_pending & ~freed_now);

    // Fill the offered entry's fields on every new message, whether or not
    // the decision takes the entry, so that these wide writes do not wait
    // for the decision. An entry's fields are read only while it is valid. A
    // new pending back-invalidate gets its victim's tag, window and owner at
    // the next edge instead, and the compare of that cycle takes the
    // victim's tag for it.
    wire fill = new_message;

    always @(posedge clk) begin
        if (rst)
            fix_valid <= 1'b0;
        else
            fix_valid <= pending_create;
    end

    always @(posedge clk) begin
        fix_mask <= target_mask;
        fix_tag <= filter_victim_tag;
        fix_window <= filter_victim_window;
        fix_ld <= owner_ld;
    end

    always @(posedge clk) begin
        for (e = 0; e < MT_DEPTH; e = e + 1) begin
            if (fill && free_mask[e]) begin
                line_bits[34*e +: 34] <= line_s4;
                window_bits[3*e +: 3] <= window_s4;
                ld_bits[4*e +: 4] <= s4_ld;
                tag_bits[16*e +: 16] <= s4_tag;
                meta_bits[2*e +: 2] <= s4_meta;
                invalidate[e] <= is_inv_class;
                poison[e] <= s4_poison;
            end
            if (fix_valid && fix_mask[e]) begin
                line_bits[34*e + 10 +: 24] <= fix_tag;
                window_bits[3*e +: 3] <= fix_window;
                ld_bits[4*e +: 4] <= fix_ld;
            end
        end
    end

    // A replayed write's subchannel is written whether or not it goes,
    // because a held write's subchannel is read only once it goes
    always @(posedge clk) begin
        for (e = 0; e < MT_DEPTH; e = e + 1)
            if ((fill && free_mask[e]) || (deciding && s4_replay && is_write_class && self[e]))
                channel_bits[2*e +: 2] <= extent_subchannel;
    end

    always @(posedge clk) begin
        for (e = 0; e < MT_DEPTH; e = e + 1) begin
            if (allocate && allocate_mask[e]) begin
                pred[6*e +: 6] <= new_pred;
                wait_index[6*e +: 6] <= pending_create ? victim_write_tail : write_entry;
                pending_index[6*e +: 6] <= pending_entry;
            end

            // link updates
            if (append_valid && append_mask[e])
                next[6*e +: 6] <= free_entry;
            if (pending_create && victim_held[e])
                pending_index[6*e +: 6] <= pending_new;
            if (extend_wait && line_pending[e])
                wait_index[6*e +: 6] <= free_entry;
            if (hold_again && self[e]) begin
                wait_index[6*e +: 6] <= write_entry;
                if (set_pending)
                    pending_index[6*e +: 6] <= pending_entry;
            end
        end
    end

    // Entry state flags
    always @(posedge clk) begin
        if (rst) begin
            is_write <= {MT_DEPTH{1'b0}};
            is_pending <= {MT_DEPTH{1'b0}};
            is_held_req <= {MT_DEPTH{1'b0}};
            is_held_write <= {MT_DEPTH{1'b0}};
            replaying <= {MT_DEPTH{1'b0}};
            wait_valid <= {MT_DEPTH{1'b0}};
            pending_valid <= {MT_DEPTH{1'b0}};
            pred_valid <= {MT_DEPTH{1'b0}};
            next_valid <= {MT_DEPTH{1'b0}};
            head <= {MT_DEPTH{1'b0}};
            bisnp_ready <= {MT_DEPTH{1'b0}};
            bisnp_sent <= {MT_DEPTH{1'b0}};
            gen <= {MT_DEPTH{1'b0}};
        end else begin
            is_write <= is_write_next;
            is_held_write <= is_held_write_next;
            is_held_req <= is_held_req_next;
            is_pending <= is_pending_next;

            for (e = 0; e < MT_DEPTH; e = e + 1) begin

                // clear links whose target goes
                if (wait_valid[e] && wait_done[e])
                    wait_valid[e] <= 1'b0;
                if (pending_valid[e] && pending_done[e])
                    pending_valid[e] <= 1'b0;
                if (pred_valid[e] && pred_done[e])
                    pred_valid[e] <= 1'b0;
                if (pending_release[e])
                    bisnp_ready[e] <= 1'b1;

                // Mark the replay from the registered choice. No choice is
                // made in the cycle between, so the flag is not missed.
                if (replay_chosen_valid && replay_chosen[e])
                    replaying[e] <= 1'b1;

                // successor becomes the head of its chain
                if (successor_valid && successor == e)
                    head[e] <= 1'b1;

                // append behind the tail
                if (append_valid && append_mask[e])
                    next_valid[e] <= 1'b1;

                // the victim line's held entries now wait behind its back-invalidate
                if (pending_create && victim_held[e])
                    pending_valid[e] <= 1'b1;

                // extend the BISnp wait to a newly held write
                if (extend_wait && line_pending[e])
                    wait_valid[e] <= 1'b1;

                // BISnp sent
                if (bisnp_pop && bisnp_head == e)
                    bisnp_sent[e] <= 1'b1;

                // held again after a replay
                if (hold_again && self[e]) begin
                    replaying[e] <= 1'b0;
                    wait_valid[e] <= set_wait;
                    if (set_pending)
                        pending_valid[e] <= 1'b1;
                end

                // a replayed write goes
                if (write_goes && self[e]) begin
                    replaying[e] <= 1'b0;
                    head[e] <= 1'b0;
                    next_valid[e] <= 1'b0;
                    pred_valid[e] <= 1'b0;
                    wait_valid[e] <= 1'b0;
                    pending_valid[e] <= 1'b0;
                end

                // whole entry written
                if (allocate && allocate_mask[e]) begin
                    if (renew)
                        gen[e] <= !gen[e];
                    replaying[e] <= 1'b0;
                    head[e] <= hold_new && !append_valid;
                    next_valid[e] <= 1'b0;
                    pred_valid[e] <= hold_new && new_pred_valid && !(replay_leaves && new_pred_self);
                    wait_valid[e] <= pending_create ? victim_waits : (hold_new && set_wait);
                    pending_valid[e] <= hold_new && set_pending;
                    bisnp_ready[e] <= pending_create && !victim_waits;
                    bisnp_sent[e] <= 1'b0;
                end
            end
        end
    end

    // choose the next offer
    always @(posedge clk) begin
        if (rst) begin
            offered <= {{(MT_DEPTH-1){1'b0}}, 1'b1};
            spare <= {MT_DEPTH{1'b0}};
            offer_taken <= 1'b0;
        end else begin
            offered <= free_mask;
            spare <= lowest_mask(~valid & ~free_mask);
            offer_taken <= (allocate && !s4_replay) || !(|free_mask);
        end
    end

    // Register the entries on the next request's line by kind. This
    // decision's own entry joins them if the request is on the same line or
    // on the victim line, an entry that this decision moves to its victim
    // line leaves, and so does the next request's own entry. The terms wait
    // for the decision only at the end of its cycle, so the next decision
    // starts from registers.
    reg [MT_DEPTH-1:0] line_entries_next;
    wire [MT_DEPTH-1:0] self_next = s3_replay ? {{(MT_DEPTH-1){1'b0}}, 1'b1} << s3_index : {MT_DEPTH{1'b0}};

    always @(*) begin
        for (e = 0; e < MT_DEPTH; e = e + 1)
            line_entries_next[e] = (low_match_now[e] && high_match_now[e] && !(s4_replay && evicting && self[e]))
                || ((hold_new || hold_again || write_goes) && same_line_now && target_mask[e])
                || (pending_create && victim_line == line_s3 && target_mask[e]);
    end

    always @(posedge clk) begin
        if (rst) begin
            line_writes <= {MT_DEPTH{1'b0}};
            line_pending <= {MT_DEPTH{1'b0}};
            line_held_req <= {MT_DEPTH{1'b0}};
            line_held_write <= {MT_DEPTH{1'b0}};
        end else begin
            line_writes <= line_entries_next & ~self_next & is_write_next;
            line_pending <= line_entries_next & ~self_next & is_pending_next;
            line_held_req <= line_entries_next & ~self_next & is_held_req_next;
            line_held_write <= line_entries_next & ~self_next & is_held_write_next;
        end
    end

    // Decision ahead, for the next message
    always @(posedge clk) begin
        if (rst) begin
            previous_entry_valid <= 1'b0;
            previous_moved_valid <= 1'b0;
        end else begin
            previous_entry_valid <= hold_new || hold_again || write_goes;
            previous_entry <= target_mask;
            previous_moved_valid <= s4_replay && evicting;
            previous_moved <= self;
        end
    end

    // Counts for admission and STATUS. The admission registers its room
    // flags from the counts of this cycle and corrects them with the frees
    // registered at this edge, so it sees a completion free at once, because
    // an extra cycle there would raise the table's overhead for writes.
    // Allocations stay covered by the ingress stage flags.
    // Count set bits by a tree of adders
    function [6:0] ones;
        input [MT_DEPTH-1:0] bits;
        reg [63:0] padded;
        reg [63:0] level1;
        reg [47:0] level2;
        reg [31:0] level3;
        reg [19:0] level4;
        reg [11:0] level5;
        integer i;
        begin
            padded = {{(64-MT_DEPTH){1'b0}}, bits};
            for (i = 0; i < 32; i = i + 1)
                level1[2*i +: 2] = padded[2*i] + padded[2*i+1];
            for (i = 0; i < 16; i = i + 1)
                level2[3*i +: 3] = level1[4*i +: 2] + level1[4*i+2 +: 2];
            for (i = 0; i < 8; i = i + 1)
                level3[4*i +: 4] = level2[6*i +: 3] + level2[6*i+3 +: 3];
            for (i = 0; i < 4; i = i + 1)
                level4[5*i +: 5] = level3[8*i +: 4] + level3[8*i+4 +: 4];
            for (i = 0; i < 2; i = i + 1)
                level5[6*i +: 6] = level4[10*i +: 5] + level4[10*i+5 +: 5];
            ones = level5[5:0] + level5[11:6];
        end
    endfunction

    reg [MT_DEPTH-1:0] held_bi;
    wire [6:0] valid_count = ones(valid);

    always @(*) begin
        for (e = 0; e < MT_DEPTH; e = e + 1)
            held_bi[e] = is_held_req[e] && meta_bits[2*e +: 2] != 2'd0;
    end

    assign table_count = valid_count;
    assign request_count = ones(is_pending | is_held_req);
    assign bi_count = ones(is_pending | held_bi);

    always @(posedge clk) begin
        if (rst) begin
            table_used <= 7'd0;
            birsp_freed <= 1'b0;
            bi_pending <= 5'd0;
        end else begin
            table_used <= (cpl_take && birsp_match) ? valid_count - 7'd2 : (cpl_take || birsp_match) ? valid_count - 7'd1 : valid_count;
            birsp_freed <= birsp_match;
            bi_pending <= ones(is_pending);
        end
    end

    assign writes_in_flight = |is_write;
    assign busy = (|valid) || line_s3_valid || line_s4_valid || (bisnp_count != 5'd0) || create_queued || release_queued
        || rev_issue || replay_chosen_valid
        || birsp_valid || cpl_check_valid;

endmodule
