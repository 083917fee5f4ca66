// Rule resolver

module arborg_resolver #(
  parameter int NUM_CONDITIONS = 8
) (
  input  logic                          clk_core,
  input  logic                          rst_n,

  input  logic                          key_valid,
  input  logic [63:0]                   key_meta,
  input  logic [NUM_CONDITIONS*128-1:0] vectors,

  output logic                          res_valid,
  output logic                          res_hit,
  output logic [6:0]                    res_rule,
  output logic [127:0]                  res_match,
  output logic [63:0]                   res_meta
);

  logic [10:7]            valid_line;
  logic [10:7][63:0]      meta_line;
  logic                   valid_11;
  logic [127:0]           match_11;
  logic [63:0]            meta_11;
  logic [127:0]           match_all;
  logic [7:0][127:0]      level_any;
  logic [7:0][127:0][6:0] level_index;
  logic [6:0]             rule_lowest;

  // Carry valid and metadata past the lookups
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[9:7], key_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    meta_line <= {meta_line[9:7], key_meta};
  end

  // AND the condition vectors, edge 11
  always_comb begin
    match_all = '1;
    for (int c = 0; c < NUM_CONDITIONS; c++) begin
      match_all = match_all & vectors[128*c +: 128];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_11 <= 1'b0;
      match_11 <= '0;
      meta_11  <= '0;
    end else begin
      valid_11 <= valid_line[10];
      match_11 <= valid_line[10] ? match_all : '0;
      meta_11  <= valid_line[10] ? meta_line[10] : '0;
    end
  end

  // Find the lowest set bit
  // Build the encoder as a tree of pairs, so that its depth is seven muxes and not a chain of 128.
  always_comb begin
    level_any      = '0;
    level_index    = '0;
    level_any[0]   = match_11;
    for (int k = 1; k <= 7; k++) begin
      for (int j = 0; j < (128 >> k); j++) begin
        level_any[k][j]   = level_any[k-1][2*j] | level_any[k-1][2*j+1];
        level_index[k][j] = level_any[k-1][2*j] ? level_index[k-1][2*j] : (level_index[k-1][2*j+1] | 7'(1 << (k - 1)));
      end
    end
  end

  assign rule_lowest = level_any[7][0] ? level_index[7][0] : 7'd0;

  // Register the result at the east edge, edge 12
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_hit   <= 1'b0;
      res_rule  <= '0;
      res_match <= '0;
      res_meta  <= '0;
    end else begin
      res_valid <= valid_11;
      res_hit   <= |match_11;
      res_rule  <= rule_lowest;
      res_match <= match_11;
      res_meta  <= meta_11;
    end
  end

endmodule
