// ============================================================================
// frg_tile_tb.sv
// Unit test of one tile and its word gates
// ============================================================================

`timescale 1ns/1ps

module frg_tile_tb #(
    parameter int LANES = 2
);

    localparam int     SLOT          = 8 / LANES;
    localparam int     WRITE_DELAY   = 3;
    localparam bit     FORWARDING    = SLOT < WRITE_DELAY;
    localparam int     WORDS         = 256;
    localparam int     MAX_FAILURES  = 10;
    localparam int     STREAM_SLOTS  = 1200;
    localparam longint WORD_MAX      = 64'sd2147483647;
    localparam longint WORD_MIN      = -64'sd2147483648;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------
    logic   clk = 1'b0;
    logic   reset = 1'b1;
    logic   scan_en = 1'b0;
    longint cycle = 0;

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------
    logic        upd_valid = 1'b0;
    logic [7:0]  upd_addr = '0;
    logic [17:0] upd_i = '0;
    logic [17:0] upd_q = '0;
    logic        clear_en = 1'b0;
    logic [7:0]  clear_addr = '0;
    logic        drain_read = 1'b0;
    logic        drain_write = 1'b0;
    logic [7:0]  drain_addr = '0;
    logic [63:0] read_data;
    logic        sat_event;
    logic        busy;

    frg_tile #(.LANES(LANES)) u_dut (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .upd_valid   (upd_valid),
        .upd_addr    (upd_addr),
        .upd_i       (upd_i),
        .upd_q       (upd_q),
        .clear_en    (clear_en),
        .clear_addr  (clear_addr),
        .drain_read  (drain_read),
        .drain_write (drain_write),
        .drain_addr  (drain_addr),
        .read_data   (read_data),
        .sat_event   (sat_event),
        .busy        (busy)
    );

    // ------------------------------------------------------------------------
    // Failure report
    // ------------------------------------------------------------------------
    int failures = 0;

    function automatic void fail(input string reason);
        failures++;
        if (failures > MAX_FAILURES) begin
            return;
        end
        $display("UNIT FAIL L=%0d %s (cycle %0d)", LANES, reason, cycle);
        if (failures == MAX_FAILURES) begin
            $display("UNIT FAIL L=%0d stopped after %0d failures", LANES, failures);
            $finish;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Reference words and saturating add
    // ------------------------------------------------------------------------
    logic [63:0] model [WORDS];

    function automatic logic [31:0] accumulate(input logic [31:0] word, input logic [17:0] delta,
                                               output logic high, output logic low);
        longint sum;
        sum  = longint'($signed(word)) + longint'($signed(delta));
        high = sum > WORD_MAX;
        low  = sum < WORD_MIN;
        if (high) begin
            return 32'h7fff_ffff;
        end
        if (low) begin
            return 32'h8000_0000;
        end
        return 32'(sum);
    endfunction

    // SRAM model contents, between clock edges
    function automatic logic [63:0] macro_word(input int word);
        return u_dut.u_sram.u_macro.memory[word];
    endfunction

    task automatic load_macro(input logic [63:0] words [WORDS]);
        for (int word = 0; word < WORDS; word++) begin
            u_dut.u_sram.u_macro.memory[word] <= words[word];
            model[word] = words[word];
        end
    endtask

    task automatic compare_macro(input string label);
        int mismatches;
        mismatches = 0;
        for (int word = 0; word < WORDS; word++) begin
            if (macro_word(word) !== model[word]) begin
                if (mismatches < 4) begin
                    fail($sformatf("%s: word %02h holds %016h, expected %016h", label, word, macro_word(word),
                                   model[word]));
                end
                mismatches++;
            end
        end
        if (mismatches > 0) begin
            fail($sformatf("%s: %0d of 256 words differ from the reference", label, mismatches));
        end
    endtask

    // Each half near the upper limit, near the lower limit, small or random
    function automatic logic [31:0] random_half();
        case ($urandom_range(0, 3))
            0: return 32'h7fff_ffff - 32'($urandom_range(0, 262143));
            1: return 32'h8000_0000 + 32'($urandom_range(0, 262143));
            2: return 32'(int'($urandom_range(0, 2047)) - 1024);
            default: return $urandom;
        endcase
    endfunction

    task automatic fill_random(output logic [63:0] words [WORDS]);
        for (int word = 0; word < WORDS; word++) begin
            words[word] = {random_half(), random_half()};
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected outputs by cycle
    // ------------------------------------------------------------------------
    typedef struct {
        logic        sat;
        logic        read_checked;
        logic [63:0] read_value;
        logic        add;
        logic        forward;
    } due_t;

    typedef struct {
        longint      cycle;
        logic [7:0]  addr;
        logic [63:0] old_word;
        logic [63:0] new_word;
    } update_t;

    due_t    due [longint];
    update_t recent [$];
    longint  last_update_cycle = -100;
    logic [7:0] last_update_addr = '0;
    logic [7:0] last_drain_addr = '0;
    longint  last_drain_cycle = -100;

    int updates = 0;
    int meetings = 0;
    int forwards_taken = 0;
    int sat_events = 0;
    int saturations [4] = '{0, 0, 0, 0};
    int drain_reads = 0;
    int settled = 0;

    function automatic void make_due(input longint at);
        if (!due.exists(at)) begin
            due[at] = '{default: '0};
        end
    endfunction

    // Expectations of cycles from the reset on no longer hold
    function automatic void forget_from(input longint first);
        longint stale [$];
        foreach (due[at]) begin
            if (at >= first) begin
                stale.push_back(at);
            end
        end
        foreach (stale[n]) begin
            due.delete(stale[n]);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Output checks, mid-cycle
    // ------------------------------------------------------------------------
    logic [2:0] stage = '0;

    always @(posedge clk) begin
        stage <= reset ? 3'b0 : {stage[1:0], upd_valid};
    end

    always @(negedge clk) begin
        due_t expected;
        expected = '{default: '0};
        if (due.exists(cycle)) begin
            expected = due[cycle];
        end
        due.delete(cycle);

        if (scan_en && u_dut.u_sram.u_macro.ce_in !== 1'b0) begin
            fail("macro enabled during scan shift");
        end

        if (!reset) begin
            if (busy !== (upd_valid | (|stage))) begin
                fail($sformatf("busy %b with updates in stages %b", busy, {stage, upd_valid}));
            end
        end

        if (!reset && !scan_en) begin
            if (sat_event !== expected.sat) begin
                fail($sformatf("sat_event %b, expected %b", sat_event, expected.sat));
            end
            sat_events += int'(sat_event === 1'b1);

            if (expected.read_checked && read_data !== expected.read_value) begin
                fail($sformatf("drain read data %016h, expected %016h", read_data, expected.read_value));
            end

            if (expected.add) begin
                if (u_dut.add_forward_q !== expected.forward) begin
                    fail($sformatf("add stage forward select %b, expected %b", u_dut.add_forward_q,
                                   expected.forward));
                end
                forwards_taken += int'(u_dut.add_forward_q === 1'b1);
                meetings += int'(expected.forward);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port drivers
    // ------------------------------------------------------------------------
    // Every bus carries random values while its strobe is low
    task automatic next_cycle();
        @(posedge clk);
        #0.2;
        upd_valid   = 1'b0;
        upd_addr    = 8'($urandom);
        upd_i       = 18'($urandom);
        upd_q       = 18'($urandom);
        clear_en    = 1'b0;
        clear_addr  = 8'($urandom);
        drain_read  = 1'b0;
        drain_write = 1'b0;
        drain_addr  = 8'($urandom);
    endtask

    task automatic idle(input int count);
        repeat (count) next_cycle();
    endtask

    task automatic present_update(input logic [7:0] addr, input logic [17:0] delta_i, input logic [17:0] delta_q);
        logic [63:0] old_word;
        logic [63:0] new_word;
        logic        meeting;
        logic [3:0]  limit;

        if (cycle - last_update_cycle < SLOT) begin
            $display("UNIT FAIL L=%0d testbench spaced updates %0d cycles apart", LANES, cycle - last_update_cycle);
            $finish;
        end

        old_word = model[addr];
        new_word[31:0]  = accumulate(old_word[31:0], delta_i, limit[0], limit[1]);
        new_word[63:32] = accumulate(old_word[63:32], delta_q, limit[2], limit[3]);
        meeting = (cycle - last_update_cycle < WRITE_DELAY) && (last_update_addr == addr);

        upd_valid = 1'b1;
        upd_addr  = addr;
        upd_i     = delta_i;
        upd_q     = delta_q;

        make_due(cycle + 2);
        due[cycle + 2].add     = 1'b1;
        due[cycle + 2].forward = meeting;
        make_due(cycle + WRITE_DELAY);
        due[cycle + WRITE_DELAY].sat = |limit;

        while (recent.size() > 0 && recent[0].cycle + WRITE_DELAY < cycle - 8) begin
            void'(recent.pop_front());
        end
        recent.push_back('{cycle: cycle, addr: addr, old_word: old_word, new_word: new_word});

        model[addr] = new_word;
        last_update_cycle = cycle;
        last_update_addr  = addr;
        updates++;
        for (int kind = 0; kind < 4; kind++) begin
            saturations[kind] += int'(limit[kind]);
        end
    endtask

    task automatic present_drain_read(input logic [7:0] addr);
        drain_read = 1'b1;
        drain_addr = addr;
        make_due(cycle + 2);
        due[cycle + 2].read_checked = 1'b1;
        due[cycle + 2].read_value   = model[addr];
        last_drain_addr  = addr;
        last_drain_cycle = cycle;
        drain_reads++;
    endtask

    // The zero write follows its read by one cycle and uses the tile's own
    // copy of the address, so drain_addr keeps its random value here
    task automatic present_drain_write();
        if (last_drain_cycle != cycle - 1) begin
            $display("UNIT FAIL L=%0d testbench drain write without a read before it", LANES);
            $finish;
        end
        drain_write = 1'b1;
        model[last_drain_addr] = '0;
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    logic [7:0] hot_words [8];

    function automatic logic [17:0] random_delta();
        case ($urandom_range(0, 3))
            0: return 18'(int'($urandom_range(0, 511)) - 256);
            1: return $urandom_range(0, 1) ? 18'h1ffff : 18'h20000;
            default: return 18'($urandom);
        endcase
    endfunction

    // Repeats of the last word put updates back to back on one word, so at
    // L = 4 the read meets the previous write in flight
    function automatic logic [7:0] random_addr();
        case ($urandom_range(0, 9))
            0, 1, 2, 3: return last_update_addr;
            4, 5, 6: return hot_words[$urandom_range(0, 7)];
            default: return 8'($urandom);
        endcase
    endfunction

    task automatic update_stream(input int slots);
        for (int slot = 0; slot < slots; slot++) begin
            next_cycle();
            if ($urandom_range(0, 3) != 0) begin
                present_update(random_addr(), random_delta(), random_delta());
            end
            idle(SLOT - 1);
        end
    endtask

    // Read every word in order with random stalls, as the drain does
    task automatic drain_words(input int first, input int count);
        for (int word = first; word < first + count; word++) begin
            next_cycle();
            present_drain_read(8'(word));
            next_cycle();
            present_drain_write();
            if ($urandom_range(0, 3) == 0) begin
                idle($urandom_range(1, 5));
            end
        end
    endtask

    task automatic clear_tile();
        for (int word = 0; word < WORDS; word++) begin
            clear_en   = 1'b1;
            clear_addr = 8'(word);
            next_cycle();
        end
        for (int word = 0; word < WORDS; word++) begin
            model[word] = '0;
        end
    endtask

    // Updates whose write was due from the first reset cycle on may or may
    // not have landed, so each such word must hold one value of its chain
    task automatic settle_in_flight(input longint reset_cycle);
        logic [63:0] allowed [int][$];
        foreach (recent[n]) begin
            if (recent[n].cycle + WRITE_DELAY >= reset_cycle) begin
                if (!allowed.exists(recent[n].addr)) begin
                    allowed[recent[n].addr].push_back(recent[n].old_word);
                end
                allowed[recent[n].addr].push_back(recent[n].new_word);
            end
        end
        foreach (allowed[word]) begin
            logic [63:0] chain [$];
            logic        known;
            chain = allowed[word];
            known = 1'b0;
            foreach (chain[n]) begin
                known |= macro_word(word) === chain[n];
            end
            if (!known) begin
                fail($sformatf("word %02h holds %016h after a reset in flight, none of its %0d chain values",
                               word, macro_word(word), chain.size()));
            end
            model[word] = macro_word(word);
            settled++;
        end
        recent.delete();
    endtask

    // Returns in the first cycle after the reset, with nothing presented. The
    // clear is driven in reset as the control unit drives it.
    task automatic apply_reset(input int length, input logic with_clear);
        longint      reset_cycle;
        logic [63:0] words [WORDS];
        for (int n = 0; n < length; n++) begin
            next_cycle();
            reset = 1'b1;
            if (n == 0) begin
                reset_cycle = cycle;
                forget_from(cycle);
            end
            if (with_clear && n > 0) begin
                clear_en   = 1'b1;
                clear_addr = '0;
            end
            if (with_clear && n == length - 1) begin
                fill_random(words);
                load_macro(words);
            end
        end
        next_cycle();
        reset = 1'b0;
        last_update_cycle = -100;
        last_drain_cycle  = -100;
        if (with_clear) begin
            recent.delete();
        end else begin
            settle_in_flight(reset_cycle);
        end
    endtask

    // One word from a start value through updates in consecutive slots
    task automatic update_chain(input logic [7:0] word, input logic [63:0] start, input logic [17:0] chain_i [],
                                input logic [17:0] chain_q []);
        logic [63:0] words [WORDS];
        for (int n = 0; n < WORDS; n++) begin
            words[n] = model[n];
        end
        words[word] = start;
        next_cycle();
        load_macro(words);
        idle(2);
        foreach (chain_i[n]) begin
            next_cycle();
            present_update(word, chain_i[n], chain_q[n]);
            idle(SLOT - 1);
        end
        idle(WRITE_DELAY + 1);
    endtask

    // Each chain meets an exact limit without saturating, saturates, saturates
    // again from the limit and leaves it
    task automatic saturation_cases();
        logic [7:0] word;
        word = 8'($urandom);

        // I high, I low
        update_chain(word, {32'h0000_1000, 32'h7fff_fff0}, '{18'h0000f, 18'h00001, 18'h1ffff, 18'h3fffe},
                     '{18'h00005, 18'h3fffb, 18'h00000, 18'h00001});
        update_chain(word, {32'hffff_f000, 32'h8000_0010}, '{18'h3fff0, 18'h3ffff, 18'h20000, 18'h00003},
                     '{18'h00000, 18'h00007, 18'h3fff9, 18'h00000});

        // Q high with both halves in one update, Q low
        update_chain(word, {32'h7fff_ff00, 32'h8000_0010}, '{18'h00000, 18'h00000, 18'h3ffef, 18'h00000},
                     '{18'h000ff, 18'h00001, 18'h1ffff, 18'h3fffe});
        update_chain(word, {32'h8000_00f0, 32'h0000_0100}, '{18'h00001, 18'h00000, 18'h00000, 18'h3ffff},
                     '{18'h3ff10, 18'h3ffff, 18'h20000, 18'h00005});
    endtask

    // Nonzero words in every pipeline register before a reset
    task automatic check_words_loaded();
        if (u_dut.read_addr_q == '0 || u_dut.read_i_q == '0 || u_dut.add_addr_q == '0
            || u_dut.read_data_q == '0 || u_dut.result_q == '0 || u_dut.write_addr_q == '0) begin
            fail($sformatf("word registers not all loaded before the reset (read address %02h, I %05h, add address %02h, read data %016h, result %016h, write address %02h)",
                           u_dut.read_addr_q, u_dut.read_i_q, u_dut.add_addr_q, u_dut.read_data_q,
                           u_dut.result_q, u_dut.write_addr_q));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        int unsigned seed;
        int          scan_cycles;
        logic [63:0] words [WORDS];
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        for (int n = 0; n < 8; n++) begin
            hot_words[n] = 8'($urandom);
        end

        // Power-up with random macro contents
        idle(3);
        fill_random(words);
        load_macro(words);
        idle(2);
        reset = 1'b0;

        // Traffic that leaves nonzero words in every register
        update_stream(48);
        next_cycle();
        present_update(8'($urandom_range(1, 255)), 18'($urandom_range(1, 1000)), 18'($urandom_range(1, 1000)));
        idle(SLOT + WRITE_DELAY);
        compare_macro("power-up traffic");
        update_stream(16);
        next_cycle();
        present_update(8'($urandom_range(1, 255)), 18'($urandom_range(1, 1000)), 18'($urandom_range(1, 1000)));
        idle($urandom_range(0, WRITE_DELAY - 1));
        check_words_loaded();

        // Reset in mid-traffic, random macro, then the clear
        apply_reset($urandom_range(3, 6), 1'b1);
        clear_tile();
        compare_macro("post-reset clear");

        // Update in the first cycle after the clear, onto cleared words
        present_update(8'($urandom), random_delta(), random_delta());
        idle(SLOT - 1);
        update_stream(64);
        idle(WRITE_DELAY + 1);
        compare_macro("first updates after the clear");

        // Long random stream over words near the limits
        next_cycle();
        fill_random(words);
        load_macro(words);
        idle(2);
        update_stream(STREAM_SLOTS);
        idle(WRITE_DELAY + 1);
        compare_macro("random stream");

        saturation_cases();
        compare_macro("saturation cases");

        // Full drain, which leaves the tile zero
        drain_words(0, WORDS);
        idle(3);
        compare_macro("drain");
        for (int word = 0; word < WORDS; word++) begin
            if (macro_word(word) !== '0) begin
                fail($sformatf("word %02h holds %016h after the drain", word, macro_word(word)));
                break;
            end
        end

        // Reset in mid-traffic, update in the first cycle after it
        next_cycle();
        fill_random(words);
        load_macro(words);
        idle(2);
        update_stream(40);
        next_cycle();
        present_update(random_addr(), random_delta(), random_delta());
        idle($urandom_range(0, WRITE_DELAY - 1));
        apply_reset($urandom_range(3, 6), 1'b0);
        present_update(8'($urandom), random_delta(), random_delta());
        idle(SLOT - 1);
        update_stream(40);
        idle(WRITE_DELAY + 1);
        compare_macro("update after reset");

        // Reset in mid-drain, full drain from the first cycle after it
        update_stream(8);
        idle(WRITE_DELAY + 1);
        drain_words(0, $urandom_range(10, 40));
        next_cycle();
        present_drain_read(8'($urandom_range(41, 255)));
        apply_reset($urandom_range(3, 6), 1'b0);
        present_drain_read(8'd0);
        next_cycle();
        present_drain_write();
        drain_words(1, WORDS - 1);
        idle(3);
        compare_macro("drain after reset");

        // Scan shift with random strobes, then an update at once
        next_cycle();
        fill_random(words);
        load_macro(words);
        idle(2);
        update_stream(32);
        idle(WRITE_DELAY + 1);
        scan_cycles = $urandom_range(6, 12);
        for (int n = 0; n < scan_cycles; n++) begin
            next_cycle();
            scan_en = 1'b1;
            if (n < scan_cycles - 4) begin
                upd_valid   = 1'($urandom);
                clear_en    = 1'($urandom);
                drain_read  = 1'($urandom);
                drain_write = 1'($urandom);
            end
        end
        next_cycle();
        scan_en = 1'b0;
        compare_macro("scan shift");
        present_update(8'($urandom), random_delta(), random_delta());
        idle(SLOT - 1);
        update_stream(64);
        idle(WRITE_DELAY + 1);
        compare_macro("updates after scan shift");
        idle(2);

        // Coverage of the run
        if (FORWARDING && (meetings == 0 || forwards_taken == 0)) begin
            fail("no update read met a write in flight, so forwarding went unused");
        end
        if (!FORWARDING && meetings > 0) begin
            fail($sformatf("%0d update reads met a write in flight with no forwarding built", meetings));
        end
        if (forwards_taken != meetings) begin
            fail($sformatf("forwarding taken %0d times for %0d reads that met a write", forwards_taken, meetings));
        end
        for (int kind = 0; kind < 4; kind++) begin
            if (saturations[kind] == 0) begin
                fail($sformatf("saturation case %0d never reached", kind));
            end
        end
        if (settled == 0) begin
            fail("no reset came with an update in flight");
        end
        if (due.size() > 0) begin
            fail($sformatf("%0d expected outputs never checked", due.size()));
        end

        $display("L=%0d: %0d updates, %0d forwarded of %0d meetings, %0d drain reads, %0d cycles", LANES, updates,
                 forwards_taken, meetings, drain_reads, cycle);
        $display("L=%0d: %0d words had a write in flight at a reset", LANES, settled);
        $display("L=%0d: %0d sat events, saturated I high %0d, I low %0d, Q high %0d, Q low %0d", LANES, sat_events,
                 saturations[0], saturations[1], saturations[2], saturations[3]);
        if (failures == 0) begin
            $display("UNIT PASS L=%0d", LANES);
        end
        else begin
            $display("UNIT FAIL L=%0d %0d checks failed", LANES, failures);
        end
        $finish;
    end

endmodule
