// =============================================================================
// xprop_tb.sv
// Unknown outputs of the netlist after each reset
// =============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_NS  = 8.680;
  localparam real PCLK_NS = 26.04;

  // The core is held this long after the APB release, as a top that
  // configures the block before it enables the core
  localparam int HOLD_PCLK = 16;

  // Ports
  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b0;
  logic        smp_valid   = 1'b0;
  logic        smp_odd     = 1'b0;
  logic        smp_slot    = 1'b0;
  logic [7:0]  smp_a0_i    = '0;
  logic [7:0]  smp_a0_q    = '0;
  logic [7:0]  smp_a1_i    = '0;
  logic [7:0]  smp_a1_q    = '0;
  logic        pe_valid    = 1'b0;
  wire         pe_ready;
  logic [31:0] pe_data     = '0;
  logic        pe_last     = 1'b0;
  wire         chp_valid;
  wire  [9:0]  chp_s0_i;
  wire  [9:0]  chp_s0_q;
  wire  [9:0]  chp_s1_i;
  wire  [9:0]  chp_s1_q;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [7:0]  apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en     = 1'b0;
  logic        scan_mode   = 1'b0;
  logic [7:0]  scan_in     = '0;
  wire  [7:0]  scan_out;

  ceq dut (.*);

  always #(CLK_NS / 2)  clk  = ~clk;
  always #(PCLK_NS / 2) pclk = ~pclk;

  // ---------------------------------------------------------------------------
  // Watch
  // ---------------------------------------------------------------------------

  bit   watching;
  int   core_cycles;
  int   apb_cycles;
  int   unknown_count;
  int   held_unknown_count;
  int   status_unknown_count;
  int   chips;
  int   reads;
  int   held_reads;
  int   chip_clocks;
  int   pe_words;

  task automatic report_unknown(string name);
    if (unknown_count < 10) begin
      $display("xprop: %s unknown at %0t", name, $time);
    end
    unknown_count++;
  endtask

  always @(negedge clk) begin
    if (watching) begin
      core_cycles++;
      if ($isunknown(pe_ready)) report_unknown("pe_ready");
      if ($isunknown(chp_valid)) report_unknown("chp_valid");
      if (chp_valid === 1'b1) begin
        chips++;
        if ($isunknown({chp_s0_i, chp_s0_q, chp_s1_i, chp_s1_q})) report_unknown("chip data");
      end
    end
  end

  always @(negedge pclk) begin
    if (watching) begin
      apb_cycles++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready");
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr");
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
        reads++;
        if (rst_n === 1'b0) begin
          held_reads++;
        end
        if ($isunknown(apb_prdata)) begin
          if (rst_n === 1'b0) begin
            report_unknown($sformatf("apb_prdata of a read of 0x%02h while the core is held in reset", apb_paddr));
            held_unknown_count++;
          end else begin
            report_unknown($sformatf("apb_prdata of a read of 0x%02h", apb_paddr));
            status_unknown_count += apb_paddr inside {8'h10, 8'h14, 8'h18};
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB access
  // ---------------------------------------------------------------------------

  task automatic apb_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Samples at one beat every 15 clocks, each even beat marked as a slot start
  initial begin
    int beat;
    beat = 0;
    forever begin
      repeat (14) @(posedge clk);
      smp_valid <= 1'b0;
      @(posedge clk);
      smp_valid <= 1'b1;
      smp_odd   <= beat[0];
      smp_slot  <= !beat[0];
      smp_a0_i  <= 8'($urandom);
      smp_a0_q  <= 8'($urandom);
      smp_a1_i  <= 8'($urandom);
      smp_a1_q  <= 8'($urandom);
      beat++;
    end
  end

  // Two path-estimate sets of 97 words, each word taken at the edge after a
  // cycle with pe_ready high. The port discards the first set after a core
  // reset, so the second starts the tap update.
  initial begin
    wait (watching);
    while (pe_words < 2 * 97) begin
      pe_valid <= 1'b1;
      pe_data  <= $urandom;
      pe_last  <= pe_words % 97 == 96;
      do begin
        @(negedge clk);
      end while (pe_ready !== 1'b1);
      @(posedge clk);
      pe_words++;
    end
    pe_valid <= 1'b0;
    pe_last  <= 1'b0;
  end

  initial begin
    int clocks;

    if (!$value$plusargs("clocks=%d", clocks)) begin
      clocks = 60000;
    end

    // Both resets act with their clocks running. The APB side is released
    // first and reads the status while the core is held.
    repeat (4) @(posedge pclk);
    #1 presetn = 1'b1;
    watching = 1'b1;
    fork
      begin
        repeat (HOLD_PCLK) @(posedge pclk);
        @(posedge clk);
        #1 rst_n = 1'b1;
      end
      while (rst_n !== 1'b1) begin
        for (int address = 'h10; address <= 'h18 && rst_n !== 1'b1; address += 4) begin
          apb_access(1'b0, 8'(address), '0);
        end
      end
    join

    // Status again from the first cycles after the core's release
    for (int address = 'h10; address <= 'h18; address += 4) begin
      apb_access(1'b0, 8'(address), '0);
    end

    // Every register, one illegal write and a short buffer delay
    for (int address = 0; address <= 'h1C; address += 4) begin
      apb_access(1'b0, 8'(address), '0);
    end
    apb_access(1'b1, 8'h04, 32'd2000);
    apb_access(1'b1, 8'h04, 32'd12);
    apb_access(1'b0, 8'h04, '0);

    repeat (clocks) @(posedge clk);
    for (int address = 0; address <= 'h1C; address += 4) begin
      apb_access(1'b0, 8'(address), '0);
    end

    // Result
    if (unknown_count != 0) begin
      $error("XPROP FAIL: %0d unknown outputs in %0d clk and %0d pclk cycles after the APB release, %0d in status reads while the core is held in reset, %0d in later status reads and %0d elsewhere",
             unknown_count, core_cycles, apb_cycles, held_unknown_count, status_unknown_count,
             unknown_count - held_unknown_count - status_unknown_count);
    end else if (chips == 0 || reads == 0 || held_reads == 0) begin
      $error("XPROP FAIL: data outputs unchecked, %0d chips, %0d reads and %0d reads with the core held in %0d clk cycles",
             chips, reads, held_reads, core_cycles);
    end else begin
      $display("XPROP PASS: outputs known for %0d clk and %0d pclk cycles after the APB release, %0d reads (%0d with the core held in reset), %0d words taken, %0d chips",
               core_cycles, apb_cycles, reads, held_reads, pe_words, chips);
    end
    $finish;
  end

endmodule
