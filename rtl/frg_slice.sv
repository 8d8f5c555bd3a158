// ============================================================================
// frg_slice.sv
// Facet phase rotator and regridder slice
// ============================================================================

module frg_slice #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    input  logic [127:0] s_axis_vis_tdata,
    input  logic         s_axis_vis_tuser,
    input  logic         s_axis_vis_tlast,
    input  logic         s_axis_vis_tvalid,
    output logic         s_axis_vis_tready,

    output logic [127:0] m_axis_tile_tdata,
    output logic         m_axis_tile_tlast,
    output logic         m_axis_tile_tvalid,
    input  logic         m_axis_tile_tready,

    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Compute reset
    // ------------------------------------------------------------------------
    logic reset_n_sync;
    logic reset;

    frg_sync u_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (reset_n_sync)
    );

    assign reset = ~reset_n_sync;

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------
    logic         accept;
    logic         vis_tready;
    logic         tile_tvalid;
    logic         apb_ready;

    logic         scan_valid;
    logic         scan_header;
    logic [127:0] scan_data;
    logic         scan_advance;

    logic         beat_valid;
    logic         beat_header;
    logic         beat_last;
    logic [127:0] beat_data;
    logic         beat_pop;

    logic [2:0]   table_facet;
    logic [1:0]   table_row;
    logic [71:0]  table_coef;
    logic [23:0]  table_origin;
    logic [23:0]  ratio;
    logic [7:0]   facet_enable;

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
    logic         refresh;
    logic         set_hold;
    logic         geometry_computing;

    logic         rs_even;
    logic         rs_odd;
    logic         rs_first;
    logic [2:0]   rs_facet;

    logic [LANES-1:0]        visit_valid;
    logic [LANES-1:0][2:0]   visit_facet;
    logic [LANES-1:0]        visit_odd;
    logic [LANES-1:0][15:0]  visit_i;
    logic [LANES-1:0][15:0]  visit_q;
    logic [LANES-1:0]        lane_busy;

    logic [LANES-1:0][2:0]   pr_facet;
    logic [LANES-1:0]        pr_odd;
    logic [LANES-1:0][31:0]  pr_phasor;
    logic [LANES-1:0][31:0]  pr_step;
    logic [LANES-1:0][2:0]   cr_facet;
    logic [LANES-1:0][23:0]  cr_u;
    logic [LANES-1:0][23:0]  cr_v;
    logic [LANES-1:0][23:0]  cr_du;
    logic [LANES-1:0][23:0]  cr_dv;
    logic [LANES-1:0]        pw_en;
    logic [LANES-1:0][2:0]   pw_facet;
    logic [LANES-1:0]        pw_odd;
    logic [LANES-1:0][31:0]  pw_data;
    logic [LANES-1:0]        cw_en;
    logic [LANES-1:0][2:0]   cw_facet;
    logic [LANES-1:0][23:0]  cw_u;
    logic [LANES-1:0][23:0]  cw_v;

    logic [LANES-1:0]        upd_valid;
    logic [LANES-1:0][2:0]   upd_facet;
    logic [LANES-1:0][7:0]   upd_addr;
    logic [LANES-1:0][17:0]  upd_i;
    logic [LANES-1:0][17:0]  upd_q;
    logic [LANES-1:0]        drop_valid;
    logic [LANES-1:0][2:0]   drop_facet;

    logic         clear_en;
    logic [7:0]   clear_addr;
    logic [7:0]   tile_busy;
    logic [7:0]   sat_event;
    logic [7:0][63:0] tile_data;

    logic         drain_start;
    logic         drain_active;
    logic [7:0]   drain_read;
    logic [7:0]   drain_write;
    logic [7:0]   drain_addr;

    logic         pause;
    logic         drain_request;
    logic         clear_request;
    logic         drain_pending;
    logic [31:0]  status;
    logic         write_allowed;

    logic         req;
    logic [11:0]  req_addr;
    logic [31:0]  req_wdata;
    logic         req_write;
    logic         ack;
    logic [31:0]  ack_rdata;
    logic         ack_error;

    // ------------------------------------------------------------------------
    // Input
    // ------------------------------------------------------------------------
    frg_vis_in #(
        .LANES (LANES)
    ) u_vis_in (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .accept            (accept),
        .s_axis_vis_tdata  (s_axis_vis_tdata),
        .s_axis_vis_tuser  (s_axis_vis_tuser),
        .s_axis_vis_tlast  (s_axis_vis_tlast),
        .s_axis_vis_tvalid (s_axis_vis_tvalid),
        .s_axis_vis_tready (vis_tready),
        .scan_valid        (scan_valid),
        .scan_header       (scan_header),
        .scan_data         (scan_data),
        .scan_advance      (scan_advance),
        .beat_valid        (beat_valid),
        .beat_header       (beat_header),
        .beat_last         (beat_last),
        .beat_data         (beat_data),
        .beat_pop          (beat_pop)
    );

    // ------------------------------------------------------------------------
    // Geometry
    // ------------------------------------------------------------------------
    frg_geometry #(
        .LANES (LANES)
    ) u_geometry (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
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
        .computing         (geometry_computing)
    );

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    frg_ctrl #(
        .LANES (LANES)
    ) u_ctrl (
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
        .set_hold           (set_hold),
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
        .drain_active       (drain_active),
        .pause              (pause),
        .drain_request      (drain_request),
        .clear_request      (clear_request),
        .drain_pending      (drain_pending),
        .status             (status),
        .write_allowed      (write_allowed)
    );

    // ------------------------------------------------------------------------
    // State file
    // ------------------------------------------------------------------------
    frg_state_file #(
        .LANES (LANES)
    ) u_state_file (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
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

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        frg_lane #(
            .LANES (LANES),
            .LANE  (l)
        ) u_lane (
            .clk          (clk),
            .reset        (reset),
            .scan_en      (scan_en),
            .visit_valid  (visit_valid[l]),
            .visit_facet  (visit_facet[l]),
            .visit_odd    (visit_odd[l]),
            .visit_i      (visit_i[l]),
            .visit_q      (visit_q[l]),
            .facet_enable (facet_enable),
            .pr_facet     (pr_facet[l]),
            .pr_odd       (pr_odd[l]),
            .cr_facet     (cr_facet[l]),
            .pr_phasor    (pr_phasor[l]),
            .pr_step      (pr_step[l]),
            .cr_u         (cr_u[l]),
            .cr_v         (cr_v[l]),
            .cr_du        (cr_du[l]),
            .cr_dv        (cr_dv[l]),
            .pw_en        (pw_en[l]),
            .pw_facet     (pw_facet[l]),
            .pw_odd       (pw_odd[l]),
            .pw_data      (pw_data[l]),
            .cw_en        (cw_en[l]),
            .cw_facet     (cw_facet[l]),
            .cw_u         (cw_u[l]),
            .cw_v         (cw_v[l]),
            .upd_valid    (upd_valid[l]),
            .upd_facet    (upd_facet[l]),
            .upd_addr     (upd_addr[l]),
            .upd_i        (upd_i[l]),
            .upd_q        (upd_q[l]),
            .drop_valid   (drop_valid[l]),
            .drop_facet   (drop_facet[l]),
            .busy         (lane_busy[l])
        );
    end

    // ------------------------------------------------------------------------
    // Tiles
    // ------------------------------------------------------------------------
    localparam int SLOT = 8 / LANES;

    for (genvar t = 0; t < 8; t++) begin : g_tile
        localparam int OWNER = t / SLOT;

        logic tile_update;

        // Facet t belongs to one lane, so only that lane's bus is decoded
        assign tile_update = upd_valid[OWNER] && (upd_facet[OWNER] == 3'(t));

        frg_tile #(
            .LANES (LANES)
        ) u_tile (
            .clk         (clk),
            .reset       (reset),
            .scan_en     (scan_en),
            .upd_valid   (tile_update),
            .upd_addr    (upd_addr[OWNER]),
            .upd_i       (upd_i[OWNER]),
            .upd_q       (upd_q[OWNER]),
            .clear_en    (clear_en),
            .clear_addr  (clear_addr),
            .drain_read  (drain_read[t]),
            .drain_write (drain_write[t]),
            .drain_addr  (drain_addr),
            .read_data   (tile_data[t]),
            .sat_event   (sat_event[t]),
            .busy        (tile_busy[t])
        );
    end

    // ------------------------------------------------------------------------
    // Drain
    // ------------------------------------------------------------------------
    frg_drain u_drain (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .start              (drain_start),
        .active             (drain_active),
        .drain_read         (drain_read),
        .drain_write        (drain_write),
        .drain_addr         (drain_addr),
        .tile_data          (tile_data),
        .m_axis_tile_tdata  (m_axis_tile_tdata),
        .m_axis_tile_tlast  (m_axis_tile_tlast),
        .m_axis_tile_tvalid (tile_tvalid),
        .m_axis_tile_tready (m_axis_tile_tready)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    frg_apb u_apb (
        .pclk        (pclk),
        .presetn     (presetn),
        .rst_n       (rst_n),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_ready),
        .apb_pslverr (apb_pslverr),
        .req         (req),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .req_write   (req_write),
        .ack         (ack),
        .ack_rdata   (ack_rdata),
        .ack_error   (ack_error)
    );

    frg_facet_table #(
        .LANES (LANES)
    ) u_facet_table (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .req           (req),
        .req_addr      (req_addr),
        .req_wdata     (req_wdata),
        .req_write     (req_write),
        .ack           (ack),
        .ack_rdata     (ack_rdata),
        .ack_error     (ack_error),
        .pause         (pause),
        .drain_request (drain_request),
        .clear_request (clear_request),
        .drain_pending (drain_pending),
        .status        (status),
        .write_allowed (write_allowed),
        .table_facet   (table_facet),
        .table_row     (table_row),
        .table_coef    (table_coef),
        .table_origin  (table_origin),
        .ratio         (ratio),
        .facet_enable  (facet_enable),
        .drop_valid    (drop_valid),
        .drop_facet    (drop_facet),
        .sat_event     (sat_event)
    );

    // ------------------------------------------------------------------------
    // Handshakes in reset
    // ------------------------------------------------------------------------
    // The synchronized resets reach the units two edges after their ports, so
    // the handshakes are gated with the ports to fall at once.
    assign s_axis_vis_tready  = vis_tready & rst_n;
    assign m_axis_tile_tvalid = tile_tvalid & rst_n;
    assign apb_pready         = apb_ready & presetn;

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------
    // Chains are stitched after placement; the RTL only declares the ports
    assign scan_out = '0;

endmodule
