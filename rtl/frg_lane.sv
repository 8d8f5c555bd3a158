// ============================================================================
// frg_lane.sv
// Phasor advance, rotation and cell of one lane
// ============================================================================

module frg_lane #(
    parameter int LANES = 2,
    parameter int LANE  = 0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        visit_valid,
    input  logic [2:0]  visit_facet,
    input  logic        visit_odd,
    input  logic [15:0] visit_i,
    input  logic [15:0] visit_q,
    // Only the bits of the lane's own facets are read
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  facet_enable,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [2:0]  pr_facet,
    output logic        pr_odd,
    output logic [2:0]  cr_facet,
    input  logic [31:0] pr_phasor,
    input  logic [31:0] pr_step,
    input  logic [23:0] cr_u,
    input  logic [23:0] cr_v,
    input  logic [23:0] cr_du,
    input  logic [23:0] cr_dv,

    output logic        pw_en,
    output logic [2:0]  pw_facet,
    output logic        pw_odd,
    output logic [31:0] pw_data,

    output logic        cw_en,
    output logic [2:0]  cw_facet,
    output logic [23:0] cw_u,
    output logic [23:0] cw_v,

    output logic        upd_valid,
    output logic [2:0]  upd_facet,
    output logic [7:0]  upd_addr,
    output logic [17:0] upd_i,
    output logic [17:0] upd_q,

    output logic        drop_valid,
    output logic [2:0]  drop_facet,

    output logic        busy
);

    localparam int SLOT       = 8 / LANES;
    localparam int LOCAL_BITS = $clog2(SLOT);
    localparam logic [2:0] FACET_BASE = 3'(LANE * SLOT);

    // ------------------------------------------------------------------------
    // Multiplier tree shape
    // ------------------------------------------------------------------------
    // Each of the four sums is two 16 x 16 products, eight radix-4 Booth rows
    // each, plus a sign compensation row and a row for the last negate bits.
    localparam int ROWS  = 18;
    localparam int WIDTH = 33;

    function automatic int level_rows(input int level);
        int rows;
        rows = ROWS;
        for (int index = 0; index < level; index++) begin
            rows = 2 * (rows / 3) + rows % 3;
        end
        return rows;
    endfunction

    function automatic int level_count();
        int levels;
        levels = 0;
        while (level_rows(levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    function automatic int level_offset(input int level);
        int offset;
        offset = 0;
        for (int index = 0; index < level; index++) begin
            offset += level_rows(index);
        end
        return offset;
    endfunction

    localparam int LEVELS    = level_count();
    localparam int TREE_ROWS = level_offset(LEVELS) + 2;

    // Each row holds its partial product with the sign bit inverted, which
    // stands for sign extension once this constant is added. It is minus the
    // sum of 2^(17 + 2j) over eight digits and both products, modulo 2^33.
    localparam logic [WIDTH-1:0] COMPENSATION = 33'h0_AAAC_0000;

    // Sum order: advanced phasor real and imaginary, rotated I and Q
    localparam logic [3:0] SUBTRACT = 4'b0101;

    // Booth digit select, one's complement when negated
    function automatic logic [17:0] booth_select(
        input logic [15:0] multiplicand,
        input logic [2:0]  digit,
        input logic        negate
    );
        logic        one;
        logic        two;
        logic [17:0] magnitude;

        one = digit[1] ^ digit[0];
        two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);

        if (one) begin
            magnitude = {{2{multiplicand[15]}}, multiplicand};
        end else if (two) begin
            magnitude = {multiplicand[15], multiplicand, 1'b0};
        end else begin
            magnitude = '0;
        end

        return magnitude ^ {18{negate}};
    endfunction

    // Round to nearest, ties to even, dropping 14 fraction bits
    function automatic logic [19:0] round_even(input logic [32:0] value);
        logic [18:0] whole;
        logic        up;

        whole = value[32:14];
        up    = value[13] & ((|value[12:0]) | whole[0]);
        return {whole[18], whole} + 20'(up);
    endfunction

    function automatic logic [15:0] saturate16(input logic [19:0] value);
        if (value[19:15] == {5{value[19]}}) begin
            return value[15:0];
        end
        return value[19] ? 16'h8000 : 16'h7fff;
    endfunction

    function automatic logic [17:0] saturate18(input logic [19:0] value);
        if (value[19:17] == {3{value[19]}}) begin
            return value[17:0];
        end
        return value[19] ? 18'h20000 : 18'h1ffff;
    endfunction

    // ------------------------------------------------------------------------
    // Clock gate and valid bits
    // ------------------------------------------------------------------------
    logic lane_clk;
    logic valid0_q;
    logic valid1_q;
    logic valid2_q;
    logic upd_valid_q;
    logic drop_valid_q;

    frg_clock_gate u_gate (
        .clk         (clk),
        .enable      (visit_valid | valid0_q | valid1_q | valid2_q),
        .test_enable (scan_en),
        .force_on    (reset),
        .gated_clk   (lane_clk)
    );

    logic in_tile2_q;
    logic enabled2;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid0_q     <= 1'b0;
            valid1_q     <= 1'b0;
            valid2_q     <= 1'b0;
            upd_valid_q  <= 1'b0;
            drop_valid_q <= 1'b0;
        end else begin
            valid0_q     <= visit_valid;
            valid1_q     <= valid0_q;
            valid2_q     <= valid1_q;
            upd_valid_q  <= valid2_q & in_tile2_q & enabled2;
            drop_valid_q <= valid2_q & ~in_tile2_q & enabled2;
        end
    end

    assign busy = valid0_q | valid1_q | valid2_q | upd_valid_q | drop_valid_q;

    // ------------------------------------------------------------------------
    // Read (t)
    // ------------------------------------------------------------------------
    assign pr_facet = visit_facet;
    assign pr_odd   = visit_odd;
    assign cr_facet = visit_facet;

    logic [LOCAL_BITS-1:0] facet0_q;
    logic                  odd0_q;
    logic [15:0]           vis_i0_q;
    logic [15:0]           vis_q0_q;
    logic [31:0]           phasor0_q;
    logic [31:0]           step0_q;
    logic [23:0]           u0_q;
    logic [23:0]           v0_q;
    logic [23:0]           du0_q;
    logic [23:0]           dv0_q;

    always_ff @(posedge lane_clk) begin
        facet0_q  <= visit_facet[LOCAL_BITS-1:0];
        odd0_q    <= visit_odd;
        vis_i0_q  <= visit_i;
        vis_q0_q  <= visit_q;
        phasor0_q <= pr_phasor;
        step0_q   <= pr_step;
        u0_q      <= cr_u;
        v0_q      <= cr_v;
        du0_q     <= cr_du;
        dv0_q     <= cr_dv;
    end

    // ------------------------------------------------------------------------
    // Coordinates and cell (t + 1)
    // ------------------------------------------------------------------------
    logic [11:0] cell_u;
    logic [11:0] cell_v;
    logic        in_tile;

    assign cw_en    = valid0_q;
    assign cw_facet = FACET_BASE | 3'(facet0_q);
    assign cw_u     = u0_q + du0_q;
    assign cw_v     = v0_q + dv0_q;

    // Adding half a cell before the shift is a carry from bit 11
    assign cell_u  = u0_q[23:12] + 12'(u0_q[11]);
    assign cell_v  = v0_q[23:12] + 12'(v0_q[11]);
    assign in_tile = (cell_u[11:4] == 8'd0) & (cell_v[11:4] == 8'd0);

    // ------------------------------------------------------------------------
    // Multiply stage 1, Booth rows and carry-save trees (t + 1)
    // ------------------------------------------------------------------------
    logic [15:0] phasor_real;
    logic [15:0] phasor_imag;
    logic [15:0] step_real;
    logic [15:0] step_imag;

    assign phasor_real = phasor0_q[15:0];
    assign phasor_imag = phasor0_q[31:16];
    assign step_real   = step0_q[15:0];
    assign step_imag   = step0_q[31:16];

    logic [3:0][15:0] multiplicand0;
    logic [3:0][15:0] multiplier0;
    logic [3:0][15:0] multiplicand1;
    logic [3:0][15:0] multiplier1;

    // pr sr - pi si
    assign multiplicand0[0] = phasor_real;
    assign multiplier0[0]   = step_real;
    assign multiplicand1[0] = phasor_imag;
    assign multiplier1[0]   = step_imag;

    // pr si + pi sr
    assign multiplicand0[1] = phasor_real;
    assign multiplier0[1]   = step_imag;
    assign multiplicand1[1] = phasor_imag;
    assign multiplier1[1]   = step_real;

    // vi pr - vq pi
    assign multiplicand0[2] = phasor_real;
    assign multiplier0[2]   = vis_i0_q;
    assign multiplicand1[2] = phasor_imag;
    assign multiplier1[2]   = vis_q0_q;

    // vi pi + vq pr
    assign multiplicand0[3] = phasor_imag;
    assign multiplier0[3]   = vis_i0_q;
    assign multiplicand1[3] = phasor_real;
    assign multiplier1[3]   = vis_q0_q;

    logic [3:0][WIDTH-1:0] tree_sum;
    logic [3:0][WIDTH-1:0] tree_carry;

    for (genvar sum = 0; sum < 4; sum++) begin : g_sum
        logic [TREE_ROWS-1:0][WIDTH-1:0] tree;
        logic [16:0]                     digits0;
        logic [16:0]                     digits1;
        logic [7:0]                      negate0;
        logic [7:0]                      negate1;

        assign digits0 = {multiplier0[sum], 1'b0};
        assign digits1 = {multiplier1[sum], 1'b0};

        // Partial products, the negate bit of digit j riding in row j + 1
        for (genvar digit = 0; digit < 8; digit++) begin : g_digit
            logic [17:0] select0;
            logic [17:0] select1;

            assign negate0[digit] = digits0[2 * digit + 2];
            assign negate1[digit] = digits1[2 * digit + 2] ^ SUBTRACT[sum];
            assign select0 = booth_select(multiplicand0[sum], digits0[2 * digit +: 3], negate0[digit]);
            assign select1 = booth_select(multiplicand1[sum], digits1[2 * digit +: 3], negate1[digit]);

            if (digit == 0) begin : g_first
                assign tree[0] = WIDTH'({~select0[17], select0[16:0]});
                assign tree[8] = WIDTH'({~select1[17], select1[16:0]});
            end else begin : g_next
                assign tree[digit] = (WIDTH'({~select0[17], select0[16:0]}) << (2 * digit))
                                   | (WIDTH'(negate0[digit - 1]) << (2 * digit - 2));
                assign tree[8 + digit] = (WIDTH'({~select1[17], select1[16:0]}) << (2 * digit))
                                       | (WIDTH'(negate1[digit - 1]) << (2 * digit - 2));
            end
        end

        assign tree[16] = COMPENSATION | (WIDTH'(negate1[7]) << 14);
        assign tree[17] = WIDTH'(negate0[7]) << 14;

        // Full-adder levels, three rows to two
        for (genvar level = 0; level < LEVELS; level++) begin : g_level
            localparam int IN_BASE  = level_offset(level);
            localparam int IN_ROWS  = level_rows(level);
            localparam int OUT_BASE = level_offset(level + 1);
            localparam int GROUPS   = IN_ROWS / 3;

            for (genvar group = 0; group < GROUPS; group++) begin : g_group
                logic [WIDTH-1:0] a;
                logic [WIDTH-1:0] b;
                logic [WIDTH-1:0] c;

                assign a = tree[IN_BASE + 3 * group];
                assign b = tree[IN_BASE + 3 * group + 1];
                assign c = tree[IN_BASE + 3 * group + 2];

                assign tree[OUT_BASE + 2 * group]     = a ^ b ^ c;
                assign tree[OUT_BASE + 2 * group + 1] = {(a[WIDTH-2:0] & b[WIDTH-2:0])
                                                       | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                                       | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
            end

            for (genvar rest = 0; rest < IN_ROWS % 3; rest++) begin : g_pass
                assign tree[OUT_BASE + 2 * GROUPS + rest] = tree[IN_BASE + 3 * GROUPS + rest];
            end
        end

        assign tree_sum[sum]   = tree[TREE_ROWS - 2];
        assign tree_carry[sum] = tree[TREE_ROWS - 1];
    end

    logic [LOCAL_BITS-1:0] facet1_q;
    logic                  odd1_q;
    logic [7:0]            addr1_q;
    logic                  in_tile1_q;
    logic [3:0][WIDTH-1:0] sum1_q;
    logic [3:0][WIDTH-1:0] carry1_q;

    always_ff @(posedge lane_clk) begin
        facet1_q  <= facet0_q;
        odd1_q    <= odd0_q;
        addr1_q   <= {cell_v[3:0], cell_u[3:0]};
        in_tile1_q <= in_tile;
        sum1_q    <= tree_sum;
        carry1_q  <= tree_carry;
    end

    // ------------------------------------------------------------------------
    // Multiply stage 2, final adders (t + 2)
    // ------------------------------------------------------------------------
    logic [LOCAL_BITS-1:0] facet2_q;
    logic                  odd2_q;
    logic [7:0]            addr2_q;
    logic [3:0][WIDTH-1:0] total2_q;

    always_ff @(posedge lane_clk) begin
        facet2_q  <= facet1_q;
        odd2_q    <= odd1_q;
        addr2_q   <= addr1_q;
        in_tile2_q <= in_tile1_q;
        for (int sum = 0; sum < 4; sum++) begin
            total2_q[sum] <= sum1_q[sum] + carry1_q[sum];
        end
    end

    // Facets switched off in ENABLE keep their visits but send no update
    // and count no drop
    assign enabled2 = facet_enable[FACET_BASE | 3'(facet2_q)];

    // ------------------------------------------------------------------------
    // Rounding, phasor write-back and update (t + 3)
    // ------------------------------------------------------------------------
    assign pw_en    = valid2_q;
    assign pw_facet = FACET_BASE | 3'(facet2_q);
    assign pw_odd   = odd2_q;
    assign pw_data  = {saturate16(round_even(total2_q[1])), saturate16(round_even(total2_q[0]))};

    logic [LOCAL_BITS-1:0] facet3_q;
    logic [7:0]            addr3_q;
    logic [17:0]           rotated_i3_q;
    logic [17:0]           rotated_q3_q;

    always_ff @(posedge lane_clk) begin
        facet3_q     <= facet2_q;
        addr3_q      <= addr2_q;
        rotated_i3_q <= saturate18(round_even(total2_q[2]));
        rotated_q3_q <= saturate18(round_even(total2_q[3]));
    end

    assign upd_valid  = upd_valid_q;
    assign upd_facet  = FACET_BASE | 3'(facet3_q);
    assign upd_addr   = addr3_q;
    assign upd_i      = rotated_i3_q;
    assign upd_q      = rotated_q3_q;
    assign drop_valid = drop_valid_q;
    assign drop_facet = FACET_BASE | 3'(facet3_q);

endmodule
