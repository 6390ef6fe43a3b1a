module nst_pf_buffer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       hit_valid,
  input  logic [3:0][5:0]  hit_index,
  input  logic [3:0][9:0]  hit_slot,
  input  logic [3:0][5:0]  hit_depth,
  input  logic [3:0][5:0]  hit_offset,
  output logic [3:0]       hit_taken,
  output logic [3:0]       hit_queue_full,
  output logic [3:0]       hit_queue_empty,
  output logic [15:0]      pinned,

  input  logic             fill_write,
  input  logic [5:0]       fill_index,
  input  logic [511:0]     fill_data,

  input  logic [3:0][1:0]  response_count,
  output logic [3:0]       read_ports,
  output logic [511:0]     read_data,
  output logic [3:0][9:0]  read_slot,
  output logic [3:0][5:0]  read_depth,
  output logic [3:0][5:0]  read_offset
);

  // queue entry: buffer line, slot, depth, offset
  logic [3:0][3:0]       queue_valid;
  logic [3:0][3:0][27:0] queue_entry;
  logic [3:0][1:0]       write_pointer;
  logic [3:0][1:0]       read_pointer;

  logic [3:0]            head_valid;
  logic [3:0][27:0]      head_entry;
  logic [3:0]            eligible;
  logic [3:0]            first;
  logic [3:0]            served;
  logic                  read_enable;
  logic [5:0]            read_index;
  logic                  memory_enable;
  logic [5:0]            memory_address;

  // hit queues
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      head_valid[port] = queue_valid[port][read_pointer[port]];
      head_entry[port] = queue_entry[port][read_pointer[port]];
      hit_queue_full[port] = &queue_valid[port];
      hit_queue_empty[port] = ~|queue_valid[port];
      hit_taken[port] = hit_valid[port] & !hit_queue_full[port];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (hit_taken[port]) begin
          queue_valid[port][write_pointer[port]] <= 1'b1;
          write_pointer[port] <= write_pointer[port] + 2'd1;
        end
        if (served[port]) begin
          queue_valid[port][read_pointer[port]] <= 1'b0;
          read_pointer[port] <= read_pointer[port] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (hit_taken[port]) begin
        queue_entry[port][write_pointer[port]] <= {hit_index[port], hit_slot[port], hit_depth[port], hit_offset[port]};
      end
    end
  end

  // an entry with a queued or arriving hit is not replaced
  always_comb begin
    pinned = '0;
    for (int port = 0; port < 4; port++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (queue_valid[port][slot]) begin
          pinned[queue_entry[port][slot][27:24]] = 1'b1;
        end
      end
      if (hit_valid[port]) begin
        pinned[hit_index[port][5:2]] = 1'b1;
      end
    end
  end

  // read choice; the response buffer must have room when the data arrives
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      eligible[port] = head_valid[port] & ((response_count[port] == 2'd0) | ((response_count[port] == 2'd1) & !read_ports[port]));
    end
  end

  assign read_enable = !fill_write & (|eligible);

  nst_top_rr #(
    .WIDTH(4)
  ) u_read_rr (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (read_enable),
    .grant   (first)
  );

  always_comb begin
    read_index = 6'd0;
    for (int port = 0; port < 4; port++) begin
      if (first[port]) begin
        read_index = read_index | head_entry[port][27:22];
      end
    end
  end

  // one read serves every port whose head names the same line
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      served[port] = read_enable & eligible[port] & (head_entry[port][27:22] == read_index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ports <= '0;
    end else begin
      read_ports <= served;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (served[port]) begin
        read_slot[port] <= head_entry[port][21:12];
        read_depth[port] <= head_entry[port][11:6];
        read_offset[port] <= head_entry[port][5:0];
      end
    end
  end

  // buffer memory, fills first
  assign memory_enable = fill_write | read_enable;
  assign memory_address = fill_write ? fill_index : read_index;

  nst_sram_64x256 u_buf_lo (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (fill_write),
    .addr  (memory_address),
    .wdata (fill_data[255:0]),
    .rdata (read_data[255:0])
  );

  nst_sram_64x256 u_buf_hi (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (fill_write),
    .addr  (memory_address),
    .wdata (fill_data[511:256]),
    .rdata (read_data[511:256])
  );

  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n) (hit_valid & hit_queue_full & hit_taken) == 4'h0);
  served_has_head: assert property (@(posedge clk) disable iff (!rst_n) (served & ~head_valid) == 4'h0);

endmodule
