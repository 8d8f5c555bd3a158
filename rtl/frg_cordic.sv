// ============================================================================
// frg_cordic.sv
// Pipelined CORDIC from phase angle to phasor
// ============================================================================

module frg_cordic #(
    parameter int TAG_WIDTH = 5
) (
    input  logic                 clk,
    input  logic                 gated_clk,
    input  logic                 reset,
    input  logic                 flush,

    input  logic                 in_valid,
    input  logic [TAG_WIDTH-1:0] in_tag,
    input  logic [23:0]          in_angle,

    output logic                 out_valid,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic [31:0]          out_phasor
);

    localparam int ITERATIONS = 16;

    // Gain of 16 iterations, 0.607253 x 2^18
    localparam logic signed [19:0] X_START = 20'sd159188;

    // atan(2^-i) in units of 2^-24 turn
    localparam logic [21:0] ARCTAN [ITERATIONS] = '{
        22'd2097152, 22'd1238021, 22'd654136, 22'd332050,
        22'd166669,  22'd83416,   22'd41718,  22'd20860,
        22'd10430,   22'd5215,    22'd2608,   22'd1304,
        22'd652,     22'd326,     22'd163,    22'd81
    };

    // The residual entering iteration i stays within the angle of iteration
    // i - 1, so each stage keeps only the bits that range needs. The last
    // iteration reads only the sign, and nothing reads its own residual.
    function automatic int residual_width(input int iteration);
        if (iteration == ITERATIONS - 1) begin
            return 1;
        end
        return (iteration < 3) ? 22 : 24 - iteration;
    endfunction

    // ------------------------------------------------------------------------
    // Quadrant and residual
    // ------------------------------------------------------------------------
    logic [1:0]         quadrant;
    logic signed [21:0] residual;

    // The angle arrives without its low eight bits, in units of 2^-24 turn.
    // Nearest quadrant ((a + 2^29) >> 30) and the angle left over from it,
    // (a - q x 2^30) >>> 8, which is bits 21:0 here read as signed.
    assign quadrant = in_angle[23:22] + {1'b0, in_angle[21]};
    assign residual = in_angle[21:0];

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------
    logic [ITERATIONS:0] valid_q;

    always_ff @(posedge clk) begin
        if (reset || flush) begin
            valid_q <= '0;
        end else begin
            valid_q <= {valid_q[ITERATIONS-1:0], in_valid};
        end
    end

    // ------------------------------------------------------------------------
    // Iterations
    // ------------------------------------------------------------------------
    for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
        localparam int IN_WIDTH = residual_width(i);

        logic signed [19:0]          x_in;
        logic signed [19:0]          y_in;
        logic signed [IN_WIDTH-1:0]  z_in;
        logic [1:0]                  quadrant_in;
        logic [TAG_WIDTH-1:0]        tag_in;
        logic                        rotate_up;
        logic signed [19:0]          x_next;
        logic signed [19:0]          y_next;

        logic signed [19:0]          x_q;
        logic signed [19:0]          y_q;
        logic [1:0]                  quadrant_q;
        logic [TAG_WIDTH-1:0]        tag_q;

        if (i == 0) begin : g_head
            assign x_in        = X_START;
            assign y_in        = '0;
            assign z_in        = residual;
            assign quadrant_in = quadrant;
            assign tag_in      = in_tag;
        end else begin : g_tail
            assign x_in        = g_iteration[i-1].x_q;
            assign y_in        = g_iteration[i-1].y_q;
            assign z_in        = g_iteration[i-1].g_residual.z_q;
            assign quadrant_in = g_iteration[i-1].quadrant_q;
            assign tag_in      = g_iteration[i-1].tag_q;
        end

        assign rotate_up = ~z_in[IN_WIDTH-1];

        always_comb begin
            if (rotate_up) begin
                x_next = x_in - (y_in >>> i);
                y_next = y_in + (x_in >>> i);
            end else begin
                x_next = x_in + (y_in >>> i);
                y_next = y_in - (x_in >>> i);
            end
        end

        always_ff @(posedge gated_clk) begin
            x_q        <= x_next;
            y_q        <= y_next;
            quadrant_q <= quadrant_in;
            tag_q      <= tag_in;
        end

        // Residual for the next iteration. The sum is exact in the narrower
        // width because its true value fits.
        if (i < ITERATIONS - 1) begin : g_residual
            localparam int SUM_WIDTH = (i < 2) ? 22 : 23 - i;
            localparam int OUT_WIDTH = residual_width(i + 1);

            logic [SUM_WIDTH-1:0]        arctan;
            logic signed [SUM_WIDTH-1:0] z_next;
            logic signed [OUT_WIDTH-1:0] z_q;

            assign arctan = ARCTAN[i][SUM_WIDTH-1:0];
            assign z_next = rotate_up ? z_in[SUM_WIDTH-1:0] - arctan : z_in[SUM_WIDTH-1:0] + arctan;

            always_ff @(posedge gated_clk) begin
                z_q <= z_next[SUM_WIDTH-1 -: OUT_WIDTH];
            end

            if (OUT_WIDTH < SUM_WIDTH) begin : g_sign_only
                logic unused_bits;

                assign unused_bits = ^z_next[SUM_WIDTH-OUT_WIDTH-1:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Quadrant map and rounding
    // ------------------------------------------------------------------------
    logic signed [19:0] x_last;
    logic signed [19:0] y_last;
    logic signed [19:0] cosine_full;
    logic signed [19:0] sine_full;
    logic signed [19:0] cosine_sum;
    logic signed [19:0] sine_sum;
    logic               unused_bits;

    assign x_last = g_iteration[ITERATIONS-1].x_q;
    assign y_last = g_iteration[ITERATIONS-1].y_q;

    always_comb begin
        case (g_iteration[ITERATIONS-1].quadrant_q)
            2'd0: begin
                cosine_full = x_last;
                sine_full   = y_last;
            end
            2'd1: begin
                cosine_full = -y_last;
                sine_full   = x_last;
            end
            2'd2: begin
                cosine_full = -x_last;
                sine_full   = -y_last;
            end
            default: begin
                cosine_full = y_last;
                sine_full   = -x_last;
            end
        endcase
    end

    // The vector length never exceeds 262,150, so (c + 8) >>> 4 stays within
    // plus or minus 16,384 and the 16-bit clamp never acts. No clamp is built.
    assign cosine_sum = cosine_full + 20'sd8;
    assign sine_sum   = sine_full + 20'sd8;

    // The rounded-off fraction is not needed
    assign unused_bits = ^{cosine_sum[3:0], sine_sum[3:0]};

    always_ff @(posedge gated_clk) begin
        out_phasor <= {sine_sum[19:4], cosine_sum[19:4]};
        out_tag    <= g_iteration[ITERATIONS-1].tag_q;
    end

    assign out_valid = valid_q[ITERATIONS];

endmodule
