// Statistics engine of one port

module arborg_stats (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_hit,
  input  logic [6:0]   in_rule,
  input  logic [63:0]  in_meta,
  input  logic [5:0]   window_shift,
  input  logic [5:0]   jitter_shift,
  input  logic [39:0]  threshold,
  input  logic         snap_request,
  input  logic [6:0]   snap_rule,
  input  logic         snap_clear,
  output logic         snap_busy,
  output logic [447:0] snap_data,
  output logic         ready
);

  logic [6:0]   init_address;
  logic [5:0]   window_shift_held;
  logic [5:0]   jitter_shift_held;
  logic [39:0]  threshold_held;
  logic         snap_pending;
  logic [6:0]   snap_rule_held;
  logic         snap_clear_held;
  logic         snap_copy;

  logic         update;
  logic         snap_slot;
  logic         slot_valid;
  logic [6:0]   slot_rule;
  logic [39:0]  slot_index;

  logic         s1_valid;
  logic         s1_snap;
  logic [6:0]   s1_rule;
  logic [47:0]  s1_time;
  logic [15:0]  s1_length;
  logic [39:0]  s1_index;
  logic [1:0]   s1_newer;
  logic [1:0]   s1_older;

  logic         s2_valid;
  logic         s2_snap;
  logic [6:0]   s2_rule;
  logic [15:0]  s2_length;
  logic [39:0]  s2_gap;
  logic [39:0]  s2_previous_gap;
  logic         s2_changed;

  logic         s3_valid;
  logic         s3_snap;
  logic [6:0]   s3_rule;
  logic [15:0]  s3_length;
  logic         s3_changed;
  logic [4:0]   s3_newer;
  logic [4:0]   s3_older;
  logic [7:0]   s3_bin_select;
  logic [39:0]  s3_threshold;
  logic [39:0]  s3_burst_floor;
  logic [40:0]  burst_margin;
  logic [39:0]  burst_floor;

  logic         s4_valid;
  logic [6:0]   s4_rule;

  logic [127:0] arrival_read;
  logic [127:0] arrival_write;
  logic [127:0] arrival_written;
  logic [319:0] count_read;
  logic [319:0] count_record;
  logic [319:0] count_write;
  logic         arrival_write_enable;
  logic [6:0]   arrival_write_address;
  logic [127:0] arrival_write_data;
  logic         count_write_enable;
  logic [6:0]   count_write_address;
  logic [319:0] count_write_data;

  // Initialization

  // Zero one address of every word per cycle, starting while still in reset
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      init_address <= 7'd0;
      ready <= 1'b0;
    end else if (!ready) begin
      init_address <= init_address + 7'd1;
      ready <= init_address == 7'd127;
    end
  end

  // Settings

  // Register the host settings beside the engine, because they arrive over a long wire from the host registers.
  always_ff @(posedge clk_core) begin
    window_shift_held <= window_shift;
    jitter_shift_held <= jitter_shift;
    threshold_held <= threshold;
  end

  // Snapshot request

  // Hold the request until a slot without a hit
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      snap_pending <= 1'b0;
    end else if (snap_request) begin
      snap_pending <= 1'b1;
    end else if (snap_slot) begin
      snap_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (snap_request) begin
      snap_rule_held <= snap_rule;
      snap_clear_held <= snap_clear;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      snap_busy <= 1'b0;
    end else if (snap_request) begin
      snap_busy <= 1'b1;
    end else if (snap_copy) begin
      snap_busy <= 1'b0;
    end
  end

  // Input slot

  // Results cannot arrive before ready, because every slice drops the headers of its first 128 edges.
  assign update = in_valid & in_hit;
  assign snap_slot = snap_pending & ~update;
  assign slot_valid = update | snap_slot;
  assign slot_rule = snap_slot ? snap_rule_held : in_rule;
  assign slot_index = 40'(in_meta[63:16] >> window_shift_held);

  // Stage 1, arrival words read

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s1_snap <= snap_slot;
    s1_rule <= slot_rule;
    s1_time <= in_meta[63:16];
    s1_length <= in_meta[15:0];
    s1_index <= slot_index;
  end

  // Compare with the two older updates in flight on the arrival words
  // Each memory word gets its own copy of the bypass selects to keep their fanout at 64.
  always_ff @(posedge clk_core) begin
    s1_newer <= {2{s1_valid & (slot_rule == s1_rule)}};
    s1_older <= {2{s2_valid & (slot_rule == s2_rule)}};
  end

  // Stage 2, arrival words computed

  arborg_stats_arrival u_arrival (
    .clk_core       (clk_core),
    .take_newer     (s1_newer),
    .take_older     (s1_older),
    .snapshot       (s1_snap),
    .arrival_time   (s1_time),
    .window_index   (s1_index),
    .read_words     (arrival_read),
    .write_words    (arrival_write),
    .written_words  (arrival_written),
    .gap            (s2_gap),
    .previous_gap   (s2_previous_gap),
    .window_changed (s2_changed)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s2_snap <= s1_snap;
    s2_rule <= s1_rule;
    s2_length <= s1_length;
  end

  // Stage 3, jitter formed and count words read

  arborg_stats_jitter u_jitter (
    .clk_core     (clk_core),
    .gap          (s2_gap),
    .previous_gap (s2_previous_gap),
    .jitter_shift (jitter_shift_held),
    .bin_select   (s3_bin_select)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // Clamp the threshold less the length at zero
  assign burst_margin = {1'b0, threshold_held} - 41'(s2_length);
  assign burst_floor = burst_margin[40] ? 40'd0 : burst_margin[39:0];

  always_ff @(posedge clk_core) begin
    s3_snap <= s2_snap;
    s3_rule <= s2_rule;
    s3_length <= s2_length;
    s3_changed <= s2_changed;
    s3_threshold <= threshold_held;
    s3_burst_floor <= burst_floor;
  end

  // Compare with the two older updates in flight on the count words
  always_ff @(posedge clk_core) begin
    s3_newer <= {5{s3_valid & (s2_rule == s3_rule)}};
    s3_older <= {5{s4_valid & (s2_rule == s4_rule)}};
  end

  // Stage 4, jitter binned and count words computed

  // The held clear bit is used directly, because no request is taken before this copy ends.
  arborg_stats_count u_count (
    .clk_core       (clk_core),
    .take_newer     (s3_newer),
    .take_older     (s3_older),
    .snapshot       (s3_snap),
    .clear          (snap_clear_held),
    .window_changed (s3_changed),
    .bin_select     (s3_bin_select),
    .length         (s3_length),
    .threshold      (s3_threshold),
    .burst_floor    (s3_burst_floor),
    .read_words     (count_read),
    .record_words   (count_record),
    .write_words    (count_write)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s4_rule <= s3_rule;
  end

  // Snapshot copy

  assign snap_copy = s3_valid & s3_snap;

  // Copy the record as it stood before the snapshot's own write
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      snap_data <= '0;
    end else if (snap_copy) begin
      snap_data <= {count_record[319:192], arrival_written, count_record[191:0]};
    end
  end

  // Write ports

  // Select the initialization writes until ready
  assign arrival_write_enable = s2_valid | ~ready;
  assign arrival_write_address = ready ? s2_rule : init_address;
  assign arrival_write_data = ready ? arrival_write : '0;
  assign count_write_enable = s4_valid | ~ready;
  assign count_write_address = ready ? s4_rule : init_address;
  assign count_write_data = ready ? count_write : '0;

  // Record memories

  arborg_regfile_128x64 u_word0 (
    .clk          (clk_core),
    .read_enable  (s2_valid),
    .read_addr    (s2_rule),
    .read_data    (count_read[63:0]),
    .write_enable (count_write_enable),
    .write_addr   (count_write_address),
    .write_data   (count_write_data[63:0]),
    .write_mask   ({64{1'b1}})
  );

  arborg_regfile_128x64 u_word1 (
    .clk          (clk_core),
    .read_enable  (s2_valid),
    .read_addr    (s2_rule),
    .read_data    (count_read[127:64]),
    .write_enable (count_write_enable),
    .write_addr   (count_write_address),
    .write_data   (count_write_data[127:64]),
    .write_mask   ({64{1'b1}})
  );

  arborg_regfile_128x64 u_word2 (
    .clk          (clk_core),
    .read_enable  (s2_valid),
    .read_addr    (s2_rule),
    .read_data    (count_read[191:128]),
    .write_enable (count_write_enable),
    .write_addr   (count_write_address),
    .write_data   (count_write_data[191:128]),
    .write_mask   ({64{1'b1}})
  );

  arborg_regfile_128x64 u_word3 (
    .clk          (clk_core),
    .read_enable  (slot_valid),
    .read_addr    (slot_rule),
    .read_data    (arrival_read[63:0]),
    .write_enable (arrival_write_enable),
    .write_addr   (arrival_write_address),
    .write_data   (arrival_write_data[63:0]),
    .write_mask   ({64{1'b1}})
  );

  arborg_regfile_128x64 u_word4 (
    .clk          (clk_core),
    .read_enable  (slot_valid),
    .read_addr    (slot_rule),
    .read_data    (arrival_read[127:64]),
    .write_enable (arrival_write_enable),
    .write_addr   (arrival_write_address),
    .write_data   (arrival_write_data[127:64]),
    .write_mask   ({64{1'b1}})
  );

  arborg_regfile_128x64 u_word5 (
    .clk          (clk_core),
    .read_enable  (s2_valid),
    .read_addr    (s2_rule),
    .read_data    (count_read[255:192]),
    .write_enable (count_write_enable),
    .write_addr   (count_write_address),
    .write_data   (count_write_data[255:192]),
    .write_mask   ({64{1'b1}})
  );

  arborg_regfile_128x64 u_word6 (
    .clk          (clk_core),
    .read_enable  (s2_valid),
    .read_addr    (s2_rule),
    .read_data    (count_read[319:256]),
    .write_enable (count_write_enable),
    .write_addr   (count_write_address),
    .write_data   (count_write_data[319:256]),
    .write_mask   ({64{1'b1}})
  );

endmodule
