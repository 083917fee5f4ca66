// AHB-Lite bridge, core half

module arborg_ahb_core (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        fabric_reset_n,

  input  logic        request_toggle,
  input  logic [11:2] request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge_toggle,
  output logic [31:0] acknowledge_rdata,
  output logic        acknowledge_error,

  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic request_sync;
  logic fabric_active;
  logic busy;
  logic start;

  // Synchronize the request toggle
  arborg_sync u_request_sync (
    .clk      (clk_core),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  // Register the fabric reset once more. It asserts asynchronously, and the
  // control bits below must see it change on the same edge.
  always_ff @(posedge clk_core) begin
    fabric_active <= fabric_reset_n;
  end

  assign start = fabric_active && !busy && request_sync != acknowledge_toggle;

  // Take the held request
  always_ff @(posedge clk_core) begin
    if (start) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // Track the access
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      busy <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      access_valid <= start;

      if (start) begin
        busy <= 1'b1;
      end else if (response_valid) begin
        busy <= 1'b0;
      end

      // Finish an access that the fabric reset cut off, but acknowledge none
      if (!fabric_active) begin
        acknowledge_toggle <= 1'b0;
      end else if (response_valid) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // Hold the response for the fabric half
  always_ff @(posedge clk_core) begin
    if (response_valid) begin
      acknowledge_rdata <= response_rdata;
      acknowledge_error <= response_error;
    end
  end

endmodule
