// =============================================================================
// ceq_cmac.sv
// Complex 16x16 multiply-accumulate unit with narrowing
// =============================================================================

module ceq_cmac #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                valid,
  input  logic                first,
  input  logic                last,
  input  logic                subtract,
  input  logic                conjugate_x,
  input  logic                conjugate_y,
  input  logic signed [15:0]  x_re,
  input  logic signed [15:0]  x_im,
  input  logic signed [15:0]  y_re,
  input  logic signed [15:0]  y_im,
  input  logic signed [16:0]  preload_re,
  input  logic signed [16:0]  preload_im,
  input  logic [4:0]          shift,
  input  logic [TAG_BITS-1:0] tag,

  output logic                result_valid,
  output logic signed [15:0]  result_re,
  output logic signed [15:0]  result_im,
  output logic [TAG_BITS-1:0] result_tag
);

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  logic                operand_valid;
  logic                operand_first;
  logic                operand_last;
  logic                operand_subtract;
  logic                operand_conjugate_x;
  logic                operand_conjugate_y;
  logic signed [15:0]  operand_x_re;
  logic signed [15:0]  operand_x_im;
  logic signed [15:0]  operand_y_re;
  logic signed [15:0]  operand_y_im;
  logic signed [16:0]  operand_preload_re;
  logic signed [16:0]  operand_preload_im;
  logic [4:0]          operand_shift;
  logic [TAG_BITS-1:0] operand_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_first       <= first;
    operand_last        <= last;
    operand_subtract    <= subtract;
    operand_conjugate_x <= conjugate_x;
    operand_conjugate_y <= conjugate_y;
    operand_x_re        <= x_re;
    operand_x_im        <= x_im;
    operand_y_re        <= y_re;
    operand_y_im        <= y_im;
    operand_preload_re  <= preload_re;
    operand_preload_im  <= preload_im;
    operand_shift       <= shift;
    operand_tag         <= tag;
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  logic                product_valid;
  logic                product_first;
  logic                product_last;
  logic                product_subtract_re;
  logic                product_subtract_im;
  logic                product_cross;
  logic signed [31:0]  product_re_re;
  logic signed [31:0]  product_im_im;
  logic signed [31:0]  product_re_im;
  logic signed [31:0]  product_im_re;
  logic signed [39:0]  product_preload_re;
  logic signed [39:0]  product_preload_im;
  logic [4:0]          product_shift;
  logic [TAG_BITS-1:0] product_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  // A conjugate on one operand swaps the signs of the cross terms, and one on
  // y also negates the imaginary part; both are applied in the accumulator.
  always_ff @(posedge clk) begin
    product_first       <= operand_first;
    product_last        <= operand_last;
    product_subtract_re <= operand_subtract;
    product_subtract_im <= operand_subtract ^ operand_conjugate_y;
    product_cross       <= operand_conjugate_x ^ operand_conjugate_y;
    product_re_re       <= operand_x_re * operand_y_re;
    product_im_im       <= operand_x_im * operand_y_im;
    product_re_im       <= operand_x_re * operand_y_im;
    product_im_re       <= operand_x_im * operand_y_re;
    product_preload_re  <= 40'(operand_preload_re) <<< operand_shift;
    product_preload_im  <= 40'(operand_preload_im) <<< operand_shift;
    product_shift       <= operand_shift;
    product_tag         <= operand_tag;
  end

  // ---------------------------------------------------------------------------
  // Complex product
  // ---------------------------------------------------------------------------

  logic                term_valid;
  logic                term_first;
  logic                term_last;
  logic                term_subtract_re;
  logic                term_subtract_im;
  logic signed [32:0]  term_re;
  logic signed [32:0]  term_im;
  logic signed [39:0]  term_preload_re;
  logic signed [39:0]  term_preload_im;
  logic [4:0]          term_shift;
  logic [TAG_BITS-1:0] term_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_first       <= product_first;
    term_last        <= product_last;
    term_subtract_re <= product_subtract_re;
    term_subtract_im <= product_subtract_im;
    if (product_cross) begin
      term_re <= 33'(product_re_re) + 33'(product_im_im);
      term_im <= 33'(product_re_im) - 33'(product_im_re);
    end else begin
      term_re <= 33'(product_re_re) - 33'(product_im_im);
      term_im <= 33'(product_re_im) + 33'(product_im_re);
    end
    term_preload_re  <= product_preload_re;
    term_preload_im  <= product_preload_im;
    term_shift       <= product_shift;
    term_tag         <= product_tag;
  end

  // ---------------------------------------------------------------------------
  // Accumulate loop
  // ---------------------------------------------------------------------------

  logic                accumulate_valid;
  logic signed [39:0]  accumulator_re;
  logic signed [39:0]  accumulator_im;
  logic [4:0]          accumulate_shift;
  logic [TAG_BITS-1:0] accumulate_tag;
  logic signed [39:0]  base_re;
  logic signed [39:0]  base_im;
  logic signed [39:0]  addend_re;
  logic signed [39:0]  addend_im;

  assign base_re   = term_first ? term_preload_re : accumulator_re;
  assign base_im   = term_first ? term_preload_im : accumulator_im;
  assign addend_re = 40'(term_re) ^ {40{term_subtract_re}};
  assign addend_im = 40'(term_im) ^ {40{term_subtract_im}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_valid <= 1'b0;
    end else begin
      accumulate_valid <= term_valid & term_last;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      accumulator_re <= base_re + addend_re + 40'(term_subtract_re);
      accumulator_im <= base_im + addend_im + 40'(term_subtract_im);
    end
    accumulate_shift <= term_shift;
    accumulate_tag   <= term_tag;
  end

  // ---------------------------------------------------------------------------
  // Round, shift and saturate
  // ---------------------------------------------------------------------------

  logic                round_valid;
  logic signed [39:0]  rounded_re;
  logic signed [39:0]  rounded_im;
  logic [4:0]          round_shift;
  logic [TAG_BITS-1:0] round_tag;
  logic signed [39:0]  half;

  assign half = (accumulate_shift == 5'd0) ? 40'sd0 : (40'sd1 <<< (accumulate_shift - 5'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= accumulate_valid;
    end
  end

  always_ff @(posedge clk) begin
    rounded_re  <= accumulator_re + half;
    rounded_im  <= accumulator_im + half;
    round_shift <= accumulate_shift;
    round_tag   <= accumulate_tag;
  end

  function automatic logic signed [15:0] saturate(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -40'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_re  <= saturate(rounded_re >>> round_shift);
    result_im  <= saturate(rounded_im >>> round_shift);
    result_tag <= round_tag;
  end

endmodule
