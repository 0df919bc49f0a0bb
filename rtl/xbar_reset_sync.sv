module xbar_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    rst_n_sync <= first_stage;
  end

endmodule
