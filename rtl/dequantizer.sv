// ============================================================================
// dequantizer.sv
// Saturating coefficient-by-quantizer multipliers, two stages
// ============================================================================

module dequantizer #(
    parameter int LANES = 6
) (
    input  logic                  clock,
    input  logic                  enable,
    input  logic [LANES*16-1:0]   coefficient,
    input  logic [LANES*8-1:0]    quantizer,
    output logic [LANES*16-1:0]   product
);

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

        logic signed [15:0] lane_coefficient;
        logic        [7:0]  lane_quantizer;
        logic signed [19:0] partial_low_q;
        logic signed [19:0] partial_high_q;
        logic signed [23:0] full_product;
        logic               fits;

        assign lane_coefficient = coefficient[lane*16 +: 16];
        assign lane_quantizer   = quantizer[lane*8 +: 8];

        // ==== Stage 1: nibble products =======================================

        always_ff @(posedge clock) begin
            if (enable) begin
                partial_low_q  <= 20'(lane_coefficient * $signed({1'b0, lane_quantizer[3:0]}));
                partial_high_q <= 20'(lane_coefficient * $signed({1'b0, lane_quantizer[7:4]}));
            end
        end

        // ==== Stage 2: sum and saturation ====================================

        assign full_product = 24'(partial_low_q) + (24'(partial_high_q) <<< 4);
        assign fits         = (full_product[23:15] == 9'h000) || (full_product[23:15] == 9'h1FF);

        always_ff @(posedge clock) begin
            if (enable) begin
                if (fits) begin
                    product[lane*16 +: 16] <= full_product[15:0];
                end else begin
                    product[lane*16 +: 16] <= {full_product[23], {15{!full_product[23]}}};
                end
            end
        end

    end

endmodule
