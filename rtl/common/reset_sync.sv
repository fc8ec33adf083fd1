// Reset synchronizer: an asynchronous active-low port to a synchronous active-low reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Plain flops on purpose: the kit's scan flops have no asynchronous reset,
  // so assertion and release both take two cycles of this clock
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
