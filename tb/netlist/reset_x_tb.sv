`timescale 1ns/1ps

module reset_x_tb;
  import netsim_pkg::*;

  // resets at the specification's minimum lengths, then idle cycles that are checked
  localparam int RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;
  localparam int RING_CHECK_CYCLES = 36;

  // traffic after the idle cycles: its limits, and quiet cycles after its last response
  localparam int TRAFFIC_LIMIT = 4000;
  localparam int PROGRESS_LIMIT = 400;
  localparam int TAIL_CYCLES = 32;

  // functional clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.476 clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // no flop, latch or memory word of the design is initialized
  logic                     rst_n = 1'b0;
  logic                     ring_rst_n = 1'b0;
  logic [CONTROL_COUNT-1:0] control;
  stimulus_t                stimulus = STIMULUS_IDLE;
  observed_t                observed;

  netsim_dut u_dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (),
    .stimulus   (stimulus),
    .observed   (observed),
    .control    (control)
  );

  bit traffic = 1'b0;
  int cycle = 0;
  int progress_cycle = 0;
  int progress_count = 0;
  realtime traffic_start;

  int samples [CONTROL_COUNT];
  int traffic_samples [CONTROL_COUNT];
  int unknown [CONTROL_COUNT];
  realtime first_unknown [CONTROL_COUNT];
  int first_cycle [CONTROL_COUNT];
  logic last_value [CONTROL_COUNT];

  task automatic sample(bit ring);
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (CONTROL_RING[index] != ring)
        continue;
      samples[index]++;
      if (traffic)
        traffic_samples[index]++;
      last_value[index] = control[index];
      if ($isunknown(control[index])) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
          first_cycle[index] = traffic ? cycle : -1;
        end
        unknown[index]++;
      end
    end
  endtask

  // stimulus is drawn from a hash, so that every simulator and netlist sees the same traffic
  function automatic int unsigned mix(int unsigned value);
    value = (value + 1) * 32'h9E3779B1;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A2D39;
    value = value ^ (value >> 15);
    return value;
  endfunction

  function automatic int draw(int unsigned key, int range);
    return int'(mix(key) % range);
  endfunction

  // one traffic cycle: check the outputs of the cycle, then drive its inputs
  task automatic step();
    @(negedge clk);
    cycle++;
    sample(1'b0);
    drive();
    if (progress() != progress_count) begin
      progress_count = progress();
      progress_cycle = cycle;
    end
  endtask

  // a run whose traffic has stopped moving ends early, since unknown state makes it slow
  function automatic bit running();
    return cycle < TRAFFIC_LIMIT && cycle - progress_cycle < PROGRESS_LIMIT;
  endfunction

  function automatic string stop_reason();
    if (cycle >= TRAFFIC_LIMIT)
      return $sformatf("not done in %0d cycles", TRAFFIC_LIMIT);
    return $sformatf("stopped at cycle %0d after %0d cycles without progress", cycle, PROGRESS_LIMIT);
  endfunction

`ifdef NETSIM_TOP
  // groups of the predictor chains per port, passes over them and cycles between their requests
  localparam int CHAIN_GROUPS = 6;
  localparam int CHAIN_PASSES = 5;
  localparam int CHAIN_GAP = 24;
  // back-to-back requests per port, with the L1 holding its ready low at their start
  localparam int CROWD_REQUESTS = 96;
  localparam int CROWD_HOLD = 200;
  localparam int REQUESTS = 4 * (CHAIN_GROUPS * CHAIN_PASSES + CROWD_REQUESTS);

  typedef struct {
    int          gap;
    logic [63:0] data;
  } request_t;

  typedef struct {
    int          due;
    logic [41:0] address;
    logic [11:0] tag;
  } line_t;

  request_t    queue [4][$];
  bit          holding [4];
  logic [63:0] holding_data [4];
  int          serial [4];
  line_t       lines [$];
  bit          fill_holding = 1'b0;
  int          hold = 0;

  int accepted = 0;
  int responses = 0;
  int demand_bursts = 0;
  int prefetch_bursts = 0;
  int fills = 0;
  int busy_cycles = 0;

  // a group whose predictor hash, the xor of its five bytes, is index[7:0]
  function automatic logic [39:0] group_of(int unsigned index);
    logic [31:0] upper;
    logic [7:0]  low;
    upper = mix(index);
    low = index[7:0] ^ upper[7:0] ^ upper[15:8] ^ upper[23:16] ^ upper[31:24];
    return {upper, low};
  endfunction

  // byte address, ray slot and depth
  function automatic logic [63:0] request_word(logic [39:0] group, int line, int port);
    logic [5:0] offset;
    logic [9:0] slot;
    offset = 6'(draw(serial[port] * 4 + port, 64));
    slot = 10'(serial[port] * 4 + port);
    serial[port]++;
    return {group, 2'(line), offset, slot, 6'(slot)};
  endfunction

  // every port runs its own cycle of groups, so the predictor learns each successor and then prefetches it
  task automatic queue_chains();
    for (int pass = 0; pass < CHAIN_PASSES; pass++) begin
      for (int port = 0; port < 4; port++) begin
        for (int position = 0; position < CHAIN_GROUPS; position++) begin
          automatic int index = port * CHAIN_GROUPS + position;
          automatic int gap = (pass == 0 && position == 0) ? 5 * port : CHAIN_GAP;
          queue[port].push_back('{gap: gap, data: request_word(group_of(index), (port + position) % 4, port)});
        end
      end
    end
  endtask

  // fresh groups of every hash fill the slice windows, and every fourth request names a shared group, so that
  // ports merge
  task automatic queue_crowd();
    automatic int fresh = 0;
    for (int port = 0; port < 4; port++) begin
      for (int number = 0; number < CROWD_REQUESTS; number++) begin
        automatic int key = 1000 * port + number;
        automatic int index = (number % 4 == 3) ? 200 + draw(key, 12) : 1024 + fresh++;
        queue[port].push_back('{gap: 0, data: request_word(group_of(index), draw(key + 7, 4), port)});
      end
    end
  endtask

  function automatic bit requests_left();
    for (int port = 0; port < 4; port++)
      if (holding[port] || queue[port].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit drained();
    return responses >= accepted && lines.size() == 0 && !fill_holding;
  endfunction

  function automatic int progress();
    return accepted + responses + demand_bursts + prefetch_bursts + fills;
  endfunction

  // burst taken at the next edge: its lines come back after 4 to 12 cycles
  task automatic take_burst();
    automatic logic [9:0] tag = observed.l1_req_tag;
    automatic int count = $isunknown(observed.l1_req_len) ? 1 : int'(observed.l1_req_len) + 1;
    if (tag[9] === 1'b1)
      prefetch_bursts++;
    else
      demand_bursts++;
    for (int line = 0; line < count; line++) begin
      automatic logic [41:0] address = observed.l1_req_addr + 42'(line);
      lines.push_back('{due: cycle + 4 + draw(cycle * 4 + line, 9), address: address, tag: {tag, address[1:0]}});
    end
  endtask

  task automatic drive();
    // the ports take every response at the next edge
    for (int port = 0; port < 4; port++)
      if (u_dut.rsp_valid[port] === 1'b1)
        responses++;

    // L1 request side
    stimulus.l1_req_ready = hold == 0;
    if (hold > 0)
      hold--;
    if (u_dut.l1_req_valid === 1'b1 && stimulus.l1_req_ready)
      take_burst();

    // fills in any order among the lines that are due
    if (!fill_holding) begin
      automatic int due [$];
      stimulus.l1_fill_valid = 1'b0;
      foreach (lines[index])
        if (lines[index].due <= cycle)
          due.push_back(index);
      if (due.size() > 0) begin
        automatic int pick = due[draw(cycle, due.size())];
        stimulus.l1_fill_valid = 1'b1;
        stimulus.l1_fill_tag = lines[pick].tag;
        stimulus.l1_fill_data = {8{22'd0, lines[pick].address}};
        lines.delete(pick);
        fill_holding = 1'b1;
      end
    end
    if (fill_holding && u_dut.l1_fill_ready === 1'b1) begin
      fills++;
      fill_holding = 1'b0;
    end

    // requests hold valid until ready takes them
    for (int port = 0; port < 4; port++) begin
      if (!holding[port] && queue[port].size() > 0) begin
        if (queue[port][0].gap > 0) begin
          queue[port][0].gap--;
        end else begin
          holding_data[port] = queue[port].pop_front().data;
          holding[port] = 1'b1;
        end
      end
      stimulus.req_valid[port] = holding[port];
      stimulus.req_data[port] = holding[port] ? holding_data[port] : '0;
      if (holding[port] && u_dut.req_ready[port] !== 1'b1)
        busy_cycles++;
      if (holding[port] && u_dut.req_ready[port] === 1'b1) begin
        accepted++;
        holding[port] = 1'b0;
      end
    end
  endtask

  task automatic run_traffic();
    queue_chains();
    while (requests_left() && running())
      step();
    queue_crowd();
    hold = CROWD_HOLD;
    while ((requests_left() || !drained()) && running())
      step();
    repeat (TAIL_CYCLES)
      step();
  endtask

  function automatic int traffic_verdict();
    automatic int failed = 0;
    $display("traffic: %0d of %0d requests accepted, %0d responses, %0d demand and %0d prefetch bursts, %0d fills, %0d port cycles waiting on ready, %0d cycles from %.3f ns",
             accepted, REQUESTS, responses, demand_bursts, prefetch_bursts, fills, busy_cycles, cycle, traffic_start);
    if (accepted != REQUESTS || responses != accepted || lines.size() != 0 || fill_holding) begin
      $display("FAIL traffic: %s, %0d of %0d requests accepted and %0d responses, %0d lines owed",
               stop_reason(), accepted, REQUESTS, responses, lines.size() + fill_holding);
      failed++;
    end
    if (prefetch_bursts == 0) begin
      $display("FAIL traffic: no prefetch burst, so no predictor lookup hit");
      failed++;
    end
    return failed;
  endfunction
`else
  // slice index that the wrapper ties, and the groups of the first requests
  localparam logic [1:0] SLICE = 2'd1;
  localparam int POOL_GROUPS = 24;
  localparam int POOL_REQUESTS = 200;
  // fresh groups, with the top's burst queue held at their start so that the window fills
  localparam int CROWD_REQUESTS = 120;
  localparam int CROWD_HOLD = 150;
  localparam int REQUESTS = POOL_REQUESTS + CROWD_REQUESTS;

  typedef struct {
    int          gap;
    logic [39:0] group;
    logic [1:0]  line;
    logic [5:0]  offset;
    logic [1:0]  port;
    logic [9:0]  slot;
    logic [5:0]  depth;
  } request_t;

  typedef struct {
    logic [39:0] group;
    logic [1:0]  line;
    logic [1:0]  len;
    logic [6:0]  slot;
  } burst_t;

  typedef struct {
    int         due;
    logic [6:0] slot;
    logic [1:0] line;
  } line_t;

  typedef struct {
    int         due;
    logic [3:0] stage;
    logic       last;
    logic       nodata;
  } record_t;

  request_t    queue [$];
  logic [1:0]  stall_seen = 2'b11;
  burst_t      bursts [$];
  bit          credit_due = 1'b0;
  line_t       lines [$];
  logic [15:0] stage_busy = '0;
  record_t     records [$];
  int          credits_owed = 0;
  int          hold = 0;
  int          issue_spacing = 8;

  int sent = 0;
  int data_records = 0;
  int nodata_records = 0;
  int burst_count = 0;
  int fills = 0;
  int stall_cycles = 0;
  int lost_stages = 0;

  function automatic logic [39:0] group_of(int unsigned index);
    logic [31:0] upper;
    logic [31:0] lower;
    upper = mix(2 * index);
    lower = mix(2 * index + 1);
    return {upper, lower[7:2], SLICE};
  endfunction

  function automatic request_t request_of(int number, logic [39:0] group, int gap);
    return '{gap: gap, group: group, line: 2'(draw(number + 5000, 4)), offset: 6'(draw(number + 6000, 64)),
             port: 2'(draw(number + 7000, 4)), slot: 10'(number), depth: 6'(number)};
  endfunction

  // a few groups for many requests, with the L1 taking a burst in one cycle of eight on average, so that most
  // requests merge into an entry
  task automatic queue_pool();
    for (int number = 0; number < POOL_REQUESTS; number++)
      queue.push_back(request_of(number, group_of(draw(number, POOL_GROUPS)), draw(number + 3000, 4)));
  endtask

  task automatic queue_crowd();
    for (int number = 0; number < CROWD_REQUESTS; number++)
      queue.push_back(request_of(POOL_REQUESTS + number, group_of(100 + number), 0));
  endtask

  function automatic bit drained();
    return data_records >= sent && bursts.size() == 0 && lines.size() == 0 && records.size() == 0 && stage_busy == '0 &&
           credits_owed == 0 && !credit_due;
  endfunction

  function automatic int progress();
    return sent + data_records + nodata_records + burst_count + fills;
  endfunction

  task automatic drive();
    automatic bit allowed;

    // a request reaches the slice two cycles after the stall that let it go, through the top's stall and
    // request registers
    allowed = stall_seen[1] === 1'b0;
    stall_seen = {stall_seen[0], u_dut.req_stall};
    if (u_dut.req_stall === 1'b1)
      stall_cycles++;

    stimulus.req_valid = 1'b0;
    if (queue.size() > 0) begin
      if (queue[0].gap > 0) begin
        queue[0].gap--;
      end else if (allowed) begin
        automatic request_t request = queue.pop_front();
        stimulus.req_valid = 1'b1;
        stimulus.req_group = request.group;
        stimulus.req_line = request.line;
        stimulus.req_offset = request.offset;
        stimulus.req_port = request.port;
        stimulus.req_slot = request.slot;
        stimulus.req_depth = request.depth;
        sent++;
      end
    end

    // the top's burst queue sends at most one burst a cycle to the L1 and returns its credit a cycle later
    stimulus.burst_credit = credit_due;
    credit_due = 1'b0;
    if (hold > 0) begin
      hold--;
    end else if (bursts.size() > 0 && draw(cycle + 11000, issue_spacing) == 0) begin
      automatic burst_t burst = bursts.pop_front();
      automatic int count = $isunknown(burst.len) ? 1 : int'(burst.len) + 1;
      credit_due = 1'b1;
      for (int line = 0; line < count; line++)
        lines.push_back('{due: cycle + 4 + draw(cycle * 4 + line, 9), slot: burst.slot, line: burst.line + 2'(line)});
    end
    if (u_dut.burst_valid === 1'b1) begin
      bursts.push_back('{group: observed.burst_group, line: observed.burst_line, len: observed.burst_len, slot: observed.burst_slot});
      burst_count++;
    end

    // fill tags in any order among the lines that are due, each with a free staging line
    stimulus.fill_valid = 1'b0;
    if (stage_busy != '1) begin
      automatic int due [$];
      foreach (lines[index])
        if (lines[index].due <= cycle)
          due.push_back(index);
      if (due.size() > 0) begin
        automatic int pick = due[draw(cycle, due.size())];
        automatic int stage = 0;
        while (stage_busy[stage])
          stage++;
        stage_busy[stage] = 1'b1;
        stimulus.fill_valid = 1'b1;
        stimulus.fill_slot = lines[pick].slot;
        stimulus.fill_line = lines[pick].line;
        stimulus.fill_stage = 4'(stage);
        lines.delete(pick);
        fills++;
      end
    end

    // the top's drain queue: a record leaves after 1 to 3 cycles and returns its credit, and the last
    // record of a staging line, or one without data, frees that line
    stimulus.drain_credit = credits_owed > 0;
    if (credits_owed > 0)
      credits_owed--;
    if (records.size() > 0 && records[0].due <= cycle) begin
      automatic record_t record = records.pop_front();
      credits_owed++;
      if (record.last === 1'b1 || record.nodata === 1'b1) begin
        if ($isunknown(record.stage))
          lost_stages++;
        else
          stage_busy[record.stage] = 1'b0;
      end else if (record.last !== 1'b0 || record.nodata !== 1'b0) begin
        lost_stages++;
      end
    end
    if (u_dut.drain_valid === 1'b1) begin
      records.push_back('{due: cycle + 1 + draw(cycle + 9000, 3), stage: observed.drain_stage, last: observed.drain_last,
                          nodata: observed.drain_nodata});
      if (observed.drain_nodata === 1'b1)
        nodata_records++;
      else
        data_records++;
    end
  endtask

  task automatic run_traffic();
    queue_pool();
    while (queue.size() > 0 && running())
      step();
    queue_crowd();
    hold = CROWD_HOLD;
    issue_spacing = 1;
    while ((queue.size() > 0 || !drained()) && running())
      step();
    repeat (TAIL_CYCLES)
      step();
  endtask

  function automatic int traffic_verdict();
    automatic int failed = 0;
    $display("traffic: %0d of %0d requests sent, %0d records with data and %0d without, %0d bursts, %0d fill tags, %0d stall cycles, %0d cycles from %.3f ns",
             sent, REQUESTS, data_records, nodata_records, burst_count, fills, stall_cycles, cycle, traffic_start);
    if (sent != REQUESTS || data_records != sent || !drained()) begin
      $display("FAIL traffic: %s, %0d of %0d requests sent, %0d records with data, %0d lines and %0d records owed",
               stop_reason(), sent, REQUESTS, data_records, lines.size(), records.size());
      failed++;
    end
    if (lost_stages != 0) begin
      $display("FAIL traffic: %0d staging lines could not be freed, their drain records being unknown", lost_stages);
      failed++;
    end
    return failed;
  endfunction
`endif

  initial begin
    automatic int failed = 0;
    automatic int failed_outputs = 0;
    automatic int unknown_at_start = 0;

    // a start that is not unknown would prove nothing
    #0.1;
    for (int index = 0; index < CONTROL_COUNT; index++)
      if ($isunknown(control[index]))
        unknown_at_start++;
    $display("start: %0d of %0d control outputs unknown", unknown_at_start, CONTROL_COUNT);
    if (unknown_at_start == 0) begin
      $display("FAIL start: no control output is unknown before the first clock edge");
      failed++;
    end

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (CHECK_CYCLES) begin
          @(negedge clk);
          sample(1'b0);
        end
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (RING_CHECK_CYCLES) begin
          @(negedge ring_clk);
          sample(1'b1);
        end
      end
    join

    // traffic, with the ring outputs sampled beside it
    traffic = 1'b1;
    traffic_start = $realtime;
    fork
      begin
        run_traffic();
        traffic = 1'b0;
      end
      begin
        while (traffic) begin
          @(negedge ring_clk);
          if (traffic)
            sample(1'b1);
        end
      end
    join
    failed += traffic_verdict();

    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (samples[index] == 0 || traffic_samples[index] == 0 || unknown[index] != 0) begin
        failed_outputs++;
        if (samples[index] == 0 || traffic_samples[index] == 0)
          $display("FAIL %s: never sampled%s", CONTROL_NAME[index], samples[index] == 0 ? "" : " with traffic");
        else
          $display("FAIL %s: unknown in %0d of %0d samples after reset, first at %.3f ns%s", CONTROL_NAME[index],
                   unknown[index], samples[index], first_unknown[index],
                   first_cycle[index] < 0 ? " before the traffic" : $sformatf(", traffic cycle %0d", first_cycle[index]));
      end else begin
        $display("pass %s: known in all %0d samples after reset, %0d of them with traffic, %b at the end", CONTROL_NAME[index],
                 samples[index], traffic_samples[index], last_value[index]);
      end
    end

    if (failed == 0 && failed_outputs == 0)
      $display("PASS reset from unknown: %0d control outputs, %0d cycles of traffic", CONTROL_COUNT, cycle);
    else begin
      $display("FAIL reset from unknown: %0d of %0d control outputs, start or traffic checks failed: %0d", failed_outputs, CONTROL_COUNT, failed);
      $error("reset from unknown failed");
    end
    $finish;
  end

endmodule
