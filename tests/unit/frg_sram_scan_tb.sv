// ============================================================================
// frg_sram_scan_tb.sv
// SRAM wrapper holds the macro off during scan shift
// ============================================================================

module frg_sram_scan_tb;

    logic        clk = 1'b0;
    logic        scan_en;
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;
    logic [63:0] rdata;
    int          errors = 0;

    always #1 clk = ~clk;

    frg_sram_256x64 u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ce),
        .we      (we),
        .addr    (addr),
        .wdata   (wdata),
        .rdata   (rdata)
    );

    task automatic access(input logic shift, input logic write, input logic [7:0] word, input logic [63:0] data);
        scan_en = shift;
        ce      = 1'b1;
        we      = write;
        addr    = word;
        wdata   = data;
        @(posedge clk);
        #0.5;
        ce      = 1'b0;
        scan_en = 1'b0;
    endtask

    task automatic expect_word(input logic [7:0] word, input logic [63:0] data, input string label);
        access(1'b0, 1'b0, word, '0);
        if (rdata !== data) begin
            $display("UNIT FAIL %s: word %0d reads %h, expected %h", label, word, rdata, data);
            errors++;
        end
    endtask

    initial begin
        scan_en = 1'b0;
        ce      = 1'b0;
        we      = 1'b0;
        addr    = '0;
        wdata   = '0;
        @(posedge clk);
        #0.5;

        // Reference words
        for (int word = 0; word < 256; word += 51) begin
            access(1'b0, 1'b1, 8'(word), {32'h5eed_0000 | word, ~(32'h5eed_0000 | word)});
        end

        // Writes during shift must leave every word as it was
        for (int word = 0; word < 256; word += 51) begin
            access(1'b1, 1'b1, 8'(word), 64'hdead_beef_dead_beef);
        end
        for (int word = 0; word < 256; word += 51) begin
            expect_word(8'(word), {32'h5eed_0000 | word, ~(32'h5eed_0000 | word)}, "write during shift");
        end

        // A functional write after shift still lands
        access(1'b0, 1'b1, 8'd7, 64'h0123_4567_89ab_cdef);
        expect_word(8'd7, 64'h0123_4567_89ab_cdef, "write after shift");

        if (errors == 0) begin
            $display("UNIT PASS sram scan hold-off");
        end
        $finish;
    end

endmodule
