--- a/tb/emporia_wvd_tb.sv
+++ b/tb/emporia_wvd_tb.sv
@@ -1064,8 +1064,7 @@
 
   task automatic test_registers();
     logic [11:0] unmapped  [6] = '{12'h02C, 12'h030, 12'h0FC, 12'h400, 12'hFFC, 12'h006};
-    logic [11:0] read_only [6] = '{ID, STATUS, PAIR_COUNT, SECTION_COUNT, ERROR_COUNT,
-                                   INPUT_PACKETS};
+    logic [11:0] read_only [5] = '{ID, STATUS, PAIR_COUNT, SECTION_COUNT, INPUT_PACKETS};
 
     // Reset values
     apb_check(ID,            ID_VALUE,       "ID");
@@ -1188,6 +1187,266 @@
   endtask
 
   // =========================================================================
+  // ERROR_COUNT clear
+  // =========================================================================
+
+  // Clearing writes and error arrivals by pclk edge. irq is read at the
+  // falling edge, where it holds the value that the rising edge gave it, and
+  // it rises at the edge that ends the cycle in which an error arrived.
+  localparam int ARRIVAL_LIMIT = 8000;
+
+  longint pclk_edges         = 0;
+  longint clear_edge         = -1;
+  longint setup_edge         = -1;
+  int     clear_writes       = 0;
+  longint rise_edge          = -1;
+  bit     rise_in_clear      = 1'b0;
+  bit     rise_in_setup      = 1'b0;
+  int     clears_before_rise = 0;
+  logic   irq_before         = 1'b0;
+
+  always @(posedge pclk) begin
+    pclk_edges++;
+    if (apb_psel && !apb_penable)
+      setup_edge = pclk_edges;
+    if (apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1 &&
+        apb_paddr == ERROR_COUNT) begin
+      clear_edge = pclk_edges;
+      clear_writes++;
+    end
+  end
+
+  always @(negedge pclk) begin
+    if (irq === 1'b1 && irq_before !== 1'b1) begin
+      rise_edge          = pclk_edges;
+      rise_in_clear      = clear_edge == pclk_edges;
+      rise_in_setup      = setup_edge == pclk_edges;
+      clears_before_rise = clear_writes - int'(rise_in_clear);
+    end
+    irq_before = irq;
+  end
+
+  longint arrival_spacing = 0;
+  int     stream_met      = 0;
+  int     stream_cleared  = 0;
+  int     aimed_met       = 0;
+
+  task automatic start_error_pair(string name);
+    load_case(name);
+    configure_case();
+    scoreboard_start(1);
+    source_start(1);
+    enable_pairs(1, (case_sections + 8) * section_budget_us);
+  endtask
+
+  task automatic end_error_pair(logic [31:0] expected);
+    wait_pairs_done(1, (case_sections + 8) * section_budget_us);
+    base_errors = 32'(16'(int'(expected) - case_error_count));
+    check_case_end(1, 32'h0);
+    source_active = 1'b0;
+  endtask
+
+  task automatic wait_error_arrival(longint after_edge);
+    for (int waited = 0; rise_edge <= after_edge; waited++) begin
+      if (waited == ARRIVAL_LIMIT) begin
+        fail($sformatf("case %s: no error arrival raised irq within %0d pclk cycles", case_name,
+                       ARRIVAL_LIMIT));
+        report_state();
+        finish_bench();
+      end
+      @(posedge pclk);
+    end
+    @(negedge pclk);
+  endtask
+
+  task automatic clear_until_arrival(int phase);
+    repeat (phase) @(negedge pclk);
+    for (int writes = 0; irq !== 1'b1; writes++) begin
+      if (writes == ARRIVAL_LIMIT / 3) begin
+        fail($sformatf("case %s: no error arrival raised irq during %0d clearing writes",
+                       case_name, writes));
+        report_state();
+        finish_bench();
+      end
+      apb_write(ERROR_COUNT, random_below(32'hFFFF_FFFF), 4'(random_below(16)));
+    end
+  endtask
+
+  // A clearing write after the arrival leaves 0. One in the arrival cycle
+  // leaves the arrived event, one before it leaves the event alone, and
+  // with none the event adds to the count at the start.
+  task automatic check_arrival(int clears_at_start, logic [31:0] count_at_start,
+                               output logic [31:0] expected);
+    string       cycle;
+    logic [31:0] count;
+
+    if (clear_edge > rise_edge)
+      expected = 32'h0;
+    else if (rise_in_clear || clears_before_rise > clears_at_start)
+      expected = 32'h1;
+    else
+      expected = 32'(16'(count_at_start + 32'h1));
+
+    if (rise_in_clear)
+      cycle = "the access phase of a clearing write";
+    else if (rise_in_setup)
+      cycle = "a setup phase";
+    else
+      cycle = "a cycle with no transfer phase";
+    apb_read(ERROR_COUNT, count);
+    $display("case %s: error arrived at pclk edge %0d in %s, last clear at edge %0d, %s %0d",
+             case_name, rise_edge, cycle, clear_edge, "ERROR_COUNT", count);
+    if (count !== expected)
+      fail($sformatf("case %s: ERROR_COUNT reads %0d after an error arrived in %s, expected %0d",
+                     case_name, count, cycle, expected));
+  endtask
+
+  // Each arrival meets back-to-back clearing writes, which start at a phase
+  // that moves by one cycle from arrival to arrival
+  task automatic stream_clear_round(string name, int round);
+    longint      armed;
+    longint      first_rise;
+    int          clears_at_start;
+    logic [31:0] count;
+
+    armed = pclk_edges;
+    start_error_pair(name);
+    count = base_errors;
+    for (int arrival = 0; arrival < case_error_count; arrival++) begin
+      clears_at_start = clear_writes;
+      clear_until_arrival((round + arrival) % 3);
+      wait_error_arrival(armed);
+      check_arrival(clears_at_start, count, count);
+      if (rise_in_clear && clear_edge == rise_edge)
+        stream_met++;
+      else if (clear_edge > rise_edge)
+        stream_cleared++;
+
+      if (arrival == 0)
+        first_rise = rise_edge;
+      else
+        arrival_spacing = rise_edge - first_rise;
+      if (arrival + 1 < case_error_count) begin
+        apb_write(IRQ_STATUS, HEADER_ERROR | DECODE_ERROR);
+        armed = pclk_edges;
+      end
+    end
+    end_error_pair(count);
+  endtask
+
+  // The first error of bad_length is left counted, and one clearing write is
+  // placed at the edge where the second is expected, offset by a few cycles.
+  // The count is above zero before that write, so a clear that adds the
+  // arrived event to the old count reads wrong, as does one that drops it.
+  task automatic aimed_clear_round(int offset);
+    longint      armed;
+    longint      first_rise;
+    longint      target;
+    int          clears_at_start;
+    logic [31:0] count;
+
+    armed = pclk_edges;
+    start_error_pair("bad_length");
+    wait_error_arrival(armed);
+    first_rise = rise_edge;
+    check_counter(ERROR_COUNT, base_errors, 1, "ERROR_COUNT after the first error");
+    count = 32'(16'(base_errors + 32'h1));
+
+    apb_write(IRQ_STATUS, DECODE_ERROR);
+    armed           = pclk_edges;
+    clears_at_start = clear_writes;
+    target          = first_rise + arrival_spacing + offset;
+    if (target - 2 <= pclk_edges)
+      fail($sformatf("aimed clear: edge %0d has passed", target));
+    wait (pclk_edges >= target - 2);
+    apb_write(ERROR_COUNT, random_below(32'hFFFF_FFFF), 4'(random_below(16)));
+
+    wait_error_arrival(armed);
+    check_arrival(clears_at_start, count, count);
+    if (rise_in_clear && clear_edge == rise_edge)
+      aimed_met++;
+    end_error_pair(count);
+  endtask
+
+  task automatic test_error_clear();
+    string       counted      [3] = '{"cut_section", "missing_th", "overrun"};
+    logic [31:0] clear_data   [3] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0003};
+    logic [3:0]  clear_strobe [3] = '{4'hF, 4'h0, 4'b0001};
+    string       streamed     [5] = '{"bad_length", "missing_tl", "bad_length", "repeated_section",
+                                      "bad_length"};
+    int          offsets      [4] = '{0, -1, 1, 0};
+    logic [31:0] count;
+
+    irq_mask = HEADER_ERROR | DECODE_ERROR;
+    apb_check(ID, ID_VALUE, "ID");
+
+    // Counted errors cleared by any data and strobes
+    foreach (counted[i]) begin
+      run_case(counted[i]);
+      apb_read(ERROR_COUNT, count);
+      if (count == 32'h0)
+        fail($sformatf("case %s: no error counted before the clearing write", case_name));
+
+      // Reads and writes of other addresses leave the count
+      if (i == 0) begin
+        apb_write(CONTROL, 32'h0);
+        apb_write(FORMAT, case_format());
+        apb_write(GEOMETRY, case_geometry());
+        apb_write(IRQ_STATUS, 32'h0);
+        apb_write(IRQ_ENABLE, irq_mask);
+        apb_write_refused(ID, 32'h0);
+        apb_write_refused(SECTION_COUNT, 32'h0);
+        apb_write_refused(INPUT_PACKETS, 32'h0);
+        apb_write_refused(12'h025, 32'h0);
+        apb_write_refused(12'h026, 32'h0);
+        apb_write_refused(12'h424, 32'h0);
+        apb_check(ERROR_COUNT, count, "ERROR_COUNT after reads and writes of other addresses");
+      end
+
+      apb_write(ERROR_COUNT, clear_data[i], clear_strobe[i]);
+      apb_check(ERROR_COUNT, 32'h0, $sformatf("ERROR_COUNT after writing 0x%08h with strobes %4b",
+                                              clear_data[i], clear_strobe[i]));
+      #2000;
+      apb_check(ERROR_COUNT, 32'h0, "ERROR_COUNT 2 us after the clearing write");
+    end
+
+    // Clearing write as the first access after presetn. presetn clears the
+    // count as well, so later errors show that it counts from 0.
+    run_case("missing_tl");
+    @(negedge pclk);
+    #3.3;
+    presetn = 1'b0;
+    repeat (4) @(posedge pclk);
+    @(negedge pclk);
+    apb_release = 1'b1;
+    apb_write(ERROR_COUNT, 32'hFFFF_FFFF);
+    if (apb_waits != 1)
+      fail($sformatf("clearing write in the first cycle after presetn took %0d wait states, %s",
+                     apb_waits, "expected 1"));
+    apb_check(ERROR_COUNT, 32'h0, "ERROR_COUNT after a clearing write in the first cycle");
+    apb_check(ID, ID_VALUE, "ID after presetn");
+
+    // Error arrivals in clearing writes
+    foreach (streamed[i])
+      stream_clear_round(streamed[i], i);
+    $display("back-to-back clears: %0d arrivals in an access phase, %0d cleared after it",
+             stream_met, stream_cleared);
+    if (stream_met == 0)
+      fail("no error arrived in the access phase of a back-to-back clearing write");
+    if (stream_cleared == 0)
+      fail("no error arrived ahead of the access phase of a back-to-back clearing write");
+
+    // Arrivals met by one clearing write over a nonzero count
+    if (arrival_spacing == 0)
+      fail("no spacing measured between the two errors of bad_length");
+    foreach (offsets[i])
+      aimed_clear_round(offsets[i]);
+    $display("aimed clears: %0d arrivals in the access phase", aimed_met);
+    if (aimed_met == 0)
+      fail("no error arrived in the access phase of an aimed clearing write");
+  endtask
+
+  // =========================================================================
   // Run
   // =========================================================================
 
@@ -1280,6 +1539,13 @@
         test_apb_reset();
       "registers":
         test_registers();
+      "error_clear":
+        test_error_clear();
+      // Sign-off takes at most twelve runs, so one run holds both tests
+      "registers,error_clear": begin
+        test_registers();
+        test_error_clear();
+      end
       default:
         fail({"unknown test ", test_name});
     endcase
--- a/tb/emporia_wvd_tb_pkg.sv
+++ b/tb/emporia_wvd_tb_pkg.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] ERROR_COUNT   = 12'h024;
   localparam logic [11:0] INPUT_PACKETS = 12'h028;
 
-  localparam logic [31:0] ID_VALUE       = 32'h5756_4401;
+  localparam logic [31:0] ID_VALUE       = 32'h5756_4402;
   localparam logic [31:0] GEOMETRY_RESET = 32'h0438_0008;
 
   localparam logic [31:0] PAIR_DONE    = 32'h1;
