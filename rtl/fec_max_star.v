// ============================================================================
// fec_max_star.v : two-result max-star butterfly of one lane
// ============================================================================

module fec_max_star (
    input  wire [7:0] register_a,
    input  wire [7:0] register_b,
    input  wire [7:0] branch,
    input  wire [7:0] normalization,
    output wire [7:0] result_first,
    output wire [7:0] result_second,
    output wire       saturated_first,
    output wire       saturated_second
);

    // Correction term of max-star from x - y
    function [1:0] correction;
        input [9:0] difference;
        begin
            correction = 2'd0;
            if (difference[9:3] == 7'b0000000) begin
                case (difference[2:0])
                    3'd0:    correction = 2'd3;
                    3'd1:    correction = 2'd2;
                    3'd2:    correction = 2'd2;
                    3'd7:    correction = 2'd0;
                    default: correction = 2'd1;
                endcase
            end
            if (difference[9:3] == 7'b1111111) begin
                case (difference[2:0])
                    3'd7:    correction = 2'd2;
                    3'd6:    correction = 2'd2;
                    3'd0:    correction = 2'd0;
                    3'd1:    correction = 2'd0;
                    default: correction = 2'd1;
                endcase
            end
        end
    endfunction

    // Overflow above and below 8 bits from the upper bits 9:2 of a value
    function [1:0] overflow;
        input [7:0] upper;
        begin
            overflow[1] = !upper[7] && upper[6:5] != 2'b00;
            overflow[0] = upper[7] && upper[6:5] != 2'b11;
        end
    endfunction

    // Sign extension
    wire [9:0] a = {{2{register_a[7]}}, register_a};
    wire [9:0] b = {{2{register_b[7]}}, register_b};
    wire [9:0] g = {{2{branch[7]}}, branch};
    wire [9:0] n = {{2{normalization[7]}}, normalization};

    // Candidate differences, (a + g) - (b - g) and (a - g) - (b + g)
    wire [9:0] difference_ab = a - b;
    wire [9:0] double_branch = {g[8:0], 1'b0};
    wire [9:0] difference_first = difference_ab + double_branch;
    wire [9:0] difference_second = difference_ab - double_branch;

    // Candidates with the normalization removed
    wire [9:0] first_x = a + g - n;
    wire [9:0] first_y = b - g - n;
    wire [9:0] second_x = a - g - n;
    wire [9:0] second_y = b + g - n;

    // Upper bits plus one, ready before the correction is known
    wire [7:0] first_x_carried = first_x[9:2] + 8'd1;
    wire [7:0] first_y_carried = first_y[9:2] + 8'd1;
    wire [7:0] second_x_carried = second_x[9:2] + 8'd1;
    wire [7:0] second_y_carried = second_y[9:2] + 8'd1;

    // Larger candidate plus correction, carry selected into the upper bits
    wire [9:0] first_maximum = difference_first[9] ? first_y : first_x;
    wire [9:0] second_maximum = difference_second[9] ? second_y : second_x;
    wire [7:0] first_carried = difference_first[9] ? first_y_carried : first_x_carried;
    wire [7:0] second_carried = difference_second[9] ? second_y_carried : second_x_carried;
    wire [2:0] first_low = {1'b0, first_maximum[1:0]} + {1'b0, correction(difference_first)};
    wire [2:0] second_low = {1'b0, second_maximum[1:0]} + {1'b0, correction(difference_second)};
    wire [7:0] first_high = first_low[2] ? first_carried : first_maximum[9:2];
    wire [7:0] second_high = second_low[2] ? second_carried : second_maximum[9:2];

    // Overflow of each candidate, also ready before the correction
    wire [1:0] first_overflow_plain = difference_first[9] ? overflow(first_y[9:2]) : overflow(first_x[9:2]);
    wire [1:0] first_overflow_carried = difference_first[9] ? overflow(first_y_carried) : overflow(first_x_carried);
    wire [1:0] second_overflow_plain = difference_second[9] ? overflow(second_y[9:2]) : overflow(second_x[9:2]);
    wire [1:0] second_overflow_carried = difference_second[9] ? overflow(second_y_carried) : overflow(second_x_carried);
    wire [1:0] first_overflow = first_low[2] ? first_overflow_carried : first_overflow_plain;
    wire [1:0] second_overflow = second_low[2] ? second_overflow_carried : second_overflow_plain;

    // Saturation to 8 bits
    wire [7:0] first_value = {first_high[5:0], first_low[1:0]};
    wire [7:0] second_value = {second_high[5:0], second_low[1:0]};

    assign result_first = first_overflow[1] ? 8'h7f : (first_overflow[0] ? 8'h80 : first_value);
    assign result_second = second_overflow[1] ? 8'h7f : (second_overflow[0] ? 8'h80 : second_value);
    assign saturated_first = |first_overflow;
    assign saturated_second = |second_overflow;

endmodule
