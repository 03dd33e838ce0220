// HDM window decoder

module hdm_decoder (
    input clk,
    input rst,
    input in_valid,
    input [51:6] in_hpa,
    input [3:0] in_ld,
    input [51:6] in_hpa_rwd,
    input [3:0] in_ld_rwd,
    input in_take_rwd,
    input [8*20-1:0] window_ctrl,
    input [8*24-1:0] window_base,
    input [8*24-1:0] window_size,
    input [8*12-1:0] window_dpa_base,
    output valid_d,
    output hit_d,
    output [2:0] window_d,
    output [39:6] dpa_d,
    output reg valid_q,
    output reg hit_q,
    output reg [2:0] window_q,
    output reg [39:6] dpa_q,
    input rev_valid,
    input [39:6] rev_dpa,
    input [2:0] rev_window,
    output rev_out_valid,
    output [51:6] rev_hpa,
    output [3:0] rev_ld
);

    // Residues modulo 3 are kept one-hot (bit j for residue j), so that the
    // sum of two residues is one AO222 per bit.
    function [2:0] mod3_add;
        input [2:0] a;
        input [2:0] b;
        begin
            mod3_add[0] = (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1]);
            mod3_add[1] = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]);
            mod3_add[2] = (a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]);
        end
    endfunction

    // double or negate a residue
    function [2:0] mod3_double;
        input [2:0] a;
        begin
            mod3_double = {a[1], a[2], a[0]};
        end
    endfunction

    // Return value[45:i] mod 3 at [3*i +: 3] for every i, by a
    // parallel-prefix scan from the top bit down.
    function [137:0] suffix_mod3;
        input [45:0] value;
        integer i;
        integer span;
        reg [2:0] upper;
        begin
            for (i = 0; i < 46; i = i + 1)
                suffix_mod3[3*i +: 3] = {1'b0, value[i], ~value[i]};
            for (span = 1; span < 46; span = span * 2) begin
                for (i = 0; i + span < 46; i = i + 1) begin
                    upper = suffix_mod3[3*(i+span) +: 3];
                    if (span == 1)
                        upper = mod3_double(upper);
                    suffix_mod3[3*i +: 3] = mod3_add(upper, suffix_mod3[3*i +: 3]);
                end
            end
        end
    endfunction

    // divide a 26-bit value by 3, given its suffix residues
    function [25:0] div3;
        input [25:0] value;
        input [77:0] residue;
        reg [80:0] above;
        integer i;
        begin
            above = {3'b001, residue};
            for (i = 0; i < 26; i = i + 1)
                div3[i] = above[3*i+5] | (above[3*i+4] & value[i]);
        end
    endfunction

    // Quotient of {carry, value} by 3, where carry is the remainder left by
    // the digits above value and residue holds the suffix residues of value.
    function [21:0] low_div3;
        input [21:0] value;
        input [68:0] residue;
        input [2:0] carry;
        reg [2:0] weighted;
        reg [2:0] above;
        integer i;
        begin
            for (i = 0; i < 22; i = i + 1) begin
                weighted = (i % 2 == 1) ? carry : mod3_double(carry);
                above = mod3_add(weighted, residue[3*(i+1) +: 3]);
                low_div3[i] = above[2] | (above[1] & value[i]);
            end
        end
    endfunction

    // Work out the constant terms of one window a cycle, in turn, with a
    // single divider. For 3, 6 and 12 ways the base is divided by 3, so that
    // stage 2 adds two quotients (HPA[51:28] / 3 and this one) and needs no
    // divider after its adder.
    reg [2:0] refresh;
    reg [7:0] refresh_select;

    always @(posedge clk) begin
        if (rst) begin
            refresh <= 3'd0;
            refresh_select <= 8'd1;
        end else begin
            refresh <= refresh + 3'd1;
            refresh_select <= {refresh_select[6:0], refresh_select[7]};
        end
    end

    // read the window in turn by a one-hot select
    reg [19:0] refresh_ctrl;
    reg [23:0] refresh_base;
    reg [11:0] refresh_dpa_base;
    integer t;

    always @(*) begin
        refresh_ctrl = 20'd0;
        refresh_base = 24'd0;
        refresh_dpa_base = 12'd0;
        for (t = 0; t < 8; t = t + 1) begin
            refresh_ctrl = refresh_ctrl | (window_ctrl[20*t +: 20] & {20{refresh_select[t]}});
            refresh_base = refresh_base | (window_base[24*t +: 24] & {24{refresh_select[t]}});
            refresh_dpa_base = refresh_dpa_base | (window_dpa_base[12*t +: 12] & {12{refresh_select[t]}});
        end
    end

    wire refresh_three = refresh_ctrl[7];
    wire [2:0] refresh_k = refresh_three ? {1'b0, refresh_ctrl[5:4]} : refresh_ctrl[6:4];
    wire [137:0] base_residue = suffix_mod3({22'd0, refresh_base});
    wire [25:0] base_quotient = div3({2'b00, refresh_base}, base_residue[77:0]);

    // register the division and the scaled DPA base, then finish the terms
    reg [2:0] refresh1;
    reg [23:0] divided1;
    reg [2:0] base_mod3_1;
    reg [15:0] scaled1;
    reg round_up1;

    always @(posedge clk) begin
        refresh1 <= refresh;
        divided1 <= refresh_three ? base_quotient[23:0] : refresh_base;
        base_mod3_1 <= base_residue[2:0];
        scaled1 <= {4'd0, refresh_dpa_base} << refresh_k;
        round_up1 <= refresh_three ? base_residue[0] : 1'b1;
    end

    // Take the DPA base times 2^k, minus the base or minus its third rounded
    // up. The carry bit below the sum adds the rounding.
    wire [26:0] reduced = {10'd0, scaled1, 1'b1} + {~{2'b00, divided1}, round_up1};
    wire [25:0] quotient_term = reduced[26:1];

    wire [7:0] window_ok;
    wire [8*4-1:0] window_shift;
    wire [8*3-1:0] window_target;
    wire [8*25-1:0] window_limit;
    wire [8*7-1:0] window_field;
    wire [8*26-1:0] window_quotient;
    wire [8*3-1:0] window_residue;

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : window
            // unpack the window registers
            wire [19:0] ctrl = window_ctrl[20*w +: 20];
            wire [23:0] base = window_base[24*w +: 24];
            wire enable = ctrl[0];
            wire [3:0] ways_code = ctrl[7:4];
            wire [2:0] ig = ctrl[10:8];
            wire [3:0] position = ctrl[15:12];

            // decode the way count as 2^k or 3 * 2^k
            wire three = ways_code[3];
            wire [2:0] k = three ? {1'b0, ways_code[1:0]} : ways_code[2:0];
            wire code_ok = (ways_code <= 4'd4) || (ways_code >= 4'd8 && ways_code <= 4'd10);
            wire [3:0] position_high = position >> k;
            wire position_ok = three ? (position_high <= 4'd2) : (position_high == 4'd0);
            wire config_ok = enable && code_ok && (ig != 3'd7) && position_ok;
            wire [3:0] shift = 4'd2 + {1'b0, ig} + {1'b0, k};

            // Hold the constant terms, so that no path runs from a window
            // register through a divider into the stage registers. The
            // register file keeps this clock running for nine cycles after a
            // window write, so every window is refreshed after it. Each window
            // adds its own end, because a shared adder behind the refresh
            // multiplexer is too slow.
            reg [25:0] quotient_held;
            reg [2:0] residue_held;
            reg [24:0] limit_held;

            always @(posedge clk) begin
                if (refresh1 == w) begin
                    quotient_held <= quotient_term;
                    residue_held <= base_mod3_1;
                end
            end

            always @(posedge clk)
                limit_held <= {1'b0, base} + {1'b0, window_size[24*w +: 24]};

            // find the residue that the granule index must have
            wire [2:0] position_residue = {position_high == 4'd2, position_high == 4'd1, position_high == 4'd0};
            wire [2:0] target = mod3_add(position_residue, shift[0] ? mod3_double(residue_held) : residue_held);

            assign window_ok[w] = config_ok;
            assign window_shift[4*w +: 4] = shift;
            assign window_target[3*w +: 3] = shift[0] ? mod3_double(target) : target;
            assign window_limit[25*w +: 25] = limit_held;
            assign window_field[7*w +: 7] = {three, k, ig};
            assign window_quotient[26*w +: 26] = quotient_held;
            assign window_residue[3*w +: 3] = residue_held;
        end
    endgenerate

    // Match the Req side's message (a BIConflict or a Req, on in_hpa) and
    // the RwD side's in two copies of the front end, so that the arbiter's
    // choice between them waits only for the stage registers
    wire [2*46-1:0] side_hpa = {in_hpa_rwd, in_hpa};
    wire [2*4-1:0] side_ld = {in_ld_rwd, in_ld};
    wire [2*8-1:0] side_match;
    wire [2*24-1:0] side_quotient;
    wire [2*3-1:0] side_mod3;
    genvar side;
    genvar x;

    generate
        for (side = 0; side < 2; side = side + 1) begin : front
            // split the line address at the 256 MB boundary
            wire [51:6] hpa = side_hpa[46*side +: 46];
            wire [23:0] hpa_high = hpa[51:28];
            wire [21:0] hpa_low = hpa[27:6];

            // take the residues of the line address above each bit
            wire [137:0] line_residue = suffix_mod3(hpa);
            wire [77:0] high_residue = {3'b001, 3'b001, line_residue[137:66]};
            wire [25:0] high_quotient = div3({2'b00, hpa_high}, high_residue);

            for (x = 0; x < 8; x = x + 1) begin : check
                wire [2:0] ig = window_field[7*x +: 3];
                wire [2:0] k = window_field[7*x + 3 +: 3];
                wire three = window_field[7*x + 6];
                wire [3:0] position = window_ctrl[20*x + 12 +: 4];
                wire [3:0] ld = window_ctrl[20*x + 16 +: 4];

                // The granule index is the line address shifted down, so
                // its residue times 2^shift is the residue of the address
                // less that of the bits shifted out. Only the short
                // reduction of those bits depends on the window, which keeps
                // a per-window select off the address path.
                wire [15:0] below_mask = ~(16'hffff << window_shift[4*x +: 4]);
                wire [137:0] below_residue = suffix_mod3({30'd0, hpa[21:6] & below_mask});
                wire [2:0] expected_residue = mod3_add(below_residue[2:0], window_target[3*x +: 3]);

                // check the address range
                wire in_range = (hpa_high >= window_base[24*x +: 24]) && ({1'b0, hpa_high} < window_limit[25*x +: 25]);

                // compare the granule index modulo the way count with the position
                wire [21:0] granule = hpa_low >> ({1'b0, ig} + 4'd2);
                wire low_ok = ((granule[3:0] ^ position) & ~(4'hf << k)) == 4'd0;
                wire residue_ok = !three || ((line_residue[2:0] & expected_residue) != 3'd0);

                assign side_match[8*side + x] = window_ok[x] && in_range && (ld == side_ld[4*side +: 4]) && low_ok && residue_ok;
            end

            assign side_quotient[24*side +: 24] = high_quotient[23:0];
            assign side_mod3[3*side +: 3] = line_residue[68:66];
        end
    endgenerate

    wire [7:0] match = in_take_rwd ? side_match[15:8] : side_match[7:0];
    wire [51:6] chosen_hpa = in_take_rwd ? in_hpa_rwd : in_hpa;

    // register stage 1
    reg valid1;
    reg hit1;
    reg [7:0] first1;
    reg [23:0] high1;
    reg [23:0] high_quotient1;
    reg [2:0] high_mod3_1;
    reg [21:0] low1;

    always @(posedge clk) begin
        if (rst) begin
            valid1 <= 1'b0;
            hit1 <= 1'b0;
        end else begin
            valid1 <= in_valid;
            hit1 <= in_valid && (match != 8'd0);
        end
    end

    // Pick the lowest-numbered matching window, and its way count and granule
    // by a tree of multiplexers that needs no one-hot select.
    wire [7:0] first = match & (~match + 8'd1);
    reg [27:0] pair_field;
    reg [3:0] pair_match;
    reg [13:0] quad_field;
    reg [6:0] first_field;
    integer m;

    always @* begin
        for (m = 0; m < 4; m = m + 1) begin
            pair_field[7*m +: 7] = match[2*m] ? window_field[14*m +: 7] : window_field[14*m+7 +: 7];
            pair_match[m] = match[2*m] || match[2*m+1];
        end
        for (m = 0; m < 2; m = m + 1)
            quad_field[7*m +: 7] = pair_match[2*m] ? pair_field[14*m +: 7] : pair_field[14*m+7 +: 7];
        first_field = (pair_match[0] || pair_match[1]) ? quad_field[6:0] : quad_field[13:7];
    end

    reg three1;
    reg [2:0] k1;
    reg [2:0] ig1;

    always @(posedge clk) begin
        first1 <= first;
        three1 <= first_field[6];
        k1 <= first_field[5:3];
        ig1 <= first_field[2:0];
        high1 <= chosen_hpa[51:28];
        high_quotient1 <= in_take_rwd ? side_quotient[47:24] : side_quotient[23:0];
        high_mod3_1 <= in_take_rwd ? side_mod3[5:3] : side_mod3[2:0];
        low1 <= chosen_hpa[27:6];
    end

    // select the window terms
    reg [2:0] index;
    reg [25:0] selected_quotient;
    reg [2:0] selected_mod3;
    integer n;

    always @* begin
        index = 3'd0;
        selected_quotient = 26'd0;
        selected_mod3 = 3'd0;
        for (n = 0; n < 8; n = n + 1) begin
            index = index | ({3{first1[n]}} & n[2:0]);
            selected_quotient = selected_quotient | ({26{first1[n]}} & window_quotient[26*n +: 26]);
            selected_mod3 = selected_mod3 | ({3{first1[n]}} & window_residue[3*n +: 3]);
        end
    end

    // add the quotients, with the carry from the remainders
    wire [25:0] operand = three1 ? {2'b00, high_quotient1} : {2'b00, high1};
    wire [2:0] carry_term = three1 ? mod3_double(selected_mod3) : 3'b001;
    wire carry = three1 && ((high_mod3_1[1] && carry_term[2]) || (high_mod3_1[2] && carry_term[1]) || (high_mod3_1[2] && carry_term[2]));
    wire [2:0] remainder = mod3_add(high_mod3_1, carry_term);
    wire [26:0] sum = {operand, 1'b1} + {selected_quotient, carry};
    wire [25:0] upper = sum[26:1];

    // Divide the low part for each remainder that the high part may leave,
    // so that only a three-way select waits for the window terms
    wire [137:0] low_residue = suffix_mod3({24'd0, low1});
    wire [21:0] lower_by_0 = low_div3(low1, low_residue[68:0], 3'b001);
    wire [21:0] lower_by_1 = low_div3(low1, low_residue[68:0], 3'b010);
    wire [21:0] lower_by_2 = low_div3(low1, low_residue[68:0], 3'b100);
    wire [21:0] lower_three = ({22{remainder[0]}} & lower_by_0) | ({22{remainder[1]}} & lower_by_1) | ({22{remainder[2]}} & lower_by_2);
    wire [21:0] lower = three1 ? lower_three : low1;

    // divide by the power of two and put back the offset within the granule
    wire [47:0] quotient = {upper, lower} >> k1;
    wire [7:0] within_mask = ~(8'hff << ({1'b0, ig1} + 4'd2));
    wire [7:0] low_byte = (quotient[7:0] & ~within_mask) | (low1[7:0] & within_mask);
    wire overflow = quotient[47:34] != 14'd0;

    assign valid_d = valid1;
    assign hit_d = hit1 && !overflow;
    assign window_d = index;
    assign dpa_d = {quotient[33:8], low_byte};

    // register stage 2
    always @(posedge clk) begin
        if (rst) begin
            valid_q <= 1'b0;
            hit_q <= 1'b0;
        end else begin
            valid_q <= valid_d;
            hit_q <= hit_d;
        end
    end

    always @(posedge clk) begin
        window_q <= window_d;
        dpa_q <= dpa_d;
    end

    // Reverse path: subtract every window's DPA base while the victim
    // window is looked up, so that the subtraction does not wait for the
    // window multiplexer
    reg [8*12-1:0] rev_offsets;
    integer r;

    always @(*) begin
        for (r = 0; r < 8; r = r + 1)
            rev_offsets[12*r +: 12] = rev_dpa[39:28] - window_dpa_base[12*r +: 12];
    end

    wire [19:0] rev_ctrl = window_ctrl[20*rev_window +: 20];
    wire [23:0] rev_base = window_base[24*rev_window +: 24];
    wire [11:0] rev_offset_high = rev_offsets[12*rev_window +: 12];
    wire rev_three = rev_ctrl[7];
    wire [2:0] rev_k = rev_three ? {1'b0, rev_ctrl[5:4]} : rev_ctrl[6:4];
    wire [2:0] rev_ig = rev_ctrl[10:8];
    wire [3:0] rev_position = rev_ctrl[15:12];

    // scale the device granule index by the way count, and put back the position
    wire [33:0] device_offset = {rev_offset_high, rev_dpa[27:6]};
    wire [7:0] rev_mask = ~(8'hff << ({1'b0, rev_ig} + 4'd2));
    wire [37:0] granule_term = {4'd0, device_offset[33:8], device_offset[7:0] & ~rev_mask} << rev_k;
    wire [11:0] position_term = ({8'd0, rev_position} << ({1'b0, rev_ig} + 4'd2)) | {4'd0, device_offset[7:0] & rev_mask};

    // register reverse stage 1
    reg rev_valid1;
    reg [38:0] tripled1;
    reg [37:0] granule_term1;
    reg [11:0] position_term1;
    reg [23:0] rev_base1;
    reg [3:0] rev_ld1;

    always @(posedge clk) begin
        if (rst)
            rev_valid1 <= 1'b0;
        else
            rev_valid1 <= rev_valid;
    end

    always @(posedge clk) begin
        tripled1 <= rev_three ? {granule_term, 1'b0} : 39'd0;
        granule_term1 <= granule_term;
        position_term1 <= position_term;
        rev_base1 <= rev_base;
        rev_ld1 <= rev_ctrl[19:16];
    end

    // Add the terms and the window base, first reducing the three to a sum
    // and a carry word so that one carry chain is left
    wire [45:0] term_a = {8'd0, granule_term1};
    wire [45:0] term_b = {7'd0, tripled1};
    wire [45:0] term_c = {rev_base1, 10'd0, position_term1};
    wire [45:0] partial_sum = term_a ^ term_b ^ term_c;
    wire [45:0] partial_carry = (term_a & term_b) | (term_a & term_c) | (term_b & term_c);
    wire [45:0] hpa_sum = partial_sum + {partial_carry[44:0], 1'b0};

    // register reverse stage 2
    reg rev_valid2;
    reg [45:0] rev_hpa2;
    reg [3:0] rev_ld2;

    always @(posedge clk) begin
        if (rst)
            rev_valid2 <= 1'b0;
        else
            rev_valid2 <= rev_valid1;
    end

    always @(posedge clk) begin
        rev_hpa2 <= hpa_sum;
        rev_ld2 <= rev_ld1;
    end

    assign rev_out_valid = rev_valid2;
    assign rev_hpa = rev_hpa2;
    assign rev_ld = rev_ld2;

endmodule
