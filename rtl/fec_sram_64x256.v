// ============================================================================
// fec_sram_64x256.v : 64-word by 256-bit single-port SRAM wrapper
// ============================================================================

module fec_sram_64x256 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         enable,
    input  wire         write,
    input  wire [5:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    // Chip enable held low during scan shift
    wire chip_enable = enable & ~scan_en;

    fakeram7_64x256 u_ram (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
