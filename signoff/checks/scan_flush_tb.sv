// ============================================================================
// scan_flush_tb.sv
// Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

    localparam int CHAINS = 16;
    localparam int MAX_CYCLES = 4096;

    logic               clk = 1'b0;
    logic               pclk = 1'b0;
    logic               rst_n = 1'b0;
    logic               presetn = 1'b0;
    logic               scan_en = 1'b1;
    logic [CHAINS-1:0]  scan_in = '0;
    logic [CHAINS-1:0]  scan_out;

    logic [127:0]       s_axis_vis_tdata = '0;
    logic               s_axis_vis_tuser = 1'b0;
    logic               s_axis_vis_tlast = 1'b0;
    logic               s_axis_vis_tvalid = 1'b0;
    logic               s_axis_vis_tready;
    logic [127:0]       m_axis_tile_tdata;
    logic               m_axis_tile_tlast;
    logic               m_axis_tile_tvalid;
    logic               m_axis_tile_tready = 1'b0;
    logic               apb_psel = 1'b0;
    logic               apb_penable = 1'b0;
    logic               apb_pwrite = 1'b0;
    logic [11:0]        apb_paddr = '0;
    logic [31:0]        apb_pwdata = '0;
    logic [31:0]        apb_prdata;
    logic               apb_pready;
    logic               apb_pslverr;

    frg_slice dut (.*);

    // ------------------------------------------------------------------------
    // Shift clocks, both at 10 ns and in phase
    // ------------------------------------------------------------------------
    initial begin
        forever begin
            #5;
            clk = 1'b1;
            pclk = 1'b1;
            #5;
            clk = 1'b0;
            pclk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Each cycle the outputs are recorded and the next inputs applied while
    // the clocks are low, half a period from either edge.
    logic [CHAINS-1:0] pattern [MAX_CYCLES];
    string             stimulus;
    string             response;
    int                cycles;
    int                file;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("response=%s", response)
                || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
            $fatal(1, "scan_flush_tb: +stimulus, +response and +cycles (at most %0d) are needed", MAX_CYCLES);
        end
        $readmemb(stimulus, pattern, 0, cycles - 1);
        file = $fopen(response, "w");

        for (int cycle = 0; cycle < cycles; cycle++) begin
            $fdisplay(file, "%b", scan_out);
            scan_in = pattern[cycle];
            #10;
        end

        $fclose(file);
        $finish;
    end

endmodule
