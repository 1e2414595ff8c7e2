// ============================================================================
// line_buffer_control.sv
// Line-buffer port steering for the two passes
// ============================================================================

module line_buffer_control (
    // Prepass
    input  logic        prepass_band,
    input  logic        prepass_write_enable,
    input  logic [8:0]  prepass_write_address,
    input  logic [31:0] prepass_write_data,
    input  logic        prepass_read_enable,
    input  logic [8:0]  prepass_read_address,
    output logic [31:0] prepass_read_data,

    // Level-1 pass
    input  logic        level1_band,
    input  logic        level1_write_enable,
    input  logic [8:0]  level1_write_address,
    input  logic [31:0] level1_write_data,
    input  logic        level1_read_enable,
    input  logic [8:0]  level1_read_address,
    output logic [31:0] level1_read_data,

    // LB0 (TL) and LB1 (TH)
    output logic        lb0_write_enable,
    output logic [8:0]  lb0_write_address,
    output logic [31:0] lb0_write_data,
    output logic        lb0_read_enable,
    output logic [8:0]  lb0_read_address,
    input  logic [31:0] lb0_read_data,
    output logic        lb1_write_enable,
    output logic [8:0]  lb1_write_address,
    output logic [31:0] lb1_write_data,
    output logic        lb1_read_enable,
    output logic [8:0]  lb1_read_address,
    input  logic [31:0] lb1_read_data
);

    // ==== Write ports ========================================================

    logic prepass_writes_lb0;
    logic prepass_writes_lb1;

    assign prepass_writes_lb0 = prepass_write_enable && !prepass_band;
    assign prepass_writes_lb1 = prepass_write_enable && prepass_band;

    assign lb0_write_enable  = prepass_writes_lb0 || (level1_write_enable && !level1_band);
    assign lb0_write_address = prepass_writes_lb0 ? prepass_write_address : level1_write_address;
    assign lb0_write_data    = prepass_writes_lb0 ? prepass_write_data    : level1_write_data;
    assign lb1_write_enable  = prepass_writes_lb1 || (level1_write_enable && level1_band);
    assign lb1_write_address = prepass_writes_lb1 ? prepass_write_address : level1_write_address;
    assign lb1_write_data    = prepass_writes_lb1 ? prepass_write_data    : level1_write_data;

    // ==== Read ports =========================================================

    logic prepass_reads_lb0;
    logic prepass_reads_lb1;

    assign prepass_reads_lb0 = prepass_read_enable && !prepass_band;
    assign prepass_reads_lb1 = prepass_read_enable && prepass_band;

    assign lb0_read_enable  = prepass_reads_lb0 || (level1_read_enable && !level1_band);
    assign lb0_read_address = prepass_reads_lb0 ? prepass_read_address : level1_read_address;
    assign lb1_read_enable  = prepass_reads_lb1 || (level1_read_enable && level1_band);
    assign lb1_read_address = prepass_reads_lb1 ? prepass_read_address : level1_read_address;

    // Each pass keeps its band for the whole section, so the data select
    // needs no delay to match the read.
    assign prepass_read_data = prepass_band ? lb1_read_data : lb0_read_data;
    assign level1_read_data  = level1_band  ? lb1_read_data : lb0_read_data;

endmodule
