// Plainsong-HDM top

module plainsong_hdm #(
    parameter MT_DEPTH = 32
) (
    input clk_core,
    input rst_core_n,
    input hclk,
    input hresetn,
    input scan_clk,
    input test_mode,
    input scan_en,
    input [15:0] scan_in,
    output [15:0] scan_out,

    input m2s_req_valid,
    input [99:0] m2s_req_hdr,
    output m2s_req_crd,
    input m2s_rwd_valid,
    input [99:0] m2s_rwd_hdr,
    input [511:0] m2s_rwd_data,
    input [63:0] m2s_rwd_mask,
    output m2s_rwd_crd,
    input m2s_birsp_valid,
    input [31:0] m2s_birsp,
    output m2s_birsp_crd,

    output s2m_ndr_valid,
    output [47:0] s2m_ndr,
    input s2m_ndr_crd,
    output s2m_bisnp_valid,
    output [95:0] s2m_bisnp,
    input s2m_bisnp_crd,

    output mem0_req_valid,
    output [71:0] mem0_req,
    input mem0_req_ready,
    input mem0_cpl_valid,
    input [23:0] mem0_cpl,
    output mem0_cpl_ready,
    output mem1_req_valid,
    output [71:0] mem1_req,
    input mem1_req_ready,
    input mem1_cpl_valid,
    input [23:0] mem1_cpl,
    output mem1_cpl_ready,
    output mem2_req_valid,
    output [71:0] mem2_req,
    input mem2_req_ready,
    input mem2_cpl_valid,
    input [23:0] mem2_cpl,
    output mem2_cpl_ready,
    output mem3_req_valid,
    output [71:0] mem3_req,
    input mem3_req_ready,
    input mem3_cpl_valid,
    input [23:0] mem3_cpl,
    output mem3_cpl_ready,
    output mem_wd_valid,
    output [575:0] mem_wd,
    output [7:0] mem_wd_id,
    input mem_wd_ready,

    input hsel,
    input [11:0] haddr,
    input [1:0] htrans,
    input hwrite,
    input [2:0] hsize,
    input [2:0] hburst,
    input [3:0] hprot,
    input [31:0] hwdata,
    input hready,
    output hreadyout,
    output [31:0] hrdata,
    output hresp
);

    // Scan chains are stitched by the flow
    assign scan_out = 16'd0;

    // Clock roots
    wire clk_root;
    wire hclk_root;

    hdm_clock_mux u_clock_mux_core (
        .clk_functional(clk_core),
        .clk_test(scan_clk),
        .select(test_mode),
        .clk_out(clk_root)
    );

    hdm_clock_mux u_clock_mux_hclk (
        .clk_functional(hclk),
        .clk_test(scan_clk),
        .select(test_mode),
        .clk_out(hclk_root)
    );

    // Reset synchronizers
    wire core_reset_n;
    wire hclk_reset_n;
    wire core_reset_n_hclk;

    hdm_reset_sync u_reset_sync_core (
        .clk(clk_root),
        .reset_n(rst_core_n),
        .sync_reset_n(core_reset_n)
    );

    hdm_reset_sync u_reset_sync_hclk (
        .clk(hclk_root),
        .reset_n(hresetn),
        .sync_reset_n(hclk_reset_n)
    );

    hdm_reset_sync u_reset_sync_core_to_hclk (
        .clk(hclk_root),
        .reset_n(rst_core_n),
        .sync_reset_n(core_reset_n_hclk)
    );

    // Regional reset stages, one flop for each region so that each can sit
    // in its region, although all eight have the same input
    wire reset_ingress;
    wire reset_match;
    wire [3:0] reset_sf;
    wire reset_park;
    wire reset_egress;

    hdm_reset_stage u_reset_ingress (
        .clk(clk_root),
        .reset_n(core_reset_n),
        .reset(reset_ingress)
    );

    hdm_reset_stage u_reset_match (
        .clk(clk_root),
        .reset_n(core_reset_n),
        .reset(reset_match)
    );

    hdm_reset_stage u_reset_sf0 (
        .clk(clk_root),
        .reset_n(core_reset_n),
        .reset(reset_sf[0])
    );

    hdm_reset_stage u_reset_sf1 (
        .clk(clk_root),
        .reset_n(core_reset_n),
        .reset(reset_sf[1])
    );

    hdm_reset_stage u_reset_sf2 (
        .clk(clk_root),
        .reset_n(core_reset_n),
        .reset(reset_sf[2])
    );

    hdm_reset_stage u_reset_sf3 (
        .clk(clk_root),
        .reset_n(core_reset_n),
        .reset(reset_sf[3])
    );

    hdm_reset_stage u_reset_park (
        .clk(clk_root),
        .reset_n(core_reset_n),
        .reset(reset_park)
    );

    hdm_reset_stage u_reset_egress (
        .clk(clk_root),
        .reset_n(core_reset_n),
        .reset(reset_egress)
    );

    // Regional clock gates
    reg enable_ingress;
    reg enable_match;
    reg [3:0] enable_sf;
    reg enable_park;
    reg enable_egress;
    wire clk_ingress;
    wire clk_match;
    wire [3:0] clk_sf;
    wire clk_park;
    wire clk_egress;

    hdm_clock_gate u_gate_ingress (
        .clk(clk_root),
        .enable(enable_ingress),
        .test_enable(test_mode),
        .gated_clk(clk_ingress)
    );

    hdm_clock_gate u_gate_match (
        .clk(clk_root),
        .enable(enable_match),
        .test_enable(test_mode),
        .gated_clk(clk_match)
    );

    hdm_clock_gate u_gate_sf0 (
        .clk(clk_root),
        .enable(enable_sf[0]),
        .test_enable(test_mode),
        .gated_clk(clk_sf[0])
    );

    hdm_clock_gate u_gate_sf1 (
        .clk(clk_root),
        .enable(enable_sf[1]),
        .test_enable(test_mode),
        .gated_clk(clk_sf[1])
    );

    hdm_clock_gate u_gate_sf2 (
        .clk(clk_root),
        .enable(enable_sf[2]),
        .test_enable(test_mode),
        .gated_clk(clk_sf[2])
    );

    hdm_clock_gate u_gate_sf3 (
        .clk(clk_root),
        .enable(enable_sf[3]),
        .test_enable(test_mode),
        .gated_clk(clk_sf[3])
    );

    hdm_clock_gate u_gate_park (
        .clk(clk_root),
        .enable(enable_park),
        .test_enable(test_mode),
        .gated_clk(clk_park)
    );

    hdm_clock_gate u_gate_egress (
        .clk(clk_root),
        .enable(enable_egress),
        .test_enable(test_mode),
        .gated_clk(clk_egress)
    );

    // Ingress and arbiter
    wire filter_cleared;
    wire ready;
    wire ingress_busy;
    wire birsp_valid;
    wire [19:0] birsp;
    wire birsp_port_valid;
    wire arb_valid;
    wire [51:6] arb_hpa_req;
    wire [3:0] arb_ld_req;
    wire [51:6] arb_hpa_rwd;
    wire [3:0] arb_ld_rwd;
    wire arb_take_rwd;
    wire lookup_stage;
    wire [1:0] lookup_bank;
    wire [3:0] lookup_due;
    wire bubble_request;
    wire s1_bubble;
    wire s1_park_read;
    wire [5:0] s1_index;
    wire replay_ready;
    wire replay_push;
    wire replay_due;
    wire [5:0] replay_index;
    wire [1:0] replay_class;
    wire [1:0] replay_meta;
    wire [15:0] replay_tag;
    wire [3:0] replay_ld;
    wire [39:6] replay_line;
    wire [2:0] replay_window;
    wire replay_poison;
    wire s3_replay;
    wire [5:0] s3_index;
    wire s4_valid;
    wire [1:0] s4_class;
    wire s4_replay;
    wire [5:0] s4_index;
    wire [MT_DEPTH-1:0] s4_self;
    wire [3:0] s4_bank;
    wire [1:0] s4_meta;
    wire [15:0] s4_tag;
    wire [3:0] s4_ld;
    wire [51:6] s4_address;
    wire s4_poison;
    wire data_release;
    wire [575:0] release_data;
    wire [6:0] table_used;
    wire [6:0] table_count;
    wire [6:0] request_count;
    wire [6:0] bi_count;
    wire birsp_freed;
    wire cpl_done;
    wire [4:0] bi_pending;
    wire [4:0] bi_cap;
    wire [2:0] subq_space;
    wire [2:0] wd_space;
    wire [4:2] subq_ahead;
    wire [4:2] wd_ahead;
    wire [4:0] ndr_free_next;
    wire [11:0] wbq_free;
    wire [2:0] tracker_free_next;
    wire pipeline_busy;
    wire dec_valid_d;
    wire [39:6] dec_dpa_d;
    wire dec_valid_q;
    wire dec_hit_q;
    wire [2:0] dec_window_q;
    wire [39:6] dec_dpa_q;
    wire rev_valid;
    wire [39:6] rev_dpa;
    wire [2:0] rev_window;
    wire rev_issue;
    wire [5:0] rev_tag;
    wire rev_due;
    wire rev_out_valid;
    wire [51:6] rev_hpa;
    wire [3:0] rev_ld;

    wire pipe_valid_d;
    wire [39:6] pipe_dpa_d;
    wire pipe_valid_q;
    wire pipe_hit_q;
    wire [2:0] pipe_window_q;
    wire [39:6] pipe_dpa_q;

    hdm_ingress #(.MT_DEPTH(MT_DEPTH)) u_ingress (
        .clk(clk_ingress),
        .clk_free(clk_root),
        .rst(reset_ingress),
        .m2s_req_valid(m2s_req_valid),
        .m2s_req_hdr(m2s_req_hdr[71:0]),
        .m2s_req_crd(m2s_req_crd),
        .m2s_rwd_valid(m2s_rwd_valid),
        .m2s_rwd_hdr(m2s_rwd_hdr[72:0]),
        .m2s_rwd_data(m2s_rwd_data),
        .m2s_rwd_mask(m2s_rwd_mask),
        .m2s_rwd_crd(m2s_rwd_crd),
        .m2s_birsp_valid(m2s_birsp_valid),
        .m2s_birsp(m2s_birsp[19:0]),
        .m2s_birsp_crd(m2s_birsp_crd),
        .filter_cleared(filter_cleared),
        .ready(ready),
        .busy(ingress_busy),
        .pipeline_busy(pipeline_busy),
        .birsp_valid(birsp_valid),
        .birsp(birsp),
        .birsp_port_valid(birsp_port_valid),
        .arb_valid(arb_valid),
        .arb_hpa_req(arb_hpa_req),
        .arb_ld_req(arb_ld_req),
        .arb_hpa_rwd(arb_hpa_rwd),
        .arb_ld_rwd(arb_ld_rwd),
        .arb_take_rwd(arb_take_rwd),
        .lookup_stage(lookup_stage),
        .lookup_bank(lookup_bank),
        .lookup_due(lookup_due),
        .bubble_request(bubble_request),
        .s1_bubble(s1_bubble),
        .s1_park_read(s1_park_read),
        .s1_index(s1_index),
        .replay_ready(replay_ready),
        .replay_push(replay_push),
        .replay_index(replay_index),
        .replay_class(replay_class),
        .replay_meta(replay_meta),
        .replay_tag(replay_tag),
        .replay_ld(replay_ld),
        .replay_line(replay_line),
        .replay_window(replay_window),
        .replay_poison(replay_poison),
        .dec_valid_d(dec_valid_d),
        .dec_dpa_d(dec_dpa_d),
        .dec_valid_q(dec_valid_q),
        .dec_hit_q(dec_hit_q),
        .dec_window_q(dec_window_q),
        .dec_dpa_q(dec_dpa_q),
        .pipe_valid_d(pipe_valid_d),
        .pipe_dpa_d(pipe_dpa_d),
        .pipe_valid_q(pipe_valid_q),
        .pipe_hit_q(pipe_hit_q),
        .pipe_window_q(pipe_window_q),
        .pipe_dpa_q(pipe_dpa_q),
        .s3_replay(s3_replay),
        .s3_index(s3_index),
        .s4_valid(s4_valid),
        .s4_class(s4_class),
        .s4_replay(s4_replay),
        .s4_index(s4_index),
        .s4_self(s4_self),
        .s4_bank(s4_bank),
        .s4_meta(s4_meta),
        .s4_tag(s4_tag),
        .s4_ld(s4_ld),
        .s4_address(s4_address),
        .s4_poison(s4_poison),
        .data_release(data_release),
        .release_data(release_data),
        .table_count(table_count),
        .request_count(request_count),
        .bi_count(bi_count),
        .cpl_done(cpl_done),
        .birsp_freed(birsp_freed),
        .bi_cap(bi_cap),
        .subq_space(subq_space),
        .wd_space(wd_space),
        .subq_ahead(subq_ahead),
        .wd_ahead(wd_ahead),
        .ndr_free_next(ndr_free_next),
        .wbq_free(wbq_free),
        .tracker_free_next(tracker_free_next)
    );

    // Register file and AHB-Lite slave
    wire regs_active;
    wire [8*20-1:0] window_ctrl;
    wire [8*24-1:0] window_base;
    wire [8*24-1:0] window_size;
    wire [8*12-1:0] window_dpa_base;
    wire decode_miss;
    wire [51:6] decode_miss_hpa;
    wire [2:0] stray_cpl;
    wire birsp_error;
    wire ext_req;
    wire ext_write;
    wire [9:0] ext_index;
    wire [13:0] ext_wdata;
    wire ext_ack;
    wire [13:0] ext_rdata;
    wire ahb_req;
    wire ahb_write;
    wire [9:0] ahb_word;
    wire [31:0] ahb_wdata;
    wire regs_ack;
    wire [31:0] regs_rdata;
    wire regs_error;

    hdm_regs u_regs (
        .clk(clk_ingress),
        .clk_free(clk_root),
        .rst(reset_ingress),
        .req_async(ahb_req),
        .write_async(ahb_write),
        .word_async(ahb_word),
        .wdata_async(ahb_wdata),
        .ack(regs_ack),
        .rdata(regs_rdata),
        .error(regs_error),
        .active(regs_active),
        .window_ctrl(window_ctrl),
        .window_base(window_base),
        .window_size(window_size),
        .window_dpa_base(window_dpa_base),
        .bi_cap(bi_cap),
        .ready(ready),
        .bi_pending(bi_pending),
        .entries_used(table_used[5:0]),
        .decode_miss(decode_miss),
        .decode_miss_hpa(decode_miss_hpa),
        .stray_cpl(stray_cpl),
        .birsp_error(birsp_error),
        .ext_req(ext_req),
        .ext_write(ext_write),
        .ext_index(ext_index),
        .ext_wdata(ext_wdata),
        .ext_ack(ext_ack),
        .ext_rdata(ext_rdata)
    );

    hdm_ahb u_ahb (
        .hclk(hclk_root),
        .hreset_n(hclk_reset_n),
        .core_reset_n(core_reset_n_hclk),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hburst(hburst),
        .hprot(hprot),
        .hwdata(hwdata),
        .hready(hready),
        .hreadyout(hreadyout),
        .hrdata(hrdata),
        .hresp(hresp),
        .req(ahb_req),
        .write(ahb_write),
        .word(ahb_word),
        .wdata(ahb_wdata),
        .ack_async(regs_ack),
        .rdata_async(regs_rdata),
        .error_async(regs_error)
    );

    // Window decoder and its reverse path
    hdm_decoder u_decoder (
        .clk(clk_ingress),
        .rst(reset_ingress),
        .in_valid(arb_valid),
        .in_hpa(arb_hpa_req),
        .in_ld(arb_ld_req),
        .in_hpa_rwd(arb_hpa_rwd),
        .in_ld_rwd(arb_ld_rwd),
        .in_take_rwd(arb_take_rwd),
        .window_ctrl(window_ctrl),
        .window_base(window_base),
        .window_size(window_size),
        .window_dpa_base(window_dpa_base),
        .valid_d(dec_valid_d),
        .hit_d(),
        .window_d(),
        .dpa_d(dec_dpa_d),
        .valid_q(dec_valid_q),
        .hit_q(dec_hit_q),
        .window_q(dec_window_q),
        .dpa_q(dec_dpa_q),
        .rev_valid(rev_valid),
        .rev_dpa(rev_dpa),
        .rev_window(rev_window),
        .rev_out_valid(rev_out_valid),
        .rev_hpa(rev_hpa),
        .rev_ld(rev_ld)
    );

    // Extent map
    wire extent_valid;
    wire [1:0] extent_subchannel;
    wire [9:0] extent_number;
    wire extent_busy;

    hdm_extent_map u_extent_map (
        .clk(clk_egress),
        .rst(reset_egress),
        .lookup_valid(pipe_valid_d),
        .lookup_dpa(pipe_dpa_d[39:30]),
        .extent_valid(extent_valid),
        .extent_subchannel(extent_subchannel),
        .extent_number(extent_number),
        .ext_req(ext_req),
        .ext_write(ext_write),
        .ext_index(ext_index),
        .ext_wdata(ext_wdata),
        .ext_ack(ext_ack),
        .ext_rdata(ext_rdata),
        .bubble_request(bubble_request),
        .bubble_granted(s1_bubble),
        .busy(extent_busy)
    );

    // Snoop-filter banks
    wire [3:0] sf_hit;
    wire [7:0] sf_hit_way;
    wire [7:0] sf_hit_state;
    wire [3:0] sf_full;
    wire [7:0] sf_allocate_way;
    wire [95:0] sf_victim_tag;
    wire [11:0] sf_victim_window;
    wire [3:0] sf_update_valid;
    wire [1:0] sf_update_way;
    wire [31:0] sf_update_value;
    wire sf_update_evict;
    wire [3:0] sf_cleared;
    wire [3:0] sf_busy;

    hdm_sf_bank u_sf_bank0 (
        .clk(clk_sf[0]),
        .rst(reset_sf[0]),
        .select(lookup_stage && lookup_bank == 2'd0),
        .lookup_valid(pipe_valid_d),
        .lookup_dpa(pipe_dpa_d[39:8]),
        .hit(sf_hit[0]),
        .hit_way(sf_hit_way[1:0]),
        .hit_state(sf_hit_state[1:0]),
        .full(sf_full[0]),
        .allocate_way(sf_allocate_way[1:0]),
        .victim_tag(sf_victim_tag[23:0]),
        .victim_window(sf_victim_window[2:0]),
        .update_valid(sf_update_valid[0]),
        .update_way(sf_update_way),
        .update_value(sf_update_value),
        .update_evict(sf_update_evict),
        .wbq_free(wbq_free[2:0]),
        .cleared(sf_cleared[0]),
        .busy(sf_busy[0])
    );

    hdm_sf_bank u_sf_bank1 (
        .clk(clk_sf[1]),
        .rst(reset_sf[1]),
        .select(lookup_stage && lookup_bank == 2'd1),
        .lookup_valid(pipe_valid_d),
        .lookup_dpa(pipe_dpa_d[39:8]),
        .hit(sf_hit[1]),
        .hit_way(sf_hit_way[3:2]),
        .hit_state(sf_hit_state[3:2]),
        .full(sf_full[1]),
        .allocate_way(sf_allocate_way[3:2]),
        .victim_tag(sf_victim_tag[47:24]),
        .victim_window(sf_victim_window[5:3]),
        .update_valid(sf_update_valid[1]),
        .update_way(sf_update_way),
        .update_value(sf_update_value),
        .update_evict(sf_update_evict),
        .wbq_free(wbq_free[5:3]),
        .cleared(sf_cleared[1]),
        .busy(sf_busy[1])
    );

    hdm_sf_bank u_sf_bank2 (
        .clk(clk_sf[2]),
        .rst(reset_sf[2]),
        .select(lookup_stage && lookup_bank == 2'd2),
        .lookup_valid(pipe_valid_d),
        .lookup_dpa(pipe_dpa_d[39:8]),
        .hit(sf_hit[2]),
        .hit_way(sf_hit_way[5:4]),
        .hit_state(sf_hit_state[5:4]),
        .full(sf_full[2]),
        .allocate_way(sf_allocate_way[5:4]),
        .victim_tag(sf_victim_tag[71:48]),
        .victim_window(sf_victim_window[8:6]),
        .update_valid(sf_update_valid[2]),
        .update_way(sf_update_way),
        .update_value(sf_update_value),
        .update_evict(sf_update_evict),
        .wbq_free(wbq_free[8:6]),
        .cleared(sf_cleared[2]),
        .busy(sf_busy[2])
    );

    hdm_sf_bank u_sf_bank3 (
        .clk(clk_sf[3]),
        .rst(reset_sf[3]),
        .select(lookup_stage && lookup_bank == 2'd3),
        .lookup_valid(pipe_valid_d),
        .lookup_dpa(pipe_dpa_d[39:8]),
        .hit(sf_hit[3]),
        .hit_way(sf_hit_way[7:6]),
        .hit_state(sf_hit_state[7:6]),
        .full(sf_full[3]),
        .allocate_way(sf_allocate_way[7:6]),
        .victim_tag(sf_victim_tag[95:72]),
        .victim_window(sf_victim_window[11:9]),
        .update_valid(sf_update_valid[3]),
        .update_way(sf_update_way),
        .update_value(sf_update_value),
        .update_evict(sf_update_evict),
        .wbq_free(wbq_free[11:9]),
        .cleared(sf_cleared[3]),
        .busy(sf_busy[3])
    );

    assign filter_cleared = &sf_cleared;

    // Match table and decision
    wire park_write;
    wire [5:0] park_index;
    wire subq_push;
    wire [1:0] subq_channel;
    wire subq_write;
    wire subq_poison;
    wire [33:0] subq_media;
    wire [15:0] subq_tag;
    wire [3:0] subq_ld;
    wire [5:0] subq_wtag;
    wire subq_gen;
    wire subq_epoch;
    wire [3:0] read_epoch;
    wire wd_push;
    wire [7:0] wd_id;
    wire ndr_push;
    wire [3:0] ndr_opcode;
    wire [1:0] ndr_meta;
    wire [15:0] ndr_tag;
    wire [3:0] ndr_ld;
    wire tracker_push;
    wire [1:0] tracker_channel;
    wire tracker_wait_valid;
    wire [5:0] tracker_wait_index;
    wire [1:0] tracker_meta;
    wire [15:0] tracker_tag;
    wire [3:0] tracker_ld;
    wire cpl_check_valid;
    wire [1:0] cpl_channel;
    wire [5:0] cpl_wtag;
    wire cpl_gen;
    wire ndr_spare;
    wire [5:0] cpl_done_wtag;
    wire [15:0] cpl_tag;
    wire [3:0] cpl_ld;
    wire [1:0] cpl_meta;
    wire bisnp_room;
    wire writes_in_flight;
    wire match_busy;

    hdm_match_table #(.MT_DEPTH(MT_DEPTH)) u_match_table (
        .clk(clk_match),
        .rst(reset_match),
        .line_valid(pipe_valid_q),
        .line_hit(pipe_hit_q),
        .line_window(pipe_window_q),
        .line_dpa(pipe_dpa_q),
        .s3_replay(s3_replay),
        .s3_index(s3_index),
        .s4_valid(s4_valid),
        .s4_class(s4_class),
        .s4_replay(s4_replay),
        .s4_index(s4_index),
        .s4_self(s4_self),
        .s4_bank(s4_bank),
        .s4_meta(s4_meta),
        .s4_tag(s4_tag),
        .s4_ld(s4_ld),
        .s4_address(s4_address),
        .s4_poison(s4_poison),
        .sf_hit(sf_hit),
        .sf_hit_way(sf_hit_way),
        .sf_hit_state(sf_hit_state),
        .sf_full(sf_full),
        .sf_allocate_way(sf_allocate_way),
        .sf_victim_tag(sf_victim_tag),
        .sf_victim_window(sf_victim_window),
        .sf_update_valid(sf_update_valid),
        .sf_update_way(sf_update_way),
        .sf_update_value(sf_update_value),
        .sf_update_evict(sf_update_evict),
        .extent_valid(extent_valid),
        .extent_subchannel(extent_subchannel),
        .extent_number(extent_number),
        .window_ctrl(window_ctrl),
        .data_release(data_release),
        .park_write(park_write),
        .park_index(park_index),
        .replay_ready(replay_ready),
        .replay_push(replay_push),
        .replay_due(replay_due),
        .replay_index(replay_index),
        .replay_class(replay_class),
        .replay_meta(replay_meta),
        .replay_tag(replay_tag),
        .replay_ld(replay_ld),
        .replay_line(replay_line),
        .replay_window(replay_window),
        .replay_poison(replay_poison),
        .read_epoch(read_epoch),
        .subq_push(subq_push),
        .subq_channel(subq_channel),
        .subq_write(subq_write),
        .subq_poison(subq_poison),
        .subq_media(subq_media),
        .subq_tag(subq_tag),
        .subq_ld(subq_ld),
        .subq_wtag(subq_wtag),
        .subq_gen(subq_gen),
        .subq_epoch(subq_epoch),
        .wd_push(wd_push),
        .wd_id(wd_id),
        .ndr_push(ndr_push),
        .ndr_opcode(ndr_opcode),
        .ndr_meta(ndr_meta),
        .ndr_tag(ndr_tag),
        .ndr_ld(ndr_ld),
        .tracker_push(tracker_push),
        .tracker_channel(tracker_channel),
        .tracker_wait_valid(tracker_wait_valid),
        .tracker_wait_index(tracker_wait_index),
        .tracker_meta(tracker_meta),
        .tracker_tag(tracker_tag),
        .tracker_ld(tracker_ld),
        .cpl_check_valid(cpl_check_valid),
        .cpl_channel(cpl_channel),
        .cpl_wtag(cpl_wtag),
        .cpl_gen(cpl_gen),
        .ndr_spare(ndr_spare),
        .cpl_done(cpl_done),
        .cpl_done_wtag(cpl_done_wtag),
        .cpl_tag(cpl_tag),
        .cpl_ld(cpl_ld),
        .cpl_meta(cpl_meta),
        .birsp_valid(birsp_valid),
        .birsp(birsp),
        .birsp_error(birsp_error),
        .rev_valid(rev_valid),
        .rev_dpa(rev_dpa),
        .rev_window(rev_window),
        .rev_issue(rev_issue),
        .rev_tag(rev_tag),
        .rev_due(rev_due),
        .bisnp_room(bisnp_room),
        .table_used(table_used),
        .table_count(table_count),
        .request_count(request_count),
        .bi_count(bi_count),
        .birsp_freed(birsp_freed),
        .bi_pending(bi_pending),
        .decode_miss(decode_miss),
        .decode_miss_hpa(decode_miss_hpa),
        .writes_in_flight(writes_in_flight),
        .busy(match_busy)
    );

    // Park buffer
    wire [575:0] park_data;
    wire park_busy;

    hdm_park_buffer u_park_buffer (
        .clk(clk_park),
        .rst(reset_park),
        .write_valid(park_write),
        .write_index(park_index),
        .write_data(release_data),
        .read_valid(s1_park_read),
        .read_index(s1_index),
        .read_data(park_data),
        .busy(park_busy)
    );

    // Egress
    wire egress_busy;
    wire s2m_busy;

    hdm_egress u_egress (
        .clk(clk_egress),
        .clk_s2m(clk_ingress),
        .clk_free(clk_root),
        .rst(reset_egress),
        .rst_s2m(reset_ingress),
        .ready(ready),
        .mem_req_valid({mem3_req_valid, mem2_req_valid, mem1_req_valid, mem0_req_valid}),
        .mem_req({mem3_req, mem2_req, mem1_req, mem0_req}),
        .mem_req_ready({mem3_req_ready, mem2_req_ready, mem1_req_ready, mem0_req_ready}),
        .mem_cpl_valid({mem3_cpl_valid, mem2_cpl_valid, mem1_cpl_valid, mem0_cpl_valid}),
        .mem_cpl({mem3_cpl[8:0], mem2_cpl[8:0], mem1_cpl[8:0], mem0_cpl[8:0]}),
        .mem_cpl_ready({mem3_cpl_ready, mem2_cpl_ready, mem1_cpl_ready, mem0_cpl_ready}),
        .mem_wd_valid(mem_wd_valid),
        .mem_wd(mem_wd),
        .mem_wd_id(mem_wd_id),
        .mem_wd_ready(mem_wd_ready),
        .s2m_ndr_valid(s2m_ndr_valid),
        .s2m_ndr(s2m_ndr),
        .s2m_ndr_crd(s2m_ndr_crd),
        .s2m_bisnp_valid(s2m_bisnp_valid),
        .s2m_bisnp(s2m_bisnp),
        .s2m_bisnp_crd(s2m_bisnp_crd),
        .read_epoch(read_epoch),
        .subq_push(subq_push),
        .subq_channel(subq_channel),
        .subq_write(subq_write),
        .subq_poison(subq_poison),
        .subq_media(subq_media),
        .subq_tag(subq_tag),
        .subq_ld(subq_ld),
        .subq_wtag(subq_wtag),
        .subq_gen(subq_gen),
        .subq_epoch(subq_epoch),
        .wd_push(wd_push),
        .wd_replay_next(s3_replay),
        .wd_id(wd_id),
        .release_data(release_data),
        .park_data(park_data),
        .ndr_push(ndr_push),
        .ndr_opcode(ndr_opcode),
        .ndr_meta(ndr_meta),
        .ndr_tag(ndr_tag),
        .ndr_ld(ndr_ld),
        .tracker_push(tracker_push),
        .tracker_channel(tracker_channel),
        .tracker_wait_valid(tracker_wait_valid),
        .tracker_wait_index(tracker_wait_index),
        .tracker_meta(tracker_meta),
        .tracker_tag(tracker_tag),
        .tracker_ld(tracker_ld),
        .cpl_check_valid(cpl_check_valid),
        .cpl_channel(cpl_channel),
        .cpl_wtag(cpl_wtag),
        .cpl_gen(cpl_gen),
        .ndr_spare(ndr_spare),
        .cpl_done(cpl_done),
        .cpl_done_wtag(cpl_done_wtag),
        .cpl_tag(cpl_tag),
        .cpl_ld(cpl_ld),
        .cpl_meta(cpl_meta),
        .rev_issue(rev_issue),
        .rev_tag(rev_tag),
        .rev_out_valid(rev_out_valid),
        .rev_hpa(rev_hpa),
        .rev_ld(rev_ld),
        .bisnp_room(bisnp_room),
        .writes_in_flight(writes_in_flight),
        .subq_space(subq_space),
        .wd_space(wd_space),
        .subq_ahead(subq_ahead),
        .wd_ahead(wd_ahead),
        .ndr_free_next(ndr_free_next),
        .tracker_free_next(tracker_free_next),
        .stray_cpl(stray_cpl),
        .busy(egress_busy),
        .s2m_busy(s2m_busy)
    );

    // Gate enables, registered beside each gate, so every term asks for the
    // clock one edge ahead. A bank's gate follows the waiting messages that
    // may look it up, so it passes edge 2 for the bank's address flops.
    // Pulses into the ingress region are covered by the terms of their
    // sources: decode_miss by the stage flags in ingress_busy, birsp_error by
    // the BIRsp port, the registered stray count by the completion ports in
    // s2m_busy, rev_valid by rev_due, and a replay by replay_due. The egress
    // gate also follows ready, so that memN_cpl_ready rises after the clear
    // without waiting for the first message or extent-map access.
    always @(posedge clk_root) begin
        enable_ingress <= reset_ingress || ingress_busy || regs_active || s2m_busy || rev_due || rev_valid || replay_due || ext_req;
        enable_match <= reset_match || pipeline_busy || match_busy || birsp_port_valid || birsp_valid || cpl_check_valid;
        enable_sf <= reset_sf | lookup_due | sf_busy;
        enable_park <= reset_park || pipeline_busy || park_busy;
        enable_egress <= reset_egress || ready || pipeline_busy || egress_busy || extent_busy || ext_req;
    end

endmodule
