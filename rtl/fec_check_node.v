// ============================================================================
// fec_check_node.v : offset min-sum check node of one lane
// ============================================================================

module fec_check_node (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire [31:0] entry_data,
    input  wire        read_update,
    input  wire        read_first,
    input  wire        read_entry_valid,
    input  wire        read_init,
    input  wire [3:0]  read_column,
    input  wire [9:0]  read_column_select,
    input  wire [2:0]  read_offset,
    input  wire        read_enable,

    input  wire [7:0]  llr,
    input  wire        compute_update,
    input  wire        compute_first,
    input  wire [3:0]  compute_column,
    input  wire [9:0]  compute_column_select,
    input  wire [2:0]  compute_offset,
    input  wire        compute_enable,
    output wire [9:0]  queue_data,

    input  wire [9:0]  queue_entry,
    input  wire [3:0]  output_state_select,
    input  wire [3:0]  output_column,
    input  wire [9:0]  output_column_select,
    input  wire        output_close,
    input  wire [2:0]  output_copy_select,
    input  wire        output_enable,
    output wire [7:0]  llr_new,
    output wire        sign_change,
    output wire        saturated,
    output wire [27:0] check_message
);

    // A layer state for write-back is {parity, signs, index, clipped min2,
    // clipped min1}, 25 bits.

    // Offset and clip of a minimum
    function [4:0] clip;
        input [6:0] minimum;
        input [2:0] offset;
        reg   [7:0] reduced;
        begin
            reduced = {1'b0, minimum} - {5'd0, offset};
            clip = reduced[4:0];
            if (reduced[7]) begin
                clip = 5'd0;
            end
            if (!reduced[7] && reduced[6:5] != 2'b00) begin
                clip = 5'd31;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Old message, edge 3
    // ------------------------------------------------------------------------

    // Stored entry in write-back form
    wire [24:0] entry_form = {^entry_data[27:18], entry_data[27:14], clip(entry_data[13:7], read_offset), clip(entry_data[6:0], read_offset)};
    wire [24:0] fresh_form = read_entry_valid ? entry_form : 25'd0;

    // Held old entry of the open layer
    wire        held_clock;
    reg  [24:0] held_form;

    fec_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (read_update & read_first & read_enable),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (held_clock)
    );

    always @(posedge held_clock) begin
        held_form <= fresh_form;
    end

    // Message of the column
    wire [24:0] old_form = read_first ? fresh_form : held_form;
    wire [4:0]  old_magnitude = old_form[13:10] == read_column ? old_form[9:5] : old_form[4:0];
    wire        old_negative = old_form[24] ^ (|(old_form[23:14] & read_column_select));
    wire [5:0]  old_signed = old_negative ? 6'd0 - {1'b0, old_magnitude} : {1'b0, old_magnitude};

    wire        message_clock;
    reg  [5:0]  message_old;

    fec_clock_gate u_message_gate (
        .clk       (clk),
        .enable    (read_update & read_enable),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (message_clock)
    );

    always @(posedge message_clock) begin
        message_old <= read_init ? 6'd0 : old_signed;
    end

    // ------------------------------------------------------------------------
    // Running minimum, edge 4
    // ------------------------------------------------------------------------

    // Q = L - R_old and its magnitude. The message is clipped to 31, so Q
    // lies within -159 to 158 and 9 bits hold it exactly.
    wire [8:0] llr_wide = {llr[7], llr};
    wire [8:0] message_wide = {{3{message_old[5]}}, message_old};
    wire [8:0] q = llr_wide - message_wide;
    wire [8:0] q_negated = message_wide - llr_wide;
    wire [8:0] q_magnitude = q[8] ? q_negated : q;
    wire [6:0] magnitude = q_magnitude[7] ? 7'd127 : q_magnitude[6:0];

    assign queue_data = {llr[7], q};

    // Accumulating state, with the minima also clipped for write-back
    wire        accumulate_clock;
    reg  [6:0]  accumulate_min1;
    reg  [6:0]  accumulate_min2;
    reg  [4:0]  accumulate_clip1;
    reg  [4:0]  accumulate_clip2;
    reg  [3:0]  accumulate_index;
    reg  [9:0]  accumulate_signs;
    reg         accumulate_parity;

    // Both signs of Q are compared in parallel to keep the magnitude select
    // off the compare path. A magnitude above 127 is never below a minimum.
    wire positive_below_first = q[7:0] < {1'b0, accumulate_min1};
    wire negative_below_first = q_negated[7:0] < {1'b0, accumulate_min1};
    wire positive_below_second = q[7:0] < {1'b0, accumulate_min2};
    wire negative_below_second = q_negated[7:0] < {1'b0, accumulate_min2};
    wire below_first = q[8] ? negative_below_first : positive_below_first;
    wire below_second = q[8] ? negative_below_second : positive_below_second;
    wire take_first = compute_first | below_first;

    wire [6:0] next_min1 = take_first ? magnitude : accumulate_min1;
    wire [6:0] kept_min2 = below_second ? magnitude : accumulate_min2;
    wire [6:0] shifted_min2 = below_first ? accumulate_min1 : kept_min2;
    wire [6:0] next_min2 = compute_first ? 7'd127 : shifted_min2;

    // Clipping keeps the order of the minima, so the clipped pair follows
    // the same selects. A min2 of 127 always clips to 31.
    wire [4:0] clip_magnitude = clip(magnitude, compute_offset);
    wire [4:0] next_clip1 = take_first ? clip_magnitude : accumulate_clip1;
    wire [4:0] kept_clip2 = below_second ? clip_magnitude : accumulate_clip2;
    wire [4:0] shifted_clip2 = below_first ? accumulate_clip1 : kept_clip2;
    wire [4:0] next_clip2 = compute_first ? 5'd31 : shifted_clip2;
    wire [3:0] next_index = take_first ? compute_column : accumulate_index;
    wire [9:0] base_signs = compute_first ? 10'd0 : accumulate_signs;
    wire [9:0] next_signs = base_signs | (compute_column_select & {10{q[8]}});
    wire       next_parity = (accumulate_parity & ~compute_first) ^ q[8];

    fec_clock_gate u_accumulate_gate (
        .clk       (clk),
        .enable    (compute_update & compute_enable),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (accumulate_clock)
    );

    always @(posedge accumulate_clock) begin
        accumulate_min1 <= next_min1;
        accumulate_min2 <= next_min2;
        accumulate_clip1 <= next_clip1;
        accumulate_clip2 <= next_clip2;
        accumulate_index <= next_index;
        accumulate_signs <= next_signs;
        accumulate_parity <= next_parity;
    end

    assign check_message = {accumulate_signs, accumulate_index, accumulate_min2, accumulate_min1};

    // ------------------------------------------------------------------------
    // Finished states, edge 5
    // ------------------------------------------------------------------------

    // The closed layer stays in the accumulating state for one cycle and is
    // copied at edge 5, so that a pop in the closing cycle reads it there.
    wire [24:0] accumulate_form = {accumulate_parity, accumulate_signs, accumulate_index, accumulate_clip2, accumulate_clip1};
    wire [74:0] finished_forms;

    genvar slot;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : finished
            wire        slot_clock;
            reg  [24:0] slot_form;

            fec_clock_gate u_slot_gate (
                .clk       (clk),
                .enable    (output_close & output_copy_select[slot] & output_enable),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (slot_clock)
            );

            always @(posedge slot_clock) begin
                slot_form <= accumulate_form;
            end

            assign finished_forms[25*slot+24:25*slot] = slot_form;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Write-back of the popped column, edge 5
    // ------------------------------------------------------------------------

    wire [24:0] pop_form = (finished_forms[24:0] & {25{output_state_select[0]}})
                         | (finished_forms[49:25] & {25{output_state_select[1]}})
                         | (finished_forms[74:50] & {25{output_state_select[2]}})
                         | (accumulate_form & {25{output_state_select[3]}});

    // All four sums are formed while the message of the column is selected
    wire       new_second = pop_form[13:10] == output_column;
    wire       new_negative = pop_form[24] ^ (|(pop_form[23:14] & output_column_select));
    wire [8:0] queue_q = queue_entry[8:0];
    wire [8:0] first_plus = queue_q + {4'd0, pop_form[4:0]};
    wire [8:0] first_minus = queue_q - {4'd0, pop_form[4:0]};
    wire [8:0] second_plus = queue_q + {4'd0, pop_form[9:5]};
    wire [8:0] second_minus = queue_q - {4'd0, pop_form[9:5]};
    wire [8:0] plus = new_second ? second_plus : first_plus;
    wire [8:0] minus = new_second ? second_minus : first_minus;
    wire [8:0] sum = new_negative ? minus : plus;

    wire overflow_high = !sum[8] && sum[7];
    wire overflow_low = sum[8] && !sum[7];

    assign llr_new = overflow_high ? 8'h7f : (overflow_low ? 8'h80 : sum[7:0]);
    assign saturated = overflow_high | overflow_low;
    assign sign_change = sum[8] ^ queue_entry[9];

endmodule
