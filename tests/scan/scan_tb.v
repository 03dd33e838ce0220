// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

    reg scan_clk = 1'b0;
    reg [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    `include "chains.vh"

    localparam integer CHECKED = 300;
    localparam integer CYCLES = MAX_LENGTH + CHECKED;

    reg pattern [0:CHAINS-1][0:CYCLES-1];
    integer checked [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer first_mismatch [0:CHAINS-1];
    integer seed;
    integer chain;
    integer cycle;
    integer passed;
    integer failed;
    reg expected;

    // Scan clock at 100 MHz
    always #5 scan_clk = ~scan_clk;

    initial begin
        // Draw a pattern for every chain
        seed = 32'h5ca7_0001;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
                pattern[chain][cycle] = $random(seed);
            checked[chain] = 0;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
        end
        $display("scan_tb: shifting %0d cycles through %0d chains", CYCLES, CHAINS);

        // Shift, one bit a cycle on each chain
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            #1;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (first_mismatch[chain] < 0)
                            first_mismatch[chain] = cycle;
                    end
                end
                scan_in[chain] = pattern[chain][cycle];
            end
            if (cycle % 200 == 0)
                $display("scan_tb: cycle %0d", cycle);
            @(negedge scan_clk);
        end

        // Report every chain
        passed = 0;
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (mismatches[chain] == 0 && checked[chain] >= CHECKED) begin
                passed = passed + 1;
                $display("scan_tb: chain %0d PASS, length %0d, %0s, %0d bits checked",
                         chain, length[chain], inverted[chain] ? "inverting" : "non-inverting",
                         checked[chain]);
            end else begin
                failed = failed + 1;
                $display("scan_tb: chain %0d FAIL, length %0d, %0d of %0d bits wrong, first at cycle %0d",
                         chain, length[chain], mismatches[chain], checked[chain], first_mismatch[chain]);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
