// ============================================================================
// frg_sram32_tb.sv
// Unit test of the two-macro SRAM wrapper
// ============================================================================

`timescale 1ns/1ps

module frg_sram32_tb;

    localparam int WORDS         = 256;
    localparam int RANDOM_CYCLES = 4000;
    localparam int MAX_FAILURES  = 10;

    // ------------------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------------------
    logic   clk = 1'b0;
    longint cycle = 0;

    always #1 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------
    logic        scan_en = 1'b0;
    logic        ce = 1'b0;
    logic        we = 1'b0;
    logic [7:0]  addr = '0;
    logic [63:0] wdata = '0;
    logic [63:0] rdata;

    frg_sram_256x64 u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ce),
        .we      (we),
        .addr    (addr),
        .wdata   (wdata),
        .rdata   (rdata)
    );

    // ------------------------------------------------------------------------
    // Clock edges at each macro
    // ------------------------------------------------------------------------
    longint edges_i = 0;
    longint edges_q = 0;

    always @(posedge u_sram.u_macro_i.clk) begin
        edges_i++;
    end

    always @(posedge u_sram.u_macro_q.clk) begin
        edges_q++;
    end

    // ------------------------------------------------------------------------
    // Failure report
    // ------------------------------------------------------------------------
    int failures = 0;

    function automatic void fail(input string reason);
        failures++;
        if (failures > MAX_FAILURES) begin
            return;
        end
        $display("UNIT FAIL %s (cycle %0d)", reason, cycle);
        if (failures == MAX_FAILURES) begin
            $display("UNIT FAIL stopped after %0d failures", failures);
            $finish;
        end
    endfunction

    // ------------------------------------------------------------------------
    // One cycle against the reference words
    // ------------------------------------------------------------------------
    // Inputs change half a cycle after the rising edge, while the gate's
    // latch is closed, and every result is checked at the same point of the
    // next cycle.
    logic [63:0] model [WORDS];

    task automatic step(input logic shift, input logic enable, input logic write, input logic [7:0] word,
                        input logic [63:0] data, input string label);
        longint before_i;
        longint before_q;
        logic   access;
        logic   clocked;

        scan_en = shift;
        ce      = enable;
        we      = write;
        addr    = word;
        wdata   = data;
        access  = enable & ~shift;
        clocked = enable | shift;

        @(negedge clk);
        if (u_sram.u_macro_i.ce_in !== access || u_sram.u_macro_q.ce_in !== access) begin
            fail($sformatf("%s: macro enables %b %b with ce %b scan_en %b", label, u_sram.u_macro_i.ce_in,
                           u_sram.u_macro_q.ce_in, enable, shift));
        end

        before_i = edges_i;
        before_q = edges_q;
        @(posedge clk);
        #0.5;

        if (edges_i - before_i != longint'(clocked) || edges_q - before_q != longint'(clocked)) begin
            fail($sformatf("%s: macro edges %0d %0d with ce %b scan_en %b, expected %0d", label,
                           edges_i - before_i, edges_q - before_q, enable, shift, clocked));
        end

        if (access && write) begin
            model[word] = data;
        end
        else if (access && rdata !== model[word]) begin
            fail($sformatf("%s: word %0d reads %h, expected %h", label, word, rdata, model[word]));
        end
    endtask

    // Different I and Q halves in every word, so that crossed halves show
    function automatic logic [63:0] pattern(input int word, input logic [31:0] salt);
        logic [31:0] i_half;
        logic [31:0] q_half;
        i_half = salt ^ {8'(word), 8'h11, ~8'(word), 8'h22};
        q_half = ~salt ^ {8'h33, 8'(word), 8'h44, 8'(word)};
        return {q_half, i_half};
    endfunction

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------
    initial begin
        @(posedge clk);
        #0.5;

        // Whole words through both macros
        for (int word = 0; word < WORDS; word++) begin
            step(1'b0, 1'b1, 1'b1, 8'(word), pattern(word, 32'h5eed_c0de), "fill");
        end
        for (int word = 0; word < WORDS; word++) begin
            step(1'b0, 1'b1, 1'b0, 8'(word), '0, "read back");
        end

        // Half-word patterns, each half alone
        step(1'b0, 1'b1, 1'b1, 8'd17, 64'h0000_0000_ffff_ffff, "I half");
        step(1'b0, 1'b1, 1'b0, 8'd17, '0, "I half");
        step(1'b0, 1'b1, 1'b1, 8'd18, 64'hffff_ffff_0000_0000, "Q half");
        step(1'b0, 1'b1, 1'b0, 8'd18, '0, "Q half");

        // Gate closed while idle
        for (int count = 0; count < 16; count++) begin
            step(1'b0, 1'b0, count[0], 8'(count * 13), 64'hdead_beef_dead_beef, "idle");
        end

        // Shift: gate open, writes held off
        for (int count = 0; count < 32; count++) begin
            step(1'b1, count[1], 1'b1, 8'(count * 7), 64'hdead_beef_dead_beef, "shift");
        end
        for (int word = 0; word < WORDS; word++) begin
            step(1'b0, 1'b1, 1'b0, 8'(word), '0, "after shift");
        end

        // Accesses in two cycles of four, as at two lanes
        for (int count = 0; count < 64; count++) begin
            step(1'b0, count[1] == count[0], count[0], 8'(count * 5), pattern(count, 32'h0f0f_1234), "two in four");
        end

        // Random accesses, idle cycles and shift
        for (int count = 0; count < RANDOM_CYCLES; count++) begin
            logic shift;
            logic enable;
            logic write;
            shift  = ($urandom % 10) == 0;
            enable = ($urandom % 2) == 0;
            write  = ($urandom % 2) == 0;
            step(shift, enable, write, 8'($urandom), {$urandom, $urandom}, "random");
        end

        $display("UNIT %s sram32 wrapper: %0d cycles, macro edges %0d and %0d, %0d failures",
                 failures == 0 ? "PASS" : "FAIL", cycle, edges_i, edges_q, failures);
        $finish;
    end

    // Watchdog
    initial begin
        #100000;
        $display("UNIT FAIL watchdog");
        $finish;
    end

endmodule
