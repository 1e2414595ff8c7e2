// ============================================================================
// temporal_haar.sv
// Temporal Haar step through the output row buffers
// ============================================================================

module temporal_haar (
    input  logic        clock,
    input  logic        reset_n,

    // Temporal band of the level-1 section
    input  logic        band,

    // Block columns from the level-1 pass
    input  logic        advance,
    input  logic        block_lookahead_valid,
    input  logic [1:0]  block_lookahead_row_pair,
    input  logic [6:0]  block_lookahead_column,
    input  logic        block_valid,
    input  logic [1:0]  block_row_pair,
    input  logic [6:0]  block_column,
    input  logic [63:0] block_samples,

    // Output row buffers (OB0 row 2n, OB1 row 2n+1)
    output logic        ob0_write_enable,
    output logic [8:0]  ob0_write_address,
    output logic [31:0] ob0_write_data,
    output logic        ob0_read_enable,
    output logic [8:0]  ob0_read_address,
    input  logic [31:0] ob0_read_data,
    output logic        ob1_write_enable,
    output logic [8:0]  ob1_write_address,
    output logic [31:0] ob1_write_data,
    output logic        ob1_read_enable,
    output logic [8:0]  ob1_read_address,
    input  logic [31:0] ob1_read_data,

    // Beats to the output packer
    output logic        beat_valid,
    output logic [63:0] beat_data,
    output logic        beat_frame,
    output logic [1:0]  beat_row_pair,
    output logic [6:0]  beat_column
);

    function automatic logic [8:0] block_address(input logic [1:0] row_pair, input logic [6:0] column);
        return 9'(row_pair) * 9'd120 + 9'(column);
    endfunction

    // ==== TL: store the strip ================================================

    logic       store;
    logic [8:0] store_address;

    assign store         = block_valid && !band;
    assign store_address = block_address(block_row_pair, block_column);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            ob0_write_enable  <= 1'b0;
            ob0_write_address <= 9'd0;
            ob1_write_enable  <= 1'b0;
            ob1_write_address <= 9'd0;
        end else begin
            ob0_write_enable <= store;
            ob1_write_enable <= store;
            if (store) begin
                ob0_write_address <= store_address;
                ob1_write_address <= store_address;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (store) begin
            ob0_write_data <= block_samples[31:0];
            ob1_write_data <= block_samples[63:32];
        end
    end

    // ==== TH: fetch the TL strip =============================================

    // The request holds with the level-1 pipeline, so a held request repeats
    // its read. Only the read of the advancing cycle is captured, two cycles
    // later, which keeps the word until the block arrives.

    logic        fetch;
    logic [8:0]  fetch_address;
    logic [1:0]  landing;
    logic [31:0] tl_top;
    logic [31:0] tl_bottom;

    assign fetch         = block_lookahead_valid && band;
    assign fetch_address = block_address(block_lookahead_row_pair, block_lookahead_column);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            ob0_read_enable  <= 1'b0;
            ob0_read_address <= 9'd0;
            ob1_read_enable  <= 1'b0;
            ob1_read_address <= 9'd0;
        end else if (advance) begin
            ob0_read_enable  <= fetch;
            ob0_read_address <= fetch_address;
            ob1_read_enable  <= fetch;
            ob1_read_address <= fetch_address;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            landing <= 2'b00;
        end else begin
            landing <= {landing[0], ob0_read_enable && advance};
        end
    end

    always_ff @(posedge clock) begin
        if (landing[1]) begin
            tl_top    <= ob0_read_data;
            tl_bottom <= ob1_read_data;
        end
    end

    // ==== TH: combine ========================================================

    // frame 0 = l - (h >> 1) + h, frame 1 = l - (h >> 1), each clipped to 12 bits
    logic [63:0] low_samples;
    logic [11:0] frame_zero [4];
    logic [11:0] frame_one  [4];

    assign low_samples = {tl_bottom, tl_top};

    for (genvar position = 0; position < 4; position++) begin : g_sample

        logic signed [15:0] low;
        logic signed [15:0] high;
        logic signed [17:0] sum_a;
        logic signed [17:0] sum_b;

        assign low   = low_samples[position*16 +: 16];
        assign high  = block_samples[position*16 +: 16];
        assign sum_b = 18'(low) - 18'(high >>> 1);
        assign sum_a = 18'(low) + 18'(high) - 18'(high >>> 1);

        assign frame_zero[position] = sum_a[17]                ? 12'd0
                                    : (sum_a[16:12] != 5'd0) ? 12'd4095
                                    :                          sum_a[11:0];
        assign frame_one[position]  = sum_b[17]                ? 12'd0
                                    : (sum_b[16:12] != 5'd0) ? 12'd4095
                                    :                          sum_b[11:0];

    end

    // ==== Beats ==============================================================

    logic        combine;
    logic [47:0] second_beat;
    logic        second_pending;

    assign combine = block_valid && band;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            beat_valid     <= 1'b0;
            beat_frame     <= 1'b0;
            beat_row_pair  <= 2'd0;
            beat_column    <= 7'd0;
            second_pending <= 1'b0;
        end else begin
            second_pending <= combine;
            beat_valid     <= combine || second_pending;
            beat_frame     <= second_pending;
            if (combine) begin
                beat_row_pair <= block_row_pair;
                beat_column   <= block_column;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (combine) begin
            beat_data   <= {4'd0, frame_zero[3], 4'd0, frame_zero[2], 4'd0, frame_zero[1], 4'd0, frame_zero[0]};
            second_beat <= {frame_one[3], frame_one[2], frame_one[1], frame_one[0]};
        end else if (second_pending) begin
            beat_data <= {4'd0, second_beat[47:36], 4'd0, second_beat[35:24],
                          4'd0, second_beat[23:12], 4'd0, second_beat[11:0]};
        end
    end

endmodule
