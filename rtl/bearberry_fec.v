// ============================================================================
// bearberry_fec.v : LDPC and turbo decoding slot, top level
// ============================================================================

module bearberry_fec (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         op_valid,
    input  wire [95:0]  op_data,
    output wire         op_ready,
    input  wire         vld_valid,
    input  wire [511:0] vld_data,
    output wire         vld_ready,
    output wire         vst_valid,
    output wire [511:0] vst_data,
    input  wire         vst_ready,
    output wire [31:0]  status,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    // Chains are stitched by the flow
    assign scan_out = 8'd0;

    // Entry reset register
    wire reset_request = ~rst_n;
    reg  reset;

    always @(posedge clk) begin
        reset <= reset_request;
    end

    // ------------------------------------------------------------------------
    // Intake
    // ------------------------------------------------------------------------

    wire         load_valid;
    wire         load_second;
    wire         load_take;
    wire         store_sent;
    wire [1:0]   bank_enable;
    wire [1:0]   bank_write;
    wire [1:0]   bank_writeback;
    wire [1:0]   bank_load;
    wire [5:0]   bank0_address;
    wire [5:0]   bank1_address;
    wire         read_bank;
    wire         read_valid;
    wire         read_store;
    wire [5:0]   shift_direct;
    wire [5:0]   shift_wrapped;
    wire [6:0]   direct_lanes;
    wire [63:0]  lane_mask;
    wire         intake_issue_valid;
    wire [31:0]  intake_issue_control;
    wire         writeback_expected;
    wire         column_valid;
    wire         column_last;
    wire         column_codeword;
    wire         column_restart;
    wire [5:0]   layers;
    wire         result_saturation;
    wire         column_changed;
    wire [1:0]   done;

    fec_intake u_intake (
        .clk                (clk),
        .reset              (reset),
        .reset_request      (reset_request),
        .scan_en            (scan_en),
        .op_valid           (op_valid),
        .op_data            (op_data),
        .op_ready           (op_ready),
        .load_valid         (load_valid),
        .load_second        (load_second),
        .load_take          (load_take),
        .store_sent         (store_sent),
        .bank_enable        (bank_enable),
        .bank_write         (bank_write),
        .bank_writeback     (bank_writeback),
        .bank_load          (bank_load),
        .bank0_address      (bank0_address),
        .bank1_address      (bank1_address),
        .read_bank          (read_bank),
        .read_valid         (read_valid),
        .read_store         (read_store),
        .shift_direct       (shift_direct),
        .shift_wrapped      (shift_wrapped),
        .direct_lanes       (direct_lanes),
        .lane_mask          (lane_mask),
        .issue_valid        (intake_issue_valid),
        .issue_control      (intake_issue_control),
        .writeback_expected (writeback_expected),
        .column_valid       (column_valid),
        .column_last        (column_last),
        .column_codeword    (column_codeword),
        .column_restart     (column_restart),
        .layers             (layers),
        .result_saturation  (result_saturation),
        .done               (done),
        .status             (status)
    );

    // ------------------------------------------------------------------------
    // LLR memory and shifter
    // ------------------------------------------------------------------------

    wire [511:0] writeback_data;
    wire [511:0] read_data;
    wire         shifted_valid;
    wire         shifted_store;
    wire [511:0] shifted_data;
    wire [511:0] issue_data;
    reg          store_valid;

    fec_llr_memory u_llr_memory (
        .clk            (clk),
        .reset          (reset),
        .reset_request  (reset_request),
        .scan_en        (scan_en),
        .bank_enable    (bank_enable),
        .bank_write     (bank_write),
        .bank_writeback (bank_writeback),
        .bank_load      (bank_load),
        .bank0_address  (bank0_address),
        .bank1_address  (bank1_address),
        .read_bank      (read_bank),
        .writeback_data (writeback_data),
        .read_data      (read_data),
        .vld_valid      (vld_valid),
        .vld_data       (vld_data),
        .vld_ready      (vld_ready),
        .load_valid     (load_valid),
        .load_second    (load_second),
        .load_take      (load_take),
        .store_valid    (store_valid),
        .store_data     (issue_data),
        .vst_valid      (vst_valid),
        .vst_data       (vst_data),
        .vst_ready      (vst_ready),
        .store_sent     (store_sent)
    );

    fec_cyclic_shifter u_shifter (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .read_valid    (read_valid),
        .read_store    (read_store),
        .shift_direct  (shift_direct),
        .shift_wrapped (shift_wrapped),
        .direct_lanes  (direct_lanes),
        .lane_mask     (lane_mask),
        .read_data     (read_data),
        .shifted_valid (shifted_valid),
        .shifted_store (shifted_store),
        .shifted_data  (shifted_data)
    );

    // Store word valid with the issue_data registers
    always @(posedge clk) begin
        if (reset) begin
            store_valid <= 1'b0;
        end else begin
            store_valid <= shifted_valid & shifted_store;
        end
    end

    // ------------------------------------------------------------------------
    // Partition boundary registers
    // ------------------------------------------------------------------------

    wire [3:0]   partition_reset_n;
    wire [3:0]   issue_valid;
    wire [191:0] issue_control;
    wire [511:0] result_data;
    wire [3:0]   partition_result_valid;
    wire [511:0] partition_result_data;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]  partition_result_flags;
    wire [15:0]  partition_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]   sign_change;
    wire [3:0]   saturated;
    wire [63:0]  column_signs;

    genvar part;
    genvar lane;
    generate
        for (part = 0; part < 4; part = part + 1) begin : boundary
            reg         reset_n;
            reg         control_valid;
            reg [47:0]  control;
            reg [127:0] operand;
            reg         result_valid;
            reg [1:0]   result_flags;
            reg [127:0] result;
            wire        control_clock;
            wire        operand_clock;
            wire        result_clock;

            fec_clock_gate u_control_gate (
                .clk       (clk),
                .enable    (intake_issue_valid),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (control_clock)
            );

            fec_clock_gate u_operand_gate (
                .clk       (clk),
                .enable    (shifted_valid),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (operand_clock)
            );

            fec_clock_gate u_result_gate (
                .clk       (clk),
                .enable    (writeback_expected),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (result_clock)
            );

            // Edge 0: control, lane enables below Z
            always @(posedge clk) begin
                if (reset) begin
                    reset_n <= 1'b0;
                    control_valid <= 1'b0;
                end else begin
                    reset_n <= 1'b1;
                    control_valid <= intake_issue_valid;
                end
            end

            always @(posedge control_clock) begin
                control <= {lane_mask[16*part +: 16], intake_issue_control};
            end

            // Edge 2: shifter output slice
            always @(posedge operand_clock) begin
                operand <= shifted_data[128*part +: 128];
            end

            // Edge 6: result input
            always @(posedge clk) begin
                if (reset) begin
                    result_valid <= 1'b0;
                    result_flags <= 2'd0;
                end else begin
                    result_valid <= partition_result_valid[part];
                    result_flags <= partition_result_flags[4*part +: 2];
                end
            end

            always @(posedge result_clock) begin
                result <= partition_result_data[128*part +: 128];
            end

            assign partition_reset_n[part] = reset_n;
            assign issue_valid[part] = control_valid;
            assign issue_control[48*part +: 48] = control;
            assign issue_data[128*part +: 128] = operand;
            assign result_data[128*part +: 128] = result;
            assign sign_change[part] = result_valid & result_flags[0];
            assign saturated[part] = result_flags[1];

            for (lane = 0; lane < 16; lane = lane + 1) begin : sign_lane
                assign column_signs[16*part+lane] = result[8*lane+7];
            end
        end
    endgenerate

    assign writeback_data = result_data;
    assign column_changed = |sign_change;
    assign result_saturation = |saturated;

    // ------------------------------------------------------------------------
    // Partitions, lanes 16p to 16p+15
    // ------------------------------------------------------------------------

    fec_partition u_partition0 (
        .clk           (clk),
        .rst_n         (partition_reset_n[0]),
        .issue_valid   (issue_valid[0]),
        .issue_control (issue_control[47:0]),
        .issue_data    (issue_data[127:0]),
        .result_valid  (partition_result_valid[0]),
        .result_data   (partition_result_data[127:0]),
        .result_flags  (partition_result_flags[3:0]),
        .scan_en       (scan_en),
        .scan_in       (4'd0),
        .scan_out      (partition_scan_out[3:0])
    );

    fec_partition u_partition1 (
        .clk           (clk),
        .rst_n         (partition_reset_n[1]),
        .issue_valid   (issue_valid[1]),
        .issue_control (issue_control[95:48]),
        .issue_data    (issue_data[255:128]),
        .result_valid  (partition_result_valid[1]),
        .result_data   (partition_result_data[255:128]),
        .result_flags  (partition_result_flags[7:4]),
        .scan_en       (scan_en),
        .scan_in       (4'd0),
        .scan_out      (partition_scan_out[7:4])
    );

    fec_partition u_partition2 (
        .clk           (clk),
        .rst_n         (partition_reset_n[2]),
        .issue_valid   (issue_valid[2]),
        .issue_control (issue_control[143:96]),
        .issue_data    (issue_data[383:256]),
        .result_valid  (partition_result_valid[2]),
        .result_data   (partition_result_data[383:256]),
        .result_flags  (partition_result_flags[11:8]),
        .scan_en       (scan_en),
        .scan_in       (4'd0),
        .scan_out      (partition_scan_out[11:8])
    );

    fec_partition u_partition3 (
        .clk           (clk),
        .rst_n         (partition_reset_n[3]),
        .issue_valid   (issue_valid[3]),
        .issue_control (issue_control[191:144]),
        .issue_data    (issue_data[511:384]),
        .result_valid  (partition_result_valid[3]),
        .result_data   (partition_result_data[511:384]),
        .result_flags  (partition_result_flags[15:12]),
        .scan_en       (scan_en),
        .scan_in       (4'd0),
        .scan_out      (partition_scan_out[15:12])
    );

    // ------------------------------------------------------------------------
    // Syndrome
    // ------------------------------------------------------------------------

    fec_syndrome_check u_syndrome (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .lane_mask        (lane_mask),
        .layers           (layers),
        .column_valid     (column_valid),
        .column_last      (column_last),
        .column_codeword  (column_codeword),
        .column_restart   (column_restart),
        .column_changed   (column_changed),
        .column_signs     (column_signs),
        .done             (done)
    );

endmodule
