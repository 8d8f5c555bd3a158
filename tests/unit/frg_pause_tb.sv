// ============================================================================
// frg_pause_tb.sv
// Table rewrite during a pause, with traffic arriving
// ============================================================================

`timescale 1ns/1ps

module frg_pause_tb;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    localparam logic [11:0] ADDR_ID     = 12'h000;
    localparam logic [11:0] ADDR_CTRL   = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_RATIO  = 12'h00C;
    localparam logic [11:0] ADDR_FACET  = 12'h100;

    localparam logic [31:0] CTRL_PAUSE     = 32'h1;
    localparam logic [31:0] CTRL_DRAIN     = 32'h2;
    localparam logic [31:0] CTRL_CLEAR     = 32'h4;
    localparam logic [31:0] STATUS_BUSY    = 32'h1;
    localparam logic [31:0] STATUS_IDLE    = 32'h2;
    localparam logic [31:0] STATUS_PAUSED  = 32'h4;
    localparam logic [31:0] STATUS_SETTLED = STATUS_PAUSED | STATUS_IDLE;

    localparam int FACETS       = 8;
    localparam int COEFFICIENTS = 9;
    localparam int TABLE_WRITES = 1 + FACETS * (COEFFICIENTS + 3);
    localparam int DRAIN_BEATS  = 1024;

    // ------------------------------------------------------------------------
    // Timing and limits
    // ------------------------------------------------------------------------
    localparam realtime CLK_HALF_NS     = 0.5;
    localparam realtime CLK_SKEW_NS     = 0.2;
    localparam realtime PCLK_HALF_NS    = 5.0;
    localparam realtime PCLK_OFFSET_NS  = 3.37;
    localparam realtime PCLK_SKEW_NS    = 1.0;
    localparam realtime RESET_NS        = 60.0;
    localparam int      APB_LIMIT       = 500;
    localparam int      POLL_LIMIT      = 400;
    localparam int      WAIT_LIMIT      = 20000;
    localparam longint  RUN_LIMIT       = 200000;
    localparam int      MAX_REPORTS     = 12;
    localparam int      STREAM_AT_WRITE = 4;
    localparam int      CLEAR_WORDS     = 256;
    localparam int      CLEAR_RESET_AT  = 100;
    localparam int      REQUEST_RESET_EARLY = 4;

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------
    // The model's state is a C struct of about 113 KiB, held here as an array
    // of 64-bit words so that its alignment holds. The start-up check finds
    // the size that frg_reset clears and fails the run if the array is short.
    localparam int MODEL_WORDS = 16384;
    localparam longint unsigned MODEL_GUARD = 64'hA5C3_5A3C_0F1E_D2B4;

    import "DPI-C" frg_reset = function void model_reset(inout longint unsigned state [MODEL_WORDS]);
    import "DPI-C" frg_stream = function int model_stream(inout longint unsigned state [MODEL_WORDS],
                                                          input int unsigned beat [6]);
    import "DPI-C" frg_apb_write = function int model_apb_write(inout longint unsigned state [MODEL_WORDS],
                                                                input int unsigned address,
                                                                input int unsigned data);
    import "DPI-C" frg_apb_read = function int model_apb_read(input longint unsigned state [MODEL_WORDS],
                                                              input int unsigned address,
                                                              output int unsigned data);
    import "DPI-C" frg_status = function int unsigned model_status(input longint unsigned state [MODEL_WORDS]);
    import "DPI-C" frg_settle = function int model_settle(inout longint unsigned state [MODEL_WORDS]);
    import "DPI-C" frg_drain = function int model_drain(inout longint unsigned state [MODEL_WORDS],
                                                        output int unsigned beats [4 * DRAIN_BEATS]);

    longint unsigned model_state [MODEL_WORDS];
    int unsigned     model_beats [4 * DRAIN_BEATS];

    // ------------------------------------------------------------------------
    // Clocks, resets and ports
    // ------------------------------------------------------------------------
    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         presetn = 1'b0;

    logic [127:0] s_axis_vis_tdata = '0;
    logic         s_axis_vis_tuser = 1'b0;
    logic         s_axis_vis_tlast = 1'b0;
    logic         s_axis_vis_tvalid = 1'b0;
    logic         s_axis_vis_tready;

    logic [127:0] m_axis_tile_tdata;
    logic         m_axis_tile_tlast;
    logic         m_axis_tile_tvalid;
    logic         m_axis_tile_tready = 1'b1;

    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;

    logic [15:0]  scan_out;

    frg_slice dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .pclk               (pclk),
        .presetn            (presetn),
        .s_axis_vis_tdata   (s_axis_vis_tdata),
        .s_axis_vis_tuser   (s_axis_vis_tuser),
        .s_axis_vis_tlast   (s_axis_vis_tlast),
        .s_axis_vis_tvalid  (s_axis_vis_tvalid),
        .s_axis_vis_tready  (s_axis_vis_tready),
        .m_axis_tile_tdata  (m_axis_tile_tdata),
        .m_axis_tile_tlast  (m_axis_tile_tlast),
        .m_axis_tile_tvalid (m_axis_tile_tvalid),
        .m_axis_tile_tready (m_axis_tile_tready),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .scan_en            (1'b0),
        .scan_in            (16'h0000),
        .scan_out           (scan_out)
    );

    always #(CLK_HALF_NS) clk = ~clk;

    initial begin
        #(PCLK_OFFSET_NS);
        forever begin
            pclk = ~pclk;
            #(PCLK_HALF_NS);
        end
    end

    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Failure report
    // ------------------------------------------------------------------------
    int    failures = 0;
    int    lanes = 0;
    string case_name = "start";

    function automatic void fail(input string reason);
        failures++;
        if (failures <= MAX_REPORTS) begin
            $display("UNIT FAIL case %s: %s (%0.3f ns)", case_name, reason, $realtime);
        end
    endfunction

    task automatic fail_stop(input string reason);
        failures++;
        $display("UNIT FAIL case %s: %s (%0.3f ns)", case_name, reason, $realtime);
        $display("UNIT FAIL %0d checks failed", failures);
        $finish;
    endtask

    always @(posedge clk) begin
        if (cycle > RUN_LIMIT) begin
            fail_stop($sformatf("run longer than %0d clk cycles", RUN_LIMIT));
        end
    end

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------
    realtime apb_end_time = 0.0;

    // Inputs change a skew after the pclk edge, so that they never race the
    // flops that sample them.
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
        int wait_cycles;
        wait_cycles = 0;

        @(posedge pclk);
        #(PCLK_SKEW_NS);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = wdata;

        @(posedge pclk);
        #(PCLK_SKEW_NS);
        apb_penable = 1'b1;
        forever begin
            @(posedge pclk);
            if (apb_pready === 1'b1) begin
                break;
            end
            wait_cycles++;
            if (wait_cycles > APB_LIMIT) begin
                fail_stop($sformatf("APB access to 0x%03h not completed in %0d pclk cycles", address, APB_LIMIT));
            end
        end
        rdata = apb_prdata;
        error = apb_pslverr;
        apb_end_time = $realtime;

        #(PCLK_SKEW_NS);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    // The model takes a write once the slice has acknowledged it
    task automatic write_checked(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        logic        error;
        int          expected;
        apb_access(1'b1, address, wdata, rdata, error);
        expected = model_apb_write(model_state, 32'(address), wdata);
        if (error !== expected[0]) begin
            fail($sformatf("write of %08h to 0x%03h ended with pslverr %b, expected %0d", wdata, address,
                           error, expected));
        end
    endtask

    task automatic read_checked(input logic [11:0] address);
        logic [31:0] rdata;
        logic        error;
        int unsigned expected_data;
        int          expected_error;
        apb_access(1'b0, address, '0, rdata, error);
        expected_error = model_apb_read(model_state, 32'(address), expected_data);
        if (error !== expected_error[0] || rdata !== expected_data) begin
            fail($sformatf("read of 0x%03h gave %08h with pslverr %b, expected %08h with pslverr %0d", address,
                           rdata, error, expected_data, expected_error));
        end
    endtask

    task automatic read_status(output logic [31:0] status);
        logic error;
        apb_access(1'b0, ADDR_STATUS, '0, status, error);
        if (error !== 1'b0) begin
            fail("STATUS read ended with pslverr");
        end
    endtask

    task automatic poll_status(input logic [31:0] value, input logic [31:0] mask, input string what);
        logic [31:0] status;
        for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
            read_status(status);
            if ((status & mask) == value) begin
                return;
            end
        end
        fail_stop($sformatf("STATUS never showed %s, last %08h", what, status));
    endtask

    // STATUS is compared whole only where nothing is in flight
    task automatic compare_status(input string when);
        logic [31:0] status;
        int unsigned expected;
        read_status(status);
        expected = model_status(model_state);
        if (status !== expected) begin
            fail($sformatf("STATUS %s is %08h, expected %08h", when, status, expected));
        end
    endtask

    // ------------------------------------------------------------------------
    // Visibility stream master
    // ------------------------------------------------------------------------
    // The model forgets its STATUS poll at every beat. A beat that arrives
    // while the table is open starts nothing, so the poll is taken again
    // there and must still find the model PAUSED and IDLE.
    logic    table_open = 1'b0;
    logic    stream_busy = 1'b0;
    logic    stream_at_edge = 1'b0;
    int      headers_accepted = 0;
    realtime header_times [$];

    function automatic logic [127:0] header_data(input logic [23:0] u, input logic [23:0] v,
                                                 input logic [23:0] w);
        return {$urandom(), $urandom(), 8'($urandom()), w, v, u};
    endfunction

    task automatic send_beat(input logic header, input logic last, input logic [127:0] data);
        int unsigned beat [6];
        if (!stream_at_edge) begin
            @(posedge clk);
            #(CLK_SKEW_NS);
        end
        s_axis_vis_tvalid = 1'b1;
        s_axis_vis_tuser = header;
        s_axis_vis_tlast = last;
        s_axis_vis_tdata = data;
        forever begin
            @(posedge clk);
            if (s_axis_vis_tready === 1'b1) begin
                break;
            end
        end

        for (int word = 0; word < 4; word++) begin
            beat[word] = data[32 * word +: 32];
        end
        beat[4] = 32'(header);
        beat[5] = 32'(last);
        if (model_stream(model_state, beat) != 0) begin
            fail("model queue overflow");
        end
        if (table_open && model_settle(model_state) != 0) begin
            fail("model left PAUSED and IDLE on a beat held by the pause");
        end
        if (header) begin
            headers_accepted++;
            header_times.push_back($realtime);
        end

        // The next beat follows on the same edge, so tvalid stays high
        #(CLK_SKEW_NS);
        s_axis_vis_tvalid = 1'b0;
        stream_at_edge = 1'b1;
    endtask

    task automatic send_baseline(input int channels);
        logic [23:0] u;
        logic [23:0] v;
        logic [23:0] w;
        u = 24'($signed($urandom_range(0, 16384)) - 8192);
        v = 24'($signed($urandom_range(0, 16384)) - 8192);
        w = 24'($signed($urandom_range(0, 4096)) - 2048);
        send_beat(1'b1, 1'b0, header_data(u, v, w));
        for (int beat = 0; beat < channels / 4; beat++) begin
            send_beat(1'b0, beat == channels / 4 - 1, {$urandom(), $urandom(), $urandom(), $urandom()});
        end
    endtask

    task automatic send_baselines(input int lengths [$]);
        stream_busy = 1'b1;
        stream_at_edge = 1'b0;
        foreach (lengths[index]) begin
            send_baseline(lengths[index]);
        end
        #(CLK_SKEW_NS);
        stream_busy = 1'b0;
    endtask

    task automatic wait_headers(input int count);
        for (int waited = 0; waited < WAIT_LIMIT && headers_accepted < count; waited++) begin
            @(posedge clk);
        end
        if (headers_accepted < count) begin
            fail_stop($sformatf("header %0d never accepted", count));
        end
    endtask

    task automatic wait_stream();
        for (int waited = 0; waited < WAIT_LIMIT && stream_busy; waited++) begin
            @(posedge clk);
        end
        if (stream_busy) begin
            fail_stop("stream did not finish");
        end
    endtask

    // ------------------------------------------------------------------------
    // Tile stream receiver
    // ------------------------------------------------------------------------
    logic         drain_open = 1'b0;
    logic [128:0] tile_beats [$];

    always @(posedge clk) begin
        if (rst_n && m_axis_tile_tvalid === 1'b1 && m_axis_tile_tready) begin
            if (!drain_open) begin
                fail("m_axis_tile_tvalid high outside a drain");
            end
            tile_beats.push_back({m_axis_tile_tlast, m_axis_tile_tdata});
        end
    end

    // ------------------------------------------------------------------------
    // Clears in the clk domain
    // ------------------------------------------------------------------------
    // A CTRL write with CLEAR set is taken only if STATUS shows PAUSED and
    // IDLE in the cycle in which the write is served. Its request follows in
    // the next cycle and its clear, from word 0, in the cycle after that.
    // The clear after rst_n starts from word 0 in the first cycle out of reset.
    // tready is a flop that follows the clear one cycle late.
    longint clear_write_cycle = -10;
    logic   clear_write_taken = 1'b0;
    longint clear_start_cycle = 0;
    longint clear_end_cycle = -1;
    logic   clear_running = 1'b1;
    int     clears_requested = 0;
    int     clear_words = 0;
    logic   served_in_clear = 1'b0;
    longint first_tile_cycle = -1;

    always @(posedge clk) begin
        if (dut.reset !== 1'b0) begin
            clear_running = 1'b1;
            clear_start_cycle = cycle + 1;
            clear_words = 0;
            clear_write_taken = 1'b0;
        end
        else begin
            if (dut.u_facet_table.serve) begin
                served_in_clear = dut.clear_en;
            end
            if (dut.u_facet_table.ctrl_write && dut.u_facet_table.req_wdata[2]) begin
                clear_write_cycle = cycle;
                clear_write_taken = dut.status[2] && dut.status[1];
            end
            if (dut.clear_request !== (clear_write_taken && cycle == clear_write_cycle + 1)) begin
                fail($sformatf("clear request %b in cycle %0d, CLEAR written in %0d and taken %b", dut.clear_request,
                               cycle, clear_write_cycle, clear_write_taken));
            end

            if (dut.clear_en && !clear_running) begin
                if (!clear_write_taken || cycle != clear_write_cycle + 2) begin
                    fail($sformatf("clear starts in cycle %0d, CLEAR written in %0d and taken %b", cycle,
                                   clear_write_cycle, clear_write_taken));
                end
                clears_requested++;
                clear_start_cycle = cycle;
                clear_words = 0;
            end
            if (!dut.clear_en && clear_write_taken && cycle == clear_write_cycle + 2) begin
                fail($sformatf("no clear two cycles after CLEAR was taken in cycle %0d", clear_write_cycle));
            end
            if (dut.clear_en) begin
                if (dut.clear_addr !== 8'(cycle - clear_start_cycle)) begin
                    fail($sformatf("clear writes word %02h %0d cycles after its start", dut.clear_addr,
                                   cycle - clear_start_cycle));
                end
                if (dut.u_ctrl.issue) begin
                    fail($sformatf("channel issued in clear cycle %0d", cycle - clear_start_cycle));
                end
                if (s_axis_vis_tready && clear_words > 0) begin
                    fail($sformatf("tready high in clear cycle %0d", cycle - clear_start_cycle));
                end
                clear_words++;
            end
            if (!dut.clear_en && clear_running) begin
                if (clear_words != CLEAR_WORDS) begin
                    fail($sformatf("clear ended after %0d words", clear_words));
                end
                if (s_axis_vis_tready) begin
                    fail("tready high in the cycle after a clear");
                end
                clear_end_cycle = cycle;
            end
            clear_running = dut.clear_en;

            if (m_axis_tile_tvalid && first_tile_cycle < 0) begin
                first_tile_cycle = cycle;
            end
        end
    end

    // Cycles in which the clk domain is in reset while the request register
    // holds a request
    int     requests_in_reset = 0;

    always @(posedge clk) begin
        if (dut.reset === 1'b1 && dut.clear_request === 1'b1) begin
            requests_in_reset++;
        end
    end

    // Tile words through the SRAM models, changed only while nothing runs
    logic        fill_request = 1'b0;
    logic        copy_request = 1'b0;
    logic [63:0] fill_words [8][256];
    logic [63:0] tile_words [8][256];

    for (genvar t = 0; t < 8; t++) begin : g_backdoor
        always @(negedge clk) begin
            if (fill_request) begin
                for (int word = 0; word < 256; word++) begin
                    dut.g_tile[t].u_tile.u_sram.u_macro.memory[word] <= fill_words[t][word];
                end
            end
            if (copy_request) begin
                for (int word = 0; word < 256; word++) begin
                    tile_words[t][word] = dut.g_tile[t].u_tile.u_sram.u_macro.memory[word];
                end
            end
        end
    end

    task automatic backdoor(input logic fill);
        @(posedge clk);
        #(CLK_SKEW_NS);
        fill_request = fill;
        copy_request = !fill;
        @(posedge clk);
        #(CLK_SKEW_NS);
        fill_request = 1'b0;
        copy_request = 1'b0;
    endtask

    // Word 0 of every tile holds data, whatever the gridding left there
    task automatic fill_tiles();
        for (int tile = 0; tile < 8; tile++) begin
            for (int word = 0; word < 256; word++) begin
                fill_words[tile][word] = {$urandom(), $urandom()} | 64'h1;
            end
        end
        backdoor(1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Facet table
    // ------------------------------------------------------------------------
    // Rows 0 and 1 put the tile within about 10 cells of the phase centre and
    // the origins leave a few cells off the tile, so the drop counters move.
    // Any row 2 keeps the phase inside 2^16 turns for these uvw.
    logic [11:0] table_addresses [TABLE_WRITES];
    logic [31:0] table_data      [TABLE_WRITES];

    function automatic logic [23:0] random_between(input int low, input int high);
        return 24'(low + int'($urandom_range(0, high - low)));
    endfunction

    task automatic build_table();
        int index;
        index = 0;
        table_addresses[index] = ADDR_RATIO;
        table_data[index] = {8'($urandom()), 2'b00, 22'($urandom())};
        index++;
        for (int facet = 0; facet < FACETS; facet++) begin
            logic [11:0] base;
            base = ADDR_FACET + 12'(64 * facet);
            for (int coefficient = 0; coefficient < COEFFICIENTS; coefficient++) begin
                logic [23:0] value;
                case (coefficient)
                    0, 1, 3, 4: value = random_between(-10240, 10240);
                    2, 5:       value = random_between(-640, 640);
                    default:    value = 24'($urandom());
                endcase
                table_addresses[index] = base + 12'(4 * coefficient);
                table_data[index] = {8'($urandom()), value};
                index++;
            end
            table_addresses[index] = base + 12'h024;
            table_data[index] = {8'($urandom()), 12'(random_between(-12, -4)), 12'(random_between(-12, -4))};
            index++;
            table_addresses[index] = base + 12'h028;
            table_data[index] = $urandom();
            index++;
            table_addresses[index] = base + 12'h02C;
            table_data[index] = $urandom();
            index++;
        end
    endtask

    task automatic read_table(input string when);
        int failures_before;
        failures_before = failures;
        foreach (table_addresses[index]) begin
            read_checked(table_addresses[index]);
        end
        if (failures > failures_before) begin
            $display("case %s: %0d table reads failed %s", case_name, failures - failures_before, when);
        end
    endtask

    // Every write must pass, because the pause holds every new set back
    task automatic write_table(input logic start_stream, input int lengths [$],
                               output realtime first_start, output realtime last_end);
        int failures_before;
        failures_before = failures;
        first_start = $realtime;
        for (int index = 0; index < TABLE_WRITES; index++) begin
            if (start_stream && index == STREAM_AT_WRITE) begin
                fork
                    send_baselines(lengths);
                join_none
            end
            write_checked(table_addresses[index], table_data[index]);
        end
        last_end = apb_end_time;
        if (failures > failures_before) begin
            $display("case %s: %0d of %0d table writes failed", case_name, failures - failures_before,
                     TABLE_WRITES);
        end
    endtask

    // ------------------------------------------------------------------------
    // Drain and counters
    // ------------------------------------------------------------------------
    function automatic string beat_place(input int beat);
        int tile;
        int word;
        tile = 4 * (beat / 512) + 2 * (beat % 2);
        word = (beat / 2) % 256;
        return $sformatf("beat %0d (tiles %0d and %0d, word %0d)", beat, tile, tile + 1, word);
    endfunction

    task automatic drain_and_compare();
        int unsigned expected_baselines;
        logic [128:0] beat;
        logic [127:0] expected;
        int           mismatches;
        int           gridded;
        int unsigned  drops;
        int unsigned  saturations;

        // Every baseline has run once STATUS shows the model's count and IDLE
        wait_stream();
        expected_baselines = model_status(model_state) >> 8;
        poll_status({expected_baselines[23:0], 8'(STATUS_IDLE)}, 32'hFFFF_FF00 | STATUS_IDLE,
                    $sformatf("IDLE with %0d baselines", expected_baselines));
        compare_status("before the drain");

        tile_beats.delete();
        drain_open = 1'b1;
        write_checked(ADDR_CTRL, CTRL_DRAIN);
        if (model_drain(model_state, model_beats) != 0) begin
            fail_stop("model refused the drain");
        end

        for (int waited = 0; waited < WAIT_LIMIT && tile_beats.size() < DRAIN_BEATS; waited++) begin
            @(posedge clk);
        end
        if (tile_beats.size() < DRAIN_BEATS) begin
            fail_stop($sformatf("drain sent %0d of %0d beats", tile_beats.size(), DRAIN_BEATS));
        end
        repeat (20) @(posedge clk);
        drain_open = 1'b0;
        if (tile_beats.size() != DRAIN_BEATS) begin
            fail($sformatf("drain sent %0d beats", tile_beats.size()));
            tile_beats = tile_beats[0:DRAIN_BEATS - 1];
        end

        mismatches = 0;
        gridded = 0;
        foreach (tile_beats[index]) begin
            beat = tile_beats[index];
            expected = {model_beats[4 * index + 3], model_beats[4 * index + 2], model_beats[4 * index + 1],
                        model_beats[4 * index]};
            if (expected != '0) begin
                gridded++;
            end
            if (beat[127:0] !== expected || beat[128] !== (index == DRAIN_BEATS - 1)) begin
                mismatches++;
                fail($sformatf("drain %s is %032h tlast %b, expected %032h", beat_place(index), beat[127:0],
                               beat[128], expected));
            end
        end
        $display("case %s: drain of %0d beats, %0d with gridded words, %0d mismatches", case_name,
                 tile_beats.size(), gridded, mismatches);
        if (gridded == 0) begin
            fail("drain carries no gridded word, so it checks nothing");
        end

        // Counters and status after the drain
        poll_status('0, STATUS_BUSY, "BUSY clear after the drain");
        read_checked(ADDR_CTRL);
        compare_status("after the drain");
        drops = 0;
        saturations = 0;
        for (int facet = 0; facet < FACETS; facet++) begin
            int unsigned count;
            read_checked(ADDR_FACET + 12'(64 * facet) + 12'h028);
            read_checked(ADDR_FACET + 12'(64 * facet) + 12'h02C);
            void'(model_apb_read(model_state, 32'(ADDR_FACET) + 64 * facet + 32'h028, count));
            drops += count;
            void'(model_apb_read(model_state, 32'(ADDR_FACET) + 64 * facet + 32'h02C, count));
            saturations += count;
        end
        $display("case %s: counters checked, %0d drops and %0d saturating updates in all", case_name, drops,
                 saturations);
    endtask

    // ------------------------------------------------------------------------
    // Case A: rewrite while a header arrives
    // ------------------------------------------------------------------------
    task automatic case_rewrite_during_arrival();
        realtime first_start;
        realtime last_end;
        case_name = "A";

        build_table();
        table_open = 1'b1;
        write_table(1'b1, '{32, 64, 32}, first_start, last_end);
        if (header_times.size() == 0 || header_times[0] <= first_start || header_times[0] >= last_end) begin
            fail("the first header was not accepted during the table writes");
        end
        else begin
            $display("case A: header accepted at %0.1f ns, inside the writes from %0.1f to %0.1f ns",
                     header_times[0], first_start, last_end);
        end
        read_table("after the rewrite");
        compare_status("after the rewrite");
        table_open = 1'b0;

        write_checked(ADDR_CTRL, 32'h0);
        drain_and_compare();
    endtask

    // ------------------------------------------------------------------------
    // Case B: rewrite with a header accepted before the pause took effect
    // ------------------------------------------------------------------------
    task automatic case_rewrite_after_lookahead();
        int unsigned baselines_before;
        int          headers_before;
        logic [31:0] status;
        realtime     first_start;
        realtime     last_end;
        case_name = "B";

        // The long baseline is running when the pause is requested
        baselines_before = model_status(model_state) >> 8;
        headers_before = headers_accepted;
        fork
            send_baselines('{256, 32, 64});
        join_none
        poll_status({baselines_before[23:0] + 24'd1, 8'h00}, 32'hFFFF_FF00, "the long baseline started");
        write_checked(ADDR_CTRL, CTRL_PAUSE);

        // The next header has entered the slice and the pause is not yet in effect
        wait_headers(headers_before + 2);
        read_status(status);
        if ((status & STATUS_PAUSED) != 0 || status[31:8] != baselines_before[23:0] + 24'd1) begin
            fail($sformatf("STATUS %08h after the next header arrived, expected the long baseline open",
                           status));
        end
        else begin
            $display("case B: header accepted at %0.1f ns, pause still pending at %0.1f ns",
                     header_times[header_times.size() - 1], apb_end_time);
        end

        poll_status(STATUS_SETTLED, STATUS_SETTLED, "PAUSED and IDLE");
        if (model_settle(model_state) != 0) begin
            fail("model not PAUSED and IDLE when the slice is");
        end
        compare_status("in the pause");

        build_table();
        table_open = 1'b1;
        write_table(1'b0, '{}, first_start, last_end);
        read_table("after the rewrite");
        compare_status("after the rewrite");
        table_open = 1'b0;

        write_checked(ADDR_CTRL, 32'h0);
        drain_and_compare();
    endtask

    // ------------------------------------------------------------------------
    // Case C: clear on request
    // ------------------------------------------------------------------------
    // The model knows no CLEAR. A CLEAR write is therefore passed to it only
    // where it must be ignored, and a taken clear is matched in the model by
    // a drain of its tiles or by words that it already holds at zero.
    task automatic case_clear();
        int unsigned baselines_before;
        int          clears_before;
        int          headers_before;
        int          mismatches;
        logic [31:0] rdata;
        logic        error;
        logic [31:0] status;
        longint      access_start;
        longint      served_after;
        case_name = "C";

        // Ignored while a baseline runs, and while the pause is not yet in effect
        baselines_before = model_status(model_state) >> 8;
        clears_before = clears_requested;
        fork
            send_baselines('{256});
        join_none
        poll_status({baselines_before[23:0] + 24'd1, 8'h00}, 32'hFFFF_FF00, "the long baseline started");
        write_checked(ADDR_CTRL, CTRL_CLEAR);
        write_checked(ADDR_CTRL, CTRL_PAUSE | CTRL_CLEAR);
        read_checked(ADDR_CTRL);
        wait_stream();
        poll_status(STATUS_SETTLED, STATUS_SETTLED, "PAUSED and IDLE");
        if (model_settle(model_state) != 0) begin
            fail("model not PAUSED and IDLE when the slice is");
        end
        if (clears_requested != clears_before) begin
            fail("CLEAR taken while a baseline was open");
        end
        compare_status("after CLEAR was ignored");

        // CLEAR with DRAIN: the drain follows the clear and sends zeros
        fill_tiles();
        tile_beats.delete();
        first_tile_cycle = -1;
        drain_open = 1'b1;
        apb_access(1'b1, ADDR_CTRL, CTRL_PAUSE | CTRL_DRAIN | CTRL_CLEAR, rdata, error);
        if (error !== 1'b0) begin
            fail("CTRL write with CLEAR and DRAIN ended with pslverr");
        end
        void'(model_apb_write(model_state, 32'(ADDR_CTRL), CTRL_PAUSE | CTRL_DRAIN));
        if (model_drain(model_state, model_beats) != 0) begin
            fail_stop("model refused the drain");
        end
        if (clears_requested != clears_before + 1) begin
            fail("CLEAR with DRAIN not taken while PAUSED and IDLE");
        end

        apb_access(1'b1, ADDR_RATIO, 32'h0012_3456, rdata, error);
        if (error !== 1'b1 || !served_in_clear) begin
            fail($sformatf("RATIO write in the clear %b ended with pslverr %b", served_in_clear, error));
        end
        read_status(status);
        if (!served_in_clear || status[2:0] !== 3'b101) begin
            fail($sformatf("STATUS read in the clear %b is %08h, expected BUSY and PAUSED alone", served_in_clear,
                           status));
        end
        apb_access(1'b1, ADDR_CTRL, CTRL_PAUSE | CTRL_CLEAR, rdata, error);
        if (error !== 1'b0) begin
            fail("CTRL write with CLEAR during a clear or drain ended with pslverr");
        end

        for (int waited = 0; waited < WAIT_LIMIT && tile_beats.size() < DRAIN_BEATS; waited++) begin
            @(posedge clk);
        end
        repeat (20) @(posedge clk);
        drain_open = 1'b0;
        mismatches = 0;
        foreach (tile_beats[index]) begin
            if (tile_beats[index] !== {index == DRAIN_BEATS - 1, 128'h0}) begin
                if (mismatches < 4) begin
                    fail($sformatf("drain after a clear %s is %032h tlast %b", beat_place(index),
                                   tile_beats[index][127:0], tile_beats[index][128]));
                end
                mismatches++;
            end
        end
        if (tile_beats.size() != DRAIN_BEATS || first_tile_cycle <= clear_end_cycle) begin
            fail($sformatf("drain of %0d beats from cycle %0d, clear ended in cycle %0d", tile_beats.size(),
                           first_tile_cycle, clear_end_cycle));
        end
        if (clears_requested != clears_before + 1) begin
            fail("CLEAR taken during a clear or a drain");
        end
        $display("case C: clear and drain, %0d beats from cycle %0d after the clear ended in %0d, %0d not zero",
                 tile_beats.size(), first_tile_cycle, clear_end_cycle, mismatches);

        // The clear and drain leave the table, ENABLE and counters as they were
        poll_status('0, STATUS_BUSY, "BUSY clear after the drain");
        compare_status("after the clear and drain");
        read_checked(ADDR_CTRL);
        read_checked(ADDR_RATIO);
        read_checked(12'h014);
        for (int facet = 0; facet < FACETS; facet++) begin
            read_checked(ADDR_FACET + 12'(64 * facet) + 12'h028);
            read_checked(ADDR_FACET + 12'(64 * facet) + 12'h02C);
        end

        // CLEAR that also lifts the pause, with baselines waiting in the FIFO
        poll_status(STATUS_SETTLED, STATUS_SETTLED, "PAUSED and IDLE");
        if (model_settle(model_state) != 0) begin
            fail("model not PAUSED and IDLE when the slice is");
        end
        fill_tiles();
        headers_before = headers_accepted;
        fork
            send_baselines('{32, 64});
        join_none
        wait_headers(headers_before + 1);
        repeat (40) @(posedge clk);
        apb_access(1'b1, ADDR_CTRL, CTRL_CLEAR, rdata, error);
        void'(model_apb_write(model_state, 32'(ADDR_CTRL), 32'h0));
        if (error !== 1'b0 || clears_requested != clears_before + 2) begin
            fail($sformatf("CTRL write with CLEAR lifting the pause ended with pslverr %b, %0d clears", error,
                           clears_requested - clears_before));
        end
        drain_and_compare();

        // rst_n in the middle of a clear
        write_checked(ADDR_CTRL, CTRL_PAUSE);
        poll_status(STATUS_SETTLED, STATUS_SETTLED, "PAUSED and IDLE");
        fill_tiles();
        apb_access(1'b1, ADDR_CTRL, CTRL_PAUSE | CTRL_CLEAR, rdata, error);
        for (int waited = 0; waited < WAIT_LIMIT && clear_words < CLEAR_RESET_AT; waited++) begin
            @(posedge clk);
        end
        if (clears_requested != clears_before + 3 || clear_words < CLEAR_RESET_AT) begin
            fail_stop("CLEAR not taken before the reset");
        end
        #(CLK_SKEW_NS);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        model_reset(model_state);
        #(RESET_NS);
        poll_status(STATUS_SETTLED, STATUS_BUSY | STATUS_SETTLED, "PAUSED and IDLE after the clear");
        if (model_settle(model_state) != 0) begin
            fail("model not PAUSED and IDLE after reset");
        end
        compare_status("after rst_n in a clear");
        read_checked(ADDR_CTRL);
        backdoor(1'b0);
        mismatches = 0;
        for (int tile = 0; tile < 8; tile++) begin
            for (int word = 0; word < 256; word++) begin
                mismatches += int'(tile_words[tile][word] !== '0);
            end
        end
        if (mismatches > 0) begin
            fail($sformatf("%0d tile words not cleared after rst_n in a clear", mismatches));
        end
        $display("case C: rst_n after %0d words of a clear, %0d words then not cleared", CLEAR_RESET_AT, mismatches);

        // rst_n reaching the clk domain in the cycle in which the request
        // register holds the request. The register returns to 0 with the
        // reset, so no request is left over when the reset ends; the check
        // of the request in every cycle out of reset sees a leftover one.
        // A CLEAR without a reset first gives the cycle in which the write
        // is served, counted from a pclk edge; the resets then fall a few
        // cycles before it, so that one of them lands on the request cycle.
        poll_status(STATUS_SETTLED, STATUS_BUSY | STATUS_SETTLED, "PAUSED and IDLE after the clear");
        @(posedge pclk);
        access_start = cycle;
        apb_access(1'b1, ADDR_CTRL, CTRL_PAUSE | CTRL_CLEAR, rdata, error);
        served_after = clear_write_cycle - access_start;
        if (error !== 1'b0 || clears_requested != clears_before + 4) begin
            fail_stop($sformatf("CLEAR not taken %0d cycles after the access started", served_after));
        end
        for (int early = REQUEST_RESET_EARLY; early >= 0; early--) begin
            poll_status(STATUS_SETTLED, STATUS_BUSY | STATUS_SETTLED, "PAUSED and IDLE before the reset");
            @(posedge pclk);
            access_start = cycle;
            fork
                apb_access(1'b1, ADDR_CTRL, CTRL_PAUSE | CTRL_CLEAR, rdata, error);
                begin
                    while (cycle < access_start + served_after - early) begin
                        @(posedge clk);
                    end
                    #(CLK_SKEW_NS);
                    rst_n = 1'b0;
                    #(RESET_NS);
                    rst_n = 1'b1;
                end
            join
            model_reset(model_state);
            #(RESET_NS);
        end
        poll_status(STATUS_SETTLED, STATUS_BUSY | STATUS_SETTLED, "PAUSED and IDLE after the clear");
        if (model_settle(model_state) != 0) begin
            fail("model not PAUSED and IDLE after reset");
        end
        compare_status("after rst_n on the request");
        if (requests_in_reset == 0) begin
            fail($sformatf("no rst_n reached the request cycle, write served %0d cycles after the access started",
                           served_after));
        end
        $display("case C: rst_n up to %0d cycles before a CLEAR write is served, %0d request cycles in reset",
                 REQUEST_RESET_EARLY, requests_in_reset);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        int unsigned seed;
        int          model_size;
        logic [31:0] rdata;
        logic        error;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        // Model state, with its size checked against the guard
        foreach (model_state[index]) begin
            model_state[index] = MODEL_GUARD;
        end
        model_reset(model_state);
        model_size = 0;
        while (model_size < MODEL_WORDS && model_state[model_size] != MODEL_GUARD) begin
            model_size++;
        end
        if (model_size == MODEL_WORDS) begin
            fail_stop($sformatf("model state does not fit in %0d words", MODEL_WORDS));
        end

        // Both resets, released apart and off the clock edges
        #(RESET_NS);
        rst_n = 1'b1;
        #(7.3);
        presetn = 1'b1;

        apb_access(1'b0, ADDR_ID, '0, rdata, error);
        lanes = int'(rdata[7:0]);
        if (error || rdata[31:8] !== 24'h4652_08 || !(lanes inside {1, 2, 4})) begin
            fail_stop($sformatf("ID reads %08h, pslverr %b", rdata, error));
        end
        $display("L=%0d, seed %0d, model state %0d words", lanes, seed, model_size);

        // Post-reset clear, then the table is open
        case_name = "reset";
        poll_status(STATUS_SETTLED, STATUS_BUSY | STATUS_SETTLED, "PAUSED and IDLE after the clear");
        if (model_settle(model_state) != 0) begin
            fail_stop("model not PAUSED and IDLE after reset");
        end
        compare_status("after the clear");
        read_checked(ADDR_CTRL);

        case_rewrite_during_arrival();
        case_rewrite_after_lookahead();
        case_clear();

        if (failures == 0) begin
            $display("UNIT PASS L=%0d", lanes);
        end
        else begin
            $display("UNIT FAIL L=%0d %0d checks failed", lanes, failures);
        end
        $finish;
    end

endmodule
