// ============================================================================
// fec_llr_memory.v : posterior LLR banks, load and store ports
// ============================================================================

module fec_llr_memory (
    input  wire         clk,
    input  wire         reset,
    input  wire         reset_request,
    input  wire         scan_en,

    input  wire [1:0]   bank_enable,
    input  wire [1:0]   bank_write,
    input  wire [1:0]   bank_writeback,
    input  wire [1:0]   bank_load,
    input  wire [5:0]   bank0_address,
    input  wire [5:0]   bank1_address,
    input  wire         read_bank,
    input  wire [511:0] writeback_data,
    output wire [511:0] read_data,

    input  wire         vld_valid,
    input  wire [511:0] vld_data,
    output wire         vld_ready,
    output wire         load_valid,
    output wire         load_second,
    input  wire         load_take,

    input  wire         store_valid,
    input  wire [511:0] store_data,
    output reg          vst_valid,
    output reg  [511:0] vst_data,
    input  wire         vst_ready,
    output wire         store_sent
);

    // ------------------------------------------------------------------------
    // Load skid
    // ------------------------------------------------------------------------

    wire [1:0]    load_select;
    wire [1023:0] load_entries;

    fec_skid_buffer #(
        .WIDTH         (512),
        .ALTERNATE     (1)
    ) u_load_skid (
        .clk           (clk),
        .reset         (reset),
        .reset_request (reset_request),
        .scan_en       (scan_en),
        .in_valid      (vld_valid),
        .in_data       (vld_data),
        .in_ready      (vld_ready),
        .out_valid     (load_valid),
        .out_second    (load_second),
        .out_select    (load_select),
        .out_entries   (load_entries),
        .out_take      (load_take)
    );

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    // Write data: write-back or the oldest load word, one AND-OR per bit
    wire [1:0]   bank0_load = {2{bank_load[0]}} & load_select;
    wire [1:0]   bank1_load = {2{bank_load[1]}} & load_select;
    wire [511:0] bank0_write_data = ({512{bank_writeback[0]}} & writeback_data) | ({512{bank0_load[0]}} & load_entries[511:0]) | ({512{bank0_load[1]}} & load_entries[1023:512]);
    wire [511:0] bank1_write_data = ({512{bank_writeback[1]}} & writeback_data) | ({512{bank1_load[0]}} & load_entries[511:0]) | ({512{bank1_load[1]}} & load_entries[1023:512]);
    wire [511:0] bank0_read_data;
    wire [511:0] bank1_read_data;

    fec_sram_64x256 u_bank0_low (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank0_address),
        .write_data (bank0_write_data[255:0]),
        .read_data  (bank0_read_data[255:0])
    );

    fec_sram_64x256 u_bank0_high (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank0_address),
        .write_data (bank0_write_data[511:256]),
        .read_data  (bank0_read_data[511:256])
    );

    fec_sram_64x256 u_bank1_low (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank1_address),
        .write_data (bank1_write_data[255:0]),
        .read_data  (bank1_read_data[255:0])
    );

    fec_sram_64x256 u_bank1_high (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank1_address),
        .write_data (bank1_write_data[511:256]),
        .read_data  (bank1_read_data[511:256])
    );

    // Bank select, one register per bank
    reg read_from0;
    reg read_from1;

    always @(posedge clk) begin
        read_from0 <= ~read_bank;
        read_from1 <= read_bank;
    end

    assign read_data = ({512{read_from0}} & bank0_read_data) | ({512{read_from1}} & bank1_read_data);

    // ------------------------------------------------------------------------
    // Store output register and skid
    // ------------------------------------------------------------------------

    // Entry pointers are one-hot, and the output source selects are
    // registered from the next state, so each output bit is one AND-OR tree.
    reg  [1:0] skid_count;
    reg  [2:0] skid_read;
    reg  [2:0] skid_write;
    reg  [2:0] output_from_skid;
    reg        output_from_store;

    // vst_ready reaches these enables without a register
    wire       output_free = ~vst_valid | vst_ready;
    wire       skid_any = ~output_from_store;
    wire       output_load = output_free & (skid_any | store_valid);
    wire       skid_push = store_valid & (skid_any | ~output_free);
    wire       skid_pop = output_free & skid_any;
    wire [1:0] skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    wire [2:0] skid_read_next = skid_pop ? {skid_read[1:0], skid_read[2]} : skid_read;
    wire       skid_empty_next = skid_count_next == 2'd0;

    assign store_sent = vst_valid & vst_ready;

    always @(posedge clk) begin
        if (reset) begin
            vst_valid <= 1'b0;
            skid_count <= 2'd0;
            skid_read <= 3'b001;
            skid_write <= 3'b001;
            output_from_skid <= 3'b000;
            output_from_store <= 1'b1;
        end else begin
            vst_valid <= ~reset_request & (~output_free | skid_any | store_valid);
            skid_count <= skid_count_next;
            skid_read <= skid_read_next;
            skid_write <= skid_push ? {skid_write[1:0], skid_write[2]} : skid_write;
            output_from_skid <= skid_read_next & {3{~skid_empty_next}};
            output_from_store <= skid_empty_next;
        end
    end

    // Skid entries
    wire [1535:0] skid_data;

    genvar entry;
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : skid_entry
            reg  [511:0] word;
            wire         entry_clock;

            fec_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (skid_push & skid_write[entry]),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );

            always @(posedge entry_clock) begin
                word <= store_data;
            end

            assign skid_data[512*entry +: 512] = word;
        end
    endgenerate

    // Output register
    wire output_clock;

    fec_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (output_load),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (output_clock)
    );

    always @(posedge output_clock) begin
        vst_data <= ({512{output_from_skid[0]}} & skid_data[511:0]) | ({512{output_from_skid[1]}} & skid_data[1023:512]) | ({512{output_from_skid[2]}} & skid_data[1535:1024]) | ({512{output_from_store}} & store_data);
    end

endmodule
