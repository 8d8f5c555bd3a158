// ============================================================================
// frg_enable_tb.sv
// Facet enable across presetn, saturation and lane counts
// ============================================================================

`timescale 1ns/1ps

module frg_enable_tb #(
    parameter int LANES = 2
);

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    localparam logic [11:0] ADDR_ID      = 12'h000;
    localparam logic [11:0] ADDR_CTRL    = 12'h004;
    localparam logic [11:0] ADDR_STATUS  = 12'h008;
    localparam logic [11:0] ADDR_RATIO   = 12'h00C;
    localparam logic [11:0] ADDR_ENABLE  = 12'h014;
    localparam logic [11:0] ADDR_FACET   = 12'h100;
    localparam logic [11:0] FIELD_ORIGIN = 12'h024;
    localparam logic [11:0] FIELD_DROPS  = 12'h028;
    localparam logic [11:0] FIELD_SATS   = 12'h02C;

    localparam logic [31:0] CTRL_PAUSE     = 32'h1;
    localparam logic [31:0] CTRL_DRAIN     = 32'h2;
    localparam logic [31:0] STATUS_BUSY    = 32'h1;
    localparam logic [31:0] STATUS_IDLE    = 32'h2;
    localparam logic [31:0] STATUS_PAUSED  = 32'h4;
    localparam logic [31:0] STATUS_SETTLED = STATUS_PAUSED | STATUS_IDLE;

    localparam int          FACETS        = 8;
    localparam int          COEFFICIENTS  = 9;
    localparam int          DRAIN_BEATS   = 1024;
    localparam int          MAX_CHANNELS  = 4096;
    localparam int unsigned COUNTER_LIMIT = 65535;

    // ------------------------------------------------------------------------
    // Timing and limits
    // ------------------------------------------------------------------------
    localparam realtime CLK_HALF_NS     = 0.5;
    localparam realtime CLK_SKEW_NS     = 0.2;
    localparam realtime PCLK_HALF_NS    = 5.0;
    localparam realtime PCLK_NS         = 2 * PCLK_HALF_NS;
    localparam realtime PCLK_OFFSET_NS  = 3.37;
    localparam realtime PCLK_SKEW_NS    = 1.0;
    localparam realtime RESET_NS        = 60.0;
    localparam realtime PRESET_MIN_NS   = 40.0;
    localparam realtime SWEEP_STEP_NS   = 1.0;
    localparam int      IDLE_GAP        = 8;
    localparam int      APB_LIMIT       = 500;
    localparam int      POLL_LIMIT      = 2000;
    localparam int      WAIT_LIMIT      = 40000;
    localparam longint  RUN_LIMIT       = 3000000;
    localparam int      MAX_REPORTS     = 12;
    localparam int      EXTRA_BASELINES = 30;

    // ------------------------------------------------------------------------
    // Reference models
    // ------------------------------------------------------------------------
    // The model's state is a C struct of about 113 KiB, held as 64-bit words
    // so that its alignment holds. The shadow model takes the same traffic
    // with every facet enabled, to show what a disabled facet would have got.
    localparam int              MODEL_WORDS = 16384;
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
    longint unsigned shadow_state [MODEL_WORDS];
    int unsigned     model_beats [4 * DRAIN_BEATS];
    int unsigned     shadow_beats [4 * DRAIN_BEATS];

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

    frg_slice #(
        .LANES (LANES)
    ) dut (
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
    string item_name = "start";

    function automatic void fail(input string reason);
        failures++;
        if (failures <= MAX_REPORTS) begin
            $display("UNIT FAIL item %s: %s (%0.3f ns)", item_name, reason, $realtime);
        end
    endfunction

    task automatic fail_stop(input string reason);
        failures++;
        $display("UNIT FAIL item %s: %s (%0.3f ns)", item_name, reason, $realtime);
        $display("UNIT FAIL L=%0d %0d checks failed", lanes, failures);
        $finish;
    endtask

    always @(posedge clk) begin
        if (cycle > RUN_LIMIT) begin
            fail_stop($sformatf("run longer than %0d clk cycles", RUN_LIMIT));
        end
    end

    // Each item reports the checks that failed inside it
    task automatic item_result(input string name, input int failures_before, input string summary);
        if (failures == failures_before) begin
            $display("item %s PASS: %s", name, summary);
        end
        else begin
            $display("item %s FAIL: %0d checks failed, %s", name, failures - failures_before, summary);
        end
    endtask

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------
    // Inputs change a skew after the pclk edge. An access is abandoned as
    // soon as presetn falls, as a master in the same reset domain would do,
    // and one is never started while presetn is low.
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output logic started,
                              output logic done);
        int wait_cycles;
        wait_cycles = 0;
        rdata = 'x;
        error = 1'b0;
        started = 1'b0;
        done = 1'b0;

        @(posedge pclk);
        #(PCLK_SKEW_NS);
        if (!presetn) begin
            return;
        end
        started = 1'b1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = wdata;

        @(posedge pclk or negedge presetn);
        if (presetn) begin
            #(PCLK_SKEW_NS);
        end
        if (presetn) begin
            apb_penable = 1'b1;
            forever begin
                @(posedge pclk or negedge presetn);
                if (!presetn || apb_pready === 1'b1) begin
                    break;
                end
                wait_cycles++;
                if (wait_cycles > APB_LIMIT) begin
                    fail_stop($sformatf("APB access to 0x%03h not completed in %0d pclk cycles", address,
                                        APB_LIMIT));
                end
            end
        end

        if (!presetn) begin
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            return;
        end
        done = 1'b1;
        rdata = apb_prdata;
        error = apb_pslverr;
        #(PCLK_SKEW_NS);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
        logic started;
        logic done;
        apb_access(1'b0, address, '0, rdata, error, started, done);
        if (!done) begin
            fail_stop($sformatf("read of 0x%03h abandoned", address));
        end
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output logic error);
        logic [31:0] rdata;
        logic        started;
        logic        done;
        apb_access(1'b1, address, wdata, rdata, error, started, done);
        if (!done) begin
            fail_stop($sformatf("write of 0x%03h abandoned", address));
        end
    endtask

    // ------------------------------------------------------------------------
    // Registers against the models
    // ------------------------------------------------------------------------
    // The shadow model keeps every facet enabled, and its counters are
    // cleared like the model's
    function automatic int models_write(input logic [11:0] address, input logic [31:0] wdata);
        int expected;
        expected = model_apb_write(model_state, 32'(address), wdata);
        if (address == ADDR_ENABLE) begin
            void'(model_apb_write(shadow_state, 32'(address), 32'hFF));
        end
        else begin
            void'(model_apb_write(shadow_state, 32'(address), wdata));
        end
        return expected;
    endfunction

    function automatic int unsigned model_read(input logic [11:0] address);
        int unsigned data;
        void'(model_apb_read(model_state, 32'(address), data));
        return data;
    endfunction

    function automatic int unsigned shadow_read(input logic [11:0] address);
        int unsigned data;
        void'(model_apb_read(shadow_state, 32'(address), data));
        return data;
    endfunction

    task automatic write_checked(input logic [11:0] address, input logic [31:0] wdata);
        logic error;
        int   expected;
        apb_write(address, wdata, error);
        expected = models_write(address, wdata);
        if (error !== expected[0]) begin
            fail($sformatf("write of %08h to 0x%03h ended with pslverr %b, expected %0d", wdata, address, error,
                           expected));
        end
    endtask

    task automatic read_checked(input logic [11:0] address);
        logic [31:0] rdata;
        logic        error;
        int unsigned expected_data;
        int          expected_error;
        apb_read(address, rdata, error);
        expected_error = model_apb_read(model_state, 32'(address), expected_data);
        if (address == ADDR_ID) begin
            expected_data = expected_data | 32'(lanes);
        end
        if (error !== expected_error[0] || rdata !== expected_data) begin
            fail($sformatf("read of 0x%03h gave %08h with pslverr %b, expected %08h with pslverr %0d", address,
                           rdata, error, expected_data, expected_error));
        end
    endtask

    task automatic read_value(input logic [11:0] address, output logic [31:0] rdata);
        logic error;
        apb_read(address, rdata, error);
        if (error !== 1'b0) begin
            fail($sformatf("read of 0x%03h ended with pslverr", address));
        end
    endtask

    task automatic poll_status(input logic [31:0] value, input logic [31:0] mask, input string what);
        logic [31:0] status;
        for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
            read_value(ADDR_STATUS, status);
            if ((status & mask) == value) begin
                return;
            end
        end
        fail_stop($sformatf("STATUS never showed %s, last %08h", what, status));
    endtask

    // The pause is set only once every baseline sent has started in the
    // lanes, because the model has already gridded them all
    task automatic settle();
        int unsigned baselines;
        baselines = model_status(model_state) >> 8;
        poll_status({baselines[23:0], 8'h00}, 32'hFFFF_FF00, $sformatf("%0d baselines started", baselines));
        write_checked(ADDR_CTRL, CTRL_PAUSE);
        poll_status(STATUS_SETTLED, STATUS_BUSY | STATUS_SETTLED, "PAUSED and IDLE");
        if (model_settle(model_state) != 0 || model_settle(shadow_state) != 0) begin
            fail_stop("model not PAUSED and IDLE when the slice is");
        end
        read_checked(ADDR_STATUS);
    endtask

    task automatic resume();
        write_checked(ADDR_CTRL, 32'h0);
    endtask

    function automatic logic [11:0] facet_address(input int facet, input logic [11:0] field);
        return ADDR_FACET + 12'(64 * facet) + field;
    endfunction

    task automatic check_counters(input string when);
        int failures_before;
        failures_before = failures;
        for (int facet = 0; facet < FACETS; facet++) begin
            read_checked(facet_address(facet, FIELD_DROPS));
            read_checked(facet_address(facet, FIELD_SATS));
        end
        if (failures > failures_before) begin
            $display("item %s: counters differ from the model %s", item_name, when);
        end
    endtask

    task automatic clear_counters();
        for (int facet = 0; facet < FACETS; facet++) begin
            write_checked(facet_address(facet, FIELD_DROPS), 32'h0);
            write_checked(facet_address(facet, FIELD_SATS), 32'h0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Visibility stream master
    // ------------------------------------------------------------------------
    logic stream_at_edge = 1'b0;
    int   channels_sent = 0;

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
        if (model_stream(model_state, beat) != 0 || model_stream(shadow_state, beat) != 0) begin
            fail("model queue overflow");
        end

        // The next beat follows on the same edge, so tvalid stays high
        #(CLK_SKEW_NS);
        s_axis_vis_tvalid = 1'b0;
        stream_at_edge = 1'b1;
    endtask

    task automatic stream_end();
        stream_at_edge = 1'b0;
    endtask

    function automatic logic [127:0] header_beat(input logic [23:0] u, input logic [23:0] v, input logic [23:0] w);
        return {$urandom(), $urandom(), 8'($urandom()), w, v, u};
    endfunction

    // Every channel carries the same I and Q
    task automatic send_constant_baseline(input int channels, input logic [15:0] i, input logic [15:0] q);
        send_beat(1'b1, 1'b0, header_beat(24'd1, 24'd0, 24'd0));
        for (int beat = 0; beat < channels / 4; beat++) begin
            send_beat(1'b0, beat == channels / 4 - 1, {4{q, i}});
        end
        channels_sent += channels;
    endtask

    task automatic send_random_baseline(input int channels);
        logic [23:0] u;
        logic [23:0] v;
        logic [23:0] w;
        u = 24'($signed($urandom_range(0, 16384)) - 8192);
        v = 24'($signed($urandom_range(0, 16384)) - 8192);
        w = 24'($signed($urandom_range(0, 4096)) - 2048);
        send_beat(1'b1, 1'b0, header_beat(u, v, w));
        for (int beat = 0; beat < channels / 4; beat++) begin
            send_beat(1'b0, beat == channels / 4 - 1, {$urandom(), $urandom(), $urandom(), $urandom()});
        end
        channels_sent += channels;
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

    // Word k of tile t, from a drain's beats in the order of the interface
    function automatic int beat_of(input int tile, input int word);
        return 512 * (tile / 4) + 2 * word + (tile % 4) / 2;
    endfunction

    function automatic logic [63:0] model_word(input int unsigned beats [4 * DRAIN_BEATS], input int tile,
                                               input int word);
        int beat;
        int half;
        beat = beat_of(tile, word);
        half = tile % 2;
        return {beats[4 * beat + 2 * half + 1], beats[4 * beat + 2 * half]};
    endfunction

    // Drains the slice in the pause, compares every beat with the model and
    // leaves the slice PAUSED and IDLE again
    task automatic drain_and_compare(output int gridded);
        logic [128:0] beat;
        logic [127:0] expected;
        int           mismatches;

        tile_beats.delete();
        drain_open = 1'b1;
        write_checked(ADDR_CTRL, CTRL_PAUSE | CTRL_DRAIN);
        if (model_drain(model_state, model_beats) != 0 || model_drain(shadow_state, shadow_beats) != 0) begin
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
        end

        mismatches = 0;
        gridded = 0;
        for (int index = 0; index < DRAIN_BEATS; index++) begin
            beat = tile_beats[index];
            expected = {model_beats[4 * index + 3], model_beats[4 * index + 2], model_beats[4 * index + 1],
                        model_beats[4 * index]};
            if (expected != '0) begin
                gridded++;
            end
            if (beat[127:0] !== expected || beat[128] !== (index == DRAIN_BEATS - 1)) begin
                mismatches++;
                fail($sformatf("drain beat %0d is %032h tlast %b, expected %032h", index, beat[127:0], beat[128],
                               expected));
            end
        end
        if (mismatches > 0) begin
            $display("item %s: %0d of %0d drain beats differ from the model", item_name, mismatches,
                     DRAIN_BEATS);
        end

        poll_status('0, STATUS_BUSY, "BUSY clear after the drain");
        poll_status(STATUS_SETTLED, STATUS_SETTLED, "PAUSED and IDLE after the drain");
        if (model_settle(model_state) != 0 || model_settle(shadow_state) != 0) begin
            fail_stop("model not PAUSED and IDLE after the drain");
        end
        read_checked(ADDR_CTRL);
        read_checked(ADDR_STATUS);
    endtask

    // ------------------------------------------------------------------------
    // Handshake monitor
    // ------------------------------------------------------------------------
    // The crossing's request and acknowledge are watched only to place the
    // presetn sweep over the whole handshake
    realtime request_rise = 0.0;
    realtime request_fall = 0.0;
    realtime acknowledge_rise = 0.0;
    realtime acknowledge_fall = 0.0;
    logic    request_q = 1'b0;
    logic    acknowledge_q = 1'b0;

    always @(posedge clk) begin
        if (dut.u_apb.req !== request_q) begin
            if (dut.u_apb.req === 1'b1) begin
                request_rise = $realtime;
            end
            else begin
                request_fall = $realtime;
            end
        end
        if (dut.u_facet_table.ack !== acknowledge_q) begin
            if (dut.u_facet_table.ack === 1'b1) begin
                acknowledge_rise = $realtime;
            end
            else begin
                acknowledge_fall = $realtime;
            end
        end
        request_q = dut.u_apb.req;
        acknowledge_q = dut.u_facet_table.ack;
    end

    // ------------------------------------------------------------------------
    // Item 1: presetn during an ENABLE write
    // ------------------------------------------------------------------------
    // The interface allows the old or the written value after an abandoned
    // write, and nothing else. A write that completed must have landed and
    // one that never started must not. The sweep moves the assertion in 1 ns
    // steps, with a phase against clk drawn from the seed, from one pclk
    // cycle before the setup phase to one pclk cycle after the crossing has
    // returned to idle.
    task automatic sweep_point(input realtime offset, input logic [7:0] old_value, output byte outcome,
                               output logic [7:0] final_value);
        logic [7:0]  new_value;
        logic [7:0]  later_value;
        logic [31:0] rdata;
        logic [31:0] settled_read;
        logic        error;
        logic        started;
        logic        done;
        logic        landed;
        realtime     setup_time;

        new_value = ~old_value;
        repeat (IDLE_GAP) @(posedge pclk);
        #(PCLK_SKEW_NS);
        setup_time = $realtime + PCLK_NS;
        fork
            apb_access(1'b1, ADDR_ENABLE, {8'($urandom()), 16'($urandom()), new_value}, rdata, error,
                       started, done);
            begin
                #(PCLK_NS + offset);
                presetn = 1'b0;
                #(PRESET_MIN_NS);
                presetn = 1'b1;
            end
        join

        // An access in the first pclk cycle after presetn ends
        read_value(ADDR_ENABLE, rdata);
        landed = rdata[7:0] == new_value;
        if (rdata[31:8] != '0 || (rdata[7:0] != old_value && !landed)) begin
            fail($sformatf("presetn at %0.1f ns: ENABLE reads %08h after a write of %02h over %02h", offset, rdata,
                           new_value, old_value));
        end
        if (done && error) begin
            fail($sformatf("presetn at %0.1f ns: completed ENABLE write ended with pslverr", offset));
        end
        if (done && !landed) begin
            fail($sformatf("presetn at %0.1f ns: completed ENABLE write did not land", offset));
        end
        if (!started && landed) begin
            fail($sformatf("presetn at %0.1f ns: ENABLE write that never started landed", offset));
        end

        // Nothing lands late
        repeat (20) @(posedge pclk);
        read_value(ADDR_ENABLE, settled_read);
        if (settled_read !== rdata) begin
            fail($sformatf("presetn at %0.1f ns: ENABLE read %08h and then %08h", offset, rdata, settled_read));
        end

        // A later write works
        void'(models_write(ADDR_ENABLE, 32'(rdata[7:0])));
        do begin
            later_value = 8'($urandom());
        end while (later_value == rdata[7:0]);
        write_checked(ADDR_ENABLE, {24'h0, later_value});
        read_checked(ADDR_ENABLE);
        final_value = later_value;

        if (!started) begin
            outcome = ".";
        end
        else if (done) begin
            outcome = "N";
        end
        else if (landed) begin
            outcome = "n";
        end
        else begin
            outcome = "o";
        end
    endtask

    task automatic item_presetn_during_write();
        int          failures_before;
        logic [31:0] rdata;
        logic        error;
        logic [7:0]  value;
        realtime     setup_time;
        realtime     handshake_end;
        realtime     edges [4];
        realtime     phase;
        realtime     offset;
        string       outcomes;
        byte         outcome;
        int          kept;
        int          landed;
        item_name = "1";
        failures_before = failures;

        // Reference write, to time the handshake
        read_checked(ADDR_ENABLE);
        value = 8'(model_read(ADDR_ENABLE));
        repeat (IDLE_GAP) @(posedge pclk);
        #(PCLK_SKEW_NS);
        setup_time = $realtime + PCLK_NS;
        write_checked(ADDR_ENABLE, {24'h0, ~value});
        repeat (IDLE_GAP) @(posedge pclk);
        edges = '{request_rise, acknowledge_rise, request_fall, acknowledge_fall};
        read_checked(ADDR_ENABLE);
        value = ~value;
        handshake_end = edges[3] + 3 * PCLK_NS;
        $display("item 1: handshake from the setup phase: request +%0.1f ns, acknowledge +%0.1f ns, request low +%0.1f ns, acknowledge low +%0.1f ns",
                 edges[0] - setup_time, edges[1] - setup_time, edges[2] - setup_time, edges[3] - setup_time);
        if (!(edges[0] > setup_time && edges[1] > edges[0] && edges[2] > edges[1] && edges[3] > edges[2])) begin
            fail_stop("reference ENABLE write did not show a four-phase handshake");
        end

        // Sweep of the assertion point
        phase = real'($urandom_range(0, 9)) / 10.0;
        outcomes = "";
        kept = 0;
        landed = 0;
        for (offset = -PCLK_NS + phase; offset <= handshake_end - setup_time + PCLK_NS; offset += SWEEP_STEP_NS) begin
            sweep_point(offset, value, outcome, value);
            outcomes = {outcomes, $sformatf("%c", outcome)};
            kept += int'(outcome == "o");
            landed += int'(outcome == "n");
        end
        $display("item 1: presetn from %0.1f ns in %0.1f ns steps (. not started, o abandoned and kept, n abandoned and landed, N completed):",
                 -PCLK_NS + phase, SWEEP_STEP_NS);
        $display("item 1: %s", outcomes);

        // The sweep must have cut the write both before and after it crossed
        if (kept == 0 || landed == 0) begin
            fail($sformatf("sweep abandoned %0d writes that kept the old value and %0d that landed, so it missed the crossing",
                           kept, landed));
        end

        // The compute side is untouched
        read_checked(ADDR_CTRL);
        read_checked(ADDR_STATUS);
        read_checked(ADDR_RATIO);

        item_result("1", failures_before,
                    $sformatf("presetn at %0d points of an ENABLE write, %0d abandoned writes kept the old value and %0d landed",
                              outcomes.len(), kept, landed));
    endtask

    // ------------------------------------------------------------------------
    // Item 2: saturation counter of a disabled facet at its limit
    // ------------------------------------------------------------------------
    // Each facet's cell is fixed (no channel step) and its phase is an odd
    // multiple of 45 degrees, so that the visibility below rotates onto one
    // component of the tile word, about 46,340 a channel. A word saturates
    // after about 46,340 channels, and every update after that counts once.
    localparam logic [15:0] LIMIT_I = 16'h7FFF;
    localparam logic [15:0] LIMIT_Q = 16'h8000;

    task automatic load_saturating_table(output int target_word [FACETS]);
        write_checked(ADDR_RATIO, 32'h0);
        for (int facet = 0; facet < FACETS; facet++) begin
            int cell_u;
            int cell_v;
            int octant;
            cell_u = $urandom_range(0, 15);
            cell_v = $urandom_range(0, 15);
            octant = 2 * $urandom_range(0, 3) + 1;
            target_word[facet] = 16 * cell_v + cell_u;
            for (int coefficient = 0; coefficient < COEFFICIENTS; coefficient++) begin
                write_checked(facet_address(facet, 12'(4 * coefficient)),
                              coefficient == 6 ? 32'(octant) << 20 : 32'h0);
            end
            write_checked(facet_address(facet, FIELD_ORIGIN), {8'h0, 12'(-cell_v), 12'(-cell_u)});
        end
    endtask

    task automatic check_sats(input int facet, input int unsigned expected, input string when);
        logic [31:0] rdata;
        read_value(facet_address(facet, FIELD_SATS), rdata);
        if (rdata != expected || model_read(facet_address(facet, FIELD_SATS)) != expected) begin
            fail($sformatf("SATS of facet %0d %s is %0d, model %0d, expected %0d", facet, when, rdata,
                           model_read(facet_address(facet, FIELD_SATS)), expected));
        end
    endtask

    task automatic item_saturated_disabled();
        int          failures_before;
        int          target_word [FACETS];
        int          limited;
        int          cleared;
        int          baselines;
        int          gridded;
        int          channels_before;
        logic [63:0] word;
        item_name = "2";
        failures_before = failures;
        channels_before = channels_sent;

        limited = $urandom_range(0, FACETS - 1);
        cleared = (limited + $urandom_range(1, FACETS - 1)) % FACETS;
        load_saturating_table(target_word);
        clear_counters();
        write_checked(ADDR_ENABLE, 32'hFF);
        resume();

        // Every facet to its counter limit, then a baseline more at the limit
        baselines = 0;
        while (model_read(facet_address(limited, FIELD_SATS)) < COUNTER_LIMIT) begin
            send_constant_baseline(MAX_CHANNELS, LIMIT_I, LIMIT_Q);
            baselines++;
            if (baselines > 40) begin
                fail_stop("model SATS never reached its limit");
            end
        end
        send_constant_baseline(1024, LIMIT_I, LIMIT_Q);
        stream_end();
        settle();
        check_counters("at the limit");
        check_sats(limited, COUNTER_LIMIT, "at the limit");
        $display("item 2: facet %0d at SATS 65535 after %0d channels, facet %0d to be cleared while disabled",
                 limited, channels_sent - channels_before, cleared);

        // Disabled: saturating traffic, then traffic that would pull the word back
        write_checked(ADDR_ENABLE, {24'h0, ~(8'(1 << limited) | 8'(1 << cleared))});
        write_checked(facet_address(cleared, FIELD_SATS), 32'h0);
        read_checked(ADDR_ENABLE);
        check_sats(limited, COUNTER_LIMIT, "once disabled");
        check_sats(cleared, 0, "cleared while disabled");
        resume();
        send_constant_baseline(MAX_CHANNELS, LIMIT_I, LIMIT_Q);
        send_constant_baseline(2048, LIMIT_Q, LIMIT_I);
        stream_end();
        settle();
        check_counters("while disabled");
        check_sats(limited, COUNTER_LIMIT, "after disabled traffic");
        check_sats(cleared, 0, "after disabled traffic");

        // Enabled again, with saturating traffic only
        write_checked(ADDR_ENABLE, 32'hFF);
        resume();
        send_constant_baseline(1024, LIMIT_I, LIMIT_Q);
        stream_end();
        settle();
        check_counters("re-enabled");
        check_sats(limited, COUNTER_LIMIT, "re-enabled");
        check_sats(cleared, 1024, "re-enabled");

        // Tiles, the two disabled ones still at their limit
        drain_and_compare(gridded);
        foreach (target_word[facet]) begin
            word = model_word(model_beats, facet, target_word[facet]);
            if ((facet == limited || facet == cleared) && word[31:0] != 32'h7FFF_FFFF && word[31:0] != 32'h8000_0000
                && word[63:32] != 32'h7FFF_FFFF && word[63:32] != 32'h8000_0000) begin
                fail($sformatf("facet %0d word %02h is %016h, not at a limit", facet, target_word[facet], word));
            end
        end
        check_counters("after the drain");

        // A write clears the counter at its limit
        write_checked(facet_address(limited, FIELD_SATS), 32'h0);
        check_sats(limited, 0, "after its write");

        item_result("2", failures_before,
                    $sformatf("facet %0d at SATS 65535 disabled and re-enabled, facet %0d cleared while disabled, %0d channels, tiles compared",
                              limited, cleared, channels_sent - channels_before));
    endtask

    // ------------------------------------------------------------------------
    // Item 3: disabled facets at the built lane count
    // ------------------------------------------------------------------------
    // The diagonal of rows 0 and 1 is 8,192 to 12,288, so that u and v of up
    // to 8,192 move a baseline's cell 8 to 12 cells either way, and the
    // origin puts the phase centre 4 to 12 cells inside the tile. About half
    // the baselines of a facet land on the tile, so every facet both updates
    // and drops within a few baselines.
    function automatic int diagonal();
        int magnitude;
        magnitude = $urandom_range(8192, 12288);
        return $urandom_range(0, 1) ? magnitude : -magnitude;
    endfunction

    task automatic load_random_table();
        write_checked(ADDR_RATIO, {8'($urandom()), 2'b00, 22'($urandom())});
        for (int facet = 0; facet < FACETS; facet++) begin
            for (int coefficient = 0; coefficient < COEFFICIENTS; coefficient++) begin
                int value;
                case (coefficient)
                    0, 4:    value = diagonal();
                    1, 3:    value = $urandom_range(0, 4096) - 2048;
                    2, 5:    value = $urandom_range(0, 1280) - 640;
                    default: value = $urandom();
                endcase
                write_checked(facet_address(facet, 12'(4 * coefficient)), {8'($urandom()), 24'(value)});
            end
            write_checked(facet_address(facet, FIELD_ORIGIN),
                          {8'h0, 12'(-int'($urandom_range(4, 12))), 12'(-int'($urandom_range(4, 12)))});
        end
    endtask

    // Each lane keeps one facet on and one off, and no two lanes share a
    // pattern, so a lane that reads another lane's bit is seen
    function automatic logic [7:0] split_mask();
        logic [7:0] mask;
        logic       ok;
        do begin
            mask = 8'($urandom());
            ok = 1'b1;
            for (int lane = 0; lane < LANES; lane++) begin
                logic [7:0] own;
                own = ((8'(1) << (8 / LANES)) - 8'(1)) << (lane * 8 / LANES);
                ok &= (mask & own) != '0 && (mask & own) != own;
            end
            ok &= mask[3:0] != mask[7:4] && mask[1:0] != mask[3:2] && mask[5:4] != mask[7:6];
        end while (!ok);
        return mask;
    endfunction

    // Sends baselines with the mask in force until every disabled facet would
    // have taken both an update and a drop, as the shadow model shows
    task automatic enable_phase(input logic [7:0] mask, inout int disabled_visits);
        int unsigned drops_before [FACETS];
        int unsigned model_drops_before [FACETS];
        int          channels_before;
        int          lengths [4] = '{32, 64, 100, 256};
        logic        reached;
        int          baselines;

        write_checked(ADDR_ENABLE, {24'h0, mask});
        read_checked(ADDR_ENABLE);
        for (int facet = 0; facet < FACETS; facet++) begin
            drops_before[facet] = shadow_read(facet_address(facet, FIELD_DROPS));
            model_drops_before[facet] = model_read(facet_address(facet, FIELD_DROPS));
        end
        channels_before = channels_sent;
        resume();

        baselines = 0;
        do begin
            send_random_baseline(lengths[$urandom_range(0, 3)]);
            baselines++;
            reached = baselines >= 3;
            for (int facet = 0; facet < FACETS; facet++) begin
                int unsigned drops;
                drops = shadow_read(facet_address(facet, FIELD_DROPS)) - drops_before[facet];
                if (!mask[facet] && (drops == 0 || drops == channels_sent - channels_before)) begin
                    reached = 1'b0;
                end
            end
        end while (!reached && baselines < 3 + EXTRA_BASELINES);
        stream_end();
        settle();

        for (int facet = 0; facet < FACETS; facet++) begin
            int unsigned drops;
            drops = shadow_read(facet_address(facet, FIELD_DROPS)) - drops_before[facet];
            if (!mask[facet]) begin
                disabled_visits += channels_sent - channels_before;
                if (drops == 0 || drops == channels_sent - channels_before) begin
                    fail($sformatf("disabled facet %0d would have had %0d drops in %0d channels, so the check is weak",
                                   facet, drops, channels_sent - channels_before));
                end
                if (model_read(facet_address(facet, FIELD_DROPS)) != model_drops_before[facet]) begin
                    fail($sformatf("model counted drops of disabled facet %0d", facet));
                end
            end
        end
        check_counters($sformatf("with ENABLE %02h", mask));
    endtask

    // Every facet is disabled in one half of a round. Its tile must hold what
    // the model holds, and the shadow shows that updates were sent its way.
    task automatic compare_enable_round();
        int gridded;
        drain_and_compare(gridded);
        for (int facet = 0; facet < FACETS; facet++) begin
            int differing;
            differing = 0;
            for (int word = 0; word < 256; word++) begin
                differing += int'(model_word(model_beats, facet, word) != model_word(shadow_beats, facet, word));
            end
            if (differing == 0) begin
                fail($sformatf("facet %0d was disabled but the shadow shows no update it missed", facet));
            end
        end
        if (gridded == 0) begin
            fail("drain carries no gridded word, so it checks nothing");
        end
    endtask

    task automatic item_enable_lanes();
        int         failures_before;
        logic [7:0] mask;
        int         disabled_visits;
        item_name = "3";
        failures_before = failures;
        disabled_visits = 0;

        load_random_table();
        clear_counters();

        // Each facet off in one half, so that some disabled tiles hold data
        mask = split_mask();
        enable_phase(mask, disabled_visits);
        enable_phase(~mask, disabled_visits);
        compare_enable_round();
        $display("item 3: ENABLE %02h then %02h, drained and compared", mask, ~mask);

        // Another split pattern, then every facet off
        load_random_table();
        clear_counters();
        mask = split_mask();
        enable_phase(mask, disabled_visits);
        enable_phase(8'h00, disabled_visits);
        compare_enable_round();
        $display("item 3: ENABLE %02h then 00, drained and compared", mask);

        write_checked(ADDR_ENABLE, 32'hFF);
        item_result("3", failures_before,
                    $sformatf("L=%0d, %0d visits to disabled facets, tiles and counters of all facets compared",
                              lanes, disabled_visits));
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
        model_reset(shadow_state);

        // Both resets, released apart and off the clock edges
        #(RESET_NS);
        rst_n = 1'b1;
        #(7.3);
        presetn = 1'b1;

        apb_read(ADDR_ID, rdata, error);
        lanes = int'(rdata[7:0]);
        if (error || rdata[31:8] !== 24'h4652_08 || !(lanes inside {1, 2, 4}) || lanes != LANES) begin
            fail_stop($sformatf("ID reads %08h, pslverr %b, built with L=%0d", rdata, error, LANES));
        end
        $display("L=%0d, seed %0d, model state %0d words", lanes, seed, model_size);

        // Post-reset clear, then the table is open
        item_name = "reset";
        poll_status(STATUS_SETTLED, STATUS_BUSY | STATUS_SETTLED, "PAUSED and IDLE after the clear");
        if (model_settle(model_state) != 0 || model_settle(shadow_state) != 0) begin
            fail_stop("model not PAUSED and IDLE after reset");
        end
        read_checked(ADDR_ENABLE);

        item_presetn_during_write();
        item_saturated_disabled();
        item_enable_lanes();

        if (failures == 0) begin
            $display("UNIT PASS L=%0d", lanes);
        end
        else begin
            $display("UNIT FAIL L=%0d %0d checks failed", lanes, failures);
        end
        $finish;
    end

endmodule
