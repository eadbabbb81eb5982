// =============================================================================
// solver_tb.sv
// Unit harness of the tap-update engine
// =============================================================================

`timescale 1ns/1ps

module solver_tb;

  localparam int MAX_CASES = 64;
  localparam int CASE_WORDS = 98;
  localparam int WATCHDOG_CLOCKS = 40000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         port_open = 1'b0;
  logic [4:0]   dec_delay = 5'd0;
  logic         pe_valid = 1'b0;
  logic         pe_ready;
  logic [31:0]  pe_data = 32'd0;
  logic         pe_last = 1'b0;
  logic         shadow_valid;
  logic [4:0]   shadow_index;
  logic [127:0] shadow_data;
  logic         shadow_ready;
  logic         update_busy;
  logic [7:0]   update_count;
  logic [7:0]   dropped_sets;
  logic [15:0]  update_clocks;

  ceq_solver dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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
    .swap_pending  (1'b0),
    .update_busy   (update_busy),
    .update_count  (update_count),
    .dropped_sets  (dropped_sets),
    .update_clocks (update_clocks)
  );

  always #4.34 clk = ~clk;

  // Stimulus: per case the decision delay, then the 97 set words
  logic [31:0] stimulus [MAX_CASES * CASE_WORDS];
  int          cases;
  int          slotted;
  string       stimulus_file;
  longint      cycle = 0;
  longint      handshake_cycle;
  int          expected_index;

  always @(posedge clk) cycle <= cycle + 1;

  // Free slots of the tap store: every clock, or 6 of every 30
  assign shadow_ready = (slotted == 0) || ((cycle % 30) >= 24);

  // Shadow words in order, sampled where the port is stable
  always @(negedge clk) begin
    if (rst_n && shadow_valid && shadow_ready) begin
      if (shadow_index != 5'(expected_index)) begin
        $display("BENCH FAIL shadow index %0d where %0d was due", shadow_index, expected_index);
      end
      $display("SHADOW %0d %032h %0d", shadow_index, shadow_data, cycle - handshake_cycle);
      expected_index = (expected_index + 1) % 24;
    end
  end

  // Inputs change at the falling edge; a word is taken at the next rising
  // edge once pe_ready is seen high there.
  // Result trace for debugging the schedule
  int trace;
  initial if (!$value$plusargs("trace=%d", trace)) trace = 0;
  always @(negedge clk) begin
    if (trace != 0) begin
      for (int unit = 0; unit < 2; unit++) begin
        if (dut.result_valid[unit]) begin
          $display("RESULT %0d %0d %02h %02h %0d %02h %0d %02h %08h", cycle, unit,
                   dut.result_destination[unit].write_memory, dut.result_destination[unit].write_address,
                   dut.result_destination[unit].write_q, dut.result_destination[unit].q_index,
                   dut.result_destination[unit].write_p, dut.result_destination[unit].p_index, dut.result[unit]);
        end
      end
    end
  end

  task automatic send_word(input logic [31:0] data, input logic last);
    @(negedge clk);
    pe_valid = 1'b1;
    pe_data  = data;
    pe_last  = last;
    while (!pe_ready) @(negedge clk);
    handshake_cycle = cycle;
    @(posedge clk);
    #1;
    pe_valid = 1'b0;
    pe_last  = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("cases=%d", cases)) cases = 1;
    if (!$value$plusargs("slotted=%d", slotted)) slotted = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) stimulus_file = "build/solver/stimulus.hex";
    $readmemh(stimulus_file, stimulus);
    expected_index = 0;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    port_open <= 1'b1;

    // The first set after reset is discarded up to its last word
    send_word(32'hDEAD_BEEF, 1'b1);

    // A short set is dropped and counted
    send_word(32'h0000_0001, 1'b0);
    send_word(32'h0000_0002, 1'b1);
    repeat (2) @(posedge clk);
    if (dropped_sets != 8'd1) $display("BENCH FAIL dropped sets %0d", dropped_sets);

    for (int index = 0; index < cases; index++) begin
      dec_delay = stimulus[index * CASE_WORDS][4:0];
      for (int word = 0; word < 97; word++) begin
        send_word(stimulus[index * CASE_WORDS + 1 + word], word == 96);
      end

      // The delay is taken at the handshake, so a later change must not matter
      dec_delay = 5'd31 - stimulus[index * CASE_WORDS][4:0];
      @(negedge clk);
      if (pe_ready) $display("BENCH FAIL pe_ready high after the set");
      // With no tap store here no set waits for a swap, so pe_ready rises
      // in the second cycle after the last shadow word
      while (!pe_ready) @(negedge clk);
      $display("CLOCKS %0d %0d %0d %0d", index, update_clocks, cycle - handshake_cycle - 2, handshake_cycle);
      if (update_count != 8'(index + 1)) $display("BENCH FAIL update count %0d", update_count);
    end
    $display("BENCH DONE");
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CLOCKS * 70) @(posedge clk);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
