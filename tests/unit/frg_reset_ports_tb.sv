// ============================================================================
// frg_reset_ports_tb.sv
// Port handshakes while a reset is asserted
// ============================================================================

`timescale 1ns/1ps

module frg_reset_ports_tb #(
    parameter int LANES = 2
);

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    localparam logic [11:0] ADDR_ID     = 12'h000;
    localparam logic [11:0] ADDR_CTRL   = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_RATIO  = 12'h00C;

    localparam logic [31:0] CTRL_PAUSE     = 32'h1;
    localparam logic [31:0] CTRL_DRAIN     = 32'h2;
    localparam logic [31:0] STATUS_BUSY    = 32'h1;
    localparam logic [31:0] STATUS_IDLE    = 32'h2;
    localparam logic [31:0] STATUS_PAUSED  = 32'h4;
    localparam logic [31:0] STATUS_SETTLED = STATUS_PAUSED | STATUS_IDLE;

    localparam int DRAIN_BEATS  = 1024;
    localparam int CLEAR_CYCLES = 256;
    localparam int DATA_BEATS   = 8;

    // ------------------------------------------------------------------------
    // Timing and limits
    // ------------------------------------------------------------------------
    localparam realtime CLK_HALF_NS    = 0.5;
    localparam realtime CLK_NS         = 2 * CLK_HALF_NS;
    localparam realtime CLK_SKEW_NS    = 0.2;
    localparam realtime PCLK_HALF_NS   = 5.0;
    localparam realtime PCLK_NS        = 2 * PCLK_HALF_NS;
    localparam realtime PCLK_OFFSET_NS = 3.37;
    localparam realtime PCLK_SKEW_NS   = 1.0;
    localparam realtime RESET_NS       = 60.0;
    localparam realtime RST_MIN_NS     = 40.0;
    localparam realtime PRESET_MIN_NS  = 40.0;
    localparam realtime EDGE_MARGIN_NS = 0.05;
    localparam int      VIS_RESETS     = 16;
    localparam int      DRAIN_RESETS   = 12;
    localparam int      STALL_RESETS   = 30;
    localparam int      STALL_MIN      = 8;
    localparam int      STALL_MAX      = 24;
    localparam int      LEAD_MAX       = 64;
    localparam int      TOGGLE_MAX     = 32;
    localparam int      QUIET_EXTRA    = 300;
    localparam int      END_WATCH      = 32;
    localparam int      APB_CUTS       = 64;
    localparam int      APB_ATTEMPTS   = 256;
    localparam int      IDLE_GAP       = 8;
    localparam int      APB_LIMIT      = 500;
    localparam int      RECOVER_LIMIT  = 30;
    localparam int      POLL_LIMIT     = 2000;
    localparam int      WAIT_LIMIT     = 4000;
    localparam longint  RUN_LIMIT      = 500000;
    localparam int      MAX_REPORTS    = 8;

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
    // Reports are limited per case, so that every failing case is named
    int          failures = 0;
    int          case_reports = 0;
    int          lanes = 0;
    int unsigned seed_value = 1;
    string       case_name = "start";

    function automatic void fail(input string reason);
        failures++;
        case_reports++;
        if (case_reports <= MAX_REPORTS) begin
            $display("UNIT FAIL case %s: %s (%0.3f ns)", case_name, reason, $realtime);
        end
    endfunction

    task automatic fail_stop(input string reason);
        failures++;
        $display("UNIT FAIL case %s: %s (%0.3f ns)", case_name, reason, $realtime);
        $display("UNIT FAIL L=%0d %0d checks failed", lanes, failures);
        $finish;
    endtask

    task automatic case_begin(input string name);
        case_name = name;
        case_reports = 0;
    endtask

    task automatic case_result(input string name, input int failures_before, input string summary);
        if (failures == failures_before) begin
            $display("case %s PASS: %s", name, summary);
        end
        else begin
            $display("case %s FAIL: %0d checks failed, %s", name, failures - failures_before, summary);
        end
    endtask

    // A wait on the slice gives up after WAIT_LIMIT clk cycles
    longint deadline = 0;
    string  awaited = "";

    task automatic expect_within(input string what);
        awaited = what;
        deadline = cycle + WAIT_LIMIT;
    endtask

    task automatic expect_done();
        deadline = 0;
    endtask

    always @(posedge clk) begin
        if (cycle > RUN_LIMIT) begin
            fail_stop($sformatf("run longer than %0d clk cycles", RUN_LIMIT));
        end
        if (deadline != 0 && cycle > deadline) begin
            fail_stop($sformatf("%s not seen in %0d clk cycles", awaited, WAIT_LIMIT));
        end
    end

    // Points between edges, after the inputs have moved and clear of the
    // next edge
    function automatic realtime clk_point();
        return CLK_SKEW_NS + EDGE_MARGIN_NS
             + (CLK_NS - CLK_SKEW_NS - 2 * EDGE_MARGIN_NS) * real'($urandom_range(0, 1000)) / 1000.0;
    endfunction

    function automatic realtime pclk_point();
        return PCLK_SKEW_NS + 0.5 + (PCLK_NS - PCLK_SKEW_NS - 1.0) * real'($urandom_range(0, 1000)) / 1000.0;
    endfunction

    // ------------------------------------------------------------------------
    // Handshakes while a reset is low
    // ------------------------------------------------------------------------
    int vis_low_edges = 0;
    int vis_ready_edges = 0;
    int vis_transfers = 0;
    int tile_low_edges = 0;
    int tile_valid_edges = 0;
    int tile_transfers = 0;
    int apb_low_edges = 0;
    int apb_ready_edges = 0;
    int apb_transfers = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            vis_low_edges++;
            tile_low_edges++;
            if (s_axis_vis_tready !== 1'b0) begin
                vis_ready_edges++;
                fail("s_axis_vis_tready high at a clk edge while rst_n is low");
            end
            if (s_axis_vis_tvalid === 1'b1 && s_axis_vis_tready === 1'b1) begin
                vis_transfers++;
            end
            if (m_axis_tile_tvalid !== 1'b0) begin
                tile_valid_edges++;
                fail("m_axis_tile_tvalid high at a clk edge while rst_n is low");
            end
            if (m_axis_tile_tvalid === 1'b1 && m_axis_tile_tready === 1'b1) begin
                tile_transfers++;
            end
        end
    end

    always @(posedge pclk) begin
        if (presetn === 1'b0) begin
            apb_low_edges++;
            if (apb_pready !== 1'b0) begin
                apb_ready_edges++;
                fail("apb_pready high at a pclk edge while presetn is low");
            end
            if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
                apb_transfers++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Visibility stream source
    // ------------------------------------------------------------------------
    // The source is never reset. It offers a beat at every cycle, a header
    // and then DATA_BEATS data beats, and holds each beat until it is taken.
    // Each beat carries its serial number in bits 127:96.
    int unsigned offered = 0;
    int unsigned taken_count = 0;
    logic        first_pending = 1'b1;
    int unsigned first_taken = 0;
    realtime     first_time = 0.0;

    task automatic offer(input int unsigned serial);
        int position;
        position = int'(serial % (DATA_BEATS + 1));
        offered = serial;
        s_axis_vis_tuser = position == 0;
        s_axis_vis_tlast = position == DATA_BEATS;
        s_axis_vis_tdata = {serial, $urandom(), $urandom(), $urandom()};
    endtask

    initial begin
        offer(0);
        s_axis_vis_tvalid = 1'b1;
        forever begin
            @(posedge clk);
            if (s_axis_vis_tready === 1'b1) begin
                if (first_pending) begin
                    first_taken = offered;
                    first_time = $realtime;
                    first_pending = 1'b0;
                end
                taken_count++;
                #(CLK_SKEW_NS);
                offer(offered + 1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tile stream sink
    // ------------------------------------------------------------------------
    // tready is high except in drain_stall_reset, which holds it low or
    // toggles it at random. Nothing is ever gridded, so every beat is zero.
    typedef enum {READY_HIGH, READY_RANDOM, READY_LEAD} ready_mode_t;

    logic        drain_requested = 1'b0;
    int          drain_index = 0;
    int          tile_beats = 0;
    ready_mode_t ready_mode = READY_HIGH;
    int          ready_lead = 0;

    // READY_LEAD lowers tready once ready_lead beats of the drain are taken
    always @(posedge clk) begin
        #(CLK_SKEW_NS);
        case (ready_mode)
            READY_HIGH:   m_axis_tile_tready = 1'b1;
            READY_RANDOM: m_axis_tile_tready = 1'($urandom_range(0, 1));
            default:      m_axis_tile_tready = drain_index < ready_lead;
        endcase
    end

    always @(posedge clk) begin
        if (m_axis_tile_tvalid === 1'b1 && m_axis_tile_tready === 1'b1) begin
            if (rst_n === 1'b1) begin
                if (!drain_requested) begin
                    fail("tile beat with no drain requested since rst_n");
                end
                if (m_axis_tile_tdata !== '0) begin
                    fail($sformatf("tile beat %0d is %032h, expected zero", drain_index, m_axis_tile_tdata));
                end
                if (m_axis_tile_tlast !== (drain_index == DRAIN_BEATS - 1)) begin
                    fail($sformatf("tile beat %0d has tlast %b", drain_index, m_axis_tile_tlast));
                end
                drain_index++;
            end
            tile_beats++;
        end
    end

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------
    // The master is never reset. It holds psel and penable across presetn
    // and waits for apb_pready, and gives up only when RECOVER_LIMIT cycles
    // have passed since presetn rose.
    realtime access_setup = 0.0;
    realtime access_end = 0.0;

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output logic done);
        int   wait_cycles;
        int   recover_cycles;
        logic preset_seen;
        wait_cycles = 0;
        recover_cycles = 0;
        preset_seen = 1'b0;
        rdata = 'x;
        error = 1'b0;
        done = 1'b0;

        @(posedge pclk);
        access_setup = $realtime;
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
                done = 1'b1;
                break;
            end
            if (!presetn) begin
                preset_seen = 1'b1;
            end
            else if (preset_seen) begin
                recover_cycles++;
                if (recover_cycles > RECOVER_LIMIT) begin
                    break;
                end
            end
            wait_cycles++;
            if (wait_cycles > APB_LIMIT) begin
                fail_stop($sformatf("APB access to 0x%03h not completed in %0d pclk cycles", address, APB_LIMIT));
            end
        end

        access_end = $realtime;
        if (done) begin
            rdata = apb_prdata;
            error = apb_pslverr;
        end
        #(PCLK_SKEW_NS);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
        logic done;
        apb_access(1'b0, address, '0, rdata, error, done);
        if (!done) begin
            fail_stop($sformatf("read of 0x%03h not completed", address));
        end
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        logic        error;
        logic        done;
        apb_access(1'b1, address, wdata, rdata, error, done);
        if (!done) begin
            fail_stop($sformatf("write of 0x%03h not completed", address));
        end
        if (error !== 1'b0) begin
            fail($sformatf("write of %08h to 0x%03h ended with pslverr", wdata, address));
        end
    endtask

    task automatic poll_status(input logic [31:0] value, input logic [31:0] mask, input string what);
        logic [31:0] status;
        logic        error;
        for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
            apb_read(ADDR_STATUS, status, error);
            if (!error && (status & mask) == value) begin
                return;
            end
        end
        fail_stop($sformatf("STATUS never showed %s, last %08h", what, status));
    endtask

    // The pclk side answers with pslverr until it has seen rst_n end
    task automatic wait_apb_after_reset();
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
    endtask

    // ------------------------------------------------------------------------
    // Case vis_reset: the input stream across rst_n
    // ------------------------------------------------------------------------
    // The pause is set from reset, so the FIFO takes 2L + 2 beats after the
    // clear and then holds them. rst_n falls after the first to (2L + 1)th
    // beat taken, so tready was high at the edge before.
    int unsigned held = 0;
    realtime     rst_rise = 0.0;

    task automatic rst_pulse();
        rst_n = 1'b0;
        drain_requested = 1'b0;
        #(RST_MIN_NS);
        rst_n = 1'b1;
        rst_rise = $realtime;
    endtask

    task automatic check_first_beat(inout int cycles_min, inout int cycles_max, inout int kept);
        int cycles;
        expect_within("first visibility beat taken after the clear");
        wait (!first_pending);
        expect_done();
        cycles = int'((first_time - rst_rise) / CLK_NS);
        cycles_min = cycles < cycles_min ? cycles : cycles_min;
        cycles_max = cycles > cycles_max ? cycles : cycles_max;
        if (cycles < CLEAR_CYCLES) begin
            fail($sformatf("beat %0d taken %0d cycles after rst_n rose, during the clear", first_taken, cycles));
        end
        if (first_taken == held) begin
            kept++;
        end
        else begin
            fail($sformatf("beat %0d taken first after the clear, expected beat %0d that was offered as rst_n fell",
                           first_taken, held));
        end
    endtask

    task automatic case_vis_reset();
        int failures_before;
        int edges_before;
        int ready_before;
        int transfers_before;
        int cycles_min;
        int cycles_max;
        int kept;
        case_begin("vis_reset");
        failures_before = failures;
        edges_before = vis_low_edges;
        ready_before = vis_ready_edges;
        transfers_before = vis_transfers;
        cycles_min = WAIT_LIMIT;
        cycles_max = 0;
        kept = 0;

        // The first check is of the beat offered through the opening reset
        for (int index = 0; index < VIS_RESETS; index++) begin
            int unsigned target;
            check_first_beat(cycles_min, cycles_max, kept);
            target = taken_count + $urandom_range(0, 2 * LANES);
            wait (taken_count >= target);
            #(clk_point());
            held = offered;
            rst_pulse();
            first_pending = 1'b1;
        end
        check_first_beat(cycles_min, cycles_max, kept);

        if (vis_transfers != transfers_before) begin
            fail($sformatf("%0d transfers while rst_n low", vis_transfers - transfers_before));
        end
        $display("case vis_reset: %0d resets of %0.0f ns, %0d clk edges with rst_n low, %0d with tready high, %0d transfers while rst_n low",
                 VIS_RESETS, RST_MIN_NS, vis_low_edges - edges_before, vis_ready_edges - ready_before,
                 vis_transfers - transfers_before);
        $display("case vis_reset: first beat after each clear taken %0d to %0d cycles after rst_n rose, %0d of %0d the beat held as rst_n fell",
                 cycles_min, cycles_max, kept, VIS_RESETS + 1);
        case_result("vis_reset", failures_before,
                    $sformatf("%0d resets, %0d transfers while rst_n low", VIS_RESETS,
                              vis_transfers - transfers_before));
    endtask

    // ------------------------------------------------------------------------
    // Case drain_reset: the tile stream across rst_n
    // ------------------------------------------------------------------------
    task automatic request_drain();
        drain_index = 0;
        drain_requested = 1'b1;
        apb_write(ADDR_CTRL, CTRL_PAUSE | CTRL_DRAIN);
    endtask

    task automatic case_drain_reset();
        int failures_before;
        int edges_before;
        int valid_before;
        int transfers_before;
        int beat_min;
        int beat_max;
        case_begin("drain_reset");
        failures_before = failures;
        edges_before = tile_low_edges;
        valid_before = tile_valid_edges;
        transfers_before = tile_transfers;
        beat_min = DRAIN_BEATS;
        beat_max = 0;

        // rst_n falls after a random beat of each drain
        for (int index = 0; index < DRAIN_RESETS; index++) begin
            int target;
            int beat;
            beat = $urandom_range(1, DRAIN_BEATS - 24);
            wait_apb_after_reset();
            request_drain();
            target = tile_beats + beat;
            expect_within($sformatf("tile beat %0d of a drain", beat - 1));
            wait (tile_beats >= target);
            expect_done();
            #(clk_point());
            beat_min = beat < beat_min ? beat : beat_min;
            beat_max = beat > beat_max ? beat : beat_max;
            rst_pulse();
        end

        // A whole drain after the cut ones
        wait_apb_after_reset();
        request_drain();
        expect_within("end of a whole drain");
        wait (drain_index >= DRAIN_BEATS);
        expect_done();
        repeat (20) @(posedge clk);
        if (drain_index != DRAIN_BEATS) begin
            fail($sformatf("whole drain sent %0d beats", drain_index));
        end
        poll_status('0, STATUS_BUSY, "BUSY clear after the drain");

        if (tile_transfers != transfers_before) begin
            fail($sformatf("%0d transfers while rst_n low", tile_transfers - transfers_before));
        end
        $display("case drain_reset: %0d resets of %0.0f ns after beat %0d to %0d of a drain, %0d clk edges with rst_n low, %0d with tvalid high, %0d transfers while rst_n low",
                 DRAIN_RESETS, RST_MIN_NS, beat_min, beat_max, tile_low_edges - edges_before,
                 tile_valid_edges - valid_before, tile_transfers - transfers_before);
        case_result("drain_reset", failures_before,
                    $sformatf("%0d resets, %0d transfers while rst_n low, then a whole drain of %0d zero beats",
                              DRAIN_RESETS, tile_transfers - transfers_before, drain_index));
    endtask

    // ------------------------------------------------------------------------
    // Case apb_reset: reads of RATIO across presetn
    // ------------------------------------------------------------------------
    // RATIO is served by the clk side, so each read waits on the crossing.
    // presetn falls between the setup edge and one cycle after the edge at
    // which the reference read completed.
    task automatic case_apb_reset();
        int          failures_before;
        int          edges_before;
        int          ready_before;
        int          transfers_before;
        logic [23:0] ratio;
        logic [31:0] rdata;
        logic        error;
        logic        done;
        int          ready_edge;
        int          attempts;
        int          cut;
        int          completed_first;
        int          in_reset;
        int          restarted;
        int          given_up;
        realtime     fall;
        case_begin("apb_reset");
        failures_before = failures;

        poll_status(STATUS_SETTLED, STATUS_BUSY | STATUS_SETTLED, "PAUSED and IDLE");
        do begin
            ratio = 24'($urandom());
        end while (ratio == '0);
        apb_write(ADDR_RATIO, {8'h0, ratio});

        // Reference read
        repeat (IDLE_GAP) @(posedge pclk);
        apb_read(ADDR_RATIO, rdata, error);
        if (error !== 1'b0 || rdata !== {8'h0, ratio}) begin
            fail($sformatf("RATIO reads %08h with pslverr %b, expected %06h", rdata, error, ratio));
        end
        ready_edge = int'((access_end - access_setup) / PCLK_NS);
        $display("case apb_reset: reference read of RATIO completes at pclk edge %0d after its setup edge",
                 ready_edge);

        edges_before = apb_low_edges;
        ready_before = apb_ready_edges;
        transfers_before = apb_transfers;
        attempts = 0;
        cut = 0;
        completed_first = 0;
        in_reset = 0;
        restarted = 0;
        given_up = 0;
        while (cut < APB_CUTS) begin
            realtime offset;
            attempts++;
            if (attempts > APB_ATTEMPTS) begin
                fail_stop($sformatf("only %0d of %0d reads cut by presetn", cut, attempts - 1));
            end
            repeat (IDLE_GAP) @(posedge pclk);
            offset = PCLK_NS * $urandom_range(0, ready_edge) + pclk_point();
            fork
                apb_access(1'b0, ADDR_RATIO, '0, rdata, error, done);
                begin
                    @(posedge pclk);
                    #(offset);
                    presetn = 1'b0;
                    fall = $realtime;
                    #(PRESET_MIN_NS);
                    presetn = 1'b1;
                end
            join

            if (done && access_end < fall) begin
                completed_first++;
                if (error !== 1'b0 || rdata !== {8'h0, ratio}) begin
                    fail($sformatf("read before presetn gave %08h with pslverr %b, expected %06h", rdata, error,
                                   ratio));
                end
                continue;
            end
            cut++;
            if (!done) begin
                given_up++;
            end
            else if (access_end < fall + PRESET_MIN_NS) begin
                in_reset++;
            end
            else begin
                restarted++;
                if (error !== 1'b0 || rdata !== {8'h0, ratio}) begin
                    fail($sformatf("read held across presetn gave %08h with pslverr %b, expected %06h", rdata,
                                   error, ratio));
                end
            end
        end

        if (apb_transfers != transfers_before) begin
            fail($sformatf("%0d transfers while presetn low", apb_transfers - transfers_before));
        end
        $display("case apb_reset: %0d reads cut by presetn of %0.0f ns in %0d attempts, %0d pclk edges with presetn low, %0d with pready high, %0d transfers while presetn low",
                 cut, PRESET_MIN_NS, attempts, apb_low_edges - edges_before, apb_ready_edges - ready_before,
                 apb_transfers - transfers_before);
        $display("case apb_reset: of the cut reads %0d completed in the reset, %0d after it with RATIO, %0d given up by the master; %0d completed before presetn fell",
                 in_reset, restarted, given_up, completed_first);
        case_result("apb_reset", failures_before,
                    $sformatf("%0d reads cut, %0d transfers while presetn low", cut,
                              apb_transfers - transfers_before));
    endtask

    // ------------------------------------------------------------------------
    // Case drain_stall_reset: rst_n while the output buffer holds beats
    // ------------------------------------------------------------------------
    // tvalid is watched at every clk edge from rst_n rising to the next drain
    // request, and from the last beat of that drain to the end of its STATUS
    // poll. A watch starts between edges, so that the edge of the last beat
    // is not taken for one after it.
    string tvalid_watch = "";
    int    watch_high_edges = 0;
    int    watch_low_edges = 0;
    int    watch_valid_edges = 0;
    int    watch_transfers = 0;
    int    stall_run = 0;

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            stall_run = 0;
        end
        else if (m_axis_tile_tvalid === 1'b1 && m_axis_tile_tready === 1'b0) begin
            stall_run++;
        end
        else begin
            stall_run = 0;
        end

        if (rst_n === 1'b1 && tvalid_watch != "") begin
            if (m_axis_tile_tready === 1'b1) begin
                watch_high_edges++;
            end
            else begin
                watch_low_edges++;
            end
            if (m_axis_tile_tvalid !== 1'b0) begin
                watch_valid_edges++;
                fail($sformatf("m_axis_tile_tvalid high at a clk edge %s", tvalid_watch));
            end
            if (m_axis_tile_tvalid === 1'b1 && m_axis_tile_tready === 1'b1) begin
                watch_transfers++;
            end
        end
    end

    // The cuts rotate over a plain stall, tready toggling at random, and a
    // short stall followed by toggling. A plain stall is cut at its first,
    // second or third edge or, in two of five, at edge 8 to 24, well past
    // the four beats that the output buffer holds, and lasts through the
    // reset.
    task automatic case_drain_stall_reset();
        int      failures_before;
        int      transfers_before;
        int      watch_high_before;
        int      watch_low_before;
        int      valid_cuts;
        int      stall_cuts[5];
        int      lead_min;
        int      lead_max;
        int      drain_cycles_min;
        int      drain_cycles_max;
        int      whole_drains;
        case_begin("drain_stall_reset");
        failures_before = failures;
        transfers_before = tile_transfers;
        watch_high_before = watch_high_edges;
        watch_low_before = watch_low_edges;
        valid_cuts = 0;
        stall_cuts = '{default: 0};
        lead_min = DRAIN_BEATS;
        lead_max = 0;
        drain_cycles_min = WAIT_LIMIT;
        drain_cycles_max = 0;
        whole_drains = 0;

        for (int index = 0; index < STALL_RESETS; index++) begin
            int     stimulus;
            int     lead;
            int     cut;
            longint requested;
            int     cycles;

            // Lead beats, counted from the end of the request write, since
            // the drain may start before the write completes
            stimulus = index % 3;
            ready_mode = stimulus == 1 ? READY_RANDOM : READY_HIGH;
            request_drain();
            lead = drain_index + $urandom_range(1, LEAD_MAX);
            if (index == STALL_RESETS - 3) begin
                lead = DRAIN_BEATS - $urandom_range(1, 4);
            end
            lead_min = lead < lead_min ? lead : lead_min;
            lead_max = lead > lead_max ? lead : lead_max;

            // Stall and cut
            expect_within($sformatf("stall after tile beat %0d of a drain", lead - 1));
            case (stimulus)
                0: begin
                    ready_lead = lead;
                    ready_mode = READY_LEAD;
                    cut = (index / 3) % 5 + 1;
                    if (cut > 3) begin
                        cut = $urandom_range(STALL_MIN, STALL_MAX);
                    end
                    wait (stall_run >= cut);
                end
                1: begin
                    wait (drain_index >= lead);
                    repeat ($urandom_range(1, TOGGLE_MAX)) @(posedge clk);
                end
                default: begin
                    ready_lead = lead;
                    ready_mode = READY_LEAD;
                    cut = $urandom_range(1, STALL_MIN);
                    wait (stall_run >= cut);
                    ready_mode = READY_RANDOM;
                    repeat ($urandom_range(1, STALL_MIN)) @(posedge clk);
                end
            endcase
            expect_done();
            #(clk_point());
            if (m_axis_tile_tvalid === 1'b1) begin
                valid_cuts++;
            end
            stall_cuts[stall_run < 4 ? stall_run : 4]++;
            if (stimulus != 0) begin
                ready_mode = READY_RANDOM;
            end
            rst_pulse();

            // Quiet until the next request, with tready toggling
            ready_mode = READY_RANDOM;
            tvalid_watch = "after rst_n rose, before a drain was requested";
            wait_apb_after_reset();
            repeat ($urandom_range(0, QUIET_EXTRA)) @(posedge clk);
            tvalid_watch = "";

            // Whole drain
            requested = cycle;
            request_drain();
            expect_within("end of the drain after a cut");
            wait (drain_index >= DRAIN_BEATS);
            expect_done();
            cycles = int'(cycle - requested);
            drain_cycles_min = cycles < drain_cycles_min ? cycles : drain_cycles_min;
            drain_cycles_max = cycles > drain_cycles_max ? cycles : drain_cycles_max;
            #(clk_point());
            tvalid_watch = "after the last beat of a drain";
            repeat (END_WATCH) @(posedge clk);
            poll_status(STATUS_SETTLED, STATUS_BUSY | STATUS_SETTLED, "PAUSED and IDLE after a drain");
            tvalid_watch = "";
            if (drain_index != DRAIN_BEATS) begin
                fail($sformatf("drain after a cut sent %0d beats", drain_index));
            end
            else begin
                whole_drains++;
            end
        end
        ready_mode = READY_HIGH;

        if (tile_transfers != transfers_before) begin
            fail($sformatf("%0d transfers while rst_n low", tile_transfers - transfers_before));
        end
        $display("case drain_stall_reset: %0d resets of %0.0f ns, %0d to %0d beats taken before the stall or toggling, %0d with tvalid high at the cut",
                 STALL_RESETS, RST_MIN_NS, lead_min, lead_max, valid_cuts);
        $display("case drain_stall_reset: stalled edges before the cut 0: %0d, 1: %0d, 2: %0d, 3: %0d, 4 or more: %0d",
                 stall_cuts[0], stall_cuts[1], stall_cuts[2], stall_cuts[3], stall_cuts[4]);
        $display("case drain_stall_reset: %0d clk edges outside a drain with tready high and %0d low, %0d with tvalid high, %0d beats taken",
                 watch_high_edges - watch_high_before, watch_low_edges - watch_low_before, watch_valid_edges,
                 watch_transfers);
        $display("case drain_stall_reset: %0d drains after the cuts, each %0d to %0d cycles from the request with tready toggling",
                 whole_drains, drain_cycles_min, drain_cycles_max);
        case_result("drain_stall_reset", failures_before,
                    $sformatf("%0d resets, %0d with tvalid high at the cut, %0d clk edges with tvalid high outside a drain, then %0d drains of %0d zero beats",
                              STALL_RESETS, valid_cuts, watch_valid_edges, whole_drains, DRAIN_BEATS));
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        logic [31:0] rdata;
        logic        error;

        if (!$value$plusargs("seed=%d", seed_value)) begin
            seed_value = 1;
        end
        void'($urandom(seed_value));

        // Both resets, released apart and off the clock edges
        #(RESET_NS);
        rst_n = 1'b1;
        rst_rise = $realtime;
        #(7.3);
        presetn = 1'b1;

        apb_read(ADDR_ID, rdata, error);
        lanes = int'(rdata[7:0]);
        if (error || rdata[31:8] !== 24'h4652_08 || !(lanes inside {1, 2, 4}) || lanes != LANES) begin
            fail_stop($sformatf("ID reads %08h, pslverr %b, built with L=%0d", rdata, error, LANES));
        end
        $display("L=%0d, seed %0d", lanes, seed_value);

        case_vis_reset();
        case_drain_reset();
        case_apb_reset();
        case_drain_stall_reset();

        if (failures == 0) begin
            $display("UNIT PASS L=%0d", lanes);
        end
        else begin
            $display("UNIT FAIL L=%0d %0d checks failed", lanes, failures);
        end
        $finish;
    end

endmodule
