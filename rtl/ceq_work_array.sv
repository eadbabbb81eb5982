// =============================================================================
// ceq_work_array.sv
// Elimination work array, two read and two write ports
// =============================================================================

module ceq_work_array #(
  parameter int WORDS = 40,
  parameter int INDEX_BITS = 6
) (
  input  logic                  clk,
  input  logic [INDEX_BITS-1:0] read_index_a,
  input  logic [INDEX_BITS-1:0] read_index_b,
  output logic [31:0]           read_data_a,
  output logic [31:0]           read_data_b,
  input  logic                  write_enable_a,
  input  logic [INDEX_BITS-1:0] write_index_a,
  input  logic [31:0]           write_data_a,
  input  logic                  write_enable_b,
  input  logic [INDEX_BITS-1:0] write_index_b,
  input  logic [31:0]           write_data_b
);

  logic [31:0] words [WORDS];

  // Port b wins when both ports write one word; the sequencer never does so
  always_ff @(posedge clk) begin
    for (int index = 0; index < WORDS; index++) begin
      if (write_enable_b && write_index_b == INDEX_BITS'(index)) begin
        words[index] <= write_data_b;
      end else if (write_enable_a && write_index_a == INDEX_BITS'(index)) begin
        words[index] <= write_data_a;
      end
    end
  end

  assign read_data_a = (int'(read_index_a) < WORDS) ? words[read_index_a] : 32'd0;
  assign read_data_b = (int'(read_index_b) < WORDS) ? words[read_index_b] : 32'd0;

endmodule
