// Condition lookup

module arborg_lookup (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         key_valid,
  input  logic [21:0]  key_hash,

  input  logic         request,
  input  logic         request_write,
  input  logic [1:0]   request_table,
  input  logic [5:0]   request_word,
  input  logic [255:0] request_data,
  output logic         grant,
  output logic [255:0] read_data,

  input  logic [127:0] wild_vector,
  output logic [127:0] vector
);

  localparam logic [1:0] TABLE_ADDRESS = 2'd0;
  localparam logic [1:0] TABLE_VECTOR  = 2'd1;
  localparam logic [1:0] TABLE_TAG     = 2'd2;

  logic         valid_7;
  logic         valid_8;
  logic [1:0]   entry_index_7;
  logic [13:0]  tag_7;
  logic [13:0]  tag_8;
  logic [13:0]  tag_9;
  logic         entry_valid_8;
  logic         entry_valid_9;
  logic [5:0]   candidate_8;

  logic         address_slot;
  logic         pair_slot;
  logic         address_enable;
  logic         address_write;
  logic [5:0]   address_addr;
  logic [27:0]  address_word;
  logic         vector_enable;
  logic         tag_enable;
  logic         pair_write;
  logic [5:0]   pair_addr;
  logic [255:0] vector_word;
  logic [27:0]  tag_word;

  logic [6:0]   entry;
  logic         way0_hit;
  logic         way1_hit;
  logic [127:0] vector_next;

  // Grant the loader a slot that no valid header uses
  assign address_slot = request & (request_table == TABLE_ADDRESS) & ~key_valid;
  assign pair_slot    = request & (request_table != TABLE_ADDRESS) & ~valid_8;
  assign grant        = address_slot | pair_slot;

  // Read the address table, edge 7
  assign address_enable = key_valid | address_slot;
  assign address_write  = address_slot & request_write;
  assign address_addr   = key_valid ? key_hash[21:16] : request_word;

  arborg_ram_64x28 u_address_table (
    .clk        (clk_core),
    .enable     (address_enable),
    .write      (address_write),
    .addr       (address_addr),
    .write_data (request_data[27:0]),
    .read_data  (address_word)
  );

  // Track header valid
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
    end else begin
      valid_7 <= key_valid;
      valid_8 <= valid_7;
    end
  end

  // Pick the entry, edge 8
  always_comb begin
    case (entry_index_7)
      2'd0:    entry = address_word[6:0];
      2'd1:    entry = address_word[13:7];
      2'd2:    entry = address_word[20:14];
      default: entry = address_word[27:21];
    endcase
  end

  always_ff @(posedge clk_core) begin
    entry_index_7 <= key_hash[15:14];
    tag_7         <= key_hash[13:0];
    entry_valid_8 <= entry[6];
    candidate_8   <= entry[5:0];
    tag_8         <= tag_7;
    entry_valid_9 <= entry_valid_8;
    tag_9         <= tag_8;
  end

  // Read the vector and tag tables, edge 9
  assign vector_enable = valid_8 | (pair_slot & (request_table == TABLE_VECTOR));
  assign tag_enable    = valid_8 | (pair_slot & (request_table == TABLE_TAG));
  assign pair_write    = pair_slot & request_write;
  assign pair_addr     = valid_8 ? candidate_8 : request_word;

  arborg_ram_64x256 u_vector_table (
    .clk        (clk_core),
    .enable     (vector_enable),
    .write      (pair_write),
    .addr       (pair_addr),
    .write_data (request_data),
    .read_data  (vector_word)
  );

  arborg_ram_64x28 u_tag_table (
    .clk        (clk_core),
    .enable     (tag_enable),
    .write      (pair_write),
    .addr       (pair_addr),
    .write_data (request_data[27:0]),
    .read_data  (tag_word)
  );

  // Compare tags and select the way, edge 10
  assign way0_hit = entry_valid_9 & (tag_word[13:0] == tag_9);
  assign way1_hit = entry_valid_9 & (tag_word[27:14] == tag_9);

  always_comb begin
    if (way0_hit) begin
      vector_next = vector_word[127:0];
    end else if (way1_hit) begin
      vector_next = vector_word[255:128];
    end else begin
      vector_next = wild_vector;
    end
  end

  always_ff @(posedge clk_core) begin
    vector <= vector_next;
  end

  // Return the read-back word
  always_comb begin
    if (request_table == TABLE_VECTOR) begin
      read_data = vector_word;
    end else if (request_table == TABLE_TAG) begin
      read_data = {228'd0, tag_word};
    end else begin
      read_data = {228'd0, address_word};
    end
  end

endmodule
