module nst_pf_tags (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0][39:0] lookup_group,
  input  logic [3:0][1:0]  lookup_line,
  output logic [3:0]       lookup_hit,
  output logic [3:0][3:0]  lookup_entry,

  input  logic             prefetch_valid,
  input  logic [39:0]      prefetch_group,
  input  logic [3:0]       prefetch_mask,
  input  logic             prefetch_enable,
  input  logic [15:0]      pinned,

  input  logic             burst_space,
  output logic             burst_valid,
  output logic [39:0]      burst_group,
  output logic [1:0]       burst_line,
  output logic [1:0]       burst_len,
  output logic [3:0]       burst_entry,

  input  logic             fill_valid,
  input  logic [5:0]       fill_index,
  output logic             fill_write,
  output logic             fill_drop,

  input  logic             invalidate,
  output logic             invalidate_busy
);

  // bit 0 of a line state means a fill is still expected
  localparam logic [1:0] LINE_INVALID = 2'b00;
  localparam logic [1:0] LINE_FLIGHT = 2'b01;
  localparam logic [1:0] LINE_VALID = 2'b10;
  localparam logic [1:0] LINE_DISCARD = 2'b11;

  logic [15:0]       entry_valid;
  logic [15:0][39:0] entry_group;
  logic [63:0][1:0]  line_state;

  logic [15:0]       group_held;
  logic [15:0]       replaceable;
  logic [15:0]       choice;
  logic [15:0]       allocated;
  logic              allocate;
  logic [3:0]        choice_entry;
  logic [3:0]        span;
  logic              low_seen;
  logic              high_seen;
  logic [1:0]        mask_lowest;
  logic [1:0]        mask_highest;
  logic [1:0]        fill_state;
  logic [3:0][15:0]  lookup_match;

  // allocation
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      group_held[entry] = entry_valid[entry] & (entry_group[entry] == prefetch_group);
      replaceable[entry] = !pinned[entry];
      for (int line = 0; line < 4; line++) begin
        replaceable[entry] = replaceable[entry] & !line_state[4 * entry + line][0];
      end
    end
  end

  nst_top_rr #(
    .WIDTH(16)
  ) u_replace_rr (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (replaceable),
    .advance (allocate),
    .grant   (choice)
  );

  assign allocate = prefetch_valid & prefetch_enable & !invalidate & burst_space & (|prefetch_mask) & !(|group_held) & (|replaceable);
  assign allocated = allocate ? choice : 16'h0000;

  always_comb begin
    choice_entry = 4'd0;
    for (int entry = 0; entry < 16; entry++) begin
      if (choice[entry]) begin
        choice_entry = choice_entry | entry[3:0];
      end
    end
  end

  // lines from the lowest to the highest of the mask
  always_comb begin
    low_seen = 1'b0;
    for (int line = 0; line < 4; line++) begin
      low_seen = low_seen | prefetch_mask[line];
      span[line] = low_seen;
    end
    high_seen = 1'b0;
    for (int line = 3; line >= 0; line--) begin
      high_seen = high_seen | prefetch_mask[line];
      span[line] = span[line] & high_seen;
    end
  end

  always_comb begin
    mask_lowest = 2'd3;
    mask_highest = 2'd0;
    for (int line = 3; line >= 0; line--) begin
      if (prefetch_mask[line]) begin
        mask_lowest = line[1:0];
      end
    end
    for (int line = 0; line < 4; line++) begin
      if (prefetch_mask[line]) begin
        mask_highest = line[1:0];
      end
    end
  end

  assign burst_valid = allocate;
  assign burst_group = prefetch_group;
  assign burst_line = mask_lowest;
  assign burst_len = mask_highest - mask_lowest;
  assign burst_entry = choice_entry;

  // lookups, one per port
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int entry = 0; entry < 16; entry++) begin
        lookup_match[port][entry] = entry_valid[entry] & (entry_group[entry] == lookup_group[port]) & (line_state[{entry[3:0], lookup_line[port]}] == LINE_VALID);
      end
    end
  end

  // an entry being replaced or invalidated in this cycle does not hit
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      lookup_hit[port] = (|(lookup_match[port] & ~allocated)) & !invalidate;
      lookup_entry[port] = 4'd0;
      for (int entry = 0; entry < 16; entry++) begin
        if (lookup_match[port][entry]) begin
          lookup_entry[port] = lookup_entry[port] | entry[3:0];
        end
      end
    end
  end

  // fills
  assign fill_state = line_state[fill_index];
  assign fill_write = fill_valid & (fill_state == LINE_FLIGHT);
  assign fill_drop = fill_valid & (fill_state != LINE_FLIGHT);

  always_comb begin
    invalidate_busy = 1'b0;
    for (int line = 0; line < 64; line++) begin
      invalidate_busy = invalidate_busy | (line_state[line] == LINE_DISCARD);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (invalidate) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid | allocated;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (allocated[entry]) begin
        entry_group[entry] <= prefetch_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_state <= '0;
    end else begin
      for (int line = 0; line < 64; line++) begin
        if (invalidate) begin
          if (line_state[line][0] && !(fill_valid && fill_index == line[5:0])) begin
            line_state[line] <= LINE_DISCARD;
          end else begin
            line_state[line] <= LINE_INVALID;
          end
        end else if (allocated[line / 4]) begin
          line_state[line] <= span[line % 4] ? LINE_FLIGHT : LINE_INVALID;
        end else if (fill_valid && fill_index == line[5:0]) begin
          if (line_state[line] == LINE_FLIGHT) begin
            line_state[line] <= LINE_VALID;
          end else if (line_state[line] == LINE_DISCARD) begin
            line_state[line] <= LINE_INVALID;
          end
        end
      end
    end
  end

  // the predictor loads prefetch_group on every lookup, so it is only checked when valid
  single_holder: assert property (@(posedge clk) disable iff (!rst_n) prefetch_valid |-> ((group_held & (group_held - 16'd1)) == 16'h0000));
  lookup_single: assert property (@(posedge clk) disable iff (!rst_n) ((lookup_match[0] & (lookup_match[0] - 16'd1)) | (lookup_match[1] & (lookup_match[1] - 16'd1)) | (lookup_match[2] & (lookup_match[2] - 16'd1)) | (lookup_match[3] & (lookup_match[3] - 16'd1))) == 16'h0000);

endmodule
