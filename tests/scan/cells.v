// Sequential cell models for the scan simulation

`timescale 1ns/10ps

// Scan flop, output inverted as in SDFH
module scan_model_sdfh (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

// Plain flop with inverted output
module scan_model_dffhqn (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK)
        QN <= ~D;
endmodule

// Flop with asynchronous reset and set, inverted output
module scan_model_dffasrhqn (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input D, RESETN, SETN, CLK;

    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!RESETN)
            QN <= 1'b1;
        else if (!SETN)
            QN <= 1'b0;
        else
            QN <= ~D;
endmodule

// Lockup latch, open while CLK is low
module scan_model_dll (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(D or CLK)
        if (!CLK)
            Q <= D;
endmodule

// Integrated clock gate
// The enable latch is open while CLK is low, as in ICGx1. Its output is
// updated with a nonblocking assignment like every flop here, so a gated
// clock edge never sees a value written on the same edge.
module scan_model_icg (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enabled;

    always @(ENA or SE or CLK)
        if (!CLK)
            enabled <= ENA | SE;

    assign GCLK = CLK & enabled;
endmodule
