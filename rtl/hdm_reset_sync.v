// Reset synchronizer

module hdm_reset_sync (
    input clk,
    input reset_n,
    output sync_reset_n
);

    // The kit has no asynchronous-reset flop with a Q output, so both stages
    // use DFFASRHQNx1 and take their output from QN. The first stage is
    // cleared and the second is set by reset_n, which makes both QN outputs
    // follow the reset at once and release it after two edges of clk.
    wire stage1_qn;
    wire stage2_qn;

    DFFASRHQNx1_ASAP7_75t_R stage1 (
        .CLK(clk),
        .D(1'b1),
        .RESETN(reset_n),
        .SETN(1'b1),
        .QN(stage1_qn)
    );

    DFFASRHQNx1_ASAP7_75t_R stage2 (
        .CLK(clk),
        .D(stage1_qn),
        .RESETN(1'b1),
        .SETN(reset_n),
        .QN(stage2_qn)
    );

    assign sync_reset_n = stage2_qn;

endmodule
