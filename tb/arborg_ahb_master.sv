// AHB-Lite host model

module arborg_ahb_master
  import arborg_tb_pkg::*;
(
  input  logic        clk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_WAITS = 400;

  ahb_transfer pending[$];
  ahb_transfer address_item;
  ahb_transfer data_item;
  bit data_ours = 1'b0;
  bit other_ready = 1'b1;
  bit bus_ready = 1'b1;
  bit error_started = 1'b0;
  int stall_left = 0;
  longint edge_count = 0;
  int completed = 0;

  // Bus multiplexor: the data-phase owner drives HREADY
  assign hready = data_ours ? hreadyout : other_ready;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = '0;
    hprot = '0;
    hwdata = '0;
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  task automatic run(ahb_transfer transfer);
    pending.push_back(transfer);
    while (!transfer.done) @(negedge clk);
  endtask

  task automatic run_all(ahb_transfer transfers[$]);
    foreach (transfers[i]) pending.push_back(transfers[i]);
    foreach (transfers[i])
      while (!transfers[i].done) @(negedge clk);
  endtask

  function automatic bit idle();
    return pending.size() == 0 && address_item == null && data_item == null;
  endfunction

  function automatic void drive_idle();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    haddr = $urandom();
    hwrite = 1'($urandom());
    hsize = 3'($urandom());
    hburst = 3'($urandom());
    hprot = 4'($urandom());
  endfunction

  function automatic void abort(ahb_transfer transfer);
    if (transfer != null) begin
      transfer.aborted = 1'b1;
      transfer.done = 1'b1;
    end
  endfunction

  // Retire the data phase and start the next address phase
  function automatic void advance();
    realtime next_edge = $realtime + FAB_PERIOD_NS / 2.0;

    if (data_item != null) begin
      data_item.done = 1'b1;
      completed++;
    end

    data_item = address_item;
    address_item = null;
    error_started = 1'b0;
    if (data_item != null) begin
      data_item.addr_edge = edge_count;
      data_item.addr_time = $realtime - FAB_PERIOD_NS / 2.0;
      data_ours = data_item.sel;
      hwdata = data_item.write ? data_item.wdata : $urandom();
    end else begin
      data_ours = 1'b0;
      hwdata = $urandom();
    end

    // A stalled transfer waits until no data phase of its own is open
    if (pending.size() != 0 && pending[0].not_before < next_edge &&
        !(pending[0].stall_cycles > 0 && data_item != null)) begin
      address_item = pending.pop_front();
      hsel = address_item.sel;
      haddr = address_item.addr;
      htrans = address_item.trans;
      hwrite = address_item.write;
      hsize = address_item.size;
      hburst = 3'($urandom());
      hprot = 4'($urandom());
      if (address_item.stall_cycles > 0) begin
        stall_left = address_item.stall_cycles;
        other_ready = 1'b0;
      end
    end else begin
      drive_idle();
    end
  endfunction

  // Sample the response of the open data phase
  function automatic void sample();
    if (data_item != null && data_ours) begin
      if ($isunknown({hreadyout, hresp}))
        bench_fail($sformatf("AHB response unknown during %s", data_item.describe()));
      if (data_item.trans == HTRANS_IDLE || data_item.trans == HTRANS_BUSY) begin
        if (!hreadyout || hresp)
          bench_fail($sformatf("%s not answered with a zero-wait OKAY (hreadyout %0d, hresp %0d)",
                               data_item.describe(), hreadyout, hresp));
      end else if (!hresp && !hreadyout) begin
        if (error_started)
          bench_fail($sformatf("%s: wait state after the first ERROR cycle", data_item.describe()));
        data_item.waits++;
        if (data_item.waits > MAX_WAITS)
          bench_fail($sformatf("%s: no response after %0d wait states", data_item.describe(), MAX_WAITS));
      end else if (hresp && !hreadyout) begin
        if (error_started)
          bench_fail($sformatf("%s: ERROR first cycle repeated", data_item.describe()));
        error_started = 1'b1;
      end else if (hresp && hreadyout) begin
        if (!error_started)
          bench_fail($sformatf("%s: ERROR without its first cycle", data_item.describe()));
        data_item.error = 1'b1;
      end else begin
        if (error_started)
          bench_fail($sformatf("%s: OKAY after the first ERROR cycle", data_item.describe()));
        if ($isunknown(hrdata) && !data_item.write)
          bench_fail($sformatf("%s: read data unknown", data_item.describe()));
        data_item.rdata = hrdata;
      end
      bus_ready = hreadyout;
    end else begin
      // Another slave owns the data phase, and this one must stay quiet
      if ((data_item != null && data_item.expect_quiet) || (address_item != null && address_item.expect_quiet))
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          bench_fail($sformatf("hreadyout %b, hresp %b outside an own data phase", hreadyout, hresp));
      if (stall_left > 0) begin
        stall_left--;
        hwdata = $urandom();
        if (stall_left == 0) other_ready = 1'b1;
      end
      bus_ready = other_ready;
    end
  endfunction

  always @(negedge clk) begin
    if (!hresetn) begin
      abort(address_item);
      abort(data_item);
      address_item = null;
      data_item = null;
      data_ours = 1'b0;
      other_ready = 1'b1;
      bus_ready = 1'b1;
      error_started = 1'b0;
      stall_left = 0;
      drive_idle();
    end else begin
      if (bus_ready) advance();
      sample();
    end
  end

endmodule
