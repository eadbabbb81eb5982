// =============================================================================
// ceq_ingest.sv
// Sample beats to chip-buffer words, one write a period
// =============================================================================

module ceq_ingest
  import ceq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // West port
  input  logic        port_open,
  input  logic        smp_valid,
  input  logic        smp_odd,
  input  logic        smp_slot,
  input  logic [7:0]  smp_a0_i,
  input  logic [7:0]  smp_a0_q,
  input  logic [7:0]  smp_a1_i,
  input  logic [7:0]  smp_a1_q,
  output logic        west_open,

  // Schedule
  input  logic        write_slot,
  input  logic        running,
  output logic        chip_complete,

  // Chip-buffer write
  output logic        write_request,
  output logic [9:0]  write_position,
  output logic [63:0] write_data,

  // Slot count
  output logic [9:0]  written_positions,
  output logic [11:0] slot_age,
  output logic        slot_known,

  // Events
  output logic [7:0]  overruns,
  output logic [7:0]  underruns
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // The west port opens one cycle after the fetch completes, which is when the
  // north port's registered ready rises.
  logic        beat_valid;
  logic        beat_odd;
  logic        beat_slot;
  logic [31:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_open  <= 1'b0;
      beat_valid <= 1'b0;
      beat_odd   <= 1'b0;
      beat_slot  <= 1'b0;
    end else begin
      west_open  <= port_open;
      beat_valid <= smp_valid && west_open;
      beat_odd   <= smp_odd;
      beat_slot  <= smp_slot;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= {smp_a1_i, smp_a1_q, smp_a0_i, smp_a0_q};
  end

  // ---------------------------------------------------------------------------
  // Beat pairing
  // ---------------------------------------------------------------------------

  logic        even_held;
  logic        even_slot;
  logic [31:0] even_data;
  logic [63:0] chip_word;

  assign chip_complete = beat_valid && beat_odd && even_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_held <= 1'b0;
      even_slot <= 1'b0;
    end else if (beat_valid && !beat_odd) begin
      even_held <= 1'b1;
      even_slot <= beat_slot;
    end else if (chip_complete) begin
      even_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_odd) begin
      even_data <= beat_data;
    end
  end

  // Element j = 2a + p in bits 16j + 15 to 16j
  assign chip_word = {beat_data[31:16], even_data[31:16], beat_data[15:0], even_data[15:0]};

  // ---------------------------------------------------------------------------
  // Holding register
  // ---------------------------------------------------------------------------

  // The write slot opens the next window, so a chip completed in it is held
  // while the previous one goes to the buffer.
  logic        held;
  logic        held_slot;
  logic [63:0] held_data;
  logic        take_chip;
  logic        overrun;

  assign take_chip = chip_complete && (!running || write_slot || !held);
  assign overrun   = chip_complete && running && held && !write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held      <= 1'b0;
      held_slot <= 1'b0;
    end else if (take_chip) begin
      held      <= 1'b1;
      held_slot <= even_slot;
    end else if (write_slot) begin
      held      <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_chip) begin
      held_data <= chip_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Position write
  // ---------------------------------------------------------------------------

  // An empty window writes a zero chip without its marker. A marker too soon
  // after a slot start starts no slot, but the count restarts from it, so that
  // markers of any phase take over the slot starts from the second one on.
  // Every slot is then longer than any buffer delay.
  localparam int MARKER_SPACING = 1024;

  logic        marker;
  logic        slot_start;
  logic [11:0] count_age;

  assign write_request = write_slot;
  assign write_data    = held ? held_data : '0;
  assign marker        = held && held_slot;
  assign slot_start    = !slot_known
                         || (count_age >= 12'(SLOT_CHIPS))
                         || (marker && (slot_age >= 12'(MARKER_SPACING)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position    <= '0;
      written_positions <= '0;
      slot_age          <= '0;
      count_age         <= '0;
      slot_known        <= 1'b0;
    end else if (write_slot) begin
      write_position    <= write_position + 10'd1;
      written_positions <= (written_positions == 10'(BUFFER_CHIPS - 1)) ? written_positions
                                                                        : written_positions + 10'd1;
      slot_age          <= slot_start ? 12'd1 : slot_age + 12'd1;
      count_age         <= (slot_start || marker) ? 12'd1 : count_age + 12'd1;
      slot_known        <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Overrun and underrun counts
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overruns  <= '0;
      underruns <= '0;
    end else begin
      if (overrun && (overruns != 8'hFF)) begin
        overruns <= overruns + 8'd1;
      end
      if (write_slot && !held && (underruns != 8'hFF)) begin
        underruns <= underruns + 8'd1;
      end
    end
  end

endmodule
