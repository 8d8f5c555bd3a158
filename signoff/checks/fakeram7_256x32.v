// ============================================================================
// fakeram7_256x32.v
// SRAM macro model for the scan shift
// ============================================================================

`timescale 1ns/1ps

// The chip enable is held off while scan_en is high, so the shift never
// reads or writes the array and the read data stays unknown.
module fakeram7_256x32 (
    output [31:0] rd_out,
    input  [7:0]  addr_in,
    input         we_in,
    input  [31:0] wd_in,
    input         clk,
    input         ce_in
);

    assign rd_out = {32{1'bx}};

endmodule
