// Host registers

module arborg_host_regs (
  input  logic                clk_core,
  input  logic                rst_n,

  input  logic                access_valid,
  input  logic                access_write,
  input  logic [11:2]         access_addr,
  input  logic [31:0]         access_wdata,
  output logic                response_valid,
  output logic [31:0]         response_rdata,
  output logic                response_error,

  output logic [3:0]          cfg_valid,
  output logic                cfg_write,
  output logic [7:0]          cfg_addr,
  output logic [31:0]         cfg_wdata,
  input  logic [3:0][31:0]    cfg_rdata,
  input  logic [3:0]          cfg_error,

  output logic [5:0]          window_shift,
  output logic [5:0]          jitter_shift,
  output logic [39:0]         threshold,
  output logic [3:0]          snap_request,
  output logic [3:0][6:0]     snap_rule,
  output logic [3:0]          snap_clear,
  input  logic [3:0]          snap_busy,
  input  logic [3:0][447:0]   snap_data,
  input  logic [3:0]          ready
);

  localparam logic [31:0] IDENTITY = 32'h4150_0100;

  logic             slice_page;
  logic             top_page;
  logic             snap_page;
  logic [1:0]       snap_port;
  logic [3:0]       snap_word;
  logic             snap_request_access;
  logic             snap_refused;
  logic [3:0]       busy_seen;
  logic             ready_seen;
  logic [31:0]      local_rdata;
  logic             local_error;

  logic             local_pending;
  logic             local_returned;
  logic [31:0]      local_rdata_held;
  logic             local_error_held;
  logic             snap_data_read;
  logic [1:0]       snap_port_held;
  logic [3:0][3:0]  snap_select;
  logic [3:0][511:0] snap_words;
  logic [3:0][31:0] snap_word_data;
  logic [4:0]       slice_pending;
  logic             slice_returned;
  logic [1:0]       slice_select;
  logic [5:0]       cfg_word;

  // Decode the address
  assign slice_page = access_addr[11:10] == 2'd0;
  assign top_page = access_addr[11:8] == 4'h4;
  assign snap_page = access_addr[11:8] == 4'h8;
  assign snap_port = access_addr[7:6];
  assign snap_word = access_addr[5:2];
  assign snap_request_access = snap_page && snap_word == 4'd0;

  // Sample engine status. Busy is seen a cycle late, which is safe because two
  // host accesses are always many core cycles apart.
  always_ff @(posedge clk_core) begin
    busy_seen <= snap_busy;
    ready_seen <= &ready;
  end

  assign snap_refused = busy_seen[snap_port] || !ready_seen;

  // Read the top registers
  always_comb begin
    local_rdata = '0;
    local_error = 1'b0;
    if (top_page) begin
      case (access_addr[7:2])
        6'd0: local_rdata = IDENTITY;
        6'd1: local_rdata = {24'd0, busy_seen, 3'd0, ready_seen};
        6'd2: local_rdata = {26'd0, window_shift};
        6'd3: local_rdata = {26'd0, jitter_shift};
        6'd4: local_rdata = threshold[31:0];
        6'd5: local_rdata = {24'd0, threshold[39:32]};
        default: local_error = 1'b1;
      endcase
    end else if (snap_request_access) begin
      local_rdata = {busy_seen[snap_port], 22'd0, snap_clear[snap_port], 1'b0, snap_rule[snap_port]};
      local_error = access_write && snap_refused;
    end else if (snap_page) begin
      local_error = snap_word == 4'd1;
    end else if (!slice_page) begin
      local_error = 1'b1;
    end
  end

  // Copy the word select to each port. Each copy sits beside its engine, so
  // that the long wire from the bridge ends at a flop and not at a mux.
  always_ff @(posedge clk_core) begin
    for (int port = 0; port < 4; port++) begin
      snap_select[port] <= snap_word;
    end
  end

  // Select each port's snapshot word. The record sits two words up, so that
  // SNAP_DATA[k] is word k + 2 of the page.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      snap_words[port] = {snap_data[port], 64'd0};
    end
  end

  always_ff @(posedge clk_core) begin
    for (int port = 0; port < 4; port++) begin
      snap_word_data[port] <= snap_words[port][32 * snap_select[port] +: 32];
    end
  end

  // Hold a local read. Sample it with the access, so that a refused snapshot
  // request reports the same busy bit that refused it.
  always_ff @(posedge clk_core) begin
    if (access_valid) begin
      local_rdata_held <= local_rdata;
      local_error_held <= local_error;
      snap_data_read <= snap_page && snap_word >= 4'd2;
      snap_port_held <= snap_port;
      slice_select <= access_addr[9:8];
    end
  end

  // Drive the slice configuration bus
  always_ff @(posedge clk_core) begin
    cfg_write <= access_write;
    cfg_word <= access_addr[7:2];
    cfg_wdata <= access_wdata;
  end

  assign cfg_addr = {cfg_word, 2'd0};

  // Answer the access
  always_ff @(posedge clk_core) begin
    if (slice_returned) begin
      response_rdata <= cfg_rdata[slice_select];
      response_error <= cfg_error[slice_select];
    end else if (snap_data_read) begin
      response_rdata <= snap_word_data[snap_port_held];
      response_error <= local_error_held;
    end else begin
      response_rdata <= local_rdata_held;
      response_error <= local_error_held;
    end
  end

  // Sequence the access
  // A slice access waits four edges more than a local one. The top registers
  // the configuration port beside each slice, on the way out and back, and the
  // bus and the read data each get two cycles for the wire between the host
  // registers and those stages: cfg_valid rises a cycle after the bus, and the
  // response takes the read data a cycle after the stage has registered it.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      local_pending <= 1'b0;
      local_returned <= 1'b0;
      slice_pending <= '0;
      slice_returned <= 1'b0;
      response_valid <= 1'b0;
      cfg_valid <= '0;
    end else begin
      local_pending <= access_valid && !slice_page;
      local_returned <= local_pending;
      slice_pending <= {slice_pending[3:0], access_valid && slice_page};
      slice_returned <= slice_pending[4];
      response_valid <= local_returned || slice_returned;
      for (int port = 0; port < 4; port++) begin
        cfg_valid[port] <= slice_pending[0] && access_addr[9:8] == 2'(port);
      end
    end
  end

  // Write the registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      window_shift <= 6'd10;
      jitter_shift <= '0;
      threshold <= '0;
      snap_request <= '0;
      snap_rule <= '0;
      snap_clear <= '0;
    end else begin
      snap_request <= '0;

      if (access_valid && access_write && top_page) begin
        case (access_addr[7:2])
          6'd2: window_shift <= access_wdata[5:0];
          6'd3: jitter_shift <= access_wdata[5:0];
          6'd4: threshold[31:0] <= access_wdata;
          6'd5: threshold[39:32] <= access_wdata[7:0];
          default: ;
        endcase
      end

      if (access_valid && access_write && snap_request_access && !snap_refused) begin
        snap_request[snap_port] <= 1'b1;
        snap_rule[snap_port] <= access_wdata[6:0];
        snap_clear[snap_port] <= access_wdata[8];
      end
    end
  end

`ifndef SYNTHESIS
  // The constraints time the configuration bus into the stages, and the stages'
  // read data into the response register, over two core cycles. Check in
  // simulation that each value is steady for the cycle before it is taken.
  logic [38:0] bus_last;
  logic [32:0] read_last;
  always_ff @(posedge clk_core) begin
    bus_last <= {cfg_write, cfg_word, cfg_wdata};
    read_last <= {cfg_error[slice_select], cfg_rdata[slice_select]};
    if (rst_n && |cfg_valid && {cfg_write, cfg_word, cfg_wdata} !== bus_last) begin
      $error("arborg_host_regs: the configuration bus changed in the cycle before the stages took it");
    end
    if (rst_n && slice_returned && {cfg_error[slice_select], cfg_rdata[slice_select]} !== read_last) begin
      $error("arborg_host_regs: the read data changed in the cycle before the response took it");
    end
  end
`endif

endmodule
