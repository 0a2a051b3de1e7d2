// Reset synchronizer, asserted asynchronously and released after two flops
module pec_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic raw_reset_n,
  output logic reset_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge raw_reset_n) begin
    if (!raw_reset_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};
  end

  // In test mode the raw port drives the reset directly, so the tester controls
  // it and these two flops stay out of the scan chains
  assign reset_n = test_mode ? raw_reset_n : stages[1];

endmodule
