// ============================================================================
// bearberry_fec_tb.sv : self-checking top-level testbench of the slot
// ============================================================================

`timescale 1ns / 1ps

module bearberry_fec_tb;

    // ------------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------------

    localparam longint STALL_LIMIT     = 4000;
    localparam longint CYCLES_PER_WORD = 200;
    localparam longint CYCLES_SPARE    = 20000;
    localparam longint IDLE_SETTLE     = 3;
    localparam int     IDLE_CONFIRM    = 4;

    // Idle is trusted only from the fourth edge after the last accepted
    // operation, because the status register may still describe the slot
    // before that operation left the skid buffer.
    localparam int     READY_RISE_EDGE = 2;
    localparam int     TURNAROUND_MIN  = 7;
    localparam int     TURNAROUND_MAX  = 13;

    // A reset within a case waits this long after the last operation, so
    // that every operation before it has finished, unless its line gives a
    // gap, which sets rst_n low with that operation still in flight.
    localparam longint RESET_QUIET     = 24;
    localparam int     RESET_GAP_MAX   = 16;

    localparam logic [3:0] OPCODE_CONFIG = 4'd1;
    localparam logic [3:0] OPCODE_CLEAR  = 4'd2;
    localparam logic [3:0] OPCODE_UPDATE = 4'd3;
    localparam logic [3:0] OPCODE_VLOAD  = 4'd4;
    localparam logic [3:0] OPCODE_VSTORE = 4'd5;
    localparam logic [3:0] OPCODE_RLOAD  = 4'd7;
    localparam logic [3:0] OPCODE_RSTORE = 4'd8;

    // Offered on the op port during reset, and never accepted. An illegal
    // code would set the sequence error if it were.
    localparam logic [95:0]  RESET_OPERATION = {4'd15, 92'h0BAD_0000_5EED_0000_0042};
    localparam logic [511:0] RESET_WORD      = {64{8'hA5}};

    localparam logic [31:0] STATUS_RESERVED = 32'hFFE0_FFE0;

    // ------------------------------------------------------------------------
    // Clock, reset and ports
    // ------------------------------------------------------------------------

    real          period_ns = 1.176;
    logic         clk       = 1'b0;
    logic         rst_n     = 1'b0;

    logic         op_valid  = 1'b0;
    logic [95:0]  op_data   = '0;
    wire          op_ready;
    logic         vld_valid = 1'b0;
    logic [511:0] vld_data  = '0;
    wire          vld_ready;
    wire          vst_valid;
    wire  [511:0] vst_data;
    logic         vst_ready = 1'b0;
    wire  [31:0]  status;
    logic         scan_en   = 1'b0;
    logic [7:0]   scan_in   = '0;
    wire  [7:0]   scan_out;

    bearberry_fec dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .op_valid  (op_valid),
        .op_data   (op_data),
        .op_ready  (op_ready),
        .vld_valid (vld_valid),
        .vld_data  (vld_data),
        .vld_ready (vld_ready),
        .vst_valid (vst_valid),
        .vst_data  (vst_data),
        .vst_ready (vst_ready),
        .status    (status),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    // ------------------------------------------------------------------------
    // Test case
    // ------------------------------------------------------------------------

    string        test_name;
    string        case_name;
    logic [95:0]  operations [$];
    logic [511:0] load_words [$];
    logic [511:0] store_words [$];
    int           store_operation [$];
    logic [31:0]  expected_status;
    logic [31:0]  status_mask;
    int           expected_updates;
    int           case_updates;
    bit           case_has_layers;
    int           check_count [$];
    logic [31:0]  check_status [$];
    logic [31:0]  check_mask [$];
    int           reset_operations [$];
    int           reset_loads [$];
    int           reset_stores [$];
    int           reset_edges [$];
    bit           reset_store_taken [$];
    int           reset_gap [$];
    string        case_names [$];
    bit           run_has_layers;

    // ------------------------------------------------------------------------
    // Traffic settings
    // ------------------------------------------------------------------------

    int           op_gap_percent;
    int           load_gap_percent;
    bit           store_pressure;
    int           store_stall;
    int unsigned  random_state;
    bit           trace;

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    // Sampled outputs of the coming edge
    longint       cycle;
    logic         seen_op_ready;
    logic         seen_vld_ready;
    logic         seen_vst_valid;
    logic [511:0] seen_vst_data;
    logic [31:0]  seen_status;
    logic [31:0]  previous_status;

    // Ports
    int           op_next;
    int           check_next;
    int           load_next;
    int           store_count;
    bit           op_taken;
    bit           load_taken;
    bit           store_held;
    logic [511:0] held_word;
    bit           present_all;
    int           edges_after_reset;
    bit           reset_offers;
    int           reset_next;
    int           reset_op_index;
    int           reset_load_index;

    // Progress
    longint       last_progress;
    longint       cycle_limit;
    longint       last_op_cycle;
    int           idle_run;
    longint       idle_start;

    // Measurement
    int           updates_accepted;
    int           stores_accepted;
    longint       first_update_cycle;
    int           layers_closed;
    int           turnaround_seen;
    longint       accept_cycle [$];

    // ------------------------------------------------------------------------
    // Failure and random numbers
    // ------------------------------------------------------------------------

    // The simulator completes the time step after $finish, so the calling
    // process is parked here and never reaches a later verdict.
    task automatic fail(input string reason);
        $display("BENCH FAIL %s: %s (edge %0d, %0.3f ns)", test_name, reason, cycle, $realtime);
        $finish;
        forever begin
            @(posedge clk);
        end
    endtask

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic bit chance(input int percent);
        return (next_random() % 100) < percent;
    endfunction

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    function automatic int open_case_file(input string file_name);
        int handle;
        handle = $fopen({"tests/cases/", case_name, "/", file_name}, "r");
        return handle;
    endfunction

    task automatic read_vectors(input string file_name, ref logic [511:0] words [$]);
        int           handle;
        logic [511:0] word;
        words.delete();
        handle = open_case_file(file_name);
        if (handle == 0) begin
            fail($sformatf("cannot open tests/cases/%s/%s", case_name, file_name));
        end
        while ($fscanf(handle, "%h", word) == 1) begin
            words.push_back(word);
        end
        if (!$feof(handle)) begin
            fail($sformatf("unreadable word %0d in %s", words.size(), file_name));
        end
        $fclose(handle);
    endtask

    // Each line gives a number of operations, then the status expected
    // once they have all finished and the mask of the bits that must match.
    task automatic read_checks();
        int          handle;
        int          count;
        logic [31:0] value;
        logic [31:0] mask;
        check_count.delete();
        check_status.delete();
        check_mask.delete();
        handle = open_case_file("checks.txt");
        if (handle == 0) begin
            fail($sformatf("cannot open tests/cases/%s/checks.txt", case_name));
        end
        while ($fscanf(handle, "%d %h %h", count, value, mask) == 3) begin
            if (count < 1 || count > operations.size()) begin
                fail($sformatf("status check %0d after %0d operations, outside 1 to %0d",
                               check_count.size(), count, operations.size()));
            end
            if (check_count.size() > 0 && count < check_count[$]) begin
                fail($sformatf("status check %0d is out of order", check_count.size()));
            end
            check_count.push_back(count);
            check_status.push_back(value);
            check_mask.push_back(mask);
        end
        if (!$feof(handle)) begin
            fail($sformatf("unreadable status check %0d in checks.txt", check_count.size()));
        end
        $fclose(handle);
    endtask

    // Each line gives the operations, load words and store words before a
    // reset, the edges at which rst_n is low, whether the first store word
    // held at the port is taken at the reset's first edge, and the gap: 0
    // for a reset once the operations before it have finished, else the
    // number of edges from the edge that took the last operation before the
    // reset to the first edge that samples rst_n low.
    task automatic read_resets();
        int handle;
        int count;
        int loads;
        int stores;
        int edges;
        int taken;
        int gap;
        reset_operations.delete();
        reset_loads.delete();
        reset_stores.delete();
        reset_edges.delete();
        reset_store_taken.delete();
        reset_gap.delete();
        handle = open_case_file("resets.txt");
        if (handle == 0) begin
            fail($sformatf("cannot open tests/cases/%s/resets.txt", case_name));
        end
        while ($fscanf(handle, "%d %d %d %d %d %d", count, loads, stores, edges, taken, gap) == 6) begin
            if (count < 1 || count >= operations.size() || loads > load_words.size() || stores > store_words.size() ||
                edges < 3 || taken < 0 || taken > 1 || gap < 0 || gap > RESET_GAP_MAX) begin
                fail($sformatf("reset %0d outside the case", reset_operations.size()));
            end
            if (reset_operations.size() > 0 && count <= reset_operations[$]) begin
                fail($sformatf("reset %0d is out of order", reset_operations.size()));
            end
            reset_operations.push_back(count);
            reset_loads.push_back(loads);
            reset_stores.push_back(stores);
            reset_edges.push_back(edges);
            reset_store_taken.push_back(taken[0]);
            reset_gap.push_back(gap);
        end
        if (!$feof(handle)) begin
            fail($sformatf("unreadable reset %0d in resets.txt", reset_operations.size()));
        end
        $fclose(handle);
    endtask

    task automatic load_case();
        int          handle;
        logic [95:0] operation;

        // Operations
        operations.delete();
        handle = open_case_file("ops.hex");
        if (handle == 0) begin
            fail($sformatf("cannot open tests/cases/%s/ops.hex", case_name));
        end
        while ($fscanf(handle, "%h", operation) == 1) begin
            operations.push_back(operation);
        end
        if (!$feof(handle)) begin
            fail($sformatf("unreadable operation %0d in ops.hex", operations.size()));
        end
        $fclose(handle);
        if (operations.size() == 0) begin
            fail("ops.hex holds no operation");
        end

        // Vector words
        read_vectors("vld.hex", load_words);
        read_vectors("vst.hex", store_words);

        // Final status
        handle = open_case_file("status.hex");
        if (handle == 0) begin
            fail($sformatf("cannot open tests/cases/%s/status.hex", case_name));
        end
        if ($fscanf(handle, "%h %h", expected_status, status_mask) != 2) begin
            fail("status.hex needs a value and a mask");
        end
        $fclose(handle);

        // Update count
        handle = open_case_file("updates.txt");
        if (handle == 0) begin
            fail($sformatf("cannot open tests/cases/%s/updates.txt", case_name));
        end
        if ($fscanf(handle, "%d", expected_updates) != 1) begin
            fail("updates.txt needs one number");
        end
        $fclose(handle);

        // Status checks and resets within the case
        read_checks();
        read_resets();

        count_operations();

        // An illegal case may discard updates that the model does not count
        if (case_updates != expected_updates && (status_mask[2] == 1'b0 || expected_status[2] == 1'b0)) begin
            fail($sformatf("ops.hex has %0d updates, updates.txt says %0d", case_updates, expected_updates));
        end

        $display("case %s: %0d operations, %0d updates, %0d load words, %0d store words, %0d resets",
                 case_name, operations.size(), case_updates, load_words.size(), store_words.size(),
                 reset_operations.size());
    endtask

    task automatic count_operations();
        case_updates = 0;
        case_has_layers = 1'b0;
        store_operation.delete();
        foreach (operations[index]) begin
            if (operations[index][95:92] == OPCODE_UPDATE) begin
                case_updates++;
                case_has_layers = case_has_layers | operations[index][29];
            end
            if (operations[index][95:92] == OPCODE_VSTORE) begin
                store_operation.push_back(index);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Lane case
    // ------------------------------------------------------------------------

    // Every layer here has one column, with init set and offset 0. Its
    // message is then +31 in every lane, so each lane writes back
    // sat8(L + 31), and the flags of the layer follow from one lane's L when
    // the other lanes hold 0. Lanes at or above Z write back 0.
    localparam int          LANE_MESSAGE    = 31;
    localparam int          LANE_Z          = 37;
    localparam logic [7:0]  LANE_SATURATING = 8'd100;
    localparam logic [7:0]  LANE_CROSSING   = 8'hF6;
    localparam logic [7:0]  LANE_NEGATIVE   = 8'h9C;
    localparam logic [31:0] LANE_MASK       = 32'h0000_001F;

    logic [31:0] lane_status;

    task automatic add_operation(input logic [3:0] opcode, input int address, input int register);
        logic [95:0] word;
        word = '0;
        word[95:92] = opcode;
        word[6:0]   = 7'(address);
        word[35:32] = 4'(register);
        operations.push_back(word);
    endtask

    task automatic add_config(input int z);
        logic [95:0] word;
        word = '0;
        word[95:92] = OPCODE_CONFIG;
        word[70:64] = 7'(z);
        word[85:80] = 6'd1;
        operations.push_back(word);
    endtask

    task automatic add_clear_saturation();
        logic [95:0] word;
        word = '0;
        word[95:92] = OPCODE_CLEAR;
        word[64]    = 1'b1;
        operations.push_back(word);
        lane_status[1] = 1'b0;
    endtask

    task automatic add_check();
        check_count.push_back(operations.size());
        check_status.push_back(lane_status);
        check_mask.push_back(LANE_MASK);
    endtask

    // One layer at address 0, stored back and checked against the model
    task automatic add_lane_layer(input logic [511:0] llr, input int z);
        logic [511:0] written;
        logic [95:0]  update;
        int           total;
        bit           saturated;
        bit           unclean;

        written   = '0;
        saturated = 1'b0;
        unclean   = 1'b0;
        for (int lane = 0; lane < z; lane++) begin
            total = int'($signed(llr[8*lane +: 8])) + LANE_MESSAGE;
            if (total > 127) begin
                total = 127;
                saturated = 1'b1;
            end
            written[8*lane +: 8] = 8'(total);
            if ((total < 0) != llr[8*lane+7]) begin
                unclean = 1'b1;
            end
            if (total < 0) begin
                unclean = 1'b1;
            end
        end

        add_operation(OPCODE_VLOAD, 0, 0);
        load_words.push_back(llr);
        update = '0;
        update[95:92] = OPCODE_UPDATE;
        update[28]    = 1'b1;
        update[29]    = 1'b1;
        update[30]    = 1'b1;
        operations.push_back(update);
        add_operation(OPCODE_VSTORE, 0, 0);
        store_words.push_back(written);

        lane_status[1] = lane_status[1] | saturated;
        lane_status[3] = !unclean;
        add_check();
        if (saturated) begin
            add_clear_saturation();
        end
    endtask

    task automatic build_lane_case();
        logic [511:0] first_word;
        logic [511:0] second_word;
        logic [511:0] third_word;
        logic [511:0] kept_word;
        logic [511:0] llr;
        logic [7:0]   patterns [3];

        operations.delete();
        load_words.delete();
        store_words.delete();
        check_count.delete();
        check_status.delete();
        check_mask.delete();
        reset_operations.delete();
        lane_status = 32'h0000_0001;
        patterns = '{LANE_SATURATING, LANE_CROSSING, LANE_NEGATIVE};

        // Registers of lanes at or above Z hold across a change of Z. The
        // RLOAD to r1 leaves a third value in every lane's input register, so
        // a disabled lane that wrote r0 anyway would show.
        for (int lane = 0; lane < 64; lane++) begin
            first_word[8*lane +: 8]  = 8'(3 * lane + 1);
            second_word[8*lane +: 8] = 8'(200 - 5 * lane);
            third_word[8*lane +: 8]  = 8'(7 * lane + 90);
            kept_word[8*lane +: 8]   = lane < LANE_Z ? second_word[8*lane +: 8] : first_word[8*lane +: 8];
        end
        add_config(64);
        add_operation(OPCODE_VLOAD, 1, 0);
        load_words.push_back(first_word);
        add_operation(OPCODE_RLOAD, 1, 0);
        add_operation(OPCODE_VLOAD, 4, 0);
        load_words.push_back(third_word);
        add_operation(OPCODE_RLOAD, 4, 1);
        add_config(LANE_Z);
        add_operation(OPCODE_VLOAD, 2, 0);
        load_words.push_back(second_word);
        add_operation(OPCODE_RLOAD, 2, 0);
        add_config(64);
        add_operation(OPCODE_RSTORE, 3, 0);
        add_operation(OPCODE_VSTORE, 3, 0);
        store_words.push_back(kept_word);
        add_check();

        // Flags of each lane alone
        for (int lane = 0; lane < 64; lane++) begin
            foreach (patterns[index]) begin
                llr = '0;
                llr[8*lane +: 8] = patterns[index];
                add_lane_layer(llr, 64);
            end
        end

        // No flag from lanes at or above Z, all at once, and the last lane below
        add_config(LANE_Z);
        foreach (patterns[index]) begin
            llr = '0;
            for (int lane = LANE_Z; lane < 64; lane++) begin
                llr[8*lane +: 8] = patterns[index];
            end
            add_lane_layer(llr, LANE_Z);
            llr = '0;
            llr[8*(LANE_Z-1) +: 8] = patterns[index];
            add_lane_layer(llr, LANE_Z);
        end

        expected_status = lane_status;
        status_mask     = 32'h0000_001E;
        count_operations();
        expected_updates = case_updates;
        $display("case lanes: %0d operations, %0d updates, %0d load words, %0d store words, %0d status checks",
                 operations.size(), case_updates, load_words.size(), store_words.size(), check_count.size());
    endtask

    // ------------------------------------------------------------------------
    // Cycle step
    // ------------------------------------------------------------------------

    // Every input changes at the falling edge, and outputs are sampled there,
    // because they are registers and hold their value until the next rising
    // edge. A transfer at that edge is then known before it happens.
    task automatic clock_step();
        @(negedge clk);
        cycle++;
        previous_status = seen_status;
        seen_op_ready   = op_ready;
        seen_vld_ready  = vld_ready;
        seen_vst_valid  = vst_valid;
        seen_vst_data   = vst_data;
        seen_status     = status;

        // Watchdog
        if (seen_status != previous_status) begin
            last_progress = cycle;
        end
        if (cycle - last_progress > STALL_LIMIT) begin
            fail($sformatf("no progress for %0d cycles: %0d of %0d operations, %0d of %0d load words, %0d of %0d store words, status %08h",
                           STALL_LIMIT, op_next, operations.size(), load_next, load_words.size(),
                           store_count, store_words.size(), seen_status));
        end
        if (cycle > cycle_limit) begin
            fail($sformatf("run exceeded %0d cycles", cycle_limit));
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    task automatic check_ports_quiet();
        if (seen_op_ready !== 1'b0) begin
            fail("op_ready is high while the slot is in reset");
        end
        if (seen_vld_ready !== 1'b0) begin
            fail("vld_ready is high while the slot is in reset");
        end
        if (seen_vst_valid !== 1'b0) begin
            fail("vst_valid is high while the slot is in reset");
        end
    endtask

    task automatic check_quiet();
        check_ports_quiet();
        if (seen_status !== 32'd0) begin
            fail($sformatf("status is %08h while the slot is in reset", seen_status));
        end
    endtask

    // Edge 0 is the first to sample rst_n low and edge low_edges the first to
    // sample it high. The internal reset acts at edges 1 to low_edges. Ports
    // are quiet from edge 0 and status from edge 1, until the edge after
    // low_edges, which is the first edge after the reset ends. The play
    // starts in the cycle before it.
    //
    // From edge 1 on, both inputs offer a transfer and vst_ready is high, so
    // a port that accepted or offered one in reset would show. The offers
    // stay up to the last edge of the reset, and the play presents its own
    // from the first cycle after it.
    //
    // A reset in traffic also offers an operation and a load word at edge 0,
    // and either takes the store word held there or leaves it. The operation
    // is illegal and the load word is not in the case, so either one would
    // show if it survived the reset.
    task automatic apply_reset(input int low_edges, input bit in_traffic, input bit store_taken);
        for (int edge_index = 0; edge_index <= low_edges; edge_index++) begin
            clock_step();
            if (edge_index >= 1) begin
                check_ports_quiet();
            end
            if (edge_index >= 2) begin
                check_quiet();
            end
            if (edge_index == 0 && in_traffic) begin
                rst_n = 1'b0;
                if (op_taken || !op_valid) begin
                    op_valid = 1'b1;
                    op_data  = RESET_OPERATION;
                end
                if (load_taken || !vld_valid) begin
                    vld_valid = 1'b1;
                    vld_data  = RESET_WORD;
                end
                op_taken   = 1'b0;
                load_taken = 1'b0;
                vst_ready  = store_taken;
                if (store_taken) begin
                    if (seen_vst_valid !== 1'b1) begin
                        fail("no store word is held at the first edge of the reset");
                    end
                    compare_store();
                    store_count++;
                end
            end
            else if (edge_index == 0) begin
                rst_n     = 1'b0;
                op_valid  = 1'b0;
                vld_valid = 1'b0;
                vst_ready = 1'b0;
            end
            else begin
                op_valid  = 1'b1;
                op_data   = RESET_OPERATION;
                vld_valid = 1'b1;
                vld_data  = RESET_WORD;
                vst_ready = 1'b1;
            end
            if (edge_index == low_edges) begin
                rst_n = 1'b1;
            end
        end
        edges_after_reset = 0;
        reset_offers = 1'b1;
        present_all = 1'b1;
        last_progress = cycle;
    endtask

    // ------------------------------------------------------------------------
    // Play
    // ------------------------------------------------------------------------

    task automatic start_play();
        op_next            = 0;
        check_next         = 0;
        load_next          = 0;
        store_count        = 0;
        op_taken           = 1'b0;
        load_taken         = 1'b0;
        store_held         = 1'b0;
        store_stall        = 0;
        reset_next         = 0;
        reset_op_index     = 0;
        reset_load_index   = 0;
        idle_run           = 0;
        idle_start         = 0;
        updates_accepted   = 0;
        stores_accepted    = 0;
        first_update_cycle = -1;
        layers_closed      = 0;
        last_op_cycle      = cycle;
        last_progress      = cycle;
        cycle_limit        = cycle + CYCLES_SPARE +
                             CYCLES_PER_WORD * longint'(operations.size()) + CYCLES_PER_WORD * longint'(load_words.size() + store_words.size());
        accept_cycle.delete();
    endtask

    task automatic account_operation(input int index);
        logic [95:0] operation;
        operation = operations[index];
        accept_cycle.push_back(cycle);
        last_op_cycle = cycle;

        // Acceptance edge from the first operation's, for a diff against the model
        if (trace) begin
            $display("TRACE %0d %0d", index, cycle - accept_cycle[0]);
        end

        if (operation[95:92] == OPCODE_UPDATE) begin
            updates_accepted++;
            if (first_update_cycle < 0) begin
                first_update_cycle = cycle;
            end
            if (operation[29]) begin
                layers_closed++;
            end
        end
        if (operation[95:92] == OPCODE_VSTORE) begin
            stores_accepted++;
        end
        if (operation[95:92] == OPCODE_CLEAR && operation[66]) begin
            layers_closed = 0;
        end
    endtask

    task automatic compare_store();
        string lanes;
        int    differing;
        int    operation;
        if (seen_vst_data === store_words[store_count]) begin
            return;
        end
        lanes = "";
        differing = 0;
        for (int lane = 0; lane < 64; lane++) begin
            if (seen_vst_data[8*lane +: 8] !== store_words[store_count][8*lane +: 8]) begin
                if (differing < 8) begin
                    lanes = {lanes, $sformatf(" lane %0d %02h/%02h", lane,
                             store_words[store_count][8*lane +: 8], seen_vst_data[8*lane +: 8])};
                end
                differing++;
            end
        end
        operation = store_operation[store_count];
        $display("expected %0128h", store_words[store_count]);
        $display("got      %0128h", seen_vst_data);
        fail($sformatf("store word %0d differs in %0d lanes, expected/got:%s; VSTORE %0d in program order is operation %0d, accepted at edge %0d",
                       store_count, differing, lanes, store_count, operation, accept_cycle[operation]));
    endtask

    task automatic store_port();
        logic next_ready;

        // Held word
        if (store_held) begin
            if (seen_vst_valid !== 1'b1) begin
                fail($sformatf("vst_valid fell before store word %0d was taken", store_count));
            end
            if (seen_vst_data !== held_word) begin
                fail($sformatf("vst_data changed while store word %0d waited for vst_ready", store_count));
            end
        end

        // Back-pressure
        next_ready = 1'b1;
        if (store_pressure && !present_all) begin
            if (store_stall > 0) begin
                store_stall--;
                next_ready = 1'b0;
            end
            else if (chance(3)) begin
                store_stall = 1 + next_random() % 40;
                next_ready = 1'b0;
            end
            else begin
                next_ready = chance(55);
            end
        end
        // Store words of the last operations before a reset wait at the port
        if (reset_next < reset_operations.size() && store_count >= reset_stores[reset_next]) begin
            next_ready = 1'b0;
        end
        vst_ready = next_ready;

        // Transfer
        store_held = 1'b0;
        if (seen_vst_valid === 1'b1) begin
            if (store_count >= store_words.size()) begin
                fail($sformatf("store word %0d offered beyond the %0d expected", store_count, store_words.size()));
            end
            if (store_count >= stores_accepted) begin
                fail($sformatf("store word %0d offered before its VSTORE was accepted", store_count));
            end
            if (vst_ready) begin
                compare_store();
                store_count++;
                last_progress = cycle;
            end
            else begin
                store_held = 1'b1;
                held_word = seen_vst_data;
            end
        end
    endtask

    function automatic bit check_due();
        return check_next < check_count.size() && check_count[check_next] == op_next;
    endfunction

    function automatic bit reset_due();
        return reset_next < reset_operations.size() && reset_operations[reset_next] == op_next;
    endfunction

    // Load words beyond a coming reset would be discarded in the skid
    function automatic int load_limit();
        return reset_next < reset_operations.size() ? reset_loads[reset_next] : load_words.size();
    endfunction

    task automatic operation_port();
        if (op_taken) begin
            op_valid = 1'b0;
            op_taken = 1'b0;
        end
        if (!op_valid && op_next < operations.size() && !check_due() && !reset_due() &&
            (present_all || !chance(op_gap_percent))) begin
            op_valid = 1'b1;
            op_data  = operations[op_next];
        end
        if (op_valid && seen_op_ready === 1'b1) begin
            op_taken = 1'b1;
            account_operation(op_next);
            op_next++;
            last_progress = cycle;
        end
    endtask

    task automatic load_port();
        if (load_taken) begin
            vld_valid  = 1'b0;
            load_taken = 1'b0;
        end
        if (!vld_valid && load_next < load_limit() && (present_all || !chance(load_gap_percent))) begin
            vld_valid = 1'b1;
            vld_data  = load_words[load_next];
        end
        if (vld_valid && seen_vld_ready === 1'b1) begin
            load_taken = 1'b1;
            load_next++;
            last_progress = cycle;
        end
    endtask

    task automatic play_step();
        int          turnaround;
        logic [31:0] difference;
        clock_step();

        // Ready rise after reset
        if (edges_after_reset <= READY_RISE_EDGE) begin
            edges_after_reset++;
            if (edges_after_reset < READY_RISE_EDGE) begin
                check_quiet();
            end
            if (edges_after_reset == READY_RISE_EDGE && (seen_op_ready !== 1'b1 || seen_vld_ready !== 1'b1)) begin
                fail($sformatf("op_ready %b and vld_ready %b at edge %0d after reset ended, both must be 1",
                               seen_op_ready, seen_vld_ready, READY_RISE_EDGE));
            end
        end

        // Offers made in reset give way to the play's own
        if (reset_offers) begin
            op_valid     = 1'b0;
            vld_valid    = 1'b0;
            reset_offers = 1'b0;
        end

        // Ports
        store_port();
        operation_port();
        load_port();
        present_all = 1'b0;

        // An operation and a load word held from the first cycle after reset
        // are taken at the first edge at which ready is high
        if (op_taken && op_next == reset_op_index + 1 && edges_after_reset != READY_RISE_EDGE) begin
            fail($sformatf("first operation after reset taken at edge %0d after the reset ended, expected %0d",
                           edges_after_reset, READY_RISE_EDGE));
        end
        if (load_taken && load_next == reset_load_index + 1 && edges_after_reset != READY_RISE_EDGE) begin
            fail($sformatf("first load word after reset taken at edge %0d after the reset ended, expected %0d",
                           edges_after_reset, READY_RISE_EDGE));
        end

        // Status
        if ((seen_status & STATUS_RESERVED) != 32'd0) begin
            fail($sformatf("reserved status bits set in %08h", seen_status));
        end
        turnaround = int'(seen_status[20:16]);
        if (turnaround != 0 && (turnaround < TURNAROUND_MIN || turnaround > TURNAROUND_MAX)) begin
            fail($sformatf("layer turnaround %0d outside %0d to %0d", turnaround, TURNAROUND_MIN, TURNAROUND_MAX));
        end
        if (turnaround > turnaround_seen) begin
            turnaround_seen = turnaround;
        end

        // Idle after the last operation
        if (seen_status[0] === 1'b1 && cycle > last_op_cycle + IDLE_SETTLE) begin
            if (idle_run == 0) begin
                idle_start = cycle;
            end
            idle_run++;
        end
        else begin
            idle_run = 0;
        end

        // Status check once the operations before it have finished
        if (check_due() && !op_valid && idle_run >= IDLE_CONFIRM) begin
            difference = (seen_status ^ check_status[check_next]) & check_mask[check_next];
            if (difference != 32'd0) begin
                fail($sformatf("status %08h after operation %0d, expected %08h under mask %08h (bits %08h differ)",
                               seen_status, check_count[check_next] - 1, check_status[check_next],
                               check_mask[check_next], difference));
            end
            check_next++;
            last_progress = cycle;
        end

        // Reset within the case once the operations before it have finished,
        // or at its gap after the edge that took the last of them. The edge
        // that takes an operation follows the cycle that accounts it, and the
        // reset's first edge follows the cycle after the one that calls it.
        if (reset_due() && !check_due() && reset_gap[reset_next] == 0 && !op_valid &&
            load_next == reset_loads[reset_next] && store_count == reset_stores[reset_next] &&
            cycle >= last_op_cycle + RESET_QUIET) begin
            case_reset();
        end
        else if (reset_due() && reset_gap[reset_next] > 0 && cycle == last_op_cycle + reset_gap[reset_next] - 1) begin
            if (check_due() || load_next != reset_loads[reset_next] || store_count != reset_stores[reset_next]) begin
                fail($sformatf("reset %0d at gap %0d: a status check or a load or store word before it is still due",
                               reset_next, reset_gap[reset_next]));
            end
            case_reset();
        end
    endtask

    task automatic case_reset();
        $display("reset after %0d operations, %0d load and %0d store words, %0d edges low, store word taken at its first edge %0d, gap %0d",
                 op_next, load_next, store_count, reset_edges[reset_next], reset_store_taken[reset_next],
                 reset_gap[reset_next]);
        apply_reset(reset_edges[reset_next], 1'b1, reset_store_taken[reset_next]);

        // Store words not taken are discarded
        for (int index = stores_accepted - 1; index >= store_count; index--) begin
            store_operation.delete(index);
        end
        store_held       = 1'b0;
        stores_accepted  = store_count;
        layers_closed    = 0;
        reset_op_index   = op_next;
        reset_load_index = load_next;
        last_op_cycle    = cycle;
        reset_next++;
    endtask

    function automatic bit play_finished();
        return op_next == operations.size() && check_next == check_count.size() && load_next == load_words.size() &&
               store_count == store_words.size() && idle_run >= IDLE_CONFIRM;
    endfunction

    task automatic play_to_end();
        start_play();
        while (!play_finished()) begin
            play_step();
        end
    endtask

    // ------------------------------------------------------------------------
    // Final checks
    // ------------------------------------------------------------------------

    task automatic check_end();
        logic [31:0] difference;
        real         rate;

        // Status
        difference = (seen_status ^ expected_status) & status_mask;
        if (difference != 32'd0) begin
            fail($sformatf("final status %08h, expected %08h under mask %08h (bits %08h differ)",
                           seen_status, expected_status, status_mask, difference));
        end

        // Turnaround of written-back layers
        if (layers_closed > 0 && status_mask[20:16] == 5'd0 && status_mask[2] && !expected_status[2] &&
            seen_status[20:16] == 5'd0) begin
            fail($sformatf("%0d layers closed but the status shows no turnaround", layers_closed));
        end
        run_has_layers = run_has_layers | case_has_layers;

        // Circulant rate
        if (test_name == "workload") begin
            if (updates_accepted == 0 || idle_start <= first_update_cycle) begin
                fail("no updates to measure the circulant rate on");
            end
            rate = real'(updates_accepted) / real'(idle_start - first_update_cycle);
            $display("updates %0d from edge %0d to idle at edge %0d", updates_accepted, first_update_cycle, idle_start);
            $display("FIGURE circulant_rate %0.4f", rate);
        end

        $display("status %08h after %0d cycles", seen_status, cycle);
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic run_reset_test();
        int reset_after;
        int extra_edges;

        // Partial play with back-pressure, so that store words are held
        store_pressure = 1'b1;
        start_play();
        reset_after = operations.size() / 4 + int'(next_random() % (operations.size() / 2 + 1));
        extra_edges = int'(next_random() % 6);
        while (op_next < reset_after || extra_edges > 0) begin
            if (op_next >= reset_after) begin
                extra_edges--;
            end
            play_step();
            if (play_finished()) begin
                fail("case ended before the reset point");
            end
        end
        $display("reset after %0d of %0d operations, %0d load and %0d store words taken, store word held %0d, status %08h",
                 op_next, operations.size(), load_next, store_count, store_held, seen_status);

        // Reset in mid-traffic, then the whole case from its start
        apply_reset(3 + int'(next_random() % 4), 1'b1, 1'b0);
        store_pressure = 1'b0;
        play_to_end();
    endtask

    initial begin
        int seed;

        // Settings
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        random_state     = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
        op_gap_percent   = 0;
        load_gap_percent = 0;
        store_pressure   = 1'b0;
        trace            = $test$plusargs("trace");
        case_name        = test_name;
        case (test_name)
            "workload", "degree10", "rails", "turbo", "zsweep", "hazards", "illegal", "small", "meets": begin
            end
            "reset": begin
                case_name = "small";
            end
            "lanes": begin
                case_name = "";
            end
            "backpressure": begin
                case_name        = "hazards";
                op_gap_percent   = 20;
                load_gap_percent = 40;
                store_pressure   = 1'b1;
            end
            default: begin
                fail({"unknown test ", test_name});
            end
        endcase
        void'($value$plusargs("case=%s", case_name));
        $display("test %s on case %s, seed %0d, period %0.3f ns", test_name, case_name, seed, period_ns);

        // Cases in the order given, separated by commas
        case_names.delete();
        begin
            int start;
            start = 0;
            for (int index = 0; index <= case_name.len(); index++) begin
                if (index == case_name.len() || case_name[index] == ",") begin
                    case_names.push_back(case_name.substr(start, index - 1));
                    start = index + 1;
                end
            end
        end

        cycle           = 0;
        last_progress   = 0;
        seen_status     = '0;
        turnaround_seen = 0;
        run_has_layers  = 1'b0;
        foreach (case_names[number]) begin
            case_name = case_names[number];
            if (test_name == "lanes") begin
                build_lane_case();
            end
            else begin
                load_case();
            end

            // Reset at the start of each case
            cycle_limit = cycle + CYCLES_SPARE;
            apply_reset(5, 1'b0, 1'b0);

            // Traffic
            if (test_name == "reset") begin
                run_reset_test();
            end
            else begin
                play_to_end();
            end
            check_end();
        end

        if (run_has_layers) begin
            $display("FIGURE layer_turnaround %0d", turnaround_seen);
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
