// Arborg top-level testbench

module arborg_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import arborg_tb_pkg::*;
  import arborg_stats_pkg::*;

  localparam int KEYS_PER_PORT = 4;
  localparam int MISS_KEYS_PER_PORT = 4;
  localparam int POLL_LIMIT = 10000;
  localparam real ERROR_GRACE_NS = 15.0;
  localparam int EARLY_EDGES = 100;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b1;
  logic ahb_hresetn = 1'b1;
  real core_period_ns = clock_period_plusarg();
  longint core_edge = 0;
  longint release_edge = -1000;
  realtime core_assert_time = 0.0;
  realtime core_release_time = 0.0;
  realtime fab_release_time = 0.0;

  // Header pins
  logic [PORTS-1:0] hdr_valid = '0;
  logic [PORTS-1:0][1023:0] hdr_data = '0;
  logic [PORTS-1:0][63:0] hdr_meta = '0;

  // Result pins
  wire [PORTS-1:0] res_valid;
  wire [PORTS-1:0] res_hit;
  wire [PORTS-1:0][6:0] res_rule;
  wire [PORTS-1:0][127:0] res_match;

  // Host bus
  wire ahb_hsel;
  wire [31:0] ahb_haddr;
  wire [1:0] ahb_htrans;
  wire ahb_hwrite;
  wire [2:0] ahb_hsize;
  wire [2:0] ahb_hburst;
  wire [3:0] ahb_hprot;
  wire [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  // Scan held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [79:0] scan_in = '0;
  wire [79:0] scan_out;

  arborg_top dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .ahb_hresetn   (ahb_hresetn),
    .hdr0_valid    (hdr_valid[0]),
    .hdr0_data     (hdr_data[0]),
    .hdr0_meta     (hdr_meta[0]),
    .hdr1_valid    (hdr_valid[1]),
    .hdr1_data     (hdr_data[1]),
    .hdr1_meta     (hdr_meta[1]),
    .hdr2_valid    (hdr_valid[2]),
    .hdr2_data     (hdr_data[2]),
    .hdr2_meta     (hdr_meta[2]),
    .hdr3_valid    (hdr_valid[3]),
    .hdr3_data     (hdr_data[3]),
    .hdr3_meta     (hdr_meta[3]),
    .res0_valid    (res_valid[0]),
    .res0_hit      (res_hit[0]),
    .res0_rule     (res_rule[0]),
    .res0_match    (res_match[0]),
    .res1_valid    (res_valid[1]),
    .res1_hit      (res_hit[1]),
    .res1_rule     (res_rule[1]),
    .res1_match    (res_match[1]),
    .res2_valid    (res_valid[2]),
    .res2_hit      (res_hit[2]),
    .res2_rule     (res_rule[2]),
    .res2_match    (res_match[2]),
    .res3_valid    (res_valid[3]),
    .res3_hit      (res_hit[3]),
    .res3_rule     (res_rule[3]),
    .res3_match    (res_match[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  arborg_ahb_master u_ahb (
    .clk       (clk_fab),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  arborg_result_checker u_check (
    .clk        (clk_core),
    .edge_count (core_edge),
    .valid      (res_valid),
    .hit        (res_hit),
    .rule       (res_rule),
    .match      (res_match)
  );

  // Clocks

  function automatic real clock_period_plusarg();
    real period = 0.7407;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  initial begin : core_clock
    longint half;
    half = 0;
    forever begin
      #(0.3 + half * core_period_ns / 2.0 - $realtime);
      clk_core = ~clk_core;
      half++;
    end
  end

  // Start the fabric clock at a phase unrelated to the core clock
  initial begin : fab_clock
    longint half;
    half = 0;
    forever begin
      #(1.137 + half * FAB_PERIOD_NS / 2.0 - $realtime);
      clk_fab = ~clk_fab;
      half++;
    end
  end

  always @(posedge clk_core) core_edge <= core_edge + 1;

  // Progress and watchdog

  string test_name;
  string step_name = "start";

  task automatic step(string name);
    step_name = name;
    $display("%10.1f ns  %s: %s", $realtime, test_name, name);
  endtask

  function automatic void fail(string message);
    bench_fail($sformatf("%s: %s: %s", test_name, step_name, message));
  endfunction

  initial begin : watchdog
    longint limit_us;
    limit_us = 250;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run is still going after %0d us", limit_us));
  end

  // Resets

  // Place both edges of the core reset at least a quarter period away from rising clock edges
  function automatic real core_reset_phase();
    real cycles = RESET_WIDTH_NS / core_period_ns;
    real fraction = cycles - $floor(cycles);
    return (fraction <= 0.5) ? 0.5 - fraction / 2.0 : 1.0 - fraction / 2.0;
  endfunction

  task automatic pulse_core_reset();
    @(posedge clk_core);
    #(core_reset_phase() * core_period_ns);
    rst_core_n = 1'b0;
    core_assert_time = $realtime;
    u_check.core_reset_asserted();
    model_core_reset();
    #(RESET_WIDTH_NS);
    rst_core_n = 1'b1;
    release_edge = core_edge;
    core_release_time = $realtime;
  endtask

  // Change HRESETn just after a fabric edge, as a bus reset controller does
  task automatic pulse_fab_reset();
    @(posedge clk_fab);
    #0.1;
    ahb_hresetn = 1'b0;
    fab_release_time = $realtime + RESET_WIDTH_NS;
    #(RESET_WIDTH_NS);
    ahb_hresetn = 1'b1;
  endtask

  function automatic bit header_accepted(longint edge_sampled);
    return rst_core_n === 1'b1 && edge_sampled - release_edge > INIT_DROP_EDGES;
  endfunction

  // Host access

  function automatic bit [31:0] slice_base(int port);
    return SLICE_STRIDE * port;
  endfunction

  function automatic bit [31:0] snap_req(int port);
    return SNAP_REQ + SNAP_STRIDE * port;
  endfunction

  function automatic bit [31:0] snap_data(int port, int k);
    return SNAP_DATA + SNAP_STRIDE * port + 4 * k;
  endfunction

  function automatic bit [31:0] wild_addr(int port, int condition, int w);
    return slice_base(port) + SLICE_WILD + 16 * condition + 4 * w;
  endfunction

  function automatic void check_okay(ahb_transfer t);
    if (t.aborted) fail($sformatf("%s was cut off by a fabric reset", t.describe()));
    if (t.error) fail($sformatf("%s ended with ERROR", t.describe()));
    if (t.waits < 1) fail($sformatf("%s completed with no wait state", t.describe()));
  endfunction

  task automatic host_write(bit [31:0] addr, bit [31:0] data);
    ahb_transfer t = new_transfer(1'b1, addr, data);
    u_ahb.run(t);
    check_okay(t);
  endtask

  task automatic host_read(bit [31:0] addr, output bit [31:0] data);
    ahb_transfer t = new_transfer(1'b0, addr);
    u_ahb.run(t);
    check_okay(t);
    data = t.rdata;
  endtask

  task automatic host_expect(bit [31:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff);
    bit [31:0] data;
    host_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, expected, mask));
  endtask

  task automatic host_poll(bit [31:0] addr, bit [31:0] mask, bit [31:0] expected, int limit = POLL_LIMIT);
    bit [31:0] data;
    for (int i = 0; i < limit; i++) begin
      host_read(addr, data);
      if ((data & mask) == (expected & mask)) return;
    end
    fail($sformatf("poll of 0x%03h for 0x%08h under mask 0x%08h gave up after %0d reads (last 0x%08h)",
                   addr, expected, mask, limit, data));
  endtask

  task automatic host_error(bit write, bit [31:0] addr, bit [31:0] data = '0, bit [2:0] size = 3'd2);
    ahb_transfer t = new_transfer(write, addr, data);
    t.size = size;
    u_ahb.run(t);
    if (t.aborted) fail($sformatf("%s was cut off by a fabric reset", t.describe()));
    if (!t.error) fail($sformatf("%s gave OKAY (read data 0x%08h), expected ERROR", t.describe(), t.rdata));
  endtask

  // Read STATUS until ready, allowing ERROR only just after the core reset
  task automatic wait_ready();
    for (int i = 0; i < 2000; i++) begin
      ahb_transfer t = new_transfer(1'b0, TOP_STATUS);
      u_ahb.run(t);
      if (t.aborted) fail("STATUS read cut off by a fabric reset");
      if (t.error) begin
        if (t.addr_time > core_release_time + ERROR_GRACE_NS)
          fail($sformatf("STATUS read at %0.1f ns, %0.1f ns after the core reset released, gave ERROR",
                         t.addr_time, t.addr_time - core_release_time));
      end else begin
        if (t.rdata[0]) return;
        if (t.addr_time > core_release_time + 2000.0)
          fail($sformatf("STATUS.ready still 0 at %0.1f ns", t.addr_time));
      end
    end
    fail("STATUS.ready never came up");
  endtask

  // Tables

  task automatic table_write(int port, int condition, int table_id, int address, bit [255:0] word);
    int words = (table_id == TABLE_VECTOR) ? 8 : 1;
    bit [31:0] command = 32'h8000_0000 | (condition << 16) | (table_id << 8) | address;
    for (int w = 0; w < words; w++) host_write(slice_base(port) + SLICE_DATA + 4 * w, word[32*w +: 32]);
    host_write(slice_base(port) + SLICE_CMD, command);
    host_poll(slice_base(port) + SLICE_STATUS, 32'h1, 32'h0, 1000);
    host_expect(slice_base(port) + SLICE_STATUS, 32'h0, 32'h7);
    host_expect(slice_base(port) + SLICE_CMD, command & 32'h7fff_ffff);
  endtask

  task automatic table_read(int port, int condition, int table_id, int address, output bit [255:0] word);
    int words = (table_id == TABLE_VECTOR) ? 8 : 1;
    bit [31:0] data;
    word = '0;
    host_write(slice_base(port) + SLICE_CMD, 32'hc000_0000 | (condition << 16) | (table_id << 8) | address);
    host_poll(slice_base(port) + SLICE_STATUS, 32'h1, 32'h0, 1000);
    for (int w = 0; w < words; w++) begin
      host_read(slice_base(port) + SLICE_DATA + 4 * w, data);
      word[32*w +: 32] = data;
    end
  endtask

  task automatic set_wild(int port, int condition, bit [127:0] vector);
    for (int w = 0; w < 4; w++) host_write(wild_addr(port, condition, w), vector[32*w +: 32]);
  endtask

  // Bench model of condition 0 lookups and statistics

  int num_conditions = 0;
  bit [96:0] hit_keys[PORTS][$];
  bit [127:0] hit_vectors[PORTS][$];
  int hit_slots[PORTS][$];
  bit [96:0] miss_keys[PORTS][$];
  bit [27:0] address_image[PORTS][64];
  bit [127:0] wild_first[PORTS];
  bit [127:0] wild_rest[PORTS];
  bit tables_loaded = 1'b0;
  int window_shift = 10;
  int jitter_shift = 0;
  bit [39:0] threshold = '0;
  stats_record records[PORTS][128];
  bit [47:0] arrival[PORTS] = '{default: '0};

  function automatic void model_core_reset();
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < 64; w++) address_image[p][w] = '0;
      wild_first[p] = '0;
      wild_rest[p] = '0;
      for (int r = 0; r < 128; r++) records[p][r] = new();
    end
    tables_loaded = 1'b0;
    window_shift = 10;
    jitter_shift = 0;
    threshold = '0;
  endfunction

  function automatic bit [96:0] mac_key(bit [47:0] destination, bit [47:0] source);
    return {1'b1, destination, source};
  endfunction

  function automatic bit [7:0] search_key(bit [96:0] key);
    bit [21:0] hash = key_hash(258'(key), 97);
    return hash[21:14];
  endfunction

  function automatic bit [13:0] reference_tag(bit [96:0] key);
    bit [21:0] hash = key_hash(258'(key), 97);
    return hash[13:0];
  endfunction

  function automatic bit [96:0] random_key();
    return mac_key({16'h0200 | 16'($urandom_range(0, 255)), 32'($urandom())}, {16'h0a00, 32'($urandom())});
  endfunction

  function automatic bit search_key_used(int port, bit [7:0] key_search);
    for (int k = 0; k < hit_keys[port].size(); k++)
      if (search_key(hit_keys[port][k]) == key_search) return 1'b1;
    return 1'b0;
  endfunction

  // Choose condition-0 keys with distinct, nonzero search keys, and keys that miss
  function automatic void choose_keys();
    for (int p = 0; p < PORTS; p++) begin
      hit_keys[p].delete();
      hit_vectors[p].delete();
      hit_slots[p].delete();
      miss_keys[p].delete();
      while (hit_keys[p].size() < KEYS_PER_PORT) begin
        bit [96:0] key = random_key();
        bit [7:0] key_search = search_key(key);
        int k = hit_keys[p].size();
        bit [127:0] vector;
        if (key_search == 0 || search_key_used(p, key_search)) continue;
        case ((k + p) % 4)
          0: vector = (128'h1 << 0) | (128'h1 << 5) | (128'h1 << 127);
          1: vector = (128'h1 << 3) | (128'h1 << 64);
          2: vector = 128'h1 << (17 + 9 * p);
          default: vector = (128'h1 << 127) | (128'h1 << (100 + p));
        endcase
        hit_keys[p].push_back(key);
        hit_vectors[p].push_back(vector);
        hit_slots[p].push_back(3 + 5 * k + p);
      end
      // Half the misses share a search key with a loaded key and differ only in the tag
      while (miss_keys[p].size() < MISS_KEYS_PER_PORT) begin
        bit [96:0] key = random_key();
        bit same_bucket = search_key_used(p, search_key(key));
        bit duplicate = 1'b0;
        for (int k = 0; k < hit_keys[p].size(); k++)
          if (search_key(hit_keys[p][k]) == search_key(key) && reference_tag(hit_keys[p][k]) == reference_tag(key))
            duplicate = 1'b1;
        if (duplicate || search_key(key) == 0) continue;
        if (same_bucket == (miss_keys[p].size() < MISS_KEYS_PER_PORT / 2)) miss_keys[p].push_back(key);
      end
    end
  endfunction

  task automatic load_keys();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < hit_keys[p].size(); k++) begin
        bit [7:0] key_search = search_key(hit_keys[p][k]);
        bit [13:0] tag = reference_tag(hit_keys[p][k]);
        int slot = hit_slots[p][k];
        table_write(p, 0, TABLE_VECTOR, slot, {hit_vectors[p][k], hit_vectors[p][k]});
        table_write(p, 0, TABLE_TAG, slot, 256'({tag, tag}));
        address_image[p][key_search[7:2]][7*key_search[1:0] +: 7] = {1'b1, 6'(slot)};
        table_write(p, 0, TABLE_ADDRESS, key_search[7:2], 256'(address_image[p][key_search[7:2]]));
      end
    end
    tables_loaded = 1'b1;
  endtask

  task automatic set_wildcards(bit [127:0] first, bit [127:0] rest);
    for (int p = 0; p < PORTS; p++) begin
      set_wild(p, 0, first);
      for (int c = 1; c < num_conditions; c++) set_wild(p, c, rest);
      wild_first[p] = first;
      wild_rest[p] = rest;
    end
  endtask

  task automatic set_statistics(int window, int jitter, bit [39:0] level);
    host_write(TOP_WINDOW, window);
    host_write(TOP_JITTER, jitter);
    host_write(TOP_THRESHOLD_LO, level[31:0]);
    host_write(TOP_THRESHOLD_HI, 32'(level[39:32]));
    window_shift = window;
    jitter_shift = jitter;
    threshold = level;
  endtask

  function automatic result_t model_result(int port, bit [96:0] key);
    bit [127:0] vector = wild_first[port];
    if (tables_loaded)
      for (int k = 0; k < hit_keys[port].size(); k++)
        if (hit_keys[port][k] == key) vector = hit_vectors[port][k];
    return result_of(vector & wild_rest[port]);
  endfunction

  task automatic check_snapshot(int port, int rule, bit clear);
    bit [31:0] request = rule | (32'(clear) << 8);
    host_write(snap_req(port), request);
    host_poll(snap_req(port), 32'h8000_0000, 32'h0, 1000);
    host_expect(snap_req(port), request);
    for (int k = 0; k < SNAP_WORDS; k++) begin
      bit [31:0] data;
      host_read(snap_data(port, k), data);
      if (data !== records[port][rule].snap_word(k))
        fail($sformatf("port %0d rule %0d SNAP_DATA[%0d] is 0x%08h, expected 0x%08h", port, rule, k, data,
                       records[port][rule].snap_word(k)));
    end
    if (clear) records[port][rule].clear_counts();
  endtask

  // Header traffic

  function automatic bit [1023:0] frame_bits(bit [96:0] key);
    bit [1023:0] frame;
    for (int w = 0; w < 32; w++) frame[32*w +: 32] = $urandom();
    frame[1023 -: 96] = key[95:0];
    frame[927 -: 16] = 16'h88b5;
    return frame;
  endfunction

  // Drive one port for the next edge from the bench model
  function automatic void drive_directed(int port, int hit_percent, int idle_percent, int only_port = -1);
    int choice = $urandom_range(0, 99);
    bit [96:0] key;
    bit [15:0] length;
    bit [47:0] gap;
    result_t result;
    longint edge_sampled = core_edge + 1;

    if ((only_port >= 0 && port != only_port) || $urandom_range(0, 99) < idle_percent) begin
      hdr_valid[port] = 1'b0;
      return;
    end

    if (choice < hit_percent) key = hit_keys[port][$urandom_range(0, KEYS_PER_PORT - 1)];
    else key = miss_keys[port][$urandom_range(0, MISS_KEYS_PER_PORT - 1)];
    length = 16'($urandom_range(14, 1518));
    hdr_data[port] = frame_bits(key);

    // Frames shorter than the Ethernet header carry no key at all
    if ($urandom_range(0, 99) < 4) begin
      length = 16'($urandom_range(1, 13));
      key = '0;
    end

    case ($urandom_range(0, 99))
      0, 1, 2: gap = 48'($urandom_range(66_000, 400_000));
      3: gap = 0;
      default: gap = 48'($urandom_range(1, 300));
    endcase
    arrival[port] += gap;
    hdr_meta[port] = {arrival[port], length};
    hdr_valid[port] = 1'b1;

    result = model_result(port, key);
    if (header_accepted(edge_sampled)) begin
      u_check.push(port, edge_sampled, result, "directed");
      if (result.hit)
        records[port][result.rule].update(arrival[port], length, window_shift, jitter_shift, threshold);
    end
  endfunction

  task automatic directed_traffic(int cycles, int hit_percent, int idle_percent, int only_port = -1);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk_core);
      for (int p = 0; p < PORTS; p++) drive_directed(p, hit_percent, idle_percent, only_port);
    end
    @(negedge clk_core);
    hdr_valid = '0;
  endtask

  task automatic wait_results();
    repeat (LATENCY + 2) @(negedge clk_core);
    if (u_check.outstanding() != 0) fail($sformatf("%0d results still outstanding", u_check.outstanding()));
  endtask

  // Common start

  task automatic start_run(bit ready = 1'b1);
    step("reset both domains");
    model_core_reset();
    fork
      pulse_core_reset();
      pulse_fab_reset();
    join
    if (ready) begin
      wait_ready();
      check_identity();
    end
  endtask

  task automatic check_identity();
    bit [31:0] data;

    // Check the bench's own hash against the columns that the specification lists
    if (hash_column(1) != 22'h2d878a || hash_column(2) != 22'h2a98fb || hash_column(21) != 22'h1f5a27 ||
        hash_column(22) != 22'h3eb44e)
      fail("the bench's hash columns differ from the specification's examples");

    step("identity and parameters");
    host_expect(TOP_ID, ID_VALUE);
    for (int p = 0; p < PORTS; p++) begin
      host_read(slice_base(p) + SLICE_PARAM, data);
      if (data[31:16] !== PARAM_MARK) fail($sformatf("slice %0d PARAM is 0x%08h", p, data));
      if (p == 0) num_conditions = data[3:0];
      else if (data[3:0] != num_conditions) fail($sformatf("slice %0d has %0d conditions, slice 0 %0d", p, data[3:0],
                                                           num_conditions));
    end
    if (num_conditions < 3 || num_conditions > 10) fail($sformatf("NUM_CONDITIONS %0d out of range", num_conditions));
    $display("%10.1f ns  %s: NUM_CONDITIONS %0d", $realtime, test_name, num_conditions);
  endtask

  task automatic setup_directed(bit [127:0] first);
    step("load condition 0 tables and wildcards");
    choose_keys();
    set_wildcards(first, '1);
    load_keys();
  endtask

  // Script player

  typedef struct {
    int cycle;
    int port;
    bit [63:0] meta;
    bit [1023:0] data;
  } traffic_line_t;

  typedef struct {
    int cycle;
    int port;
    bit hit;
    bit [6:0] rule;
    bit [127:0] match;
  } expect_line_t;

  string case_dir = "tests/cases";
  string case_name;
  real best_rate = -1.0;
  int best_rate_headers = 0;
  int best_rate_ports = 0;

  function automatic int open_case_file(string file_name);
    string path = {case_dir, "/", case_name, "/", file_name};
    int fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));
    return fd;
  endfunction

  function automatic bit blank_or_comment(string line);
    string word;
    if ($sscanf(line, "%s", word) != 1) return 1'b1;
    return word.len() == 0 || word.substr(0, 0) == "#";
  endfunction

  task automatic load_traffic(string name, ref traffic_line_t traffic[$], ref expect_line_t expected[$]);
    string line;
    int fd;
    int line_number;

    traffic.delete();
    expected.delete();

    fd = open_case_file({name, ".traffic"});
    line_number = 0;
    while ($fgets(line, fd)) begin
      traffic_line_t entry;
      line_number++;
      if (blank_or_comment(line)) continue;
      if ($sscanf(line, "%d %d %h %h", entry.cycle, entry.port, entry.meta, entry.data) != 4 ||
          entry.port < 0 || entry.port >= PORTS)
        fail($sformatf("%s.traffic line %0d not understood: %s", name, line_number, line));
      if (traffic.size() != 0 && {entry.cycle, entry.port} <= {traffic[$].cycle, traffic[$].port})
        fail($sformatf("%s.traffic line %0d out of order", name, line_number));
      traffic.push_back(entry);
    end
    $fclose(fd);

    fd = open_case_file({name, ".expect"});
    line_number = 0;
    while ($fgets(line, fd)) begin
      expect_line_t entry;
      int hit_value;
      line_number++;
      if (blank_or_comment(line)) continue;
      if ($sscanf(line, "%d %d %d %h %h", entry.cycle, entry.port, hit_value, entry.rule, entry.match) != 5 ||
          hit_value < 0 || hit_value > 1)
        fail($sformatf("%s.expect line %0d not understood: %s", name, line_number, line));
      entry.hit = hit_value[0];
      if (expected.size() >= traffic.size() || entry.cycle != traffic[expected.size()].cycle ||
          entry.port != traffic[expected.size()].port)
        fail($sformatf("%s.expect line %0d does not match the traffic file", name, line_number));
      if (result_of(entry.match) != {entry.hit, entry.rule, entry.match})
        fail($sformatf("%s.expect line %0d is not self-consistent: %s", name, line_number, line));
      expected.push_back(entry);
    end
    $fclose(fd);

    if (expected.size() != traffic.size())
      fail($sformatf("%s: %0d headers but %0d expected results", name, traffic.size(), expected.size()));
  endtask

  task automatic play_traffic(string name);
    traffic_line_t traffic[$];
    expect_line_t expected[$];
    longint base;
    int index = 0;
    int last_cycle;
    int first_cycle;

    load_traffic(name, traffic, expected);
    if (traffic.size() == 0) fail($sformatf("%s.traffic holds no header", name));
    first_cycle = traffic[0].cycle;
    last_cycle = traffic[$].cycle;
    $display("%10.1f ns  %s: traffic %s, %0d headers over %0d cycles", $realtime, test_name, name, traffic.size(),
             last_cycle + 1);

    for (int c = 0; c <= last_cycle; c++) begin
      @(negedge clk_core);
      if (c == 0) begin
        base = core_edge + 1;
        u_check.set_window(base + first_cycle + LATENCY, base + last_cycle + LATENCY);
      end
      hdr_valid = '0;
      while (index < traffic.size() && traffic[index].cycle == c) begin
        int p = traffic[index].port;
        result_t result;
        hdr_valid[p] = 1'b1;
        hdr_data[p] = traffic[index].data;
        hdr_meta[p] = traffic[index].meta;
        result = {expected[index].hit, expected[index].rule, expected[index].match};
        if (!header_accepted(base + c))
          fail($sformatf("%s header of cycle %0d falls into the initialization window", name, c));
        u_check.push(p, base + c, result, $sformatf("%s cycle %0d", name, c));
        index++;
      end
    end
    @(negedge clk_core);
    hdr_valid = '0;
    wait_results();

    // Keep the longest step's throughput, over the ports that it drives
    if (traffic.size() > best_rate_headers) begin
      bit port_used[PORTS] = '{default: 1'b0};
      real rate = 1.0e9;
      int ports_used = 0;
      foreach (traffic[i]) port_used[traffic[i].port] = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        real port_rate = real'(u_check.window_results[p]) / real'(last_cycle - first_cycle + 1);
        if (!port_used[p]) continue;
        ports_used++;
        if (port_rate < rate) rate = port_rate;
      end
      best_rate = rate;
      best_rate_headers = traffic.size();
      best_rate_ports = ports_used;
      $display("%10.1f ns  %s: %s gave %0.3f results per cycle on the slowest of its %0d ports", $realtime, test_name,
               name, rate, ports_used);
    end
    u_check.set_window(-1, -1);
  endtask

  // Run one host step, and clear handled when the line is not one
  task automatic host_step(string line, string where, output bit handled);
    string op;
    string direction;
    bit [31:0] addr;
    bit [31:0] mask;
    bit [31:0] data;
    int count;
    int cycles;

    handled = 1'b1;
    void'($sscanf(line, "%s", op));
    case (op)
      "W": begin
        if ($sscanf(line, "%s %h %h", op, addr, data) != 3) fail($sformatf("%s not understood", where));
        host_write(addr, data);
      end
      "R": begin
        if ($sscanf(line, "%s %h %h", op, addr, data) != 3) fail($sformatf("%s not understood", where));
        host_expect(addr, data);
      end
      "M": begin
        if ($sscanf(line, "%s %h %h %h", op, addr, mask, data) != 4) fail($sformatf("%s not understood", where));
        host_expect(addr, data, mask);
      end
      "P": begin
        if ($sscanf(line, "%s %h %h %h", op, addr, mask, data) != 4) fail($sformatf("%s not understood", where));
        host_poll(addr, mask, data);
      end
      "E": begin
        // Split the two forms, because $sscanf in Verilator returns -1 when the line ends before the last field
        count = $sscanf(line, "%s %h %s", op, addr, direction);
        if (count == 3 && direction == "R") host_error(1'b0, addr);
        else if (count == 3 && direction == "W" && $sscanf(line, "%s %h %s %h", op, addr, direction, data) == 4)
          host_error(1'b1, addr, data);
        else fail($sformatf("%s not understood", where));
      end
      "I": begin
        if ($sscanf(line, "%s %d", op, cycles) != 2 || cycles < 0) fail($sformatf("%s not understood", where));
        repeat (cycles) @(posedge clk_core);
      end
      default: handled = 1'b0;
    endcase
  endtask

  task automatic play_ops(string name);
    string line;
    int fd = open_case_file({name, ".ops"});
    int line_number = 0;
    bit handled;
    while ($fgets(line, fd)) begin
      line_number++;
      if (blank_or_comment(line)) continue;
      host_step(line, $sformatf("%s.ops line %0d", name, line_number), handled);
      if (!handled) fail($sformatf("%s.ops line %0d is not a host step: %s", name, line_number, line));
    end
    $fclose(fd);
  endtask

  task automatic play_script(string name);
    string line;
    string op;
    string traffic_name;
    string ops_name;
    int fd;
    int line_number = 0;
    bit handled;

    case_name = name;
    void'($value$plusargs("cases=%s", case_dir));
    fd = open_case_file("script.txt");
    step($sformatf("play %s/%s/script.txt", case_dir, name));
    while ($fgets(line, fd)) begin
      string where;
      line_number++;
      if (blank_or_comment(line)) continue;
      where = $sformatf("script line %0d", line_number);
      step_name = where;
      host_step(line, where, handled);
      if (handled) continue;
      void'($sscanf(line, "%s", op));
      if (op == "T" && $sscanf(line, "%s %s", op, traffic_name) == 2) begin
        play_traffic(traffic_name);
      end else if (op == "C" && $sscanf(line, "%s %s %s", op, traffic_name, ops_name) == 3) begin
        $display("%10.1f ns  %s: traffic %s with host steps %s", $realtime, test_name, traffic_name, ops_name);
        fork
          play_traffic(traffic_name);
          play_ops(ops_name);
        join
      end else begin
        fail($sformatf("%s not understood: %s", where, line));
      end
    end
    $fclose(fd);
    step($sformatf("%0d script lines played", line_number));
  endtask

  // Directed run: core reset alone

  task automatic run_reset_core();
    ahb_transfer pending_read;
    ahb_transfer early[$];
    bit [31:0] data;
    int hit_rules[PORTS];

    start_run();
    setup_directed('0);
    set_statistics(8, 3, 40'd3000);

    step("traffic before the core reset");
    directed_traffic(150, 75, 10);
    wait_results();
    for (int p = 0; p < PORTS; p++) begin
      hit_rules[p] = lowest_bit(hit_vectors[p][0]);
      check_snapshot(p, hit_rules[p], 1'b0);
      if (records[p][hit_rules[p]].packets == 0) fail($sformatf("port %0d rule %0d saw no hit", p, hit_rules[p]));
    end

    // Assert the reset after the read's address phase and before the core can answer it
    step("core reset in mid-traffic and mid-access");
    fork
      directed_traffic(280, 75, 0);
      begin
        repeat (60) @(negedge clk_core);
        while (!u_ahb.idle()) @(negedge clk_fab);
        pending_read = new_transfer(1'b0, TOP_WINDOW);
        fork
          u_ahb.run(pending_read);
        join_none
        @(negedge clk_fab);
        @(posedge clk_fab);
        pulse_core_reset();
        while (!pending_read.done) @(negedge clk_fab);
        if (!pending_read.error || pending_read.addr_time >= core_assert_time)
          fail($sformatf("read waiting when the core reset asserted: error %0d, address phase at %0.3f ns, reset at %0.3f ns",
                         pending_read.error, pending_read.addr_time, core_assert_time));
      end
    join
    wait_results();

    step("tables, settings and statistics cleared");
    wait_ready();
    host_expect(TOP_WINDOW, 32'd10);
    host_expect(TOP_JITTER, 32'd0);
    host_expect(TOP_THRESHOLD_LO, 32'd0);
    host_expect(TOP_THRESHOLD_HI, 32'd0);
    for (int p = 0; p < PORTS; p++) begin
      host_expect(slice_base(p) + SLICE_STATUS, 32'h0, 32'h7);
      for (int c = 0; c < num_conditions; c++)
        for (int w = 0; w < 4; w++) host_expect(wild_addr(p, c, w), 32'h0);
      check_snapshot(p, hit_rules[p], 1'b0);
    end
    set_wildcards('0, '1);
    directed_traffic(60, 90, 0);
    wait_results();

    // Queue the accesses now, so the first one takes the first fabric edge after release
    step("access in the first fabric cycle after a core reset");
    fork
      pulse_core_reset();
      begin
        ahb_transfer t;
        wait (rst_core_n === 1'b0);
        t = new_transfer(1'b0, TOP_STATUS);
        t.not_before = core_assert_time + RESET_WIDTH_NS;
        early.push_back(t);
        t = new_transfer(1'b0, slice_base(1) + SLICE_STATUS);
        early.push_back(t);
        t = new_transfer(1'b1, snap_req(2), 32'd1);
        early.push_back(t);
        t = new_transfer(1'b0, TOP_STATUS);
        early.push_back(t);
        u_ahb.run_all(early);
      end
    join
    if (early[0].addr_time <= core_release_time || early[0].addr_time > core_release_time + FAB_PERIOD_NS)
      fail($sformatf("first access at %0.3f ns, release at %0.3f ns", early[0].addr_time, core_release_time));
    foreach (early[i]) begin
      bit early_window = early[i].addr_time < core_release_time + EARLY_EDGES * core_period_ns;
      bit grace = early[i].addr_time <= core_release_time + ERROR_GRACE_NS;
      $display("%10.1f ns  %s: %s at release + %0.1f ns: %s 0x%08h", $realtime, test_name, early[i].describe(),
               early[i].addr_time - core_release_time, early[i].error ? "ERROR" : "OKAY", early[i].rdata);
      if (early[i].error && !grace && !early[i].write)
        fail($sformatf("%s gave ERROR after the core reset released", early[i].describe()));
      if (!early_window) continue;
      if (early[i].write) begin
        if (!early[i].error) fail("snapshot request during initialization was not refused");
      end else if (early[i].error) begin
        continue;
      end else if (early[i].addr == TOP_STATUS) begin
        if (early[i].rdata[0] !== 1'b0) fail("STATUS.ready read 1 during initialization");
      end else if (early[i].rdata[1:0] !== 2'b11) begin
        fail($sformatf("slice STATUS 0x%08h during initialization, expected busy and init", early[i].rdata));
      end
    end
    if (early[2].addr_time >= core_release_time + EARLY_EDGES * core_period_ns)
      fail("the accesses after release came too late to test initialization");
    wait_ready();
    host_expect(snap_req(2), 32'h0);
    for (int p = 0; p < PORTS; p++) host_expect(slice_base(p) + SLICE_STATUS, 32'h0, 32'h3);
    host_expect(TOP_STATUS, 32'h1, 32'hf1);

    step("traffic after the second core reset");
    set_wildcards('0, '1);
    directed_traffic(40, 90, 0);
    wait_results();
  endtask

  // Directed run: fabric reset alone

  task automatic run_reset_fab();
    ahb_transfer cut_read;
    ahb_transfer first_write;
    bit [255:0] word;
    bit [31:0] data;

    start_run();
    setup_directed((128'h1 << 120) | (128'h1 << 77));
    set_statistics(6, 2, 40'd2000);

    step("traffic before the fabric reset");
    directed_traffic(120, 70, 10);
    wait_results();
    for (int p = 0; p < PORTS; p++) check_snapshot(p, 77, p == 1);

    // Cut a read after the core side has taken it, then write in the first cycle after release
    step("fabric reset in mid-traffic and mid-access");
    fork
      directed_traffic(200, 70, 5);
      begin
        repeat (40) @(negedge clk_core);
        while (!u_ahb.idle()) @(negedge clk_fab);
        cut_read = new_transfer(1'b0, TOP_ID);
        fork
          u_ahb.run(cut_read);
        join_none
        while (cut_read.addr_edge < 0) @(negedge clk_fab);
        @(posedge clk_fab);
        fork
          pulse_fab_reset();
        join_none
        wait (ahb_hresetn === 1'b0);
        first_write = new_transfer(1'b1, slice_base(2) + SLICE_DATA + 12, 32'h5a5a_1234);
        first_write.not_before = fab_release_time;
        u_ahb.run(first_write);
        check_okay(first_write);
        if (first_write.addr_time <= fab_release_time || first_write.addr_time > fab_release_time + FAB_PERIOD_NS)
          fail($sformatf("first write at %0.3f ns, release at %0.3f ns", first_write.addr_time, fab_release_time));
        if (!cut_read.aborted) fail("the read was not cut by the fabric reset");
        host_expect(slice_base(2) + SLICE_DATA + 12, 32'h5a5a_1234);
        host_expect(TOP_ID, ID_VALUE);
      end
    join
    wait_results();

    step("tables, settings and statistics kept");
    host_expect(TOP_WINDOW, 32'd6);
    host_expect(TOP_JITTER, 32'd2);
    host_expect(TOP_THRESHOLD_LO, 32'd2000);
    for (int p = 0; p < PORTS; p++) begin
      table_read(p, 0, TABLE_VECTOR, hit_slots[p][1], word);
      if (word !== {hit_vectors[p][1], hit_vectors[p][1]})
        fail($sformatf("slice %0d vector word %0d read back as %064h", p, hit_slots[p][1], word));
      for (int w = 0; w < 4; w++) host_expect(wild_addr(p, 0, w), wild_first[p][32*w +: 32]);
      check_snapshot(p, 77, 1'b0);
      for (int k = 0; k < hit_vectors[p].size(); k++) check_snapshot(p, lowest_bit(hit_vectors[p][k]), 1'b0);
    end
  endtask

  // Directed run: host port

  task automatic ahb_expect_response(ahb_transfer t, bit error);
    u_ahb.run(t);
    if (t.aborted || t.error != error)
      fail($sformatf("%s gave %s, expected %s", t.describe(), t.error ? "ERROR" : "OKAY", error ? "ERROR" : "OKAY"));
  endtask

  task automatic run_ahb();
    ahb_transfer t;
    ahb_transfer batch[$];
    bit [31:0] data;
    bit [31:0] unmapped[$];

    // Snapshot refused before the first initialization ends
    start_run(1'b0);
    step("snapshot request before ready");
    t = new_transfer(1'b1, snap_req(0), 32'd3);
    t.not_before = core_release_time + 20.0;
    u_ahb.run(t);
    if (!t.error) fail($sformatf("snapshot request before STATUS.ready was not refused: %s, waits %0d, aborted %0d",
                                 t.describe(), t.waits, t.aborted));
    if (t.addr_time > core_release_time + EARLY_EDGES * core_period_ns) fail("snapshot request came too late");
    wait_ready();
    check_identity();
    host_expect(snap_req(0), 32'h0);

    step("reset values");
    host_expect(TOP_STATUS, 32'h1, 32'hf1);
    host_expect(TOP_WINDOW, 32'd10);
    host_expect(TOP_JITTER, 32'd0);
    host_expect(TOP_THRESHOLD_LO, 32'd0);
    host_expect(TOP_THRESHOLD_HI, 32'd0);
    for (int p = 0; p < PORTS; p++) begin
      host_expect(snap_req(p), 32'h0);
      for (int k = 0; k < SNAP_WORDS; k++) host_expect(snap_data(p, k), 32'h0);
      for (int w = 0; w < 8; w++) host_expect(slice_base(p) + SLICE_DATA + 4 * w, 32'h0);
      host_expect(slice_base(p) + SLICE_CMD, 32'h0);
      host_expect(slice_base(p) + SLICE_STATUS, 32'h0, 32'h7);
      for (int c = 0; c < num_conditions; c++)
        for (int w = 0; w < 4; w++) host_expect(wild_addr(p, c, w), 32'h0);
    end

    step("register writes and read-back");
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < 8; w++) host_write(slice_base(p) + SLICE_DATA + 4 * w, {8'(p), 8'(w), 16'ha5c3 ^ 16'(p * w)});
      for (int c = 0; c < num_conditions; c++)
        for (int w = 0; w < 4; w++) host_write(wild_addr(p, c, w), {8'(c), 8'(w), 8'(p), 8'h96});
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < 8; w++)
        host_expect(slice_base(p) + SLICE_DATA + 4 * w, {8'(p), 8'(w), 16'ha5c3 ^ 16'(p * w)});
      for (int c = 0; c < num_conditions; c++)
        for (int w = 0; w < 4; w++) host_expect(wild_addr(p, c, w), {8'(c), 8'(w), 8'(p), 8'h96});
    end
    host_write(TOP_WINDOW, 32'h2a);
    host_write(TOP_JITTER, 32'h15);
    host_write(TOP_THRESHOLD_LO, 32'ha5a5_5a5a);
    host_write(TOP_THRESHOLD_HI, 32'hc3);
    host_expect(TOP_WINDOW, 32'h2a);
    host_expect(TOP_JITTER, 32'h15);
    host_expect(TOP_THRESHOLD_LO, 32'ha5a5_5a5a);
    host_expect(TOP_THRESHOLD_HI, 32'hc3);

    step("writes to read-only registers");
    host_write(TOP_ID, 32'h0);
    host_expect(TOP_ID, ID_VALUE);
    host_write(TOP_STATUS, 32'hffff_fffe);
    host_expect(TOP_STATUS, 32'h1, 32'hf1);
    host_write(snap_data(1, 3), 32'hffff_ffff);
    host_expect(snap_data(1, 3), 32'h0);
    host_write(slice_base(3) + SLICE_PARAM, 32'h0);
    host_expect(slice_base(3) + SLICE_PARAM, {PARAM_MARK, 16'(num_conditions)}, 32'hffff_000f);
    host_write(slice_base(3) + SLICE_STATUS, 32'hffff_ffff);
    host_expect(slice_base(3) + SLICE_STATUS, 32'h0, 32'h7);

    step("upper address bits ignored");
    host_expect(32'habcd_e400, ID_VALUE);
    host_write(32'h1234_5408, 32'h21);
    host_expect(TOP_WINDOW, 32'h21);

    step("ERROR for transfer size and alignment");
    host_error(1'b1, TOP_WINDOW, 32'h3, 3'd0);
    host_error(1'b1, TOP_WINDOW, 32'h3, 3'd1);
    host_error(1'b0, TOP_WINDOW, 32'h0, 3'd3);
    host_error(1'b0, TOP_ID, 32'h0, 3'd0);
    for (int offset = 1; offset < 4; offset++) host_error(1'b1, TOP_WINDOW + offset, 32'h3);
    host_error(1'b0, TOP_ID + 2);
    host_error(1'b1, wild_addr(1, 0, 0) + 1, 32'hffff_ffff);
    host_expect(TOP_WINDOW, 32'h21);
    host_expect(wild_addr(1, 0, 0), {8'h0, 8'h0, 8'h1, 8'h96});

    step("ERROR for unmapped addresses");
    unmapped = '{32'h418, 32'h41c, 32'h4fc, 32'h500, 32'h6a0, 32'h7fc, 32'h804, 32'h844, 32'h884, 32'h8c4,
                 32'h900, 32'h93c, 32'hc00, 32'hffc, 32'h02c, 32'h030, 32'h03c, 32'h0fc, 32'h12c, 32'h2f0, 32'h3fc};
    unmapped.push_back(slice_base(2) + SLICE_WILD + 16 * num_conditions);
    unmapped.push_back(slice_base(0) + SLICE_WILD + 16 * num_conditions + 12);
    foreach (unmapped[i]) begin
      host_error(1'b0, unmapped[i]);
      host_error(1'b1, unmapped[i], 32'h0000_0001);
    end
    host_expect(TOP_WINDOW, 32'h21);
    host_expect(snap_req(0), 32'h0);

    step("IDLE and BUSY transfers");
    for (int kind = 0; kind < 2; kind++) begin
      t = new_transfer(1'b1, TOP_WINDOW, 32'h3f);
      t.trans = kind ? HTRANS_BUSY : HTRANS_IDLE;
      ahb_expect_response(t, 1'b0);
      t = new_transfer(1'b1, TOP_WINDOW + 1, 32'h3f);
      t.trans = kind ? HTRANS_BUSY : HTRANS_IDLE;
      t.size = 3'd0;
      ahb_expect_response(t, 1'b0);
      t = new_transfer(1'b0, 32'h418);
      t.trans = kind ? HTRANS_BUSY : HTRANS_IDLE;
      ahb_expect_response(t, 1'b0);
    end
    host_expect(TOP_WINDOW, 32'h21);

    step("back-to-back transfers");
    batch.delete();
    t = new_transfer(1'b1, wild_addr(2, 1, 1), 32'h1357_9bdf);
    batch.push_back(t);
    t = new_transfer(1'b0, wild_addr(2, 1, 1));
    batch.push_back(t);
    t = new_transfer(1'b1, slice_base(1) + SLICE_DATA + 12, 32'h0246_8ace);
    batch.push_back(t);
    t = new_transfer(1'b0, slice_base(1) + SLICE_DATA + 12);
    batch.push_back(t);
    t = new_transfer(1'b0, 32'h418);
    batch.push_back(t);
    t = new_transfer(1'b0, TOP_ID);
    batch.push_back(t);
    t = new_transfer(1'b1, TOP_WINDOW, 32'h5);
    batch.push_back(t);
    t = new_transfer(1'b1, TOP_WINDOW, 32'h7);
    batch.push_back(t);
    t = new_transfer(1'b0, TOP_WINDOW);
    batch.push_back(t);
    t = new_transfer(1'b0, TOP_JITTER);
    t.trans = HTRANS_IDLE;
    batch.push_back(t);
    t = new_transfer(1'b0, TOP_JITTER);
    batch.push_back(t);
    u_ahb.run_all(batch);
    foreach (batch[i]) begin
      bit error = (batch[i].addr == 32'h418);
      if (batch[i].aborted || batch[i].error != error)
        fail($sformatf("back-to-back %s gave %s", batch[i].describe(), batch[i].error ? "ERROR" : "OKAY"));
      if (!error && batch[i].trans == HTRANS_NONSEQ && batch[i].waits < 1)
        fail($sformatf("back-to-back %s completed with no wait state", batch[i].describe()));
    end
    if (batch[1].rdata !== 32'h1357_9bdf) fail($sformatf("back-to-back read-back 0x%08h", batch[1].rdata));
    if (batch[3].rdata !== 32'h0246_8ace) fail($sformatf("back-to-back read-back 0x%08h", batch[3].rdata));
    if (batch[5].rdata !== ID_VALUE) fail($sformatf("ID after ERROR read 0x%08h", batch[5].rdata));
    if (batch[8].rdata !== 32'h7) fail($sformatf("WINDOW after two writes read 0x%08h", batch[8].rdata));
    if (batch[10].rdata !== 32'h15) fail($sformatf("JITTER read 0x%08h", batch[10].rdata));
    for (int i = 1; i < batch.size(); i++)
      if (batch[i].trans == HTRANS_NONSEQ && batch[i - 1].trans == HTRANS_NONSEQ &&
          batch[i].addr_edge != batch[i - 1].addr_edge + batch[i - 1].waits + 1 + batch[i - 1].error)
        fail($sformatf("%s did not follow the previous transfer at once", batch[i].describe()));

    step("hsel low ignored");
    t = new_transfer(1'b1, TOP_WINDOW, 32'h3f);
    t.sel = 1'b0;
    t.expect_quiet = 1'b1;
    ahb_expect_response(t, 1'b0);
    t = new_transfer(1'b0, 32'h418);
    t.sel = 1'b0;
    t.expect_quiet = 1'b1;
    ahb_expect_response(t, 1'b0);
    host_expect(TOP_WINDOW, 32'h7);

    step("hready low from another slave");
    t = new_transfer(1'b1, TOP_WINDOW, 32'h13);
    t.stall_cycles = 4;
    t.expect_quiet = 1'b1;
    u_ahb.run(t);
    check_okay(t);
    t = new_transfer(1'b0, TOP_WINDOW);
    t.stall_cycles = 3;
    t.expect_quiet = 1'b1;
    u_ahb.run(t);
    check_okay(t);
    if (t.rdata !== 32'h13) fail($sformatf("WINDOW read 0x%08h after a stalled write", t.rdata));
    t = new_transfer(1'b1, snap_req(3), 32'h7);
    t.stall_cycles = 2;
    t.expect_quiet = 1'b1;
    u_ahb.run(t);
    check_okay(t);
    host_poll(snap_req(3), 32'h8000_0000, 32'h0, 1000);
    host_expect(snap_req(3), 32'h7);

    snapshot_while_busy();
  endtask

  task automatic snapshot_while_busy();
    bit [31:0] data;
    ahb_transfer refused;

    step("snapshot refused while busy");
    host_write(TOP_WINDOW, 32'd10);
    host_write(TOP_JITTER, 32'd0);
    host_write(TOP_THRESHOLD_LO, 32'd0);
    host_write(TOP_THRESHOLD_HI, 32'd0);
    window_shift = 10;
    jitter_shift = 0;
    threshold = '0;
    for (int p = 0; p < PORTS; p++) begin
      wild_first[p] = '0;
      wild_rest[p] = '0;
      for (int c = 0; c < num_conditions; c++) set_wild(p, c, '0);
    end
    choose_keys();
    tables_loaded = 1'b0;

    // Give rule 5 of port 0 a record, then make every port 0 header hit rule 0
    for (int c = 1; c < num_conditions; c++) set_wild(0, c, '1);
    set_wild(0, 0, 128'h1 << 5);
    wild_first[0] = 128'h1 << 5;
    wild_rest[0] = '1;
    directed_traffic(20, 0, 0);
    wait_results();
    set_wild(0, 0, '1);
    wild_first[0] = '1;

    fork
      directed_traffic(400, 0, 0, 0);
      begin
        repeat (20) @(negedge clk_core);
        host_write(snap_req(0), 32'd5);
        host_expect(snap_req(0), 32'h8000_0005);
        host_expect(TOP_STATUS, 32'h11, 32'hf1);
        host_error(1'b1, snap_req(0), 32'h100);
        host_expect(snap_req(0), 32'h8000_0005);
        host_write(snap_req(1), 32'd9);
        host_poll(snap_req(1), 32'h8000_0000, 32'h0, 100);
        host_expect(snap_req(1), 32'd9);
        host_read(TOP_STATUS, data);
        if (data[4] !== 1'b1) fail($sformatf("port 0 snapshot not busy while every cycle hits: STATUS 0x%08h", data));
      end
    join
    wait_results();
    host_poll(snap_req(0), 32'h8000_0000, 32'h0, 1000);
    host_expect(snap_req(0), 32'd5);
    for (int k = 0; k < SNAP_WORDS; k++) host_expect(snap_data(0, k), records[0][5].snap_word(k));
    check_snapshot(0, 0, 1'b1);
    check_snapshot(0, 0, 1'b0);
    check_snapshot(0, 5, 1'b0);
  endtask

  // Run selection

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("%10.1f ns  %s: clk_core period %0.4f ns", $realtime, test_name, core_period_ns);

    case (test_name)
      "parse", "random", "load", "stats", "review", "workload": begin
        start_run();
        play_script(test_name);
      end
      "reset_core": run_reset_core();
      "reset_fab": run_reset_fab();
      "ahb": run_ahb();
      default: fail($sformatf("no run named '%s'", test_name));
    endcase

    step("done");
    $display("%10.1f ns  %s: %0d results checked, latency %0d to %0d cycles", $realtime, test_name,
             u_check.results_checked, u_check.min_latency, u_check.max_latency);
    if (u_check.results_checked > 0) $display("FIGURE latency_cycles %0d", u_check.max_latency);
    if (test_name == "workload") begin
      if (best_rate < 0.0) fail("no traffic step measured the throughput");
      if (best_rate_ports != PORTS) fail($sformatf("the workload drives %0d ports, not %0d", best_rate_ports, PORTS));
      $display("FIGURE headers_per_cycle %0.3f", best_rate);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
