// ============================================================================
// frg_geometry_tb.sv
// Unit test of the geometry unit against the model
// ============================================================================

`timescale 1ns/1ps

module frg_geometry_tb #(
    parameter int LANES = 2
);

    localparam int FACETS       = 8;
    localparam int PORT_WRITES  = (LANES == 4) ? 16 : 8;
    localparam int BUDGET       = (LANES == 1) ? 102 : (LANES == 2) ? 82 : 47;
    localparam int MARGIN       = 5;
    localparam bit BUDGET_BINDS = LANES < 4;
    localparam int REFRESH_HOLD = 3;
    localparam int MAX_TABLES   = 64;
    localparam int MAX_REPORTS  = 12;
    localparam int REPORTS_EACH = 4;
    localparam int LIMIT_CYCLES = 400000;
    localparam int RANDOM_UVW   = 32'h7FFF_FFFF;

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------
    // frg_cordic returns its two 32-bit members by value, which the 64-bit
    // ABIs return in one register with the real part low, so it is imported
    // as a longint. The check at start-up fails the run if that breaks.
    import "DPI-C" frg_cordic = function longint model_cordic(input int unsigned angle);
    import "DPI-C" frg_geometry = function void model_geometry(input int unsigned facet_regs [12],
                                                               input int unsigned ratio_value,
                                                               input int uvw [3],
                                                               output int unsigned result [6]);

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------
    logic   clk = 1'b0;
    logic   reset = 1'b1;
    longint cycle = 0;

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------
    logic         scan_valid;
    logic         scan_header;
    logic [127:0] scan_data;
    logic         scan_advance;
    logic [2:0]   table_facet;
    logic [1:0]   table_row;
    logic [71:0]  table_coef;
    logic [23:0]  table_origin;
    logic [23:0]  ratio;
    logic         seed_ready;
    logic         seed_first;
    logic [2:0]   seed_select;
    logic         seed_select_valid;
    logic [31:0]  seed_p0;
    logic [31:0]  seed_p1;
    logic [31:0]  seed_s2;
    logic [23:0]  seed_u;
    logic [23:0]  seed_v;
    logic [23:0]  seed_du;
    logic [23:0]  seed_dv;
    logic         seed_release;
    logic         refresh = 1'b0;
    logic         set_hold = 1'b1;
    logic         computing;

    frg_geometry #(.LANES(LANES)) u_geometry (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (1'b0),
        .scan_valid        (scan_valid),
        .scan_header       (scan_header),
        .scan_data         (scan_data),
        .scan_advance      (scan_advance),
        .table_facet       (table_facet),
        .table_row         (table_row),
        .table_coef        (table_coef),
        .table_origin      (table_origin),
        .ratio             (ratio),
        .seed_ready        (seed_ready),
        .seed_first        (seed_first),
        .seed_select       (seed_select),
        .seed_select_valid (seed_select_valid),
        .seed_p0           (seed_p0),
        .seed_p1           (seed_p1),
        .seed_s2           (seed_s2),
        .seed_u            (seed_u),
        .seed_v            (seed_v),
        .seed_du           (seed_du),
        .seed_dv           (seed_dv),
        .seed_release      (seed_release),
        .refresh           (refresh),
        .set_hold          (set_hold),
        .computing         (computing)
    );

    // ------------------------------------------------------------------------
    // Facet table
    // ------------------------------------------------------------------------
    // Every table version is built before the run, and table_in_force picks
    // one. Row 3 reads as row 2, as in the register file.
    logic [23:0] table_coefficients [MAX_TABLES][FACETS][9];
    logic [23:0] table_origins      [MAX_TABLES][FACETS];
    logic [23:0] table_ratios       [MAX_TABLES];
    int          tables = 0;
    int          table_in_force = 0;

    always_comb begin
        int row;
        row = (table_row == 2'd3) ? 2 : int'(table_row);
        for (int k = 0; k < 3; k++) begin
            table_coef[24*k +: 24] = table_coefficients[table_in_force][table_facet][3*row + k];
        end
    end

    assign table_origin = table_origins[table_in_force][table_facet];
    assign ratio        = table_ratios[table_in_force];

    // ------------------------------------------------------------------------
    // Failure report
    // ------------------------------------------------------------------------
    int failures = 0;
    int reported = 0;
    int failures_of [string];

    function automatic void fail(input string kind, input string reason);
        failures++;
        if (!failures_of.exists(kind)) begin
            failures_of[kind] = 0;
        end
        failures_of[kind]++;
        if (failures_of[kind] <= REPORTS_EACH && reported < MAX_REPORTS) begin
            reported++;
            $display("UNIT FAIL L=%0d %s (cycle %0d)", LANES, reason, cycle);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    typedef enum int {
        PAUSE_NONE,
        PAUSE_REWRITE,
        PAUSE_REWRITE_HELD,
        PAUSE_REFRESH_COMPUTING,
        PAUSE_REFRESH_IDLE
    } pause_t;

    typedef enum int {
        TABLE_RANDOM,
        TABLE_NEGATIVE,
        TABLE_POSITIVE,
        TABLE_ZERO
    } table_kind_t;

    typedef struct {
        logic         header;
        logic [127:0] data;
        int           set;
        logic         steady;
    } entry_t;

    typedef struct {
        int     baseline;
        int     c0;
        logic   first;
        logic   used;
        longint start;
        longint ready;
        longint released;
    } set_t;

    typedef struct {
        int     uvw [3];
        int     beats;
        pause_t pause;
        logic   steady;
        int     version;
        int     earlier_version;
        int     header_entry;
        int     first_set;
    } baseline_t;

    typedef struct {
        logic [31:0] p0 [FACETS];
        logic [31:0] p1 [FACETS];
        logic [31:0] s2 [FACETS];
        logic [23:0] u  [FACETS];
        logic [23:0] v  [FACETS];
        logic [23:0] du [FACETS];
        logic [23:0] dv [FACETS];
    } seeds_t;

    entry_t    entries [$];
    set_t      sets [$];
    baseline_t baselines [$];
    int        baseline_version [$];

    // One in ten values is an edge value. Phase-row coefficients stay below
    // 2^14, so that a full-range header keeps A_p within 2^16 turns.
    function automatic logic [23:0] pick_coefficient(input int row);
        logic [23:0]        edges [5] = '{24'h000000, 24'h800000, 24'hFFFFFF, 24'h7FFFFF, 24'h000001};
        logic [14:0]        draw;
        logic signed [23:0] value;
        if ($urandom_range(0, 9) == 0) begin
            return edges[$urandom_range(0, 4)];
        end
        if (row == 2) begin
            draw = 15'($urandom);
            value = {{9{draw[14]}}, draw};
            return value >>> $urandom_range(0, 6);
        end
        value = 24'($urandom);
        return value >>> $urandom_range(0, 10);
    endfunction

    function automatic logic [23:0] pick_origin();
        logic [23:0] edges [4] = '{24'h000000, 24'h800800, 24'hFFFFFF, 24'h7FF7FF};
        if ($urandom_range(0, 9) == 0) begin
            return edges[$urandom_range(0, 3)];
        end
        return 24'($urandom);
    endfunction

    function automatic logic [23:0] pick_ratio();
        logic [23:0] edges [4] = '{24'h000000, 24'h000001, 24'hFFFFFF, 24'h800000};
        if ($urandom_range(0, 9) == 0) begin
            return edges[$urandom_range(0, 3)];
        end
        return 24'($urandom);
    endfunction

    function automatic int pick_uvw();
        int                 edges [4] = '{0, -8388608, -1, 8388607};
        logic signed [23:0] value;
        if ($urandom_range(0, 9) == 0) begin
            return edges[$urandom_range(0, 3)];
        end
        value = 24'($urandom);
        return int'(value >>> $urandom_range(0, 4));
    endfunction

    task automatic add_table(input table_kind_t kind);
        int version;
        version = tables;
        for (int facet = 0; facet < FACETS; facet++) begin
            for (int k = 0; k < 9; k++) begin
                case (kind)
                    TABLE_NEGATIVE: table_coefficients[version][facet][k] = (k < 6) ? 24'h800000 : 24'hFFFFFF;
                    TABLE_POSITIVE: table_coefficients[version][facet][k] = (k < 6) ? 24'h7FFFFF : 24'h800000;
                    TABLE_ZERO:     table_coefficients[version][facet][k] = '0;
                    default:        table_coefficients[version][facet][k] = pick_coefficient(k / 3);
                endcase
            end
            case (kind)
                TABLE_NEGATIVE: table_origins[version][facet] = 24'h800800;
                TABLE_POSITIVE: table_origins[version][facet] = 24'hFFFFFF;
                TABLE_ZERO:     table_origins[version][facet] = '0;
                default:        table_origins[version][facet] = pick_origin();
            endcase
        end
        case (kind)
            TABLE_NEGATIVE: table_ratios[version] = 24'hFFFFFF;
            TABLE_POSITIVE: table_ratios[version] = 24'h000001;
            TABLE_ZERO:     table_ratios[version] = '0;
            default:        table_ratios[version] = pick_ratio();
        endcase
        tables++;
    endtask

    // The table must keep A_p within plus or minus 2^16 turns
    function automatic bit phase_in_range(input int version, input int uvw [3]);
        longint sum;
        for (int facet = 0; facet < FACETS; facet++) begin
            sum = 0;
            for (int k = 0; k < 3; k++) begin
                sum += longint'($signed(table_coefficients[version][facet][6 + k])) * longint'(uvw[k]);
            end
            if (sum >= (longint'(1) <<< 39) || sum < -(longint'(1) <<< 39)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // A pause point needs a baseline before it that the control unit uses,
    // so that its header can wait behind it.
    task automatic add_baseline(input int beats, input pause_t pause, input table_kind_t kind = TABLE_RANDOM,
                                input int uvw_value = RANDOM_UVW, input logic steady = 1'b0);
        baseline_t baseline;
        entry_t    entry;
        set_t      set;

        if (baselines.size() == 0 || baselines[baselines.size() - 1].beats == 0) begin
            pause = PAUSE_NONE;
        end

        baseline.earlier_version = tables - 1;
        if (pause == PAUSE_REWRITE || pause == PAUSE_REWRITE_HELD) begin
            add_table(kind);
        end
        baseline.version = tables - 1;
        if (pause != PAUSE_REWRITE_HELD) begin
            baseline.earlier_version = baseline.version;
        end

        for (int k = 0; k < 3; k++) begin
            baseline.uvw[k] = (uvw_value == RANDOM_UVW) ? pick_uvw() : uvw_value;
        end
        while (!phase_in_range(baseline.version, baseline.uvw) || !phase_in_range(baseline.earlier_version, baseline.uvw)) begin
            for (int k = 0; k < 3; k++) begin
                baseline.uvw[k] = baseline.uvw[k] >>> 1;
            end
        end

        baseline.beats = beats;
        baseline.pause = pause;
        baseline.steady = steady;
        baseline.header_entry = entries.size();
        baseline.first_set = sets.size();

        set.baseline = baselines.size();
        set.c0 = 0;
        set.first = 1'b1;
        set.used = beats > 0;
        set.start = -1;
        set.ready = -1;
        set.released = -1;
        entry.header = 1'b1;
        entry.data = {$urandom, 24'($urandom), 24'(baseline.uvw[2]), 24'(baseline.uvw[1]), 24'(baseline.uvw[0])};
        entry.set = sets.size();
        entry.steady = steady;
        entries.push_back(entry);
        sets.push_back(set);

        for (int beat = 0; beat < beats; beat++) begin
            entry.header = 1'b0;
            entry.data = {$urandom, $urandom, $urandom, $urandom};
            entry.set = -1;
            if (beat > 0 && beat % 8 == 0) begin
                set.c0 = 4 * beat;
                set.first = 1'b0;
                set.used = 1'b1;
                entry.set = sets.size();
                sets.push_back(set);
            end
            entries.push_back(entry);
        end

        baselines.push_back(baseline);
        baseline_version.push_back(baseline.version);
    endtask

    function automatic pause_t pick_pause();
        int draw;
        draw = $urandom_range(0, 99);
        if (draw < 75) begin
            return PAUSE_NONE;
        end
        if (draw < 83) begin
            return PAUSE_REWRITE;
        end
        if (draw < 90) begin
            return PAUSE_REWRITE_HELD;
        end
        if (draw < 95) begin
            return PAUSE_REFRESH_COMPUTING;
        end
        return PAUSE_REFRESH_IDLE;
    endfunction

    function automatic int pick_beats();
        int draw;
        draw = $urandom_range(0, 99);
        if (draw < 8) begin
            return 0;
        end
        if (draw < 28) begin
            return $urandom_range(1, 7);
        end
        if (draw < 63) begin
            return 8 * $urandom_range(1, 8);
        end
        return $urandom_range(1, 80);
    endfunction

    task automatic build_stimulus();
        add_table(TABLE_RANDOM);

        // Back-to-back 32-channel multiples, with seeds used at once
        add_baseline(8, PAUSE_NONE, TABLE_RANDOM, RANDOM_UVW, 1'b1);
        add_baseline(16, PAUSE_NONE, TABLE_RANDOM, RANDOM_UVW, 1'b1);
        add_baseline(8, PAUSE_NONE, TABLE_RANDOM, RANDOM_UVW, 1'b1);
        add_baseline(24, PAUSE_NONE, TABLE_RANDOM, RANDOM_UVW, 1'b1);
        add_baseline(8, PAUSE_NONE, TABLE_RANDOM, RANDOM_UVW, 1'b1);

        // Headers directly after headers
        add_baseline(0, PAUSE_NONE);
        add_baseline(0, PAUSE_NONE);
        add_baseline(3, PAUSE_NONE);

        // Every kind of pause, and edge tables and headers
        add_baseline(9, PAUSE_REWRITE, TABLE_NEGATIVE, -8388608);
        add_baseline(12, PAUSE_REWRITE_HELD, TABLE_POSITIVE, -1);
        add_baseline(17, PAUSE_REFRESH_COMPUTING, TABLE_RANDOM, 8388607);
        add_baseline(8, PAUSE_REFRESH_IDLE, TABLE_RANDOM, 0);
        add_baseline(16, PAUSE_REWRITE, TABLE_ZERO);
        add_baseline(0, PAUSE_REWRITE_HELD);
        add_baseline(8, PAUSE_NONE);
        add_baseline(8, PAUSE_REWRITE);

        // The longest baseline, re-seeded up to channel 4,064
        add_baseline(1024, PAUSE_NONE);

        repeat (60) begin
            add_baseline(pick_beats(), pick_pause());
        end
        add_baseline(8, PAUSE_NONE);
    endtask

    // ------------------------------------------------------------------------
    // Expected seeds
    // ------------------------------------------------------------------------
    function automatic logic [31:0] phasor(input logic [31:0] angle);
        logic [63:0] value;
        value = 64'(model_cordic(angle));
        return {value[47:32], value[15:0]};
    endfunction

    function automatic seeds_t expected_seeds(input int index);
        seeds_t       seeds;
        int           version;
        int unsigned  regs [12];
        int           uvw [3];
        int unsigned  result [6];
        logic [31:0]  phase;
        logic [31:0]  step;
        version = baseline_version[sets[index].baseline];
        uvw = baselines[sets[index].baseline].uvw;
        for (int facet = 0; facet < FACETS; facet++) begin
            for (int k = 0; k < 9; k++) begin
                regs[k] = 32'(table_coefficients[version][facet][k]);
            end
            regs[9] = 32'(table_origins[version][facet]);
            regs[10] = 0;
            regs[11] = 0;
            model_geometry(regs, 32'(table_ratios[version]), uvw, result);
            step = result[5];
            phase = result[4] + 32'(sets[index].c0) * step;
            seeds.p0[facet] = phasor(phase);
            seeds.p1[facet] = phasor(phase + step);
            seeds.s2[facet] = phasor(2 * step);
            seeds.u[facet] = result[0][23:0];
            seeds.v[facet] = result[1][23:0];
            seeds.du[facet] = result[2][23:0];
            seeds.dv[facet] = result[3][23:0];
        end
        return seeds;
    endfunction

    // The binding of the model, against values worked by hand
    task automatic check_model();
        int unsigned regs [12];
        int          uvw [3];
        int unsigned result [6];
        if (model_cordic(32'h0000_0000) != 64'h0000_0000_0000_4000
            || model_cordic(32'h4000_0000) != 64'h0000_4000_0000_0000) begin
            fail("model", "frg_cordic does not return cordic(0) = 1 and cordic(1/4 turn) = j");
        end
        regs = '{default: 0};
        regs[0] = 32'h0040_0000;
        uvw = '{1000, 0, 0};
        model_geometry(regs, 0, uvw, result);
        if (result[0] != 32'h001F_4000) begin
            fail("model", $sformatf("frg_geometry gives U0 %h for 0.5 x 1,000 wavelengths, expected 001f4000", result[0]));
        end
    endtask

    // ------------------------------------------------------------------------
    // Input FIFO
    // ------------------------------------------------------------------------
    // Entries arrive with random gaps, except in the steady baselines, and
    // arrival_limit holds back a header at a pause point.
    int           arrived = 0;
    int           arrival_limit = 0;
    int           arrival_gap = 0;
    int           scan_pointer = 0;
    logic         idle_header;
    logic [127:0] idle_data;
    logic [2:0]   idle_select;

    function automatic int pick_gap(input int entry);
        int draw;
        if (entry >= entries.size() || entries[entry].steady) begin
            return 0;
        end
        draw = $urandom_range(0, 99);
        if (draw < 55) begin
            return 0;
        end
        if (draw < 85) begin
            return 1;
        end
        return $urandom_range(2, 12);
    endfunction

    // An empty scan pointer shows a stale entry, here a random one
    assign scan_valid  = !reset && scan_pointer < arrived;
    assign scan_header = scan_valid ? entries[scan_pointer].header : idle_header;
    assign scan_data   = scan_valid ? entries[scan_pointer].data : idle_data;

    always @(posedge clk) begin
        idle_header <= 1'($urandom);
        idle_data <= {$urandom, $urandom, $urandom, $urandom};
        idle_select <= 3'($urandom);
        if (reset) begin
            arrived <= 0;
            arrival_gap <= 0;
            scan_pointer <= 0;
        end
        else begin
            if (arrived < entries.size() && arrived < arrival_limit) begin
                if (arrival_gap == 0) begin
                    arrived <= arrived + 1;
                    arrival_gap <= pick_gap(arrived + 1);
                end
                else begin
                    arrival_gap <= arrival_gap - 1;
                end
            end
            if (scan_valid && scan_advance) begin
                scan_pointer <= scan_pointer + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Control unit
    // ------------------------------------------------------------------------
    // Selects may start in the cycle in which seed_ready rises, as in the
    // control unit, and run one a cycle. The release follows the last select,
    // or frees a set that no channel uses once the next header waits at the
    // scan pointer.
    typedef enum int {
        SET_FREE,
        SET_COMPUTING,
        SET_READY,
        SET_WRITING
    } holding_t;

    holding_t   state = SET_FREE;
    int         head = 0;
    int         ready_cycles = 0;
    int         use_delay = 0;
    longint     ready_from = 0;
    longint     refresh_cycle = -1000;
    logic       refreshed = 1'b0;
    logic       hold_use = 1'b0;
    logic       select_active = 1'b0;
    int         select_step = 0;
    logic       release_q = 1'b0;
    logic       read_pending = 1'b0;
    int         read_step = 0;
    logic       use_armed;
    logic       select_start;
    logic [3:0] step_now;

    function automatic int pick_use_delay(input int index);
        int draw;
        if (baselines[sets[index].baseline].steady) begin
            return 0;
        end
        draw = $urandom_range(0, 99);
        if (draw < 45) begin
            return 0;
        end
        if (draw < 80) begin
            return $urandom_range(1, 10);
        end
        return $urandom_range(11, 80);
    endfunction

    assign use_armed = head < sets.size() && sets[head].used && !hold_use && !set_hold && !select_active
                     && !release_q && ready_cycles >= use_delay && cycle >= refresh_cycle + REFRESH_HOLD;

    assign select_start = seed_ready && (state == SET_COMPUTING || state == SET_READY) && cycle >= ready_from
                        && use_armed;

    assign step_now          = select_active ? 4'(select_step) : 4'd0;
    assign seed_select_valid = select_start || select_active;
    assign seed_select       = !seed_select_valid ? idle_select
                             : (LANES == 4) ? {step_now[3:2], step_now[0]} : step_now[2:0];
    assign seed_release      = release_q;

    // ------------------------------------------------------------------------
    // Seed reads
    // ------------------------------------------------------------------------
    seeds_t expected;
    int     reads = 0;

    function automatic void check_field(input int facet, input string name, input logic [31:0] actual,
                                        input logic [31:0] wanted);
        if (actual !== wanted) begin
            fail("seed", $sformatf("set %0d (baseline %0d, c0 %0d) facet %0d %s is %h, expected %h", head,
                                   sets[head].baseline, sets[head].c0, facet, name, actual, wanted));
        end
    endfunction

    // At L = 4 step s selects facet {s[3:2], s[0]}, the even half when s[1]
    // is low and the odd half when it is high
    task automatic check_read(input int step);
        int   facet;
        logic even;
        logic odd;
        facet = (LANES == 4) ? 2 * (step / 4) + step % 2 : step;
        even = (LANES == 4) ? ((step / 2) % 2 == 0) : 1'b1;
        odd = (LANES == 4) ? ((step / 2) % 2 == 1) : 1'b1;
        reads++;
        if (even) begin
            check_field(facet, "P0", seed_p0, expected.p0[facet]);
        end
        if (odd) begin
            check_field(facet, "P1", seed_p1, expected.p1[facet]);
        end
        if (even && sets[head].first) begin
            check_field(facet, "S2", seed_s2, expected.s2[facet]);
            check_field(facet, "U", 32'(seed_u), 32'(expected.u[facet]));
            check_field(facet, "V", 32'(seed_v), 32'(expected.v[facet]));
            check_field(facet, "dU", 32'(seed_du), 32'(expected.du[facet]));
            check_field(facet, "dV", 32'(seed_dv), 32'(expected.dv[facet]));
        end
    endtask

    // ------------------------------------------------------------------------
    // Latency
    // ------------------------------------------------------------------------
    int first_sets = 0;
    int first_min = 1 << 30;
    int first_max = -1;
    int later_sets = 0;
    int later_min = 1 << 30;
    int later_max = -1;
    int recomputed_sets = 0;
    int recomputed_min = 1 << 30;
    int recomputed_max = -1;
    int unused_sets = 0;

    // ------------------------------------------------------------------------
    // Monitor and control sequence
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        holding_t state_next;
        int       head_next;
        int       entry_set;
        int       latency;
        logic     discard;
        if (reset) begin
            state <= SET_FREE;
            head <= 0;
            ready_cycles <= 0;
            select_active <= 1'b0;
            select_step <= 0;
            release_q <= 1'b0;
            read_pending <= 1'b0;
        end
        else begin
            state_next = state;
            head_next = head;

            // Seed data of the previous cycle's select
            if (read_pending) begin
                check_read(read_step);
            end
            read_pending <= seed_select_valid;
            read_step <= int'(step_now);

            // Readiness
            if (state == SET_COMPUTING && cycle >= ready_from) begin
                if (seed_ready) begin
                    latency = refreshed ? int'(cycle - refresh_cycle) : int'(cycle - sets[head].start);
                    sets[head].ready = cycle;
                    if (refreshed) begin
                        recomputed_sets++;
                        recomputed_min = (latency < recomputed_min) ? latency : recomputed_min;
                        recomputed_max = (latency > recomputed_max) ? latency : recomputed_max;
                    end
                    else if (sets[head].first) begin
                        first_sets++;
                        first_min = (latency < first_min) ? latency : first_min;
                        first_max = (latency > first_max) ? latency : first_max;
                    end
                    else begin
                        later_sets++;
                        later_min = (latency < later_min) ? latency : later_min;
                        later_max = (latency > later_max) ? latency : later_max;
                    end
                    state_next = SET_READY;
                    ready_cycles <= 1;
                end
                else if (!computing) begin
                    fail("computing", $sformatf("computing low while set %0d is incomplete", head));
                end
            end
            else if (state == SET_READY && seed_ready) begin
                ready_cycles <= ready_cycles + 1;
            end

            // Protocol of seed_ready, seed_first and computing
            if (state == SET_FREE && seed_ready) begin
                fail("ready", "seed_ready high with no set held");
            end
            if (state == SET_READY && !seed_ready) begin
                fail("ready", $sformatf("seed_ready fell while set %0d waited for its writes", head));
            end
            if (seed_ready && (state == SET_READY || state == SET_WRITING) && seed_first !== sets[head].first) begin
                fail("first", $sformatf("seed_first %0d for set %0d (c0 %0d)", seed_first, head, sets[head].c0));
            end
            if (computing && state == SET_FREE) begin
                fail("computing", "computing high with no set held");
            end
            if (computing && state == SET_READY) begin
                fail("computing", $sformatf("computing high with set %0d ready", head));
            end

            // Writes and release
            discard = state == SET_READY && seed_ready && !sets[head].used && !hold_use && !release_q
                    && ready_cycles >= use_delay && scan_valid && scan_header;
            if (select_start) begin
                expected = expected_seeds(head);
                select_active <= PORT_WRITES > 1;
                select_step <= 1;
                state_next = SET_WRITING;
            end
            else if (select_active) begin
                if (select_step == PORT_WRITES - 1) begin
                    select_active <= 1'b0;
                end
                select_step <= select_step + 1;
            end
            if (discard) begin
                unused_sets++;
                state_next = SET_WRITING;
            end
            release_q <= (select_active && select_step == PORT_WRITES - 1) || discard;
            if (release_q) begin
                sets[head].released = cycle;
                state_next = SET_FREE;
                head_next = head + 1;
            end

            // Scan. A set starts in the first cycle that its entry waits at
            // the scan pointer with the buffer free and no pause in effect,
            // and it must be taken then.
            if (scan_valid) begin
                entry_set = entries[scan_pointer].set;
                if (entry_set >= 0 && state == SET_FREE && (!set_hold || scan_advance)) begin
                    if (set_hold) begin
                        fail("scan", $sformatf("set %0d started during a pause", entry_set));
                    end
                    if (sets[entry_set].start < 0) begin
                        sets[entry_set].start = cycle;
                    end
                    if (entry_set != head) begin
                        fail("scan", $sformatf("set %0d started while set %0d was next", entry_set, head));
                    end
                    if (scan_advance) begin
                        state_next = SET_COMPUTING;
                        ready_from <= cycle + 1;
                        ready_cycles <= 0;
                        refreshed <= 1'b0;
                        use_delay <= pick_use_delay(entry_set);
                        if (sets[entry_set].first) begin
                            baseline_version[sets[entry_set].baseline] = table_in_force;
                        end
                    end
                    else begin
                        fail("scan", $sformatf("set %0d waited at the scan pointer with the buffer free", entry_set));
                    end
                end
                else if (entry_set >= 0 && scan_advance) begin
                    fail("scan", $sformatf("scan passed the entry of set %0d while set %0d was held", entry_set, head));
                end
                else if (entry_set < 0 && !scan_advance) begin
                    fail("scan", $sformatf("data beat %0d held at the scan pointer", scan_pointer));
                end
            end

            // A refresh computes a held first set again from the table in force
            if (refresh && (state == SET_COMPUTING || state == SET_READY) && sets[head].first) begin
                state_next = SET_COMPUTING;
                ready_from <= cycle + REFRESH_HOLD;
                ready_cycles <= 0;
                refresh_cycle <= cycle;
                refreshed <= 1'b1;
                baseline_version[sets[head].baseline] = table_in_force;
            end

            state <= state_next;
            head <= head_next;
        end
    end

    // ------------------------------------------------------------------------
    // Pause points
    // ------------------------------------------------------------------------
    task automatic wait_cycles(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // The control unit raises refresh in the cycle after the pause ends
    task automatic resume();
        @(negedge clk);
        set_hold = 1'b0;
        @(negedge clk);
        refresh = 1'b1;
        @(negedge clk);
        refresh = 1'b0;
    endtask

    // Everything before the baseline is released and its header is held back
    task automatic wait_boundary(input int index);
        while (!(arrived == baselines[index].header_entry && scan_pointer == arrived && state == SET_FREE
                 && head == baselines[index].first_set)) begin
            @(negedge clk);
        end
    endtask

    task automatic wait_state(input int index, input holding_t wanted);
        while (!(head == baselines[index].first_set && state == wanted)) begin
            @(negedge clk);
        end
    endtask

    // The table changes only in a pause with no set computing, as the pause
    // and idle rules allow. A first set taken before the pause is held
    // through it by hold_use, as the control unit holds its channel 0.
    task automatic pause_point(input int index, input int next_limit);
        baseline_t baseline;
        baseline = baselines[index];
        case (baseline.pause)
            PAUSE_REWRITE: begin
                set_hold = 1'b1;
                arrival_limit = next_limit;
                wait_cycles($urandom_range(0, 30));
                table_in_force = baseline.version;
                wait_cycles($urandom_range(0, 5));
                resume();
            end
            PAUSE_REWRITE_HELD: begin
                hold_use = 1'b1;
                arrival_limit = next_limit;
                wait_state(index, SET_READY);
                wait_cycles($urandom_range(0, 20));
                set_hold = 1'b1;
                wait_cycles($urandom_range(0, 5));
                table_in_force = baseline.version;
                wait_cycles($urandom_range(0, 5));
                resume();
                wait_cycles($urandom_range(0, 10));
                hold_use = 1'b0;
            end
            PAUSE_REFRESH_COMPUTING: begin
                hold_use = 1'b1;
                arrival_limit = next_limit;
                wait_state(index, SET_COMPUTING);
                wait_cycles($urandom_range(0, 30));
                set_hold = 1'b1;
                wait_cycles($urandom_range(0, 10));
                resume();
                wait_cycles($urandom_range(0, 5));
                hold_use = 1'b0;
            end
            PAUSE_REFRESH_IDLE: begin
                set_hold = 1'b1;
                wait_cycles($urandom_range(0, 3));
                resume();
            end
            default: begin
            end
        endcase
        arrival_limit = next_limit;
    endtask

    // L = 4 is allowed to miss its budget, so only the shortfall is given
    function automatic string latency_line(input string kind, input int count, input int low, input int high);
        string line;
        line = $sformatf("L=%0d %s set latency min/max ", LANES, kind);
        line = {line, count > 0 ? $sformatf("%0d/%0d", low, high) : "-/-", $sformatf(" budget %0d", BUDGET)};
        if (!BUDGET_BINDS && high > BUDGET) begin
            line = {line, $sformatf(", %0d cycles short", high - BUDGET)};
        end
        return line;
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        int unsigned seed;
        int          points [$];
        int          next_limit;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        check_model();
        build_stimulus();
        for (int index = 0; index < baselines.size(); index++) begin
            if (baselines[index].pause != PAUSE_NONE) begin
                points.push_back(index);
            end
        end

        repeat (4) @(negedge clk);
        reset = 1'b0;

        fork
            begin
                arrival_limit = points.size() > 0 ? baselines[points[0]].header_entry : entries.size();
                wait_cycles($urandom_range(0, 30));
                resume();
                for (int point = 0; point < points.size(); point++) begin
                    next_limit = (point + 1 < points.size()) ? baselines[points[point + 1]].header_entry
                                                             : entries.size();
                    wait_boundary(points[point]);
                    pause_point(points[point], next_limit);
                end
                arrival_limit = entries.size();
                while (head < sets.size()) begin
                    @(negedge clk);
                end
                wait_cycles(20);
            end
            begin
                repeat (LIMIT_CYCLES) @(negedge clk);
                fail("watchdog", $sformatf("%0d of %0d sets released after %0d cycles", head, sets.size(),
                                           LIMIT_CYCLES));
            end
        join_any

        // Every set started, became ready and was released
        for (int index = 0; index < sets.size(); index++) begin
            if (sets[index].start < 0 || sets[index].ready < 0 || sets[index].released < 0) begin
                fail("end", $sformatf("set %0d (baseline %0d, c0 %0d) started %0d, ready %0d, released %0d",
                                      index, sets[index].baseline, sets[index].c0, sets[index].start,
                                      sets[index].ready, sets[index].released));
                break;
            end
        end
        if (computing || seed_ready) begin
            fail("end", "computing or seed_ready high after the last set");
        end

        $display("L=%0d: %0d sets (%0d first, %0d later, %0d unused, %0d recomputed), %0d baselines, %0d seed reads, %0d cycles",
                 LANES, sets.size(), first_sets, later_sets, unused_sets, recomputed_sets, baselines.size(), reads,
                 cycle);
        if (recomputed_sets > 0) begin
            $display("L=%0d recomputed set latency min/max %0d/%0d after the refresh", LANES, recomputed_min,
                     recomputed_max);
        end

        // Budgets, with margin at L = 1 and 2
        $display("%s", latency_line("first", first_sets, first_min, first_max));
        $display("%s", latency_line("later", later_sets, later_min, later_max));
        if (BUDGET_BINDS && first_max > BUDGET - MARGIN) begin
            fail("budget", $sformatf("first set latency %0d leaves less than %0d cycles of the budget of %0d",
                                     first_max, MARGIN, BUDGET));
        end
        if (BUDGET_BINDS && later_max > BUDGET - MARGIN) begin
            fail("budget", $sformatf("later set latency %0d leaves less than %0d cycles of the budget of %0d",
                                     later_max, MARGIN, BUDGET));
        end

        if (failures == 0) begin
            $display("UNIT PASS L=%0d", LANES);
        end
        else begin
            foreach (failures_of[kind]) begin
                $display("L=%0d: %0d failed checks of kind %s", LANES, failures_of[kind], kind);
            end
            $display("UNIT FAIL L=%0d %0d checks failed", LANES, failures);
        end
        $finish;
    end

endmodule
