// Statistics record model

package arborg_stats_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  class stats_record;
    bit [61:0] packets = '0;
    bit [1:0] seen = '0;
    bit [55:0] bytes = '0;
    bit [31:0] bursts = '0;
    bit [39:0] window_bytes = '0;
    bit [39:0] window_index = '0;
    bit [47:0] last_arrival = '0;
    bit [39:0] previous_gap = '0;
    bit [15:0] jitter_bins[8] = '{default: '0};

    function void update(bit [47:0] arrival, bit [15:0] length, int window_shift, int jitter_shift,
                         bit [39:0] threshold);
      bit [47:0] elapsed;
      bit [39:0] gap;
      bit [39:0] index;
      bit [39:0] base;
      bit [40:0] sum;
      bit [39:0] jitter;
      bit [39:0] scaled;
      int bin;

      // Gap to the last arrival
      elapsed = arrival - last_arrival;
      gap = (elapsed > 48'hff_ffff_ffff) ? 40'hff_ffff_ffff : elapsed[39:0];
      last_arrival = arrival;

      // Window and microburst
      index = 40'(arrival >> window_shift);
      base = (index != window_index) ? 40'd0 : window_bytes;
      window_index = index;
      sum = {1'b0, base} + 41'(length);
      window_bytes = sum[39:0];
      if ({1'b0, base} < 41'(threshold) && sum >= 41'(threshold)) bursts++;

      // Counters
      packets++;
      bytes += 56'(length);

      // Jitter from the third packet on
      if (seen >= 2) begin
        jitter = (gap > previous_gap) ? gap - previous_gap : previous_gap - gap;
        scaled = jitter >> jitter_shift;
        bin = 0;
        for (int b = 0; b < 40; b++)
          if (scaled[b]) bin = b + 1;
        if (bin > 7) bin = 7;
        if (jitter_bins[bin] != 16'hffff) jitter_bins[bin]++;
      end
      previous_gap = gap;
      if (seen != 2'd3) seen++;
    endfunction

    function void clear_counts();
      packets = '0;
      bytes = '0;
      bursts = '0;
      foreach (jitter_bins[b]) jitter_bins[b] = '0;
    endfunction

    function bit [63:0] memory_word(int k);
      case (k)
        0: return {seen, packets};
        1: return {bursts[7:0], bytes};
        2: return {window_bytes, bursts[31:8]};
        3: return {last_arrival[23:0], window_index};
        4: return {previous_gap, last_arrival[47:24]};
        5: return {jitter_bins[3], jitter_bins[2], jitter_bins[1], jitter_bins[0]};
        default: return {jitter_bins[7], jitter_bins[6], jitter_bins[5], jitter_bins[4]};
      endcase
    endfunction

    function bit [31:0] snap_word(int k);
      bit [63:0] word = memory_word(k / 2);
      return (k % 2 != 0) ? word[63:32] : word[31:0];
    endfunction
  endclass

endpackage
