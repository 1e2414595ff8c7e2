// ============================================================================
// band_buffer_control.sv
// Band-buffer write arbitration, read muxing and unit-done mask
// ============================================================================

module band_buffer_control #(
    parameter int NUM_DECODERS = 4
) (
    input  logic                          clk_core,
    input  logic                          core_reset_n,

    input  logic                         fill_side,
    input  logic                         fill_begin,
    input  logic [NUM_DECODERS-1:0]      unit_done,
    input  logic [5*NUM_DECODERS-1:0]    unit_done_index,
    output logic                         low_units_done,
    output logic                         all_units_done,

    input  logic [NUM_DECODERS-1:0]      write_valid,
    output logic [NUM_DECODERS-1:0]      write_ready,
    input  logic [10*NUM_DECODERS-1:0]   write_word_address,
    input  logic [32*NUM_DECODERS-1:0]   write_data,

    input  logic                         prepass_read_enable,
    input  logic [9:0]                   prepass_read_word,
    output logic [31:0]                  prepass_read_data,

    input  logic                         level1_read_enable_even,
    input  logic                         level1_read_enable_odd,
    input  logic [8:0]                   level1_read_address_even,
    input  logic [8:0]                   level1_read_address_odd,
    output logic [31:0]                  level1_read_data_even,
    output logic [31:0]                  level1_read_data_odd,

    output logic [3:0]                   bb_write_enable,
    output logic [35:0]                  bb_write_address,
    output logic [127:0]                 bb_write_data,
    output logic [3:0]                   bb_read_enable,
    output logic [35:0]                  bb_read_address,
    input  logic [127:0]                 bb_read_data
);

    localparam int POINTER_BITS = $clog2(NUM_DECODERS);

    // ==== Unit-done mask ===================================================

    logic [21:0] units_written;
    logic [21:0] units_finishing;

    always_comb begin
        units_finishing = '0;
        for (int d = 0; d < NUM_DECODERS; d++) begin
            if (unit_done[d]) begin
                units_finishing[unit_done_index[5 * d +: 5]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            units_written <= '0;
        end else if (fill_begin) begin
            units_written <= units_finishing;
        end else begin
            units_written <= units_written | units_finishing;
        end
    end

    assign low_units_done = &units_written[9:0];
    assign all_units_done = &units_written;

    // ==== Write arbitration ================================================

    // One round-robin arbiter per word parity. Even words go to the first
    // macro of the filling side and odd words to the second.
    logic [NUM_DECODERS-1:0] request        [2];
    logic [NUM_DECODERS-1:0] grant          [2];
    logic [POINTER_BITS-1:0] priority_start [2];
    logic [POINTER_BITS-1:0] granted_index  [2];
    logic                    granted        [2];

    always_comb begin
        for (int d = 0; d < NUM_DECODERS; d++) begin
            request[0][d] = write_valid[d] & ~write_word_address[10 * d];
            request[1][d] = write_valid[d] & write_word_address[10 * d];
        end
    end

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            grant[p]         = '0;
            granted[p]       = 1'b0;
            granted_index[p] = '0;
            for (int offset = 0; offset < NUM_DECODERS; offset++) begin
                int candidate;
                candidate = (int'(priority_start[p]) + offset) % NUM_DECODERS;
                if (!granted[p] && request[p][candidate]) begin
                    granted[p]         = 1'b1;
                    granted_index[p]   = POINTER_BITS'(candidate);
                    grant[p][candidate] = 1'b1;
                end
            end
        end
    end

    assign write_ready = grant[0] | grant[1];

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            priority_start[0] <= '0;
            priority_start[1] <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                if (granted[p]) begin
                    priority_start[p] <= (int'(granted_index[p]) == NUM_DECODERS - 1)
                                       ? '0 : granted_index[p] + POINTER_BITS'(1);
                end
            end
        end
    end

    // ==== Write port registers =============================================

    // Accepted words are registered once per parity and reach the macro of
    // the side that was filling when they were accepted.
    logic [1:0]  port_write_valid;
    logic [1:0]  port_write_side;
    logic [8:0]  port_write_address [2];
    logic [31:0] port_write_data    [2];

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            port_write_valid <= '0;
            port_write_side  <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                port_write_valid[p] <= granted[p];
                port_write_side[p]  <= fill_side;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        for (int p = 0; p < 2; p++) begin
            if (granted[p]) begin
                port_write_address[p] <= write_word_address[10 * granted_index[p] + 1 +: 9];
                port_write_data[p]    <= write_data[32 * granted_index[p] +: 32];
            end
        end
    end

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            bb_write_enable[m]           = port_write_valid[m % 2] & (port_write_side[m % 2] == (m >= 2));
            bb_write_address[9 * m +: 9] = port_write_address[m % 2];
            bb_write_data[32 * m +: 32]  = port_write_data[m % 2];
        end
    end

    // ==== Read muxing ======================================================

    // The prepass reads the filling side, the level-1 pass the other one
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            if ((m >= 2) == fill_side) begin
                bb_read_enable[m]           = prepass_read_enable & (prepass_read_word[0] == (m % 2 == 1));
                bb_read_address[9 * m +: 9] = prepass_read_word[9:1];
            end else if (m % 2 == 1) begin
                bb_read_enable[m]           = level1_read_enable_odd;
                bb_read_address[9 * m +: 9] = level1_read_address_odd;
            end else begin
                bb_read_enable[m]           = level1_read_enable_even;
                bb_read_address[9 * m +: 9] = level1_read_address_even;
            end
        end
    end

    // Read data is selected with the side and parity of its request
    logic [1:0] request_side;
    logic [1:0] request_parity;

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            request_side   <= '0;
            request_parity <= '0;
        end else begin
            request_side   <= {request_side[0], fill_side};
            request_parity <= {request_parity[0], prepass_read_word[0]};
        end
    end

    assign prepass_read_data     = bb_read_data[32 * {request_side[1], request_parity[1]} +: 32];
    assign level1_read_data_even = bb_read_data[(request_side[1] ? 0 : 64) +: 32];
    assign level1_read_data_odd  = bb_read_data[(request_side[1] ? 32 : 96) +: 32];

endmodule
