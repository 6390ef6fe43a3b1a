`timescale 1ns/1ps

module nst_top_tb;
  import nst_ref_pkg::*;

  // clocks
  real period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.71;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // pins
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [89:0]  scan_in = '0;
  logic [89:0]  scan_out;
  logic         req_valid[PORTS];
  logic         req_ready[PORTS];
  logic [63:0]  req_data[PORTS];
  logic         rsp_valid[PORTS];
  logic         rsp_ready[PORTS];
  logic [511:0] rsp_data[PORTS];
  logic [9:0]   rsp_slot[PORTS];
  logic [5:0]   rsp_depth[PORTS];
  logic [5:0]   rsp_offset[PORTS];
  logic         l1_req_valid;
  logic         l1_req_ready = 1'b0;
  logic [41:0]  l1_req_addr;
  logic [1:0]   l1_req_len;
  logic [9:0]   l1_req_tag;
  logic         l1_fill_valid = 1'b0;
  logic         l1_fill_ready;
  logic [511:0] l1_fill_data = '0;
  logic [11:0]  l1_fill_tag = '0;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  // the host drives the ring except while the start state is randomized
  logic         host_ring_valid;
  logic [7:0]   host_ring_data;
  bit           ring_noise;
  logic         noise_ring_valid = 1'b0;
  logic [7:0]   noise_ring_data = '0;

  assign ring_in_valid = ring_noise ? noise_ring_valid : host_ring_valid;
  assign ring_in_data = ring_noise ? noise_ring_data : host_ring_data;

  initial
    for (int port = 0; port < PORTS; port++) begin
      req_valid[port] = 1'b0;
      req_data[port] = '0;
      rsp_ready[port] = 1'b0;
    end

  // inputs change on the falling edge, away from the gated clocks inside
  logic         pin_rst_n = 1;
  logic         pin_ring_rst_n = 1;
  logic         pin_scan_en = 0;
  logic         pin_test_mode = 0;
  logic [89:0]  pin_scan_in = 0;
  logic         pin_req_valid[PORTS] = '{default: 0};
  logic [63:0]  pin_req_data[PORTS] = '{default: 0};
  logic         pin_rsp_ready[PORTS] = '{default: 0};
  logic         pin_l1_req_ready = 0;
  logic         pin_l1_fill_valid = 0;
  logic [511:0] pin_l1_fill_data = 0;
  logic [11:0]  pin_l1_fill_tag = 0;
  logic         pin_ring_in_valid = 0;
  logic [7:0]   pin_ring_in_data = 0;

  always @(negedge clk) begin
    pin_rst_n <= rst_n;
    pin_scan_en <= scan_en;
    pin_test_mode <= test_mode;
    pin_scan_in <= scan_in;
    for (int port = 0; port < PORTS; port++) begin
      pin_req_valid[port] <= req_valid[port];
      pin_req_data[port] <= req_data[port];
      pin_rsp_ready[port] <= rsp_ready[port];
    end
    pin_l1_req_ready <= l1_req_ready;
    pin_l1_fill_valid <= l1_fill_valid;
    pin_l1_fill_data <= l1_fill_data;
    pin_l1_fill_tag <= l1_fill_tag;
  end

  always @(negedge ring_clk) begin
    pin_ring_rst_n <= ring_rst_n;
    pin_ring_in_valid <= ring_in_valid;
    pin_ring_in_data <= ring_in_data;
  end

  nst_top dut (
    .clk            (clk),
    .rst_n          (pin_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (pin_ring_rst_n),
    .scan_en        (pin_scan_en),
    .test_mode      (pin_test_mode),
    .scan_in        (pin_scan_in),
    .scan_out       (scan_out),
    .trv0_req_valid (pin_req_valid[0]),
    .trv0_req_ready (req_ready[0]),
    .trv0_req_data  (pin_req_data[0]),
    .trv0_rsp_valid (rsp_valid[0]),
    .trv0_rsp_ready (pin_rsp_ready[0]),
    .trv0_rsp_data  (rsp_data[0]),
    .trv0_rsp_slot  (rsp_slot[0]),
    .trv0_rsp_depth (rsp_depth[0]),
    .trv0_rsp_offset(rsp_offset[0]),
    .trv1_req_valid (pin_req_valid[1]),
    .trv1_req_ready (req_ready[1]),
    .trv1_req_data  (pin_req_data[1]),
    .trv1_rsp_valid (rsp_valid[1]),
    .trv1_rsp_ready (pin_rsp_ready[1]),
    .trv1_rsp_data  (rsp_data[1]),
    .trv1_rsp_slot  (rsp_slot[1]),
    .trv1_rsp_depth (rsp_depth[1]),
    .trv1_rsp_offset(rsp_offset[1]),
    .trv2_req_valid (pin_req_valid[2]),
    .trv2_req_ready (req_ready[2]),
    .trv2_req_data  (pin_req_data[2]),
    .trv2_rsp_valid (rsp_valid[2]),
    .trv2_rsp_ready (pin_rsp_ready[2]),
    .trv2_rsp_data  (rsp_data[2]),
    .trv2_rsp_slot  (rsp_slot[2]),
    .trv2_rsp_depth (rsp_depth[2]),
    .trv2_rsp_offset(rsp_offset[2]),
    .trv3_req_valid (pin_req_valid[3]),
    .trv3_req_ready (req_ready[3]),
    .trv3_req_data  (pin_req_data[3]),
    .trv3_rsp_valid (rsp_valid[3]),
    .trv3_rsp_ready (pin_rsp_ready[3]),
    .trv3_rsp_data  (rsp_data[3]),
    .trv3_rsp_slot  (rsp_slot[3]),
    .trv3_rsp_depth (rsp_depth[3]),
    .trv3_rsp_offset(rsp_offset[3]),
    .l1_req_valid   (l1_req_valid),
    .l1_req_ready   (pin_l1_req_ready),
    .l1_req_addr    (l1_req_addr),
    .l1_req_len     (l1_req_len),
    .l1_req_tag     (l1_req_tag),
    .l1_fill_valid  (pin_l1_fill_valid),
    .l1_fill_ready  (l1_fill_ready),
    .l1_fill_data   (pin_l1_fill_data),
    .l1_fill_tag    (pin_l1_fill_tag),
    .ring_in_valid  (pin_ring_in_valid),
    .ring_in_data   (pin_ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  nst_tb_ring_host #(.FIRST_STATION(0), .LAST_STATION(4), .LATENCY(RING_STATIONS)) ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (pin_ring_rst_n),
    .ring_in_valid (host_ring_valid),
    .ring_in_data  (host_ring_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  string test;
  int seed = 0;
  int errors = 0;
  longint cycle = 0;
  random_source rng;
  bit checking = 0;
  bit revision_b = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  function automatic void check_status(string where, logic [4:0][31:0] values);
    for (int slice = 0; slice < SLICES; slice++) begin
      string problem;
      problem = slice_status_problem(revision_b, values[slice + 1]);
      if (problem != "")
        error($sformatf("%s: slice%0d %s", where, slice, problem));
    end
  endfunction

  // reference state
  memory_model memory;
  response_scoreboard scoreboard;
  predictor_model predictor;
  prefetch_model prefetch;

  // every prefetch must name a group that a port sent after the last core reset
  bit sent_since_reset[logic [39:0]];
  bit prefetched_since_reset[logic [39:0]];

  // cores
  typedef struct {
    logic [47:0] address;
    logic [9:0] slot;
    logic [5:0] depth;
    longint not_before;
  } port_request_t;

  port_request_t port_queue[PORTS][$];
  port_request_t presented[PORTS];
  bit slot_used[PORTS][RAY_SLOTS];
  int next_slot[PORTS] = '{default: 0};
  int rsp_percent[PORTS] = '{default: 0};
  longint rsp_hold_until[PORTS] = '{default: 0};
  bit rsp_pending[PORTS] = '{default: 0};
  logic [511:0] rsp_data_held[PORTS];
  logic [21:0] rsp_fields_held[PORTS];
  bit last_group_valid[PORTS] = '{default: 0};
  logic [39:0] last_group[PORTS];

  // request generation for the sustained-load phases
  typedef enum int {GENERATE_NONE, GENERATE_POOL, GENERATE_LIST} generate_mode_t;
  generate_mode_t generate_mode = GENERATE_NONE;
  logic [39:0] slice_pool[SLICES][$];
  logic [41:0] slice_list[SLICES * PORTS][$];

  // cores that turn every response into the next request of the ray
  bit coupled = 0;
  logic [39:0] coupled_groups[$];

  // L1 model
  typedef struct {
    logic [41:0] address;
    int len;
    int lines_left;
  } l1_burst_t;

  typedef struct {
    logic [11:0] tag;
    logic [511:0] data;
    longint ready;
    bit held;
    int slice;
  } fill_job_t;

  l1_burst_t l1_outstanding[int];
  fill_job_t fill_jobs[$];
  fill_job_t stale_fills[$];
  fill_job_t fill_presented;
  bit fill_presenting = 0;
  bit fill_is_stale = 0;
  bit stale_release = 0;
  int stale_limit = 0;
  int l1_req_percent = 100;
  longint l1_req_hold_until;
  bit l1_req_pending;
  logic [53:0] l1_req_held;
  int fill_delay_min = 4;
  int fill_delay_max = 20;
  int fill_window = 1;
  int fill_percent = 100;
  bit hold_new_fills = 0;
  bit hold_prefetch_fills = 0;

  // prefetch prediction, used where the bench controls every request
  bit predict_prefetch = 0;
  bit pf_enable = 1;
  int pf_threshold = 2;
  logic [41:0] expected_prefetch_address[$];
  int expected_prefetch_len[$];
  int last_prefetch_entry = -1;

  // demand bursts of each slice in the order the L1 takes them
  bit record_bursts = 0;
  logic [39:0] burst_order[SLICES][$];

  // latency measurement
  bit measure_miss_latency = 0;
  int miss_latency_max = 0;
  bit miss_measured[int];
  int hit_latency_bound = 0;
  int hit_latency_max = 0;

  // counts since the last reset or counter clear
  longint count_requests = 0;
  longint count_responses = 0;
  longint count_bursts = 0;
  longint count_prefetch_bursts = 0;
  longint count_fills = 0;
  longint count_prefetch_dropped = 0;
  longint count_expected_hits = 0;
  longint count_slice_accepted[SLICES] = '{default: 0};
  longint count_slice_bursts[SLICES] = '{default: 0};
  longint count_slice_fills[SLICES] = '{default: 0};
  longint count_slice_dropped[SLICES] = '{default: 0};
  bit hits_exact = 0;
  bit prefetch_ever_on = 0;

  int reset_edges = 0;
  int reset_active_edges = 0;
  string reset_active_signals;
  int release_edges = 0;
  bit ready_checked = 0;

  function automatic void zero_counts();
    count_requests = 0;
    count_responses = 0;
    count_bursts = 0;
    count_prefetch_bursts = 0;
    count_fills = 0;
    count_prefetch_dropped = 0;
    count_expected_hits = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      count_slice_accepted[slice] = 0;
      count_slice_bursts[slice] = 0;
      count_slice_fills[slice] = 0;
      count_slice_dropped[slice] = 0;
    end
  endfunction

  // ray slots
  function automatic int take_slot(int port);
    for (int step = 0; step < RAY_SLOTS; step++) begin
      int slot;
      slot = (next_slot[port] + step) % RAY_SLOTS;
      if (!slot_used[port][slot]) begin
        slot_used[port][slot] = 1;
        next_slot[port] = (slot + 1) % RAY_SLOTS;
        return slot;
      end
    end
    error($sformatf("port %0d has no free ray slot", port));
    return 0;
  endfunction

  function automatic void push(int port, logic [41:0] line, longint not_before = 0);
    port_request_t request;
    request.address = {line, 6'(rng.next())};
    request.slot = 10'(take_slot(port));
    request.depth = 6'(rng.next());
    request.not_before = not_before;
    port_queue[port].push_back(request);
  endfunction

  function automatic logic [39:0] random_group(int slice);
    return {rng.next(), 6'(rng.next()), 2'(slice)};
  endfunction

  // groups whose predictor tag neither all zeros nor all ones can match
  function automatic logic [39:0] tagged_group(int slice);
    logic [39:0] group;
    group = random_group(slice);
    group[15:8] = 8'(rng.range(1, 254));
    return group;
  endfunction

  // monitors
  function automatic void on_accept(int port);
    port_request_t request;
    expected_response_t expected;
    logic [39:0] group;
    logic [39:0] next;
    logic [3:0] lines;
    string problem;
    request = presented[port];
    group = request.address[47:8];
    expected.line = request.address[47:6];
    expected.depth = request.depth;
    expected.offset = request.address[5:0];
    expected.version = memory.version_of(expected.line);
    expected.accepted = cycle;
    expected.expect_hit = prefetch.line_state(expected.line) == LINE_VALID;
    problem = scoreboard.add(port, request.slot, expected);
    if (problem != "")
      error(problem);
    count_requests++;
    count_slice_accepted[group[1:0]]++;
    sent_since_reset[group] = 1;
    if (expected.expect_hit)
      count_expected_hits++;
    if (last_group_valid[port] && last_group[port] != group)
      predictor.train(last_group[port], group, request.address[7:6]);
    if (predict_prefetch && pf_enable && predictor.lookup(group, pf_threshold, next, lines)) begin
      bit pending;
      int low;
      int high;
      pending = prefetch.entry_of(next) >= 0;
      foreach (expected_prefetch_address[index])
        pending |= expected_prefetch_address[index][41:2] == next;
      if (!pending) begin
        low = 3;
        high = 0;
        for (int line = 0; line < 4; line++)
          if (lines[line]) begin
            low = line < low ? line : low;
            high = line > high ? line : high;
          end
        expected_prefetch_address.push_back({next, 2'(low)});
        expected_prefetch_len.push_back(high - low);
      end
    end
    last_group_valid[port] = 1;
    last_group[port] = group;
  endfunction

  function automatic void on_response(int port);
    expected_response_t expected;
    string problem;
    int latency;
    problem = scoreboard.answer(port, rsp_slot[port], rsp_depth[port], rsp_offset[port], rsp_data[port], expected);
    if (problem != "") begin
      error(problem);
      return;
    end
    count_responses++;
    latency = int'(cycle - expected.accepted);
    if (expected.expect_hit) begin
      hit_latency_max = latency > hit_latency_max ? latency : hit_latency_max;
      if (hit_latency_bound > 0 && latency > hit_latency_bound)
        error($sformatf("prefetch hit on port %0d answered %0d cycles after acceptance, bound %0d", port, latency,
                        hit_latency_bound));
    end
    if (coupled) begin
      port_request_t request;
      request.address = {coupled_groups[rng.below(coupled_groups.size())], 2'(rng.next()), 6'(rng.next())};
      request.slot = rsp_slot[port];
      request.depth = rsp_depth[port] + 6'd1;
      request.not_before = 0;
      port_queue[port].push_back(request);
    end else begin
      slot_used[port][rsp_slot[port]] = 0;
    end
  endfunction

  function automatic void monitor_ports();
    for (int port = 0; port < PORTS; port++) begin
      if (req_valid[port] && req_ready[port])
        on_accept(port);
      if (rsp_pending[port]) begin
        if (!rsp_valid[port])
          error($sformatf("port %0d rsp_valid fell before the response was taken", port));
        else if (rsp_data[port] !== rsp_data_held[port]
                 || {rsp_slot[port], rsp_depth[port], rsp_offset[port]} !== rsp_fields_held[port])
          error($sformatf("port %0d response changed before it was taken", port));
      end
      if (rsp_valid[port] && rsp_ready[port])
        on_response(port);
      rsp_pending[port] = rsp_valid[port] && !rsp_ready[port];
      rsp_data_held[port] = rsp_data[port];
      rsp_fields_held[port] = {rsp_slot[port], rsp_depth[port], rsp_offset[port]};
    end
  endfunction

  function automatic void on_burst();
    l1_burst_t burst;
    int tag;
    string problem;
    tag = int'(l1_req_tag);
    if (int'(l1_req_addr[1:0]) + int'(l1_req_len) > 3)
      error($sformatf("burst at line %h len %0d crosses its group", l1_req_addr, l1_req_len));
    if (l1_outstanding.exists(tag))
      error($sformatf("burst tag %h reused while outstanding", l1_req_tag));
    if (l1_req_tag[9]) begin
      prefetched_since_reset[l1_req_addr[41:2]] = 1;
      if (!sent_since_reset.exists(l1_req_addr[41:2]))
        error($sformatf("prefetch burst for group %h, which no port has sent since the core reset", l1_req_addr[41:2]));
      if (l1_req_tag[8:4] != 5'd0)
        error($sformatf("prefetch tag %h has bits 8:4 set", l1_req_tag));
      problem = prefetch.issue(int'(l1_req_tag[3:0]), l1_req_addr, int'(l1_req_len));
      if (problem != "")
        error(problem);
      last_prefetch_entry = int'(l1_req_tag[3:0]);
      count_prefetch_bursts++;
      if (predict_prefetch) begin
        if (expected_prefetch_address.size() == 0)
          error($sformatf("prefetch burst for line %h len %0d that no trained lookup asked for", l1_req_addr, l1_req_len));
        else if (expected_prefetch_address[0] != l1_req_addr || expected_prefetch_len[0] != int'(l1_req_len))
          error($sformatf("prefetch burst for line %h len %0d, expected line %h len %0d", l1_req_addr, l1_req_len,
                          expected_prefetch_address[0], expected_prefetch_len[0]));
        if (expected_prefetch_address.size() > 0) begin
          void'(expected_prefetch_address.pop_front());
          void'(expected_prefetch_len.pop_front());
        end
      end
    end else begin
      if (l1_req_tag[8:7] != l1_req_addr[3:2])
        error($sformatf("demand burst for line %h carries slice %0d in its tag", l1_req_addr, l1_req_tag[8:7]));
      if (!scoreboard.line_outstanding(l1_req_addr) || !scoreboard.line_outstanding(l1_req_addr + 42'(l1_req_len)))
        error($sformatf("demand burst for lines %h to %h that no waiting request names", l1_req_addr,
                        l1_req_addr + 42'(l1_req_len)));
      count_slice_bursts[l1_req_tag[8:7]]++;
      if (record_bursts)
        burst_order[l1_req_tag[8:7]].push_back(l1_req_addr[41:2]);
    end
    count_bursts++;
    if (measure_miss_latency)
      foreach (scoreboard.pending[key])
        if (!miss_measured.exists(key) && scoreboard.pending[key].line >= l1_req_addr
            && scoreboard.pending[key].line <= l1_req_addr + 42'(l1_req_len)) begin
          int latency;
          latency = int'(cycle - scoreboard.pending[key].accepted);
          miss_measured[key] = 1;
          miss_latency_max = latency > miss_latency_max ? latency : miss_latency_max;
          if (latency > MISS_LATENCY_MAX)
            error($sformatf("burst for line %h %0d cycles after its request was accepted",
                            scoreboard.pending[key].line, latency));
        end
    burst.address = l1_req_addr;
    burst.len = int'(l1_req_len);
    burst.lines_left = int'(l1_req_len) + 1;
    l1_outstanding[tag] = burst;
    for (int line = 0; line <= int'(l1_req_len); line++) begin
      fill_job_t job;
      logic [41:0] address;
      address = l1_req_addr + 42'(line);
      job.tag = {l1_req_tag, address[1:0]};
      job.data = memory.data(address);
      job.ready = cycle + rng.range(fill_delay_min, fill_delay_max);
      job.held = hold_new_fills || (l1_req_tag[9] && hold_prefetch_fills);
      job.slice = l1_req_tag[9] ? -1 : int'(l1_req_tag[8:7]);
      fill_jobs.push_back(job);
    end
  endfunction

  function automatic void on_fill();
    int tag;
    if (fill_is_stale) begin
      count_slice_fills[fill_presented.slice]++;
      count_slice_dropped[fill_presented.slice]++;
      count_fills++;
      return;
    end
    tag = int'(fill_presented.tag[11:2]);
    if (l1_outstanding.exists(tag)) begin
      l1_outstanding[tag].lines_left--;
      if (l1_outstanding[tag].lines_left == 0)
        l1_outstanding.delete(tag);
    end
    if (fill_presented.tag[11]) begin
      if (prefetch.fill(int'(fill_presented.tag[5:2]), int'(fill_presented.tag[1:0])))
        count_prefetch_dropped++;
    end else begin
      count_slice_fills[fill_presented.slice]++;
    end
    count_fills++;
  endfunction

  function automatic void monitor_l1();
    if (l1_req_pending) begin
      if (!l1_req_valid)
        error("l1_req_valid fell before the burst was taken");
      else if ({l1_req_addr, l1_req_len, l1_req_tag} !== l1_req_held)
        error("burst request changed before it was taken");
    end
    if (l1_req_valid && l1_req_ready)
      on_burst();
    l1_req_pending = l1_req_valid && !l1_req_ready;
    l1_req_held = {l1_req_addr, l1_req_len, l1_req_tag};
    if (l1_fill_valid && l1_fill_ready) begin
      on_fill();
      fill_presenting = 0;
    end
  endfunction

  // drivers
  function automatic void drive_ports();
    for (int port = 0; port < PORTS; port++) begin
      bit free;
      rsp_ready[port] <= cycle >= rsp_hold_until[port] && rng.chance(rsp_percent[port]);
      free = !req_valid[port] || req_ready[port];
      if (!free)
        continue;
      if (port_queue[port].size() == 0 && generate_mode != GENERATE_NONE)
        generate_request(port);
      if (port_queue[port].size() > 0 && port_queue[port][0].not_before <= cycle + 1) begin
        presented[port] = port_queue[port].pop_front();
        req_valid[port] <= 1'b1;
        req_data[port] <= request_word(presented[port].address, presented[port].slot, presented[port].depth);
      end else begin
        req_valid[port] <= 1'b0;
      end
    end
  endfunction

  // port p sends to slice p + cycle, so the four ports meet four slices
  function automatic void generate_request(int port);
    int slice;
    slice = (port + int'(cycle % SLICES)) % SLICES;
    if (generate_mode == GENERATE_POOL) begin
      push(port, {slice_pool[slice][rng.below(slice_pool[slice].size())], 2'(rng.next())});
      return;
    end
    for (int step = 0; step < SLICES; step++)
      if (slice_list[((slice + step) % SLICES) * PORTS + port].size() > 0) begin
        push(port, slice_list[((slice + step) % SLICES) * PORTS + port].pop_front());
        return;
      end
  endfunction

  function automatic void drive_l1();
    l1_req_ready <= cycle >= l1_req_hold_until && rng.chance(l1_req_percent);
    if (fill_presenting)
      return;
    l1_fill_valid <= 1'b0;
    if (stale_release && stale_fills.size() > 0) begin
      fill_presented = stale_fills.pop_front();
      fill_is_stale = 1;
    end else begin
      int pick;
      int seen;
      int window;
      if (fill_jobs.size() == 0 || !rng.chance(fill_percent))
        return;
      window = fill_window;
      pick = -1;
      seen = 0;
      foreach (fill_jobs[index])
        if (!fill_jobs[index].held && fill_jobs[index].ready <= cycle) begin
          if (pick < 0 || rng.below(seen + 1) == 0)
            pick = index;
          seen++;
          if (seen >= window)
            break;
        end
      if (pick < 0)
        return;
      fill_presented = fill_jobs[pick];
      fill_jobs.delete(pick);
      fill_is_stale = 0;
    end
    fill_presenting = 1;
    l1_fill_valid <= 1'b1;
    l1_fill_tag <= fill_presented.tag;
    l1_fill_data <= fill_presented.data;
  endfunction

  // core reset discards everything accepted before it
  function automatic void reset_model();
    foreach (scoreboard.pending[key])
      slot_used[key / RAY_SLOTS][key % RAY_SLOTS] = 0;
    scoreboard.clear();
    if (fill_presenting && !fill_is_stale)
      fill_jobs.push_front(fill_presented);
    fill_presenting = 0;
    foreach (fill_jobs[index])
      if (fill_jobs[index].slice > 0 && stale_fills.size() < stale_limit && !fill_jobs[index].tag[11])
        stale_fills.push_back(fill_jobs[index]);
    fill_jobs.delete();
    l1_outstanding.delete();
    prefetch.clear();
    predictor.clear();
    sent_since_reset.delete();
    prefetched_since_reset.delete();
    expected_prefetch_address.delete();
    expected_prefetch_len.delete();
    last_prefetch_entry = -1;
    for (int port = 0; port < PORTS; port++) begin
      last_group_valid[port] = 0;
      rsp_pending[port] = 0;
    end
    l1_req_pending = 0;
    pf_enable = 1;
    pf_threshold = 2;
    zero_counts();
  endfunction

  always @(posedge clk) begin
    if (!checking) begin
      reset_edges = 0;
    end else if (!pin_rst_n) begin
      if (reset_edges > 0) begin
        string active;
        active = "";
        for (int port = 0; port < PORTS; port++) begin
          if (req_ready[port])
            active = {active, $sformatf(" trv%0d_req_ready", port)};
          if (rsp_valid[port])
            active = {active, $sformatf(" trv%0d_rsp_valid", port)};
        end
        if (l1_req_valid)
          active = {active, " l1_req_valid"};
        if (l1_fill_ready)
          active = {active, " l1_fill_ready"};
        if (active != "") begin
          if (reset_active_edges == 0)
            reset_active_signals = active;
          reset_active_edges++;
        end else if (reset_active_edges > 0) begin
          error($sformatf("high at %0d clk edges after the first with rst_n low:%s", reset_active_edges,
                          reset_active_signals));
          reset_active_edges = 0;
        end
      end
      if (reset_edges == 0) begin
        reset_model();
        reset_active_edges = 0;
      end
      reset_edges++;
      release_edges = 0;
      ready_checked = 0;
      l1_fill_valid <= 1'b0;
      for (int port = 0; port < PORTS; port++)
        rsp_ready[port] <= rng.chance(50);
    end else begin
      bit all_ready;
      reset_edges = 0;
      if (reset_active_edges > 0) begin
        error($sformatf("high through the core reset, from the second clk edge with rst_n low:%s", reset_active_signals));
        reset_active_edges = 0;
      end
      if (!ready_checked) begin
        all_ready = 1;
        for (int port = 0; port < PORTS; port++)
          all_ready &= req_ready[port];
        if (all_ready) begin
          ready_checked = 1;
        end else if (release_edges >= READY_AFTER_RESET_MAX - 1) begin
          error($sformatf("req_ready still low %0d cycles after the core reset", release_edges));
          ready_checked = 1;
        end
        release_edges++;
      end
      monitor_ports();
      monitor_l1();
      drive_ports();
      drive_l1();
    end
    cycle++;
  end

  // resets
  task automatic core_reset(int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // The request is presented in the first cycle after rst_n rises. The cores
  // drop what they had not sent, so no new burst can take the slot of an old
  // one before the old fills have arrived.
  task automatic core_reset_then_request(int cycles, int port, logic [41:0] line);
    port_request_t request;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    for (int core = 0; core < PORTS; core++) begin
      if (req_valid[core])
        slot_used[core][presented[core].slot] = 0;
      foreach (port_queue[core][index])
        slot_used[core][port_queue[core][index].slot] = 0;
      port_queue[core].delete();
      req_valid[core] <= 1'b0;
    end
    repeat (cycles - 2) @(posedge clk);
    rst_n <= 1'b1;
    request.address = {line, 6'(rng.next())};
    request.slot = 10'(take_slot(port));
    request.depth = 6'(rng.next());
    request.not_before = 0;
    presented[port] = request;
    req_valid[port] <= 1'b1;
    req_data[port] <= request_word(request.address, request.slot, request.depth);
  endtask

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (cycles) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (RING_QUIET_AFTER_RESET + 2) @(posedge ring_clk);
    ring.flush();
  endtask

  // checks start once the pins show the reset, so a random start state is never judged
  task automatic start_top();
    rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    repeat (2) @(negedge clk);
    checking = 1;
    fork
      repeat (CORE_RESET_MIN + 4) @(posedge clk);
      repeat (RING_RESET_MIN + 2) @(posedge ring_clk);
    join
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (READY_AFTER_RESET_MAX + 4) @(posedge clk);
    repeat (RING_QUIET_AFTER_RESET + 4) @(posedge ring_clk);
    for (int port = 0; port < PORTS; port++)
      rsp_percent[port] = 100;
  endtask

  task automatic wait_quiet(int limit = 40000);
    int waited;
    int still;
    waited = 0;
    still = 0;
    while (still < 24) begin
      bit busy;
      busy = scoreboard.count() != 0 || fill_jobs.size() != 0 || stale_fills.size() != 0 || fill_presenting
             || l1_outstanding.num() != 0 || l1_req_valid;
      for (int port = 0; port < PORTS; port++)
        busy |= port_queue[port].size() != 0 || req_valid[port] || rsp_valid[port];
      still = busy ? 0 : still + 1;
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("not quiet after %0d cycles: %0d requests outstanding, %0d fills to send, %0d bursts outstanding, queues %0d %0d %0d %0d",
                        limit, scoreboard.count(), fill_jobs.size(), l1_outstanding.num(), port_queue[0].size(),
                        port_queue[1].size(), port_queue[2].size(), port_queue[3].size()));
        return;
      end
    end
  endtask

  // registers
  task automatic write_pf_control(logic [31:0] value);
    ring.write_register(0, PF_CONTROL, value);
    pf_enable = value[0];
    pf_threshold = int'(value[2:1]);
    prefetch_ever_on |= value[0];
  endtask

  task automatic clear_counters();
    logic [4:0][31:0] ones;
    ones = '1;
    ring.write_all(COUNTER_CLEAR, ones);
    zero_counts();
  endtask

  task automatic expect_register(int station, logic [7:0] address, logic [31:0] expected, string where);
    logic [31:0] value;
    ring.read_register(station, address, value);
    if (value !== expected)
      error($sformatf("%s: %s reads %h, expected %h", where, register_name(station, address), value, expected));
  endtask

  function automatic void compare(string where, int station, logic [7:0] address, logic [31:0] value,
                                  longint expected);
    if (value !== 32'(expected))
      error($sformatf("%s: %s reads %0d, expected %0d", where, register_name(station, address), value, expected));
  endfunction

  task automatic check_counters(string where);
    logic [4:0][31:0] values[16];
    longint slice_requests;
    for (int address = 2; address <= int'(SLICE_AGE_DRAINS); address++)
      ring.read_all(8'(address), values[address]);
    check_status(where, values[SLICE_STATUS]);

    compare(where, 0, PF_INVALIDATE, values[PF_INVALIDATE][0], 0);
    compare(where, 0, TOP_REQUESTS, values[TOP_REQUESTS][0], count_requests);
    compare(where, 0, PF_ISSUED, values[PF_ISSUED][0], count_prefetch_bursts);
    compare(where, 0, L1_BURSTS, values[L1_BURSTS][0], count_bursts);
    compare(where, 0, L1_FILLS, values[L1_FILLS][0], count_fills);
    compare(where, 0, PF_FILLS_DROPPED, values[PF_FILLS_DROPPED][0], count_prefetch_dropped);
    compare(where, 0, RESPONSES, values[RESPONSES][0], count_responses);
    compare(where, 0, 8'h0A, values[8'h0A][0], 0);
    compare(where, 0, 8'h0B, values[8'h0B][0], 0);
    if (hits_exact)
      compare(where, 0, PF_HITS, values[PF_HITS][0], count_expected_hits);

    slice_requests = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      int station;
      logic [31:0] requests;
      station = slice + 1;
      requests = values[SLICE_REQUESTS][station];
      slice_requests += requests;
      if (values[SLICE_STATUS][station] !== SLICE_STATUS_IDLE)
        error($sformatf("%s: %s reads %h, expected %h", where, register_name(station, SLICE_STATUS),
                        values[SLICE_STATUS][station], SLICE_STATUS_IDLE));
      if (!prefetch_ever_on)
        compare(where, station, SLICE_REQUESTS, requests, count_slice_accepted[slice]);
      else if (requests > 32'(count_slice_accepted[slice]))
        compare(where, station, SLICE_REQUESTS, requests, count_slice_accepted[slice]);
      compare(where, station, SLICE_MERGES, values[SLICE_MERGES][station], longint'(requests) - count_slice_bursts[slice]);
      compare(where, station, SLICE_BURSTS, values[SLICE_BURSTS][station], count_slice_bursts[slice]);
      compare(where, station, SLICE_FILLS, values[SLICE_FILLS][station], count_slice_fills[slice]);
      compare(where, station, SLICE_FILLS_DROPPED, values[SLICE_FILLS_DROPPED][station], count_slice_dropped[slice]);
      compare(where, station, SLICE_RECORDS, values[SLICE_RECORDS][station], longint'(requests));
      if (values[SLICE_STALL_FILL_CYCLES][station] > values[SLICE_STALL_CYCLES][station])
        error($sformatf("%s: slice%0d STALL_FILL_CYCLES %0d above STALL_CYCLES %0d", where, slice,
                        values[SLICE_STALL_FILL_CYCLES][station], values[SLICE_STALL_CYCLES][station]));
    end
    compare(where, 0, PF_HITS, values[PF_HITS][0], count_requests - slice_requests);
  endtask

  task automatic read_stall_cycles(output longint total);
    logic [4:0][31:0] values;
    ring.read_all(SLICE_STALL_CYCLES, values);
    total = 0;
    for (int station = 1; station <= SLICES; station++)
      total += values[station];
  endtask

  // traffic helpers
  task automatic random_traffic(int requests, int groups_per_slice, int queue_limit = 3);
    logic [39:0] pool[SLICES][$];
    for (int slice = 0; slice < SLICES; slice++)
      repeat (groups_per_slice)
        pool[slice].push_back(random_group(slice));
    repeat (requests) begin
      int port;
      int slice;
      port = rng.below(PORTS);
      while (port_queue[port].size() >= queue_limit)
        @(posedge clk);
      slice = rng.below(SLICES);
      push(port, {pool[slice][rng.below(pool[slice].size())], 2'(rng.next())});
      if (rng.chance(40))
        @(posedge clk);
    end
  endtask

  // until every queued request has been accepted
  task automatic wait_sent(int limit = 20000);
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = 0;
      for (int port = 0; port < PORTS; port++)
        busy |= port_queue[port].size() != 0 || req_valid[port];
    end while (busy && waited < limit);
    if (busy)
      error($sformatf("requests still queued after %0d cycles", limit));
  endtask

  task automatic wait_no_burst(int cycles = 60, int limit = 20000);
    int idle;
    int waited;
    idle = 0;
    waited = 0;
    while (idle < cycles && waited < limit) begin
      @(posedge clk);
      idle = l1_req_valid ? 0 : idle + 1;
      waited++;
    end
    if (idle < cycles)
      error($sformatf("bursts still leaving after %0d cycles", limit));
  endtask

  function automatic int demand_bursts_outstanding(int slice);
    int count;
    count = 0;
    foreach (l1_outstanding[tag])
      if (tag < 512 && (tag >> 7) == slice)
        count++;
    return count;
  endfunction

  // a group that no earlier call returned
  function automatic logic [39:0] fresh_group(int slice, ref bit taken[logic [39:0]]);
    logic [39:0] group;
    do
      group = random_group(slice);
    while (taken.exists(group));
    taken[group] = 1;
    return group;
  endfunction

  // shares between 1 and 37 leading bits with the base, so every level of the comparators decides
  function automatic logic [39:0] near_group(logic [39:0] base, int slice);
    logic [39:0] group;
    logic [39:0] low_bits;
    low_bits = (40'd1 << (40 - rng.range(1, 37))) - 40'd1;
    group = (base & ~low_bits) | ({rng.next(), 8'(rng.next())} & low_bits);
    group[1:0] = 2'(slice);
    return group;
  endfunction

  function automatic void set_backpressure(int level);
    for (int port = 0; port < PORTS; port++)
      rsp_percent[port] = 100 - level * rng.below(60) / 3;
    l1_req_percent = 100 - level * rng.below(60) / 3;
    fill_percent = 100 - level * rng.below(50) / 3;
    fill_window = 1 + level * rng.below(12);
    fill_delay_min = 2 + rng.below(10);
    fill_delay_max = fill_delay_min + level * rng.below(80);
  endfunction

  // tests
  task automatic test_workload();
    longint accepted;
    longint fills;
    longint first_fill;
    longint last_fill;
    real intake;
    real fill_rate;
    logic [41:0] bursts[SLICES][$];
    start_top();
    $display("FIGURE workload_start_ns %0d", $time);

    // full intake: one request per port and cycle, four slices
    for (int slice = 0; slice < SLICES; slice++)
      repeat (8)
        slice_pool[slice].push_back(random_group(slice));
    fill_delay_min = 8;
    fill_delay_max = 24;
    fill_window = 4;
    repeat (4) @(posedge clk);
    accepted = count_requests;
    generate_mode = GENERATE_POOL;
    repeat (500) @(posedge clk);
    generate_mode = GENERATE_NONE;
    intake = real'(count_requests - accepted) / 500.0;
    $display("FIGURE intake_per_cycle %0.3f", intake);
    wait_quiet();

    // fill stream: bursts held at the L1 and returned burst by burst for slices 0 to 3
    l1_req_percent = 0;
    hold_new_fills = 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int group = 0; group < 10; group++) begin
        logic [39:0] node_group;
        node_group = random_group(slice);
        for (int line = 0; line < 4; line++)
          for (int port = 0; port < PORTS; port++)
            slice_list[slice * PORTS + port].push_back({node_group, 2'(line)});
      end
      for (int group = 0; group < 34; group++) begin
        logic [39:0] node_group;
        int first;
        int last;
        node_group = random_group(slice);
        first = rng.below(4);
        last = first + rng.below(4 - first);
        for (int line = first; line <= last; line++)
          if (line == first || line == last || rng.chance(70)) begin
            int start;
            int count;
            start = rng.below(PORTS);
            count = rng.range(1, 3);
            for (int waiter = 0; waiter < count; waiter++)
              slice_list[slice * PORTS + (start + waiter) % PORTS].push_back({node_group, 2'(line)});
          end
      end
    end
    generate_mode = GENERATE_LIST;
    while (1) begin
      int left;
      left = 0;
      for (int list = 0; list < SLICES * PORTS; list++)
        left += slice_list[list].size();
      if (left == 0)
        break;
      @(posedge clk);
    end
    generate_mode = GENERATE_NONE;
    repeat (40) @(posedge clk);
    l1_req_percent = 100;
    begin
      int idle;
      idle = 0;
      while (idle < 40) begin
        @(posedge clk);
        idle = l1_req_valid ? 0 : idle + 1;
      end
    end

    // order the held fills burst by burst, taking the slices in turn
    begin
      int burst_start[$];
      int burst_slice[$];
      bit burst_taken[$];
      int cursor[SLICES];
      int taken;
      fill_job_t ordered[$];
      foreach (fill_jobs[index])
        if (index == 0 || fill_jobs[index].tag[11:2] != fill_jobs[index - 1].tag[11:2]) begin
          burst_start.push_back(index);
          burst_slice.push_back(fill_jobs[index].slice < 0 ? SLICES : fill_jobs[index].slice);
          burst_taken.push_back(0);
        end
      burst_start.push_back(fill_jobs.size());
      for (int slice = 0; slice < SLICES; slice++)
        cursor[slice] = 0;
      taken = 0;
      while (taken < burst_slice.size()) begin
        int before_round;
        before_round = taken;
        for (int slice = 0; slice <= SLICES; slice++)
          for (int burst = slice < SLICES ? cursor[slice] : 0; burst < burst_slice.size(); burst++)
            if (!burst_taken[burst] && burst_slice[burst] == slice) begin
              for (int index = burst_start[burst]; index < burst_start[burst + 1]; index++)
                ordered.push_back(fill_jobs[index]);
              burst_taken[burst] = 1;
              taken++;
              if (slice < SLICES) begin
                cursor[slice] = burst + 1;
                break;
              end
            end
        if (taken == before_round)
          break;
      end
      foreach (ordered[index]) begin
        ordered[index].held = 0;
        ordered[index].ready = 0;
      end
      fill_window = 1;
      fill_percent = 100;
      fills = count_fills;
      first_fill = cycle;
      fill_jobs = ordered;
      hold_new_fills = 0;
      while (fill_jobs.size() > 0 || fill_presenting)
        @(posedge clk);
      last_fill = cycle;
      fill_rate = real'(count_fills - fills) / real'(last_fill - first_fill);
      $display("NOTE %0d fill lines in %0d cycles", count_fills - fills, last_fill - first_fill);
      $display("FIGURE fill_per_cycle %0.3f", fill_rate);
    end
    wait_quiet();
    $display("FIGURE workload_end_ns %0d", $time);
    check_counters("workload");
  endtask

  task automatic test_idle();
    logic [4:0][31:0] values;
    logic [4:0][31:0] written;
    longint idle_start;
    start_top();
    random_traffic(300, 6);
    wait_quiet();
    idle_start = cycle;
    $display("FIGURE idle_start_ns %0d", $time);
    while (cycle - idle_start < 2400) begin
      written = '0;
      written[0] = 32'(rng.below(8));
      for (int station = 1; station <= SLICES; station++)
        written[station] = 32'(rng.below(256));
      ring.write_all(8'h01, written);
      ring.read_all(8'h01, values);
      for (int station = 0; station <= SLICES; station++)
        if (values[station] !== written[station])
          error($sformatf("idle: %s reads %h, written %h", register_name(station, 8'h01), values[station],
                          written[station]));
      ring.read_all(8'h02, values);
      for (int station = 1; station <= SLICES; station++)
        if (values[station] !== SLICE_STATUS_IDLE)
          error($sformatf("idle: %s reads %h", register_name(station, SLICE_STATUS), values[station]));
    end
    for (int port = 0; port < PORTS; port++)
      if (req_valid[port] || rsp_valid[port])
        error("port activity during the idle stretch");
    $display("FIGURE idle_end_ns %0d", $time);
    written = '0;
    written[0] = PF_CONTROL_RESET;
    for (int station = 1; station <= SLICES; station++)
      written[station] = CONTROL_RESET;
    ring.write_all(8'h01, written);
    pf_enable = 1;
    pf_threshold = 2;
    random_traffic(300, 6);
    wait_quiet();
    check_counters("idle");
  endtask

  task automatic test_ring_idle();
    logic [4:0][31:0] values;
    logic [4:0][31:0] written;
    logic [2:0] status;
    logic [31:0] result;
    start_top();

    // reset values
    for (int address = 0; address < 16; address++) begin
      if (address == int'(COUNTER_CLEAR))
        continue;
      ring.read_all(8'(address), values);
      for (int station = 0; station < RING_STATIONS; station++) begin
        logic [31:0] expected;
        void'(register_reset_value(station, 8'(address), expected));
        if (values[station] !== expected)
          error($sformatf("reset value: %s reads %h, expected %h", register_name(station, 8'(address)),
                          values[station], expected));
      end
    end

    // writes of all ones, then patterns
    for (int address = 0; address < 16; address++) begin
      ring.write_all(8'(address), '1);
      if (address == int'(COUNTER_CLEAR))
        continue;
      ring.read_all(8'(address), values);
      for (int station = 0; station < RING_STATIONS; station++) begin
        logic [31:0] expected;
        logic [31:0] mask;
        void'(register_reset_value(station, 8'(address), expected));
        mask = register_write_mask(station, 8'(address));
        if (mask != 0) begin
          if ((values[station] & mask) !== mask)
            error($sformatf("%s reads %h after a write of all ones", register_name(station, 8'(address)),
                            values[station]));
        end else if (values[station] !== expected) begin
          error($sformatf("%s reads %h after a write of all ones, expected %h", register_name(station, 8'(address)),
                          values[station], expected));
        end
      end
    end
    for (int round = 0; round < 6; round++) begin
      written = '0;
      written[0] = 32'(round == 5 ? 5 : rng.below(8));
      for (int station = 1; station <= SLICES; station++)
        written[station] = 32'(round == 5 ? 32'h7F : rng.below(256));
      ring.write_all(8'h01, written);
      ring.read_all(8'h01, values);
      for (int station = 0; station < RING_STATIONS; station++)
        if (values[station] !== written[station])
          error($sformatf("%s reads %h, written %h", register_name(station, 8'h01), values[station], written[station]));
    end

    // one station at a time, and frames for no station
    for (int station = 0; station < RING_STATIONS; station++)
      expect_register(station, 8'h00, station == 0 ? TOP_ID_VALUE : slice_id_value(station - 1), "single read");
    for (int id = RING_STATIONS; id < 8; id++)
      for (int command = 0; command < 4; command++)
        ring.transfer(id, 2'(command), 8'(rng.next()), rng.next(), status, result);
    for (int station = 0; station < RING_STATIONS; station++)
      ring.transfer(station, RING_NOP, 8'h01, rng.next(), status, result);

    for (int port = 0; port < PORTS; port++)
      if (req_valid[port] || rsp_valid[port] || l1_req_valid)
        error("port activity in ring_idle");
    check_counters("ring idle");
  endtask

  task automatic test_reset_core();
    bit ring_running;
    int ring_reads;
    logic [41:0] first_line;
    int stale_by_slice[SLICES];
    start_top();
    fill_delay_min = 30;
    fill_delay_max = 90;
    fill_window = 8;
    ring.strict = 0;
    ring_running = 1;
    ring_reads = 0;
    fork
      begin
        while (ring_running) begin
          logic [31:0] value;
          int station;
          station = ring_reads % RING_STATIONS;
          ring.read_register(station, 8'h00, value);
          if (value !== (station == 0 ? TOP_ID_VALUE : slice_id_value(station - 1)))
            error($sformatf("%s reads %h across the core reset", register_name(station, 8'h00), value));
          ring_reads++;
        end
      end
      begin
        for (int round = 0; round < 2; round++) begin
          random_traffic(rng.range(300, 500), 24);
          repeat (rng.range(0, 30)) @(posedge clk);

          // keep fills of old bursts at the L1 and send them after the reset
          stale_limit = 10;
          l1_req_percent = 0;
          first_line = {random_group(0), 2'(rng.next())};
          core_reset_then_request(CORE_RESET_MIN, 0, first_line);
          for (int slice = 0; slice < SLICES; slice++)
            stale_by_slice[slice] = 0;
          foreach (stale_fills[index])
            stale_by_slice[stale_fills[index].slice]++;
          $display("NOTE reset %0d: %0d stale fills", round, stale_fills.size());
          stale_release = 1;
          while (stale_fills.size() > 0 || (fill_presenting && fill_is_stale))
            @(posedge clk);
          stale_release = 0;
          stale_limit = 0;
          l1_req_percent = 100;
          wait_quiet();
          for (int slice = 0; slice < SLICES; slice++)
            if (count_slice_dropped[slice] != stale_by_slice[slice])
              error("bench lost count of stale fills");
          check_counters($sformatf("after core reset %0d", round));
          clear_counters();
        end
        random_traffic(200, 8);
        wait_quiet();
        check_counters("end");
        ring_running = 0;
      end
    join
    ring.strict = 1;
    $display("NOTE %0d ring reads across the core resets", ring_reads);
  endtask

  task automatic test_reset_ring();
    bit traffic_running;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    start_top();
    traffic_running = 1;
    fork
      begin
        while (traffic_running)
          random_traffic(50, 12);
      end
      begin
        for (int offset = 0; offset < 28; offset++) begin
          int station;
          bit write;
          station = 1 + offset % SLICES;
          write = offset % 2;
          old_value = 32'(rng.below(256));
          new_value = old_value ^ 32'h5A;
          ring.write_register(station, SLICE_CONTROL, old_value);
          ring.strict = 0;
          @(posedge ring_clk);
          ring.send_frame(station, write ? RING_WRITE : RING_READ, SLICE_CONTROL, new_value);
          repeat (offset) @(posedge ring_clk);
          ring_reset(RING_RESET_MIN);
          ring.strict = 1;
          ring.read_register(station, SLICE_CONTROL, value);
          if (value !== old_value && !(write && value === new_value))
            error($sformatf("ring reset %0d cycles into a %s: %s reads %h, expected %h%s", offset,
                            write ? "write" : "read", register_name(station, SLICE_CONTROL), value, old_value,
                            write ? $sformatf(" or %h", new_value) : ""));
          ring.write_register(0, PF_CONTROL, 32'h5);
          expect_register(0, PF_CONTROL, 32'h5, "after ring reset");
        end
        for (int station = 1; station <= SLICES; station++)
          ring.write_register(station, SLICE_CONTROL, CONTROL_RESET);
        traffic_running = 0;
      end
    join
    wait_quiet();
    check_counters("reset ring");
  endtask

  task automatic check_reset_values(string where);
    logic [4:0][31:0] values;
    for (int address = 0; address <= int'(SLICE_AGE_DRAINS); address++) begin
      ring.read_all(8'(address), values);
      for (int station = 0; station < RING_STATIONS; station++) begin
        logic [31:0] expected;
        void'(register_reset_value(station, 8'(address), expected));
        if (values[station] !== expected)
          error($sformatf("%s: %s reads %h, expected its reset value %h", where, register_name(station, 8'(address)),
                          values[station], expected));
      end
    end
  endtask

  task automatic test_reset_both();
    logic [4:0][31:0] counts_before;
    logic [4:0][31:0] counts_after;
    logic [4:0][31:0] written;

    // random start state, no reset and random pins
    checking = 0;
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    ring_noise = 1;
    ring.listening = 0;
    for (int step = 0; step < 120; step++) begin
      @(posedge clk);
      for (int port = 0; port < PORTS; port++) begin
        req_valid[port] <= rng.chance(50);
        req_data[port] <= {rng.next(), rng.next()};
        rsp_ready[port] <= rng.chance(50);
      end
      l1_req_ready <= rng.chance(50);
      l1_fill_valid <= rng.chance(50);
      l1_fill_tag <= 12'(rng.next());
      l1_fill_data <= {16{rng.next()}};
      if (step % 5 == 0) begin
        noise_ring_valid <= rng.chance(70);
        noise_ring_data <= 8'(rng.next());
      end
    end
    for (int port = 0; port < PORTS; port++)
      req_valid[port] <= 1'b0;
    l1_fill_valid <= 1'b0;
    noise_ring_valid <= 1'b0;
    ring_noise = 0;
    start_top();
    ring.flush();
    ring.listening = 1;

    for (int round = 0; round < 4; round++) begin
      // an idle slice with its own configuration and counts
      random_traffic(rng.range(100, 250), 8);
      wait_quiet();
      written = '0;
      written[0] = 32'h6;
      for (int station = 1; station <= SLICES; station++)
        written[station] = 32'(rng.range(1, 126));
      ring.write_all(8'h01, written);
      repeat (200) @(posedge clk);
      case (round)
        0: begin
          core_reset(CORE_RESET_MIN);
          check_reset_values("core reset alone");
        end
        1: begin
          ring.read_all(SLICE_REQUESTS, counts_before);
          ring.strict = 0;
          ring_reset(RING_RESET_MIN);
          ring.strict = 1;
          ring.read_all(8'h01, counts_after);
          if (counts_after !== written)
            error("configuration changed by a ring reset alone");
          ring.read_all(SLICE_REQUESTS, counts_after);
          if (counts_after !== counts_before)
            error("counters changed by a ring reset alone");
          written[0] = PF_CONTROL_RESET;
          for (int station = 1; station <= SLICES; station++)
            written[station] = CONTROL_RESET;
          ring.write_all(8'h01, written);
          clear_counters();
        end
        2: begin
          ring.strict = 0;
          fork
            core_reset(CORE_RESET_MIN);
            ring_reset(RING_RESET_MIN);
          join
          ring.strict = 1;
          check_reset_values("both resets");
        end
        default: begin
          // resets straight from the pins in test mode
          ring.strict = 0;
          @(posedge clk);
          test_mode <= 1'b1;
          fork
            core_reset(CORE_RESET_MIN + 4);
            ring_reset(RING_RESET_MIN);
            begin
              repeat (CORE_RESET_MIN) @(posedge clk);
              test_mode <= 1'b0;
            end
          join
          ring.strict = 1;
          check_reset_values("both resets in test mode");
        end
      endcase
      pf_enable = 1;
      pf_threshold = 2;
    end
    random_traffic(200, 8);
    wait_quiet();
    check_counters("reset both");
  endtask

  // With the L1 taking no bursts, each slice can pop at most four entries
  // (two credits and two bursts that left its queue for the L1 registers).
  // Six plugs below every other group take those pops, so the groups sent
  // next all wait in the window and must leave it lowest first.
  task automatic check_pop_order();
    localparam int GROUPS_PER_SLICE = 43;
    bit taken[logic [39:0]];
    logic [39:0] expected[SLICES][$];
    logic [39:0] base;
    logic [39:0] group;
    l1_req_percent = 0;
    for (int plug = 0; plug < 6; plug++)
      for (int slice = 0; slice < SLICES; slice++) begin
        group = fresh_group(slice, taken);
        group[39] = 1'b0;
        push((slice + plug) % PORTS, {group, 2'(rng.next())});
      end
    wait_sent();
    repeat (30) @(posedge clk);

    // at most 49 entries, so the intake never stalls
    for (int slice = 0; slice < SLICES; slice++) begin
      base = random_group(slice);
      base[39] = 1'b1;
      while (expected[slice].size() < GROUPS_PER_SLICE) begin
        group = near_group(base, slice);
        if (!taken.exists(group)) begin
          taken[group] = 1;
          expected[slice].push_back(group);
        end
      end
    end
    for (int index = 0; index < GROUPS_PER_SLICE; index++)
      for (int slice = 0; slice < SLICES; slice++)
        push(rng.below(PORTS), {expected[slice][index], 2'(rng.next())});
    wait_sent();
    repeat (30) @(posedge clk);

    for (int slice = 0; slice < SLICES; slice++)
      burst_order[slice].delete();
    record_bursts = 1;
    l1_req_percent = 100;
    wait_quiet();
    record_bursts = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      int next;
      bit wrong;
      expected[slice].sort();
      next = 0;
      wrong = 0;
      foreach (burst_order[slice][index])
        if (!wrong && burst_order[slice][index][39]) begin
          if (next >= GROUPS_PER_SLICE || burst_order[slice][index] != expected[slice][next]) begin
            error($sformatf("slice %0d popped group %h as its sorted entry %0d, expected %h", slice,
                            burst_order[slice][index], next, next < GROUPS_PER_SLICE ? expected[slice][next] : 40'h0));
            wrong = 1;
          end
          next++;
        end
      if (!wrong && next != GROUPS_PER_SLICE)
        error($sformatf("slice %0d popped %0d of its %0d waiting groups", slice, next, GROUPS_PER_SLICE));
    end
  endtask

  // Port p feeds slice p alone until its window stalls, so one stalled slice
  // holds up no other.
  task automatic fill_windows();
    logic [4:0][31:0] status;
    bit taken[logic [39:0]];
    l1_req_percent = 0;
    for (int index = 0; index < WINDOW_DEPTH + 8; index++)
      for (int slice = 0; slice < SLICES; slice++)
        push(slice, {fresh_group(slice, taken), 2'(rng.next())});
    repeat (300) @(posedge clk);
    ring.read_all(SLICE_STATUS, status);
    check_status("full windows", status);
    for (int slice = 0; slice < SLICES; slice++) begin
      int used;
      used = int'(status[slice + 1][7:0]);
      if (used <= WINDOW_DEPTH - STALL_FREE_MIN || used > WINDOW_DEPTH || !status[slice + 1][26])
        error($sformatf("slice %0d window holds %0d entries with stall %0d while requests wait", slice, used,
                        status[slice + 1][26]));
    end
    $display("NOTE full windows hold %0d %0d %0d %0d entries", status[1][7:0], status[2][7:0], status[3][7:0],
             status[4][7:0]);
    l1_req_percent = 100;
    wait_quiet();
  endtask

  // Every burst slot of every slice is outstanding and one more group of
  // each slice waits. The slots are then freed one at a time in random order,
  // and each time the waiting group must take the one free slot.
  task automatic fill_burst_slots();
    bit taken[logic [39:0]];
    int original[SLICES][$];
    hold_new_fills = 1;
    fill_delay_min = 2;
    fill_delay_max = 6;
    for (int index = 0; index < BURST_SLOTS; index++)
      for (int slice = 0; slice < SLICES; slice++)
        push((slice + index) % PORTS, {fresh_group(slice, taken), 2'(rng.next())});
    wait_sent();
    wait_no_burst();
    for (int slice = 0; slice < SLICES; slice++)
      push(slice, {fresh_group(slice, taken), 2'(rng.next())});
    wait_sent();
    wait_no_burst();
    for (int slice = 0; slice < SLICES; slice++)
      if (demand_bursts_outstanding(slice) != BURST_SLOTS)
        error($sformatf("slice %0d has %0d bursts outstanding with %0d groups waiting, expected %0d", slice,
                        demand_bursts_outstanding(slice), BURST_SLOTS + 1, BURST_SLOTS));

    foreach (l1_outstanding[tag])
      if (tag < 512)
        original[tag >> 7].push_back(tag);
    for (int slice = 0; slice < SLICES; slice++)
      original[slice].shuffle();
    for (int round = 0; round < BURST_SLOTS && errors == 0; round++) begin
      int waited;
      bit refilled;
      longint bursts_before[SLICES];
      for (int slice = 0; slice < SLICES; slice++)
        bursts_before[slice] = count_slice_bursts[slice];
      for (int slice = 0; slice < SLICES; slice++)
        if (round < original[slice].size())
          foreach (fill_jobs[index])
            if (int'(fill_jobs[index].tag[11:2]) == original[slice][round])
              fill_jobs[index].held = 0;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        refilled = 1;
        for (int slice = 0; slice < SLICES; slice++)
          refilled &= round >= original[slice].size() || (count_slice_bursts[slice] > bursts_before[slice]
                                                          && demand_bursts_outstanding(slice) == BURST_SLOTS);
      end while (!refilled && waited < 400);
      if (!refilled)
        for (int slice = 0; slice < SLICES; slice++)
          if (round < original[slice].size() && demand_bursts_outstanding(slice) != BURST_SLOTS)
            error($sformatf("slice %0d: slot %0d was freed but the waiting group was not sent in it", slice,
                            original[slice][round] & 127));
      for (int slice = 0; slice < SLICES; slice++)
        push(slice, {fresh_group(slice, taken), 2'(rng.next())});
      wait_sent();
    end
    hold_new_fills = 0;
    foreach (fill_jobs[index])
      fill_jobs[index].held = 0;
    wait_quiet();
  endtask

  task automatic test_backpressure();
    logic [41:0] shared_line;
    start_top();

    // random stretches on every side
    for (int phase = 0; phase < 6; phase++) begin
      set_backpressure(3);
      if (rng.chance(60))
        l1_req_hold_until = cycle + rng.range(20, 150);
      for (int port = 0; port < PORTS; port++)
        if (rng.chance(40))
          rsp_hold_until[port] = cycle + rng.range(20, 200);
      random_traffic(250, rng.chance(50) ? 4 : 30);
    end
    set_backpressure(0);
    wait_quiet();

    // four slices drain to port 0 while it takes nothing
    rsp_hold_until[0] = cycle + 400;
    fill_delay_min = 10;
    fill_delay_max = 40;
    for (int index = 0; index < 64; index++)
      push(0, {random_group(index % SLICES), 2'(rng.next())});
    random_traffic(300, 10);

    // two waiters of one line on the blocked port, while other fills reuse the staging lines
    wait_quiet();
    rsp_hold_until[0] = cycle + 300;
    shared_line = {random_group(2), 2'd1};
    push(0, shared_line);
    push(0, shared_line);
    repeat (40) @(posedge clk);
    for (int round = 0; round < 100; round++)
      push(1 + round % 3, {random_group(round % SLICES), 2'(rng.next())});
    wait_quiet();

    // the L1 holds bursts or fills back
    check_pop_order();
    fill_windows();
    fill_burst_slots();
    check_counters("backpressure");
  endtask

  // one request on one port, answered before the next
  task automatic single(int port, logic [41:0] line, int gap = 8);
    push(port, line);
    wait_quiet();
    repeat (gap) @(posedge clk);
  endtask

  task automatic wait_prefetch_settled();
    int waited;
    waited = 0;
    while (expected_prefetch_address.size() > 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (expected_prefetch_address.size() > 0)
      error($sformatf("prefetch of line %h never sent", expected_prefetch_address[0]));
    wait_quiet();
  endtask

  task automatic wait_answers();
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = scoreboard.count() != 0 || expected_prefetch_address.size() != 0;
      for (int port = 0; port < PORTS; port++)
        busy |= port_queue[port].size() != 0 || req_valid[port];
    end while (busy && waited < 2000);
    if (busy)
      error("requests or an expected prefetch still outstanding");
    repeat (16) @(posedge clk);
  endtask

  // Training runs with prefetch off, so the successor's mask holds every
  // line of the rounds before the one request that asks for the prefetch.
  task automatic train(int port, logic [39:0] from, logic [39:0] to, int rounds, bit hold);
    write_pf_control(32'h0);
    for (int round = 0; round < rounds; round++) begin
      single(port, {from, 2'(rng.next())});
      single(port, {to, 2'(round % 4)});
    end
    write_pf_control(32'h5);
    hold_prefetch_fills = hold;
    push(port, {from, 2'(rng.next())});
    wait_answers();
    hold_prefetch_fills = 0;
    if (!hold)
      wait_quiet();
  endtask

  task automatic pairs(int port, logic [39:0] from, logic [39:0] to, int rounds);
    for (int round = 0; round < rounds; round++) begin
      single(port, {from, 2'(rng.next())});
      single(port, {to, 2'(round % 4)});
    end
    wait_prefetch_settled();
  endtask

  function automatic logic [39:0] fresh_tagged_group(int slice, ref bit hash_taken[256]);
    logic [39:0] group;
    do
      group = tagged_group(slice);
    while (hash_taken[predictor_hash(group)]);
    hash_taken[predictor_hash(group)] = 1;
    return group;
  endfunction

  // Sixteen successors trained with all four lines fill every group of the
  // buffer. Every line is then hit from all four ports with prefetch off,
  // because each successor also predicts its predecessor.
  task automatic prefetch_every_line();
    localparam int PAIRS = PF_GROUPS + 4;
    logic [39:0] from[PAIRS];
    logic [39:0] to[PAIRS];
    bit hash_taken[256];
    longint start;
    longint hits_before;
    foreach (hash_taken[index])
      hash_taken[index] = predictor.written[index];
    for (int pair = 0; pair < PAIRS; pair++) begin
      from[pair] = fresh_tagged_group(pair % SLICES, hash_taken);
      to[pair] = fresh_tagged_group((pair + 1) % SLICES, hash_taken);
    end

    // training, one request every eight cycles
    write_pf_control(32'h4);
    start = cycle + 4;
    for (int pair = 0; pair < PAIRS; pair++)
      for (int round = 0; round < 4; round++) begin
        push(0, {from[pair], 2'(rng.next())}, start);
        push(0, {to[pair], 2'(round)}, start + 8);
        start += 16;
      end
    wait_quiet();

    write_pf_control(32'h5);
    for (int pair = 0; pair < PF_GROUPS; pair++) begin
      push(1, {from[pair], 2'(rng.next())});
      wait_prefetch_settled();
    end
    for (int pair = 0; pair < PF_GROUPS; pair++)
      for (int line = 0; line < 4; line++)
        if (prefetch.line_state({to[pair], 2'(line)}) != LINE_VALID)
          error($sformatf("line %0d of successor %0d is not prefetched", line, pair));

    write_pf_control(32'h4);
    hits_before = count_expected_hits;
    hit_latency_bound = HIT_LATENCY_MAX;
    start = cycle + 6;
    for (int pair = 0; pair < PF_GROUPS; pair++)
      for (int line = 0; line < 4; line++) begin
        for (int port = 0; port < PORTS; port++)
          push(port, {to[pair], 2'(line)}, start);
        start += 8;
      end
    wait_quiet();
    hit_latency_bound = 0;
    if (count_expected_hits - hits_before != PF_GROUPS * 4 * PORTS)
      error($sformatf("%0d of %0d requests for prefetched lines were hits", count_expected_hits - hits_before,
                      PF_GROUPS * 4 * PORTS));
    check_counters("every prefetched line");

    // A read queued on port 2 pins its group against the next prefetch. Three
    // hits a round move port 2's queue pointer, so over four rounds the
    // queued read sits once in each queue entry.
    for (int round = 0; round < 4; round++) begin
      int target;
      int filler;
      int waited;
      logic [39:0] successor;
      successor = to[PF_GROUPS + round];
      target = (last_prefetch_entry + 1) % PF_GROUPS;
      filler = (target + PF_GROUPS / 2) % PF_GROUPS;
      for (int line = 0; line < 4; line++)
        if (prefetch.state[target][line] != LINE_VALID || prefetch.state[filler][line] != LINE_VALID)
          error($sformatf("round %0d: prefetch groups %0d and %0d are not both valid", round, target, filler));
      rsp_hold_until[2] = cycle + 100000;
      push(2, {prefetch.group[filler], 2'(rng.next())}, cycle + 2);
      push(2, {prefetch.group[filler], 2'(rng.next())}, cycle + 10);
      push(2, {prefetch.group[target], 2'(rng.next())}, cycle + 18);
      repeat (50) @(posedge clk);
      write_pf_control(32'h5);
      push(0, {from[PF_GROUPS + round], 2'(rng.next())});
      waited = 0;
      while ((expected_prefetch_address.size() != 0 || prefetch.entry_of(successor) < 0
              || prefetch.busy(prefetch.entry_of(successor))) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (prefetch.entry_of(successor) < 0)
        error($sformatf("round %0d: the successor was never prefetched", round));
      else if (prefetch.entry_of(successor) == target)
        error($sformatf("round %0d: prefetch took group %0d while port 2 had a read of it queued", round, target));
      write_pf_control(32'h4);
      repeat (8) @(posedge clk);
      rsp_hold_until[2] = cycle;
      wait_quiet();
    end
    write_pf_control(32'h5);
  endtask

  task automatic test_prefetch();
    logic [39:0] group_a;
    logic [39:0] group_b;
    logic [39:0] group_c;
    logic [39:0] group_d;
    longint accepted;
    start_top();
    predict_prefetch = 1;
    hits_exact = 1;
    prefetch_ever_on = 1;
    fill_delay_min = 4;
    fill_delay_max = 12;
    do begin
      group_a = tagged_group(0);
      group_b = tagged_group(1);
      group_c = tagged_group(2);
      group_d = tagged_group(3);
    end while (predictor_hash(group_a) == predictor_hash(group_b) || predictor_hash(group_c) == predictor_hash(group_d)
               || predictor_hash(group_a) == predictor_hash(group_c) || predictor_hash(group_b) == predictor_hash(group_d)
               || predictor_hash(group_a) == predictor_hash(group_d) || predictor_hash(group_b) == predictor_hash(group_c));

    // training of A then B on port 0
    train(0, group_a, group_b, 4, 0);
    for (int line = 0; line < 4; line++)
      if (prefetch.line_state({group_b, 2'(line)}) != LINE_VALID)
        error($sformatf("line %0d of the trained successor is not prefetched", line));

    // hits on one port, then four ports on one line, then four lines
    hit_latency_bound = HIT_LATENCY_MAX;
    single(1, {group_b, 2'd2});
    accepted = count_expected_hits;
    for (int port = 0; port < PORTS; port++)
      push(port, {group_b, 2'd0}, cycle + 6);
    wait_quiet();
    if (count_expected_hits - accepted != PORTS)
      error("four requests for one prefetched line were not all hits");
    hit_latency_bound = HIT_LATENCY_MAX + PORTS - 1;
    for (int port = 0; port < PORTS; port++)
      push(port, {group_b, 2'(port)}, cycle + 6);
    wait_quiet();
    hit_latency_bound = 0;
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);

    // a line whose prefetch is still in flight is a miss
    train(2, group_c, group_d, 4, 1);
    if (prefetch.line_state({group_d, 2'd1}) != LINE_IN_FLIGHT) begin
      error("the successor under test is not in flight");
    end else begin
      longint bursts_before;
      bursts_before = count_slice_bursts[3];
      push(3, {group_d, 2'd1});
      repeat (60) @(posedge clk);
      if (count_slice_bursts[3] == bursts_before)
        error("request for a line in flight sent no demand burst");
      foreach (fill_jobs[index])
        fill_jobs[index].held = 0;
      wait_quiet();
      repeat (8) @(posedge clk);
      hit_latency_bound = HIT_LATENCY_MAX;
      single(3, {group_d, 2'd1});
      hit_latency_bound = 0;
    end
    foreach (fill_jobs[index])
      fill_jobs[index].held = 0;
    wait_prefetch_settled();

    // threshold and enable
    write_pf_control(32'h7);
    pairs(1, tagged_group(0), tagged_group(2), 4);
    write_pf_control(32'h3);
    pairs(2, tagged_group(1), tagged_group(3), 3);
    write_pf_control(32'h4);
    pairs(3, tagged_group(2), tagged_group(0), 4);
    write_pf_control(32'h5);
    wait_quiet();
    prefetch_every_line();
    wait_quiet();
    check_counters("prefetch");
  endtask

  // predictor words
  function automatic logic [39:0] group_at_hash(logic [39:0] group, logic [7:0] index);
    group[39:32] = index ^ group[7:0] ^ group[15:8] ^ group[23:16] ^ group[31:24];
    return group;
  endfunction

  function automatic logic [63:0] predictor_word(logic [15:0] tag, logic [39:0] successor, logic [3:0] mask,
                                                 logic [1:0] confidence);
    return {2'b00, confidence, mask, successor, tag};
  endfunction

  function automatic void shuffle_groups(ref logic [39:0] groups[$]);
    for (int index = groups.size() - 1; index > 0; index--) begin
      int other;
      logic [39:0] group;
      other = rng.below(index + 1);
      group = groups[index];
      groups[index] = groups[other];
      groups[other] = group;
    end
  endfunction

  // one request every eight cycles, the ports in turn, so the predictor drops nothing
  task automatic send_spaced(logic [39:0] groups[$]);
    longint start;
    start = cycle + 4;
    foreach (groups[index]) begin
      push(index % PORTS, {groups[index], 2'(rng.next())}, start);
      start += 8;
    end
    wait_quiet();
    wait_prefetch_settled();
  endtask

  // Every hash index gets one group. The first few words hold the tag of
  // their group and a successor that no port ever sends, at confidence 3
  // with every line, and the others hold random bits, half of them under the
  // tag of their group. Some tags are all zeros or all ones, which is what a
  // memory that starts at either value holds.
  task automatic test_predictor_cold();
    localparam int COLD_GROUPS = 8;
    logic [7:0] order[256];
    logic [39:0] cold[COLD_GROUPS];
    logic [39:0] never_sent[COLD_GROUPS];
    logic [39:0] groups[$];
    logic [63:0] words[256];
    logic [39:0] trained;
    logic [39:0] trained_before_reset;
    bit taken[logic [39:0]];
    int preloaded_hits;

    foreach (order[index])
      order[index] = 8'(index);
    for (int index = 255; index > 0; index--) begin
      int other;
      logic [7:0] swap;
      other = rng.below(index + 1);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    for (int index = 0; index < 256; index++) begin
      logic [39:0] group;
      group = random_group(rng.below(SLICES));
      if (index >= COLD_GROUPS && index < COLD_GROUPS + 4)
        group[23:8] = 16'h0000;
      else if (index >= COLD_GROUPS + 4 && index < COLD_GROUPS + 8)
        group[23:8] = 16'hFFFF;
      group = group_at_hash(group, order[index]);
      taken[group] = 1;
      groups.push_back(group);
    end
    for (int index = 0; index < 256; index++) begin
      if (index < COLD_GROUPS) begin
        cold[index] = groups[index];
        never_sent[index] = fresh_group(rng.below(SLICES), taken);
        words[order[index]] = predictor_word(predictor_tag(cold[index]), never_sent[index], 4'hF, 2'd3);
      end else begin
        words[order[index]] = {rng.next(), rng.next()};
        if (rng.chance(50))
          words[order[index]][15:0] = predictor_tag(groups[index]);
      end
    end
    shuffle_groups(groups);

    // The memory model is written while the core reset holds the predictor
    // idle. Netlists have no such path, so only simulator runs that define
    // PREDICTOR_PRELOAD write it, and the others start from the memory's own
    // power-up contents.
    fork
      start_top();
      begin
        repeat (2) @(negedge clk);
        repeat (4) @(posedge clk);
`ifdef PREDICTOR_PRELOAD
        foreach (words[index])
          dut.u_predictor.u_table.u_macro.mem[index] = words[index];
        $display("NOTE predictor memory preloaded, %0d words with a successor that no port sends", COLD_GROUPS);
`else
        $display("NOTE predictor memory not preloaded");
`endif
      end
    join
    predict_prefetch = 1;
    hits_exact = 1;
    prefetch_ever_on = 1;
    fill_delay_min = 4;
    fill_delay_max = 12;

    // prefetch on at threshold 0, so any word whose tag matches would hit
    write_pf_control(32'h1);
    send_spaced(groups);
    preloaded_hits = 0;
    foreach (never_sent[index]) begin
      if (sent_since_reset.exists(never_sent[index]))
        error($sformatf("bench sent the preloaded successor %h", never_sent[index]));
      if (prefetched_since_reset.exists(never_sent[index]))
        preloaded_hits++;
    end
    $display("NOTE %0d prefetch bursts before any training, %0d of them for preloaded successors", count_prefetch_bursts,
             preloaded_hits);
    if (count_prefetch_bursts != 0)
      error($sformatf("%0d prefetch bursts from predictor words that no training wrote since the core reset",
                      count_prefetch_bursts));

    // training after the reset predicts
    trained = fresh_group(rng.below(SLICES), taken);
    pairs(0, cold[0], trained, 2);
    if (prefetch.entry_of(trained) < 0)
      error($sformatf("successor %h trained after the core reset was never prefetched", trained));

    // training before a core reset in mid-run
    trained_before_reset = fresh_group(rng.below(SLICES), taken);
    pairs(1, cold[1], trained_before_reset, 4);
    if (prefetch.entry_of(trained_before_reset) < 0)
      error($sformatf("successor %h was never prefetched before the core reset", trained_before_reset));
    core_reset(CORE_RESET_MIN);
    repeat (READY_AFTER_RESET_MAX + 4) @(posedge clk);
    write_pf_control(32'h1);
    single(1, {cold[1], 2'(rng.next())});
    wait_prefetch_settled();
    $display("NOTE %0d prefetch bursts after the core reset and a request for group %h", count_prefetch_bursts, cold[1]);
    if (count_prefetch_bursts != 0)
      error($sformatf("%0d prefetch bursts after the core reset from a word trained before it", count_prefetch_bursts));
    send_spaced(groups);
    $display("NOTE %0d prefetch bursts after the core reset in all", count_prefetch_bursts);
    check_counters("predictor cold");
  endtask

  task automatic test_latency();
    start_top();
    write_pf_control(32'h0);
    prefetch_ever_on = 0;
    clear_counters();
    measure_miss_latency = 1;
    fill_delay_min = 2;
    fill_delay_max = 6;
    for (int round = 0; round < 2; round++)
      for (int port = 0; port < PORTS; port++)
        for (int slice = 0; slice < SLICES; slice++)
          single(port, {random_group(slice), 2'(rng.next())}, 4);
    measure_miss_latency = 0;
    $display("FIGURE miss_latency_cycles %0d", miss_latency_max);
    random_traffic(200, 4);
    wait_quiet();
    check_counters("latency");
  endtask

  task automatic invalidate_and_wait(bit expect_busy, output int polls);
    logic [31:0] value;
    ring.write_register(0, PF_INVALIDATE, 32'h1);
    prefetch.invalidate();
    polls = 0;
    do begin
      ring.read_register(0, PF_INVALIDATE, value);
      polls++;
      if (expect_busy && polls == 1 && value !== 32'h1)
        error($sformatf("PF_INVALIDATE reads %h while a discarded fill is still held", value));
      if (expect_busy && polls == 2) begin
        foreach (fill_jobs[index])
          fill_jobs[index].held = 0;
      end
    end while (value !== 32'h0 && polls < 20);
    if (value !== 32'h0)
      error("PF_INVALIDATE never completes");
  endtask

  task automatic test_invalidate();
    logic [39:0] group_a;
    logic [39:0] group_b;
    logic [39:0] group_c;
    logic [39:0] group_d;
    int polls;
    start_top();
    predict_prefetch = 1;
    hits_exact = 1;
    prefetch_ever_on = 1;
    do begin
      group_a = tagged_group(1);
      group_b = tagged_group(2);
      group_c = tagged_group(3);
      group_d = tagged_group(0);
    end while (predictor_hash(group_a) == predictor_hash(group_b) || predictor_hash(group_c) == predictor_hash(group_d)
               || predictor_hash(group_a) == predictor_hash(group_c) || predictor_hash(group_b) == predictor_hash(group_d)
               || predictor_hash(group_a) == predictor_hash(group_d) || predictor_hash(group_b) == predictor_hash(group_c));

    // valid lines, new node data, invalidate, then the new data
    train(0, group_a, group_b, 4, 0);
    hit_latency_bound = HIT_LATENCY_MAX;
    single(1, {group_b, 2'd3});
    hit_latency_bound = 0;
    for (int line = 0; line < 4; line++)
      memory.change({group_b, 2'(line)});
    invalidate_and_wait(0, polls);
    for (int line = 0; line < 4; line++) begin
      if (prefetch.line_state({group_b, 2'(line)}) == LINE_VALID)
        error("bench still holds an invalidated line");
      single(2, {group_b, 2'(line)});
    end
    wait_prefetch_settled();

    // invalidate with a prefetch in flight
    train(3, group_c, group_d, 4, 1);
    if (prefetch.discards_pending() != 0 || prefetch.entry_of(group_d) < 0)
      error("the successor under test is not in flight");
    for (int line = 0; line < 4; line++)
      memory.change({group_d, 2'(line)});
    invalidate_and_wait(1, polls);
    $display("NOTE invalidation done after %0d polls", polls);
    wait_quiet();
    for (int line = 0; line < 4; line++)
      single(1, {group_d, 2'(line)});
    wait_prefetch_settled();
    if (count_prefetch_dropped == 0)
      error("no prefetch fill was discarded");
    check_counters("invalidate");
  endtask

  task automatic test_coupled();
    longint stall_cycles;
    start_top();
    fill_delay_min = 20;
    fill_delay_max = 80;
    fill_window = 16;
    for (int slice = 0; slice < SLICES; slice++)
      repeat (16)
        coupled_groups.push_back(random_group(slice));
    coupled = 1;
    for (int port = 0; port < PORTS; port++)
      for (int ray = 0; ray < 560; ray++)
        push(port, {coupled_groups[rng.below(coupled_groups.size())], 2'(rng.next())});
    repeat (3000) @(posedge clk);
    coupled = 0;
    wait_quiet(60000);
    $display("NOTE %0d responses", count_responses);
    read_stall_cycles(stall_cycles);
    $display("FIGURE coupled_stall_cycles %0d", stall_cycles);
    if (stall_cycles == 0)
      error("the coupled cores never met the intake stall");
    check_counters("coupled");
  endtask

  task automatic test_random();
    start_top();
    for (int phase = 0; phase < 8; phase++) begin
      set_backpressure(rng.below(4));
      if (rng.chance(25))
        write_pf_control(32'(rng.below(8)));
      if (rng.chance(20))
        l1_req_hold_until = cycle + rng.range(10, 100);
      if (rng.chance(20))
        rsp_hold_until[rng.below(PORTS)] = cycle + rng.range(10, 150);
      random_traffic(rng.range(200, 500), rng.chance(50) ? rng.range(1, 6) : rng.range(20, 200), rng.range(1, 4));
    end
    set_backpressure(0);
    wait_quiet();
    check_counters("random");
  endtask

  // stimulus settings as a test finds them when it runs alone
  function automatic void default_settings();
    generate_mode = GENERATE_NONE;
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_pool[slice].delete();
      burst_order[slice].delete();
    end
    foreach (slice_list[list])
      slice_list[list].delete();
    coupled = 0;
    coupled_groups.delete();
    for (int port = 0; port < PORTS; port++) begin
      next_slot[port] = 0;
      rsp_percent[port] = 0;
      rsp_hold_until[port] = 0;
    end
    l1_req_percent = 100;
    l1_req_hold_until = 0;
    fill_delay_min = 4;
    fill_delay_max = 20;
    fill_window = 1;
    fill_percent = 100;
    hold_new_fills = 0;
    hold_prefetch_fills = 0;
    stale_release = 0;
    stale_limit = 0;
    predict_prefetch = 0;
    hits_exact = 0;
    prefetch_ever_on = 1;
    record_bursts = 0;
    measure_miss_latency = 0;
    miss_latency_max = 0;
    miss_measured.delete();
    hit_latency_bound = 0;
    hit_latency_max = 0;
  endfunction

  // run
  initial begin
    string names[$];
    int start;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    revision_b = slice_revision_b();
    foreach (slot_used[port, slot])
      slot_used[port][slot] = 0;
    memory = new();
    scoreboard = new();
    predictor = new();
    prefetch = new();

    // a comma-separated list runs its tests one after another
    start = 0;
    for (int index = 0; index <= test.len(); index++)
      if (index == test.len() || test[index] == ",") begin
        names.push_back(test.substr(start, index - 1));
        start = index + 1;
      end

    foreach (names[index]) begin
      default_settings();
      rng = new(seed * 104729 + names[index].len());
      $display("NOTE top bench test=%s seed=%0d revision %s", names[index], seed, revision_b ? "B" : "A");
      case (names[index])
        "workload": test_workload();
        "idle": test_idle();
        "ring_idle": test_ring_idle();
        "reset_core": test_reset_core();
        "reset_ring": test_reset_ring();
        "reset_both": test_reset_both();
        "backpressure": test_backpressure();
        "prefetch": test_prefetch();
        "predictor_cold": test_predictor_cold();
        "latency": test_latency();
        "invalidate": test_invalidate();
        "coupled": test_coupled();
        "random": test_random();
        default: error($sformatf("unknown test %s", names[index]));
      endcase
    end

    errors += ring.errors;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #600us;
    $display("ERROR watchdog at %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
