// =============================================================================
// ceq_tap_store.sv
// Active and shadow tap halves with slot-boundary swap
// =============================================================================

module ceq_tap_store
  import ceq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Schedule
  input  logic         swap_slot,
  input  logic         write_slot,
  input  logic         read_slot,
  input  logic [4:0]   read_index,
  input  logic         shadow_slot,
  input  logic         position_boundary,
  input  logic         sources_written,

  // Shadow writes from the tap update
  input  logic         shadow_valid,
  input  logic [4:0]   shadow_index,
  input  logic [127:0] shadow_data,
  output logic         shadow_ready,

  // Tap word for the lanes
  output logic         tap_valid,
  output logic         tap_first,
  output logic         tap_last,
  output logic [63:0]  tap_data,
  output logic         output_valid,

  // Status
  output logic         taps_active,
  output logic         shadow_complete,
  output logic         swap_pending
);

  localparam logic [4:0] LAST_INDEX = 5'(LAGS * STREAMS - 1);

  // ---------------------------------------------------------------------------
  // Quantizer
  // ---------------------------------------------------------------------------

  localparam logic signed [16:0] TAP_ROUNDING = 17'sd1 <<< (TAP_SHIFT - 1);
  localparam logic signed [16:0] TAP_MAX      = 17'sd127;
  localparam logic signed [16:0] TAP_MIN      = -17'sd128;

  function automatic logic [7:0] quantize(input logic [15:0] value);
    logic signed [16:0] widened;
    logic signed [16:0] shifted;
    widened = {value[15], value};
    shifted = (widened + TAP_ROUNDING) >>> TAP_SHIFT;
    if (shifted > TAP_MAX) begin
      return 8'h7F;
    end else if (shifted < TAP_MIN) begin
      return 8'h80;
    end
    return shifted[7:0];
  endfunction

  logic [63:0] quantized;

  always_comb begin
    for (int element = 0; element < ELEMENTS; element++) begin
      quantized[16*element+8 +: 8] = quantize(shadow_data[32*element+16 +: 16]);
      quantized[16*element   +: 8] = quantize(shadow_data[32*element    +: 16]);
    end
  end

  // ---------------------------------------------------------------------------
  // Swap
  // ---------------------------------------------------------------------------

  // A write in the swap cycle already belongs to the half that the swap
  // releases, so the write address uses the half after the swap.
  logic shadow_write;
  logic swap;
  logic active_half;
  logic next_active_half;

  assign shadow_ready     = shadow_slot;
  assign shadow_write     = shadow_valid && shadow_slot;
  assign swap             = swap_slot && position_boundary && shadow_complete;
  assign next_active_half = active_half ^ swap;
  assign swap_pending     = shadow_complete && !swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_half     <= 1'b0;
      taps_active     <= 1'b0;
      shadow_complete <= 1'b0;
      output_valid    <= 1'b0;
    end else begin
      active_half <= next_active_half;
      if (swap) begin
        taps_active <= 1'b1;
      end
      if (shadow_write && (shadow_index == LAST_INDEX)) begin
        shadow_complete <= 1'b1;
      end else if (swap) begin
        shadow_complete <= 1'b0;
      end
      if (write_slot) begin
        output_valid <= taps_active && sources_written;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Address register
  // ---------------------------------------------------------------------------

  logic        tap_enable;
  logic        tap_write;
  logic [5:0]  tap_address;
  logic [63:0] tap_write_data;
  logic        access_read;
  logic        access_first;
  logic        access_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_enable   <= 1'b0;
      tap_write    <= 1'b0;
      tap_address  <= '0;
      access_read  <= 1'b0;
      access_first <= 1'b0;
      access_last  <= 1'b0;
    end else begin
      tap_enable   <= shadow_write || read_slot;
      tap_write    <= shadow_write;
      if (shadow_write) begin
        tap_address <= {!next_active_half, shadow_index};
      end else if (read_slot) begin
        tap_address <= {active_half, read_index};
      end
      access_read  <= read_slot && !shadow_write;
      access_first <= read_index < 5'd2;
      access_last  <= read_index == LAST_INDEX;
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_write) begin
      tap_write_data <= quantized;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro and pin register
  // ---------------------------------------------------------------------------

  logic [63:0] tap_pins;
  logic        access_read_1;
  logic        access_first_1;
  logic        access_last_1;

  ceq_sram_64x64 u_taps (
    .clk        (clk),
    .enable     (tap_enable),
    .write      (tap_write),
    .address    (tap_address),
    .write_data (tap_write_data),
    .read_data  (tap_pins)
  );

  always_ff @(posedge clk) begin
    tap_data <= tap_pins;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read_1  <= 1'b0;
      access_first_1 <= 1'b0;
      access_last_1  <= 1'b0;
      tap_valid      <= 1'b0;
      tap_first      <= 1'b0;
      tap_last       <= 1'b0;
    end else begin
      access_read_1  <= access_read;
      access_first_1 <= access_first;
      access_last_1  <= access_last;
      tap_valid      <= access_read_1;
      tap_first      <= access_read_1 && access_first_1;
      tap_last       <= access_read_1 && access_last_1;
    end
  end

endmodule
