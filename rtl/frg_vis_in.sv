// ============================================================================
// frg_vis_in.sv
// Visibility stream input, framing and look-ahead FIFO
// ============================================================================

module frg_vis_in #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         accept,

    input  logic [127:0] s_axis_vis_tdata,
    input  logic         s_axis_vis_tuser,
    input  logic         s_axis_vis_tlast,
    input  logic         s_axis_vis_tvalid,
    output logic         s_axis_vis_tready,

    output logic         scan_valid,
    output logic         scan_header,
    output logic [127:0] scan_data,
    input  logic         scan_advance,

    output logic         beat_valid,
    output logic         beat_header,
    output logic         beat_last,
    output logic [127:0] beat_data,
    input  logic         beat_pop
);

    localparam int DEPTH      = 2 * LANES + 2;
    localparam int INDEX_BITS = $clog2(DEPTH);

    // Pointers carry a lap bit above the index, so equal indices tell full from empty
    typedef logic [INDEX_BITS:0] pointer_t;

    function automatic pointer_t advance(input pointer_t pointer);
        if (pointer[INDEX_BITS-1:0] == INDEX_BITS'(DEPTH - 1)) begin
            return {~pointer[INDEX_BITS], INDEX_BITS'(0)};
        end
        return pointer + 1'b1;
    endfunction

    // When the depth is no power of two, some index values are never
    // reached. A read there takes entry 0, so that no read selects outside
    // the arrays.
    function automatic logic [INDEX_BITS-1:0] entry_of(input pointer_t pointer);
        if (int'(pointer[INDEX_BITS-1:0]) >= DEPTH) begin
            return '0;
        end
        return pointer[INDEX_BITS-1:0];
    endfunction

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------
    logic       tready_q;
    logic       baseline_open_q;
    logic [9:0] data_beats_q;
    logic       transfer;
    logic       store;
    logic       at_limit;
    logic       entry_last_in;

    assign transfer = s_axis_vis_tvalid & tready_q;
    assign store    = transfer & (s_axis_vis_tuser | baseline_open_q);
    assign at_limit = &data_beats_q;

    // The 1,024th data beat is stored as the last one, so the baseline ends in
    // the lanes even when its tlast beat is among the discarded ones
    assign entry_last_in = ~s_axis_vis_tuser & (s_axis_vis_tlast | at_limit);

    always_ff @(posedge clk) begin
        if (reset) begin
            baseline_open_q <= 1'b0;
            data_beats_q    <= '0;
        end else if (transfer) begin
            if (s_axis_vis_tuser) begin
                baseline_open_q <= 1'b1;
                data_beats_q    <= '0;
            end else if (baseline_open_q) begin
                data_beats_q <= data_beats_q + 1'b1;
                if (s_axis_vis_tlast || at_limit) begin
                    baseline_open_q <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------
    pointer_t write_pointer_q;
    pointer_t scan_pointer_q;
    pointer_t read_pointer_q;
    pointer_t write_pointer_next;
    pointer_t read_pointer_next;
    logic     full_next;

    assign scan_valid = scan_pointer_q != write_pointer_q;
    assign beat_valid = read_pointer_q != scan_pointer_q;

    assign write_pointer_next = store ? advance(write_pointer_q) : write_pointer_q;
    assign read_pointer_next  = (beat_pop && beat_valid) ? advance(read_pointer_q) : read_pointer_q;

    // tready comes from a flop for the 400 ps output budget, so it follows
    // accept one cycle late and is set from the pointers of the next cycle
    assign full_next = (write_pointer_next[INDEX_BITS-1:0] == read_pointer_next[INDEX_BITS-1:0])
                     & (write_pointer_next[INDEX_BITS] != read_pointer_next[INDEX_BITS]);

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer_q <= '0;
            scan_pointer_q  <= '0;
            read_pointer_q  <= '0;
            tready_q        <= 1'b0;
        end else begin
            write_pointer_q <= write_pointer_next;
            read_pointer_q  <= read_pointer_next;
            tready_q        <= accept & ~full_next;
            if (scan_advance && scan_valid) begin
                scan_pointer_q <= advance(scan_pointer_q);
            end
        end
    end

    assign s_axis_vis_tready = tready_q;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------
    logic [DEPTH-1:0][127:0] entry_data_q;
    logic [DEPTH-1:0]        entry_header_q;
    logic [DEPTH-1:0]        entry_last_q;

    // The free entry at the write pointer takes the bus in every ready cycle,
    // so the data inputs reach flops with no port in their enable. A beat
    // that is not stored is overwritten by the next one. Each entry has a
    // clock gate, so that its flops need no hold multiplexer.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clk;

        frg_clock_gate u_gate (
            .clk         (clk),
            .enable      (tready_q & (write_pointer_q[INDEX_BITS-1:0] == INDEX_BITS'(i))),
            .test_enable (scan_en),
            .force_on    (reset),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data_q[i]   <= s_axis_vis_tdata;
            entry_header_q[i] <= s_axis_vis_tuser;
            entry_last_q[i]   <= entry_last_in;
        end
    end

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------
    logic [INDEX_BITS-1:0] scan_index;
    logic [INDEX_BITS-1:0] read_index;

    assign scan_index = entry_of(scan_pointer_q);
    assign read_index = entry_of(read_pointer_q);

    assign scan_header = entry_header_q[scan_index];
    assign scan_data   = entry_data_q[scan_index];

    assign beat_header = entry_header_q[read_index];
    assign beat_last   = entry_last_q[read_index];
    assign beat_data   = entry_data_q[read_index];

endmodule
