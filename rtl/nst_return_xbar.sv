module nst_return_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              stage_reserve,
  input  logic [511:0]      stage_data,
  output logic [3:0]        stage_index,
  output logic              stage_ready_one,
  output logic              stage_ready_two,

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

  // record: port, slot, depth, offset, staging line, last, no data
  localparam int PORT_HI = 29;
  localparam int SLOT_HI = 27;
  localparam int DEPTH_HI = 17;
  localparam int OFFSET_HI = 11;
  localparam int STAGE_HI = 5;
  localparam int LAST = 1;
  localparam int NODATA = 0;

  logic [15:0]             stage_free;
  logic [15:0]             stage_open;
  logic [15:0][511:0]      stage_line;
  logic [15:0]             stage_pick;
  logic [15:0]             stage_released;
  logic [7:0]              release_source;
  logic                    free_one;
  logic                    free_two;
  logic                    release_one;
  logic                    release_two;
  logic                    write_valid;
  logic [15:0]             write_pick;
  logic [15:0]             open_below;
  logic [7:0]              release_below;

  logic [3:0][5:0]         queue_valid;
  logic [3:0][5:0][29:0]   queue_entry;
  logic [3:0][2:0]         write_pointer;
  logic [3:0][2:0]         read_pointer;
  logic [3:0]              queue_empty;
  logic [3:0]              offer_valid;
  logic [3:0][29:0]        offer_entry;
  logic [3:0]              offer_nodata;
  logic [3:0]              queue_pop;

  logic [3:0]              drain_ok;
  logic [3:0]              pick_valid;
  logic [3:0][27:0]        pick_record;
  logic [3:0]              pick_drain;
  logic [3:0]              pick_hold;
  logic [3:0]              pick_last;
  logic [3:0]              pick_open;
  logic [3:0][3:0]         candidate;
  logic [3:0][3:0]         slice_grant;
  logic [3:0][3:0]         port_grant;
  logic [3:0]              port_take;
  logic [3:0][29:0]        port_record;
  logic [3:0][15:0]        offer_stage;
  logic [3:0][15:0]        port_stage;
  logic [3:0][3:0][15:0]   pick_stage;

  logic [3:0]              park_valid;
  logic [3:0][29:0]        park_entry;
  logic [3:0][15:0]        park_stage;
  logic [3:0]              park_line_open;
  logic [3:0][3:0]         park_candidate;
  logic [3:0][3:0]         park_grant;
  logic [3:0]              park_any;
  logic [3:0]              park_take;
  logic [3:0]              park_leave;
  logic [3:0]              offer_taken;
  logic [3:0]              offer_ok;
  logic [3:0]              offer_take;
  logic [3:0][29:0]        offer_record;
  logic [3:0][15:0]        offer_port_stage;
  logic [3:0][29:0]        park_record;
  logic [3:0][15:0]        park_port_stage;

  // staging lines: the lowest open line is reserved as the fill is accepted and written one
  // cycle later; the register of free lines clears a reserved line one cycle late, from the
  // registered pick, so that the reservation from the fill port reaches only one register
  assign stage_open = stage_free & ~(write_valid ? write_pick : 16'h0000);

  always_comb begin
    for (int line = 0; line < 16; line++) begin
      open_below[line] = |(stage_open & ((16'h0001 << line) - 16'h0001));
      stage_pick[line] = stage_open[line] & !open_below[line];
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_free <= '1;
      write_valid <= 1'b0;
    end else begin
      stage_free <= stage_open | stage_released;
      write_valid <= stage_reserve;
    end
  end

  always_ff @(posedge clk) begin
    write_pick <= stage_pick;
  end

  for (genvar line = 0; line < 16; line++) begin : g_stage
    logic         stage_clk;
    logic [511:0] stage_word;

    nst_icg u_icg (
      .clk         (clk),
      .enable      ((write_valid & write_pick[line]) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_word <= stage_data;
    end

    assign stage_line[line] = stage_word;
  end

  // fill ready of the next cycle, with and without a fill reserving a line in this cycle: the
  // lines freed in this cycle count, and are counted by their sources, which never free the
  // same line twice, to keep the staging index decode off this path
  assign release_source = {pick_drain & pick_last, offer_nodata};

  always_comb begin
    for (int source = 0; source < 8; source++) begin
      release_below[source] = |(release_source & ((8'h01 << source) - 8'h01));
    end
  end

  assign free_one = |stage_open;
  assign free_two = |(stage_open & ~stage_pick);
  assign release_one = |release_source;
  assign release_two = |(release_source & release_below);

  assign stage_ready_one = free_one | release_one;
  assign stage_ready_two = free_two | release_two | (free_one & release_one);

  // drain record queues, six entries to match the slice's six credits; a record that finds its
  // queue empty is offered in the cycle it arrives, so its credit returns one cycle earlier
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      queue_empty[slice] = !queue_valid[slice][read_pointer[slice]];
      if (queue_empty[slice]) begin
        offer_valid[slice] = drain_valid[slice];
        offer_entry[slice] = {drain_port[slice], drain_slot[slice], drain_depth[slice], drain_offset[slice], drain_stage[slice], drain_last[slice], drain_nodata[slice]};
      end else begin
        offer_valid[slice] = 1'b1;
        offer_entry[slice] = queue_entry[slice][read_pointer[slice]];
      end
      offer_nodata[slice] = offer_valid[slice] & offer_entry[slice][NODATA];
      // the last record of the parked record's line waits until the parked record has left
      offer_ok[slice] = offer_valid[slice] & !offer_entry[slice][NODATA] & !(park_valid[slice] & park_line_open[slice] & offer_entry[slice][LAST]);
      offer_stage[slice] = 16'h0001 << offer_entry[slice][STAGE_HI:STAGE_HI-3];
    end
  end

  // every record is written at the tail; a record taken as it arrives moves both pointers, so the
  // entry write enables do not wait for the port choice
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      offer_taken[slice] = 1'b0;
      for (int port = 0; port < 4; port++) begin
        offer_taken[slice] = offer_taken[slice] | port_grant[port][slice];
      end
      queue_pop[slice] = (park_valid[slice] & !park_leave[slice]) ? (offer_nodata[slice] | offer_taken[slice]) : offer_valid[slice];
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
          queue_valid[slice][write_pointer[slice]] <= !(queue_empty[slice] & queue_pop[slice]);
          write_pointer[slice] <= (write_pointer[slice] == 3'd5) ? 3'd0 : write_pointer[slice] + 3'd1;
        end
        if (queue_pop[slice]) begin
          if (!queue_empty[slice]) begin
            queue_valid[slice][read_pointer[slice]] <= 1'b0;
          end
          read_pointer[slice] <= (read_pointer[slice] == 3'd5) ? 3'd0 : read_pointer[slice] + 3'd1;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_credit <= '0;
    end else begin
      drain_credit <= queue_pop;
    end
  end

  // port choice, round-robin among the slices whose offered record names the port
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int slice = 0; slice < 4; slice++) begin
        candidate[port][slice] = offer_ok[slice] & (offer_entry[slice][PORT_HI:PORT_HI-1] == port[1:0]);
        park_candidate[port][slice] = park_valid[slice] & (park_entry[slice][PORT_HI:PORT_HI-1] == port[1:0]);
        park_stage[slice] = 16'h0001 << park_entry[slice][STAGE_HI:STAGE_HI-3];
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
      .advance (offer_take[port]),
      .grant   (slice_grant[port])
    );

    // parked records are older than every offered one and go first, round-robin among the slices;
    // their requests and grant come from registers alone
    nst_top_rr #(
      .WIDTH(4)
    ) u_park_rr (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (park_candidate[port]),
      .advance (park_take[port]),
      .grant   (park_grant[port])
    );
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      park_any[port] = |park_candidate[port];
      park_take[port] = pick_open[port] & park_any[port];
      offer_take[port] = pick_open[port] & !park_any[port] & (|candidate[port]);
      port_take[port] = park_take[port] | offer_take[port];
      port_grant[port] = (pick_open[port] & !park_any[port]) ? slice_grant[port] : 4'h0;
      offer_record[port] = '0;
      offer_port_stage[port] = '0;
      park_record[port] = '0;
      park_port_stage[port] = '0;
      for (int slice = 0; slice < 4; slice++) begin
        if (slice_grant[port][slice]) begin
          offer_record[port] = offer_record[port] | offer_entry[slice];
          offer_port_stage[port] = offer_port_stage[port] | offer_stage[slice];
        end
        if (park_grant[port][slice]) begin
          park_record[port] = park_record[port] | park_entry[slice];
          park_port_stage[port] = park_port_stage[port] | park_stage[slice];
        end
      end
      port_record[port] = park_any[port] ? park_record[port] : offer_record[port];
      port_stage[port] = park_any[port] ? park_port_stage[port] : offer_port_stage[port];
    end
  end

  // one parking register per slice: while it is empty or being left, the offered record leaves the
  // queue in any case, to a port or into the register, so that the record behind it is offered in the
  // next cycle; the parked records' port choice comes from registers, so this needs no late grant.
  // A parked record is older than everything in its queue, and the last record of its line waits
  // until it has left, so a line's last record still reaches a record register after every other
  // record of its line, and pick_hold keeps the line until they have all read it
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      park_leave[slice] = 1'b0;
      for (int port = 0; port < 4; port++) begin
        park_leave[slice] = park_leave[slice] | (park_take[port] & park_grant[port][slice]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (!park_valid[slice] | park_leave[slice]) begin
          park_valid[slice] <= offer_valid[slice] & !offer_entry[slice][NODATA] & !offer_taken[slice];
        end
      end
    end
  end

  // the register loads whenever it is empty or being left, and its valid bit says whether it took
  // a record. park_line_open: the parked record is not its line's last. The records behind it up to
  // that last are of its line, and the last cannot leave while it is parked, so the flag needs no
  // clearing before the parked record leaves
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!park_valid[slice] | park_leave[slice]) begin
        park_entry[slice] <= offer_entry[slice];
        park_line_open[slice] <= !offer_entry[slice][LAST];
      end
    end
  end

  // one record register per port; a buffer read owns the port in the cycle its data arrives, and a
  // waiting hit keeps the last free response entry for itself
  // a last record stays while an earlier record of its line waits in another register, so the line is
  // never freed before every record has read it
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      drain_ok[port] = !read_ports[port] & ((response_count[port] == 2'd0) | ((response_count[port] == 2'd1) & hit_queue_empty[port]));
    end
    for (int port = 0; port < 4; port++) begin
      pick_hold[port] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if ((other != port) && pick_valid[other] && !drain_ok[other] && (pick_record[other][STAGE_HI:STAGE_HI-3] == pick_record[port][STAGE_HI:STAGE_HI-3])) begin
          pick_hold[port] = pick_record[port][LAST];
        end
      end
      pick_last[port] = pick_record[port][LAST];
      pick_drain[port] = pick_valid[port] & drain_ok[port] & !pick_hold[port];
      pick_open[port] = !pick_valid[port] | pick_drain[port];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= '0;
    end else begin
      pick_valid <= port_take | (pick_valid & ~pick_drain);
    end
  end

  // The staging line of each record register is also kept one-hot, in one copy for each quarter
  // of the line, so that no select drives more than 128 bits of the path into the response registers.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (port_take[port]) begin
        pick_record[port] <= port_record[port][27:0];
        pick_stage[port] <= {4{port_stage[port]}};
      end
    end
  end

  // the line is freed as its last record enters the response buffer, or by a record without data
  always_comb begin
    stage_released = '0;
    for (int port = 0; port < 4; port++) begin
      if (pick_drain[port] & pick_record[port][LAST]) begin
        stage_released[pick_record[port][STAGE_HI:STAGE_HI-3]] = 1'b1;
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (offer_nodata[slice]) begin
        stage_released[offer_entry[slice][STAGE_HI:STAGE_HI-3]] = 1'b1;
      end
    end
  end

  // staging read and response enqueue
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      enqueue_valid[port] = read_ports[port] | pick_drain[port];
      if (read_ports[port]) begin
        enqueue_data[port] = read_data;
        enqueue_slot[port] = read_slot[port];
        enqueue_depth[port] = read_depth[port];
        enqueue_offset[port] = read_offset[port];
      end else begin
        enqueue_data[port] = '0;
        for (int quarter = 0; quarter < 4; quarter++) begin
          for (int line = 0; line < 16; line++) begin
            enqueue_data[port][quarter*128 +: 128] = enqueue_data[port][quarter*128 +: 128] | (stage_line[line][quarter*128 +: 128] & {128{pick_stage[port][quarter][line]}});
          end
        end
        enqueue_slot[port] = pick_record[port][SLOT_HI:SLOT_HI-9];
        enqueue_depth[port] = pick_record[port][DEPTH_HI:DEPTH_HI-5];
        enqueue_offset[port] = pick_record[port][OFFSET_HI:OFFSET_HI-5];
      end
    end
  end

  // checks
  logic [15:0]             release_seen;
  logic                    release_twice;

  always_comb begin
    release_seen = '0;
    release_twice = 1'b0;
    for (int port = 0; port < 4; port++) begin
      if (pick_drain[port] & pick_record[port][LAST]) begin
        release_twice = release_twice | release_seen[pick_record[port][STAGE_HI:STAGE_HI-3]];
        release_seen[pick_record[port][STAGE_HI:STAGE_HI-3]] = 1'b1;
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (offer_nodata[slice]) begin
        release_twice = release_twice | release_seen[offer_entry[slice][STAGE_HI:STAGE_HI-3]];
        release_seen[offer_entry[slice][STAGE_HI:STAGE_HI-3]] = 1'b1;
      end
    end
  end

  stage_free_twice: assert property (@(posedge clk) disable iff (!rst_n) !release_twice && ((stage_released & stage_open) == 16'h0000));
  stage_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(write_valid & !(|write_pick)));
  record_overflow: assert property (@(posedge clk) disable iff (!rst_n) (drain_valid & {queue_valid[3][write_pointer[3]], queue_valid[2][write_pointer[2]], queue_valid[1][write_pointer[1]], queue_valid[0][write_pointer[0]]}) == 4'h0);
  port_collision: assert property (@(posedge clk) disable iff (!rst_n) (read_ports & pick_drain) == 4'h0);

  // The hold on a parked line's last record assumes that a slice sends the records of one line
  // back to back, so the record behind an open parked record is of the same line.
  for (genvar slice = 0; slice < 4; slice++) begin : g_park_check
    park_same_line: assert property (@(posedge clk) disable iff (!rst_n)
      (park_valid[slice] & park_line_open[slice] & offer_valid[slice]) |->
      (!offer_entry[slice][NODATA] && (offer_entry[slice][STAGE_HI:STAGE_HI-3] == park_entry[slice][STAGE_HI:STAGE_HI-3])));
  end

endmodule
