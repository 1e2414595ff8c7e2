// ============================================================================
// reset_sync.sv
// Reset with asynchronous assertion and synchronous release
// ============================================================================

module reset_sync (
    input  logic clock,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_n_out
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clock or negedge reset_n_in) begin
        if (!reset_n_in) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Scan takes the flop resets straight from the pin
    assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule
