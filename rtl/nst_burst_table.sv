module nst_burst_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pop,
  input  logic [39:0] pop_group,
  input  logic [3:0]  pop_mask,
  input  logic [43:0] pop_heads,
  output logic        pop_allowed,

  input  logic        burst_credit,
  output logic        burst_valid,
  output logic [39:0] burst_group,
  output logic [1:0]  burst_line,
  output logic [1:0]  burst_len,
  output logic [6:0]  burst_slot,

  input  logic        query,
  input  logic [6:0]  query_slot,
  input  logic [1:0]  query_line,
  output logic        query_outstanding,

  input  logic        read,
  input  logic [6:0]  read_slot,
  output logic [47:0] read_links,

  output logic        bursts_outstanding,
  output logic        credits_out
);

  // span of the popped entry
  logic [1:0] first_line;
  logic [1:0] last_line;
  logic [3:0] span;

  always_comb begin
    first_line = 2'd3;
    for (int line = 3; line >= 0; line--) begin
      if (pop_mask[line]) begin
        first_line = 2'(line);
      end
    end
    last_line = 2'd0;
    for (int line = 0; line < 4; line++) begin
      if (pop_mask[line]) begin
        last_line = 2'(line);
      end
    end
  end

  assign span = {pop_mask[3], |pop_mask[3:2], |pop_mask[3:1], 1'b1} & {1'b1, |pop_mask[2:0], |pop_mask[1:0], pop_mask[0]};

  // slot state
  logic [127:0] slot_valid;
  logic [3:0]   slot_pending [128];
  logic [6:0]   free_slot;
  logic [127:0] slot_valid_next;
  logic [3:0]   query_pending;

  assign query_pending = slot_pending[query_slot];
  assign query_outstanding = query && slot_valid[query_slot] && query_pending[query_line];

  for (genvar slot = 0; slot < 128; slot++) begin : g_slot
    logic allocate;
    logic fill;
    logic last_fill;

    assign allocate = pop && (free_slot == 7'(slot));
    assign fill = query_outstanding && (query_slot == 7'(slot));
    assign last_fill = fill && ((slot_pending[slot] & ~(4'b0001 << query_line)) == 4'd0);
    assign slot_valid_next[slot] = allocate || (slot_valid[slot] && !last_fill);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
        slot_pending[slot] <= '0;
      end else begin
        slot_valid[slot] <= slot_valid_next[slot];
        if (allocate) begin
          slot_pending[slot] <= span;
        end else if (fill) begin
          slot_pending[slot][query_line] <= 1'b0;
        end
      end
    end
  end

  logic       free_found;
  logic [6:0] free_index;

  nst_slice_first_free #(
    .WIDTH (128)
  ) u_first_free (
    .busy  (slot_valid_next),
    .found (free_found),
    .index (free_index)
  );

  // burst credits
  logic [1:0] credits;
  logic [1:0] credits_next;

  always_comb begin
    credits_next = credits;
    if (pop && !burst_credit) begin
      credits_next = credits - 2'd1;
    end else if (burst_credit && !pop) begin
      credits_next = credits + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
      free_slot <= '0;
      pop_allowed <= 1'b0;
      bursts_outstanding <= 1'b0;
    end else begin
      credits <= credits_next;
      free_slot <= free_index;
      pop_allowed <= free_found && (credits_next != 2'd0);
      bursts_outstanding <= |slot_valid_next;
    end
  end

  assign credits_out = credits != 2'd2;

  // burst output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
      burst_group <= '0;
      burst_line <= '0;
      burst_len <= '0;
      burst_slot <= '0;
    end else begin
      burst_valid <= pop;
      if (pop) begin
        burst_group <= pop_group;
        burst_line <= first_line;
        burst_len <= last_line - first_line;
        burst_slot <= free_slot;
      end
    end
  end

  // burst record, one link {valid, next valid, next bank, bank, index} per line
  logic [63:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    write_word = '0;
    for (int line = 0; line < 4; line++) begin
      write_word[12*line+:12] = {pop_mask[line], pop_heads[11*line+:11]};
    end
  end

  nst_sram_128x64_2p u_table (
    .clk   (clk),
    .wen   (pop),
    .waddr (free_slot),
    .wdata (write_word),
    .ren   (read),
    .raddr (read_slot),
    .rdata (read_word)
  );

  assign read_links = read_word[47:0];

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
      assert (!(pop && slot_valid[free_slot]));
      assert (!(pop && (credits == 2'd0)));
      assert (!(burst_credit && !pop && (credits == 2'd2)));
    end
  end

endmodule
