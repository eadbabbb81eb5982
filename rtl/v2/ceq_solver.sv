// =============================================================================
// ceq_solver.sv
// Tap-update engine: intake, correlation, block Levinson solver
// =============================================================================

module ceq_solver
  import ceq_pkg::*;
  import ceq_solver_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_open,
  input  logic [4:0]   dec_delay,
  input  logic         pe_valid,
  output logic         pe_ready,
  input  logic [31:0]  pe_data,
  input  logic         pe_last,
  output logic         shadow_valid,
  output logic [4:0]   shadow_index,
  output logic [127:0] shadow_data,
  input  logic         shadow_ready,
  input  logic         swap_pending,
  output logic         update_busy,
  output logic [7:0]   update_count,
  output logic [7:0]   dropped_sets,
  output logic [15:0]  update_clocks
);

  localparam int TAG_BITS = $bits(destination_t);

  // The schedule gives each of two MAC lanes its own role
  initial assert (N_MAC == 2);

  // ---------------------------------------------------------------------------
  // North port and update control
  // ---------------------------------------------------------------------------

  logic        path_write;
  logic [7:0]  path_address;
  logic [31:0] path_data;
  logic        update_done;
  logic [4:0]  update_delay;

  assign update_done = shadow_valid & shadow_ready & (shadow_index == 5'd23);

  ceq_pe_intake u_intake (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .port_open     (port_open),
    .dec_delay     (dec_delay),
    .pe_valid      (pe_valid),
    .pe_ready      (pe_ready),
    .pe_data       (pe_data),
    .pe_last       (pe_last),
    .path_write    (path_write),
    .path_address  (path_address),
    .path_data     (path_data),
    .update_done   (update_done),
    .swap_pending  (swap_pending),
    .update_busy   (update_busy),
    .update_delay  (update_delay),
    .update_count  (update_count),
    .dropped_sets  (dropped_sets),
    .update_clocks (update_clocks)
  );

  // Datapath clock, running only during an update
  logic engine_clk;
  logic engine_enable;

  // The gate also opens during reset. A reset held from power-on has no
  // falling edge, so in simulation the engine's registers take it only at a
  // clock edge.
  assign engine_enable = update_busy | ~rst_n;

  ceq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (engine_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // ---------------------------------------------------------------------------
  // Sequencer and slot pipeline
  // ---------------------------------------------------------------------------

  slot_t      slot_issue;
  operand_t   slot_access;
  operand_t   slot_operand;
  logic [4:0] shadow_word;
  logic [3:0] exponent_q;
  logic [3:0] exponent_p;
  logic       shadow_taken;

  assign shadow_taken = shadow_valid & shadow_ready;

  ceq_seq u_seq (
    .clk            (engine_clk),
    .rst_n          (rst_n),
    .start          (update_busy),
    .decision_delay (update_delay),
    .exponent_q     (exponent_q),
    .exponent_p     (exponent_p),
    .shadow_taken   (shadow_taken),
    .slot           (slot_issue),
    .shadow_word    (shadow_word)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_access  <= '0;
      slot_operand <= '0;
    end else begin
      slot_access  <= slot_issue.operand;
      slot_operand <= slot_access;
    end
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  logic [N_MAC-1:0]                 result_valid;
  logic [N_MAC-1:0][31:0]           result;
  logic [N_MAC-1:0][TAG_BITS-1:0]   result_tag;
  destination_t [N_MAC-1:0]         result_destination;

  logic [MEMORIES-1:0]              memory_enable;
  logic [MEMORIES-1:0]              memory_write;
  logic [MEMORIES-1:0][7:0]         memory_address;
  logic [MEMORIES-1:0][31:0]        memory_write_data;
  logic [MEMORIES-1:0][31:0]        memory_read_data;
  logic [MEMORIES-1:0][31:0]        read_register;

  for (genvar unit = 0; unit < N_MAC; unit++) begin : g_destination
    assign result_destination[unit] = destination_t'(result_tag[unit]);
  end

  // Both lanes write the correlation lags in one clock, so the second write
  // waits a clock in the held-write register.
  logic                held_valid;
  logic [MEMORIES-1:0] held_memory;
  logic [7:0]          held_address;
  logic [31:0]         held_data;
  logic                collision;

  assign collision = result_valid[0] && result_valid[1]
                   && (result_destination[0].write_memory & result_destination[1].write_memory) != '0;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= collision;
    end
  end

  always_ff @(posedge engine_clk) begin
    held_memory  <= result_destination[1].write_memory;
    held_address <= result_destination[1].write_address;
    held_data    <= result[1];
  end

  // Writes come from the MAC results, or from the set copy in the operand
  // stage; the schedule keeps both off the clocks in which a memory is read.
  always_comb begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      memory_enable[memory]     = slot_issue.read_enable[memory];
      memory_write[memory]      = 1'b0;
      memory_address[memory]    = slot_issue.read_address[memory];
      memory_write_data[memory] = 32'd0;
      if (held_valid && held_memory[memory]) begin
        memory_enable[memory]     = 1'b1;
        memory_write[memory]      = 1'b1;
        memory_address[memory]    = held_address;
        memory_write_data[memory] = held_data;
      end
      for (int unit = 0; unit < N_MAC; unit++) begin
        if (result_valid[unit] && result_destination[unit].write_memory[memory]
            && !(unit == 1 && collision)) begin
          memory_enable[memory]     = 1'b1;
          memory_write[memory]      = 1'b1;
          memory_address[memory]    = result_destination[unit].write_address;
          memory_write_data[memory] = result[unit];
        end
      end
      if (slot_operand.copy && (memory == MEM_SOLUTION || memory == MEM_FORWARD)) begin
        memory_enable[memory]     = 1'b1;
        memory_write[memory]      = 1'b1;
        memory_address[memory]    = slot_operand.copy_address;
        memory_write_data[memory] = read_register[MEM_PATH];
      end
    end
  end

  // The path memory takes the set on the free-running clock while idle
  logic        path_enable;
  logic        path_macro_write;
  logic [7:0]  path_macro_address;
  logic [31:0] path_macro_data;

  assign path_enable        = update_busy ? memory_enable[MEM_PATH] : path_write;
  assign path_macro_write   = update_busy ? memory_write[MEM_PATH] : path_write;
  assign path_macro_address = update_busy ? memory_address[MEM_PATH] : path_address;
  assign path_macro_data    = update_busy ? memory_write_data[MEM_PATH] : path_data;

  ceq_sram_256x32 u_mem_path (
    .clk        (clk),
    .enable     (path_enable),
    .write      (path_macro_write),
    .address    (path_macro_address),
    .write_data (path_macro_data),
    .read_data  (memory_read_data[MEM_PATH])
  );

  ceq_sram_256x32 u_mem_lags (
    .clk        (engine_clk),
    .enable     (memory_enable[MEM_LAGS]),
    .write      (memory_write[MEM_LAGS]),
    .address    (memory_address[MEM_LAGS]),
    .write_data (memory_write_data[MEM_LAGS]),
    .read_data  (memory_read_data[MEM_LAGS])
  );

  ceq_sram_256x32 u_mem_forward (
    .clk        (engine_clk),
    .enable     (memory_enable[MEM_FORWARD]),
    .write      (memory_write[MEM_FORWARD]),
    .address    (memory_address[MEM_FORWARD]),
    .write_data (memory_write_data[MEM_FORWARD]),
    .read_data  (memory_read_data[MEM_FORWARD])
  );

  ceq_sram_256x32 u_mem_backward (
    .clk        (engine_clk),
    .enable     (memory_enable[MEM_BACKWARD]),
    .write      (memory_write[MEM_BACKWARD]),
    .address    (memory_address[MEM_BACKWARD]),
    .write_data (memory_write_data[MEM_BACKWARD]),
    .read_data  (memory_read_data[MEM_BACKWARD])
  );

  ceq_sram_256x32 u_mem_solution (
    .clk        (engine_clk),
    .enable     (memory_enable[MEM_SOLUTION]),
    .write      (memory_write[MEM_SOLUTION]),
    .address    (memory_address[MEM_SOLUTION]),
    .write_data (memory_write_data[MEM_SOLUTION]),
    .read_data  (memory_read_data[MEM_SOLUTION])
  );

  // Output registers at the macro pins
  always_ff @(posedge engine_clk) begin
    read_register <= memory_read_data;
  end

  // ---------------------------------------------------------------------------
  // Work arrays
  // ---------------------------------------------------------------------------

  logic [31:0] q_data_a;
  logic [31:0] q_data_b;
  logic [31:0] p_data_a;
  logic [31:0] p_data_b;
  logic [N_MAC-1:0]       p_write;
  logic [N_MAC-1:0][31:0] p_write_data;

  function automatic logic [31:0] adjoint_word(input logic [31:0] value);
    logic [15:0] negated;
    negated = (value[15:0] == 16'h8000) ? 16'h7FFF : (~value[15:0] + 16'd1);
    return {value[31:16], negated};
  endfunction

  for (genvar unit = 0; unit < N_MAC; unit++) begin : g_p_write
    assign p_write[unit]      = result_valid[unit] & result_destination[unit].write_p;
    assign p_write_data[unit] = result_destination[unit].p_adjoint ? adjoint_word(result[unit]) : result[unit];
  end

  ceq_work_array #(
    .WORDS        (40),
    .INDEX_BITS   (6),
    .READ_B_WORDS (Q_READ_B_WORDS)
  ) u_array_q (
    .clk            (engine_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_index_a   (slot_access.q_index_a),
    .read_index_b   (slot_access.q_index_b),
    .read_data_a    (q_data_a),
    .read_data_b    (q_data_b),
    .write_enable_a (result_valid[0] & result_destination[0].write_q),
    .write_index_a  (result_destination[0].q_index),
    .write_data_a   (result[0]),
    .write_enable_b (result_valid[1] & result_destination[1].write_q),
    .write_index_b  (result_destination[1].q_index),
    .write_data_b   (result[1])
  );

  ceq_work_array #(
    .WORDS        (32),
    .INDEX_BITS   (5),
    .READ_B_WORDS (P_READ_B_WORDS)
  ) u_array_p (
    .clk            (engine_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_index_a   (slot_access.p_index_a),
    .read_index_b   (slot_access.p_index_b),
    .read_data_a    (p_data_a),
    .read_data_b    (p_data_b),
    .write_enable_a (p_write[0]),
    .write_index_a  (result_destination[0].p_index),
    .write_data_a   (p_write_data[0]),
    .write_enable_b (p_write[1]),
    .write_index_b  (result_destination[1].p_index),
    .write_data_b   (p_write_data[1])
  );

  // ---------------------------------------------------------------------------
  // Operand-stage registers: row buffers, multipliers, noise, reciprocals
  // ---------------------------------------------------------------------------

  logic [7:0][31:0] row_a;
  logic [7:0][31:0] row_b;
  logic [3:0][31:0] multiplier_q;
  logic [3:0][31:0] multiplier_p;
  logic [15:0]      noise;
  logic             reciprocal_done;
  logic [15:0]      reciprocal_mantissa;
  logic [3:0]       reciprocal_exponent;
  logic             reciprocal_for_p;
  logic [15:0]      mantissa_q;
  logic [15:0]      mantissa_p;

  // Each bank below takes its operand-stage enable through a clock gate of
  // its own, so it has no recirculating multiplexer. The enables decode
  // registered slot fields only.
  for (genvar row = 0; row < 8; row++) begin : g_row
    logic row_clk;

    ceq_clock_gate u_clock_gate (
      .clk       (engine_clk),
      .enable    (slot_operand.row_fetch && slot_operand.row_index == 3'(row)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_a[row] <= read_register[MEM_FORWARD];
      row_b[row] <= read_register[MEM_BACKWARD];
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_multiplier
    logic q_clk;
    logic p_clk;

    ceq_clock_gate u_clock_gate_q (
      .clk       (engine_clk),
      .enable    (slot_operand.latch_q && slot_operand.latch_row == 2'(row)),
      .scan_en   (scan_en),
      .gated_clk (q_clk)
    );

    ceq_clock_gate u_clock_gate_p (
      .clk       (engine_clk),
      .enable    (slot_operand.latch_p && slot_operand.latch_row == 2'(row)),
      .scan_en   (scan_en),
      .gated_clk (p_clk)
    );

    always_ff @(posedge q_clk) begin
      multiplier_q[row] <= q_data_a;
    end

    always_ff @(posedge p_clk) begin
      multiplier_p[row] <= p_data_a;
    end
  end

  // Noise variance, the first word of the set copy
  logic noise_clk;

  ceq_clock_gate u_noise_clock_gate (
    .clk       (engine_clk),
    .enable    (slot_operand.copy && slot_operand.copy_address == 8'd0),
    .scan_en   (scan_en),
    .gated_clk (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    noise <= read_register[MEM_PATH][15:0];
  end

  // The selected pivot takes a clock of its own before the normalization.
  // The schedule waits for the reciprocal long enough to absorb it.
  logic               pivot_valid;
  logic               pivot_for_p;
  logic signed [15:0] pivot;
  logic               pivot_clk;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_valid <= 1'b0;
    end else begin
      pivot_valid <= slot_operand.reciprocal_q | slot_operand.reciprocal_p;
    end
  end

  ceq_clock_gate u_pivot_clock_gate (
    .clk       (engine_clk),
    .enable    (slot_operand.reciprocal_q | slot_operand.reciprocal_p),
    .scan_en   (scan_en),
    .gated_clk (pivot_clk)
  );

  always_ff @(posedge pivot_clk) begin
    pivot       <= slot_operand.reciprocal_p ? p_data_a[31:16] : q_data_a[31:16];
    pivot_for_p <= slot_operand.reciprocal_p;
  end

  ceq_recip u_recip (
    .clk      (engine_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (pivot_valid),
    .pivot    (pivot),
    .done     (reciprocal_done),
    .mantissa (reciprocal_mantissa),
    .exponent (reciprocal_exponent)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal_for_p <= 1'b0;
    end else if (pivot_valid) begin
      reciprocal_for_p <= pivot_for_p;
    end
  end

  // Reciprocal banks of each array. Their gates also open in reset, so that
  // a reset held from power-up loads the reset value at a clock edge.
  logic mantissa_q_clk;
  logic mantissa_p_clk;

  ceq_clock_gate u_mantissa_q_clock_gate (
    .clk       (engine_clk),
    .enable    ((reciprocal_done && !reciprocal_for_p) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (mantissa_q_clk)
  );

  ceq_clock_gate u_mantissa_p_clock_gate (
    .clk       (engine_clk),
    .enable    ((reciprocal_done && reciprocal_for_p) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (mantissa_p_clk)
  );

  always_ff @(posedge mantissa_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa_q <= 16'd0;
      exponent_q <= 4'd0;
    end else begin
      mantissa_q <= reciprocal_mantissa;
      exponent_q <= reciprocal_exponent;
    end
  end

  always_ff @(posedge mantissa_p_clk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa_p <= 16'd0;
      exponent_p <= 4'd0;
    end else begin
      mantissa_p <= reciprocal_mantissa;
      exponent_p <= reciprocal_exponent;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand selection
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] operand(input source_t source, input logic [2:0] index, input logic [31:0] sources);
    if (!sources[source]) begin
      return 32'd0;
    end
    case (source)
      SRC_PATH:         return read_register[MEM_PATH];
      SRC_LAGS:         return read_register[MEM_LAGS];
      SRC_FORWARD:      return read_register[MEM_FORWARD];
      SRC_BACKWARD:     return read_register[MEM_BACKWARD];
      SRC_SOLUTION:     return read_register[MEM_SOLUTION];
      SRC_Q_A:          return q_data_a;
      SRC_Q_B:          return q_data_b;
      SRC_P_A:          return p_data_a;
      SRC_P_B:          return p_data_b;
      SRC_MULTIPLIER_Q: return multiplier_q[index[1:0]];
      SRC_MULTIPLIER_P: return multiplier_p[index[1:0]];
      SRC_ONE:          return {16'(IDENTITY), 16'd0};
      SRC_MANTISSA_Q:   return {mantissa_q, 16'd0};
      SRC_MANTISSA_P:   return {mantissa_p, 16'd0};
      SRC_ROW_A:        return row_a[index];
      SRC_ROW_B:        return row_b[index];
      default:          return 32'd0;
    endcase
  endfunction

  logic [N_MAC-1:0]                 lane_valid;
  logic [N_MAC-1:0]                 lane_first;
  logic [N_MAC-1:0]                 lane_last;
  logic [N_MAC-1:0]                 lane_subtract;
  logic [N_MAC-1:0]                 lane_conjugate_x;
  logic [N_MAC-1:0]                 lane_conjugate_y;
  logic [N_MAC-1:0][31:0]           lane_x;
  logic [N_MAC-1:0][31:0]           lane_y;
  logic [N_MAC-1:0][33:0]           lane_preload;
  logic [N_MAC-1:0][4:0]            lane_shift;
  logic [N_MAC-1:0][TAG_BITS-1:0]   lane_tag;

  // Sources that the schedule gives each operand of each lane, so that every
  // multiplexer has only its own inputs
  localparam logic [31:0] X_SOURCES [N_MAC] = '{
    (32'd1 << SRC_ZERO) | (32'd1 << SRC_ONE) | (32'd1 << SRC_PATH) | (32'd1 << SRC_LAGS) | (32'd1 << SRC_SOLUTION)
      | (32'd1 << SRC_Q_A) | (32'd1 << SRC_MULTIPLIER_Q) | (32'd1 << SRC_ROW_B),
    (32'd1 << SRC_ZERO) | (32'd1 << SRC_ONE) | (32'd1 << SRC_LAGS) | (32'd1 << SRC_BACKWARD) | (32'd1 << SRC_SOLUTION)
      | (32'd1 << SRC_P_A) | (32'd1 << SRC_MULTIPLIER_P) | (32'd1 << SRC_ROW_A)
  };
  localparam logic [31:0] Y_SOURCES [N_MAC] = '{
    (32'd1 << SRC_ZERO) | (32'd1 << SRC_ONE) | (32'd1 << SRC_PATH) | (32'd1 << SRC_FORWARD)
      | (32'd1 << SRC_Q_A) | (32'd1 << SRC_Q_B) | (32'd1 << SRC_P_A) | (32'd1 << SRC_MANTISSA_Q),
    (32'd1 << SRC_ZERO) | (32'd1 << SRC_FORWARD) | (32'd1 << SRC_SOLUTION)
      | (32'd1 << SRC_Q_B) | (32'd1 << SRC_P_A) | (32'd1 << SRC_P_B) | (32'd1 << SRC_MANTISSA_P)
  };
  localparam logic [31:0] PRELOAD_SOURCES [N_MAC] = '{
    (32'd1 << SRC_ZERO) | (32'd1 << SRC_NOISE) | (32'd1 << SRC_LAGS) | (32'd1 << SRC_FORWARD)
      | (32'd1 << SRC_Q_A) | (32'd1 << SRC_ROW_A),
    (32'd1 << SRC_ZERO) | (32'd1 << SRC_NOISE) | (32'd1 << SRC_PATH) | (32'd1 << SRC_SOLUTION)
      | (32'd1 << SRC_P_A) | (32'd1 << SRC_ROW_B)
  };

  for (genvar unit = 0; unit < N_MAC; unit++) begin : g_lane
    lane_t       control;
    logic [31:0] preload_word;

    assign control                 = slot_operand.lane[unit];
    assign lane_valid[unit]        = control.valid;
    assign lane_first[unit]        = control.first;
    assign lane_last[unit]         = control.last;
    assign lane_subtract[unit]     = control.subtract;
    assign lane_conjugate_x[unit]  = control.conjugate_x;
    assign lane_conjugate_y[unit]  = control.conjugate_y;
    assign lane_x[unit]            = operand(control.x_source, control.x_index, X_SOURCES[unit]);
    assign lane_y[unit]            = operand(control.y_source, control.y_index, Y_SOURCES[unit]);
    assign preload_word            = operand(control.preload_source, control.preload_index, PRELOAD_SOURCES[unit]);
    assign lane_preload[unit]      = (control.preload_source == SRC_NOISE)
                                   ? {1'b0, noise, 17'd0}
                                   : {preload_word[31], preload_word[31:16], preload_word[15], preload_word[15:0]};
    assign lane_shift[unit]        = control.shift;
    assign lane_tag[unit]          = TAG_BITS'({control.write_memory, control.write_address, control.write_q,
                                                control.q_index, control.write_p, control.p_index, control.p_adjoint});

    always_ff @(posedge engine_clk) begin
      if (rst_n && control.valid) begin
        assert (X_SOURCES[unit][control.x_source] && Y_SOURCES[unit][control.y_source]
                && PRELOAD_SOURCES[unit][control.preload_source]);
      end
    end
  end

  ceq_mac_array #(
    .TAG_BITS (TAG_BITS)
  ) u_mac_array (
    .clk          (engine_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid        (lane_valid),
    .first        (lane_first),
    .last         (lane_last),
    .subtract     (lane_subtract),
    .conjugate_x  (lane_conjugate_x),
    .conjugate_y  (lane_conjugate_y),
    .x            (lane_x),
    .y            (lane_y),
    .preload      (lane_preload),
    .shift        (lane_shift),
    .tag          (lane_tag),
    .result_valid (result_valid),
    .result       (result),
    .result_tag   (result_tag)
  );

  // ---------------------------------------------------------------------------
  // Shadow tap words
  // ---------------------------------------------------------------------------

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
      shadow_index <= 5'd0;
    end else begin
      if (slot_operand.shadow_present) begin
        shadow_valid <= 1'b1;
        shadow_index <= shadow_word;
      end else if (shadow_taken) begin
        shadow_valid <= 1'b0;
      end
    end
  end

  // The filter applies the conjugate of the solution. Each element of the
  // tap word has a clock gate of its own.
  for (genvar element = 0; element < 4; element++) begin : g_shadow
    logic element_clk;

    ceq_clock_gate u_clock_gate (
      .clk       (engine_clk),
      .enable    (slot_operand.shadow_capture && slot_operand.shadow_element == 2'(element)),
      .scan_en   (scan_en),
      .gated_clk (element_clk)
    );

    always_ff @(posedge element_clk) begin
      shadow_data[32*element +: 32] <= adjoint_word(read_register[MEM_SOLUTION]);
    end
  end

endmodule
