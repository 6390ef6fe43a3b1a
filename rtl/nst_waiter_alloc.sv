module nst_waiter_alloc (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       alloc,
  input  logic       drain_read_next,
  input  logic       drain_bank_next,
  output logic [8:0] alloc_pointer,

  input  logic       free_valid,
  input  logic [8:0] free_pointer,

  input  logic       window_low_next,
  input  logic       age_drain_next,
  input  logic       fill_pending_next,
  output logic       fill_pending,
  output logic       stall,
  output logic       stall_next,
  output logic [8:0] free_count0,
  output logic [8:0] free_count1
);

  // bank choice
  logic bank1_more;
  logic alloc_bank;

  assign alloc_bank = drain_read_next ? !drain_bank_next : bank1_more;

  logic [7:0] free_index [2];
  logic [8:0] free_count [2];
  logic [8:0] free_count_next [2];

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

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [7:0] fifo [256];
    logic [7:0] head;
    logic [7:0] tail;
    logic       take;
    logic       give;

    assign take = alloc && (alloc_bank == bank[0]);
    assign give = free_valid && (free_pointer[8] == bank[0]);
    assign free_index[bank] = fifo[head];

    always_comb begin
      free_count_next[bank] = free_count[bank];
      if (take && !give) begin
        free_count_next[bank] = free_count[bank] - 9'd1;
      end else if (give && !take) begin
        free_count_next[bank] = free_count[bank] + 9'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        free_count[bank] <= 9'd256;
      end else begin
        if (take) begin
          head <= head + 8'd1;
        end
        if (give) begin
          tail <= tail + 8'd1;
        end
        free_count[bank] <= free_count_next[bank];
      end
    end

    for (genvar slot = 0; slot < 256; slot++) begin : g_slot
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          fifo[slot] <= 8'(slot);
        end else if (give && (tail == 8'(slot))) begin
          fifo[slot] <= free_pointer[7:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(take && (free_count[bank] == 9'd0)));
        assert (!(give && !take && (free_count[bank] == 9'd256)));
      end
    end
  end

  assign alloc_pointer = {alloc_bank, free_index[alloc_bank]};
  assign free_count0 = free_count[0];
  assign free_count1 = free_count[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank1_more <= 1'b0;
    end else begin
      bank1_more <= free_count_next[1] > free_count_next[0];
    end
  end

  // waiter threshold of the intake stall
  logic waiter_low;

  always_comb begin
    waiter_low = (free_count_next[0] < 9'd4) || (free_count_next[1] < 9'd4);
  end

  assign stall_next = waiter_low || window_low_next || age_drain_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b1;
      fill_pending <= 1'b0;
    end else begin
      stall <= stall_next;
      fill_pending <= fill_pending_next;
    end
  end

endmodule
