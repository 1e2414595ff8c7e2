// ============================================================================
// transform_prepass.sv
// Levels 3 and 2 of the filling section
// ============================================================================

module transform_prepass (
    input  logic        clock,
    input  logic        reset_n,

    // Section control
    input  logic        start,
    output logic        done,
    input  logic        has_history,
    input  logic [55:0] quantizers,

    // Filling band-buffer side
    output logic        prepass_read_enable,
    output logic [9:0]  prepass_read_word,
    input  logic [31:0] prepass_read_data,

    // Line buffer
    output logic        line_read_enable,
    output logic [8:0]  line_read_address,
    input  logic [31:0] line_read_data,
    output logic        line_write_enable,
    output logic [8:0]  line_write_address,
    output logic [31:0] line_write_data
);

    // ==== Schedule ===========================================================

    // A slot is one word column (two band columns) of one row pair in six
    // cycles: four band-buffer reads, up to four line-buffer reads, and six
    // line-buffer writes (four output words and two history words). Level 3
    // runs 15 slots, level 2 two row pairs of 30 slots, and each row pair
    // ends with a flush slot for its last block column.

    localparam int         LINE_DEPTH    = 11;
    localparam logic [3:0] READ_CAPTURE  = 4'd3;
    localparam logic [3:0] LINE_ARRIVAL  = 4'd4;
    localparam logic [3:0] BAND_ARRIVAL  = 4'd6;
    localparam logic [3:0] OPERAND_STAGE = 4'd9;
    localparam logic [3:0] STEP_STAGE    = 4'd10;
    localparam logic [3:0] WRITE_STAGE   = 4'd11;

    // Band-buffer side words (first word of each band)
    localparam logic [9:0] LL3_WORD      = 10'd0;
    localparam logic [9:0] LH3_WORD      = 10'd15;
    localparam logic [9:0] HL3_WORD      = 10'd30;
    localparam logic [9:0] HH3_WORD      = 10'd45;
    localparam logic [9:0] LH2_WORD      = 10'd60;
    localparam logic [9:0] HL2_WORD      = 10'd120;
    localparam logic [9:0] HH2_WORD      = 10'd180;

    // Line-buffer regions
    localparam logic [8:0] LL2_HISTORY   = 9'd120;
    localparam logic [8:0] HL2_HISTORY   = 9'd150;
    localparam logic [8:0] LL3_HISTORY   = 9'd180;
    localparam logic [8:0] HL3_HISTORY   = 9'd195;
    localparam logic [8:0] LL2_BASE      = 9'd210;
    localparam logic [8:0] LL1_BASE      = 9'd270;

    // ==== Front ==============================================================

    logic       running;
    logic       front_flush;
    logic       front_level_three;
    logic       front_row_pair;
    logic [4:0] front_word;
    logic [2:0] front_phase;
    logic [4:0] last_word;

    assign last_word = front_level_three ? 5'd14 : 5'd29;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            running           <= 1'b0;
            front_flush       <= 1'b0;
            front_level_three <= 1'b1;
            front_row_pair    <= 1'b0;
            front_word        <= 5'd0;
            front_phase       <= 3'd0;
        end else if (start && !running) begin
            running           <= 1'b1;
            front_flush       <= 1'b0;
            front_level_three <= 1'b1;
            front_row_pair    <= 1'b0;
            front_word        <= 5'd0;
            front_phase       <= 3'd0;
        end else if (running) begin
            if (front_phase != 3'd5) begin
                front_phase <= front_phase + 3'd1;
            end else begin
                front_phase <= 3'd0;
                if (front_flush) begin
                    front_flush <= 1'b0;
                    if (front_level_three) begin
                        front_level_three <= 1'b0;
                    end else if (!front_row_pair) begin
                        front_row_pair <= 1'b1;
                    end else begin
                        running <= 1'b0;
                    end
                end else if (front_word == last_word) begin
                    front_word  <= 5'd0;
                    front_flush <= 1'b1;
                end else begin
                    front_word <= front_word + 5'd1;
                end
            end
        end
    end

    // ==== Token delay line ===================================================

    logic       token_valid       [1:LINE_DEPTH];
    logic       token_flush       [1:LINE_DEPTH];
    logic       token_level_three [1:LINE_DEPTH];
    logic       token_row_pair    [1:LINE_DEPTH];
    logic [4:0] token_word        [1:LINE_DEPTH];
    logic [2:0] token_phase       [1:LINE_DEPTH];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int stage = 1; stage <= LINE_DEPTH; stage++) begin
                token_valid[stage]       <= 1'b0;
                token_flush[stage]       <= 1'b0;
                token_level_three[stage] <= 1'b0;
                token_row_pair[stage]    <= 1'b0;
                token_word[stage]        <= 5'd0;
                token_phase[stage]       <= 3'd0;
            end
        end else begin
            token_valid[1]       <= running;
            token_flush[1]       <= front_flush;
            token_level_three[1] <= front_level_three;
            token_row_pair[1]    <= front_row_pair;
            token_word[1]        <= front_word;
            token_phase[1]       <= front_phase;
            for (int stage = 2; stage <= LINE_DEPTH; stage++) begin
                token_valid[stage]       <= token_valid[stage-1];
                token_flush[stage]       <= token_flush[stage-1];
                token_level_three[stage] <= token_level_three[stage-1];
                token_row_pair[stage]    <= token_row_pair[stage-1];
                token_word[stage]        <= token_word[stage-1];
                token_phase[stage]       <= token_phase[stage-1];
            end
        end
    end

    function automatic logic slot_phase(input logic [3:0] stage, input logic [2:0] phase);
        return token_valid[stage] && !token_flush[stage] && (token_phase[stage] == phase);
    endfunction

    // Slot kinds: level 3, level 2 row pair 0, level 2 row pair 1
    function automatic logic level_two_first(input logic [3:0] stage);
        return !token_level_three[stage] && !token_row_pair[stage];
    endfunction

    function automatic logic level_two_second(input logic [3:0] stage);
        return !token_level_three[stage] && token_row_pair[stage];
    endfunction

    // ==== Band-buffer reads ==================================================

    // Level 3:           LL3, LH3, HL3, HH3
    // Level 2, pair 0:   LH2 row 0, HL2 row 0, HL2 row 1, HH2 row 0
    // Level 2, pair 1:   LH2 row 1, HL2 row 0, HL2 row 1, HH2 row 1

    logic [9:0] front_word_wide;
    logic [9:0] row_offset;
    logic       band_request;
    logic [9:0] band_word;

    assign front_word_wide = 10'(front_word);
    assign row_offset      = front_row_pair ? 10'd30 : 10'd0;

    always_comb begin
        band_request = running && !front_flush && (front_phase <= 3'd3);
        case (front_phase)
            3'd0:    band_word = front_level_three ? LL3_WORD : LH2_WORD + row_offset;
            3'd1:    band_word = front_level_three ? LH3_WORD : HL2_WORD;
            3'd2:    band_word = front_level_three ? HL3_WORD : HL2_WORD + 10'd30;
            default: band_word = front_level_three ? HH3_WORD : HH2_WORD + row_offset;
        endcase
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            prepass_read_enable <= 1'b0;
            prepass_read_word   <= 10'd0;
        end else begin
            prepass_read_enable <= band_request;
            prepass_read_word   <= band_word + front_word_wide;
        end
    end

    // ==== Line-buffer reads ==================================================

    // Level 3:           LL3 history, HL3 history
    // Level 2, pair 0:   LL2 history, LL2 row 0, LL2 row 1, HL2 history
    // Level 2, pair 1:   LL2 row 0, LL2 row 1

    logic [8:0] front_word_line;
    logic       line_request;
    logic [8:0] line_address;

    assign front_word_line = 9'(front_word);

    always_comb begin
        line_request = 1'b0;
        line_address = 9'd0;
        if (running && !front_flush) begin
            if (front_level_three) begin
                case (front_phase)
                    3'd0: begin
                        line_request = has_history;
                        line_address = LL3_HISTORY;
                    end
                    3'd1: begin
                        line_request = has_history;
                        line_address = HL3_HISTORY;
                    end
                    default: begin
                        line_request = 1'b0;
                        line_address = 9'd0;
                    end
                endcase
            end else if (!front_row_pair) begin
                case (front_phase)
                    3'd0: begin
                        line_request = has_history;
                        line_address = LL2_HISTORY;
                    end
                    3'd1: begin
                        line_request = 1'b1;
                        line_address = LL2_BASE;
                    end
                    3'd2: begin
                        line_request = 1'b1;
                        line_address = LL2_BASE + 9'd30;
                    end
                    3'd3: begin
                        line_request = has_history;
                        line_address = HL2_HISTORY;
                    end
                    default: begin
                        line_request = 1'b0;
                        line_address = 9'd0;
                    end
                endcase
            end else begin
                case (front_phase)
                    3'd0: begin
                        line_request = 1'b1;
                        line_address = LL2_BASE;
                    end
                    3'd1: begin
                        line_request = 1'b1;
                        line_address = LL2_BASE + 9'd30;
                    end
                    default: begin
                        line_request = 1'b0;
                        line_address = 9'd0;
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            line_read_enable  <= 1'b0;
            line_read_address <= 9'd0;
        end else begin
            line_read_enable  <= line_request;
            line_read_address <= line_address + front_word_line;
        end
    end

    // ==== Read capture and dequantization ====================================

    logic [31:0] band_word_q;
    logic [31:0] line_word_q;
    logic [7:0]  quantizer_q;
    logic [31:0] product;

    always_ff @(posedge clock) begin
        band_word_q <= prepass_read_data;
        line_word_q <= line_read_data;
    end

    // Quantizers in header order: LL3, LH3, HL3, HH3, LH2, HL2, HH2
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            quantizer_q <= 8'd0;
        end else if (token_level_three[READ_CAPTURE]) begin
            quantizer_q <= quantizers[8*token_phase[READ_CAPTURE][1:0] +: 8];
        end else if (token_phase[READ_CAPTURE] == 3'd0) begin
            quantizer_q <= quantizers[39:32];
        end else if (token_phase[READ_CAPTURE] == 3'd3) begin
            quantizer_q <= quantizers[55:48];
        end else begin
            quantizer_q <= quantizers[47:40];
        end
    end

    dequantizer #(
        .LANES (2)
    ) u_dequantizer (
        .clock       (clock),
        .enable      (1'b1),
        .coefficient (band_word_q),
        .quantizer   ({quantizer_q, quantizer_q}),
        .product     (product)
    );

    // ==== Vertical operands ==================================================

    logic [31:0] l_previous;
    logic [31:0] l_current;
    logic [31:0] l_next;
    logic [31:0] l_detail;
    logic [31:0] h_previous;
    logic [31:0] h_current;
    logic [31:0] h_next;
    logic [31:0] h_detail;

    // Line-buffer words arrive four cycles after their request, band-buffer
    // words six, so the two sources of one register never meet in a cycle.
    always_ff @(posedge clock) begin
        if (slot_phase(LINE_ARRIVAL, 3'd0)) begin
            l_previous <= line_word_q;
        end

        if (slot_phase(LINE_ARRIVAL, 3'd1) && !token_level_three[LINE_ARRIVAL]) begin
            l_current <= line_word_q;
        end else if (slot_phase(BAND_ARRIVAL, 3'd0) && token_level_three[BAND_ARRIVAL]) begin
            l_current <= product;
        end

        if (slot_phase(LINE_ARRIVAL, 3'd2) && level_two_first(LINE_ARRIVAL)) begin
            l_next <= line_word_q;
        end

        if (slot_phase(BAND_ARRIVAL, 3'd0) && !token_level_three[BAND_ARRIVAL]) begin
            l_detail <= product;
        end else if (slot_phase(BAND_ARRIVAL, 3'd1) && token_level_three[BAND_ARRIVAL]) begin
            l_detail <= product;
        end

        if (slot_phase(LINE_ARRIVAL, 3'd1) && token_level_three[LINE_ARRIVAL]) begin
            h_previous <= line_word_q;
        end else if (slot_phase(LINE_ARRIVAL, 3'd3) && level_two_first(LINE_ARRIVAL)) begin
            h_previous <= line_word_q;
        end else if (slot_phase(BAND_ARRIVAL, 3'd1) && level_two_second(BAND_ARRIVAL)) begin
            h_previous <= product;
        end

        if (slot_phase(BAND_ARRIVAL, 3'd1) && level_two_first(BAND_ARRIVAL)) begin
            h_current <= product;
        end else if (slot_phase(BAND_ARRIVAL, 3'd2) && !level_two_first(BAND_ARRIVAL)) begin
            h_current <= product;
        end

        if (slot_phase(BAND_ARRIVAL, 3'd2) && level_two_first(BAND_ARRIVAL)) begin
            h_next <= product;
        end

        if (slot_phase(BAND_ARRIVAL, 3'd3)) begin
            h_detail <= product;
        end
    end

    // ==== Vertical step ======================================================

    // L operands are picked in phase 0 and H operands in phase 1, each step
    // running a cycle later on both columns of the word. The boundary rule is
    // applied in the pick, so the steps see plain neighbours.

    logic        operand_top;
    logic        operand_bottom;
    logic [31:0] pick_vertical_previous;
    logic [31:0] pick_vertical_current;
    logic [31:0] pick_vertical_next;
    logic [31:0] pick_vertical_detail;
    logic [31:0] vertical_previous;
    logic [31:0] vertical_current;
    logic [31:0] vertical_next;
    logic [31:0] vertical_detail;

    assign operand_top    = (token_level_three[OPERAND_STAGE] || !token_row_pair[OPERAND_STAGE]) && !has_history;
    assign operand_bottom = token_level_three[OPERAND_STAGE] || token_row_pair[OPERAND_STAGE];

    assign pick_vertical_previous = token_phase[OPERAND_STAGE][0] ? h_previous : l_previous;
    assign pick_vertical_current  = token_phase[OPERAND_STAGE][0] ? h_current  : l_current;
    assign pick_vertical_next     = token_phase[OPERAND_STAGE][0] ? h_next     : l_next;
    assign pick_vertical_detail   = token_phase[OPERAND_STAGE][0] ? h_detail   : l_detail;

    always_ff @(posedge clock) begin
        if (slot_phase(OPERAND_STAGE, 3'd0) || slot_phase(OPERAND_STAGE, 3'd1)) begin
            vertical_previous <= operand_top    ? pick_vertical_current : pick_vertical_previous;
            vertical_current  <= pick_vertical_current;
            vertical_next     <= operand_bottom ? pick_vertical_current : pick_vertical_next;
            vertical_detail   <= pick_vertical_detail;
        end
    end

    logic [2:0]  step_phase;
    logic        step_flush;
    logic [15:0] left_even;
    logic [15:0] left_odd;
    logic [15:0] right_even;
    logic [15:0] right_odd;

    assign step_phase = token_phase[STEP_STAGE];
    assign step_flush = token_flush[STEP_STAGE];

    lifting_step u_vertical_left (
        .s_previous  (vertical_previous[15:0]),
        .s_current   (vertical_current[15:0]),
        .s_next      (vertical_next[15:0]),
        .d           (vertical_detail[15:0]),
        .first       (1'b0),
        .last        (1'b0),
        .has_history (1'b0),
        .even        (left_even),
        .odd         (left_odd)
    );

    lifting_step u_vertical_right (
        .s_previous  (vertical_previous[31:16]),
        .s_current   (vertical_current[31:16]),
        .s_next      (vertical_next[31:16]),
        .d           (vertical_detail[31:16]),
        .first       (1'b0),
        .last        (1'b0),
        .has_history (1'b0),
        .even        (right_even),
        .odd         (right_odd)
    );

    // L columns 2w-2 to 2w+1 and H columns 2w-1 to 2w+1, each {row 2n+1, row 2n}
    logic [31:0] l_column [4];
    logic [31:0] h_carry;
    logic [31:0] h_column_even;
    logic [31:0] h_column_odd;

    always_ff @(posedge clock) begin
        if (slot_phase(STEP_STAGE, 3'd0)) begin
            l_column[0] <= l_column[2];
            l_column[1] <= l_column[3];
            l_column[2] <= {left_odd, left_even};
            l_column[3] <= {right_odd, right_even};
        end
        if (slot_phase(STEP_STAGE, 3'd1)) begin
            h_carry       <= h_column_odd;
            h_column_even <= {left_odd, left_even};
            h_column_odd  <= {right_odd, right_even};
        end
    end

    // ==== Horizontal operands ================================================

    // Phases 2 and 3 pick block column 2w-1 (rows 2n, 2n+1), phases 4 and 5
    // block column 2w. A flush slot picks the last block column in phases 2
    // and 3.

    logic        pick_enable_q;
    logic        pick_flush_q;
    logic        pick_late_q;
    logic        pick_bottom_q;
    logic [31:0] pick_previous;
    logic [31:0] pick_current;
    logic [31:0] pick_next;
    logic [31:0] pick_detail;
    logic [15:0] horizontal_previous;
    logic [15:0] horizontal_current;
    logic [15:0] horizontal_next;
    logic [15:0] horizontal_detail;

    // Selects of the next pick, registered for their fanout
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pick_enable_q <= 1'b0;
            pick_flush_q  <= 1'b0;
            pick_late_q   <= 1'b0;
            pick_bottom_q <= 1'b0;
        end else begin
            pick_enable_q <= token_valid[OPERAND_STAGE] && (token_phase[OPERAND_STAGE] >= 3'd2);
            pick_flush_q  <= token_flush[OPERAND_STAGE];
            pick_late_q   <= (token_phase[OPERAND_STAGE] == 3'd4) || (token_phase[OPERAND_STAGE] == 3'd5);
            pick_bottom_q <= token_phase[OPERAND_STAGE][0];
        end
    end

    always_comb begin
        if (pick_flush_q) begin
            pick_previous = l_column[2];
            pick_current  = l_column[3];
            pick_next     = l_column[3];
            pick_detail   = h_column_odd;
        end else if (pick_late_q) begin
            pick_previous = l_column[1];
            pick_current  = l_column[2];
            pick_next     = l_column[3];
            pick_detail   = h_column_even;
        end else begin
            pick_previous = l_column[0];
            pick_current  = l_column[1];
            pick_next     = l_column[2];
            pick_detail   = h_carry;
        end
    end

    always_ff @(posedge clock) begin
        if (pick_enable_q) begin
            horizontal_previous <= pick_bottom_q ? pick_previous[31:16] : pick_previous[15:0];
            horizontal_current  <= pick_bottom_q ? pick_current[31:16]  : pick_current[15:0];
            horizontal_next     <= pick_bottom_q ? pick_next[31:16]     : pick_next[15:0];
            horizontal_detail   <= pick_bottom_q ? pick_detail[31:16]   : pick_detail[15:0];
        end
    end

    // ==== Horizontal step ====================================================

    logic        write_valid;
    logic [2:0]  write_phase;
    logic        write_flush;
    logic        write_level_three;
    logic        write_row_pair;
    logic [4:0]  write_word;
    logic        write_late;
    logic        write_bottom;
    logic        block_valid;
    logic [5:0]  block_column;
    logic        horizontal_first_q;
    logic        horizontal_last_q;
    logic [15:0] horizontal_even;
    logic [15:0] horizontal_odd;

    assign write_valid       = token_valid[WRITE_STAGE];
    assign write_phase       = token_phase[WRITE_STAGE];
    assign write_flush       = token_flush[WRITE_STAGE];
    assign write_level_three = token_level_three[WRITE_STAGE];
    assign write_row_pair    = token_row_pair[WRITE_STAGE];
    assign write_word        = token_word[WRITE_STAGE];
    assign write_late        = (write_phase == 3'd4) || (write_phase == 3'd5);
    assign write_bottom      = write_phase[0];

    always_comb begin
        block_valid  = 1'b0;
        block_column = 6'd0;
        if (write_valid && (write_phase >= 3'd2)) begin
            if (write_flush) begin
                block_valid  = !write_late;
                block_column = write_level_three ? 6'd29 : 6'd59;
            end else if (write_late) begin
                block_valid  = 1'b1;
                block_column = {write_word, 1'b0};
            end else begin
                block_valid  = (write_word != 5'd0);
                block_column = {write_word, 1'b0} - 6'd1;
            end
        end
    end

    always_ff @(posedge clock) begin
        horizontal_first_q <= !step_flush && ((step_phase == 3'd4) || (step_phase == 3'd5))
                           && (token_word[STEP_STAGE] == 5'd0);
        horizontal_last_q  <= step_flush;
    end

    lifting_step u_horizontal (
        .s_previous  (horizontal_previous),
        .s_current   (horizontal_current),
        .s_next      (horizontal_next),
        .d           (horizontal_detail),
        .first       (horizontal_first_q),
        .last        (horizontal_last_q),
        .has_history (1'b0),
        .even        (horizontal_even),
        .odd         (horizontal_odd)
    );

    // ==== Line-buffer writes =================================================

    // Phase 0 writes the LL history word and phase 1 the HL history word
    // (level 3 and level-2 row pair 1), phases 2 to 5 the block output words.
    // The history words are read from the sets in the last cycle before the
    // next slot reloads them.

    logic       history_write;
    logic [1:0] output_row;
    logic [8:0] output_base;
    logic [8:0] history_base;

    assign history_write = write_valid && !write_flush && (write_phase <= 3'd1)
                        && (write_level_three || write_row_pair);
    assign output_row    = {write_row_pair, write_bottom};

    always_comb begin
        if (write_level_three) begin
            output_base  = LL2_BASE + (write_bottom ? 9'd30 : 9'd0);
            history_base = (write_phase == 3'd0) ? LL3_HISTORY : HL3_HISTORY;
        end else begin
            output_base  = LL1_BASE + 9'(output_row) * 9'd60;
            history_base = (write_phase == 3'd0) ? LL2_HISTORY : HL2_HISTORY;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            line_write_enable  <= 1'b0;
            line_write_address <= 9'd0;
        end else begin
            line_write_enable <= history_write || block_valid;
            if (history_write) begin
                line_write_address <= history_base + 9'(write_word);
            end else begin
                line_write_address <= output_base + 9'(block_column);
            end
        end
    end

    always_ff @(posedge clock) begin
        if (history_write) begin
            line_write_data <= (write_phase == 3'd0) ? l_current : h_current;
        end else begin
            line_write_data <= {horizontal_odd, horizontal_even};
        end
    end

    // ==== Done ===============================================================

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            done <= 1'b0;
        end else begin
            done <= write_valid && write_flush && !write_level_three && write_row_pair && (write_phase == 3'd4);
        end
    end

endmodule
