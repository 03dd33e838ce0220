// M2S ingress and admission

module hdm_ingress #(
    parameter MT_DEPTH = 32
) (
    input clk,
    input clk_free,
    input rst,

    input m2s_req_valid,
    input [71:0] m2s_req_hdr,
    output reg m2s_req_crd,
    input m2s_rwd_valid,
    input [72:0] m2s_rwd_hdr,
    input [511:0] m2s_rwd_data,
    input [63:0] m2s_rwd_mask,
    output reg m2s_rwd_crd,
    input m2s_birsp_valid,
    input [19:0] m2s_birsp,
    output reg m2s_birsp_crd,

    input filter_cleared,
    output reg ready,
    output busy,
    output pipeline_busy,

    output reg birsp_valid,
    output reg [19:0] birsp,
    output reg birsp_port_valid,

    output arb_valid,
    output [51:6] arb_hpa_req,
    output [3:0] arb_ld_req,
    output [51:6] arb_hpa_rwd,
    output [3:0] arb_ld_rwd,
    output arb_take_rwd,
    output lookup_stage,
    output [1:0] lookup_bank,
    output [3:0] lookup_due,

    input bubble_request,
    output reg s1_bubble,
    output reg s1_park_read,
    output reg [5:0] s1_index,

    output replay_ready,
    input replay_push,
    input [5:0] replay_index,
    input [1:0] replay_class,
    input [1:0] replay_meta,
    input [15:0] replay_tag,
    input [3:0] replay_ld,
    input [39:6] replay_line,
    input [2:0] replay_window,
    input replay_poison,

    input dec_valid_d,
    input [39:6] dec_dpa_d,
    input dec_valid_q,
    input dec_hit_q,
    input [2:0] dec_window_q,
    input [39:6] dec_dpa_q,
    output pipe_valid_d,
    output [39:6] pipe_dpa_d,
    output pipe_valid_q,
    output pipe_hit_q,
    output [2:0] pipe_window_q,
    output [39:6] pipe_dpa_q,

    output reg s3_replay,
    output reg [5:0] s3_index,
    output reg s4_valid,
    output reg [1:0] s4_class,
    output reg s4_replay,
    output reg [5:0] s4_index,
    output reg [MT_DEPTH-1:0] s4_self,
    output reg [3:0] s4_bank,
    output reg [1:0] s4_meta,
    output reg [15:0] s4_tag,
    output reg [3:0] s4_ld,
    output reg [51:6] s4_address,
    output reg s4_poison,

    input data_release,
    output [575:0] release_data,

    input [6:0] table_count,
    input [6:0] request_count,
    input [6:0] bi_count,
    input cpl_done,
    input birsp_freed,
    input [4:0] bi_cap,
    input [2:0] subq_space,
    input [2:0] wd_space,
    output [4:2] subq_ahead,
    output [4:2] wd_ahead,
    input [4:0] ndr_free_next,
    input [11:0] wbq_free,
    input [2:0] tracker_free_next
);

    localparam CLASS_READ = 2'd0;
    localparam CLASS_INV = 2'd1;
    localparam CLASS_CONFLICT = 2'd2;
    localparam CLASS_WRITE = 2'd3;
    localparam RWD_SLOTS = 10;

    // Port registers
    reg req_port_valid;
    reg [71:0] req_port;
    reg rwd_port_valid;
    reg [72:0] rwd_port;
    reg [511:0] rwd_port_data;
    reg [63:0] rwd_port_mask;
    reg [19:0] birsp_port;

    always @(posedge clk) begin
        if (rst) begin
            req_port_valid <= 1'b0;
            rwd_port_valid <= 1'b0;
            birsp_port_valid <= 1'b0;
        end else begin
            req_port_valid <= m2s_req_valid;
            rwd_port_valid <= m2s_rwd_valid;
            birsp_port_valid <= m2s_birsp_valid;
        end
    end

    always @(posedge clk) begin
        req_port <= m2s_req_hdr;
        rwd_port <= m2s_rwd_hdr;
        rwd_port_data <= m2s_rwd_data;
        rwd_port_mask <= m2s_rwd_mask;
        birsp_port <= m2s_birsp;
    end

    // Register the BIRsp once more, for the table, because its check and
    // the frees behind it need a whole cycle on the table's side of the die
    always @(posedge clk) begin
        if (rst)
            birsp_valid <= 1'b0;
        else
            birsp_valid <= birsp_port_valid;
    end

    always @(posedge clk)
        birsp <= birsp_port;

    // Req header fields
    wire [3:0] req_port_opcode = req_port[3:0];
    wire req_port_conflict = (req_port_opcode == 4'd4);

    // Admission grants
    wire grant_bubble;
    wire grant_replay;
    wire grant_conflict;
    wire grant_req;
    wire grant_rwd;

    // Req receive slots, used by two order queues of slot numbers so that
    // a BIConflict can pass MemRd and MemInv
    reg [71:0] req_slot [0:7];
    reg [7:0] req_slot_used;
    reg [2:0] free_slot;
    integer slot;

    always @(*) begin
        free_slot = 3'd0;
        for (slot = 7; slot >= 0; slot = slot - 1)
            if (!req_slot_used[slot])
                free_slot = slot;
    end

    wire req_order_not_empty;
    wire [2:0] req_order_head;
    wire [2:0] req_order_head_after;
    wire conflict_order_not_empty;
    wire [2:0] conflict_order_head;
    wire [2:0] conflict_order_head_after;

    wire req_bypass = !req_order_not_empty && grant_req;
    wire conflict_bypass = !conflict_order_not_empty && grant_conflict;
    wire req_to_slot = req_port_valid && !(req_port_conflict ? conflict_bypass : req_bypass);

    hdm_fifo #(.WIDTH(3), .DEPTH(8), .COUNT_WIDTH(4)) u_req_order (
        .clk(clk),
        .rst(rst),
        .push(req_to_slot && !req_port_conflict),
        .push_data(free_slot),
        .pop(grant_req && req_order_not_empty),
        .head(req_order_head),
        .head_after(req_order_head_after),
        .not_empty(req_order_not_empty),
        .count()
    );

    hdm_fifo #(.WIDTH(3), .DEPTH(8), .COUNT_WIDTH(4)) u_conflict_order (
        .clk(clk),
        .rst(rst),
        .push(req_to_slot && req_port_conflict),
        .push_data(free_slot),
        .pop(grant_conflict && conflict_order_not_empty),
        .head(conflict_order_head),
        .head_after(conflict_order_head_after),
        .not_empty(conflict_order_not_empty),
        .count()
    );

    always @(posedge clk) begin
        if (req_to_slot)
            req_slot[free_slot] <= req_port;
    end

    // Count, for each Req slot, the RwD messages that arrived before it and
    // are not admitted yet. The arbiter uses it to keep arrival order.
    reg [3:0] rwd_ahead [0:7];
    reg [3:0] rwd_waiting;
    wire [3:0] rwd_ahead_port = (rwd_waiting != 4'd0 && grant_rwd) ? rwd_waiting - 4'd1 : rwd_waiting;

    integer ahead_slot;

    always @(posedge clk) begin
        for (ahead_slot = 0; ahead_slot < 8; ahead_slot = ahead_slot + 1) begin
            if (req_to_slot && free_slot == ahead_slot)
                rwd_ahead[ahead_slot] <= rwd_ahead_port;
            else if (grant_rwd && rwd_ahead[ahead_slot] != 4'd0)
                rwd_ahead[ahead_slot] <= rwd_ahead[ahead_slot] - 4'd1;
        end
    end

    // Keep a flag for each of these counts that is zero, so that the
    // arbiter's choice does not wait for a compare
    reg [7:0] rwd_ahead_none;
    reg rwd_none_waiting;

    always @(posedge clk) begin
        if (rst) begin
            rwd_ahead_none <= 8'hFF;
        end else begin
            for (ahead_slot = 0; ahead_slot < 8; ahead_slot = ahead_slot + 1) begin
                if (req_to_slot && free_slot == ahead_slot)
                    rwd_ahead_none[ahead_slot] <= rwd_ahead_port == 4'd0;
                else if (grant_rwd && rwd_ahead[ahead_slot] != 4'd0)
                    rwd_ahead_none[ahead_slot] <= rwd_ahead[ahead_slot] == 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            req_slot_used <= 8'd0;
        end else begin
            if (grant_req && req_order_not_empty)
                req_slot_used[req_order_head] <= 1'b0;
            if (grant_conflict && conflict_order_not_empty)
                req_slot_used[conflict_order_head] <= 1'b0;
            if (req_to_slot)
                req_slot_used[free_slot] <= 1'b1;
        end
    end

    // Keep each order queue's head slot one-hot in a register, so that the
    // slot read does not wait for the queue's own read
    reg [7:0] req_head_select;
    reg [7:0] conflict_head_select;

    always @(posedge clk) begin
        req_head_select <= 8'd1 << req_order_head_after;
        conflict_head_select <= 8'd1 << conflict_order_head_after;
    end

    reg [71:0] req_head_slot;
    reg [71:0] conflict_head_slot;
    reg req_head_first;
    integer head_slot;

    always @(*) begin
        req_head_slot = 72'd0;
        conflict_head_slot = 72'd0;
        req_head_first = 1'b0;
        for (head_slot = 0; head_slot < 8; head_slot = head_slot + 1) begin
            req_head_slot = req_head_slot | (req_slot[head_slot] & {72{req_head_select[head_slot]}});
            conflict_head_slot = conflict_head_slot | (req_slot[head_slot] & {72{conflict_head_select[head_slot]}});
            req_head_first = req_head_first | (rwd_ahead_none[head_slot] & req_head_select[head_slot]);
        end
    end

    // Req and BIConflict candidates, the queue bypassed when empty
    wire req_candidate_valid = req_order_not_empty || (req_port_valid && !req_port_conflict);
    wire [71:0] req_candidate = req_order_not_empty ? req_head_slot : req_port;
    wire req_candidate_first = req_order_not_empty ? req_head_first : rwd_none_waiting;
    wire conflict_candidate_valid = conflict_order_not_empty || (req_port_valid && req_port_conflict);
    wire [71:0] conflict_candidate = conflict_order_not_empty ? conflict_head_slot : req_port;

    // RwD slots hold header, data and mask until the decision frees them
    reg [72:0] rwd_header [0:RWD_SLOTS-1];
    reg [575:0] rwd_payload [0:RWD_SLOTS-1];
    reg [3:0] rwd_write_pointer;
    reg [RWD_SLOTS-1:0] rwd_admit_select;
    reg [3:0] rwd_release_pointer;
    reg [3:0] rwd_occupied;

    wire rwd_port_partial = (rwd_port[3:0] == 4'd2);
    wire [63:0] rwd_port_enables = rwd_port_partial ? rwd_port_mask : 64'hFFFF_FFFF_FFFF_FFFF;

    always @(posedge clk) begin
        if (rwd_port_valid) begin
            rwd_header[rwd_write_pointer] <= rwd_port;
            rwd_payload[rwd_write_pointer] <= {rwd_port_enables, rwd_port_data};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            rwd_write_pointer <= 4'd0;
            rwd_admit_select <= {{(RWD_SLOTS-1){1'b0}}, 1'b1};
            rwd_release_pointer <= 4'd0;
            rwd_waiting <= 4'd0;
            rwd_none_waiting <= 1'b1;
            rwd_occupied <= 4'd0;
        end else begin
            if (rwd_port_valid)
                rwd_write_pointer <= (rwd_write_pointer == RWD_SLOTS - 1) ? 4'd0 : rwd_write_pointer + 4'd1;
            if (grant_rwd)
                rwd_admit_select <= {rwd_admit_select[RWD_SLOTS-2:0], rwd_admit_select[RWD_SLOTS-1]};
            if (data_release)
                rwd_release_pointer <= (rwd_release_pointer == RWD_SLOTS - 1) ? 4'd0 : rwd_release_pointer + 4'd1;
            rwd_waiting <= rwd_waiting + rwd_port_valid - grant_rwd;
            rwd_none_waiting <= rwd_waiting + rwd_port_valid - grant_rwd == 4'd0;
            rwd_occupied <= rwd_occupied + rwd_port_valid - data_release;
        end
    end

    // Read the slot to be released next a cycle ahead, so that the wire to
    // the egress and the park buffer starts from a register. A slot is
    // written at least four cycles before its release, so the copy is
    // always current when the decision takes it.
    reg [3:0] rwd_release_after;
    reg [575:0] release_head;

    always @(posedge clk) begin
        if (rst)
            rwd_release_after <= 4'd1;
        else if (data_release)
            rwd_release_after <= (rwd_release_after == RWD_SLOTS - 1) ? 4'd0 : rwd_release_after + 4'd1;
    end

    always @(posedge clk)
        release_head <= data_release ? rwd_payload[rwd_release_after] : rwd_payload[rwd_release_pointer];

    assign release_data = release_head;

    wire rwd_candidate_valid = !rwd_none_waiting || rwd_port_valid;
    // The admit pointer is one-hot, so the header read is one AND-OR
    reg [72:0] rwd_head;
    integer header_slot;

    always @(*) begin
        rwd_head = 73'd0;
        for (header_slot = 0; header_slot < RWD_SLOTS; header_slot = header_slot + 1)
            rwd_head = rwd_head | (rwd_header[header_slot] & {73{rwd_admit_select[header_slot]}});
    end

    wire [72:0] rwd_candidate = !rwd_none_waiting ? rwd_head : rwd_port;

    // Replay entry
    reg replay_valid;
    reg [5:0] replay_slot_index;
    reg [1:0] replay_slot_class;
    reg [1:0] replay_slot_meta;
    reg [15:0] replay_slot_tag;
    reg [3:0] replay_slot_ld;
    reg [39:6] replay_slot_line;
    reg [2:0] replay_slot_window;
    reg replay_slot_poison;

    assign replay_ready = !replay_valid;

    always @(posedge clk) begin
        if (rst)
            replay_valid <= 1'b0;
        else if (replay_push)
            replay_valid <= 1'b1;
        else if (grant_replay)
            replay_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (replay_push) begin
            replay_slot_index <= replay_index;
            replay_slot_class <= replay_class;
            replay_slot_meta <= replay_meta;
            replay_slot_tag <= replay_tag;
            replay_slot_ld <= replay_ld;
            replay_slot_line <= replay_line;
            replay_slot_window <= replay_window;
            replay_slot_poison <= replay_poison;
        end
    end

    // Normalize opcode and meta
    wire [1:0] req_class = (req_candidate[3:0] == 4'd0) ? CLASS_INV : CLASS_READ;
    wire [1:0] req_meta = (req_candidate[5:4] == 2'd1) ? 2'd0 : req_candidate[5:4];
    wire [1:0] conflict_meta = (conflict_candidate[5:4] == 2'd1) ? 2'd0 : conflict_candidate[5:4];
    wire [1:0] rwd_meta = (rwd_candidate[5:4] == 2'd1) ? 2'd0 : rwd_candidate[5:4];

    // Stage flags, kept for stages 1 to 5 to count reservations in flight.
    // The queue flags stop at stage 4, because the egress decides the queue
    // room a cycle ahead.
    reg [5:1] stage_valid;
    reg [5:1] stage_table;
    reg [5:1] stage_req_table;
    reg [5:1] stage_bi;
    reg [4:1] stage_subq;
    reg [4:1] stage_wd;
    reg [5:1] stage_ndr;
    reg [5:1] stage_tracker;
    reg [5:1] stage_lookup;
    reg [5:1] stage_new_rwd;
    reg [1:0] stage_bank [1:5];

    function [2:0] ones4;
        input [3:0] bits;
        begin
            ones4 = bits[0] + bits[1] + bits[2] + bits[3];
        end
    endfunction

    // Queue room comes from the egress, one cycle ahead. The egress sees
    // stages 2 to 4 only, so that the grant's stage-1 flags stay here, and
    // the room flag is chosen by the messages admitted in the last two
    // cycles.
    assign subq_ahead = stage_subq[4:2];
    assign wd_ahead = stage_wd[4:2];

    // Decide the room for the table, back-invalidates, NDRs and the tracker
    // a cycle ahead, from the counts that the next edge will leave and the
    // messages in stages 1 to 4, which move on to stages 2 to 5. Each flag
    // is kept for a message admitted in this cycle or not, and the table's
    // also for the entries freed at the next edge, so the checks below are
    // exactly the sums of counts and stage flags that they replace. These
    // flops run on the free clock, like the counts they follow.
    wire [7:0] table_base = table_count + ones4(stage_table[4:1]);
    wire [7:0] request_base = request_count + ones4(stage_req_table[4:1]);
    wire [7:0] bi_base = bi_count + ones4(stage_bi[4:1]);
    wire [5:0] ndr_base = ones4(stage_ndr[4:1]) + 6'd2;
    wire [2:0] tracker_base = ones4(stage_tracker[4:1]);
    reg [3:0] table_fits;
    reg [1:0] request_fits;
    reg [1:0] bi_fits;
    reg [1:0] ndr_fits;
    reg [1:0] tracker_fits;
    integer variant;

    always @(posedge clk_free) begin
        if (rst) begin
            table_fits <= 4'd0;
            request_fits <= 2'd0;
            bi_fits <= 2'd0;
            ndr_fits <= 2'd0;
            tracker_fits <= 2'd0;
        end else begin
            for (variant = 0; variant < 4; variant = variant + 1)
                table_fits[variant] <= table_base + 8'd1 < MT_DEPTH + variant;
            for (variant = 0; variant < 2; variant = variant + 1) begin
                request_fits[variant] <= request_base + variant < MT_DEPTH - 8;
                bi_fits[variant] <= bi_base + variant < {3'd0, bi_cap};
                ndr_fits[variant] <= {1'b0, ndr_free_next} > ndr_base + variant;
                tracker_fits[variant] <= tracker_free_next > tracker_base + variant;
            end
        end
    end

    // Count the lookups of each bank in stages 1 to 4 for the next cycle
    reg [2:0] lookups_ahead [0:3];
    reg [2:0] lookups_next [0:3];
    integer bank;
    integer stage;

    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            lookups_next[bank] = 3'd0;
            for (stage = 1; stage <= 4; stage = stage + 1)
                if (stage_lookup[stage] && stage_bank[stage] == bank)
                    lookups_next[bank] = lookups_next[bank] + 3'd1;
        end
    end

    always @(posedge clk) begin
        for (bank = 0; bank < 4; bank = bank + 1)
            lookups_ahead[bank] <= lookups_next[bank];
    end

    // Resource checks
    wire [1:0] table_frees = cpl_done + birsp_freed;
    wire table_room = table_fits[{1'b0, !stage_table[1]} + table_frees];
    wire table_req_room = request_fits[stage_req_table[1]];
    wire bi_room = bi_fits[stage_bi[1]];
    wire subq_room = subq_space[{1'b0, stage_subq[1]} + {1'b0, stage_subq[2]}];
    wire wd_room = wd_space[{1'b0, stage_wd[1]} + {1'b0, stage_wd[2]}];
    wire ndr_room = ndr_fits[stage_ndr[1]];
    wire tracker_room = tracker_fits[stage_tracker[1]];

    // Write-back room of each bank
    // Write-back room of each bank, and no lookup into it admitted in the
    // last cycle, so that lookups into one bank are spaced. These use the
    // stage flags rather than lookup_select, whose flops sit by the banks.
    reg [3:0] last_lookup;
    reg [3:0] bank_free;

    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            last_lookup[bank] = stage_lookup[1] && stage_bank[1] == bank;
            bank_free[bank] = wbq_free[3*bank +: 3] > lookups_ahead[bank] + last_lookup[bank] && !last_lookup[bank];
        end
    end

    function lookup_of;
        input [1:0] message_class;
        input [1:0] meta;
        begin
            lookup_of = (message_class == CLASS_INV) || (message_class == CLASS_WRITE) || (message_class == CLASS_READ && meta != 2'd0);
        end
    endfunction

    // Check one candidate against every resource it may need
    function admit_of;
        input [1:0] message_class;
        input [1:0] meta;
        input [1:0] bank_select;
        input is_replay;
        reg lookup;
        begin
            lookup = lookup_of(message_class, meta);
            admit_of = 1'b1;
            if (!is_replay && message_class != CLASS_CONFLICT && !table_room)
                admit_of = 1'b0;
            if (!is_replay && (message_class == CLASS_READ || message_class == CLASS_INV) && !table_req_room)
                admit_of = 1'b0;
            if (!is_replay && (message_class == CLASS_READ || message_class == CLASS_INV) && meta != 2'd0 && !bi_room)
                admit_of = 1'b0;
            if ((message_class == CLASS_READ || message_class == CLASS_WRITE) && !subq_room)
                admit_of = 1'b0;
            if (message_class == CLASS_WRITE && !wd_room)
                admit_of = 1'b0;
            if (message_class != CLASS_READ && !ndr_room)
                admit_of = 1'b0;
            if (message_class == CLASS_CONFLICT && !tracker_room)
                admit_of = 1'b0;
            if (lookup && !bank_free[bank_select])
                admit_of = 1'b0;
        end
    endfunction

    wire [1:0] replay_bank = replay_slot_line[7:6];
    wire [1:0] conflict_bank = conflict_candidate[27:26];
    wire [1:0] req_bank = req_candidate[27:26];
    wire [1:0] rwd_bank = rwd_candidate[27:26];

    // A new RwD two stages ahead may park its data in the cycle in which a
    // replayed write would read the park buffer, so the replay waits a cycle.
    wire park_collision = stage_new_rwd[2];

    wire replay_ok = replay_valid
        && admit_of(replay_slot_class, replay_slot_meta, replay_bank, 1'b1)
        && !(replay_slot_class == CLASS_WRITE && park_collision);
    wire conflict_ok = conflict_candidate_valid
        && admit_of(CLASS_CONFLICT, conflict_meta, conflict_bank, 1'b0);
    wire req_ok = req_candidate_valid
        && admit_of(req_class, req_meta, req_bank, 1'b0);
    wire rwd_ok = rwd_candidate_valid
        && admit_of(CLASS_WRITE, rwd_meta, rwd_bank, 1'b0);

    // A Req head that waits only for a table entry or a back-invalidate slot
    wire req_waits_for_slot = req_candidate_valid && !req_ok
        && admit_of(req_class, req_meta, req_bank, 1'b1);

    // Choose the message whose address the decoder sees from registered
    // state alone, because the window match does not fit behind the
    // resource checks in one cycle. The order is a BIConflict, then the
    // older of the Req and RwD heads. The younger head waits behind the
    // older one even for a stall of one cycle, so that requests to one line
    // keep their arrival order. A BIConflict that could not get its
    // resources in the last cycle is passed over in this one, and so is a
    // Req head that waited only for a table entry or a back-invalidate slot,
    // because the write-back that frees it may be behind it.
    reg conflict_passed;
    reg req_passed;
    wire req_first = req_candidate_valid && req_candidate_first;
    wire others_waiting = req_candidate_valid || rwd_candidate_valid;
    wire address_conflict = conflict_candidate_valid && !(conflict_passed && others_waiting);
    wire address_req = !address_conflict && req_first && !(req_passed && rwd_candidate_valid);
    wire address_rwd = !address_conflict && !address_req && rwd_candidate_valid;

    always @(posedge clk) begin
        if (rst) begin
            conflict_passed <= 1'b0;
            req_passed <= 1'b0;
        end else begin
            conflict_passed <= conflict_candidate_valid && !conflict_ok;
            req_passed <= req_waits_for_slot;
        end
    end

    // Arbiter: bubble, replay, then the chosen message if it gets its
    // resources
    wire decode_free = ready && !grant_bubble && !grant_replay;

    assign grant_bubble = ready && bubble_request && !s1_bubble;
    assign grant_replay = ready && !grant_bubble && replay_ok;
    assign grant_conflict = decode_free && address_conflict && conflict_ok;
    assign grant_req = decode_free && address_req && req_ok;
    assign grant_rwd = decode_free && address_rwd && rwd_ok;

    // Chosen message
    reg [1:0] chosen_class;
    reg [1:0] chosen_meta;
    reg [15:0] chosen_tag;
    reg [3:0] chosen_ld;
    reg [51:6] chosen_hpa;
    reg chosen_poison;

    always @(*) begin
        chosen_class = CLASS_WRITE;
        chosen_meta = rwd_meta;
        chosen_tag = rwd_candidate[21:6];
        chosen_ld = rwd_candidate[25:22];
        chosen_hpa = rwd_candidate[71:26];
        chosen_poison = rwd_candidate[72];
        if (address_conflict) begin
            chosen_class = CLASS_CONFLICT;
            chosen_meta = conflict_meta;
            chosen_tag = conflict_candidate[21:6];
            chosen_ld = conflict_candidate[25:22];
            chosen_hpa = conflict_candidate[71:26];
            chosen_poison = 1'b0;
        end else if (address_req) begin
            chosen_class = req_class;
            chosen_meta = req_meta;
            chosen_tag = req_candidate[21:6];
            chosen_ld = req_candidate[25:22];
            chosen_hpa = req_candidate[71:26];
            chosen_poison = 1'b0;
        end
    end

    // Selected message
    reg [1:0] pick_class;
    reg [1:0] pick_meta;
    reg [15:0] pick_tag;
    reg [3:0] pick_ld;
    reg [51:6] pick_hpa;
    reg pick_poison;

    always @(*) begin
        pick_class = chosen_class;
        pick_meta = chosen_meta;
        pick_tag = chosen_tag;
        pick_ld = chosen_ld;
        pick_hpa = chosen_hpa;
        pick_poison = chosen_poison;
        if (grant_replay) begin
            pick_class = replay_slot_class;
            pick_meta = replay_slot_meta;
            pick_tag = replay_slot_tag;
            pick_ld = replay_slot_ld;
            pick_hpa = {12'd0, replay_slot_line};
            pick_poison = replay_slot_poison;
        end
    end

    wire pick_new = grant_conflict || grant_req || grant_rwd;
    wire pick_valid = grant_replay || pick_new;
    wire pick_lookup = pick_valid && lookup_of(pick_class, pick_meta);

    // A replay keeps the DPA found at its first decode and skips the decoder
    assign arb_valid = pick_new;
    assign arb_hpa_req = address_conflict ? conflict_candidate[71:26] : req_candidate[71:26];
    assign arb_ld_req = address_conflict ? conflict_candidate[25:22] : req_candidate[25:22];
    assign arb_hpa_rwd = rwd_candidate[71:26];
    assign arb_ld_rwd = rwd_candidate[25:22];
    assign arb_take_rwd = !address_conflict && !address_req;

    // The stage-1 lookup flag and bank cross to the banks in stage 1,
    // beside the decoder's address, from flops that stay here with the
    // grant. A bank's gate opens a cycle earlier for every message that
    // waits and may look the bank up, which does not wait for the grant.
    assign lookup_stage = stage_lookup[1];
    assign lookup_bank = stage_bank[1];

    assign lookup_due = ((replay_valid && lookup_of(replay_slot_class, replay_slot_meta)) ? (4'b0001 << replay_bank) : 4'b0000)
        | ((req_candidate_valid && lookup_of(req_class, req_meta)) ? (4'b0001 << req_bank) : 4'b0000)
        | (rwd_candidate_valid ? (4'b0001 << rwd_bank) : 4'b0000);

    // Message stages 1 to 4
    reg [1:0] s1_class;
    reg s1_replay;
    reg [1:0] s1_meta;
    reg [15:0] s1_tag;
    reg [3:0] s1_ld;
    reg [51:6] s1_address;
    reg [2:0] s1_window;
    reg s1_poison;
    reg [1:0] s2_class;
    reg s2_replay;
    reg [5:0] s2_index;
    reg [1:0] s2_meta;
    reg [15:0] s2_tag;
    reg [3:0] s2_ld;
    reg [51:6] s2_address;
    reg [2:0] s2_window;
    reg s2_poison;
    reg [1:0] s3_class;
    reg [1:0] s3_meta;
    reg [15:0] s3_tag;
    reg [3:0] s3_ld;
    reg [51:6] s3_address;
    reg s3_poison;

    always @(posedge clk) begin
        s1_class <= pick_class;
        s1_replay <= grant_replay;
        s1_index <= replay_slot_index;
        s1_meta <= pick_meta;
        s1_tag <= pick_tag;
        s1_ld <= pick_ld;
        s1_address <= pick_hpa;
        s1_window <= replay_slot_window;
        s1_poison <= pick_poison;
        s2_class <= s1_class;
        s2_replay <= s1_replay;
        s2_index <= s1_index;
        s2_meta <= s1_meta;
        s2_tag <= s1_tag;
        s2_ld <= s1_ld;
        s2_address <= s1_address;
        s2_window <= s1_window;
        s2_poison <= s1_poison;
        s3_class <= s2_class;
        s3_replay <= s2_replay;
        s3_index <= s2_index;
        s3_meta <= s2_meta;
        s3_tag <= s2_tag;
        s3_ld <= s2_ld;
        s3_address <= s2_address;
        s3_poison <= s2_poison;
        s4_class <= s3_class;
        s4_replay <= s3_replay;
        s4_index <= s3_index;
        s4_self <= s3_replay ? {{(MT_DEPTH-1){1'b0}}, 1'b1} << s3_index : {MT_DEPTH{1'b0}};
        s4_bank <= 4'b0001 << s3_address[7:6];
        s4_meta <= s3_meta;
        s4_tag <= s3_tag;
        s4_ld <= s3_ld;
        s4_address <= s3_address;
        s4_poison <= s3_poison;
    end

    // Decoder results, with replays merged in
    assign pipe_valid_d = dec_valid_d || s1_replay;
    assign pipe_dpa_d = s1_replay ? s1_address[39:6] : dec_dpa_d;
    assign pipe_valid_q = dec_valid_q || s2_replay;
    assign pipe_hit_q = s2_replay || dec_hit_q;
    assign pipe_window_q = s2_replay ? s2_window : dec_window_q;
    assign pipe_dpa_q = s2_replay ? s2_address[39:6] : dec_dpa_q;

    // Stage valids and reservation flags
    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 5'd0;
            stage_table <= 5'd0;
            stage_req_table <= 5'd0;
            stage_bi <= 5'd0;
            stage_subq <= 4'd0;
            stage_wd <= 4'd0;
            stage_ndr <= 5'd0;
            stage_tracker <= 5'd0;
            stage_lookup <= 5'd0;
            stage_new_rwd <= 5'd0;
            s1_bubble <= 1'b0;
            s1_park_read <= 1'b0;
            s4_valid <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[4:1], pick_valid};
            stage_table <= {stage_table[4:1], pick_new && pick_class != CLASS_CONFLICT};
            stage_req_table <= {stage_req_table[4:1], pick_new && (pick_class == CLASS_READ || pick_class == CLASS_INV)};
            stage_bi <= {stage_bi[4:1], pick_new && (pick_class == CLASS_READ || pick_class == CLASS_INV) && pick_meta != 2'd0};
            stage_subq <= {stage_subq[3:1], pick_valid && (pick_class == CLASS_READ || pick_class == CLASS_WRITE)};
            stage_wd <= {stage_wd[3:1], pick_valid && pick_class == CLASS_WRITE};
            stage_ndr <= {stage_ndr[4:1], pick_valid && pick_class != CLASS_READ};
            stage_tracker <= {stage_tracker[4:1], pick_valid && pick_class == CLASS_CONFLICT};
            stage_lookup <= {stage_lookup[4:1], pick_lookup};
            stage_new_rwd <= {stage_new_rwd[4:1], grant_rwd};
            s1_bubble <= grant_bubble;
            s1_park_read <= grant_replay && replay_slot_class == CLASS_WRITE;
            s4_valid <= stage_valid[3];
        end
    end

    always @(posedge clk) begin
        stage_bank[1] <= pick_hpa[7:6];
        stage_bank[2] <= stage_bank[1];
        stage_bank[3] <= stage_bank[2];
        stage_bank[4] <= stage_bank[3];
        stage_bank[5] <= stage_bank[4];
    end

    // Ready and the first credits are registered at the edge after the clear
    always @(posedge clk_free) begin
        if (rst)
            ready <= 1'b0;
        else if (filter_cleared)
            ready <= 1'b1;
    end

    // Credit return, one pulse a cycle on each channel
    reg [3:0] req_credit_due;
    reg [3:0] rwd_credit_due;
    reg [2:0] birsp_credit_due;

    wire start_credits = filter_cleared && !ready;
    wire req_credit_event = grant_req || grant_conflict;
    wire req_credit_send = req_credit_event || (req_credit_due != 4'd0);
    wire rwd_credit_send = data_release || (rwd_credit_due != 4'd0);
    wire birsp_credit_send = birsp_port_valid || (birsp_credit_due != 3'd0);

    always @(posedge clk_free) begin
        if (rst) begin
            req_credit_due <= 4'd0;
            rwd_credit_due <= 4'd0;
            birsp_credit_due <= 3'd0;
            m2s_req_crd <= 1'b0;
            m2s_rwd_crd <= 1'b0;
            m2s_birsp_crd <= 1'b0;
        end else if (start_credits) begin
            req_credit_due <= 4'd7;
            rwd_credit_due <= 4'd9;
            birsp_credit_due <= 3'd3;
            m2s_req_crd <= 1'b1;
            m2s_rwd_crd <= 1'b1;
            m2s_birsp_crd <= 1'b1;
        end else begin
            req_credit_due <= req_credit_due + req_credit_event - req_credit_send;
            rwd_credit_due <= rwd_credit_due + data_release - rwd_credit_send;
            birsp_credit_due <= birsp_credit_due + birsp_port_valid - birsp_credit_send;
            m2s_req_crd <= req_credit_send;
            m2s_rwd_crd <= rwd_credit_send;
            m2s_birsp_crd <= birsp_credit_send;
        end
    end

    // Credits held by the link. The count drops when the port register sees
    // the message, a cycle late, which keeps the gate open for the transfer.
    reg [3:0] link_req_credits;
    reg [3:0] link_rwd_credits;
    reg [2:0] link_birsp_credits;

    always @(posedge clk_free) begin
        if (rst) begin
            link_req_credits <= 4'd0;
            link_rwd_credits <= 4'd0;
            link_birsp_credits <= 3'd0;
        end else begin
            link_req_credits <= link_req_credits + m2s_req_crd - req_port_valid;
            link_rwd_credits <= link_rwd_credits + m2s_rwd_crd - rwd_port_valid;
            link_birsp_credits <= link_birsp_credits + m2s_birsp_crd - birsp_port_valid;
        end
    end

    // Clock needed next cycle
    // A waiting message stands for the one that may be admitted, so that
    // the gates do not wait for the grant
    wire waiting = replay_valid || conflict_candidate_valid || req_candidate_valid || rwd_candidate_valid;

    assign pipeline_busy = waiting || (stage_valid != 5'd0);

    // A credit pulse also counts, because the link may send at the edge
    // after the pulse, before the count above has risen.
    assign busy = (link_req_credits != 4'd0) || (link_rwd_credits != 4'd0) || (link_birsp_credits != 3'd0)
        || m2s_req_crd || m2s_rwd_crd || m2s_birsp_crd
        || req_port_valid || rwd_port_valid || birsp_port_valid || birsp_valid
        || (req_slot_used != 8'd0) || (rwd_occupied != 4'd0)
        || replay_valid || replay_push || bubble_request || s1_bubble || s1_park_read
        || (stage_valid != 5'd0);

endmodule
