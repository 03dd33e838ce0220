// Flop FIFO

module hdm_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4,
    parameter COUNT_WIDTH = 3
) (
    input clk,
    input rst,
    input push,
    input [WIDTH-1:0] push_data,
    input pop,
    output [WIDTH-1:0] head,
    output [WIDTH-1:0] head_after,
    output not_empty,
    output reg [COUNT_WIDTH-1:0] count
);

    localparam POINTER_WIDTH = (DEPTH > 32) ? 6 : (DEPTH > 16) ? 5 : (DEPTH > 8) ? 4 : (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;

    reg [WIDTH-1:0] slots [0:DEPTH-1];
    reg [POINTER_WIDTH-1:0] write_pointer;
    reg [POINTER_WIDTH-1:0] read_pointer;

    assign head = slots[read_pointer];
    assign not_empty = (count != 0);

    // Head after this edge, for a copy kept outside. A word pushed into an
    // empty queue, or behind the last word popped, becomes the head.
    wire [POINTER_WIDTH-1:0] read_pointer_following = (read_pointer == DEPTH - 1) ? 0 : read_pointer + 1'b1;
    wire head_filled = (count == 0) || (count == 1 && pop);

    assign head_after = head_filled ? push_data : pop ? slots[read_pointer_following] : head;

    // store
    always @(posedge clk) begin
        if (push)
            slots[write_pointer] <= push_data;
    end

    // pointers and count
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 0;
            read_pointer <= 0;
            count <= 0;
        end else begin
            if (push)
                write_pointer <= (write_pointer == DEPTH - 1) ? 0 : write_pointer + 1'b1;
            if (pop)
                read_pointer <= (read_pointer == DEPTH - 1) ? 0 : read_pointer + 1'b1;
            if (push && !pop)
                count <= count + 1'b1;
            else if (pop && !push)
                count <= count - 1'b1;
        end
    end

endmodule
