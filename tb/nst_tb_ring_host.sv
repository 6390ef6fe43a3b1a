module nst_tb_ring_host #(
  parameter int FIRST_STATION = 0,
  parameter int LAST_STATION = 4,
  parameter int LATENCY = 5
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);
  import nst_ref_pkg::*;

  int errors = 0;
  int first_station = FIRST_STATION;
  int last_station = LAST_STATION;
  bit strict = 1;
  bit listening = 1;
  longint ring_cycle = 0;

  logic [8:0] transmit_queue[$];
  int frames_queued = 0;
  int frames_sent = 0;
  int frames_received = 0;
  longint sent_cycle[int];
  logic [47:0] sent_frame[int];
  longint received_cycle[int];
  logic [47:0] received_frame[int];
  logic [7:0] partial[$];
  int valid_run = 0;
  int reset_edges = 0;
  int reset_active_edges = 0;
  int quiet_cycles = 0;
  int valid_run_in = 0;

  function automatic void error(string text);
    errors++;
    $display("ERROR %0t ring: %s", $time, text);
  endfunction

  // transmit
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (transmit_queue.size() > 0) begin
      logic [8:0] entry;
      entry = transmit_queue.pop_front();
      ring_in_valid <= entry[8];
      ring_in_data <= entry[7:0];
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
    end
  end

  // A frame is queued as six valid bytes and one gap, so the first valid
  // byte after a gap is a header.
  always @(posedge ring_clk) begin
    if (ring_in_valid && valid_run_in == 0) begin
      sent_cycle[frames_sent] = ring_cycle;
      frames_sent++;
    end
    valid_run_in <= ring_in_valid ? valid_run_in + 1 : 0;
  end

  // receive
  always @(posedge ring_clk) begin
    if (!listening) begin
      partial.delete();
      valid_run <= 0;
    end else if (!ring_rst_n) begin
      reset_edges <= reset_edges + 1;
      quiet_cycles <= RING_QUIET_AFTER_RESET;
      partial.delete();
      valid_run <= 0;
      if (reset_edges > 0 && ring_out_valid)
        reset_active_edges <= reset_active_edges + 1;
      else if (reset_active_edges > 0) begin
        error($sformatf("ring_out_valid high at %0d ring_clk edges after the first with ring_rst_n low", reset_active_edges));
        reset_active_edges <= 0;
      end
    end else begin
      reset_edges <= 0;
      if (reset_active_edges > 0) begin
        error($sformatf("ring_out_valid high through the ring reset, from the second ring_clk edge with ring_rst_n low"));
        reset_active_edges <= 0;
      end
      if (quiet_cycles > 0) begin
        quiet_cycles <= quiet_cycles - 1;
        if (ring_out_valid)
          error("ring_out_valid high within 4 cycles after ring reset");
      end
      if (ring_out_valid) begin
        partial.push_back(ring_out_data);
        valid_run <= valid_run + 1;
        if (valid_run >= 6)
          error("ring_out_valid high for more than six cycles");
        if (partial.size() == 6) begin
          received_frame[frames_received] = {partial[5], partial[4], partial[3], partial[2], partial[1], partial[0]};
          received_cycle[frames_received] = ring_cycle - 5;
          frames_received++;
          partial.delete();
        end
      end else begin
        valid_run <= 0;
        if (partial.size() != 0) begin
          error($sformatf("frame of %0d bytes on ring_out", partial.size()));
          partial.delete();
        end
      end
    end
  end

  function automatic int queue_frame(logic [7:0] header, logic [7:0] address, logic [31:0] data);
    int index;
    index = frames_queued;
    frames_queued++;
    sent_frame[index] = {data, address, header};
    transmit_queue.push_back({1'b1, header});
    transmit_queue.push_back({1'b1, address});
    for (int part = 0; part < 4; part++)
      transmit_queue.push_back({1'b1, data[part*8 +: 8]});
    transmit_queue.push_back(9'h000);
    return index;
  endfunction

  task automatic wait_frame(int index, output logic [47:0] frame, output bit lost);
    int waited;
    waited = 0;
    lost = 0;
    while (!received_frame.exists(index)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        error($sformatf("frame %0d never came back", index));
        lost = 1;
        frame = '0;
        return;
      end
    end
    frame = received_frame[index];
    if (strict && received_cycle[index] - sent_cycle[index] != LATENCY)
      error($sformatf("frame came back after %0d ring cycles, expected %0d",
                      received_cycle[index] - sent_cycle[index], LATENCY));
  endtask

  function automatic bit addressed(logic [7:0] header);
    return int'(header[7:5]) >= first_station && int'(header[7:5]) <= last_station;
  endfunction

  // checks one returned frame, and gives its status and data
  function automatic void check_frame(logic [47:0] sent, logic [47:0] back, output logic [2:0] status,
                                      output logic [31:0] data);
    logic [1:0] command;
    status = back[2:0];
    data = back[47:16];
    command = sent[4:3];
    if (back[15:3] !== sent[15:3])
      error($sformatf("frame header or address changed: sent %h, got %h", sent[15:0], back[15:0]));
    if (!addressed(sent[7:0]) || command == RING_NOP) begin
      if (!addressed(sent[7:0]) && back !== sent)
        error($sformatf("frame for station %0d changed: sent %h, got %h", sent[7:5], sent, back));
      if (addressed(sent[7:0]) && back[47:16] !== sent[47:16])
        error($sformatf("NOP frame data changed: sent %h, got %h", sent, back));
      return;
    end
    if (command == RING_FETCH) begin
      if (status[STATUS_ACCEPT])
        error($sformatf("FETCH to station %0d returned accept", sent[7:5]));
      if (status[STATUS_DONE] && status[STATUS_BUSY])
        error($sformatf("FETCH to station %0d returned done and busy", sent[7:5]));
      if (!status[STATUS_DONE] && back[47:16] !== sent[47:16])
        error($sformatf("FETCH to station %0d not done but data changed", sent[7:5]));
    end else begin
      if (status[STATUS_DONE])
        error($sformatf("%s to station %0d returned done", command == RING_READ ? "READ" : "WRITE", sent[7:5]));
      if (status[STATUS_ACCEPT] == status[STATUS_BUSY])
        error($sformatf("%s to station %0d returned status %b", command == RING_READ ? "READ" : "WRITE",
                        sent[7:5], status));
      if (back[47:16] !== sent[47:16])
        error($sformatf("data of a %s frame changed", command == RING_READ ? "READ" : "WRITE"));
    end
  endfunction

  task automatic run_transfer(int station, logic [1:0] command, logic [7:0] address, logic [31:0] data,
                              output logic [2:0] status, output logic [31:0] result);
    int index;
    logic [47:0] back;
    bit lost;
    index = queue_frame({3'(station), command, 3'b000}, address, data);
    wait_frame(index, back, lost);
    if (lost) begin
      status = 3'b000;
      result = 32'h0;
      return;
    end
    check_frame(sent_frame[index], back, status, result);
  endtask

  // one register access to each listed station, pipelined over the ring
  task automatic run_access(int stations[$], logic [1:0] command, logic [7:0] address, logic [31:0] values[$],
                            output logic [31:0] results[$]);
    int read_index[$];
    int fetch_index[$];
    bit taken[$];
    bit done[$];
    logic [47:0] back;
    logic [2:0] status;
    logic [31:0] data;
    bit lost;
    int tries;
    longint access_cycle[$];

    results = {};
    foreach (stations[position]) begin
      taken.push_back(0);
      done.push_back(0);
      results.push_back(32'h0);
      access_cycle.push_back(0);
    end

    tries = 0;
    while (1) begin
      bit all_taken;
      read_index = {};
      foreach (stations[position])
        read_index.push_back(taken[position] ? -1
                             : queue_frame({3'(stations[position]), command, 3'b000}, address, values[position]));
      foreach (stations[position])
        if (read_index[position] >= 0) begin
          wait_frame(read_index[position], back, lost);
          if (lost)
            return;
          check_frame(sent_frame[read_index[position]], back, status, data);
          if (status[STATUS_ACCEPT]) begin
            taken[position] = 1;
            access_cycle[position] = sent_cycle[read_index[position]];
          end
        end
      all_taken = 1;
      foreach (taken[position])
        all_taken &= taken[position];
      if (all_taken)
        break;
      tries++;
      if (tries > 40) begin
        error($sformatf("station stays busy for %s", register_name(stations[0], address)));
        return;
      end
      repeat (4) @(posedge ring_clk);
    end

    // fetch until done; the first fetch passes each station after the access bound
    begin
      longint latest;
      latest = 0;
      foreach (access_cycle[position])
        latest = access_cycle[position] > latest ? access_cycle[position] : latest;
      while (ring_cycle < latest + RING_ACCESS_MAX)
        @(posedge ring_clk);
    end
    tries = 0;
    while (1) begin
      bit all_done;
      fetch_index = {};
      foreach (stations[position])
        fetch_index.push_back(done[position] ? -1
                              : queue_frame({3'(stations[position]), RING_FETCH, 3'b000}, address, 32'h0));
      foreach (stations[position])
        if (fetch_index[position] >= 0) begin
          wait_frame(fetch_index[position], back, lost);
          if (lost)
            return;
          check_frame(sent_frame[fetch_index[position]], back, status, data);
          if (status[STATUS_DONE]) begin
            done[position] = 1;
            results[position] = data;
          end else if (strict && tries == 0) begin
            error($sformatf("%s not done %0d ring cycles after its access",
                            register_name(stations[position], address),
                            sent_cycle[fetch_index[position]] - access_cycle[position]));
          end
        end
      all_done = 1;
      foreach (done[position])
        all_done &= done[position];
      if (all_done)
        break;
      tries++;
      if (tries > 60) begin
        error($sformatf("access to %s never done", register_name(stations[0], address)));
        return;
      end
      repeat (4) @(posedge ring_clk);
    end
  endtask

  // Every access runs in the one server process below, so callers from
  // several processes take turns and the access code is built once.
  typedef enum int {JOB_ACCESS, JOB_TRANSFER} job_kind_t;

  job_kind_t job_kind[$];
  int job_id[$];
  int job_mask[$];
  logic [1:0] job_command[$];
  logic [7:0] job_address[$];
  logic [4:0][31:0] job_values[$];
  int jobs_posted = 0;
  bit job_done[int];
  logic [4:0][31:0] job_results[int];
  logic [2:0] job_status[int];

  initial begin
    forever begin
      job_kind_t kind;
      int id;
      int mask;
      logic [1:0] command;
      logic [7:0] address;
      logic [4:0][31:0] values;
      logic [4:0][31:0] packed_results;
      int stations[$];
      logic [31:0] value_list[$];
      logic [31:0] results[$];
      logic [2:0] status;
      logic [31:0] result;
      while (job_id.size() == 0)
        @(posedge ring_clk);
      kind = job_kind.pop_front();
      id = job_id.pop_front();
      mask = job_mask.pop_front();
      command = job_command.pop_front();
      address = job_address.pop_front();
      values = job_values.pop_front();
      packed_results = '0;
      status = 3'b000;
      if (kind == JOB_TRANSFER) begin
        for (int station = 0; station < 8; station++)
          if (mask[station]) begin
            run_transfer(station, command, address, values[0], status, result);
            packed_results[0] = result;
          end
      end else begin
        stations = {};
        value_list = {};
        for (int station = 0; station < 8; station++)
          if (mask[station]) begin
            stations.push_back(station);
            value_list.push_back(values[stations.size() - 1]);
          end
        run_access(stations, command, address, value_list, results);
        foreach (results[position])
          packed_results[position] = results[position];
      end
      job_results[id] = packed_results;
      job_status[id] = status;
      job_done[id] = 1;
    end
  end

  task automatic post(job_kind_t kind, int mask, logic [1:0] command, logic [7:0] address,
                      logic [4:0][31:0] values, output logic [4:0][31:0] results, output logic [2:0] status);
    int id;
    id = jobs_posted;
    jobs_posted++;
    job_kind.push_back(kind);
    job_id.push_back(id);
    job_mask.push_back(mask);
    job_command.push_back(command);
    job_address.push_back(address);
    job_values.push_back(values);
    while (!job_done.exists(id))
      @(posedge ring_clk);
    results = job_results[id];
    status = job_status[id];
    job_done.delete(id);
    job_results.delete(id);
    job_status.delete(id);
  endtask

  task automatic transfer(int station, logic [1:0] command, logic [7:0] address, logic [31:0] data,
                          output logic [2:0] status, output logic [31:0] result);
    logic [4:0][31:0] values;
    logic [4:0][31:0] results;
    values = '0;
    values[0] = data;
    post(JOB_TRANSFER, 1 << station, command, address, values, results, status);
    result = results[0];
  endtask

  task automatic read_register(int station, logic [7:0] address, output logic [31:0] value);
    logic [4:0][31:0] results;
    logic [2:0] status;
    post(JOB_ACCESS, 1 << station, RING_READ, address, '0, results, status);
    value = results[0];
  endtask

  task automatic write_register(int station, logic [7:0] address, logic [31:0] value);
    logic [4:0][31:0] values;
    logic [4:0][31:0] results;
    logic [2:0] status;
    values = '0;
    values[0] = value;
    post(JOB_ACCESS, 1 << station, RING_WRITE, address, values, results, status);
  endtask

  // one address of every station in one pass
  task automatic read_all(logic [7:0] address, output logic [4:0][31:0] values);
    logic [2:0] status;
    post(JOB_ACCESS, ((1 << (last_station + 1)) - 1) & ~((1 << first_station) - 1), RING_READ, address, '0,
         values, status);
  endtask

  task automatic write_all(logic [7:0] address, logic [4:0][31:0] values);
    logic [4:0][31:0] results;
    logic [2:0] status;
    post(JOB_ACCESS, ((1 << (last_station + 1)) - 1) & ~((1 << first_station) - 1), RING_WRITE, address, values,
         results, status);
  endtask

  // a frame that nobody waits for, cut by a reset in the tests of that reset
  function automatic void send_frame(int station, logic [1:0] command, logic [7:0] address, logic [31:0] data);
    void'(queue_frame({3'(station), command, 3'b000}, address, data));
  endfunction

  // Frames cut by a ring reset never return. Wait for the ring to empty and
  // take the next frame sent as the next one to come back.
  task automatic flush();
    while (transmit_queue.size() != 0)
      @(posedge ring_clk);
    repeat (LATENCY + 12) @(posedge ring_clk);
    received_frame.delete();
    received_cycle.delete();
    frames_received = frames_queued;
    frames_sent = frames_queued;
  endtask


  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  end

endmodule
