// ==========================================================================
// four_state_tb.v: control outputs known after reset
// ==========================================================================

`timescale 1ns/1ps

module four_state_tb;
    reg         clk_core = 1'b0;
    reg         clk_mem  = 1'b0;
    reg         pclk     = 1'b0;
    reg         rst_core_n;
    reg         rst_mem_n;
    reg         presetn;
    reg         apb_psel = 1'b0;
    wire        s_axis_tready;
    wire [63:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    wire        m_axis_tuser;
    wire        m_axis_tdest;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire        irq;
    wire [7:0]  scan_out;
    integer     cycle;
    integer     unknown;

    always #6.1725 clk_core = ~clk_core;
    always #5.0    clk_mem  = ~clk_mem;
    always #12.5   pclk     = ~pclk;

    emporia_wvd dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_mem       (clk_mem),
        .rst_mem_n     (rst_mem_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .s_axis_tdata  (64'd0),
        .s_axis_tkeep  (8'hff),
        .s_axis_tlast  (1'b0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tdest  (m_axis_tdest),
        .apb_psel      (apb_psel),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
        .apb_pstrb     (4'd0),
        .apb_pprot     (3'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .irq           (irq),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // A plusarg leaves presetn unknown, to show the check failing
    initial begin
        rst_core_n = 1'b0;
        rst_mem_n  = 1'b0;
        presetn    = 1'b0;
        if ($test$plusargs("unknown_reset")) begin
            presetn = 1'bx;
        end
        #400;
        rst_core_n = 1'b1;
        rst_mem_n  = 1'b1;
        if (!$test$plusargs("unknown_reset")) begin
            presetn = 1'b1;
        end
        #600;

        // Control outputs after reset
        unknown = 0;
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge pclk);
            if (^{s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdest,
                  apb_pready, apb_pslverr, irq, scan_out} === 1'bx) begin
                if (unknown < 5) begin
                    $display("unknown control output at %0t: tready %b tvalid %b tlast %b tuser %b tdest %b pready %b pslverr %b irq %b scan_out %b",
                             $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
                             m_axis_tdest, apb_pready, apb_pslverr, irq, scan_out);
                end
                unknown = unknown + 1;
            end
        end
        if (unknown == 0) begin
            $display("FOUR-STATE PASS: no control output unknown in 200 pclk cycles after reset");
        end else begin
            $display("FOUR-STATE FAIL: %0d cycles with an unknown control output", unknown);
        end
        $finish;
    end
endmodule
