// ============================================================================
// frg_tile.sv
// Accumulator tile with saturating read-modify-write
// ============================================================================

module frg_tile #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        upd_valid,
    input  logic [7:0]  upd_addr,
    input  logic [17:0] upd_i,
    input  logic [17:0] upd_q,

    input  logic        clear_en,
    input  logic [7:0]  clear_addr,

    input  logic        drain_read,
    input  logic        drain_write,
    input  logic [7:0]  drain_addr,

    output logic [63:0] read_data,
    output logic        sat_event,
    output logic        busy
);

    // Returns the sum of a 32-bit word and an 18-bit value, clamped to 32
    // bits, with the clamp flag above it
    function automatic logic [32:0] add_saturate(input logic [31:0] word, input logic [17:0] delta);
        logic [32:0] sum;
        sum = {word[31], word} + {{15{delta[17]}}, delta};
        if (sum[32] != sum[31]) begin
            return {1'b1, sum[32], {31{~sum[32]}}};
        end
        return {1'b0, sum[31:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Valid bits on the free clock
    // ------------------------------------------------------------------------
    logic read_pending_q;
    logic read_stage_q;
    logic add_stage_q;
    logic write_stage_q;
    logic any_read;

    assign any_read = upd_valid | drain_read;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending_q <= 1'b0;
            read_stage_q   <= 1'b0;
            add_stage_q    <= 1'b0;
            write_stage_q  <= 1'b0;
        end else begin
            read_pending_q <= any_read;
            read_stage_q   <= upd_valid;
            add_stage_q    <= read_stage_q;
            write_stage_q  <= add_stage_q;
        end
    end

    assign busy = upd_valid | read_stage_q | add_stage_q | write_stage_q;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    logic tile_clk;
    logic tile_enable;

    assign tile_enable = any_read | clear_en | drain_write | read_pending_q
                       | read_stage_q | add_stage_q | write_stage_q;

    frg_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (tile_enable),
        .test_enable (scan_en),
        .force_on    (reset),
        .gated_clk   (tile_clk)
    );

    // ------------------------------------------------------------------------
    // Word clock gates
    // ------------------------------------------------------------------------
    // Each pipeline word loads through a gate of its own under the tile's
    // gate, enabled by the condition that selects its new value. The words
    // have no reset, so their gates are not forced on by it.
    logic read_addr_clk;
    logic update_clk;
    logic add_clk;
    logic read_data_clk;
    logic result_clk;

    frg_clock_gate u_read_addr_gate (
        .clk         (tile_clk),
        .enable      (any_read),
        .test_enable (scan_en),
        .force_on    (1'b0),
        .gated_clk   (read_addr_clk)
    );

    frg_clock_gate u_update_gate (
        .clk         (tile_clk),
        .enable      (upd_valid),
        .test_enable (scan_en),
        .force_on    (1'b0),
        .gated_clk   (update_clk)
    );

    frg_clock_gate u_add_gate (
        .clk         (tile_clk),
        .enable      (read_stage_q),
        .test_enable (scan_en),
        .force_on    (1'b0),
        .gated_clk   (add_clk)
    );

    frg_clock_gate u_read_data_gate (
        .clk         (tile_clk),
        .enable      (read_pending_q),
        .test_enable (scan_en),
        .force_on    (1'b0),
        .gated_clk   (read_data_clk)
    );

    frg_clock_gate u_result_gate (
        .clk         (tile_clk),
        .enable      (add_stage_q),
        .test_enable (scan_en),
        .force_on    (1'b0),
        .gated_clk   (result_clk)
    );

    // ------------------------------------------------------------------------
    // Update pipeline
    // ------------------------------------------------------------------------
    logic [7:0]  read_addr_q;
    logic [17:0] read_i_q;
    logic [17:0] read_q_q;
    logic [7:0]  add_addr_q;
    logic [17:0] add_i_q;
    logic [17:0] add_q_q;
    logic        add_forward_q;
    logic [63:0] read_data_q;
    logic [63:0] result_q;
    logic [7:0]  write_addr_q;
    logic        result_saturated_q;
    logic [63:0] sram_rdata;
    logic [63:0] add_base;
    logic [32:0] sum_i;
    logic [32:0] sum_q;

    // The drain's zero write goes to the word of its read in the cycle
    // before, so the read address is kept for drain reads as well
    always_ff @(posedge read_addr_clk) begin
        read_addr_q <= drain_read ? drain_addr : upd_addr;
    end

    always_ff @(posedge update_clk) begin
        read_i_q <= upd_i;
        read_q_q <= upd_q;
    end

    // The owning lane updates a tile once every 8/L cycles, and an update
    // writes its word three cycles after its read. Only at L = 4 can the next
    // read come before that write, so only then is the result forwarded.
    localparam int  UPDATE_SPACING = 8 / LANES;
    localparam bit  FORWARD        = UPDATE_SPACING < 4;

    always_ff @(posedge add_clk) begin
        add_addr_q <= read_addr_q;
        add_i_q    <= read_i_q;
        add_q_q    <= read_q_q;
    end

    if (FORWARD) begin : g_forward
        always_ff @(posedge add_clk) begin
            add_forward_q <= write_stage_q && (write_addr_q == read_addr_q);
        end
    end else begin : g_no_forward
        assign add_forward_q = 1'b0;
    end

    always_ff @(posedge read_data_clk) begin
        read_data_q <= sram_rdata;
    end

    assign read_data = read_data_q;

    // Saturating add
    assign add_base = add_forward_q ? result_q : read_data_q;
    assign sum_i    = add_saturate(add_base[31:0], add_i_q);
    assign sum_q    = add_saturate(add_base[63:32], add_q_q);

    always_ff @(posedge result_clk) begin
        result_q           <= {sum_q[31:0], sum_i[31:0]};
        write_addr_q       <= add_addr_q;
        result_saturated_q <= sum_i[32] | sum_q[32];
    end

    assign sat_event = write_stage_q & result_saturated_q;

    // ------------------------------------------------------------------------
    // Macro port
    // ------------------------------------------------------------------------
    logic       sram_ce;
    logic       sram_we;
    logic [7:0] sram_addr;

    // At most one access a cycle, by the schedule
    assign sram_ce = any_read | write_stage_q | clear_en | drain_write;
    assign sram_we = write_stage_q | clear_en | drain_write;

    // An AND-OR select keeps the late update address one gate from the macro
    assign sram_addr = ({8{write_stage_q}} & write_addr_q)
                     | ({8{drain_write}}   & read_addr_q)
                     | ({8{clear_en}}      & clear_addr)
                     | ({8{drain_read}}    & drain_addr)
                     | ({8{upd_valid}}     & upd_addr);

    frg_sram_256x64 u_sram (
        .clk     (tile_clk),
        .scan_en (scan_en),
        .ce      (sram_ce),
        .we      (sram_we),
        .addr    (sram_addr),
        .wdata   (result_q & {64{write_stage_q}}),
        .rdata   (sram_rdata)
    );

endmodule
