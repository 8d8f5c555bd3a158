// ============================================================================
// frg_clock_gate.sv
// Integrated clock gate wrapper
// ============================================================================

module frg_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    input  logic force_on,
    output logic gated_clk
);

    // Forced on during reset so that every gated flop sees the synchronous reset
    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable | force_on),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
