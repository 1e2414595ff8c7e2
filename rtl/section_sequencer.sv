// ============================================================================
// section_sequencer.sv
// Pair control and band-buffer side scheduling
// ============================================================================

module section_sequencer (
    input  logic        clock,
    input  logic        reset_n,

    // Register file
    input  logic        enable_sync,
    input  logic        config_bayer,
    input  logic        config_interlaced,
    input  logic [3:0]  config_tiles,
    input  logic [11:0] config_rows,
    output logic        busy,
    output logic        section_done_event,
    output logic        pair_done_event,

    // Configuration copy
    output logic        pair_start,
    output logic        pair_bayer,
    output logic        pair_interlaced,
    output logic [3:0]  pair_tiles,
    output logic [11:0] pair_rows,
    output logic [9:0]  pair_strips,

    // Sections from the front end
    input  logic        section_valid,
    output logic        section_ready,
    input  logic        section_channel,
    input  logic        section_band,
    input  logic [2:0]  section_tile,
    input  logic [9:0]  section_strip,
    input  logic [79:0] section_quantizers,
    input  logic        section_pair_last,
    input  logic        section_new_pair,

    // Band buffers
    output logic        fill_side,
    output logic        fill_begin,
    input  logic        low_units_done,
    input  logic        all_units_done,

    // Prepass on the filling side
    output logic        prepass_start,
    input  logic        prepass_done,
    output logic        prepass_band,
    output logic        prepass_has_history,
    output logic [55:0] prepass_quantizers,

    // Level-1 pass on the draining side
    output logic        level1_start,
    input  logic        level1_done,
    output logic        level1_band,
    output logic        level1_has_history,
    output logic [7:0]  level1_quantizer_lh1,
    output logic [7:0]  level1_quantizer_hl1,
    output logic [7:0]  level1_quantizer_hh1,
    output logic        level1_channel,
    output logic [2:0]  level1_tile,
    output logic [9:0]  level1_strip
);

    // ==== Pair control =======================================================

    logic pair_active;
    logic pair_finish;
    logic accept;
    logic swap;

    // BUSY crosses to pclk through a synchronizer, so it leaves a flop
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
        end else begin
            busy <= pair_active || enable_sync;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pair_active     <= 1'b0;
            pair_start      <= 1'b0;
            pair_bayer      <= 1'b0;
            pair_interlaced <= 1'b0;
            pair_tiles      <= 4'd0;
            pair_rows       <= 12'd0;
            pair_strips     <= 10'd0;
        end else begin
            pair_start <= 1'b0;
            if (pair_finish) begin
                pair_active <= 1'b0;
            end else if (!pair_active && enable_sync) begin
                pair_active     <= 1'b1;
                pair_start      <= 1'b1;
                pair_bayer      <= config_bayer;
                pair_interlaced <= config_interlaced;
                pair_tiles      <= config_tiles;
                pair_rows       <= config_rows;
                pair_strips     <= 10'((13'(config_rows) + 13'd7) >> 3);
            end
        end
    end

    // ==== Filling side =======================================================

    logic        fill_loaded;
    logic        fill_band;
    logic        fill_channel;
    logic [2:0]  fill_tile;
    logic [9:0]  fill_strip;
    logic [79:0] fill_quantizers;
    logic        fill_pair_last;
    logic [1:0]  fill_age;
    logic        fill_settled;
    logic        prepass_started;
    logic        prepass_finished;

    assign section_ready = pair_active && !fill_loaded;
    assign accept        = section_valid && section_ready;

    // The unit-done mask is cleared by fill_begin one cycle after the accept,
    // so its outputs are read only from the third cycle on.
    assign fill_settled = (fill_age == 2'd3);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fill_loaded     <= 1'b0;
            fill_band       <= 1'b0;
            fill_channel    <= 1'b0;
            fill_tile       <= 3'd0;
            fill_strip      <= 10'd0;
            fill_quantizers <= 80'd0;
            fill_pair_last  <= 1'b0;
            fill_age        <= 2'd0;
            fill_begin      <= 1'b0;
        end else begin
            fill_begin <= accept;
            if (accept) begin
                fill_loaded     <= 1'b1;
                fill_band       <= section_band;
                fill_channel    <= section_channel;
                fill_tile       <= section_tile;
                fill_strip      <= section_strip;
                fill_quantizers <= section_quantizers;
                fill_pair_last  <= section_pair_last;
                fill_age        <= 2'd0;
            end else begin
                if (swap) begin
                    fill_loaded <= 1'b0;
                end
                if (!fill_settled) begin
                    fill_age <= fill_age + 2'd1;
                end
            end
        end
    end

    assign prepass_band        = fill_band;
    assign prepass_has_history = (fill_strip != 10'd0);
    assign prepass_quantizers  = fill_quantizers[55:0];

    // ==== Draining side ======================================================

    logic        drain_loaded;
    logic        drain_pair_last;
    logic [23:0] drain_quantizers;
    logic        level1_started;
    logic        level1_finished;
    logic        line_buffer_busy;

    // The prepass must not overwrite LL1 of a section still waiting for or
    // in its level-1 pass on the same line buffer.
    assign line_buffer_busy = drain_loaded && !level1_finished && (level1_band == fill_band);

    assign swap = fill_loaded && fill_settled && all_units_done && prepass_finished
               && (!drain_loaded || level1_finished);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fill_side        <= 1'b0;
            drain_loaded     <= 1'b0;
            level1_band      <= 1'b0;
            level1_channel   <= 1'b0;
            level1_tile      <= 3'd0;
            level1_strip     <= 10'd0;
            drain_quantizers <= 24'd0;
            drain_pair_last  <= 1'b0;
        end else if (swap) begin
            fill_side        <= !fill_side;
            drain_loaded     <= 1'b1;
            level1_band      <= fill_band;
            level1_channel   <= fill_channel;
            level1_tile      <= fill_tile;
            level1_strip     <= fill_strip;
            drain_quantizers <= fill_quantizers[79:56];
            drain_pair_last  <= fill_pair_last;
        end else if (level1_finished) begin
            drain_loaded <= 1'b0;
        end
    end

    assign level1_has_history   = (level1_strip != 10'd0);
    assign level1_quantizer_lh1 = drain_quantizers[7:0];
    assign level1_quantizer_hl1 = drain_quantizers[15:8];
    assign level1_quantizer_hh1 = drain_quantizers[23:16];

    // ==== Pass starts ========================================================

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            prepass_start    <= 1'b0;
            prepass_started  <= 1'b0;
            prepass_finished <= 1'b0;
        end else begin
            prepass_start <= 1'b0;
            if (accept) begin
                prepass_started  <= 1'b0;
                prepass_finished <= 1'b0;
            end else if (fill_loaded && fill_settled && !prepass_started && low_units_done && !line_buffer_busy) begin
                prepass_start   <= 1'b1;
                prepass_started <= 1'b1;
            end else if (prepass_done) begin
                prepass_finished <= 1'b1;
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            level1_start    <= 1'b0;
            level1_started  <= 1'b0;
            level1_finished <= 1'b0;
        end else begin
            level1_start <= 1'b0;
            if (swap) begin
                level1_started  <= 1'b0;
                level1_finished <= 1'b0;
            end else if (drain_loaded && !level1_started) begin
                level1_start   <= 1'b1;
                level1_started <= 1'b1;
            end else if (level1_done) begin
                level1_finished <= 1'b1;
            end
        end
    end

    // ==== Events =============================================================

    // A section found by resynchronization at (0, 0, 0, TL) opens the next
    // pair at once, so the running pair only reports its end, and does so
    // when its last accepted section has left the level-1 pass.
    logic resync_end;
    logic resync_pending;
    logic old_section_draining;
    logic pair_end_event;

    assign pair_finish          = level1_done && drain_pair_last;
    assign resync_end           = accept && section_new_pair;
    assign old_section_draining = drain_loaded && !level1_finished;
    assign pair_end_event       = pair_finish
                               || (resync_end && !old_section_draining)
                               || (level1_done && resync_pending);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            resync_pending <= 1'b0;
        end else if (resync_end && old_section_draining) begin
            resync_pending <= 1'b1;
        end else if (level1_done) begin
            resync_pending <= 1'b0;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            section_done_event <= 1'b0;
            pair_done_event    <= 1'b0;
        end else begin
            section_done_event <= level1_done;
            pair_done_event    <= pair_end_event;
        end
    end

endmodule
