// ============================================================================
// output_packer.sv
// Output beats, row descriptors and the clk_mem stream
// ============================================================================

module output_packer (
    // Core side
    input  logic        clk_core,
    input  logic        core_reset_n,
    input  logic        mem_reset_seen,
    input  logic        config_bayer,
    input  logic        config_interlaced,
    input  logic [11:0] config_rows,
    input  logic        section_channel,
    input  logic [2:0]  section_tile,
    input  logic [9:0]  section_strip,
    output logic        output_block_grant,
    input  logic        output_block_issue,
    input  logic        beat_valid,
    input  logic [63:0] beat_data,
    input  logic        beat_frame,
    input  logic [1:0]  beat_row_pair,
    input  logic [6:0]  beat_column,

    // Memory side
    input  logic        clk_mem,
    input  logic        mem_reset_n,
    input  logic        core_reset_seen,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,
    output logic        m_axis_tuser,
    output logic        m_axis_tdest
);

    localparam int          FIFO_ADDRESS_BITS = 4;
    localparam int          WORD_BITS         = 67;
    localparam logic [6:0]  LAST_COLUMN       = 7'd119;
    localparam logic [15:0] TILE_COLUMNS      = 16'd240;

    // Grant while the FIFO can take every granted beat plus the descriptor
    // pair of one row pair. At most one descriptor pair is outstanding,
    // because far fewer block columns are granted at once than the 120 of a
    // row pair.
    localparam logic [5:0]  COMMIT_LIMIT      = 6'd12;

    // ==== Beat arrival =======================================================

    logic [12:0] arrival_row;
    logic [12:0] rows_extended;
    logic        arrival_kept;
    logic        arrival_next_padded;
    logic        arrival_first;
    logic        arrival_last;
    logic        arrival_push;
    logic        arrival_drop;

    assign arrival_row         = {section_strip, beat_row_pair, 1'b0};
    assign rows_extended       = {1'b0, config_rows};
    assign arrival_kept        = arrival_row < rows_extended;
    assign arrival_next_padded = arrival_row >= rows_extended - 13'd2;
    assign arrival_first       = ~beat_frame & (beat_column == 7'd0);
    assign arrival_last        = beat_frame & (beat_column == LAST_COLUMN) & ((beat_row_pair == 2'd3) | arrival_next_padded);
    assign arrival_push        = beat_valid & arrival_kept;
    assign arrival_drop        = beat_valid & ~arrival_kept;

    // ==== Beat queue =========================================================

    // The descriptor pair holds the beats of a row pair back by two writes,
    // and the queue fills to three. The level-1 pass leaves a two-beat gap
    // after every row pair, which empties it before the next row pair.
    localparam int QUEUE_DEPTH = 3;

    logic [QUEUE_DEPTH-1:0]        queue_valid;
    logic [QUEUE_DEPTH-1:0][63:0]  queue_data;
    logic [QUEUE_DEPTH-1:0]        queue_frame;
    logic [QUEUE_DEPTH-1:0]        queue_first;
    logic [QUEUE_DEPTH-1:0]        queue_last;
    logic [QUEUE_DEPTH-1:0][1:0]   queue_row_pair;
    logic                          queue_pop;
    logic [QUEUE_DEPTH-1:0]        remaining_valid;
    logic [QUEUE_DEPTH-1:0]        push_target;

    assign remaining_valid = queue_pop ? (queue_valid >> 1) : queue_valid;
    assign push_target     = {QUEUE_DEPTH{arrival_push}} & ~remaining_valid & {remaining_valid[QUEUE_DEPTH-2:0], 1'b1};

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            queue_valid    <= '0;
            queue_frame    <= '0;
            queue_first    <= '0;
            queue_last     <= '0;
            queue_row_pair <= '0;
        end else begin
            queue_valid <= remaining_valid | push_target;
            for (int k = 0; k < QUEUE_DEPTH; k++) begin
                if (push_target[k]) begin
                    queue_frame[k]    <= beat_frame;
                    queue_first[k]    <= arrival_first;
                    queue_last[k]     <= arrival_last;
                    queue_row_pair[k] <= beat_row_pair;
                end else if (queue_pop && k < QUEUE_DEPTH - 1) begin
                    queue_frame[k]    <= queue_frame[k+1];
                    queue_first[k]    <= queue_first[k+1];
                    queue_last[k]     <= queue_last[k+1];
                    queue_row_pair[k] <= queue_row_pair[k+1];
                end
            end
        end
    end

    always_ff @(posedge clk_core) begin
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
            if (push_target[k]) begin
                queue_data[k] <= beat_data;
            end else if (queue_pop && k < QUEUE_DEPTH - 1) begin
                queue_data[k] <= queue_data[k+1];
            end
        end
    end

    // ==== Descriptors ========================================================

    logic [1:0]  descriptors_sent;
    logic        descriptor_due;
    logic        descriptor_frame;
    logic [12:0] head_row;
    logic [15:0] output_row;
    logic [3:0]  row_step;
    logic [63:0] descriptor;

    assign descriptor_due   = queue_first[0] & ~descriptors_sent[1];
    assign descriptor_frame = descriptors_sent[0];
    assign head_row         = {section_strip, queue_row_pair[0], 1'b0};

    always_comb begin
        case ({config_bayer, config_interlaced})
            2'b00: begin
                output_row = 16'(head_row);
                row_step   = 4'd1;
            end
            2'b01: begin
                output_row = 16'({head_row, descriptor_frame});
                row_step   = 4'd2;
            end
            2'b10: begin
                output_row = 16'({head_row, section_channel});
                row_step   = 4'd2;
            end
            default: begin
                output_row = 16'({head_row, section_channel, descriptor_frame});
                row_step   = 4'd4;
            end
        endcase
    end

    always_comb begin
        descriptor        = '0;
        descriptor[15:0]  = output_row;
        descriptor[18:16] = section_tile;
        descriptor[20]    = section_channel;
        descriptor[21]    = descriptor_frame;
        descriptor[22]    = config_bayer;
        descriptor[23]    = config_interlaced;
        descriptor[47:32] = 16'(section_tile) * TILE_COLUMNS;
        descriptor[51:48] = row_step;
    end

    // ==== FIFO write =========================================================

    logic                   write_valid;
    logic                   write_ready;
    logic                   write_fire;
    logic [WORD_BITS-1:0]   write_word;
    logic [FIFO_ADDRESS_BITS:0] write_used;

    assign write_valid = queue_valid[0];
    assign write_fire  = write_valid & write_ready;
    assign queue_pop   = write_fire & ~descriptor_due;

    // Word layout: tlast, tdest, tuser, tdata
    assign write_word = descriptor_due ? {1'b0, descriptor_frame, 1'b1, descriptor}
                                       : {queue_last[0], queue_frame[0], 1'b0, queue_data[0]};

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            descriptors_sent <= '0;
        end else if (queue_pop) begin
            descriptors_sent <= '0;
        end else if (write_fire) begin
            descriptors_sent <= descriptors_sent + 2'd1;
        end
    end

    // ==== Credit =============================================================

    logic [4:0] outstanding;
    logic [4:0] outstanding_next;
    logic [5:0] committed;

    assign outstanding_next = outstanding + (output_block_issue ? 5'd2 : 5'd0) - 5'(queue_pop) - 5'(arrival_drop);
    assign committed        = 6'(write_used) + 6'(write_fire) + 6'(outstanding_next);

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            outstanding        <= '0;
            output_block_grant <= 1'b0;
        end else begin
            outstanding        <= outstanding_next;
            output_block_grant <= write_ready & (committed <= COMMIT_LIMIT);
        end
    end

    // ==== Clock crossing =====================================================

    logic                 read_valid;
    logic                 read_ready;
    logic [WORD_BITS-1:0] read_word;

    async_fifo #(
        .WIDTH        (WORD_BITS),
        .ADDRESS_BITS (FIFO_ADDRESS_BITS)
    ) u_output_fifo (
        .write_clock   (clk_core),
        .write_reset_n (core_reset_n),
        .write_flush   (mem_reset_seen),
        .write_valid   (write_valid),
        .write_ready   (write_ready),
        .write_data    (write_word),
        .write_used    (write_used),
        .read_clock    (clk_mem),
        .read_reset_n  (mem_reset_n),
        .read_flush    (core_reset_seen),
        .read_valid    (read_valid),
        .read_ready    (read_ready),
        .read_data     (read_word)
    );

    // ==== Output slice =======================================================

    // A core reset only flushes the FIFO. A beat on the port stays until it
    // is taken.
    logic slice_valid;

    assign read_ready = ~slice_valid | m_axis_tready;

    always_ff @(posedge clk_mem or negedge mem_reset_n) begin
        if (!mem_reset_n) begin
            slice_valid  <= 1'b0;
            m_axis_tdata <= '0;
            m_axis_tuser <= 1'b0;
            m_axis_tdest <= 1'b0;
            m_axis_tlast <= 1'b0;
        end else if (read_ready) begin
            slice_valid <= read_valid;
            if (read_valid) begin
                m_axis_tdata <= read_word[63:0];
                m_axis_tuser <= read_word[64];
                m_axis_tdest <= read_word[65];
                m_axis_tlast <= read_word[66];
            end
        end
    end

    assign m_axis_tvalid = slice_valid;

endmodule
