// ============================================================================
// lifting_step.sv
// Inverse 2/6 lifting step for one output pair
// ============================================================================

module lifting_step (
    input  logic signed [15:0] s_previous,
    input  logic signed [15:0] s_current,
    input  logic signed [15:0] s_next,
    input  logic signed [15:0] d,
    input  logic               first,
    input  logic               last,
    input  logic               has_history,
    output logic signed [15:0] even,
    output logic signed [15:0] odd
);

    logic signed [15:0] predict_minus;
    logic signed [15:0] predict_plus;
    // The three low bits of each sum fall off in the shift
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [20:0] even_sum;
    logic signed [20:0] odd_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [17:0] even_full;
    logic signed [17:0] odd_full;

    // ==== Boundary rule ======================================================

    // Without history the first position predicts from s[0]. With a single
    // position both terms are then equal and the prediction is 0.
    assign predict_minus = (first && !has_history) ? s_current : s_previous;
    assign predict_plus  = last ? s_current : s_next;

    // ==== Step ===============================================================

    // The prediction, difference and update are folded into one sum per
    // output, so that a single carry chain follows the compressor tree:
    //   even = (8 s + 4 d + a - b + 5) >> 3
    //   odd  = (8 s - 4 d - a + b + 6) >> 3
    // with a the minus term and b the plus term of the prediction.
    assign even_sum = 21'(s_current) * 21'sd8 + 21'(d) * 21'sd4
                    + 21'(predict_minus) - 21'(predict_plus) + 21'sd5;
    assign odd_sum  = 21'(s_current) * 21'sd8 - 21'(d) * 21'sd4
                    - 21'(predict_minus) + 21'(predict_plus) + 21'sd6;

    assign even_full = even_sum[20:3];
    assign odd_full  = odd_sum[20:3];

    // ==== Saturation =========================================================

    // A result fits 16 bits when its three top bits agree
    assign even = (even_full[17:15] == 3'b000) || (even_full[17:15] == 3'b111)
                ? even_full[15:0]
                : {even_full[17], {15{!even_full[17]}}};
    assign odd  = (odd_full[17:15] == 3'b000) || (odd_full[17:15] == 3'b111)
                ? odd_full[15:0]
                : {odd_full[17], {15{!odd_full[17]}}};

endmodule
