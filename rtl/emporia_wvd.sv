// ============================================================================
// emporia_wvd.sv
// Wavelet raw-video playback decoder, top level
// ============================================================================

module emporia_wvd #(
    parameter int NUM_DECODERS = 4
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_mem,
    input  logic        rst_mem_n,
    input  logic        pclk,
    input  logic        presetn,

    // Input stream
    input  logic [63:0] s_axis_tdata,
    input  logic [7:0]  s_axis_tkeep,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    // Output stream
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,
    output logic        m_axis_tuser,
    output logic        m_axis_tdest,

    // APB4
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    // Protection is ignored, and the scan inputs are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]  apb_pprot,
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        irq,

    // Test
    input  logic        scan_en,
    input  logic        test_mode,
    output logic [7:0]  scan_out
);

    assign scan_out = '0;

    // ==== Resets =============================================================

    logic core_pin_reset_n;
    logic mem_reset_seen_core;
    logic core_reset_n;
    logic mem_reset_n;
    logic core_reset_seen_mem;
    logic presetn_synced;
    logic core_reset_seen_pclk;
    logic event_reset_n;

    reset_sync u_core_reset_sync (
        .clock       (clk_core),
        .reset_n_in  (rst_core_n),
        .test_mode   (test_mode),
        .reset_n_out (core_pin_reset_n)
    );

    reset_crossing u_core_mem_reset (
        .clock              (clk_core),
        .reset_n            (core_pin_reset_n),
        .foreign_reset_n    (rst_mem_n),
        .test_mode          (test_mode),
        .foreign_reset_seen (mem_reset_seen_core)
    );

    // A memory reset resets the whole core. Both inputs come from flops, so
    // the combined reset asserts in the cycle the crossing reports.
    assign core_reset_n = core_pin_reset_n & ~mem_reset_seen_core;

    reset_sync u_mem_reset_sync (
        .clock       (clk_mem),
        .reset_n_in  (rst_mem_n),
        .test_mode   (test_mode),
        .reset_n_out (mem_reset_n)
    );

    // The memory side watches the combined core reset, so that it stays
    // stopped until the core has left a reset caused by rst_mem_n.
    reset_crossing u_mem_core_reset (
        .clock              (clk_mem),
        .reset_n            (mem_reset_n),
        .foreign_reset_n    (core_reset_n),
        .test_mode          (test_mode),
        .foreign_reset_seen (core_reset_seen_mem)
    );

    reset_sync u_pclk_reset_sync (
        .clock       (pclk),
        .reset_n_in  (presetn),
        .test_mode   (test_mode),
        .reset_n_out (presetn_synced)
    );

    reset_crossing u_pclk_core_reset (
        .clock              (pclk),
        .reset_n            (presetn_synced),
        .foreign_reset_n    (core_reset_n),
        .test_mode          (test_mode),
        .foreign_reset_seen (core_reset_seen_pclk)
    );

    // The core side of the event handshake is reset by presetn alone, at
    // the same time as the pclk side
    reset_sync u_event_reset_sync (
        .clock       (clk_core),
        .reset_n_in  (presetn),
        .test_mode   (test_mode),
        .reset_n_out (event_reset_n)
    );

    // ==== Register file ======================================================

    logic        core_enable;
    logic        core_busy;
    logic        section_done_event;
    logic        pair_done_event;
    logic        header_error_event;
    logic        decode_error_event;
    logic        input_packet_event;
    logic        config_bayer;
    logic        config_interlaced;
    logic [3:0]  config_tiles;
    logic [11:0] config_rows;

    register_file u_register_file (
        .pclk               (pclk),
        .presetn_synced     (presetn_synced),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_pstrb          (apb_pstrb),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .irq                (irq),
        .core_reset_seen    (core_reset_seen_pclk),
        .clk_core           (clk_core),
        .core_reset_n       (core_reset_n),
        .event_reset_n      (event_reset_n),
        .core_enable        (core_enable),
        .core_busy          (core_busy),
        .section_done_event (section_done_event),
        .pair_done_event    (pair_done_event),
        .header_error_event (header_error_event),
        .decode_error_event (decode_error_event),
        .input_packet_event (input_packet_event),
        .config_bayer       (config_bayer),
        .config_interlaced  (config_interlaced),
        .config_tiles       (config_tiles),
        .config_rows        (config_rows)
    );

    // ==== Section sequencer ==================================================

    logic        pair_start;
    logic        pair_bayer;
    logic        pair_interlaced;
    logic [3:0]  pair_tiles;
    logic [11:0] pair_rows;
    logic [9:0]  pair_strips;

    logic        section_valid;
    logic        section_ready;
    logic        section_channel;
    logic        section_band;
    logic [2:0]  section_tile;
    logic [9:0]  section_strip;
    logic [79:0] section_quantizers;
    logic        section_pair_last;
    logic        section_new_pair;

    logic        fill_side;
    logic        fill_begin;
    logic        low_units_done;
    logic        all_units_done;

    logic        prepass_start;
    logic        prepass_done;
    logic        prepass_band;
    logic        prepass_has_history;
    logic [55:0] prepass_quantizers;

    logic        level1_start;
    logic        level1_done;
    logic        level1_band;
    logic        level1_has_history;
    logic [7:0]  level1_quantizer_lh1;
    logic [7:0]  level1_quantizer_hl1;
    logic [7:0]  level1_quantizer_hh1;
    logic        level1_channel;
    logic [2:0]  level1_tile;
    logic [9:0]  level1_strip;

    section_sequencer u_section_sequencer (
        .clock                (clk_core),
        .reset_n              (core_reset_n),
        .enable_sync          (core_enable),
        .config_bayer         (config_bayer),
        .config_interlaced    (config_interlaced),
        .config_tiles         (config_tiles),
        .config_rows          (config_rows),
        .busy                 (core_busy),
        .section_done_event   (section_done_event),
        .pair_done_event      (pair_done_event),
        .pair_start           (pair_start),
        .pair_bayer           (pair_bayer),
        .pair_interlaced      (pair_interlaced),
        .pair_tiles           (pair_tiles),
        .pair_rows            (pair_rows),
        .pair_strips          (pair_strips),
        .section_valid        (section_valid),
        .section_ready        (section_ready),
        .section_channel      (section_channel),
        .section_band         (section_band),
        .section_tile         (section_tile),
        .section_strip        (section_strip),
        .section_quantizers   (section_quantizers),
        .section_pair_last    (section_pair_last),
        .section_new_pair     (section_new_pair),
        .fill_side            (fill_side),
        .fill_begin           (fill_begin),
        .low_units_done       (low_units_done),
        .all_units_done       (all_units_done),
        .prepass_start        (prepass_start),
        .prepass_done         (prepass_done),
        .prepass_band         (prepass_band),
        .prepass_has_history  (prepass_has_history),
        .prepass_quantizers   (prepass_quantizers),
        .level1_start         (level1_start),
        .level1_done          (level1_done),
        .level1_band          (level1_band),
        .level1_has_history   (level1_has_history),
        .level1_quantizer_lh1 (level1_quantizer_lh1),
        .level1_quantizer_hl1 (level1_quantizer_hl1),
        .level1_quantizer_hh1 (level1_quantizer_hh1),
        .level1_channel       (level1_channel),
        .level1_tile          (level1_tile),
        .level1_strip         (level1_strip)
    );

    // ==== Stream front end ===================================================

    logic [NUM_DECODERS-1:0] unit_valid;
    logic [NUM_DECODERS-1:0] unit_ready;
    logic                    unit_first;
    logic                    unit_last;
    logic                    unit_cut;
    logic [31:0]             unit_data;
    logic [NUM_DECODERS-1:0] decoder_error_event;

    stream_front_end #(
        .NUM_DECODERS (NUM_DECODERS)
    ) u_stream_front_end (
        .clk_mem               (clk_mem),
        .mem_reset_n           (mem_reset_n),
        .core_reset_seen       (core_reset_seen_mem),
        .s_axis_tdata          (s_axis_tdata),
        .s_axis_tkeep          (s_axis_tkeep),
        .s_axis_tlast          (s_axis_tlast),
        .s_axis_tvalid         (s_axis_tvalid),
        .s_axis_tready         (s_axis_tready),
        .clk_core              (clk_core),
        .core_reset_n          (core_reset_n),
        .mem_reset_seen        (mem_reset_seen_core),
        .tiles                 (pair_tiles),
        .strips                (pair_strips),
        .pair_start            (pair_start),
        .section_valid         (section_valid),
        .section_ready         (section_ready),
        .section_channel       (section_channel),
        .section_band          (section_band),
        .section_tile          (section_tile),
        .section_strip         (section_strip),
        .section_quantizers    (section_quantizers),
        .section_pair_last     (section_pair_last),
        .section_new_pair      (section_new_pair),
        .unit_valid            (unit_valid),
        .unit_ready            (unit_ready),
        .unit_first            (unit_first),
        .unit_last             (unit_last),
        .unit_cut              (unit_cut),
        .unit_data             (unit_data),
        .decoder_error_event   (decoder_error_event),
        .header_error_event    (header_error_event),
        .decode_error_event    (decode_error_event),
        // No register counts dropped sections
        /* verilator lint_off PINCONNECTEMPTY */
        .section_dropped_event (),
        /* verilator lint_on PINCONNECTEMPTY */
        .input_packet_event    (input_packet_event)
    );

    // ==== Band decoders ======================================================

    logic [NUM_DECODERS-1:0]    decoder_write_valid;
    logic [NUM_DECODERS-1:0]    decoder_write_ready;
    logic [10*NUM_DECODERS-1:0] decoder_write_word_address;
    logic [32*NUM_DECODERS-1:0] decoder_write_data;
    logic [NUM_DECODERS-1:0]    unit_done;
    logic [5*NUM_DECODERS-1:0]  unit_done_index;

    for (genvar d = 0; d < NUM_DECODERS; d++) begin : g_decoder
        band_decoder #(
            .INDEX (d)
        ) u_band_decoder (
            .clk_core           (clk_core),
            .core_reset_n       (core_reset_n),
            .scan_en            (scan_en),
            .unit_valid         (unit_valid[d]),
            .unit_ready         (unit_ready[d]),
            .unit_first         (unit_first),
            .unit_last          (unit_last),
            .unit_cut           (unit_cut),
            .unit_data          (unit_data),
            .write_valid        (decoder_write_valid[d]),
            .write_ready        (decoder_write_ready[d]),
            .write_word_address (decoder_write_word_address[10*d +: 10]),
            .write_data         (decoder_write_data[32*d +: 32]),
            .unit_done          (unit_done[d]),
            .unit_done_index    (unit_done_index[5*d +: 5]),
            .decode_error_event (decoder_error_event[d])
        );
    end

    // ==== Band buffers =======================================================

    logic        prepass_read_enable;
    logic [9:0]  prepass_read_word;
    logic [31:0] prepass_read_data;
    logic        level1_read_enable_even;
    logic        level1_read_enable_odd;
    logic [8:0]  level1_read_address_even;
    logic [8:0]  level1_read_address_odd;
    logic [31:0] level1_read_data_even;
    logic [31:0] level1_read_data_odd;

    logic [3:0]   bb_write_enable;
    logic [35:0]  bb_write_address;
    logic [127:0] bb_write_data;
    logic [3:0]   bb_read_enable;
    logic [35:0]  bb_read_address;
    logic [127:0] bb_read_data;

    band_buffer_control #(
        .NUM_DECODERS (NUM_DECODERS)
    ) u_band_buffer_control (
        .clk_core                 (clk_core),
        .core_reset_n             (core_reset_n),
        .fill_side                (fill_side),
        .fill_begin               (fill_begin),
        .unit_done                (unit_done),
        .unit_done_index          (unit_done_index),
        .low_units_done           (low_units_done),
        .all_units_done           (all_units_done),
        .write_valid              (decoder_write_valid),
        .write_ready              (decoder_write_ready),
        .write_word_address       (decoder_write_word_address),
        .write_data               (decoder_write_data),
        .prepass_read_enable      (prepass_read_enable),
        .prepass_read_word        (prepass_read_word),
        .prepass_read_data        (prepass_read_data),
        .level1_read_enable_even  (level1_read_enable_even),
        .level1_read_enable_odd   (level1_read_enable_odd),
        .level1_read_address_even (level1_read_address_even),
        .level1_read_address_odd  (level1_read_address_odd),
        .level1_read_data_even    (level1_read_data_even),
        .level1_read_data_odd     (level1_read_data_odd),
        .bb_write_enable          (bb_write_enable),
        .bb_write_address         (bb_write_address),
        .bb_write_data            (bb_write_data),
        .bb_read_enable           (bb_read_enable),
        .bb_read_address          (bb_read_address),
        .bb_read_data             (bb_read_data)
    );

    sram_512x32 u_bb0 (
        .clk           (clk_core),
        .write_enable  (bb_write_enable[0]),
        .write_address (bb_write_address[8:0]),
        .write_data    (bb_write_data[31:0]),
        .read_enable   (bb_read_enable[0]),
        .read_address  (bb_read_address[8:0]),
        .read_data     (bb_read_data[31:0])
    );

    sram_512x32 u_bb1 (
        .clk           (clk_core),
        .write_enable  (bb_write_enable[1]),
        .write_address (bb_write_address[17:9]),
        .write_data    (bb_write_data[63:32]),
        .read_enable   (bb_read_enable[1]),
        .read_address  (bb_read_address[17:9]),
        .read_data     (bb_read_data[63:32])
    );

    sram_512x32 u_bb2 (
        .clk           (clk_core),
        .write_enable  (bb_write_enable[2]),
        .write_address (bb_write_address[26:18]),
        .write_data    (bb_write_data[95:64]),
        .read_enable   (bb_read_enable[2]),
        .read_address  (bb_read_address[26:18]),
        .read_data     (bb_read_data[95:64])
    );

    sram_512x32 u_bb3 (
        .clk           (clk_core),
        .write_enable  (bb_write_enable[3]),
        .write_address (bb_write_address[35:27]),
        .write_data    (bb_write_data[127:96]),
        .read_enable   (bb_read_enable[3]),
        .read_address  (bb_read_address[35:27]),
        .read_data     (bb_read_data[127:96])
    );

    // ==== Prepass ============================================================

    logic        prepass_line_read_enable;
    logic [8:0]  prepass_line_read_address;
    logic [31:0] prepass_line_read_data;
    logic        prepass_line_write_enable;
    logic [8:0]  prepass_line_write_address;
    logic [31:0] prepass_line_write_data;

    transform_prepass u_transform_prepass (
        .clock               (clk_core),
        .reset_n             (core_reset_n),
        .start               (prepass_start),
        .done                (prepass_done),
        .has_history         (prepass_has_history),
        .quantizers          (prepass_quantizers),
        .prepass_read_enable (prepass_read_enable),
        .prepass_read_word   (prepass_read_word),
        .prepass_read_data   (prepass_read_data),
        .line_read_enable    (prepass_line_read_enable),
        .line_read_address   (prepass_line_read_address),
        .line_read_data      (prepass_line_read_data),
        .line_write_enable   (prepass_line_write_enable),
        .line_write_address  (prepass_line_write_address),
        .line_write_data     (prepass_line_write_data)
    );

    // ==== Level-1 pass =======================================================

    logic        level1_line_read_enable;
    logic [8:0]  level1_line_read_address;
    logic [31:0] level1_line_read_data;
    logic        level1_line_write_enable;
    logic [8:0]  level1_line_write_address;
    logic [31:0] level1_line_write_data;

    logic        output_block_grant;
    logic        output_block_issue;
    logic        advance;
    logic        block_lookahead_valid;
    logic [1:0]  block_lookahead_row_pair;
    logic [6:0]  block_lookahead_column;
    logic        block_valid;
    logic [1:0]  block_row_pair;
    logic [6:0]  block_column;
    logic [63:0] block_samples;

    transform_level1 u_transform_level1 (
        .clock                    (clk_core),
        .reset_n                  (core_reset_n),
        .start                    (level1_start),
        .done                     (level1_done),
        .band                     (level1_band),
        .has_history              (level1_has_history),
        .quantizer_lh1            (level1_quantizer_lh1),
        .quantizer_hl1            (level1_quantizer_hl1),
        .quantizer_hh1            (level1_quantizer_hh1),
        .level1_read_enable_even  (level1_read_enable_even),
        .level1_read_address_even (level1_read_address_even),
        .level1_read_data_even    (level1_read_data_even),
        .level1_read_enable_odd   (level1_read_enable_odd),
        .level1_read_address_odd  (level1_read_address_odd),
        .level1_read_data_odd     (level1_read_data_odd),
        .line_read_enable         (level1_line_read_enable),
        .line_read_address        (level1_line_read_address),
        .line_read_data           (level1_line_read_data),
        .line_write_enable        (level1_line_write_enable),
        .line_write_address       (level1_line_write_address),
        .line_write_data          (level1_line_write_data),
        .output_block_grant       (output_block_grant),
        .output_block_issue       (output_block_issue),
        .advance                  (advance),
        .block_lookahead_valid    (block_lookahead_valid),
        .block_lookahead_row_pair (block_lookahead_row_pair),
        .block_lookahead_column   (block_lookahead_column),
        .block_valid              (block_valid),
        .block_row_pair           (block_row_pair),
        .block_column             (block_column),
        .block_samples            (block_samples)
    );

    // ==== Line buffers =======================================================

    logic        lb0_write_enable;
    logic [8:0]  lb0_write_address;
    logic [31:0] lb0_write_data;
    logic        lb0_read_enable;
    logic [8:0]  lb0_read_address;
    logic [31:0] lb0_read_data;
    logic        lb1_write_enable;
    logic [8:0]  lb1_write_address;
    logic [31:0] lb1_write_data;
    logic        lb1_read_enable;
    logic [8:0]  lb1_read_address;
    logic [31:0] lb1_read_data;

    line_buffer_control u_line_buffer_control (
        .prepass_band          (prepass_band),
        .prepass_write_enable  (prepass_line_write_enable),
        .prepass_write_address (prepass_line_write_address),
        .prepass_write_data    (prepass_line_write_data),
        .prepass_read_enable   (prepass_line_read_enable),
        .prepass_read_address  (prepass_line_read_address),
        .prepass_read_data     (prepass_line_read_data),
        .level1_band           (level1_band),
        .level1_write_enable   (level1_line_write_enable),
        .level1_write_address  (level1_line_write_address),
        .level1_write_data     (level1_line_write_data),
        .level1_read_enable    (level1_line_read_enable),
        .level1_read_address   (level1_line_read_address),
        .level1_read_data      (level1_line_read_data),
        .lb0_write_enable      (lb0_write_enable),
        .lb0_write_address     (lb0_write_address),
        .lb0_write_data        (lb0_write_data),
        .lb0_read_enable       (lb0_read_enable),
        .lb0_read_address      (lb0_read_address),
        .lb0_read_data         (lb0_read_data),
        .lb1_write_enable      (lb1_write_enable),
        .lb1_write_address     (lb1_write_address),
        .lb1_write_data        (lb1_write_data),
        .lb1_read_enable       (lb1_read_enable),
        .lb1_read_address      (lb1_read_address),
        .lb1_read_data         (lb1_read_data)
    );

    sram_512x32 u_lb0 (
        .clk           (clk_core),
        .write_enable  (lb0_write_enable),
        .write_address (lb0_write_address),
        .write_data    (lb0_write_data),
        .read_enable   (lb0_read_enable),
        .read_address  (lb0_read_address),
        .read_data     (lb0_read_data)
    );

    sram_512x32 u_lb1 (
        .clk           (clk_core),
        .write_enable  (lb1_write_enable),
        .write_address (lb1_write_address),
        .write_data    (lb1_write_data),
        .read_enable   (lb1_read_enable),
        .read_address  (lb1_read_address),
        .read_data     (lb1_read_data)
    );

    // ==== Temporal step ======================================================

    logic        ob0_write_enable;
    logic [8:0]  ob0_write_address;
    logic [31:0] ob0_write_data;
    logic        ob0_read_enable;
    logic [8:0]  ob0_read_address;
    logic [31:0] ob0_read_data;
    logic        ob1_write_enable;
    logic [8:0]  ob1_write_address;
    logic [31:0] ob1_write_data;
    logic        ob1_read_enable;
    logic [8:0]  ob1_read_address;
    logic [31:0] ob1_read_data;

    logic        beat_valid;
    logic [63:0] beat_data;
    logic        beat_frame;
    logic [1:0]  beat_row_pair;
    logic [6:0]  beat_column;

    temporal_haar u_temporal_haar (
        .clock                    (clk_core),
        .reset_n                  (core_reset_n),
        .band                     (level1_band),
        .advance                  (advance),
        .block_lookahead_valid    (block_lookahead_valid),
        .block_lookahead_row_pair (block_lookahead_row_pair),
        .block_lookahead_column   (block_lookahead_column),
        .block_valid              (block_valid),
        .block_row_pair           (block_row_pair),
        .block_column             (block_column),
        .block_samples            (block_samples),
        .ob0_write_enable         (ob0_write_enable),
        .ob0_write_address        (ob0_write_address),
        .ob0_write_data           (ob0_write_data),
        .ob0_read_enable          (ob0_read_enable),
        .ob0_read_address         (ob0_read_address),
        .ob0_read_data            (ob0_read_data),
        .ob1_write_enable         (ob1_write_enable),
        .ob1_write_address        (ob1_write_address),
        .ob1_write_data           (ob1_write_data),
        .ob1_read_enable          (ob1_read_enable),
        .ob1_read_address         (ob1_read_address),
        .ob1_read_data            (ob1_read_data),
        .beat_valid               (beat_valid),
        .beat_data                (beat_data),
        .beat_frame               (beat_frame),
        .beat_row_pair            (beat_row_pair),
        .beat_column              (beat_column)
    );

    sram_512x32 u_ob0 (
        .clk           (clk_core),
        .write_enable  (ob0_write_enable),
        .write_address (ob0_write_address),
        .write_data    (ob0_write_data),
        .read_enable   (ob0_read_enable),
        .read_address  (ob0_read_address),
        .read_data     (ob0_read_data)
    );

    sram_512x32 u_ob1 (
        .clk           (clk_core),
        .write_enable  (ob1_write_enable),
        .write_address (ob1_write_address),
        .write_data    (ob1_write_data),
        .read_enable   (ob1_read_enable),
        .read_address  (ob1_read_address),
        .read_data     (ob1_read_data)
    );

    // ==== Output packer ======================================================

    output_packer u_output_packer (
        .clk_core           (clk_core),
        .core_reset_n       (core_reset_n),
        .mem_reset_seen     (mem_reset_seen_core),
        .config_bayer       (pair_bayer),
        .config_interlaced  (pair_interlaced),
        .config_rows        (pair_rows),
        .section_channel    (level1_channel),
        .section_tile       (level1_tile),
        .section_strip      (level1_strip),
        .output_block_grant (output_block_grant),
        .output_block_issue (output_block_issue),
        .beat_valid         (beat_valid),
        .beat_data          (beat_data),
        .beat_frame         (beat_frame),
        .beat_row_pair      (beat_row_pair),
        .beat_column        (beat_column),
        .clk_mem            (clk_mem),
        .mem_reset_n        (mem_reset_n),
        .core_reset_seen    (core_reset_seen_mem),
        .m_axis_tdata       (m_axis_tdata),
        .m_axis_tvalid      (m_axis_tvalid),
        .m_axis_tready      (m_axis_tready),
        .m_axis_tlast       (m_axis_tlast),
        .m_axis_tuser       (m_axis_tuser),
        .m_axis_tdest       (m_axis_tdest)
    );

endmodule
