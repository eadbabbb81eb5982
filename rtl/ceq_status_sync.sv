// =============================================================================
// ceq_status_sync.sv
// Core side of the status transfer
// =============================================================================

module ceq_status_sync (
  input  logic        clk,
  input  logic        rst_n,

  // APB side
  input  logic        status_request,
  output logic        status_acknowledge,

  // Core status
  input  logic [3:0]  status,
  input  logic [31:0] events,
  input  logic [15:0] update_clocks,

  // Transfer register
  output logic [3:0]  status_copy,
  output logic [31:0] events_copy,
  output logic [15:0] update_clocks_copy
);

  logic request_seen;
  logic transfer_load;

  ceq_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (status_request),
    .data_out (request_seen)
  );

  assign transfer_load = request_seen && !status_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= request_seen;
    end
  end

  // The copy has no reset, so a core reset never changes it while the APB
  // side samples it.
  always_ff @(posedge clk) begin
    if (transfer_load) begin
      status_copy        <= status;
      events_copy        <= events;
      update_clocks_copy <= update_clocks;
    end
  end

endmodule
