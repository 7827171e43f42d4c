// ============================================================================
// fec_syndrome_check.v : early termination from written-back columns
// ============================================================================

module fec_syndrome_check (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [63:0]  lane_mask,
    input  wire [5:0]   layers,

    input  wire         column_valid,
    input  wire         column_last,
    input  wire         column_codeword,
    input  wire         column_restart,
    input  wire         column_changed,
    input  wire [63:0]  column_signs,

    output reg  [1:0]   done
);

    // Hard decisions of lanes below Z
    wire [63:0] hard = lane_mask & column_signs;

    // Layer parity and sign change
    reg  [63:0] parity;
    reg         changed;
    wire [63:0] parity_next = parity ^ hard;
    wire        changed_next = changed | column_changed;
    wire        clean = ~(|parity_next) & ~changed_next;
    wire        layer_end = column_valid & column_last;
    wire        parity_clock;

    fec_clock_gate u_parity_gate (
        .clk       (clk),
        .enable    (column_valid),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (parity_clock)
    );

    always @(posedge parity_clock) begin
        if (reset | column_last) begin
            parity <= 64'd0;
            changed <= 1'b0;
        end else begin
            parity <= parity_next;
            changed <= changed_next;
        end
    end

    // Clean-layer count per codeword
    reg [5:0] clean_count [0:1];

    genvar codeword;
    generate
        for (codeword = 0; codeword < 2; codeword = codeword + 1) begin : count_codeword
            // A first-iteration layer restarts its codeword before it counts
            wire       ending = layer_end & (column_codeword == codeword);
            wire [5:0] count_base = column_restart ? 6'd0 : clean_count[codeword];
            wire       done_base = column_restart ? 1'b0 : done[codeword];
            wire [5:0] count_step = (count_base == 6'd63) ? count_base : count_base + 6'd1;

            always @(posedge clk) begin
                if (reset) begin
                    clean_count[codeword] <= 6'd0;
                    done[codeword] <= 1'b0;
                end else if (ending) begin
                    clean_count[codeword] <= clean ? count_step : 6'd0;
                    done[codeword] <= done_base | (clean & (count_step >= layers));
                end
            end
        end
    endgenerate

endmodule
