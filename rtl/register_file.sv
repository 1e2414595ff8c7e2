// ============================================================================
// register_file.sv
// APB4 registers, interrupt and core event crossings
// ============================================================================

module register_file (
    // APB side
    input  logic        pclk,
    input  logic        presetn_synced,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    // Reserved register bits are never stored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        irq,
    input  logic        core_reset_seen,

    // Core side
    input  logic        clk_core,
    input  logic        core_reset_n,
    input  logic        pclk_reset_seen,
    output logic        core_enable,
    input  logic        core_busy,
    input  logic        section_done_event,
    input  logic        pair_done_event,
    input  logic        header_error_event,
    input  logic        decode_error_event,
    input  logic        input_packet_event,

    // Static configuration
    output logic        config_bayer,
    output logic        config_interlaced,
    output logic [3:0]  config_tiles,
    output logic [11:0] config_rows
);

    // ==== Register map =======================================================

    localparam logic [11:0] ADDRESS_ID            = 12'h000;
    localparam logic [11:0] ADDRESS_CONTROL       = 12'h004;
    localparam logic [11:0] ADDRESS_FORMAT        = 12'h008;
    localparam logic [11:0] ADDRESS_GEOMETRY      = 12'h00C;
    localparam logic [11:0] ADDRESS_STATUS        = 12'h010;
    localparam logic [11:0] ADDRESS_IRQ_STATUS    = 12'h014;
    localparam logic [11:0] ADDRESS_IRQ_ENABLE    = 12'h018;
    localparam logic [11:0] ADDRESS_PAIR_COUNT    = 12'h01C;
    localparam logic [11:0] ADDRESS_SECTION_COUNT = 12'h020;
    localparam logic [11:0] ADDRESS_ERROR_COUNT   = 12'h024;
    localparam logic [11:0] ADDRESS_INPUT_PACKETS = 12'h028;

    localparam logic [31:0] ID_VALUE              = 32'h5756_4401;
    localparam logic [3:0]  TILES_RESET           = 4'd8;
    localparam logic [11:0] ROWS_RESET            = 12'd1080;

    // IRQ_STATUS bits
    localparam int          IRQ_PAIR_DONE         = 0;
    localparam int          IRQ_HEADER_ERROR      = 1;
    localparam int          IRQ_DECODE_ERROR      = 2;
    localparam int          IRQ_ABORT             = 3;

    // Core events, one handshake each
    localparam int          EVENT_PAIR_DONE       = 0;
    localparam int          EVENT_SECTION_DONE    = 1;
    localparam int          EVENT_HEADER_ERROR    = 2;
    localparam int          EVENT_DECODE_ERROR    = 3;
    localparam int          EVENT_INPUT_PACKET    = 4;
    localparam int          EVENT_COUNT           = 5;
    localparam int          PENDING_BITS          = 5;

    // ==== Core event transfer ================================================

    // Each event type keeps a count in the core and hands it over with a
    // request and acknowledge toggle pair. The count is held until the
    // acknowledge returns, which keeps bursts of events from merging.
    logic [EVENT_COUNT-1:0]                   core_event;
    logic [EVENT_COUNT-1:0]                   request_toggle;
    logic [EVENT_COUNT-1:0]                   acknowledge_core;
    logic [EVENT_COUNT-1:0][PENDING_BITS-1:0] pending_count;
    logic [EVENT_COUNT-1:0][PENDING_BITS-1:0] sent_count;

    assign core_event[EVENT_PAIR_DONE]    = pair_done_event;
    assign core_event[EVENT_SECTION_DONE] = section_done_event;
    assign core_event[EVENT_HEADER_ERROR] = header_error_event;
    assign core_event[EVENT_DECODE_ERROR] = decode_error_event;
    assign core_event[EVENT_INPUT_PACKET] = input_packet_event;

    // Events are dropped while the APB domain is in reset. The request
    // toggles are cleared to match the reset acknowledge toggles, and pclk
    // logic sees no stale transfer when it leaves reset.
    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            request_toggle <= '0;
            pending_count  <= '0;
            sent_count     <= '0;
        end else if (pclk_reset_seen) begin
            request_toggle <= '0;
            pending_count  <= '0;
            sent_count     <= '0;
        end else begin
            for (int e = 0; e < EVENT_COUNT; e++) begin
                if (request_toggle[e] == acknowledge_core[e] && pending_count[e] != '0) begin
                    sent_count[e]     <= pending_count[e];
                    request_toggle[e] <= ~request_toggle[e];
                    pending_count[e]  <= PENDING_BITS'(core_event[e]);
                end else if (core_event[e] && pending_count[e] != '1) begin
                    pending_count[e]  <= pending_count[e] + 1'b1;
                end
            end
        end
    end

    // Request toggles into pclk
    logic [EVENT_COUNT-1:0] request_synced;
    logic [EVENT_COUNT-1:0] acknowledge_toggle;
    logic [EVENT_COUNT-1:0] transfer_arrived;

    sync_cell #(.WIDTH(EVENT_COUNT)) u_request_sync (
        .clock    (pclk),
        .reset_n  (presetn_synced),
        .data_in  (request_toggle),
        .data_out (request_synced)
    );

    always_ff @(posedge pclk or negedge presetn_synced) begin
        if (!presetn_synced) begin
            acknowledge_toggle <= '0;
        end else begin
            acknowledge_toggle <= request_synced;
        end
    end

    assign transfer_arrived = request_synced ^ acknowledge_toggle;

    // Acknowledge toggles back into the core
    sync_cell #(.WIDTH(EVENT_COUNT)) u_acknowledge_sync (
        .clock    (clk_core),
        .reset_n  (core_reset_n),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_core)
    );

    // A core reset arrives as a transfer of zero events
    logic [EVENT_COUNT-1:0][PENDING_BITS-1:0] arrived_count;
    logic [EVENT_COUNT-1:0]                   arrived_event;

    always_comb begin
        for (int e = 0; e < EVENT_COUNT; e++) begin
            arrived_count[e] = transfer_arrived[e] ? sent_count[e] : '0;
            arrived_event[e] = arrived_count[e] != '0;
        end
    end

    // ==== Level crossings ====================================================

    logic enable;
    logic busy_synced;

    sync_cell #(.WIDTH(1)) u_enable_sync (
        .clock    (clk_core),
        .reset_n  (core_reset_n),
        .data_in  (enable),
        .data_out (core_enable)
    );

    sync_cell #(.WIDTH(1)) u_busy_sync (
        .clock    (pclk),
        .reset_n  (presetn_synced),
        .data_in  (core_busy),
        .data_out (busy_synced)
    );

    // ==== Configuration lock =================================================

    // The core can still start a pair on an ENABLE pulse before BUSY has
    // crossed back. The lock is therefore held four cycles past a falling
    // ENABLE.
    logic [3:0] enable_history;
    logic       config_locked;

    always_ff @(posedge pclk or negedge presetn_synced) begin
        if (!presetn_synced) begin
            enable_history <= '0;
        end else begin
            enable_history <= {enable_history[2:0], enable};
        end
    end

    assign config_locked = enable | busy_synced | (|enable_history);

    // ==== Abort detection ====================================================

    // BUSY falls through its own synchronizer and can arrive a cycle before
    // the core reset does. The last three BUSY samples are kept for that.
    logic [2:0] busy_history;
    logic       core_reset_seen_previous;
    logic       abort_event;

    always_ff @(posedge pclk or negedge presetn_synced) begin
        if (!presetn_synced) begin
            busy_history             <= '0;
            core_reset_seen_previous <= 1'b0;
        end else begin
            busy_history             <= {busy_history[1:0], busy_synced};
            core_reset_seen_previous <= core_reset_seen;
        end
    end

    assign abort_event = core_reset_seen & ~core_reset_seen_previous & (busy_synced | (|busy_history));

    // ==== Register state =====================================================

    logic        format_bayer;
    logic        format_interlaced;
    logic [3:0]  geometry_tiles;
    logic [11:0] geometry_rows;
    logic [3:0]  irq_status;
    logic [3:0]  irq_enable;
    logic [15:0] pair_count;
    logic [15:0] section_count;
    logic [15:0] error_count;
    logic [15:0] input_packets;

    assign config_bayer      = format_bayer;
    assign config_interlaced = format_interlaced;
    assign config_tiles      = geometry_tiles;
    assign config_rows       = geometry_rows;

    // ==== Address decode =====================================================

    logic        setup_phase;
    logic        access_phase;
    logic [31:0] read_value;
    logic        address_known;
    logic        address_writable;
    logic        address_config;
    logic        address_geometry;

    assign setup_phase  = apb_psel & ~apb_penable;
    assign access_phase = apb_psel & apb_penable;

    always_comb begin
        read_value       = '0;
        address_known    = 1'b1;
        address_writable = 1'b1;
        address_config   = 1'b0;
        address_geometry = 1'b0;
        case (apb_paddr)
            ADDRESS_ID: begin
                read_value       = ID_VALUE;
                address_writable = 1'b0;
            end
            ADDRESS_CONTROL: begin
                read_value[0]    = enable;
            end
            ADDRESS_FORMAT: begin
                read_value[0]    = format_bayer;
                read_value[1]    = format_interlaced;
                address_config   = 1'b1;
            end
            ADDRESS_GEOMETRY: begin
                read_value[3:0]   = geometry_tiles;
                read_value[27:16] = geometry_rows;
                address_config    = 1'b1;
                address_geometry  = 1'b1;
            end
            ADDRESS_STATUS: begin
                read_value[0]    = busy_synced;
                address_writable = 1'b0;
            end
            ADDRESS_IRQ_STATUS: begin
                read_value[3:0]  = irq_status;
            end
            ADDRESS_IRQ_ENABLE: begin
                read_value[3:0]  = irq_enable;
            end
            ADDRESS_PAIR_COUNT: begin
                read_value[15:0] = pair_count;
                address_writable = 1'b0;
            end
            ADDRESS_SECTION_COUNT: begin
                read_value[15:0] = section_count;
                address_writable = 1'b0;
            end
            ADDRESS_ERROR_COUNT: begin
                read_value[15:0] = error_count;
                address_writable = 1'b0;
            end
            ADDRESS_INPUT_PACKETS: begin
                read_value[15:0] = input_packets;
                address_writable = 1'b0;
            end
            default: begin
                address_known    = 1'b0;
                address_writable = 1'b0;
            end
        endcase
    end

    // ==== Write checks =======================================================

    logic [3:0]  merged_tiles;
    logic [11:0] merged_rows;
    logic        geometry_invalid;
    logic        write_refused;
    logic        transfer_refused;

    assign merged_tiles      = apb_pstrb[0] ? apb_pwdata[3:0]   : geometry_tiles;
    assign merged_rows[7:0]  = apb_pstrb[2] ? apb_pwdata[23:16] : geometry_rows[7:0];
    assign merged_rows[11:8] = apb_pstrb[3] ? apb_pwdata[27:24] : geometry_rows[11:8];

    assign geometry_invalid = merged_tiles == 4'd0 || merged_tiles > 4'd8 || merged_rows[0] || merged_rows == 12'd0;

    assign write_refused    = ~address_writable | (address_config & config_locked) | (address_geometry & geometry_invalid);
    assign transfer_refused = apb_pwrite ? write_refused : ~address_known;

    // ==== Response ===========================================================

    // Read data and the response are decided in the setup phase. These flops
    // have no reset, so that an access that starts in the first cycle after
    // presetn rises still completes while the reset synchronizer releases.
    // Their inputs are zero outside a setup phase.
    logic [31:0] read_data_q;
    logic        slverr_q;
    logic        write_accepted_q;

    always_ff @(posedge pclk) begin
        read_data_q      <= (setup_phase & ~apb_pwrite) ? read_value : '0;
        slverr_q         <= setup_phase & transfer_refused;
        write_accepted_q <= setup_phase & apb_pwrite & ~write_refused;
    end

    assign apb_prdata  = read_data_q;
    assign apb_pslverr = slverr_q;
    assign apb_pready  = 1'b1;

    // ==== Register writes ====================================================

    logic       write_strobe;
    logic [3:0] irq_status_clear;
    logic [3:0] irq_status_set;
    logic [3:0] irq_status_next;
    logic [3:0] irq_enable_next;

    assign write_strobe = access_phase & write_accepted_q;

    always_comb begin
        irq_status_clear = '0;
        if (write_strobe && apb_paddr == ADDRESS_IRQ_STATUS && apb_pstrb[0]) begin
            irq_status_clear = apb_pwdata[3:0];
        end

        irq_status_set                   = '0;
        irq_status_set[IRQ_PAIR_DONE]    = arrived_event[EVENT_PAIR_DONE];
        irq_status_set[IRQ_HEADER_ERROR] = arrived_event[EVENT_HEADER_ERROR];
        irq_status_set[IRQ_DECODE_ERROR] = arrived_event[EVENT_DECODE_ERROR];
        irq_status_set[IRQ_ABORT]        = abort_event;

        irq_status_next = (irq_status & ~irq_status_clear) | irq_status_set;

        irq_enable_next = irq_enable;
        if (write_strobe && apb_paddr == ADDRESS_IRQ_ENABLE && apb_pstrb[0]) begin
            irq_enable_next = apb_pwdata[3:0];
        end
    end

    always_ff @(posedge pclk or negedge presetn_synced) begin
        if (!presetn_synced) begin
            enable            <= 1'b0;
            format_bayer      <= 1'b0;
            format_interlaced <= 1'b0;
            geometry_tiles    <= TILES_RESET;
            geometry_rows     <= ROWS_RESET;
            irq_status        <= '0;
            irq_enable        <= '0;
            irq               <= 1'b0;
        end else begin
            if (write_strobe && apb_paddr == ADDRESS_CONTROL && apb_pstrb[0]) begin
                enable <= apb_pwdata[0];
            end

            if (write_strobe && apb_paddr == ADDRESS_FORMAT && apb_pstrb[0]) begin
                format_bayer      <= apb_pwdata[0];
                format_interlaced <= apb_pwdata[1];
            end

            if (write_strobe && apb_paddr == ADDRESS_GEOMETRY) begin
                geometry_tiles <= merged_tiles;
                geometry_rows  <= merged_rows;
            end

            irq_status <= irq_status_next;
            irq_enable <= irq_enable_next;
            irq        <= |(irq_status_next & irq_enable_next);
        end
    end

    // ==== Counters ===========================================================

    logic [PENDING_BITS:0] error_increment;

    assign error_increment = arrived_count[EVENT_HEADER_ERROR] + arrived_count[EVENT_DECODE_ERROR];

    always_ff @(posedge pclk or negedge presetn_synced) begin
        if (!presetn_synced) begin
            pair_count    <= '0;
            section_count <= '0;
            error_count   <= '0;
            input_packets <= '0;
        end else begin
            pair_count    <= pair_count    + 16'(arrived_count[EVENT_PAIR_DONE]);
            section_count <= section_count + 16'(arrived_count[EVENT_SECTION_DONE]);
            error_count   <= error_count   + 16'(error_increment);
            input_packets <= input_packets + 16'(arrived_count[EVENT_INPUT_PACKET]);
        end
    end

endmodule
