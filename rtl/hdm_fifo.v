// Flop FIFO

module hdm_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4,
    parameter COUNT_WIDTH = 3,
    parameter ONE_HOT_READ = 0
) (
    input clk,
    input rst,
    input push,
    input [WIDTH-1:0] push_data,
    input pop,
    output [WIDTH-1:0] head,
    output [WIDTH-1:0] head_after,
    output reg not_empty,
    output reg [COUNT_WIDTH-1:0] count
);

    localparam POINTER_WIDTH = (DEPTH > 32) ? 6 : (DEPTH > 16) ? 5 : (DEPTH > 8) ? 4 : (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;

    reg [WIDTH-1:0] slots [0:DEPTH-1];
    reg [POINTER_WIDTH-1:0] write_pointer;
    reg [POINTER_WIDTH-1:0] read_pointer;

    // A wide queue reads its head by a one-hot copy of the read pointer,
    // which takes one AND-OR level instead of a tree of multiplexers
    reg [DEPTH-1:0] read_select;
    reg [WIDTH-1:0] selected;
    integer slot;

    always @(posedge clk) begin
        if (rst)
            read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
        else if (pop)
            read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end

    always @(*) begin
        selected = {WIDTH{1'b0}};
        for (slot = 0; slot < DEPTH; slot = slot + 1)
            selected = selected | (slots[slot] & {WIDTH{read_select[slot]}});
    end

    assign head = ONE_HOT_READ ? selected : slots[read_pointer];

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

    // Keep the empty flag in a flop of its own, so that the readers do not
    // wait for a compare of the count
    always @(posedge clk) begin
        if (rst)
            not_empty <= 1'b0;
        else if (push && !pop)
            not_empty <= 1'b1;
        else if (pop && !push)
            not_empty <= (count != 1);
    end

endmodule
