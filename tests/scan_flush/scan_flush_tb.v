// ==========================================================================
// scan_flush_tb.v: shift a pattern through every scan chain
// ==========================================================================

// The chain lengths come from the stitching report (chain_lengths.hex, one
// hex length a line). Each chain gets its own pseudo-random sequence, and
// scan_out must repeat it exactly the chain length later.

`timescale 1ns/1ps

module scan_flush_tb;
    localparam CHAINS = 8;
    localparam SHIFTS = 2048;

    reg              shift_clock = 1'b0;
    reg  [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    reg  [31:0]      lengths [0:CHAINS-1];
    reg  [SHIFTS-1:0] sent [0:CHAINS-1];
    reg  [31:0]      state [0:CHAINS-1];
    integer          shift;
    integer          chain;
    integer          errors;
    integer          checked;

    always #25 shift_clock = ~shift_clock;

    emporia_wvd dut (
        .clk_core      (shift_clock),
        .rst_core_n    (1'b1),
        .clk_mem       (shift_clock),
        .rst_mem_n     (1'b1),
        .pclk          (shift_clock),
        .presetn       (1'b1),
        .s_axis_tdata  (64'd0),
        .s_axis_tkeep  (8'hff),
        .s_axis_tlast  (1'b0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (),
        .m_axis_tdata  (),
        .m_axis_tvalid (),
        .m_axis_tready (1'b1),
        .m_axis_tlast  (),
        .m_axis_tuser  (),
        .m_axis_tdest  (),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
        .apb_pstrb     (4'd0),
        .apb_pprot     (3'd0),
        .apb_prdata    (),
        .apb_pready    (),
        .apb_pslverr   (),
        .irq           (),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    initial begin
        $readmemh("chain_lengths.hex", lengths);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            state[chain] = 32'h1234_5677 + chain * 32'h0101_0101;
            if (lengths[chain] === 32'bx || lengths[chain] + 64 > SHIFTS) begin
                $display("SCAN FLUSH FAIL: chain %0d length %0d unusable", chain, lengths[chain]);
                $finish;
            end
        end
        scan_in = {CHAINS{1'b0}};
        errors  = 0;
        checked = 0;

        // Shift, then compare each output with the bit sent a chain length ago
        for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
            @(negedge shift_clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (shift >= lengths[chain]) begin
                    checked = checked + 1;
                    if (scan_out[chain] !== sent[chain][shift - lengths[chain]]) begin
                        if (errors < 10) begin
                            $display("chain %0d shift %0d: scan_out %b, expected %b", chain, shift,
                                     scan_out[chain], sent[chain][shift - lengths[chain]]);
                        end
                        errors = errors + 1;
                    end
                end
                state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
                scan_in[chain] = state[chain][0];
                sent[chain][shift] = state[chain][0];
            end
        end

        if (errors == 0 && checked > 0) begin
            $display("SCAN FLUSH PASS: %0d bits checked on %0d chains", checked, CHAINS);
        end else begin
            $display("SCAN FLUSH FAIL: %0d of %0d bits wrong", errors, checked);
        end
        $finish;
    end
endmodule
