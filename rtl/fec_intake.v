// ============================================================================
// fec_intake.v : operation decode, scoreboards and issue
// ============================================================================

module fec_intake (
    input  wire         clk,
    input  wire         reset,
    input  wire         reset_request,
    input  wire         scan_en,

    input  wire         op_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [95:0]  op_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         op_ready,

    input  wire         load_valid,
    input  wire         load_second,
    output reg          load_take,
    input  wire         store_sent,

    output reg  [1:0]   bank_enable,
    output reg  [1:0]   bank_write,
    output reg  [1:0]   bank_writeback,
    output reg  [1:0]   bank_load,
    output reg  [5:0]   bank0_address,
    output reg  [5:0]   bank1_address,
    output reg          read_bank,

    output reg          read_valid,
    output reg          read_store,
    output reg  [5:0]   shift_direct,
    output reg  [5:0]   shift_wrapped,
    output reg  [6:0]   direct_lanes,
    output wire [63:0]  lane_mask,

    output reg          issue_valid,
    output reg  [31:0]  issue_control,

    output wire         writeback_expected,
    output reg          column_valid,
    output reg          column_last,
    output reg          column_codeword,
    output reg          column_restart,
    output wire [5:0]   layers,

    input  wire         result_saturation,
    input  wire [1:0]   done,
    output wire [31:0]  status
);

    // ------------------------------------------------------------------------
    // Operation codes and issue kinds
    // ------------------------------------------------------------------------

    localparam [3:0] CODE_CONFIG    = 4'd1;
    localparam [3:0] CODE_CLEAR     = 4'd2;
    localparam [3:0] CODE_UPDATE    = 4'd3;
    localparam [3:0] CODE_VLOAD     = 4'd4;
    localparam [3:0] CODE_VSTORE    = 4'd5;
    localparam [3:0] CODE_BUTTERFLY = 4'd6;
    localparam [3:0] CODE_RLOAD     = 4'd7;
    localparam [3:0] CODE_RSTORE    = 4'd8;
    localparam [3:0] CODE_MSTORE    = 4'd9;
    localparam [3:0] CODE_MLOAD     = 4'd10;

    localparam [2:0] KIND_NONE      = 3'd0;
    localparam [2:0] KIND_UPDATE    = 3'd1;
    localparam [2:0] KIND_BUTTERFLY = 3'd2;
    localparam [2:0] KIND_RLOAD     = 3'd3;
    localparam [2:0] KIND_RSTORE    = 3'd4;
    localparam [2:0] KIND_MSTORE    = 3'd5;
    localparam [2:0] KIND_MLOAD     = 3'd6;

    localparam       PAYLOAD_WIDTH  = 71;
    // The last effect of an issue, its write-back, lands 8 edges later
    localparam [3:0] BUSY_CYCLES    = 4'd8;

    // ------------------------------------------------------------------------
    // Precoding ahead of the skid
    // ------------------------------------------------------------------------

    wire [3:0] opcode = op_data[95:92];
    wire       code_config = opcode == CODE_CONFIG;
    wire       code_clear = opcode == CODE_CLEAR;
    wire       code_update = opcode == CODE_UPDATE;
    wire       code_vload = opcode == CODE_VLOAD;
    wire       code_vstore = opcode == CODE_VSTORE;
    wire       code_butterfly = opcode == CODE_BUTTERFLY;
    wire       code_rload = opcode == CODE_RLOAD;
    wire       code_rstore = opcode == CODE_RSTORE;
    wire       code_mstore = opcode == CODE_MSTORE;
    wire       code_mload = opcode == CODE_MLOAD;
    wire       code_illegal = opcode > CODE_MLOAD;
    wire       code_reads = code_update | code_vstore | code_butterfly | code_rload;
    wire       code_bank = code_reads | code_vload;
    wire       code_address = code_bank | code_rstore;
    wire       code_message_read = (code_update & op_data[28] & ~op_data[30]) | code_mload;
    wire       code_config_bad = (op_data[70:64] == 7'd0) | (op_data[70:64] > 7'd64) | (op_data[85:80] == 6'd0);
    reg  [2:0] code_kind;

    always @(*) begin
        case (opcode)
            CODE_UPDATE:    code_kind = KIND_UPDATE;
            CODE_BUTTERFLY: code_kind = KIND_BUTTERFLY;
            CODE_RLOAD:     code_kind = KIND_RLOAD;
            CODE_RSTORE:    code_kind = KIND_RSTORE;
            CODE_MSTORE:    code_kind = KIND_MSTORE;
            CODE_MLOAD:     code_kind = KIND_MLOAD;
            default:        code_kind = KIND_NONE;
        endcase
    end

    wire [PAYLOAD_WIDTH-1:0] op_payload = {
        code_kind,
        code_config_bad,
        code_message_read,
        code_reads,
        code_bank,
        code_address,
        code_illegal,
        code_mload,
        code_mstore,
        code_rstore,
        code_vstore,
        code_vload,
        code_update,
        code_clear,
        code_config,
        op_data[85:80],
        op_data[74:72],
        op_data[70:64],
        op_data[42:41],
        op_data[40],
        op_data[39:36],
        op_data[35:32],
        op_data[31],
        op_data[30],
        op_data[29],
        op_data[28],
        op_data[27:24],
        op_data[21:16],
        op_data[13:8],
        op_data[6:0]
    };

    // ------------------------------------------------------------------------
    // Operation skid
    // ------------------------------------------------------------------------

    wire                       head_valid;
    wire [1:0]                 head_select;
    wire [2*PAYLOAD_WIDTH-1:0] head_entries;
    wire                       advance;

    fec_skid_buffer #(
        .WIDTH         (PAYLOAD_WIDTH)
    ) u_op_skid (
        .clk           (clk),
        .reset         (reset),
        .reset_request (reset_request),
        .scan_en       (scan_en),
        .in_valid      (op_valid),
        .in_data       (op_payload),
        .in_ready      (op_ready),
        .out_valid     (head_valid),
        /* verilator lint_off PINCONNECTEMPTY */
        .out_second    (),
        /* verilator lint_on PINCONNECTEMPTY */
        .out_select    (head_select),
        .out_entries   (head_entries),
        .out_take      (advance)
    );

    // Head of the skid
    wire [PAYLOAD_WIDTH-1:0] head = ({PAYLOAD_WIDTH{head_select[0]}} & head_entries[PAYLOAD_WIDTH-1:0]) | ({PAYLOAD_WIDTH{head_select[1]}} & head_entries[2*PAYLOAD_WIDTH-1:PAYLOAD_WIDTH]);

    wire [6:0] head_address = head[6:0];
    wire [5:0] head_shift = head[12:7];
    wire [5:0] head_entry = head[18:13];
    wire [3:0] head_column = head[22:19];
    wire       head_first = head[23];
    wire       head_last = head[24];
    wire       head_init = head[25];
    wire       head_codeword = head[26];
    wire [3:0] head_ra = head[30:27];
    wire [3:0] head_rb = head[34:31];
    wire       head_step = head[35];
    wire [1:0] head_group = head[37:36];
    wire [6:0] head_z = head[44:38];
    wire [2:0] head_offset = head[47:45];
    wire [5:0] head_layers = head[53:48];
    wire       op_config = head[54];
    wire       op_clear = head[55];
    wire       op_update = head[56];
    wire       op_vload = head[57];
    wire       op_vstore = head[58];
    wire       op_rstore = head[59];
    wire       op_mstore = head[60];
    wire       op_mload = head[61];
    wire       op_illegal = head[62];
    wire       op_address = head[63];
    wire       op_bank = head[64];
    wire       op_reads = head[65];
    wire       op_message_read = head[66];
    wire       op_config_bad = head[67];
    wire [2:0] op_kind = head[70:68];

    // ------------------------------------------------------------------------
    // State read by decode
    // ------------------------------------------------------------------------

    // Configuration
    reg  [6:0]   config_z;
    reg  [2:0]   config_offset;
    reg  [5:0]   config_layers;

    // Address scoreboard, with the last set still in its register
    reg  [127:0] pending;
    reg          pending_set;
    reg  [6:0]   pending_address;

    // Open layer, with the fields of its first UPDATE
    reg          layer_open;
    reg  [5:0]   open_entry;
    reg          open_codeword;
    reg          open_init;
    reg  [3:0]   open_count;
    reg  [9:0]   open_columns;

    // Held columns, newest in slot 0 and oldest in slot queue_front
    wire [197:0] queue;
    reg  [4:0]   queue_front;
    reg  [4:0]   held_count;
    reg  [4:0]   closed_count;
    reg  [1:0]   finished_layers;

    // Last-read times of closed layers, newest in slot 0
    wire [23:0]  stamp;
    reg  [1:0]   stamp_front;
    reg  [2:0]   stamp_count;
    reg  [5:0]   cycle;

    // Entry writes of the last three frames
    reg  [2:0]   entry_write_valid;
    reg  [5:0]   entry_write [0:2];

    // Write-back pipeline, stage 0 at the issue edge and stage 6 due at the
    // next SRAM edge
    reg  [6:0]   writeback_valid;
    reg  [17:0]  writeback_info [0:6];

    // Others
    reg  [3:0]   busy_count;
    reg  [2:0]   store_credits;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    // Lookups. The open layer's columns are the newest open_count slots.
    wire [9:0]  open_hit;

    genvar column;
    generate
        for (column = 0; column < 10; column = column + 1) begin : open_lookup
            localparam [3:0] COLUMN = column;
            assign open_hit[column] = (COLUMN < open_count) & (queue[11*column +: 7] == head_address);
        end
    endgenerate

    wire        address_open = |open_hit;
    wire        address_pending = pending[head_address] | (pending_set & (pending_address == head_address));
    wire [17:0] writeback_due = writeback_info[6];
    wire [6:0]  due_address = writeback_due[6:0];
    wire        due_pop = writeback_due[7];
    wire        due_last = writeback_due[8];
    wire        due_first = writeback_due[9];
    wire        due_codeword = writeback_due[10];
    wire        due_restart = writeback_due[11];
    wire [5:0]  due_stamp = writeback_due[17:12];
    wire        writeback_bank_busy = writeback_valid[6] & (due_address[0] == head_address[0]);
    wire        entry_open = layer_open & (open_entry == head_entry);
    wire        entry_recent0 = entry_write_valid[0] & (entry_write[0] == head_entry);
    wire        entry_recent1 = entry_write_valid[1] & (entry_write[1] == head_entry);
    wire        message_port_busy = entry_write_valid[2];
    wire        held_any = held_count != 5'd0;
    wire        held_full = held_count == 5'd18;
    wire        closed_any = closed_count != 5'd0;
    wire        closed_many = closed_count >= 5'd7;
    wire [10:0] oldest_column = queue[11*queue_front +: 11];
    wire        finished_full = (finished_layers == 2'd3) & ~(closed_any & oldest_column[7]);
    wire [15:0] columns_taken = {6'd0, open_columns};
    wire        column_range = head_column > 4'd9;
    wire        column_used = columns_taken[head_column];
    wire        load_ready = load_second | (load_valid & ~load_take);
    wire        store_credit = store_credits != 3'd0;
    wire        drained = (busy_count == 4'd0) & ~held_any;

    // Discards
    wire discard_config = op_config & (layer_open | op_config_bad);
    wire discard_clear = op_clear & layer_open;
    wire discard_layer = op_update & (head_first ? layer_open : ~layer_open);
    wire discard_column = op_update & (column_range | column_used);
    wire discard_rstore = op_rstore & layer_open;
    wire discard_address = op_address & address_open;
    wire discard_entry = op_mload & entry_open;
    wire discard = op_illegal | discard_config | discard_clear | discard_layer | discard_column | discard_rstore | discard_address | discard_entry;

    // Waits
    wire wait_address = op_address & address_pending;
    wire wait_bank = op_bank & writeback_bank_busy;
    wire wait_entry = op_message_read & (message_port_busy | entry_recent0 | entry_recent1);
    wire wait_load = op_vload & ~load_ready;
    wire wait_credit = op_vstore & ~store_credit;
    wire wait_drain = (op_config | op_clear) & ~drained;
    wire wait_rstore = op_rstore & held_any;
    wire wait_held = op_update & held_full;
    wire wait_last = op_update & head_last & (closed_many | finished_full);
    wire stall = wait_address | wait_bank | wait_entry | wait_load | wait_credit | wait_drain | wait_rstore | wait_held | wait_last;

    assign advance = head_valid & (discard | ~stall);

    wire issue = head_valid & ~discard & ~stall;
    wire discarded = head_valid & discard;
    wire issue_update = issue & op_update;
    wire issue_last = issue_update & head_last;
    wire issue_rstore = issue & op_rstore;

    // Entry, codeword and init of a layer come from its first UPDATE
    wire        layer_member = op_update & ~head_first;
    wire [5:0]  layer_entry = layer_member ? open_entry : head_entry;
    wire        layer_codeword = layer_member ? open_codeword : head_codeword;
    wire        layer_init = layer_member ? open_init : head_init;

    // Pop of the oldest held column, the new one when nothing is held
    wire        pop = closed_any | issue_last;
    wire [10:0] new_column = {layer_init, layer_codeword, head_first, head_last, head_address};
    wire [10:0] pop_column = held_any ? oldest_column : new_column;
    wire [5:0]  pop_stamp = (stamp_count != 3'd0) ? stamp[6*stamp_front +: 6] : cycle;
    wire        writeback_start = pop | issue_rstore;
    wire [6:0]  writeback_address = pop ? pop_column[6:0] : head_address;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    wire [5:0] negated_z = 6'd0 - config_z[5:0];
    wire [7:0] direct_difference = {1'b0, config_z} - {2'b00, head_shift};

    assign layers = config_layers;

    genvar lane;
    generate
        for (lane = 0; lane < 64; lane = lane + 1) begin : lane_limit
            localparam [6:0] LANE = lane;
            assign lane_mask[lane] = LANE < config_z;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            config_z <= 7'd64;
            config_offset <= 3'd0;
            config_layers <= 6'd32;
        end else if (issue & op_config) begin
            config_z <= head_z;
            config_offset <= head_offset;
            config_layers <= head_layers;
        end
    end

    // ------------------------------------------------------------------------
    // Address scoreboard
    // ------------------------------------------------------------------------

    // A set reaches the array one edge after issue, so that the array does
    // not wait for the issue decision. The lookup covers that edge with a
    // compare. An address clears one edge before its write, so a read
    // decided in the next frame lands after the write.
    always @(posedge clk) begin
        if (reset) begin
            pending_set <= 1'b0;
        end else begin
            pending_set <= issue & (op_update | op_rstore);
        end
    end

    always @(posedge clk) begin
        pending_address <= head_address;
    end

    genvar address;
    generate
        for (address = 0; address < 128; address = address + 1) begin : scoreboard
            localparam [6:0] ADDRESS = address;
            wire set = pending_set & (pending_address == ADDRESS);
            wire clear = writeback_valid[6] & (due_address == ADDRESS);

            always @(posedge clk) begin
                if (reset) begin
                    pending[address] <= 1'b0;
                end else if (set) begin
                    pending[address] <= 1'b1;
                end else if (clear) begin
                    pending[address] <= 1'b0;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Open layer
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            layer_open <= 1'b0;
            open_count <= 4'd0;
        end else if (issue_update) begin
            layer_open <= ~head_last;
            open_count <= head_last ? 4'd0 : open_count + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (issue_update & head_first) begin
            open_entry <= head_entry;
            open_codeword <= head_codeword;
            open_init <= head_init;
        end
    end

    // Column positions used by the open layer
    generate
        for (column = 0; column < 10; column = column + 1) begin : open_column
            localparam [3:0] COLUMN = column;

            always @(posedge clk) begin
                if (reset) begin
                    open_columns[column] <= 1'b0;
                end else if (issue_last) begin
                    open_columns[column] <= 1'b0;
                end else if (issue_update & (head_column == COLUMN)) begin
                    open_columns[column] <= 1'b1;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Held columns and pops
    // ------------------------------------------------------------------------

    // The count for every outcome is formed from registers, and the issue
    // decision only selects one. A closing layer always pops, so the closed
    // count gains open_count. A pop without an UPDATE needs a closed column.
    wire       pop_alone = closed_any;
    wire       pop_with_update = closed_any | head_last;
    wire       oldest_last = closed_any & oldest_column[7];
    wire       oldest_first = closed_any & oldest_column[8];
    wire [4:0] held_up = held_count + 5'd1;
    wire [4:0] held_down = held_count - 5'd1;
    wire [4:0] front_up = queue_front + 5'd1;
    wire [4:0] front_down = queue_front - 5'd1;
    wire [4:0] closed_down = closed_any ? closed_count - 5'd1 : closed_count;
    wire [4:0] closed_close = closed_count + {1'b0, open_count};
    wire [1:0] finished_pop = finished_layers - {1'b0, oldest_last};
    wire [1:0] finished_close = held_any ? finished_layers + {1'b0, ~oldest_last} : finished_layers;

    // queue_front is held_count - 1, kept as a register for the read select
    always @(posedge clk) begin
        if (reset) begin
            queue_front <= 5'd31;
            held_count <= 5'd0;
            closed_count <= 5'd0;
            finished_layers <= 2'd0;
        end else if (issue_update) begin
            queue_front <= pop_with_update ? queue_front : front_up;
            held_count <= pop_with_update ? held_count : held_up;
            closed_count <= head_last ? closed_close : closed_down;
            finished_layers <= head_last ? finished_close : finished_pop;
        end else begin
            queue_front <= pop_alone ? front_down : queue_front;
            held_count <= pop_alone ? held_down : held_count;
            closed_count <= closed_down;
            finished_layers <= finished_pop;
        end
    end

    // Every UPDATE shifts the queue by one slot
    reg  [197:0] queue_slots;
    wire         queue_clock;

    fec_clock_gate u_queue_gate (
        .clk       (clk),
        .enable    (issue_update),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (queue_clock)
    );

    always @(posedge queue_clock) begin
        queue_slots <= {queue_slots[186:0], new_column};
    end

    assign queue = queue_slots;

    // ------------------------------------------------------------------------
    // Layer turnaround stamps
    // ------------------------------------------------------------------------

    // A closing layer pushes a stamp. Without closed columns ahead, its own
    // first column pops in the same frame and takes a stamp back.
    wire       close_first = ~closed_any | oldest_column[8];
    wire [2:0] stamp_pop = stamp_count - {2'd0, oldest_first};
    wire [2:0] stamp_close = stamp_count + {2'd0, ~close_first};
    wire [1:0] stamp_front_pop = stamp_front - {1'b0, oldest_first};
    wire [1:0] stamp_front_close = stamp_front + {1'b0, ~close_first};

    always @(posedge clk) begin
        if (reset) begin
            stamp_front <= 2'd3;
            stamp_count <= 3'd0;
        end else if (issue_last) begin
            stamp_front <= stamp_front_close;
            stamp_count <= stamp_close;
        end else begin
            stamp_front <= stamp_front_pop;
            stamp_count <= stamp_pop;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            cycle <= 6'd0;
        end else begin
            cycle <= cycle + 6'd1;
        end
    end

    reg  [23:0] stamp_slots;
    wire        stamp_clock;

    fec_clock_gate u_stamp_gate (
        .clk       (clk),
        .enable    (issue_last),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (stamp_clock)
    );

    always @(posedge stamp_clock) begin
        stamp_slots <= {stamp_slots[17:0], cycle};
    end

    assign stamp = stamp_slots;

    // ------------------------------------------------------------------------
    // Entry writes
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            entry_write_valid <= 3'd0;
        end else begin
            entry_write_valid <= {entry_write_valid[1:0], issue & (issue_last | op_mstore)};
        end
    end

    always @(posedge clk) begin
        entry_write[0] <= layer_entry;
        entry_write[1] <= entry_write[0];
        entry_write[2] <= entry_write[1];
    end

    // ------------------------------------------------------------------------
    // Write-back pipeline
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            writeback_valid <= 7'd0;
        end else begin
            writeback_valid <= {writeback_valid[5:0], writeback_start};
        end
    end

    always @(posedge clk) begin
        writeback_info[0] <= {pop_stamp, pop_column[10:7], pop, writeback_address};
    end

    genvar stage;
    generate
        for (stage = 1; stage < 7; stage = stage + 1) begin : writeback_stage
            always @(posedge clk) begin
                writeback_info[stage] <= writeback_info[stage-1];
            end
        end
    endgenerate

    // Result input registers load with the write-back plan
    assign writeback_expected = writeback_valid[6];

    always @(posedge clk) begin
        if (reset) begin
            column_valid <= 1'b0;
        end else begin
            column_valid <= writeback_valid[6] & due_pop;
        end
    end

    always @(posedge clk) begin
        column_last <= due_last;
        column_codeword <= due_codeword;
        column_restart <= due_restart;
    end

    // ------------------------------------------------------------------------
    // Issue registers
    // ------------------------------------------------------------------------

    wire writeback_bank0 = writeback_valid[6] & ~due_address[0];
    wire writeback_bank1 = writeback_valid[6] & due_address[0];
    wire access_bank0 = issue & op_bank & ~head_address[0];
    wire access_bank1 = issue & op_bank & head_address[0];

    always @(posedge clk) begin
        if (reset) begin
            bank_enable <= 2'd0;
            read_valid <= 1'b0;
            load_take <= 1'b0;
            issue_valid <= 1'b0;
        end else begin
            bank_enable <= {writeback_bank1 | access_bank1, writeback_bank0 | access_bank0};
            read_valid <= issue & op_reads;
            load_take <= issue & op_vload;
            issue_valid <= pop | (issue & (op_kind != KIND_NONE));
        end
    end

    always @(posedge clk) begin
        bank_write <= {writeback_bank1 | op_vload, writeback_bank0 | op_vload};
        bank_writeback <= {writeback_bank1, writeback_bank0};
        bank_load <= {~writeback_bank1, ~writeback_bank0};
        bank0_address <= writeback_bank0 ? due_address[6:1] : head_address[6:1];
        bank1_address <= writeback_bank1 ? due_address[6:1] : head_address[6:1];
        read_bank <= head_address[0];
        read_store <= op_vstore;
        shift_direct <= head_shift;
        shift_wrapped <= head_shift + negated_z;
        direct_lanes <= direct_difference[7] ? 7'd0 : direct_difference[6:0];
    end

    always @(posedge clk) begin
        issue_control[2:0] <= issue ? op_kind : KIND_NONE;
        issue_control[8:3] <= layer_entry;
        issue_control[12:9] <= head_column;
        issue_control[13] <= head_first;
        issue_control[14] <= head_last;
        issue_control[15] <= layer_init;
        issue_control[16] <= issue & op_message_read;
        issue_control[20:17] <= head_ra;
        issue_control[24:21] <= head_rb;
        issue_control[25] <= head_step;
        issue_control[27:26] <= head_group;
        issue_control[28] <= pop;
        issue_control[31:29] <= config_offset;
    end

    // ------------------------------------------------------------------------
    // Drain and store credits
    // ------------------------------------------------------------------------

    wire [3:0] busy_down = busy_count - {3'd0, busy_count != 4'd0};
    wire [2:0] credits_kept = store_credits + {2'd0, store_sent};
    wire [2:0] credits_used = store_credits - {2'd0, ~store_sent};

    always @(posedge clk) begin
        if (reset) begin
            busy_count <= 4'd0;
            store_credits <= 3'd4;
        end else begin
            busy_count <= (issue | pop) ? BUSY_CYCLES : busy_down;
            store_credits <= (issue & op_vstore) ? credits_used : credits_kept;
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    reg        idle;
    reg        saturation;
    reg        sequence_error;
    reg  [4:0] turnaround;

    // CLEAR acts once every earlier result has been recorded
    wire       clear_saturation = issue & op_clear & head_z[0];
    wire       clear_sequence = issue & op_clear & head_z[1];
    wire       clear_turnaround = issue & op_clear & head_z[2];
    wire       measure = writeback_valid[6] & due_pop & due_first;
    wire [5:0] elapsed = cycle - due_stamp;
    wire [4:0] measured = elapsed[5] ? 5'd31 : elapsed[4:0];
    wire [4:0] turnaround_base = clear_turnaround ? 5'd0 : turnaround;

    always @(posedge clk) begin
        if (reset) begin
            idle <= 1'b0;
            saturation <= 1'b0;
            sequence_error <= 1'b0;
            turnaround <= 5'd0;
        end else begin
            idle <= drained & (store_credits == 3'd4) & ~head_valid & ~(op_valid & op_ready);
            saturation <= (saturation & ~clear_saturation) | result_saturation;
            sequence_error <= (sequence_error & ~clear_sequence) | discarded;
            turnaround <= (measure & (measured > turnaround_base)) ? measured : turnaround_base;
        end
    end

    assign status = {11'd0, turnaround, 11'd0, done, sequence_error, saturation, idle};

endmodule
