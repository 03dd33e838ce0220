// Egress queues, completions and S2M

module hdm_egress (
    input clk,
    input clk_s2m,
    input clk_free,
    input rst,
    input rst_s2m,
    input ready,

    output [3:0] mem_req_valid,
    output [4*72-1:0] mem_req,
    input [3:0] mem_req_ready,
    input [3:0] mem_cpl_valid,
    input [4*9-1:0] mem_cpl,
    output reg [3:0] mem_cpl_ready,
    output mem_wd_valid,
    output [575:0] mem_wd,
    output [7:0] mem_wd_id,
    input mem_wd_ready,

    output reg s2m_ndr_valid,
    output reg [47:0] s2m_ndr,
    input s2m_ndr_crd,
    output reg s2m_bisnp_valid,
    output reg [95:0] s2m_bisnp,
    input s2m_bisnp_crd,

    input subq_push,
    input [1:0] subq_channel,
    input subq_write,
    input subq_poison,
    input [33:0] subq_media,
    input [15:0] subq_tag,
    input [3:0] subq_ld,
    input [5:0] subq_wtag,
    input subq_gen,
    input subq_epoch,
    output [3:0] read_epoch,
    input wd_push,
    input wd_replay_next,
    input [7:0] wd_id,
    input [575:0] release_data,
    input [575:0] park_data,
    input ndr_push,
    input [3:0] ndr_opcode,
    input [1:0] ndr_meta,
    input [15:0] ndr_tag,
    input [3:0] ndr_ld,
    input tracker_push,
    input [1:0] tracker_channel,
    input tracker_wait_valid,
    input [5:0] tracker_wait_index,
    input [1:0] tracker_meta,
    input [15:0] tracker_tag,
    input [3:0] tracker_ld,

    output cpl_check_valid,
    output [1:0] cpl_channel,
    output [5:0] cpl_wtag,
    output cpl_gen,
    output ndr_spare,
    input cpl_done,
    input [5:0] cpl_done_wtag,
    input [15:0] cpl_tag,
    input [3:0] cpl_ld,
    input [1:0] cpl_meta,

    input rev_issue,
    input [5:0] rev_tag,
    input rev_out_valid,
    input [51:6] rev_hpa,
    input [3:0] rev_ld,
    output bisnp_room,
    input writes_in_flight,

    input [4:2] subq_ahead,
    input [4:2] wd_ahead,
    output reg [2:0] subq_space,
    output reg [2:0] wd_space,
    output [4:0] ndr_free_next,
    output [2:0] tracker_free_next,
    output reg [2:0] stray_cpl,
    output busy,
    output s2m_busy
);

    localparam SUBQ_DEPTH = 7;
    localparam WD_DEPTH = 7;
    localparam NDR_DEPTH = 12;
    localparam BISNP_DEPTH = 8;
    localparam TRACKER_DEPTH = 4;
    // S2M credits held at once, counted up to 1023 on each channel
    localparam S2M_CREDIT_WIDTH = 10;

    // Read epochs of each subchannel
    reg [3:0] current_epoch;
    reg [9:0] reads [0:7];

    assign read_epoch = current_epoch;

    // Subchannel request queues and output skid buffers. The table's
    // registered request goes straight to the skid buffer when its queue is
    // empty, which keeps the read at seven cycles.
    wire [3:0] subq_not_empty;
    wire [3:0] skid_ready;
    wire [63:0] subq_head [0:3];
    wire [3:0] subq_count [0:3];
    wire [63:0] mem_req_body [0:3];
    wire [63:0] subq_entry = {subq_epoch, subq_gen, subq_wtag, subq_ld, subq_tag, subq_media, subq_poison, subq_write};

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_subchannel
            wire arriving = subq_push && subq_channel == n;

            hdm_fifo #(.WIDTH(64), .DEPTH(SUBQ_DEPTH), .COUNT_WIDTH(4)) u_queue (
                .clk(clk),
                .rst(rst),
                .push(arriving && (subq_not_empty[n] || !skid_ready[n])),
                .push_data(subq_entry),
                .pop(subq_not_empty[n] && skid_ready[n]),
                .head(subq_head[n]),
                .not_empty(subq_not_empty[n]),
                .count(subq_count[n])
            );

            hdm_skid #(.WIDTH(64)) u_skid (
                .clk(clk),
                .rst(rst),
                .in_valid(subq_not_empty[n] || arriving),
                .in_data(subq_not_empty[n] ? subq_head[n] : subq_entry),
                .in_ready(skid_ready[n]),
                .out_valid(mem_req_valid[n]),
                .out_data(mem_req_body[n]),
                .out_ready(mem_req_ready[n])
            );

            assign mem_req[72*n +: 72] = {8'd0, mem_req_body[n]};
        end
    endgenerate

    // Write data queue and its skid buffer
    wire wd_not_empty;
    wire wd_skid_ready;
    wire [583:0] wd_head;
    wire [3:0] wd_count;
    wire [583:0] wd_out;

    // Register here whether the next decision is a replay, whose write data
    // comes from the park buffer. The ingress has its own copy of the flag,
    // and this one drives only the data select, near the queue.
    reg wd_from_park;

    always @(posedge clk)
        wd_from_park <= wd_replay_next;

    hdm_fifo #(.WIDTH(584), .DEPTH(WD_DEPTH), .COUNT_WIDTH(4), .ONE_HOT_READ(1)) u_wd_queue (
        .clk(clk),
        .rst(rst),
        .push(wd_push),
        .push_data({wd_id, wd_from_park ? park_data : release_data}),
        .pop(wd_not_empty && wd_skid_ready),
        .head(wd_head),
        .not_empty(wd_not_empty),
        .count(wd_count)
    );

    hdm_skid #(.WIDTH(584)) u_wd_skid (
        .clk(clk),
        .rst(rst),
        .in_valid(wd_not_empty),
        .in_data(wd_head),
        .in_ready(wd_skid_ready),
        .out_valid(mem_wd_valid),
        .out_data(wd_out),
        .out_ready(mem_wd_ready)
    );

    assign mem_wd = wd_out[575:0];
    assign mem_wd_id = wd_out[583:576];

    // Decide the admission room a cycle early against the messages in
    // stages 2 to 4. Bit k holds if the arbiter admits k messages for the
    // queue in this cycle and the last one. These flops run on the free
    // clock because the stage flags move while this region's gate is closed.
    wire [2:0] subq_ahead_count = subq_ahead[2] + subq_ahead[3] + subq_ahead[4];
    wire [2:0] wd_ahead_count = wd_ahead[2] + wd_ahead[3] + wd_ahead[4];
    wire [3:0] wd_slots = WD_DEPTH - wd_count;

    // Check every subchannel queue on its own, with the table's registered
    // request counted against its queue, so that the request waits only for
    // the last multiplexer
    reg [11:0] queue_room;
    reg [4:0] queue_need;
    integer i;
    integer k;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            for (k = 0; k < 3; k = k + 1) begin
                queue_need = {1'b0, subq_count[i]} + {2'b00, subq_ahead_count} + k;
                queue_room[3*i + k] = (subq_push && subq_channel == i) ? (queue_need < SUBQ_DEPTH - 1) : (queue_need < SUBQ_DEPTH);
            end
        end
    end

    always @(posedge clk_free) begin
        if (rst) begin
            subq_space <= 3'b000;
            wd_space <= 3'b000;
        end else begin
            for (k = 0; k < 3; k = k + 1)
                subq_space[k] <= queue_room[k] && queue_room[3 + k] && queue_room[6 + k] && queue_room[9 + k];
            wd_space[0] <= wd_slots > {1'b0, wd_ahead_count};
            wd_space[1] <= wd_slots > {1'b0, wd_ahead_count} + 4'd1;
            wd_space[2] <= wd_slots > {1'b0, wd_ahead_count} + 4'd2;
        end
    end

    // Completion port registers, each with one slot behind it
    reg [3:0] port_valid;
    reg [8:0] port [0:3];
    reg [3:0] hold_valid;
    reg [8:0] hold [0:3];

    // Write completions draw tickets in the order in which the ports took
    // them, because their Cmps must leave in that order. A port register
    // loaded at the last edge draws its ticket now, lowest subchannel first.
    reg [3:0] loaded;
    reg [3:0] port_ticket [0:3];
    reg [3:0] hold_ticket [0:3];
    reg [3:0] next_ticket;
    reg [3:0] serve_ticket;
    reg [3:0] fresh_ticket [0:3];
    reg [2:0] fresh_count;

    always @(*) begin
        fresh_count = 3'd0;
        for (i = 0; i < 4; i = i + 1) begin
            fresh_ticket[i] = loaded[i] ? next_ticket + fresh_count : port_ticket[i];
            fresh_count = fresh_count + (loaded[i] && port_valid[i] && port[i][0]);
        end
    end

    reg [3:0] current_valid;
    reg [8:0] current [0:3];
    reg [3:0] current_write;
    reg [3:0] current_ticket [0:3];

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            current_valid[i] = hold_valid[i] || port_valid[i];
            current[i] = hold_valid[i] ? hold[i] : port[i];
            current_write[i] = current_valid[i] && current[i][0];
            current_ticket[i] = hold_valid[i] ? hold_ticket[i] : fresh_ticket[i];
        end
    end

    // One write completion a cycle goes to the table, oldest first
    reg [1:0] write_pick;
    reg write_any;
    integer step;

    always @(*) begin
        write_any = 1'b0;
        write_pick = 2'd0;
        for (step = 3; step >= 0; step = step - 1)
            if (current_write[step] && current_ticket[step] == serve_ticket) begin
                write_any = 1'b1;
                write_pick = step;
            end
    end

    // The NDR queue keeps eight slots for the decisions in flight. A Cmp
    // that the table took at the last edge is counted before it is pushed.
    reg [3:0] ndr_count;
    assign ndr_spare = ndr_count + cpl_done <= NDR_DEPTH - 8;

    // Register the chosen write completion before the table compares it.
    // The ticket choice and the table lookup do not fit one cycle together,
    // and the stage's ready is registered, so the ports never wait on the
    // table's answer. The stage waits while the NDR queue has no room, even
    // for a completion that will not match, so that it never waits on the
    // table's answer either.
    wire stage_ready;
    wire stage_valid;
    wire [8:0] stage;
    wire stage_done = stage_valid && ndr_spare;

    hdm_skid #(.WIDTH(9)) u_cpl_stage (
        .clk(clk),
        .rst(rst),
        .in_valid(write_any),
        .in_data({current[write_pick][7:1], write_pick}),
        .in_ready(stage_ready),
        .out_valid(stage_valid),
        .out_data(stage),
        .out_ready(stage_done)
    );

    wire write_moves = write_any && stage_ready;

    assign cpl_check_valid = stage_valid;
    assign cpl_channel = stage[1:0];
    assign cpl_wtag = stage[7:2];
    assign cpl_gen = stage[8];

    // A completion that left the stage at the last edge and was not taken
    // is stray. cpl_done is 0 whenever the table's gate has stopped, because
    // a take keeps that gate open for the next edge.
    reg stage_left;

    always @(posedge clk) begin
        if (rst)
            stage_left <= 1'b0;
        else
            stage_left <= stage_done;
    end

    reg [3:0] consumed;
    reg [3:0] stray;
    reg [3:0] read_done;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            read_done[i] = current_valid[i] && !current[i][0] && reads[2*i + current[i][8]] != 10'd0;
            stray[i] = current_valid[i] && !current[i][0] && !read_done[i];
            consumed[i] = (current_valid[i] && !current[i][0]) || (write_moves && write_pick == i);
        end
    end

    // Register the stray count, so that the ingress gate, which opens on a
    // completion in a port register or the stage, is open when u_regs
    // counts it.
    always @(posedge clk) begin
        if (rst)
            stray_cpl <= 3'd0;
        else
            stray_cpl <= stray[0] + stray[1] + stray[2] + stray[3] + (stage_left && !cpl_done);
    end

    reg [3:0] hold_valid_next;
    reg [3:0] port_free;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (hold_valid[i]) begin
                hold_valid_next[i] = !consumed[i] || port_valid[i];
                port_free[i] = consumed[i] || !port_valid[i];
            end else begin
                hold_valid_next[i] = port_valid[i] && !consumed[i];
                port_free[i] = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            port_valid <= 4'd0;
            hold_valid <= 4'd0;
            mem_cpl_ready <= 4'd0;
            loaded <= 4'd0;
            next_ticket <= 4'd0;
            serve_ticket <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                hold_valid[i] <= hold_valid_next[i];
                if (mem_cpl_ready[i])
                    port_valid[i] <= mem_cpl_valid[i];
                else if (port_free[i])
                    port_valid[i] <= 1'b0;
                mem_cpl_ready[i] <= ready && !(hold_valid_next[i] && (mem_cpl_ready[i] ? mem_cpl_valid[i] : !port_free[i]));
            end
            loaded <= mem_cpl_ready;
            next_ticket <= next_ticket + fresh_count;
            if (write_moves)
                serve_ticket <= serve_ticket + 4'd1;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (hold_valid[i] ? consumed[i] : (port_valid[i] && !consumed[i])) begin
                hold[i] <= port[i];
                hold_ticket[i] <= fresh_ticket[i];
            end
            port_ticket[i] <= fresh_ticket[i];
            if (mem_cpl_ready[i])
                port[i] <= mem_cpl[9*i +: 9];
        end
    end

    // Reads in flight per subchannel and epoch. A read is counted when its
    // registered request arrives here, which is before its completion can
    // arrive. Until then the epoch checks see it through reads_idle.
    wire read_pushed = subq_push && !subq_write;
    wire [2:0] read_pushed_count = {subq_channel, subq_epoch};
    reg [7:0] reads_idle;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1)
            reads_idle[i] = reads[i] == 10'd0 && !(read_pushed && read_pushed_count == i);
    end

    always @(posedge clk) begin
        if (rst) begin
            for (i = 0; i < 8; i = i + 1)
                reads[i] <= 10'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1)
                reads[i] <= reads[i]
                    + (read_pushed && read_pushed_count == i)
                    - (read_done[i/2] && current[i/2][8] == i%2);
        end
    end

    // BIConflict tracker, acknowledged in order
    reg [TRACKER_DEPTH-1:0] tracker_valid;
    reg [1:0] tracker_slot_channel [0:TRACKER_DEPTH-1];
    reg [TRACKER_DEPTH-1:0] tracker_switched;
    reg [TRACKER_DEPTH-1:0] tracker_epoch;
    reg [TRACKER_DEPTH-1:0] tracker_waiting;
    reg [5:0] tracker_slot_wait [0:TRACKER_DEPTH-1];
    reg [21:0] tracker_message [0:TRACKER_DEPTH-1];
    reg [1:0] tracker_head;
    reg [1:0] tracker_tail;
    reg [2:0] tracker_count;


    // Oldest BIConflict of each subchannel that has not switched yet
    reg [3:0] switch_now;
    reg [1:0] switch_slot [0:3];
    reg [3:0] unswitched;
    integer channel_index;
    integer slot;

    always @(*) begin
        for (channel_index = 0; channel_index < 4; channel_index = channel_index + 1) begin
            unswitched[channel_index] = 1'b0;
            switch_slot[channel_index] = 2'd0;
            for (step = TRACKER_DEPTH - 1; step >= 0; step = step - 1) begin
                slot = (tracker_head + step) % TRACKER_DEPTH;
                if (tracker_valid[slot] && !tracker_switched[slot] && tracker_slot_channel[slot] == channel_index) begin
                    unswitched[channel_index] = 1'b1;
                    switch_slot[channel_index] = slot;
                end
            end
            switch_now[channel_index] = unswitched[channel_index]
                && reads_idle[2*channel_index + !current_epoch[channel_index]];
        end
    end

    // A new BIConflict switches at once when nothing older waits to switch
    wire push_switches = tracker_push && !unswitched[tracker_channel]
        && reads_idle[2*tracker_channel + !current_epoch[tracker_channel]];

    wire [1:0] head_channel = tracker_slot_channel[tracker_head];
    wire head_drained = reads_idle[2*head_channel + tracker_epoch[tracker_head]];
    wire ack_send = tracker_valid[tracker_head] && tracker_switched[tracker_head] && head_drained
        && !tracker_waiting[tracker_head] && ndr_spare;

    // tracker room as it will be after this edge, for the admission
    assign tracker_free_next = TRACKER_DEPTH - (tracker_count + tracker_push - ack_send);

    always @(posedge clk) begin
        if (rst) begin
            tracker_valid <= {TRACKER_DEPTH{1'b0}};
            tracker_head <= 2'd0;
            tracker_tail <= 2'd0;
            tracker_count <= 3'd0;
            current_epoch <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1)
                if (switch_now[i]) begin
                    tracker_switched[switch_slot[i]] <= 1'b1;
                    tracker_epoch[switch_slot[i]] <= current_epoch[i];
                    current_epoch[i] <= !current_epoch[i];
                end
            for (i = 0; i < TRACKER_DEPTH; i = i + 1)
                if (cpl_done && tracker_slot_wait[i] == cpl_done_wtag)
                    tracker_waiting[i] <= 1'b0;
            if (tracker_push) begin
                tracker_valid[tracker_tail] <= 1'b1;
                tracker_slot_channel[tracker_tail] <= tracker_channel;
                tracker_switched[tracker_tail] <= push_switches;
                tracker_epoch[tracker_tail] <= current_epoch[tracker_channel];
                tracker_waiting[tracker_tail] <= tracker_wait_valid;
                tracker_slot_wait[tracker_tail] <= tracker_wait_index;
                tracker_message[tracker_tail] <= {tracker_ld, tracker_tag, tracker_meta};
                tracker_tail <= tracker_tail + 2'd1;
                if (push_switches)
                    current_epoch[tracker_channel] <= !current_epoch[tracker_channel];
            end
            if (ack_send) begin
                tracker_valid[tracker_head] <= 1'b0;
                tracker_head <= tracker_head + 2'd1;
            end
            tracker_count <= tracker_count + tracker_push - ack_send;
        end
    end

    // NDR queue, up to three pushes a cycle
    reg [25:0] ndr_slot [0:NDR_DEPTH-1];
    reg [3:0] ndr_write_pointer;
    reg [3:0] ndr_read_pointer;
    reg [S2M_CREDIT_WIDTH-1:0] ndr_credits;
    reg ndr_credit_in;
    wire [25:0] decision_ndr = {ndr_ld, ndr_tag, ndr_meta, ndr_opcode};
    wire [25:0] cpl_ndr = {cpl_ld, cpl_tag, cpl_meta, 4'd0};
    wire [25:0] ack_ndr = {tracker_message[tracker_head], 4'd4};
    wire [1:0] ndr_pushes = ndr_push + cpl_done + ack_send;
    wire ndr_send = (ndr_count != 4'd0) && (ndr_credits != {S2M_CREDIT_WIDTH{1'b0}});

    function [3:0] wrap_ndr;
        input [4:0] position;
        begin
            wrap_ndr = (position >= NDR_DEPTH) ? position - NDR_DEPTH : position;
        end
    endfunction

    wire [3:0] ndr_second = wrap_ndr(ndr_write_pointer + ndr_push);
    wire [3:0] ndr_third = wrap_ndr(ndr_write_pointer + ndr_push + cpl_done);

    always @(posedge clk_s2m) begin
        if (ndr_push)
            ndr_slot[ndr_write_pointer] <= decision_ndr;
        if (cpl_done)
            ndr_slot[ndr_second] <= cpl_ndr;
        if (ack_send)
            ndr_slot[ndr_third] <= ack_ndr;
    end

    always @(posedge clk_s2m) begin
        if (rst_s2m) begin
            ndr_write_pointer <= 4'd0;
            ndr_read_pointer <= 4'd0;
            ndr_count <= 4'd0;
            s2m_ndr_valid <= 1'b0;
            s2m_ndr <= 48'd0;
        end else begin
            ndr_write_pointer <= wrap_ndr(ndr_write_pointer + ndr_pushes);
            ndr_read_pointer <= wrap_ndr(ndr_read_pointer + ndr_send);
            ndr_count <= ndr_count + ndr_pushes - ndr_send;
            s2m_ndr_valid <= ndr_send;
            s2m_ndr <= ndr_send ? {22'd0, ndr_slot[ndr_read_pointer]} : 48'd0;
        end
    end

    assign ndr_free_next = NDR_DEPTH - (ndr_count + ndr_pushes - ndr_send);

    // BISnp queue, fed by the decoder's reverse path three cycles after the
    // table issues the entry
    reg [2:0] rev_pending;
    reg [5:0] rev_tag_1;
    reg [5:0] rev_tag_2;
    reg [5:0] rev_tag_3;
    wire bisnp_not_empty;
    wire [55:0] bisnp_head;
    wire [3:0] bisnp_count;
    reg [S2M_CREDIT_WIDTH-1:0] bisnp_credits;
    reg bisnp_credit_in;
    wire bisnp_send = bisnp_not_empty && (bisnp_credits != {S2M_CREDIT_WIDTH{1'b0}});

    always @(posedge clk_s2m) begin
        if (rst_s2m)
            rev_pending <= 3'd0;
        else
            rev_pending <= {rev_pending[1:0], rev_issue};
    end

    always @(posedge clk_s2m) begin
        rev_tag_1 <= rev_tag;
        rev_tag_2 <= rev_tag_1;
        rev_tag_3 <= rev_tag_2;
    end

    hdm_fifo #(.WIDTH(56), .DEPTH(BISNP_DEPTH), .COUNT_WIDTH(4)) u_bisnp_queue (
        .clk(clk_s2m),
        .rst(rst_s2m),
        .push(rev_out_valid),
        .push_data({rev_hpa, rev_ld, rev_tag_3}),
        .pop(bisnp_send),
        .head(bisnp_head),
        .not_empty(bisnp_not_empty),
        .count(bisnp_count)
    );

    assign bisnp_room = (bisnp_count + rev_issue + rev_pending[0] + rev_pending[1] + rev_pending[2]) < BISNP_DEPTH;

    always @(posedge clk_s2m) begin
        if (rst_s2m) begin
            s2m_bisnp_valid <= 1'b0;
            s2m_bisnp <= 96'd0;
        end else begin
            s2m_bisnp_valid <= bisnp_send;
            s2m_bisnp <= bisnp_send ? {30'd0, bisnp_head[55:10], bisnp_head[9:6], 6'd0, bisnp_head[5:0], 4'd0} : 96'd0;
        end
    end

    // S2M credits held by the block
    always @(posedge clk_free) begin
        if (rst_s2m) begin
            ndr_credit_in <= 1'b0;
            bisnp_credit_in <= 1'b0;
            ndr_credits <= {S2M_CREDIT_WIDTH{1'b0}};
            bisnp_credits <= {S2M_CREDIT_WIDTH{1'b0}};
        end else begin
            ndr_credit_in <= s2m_ndr_crd;
            bisnp_credit_in <= s2m_bisnp_crd;
            ndr_credits <= ndr_credits + ndr_credit_in - ndr_send;
            bisnp_credits <= bisnp_credits + bisnp_credit_in - bisnp_send;
        end
    end

    // Clocks needed next cycle
    reg reads_outstanding;

    always @(*) begin
        reads_outstanding = 1'b0;
        for (i = 0; i < 8; i = i + 1)
            if (!reads_idle[i])
                reads_outstanding = 1'b1;
    end

    assign busy = (|subq_not_empty) || (|mem_req_valid) || wd_not_empty || mem_wd_valid
        || (|port_valid) || (|hold_valid) || stage_valid || stage_left || (|mem_cpl_ready) || reads_outstanding || writes_in_flight
        || (tracker_count != 3'd0) || subq_push || wd_push || tracker_push;
    assign s2m_busy = (ndr_count != 4'd0) || s2m_ndr_valid || bisnp_not_empty || s2m_bisnp_valid
        || (rev_pending != 3'd0) || rev_issue || ndr_push || writes_in_flight || (tracker_count != 3'd0)
        || (|port_valid) || (|hold_valid) || stage_valid || stage_left;

endmodule
