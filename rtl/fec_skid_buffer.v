// ============================================================================
// fec_skid_buffer.v : two-entry skid buffer with registered ready
// ============================================================================

module fec_skid_buffer #(
    parameter WIDTH     = 8,
    parameter ALTERNATE = 0
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               reset_request,
    input  wire               scan_en,

    input  wire               in_valid,
    input  wire [WIDTH-1:0]   in_data,
    output reg                in_ready,

    output reg                out_valid,
    output reg                out_second,
    output wire [1:0]         out_select,
    output wire [2*WIDTH-1:0] out_entries,
    input  wire               out_take
);

    // Occupancy
    wire push = in_valid & in_ready;
    wire pop = out_take & out_valid;
    wire valid_next = out_second | (out_valid & ~pop) | push;
    wire second_next = out_second ? ~pop : (out_valid & ~pop & push);

    // Control. Ready also falls when the reset is sampled at entry, so that
    // no transfer lands on the edge at which the reset acts.
    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_second <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            out_valid <= valid_next;
            out_second <= second_next;
            in_ready <= ~second_next & ~reset_request;
        end
    end

    generate
        if (ALTERNATE) begin : alternate
            // Entries are written only from the input, in turn. The oldest
            // one is marked by the one-hot out_select, so a reader needs one
            // AND-OR and the input needs no multiplexer.
            reg [1:0] read_select;
            reg [1:0] write_select;

            always @(posedge clk) begin
                if (reset) begin
                    read_select <= 2'b01;
                    write_select <= 2'b01;
                end else begin
                    read_select <= pop ? {read_select[0], read_select[1]} : read_select;
                    write_select <= push ? {write_select[0], write_select[1]} : write_select;
                end
            end

            genvar entry;
            for (entry = 0; entry < 2; entry = entry + 1) begin : skid_entry
                reg  [WIDTH-1:0] data;
                wire             entry_clock;

                fec_clock_gate u_entry_gate (
                    .clk       (clk),
                    .enable    (push & write_select[entry]),
                    .reset     (reset),
                    .scan_en   (scan_en),
                    .gated_clk (entry_clock)
                );

                always @(posedge entry_clock) begin
                    data <= in_data;
                end

                assign out_entries[WIDTH*entry +: WIDTH] = data;
            end

            assign out_select = read_select;
        end else begin : registered
            // The oldest entry is always the head register, loaded from the
            // second entry or from the input.
            reg  [WIDTH-1:0] head;
            reg  [WIDTH-1:0] second;
            wire             head_clock;
            wire             second_clock;
            wire             head_enable = (pop | ~out_valid) & (out_second | push);
            wire             second_enable = push & out_valid & ~pop;

            fec_clock_gate u_head_gate (
                .clk       (clk),
                .enable    (head_enable),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (head_clock)
            );

            fec_clock_gate u_second_gate (
                .clk       (clk),
                .enable    (second_enable),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (second_clock)
            );

            // in_ready is the complement of out_second outside reset
            always @(posedge head_clock) begin
                head <= ({WIDTH{out_second}} & second) | ({WIDTH{in_ready}} & in_data);
            end

            always @(posedge second_clock) begin
                second <= in_data;
            end

            assign out_entries = {second, head};
            assign out_select = 2'b01;
        end
    endgenerate

endmodule
