// ============================================================================
// frg_sram_256x64.sv
// Single-port 256 x 64 SRAM wrapper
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
    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (ce & ~scan_en),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
