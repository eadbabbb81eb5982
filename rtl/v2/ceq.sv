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

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  ceq_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  ceq_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Register file and crossings
  // ---------------------------------------------------------------------------

  logic        cfg_request;
  logic        cfg_acknowledge;
  logic        cfg_pending;
  logic [9:0]  cfg_buf_delay;
  logic [4:0]  cfg_dec_delay;
  logic [3:0]  cfg_scale;
  logic        status_request;
  logic        status_acknowledge;
  logic [3:0]  status_copy;
  logic [31:0] events_copy;
  logic [15:0] update_clocks_copy;

  ceq_apb_regs u_apb_regs (
    .pclk               (pclk),
    .rst_n              (apb_rst_n),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .cfg_request        (cfg_request),
    .cfg_acknowledge    (cfg_acknowledge),
    .cfg_pending        (cfg_pending),
    .cfg_buf_delay      (cfg_buf_delay),
    .cfg_dec_delay      (cfg_dec_delay),
    .cfg_scale          (cfg_scale),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .core_status        (status_copy),
    .core_events        (events_copy),
    .core_update_clocks (update_clocks_copy)
  );

  logic [9:0] buf_delay;
  logic [4:0] dec_delay;
  logic [3:0] scale;
  logic       port_open;

  ceq_cfg_sync u_cfg_sync (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_request     (cfg_request),
    .cfg_acknowledge (cfg_acknowledge),
    .cfg_pending     (cfg_pending),
    .cfg_buf_delay   (cfg_buf_delay),
    .cfg_dec_delay   (cfg_dec_delay),
    .cfg_scale       (cfg_scale),
    .buf_delay       (buf_delay),
    .dec_delay       (dec_delay),
    .scale           (scale),
    .port_open       (port_open)
  );

  logic        taps_active;
  logic        shadow_complete;
  logic        update_busy;
  logic        west_open;
  logic [7:0]  update_count;
  logic [7:0]  dropped_sets;
  logic [7:0]  overruns;
  logic [7:0]  underruns;
  logic [15:0] update_clocks;

  ceq_status_sync u_status_sync (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status             ({west_open, update_busy, shadow_complete, taps_active}),
    .events             ({underruns, overruns, dropped_sets, update_count}),
    .update_clocks      (update_clocks),
    .status_copy        (status_copy),
    .events_copy        (events_copy),
    .update_clocks_copy (update_clocks_copy)
  );

  // ---------------------------------------------------------------------------
  // Ingest and schedule
  // ---------------------------------------------------------------------------

  logic        chip_complete;
  logic        running;
  logic        write_slot;
  logic        write_request;
  logic [9:0]  write_position;
  logic [63:0] write_data;
  logic [9:0]  written_positions;
  logic [11:0] slot_age;
  logic        slot_known;

  ceq_ingest u_ingest (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .port_open         (port_open),
    .smp_valid         (smp_valid),
    .smp_odd           (smp_odd),
    .smp_slot          (smp_slot),
    .smp_a0_i          (smp_a0_i),
    .smp_a0_q          (smp_a0_q),
    .smp_a1_i          (smp_a1_i),
    .smp_a1_q          (smp_a1_q),
    .west_open         (west_open),
    .write_slot        (write_slot),
    .running           (running),
    .chip_complete     (chip_complete),
    .write_request     (write_request),
    .write_position    (write_position),
    .write_data        (write_data),
    .written_positions (written_positions),
    .slot_age          (slot_age),
    .slot_known        (slot_known),
    .overruns          (overruns),
    .underruns         (underruns)
  );

  logic       swap_slot;
  logic       chip_read_slot;
  logic       chip_read_first;
  logic       tap_read_slot;
  logic [4:0] tap_index;
  logic       shadow_slot;
  logic [9:0] source_position;
  logic [3:0] position_scale;
  logic       position_boundary;
  logic       sources_written;

  ceq_schedule u_schedule (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .chip_complete     (chip_complete),
    .write_position    (write_position),
    .written_positions (written_positions),
    .slot_age          (slot_age),
    .slot_known        (slot_known),
    .buf_delay         (buf_delay),
    .scale             (scale),
    .running           (running),
    .write_slot        (write_slot),
    .swap_slot         (swap_slot),
    .chip_read_slot    (chip_read_slot),
    .chip_read_first   (chip_read_first),
    .tap_read_slot     (tap_read_slot),
    .tap_index         (tap_index),
    .shadow_slot       (shadow_slot),
    .source_position   (source_position),
    .position_scale    (position_scale),
    .position_boundary (position_boundary),
    .sources_written   (sources_written)
  );

  // ---------------------------------------------------------------------------
  // Chip buffer and tap store
  // ---------------------------------------------------------------------------

  logic        chip_valid;
  logic [63:0] chip_data;

  ceq_chip_buffer u_chip_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_request   (write_request),
    .write_position  (write_position),
    .write_data      (write_data),
    .read_slot       (chip_read_slot),
    .read_first      (chip_read_first),
    .source_position (source_position),
    .read_valid      (chip_valid),
    .read_data       (chip_data)
  );

  logic         shadow_valid;
  logic [4:0]   shadow_index;
  logic [127:0] shadow_data;
  logic         shadow_ready;
  logic         tap_valid;
  logic         tap_first;
  logic         tap_last;
  logic [63:0]  tap_data;
  logic         output_valid;
  logic         swap_pending;

  ceq_tap_store u_tap_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .swap_slot         (swap_slot),
    .write_slot        (write_slot),
    .read_slot         (tap_read_slot),
    .read_index        (tap_index),
    .shadow_slot       (shadow_slot),
    .position_boundary (position_boundary),
    .sources_written   (sources_written),
    .shadow_valid      (shadow_valid),
    .shadow_index      (shadow_index),
    .shadow_data       (shadow_data),
    .shadow_ready      (shadow_ready),
    .tap_valid         (tap_valid),
    .tap_first         (tap_first),
    .tap_last          (tap_last),
    .tap_data          (tap_data),
    .output_valid      (output_valid),
    .taps_active       (taps_active),
    .shadow_complete   (shadow_complete),
    .swap_pending      (swap_pending)
  );

  // ---------------------------------------------------------------------------
  // FIR lanes and chip output
  // ---------------------------------------------------------------------------

  ceq_fir u_fir (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .chip_valid     (chip_valid),
    .chip_data      (chip_data),
    .tap_valid      (tap_valid),
    .tap_first      (tap_first),
    .tap_last       (tap_last),
    .tap_data       (tap_data),
    .position_scale (position_scale),
    .output_valid   (output_valid),
    .chp_valid      (chp_valid),
    .chp_s0_i       (chp_s0_i),
    .chp_s0_q       (chp_s0_q),
    .chp_s1_i       (chp_s1_i),
    .chp_s1_q       (chp_s1_q)
  );

  // ---------------------------------------------------------------------------
  // Tap update
  // ---------------------------------------------------------------------------

  ceq_solver u_solver (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port_open     (port_open),
    .dec_delay     (dec_delay),
    .pe_valid      (pe_valid),
    .pe_ready      (pe_ready),
    .pe_data       (pe_data),
    .pe_last       (pe_last),
    .shadow_valid  (shadow_valid),
    .shadow_index  (shadow_index),
    .shadow_data   (shadow_data),
    .shadow_ready  (shadow_ready),
    .swap_pending  (swap_pending),
    .update_busy   (update_busy),
    .update_count  (update_count),
    .dropped_sets  (dropped_sets),
    .update_clocks (update_clocks)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
