// Kit-cell wrapper unit bench

`timescale 1ns/1ps

module cells_tb;

    reg clk = 1'b0;
    reg clk_test = 1'b0;
    reg reset_n = 1'b0;
    reg stage_reset_n = 1'b1;
    reg enable = 1'b0;
    reg test_enable = 1'b0;
    reg select = 1'b0;
    reg rst = 1'b1;
    reg [3:0] d = 4'd0;
    wire sync_reset_n;
    wire stage_reset;
    wire gated_clk;
    wire clk_out;
    wire [3:0] q;
    integer errors = 0;
    integer gated_edges = 0;
    integer out_edges = 0;
    integer cycle;
    reg [3:0] lag = 4'd1;

    always #0.5 clk = ~clk;
    always #2.5 clk_test = ~clk_test;

    hdm_reset_sync reset_sync (
        .clk(clk),
        .reset_n(reset_n),
        .sync_reset_n(sync_reset_n)
    );

    hdm_reset_stage reset_stage (
        .clk(clk),
        .reset_n(stage_reset_n),
        .reset(stage_reset)
    );

    hdm_clock_gate clock_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(test_enable),
        .gated_clk(gated_clk)
    );

    hdm_clock_mux clock_mux (
        .clk_functional(clk),
        .clk_test(clk_test),
        .select(select),
        .clk_out(clk_out)
    );

    hdm_sync #(.WIDTH(4)) sync (
        .clk(clk),
        .rst(rst),
        .d(d),
        .q(q)
    );

    always @(posedge gated_clk)
        gated_edges = gated_edges + 1;

    always @(posedge clk_out)
        out_edges = out_edges + 1;

    task check;
        input condition;
        input [8*48-1:0] what;
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL cells: %0s at %0t", what, $time);
            end
        end
    endtask

    initial begin
        // expect a wrong lag when asked to, to show that the bench can fail
        if ($test$plusargs("inject_error"))
            lag = 4'd2;

        // reset synchronizer: asserts at once, releases after two edges
        #3.2;
        check(sync_reset_n === 1'b0, "sync_reset_n low in reset");
        reset_n = 1'b1;
        @(posedge clk);
        #0.1;
        check(sync_reset_n === 1'b0, "sync_reset_n released after one edge");
        @(posedge clk);
        #0.1;
        check(sync_reset_n === 1'b1, "sync_reset_n not released after two edges");
        #0.2;
        reset_n = 1'b0;
        #0.01;
        check(sync_reset_n === 1'b0, "sync_reset_n did not assert at once");
        reset_n = 1'b1;
        $display("cells: reset synchronizer checked");

        // reset stage: its input inverted, one edge later
        @(negedge clk);
        stage_reset_n = 1'b0;
        @(negedge clk);
        check(stage_reset === 1'b1, "reset stage not asserted one edge after its input");
        stage_reset_n = 1'b1;
        #0.2;
        check(stage_reset === 1'b1, "reset stage released before an edge");
        @(negedge clk);
        check(stage_reset === 1'b0, "reset stage not released one edge after its input");
        $display("cells: reset stage checked");

        // clock gate: closed, open, and open for test
        @(negedge clk);
        gated_edges = 0;
        repeat (4) @(negedge clk);
        check(gated_edges == 0, "gate passed an edge while closed");
        enable = 1'b1;
        repeat (4) @(negedge clk);
        check(gated_edges == 4, "gate did not pass four edges while enabled");
        enable = 1'b0;
        test_enable = 1'b1;
        gated_edges = 0;
        repeat (4) @(negedge clk);
        check(gated_edges == 4, "gate did not open for test_enable");
        test_enable = 1'b0;
        $display("cells: clock gate checked");

        // clock multiplexer
        out_edges = 0;
        #20;
        check(out_edges == 20, "mux did not pass clk_functional");
        select = 1'b1;
        #0.01;
        out_edges = 0;
        #20;
        check(out_edges == 4, "mux did not pass clk_test");
        select = 1'b0;
        $display("cells: clock multiplexer checked");

        // synchronizer: two edges of latency
        @(negedge clk);
        rst = 1'b0;
        for (cycle = 0; cycle < 20; cycle = cycle + 1) begin
            d = cycle[3:0];
            @(negedge clk);
            if (cycle >= 2)
                check(q === cycle[3:0] - lag, "synchronizer output is not two edges late");
        end
        $display("cells: synchronizer checked");

        if (errors == 0)
            $display("PASS cells");
        else
            $display("FAIL cells: %0d errors", errors);
        $finish;
    end

endmodule
