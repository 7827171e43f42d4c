// ============================================================================
// fec_partition_control.v : control pipeline and column queue of a partition
// ============================================================================

module fec_partition_control #(
    parameter VECTOR_REGISTERS = 8,
    parameter GROUPS = 2
) (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        scan_en,
    input  wire                        issue_valid,
    input  wire [47:0]                 issue_control,
    output wire                        reset,

    output wire                        memory_enable,
    output wire                        memory_write,
    output wire [5:0]                  memory_address,

    output wire                        read_update,
    output wire                        read_first,
    output wire                        read_entry_valid,
    output wire                        read_init,
    output wire [3:0]                  read_column,
    output wire [9:0]                  read_column_select,
    output wire [2:0]                  read_offset,
    output wire                        read_mload,
    output wire                        read_data_load,
    output wire                        read_butterfly,
    output wire [VECTOR_REGISTERS-1:0] read_register_a,
    output wire [VECTOR_REGISTERS-1:0] read_register_b,
    output wire [15:0]                 read_lane_enable,

    output wire                        compute_update,
    output wire                        compute_first,
    output wire [3:0]                  compute_column,
    output wire [9:0]                  compute_column_select,
    output wire [2:0]                  compute_offset,
    output wire [17:0]                 compute_queue_write,
    output wire                        compute_rload,
    output wire                        compute_mload,
    output wire                        compute_butterfly,
    output wire                        compute_step,
    output wire [VECTOR_REGISTERS-1:0] compute_write,
    output wire [VECTOR_REGISTERS-1:0] compute_write_second,
    output wire [15:0]                 compute_lane_enable,

    output wire                        output_pop,
    output wire [17:0]                 output_queue_select,
    output wire [3:0]                  output_state_select,
    output wire [3:0]                  output_column,
    output wire [9:0]                  output_column_select,
    output wire [15:0]                 output_pop_lane_enable,
    output wire                        output_close,
    output wire [2:0]                  output_copy_select,
    output wire                        output_mstore,
    output wire                        output_rstore,
    output wire                        output_result_load,
    output wire [GROUPS-1:0]           output_store_group,
    output wire [3:0]                  output_store_byte,
    output wire [15:0]                 output_lane_enable,

    input  wire [15:0]                 lane_sign_change,
    input  wire [15:0]                 lane_saturated,
    output reg                         result_valid,
    output reg  [3:0]                  result_flags
);

    // Column position to one-hot
    function [9:0] column_decode;
        input [3:0] column;
        begin
            column_decode = 10'd0;
            if (column < 4'd10) begin
                column_decode[column] = 1'b1;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Reset register
    // ------------------------------------------------------------------------

    reg reset_register;

    always @(posedge clk) begin
        reset_register <= ~rst_n;
    end

    assign reset = reset_register;

    // ------------------------------------------------------------------------
    // Issue control input register, edge 1
    // ------------------------------------------------------------------------

    reg         stage1_valid;
    reg  [47:0] stage1_control;
    wire        stage1_clock;

    always @(posedge clk) begin
        if (reset) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= issue_valid;
        end
    end

    fec_clock_gate u_stage1_gate (
        .clk       (clk),
        .enable    (issue_valid),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (stage1_clock)
    );

    always @(posedge stage1_clock) begin
        stage1_control <= issue_control;
    end

    // Fields
    wire [2:0]  stage1_kind = stage1_control[2:0];
    wire [5:0]  stage1_entry = stage1_control[8:3];
    wire [3:0]  stage1_column = stage1_control[12:9];
    wire        stage1_first = stage1_control[13];
    wire        stage1_last = stage1_control[14];
    wire        stage1_init = stage1_control[15];
    wire        stage1_message_read = stage1_control[16];
    wire [3:0]  stage1_ra = stage1_control[20:17];
    wire [3:0]  stage1_rb = stage1_control[24:21];
    wire        stage1_step = stage1_control[25];
    wire [1:0]  stage1_group = stage1_control[27:26];
    wire        stage1_pop = stage1_control[28];
    wire [2:0]  stage1_offset = stage1_control[31:29];
    wire [15:0] stage1_lane_enable = stage1_control[47:32];
    wire [9:0]  stage1_column_select = column_decode(stage1_column);

    // ------------------------------------------------------------------------
    // Message memory port
    // ------------------------------------------------------------------------

    // Reads at edge 2 come from stage 1, writes at edge 5 from stage 4. The
    // intake never schedules both in one cycle.
    reg        stage4_close;
    reg        stage4_mstore;
    reg  [5:0] stage4_entry;

    wire memory_read = stage1_valid & stage1_message_read;

    assign memory_write = stage4_close | stage4_mstore;
    assign memory_enable = memory_read | memory_write;
    assign memory_address = memory_write ? stage4_entry : stage1_entry;

    // ------------------------------------------------------------------------
    // Stage 2, edge 2
    // ------------------------------------------------------------------------

    reg        stage2_update;
    reg        stage2_butterfly;
    reg        stage2_rload;
    reg        stage2_rstore;
    reg        stage2_mstore;
    reg        stage2_mload;
    reg        stage2_pop;
    reg  [5:0] stage2_entry;
    reg  [3:0] stage2_column;
    reg  [9:0] stage2_column_select;
    reg        stage2_first;
    reg        stage2_last;
    reg        stage2_init;
    reg        stage2_message_read;
    reg  [3:0] stage2_ra;
    reg  [3:0] stage2_rb;
    reg        stage2_step;
    reg  [1:0] stage2_group;
    reg  [2:0] stage2_offset;
    reg [15:0] stage2_lane_enable;

    always @(posedge clk) begin
        if (reset) begin
            stage2_update <= 1'b0;
            stage2_butterfly <= 1'b0;
            stage2_rload <= 1'b0;
            stage2_rstore <= 1'b0;
            stage2_mstore <= 1'b0;
            stage2_mload <= 1'b0;
            stage2_pop <= 1'b0;
        end else begin
            stage2_update <= stage1_valid & (stage1_kind == 3'd1);
            stage2_butterfly <= stage1_valid & (stage1_kind == 3'd2);
            stage2_rload <= stage1_valid & (stage1_kind == 3'd3);
            stage2_rstore <= stage1_valid & (stage1_kind == 3'd4);
            stage2_mstore <= stage1_valid & (stage1_kind == 3'd5);
            stage2_mload <= stage1_valid & (stage1_kind == 3'd6);
            stage2_pop <= stage1_valid & stage1_pop;
        end
    end

    always @(posedge clk) begin
        stage2_entry <= stage1_entry;
        stage2_column <= stage1_column;
        stage2_column_select <= stage1_column_select;
        stage2_first <= stage1_first;
        stage2_last <= stage1_last;
        stage2_init <= stage1_init;
        stage2_message_read <= stage1_message_read;
        stage2_ra <= stage1_ra;
        stage2_rb <= stage1_rb;
        stage2_step <= stage1_step;
        stage2_group <= stage1_group;
        stage2_offset <= stage1_offset;
        stage2_lane_enable <= stage1_lane_enable;
    end

    assign read_update = stage2_update;
    assign read_first = stage2_first;
    assign read_entry_valid = stage2_message_read;
    assign read_init = stage2_init;
    assign read_column = stage2_column;
    assign read_column_select = stage2_column_select;
    assign read_offset = stage2_offset;
    assign read_mload = stage2_mload;
    assign read_data_load = stage2_update | stage2_butterfly | stage2_rload;
    assign read_butterfly = stage2_butterfly;
    assign read_lane_enable = stage2_lane_enable;

    // ------------------------------------------------------------------------
    // Column queue, written at edge 3
    // ------------------------------------------------------------------------

    // The queue runs one edge ahead of the lanes' Q buffers with the same
    // positions, so the popped column is known at edge 4.
    reg  [17:0]   push_ring;
    reg  [17:0]   pop_ring;
    wire [18*5-1:0] column_entries;

    always @(posedge clk) begin
        if (reset) begin
            push_ring <= 18'd1;
        end else if (stage2_update) begin
            push_ring <= {push_ring[16:0], push_ring[17]};
        end
    end

    genvar position;
    generate
        for (position = 0; position < 18; position = position + 1) begin : column_queue
            wire       entry_clock;
            reg  [4:0] entry_value;

            fec_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (stage2_update & push_ring[position]),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_value <= {stage2_last, stage2_column};
            end

            assign column_entries[5*position+4:5*position] = entry_value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage 3, edge 3
    // ------------------------------------------------------------------------

    reg        stage3_update;
    reg        stage3_butterfly;
    reg        stage3_rload;
    reg        stage3_rstore;
    reg        stage3_mstore;
    reg        stage3_mload;
    reg        stage3_pop;
    reg  [5:0] stage3_entry;
    reg  [3:0] stage3_column;
    reg  [9:0] stage3_column_select;
    reg        stage3_first;
    reg        stage3_last;
    reg  [3:0] stage3_ra;
    reg        stage3_step;
    reg  [1:0] stage3_group;
    reg  [2:0] stage3_offset;
    reg [15:0] stage3_lane_enable;
    reg  [VECTOR_REGISTERS-1:0] stage3_write;
    reg  [VECTOR_REGISTERS-1:0] stage3_write_second;

    always @(posedge clk) begin
        if (reset) begin
            stage3_update <= 1'b0;
            stage3_butterfly <= 1'b0;
            stage3_rload <= 1'b0;
            stage3_rstore <= 1'b0;
            stage3_mstore <= 1'b0;
            stage3_mload <= 1'b0;
            stage3_pop <= 1'b0;
        end else begin
            stage3_update <= stage2_update;
            stage3_butterfly <= stage2_butterfly;
            stage3_rload <= stage2_rload;
            stage3_rstore <= stage2_rstore;
            stage3_mstore <= stage2_mstore;
            stage3_mload <= stage2_mload;
            stage3_pop <= stage2_pop;
        end
    end

    always @(posedge clk) begin
        stage3_entry <= stage2_entry;
        stage3_column <= stage2_column;
        stage3_column_select <= stage2_column_select;
        stage3_first <= stage2_first;
        stage3_last <= stage2_last;
        stage3_ra <= stage2_ra;
        stage3_step <= stage2_step;
        stage3_group <= stage2_group;
        stage3_offset <= stage2_offset;
        stage3_lane_enable <= stage2_lane_enable;
    end

    // Register selects, decoded one stage ahead. The read selects are
    // registered in each lane to keep their fanout off the butterfly path.
    genvar register_number;
    generate
        for (register_number = 0; register_number < VECTOR_REGISTERS; register_number = register_number + 1) begin : register_select
            localparam [3:0] NUMBER = register_number;
            localparam [1:0] GROUP = NUMBER[3:2];

            wire hit_a = stage2_ra == NUMBER;
            wire hit_b = stage2_rb == NUMBER;
            wire hit_group = stage2_group == GROUP;
            wire write_first = (stage2_butterfly | stage2_rload) & hit_a;
            wire write_second = stage2_butterfly & hit_b;
            wire write_load = stage2_mload & hit_group;

            always @(posedge clk) begin
                if (reset) begin
                    stage3_write[register_number] <= 1'b0;
                end else begin
                    stage3_write[register_number] <= write_first | write_second | write_load;
                end
            end

            always @(posedge clk) begin
                stage3_write_second[register_number] <= write_second;
            end

            assign read_register_a[register_number] = hit_a;
            assign read_register_b[register_number] = hit_b;
        end
    endgenerate

    assign compute_update = stage3_update;
    assign compute_first = stage3_first;
    assign compute_column = stage3_column;
    assign compute_column_select = stage3_column_select;
    assign compute_offset = stage3_offset;
    assign compute_queue_write = {push_ring[0], push_ring[17:1]} & {18{stage3_update}};
    assign compute_rload = stage3_rload;
    assign compute_mload = stage3_mload;
    assign compute_butterfly = stage3_butterfly;
    assign compute_step = stage3_step;
    assign compute_write = stage3_write;
    assign compute_write_second = stage3_write_second;
    assign compute_lane_enable = stage3_lane_enable;

    // ------------------------------------------------------------------------
    // Pop decision, edge 4
    // ------------------------------------------------------------------------

    reg [4:0] head;
    wire [9:0] head_column_select;

    always @(*) begin : head_mux
        integer k;
        head = 5'd0;
        for (k = 0; k < 18; k = k + 1) begin
            head = head | (column_entries[5*k +: 5] & {5{pop_ring[k]}});
        end
    end

    assign head_column_select = column_decode(head[3:0]);

    // Closed layers wait in three finished states. A layer closed at this
    // edge is still in the accumulating state until edge 5.
    reg  [2:0] closed_count;
    reg  [2:0] read_pointer;
    reg  [2:0] write_pointer;

    wire release_layer = stage3_pop & head[4];
    wire close_layer = stage3_update & stage3_last;

    always @(posedge clk) begin
        if (reset) begin
            pop_ring <= 18'd1;
            read_pointer <= 3'b001;
            write_pointer <= 3'b001;
            closed_count <= 3'd0;
        end else begin
            if (stage3_pop) begin
                pop_ring <= {pop_ring[16:0], pop_ring[17]};
            end
            if (release_layer) begin
                read_pointer <= {read_pointer[1:0], read_pointer[2]};
            end
            if (close_layer) begin
                write_pointer <= {write_pointer[1:0], write_pointer[2]};
            end
            closed_count <= closed_count + {2'd0, close_layer} - {2'd0, release_layer};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4, edge 4
    // ------------------------------------------------------------------------

    reg         stage4_pop;
    reg         stage4_rstore;
    reg  [3:0]  stage4_column;
    reg  [9:0]  stage4_column_select;
    reg  [3:0]  stage4_state_select;
    reg  [2:0]  stage4_copy_select;
    reg  [15:0] stage4_lane_enable;
    reg  [GROUPS-1:0] stage4_store_group;
    reg  [3:0]  stage4_store_byte;

    always @(posedge clk) begin
        if (reset) begin
            stage4_pop <= 1'b0;
            stage4_rstore <= 1'b0;
            stage4_mstore <= 1'b0;
            stage4_close <= 1'b0;
        end else begin
            stage4_pop <= stage3_pop;
            stage4_rstore <= stage3_rstore;
            stage4_mstore <= stage3_mstore;
            stage4_close <= close_layer;
        end
    end

    wire [1:0] store_group = stage3_mstore ? stage3_group : stage3_ra[3:2];

    always @(posedge clk) begin
        stage4_entry <= stage3_entry;
        stage4_column <= head[3:0];
        stage4_column_select <= head_column_select;
        stage4_state_select <= closed_count == 3'd0 ? 4'b1000 : {1'b0, read_pointer};
        stage4_copy_select <= write_pointer;
        stage4_lane_enable <= stage3_lane_enable;
        stage4_store_byte <= 4'b0001 << stage3_ra[1:0];
    end

    genvar group_number;
    generate
        for (group_number = 0; group_number < GROUPS; group_number = group_number + 1) begin : group_select
            localparam [1:0] GROUP = group_number;

            always @(posedge clk) begin
                stage4_store_group[group_number] <= store_group == GROUP;
            end
        end
    endgenerate

    // Lane enables of the held columns, taken from their updates
    reg  [15:0] held_lane_enable;
    wire        held_clock;

    fec_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (stage3_update),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (held_clock)
    );

    always @(posedge held_clock) begin
        held_lane_enable <= stage3_lane_enable;
    end

    assign output_pop = stage4_pop;
    assign output_queue_select = {pop_ring[0], pop_ring[17:1]};
    assign output_state_select = stage4_state_select;
    assign output_column = stage4_column;
    assign output_column_select = stage4_column_select;
    assign output_pop_lane_enable = held_lane_enable;
    assign output_close = stage4_close;
    assign output_copy_select = stage4_copy_select;
    assign output_mstore = stage4_mstore;
    assign output_rstore = stage4_rstore;
    assign output_result_load = stage4_pop | stage4_rstore;
    assign output_store_group = stage4_store_group;
    assign output_store_byte = stage4_store_byte;
    assign output_lane_enable = stage4_lane_enable;

    // ------------------------------------------------------------------------
    // Result valid and flags, edge 5
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
            result_flags <= 4'd0;
        end else begin
            result_valid <= stage4_pop | stage4_rstore;
            result_flags <= {2'b00, |lane_saturated, |lane_sign_change};
        end
    end

endmodule
