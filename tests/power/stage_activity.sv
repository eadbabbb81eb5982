// =============================================================================
// stage_activity.sv
// Load and clock counts of register stages and banks
// =============================================================================

// One register stage or bank. A cycle is a rising edge of cycle_clk out of
// reset, the engine clock in the engine and the core clock elsewhere, and the
// stage takes nothing new in it while load is low. stage_clk is the clock at
// the stage's flip-flops, so its edges with load low are the cycles in which
// the stage is clocked without loading.
module stage_activity #(
  parameter string STAGE = "stage",
  parameter int    FLOPS = 0
) (
  input logic cycle_clk,
  input logic stage_clk,
  input logic rst_n,
  input logic load
);

  longint cycles;
  longint idle_cycles;
  longint clocked_idle;

  initial begin
    cycles        = 0;
    idle_cycles   = 0;
    clocked_idle  = 0;
  end

  always @(posedge cycle_clk) begin
    if (rst_n === 1'b1) begin
      cycles++;
      if (load !== 1'b1) begin
        idle_cycles++;
      end
    end
  end

  always @(posedge stage_clk) begin
    if (rst_n === 1'b1 && load !== 1'b1) begin
      clocked_idle++;
    end
  end

  final begin
    $display("STAGE %m %s %0d %0d %0d %0d", STAGE, FLOPS, cycles, idle_cycles, clocked_idle);
  end

endmodule

// -----------------------------------------------------------------------------
// MAC unit stages
// -----------------------------------------------------------------------------

module mac_stage_monitor #(
  parameter int OPERAND_FLOPS     = 0,
  parameter int PRODUCT_FLOPS     = 0,
  parameter int TERM_FLOPS        = 0,
  parameter int ACCUMULATOR_FLOPS = 0,
  parameter int ACCUMULATE_FLOPS  = 0,
  parameter int ROUND_FLOPS       = 0,
  parameter int RESULT_FLOPS      = 0
) (
  input logic clk,
  input logic rst_n,
  input logic valid,
  input logic operand_valid,
  input logic product_valid,
  input logic term_valid,
  input logic term_last,
  input logic accumulate_valid,
  input logic round_valid,
  input logic operand_clk,
  input logic product_clk,
  input logic term_clk,
  input logic accumulator_clk,
  input logic accumulate_clk,
  input logic round_clk,
  input logic result_clk
);

  stage_activity #(.STAGE("operand"), .FLOPS(OPERAND_FLOPS)) u_operand (
    .cycle_clk  (clk),
    .stage_clk  (operand_clk),
    .rst_n      (rst_n),
    .load       (valid)
  );

  stage_activity #(.STAGE("product"), .FLOPS(PRODUCT_FLOPS)) u_product (
    .cycle_clk  (clk),
    .stage_clk  (product_clk),
    .rst_n      (rst_n),
    .load       (operand_valid)
  );

  stage_activity #(.STAGE("term"), .FLOPS(TERM_FLOPS)) u_term (
    .cycle_clk  (clk),
    .stage_clk  (term_clk),
    .rst_n      (rst_n),
    .load       (product_valid)
  );

  stage_activity #(.STAGE("accumulator"), .FLOPS(ACCUMULATOR_FLOPS)) u_accumulator (
    .cycle_clk  (clk),
    .stage_clk  (accumulator_clk),
    .rst_n      (rst_n),
    .load       (term_valid)
  );

  stage_activity #(.STAGE("accumulate"), .FLOPS(ACCUMULATE_FLOPS)) u_accumulate (
    .cycle_clk  (clk),
    .stage_clk  (accumulate_clk),
    .rst_n      (rst_n),
    .load       (term_valid & term_last)
  );

  stage_activity #(.STAGE("round"), .FLOPS(ROUND_FLOPS)) u_round (
    .cycle_clk  (clk),
    .stage_clk  (round_clk),
    .rst_n      (rst_n),
    .load       (accumulate_valid)
  );

  stage_activity #(.STAGE("result"), .FLOPS(RESULT_FLOPS)) u_result (
    .cycle_clk  (clk),
    .stage_clk  (result_clk),
    .rst_n      (rst_n),
    .load       (round_valid)
  );

endmodule

// -----------------------------------------------------------------------------
// Sequencer slot
// -----------------------------------------------------------------------------

// A slot stage has no valid flag of its own. It takes something new only in
// the cycles in which a non-empty slot arrives.
module sequencer_stage_monitor #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] issue,
  input logic             slot_clk
);

  stage_activity #(.STAGE("slot"), .FLOPS(WIDTH)) u_slot (
    .cycle_clk  (clk),
    .stage_clk  (slot_clk),
    .rst_n      (rst_n),
    .load       (issue !== '0)
  );

endmodule

// -----------------------------------------------------------------------------
// Solver operand path
// -----------------------------------------------------------------------------

module solver_stage_monitor #(
  parameter int OPERAND_WIDTH = 1,
  parameter int MEMORIES      = 5,
  parameter int HELD_FLOPS    = 0
) (
  input logic                     engine_clk,
  input logic                     rst_n,
  input logic [OPERAND_WIDTH-1:0] slot_issue_operand,
  input logic [OPERAND_WIDTH-1:0] slot_access,
  input logic [MEMORIES-1:0]      memory_enable,
  input logic [MEMORIES-1:0]      memory_write,
  input logic                     collision,
  input logic                     access_clk,
  input logic                     operand_clk,
  input logic [MEMORIES-1:0]      read_clk,
  input logic                     held_clk
);

  localparam string MEMORY_NAMES [5] = '{"path", "lags", "forward", "backward", "solution"};

  stage_activity #(.STAGE("slot_access"), .FLOPS(OPERAND_WIDTH)) u_access (
    .cycle_clk  (engine_clk),
    .stage_clk  (access_clk),
    .rst_n      (rst_n),
    .load       (slot_issue_operand !== '0)
  );

  stage_activity #(.STAGE("slot_operand"), .FLOPS(OPERAND_WIDTH)) u_operand (
    .cycle_clk  (engine_clk),
    .stage_clk  (operand_clk),
    .rst_n      (rst_n),
    .load       (slot_access !== '0)
  );

  // A read register takes new data in the clock after its macro was read
  logic [MEMORIES-1:0] read_before;

  always @(posedge engine_clk) begin
    read_before <= memory_enable & ~memory_write;
  end

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_read
    stage_activity #(.STAGE({"read_register ", MEMORY_NAMES[memory]}), .FLOPS(32)) u_read (
      .cycle_clk  (engine_clk),
      .stage_clk  (read_clk[memory]),
      .rst_n      (rst_n),
      .load       (read_before[memory])
    );
  end

  stage_activity #(.STAGE("held_write"), .FLOPS(HELD_FLOPS)) u_held (
    .cycle_clk  (engine_clk),
    .stage_clk  (held_clk),
    .rst_n      (rst_n),
    .load       (collision)
  );

endmodule

// -----------------------------------------------------------------------------
// Work-array read selects and held write
// -----------------------------------------------------------------------------

// A select register takes nothing new while its read index stays the same
module array_stage_monitor #(
  parameter int INDEX_BITS   = 6,
  parameter int SELECT_A     = 0,
  parameter int SELECT_B     = 0,
  parameter int HELD_FLOPS   = 0
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [INDEX_BITS-1:0] read_index_a,
  input logic [INDEX_BITS-1:0] read_index_b,
  input logic                  write_enable_a,
  input logic                  write_enable_b,
  input logic                  select_a_clk,
  input logic                  select_b_clk,
  input logic                  held_clk
);

  logic [INDEX_BITS-1:0] index_a;
  logic [INDEX_BITS-1:0] index_b;

  always @(posedge clk) begin
    index_a <= read_index_a;
    index_b <= read_index_b;
  end

  stage_activity #(.STAGE("select_a"), .FLOPS(SELECT_A)) u_select_a (
    .cycle_clk  (clk),
    .stage_clk  (select_a_clk),
    .rst_n      (rst_n),
    .load       (read_index_a !== index_a)
  );

  stage_activity #(.STAGE("select_b"), .FLOPS(SELECT_B)) u_select_b (
    .cycle_clk  (clk),
    .stage_clk  (select_b_clk),
    .rst_n      (rst_n),
    .load       (read_index_b !== index_b)
  );

  stage_activity #(.STAGE("held_write"), .FLOPS(HELD_FLOPS)) u_held (
    .cycle_clk  (clk),
    .stage_clk  (held_clk),
    .rst_n      (rst_n),
    .load       (write_enable_a & write_enable_b)
  );

endmodule

// -----------------------------------------------------------------------------
// FIR lanes and combiner
// -----------------------------------------------------------------------------

module fir_bank_monitor #(
  parameter int CHIP_FLOPS    = 0,
  parameter int TAP_FLOPS     = 0,
  parameter int PRODUCT_FLOPS = 0,
  parameter int LANE_FLOPS    = 0,
  parameter int SCALE_FLOPS   = 0,
  parameter int SUM_FLOPS     = 0,
  parameter int STREAM0_FLOPS = 0,
  parameter int OUTPUT_FLOPS  = 0
) (
  input logic clk,
  input logic rst_n,
  input logic chip_valid,
  input logic tap_valid,
  input logic tap_first,
  input logic product_load,
  input logic lane_enable,
  input logic sum_enable,
  input logic sum_load,
  input logic chip_present,
  input logic chp_valid,
  input logic chip_clk,
  input logic tap_clk,
  input logic product_clk,
  input logic lane_clk,
  input logic scale_clk,
  input logic sum_clk,
  input logic stream0_clk,
  input logic output_clk
);

  stage_activity #(.STAGE("lane chip operands"), .FLOPS(CHIP_FLOPS)) u_chip (
    .cycle_clk  (clk),
    .stage_clk  (chip_clk),
    .rst_n      (rst_n),
    .load       (chip_valid)
  );

  stage_activity #(.STAGE("lane tap operands"), .FLOPS(TAP_FLOPS)) u_tap (
    .cycle_clk  (clk),
    .stage_clk  (tap_clk),
    .rst_n      (rst_n),
    .load       (tap_valid)
  );

  stage_activity #(.STAGE("lane products"), .FLOPS(PRODUCT_FLOPS)) u_product (
    .cycle_clk  (clk),
    .stage_clk  (product_clk),
    .rst_n      (rst_n),
    .load       (product_load)
  );

  stage_activity #(.STAGE("lane accumulators"), .FLOPS(LANE_FLOPS)) u_lane (
    .cycle_clk  (clk),
    .stage_clk  (lane_clk),
    .rst_n      (rst_n),
    .load       (lane_enable)
  );

  stage_activity #(.STAGE("chip scale"), .FLOPS(SCALE_FLOPS)) u_scale (
    .cycle_clk  (clk),
    .stage_clk  (scale_clk),
    .rst_n      (rst_n),
    .load       (tap_first)
  );

  stage_activity #(.STAGE("lane sum"), .FLOPS(SUM_FLOPS)) u_sum (
    .cycle_clk  (clk),
    .stage_clk  (sum_clk),
    .rst_n      (rst_n),
    .load       (sum_enable)
  );

  stage_activity #(.STAGE("stream 0 chip"), .FLOPS(STREAM0_FLOPS)) u_stream0 (
    .cycle_clk  (clk),
    .stage_clk  (stream0_clk),
    .rst_n      (rst_n),
    .load       (sum_load)
  );

  // The output registers change with a chip and in the clock after it
  stage_activity #(.STAGE("chip outputs"), .FLOPS(OUTPUT_FLOPS)) u_output (
    .cycle_clk  (clk),
    .stage_clk  (output_clk),
    .rst_n      (rst_n),
    .load       (chip_present | chp_valid)
  );

endmodule

// -----------------------------------------------------------------------------
// Chip buffer
// -----------------------------------------------------------------------------

// A bank register takes new data in the clock after its bank was read
module chip_buffer_bank_monitor #(
  parameter int ADDRESS_FLOPS = 0,
  parameter int WRITE_FLOPS   = 0,
  parameter int BANK_FLOPS    = 0,
  parameter int SELECT_FLOPS  = 0
) (
  input logic clk,
  input logic rst_n,
  input logic access,
  input logic write_request,
  input logic access_read_1,
  input logic access_bank_1,
  input logic access_read_2,
  input logic address_clk,
  input logic write_clk,
  input logic bank0_clk,
  input logic bank1_clk,
  input logic select_clk
);

  stage_activity #(.STAGE("address"), .FLOPS(ADDRESS_FLOPS)) u_address (
    .cycle_clk  (clk),
    .stage_clk  (address_clk),
    .rst_n      (rst_n),
    .load       (access)
  );

  stage_activity #(.STAGE("write data"), .FLOPS(WRITE_FLOPS)) u_write (
    .cycle_clk  (clk),
    .stage_clk  (write_clk),
    .rst_n      (rst_n),
    .load       (write_request)
  );

  stage_activity #(.STAGE("bank 0 register"), .FLOPS(BANK_FLOPS)) u_bank0 (
    .cycle_clk  (clk),
    .stage_clk  (bank0_clk),
    .rst_n      (rst_n),
    .load       (access_read_1 & !access_bank_1)
  );

  stage_activity #(.STAGE("bank 1 register"), .FLOPS(BANK_FLOPS)) u_bank1 (
    .cycle_clk  (clk),
    .stage_clk  (bank1_clk),
    .rst_n      (rst_n),
    .load       (access_read_1 & access_bank_1)
  );

  stage_activity #(.STAGE("bank multiplexer register"), .FLOPS(SELECT_FLOPS)) u_select (
    .cycle_clk  (clk),
    .stage_clk  (select_clk),
    .rst_n      (rst_n),
    .load       (access_read_2)
  );

endmodule

// -----------------------------------------------------------------------------
// Tap store
// -----------------------------------------------------------------------------

module tap_store_bank_monitor #(
  parameter int WRITE_FLOPS = 0,
  parameter int PIN_FLOPS   = 0
) (
  input logic clk,
  input logic rst_n,
  input logic shadow_write,
  input logic access_read_1,
  input logic write_clk,
  input logic pin_clk
);

  stage_activity #(.STAGE("write data"), .FLOPS(WRITE_FLOPS)) u_write (
    .cycle_clk  (clk),
    .stage_clk  (write_clk),
    .rst_n      (rst_n),
    .load       (shadow_write)
  );

  stage_activity #(.STAGE("pin register"), .FLOPS(PIN_FLOPS)) u_pin (
    .cycle_clk  (clk),
    .stage_clk  (pin_clk),
    .rst_n      (rst_n),
    .load       (access_read_1)
  );

endmodule

// -----------------------------------------------------------------------------
// Ingest
// -----------------------------------------------------------------------------

// A beat is taken only while the west port is open
module ingest_bank_monitor #(
  parameter int BEAT_FLOPS     = 0,
  parameter int EVEN_FLOPS     = 0,
  parameter int HELD_FLOPS     = 0,
  parameter int POSITION_FLOPS = 0,
  parameter int OVERRUN_FLOPS  = 0,
  parameter int UNDERRUN_FLOPS = 0
) (
  input logic clk,
  input logic rst_n,
  input logic smp_valid,
  input logic west_open,
  input logic even_load,
  input logic take_chip,
  input logic write_slot,
  input logic overrun_count,
  input logic underrun_count,
  input logic beat_clk,
  input logic even_clk,
  input logic held_clk,
  input logic position_clk,
  input logic overrun_clk,
  input logic underrun_clk
);

  stage_activity #(.STAGE("beat data"), .FLOPS(BEAT_FLOPS)) u_beat (
    .cycle_clk  (clk),
    .stage_clk  (beat_clk),
    .rst_n      (rst_n),
    .load       (smp_valid & west_open)
  );

  stage_activity #(.STAGE("even beat"), .FLOPS(EVEN_FLOPS)) u_even (
    .cycle_clk  (clk),
    .stage_clk  (even_clk),
    .rst_n      (rst_n),
    .load       (even_load)
  );

  stage_activity #(.STAGE("held chip"), .FLOPS(HELD_FLOPS)) u_held (
    .cycle_clk  (clk),
    .stage_clk  (held_clk),
    .rst_n      (rst_n),
    .load       (take_chip)
  );

  stage_activity #(.STAGE("positions"), .FLOPS(POSITION_FLOPS)) u_position (
    .cycle_clk  (clk),
    .stage_clk  (position_clk),
    .rst_n      (rst_n),
    .load       (write_slot)
  );

  stage_activity #(.STAGE("overrun count"), .FLOPS(OVERRUN_FLOPS)) u_overrun (
    .cycle_clk  (clk),
    .stage_clk  (overrun_clk),
    .rst_n      (rst_n),
    .load       (overrun_count)
  );

  stage_activity #(.STAGE("underrun count"), .FLOPS(UNDERRUN_FLOPS)) u_underrun (
    .cycle_clk  (clk),
    .stage_clk  (underrun_clk),
    .rst_n      (rst_n),
    .load       (underrun_count)
  );

endmodule
