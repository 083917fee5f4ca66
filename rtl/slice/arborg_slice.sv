// Classification slice

module arborg_slice #(
  parameter int NUM_CONDITIONS = 10
) (
  input  logic          clk_core,
  input  logic          rst_n,

  input  logic          hdr_valid,
  input  logic [1023:0] hdr_data,
  input  logic [63:0]   hdr_meta,

  output logic          res_valid,
  output logic          res_hit,
  output logic [6:0]    res_rule,
  output logic [127:0]  res_match,
  output logic [63:0]   res_meta,

  input  logic          cfg_valid,
  input  logic          cfg_write,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic [31:0]   cfg_rdata,
  output logic          cfg_error,

  // Scan chains are stitched in the layout flow, so the RTL leaves these ports open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  logic                          accept;
  logic                          key_valid;
  logic [63:0]                   key_meta;
  logic [NUM_CONDITIONS*22-1:0]  key_hash;

  logic [NUM_CONDITIONS-1:0]     request;
  logic                          request_write;
  logic [1:0]                    request_table;
  logic [5:0]                    request_word;
  logic [255:0]                  request_data;
  logic [NUM_CONDITIONS-1:0]     grant;
  logic [NUM_CONDITIONS*256-1:0] read_data;
  logic [NUM_CONDITIONS*128-1:0] wild_vectors;
  logic [NUM_CONDITIONS*128-1:0] vectors;

  // Parse and hash
  arborg_extractor #(.NUM_CONDITIONS(NUM_CONDITIONS)) u_extractor (
    .clk_core,
    .rst_n,
    .hdr_valid,
    .hdr_data,
    .hdr_meta,
    .accept,
    .key_valid,
    .key_meta,
    .key_hash
  );

  // Look up each condition
  for (genvar c = 0; c < NUM_CONDITIONS; c++) begin : g_condition
    arborg_lookup u_lookup (
      .clk_core,
      .rst_n,
      .key_valid,
      .key_hash      (key_hash[22*c +: 22]),
      .request       (request[c]),
      .request_write,
      .request_table,
      .request_word,
      .request_data,
      .grant         (grant[c]),
      .read_data     (read_data[256*c +: 256]),
      .wild_vector   (wild_vectors[128*c +: 128]),
      .vector        (vectors[128*c +: 128])
    );
  end

  // Load tables and serve registers
  arborg_loader #(.NUM_CONDITIONS(NUM_CONDITIONS)) u_loader (
    .clk_core,
    .rst_n,
    .cfg_valid,
    .cfg_write,
    .cfg_addr,
    .cfg_wdata,
    .cfg_rdata,
    .cfg_error,
    .accept,
    .request,
    .request_write,
    .request_table,
    .request_word,
    .request_data,
    .grant,
    .read_data,
    .wild_vectors
  );

  // Resolve the rule
  arborg_resolver #(.NUM_CONDITIONS(NUM_CONDITIONS)) u_resolver (
    .clk_core,
    .rst_n,
    .key_valid,
    .key_meta,
    .vectors,
    .res_valid,
    .res_hit,
    .res_rule,
    .res_match,
    .res_meta
  );

  assign scan_out = '0;

endmodule
