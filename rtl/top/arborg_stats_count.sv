// Statistics count words

module arborg_stats_count (
  input  logic         clk_core,
  input  logic [4:0]   take_newer,
  input  logic [4:0]   take_older,
  input  logic         snapshot,
  input  logic         clear,
  input  logic         window_changed,
  input  logic [7:0]   bin_select,
  input  logic [15:0]  length,
  input  logic [39:0]  threshold,
  input  logic [39:0]  burst_floor,
  input  logic [319:0] read_words,
  output logic [319:0] record_words,
  output logic [319:0] write_words
);

  logic [319:0] written_words;
  logic [61:0]  packets;
  logic [1:0]   seen;
  logic [55:0]  bytes;
  logic [31:0]  bursts;
  logic [39:0]  window_bytes;
  logic [127:0] jitter_bins;
  logic [61:0]  packets_next;
  logic [1:0]   seen_next;
  logic [55:0]  bytes_next;
  logic [39:0]  window_bytes_next;
  logic         crossed;
  logic         crossed_from_zero;
  logic         crossed_running;
  logic [31:0]  bursts_next;
  logic [127:0] jitter_bins_next;
  logic [319:0] update_words;
  logic [319:0] cleared_words;
  logic [319:0] write_next;

  // Take the youngest copy of words 0, 1, 2, 5 and 6
  always_comb begin
    for (int word = 0; word < 5; word++) begin
      record_words[64*word +: 64] = take_newer[word] ? write_words[64*word +: 64] : (take_older[word] ? written_words[64*word +: 64] : read_words[64*word +: 64]);
    end
  end

  // Unpack the record
  assign packets = record_words[61:0];
  assign seen = record_words[63:62];
  assign bytes = record_words[119:64];
  assign bursts = record_words[151:120];
  assign window_bytes = record_words[191:152];
  assign jitter_bins = record_words[319:192];

  // Count the packet and its bytes
  assign packets_next = packets + 62'd1;
  assign seen_next = (seen == 2'd3) ? 2'd3 : seen + 2'd1;
  assign bytes_next = bytes + 56'(length);

  // Restart the windowed bytes when the window changed
  assign window_bytes_next = window_changed ? 40'(length) : window_bytes + 40'(length);

  // Detect the threshold crossing
  // The floor is the threshold less the length, clamped at zero, which lets both compares start from the bypass output.
  assign crossed_from_zero = (threshold != 40'd0) & (burst_floor == 40'd0);
  assign crossed_running = (window_bytes < threshold) & (window_bytes >= burst_floor);
  assign crossed = window_changed ? crossed_from_zero : crossed_running;
  assign bursts_next = crossed ? bursts + 32'd1 : bursts;

  // Bin the jitter from the third packet on, saturating
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      jitter_bins_next[16*b +: 16] = jitter_bins[16*b +: 16];
      if (seen[1] && bin_select[b] && jitter_bins[16*b +: 16] != 16'hFFFF) begin
        jitter_bins_next[16*b +: 16] = jitter_bins[16*b +: 16] + 16'd1;
      end
    end
  end

  // Pack the updated and the cleared record
  assign update_words = {jitter_bins_next, window_bytes_next, bursts_next, bytes_next, seen_next, packets_next};
  assign cleared_words = {128'd0, window_bytes, 32'd0, 56'd0, seen, 62'd0};

  // Write a snapshot back unchanged, or with its counters cleared
  assign write_next = snapshot ? (clear ? cleared_words : record_words) : update_words;

  // Register the result and the words just written
  always_ff @(posedge clk_core) begin
    write_words <= write_next;
    written_words <= write_words;
  end

endmodule
