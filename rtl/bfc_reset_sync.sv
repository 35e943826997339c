// Reset synchronizer: asynchronous assertion, release after two clock edges.
module bfc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;
  logic rst_gated_n;

  // Test mode holds the reset inactive so that scan shift and capture see no reset
  assign rst_gated_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge rst_gated_n) begin
    if (!rst_gated_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  assign rst_out_n = sync | test_mode;

endmodule
