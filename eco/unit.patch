diff -ruN a/tests/unit/frg_core_tb.sv b/tests/unit/frg_core_tb.sv
--- a/tests/unit/frg_core_tb.sv	2026-12-24 15:16:49.825447650 +0000
+++ b/tests/unit/frg_core_tb.sv	2026-12-24 15:16:49.833472165 +0000
@@ -68,6 +68,8 @@
 
     logic                   clear_en;
     logic [7:0]             clear_addr;
+    logic                   pause = 1'b0;
+    logic                   clear_request = 1'b0;
     logic                   drain_start;
     logic                   drain_pending;
     logic [31:0]            status;
@@ -133,8 +135,9 @@
         .tile_busy          (tile_busy),
         .drain_start        (drain_start),
         .drain_active       (1'b0),
-        .pause              (1'b0),
+        .pause              (pause),
         .drain_request      (1'b0),
+        .clear_request      (clear_request),
         .drain_pending      (drain_pending),
         .status             (status),
         .write_allowed      (write_allowed)
@@ -1267,6 +1270,164 @@
     end
 
     // ------------------------------------------------------------------------
+    // Clear on request
+    // ------------------------------------------------------------------------
+    // Every word of every tile, word 0 included, holds data before a clear
+    task automatic fill_tiles();
+        for (int tile = 0; tile < 8; tile++) begin
+            for (int word = 0; word < 256; word++) begin
+                backdoor_words[tile][word] = {$urandom, $urandom} | 64'h1;
+            end
+        end
+        backdoor(1'b1);
+    endtask
+
+    task automatic expect_cleared(input string when);
+        int uncleared;
+        backdoor(1'b0);
+        uncleared = 0;
+        for (int tile = 0; tile < 8; tile++) begin
+            for (int word = 0; word < 256; word++) begin
+                if (backdoor_words[tile][word] !== '0) begin
+                    if (uncleared < 4) begin
+                        fail($sformatf("tile %0d word %02h holds %016h %s", tile, word,
+                                       backdoor_words[tile][word], when));
+                    end
+                    uncleared++;
+                end
+            end
+        end
+        if (uncleared > 0) begin
+            fail($sformatf("%0d tile words not cleared %s", uncleared, when));
+        end
+    endtask
+
+    // Called a skew after a clock edge. The request stands for one cycle, as
+    // the register unit's does in the cycle after it serves the write. The
+    // clear must write word k of every tile k + 1 cycles later, and nothing
+    // may be issued while it runs.
+    task automatic request_clear(input int stop_at, output int words);
+        int issued;
+        issued = issue.size();
+        words = 0;
+        clear_request = 1'b1;
+        if (clear_en) begin
+            fail("clear running in the cycle of its request");
+        end
+        @(posedge clk);
+        #0.2;
+        clear_request = 1'b0;
+        clear_cycles = 0;
+        clear_seen = '0;
+        for (int k = 0; k < CLEAR_CYCLES && k != stop_at; k++) begin
+            if (!clear_en || clear_addr !== 8'(k)) begin
+                fail($sformatf("clear %0d cycles after the request has clear_en %b, word %02h, expected word %02h",
+                               k + 1, clear_en, clear_addr, k));
+                break;
+            end
+            for (int tile = 0; tile < 8; tile++) begin
+                if (!macro_ce[tile] || !macro_we[tile] || macro_addr[tile] !== 8'(k) || macro_wdata[tile] !== '0) begin
+                    fail($sformatf("tile %0d macro ce %b we %b word %02h data %016h in clear cycle %0d", tile,
+                                   macro_ce[tile], macro_we[tile], macro_addr[tile], macro_wdata[tile], k));
+                end
+            end
+            if (accept) begin
+                fail($sformatf("accept high in clear cycle %0d", k));
+            end
+            if (issue.size() != issued || visit_valid != '0) begin
+                fail($sformatf("channel issued in clear cycle %0d", k));
+                issued = issue.size();
+            end
+            words++;
+            @(posedge clk);
+            #0.2;
+        end
+        if (stop_at < 0 && clear_en) begin
+            fail($sformatf("clear still running %0d cycles after the request", CLEAR_CYCLES + 1));
+        end
+    endtask
+
+    // After all other checks: a clear with the pause lifted at the request,
+    // a baseline waiting in the FIFO, then rst_n in the middle of a clear
+    task automatic check_clear_request(output int mismatches);
+        int words;
+        int channels_before;
+        int sets_before;
+
+        // A baseline waits behind the pause
+        @(posedge clk);
+        #0.2;
+        pause = 1'b1;
+        repeat (4) @(posedge clk);
+        fill_tiles();
+        channels_before = channels.size();
+        sets_before = sets.size();
+        add_baseline(36, 1'b0, 1'b0);
+        for (int set = sets_before; set < sets.size(); set++) begin
+            set_writes.push_back(0);
+            set_last_write.push_back(0);
+            set_release.push_back(-1);
+        end
+        repeat (120) @(posedge clk);
+        #0.2;
+        if (issue.size() != channels_before) begin
+            fail("a channel was issued during the pause");
+        end
+        if (write_pointer == read_pointer) begin
+            fail("no beat waits in the FIFO at the clear request");
+        end
+
+        // The write that requests the clear also lifts the pause
+        pause = 1'b0;
+        for (int tile = 0; tile < 8; tile++) begin
+            for (int word = 0; word < 256; word++) begin
+                model_tile[tile][word] = '0;
+            end
+        end
+        request_clear(-1, words);
+        if (clear_cycles != CLEAR_CYCLES || clear_seen != '1) begin
+            fail($sformatf("clear on request took %0d cycles", clear_cycles));
+        end
+        $display("L=%0d: clear on request wrote %0d words of each tile, with a baseline waiting", LANES, words);
+
+        // The waiting baseline then runs on the cleared tiles
+        for (int waited = 0; waited < LIMIT_CYCLES && (issue.size() < channels.size() || set_head < sets.size());
+             waited++) begin
+            @(posedge clk);
+        end
+        repeat (DRAIN_CYCLES) @(posedge clk);
+        if (issue.size() != channels.size()) begin
+            fail($sformatf("%0d of %0d channels issued after the clear", issue.size() - channels_before,
+                           channels.size() - channels_before));
+        end
+        check_schedule();
+        compare_tiles(mismatches);
+
+        // rst_n in the middle of a clear starts the clear again from word 0
+        @(posedge clk);
+        #0.2;
+        pause = 1'b1;
+        repeat (4) @(posedge clk);
+        fill_tiles();
+        request_clear(100, words);
+        reset = 1'b1;
+        clear_cycles = 0;
+        clear_seen = '0;
+        repeat (3) @(posedge clk);
+        #0.2;
+        reset = 1'b0;
+        if (!clear_en || clear_addr !== 8'd0) begin
+            fail($sformatf("first cycle after rst_n in a clear has clear_en %b and word %02h", clear_en, clear_addr));
+        end
+        repeat (CLEAR_CYCLES + 4) @(posedge clk);
+        if (clear_cycles != CLEAR_CYCLES || clear_seen != '1) begin
+            fail($sformatf("clear after rst_n in a clear took %0d cycles", clear_cycles));
+        end
+        expect_cleared("after rst_n in a clear");
+        $display("L=%0d: rst_n after %0d words of a clear, then the whole clear from word 0", LANES, words);
+    endtask
+
+    // ------------------------------------------------------------------------
     // Sequence
     // ------------------------------------------------------------------------
     initial begin
@@ -1344,6 +1505,9 @@
                            update_expected.size(), tile_expected.size()));
         end
         compare_tiles(mismatches);
+        if (mismatches == 0) begin
+            check_clear_request(mismatches);
+        end
 
         // Only forwarding can serve a read that meets a write in flight
         total_meetings = meetings.sum();
diff -ruN a/tests/unit/frg_pause_tb.sv b/tests/unit/frg_pause_tb.sv
--- a/tests/unit/frg_pause_tb.sv	2026-12-24 15:16:49.826300921 +0000
+++ b/tests/unit/frg_pause_tb.sv	2026-12-24 15:16:49.840400550 +0000
@@ -18,6 +18,7 @@
 
     localparam logic [31:0] CTRL_PAUSE     = 32'h1;
     localparam logic [31:0] CTRL_DRAIN     = 32'h2;
+    localparam logic [31:0] CTRL_CLEAR     = 32'h4;
     localparam logic [31:0] STATUS_BUSY    = 32'h1;
     localparam logic [31:0] STATUS_IDLE    = 32'h2;
     localparam logic [31:0] STATUS_PAUSED  = 32'h4;
@@ -43,6 +44,9 @@
     localparam longint  RUN_LIMIT       = 200000;
     localparam int      MAX_REPORTS     = 12;
     localparam int      STREAM_AT_WRITE = 4;
+    localparam int      CLEAR_WORDS     = 256;
+    localparam int      CLEAR_RESET_AT  = 100;
+    localparam int      REQUEST_RESET_EARLY = 4;
 
     // ------------------------------------------------------------------------
     // Reference model
@@ -381,6 +385,138 @@
     end
 
     // ------------------------------------------------------------------------
+    // Clears in the clk domain
+    // ------------------------------------------------------------------------
+    // A CTRL write with CLEAR set is taken only if STATUS shows PAUSED and
+    // IDLE in the cycle in which the write is served. Its request follows in
+    // the next cycle and its clear, from word 0, in the cycle after that.
+    // The clear after rst_n starts from word 0 in the first cycle out of reset.
+    // tready is a flop that follows the clear one cycle late.
+    longint clear_write_cycle = -10;
+    logic   clear_write_taken = 1'b0;
+    longint clear_start_cycle = 0;
+    longint clear_end_cycle = -1;
+    logic   clear_running = 1'b1;
+    int     clears_requested = 0;
+    int     clear_words = 0;
+    logic   served_in_clear = 1'b0;
+    longint first_tile_cycle = -1;
+
+    always @(posedge clk) begin
+        if (dut.reset !== 1'b0) begin
+            clear_running = 1'b1;
+            clear_start_cycle = cycle + 1;
+            clear_words = 0;
+            clear_write_taken = 1'b0;
+        end
+        else begin
+            if (dut.u_facet_table.serve) begin
+                served_in_clear = dut.clear_en;
+            end
+            if (dut.u_facet_table.ctrl_write && dut.u_facet_table.req_wdata[2]) begin
+                clear_write_cycle = cycle;
+                clear_write_taken = dut.status[2] && dut.status[1];
+            end
+            if (dut.clear_request !== (clear_write_taken && cycle == clear_write_cycle + 1)) begin
+                fail($sformatf("clear request %b in cycle %0d, CLEAR written in %0d and taken %b", dut.clear_request,
+                               cycle, clear_write_cycle, clear_write_taken));
+            end
+
+            if (dut.clear_en && !clear_running) begin
+                if (!clear_write_taken || cycle != clear_write_cycle + 2) begin
+                    fail($sformatf("clear starts in cycle %0d, CLEAR written in %0d and taken %b", cycle,
+                                   clear_write_cycle, clear_write_taken));
+                end
+                clears_requested++;
+                clear_start_cycle = cycle;
+                clear_words = 0;
+            end
+            if (!dut.clear_en && clear_write_taken && cycle == clear_write_cycle + 2) begin
+                fail($sformatf("no clear two cycles after CLEAR was taken in cycle %0d", clear_write_cycle));
+            end
+            if (dut.clear_en) begin
+                if (dut.clear_addr !== 8'(cycle - clear_start_cycle)) begin
+                    fail($sformatf("clear writes word %02h %0d cycles after its start", dut.clear_addr,
+                                   cycle - clear_start_cycle));
+                end
+                if (dut.u_ctrl.issue) begin
+                    fail($sformatf("channel issued in clear cycle %0d", cycle - clear_start_cycle));
+                end
+                if (s_axis_vis_tready && clear_words > 0) begin
+                    fail($sformatf("tready high in clear cycle %0d", cycle - clear_start_cycle));
+                end
+                clear_words++;
+            end
+            if (!dut.clear_en && clear_running) begin
+                if (clear_words != CLEAR_WORDS) begin
+                    fail($sformatf("clear ended after %0d words", clear_words));
+                end
+                if (s_axis_vis_tready) begin
+                    fail("tready high in the cycle after a clear");
+                end
+                clear_end_cycle = cycle;
+            end
+            clear_running = dut.clear_en;
+
+            if (m_axis_tile_tvalid && first_tile_cycle < 0) begin
+                first_tile_cycle = cycle;
+            end
+        end
+    end
+
+    // Cycles in which the clk domain is in reset while the request register
+    // holds a request
+    int     requests_in_reset = 0;
+
+    always @(posedge clk) begin
+        if (dut.reset === 1'b1 && dut.clear_request === 1'b1) begin
+            requests_in_reset++;
+        end
+    end
+
+    // Tile words through the SRAM models, changed only while nothing runs
+    logic        fill_request = 1'b0;
+    logic        copy_request = 1'b0;
+    logic [63:0] fill_words [8][256];
+    logic [63:0] tile_words [8][256];
+
+    for (genvar t = 0; t < 8; t++) begin : g_backdoor
+        always @(negedge clk) begin
+            if (fill_request) begin
+                for (int word = 0; word < 256; word++) begin
+                    dut.g_tile[t].u_tile.u_sram.u_macro.memory[word] <= fill_words[t][word];
+                end
+            end
+            if (copy_request) begin
+                for (int word = 0; word < 256; word++) begin
+                    tile_words[t][word] = dut.g_tile[t].u_tile.u_sram.u_macro.memory[word];
+                end
+            end
+        end
+    end
+
+    task automatic backdoor(input logic fill);
+        @(posedge clk);
+        #(CLK_SKEW_NS);
+        fill_request = fill;
+        copy_request = !fill;
+        @(posedge clk);
+        #(CLK_SKEW_NS);
+        fill_request = 1'b0;
+        copy_request = 1'b0;
+    endtask
+
+    // Word 0 of every tile holds data, whatever the gridding left there
+    task automatic fill_tiles();
+        for (int tile = 0; tile < 8; tile++) begin
+            for (int word = 0; word < 256; word++) begin
+                fill_words[tile][word] = {$urandom(), $urandom()} | 64'h1;
+            end
+        end
+        backdoor(1'b1);
+    endtask
+
+    // ------------------------------------------------------------------------
     // Facet table
     // ------------------------------------------------------------------------
     // Rows 0 and 1 put the tile within about 10 cells of the phase centre and
@@ -620,6 +756,213 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Case C: clear on request
+    // ------------------------------------------------------------------------
+    // The model knows no CLEAR. A CLEAR write is therefore passed to it only
+    // where it must be ignored, and a taken clear is matched in the model by
+    // a drain of its tiles or by words that it already holds at zero.
+    task automatic case_clear();
+        int unsigned baselines_before;
+        int          clears_before;
+        int          headers_before;
+        int          mismatches;
+        logic [31:0] rdata;
+        logic        error;
+        logic [31:0] status;
+        longint      access_start;
+        longint      served_after;
+        case_name = "C";
+
+        // Ignored while a baseline runs, and while the pause is not yet in effect
+        baselines_before = model_status(model_state) >> 8;
+        clears_before = clears_requested;
+        fork
+            send_baselines('{256});
+        join_none
+        poll_status({baselines_before[23:0] + 24'd1, 8'h00}, 32'hFFFF_FF00, "the long baseline started");
+        write_checked(ADDR_CTRL, CTRL_CLEAR);
+        write_checked(ADDR_CTRL, CTRL_PAUSE | CTRL_CLEAR);
+        read_checked(ADDR_CTRL);
+        wait_stream();
+        poll_status(STATUS_SETTLED, STATUS_SETTLED, "PAUSED and IDLE");
+        if (model_settle(model_state) != 0) begin
+            fail("model not PAUSED and IDLE when the slice is");
+        end
+        if (clears_requested != clears_before) begin
+            fail("CLEAR taken while a baseline was open");
+        end
+        compare_status("after CLEAR was ignored");
+
+        // CLEAR with DRAIN: the drain follows the clear and sends zeros
+        fill_tiles();
+        tile_beats.delete();
+        first_tile_cycle = -1;
+        drain_open = 1'b1;
+        apb_access(1'b1, ADDR_CTRL, CTRL_PAUSE | CTRL_DRAIN | CTRL_CLEAR, rdata, error);
+        if (error !== 1'b0) begin
+            fail("CTRL write with CLEAR and DRAIN ended with pslverr");
+        end
+        void'(model_apb_write(model_state, 32'(ADDR_CTRL), CTRL_PAUSE | CTRL_DRAIN));
+        if (model_drain(model_state, model_beats) != 0) begin
+            fail_stop("model refused the drain");
+        end
+        if (clears_requested != clears_before + 1) begin
+            fail("CLEAR with DRAIN not taken while PAUSED and IDLE");
+        end
+
+        apb_access(1'b1, ADDR_RATIO, 32'h0012_3456, rdata, error);
+        if (error !== 1'b1 || !served_in_clear) begin
+            fail($sformatf("RATIO write in the clear %b ended with pslverr %b", served_in_clear, error));
+        end
+        read_status(status);
+        if (!served_in_clear || status[2:0] !== 3'b101) begin
+            fail($sformatf("STATUS read in the clear %b is %08h, expected BUSY and PAUSED alone", served_in_clear,
+                           status));
+        end
+        apb_access(1'b1, ADDR_CTRL, CTRL_PAUSE | CTRL_CLEAR, rdata, error);
+        if (error !== 1'b0) begin
+            fail("CTRL write with CLEAR during a clear or drain ended with pslverr");
+        end
+
+        for (int waited = 0; waited < WAIT_LIMIT && tile_beats.size() < DRAIN_BEATS; waited++) begin
+            @(posedge clk);
+        end
+        repeat (20) @(posedge clk);
+        drain_open = 1'b0;
+        mismatches = 0;
+        foreach (tile_beats[index]) begin
+            if (tile_beats[index] !== {index == DRAIN_BEATS - 1, 128'h0}) begin
+                if (mismatches < 4) begin
+                    fail($sformatf("drain after a clear %s is %032h tlast %b", beat_place(index),
+                                   tile_beats[index][127:0], tile_beats[index][128]));
+                end
+                mismatches++;
+            end
+        end
+        if (tile_beats.size() != DRAIN_BEATS || first_tile_cycle <= clear_end_cycle) begin
+            fail($sformatf("drain of %0d beats from cycle %0d, clear ended in cycle %0d", tile_beats.size(),
+                           first_tile_cycle, clear_end_cycle));
+        end
+        if (clears_requested != clears_before + 1) begin
+            fail("CLEAR taken during a clear or a drain");
+        end
+        $display("case C: clear and drain, %0d beats from cycle %0d after the clear ended in %0d, %0d not zero",
+                 tile_beats.size(), first_tile_cycle, clear_end_cycle, mismatches);
+
+        // The clear and drain leave the table, ENABLE and counters as they were
+        poll_status('0, STATUS_BUSY, "BUSY clear after the drain");
+        compare_status("after the clear and drain");
+        read_checked(ADDR_CTRL);
+        read_checked(ADDR_RATIO);
+        read_checked(12'h014);
+        for (int facet = 0; facet < FACETS; facet++) begin
+            read_checked(ADDR_FACET + 12'(64 * facet) + 12'h028);
+            read_checked(ADDR_FACET + 12'(64 * facet) + 12'h02C);
+        end
+
+        // CLEAR that also lifts the pause, with baselines waiting in the FIFO
+        poll_status(STATUS_SETTLED, STATUS_SETTLED, "PAUSED and IDLE");
+        if (model_settle(model_state) != 0) begin
+            fail("model not PAUSED and IDLE when the slice is");
+        end
+        fill_tiles();
+        headers_before = headers_accepted;
+        fork
+            send_baselines('{32, 64});
+        join_none
+        wait_headers(headers_before + 1);
+        repeat (40) @(posedge clk);
+        apb_access(1'b1, ADDR_CTRL, CTRL_CLEAR, rdata, error);
+        void'(model_apb_write(model_state, 32'(ADDR_CTRL), 32'h0));
+        if (error !== 1'b0 || clears_requested != clears_before + 2) begin
+            fail($sformatf("CTRL write with CLEAR lifting the pause ended with pslverr %b, %0d clears", error,
+                           clears_requested - clears_before));
+        end
+        drain_and_compare();
+
+        // rst_n in the middle of a clear
+        write_checked(ADDR_CTRL, CTRL_PAUSE);
+        poll_status(STATUS_SETTLED, STATUS_SETTLED, "PAUSED and IDLE");
+        fill_tiles();
+        apb_access(1'b1, ADDR_CTRL, CTRL_PAUSE | CTRL_CLEAR, rdata, error);
+        for (int waited = 0; waited < WAIT_LIMIT && clear_words < CLEAR_RESET_AT; waited++) begin
+            @(posedge clk);
+        end
+        if (clears_requested != clears_before + 3 || clear_words < CLEAR_RESET_AT) begin
+            fail_stop("CLEAR not taken before the reset");
+        end
+        #(CLK_SKEW_NS);
+        rst_n = 1'b0;
+        #(RESET_NS);
+        rst_n = 1'b1;
+        model_reset(model_state);
+        #(RESET_NS);
+        poll_status(STATUS_SETTLED, STATUS_BUSY | STATUS_SETTLED, "PAUSED and IDLE after the clear");
+        if (model_settle(model_state) != 0) begin
+            fail("model not PAUSED and IDLE after reset");
+        end
+        compare_status("after rst_n in a clear");
+        read_checked(ADDR_CTRL);
+        backdoor(1'b0);
+        mismatches = 0;
+        for (int tile = 0; tile < 8; tile++) begin
+            for (int word = 0; word < 256; word++) begin
+                mismatches += int'(tile_words[tile][word] !== '0);
+            end
+        end
+        if (mismatches > 0) begin
+            fail($sformatf("%0d tile words not cleared after rst_n in a clear", mismatches));
+        end
+        $display("case C: rst_n after %0d words of a clear, %0d words then not cleared", CLEAR_RESET_AT, mismatches);
+
+        // rst_n reaching the clk domain in the cycle in which the request
+        // register holds the request. The register returns to 0 with the
+        // reset, so no request is left over when the reset ends; the check
+        // of the request in every cycle out of reset sees a leftover one.
+        // A CLEAR without a reset first gives the cycle in which the write
+        // is served, counted from a pclk edge; the resets then fall a few
+        // cycles before it, so that one of them lands on the request cycle.
+        poll_status(STATUS_SETTLED, STATUS_BUSY | STATUS_SETTLED, "PAUSED and IDLE after the clear");
+        @(posedge pclk);
+        access_start = cycle;
+        apb_access(1'b1, ADDR_CTRL, CTRL_PAUSE | CTRL_CLEAR, rdata, error);
+        served_after = clear_write_cycle - access_start;
+        if (error !== 1'b0 || clears_requested != clears_before + 4) begin
+            fail_stop($sformatf("CLEAR not taken %0d cycles after the access started", served_after));
+        end
+        for (int early = REQUEST_RESET_EARLY; early >= 0; early--) begin
+            poll_status(STATUS_SETTLED, STATUS_BUSY | STATUS_SETTLED, "PAUSED and IDLE before the reset");
+            @(posedge pclk);
+            access_start = cycle;
+            fork
+                apb_access(1'b1, ADDR_CTRL, CTRL_PAUSE | CTRL_CLEAR, rdata, error);
+                begin
+                    while (cycle < access_start + served_after - early) begin
+                        @(posedge clk);
+                    end
+                    #(CLK_SKEW_NS);
+                    rst_n = 1'b0;
+                    #(RESET_NS);
+                    rst_n = 1'b1;
+                end
+            join
+            model_reset(model_state);
+            #(RESET_NS);
+        end
+        poll_status(STATUS_SETTLED, STATUS_BUSY | STATUS_SETTLED, "PAUSED and IDLE after the clear");
+        if (model_settle(model_state) != 0) begin
+            fail("model not PAUSED and IDLE after reset");
+        end
+        compare_status("after rst_n on the request");
+        if (requests_in_reset == 0) begin
+            fail($sformatf("no rst_n reached the request cycle, write served %0d cycles after the access started",
+                           served_after));
+        end
+        $display("case C: rst_n up to %0d cycles before a CLEAR write is served, %0d request cycles in reset",
+                 REQUEST_RESET_EARLY, requests_in_reset);
+    endtask
+
+    // ------------------------------------------------------------------------
     // Run
     // ------------------------------------------------------------------------
     initial begin
@@ -670,6 +1013,7 @@
 
         case_rewrite_during_arrival();
         case_rewrite_after_lookahead();
+        case_clear();
 
         if (failures == 0) begin
             $display("UNIT PASS L=%0d", lanes);
