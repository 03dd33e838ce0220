// Plainsong-HDM top-level testbench

`timescale 1ns/1ps

module plainsong_hdm_tb;

  import hdm_reference_model_pkg::*;
  import hdm_subchannel_model_pkg::*;
  import hdm_link_model_pkg::*;
  import hdm_host_model_pkg::*;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABANDONED = 2;
  localparam int AHB_TIMEOUT = 3;
  localparam int S2M_CREDITS = 8;
  localparam longint WINDOW0_BASE = 64'h1000_0000;
  localparam longint WINDOW1_BASE = 64'h2_0000_0000;
  localparam longint WINDOW1_DPA = 64'h1_0000_0000;
  localparam longint UNMAPPED_BASE = 64'h9_0000_0000;
  localparam longint LD3_BASE = 64'h5_0000_0000;
  localparam longint LD3_DPA = 64'h2_0000_0000;
  localparam int WATCHDOG_CYCLES = 400000;

  // Clocks and resets
  real period_ns = 1.0;
  logic clk_core = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic rst_core_n = 0;
  logic hresetn = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  // Link layer
  logic m2s_req_valid = 0;
  logic [99:0] m2s_req_hdr = 0;
  wire m2s_req_crd;
  logic m2s_rwd_valid = 0;
  logic [99:0] m2s_rwd_hdr = 0;
  logic [511:0] m2s_rwd_data = 0;
  logic [63:0] m2s_rwd_mask = 0;
  wire m2s_rwd_crd;
  logic m2s_birsp_valid = 0;
  logic [31:0] m2s_birsp = 0;
  wire m2s_birsp_crd;
  wire s2m_ndr_valid;
  wire [47:0] s2m_ndr;
  logic s2m_ndr_crd = 0;
  wire s2m_bisnp_valid;
  wire [95:0] s2m_bisnp;
  logic s2m_bisnp_crd = 0;

  // Subchannels
  wire mem_req_valid [4];
  wire [71:0] mem_req [4];
  logic mem_req_ready [4];
  logic mem_cpl_valid [4];
  logic [23:0] mem_cpl [4];
  wire mem_cpl_ready [4];
  wire mem_wd_valid;
  wire [575:0] mem_wd;
  wire [7:0] mem_wd_id;
  logic mem_wd_ready = 0;

  // AHB-Lite
  wire hsel;
  wire [11:0] haddr;
  wire [1:0] htrans;
  wire hwrite;
  wire [2:0] hsize;
  wire [2:0] hburst;
  wire [3:0] hprot;
  wire [31:0] hwdata;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire hready = hreadyout;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always #2.0 hclk = ~hclk;
  always #5.0 scan_clk = ~scan_clk;

  plainsong_hdm dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .m2s_req_valid(m2s_req_valid),
    .m2s_req_hdr(m2s_req_hdr),
    .m2s_req_crd(m2s_req_crd),
    .m2s_rwd_valid(m2s_rwd_valid),
    .m2s_rwd_hdr(m2s_rwd_hdr),
    .m2s_rwd_data(m2s_rwd_data),
    .m2s_rwd_mask(m2s_rwd_mask),
    .m2s_rwd_crd(m2s_rwd_crd),
    .m2s_birsp_valid(m2s_birsp_valid),
    .m2s_birsp(m2s_birsp),
    .m2s_birsp_crd(m2s_birsp_crd),
    .s2m_ndr_valid(s2m_ndr_valid),
    .s2m_ndr(s2m_ndr),
    .s2m_ndr_crd(s2m_ndr_crd),
    .s2m_bisnp_valid(s2m_bisnp_valid),
    .s2m_bisnp(s2m_bisnp),
    .s2m_bisnp_crd(s2m_bisnp_crd),
    .mem0_req_valid(mem_req_valid[0]),
    .mem0_req_ready(mem_req_ready[0]),
    .mem0_req(mem_req[0]),
    .mem0_cpl_valid(mem_cpl_valid[0]),
    .mem0_cpl_ready(mem_cpl_ready[0]),
    .mem0_cpl(mem_cpl[0]),
    .mem1_req_valid(mem_req_valid[1]),
    .mem1_req_ready(mem_req_ready[1]),
    .mem1_req(mem_req[1]),
    .mem1_cpl_valid(mem_cpl_valid[1]),
    .mem1_cpl_ready(mem_cpl_ready[1]),
    .mem1_cpl(mem_cpl[1]),
    .mem2_req_valid(mem_req_valid[2]),
    .mem2_req_ready(mem_req_ready[2]),
    .mem2_req(mem_req[2]),
    .mem2_cpl_valid(mem_cpl_valid[2]),
    .mem2_cpl_ready(mem_cpl_ready[2]),
    .mem2_cpl(mem_cpl[2]),
    .mem3_req_valid(mem_req_valid[3]),
    .mem3_req_ready(mem_req_ready[3]),
    .mem3_req(mem_req[3]),
    .mem3_cpl_valid(mem_cpl_valid[3]),
    .mem3_cpl_ready(mem_cpl_ready[3]),
    .mem3_cpl(mem_cpl[3]),
    .mem_wd_valid(mem_wd_valid),
    .mem_wd_ready(mem_wd_ready),
    .mem_wd(mem_wd),
    .mem_wd_id(mem_wd_id),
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
    .hresp(hresp)
  );

  hdm_ahb_master ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp)
  );

  // Bench state
  hdm_reference_model model;
  hdm_link_model link;
  hdm_host_model host;
  hdm_subchannel_model subchannel[4];

  int cycle = 0;
  int reset_edges = 0;
  int bench_errors = 0;
  int bench_error_prints = 0;
  string test_name;
  string step;

  hdm_message driven_req;
  hdm_message driven_rwd;
  bit req_waiting[4];
  bit [71:0] req_word[4];
  bit wd_waiting;
  bit [575:0] wd_word;
  bit [7:0] wd_id_word;

  int ndr_credits;
  int bisnp_credits;
  int req_credit_cycles[$];
  int rwd_credit_cycles[$];
  int ndr_grants[$];
  int bisnp_grants[$];
  bit s2m_withhold;
  int ndr_withheld;
  int bisnp_withheld;
  int s2m_return_delay = 2;
  int wd_stall_percent = 0;
  bit wd_hold_low = 0;

  // Print each subchannel request with +trace_mem
  bit trace_mem;
  initial trace_mem = $test$plusargs("trace_mem");

  int read_latency_max = 0;
  int read_latency_count = 0;
  bit read_latency_exact = 0;

  // Write tags and mem_wd transfers, for the write_rate run
  int write_tag_max = -1;
  bit log_write_data = 0;
  int write_data_cycles[$];
  int write_data_bytes[$];

  function void fail(string text);
    bench_errors++;
    if (bench_error_prints < 40) $display("BENCH ERROR cycle %0d [%s]: %s", cycle, step, text);
    bench_error_prints++;
  endfunction

  function int total_errors();
    int count;
    count = bench_errors + model.errors + ahb.errors;
    for (int n = 0; n < 4; n++) count += subchannel[n].errors;
    return count;
  endfunction

  // Per-cycle monitors and drivers

  function void check_reset_outputs();
    if (m2s_req_crd || m2s_rwd_crd || m2s_birsp_crd) fail("credit output high in reset");
    if (s2m_ndr_valid || s2m_bisnp_valid || mem_wd_valid) fail("S2M or write-data valid high in reset");
    for (int n = 0; n < 4; n++)
      if (mem_req_valid[n] || mem_cpl_ready[n]) fail($sformatf("mem%0d_req_valid or mem%0d_cpl_ready high in reset", n, n));
  endfunction

  function void note_read_latency(hdm_expect_req request);
    int latency;
    if (request.held || request.arrival < 0) return;
    latency = cycle - request.arrival;
    read_latency_count++;
    if (latency > read_latency_max) read_latency_max = latency;
    if (read_latency_exact && latency != 7) fail($sformatf("%s: read took %0d cycles to mem%0d_req, the interface fixes 7", request.label, latency, request.sub));
  endfunction

  function void return_credit(bit bisnp);
    if (s2m_withhold) begin
      if (bisnp) bisnp_withheld++;
      else ndr_withheld++;
    end else if (bisnp) bisnp_grants.push_back(cycle + s2m_return_delay);
    else ndr_grants.push_back(cycle + s2m_return_delay);
  endfunction

  function void observe_outputs();
    hdm_expect_req request;
    hdm_pending_bi bi;
    for (int n = 0; n < 4; n++) begin
      if (req_waiting[n] && (mem_req_valid[n] !== 1'b1 || mem_req[n] !== req_word[n]))
        fail($sformatf("mem%0d_req changed or dropped before ready", n));
      if (mem_req_valid[n] && mem_req_ready[n]) begin
        request = model.on_mem_request(n, mem_req[n]);
        if (trace_mem && request != null) $display("mem%0d_req cycle %0d wtag %0d: %s", n, cycle, mem_req[n][61:56], request.label);
        if (mem_req[n][0] && int'(mem_req[n][61:56]) > write_tag_max) write_tag_max = int'(mem_req[n][61:56]);
        subchannel[n].take_request(mem_req[n], request, cycle);
        if (request != null)
          if (!request.write) note_read_latency(request);
      end
      req_waiting[n] = mem_req_valid[n] && !mem_req_ready[n];
      req_word[n] = mem_req[n];
    end

    if (wd_waiting && (mem_wd_valid !== 1'b1 || mem_wd !== wd_word || mem_wd_id !== wd_id_word))
      fail("mem_wd changed or dropped before ready");
    if (mem_wd_valid && mem_wd_ready) begin
      request = model.on_write_data(mem_wd_id, mem_wd);
      subchannel[mem_wd_id[1:0]].take_data(int'(mem_wd_id[7:2]), cycle);
      if (log_write_data) begin
        write_data_cycles.push_back(cycle);
        write_data_bytes.push_back($countones(mem_wd[575:512]));
      end
    end
    wd_waiting = mem_wd_valid && !mem_wd_ready;
    wd_word = mem_wd;
    wd_id_word = mem_wd_id;

    if (s2m_ndr_valid) begin
      if (ndr_credits == 0) fail("s2m_ndr_valid without an NDR credit");
      else ndr_credits--;
      model.on_ndr(s2m_ndr);
      host.on_ndr(s2m_ndr, cycle);
      return_credit(0);
    end
    if (s2m_ndr_crd) ndr_credits++;

    if (s2m_bisnp_valid) begin
      if (bisnp_credits == 0) fail("s2m_bisnp_valid without a BISnp credit");
      else bisnp_credits--;
      bi = model.on_bisnp(s2m_bisnp);
      host.on_bisnp(s2m_bisnp, cycle);
      return_credit(1);
    end
    if (s2m_bisnp_crd) bisnp_credits++;

    link.credit(m2s_req_crd, m2s_rwd_crd, m2s_birsp_crd);
    if (m2s_req_crd && req_credit_cycles.size() < 2) req_credit_cycles.push_back(cycle);
    if (m2s_rwd_crd && rwd_credit_cycles.size() < 1) rwd_credit_cycles.push_back(cycle);
    if (link.req_returned > REQ_CREDITS + link.req_sent) fail("more M2S Req credits returned than granted");
    if (link.rwd_returned > RWD_CREDITS + link.rwd_sent) fail("more M2S RwD credits returned than granted");
    if (link.birsp_returned > BIRSP_CREDITS + link.birsp_sent) fail("more M2S BIRsp credits returned than granted");
  endfunction

  function void observe_inputs();
    hdm_completion completion;
    for (int n = 0; n < 4; n++)
      if (mem_cpl_valid[n] && mem_cpl_ready[n]) begin
        completion = subchannel[n].taken();
        if (completion == null) continue;
        model.on_completion(n, mem_cpl[n], completion.request);
        if (completion.request != null)
          if (!mem_cpl[n][0]) host.read_done_cycle[completion.request.tag] = cycle;
      end
    if (m2s_birsp_valid) model.on_birsp(m2s_birsp);
    if (m2s_req_valid && driven_req != null) begin
      driven_req.arrival = cycle;
      model.on_message(driven_req);
    end
    if (m2s_rwd_valid && driven_rwd != null) begin
      driven_rwd.arrival = cycle;
      model.on_message(driven_rwd);
    end
  endfunction

  function bit take_grant(ref int grants[$]);
    if (grants.size() > 0 && grants[0] <= cycle) begin
      void'(grants.pop_front());
      return 1;
    end
    return 0;
  endfunction

  function void drive_inputs();
    hdm_message req;
    hdm_message rwd;
    bit birsp_valid;
    bit [31:0] birsp;
    bit cpl_valid;
    bit [23:0] cpl_word;
    bit ready;
    bit [99:0] noise;

    link.pick(cycle, req, rwd, birsp_valid, birsp);
    driven_req = req;
    driven_rwd = rwd;
    noise = {$urandom, $urandom, $urandom, $urandom};
    m2s_req_valid <= req != null;
    m2s_req_hdr <= noise;
    if (req != null) m2s_req_hdr <= {noise[99:72], req.header[71:0]};

    noise = {$urandom, $urandom, $urandom, $urandom};
    m2s_rwd_valid <= rwd != null;
    if (rwd != null) begin
      m2s_rwd_hdr <= {noise[99:73], rwd.header[72:0]};
      m2s_rwd_data <= rwd.data;
      m2s_rwd_mask <= rwd.mask;
    end else begin
      m2s_rwd_hdr <= noise;
      m2s_rwd_data <= random_line();
      m2s_rwd_mask <= {$urandom, $urandom};
    end

    m2s_birsp_valid <= birsp_valid;
    m2s_birsp <= birsp_valid ? {noise[31:20], birsp[19:0]} : noise[63:32];

    for (int n = 0; n < 4; n++) begin
      subchannel[n].next(cycle, cpl_valid, cpl_word, ready);
      mem_cpl_valid[n] <= cpl_valid;
      mem_cpl[n] <= cpl_word;
      mem_req_ready[n] <= ready;
    end
    mem_wd_ready <= !wd_hold_low && $urandom_range(99) >= wd_stall_percent;
    s2m_ndr_crd <= take_grant(ndr_grants);
    s2m_bisnp_crd <= take_grant(bisnp_grants);
  endfunction

  function void drive_reset();
    m2s_req_valid <= 0;
    m2s_rwd_valid <= 0;
    m2s_birsp_valid <= 0;
    s2m_ndr_crd <= 0;
    s2m_bisnp_crd <= 0;
    mem_wd_ready <= 1'($urandom);
    for (int n = 0; n < 4; n++) begin
      mem_cpl_valid[n] <= 0;
      mem_req_ready[n] <= 1'($urandom);
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    model.now = cycle;
    if (!rst_core_n) begin
      reset_edges++;
      if (reset_edges >= 4) check_reset_outputs();
      drive_reset();
    end else begin
      observe_outputs();
      observe_inputs();
      drive_inputs();
    end
    if (!test_mode && scan_out !== 16'h0) fail($sformatf("scan_out %h while test_mode is 0", scan_out));
  end

  // Resets

  function void flush_core_side();
    model.reset();
    link.reset();
    host.reset();
    for (int n = 0; n < 4; n++) begin
      subchannel[n].reset();
      req_waiting[n] = 0;
      mem_cpl_valid[n] = 0;
    end
    wd_waiting = 0;
    driven_req = null;
    driven_rwd = null;
    m2s_req_valid = 0;
    m2s_rwd_valid = 0;
    m2s_birsp_valid = 0;
    s2m_ndr_crd = 0;
    s2m_bisnp_crd = 0;
    ndr_credits = 0;
    bisnp_credits = 0;
    req_credit_cycles.delete();
    rwd_credit_cycles.delete();
    ndr_grants.delete();
    bisnp_grants.delete();
    s2m_withhold = 0;
    ndr_withheld = 0;
    bisnp_withheld = 0;
  endfunction

  // Assert rst_core_n away from a clock edge
  task automatic core_reset_assert(real offset_ns);
    #(offset_ns);
    rst_core_n = 0;
    reset_edges = 0;
    flush_core_side();
  endtask

  task automatic core_reset_release(real offset_ns);
    #(offset_ns);
    rst_core_n = 1;
  endtask

  task automatic core_reset(int low_cycles);
    @(posedge clk_core);
    core_reset_assert(period_ns * 0.37);
    repeat (low_cycles) @(posedge clk_core);
    core_reset_release(period_ns * 0.21);
  endtask

  // Initial credits, then the bench's own S2M credits
  task automatic wait_core_ready(string what, int s2m_credits = S2M_CREDITS);
    int start;
    start = cycle;
    while (!link.full_credits()) begin
      @(posedge clk_core);
      if (cycle - start > 320) begin
        fail($sformatf("%s: credits after reset Req %0d RwD %0d BIRsp %0d", what, link.req_credits, link.rwd_credits, link.birsp_credits));
        abort_run();
      end
    end
    repeat (24) @(posedge clk_core);
    if (!link.full_credits())
      fail($sformatf("%s: credits after reset Req %0d RwD %0d BIRsp %0d, expected %0d %0d %0d", what,
        link.req_credits, link.rwd_credits, link.birsp_credits, REQ_CREDITS, RWD_CREDITS, BIRSP_CREDITS));
    for (int i = 0; i < s2m_credits; i++) begin
      ndr_grants.push_back(cycle + 1 + i);
      bisnp_grants.push_back(cycle + 1 + i);
    end
    repeat (s2m_credits + 4) @(posedge clk_core);
  endtask

  task automatic abort_run();
    model.report_outstanding();
    $display("BENCH FAIL %s: stopped at cycle %0d after %0d errors", test_name, cycle, total_errors());
    $finish;
  endtask

  // Register access

  function automatic string result_name(int result);
    case (result)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_ABANDONED: return "abandoned";
      default: return "no response";
    endcase
  endfunction

  task automatic ahb_access(bit write, bit [11:0] address, bit [31:0] data, int size,
                            output bit [31:0] read_data, output int result, output int cycles);
    ahb.access(write, address, data, size, read_data, result, cycles);
    if (result == AHB_TIMEOUT) fail($sformatf("AHB %s of %h got no response", write ? "write" : "read", address));
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] read_data;
    int result;
    int cycles;
    ahb_access(1, address, value, 2, read_data, result, cycles);
    if (result != AHB_OKAY) fail($sformatf("write of %h to %h ended with result %0d", value, address, result));
    else model.register_write(address, value);
  endtask

  // Retry a write that meets the ERROR responses just after a core reset
  task automatic reg_write_after_reset(bit [11:0] address, bit [31:0] value);
    bit [31:0] read_data;
    int result;
    int cycles;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ahb_access(1, address, value, 2, read_data, result, cycles);
      if (result != AHB_ERROR) break;
    end
    if (result != AHB_OKAY) fail($sformatf("write of %h to %h after the core reset ended with result %0d", value, address, result));
    else model.register_write(address, value);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    int result;
    int cycles;
    ahb_access(0, address, 0, 2, value, result, cycles);
    if (result != AHB_OKAY) fail($sformatf("read of %h ended with result %0d", address, result));
  endtask

  task automatic reg_check(bit [11:0] address, string what);
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] mask;
    reg_read(address, value);
    if (model.register_read(address, expected, mask) && (value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (bits %h)", what, address, value, expected, mask));
    model.register_read_done(address);
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (bits %h)", what, address, value, expected, mask));
    model.register_read_done(address);
  endtask

  function automatic bit [31:0] window_control(int ways_code, int ig, int position, int ld);
    bit [31:0] value;
    value = 1;
    value[7:4] = ways_code[3:0];
    value[10:8] = ig[2:0];
    value[15:12] = position[3:0];
    value[19:16] = ld[3:0];
    return value;
  endfunction

  task automatic program_window(int index, bit [31:0] control, longint base, longint size, longint dpa_base);
    bit [11:0] address;
    address = REG_WINDOW + 12'(index * 16);
    reg_write(address + 4, 32'(base >> 28));
    reg_write(address + 8, 32'(size >> 28));
    reg_write(address + 12, 32'(dpa_base >> 28));
    reg_write(address, control);
  endtask

  function automatic bit [31:0] extent_value(int entry);
    bit [31:0] value;
    value = 1;
    value[2:1] = 2'(entry % 4);
    value[13:4] = 10'(32'h2A5 + entry * 37);
    return value;
  endfunction

  task automatic program_extents(int first, int count);
    reg_write(REG_EXTENT_INDEX, 32'(first));
    for (int i = 0; i < count; i++) reg_write(REG_EXTENT_DATA, extent_value(first + i));
  endtask

  // Window 0 (ld 0) maps 4 GB straight; window 1 (ld 1) is 2-way, 512 B granules, position 1
  task automatic program_default_windows();
    program_window(0, window_control(0, 0, 0, 0), WINDOW0_BASE, 64'h1_0000_0000, 0);
    program_window(1, window_control(1, 1, 1, 1), WINDOW1_BASE, 64'h2_0000_0000, WINDOW1_DPA);
  endtask

  task automatic setup_default();
    program_extents(0, 8);
    program_default_windows();
  endtask

  // Addresses

  function automatic longint dpa_offset(int sub, int bank, int set, int index);
    return (longint'(sub) << 30) | (longint'(index) << 16) | (longint'(set) << 8) | (longint'(bank) << 6);
  endfunction

  function automatic longint hpa0(int sub, int bank, int set, int index);
    return WINDOW0_BASE + dpa_offset(sub, bank, set, index);
  endfunction

  // Window 2 (ld 3), when a test programs it, maps 4 GB straight onto extents 8 to 11
  function automatic longint hpa_ld3(int sub, int bank, int set, int index);
    return LD3_BASE + dpa_offset(sub, bank, set, index);
  endfunction

  function automatic longint hpa1(int sub, int bank, int set, int index);
    longint offset;
    offset = dpa_offset(sub, bank, set, index);
    return WINDOW1_BASE + ((((offset >> 9) * 2) + 1) << 9) + (offset & 511);
  endfunction

  // HPA of a DPA in an interleaved window
  function automatic longint window_hpa(longint base, int ways, int ig, int position, longint dpa_base, longint dpa);
    longint offset;
    offset = dpa - dpa_base;
    return base + ((((offset >> (8 + ig)) * ways) + position) << (8 + ig)) + (offset & ((longint'(1) << (8 + ig)) - 1));
  endfunction

  function automatic longint random_below(longint limit);
    longint value;
    value = {$urandom, $urandom};
    return (value & 64'h7FFF_FFFF_FFFF_FFFF) % limit;
  endfunction

  // Messages

  function automatic hdm_message read_message(longint hpa, int meta, int ld, string label);
    return host.request(OP_MEMRD, hpa, meta, ld, label);
  endfunction

  function automatic hdm_message inv_message(longint hpa, int meta, int ld, string label);
    return host.request(OP_MEMINV, hpa, meta, ld, label);
  endfunction

  function automatic hdm_message conflict_message(longint hpa, int ld, string label);
    return host.request(OP_BICONFLICT, hpa, 0, ld, label);
  endfunction

  function automatic hdm_message write_message(longint hpa, int meta, int ld, bit partial, string label);
    return host.write(hpa, meta, ld, partial, 0, label);
  endfunction

  function automatic void send(hdm_message message, int not_before = 0);
    message.not_before = not_before;
    link.push(message);
  endfunction

  function automatic hdm_message send_read(longint hpa, int meta, int ld, string label);
    hdm_message message;
    message = read_message(hpa, meta, ld, label);
    send(message);
    return message;
  endfunction

  function automatic hdm_message send_write(longint hpa, int meta, int ld, string label);
    hdm_message message;
    message = write_message(hpa, meta, ld, 0, label);
    send(message);
    return message;
  endfunction

  // Waiting

  function bit busy();
    if (!link.idle() || model.outstanding() != 0 || !host.idle()) return 1;
    for (int n = 0; n < 4; n++)
      if (!subchannel[n].idle()) return 1;
    return 0;
  endfunction

  task automatic wait_quiet(string what, int limit = 8000);
    int start;
    int stable;
    start = cycle;
    stable = 0;
    while (stable < 16) begin
      @(posedge clk_core);
      stable = busy() ? 0 : stable + 1;
      if (cycle - start > limit) begin
        fail($sformatf("%s: traffic still outstanding after %0d cycles", what, limit));
        abort_run();
      end
    end
  endtask

  task automatic wait_sent(hdm_message message, int limit = 3000);
    int start;
    start = cycle;
    while (message.arrival < 0) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%s: never sent, the block returned no credit", message.label));
        abort_run();
      end
    end
  endtask

  task automatic wait_issued(hdm_message message, int limit = 3000);
    int start;
    start = cycle;
    wait_sent(message, limit);
    while (!model.by_tag.exists(message.tag()) || model.by_tag[message.tag()].issued.cycle < 0) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%s: request never reached its subchannel", message.label));
        abort_run();
      end
    end
  endtask

  task automatic wait_bisnp(longint hpa, string what, int limit = 2000);
    int start;
    start = cycle;
    while (!host.bisnp_cycle.exists(hpa >> 6)) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%s: no BISnp for HPA %h", what, hpa));
        abort_run();
      end
    end
  endtask

  task automatic wait_ndr(hdm_message message, string what, int limit = 2000);
    int start;
    start = cycle;
    while (!host.ndr_cycle.exists(message.tag())) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%s: no NDR for %s (%s, link holds %0d Req credits)", what, message.label,
          message.arrival < 0 ? "not sent" : $sformatf("sent at cycle %0d", message.arrival), link.req_credits));
        abort_run();
      end
    end
  endtask

  task automatic ticks(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic begin_step(string name);
    step = name;
    $display("[%0t] %s: %s", $time, test_name, name);
  endtask

  task automatic check_idle_status(string what);
    reg_check(REG_STATUS, what);
  endtask

  // Fill a set with four lines of window 0 and return them
  task automatic fill_set(int sub, int bank, int set, int first_index, int meta, string label);
    for (int w = 0; w < 4; w++) void'(send_read(hpa0(sub, bank, set, first_index + w), meta, 0, label));
    wait_quiet(label);
  endtask

  // Tests

  task automatic test_basic();
    hdm_message first;
    hdm_message second;
    hdm_message message;
    hdm_message stream[$];
    longint hpa;

    begin_step("single reads to each bank and hits on the same line (DR-11)");
    read_latency_exact = 1;
    for (int sub = 0; sub < 4; sub++)
      for (int bank = 0; bank < 4; bank++) begin
        hpa = hpa0(sub, bank, 16 + sub * 4 + bank, 1);
        first = send_read(hpa, 2, 0, $sformatf("DR-11 read mem%0d bank %0d", sub, bank));
        wait_quiet(step);
        ticks(20);
        second = send_read(hpa, 3, 0, $sformatf("DR-11 hit mem%0d bank %0d", sub, bank));
        wait_quiet(step);
        if (!model.filter_holds(hpa - WINDOW0_BASE)) fail("DR-11: line lost from the filter model");
      end
    for (int bank = 0; bank < 4; bank++) begin
      void'(send_read(hpa1(bank, bank, 30, 2), 2, 1, $sformatf("window 1 read bank %0d", bank)));
      wait_quiet(step);
    end
    read_latency_exact = 0;
    check_idle_status(step);

    begin_step("writes and partial writes on every subchannel");
    for (int sub = 0; sub < 4; sub++)
      for (int bank = 0; bank < 4; bank++) begin
        void'(send_write(hpa0(sub, bank, 40, 1), 0, 0, "MemWr"));
        message = write_message(hpa0(sub, bank, 41, 1), 0, 0, 1, "MemWrPtl");
        send(message);
        message = host.write(hpa0(sub, bank, 42, 1), 0, 0, bank[0], 1, "poisoned write");
        send(message);
        void'(send_write(hpa1(sub, bank, 43, 1), 0, 1, "window 1 MemWr"));
      end
    wait_quiet(step);

    begin_step("MemInv and write meta on present and absent lines");
    for (int sub = 0; sub < 4; sub++) begin
      void'(send_read(hpa0(sub, 1, 50, 1), 2, 0, "allocate"));
      send(inv_message(hpa0(sub, 1, 50, 1), 0, 0, "MemInv I on a present line"));
      send(inv_message(hpa0(sub, 2, 50, 1), 2, 0, "MemInv S"));
      send(inv_message(hpa0(sub, 3, 50, 1), 3, 0, "MemInv A"));
      send(inv_message(hpa0(sub, 0, 50, 1), 0, 0, "MemInv I on an absent line"));
      void'(send_write(hpa0(sub, 2, 50, 1), 3, 0, "MemWr A on a present line"));
      void'(send_write(hpa0(sub, 3, 50, 1), 0, 0, "MemWr I removes"));
      void'(send_write(hpa0(sub, 0, 51, 1), 2, 0, "MemWr S on an absent line"));
    end
    wait_quiet(step);

    begin_step("opcodes taken as MemRd and MemWr");
    message = host.request(7, hpa0(1, 2, 60, 1), 0, 0, "Req opcode 7");
    send(message);
    message = host.request(15, hpa0(2, 3, 60, 1), 2, 0, "Req opcode 15");
    send(message);
    message = host.write(hpa0(3, 0, 60, 1), 0, 0, 0, 0, "RwD opcode 9");
    message.header[3:0] = 9;
    send(message);
    message = host.write(hpa0(0, 1, 60, 1), 0, 0, 0, 1, "RwD opcode 0");
    message.header[3:0] = 0;
    send(message);
    wait_quiet(step);

    begin_step("mixed traffic on both windows");
    for (int i = 0; i < 240; i++) begin
      int sub;
      int bank;
      int set;
      bit window1;
      sub = $urandom_range(3);
      bank = i % 4;
      set = 64 + $urandom_range(63);
      window1 = $urandom_range(3) == 0;
      hpa = window1 ? hpa1(sub, bank, set, 100 + i) : hpa0(sub, bank, set, 100 + i);
      case ($urandom_range(5))
        0, 1: void'(send_read(hpa, $urandom_range(1) ? 0 : 2, window1, "mixed read"));
        2: send(inv_message(hpa, $urandom_range(1) ? 0 : 3, window1, "mixed MemInv"));
        3: send(write_message(hpa, 0, window1, 1, "mixed MemWrPtl"));
        default: void'(send_write(hpa, 0, window1, "mixed MemWr"));
      endcase
    end
    wait_quiet(step);
    check_idle_status(step);

    // Put a read with meta I, which needs no lookup, between allocating
    // reads to one bank, so that the bank writes back in every other cycle
    begin_step("allocating reads to one bank, spaced by reads with meta I");
    stream.delete();
    for (int k = 0; k < 160; k++) begin
      if (k % 2 == 0) message = read_message(hpa0((k / 2) % 4, 0, 128 + (k / 2) % 64, 20 + k / 128), 2, 0, "allocating read in bank 0");
      else message = read_message(hpa0((k / 2) % 4, 0, 200, 30 + k), 0, 0, "read with meta I in bank 0");
      send(message);
      stream.push_back(message);
    end
    wait_quiet(step);
    $display("%0d reads to bank 0 sent over %0d cycles", stream.size(), stream[$].arrival - stream[0].arrival + 1);
    if (stream[$].arrival - stream[0].arrival + 1 > 168)
      fail($sformatf("%0d reads to bank 0 took %0d cycles, spaced lookups should keep one a cycle", stream.size(), stream[$].arrival - stream[0].arrival + 1));

    begin_step("decode misses and their log");
    reg_write(REG_EXTENT_INDEX, 12);
    reg_write(REG_EXTENT_DATA, 32'h0000_0006);
    program_window(2, window_control(0, 0, 0, 2), 64'h3_0000_0000, 64'h1000_0000, 64'h3_0000_0000);
    reg_check(REG_DECODE_MISS_COUNT, "miss count before");
    void'(send_read(UNMAPPED_BASE + 64'h1234_5640, 0, 0, "MemRd outside every window"));
    void'(send_read(hpa0(1, 2, 3, 4), 0, 3, "MemRd with the wrong ld"));
    void'(send_write(UNMAPPED_BASE + 64'h80, 0, 0, "MemWr outside every window"));
    send(write_message(hpa0(2, 0, 3, 4), 0, 5, 1, "MemWrPtl with the wrong ld"));
    send(inv_message(UNMAPPED_BASE + 64'h100, 2, 0, "MemInv outside every window"));
    send(conflict_message(UNMAPPED_BASE + 64'h140, 0, "BIConflict outside every window"));
    void'(send_read(64'h3_0000_0040, 2, 2, "MemRd to an invalid extent entry"));
    void'(send_read(WINDOW0_BASE - 64, 0, 0, "MemRd just below window 0"));
    void'(send_read(WINDOW0_BASE + 64'h1_0000_0000, 0, 0, "MemRd just above window 0"));
    void'(send_read(hpa1(0, 0, 0, 0) - 512, 0, 1, "MemRd to the other way of window 1"));
    void'(send_read(hpa0(3, 3, 3, 3), 0, 0, "hit between misses"));
    wait_quiet(step);
    reg_check(REG_DECODE_MISS_COUNT, "miss count");
    reg_check(REG_DECODE_MISS_ADDR_LO, "first miss address low");
    reg_check(REG_DECODE_MISS_ADDR_HI, "first miss address high");
    reg_write(REG_DECODE_MISS_COUNT, 32'h5A5A_5A5A);
    reg_check(REG_DECODE_MISS_COUNT, "miss count after clear");
    reg_check(REG_DECODE_MISS_ADDR_LO, "miss log after clear");
    void'(send_read(64'hF_FFFF_FFFF_FFC0, 0, 4, "MemRd at the top of the address space"));
    void'(send_read(UNMAPPED_BASE + 64'h4000, 0, 0, "second miss after clear"));
    wait_quiet(step);
    reg_check(REG_DECODE_MISS_COUNT, "miss count after clear and two misses");
    reg_check(REG_DECODE_MISS_ADDR_LO, "new first miss address low");
    reg_check(REG_DECODE_MISS_ADDR_HI, "new first miss address high");
    check_idle_status(step);
  endtask

  task automatic test_interleave();
    int codes[8] = '{0, 1, 2, 3, 4, 8, 9, 10};
    int ways;
    int position;
    int ig;
    longint base;
    longint hpa;
    longint span;

    begin_step("extent map for the interleave sets");
    program_extents(0, 40);
    for (int round = 0; round < 7; round++) begin
      begin_step($sformatf("interleave round %0d", round));
      // Rotate the ways codes, so that every window decodes 3, 6 and 12 ways in some round
      for (int i = 0; i < 8; i++) begin
        ways = ways_of_code(codes[(i + round) % 8]);
        ig = (round + i) % 7;
        position = $urandom_range(ways - 1);
        base = longint'(16 + i * 8) << 28;
        program_window(i, window_control(codes[(i + round) % 8], ig, position, i % 4), base, 64'h8000_0000, longint'(i * 4) << 30);
      end
      for (int i = 0; i < 8; i++) begin
        ways = ways_of_code(codes[(i + round) % 8]);
        ig = (round + i) % 7;
        base = longint'(16 + i * 8) << 28;
        span = longint'(1) << (8 + ig);
        for (int k = 0; k < 20; k++) begin
          case (k)
            0: hpa = base;
            1: hpa = base + 64'h8000_0000 - 64;
            2: hpa = base - 64;
            3: hpa = base + 64'h8000_0000;
            4, 5, 6, 7: hpa = base + span * longint'(k - 4 + ways * $urandom_range(8)) + 64 * longint'($urandom_range(int'(span / 64) - 1));
            default: hpa = base + ((longint'($urandom) << 6) % 64'h8000_0000);
          endcase
          hpa = hpa & ~longint'(63);
          if (k % 5 == 4) send(write_message(hpa, 0, i % 4, 0, $sformatf("ways %0d ig %0d write", ways, ig)));
          else void'(send_read(hpa, 0, i % 4, $sformatf("ways %0d ig %0d read %0d", ways, ig, k)));
        end
      end
      wait_quiet(step);
      reg_check(REG_DECODE_MISS_COUNT, "interleave misses");
      reg_check(REG_DECODE_MISS_ADDR_LO, "interleave first miss");
      reg_write(REG_DECODE_MISS_COUNT, 0);
    end

    begin_step("extent map in full for wide windows");
    program_extents(40, 984);
    for (int round = 0; round < 4; round++) begin
      begin_step($sformatf("wide windows round %0d", round));
      wide_windows(round, codes);
    end

    begin_step("reverse path with long carries");
    reverse_carries();

    begin_step("disabled windows and overlap priority");
    program_window(0, window_control(5, 0, 0, 0), 64'h1_0000_0000, 64'h1000_0000, 0);
    program_window(1, window_control(0, 7, 0, 0), 64'h1_1000_0000, 64'h1000_0000, 0);
    program_window(2, window_control(2, 2, 4, 0), 64'h1_2000_0000, 64'h1000_0000, 0);
    program_window(3, window_control(0, 0, 0, 0) & ~32'h1, 64'h1_3000_0000, 64'h1000_0000, 0);
    program_window(4, window_control(0, 3, 0, 1), 64'h1_4000_0000, 64'h2000_0000, 64'h1_0000_0000);
    program_window(5, window_control(0, 3, 0, 1), 64'h1_4000_0000, 64'h2000_0000, 64'h2_0000_0000);
    program_window(6, window_control(1, 0, 1, 2), 64'h1_6000_0000, 64'h1000_0000, 64'h3_0000_0000);
    program_window(7, window_control(1, 0, 0, 2), 64'h1_6000_0000, 64'h1000_0000, 64'h4_0000_0000);
    for (int k = 0; k < 8; k++) begin
      void'(send_read(64'h1_0000_0000 + k * 64'h40_0040, 0, 0, "ways code 5"));
      void'(send_read(64'h1_1000_0000 + k * 64'h40_0040, 0, 0, "ig 7"));
      void'(send_read(64'h1_2000_0000 + k * 64'h40_0400, 0, 0, "position above the way count"));
      void'(send_read(64'h1_3000_0000 + k * 64'h40_0040, 0, 0, "window not enabled"));
      void'(send_read(64'h1_4000_0000 + k * 64'h40_0040, 0, 1, "overlap, lower window wins"));
      void'(send_read(64'h1_6000_0000 + k * 64'h40, 0, 2, "two windows share a range by position"));
    end
    wait_quiet(step);
    reg_check(REG_DECODE_MISS_COUNT, "disabled windows");
    for (int i = 0; i < 8; i++) reg_check(REG_WINDOW + 12'(i * 16), "window control read back");
  endtask

  // Place each window in its own eighth of the HPA space with random base,
  // size and DPA base, then decode reads and writes across it and fill one
  // filter set per window to send victims through the reverse path
  task automatic wide_windows(int round, int codes[8]);
    int ways[8];
    int ig[8];
    int position[8];
    longint base[8];
    longint size[8];
    longint dpa_base[8];
    longint span;
    longint dpa;
    longint hpa;
    string label;

    for (int i = 0; i < 8; i++) begin
      ways[i] = ways_of_code(codes[(i + round) % 8]);
      ig[i] = $urandom_range(6);
      position[i] = $urandom_range(ways[i] - 1);
      dpa_base[i] = longint'($urandom_range(4095)) << 28;
      span = (longint'(1) << 40) - dpa_base[i];
      // Make one window per round reach past DPA bit 39, so its top decodes as a miss
      if (i == round) span = span + (longint'($urandom_range(64, 1)) << 28);
      else span = longint'($urandom_range(int'(span >> 28), 1)) << 28;
      size[i] = span * ways[i];
      base[i] = (longint'(i) << 49) + (random_below(((longint'(1) << 49) - size[i]) >> 28) << 28);
      program_window(i, window_control(codes[(i + round) % 8], ig[i], position[i], i % 4), base[i], size[i], dpa_base[i]);
    end

    // decode across the window and just outside it
    for (int i = 0; i < 8; i++) begin
      label = $sformatf("wide window %0d, %0d ways ig %0d", i, ways[i], ig[i]);
      for (int k = 0; k < 24; k++) begin
        case (k)
          0: hpa = base[i];
          1: hpa = base[i] + size[i] - 64;
          2: hpa = base[i] - 64;
          3: hpa = base[i] + size[i];
          4: hpa = window_hpa(base[i], ways[i], ig[i], position[i], dpa_base[i], dpa_base[i] + size[i] / ways[i] - 64);
          default: begin
            if (k % 2 == 0) hpa = base[i] + random_below(size[i]);
            else hpa = window_hpa(base[i], ways[i], ig[i], position[i], dpa_base[i], dpa_base[i] + random_below(size[i] / ways[i]));
          end
        endcase
        if (hpa < 0 || hpa >= (longint'(1) << 52)) hpa = base[i];
        hpa = hpa & ~longint'(63);
        if (k % 3 == 2) send(write_message(hpa, 0, i % 4, 0, {label, " write"}));
        else void'(send_read(hpa, 0, i % 4, {label, " read"}));
      end
    end
    wait_quiet(step);

    // fill a set per window and evict two of its lines
    for (int i = 0; i < 8; i++)
      for (int k = 0; k < 6; k++) begin
        span = size[i] / ways[i];
        if (dpa_base[i] + span > (longint'(1) << 40)) span = (longint'(1) << 40) - dpa_base[i];
        dpa = dpa_base[i] + random_below(span);
        dpa = (dpa & ~longint'(16'hFFFF)) | (longint'(32 + round * 8 + i) << 8) | (longint'(i % 4) << 6);
        hpa = window_hpa(base[i], ways[i], ig[i], position[i], dpa_base[i], dpa);
        void'(send_read(hpa, 2, i % 4, $sformatf("wide window %0d, %0d ways, fill and evict %0d", i, ways[i], k)));
      end
    wait_quiet(step);
    reg_check(REG_DECODE_MISS_COUNT, "wide window misses");
    reg_check(REG_DECODE_MISS_ADDR_LO, "wide window first miss");
    reg_check(REG_DECODE_MISS_ADDR_HI, "wide window first miss, upper bits");
    reg_write(REG_DECODE_MISS_COUNT, 0);
  endtask

  // Send victims whose HPA sum carries through DPA bit 39 into the window
  // base, in windows of 1, 3 and 12 ways with runs of ones in the base
  task automatic reverse_carries();
    int codes[3] = '{0, 8, 10};
    longint bases[3] = '{64'h0000_0FFF_F000_0000, 64'h0007_F7FF_F000_0000, 64'h000A_AFFF_F000_0000};
    int ways;
    longint dpa;
    longint hpa;

    for (int i = 0; i < 3; i++) begin
      ways = ways_of_code(codes[i]);
      program_window(i, window_control(codes[i], i, ways - 1, i), bases[i], (longint'(1) << 40) * ways, 0);
    end
    for (int i = 3; i < 8; i++) program_window(i, 0, 0, 0, 0);
    for (int i = 0; i < 3; i++) begin
      ways = ways_of_code(codes[i]);
      for (int k = 0; k < 16; k++) begin
        dpa = (longint'(1) << 39) | (random_below(longint'(1) << 39) & ~longint'(16'hFFFF)) | (longint'(80 + i) << 8) | (longint'(k % 4) << 6);
        if (k < 4) dpa = dpa | (longint'(24'hFF_FFFF) << 16);
        hpa = window_hpa(bases[i], ways, i, ways - 1, 0, dpa);
        void'(send_read(hpa, 3, i, $sformatf("carry window %0d, %0d ways, line %0d", i, ways, k)));
      end
    end
    wait_quiet(step);
    for (int i = 0; i < 3; i++) begin
      ways = ways_of_code(codes[i]);
      for (int bank = 0; bank < 4; bank++)
        for (int k = 0; k < 2; k++) begin
          dpa = (longint'(1) << 39) | (random_below(longint'(1) << 39) & ~longint'(16'hFFFF)) | (longint'(80 + i) << 8) | (longint'(bank) << 6);
          hpa = window_hpa(bases[i], ways, i, ways - 1, 0, dpa);
          void'(send_read(hpa, 2, i, $sformatf("carry window %0d, %0d ways, evict in bank %0d", i, ways, bank)));
        end
    end
    wait_quiet(step);
    reg_check(REG_DECODE_MISS_COUNT, "carry window misses");
  endtask

  task automatic test_filter();
    longint victim;
    longint hpa;
    hdm_message message;
    longint lines[$];
    longint victims[$];

    begin_step("clean victims and the victim pointer");
    fill_set(1, 1, 5, 0, 2, "fill bank 1 set 5");
    for (int k = 0; k < 6; k++) begin
      void'(send_read(hpa0(1, 1, 5, 10 + k), 3, 0, $sformatf("evict %0d in bank 1", k)));
      wait_quiet(step);
    end
    fill_set(2, 2, 7, 0, 3, "fill bank 2 set 7");
    void'(send_read(hpa0(2, 2, 7, 9), 2, 0, "evict in bank 2, pointer at 0"));
    wait_quiet(step);

    begin_step("lowest invalid way after a removal");
    fill_set(0, 3, 9, 0, 2, "fill bank 3 set 9");
    send(inv_message(hpa0(0, 3, 9, 2), 0, 0, "MemInv I frees way 2"));
    void'(send_write(hpa0(0, 3, 9, 1), 0, 0, "MemWr I frees way 1"));
    wait_quiet(step);
    void'(send_read(hpa0(0, 3, 9, 20), 2, 0, "takes way 1"));
    void'(send_read(hpa0(0, 3, 9, 21), 2, 0, "takes way 2"));
    void'(send_read(hpa0(0, 3, 9, 22), 2, 0, "evicts"));
    send(inv_message(hpa0(0, 3, 9, 23), 3, 0, "MemInv A evicts"));
    wait_quiet(step);

    begin_step("victims owned by ld 1 through the interleaved window");
    for (int w = 0; w < 4; w++) void'(send_read(hpa1(3, 0, 11, w), 2, 1, "fill window 1 set"));
    wait_quiet(step);
    void'(send_read(hpa1(3, 0, 11, 7), 2, 1, "evict an ld 1 line"));
    void'(send_read(hpa1(3, 0, 11, 8), 2, 1, "evict another ld 1 line"));
    wait_quiet(step);

    begin_step("victims with DPA bit 29 set");
    fill_set(1, 2, 40, 8192, 2, "fill bank 2 set 40 above DPA bit 29");
    victim = model.next_victim_hpa(hpa0(1, 2, 40, 8192) - WINDOW0_BASE);
    void'(send_read(hpa0(1, 2, 40, 8192 + 9), 2, 0, "evict a line with DPA bit 29 set"));
    wait_bisnp(victim, step);
    for (int w = 0; w < 4; w++) void'(send_read(hpa1(2, 1, 41, 8192 + w), 2, 1, "fill window 1 set above DPA bit 29"));
    wait_quiet(step);
    void'(send_read(hpa1(2, 1, 41, 8192 + 9), 2, 1, "evict an ld 1 line with DPA bit 29 set"));
    wait_quiet(step);

    begin_step("48 dirty victims back to back (DR-1)");
    for (int set = 0; set < 12; set++) begin
      for (int w = 0; w < 4; w++) begin
        hpa = hpa0(set % 4, set % 4, 100 + set, w);
        void'(send_read(hpa, 3, 0, "fill for dirty victims"));
        host.dirty[hpa >> 6] = random_line();
      end
    end
    wait_quiet(step);
    lines.delete();
    for (int k = 0; k < 48; k++) lines.push_back(hpa0((k % 12) % 4, (k % 12) % 4, 100 + k % 12, 10 + k / 12));
    model.predict_victims(lines, victims);
    for (int k = 0; k < 48; k++) begin
      void'(send_read(lines[k], 2, 0, $sformatf("DR-1 dirty victim %0d", k)));
      if (k % 12 == 5) send(read_message(victims[k], 0, 0, "DR-1 read held behind its dirty victim"));
    end
    wait_quiet(step, 20000);
    if (host.writebacks != 48) fail($sformatf("DR-1: %0d write-backs, expected 48", host.writebacks));
    reg_check(REG_BIRSP_ERROR_COUNT, "DR-1 BIRsp errors");
    check_idle_status(step);

    begin_step("BI_CAP limits pending back-invalidates");
    reg_write(REG_CONTROL, 2);
    reg_check(REG_CONTROL, "BI_CAP 2");
    fill_set(3, 1, 200, 0, 2, "fill bank 1 set 200");
    fill_set(3, 2, 200, 0, 2, "fill bank 2 set 200");
    lines.delete();
    for (int k = 0; k < 4; k++) lines.push_back(hpa0(3, 1 + k / 2, 200, 10 + k));
    model.predict_victims(lines, victims);
    foreach (victims[k]) host.manual[victims[k] >> 6] = 1;
    foreach (lines[k]) void'(send_read(lines[k], 2, 0, $sformatf("BI_CAP evict %0d", k)));
    ticks(200);
    reg_check(REG_STATUS, "two back-invalidates pending at BI_CAP 2");
    message = send_write(hpa0(0, 0, 201, 1), 0, 0, "write while BI_CAP is reached");
    wait_ndr(message, "writes are not held by BI_CAP");
    message = conflict_message(hpa0(0, 1, 201, 1), 0, "BIConflict while BI_CAP is reached");
    send(message);
    wait_ndr(message, "BIConflict is not held by BI_CAP");
    foreach (victims[i]) begin
      wait_bisnp(victims[i], step, 400);
      ticks(30);
      host.answer(victims[i] >> 6, cycle + 1);
    end
    wait_quiet(step);
    reg_write(REG_CONTROL, 0);
    fill_set(3, 3, 201, 0, 2, "fill bank 3 set 201");
    for (int k = 0; k < 3; k++) void'(send_read(hpa0(3, 3, 201, 10 + k), 2, 0, $sformatf("BI_CAP 0 evict %0d", k)));
    wait_quiet(step);
    reg_write(REG_CONTROL, 31);
    reg_write(REG_CONTROL, 16);
    reg_check(REG_CONTROL, "BI_CAP 16");

    begin_step("malformed BIRsp");
    fill_set(2, 0, 210, 0, 2, "fill bank 0 set 210");
    victim = model.next_victim_hpa(hpa0(2, 0, 210, 0) - WINDOW0_BASE);
    host.manual[victim >> 6] = 1;
    void'(send_read(hpa0(2, 0, 210, 9), 2, 0, "evict for BIRsp errors"));
    wait_bisnp(victim, step);
    link.push_birsp(birsp_word(0, 12'hFFF, 0), cycle + 1);
    link.push_birsp(birsp_word(0, int'(host.bisnp_answer[victim >> 6][15:4]), 7), cycle + 2);
    message = read_message(victim, 0, 0, "read held while the BIRsp is wrong");
    send(message);
    ticks(100);
    link.push_birsp(birsp_word(5, int'(host.bisnp_answer[victim >> 6][15:4]), 0), cycle + 1);
    host.manual.delete(victim >> 6);
    wait_quiet(step);
    reg_check(REG_BIRSP_ERROR_COUNT, "three malformed BIRsp");
    reg_write(REG_BIRSP_ERROR_COUNT, 1);
    reg_check(REG_BIRSP_ERROR_COUNT, "BIRsp errors cleared");
    check_idle_status(step);
  endtask

  task automatic test_conflict();
    longint victim;
    hdm_message read;
    hdm_message conflict;
    hdm_message write;
    hdm_message reads[$];
    int ack_cycle;

    begin_step("BIConflict after the BISnp, read held on the line (DR-2)");
    fill_set(1, 2, 40, 0, 2, "fill bank 2 set 40");
    victim = model.next_victim_hpa(hpa0(1, 2, 40, 0) - WINDOW0_BASE);
    host.manual[victim >> 6] = 1;
    void'(send_read(hpa0(1, 2, 40, 4), 2, 0, "DR-2 evicting read"));
    wait_bisnp(victim, step);
    read = read_message(victim, 2, 0, "DR-2 host read after the BISnp");
    send(read);
    conflict = conflict_message(victim, 0, "DR-2 BIConflict, early order");
    send(conflict, cycle + 3);
    wait_ndr(conflict, "DR-2 BIConflictAck must not wait for the held read", 600);
    ticks(10);
    host.answer(victim >> 6, cycle + 1);
    wait_quiet(step);

    begin_step("BIConflict after the host's read was sent (DR-2, DR-3)");
    fill_set(2, 3, 41, 0, 2, "fill bank 3 set 41");
    victim = model.next_victim_hpa(hpa0(2, 3, 41, 0) - WINDOW0_BASE);
    host.manual[victim >> 6] = 1;
    read = read_message(victim, 3, 0, "DR-2 host read before the BISnp");
    subchannel[2].extra_latency[read.tag()] = 160;
    send(read);
    wait_issued(read);
    void'(send_read(hpa0(2, 3, 41, 4), 2, 0, "DR-2 evicting read, late order"));
    wait_bisnp(victim, step);
    conflict = conflict_message(victim, 0, "DR-2 BIConflict, late order");
    send(conflict);
    wait_ndr(conflict, "DR-2 late BIConflictAck", 800);
    if (!host.read_done_cycle.exists(read.tag()) || host.read_done_cycle[read.tag()] >= host.ndr_cycle[conflict.tag()])
      fail("DR-3: BIConflictAck overtook the read sent before it");
    host.answer(victim >> 6, cycle + 1);
    wait_quiet(step);

    begin_step("read completion delayed past a BIConflict at full read rate (DR-3)");
    reads.delete();
    for (int k = 0; k < 72; k++) begin
      read = read_message(hpa0(1, k % 4, 50 + k / 4, 3), 0, 0, $sformatf("DR-3 stream read %0d", k));
      if (k == 10) begin
        subchannel[1].extra_latency[read.tag()] = 220;
        victim = hpa0(1, k % 4, 50 + k / 4, 3);
      end
      send(read);
      reads.push_back(read);
      if (k == 30) begin
        conflict = conflict_message(victim, 0, "DR-3 BIConflict among full-rate reads");
        send(conflict);
      end
    end
    wait_ndr(conflict, "DR-3 BIConflictAck", 1200);
    if (!host.read_done_cycle.exists(reads[10].tag()) || host.read_done_cycle[reads[10].tag()] >= host.ndr_cycle[conflict.tag()])
      fail("DR-3: BIConflictAck overtook the delayed read");
    if (reads[71].arrival - reads[0].arrival > 80) fail($sformatf("DR-3: 73 messages took %0d cycles", reads[71].arrival - reads[0].arrival));
    wait_quiet(step);

    begin_step("two BIConflicts on one subchannel while the first drains");
    reads.delete();
    for (int k = 0; k < 12; k++) begin
      read = read_message(hpa0(3, k % 4, 80 + k, 1), 0, 0, $sformatf("epoch A read %0d", k));
      subchannel[3].extra_latency[read.tag()] = 300;
      send(read);
    end
    send(conflict_message(hpa0(3, 0, 80, 1), 0, "first BIConflict"));
    for (int k = 0; k < 12; k++) begin
      read = read_message(hpa0(3, k % 4, 100 + k, 1), 0, 0, $sformatf("epoch B read %0d", k));
      subchannel[3].extra_latency[read.tag()] = 200;
      send(read);
    end
    conflict = conflict_message(hpa0(3, 1, 100, 1), 0, "second BIConflict while the first drains");
    send(conflict);
    for (int k = 0; k < 12; k++) send(read_message(hpa0(3, k % 4, 120 + k, 1), 0, 0, $sformatf("read after both %0d", k)));
    wait_quiet(step);
    for (int k = 0; k < 8; k++) send(read_message(hpa0(3, k % 4, 140 + k, 1), 0, 0, $sformatf("read after the drain %0d", k)));
    wait_quiet(step);

    // Fill the four tracker slots with BIConflicts against slow reads, so
    // that the last two wait in the Req receive queue
    begin_step("BIConflicts queued while the tracker is full");
    for (int k = 0; k < 8; k++) begin
      read = read_message(hpa0(2, k % 4, 180 + k, 1), 0, 0, $sformatf("slow read %0d before the BIConflicts", k));
      subchannel[2].extra_latency[read.tag()] = 250;
      send(read);
    end
    for (int k = 0; k < 6; k++) begin
      conflict = conflict_message(hpa0(2, k % 4, 190 + k, 1), 0, $sformatf("BIConflict %0d against slow reads", k));
      send(conflict);
      if (k % 2 == 1) send(read_message(hpa0(2, k % 4, 200 + k, 1), 0, 0, $sformatf("read between BIConflicts %0d", k)));
    end
    wait_quiet(step);

    begin_step("BIConflict waits for the Cmp of a write in flight");
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 150;
    write = send_write(hpa0(0, 2, 160, 1), 2, 0, "write in flight before the BIConflict");
    wait_issued(write);
    conflict = conflict_message(hpa0(0, 2, 160, 1), 0, "BIConflict on a line with a write in flight");
    send(conflict);
    write = send_write(hpa0(0, 2, 160, 1), 0, 0, "write after the BIConflict");
    wait_quiet(step);
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 30;

    // Back up the Req queue behind allocating reads to one bank of mem0,
    // then send two BIConflicts on mem1 and reads behind them. Each
    // BIConflict switches the mem1 epoch at once, so the second one must
    // pass the waiting reads to put the later reads in the epoch it starts.
    begin_step("two BIConflicts in a row pass a queue of waiting reads");
    for (int k = 0; k < 6; k++) send(read_message(hpa0(0, 0, 90 + k, 2), 2, 0, $sformatf("allocating read %0d in bank 0", k)));
    send(conflict_message(hpa0(1, 1, 96, 2), 0, "first of two BIConflicts on mem1"));
    conflict = conflict_message(hpa0(1, 2, 97, 2), 0, "second of two BIConflicts on mem1");
    send(conflict);
    reads.delete();
    for (int k = 0; k < 4; k++) begin
      read = read_message(hpa0(1, k, 98 + k, 2), 0, 0, $sformatf("mem1 read %0d after the two BIConflicts", k));
      send(read);
      reads.push_back(read);
    end
    wait_quiet(step);
    foreach (reads[k])
      if (model.by_tag[reads[k].tag()].epoch < 0) fail($sformatf("%s: the model left its epoch open", reads[k].label));

    begin_step("BIConflict with nothing in flight");
    conflict = conflict_message(hpa0(2, 1, 170, 1), 0, "idle BIConflict");
    send(conflict);
    wait_quiet(step);
    if (host.ndr_cycle[conflict.tag()] - conflict.arrival > 40) fail("idle BIConflictAck took more than 40 cycles");
    check_idle_status(step);
  endtask

  task automatic test_ordering();
    int chain_slow[8] = '{0, 8, 10, 18, 4, 2, 12, 6};
    int chain_fast[8] = '{4, 4, 6, 4, 20, 14, 12, 10};
    hdm_message message;
    hdm_message first;
    hdm_message second;
    hdm_message write;
    longint hpa;
    longint victim;
    string pair;
    int line;

    begin_step("same line at gaps of 0 to 3 cycles (DR-6)");
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 40;
    line = 0;
    for (int kind = 0; kind < 5; kind++)
      for (int gap = 0; gap < 4; gap++) begin
        hpa = hpa0(gap, line % 4, 20 + line / 4, 2);
        line++;
        case (kind)
          0: begin pair = "write->read"; first = write_message(hpa, 0, 0, 0, ""); second = read_message(hpa, 2, 0, ""); end
          1: begin pair = "read->write"; first = read_message(hpa, 2, 0, ""); second = write_message(hpa, 0, 0, 0, ""); end
          2: begin pair = "write->write"; first = write_message(hpa, 2, 0, 0, ""); second = write_message(hpa, 0, 0, 1, ""); end
          3: begin pair = "write->MemInv"; first = write_message(hpa, 0, 0, 1, ""); second = inv_message(hpa, 3, 0, ""); end
          default: begin pair = "MemInv->write"; first = inv_message(hpa, 2, 0, ""); second = write_message(hpa, 0, 0, 0, ""); end
        endcase
        first.label = $sformatf("DR-6 %s gap %0d first", pair, gap);
        second.label = $sformatf("DR-6 %s gap %0d second", pair, gap);
        send(first, cycle + 4);
        send(second, cycle + 5 + gap);
        wait_quiet(step);
        if (second.arrival - first.arrival != gap + 1)
          fail($sformatf("DR-6 %s: sent %0d cycles apart, wanted %0d", pair, second.arrival - first.arrival, gap + 1));
      end
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 30;

    begin_step("requests one and two cycles behind an eviction");
    for (int behind = 1; behind <= 2; behind++)
      for (int kind = 0; kind < 3; kind++) begin
        fill_set(behind, kind, 60 + behind, 0, 2, "fill for eviction");
        victim = model.next_victim_hpa(hpa0(behind, kind, 60 + behind, 0) - WINDOW0_BASE);
        host.birsp_delay = 80;
        first = read_message(hpa0(behind, kind, 60 + behind, 9), 2, 0, "evicting read");
        case (kind)
          0: second = read_message(victim, 2, 0, $sformatf("MemRd %0d cycles behind the eviction", behind));
          1: second = inv_message(victim, 0, 0, $sformatf("MemInv %0d cycles behind the eviction", behind));
          default: second = write_message(victim, 0, 0, 0, $sformatf("MemWr %0d cycles behind the eviction", behind));
        endcase
        send(first, cycle + 4);
        send(second, cycle + 4 + behind);
        if (kind == 2) host.manual[victim >> 6] = 1;
        if (kind == 2) begin
          wait_ndr(second, "a write behind an eviction must not wait for the BIRsp", 1000);
          host.answer(victim >> 6, cycle + 1);
        end
        wait_quiet(step);
        host.birsp_delay = 20;
      end

    begin_step("held write and held read behind a pending back-invalidate");
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 120;
    fill_set(2, 1, 70, 0, 2, "fill bank 1 set 70");
    victim = model.next_victim_hpa(hpa0(2, 1, 70, 0) - WINDOW0_BASE);
    host.manual[victim >> 6] = 1;
    write = send_write(victim, 2, 0, "write in flight to the victim line");
    wait_issued(write);
    void'(send_read(hpa0(2, 1, 70, 9), 2, 0, "evicting read"));
    wait_bisnp(victim, step);
    first = send_read(victim, 2, 0, "read held behind the BISnp and the write");
    second = send_write(victim, 0, 0, "write held behind the write only");
    wait_ndr(second, "the held write must not wait behind the held read", 1500);
    host.answer(victim >> 6, cycle + 1);
    wait_quiet(step);

    begin_step("BISnp waits for a held write to the victim line");
    fill_set(3, 2, 72, 0, 2, "fill bank 2 set 72");
    victim = model.next_victim_hpa(hpa0(3, 2, 72, 0) - WINDOW0_BASE);
    write = send_write(victim, 2, 0, "slow write to the victim line");
    wait_issued(write);
    second = send_write(victim, 0, 0, "write held behind it");
    ticks(2);
    void'(send_read(hpa0(3, 2, 72, 9), 2, 0, "evicting read while a write is held"));
    ticks(20);
    void'(send_write(victim, 2, 0, "write held after the eviction, while the BISnp waits"));
    wait_quiet(step);
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 30;

    begin_step("many requests to one line in arrival order");
    hpa = hpa0(1, 3, 90, 5);
    for (int k = 0; k < 12; k++) begin
      case (k % 4)
        0: send(write_message(hpa, 0, 0, k % 8 == 4, $sformatf("chain write %0d", k)));
        1: send(read_message(hpa, 0, 0, $sformatf("chain read %0d", k)));
        2: send(write_message(hpa, 0, 0, 1, $sformatf("chain partial write %0d", k)));
        default: send(inv_message(hpa, 0, 0, $sformatf("chain MemInv %0d", k)));
      endcase
    end
    wait_quiet(step);
    check_idle_status(step);

    // Slow fillers keep the low entries busy and fast ones free a band of
    // entries in the middle, so that the second part of each chain is given
    // lower entries than the first part.
    begin_step("held chains over many table entries");
    subchannel[0].write_latency = 300;
    subchannel[2].write_latency = 40;
    subchannel[3].write_latency = 500;
    foreach (chain_slow[round]) begin
      hpa = hpa0(0, round % 4, 170 + round, 1);

      // occupy the table below the chain
      for (int k = 0; k < chain_slow[round]; k++)
        send(write_message(hpa0(3, k % 4, 150 + round, 10 + k), 0, 0, 0, $sformatf("chain round %0d slow filler %0d", round, k)));
      for (int k = 0; k < chain_fast[round]; k++)
        send(write_message(hpa0(2, k % 4, 160 + round, 10 + k), 0, 0, 0, $sformatf("chain round %0d fast filler %0d", round, k)));
      write = send_write(hpa, 0, 0, $sformatf("chain round %0d slow write", round));
      wait_issued(write);

      // hold the first part behind the slow write
      send_chain(hpa, round % 2 ? "RWRRW" : "RWRWR", $sformatf("chain round %0d first part", round));
      ticks(120);

      // hold the second part in the entries that the fast fillers freed
      send_chain(hpa, "RRWIRWWR", $sformatf("chain round %0d second part", round));
      wait_quiet(step);
    end
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 30;
    check_idle_status(step);

    // Put the second of two held messages in each entry in turn, below the
    // first. Slow fillers take the entries under it, and a fast filler holds
    // it until the first message has been given the entry above.
    begin_step("second held message in a lower entry than the first");
    subchannel[0].write_latency = 150;
    subchannel[2].write_latency = 10;
    subchannel[3].write_latency = 250;
    for (int entry = 0; entry < MT_DEPTH - 1; entry++) begin
      hdm_message fast;
      hpa = hpa0(0, entry % 4, 180 + entry, 3);
      write = write_message(hpa, 0, 0, 0, $sformatf("slow write ahead of two held messages, entry %0d", entry));
      fast = write_message(hpa0(2, entry % 4, 220 + entry, 1), 0, 0, 0, $sformatf("fast filler in entry %0d", entry));
      if (entry == 0) send(fast);
      send(write);
      for (int k = 1; k < entry; k++)
        send(write_message(hpa0(3, k % 4, 180 + entry, 10 + k), 0, 0, 0, "slow filler"));
      if (entry > 0) send(fast);
      if (entry % 2 == 0) begin
        first = read_message(hpa, 0, 0, "first held read");
        second = read_message(hpa, 2, 0, $sformatf("second held read in entry %0d", entry));
      end else begin
        first = write_message(hpa, 0, 0, 1, "first held write");
        second = write_message(hpa, 0, 0, 0, $sformatf("second held write in entry %0d", entry));
      end
      send(first);
      wait_issued(write);
      ticks(50);
      send(second);
      wait_quiet(step);
    end
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 30;

    // The table offers the lowest free entry a cycle ahead, so a fast write
    // that completes before the first held message arrives leaves its entry
    // as the next offer. The second held message then takes that entry,
    // below the first, and both wait for the same slow write.
    begin_step("held pairs with the second in an entry below the first");
    subchannel[0].write_latency = 300;
    subchannel[2].write_latency = 10;
    for (int round = 0; round < 8; round++) begin
      hdm_message fast;
      string kinds;
      kinds = round % 4 == 0 ? "RR" : round % 4 == 1 ? "WW" : round % 4 == 2 ? "RW" : "WR";
      hpa = hpa0(0, round % 4, 200 + round, 4);
      write = send_write(hpa, 0, 0, $sformatf("slow write ahead of held pair %s", kinds));
      wait_sent(write);
      fast = send_write(hpa0(2, round % 4, 210 + round, 4), 0, 0, "fast write that frees its entry");
      wait_ndr(fast, step);
      ticks(8);
      for (int k = 0; k < 2; k++) begin
        if (kinds[k] == "R") message = read_message(hpa, 0, 0, $sformatf("held read %0d of pair %s", k, kinds));
        else message = write_message(hpa, 0, 0, k, $sformatf("held write %0d of pair %s", k, kinds));
        send(message);
        wait_sent(message);
        ticks(10);
      end
      wait_quiet(step);
    end
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 30;

    // Place two held messages of one line in chosen entries, the second
    // below the first, with the write that blocks them in a third entry
    begin_step("held pairs in chosen table entries");
    held_pair_in_entries(30, 24, "WW", 0);
    held_pair_in_entries(29, 24, "RR", 1);
    held_pair_in_entries(12, 8, "WR", 2);
    held_pair_in_entries(30, 28, "WR", 3);
    held_pair_in_entries(31, 28, "RW", 4);
    check_idle_status(step);

    // Replay messages of ld 3 from every entry, first held writes above the
    // writes in flight and then a second wave below them. Meta A on the
    // writes puts both meta bits in their Cmp.
    begin_step("held messages of ld 3 replayed from every table entry");
    program_extents(8, 4);
    program_window(2, window_control(0, 0, 0, 3), LD3_BASE, 64'h1_0000_0000, LD3_DPA);
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 150;
    for (int k = 0; k < 16; k++)
      send(write_message(hpa_ld3(k % 4, k % 4, 20 + k / 4, 1), 3, 3, 0, $sformatf("ld 3 write in flight %0d", k)));
    for (int k = 0; k < 16; k++)
      send(write_message(hpa_ld3(k % 4, k % 4, 20 + k / 4, 1), 3, 3, k % 2, $sformatf("ld 3 held write %0d", k)));
    for (int k = 0; k < 16; k++) begin
      if (k % 4 == 3) send(read_message(hpa_ld3(k % 4, k % 4, 20 + k / 4, 1), 2, 3, $sformatf("ld 3 held read %0d", k)));
      else send(write_message(hpa_ld3(k % 4, k % 4, 20 + k / 4, 1), k % 2 ? 3 : 0, 3, 0, $sformatf("ld 3 second held write %0d", k)));
    end
    for (int k = 0; k < 8; k++)
      send(inv_message(hpa_ld3(k % 4, (k + 1) % 4, 30, 1), 3, 3, $sformatf("ld 3 MemInv %0d", k)));
    wait_quiet(step);
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 30;
    check_idle_status(step);
  endtask

  // Fill the table with writes whose completions the subchannels keep
  // back, so that each entry is freed when the test chooses. The entry of a
  // write is its wtag.
  task automatic held_pair_in_entries(int upper, int lower, string kinds, int round);
    hdm_message fillers[$];
    hdm_message message;
    int entry[$];
    int blocker;
    longint hpa;

    // occupy every entry
    for (int n = 0; n < 4; n++) subchannel[n].hold_writes = 1;
    for (int k = 0; k < MT_DEPTH; k++) begin
      message = write_message(hpa0(k % 4, (k / 4) % 4, 230 + round, 40 + k), 0, 0, 0, $sformatf("pair %0d filler %0d", round, k));
      send(message);
      fillers.push_back(message);
    end
    foreach (fillers[k]) wait_issued(fillers[k]);
    foreach (fillers[k]) entry.push_back(model.by_tag[fillers[k].tag()].wtag);
    blocker = -1;
    foreach (fillers[k])
      if (blocker < 0 && entry[k] != upper && entry[k] != lower) blocker = k;

    // free the upper entry, which goes on offer, then the lower one
    foreach (fillers[k])
      if (entry[k] == upper) begin
        subchannel[k % 4].release_write(upper, cycle);
        wait_ndr(fillers[k], step);
      end
    ticks(4);
    foreach (fillers[k])
      if (entry[k] == lower) begin
        subchannel[k % 4].release_write(lower, cycle);
        wait_ndr(fillers[k], step);
      end
    ticks(4);

    // hold two messages behind the blocking write
    hpa = fillers[blocker].hpa();
    for (int k = 0; k < 2; k++) begin
      if (kinds[k] == "R") message = read_message(hpa, 0, 0, $sformatf("pair %0d held read %0d for entry %0d", round, k, k == 0 ? upper : lower));
      else message = write_message(hpa, 0, 0, k, $sformatf("pair %0d held write %0d for entry %0d", round, k, k == 0 ? upper : lower));
      send(message);
      wait_sent(message);
      ticks(10);
    end

    // let everything complete
    for (int n = 0; n < 4; n++) begin
      subchannel[n].hold_writes = 0;
      subchannel[n].release_all(cycle);
    end
    wait_quiet(step);
  endtask

  // Send messages to one line two cycles apart, in the order given (R MemRd, W MemWr, I MemInv)
  task automatic send_chain(longint hpa, string kinds, string label);
    hdm_message message;
    for (int k = 0; k < kinds.len(); k++) begin
      case (kinds[k])
        "R": message = read_message(hpa, 0, 0, $sformatf("%s read %0d", label, k));
        "W": message = write_message(hpa, 0, 0, k % 2, $sformatf("%s write %0d", label, k));
        default: message = inv_message(hpa, 0, 0, $sformatf("%s MemInv %0d", label, k));
      endcase
      send(message, cycle + 2 + 2 * k);
    end
    wait_sent(message);
  endtask

  task automatic test_backpressure();
    hdm_message message;
    hdm_message conflict;
    longint victim;
    longint lines[$];
    longint victims[$];
    longint hpa;
    hdm_message stream[$];
    bit [31:0] status;
    int held_reads;
    int gap;

    begin_step("S2M credits at zero");
    fill_set(0, 1, 60, 0, 2, "fill before evictions with BISnp credits at zero");
    s2m_withhold = 1;
    for (int k = 0; k < 12; k++) void'(send_read(hpa0(0, 1, 60, 10 + k), 2, 0, "eviction with BISnp credits at zero"));
    ticks(100);
    for (int k = 0; k < 40; k++) begin
      void'(send_write(hpa0(k % 4, k % 4, 10 + k / 4, 1), 0, 0, "write with NDR credits at zero"));
      send(inv_message(hpa0(k % 4, (k + 1) % 4, 30 + k / 4, 1), 2, 0, "MemInv with NDR credits at zero"));
    end
    ticks(400);
    if (ndr_credits != 0 || bisnp_credits != 0) fail($sformatf("block left %0d NDR and %0d BISnp credits unused", ndr_credits, bisnp_credits));
    s2m_withhold = 0;
    for (int i = 0; i < ndr_withheld; i++) ndr_grants.push_back(cycle + 1 + i);
    for (int i = 0; i < bisnp_withheld; i++) bisnp_grants.push_back(cycle + 1 + i);
    ndr_withheld = 0;
    bisnp_withheld = 0;
    wait_quiet(step);

    begin_step("S2M credits granted 16, 20 and 32 at once after a core reset");
    s2m_credit_burst(16);
    s2m_credit_burst(20);
    s2m_credit_burst(32);

    // start the later steps from a core reset with the default windows
    core_reset(20);
    wait_core_ready("after the S2M credit bursts");
    program_default_windows();

    // Hold MemInv messages behind a BISnp, fill the NDR queue with the
    // credits held back, then release them with the BIRsp
    begin_step("held MemInv replays wait for room in the NDR queue");
    fill_set(1, 2, 90, 0, 2, "fill bank 2 set 90");
    victim = model.next_victim_hpa(hpa0(1, 2, 90, 0) - WINDOW0_BASE);
    host.manual[victim >> 6] = 1;
    void'(send_read(hpa0(1, 2, 90, 9), 2, 0, "evict for held MemInv"));
    wait_bisnp(victim, step);
    for (int k = 0; k < 6; k++) send(inv_message(victim, k % 2 ? 0 : 2, 0, $sformatf("MemInv %0d held behind the BISnp", k)));
    ticks(60);
    s2m_withhold = 1;
    for (int k = 0; k < 24; k++) send(inv_message(hpa0(k % 4, k % 4, 100 + k / 4, 7), 0, 0, "MemInv that fills the NDR queue"));
    ticks(200);
    host.answer(victim >> 6, cycle + 1);
    ticks(200);
    s2m_withhold = 0;
    for (int i = 0; i < ndr_withheld; i++) ndr_grants.push_back(cycle + 1 + i);
    for (int i = 0; i < bisnp_withheld; i++) bisnp_grants.push_back(cycle + 1 + i);
    ndr_withheld = 0;
    bisnp_withheld = 0;
    wait_quiet(step);

    begin_step("ready held low");
    for (int n = 0; n < 4; n++) subchannel[n].hold_ready_low = 1;
    wd_hold_low = 1;
    for (int k = 0; k < 60; k++) begin
      hpa = hpa0(k % 4, (k / 4) % 4, 70 + k / 16, 1);
      if (k % 3 == 0) void'(send_write(hpa, 0, 0, "write with ready low"));
      else void'(send_read(hpa, 0, 0, "read with ready low"));
    end
    ticks(300);
    for (int n = 0; n < 4; n++) subchannel[n].hold_ready_low = 0;
    ticks(100);
    wd_hold_low = 0;
    wait_quiet(step);

    // Admit requests one, two and three cycles apart into one stalled
    // subchannel, so that the queue fills with every mix of messages in
    // the two stages ahead of its admission check
    begin_step("requests at gaps of 1 to 3 cycles into a stalled subchannel");
    for (int gap = 1; gap <= 3; gap++) begin
      subchannel[2].hold_ready_low = 1;
      for (int k = 0; k < 14; k++) begin
        hpa = hpa0(2, k % 4, 40 + gap, 20 + k);
        if (k % 4 == 3) message = write_message(hpa, 0, 0, 0, $sformatf("write %0d at gap %0d into stalled mem2", k, gap));
        else message = read_message(hpa, 0, 0, $sformatf("read %0d at gap %0d into stalled mem2", k, gap));
        send(message, cycle + 4 + gap * k);
      end
      ticks(200);
      subchannel[2].hold_ready_low = 0;
      wait_quiet(step);
    end

    // Hold writes behind a slow write, fill the write-data queue with the
    // port stalled, then let the slow write complete so that the held
    // writes come up for replay with no room for their data
    begin_step("held writes replay while the write-data queue is full");
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 150;
    hpa = hpa0(1, 2, 44, 3);
    message = send_write(hpa, 0, 0, "slow write ahead of held writes");
    wait_issued(message);
    ticks(20);
    wd_hold_low = 1;
    for (int k = 0; k < 3; k++) send(write_message(hpa, 0, 0, k % 2, $sformatf("write %0d held while mem_wd stalls", k)));
    ticks(10);
    for (int k = 0; k < 16; k++) void'(send_write(hpa0(k % 4, (k + 1) % 4, 45 + k / 4, 3), 0, 0, "write that fills the write-data queue"));
    ticks(400);
    wd_hold_low = 0;
    wait_quiet(step);
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 30;

    // Leave one free slot in the stalled mem3 queue. Reads to the other
    // subchannels are then admitted one at a time. Each is written into its
    // queue at the fifth edge after its admission, and the room is
    // registered a cycle ahead, so they leave one every six cycles.
    begin_step("reads beside a stalled queue with one free slot");
    subchannel[3].hold_ready_low = 1;
    for (int k = 0; k < 8; k++) void'(send_read(hpa0(3, k % 4, 46, 30 + k), 0, 0, $sformatf("read %0d left in stalled mem3", k)));
    ticks(60);
    stream.delete();
    for (int k = 0; k < 30; k++) begin
      message = read_message(hpa0(k % 3, k % 4, 47, 30 + k), 0, 0, $sformatf("read %0d beside the stalled queue", k));
      send(message);
      stream.push_back(message);
    end
    wait_issued(stream[$]);
    gap = model.by_tag[stream[$].tag()].issued.cycle - model.by_tag[stream[0].tag()].issued.cycle;
    $display("30 reads beside the stalled queue issued over %0d cycles", gap);
    if (gap > 6 * 29) fail($sformatf("30 reads beside a queue with one free slot took %0d cycles, not %0d", gap, 6 * 29));
    subchannel[3].hold_ready_low = 0;
    wait_quiet(step);

    begin_step("random ready stalls");
    model.strict_bisnp_order = 0;
    for (int n = 0; n < 4; n++) subchannel[n].stall_percent = 40;
    wd_stall_percent = 40;
    for (int k = 0; k < 300; k++) begin
      hpa = hpa0($urandom_range(3), k % 4, 80 + $urandom_range(31), 10 + k);
      case ($urandom_range(3))
        0: void'(send_write(hpa, 0, 0, "write with stalls"));
        1: send(write_message(hpa, 0, 0, 1, "partial write with stalls"));
        default: void'(send_read(hpa, 0, 0, "read with stalls"));
      endcase
    end
    wait_quiet(step, 12000);
    for (int n = 0; n < 4; n++) subchannel[n].stall_percent = 0;
    wd_stall_percent = 0;
    model.strict_bisnp_order = 1;

    begin_step("full table of writes");
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 400;
    for (int k = 0; k < 120; k++) void'(send_write(hpa0(k % 4, (k / 4) % 4, 120 + k / 16, 1), 0, 0, $sformatf("table fill write %0d", k)));
    ticks(300);
    reg_read(REG_STATUS, status);
    if (status[21:16] > MT_DEPTH || status[21:16] < MT_DEPTH - 8)
      fail($sformatf("STATUS shows %0d entries in use with the table full", status[21:16]));
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 30;
    wait_quiet(step, 12000);

    begin_step("table full of back-invalidates and held reads, BIConflict passes (DR-4)");
    for (int set = 0; set < 16; set++) fill_set(set % 4, set % 4, 160 + set, 0, 2, "fill for DR-4");
    lines.delete();
    for (int set = 0; set < 16; set++) lines.push_back(hpa0(set % 4, set % 4, 160 + set, 9));
    model.predict_victims(lines, victims);
    foreach (victims[i]) host.manual[victims[i] >> 6] = 1;
    foreach (lines[i]) void'(send_read(lines[i], 2, 0, $sformatf("DR-4 evicting read %0d", i)));
    foreach (victims[i]) wait_bisnp(victims[i], step);

    // Add held reads until the block stops returning Req credits, and keep three for the BIConflict
    held_reads = 0;
    for (int k = 0; k < 48; k++) begin
      int start;
      start = cycle;
      while (link.req_credits < 4 && cycle - start < 60) @(posedge clk_core);
      if (link.req_credits < 4) break;
      message = read_message(victims[k % 16], 0, 0, $sformatf("DR-4 held read %0d", k));
      send(message);
      wait_sent(message);
      held_reads++;
    end
    for (int k = 0; k < 4; k++) void'(send_write(hpa0(k % 4, (k + 1) % 4, 200 + k, 1), 0, 0, "DR-4 write with the table full"));
    ticks(150);
    $display("DR-4: %0d held reads sent, the link keeps %0d Req credits", held_reads, link.req_credits);
    reg_read(REG_STATUS, status);
    $display("DR-4: %0d back-invalidates pending, %0d table entries in use", status[12:8], status[21:16]);
    if (status[12:8] != 16 || status[21:16] <= 16 || status[21:16] > MT_DEPTH)
      fail($sformatf("DR-4: STATUS shows %0d pending back-invalidates and %0d entries in use", status[12:8], status[21:16]));
    conflict = conflict_message(victims[3], 0, "DR-4 BIConflict past the blocked head");
    send(conflict);
    wait_ndr(conflict, "DR-4 BIConflict with the table full", 400);
    foreach (victims[i]) host.answer(victims[i] >> 6, cycle + 1 + i);
    for (int k = 0; k < 120; k++) begin
      hpa = hpa0(k % 4, k % 4, 210 + k / 8, 1);
      if (k % 2 == 0) void'(send_write(hpa, 0, 0, "DR-4 write while replays run"));
      else void'(send_read(hpa, 0, 0, "DR-4 read while replays run"));
    end
    wait_quiet(step, 15000);

    begin_step("link stopped with messages in flight, registers while idle (DR-9)");
    for (int k = 0; k < 6; k++) begin
      void'(send_read(hpa0(k % 4, k % 4, 240, 1), 2, 0, "DR-9 read before the link stops"));
      void'(send_write(hpa0(k % 4, k % 4, 241, 1), 0, 0, "DR-9 write before the link stops"));
    end
    message = send_read(hpa0(1, 1, 242, 1), 2, 0, "DR-9 last read");
    wait_sent(message);
    link.stopped = 1;
    wait_quiet(step);
    reg_check(REG_ID, "DR-9 ID while idle");
    check_idle_status("DR-9 STATUS while idle");
    reg_write(REG_WINDOW + 12'h54, 32'h00AB_CDEF);
    reg_check(REG_WINDOW + 12'h54, "DR-9 register write while idle");
    reg_check(REG_DECODE_MISS_COUNT, "DR-9 counter while idle");
    link.stopped = 0;
    message = send_read(hpa0(2, 2, 243, 1), 2, 0, "DR-9 read after the idle period");
    wait_quiet(step);

    // Send single writes with the block idle in between, so that the
    // ingress gate has closed each time the next write arrives
    begin_step("single writes after idle periods");
    for (int k = 0; k < 12; k++) begin
      void'(send_write(hpa0(k % 4, k % 4, 244, 1 + k), 0, 0, $sformatf("write %0d after an idle period", k)));
      wait_quiet(step);
      ticks(40);
    end
    message = send_read(hpa0(3, 3, 244, 20), 2, 0, "read after the idle writes");
    wait_quiet(step);
  endtask

  // Grant a burst of S2M credits and return none of them. The block must
  // then send one Cmp and one BISnpInv for each credit.
  task automatic s2m_credit_burst(int credits);
    string where;
    int start;
    where = $sformatf("%0d S2M credits at once", credits);

    // reset, then program window 0 and fill one set for each victim
    core_reset(20);
    wait_core_ready(where, 0);
    s2m_withhold = 1;
    program_window(0, window_control(0, 0, 0, 0), WINDOW0_BASE, 64'h1_0000_0000, 0);
    for (int k = 0; k < credits; k++)
      for (int w = 0; w < 4; w++) void'(send_read(hpa0(k % 4, k % 4, 20 + k, w), 2, 0, "fill before the credit burst"));
    wait_quiet(where);

    // grant every credit in consecutive cycles
    for (int i = 0; i < credits; i++) begin
      ndr_grants.push_back(cycle + 1 + i);
      bisnp_grants.push_back(cycle + 1 + i);
    end
    ticks(credits + 4);

    // send a MemInv and an evicting read for each credit
    for (int k = 0; k < credits; k++) begin
      send(inv_message(hpa0(k % 4, (k + 1) % 4, 120 + k, 1), 0, 0, $sformatf("MemInv %0d after %s", k, where)));
      void'(send_read(hpa0(k % 4, k % 4, 20 + k, 8), 2, 0, $sformatf("evicting read %0d after %s", k, where)));
    end

    // wait for every Cmp and BISnpInv, with a limit in case the block stops
    start = cycle;
    while ((host.ndr_cycle.size() < credits || host.bisnp_count < credits) && cycle - start < 2000) @(posedge clk_core);
    $display("%s: %0d Cmp and %0d BISnpInv sent", where, host.ndr_cycle.size(), host.bisnp_count);
    if (host.ndr_cycle.size() < credits || host.bisnp_count < credits) begin
      fail($sformatf("%s: %0d of %0d Cmp and %0d of %0d BISnpInv sent within 2000 cycles", where,
        host.ndr_cycle.size(), credits, host.bisnp_count, credits));
      return;
    end
    wait_quiet(where);
  endtask

  task automatic test_completions();
    hdm_message message;
    hdm_message slow[$];
    hdm_expect_req first;
    hdm_expect_req reused;
    int reused_index;
    bit [23:0] word;
    int expected_stray;

    begin_step("duplicate, stray and late completions (DR-8)");
    message = send_write(hpa0(1, 0, 10, 1), 0, 0, "DR-8 first write");
    wait_quiet(step);
    first = model.by_tag[message.tag()];
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 500;
    for (int k = 0; k < 40; k++) begin
      message = send_write(hpa0(3, k % 4, 20 + k / 4, 1), 0, 0, $sformatf("DR-8 slow write %0d", k));
      slow.push_back(message);
    end
    foreach (slow[i]) wait_issued(slow[i]);
    ticks(10);
    reused_index = 0;
    foreach (slow[i])
      if (model.by_tag[slow[i].tag()].wtag == first.wtag) reused_index = i;
    reused = model.by_tag[slow[reused_index].tag()];

    // Duplicate of a finished write whose tag may now belong to a write on mem3
    word = 0;
    word[0] = 1;
    word[6:1] = 6'(first.wtag);
    word[7] = 1'(first.gen);
    if (!model.completion_matches(1, word)) subchannel[1].inject(word, cycle);

    // Same tag on mem3 with the other generation
    word[6:1] = 6'(reused.wtag);
    word[7] = ~1'(reused.gen);
    if (!model.completion_matches(3, word)) subchannel[3].inject(word, cycle);

    // Right tag and generation on the wrong subchannel
    word[7] = 1'(reused.gen);
    if (!model.completion_matches(0, word)) subchannel[0].inject(word, cycle);

    // Tag that no write holds
    word[6:1] = 6'd63;
    if (!model.completion_matches(2, word)) subchannel[2].inject(word, cycle);

    // Reads with no read in flight
    word = 0;
    subchannel[2].inject(word, cycle + 1);
    word[8] = 1;
    subchannel[2].inject(word, cycle + 1);

    // Read that must wait for the real completion of the reused tag
    send(read_message(slow[reused_index].hpa(), 0, 0, "DR-8 read held behind a write whose tag got a stray completion"));
    ticks(100);

    // late read completion on the other epoch
    message = read_message(hpa0(0, 0, 30, 1), 0, 0, "DR-8 slow read");
    subchannel[0].extra_latency[message.tag()] = 200;
    send(message);
    wait_issued(message);
    word = 0;
    word[8] = ~1'(model.by_tag[message.tag()].observed_epoch);
    subchannel[0].inject(word, cycle);
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 30;
    wait_quiet(step, 4000);
    expected_stray = int'(model.stray_count);
    if (expected_stray < 6) fail($sformatf("DR-8: only %0d stray completions were injected", expected_stray));
    reg_check(REG_STRAY_CPL_COUNT, "DR-8 stray completions");
    reg_write(REG_STRAY_CPL_COUNT, 32'hFFFF_FFFF);
    reg_check(REG_STRAY_CPL_COUNT, "stray count cleared");

    // Keep the table short of full, so that no write waits for an entry while a read to its line passes
    begin_step("completions after the tag is reused");
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 3 + 10 * n;
    for (int k = 0; k < 200; k++) begin
      message = write_message(hpa0(k % 4, (k / 4) % 4, 60 + k / 16, 2), 0, 0, k % 2, $sformatf("reuse write %0d", k));
      send(message);
      if (k % 10 == 0) send(read_message(hpa0(k % 4, (k / 4) % 4, 60 + k / 16, 2), 0, 0, "read behind a reused tag"));
    end
    wait_quiet(step);
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 30;
    reg_check(REG_STRAY_CPL_COUNT, "no stray completions from tag reuse");
    check_idle_status(step);

    begin_step("read completions on every subchannel and epoch with no read in flight");
    for (int n = 0; n < 4; n++)
      for (int epoch = 0; epoch < 2; epoch++) begin
        word = 0;
        word[8] = 1'(epoch);
        if (model.completion_matches(n, word)) fail($sformatf("mem%0d epoch %0d: reads still in flight at idle", n, epoch));
        else subchannel[n].inject(word, cycle + 1 + 2 * epoch);
      end
    wait_quiet(step);
    reg_check(REG_STRAY_CPL_COUNT, "eight read completions with no read in flight");
    reg_write(REG_STRAY_CPL_COUNT, 0);
  endtask

  task automatic test_evict_rate();
    int reads_first;
    int reads_last;
    int writes_first;
    int writes_last;
    hdm_message reads[$];
    hdm_message writes[$];
    hdm_message message;
    real read_rate;
    real write_rate;

    begin_step("fill the snoop filter");
    for (int index = 0; index < 4; index++)
      for (int set = 0; set < 256; set++)
        for (int bank = 0; bank < 4; bank++) void'(send_read(hpa0(index, bank, set, index), 2, 0, "filter fill"));
    wait_quiet(step, 12000);
    if (model.filter_count() != 4096) fail($sformatf("filter model holds %0d lines", model.filter_count()));

    begin_step("evicting reads with the BIRsp 200 cycles late (DR-5)");
    host.birsp_delay = 200;
    for (int k = 0; k < 300; k++) begin
      message = read_message(hpa0(k % 4, k % 4, (k / 4) % 256, 8 + k / 1024), 2, 0, "DR-5 evicting read");
      send(message);
      reads.push_back(message);
      for (int j = 0; j < 3; j++) begin
        message = write_message(hpa0((k + j) % 4, (k + j) % 4, (k * 3 + j) % 256, 20 + (k * 3 + j) / 256), 0, 0, 0, "DR-5 write");
        send(message);
        writes.push_back(message);
      end
    end
    wait_quiet(step, 30000);

    // Leave out the first BI_CAP reads, which start at once
    reads_first = reads[15].arrival;
    reads_last = reads[$].arrival;
    writes_first = writes[0].arrival;
    writes_last = writes[$].arrival;
    read_rate = real'(reads.size() - 16) / real'(reads_last - reads_first);
    write_rate = real'(writes.size()) / real'(writes_last - writes_first + 1);
    $display("FIGURE evict_rd_per_cycle %0.3f", read_rate);
    $display("FIGURE evict_wr_per_cycle %0.3f", write_rate);
    if (read_rate > 1.05 * 16.0 / 200.0) fail($sformatf("DR-5: evicting reads at %0.3f a cycle, above BI_CAP over the round trip", read_rate));
    // Writes share the entries that the pending back-invalidates leave, each for its latency and the table's overhead
    if (write_rate < 0.95 * real'(MT_DEPTH - 16) / real'(30 + 10))
      fail($sformatf("DR-5: writes at %0.3f a cycle while reads wait for BI_CAP", write_rate));
    host.birsp_delay = 20;
    check_idle_status(step);
  endtask

  task automatic reset_traffic(int count, int first_index, string label);
    longint hpa;
    for (int k = 0; k < count; k++) begin
      hpa = hpa0(k % 4, k % 4, (k * 7) % 64, first_index + k / 64);
      case (k % 5)
        0: void'(send_write(hpa, 0, 0, label));
        1: send(inv_message(hpa, 2, 0, label));
        default: void'(send_read(hpa, 2, 0, label));
      endcase
    end
  endtask

  task automatic test_core_reset();
    bit [31:0] value;
    bit [31:0] read_data;
    bit [31:0] written;
    int result;
    int cycles;
    int write_result;

    begin_step("core reset in mid-traffic (DR-8)");
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 60;
    host.birsp_delay = 100;
    fill_set(0, 0, 3, 0, 2, "fill before the reset");
    reset_traffic(400, 10, "traffic cut by the core reset");
    ticks(150);
    core_reset(40);
    wait_core_ready("after the core reset in mid-traffic");
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 30;
    host.birsp_delay = 20;
    reg_check(REG_WINDOW, "window 0 after the core reset");
    reg_check(REG_CONTROL, "CONTROL after the core reset");
    reg_check(REG_DECODE_MISS_COUNT, "miss count after the core reset");
    reg_check(REG_STRAY_CPL_COUNT, "stray count after the core reset");
    reg_check(REG_EXTENT_INDEX, "EXTENT_INDEX after the core reset");
    for (int i = 0; i < 8; i++) reg_check(REG_EXTENT_DATA, "extent map kept through the core reset");
    check_idle_status("STATUS after the core reset");
    program_default_windows();
    fill_set(0, 0, 3, 20, 2, "set refilled after the reset");
    void'(send_read(hpa0(0, 0, 3, 30), 2, 0, "eviction after the reset"));
    reset_traffic(200, 40, "traffic after the core reset");
    wait_quiet(step);
    reg_check(REG_STRAY_CPL_COUNT, "nothing from before the reset is answered");

    begin_step("AHB accesses while the core is in reset (DR-7)");
    reg_write(REG_EXTENT_INDEX, 0);
    reg_write(REG_EXTENT_DATA, 32'h0000_1235);
    @(posedge clk_core);
    core_reset_assert(period_ns * 0.5);
    ticks(10);
    for (int k = 0; k < 6; k++) begin
      ahb_access(k % 2, k % 3 == 0 ? REG_EXTENT_DATA : (k % 3 == 1 ? REG_ID : REG_WINDOW + 4), 32'h3FF7, 2, read_data, result, cycles);
      if (result != AHB_ERROR) fail($sformatf("DR-7: access %0d during core reset ended with result %0d", k, result));
      else if (cycles > 4) fail($sformatf("DR-7: ERROR came %0d hclk cycles after the address phase", cycles));
    end
    fork
      core_reset_release(0.3);
      begin
        @(posedge rst_core_n);
        ahb_access(0, REG_ID, 0, 2, read_data, result, cycles);
        if (result == AHB_OKAY && read_data != ID_VALUE) fail($sformatf("first access after the core reset read %h", read_data));
        if (result == AHB_ERROR && cycles > 4) fail("first access after the core reset: ERROR after more than 4 cycles");
        if (result != AHB_OKAY && result != AHB_ERROR) fail("first access after the core reset got no response");
      end
    join
    wait_core_ready("after the reset with AHB accesses");
    reg_check(REG_EXTENT_INDEX, "EXTENT_INDEX untouched by accesses in reset");
    reg_expect(REG_EXTENT_DATA, 32'h0000_1235, EXTENT_DATA_MASK, "entry 0 untouched by writes in reset");
    model.extent_entry[0] = 32'h0000_1235;

    // Assert the core reset in the hclk cycle before the address phase. The
    // AHB side takes the transfer and learns of the reset only afterwards.
    begin_step("core reset just before an address phase (DR-7)");
    for (int offset = 0; offset < 4; offset++) begin
      @(posedge hclk);
      #(0.1);
      fork
        ahb_access(1, REG_EXTENT_INDEX, 32'(300 + offset), 2, read_data, result, cycles);
        begin
          #(0.5 + real'(offset));
          rst_core_n = 0;
          reset_edges = 0;
          flush_core_side();
        end
      join
      if (result != AHB_ERROR) fail($sformatf("DR-7: write %0d ns before its address phase ended with result %0d", 4 - offset, result));
      else if (cycles > 4) fail($sformatf("DR-7: ERROR came %0d hclk cycles after the address phase", cycles));
      ticks(12);
      core_reset_release(period_ns * 0.3);
      wait_core_ready("after a core reset just before an address phase");
      reg_check(REG_EXTENT_INDEX, "write refused by a core reset just before its address phase");
    end

    begin_step("core reset at each point of a register write (DR-7)");
    for (int offset = 0; offset < 56; offset += 1) begin
      reg_write(REG_EXTENT_INDEX, 20);
      reg_write(REG_EXTENT_DATA, 32'h0000_0011);
      reg_write(REG_EXTENT_INDEX, 20);
      written = 32'h0000_2001 | (32'(offset) << 4);
      fork
        begin
          ahb_access(1, REG_EXTENT_DATA, written, 2, read_data, write_result, cycles);
        end
        begin
          @(ahb.address_phase);
          #(real'(offset));
          rst_core_n = 0;
          reset_edges = 0;
          flush_core_side();
          ticks(12);
          #(period_ns * 0.3);
          rst_core_n = 1;
        end
      join
      ticks(8);
      for (int attempt = 0; attempt < 20; attempt++) begin
        ahb_access(0, REG_EXTENT_INDEX, 0, 2, value, result, cycles);
        if (result != AHB_ERROR) break;
      end
      if (result != AHB_OKAY) fail($sformatf("DR-7 offset %0d ns: registers never came back after the reset", offset));
      if (value[9:0] != 0) fail($sformatf("DR-7 offset %0d ns: EXTENT_INDEX %0d after the reset, the write ran again", offset, value[9:0]));
      reg_expect(REG_EXTENT_DATA, 32'h0000_1235, EXTENT_DATA_MASK, $sformatf("DR-7 offset %0d ns: entry 0", offset));
      model.extent_index = 20;
      reg_write(REG_EXTENT_INDEX, 20);
      reg_read(REG_EXTENT_DATA, value);
      if ((value & EXTENT_DATA_MASK) != (written & EXTENT_DATA_MASK) && (value & EXTENT_DATA_MASK) != 32'h11)
        fail($sformatf("DR-7 offset %0d ns: entry 20 reads %h", offset, value));
      if (write_result == AHB_OKAY && (value & EXTENT_DATA_MASK) != (written & EXTENT_DATA_MASK))
        fail($sformatf("DR-7 offset %0d ns: write answered OKAY but not done", offset));
      model.extent_entry[20] = value & EXTENT_DATA_MASK;
      model.extent_index = 21;
    end
    wait_core_ready("after the register-write resets");
    reg_write(REG_EXTENT_INDEX, 0);
    program_extents(0, 8);
    program_default_windows();
    reset_traffic(100, 60, "traffic after the register-write resets");
    wait_quiet(step);
    check_idle_status(step);

    begin_step("core reset while a register read is under way");
    read_across_core_reset(REG_ID);
    read_across_core_reset(REG_CONTROL);
    read_across_core_reset(12'h00C);
    wait_core_ready("after the register-read resets");
    reg_check(REG_CONTROL, "CONTROL after the register-read resets");
    program_default_windows();
    check_idle_status(step);

    completions_after_clear();
    messages_on_first_credits();
  endtask

  // Pulse rst_core_n low for 5 ns, 8.3 to 14.8 ns after the address phase of
  // a read. The read may end with ERROR or with a value that the register
  // held, and a read of an unlisted address must end with ERROR.
  task automatic read_across_core_reset(bit [11:0] address);
    bit [31:0] read_data;
    bit [31:0] value;
    int result;
    int cycles;
    int okay_count;
    int error_count;
    real offset;
    bit held;
    okay_count = 0;
    error_count = 0;
    for (int k = 0; k < 14; k++) begin
      offset = 8.3 + 0.5 * real'(k);

      // wait for the register port after the last reset
      for (int attempt = 0; attempt < 20; attempt++) begin
        ahb_access(0, REG_ID, 0, 2, value, result, cycles);
        if (result != AHB_ERROR) break;
      end
      if (result != AHB_OKAY) fail($sformatf("registers never came back after the reset before offset %0.1f ns", offset));
      if (address == REG_CONTROL) reg_write(REG_CONTROL, 7);

      // read, and reset the core side while the read is under way
      fork
        ahb_access(0, address, 0, 2, read_data, result, cycles);
        begin
          @(ahb.address_phase);
          #(offset);
          rst_core_n = 0;
          reset_edges = 0;
          flush_core_side();
          #(5.0);
          rst_core_n = 1;
        end
      join

      // accept ERROR or a value that the register held
      case (address)
        REG_ID: held = read_data == ID_VALUE;
        REG_CONTROL: held = read_data == 7 || read_data == 16;
        default: held = 0;
      endcase
      if (result == AHB_OKAY) okay_count++;
      if (result == AHB_ERROR) error_count++;
      if (result != AHB_ERROR && !(result == AHB_OKAY && held))
        fail($sformatf("read of %h with rst_core_n falling %0.1f ns after its address phase ended %s with %h",
          address, offset, result_name(result), read_data));
    end
    $display("read of %h across a core reset: %0d OKAY and %0d ERROR of 14", address, okay_count, error_count);
  endtask

  // The link sends on a credit in the cycle after its pulse. A MemRd waits for
  // the second Req credit, because the link keeps its last one for a BIConflict.
  task automatic messages_on_first_credits();
    hdm_message write;
    hdm_message read;
    int release_cycle;
    int programmed_cycle;
    int read_due;

    begin_step("MemWr and MemRd on the first credits after a core reset in mid-traffic");
    program_default_windows();
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 60;
    host.birsp_delay = 100;
    reset_traffic(400, 70, "traffic cut by the core reset");
    ticks(150);
    core_reset(40);
    release_cycle = cycle;

    // Program window 0 during the clear. Its DPA base is already 0 after the reset.
    reg_write_after_reset(REG_WINDOW + 4, 32'(WINDOW0_BASE >> 28));
    reg_write_after_reset(REG_WINDOW + 8, 32'(64'h1_0000_0000 >> 28));
    reg_write_after_reset(REG_WINDOW, window_control(0, 0, 0, 0));
    programmed_cycle = cycle;
    $display("window 0 programmed %0d cycles after the release", programmed_cycle - release_cycle);
    if (req_credit_cycles.size() > 0 || rwd_credit_cycles.size() > 0) begin
      fail("window 0 was programmed only after the first credit");
      abort_run();
    end

    // Queue both messages before the first credit arrives
    link.keep_conflict_credit = 1;
    write = write_message(hpa0(1, 2, 90, 3), 0, 0, 0, "MemWr on the first RwD credit");
    send(write);
    read = read_message(hpa0(2, 1, 90, 3), 2, 0, "MemRd on the second Req credit");
    send(read);
    read_latency_exact = 1;

    // Grant the S2M credits once the block returns its own
    while (rwd_credit_cycles.size() == 0 || req_credit_cycles.size() < 2) begin
      @(posedge clk_core);
      if (cycle - release_cycle > 320) begin
        fail($sformatf("%0d Req and %0d RwD credits within 320 cycles of the release", req_credit_cycles.size(), rwd_credit_cycles.size()));
        abort_run();
      end
    end
    for (int i = 0; i < S2M_CREDITS; i++) begin
      ndr_grants.push_back(cycle + 1 + i);
      bisnp_grants.push_back(cycle + 1 + i);
    end
    wait_sent(write);
    wait_sent(read);
    $display("first RwD credit at edge %0d, MemWr sampled at edge %0d", rwd_credit_cycles[0] - release_cycle, write.arrival - release_cycle);
    $display("Req credits at edges %0d and %0d, MemRd sampled at edge %0d", req_credit_cycles[0] - release_cycle,
      req_credit_cycles[1] - release_cycle, read.arrival - release_cycle);
    if (rwd_credit_cycles[0] - release_cycle > 261 || req_credit_cycles[0] - release_cycle > 261)
      fail($sformatf("first Req and RwD credits seen at edges %0d and %0d after the release, the clear takes at most 260",
        req_credit_cycles[0] - release_cycle, rwd_credit_cycles[0] - release_cycle));
    if (write.arrival - programmed_cycle < 10) fail("MemWr sent before the window 0 write took effect");

    // Confirm that both messages went on the first usable credits
    read_due = req_credit_cycles[1] + 1;
    if (read_due == write.arrival) read_due++;
    if (write.arrival != rwd_credit_cycles[0] + 1) fail($sformatf("MemWr sampled at cycle %0d, not on the first RwD credit", write.arrival));
    if (read.arrival != read_due) fail($sformatf("MemRd sampled at cycle %0d, not on the second Req credit", read.arrival));

    wait_issued(read);
    read_latency_exact = 0;
    wait_ndr(write, step);
    link.keep_conflict_credit = 0;
    for (int n = 0; n < 4; n++) subchannel[n].write_latency = 30;
    host.birsp_delay = 20;
    wait_quiet(step);
    ticks(30);
    if (!link.full_credits())
      fail($sformatf("credits after the first messages Req %0d RwD %0d BIRsp %0d", link.req_credits, link.rwd_credits, link.birsp_credits));
    reg_check(REG_STRAY_CPL_COUNT, "nothing from before this reset is answered");
    check_idle_status(step);
  endtask

  // A completion may arrive before any message or register access has
  // followed the clear, so memN_cpl_ready must not wait for traffic.
  task automatic completions_after_clear();
    bit [23:0] word;
    int edges;
    int taken;

    begin_step("completion ready after the clear, with no traffic");
    core_reset(20);
    edges = 0;
    while (!m2s_req_crd) begin
      @(posedge clk_core);
      edges++;
      for (int n = 0; n < 4; n++)
        if (rst_core_n && mem_cpl_ready[n] && !m2s_req_crd) fail($sformatf("mem%0d_cpl_ready high before the initial credits", n));
      if (edges > 320) begin
        fail("no credit after the clear");
        abort_run();
      end
    end
    for (int n = 0; n < 4; n++)
      if (mem_cpl_ready[n]) fail($sformatf("mem%0d_cpl_ready high in the cycle of the first credit", n));
    ticks(1);
    for (int n = 0; n < 4; n++)
      if (mem_cpl_ready[n]) fail($sformatf("mem%0d_cpl_ready high one cycle after the first credit, the interface gives two", n));
    ticks(1);
    for (int n = 0; n < 4; n++)
      if (!mem_cpl_ready[n]) fail($sformatf("mem%0d_cpl_ready still 0 two cycles after the first credit", n));

    begin_step("stray completions in the first cycles after the clear");
    for (int n = 0; n < 4; n++) begin
      word = 0;
      word[0] = 1'(n % 2);
      word[6:1] = 6'(5 + n);
      word[8] = 1'(n / 2);
      subchannel[n].inject(word, cycle);
    end
    edges = 0;
    taken = 0;
    while (taken < 4 && edges < 20) begin
      @(posedge clk_core);
      edges++;
      taken = 0;
      for (int n = 0; n < 4; n++) taken += subchannel[n].idle();
    end
    if (taken < 4) fail($sformatf("%0d of 4 stray completions taken within 20 cycles of the clear", taken));
    wait_core_ready("after the stray completions");
    wait_quiet(step);
    reg_check(REG_STRAY_CPL_COUNT, "stray completions after the clear");
    check_idle_status(step);
  endtask

  task automatic test_hclk_reset();
    bit [31:0] read_data;
    int result;
    int cycles;

    begin_step("hclk reset alone in mid-traffic");
    host.birsp_delay = 40;
    reset_traffic(600, 10, "traffic across the hclk reset");
    ticks(100);
    fork
      ahb_access(1, REG_WINDOW + 12'h64, 32'h0012_3456, 2, read_data, result, cycles);
      begin
        @(ahb.address_phase);
        #9.0;
        hresetn = 0;
        #(4.0 * 5);
        @(negedge hclk);
        hresetn = 1;
      end
    join
    if (result != AHB_ABANDONED && result != AHB_OKAY) fail($sformatf("write across the hclk reset ended with result %0d", result));
    ahb_access(0, REG_ID, 0, 2, read_data, result, cycles);
    if (result != AHB_OKAY || read_data != ID_VALUE) fail($sformatf("first access after the hclk reset: result %0d data %h", result, read_data));
    reg_read(REG_WINDOW + 12'h64, read_data);
    if (read_data != 0 && read_data != 32'h0012_3456) fail($sformatf("abandoned write left %h", read_data));
    model.window_base[6] = read_data;
    wait_quiet(step);
    reg_check(REG_STRAY_CPL_COUNT, "traffic undisturbed by the hclk reset");
    reg_check(REG_DECODE_MISS_COUNT, "no misses across the hclk reset");

    begin_step("hclk reset during an extent-map write and a write right after");
    for (int edge_index = 1; edge_index <= 5; edge_index++) abandon_extent_write(edge_index, 0);

    begin_step("hclk reset while idle and an access right after");
    @(posedge hclk);
    hresetn = 0;
    repeat (3) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1;
    ahb_access(0, REG_CONTROL, 0, 2, read_data, result, cycles);
    if (result != AHB_OKAY || read_data[4:0] != 16) fail($sformatf("first access after the idle hclk reset: result %0d data %h", result, read_data));
    reg_check(REG_WINDOW, "window 0 kept through the hclk reset");
    void'(send_read(hpa0(2, 2, 2, 2), 2, 0, "read after the hclk reset"));
    wait_quiet(step);
    check_idle_status(step);

    begin_step("access at the first hclk edge after hresetn rises");
    access_at_hresetn_release(0);
    access_at_hresetn_release(1);
  endtask

  // Hold hresetn low over two hclk edges and release it just after the
  // second (E0). The master drives a NONSEQ transfer to WINDOW_BASE 3 in the
  // same cycle, so the slave samples its address phase at E1.
  task automatic access_at_hresetn_release(bit write);
    bit [31:0] read_data;
    bit [31:0] value;
    int result;
    int cycles;
    realtime first_edge;
    realtime address_time;
    bit ready_at_first_edge;
    string where;
    where = write ? "write of 111 at the first edge after hresetn" : "read at the first edge after hresetn";

    reg_write(REG_WINDOW + 12'h34, 32'h55);

    // reset the AHB side and start the transfer as it is released
    @(posedge hclk);
    #(0.3);
    hresetn = 0;
    @(posedge hclk);
    ahb.skip_idle_wait = 1;
    fork
      ahb_access(write, REG_WINDOW + 12'h34, 32'h111, 2, read_data, result, cycles);
      begin
        @(posedge hclk);
        #(0.02);
        hresetn = 1;
        @(posedge hclk);
        first_edge = $realtime;
        ready_at_first_edge = hreadyout;
      end
      begin
        @(ahb.address_phase);
        address_time = $realtime;
      end
    join
    ahb.skip_idle_wait = 0;
    if (address_time != first_edge) fail($sformatf("%s: address phase at %0t, not at the first edge %0t", where, address_time, first_edge));
    if (!ready_at_first_edge) fail($sformatf("%s: hreadyout low at the first edge after the release", where));

    // check the response against the register
    reg_read(REG_WINDOW + 12'h34, value);
    $display("%s: %s, data %h, WINDOW_BASE 3 reads %h", where, result_name(result), read_data, value);
    if (result != AHB_OKAY && result != AHB_ERROR)
      fail($sformatf("%s: ended %s", where, result_name(result)));
    else if (!write && result == AHB_OKAY && read_data != 32'h55)
      fail($sformatf("%s: OKAY with %h, WINDOW_BASE 3 holds 55", where, read_data));
    else if (write && result == AHB_OKAY && value != 32'h111)
      fail($sformatf("%s: OKAY, but WINDOW_BASE 3 reads %h", where, value));
    else if ((!write || result == AHB_ERROR) && value != 32'h55)
      fail($sformatf("%s: ended %s, and WINDOW_BASE 3 reads %h", where, result_name(result), value));
    model.window_base[3] = value;
  endtask

  // Abandon an extent-map write with an hclk reset over one edge of its
  // handshake, and start the next access as soon as the bus is out of reset.
  // The core side finishes the abandoned write late, after its extent access.
  task automatic abandon_extent_write(int edge_index, bit read_next);
    bit [31:0] written;
    bit [31:0] read_data;
    bit [31:0] first_read;
    bit [31:0] index;
    int result;
    int cycles;
    string where;
    where = $sformatf("hclk reset at edge %0d of an extent write", edge_index);
    written = 32'h0000_0101 | (32'(edge_index) << 4);

    // set entry 40 to 101 and entry 41 to 303, with the index at 40
    reg_write(REG_EXTENT_INDEX, 40);
    reg_write(REG_EXTENT_DATA, 32'h0000_0101);
    reg_write(REG_EXTENT_DATA, 32'h0000_0303);
    reg_write(REG_EXTENT_INDEX, 40);

    // Abandon the write with another register's address on the idle bus,
    // which the slave must not take while its reset holds it idle
    ahb.idle_address = REG_WINDOW + 12'h68;
    fork
      ahb_access(1, REG_EXTENT_DATA, written, 2, read_data, result, cycles);
      begin
        @(ahb.address_phase);
        #(4.0 * edge_index - 2.0);
        hresetn = 0;
        #(3.5);
        hresetn = 1;
      end
    join
    ahb.idle_address = -1;

    // read the next entry, or write a window register
    if (read_next) begin
      ahb_access(0, REG_EXTENT_DATA, 0, 2, first_read, result, cycles);
      if (result != AHB_OKAY) fail($sformatf("%s: EXTENT_DATA read right after it ended with result %0d", where, result));
      reg_read(REG_EXTENT_INDEX, index);
      if (index[9:0] == 42 && (first_read & EXTENT_DATA_MASK) != 32'h0000_0303)
        fail($sformatf("%s: the write was done, but the read right after it returned %h, not entry 41", where, first_read));
      else if (index[9:0] == 41 && (first_read & EXTENT_DATA_MASK) != 32'h0000_0101)
        fail($sformatf("%s: the write was not done, but the read right after it returned %h, not entry 40", where, first_read));
      else if (index[9:0] != 41 && index[9:0] != 42)
        fail($sformatf("%s: EXTENT_INDEX %0d after the abandoned write and one read", where, index[9:0]));
    end else begin
      ahb_access(1, REG_WINDOW + 12'h7C, 32'(edge_index), 2, read_data, result, cycles);
      if (result != AHB_OKAY) fail($sformatf("%s: window write right after it ended with result %0d", where, result));
      ahb_access(0, REG_CONTROL, 0, 2, read_data, result, cycles);
      if (result != AHB_OKAY || read_data[4:0] != 16)
        fail($sformatf("%s: CONTROL read ended with result %0d and data %h", where, result, read_data));
      reg_expect(REG_WINDOW + 12'h7C, 32'(edge_index), WINDOW_DPA_MASK, $sformatf("%s: window write right after it", where));
      model.window_dpa[7] = 32'(edge_index);
    end

    // entry 40 holds the old or the new value
    reg_write(REG_EXTENT_INDEX, 40);
    reg_read(REG_EXTENT_DATA, read_data);
    if ((read_data & EXTENT_DATA_MASK) != 32'h0000_0101 && (read_data & EXTENT_DATA_MASK) != written)
      fail($sformatf("%s: entry 40 reads %h", where, read_data));
    model.extent_entry[40] = read_data & EXTENT_DATA_MASK;
    model.extent_index = 41;
    reg_check(REG_WINDOW + 12'h68, $sformatf("%s: window 6 size, whose address was on the idle bus", where));
  endtask

  // check that the access after an abandoned extent-map write gets its own answer
  task automatic test_hclk_abandon();
    begin_step("hclk reset during an extent-map write and a read right after");
    for (int edge_index = 1; edge_index <= 5; edge_index++) abandon_extent_write(edge_index, 1);
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] read_data;
    longint logged;
    int result;
    int cycles;
    bit [11:0] bad[$] = '{12'h00C, 12'h024, 12'h0FC, 12'h180, 12'h1F0, 12'h208, 12'h20C, 12'h300, 12'hFFC};

    begin_step("identity and reset values");
    reg_check(REG_ID, "ID");
    reg_check(REG_CONTROL, "CONTROL");
    check_idle_status("STATUS");
    reg_check(REG_STRAY_CPL_COUNT, "stray count");
    reg_check(REG_BIRSP_ERROR_COUNT, "BIRsp errors");
    reg_check(REG_DECODE_MISS_COUNT, "miss count");
    reg_check(REG_DECODE_MISS_ADDR_LO, "miss log low");
    reg_check(REG_DECODE_MISS_ADDR_HI, "miss log high");
    for (int i = 2; i < 8; i++)
      for (int r = 0; r < 4; r++) reg_check(REG_WINDOW + 12'(i * 16 + r * 4), "window reset value");

    begin_step("window registers");
    for (int i = 2; i < 8; i++) begin
      reg_write(REG_WINDOW + 12'(i * 16), $urandom & WINDOW_CTRL_MASK & ~32'h1);
      reg_write(REG_WINDOW + 12'(i * 16 + 4), $urandom);
      reg_write(REG_WINDOW + 12'(i * 16 + 8), $urandom);
      reg_write(REG_WINDOW + 12'(i * 16 + 12), $urandom);
    end
    for (int i = 2; i < 8; i++)
      for (int r = 0; r < 4; r++) reg_check(REG_WINDOW + 12'(i * 16 + r * 4), "window read back");

    begin_step("extent map access and index stepping");
    reg_write(REG_EXTENT_INDEX, 100);
    for (int i = 0; i < 4; i++) reg_write(REG_EXTENT_DATA, $urandom & EXTENT_DATA_MASK);
    reg_check(REG_EXTENT_INDEX, "index after four writes");
    reg_write(REG_EXTENT_INDEX, 100);
    for (int i = 0; i < 4; i++) reg_check(REG_EXTENT_DATA, "extent entry read back");
    reg_check(REG_EXTENT_INDEX, "index after four reads");
    reg_write(REG_EXTENT_INDEX, 1023);
    reg_write(REG_EXTENT_DATA, 32'h0000_3FF7);
    reg_check(REG_EXTENT_INDEX, "index wraps after 1023");
    reg_write(REG_EXTENT_INDEX, 32'hFFFF_FC00 | 1023);
    reg_check(REG_EXTENT_INDEX, "index keeps ten bits");
    reg_check(REG_EXTENT_DATA, "entry 1023");

    begin_step("BI_CAP");
    for (int cap = 1; cap <= 16; cap += 5) begin
      reg_write(REG_CONTROL, 32'(cap));
      reg_check(REG_CONTROL, "BI_CAP read back");
    end
    reg_write(REG_CONTROL, 16);

    begin_step("ERROR for unlisted addresses, sizes and alignment");
    foreach (bad[i]) begin
      ahb_access(i % 2, bad[i], 32'hFFFF_FFFF, 2, read_data, result, cycles);
      if (result != AHB_ERROR) fail($sformatf("access to unlisted %h ended with result %0d", bad[i], result));
    end
    for (int size = 0; size < 4; size++) begin
      if (size == 2) continue;
      ahb_access(1, REG_WINDOW + 12'h24, 32'h00FF_FFFF, size, read_data, result, cycles);
      if (result != AHB_ERROR) fail($sformatf("write with hsize %0d ended with result %0d", size, result));
      ahb_access(0, REG_ID, 0, size, read_data, result, cycles);
      if (result != AHB_ERROR) fail($sformatf("read with hsize %0d ended with result %0d", size, result));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_access(1, REG_WINDOW + 12'h24 + 12'(offset), 32'h00FF_FFFF, 2, read_data, result, cycles);
      if (result != AHB_ERROR) fail($sformatf("unaligned write at offset %0d ended with result %0d", offset, result));
    end
    reg_check(REG_WINDOW + 12'h24, "no effect from failed writes");

    begin_step("random hburst and hprot");
    ahb.noisy_controls = 1;
    reg_check(REG_ID, "ID with random hburst and hprot");
    reg_write(REG_WINDOW + 12'h38, 32'h0000_0ABC);
    reg_check(REG_WINDOW + 12'h38, "window 3 size with random hburst and hprot");
    ahb.noisy_controls = 0;

    begin_step("random address and data between transfers");
    ahb.noisy_idle = 1;
    reg_check(REG_ID, "ID with random address and data between transfers");
    reg_write(REG_WINDOW + 12'h38, 32'h0000_0DEF);
    reg_check(REG_WINDOW + 12'h38, "window 3 size with random address and data between transfers");
    ahb.noisy_idle = 0;

    begin_step("IDLE and unselected transfers");
    ahb.ignored_transfer(1, REG_WINDOW + 12'h28, 32'h0055_5555);
    ahb.ignored_transfer(0, REG_WINDOW + 12'h28, 32'h0055_5555);
    reg_check(REG_WINDOW + 12'h28, "no effect from IDLE or unselected transfers");

    begin_step("counters clear on write");
    void'(send_read(UNMAPPED_BASE, 0, 0, "miss for the counter"));
    wait_quiet(step);
    reg_check(REG_DECODE_MISS_COUNT, "one miss");
    reg_write(REG_DECODE_MISS_COUNT, 0);
    reg_check(REG_DECODE_MISS_COUNT, "cleared");
    reg_check(REG_DECODE_MISS_ADDR_LO, "log cleared");
    reg_check(REG_DECODE_MISS_ADDR_HI, "log high cleared");
    link.push_birsp(birsp_word(0, 5, 0), cycle + 1);
    link.push_birsp(birsp_word(0, 40, 3), cycle + 2);
    ticks(20);
    reg_check(REG_BIRSP_ERROR_COUNT, "stray BIRsp counted");
    reg_write(REG_BIRSP_ERROR_COUNT, 7);
    reg_check(REG_BIRSP_ERROR_COUNT, "BIRsp errors cleared");
    subchannel[1].inject(24'h1, cycle);
    ticks(20);
    reg_check(REG_STRAY_CPL_COUNT, "stray completion counted");
    reg_write(REG_STRAY_CPL_COUNT, 0);
    reg_check(REG_STRAY_CPL_COUNT, "stray count cleared");

    // count past the low byte of both error counters
    for (int k = 0; k < 300; k++) begin
      link.push_birsp(birsp_word(k % 3, 20 + k % 8, k % 16), cycle + 1 + k);
      subchannel[k % 4].inject({15'd0, 1'(k / 4), 8'd0}, cycle + 1 + k / 4);
    end
    ticks(500);
    reg_check(REG_BIRSP_ERROR_COUNT, "300 stray BIRsp");
    reg_check(REG_STRAY_CPL_COUNT, "300 stray completions");
    reg_write(REG_BIRSP_ERROR_COUNT, 0);
    reg_write(REG_STRAY_CPL_COUNT, 0);

    // Clear the miss count while a decode miss is decided every cycle. The
    // log then names the first miss counted after the clear, and the count
    // holds that miss and every later one.
    begin_step("miss count cleared in a stream of decode misses");
    fork
      begin
        for (int k = 0; k < 400; k++) void'(send_read(UNMAPPED_BASE + 64 * longint'(k), 0, 0, $sformatf("streamed miss %0d", k)));
        wait_quiet(step);
      end
      begin
        ticks(150);
        ahb_access(1, REG_DECODE_MISS_COUNT, 0, 2, read_data, result, cycles);
        if (result != AHB_OKAY) fail($sformatf("clear during the miss stream ended with result %0d", result));
      end
    join
    reg_read(REG_DECODE_MISS_ADDR_LO, value);
    reg_read(REG_DECODE_MISS_ADDR_HI, read_data);
    logged = (longint'(read_data[19:0]) << 32) | longint'(value & 32'hFFFF_FFC0);
    if (!value[0] || logged < UNMAPPED_BASE || logged >= UNMAPPED_BASE + 400 * 64) begin
      fail($sformatf("miss log after the clear holds %h (valid %0d)", logged, value[0]));
    end else begin
      model.decode_miss_count = 400 - int'((logged - UNMAPPED_BASE) / 64);
      model.decode_miss_lo = value & 32'hFFFF_FFC1;
      model.decode_miss_hi = read_data & 32'h000F_FFFF;
      reg_check(REG_DECODE_MISS_COUNT, "misses counted from the logged one on");
    end
    reg_write(REG_DECODE_MISS_COUNT, 0);

    begin_step("register access during traffic");
    fork
      begin
        reset_traffic(300, 30, "traffic beside register accesses");
        wait_quiet(step);
      end
      begin
        for (int i = 0; i < 10; i++) begin
          reg_check(REG_ID, "ID during traffic");
          reg_check(REG_WINDOW + 12'h34, "window 3 during traffic");
        end
      end
    join
  endtask

  task automatic test_workload();
    hdm_message message;
    hdm_message mixed[$];
    hdm_message writes[$];
    longint hpa;
    bit read;
    real m2s_rate;
    real write_rate;
    int bank;
    int sub;
    int set;

    begin_step("sustained mixed workload");
    for (int n = 0; n < 4; n++) begin
      subchannel[n].write_latency = MT_DEPTH - 10;
      subchannel[n].read_latency = 40;
    end
    s2m_return_delay = 1;
    read_latency_max = 0;
    read_latency_count = 0;
    for (int i = 0; i < 4000; i++) begin
      bank = i % 4;
      sub = (i / 4) % 4;
      set = (i / 16) % 256;
      hpa = hpa0(sub, bank, set, 64 + i / 4096);
      read = (i % 2 == 0) ^ ($urandom_range(7) == 0);
      if (read) message = read_message(hpa, $urandom_range(3) == 0 ? 2 : 0, 0, "workload read");
      else message = write_message(hpa, 0, 0, $urandom_range(9) == 0, "workload write");
      send(message);
      mixed.push_back(message);
    end
    wait_quiet(step, 20000);
    m2s_rate = real'(mixed.size()) / real'(mixed[$].arrival - mixed[0].arrival + 1);
    foreach (mixed[i])
      if (mixed[i].arrival < 0) fail("workload message never sent");

    begin_step("write-only phase (DR-12)");
    for (int i = 0; i < 2400; i++) begin
      hpa = hpa0((i / 4) % 4, i % 4, (i / 16) % 256, 200 + i / 4096);
      message = write_message(hpa, 0, 0, 0, "full-rate write");
      send(message);
      writes.push_back(message);
    end
    wait_quiet(step, 20000);
    write_rate = 64.0 * real'(writes.size()) / real'(writes[$].arrival - writes[0].arrival + 1);

    $display("FIGURE m2s_per_cycle %0.3f", m2s_rate);
    $display("FIGURE wr_bytes_per_cycle %0.1f", write_rate);
    $display("FIGURE rd_latency_cycles %0d", read_latency_max);
    if (read_latency_count == 0) fail("workload measured no read latency");
    if (m2s_rate < 0.9995) fail($sformatf("workload took %0.3f M2S messages a cycle", m2s_rate));
    if (write_rate < 63.97) fail($sformatf("write-only phase took %0.1f bytes a cycle", write_rate));
    if (read_latency_max != 7) fail($sformatf("uncontended reads took up to %0d cycles", read_latency_max));
    s2m_return_delay = 2;
    check_idle_status(step);
  endtask

  // The block falls short of one write a cycle in this run, so design.json
  // leaves it out. Give +mt_depth=N to a bench built with another MT_DEPTH.
  task automatic test_write_rate();
    hdm_message message;
    hdm_message writes[$];
    int depth;
    int first;
    int last;
    int window;
    int bytes;
    int checked;
    real rate;
    real byte_rate;

    depth = MT_DEPTH;
    void'($value$plusargs("mt_depth=%d", depth));

    begin_step($sformatf("2,400 back-to-back writes, completions at %0d cycles", depth));
    for (int n = 0; n < 4; n++) begin
      subchannel[n].write_latency = depth;
      subchannel[n].exact_writes = 1;
      subchannel[n].exact_checked = 0;
    end
    write_tag_max = -1;
    write_data_cycles.delete();
    write_data_bytes.delete();
    log_write_data = 1;
    for (int i = 0; i < 2400; i++) begin
      message = write_message(hpa0((i / 4) % 4, i % 4, (i / 16) % 256, 200 + i / 4096), 0, 0, 0, "write at MT_DEPTH latency");
      send(message);
      writes.push_back(message);
    end

    // Report each 400 writes as the block samples them
    for (int k = 400; k <= 2400; k += 400) begin
      wait_sent(writes[k - 1]);
      $display("write_rate: %0d writes sampled by cycle %0d, %0.3f a cycle over the last 400", k,
        writes[k - 1].arrival, 400.0 / real'(writes[k - 1].arrival - writes[k - 400].arrival + 1));
    end
    wait_quiet(step, 20000);
    log_write_data = 0;
    foreach (writes[i])
      if (writes[i].arrival < 0) fail($sformatf("write %0d never sent", i));
    checked = 0;
    for (int n = 0; n < 4; n++) checked += subchannel[n].exact_checked;
    $display("write_rate: %0d completions presented, each checked for %0d cycles after its request", checked, depth);
    if (checked != writes.size()) fail($sformatf("%0d write completions presented for %0d writes", checked, writes.size()));

    // Measure from write 400 to write 2,000, past the table's fill and before the tail
    first = writes[400].arrival;
    last = writes[2000].arrival;
    window = last - first;
    rate = 1600.0 / real'(window);
    bytes = 0;
    foreach (write_data_cycles[i])
      if (write_data_cycles[i] >= first && write_data_cycles[i] < last) bytes += write_data_bytes[i];
    byte_rate = real'(bytes) / real'(window);
    $display("write_rate: window cycles %0d to %0d, 1600 writes sampled, %0d bytes on mem_wd", first, last, bytes);
    $display("write_rate: %0.3f writes a cycle, %0.1f B a cycle, completions at %0d cycles, required 1.00", rate, byte_rate, depth);

    // Check the depth against the write tags. A tag at or above it means that
    // the block has more entries, and a rate held down by the table uses them all.
    if (write_tag_max >= depth || (rate < 1.0 && write_tag_max != depth - 1))
      fail($sformatf("largest write tag %0d does not fit MT_DEPTH %0d", write_tag_max, depth));
    if (rate < 1.0) fail($sformatf("%0.3f writes a cycle with completions at %0d cycles, below 1.00", rate, depth));
    for (int n = 0; n < 4; n++) begin
      subchannel[n].exact_writes = 0;
      subchannel[n].write_latency = 30;
    end
    check_idle_status(step);
  endtask

  // Run

  initial begin
    int seed;
    model = new();
    link = new();
    host = new(link);
    for (int n = 0; n < 4; n++) subchannel[n] = new(n);
    flush_core_side();
    for (int n = 0; n < 4; n++) begin
      mem_req_ready[n] = 0;
      mem_cpl[n] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    step = "reset";
    $display("[%0t] %s: start, clk_core period %0.3f ns", $time, test_name, period_ns);

    // Apply both resets
    repeat (6) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1;
    repeat (20) @(posedge clk_core);
    core_reset_release(period_ns * 0.21);
    wait_core_ready("power-on reset");
    setup_default();

    case (test_name)
      "workload": test_workload();
      "write_rate": test_write_rate();
      "basic": test_basic();
      "interleave": test_interleave();
      "filter": test_filter();
      "conflict": test_conflict();
      "ordering": test_ordering();
      "backpressure": test_backpressure();
      "completions": test_completions();
      "evict_rate": test_evict_rate();
      "core_reset": test_core_reset();
      "hclk_reset": begin
        test_hclk_reset();
        test_hclk_abandon();
      end
      "hclk_abandon": test_hclk_abandon();
      "registers": test_registers();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    begin_step("end of run");
    wait_quiet(step);
    ticks(30);
    if (!link.full_credits())
      fail($sformatf("credits at the end Req %0d RwD %0d BIRsp %0d", link.req_credits, link.rwd_credits, link.birsp_credits));
    if (ndr_credits + ndr_grants.size() != S2M_CREDITS || bisnp_credits + bisnp_grants.size() != S2M_CREDITS)
      fail($sformatf("block holds %0d NDR and %0d BISnp credits at the end", ndr_credits, bisnp_credits));
    model.report_outstanding();
    $display("%s: %0d cycles, %0d errors", test_name, cycle, total_errors());
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * WATCHDOG_CYCLES);
    $display("BENCH FAIL %s: watchdog at cycle %0d in step %s", test_name, cycle, step);
    model.report_outstanding();
    $finish;
  end

endmodule
