// ============================================================================
// frg_facet_table.sv
// Register file, facet table and counters on the compute clock
// ============================================================================

module frg_facet_table #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    input  logic                  req,
    // Byte offset and data bits 31:24 are ignored by the register map
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]           req_addr,
    input  logic [31:0]           req_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                  req_write,
    output logic                  ack,
    output logic [31:0]           ack_rdata,
    output logic                  ack_error,

    output logic                  pause,
    output logic                  drain_request,
    output logic                  clear_request,
    input  logic                  drain_pending,
    input  logic [31:0]           status,
    input  logic                  write_allowed,

    input  logic [2:0]            table_facet,
    input  logic [1:0]            table_row,
    output logic [71:0]           table_coef,
    output logic [23:0]           table_origin,
    output logic [23:0]           ratio,
    output logic [7:0]            facet_enable,

    input  logic [LANES-1:0]      drop_valid,
    input  logic [LANES-1:0][2:0] drop_facet,
    input  logic [7:0]            sat_event
);

    localparam logic [31:0] ID_VALUE = {16'h4652, 8'd8, 8'(LANES)};

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------
    // After reset the request must fall before one is served, so a request
    // that the APB side already ended with an error is not served late.
    logic req_sync;
    logic ready_q;
    logic ack_q;
    logic serve;

    frg_sync u_req_sync (
        .clk (clk),
        .d   (req),
        .q   (req_sync)
    );

    assign serve = ready_q & req_sync;

    always_ff @(posedge clk) begin
        if (reset) begin
            ready_q <= 1'b0;
            ack_q   <= 1'b0;
        end else if (serve) begin
            ready_q <= 1'b0;
            ack_q   <= 1'b1;
        end else if (!ready_q && !req_sync) begin
            ready_q <= 1'b1;
            ack_q   <= 1'b0;
        end
    end

    assign ack = ack_q;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    logic [9:0] word;
    logic [2:0] facet;
    logic [3:0] field;
    logic       in_facets;
    logic       is_id;
    logic       is_ctrl;
    logic       is_status;
    logic       is_ratio;
    logic       is_enable;
    logic       is_coef;
    logic       is_origin;
    logic       is_drops;
    logic       is_sats;
    logic       guarded;
    logic       error;

    // Facet f occupies 0x100 + 64 f to 0x13C + 64 f
    assign word      = req_addr[11:2];
    assign facet     = {req_addr[9], req_addr[7:6]};
    assign field     = req_addr[5:2];
    assign in_facets = (req_addr[11:10] == 2'b00) & (req_addr[9] ^ req_addr[8]);

    assign is_id     = word == 10'h000;
    assign is_ctrl   = word == 10'h001;
    assign is_status = word == 10'h002;
    assign is_ratio  = word == 10'h003;
    assign is_enable = word == 10'h005;
    assign is_coef   = in_facets & (field <= 4'd8);
    assign is_origin = in_facets & (field == 4'd9);
    assign is_drops  = in_facets & (field == 4'd10);
    assign is_sats   = in_facets & (field == 4'd11);

    assign guarded = is_ratio | is_enable | is_coef | is_origin | is_drops | is_sats;

    assign error = ~(is_id | is_ctrl | is_status | guarded)
                 | (req_write & (is_id | is_status))
                 | (req_write & guarded & ~write_allowed);

    // ------------------------------------------------------------------------
    // Control register
    // ------------------------------------------------------------------------
    logic ctrl_write;
    logic pause_q;
    logic drain_request_q;
    logic clear_request_q;

    assign ctrl_write = serve & req_write & is_ctrl;

    always_ff @(posedge clk) begin
        if (reset) begin
            pause_q         <= 1'b1;
            drain_request_q <= 1'b0;
            clear_request_q <= 1'b0;
        end else begin
            drain_request_q <= ctrl_write & req_wdata[1];
            clear_request_q <= ctrl_write & req_wdata[2] & write_allowed;
            if (ctrl_write) begin
                pause_q <= req_wdata[0];
            end
        end
    end

    assign pause         = pause_q;
    assign drain_request = drain_request_q;
    assign clear_request = clear_request_q;

    // ------------------------------------------------------------------------
    // Facet table
    // ------------------------------------------------------------------------
    // Every word has its own clock gate, so the write data and its reset are
    // shared by all words and no flop needs a hold multiplexer
    logic                  write_accepted;
    logic [23:0]           table_data;
    logic                  ratio_clk;
    logic [23:0]           ratio_q;
    logic [7:0][8:0][23:0] coef_q;
    logic [7:0][23:0]      origin_q;

    assign write_accepted = serve & req_write & ~error;
    assign table_data     = reset ? 24'd0 : req_wdata[23:0];

    frg_clock_gate u_ratio_gate (
        .clk         (clk),
        .enable      (write_accepted & is_ratio),
        .test_enable (scan_en),
        .force_on    (reset),
        .gated_clk   (ratio_clk)
    );

    always_ff @(posedge ratio_clk) begin
        ratio_q <= table_data;
    end

    // Words 0 to 8 of a facet are M, word 9 is ORIGIN
    for (genvar f = 0; f < 8; f++) begin : g_facet
        for (genvar j = 0; j < 10; j++) begin : g_word
            logic        word_clk;
            logic [23:0] word_q;

            frg_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_accepted & in_facets & (facet == 3'(f)) & (field == 4'(j))),
                .test_enable (scan_en),
                .force_on    (reset),
                .gated_clk   (word_clk)
            );

            always_ff @(posedge word_clk) begin
                word_q <= table_data;
            end

            if (j < 9) begin : g_coef
                assign coef_q[f][j] = word_q;
            end else begin : g_origin
                assign origin_q[f] = word_q;
            end
        end
    end

    // Geometry read port
    always_comb begin
        case (table_row)
            2'd0:    table_coef = {coef_q[table_facet][2], coef_q[table_facet][1], coef_q[table_facet][0]};
            2'd1:    table_coef = {coef_q[table_facet][5], coef_q[table_facet][4], coef_q[table_facet][3]};
            default: table_coef = {coef_q[table_facet][8], coef_q[table_facet][7], coef_q[table_facet][6]};
        endcase
    end

    assign table_origin = origin_q[table_facet];
    assign ratio        = ratio_q;

    // ------------------------------------------------------------------------
    // Facet enable
    // ------------------------------------------------------------------------
    // Reset sets every bit, so the word takes its own data rather than the
    // table's zeroed write data
    logic       enable_clk;
    logic [7:0] enable_data;
    logic [7:0] enable_q;

    assign enable_data = reset ? 8'hFF : req_wdata[7:0];

    frg_clock_gate u_enable_gate (
        .clk         (clk),
        .enable      (write_accepted & is_enable),
        .test_enable (scan_en),
        .force_on    (reset),
        .gated_clk   (enable_clk)
    );

    always_ff @(posedge enable_clk) begin
        enable_q <= enable_data;
    end

    assign facet_enable = enable_q;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    logic             counter_write;
    logic [7:0]       drop_hit;
    logic [7:0][15:0] drops_q;
    logic [7:0][15:0] sats_q;

    assign counter_write = write_accepted & (is_drops | is_sats);

    always_comb begin
        drop_hit = '0;
        for (int l = 0; l < LANES; l++) begin
            if (drop_valid[l]) begin
                drop_hit[drop_facet[l]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int f = 0; f < 8; f++) begin
            if (reset) begin
                drops_q[f] <= '0;
                sats_q[f]  <= '0;
            end else begin
                if (counter_write && is_drops && facet == 3'(f)) begin
                    drops_q[f] <= '0;
                end else if (drop_hit[f] && !(&drops_q[f])) begin
                    drops_q[f] <= drops_q[f] + 1'b1;
                end
                if (counter_write && is_sats && facet == 3'(f)) begin
                    sats_q[f] <= '0;
                end else if (sat_event[f] && !(&sats_q[f])) begin
                    sats_q[f] <= sats_q[f] + 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    logic [31:0] read_word;

    always_comb begin
        read_word = '0;
        if (is_id) begin
            read_word = ID_VALUE;
        end
        if (is_ctrl) begin
            read_word = {30'b0, drain_pending, pause_q};
        end
        if (is_status) begin
            read_word = status;
        end
        if (is_ratio) begin
            read_word = {8'b0, ratio_q};
        end
        if (is_enable) begin
            read_word = {24'b0, enable_q};
        end
        for (int j = 0; j < 9; j++) begin
            if (is_coef && field == 4'(j)) begin
                read_word = {8'b0, coef_q[facet][j]};
            end
        end
        if (is_origin) begin
            read_word = {8'b0, origin_q[facet]};
        end
        if (is_drops) begin
            read_word = {16'b0, drops_q[facet]};
        end
        if (is_sats) begin
            read_word = {16'b0, sats_q[facet]};
        end
    end

    // Held answer: no reset and no reset-forced enable, so a reset that lands
    // while the acknowledge crosses cannot change what the APB side captures
    logic [31:0] rdata_q;
    logic        error_q;

    always_ff @(posedge clk) begin
        if (serve) begin
            rdata_q <= read_word;
            error_q <= error;
        end
    end

    assign ack_rdata = rdata_q;
    assign ack_error = error_q;

endmodule
