// ============================================================================
// fec_cyclic_shifter.v : 64-lane rotation modulo the lifting size
// ============================================================================

module fec_cyclic_shifter (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         read_valid,
    input  wire         read_store,
    input  wire [5:0]   shift_direct,
    input  wire [5:0]   shift_wrapped,
    input  wire [6:0]   direct_lanes,
    input  wire [63:0]  lane_mask,
    input  wire [511:0] read_data,

    output reg          shifted_valid,
    output reg          shifted_store,
    output wire [511:0] shifted_data
);

    // Read edge control
    reg       read_valid_0;
    reg       read_store_0;
    reg [5:0] shift_direct_0;
    reg [5:0] shift_wrapped_0;
    reg [5:0] keep_direct_0;
    reg [5:0] keep_wrapped_0;
    reg [6:0] direct_lanes_0;

    always @(posedge clk) begin
        if (reset) begin
            read_valid_0 <= 1'b0;
        end else begin
            read_valid_0 <= read_valid;
        end
    end

    always @(posedge clk) begin
        read_store_0 <= read_store;
        shift_direct_0 <= shift_direct;
        shift_wrapped_0 <= shift_wrapped;
        keep_direct_0 <= ~shift_direct;
        keep_wrapped_0 <= ~shift_wrapped;
        direct_lanes_0 <= direct_lanes;
    end

    // Low levels, rotation by 1, 2 and 4 lanes. Each select is registered in
    // both polarities so that every lane bit maps to one AND-OR cell.
    wire [511:0] direct_low [0:3];
    wire [511:0] wrapped_low [0:3];

    assign direct_low[0] = read_data;
    assign wrapped_low[0] = read_data;

    genvar level;
    genvar lane;
    generate
        for (level = 0; level < 3; level = level + 1) begin : low_level
            for (lane = 0; lane < 64; lane = lane + 1) begin : low_lane
                assign direct_low[level+1][8*lane +: 8] = ({8{shift_direct_0[level]}} & direct_low[level][8*((lane + (1 << level)) % 64) +: 8]) | ({8{keep_direct_0[level]}} & direct_low[level][8*lane +: 8]);
                assign wrapped_low[level+1][8*lane +: 8] = ({8{shift_wrapped_0[level]}} & wrapped_low[level][8*((lane + (1 << level)) % 64) +: 8]) | ({8{keep_wrapped_0[level]}} & wrapped_low[level][8*lane +: 8]);
            end
        end
    endgenerate

    // Edge 1 registers
    reg [511:0] direct_partial;
    reg [511:0] wrapped_partial;
    reg [2:0]   shift_direct_1;
    reg [2:0]   shift_wrapped_1;
    reg [2:0]   keep_direct_1;
    reg [2:0]   keep_wrapped_1;
    reg [6:0]   direct_lanes_1;
    wire        partial_clock;

    fec_clock_gate u_partial_gate (
        .clk       (clk),
        .enable    (read_valid_0),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (partial_clock)
    );

    always @(posedge partial_clock) begin
        direct_partial <= direct_low[3];
        wrapped_partial <= wrapped_low[3];
    end

    always @(posedge clk) begin
        if (reset) begin
            shifted_valid <= 1'b0;
        end else begin
            shifted_valid <= read_valid_0;
        end
    end

    always @(posedge clk) begin
        shifted_store <= read_store_0;
        shift_direct_1 <= shift_direct_0[5:3];
        shift_wrapped_1 <= shift_wrapped_0[5:3];
        keep_direct_1 <= keep_direct_0[5:3];
        keep_wrapped_1 <= keep_wrapped_0[5:3];
        direct_lanes_1 <= direct_lanes_0;
    end

    // High levels, rotation by 8, 16 and 32 lanes
    wire [511:0] direct_high [0:3];
    wire [511:0] wrapped_high [0:3];

    assign direct_high[0] = direct_partial;
    assign wrapped_high[0] = wrapped_partial;

    generate
        for (level = 0; level < 3; level = level + 1) begin : high_level
            for (lane = 0; lane < 64; lane = lane + 1) begin : high_lane
                assign direct_high[level+1][8*lane +: 8] = ({8{shift_direct_1[level]}} & direct_high[level][8*((lane + (8 << level)) % 64) +: 8]) | ({8{keep_direct_1[level]}} & direct_high[level][8*lane +: 8]);
                assign wrapped_high[level+1][8*lane +: 8] = ({8{shift_wrapped_1[level]}} & wrapped_high[level][8*((lane + (8 << level)) % 64) +: 8]) | ({8{keep_wrapped_1[level]}} & wrapped_high[level][8*lane +: 8]);
            end
        end
    endgenerate

    // Lane select and mask
    generate
        for (lane = 0; lane < 64; lane = lane + 1) begin : select_lane
            wire direct = lane_mask[lane] & (lane < direct_lanes_1);
            wire wrapped = lane_mask[lane] & ~(lane < direct_lanes_1);
            assign shifted_data[8*lane +: 8] = ({8{direct}} & direct_high[3][8*lane +: 8]) | ({8{wrapped}} & wrapped_high[3][8*lane +: 8]);
        end
    endgenerate

endmodule
