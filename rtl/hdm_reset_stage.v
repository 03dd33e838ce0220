// Regional reset stage

module hdm_reset_stage (
    input clk,
    input reset_n,
    output reset
);

    // Take a kit flop, because synthesis merges flops that share their input
    // and would leave one stage driving every region's reset across the die
    DFFHQNx1_ASAP7_75t_R stage (
        .CLK(clk),
        .D(reset_n),
        .QN(reset)
    );

endmodule
