// Statistics arrival words

module arborg_stats_arrival (
  input  logic         clk_core,
  input  logic [1:0]   take_newer,
  input  logic [1:0]   take_older,
  input  logic         snapshot,
  input  logic [47:0]  arrival_time,
  input  logic [39:0]  window_index,
  input  logic [127:0] read_words,
  output logic [127:0] write_words,
  output logic [127:0] written_words,
  output logic [39:0]  gap,
  output logic [39:0]  previous_gap,
  output logic         window_changed
);

  logic [127:0] current_words;
  logic [39:0]  stored_index;
  logic [47:0]  last_arrival;
  logic [40:0]  elapsed_low;
  logic [7:0]   elapsed_high;
  logic         saturated;
  logic [39:0]  gap_next;
  logic [127:0] write_next;

  // Take the youngest copy of words 3 and 4
  always_comb begin
    for (int word = 0; word < 2; word++) begin
      current_words[64*word +: 64] = take_newer[word] ? write_words[64*word +: 64] : (take_older[word] ? written_words[64*word +: 64] : read_words[64*word +: 64]);
    end
  end

  // Unpack the stored fields
  assign stored_index = current_words[39:0];
  assign last_arrival = current_words[87:40];

  // Saturate the gap to 40 bits
  // The subtract is split at bit 40 so that the saturation test waits only for the borrow of the low part.
  assign elapsed_low = {1'b0, arrival_time[39:0]} - {1'b0, last_arrival[39:0]};
  assign elapsed_high = arrival_time[47:40] - last_arrival[47:40];
  assign saturated = elapsed_low[40] ? (elapsed_high != 8'd1) : (elapsed_high != 8'd0);
  assign gap_next = saturated ? {40{1'b1}} : elapsed_low[39:0];

  // Write a snapshot back unchanged
  assign write_next = snapshot ? current_words : {gap_next, arrival_time, window_index};

  // Register the result and the word just written
  always_ff @(posedge clk_core) begin
    write_words <= write_next;
    written_words <= write_words;
    previous_gap <= current_words[127:88];
    window_changed <= window_index != stored_index;
  end

  assign gap = write_words[127:88];

endmodule
