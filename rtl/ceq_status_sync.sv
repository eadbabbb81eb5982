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

  // The request synchronizer and the acknowledge keep their state through a
  // core reset, so the handshake with the APB side runs on unbroken. A reset
  // to either value lets the APB side take a forced acknowledge as the answer
  // to a request that the core then serves after its release. Only the load
  // waits for the end of the reset.
  ceq_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (status_request),
    .data_out (request_seen)
  );

  assign transfer_load = request_seen && !status_acknowledge && rst_n;

  // The acknowledge can fall but not rise while the core is in reset, so it
  // rises only at an edge that also loads the copy. Otherwise the APB side
  // would capture a copy never loaded since power-up.
  always_ff @(posedge clk) begin
    status_acknowledge <= request_seen && (rst_n || status_acknowledge);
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
