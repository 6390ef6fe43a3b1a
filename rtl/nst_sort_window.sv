module nst_sort_window #(
  parameter int WINDOW_DEPTH = 53
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic [39:0] req_group,
  input  logic [1:0]  req_line,
  input  logic [8:0]  alloc_pointer,
  output logic        merge,
  output logic        link_valid,
  output logic [10:0] link_pointer,

  input  logic        pop_allowed,
  output logic        pop,
  output logic [39:0] pop_group,
  output logic [3:0]  pop_mask,
  output logic [43:0] pop_heads,

  input  logic [7:0]  age_epoch,
  output logic        age_drain,
  output logic        age_drain_next,
  output logic        age_drain_start,

  output logic [7:0]  used,
  output logic        empty,
  output logic        low_next
);

  localparam int COUNT_WIDTH = $clog2(WINDOW_DEPTH + 1);

  // a head is {next valid, next bank, bank, index}. The next fields tell the drain its following bank one cycle early.
  logic        entry_valid [WINDOW_DEPTH];
  logic [39:0] entry_group [WINDOW_DEPTH];
  logic [3:0]  entry_mask [WINDOW_DEPTH];
  logic [43:0] entry_heads [WINDOW_DEPTH];
  logic        entry_age [WINDOW_DEPTH];

  logic [COUNT_WIDTH-1:0] count;
  logic [7:0]             pop_count;

  // compare against every entry
  logic [WINDOW_DEPTH-1:0] equal;
  logic [WINDOW_DEPTH-1:0] less;
  logic [WINDOW_DEPTH+1:0] below;
  logic [WINDOW_DEPTH-1:0] merge_hit;
  logic                    insert;

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_compare
    logic entry_less;
    logic entry_equal;

    nst_slice_compare #(
      .WIDTH (40)
    ) u_compare (
      .entry (entry_group[i]),
      .key   (req_group),
      .less  (entry_less),
      .equal (entry_equal)
    );

    assign less[i] = entry_valid[i] && entry_less;
    assign equal[i] = entry_valid[i] && entry_equal;
  end

  assign pop = entry_valid[0] && pop_allowed;

  // the popping entry counts as below the request, so a request for its group becomes a new entry
  assign below[0] = 1'b1;
  assign below[1] = less[0] || pop;
  assign below[WINDOW_DEPTH:2] = less[WINDOW_DEPTH-1:1];
  assign below[WINDOW_DEPTH+1] = 1'b0;

  assign merge_hit = {equal[WINDOW_DEPTH-1:1], equal[0] && !pop} & {WINDOW_DEPTH{req_valid}};
  assign merge = |merge_hit;
  assign insert = req_valid && !merge;

  // waiter link for the record of a merge
  logic [3:0] line_bit;

  assign line_bit = 4'b0001 << req_line;

  always_comb begin
    link_valid = 1'b0;
    link_pointer = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      link_valid = link_valid | (merge_hit[i] & entry_mask[i][req_line]);
      link_pointer = link_pointer | ({11{merge_hit[i]}} & entry_heads[i][11*req_line+:11]);
    end
  end

  // age epochs
  logic any_aged;
  logic epoch_end;
  logic set_age;

  always_comb begin
    any_aged = entry_valid[0] && entry_age[0] && !pop;
    for (int i = 1; i < WINDOW_DEPTH; i++) begin
      any_aged = any_aged | (entry_valid[i] & entry_age[i]);
    end
  end

  assign epoch_end = pop && (pop_count >= age_epoch);
  assign set_age = (age_drain || epoch_end) && !any_aged;
  assign age_drain_next = any_aged && (age_drain || epoch_end);
  assign age_drain_start = epoch_end && any_aged && !age_drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_count <= '0;
      age_drain <= 1'b0;
    end else begin
      if (epoch_end) begin
        pop_count <= '0;
      end else if (pop) begin
        pop_count <= pop_count + 8'd1;
      end
      age_drain <= age_drain_next;
    end
  end

  // inserted entry, broadcast to every position
  logic [43:0] new_heads;

  // heads are written through constant part-selects only. A write at a variable offset becomes a
  // shift by a negative amount in a Yosys netlist, which Verilator evaluates wrongly.
  always_comb begin
    for (int line = 0; line < 4; line++) begin
      new_heads[11*line+:11] = (req_line == 2'(line)) ? {2'b00, alloc_pointer} : 11'd0;
    end
  end

  // per-entry next state: hold, shift down, or shift up / insert
  logic [3:0]  merged_mask [WINDOW_DEPTH+1];
  logic [43:0] merged_heads [WINDOW_DEPTH+1];
  logic        next_valid [WINDOW_DEPTH];
  logic [39:0] next_group [WINDOW_DEPTH];
  logic [3:0]  next_mask [WINDOW_DEPTH];
  logic [43:0] next_heads [WINDOW_DEPTH];
  logic        next_age [WINDOW_DEPTH];

  assign merged_mask[WINDOW_DEPTH] = '0;
  assign merged_heads[WINDOW_DEPTH] = '0;

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_entry
    logic shift_down;
    logic take_new;
    logic below_prev;
    logic below_self;
    logic below_next;

    assign below_prev = below[i];
    assign below_self = below[i+1];
    assign below_next = below[i+2];

    always_comb begin
      merged_mask[i] = entry_mask[i];
      merged_heads[i] = entry_heads[i];
      if (merge_hit[i]) begin
        merged_mask[i] = entry_mask[i] | line_bit;
        for (int line = 0; line < 4; line++) begin
          if (req_line == 2'(line)) begin
            merged_heads[i][11*line+:11] = {entry_mask[i][line], entry_heads[i][11*line+8], alloc_pointer};
          end
        end
      end
    end

    assign shift_down = pop && (!insert || below_next);
    assign take_new = insert && (pop ? (below_self && !below_next) : (below_prev && !below_self));

    if (i == 0) begin : g_bottom
      always_comb begin
        if (shift_down) begin
          next_valid[i] = entry_valid[i+1];
          next_group[i] = entry_group[i+1];
          next_mask[i] = merged_mask[i+1];
          next_heads[i] = merged_heads[i+1];
          next_age[i] = entry_age[i+1] || set_age;
        end else if (take_new) begin
          next_valid[i] = 1'b1;
          next_group[i] = req_group;
          next_mask[i] = line_bit;
          next_heads[i] = new_heads;
          next_age[i] = 1'b0;
        end else begin
          next_valid[i] = entry_valid[i];
          next_group[i] = entry_group[i];
          next_mask[i] = merged_mask[i];
          next_heads[i] = merged_heads[i];
          next_age[i] = entry_age[i] || set_age;
        end
      end
    end else if (i == WINDOW_DEPTH - 1) begin : g_top
      logic shift_up;

      assign shift_up = insert && !pop && !below_prev;

      always_comb begin
        if (shift_down) begin
          next_valid[i] = 1'b0;
          next_group[i] = '0;
          next_mask[i] = '0;
          next_heads[i] = '0;
          next_age[i] = 1'b0;
        end else if (take_new || shift_up) begin
          next_valid[i] = take_new || entry_valid[i-1];
          next_group[i] = take_new ? req_group : entry_group[i-1];
          next_mask[i] = take_new ? line_bit : entry_mask[i-1];
          next_heads[i] = take_new ? new_heads : entry_heads[i-1];
          next_age[i] = !take_new && (entry_age[i-1] || set_age);
        end else begin
          next_valid[i] = entry_valid[i];
          next_group[i] = entry_group[i];
          next_mask[i] = merged_mask[i];
          next_heads[i] = merged_heads[i];
          next_age[i] = entry_age[i] || set_age;
        end
      end
    end else begin : g_middle
      logic shift_up;

      assign shift_up = insert && !pop && !below_prev;

      always_comb begin
        if (shift_down) begin
          next_valid[i] = entry_valid[i+1];
          next_group[i] = entry_group[i+1];
          next_mask[i] = merged_mask[i+1];
          next_heads[i] = merged_heads[i+1];
          next_age[i] = entry_age[i+1] || set_age;
        end else if (take_new || shift_up) begin
          next_valid[i] = take_new || entry_valid[i-1];
          next_group[i] = take_new ? req_group : entry_group[i-1];
          next_mask[i] = take_new ? line_bit : entry_mask[i-1];
          next_heads[i] = take_new ? new_heads : entry_heads[i-1];
          next_age[i] = !take_new && (entry_age[i-1] || set_age);
        end else begin
          next_valid[i] = entry_valid[i];
          next_group[i] = entry_group[i];
          next_mask[i] = merged_mask[i];
          next_heads[i] = merged_heads[i];
          next_age[i] = entry_age[i] || set_age;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_group[i] <= '0;
        entry_mask[i] <= '0;
        entry_heads[i] <= '0;
        entry_age[i] <= 1'b0;
      end else begin
        entry_valid[i] <= next_valid[i];
        entry_group[i] <= next_group[i];
        entry_mask[i] <= next_mask[i];
        entry_heads[i] <= next_heads[i];
        entry_age[i] <= next_age[i] && next_valid[i];
      end
    end
  end

  // occupancy
  logic [COUNT_WIDTH-1:0] count_next;

  always_comb begin
    count_next = count;
    if (insert && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !insert) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  assign low_next = count_next > COUNT_WIDTH'(WINDOW_DEPTH - 4);
  assign used = 8'(count);
  assign empty = !entry_valid[0];

  assign pop_group = entry_group[0];
  assign pop_mask = entry_mask[0];
  assign pop_heads = entry_heads[0];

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

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(insert && !pop && entry_valid[WINDOW_DEPTH-1]));
      assert ((merge_hit & (merge_hit - 1'b1)) == '0);
    end
  end

  for (genvar i = 0; i + 1 < WINDOW_DEPTH; i++) begin : g_order
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen && entry_valid[i+1]) begin
        assert (entry_valid[i] && (entry_group[i] < entry_group[i+1]));
      end
    end
  end

endmodule
