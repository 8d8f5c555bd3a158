// ============================================================================
// frg_core_tb.sv
// Unit test of control, state file, lanes and tiles
// ============================================================================

`timescale 1ns/1ps

module frg_core_tb #(
    parameter int LANES = 2
);

    localparam int SLOT         = 8 / LANES;
    localparam int LEAD         = (LANES == 1) ? 5 : 1;
    localparam int PORT_WRITES  = (LANES == 4) ? 16 : 8;
    localparam int CLEAR_CYCLES = 256;
    localparam int MAX_FAILURES = 10;
    localparam int DRAIN_CYCLES = 400;
    localparam int LIMIT_CYCLES = 200000;
    localparam int WRITE_DELAY  = 3;
    localparam bit FORWARDING   = SLOT < WRITE_DELAY;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------
    logic clk = 1'b0;
    logic reset = 1'b1;

    always #0.5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------
    logic                   accept;
    logic                   beat_valid;
    logic                   beat_header;
    logic                   beat_last;
    logic [127:0]           beat_data;
    logic                   beat_pop;
    logic                   scan_valid;
    logic                   scan_header;

    logic                   seed_ready;
    logic                   seed_first;
    logic                   geometry_computing;
    logic [2:0]             seed_select;
    logic                   seed_select_valid;
    logic                   seed_release;
    logic                   refresh;

    logic                   rs_even;
    logic                   rs_odd;
    logic                   rs_first;
    logic [2:0]             rs_facet;
    logic [31:0]            seed_p0;
    logic [31:0]            seed_p1;
    logic [31:0]            seed_s2;
    logic [23:0]            seed_u;
    logic [23:0]            seed_v;
    logic [23:0]            seed_du;
    logic [23:0]            seed_dv;

    logic [LANES-1:0]       visit_valid;
    logic [LANES-1:0][2:0]  visit_facet;
    logic [LANES-1:0]       visit_odd;
    logic [LANES-1:0][15:0] visit_i;
    logic [LANES-1:0][15:0] visit_q;
    logic [LANES-1:0]       lane_busy;

    logic                   clear_en;
    logic [7:0]             clear_addr;
    logic                   pause = 1'b0;
    logic                   clear_request = 1'b0;
    logic                   drain_start;
    logic                   drain_pending;
    logic [31:0]            status;
    logic                   write_allowed;

    logic [LANES-1:0][2:0]  pr_facet;
    logic [LANES-1:0]       pr_odd;
    logic [LANES-1:0][31:0] pr_phasor;
    logic [LANES-1:0][31:0] pr_step;
    logic [LANES-1:0][2:0]  cr_facet;
    logic [LANES-1:0][23:0] cr_u;
    logic [LANES-1:0][23:0] cr_v;
    logic [LANES-1:0][23:0] cr_du;
    logic [LANES-1:0][23:0] cr_dv;
    logic [LANES-1:0]       pw_en;
    logic [LANES-1:0][2:0]  pw_facet;
    logic [LANES-1:0]       pw_odd;
    logic [LANES-1:0][31:0] pw_data;
    logic [LANES-1:0]       cw_en;
    logic [LANES-1:0][2:0]  cw_facet;
    logic [LANES-1:0][23:0] cw_u;
    logic [LANES-1:0][23:0] cw_v;

    logic [LANES-1:0]       upd_valid;
    logic [LANES-1:0][2:0]  upd_facet;
    logic [LANES-1:0][7:0]  upd_addr;
    logic [LANES-1:0][17:0] upd_i;
    logic [LANES-1:0][17:0] upd_q;
    logic [LANES-1:0]       drop_valid;
    logic [LANES-1:0][2:0]  drop_facet;
    logic [7:0]             tile_busy;

    frg_ctrl #(.LANES(LANES)) u_ctrl (
        .clk                (clk),
        .reset              (reset),
        .accept             (accept),
        .beat_valid         (beat_valid),
        .beat_header        (beat_header),
        .beat_last          (beat_last),
        .beat_data          (beat_data),
        .beat_pop           (beat_pop),
        .scan_valid         (scan_valid),
        .scan_header        (scan_header),
        .seed_ready         (seed_ready),
        .seed_first         (seed_first),
        .geometry_computing (geometry_computing),
        .seed_select        (seed_select),
        .seed_select_valid  (seed_select_valid),
        .seed_release       (seed_release),
        .refresh            (refresh),
        .rs_even            (rs_even),
        .rs_odd             (rs_odd),
        .rs_first           (rs_first),
        .rs_facet           (rs_facet),
        .visit_valid        (visit_valid),
        .visit_facet        (visit_facet),
        .visit_odd          (visit_odd),
        .visit_i            (visit_i),
        .visit_q            (visit_q),
        .lane_busy          (lane_busy),
        .clear_en           (clear_en),
        .clear_addr         (clear_addr),
        .tile_busy          (tile_busy),
        .drain_start        (drain_start),
        .drain_active       (1'b0),
        .pause              (pause),
        .drain_request      (1'b0),
        .clear_request      (clear_request),
        .drain_pending      (drain_pending),
        .status             (status),
        .write_allowed      (write_allowed)
    );

    frg_state_file #(.LANES(LANES)) u_state_file (
        .clk       (clk),
        .scan_en   (1'b0),
        .reset     (reset),
        .pr_facet  (pr_facet),
        .pr_odd    (pr_odd),
        .pr_phasor (pr_phasor),
        .pr_step   (pr_step),
        .cr_facet  (cr_facet),
        .cr_u      (cr_u),
        .cr_v      (cr_v),
        .cr_du     (cr_du),
        .cr_dv     (cr_dv),
        .pw_en     (pw_en),
        .pw_facet  (pw_facet),
        .pw_odd    (pw_odd),
        .pw_data   (pw_data),
        .cw_en     (cw_en),
        .cw_facet  (cw_facet),
        .cw_u      (cw_u),
        .cw_v      (cw_v),
        .rs_even   (rs_even),
        .rs_odd    (rs_odd),
        .rs_first  (rs_first),
        .rs_facet  (rs_facet),
        .rs_p0     (seed_p0),
        .rs_p1     (seed_p1),
        .rs_s2     (seed_s2),
        .rs_u      (seed_u),
        .rs_v      (seed_v),
        .rs_du     (seed_du),
        .rs_dv     (seed_dv)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        frg_lane #(.LANES(LANES), .LANE(lane)) u_lane (
            .clk          (clk),
            .reset        (reset),
            .scan_en      (1'b0),
            .visit_valid  (visit_valid[lane]),
            .visit_facet  (visit_facet[lane]),
            .visit_odd    (visit_odd[lane]),
            .visit_i      (visit_i[lane]),
            .visit_q      (visit_q[lane]),
            .facet_enable ('1),
            .pr_facet     (pr_facet[lane]),
            .pr_odd       (pr_odd[lane]),
            .cr_facet     (cr_facet[lane]),
            .pr_phasor    (pr_phasor[lane]),
            .pr_step      (pr_step[lane]),
            .cr_u         (cr_u[lane]),
            .cr_v         (cr_v[lane]),
            .cr_du        (cr_du[lane]),
            .cr_dv        (cr_dv[lane]),
            .pw_en        (pw_en[lane]),
            .pw_facet     (pw_facet[lane]),
            .pw_odd       (pw_odd[lane]),
            .pw_data      (pw_data[lane]),
            .cw_en        (cw_en[lane]),
            .cw_facet     (cw_facet[lane]),
            .cw_u         (cw_u[lane]),
            .cw_v         (cw_v[lane]),
            .upd_valid    (upd_valid[lane]),
            .upd_facet    (upd_facet[lane]),
            .upd_addr     (upd_addr[lane]),
            .upd_i        (upd_i[lane]),
            .upd_q        (upd_q[lane]),
            .drop_valid   (drop_valid[lane]),
            .drop_facet   (drop_facet[lane]),
            .busy         (lane_busy[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Tiles, wired as in the slice
    // ------------------------------------------------------------------------
    logic [7:0]       tile_update;
    logic [7:0][7:0]  tile_addr;
    logic [7:0]       sat_event;
    logic [7:0]       macro_ce;
    logic [7:0]       macro_we;
    logic [7:0][7:0]  macro_addr;
    logic [7:0][63:0] macro_wdata;

    logic             backdoor_read = 1'b0;
    logic             backdoor_load = 1'b0;
    logic [63:0]      backdoor_words [8][256];

    for (genvar t = 0; t < 8; t++) begin : g_tile
        localparam int OWNER = t / SLOT;

        assign tile_update[t] = upd_valid[OWNER] && (upd_facet[OWNER] == 3'(t));
        assign tile_addr[t]   = upd_addr[OWNER];

        frg_tile #(.LANES(LANES)) u_tile (
            .clk         (clk),
            .reset       (reset),
            .scan_en     (1'b0),
            .upd_valid   (tile_update[t]),
            .upd_addr    (tile_addr[t]),
            .upd_i       (upd_i[OWNER]),
            .upd_q       (upd_q[OWNER]),
            .clear_en    (clear_en),
            .clear_addr  (clear_addr),
            .drain_read  (1'b0),
            .drain_write (1'b0),
            .drain_addr  (8'd0),
            .read_data   (),
            .sat_event   (sat_event[t]),
            .busy        (tile_busy[t])
        );

        // Macro pins
        assign macro_ce[t]    = u_tile.u_sram.u_macro.ce_in;
        assign macro_we[t]    = u_tile.u_sram.u_macro.we_in;
        assign macro_addr[t]  = u_tile.u_sram.u_macro.addr_in;
        assign macro_wdata[t] = u_tile.u_sram.u_macro.wd_in;

        // Backdoor of the SRAM model, between clock edges
        always @(negedge clk) begin
            if (backdoor_read) begin
                for (int word = 0; word < 256; word++) begin
                    backdoor_words[t][word] = u_tile.u_sram.u_macro.memory[word];
                end
            end
            if (backdoor_load) begin
                for (int word = 0; word < 256; word++) begin
                    u_tile.u_sram.u_macro.memory[word] <= backdoor_words[t][word];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Failure report
    // ------------------------------------------------------------------------
    int     failures = 0;
    longint cycle = 0;

    function automatic void fail(input string reason);
        failures++;
        $display("UNIT FAIL L=%0d %s (cycle %0d)", LANES, reason, cycle);
        if (failures >= MAX_FAILURES) begin
            $display("UNIT FAIL L=%0d stopped after %0d failures", LANES, failures);
            $finish;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    typedef struct {
        logic         header;
        logic         last;
        logic [127:0] data;
        logic         steady;
        int           set_index;
    } beat_t;

    typedef struct {
        int          baseline;
        int          channel;
        logic [15:0] i;
        logic [15:0] q;
        logic        steady;
    } channel_t;

    typedef struct {
        int          baseline;
        int          c0;
        logic        first;
        logic        used;
        logic [31:0] p0 [8];
        logic [31:0] p1 [8];
        logic [31:0] s2 [8];
        logic [23:0] u [8];
        logic [23:0] v [8];
        logic [23:0] du [8];
        logic [23:0] dv [8];
    } seed_set_t;

    beat_t     beats [$];
    channel_t  channels [$];
    seed_set_t sets [$];
    int        set_of [int];

    function automatic int set_key(input int baseline, input int c0);
        return baseline * 8192 + c0;
    endfunction

    // Steps in multiples of 2^13 make ties in the rounding of the products
    function automatic logic [15:0] tie_step();
        logic [15:0] steps [5] = '{16'hC000, 16'hE000, 16'h0000, 16'h2000, 16'h4000};
        return steps[$urandom_range(0, 4)];
    endfunction

    // Most facets start near the tile and move up to an eighth of a cell a
    // channel, or not at all, so that consecutive channels often update one
    // word. Some cross the tile edges in steps of up to two cells, and one in
    // eight wanders over the whole coordinate range.
    function automatic logic [23:0] track_start(input int track);
        if (track < 7) begin
            return 24'(int'($urandom_range(0, 20 * 4096)) - 2 * 4096);
        end
        return 24'($urandom);
    endfunction

    function automatic logic [23:0] track_step(input int track);
        if (track == 0) begin
            return '0;
        end
        if (track < 5) begin
            return 24'(int'($urandom_range(0, 1024)) - 512);
        end
        if (track < 7) begin
            return 24'(int'($urandom_range(0, 16384)) - 8192);
        end
        return 24'($urandom);
    endfunction

    function automatic seed_set_t new_set(input int baseline, input int c0, input logic used);
        seed_set_t set;
        int        track;
        set = '{default: '0};
        set.baseline = baseline;
        set.c0 = c0;
        set.first = c0 == 0;
        set.used = used;
        for (int facet = 0; facet < 8; facet++) begin
            set.p0[facet] = $urandom;
            set.p1[facet] = $urandom;
            if (c0 == 0) begin
                set.s2[facet] = facet % 2 ? {tie_step(), tie_step()} : $urandom;
                track = $urandom_range(0, 7);
                set.u[facet] = track_start(track);
                set.v[facet] = track_start(track);
                set.du[facet] = track_step(track);
                set.dv[facet] = track_step(track);
            end
        end
        return set;
    endfunction

    // Baselines of whole multiples of 32 channels run without gaps and with
    // seeds ready at once, so no slot may be lost. The rest stall at random.
    task automatic add_baseline(input int length, input logic steady, input logic closed_by_header);
        int           baseline;
        int           set_index;
        logic [127:0] data;
        baseline = sets.size() == 0 ? 0 : sets[sets.size() - 1].baseline + 1;

        set_of[set_key(baseline, 0)] = sets.size();
        beats.push_back('{header: 1'b1, last: 1'b0, data: {$urandom, $urandom, $urandom, $urandom},
                          steady: steady, set_index: sets.size()});
        sets.push_back(new_set(baseline, 0, length > 0));

        for (int beat = 0; beat < length / 4; beat++) begin
            set_index = -1;
            if (beat > 0 && beat % 8 == 0) begin
                set_index = sets.size();
                set_of[set_key(baseline, 4 * beat)] = set_index;
                sets.push_back(new_set(baseline, 4 * beat, 1'b1));
            end
            for (int k = 0; k < 4; k++) begin
                channel_t channel;
                channel.baseline = baseline;
                channel.channel = 4 * beat + k;
                channel.i = {baseline[3:0], 12'(4 * beat + k)};
                channel.q = 16'($urandom);
                channel.steady = steady;
                data[32 * k +: 32] = {channel.q, channel.i};
                channels.push_back(channel);
            end
            beats.push_back('{header: 1'b0, last: (beat == length / 4 - 1) && !closed_by_header, data: data,
                              steady: steady, set_index: set_index});
        end
    endtask

    // ------------------------------------------------------------------------
    // Input and geometry unit stand-ins
    // ------------------------------------------------------------------------
    // The FIFO has a write, a scan and a read pointer. An entry that starts a
    // seed set holds the scan until the set before it has been released, and
    // the control unit sees only entries behind the scan.
    localparam int DEPTH = 2 * LANES + 2;

    int     read_pointer = 0;
    int     write_pointer = 0;
    int     scan_pointer = 0;
    int     arrival_gap = 0;
    int     set_head = 0;
    logic   set_started = 1'b0;
    logic   set_ready = 1'b0;
    int     set_delay = 0;
    int     steady_baselines = 0;
    int     set_writes [$];
    longint set_last_write [$];
    longint set_release [$];

    function automatic int stall_cycles(input int entry);
        int draw;
        if (entry >= beats.size() || beats[entry].steady) begin
            return 0;
        end
        draw = $urandom_range(0, 99);
        if (draw < 50) begin
            return 0;
        end
        if (draw < 85) begin
            return 1;
        end
        return $urandom_range(2, 12);
    endfunction

    // A set of the steady part is ready in the cycle after it starts, and
    // any other set after up to 80 cycles.
    function automatic int seed_delay(input int index);
        if (index >= sets.size() || sets[index].baseline >= steady_baselines) begin
            return $urandom_range(1, 80);
        end
        return 0;
    endfunction

    assign beat_valid         = read_pointer < scan_pointer;
    assign beat_header        = beat_valid ? beats[read_pointer].header : 1'b0;
    assign beat_last          = beat_valid ? beats[read_pointer].last : 1'b0;
    assign beat_data          = beat_valid ? beats[read_pointer].data : '0;
    assign scan_valid         = scan_pointer < write_pointer;
    assign scan_header        = scan_valid ? beats[scan_pointer].header : 1'b0;
    assign seed_ready         = set_ready;
    assign seed_first         = set_head < sets.size() ? sets[set_head].first : 1'b0;
    assign geometry_computing = set_started && !set_ready;

    always @(posedge clk) begin
        int   read_next;
        int   head_next;
        logic started_next;
        logic ready_next;
        int   delay_next;
        int   entry;
        if (reset) begin
            read_pointer <= 0;
            write_pointer <= 0;
            scan_pointer <= 0;
            arrival_gap <= stall_cycles(0);
            set_head <= 0;
            set_started <= 1'b0;
            set_ready <= 1'b0;
            set_delay <= 0;
        end
        else begin
            read_next = read_pointer + int'(beat_pop && beat_valid);
            head_next = set_head;
            started_next = set_started;
            ready_next = set_ready;
            delay_next = set_delay;

            // Arrivals while the input is ready and the FIFO has room
            if (accept && write_pointer < beats.size() && write_pointer - read_pointer < DEPTH) begin
                if (arrival_gap == 0) begin
                    write_pointer <= write_pointer + 1;
                    arrival_gap <= stall_cycles(write_pointer + 1);
                end
                else begin
                    arrival_gap <= arrival_gap - 1;
                end
            end

            // Seed buffer
            if (seed_release) begin
                head_next = set_head + 1;
                started_next = 1'b0;
                ready_next = 1'b0;
            end
            else if (refresh && set_started && seed_first) begin
                delay_next = seed_delay(set_head);
                ready_next = delay_next == 0;
            end
            else if (set_started && !set_ready) begin
                if (set_delay <= 1) begin
                    ready_next = 1'b1;
                end
                delay_next = set_delay - 1;
            end

            // Scan, one entry a cycle
            if (scan_pointer < write_pointer) begin
                entry = beats[scan_pointer].set_index;
                if (entry < 0) begin
                    scan_pointer <= scan_pointer + 1;
                end
                else if (entry == head_next && !started_next) begin
                    started_next = 1'b1;
                    delay_next = seed_delay(entry);
                    ready_next = delay_next == 0;
                    scan_pointer <= scan_pointer + 1;
                end
            end

            read_pointer <= read_next;
            set_head <= head_next;
            set_started <= started_next;
            set_ready <= ready_next;
            set_delay <= delay_next;

            if (seed_select_valid && set_head < sets.size()) begin
                seed_p0 <= sets[set_head].p0[seed_select];
                seed_p1 <= sets[set_head].p1[seed_select];
                seed_s2 <= sets[set_head].s2[seed_select];
                seed_u  <= sets[set_head].u[seed_select];
                seed_v  <= sets[set_head].v[seed_select];
                seed_du <= sets[set_head].du[seed_select];
                seed_dv <= sets[set_head].dv[seed_select];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reference of the state file
    // ------------------------------------------------------------------------
    function automatic longint round_even(input longint sum);
        longint quotient;
        longint remainder;
        quotient = sum >>> 14;
        remainder = sum - (quotient <<< 14);
        if (remainder > 8192 || (remainder == 8192 && quotient[0])) begin
            quotient++;
        end
        return quotient;
    endfunction

    function automatic longint clamp(input longint value, input int bits);
        longint high;
        longint low;
        high = (longint'(1) <<< (bits - 1)) - 1;
        low = -(longint'(1) <<< (bits - 1));
        if (value > high) begin
            return high;
        end
        if (value < low) begin
            return low;
        end
        return value;
    endfunction

    function automatic logic signed [15:0] round_product(input longint sum);
        return 16'(clamp(round_even(sum), 16));
    endfunction

    function automatic logic [31:0] advance(input logic [31:0] phasor, input logic [31:0] step);
        longint pr;
        longint pi;
        longint sr;
        longint si;
        pr = longint'(signed'(phasor[15:0]));
        pi = longint'(signed'(phasor[31:16]));
        sr = longint'(signed'(step[15:0]));
        si = longint'(signed'(step[31:16]));
        return {round_product(pr * si + pi * sr), round_product(pr * sr - pi * si)};
    endfunction

    logic [31:0] model_p [8][2];
    logic [31:0] model_s2 [8];
    logic [23:0] model_u [8];
    logic [23:0] model_v [8];
    logic [23:0] model_du [8];
    logic [23:0] model_dv [8];

    // ------------------------------------------------------------------------
    // Reference of the tiles
    // ------------------------------------------------------------------------
    logic [63:0] model_tile [8][256];

    // Saturating add, with the clamp flag above the sum
    function automatic logic [32:0] accumulate(input logic [31:0] word, input logic [17:0] delta);
        longint sum;
        sum = longint'(signed'(word)) + longint'(signed'(delta));
        return {clamp(sum, 32) != sum, 32'(clamp(sum, 32))};
    endfunction

    // A quarter of the words start near either limit or at random, so that
    // updates saturate. The rest keep the zero of the clear.
    function automatic logic [63:0] preload_word();
        logic [31:0] half [2];
        if ($urandom_range(0, 3) != 0) begin
            return '0;
        end
        for (int part = 0; part < 2; part++) begin
            case ($urandom_range(0, 2))
                0:       half[part] = 32'h7FFF_FFFF - $urandom_range(0, 1 << 18);
                1:       half[part] = 32'h8000_0000 + $urandom_range(0, 1 << 18);
                default: half[part] = $urandom;
            endcase
        end
        return {half[1], half[0]};
    endfunction

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------
    typedef struct {
        longint     cycle;
        logic       even;
        logic       odd;
        logic       first;
        logic [2:0] facet;
    } reseed_t;

    typedef struct {
        longint      cycle;
        int          lane;
        logic [2:0]  facet;
        logic        odd;
        logic [31:0] phasor;
        logic [23:0] u;
        logic [23:0] v;
    } writeback_t;

    typedef struct {
        longint      cycle;
        int          lane;
        logic [2:0]  facet;
        logic        in_tile;
        logic [7:0]  addr;
        logic [17:0] i;
        logic [17:0] q;
    } update_t;

    typedef struct {
        longint      cycle;
        int          tile;
        logic [7:0]  addr;
        logic [63:0] word;
        logic        saturated;
        int          channel;
        int          baseline;
    } tile_write_t;

    typedef struct {
        longint     cycle;
        int         tile;
        logic [7:0] addr;
    } pending_t;

    longint     issue [$];
    int         issued_at [longint];
    int         visits [$];
    logic       ready_at [longint];
    reseed_t    reseeds [$];
    longint     selects [longint];
    writeback_t phasor_expected [$];
    writeback_t coordinate_expected [$];
    longint     clear_cycles = 0;
    logic [255:0] clear_seen = '0;

    update_t     update_expected [$];
    tile_write_t tile_expected [$];
    pending_t    pending [$];
    int          updates = 0;
    int          drops = 0;
    int          saturations = 0;
    int          meetings [8] = '{default: 0};
    longint      first_meeting = -1;

    // Lane l reads facet l * SLOT + k of the channel issued in cycle I in
    // cycle I + LEAD + 4 l + k.
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!reset) begin
            // Tile clear
            if (clear_en) begin
                clear_cycles++;
                if (clear_seen[clear_addr]) begin
                    fail($sformatf("clear wrote word %0d twice", clear_addr));
                end
                clear_seen[clear_addr] = 1'b1;
            end
            if (accept && clear_cycles < CLEAR_CYCLES) begin
                fail("accept high during the tile clear");
            end

            if (beat_pop && !beat_valid) begin
                fail("beat_pop without beat_valid");
            end

            // Re-seed writes and their selects
            if (seed_ready) begin
                ready_at[cycle] = 1'b1;
            end
            if (seed_select_valid) begin
                selects[cycle] = seed_select;
            end
            if (rs_even || rs_odd) begin
                reseeds.push_back('{cycle: cycle, even: rs_even, odd: rs_odd, first: rs_first, facet: rs_facet});
                if (!selects.exists(cycle - 1) || selects[cycle - 1] != rs_facet) begin
                    fail($sformatf("re-seed of facet %0d without its select in the cycle before", rs_facet));
                end
                if (set_head < sets.size()) begin
                    set_writes[set_head] = set_writes[set_head] + 1;
                    set_last_write[set_head] = cycle;
                end
                else begin
                    fail("re-seed write with no set held");
                end
            end
            if (seed_release) begin
                if (set_head >= sets.size()) begin
                    fail("seed_release with no set held");
                end
                else begin
                    if (sets[set_head].used && set_writes[set_head] != PORT_WRITES) begin
                        fail($sformatf("set %0d released after %0d of %0d writes", set_head,
                                       set_writes[set_head], PORT_WRITES));
                    end
                    if (!sets[set_head].used && set_writes[set_head] != 0) begin
                        fail($sformatf("unused set %0d was written", set_head));
                    end
                    set_release[set_head] = cycle;
                end
            end

            for (int lane = 0; lane < LANES; lane++) begin
                check_visit(lane);
            end
            check_writeback();
            check_updates();
            check_tiles();
        end
    end

    task automatic check_visit(input int lane);
        int          k;
        int          facet;
        longint      issue_cycle;
        int          index;
        channel_t    channel;
        logic        odd;
        logic [31:0] phasor;
        logic [31:0] step;
        logic [23:0] u;
        logic [23:0] v;
        int          key;

        if (!visit_valid[lane]) begin
            for (int kk = 0; kk < SLOT; kk++) begin
                if (issued_at.exists(cycle - LEAD - 4 * lane - kk)) begin
                    fail($sformatf("lane %0d missed facet %0d of channel %0d", lane, lane * SLOT + kk,
                                   issued_at[cycle - LEAD - 4 * lane - kk]));
                end
            end
            return;
        end

        facet = int'(visit_facet[lane]);
        k = facet - lane * SLOT;
        if (k < 0 || k >= SLOT) begin
            fail($sformatf("lane %0d visits facet %0d, which it does not serve", lane, facet));
            return;
        end

        // A new channel starts with lane 0 at its first facet
        issue_cycle = cycle - LEAD - 4 * lane - k;
        if (lane == 0 && k == 0 && !issued_at.exists(issue_cycle)) begin
            if (issue.size() >= channels.size()) begin
                fail("more channels issued than sent");
                return;
            end
            issued_at[issue_cycle] = issue.size();
            issue.push_back(issue_cycle);
            visits.push_back(0);
        end
        if (!issued_at.exists(issue_cycle)) begin
            fail($sformatf("lane %0d visits facet %0d in cycle %0d, off the schedule of lane 0", lane, facet, cycle));
            return;
        end

        index = issued_at[issue_cycle];
        channel = channels[index];
        visits[index]++;
        odd = channel.channel % 2;
        if (visit_odd[lane] !== odd || visit_i[lane] !== channel.i || visit_q[lane] !== channel.q) begin
            fail($sformatf("lane %0d facet %0d: visit of %0d/%0d/%04h/%04h, expected channel %0d of baseline %0d",
                           lane, facet, visit_odd[lane], visit_i[lane], visit_i[lane], visit_q[lane],
                           channel.channel, channel.baseline));
        end

        // Values the state file must show in the read cycle
        if (channel.channel % 32 == 0) begin
            key = set_of[set_key(channel.baseline, channel.channel)];
            model_p[facet][0] = sets[key].p0[facet];
            if (channel.channel == 0) begin
                model_s2[facet] = sets[key].s2[facet];
                model_u[facet] = sets[key].u[facet];
                model_v[facet] = sets[key].v[facet];
                model_du[facet] = sets[key].du[facet];
                model_dv[facet] = sets[key].dv[facet];
            end
        end
        if (channel.channel % 32 == 1) begin
            key = set_of[set_key(channel.baseline, channel.channel - 1)];
            model_p[facet][1] = sets[key].p1[facet];
        end

        phasor = model_p[facet][odd];
        step = model_s2[facet];
        if (pr_phasor[lane] !== phasor || pr_step[lane] !== step) begin
            fail($sformatf("facet %0d channel %0d of baseline %0d reads P %08h S2 %08h, expected %08h %08h",
                           facet, channel.channel, channel.baseline, pr_phasor[lane], pr_step[lane], phasor, step));
        end
        if (cr_u[lane] !== model_u[facet] || cr_v[lane] !== model_v[facet]
            || cr_du[lane] !== model_du[facet] || cr_dv[lane] !== model_dv[facet]) begin
            fail($sformatf("facet %0d channel %0d of baseline %0d reads U V dU dV %06h %06h %06h %06h, expected %06h %06h %06h %06h",
                           facet, channel.channel, channel.baseline, cr_u[lane], cr_v[lane], cr_du[lane], cr_dv[lane],
                           model_u[facet], model_v[facet], model_du[facet], model_dv[facet]));
        end

        expect_update(lane, facet, channel, phasor, model_u[facet], model_v[facet]);

        model_p[facet][odd] = advance(phasor, step);
        u = model_u[facet] + model_du[facet];
        v = model_v[facet] + model_dv[facet];
        model_u[facet] = u;
        model_v[facet] = v;
        phasor_expected.push_back('{cycle: cycle + 3, lane: lane, facet: 3'(facet), odd: odd,
                                    phasor: model_p[facet][odd], u: '0, v: '0});
        coordinate_expected.push_back('{cycle: cycle + 1, lane: lane, facet: 3'(facet), odd: odd,
                                        phasor: '0, u: u, v: v});
    endtask

    // The lane writes the advanced phasor three cycles and the next
    // coordinates one cycle after its read.
    task automatic check_writeback();
        writeback_t       expected;
        logic [LANES-1:0] phasor_due;
        logic [LANES-1:0] coordinate_due;
        int               lane;
        phasor_due = '0;
        coordinate_due = '0;

        while (phasor_expected.size() > 0 && phasor_expected[0].cycle <= cycle) begin
            expected = phasor_expected.pop_front();
            lane = expected.lane;
            phasor_due[lane] = 1'b1;
            if (expected.cycle < cycle || !pw_en[lane] || pw_facet[lane] !== expected.facet
                || pw_odd[lane] !== expected.odd || pw_data[lane] !== expected.phasor) begin
                fail($sformatf("lane %0d phasor write %0d/%0d/%0d/%08h, expected facet %0d odd %0d %08h",
                               lane, pw_en[lane], pw_facet[lane], pw_odd[lane], pw_data[lane],
                               expected.facet, expected.odd, expected.phasor));
            end
        end

        while (coordinate_expected.size() > 0 && coordinate_expected[0].cycle <= cycle) begin
            expected = coordinate_expected.pop_front();
            lane = expected.lane;
            coordinate_due[lane] = 1'b1;
            if (expected.cycle < cycle || !cw_en[lane] || cw_facet[lane] !== expected.facet
                || cw_u[lane] !== expected.u || cw_v[lane] !== expected.v) begin
                fail($sformatf("lane %0d coordinate write %0d/%0d/%06h/%06h, expected facet %0d %06h %06h",
                               lane, cw_en[lane], cw_facet[lane], cw_u[lane], cw_v[lane],
                               expected.facet, expected.u, expected.v));
            end
        end

        for (int index = 0; index < LANES; index++) begin
            if (pw_en[index] && !phasor_due[index]) begin
                fail($sformatf("lane %0d phasor write without a visit three cycles before", index));
            end
            if (cw_en[index] && !coordinate_due[index]) begin
                fail($sformatf("lane %0d coordinate write without a visit one cycle before", index));
            end
        end
    endtask

    // Rotated visibility and nearest cell, due on the lane's update bus four
    // cycles after the read and in the tile word three cycles later
    task automatic expect_update(input int lane, input int facet, input channel_t channel,
                                 input logic [31:0] phasor, input logic [23:0] u, input logic [23:0] v);
        longint      vi;
        longint      vq;
        longint      pr;
        longint      pi;
        longint      cu;
        longint      cv;
        logic [17:0] rotated_i;
        logic [17:0] rotated_q;
        logic        in_tile;
        int          word;
        logic [32:0] sum_i;
        logic [32:0] sum_q;

        vi = longint'(signed'(channel.i));
        vq = longint'(signed'(channel.q));
        pr = longint'(signed'(phasor[15:0]));
        pi = longint'(signed'(phasor[31:16]));
        rotated_i = 18'(clamp(round_even(vi * pr - vq * pi), 18));
        rotated_q = 18'(clamp(round_even(vi * pi + vq * pr), 18));

        cu = (longint'(signed'(u)) + 2048) >>> 12;
        cv = (longint'(signed'(v)) + 2048) >>> 12;
        in_tile = cu >= 0 && cu <= 15 && cv >= 0 && cv <= 15;
        word = in_tile ? int'(cv * 16 + cu) : 0;
        update_expected.push_back('{cycle: cycle + 4, lane: lane, facet: 3'(facet), in_tile: in_tile,
                                    addr: 8'(word), i: rotated_i, q: rotated_q});
        if (!in_tile) begin
            drops++;
            return;
        end

        sum_i = accumulate(model_tile[facet][word][31:0], rotated_i);
        sum_q = accumulate(model_tile[facet][word][63:32], rotated_q);
        model_tile[facet][word] = {sum_q[31:0], sum_i[31:0]};
        updates++;
        saturations += int'(sum_i[32] | sum_q[32]);
        tile_expected.push_back('{cycle: cycle + 4 + WRITE_DELAY, tile: facet, addr: 8'(word),
                                  word: model_tile[facet][word], saturated: sum_i[32] | sum_q[32],
                                  channel: channel.channel, baseline: channel.baseline});
    endtask

    task automatic check_updates();
        update_t          expected;
        logic [LANES-1:0] due;
        int               lane;
        due = '0;

        while (update_expected.size() > 0 && update_expected[0].cycle <= cycle) begin
            expected = update_expected.pop_front();
            lane = expected.lane;
            due[lane] = 1'b1;
            if (expected.cycle < cycle) begin
                fail($sformatf("lane %0d update of facet %0d missed its cycle", lane, expected.facet));
            end
            else if (expected.in_tile && (upd_valid[lane] !== 1'b1 || drop_valid[lane] !== 1'b0
                     || upd_facet[lane] !== expected.facet || upd_addr[lane] !== expected.addr
                     || upd_i[lane] !== expected.i || upd_q[lane] !== expected.q)) begin
                fail($sformatf("lane %0d update %0d/%0d/%0d/%02h/%05h/%05h, expected facet %0d word %02h %05h %05h",
                               lane, upd_valid[lane], drop_valid[lane], upd_facet[lane], upd_addr[lane],
                               upd_i[lane], upd_q[lane], expected.facet, expected.addr, expected.i, expected.q));
            end
            else if (!expected.in_tile && (drop_valid[lane] !== 1'b1 || upd_valid[lane] !== 1'b0
                     || drop_facet[lane] !== expected.facet)) begin
                fail($sformatf("lane %0d drop %0d/%0d/%0d, expected a drop of facet %0d",
                               lane, upd_valid[lane], drop_valid[lane], drop_facet[lane], expected.facet));
            end
        end

        for (int index = 0; index < LANES; index++) begin
            if ((upd_valid[index] || drop_valid[index]) && !due[index]) begin
                fail($sformatf("lane %0d update or drop without a visit four cycles before", index));
            end
        end
    endtask

    // A meeting is an update read of a word while an earlier update of that
    // word has been read at the tile port but not yet written at the macro.
    task automatic check_tiles();
        tile_write_t expected;
        logic [7:0]  update_write;
        logic [7:0]  due;
        int          tile;
        due = '0;

        for (tile = 0; tile < 8; tile++) begin
            update_write[tile] = macro_ce[tile] && macro_we[tile] && !clear_en;
            if (tile_update[tile] && (macro_we[tile] || clear_en)) begin
                fail($sformatf("tile %0d reads and writes in one cycle", tile));
            end
        end

        // Writes against the model
        while (tile_expected.size() > 0 && tile_expected[0].cycle <= cycle) begin
            expected = tile_expected.pop_front();
            tile = expected.tile;
            due[tile] = 1'b1;
            if (expected.cycle < cycle || !update_write[tile] || macro_addr[tile] !== expected.addr
                || macro_wdata[tile] !== expected.word || sat_event[tile] !== expected.saturated) begin
                fail($sformatf("tile %0d write %0d/%02h/%016h sat %0d, expected word %02h %016h sat %0d (channel %0d of baseline %0d)",
                               tile, update_write[tile], macro_addr[tile], macro_wdata[tile], sat_event[tile],
                               expected.addr, expected.word, expected.saturated, expected.channel, expected.baseline));
            end
        end
        for (tile = 0; tile < 8; tile++) begin
            if ((update_write[tile] || sat_event[tile]) && !due[tile]) begin
                fail($sformatf("tile %0d write without an update seven cycles before", tile));
            end
        end

        // Updates in flight, from the ports alone
        for (tile = 0; tile < 8; tile++) begin
            if (update_write[tile]) begin
                int oldest;
                oldest = -1;
                for (int entry = 0; entry < pending.size(); entry++) begin
                    if (pending[entry].tile == tile) begin
                        oldest = entry;
                        break;
                    end
                end
                if (oldest < 0 || pending[oldest].cycle + WRITE_DELAY != cycle
                    || pending[oldest].addr !== macro_addr[tile]) begin
                    fail($sformatf("tile %0d writes word %02h with no read of it three cycles before",
                                   tile, macro_addr[tile]));
                end
                if (oldest >= 0) begin
                    pending.delete(oldest);
                end
            end
        end
        while (pending.size() > 0 && pending[0].cycle + WRITE_DELAY < cycle) begin
            fail($sformatf("tile %0d word %02h read in cycle %0d and not written", pending[0].tile,
                           pending[0].addr, pending[0].cycle));
            void'(pending.pop_front());
        end

        for (tile = 0; tile < 8; tile++) begin
            if (tile_update[tile]) begin
                foreach (pending[entry]) begin
                    if (pending[entry].tile == tile && pending[entry].addr == tile_addr[tile]) begin
                        meetings[tile]++;
                        if (first_meeting < 0) begin
                            first_meeting = cycle;
                        end
                        if (!FORWARDING) begin
                            fail($sformatf("tile %0d reads word %02h, read in cycle %0d and not yet written, with no forwarding built",
                                           tile, tile_addr[tile], pending[entry].cycle));
                        end
                        break;
                    end
                end
                pending.push_back('{cycle: cycle, tile: tile, addr: tile_addr[tile]});
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Schedule checks after the run
    // ------------------------------------------------------------------------
    function automatic longint read_cycle(input int index, input int facet);
        return issue[index] + LEAD + 4 * (facet / SLOT) + facet % SLOT;
    endfunction

    task automatic check_schedule();
        longint     expected [longint];
        logic [3:0] kind [longint];
        int         served [longint];
        reseed_t    write;

        // Every channel issued, on one slot phase
        if (issue.size() != channels.size()) begin
            fail($sformatf("%0d of %0d channels issued", issue.size(), channels.size()));
        end
        for (int n = 1; n < issue.size(); n++) begin
            if ((issue[n] - issue[0]) % SLOT != 0) begin
                fail($sformatf("channel %0d issued in cycle %0d, off the slot boundary", n, issue[n]));
            end
            if (channels[n].steady && channels[n - 1].steady && issue[n] - issue[n - 1] != SLOT) begin
                fail($sformatf("%0d slots lost before channel %0d of baseline %0d, with data and seeds ready",
                               (issue[n] - issue[n - 1]) / SLOT - 1, channels[n].channel, channels[n].baseline));
            end
        end

        for (int n = 0; n < issue.size(); n++) begin
            if (visits[n] != 8) begin
                fail($sformatf("channel %0d of baseline %0d visited %0d facets", channels[n].channel,
                               channels[n].baseline, visits[n]));
            end
        end

        // Re-seed writes at the cycles of the schedule, and nowhere else
        for (int n = 0; n < issue.size(); n++) begin
            if (channels[n].channel % 32 != 0) begin
                continue;
            end
            if (!ready_at.exists(issue[n] - 1)) begin
                fail($sformatf("channel %0d of baseline %0d issued without seed_ready in the cycle before",
                               channels[n].channel, channels[n].baseline));
            end
            for (int facet = 0; facet < 8; facet++) begin
                longint base;
                base = issue[n] + 4 * (facet / SLOT) + facet % SLOT;
                expected[base] = facet;
                served[base] = n;
                kind[base] = {channels[n].channel == 0, 1'b1, LANES < 4, 1'b1};
                if (LANES == 4) begin
                    expected[base + 2] = facet;
                    served[base + 2] = n;
                    kind[base + 2] = {1'b0, 1'b0, 1'b1, 1'b0};
                end
            end
        end
        foreach (reseeds[index_write]) begin
            write = reseeds[index_write];
            if (!expected.exists(write.cycle)) begin
                fail($sformatf("re-seed of facet %0d in cycle %0d, outside the schedule", write.facet, write.cycle));
                continue;
            end
            if (write.facet != expected[write.cycle] || write.even != kind[write.cycle][2]
                || write.odd != kind[write.cycle][1] || (write.even && write.first != kind[write.cycle][3])) begin
                fail($sformatf("re-seed in cycle %0d is facet %0d even %0d odd %0d first %0d, expected %0d %0d %0d %0d",
                               write.cycle, write.facet, write.even, write.odd, write.first, expected[write.cycle],
                               kind[write.cycle][2], kind[write.cycle][1], kind[write.cycle][3]));
            end
            check_window(served[write.cycle], write);
            expected.delete(write.cycle);
        end
        foreach (expected[missing]) begin
            fail($sformatf("no re-seed of facet %0d in cycle %0d", expected[missing], missing));
        end

        // Releases
        for (int set = 0; set < sets.size(); set++) begin
            if (set_release[set] < 0) begin
                fail($sformatf("set %0d never released", set));
            end
            else if (sets[set].used && set_release[set] < set_last_write[set]) begin
                fail($sformatf("set %0d released in cycle %0d before its last write in %0d", set,
                               set_release[set], set_last_write[set]));
            end
        end
    endtask

    // The even phasor may be written from the write-back of the channel two
    // before c0 up to the cycle before the read of c0, the odd phasor from the
    // write-back of c0 - 1 up to the cycle before the read of c0 + 1. A first
    // set also follows the coordinate write-back of the last channel before.
    task automatic check_window(input int n, input reseed_t write);
        int facet;
        int previous_even;
        int previous_odd;
        facet = write.facet;
        previous_even = -1;
        previous_odd = -1;
        for (int m = n - 1; m >= 0 && (previous_even < 0 || previous_odd < 0); m--) begin
            if (channels[m].channel % 2 == 0 && previous_even < 0) begin
                previous_even = m;
            end
            if (channels[m].channel % 2 == 1 && previous_odd < 0) begin
                previous_odd = m;
            end
        end
        if (write.even) begin
            if (previous_even >= 0 && write.cycle < read_cycle(previous_even, facet) + 3) begin
                fail($sformatf("even re-seed of facet %0d in cycle %0d before the write-back in %0d",
                               facet, write.cycle, read_cycle(previous_even, facet) + 3));
            end
            if (write.cycle >= read_cycle(n, facet)) begin
                fail($sformatf("even re-seed of facet %0d in cycle %0d, not before its read in %0d",
                               facet, write.cycle, read_cycle(n, facet)));
            end
            if (channels[n].channel == 0 && n > 0 && write.cycle < read_cycle(n - 1, facet) + 1) begin
                fail($sformatf("first set of facet %0d in cycle %0d before the coordinate write-back in %0d",
                               facet, write.cycle, read_cycle(n - 1, facet) + 1));
            end
        end
        if (write.odd) begin
            if (previous_odd >= 0 && write.cycle < read_cycle(previous_odd, facet) + 3) begin
                fail($sformatf("odd re-seed of facet %0d in cycle %0d before the write-back in %0d",
                               facet, write.cycle, read_cycle(previous_odd, facet) + 3));
            end
            if (n + 1 < issue.size() && write.cycle >= read_cycle(n + 1, facet)) begin
                fail($sformatf("odd re-seed of facet %0d in cycle %0d, not before its read in %0d",
                               facet, write.cycle, read_cycle(n + 1, facet)));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Tile words through the backdoor
    // ------------------------------------------------------------------------
    logic [63:0] preload [8][256];

    task automatic backdoor(input logic load);
        @(posedge clk);
        #0.2;
        backdoor_read = !load;
        backdoor_load = load;
        @(posedge clk);
        #0.2;
        backdoor_read = 1'b0;
        backdoor_load = 1'b0;
    endtask

    // The clear must leave zero in every word, whatever the macros held
    task automatic load_tiles();
        int uncleared;
        backdoor(1'b0);
        uncleared = 0;
        for (int tile = 0; tile < 8; tile++) begin
            for (int word = 0; word < 256; word++) begin
                uncleared += int'(backdoor_words[tile][word] !== '0);
            end
        end
        if (uncleared > 0) begin
            fail($sformatf("%0d tile words not cleared", uncleared));
        end
        if (issue.size() > 0) begin
            fail("a visit came before the tiles were loaded");
        end
        backdoor_words = preload;
        model_tile = preload;
        backdoor(1'b1);
    endtask

    task automatic compare_tiles(output int mismatches);
        backdoor(1'b0);
        mismatches = 0;
        for (int tile = 0; tile < 8; tile++) begin
            for (int word = 0; word < 256; word++) begin
                if (backdoor_words[tile][word] !== model_tile[tile][word]) begin
                    if (mismatches < 4) begin
                        fail($sformatf("tile %0d word %02h holds %016h, expected %016h", tile, word,
                                       backdoor_words[tile][word], model_tile[tile][word]));
                    end
                    mismatches++;
                end
            end
        end
        if (mismatches > 0) begin
            fail($sformatf("%0d of 2048 tile words differ from the model", mismatches));
        end
    endtask

    initial begin
        wait (!reset && clear_cycles == CLEAR_CYCLES);
        load_tiles();
    end

    // ------------------------------------------------------------------------
    // Clear on request
    // ------------------------------------------------------------------------
    // Every word of every tile, word 0 included, holds data before a clear
    task automatic fill_tiles();
        for (int tile = 0; tile < 8; tile++) begin
            for (int word = 0; word < 256; word++) begin
                backdoor_words[tile][word] = {$urandom, $urandom} | 64'h1;
            end
        end
        backdoor(1'b1);
    endtask

    task automatic expect_cleared(input string when);
        int uncleared;
        backdoor(1'b0);
        uncleared = 0;
        for (int tile = 0; tile < 8; tile++) begin
            for (int word = 0; word < 256; word++) begin
                if (backdoor_words[tile][word] !== '0) begin
                    if (uncleared < 4) begin
                        fail($sformatf("tile %0d word %02h holds %016h %s", tile, word,
                                       backdoor_words[tile][word], when));
                    end
                    uncleared++;
                end
            end
        end
        if (uncleared > 0) begin
            fail($sformatf("%0d tile words not cleared %s", uncleared, when));
        end
    endtask

    // Called a skew after a clock edge. The request stands for one cycle, as
    // the register unit's does in the cycle after it serves the write. The
    // clear must write word k of every tile k + 1 cycles later, and nothing
    // may be issued while it runs.
    task automatic request_clear(input int stop_at, output int words);
        int issued;
        issued = issue.size();
        words = 0;
        clear_request = 1'b1;
        if (clear_en) begin
            fail("clear running in the cycle of its request");
        end
        @(posedge clk);
        #0.2;
        clear_request = 1'b0;
        clear_cycles = 0;
        clear_seen = '0;
        for (int k = 0; k < CLEAR_CYCLES && k != stop_at; k++) begin
            if (!clear_en || clear_addr !== 8'(k)) begin
                fail($sformatf("clear %0d cycles after the request has clear_en %b, word %02h, expected word %02h",
                               k + 1, clear_en, clear_addr, k));
                break;
            end
            for (int tile = 0; tile < 8; tile++) begin
                if (!macro_ce[tile] || !macro_we[tile] || macro_addr[tile] !== 8'(k) || macro_wdata[tile] !== '0) begin
                    fail($sformatf("tile %0d macro ce %b we %b word %02h data %016h in clear cycle %0d", tile,
                                   macro_ce[tile], macro_we[tile], macro_addr[tile], macro_wdata[tile], k));
                end
            end
            if (accept) begin
                fail($sformatf("accept high in clear cycle %0d", k));
            end
            if (issue.size() != issued || visit_valid != '0) begin
                fail($sformatf("channel issued in clear cycle %0d", k));
                issued = issue.size();
            end
            words++;
            @(posedge clk);
            #0.2;
        end
        if (stop_at < 0 && clear_en) begin
            fail($sformatf("clear still running %0d cycles after the request", CLEAR_CYCLES + 1));
        end
    endtask

    // After all other checks: a clear with the pause lifted at the request,
    // a baseline waiting in the FIFO, then rst_n in the middle of a clear
    task automatic check_clear_request(output int mismatches);
        int words;
        int channels_before;
        int sets_before;

        // A baseline waits behind the pause
        @(posedge clk);
        #0.2;
        pause = 1'b1;
        repeat (4) @(posedge clk);
        fill_tiles();
        channels_before = channels.size();
        sets_before = sets.size();
        add_baseline(36, 1'b0, 1'b0);
        for (int set = sets_before; set < sets.size(); set++) begin
            set_writes.push_back(0);
            set_last_write.push_back(0);
            set_release.push_back(-1);
        end
        repeat (120) @(posedge clk);
        #0.2;
        if (issue.size() != channels_before) begin
            fail("a channel was issued during the pause");
        end
        if (write_pointer == read_pointer) begin
            fail("no beat waits in the FIFO at the clear request");
        end

        // The write that requests the clear also lifts the pause
        pause = 1'b0;
        for (int tile = 0; tile < 8; tile++) begin
            for (int word = 0; word < 256; word++) begin
                model_tile[tile][word] = '0;
            end
        end
        request_clear(-1, words);
        if (clear_cycles != CLEAR_CYCLES || clear_seen != '1) begin
            fail($sformatf("clear on request took %0d cycles", clear_cycles));
        end
        $display("L=%0d: clear on request wrote %0d words of each tile, with a baseline waiting", LANES, words);

        // The waiting baseline then runs on the cleared tiles
        for (int waited = 0; waited < LIMIT_CYCLES && (issue.size() < channels.size() || set_head < sets.size());
             waited++) begin
            @(posedge clk);
        end
        repeat (DRAIN_CYCLES) @(posedge clk);
        if (issue.size() != channels.size()) begin
            fail($sformatf("%0d of %0d channels issued after the clear", issue.size() - channels_before,
                           channels.size() - channels_before));
        end
        check_schedule();
        compare_tiles(mismatches);

        // rst_n in the middle of a clear starts the clear again from word 0
        @(posedge clk);
        #0.2;
        pause = 1'b1;
        repeat (4) @(posedge clk);
        fill_tiles();
        request_clear(100, words);
        reset = 1'b1;
        clear_cycles = 0;
        clear_seen = '0;
        repeat (3) @(posedge clk);
        #0.2;
        reset = 1'b0;
        if (!clear_en || clear_addr !== 8'd0) begin
            fail($sformatf("first cycle after rst_n in a clear has clear_en %b and word %02h", clear_en, clear_addr));
        end
        repeat (CLEAR_CYCLES + 4) @(posedge clk);
        if (clear_cycles != CLEAR_CYCLES || clear_seen != '1) begin
            fail($sformatf("clear after rst_n in a clear took %0d cycles", clear_cycles));
        end
        expect_cleared("after rst_n in a clear");
        $display("L=%0d: rst_n after %0d words of a clear, then the whole clear from word 0", LANES, words);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        int unsigned seed;
        int          mismatches;
        int          total_meetings;
        string       forwarding;
        string       outcome;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        // Steady part: back-to-back baselines of whole multiples of 32
        add_baseline(32, 1'b1, 1'b0);
        add_baseline(64, 1'b1, 1'b0);
        add_baseline(32, 1'b1, 1'b0);
        add_baseline(96, 1'b1, 1'b0);
        add_baseline(32, 1'b1, 1'b0);
        steady_baselines = 5;

        // Stalled part: short, odd-sized, empty and header-closed baselines
        add_baseline(4, 1'b0, 1'b0);
        add_baseline(36, 1'b0, 1'b0);
        add_baseline(0, 1'b0, 1'b0);
        add_baseline(68, 1'b0, 1'b1);
        add_baseline(8, 1'b0, 1'b0);
        add_baseline(100, 1'b0, 1'b0);
        add_baseline(32, 1'b0, 1'b0);

        for (int set = 0; set < sets.size(); set++) begin
            set_writes.push_back(0);
            set_last_write.push_back(0);
            set_release.push_back(-1);
        end

        for (int tile = 0; tile < 8; tile++) begin
            for (int word = 0; word < 256; word++) begin
                preload[tile][word] = preload_word();
                backdoor_words[tile][word] = {$urandom, $urandom};
            end
        end

        // Random macro contents in reset
        repeat (4) @(posedge clk);
        backdoor(1'b1);
        repeat (2) @(posedge clk);
        #0.2;
        reset = 1'b0;

        fork
            begin
                while (issue.size() < channels.size() || set_head < sets.size()) begin
                    @(posedge clk);
                end
                repeat (DRAIN_CYCLES) @(posedge clk);
            end
            begin
                repeat (LIMIT_CYCLES) @(posedge clk);
                fail($sformatf("watchdog, %0d of %0d channels and %0d of %0d sets after %0d cycles",
                               issue.size(), channels.size(), set_head, sets.size(), LIMIT_CYCLES));
            end
        join_any

        if (clear_cycles != CLEAR_CYCLES || clear_seen != '1) begin
            fail($sformatf("tile clear took %0d cycles", clear_cycles));
        end
        check_schedule();
        $display("L=%0d: %0d channels, %0d seed sets, %0d re-seed writes, %0d cycles",
                 LANES, issue.size(), sets.size(), reseeds.size(), cycle);

        // Tiles after the last write
        if (update_expected.size() > 0 || tile_expected.size() > 0 || pending.size() > 0 || tile_busy != '0) begin
            fail($sformatf("tiles still busy at the end, %0d updates and %0d writes due",
                           update_expected.size(), tile_expected.size()));
        end
        compare_tiles(mismatches);
        if (mismatches == 0) begin
            check_clear_request(mismatches);
        end

        // Only forwarding can serve a read that meets a write in flight
        total_meetings = meetings.sum();
        if (FORWARDING && total_meetings == 0) begin
            fail("no update read met a write in flight, so forwarding went unused");
        end
        if (!FORWARDING && total_meetings > 0) begin
            fail($sformatf("%0d update reads met a write in flight, the first in cycle %0d, with no forwarding built",
                           total_meetings, first_meeting));
        end
        forwarding = FORWARDING ? "forwarding built" : "no forwarding built";
        outcome = mismatches == 0 ? "match" : "differ from";
        $display("L=%0d: %0d updates, %0d dropped, %0d saturated, %0d meetings (%s), tiles %s model",
                 LANES, updates, drops, saturations, total_meetings, forwarding, outcome);
        $display("L=%0d: meetings by tile %0d %0d %0d %0d %0d %0d %0d %0d", LANES, meetings[0], meetings[1],
                 meetings[2], meetings[3], meetings[4], meetings[5], meetings[6], meetings[7]);
        if (failures == 0) begin
            $display("UNIT PASS L=%0d", LANES);
        end
        else begin
            $display("UNIT FAIL L=%0d %0d checks failed", LANES, failures);
        end
        $finish;
    end

endmodule
