// =============================================================================
// ceq_pe_intake.sv
// North-port intake of path-estimate sets and update status
// =============================================================================

module ceq_pe_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_open,
  input  logic [4:0]  dec_delay,

  input  logic        pe_valid,
  output logic        pe_ready,
  input  logic [31:0] pe_data,
  input  logic        pe_last,

  output logic        path_write,
  output logic [7:0]  path_address,
  output logic [31:0] path_data,

  input  logic        update_done,
  input  logic        swap_pending,
  output logic        update_busy,
  output logic [4:0]  update_delay,
  output logic [7:0]  update_count,
  output logic [7:0]  dropped_sets,
  output logic [15:0] update_clocks
);

  logic       transfer;
  logic       discarding;
  logic [6:0] word_count;
  logic       set_complete;
  logic       set_dropped;
  logic [15:0] clock_count;

  assign transfer     = pe_valid & pe_ready;
  assign set_complete = transfer & pe_last & ~discarding & (word_count == 7'd96);
  assign set_dropped  = transfer & pe_last & ~discarding & (word_count != 7'd96);

  // Word count and framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b1;
      word_count <= 7'd0;
    end else if (transfer) begin
      if (pe_last) begin
        discarding <= 1'b0;
        word_count <= 7'd0;
      end else if (word_count != 7'd97) begin
        word_count <= word_count + 7'd1;
      end
    end
  end

  assign path_write   = transfer & ~discarding & (word_count <= 7'd96);
  assign path_address = {1'b0, word_count};
  assign path_data    = pe_data;

  // Port ready and update in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pe_ready     <= 1'b0;
      update_busy  <= 1'b0;
      update_delay <= 5'd0;
    end else begin
      if (set_complete) begin
        update_busy  <= 1'b1;
        update_delay <= dec_delay;
      end else if (update_done) begin
        update_busy <= 1'b0;
      end
      pe_ready <= port_open & ~set_complete & ~update_busy & ~swap_pending;
    end
  end

  // Event counts and the clock count of the last update. The set counts
  // follow the north port's inputs, so they keep their multiplexers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_sets <= 8'd0;
      clock_count  <= 16'd0;
    end else begin
      if (set_dropped && dropped_sets != 8'hFF) begin
        dropped_sets <= dropped_sets + 8'd1;
      end
      if (set_complete) begin
        clock_count <= 16'd1;
      end else if (update_busy && clock_count != 16'hFFFF) begin
        clock_count <= clock_count + 16'd1;
      end
    end
  end

  // The gate also opens in reset, so that a reset held from power-up loads
  // the reset value at a clock edge
  logic done_clk;

  ceq_clock_gate u_done_clock_gate (
    .clk       (clk),
    .enable    (update_done || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count  <= 8'd0;
      update_clocks <= 16'd0;
    end else begin
      update_count  <= update_count + 8'd1;
      update_clocks <= clock_count;
    end
  end

endmodule
