`timescale 1ns/1ps

module nst_slice_tb;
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
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // slice pins
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [1:0]  slice_id = 2'd0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        req_valid = 1'b0;
  logic [39:0] req_group = '0;
  logic [1:0]  req_line = '0;
  logic [5:0]  req_offset = '0;
  logic [1:0]  req_port = '0;
  logic [9:0]  req_slot = '0;
  logic [5:0]  req_depth = '0;
  logic        req_stall;
  logic        burst_valid;
  logic [39:0] burst_group;
  logic [1:0]  burst_line;
  logic [1:0]  burst_len;
  logic [6:0]  burst_slot;
  logic        burst_credit = 1'b0;
  logic        fill_valid = 1'b0;
  logic [6:0]  fill_slot = '0;
  logic [1:0]  fill_line = '0;
  logic [3:0]  fill_stage = '0;
  logic        drain_valid;
  logic [1:0]  drain_port;
  logic [9:0]  drain_slot;
  logic [5:0]  drain_depth;
  logic [5:0]  drain_offset;
  logic [3:0]  drain_stage;
  logic        drain_last;
  logic        drain_nodata;
  logic        drain_credit = 1'b0;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  // inputs change on the falling edge, away from the gated clocks of the slice
  logic pin_rst_n = 0;
  logic pin_scan_en = 0;
  logic pin_test_mode = 0;
  logic [15:0] pin_scan_in = 0;
  logic pin_req_valid = 0;
  logic [39:0] pin_req_group = 0;
  logic [1:0] pin_req_line = 0;
  logic [5:0] pin_req_offset = 0;
  logic [1:0] pin_req_port = 0;
  logic [9:0] pin_req_slot = 0;
  logic [5:0] pin_req_depth = 0;
  logic pin_burst_credit = 0;
  logic pin_fill_valid = 0;
  logic [6:0] pin_fill_slot = 0;
  logic [1:0] pin_fill_line = 0;
  logic [3:0] pin_fill_stage = 0;
  logic pin_drain_credit = 0;
  logic pin_ring_rst_n = 0;
  logic pin_ring_in_valid = 0;
  logic [7:0] pin_ring_in_data = 0;

  always @(negedge clk) begin
    pin_rst_n <= rst_n;
    pin_scan_en <= scan_en;
    pin_test_mode <= test_mode;
    pin_scan_in <= scan_in;
    pin_req_valid <= req_valid;
    pin_req_group <= req_group;
    pin_req_line <= req_line;
    pin_req_offset <= req_offset;
    pin_req_port <= req_port;
    pin_req_slot <= req_slot;
    pin_req_depth <= req_depth;
    pin_burst_credit <= burst_credit;
    pin_fill_valid <= fill_valid;
    pin_fill_slot <= fill_slot;
    pin_fill_line <= fill_line;
    pin_fill_stage <= fill_stage;
    pin_drain_credit <= drain_credit;
  end

  always @(negedge ring_clk) begin
    pin_ring_rst_n <= ring_rst_n;
    pin_ring_in_valid <= ring_in_valid;
    pin_ring_in_data <= ring_in_data;
  end

  nst_slice dut (
    .clk           (clk),
    .rst_n         (pin_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (pin_ring_rst_n),
    .slice_id      (slice_id),
    .scan_en       (pin_scan_en),
    .test_mode     (pin_test_mode),
    .scan_in       (pin_scan_in),
    .scan_out      (scan_out),
    .req_valid     (pin_req_valid),
    .req_group     (pin_req_group),
    .req_line      (pin_req_line),
    .req_offset    (pin_req_offset),
    .req_port      (pin_req_port),
    .req_slot      (pin_req_slot),
    .req_depth     (pin_req_depth),
    .req_stall     (req_stall),
    .burst_valid   (burst_valid),
    .burst_group   (burst_group),
    .burst_line    (burst_line),
    .burst_len     (burst_len),
    .burst_slot    (burst_slot),
    .burst_credit  (pin_burst_credit),
    .fill_valid    (pin_fill_valid),
    .fill_slot     (pin_fill_slot),
    .fill_line     (pin_fill_line),
    .fill_stage    (pin_fill_stage),
    .drain_valid   (drain_valid),
    .drain_port    (drain_port),
    .drain_slot    (drain_slot),
    .drain_depth   (drain_depth),
    .drain_offset  (drain_offset),
    .drain_stage   (drain_stage),
    .drain_last    (drain_last),
    .drain_nodata  (drain_nodata),
    .drain_credit  (pin_drain_credit),
    .ring_in_valid (pin_ring_in_valid),
    .ring_in_data  (pin_ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  nst_tb_ring_host #(.FIRST_STATION(1), .LAST_STATION(1), .LATENCY(1)) ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (pin_ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  string test;
  int seed = 0;
  int errors = 0;
  longint cycle = 0;
  random_source rng;
  int station = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  // requests waiting at the crossbar
  typedef struct {
    logic [39:0] group;
    logic [1:0] line;
    logic [5:0] offset;
    logic [1:0] port;
    logic [9:0] slot;
    logic [5:0] depth;
  } request_t;

  request_t request_queue[$];
  bit stall_seen = 0;
  bit key_used[PORTS * RAY_SLOTS] = '{default: 0};
  int next_slot[PORTS] = '{default: 0};
  int port_turn = 0;

  // reference state
  waiter_t waiters[int];
  burst_t bursts[int];
  int burst_total = 0;
  int slot_burst[int];
  int latency = -1;
  int burst_credits = 0;
  longint credit_due[$];
  int credit_allow = -1;
  int credit_delay_min = 1;
  int credit_delay_max = 3;

  typedef struct {
    int slot;
    logic [1:0] line;
    longint ready;
  } fill_job_t;

  fill_job_t fill_jobs[$];
  fill_job_t fill_front[$];
  bit fill_enable = 1;
  int fill_delay_min = 4;
  int fill_delay_max = 20;
  int fill_window = 1;
  int fill_percent = 100;

  typedef struct {
    bit busy;
    bit closed;
    int burst;
    logic [1:0] line;
    bit dropped;
    int records;
    longint last_arrival;
    longint filled;
    longint first_record;
    longint last_record;
  } stage_t;

  stage_t stages[STAGING_LINES];

  typedef struct {
    logic [3:0] stage;
    bit last;
    bit nodata;
  } queued_record_t;

  queued_record_t record_queue[$];
  int drain_credits = 0;
  int drain_percent = 100;
  longint drain_hold_until = 0;
  int record_latency = -1;
  bit revision_b = 0;

  // counts since the last counter clear
  longint count_requests = 0;
  longint count_bursts = 0;
  longint count_fills = 0;
  longint count_dropped = 0;
  longint count_records = 0;
  longint count_stall = 0;
  bit stall_count_exact = 0;
  longint pops_since_reset = 0;
  int age_epoch = 127;
  int reset_edges = 0;
  longint last_arrival_cycle = 0;
  longint first_arrival_cycle = 0;

  // window content and age flags, kept while a directed age check runs
  bit age_model_on = 0;
  logic [39:0] age_groups[$];
  bit age_flags[$];
  bit age_draining = 0;
  int age_drains = 0;

  // ray slots, one key per port and slot
  function automatic int take_key();
    for (int turn = 0; turn < PORTS; turn++) begin
      int port;
      port = port_turn;
      port_turn = (port_turn + 1) % PORTS;
      for (int step = 0; step < RAY_SLOTS; step++) begin
        int slot;
        slot = (next_slot[port] + step) % RAY_SLOTS;
        if (!key_used[port * RAY_SLOTS + slot]) begin
          next_slot[port] = (slot + 1) % RAY_SLOTS;
          key_used[port * RAY_SLOTS + slot] = 1;
          return port * RAY_SLOTS + slot;
        end
      end
    end
    error("no free ray slot");
    return 0;
  endfunction

  function automatic logic [39:0] make_group(logic [37:0] high);
    return {high, slice_id};
  endfunction

  function automatic logic [39:0] random_group();
    return make_group({6'(rng.next()), rng.next()});
  endfunction

  function automatic void push_request(logic [39:0] group, logic [1:0] line);
    request_t request;
    int key;
    key = take_key();
    request.group = group;
    request.line = line;
    request.offset = 6'(rng.next());
    request.port = 2'(key / RAY_SLOTS);
    request.slot = 10'(key % RAY_SLOTS);
    request.depth = 6'(rng.next());
    request_queue.push_back(request);
  endfunction

  function automatic int waiting_on(int burst, logic [1:0] line);
    int total;
    total = 0;
    foreach (waiters[key])
      if (waiters[key].burst == burst && waiters[key].line == line)
        total++;
    return total;
  endfunction

  function automatic void reset_model();
    foreach (waiters[key])
      key_used[key] = 0;
    waiters.delete();
    slot_burst.delete();
    fill_jobs.delete();
    fill_front.delete();
    record_queue.delete();
    credit_due.delete();
    foreach (stages[stage])
      stages[stage].busy = 0;
    burst_credits = SLICE_BURST_CREDITS;
    drain_credits = SLICE_DRAIN_CREDITS;
    pops_since_reset = 0;
    count_requests = 0;
    count_bursts = 0;
    count_fills = 0;
    count_dropped = 0;
    count_records = 0;
    count_stall = 0;
    stall_count_exact = 0;
  endfunction

  // the lowest entry pops, then the epoch and drain rules apply to the entries left
  function automatic void age_model_pop();
    bit any_flagged;
    if (age_groups.size() == 0 || age_groups[0] !== burst_group) begin
      error($sformatf("burst for group %h, the lowest entry is %h", burst_group,
                      age_groups.size() > 0 ? age_groups[0] : 40'h0));
      return;
    end
    void'(age_groups.pop_front());
    void'(age_flags.pop_front());
    any_flagged = 0;
    foreach (age_flags[index])
      any_flagged |= age_flags[index];
    if (!age_draining && pops_since_reset % (age_epoch + 1) != 0)
      return;
    if (any_flagged) begin
      if (!age_draining)
        age_drains++;
      age_draining = 1;
    end else begin
      age_draining = 0;
      foreach (age_flags[index])
        age_flags[index] = 1;
    end
  endfunction

  function automatic void age_model_insert(logic [39:0] group);
    int place;
    place = 0;
    while (place < age_groups.size() && age_groups[place] < group)
      place++;
    if (place < age_groups.size() && age_groups[place] == group)
      return;
    age_groups.insert(place, group);
    age_flags.insert(place, 1'b0);
  endfunction

  // monitors
  function automatic void monitor_request();
    waiter_t waiter;
    int key;
    if (!req_valid)
      return;
    key = int'(req_port) * RAY_SLOTS + int'(req_slot);
    waiter.group = req_group;
    waiter.line = req_line;
    waiter.offset = req_offset;
    waiter.port = req_port;
    waiter.slot = req_slot;
    waiter.depth = req_depth;
    waiter.arrived = cycle;
    waiter.burst = -1;
    waiters[key] = waiter;
    count_requests++;
    if (count_requests == 1)
      first_arrival_cycle = cycle;
    last_arrival_cycle = cycle;
  endfunction

  function automatic void monitor_burst();
    int burst;
    logic [3:0] mask;
    int members;
    int low;
    int high;
    bit order_reported;
    burst_t record;
    if (!burst_valid)
      return;
    burst = burst_total++;
    mask = '0;
    members = 0;
    order_reported = 0;
    if (burst_credits <= 0)
      error($sformatf("burst for group %h sent without a credit", burst_group));
    else
      burst_credits--;
    if (slot_burst.exists(int'(burst_slot)))
      error($sformatf("burst slot %0d reused while its burst is outstanding", burst_slot));
    if (int'(burst_line) + int'(burst_len) > 3)
      error($sformatf("burst line %0d len %0d crosses its group", burst_line, burst_len));
    if (latency < 0) begin
      if (waiters.num() != 1)
        error($sformatf("first burst with %0d requests waiting", waiters.num()));
      foreach (waiters[key])
        latency = int'(cycle - waiters[key].arrived);
      $display("FIGURE slice_burst_latency %0d", latency);
    end
    foreach (waiters[key]) begin
      if (waiters[key].burst >= 0 || waiters[key].arrived > cycle - latency)
        continue;
      if (waiters[key].group == burst_group) begin
        waiters[key].burst = burst;
        mask[waiters[key].line] = 1'b1;
        members++;
      end else if (waiters[key].group < burst_group && !order_reported) begin
        error($sformatf("burst for group %h while lower group %h waits since cycle %0d",
                        burst_group, waiters[key].group, waiters[key].arrived));
        order_reported = 1;
      end
    end
    if (members == 0) begin
      error($sformatf("burst for group %h that no waiting request names", burst_group));
    end else begin
      low = 3;
      high = 0;
      for (int line = 0; line < 4; line++)
        if (mask[line]) begin
          low = line < low ? line : low;
          high = line > high ? line : high;
        end
      if (low != int'(burst_line) || high != int'(burst_line) + int'(burst_len))
        error($sformatf("burst for group %h covers lines %0d to %0d, its requests name lines %0d to %0d",
                        burst_group, burst_line, int'(burst_line) + int'(burst_len), low, high));
    end
    record.group = burst_group;
    record.line = burst_line;
    record.len = burst_len;
    record.slot = int'(burst_slot);
    record.issued = cycle;
    record.filled = '0;
    bursts[burst] = record;
    slot_burst[int'(burst_slot)] = burst;
    count_bursts++;
    pops_since_reset++;
    if (age_model_on)
      age_model_pop();
    credit_due.push_back(cycle + rng.range(credit_delay_min, credit_delay_max));
    for (int line = int'(burst_line); line <= int'(burst_line) + int'(burst_len); line++) begin
      fill_job_t job;
      job.slot = int'(burst_slot);
      job.line = 2'(line);
      job.ready = cycle + rng.range(fill_delay_min, fill_delay_max);
      fill_jobs.push_back(job);
    end
  endfunction

  function automatic void monitor_drain();
    stage_t stage;
    queued_record_t queued;
    int key;
    waiter_t waiter;
    if (!drain_valid)
      return;
    if (drain_credits <= 0)
      error("drain record sent without a credit");
    else
      drain_credits--;
    queued.stage = drain_stage;
    queued.last = drain_last;
    queued.nodata = drain_nodata;
    record_queue.push_back(queued);
    stage = stages[drain_stage];
    if (!stage.busy || stage.closed) begin
      error($sformatf("record for staging line %0d, which holds no fill", drain_stage));
      return;
    end
    if (drain_nodata) begin
      if (stage.records != 0)
        error($sformatf("record without data after %0d records of staging line %0d", stage.records, drain_stage));
      if (!stage.dropped && waiting_on(stage.burst, stage.line) > 0)
        error($sformatf("record without data for line %0d of group %h, which has %0d waiters",
                        stage.line, bursts[stage.burst].group, waiting_on(stage.burst, stage.line)));
      stages[drain_stage].closed = 1;
      return;
    end
    if (stage.dropped)
      error($sformatf("record with data for a fill that names no outstanding line (staging line %0d)", drain_stage));
    key = int'(drain_port) * RAY_SLOTS + int'(drain_slot);
    if (!waiters.exists(key)) begin
      error($sformatf("record for port %0d slot %0d, which is not waiting", drain_port, drain_slot));
      if (drain_last)
        stages[drain_stage].closed = 1;
      return;
    end
    waiter = waiters[key];
    if (waiter.burst != stage.burst || waiter.line != stage.line)
      error($sformatf("port %0d slot %0d (group %h line %0d, burst %0d) answered by the fill of burst %0d line %0d",
                      drain_port, drain_slot, waiter.group, waiter.line, waiter.burst, stage.burst, stage.line));
    if (drain_depth !== waiter.depth || drain_offset !== waiter.offset)
      error($sformatf("port %0d slot %0d record depth %0d offset %0d, expected %0d and %0d",
                      drain_port, drain_slot, drain_depth, drain_offset, waiter.depth, waiter.offset));
    if (waiter.arrived >= stage.last_arrival)
      error($sformatf("records of staging line %0d not newest first", drain_stage));
    stages[drain_stage].last_arrival = waiter.arrived;
    if (stage.records == 0)
      stages[drain_stage].first_record = cycle;
    stages[drain_stage].last_record = cycle;
    if (record_latency < 0)
      record_latency = int'(cycle - stage.filled);
    stages[drain_stage].records++;
    waiters.delete(key);
    key_used[key] = 0;
    count_records++;
    if (drain_last) begin
      if (waiting_on(stage.burst, stage.line) > 0)
        error($sformatf("last record of line %0d of group %h leaves %0d waiters", stage.line,
                        bursts[stage.burst].group, waiting_on(stage.burst, stage.line)));
      stages[drain_stage].closed = 1;
    end
  endfunction

  // drivers
  function automatic void drive_request();
    request_t request;
    stall_seen <= req_stall;
    if (!stall_seen && request_queue.size() > 0) begin
      request = request_queue.pop_front();
      req_valid <= 1'b1;
      req_group <= request.group;
      req_line <= request.line;
      req_offset <= request.offset;
      req_port <= request.port;
      req_slot <= request.slot;
      req_depth <= request.depth;
    end else begin
      req_valid <= 1'b0;
    end
  endfunction

  function automatic void drive_credit();
    burst_credit <= 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= cycle && credit_allow != 0) begin
      void'(credit_due.pop_front());
      burst_credit <= 1'b1;
      burst_credits++;
      if (credit_allow > 0)
        credit_allow--;
    end
  endfunction

  function automatic void send_fill(int slot, logic [1:0] line, int stage);
    int burst;
    bit dropped;
    burst = slot_burst.exists(slot) ? slot_burst[slot] : -1;
    dropped = burst < 0;
    if (!dropped)
      dropped = line < bursts[burst].line || int'(line) > int'(bursts[burst].line) + int'(bursts[burst].len)
                || bursts[burst].filled[line];
    stages[stage].busy = 1;
    stages[stage].closed = 0;
    stages[stage].burst = burst;
    stages[stage].line = line;
    stages[stage].dropped = dropped;
    stages[stage].records = 0;
    stages[stage].last_arrival = 64'h7FFF_FFFF_FFFF_FFFF;
    stages[stage].filled = cycle;
    fill_valid <= 1'b1;
    fill_slot <= 7'(slot);
    fill_line <= line;
    fill_stage <= 4'(stage);
    count_fills++;
    if (dropped) begin
      count_dropped++;
    end else begin
      bit complete;
      bursts[burst].filled[line] = 1'b1;
      complete = 1;
      for (int index = int'(bursts[burst].line); index <= int'(bursts[burst].line) + int'(bursts[burst].len); index++)
        complete &= bursts[burst].filled[index];
      if (complete)
        slot_burst.delete(slot);
    end
  endfunction

  function automatic int free_stage();
    int start;
    start = rng.below(STAGING_LINES);
    for (int step = 0; step < STAGING_LINES; step++)
      if (!stages[(start + step) % STAGING_LINES].busy)
        return (start + step) % STAGING_LINES;
    return -1;
  endfunction

  function automatic void drive_fill();
    int stage;
    int pick;
    int window;
    int start;
    fill_valid <= 1'b0;
    stage = free_stage();
    if (stage < 0)
      return;
    if (fill_front.size() > 0) begin
      fill_job_t job;
      job = fill_front.pop_front();
      send_fill(job.slot, job.line, stage);
      return;
    end
    if (!fill_enable || fill_jobs.size() == 0 || !rng.chance(fill_percent))
      return;
    window = fill_window < fill_jobs.size() ? fill_window : fill_jobs.size();
    pick = -1;
    start = rng.below(window);
    for (int step = 0; step < window; step++)
      if (fill_jobs[(start + step) % window].ready <= cycle) begin
        pick = (start + step) % window;
        break;
      end
    if (pick < 0)
      return;
    send_fill(fill_jobs[pick].slot, fill_jobs[pick].line, stage);
    fill_jobs.delete(pick);
  endfunction

  function automatic void drive_drain();
    queued_record_t queued;
    drain_credit <= 1'b0;
    if (record_queue.size() == 0 || cycle < drain_hold_until || !rng.chance(drain_percent))
      return;
    queued = record_queue.pop_front();
    if (queued.last || queued.nodata)
      stages[queued.stage].busy = 0;
    drain_credit <= 1'b1;
    drain_credits++;
  endfunction

  always @(posedge clk) begin
    if (!pin_rst_n) begin
      // the slice registers its reset once more, so its outputs settle on the third edge
      if (reset_edges > 1) begin
        if (burst_valid || drain_valid)
          error("burst or drain record during reset");
        if (!req_stall)
          error("req_stall low during reset");
      end
      reset_edges++;
      reset_model();
      req_valid <= 1'b0;
      stall_seen <= 1'b1;
      burst_credit <= 1'b0;
      fill_valid <= 1'b0;
      drain_credit <= 1'b0;
    end else begin
      reset_edges = 0;
      if (req_stall)
        count_stall++;
      monitor_request();
      monitor_burst();
      monitor_drain();
      drive_request();
      drive_credit();
      drive_fill();
      drive_drain();
    end
    cycle++;
  end

  // reset sequences
  task automatic core_reset(int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (cycles) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (RING_QUIET_AFTER_RESET + 4) @(posedge ring_clk);
    ring.flush();
  endtask

  task automatic wait_stall_low();
    int waited;
    waited = 0;
    while (req_stall !== 1'b0) begin
      @(posedge clk);
      waited++;
      if (waited > 32) begin
        error("req_stall stays high after reset");
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit = 30000);
    int waited;
    bit busy;
    waited = 0;
    while (1) begin
      busy = request_queue.size() != 0 || waiters.num() != 0 || fill_jobs.size() != 0 || fill_front.size() != 0
             || record_queue.size() != 0 || credit_due.size() != 0 || req_valid;
      foreach (stages[stage])
        busy |= stages[stage].busy;
      if (!busy)
        break;
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        int held;
        held = 0;
        foreach (stages[stage])
          held += stages[stage].busy;
        error($sformatf("not quiet after %0d cycles: %0d queued, %0d waiting, %0d fills to send, %0d staging lines held, %0d records queued, %0d credits due",
                        limit, request_queue.size(), waiters.num(), fill_jobs.size(), held,
                        record_queue.size(), credit_due.size()));
        return;
      end
    end
    repeat (8) @(posedge clk);
    if (burst_credits != SLICE_BURST_CREDITS)
      error($sformatf("slice holds %0d burst credits when quiet", burst_credits));
    if (drain_credits != SLICE_DRAIN_CREDITS)
      error($sformatf("slice holds %0d drain credits when quiet", drain_credits));
  endtask

  task automatic start_slice(bit calibrate);
    rst_n <= 1'b0;
    fork
      begin
        repeat (CORE_RESET_MIN + 4) @(posedge clk);
      end
      begin
        repeat (RING_RESET_MIN + 2) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
      end
    join
    rst_n <= 1'b1;
    @(posedge clk);
    wait_stall_low();
    repeat (RING_QUIET_AFTER_RESET + 4) @(posedge ring_clk);
    if (calibrate) begin
      push_request(random_group(), 2'(rng.next()));
      wait_quiet();
    end
  endtask

  // registers
  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    string problem;
    ring.read_register(station, address, value);
    if (address == SLICE_STATUS) begin
      problem = slice_status_problem(revision_b, value);
      if (problem != "")
        error(problem);
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    ring.write_register(station, address, value);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string where);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      error($sformatf("%s: %s reads %h, expected %h", where, slice_register_name(address), value, expected));
  endtask

  task automatic clear_counters();
    write_register(COUNTER_CLEAR, 32'h1);
    count_requests = 0;
    count_bursts = 0;
    count_fills = 0;
    count_dropped = 0;
    count_records = 0;
    count_stall = 0;
    stall_count_exact = 1;
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    logic [31:0] stall_cycles;
    expect_register(SLICE_REQUESTS, 32'(count_requests), where);
    expect_register(SLICE_MERGES, 32'(count_requests - count_bursts), where);
    expect_register(SLICE_BURSTS, 32'(count_bursts), where);
    expect_register(SLICE_FILLS, 32'(count_fills), where);
    expect_register(SLICE_FILLS_DROPPED, 32'(count_dropped), where);
    expect_register(SLICE_RECORDS, 32'(count_records), where);
    read_register(SLICE_STALL_CYCLES, stall_cycles);
    if (stall_count_exact && stall_cycles !== 32'(count_stall))
      error($sformatf("%s: STALL_CYCLES reads %0d, the stall was high for %0d cycles", where, stall_cycles, count_stall));
    read_register(SLICE_STALL_FILL_CYCLES, value);
    if (value > stall_cycles)
      error($sformatf("%s: STALL_FILL_CYCLES %0d above STALL_CYCLES %0d", where, value, stall_cycles));
    read_register(SLICE_AGE_DRAINS, value);
    if (pops_since_reset <= age_epoch && value !== 32'h0)
      error($sformatf("%s: AGE_DRAINS reads %0d before the first epoch ended", where, value));
    expect_register(SLICE_STATUS, SLICE_STATUS_IDLE, where);
  endtask

  task automatic wait_arrivals_stop(int still_cycles);
    longint seen;
    int still;
    still = 0;
    seen = count_requests;
    while (still < still_cycles) begin
      @(posedge clk);
      if (count_requests != seen || req_valid) begin
        seen = count_requests;
        still = 0;
      end else begin
        still++;
      end
    end
  endtask

  task automatic wait_group_popped(logic [39:0] group, output int slot, output int burst);
    int waited;
    waited = 0;
    slot = -1;
    burst = -1;
    while (slot < 0) begin
      @(posedge clk);
      foreach (slot_burst[index])
        if (bursts[slot_burst[index]].group == group) begin
          slot = index;
          burst = slot_burst[index];
        end
      waited++;
      if (waited > 3000) begin
        error($sformatf("group %h never popped", group));
        return;
      end
    end
  endtask

  function automatic void expect_count(string what, longint seen, longint expected);
    if (seen != expected)
      error($sformatf("%s: %0d, expected %0d", what, seen, expected));
  endfunction

  task automatic feed(int count, logic [39:0] pool[$], int queue_limit = 4);
    repeat (count) begin
      while (request_queue.size() >= queue_limit)
        @(posedge clk);
      push_request(pool[rng.below(pool.size())], 2'(rng.next()));
    end
  endtask

  // tests
  task automatic test_workload();
    logic [39:0] pool[$];
    real intake;
    start_slice(1);
    clear_counters();
    credit_delay_min = 1;
    credit_delay_max = 3;
    fill_delay_min = 6;
    fill_delay_max = 30;
    fill_window = 8;
    repeat (24)
      pool.push_back(random_group());
    feed(3000, pool);
    wait_quiet();
    intake = real'(count_requests) / real'(last_arrival_cycle - first_arrival_cycle + 1);
    $display("FIGURE slice_intake_per_cycle %0.3f", intake);
    check_counters("workload");
  endtask

  task automatic test_window_stall();
    logic [39:0] groups[$];
    start_slice(1);
    clear_counters();
    credit_allow = 0;
    fill_enable = 0;
    for (int index = 0; index < 72; index++)
      groups.push_back(make_group({6'(rng.next()), 26'(rng.next()), 6'(index)}));
    foreach (groups[index])
      push_request(groups[index], 2'(rng.next()));
    wait_arrivals_stop(200);
    expect_count("requests taken before the window stall", count_requests, SLICE_BURST_CREDITS + WINDOW_DEPTH);
    expect_count("bursts before the window stall", count_bursts, SLICE_BURST_CREDITS);
    expect_register(SLICE_STATUS, slice_status_value(WINDOW_DEPTH, BANK_SLOTS - (SLICE_BURST_CREDITS + WINDOW_DEPTH + 1) / 2,
                                                     BANK_SLOTS - (SLICE_BURST_CREDITS + WINDOW_DEPTH) / 2, 1, 0, 0),
                    "window full");
    credit_allow = -1;
    fill_enable = 1;
    wait_quiet();
    check_counters("window stall");
  endtask

  task automatic test_waiter_stall();
    logic [39:0] group;
    start_slice(1);
    clear_counters();
    credit_allow = 0;
    fill_enable = 0;
    push_request(random_group(), 2'd0);
    push_request(random_group(), 2'd1);
    group = random_group();
    repeat (520)
      push_request(group, 2'(rng.next()));
    wait_arrivals_stop(200);
    expect_count("requests taken before the waiter stall", count_requests, 2 * (BANK_SLOTS - STALL_FREE_MIN) + 1 + STALL_LAG);
    expect_register(SLICE_STATUS, slice_status_value(1, 2, 2, 1, 0, 0), "waiter banks full");
    credit_allow = -1;
    fill_enable = 1;
    wait_quiet();
    check_counters("waiter stall");
  endtask

  task automatic test_long_drain();
    logic [39:0] group_x;
    logic [39:0] group_y;
    logic [39:0] group_w;
    logic [39:0] group_z;
    logic [31:0] status;
    int slot;
    int burst;
    start_slice(1);
    clear_counters();
    credit_allow = 0;
    fill_delay_min = 2;
    fill_delay_max = 4;
    group_x = make_group({38'h10_0000_0000});
    group_y = make_group({38'h20_0000_0000});
    group_w = make_group({38'h30_0000_0000});
    group_z = make_group({38'h38_0000_0000});
    push_request(make_group(38'h01), 2'd0);
    push_request(make_group(38'h02), 2'd0);
    repeat (480)
      push_request(group_x, 2'd0);
    wait_arrivals_stop(20);

    // list x drains while y and w arrive on alternate cycles
    credit_allow = 1;
    wait_group_popped(group_x, slot, burst);
    for (int index = 0; index < 480; index++)
      push_request(index % 2 ? group_w : group_y, 2'd1);
    while (waiting_on(burst, 2'd0) > 0 || request_queue.size() > 0)
      @(posedge clk);
    wait_arrivals_stop(20);
    read_register(SLICE_STATUS, status);
    $display("NOTE after list x: bank 0 free %0d, bank 1 free %0d, stall %0d", status[16:8], status[25:17], status[26]);
    if (int'(status[16:8]) + int'(status[25:17]) != 2 * BANK_SLOTS - waiters.num())
      error($sformatf("STATUS shows %0d free waiter slots with %0d waiting", int'(status[16:8]) + int'(status[25:17]),
                      waiters.num()));

    // list y drains from one bank under full intake
    credit_allow = 1;
    wait_group_popped(group_y, slot, burst);
    repeat (400)
      push_request(group_z, 2'(rng.next()));
    while (waiting_on(burst, 2'd1) > 0)
      @(posedge clk);
    credit_allow = -1;
    wait_quiet();
    $display("NOTE stall cycles %0d", count_stall);
    check_counters("long drain");
  endtask

  // until the records of one burst, or of every burst for -1, are taken
  task automatic wait_lines_out(int burst);
    bit busy;
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      busy = record_queue.size() != 0;
      foreach (waiters[key])
        busy |= burst < 0 || waiters[key].burst == burst;
      foreach (stages[stage])
        busy |= stages[stage].busy;
      waited++;
    end while (busy && waited < 3000);
    if (busy)
      error($sformatf("records of burst %0d still owed after %0d cycles", burst, waited));
    repeat (8) @(posedge clk);
  endtask

  // Bank 0 holds between 4 and 7 free slots and bank 1 many more when the
  // fill of a list held wholly in bank 1 arrives under full intake, so every
  // request that the walk overlaps goes to bank 0. A fill waits on waiter
  // allocation when any of its records leaves the slice after its due cycle
  // while the slice holds a drain credit. The first record is due
  // record_latency cycles after the fill tag at the slice's pins (the latency
  // of the calibration fill on an idle slice), and each further record one
  // cycle after the one before it. A lost allocation shows as a record that
  // does not match its request, or a request that is never answered, which
  // the monitors and wait_quiet report.
  //
  // The drain has priority over a bank, so the walk is never held. Instead,
  // requests wait at the stall while bank 0 is empty, because bank 0 is the
  // only bank they may use. No request enters and nothing frees bank 0 from
  // the last request taken in the walk until the STATUS read after it, so a
  // floor of 0 there means that bank 0 was empty from two cycles after that
  // request (input register, then allocation) to the walk's last record.
  task automatic fill_margin_case(int free, output int wait_cycles, output int bank0_floor, output int empty_cycles);
    logic [39:0] group_h;
    logic [39:0] group_g;
    logic [39:0] group_p;
    logic [31:0] status;
    logic [31:0] stall_fill_before;
    logic [31:0] stall_fill_after;
    fill_job_t held;
    stage_t walked;
    int slot;
    int burst_h;
    int burst_g;
    int list_h;
    int list_g;
    int stage;
    int credit_short;
    longint requests_before;
    longint requests_during;
    longint taken_last;
    int late_first;
    int gaps;
    logic [31:0] status_walk;

    // both credits spent and their fills drained, so the banks are even
    credit_allow = 0;
    fill_enable = 1;
    spend_credits();
    wait_lines_out(-1);

    // With no drain each request takes the bank with more free slots, bank 0
    // on a tie, so even places go to bank 0 and odd places to bank 1.
    group_h = make_group({6'h01, rng.next()});
    group_g = make_group({6'h02, rng.next()});
    group_p = make_group({6'h03, rng.next()});
    list_g = 96;
    list_h = BANK_SLOTS - free - list_g;
    for (int index = 0; index < BANK_SLOTS - free; index++) begin
      push_request(group_p, 2'd0);
      push_request(index < list_h ? group_h : group_g, 2'd0);
    end
    wait_arrivals_stop(10);

    // list h drains from bank 1 with no intake
    credit_allow = 1;
    wait_group_popped(group_h, slot, burst_h);
    wait_lines_out(burst_h);
    expect_register(SLICE_STATUS, slice_status_value(2, free, free + list_h, 0, 0, 0),
                    $sformatf("bank 0 at %0d free slots", free));

    // list g pops with its fill held
    fill_enable = 0;
    credit_allow = 1;
    wait_group_popped(group_g, slot, burst_g);
    foreach (fill_jobs[index])
      if (fill_jobs[index].slot == slot) begin
        held = fill_jobs[index];
        fill_jobs.delete(index);
        break;
      end
    read_register(SLICE_STALL_FILL_CYCLES, stall_fill_before);

    // the fill arrives once the intake runs
    requests_before = count_requests;
    repeat (40)
      push_request(group_p, 2'd0);
    while (count_requests < requests_before + 2)
      @(posedge clk);
    fill_front.push_back(held);
    requests_before = count_requests;
    stage = -1;
    credit_short = 0;

    // one STATUS read lands inside the walk, where the two rules differ
    fork
      read_register(SLICE_STATUS, status_walk);
      begin
        while (stage < 0 || stages[stage].busy) begin
          @(posedge clk);
          if (stage < 0)
            foreach (stages[index])
              if (stages[index].busy && stages[index].burst == burst_g)
                stage = index;
          if (stage >= 0 && stages[stage].busy && drain_credits == 0)
            credit_short++;
        end
        walked = stages[stage];
        requests_during = count_requests - requests_before;
        taken_last = last_arrival_cycle;
      end
    join
    if (status_walk[27] !== 1'b1)
      error($sformatf("STATUS %h read during the walk shows no fill pending", status_walk));
    repeat (20) @(posedge clk);

    // Nothing frees bank 0 while list p waits in the window, so bank 0
    // now reads the lowest free count that the walk left it.
    read_register(SLICE_STATUS, status);
    read_register(SLICE_STALL_FILL_CYCLES, stall_fill_after);
    bank0_floor = int'(status[16:8]);
    late_first = int'(walked.first_record - walked.filled) - record_latency;
    gaps = int'(walked.last_record - walked.first_record) - (walked.records - 1);
    wait_cycles = late_first + gaps;
    empty_cycles = 0;
    if (bank0_floor == 0 && request_queue.size() > 0)
      empty_cycles = int'(walked.last_record - taken_last) - 1;
    $display("NOTE fill margin, bank 0 at %0d free: records %0d, first record after %0d cycles (idle %0d), %0d gap cycles, %0d requests taken during the walk, bank 0 floor %0d, empty for %0d cycles of the walk, %0d stall cycles with the fill pending",
             free, walked.records, walked.first_record - walked.filled, record_latency, gaps, requests_during,
             bank0_floor, empty_cycles, stall_fill_after - stall_fill_before);
    if (walked.records != list_g)
      error($sformatf("fill of list g sent %0d records, expected %0d", walked.records, list_g));
    if (credit_short != 0)
      error($sformatf("the slice ran out of drain credits in %0d cycles of the walk", credit_short));
    if (wait_cycles != 0)
      error($sformatf("bank 0 at %0d free slots: the fill waited %0d cycles (%0d before its first record, %0d gaps)",
                      free, wait_cycles, late_first, gaps));

    // In revision A the stall rises only below 4 free slots, so the three
    // requests in flight take bank 0 to 0. In revision B it rises in the
    // cycle after the fill tag, and at most the requests in flight follow.
    if (revision_b && bank0_floor < free - STALL_LAG)
      error($sformatf("bank 0 at %0d free slots fell to %0d under the fill, revision B expects at least %0d", free,
                      bank0_floor, free - STALL_LAG));
    if (!revision_b && bank0_floor != 0)
      error($sformatf("bank 0 at %0d free slots fell to %0d under the fill, revision A expects 0", free, bank0_floor));
    if (revision_b && empty_cycles != 0)
      error($sformatf("bank 0 at %0d free slots: requests waited on an empty bank 0 for %0d cycles of the walk", free,
                      empty_cycles));
    if (!revision_b && empty_cycles == 0)
      error($sformatf("bank 0 at %0d free slots: no request waited on an empty bank 0 during the walk, revision A expects some",
                      free));

    credit_allow = -1;
    fill_enable = 1;
    wait_quiet();
  endtask

  task automatic test_fill_margin();
    int wait_cycles;
    int wait_total;
    int floor;
    int floor_lowest;
    int empty_cycles;
    int empty_total;
    record_latency = -1;
    start_slice(1);
    clear_counters();
    credit_delay_min = 1;
    credit_delay_max = 2;
    fill_delay_min = 4;
    fill_delay_max = 8;
    wait_total = 0;
    empty_total = 0;
    floor_lowest = BANK_SLOTS;
    for (int free = STALL_FREE_MIN; free < STALL_FREE_MIN_FILL; free++) begin
      fill_margin_case(free, wait_cycles, floor, empty_cycles);
      wait_total += wait_cycles;
      empty_total += empty_cycles;
      floor_lowest = floor < floor_lowest ? floor : floor_lowest;
    end
    $display("FIGURE slice_fill_wait_cycles %0d", wait_total);
    $display("FIGURE slice_fill_bank_floor %0d", floor_lowest);
    $display("FIGURE slice_fill_empty_bank_cycles %0d", empty_total);
    check_counters("fill margin");
  endtask

  // Both banks hold 8 free slots when a stream of requests starts, so the
  // requests alternate between them. The tag of a list held in bank 1 arrives
  // with the take after the one that leaves 4 free slots in each bank, and the
  // first two reads of its walk force the last two requests in flight into
  // bank 0, which falls to 1 free slot.
  task automatic test_waiter_floor();
    logic [39:0] group_g;
    logic [39:0] group_h;
    logic [39:0] group_p;
    logic [31:0] status;
    fill_job_t held;
    stage_t walked;
    int free;
    int list_g;
    int slot;
    int burst_g;
    int stage;
    int takes_to_limit;
    int bank0_floor;
    longint requests_before;
    start_slice(1);
    clear_counters();
    credit_allow = 0;
    spend_credits();
    wait_lines_out(-1);

    // p takes the even places in bank 0, h and then g the odd places in bank 1
    free = 8;
    list_g = 4;
    group_g = make_group({6'h01, rng.next()});
    group_h = make_group({6'h02, rng.next()});
    group_p = make_group({6'h03, rng.next()});
    for (int index = 0; index < BANK_SLOTS - free; index++) begin
      push_request(group_p, 2'd0);
      push_request(index < BANK_SLOTS - free - list_g ? group_h : group_g, 2'd0);
    end
    wait_arrivals_stop(10);

    // list g pops with its fill held
    fill_enable = 0;
    credit_allow = 1;
    wait_group_popped(group_g, slot, burst_g);
    foreach (fill_jobs[index])
      if (fill_jobs[index].slot == slot) begin
        held = fill_jobs[index];
        fill_jobs.delete(index);
        break;
      end
    expect_register(SLICE_STATUS, slice_status_value(2, free, free, 0, 0, 0), "banks even");

    // The tag is queued at a falling edge, so that the driver sends it with the
    // next take whatever the order of the processes at the rising edge.
    takes_to_limit = 2 * (free - STALL_FREE_MIN);
    requests_before = count_requests;
    repeat (24)
      push_request(group_p, 2'd0);
    while (count_requests < requests_before + takes_to_limit)
      @(negedge clk);
    fill_front.push_back(held);

    // walk of list g
    stage = -1;
    while (stage < 0 || stages[stage].busy) begin
      @(posedge clk);
      if (stage < 0)
        foreach (stages[index])
          if (stages[index].busy && stages[index].burst == burst_g)
            stage = index;
    end
    walked = stages[stage];
    repeat (20) @(posedge clk);

    // nothing frees bank 0 while list p waits in the window
    read_register(SLICE_STATUS, status);
    bank0_floor = int'(status[16:8]);
    $display("NOTE waiter floor: %0d requests taken from %0d free slots in each bank, bank 0 floor %0d, bank 1 at %0d after the walk",
             count_requests - requests_before, free, bank0_floor, status[25:17]);
    $display("FIGURE slice_waiter_floor %0d", bank0_floor);
    if (walked.records != list_g)
      error($sformatf("fill of list g sent %0d records, expected %0d", walked.records, list_g));
    expect_count("requests taken in the stream", count_requests - requests_before, takes_to_limit + 1 + STALL_LAG);
    if (bank0_floor != 1)
      error($sformatf("bank 0 fell to %0d free slots under the walk, expected 1", bank0_floor));
    if (int'(status[16:8]) + int'(status[25:17]) != 2 * BANK_SLOTS - waiters.num())
      error($sformatf("STATUS shows %0d free waiter slots with %0d waiting", int'(status[16:8]) + int'(status[25:17]),
                      waiters.num()));

    credit_allow = -1;
    fill_enable = 1;
    wait_quiet();
    check_counters("waiter floor");
  endtask

  task automatic test_merge();
    logic [39:0] group;
    longint bursts_before;
    longint requests_before;
    start_slice(1);
    clear_counters();
    credit_delay_min = 12;
    credit_delay_max = 12;

    // back to back with both credits free: the second arrives as the first pops
    group = random_group();
    bursts_before = count_bursts;
    for (int line = 0; line < 4; line++)
      push_request(group, 2'(line));
    wait_quiet();
    expect_count("bursts for four back-to-back requests with two credits", count_bursts - bursts_before, 3);

    // back to back with no credit: one entry
    credit_allow = 0;
    push_request(random_group(), 2'd0);
    push_request(random_group(), 2'd0);
    group = random_group();
    bursts_before = count_bursts;
    requests_before = count_requests;
    push_request(group, 2'd3);
    push_request(group, 2'd1);
    push_request(group, 2'd3);
    push_request(group, 2'd1);
    wait_arrivals_stop(10);
    credit_allow = -1;
    wait_quiet();
    expect_count("bursts for four requests held by no credit", count_bursts - bursts_before, 3);

    // two groups interleaved, and a span with empty lines
    credit_allow = 0;
    push_request(random_group(), 2'd2);
    push_request(random_group(), 2'd2);
    group = random_group();
    bursts_before = count_bursts;
    push_request(group, 2'd0);
    push_request(group ^ 40'h4, 2'd1);
    push_request(group, 2'd3);
    push_request(group ^ 40'h4, 2'd1);
    wait_arrivals_stop(10);
    credit_allow = -1;
    wait_quiet();
    expect_count("bursts for two interleaved groups", count_bursts - bursts_before, 4);

    // a lower group arrives while the lowest pops
    for (int round = 0; round < 40; round++) begin
      group = random_group();
      push_request(group, 2'(rng.next()));
      push_request(group, 2'(rng.next()));
      push_request(make_group(group[39:2] - 38'd1), 2'(rng.next()));
      push_request(group, 2'(rng.next()));
      push_request(make_group(group[39:2] + 38'd1), 2'(rng.next()));
      push_request(group, 2'(rng.next()));
      repeat (rng.range(0, 12)) @(posedge clk);
    end
    wait_quiet();
    check_counters("merge");
  endtask

  // one entry pops with each of the two credits, and the slice then holds none
  task automatic spend_credits();
    credit_allow = 0;
    push_request(random_group(), 2'd0);
    push_request(random_group(), 2'd0);
    wait_arrivals_stop(10);
  endtask

  function automatic void shuffle(ref logic [39:0] groups[$]);
    for (int index = groups.size() - 1; index > 0; index--) begin
      int other;
      logic [39:0] swap;
      other = rng.below(index + 1);
      swap = groups[index];
      groups[index] = groups[other];
      groups[other] = swap;
    end
  endfunction

  // Every entry differs from the key first at one bit, so that bit decides each compare. Pads below
  // the entries move them to other window positions where the bit allows only a few groups.
  task automatic sort_bit_round(int bit_index, bit key_above, int pads);
    logic [39:0] key;
    logic [39:0] high_mask;
    logic [39:0] floor;
    logic [39:0] groups[$];
    bit taken[logic [39:0]];
    int entries;
    key = random_group();
    key[39:38] = 2'b01;
    key[bit_index] = key_above;
    high_mask = ~((40'd1 << (bit_index + 1)) - 40'd1);
    floor = key & high_mask;
    entries = bit_index - 2 < 6 ? 1 << (bit_index - 2) : WINDOW_DEPTH - 1;
    if (entries > WINDOW_DEPTH - 1 - pads)
      entries = WINDOW_DEPTH - 1 - pads;
    for (int index = 0; index < pads; index++)
      groups.push_back(floor - 40'(4 * (index + 1)) | 40'(slice_id));
    while (taken.num() < entries) begin
      logic [39:0] group;
      group = {rng.next(), rng.next()};
      group = floor | (group & ~high_mask);
      group[bit_index] = ~key_above;
      group[1:0] = slice_id;
      if (!taken.exists(group)) begin
        taken[group] = 1;
        groups.push_back(group);
      end
    end
    shuffle(groups);
    groups.push_back(key);
    spend_credits();
    foreach (groups[index])
      push_request(groups[index], 2'(rng.next()));
    wait_arrivals_stop(10);
    credit_allow = -1;
    wait_quiet();
  endtask

  task automatic test_sort();
    logic [39:0] groups[$];
    start_slice(1);
    clear_counters();
    credit_allow = 0;
    credit_delay_min = 4;
    credit_delay_max = 4;
    push_request(random_group(), 2'd0);
    push_request(random_group(), 2'd0);
    for (int index = 0; index < 50; index++) begin
      logic [39:0] group;
      group = random_group();
      groups.push_back(group);
      push_request(group, 2'(rng.next()));
      if (rng.chance(30))
        push_request(group, 2'(rng.next()));
    end
    wait_arrivals_stop(10);
    credit_allow = -1;
    for (int index = 0; index < 120; index++) begin
      repeat (rng.range(0, 6)) @(posedge clk);
      if (rng.chance(50))
        push_request(groups[rng.below(groups.size())], 2'(rng.next()));
      else
        push_request(random_group(), 2'(rng.next()));
    end
    wait_quiet();

    // compares decided at every bit of the group, from both sides
    credit_delay_min = 1;
    credit_delay_max = 2;
    for (int bit_index = 2; bit_index < 40; bit_index++)
      for (int side = 0; side < 2; side++)
        repeat (bit_index < 8 ? 4 : 1)
          sort_bit_round(bit_index, side[0], bit_index < 8 ? rng.below(WINDOW_DEPTH - (1 << (bit_index - 2))) : 0);
    check_counters("sort");
  endtask

  // The fills of all burst slots are held, and then sent with the last two lines of each burst in an
  // order that changes with the slot and the round, so every pair of lines ends some burst.
  task automatic slot_round(int round);
    fill_job_t held[$];
    fill_job_t lines[int][$];
    int slots[$];
    fill_enable = 0;
    credit_delay_min = 1;
    credit_delay_max = 2;
    spend_credits();

    // each group merges three lines before it pops, so its burst spans the whole group
    for (int batch = 0; batch < (BURST_SLOTS - SLICE_BURST_CREDITS) / 14 + 1; batch++) begin
      longint bursts_before;
      int groups;
      groups = batch < (BURST_SLOTS - SLICE_BURST_CREDITS) / 14 ? 14 : 12;
      for (int index = 0; index < groups; index++) begin
        logic [39:0] group;
        group = random_group();
        push_request(group, 2'd0);
        push_request(group, 2'(1 + rng.below(2)));
        push_request(group, 2'd3);
      end
      wait_arrivals_stop(10);
      if (groups == 14) begin
        bursts_before = count_bursts;
        credit_allow = groups;
        while (count_bursts - bursts_before < groups)
          @(posedge clk);
      end
    end
    credit_allow = -1;
    repeat (60) @(posedge clk);
    expect_count($sformatf("bursts outstanding with all fills held, round %0d", round), slot_burst.num(), BURST_SLOTS);

    // last two lines of each burst by slot and round
    held = fill_jobs;
    fill_jobs.delete();
    foreach (held[index])
      lines[held[index].slot].push_back(held[index]);
    foreach (lines[slot]) begin
      fill_job_t ordered[$];
      int pair;
      int second;
      int last;
      pair = (slot + round * 5) % 12;
      second = pair / 3;
      last = (second + 1 + pair % 3) % 4;
      foreach (lines[slot][index])
        if (lines[slot][index].line != 2'(second) && lines[slot][index].line != 2'(last))
          ordered.push_back(lines[slot][index]);
      if (rng.chance(50))
        ordered.reverse();
      foreach (lines[slot][index])
        if (lines[slot][index].line == 2'(second))
          ordered.push_back(lines[slot][index]);
      foreach (lines[slot][index])
        if (lines[slot][index].line == 2'(last))
          ordered.push_back(lines[slot][index]);
      lines[slot] = ordered;
      slots.push_back(slot);
    end

    // bursts interleave
    while (slots.size() > 0) begin
      int pick;
      pick = rng.below(slots.size() < 6 ? slots.size() : 6);
      fill_front.push_back(lines[slots[pick]].pop_front());
      if (lines[slots[pick]].size() == 0)
        slots.delete(pick);
    end
    fill_enable = 1;
    wait_quiet();
  endtask

  task automatic test_fill_drop();
    logic [39:0] group;
    int slot;
    int burst;
    fill_job_t job;
    start_slice(1);
    clear_counters();
    credit_delay_min = 2;
    credit_delay_max = 2;

    // a slot that is not valid
    job.slot = 77;
    job.line = 2'd2;
    job.ready = 0;
    fill_front.push_back(job);
    wait_quiet();
    expect_count("fills dropped for a slot that is not valid", count_dropped, 1);

    // empty lines inside a span
    credit_allow = 0;
    push_request(random_group(), 2'd0);
    push_request(random_group(), 2'd0);
    group = random_group();
    push_request(group, 2'd0);
    push_request(group, 2'd3);
    wait_arrivals_stop(10);
    credit_allow = -1;
    wait_quiet();

    // a line outside the burst, and a line filled twice
    fill_delay_min = 60;
    fill_delay_max = 60;
    group = random_group();
    push_request(group, 2'd1);
    wait_group_popped(group, slot, burst);
    job.slot = slot;
    job.line = 2'd2;
    fill_front.push_back(job);
    wait_quiet();
    credit_allow = 0;
    push_request(random_group(), 2'd0);
    push_request(random_group(), 2'd0);
    group = random_group();
    push_request(group, 2'd0);
    push_request(group, 2'd1);
    wait_arrivals_stop(10);
    credit_allow = -1;
    wait_group_popped(group, slot, burst);
    fill_enable = 0;
    foreach (fill_jobs[index])
      if (fill_jobs[index].slot == slot && fill_jobs[index].line == 2'd0) begin
        fill_front.push_back(fill_jobs[index]);
        fill_jobs.delete(index);
        break;
      end
    job.slot = slot;
    job.line = 2'd0;
    fill_front.push_back(job);
    repeat (8) @(posedge clk);
    fill_enable = 1;
    wait_quiet();
    expect_count("fills dropped", count_dropped, 3);
    check_counters("fill drop");

    // every burst slot outstanding at once, four times over
    for (int round = 0; round < 4; round++)
      slot_round(round);
    check_counters("all burst slots");
  endtask

  task automatic age_round(int epoch, int requests);
    logic [39:0] high_group;
    longint popped_after;
    int bound;
    int slot;
    int burst;
    int high_key;
    write_register(SLICE_CONTROL, 32'(epoch));
    age_epoch = epoch;

    // lower groups arrive faster than the slice pops them
    credit_delay_min = 6;
    credit_delay_max = 10;
    high_group = make_group(38'h3F_FFFF_FF00 + 38'(rng.below(200)));
    high_key = -1;
    popped_after = -1;
    fork
      begin
        for (int index = 0; index < requests; index++) begin
          while (request_queue.size() >= 4)
            @(posedge clk);
          if (index == WINDOW_DEPTH * 2) begin
            push_request(high_group, 2'(rng.next()));
            high_key = int'(request_queue[$].port) * RAY_SLOTS + int'(request_queue[$].slot);
          end else begin
            push_request(make_group({6'(rng.below(60)), rng.next()}), 2'(rng.next()));
          end
        end
      end
      begin
        longint arrived;
        while (high_key < 0 || !waiters.exists(high_key))
          @(posedge clk);
        arrived = cycle;
        if (waiters.num() < WINDOW_DEPTH / 2)
          $display("NOTE only %0d requests wait as the high group arrives", waiters.num());
        wait_group_popped(high_group, slot, burst);
        popped_after = 0;
        foreach (bursts[index])
          if (bursts[index].issued >= arrived + latency)
            popped_after++;
      end
    join
    // An entry that arrives just before an age drain stays unflagged through
    // it, so the bound holds two epochs and two windows, not one.
    bound = 2 * (epoch + 1) + 2 * WINDOW_DEPTH + STALL_LAG;
    $display("FIGURE slice_age_pops_epoch%0d %0d", epoch, popped_after);
    if (popped_after > bound)
      error($sformatf("high group popped %0d pops after it arrived, bound %0d", popped_after, bound));
    wait_quiet();
  endtask

  // distinct groups at a base, each a new entry of the window
  task automatic age_push(logic [37:0] base, int count);
    for (int index = 0; index < count; index++) begin
      logic [39:0] group;
      group = make_group(base + 38'(index * 3 + rng.below(3)));
      age_model_insert(group);
      push_request(group, 2'(rng.next()));
    end
    wait_arrivals_stop(10);
  endtask

  // Pops are released one at a time, so every entry holds in each window position on its way down.
  task automatic age_pops(int count, string where);
    for (int index = 0; index < count; index++) begin
      longint bursts_before;
      bit stall_expected;
      int waited;
      bursts_before = count_bursts;
      credit_allow = 1;
      waited = 0;
      while (count_bursts == bursts_before && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (count_bursts == bursts_before) begin
        error($sformatf("%s: no pop with a credit and %0d entries", where, age_groups.size()));
        return;
      end
      repeat (6) @(posedge clk);
      stall_expected = age_draining || age_groups.size() > WINDOW_DEPTH - STALL_FREE_MIN;
      if (req_stall !== stall_expected)
        error($sformatf("%s: req_stall %0d after pop %0d with %0d entries left, age drain %0d", where, req_stall,
                        pops_since_reset, age_groups.size(), age_draining));
    end
  endtask

  task automatic expect_age_status(string where);
    logic [31:0] value;
    read_register(SLICE_STATUS, value);
    if (value[7:0] !== 8'(age_groups.size()) || value[28] !== age_draining
        || value[26] !== (age_draining || age_groups.size() > WINDOW_DEPTH - STALL_FREE_MIN))
      error($sformatf("%s: STATUS %h shows %0d entries, stall %0d and age drain %0d, expected %0d entries and age drain %0d",
                      where, value, value[7:0], value[26], value[28], age_groups.size(), age_draining));
    expect_register(SLICE_AGE_DRAINS, 32'(age_drains), where);
  endtask

  // Entries are flagged, drained and inserted at points that the bench chooses, and the stall after
  // every pop follows from the age rules.
  task automatic age_exact();
    start_slice(0);
    clear_counters();
    age_epoch = 9;
    write_register(SLICE_CONTROL, 32'(age_epoch));
    credit_delay_min = 1;
    credit_delay_max = 2;
    credit_allow = 0;
    age_model_on = 1;
    age_groups.delete();
    age_flags.delete();
    age_draining = 0;
    age_drains = 0;
    age_push(38'h00_0000_0100, 1);
    age_push(38'h00_0000_0200, 1);

    // one flagged entry climbs to the top of a full window, then drains down to position 0
    age_push(38'h10_0000_0000, 20);
    age_pops(8, "first epoch");
    expect_age_status("first epoch end");
    age_push(38'h08_0000_0000, 41);
    expect_age_status("full window");
    age_pops(10, "second epoch");
    expect_age_status("age drain of a full window");
    age_pops(43, "age drain of a full window");
    expect_age_status("after the age drain");

    // unflagged entries above the flagged ones end the drain as soon as the flagged ones pop
    age_push(38'h04_0000_0000, 20);
    age_pops(7, "low entries");
    age_push(38'h30_0000_0000, 40);
    age_pops(10, "unflagged above");
    expect_age_status("age drain below unflagged entries");
    age_pops(3, "unflagged above");
    expect_age_status("drain end below unflagged entries");
    age_pops(40, "entries flagged at a drain end");
    expect_age_status("second age drain");

    // one pop an epoch
    age_epoch = 0;
    write_register(SLICE_CONTROL, 32'(age_epoch));

    // a lone flagged entry above a full window of unflagged ones keeps the drain going down to its own pop
    age_push(38'h20_0000_0000, 1);
    age_push(38'h28_0000_0000, 1);
    age_pops(1, "lone flag");
    age_push(38'h18_0000_0000, WINDOW_DEPTH - 1);
    age_pops(WINDOW_DEPTH, "lone flag at the top");
    expect_age_status("lone flag at the top");

    // a lone flagged entry below unflagged ones pops without a drain
    age_push(38'h20_0000_0000, 1);
    age_push(38'h28_0000_0000, 1);
    age_pops(1, "lone flag");
    age_push(38'h30_0000_0000, WINDOW_DEPTH - STALL_FREE_MIN - 1);
    age_pops(WINDOW_DEPTH - STALL_FREE_MIN, "lone flag at the bottom");
    expect_age_status("lone flag at the bottom");

    // every pop ends an epoch, so a window of n entries drains from its second pop to its last
    for (int count = 3; count <= WINDOW_DEPTH; count++) begin
      age_push(38'(rng.below(4)) << 34 | 38'(count) << 24, count);
      age_pops(count, $sformatf("window of %0d entries", count));
    end
    expect_age_status("one pop an epoch");
    age_model_on = 0;
    credit_allow = -1;
    wait_quiet();
    write_register(SLICE_CONTROL, CONTROL_RESET);
    age_epoch = 127;
  endtask

  task automatic test_age();
    logic [31:0] drains;
    start_slice(1);
    clear_counters();
    credit_delay_min = 3;
    credit_delay_max = 6;
    age_round(7, 1200);
    read_register(SLICE_AGE_DRAINS, drains);
    if (drains == 0)
      error("AGE_DRAINS reads 0 after endless lower traffic");
    $display("FIGURE slice_age_drains %0d", drains);
    age_round(1, 600);
    age_round(0, 400);
    write_register(SLICE_CONTROL, CONTROL_RESET);
    age_epoch = 127;
    wait_quiet();
    read_register(SLICE_AGE_DRAINS, drains);
    expect_register(SLICE_STATUS, SLICE_STATUS_IDLE, "age");
    age_exact();
    check_counters("age flags");
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] expected;
    logic [2:0] status;
    logic [31:0] result;
    logic [39:0] pool[$];
    logic [31:0] patterns[$];
    start_slice(0);

    // reset values and writes
    for (int address = 0; address < 16; address++)
      if (register_reset_value(station, 8'(address), expected))
        expect_register(8'(address), expected, "after reset");
    for (int address = 0; address < 16; address++) begin
      if (address == int'(COUNTER_CLEAR))
        continue;
      void'(register_reset_value(station, 8'(address), expected));
      write_register(8'(address), 32'hFFFF_FFFF);
      read_register(8'(address), value);
      if (address == int'(SLICE_CONTROL)) begin
        if (value[7:0] !== 8'hFF)
          error($sformatf("CONTROL reads %h after a write of all ones", value));
      end else if (value !== expected) begin
        error($sformatf("%s reads %h after a write of all ones, expected %h", slice_register_name(8'(address)),
                        value, expected));
      end
    end
    patterns = '{32'h00, 32'hA5, 32'h5A, 32'h3C, 32'h7F};
    foreach (patterns[index]) begin
      write_register(SLICE_CONTROL, patterns[index]);
      expect_register(SLICE_CONTROL, patterns[index], "CONTROL pattern");
    end

    // frames for other stations and NOP pass unchanged
    for (int id = 0; id < 8; id++)
      for (int command = 0; command < 4; command++)
        if (id != station || command == int'(RING_NOP))
          ring.transfer(id, 2'(command), 8'(rng.next()), rng.next(), status, result);

    // counters count and clear
    push_request(random_group(), 2'd0);
    wait_quiet();
    clear_counters();
    repeat (8)
      pool.push_back(random_group());
    feed(200, pool);
    wait_quiet();
    check_counters("ring");
    clear_counters();
    for (int address = int'(SLICE_REQUESTS); address <= int'(SLICE_AGE_DRAINS); address++)
      expect_register(8'(address), 32'h0, "after COUNTER_CLEAR");
    expect_register(SLICE_ID, slice_id_value(int'(slice_id)), "end");
  endtask

  task automatic test_reset_idle();
    logic [39:0] pool[$];
    logic [31:0] value;
    logic [2:0] status;
    logic [31:0] result;
    start_slice(1);
    clear_counters();
    repeat (6)
      pool.push_back(random_group());
    feed(200, pool);
    wait_quiet();
    write_register(SLICE_CONTROL, 32'h33);
    repeat (200) @(posedge clk);
    check_counters("before reset");

    // core reset of the idle slice
    core_reset(CORE_RESET_MIN);
    wait_stall_low();
    expect_register(SLICE_CONTROL, CONTROL_RESET, "after core reset");
    for (int address = int'(SLICE_REQUESTS); address <= int'(SLICE_AGE_DRAINS); address++)
      expect_register(8'(address), 32'h0, "after core reset");
    expect_register(SLICE_STATUS, SLICE_STATUS_IDLE, "after core reset");
    age_epoch = 127;

    // ring reset alone keeps configuration and counters
    clear_counters();
    write_register(SLICE_CONTROL, 32'h44);
    feed(150, pool);
    wait_quiet();
    ring.strict = 0;
    ring_reset(RING_RESET_MIN);
    ring.strict = 1;
    expect_register(SLICE_CONTROL, 32'h44, "after ring reset");
    check_counters("after ring reset");

    // a ring access pending across a core reset completes after it
    ring.strict = 0;
    fork
      begin
        ring.transfer(station, RING_READ, SLICE_CONTROL, 32'h0, status, result);
        if (!status[STATUS_ACCEPT])
          error("READ before the core reset not accepted");
      end
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        core_reset(CORE_RESET_MIN);
      end
    join
    repeat (30) @(posedge ring_clk);
    ring.transfer(station, RING_FETCH, SLICE_CONTROL, 32'h0, status, result);
    if (!status[STATUS_DONE])
      error("ring access pending across the core reset not done");
    else if (result !== 32'h44 && result !== CONTROL_RESET)
      error($sformatf("ring read across the core reset gave %h", result));
    ring.strict = 1;
    wait_stall_low();
    expect_register(SLICE_CONTROL, CONTROL_RESET, "after the second core reset");

    // both resets together, then traffic
    write_register(SLICE_CONTROL, 32'h21);
    fork
      core_reset(CORE_RESET_MIN);
      begin
        ring.strict = 0;
        ring_reset(RING_RESET_MIN);
        ring.strict = 1;
      end
    join
    wait_stall_low();
    expect_register(SLICE_CONTROL, CONTROL_RESET, "after both resets");
    clear_counters();
    feed(100, pool);
    wait_quiet();
    check_counters("after both resets");
  endtask

  task automatic test_random();
    logic [39:0] pool[$];
    start_slice(1);
    clear_counters();
    if (rng.chance(50)) begin
      age_epoch = rng.range(2, 20);
      write_register(SLICE_CONTROL, 32'(age_epoch));
    end
    for (int phase = 0; phase < 10; phase++) begin
      int size;
      pool = {};
      size = rng.chance(50) ? rng.range(2, 12) : rng.range(20, 90);
      repeat (size)
        pool.push_back(random_group());
      credit_delay_min = rng.range(1, 4);
      credit_delay_max = credit_delay_min + rng.range(0, 12);
      fill_delay_min = rng.range(1, 20);
      fill_delay_max = fill_delay_min + rng.range(0, 60);
      fill_window = rng.range(1, 16);
      fill_percent = rng.range(30, 100);
      drain_percent = rng.range(30, 100);
      if (rng.chance(30))
        drain_hold_until = cycle + rng.range(20, 120);
      if (seed % 2 == 0 && phase == 5) begin
        feed(rng.range(50, 200), pool);
        repeat (rng.range(0, 40)) @(posedge clk);
        core_reset(CORE_RESET_MIN + rng.below(4));
        request_queue.delete();
        wait_stall_low();
        age_epoch = 127;
        continue;
      end
      feed(rng.range(100, 400), pool, rng.range(1, 6));
    end
    fill_percent = 100;
    drain_percent = 100;
    wait_quiet();
    check_counters("random");
  endtask

  // stimulus settings as each test expects them at its start
  function automatic void default_settings();
    credit_allow = -1;
    credit_delay_min = 1;
    credit_delay_max = 3;
    fill_enable = 1;
    fill_delay_min = 4;
    fill_delay_max = 20;
    fill_window = 1;
    fill_percent = 100;
    drain_percent = 100;
    drain_hold_until = 0;
    age_epoch = 127;
  endfunction

  // run
  initial begin
    int slice;
    string names[$];
    int start;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("slice=%d", slice))
      slice = seed % SLICES;
    revision_b = slice_revision_b();
    slice_id = 2'(slice);
    station = slice + 1;
    ring.first_station = station;
    ring.last_station = station;

    // a comma-separated list runs its tests one after another
    start = 0;
    for (int index = 0; index <= test.len(); index++)
      if (index == test.len() || test[index] == ",") begin
        names.push_back(test.substr(start, index - 1));
        start = index + 1;
      end

    foreach (names[index]) begin
      default_settings();
      rng = new(seed * 7919 + names[index].len());
      $display("NOTE slice bench test=%s seed=%0d slice=%0d revision %s", names[index], seed, slice,
               revision_b ? "B" : "A");
      case (names[index])
        "workload": test_workload();
        "window_stall": test_window_stall();
        "waiter_stall": test_waiter_stall();
        "fill_margin": test_fill_margin();
        "waiter_floor": test_waiter_floor();
        "long_drain": test_long_drain();
        "merge": test_merge();
        "sort": test_sort();
        "fill_drop": test_fill_drop();
        "age": test_age();
        "ring": test_ring();
        "reset_idle": test_reset_idle();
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
    #400us;
    $display("ERROR watchdog at %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
