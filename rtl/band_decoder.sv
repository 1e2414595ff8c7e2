// ============================================================================
// band_decoder.sv
// Unit decoder writing coefficient pairs to the band buffer
// ============================================================================

module band_decoder #(
    parameter int INDEX = 0
) (
    input  logic        clk_core,
    input  logic        core_reset_n,
    input  logic        scan_en,

    input  logic        unit_valid,
    output logic        unit_ready,
    input  logic        unit_first,
    input  logic        unit_last,
    input  logic        unit_cut,
    input  logic [31:0] unit_data,

    output logic        write_valid,
    input  logic        write_ready,
    output logic [9:0]  write_word_address,
    output logic [31:0] write_data,

    output logic        unit_done,
    output logic [4:0]  unit_done_index,
    output logic        decode_error_event
);

    localparam int BUFFER_DEPTH = 16;
    localparam int QUEUE_DEPTH  = 4;

    // ==== Clock gate ========================================================

    logic datapath_clock;
    logic gate_enable;
    logic unit_active;

    assign gate_enable = unit_active | unit_valid | unit_done | decode_error_event;

    clock_gate u_clock_gate (
        .clock       (clk_core),
        .enable      (gate_enable),
        .scan_enable (scan_en),
        .gated_clock (datapath_clock)
    );

    // ==== Unit intake =======================================================

    logic        decoding;
    logic        arrival_complete;
    logic        unit_finish;
    logic        buffer_full;
    logic        buffer_empty;
    logic        unit_accept;
    logic        first_accept;
    logic        payload_accept;
    logic [4:0]  unit_index;
    logic [14:0] unit_length;
    logic [10:0] words_received;
    logic [15:0] bit_limit;
    logic        error_seen;
    logic        run_exceeded;

    assign unit_ready     = ~unit_active | (~arrival_complete & (~decoding | ~buffer_full));
    assign unit_accept    = unit_valid & unit_ready;
    assign first_accept   = unit_accept & unit_first;
    assign payload_accept = unit_accept & ~unit_first;
    assign unit_index     = unit_data[19:15];
    assign unit_length    = unit_data[14:0];

    // Coefficients and first band-buffer word of each unit
    logic [6:0] unit_coefficients;
    logic [9:0] unit_first_word;

    always_comb begin
        case (unit_index)
            5'd0:     {unit_coefficients, unit_first_word} = {7'd30,  10'd0};
            5'd1:     {unit_coefficients, unit_first_word} = {7'd30,  10'd15};
            5'd2:     {unit_coefficients, unit_first_word} = {7'd30,  10'd30};
            5'd3:     {unit_coefficients, unit_first_word} = {7'd30,  10'd45};
            5'd4:     {unit_coefficients, unit_first_word} = {7'd60,  10'd60};
            5'd5:     {unit_coefficients, unit_first_word} = {7'd60,  10'd90};
            5'd6:     {unit_coefficients, unit_first_word} = {7'd60,  10'd120};
            5'd7:     {unit_coefficients, unit_first_word} = {7'd60,  10'd150};
            5'd8:     {unit_coefficients, unit_first_word} = {7'd60,  10'd180};
            5'd9:     {unit_coefficients, unit_first_word} = {7'd60,  10'd210};
            5'd10:    {unit_coefficients, unit_first_word} = {7'd120, 10'd240};
            5'd11:    {unit_coefficients, unit_first_word} = {7'd120, 10'd300};
            5'd12:    {unit_coefficients, unit_first_word} = {7'd120, 10'd360};
            5'd13:    {unit_coefficients, unit_first_word} = {7'd120, 10'd420};
            5'd14:    {unit_coefficients, unit_first_word} = {7'd120, 10'd480};
            5'd15:    {unit_coefficients, unit_first_word} = {7'd120, 10'd540};
            5'd16:    {unit_coefficients, unit_first_word} = {7'd120, 10'd600};
            5'd17:    {unit_coefficients, unit_first_word} = {7'd120, 10'd660};
            5'd18:    {unit_coefficients, unit_first_word} = {7'd120, 10'd720};
            5'd19:    {unit_coefficients, unit_first_word} = {7'd120, 10'd780};
            5'd20:    {unit_coefficients, unit_first_word} = {7'd120, 10'd840};
            5'd21:    {unit_coefficients, unit_first_word} = {7'd120, 10'd900};
            default:  {unit_coefficients, unit_first_word} = {7'd120, 10'd900};
        endcase
    end

    always_ff @(posedge datapath_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            unit_active      <= 1'b0;
            arrival_complete <= 1'b0;
            words_received   <= '0;
            bit_limit        <= '0;
            unit_done_index  <= '0;
        end else if (first_accept) begin
            unit_active      <= 1'b1;
            arrival_complete <= unit_last;
            words_received   <= '0;
            bit_limit        <= unit_cut ? 16'd0 : {1'b0, unit_length};
            unit_done_index  <= unit_index;
        end else begin
            if (unit_finish) begin
                unit_active <= 1'b0;
            end
            if (payload_accept) begin
                words_received <= words_received + 11'd1;
                if (unit_last) begin
                    arrival_complete <= 1'b1;
                end
                // A cut unit ends at its last delivered word
                if (unit_last && unit_cut) begin
                    bit_limit <= {words_received + 11'd1, 5'd0};
                end
            end
        end
    end

    // ==== Unit buffer =======================================================

    logic [31:0] buffer_words [BUFFER_DEPTH];
    logic [3:0]  buffer_write_pointer;
    logic [3:0]  buffer_read_pointer;
    logic [4:0]  buffer_count;
    logic        buffer_push;
    logic        buffer_pop;

    logic [4:0] buffer_count_kept;
    logic [4:0] buffer_count_popped;

    assign buffer_push         = payload_accept & decoding;
    assign buffer_count_kept   = buffer_count + 5'(buffer_push);
    assign buffer_count_popped = buffer_count_kept - 5'd1;
    assign buffer_full  = buffer_count[4];
    assign buffer_empty = buffer_count == 5'd0;

    always_ff @(posedge datapath_clock) begin
        if (buffer_push) begin
            buffer_words[buffer_write_pointer] <= unit_data;
        end
    end

    always_ff @(posedge datapath_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            buffer_write_pointer <= '0;
            buffer_read_pointer  <= '0;
            buffer_count         <= '0;
        end else if (unit_finish) begin
            buffer_write_pointer <= '0;
            buffer_read_pointer  <= '0;
            buffer_count         <= '0;
        end else begin
            if (buffer_push) begin
                buffer_write_pointer <= buffer_write_pointer + 4'd1;
            end
            if (buffer_pop) begin
                buffer_read_pointer <= buffer_read_pointer + 4'd1;
            end
            buffer_count <= buffer_pop ? buffer_count_popped : buffer_count_kept;
        end
    end

    // ==== Bit window ========================================================

    logic [31:0] word0;
    logic [31:0] word1;
    logic        word0_valid;
    logic        word1_valid;
    logic [4:0]  bit_offset;
    logic [10:0] word_count;
    logic        pair_ready;
    logic        code_space;
    logic        parse_go;
    logic        advance;
    logic        pair_shift;
    logic        word1_load;
    logic [25:0] code_head;
    logic [8:0]  probe;
    logic [2:0]  queue_count;
    logic        check_valid;

    assign pair_ready = (word0_valid & word1_valid)
                      | (arrival_complete & buffer_empty & (word0_valid | ~word1_valid));
    assign code_space = ({1'b0, queue_count} + 4'(check_valid)) < 4'(QUEUE_DEPTH);
    assign parse_go   = decoding & pair_ready & code_space;

    assign code_head = 26'(({word0, word1} << bit_offset) >> 38);
    assign probe     = code_head[25:17];

    // Next offset for each code length, picked by the first one in the
    // probe. The adds depend only on the offset flop, which keeps them out
    // of the one-cycle pointer loop.
    logic [8:0] leading;
    logic [5:0] code_sum;

    always_comb begin
        for (int n = 0; n < 8; n++) begin
            leading[n] = probe[8 - n] & ~|(probe >> (9 - n));
        end
        leading[8] = ~|probe[8:1];
    end

    always_comb begin
        code_sum = '0;
        if (leading[0]) code_sum = code_sum | ({1'b0, bit_offset} + 6'd2);
        if (leading[1]) code_sum = code_sum | ({1'b0, bit_offset} + 6'd4);
        if (leading[2]) code_sum = code_sum | ({1'b0, bit_offset} + 6'd5);
        if (leading[3]) code_sum = code_sum | ({1'b0, bit_offset} + 6'd7);
        if (leading[4]) code_sum = code_sum | ({1'b0, bit_offset} + 6'd9);
        if (leading[5]) code_sum = code_sum | ({1'b0, bit_offset} + 6'd11);
        if (leading[6]) code_sum = code_sum | ({1'b0, bit_offset} + 6'd15);
        if (leading[7]) code_sum = code_sum | ({1'b0, bit_offset} + 6'd15);
        if (leading[8]) code_sum = code_sum | ({1'b0, bit_offset} + 6'd26);
    end

    assign advance    = parse_go & code_sum[5];
    assign pair_shift = advance | ~word0_valid;
    assign word1_load = pair_shift | ~word1_valid;
    assign buffer_pop = word1_load & ~buffer_empty & decoding;

    always_ff @(posedge datapath_clock) begin
        if (pair_shift) begin
            word0 <= word1;
        end
        if (word1_load) begin
            word1 <= buffer_words[buffer_read_pointer];
        end
    end

    always_ff @(posedge datapath_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            word0_valid <= 1'b0;
            word1_valid <= 1'b0;
            bit_offset  <= '0;
        end else if (first_accept) begin
            word0_valid <= 1'b0;
            word1_valid <= 1'b0;
            bit_offset  <= '0;
        end else begin
            if (pair_shift) begin
                word0_valid <= word1_valid;
            end
            if (word1_load) begin
                word1_valid <= buffer_pop;
            end
            if (parse_go) begin
                bit_offset <= code_sum[4:0];
            end
        end
    end

    // ==== Code check ========================================================

    logic [25:0] check_head;
    logic [5:0]  check_sum;
    logic        check_advance;

    // The word count trails the window by one cycle, so the pointer loop
    // does not carry its incrementer and the count matches the checked code.
    always_ff @(posedge datapath_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            check_valid   <= 1'b0;
            check_advance <= 1'b0;
            word_count    <= '0;
        end else if (first_accept) begin
            check_valid   <= 1'b0;
            check_advance <= 1'b0;
            word_count    <= '0;
        end else begin
            check_valid   <= parse_go;
            check_advance <= advance;
            if (check_advance) begin
                word_count <= word_count + 11'd1;
            end
        end
    end

    always_ff @(posedge datapath_clock) begin
        check_head <= code_head;
        check_sum  <= code_sum;
    end

    logic [3:0]  check_zeros;
    logic [15:0] check_end;
    logic        check_error;
    logic        check_run;
    logic [14:0] check_magnitude;
    logic [15:0] check_amount;

    always_comb begin
        casez (check_head[25:17])
            9'b1????????: check_zeros = 4'd0;
            9'b01???????: check_zeros = 4'd1;
            9'b001??????: check_zeros = 4'd2;
            9'b0001?????: check_zeros = 4'd3;
            9'b00001????: check_zeros = 4'd4;
            9'b000001???: check_zeros = 4'd5;
            9'b0000001??: check_zeros = 4'd6;
            9'b00000001?: check_zeros = 4'd7;
            9'b000000001: check_zeros = 4'd8;
            default:      check_zeros = 4'd9;
        endcase
    end

    assign check_end = {word_count, 5'd0} + 16'(check_sum);

    always_comb begin
        check_run       = 1'b0;
        check_magnitude = '0;
        case (check_zeros)
            4'd0: check_magnitude = 15'd1;
            4'd1: begin
                check_run       = 1'b1;
                check_magnitude = 15'd1 + 15'(check_head[23:22]);
            end
            4'd2: check_magnitude = 15'd2 + 15'(check_head[21]);
            4'd3: check_magnitude = 15'd4 + 15'(check_head[20:19]);
            4'd4: begin
                check_run       = 1'b1;
                check_magnitude = 15'd5 + 15'(check_head[20:17]);
            end
            4'd5: check_magnitude = 15'd8 + 15'(check_head[18:15]);
            4'd6: check_magnitude = 15'd24 + 15'(check_head[17:11]);
            4'd7: begin
                check_run       = 1'b1;
                check_magnitude = 15'd21 + 15'(check_head[17:11]);
            end
            default: check_magnitude = {check_head[15:9], check_head[7:0]};
        endcase
    end

    // Sign bit sits right after the leading one
    logic check_negative;

    always_comb begin
        case (check_zeros)
            4'd0:    check_negative = check_head[24];
            4'd2:    check_negative = check_head[22];
            4'd3:    check_negative = check_head[21];
            4'd5:    check_negative = check_head[19];
            4'd6:    check_negative = check_head[18];
            default: check_negative = check_head[16];
        endcase
    end

    assign check_error = (check_end > bit_limit)
                       | (check_zeros == 4'd9)
                       | ((check_zeros == 4'd8) & ~check_head[8]);

    assign check_amount = (check_negative & ~check_run) ? -{1'b0, check_magnitude}
                                                        : {1'b0, check_magnitude};

    // ==== Code queue ========================================================

    logic [17:0] queue_entries [QUEUE_DEPTH];
    logic [1:0]  queue_write_pointer;
    logic [1:0]  queue_read_pointer;
    logic        queue_push;
    logic        queue_pop;
    logic        queue_error;
    logic        queue_run;
    logic [15:0] queue_amount;

    assign queue_push = check_valid & decoding;
    assign {queue_error, queue_run, queue_amount} = queue_entries[queue_read_pointer];

    always_ff @(posedge datapath_clock) begin
        if (queue_push) begin
            queue_entries[queue_write_pointer] <= {check_error, check_run, check_amount};
        end
    end

    always_ff @(posedge datapath_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            queue_write_pointer <= '0;
            queue_read_pointer  <= '0;
            queue_count         <= '0;
        end else if (first_accept || !decoding) begin
            queue_write_pointer <= '0;
            queue_read_pointer  <= '0;
            queue_count         <= '0;
        end else begin
            if (queue_push) begin
                queue_write_pointer <= queue_write_pointer + 2'd1;
            end
            if (queue_pop) begin
                queue_read_pointer <= queue_read_pointer + 2'd1;
            end
            queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
        end
    end

    // ==== Run and value expansion ===========================================

    logic [6:0]  coefficients_left;
    logic [7:0]  run_remaining;
    logic        filling;
    logic [15:0] pending_coefficient;
    logic [9:0]  word_address;
    logic        expand_enable;
    logic        continuing;
    logic        take_code;
    logic        zero_step;
    logic        single_zero;
    logic        odd_position;
    logic [1:0]  taken;
    logic        emit;
    logic [15:0] upper_coefficient;
    logic [7:0]  run_source;
    logic [7:0]  run_next;
    logic        final_step;

    assign expand_enable = decoding & (~write_valid | write_ready);
    assign continuing    = filling | (run_remaining != 8'd0);
    assign take_code     = expand_enable & ~continuing & (queue_count != 3'd0);
    assign queue_pop     = take_code;
    assign zero_step     = continuing | queue_error | queue_run;
    assign run_source    = continuing ? run_remaining : queue_amount[7:0];
    assign single_zero   = ~filling & ~(take_code & queue_error) & (run_source == 8'd1);
    assign odd_position  = coefficients_left[0];

    assign taken = (~zero_step | odd_position | single_zero) ? 2'd1 : 2'd2;
    assign emit  = (expand_enable & continuing | take_code)
                 & (odd_position | (zero_step & ~single_zero));

    assign upper_coefficient = zero_step ? 16'd0 : queue_amount;
    assign run_next          = run_source - 8'(taken);
    assign final_step        = (expand_enable & continuing | take_code)
                             & (coefficients_left == 7'(taken));

    // A run that reaches past the last coefficient is cut there and flagged
    assign run_exceeded = final_step & zero_step & ~filling
                        & ~(take_code & queue_error) & (run_next != 8'd0);

    always_ff @(posedge datapath_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            decoding          <= 1'b0;
            coefficients_left <= '0;
            run_remaining     <= '0;
            filling           <= 1'b0;
            error_seen        <= 1'b0;
            word_address      <= '0;
        end else if (first_accept) begin
            decoding          <= 1'b1;
            coefficients_left <= unit_coefficients;
            run_remaining     <= '0;
            filling           <= 1'b0;
            error_seen        <= 1'b0;
            word_address      <= unit_first_word;
        end else if (expand_enable & continuing | take_code) begin
            coefficients_left <= coefficients_left - 7'(taken);
            if (final_step) begin
                decoding <= 1'b0;
            end
            if (take_code & queue_error) begin
                filling    <= 1'b1;
                error_seen <= 1'b1;
            end
            if (run_exceeded) begin
                error_seen <= 1'b1;
            end
            if (zero_step & ~filling & ~(take_code & queue_error)) begin
                run_remaining <= run_next;
            end
            if (emit) begin
                word_address <= word_address + 10'd1;
            end
        end
    end

    always_ff @(posedge datapath_clock) begin
        if ((expand_enable & continuing | take_code) & ~odd_position) begin
            pending_coefficient <= upper_coefficient;
        end
    end

    // ==== Band-buffer write =================================================

    always_ff @(posedge datapath_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            write_valid <= 1'b0;
        end else if (emit) begin
            write_valid <= 1'b1;
        end else if (write_ready) begin
            write_valid <= 1'b0;
        end
    end

    always_ff @(posedge datapath_clock) begin
        if (emit) begin
            write_word_address <= word_address;
            write_data         <= {upper_coefficient, odd_position ? pending_coefficient : 16'd0};
        end
    end

    // ==== Unit completion ===================================================

    assign unit_finish = unit_active & ~first_accept & ~decoding & arrival_complete & ~write_valid;

    always_ff @(posedge datapath_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            unit_done          <= 1'b0;
            decode_error_event <= 1'b0;
        end else begin
            unit_done          <= unit_finish;
            decode_error_event <= unit_finish & error_seen;
        end
    end

endmodule
