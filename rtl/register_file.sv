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
    input  logic        event_reset_n,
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

    localparam logic [31:0] ID_VALUE              = 32'h5756_4402;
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

    // The core side of the handshake takes presetn, released in clk_core,
    // and ignores the core reset. A held count then changes only while pclk
    // is in reset too, never while pclk adds it, and a core reset loses no
    // event that was already counted.
    always_ff @(posedge clk_core or negedge event_reset_n) begin
        if (!event_reset_n) begin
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
        .reset_n  (event_reset_n),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_core)
    );

    // Arrived counts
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

    // BUSY and the ENABLE history below carry no reset, so that the lock and
    // STATUS keep showing a pair that runs on through presetn
    sync_cell #(.WIDTH(1)) u_busy_sync (
        .clock    (pclk),
        .reset_n  (1'b1),
        .data_in  (core_busy),
        .data_out (busy_synced)
    );

    // ==== Configuration lock =================================================

    // The core can still start a pair on an ENABLE pulse before BUSY has
    // crossed back. The lock is therefore held four cycles past a falling
    // ENABLE, whether a write or presetn clears it. The history takes the
    // value that the write leaves, because presetn can clear ENABLE before
    // the next edge samples it.
    logic [3:0] enable_history;
    logic       enable_next;
    logic       config_locked;
    logic       image_frozen;

    always_ff @(posedge pclk) begin
        enable_history <= {enable_history[2:0], enable_next};
    end

    // Writes are refused while a pair can start or runs. The image below is
    // frozen only while the core can copy it, that is while ENABLE or its
    // history is set.
    assign image_frozen  = enable | (|enable_history);
    assign config_locked = image_frozen | busy_synced;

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

    // ==== Configuration for the core =========================================

    // The core copies this image of FORMAT and GEOMETRY at a pair start. It
    // has no reset and follows the registers whenever the core cannot copy
    // it, so presetn at a pair start cannot change it under the core's copy.
    // The write that sets ENABLE loads it as well, because presetn can reset
    // the registers within the history of an earlier ENABLE. That write ends
    // two pclk cycles or more after presetn falls, when the core has already
    // seen ENABLE low and cannot copy.
    logic enable_set;

    assign enable_set = enable_next & ~enable;

    always_ff @(posedge pclk) begin
        if (!image_frozen || enable_set) begin
            config_bayer      <= format_bayer;
            config_interlaced <= format_interlaced;
            config_tiles      <= geometry_tiles;
            config_rows       <= geometry_rows;
        end
    end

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

    // Read data and the response are decided in the setup phase and held
    // through wait states. apb_pready follows the released reset, so an
    // access that starts in the first cycle after presetn rises waits instead
    // of writing into a register still in reset.
    logic [31:0] read_data_q;
    logic        slverr_q;
    logic        write_accepted_q;

    always_ff @(posedge pclk) begin
        if (setup_phase) begin
            read_data_q      <= apb_pwrite ? '0 : read_value;
            slverr_q         <= transfer_refused;
            write_accepted_q <= apb_pwrite & ~write_refused;
        end
    end

    assign apb_prdata  = access_phase ? read_data_q : '0;
    assign apb_pslverr = access_phase & presetn_synced & slverr_q;
    assign apb_pready  = presetn_synced;

    // ==== Register writes ====================================================

    logic       write_strobe;
    logic [3:0] irq_status_clear;
    logic [3:0] irq_status_set;
    logic [3:0] irq_status_next;
    logic [3:0] irq_enable_next;

    assign write_strobe = access_phase & presetn_synced & write_accepted_q;
    assign enable_next  = (write_strobe && apb_paddr == ADDRESS_CONTROL && apb_pstrb[0]) ? apb_pwdata[0] : enable;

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
            enable <= enable_next;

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
    logic                  error_count_clear;

    assign error_increment = arrived_count[EVENT_HEADER_ERROR] + arrived_count[EVENT_DECODE_ERROR];

    // Any write clears ERROR_COUNT, whatever its data and strobes. Errors
    // that arrive in the cycle of the write are counted from zero.
    assign error_count_clear = write_strobe && apb_paddr == ADDRESS_ERROR_COUNT;

    always_ff @(posedge pclk or negedge presetn_synced) begin
        if (!presetn_synced) begin
            pair_count    <= '0;
            section_count <= '0;
            error_count   <= '0;
            input_packets <= '0;
        end else begin
            pair_count    <= pair_count    + 16'(arrived_count[EVENT_PAIR_DONE]);
            section_count <= section_count + 16'(arrived_count[EVENT_SECTION_DONE]);
            if (error_count_clear) begin
                error_count <= 16'(error_increment);
            end else begin
                error_count <= error_count + 16'(error_increment);
            end
            input_packets <= input_packets + 16'(arrived_count[EVENT_INPUT_PACKET]);
        end
    end

    // ==== Checks =============================================================

    // Counts held while pclk takes them. The check compares whole vectors,
    // because Verilator keeps one sampled value for a $past inside a loop.
    logic [EVENT_COUNT-1:0][PENDING_BITS-1:0] arrival_mask;

    always_comb begin
        for (int e = 0; e < EVENT_COUNT; e++) begin
            arrival_mask[e] = {PENDING_BITS{transfer_arrived[e]}};
        end
    end

    always_ff @(posedge pclk) begin
        if (presetn_synced) begin
            assert (((sent_count ^ $past(sent_count)) & arrival_mask) == '0)
                else $error("an event count changed in the cycle in which pclk takes it");
        end
    end

endmodule
