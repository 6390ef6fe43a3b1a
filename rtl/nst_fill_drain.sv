module nst_fill_drain (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fill_valid,
  input  logic [6:0]  fill_slot,
  input  logic [1:0]  fill_line,
  input  logic [3:0]  fill_stage,

  output logic        query,
  output logic [6:0]  query_slot,
  output logic [1:0]  query_line,
  input  logic        query_outstanding,
  input  logic [47:0] table_links,

  output logic        waiter_read,
  output logic [8:0]  waiter_pointer,
  input  logic [35:0] waiter_record,
  output logic        drain_read_next,
  output logic        drain_bank_next,
  output logic        free_valid,
  output logic [8:0]  free_pointer,

  input  logic        drain_credit,
  output logic        drain_valid,
  output logic [1:0]  drain_port,
  output logic [9:0]  drain_slot,
  output logic [5:0]  drain_depth,
  output logic [5:0]  drain_offset,
  output logic [3:0]  drain_stage,
  output logic        drain_last,
  output logic        drain_nodata,

  output logic        fill_pending_next,
  output logic        fill_dropped,
  output logic        record_sent,
  output logic        busy
);

  // fill tag queue
  logic [12:0] queue [16];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queue_count;
  logic [4:0]  queue_count_next;
  logic        dequeue;

  always_comb begin
    queue_count_next = queue_count;
    if (fill_valid && !dequeue) begin
      queue_count_next = queue_count + 5'd1;
    end else if (dequeue && !fill_valid) begin
      queue_count_next = queue_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (fill_valid) begin
        queue_write <= queue_write + 4'd1;
      end
      if (dequeue) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue[entry] <= '0;
      end else if (fill_valid && (queue_write == 4'(entry))) begin
        queue[entry] <= {fill_slot, fill_line, fill_stage};
      end
    end
  end

  // slot check and burst record read
  logic       head_valid;
  logic       head_outstanding;
  logic [1:0] head_line;
  logic [3:0] head_stage;
  logic       head_taken;

  assign dequeue = (queue_count != 5'd0) && (!head_valid || head_taken);
  assign query = dequeue;
  assign {query_slot, query_line} = queue[queue_read][12:4];
  assign fill_dropped = dequeue && !query_outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_outstanding <= 1'b0;
      head_line <= '0;
      head_stage <= '0;
    end else if (dequeue) begin
      head_valid <= 1'b1;
      head_outstanding <= query_outstanding;
      head_line <= query_line;
      head_stage <= queue[queue_read][3:0];
    end else if (head_taken) begin
      head_valid <= 1'b0;
    end
  end

  // a link is {valid, next valid, next bank, bank, index}
  logic [11:0] head_link;
  logic        head_has_list;

  assign head_link = table_links[12*head_line+:12];
  assign head_has_list = head_outstanding && head_link[11];

  // list walk
  logic [2:0]  credits;
  logic        credit_ok;
  logic        issue_read;
  logic        issue_nodata;
  logic        issue_bank;
  logic [3:0]  issue_stage;
  logic        issue_from_walk;
  logic        current_read;
  logic        current_nodata;
  logic        current_from_walk;
  logic [3:0]  current_stage;
  logic [10:0] current_link;
  logic        walk_valid;
  logic        walk_capture;
  logic        walk_bank;
  logic [3:0]  walk_stage;
  logic [10:0] walk_link;
  logic        walk_load;
  logic        pause;

  // a walk that stops for credit keeps its next link in walk_link, because a write can change the bank output
  assign credit_ok = credits != 3'd0;
  assign current_link = current_from_walk ? walk_link : waiter_record[34:24];
  assign waiter_read = current_read;
  assign waiter_pointer = current_link[8:0];

  always_comb begin
    issue_read = 1'b0;
    issue_nodata = 1'b0;
    issue_bank = 1'b0;
    issue_stage = current_stage;
    issue_from_walk = 1'b0;
    head_taken = 1'b0;
    walk_load = 1'b0;
    pause = 1'b0;
    if (current_read && current_link[10]) begin
      issue_bank = current_link[9];
      if (credit_ok) begin
        issue_read = 1'b1;
      end else begin
        pause = 1'b1;
      end
    end else if (walk_valid) begin
      issue_bank = walk_bank;
      issue_stage = walk_stage;
      issue_from_walk = 1'b1;
      issue_read = credit_ok;
    end else if (head_valid && credit_ok) begin
      head_taken = 1'b1;
      issue_stage = head_stage;
      if (head_has_list) begin
        issue_read = 1'b1;
        issue_bank = head_link[8];
        issue_from_walk = 1'b1;
        walk_load = 1'b1;
      end else begin
        issue_nodata = 1'b1;
      end
    end
  end

  logic head_valid_next;
  logic walk_valid_next;

  assign head_valid_next = dequeue || (head_valid && !head_taken);
  assign walk_valid_next = pause || (walk_valid && !(issue_from_walk && issue_read));

  assign drain_read_next = issue_read;
  assign drain_bank_next = issue_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_read <= 1'b0;
      current_nodata <= 1'b0;
      current_from_walk <= 1'b0;
      current_stage <= '0;
      walk_valid <= 1'b0;
      walk_capture <= 1'b0;
      walk_bank <= 1'b0;
      walk_stage <= '0;
      walk_link <= '0;
    end else begin
      current_read <= issue_read;
      current_nodata <= issue_nodata;
      current_from_walk <= issue_from_walk;
      current_stage <= issue_stage;
      walk_capture <= pause;
      walk_valid <= walk_valid_next;
      if (pause) begin
        walk_bank <= issue_bank;
        walk_stage <= current_stage;
      end
      if (walk_load) begin
        walk_link <= head_link[10:0];
      end else if (walk_capture) begin
        walk_link <= waiter_record[34:24];
      end
    end
  end

  // record stage
  logic       record_read;
  logic       record_nodata;
  logic [3:0] record_stage;
  logic [8:0] record_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_read <= 1'b0;
      record_nodata <= 1'b0;
      record_stage <= '0;
      record_pointer <= '0;
    end else begin
      record_read <= current_read;
      record_nodata <= current_nodata;
      record_stage <= current_stage;
      record_pointer <= waiter_pointer;
    end
  end

  assign free_valid = record_read;
  assign free_pointer = record_pointer;
  assign record_sent = record_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_port <= '0;
      drain_slot <= '0;
      drain_depth <= '0;
      drain_offset <= '0;
      drain_stage <= '0;
      drain_last <= 1'b0;
      drain_nodata <= 1'b0;
    end else begin
      drain_valid <= record_read || record_nodata;
      drain_port <= record_read ? waiter_record[23:22] : 2'd0;
      drain_slot <= record_read ? waiter_record[21:12] : 10'd0;
      drain_depth <= record_read ? waiter_record[11:6] : 6'd0;
      drain_offset <= record_read ? waiter_record[5:0] : 6'd0;
      drain_stage <= record_stage;
      drain_last <= record_nodata || (record_read && !waiter_record[35]);
      drain_nodata <= record_nodata;
    end
  end

  // drain credits
  logic issue;

  assign issue = issue_read || issue_nodata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd6;
    end else if (issue && !drain_credit) begin
      credits <= credits - 3'd1;
    end else if (drain_credit && !issue) begin
      credits <= credits + 3'd1;
    end
  end

  assign fill_pending_next = (queue_count_next != 5'd0) || head_valid_next || walk_valid_next || issue_read;
  assign busy = (queue_count != 5'd0) || head_valid || current_read || current_nodata || record_read || record_nodata || walk_valid || drain_valid || (credits != 3'd6);

  // The checks start after the first reset from the pin, because the start state
  // is arbitrary. At power-up the reset here can read low for two edges by chance
  // (the top's slice reset register and the slice's reset register start at random
  // values) while the top's credit and request registers are not reset; a chance
  // low further up, in the top's reset synchronizer, resets the top as well. A
  // reset from the pin holds it low for many more edges (16 cycles at least, from
  // the interface specification), so the checks wait for four low edges in a row.
  bit [2:0] reset_edges = 3'd0;
  bit       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (!rst_n && (reset_edges == 3'd3)) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(fill_valid && !dequeue && (queue_count == 5'd16)));
      assert (!(drain_credit && !issue && (credits == 3'd6)));
    end
  end

endmodule
