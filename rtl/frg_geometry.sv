// ============================================================================
// frg_geometry.sv
// Facet rotation, channel scaling and seed buffer
// ============================================================================

module frg_geometry #(
    parameter int LANES = 1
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

    output logic         computing
);

    localparam int FACETS = 8;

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
    assign set_start    = scan_valid & starts_set & ~busy_q;
    assign header_start = set_start & scan_header;

    // The pointer waits at an entry that starts a set until the buffer is free
    assign scan_advance = scan_valid & (~starts_set | ~busy_q);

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
    logic       matrix_active_q;
    logic [2:0] matrix_facet_q;
    logic [1:0] matrix_row_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            matrix_active_q <= 1'b0;
            matrix_facet_q  <= '0;
            matrix_row_q    <= '0;
        end else if (header_start || restart) begin
            matrix_active_q <= 1'b1;
            matrix_facet_q  <= '0;
            matrix_row_q    <= '0;
        end else if (matrix_active_q) begin
            if (matrix_row_q == 2'd2) begin
                matrix_row_q   <= '0;
                matrix_facet_q <= matrix_facet_q + 1'b1;
                if (matrix_facet_q == 3'(FACETS - 1)) begin
                    matrix_active_q <= 1'b0;
                end
            end else begin
                matrix_row_q <= matrix_row_q + 1'b1;
            end
        end
    end

    assign table_facet = matrix_facet_q;
    assign table_row   = matrix_row_q;

    // ------------------------------------------------------------------------
    // Matrix pipeline control
    // ------------------------------------------------------------------------
    // Stage 1 holds the table row, 2 the partial products, 3 the dot product,
    // 4 the ratio partial products and 5 the ratio partial sum.
    logic [5:1]      stage_valid_q;
    logic [5:1][2:0] stage_facet_q;
    logic [5:1][1:0] stage_row_q;

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            stage_valid_q <= '0;
        end else begin
            stage_valid_q <= {stage_valid_q[4:1], matrix_active_q};
        end
    end

    always_ff @(posedge gated_clk) begin
        stage_facet_q <= {stage_facet_q[4:1], matrix_facet_q};
        stage_row_q   <= {stage_row_q[4:1], matrix_row_q};
    end

    // ------------------------------------------------------------------------
    // Header and table row
    // ------------------------------------------------------------------------
    logic signed [23:0] header_q [3];
    logic signed [23:0] coef_q   [3];
    logic [3:1][11:0]   offset_q;

    always_ff @(posedge gated_clk) begin
        if (header_start) begin
            for (int k = 0; k < 3; k++) begin
                header_q[k] <= scan_data[24*k +: 24];
            end
        end
    end

    // Rows 0 and 1 subtract the tile origin, ou or ov, from the coordinate
    always_ff @(posedge gated_clk) begin
        for (int k = 0; k < 3; k++) begin
            coef_q[k] <= table_coef[24*k +: 24];
        end
        offset_q[1] <= (matrix_row_q == 2'd0) ? table_origin[11:0] : table_origin[23:12];
        offset_q[2] <= offset_q[1];
        offset_q[3] <= offset_q[2];
    end

    // ------------------------------------------------------------------------
    // Dot product
    // ------------------------------------------------------------------------
    // Each coefficient multiplies the low and high halves of its header
    // value in separate products, which are summed in the next stage. The
    // products are packed, so that their flops are named by flat bit index
    // as the register-transfer comparison names them in the RTL.
    logic [2:0][35:0]   product_low;
    logic [2:0][35:0]   product_high;
    logic [2:0][35:0]   product_low_q;
    logic [2:0][35:0]   product_high_q;
    logic signed [49:0] row_sum;
    logic signed [49:0] row_sum_q;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            product_low[k]  = 36'(coef_q[k]) * 36'($signed({1'b0, header_q[k][11:0]}));
            product_high[k] = 36'(coef_q[k]) * 36'($signed(header_q[k][23:12]));
        end
    end

    always_ff @(posedge gated_clk) begin
        product_low_q  <= product_low;
        product_high_q <= product_high;
    end

    always_comb begin
        row_sum = '0;
        for (int k = 0; k < 3; k++) begin
            row_sum = row_sum + (50'($signed(product_high_q[k])) <<< 12) + 50'($signed(product_low_q[k]));
        end
    end

    always_ff @(posedge gated_clk) begin
        row_sum_q <= row_sum;
    end

    // ------------------------------------------------------------------------
    // Coordinates and ratio products
    // ------------------------------------------------------------------------
    logic signed [39:0] scaled;
    logic [23:0]        coordinate;
    logic signed [47:0] ratio_part    [3];
    logic signed [47:8] ratio_low_part_q;
    logic signed [47:0] ratio_mid_part_q;
    logic signed [39:0] ratio_high_part_q;
    logic signed [55:16] ratio_low_q;
    logic signed [55:16] ratio_high_q;
    logic [55:16]       ratio_product;

    // A_u and A_v are the dot product >>> 11, A_p its low 40 bits
    assign scaled = (stage_row_q[3] == 2'd2) ? row_sum_q[39:0] : 40'($signed(row_sum_q[49:11]));

    assign coordinate = {scaled[23:12] - offset_q[3], scaled[11:0]};

    always_comb begin
        for (int j = 0; j < 3; j++) begin
            ratio_part[j] = 48'(scaled) * 48'($signed({1'b0, ratio[8*j +: 8]}));
        end
    end

    // Only bits 55:16 of A x r are kept. The low bits of the first two
    // partial products reach them through the carry alone, and the bits of
    // the third above 55 are shifted out.
    always_ff @(posedge gated_clk) begin
        ratio_low_part_q  <= ratio_part[0][47:8];
        ratio_mid_part_q  <= ratio_part[1];
        ratio_high_part_q <= ratio_part[2][39:0];
        ratio_low_q       <= 40'((49'(ratio_low_part_q) + 49'(ratio_mid_part_q)) >>> 8);
        ratio_high_q      <= ratio_high_part_q;
    end

    // Bits 55:16 of A x r, enough for dU, dV and dphi
    assign ratio_product = ratio_low_q + ratio_high_q;

    // ------------------------------------------------------------------------
    // Angle sequence
    // ------------------------------------------------------------------------
    logic       angle_active_q;
    logic [2:0] angle_facet_q;
    logic [1:0] angle_kind_q;
    logic [1:0] last_kind;
    logic       angle_trigger;

    // A first set issues P0, P1 and S2 angles per facet, a later set P0 and P1
    assign last_kind = first_q ? KIND_S2 : KIND_P1;

    // Facet 0's dphi is written this cycle, and each later facet's arrives
    // three cycles after the one before, just as its angles are due
    assign angle_trigger = stage_valid_q[5] & (stage_row_q[5] == 2'd2) & (stage_facet_q[5] == 3'd0);

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            angle_active_q <= 1'b0;
            angle_facet_q  <= '0;
            angle_kind_q   <= KIND_P0;
        end else if ((set_start && !scan_header) || angle_trigger) begin
            angle_active_q <= 1'b1;
            angle_facet_q  <= '0;
            angle_kind_q   <= KIND_P0;
        end else if (angle_active_q) begin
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

    // ------------------------------------------------------------------------
    // Phase and step per facet
    // ------------------------------------------------------------------------
    // phase_q starts at phi0 and gains 32 dphi with each later set, so it
    // always holds the phase of the last re-seed point c0.
    logic [31:0] phase_q [FACETS];
    logic [31:0] step_q  [FACETS];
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

    always_ff @(posedge gated_clk) begin
        if (stage_valid_q[3] && stage_row_q[3] == 2'd2) begin
            phase_q[stage_facet_q[3]] <= {row_sum_q[22:0], 9'd0};
        end
        if (angle_active_q && !first_q && angle_kind_q == KIND_P0) begin
            phase_q[angle_facet_q] <= angle_sum;
        end
        if (stage_valid_q[5] && stage_row_q[5] == 2'd2) begin
            step_q[stage_facet_q[5]] <= ratio_product[54:23];
        end
    end

    // ------------------------------------------------------------------------
    // CORDIC
    // ------------------------------------------------------------------------
    logic        cordic_valid;
    logic [4:0]  cordic_tag;
    logic [31:0] cordic_phasor;
    logic [2:0]  cordic_facet;
    logic [1:0]  cordic_kind;

    frg_cordic #(
        .TAG_WIDTH (5)
    ) u_cordic (
        .clk        (clk),
        .gated_clk  (gated_clk),
        .reset      (reset),
        .flush      (restart),
        .in_valid   (angle_active_q),
        .in_tag     ({angle_facet_q, angle_kind_q}),
        .in_angle   (angle_sum[31:8]),
        .out_valid  (cordic_valid),
        .out_tag    (cordic_tag),
        .out_phasor (cordic_phasor)
    );

    assign cordic_facet = cordic_tag[4:2];
    assign cordic_kind  = cordic_tag[1:0];

    assign set_done = cordic_valid & (cordic_facet == 3'(FACETS - 1)) & (cordic_kind == last_kind);

    // ------------------------------------------------------------------------
    // Seed buffer
    // ------------------------------------------------------------------------
    logic [31:0] p0_q [FACETS];
    logic [31:0] p1_q [FACETS];
    logic [31:0] s2_q [FACETS];
    logic [23:0] u_q  [FACETS];
    logic [23:0] v_q  [FACETS];
    logic [23:0] du_q [FACETS];
    logic [23:0] dv_q [FACETS];

    always_ff @(posedge gated_clk) begin
        if (stage_valid_q[3]) begin
            if (stage_row_q[3] == 2'd0) begin
                u_q[stage_facet_q[3]] <= coordinate;
            end
            if (stage_row_q[3] == 2'd1) begin
                v_q[stage_facet_q[3]] <= coordinate;
            end
        end
        if (stage_valid_q[5]) begin
            if (stage_row_q[5] == 2'd0) begin
                du_q[stage_facet_q[5]] <= ratio_product[55:32];
            end
            if (stage_row_q[5] == 2'd1) begin
                dv_q[stage_facet_q[5]] <= ratio_product[55:32];
            end
        end
        if (cordic_valid) begin
            case (cordic_kind)
                KIND_P0: p0_q[cordic_facet] <= cordic_phasor;
                KIND_P1: p1_q[cordic_facet] <= cordic_phasor;
                default: s2_q[cordic_facet] <= cordic_phasor;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Seed output register
    // ------------------------------------------------------------------------
    always_ff @(posedge gated_clk) begin
        if (seed_select_valid) begin
            seed_p0 <= p0_q[seed_select];
            seed_p1 <= p1_q[seed_select];
            seed_s2 <= s2_q[seed_select];
            seed_u  <= u_q[seed_select];
            seed_v  <= v_q[seed_select];
            seed_du <= du_q[seed_select];
            seed_dv <= dv_q[seed_select];
        end
    end

    // ------------------------------------------------------------------------
    // Bits without a use
    // ------------------------------------------------------------------------
    logic unused_bits;

    // Header beats leave bits 127:72 free, and bits 22:16 of the product only carry
    assign unused_bits = ^{scan_data[127:72], ratio_product[22:16]};

endmodule
