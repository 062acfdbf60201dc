// Reset synchronizer: asserted at once, released on the second clock edge.
module wfsa_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // Scan takes the reset straight from the port. With rst_in_n low the stages
  // are already clear, so an OR does the work of a multiplexer. Written so,
  // the port reaches the output only through a gate that test_mode closes,
  // and no consensus term of a multiplexer can carry the raw reset past the
  // stages in functional mode.
  assign rst_out_n = stage[1] | (test_mode & rst_in_n);

endmodule
