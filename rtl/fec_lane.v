// ============================================================================
// fec_lane.v : one lane of check node, butterfly and registers
// ============================================================================

module fec_lane #(
    parameter VECTOR_REGISTERS = 8,
    parameter GROUPS = 2
) (
    input  wire                        clk,
    input  wire                        reset,
    input  wire                        scan_en,

    input  wire [7:0]                  issue_byte,
    input  wire [31:0]                 entry_data,
    input  wire                        read_update,
    input  wire                        read_first,
    input  wire                        read_entry_valid,
    input  wire                        read_init,
    input  wire [3:0]                  read_column,
    input  wire [9:0]                  read_column_select,
    input  wire [2:0]                  read_offset,
    input  wire                        read_mload,
    input  wire                        read_data_load,
    input  wire                        read_butterfly,
    input  wire [VECTOR_REGISTERS-1:0] read_register_a,
    input  wire [VECTOR_REGISTERS-1:0] read_register_b,
    input  wire                        read_enable,

    input  wire                        compute_update,
    input  wire                        compute_first,
    input  wire [3:0]                  compute_column,
    input  wire [9:0]                  compute_column_select,
    input  wire [2:0]                  compute_offset,
    input  wire [17:0]                 compute_queue_write,
    input  wire                        compute_rload,
    input  wire                        compute_mload,
    input  wire                        compute_butterfly,
    input  wire                        compute_step,
    input  wire [VECTOR_REGISTERS-1:0] compute_write,
    input  wire [VECTOR_REGISTERS-1:0] compute_write_second,
    input  wire                        compute_enable,

    input  wire                        output_pop,
    input  wire [17:0]                 output_queue_select,
    input  wire [3:0]                  output_state_select,
    input  wire [3:0]                  output_column,
    input  wire [9:0]                  output_column_select,
    input  wire                        output_pop_enable,
    input  wire                        output_close,
    input  wire [2:0]                  output_copy_select,
    input  wire                        output_mstore,
    input  wire                        output_rstore,
    input  wire                        output_result_load,
    input  wire [GROUPS-1:0]           output_store_group,
    input  wire [3:0]                  output_store_byte,
    input  wire                        output_enable,

    output wire [31:0]                 message_data,
    output wire [7:0]                  result_byte,
    output wire                        sign_change,
    output wire                        saturated
);

    // ------------------------------------------------------------------------
    // Input registers, edge 3
    // ------------------------------------------------------------------------

    wire       data_clock;
    reg  [7:0] llr;

    fec_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (read_data_load & read_enable),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (data_clock)
    );

    always @(posedge data_clock) begin
        llr <= issue_byte;
    end

    wire        load_clock;
    reg  [31:0] load_entry;

    fec_clock_gate u_load_gate (
        .clk       (clk),
        .enable    (read_mload & read_enable),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (load_clock)
    );

    always @(posedge load_clock) begin
        load_entry <= entry_data;
    end

    // ------------------------------------------------------------------------
    // Check node
    // ------------------------------------------------------------------------

    wire [9:0]  queue_data;
    wire [9:0]  queue_entry;
    wire [7:0]  llr_new;
    wire        node_sign_change;
    wire        node_saturated;
    wire [27:0] check_message;

    fec_check_node u_check_node (
        .clk                   (clk),
        .reset                 (reset),
        .scan_en               (scan_en),
        .entry_data            (entry_data),
        .read_update           (read_update),
        .read_first            (read_first),
        .read_entry_valid      (read_entry_valid),
        .read_init             (read_init),
        .read_column           (read_column),
        .read_column_select    (read_column_select),
        .read_offset           (read_offset),
        .read_enable           (read_enable),
        .llr                   (llr),
        .compute_update        (compute_update),
        .compute_first         (compute_first),
        .compute_column        (compute_column),
        .compute_column_select (compute_column_select),
        .compute_offset        (compute_offset),
        .compute_enable        (compute_enable),
        .queue_data            (queue_data),
        .queue_entry           (queue_entry),
        .output_state_select   (output_state_select),
        .output_column         (output_column),
        .output_column_select  (output_column_select),
        .output_close          (output_close),
        .output_copy_select    (output_copy_select),
        .output_enable         (output_enable),
        .llr_new               (llr_new),
        .sign_change           (node_sign_change),
        .saturated             (node_saturated),
        .check_message         (check_message)
    );

    // ------------------------------------------------------------------------
    // Q buffer, written at edge 4, read for edge 5
    // ------------------------------------------------------------------------

    wire [18*10-1:0] queue_values;

    genvar position;
    generate
        for (position = 0; position < 18; position = position + 1) begin : queue
            wire        entry_clock;
            reg  [9:0]  entry_value;

            fec_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (compute_queue_write[position] & compute_enable),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_value <= queue_data;
            end

            assign queue_values[10*position+9:10*position] = entry_value;
        end
    endgenerate

    reg [9:0] queue_read;

    always @(*) begin : queue_mux
        integer k;
        queue_read = 10'd0;
        for (k = 0; k < 18; k = k + 1) begin
            queue_read = queue_read | (queue_values[10*k +: 10] & {10{output_queue_select[k]}});
        end
    end

    assign queue_entry = queue_read;

    // ------------------------------------------------------------------------
    // Vector registers and butterfly, edge 4
    // ------------------------------------------------------------------------

    wire [8*VECTOR_REGISTERS-1:0] register_values;
    reg  [7:0]                    register_a;
    reg  [7:0]                    register_b;

    // Butterfly operand selects, edge 3
    wire                        select_clock;
    reg  [VECTOR_REGISTERS-1:0] select_a;
    reg  [VECTOR_REGISTERS-1:0] select_b;

    fec_clock_gate u_select_gate (
        .clk       (clk),
        .enable    (read_butterfly & read_enable),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (select_clock)
    );

    always @(posedge select_clock) begin
        select_a <= read_register_a;
        select_b <= read_register_b;
    end

    always @(*) begin : register_mux
        integer k;
        register_a = 8'd0;
        register_b = 8'd0;
        for (k = 0; k < VECTOR_REGISTERS; k = k + 1) begin
            register_a = register_a | (register_values[8*k +: 8] & {8{select_a[k]}});
            register_b = register_b | (register_values[8*k +: 8] & {8{select_b[k]}});
        end
    end

    // Normalization register
    wire       normalization_clock;
    reg  [7:0] normalization;

    fec_clock_gate u_normalization_gate (
        .clk       (clk),
        .enable    (compute_butterfly & compute_step & compute_enable),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (normalization_clock)
    );

    always @(posedge normalization_clock) begin
        normalization <= register_a;
    end

    wire [7:0] result_first;
    wire [7:0] result_second;
    wire       saturated_first;
    wire       saturated_second;

    fec_max_star u_max_star (
        .register_a       (register_a),
        .register_b       (register_b),
        .branch           (llr),
        .normalization    (compute_step ? register_a : normalization),
        .result_first     (result_first),
        .result_second    (result_second),
        .saturated_first  (saturated_first),
        .saturated_second (saturated_second)
    );

    // Butterfly saturation, reported at edge 5
    reg butterfly_saturated;

    always @(posedge clk) begin
        if (reset) begin
            butterfly_saturated <= 1'b0;
        end else begin
            butterfly_saturated <= compute_butterfly & compute_enable & (saturated_first | saturated_second);
        end
    end

    // Write data by byte position of a metric group
    wire [31:0] byte_sources;

    genvar lane_byte;
    generate
        for (lane_byte = 0; lane_byte < 4; lane_byte = lane_byte + 1) begin : source
            wire [7:0] loaded = compute_mload ? load_entry[8*lane_byte+7:8*lane_byte] : result_first;

            assign byte_sources[8*lane_byte+7:8*lane_byte] = compute_rload ? llr : loaded;
        end
    endgenerate

    genvar register_number;
    generate
        for (register_number = 0; register_number < VECTOR_REGISTERS; register_number = register_number + 1) begin : vector
            wire       register_clock;
            reg  [7:0] register_value;

            fec_clock_gate u_register_gate (
                .clk       (clk),
                .enable    (compute_write[register_number] & compute_enable),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (register_clock)
            );

            always @(posedge register_clock) begin
                register_value <= compute_write_second[register_number] ? result_second : byte_sources[8*(register_number%4)+7:8*(register_number%4)];
            end

            assign register_values[8*register_number+7:8*register_number] = register_value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stores, edge 5
    // ------------------------------------------------------------------------

    // Metric group words, registers beyond the count read as 0
    wire [32*GROUPS-1:0] group_words;

    genvar group_number;
    generate
        for (group_number = 0; group_number < GROUPS; group_number = group_number + 1) begin : word
            if (4 * group_number + 4 <= VECTOR_REGISTERS) begin : full
                assign group_words[32*group_number+31:32*group_number] = register_values[32*group_number+31:32*group_number];
            end else begin : partial
                assign group_words[32*group_number+31:32*group_number] = {{(32*group_number+32-8*VECTOR_REGISTERS){1'b0}}, register_values[8*VECTOR_REGISTERS-1:32*group_number]};
            end
        end
    endgenerate

    reg [31:0] store_word;
    reg [7:0]  store_byte;

    always @(*) begin : word_mux
        integer k;
        store_word = 32'd0;
        for (k = 0; k < GROUPS; k = k + 1) begin
            store_word = store_word | (group_words[32*k +: 32] & {32{output_store_group[k]}});
        end
    end

    always @(*) begin : byte_mux
        integer k;
        store_byte = 8'd0;
        for (k = 0; k < 4; k = k + 1) begin
            store_byte = store_byte | (store_word[8*k +: 8] & {8{output_store_byte[k]}});
        end
    end

    // Message entry, 0 in disabled lanes
    wire [31:0] message_word = output_mstore ? store_word : {4'd0, check_message};

    assign message_data = message_word & {32{output_enable}};

    // Result register
    wire       result_clock;
    reg  [7:0] result_value;

    wire [7:0] pop_value = llr_new & {8{output_pop & output_pop_enable}};
    wire [7:0] store_value = store_byte & {8{output_rstore & output_enable}};

    fec_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (output_result_load),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (result_clock)
    );

    always @(posedge result_clock) begin
        result_value <= pop_value | store_value;
    end

    assign result_byte = result_value;

    // Flags of enabled lanes
    assign sign_change = node_sign_change & output_pop & output_pop_enable;
    assign saturated = (node_saturated & output_pop & output_pop_enable) | butterfly_saturated;

endmodule
