// =============================================================================
// compare_tb.sv
// Two releases side by side, clock by clock
// =============================================================================

`timescale 1ns / 1ps

module compare_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam longint CLK_HALF_PS  = 4340;
  localparam longint PCLK_HALF_PS = 13020;
  localparam real    DRIVE_NS     = 1.0;
  // Reset edges are kept this far from every clock edge and input change, so
  // that no edge of either design meets one in the same time step
  localparam longint EDGE_MARGIN_PS = 200;
  // A reset trigger that does not come within this many clk cycles is dropped
  localparam int     TRIGGER_TIMEOUT = 200000;

  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_APB  = 1;
  localparam int DOMAIN_BOTH = 2;

  localparam int TRIGGER_TIME     = 0;
  localparam int TRIGGER_UPDATE   = 1;
  localparam int TRIGGER_STATUS   = 2;
  localparam int TRIGGER_TRANSFER = 3;

  // ===========================================================================
  // Inputs, shared by both releases
  // ===========================================================================

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        smp_valid;
  logic        smp_odd;
  logic        smp_slot;
  logic [7:0]  smp_a0_i;
  logic [7:0]  smp_a0_q;
  logic [7:0]  smp_a1_i;
  logic [7:0]  smp_a1_q;
  logic        pe_valid;
  logic [31:0] pe_data;
  logic        pe_last;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [7:0]  apb_paddr;
  logic [31:0] apb_pwdata;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;

  // ===========================================================================
  // Reference and candidate releases
  // ===========================================================================

  logic        old_pe_ready;
  logic        old_chp_valid;
  logic [9:0]  old_chp_s0_i;
  logic [9:0]  old_chp_s0_q;
  logic [9:0]  old_chp_s1_i;
  logic [9:0]  old_chp_s1_q;
  logic [31:0] old_apb_prdata;
  logic        old_apb_pready;
  logic        old_apb_pslverr;
  logic [7:0]  old_scan_out;

  logic        new_pe_ready;
  logic        new_chp_valid;
  logic [9:0]  new_chp_s0_i;
  logic [9:0]  new_chp_s0_q;
  logic [9:0]  new_chp_s1_i;
  logic [9:0]  new_chp_s1_q;
  logic [31:0] new_apb_prdata;
  logic        new_apb_pready;
  logic        new_apb_pslverr;
  logic [7:0]  new_scan_out;

  reference_ceq reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .smp_valid   (smp_valid),
    .smp_odd     (smp_odd),
    .smp_slot    (smp_slot),
    .smp_a0_i    (smp_a0_i),
    .smp_a0_q    (smp_a0_q),
    .smp_a1_i    (smp_a1_i),
    .smp_a1_q    (smp_a1_q),
    .pe_valid    (pe_valid),
    .pe_ready    (old_pe_ready),
    .pe_data     (pe_data),
    .pe_last     (pe_last),
    .chp_valid   (old_chp_valid),
    .chp_s0_i    (old_chp_s0_i),
    .chp_s0_q    (old_chp_s0_q),
    .chp_s1_i    (old_chp_s1_i),
    .chp_s1_q    (old_chp_s1_q),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (old_apb_prdata),
    .apb_pready  (old_apb_pready),
    .apb_pslverr (old_apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (old_scan_out)
  );

  ceq candidate (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .smp_valid   (smp_valid),
    .smp_odd     (smp_odd),
    .smp_slot    (smp_slot),
    .smp_a0_i    (smp_a0_i),
    .smp_a0_q    (smp_a0_q),
    .smp_a1_i    (smp_a1_i),
    .smp_a1_q    (smp_a1_q),
    .pe_valid    (pe_valid),
    .pe_ready    (new_pe_ready),
    .pe_data     (pe_data),
    .pe_last     (pe_last),
    .chp_valid   (new_chp_valid),
    .chp_s0_i    (new_chp_s0_i),
    .chp_s0_q    (new_chp_s0_q),
    .chp_s1_i    (new_chp_s1_i),
    .chp_s1_q    (new_chp_s1_q),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (new_apb_prdata),
    .apb_pready  (new_apb_pready),
    .apb_pslverr (new_apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (new_scan_out)
  );

  // ===========================================================================
  // Settings of the seed
  // ===========================================================================

  string  folder;
  string  reference_release;
  string  candidate_release;
  int     seed;
  longint clocks;
  longint pclk_phase_ps;
  int     fill_random;
  longint fill_seed;
  longint core_power_up_ps;
  longint apb_power_up_ps;

  int loaded;
  int finished;

  function automatic int open_stimulus(input string name);
    int file;
    file = $fopen({folder, "/", name}, "r");
    if (file == 0) begin
      $display("COMPARE ERROR: cannot open %s/%s", folder, name);
      $fatal(1, "stimulus missing");
    end
    return file;
  endfunction

  function automatic longint read_number(input int file);
    longint value;
    if ($fscanf(file, "%d", value) != 1) begin
      $display("COMPARE ERROR: unreadable stimulus in %s", folder);
      $fatal(1, "stimulus unreadable");
    end
    return value;
  endfunction

  function automatic logic [31:0] read_word(input int file);
    logic [31:0] value;
    if ($fscanf(file, "%h", value) != 1) begin
      $display("COMPARE ERROR: unreadable stimulus in %s", folder);
      $fatal(1, "stimulus unreadable");
    end
    return value;
  endfunction

  // West port beats
  int          beat_count;
  int          beat_gap [];
  logic        beat_odd [];
  logic        beat_slot [];
  logic [31:0] beat_samples [];

  // North port words
  int          word_count;
  int          word_gap [];
  logic        word_last [];
  logic [31:0] word_data [];

  // APB accesses
  int          access_count;
  int          access_gap [];
  logic        access_write [];
  logic [7:0]  access_address [];
  logic [31:0] access_data [];

  // Resets after power-up
  int          reset_count;
  int          reset_domain [];
  int          reset_trigger [];
  longint      reset_delay_ps [];
  longint      reset_length_ps [];

  task automatic load_stimulus();
    int file;

    // Settings
    file = open_stimulus("settings.txt");
    seed             = int'(read_number(file));
    clocks           = read_number(file);
    pclk_phase_ps    = read_number(file);
    fill_random      = int'(read_number(file));
    fill_seed        = read_number(file);
    core_power_up_ps = read_number(file);
    apb_power_up_ps  = read_number(file);
    $fclose(file);

    // Beats
    file = open_stimulus("beats.txt");
    beat_count   = int'(read_number(file));
    beat_gap     = new[beat_count];
    beat_odd     = new[beat_count];
    beat_slot    = new[beat_count];
    beat_samples = new[beat_count];
    for (int i = 0; i < beat_count; i++) begin
      beat_gap[i]     = int'(read_number(file));
      beat_odd[i]     = 1'(read_number(file));
      beat_slot[i]    = 1'(read_number(file));
      beat_samples[i] = read_word(file);
    end
    $fclose(file);

    // North words
    file = open_stimulus("north.txt");
    word_count = int'(read_number(file));
    word_gap   = new[word_count];
    word_last  = new[word_count];
    word_data  = new[word_count];
    for (int i = 0; i < word_count; i++) begin
      word_gap[i]  = int'(read_number(file));
      word_last[i] = 1'(read_number(file));
      word_data[i] = read_word(file);
    end
    $fclose(file);

    // APB accesses
    file = open_stimulus("apb.txt");
    access_count   = int'(read_number(file));
    access_gap     = new[access_count];
    access_write   = new[access_count];
    access_address = new[access_count];
    access_data    = new[access_count];
    for (int i = 0; i < access_count; i++) begin
      access_gap[i]     = int'(read_number(file));
      access_write[i]   = 1'(read_number(file));
      access_address[i] = 8'(read_word(file));
      access_data[i]    = read_word(file);
    end
    $fclose(file);

    // Resets
    file = open_stimulus("resets.txt");
    reset_count     = int'(read_number(file));
    reset_domain    = new[reset_count];
    reset_trigger   = new[reset_count];
    reset_delay_ps  = new[reset_count];
    reset_length_ps = new[reset_count];
    for (int i = 0; i < reset_count; i++) begin
      reset_domain[i]    = int'(read_number(file));
      reset_trigger[i]   = int'(read_number(file));
      reset_delay_ps[i]  = read_number(file);
      reset_length_ps[i] = read_number(file);
    end
    $fclose(file);
  endtask

  // ===========================================================================
  // Memory contents
  // ===========================================================================

  // Both releases start from the same contents, unknown or one random fill
  longint unsigned fill_state;

  function automatic logic [63:0] next_fill();
    fill_state ^= fill_state << 13;
    fill_state ^= fill_state >> 7;
    fill_state ^= fill_state << 17;
    return fill_state;
  endfunction

  `define COMPARE_FILL(PATH, WORDS) \
    for (int address = 0; address < WORDS; address++) begin \
      value = next_fill(); \
      reference.PATH.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value; \
      candidate.PATH.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value; \
    end

  task automatic fill_memories();
    logic [63:0] value;
    fill_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(fill_seed);
    `COMPARE_FILL(u_chip_buffer.u_bank0, 512)
    `COMPARE_FILL(u_chip_buffer.u_bank1, 512)
    `COMPARE_FILL(u_solver.u_mem_path, 256)
    `COMPARE_FILL(u_solver.u_mem_lags, 256)
    `COMPARE_FILL(u_solver.u_mem_forward, 256)
    `COMPARE_FILL(u_solver.u_mem_backward, 256)
    `COMPARE_FILL(u_solver.u_mem_solution, 256)
    `COMPARE_FILL(u_tap_store.u_taps, 64)
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  longint cycle;
  longint pclk_cycle;

  initial begin
    clk         = 1'b0;
    pclk        = 1'b0;
    rst_n       = 1'b0;
    presetn     = 1'b0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
    smp_valid   = 1'b0;
    smp_odd     = 1'b0;
    smp_slot    = 1'b0;
    smp_a0_i    = '0;
    smp_a0_q    = '0;
    smp_a1_i    = '0;
    smp_a1_q    = '0;
    pe_valid    = 1'b0;
    pe_data     = '0;
    pe_last     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    cycle       = 0;
    pclk_cycle  = 0;
    finished    = 0;

    if (!$value$plusargs("stimulus=%s", folder)) begin
      $fatal(1, "no +stimulus folder given");
    end
    if (!$value$plusargs("reference_release=%s", reference_release)
        || !$value$plusargs("candidate_release=%s", candidate_release)) begin
      $fatal(1, "no +reference_release or +candidate_release given");
    end
    $display("COMPARE release %s against release %s", candidate_release, reference_release);
    load_stimulus();
    if (fill_random != 0) begin
      fill_memories();
    end
    loaded = 1;

    fork
      forever #(CLK_HALF_PS / 1000.0) clk = ~clk;
      begin
        #(pclk_phase_ps / 1000.0);
        forever #(PCLK_HALF_PS / 1000.0) pclk = ~pclk;
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // Times of clock edges and of input changes, in ps
  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic int near(input longint time_ps, input longint period_ps, input longint offset_ps);
    longint rest;
    rest = (time_ps - offset_ps) % period_ps;
    if (rest < 0) rest += period_ps;
    return (rest < EDGE_MARGIN_PS || rest > period_ps - EDGE_MARGIN_PS) ? 1 : 0;
  endfunction

  function automatic int near_edge(input longint time_ps);
    return near(time_ps, CLK_HALF_PS, 0)
         | near(time_ps, 2 * CLK_HALF_PS, CLK_HALF_PS + 1000)
         | near(time_ps, PCLK_HALF_PS, pclk_phase_ps)
         | near(time_ps, 2 * PCLK_HALF_PS, pclk_phase_ps + PCLK_HALF_PS + 1000);
  endfunction

  task automatic wait_clear_of_edges();
    while (near_edge(now_ps()) != 0) #0.05;
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  int resets_core;
  int resets_apb;
  int resets_in_update;
  int resets_in_status;
  int resets_in_transfer;
  int triggers_missed;

  task automatic assert_reset(input int domain);
    wait_clear_of_edges();
    if (domain != DOMAIN_APB) begin
      rst_n = 1'b0;
      resets_core++;
    end
    if (domain != DOMAIN_CORE) begin
      presetn = 1'b0;
      resets_apb++;
    end
  endtask

  task automatic release_reset(input int domain);
    wait_clear_of_edges();
    if (domain != DOMAIN_APB) rst_n = 1'b1;
    if (domain != DOMAIN_CORE) presetn = 1'b1;
  endtask

  // Triggers are taken from the reference's nets, and both releases get the reset
  task automatic wait_trigger(input int trigger, output int seen);
    longint limit;
    limit = cycle + TRIGGER_TIMEOUT;
    seen = 1;
    case (trigger)
      TRIGGER_UPDATE:   begin
        while (reference.update_busy !== 1'b0 && cycle < limit) @(posedge clk);
        while (reference.update_busy !== 1'b1 && cycle < limit) @(posedge clk);
        seen = reference.update_busy === 1'b1;
      end
      TRIGGER_STATUS:   begin
        while (reference.status_request !== 1'b0 && cycle < limit) @(posedge pclk);
        while (reference.status_request !== 1'b1 && cycle < limit) @(posedge pclk);
        seen = reference.status_request === 1'b1;
      end
      TRIGGER_TRANSFER: begin
        while (reference.cfg_request !== 1'b0 && cycle < limit) @(posedge clk);
        while (reference.cfg_request !== 1'b1 && cycle < limit) @(posedge clk);
        seen = reference.cfg_request === 1'b1;
      end
      default: ;
    endcase
  endtask

  initial begin
    int seen;
    resets_core        = 0;
    resets_apb         = 0;
    resets_in_update   = 0;
    resets_in_status   = 0;
    resets_in_transfer = 0;
    triggers_missed    = 0;
    wait (loaded == 1);

    // Both resets are held from power-up and released apart
    resets_core = 1;
    resets_apb  = 1;
    fork
      begin
        #(core_power_up_ps / 1000.0);
        release_reset(DOMAIN_CORE);
      end
      begin
        #(apb_power_up_ps / 1000.0);
        release_reset(DOMAIN_APB);
      end
    join

    for (int i = 0; i < reset_count; i++) begin
      wait_trigger(reset_trigger[i], seen);
      if (seen == 0) begin
        triggers_missed++;
        continue;
      end
      #(reset_delay_ps[i] / 1000.0);
      assert_reset(reset_domain[i]);
      case (reset_trigger[i])
        TRIGGER_UPDATE:   resets_in_update++;
        TRIGGER_STATUS:   resets_in_status++;
        TRIGGER_TRANSFER: resets_in_transfer++;
        default: ;
      endcase
      #(reset_length_ps[i] / 1000.0);
      release_reset(reset_domain[i]);
    end
  end

  // ===========================================================================
  // West port
  // ===========================================================================

  longint sample_beats;

  initial begin
    sample_beats = 0;
    wait (loaded == 1);
    @(posedge clk);
    #(DRIVE_NS);
    for (int i = 0; i < beat_count; i++) begin
      if (beat_gap[i] > 0) begin
        smp_valid = 1'b0;
        repeat (beat_gap[i]) @(posedge clk);
        #(DRIVE_NS);
      end
      smp_valid = 1'b1;
      smp_odd   = beat_odd[i];
      smp_slot  = beat_slot[i];
      {smp_a0_i, smp_a0_q, smp_a1_i, smp_a1_q} = beat_samples[i];
      scan_in   = beat_samples[i][7:0] ^ beat_samples[i][31:24];
      @(posedge clk);
      sample_beats++;
      #(DRIVE_NS);
    end
    smp_valid = 1'b0;
  end

  // ===========================================================================
  // North port
  // ===========================================================================

  // The valid word is held until the reference takes it, and the candidate's
  // pe_ready is compared with it in every cycle.
  longint north_words;

  initial begin
    north_words = 0;
    wait (loaded == 1);
    @(posedge clk);
    #(DRIVE_NS);
    for (int i = 0; i < word_count; i++) begin
      if (word_gap[i] > 0) begin
        pe_valid = 1'b0;
        repeat (word_gap[i]) @(posedge clk);
        #(DRIVE_NS);
      end
      pe_valid = 1'b1;
      pe_data  = word_data[i];
      pe_last  = word_last[i];
      @(posedge clk);
      while (reference.pe_ready !== 1'b1) @(posedge clk);
      north_words++;
      #(DRIVE_NS);
    end
    pe_valid = 1'b0;
  end

  // ===========================================================================
  // APB
  // ===========================================================================

  // An access started while the APB side is in reset waits on apb_pready and
  // then completes, as the interface allows.
  longint apb_reads;
  longint apb_writes;

  initial begin
    apb_reads  = 0;
    apb_writes = 0;
    wait (loaded == 1);
    @(posedge pclk);
    #(DRIVE_NS);
    for (int i = 0; i < access_count; i++) begin
      if (access_gap[i] > 0) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        repeat (access_gap[i]) @(posedge pclk);
        #(DRIVE_NS);
      end

      // Setup phase
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = access_write[i];
      apb_paddr   = access_address[i];
      apb_pwdata  = access_data[i];
      @(posedge pclk);
      #(DRIVE_NS);

      // Access phase
      apb_penable = 1'b1;
      @(posedge pclk);
      while (reference.apb_pready !== 1'b1) @(posedge pclk);
      if (access_write[i]) apb_writes++;
      else apb_reads++;
      #(DRIVE_NS);
      apb_penable = 1'b0;
    end
    apb_psel = 1'b0;
  end

  // ===========================================================================
  // Tap updates
  // ===========================================================================

  longint tap_updates;
  longint valid_chips;
  longint apb_errors;

  initial begin
    tap_updates = 0;
    valid_chips = 0;
    apb_errors  = 0;
  end

  always @(posedge clk) begin
    if (reference.u_solver.update_done === 1'b1) tap_updates++;
    if (reference.chp_valid === 1'b1) valid_chips++;
  end

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && reference.apb_pready === 1'b1 && reference.apb_pslverr === 1'b1) apb_errors++;
  end

  // ===========================================================================
  // Comparison
  // ===========================================================================

  task automatic differ(input string clock_name, input longint clock_cycle, input string name,
                        input string old_value, input string new_value);
    if (finished != 0) return;
    finished = 1;
    $display("COMPARE FAIL seed %0d: %s at %0.3f ns, %s cycle %0d: compare_tb.reference.%s = %s (release %s), compare_tb.candidate.%s = %s (release %s)",
             seed, name, $realtime, clock_name, clock_cycle, name, old_value, reference_release, name, new_value,
             candidate_release);
    $error("releases %s and %s differ on %s", reference_release, candidate_release, name);
    $finish;
  endtask

  `define COMPARE_SIGNAL(SIGNAL) \
    if (reference.SIGNAL !== candidate.SIGNAL) \
      differ(clock_name, clock_cycle, `"SIGNAL`", $sformatf("'h%h", reference.SIGNAL), \
             $sformatf("'h%h", candidate.SIGNAL));

  // Pins of a macro, with its address and data compared while it is enabled
  `define COMPARE_MACRO(INDEX, PATH) \
    `COMPARE_SIGNAL(PATH.u_macro.A_MEN) \
    macro_enabled[INDEX] = reference.PATH.u_macro.A_MEN !== 1'b0; \
    if (macro_enabled[INDEX]) begin \
      `COMPARE_SIGNAL(PATH.u_macro.A_WEN) \
      `COMPARE_SIGNAL(PATH.u_macro.A_ADDR) \
      `COMPARE_SIGNAL(PATH.u_macro.A_DIN) \
    end

  `define COMPARE_MACRO_CLOCK(INDEX, PATH) \
    if (macro_enabled[INDEX]) begin \
      `COMPARE_SIGNAL(PATH.u_macro.A_CLK) \
    end

  logic [7:0] macro_enabled;

  task automatic compare_ports(input string clock_name, input longint clock_cycle);
    `COMPARE_SIGNAL(pe_ready)
    `COMPARE_SIGNAL(chp_valid)
    `COMPARE_SIGNAL(chp_s0_i)
    `COMPARE_SIGNAL(chp_s0_q)
    `COMPARE_SIGNAL(chp_s1_i)
    `COMPARE_SIGNAL(chp_s1_q)
    `COMPARE_SIGNAL(apb_prdata)
    `COMPARE_SIGNAL(apb_pready)
    `COMPARE_SIGNAL(apb_pslverr)
    `COMPARE_SIGNAL(scan_out)
  endtask

  task automatic compare_macros(input string clock_name, input longint clock_cycle);
    `COMPARE_MACRO(0, u_chip_buffer.u_bank0)
    `COMPARE_MACRO(1, u_chip_buffer.u_bank1)
    `COMPARE_MACRO(2, u_solver.u_mem_path)
    `COMPARE_MACRO(3, u_solver.u_mem_lags)
    `COMPARE_MACRO(4, u_solver.u_mem_forward)
    `COMPARE_MACRO(5, u_solver.u_mem_backward)
    `COMPARE_MACRO(6, u_solver.u_mem_solution)
    `COMPARE_MACRO(7, u_tap_store.u_taps)
  endtask

  task automatic compare_macro_clocks(input string clock_name, input longint clock_cycle);
    `COMPARE_MACRO_CLOCK(0, u_chip_buffer.u_bank0)
    `COMPARE_MACRO_CLOCK(1, u_chip_buffer.u_bank1)
    `COMPARE_MACRO_CLOCK(2, u_solver.u_mem_path)
    `COMPARE_MACRO_CLOCK(3, u_solver.u_mem_lags)
    `COMPARE_MACRO_CLOCK(4, u_solver.u_mem_forward)
    `COMPARE_MACRO_CLOCK(5, u_solver.u_mem_backward)
    `COMPARE_MACRO_CLOCK(6, u_solver.u_mem_solution)
    `COMPARE_MACRO_CLOCK(7, u_tap_store.u_taps)
  endtask

  // Registers change at rising edges, so both sides are compared half a
  // period later, when every output and macro pin has settled.
  always @(negedge clk) begin
    if (loaded == 1 && finished == 0) begin
      compare_ports("clk", cycle);
      compare_macros("clk", cycle);
    end
  end

  always @(negedge pclk) begin
    if (loaded == 1 && finished == 0) begin
      compare_ports("pclk", pclk_cycle);
    end
  end

  // Four macros are clocked through the engine's gate. One that was enabled
  // at the falling edge must get the next rising edge in both releases, which
  // shows 1 ps after the edge of clk.
  initial macro_enabled = '0;

  always @(posedge clk) begin
    #0.001;
    if (loaded == 1 && finished == 0) begin
      compare_macro_clocks("clk", cycle);
    end
  end

  // ===========================================================================
  // End of the run
  // ===========================================================================

  initial begin
    wait (loaded == 1);
    wait (cycle >= clocks);
    @(negedge clk);
    if (finished == 0) begin
      finished = 1;
      $display("COMPARE PASS seed %0d: %0d clk cycles, %0d tap updates, %0d resets (core %0d, APB %0d; in updates %0d, in status loads %0d, in configuration transfers %0d, %0d triggers missed), %0d APB reads, %0d APB writes, %0d APB errors, %0d sample beats, %0d north-port words, %0d valid chips",
               seed, cycle, tap_updates, resets_core + resets_apb, resets_core, resets_apb,
               resets_in_update, resets_in_status, resets_in_transfer, triggers_missed,
               apb_reads, apb_writes, apb_errors, sample_beats, north_words, valid_chips);
      $finish;
    end
  end

endmodule
