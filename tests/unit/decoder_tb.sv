// Decoder unit bench

`timescale 1ns/1ps

module decoder_tb;

    localparam int ROUNDS = 168;
    localparam int PER_ROUND = 160;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic in_valid = 1'b0;
    logic [51:6] in_hpa = '0;
    logic [3:0] in_ld = '0;
    logic [8*20-1:0] window_ctrl = '0;
    logic [8*24-1:0] window_base = '0;
    logic [8*24-1:0] window_size = '0;
    logic [8*12-1:0] window_dpa_base = '0;
    logic rev_valid = 1'b0;
    logic [39:6] rev_dpa = '0;
    logic [2:0] rev_window = '0;

    wire valid_d;
    wire hit_d;
    wire [2:0] window_d;
    wire [39:6] dpa_d;
    wire valid_q;
    wire hit_q;
    wire [2:0] window_q;
    wire [39:6] dpa_q;
    wire rev_out_valid;
    wire [51:6] rev_hpa;
    wire [3:0] rev_ld;

    hdm_decoder dut (
        .clk(clk),
        .rst(rst),
        .in_valid(in_valid),
        .in_hpa(in_hpa),
        .in_ld(in_ld),
        .window_ctrl(window_ctrl),
        .window_base(window_base),
        .window_size(window_size),
        .window_dpa_base(window_dpa_base),
        .valid_d(valid_d),
        .hit_d(hit_d),
        .window_d(window_d),
        .dpa_d(dpa_d),
        .valid_q(valid_q),
        .hit_q(hit_q),
        .window_q(window_q),
        .dpa_q(dpa_q),
        .rev_valid(rev_valid),
        .rev_dpa(rev_dpa),
        .rev_window(rev_window),
        .rev_out_valid(rev_out_valid),
        .rev_hpa(rev_hpa),
        .rev_ld(rev_ld)
    );

    always #0.5 clk = ~clk;

    // stop a hung run
    initial begin
        #2000000;
        $display("FAIL decoder: watchdog expired");
        $finish;
    end

    // way counts of the valid codes, 0 for a disabled code
    function automatic int ways_of(input logic [3:0] code);
        case (code)
            4'd0: return 1;
            4'd1: return 2;
            4'd2: return 4;
            4'd3: return 8;
            4'd4: return 16;
            4'd8: return 3;
            4'd9: return 6;
            4'd10: return 12;
            default: return 0;
        endcase
    endfunction

    typedef struct packed {
        logic valid;
        logic matched;
        logic hit;
        logic [2:0] window;
        logic [39:6] dpa;
        logic [51:6] hpa;
        logic [3:0] ld;
    } expect_t;

    // HPA to DPA exactly as the interface's address-decoding rule states it
    function automatic expect_t reference(input logic valid, input logic [51:6] hpa, input logic [3:0] ld);
        expect_t result;
        longint unsigned address;
        longint unsigned low;
        longint unsigned high;
        longint unsigned offset;
        longint unsigned granule;
        longint unsigned granule_byte;
        longint unsigned dpa;
        logic [19:0] ctrl;
        int ways;
        int ig;
        result = '0;
        result.valid = valid;
        result.hpa = hpa;
        address = {12'd0, hpa, 6'd0};
        for (int i = 0; i < 8; i++) begin
            ctrl = window_ctrl[20*i +: 20];
            ways = ways_of(ctrl[7:4]);
            ig = int'(ctrl[10:8]);
            low = longint'(window_base[24*i +: 24]) << 28;
            high = (longint'(window_base[24*i +: 24]) + longint'(window_size[24*i +: 24])) << 28;
            if (!ctrl[0] || ways == 0 || ig == 7 || ctrl[19:16] != ld)
                continue;
            if (address < low || address >= high)
                continue;
            offset = address - low;
            granule = offset >> (8 + ig);
            granule_byte = offset & ((64'd1 << (8 + ig)) - 1);
            if (granule % ways != longint'(ctrl[15:12]))
                continue;
            dpa = (longint'(window_dpa_base[12*i +: 12]) << 28) + ((granule / ways) << (8 + ig)) + granule_byte;
            result.matched = 1'b1;
            result.hit = valid && dpa < (64'd1 << 40);
            result.window = 3'(i);
            result.dpa = dpa[39:6];
            result.ld = ctrl[19:16];
            return result;
        end
        return result;
    endfunction

    function automatic logic [63:0] random64();
        return {$urandom(), $urandom()};
    endfunction

    // random windows, with window 0 taking the code and ig under test
    logic [3:0] codes [8] = '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd8, 4'd9, 4'd10};

    task automatic configure(input int round);
        logic [19:0] ctrl;
        logic [3:0] code;
        logic [2:0] ig;
        logic [23:0] size;
        int ways;
        for (int i = 0; i < 8; i++) begin
            code = codes[$urandom_range(7)];
            ig = 3'($urandom_range(6));
            if (i == 0) begin
                code = codes[round % 8];
                ig = 3'((round / 8) % 7);
            end
            if (i != 0 && $urandom_range(15) == 0)
                code = 4'($urandom_range(15));
            if (i != 0 && $urandom_range(15) == 0)
                ig = 3'd7;
            ways = ways_of(code);
            ctrl = '0;
            ctrl[0] = (i == 0) || ($urandom_range(7) != 0);
            ctrl[7:4] = code;
            ctrl[10:8] = ig;
            ctrl[15:12] = (ways > 0 && $urandom_range(9) != 0) ? 4'($urandom_range(ways - 1)) : 4'($urandom_range(15));
            ctrl[19:16] = 4'($urandom_range(3));
            window_ctrl[20*i +: 20] = ctrl;
            case ($urandom_range(3))
                0: size = 24'($urandom_range(4) );
                1: size = 24'($urandom_range(64, 1));
                2: size = 24'($urandom_range(24'hffff, 1));
                default: size = 24'($urandom());
            endcase
            if (i == 0)
                size = 24'($urandom_range(2048, 1));
            window_size[24*i +: 24] = size;
            window_base[24*i +: 24] = ($urandom_range(7) == 0) ? 24'hffffff - size : 24'($urandom());
            window_dpa_base[12*i +: 12] = (i != 0 && $urandom_range(3) == 0) ? 12'hfff - 12'($urandom_range(3)) : 12'($urandom_range(2047));
        end
    endtask

    // pick an HPA: a granule this device owns, anywhere in a window, or anywhere
    task automatic pick_address(output logic [51:6] hpa, output logic [3:0] ld);
        int i;
        int ways;
        int ig;
        logic [19:0] ctrl;
        longint unsigned span;
        longint unsigned granules;
        longint unsigned granule;
        longint unsigned offset;
        logic [63:0] address;
        i = ($urandom_range(1) == 0) ? 0 : $urandom_range(7);
        ctrl = window_ctrl[20*i +: 20];
        ways = ways_of(ctrl[7:4]);
        ig = int'(ctrl[10:8]);
        span = longint'(window_size[24*i +: 24]) << 28;
        ld = ($urandom_range(15) == 0) ? 4'($urandom_range(15)) : ctrl[19:16];
        address = random64();
        case ($urandom_range(9))
            0, 1: begin
                address[63:52] = '0;
            end
            2, 3, 4: begin
                if (span != 0)
                    address = (longint'(window_base[24*i +: 24]) << 28) + (random64() % span);
            end
            default: begin
                if (span != 0 && ways != 0 && ig != 7) begin
                    granules = span >> (8 + ig);
                    granule = (granules > ways) ? (random64() % (granules / ways)) * ways + ctrl[15:12] : ctrl[15:12];
                    offset = (granule << (8 + ig)) + (random64() & ((64'd1 << (8 + ig)) - 1));
                    if (offset >= span)
                        offset = random64() % span;
                    address = (longint'(window_base[24*i +: 24]) << 28) + offset;
                end
            end
        endcase
        hpa = address[51:6];
    endtask

    // history of driven values, indexed by cycle modulo 4
    expect_t forward [4];
    expect_t reverse [4];
    int cycle = 0;
    int checks = 0;
    int hits = 0;
    int misses = 0;
    int overflows = 0;
    int round_trips = 0;
    int errors = 0;
    bit inject_error = 1'b0;
    bit combination_hit [8][7];

    task automatic fail(input string what);
        errors++;
        if (errors <= 10)
            $display("FAIL decoder: cycle %0d: %s", cycle, what);
    endtask

    // compare outputs with the values driven one and two cycles earlier
    task automatic check_outputs();
        expect_t due;
        expect_t early;
        expect_t back;
        due = forward[(cycle + 2) % 4];
        early = forward[(cycle + 3) % 4];
        back = reverse[(cycle + 2) % 4];
        if (inject_error && due.hit)
            due.dpa = due.dpa ^ 34'd1;
        if (valid_d !== early.valid || hit_d !== early.hit)
            fail($sformatf("valid_d/hit_d %b%b, expected %b%b", valid_d, hit_d, early.valid, early.hit));
        if (early.hit && (window_d !== early.window || dpa_d !== early.dpa))
            fail($sformatf("window_d/dpa_d %0d/%h, expected %0d/%h", window_d, dpa_d, early.window, early.dpa));
        if (valid_q !== due.valid || hit_q !== due.hit)
            fail($sformatf("valid_q/hit_q %b%b for HPA %h, expected %b%b", valid_q, hit_q, due.hpa, due.valid, due.hit));
        if (due.hit && (window_q !== due.window || dpa_q !== due.dpa))
            fail($sformatf("window_q/dpa_q %0d/%h for HPA %h, expected %0d/%h", window_q, dpa_q, due.hpa, due.window, due.dpa));
        if (rev_out_valid !== back.valid)
            fail($sformatf("rev_out_valid %b, expected %b", rev_out_valid, back.valid));
        if (back.valid && (rev_hpa !== back.hpa || rev_ld !== back.ld))
            fail($sformatf("rev_hpa/rev_ld %h/%0d, expected %h/%0d", rev_hpa, rev_ld, back.hpa, back.ld));
        if (due.valid) begin
            checks++;
            if (due.hit)
                hits++;
            else
                misses++;
        end
        if (back.valid)
            round_trips++;
    endtask

    // send each hit back through the reverse path
    task automatic drive_reverse();
        expect_t due;
        expect_t back;
        due = forward[(cycle + 2) % 4];
        back = '0;
        rev_valid = valid_q && hit_q;
        rev_dpa = dpa_q;
        rev_window = window_q;
        if (valid_q && hit_q) begin
            back.valid = 1'b1;
            back.hpa = due.hpa;
            back.ld = due.ld;
        end
        reverse[cycle % 4] = back;
    endtask

    task automatic step(input logic valid, input logic [51:6] hpa, input logic [3:0] ld);
        expect_t result;
        @(negedge clk);
        check_outputs();
        drive_reverse();
        result = reference(valid, hpa, ld);
        if (valid && result.matched && !result.hit)
            overflows++;
        forward[cycle % 4] = result;
        in_valid = valid;
        in_hpa = hpa;
        in_ld = ld;
        cycle++;
    endtask

    initial begin
        logic [51:6] hpa;
        logic [3:0] ld;
        int covered;
        inject_error = $test$plusargs("inject_error");
        for (int i = 0; i < 4; i++) begin
            forward[i] = '0;
            reverse[i] = '0;
        end

        // hold reset for a few cycles
        repeat (4) @(negedge clk);
        rst = 1'b0;
        $display("decoder: reset released, %0d rounds of %0d addresses", ROUNDS, PER_ROUND);

        // run every ways code and ig in window 0, with random windows beside it
        for (int round = 0; round < ROUNDS; round++) begin
            // the decoder takes nine cycles to refresh its window terms
            configure(round);
            repeat (8)
                step(1'b0, '0, '0);
            for (int n = 0; n < PER_ROUND; n++) begin
                pick_address(hpa, ld);
                step($urandom_range(7) != 0, hpa, ld);
                if (forward[(cycle - 1) % 4].hit && forward[(cycle - 1) % 4].window == 0)
                    combination_hit[round % 8][(round / 8) % 7] = 1'b1;
            end
            repeat (6)
                step(1'b0, '0, '0);
            if (round % 24 == 23)
                $display("decoder: round %0d, %0d checks, %0d hits, %0d round trips, %0d errors", round + 1, checks, hits, round_trips, errors);
        end

        // report what was reached
        covered = 0;
        for (int c = 0; c < 8; c++)
            for (int g = 0; g < 7; g++)
                covered += combination_hit[c][g];
        $display("decoder: %0d of 56 ways-code and ig pairs hit in window 0, %0d misses, %0d beyond DPA bit 39", covered, misses, overflows);
        if (covered != 56)
            fail("not every ways code and ig was hit");
        if (overflows == 0)
            fail("no DPA overflow was reached");
        if (errors == 0)
            $display("PASS decoder: %0d checks, %0d hits, %0d round trips", checks, hits, round_trips);
        else
            $display("FAIL decoder: %0d errors in %0d checks", errors, checks);
        $finish;
    end

endmodule
