// ============================================================================
// frg_ctrl.sv
// Slot schedule, channel issue, re-seeds, pause, drain and clear
// ============================================================================

module frg_ctrl #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   reset,

    output logic                   accept,
    input  logic                   beat_valid,
    input  logic                   beat_header,
    input  logic                   beat_last,
    input  logic [127:0]           beat_data,
    output logic                   beat_pop,
    input  logic                   scan_valid,
    input  logic                   scan_header,

    input  logic                   seed_ready,
    input  logic                   seed_first,
    input  logic                   geometry_computing,
    output logic [2:0]             seed_select,
    output logic                   seed_select_valid,
    output logic                   seed_release,
    output logic                   refresh,
    output logic                   set_hold,

    output logic                   rs_even,
    output logic                   rs_odd,
    output logic                   rs_first,
    output logic [2:0]             rs_facet,

    output logic [LANES-1:0]       visit_valid,
    output logic [LANES-1:0][2:0]  visit_facet,
    output logic [LANES-1:0]       visit_odd,
    output logic [LANES-1:0][15:0] visit_i,
    output logic [LANES-1:0][15:0] visit_q,
    input  logic [LANES-1:0]       lane_busy,

    output logic                   clear_en,
    output logic [7:0]             clear_addr,
    input  logic [7:0]             tile_busy,

    output logic                   drain_start,
    input  logic                   drain_active,

    input  logic                   pause,
    input  logic                   drain_request,
    input  logic                   clear_request,
    output logic                   drain_pending,
    output logic [31:0]            status,
    output logic                   write_allowed
);

    localparam int SLOT         = 8 / LANES;
    localparam int SLOT_BITS    = $clog2(SLOT);
    localparam int LEAD         = (LANES == 1) ? 5 : 1;
    localparam int VISIT_EDGE   = (LEAD - 1) % SLOT;
    localparam int STAGES       = 4 * (LANES - 1) / SLOT + 1;
    localparam int STEPS        = (LANES == 4) ? 16 : 8;
    localparam int STEP_BITS    = $clog2(STEPS);

    // ------------------------------------------------------------------------
    // Slot counter
    // ------------------------------------------------------------------------
    // The issue cycle is the one with count 0, decided in the cycle before.
    logic [SLOT_BITS-1:0] slot_count_q;
    logic [SLOT_BITS-1:0] phase_q;
    logic                 decide;
    logic                 visit_edge;

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_count_q <= '0;
            phase_q      <= SLOT_BITS'(SLOT - LEAD % SLOT);
        end else begin
            slot_count_q <= slot_count_q + 1'b1;
            phase_q      <= phase_q + 1'b1;
        end
    end

    assign decide     = slot_count_q == SLOT_BITS'(SLOT - 1);
    assign visit_edge = slot_count_q == SLOT_BITS'(VISIT_EDGE);

    // ------------------------------------------------------------------------
    // Issue decision
    // ------------------------------------------------------------------------
    logic [11:0] channel_q;
    logic        fresh_q;
    logic        started_q;
    logic        seed_busy;
    logic        start_blocked;
    logic        clearing_q;
    logic        drain_pending_q;
    logic        drain_start_q;
    logic        paused_q;
    logic [2:0]  refresh_q;

    logic [1:0]  position;
    logic        head_data;
    logic        head_header;
    logic        channel_zero;
    logic        seed_point;
    logic        seed_match;
    logic        discard_ready;
    logic        issue;
    logic        start_run;
    logic        beat_done;
    logic        header_take;
    logic        discard;

    assign position      = channel_q[1:0];
    assign head_data     = beat_valid & ~beat_header;
    assign head_header   = beat_valid & beat_header;
    assign channel_zero  = channel_q == 12'd0;
    assign seed_point    = channel_q[4:0] == 5'd0;
    assign seed_match    = seed_ready & ~seed_busy & (seed_first == channel_zero);
    assign discard_ready = seed_ready & seed_first & ~seed_busy;

    // A first set computed before a resume may rest on the old table, so a
    // new baseline waits until the refresh has reached the geometry unit.
    assign start_blocked = pause | paused_q | (|refresh_q) | drain_pending_q | drain_start_q | drain_active | clearing_q;

    assign issue     = decide & head_data & (~seed_point | seed_match) & (~channel_zero | ~start_blocked);
    assign start_run = issue & seed_point;
    assign beat_done = issue & (position == 2'd3);

    // A header closes the open baseline
    assign header_take = head_header;
    assign beat_pop    = beat_done | header_take;

    // A header directly after a header leaves the first set unused, and the
    // geometry scan then waits at the second header, out of this unit's view.
    // The set is released unwritten when nothing lies between the read and
    // scan pointers and the scan entry is that header.
    assign discard = fresh_q & discard_ready & ~beat_valid & scan_valid & scan_header;

    // ------------------------------------------------------------------------
    // Baseline tracking
    // ------------------------------------------------------------------------
    logic [23:0] baselines_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            channel_q   <= '0;
            fresh_q     <= 1'b0;
            started_q   <= 1'b0;
            baselines_q <= '0;
        end else begin
            if (issue) begin
                channel_q <= channel_q + 1'b1;
                if (channel_zero) begin
                    fresh_q     <= 1'b0;
                    started_q   <= 1'b1;
                    baselines_q <= baselines_q + 1'b1;
                end
                if (beat_done && beat_last) begin
                    started_q <= 1'b0;
                end
            end

            if (header_take) begin
                channel_q <= '0;
                fresh_q   <= 1'b1;
                started_q <= 1'b0;
            end

            if (discard) begin
                fresh_q <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Issued channel and visit delay line
    // ------------------------------------------------------------------------
    logic        issue_valid_q;
    logic        issue_odd_q;
    logic [31:0] issue_vis_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            issue_valid_q <= 1'b0;
        end else if (decide) begin
            issue_valid_q <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            issue_odd_q <= channel_q[0];
            issue_vis_q <= beat_data[32 * position +: 32];
        end
    end

    // Lane l runs 4 l cycles behind lane 0, a whole number of slots at L = 2
    // and 4, so one register per slot of delay carries the visit.
    logic [STAGES-1:0]       stage_valid_q;
    logic [STAGES-1:0]       stage_odd_q;
    logic [STAGES-1:0][31:0] stage_vis_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid_q <= '0;
        end else if (visit_edge) begin
            stage_valid_q[0] <= issue_valid_q;
            for (int stage = 1; stage < STAGES; stage++) begin
                stage_valid_q[stage] <= stage_valid_q[stage - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (visit_edge) begin
            stage_odd_q[0] <= issue_odd_q;
            stage_vis_q[0] <= issue_vis_q;
            for (int stage = 1; stage < STAGES; stage++) begin
                stage_odd_q[stage] <= stage_odd_q[stage - 1];
                stage_vis_q[stage] <= stage_vis_q[stage - 1];
            end
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_visit
        localparam int STAGE = 4 * lane / SLOT;

        assign visit_valid[lane] = stage_valid_q[STAGE];
        assign visit_facet[lane] = 3'(lane * SLOT) | 3'(phase_q);
        assign visit_odd[lane]   = stage_odd_q[STAGE];
        assign visit_i[lane]     = stage_vis_q[STAGE][15:0];
        assign visit_q[lane]     = stage_vis_q[STAGE][31:16];
    end

    // ------------------------------------------------------------------------
    // Re-seed writes
    // ------------------------------------------------------------------------
    // Step s of a run presents its facet in cycle I + s - 1 and writes it in
    // I + s. At L = 4 lane l writes facet 2 l + k in I + 4 l + k (even half)
    // and I + 4 l + k + 2 (odd half). Otherwise facet s is written whole in I + s.
    logic                 select_active_q;
    logic [STEP_BITS-1:0] select_step_q;
    logic                 run_first_q;
    logic                 rs_even_q;
    logic                 rs_first_q;
    logic [2:0]           rs_facet_q;
    logic                 release_q;
    logic [2:0]           step_facet;
    logic                 step_even;
    logic                 select_last;

    // Only at L = 4 do the two halves of a re-seed fall in different cycles,
    // so only there is the odd half's strobe a register of its own
    if (LANES == 4) begin : g_split
        logic rs_odd_q;

        assign step_facet = {select_step_q[3:2], select_step_q[0]};
        assign step_even  = ~select_step_q[1];

        always_ff @(posedge clk) begin
            if (reset) begin
                rs_odd_q <= 1'b0;
            end else begin
                rs_odd_q <= seed_select_valid & select_step_q[1];
            end
        end

        assign rs_odd = rs_odd_q;
    end else begin : g_whole
        assign step_facet = select_step_q;
        assign step_even  = 1'b1;
        assign rs_odd     = rs_even_q;
    end

    assign select_last       = select_step_q == STEP_BITS'(STEPS - 1);
    assign seed_select       = step_facet;
    assign seed_select_valid = start_run | select_active_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            select_active_q <= 1'b0;
            select_step_q   <= '0;
            run_first_q     <= 1'b0;
            rs_even_q       <= 1'b0;
            rs_first_q      <= 1'b0;
            rs_facet_q      <= '0;
            release_q       <= 1'b0;
        end else begin
            if (start_run) begin
                select_active_q <= 1'b1;
                select_step_q   <= STEP_BITS'(1);
                run_first_q     <= channel_zero;
            end else if (select_active_q) begin
                select_step_q <= select_step_q + 1'b1;
                if (select_last) begin
                    select_active_q <= 1'b0;
                end
            end

            rs_even_q  <= seed_select_valid & step_even;
            rs_first_q <= start_run ? channel_zero : (select_active_q & run_first_q);
            rs_facet_q <= step_facet;
            release_q  <= (select_active_q & select_last) | discard;
        end
    end

    assign rs_even      = rs_even_q;
    assign rs_first     = rs_first_q;
    assign rs_facet     = rs_facet_q;
    assign seed_release = release_q;

    // A release frees the buffer at the end of its cycle, and seed_ready
    // still shows the old set until then.
    assign seed_busy = select_active_q | release_q;

    // ------------------------------------------------------------------------
    // Pause and refresh
    // ------------------------------------------------------------------------
    logic paused;

    assign paused = pause & ~started_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            paused_q  <= 1'b1;
            refresh_q <= '0;
        end else begin
            paused_q  <= paused;
            refresh_q <= {refresh_q[1:0], paused_q & ~paused};
        end
    end

    assign refresh  = refresh_q[0];
    assign set_hold = paused;

    // ------------------------------------------------------------------------
    // Clear after reset or on request
    // ------------------------------------------------------------------------
    // The request sets the flag through its next state alone. The address
    // must keep loading on reset or the flag only, or it would step to 1
    // before word 0 is written.
    logic [7:0] clear_addr_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            clearing_q   <= 1'b1;
            clear_addr_q <= '0;
        end else begin
            if (clearing_q) begin
                clear_addr_q <= clear_addr_q + 1'b1;
                if (clear_addr_q == 8'hff) begin
                    clearing_q <= 1'b0;
                end
            end

            if (clear_request) begin
                clearing_q <= 1'b1;
            end
        end
    end

    assign clear_en   = clearing_q;
    assign clear_addr = clear_addr_q;

    // ------------------------------------------------------------------------
    // Drain
    // ------------------------------------------------------------------------
    logic lanes_empty;
    logic tiles_empty;
    logic drain_ready;

    assign lanes_empty = ~issue_valid_q & ~(|stage_valid_q) & ~(|lane_busy);
    assign tiles_empty = ~(|tile_busy);
    assign drain_ready = drain_pending_q & ~started_q & lanes_empty & tiles_empty & ~clearing_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            drain_pending_q <= 1'b0;
            drain_start_q   <= 1'b0;
        end else begin
            drain_start_q <= drain_ready;
            if (drain_ready) begin
                drain_pending_q <= 1'b0;
            end else if (drain_request && !drain_start_q && !drain_active) begin
                drain_pending_q <= 1'b1;
            end
        end
    end

    assign drain_start   = drain_start_q;
    assign drain_pending = drain_pending_q | drain_start_q | drain_active;
    assign accept        = ~clearing_q & ~drain_start_q & ~drain_active;

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    logic busy;
    logic idle;

    assign busy          = clearing_q | drain_pending;
    assign idle          = ~started_q & lanes_empty & tiles_empty & ~geometry_computing & ~busy;
    assign write_allowed = paused & idle;
    assign status        = {baselines_q, 5'd0, paused, idle, busy};

endmodule
