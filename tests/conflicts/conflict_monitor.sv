// ============================================================================
// conflict_monitor.sv : counts of the interface's conflict and reset cases
// ============================================================================

// Bound into the RTL for the conflict count build only. The bench itself
// stays on the ports, so that it runs on netlists. Each counter prints at
// the end of a run as "CONFLICT name count".

module intake_conflicts (
    input wire         clk,
    input wire         reset,
    input wire         head_valid,
    input wire         discard,
    input wire         stall,
    input wire         issue,
    input wire         op_config,
    input wire         op_clear,
    input wire         op_update,
    input wire         op_vload,
    input wire         op_vstore,
    input wire         op_rstore,
    input wire         op_mstore,
    input wire         op_mload,
    input wire         op_reads,
    input wire         op_bank,
    input wire         op_message_read,
    input wire [2:0]   op_kind,
    input wire [6:0]   head_address,
    input wire [5:0]   head_entry,
    input wire         head_first,
    input wire         head_last,
    input wire [3:0]   head_ra,
    input wire [3:0]   head_rb,
    input wire [1:0]   head_group,
    input wire [6:0]   config_z,
    input wire [2:0]   config_offset,
    input wire [5:0]   config_layers,
    input wire         layer_open,
    input wire         wait_address,
    input wire         wait_bank,
    input wire         wait_entry,
    input wire         wait_load,
    input wire         wait_credit,
    input wire         wait_drain,
    input wire         wait_rstore,
    input wire         wait_held,
    input wire         wait_last,
    input wire         discard_address,
    input wire         discard_entry,
    input wire         entry_open,
    input wire         entry_recent0,
    input wire         entry_recent1,
    input wire         message_port_busy,
    input wire         closed_many,
    input wire         finished_full,
    input wire         held_any,
    input wire [2:0]   store_credits,
    input wire [6:0]   writeback_valid,
    input wire [6:0]   due_address,
    input wire         clear_saturation,
    input wire         clear_sequence,
    input wire         clear_turnaround,
    input wire         result_saturation,
    input wire         measure,
    input wire         discarded,
    input wire [3:0]   busy_count,
    input wire [31:0]  status
);

    localparam [2:0] KIND_BUTTERFLY = 3'd2;
    localparam [2:0] KIND_RLOAD     = 3'd3;
    localparam [2:0] KIND_RSTORE    = 3'd4;
    localparam [2:0] KIND_MSTORE    = 3'd5;
    localparam [2:0] KIND_MLOAD     = 3'd6;
    localparam int   REGISTERS      = 8;

    // Counters
    longint bank_same;
    longint bank_other;
    longint address_read_after_update;
    longint address_read_after_rstore;
    longint address_vload_after_update;
    longint address_vload_after_rstore;
    longint address_rstore_after_update;
    longint address_rstore_after_rstore;
    longint address_update_after_update;
    longint address_update_after_rstore;
    longint address_read_after_vload;
    longint address_vload_after_read;
    longint address_open_layer;
    longint load_wait_word;
    longint message_port;
    longint entry_recent_update_after_layer;
    longint entry_recent_update_after_mstore;
    longint entry_recent_mload_after_layer;
    longint entry_recent_mload_after_mstore;
    longint entry_fourth_frame;
    longint entry_mload_open;
    longint entry_mstore_open;
    longint entry_mstore_after_mload;
    longint register_pair [3][3];
    longint register_equal;
    longint register_high_read;
    longint register_high_write;
    longint layer_states;
    longint writeback_distance;
    longint column_buffer;
    longint rstore_held;
    longint config_drain;
    longint clear_drain;
    longint config_store_waiting;
    longint store_credit;
    longint discard_waiting;
    longint sticky_set_clear;
    longint reset_in_flight;
    longint reset_columns_held;
    longint reset_open_layer;
    longint reset_sticky;
    longint reset_config_used;
    longint reset_llr_kept;
    longint reset_entry_kept;

    // Program-order shadows
    logic [127:0] pending_by_rstore;
    logic [127:0] written_since_reset;
    logic [63:0]  entry_since_reset;
    logic [5:0]   mstore_entry [0:2];
    logic [2:0]   mstore_valid;
    logic [2:0]   layer_write_valid;
    logic [5:0]   layer_write_entry [0:2];
    logic [5:0]   entry_written [0:3];
    logic [3:0]   entry_written_valid;
    logic [5:0]   mload_entry [0:2];
    logic [2:0]   mload_valid;
    logic [6:0]   vload_address [0:2];
    logic [2:0]   vload_valid;
    logic [6:0]   read_address [0:2];
    logic [2:0]   read_valid;
    logic [5:0]   open_entry_shadow;
    logic         open_init_shadow;
    logic         last_issue_valid;
    logic [1:0]   last_writer;
    logic [15:0]  last_written;
    logic         config_changed;
    logic         config_seen;
    logic         reset_previous;

    // Registers that an operation writes and reads, as bit masks
    function automatic logic [15:0] group_mask(input logic [1:0] group);
        return 16'h000F << (4 * group);
    endfunction

    function automatic logic [15:0] written_mask();
        case (op_kind)
            KIND_BUTTERFLY: return (16'd1 << head_ra) | (16'd1 << head_rb);
            KIND_RLOAD:     return 16'd1 << head_ra;
            KIND_MLOAD:     return group_mask(head_group);
            default:        return 16'd0;
        endcase
    endfunction

    function automatic logic [15:0] read_mask();
        case (op_kind)
            KIND_BUTTERFLY: return (16'd1 << head_ra) | (16'd1 << head_rb);
            KIND_RSTORE:    return 16'd1 << head_ra;
            KIND_MSTORE:    return group_mask(head_group);
            default:        return 16'd0;
        endcase
    endfunction

    // Writer 0 BUTTERFLY, 1 RLOAD, 2 MLOAD; reader 0 BUTTERFLY, 1 RSTORE, 2 MSTORE
    function automatic int writer_index();
        return op_kind == KIND_BUTTERFLY ? 0 : (op_kind == KIND_RLOAD ? 1 : 2);
    endfunction

    function automatic int reader_index();
        return op_kind == KIND_BUTTERFLY ? 0 : (op_kind == KIND_RSTORE ? 1 : 2);
    endfunction

    function automatic bit in_window(input logic [2:0] valid, input logic [6:0] values [0:2], input logic [6:0] value);
        for (int index = 0; index < 3; index++) begin
            if (valid[index] && values[index] == value) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit entry_in_window(input logic [2:0] valid, input logic [5:0] values [0:2], input logic [5:0] value);
        for (int index = 0; index < 3; index++) begin
            if (valid[index] && values[index] == value) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    initial begin
        bank_same = 0;
        bank_other = 0;
        address_read_after_update = 0;
        address_read_after_rstore = 0;
        address_vload_after_update = 0;
        address_vload_after_rstore = 0;
        address_rstore_after_update = 0;
        address_rstore_after_rstore = 0;
        address_update_after_update = 0;
        address_update_after_rstore = 0;
        address_read_after_vload = 0;
        address_vload_after_read = 0;
        address_open_layer = 0;
        load_wait_word = 0;
        message_port = 0;
        entry_recent_update_after_layer = 0;
        entry_recent_update_after_mstore = 0;
        entry_recent_mload_after_layer = 0;
        entry_recent_mload_after_mstore = 0;
        entry_fourth_frame = 0;
        entry_mload_open = 0;
        entry_mstore_open = 0;
        entry_mstore_after_mload = 0;
        foreach (register_pair[writer, reader]) begin
            register_pair[writer][reader] = 0;
        end
        register_equal = 0;
        register_high_read = 0;
        register_high_write = 0;
        layer_states = 0;
        writeback_distance = 0;
        column_buffer = 0;
        rstore_held = 0;
        config_drain = 0;
        clear_drain = 0;
        config_store_waiting = 0;
        store_credit = 0;
        discard_waiting = 0;
        sticky_set_clear = 0;
        reset_in_flight = 0;
        reset_columns_held = 0;
        reset_open_layer = 0;
        reset_sticky = 0;
        reset_config_used = 0;
        reset_llr_kept = 0;
        reset_entry_kept = 0;
        pending_by_rstore = '0;
        written_since_reset = '0;
        entry_since_reset = '0;
        mstore_valid = '0;
        layer_write_valid = '0;
        entry_written_valid = '0;
        mload_valid = '0;
        vload_valid = '0;
        read_valid = '0;
        last_issue_valid = 1'b0;
        last_writer = '0;
        last_written = '0;
        config_changed = 1'b0;
        config_seen = 1'b1;
        reset_previous = 1'b0;
    end

    wire trying = head_valid & ~discard;
    wire issue_read = issue & op_reads & ~op_update;

    always @(posedge clk) begin
        reset_previous <= reset;

        // Reset, at its first internal edge
        if (reset && !reset_previous) begin
            if (head_valid || busy_count != 4'd0 || held_any) begin
                reset_in_flight++;
            end
            if (held_any) begin
                reset_columns_held++;
            end
            if (layer_open) begin
                reset_open_layer++;
            end
            if ((status & 32'h001F_001E) != 32'd0) begin
                reset_sticky++;
            end
            config_changed = config_z != 7'd64 || config_offset != 3'd0 || config_layers != 6'd32;
            config_seen = 1'b0;
            written_since_reset = '0;
            entry_since_reset = '0;
        end

        if (reset) begin
            mstore_valid <= '0;
            layer_write_valid <= '0;
            entry_written_valid <= '0;
            mload_valid <= '0;
            vload_valid <= '0;
            read_valid <= '0;
            last_issue_valid <= 1'b0;
        end
        else begin
            // LLR banks
            if (trying && op_bank && wait_bank) begin
                bank_same++;
            end
            if (issue && op_bank && writeback_valid[6] && due_address[0] != head_address[0]) begin
                bank_other++;
            end

            // LLR addresses
            if (trying && wait_address) begin
                if (op_vload) begin
                    if (pending_by_rstore[head_address]) address_vload_after_rstore++; else address_vload_after_update++;
                end
                else if (op_rstore) begin
                    if (pending_by_rstore[head_address]) address_rstore_after_rstore++; else address_rstore_after_update++;
                end
                else if (op_update) begin
                    if (pending_by_rstore[head_address]) address_update_after_rstore++; else address_update_after_update++;
                end
                else begin
                    if (pending_by_rstore[head_address]) address_read_after_rstore++; else address_read_after_update++;
                end
            end
            if (issue && op_reads && in_window(vload_valid, vload_address, head_address)) begin
                address_read_after_vload++;
            end
            if (issue && op_vload && in_window(read_valid, read_address, head_address)) begin
                address_vload_after_read++;
            end
            if (head_valid && discard_address) begin
                address_open_layer++;
            end
            if (issue && (op_update || op_rstore)) begin
                pending_by_rstore[head_address] <= op_rstore;
            end

            // Load port
            if (trying && wait_load) begin
                load_wait_word++;
            end

            // Check-message port and entries
            if (trying && op_message_read && message_port_busy) begin
                message_port++;
            end
            if (trying && op_message_read && (entry_recent0 || entry_recent1)) begin
                if (op_mload) begin
                    if (entry_in_window({1'b0, mstore_valid[1:0]}, mstore_entry, head_entry)) entry_recent_mload_after_mstore++; else entry_recent_mload_after_layer++;
                end
                else begin
                    if (entry_in_window({1'b0, mstore_valid[1:0]}, mstore_entry, head_entry)) entry_recent_update_after_mstore++; else entry_recent_update_after_layer++;
                end
            end
            if (issue && op_message_read && entry_written_valid[3] && entry_written[3] == head_entry) begin
                entry_fourth_frame++;
            end
            if (head_valid && discard_entry) begin
                entry_mload_open++;
            end
            if (issue && op_mstore && entry_open) begin
                entry_mstore_open++;
            end
            if (issue && op_mstore && entry_in_window(mload_valid, mload_entry, head_entry)) begin
                entry_mstore_after_mload++;
            end

            // Vector registers, the operation issued at the edge before
            if (issue && last_issue_valid && (read_mask() & last_written) != 16'd0 &&
                (op_kind == KIND_BUTTERFLY || op_kind == KIND_RSTORE || op_kind == KIND_MSTORE)) begin
                register_pair[last_writer][reader_index()]++;
            end
            if (issue && op_kind == KIND_BUTTERFLY && head_ra == head_rb) begin
                register_equal++;
            end
            if (issue && (read_mask() & 16'hFF00) != 16'd0) begin
                register_high_read++;
            end
            if (issue && (written_mask() & 16'hFF00) != 16'd0) begin
                register_high_write++;
            end
            last_issue_valid <= issue && written_mask() != 16'd0;
            last_writer <= 2'(writer_index());
            last_written <= written_mask();

            // Layers and write-back
            if (trying && op_update && head_last && finished_full) begin
                layer_states++;
            end
            if (trying && op_update && head_last && closed_many) begin
                writeback_distance++;
            end
            if (trying && wait_held) begin
                column_buffer++;
            end
            if (trying && wait_rstore) begin
                rstore_held++;
            end

            // Configuration and store port
            if (trying && wait_drain) begin
                if (op_config) config_drain++; else clear_drain++;
            end
            if (issue && op_config && store_credits != 3'd4) begin
                config_store_waiting++;
            end
            if (trying && wait_credit) begin
                store_credit++;
            end

            // Decode and status
            if (head_valid && discard && stall) begin
                discard_waiting++;
            end
            if ((clear_saturation && result_saturation) || (clear_sequence && discarded) ||
                (clear_turnaround && measure)) begin
                sticky_set_clear++;
            end

            // Reset effects seen by the operations after it
            if (issue && op_config) begin
                config_seen = 1'b1;
            end
            if (issue && !op_config && !config_seen && config_changed &&
                (op_update || op_vstore || op_kind == KIND_BUTTERFLY || op_kind == KIND_RLOAD ||
                 op_rstore || op_mstore || op_mload)) begin
                reset_config_used++;
            end
            if (issue && op_reads && !written_since_reset[head_address]) begin
                reset_llr_kept++;
            end
            if (issue && op_message_read && !entry_since_reset[head_entry]) begin
                reset_entry_kept++;
            end
            if (issue && (op_vload || op_rstore || op_update)) begin
                written_since_reset[head_address] = 1'b1;
            end
            if (issue && op_mstore) begin
                entry_since_reset[head_entry] = 1'b1;
            end
            if (issue && op_update && head_first) begin
                entry_since_reset[head_entry] = 1'b1;
            end

            // Windows of the last three frames
            mstore_valid <= {mstore_valid[1:0], issue & op_mstore};
            mstore_entry[0] <= head_entry;
            mstore_entry[1] <= mstore_entry[0];
            mstore_entry[2] <= mstore_entry[1];
            mload_valid <= {mload_valid[1:0], issue & op_mload};
            mload_entry[0] <= head_entry;
            mload_entry[1] <= mload_entry[0];
            mload_entry[2] <= mload_entry[1];
            vload_valid <= {vload_valid[1:0], issue & op_vload};
            vload_address[0] <= head_address;
            vload_address[1] <= vload_address[0];
            vload_address[2] <= vload_address[1];
            read_valid <= {read_valid[1:0], issue_read};
            read_address[0] <= head_address;
            read_address[1] <= read_address[0];
            read_address[2] <= read_address[1];
        end

        // Entry writes by frame, the layer's entry at its last UPDATE
        if (issue && op_update && head_first) begin
            open_entry_shadow <= head_entry;
        end
        if (reset) begin
            entry_written_valid <= '0;
        end
        else begin
            entry_written_valid <= {entry_written_valid[2:0], issue & ((op_update & head_last) | op_mstore)};
        end
        entry_written[0] <= (op_update && !head_first) ? open_entry_shadow : head_entry;
        entry_written[1] <= entry_written[0];
        entry_written[2] <= entry_written[1];
        entry_written[3] <= entry_written[2];
    end

    final begin
        $display("CONFLICT bank_same %0d", bank_same);
        $display("CONFLICT bank_other %0d", bank_other);
        $display("CONFLICT address_read_after_update %0d", address_read_after_update);
        $display("CONFLICT address_read_after_rstore %0d", address_read_after_rstore);
        $display("CONFLICT address_vload_after_update %0d", address_vload_after_update);
        $display("CONFLICT address_vload_after_rstore %0d", address_vload_after_rstore);
        $display("CONFLICT address_rstore_after_update %0d", address_rstore_after_update);
        $display("CONFLICT address_rstore_after_rstore %0d", address_rstore_after_rstore);
        $display("CONFLICT address_update_after_update %0d", address_update_after_update);
        $display("CONFLICT address_update_after_rstore %0d", address_update_after_rstore);
        $display("CONFLICT address_read_after_vload %0d", address_read_after_vload);
        $display("CONFLICT address_vload_after_read %0d", address_vload_after_read);
        $display("CONFLICT address_open_layer %0d", address_open_layer);
        $display("CONFLICT load_wait_word %0d", load_wait_word);
        $display("CONFLICT message_port %0d", message_port);
        $display("CONFLICT entry_update_after_layer %0d", entry_recent_update_after_layer);
        $display("CONFLICT entry_update_after_mstore %0d", entry_recent_update_after_mstore);
        $display("CONFLICT entry_mload_after_layer %0d", entry_recent_mload_after_layer);
        $display("CONFLICT entry_mload_after_mstore %0d", entry_recent_mload_after_mstore);
        $display("CONFLICT entry_fourth_frame %0d", entry_fourth_frame);
        $display("CONFLICT entry_mload_open %0d", entry_mload_open);
        $display("CONFLICT entry_mstore_open %0d", entry_mstore_open);
        $display("CONFLICT entry_mstore_after_mload %0d", entry_mstore_after_mload);
        $display("CONFLICT register_butterfly_butterfly %0d", register_pair[0][0]);
        $display("CONFLICT register_butterfly_rstore %0d", register_pair[0][1]);
        $display("CONFLICT register_butterfly_mstore %0d", register_pair[0][2]);
        $display("CONFLICT register_rload_butterfly %0d", register_pair[1][0]);
        $display("CONFLICT register_rload_rstore %0d", register_pair[1][1]);
        $display("CONFLICT register_rload_mstore %0d", register_pair[1][2]);
        $display("CONFLICT register_mload_butterfly %0d", register_pair[2][0]);
        $display("CONFLICT register_mload_rstore %0d", register_pair[2][1]);
        $display("CONFLICT register_mload_mstore %0d", register_pair[2][2]);
        $display("CONFLICT register_equal %0d", register_equal);
        $display("CONFLICT register_high_read %0d", register_high_read);
        $display("CONFLICT register_high_write %0d", register_high_write);
        $display("CONFLICT layer_states %0d", layer_states);
        $display("CONFLICT writeback_distance %0d", writeback_distance);
        $display("CONFLICT column_buffer %0d", column_buffer);
        $display("CONFLICT rstore_held %0d", rstore_held);
        $display("CONFLICT config_drain %0d", config_drain);
        $display("CONFLICT clear_drain %0d", clear_drain);
        $display("CONFLICT config_store_waiting %0d", config_store_waiting);
        $display("CONFLICT store_credit %0d", store_credit);
        $display("CONFLICT discard_waiting %0d", discard_waiting);
        $display("CONFLICT sticky_set_clear %0d", sticky_set_clear);
        $display("CONFLICT reset_in_flight %0d", reset_in_flight);
        $display("CONFLICT reset_columns_held %0d", reset_columns_held);
        $display("CONFLICT reset_open_layer %0d", reset_open_layer);
        $display("CONFLICT reset_sticky %0d", reset_sticky);
        $display("CONFLICT reset_config_used %0d", reset_config_used);
        $display("CONFLICT reset_llr_kept %0d", reset_llr_kept);
        $display("CONFLICT reset_entry_kept %0d", reset_entry_kept);
    end

endmodule

module slot_conflicts (
    input wire         clk,
    input wire         rst_n,
    input wire         reset,
    input wire         op_valid,
    input wire         op_ready,
    input wire         vld_valid,
    input wire         vld_ready,
    input wire         vst_valid,
    input wire         vst_ready,
    input wire [3:0]   issue_valid,
    input wire [3:0]   partition_reset_n,
    input wire [3:0]   partition_result_valid,
    input wire         column_valid,
    input wire         column_last,
    input wire         column_restart,
    input wire         column_codeword,
    input wire [1:0]   done,
    input wire [1:0]   store_skid_count,
    input wire         partition_mstore
);

    longint load_skid_full;
    longint op_skid_full;
    longint store_held;
    longint done_restart;
    longint reset_op_at_a;
    longint reset_load_at_a;
    longint reset_store_at_a;
    longint reset_store_offered_at_a;
    longint reset_store_skid;
    longint reset_partition_results;
    longint reset_short;
    longint reset_long;
    longint reset_op_first;
    longint reset_load_first;
    longint reset_taken_inside;
    longint reset_partition_issue;
    longint reset_mstore_writing;

    logic   rst_n_previous;
    int     low_edges;
    int     high_edges;
    int     window;
    logic   partition_reset;
    logic   partition_reset_previous;

    initial begin
        load_skid_full = 0;
        op_skid_full = 0;
        store_held = 0;
        done_restart = 0;
        reset_op_at_a = 0;
        reset_load_at_a = 0;
        reset_store_at_a = 0;
        reset_store_offered_at_a = 0;
        reset_store_skid = 0;
        reset_partition_results = 0;
        reset_short = 0;
        reset_long = 0;
        reset_op_first = 0;
        reset_load_first = 0;
        reset_taken_inside = 0;
        reset_partition_issue = 0;
        reset_mstore_writing = 0;
        partition_reset_previous = 1'b0;
        rst_n_previous = 1'b1;
        low_edges = 0;
        high_edges = 100;
        window = 0;
    end

    // The partitions' own reset register, behind the boundary register
    always @(posedge clk) begin
        partition_reset <= ~partition_reset_n[0];
    end

    always @(posedge clk) begin
        rst_n_previous <= rst_n;

        // Edge A and the pulse
        if (!rst_n && rst_n_previous) begin
            low_edges = 0;
            if (op_valid && op_ready) reset_op_at_a++;
            if (vld_valid && vld_ready) reset_load_at_a++;
            if (vst_valid && vst_ready) reset_store_at_a++;
            if (vst_valid && !vst_ready) reset_store_offered_at_a++;
            if (store_skid_count != 2'd0) reset_store_skid++;
            window = 6;
        end
        if (!rst_n) begin
            low_edges++;
        end
        else if (!rst_n_previous) begin
            // Edge B
            if (low_edges == 3) reset_short++; else reset_long++;
            high_edges = 0;
        end
        else begin
            high_edges++;
        end

        // Partition work around the reset
        if (window > 0) begin
            window--;
            if (partition_result_valid != 4'd0 || issue_valid != 4'd0) begin
                reset_partition_results++;
                window = 0;
            end
        end

        // Transfers from edge A + 1 to edge B + 1, and at edge B + 2
        if ((!rst_n && !rst_n_previous) || (rst_n && high_edges <= 1)) begin
            if ((op_valid && op_ready) || (vld_valid && vld_ready)) reset_taken_inside++;
        end
        if (rst_n && high_edges == 2) begin
            if (op_valid && op_ready) reset_op_first++;
            if (vld_valid && vld_ready) reset_load_first++;
        end
        if (partition_reset && issue_valid[0]) begin
            reset_partition_issue++;
        end

        // An MSTORE's entry write at the partitions' first reset edge
        partition_reset_previous <= partition_reset;
        if (partition_reset && !partition_reset_previous && partition_mstore) begin
            reset_mstore_writing++;
        end

        // Ports
        if (!reset && rst_n) begin
            if (op_valid && !op_ready) op_skid_full++;
            if (vld_valid && !vld_ready) load_skid_full++;
            if (vst_valid && !vst_ready) store_held++;
        end

        // Restart of a codeword whose done flag is set
        if (!reset && column_valid && column_last && column_restart && done[column_codeword]) begin
            done_restart++;
        end
    end

    final begin
        $display("CONFLICT op_skid_full %0d", op_skid_full);
        $display("CONFLICT load_skid_full %0d", load_skid_full);
        $display("CONFLICT store_held %0d", store_held);
        $display("CONFLICT done_restart %0d", done_restart);
        $display("CONFLICT reset_op_at_a %0d", reset_op_at_a);
        $display("CONFLICT reset_load_at_a %0d", reset_load_at_a);
        $display("CONFLICT reset_store_at_a %0d", reset_store_at_a);
        $display("CONFLICT reset_store_offered_at_a %0d", reset_store_offered_at_a);
        $display("CONFLICT reset_store_skid %0d", reset_store_skid);
        $display("CONFLICT reset_partition_work %0d", reset_partition_results);
        $display("CONFLICT reset_three_edges %0d", reset_short);
        $display("CONFLICT reset_longer %0d", reset_long);
        $display("CONFLICT reset_op_first %0d", reset_op_first);
        $display("CONFLICT reset_load_first %0d", reset_load_first);
        $display("CONFLICT reset_taken_inside %0d", reset_taken_inside);
        $display("CONFLICT reset_partition_issue %0d", reset_partition_issue);
        $display("CONFLICT reset_mstore_writing %0d", reset_mstore_writing);
    end

endmodule

bind fec_intake intake_conflicts u_intake_conflicts (.*);

bind bearberry_fec slot_conflicts u_slot_conflicts (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .reset                  (reset),
    .op_valid               (op_valid),
    .op_ready               (op_ready),
    .vld_valid              (vld_valid),
    .vld_ready              (vld_ready),
    .vst_valid              (vst_valid),
    .vst_ready              (vst_ready),
    .issue_valid            (issue_valid),
    .partition_reset_n      (partition_reset_n),
    .partition_result_valid (partition_result_valid),
    .column_valid           (column_valid),
    .column_last            (column_last),
    .column_restart         (column_restart),
    .column_codeword        (column_codeword),
    .done                   (done),
    .store_skid_count       (u_llr_memory.skid_count),
    .partition_mstore       (u_partition0.u_control.output_mstore)
);
