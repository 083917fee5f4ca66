// Statistics jitter bin

module arborg_stats_jitter (
  input  logic        clk_core,
  input  logic [39:0] gap,
  input  logic [39:0] previous_gap,
  input  logic [5:0]  jitter_shift,
  output logic [7:0]  bin_select
);

  logic [40:0] forward;
  logic [39:0] backward;
  logic [39:0] jitter_next;
  logic [39:0] shift_mask_next;
  logic [39:0] jitter;
  logic [39:0] shift_mask;
  logic [6:0]  reached;

  // Form the absolute difference from both subtractions
  assign forward = {1'b0, gap} - {1'b0, previous_gap};
  assign backward = previous_gap - gap;
  assign jitter_next = forward[40] ? backward : forward[39:0];

  // Mark the bit positions at or above the shift
  always_comb begin
    for (int position = 0; position < 40; position++) begin
      shift_mask_next[position] = 6'(position) >= jitter_shift;
    end
  end

  // Register the jitter with its mask
  // The bin is found in the next cycle, beside the bin word update, because
  // the subtraction and the bin search together are too deep for one cycle.
  always_ff @(posedge clk_core) begin
    jitter <= jitter_next;
    shift_mask <= shift_mask_next;
  end

  // Test the shifted jitter against each power of two
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      reached[k] = |(jitter & (shift_mask << k));
    end
  end

  // Select the bin above the highest power reached
  // The tests form a thermometer code, so one gate per bin picks the edge and
  // the count stage gets a one-hot select instead of a number to decode.
  assign bin_select[0] = !reached[0];
  assign bin_select[6:1] = reached[5:0] & ~reached[6:1];
  assign bin_select[7] = reached[6];

endmodule
