// ============================================================================
// sram_512x32.sv
// 512x32 SRAM macro with read capture register
// ============================================================================

module sram_512x32 (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data
);

    logic [31:0] macro_read_data;
    logic        read_pending;
    logic [31:0] read_data_q;

    // ==== Macro ==============================================================

    sky130_sram_2kbyte_1rw1r_32x512_8 #(
        .VERBOSE (0)
    ) u_sram (
        .clk0   (clk),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (macro_read_data)
    );

    // ==== Read capture =======================================================

    // dout1 settles after the falling edge, so it is captured here at the
    // macro edge with nothing but the hold mux in front of the flop.
    always_ff @(posedge clk) begin
        read_pending <= read_enable;
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            read_data_q <= macro_read_data;
        end
    end

    assign read_data = read_data_q;

endmodule
