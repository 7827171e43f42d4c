// ============================================================================
// fec_clock_gate.v : integrated clock gate for one register bank
// ============================================================================

module fec_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire reset,
    input  wire scan_en,
    output wire gated_clk
);

    // Reset opens the gate so that a synchronous reset reaches every bank.
    wire gate_enable = enable | reset;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (gate_enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
