// Table loader and slice registers

module arborg_loader #(
  parameter int NUM_CONDITIONS = 8
) (
  input  logic                          clk_core,
  input  logic                          rst_n,

  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  // Registers are whole words, so the byte offset bits are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                    cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                   cfg_wdata,
  output logic [31:0]                   cfg_rdata,
  output logic                          cfg_error,

  output logic                          accept,

  output logic [NUM_CONDITIONS-1:0]     request,
  output logic                          request_write,
  output logic [1:0]                    request_table,
  output logic [5:0]                    request_word,
  output logic [255:0]                  request_data,
  input  logic [NUM_CONDITIONS-1:0]     grant,
  input  logic [NUM_CONDITIONS*256-1:0] read_data,

  output logic [NUM_CONDITIONS*128-1:0] wild_vectors
);

  localparam logic [1:0]  TABLE_ADDRESS = 2'd0;
  localparam logic [1:0]  TABLE_NONE    = 2'd3;
  localparam logic [15:0] PARAM_ID      = 16'h5043;

  logic [7:0][31:0]                     data;
  logic                                 cmd_read;
  logic [3:0]                           cmd_condition;
  logic [1:0]                           cmd_table;
  logic [5:0]                           cmd_word;
  logic                                 busy;
  logic                                 read_capture;
  logic                                 refused;
  logic                                 init_active;
  logic [5:0]                           init_word;
  logic [7:0]                           startup_count;
  logic [NUM_CONDITIONS-1:0][3:0][31:0] wild;

  logic [5:0]                           index;
  logic                                 cfg_store;
  logic [63:0][31:0]                    register_map;
  logic [63:0]                          register_listed;
  logic                                 cmd_store;
  logic                                 cmd_start;
  logic                                 cmd_refuse;
  logic                                 cmd_grant;
  logic [255:0]                         cmd_read_data;

  // Decode the register address
  // The address arrives late in the cycle, so every register is decoded from the raw word index.
  assign index     = cfg_addr[7:2];
  assign cfg_store = cfg_valid & cfg_write;

  // Load the staging data
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      data <= '0;
    end else if (read_capture) begin
      data <= cmd_read_data;
    end else begin
      for (int w = 0; w < 8; w++) begin
        if (cfg_store & (index == 6'(w))) begin
          data[w] <= cfg_wdata;
        end
      end
    end
  end

  // Take or refuse a command
  assign cmd_store  = cfg_store & (index == 6'd8);
  assign cmd_refuse = busy | read_capture | init_active | (cfg_wdata[31] & (32'(cfg_wdata[19:16]) >= NUM_CONDITIONS));
  assign cmd_start  = cmd_store & ~cmd_refuse & cfg_wdata[31];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cmd_read      <= 1'b0;
      cmd_condition <= '0;
      cmd_table     <= '0;
      cmd_word      <= '0;
    end else if (cmd_store & ~cmd_refuse) begin
      cmd_read      <= cfg_wdata[30];
      cmd_condition <= cfg_wdata[19:16];
      cmd_table     <= cfg_wdata[9:8];
      cmd_word      <= cfg_wdata[5:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (cmd_store & cmd_refuse) begin
      refused <= 1'b1;
    end else if (cmd_start) begin
      refused <= 1'b0;
    end
  end

  // Select the commanded lookup
  // Only the commanded lookup has a request, so any grant is its grant.
  assign cmd_grant = busy & (|grant);

  always_comb begin
    cmd_read_data = '0;
    for (int c = 0; c < NUM_CONDITIONS; c++) begin
      if (cmd_condition == 4'(c)) begin
        cmd_read_data = read_data[256*c +: 256];
      end
    end
  end

  // Hold the request until the lookup grants it
  // Table 3 names no memory, so its command completes without setting busy.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (cmd_start) begin
      busy <= (cfg_wdata[9:8] != TABLE_NONE);
    end else if (cmd_grant) begin
      busy <= 1'b0;
    end
  end

  // Capture a read-back word one edge after its access
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_capture <= 1'b0;
    end else begin
      read_capture <= cmd_grant & cmd_read;
    end
  end

  // Clear the address tables after reset
  // Every lookup sees the same key_valid, so all of them grant the clear in the same slot
  // and grant[0] stands for all.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_word   <= '0;
    end else if (init_active & grant[0]) begin
      init_active <= (init_word != 6'd63);
      init_word   <= init_word + 6'd1;
    end
  end

  // Drop the headers of the first 128 edges
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      startup_count <= '0;
      accept        <= 1'b0;
    end else begin
      startup_count <= startup_count + {7'd0, ~startup_count[7]};
      accept        <= startup_count[7];
    end
  end

  // Drive the lookup request port
  always_comb begin
    for (int c = 0; c < NUM_CONDITIONS; c++) begin
      request[c] = init_active | (busy & (cmd_condition == 4'(c)));
    end
  end

  assign request_write = init_active | ~cmd_read;
  assign request_table = init_active ? TABLE_ADDRESS : cmd_table;
  assign request_word  = init_active ? init_word : cmd_word;

  // Force zero data while clearing, because the host may write DATA during initialization.
  assign request_data  = {data[7:1], data[0][31:28], data[0][27:0] & {28{~init_active}}};

  // Write the wildcard registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      wild <= '0;
    end else begin
      for (int c = 0; c < NUM_CONDITIONS; c++) begin
        for (int w = 0; w < 4; w++) begin
          if (cfg_store & (index == 6'(16 + 4 * c + w))) begin
            wild[c][w] <= cfg_wdata;
          end
        end
      end
    end
  end

  assign wild_vectors = wild;

  // Map the registers onto word indexes
  always_comb begin
    register_map    = '0;
    register_listed = '0;
    for (int w = 0; w < 8; w++) begin
      register_map[w]    = data[w];
      register_listed[w] = 1'b1;
    end
    register_map[8]       = {1'b0, cmd_read, 10'd0, cmd_condition, 6'd0, cmd_table, 2'd0, cmd_word};
    register_map[9]       = {29'd0, refused, init_active, busy | read_capture | init_active};
    register_map[10]      = {PARAM_ID, 12'd0, 4'(NUM_CONDITIONS)};
    register_listed[10:8] = 3'b111;
    for (int c = 0; c < NUM_CONDITIONS; c++) begin
      for (int w = 0; w < 4; w++) begin
        register_map[16 + 4 * c + w]    = wild[c][w];
        register_listed[16 + 4 * c + w] = 1'b1;
      end
    end
  end

  // Return read data, or zero after a write
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
    end else if (cfg_valid) begin
      cfg_rdata <= cfg_write ? '0 : register_map[index];
      cfg_error <= ~register_listed[index];
    end
  end

endmodule
