module nst_return_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              stage_write,
  input  logic [511:0]      stage_data,
  output logic [3:0]        stage_index,
  output logic              stage_available,
  output logic              stage_spare,

  input  logic [3:0]        drain_valid,
  input  logic [3:0][1:0]   drain_port,
  input  logic [3:0][9:0]   drain_slot,
  input  logic [3:0][5:0]   drain_depth,
  input  logic [3:0][5:0]   drain_offset,
  input  logic [3:0][3:0]   drain_stage,
  input  logic [3:0]        drain_last,
  input  logic [3:0]        drain_nodata,
  output logic [3:0]        drain_credit,

  input  logic [3:0]        read_ports,
  input  logic [511:0]      read_data,
  input  logic [3:0][9:0]   read_slot,
  input  logic [3:0][5:0]   read_depth,
  input  logic [3:0][5:0]   read_offset,
  input  logic [3:0][1:0]   response_count,
  input  logic [3:0]        hit_queue_empty,

  output logic [3:0]        enqueue_valid,
  output logic [3:0][511:0] enqueue_data,
  output logic [3:0][9:0]   enqueue_slot,
  output logic [3:0][5:0]   enqueue_depth,
  output logic [3:0][5:0]   enqueue_offset
);

  logic [15:0]            stage_free;
  logic [15:0][511:0]     stage_line;
  logic [15:0]            stage_load;
  logic [15:0]            stage_pick;
  logic [15:0]            stage_remaining;
  logic [15:0]            stage_released;
  logic                   pick_seen;
  logic                   remaining_seen;
  logic                   remaining_twice;

  // record: port, slot, depth, offset, staging line, last, no data
  logic [3:0][3:0]        queue_valid;
  logic [3:0][3:0][29:0]  queue_entry;
  logic [3:0][1:0]        write_pointer;
  logic [3:0][1:0]        read_pointer;
  logic [3:0]             head_valid;
  logic [3:0][29:0]       head_entry;
  logic [3:0]             head_nodata;
  logic [3:0]             queue_pop;

  logic [3:0]             drain_ok;
  logic [3:0][3:0]        candidate;
  logic [3:0][3:0]        port_grant;
  logic [3:0]             port_take;
  logic [3:0][29:0]       port_record;
  logic [3:0][15:0]       port_select;
  logic [3:0][511:0]      stage_read;
  logic [15:0]            release_seen;
  logic                   release_twice;

  // staging lines, lowest free line first
  always_comb begin
    pick_seen = 1'b0;
    for (int line = 0; line < 16; line++) begin
      stage_pick[line] = stage_free[line] & !pick_seen;
      pick_seen = pick_seen | stage_free[line];
    end
  end

  always_comb begin
    stage_index = 4'd0;
    for (int line = 0; line < 16; line++) begin
      if (stage_pick[line]) begin
        stage_index = stage_index | line[3:0];
      end
    end
  end

  assign stage_load = stage_write ? stage_pick : 16'h0000;
  assign stage_remaining = stage_free & ~stage_load;

  always_comb begin
    remaining_seen = 1'b0;
    remaining_twice = 1'b0;
    for (int line = 0; line < 16; line++) begin
      remaining_twice = remaining_twice | (remaining_seen & stage_remaining[line]);
      remaining_seen = remaining_seen | stage_remaining[line];
    end
  end

  assign stage_available = remaining_seen;
  assign stage_spare = remaining_twice;

  for (genvar line = 0; line < 16; line++) begin : g_stage
    logic         stage_clk;
    logic [511:0] stage_word;

    nst_icg u_icg (
      .clk         (clk),
      .enable      (stage_load[line] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_word <= stage_data;
    end

    assign stage_line[line] = stage_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_free <= '1;
    end else begin
      stage_free <= stage_remaining | stage_released;
    end
  end

  // drain record queues, four entries to match the slice's four credits
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      head_valid[slice] = queue_valid[slice][read_pointer[slice]];
      head_entry[slice] = queue_entry[slice][read_pointer[slice]];
      head_nodata[slice] = head_valid[slice] & head_entry[slice][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (drain_valid[slice]) begin
          queue_valid[slice][write_pointer[slice]] <= 1'b1;
          write_pointer[slice] <= write_pointer[slice] + 2'd1;
        end
        if (queue_pop[slice]) begin
          queue_valid[slice][read_pointer[slice]] <= 1'b0;
          read_pointer[slice] <= read_pointer[slice] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (drain_valid[slice]) begin
        queue_entry[slice][write_pointer[slice]] <= {drain_port[slice], drain_slot[slice], drain_depth[slice], drain_offset[slice], drain_stage[slice], drain_last[slice], drain_nodata[slice]};
      end
    end
  end

  // a buffer read owns the port in the cycle its data arrives, and a waiting hit
  // keeps the last free response entry for itself
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      drain_ok[port] = !read_ports[port] & ((response_count[port] == 2'd0) | ((response_count[port] == 2'd1) & hit_queue_empty[port]));
      for (int slice = 0; slice < 4; slice++) begin
        candidate[port][slice] = drain_ok[port] & head_valid[slice] & !head_entry[slice][0] & (head_entry[slice][29:28] == port[1:0]);
      end
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    nst_top_rr #(
      .WIDTH(4)
    ) u_slice_rr (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (candidate[port]),
      .advance (port_take[port]),
      .grant   (port_grant[port])
    );
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      port_take[port] = |candidate[port];
      port_record[port] = '0;
      for (int slice = 0; slice < 4; slice++) begin
        if (port_grant[port][slice]) begin
          port_record[port] = port_record[port] | head_entry[slice];
        end
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      queue_pop[slice] = head_nodata[slice];
      for (int port = 0; port < 4; port++) begin
        queue_pop[slice] = queue_pop[slice] | port_grant[port][slice];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_credit <= '0;
    end else begin
      drain_credit <= queue_pop;
    end
  end

  // a line is released by the record marked last as it is taken, or by a record without data
  always_comb begin
    stage_released = '0;
    for (int port = 0; port < 4; port++) begin
      if (port_take[port] & port_record[port][1]) begin
        stage_released[port_record[port][5:2]] = 1'b1;
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (head_nodata[slice]) begin
        stage_released[head_entry[slice][5:2]] = 1'b1;
      end
    end
  end

  // staging read and response enqueue
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      port_select[port] = 16'h0001 << port_record[port][5:2];
      stage_read[port] = '0;
      for (int line = 0; line < 16; line++) begin
        stage_read[port] = stage_read[port] | (stage_line[line] & {512{port_select[port][line]}});
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      enqueue_valid[port] = read_ports[port] | port_take[port];
      if (read_ports[port]) begin
        enqueue_data[port] = read_data;
        enqueue_slot[port] = read_slot[port];
        enqueue_depth[port] = read_depth[port];
        enqueue_offset[port] = read_offset[port];
      end else begin
        enqueue_data[port] = stage_read[port];
        enqueue_slot[port] = port_record[port][27:18];
        enqueue_depth[port] = port_record[port][17:12];
        enqueue_offset[port] = port_record[port][11:6];
      end
    end
  end

  // checks
  always_comb begin
    release_seen = '0;
    release_twice = 1'b0;
    for (int port = 0; port < 4; port++) begin
      if (port_take[port] & port_record[port][1]) begin
        release_twice = release_twice | release_seen[port_record[port][5:2]];
        release_seen[port_record[port][5:2]] = 1'b1;
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (head_nodata[slice]) begin
        release_twice = release_twice | release_seen[head_entry[slice][5:2]];
        release_seen[head_entry[slice][5:2]] = 1'b1;
      end
    end
  end

  stage_free_twice: assert property (@(posedge clk) disable iff (!rst_n) !release_twice && ((stage_released & stage_free) == 16'h0000));
  stage_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(stage_write & !(|stage_free)));
  record_overflow: assert property (@(posedge clk) disable iff (!rst_n) (drain_valid & {queue_valid[3][write_pointer[3]], queue_valid[2][write_pointer[2]], queue_valid[1][write_pointer[1]], queue_valid[0][write_pointer[0]]}) == 4'h0);
  port_collision: assert property (@(posedge clk) disable iff (!rst_n) (read_ports & port_take) == 4'h0);

endmodule
