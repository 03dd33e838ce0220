// AHB-Lite master for the register port

module hdm_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABANDONED = 2;
  localparam int AHB_TIMEOUT = 3;

  int errors = 0;
  bit noisy_controls = 0;
  bit noisy_idle = 0;
  bit skip_idle_wait = 0;
  int idle_address = -1;
  event address_phase;
  int address_cycle;
  int hclk_cycle = 0;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 0;
    hburst = 0;
    hprot = 0;
    hwdata = 0;
  end

  always @(posedge hclk) hclk_cycle++;

  // Print the bus each cycle with +trace_ahb
  bit trace;
  initial trace = $test$plusargs("trace_ahb");
  always @(posedge hclk)
    if (trace && (hsel || !hreadyout || hresp))
      $display("ahb %0d: hsel %b htrans %b haddr %h hwrite %b hsize %0d | hreadyout %b hresp %b hrdata %h",
        hclk_cycle, hsel, htrans, haddr, hwrite, hsize, hreadyout, hresp, hrdata);

  // Unused inputs and idle cycles carry random values on request
  task automatic idle_bus();
    hsel <= #(0.05) 0;
    htrans <= #(0.05) 2'b00;
    if (noisy_idle) begin
      haddr <= #(0.05) 12'($urandom);
      hwrite <= #(0.05) 1'($urandom);
    end else if (idle_address >= 0) begin
      haddr <= #(0.05) 12'(idle_address);
    end
  endtask

  // One single transfer; result is AHB_OKAY, AHB_ERROR, AHB_ABANDONED or AHB_TIMEOUT
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data, input int size,
                        output bit [31:0] read_data, output int result, output int cycles);
    bit error_seen;
    read_data = 0;
    cycles = 0;
    error_seen = 0;

    // Start on an idle bus. With skip_idle_wait the address phase follows
    // the next edge even while hresetn is low, so that a test can place it
    // at the first edge after an AHB reset.
    @(posedge hclk);
    while (!skip_idle_wait && (!hresetn || !hreadyout)) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 100) begin
        result = AHB_TIMEOUT;
        return;
      end
    end

    // Address phase
    hsel <= #(0.05) 1;
    htrans <= #(0.05) 2'b10;
    haddr <= #(0.05) address;
    hwrite <= #(0.05) write;
    hsize <= #(0.05) 3'(size);
    hburst <= #(0.05) noisy_controls ? 3'($urandom) : 3'b000;
    hprot <= #(0.05) noisy_controls ? 4'($urandom) : 4'b0011;
    @(posedge hclk);
    address_cycle = hclk_cycle;
    -> address_phase;
    if (!hresetn) begin
      idle_bus();
      result = AHB_ABANDONED;
      return;
    end

    // Data phase
    idle_bus();
    hwdata <= #(0.05) data;
    cycles = 0;
    forever begin
      @(posedge hclk);
      cycles++;
      if (!hresetn) begin
        idle_bus();
        result = AHB_ABANDONED;
        return;
      end
      if (hreadyout) break;
      if (hresp) error_seen = 1;
      else if (error_seen) begin
        $display("BENCH ERROR: AHB hresp fell during an ERROR response at hclk cycle %0d", hclk_cycle);
        errors++;
      end
      if (cycles > 60) begin
        result = AHB_TIMEOUT;
        return;
      end
    end
    read_data = hrdata;
    result = hresp ? AHB_ERROR : AHB_OKAY;

    // An ERROR takes two cycles, the first with hreadyout low
    if (hresp && !error_seen) begin
      $display("BENCH ERROR: AHB ERROR response without its first cycle at hclk cycle %0d", hclk_cycle);
      errors++;
    end
    if (!hresp && error_seen) begin
      $display("BENCH ERROR: AHB OKAY after hresp was 1 at hclk cycle %0d", hclk_cycle);
      errors++;
    end
    if (noisy_idle) hwdata <= #(0.05) $urandom;
  endtask

  // A cycle with hsel low or htrans IDLE must be ignored with a zero-wait OKAY
  task automatic ignored_transfer(input bit selected, input bit [11:0] address, input bit [31:0] data);
    @(posedge hclk);
    hsel <= #(0.05) selected;
    htrans <= #(0.05) selected ? 2'b00 : 2'b10;
    haddr <= #(0.05) address;
    hwrite <= #(0.05) 1;
    hsize <= #(0.05) 3'd2;
    @(posedge hclk);
    idle_bus();
    hwdata <= #(0.05) data;
    repeat (3) begin
      @(posedge hclk);
      if (!hreadyout || hresp) begin
        $display("BENCH ERROR: AHB slave answered an %s transfer (hreadyout %0d hresp %0d)", selected ? "IDLE" : "unselected", hreadyout, hresp);
        errors++;
      end
    end
  endtask

endmodule
