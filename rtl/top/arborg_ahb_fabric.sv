// AHB-Lite bridge, fabric half

module arborg_ahb_fabric (
  input  logic        clk_fab,
  input  logic        ahb_hresetn,
  input  logic        core_reset_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        request_toggle,
  output logic [11:2] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] acknowledge_rdata,
  input  logic        acknowledge_error
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic   core_active;
  logic   acknowledge_sync;
  logic   transfer;
  logic   local_error;
  logic   acknowledged;

  // Synchronize the acknowledge toggle
  arborg_sync u_acknowledge_sync (
    .clk      (clk_fab),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  // Register the core reset once more. It asserts asynchronously, and every
  // state bit below must see it change on the same edge.
  always_ff @(posedge clk_fab) begin
    core_active <= core_reset_n;
  end

  // Decode the address phase
  assign transfer = ahb_hsel && ahb_hready && (ahb_htrans == NONSEQ || ahb_htrans == SEQ);
  assign local_error = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0;
  assign acknowledged = acknowledge_sync == request_toggle;

  // Hold address and control
  always_ff @(posedge clk_fab) begin
    if (state == IDLE && transfer && !local_error) begin
      request_addr <= ahb_haddr[11:2];
      request_write <= ahb_hwrite;
    end
  end

  // Hold write data
  always_ff @(posedge clk_fab) begin
    if (state == DATA) begin
      request_wdata <= ahb_hwdata;
    end
  end

  // Step the transfer
  always_ff @(posedge clk_fab) begin
    if (!ahb_hresetn) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      request_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (transfer && local_error) begin
            state <= ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (transfer) begin
            state <= DATA;
            ahb_hreadyout <= 1'b0;
          end
        end

        DATA: begin
          if (!core_active) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            state <= WAIT;
            request_toggle <= !request_toggle;
          end
        end

        WAIT: begin
          if (!core_active || (acknowledged && acknowledge_error)) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (acknowledged) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= acknowledge_rdata;
          end
        end

        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase

      // Drop the request while the core domain is in reset, to match its
      // acknowledge toggle, which that reset clears
      if (!core_active) begin
        request_toggle <= 1'b0;
      end
    end
  end

endmodule
