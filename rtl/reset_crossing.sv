// ============================================================================
// reset_crossing.sv
// Another domain's reset as a stretched local level
// ============================================================================

module reset_crossing (
    input  logic clock,
    input  logic reset_n,
    input  logic foreign_reset_n,
    input  logic test_mode,
    output logic foreign_reset_seen
);

    localparam logic [2:0] HOLD_CYCLES = 3'd7;

    // ==== Pulse catch =======================================================

    // Set asynchronously by the foreign reset and cleared at the next edge,
    // so a pulse shorter than a cycle still reaches the first sync stage.
    logic caught;

    always_ff @(posedge clock or negedge foreign_reset_n) begin
        if (!foreign_reset_n) begin
            caught <= 1'b1;
        end else begin
            caught <= 1'b0;
        end
    end

    logic caught_synced;

    sync_cell u_sync (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (caught),
        .data_out (caught_synced)
    );

    // ==== Minimum length ====================================================

    logic       caught_previous;
    logic [2:0] hold_count;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            caught_previous <= 1'b0;
            hold_count      <= '0;
        end else begin
            caught_previous <= caught_synced;
            if (caught_synced && !caught_previous) begin
                hold_count <= HOLD_CYCLES;
            end else if (hold_count != 3'd0) begin
                hold_count <= hold_count - 3'd1;
            end
        end
    end

    assign foreign_reset_seen = ~test_mode & (caught_synced | (hold_count != 3'd0));

endmodule
