// ============================================================================
// reset_xcheck_tb.v : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          op_valid = 1'b0;
    reg  [95:0]  op_data = 96'd0;
    reg          vld_valid = 1'b0;
    reg  [511:0] vld_data = 512'd0;
    reg          vst_ready = 1'b1;
    reg          scan_en = 1'b0;
    reg  [7:0]   scan_in = 8'd0;
    wire         op_ready;
    wire         vld_ready;
    wire         vst_valid;
    wire [511:0] vst_data;
    wire [31:0]  status;
    wire [7:0]   scan_out;

    integer cycle;
    integer errors;
    integer partition;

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

    always #0.588 clk = ~clk;

    // Control outputs of both levels
    wire [3:0] result_valid = {dut.u_partition3.result_valid, dut.u_partition2.result_valid,
                               dut.u_partition1.result_valid, dut.u_partition0.result_valid};
    wire [15:0] result_flags = {dut.u_partition3.result_flags, dut.u_partition2.result_flags,
                                dut.u_partition1.result_flags, dut.u_partition0.result_flags};

    task check_known;
        begin
            if (^{op_ready, vld_ready, vst_valid, status, scan_out} === 1'bx) begin
                $display("RESET XCHECK FAIL cycle %0d: top control output unknown: op_ready %b vld_ready %b vst_valid %b status %h scan_out %h",
                         cycle, op_ready, vld_ready, vst_valid, status, scan_out);
                errors = errors + 1;
            end
            if (^{result_valid, result_flags} === 1'bx) begin
                $display("RESET XCHECK FAIL cycle %0d: partition control output unknown: result_valid %b result_flags %h",
                         cycle, result_valid, result_flags);
                errors = errors + 1;
            end
        end
    endtask

    // Reset held for eight cycles, then idle traffic
    initial begin
        errors = 0;
        for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
            @(negedge clk);
        end
        rst_n = 1'b1;
        for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
            @(negedge clk);
            check_known;
        end
        if (errors == 0) begin
            $display("RESET XCHECK PASS");
        end
        $finish;
    end

endmodule
