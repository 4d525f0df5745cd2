// Reset synchronizer, asserted and released at clock edges
module nlc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst_port,
  output logic rst
);

  logic reset_n_synced;
  logic rst_delayed;

  nlc_sync u_sync (
    .clk(clk),
    .d(reset_n),
    .q(reset_n_synced)
  );

  // Domain reset one edge after the port reset
  always_ff @(posedge clk) begin
    rst_delayed <= ~reset_n_synced;
  end

  // Scan bypass
  assign rst_port = test_mode ? ~reset_n : ~reset_n_synced;
  assign rst = test_mode ? ~reset_n : rst_delayed;

endmodule
