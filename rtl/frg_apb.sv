// ============================================================================
// frg_apb.sv
// APB3 slave and request side of the register crossing
// ============================================================================

module frg_apb (
    input  logic        pclk,
    input  logic        presetn,
    input  logic        rst_n,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    // Byte offset and data bits 31:24 are ignored by the register map
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic        req,
    output logic [11:0] req_addr,
    output logic [31:0] req_wdata,
    output logic        req_write,
    input  logic        ack,
    input  logic [31:0] ack_rdata,
    input  logic        ack_error
);

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------
    logic preset_n_sync;
    logic compute_reset_n_sync;
    logic ack_sync;
    logic preset;
    logic compute_in_reset;

    frg_sync u_preset_sync (
        .clk (pclk),
        .d   (presetn),
        .q   (preset_n_sync)
    );

    frg_sync u_compute_reset_sync (
        .clk (pclk),
        .d   (rst_n),
        .q   (compute_reset_n_sync)
    );

    frg_sync u_ack_sync (
        .clk (pclk),
        .d   (ack),
        .q   (ack_sync)
    );

    assign preset           = ~preset_n_sync;
    assign compute_in_reset = ~compute_reset_n_sync;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------
    // RELEASE waits for the acknowledge to fall, after reset as well, so that
    // an answer to an abandoned request is never taken for a new one.
    typedef enum logic [1:0] {
        RELEASE,
        IDLE,
        REQUEST
    } state_t;

    state_t state_q;
    logic   access;
    logic   start;
    logic   answer;
    logic   abort;
    logic   reset_seen_q;
    logic   req_q;
    logic   pready_q;
    logic   pslverr_q;

    assign access = apb_psel & apb_penable;
    assign start  = (state_q == IDLE) & access & ~compute_in_reset;
    assign answer = (state_q == REQUEST) & ack_sync;

    // An access that finds the compute domain in reset ends with an error,
    // because that side will not answer until the request falls. The
    // synchronized reset lags the port by up to two cycles, so an access that
    // starts as rst_n rises is given one wait state to see the reset end.
    assign abort = ((state_q == IDLE) & access & compute_in_reset & reset_seen_q)
                 | ((state_q == REQUEST) & ~ack_sync & compute_in_reset);

    always_ff @(posedge pclk) begin
        if (preset) begin
            state_q      <= RELEASE;
            req_q        <= 1'b0;
            pready_q     <= 1'b0;
            pslverr_q    <= 1'b0;
            reset_seen_q <= 1'b0;
        end else begin
            pready_q     <= answer | abort;
            pslverr_q    <= answer ? ack_error : abort;
            reset_seen_q <= (state_q == IDLE) & access & compute_in_reset & ~reset_seen_q;
            case (state_q)
                RELEASE: begin
                    if (!ack_sync) begin
                        state_q <= IDLE;
                    end
                end
                IDLE: begin
                    if (start) begin
                        req_q   <= 1'b1;
                        state_q <= REQUEST;
                    end else if (abort) begin
                        state_q <= RELEASE;
                    end
                end
                REQUEST: begin
                    if (answer || abort) begin
                        req_q   <= 1'b0;
                        state_q <= RELEASE;
                    end
                end
                default: begin
                    state_q <= RELEASE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Held request and answer
    // ------------------------------------------------------------------------
    // No reset here. The address and data stay put while the compute side may
    // still be serving a request that a presetn cut short.
    logic [11:2] addr_q;
    logic [23:0] wdata_q;
    logic        write_q;
    logic [31:0] prdata_q;

    always_ff @(posedge pclk) begin
        if (start) begin
            addr_q  <= apb_paddr[11:2];
            wdata_q <= apb_pwdata[23:0];
            write_q <= apb_pwrite;
        end
    end

    // A read that ends with an error returns zero. An unmapped word answers
    // zero, and an abort clears the held data.
    always_ff @(posedge pclk) begin
        if (preset || abort) begin
            prdata_q <= '0;
        end else if (answer) begin
            prdata_q <= ack_rdata;
        end
    end

    assign req       = req_q;
    assign req_addr  = {addr_q, 2'b00};
    assign req_wdata = {8'b0, wdata_q};
    assign req_write = write_q;

    assign apb_prdata  = prdata_q;
    assign apb_pready  = pready_q;
    assign apb_pslverr = pslverr_q;

endmodule
