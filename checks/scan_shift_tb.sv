// =============================================================================
// scan_shift_tb.sv
// Shift patterns through every scan chain of the netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam int  PATTERN_BITS = 128;
  localparam real PERIOD_NS    = 40.0;

  logic             clk     = 1'b0;
  logic             pclk    = 1'b0;
  logic             rst_n   = 1'b1;
  logic             presetn = 1'b1;
  logic             scan_en   = 1'b1;
  logic             scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  ceq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both shift clocks run in phase at the shift period
  always #(PERIOD_NS / 2) clk  = ~clk;
  always #(PERIOD_NS / 2) pclk = ~pclk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  initial begin
    int longest;
    int chains;
    int flops;
    int misses;

    // Chain lengths from the netlist trace
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("scan_shift: expected +chains=%0d from the chain trace", CHAINS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_%0d_invert=%%d", chain), invert[chain])) begin
        $error("scan_shift: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Shift in at the falling edge, look at the output before the next one
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        age = cycle - length[chain];
        if (age >= 0 && age < PATTERN_BITS) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if ((scan_out[chain] ^ invert[chain]) !== pattern[chain][age]) begin
            wrong[chain]++;
          end
        end
        if (cycle < PATTERN_BITS) begin
          pattern[chain].push_back(1'($urandom));
          scan_in[chain] = pattern[chain][cycle];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
    end

    // Result
    misses = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += length[chain];
      $display("scan_shift: chain %0d of %0d flip-flops, %0d bits seen, %0d wrong, %0d unknown",
               chain, length[chain], checked[chain], wrong[chain], unknown[chain]);
      if (length[chain] == 0 || checked[chain] != PATTERN_BITS || wrong[chain] != 0 || unknown[chain] != 0) begin
        misses++;
      end
    end
    if (misses != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", misses, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flip-flops, %0d bits each", CHAINS, flops, PATTERN_BITS);
    end
    $finish;
  end

endmodule
