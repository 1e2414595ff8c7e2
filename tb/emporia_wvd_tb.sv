// ===========================================================================
// emporia_wvd_tb.sv: self-checking testbench of the decoder
// ===========================================================================

`timescale 1ns/1ps

module emporia_wvd_tb;

  import emporia_wvd_tb_pkg::*;

  localparam int INPUT_DEPTH  = 8192;
  localparam int OUTPUT_DEPTH = 32768;

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  real  core_period_ns = 12.345;
  real  core_high_ns;
  real  core_low_ns;

  logic clk_core   = 1'b0;
  logic clk_mem    = 1'b0;
  logic pclk       = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_mem_n  = 1'b1;
  logic presetn    = 1'b1;
  bit   powered_up = 1'b0;

  // At the nominal periods these phases keep every edge of one clock apart
  // from the edges of the other two.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns  = core_period_ns - core_high_ns;
    #1.111;
    forever begin
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    #3.0;
    forever #5.0 clk_mem = ~clk_mem;
  end

  initial begin
    #7.7;
    forever #12.5 pclk = ~pclk;
  end

  longint core_cycles = 0;

  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  // =========================================================================
  // Design
  // =========================================================================

  logic [63:0] s_axis_tdata  = '0;
  logic [7:0]  s_axis_tkeep  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tdest;
  logic        apb_psel      = 1'b0;
  logic        apb_penable   = 1'b0;
  logic        apb_pwrite    = 1'b0;
  logic [11:0] apb_paddr     = '0;
  logic [31:0] apb_pwdata    = '0;
  logic [3:0]  apb_pstrb     = '0;
  logic [2:0]  apb_pprot     = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [7:0]  scan_out;

  emporia_wvd dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_mem       (clk_mem),
    .rst_mem_n     (rst_mem_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tdest  (m_axis_tdest),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Case files
  // =========================================================================

  string       case_name;
  logic [72:0] input_beats    [INPUT_DEPTH];
  logic [66:0] expected_beats [OUTPUT_DEPTH];

  int case_bayer;
  int case_interlaced;
  int case_tiles;
  int case_rows;
  int case_input_beats;
  int case_input_packets;
  int case_output_beats;
  int case_pairs;
  int case_sections;
  int case_header_errors;
  int case_decode_errors;
  int case_error_count;
  int case_descriptors;
  int case_lasts;

  task automatic load_case(string name);
    int    file;
    string line;
    string key;
    int    value;

    case_name          = name;
    case_input_beats   = -1;
    case_output_beats  = -1;
    case_pairs         = -1;
    case_sections      = -1;
    case_error_count   = -1;
    case_input_packets = -1;
    case_header_errors = 0;
    case_decode_errors = 0;

    file = $fopen({"tests/cases/", name, ".cfg"}, "r");
    if (file == 0) begin
      fail({"cannot open tests/cases/", name, ".cfg"});
      finish_bench();
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%s %d", key, value) != 2)
        continue;
      case (key)
        "bayer":         case_bayer         = value;
        "interlaced":    case_interlaced    = value;
        "tiles":         case_tiles         = value;
        "rows":          case_rows          = value;
        "input_beats":   case_input_beats   = value;
        "input_packets": case_input_packets = value;
        "output_beats":  case_output_beats  = value;
        "pairs_done":    case_pairs         = value;
        "sections":      case_sections      = value;
        "header_errors": case_header_errors = value;
        "decode_errors": case_decode_errors = value;
        "error_count":   case_error_count   = value;
        default: ;
      endcase
    end
    $fclose(file);

    if (case_input_beats < 1 || case_input_beats > INPUT_DEPTH ||
        case_output_beats < 0 || case_output_beats > OUTPUT_DEPTH ||
        case_pairs < 0 || case_sections < 0 || case_error_count < 0 || case_input_packets < 0) begin
      fail({"incomplete or oversized case description ", name});
      finish_bench();
    end

    $readmemh({"tests/cases/", name, ".in.hex"}, input_beats, 0, case_input_beats - 1);
    if (case_output_beats > 0)
      $readmemh({"tests/cases/", name, ".out.hex"}, expected_beats, 0, case_output_beats - 1);

    case_descriptors = 0;
    case_lasts       = 0;
    for (int i = 0; i < case_output_beats; i++) begin
      case_descriptors += int'(expected_beats[i][64]);
      case_lasts       += int'(expected_beats[i][66]);
    end

    $display("case %s: %0d input beats, %0d output beats, %0d sections, %0d pairs",
             name, case_input_beats, case_output_beats, case_sections, case_pairs);
  endtask

  function automatic logic [31:0] case_format();
    return {30'h0, case_interlaced[0], case_bayer[0]};
  endfunction

  function automatic logic [31:0] case_geometry();
    return {4'h0, case_rows[11:0], 12'h0, case_tiles[3:0]};
  endfunction

  function automatic logic [31:0] case_irq_status();
    return PAIR_DONE | (case_header_errors != 0 ? HEADER_ERROR : 0)
                     | (case_decode_errors != 0 ? DECODE_ERROR : 0);
  endfunction

  // =========================================================================
  // Input stream source
  // =========================================================================

  int source_next        = 0;
  int source_end         = 0;
  int source_accepted    = 0;
  bit source_active      = 1'b0;
  int source_gap_percent = 0;

  // An unaccepted beat is held, except when the sequence restarts the stream.
  always @(posedge clk_mem) begin
    bit holding;

    holding = s_axis_tvalid && !s_axis_tready;
    if (s_axis_tvalid && s_axis_tready) begin
      source_next++;
      source_accepted++;
    end

    if (source_active && source_next < source_end &&
        (holding || random_below(100) >= source_gap_percent)) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tlast, s_axis_tkeep, s_axis_tdata} <= input_beats[source_next % case_input_beats];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= 64'(random_below(32'hFFFF_FFFF));
    end
  end

  task automatic source_start(int repeats);
    @(negedge clk_mem);
    source_next     = 0;
    source_end      = case_input_beats * repeats;
    source_accepted = 0;
    source_active   = 1'b1;
  endtask

  // =========================================================================
  // Output stream sink and scoreboard
  // =========================================================================

  int     sink_ready_percent = 100;
  bit     sink_stall         = 1'b0;
  int     sink_stop_at       = -1;
  int     sink_pause_percent = 0;
  int     sink_pause_left    = 0;
  int     sink_pause_beat    = -1;

  int     expected_length    = 0;
  int     received           = 0;
  int     descriptors_seen   = 0;
  int     lasts_seen         = 0;
  int     section_beat       = 0;
  int     sections_seen      = 0;
  longint section_first_cycle [$];

  bit     output_waiting     = 1'b0;
  logic [66:0] output_held   = '0;
  int     core_reset_age     = 1000;
  int     memory_reset_age   = 1000;

  function automatic logic [66:0] output_beat();
    return {m_axis_tlast, m_axis_tdest, m_axis_tuser, m_axis_tdata};
  endfunction

  // Checks of the descriptor fields against the configuration
  function automatic void check_descriptor(logic [66:0] beat);
    logic [63:0] data;
    int          frame;
    int          channel;
    int          tile;
    int          row;
    int          step;
    int          channel_row;

    data    = beat[63:0];
    frame   = int'(beat[65]);
    channel = int'(data[20]);
    tile    = int'(data[18:16]);
    row     = int'(data[15:0]);

    if (data[21] !== beat[65] || data[22] !== case_bayer[0] || data[23] !== case_interlaced[0])
      fail($sformatf("descriptor 0x%016h: frame or format bits wrong", data));
    if (data[63:52] !== '0 || data[31:24] !== '0 || data[19] !== 1'b0)
      fail($sformatf("descriptor 0x%016h: reserved bits set", data));
    if (tile >= case_tiles || int'(data[47:32]) != 240 * tile)
      fail($sformatf("descriptor 0x%016h: tile or first column wrong", data));

    case ({case_bayer[0], case_interlaced[0]})
      2'b00: begin
        step        = 1;
        channel_row = row;
      end
      2'b01: begin
        step        = 2;
        channel_row = (row - frame) / 2;
      end
      2'b10: begin
        step        = 2;
        channel_row = (row - channel) / 2;
      end
      default: begin
        step        = 4;
        channel_row = ((row - frame) / 2 - channel) / 2;
      end
    endcase
    if (int'(data[51:48]) != step)
      fail($sformatf("descriptor 0x%016h: row step %0d, expected %0d", data, data[51:48], step));
    if (channel_row >= case_rows || channel_row % 2 != 0)
      fail($sformatf("descriptor 0x%016h: channel row %0d outside the %0d rows of the picture",
                     data, channel_row, case_rows));
  endfunction

  function automatic void take_beat(logic [66:0] beat);
    logic [66:0] expected;

    if (beat[64]) begin
      descriptors_seen++;
      check_descriptor(beat);
    end else begin
      for (int k = 0; k < 4; k++)
        if (beat[16 * k + 12 +: 4] !== 4'h0)
          fail($sformatf("beat %0d: sample %0d above 12 bits in 0x%016h", received, k, beat[63:0]));
    end

    if (received >= expected_length) begin
      fail($sformatf("case %s: beat %0d (0x%017h) after the last expected beat",
                     case_name, received, beat));
    end else begin
      expected = expected_beats[received % case_output_beats];
      if (beat !== expected)
        fail($sformatf("case %s: beat %0d is last/dest/user/data 0x%017h, expected 0x%017h",
                       case_name, received, beat, expected));
    end

    if (section_beat == 0)
      section_first_cycle.push_back(core_cycles);
    section_beat++;
    if (beat[66]) begin
      lasts_seen++;
      sections_seen++;
      section_beat = 0;
    end
    received++;

    if (received == sink_stop_at)
      sink_stall = 1'b1;
    if (section_beat == sink_pause_beat && random_below(100) < sink_pause_percent)
      sink_pause_left = 200 + random_below(2800);
  endfunction

  always @(posedge clk_mem) begin
    // Output beat taken
    if (m_axis_tvalid && m_axis_tready)
      take_beat(output_beat());

    // Stream rules at the ports, once the power-on reset has acted
    if (powered_up && !rst_mem_n) begin
      if (m_axis_tvalid)
        fail("m_axis_tvalid is high while rst_mem_n is asserted");
      if (s_axis_tready)
        fail("s_axis_tready is high while rst_mem_n is asserted");
    end

    // s_axis_tready is low from the third edge after rst_core_n falls, for at
    // least eight edges even after a short pulse, since the crossing stretches it
    if (core_reset_age < 1000)
      core_reset_age++;
    if (powered_up && core_reset_age >= 3 && (core_reset_age <= 10 || !rst_core_n) &&
        s_axis_tready)
      fail($sformatf("s_axis_tready is high %0d clk_mem edges after rst_core_n fell",
                     core_reset_age));

    // A beat on the port is held until taken, unless rst_mem_n cleared it
    if (memory_reset_age < 1000)
      memory_reset_age++;
    if (output_waiting && rst_mem_n && memory_reset_age > 1) begin
      if (!m_axis_tvalid)
        fail($sformatf("m_axis_tvalid fell before beat %0d was taken", received));
      else if (output_beat() !== output_held)
        fail($sformatf("m_axis beat %0d changed from 0x%017h to 0x%017h before it was taken",
                       received, output_held, output_beat()));
    end
    output_waiting   = m_axis_tvalid && !m_axis_tready && rst_mem_n;
    output_held      = output_beat();

    // Ready for the next cycle
    if (sink_pause_left > 0)
      sink_pause_left--;
    m_axis_tready <= !sink_stall && sink_pause_left == 0 &&
                     (sink_ready_percent >= 100 || random_below(100) < sink_ready_percent);
  end

  // A pulse can fall and rise between two clk_mem edges
  always @(negedge rst_core_n)
    core_reset_age = 0;

  always @(negedge rst_mem_n)
    memory_reset_age = 0;

  task automatic scoreboard_start(int repeats);
    @(negedge clk_mem);
    expected_length  = case_output_beats * repeats;
    received         = 0;
    descriptors_seen = 0;
    lasts_seen       = 0;
    section_beat     = 0;
    sections_seen    = 0;
    section_first_cycle.delete();
  endtask

  // =========================================================================
  // APB master
  // =========================================================================

  // apb_pready is low during presetn and may stay low up to the second pclk
  // edge after presetn rises. Every later edge must see it high.
  localparam int READY_EDGES = 3;
  localparam int RESET_WAITS = 3;
  localparam int WAIT_LIMIT  = 16;

  int apb_reset_edges = 0;

  always @(posedge pclk) begin
    if (!presetn)
      apb_reset_edges = 0;
    else
      apb_reset_edges++;

    if (powered_up && !presetn && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b during presetn, expected 0", apb_pready));
    if (powered_up && presetn && apb_reset_edges >= READY_EDGES && apb_pready !== 1'b1)
      fail($sformatf("apb_pready is %b at pclk edge %0d after presetn rose, expected 1",
                     apb_pready, apb_reset_edges));
  end

  // One process drives every transfer, so that each call site stays small.
  // It drives at the falling edge and samples at the completing rising edge.
  bit          apb_busy        = 1'b0;
  bit          apb_release     = 1'b0;
  bit          apb_write_cycle = 1'b0;
  logic [11:0] apb_address     = '0;
  logic [31:0] apb_data        = '0;
  logic [3:0]  apb_strobe      = '0;
  logic [31:0] apb_read_data   = '0;
  bit          apb_error       = 1'b0;
  int          apb_waits       = 0;
  int          seed            = 1;

  initial forever begin
    int allowed;

    @(negedge pclk);
    if (apb_busy) begin
      if (apb_release)
        presetn = 1'b1;
      apb_release = 1'b0;
      if (!presetn)
        fail($sformatf("APB transfer at 0x%03h started during presetn", apb_address));
      allowed = apb_reset_edges < READY_EDGES ? RESET_WAITS : 0;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = apb_write_cycle;
      apb_paddr   = apb_address;
      apb_pwdata  = apb_write_cycle ? apb_data : random_below(32'hFFFF_FFFF);
      apb_pstrb   = apb_write_cycle ? apb_strobe : 4'h0;
      apb_pprot   = 3'(random_below(8));
      @(negedge pclk);
      apb_penable = 1'b1;

      apb_waits = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && apb_waits < WAIT_LIMIT) begin
        apb_waits++;
        @(posedge pclk);
      end
      if (apb_pready !== 1'b1)
        fail($sformatf("APB transfer at 0x%03h not completed after %0d wait states",
                       apb_address, apb_waits));
      else if (apb_waits > allowed)
        fail($sformatf("APB transfer at 0x%03h took %0d wait states, %0d allowed", apb_address,
                       apb_waits, allowed));
      apb_read_data = apb_prdata;
      apb_error     = apb_pslverr;

      @(negedge pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      apb_busy    = 1'b0;
    end
  end

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data,
                              logic [3:0] strobe);
    apb_write_cycle = write;
    apb_address     = address;
    apb_data        = data;
    apb_strobe      = strobe;
    apb_busy        = 1'b1;
    wait (!apb_busy);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    apb_transfer(1'b1, address, data, strobe);
    if (apb_error)
      fail($sformatf("write of 0x%08h to 0x%03h gave PSLVERR", data, address));
  endtask

  task automatic apb_write_refused(logic [11:0] address, logic [31:0] data,
                                   logic [3:0] strobe = 4'hF);
    apb_transfer(1'b1, address, data, strobe);
    if (!apb_error)
      fail($sformatf("write of 0x%08h to 0x%03h gave no PSLVERR", data, address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0, 4'h0);
    data = apb_read_data;
    if (apb_error)
      fail($sformatf("read of 0x%03h gave PSLVERR", address));
  endtask

  task automatic apb_read_refused(logic [11:0] address);
    apb_transfer(1'b0, address, 32'h0, 4'h0);
    if (!apb_error)
      fail($sformatf("read of unmapped 0x%03h gave no PSLVERR", address));
    if (apb_read_data !== 32'h0)
      fail($sformatf("read of unmapped 0x%03h returned 0x%08h", address, apb_read_data));
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected, string what);
    apb_transfer(1'b0, address, 32'h0, 4'h0);
    if (apb_error || apb_read_data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h (PSLVERR %0b), expected 0x%08h",
                     what, address, apb_read_data, apb_error, expected));
  endtask

  task automatic check_irq(bit expected, string what);
    repeat (3) @(posedge pclk);
    if (irq !== expected)
      fail($sformatf("%s: irq is %0b, expected %0b", what, irq, expected));
  endtask

  task automatic report_state();
    logic [31:0] values [6];
    logic [11:0] addresses [6] = '{STATUS, IRQ_STATUS, PAIR_COUNT, SECTION_COUNT, ERROR_COUNT,
                                   INPUT_PACKETS};

    foreach (addresses[i]) begin
      apb_transfer(1'b0, addresses[i], 32'h0, 4'h0);
      values[i] = apb_read_data;
    end
    $display("state: %0d of %0d input beats taken, %0d of %0d output beats, section beat %0d",
             source_accepted, source_end, received, expected_length, section_beat);
    $display("state: STATUS 0x%0h IRQ_STATUS 0x%0h PAIR_COUNT %0d SECTION_COUNT %0d ERROR_COUNT %0d INPUT_PACKETS %0d",
             values[0], values[1], values[2], values[3], values[4], values[5]);
  endtask

  // Polls every microsecond. A time-out ends the run, since the sequence
  // that follows would only report its consequences.
  task automatic apb_wait(logic [11:0] address, logic [31:0] mask, logic [31:0] value,
                          int timeout_us, string what);
    for (int poll = 0; poll <= timeout_us; poll++) begin
      apb_transfer(1'b0, address, 32'h0, 4'h0);
      if ((apb_read_data & mask) == value)
        return;
      #1000;
    end
    fail($sformatf("case %s: timed out after %0d us waiting for %s (0x%03h reads 0x%08h)",
                   case_name, timeout_us, what, address, apb_read_data));
    report_state();
    finish_bench();
  endtask

  // =========================================================================
  // Case sequence
  // =========================================================================

  logic [31:0] base_pairs;
  logic [31:0] base_sections;
  logic [31:0] base_errors;
  logic [31:0] base_packets;
  logic [31:0] irq_mask          = 32'hF;
  int          section_budget_us = 30;

  task automatic read_counters();
    apb_read(PAIR_COUNT,    base_pairs);
    apb_read(SECTION_COUNT, base_sections);
    apb_read(ERROR_COUNT,   base_errors);
    apb_read(INPUT_PACKETS, base_packets);
  endtask

  task automatic check_counter(logic [11:0] address, logic [31:0] base, int increase,
                               string what);
    logic [31:0] data;
    logic [31:0] expected;

    expected = 32'(16'(base + 32'(increase)));
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("case %s: %s reads %0d, expected %0d", case_name, what, data, expected));
  endtask

  task automatic wait_output(int count, int timeout_us);
    for (int waited = 0; received < count; waited++) begin
      if (waited > timeout_us) begin
        fail($sformatf("case %s: timed out with %0d of %0d beats received",
                       case_name, received, count));
        report_state();
        finish_bench();
      end
      #1000;
    end
  endtask

  task automatic configure_case();
    apb_write(FORMAT, case_format());
    apb_write(GEOMETRY, case_geometry());
    apb_check(FORMAT, case_format(), "FORMAT written");
    apb_check(GEOMETRY, case_geometry(), "GEOMETRY written");
    apb_write(IRQ_ENABLE, irq_mask);
    apb_write(IRQ_STATUS, 32'hF);
    apb_check(IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
    read_counters();
  endtask

  // ENABLE is cleared once the last pair of the case is under way, so that
  // no further pair starts when it ends.
  task automatic enable_pairs(int pairs, int timeout_us);
    apb_write(CONTROL, 32'h1);
    apb_wait(STATUS, 32'h1, 32'h1, 20, "BUSY after ENABLE");
    if (pairs > 1)
      apb_wait(PAIR_COUNT, 32'hFFFF, 32'(16'(base_pairs + 32'(pairs - 1))), timeout_us,
               "the last pair to start");
    apb_write(CONTROL, 32'h0);
  endtask

  task automatic wait_pairs_done(int pairs, int timeout_us);
    apb_wait(PAIR_COUNT, 32'hFFFF, 32'(16'(base_pairs + 32'(pairs))), timeout_us,
             "the last pair to end");
    apb_wait(STATUS, 32'h1, 32'h0, 20, "BUSY to fall");
    wait_output(expected_length, timeout_us);
    #3000;
  endtask

  task automatic check_case_end(int repeats, logic [31:0] extra_status);
    logic [31:0] status;

    if (received != expected_length)
      fail($sformatf("case %s: %0d beats received, expected %0d", case_name, received,
                     expected_length));
    if (descriptors_seen != case_descriptors * repeats)
      fail($sformatf("case %s: %0d descriptors, expected %0d", case_name, descriptors_seen,
                     case_descriptors * repeats));
    if (lasts_seen != case_lasts * repeats)
      fail($sformatf("case %s: %0d beats with tlast, expected %0d", case_name, lasts_seen,
                     case_lasts * repeats));
    if (source_accepted != case_input_beats * repeats)
      fail($sformatf("case %s: %0d input beats accepted, expected %0d", case_name,
                     source_accepted, case_input_beats * repeats));

    check_counter(PAIR_COUNT,    base_pairs,    case_pairs * repeats,         "PAIR_COUNT");
    check_counter(SECTION_COUNT, base_sections, case_sections * repeats,      "SECTION_COUNT");
    check_counter(ERROR_COUNT,   base_errors,   case_error_count * repeats,   "ERROR_COUNT");
    check_counter(INPUT_PACKETS, base_packets,  case_input_packets * repeats, "INPUT_PACKETS");
    apb_check(STATUS, 32'h0, "STATUS at the end of the case");

    apb_read(IRQ_STATUS, status);
    if (status !== (case_irq_status() | extra_status))
      fail($sformatf("case %s: IRQ_STATUS reads 0x%0h, expected 0x%0h", case_name, status,
                     case_irq_status() | extra_status));
    check_irq(|(status & irq_mask), "irq at the end of the case");
    $display("case %s: %0d beats checked", case_name, received);
  endtask

  task automatic run_case(string name, int repeats = 1);
    int timeout_us;

    load_case(name);
    timeout_us = (case_sections * repeats + 8) * section_budget_us;
    configure_case();
    scoreboard_start(repeats);
    source_start(repeats);
    enable_pairs(case_pairs * repeats, timeout_us);
    wait_pairs_done(case_pairs * repeats, timeout_us);
    check_case_end(repeats, 32'h0);
    source_active = 1'b0;
  endtask

  task automatic run_cases(string names [$]);
    foreach (names[i])
      run_case(names[i]);
  endtask

  // Stalls the output inside a TH section and lets the core come to rest.
  task automatic stall_output(int beat);
    sink_stop_at = beat;
    wait_output(beat, 400);
    #6000;
    if (!m_axis_tvalid)
      fail("no beat is presented while the output is stalled");
  endtask

  task automatic release_output();
    sink_stall   = 1'b0;
    sink_stop_at = -1;
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  // The span starts after the first TH sections, which fill the pipeline.
  task automatic test_workload();
    int     first;
    int     span;
    longint cycles;
    int     figure;

    first = 2;
    span  = 12;
    run_case("workload");
    if (section_first_cycle.size() < first + span + 1) begin
      fail($sformatf("only %0d TH sections seen for the rate figure", sections_seen));
      return;
    end
    cycles = section_first_cycle[first + span] - section_first_cycle[first];
    figure = int'((cycles + 64'(2 * span - 1)) / 64'(2 * span));
    $display("FIGURE section_cycles %0d", figure);
    if (figure > 1018)
      fail($sformatf("section_cycles %0d is above the limit of 1018", figure));
  endtask

  // rst_core_n or rst_mem_n alone during a stalled TH section. The pair
  // aborts, and the stream restarts from its first beat, which is offered from
  // the first cycle after the reset ends.
  task automatic test_stream_reset(bit memory_reset);
    int          reset_beat;
    int          leftover;
    logic [31:0] sections_before;
    logic [31:0] data;

    load_case("reset_stream");
    irq_mask = ABORT;
    configure_case();
    scoreboard_start(1);
    source_start(1);
    apb_write(CONTROL, 32'h1);
    apb_wait(STATUS, 32'h1, 32'h1, 20, "BUSY after ENABLE");
    stall_output(2 * 968 + 517);
    apb_read(SECTION_COUNT, sections_before);
    apb_check(IRQ_STATUS, 32'h0, "IRQ_STATUS before the reset");

    // Input paused over the first edges, when rst_core_n may still let a beat in
    @(negedge clk_mem);
    source_active = 1'b0;
    repeat (2) @(negedge clk_mem);
    reset_beat = received;
    #1.7;
    if (memory_reset)
      rst_mem_n = 1'b0;
    else
      rst_core_n = 1'b0;
    repeat (3) @(negedge clk_mem);
    source_next   = 0;
    source_active = 1'b1;

    // Release, with the output resumed inside a core reset
    if (memory_reset) begin
      repeat (40) @(negedge clk_mem);
      rst_mem_n = 1'b1;
    end else begin
      repeat (10) @(negedge clk_mem);
      sink_stall = 1'b0;
      repeat (40) @(negedge clk_core);
      rst_core_n = 1'b1;
    end
    source_accepted = 0;
    release_output();
    #4000;
    check_irq(1'b1, "irq from ABORT");

    // Beats of the aborted pair
    leftover = received - reset_beat;
    $display("reset at output beat %0d, %0d beats after it", reset_beat, leftover);
    if (memory_reset && leftover != 0)
      fail($sformatf("%0d beats of the aborted pair left after rst_mem_n", leftover));
    if (!memory_reset && leftover > 4)
      fail($sformatf("%0d beats of the aborted pair left after rst_core_n, at most 4 expected",
                     leftover));

    // Next pair decodes exactly
    scoreboard_start(1);
    apb_read(STATUS, data);
    if (data[0] !== 1'b1)
      fail("BUSY is low after the reset although ENABLE is set");
    wait_output(1, 400);
    apb_write(CONTROL, 32'h0);
    wait_pairs_done(1, 400);
    base_sections = sections_before;
    check_case_end(1, ABORT);

    // Same reset with no pair in progress
    apb_write(IRQ_STATUS, 32'hF);
    #1.3;
    if (memory_reset)
      rst_mem_n = 1'b0;
    else
      rst_core_n = 1'b0;
    #500;
    rst_mem_n  = 1'b1;
    rst_core_n = 1'b1;
    #5000;
    apb_check(IRQ_STATUS, 32'h0, "IRQ_STATUS after a reset with no pair in progress");
    apb_check(STATUS, 32'h0, "STATUS after a reset with no pair in progress");
  endtask

  // rst_core_n or rst_mem_n at a random point of a running pair, while the
  // decoders fill and the output flows. The pulse is shorter than a clock
  // cycle, a few cycles or long, and falls at a random phase of the clocks.
  // Every reset aborts the pair, and the restarted stream decodes exactly.
  task automatic test_reset_phases();
    localparam int ROUNDS = 6;

    bit          memory_reset;
    string       reset_name;
    int          delay_ns;
    real         length_ns;
    real         phase_ns;
    int          reset_beat;
    int          leftover;
    logic [31:0] pairs_before;
    logic [31:0] data;

    load_case("yuv_single_strip");
    irq_mask = ABORT;
    configure_case();

    for (int round = 0; round < ROUNDS; round++) begin
      // Quarter-nanosecond phases keep every reset edge off the clock edges
      memory_reset = round[0];
      reset_name   = memory_reset ? "rst_mem_n" : "rst_core_n";
      delay_ns     = 300 + random_below(40000);
      phase_ns     = 0.25 + 0.5 * random_below(20);
      case (random_below(3))
        0:       length_ns = 0.5 * (2 + random_below(14));
        1:       length_ns = 0.5 * (20 + random_below(100));
        default: length_ns = 0.5 * (200 + random_below(1000));
      endcase

      // Pair under way
      apb_write(IRQ_STATUS, 32'hF);
      apb_read(PAIR_COUNT, pairs_before);
      scoreboard_start(1);
      source_start(1);
      apb_write(CONTROL, 32'h1);
      #(delay_ns);
      @(negedge clk_mem);
      #(phase_ns);
      reset_beat = received;
      if (memory_reset)
        rst_mem_n = 1'b0;
      else
        rst_core_n = 1'b0;
      $display("round %0d: %s at output beat %0d, %0d ns into the pair, %0.1f ns long", round,
               reset_name, reset_beat, delay_ns, length_ns);
      fork
        begin
          #(length_ns);
          rst_mem_n  = 1'b1;
          rst_core_n = 1'b1;
        end
      join_none

      // Stream offered again from its first beat once s_axis_tready is low
      repeat (3) @(negedge clk_mem);
      source_next     = 0;
      source_accepted = 0;
      source_active   = 1'b1;
      wait (rst_mem_n && rst_core_n);
      #4000;
      check_irq(1'b1, "irq from ABORT");

      // Beats of the aborted pair
      leftover = received - reset_beat;
      if (reset_beat >= expected_length)
        fail($sformatf("round %0d: the pair had ended before the reset", round));
      if (memory_reset && leftover != 0)
        fail($sformatf("round %0d: %0d beats of the aborted pair left after rst_mem_n", round,
                       leftover));
      if (!memory_reset && leftover > 4)
        fail($sformatf("round %0d: %0d beats of the aborted pair left after rst_core_n, %s",
                       round, leftover, "at most 4 expected"));
      check_counter(PAIR_COUNT, pairs_before, 0, "PAIR_COUNT after an aborted pair");

      // Next pair decodes exactly
      read_counters();
      scoreboard_start(1);
      apb_read(STATUS, data);
      if (data[0] !== 1'b1)
        fail("BUSY is low after the reset although ENABLE is set");
      wait_output(1, 400);
      apb_write(CONTROL, 32'h0);
      wait_pairs_done(1, 400);
      check_case_end(1, ABORT);
      source_active = 1'b0;
    end
  endtask

  // presetn alone during a stalled TH section. The pair finishes on its copied
  // configuration while the registers return to their reset values.
  task automatic test_apb_reset();
    logic [31:0] sections_before;

    load_case("bayer_progressive_rows");
    irq_mask = PAIR_DONE;
    configure_case();
    scoreboard_start(1);
    source_start(1);
    apb_write(CONTROL, 32'h1);
    apb_wait(STATUS, 32'h1, 32'h1, 20, "BUSY after ENABLE");
    stall_output(2 * 968 + 301);
    apb_read(SECTION_COUNT, sections_before);
    if (source_next >= case_input_beats - 9)
      fail("the stream was used up before presetn, so the reset is not in mid-pair");

    // Reset, with apb_pready low at every edge
    @(negedge pclk);
    #3.3;
    presetn = 1'b0;
    for (int edge_count = 0; edge_count < 10; edge_count++) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b at pclk edge %0d of presetn", apb_pready,
                       edge_count + 1));
    end

    // First access in the first cycle after the reset
    @(negedge pclk);
    apb_release = 1'b1;
    apb_write(IRQ_ENABLE, PAIR_DONE | ABORT);
    if (apb_waits == 0)
      fail("IRQ_ENABLE write in the first cycle after presetn took no wait state");
    apb_check(IRQ_ENABLE,    PAIR_DONE | ABORT, "IRQ_ENABLE written in the first cycle");
    apb_check(ID,            ID_VALUE,          "ID after presetn");
    apb_check(CONTROL,       32'h0,             "CONTROL after presetn");
    apb_check(FORMAT,        32'h0,             "FORMAT after presetn");
    apb_check(GEOMETRY,      GEOMETRY_RESET,    "GEOMETRY after presetn");
    apb_check(IRQ_STATUS,    32'h0,             "IRQ_STATUS after presetn");
    apb_check(PAIR_COUNT,    32'h0,             "PAIR_COUNT after presetn");
    apb_check(SECTION_COUNT, 32'h0,             "SECTION_COUNT after presetn");
    apb_check(ERROR_COUNT,   32'h0,             "ERROR_COUNT after presetn");
    apb_check(INPUT_PACKETS, 32'h0,             "INPUT_PACKETS after presetn");
    apb_check(STATUS,        32'h1,             "BUSY with the pair running");
    apb_write_refused(FORMAT, 32'h0);
    check_irq(1'b0, "irq after presetn");

    // Pair finishes as copied at its start
    release_output();
    irq_mask      = PAIR_DONE | ABORT;
    base_pairs    = 0;
    base_sections = 32'(-int'(sections_before));
    base_errors   = 0;
    base_packets  = 0;
    wait_pairs_done(1, 400);
    check_case_end(1, 32'h0);
    apb_check(CONTROL, 32'h0, "CONTROL after the pair");

    // No new pair starts, so the input stops once the FIFO is full
    source_start(1);
    #20000;
    if (source_accepted > 9)
      fail($sformatf("%0d input beats accepted with no pair in progress, at most 9 expected",
                     source_accepted));
    if (received != expected_length)
      fail("output appeared with no pair in progress");
    apb_check(STATUS, 32'h0, "BUSY with ENABLE cleared by presetn");
    source_active = 1'b0;
  endtask

  task automatic test_registers();
    logic [11:0] unmapped  [6] = '{12'h02C, 12'h030, 12'h0FC, 12'h400, 12'hFFC, 12'h006};
    logic [11:0] read_only [6] = '{ID, STATUS, PAIR_COUNT, SECTION_COUNT, ERROR_COUNT,
                                   INPUT_PACKETS};

    // Reset values
    apb_check(ID,            ID_VALUE,       "ID");
    apb_check(CONTROL,       32'h0,          "CONTROL reset value");
    apb_check(FORMAT,        32'h0,          "FORMAT reset value");
    apb_check(GEOMETRY,      GEOMETRY_RESET, "GEOMETRY reset value");
    apb_check(STATUS,        32'h0,          "STATUS reset value");
    apb_check(IRQ_STATUS,    32'h0,          "IRQ_STATUS reset value");
    apb_check(IRQ_ENABLE,    32'h0,          "IRQ_ENABLE reset value");
    apb_check(PAIR_COUNT,    32'h0,          "PAIR_COUNT reset value");
    apb_check(SECTION_COUNT, 32'h0,          "SECTION_COUNT reset value");
    apb_check(ERROR_COUNT,   32'h0,          "ERROR_COUNT reset value");
    apb_check(INPUT_PACKETS, 32'h0,          "INPUT_PACKETS reset value");
    if (irq !== 1'b0)
      fail("irq is high after reset");

    // Unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      apb_read_refused(unmapped[i]);
      apb_write_refused(unmapped[i], 32'hFFFF_FFFE);
    end
    foreach (read_only[i])
      apb_write_refused(read_only[i], 32'h0000_0001);
    apb_check(ID,         ID_VALUE,       "ID after refused writes");
    apb_check(STATUS,     32'h0,          "STATUS after refused writes");
    apb_check(PAIR_COUNT, 32'h0,          "PAIR_COUNT after refused writes");
    apb_check(CONTROL,    32'h0,          "CONTROL after unmapped writes");
    apb_check(GEOMETRY,   GEOMETRY_RESET, "GEOMETRY after unmapped writes");

    // Field rules
    apb_write_refused(GEOMETRY, 32'h0438_0000);
    apb_write_refused(GEOMETRY, 32'h0438_0009);
    apb_write_refused(GEOMETRY, 32'h0438_000F);
    apb_write_refused(GEOMETRY, 32'h0437_0008);
    apb_write_refused(GEOMETRY, 32'h0000_0008);
    apb_check(GEOMETRY, GEOMETRY_RESET, "GEOMETRY after refused writes");
    apb_write(GEOMETRY, 32'h0028_0003);
    apb_check(GEOMETRY, 32'h0028_0003, "GEOMETRY written");

    // Byte strobes
    apb_write(GEOMETRY, 32'hFFFF_FF05, 4'b0001);
    apb_check(GEOMETRY, 32'h0028_0005, "GEOMETRY byte 0 written");
    apb_write(GEOMETRY, 32'h0030_0000, 4'b0100);
    apb_check(GEOMETRY, 32'h0030_0005, "GEOMETRY byte 2 written");
    apb_write(GEOMETRY, 32'h0100_0000, 4'b1000);
    apb_check(GEOMETRY, 32'h0130_0005, "GEOMETRY byte 3 written");
    apb_write_refused(GEOMETRY, 32'h0000_0000, 4'b0001);
    apb_write_refused(GEOMETRY, 32'h0031_0000, 4'b0100);
    apb_check(GEOMETRY, 32'h0130_0005, "GEOMETRY after refused byte writes");
    apb_write(FORMAT, 32'h0000_0003, 4'b0010);
    apb_check(FORMAT, 32'h0, "FORMAT with byte 0 not strobed");
    apb_write(FORMAT, 32'h0000_0003, 4'b0001);
    apb_check(FORMAT, 32'h3, "FORMAT byte 0 written");
    apb_write(IRQ_ENABLE, 32'h0000_000F, 4'b0000);
    apb_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE with no strobe");
    apb_write(IRQ_ENABLE, 32'h0000_0005);
    apb_check(IRQ_ENABLE, 32'h5, "IRQ_ENABLE written");

    // Configuration locked while ENABLE or BUSY is set
    load_case("yuv_single_strip");
    irq_mask = PAIR_DONE;
    configure_case();
    apb_write(CONTROL, 32'h1);
    apb_wait(STATUS, 32'h1, 32'h1, 20, "BUSY after ENABLE");
    apb_write_refused(FORMAT, 32'h1);
    apb_write_refused(GEOMETRY, 32'h0010_0001);
    apb_write(CONTROL, 32'h0);
    #3000;
    apb_check(STATUS, 32'h1, "BUSY with a pair waiting for its stream");
    apb_write_refused(FORMAT, 32'h1);
    apb_write_refused(GEOMETRY, 32'h0010_0001);
    apb_check(FORMAT, case_format(), "FORMAT after refused writes");
    apb_check(GEOMETRY, case_geometry(), "GEOMETRY after refused writes");

    // ENABLE written during a pair opens the next pair after it
    scoreboard_start(2);
    source_start(2);
    wait_output(200, 200);
    apb_write(CONTROL, 32'h1);
    apb_wait(PAIR_COUNT, 32'hFFFF, 32'(16'(base_pairs + 1)), 200, "the first pair");
    apb_write(CONTROL, 32'h0);
    wait_pairs_done(2, 200);
    check_case_end(2, 32'h0);
    source_active = 1'b0;
    apb_write(FORMAT, 32'h0);
    apb_check(FORMAT, 32'h0, "FORMAT written after the pair");

    // Interrupt masking and W1C
    apb_write(IRQ_ENABLE, 32'hE);
    check_irq(1'b0, "irq with PAIR_DONE masked");
    apb_write(IRQ_ENABLE, 32'h1);
    check_irq(1'b1, "irq with PAIR_DONE enabled");
    #5000;
    check_irq(1'b1, "irq level held");
    apb_write(IRQ_STATUS, 32'hE);
    apb_check(IRQ_STATUS, PAIR_DONE, "IRQ_STATUS after a W1C of other bits");
    apb_write(IRQ_STATUS, 32'h1, 4'b0000);
    apb_check(IRQ_STATUS, PAIR_DONE, "IRQ_STATUS after a W1C with no strobe");
    apb_write(IRQ_STATUS, 32'h1);
    apb_check(IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C");
    check_irq(1'b0, "irq after W1C");

    // Error bits and their masks
    irq_mask = HEADER_ERROR;
    run_case("missing_th");
    apb_write(IRQ_ENABLE, DECODE_ERROR | ABORT);
    check_irq(1'b0, "irq with HEADER_ERROR and PAIR_DONE masked");
    apb_write(IRQ_STATUS, HEADER_ERROR);
    apb_check(IRQ_STATUS, PAIR_DONE, "IRQ_STATUS after clearing HEADER_ERROR");
    apb_write(IRQ_ENABLE, 32'hF);
    check_irq(1'b1, "irq from PAIR_DONE");
    apb_write(IRQ_STATUS, 32'hF);
    check_irq(1'b0, "irq after clearing every bit");

    irq_mask = DECODE_ERROR;
    run_case("bad_length");
    apb_write(IRQ_STATUS, DECODE_ERROR);
    check_irq(1'b0, "irq after clearing DECODE_ERROR");
    apb_check(IRQ_STATUS, PAIR_DONE, "IRQ_STATUS after clearing DECODE_ERROR");
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    int watchdog_us;

    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 32'h1;

    case (test_name)
      "workload":     watchdog_us = 3000;
      "backpressure": watchdog_us = 6000;
      "throttle":     watchdog_us = 6000;
      default:        watchdog_us = 5000;
    endcase
    fork
      begin
        #(watchdog_us * 1000);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        finish_bench();
      end
    join_none

    // Resets fall at once and rise one domain after another
    #0.5;
    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;
    presetn    = 1'b0;
    #100;
    powered_up = 1'b1;
    #100;
    @(negedge clk_mem);
    rst_mem_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    #1000;

    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period_ns);
    case (test_name)
      "workload":
        test_workload();
      "formats": begin
        source_gap_percent = 25;
        sink_ready_percent = 90;
        run_cases('{"bayer_interlaced_rows", "yuv_interlaced", "bayer_progressive_rows",
                    "bayer_progressive_lossless"});
      end
      "backpressure": begin
        source_gap_percent = 10;
        sink_ready_percent = 60;
        sink_pause_percent = 70;
        sink_pause_beat    = 940;
        section_budget_us  = 60;
        run_cases('{"yuv_progressive_tiles", "reset_stream"});
      end
      "throttle": begin
        source_gap_percent = 70;
        sink_ready_percent = 40;
        sink_pause_percent = 30;
        sink_pause_beat    = 967;
        section_budget_us  = 60;
        run_cases('{"bad_header_lead_in", "bayer_progressive_lossless"});
      end
      "sections": begin
        sink_ready_percent = 95;
        run_cases('{"missing_th", "missing_tl", "repeated_section", "bad_header_lead_in"});
      end
      "damage": begin
        source_gap_percent = 10;
        sink_ready_percent = 95;
        run_cases('{"cut_section", "bad_length", "overrun", "foreign_codes"});
      end
      "reset_core":
        test_stream_reset(1'b0);
      "reset_mem":
        test_stream_reset(1'b1);
      "reset_phases": begin
        source_gap_percent = 10;
        sink_ready_percent = 80;
        test_reset_phases();
      end
      "reset_apb":
        test_apb_reset();
      "registers":
        test_registers();
      default:
        fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
