// ===========================================================================
// emporia_wvd_tb_pkg.sv: register map and reporting of the testbench
// ===========================================================================

package emporia_wvd_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // =========================================================================
  // Register map
  // =========================================================================

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] CONTROL       = 12'h004;
  localparam logic [11:0] FORMAT        = 12'h008;
  localparam logic [11:0] GEOMETRY      = 12'h00C;
  localparam logic [11:0] STATUS        = 12'h010;
  localparam logic [11:0] IRQ_STATUS    = 12'h014;
  localparam logic [11:0] IRQ_ENABLE    = 12'h018;
  localparam logic [11:0] PAIR_COUNT    = 12'h01C;
  localparam logic [11:0] SECTION_COUNT = 12'h020;
  localparam logic [11:0] ERROR_COUNT   = 12'h024;
  localparam logic [11:0] INPUT_PACKETS = 12'h028;

  localparam logic [31:0] ID_VALUE       = 32'h5756_4402;
  localparam logic [31:0] GEOMETRY_RESET = 32'h0438_0008;

  localparam logic [31:0] PAIR_DONE    = 32'h1;
  localparam logic [31:0] HEADER_ERROR = 32'h2;
  localparam logic [31:0] DECODE_ERROR = 32'h4;
  localparam logic [31:0] ABORT        = 32'h8;

  // =========================================================================
  // Reporting and random numbers
  // =========================================================================

  localparam int ERROR_PRINTS = 40;

  int          error_count  = 0;
  string       first_error  = "";
  string       test_name    = "workload";
  logic [31:0] random_state = 32'h2545_F491;

  function automatic void fail(string message);
    if (error_count == 0)
      first_error = message;
    error_count++;
    if (error_count <= ERROR_PRINTS)
      $display("%t ERROR %s", $realtime, message);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // $finish lets the calling process run on until it waits, so the task
  // waits itself to keep any later line from following the verdict.
  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d checks failed, first: %s", test_name, error_count,
               first_error);
      $error("testbench checks failed");
    end
    $finish;
    #1;
  endtask

endpackage
