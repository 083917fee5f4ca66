// Reset synchronizer

module arborg_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic sync_first;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      sync_first <= 1'b0;
      reset_out_n <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      reset_out_n <= sync_first;
    end
  end

endmodule
