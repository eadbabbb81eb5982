// =============================================================================
// ceq.sv
// Chip-level LMMSE equalizer, top level
// =============================================================================

module ceq
  import ceq_pkg::*;
(
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // West: antenna samples
  input  logic        smp_valid,
  input  logic        smp_odd,
  input  logic        smp_slot,
  input  logic [7:0]  smp_a0_i,
  input  logic [7:0]  smp_a0_q,
  input  logic [7:0]  smp_a1_i,
  input  logic [7:0]  smp_a1_q,

  // North: path estimates
  input  logic        pe_valid,
  output logic        pe_ready,
  input  logic [31:0] pe_data,
  input  logic        pe_last,

  // East: equalized chips
  output logic        chp_valid,
  output logic [9:0]  chp_s0_i,
  output logic [9:0]  chp_s0_q,
  output logic [9:0]  chp_s1_i,
  output logic [9:0]  chp_s1_q,

  // South: APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
