// Clock multiplexer

module hdm_clock_mux (
    input clk_functional,
    input clk_test,
    input select,
    output clk_out
);

    // The kit has no two-input multiplexer cell, so the output is one AO22
    // instance that constraints can name (mux/Y). select is static in each
    // mode, and its inverter is not on a clock path.
    wire select_n = ~select;

    AO22x2_ASAP7_75t_R mux (
        .A1(clk_functional),
        .A2(select_n),
        .B1(clk_test),
        .B2(select),
        .Y(clk_out)
    );

endmodule
