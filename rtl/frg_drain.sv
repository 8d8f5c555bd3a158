// ============================================================================
// frg_drain.sv
// Tile read-out sequence and output stream
// ============================================================================

module frg_drain (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             start,
    output logic             active,

    output logic [7:0]       drain_read,
    output logic [7:0]       drain_write,
    output logic [7:0]       drain_addr,
    input  logic [7:0][63:0] tile_data,

    output logic [127:0]     m_axis_tile_tdata,
    output logic             m_axis_tile_tlast,
    output logic             m_axis_tile_tvalid,
    input  logic             m_axis_tile_tready
);

    localparam int QUEUE_DEPTH = 3;

    logic pop;

    // ------------------------------------------------------------------------
    // Read sequence
    // ------------------------------------------------------------------------
    // Beat n reads word n[8:1] of the tile pair {n[9], n[0]}, so the two pairs
    // of a group alternate and every macro sees a read and then its zero
    // write in the next cycle.
    logic        active_q;
    logic        tlast_q;
    logic [10:0] next_beat_q;
    logic [1:0]  next_pair;
    logic [2:0]  credit_q;
    logic [2:0]  in_use;
    logic        issue;

    assign next_pair = {next_beat_q[9], next_beat_q[0]};

    // Credits count the reads whose beats have not left. The output register
    // and the queue hold four beats, so a read is issued only when one of the
    // four will be free, and tready can stop the stream in any cycle.
    logic [7:0] read_mask_q;
    logic       read_valid;

    assign read_valid = |read_mask_q;
    assign in_use     = credit_q + {2'b0, read_valid};
    assign issue      = active_q & ~next_beat_q[10] & (~in_use[2] | pop);

    always_ff @(posedge clk) begin
        if (reset) begin
            active_q    <= 1'b0;
            next_beat_q <= '0;
            credit_q    <= '0;
        end else begin
            credit_q <= in_use - {2'b0, pop};
            if (start && !active_q) begin
                active_q    <= 1'b1;
                next_beat_q <= '0;
            end else begin
                if (pop && tlast_q) begin
                    active_q <= 1'b0;
                end
                if (issue) begin
                    next_beat_q <= next_beat_q + 1'b1;
                end
            end
        end
    end

    assign active = active_q;

    // Read, zero write, capture
    logic [7:0] read_word_q;
    logic [1:0] read_pair_q;
    logic       read_last_q;
    logic [7:0] write_mask_q;
    logic [1:0] write_pair_q;
    logic       write_last_q;
    logic       capture_q;
    logic [1:0] capture_pair_q;
    logic       capture_last_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_mask_q    <= '0;
            read_word_q    <= '0;
            read_pair_q    <= '0;
            read_last_q    <= 1'b0;
            write_mask_q   <= '0;
            write_pair_q   <= '0;
            write_last_q   <= 1'b0;
            capture_q      <= 1'b0;
            capture_pair_q <= '0;
            capture_last_q <= 1'b0;
        end else begin
            read_mask_q <= issue ? (8'b11 << {next_pair, 1'b0}) : 8'b0;
            if (issue) begin
                read_word_q <= next_beat_q[8:1];
                read_pair_q <= next_pair;
                read_last_q <= &next_beat_q[9:0];
            end
            write_mask_q   <= read_mask_q;
            write_pair_q   <= read_pair_q;
            write_last_q   <= read_last_q;
            capture_q      <= |write_mask_q;
            capture_pair_q <= write_pair_q;
            capture_last_q <= write_last_q;
        end
    end

    assign drain_read  = read_mask_q;
    assign drain_write = write_mask_q;
    assign drain_addr  = read_word_q;

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------
    // An output register with a three-entry queue behind it. Only the output
    // register and the queue pointers depend on tready, which arrives late.
    logic                          push;
    logic                          push_last;
    logic [127:0]                  push_data;
    logic                          load_output;
    logic                          queue_empty;
    logic                          queue_take;
    logic                          queue_bypass;
    logic [QUEUE_DEPTH-1:0][127:0] queue_data_q;
    logic [QUEUE_DEPTH-1:0]        queue_last_q;
    logic [1:0]                    queue_write_q;
    logic [1:0]                    queue_read_q;
    logic [1:0]                    queue_count_q;
    logic                          tvalid_q;
    logic [127:0]                  tdata_q;

    function automatic logic [1:0] queue_advance(input logic [1:0] index);
        return (index == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : index + 2'd1;
    endfunction

    // Read data reaches the tile's read register two cycles after the read
    assign push      = capture_q;
    assign push_last = capture_last_q;
    assign push_data = {tile_data[{capture_pair_q, 1'b1}], tile_data[{capture_pair_q, 1'b0}]};

    assign pop          = tvalid_q & m_axis_tile_tready;
    assign load_output  = ~tvalid_q | pop;
    assign queue_empty  = queue_count_q == 2'd0;
    assign queue_take   = load_output & ~queue_empty;
    assign queue_bypass = load_output & queue_empty;

    // The credits keep the slot at the write index free whenever a beat
    // arrives, so it is written on every push and its enable needs no tready
    // Each slot has a clock gate, so that its flops need no hold multiplexer
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
        logic slot_clk;

        frg_clock_gate u_gate (
            .clk         (clk),
            .enable      (push & (queue_write_q == 2'(i))),
            .test_enable (scan_en),
            .force_on    (reset),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            queue_data_q[i] <= push_data;
            queue_last_q[i] <= push_last;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_write_q <= '0;
            queue_read_q  <= '0;
            queue_count_q <= '0;
        end else begin
            if (push && !queue_bypass) begin
                queue_write_q <= queue_advance(queue_write_q);
            end
            if (queue_take) begin
                queue_read_q <= queue_advance(queue_read_q);
            end
            queue_count_q <= queue_count_q + {1'b0, push & ~queue_bypass} - {1'b0, queue_take};
        end
    end

    // Queue head
    // The read index never reaches 3, and that index reads zero.
    logic [127:0] head_data;
    logic         head_last;

    always_comb begin
        head_data = '0;
        head_last = 1'b0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            if (queue_read_q == 2'(i)) begin
                head_data = queue_data_q[i];
                head_last = queue_last_q[i];
            end
        end
    end

    // Stream register
    always_ff @(posedge clk) begin
        if (reset) begin
            tvalid_q <= 1'b0;
            tlast_q  <= 1'b0;
        end else if (load_output) begin
            tvalid_q <= ~queue_empty | push;
            tlast_q  <= queue_empty ? push_last : head_last;
        end
    end

    always_ff @(posedge clk) begin
        if (load_output) begin
            tdata_q <= queue_empty ? push_data : head_data;
        end
    end

    assign m_axis_tile_tvalid = tvalid_q;
    assign m_axis_tile_tlast  = tlast_q;
    assign m_axis_tile_tdata  = tdata_q;

endmodule
