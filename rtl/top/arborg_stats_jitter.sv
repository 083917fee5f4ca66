// Statistics jitter bin

module arborg_stats_jitter (
  input  logic        clk_core,
  input  logic [39:0] gap,
  input  logic [39:0] previous_gap,
  input  logic [5:0]  jitter_shift,
  output logic [2:0]  bin
);

  logic [40:0] forward;
  logic [39:0] backward;
  logic [39:0] jitter;
  logic [39:0] shift_mask;
  logic [6:0]  reached;
  logic [2:0]  bin_next;

  // Form the absolute difference from both subtractions
  assign forward = {1'b0, gap} - {1'b0, previous_gap};
  assign backward = previous_gap - gap;
  assign jitter = forward[40] ? backward : forward[39:0];

  // Mark the bit positions at or above the shift
  always_comb begin
    for (int position = 0; position < 40; position++) begin
      shift_mask[position] = 6'(position) >= jitter_shift;
    end
  end

  // Test the shifted jitter against each power of two
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      reached[k] = |(jitter & (shift_mask << k));
    end
  end

  // Encode the highest power reached
  always_comb begin
    bin_next = 3'd0;
    for (int k = 0; k < 7; k++) begin
      if (reached[k]) begin
        bin_next = 3'(k + 1);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    bin <= bin_next;
  end

endmodule
