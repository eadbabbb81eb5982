// =============================================================================
// ceq_fir_lane.sv
// One receive element's complex multiply-accumulate lane
// =============================================================================

module ceq_fir_lane (
  input  logic        clk,
  input  logic        lane_clk,

  // Operands
  input  logic        chip_load,
  input  logic [15:0] chip_operand,
  input  logic        tap_load,
  input  logic [15:0] tap_operand,
  input  logic        product_load,
  input  logic        first,

  // Stream sums after the last lane clock
  output logic [19:0] stream0_i,
  output logic [19:0] stream0_q,
  output logic [19:0] stream1_i,
  output logic [19:0] stream1_q
);

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  logic signed [7:0] chip_i;
  logic signed [7:0] chip_q;
  logic signed [7:0] tap_i;
  logic signed [7:0] tap_q;

  always_ff @(posedge clk) begin
    if (chip_load) begin
      chip_i <= chip_operand[15:8];
      chip_q <= chip_operand[7:0];
    end
    if (tap_load) begin
      tap_i <= tap_operand[15:8];
      tap_q <= tap_operand[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Complex product
  // ---------------------------------------------------------------------------

  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_iq;
  logic signed [15:0] product_qi;
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;

  assign product_ii = tap_i * chip_i;
  assign product_qq = tap_q * chip_q;
  assign product_iq = tap_i * chip_q;
  assign product_qi = tap_q * chip_i;

  always_ff @(posedge clk) begin
    if (product_load) begin
      product_i <= 17'(product_ii) - 17'(product_qq);
      product_q <= 17'(product_iq) + 17'(product_qi);
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  // Lane clocks alternate between the streams, so two accumulators trade
  // places every clock and each adds the product of its own stream.
  logic signed [19:0] current_i;
  logic signed [19:0] current_q;
  logic signed [19:0] other_i;
  logic signed [19:0] other_q;

  always_ff @(posedge lane_clk) begin
    current_i <= (first ? 20'sd0 : other_i) + 20'(product_i);
    current_q <= (first ? 20'sd0 : other_q) + 20'(product_q);
    other_i   <= current_i;
    other_q   <= current_q;
  end

  assign stream0_i = other_i;
  assign stream0_q = other_q;
  assign stream1_i = current_i;
  assign stream1_q = current_q;

endmodule
