// Output skid buffer

module hdm_skid #(
    parameter WIDTH = 8
) (
    input clk,
    input rst,
    input in_valid,
    input [WIDTH-1:0] in_data,
    output in_ready,
    output reg out_valid,
    output reg [WIDTH-1:0] out_data,
    input out_ready
);

    reg spare_valid;
    reg [WIDTH-1:0] spare_data;

    // The port's ready only steers these two registers. The source sees
    // the registered spare state, so a word taken late lands in the spare.
    assign in_ready = !spare_valid;

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (!out_valid || out_ready) begin
            out_valid <= spare_valid || in_valid;
            spare_valid <= 1'b0;
        end else if (in_valid) begin
            spare_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!out_valid || out_ready)
            out_data <= spare_valid ? spare_data : in_data;
    end

    always @(posedge clk) begin
        if (out_valid && !out_ready && in_valid && !spare_valid)
            spare_data <= in_data;
    end

endmodule
