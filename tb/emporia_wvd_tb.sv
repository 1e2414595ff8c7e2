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
  real  pclk_half_ns   = 12.5;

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
    forever #(pclk_half_ns) pclk = ~pclk;
  end

  task automatic set_core_period(real period_ns);
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns  = period_ns - core_high_ns;
    $display("clk_core period set to %0.3f ns", period_ns);
  endtask

  // A half period in whole multiples of 5 ns keeps pclk edges off the
  // clk_mem and clk_core edges.
  task automatic set_pclk_period(real period_ns);
    pclk_half_ns = period_ns / 2.0;
    $display("pclk period set to %0.3f ns", period_ns);
  endtask

  longint  core_cycles    = 0;
  realtime core_rise_time = 0.0;

  always @(posedge clk_core) begin
    core_cycles    <= core_cycles + 1;
    core_rise_time = $realtime;
  end

  function automatic longint greatest_divisor(longint a, longint b);
    longint rest;

    while (b != 0) begin
      rest = a % b;
      a    = b;
      b    = rest;
    end
    return a;
  endfunction

  // The three clocks start at fixed times, so while no period has been
  // changed their edges repeat exactly after the least common multiple of the
  // periods (123.45 us at the nominal ones).
  task automatic align_clocks();
    longint core_ps;
    longint pclk_ps;
    longint repeat_ps;
    longint now_ps;

    core_ps   = longint'($rtoi((core_high_ns + core_low_ns) * 1000.0 + 0.5));
    pclk_ps   = longint'($rtoi(pclk_half_ns * 2000.0 + 0.5));
    repeat_ps = core_ps / greatest_divisor(core_ps, 64'd10000) * 64'd10000;
    repeat_ps = repeat_ps / greatest_divisor(repeat_ps, pclk_ps) * pclk_ps;
    now_ps    = longint'($rtoi($realtime * 1000.0 + 0.5));
    #((repeat_ps - now_ps % repeat_ps) / 1000.0);
  endtask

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

  // A presetn pulse can fall and rise between two pclk edges
  always @(negedge presetn)
    apb_reset_edges = 0;

  // One process drives every transfer, so that each call site stays small.
  // It drives at the falling edge and samples at the completing rising edge.
  // A queued read follows a transfer back to back, with no idle cycle. A
  // transfer may also start during presetn, which then rises as its access
  // phase begins.
  bit          apb_busy           = 1'b0;
  bit          apb_release        = 1'b0;
  bit          apb_in_reset       = 1'b0;
  bit          apb_late_release   = 1'b0;
  bit          apb_follow         = 1'b0;
  logic [11:0] apb_follow_address = '0;
  bit          apb_write_cycle    = 1'b0;
  logic [11:0] apb_address        = '0;
  logic [31:0] apb_data           = '0;
  logic [3:0]  apb_strobe         = '0;
  logic [31:0] apb_read_data      = '0;
  bit          apb_error          = 1'b0;
  bit          apb_first_error    = 1'b0;
  int          apb_waits          = 0;
  int          seed               = 1;
  event        apb_completed;

  initial forever begin
    int allowed;

    @(negedge pclk);
    while (apb_busy) begin
      if (apb_release)
        presetn = 1'b1;
      apb_release = 1'b0;
      if (!presetn && !apb_in_reset)
        fail($sformatf("APB transfer at 0x%03h started during presetn", apb_address));
      if (!presetn)
        allowed = WAIT_LIMIT;
      else
        allowed = apb_reset_edges < READY_EDGES ? RESET_WAITS : 0;
      apb_in_reset = 1'b0;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = apb_write_cycle;
      apb_paddr   = apb_address;
      apb_pwdata  = apb_write_cycle ? apb_data : random_below(32'hFFFF_FFFF);
      apb_pstrb   = apb_write_cycle ? apb_strobe : 4'h0;
      apb_pprot   = 3'(random_below(8));
      @(negedge pclk);
      if (apb_late_release)
        presetn = 1'b1;
      apb_late_release = 1'b0;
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
      -> apb_completed;

      @(negedge pclk);
      if (apb_follow) begin
        apb_first_error = apb_error;
        apb_write_cycle = 1'b0;
        apb_address     = apb_follow_address;
        apb_follow      = 1'b0;
      end else begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_busy    = 1'b0;
      end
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

  // A write followed at once by a read. The master picks the write up at the
  // next falling edge, so the caller times the setup phase by when it calls.
  task automatic apb_write_then_read(logic [11:0] address, logic [31:0] data,
                                     logic [11:0] read_address, output bit write_error,
                                     output logic [31:0] read_data, output bit read_error);
    apb_follow_address = read_address;
    apb_follow         = 1'b1;
    apb_transfer(1'b1, address, data, 4'hF);
    write_error = apb_first_error;
    read_data   = apb_read_data;
    read_error  = apb_error;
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

  // clk_core runs at 30 ns, so that after a short rst_core_n pulse the core
  // side of the output FIFO clears its pointers late in the 15-cycle hold of
  // the clk_mem side. Above about 33 ns the clear comes after the hold and
  // stale beats leave. Every idle reset follows a finished pair, so the
  // pointers are away from zero.
  task automatic test_slow_core_resets();
    localparam int ROUNDS = 8;

    bit    memory_reset;
    string reset_name;
    real   length_ns;
    real   phase_ns;
    int    reset_beat;

    set_core_period(30.0);
    irq_mask = 32'hF;

    for (int round = 0; round < ROUNDS; round++) begin
      run_case("yuv_single_strip");

      // Mostly short rst_core_n pulses at spread phases
      memory_reset = round % 4 == 1;
      reset_name   = memory_reset ? "rst_mem_n" : "rst_core_n";
      phase_ns     = 0.25 + 1.25 * round;
      if (round % 4 == 3)
        length_ns = 300.0 + 0.5 * random_below(600);
      else
        length_ns = 0.5 * (2 + random_below(14));

      apb_write(IRQ_STATUS, 32'hF);
      @(negedge clk_mem);
      #(phase_ns);
      reset_beat = received;
      if (memory_reset)
        rst_mem_n = 1'b0;
      else
        rst_core_n = 1'b0;
      #(length_ns);
      rst_mem_n  = 1'b1;
      rst_core_n = 1'b1;
      $display("idle round %0d: %s for %0.1f ns with clk_core at 30 ns", round, reset_name,
               length_ns);

      #5000;
      if (received != reset_beat)
        fail($sformatf("idle round %0d: %0d beats sent after %s with no pair in progress", round,
                       received - reset_beat, reset_name));
      apb_check(IRQ_STATUS, 32'h0, "IRQ_STATUS after a reset with no pair in progress");
      apb_check(STATUS, 32'h0, "STATUS after a reset with no pair in progress");
    end

    // Resets during a pair at the same rate
    test_reset_phases();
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
    logic [11:0] read_only [5] = '{ID, STATUS, PAIR_COUNT, SECTION_COUNT, INPUT_PACKETS};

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
  // ERROR_COUNT clear
  // =========================================================================

  // Clearing writes and error arrivals by pclk edge. irq is read at the
  // falling edge, where it holds the value that the rising edge gave it, and
  // it rises at the edge that ends the cycle in which an error arrived.
  localparam int ARRIVAL_LIMIT = 8000;

  longint pclk_edges         = 0;
  longint clear_edge         = -1;
  longint setup_edge         = -1;
  int     clear_writes       = 0;
  longint rise_edge          = -1;
  bit     rise_in_clear      = 1'b0;
  bit     rise_in_setup      = 1'b0;
  int     clears_before_rise = 0;
  logic   irq_before         = 1'b0;

  always @(posedge pclk) begin
    pclk_edges++;
    if (apb_psel && !apb_penable)
      setup_edge = pclk_edges;
    if (apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1 &&
        apb_paddr == ERROR_COUNT) begin
      clear_edge = pclk_edges;
      clear_writes++;
    end
  end

  always @(negedge pclk) begin
    if (irq === 1'b1 && irq_before !== 1'b1) begin
      rise_edge          = pclk_edges;
      rise_in_clear      = clear_edge == pclk_edges;
      rise_in_setup      = setup_edge == pclk_edges;
      clears_before_rise = clear_writes - int'(rise_in_clear);
    end
    irq_before = irq;
  end

  longint arrival_spacing = 0;
  int     stream_met      = 0;
  int     stream_cleared  = 0;
  int     aimed_met       = 0;

  task automatic start_error_pair(string name);
    load_case(name);
    configure_case();
    scoreboard_start(1);
    source_start(1);
    enable_pairs(1, (case_sections + 8) * section_budget_us);
  endtask

  task automatic end_error_pair(logic [31:0] expected);
    wait_pairs_done(1, (case_sections + 8) * section_budget_us);
    base_errors = 32'(16'(int'(expected) - case_error_count));
    check_case_end(1, 32'h0);
    source_active = 1'b0;
  endtask

  task automatic wait_error_arrival(longint after_edge);
    for (int waited = 0; rise_edge <= after_edge; waited++) begin
      if (waited == ARRIVAL_LIMIT) begin
        fail($sformatf("case %s: no error arrival raised irq within %0d pclk cycles", case_name,
                       ARRIVAL_LIMIT));
        report_state();
        finish_bench();
      end
      @(posedge pclk);
    end
    @(negedge pclk);
  endtask

  task automatic clear_until_arrival(int phase);
    repeat (phase) @(negedge pclk);
    for (int writes = 0; irq !== 1'b1; writes++) begin
      if (writes == ARRIVAL_LIMIT / 3) begin
        fail($sformatf("case %s: no error arrival raised irq during %0d clearing writes",
                       case_name, writes));
        report_state();
        finish_bench();
      end
      apb_write(ERROR_COUNT, random_below(32'hFFFF_FFFF), 4'(random_below(16)));
    end
  endtask

  // A clearing write after the arrival leaves 0. One in the arrival cycle
  // leaves the arrived event, one before it leaves the event alone, and
  // with none the event adds to the count at the start.
  task automatic check_arrival(int clears_at_start, logic [31:0] count_at_start,
                               output logic [31:0] expected);
    string       cycle;
    logic [31:0] count;

    if (clear_edge > rise_edge)
      expected = 32'h0;
    else if (rise_in_clear || clears_before_rise > clears_at_start)
      expected = 32'h1;
    else
      expected = 32'(16'(count_at_start + 32'h1));

    if (rise_in_clear)
      cycle = "the access phase of a clearing write";
    else if (rise_in_setup)
      cycle = "a setup phase";
    else
      cycle = "a cycle with no transfer phase";
    apb_read(ERROR_COUNT, count);
    $display("case %s: error arrived at pclk edge %0d in %s, last clear at edge %0d, %s %0d",
             case_name, rise_edge, cycle, clear_edge, "ERROR_COUNT", count);
    if (count !== expected)
      fail($sformatf("case %s: ERROR_COUNT reads %0d after an error arrived in %s, expected %0d",
                     case_name, count, cycle, expected));
  endtask

  // Each arrival meets back-to-back clearing writes, which start at a phase
  // that moves by one cycle from arrival to arrival
  task automatic stream_clear_round(string name, int round);
    longint      armed;
    longint      first_rise;
    int          clears_at_start;
    logic [31:0] count;

    armed = pclk_edges;
    start_error_pair(name);
    count = base_errors;
    for (int arrival = 0; arrival < case_error_count; arrival++) begin
      clears_at_start = clear_writes;
      clear_until_arrival((round + arrival) % 3);
      wait_error_arrival(armed);
      check_arrival(clears_at_start, count, count);
      if (rise_in_clear && clear_edge == rise_edge)
        stream_met++;
      else if (clear_edge > rise_edge)
        stream_cleared++;

      if (arrival == 0)
        first_rise = rise_edge;
      else
        arrival_spacing = rise_edge - first_rise;
      if (arrival + 1 < case_error_count) begin
        apb_write(IRQ_STATUS, HEADER_ERROR | DECODE_ERROR);
        armed = pclk_edges;
      end
    end
    end_error_pair(count);
  endtask

  // The first error of bad_length is left counted, and one clearing write is
  // placed at the edge where the second is expected, offset by a few cycles.
  // The count is above zero before that write, so a clear that adds the
  // arrived event to the old count reads wrong, as does one that drops it.
  task automatic aimed_clear_round(int offset);
    longint      armed;
    longint      first_rise;
    longint      target;
    int          clears_at_start;
    logic [31:0] count;

    armed = pclk_edges;
    start_error_pair("bad_length");
    wait_error_arrival(armed);
    first_rise = rise_edge;
    check_counter(ERROR_COUNT, base_errors, 1, "ERROR_COUNT after the first error");
    count = 32'(16'(base_errors + 32'h1));

    apb_write(IRQ_STATUS, DECODE_ERROR);
    armed           = pclk_edges;
    clears_at_start = clear_writes;
    target          = first_rise + arrival_spacing + offset;
    if (target - 2 <= pclk_edges)
      fail($sformatf("aimed clear: edge %0d has passed", target));
    wait (pclk_edges >= target - 2);
    apb_write(ERROR_COUNT, random_below(32'hFFFF_FFFF), 4'(random_below(16)));

    wait_error_arrival(armed);
    check_arrival(clears_at_start, count, count);
    if (rise_in_clear && clear_edge == rise_edge)
      aimed_met++;
    end_error_pair(count);
  endtask

  // yuv_single_strip with two damaged headers ahead of the TL section of
  // channel 1, where that section is expected: a start code with one header
  // word, which the next start code cuts (a decode error), and the TL header
  // with marker bit 7 of its header word cleared (a header error). The front
  // end then resynchronizes on the TL section, so the output is unchanged.
  // The two errors leave clk_core about 100 ns apart, so pclk runs at 400 ns
  // in these rounds, where they mostly reach pclk in one cycle.
  localparam int          DAMAGED_BEATS    = 5;
  localparam logic [31:0] SECTION_START    = 32'h0101_0000;
  localparam logic [63:0] CUT_HEADER       = 64'hA5A5_A5A5_0101_0000;
  localparam real         CROSSING_PCLK_NS = 400.0;
  localparam int          CROSSING_OFFSETS = 4;

  task automatic load_crossing_case();
    int          sections;
    int          start;
    logic [72:0] damaged [DAMAGED_BEATS];

    load_case("yuv_single_strip");
    sections = 0;
    start    = -1;
    for (int i = 0; i < case_input_beats && start < 0; i++) begin
      if (input_beats[i][31:0] == SECTION_START) begin
        if (sections == 2)
          start = i;
        sections++;
      end
    end
    if (start < 0 || input_beats[start][39:38] != 2'b10) begin
      fail("yuv_single_strip: no TL section of channel 1 starts on a beat boundary");
      finish_bench();
    end

    damaged[0]         = {1'b0, 8'hFF, CUT_HEADER};
    damaged[1]         = input_beats[start];
    damaged[1][63]     = 1'b0;
    damaged[2]         = input_beats[start + 1];
    damaged[3]         = input_beats[start + 2];
    damaged[4]         = {1'b0, 8'hFF, 32'h0, input_beats[start + 3][31:0]};

    for (int i = case_input_beats - 1; i >= start; i--)
      input_beats[i + DAMAGED_BEATS] = input_beats[i];
    foreach (damaged[i])
      input_beats[start + i] = damaged[i];

    case_input_beats   += DAMAGED_BEATS;
    case_header_errors += 1;
    case_decode_errors += 1;
    case_error_count   += 2;
    $display("case %s: cut header and damaged header inserted at beat %0d", case_name, start);
  endtask

  // Each clearing write is decided just after the rising edge that opens its
  // setup phase, so an arrival that it misses lies in that setup phase. The
  // IRQ_STATUS read that follows irq has its setup phase in the next cycle.
  task automatic clear_until_irq(int phase, output logic [31:0] status);
    repeat (phase) @(posedge pclk);
    for (int writes = 0; ; writes++) begin
      @(posedge pclk);
      #1;
      if (irq === 1'b1)
        break;
      if (writes == ARRIVAL_LIMIT / 3) begin
        fail($sformatf("case %s: no error arrival raised irq during %0d clearing writes",
                       case_name, writes));
        report_state();
        finish_bench();
      end
      apb_write(ERROR_COUNT, random_below(32'hFFFF_FFFF), 4'(random_below(16)));
    end
    apb_read(IRQ_STATUS, status);
  endtask

  int crossing_met      = 0;
  int crossing_before   = 0;
  int crossing_after    = 0;
  int crossing_together = 0;

  // A header error and a decode error met by back-to-back clearing writes.
  // The stream starts at an offset into the pclk period, which moves the two
  // errors against the pclk edges. irq gives the first arrival, and
  // IRQ_STATUS, read straight after the last clearing write, shows which
  // errors had arrived by the end of the cycle after its access phase.
  // Errors in or after that access phase are counted from zero, and errors
  // before it are lost.
  task automatic crossing_clear_round(int phase, real offset_ns);
    localparam logic [31:0] BOTH = HEADER_ERROR | DECODE_ERROR;

    longint      armed;
    longint      last_clear;
    int          clears_at_start;
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] count;
    string       cycle;

    load_crossing_case();
    configure_case();
    scoreboard_start(1);
    enable_pairs(1, (case_sections + 8) * section_budget_us);

    armed           = pclk_edges;
    clears_at_start = clear_writes;
    #(offset_ns);
    source_start(1);
    clear_until_irq(phase, status);
    last_clear = clear_edge;
    if (rise_edge <= armed)
      fail($sformatf("case %s: irq was high before the errors were sent", case_name));
    if ((status & BOTH) == 32'h0)
      fail($sformatf("case %s: IRQ_STATUS reads 0x%0h after irq rose", case_name, status));

    if (clear_writes == clears_at_start) begin
      expected = 32'(16'(base_errors + 32'h2));
      cycle    = "a cycle before any clearing write";
    end else if (last_clear < rise_edge) begin
      expected = 32'h2;
      cycle    = "the cycle after the last clearing write";
      crossing_after++;
      if ((status & BOTH) == BOTH && rise_edge == last_clear + 1)
        crossing_together++;
    end else if (last_clear == rise_edge) begin
      expected = 32'h2;
      cycle    = "the access phase of a clearing write";
      crossing_met++;
    end else if ((status & BOTH) == BOTH) begin
      apb_write(ERROR_COUNT, 32'h0);
      expected = 32'h0;
      cycle    = "the setup phase of a clearing write, cleared again";
      crossing_before++;
    end else begin
      expected = 32'h1;
      cycle    = "the setup phase of the last clearing write";
      crossing_before++;
    end

    apb_wait(IRQ_STATUS, BOTH, BOTH, 20, "both error bits");
    apb_read(ERROR_COUNT, count);
    $display("case %s: offset %0.0f ns, first error at pclk edge %0d in %s, %s %0d, %s",
             case_name, offset_ns, rise_edge, cycle, "last clear at edge", last_clear,
             $sformatf("IRQ_STATUS 0x%0h, ERROR_COUNT %0d", status, count));
    if (count !== expected)
      fail($sformatf("case %s: ERROR_COUNT reads %0d after header and decode errors from %s, %s",
                     case_name, count, cycle, $sformatf("expected %0d", expected)));
    end_error_pair(expected);
  endtask

  task automatic test_error_clear();
    string       counted      [3] = '{"cut_section", "missing_th", "overrun"};
    logic [31:0] clear_data   [3] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0003};
    logic [3:0]  clear_strobe [3] = '{4'hF, 4'h0, 4'b0001};
    string       streamed     [5] = '{"bad_length", "missing_tl", "bad_length", "repeated_section",
                                      "bad_length"};
    int          offsets      [4] = '{0, -1, 1, 0};
    logic [31:0] count;

    irq_mask = HEADER_ERROR | DECODE_ERROR;
    apb_check(ID, ID_VALUE, "ID");

    // Counted errors cleared by any data and strobes
    foreach (counted[i]) begin
      run_case(counted[i]);
      apb_read(ERROR_COUNT, count);
      if (count == 32'h0)
        fail($sformatf("case %s: no error counted before the clearing write", case_name));

      // Reads and writes of other addresses leave the count
      if (i == 0) begin
        apb_write(CONTROL, 32'h0);
        apb_write(FORMAT, case_format());
        apb_write(GEOMETRY, case_geometry());
        apb_write(IRQ_STATUS, 32'h0);
        apb_write(IRQ_ENABLE, irq_mask);
        apb_write_refused(ID, 32'h0);
        apb_write_refused(SECTION_COUNT, 32'h0);
        apb_write_refused(INPUT_PACKETS, 32'h0);
        apb_write_refused(12'h025, 32'h0);
        apb_write_refused(12'h026, 32'h0);
        apb_write_refused(12'h424, 32'h0);
        apb_check(ERROR_COUNT, count, "ERROR_COUNT after reads and writes of other addresses");
      end

      apb_write(ERROR_COUNT, clear_data[i], clear_strobe[i]);
      apb_check(ERROR_COUNT, 32'h0, $sformatf("ERROR_COUNT after writing 0x%08h with strobes %4b",
                                              clear_data[i], clear_strobe[i]));
      #2000;
      apb_check(ERROR_COUNT, 32'h0, "ERROR_COUNT 2 us after the clearing write");
    end

    // Clearing write as the first access after presetn. presetn clears the
    // count as well, so later errors show that it counts from 0.
    run_case("missing_tl");
    @(negedge pclk);
    #3.3;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    apb_release = 1'b1;
    apb_write(ERROR_COUNT, 32'hFFFF_FFFF);
    if (apb_waits != 1)
      fail($sformatf("clearing write in the first cycle after presetn took %0d wait states, %s",
                     apb_waits, "expected 1"));
    apb_check(ERROR_COUNT, 32'h0, "ERROR_COUNT after a clearing write in the first cycle");
    apb_check(ID, ID_VALUE, "ID after presetn");

    // Error arrivals in clearing writes
    foreach (streamed[i])
      stream_clear_round(streamed[i], i);
    $display("back-to-back clears: %0d arrivals in an access phase, %0d cleared after it",
             stream_met, stream_cleared);
    if (stream_met == 0)
      fail("no error arrived in the access phase of a back-to-back clearing write");
    if (stream_cleared == 0)
      fail("no error arrived ahead of the access phase of a back-to-back clearing write");

    // Arrivals met by one clearing write over a nonzero count
    if (arrival_spacing == 0)
      fail("no spacing measured between the two errors of bad_length");
    foreach (offsets[i])
      aimed_clear_round(offsets[i]);
    $display("aimed clears: %0d arrivals in the access phase", aimed_met);
    if (aimed_met == 0)
      fail("no error arrived in the access phase of an aimed clearing write");

    // Header and decode errors that reach pclk together
    set_pclk_period(CROSSING_PCLK_NS);
    for (int step = 0; step < CROSSING_OFFSETS; step++)
      for (int phase = 0; phase < 3; phase++)
        crossing_clear_round(phase, CROSSING_PCLK_NS * step / CROSSING_OFFSETS);
    set_pclk_period(25.0);
    $display("errors crossing together: %0d met in an access phase, %0d before, %0d after, %s %0d",
             crossing_met, crossing_before, crossing_after, "both in the cycle after",
             crossing_together);
    if (crossing_met == 0)
      fail("no header and decode errors arrived in the access phase of a clearing write");
    if (crossing_together == 0)
      fail("no header and decode errors arrived together after a clearing write");
  endtask

  // =========================================================================
  // Domain resets between rounds
  // =========================================================================

  // The core and stream resets go first, so that the ABORT they may raise has
  // landed before presetn clears the registers.
  task automatic reset_domains();
    source_active = 1'b0;
    release_output();
    @(negedge clk_mem);
    #1.7;
    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;
    #200;
    @(negedge clk_mem);
    rst_mem_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    #3000;

    @(negedge pclk);
    #3.3;
    presetn = 1'b0;
    #200;
    @(negedge pclk);
    presetn = 1'b1;
    #1000;
  endtask

  // =========================================================================
  // Stream close
  // =========================================================================

  localparam int CLOSE_LIMIT_US = 40;

  // Stuffing bytes ahead of the last section move the 0x01 of the first start
  // code after it into byte prefix_byte of a beat. The stream ends with that
  // start code, and the rest of its beat has tkeep low over nonzero data.
  task automatic close_stream(int prefix_byte);
    logic [7:0] stream [$];
    int         section_one;
    int         close_one;
    int         shift;
    int         index;
    int         beats;

    for (int i = 0; i < case_input_beats; i++)
      for (int k = 0; k < 8; k++)
        stream.push_back(input_beats[i][64 + k] ? input_beats[i][8 * k +: 8] : 8'h00);

    // Last section start and the start code after it
    section_one = -1;
    close_one   = -1;
    for (int i = 2; i + 1 < stream.size(); i++) begin
      if (stream[i - 2] != 8'h00 || stream[i - 1] != 8'h00 || stream[i] != 8'h01)
        continue;
      if (stream[i + 1] == 8'h01) begin
        section_one = i;
        close_one   = -1;
      end else if (section_one >= 0 && close_one < 0) begin
        close_one = i;
      end
    end
    if (section_one < 0 || close_one < 0) begin
      fail({"case ", case_name, ": no start code follows the last section"});
      finish_bench();
    end

    shift  = ((prefix_byte - close_one) % 8 + 8) % 8;
    stream = stream[0:close_one + 1];
    for (int k = 0; k < shift; k++)
      stream.insert(section_one - 2, 8'h00);

    beats = (stream.size() + 7) / 8;
    for (int i = 0; i < beats; i++) begin
      input_beats[i] = '0;
      for (int k = 0; k < 8; k++) begin
        index = 8 * i + k;
        if (index < stream.size()) begin
          input_beats[i][64 + k]    = 1'b1;
          input_beats[i][8 * k +: 8] = stream[index];
        end else begin
          input_beats[i][8 * k +: 8] = 8'(1 + random_below(255));
        end
      end
    end
    input_beats[beats - 1][72] = 1'b1;
    case_input_beats = beats;
    $display("case %s: last section moved by %0d bytes, stream ends with 0x01 in byte %0d of beat %0d",
             case_name, shift, prefix_byte, beats - 1);
  endtask

  // A hang is reported and cleared by the domain resets, so the next round
  // still runs.
  task automatic stream_close_round(string name, int prefix_byte, string what);
    logic [31:0] status;
    logic [31:0] irq_status;

    load_case(name);
    close_stream(prefix_byte);
    configure_case();
    scoreboard_start(1);
    source_start(1);
    enable_pairs(1, CLOSE_LIMIT_US);

    for (int waited = 0; source_accepted < case_input_beats; waited++) begin
      if (waited == CLOSE_LIMIT_US) begin
        fail($sformatf("case %s, %s: %0d of %0d input beats taken after %0d us", case_name,
                       what, source_accepted, case_input_beats, CLOSE_LIMIT_US));
        report_state();
        reset_domains();
        return;
      end
      #1000;
    end

    // Section released with no further input
    for (int waited = 0; ; waited++) begin
      apb_read(IRQ_STATUS, irq_status);
      if ((irq_status & PAIR_DONE) != 0)
        break;
      if (waited == CLOSE_LIMIT_US) begin
        apb_read(STATUS, status);
        fail($sformatf("case %s, %s: no PAIR_DONE %0d us after the last input beat, %s", case_name,
                       what, CLOSE_LIMIT_US, $sformatf("%0d of %0d output beats, STATUS 0x%0h",
                                                       received, expected_length, status)));
        report_state();
        reset_domains();
        return;
      end
      #1000;
    end
    apb_wait(STATUS, 32'h1, 32'h0, 20, "BUSY to fall");
    wait_output(expected_length, 20);
    #3000;
    check_case_end(1, 32'h0);
    source_active = 1'b0;
    $display("case %s, %s: released", case_name, what);
  endtask

  task automatic test_stream_close();
    irq_mask = 32'hF;
    for (int end_byte = 0; end_byte < 3; end_byte++)
      stream_close_round("yuv_single_strip", end_byte + 3,
                         $sformatf("last section ending in byte %0d", end_byte));
    stream_close_round("cut_last_section", 2, "cut with 0x01 in byte 2 of the final beat");
    stream_close_round("cut_last_section", 5, "cut with 0x01 in byte 5 of the final beat");
  endtask

  // =========================================================================
  // presetn at a pair start
  // =========================================================================

  localparam int  START_FIRST_NS = 4;
  localparam int  START_LAST_NS  = 36;
  localparam int  START_IDLE_US  = 10;
  localparam int  START_LIMIT_US = 60;
  localparam real START_PHASES [4] = '{2.5, 5.5, 8.5, 11.5};

  realtime start_enable_time  = 0.0;
  realtime start_first_edge   = 0.0;
  longint  start_enable_edges = 0;
  int      start_reset_edges  = 0;
  real     start_offset_ns    = 0.0;
  int      start_hold_ns      = 0;
  bit      start_reset_done   = 1'b0;

  // The ENABLE write is started at the pclk cycle that puts the first clk_core
  // edge after its last edge phase_ns later. With no wait state that edge
  // comes 2.5 pclk periods after the falling edge at which the call is made.
  // The phase moves by 0.31 ns a cycle, so a 0.4 ns window is always met.
  task automatic write_enable_at_phase(real phase_ns);
    real core_ns;
    real since;
    real first;

    core_ns = core_high_ns + core_low_ns;
    forever begin
      @(negedge pclk);
      since = $realtime + 5.0 * pclk_half_ns - core_rise_time;
      first = core_ns - (since - core_ns * $floor(since / core_ns));
      if (first > phase_ns - 0.2 && first < phase_ns + 0.2)
        break;
    end
    #1;
    apb_write(CONTROL, 32'h1);
  endtask

  // Outcome 0 is no pair, 1 a pair on the written configuration, 2 anything
  // else. The clk_core edges from the end of the ENABLE write to the fall of
  // presetn place each offset against the core's enable synchronizer. The
  // quarter-nanosecond offsets keep presetn off the pclk and clk_mem edges.
  task automatic pair_start_round(real offset_ns, real phase_ns, output int outcome);
    bit          busy_seen;
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] pairs;
    logic [31:0] errors;
    logic [31:0] sections;
    string       seen;

    reset_domains();
    load_case("bayer_two_rows");
    configure_case();

    // presetn timed from the pclk edge that ends the ENABLE write
    start_offset_ns  = offset_ns;
    start_hold_ns    = 50 + random_below(151);
    start_reset_done = 1'b0;
    fork
      begin
        @(apb_completed);
        start_enable_time  = $realtime;
        start_enable_edges = core_cycles;
        fork
          begin
            @(posedge clk_core);
            start_first_edge = $realtime - start_enable_time;
          end
        join_none
        #(start_offset_ns);
        presetn           = 1'b0;
        start_reset_edges = int'(core_cycles - start_enable_edges);
        #(start_hold_ns);
        presetn          = 1'b1;
        start_reset_done = 1'b1;
      end
    join_none
    write_enable_at_phase(phase_ns);
    wait (start_reset_done);
    #200;

    // Stream of the pair
    scoreboard_start(1);
    source_start(1);
    busy_seen = 1'b0;
    for (int waited = 0; waited < START_LIMIT_US; waited++) begin
      apb_read(STATUS, status);
      apb_read(IRQ_STATUS, irq_status);
      apb_read(PAIR_COUNT, pairs);
      busy_seen |= status[0];
      if (pairs == 32'h1 && !status[0])
        break;
      if ((irq_status & ~PAIR_DONE) != 32'h0)
        break;
      if (!busy_seen && received == 0 && waited >= START_IDLE_US)
        break;
      #1000;
    end
    #2000;
    apb_read(STATUS, status);
    apb_read(IRQ_STATUS, irq_status);
    apb_read(PAIR_COUNT, pairs);
    apb_read(ERROR_COUNT, errors);
    apb_read(SECTION_COUNT, sections);
    source_active = 1'b0;

    if (!busy_seen && !status[0] && received == 0 && pairs == 32'h0 && irq_status == 32'h0 &&
        errors == 32'h0 && source_accepted <= 9) begin
      outcome = 0;
      seen    = "no pair";
    end else if (!status[0] && pairs == 32'h1 && received == expected_length &&
                 irq_status == PAIR_DONE && errors == 32'h0 && sections == 32'(case_sections) &&
                 source_accepted == case_input_beats) begin
      outcome = 1;
      seen    = "pair on the written configuration";
    end else begin
      outcome = 2;
      seen    = $sformatf("STATUS 0x%0h, IRQ_STATUS 0x%0h, PAIR_COUNT %0d, ERROR_COUNT %0d, %s",
                          status, irq_status, pairs, errors,
                          $sformatf("%0d of %0d output beats", received, expected_length));
      fail($sformatf("presetn %0.2f ns after the ENABLE write, after clk_core edge %0d: %s",
                     offset_ns, start_reset_edges, seen));
    end
    $display("pair start: presetn %0.2f ns after the ENABLE write, %s, held %0d ns: %s", offset_ns,
             $sformatf("after clk_core edge %0d (first at %0.2f ns)", start_reset_edges,
                       start_first_edge), start_hold_ns, seen);
  endtask

  task automatic test_reset_pair_start();
    int outcome;
    int outcomes [3];
    int edges    [4];

    outcomes = '{0, 0, 0};
    edges    = '{0, 0, 0, 0};
    irq_mask = 32'hF;
    for (int offset_ns = START_FIRST_NS; offset_ns <= START_LAST_NS; offset_ns++) begin
      pair_start_round(offset_ns + 0.25, START_PHASES[offset_ns % 4], outcome);
      outcomes[outcome]++;
      edges[start_reset_edges > 3 ? 3 : start_reset_edges]++;
    end
    reset_domains();

    $display("pair start: %0d rounds with no pair, %0d on the written configuration, %0d other",
             outcomes[0], outcomes[1], outcomes[2]);
    $display("pair start: presetn after clk_core edge 0, 1, 2, 3 or later: %0d, %0d, %0d, %0d",
             edges[0], edges[1], edges[2], edges[3]);
    for (int edge_count = 0; edge_count < 4; edge_count++)
      if (edges[edge_count] == 0)
        fail($sformatf("no presetn fell after clk_core edge %0d of the ENABLE write", edge_count));
  endtask

  // =========================================================================
  // Configuration writes across presetn
  // =========================================================================

  // presetn falls just after a rising edge and stays low over the given
  // number of rising edges. The write is picked up at the falling edge after
  // the call, so the call waits 1 ns past a falling edge to keep off that race.
  task automatic reset_write_round(int cycles, bit after, bit enable);
    bit          write_error;
    bit          read_error;
    logic [31:0] status;
    string       where;
    string       state;

    apb_write(CONTROL, {31'h0, enable});
    @(posedge pclk);
    #3.3;
    presetn = 1'b0;
    if (after) begin
      repeat (cycles) @(negedge pclk);
      #1;
      apb_release = 1'b1;
      where       = "in the first cycle after presetn";
    end else begin
      repeat (cycles - 1) @(negedge pclk);
      if (cycles > 1)
        #1;
      apb_in_reset     = 1'b1;
      apb_late_release = 1'b1;
      where            = "in presetn";
    end
    apb_write_then_read(FORMAT, 32'h3, STATUS, write_error, status, read_error);

    state = enable ? "set" : "cleared";
    where = $sformatf("%s (%0d cycles, ENABLE %s)", where, cycles, state);
    if (!write_error)
      fail({"FORMAT write with its setup phase ", where, " gave no PSLVERR while a pair runs"});
    if (read_error || status[0] !== 1'b1)
      fail($sformatf("STATUS read straight after the FORMAT write %s reads 0x%0h, %s", where,
                     status, "expected BUSY 1"));
    apb_check(FORMAT, 32'h0, {"FORMAT after a write ", where});
  endtask

  task automatic test_reset_writes();
    reset_domains();
    load_case("bayer_two_rows");
    irq_mask = PAIR_DONE;
    configure_case();
    scoreboard_start(1);
    source_start(1);
    apb_write(CONTROL, 32'h1);
    apb_wait(STATUS, 32'h1, 32'h1, 20, "BUSY after ENABLE");
    stall_output(121);

    for (int cleared = 0; cleared < 2; cleared++)
      for (int cycles = 1; cycles <= 8; cycles++)
        for (int after = 0; after < 2; after++)
          reset_write_round(cycles, after[0], !cleared[0]);

    // Pair finishes, and no other starts
    release_output();
    apb_wait(PAIR_COUNT, 32'hFFFF, 32'h1, 60, "the pair to end after the resets");
    apb_wait(STATUS, 32'h1, 32'h0, 20, "BUSY to fall");
    wait_output(expected_length, 20);
    #3000;
    if (received != expected_length)
      fail($sformatf("case %s: %0d beats received, expected %0d", case_name, received,
                     expected_length));
    apb_check(STATUS, 32'h0, "STATUS with ENABLE cleared by presetn");
    source_active = 1'b0;
  endtask

  // =========================================================================
  // presetn before the next pair
  // =========================================================================

  // presetn falls while a Bayer interlaced pair is held at an output beat, and
  // ENABLE is written again before that pair ends. The next pair must run on
  // the reset FORMAT and GEOMETRY. Its first TH descriptor shows the format,
  // and reset_geometry_start gives its header error and its tile 1 output only
  // with ROWS above 8 and TILES above 1.
  //
  // A cycles value of 0 gives a presetn pulse between two pclk edges. With
  // enable_first, the ENABLE write is the first access after the release, so
  // it ends while the lock of the ENABLE set before the reset still holds.
  task automatic next_pair_round(int stop_beat, int cycles, bit enable_kept, bit enable_first);
    string  where;
    longint reset_edge;
    int     write_edges;

    reset_domains();
    load_case("bayer_interlaced_strip");
    irq_mask = PAIR_DONE;
    configure_case();
    scoreboard_start(1);
    source_start(1);
    apb_write(CONTROL, 32'h1);
    apb_wait(STATUS, 32'h1, 32'h1, 20, "BUSY after ENABLE");
    if (!enable_kept)
      apb_write(CONTROL, 32'h0);
    stall_output(stop_beat);
    if (cycles == 0)
      where = "presetn between two pclk edges";
    else if (cycles == 1)
      where = "presetn over one pclk edge";
    else
      where = $sformatf("presetn over %0d pclk edges", cycles);
    where = $sformatf("%s at beat %0d of %0d, ENABLE %0s", where, received, expected_length,
                      enable_kept ? "set" : "cleared");
    if (enable_first)
      where = {where, " and written first"};
    $display("next pair: %s", where);

    // Reset
    @(posedge pclk);
    #3.3;
    presetn    = 1'b0;
    reset_edge = pclk_edges;
    if (cycles > 0) begin
      repeat (cycles) @(negedge pclk);
      #1;
    end
    apb_release = 1'b1;

    // ENABLE as the first access
    if (enable_first) begin
      apb_write(CONTROL, 32'h1);
      write_edges = int'(pclk_edges - reset_edge);
      $display("next pair: ENABLE written at pclk edge %0d after presetn fell, %0d wait states",
               write_edges, apb_waits);
      if (write_edges > 4)
        fail($sformatf("%s: the ENABLE write ended at pclk edge %0d, after the lock had run out",
                       where, write_edges));
    end

    // Registers after the reset
    apb_check(FORMAT,   32'h0,          {"FORMAT after ", where});
    apb_check(GEOMETRY, GEOMETRY_RESET, {"GEOMETRY after ", where});
    apb_check(STATUS,   32'h1,          {"BUSY after ", where});
    apb_write_refused(FORMAT,   case_format());
    apb_write_refused(GEOMETRY, case_geometry());
    if (!enable_first)
      apb_write(CONTROL, 32'h1);
    apb_check(CONTROL, 32'h1, {"ENABLE after ", where});

    // Running pair ends on its own copy
    release_output();
    apb_wait(PAIR_COUNT, 32'hFFFF, 32'h1, 100, "the running pair to end");
    wait_output(expected_length, 100);
    for (int waited = 0; source_accepted < case_input_beats && waited < 20; waited++)
      #1000;
    if (descriptors_seen != case_descriptors || lasts_seen != case_lasts)
      fail($sformatf("case %s: %0d descriptors and %0d tlast beats, expected %0d and %0d",
                     case_name, descriptors_seen, lasts_seen, case_descriptors, case_lasts));
    if (source_accepted != case_input_beats)
      fail($sformatf("case %s: %0d input beats accepted, expected %0d", case_name,
                     source_accepted, case_input_beats));
    apb_check(IRQ_STATUS, PAIR_DONE, "IRQ_STATUS after the running pair");
    apb_check(STATUS,     32'h1,     "BUSY with the next pair started");
    source_active = 1'b0;
    read_counters();

    // Next pair at the reset configuration
    load_case("reset_geometry_start");
    if (case_format() !== 32'h0 || case_geometry() !== GEOMETRY_RESET)
      fail({"case ", case_name, " is not at the reset values of FORMAT and GEOMETRY"});
    scoreboard_start(1);
    source_start(1);
    wait_output(expected_length, 60);
    #3000;
    if (descriptors_seen != case_descriptors || lasts_seen != case_lasts)
      fail($sformatf("case %s: %0d descriptors and %0d tlast beats, expected %0d and %0d",
                     case_name, descriptors_seen, lasts_seen, case_descriptors, case_lasts));
    if (source_accepted != case_input_beats)
      fail($sformatf("case %s: %0d input beats accepted, expected %0d", case_name,
                     source_accepted, case_input_beats));
    check_counter(PAIR_COUNT,    base_pairs,    case_pairs,       "PAIR_COUNT");
    check_counter(SECTION_COUNT, base_sections, case_sections,    "SECTION_COUNT");
    check_counter(ERROR_COUNT,   base_errors,   case_error_count, "ERROR_COUNT");
    apb_check(IRQ_STATUS, case_irq_status(), "IRQ_STATUS with the next pair open");
    apb_check(STATUS,     32'h1,             "BUSY with the next pair open");
    source_active = 1'b0;
    $display("next pair: %0d beats of %s checked", received, case_name);

    // ENABLE is cleared so that the core reset which aborts this pair starts
    // no other one.
    apb_write(CONTROL, 32'h0);
  endtask

  task automatic test_reset_next_pair();
    next_pair_round(700,  1, 1'b1, 1'b0);
    next_pair_round(1500, 8, 1'b0, 1'b0);
    next_pair_round(300,  1, 1'b1, 1'b1);
    next_pair_round(1100, 0, 1'b1, 1'b1);
    reset_domains();
  endtask

  // =========================================================================
  // Core reset at an event arrival
  // =========================================================================

  // rst_core_n falls this long before the pclk edge that takes an event
  localparam real EVENT_RESET_LEAD_NS = 3.0;

  longint event_arrival = 0;
  longint event_output  = 0;
  int     event_hits    = 0;

  task automatic check_counter_moved(logic [11:0] address, logic [31:0] base, string what);
    logic [31:0] data;

    apb_read(address, data);
    if (data !== base && data !== 32'(16'(base + 32'h1)))
      fail($sformatf("%s reads %0d after a core reset at an event arrival, expected %0d or %0d",
                     what, data, base, 16'(base + 32'h1)));
  endtask

  // Every round starts at the same phase of all three clocks, so it repeats
  // the first round cycle for cycle. The first round gives the pclk edge at
  // which the first decode error of bad_length raises irq, and the first TH
  // output beat confirms the repeat. With the count held, irq rises at the
  // aimed edge. A count cleared by the reset adds nothing and irq stays low.
  task automatic event_reset_round(int round, int offset);
    longint      round_edge;
    longint      round_cycle;
    longint      target;
    bit          repeated;
    logic [31:0] first_count;
    logic [31:0] errors;
    logic [31:0] status;
    string       where;

    reset_domains();
    align_clocks();
    round_edge  = pclk_edges;
    round_cycle = core_cycles;
    start_error_pair("bad_length");
    first_count = base_errors;
    target      = round_edge + event_arrival + offset;

    // Counters read just ahead of the aimed edge
    if (pclk_edges < target - 16)
      wait (pclk_edges >= target - 16);
    read_counters();
    if (pclk_edges >= target - 1)
      fail($sformatf("event reset round %0d: edge %0d passed before the core reset", round,
                     target - round_edge));
    wait (pclk_edges >= target - 1);
    repeated = section_first_cycle.size() > 0 &&
               section_first_cycle[0] - round_cycle == event_output;
    where = repeated ? "timing as in the first round" : "timing not repeated";
    $display("event reset round %0d: rst_core_n %0.1f ns before pclk edge %0d of the round, %s",
             round, EVENT_RESET_LEAD_NS, target - round_edge, where);
    @(negedge pclk);
    source_active = 1'b0;
    #(pclk_half_ns - EVENT_RESET_LEAD_NS);
    rst_core_n = 1'b0;
    #200;
    rst_core_n = 1'b1;
    #5000;

    if (rise_edge == target)
      where = "arrived in the cycle of the reset";
    else if (rise_edge > round_edge)
      where = $sformatf("arrived at edge %0d", rise_edge - round_edge);
    else
      where = "did not arrive";
    if (rise_edge == target || (offset == 0 && repeated)) begin
      event_hits++;
      $display("event reset round %0d: rst_core_n fell in the arrival cycle, decode error %s",
               round, where);
    end else begin
      $display("event reset round %0d: decode error %s", round, where);
    end

    // Each count moved by its event or not at all
    apb_read(ERROR_COUNT, errors);
    apb_read(IRQ_STATUS, status);
    if (errors !== first_count && errors !== 32'(16'(first_count + 32'h1)))
      fail($sformatf("event reset round %0d: ERROR_COUNT reads %0d, expected %0d or %0d", round,
                     errors, first_count, 16'(first_count + 32'h1)));
    if ((errors !== first_count) !== status[2])
      fail($sformatf("event reset round %0d: ERROR_COUNT %0d with IRQ_STATUS 0x%0h", round, errors,
                     status));
    check_counter_moved(PAIR_COUNT,    base_pairs,    "PAIR_COUNT");
    check_counter_moved(SECTION_COUNT, base_sections, "SECTION_COUNT");
    check_counter_moved(INPUT_PACKETS, base_packets,  "INPUT_PACKETS");
    check_irq(|(status & irq_mask), "irq after a core reset at an event arrival");
  endtask

  task automatic test_reset_event();
    int     offsets [3] = '{-1, 0, 1};
    longint round_edge;
    longint round_cycle;

    irq_mask = DECODE_ERROR;

    // Arrival edge of the first decode error
    reset_domains();
    align_clocks();
    round_edge  = pclk_edges;
    round_cycle = core_cycles;
    start_error_pair("bad_length");
    wait_error_arrival(round_edge);
    event_arrival = rise_edge - round_edge;
    if (section_first_cycle.size() == 0)
      fail("bad_length: the first decode error arrived before any TH output");
    else
      event_output = section_first_cycle[0] - round_cycle;
    wait_pairs_done(1, (case_sections + 8) * section_budget_us);
    check_case_end(1, 32'h0);
    source_active = 1'b0;
    $display("event reset: first decode error at pclk edge %0d of the round", event_arrival);

    foreach (offsets[i])
      event_reset_round(i, offsets[i]);
    $display("event reset: %0d of %0d core resets fell in an arrival cycle", event_hits,
             $size(offsets));
    if (event_hits == 0)
      fail("no rst_core_n fell inside the pclk cycle in which an event arrived");
    reset_domains();
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  function automatic int watchdog_limit_us(string name);
    case (name)
      "workload":     return 3000;
      "backpressure": return 6000;
      "throttle":     return 6000;
      default:        return 5000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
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
        run_cases('{"cut_section", "bad_length", "overrun", "short_last_unit", "foreign_codes"});
      end
      "stream_close":
        test_stream_close();
      "reset_core":
        test_stream_reset(1'b0);
      "reset_mem":
        test_stream_reset(1'b1);
      "reset_phases": begin
        source_gap_percent = 10;
        sink_ready_percent = 80;
        test_reset_phases();
        test_slow_core_resets();
      end
      "reset_apb":
        test_apb_reset();
      "reset_pair_start":
        test_reset_pair_start();
      "reset_writes":
        test_reset_writes();
      "reset_next_pair":
        test_reset_next_pair();
      "reset_event":
        test_reset_event();
      "registers":
        test_registers();
      "error_clear":
        test_error_clear();
      default:
        fail({"unknown test ", name});
    endcase
  endtask

  // Sign-off takes at most twelve runs, so +test= may list several tests,
  // separated by commas, which run in order.
  initial begin
    string tests [$];
    int    first;
    int    watchdog_us;

    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 32'h1;

    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    watchdog_us = 0;
    foreach (tests[i])
      watchdog_us += watchdog_limit_us(tests[i]);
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
    foreach (tests[i])
      run_test(tests[i]);
    finish_bench();
  end

endmodule
