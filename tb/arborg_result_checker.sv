// Result pin checker

module arborg_result_checker
  import arborg_tb_pkg::*;
(
  input logic                  clk,
  input longint                edge_count,
  input logic [PORTS-1:0]      valid,
  input logic [PORTS-1:0]      hit,
  input logic [PORTS-1:0][6:0] rule,
  input logic [PORTS-1:0][127:0] match
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint LATE_SEARCH = 4;
  localparam longint FIXED_LATENCY = LATENCY;

  typedef struct {
    longint edge_sampled;
    result_t result;
    string origin;
  } expected_t;

  expected_t pending[PORTS][$];
  bit enabled = 1'b0;
  longint muted_edge = -1;
  int results_checked = 0;
  int min_latency = 1 << 30;
  int max_latency = -1;

  // Late result search after a missing one
  bit late_active[PORTS] = '{default: 1'b0};
  longint late_deadline[PORTS];
  expected_t late_expected[PORTS];

  // Throughput window
  longint window_first = -1;
  longint window_last = -1;
  int window_results[PORTS] = '{default: 0};

  function automatic void push(int port, longint edge_sampled, result_t result, string origin);
    expected_t entry;
    entry.edge_sampled = edge_sampled;
    entry.result = result;
    entry.origin = origin;
    pending[port].push_back(entry);
  endfunction

  function automatic int outstanding();
    int total = 0;
    for (int p = 0; p < PORTS; p++) total += pending[p].size();
    return total;
  endfunction

  // Drop results in flight when the core reset asserts
  function automatic void core_reset_asserted();
    for (int p = 0; p < PORTS; p++) begin
      pending[p].delete();
      late_active[p] = 1'b0;
    end
    enabled = 1'b1;
    muted_edge = edge_count;
  endfunction

  function automatic void set_window(longint first, longint last);
    window_first = first;
    window_last = last;
    foreach (window_results[p]) window_results[p] = 0;
  endfunction

  function automatic string show(logic v, result_t r);
    return $sformatf("valid %b hit %b rule %0d match %032h", v, r.hit, r.rule, r.match);
  endfunction

  function automatic void note_latency(int latency);
    if (latency < min_latency) min_latency = latency;
    if (latency > max_latency) max_latency = latency;
  endfunction

  function automatic void check_port(int p);
    result_t seen;
    logic seen_valid;
    expected_t head;
    bit due;

    seen_valid = valid[p];
    seen.hit = hit[p];
    seen.rule = rule[p];
    seen.match = match[p];

    if ($isunknown({seen_valid, seen}))
      bench_fail($sformatf("port %0d result pins unknown at edge %0d: %s", p, edge_count, show(seen_valid, seen)));

    if (seen_valid && window_first >= 0 && edge_count >= window_first && edge_count <= window_last)
      window_results[p]++;

    // Locate a result that came after the fixed latency
    if (late_active[p]) begin
      if (seen_valid) begin
        note_latency(int'(edge_count - late_expected[p].edge_sampled));
        bench_fail($sformatf("port %0d: %s header sampled at edge %0d gave its result at latency %0d, not %0d: %s",
                             p, late_expected[p].origin, late_expected[p].edge_sampled,
                             edge_count - late_expected[p].edge_sampled, LATENCY, show(seen_valid, seen)));
      end
      if (edge_count >= late_deadline[p])
        bench_fail($sformatf("port %0d: no result for the %s header sampled at edge %0d (expected %s at edge %0d)",
                             p, late_expected[p].origin, late_expected[p].edge_sampled,
                             show(1'b1, late_expected[p].result), late_expected[p].edge_sampled + FIXED_LATENCY));
      return;
    end

    due = 1'b0;
    if (pending[p].size() != 0) begin
      head = pending[p][0];
      if (head.edge_sampled + FIXED_LATENCY < edge_count)
        bench_fail($sformatf("port %0d: checker skipped the result due at edge %0d", p, head.edge_sampled + FIXED_LATENCY));
      due = (head.edge_sampled + FIXED_LATENCY == edge_count);
    end

    if (due) begin
      void'(pending[p].pop_front());
      if (!seen_valid) begin
        late_active[p] = 1'b1;
        late_deadline[p] = edge_count + LATE_SEARCH;
        late_expected[p] = head;
        return;
      end
      if (seen !== head.result)
        bench_fail($sformatf("port %0d: %s header sampled at edge %0d: expected %s, got %s",
                             p, head.origin, head.edge_sampled, show(1'b1, head.result), show(seen_valid, seen)));
      note_latency(LATENCY);
      results_checked++;
    end else if (seen_valid) begin
      if (pending[p].size() != 0)
        note_latency(int'(edge_count - head.edge_sampled));
      bench_fail($sformatf("port %0d: result at edge %0d with no header due%s: %s", p, edge_count,
                           pending[p].size() != 0 ?
                           $sformatf(" (next header sampled at edge %0d, latency %0d)", head.edge_sampled,
                                     edge_count - head.edge_sampled) : "",
                           show(seen_valid, seen)));
    end else if (seen !== '0) begin
      bench_fail($sformatf("port %0d: outputs not zero while res_valid is low at edge %0d: %s", p, edge_count,
                           show(seen_valid, seen)));
    end
  endfunction

  always @(negedge clk) begin
    if (enabled && edge_count != muted_edge)
      for (int p = 0; p < PORTS; p++) check_port(p);
  end

endmodule
