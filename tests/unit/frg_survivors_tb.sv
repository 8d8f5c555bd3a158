// ============================================================================
// frg_survivors_tb.sv
// APB read data after an abort, saturation by component
// ============================================================================

`timescale 1ns/1ps

module frg_survivors_tb #(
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

    localparam int FACETS       = 8;
    localparam int COEFFICIENTS = 9;
    localparam int DRAIN_BEATS  = 1024;
    localparam int MAX_CHANNELS = 4096;

    // ------------------------------------------------------------------------
    // Timing and limits
    // ------------------------------------------------------------------------
    localparam realtime CLK_HALF_NS    = 0.5;
    localparam realtime CLK_SKEW_NS    = 0.2;
    localparam realtime PCLK_HALF_NS   = 5.0;
    localparam realtime PCLK_NS        = 2 * PCLK_HALF_NS;
    localparam realtime PCLK_OFFSET_NS = 3.37;
    localparam realtime PCLK_SKEW_NS   = 1.0;
    localparam realtime RESET_NS       = 60.0;
    localparam realtime RESET_MIN_NS   = 40.0;
    localparam realtime RESET_LONG_NS  = 200.0;
    localparam realtime SWEEP_STEP_NS  = 1.0;
    localparam int      IDLE_GAP       = 8;
    localparam int      APB_LIMIT      = 500;
    localparam int      POLL_LIMIT     = 2000;
    localparam int      WAIT_LIMIT     = 40000;
    localparam longint  RUN_LIMIT      = 3000000;
    localparam int      MAX_REPORTS    = 12;

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------
    // The model's state is a C struct of about 113 KiB, held as 64-bit words
    // so that its alignment holds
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
    int          failures = 0;
    int          lanes = 0;
    int unsigned seed_value = 1;
    string       case_name = "start";

    function automatic void fail(input string reason);
        failures++;
        if (failures <= MAX_REPORTS) begin
            $display("UNIT FAIL case %s: %s (%0.3f ns)", case_name, reason, $realtime);
        end
    endfunction

    task automatic fail_stop(input string reason);
        failures++;
        $display("UNIT FAIL case %s: %s (%0.3f ns)", case_name, reason, $realtime);
        $display("UNIT FAIL L=%0d %0d checks failed", lanes, failures);
        $finish;
    endtask

    always @(posedge clk) begin
        if (cycle > RUN_LIMIT) begin
            fail_stop($sformatf("run longer than %0d clk cycles", RUN_LIMIT));
        end
    end

    task automatic case_result(input string name, input int failures_before, input string summary);
        if (failures == failures_before) begin
            $display("case %s PASS: %s", name, summary);
        end
        else begin
            $display("case %s FAIL: %0d checks failed, %s", name, failures - failures_before, summary);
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
    // Registers against the model
    // ------------------------------------------------------------------------
    function automatic int unsigned model_read(input logic [11:0] address);
        int unsigned data;
        void'(model_apb_read(model_state, 32'(address), data));
        return data;
    endfunction

    task automatic write_checked(input logic [11:0] address, input logic [31:0] wdata);
        logic error;
        int   expected;
        apb_write(address, wdata, error);
        expected = model_apb_write(model_state, 32'(address), wdata);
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
        if (model_settle(model_state) != 0) begin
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

    // After rst_n the model starts again, once the slice has cleared its
    // tiles and the APB side has seen the reset end
    task automatic wait_after_reset();
        logic [31:0] rdata;
        logic        error;
        int          attempts;
        attempts = 0;
        do begin
            apb_read(ADDR_ID, rdata, error);
            attempts++;
            if (attempts > POLL_LIMIT) begin
                fail_stop("APB still ends with pslverr long after rst_n");
            end
        end while (error);
        model_reset(model_state);
        poll_status(STATUS_SETTLED, STATUS_BUSY | STATUS_SETTLED, "PAUSED and IDLE after the clear");
        if (model_settle(model_state) != 0) begin
            fail_stop("model not PAUSED and IDLE after reset");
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
        if (model_stream(model_state, beat) != 0) begin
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

    // Every channel carries the same I and Q, and the header u = 1
    task automatic send_constant_baseline(input int channels, input logic [15:0] i, input logic [15:0] q);
        send_beat(1'b1, 1'b0, {$urandom(), $urandom(), 8'($urandom()), 24'd0, 24'd0, 24'd1});
        for (int beat = 0; beat < channels / 4; beat++) begin
            send_beat(1'b0, beat == channels / 4 - 1, {4{q, i}});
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
    task automatic drain_and_compare();
        logic [128:0] beat;
        logic [127:0] expected;
        int           mismatches;

        tile_beats.delete();
        drain_open = 1'b1;
        write_checked(ADDR_CTRL, CTRL_PAUSE | CTRL_DRAIN);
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
        end

        mismatches = 0;
        for (int index = 0; index < DRAIN_BEATS; index++) begin
            beat = tile_beats[index];
            expected = {model_beats[4 * index + 3], model_beats[4 * index + 2], model_beats[4 * index + 1],
                        model_beats[4 * index]};
            if (beat[127:0] !== expected || beat[128] !== (index == DRAIN_BEATS - 1)) begin
                mismatches++;
                fail($sformatf("drain beat %0d is %032h tlast %b, expected %032h", index, beat[127:0], beat[128],
                               expected));
            end
        end
        if (mismatches > 0) begin
            $display("case %s: %0d of %0d drain beats differ from the model", case_name, mismatches,
                     DRAIN_BEATS);
        end

        poll_status('0, STATUS_BUSY, "BUSY clear after the drain");
        poll_status(STATUS_SETTLED, STATUS_SETTLED, "PAUSED and IDLE after the drain");
        if (model_settle(model_state) != 0) begin
            fail_stop("model not PAUSED and IDLE after the drain");
        end
        read_checked(ADDR_STATUS);
    endtask

    // ------------------------------------------------------------------------
    // Handshake monitor
    // ------------------------------------------------------------------------
    // The crossing's request and acknowledge are watched only to place the
    // rst_n sweep over the whole handshake and to tell the abort terms apart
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
    // Case abort: read data of a read that rst_n ends
    // ------------------------------------------------------------------------
    // Every read that ends with apb_pslverr returns zero, and one that ends
    // without it returns the true value. Before each read the last read data
    // is made nonzero, so that a read data register that an abort leaves alone
    // is seen. rst_n falls in 1 ns steps from one pclk cycle before the setup
    // phase to one pclk cycle after the handshake, at the minimum length and
    // at a length that outlasts the access.
    task automatic abort_point(input realtime offset, input realtime length, output byte outcome);
        logic [7:0]  value;
        logic [31:0] rdata;
        logic        error;
        logic        started;
        logic        done;
        realtime     setup_time;

        do begin
            value = 8'($urandom());
        end while (value == 8'h00 || value == 8'hFF);
        write_checked(ADDR_ENABLE, {24'h0, value});
        read_checked(ADDR_ENABLE);

        repeat (IDLE_GAP) @(posedge pclk);
        #(PCLK_SKEW_NS);
        setup_time = $realtime + PCLK_NS;
        fork
            apb_access(1'b0, ADDR_ENABLE, '0, rdata, error, started, done);
            begin
                #(PCLK_NS + offset);
                rst_n = 1'b0;
                #(length);
                rst_n = 1'b1;
            end
        join

        if (!done) begin
            fail_stop("read abandoned");
        end
        if (error && rdata !== '0) begin
            fail($sformatf("rst_n at %0.1f ns for %0.0f ns: read ended with pslverr and data %08h, expected zero",
                           offset, length, rdata));
        end
        if (!error && rdata !== {24'h0, value}) begin
            fail($sformatf("rst_n at %0.1f ns for %0.0f ns: read gave %08h, expected %02h", offset, length, rdata,
                           value));
        end

        if (!error) begin
            outcome = "v";
        end
        else if (request_rise > setup_time) begin
            outcome = "R";
        end
        else begin
            outcome = "I";
        end
        wait_after_reset();
    endtask

    task automatic case_abort();
        int          failures_before;
        logic [31:0] rdata;
        logic        error;
        realtime     setup_time;
        realtime     handshake_end;
        realtime     phase;
        realtime     offset;
        realtime     lengths [2];
        string       outcomes;
        byte         outcome;
        int          in_request;
        int          in_idle;
        int          points;
        case_name = "abort";
        failures_before = failures;

        // Reference read, to time the handshake
        write_checked(ADDR_ENABLE, 32'h5A);
        repeat (IDLE_GAP) @(posedge pclk);
        #(PCLK_SKEW_NS);
        setup_time = $realtime + PCLK_NS;
        read_checked(ADDR_ENABLE);
        repeat (IDLE_GAP) @(posedge pclk);
        handshake_end = acknowledge_fall + 3 * PCLK_NS;
        if (!(request_rise > setup_time && acknowledge_fall > request_rise)) begin
            fail_stop("reference read did not show a four-phase handshake");
        end

        // A read that starts while the compute side is held in reset
        read_checked(ADDR_ID);
        rst_n = 1'b0;
        repeat (4) @(posedge pclk);
        apb_read(ADDR_ENABLE, rdata, error);
        if (error !== 1'b1 || rdata !== '0) begin
            fail($sformatf("read during rst_n gave %08h with pslverr %b, expected zero with pslverr", rdata,
                           error));
        end
        #(RESET_MIN_NS);
        rst_n = 1'b1;
        wait_after_reset();

        // Sweep of the assertion point
        phase = real'($urandom_range(0, 9)) / 10.0;
        lengths = '{RESET_MIN_NS, RESET_LONG_NS};
        in_request = 0;
        in_idle = 0;
        points = 0;
        foreach (lengths[index]) begin
            outcomes = "";
            for (offset = -PCLK_NS + phase; offset <= handshake_end - setup_time + PCLK_NS;
                 offset += SWEEP_STEP_NS) begin
                abort_point(offset, lengths[index], outcome);
                outcomes = {outcomes, $sformatf("%c", outcome)};
                in_request += int'(outcome == "R");
                in_idle += int'(outcome == "I");
                points++;
            end
            $display("case abort: rst_n of %0.0f ns from %0.1f ns in %0.1f ns steps (v value, I error before the request, R error after it):",
                     lengths[index], -PCLK_NS + phase, SWEEP_STEP_NS);
            $display("case abort: %s", outcomes);
        end

        // Both abort terms must have been taken
        if (in_request == 0 || in_idle == 0) begin
            fail($sformatf("%0d reads ended by an error before the request and %0d after it, so an abort term went untested",
                           in_idle, in_request));
        end

        case_result("abort", failures_before,
                    $sformatf("%0d reads cut by rst_n, %0d ended with an error before the request and %0d after it",
                              points, in_idle, in_request));
    endtask

    // ------------------------------------------------------------------------
    // Case saturation: I and Q flags of every tile
    // ------------------------------------------------------------------------
    // Each facet's cell is fixed (no channel step) and its phase is an odd
    // multiple of 45 degrees, so that the visibility below rotates onto one
    // component of the tile word, about 46,340 a channel, with the sign that
    // the octant gives. A word saturates after about 46,340 channels. The two
    // rounds turn every facet by 90 degrees, so every tile saturates once in
    // I and once in Q.
    localparam logic [15:0] LIMIT_I = 16'h7FFF;
    localparam logic [15:0] LIMIT_Q = 16'h8000;
    localparam int          SATURATING_CHANNELS = 12 * MAX_CHANNELS;

    task automatic saturation_round(input int round, output string components);
        int          target_word [FACETS];
        logic [63:0] word;
        int unsigned count;
        components = "";

        write_checked(ADDR_RATIO, 32'h0);
        for (int facet = 0; facet < FACETS; facet++) begin
            int cell_u;
            int cell_v;
            int direction;
            cell_u = $urandom_range(0, 15);
            cell_v = $urandom_range(0, 15);
            direction = (facet + round + int'(seed_value)) % 4;
            target_word[facet] = 16 * cell_v + cell_u;
            for (int coefficient = 0; coefficient < COEFFICIENTS; coefficient++) begin
                write_checked(facet_address(facet, 12'(4 * coefficient)),
                              coefficient == 6 ? 32'(2 * direction + 1) << 20 : 32'h0);
            end
            write_checked(facet_address(facet, FIELD_ORIGIN), {8'h0, 12'(-cell_v), 12'(-cell_u)});
            write_checked(facet_address(facet, FIELD_SATS), 32'h0);
        end
        resume();
        for (int sent = 0; sent < SATURATING_CHANNELS; sent += MAX_CHANNELS) begin
            send_constant_baseline(MAX_CHANNELS, LIMIT_I, LIMIT_Q);
        end
        stream_end();
        settle();

        for (int facet = 0; facet < FACETS; facet++) begin
            read_checked(facet_address(facet, FIELD_SATS));
            count = model_read(facet_address(facet, FIELD_SATS));
            if (count == 0) begin
                fail($sformatf("facet %0d never saturated in the model, so its flag went untested", facet));
            end
        end
        drain_and_compare();

        // Exactly one component of the word is at a limit
        for (int facet = 0; facet < FACETS; facet++) begin
            logic at_i;
            logic at_q;
            word = model_word(model_beats, facet, target_word[facet]);
            at_i = word[31:0] == 32'h7FFF_FFFF || word[31:0] == 32'h8000_0000;
            at_q = word[63:32] == 32'h7FFF_FFFF || word[63:32] == 32'h8000_0000;
            if (at_i == at_q) begin
                fail($sformatf("facet %0d word %02h is %016h, not saturated in one component", facet,
                               target_word[facet], word));
            end
            components = {components, at_i ? "I" : "Q"};
        end
    endtask

    task automatic case_saturation();
        int    failures_before;
        string first;
        string second;
        case_name = "saturation";
        failures_before = failures;

        saturation_round(0, first);
        saturation_round(1, second);
        $display("case saturation: component saturated by facet 0 to 7, %s then %s", first, second);
        for (int facet = 0; facet < FACETS; facet++) begin
            if (first[facet] == second[facet]) begin
                fail($sformatf("facet %0d saturated %c in both rounds", facet, first[facet]));
            end
        end

        case_result("saturation", failures_before,
                    $sformatf("every tile saturated in I and in Q over %0d channels, SATS and tiles compared",
                              channels_sent));
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        int          model_size;
        logic [31:0] rdata;
        logic        error;

        if (!$value$plusargs("seed=%d", seed_value)) begin
            seed_value = 1;
        end
        void'($urandom(seed_value));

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

        apb_read(ADDR_ID, rdata, error);
        lanes = int'(rdata[7:0]);
        if (error || rdata[31:8] !== 24'h4652_08 || !(lanes inside {1, 2, 4}) || lanes != LANES) begin
            fail_stop($sformatf("ID reads %08h, pslverr %b, built with L=%0d", rdata, error, LANES));
        end
        $display("L=%0d, seed %0d, model state %0d words", lanes, seed_value, model_size);

        case_name = "reset";
        poll_status(STATUS_SETTLED, STATUS_BUSY | STATUS_SETTLED, "PAUSED and IDLE after the clear");
        if (model_settle(model_state) != 0) begin
            fail_stop("model not PAUSED and IDLE after reset");
        end

        case_abort();
        case_saturation();

        if (failures == 0) begin
            $display("UNIT PASS L=%0d", lanes);
        end
        else begin
            $display("UNIT FAIL L=%0d %0d checks failed", lanes, failures);
        end
        $finish;
    end

endmodule
