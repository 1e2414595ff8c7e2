// ============================================================================
// stream_front_end.sv
// Input slice, start-code search, header check and unit dispatch
// ============================================================================

module stream_front_end #(
    parameter int NUM_DECODERS = 4
) (
    input  logic                    clk_mem,
    input  logic                    mem_reset_n,
    input  logic                    core_reset_seen,
    input  logic [63:0]             s_axis_tdata,
    input  logic [7:0]              s_axis_tkeep,
    input  logic                    s_axis_tlast,
    input  logic                    s_axis_tvalid,
    output logic                    s_axis_tready,

    input  logic                    clk_core,
    input  logic                    core_reset_n,
    input  logic                    mem_reset_seen,

    input  logic [3:0]              tiles,
    input  logic [9:0]              strips,
    input  logic                    pair_start,

    output logic                    section_valid,
    input  logic                    section_ready,
    output logic                    section_channel,
    output logic                    section_band,
    output logic [2:0]              section_tile,
    output logic [9:0]              section_strip,
    output logic [79:0]             section_quantizers,
    output logic                    section_pair_last,
    output logic                    section_new_pair,

    output logic [NUM_DECODERS-1:0] unit_valid,
    input  logic [NUM_DECODERS-1:0] unit_ready,
    output logic                    unit_first,
    output logic                    unit_last,
    output logic                    unit_cut,
    output logic [31:0]             unit_data,
    input  logic [NUM_DECODERS-1:0] decoder_error_event,

    output logic                    header_error_event,
    output logic                    decode_error_event,
    output logic                    section_dropped_event,
    output logic                    input_packet_event
);

    localparam logic [31:0] MARKERS         = 32'h0080_0080;
    localparam logic [31:0] HEADER_ZEROS    = 32'h3800_007F;
    localparam logic [31:0] QUANTIZER_ZEROS = 32'h007F_007F;
    localparam logic [31:0] LENGTH_ZEROS    = 32'hFF00_007F;
    localparam logic [4:0]  LAST_UNIT       = 5'd21;

    // ==== Input slice (clk_mem) ============================================

    logic        slice_valid;
    logic [72:0] slice_data;
    logic        fifo_write_ready;

    assign s_axis_tready = fifo_write_ready;

    always_ff @(posedge clk_mem or negedge mem_reset_n) begin
        if (!mem_reset_n) begin
            slice_valid <= 1'b0;
        end else if (core_reset_seen) begin
            slice_valid <= 1'b0;
        end else if (fifo_write_ready) begin
            slice_valid <= s_axis_tvalid;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (fifo_write_ready && s_axis_tvalid) begin
            slice_data <= {s_axis_tlast, s_axis_tkeep, s_axis_tdata};
        end
    end

    // ==== Input FIFO =======================================================

    logic        fifo_read_valid;
    logic        fifo_read_ready;
    logic [72:0] fifo_read_data;

    async_fifo #(
        .WIDTH        (73),
        .ADDRESS_BITS (3)
    ) u_input_fifo (
        .write_clock   (clk_mem),
        .write_reset_n (mem_reset_n),
        .write_flush   (core_reset_seen),
        .write_valid   (slice_valid),
        .write_ready   (fifo_write_ready),
        .write_data    (slice_data),
        .write_used    (),
        .read_clock    (clk_core),
        .read_reset_n  (core_reset_n),
        .read_flush    (mem_reset_seen),
        .read_valid    (fifo_read_valid),
        .read_ready    (fifo_read_ready),
        .read_data     (fifo_read_data)
    );

    // ==== Beat stage and prefix flags ======================================

    // Byte k of a beat is its k-th stream byte. A flag marks the first byte
    // of a 00 00 01 prefix, which needs two bytes of the next beat.
    logic [7:0] head_byte [8];
    logic [7:0] beat_byte [8];
    logic [7:0] look_byte [10];
    logic [7:0] beat_flag;
    logic       beat_valid;
    logic       beat_release;
    logic       beat_pop;
    logic       slot_free;
    logic       pair_open;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            head_byte[k] = fifo_read_data[64 + k] ? fifo_read_data[8 * k +: 8] : 8'h00;
            look_byte[k] = beat_byte[k];
        end
        look_byte[8] = head_byte[0];
        look_byte[9] = head_byte[1];
        for (int k = 0; k < 8; k++) begin
            beat_flag[k] = (look_byte[k] == 8'h00) & (look_byte[k + 1] == 8'h00) & (look_byte[k + 2] == 8'h01);
        end
    end

    // A beat enters the queue without waiting for the next one. Without it,
    // the flags of bytes 6 and 7 stay open while those bytes could still
    // start a prefix, and the parser waits at them until the next beat
    // settles them, so a stream's end is never held back.
    assign beat_release    = beat_valid & slot_free;
    assign fifo_read_ready = pair_open & (~beat_valid | beat_release);
    assign beat_pop        = fifo_read_valid & fifo_read_ready;

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            beat_valid         <= 1'b0;
            input_packet_event <= 1'b0;
        end else begin
            if (beat_pop) begin
                beat_valid <= 1'b1;
            end else if (beat_release) begin
                beat_valid <= 1'b0;
            end
            input_packet_event <= beat_pop & fifo_read_data[72];
        end
    end

    always_ff @(posedge clk_core) begin
        if (beat_pop) begin
            for (int k = 0; k < 8; k++) begin
                beat_byte[k] <= head_byte[k];
            end
        end
    end

    // ==== Word queue =======================================================

    // Two slots of two words, filled a beat at a time and read a word at a
    // time. Flag bit 3 belongs to the word's first byte.
    logic [31:0] queue_word  [4];
    logic [3:0]  queue_flags [4];
    logic        queue_tail;
    logic [1:0]  queue_head;
    logic [2:0]  queue_count;
    logic        word_advance;
    logic [1:0]  flags_open;
    logic [1:0]  flags_open_next;

    assign slot_free = queue_count <= 3'd2;

    // Open flags of the newest word (bit 1 for byte 6, bit 0 for byte 7)
    assign flags_open_next = fifo_read_valid ? 2'b00
                           : {(beat_byte[6] == 8'h00) & (beat_byte[7] == 8'h00), beat_byte[7] == 8'h00};

    always_ff @(posedge clk_core) begin
        if (beat_release) begin
            queue_word[{queue_tail, 1'b0}]  <= {beat_byte[0], beat_byte[1], beat_byte[2], beat_byte[3]};
            queue_word[{queue_tail, 1'b1}]  <= {beat_byte[4], beat_byte[5], beat_byte[6], beat_byte[7]};
            queue_flags[{queue_tail, 1'b0}] <= {beat_flag[0], beat_flag[1], beat_flag[2], beat_flag[3]};
            queue_flags[{queue_tail, 1'b1}] <= {beat_flag[4], beat_flag[5], beat_flag[6] & ~flags_open_next[1],
                                                beat_flag[7] & ~flags_open_next[0]};
        end else if (flags_open != 2'b00 && fifo_read_valid) begin
            // The stage still holds the released beat, and the FIFO head is the next one
            queue_flags[{~queue_tail, 1'b1}][1:0] <= {beat_flag[6], beat_flag[7]};
        end
    end

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            flags_open <= 2'b00;
        end else if (beat_release) begin
            flags_open <= flags_open_next;
        end else if (fifo_read_valid) begin
            flags_open <= 2'b00;
        end
    end

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            queue_tail  <= 1'b0;
            queue_head  <= '0;
            queue_count <= '0;
        end else begin
            if (beat_release) begin
                queue_tail <= ~queue_tail;
            end
            if (word_advance) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + (beat_release ? 3'd2 : 3'd0) - 3'(word_advance);
        end
    end

    // ==== Byte alignment ===================================================

    logic [31:0] word0;
    logic [31:0] word1;
    logic [3:0]  flags0;
    logic [3:0]  flags1;
    logic [1:0]  alignment;
    logic [31:0] aligned_word;
    logic [3:0]  aligned_flags;
    logic        aligned_valid;
    logic        prefix_found;
    logic [1:0]  prefix_byte;

    assign word0  = queue_word[queue_head];
    assign word1  = queue_word[queue_head + 2'd1];
    assign flags0 = queue_flags[queue_head];
    assign flags1 = queue_flags[queue_head + 2'd1];

    always_comb begin
        case (alignment)
            2'd0: begin
                aligned_word  = word0;
                aligned_flags = flags0;
            end
            2'd1: begin
                aligned_word  = {word0[23:0], word1[31:24]};
                aligned_flags = {flags0[2:0], flags1[3]};
            end
            2'd2: begin
                aligned_word  = {word0[15:0], word1[31:16]};
                aligned_flags = {flags0[1:0], flags1[3:2]};
            end
            default: begin
                aligned_word  = {word0[7:0], word1[31:8]};
                aligned_flags = {flags0[0], flags1[3:1]};
            end
        endcase
    end

    assign aligned_valid = (alignment == 2'd0) ? (queue_count != 3'd0) : (queue_count >= 3'd2);
    assign prefix_found  = |aligned_flags;

    // Open flags read as 0. A word that holds one is settled only when a
    // prefix starts ahead of it.
    logic [3:0] open_mask;
    logic       aligned_settled;

    always_comb begin
        open_mask = 4'b0000;
        if (queue_count == 3'd1 && alignment == 2'd0) begin
            open_mask[1:0] = flags_open;
        end else if (queue_count == 3'd2 && alignment == 2'd3) begin
            open_mask[0] = flags_open[1];
        end
    end

    assign aligned_settled = aligned_valid & ((open_mask == 4'b0000) | prefix_found);

    always_comb begin
        casez (aligned_flags)
            4'b1???: prefix_byte = 2'd0;
            4'b01??: prefix_byte = 2'd1;
            4'b001?: prefix_byte = 2'd2;
            default: prefix_byte = 2'd3;
        endcase
    end

    // ==== Header and length fields =========================================

    logic        markers_good;
    logic        header_word_good;
    logic        quantizer_word_good;
    logic        length_word_good;
    logic [14:0] length_bits;
    logic [10:0] length_words;

    assign markers_good        = (aligned_word & MARKERS) == MARKERS;
    assign header_word_good    = markers_good & ((aligned_word & HEADER_ZEROS) == '0);
    assign quantizer_word_good = markers_good & ((aligned_word & QUANTIZER_ZEROS) == '0);
    assign length_word_good    = markers_good & ((aligned_word & LENGTH_ZEROS) == '0);
    assign length_bits         = aligned_word[22:8];
    assign length_words        = 11'((16'(length_bits) + 16'd31) >> 5);

    // ==== Unit tokens ======================================================

    // Two entries. The older entry leaves once it is known to be a unit's
    // final token, or once the next token of its unit is behind it, so a cut
    // found on the next word can still mark it.
    logic [1:0]              token_count;
    logic                    token_first [2];
    logic                    token_last  [2];
    logic                    token_cut   [2];
    logic [31:0]             token_data  [2];
    logic                    token_push;
    logic                    token_push_first;
    logic                    token_push_last;
    logic                    token_push_cut;
    logic [31:0]             token_push_data;
    logic                    token_mark_cut;
    logic                    token_emittable;
    logic                    token_emit;
    logic                    token_space;
    logic [NUM_DECODERS-1:0] first_target;
    logic [NUM_DECODERS-1:0] current_decoder;

    assign first_target    = unit_ready & (~unit_ready + NUM_DECODERS'(1));
    assign token_emittable = (token_count != 2'd0) & (token_last[0] | (token_count == 2'd2));
    assign unit_valid      = token_emittable ? (token_first[0] ? first_target : current_decoder) : '0;
    assign token_emit      = |(unit_valid & unit_ready);
    assign token_space     = (token_count != 2'd2) | token_emit;
    assign unit_first      = token_first[0];
    assign unit_last       = token_last[0];
    assign unit_cut        = token_cut[0];
    assign unit_data       = token_data[0];

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            current_decoder <= '0;
        end else if (token_emit && token_first[0]) begin
            current_decoder <= first_target;
        end
    end

    logic [1:0] token_count_next;
    logic [1:0] token_kept;

    assign token_kept       = token_count - 2'(token_emit);
    assign token_count_next = token_kept + 2'(token_push);

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            token_count <= '0;
            for (int i = 0; i < 2; i++) begin
                token_first[i] <= 1'b0;
                token_last[i]  <= 1'b0;
                token_cut[i]   <= 1'b0;
                token_data[i]  <= '0;
            end
        end else begin
            token_count <= token_count_next;

            if (token_emit) begin
                token_first[0] <= token_first[1];
                token_last[0]  <= token_last[1];
                token_cut[0]   <= token_cut[1];
                token_data[0]  <= token_data[1];
            end

            // Cut marks the newest entry, wherever it ends up
            if (token_mark_cut) begin
                token_last[token_kept[0] ? 0 : 1] <= 1'b1;
                token_cut[token_kept[0] ? 0 : 1]  <= 1'b1;
            end

            if (token_push) begin
                token_first[token_kept[0]] <= token_push_first;
                token_last[token_kept[0]]  <= token_push_last;
                token_cut[token_kept[0]]   <= token_push_cut;
                token_data[token_kept[0]]  <= token_push_data;
            end
        end
    end

    // ==== Parser ===========================================================

    typedef enum logic [3:0] {
        WAIT,
        HUNT,
        CODE,
        HEADER,
        DECIDE,
        OFFER,
        LENGTH,
        PAYLOAD,
        FILL
    } parse_state_t;

    typedef enum logic [1:0] {
        START,
        RUN,
        RESYNC
    } pair_mode_t;

    parse_state_t state;
    parse_state_t resume_state;
    pair_mode_t   mode;

    logic [2:0]  header_index;
    logic        header_good;
    logic        header_channel;
    logic        header_band;
    logic [2:0]  header_tile;
    logic [14:0] header_strip;
    logic [79:0] header_quantizers;
    logic [4:0]  unit_index;
    logic [10:0] payload_remaining;

    logic       expected_channel;
    logic [2:0] expected_tile;
    logic [9:0] expected_strip;
    logic       expected_band;
    logic [3:0] last_tile;

    logic section_error_request;
    logic header_cut_request;
    logic dropped_request;
    logic header_error_request;
    logic section_accept;

    // Byte position after a realignment to the prefix or past three bytes
    logic [2:0] prefix_offset;
    logic [2:0] skip_offset;

    assign prefix_offset = 3'(alignment) + 3'(prefix_byte);
    assign skip_offset   = 3'(alignment) + 3'd3;

    // Expected-section decision
    logic       key_match;
    logic       first_key;
    logic       resync_target;
    logic       accept_now;
    logic       new_pair_now;
    logic [9:0] strip_after;
    logic [3:0] tile_after;
    logic       strip_wraps;
    logic       tile_wraps;

    assign key_match     = header_good
                         & (header_channel == expected_channel)
                         & (header_tile == expected_tile)
                         & (header_strip == 15'(expected_strip))
                         & (header_band == expected_band);
    assign first_key     = ~header_channel & (header_tile == 3'd0);
    assign resync_target = header_good & (header_strip == 15'd0) & ~header_band
                         & ({1'b0, header_tile} < tiles)
                         & (first_key | ({header_channel, header_tile} > last_tile));
    assign accept_now    = (mode == RESYNC) ? resync_target
                         : (key_match | ((mode == RUN) & resync_target));
    assign new_pair_now  = first_key & (mode != START) & ~((mode == RUN) & key_match);
    assign strip_after   = header_strip[9:0] + 10'd1;
    assign tile_after    = {1'b0, header_tile} + 4'd1;
    assign strip_wraps   = strip_after == strips;
    assign tile_wraps    = tile_after == tiles;
    assign section_accept = (state == OFFER) & section_ready;

    assign section_valid      = state == OFFER;
    assign section_channel    = header_channel;
    assign section_band       = header_band;
    assign section_tile       = header_tile;
    assign section_strip      = header_strip[9:0];
    assign section_quantizers = header_quantizers;

    always_comb begin
        word_advance     = 1'b0;
        token_push       = 1'b0;
        token_push_first = 1'b0;
        token_push_last  = 1'b0;
        token_push_cut   = 1'b0;
        token_push_data  = aligned_word;
        token_mark_cut   = 1'b0;

        case (state)
            HUNT: begin
                word_advance = aligned_settled & (prefix_found ? prefix_offset[2] : 1'b1);
            end
            CODE: begin
                word_advance = aligned_valid & ((aligned_word[7:0] == 8'h01) | skip_offset[2]);
            end
            HEADER: begin
                word_advance = aligned_settled & (prefix_found ? prefix_offset[2] : 1'b1);
            end
            LENGTH: begin
                if (aligned_settled && prefix_found) begin
                    word_advance = prefix_offset[2];
                end else if (aligned_settled && token_space) begin
                    word_advance     = 1'b1;
                    token_push       = length_word_good;
                    token_push_first = 1'b1;
                    token_push_last  = length_bits == 15'd0;
                    token_push_data  = {12'd0, unit_index, length_bits};
                end
            end
            PAYLOAD: begin
                if (aligned_settled && prefix_found) begin
                    word_advance   = prefix_offset[2];
                    token_mark_cut = 1'b1;
                end else if (aligned_settled && token_space) begin
                    word_advance    = 1'b1;
                    token_push      = 1'b1;
                    token_push_last = payload_remaining == 11'd1;
                end
            end
            FILL: begin
                token_push       = token_space;
                token_push_first = 1'b1;
                token_push_last  = 1'b1;
                token_push_cut   = 1'b1;
                token_push_data  = {12'd0, unit_index, 15'd0};
            end
            default: ;
        endcase
    end

    // Section end: the pair's last section parks the parser until the next
    // pair, which resumes where the stream was left.
    task automatic end_section(input parse_state_t next_state);
        if (section_pair_last) begin
            pair_open    <= 1'b0;
            resume_state <= next_state;
            state        <= WAIT;
        end else begin
            state <= next_state;
        end
    endtask

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            state                 <= WAIT;
            resume_state          <= HUNT;
            mode                  <= START;
            pair_open             <= 1'b0;
            alignment             <= '0;
            header_index          <= '0;
            header_good           <= 1'b0;
            header_channel        <= 1'b0;
            header_band           <= 1'b0;
            header_tile           <= '0;
            header_strip          <= '0;
            header_quantizers     <= '0;
            unit_index            <= '0;
            payload_remaining     <= '0;
            expected_channel      <= 1'b0;
            expected_tile         <= '0;
            expected_strip        <= '0;
            expected_band         <= 1'b0;
            last_tile             <= '0;
            section_pair_last     <= 1'b0;
            section_new_pair      <= 1'b0;
            section_error_request <= 1'b0;
            header_cut_request    <= 1'b0;
            dropped_request       <= 1'b0;
            header_error_request  <= 1'b0;
        end else begin
            section_error_request <= 1'b0;
            header_cut_request    <= 1'b0;
            dropped_request       <= 1'b0;
            header_error_request  <= 1'b0;

            // Pair start
            if (pair_start && !pair_open) begin
                pair_open        <= 1'b1;
                mode             <= START;
                expected_channel <= 1'b0;
                expected_tile    <= '0;
                expected_strip   <= '0;
                expected_band    <= 1'b0;
            end

            case (state)
                WAIT: begin
                    if (pair_open) begin
                        state <= resume_state;
                    end
                end

                HUNT: begin
                    if (aligned_settled && prefix_found) begin
                        alignment <= prefix_offset[1:0];
                        state     <= CODE;
                    end
                end

                CODE: begin
                    if (aligned_valid) begin
                        if (aligned_word[7:0] == 8'h01) begin
                            header_index <= 3'd1;
                            header_good  <= 1'b1;
                            state        <= HEADER;
                        end else begin
                            alignment <= skip_offset[1:0];
                            state     <= HUNT;
                        end
                    end
                end

                HEADER: begin
                    if (aligned_settled && prefix_found) begin
                        alignment          <= prefix_offset[1:0];
                        dropped_request    <= 1'b1;
                        header_cut_request <= mode == RUN;
                        state              <= CODE;
                    end else if (aligned_settled) begin
                        if (header_index == 3'd1) begin
                            header_channel <= aligned_word[31];
                            header_band    <= aligned_word[30];
                            header_tile    <= aligned_word[26:24];
                            header_strip   <= aligned_word[22:8];
                            header_good    <= header_good & header_word_good;
                        end else begin
                            header_quantizers <= {aligned_word[15:8], aligned_word[31:24], header_quantizers[79:16]};
                            header_good       <= header_good & quantizer_word_good;
                        end
                        header_index <= header_index + 3'd1;
                        if (header_index == 3'd6) begin
                            state <= DECIDE;
                        end
                    end
                end

                DECIDE: begin
                    if ((mode == RUN) && !key_match) begin
                        header_error_request <= 1'b1;
                        mode                 <= RESYNC;
                    end
                    if (accept_now) begin
                        mode              <= RUN;
                        last_tile         <= {header_channel, header_tile};
                        section_new_pair  <= new_pair_now;
                        section_pair_last <= header_channel & tile_wraps & strip_wraps & header_band;
                        expected_band     <= ~header_band;
                        if (header_band) begin
                            expected_strip <= strip_wraps ? 10'd0 : strip_after;
                            if (strip_wraps) begin
                                expected_tile <= tile_wraps ? 3'd0 : tile_after[2:0];
                                if (tile_wraps) begin
                                    expected_channel <= ~header_channel;
                                end
                            end
                        end else begin
                            expected_channel <= header_channel;
                            expected_tile    <= header_tile;
                            expected_strip   <= header_strip[9:0];
                        end
                        state <= OFFER;
                    end else begin
                        dropped_request <= 1'b1;
                        state           <= HUNT;
                    end
                end

                OFFER: begin
                    if (section_ready) begin
                        unit_index <= '0;
                        state      <= LENGTH;
                    end
                end

                LENGTH: begin
                    if (aligned_settled && prefix_found) begin
                        section_error_request <= 1'b1;
                        alignment             <= prefix_offset[1:0];
                        resume_state          <= CODE;
                        state                 <= FILL;
                    end else if (aligned_settled && !length_word_good) begin
                        section_error_request <= 1'b1;
                        resume_state          <= HUNT;
                        state                 <= FILL;
                    end else if (token_push) begin
                        payload_remaining <= length_words;
                        if (length_words != 11'd0) begin
                            state <= PAYLOAD;
                        end else if (unit_index == LAST_UNIT) begin
                            end_section(HUNT);
                        end else begin
                            unit_index <= unit_index + 5'd1;
                        end
                    end
                end

                PAYLOAD: begin
                    if (aligned_settled && prefix_found) begin
                        section_error_request <= 1'b1;
                        alignment             <= prefix_offset[1:0];
                        if (unit_index == LAST_UNIT) begin
                            end_section(CODE);
                        end else begin
                            unit_index   <= unit_index + 5'd1;
                            resume_state <= CODE;
                            state        <= FILL;
                        end
                    end else if (token_push) begin
                        payload_remaining <= payload_remaining - 11'd1;
                        if (payload_remaining == 11'd1) begin
                            if (unit_index == LAST_UNIT) begin
                                end_section(HUNT);
                            end else begin
                                unit_index <= unit_index + 5'd1;
                                state      <= LENGTH;
                            end
                        end
                    end
                end

                FILL: begin
                    if (token_push) begin
                        unit_index <= unit_index + 5'd1;
                        if (unit_index == LAST_UNIT) begin
                            end_section(resume_state);
                        end
                    end
                end

                default: state <= WAIT;
            endcase
        end
    end

    // ==== Events ===========================================================

    // One decode error per accepted section, whether found here or by a
    // decoder, plus one for each header cut mid-pair. Two can arrive in one
    // cycle, so they wait in a small count.
    logic       section_error_reported;
    logic       section_error_any;
    logic       section_error_first;
    logic [1:0] decode_error_pending;
    logic [1:0] decode_error_new;

    assign section_error_any   = section_error_request | (|decoder_error_event);
    assign section_error_first = section_error_any & ~section_error_reported;
    assign decode_error_new    = 2'(header_cut_request) + 2'(section_error_first);

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            section_error_reported <= 1'b0;
            decode_error_pending   <= '0;
            decode_error_event     <= 1'b0;
            header_error_event     <= 1'b0;
            section_dropped_event  <= 1'b0;
        end else begin
            section_error_reported <= section_accept ? 1'b0 : (section_error_reported | section_error_any);
            if (decode_error_pending + decode_error_new != 2'd0) begin
                decode_error_event   <= 1'b1;
                decode_error_pending <= decode_error_pending + decode_error_new - 2'd1;
            end else begin
                decode_error_event <= 1'b0;
            end
            header_error_event    <= header_error_request;
            section_dropped_event <= dropped_request;
        end
    end

endmodule
