// ============================================================================
// frg_geometry.sv
// Facet rotation, channel scaling and seed buffer
// ============================================================================

module frg_geometry #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         scan_valid,
    input  logic         scan_header,
    input  logic [127:0] scan_data,
    output logic         scan_advance,

    output logic [2:0]   table_facet,
    output logic [1:0]   table_row,
    input  logic [71:0]  table_coef,
    input  logic [23:0]  table_origin,
    input  logic [23:0]  ratio,

    output logic         seed_ready,
    output logic         seed_first,
    input  logic [2:0]   seed_select,
    input  logic         seed_select_valid,
    output logic [31:0]  seed_p0,
    output logic [31:0]  seed_p1,
    output logic [31:0]  seed_s2,
    output logic [23:0]  seed_u,
    output logic [23:0]  seed_v,
    output logic [23:0]  seed_du,
    output logic [23:0]  seed_dv,
    input  logic         seed_release,
    input  logic         refresh,
    input  logic         set_hold,

    output logic         computing
);

    localparam int FACETS = 8;

    localparam logic [1:0] ROW_U     = 2'd0;
    localparam logic [1:0] ROW_V     = 2'd1;
    localparam logic [1:0] ROW_PHASE = 2'd2;

    localparam logic [1:0] KIND_P0 = 2'd0;
    localparam logic [1:0] KIND_P1 = 2'd1;
    localparam logic [1:0] KIND_S2 = 2'd2;

    // Every lane count is served by the same unit
    localparam int unused_lanes = LANES;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    logic gate_enable;
    logic gated_clk;

    frg_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .force_on    (reset),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Look-ahead scan
    // ------------------------------------------------------------------------
    logic       busy_q;
    logic [9:0] data_beat_q;
    logic       reseed_point;
    logic       starts_set;
    logic       set_start;
    logic       header_start;

    // A data beat whose first channel, 4 x data_beat_q, is a non-zero
    // multiple of 32
    assign reseed_point = ~scan_header & (data_beat_q[2:0] == 3'd0) & (data_beat_q[9:3] != 7'd0);
    assign starts_set   = scan_header | reseed_point;
    assign set_start    = scan_valid & starts_set & ~busy_q & ~set_hold;
    assign header_start = set_start & scan_header;

    // The pointer waits at an entry that starts a set until the buffer is
    // free. No set starts during a pause, so that a header arriving while
    // the table is rewritten cannot make the slice busy and fail a write.
    assign scan_advance = scan_valid & (~starts_set | (~busy_q & ~set_hold));

    always_ff @(posedge clk) begin
        if (reset) begin
            data_beat_q <= '0;
        end else if (scan_advance) begin
            if (scan_header) begin
                data_beat_q <= '0;
            end else begin
                data_beat_q <= data_beat_q + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Set state
    // ------------------------------------------------------------------------
    logic computing_q;
    logic ready_q;
    logic first_q;
    logic restart;
    logic set_done;

    // A release in the same cycle discards the set, so it is not recomputed
    assign restart = refresh & busy_q & first_q & ~seed_release;

    always_ff @(posedge clk) begin
        if (reset) begin
            busy_q      <= 1'b0;
            computing_q <= 1'b0;
            ready_q     <= 1'b0;
            first_q     <= 1'b0;
        end else if (set_start) begin
            busy_q      <= 1'b1;
            computing_q <= 1'b1;
            first_q     <= scan_header;
        end else if (seed_release) begin
            busy_q  <= 1'b0;
            ready_q <= 1'b0;
        end else if (restart) begin
            computing_q <= 1'b1;
            ready_q     <= 1'b0;
        end else if (set_done) begin
            computing_q <= 1'b0;
            ready_q     <= 1'b1;
        end
    end

    assign seed_ready = ready_q;
    assign seed_first = first_q;
    assign computing  = computing_q;

    assign gate_enable = computing_q | header_start | seed_select_valid;

    // ------------------------------------------------------------------------
    // Matrix row sequence
    // ------------------------------------------------------------------------
    // Each row is presented for two cycles, for the low and then the high
    // halves of u, v and w. The phase row comes first, so that a facet's phi0
    // and dphi are ready for its angles while U and V are still in progress.
    logic       matrix_active_q;
    logic [2:0] matrix_facet_q;
    logic [1:0] matrix_row_q;
    logic       matrix_high_q;
    logic [1:0] next_row;

    always_comb begin
        case (matrix_row_q)
            ROW_PHASE: next_row = ROW_U;
            ROW_U:     next_row = ROW_V;
            default:   next_row = ROW_PHASE;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            matrix_active_q <= 1'b0;
            matrix_facet_q  <= '0;
            matrix_row_q    <= ROW_PHASE;
            matrix_high_q   <= 1'b0;
        end else if (header_start || restart) begin
            matrix_active_q <= 1'b1;
            matrix_facet_q  <= '0;
            matrix_row_q    <= ROW_PHASE;
            matrix_high_q   <= 1'b0;
        end else if (matrix_active_q) begin
            matrix_high_q <= ~matrix_high_q;
            if (matrix_high_q) begin
                matrix_row_q <= next_row;
                if (matrix_row_q == ROW_V) begin
                    matrix_facet_q <= matrix_facet_q + 1'b1;
                    if (matrix_facet_q == 3'(FACETS - 1)) begin
                        matrix_active_q <= 1'b0;
                    end
                end
            end
        end
    end

    assign table_facet = matrix_facet_q;
    assign table_row   = matrix_row_q;

    // ------------------------------------------------------------------------
    // Matrix pipeline control
    // ------------------------------------------------------------------------
    // Position k holds the half row presented k cycles earlier. Position 1
    // multiplies, 2 sums, 3 holds the dot product of a finished row, 5
    // multiplies by the ratio and 6 holds the ratio product.
    localparam int DEPTH = 6;

    logic [DEPTH:1]      pipe_valid_q;
    logic [DEPTH:1]      pipe_high_q;
    logic [DEPTH:1][2:0] pipe_facet_q;
    logic [DEPTH:1][1:0] pipe_row_q;
    logic                row_done;
    logic                ratio_done;

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            pipe_valid_q <= '0;
        end else begin
            pipe_valid_q <= {pipe_valid_q[DEPTH-1:1], matrix_active_q};
        end
    end

    always_ff @(posedge gated_clk) begin
        pipe_high_q  <= {pipe_high_q[DEPTH-1:1], matrix_high_q};
        pipe_facet_q <= {pipe_facet_q[DEPTH-1:1], matrix_facet_q};
        pipe_row_q   <= {pipe_row_q[DEPTH-1:1], matrix_row_q};
    end

    assign row_done   = pipe_valid_q[3] & pipe_high_q[3];
    assign ratio_done = pipe_valid_q[6] & pipe_high_q[6];

    // ------------------------------------------------------------------------
    // Word clock gates
    // ------------------------------------------------------------------------
    // Words that load on a condition have clock gates of their own inside
    // the unit's, so that their loads need no hold multiplexer.
    localparam int WORD_HEADER     = 0;
    localparam int WORD_ORIGIN     = 1;
    localparam int WORD_SCALED     = 2;
    localparam int WORD_RATIO_HIGH = 3;
    localparam int WORD_RATIO_LOW  = 4;
    localparam int WORD_SEED       = 5;
    localparam int WORDS           = 6;

    logic [WORDS-1:0] word_load;
    logic [WORDS-1:0] word_clk;

    assign word_load[WORD_HEADER]     = header_start;
    assign word_load[WORD_ORIGIN]     = matrix_row_q == ROW_V;
    assign word_load[WORD_SCALED]     = pipe_high_q[3];
    assign word_load[WORD_RATIO_HIGH] = pipe_high_q[5];
    assign word_load[WORD_RATIO_LOW]  = ~pipe_high_q[5];
    assign word_load[WORD_SEED]       = seed_select_valid;

    for (genvar word = 0; word < WORDS; word++) begin : g_word
        frg_clock_gate u_gate (
            .clk         (clk),
            .enable      (gate_enable & word_load[word]),
            .test_enable (scan_en),
            .force_on    (reset),
            .gated_clk   (word_clk[word])
        );
    end

    // ------------------------------------------------------------------------
    // Header and table row
    // ------------------------------------------------------------------------
    logic signed [23:0] header_q [3];
    logic signed [23:0] coef_q   [3];
    logic [23:0]        origin_q;

    always_ff @(posedge word_clk[WORD_HEADER]) begin
        for (int k = 0; k < 3; k++) begin
            header_q[k] <= scan_data[24*k +: 24];
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int k = 0; k < 3; k++) begin
            coef_q[k] <= table_coef[24*k +: 24];
        end
    end

    // The V row is the facet's last, and its origin stays until both
    // coordinate rows have subtracted it
    always_ff @(posedge word_clk[WORD_ORIGIN]) begin
        origin_q <= table_origin;
    end

    // ------------------------------------------------------------------------
    // Dot product
    // ------------------------------------------------------------------------
    // Each coefficient multiplies the unsigned low half of its header value
    // in the first cycle and the signed high half in the second. The
    // products are packed, so that their flops are named by flat bit index
    // as the register-transfer comparison names them in the RTL.
    logic [2:0][12:0]   operand;
    logic [2:0][35:0]   product;
    logic [2:0][35:0]   product_q;
    logic signed [49:0] row_sum;
    logic signed [49:0] row_sum_q;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            operand[k] = pipe_high_q[1] ? {header_q[k][23], header_q[k][23:12]} : {1'b0, header_q[k][11:0]};
            product[k] = 36'(coef_q[k]) * 36'($signed(operand[k]));
        end
    end

    always_ff @(posedge gated_clk) begin
        product_q <= product;
    end

    // The high products are added 12 bits up to the sum of the low ones
    always_comb begin
        row_sum = pipe_high_q[2] ? row_sum_q : '0;
        for (int k = 0; k < 3; k++) begin
            row_sum = row_sum + (pipe_high_q[2] ? 50'($signed(product_q[k])) <<< 12 : 50'($signed(product_q[k])));
        end
    end

    always_ff @(posedge gated_clk) begin
        row_sum_q <= row_sum;
    end

    // ------------------------------------------------------------------------
    // Coordinates and ratio products
    // ------------------------------------------------------------------------
    logic signed [39:0] scaled;
    logic signed [39:0] scaled_q;
    logic [11:0]        origin_part;
    logic [23:0]        coordinate;
    logic [11:0]        ratio_half;
    logic signed [52:0] ratio_product;
    logic signed [39:0] ratio_low_q;
    logic signed [43:0] ratio_high_q;
    logic [43:0]        ratio_sum;

    // A_u and A_v are the dot product >>> 11, A_p its low 40 bits
    assign scaled = (pipe_row_q[3] == ROW_PHASE) ? row_sum_q[39:0] : 40'($signed(row_sum_q[49:11]));

    assign origin_part = (pipe_row_q[3] == ROW_U) ? origin_q[11:0] : origin_q[23:12];
    assign coordinate  = {scaled[23:12] - origin_part, scaled[11:0]};

    always_ff @(posedge word_clk[WORD_SCALED]) begin
        scaled_q <= scaled;
    end

    // A x r is taken as A x r[11:0] and then A x r[23:12]
    assign ratio_half    = pipe_high_q[5] ? ratio[23:12] : ratio[11:0];
    assign ratio_product = 53'(scaled_q) * 53'($signed({1'b0, ratio_half}));

    always_ff @(posedge word_clk[WORD_RATIO_HIGH]) begin
        ratio_high_q <= ratio_product[43:0];
    end

    always_ff @(posedge word_clk[WORD_RATIO_LOW]) begin
        ratio_low_q <= ratio_product[51:12];
    end

    // Bits 55:12 of A x r. Bits 55:32 give dU and dV, bits 54:23 give dphi,
    // and the bits below only carry.
    assign ratio_sum = ratio_high_q + 44'(ratio_low_q);

    // ------------------------------------------------------------------------
    // Angle sequence
    // ------------------------------------------------------------------------
    // Angles enter the CORDIC on alternate cycles, since each angle's second
    // pass takes the cycle in between.
    logic       angle_active_q;
    logic       angle_hold_q;
    logic [2:0] angle_facet_q;
    logic [1:0] angle_kind_q;
    logic       angle_issue;
    logic [1:0] last_kind;
    logic       angle_trigger;

    // A first set issues P0, P1 and S2 angles per facet, a later set P0 and P1
    assign last_kind = first_q ? KIND_S2 : KIND_P1;

    // Facet 0's dphi is written in the cycle before its P1 angle is issued,
    // and each later facet's dphi and angles follow six cycles apart
    assign angle_trigger = pipe_valid_q[4] & pipe_high_q[4] & (pipe_row_q[4] == ROW_PHASE) & (pipe_facet_q[4] == 3'd0);

    assign angle_issue = angle_active_q & ~angle_hold_q;

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            angle_active_q <= 1'b0;
            angle_hold_q   <= 1'b0;
            angle_facet_q  <= '0;
            angle_kind_q   <= KIND_P0;
        end else if ((set_start && !scan_header) || angle_trigger) begin
            angle_active_q <= 1'b1;
            angle_hold_q   <= 1'b0;
            angle_facet_q  <= '0;
            angle_kind_q   <= KIND_P0;
        end else begin
            angle_hold_q <= angle_issue;
            if (angle_issue) begin
                if (angle_kind_q == last_kind) begin
                    angle_kind_q  <= KIND_P0;
                    angle_facet_q <= angle_facet_q + 1'b1;
                    if (angle_facet_q == 3'(FACETS - 1)) begin
                        angle_active_q <= 1'b0;
                    end
                end else begin
                    angle_kind_q <= angle_kind_q + 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Phase and step per facet
    // ------------------------------------------------------------------------
    // phase_q starts at phi0 and gains 32 dphi with each later set, so it
    // always holds the phase of the last re-seed point c0.
    // Packed, because each facet's word has a clock of its own, and an
    // unpacked array would be read as a memory with eight write clocks
    logic [FACETS-1:0][31:0] phase_q;
    logic [FACETS-1:0][31:0] step_q;
    logic [31:0] facet_phase;
    logic [31:0] facet_step;
    logic [31:0] angle_base;
    logic [31:0] angle_offset;
    logic [31:0] angle_sum;

    assign facet_phase = phase_q[angle_facet_q];
    assign facet_step  = step_q[angle_facet_q];

    always_comb begin
        case (angle_kind_q)
            KIND_P0: begin
                angle_base   = facet_phase;
                angle_offset = first_q ? '0 : facet_step << 5;
            end
            KIND_P1: begin
                angle_base   = facet_phase;
                angle_offset = facet_step;
            end
            default: begin
                angle_base   = '0;
                angle_offset = facet_step << 1;
            end
        endcase
    end

    assign angle_sum = angle_base + angle_offset;

    // Each facet's phase and step have clock gates of their own, so that
    // their writes need no hold multiplexer. The angle write wins over the
    // row write, as it comes later in a set.
    for (genvar facet = 0; facet < FACETS; facet++) begin : g_phase
        logic phase_row_write;
        logic phase_angle_write;
        logic step_write;
        logic phase_clk;
        logic step_clk;

        assign phase_row_write   = row_done & (pipe_row_q[3] == ROW_PHASE) & (pipe_facet_q[3] == 3'(facet));
        assign phase_angle_write = angle_issue & ~first_q & (angle_kind_q == KIND_P0) & (angle_facet_q == 3'(facet));
        assign step_write        = ratio_done & (pipe_row_q[6] == ROW_PHASE) & (pipe_facet_q[6] == 3'(facet));

        frg_clock_gate u_phase_gate (
            .clk         (clk),
            .enable      (gate_enable & (phase_row_write | phase_angle_write)),
            .test_enable (scan_en),
            .force_on    (reset),
            .gated_clk   (phase_clk)
        );

        frg_clock_gate u_step_gate (
            .clk         (clk),
            .enable      (gate_enable & step_write),
            .test_enable (scan_en),
            .force_on    (reset),
            .gated_clk   (step_clk)
        );

        always_ff @(posedge phase_clk) begin
            phase_q[facet] <= phase_angle_write ? angle_sum : {row_sum_q[22:0], 9'd0};
        end

        always_ff @(posedge step_clk) begin
            step_q[facet] <= ratio_sum[42:11];
        end
    end

    // ------------------------------------------------------------------------
    // CORDIC
    // ------------------------------------------------------------------------
    logic        cordic_valid;
    logic [31:0] cordic_phasor;
    logic [2:0]  result_facet_q;
    logic [1:0]  result_kind_q;

    frg_cordic u_cordic (
        .clk        (clk),
        .gated_clk  (gated_clk),
        .reset      (reset),
        .flush      (restart),
        .in_valid   (angle_issue),
        .in_angle   (angle_sum[31:8]),
        .out_valid  (cordic_valid),
        .out_phasor (cordic_phasor)
    );

    // Phasors leave in the order in which their angles entered
    always_ff @(posedge clk) begin
        if (reset || set_start || restart) begin
            result_facet_q <= '0;
            result_kind_q  <= KIND_P0;
        end else if (cordic_valid) begin
            if (result_kind_q == last_kind) begin
                result_kind_q  <= KIND_P0;
                result_facet_q <= result_facet_q + 1'b1;
            end else begin
                result_kind_q <= result_kind_q + 1'b1;
            end
        end
    end

    assign set_done = cordic_valid & (result_facet_q == 3'(FACETS - 1)) & (result_kind_q == last_kind);

    // ------------------------------------------------------------------------
    // Seed buffer
    // ------------------------------------------------------------------------
    // Packed for the same reason as the phase and step words
    logic [FACETS-1:0][31:0] p0_q;
    logic [FACETS-1:0][31:0] p1_q;
    logic [FACETS-1:0][31:0] s2_q;
    logic [FACETS-1:0][23:0] u_q;
    logic [FACETS-1:0][23:0] v_q;
    logic [FACETS-1:0][23:0] du_q;
    logic [FACETS-1:0][23:0] dv_q;

    // One clock gate a field and facet, so that a write needs no hold
    // multiplexer
    for (genvar facet = 0; facet < FACETS; facet++) begin : g_seed
        logic [6:0] field_write;
        logic [6:0] field_clk;

        assign field_write[0] = row_done & (pipe_row_q[3] == ROW_U) & (pipe_facet_q[3] == 3'(facet));
        assign field_write[1] = row_done & (pipe_row_q[3] == ROW_V) & (pipe_facet_q[3] == 3'(facet));
        assign field_write[2] = ratio_done & (pipe_row_q[6] == ROW_U) & (pipe_facet_q[6] == 3'(facet));
        assign field_write[3] = ratio_done & (pipe_row_q[6] == ROW_V) & (pipe_facet_q[6] == 3'(facet));
        assign field_write[4] = cordic_valid & (result_kind_q == KIND_P0) & (result_facet_q == 3'(facet));
        assign field_write[5] = cordic_valid & (result_kind_q == KIND_P1) & (result_facet_q == 3'(facet));
        assign field_write[6] = cordic_valid & (result_kind_q != KIND_P0) & (result_kind_q != KIND_P1)
                              & (result_facet_q == 3'(facet));

        for (genvar field = 0; field < 7; field++) begin : g_field
            frg_clock_gate u_gate (
                .clk         (clk),
                .enable      (gate_enable & field_write[field]),
                .test_enable (scan_en),
                .force_on    (reset),
                .gated_clk   (field_clk[field])
            );
        end

        always_ff @(posedge field_clk[0]) u_q[facet]  <= coordinate;
        always_ff @(posedge field_clk[1]) v_q[facet]  <= coordinate;
        always_ff @(posedge field_clk[2]) du_q[facet] <= ratio_sum[43:20];
        always_ff @(posedge field_clk[3]) dv_q[facet] <= ratio_sum[43:20];
        always_ff @(posedge field_clk[4]) p0_q[facet] <= cordic_phasor;
        always_ff @(posedge field_clk[5]) p1_q[facet] <= cordic_phasor;
        always_ff @(posedge field_clk[6]) s2_q[facet] <= cordic_phasor;
    end

    // ------------------------------------------------------------------------
    // Seed output register
    // ------------------------------------------------------------------------
    always_ff @(posedge word_clk[WORD_SEED]) begin
        seed_p0 <= p0_q[seed_select];
        seed_p1 <= p1_q[seed_select];
        seed_s2 <= s2_q[seed_select];
        seed_u  <= u_q[seed_select];
        seed_v  <= v_q[seed_select];
        seed_du <= du_q[seed_select];
        seed_dv <= dv_q[seed_select];
    end

    // ------------------------------------------------------------------------
    // Bits without a use
    // ------------------------------------------------------------------------
    logic unused_bits;

    // Header beats leave bits 127:72 free. The ratio products keep only the
    // bits of A x r that reach bit 23, and the low angle bits only carry.
    assign unused_bits = ^{scan_data[127:72], ratio_product[52:44], ratio_product[11:0],
                           ratio_sum[10:0], angle_sum[7:0]};

endmodule
