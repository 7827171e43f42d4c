// ============================================================================
// fec_partition.v : hardened partition of 16 decoding lanes
// ============================================================================

module fec_partition #(
    parameter VECTOR_REGISTERS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         issue_valid,
    input  wire [47:0]  issue_control,
    input  wire [127:0] issue_data,
    output wire         result_valid,
    output wire [127:0] result_data,
    output wire [3:0]   result_flags,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    localparam GROUPS = (VECTOR_REGISTERS + 3) / 4;

    // Chains are stitched by the flow
    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    wire                        reset;
    wire                        memory_enable;
    wire                        memory_write;
    wire [5:0]                  memory_address;
    wire                        read_update;
    wire                        read_first;
    wire                        read_entry_valid;
    wire                        read_init;
    wire [3:0]                  read_column;
    wire [9:0]                  read_column_select;
    wire [2:0]                  read_offset;
    wire                        read_mload;
    wire                        read_data_load;
    wire                        read_butterfly;
    wire [VECTOR_REGISTERS-1:0] read_register_a;
    wire [VECTOR_REGISTERS-1:0] read_register_b;
    wire [15:0]                 read_lane_enable;
    wire                        compute_update;
    wire                        compute_first;
    wire [3:0]                  compute_column;
    wire [9:0]                  compute_column_select;
    wire [2:0]                  compute_offset;
    wire [17:0]                 compute_queue_write;
    wire                        compute_rload;
    wire                        compute_mload;
    wire                        compute_butterfly;
    wire                        compute_step;
    wire [VECTOR_REGISTERS-1:0] compute_write;
    wire [VECTOR_REGISTERS-1:0] compute_write_second;
    wire [15:0]                 compute_lane_enable;
    wire                        output_pop;
    wire [17:0]                 output_queue_select;
    wire [3:0]                  output_state_select;
    wire [3:0]                  output_column;
    wire [9:0]                  output_column_select;
    wire [15:0]                 output_pop_lane_enable;
    wire                        output_close;
    wire [2:0]                  output_copy_select;
    wire                        output_mstore;
    wire                        output_rstore;
    wire                        output_result_load;
    wire [GROUPS-1:0]           output_store_group;
    wire [3:0]                  output_store_byte;
    wire [15:0]                 output_lane_enable;
    wire [15:0]                 lane_sign_change;
    wire [15:0]                 lane_saturated;

    fec_partition_control #(
        .VECTOR_REGISTERS (VECTOR_REGISTERS),
        .GROUPS           (GROUPS)
    ) u_control (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (scan_en),
        .issue_valid            (issue_valid),
        .issue_control          (issue_control),
        .reset                  (reset),
        .memory_enable          (memory_enable),
        .memory_write           (memory_write),
        .memory_address         (memory_address),
        .read_update            (read_update),
        .read_first             (read_first),
        .read_entry_valid       (read_entry_valid),
        .read_init              (read_init),
        .read_column            (read_column),
        .read_column_select     (read_column_select),
        .read_offset            (read_offset),
        .read_mload             (read_mload),
        .read_data_load         (read_data_load),
        .read_butterfly         (read_butterfly),
        .read_register_a        (read_register_a),
        .read_register_b        (read_register_b),
        .read_lane_enable       (read_lane_enable),
        .compute_update         (compute_update),
        .compute_first          (compute_first),
        .compute_column         (compute_column),
        .compute_column_select  (compute_column_select),
        .compute_offset         (compute_offset),
        .compute_queue_write    (compute_queue_write),
        .compute_rload          (compute_rload),
        .compute_mload          (compute_mload),
        .compute_butterfly      (compute_butterfly),
        .compute_step           (compute_step),
        .compute_write          (compute_write),
        .compute_write_second   (compute_write_second),
        .compute_lane_enable    (compute_lane_enable),
        .output_pop             (output_pop),
        .output_queue_select    (output_queue_select),
        .output_state_select    (output_state_select),
        .output_column          (output_column),
        .output_column_select   (output_column_select),
        .output_pop_lane_enable (output_pop_lane_enable),
        .output_close           (output_close),
        .output_copy_select     (output_copy_select),
        .output_mstore          (output_mstore),
        .output_rstore          (output_rstore),
        .output_result_load     (output_result_load),
        .output_store_group     (output_store_group),
        .output_store_byte      (output_store_byte),
        .output_lane_enable     (output_lane_enable),
        .lane_sign_change       (lane_sign_change),
        .lane_saturated         (lane_saturated),
        .result_valid           (result_valid),
        .result_flags           (result_flags)
    );

    // ------------------------------------------------------------------------
    // Message memory
    // ------------------------------------------------------------------------

    wire [511:0] message_write_data;
    wire [511:0] message_read_data;

    fec_message_memory u_message_memory (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (message_write_data),
        .read_data  (message_read_data)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : lanes
            fec_lane #(
                .VECTOR_REGISTERS (VECTOR_REGISTERS),
                .GROUPS           (GROUPS)
            ) u_lane (
                .clk                   (clk),
                .reset                 (reset),
                .scan_en               (scan_en),
                .issue_byte            (issue_data[8*lane+7:8*lane]),
                .entry_data            (message_read_data[32*lane+31:32*lane]),
                .read_update           (read_update),
                .read_first            (read_first),
                .read_entry_valid      (read_entry_valid),
                .read_init             (read_init),
                .read_column           (read_column),
                .read_column_select    (read_column_select),
                .read_offset           (read_offset),
                .read_mload            (read_mload),
                .read_data_load        (read_data_load),
                .read_butterfly        (read_butterfly),
                .read_register_a       (read_register_a),
                .read_register_b       (read_register_b),
                .read_enable           (read_lane_enable[lane]),
                .compute_update        (compute_update),
                .compute_first         (compute_first),
                .compute_column        (compute_column),
                .compute_column_select (compute_column_select),
                .compute_offset        (compute_offset),
                .compute_queue_write   (compute_queue_write),
                .compute_rload         (compute_rload),
                .compute_mload         (compute_mload),
                .compute_butterfly     (compute_butterfly),
                .compute_step          (compute_step),
                .compute_write         (compute_write),
                .compute_write_second  (compute_write_second),
                .compute_enable        (compute_lane_enable[lane]),
                .output_pop            (output_pop),
                .output_queue_select   (output_queue_select),
                .output_state_select   (output_state_select),
                .output_column         (output_column),
                .output_column_select  (output_column_select),
                .output_pop_enable     (output_pop_lane_enable[lane]),
                .output_close          (output_close),
                .output_copy_select    (output_copy_select),
                .output_mstore         (output_mstore),
                .output_rstore         (output_rstore),
                .output_result_load    (output_result_load),
                .output_store_group    (output_store_group),
                .output_store_byte     (output_store_byte),
                .output_enable         (output_lane_enable[lane]),
                .message_data          (message_write_data[32*lane+31:32*lane]),
                .result_byte           (result_data[8*lane+7:8*lane]),
                .sign_change           (lane_sign_change[lane]),
                .saturated             (lane_saturated[lane])
            );
        end
    endgenerate

endmodule
