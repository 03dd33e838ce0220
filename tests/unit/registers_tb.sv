// Register port unit bench

`timescale 1ns/1ps

module registers_tb;

    // clocks: hclk is not a multiple of clk_core and has its own phase
    logic clk_free = 1'b0;
    logic hclk = 1'b0;

    always #0.5 clk_free = ~clk_free;

    initial begin
        #0.37;
        forever #2 hclk = ~hclk;
    end

    // stop a hung run
    initial begin
        #200000;
        $display("FAIL registers: watchdog expired");
        $finish;
    end

    // resets, synchronized as the top level does it
    logic rst_core_n = 1'b0;
    logic hresetn = 1'b0;
    logic [1:0] core_stages = 2'b00;
    logic [1:0] core_to_hclk = 2'b00;
    logic [1:0] hclk_stages = 2'b00;
    logic rst = 1'b1;

    always @(posedge clk_free or negedge rst_core_n) begin
        if (!rst_core_n)
            core_stages <= 2'b00;
        else
            core_stages <= {core_stages[0], 1'b1};
    end

    always @(posedge clk_free)
        rst <= !core_stages[1];

    always @(posedge hclk or negedge rst_core_n) begin
        if (!rst_core_n)
            core_to_hclk <= 2'b00;
        else
            core_to_hclk <= {core_to_hclk[0], 1'b1};
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn)
            hclk_stages <= 2'b00;
        else
            hclk_stages <= {hclk_stages[0], 1'b1};
    end

    // Gate the register clock as the ICG does: the enable is taken while the
    // clock is low. Bench inputs change just after a rising edge.
    wire active;
    logic gate_open = 1'b1;
    wire clk = clk_free & gate_open;

    always @(negedge clk_free)
        gate_open <= active || rst;

    // AHB-Lite master side
    logic hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0] htrans = 2'b00;
    logic hwrite = 1'b0;
    logic [2:0] hsize = 3'd2;
    logic [31:0] hwdata = '0;
    wire hreadyout;
    wire [31:0] hrdata;
    wire hresp;

    // handshake between the two halves
    wire req;
    wire write;
    wire [9:0] word;
    wire [31:0] wdata;
    wire ack;
    wire [31:0] rdata;
    wire error;

    // core-side inputs
    logic ready = 1'b1;
    logic [4:0] bi_pending = '0;
    logic [5:0] entries_used = '0;
    logic decode_miss = 1'b0;
    logic [51:6] decode_miss_hpa = '0;
    logic [2:0] stray_cpl = '0;
    logic birsp_error = 1'b0;
    wire [8*20-1:0] window_ctrl;
    wire [8*24-1:0] window_base;
    wire [8*24-1:0] window_size;
    wire [8*12-1:0] window_dpa_base;
    wire [4:0] bi_cap;
    wire ext_req;
    wire ext_write;
    wire [9:0] ext_index;
    wire [13:0] ext_wdata;
    logic ext_ack = 1'b0;
    logic [13:0] ext_rdata = '0;

    hdm_ahb port (
        .hclk(hclk),
        .hreset_n(hclk_stages[1]),
        .core_reset_n(core_to_hclk[1]),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hburst(3'd0),
        .hprot(4'd3),
        .hwdata(hwdata),
        .hready(hreadyout),
        .hreadyout(hreadyout),
        .hrdata(hrdata),
        .hresp(hresp),
        .req(req),
        .write(write),
        .word(word),
        .wdata(wdata),
        .ack_async(ack),
        .rdata_async(rdata),
        .error_async(error)
    );

    hdm_regs registers (
        .clk(clk),
        .clk_free(clk_free),
        .rst(rst),
        .req_async(req),
        .write_async(write),
        .word_async(word),
        .wdata_async(wdata),
        .ack(ack),
        .rdata(rdata),
        .error(error),
        .active(active),
        .window_ctrl(window_ctrl),
        .window_base(window_base),
        .window_size(window_size),
        .window_dpa_base(window_dpa_base),
        .bi_cap(bi_cap),
        .ready(ready),
        .bi_pending(bi_pending),
        .entries_used(entries_used),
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

    // extent map model: answers after 1 to 4 cycles and counts writes per entry
    logic [13:0] extent [1024];
    int extent_writes [1024];
    int extent_write_total = 0;
    bit extent_busy = 1'b0;
    int extent_wait = 0;

    initial begin
        for (int i = 0; i < 1024; i++) begin
            extent[i] = '0;
            extent_writes[i] = 0;
        end
    end

    always @(posedge clk_free) begin
        ext_ack <= 1'b0;
        if (rst) begin
            extent_busy <= 1'b0;
        end else if (extent_busy) begin
            if (extent_wait == 0) begin
                ext_ack <= 1'b1;
                extent_busy <= 1'b0;
                ext_rdata <= extent[ext_index];
                if (ext_write) begin
                    extent[ext_index] <= ext_wdata;
                    extent_writes[ext_index] <= extent_writes[ext_index] + 1;
                    extent_write_total <= extent_write_total + 1;
                end
            end else begin
                extent_wait <= extent_wait - 1;
            end
        end else if (ext_req && !ext_ack) begin
            extent_busy <= 1'b1;
            extent_wait <= $urandom_range(3);
        end
    end

    // count handshakes started
    int requests = 0;

    always @(posedge req)
        requests++;

    int errors = 0;
    int checks = 0;
    bit inject_error = 1'b0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 12)
            $display("FAIL registers: %0t ns: %s", $time / 1000, what);
    endtask

    // One AHB-Lite transfer. cycles counts the hclk edges from the end of
    // the address phase to the end of the data phase.
    task automatic access(input bit is_write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] data, output logic [31:0] read_value, output bit failed, output int cycles);
        bit first_error;
        @(negedge hclk);
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = is_write;
        hsize = size;
        while (hreadyout !== 1'b1)
            @(negedge hclk);
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = data;
        cycles = 1;
        first_error = 1'b0;
        while (hreadyout !== 1'b1) begin
            first_error = hresp;
            @(negedge hclk);
            cycles++;
        end
        read_value = hrdata;
        failed = hresp;
        if (failed && !first_error)
            fail($sformatf("ERROR response to %h was not two cycles long", address));
    endtask

    task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit failed;
        int cycles;
        access(1'b1, address, 3'd2, data, unused, failed, cycles);
        checks++;
        if (failed)
            fail($sformatf("write %h to %h got ERROR", data, address));
    endtask

    task automatic read_check(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] value;
        bit failed;
        int cycles;
        if (inject_error && address == 12'h000)
            expected = expected ^ 32'h1;
        access(1'b0, address, 3'd2, 32'd0, value, failed, cycles);
        checks++;
        if (failed)
            fail($sformatf("read of %h got ERROR", address));
        else if (value !== expected)
            fail($sformatf("read of %h gave %h, expected %h", address, value, expected));
    endtask

    task automatic expect_error(input bit is_write, input logic [11:0] address, input logic [2:0] size, input int max_cycles, input bit no_handshake);
        logic [31:0] value;
        bit failed;
        int cycles;
        int requests_before;
        requests_before = requests;
        access(is_write, address, size, 32'hFFFFFFFF, value, failed, cycles);
        checks++;
        if (!failed)
            fail($sformatf("access to %h size %0d did not get ERROR", address, size));
        if (cycles > max_cycles)
            fail($sformatf("ERROR for %h took %0d cycles", address, cycles));
        if (no_handshake && requests != requests_before)
            fail($sformatf("access to %h started a handshake", address));
    endtask

    // events on the core side, driven just after a rising edge
    task automatic core_event(input bit miss, input logic [51:6] address, input logic [2:0] stray, input bit birsp);
        @(posedge clk_free);
        #0.1;
        decode_miss = miss;
        decode_miss_hpa = address;
        stray_cpl = stray;
        birsp_error = birsp;
        @(posedge clk_free);
        #0.1;
        decode_miss = 1'b0;
        stray_cpl = 3'd0;
        birsp_error = 1'b0;
    endtask

    task automatic core_reset(input real width);
        rst_core_n = 1'b0;
        #(width);
        rst_core_n = 1'b1;
    endtask

    // The decoder refreshes one window a cycle, so the clock must run for
    // nine cycles after every change of the window registers.
    logic [8*80-1:0] window_last = '0;
    int settle = 0;

    always @(negedge clk_free) begin
        if ({window_ctrl, window_base, window_size, window_dpa_base} !== window_last)
            settle = 9;
        if (settle > 0 && !(active || rst))
            fail("clock stopped within nine cycles of a window write");
        if (settle > 0)
            settle--;
        window_last = {window_ctrl, window_base, window_size, window_dpa_base};
    end

    // expected window register values
    logic [31:0] window_expect [8][4];
    localparam logic [31:0] FIELD_MASK [4] = '{32'h000FF7F1, 32'h00FFFFFF, 32'h00FFFFFF, 32'h00000FFF};

    task automatic check_window_outputs();
        for (int i = 0; i < 8; i++) begin
            if (window_ctrl[20*i +: 20] !== window_expect[i][0][19:0] || window_base[24*i +: 24] !== window_expect[i][1][23:0] || window_size[24*i +: 24] !== window_expect[i][2][23:0] || window_dpa_base[12*i +: 12] !== window_expect[i][3][11:0])
                fail($sformatf("window %0d outputs differ from the registers", i));
        end
    endtask

    initial begin
        logic [31:0] value;
        logic [51:6] first_miss;
        bit failed;
        int cycles;
        int requests_before;
        int outcome_counts [3];
        inject_error = $test$plusargs("inject_error");

        // release both resets
        #20;
        rst_core_n = 1'b1;
        hresetn = 1'b1;
        #40;
        $display("registers: resets released");

        // identification, status and control after reset
        read_check(12'h000, 32'h48444D31);
        read_check(12'h008, 32'd16);
        ready = 1'b1;
        bi_pending = 5'd5;
        entries_used = 6'd33;
        read_check(12'h004, {10'd0, 6'd33, 3'd0, 5'd5, 7'd0, 1'b1});
        if (bi_cap !== 5'd16)
            fail("bi_cap is not 16 after reset");

        // control is clamped to 1..16
        foreach (outcome_counts[i])
            outcome_counts[i] = 0;
        for (int v = 0; v < 32; v += (v == 15 || v == 16) ? 1 : 5) begin
            write_ok(12'h008, 32'hFFFFFFE0 | v);
            read_check(12'h008, (v == 0) ? 1 : (v > 16) ? 16 : v);
            if (bi_cap !== ((v == 0) ? 5'd1 : (v > 16) ? 5'd16 : 5'(v)))
                fail($sformatf("bi_cap %0d after writing %0d", bi_cap, v));
        end
        write_ok(12'h008, 32'd16);
        $display("registers: identification, status and control checked");

        // every window register, read back through its mask
        for (int i = 0; i < 8; i++)
            for (int f = 0; f < 4; f++) begin
                value = $urandom();
                window_expect[i][f] = value & FIELD_MASK[f];
                write_ok(12'h100 + 12'(16 * i + 4 * f), value);
            end
        for (int i = 0; i < 8; i++)
            for (int f = 0; f < 4; f++)
                read_check(12'h100 + 12'(16 * i + 4 * f), window_expect[i][f]);
        check_window_outputs();
        $display("registers: 32 window registers written and read back");

        // unlisted addresses answer ERROR from the core side and change nothing
        for (int n = 0; n < 7; n++) begin
            logic [11:0] address;
            address = (n == 0) ? 12'h00C : (n == 1) ? 12'h024 : (n == 2) ? 12'h0FC : (n == 3) ? 12'h180 : (n == 4) ? 12'h1FC : (n == 5) ? 12'h208 : 12'hFFC;
            expect_error(1'b1, address, 3'd2, 20, 1'b0);
            expect_error(1'b0, address, 3'd2, 20, 1'b0);
        end
        check_window_outputs();

        // unsupported sizes and unaligned addresses answer ERROR without a handshake
        expect_error(1'b1, 12'h104, 3'd0, 4, 1'b1);
        expect_error(1'b1, 12'h104, 3'd1, 4, 1'b1);
        expect_error(1'b1, 12'h104, 3'd3, 4, 1'b1);
        expect_error(1'b1, 12'h105, 3'd2, 4, 1'b1);
        expect_error(1'b0, 12'h102, 3'd2, 4, 1'b1);
        read_check(12'h104, window_expect[0][1]);
        $display("registers: ERROR cases checked");

        // decode-miss counter and its address log
        first_miss = {14'h1234, 32'h89ABCDEF};
        for (int n = 0; n < 5; n++)
            core_event(1'b1, first_miss + 46'(n << 30), 3'd0, 1'b0);
        read_check(12'h010, 32'd5);
        read_check(12'h014, {first_miss[31:6], 5'd0, 1'b1});
        read_check(12'h018, {12'd0, first_miss[51:32]});
        write_ok(12'h010, 32'd0);
        read_check(12'h010, 32'd0);
        read_check(12'h014, 32'd0);

        // dropped completions and BIRsp errors
        core_event(1'b0, '0, 3'd3, 1'b1);
        core_event(1'b0, '0, 3'd4, 1'b0);
        core_event(1'b0, '0, 3'd1, 1'b1);
        read_check(12'h01C, 32'd8);
        read_check(12'h020, 32'd2);
        write_ok(12'h01C, 32'd0);
        write_ok(12'h020, 32'd0);
        read_check(12'h01C, 32'd0);
        read_check(12'h020, 32'd0);
        $display("registers: event counters checked");

        // extent entries, with the index wrapping from 1023 to 0
        write_ok(12'h200, 32'd1022);
        write_ok(12'h204, 32'h0000_3FFF);
        write_ok(12'h204, 32'h0000_1235);
        write_ok(12'h204, 32'h0000_0A2A);
        read_check(12'h200, 32'd1);
        if (extent[1022] !== 14'h3FF7 || extent[1023] !== 14'h1235 || extent[0] !== 14'h0A22)
            fail("extent entries were not written as expected");
        write_ok(12'h200, 32'd1022);
        read_check(12'h204, 32'h3FF7);
        read_check(12'h204, 32'h1235);
        read_check(12'h204, 32'h0A22);
        read_check(12'h200, 32'd1);
        $display("registers: extent access checked");

        // the clock request drops once the port is idle
        repeat (8) @(posedge clk_free);
        #0.1;
        if (active !== 1'b0)
            fail("active stays high while idle");

        // accesses while the core is in reset get ERROR within 4 cycles
        rst_core_n = 1'b0;
        #20;
        expect_error(1'b0, 12'h000, 3'd2, 4, 1'b1);
        expect_error(1'b1, 12'h104, 3'd2, 4, 1'b1);
        expect_error(1'b1, 12'h204, 3'd2, 4, 1'b1);
        rst_core_n = 1'b1;

        // an access in the first cycle after the core reset ends finishes
        access(1'b0, 12'h000, 3'd2, 32'd0, value, failed, cycles);
        checks++;
        if (!failed && value !== 32'h48444D31)
            fail("first read after the core reset returned wrong data");
        #60;
        read_check(12'h000, 32'h48444D31);
        read_check(12'h008, 32'd16);
        read_check(12'h104, 32'd0);
        for (int i = 0; i < 8; i++)
            for (int f = 0; f < 4; f++)
                window_expect[i][f] = 32'd0;
        check_window_outputs();
        $display("registers: core reset checked");

        // A core reset moved across an extent write in 1 ns steps: every
        // write is done once or not at all. A request raised just after a
        // short reset is taken by the core once it has seen req low, and then
        // lands on the entry that the reset index names.
        for (int step = 0; step < 80; step++) begin
            logic [9:0] entry;
            int total;
            entry = 10'(100 + step);
            write_ok(12'h200, 32'(entry));
            total = extent_write_total;
            fork
                begin
                    access(1'b1, 12'h204, 3'd2, 32'h0000_2AA1, value, failed, cycles);
                end
                begin
                    #(step);
                    core_reset(3.0);
                end
            join
            #100;
            checks++;
            if (extent_write_total - total > 1)
                fail($sformatf("reset at %0d ns: extent write done %0d times", step, extent_write_total - total));
            if (extent_write_total - total == 0)
                outcome_counts[0]++;
            else if (extent_writes[entry] == 1)
                outcome_counts[1]++;
            else
                outcome_counts[2]++;
        end
        $display("registers: core reset swept over 80 ns of a write, %0d done before the reset, %0d after it, %0d not done", outcome_counts[1], outcome_counts[2], outcome_counts[0]);
        if (outcome_counts[0] == 0 || outcome_counts[1] == 0)
            fail("the reset sweep did not reach both outcomes");
        read_check(12'h000, 32'h48444D31);

        // an hclk reset in mid-access leaves the core side counting
        fork
            begin
                access(1'b0, 12'h000, 3'd2, 32'd0, value, failed, cycles);
            end
            begin
                #10;
                hresetn = 1'b0;
                #12;
                hresetn = 1'b1;
            end
            begin
                for (int n = 0; n < 6; n++)
                    core_event(1'b0, '0, 3'd2, 1'b0);
            end
        join
        checks++;
        wait (hclk_stages[1] === 1'b1);
        access(1'b0, 12'h01C, 3'd2, 32'd0, value, failed, cycles);
        checks++;
        if (failed || value !== 32'd12)
            fail($sformatf("first access after the hclk reset: ERROR %0d, value %0d, expected 12", failed, value));
        read_check(12'h000, 32'h48444D31);
        $display("registers: hclk reset checked");

        $display("registers: %0d checks, %0d handshakes", checks, requests);
        if (errors == 0)
            $display("PASS registers: %0d checks", checks);
        else
            $display("FAIL registers: %0d errors in %0d checks", errors, checks);
        $finish;
    end

endmodule
