// Arborg testbench common definitions

package arborg_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 4;
  localparam int LATENCY = 14;
  localparam int INIT_DROP_EDGES = 131;
  localparam int RESET_WIDTH_NS = 10;
  localparam real FAB_PERIOD_NS = 2.5;

  // Host map
  localparam bit [31:0] SLICE_STRIDE = 32'h100;
  localparam bit [31:0] SLICE_DATA = 32'h000;
  localparam bit [31:0] SLICE_CMD = 32'h020;
  localparam bit [31:0] SLICE_STATUS = 32'h024;
  localparam bit [31:0] SLICE_PARAM = 32'h028;
  localparam bit [31:0] SLICE_WILD = 32'h040;
  localparam bit [31:0] TOP_ID = 32'h400;
  localparam bit [31:0] TOP_STATUS = 32'h404;
  localparam bit [31:0] TOP_WINDOW = 32'h408;
  localparam bit [31:0] TOP_JITTER = 32'h40c;
  localparam bit [31:0] TOP_THRESHOLD_LO = 32'h410;
  localparam bit [31:0] TOP_THRESHOLD_HI = 32'h414;
  localparam bit [31:0] SNAP_REQ = 32'h800;
  localparam bit [31:0] SNAP_STRIDE = 32'h040;
  localparam bit [31:0] SNAP_DATA = 32'h808;
  localparam int SNAP_WORDS = 14;
  localparam bit [31:0] ID_VALUE = 32'h4150_0100;
  localparam bit [15:0] PARAM_MARK = 16'h5043;

  // Table commands
  localparam int TABLE_ADDRESS = 0;
  localparam int TABLE_VECTOR = 1;
  localparam int TABLE_TAG = 2;

  // AHB encodings
  localparam bit [1:0] HTRANS_IDLE = 2'b00;
  localparam bit [1:0] HTRANS_BUSY = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;
  localparam bit [1:0] HTRANS_SEQ = 2'b11;

  typedef struct packed {
    logic hit;
    logic [6:0] rule;
    logic [127:0] match;
  } result_t;

  class ahb_transfer;
    bit sel = 1'b1;
    bit [1:0] trans = HTRANS_NONSEQ;
    bit write = 1'b0;
    bit [31:0] addr = '0;
    bit [2:0] size = 3'd2;
    bit [31:0] wdata = '0;
    realtime not_before = 0.0;
    int stall_cycles = 0;
    bit expect_quiet = 1'b0;

    bit done = 1'b0;
    bit error = 1'b0;
    bit aborted = 1'b0;
    bit [31:0] rdata = '0;
    int waits = 0;
    longint addr_edge = -1;
    realtime addr_time = 0.0;

    function string describe();
      return $sformatf("%s 0x%03h%s (htrans %0d, hsize %0d, hsel %0d)", write ? "write" : "read", addr,
                       write ? $sformatf(" data 0x%08h", wdata) : "", trans, size, sel);
    endfunction
  endclass

  // Build transfers here, because constructor arguments that are function calls arrived as zero in Verilator 5.046
  function automatic ahb_transfer new_transfer(bit write, bit [31:0] addr, bit [31:0] wdata = '0);
    ahb_transfer transfer = new();
    transfer.write = write;
    transfer.addr = addr;
    transfer.wdata = wdata;
    return transfer;
  endfunction

  function automatic void bench_fail(string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $fatal(1, "%s", message);
  endfunction

  // Hash matrix
  localparam bit [21:0] HASH_FIRST_COLUMN = 22'h16c3c5;
  localparam bit [21:0] HASH_FEEDBACK = 22'h3197ef;

  function automatic bit [21:0] hash_column(int i);
    bit [21:0] column = HASH_FIRST_COLUMN;
    repeat (i) column = {column[20:0], 1'b0} ^ (column[21] ? HASH_FEEDBACK : 22'h0);
    return column;
  endfunction

  function automatic bit [21:0] key_hash(bit [257:0] key, int width);
    bit [21:0] column = HASH_FIRST_COLUMN;
    bit [21:0] hash = '0;
    for (int i = 0; i < width; i++) begin
      if (key[i]) hash ^= column;
      column = {column[20:0], 1'b0} ^ (column[21] ? HASH_FEEDBACK : 22'h0);
    end
    return hash;
  endfunction

  function automatic int lowest_bit(bit [127:0] vector);
    for (int i = 0; i < 128; i++)
      if (vector[i]) return i;
    return 0;
  endfunction

  function automatic result_t result_of(bit [127:0] match);
    result_t result;
    result.hit = |match;
    result.rule = 7'(lowest_bit(match));
    result.match = match;
    return result;
  endfunction

endpackage
