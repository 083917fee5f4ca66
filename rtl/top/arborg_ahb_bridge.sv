// AHB-Lite bridge

module arborg_ahb_bridge (
  input  logic        clk_fab,
  input  logic        ahb_hresetn,
  input  logic        core_reset_fabric_n,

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

  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        fabric_reset_core_n,

  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic        request_toggle;
  logic [11:2] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge_toggle;
  logic [31:0] acknowledge_rdata;
  logic        acknowledge_error;

  arborg_ahb_fabric u_fabric (
    .clk_fab            (clk_fab),
    .ahb_hresetn        (ahb_hresetn),
    .core_reset_n       (core_reset_fabric_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .request_toggle     (request_toggle),
    .request_addr       (request_addr),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_rdata  (acknowledge_rdata),
    .acknowledge_error  (acknowledge_error)
  );

  arborg_ahb_core u_core (
    .clk_core           (clk_core),
    .rst_n              (core_reset_n),
    .fabric_reset_n     (fabric_reset_core_n),
    .request_toggle     (request_toggle),
    .request_addr       (request_addr),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_rdata  (acknowledge_rdata),
    .acknowledge_error  (acknowledge_error),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .response_valid     (response_valid),
    .response_rdata     (response_rdata),
    .response_error     (response_error)
  );

endmodule
