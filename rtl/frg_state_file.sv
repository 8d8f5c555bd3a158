// ============================================================================
// frg_state_file.sv
// Per-facet phasors, step phasor and grid coordinates
// ============================================================================

module frg_state_file #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   scan_en,
    input  logic                   reset,

    input  logic [LANES-1:0][2:0]  pr_facet,
    input  logic [LANES-1:0]       pr_odd,
    output logic [LANES-1:0][31:0] pr_phasor,
    output logic [LANES-1:0][31:0] pr_step,

    input  logic [LANES-1:0][2:0]  cr_facet,
    output logic [LANES-1:0][23:0] cr_u,
    output logic [LANES-1:0][23:0] cr_v,
    output logic [LANES-1:0][23:0] cr_du,
    output logic [LANES-1:0][23:0] cr_dv,

    input  logic [LANES-1:0]       pw_en,
    input  logic [LANES-1:0][2:0]  pw_facet,
    input  logic [LANES-1:0]       pw_odd,
    input  logic [LANES-1:0][31:0] pw_data,

    input  logic [LANES-1:0]       cw_en,
    input  logic [LANES-1:0][2:0]  cw_facet,
    input  logic [LANES-1:0][23:0] cw_u,
    input  logic [LANES-1:0][23:0] cw_v,

    input  logic                   rs_even,
    input  logic                   rs_odd,
    input  logic                   rs_first,
    input  logic [2:0]             rs_facet,
    input  logic [31:0]            rs_p0,
    input  logic [31:0]            rs_p1,
    input  logic [31:0]            rs_s2,
    input  logic [23:0]            rs_u,
    input  logic [23:0]            rs_v,
    input  logic [23:0]            rs_du,
    input  logic [23:0]            rs_dv
);

    localparam int SLOT       = 8 / LANES;
    localparam int LOCAL_BITS = $clog2(SLOT);

    logic [7:0][31:0] phasor_even;
    logic [7:0][31:0] phasor_odd;
    logic [7:0][31:0] step;
    logic [7:0][23:0] coord_u;
    logic [7:0][23:0] coord_v;
    logic [7:0][23:0] delta_u;
    logic [7:0][23:0] delta_v;

    // ------------------------------------------------------------------------
    // Facet entries
    // ------------------------------------------------------------------------
    for (genvar facet = 0; facet < 8; facet++) begin : g_facet
        localparam int OWNER = facet / SLOT;

        logic        seed_hit;
        logic        seed_even;
        logic        seed_odd;
        logic        seed_whole;
        logic        lane_phasor;
        logic        lane_coord;
        logic        write_any;
        logic        entry_clk;
        logic        whole_clk;

        logic [31:0] p0_q;
        logic [31:0] p1_q;
        logic [31:0] s2_q;
        logic [23:0] u_q;
        logic [23:0] v_q;
        logic [23:0] du_q;
        logic [23:0] dv_q;

        // Write decode
        assign seed_hit    = rs_facet == 3'(facet);
        assign seed_even   = rs_even & seed_hit;
        assign seed_odd    = rs_odd & seed_hit;
        assign seed_whole  = seed_even & rs_first;
        assign lane_phasor = pw_en[OWNER] & (pw_facet[OWNER] == 3'(facet));
        assign lane_coord  = cw_en[OWNER] & (cw_facet[OWNER] == 3'(facet));
        assign write_any   = seed_even | seed_odd | lane_phasor | lane_coord;

        frg_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_any),
            .test_enable (scan_en),
            .force_on    (reset),
            .gated_clk   (entry_clk)
        );

        // The step and increments change only with a whole-entry re-seed, so
        // they have a gate of their own and no hold multiplexer
        frg_clock_gate u_whole_gate (
            .clk         (clk),
            .enable      (seed_whole),
            .test_enable (scan_en),
            .force_on    (reset),
            .gated_clk   (whole_clk)
        );

        // The re-seed replaces the lane write-back of the same cycle, so it
        // takes priority field by field. A later set leaves U and V to the lane.
        always_ff @(posedge entry_clk) begin
            if (seed_even) begin
                p0_q <= rs_p0;
            end else if (lane_phasor && !pw_odd[OWNER]) begin
                p0_q <= pw_data[OWNER];
            end

            if (seed_odd) begin
                p1_q <= rs_p1;
            end else if (lane_phasor && pw_odd[OWNER]) begin
                p1_q <= pw_data[OWNER];
            end

            if (seed_whole) begin
                u_q <= rs_u;
                v_q <= rs_v;
            end else if (lane_coord) begin
                u_q <= cw_u[OWNER];
                v_q <= cw_v[OWNER];
            end
        end

        always_ff @(posedge whole_clk) begin
            s2_q <= rs_s2;
            du_q <= rs_du;
            dv_q <= rs_dv;
        end

        assign phasor_even[facet] = p0_q;
        assign phasor_odd[facet]  = p1_q;
        assign step[facet]        = s2_q;
        assign coord_u[facet]     = u_q;
        assign coord_v[facet]     = v_q;
        assign delta_u[facet]     = du_q;
        assign delta_v[facet]     = dv_q;
    end

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------
    // Each lane addresses only its own facets, so its read muxes select among
    // SLOT entries on the low facet bits alone.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_read
        localparam int BASE = lane * SLOT;

        logic [SLOT-1:0][31:0]  own_even;
        logic [SLOT-1:0][31:0]  own_odd;
        logic [SLOT-1:0][31:0]  own_step;
        logic [SLOT-1:0][23:0]  own_u;
        logic [SLOT-1:0][23:0]  own_v;
        logic [SLOT-1:0][23:0]  own_du;
        logic [SLOT-1:0][23:0]  own_dv;
        logic [LOCAL_BITS-1:0]  phasor_index;
        logic [LOCAL_BITS-1:0]  coord_index;

        assign own_even = phasor_even[BASE +: SLOT];
        assign own_odd  = phasor_odd[BASE +: SLOT];
        assign own_step = step[BASE +: SLOT];
        assign own_u    = coord_u[BASE +: SLOT];
        assign own_v    = coord_v[BASE +: SLOT];
        assign own_du   = delta_u[BASE +: SLOT];
        assign own_dv   = delta_v[BASE +: SLOT];

        assign phasor_index = pr_facet[lane][LOCAL_BITS-1:0];
        assign coord_index  = cr_facet[lane][LOCAL_BITS-1:0];

        assign pr_phasor[lane] = pr_odd[lane] ? own_odd[phasor_index] : own_even[phasor_index];
        assign pr_step[lane]   = own_step[phasor_index];
        assign cr_u[lane]      = own_u[coord_index];
        assign cr_v[lane]      = own_v[coord_index];
        assign cr_du[lane]     = own_du[coord_index];
        assign cr_dv[lane]     = own_dv[coord_index];

        if (LOCAL_BITS < 3) begin : g_unused
            logic unused_lane_bits;

            assign unused_lane_bits = ^{pr_facet[lane][2:LOCAL_BITS], cr_facet[lane][2:LOCAL_BITS]};
        end
    end

endmodule
