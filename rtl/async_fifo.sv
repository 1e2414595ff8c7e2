// ============================================================================
// async_fifo.sv
// Dual-clock FIFO with Gray pointers and flush
// ============================================================================

module async_fifo #(
    parameter int WIDTH        = 8,
    parameter int ADDRESS_BITS = 3
) (
    input  logic                    write_clock,
    input  logic                    write_reset_n,
    input  logic                    write_flush,
    input  logic                    write_valid,
    output logic                    write_ready,
    input  logic [WIDTH-1:0]        write_data,
    output logic [ADDRESS_BITS:0]   write_used,

    input  logic                    read_clock,
    input  logic                    read_reset_n,
    input  logic                    read_flush,
    output logic                    read_valid,
    input  logic                    read_ready,
    output logic [WIDTH-1:0]        read_data
);

    localparam int         DEPTH       = 1 << ADDRESS_BITS;
    localparam int         POINTER     = ADDRESS_BITS + 1;
    localparam logic [3:0] HOLD_CYCLES = 4'd15;

    // A stopped side clears its pointers from its fourth stopped cycle on and
    // stays stopped for at least HOLD_CYCLES once its own reset has ended.
    // The hold covers the other side's stop latency and clear (seven of its
    // cycles) plus this side's synchronizer, for clock ratios up to 1.7.

    logic [WIDTH-1:0]   entries [DEPTH];
    logic [POINTER-1:0] write_binary;
    logic [POINTER-1:0] write_gray;
    logic [POINTER-1:0] read_binary;
    logic [POINTER-1:0] read_gray;

    // ==== Write side ========================================================

    logic               write_stopped;
    logic               write_stop;
    logic               write_clear;
    logic [3:0]         write_age;
    logic [3:0]         write_hold;
    logic [POINTER-1:0] write_read_gray;
    logic [POINTER-1:0] write_read_binary;
    logic [POINTER-1:0] write_binary_next;
    logic               write_push;

    assign write_stop  = write_stopped | write_flush | ~write_reset_n;
    assign write_clear = write_stop & write_age[3];

    // No reset on the age, so that it counts through the side's own reset
    always_ff @(posedge write_clock) begin
        write_age <= write_stop ? {write_age[2:0], 1'b1} : 4'd0;
    end

    always_ff @(posedge write_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_stopped <= 1'b1;
            write_hold    <= '0;
        end else begin
            if (!write_stop) begin
                write_hold <= '0;
            end else if (write_hold != HOLD_CYCLES) begin
                write_hold <= write_hold + 4'd1;
            end
            write_stopped <= write_flush | (write_stopped & (write_hold != HOLD_CYCLES));
        end
    end

    sync_cell #(
        .WIDTH (POINTER)
    ) u_read_pointer_sync (
        .clock    (write_clock),
        .reset_n  (write_reset_n),
        .data_in  (read_gray),
        .data_out (write_read_gray)
    );

    always_comb begin
        for (int i = 0; i < POINTER; i++) begin
            write_read_binary[i] = ^(write_read_gray >> i);
        end
    end

    assign write_used        = write_binary - write_read_binary;
    assign write_ready       = ~write_stop & ~write_used[ADDRESS_BITS];
    assign write_push        = write_valid & write_ready;
    assign write_binary_next = write_binary + POINTER'(1);

    always_ff @(posedge write_clock) begin
        if (write_clear) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_push) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    always_ff @(posedge write_clock) begin
        if (write_push) begin
            entries[write_binary[ADDRESS_BITS-1:0]] <= write_data;
        end
    end

    // ==== Read side =========================================================

    logic               read_stopped;
    logic               read_stop;
    logic               read_clear;
    logic [3:0]         read_age;
    logic [3:0]         read_hold;
    logic [POINTER-1:0] read_write_gray;
    logic [POINTER-1:0] read_binary_next;
    logic               read_pop;

    assign read_stop  = read_stopped | read_flush | ~read_reset_n;
    assign read_clear = read_stop & read_age[3];

    always_ff @(posedge read_clock) begin
        read_age <= read_stop ? {read_age[2:0], 1'b1} : 4'd0;
    end

    always_ff @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_stopped <= 1'b1;
            read_hold    <= '0;
        end else begin
            if (!read_stop) begin
                read_hold <= '0;
            end else if (read_hold != HOLD_CYCLES) begin
                read_hold <= read_hold + 4'd1;
            end
            read_stopped <= read_flush | (read_stopped & (read_hold != HOLD_CYCLES));
        end
    end

    sync_cell #(
        .WIDTH (POINTER)
    ) u_write_pointer_sync (
        .clock    (read_clock),
        .reset_n  (read_reset_n),
        .data_in  (write_gray),
        .data_out (read_write_gray)
    );

    assign read_valid       = ~read_stop & (read_gray != read_write_gray);
    assign read_pop         = read_valid & read_ready;
    assign read_binary_next = read_binary + POINTER'(1);
    assign read_data        = entries[read_binary[ADDRESS_BITS-1:0]];

    always_ff @(posedge read_clock) begin
        if (read_clear) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (read_pop) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

endmodule
