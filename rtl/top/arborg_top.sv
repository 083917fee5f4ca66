// Arborg-PCL top level

module arborg_top (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_fab,
  // ahb_hresetn is the fabric half's synchronous reset and also enters the
  // core domain through a reset synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic          ahb_hresetn,
  /* verilator lint_on SYNCASYNCNET */

  input  logic          hdr0_valid,
  input  logic [1023:0] hdr0_data,
  input  logic [63:0]   hdr0_meta,
  input  logic          hdr1_valid,
  input  logic [1023:0] hdr1_data,
  input  logic [63:0]   hdr1_meta,
  input  logic          hdr2_valid,
  input  logic [1023:0] hdr2_data,
  input  logic [63:0]   hdr2_meta,
  input  logic          hdr3_valid,
  input  logic [1023:0] hdr3_data,
  input  logic [63:0]   hdr3_meta,

  output logic          res0_valid,
  output logic          res0_hit,
  output logic [6:0]    res0_rule,
  output logic [127:0]  res0_match,
  output logic          res1_valid,
  output logic          res1_hit,
  output logic [6:0]    res1_rule,
  output logic [127:0]  res1_match,
  output logic          res2_valid,
  output logic          res2_hit,
  output logic [6:0]    res2_rule,
  output logic [127:0]  res2_match,
  output logic          res3_valid,
  output logic          res3_hit,
  output logic [6:0]    res3_rule,
  output logic [127:0]  res3_match,

  input  logic          ahb_hsel,
  // Only ahb_haddr[11:0] is decoded, and bursts and protection are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   ahb_haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,

  input  logic          scan_en,
  input  logic          scan_mode,
  // scan_in[79:64] feeds the top chains, which are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [79:0]   scan_out
);

  logic              core_reset_n;
  logic              core_reset_fabric_n;
  logic              fabric_reset_core_n;
  logic [3:0]        slice_rst_n;

  logic [3:0]        slice_valid;
  logic [3:0]        slice_hit;
  logic [3:0][6:0]   slice_rule;
  logic [3:0][127:0] slice_match;
  logic [3:0][63:0]  slice_meta;

  logic [3:0]        strip_valid;
  logic [3:0]        strip_hit;
  logic [3:0][6:0]   strip_rule;
  logic [3:0][127:0] strip_match;
  logic [3:0][63:0]  strip_meta;

  logic [3:0]        result_valid;
  logic [3:0]        result_hit;
  logic [3:0][6:0]   result_rule;
  logic [3:0][127:0] result_match;

  logic              access_valid;
  logic              access_write;
  logic [11:2]       access_addr;
  logic [31:0]       access_wdata;
  logic              response_valid;
  logic [31:0]       response_rdata;
  logic              response_error;

  logic [3:0]        cfg_valid;
  logic              cfg_write;
  logic [7:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [3:0][31:0]  cfg_rdata;
  logic [3:0]        cfg_error;
  logic [3:0][31:0]  slice_cfg_rdata;
  logic [3:0]        slice_cfg_error;

  logic              cfg_stage0_valid;
  logic              cfg_stage0_write;
  logic [7:0]        cfg_stage0_addr;
  logic [31:0]       cfg_stage0_wdata;
  logic [31:0]       cfg_stage0_rdata;
  logic              cfg_stage0_error;
  logic              cfg_stage1_valid;
  logic              cfg_stage1_write;
  logic [7:0]        cfg_stage1_addr;
  logic [31:0]       cfg_stage1_wdata;
  logic [31:0]       cfg_stage1_rdata;
  logic              cfg_stage1_error;
  logic              cfg_stage2_valid;
  logic              cfg_stage2_write;
  logic [7:0]        cfg_stage2_addr;
  logic [31:0]       cfg_stage2_wdata;
  logic [31:0]       cfg_stage2_rdata;
  logic              cfg_stage2_error;
  logic              cfg_stage3_valid;
  logic              cfg_stage3_write;
  logic [7:0]        cfg_stage3_addr;
  logic [31:0]       cfg_stage3_wdata;
  logic [31:0]       cfg_stage3_rdata;
  logic              cfg_stage3_error;

  logic [5:0]        window_shift;
  logic [5:0]        jitter_shift;
  logic [39:0]       threshold;
  logic [3:0]        snap_request;
  logic [3:0][6:0]   snap_rule;
  logic [3:0]        snap_clear;
  logic [3:0]        snap_busy;
  logic [3:0][447:0] snap_data;
  logic [3:0]        stats_ready;

  // Synchronize the resets
  arborg_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_n)
  );

  arborg_reset_sync u_core_reset_fabric_sync (
    .clk         (clk_fab),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_fabric_n)
  );

  arborg_reset_sync u_fabric_reset_core_sync (
    .clk         (clk_core),
    .reset_in_n  (ahb_hresetn),
    .reset_out_n (fabric_reset_core_n)
  );

  // Register each slice reset. Keep the four flops apart, one beside each slice.
  always_ff @(posedge clk_core) begin
    slice_rst_n <= {4{core_reset_n}};
  end

  // Stage the configuration port beside each slice
  // Keep each slice's set of cfg_stage registers beside that slice. The host
  // registers sit up to 620 um away, too far for the wire and the slice's own
  // decode to share one cycle.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      cfg_stage0_valid <= 1'b0;
      cfg_stage1_valid <= 1'b0;
      cfg_stage2_valid <= 1'b0;
      cfg_stage3_valid <= 1'b0;
    end else begin
      cfg_stage0_valid <= cfg_valid[0];
      cfg_stage1_valid <= cfg_valid[1];
      cfg_stage2_valid <= cfg_valid[2];
      cfg_stage3_valid <= cfg_valid[3];
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_stage0_write <= cfg_write;
    cfg_stage0_addr <= cfg_addr;
    cfg_stage0_wdata <= cfg_wdata;
    cfg_stage1_write <= cfg_write;
    cfg_stage1_addr <= cfg_addr;
    cfg_stage1_wdata <= cfg_wdata;
    cfg_stage2_write <= cfg_write;
    cfg_stage2_addr <= cfg_addr;
    cfg_stage2_wdata <= cfg_wdata;
    cfg_stage3_write <= cfg_write;
    cfg_stage3_addr <= cfg_addr;
    cfg_stage3_wdata <= cfg_wdata;
  end

  // Register the read data beside each slice
  always_ff @(posedge clk_core) begin
    cfg_stage0_rdata <= slice_cfg_rdata[0];
    cfg_stage0_error <= slice_cfg_error[0];
    cfg_stage1_rdata <= slice_cfg_rdata[1];
    cfg_stage1_error <= slice_cfg_error[1];
    cfg_stage2_rdata <= slice_cfg_rdata[2];
    cfg_stage2_error <= slice_cfg_error[2];
    cfg_stage3_rdata <= slice_cfg_rdata[3];
    cfg_stage3_error <= slice_cfg_error[3];
  end

  assign cfg_rdata = {cfg_stage3_rdata, cfg_stage2_rdata, cfg_stage1_rdata, cfg_stage0_rdata};
  assign cfg_error = {cfg_stage3_error, cfg_stage2_error, cfg_stage1_error, cfg_stage0_error};

  // Slices
  arborg_slice u_slice0 (
    .clk_core  (clk_core),
    .rst_n     (slice_rst_n[0]),
    .hdr_valid (hdr0_valid),
    .hdr_data  (hdr0_data),
    .hdr_meta  (hdr0_meta),
    .res_valid (slice_valid[0]),
    .res_hit   (slice_hit[0]),
    .res_rule  (slice_rule[0]),
    .res_match (slice_match[0]),
    .res_meta  (slice_meta[0]),
    .cfg_valid (cfg_stage0_valid),
    .cfg_write (cfg_stage0_write),
    .cfg_addr  (cfg_stage0_addr),
    .cfg_wdata (cfg_stage0_wdata),
    .cfg_rdata (slice_cfg_rdata[0]),
    .cfg_error (slice_cfg_error[0]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[15:0]),
    .scan_out  (scan_out[15:0])
  );

  arborg_slice u_slice1 (
    .clk_core  (clk_core),
    .rst_n     (slice_rst_n[1]),
    .hdr_valid (hdr1_valid),
    .hdr_data  (hdr1_data),
    .hdr_meta  (hdr1_meta),
    .res_valid (slice_valid[1]),
    .res_hit   (slice_hit[1]),
    .res_rule  (slice_rule[1]),
    .res_match (slice_match[1]),
    .res_meta  (slice_meta[1]),
    .cfg_valid (cfg_stage1_valid),
    .cfg_write (cfg_stage1_write),
    .cfg_addr  (cfg_stage1_addr),
    .cfg_wdata (cfg_stage1_wdata),
    .cfg_rdata (slice_cfg_rdata[1]),
    .cfg_error (slice_cfg_error[1]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[31:16]),
    .scan_out  (scan_out[31:16])
  );

  arborg_slice u_slice2 (
    .clk_core  (clk_core),
    .rst_n     (slice_rst_n[2]),
    .hdr_valid (hdr2_valid),
    .hdr_data  (hdr2_data),
    .hdr_meta  (hdr2_meta),
    .res_valid (slice_valid[2]),
    .res_hit   (slice_hit[2]),
    .res_rule  (slice_rule[2]),
    .res_match (slice_match[2]),
    .res_meta  (slice_meta[2]),
    .cfg_valid (cfg_stage2_valid),
    .cfg_write (cfg_stage2_write),
    .cfg_addr  (cfg_stage2_addr),
    .cfg_wdata (cfg_stage2_wdata),
    .cfg_rdata (slice_cfg_rdata[2]),
    .cfg_error (slice_cfg_error[2]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[47:32]),
    .scan_out  (scan_out[47:32])
  );

  arborg_slice u_slice3 (
    .clk_core  (clk_core),
    .rst_n     (slice_rst_n[3]),
    .hdr_valid (hdr3_valid),
    .hdr_data  (hdr3_data),
    .hdr_meta  (hdr3_meta),
    .res_valid (slice_valid[3]),
    .res_hit   (slice_hit[3]),
    .res_rule  (slice_rule[3]),
    .res_match (slice_match[3]),
    .res_meta  (slice_meta[3]),
    .cfg_valid (cfg_stage3_valid),
    .cfg_write (cfg_stage3_write),
    .cfg_addr  (cfg_stage3_addr),
    .cfg_wdata (cfg_stage3_wdata),
    .cfg_rdata (slice_cfg_rdata[3]),
    .cfg_error (slice_cfg_error[3]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[63:48]),
    .scan_out  (scan_out[63:48])
  );

  // Tie the top chains until they are stitched
  assign scan_out[79:64] = '0;

  // Register results at the slices' east edge
  always_ff @(posedge clk_core) begin
    strip_valid <= slice_valid;
    strip_hit <= slice_hit;
    strip_rule <= slice_rule;
    strip_match <= slice_match;
    strip_meta <= slice_meta;
  end

  // Register results at the east pins
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      result_valid <= '0;
      result_hit <= '0;
      result_rule <= '0;
      result_match <= '0;
    end else begin
      result_valid <= strip_valid;
      result_hit <= strip_hit;
      result_rule <= strip_rule;
      result_match <= strip_match;
    end
  end

  assign res0_valid = result_valid[0];
  assign res0_hit = result_hit[0];
  assign res0_rule = result_rule[0];
  assign res0_match = result_match[0];
  assign res1_valid = result_valid[1];
  assign res1_hit = result_hit[1];
  assign res1_rule = result_rule[1];
  assign res1_match = result_match[1];
  assign res2_valid = result_valid[2];
  assign res2_hit = result_hit[2];
  assign res2_rule = result_rule[2];
  assign res2_match = result_match[2];
  assign res3_valid = result_valid[3];
  assign res3_hit = result_hit[3];
  assign res3_rule = result_rule[3];
  assign res3_match = result_match[3];

  // Statistics engines
  arborg_stats u_stats0 (
    .clk_core     (clk_core),
    .rst_n        (core_reset_n),
    .in_valid     (strip_valid[0]),
    .in_hit       (strip_hit[0]),
    .in_rule      (strip_rule[0]),
    .in_meta      (strip_meta[0]),
    .window_shift (window_shift),
    .jitter_shift (jitter_shift),
    .threshold    (threshold),
    .snap_request (snap_request[0]),
    .snap_rule    (snap_rule[0]),
    .snap_clear   (snap_clear[0]),
    .snap_busy    (snap_busy[0]),
    .snap_data    (snap_data[0]),
    .ready        (stats_ready[0])
  );

  arborg_stats u_stats1 (
    .clk_core     (clk_core),
    .rst_n        (core_reset_n),
    .in_valid     (strip_valid[1]),
    .in_hit       (strip_hit[1]),
    .in_rule      (strip_rule[1]),
    .in_meta      (strip_meta[1]),
    .window_shift (window_shift),
    .jitter_shift (jitter_shift),
    .threshold    (threshold),
    .snap_request (snap_request[1]),
    .snap_rule    (snap_rule[1]),
    .snap_clear   (snap_clear[1]),
    .snap_busy    (snap_busy[1]),
    .snap_data    (snap_data[1]),
    .ready        (stats_ready[1])
  );

  arborg_stats u_stats2 (
    .clk_core     (clk_core),
    .rst_n        (core_reset_n),
    .in_valid     (strip_valid[2]),
    .in_hit       (strip_hit[2]),
    .in_rule      (strip_rule[2]),
    .in_meta      (strip_meta[2]),
    .window_shift (window_shift),
    .jitter_shift (jitter_shift),
    .threshold    (threshold),
    .snap_request (snap_request[2]),
    .snap_rule    (snap_rule[2]),
    .snap_clear   (snap_clear[2]),
    .snap_busy    (snap_busy[2]),
    .snap_data    (snap_data[2]),
    .ready        (stats_ready[2])
  );

  arborg_stats u_stats3 (
    .clk_core     (clk_core),
    .rst_n        (core_reset_n),
    .in_valid     (strip_valid[3]),
    .in_hit       (strip_hit[3]),
    .in_rule      (strip_rule[3]),
    .in_meta      (strip_meta[3]),
    .window_shift (window_shift),
    .jitter_shift (jitter_shift),
    .threshold    (threshold),
    .snap_request (snap_request[3]),
    .snap_rule    (snap_rule[3]),
    .snap_clear   (snap_clear[3]),
    .snap_busy    (snap_busy[3]),
    .snap_data    (snap_data[3]),
    .ready        (stats_ready[3])
  );

  // Host port
  arborg_ahb_bridge u_bridge (
    .clk_fab             (clk_fab),
    .ahb_hresetn         (ahb_hresetn),
    .core_reset_fabric_n (core_reset_fabric_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr[11:0]),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .clk_core            (clk_core),
    .core_reset_n        (core_reset_n),
    .fabric_reset_core_n (fabric_reset_core_n),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .response_valid      (response_valid),
    .response_rdata      (response_rdata),
    .response_error      (response_error)
  );

  arborg_host_regs u_host_regs (
    .clk_core       (clk_core),
    .rst_n          (core_reset_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_error      (cfg_error),
    .window_shift   (window_shift),
    .jitter_shift   (jitter_shift),
    .threshold      (threshold),
    .snap_request   (snap_request),
    .snap_rule      (snap_rule),
    .snap_clear     (snap_clear),
    .snap_busy      (snap_busy),
    .snap_data      (snap_data),
    .ready          (stats_ready)
  );

endmodule
