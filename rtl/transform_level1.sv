// ============================================================================
// transform_level1.sv
// Level-1 inverse transform pass, two samples per cycle
// ============================================================================

module transform_level1 (
    input  logic        clock,
    input  logic        reset_n,

    // Section control
    input  logic        start,
    output logic        done,
    input  logic        band,
    input  logic        has_history,
    input  logic [7:0]  quantizer_lh1,
    input  logic [7:0]  quantizer_hl1,
    input  logic [7:0]  quantizer_hh1,

    // Draining band-buffer side
    output logic        level1_read_enable_even,
    output logic [8:0]  level1_read_address_even,
    input  logic [31:0] level1_read_data_even,
    output logic        level1_read_enable_odd,
    output logic [8:0]  level1_read_address_odd,
    input  logic [31:0] level1_read_data_odd,

    // Line buffer
    output logic        line_read_enable,
    output logic [8:0]  line_read_address,
    input  logic [31:0] line_read_data,
    output logic        line_write_enable,
    output logic [8:0]  line_write_address,
    output logic [31:0] line_write_data,

    // Output credit
    input  logic        output_block_grant,
    output logic        output_block_issue,

    // Block columns to the temporal step
    output logic        advance,
    output logic        block_lookahead_valid,
    output logic [1:0]  block_lookahead_row_pair,
    output logic [6:0]  block_lookahead_column,
    output logic        block_valid,
    output logic [1:0]  block_row_pair,
    output logic [6:0]  block_column,
    output logic [63:0] block_samples
);

    // ==== Schedule ===========================================================

    // A slot is two word columns (one per macro) of one row pair in eight
    // cycles. A two-cycle flush after the 30th slot of a row pair gives block
    // column 119 and a gap for the packer's descriptors. Each stage acts on
    // the token that entered the delay line a fixed number of steps earlier.
    //
    // The whole pipeline holds while a TH block column waits for credit.
    // Reads issued before a hold still land in the wrappers, so every read
    // port returns through a three-entry queue filled in real time.

    localparam int         LINE_DEPTH      = 14;
    localparam logic [3:0] READ_CAPTURE    = 4'd3;
    localparam logic [3:0] LINE_ARRIVAL    = 4'd4;
    localparam logic [3:0] BAND_ARRIVAL    = 4'd6;
    localparam logic [3:0] LOOKAHEAD_STAGE = 4'd7;
    localparam logic [3:0] OPERAND_STAGE   = 4'd9;
    localparam logic [3:0] VERTICAL_STAGE  = 4'd10;
    localparam logic [3:0] HORIZONTAL      = 4'd11;
    localparam logic [3:0] DONE_STAGE      = 4'd14;

    localparam logic [8:0] LL1_BASE    = 9'd270;
    localparam logic [8:0] HL1_HISTORY = 9'd60;

    // ==== Front ==============================================================

    logic       running;
    logic       front_flush;
    logic [2:0] front_phase;
    logic [1:0] front_row_pair;
    logic [4:0] front_word_pair;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            running         <= 1'b0;
            front_flush     <= 1'b0;
            front_phase     <= 3'd0;
            front_row_pair  <= 2'd0;
            front_word_pair <= 5'd0;
        end else if (start && !running) begin
            running         <= 1'b1;
            front_flush     <= 1'b0;
            front_phase     <= 3'd0;
            front_row_pair  <= 2'd0;
            front_word_pair <= 5'd0;
        end else if (running && advance) begin
            if (front_flush) begin
                if (front_phase == 3'd1) begin
                    front_phase    <= 3'd0;
                    front_flush    <= 1'b0;
                    front_row_pair <= front_row_pair + 2'd1;
                    if (front_row_pair == 2'd3) begin
                        running <= 1'b0;
                    end
                end else begin
                    front_phase <= front_phase + 3'd1;
                end
            end else if (front_phase == 3'd7) begin
                front_phase <= 3'd0;
                if (front_word_pair == 5'd29) begin
                    front_word_pair <= 5'd0;
                    front_flush     <= 1'b1;
                end else begin
                    front_word_pair <= front_word_pair + 5'd1;
                end
            end else begin
                front_phase <= front_phase + 3'd1;
            end
        end
    end

    // ==== Token delay line ===================================================

    logic       token_valid     [1:LINE_DEPTH];
    logic       token_flush     [1:LINE_DEPTH];
    logic [2:0] token_phase     [1:LINE_DEPTH];
    logic [1:0] token_row_pair  [1:LINE_DEPTH];
    logic [4:0] token_word_pair [1:LINE_DEPTH];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int stage = 1; stage <= LINE_DEPTH; stage++) begin
                token_valid[stage]     <= 1'b0;
                token_flush[stage]     <= 1'b0;
                token_phase[stage]     <= 3'd0;
                token_row_pair[stage]  <= 2'd0;
                token_word_pair[stage] <= 5'd0;
            end
        end else if (advance) begin
            token_valid[1]     <= running;
            token_flush[1]     <= front_flush;
            token_phase[1]     <= front_phase;
            token_row_pair[1]  <= front_row_pair;
            token_word_pair[1] <= front_word_pair;
            for (int stage = 2; stage <= LINE_DEPTH; stage++) begin
                token_valid[stage]     <= token_valid[stage-1];
                token_flush[stage]     <= token_flush[stage-1];
                token_phase[stage]     <= token_phase[stage-1];
                token_row_pair[stage]  <= token_row_pair[stage-1];
                token_word_pair[stage] <= token_word_pair[stage-1];
            end
        end
    end

    // Token of a slot in the given phase, the given number of steps old
    function automatic logic slot_phase(input logic [3:0] stage, input logic [2:0] phase);
        return token_valid[stage] && !token_flush[stage] && (token_phase[stage] == phase);
    endfunction

    // ==== Band-buffer reads ==================================================

    // Even macro, phases 0 to 4: LH1 row n, HL1 rows n-1, n, n+1, HH1 row n.
    // Odd macro, phases 4 to 7 and the phase after: the same, four cycles on.
    // Both macros read the same address (120 band + 30 row + k).

    function automatic logic [8:0] band_address(input logic [1:0] band_index,
                                                input logic [1:0] row,
                                                input logic [4:0] word_pair);
        return 9'(band_index) * 9'd120 + 9'(row) * 9'd30 + 9'(word_pair);
    endfunction

    logic       tail_valid;
    logic [1:0] tail_row_pair;
    logic [4:0] tail_word_pair;
    logic [1:0] front_row_previous;
    logic [1:0] front_row_next;
    logic       even_request;
    logic [8:0] even_address;
    logic       odd_request;
    logic [8:0] odd_address;

    assign tail_valid         = slot_phase(4'd1, 3'd7);
    assign tail_row_pair      = token_row_pair[1];
    assign tail_word_pair     = token_word_pair[1];
    assign front_row_previous = front_row_pair - 2'd1;
    assign front_row_next     = front_row_pair + 2'd1;

    always_comb begin
        even_request = 1'b0;
        even_address = 9'd0;
        if (running && !front_flush) begin
            case (front_phase)
                3'd0: begin
                    even_request = 1'b1;
                    even_address = band_address(2'd1, front_row_pair, front_word_pair);
                end
                3'd1: begin
                    even_request = (front_row_pair != 2'd0);
                    even_address = band_address(2'd2, front_row_previous, front_word_pair);
                end
                3'd2: begin
                    even_request = 1'b1;
                    even_address = band_address(2'd2, front_row_pair, front_word_pair);
                end
                3'd3: begin
                    even_request = (front_row_pair != 2'd3);
                    even_address = band_address(2'd2, front_row_next, front_word_pair);
                end
                3'd4: begin
                    even_request = 1'b1;
                    even_address = band_address(2'd3, front_row_pair, front_word_pair);
                end
                default: begin
                    even_request = 1'b0;
                    even_address = 9'd0;
                end
            endcase
        end
    end

    always_comb begin
        odd_request = 1'b0;
        odd_address = 9'd0;
        if (tail_valid) begin
            odd_request = 1'b1;
            odd_address = band_address(2'd3, tail_row_pair, tail_word_pair);
        end else if (running && !front_flush) begin
            case (front_phase)
                3'd4: begin
                    odd_request = 1'b1;
                    odd_address = band_address(2'd1, front_row_pair, front_word_pair);
                end
                3'd5: begin
                    odd_request = (front_row_pair != 2'd0);
                    odd_address = band_address(2'd2, front_row_previous, front_word_pair);
                end
                3'd6: begin
                    odd_request = 1'b1;
                    odd_address = band_address(2'd2, front_row_pair, front_word_pair);
                end
                3'd7: begin
                    odd_request = (front_row_pair != 2'd3);
                    odd_address = band_address(2'd2, front_row_next, front_word_pair);
                end
                default: begin
                    odd_request = 1'b0;
                    odd_address = 9'd0;
                end
            endcase
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            level1_read_enable_even  <= 1'b0;
            level1_read_address_even <= 9'd0;
            level1_read_enable_odd   <= 1'b0;
            level1_read_address_odd  <= 9'd0;
        end else if (advance) begin
            level1_read_enable_even  <= even_request;
            level1_read_address_even <= even_address;
            level1_read_enable_odd   <= odd_request;
            level1_read_address_odd  <= odd_address;
        end
    end

    // ==== Line-buffer reads ==================================================

    // Phases 1 to 3: LL1 rows n-1, n, n+1 of the even word, phase 4 the HL1
    // history of the even word; phases 5 to 7 and the phase after: the same
    // for the odd word. Row -1 is the LL1 history at address w.

    function automatic logic [8:0] ll1_address(input logic [1:0] row, input logic [5:0] word);
        return LL1_BASE + 9'(row) * 9'd60 + 9'(word);
    endfunction

    logic [5:0] front_word_even;
    logic [5:0] front_word_odd;
    logic [5:0] front_word;
    logic       line_request;
    logic [8:0] line_address;

    assign front_word_even = {front_word_pair, 1'b0};
    assign front_word_odd  = {front_word_pair, 1'b1};
    assign front_word      = front_phase[2] && (front_phase != 3'd4) ? front_word_odd : front_word_even;

    always_comb begin
        line_request = 1'b0;
        line_address = 9'd0;
        if (tail_valid) begin
            line_request = (tail_row_pair == 2'd0) && has_history;
            line_address = HL1_HISTORY + 9'({tail_word_pair, 1'b1});
        end else if (running && !front_flush) begin
            case (front_phase)
                3'd1, 3'd5: begin
                    line_request = (front_row_pair != 2'd0) || has_history;
                    line_address = (front_row_pair == 2'd0) ? 9'(front_word)
                                                            : ll1_address(front_row_previous, front_word);
                end
                3'd2, 3'd6: begin
                    line_request = 1'b1;
                    line_address = ll1_address(front_row_pair, front_word);
                end
                3'd3, 3'd7: begin
                    line_request = (front_row_pair != 2'd3);
                    line_address = ll1_address(front_row_next, front_word);
                end
                3'd4: begin
                    line_request = (front_row_pair == 2'd0) && has_history;
                    line_address = HL1_HISTORY + 9'(front_word_even);
                end
                default: begin
                    line_request = 1'b0;
                    line_address = 9'd0;
                end
            endcase
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            line_read_enable  <= 1'b0;
            line_read_address <= 9'd0;
        end else if (advance) begin
            line_read_enable  <= line_request;
            line_read_address <= line_address;
        end
    end

    // ==== Read return queues =================================================

    // Port 0 is the even macro, port 1 the odd macro, port 2 the line buffer.
    // A held request repeats its read, which is harmless, and only the read
    // of the cycle that advances is queued. A word leaves its queue three
    // steps after its request, in the stage that consumes it.

    localparam int PORTS = 3;

    logic [31:0] port_read_data [PORTS];
    logic        port_request   [PORTS];
    logic [31:0] port_head      [PORTS];

    assign port_read_data[0] = level1_read_data_even;
    assign port_read_data[1] = level1_read_data_odd;
    assign port_read_data[2] = line_read_data;
    assign port_request[0]   = level1_read_enable_even;
    assign port_request[1]   = level1_read_enable_odd;
    assign port_request[2]   = line_read_enable;

    for (genvar port = 0; port < PORTS; port++) begin : g_return

        logic [1:0]  landing;
        logic [2:0]  consuming;
        logic [31:0] entry [3];
        logic [1:0]  write_pointer;
        logic [1:0]  read_pointer;

        // Landing follows real time, consuming follows the pipeline
        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                landing   <= 2'b00;
                consuming <= 3'b000;
            end else begin
                landing <= {landing[0], port_request[port] && advance};
                if (advance) begin
                    consuming <= {consuming[1:0], port_request[port]};
                end
            end
        end

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                write_pointer <= 2'd0;
                read_pointer  <= 2'd0;
            end else begin
                if (landing[1]) begin
                    write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
                end
                if (consuming[2] && advance) begin
                    read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
                end
            end
        end

        always_ff @(posedge clock) begin
            if (landing[1]) begin
                entry[write_pointer] <= port_read_data[port];
            end
        end

        assign port_head[port] = entry[read_pointer];

    end

    logic [31:0] even_word;
    logic [31:0] odd_word;
    logic [31:0] line_word;

    assign even_word = port_head[0];
    assign odd_word  = port_head[1];
    assign line_word = port_head[2];

    // ==== Dequantization =====================================================

    logic [7:0]  even_quantizer_q;
    logic [7:0]  odd_quantizer_q;
    logic [31:0] even_product;
    logic [31:0] odd_product;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            even_quantizer_q <= 8'd0;
            odd_quantizer_q  <= 8'd0;
        end else if (advance) begin
            if (slot_phase(READ_CAPTURE, 3'd0)) begin
                even_quantizer_q <= quantizer_lh1;
            end else if (slot_phase(READ_CAPTURE, 3'd4)) begin
                even_quantizer_q <= quantizer_hh1;
            end else begin
                even_quantizer_q <= quantizer_hl1;
            end
            if (slot_phase(READ_CAPTURE, 3'd4)) begin
                odd_quantizer_q <= quantizer_lh1;
            end else if (slot_phase(READ_CAPTURE + 4'd1, 3'd7)) begin
                odd_quantizer_q <= quantizer_hh1;
            end else begin
                odd_quantizer_q <= quantizer_hl1;
            end
        end
    end

    dequantizer #(
        .LANES (4)
    ) u_dequantizer (
        .clock       (clock),
        .enable      (advance),
        .coefficient ({odd_word, even_word}),
        .quantizer   ({odd_quantizer_q, odd_quantizer_q, even_quantizer_q, even_quantizer_q}),
        .product     ({odd_product, even_product})
    );

    // ==== Vertical operands ==================================================

    // One set per band pair and word of the slot. Each set is loaded in the
    // four cycles before its first use and held until its last use.

    logic [31:0] ll_even_previous;
    logic [31:0] ll_even_current;
    logic [31:0] ll_even_next;
    logic [31:0] lh_even;
    logic [31:0] ll_odd_previous;
    logic [31:0] ll_odd_current;
    logic [31:0] ll_odd_next;
    logic [31:0] lh_odd;
    logic [31:0] hl_even_previous;
    logic [31:0] hl_even_current;
    logic [31:0] hl_even_next;
    logic [31:0] hh_even;
    logic [31:0] hl_odd_previous;
    logic [31:0] hl_odd_current;
    logic [31:0] hl_odd_next;
    logic [31:0] hh_odd;

    logic line_first_row;
    logic band_first_row;
    logic line_tail;

    assign line_first_row = (token_row_pair[LINE_ARRIVAL] == 2'd0);
    assign band_first_row = (token_row_pair[BAND_ARRIVAL] == 2'd0);
    assign line_tail      = slot_phase(LINE_ARRIVAL + 4'd1, 3'd7) && (token_row_pair[LINE_ARRIVAL+4'd1] == 2'd0);

    // Line-buffer words
    always_ff @(posedge clock) begin
        if (advance) begin
            if (slot_phase(LINE_ARRIVAL, 3'd1)) begin
                ll_even_previous <= line_word;
            end
            if (slot_phase(LINE_ARRIVAL, 3'd2)) begin
                ll_even_current <= line_word;
            end
            if (slot_phase(LINE_ARRIVAL, 3'd3)) begin
                ll_even_next <= line_word;
            end
            if (slot_phase(LINE_ARRIVAL, 3'd5)) begin
                ll_odd_previous <= line_word;
            end
            if (slot_phase(LINE_ARRIVAL, 3'd6)) begin
                ll_odd_current <= line_word;
            end
            if (slot_phase(LINE_ARRIVAL, 3'd7)) begin
                ll_odd_next <= line_word;
            end
        end
    end

    // Band-buffer words, with the HL1 history taking the place of row -1
    always_ff @(posedge clock) begin
        if (advance) begin
            if (slot_phase(BAND_ARRIVAL, 3'd0)) begin
                lh_even <= even_product;
            end
            if (slot_phase(BAND_ARRIVAL, 3'd1) && !band_first_row) begin
                hl_even_previous <= even_product;
            end else if (slot_phase(LINE_ARRIVAL, 3'd4) && line_first_row) begin
                hl_even_previous <= line_word;
            end
            if (slot_phase(BAND_ARRIVAL, 3'd2)) begin
                hl_even_current <= even_product;
            end
            if (slot_phase(BAND_ARRIVAL, 3'd3)) begin
                hl_even_next <= even_product;
            end
            if (slot_phase(BAND_ARRIVAL, 3'd4)) begin
                hh_even <= even_product;
            end
            if (slot_phase(BAND_ARRIVAL, 3'd4)) begin
                lh_odd <= odd_product;
            end
            if (slot_phase(BAND_ARRIVAL, 3'd5) && !band_first_row) begin
                hl_odd_previous <= odd_product;
            end else if (line_tail) begin
                hl_odd_previous <= line_word;
            end
            if (slot_phase(BAND_ARRIVAL, 3'd6)) begin
                hl_odd_current <= odd_product;
            end
            if (slot_phase(BAND_ARRIVAL, 3'd7)) begin
                hl_odd_next <= odd_product;
            end
            if (slot_phase(BAND_ARRIVAL + 4'd1, 3'd7)) begin
                hh_odd <= odd_product;
            end
        end
    end

    // ==== Level-1 history ====================================================

    // At row pair 3 the LL1 and HL1 words of row 3 are written back as the
    // history of the next strip, each in the cycle after it arrives.

    logic       history_ll_even;
    logic       history_ll_odd;
    logic       history_hl_even;
    logic       history_hl_odd;
    logic [4:0] line_word_pair;
    logic [4:0] band_word_pair;

    assign line_word_pair  = token_word_pair[LINE_ARRIVAL];
    assign band_word_pair  = token_word_pair[BAND_ARRIVAL];
    assign history_ll_even = slot_phase(LINE_ARRIVAL, 3'd2) && (token_row_pair[LINE_ARRIVAL] == 2'd3);
    assign history_ll_odd  = slot_phase(LINE_ARRIVAL, 3'd6) && (token_row_pair[LINE_ARRIVAL] == 2'd3);
    assign history_hl_even = slot_phase(BAND_ARRIVAL, 3'd2) && (token_row_pair[BAND_ARRIVAL] == 2'd3);
    assign history_hl_odd  = slot_phase(BAND_ARRIVAL, 3'd6) && (token_row_pair[BAND_ARRIVAL] == 2'd3);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            line_write_enable  <= 1'b0;
            line_write_address <= 9'd0;
        end else if (advance) begin
            line_write_enable <= history_ll_even || history_ll_odd || history_hl_even || history_hl_odd;
            if (history_ll_even || history_ll_odd) begin
                line_write_address <= 9'({line_word_pair, history_ll_odd});
            end else if (history_hl_even || history_hl_odd) begin
                line_write_address <= HL1_HISTORY + 9'({band_word_pair, history_hl_odd});
            end
        end
    end

    always_ff @(posedge clock) begin
        if (advance) begin
            if (history_ll_even || history_ll_odd) begin
                line_write_data <= line_word;
            end else if (history_hl_even) begin
                line_write_data <= even_product;
            end else if (history_hl_odd) begin
                line_write_data <= odd_product;
            end
        end
    end

    // ==== Vertical operands of a step ========================================

    // Step q of slot k computes L of column 4k + q and H of column 4k + q - 1.
    // Its operands are picked from the sets one cycle ahead of the step.

    logic       operand_step;
    logic [1:0] operand_q;
    logic       operand_flush;
    logic       operand_top;
    logic       operand_bottom;

    assign operand_step   = token_valid[OPERAND_STAGE] && !token_phase[OPERAND_STAGE][0];
    assign operand_q      = token_phase[OPERAND_STAGE][2:1];
    assign operand_flush  = token_flush[OPERAND_STAGE];
    assign operand_top    = (token_row_pair[OPERAND_STAGE] == 2'd0) && !has_history;
    assign operand_bottom = (token_row_pair[OPERAND_STAGE] == 2'd3);

    // L takes word q[1] of its pair and half q[0]. H lags one column, so it
    // takes the odd word for q = 0 and 3 (and the flush), the high half for
    // q = 0 and 2 (and the flush).
    logic        h_odd_word;
    logic        h_high_half;
    logic [31:0] l_word_previous;
    logic [31:0] l_word_current;
    logic [31:0] l_word_next;
    logic [31:0] l_word_detail;
    logic [31:0] h_word_previous;
    logic [31:0] h_word_current;
    logic [31:0] h_word_next;
    logic [31:0] h_word_detail;
    logic [15:0] l_pick_previous;
    logic [15:0] l_pick_current;
    logic [15:0] l_pick_next;
    logic [15:0] l_pick_detail;
    logic [15:0] h_pick_previous;
    logic [15:0] h_pick_current;
    logic [15:0] h_pick_next;
    logic [15:0] h_pick_detail;

    assign h_odd_word  = operand_flush || (operand_q == 2'd0) || (operand_q == 2'd3);
    assign h_high_half = operand_flush || !operand_q[0];

    assign l_word_previous = operand_q[1] ? ll_odd_previous : ll_even_previous;
    assign l_word_current  = operand_q[1] ? ll_odd_current  : ll_even_current;
    assign l_word_next     = operand_q[1] ? ll_odd_next     : ll_even_next;
    assign l_word_detail   = operand_q[1] ? lh_odd          : lh_even;
    assign h_word_previous = h_odd_word   ? hl_odd_previous : hl_even_previous;
    assign h_word_current  = h_odd_word   ? hl_odd_current  : hl_even_current;
    assign h_word_next     = h_odd_word   ? hl_odd_next     : hl_even_next;
    assign h_word_detail   = h_odd_word   ? hh_odd          : hh_even;

    assign l_pick_previous = operand_q[0] ? l_word_previous[31:16] : l_word_previous[15:0];
    assign l_pick_current  = operand_q[0] ? l_word_current[31:16]  : l_word_current[15:0];
    assign l_pick_next     = operand_q[0] ? l_word_next[31:16]     : l_word_next[15:0];
    assign l_pick_detail   = operand_q[0] ? l_word_detail[31:16]   : l_word_detail[15:0];
    assign h_pick_previous = h_high_half  ? h_word_previous[31:16] : h_word_previous[15:0];
    assign h_pick_current  = h_high_half  ? h_word_current[31:16]  : h_word_current[15:0];
    assign h_pick_next     = h_high_half  ? h_word_next[31:16]     : h_word_next[15:0];
    assign h_pick_detail   = h_high_half  ? h_word_detail[31:16]   : h_word_detail[15:0];

    // The boundary rule is applied here, so the steps see plain neighbours:
    // row -1 is row 0 at the top of a tile, row 4 is row 3 at the bottom.
    logic [15:0] l_previous;
    logic [15:0] l_current;
    logic [15:0] l_next;
    logic [15:0] l_detail;
    logic [15:0] h_previous;
    logic [15:0] h_current;
    logic [15:0] h_next;
    logic [15:0] h_detail;

    always_ff @(posedge clock) begin
        if (operand_step && advance) begin
            l_previous <= operand_top    ? l_pick_current : l_pick_previous;
            l_current  <= l_pick_current;
            l_next     <= operand_bottom ? l_pick_current : l_pick_next;
            l_detail   <= l_pick_detail;
            h_previous <= operand_top    ? h_pick_current : h_pick_previous;
            h_current  <= h_pick_current;
            h_next     <= operand_bottom ? h_pick_current : h_pick_next;
            h_detail   <= h_pick_detail;
        end
    end

    // ==== Vertical step ======================================================

    logic vertical_step;

    assign vertical_step = token_valid[VERTICAL_STAGE] && !token_phase[VERTICAL_STAGE][0];

    logic [15:0] l_even;
    logic [15:0] l_odd;
    logic [15:0] h_even;
    logic [15:0] h_odd;

    lifting_step u_vertical_low (
        .s_previous  (l_previous),
        .s_current   (l_current),
        .s_next      (l_next),
        .d           (l_detail),
        .first       (1'b0),
        .last        (1'b0),
        .has_history (1'b0),
        .even        (l_even),
        .odd         (l_odd)
    );

    lifting_step u_vertical_high (
        .s_previous  (h_previous),
        .s_current   (h_current),
        .s_next      (h_next),
        .d           (h_detail),
        .first       (1'b0),
        .last        (1'b0),
        .has_history (1'b0),
        .even        (h_even),
        .odd         (h_odd)
    );

    // L columns i-1, i, i+1 and H column i, each as {row 2n+1, row 2n}
    logic [31:0] l_column_left;
    logic [31:0] l_column_centre;
    logic [31:0] l_column_right;
    logic [31:0] h_column;

    always_ff @(posedge clock) begin
        if (vertical_step && advance) begin
            l_column_left   <= l_column_centre;
            l_column_centre <= l_column_right;
            l_column_right  <= {l_odd, l_even};
            h_column        <= {h_odd, h_even};
        end
    end

    // ==== Horizontal step ====================================================

    logic       horizontal_step;
    logic       horizontal_flush;
    logic [1:0] horizontal_q;
    logic [4:0] horizontal_word_pair;
    logic       horizontal_valid;
    logic [6:0] horizontal_column;
    logic       horizontal_first_q;
    logic       horizontal_last_q;

    // Edge flags are decoded one stage ahead to keep them off the step's path
    always_ff @(posedge clock) begin
        if (advance) begin
            horizontal_first_q <= !token_flush[VERTICAL_STAGE] && (token_word_pair[VERTICAL_STAGE] == 5'd0)
                               && (token_phase[VERTICAL_STAGE][2:1] == 2'd1);
            horizontal_last_q  <= token_flush[VERTICAL_STAGE];
        end
    end

    assign horizontal_step      = token_valid[HORIZONTAL] && !token_phase[HORIZONTAL][0];
    assign horizontal_flush     = token_flush[HORIZONTAL];
    assign horizontal_q         = token_phase[HORIZONTAL][2:1];
    assign horizontal_word_pair = token_word_pair[HORIZONTAL];
    assign horizontal_valid     = horizontal_step
                               && (horizontal_flush || (horizontal_word_pair != 5'd0) || (horizontal_q != 2'd0));
    assign horizontal_column    = horizontal_flush ? 7'd119
                                                   : {horizontal_word_pair, horizontal_q} - 7'd1;

    logic [15:0] top_even;
    logic [15:0] top_odd;
    logic [15:0] bottom_even;
    logic [15:0] bottom_odd;

    lifting_step u_horizontal_top (
        .s_previous  (l_column_left[15:0]),
        .s_current   (l_column_centre[15:0]),
        .s_next      (l_column_right[15:0]),
        .d           (h_column[15:0]),
        .first       (horizontal_first_q),
        .last        (horizontal_last_q),
        .has_history (1'b0),
        .even        (top_even),
        .odd         (top_odd)
    );

    lifting_step u_horizontal_bottom (
        .s_previous  (l_column_left[31:16]),
        .s_current   (l_column_centre[31:16]),
        .s_next      (l_column_right[31:16]),
        .d           (h_column[31:16]),
        .first       (horizontal_first_q),
        .last        (horizontal_last_q),
        .has_history (1'b0),
        .even        (bottom_even),
        .odd         (bottom_odd)
    );

    // ==== Credit and hold ====================================================

    // A TH block column leaves only with the packer's grant. Block columns
    // are at least two cycles apart, so a grant that lags the issue count by
    // one cycle never admits a block column the packer cannot hold.
    assign output_block_issue = horizontal_valid && band && output_block_grant;
    assign advance            = !(horizontal_valid && band && !output_block_grant);

    // ==== Block output =======================================================

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            block_valid    <= 1'b0;
            block_row_pair <= 2'd0;
            block_column   <= 7'd0;
        end else begin
            block_valid <= horizontal_valid && advance;
            if (horizontal_valid && advance) begin
                block_row_pair <= token_row_pair[HORIZONTAL];
                block_column   <= horizontal_column;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (horizontal_valid && advance) begin
            block_samples <= {bottom_odd, bottom_even, top_odd, top_even};
        end
    end

    // The temporal step reads its row buffers four steps ahead of a block
    logic       lookahead_step;
    logic       lookahead_flush;
    logic [1:0] lookahead_q;
    logic [4:0] lookahead_word_pair;

    assign lookahead_step      = token_valid[LOOKAHEAD_STAGE] && !token_phase[LOOKAHEAD_STAGE][0];
    assign lookahead_flush     = token_flush[LOOKAHEAD_STAGE];
    assign lookahead_q         = token_phase[LOOKAHEAD_STAGE][2:1];
    assign lookahead_word_pair = token_word_pair[LOOKAHEAD_STAGE];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            block_lookahead_valid    <= 1'b0;
            block_lookahead_row_pair <= 2'd0;
            block_lookahead_column   <= 7'd0;
        end else if (advance) begin
            block_lookahead_valid    <= lookahead_step
                                     && (lookahead_flush || (lookahead_word_pair != 5'd0) || (lookahead_q != 2'd0));
            block_lookahead_row_pair <= token_row_pair[LOOKAHEAD_STAGE];
            block_lookahead_column   <= lookahead_flush ? 7'd119 : {lookahead_word_pair, lookahead_q} - 7'd1;
        end
    end

    // ==== Done ===============================================================

    // Done follows the last block column by three cycles, after the temporal
    // step has handed its two beats on.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            done <= 1'b0;
        end else begin
            done <= advance && token_valid[DONE_STAGE] && token_flush[DONE_STAGE]
                 && (token_phase[DONE_STAGE] == 3'd0) && (token_row_pair[DONE_STAGE] == 2'd3);
        end
    end

endmodule
