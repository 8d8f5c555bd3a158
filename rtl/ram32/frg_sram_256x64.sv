// ============================================================================
// frg_sram_256x64.sv
// 256 x 64 SRAM wrapper built from two 256 x 32 macros
// ============================================================================

module frg_sram_256x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    // Shift drives the address and data with arbitrary values, so the chip
    // enable is held off while scan_en is high
    logic chip_enable;

    assign chip_enable = ce & ~scan_en;

    // The macro draws its energy on every clock edge, enabled or not, and at
    // L = 2 a tile's macros are accessed in two cycles of four, so both are
    // clocked only in the cycles of an access. The macro has no reset, so
    // the gate is never forced on.
    logic macro_clk;

    frg_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (chip_enable),
        .test_enable (scan_en),
        .force_on    (1'b0),
        .gated_clk   (macro_clk)
    );

    // I accumulator
    fakeram7_256x32 u_macro_i (
        .clk     (macro_clk),
        .ce_in   (chip_enable),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata[31:0]),
        .rd_out  (rdata[31:0])
    );

    // Q accumulator
    fakeram7_256x32 u_macro_q (
        .clk     (macro_clk),
        .ce_in   (chip_enable),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata[63:32]),
        .rd_out  (rdata[63:32])
    );

endmodule
