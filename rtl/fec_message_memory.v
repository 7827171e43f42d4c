// ============================================================================
// fec_message_memory.v : check-message and metric entries of 16 lanes
// ============================================================================

module fec_message_memory (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         enable,
    input  wire         write,
    input  wire [5:0]   address,
    input  wire [511:0] write_data,
    output wire [511:0] read_data
);

    // Lanes 0 to 7
    fec_sram_64x256 u_sram_low (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data[255:0]),
        .read_data  (read_data[255:0])
    );

    // Lanes 8 to 15
    fec_sram_64x256 u_sram_high (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data[511:256]),
        .read_data  (read_data[511:256])
    );

endmodule
