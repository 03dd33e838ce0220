// Four-state control output check

`timescale 1ns/1ps

module four_state_tb;

  reg clk_core = 0;
  reg hclk = 0;
  reg scan_clk = 0;
  reg rst_core_n = 1;
  reg hresetn = 1;
  reg test_mode = 0;
  reg scan_en = 0;
  reg [15:0] scan_in = 0;
  wire [15:0] scan_out;

  reg m2s_req_valid = 0;
  reg [99:0] m2s_req_hdr = 0;
  wire m2s_req_crd;
  reg m2s_rwd_valid = 0;
  reg [99:0] m2s_rwd_hdr = 0;
  reg [511:0] m2s_rwd_data = 0;
  reg [63:0] m2s_rwd_mask = 0;
  wire m2s_rwd_crd;
  reg m2s_birsp_valid = 0;
  reg [31:0] m2s_birsp = 0;
  wire m2s_birsp_crd;
  wire s2m_ndr_valid;
  wire [47:0] s2m_ndr;
  reg s2m_ndr_crd = 0;
  wire s2m_bisnp_valid;
  wire [95:0] s2m_bisnp;
  reg s2m_bisnp_crd = 0;

  wire [3:0] mem_req_valid;
  wire [71:0] mem_req [0:3];
  reg [3:0] mem_req_ready = 4'hF;
  reg [3:0] mem_cpl_valid = 0;
  reg [23:0] mem_cpl [0:3];
  wire [3:0] mem_cpl_ready;
  wire mem_wd_valid;
  wire [575:0] mem_wd;
  wire [7:0] mem_wd_id;
  reg mem_wd_ready = 1;

  reg hsel = 0;
  reg [11:0] haddr = 0;
  reg [1:0] htrans = 0;
  reg hwrite = 0;
  reg [2:0] hsize = 2;
  reg [2:0] hburst = 0;
  reg [3:0] hprot = 0;
  reg [31:0] hwdata = 0;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;

  integer errors = 0;
  integer cycle = 0;
  integer req_credits = 0;
  integer rwd_credits = 0;
  integer core_checking = 0;
  integer ahb_checking = 0;
  integer n;
  integer k;
  reg [31:0] tag = 1;
  integer read_due [0:3];
  reg [3:0] read_epoch;

  always #0.5 clk_core = ~clk_core;
  always #2.0 hclk = ~hclk;
  always #5.0 scan_clk = ~scan_clk;

  initial begin
    for (n = 0; n < 4; n = n + 1) begin
      mem_cpl[n] = 0;
      read_due[n] = -1;
    end
  end

  plainsong_hdm dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .hclk(hclk), .hresetn(hresetn),
    .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .m2s_req_valid(m2s_req_valid), .m2s_req_hdr(m2s_req_hdr), .m2s_req_crd(m2s_req_crd),
    .m2s_rwd_valid(m2s_rwd_valid), .m2s_rwd_hdr(m2s_rwd_hdr), .m2s_rwd_data(m2s_rwd_data),
    .m2s_rwd_mask(m2s_rwd_mask), .m2s_rwd_crd(m2s_rwd_crd),
    .m2s_birsp_valid(m2s_birsp_valid), .m2s_birsp(m2s_birsp), .m2s_birsp_crd(m2s_birsp_crd),
    .s2m_ndr_valid(s2m_ndr_valid), .s2m_ndr(s2m_ndr), .s2m_ndr_crd(s2m_ndr_crd),
    .s2m_bisnp_valid(s2m_bisnp_valid), .s2m_bisnp(s2m_bisnp), .s2m_bisnp_crd(s2m_bisnp_crd),
    .mem0_req_valid(mem_req_valid[0]), .mem0_req(mem_req[0]), .mem0_req_ready(mem_req_ready[0]),
    .mem0_cpl_valid(mem_cpl_valid[0]), .mem0_cpl(mem_cpl[0]), .mem0_cpl_ready(mem_cpl_ready[0]),
    .mem1_req_valid(mem_req_valid[1]), .mem1_req(mem_req[1]), .mem1_req_ready(mem_req_ready[1]),
    .mem1_cpl_valid(mem_cpl_valid[1]), .mem1_cpl(mem_cpl[1]), .mem1_cpl_ready(mem_cpl_ready[1]),
    .mem2_req_valid(mem_req_valid[2]), .mem2_req(mem_req[2]), .mem2_req_ready(mem_req_ready[2]),
    .mem2_cpl_valid(mem_cpl_valid[2]), .mem2_cpl(mem_cpl[2]), .mem2_cpl_ready(mem_cpl_ready[2]),
    .mem3_req_valid(mem_req_valid[3]), .mem3_req(mem_req[3]), .mem3_req_ready(mem_req_ready[3]),
    .mem3_cpl_valid(mem_cpl_valid[3]), .mem3_cpl(mem_cpl[3]), .mem3_cpl_ready(mem_cpl_ready[3]),
    .mem_wd_valid(mem_wd_valid), .mem_wd(mem_wd), .mem_wd_id(mem_wd_id), .mem_wd_ready(mem_wd_ready),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hburst(hburst),
    .hprot(hprot), .hwdata(hwdata), .hready(hreadyout), .hreadyout(hreadyout), .hrdata(hrdata), .hresp(hresp)
  );

  // Check every control output of the core domain
  wire [14:0] core_controls = {m2s_req_crd, m2s_rwd_crd, m2s_birsp_crd, s2m_ndr_valid, s2m_bisnp_valid,
                               mem_req_valid, mem_cpl_ready, mem_wd_valid};

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (core_checking && ^core_controls === 1'bx) begin
      errors = errors + 1;
      if (errors < 10) $display("FAIL cycle %0d: core control outputs %b", cycle, core_controls);
    end
    if (core_checking && ^scan_out === 1'bx) begin
      errors = errors + 1;
      if (errors < 10) $display("FAIL cycle %0d: scan_out %b", cycle, scan_out);
    end
  end

  always @(posedge hclk)
    if (ahb_checking && ^{hreadyout, hresp} === 1'bx) begin
      errors = errors + 1;
      if (errors < 10) $display("FAIL cycle %0d: hreadyout %b hresp %b", cycle, hreadyout, hresp);
    end

  // Link layer: count credits and send while any are held
  always @(posedge clk_core) begin
    if (m2s_req_crd === 1'b1) req_credits = req_credits + 1;
    if (m2s_rwd_crd === 1'b1) rwd_credits = rwd_credits + 1;
    s2m_ndr_crd <= s2m_ndr_valid === 1'b1 || (cycle % 50 == 0 && cycle < 800);
    s2m_bisnp_crd <= s2m_bisnp_valid === 1'b1 || (cycle % 50 == 0 && cycle < 800);
  end

  // Controllers: take every request and complete reads after ten cycles
  always @(posedge clk_core)
    for (n = 0; n < 4; n = n + 1) begin
      if (mem_cpl_valid[n] && mem_cpl_ready[n] === 1'b1) mem_cpl_valid[n] <= 0;
      if (mem_req_valid[n] === 1'b1 && mem_req[n][0] === 1'b0) begin
        read_due[n] = cycle + 10;
        read_epoch[n] = mem_req[n][63];
      end
      if (read_due[n] == cycle) begin
        mem_cpl_valid[n] <= 1;
        mem_cpl[n] <= {15'b0, read_epoch[n], 8'b0};
      end
    end

  task send_read(input [51:0] hpa);
    begin
      @(posedge clk_core);
      if (req_credits == 0) begin
        $display("no Req credit, read skipped");
        errors = errors + 1;
        disable send_read;
      end
      req_credits = req_credits - 1;
      m2s_req_valid <= 1;
      m2s_req_hdr <= {28'b0, hpa[51:6], 4'd0, tag[15:0], 2'b00, 4'd1};
      tag = tag + 1;
      @(posedge clk_core);
      m2s_req_valid <= 0;
    end
  endtask

  task send_write(input [51:0] hpa);
    begin
      @(posedge clk_core);
      if (rwd_credits == 0) begin
        $display("no RwD credit, write skipped");
        errors = errors + 1;
        disable send_write;
      end
      rwd_credits = rwd_credits - 1;
      m2s_rwd_valid <= 1;
      m2s_rwd_hdr <= {28'b0, hpa[51:6], 4'd0, tag[15:0], 2'b00, 4'd1};
      m2s_rwd_data <= {16{tag}};
      m2s_rwd_mask <= {64{1'b1}};
      tag = tag + 1;
      @(posedge clk_core);
      m2s_rwd_valid <= 0;
    end
  endtask

  task ahb_read(input [11:0] address);
    begin
      @(posedge hclk);
      hsel <= 1;
      htrans <= 2'b10;
      haddr <= address;
      hwrite <= 0;
      @(posedge hclk);
      hsel <= 0;
      htrans <= 0;
      k = 0;
      @(posedge hclk);
      while (hreadyout !== 1'b1 && k < 60) begin
        @(posedge hclk);
        k = k + 1;
      end
      $display("AHB read %h: hresp %b hrdata %h", address, hresp, hrdata);
    end
  endtask

  // Watchdog
  initial begin
    #5000;
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

  initial begin
    if ($test$plusargs("skip_reset")) begin
      $display("resets skipped");
    end else begin
      $display("applying both resets");
      #3.2;
      rst_core_n = 0;
      hresetn = 0;
      #20;
      @(negedge hclk);
      hresetn = 1;
      #10.3;
      rst_core_n = 1;
    end
    #5;
    core_checking = 1;
    ahb_checking = 1;

    $display("waiting for credits");
    k = 0;
    while ((req_credits == 0 || rwd_credits == 0) && k < 400) begin
      @(posedge clk_core);
      k = k + 1;
    end
    $display("credits after %0d cycles: Req %0d RwD %0d", k, req_credits, rwd_credits);

    $display("sending a little traffic");
    for (n = 0; n < 4; n = n + 1) begin
      send_read(52'h9_0000_0000 + n * 64);
      send_write(52'h9_0001_0000 + n * 64);
    end
    ahb_read(12'h000);
    ahb_read(12'h004);
    repeat (300) @(posedge clk_core);

    $display("%0d cycles, %0d unknown control outputs", cycle, errors);
    if (errors == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
