// =============================================================================
// stage_binds.sv
// Stage and bank monitors bound into the design
// =============================================================================

// Release 2.0 clocks the stages and banks below on the engine or core clock.
// STAGE_GATES names the clocks of the engine's stage gates, and BANK_GATES
// those of the gates on the banks outside the engine.

// A clock name that the RTL lacks must fail, not become an implicit net
`default_nettype none

`ifdef STAGE_GATES
  `define STAGE_CLOCK(gated, engine) gated
`else
  `define STAGE_CLOCK(gated, engine) engine
`endif

`ifdef BANK_GATES
  `define BANK_CLOCK(gated) gated
`else
  `define BANK_CLOCK(gated) clk
`endif

// -----------------------------------------------------------------------------
// MAC units
// -----------------------------------------------------------------------------

bind ceq_cmac mac_stage_monitor #(
  .OPERAND_FLOPS     ($bits(operand_first) + $bits(operand_last) + $bits(operand_subtract)
                      + $bits(operand_conjugate_x) + $bits(operand_conjugate_y) + $bits(operand_x_re)
                      + $bits(operand_x_im) + $bits(operand_y_re) + $bits(operand_y_im)
                      + $bits(operand_preload_re) + $bits(operand_preload_im) + $bits(operand_shift)
                      + $bits(operand_tag)),
  .PRODUCT_FLOPS     ($bits(product_first) + $bits(product_last) + $bits(product_subtract)
                      + $bits(product_conjugate_y) + $bits(product_negate_re) + $bits(product_negate_im)
                      + $bits(product_re_1) + $bits(product_re_2) + $bits(product_im_1) + $bits(product_im_2)
                      + $bits(product_preload_re) + $bits(product_preload_im) + $bits(product_shift)
                      + $bits(product_tag)),
  .TERM_FLOPS        ($bits(term_first) + $bits(term_last) + $bits(term_subtract_re) + $bits(term_subtract_im)
                      + $bits(term_re) + $bits(term_im) + $bits(term_upper_re) + $bits(term_upper_im)
                      + $bits(term_half) + $bits(term_shift) + $bits(term_tag)),
  .ACCUMULATOR_FLOPS ($bits(accumulator_re) + $bits(accumulator_im)),
  .ACCUMULATE_FLOPS  ($bits(accumulate_shift) + $bits(accumulate_tag)),
  .ROUND_FLOPS       ($bits(round_over_re) + $bits(round_over_im) + $bits(round_sign_re) + $bits(round_sign_im)
                      + $bits(round_re) + $bits(round_im) + $bits(round_tag)),
  .RESULT_FLOPS      ($bits(result_re) + $bits(result_im) + $bits(result_tag))
) u_stage_monitor (
  .clk              (clk),
  .rst_n            (rst_n),
  .valid            (valid),
  .operand_valid    (operand_valid),
  .product_valid    (product_valid),
  .term_valid       (term_valid),
  .term_last        (term_last),
  .accumulate_valid (accumulate_valid),
  .round_valid      (round_valid),
  .operand_clk      (`STAGE_CLOCK(operand_clk, clk)),
  .product_clk      (`STAGE_CLOCK(product_clk, clk)),
  .term_clk         (`STAGE_CLOCK(term_clk, clk)),
  .accumulator_clk  (accumulate_clk),
  .accumulate_clk   (`STAGE_CLOCK(last_term_clk, clk)),
  .round_clk        (`STAGE_CLOCK(round_clk, clk)),
  .result_clk       (`STAGE_CLOCK(result_clk, clk))
);

// -----------------------------------------------------------------------------
// Sequencer and operand path
// -----------------------------------------------------------------------------

bind ceq_seq sequencer_stage_monitor #(
  .WIDTH ($bits(slot))
) u_stage_monitor (
  .clk      (clk),
  .rst_n    (rst_n),
  .issue    (issue),
  .slot_clk (`STAGE_CLOCK(slot_clk, clk))
);

bind ceq_solver solver_stage_monitor #(
  .OPERAND_WIDTH ($bits(slot_access)),
  .MEMORIES      (MEMORIES),
  .HELD_FLOPS    ($bits(held_memory) + $bits(held_address) + $bits(held_data))
) u_stage_monitor (
  .engine_clk         (engine_clk),
  .rst_n              (rst_n),
  .slot_issue_operand (slot_issue.operand),
  .slot_access        (slot_access),
  .memory_enable      (memory_enable),
  .memory_write       (memory_write),
  .collision          (collision),
  .access_clk         (`STAGE_CLOCK(access_clk, engine_clk)),
  .operand_clk        (`STAGE_CLOCK(operand_clk, engine_clk)),
  .read_clk           (`STAGE_CLOCK(read_clk, {MEMORIES{engine_clk}})),
  .held_clk           (`STAGE_CLOCK(held_clk, engine_clk))
);

bind ceq_work_array array_stage_monitor #(
  .INDEX_BITS (INDEX_BITS),
  .SELECT_A   (WORDS),
  .SELECT_B   ($countones(READ_B_WORDS)),
  .HELD_FLOPS ($bits(held_index) + $bits(held_data))
) u_stage_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .read_index_a   (read_index_a),
  .read_index_b   (read_index_b),
  .write_enable_a (write_enable_a),
  .write_enable_b (write_enable_b),
  .select_a_clk   (clk),
  .select_b_clk   (clk),
  .held_clk       (`STAGE_CLOCK(held_clk, clk))
);

// -----------------------------------------------------------------------------
// Banks outside the engine
// -----------------------------------------------------------------------------

bind ceq_fir fir_bank_monitor #(
  .CHIP_FLOPS    (ELEMENTS * ($bits(g_lane[0].u_lane.chip_i) + $bits(g_lane[0].u_lane.chip_q))),
  .TAP_FLOPS     (ELEMENTS * ($bits(g_lane[0].u_lane.tap_i) + $bits(g_lane[0].u_lane.tap_q))),
  .PRODUCT_FLOPS (ELEMENTS * ($bits(g_lane[0].u_lane.product_i) + $bits(g_lane[0].u_lane.product_q))),
  .LANE_FLOPS    (ELEMENTS * ($bits(g_lane[0].u_lane.current_i) + $bits(g_lane[0].u_lane.current_q)
                              + $bits(g_lane[0].u_lane.other_i) + $bits(g_lane[0].u_lane.other_q))),
  .SCALE_FLOPS   ($bits(chip_scale_valid) + $bits(chip_scale) + $bits(rounding)),
  .SUM_FLOPS     ($bits(sum_i) + $bits(sum_q)),
  .STREAM0_FLOPS ($bits(stream0_i) + $bits(stream0_q)),
  .OUTPUT_FLOPS  ($bits(chp_s0_i) + $bits(chp_s0_q) + $bits(chp_s1_i) + $bits(chp_s1_q))
) u_bank_monitor (
  .clk          (clk),
  .rst_n        (rst_n),
  .chip_valid   (chip_valid),
  .tap_valid    (tap_valid),
  .tap_first    (tap_first),
  .product_load (product_load),
  .lane_enable  (lane_enable),
  .sum_enable   (sum_enable),
  .sum_load     (sum_load),
  .chip_present (chip_present),
  .chp_valid    (chp_valid),
  .chip_clk     (chip_clk),
  .tap_clk      (tap_clk),
  .product_clk  (product_clk),
  .lane_clk     (lane_clk),
  .scale_clk    (scale_clk),
  .sum_clk      (sum_clk),
  .stream0_clk  (stream0_clk),
  .output_clk   (`BANK_CLOCK(output_clk))
);

bind ceq_chip_buffer chip_buffer_bank_monitor #(
  .ADDRESS_FLOPS ($bits(chip_address)),
  .WRITE_FLOPS   ($bits(bank_write_data)),
  .BANK_FLOPS    ($bits(bank0_data)),
  .SELECT_FLOPS  ($bits(read_data))
) u_bank_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .access        (access),
  .write_request (write_request),
  .access_read_1 (access_read_1),
  .access_bank_1 (access_bank_1),
  .access_read_2 (access_read_2),
  .address_clk   (address_clk),
  .write_clk     (write_clk),
  .bank0_clk     (`BANK_CLOCK(bank0_clk)),
  .bank1_clk     (`BANK_CLOCK(bank1_clk)),
  .select_clk    (select_clk)
);

bind ceq_tap_store tap_store_bank_monitor #(
  .WRITE_FLOPS ($bits(tap_write_data)),
  .PIN_FLOPS   ($bits(tap_data))
) u_bank_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .shadow_write  (shadow_write),
  .access_read_1 (access_read_1),
  .write_clk     (write_clk),
  .pin_clk       (clk)
);

bind ceq_ingest ingest_bank_monitor #(
  .BEAT_FLOPS     ($bits(beat_data)),
  .EVEN_FLOPS     ($bits(even_data)),
  .HELD_FLOPS     ($bits(held_data)),
  .POSITION_FLOPS ($bits(write_position) + $bits(written_positions) + $bits(slot_age) + $bits(slot_known)),
  .OVERRUN_FLOPS  ($bits(overruns)),
  .UNDERRUN_FLOPS ($bits(underruns))
) u_bank_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .smp_valid      (smp_valid),
  .west_open      (west_open),
  .even_load      (even_load),
  .take_chip      (take_chip),
  .write_slot     (write_slot),
  .overrun_count  (overrun && overruns != 8'hFF),
  .underrun_count (write_slot && !held && underruns != 8'hFF),
  .beat_clk       (`BANK_CLOCK(beat_clk)),
  .even_clk       (even_clk),
  .held_clk       (held_clk),
  .position_clk   (position_clk),
  .overrun_clk    (`BANK_CLOCK(overrun_clk)),
  .underrun_clk   (`BANK_CLOCK(underrun_clk))
);

`default_nettype wire
