module nst_slice #(
  parameter int WINDOW_DEPTH = 53
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [1:0]  slice_id,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        req_valid,
  input  logic [39:0] req_group,
  input  logic [1:0]  req_line,
  input  logic [5:0]  req_offset,
  input  logic [1:0]  req_port,
  input  logic [9:0]  req_slot,
  input  logic [5:0]  req_depth,
  output logic        req_stall,

  output logic        burst_valid,
  output logic [39:0] burst_group,
  output logic [1:0]  burst_line,
  output logic [1:0]  burst_len,
  output logic [6:0]  burst_slot,
  input  logic        burst_credit,

  input  logic        fill_valid,
  input  logic [6:0]  fill_slot,
  input  logic [1:0]  fill_line,
  input  logic [3:0]  fill_stage,

  output logic        drain_valid,
  output logic [1:0]  drain_port,
  output logic [9:0]  drain_slot,
  output logic [5:0]  drain_depth,
  output logic [5:0]  drain_offset,
  output logic [3:0]  drain_stage,
  output logic        drain_last,
  output logic        drain_nodata,
  input  logic        drain_credit,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);

  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // reset, registered once on the free-running clock
  logic reset_hold;
  logic slice_rst_n;

  always_ff @(posedge clk) begin
    reset_hold <= rst_n;
  end

  assign slice_rst_n = test_mode ? rst_n : reset_hold;

  // register ring, clk side above the root clock gate
  logic        reg_write;
  logic [7:0]  reg_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        reg_read;
  logic [31:0] reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] reg_rdata;
  logic        access_pending;

  nst_ring_station u_station (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .station_id     ({1'b0, slice_id} + 3'd1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .access_pending (access_pending)
  );

  // root clock gate
  logic gated_clk;
  logic gate_enable;
  logic request_valid;
  logic window_empty;
  logic record_write;
  logic bursts_outstanding;
  logic burst_credits_out;
  logic drain_busy;
  logic fill_pending;

  assign gate_enable = !slice_rst_n || access_pending || req_valid || fill_valid || request_valid || !window_empty || record_write || bursts_outstanding || burst_credits_out || burst_valid || drain_busy || fill_pending || req_stall;

  nst_icg u_root_icg (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // input register
  logic [39:0] request_group;
  logic [1:0]  request_line;
  logic [5:0]  request_offset;
  logic [1:0]  request_port;
  logic [9:0]  request_slot;
  logic [5:0]  request_depth;

  always_ff @(posedge gated_clk) begin
    if (!slice_rst_n) begin
      request_valid <= 1'b0;
      request_group <= '0;
      request_line <= '0;
      request_offset <= '0;
      request_port <= '0;
      request_slot <= '0;
      request_depth <= '0;
    end else begin
      request_valid <= req_valid;
      request_group <= req_group;
      request_line <= req_line;
      request_offset <= req_offset;
      request_port <= req_port;
      request_slot <= req_slot;
      request_depth <= req_depth;
    end
  end

  // sort window
  logic [8:0]  alloc_pointer;
  logic        merge;
  logic        link_valid;
  logic [10:0] link_pointer;
  logic        pop_allowed;
  logic        pop;
  logic [39:0] pop_group;
  logic [3:0]  pop_mask;
  logic [43:0] pop_heads;
  logic [7:0]  age_epoch;
  logic        age_drain;
  logic        age_drain_next;
  logic        age_drain_start;
  logic [7:0]  window_used;
  logic        window_low_next;

  nst_sort_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk             (gated_clk),
    .rst_n           (slice_rst_n),
    .req_valid       (request_valid),
    .req_group       (request_group),
    .req_line        (request_line),
    .alloc_pointer   (alloc_pointer),
    .merge           (merge),
    .link_valid      (link_valid),
    .link_pointer    (link_pointer),
    .pop_allowed     (pop_allowed),
    .pop             (pop),
    .pop_group       (pop_group),
    .pop_mask        (pop_mask),
    .pop_heads       (pop_heads),
    .age_epoch       (age_epoch),
    .age_drain       (age_drain),
    .age_drain_next  (age_drain_next),
    .age_drain_start (age_drain_start),
    .used            (window_used),
    .empty           (window_empty),
    .low_next        (window_low_next)
  );

  // waiter allocation and record write
  logic       drain_read_next;
  logic       drain_bank_next;
  logic       free_valid;
  logic [8:0] free_pointer;
  logic       fill_pending_next;
  logic       stall_next;
  logic [8:0] free_count0;
  logic [8:0] free_count1;

  nst_waiter_alloc u_alloc (
    .clk               (gated_clk),
    .rst_n             (slice_rst_n),
    .alloc             (request_valid),
    .drain_read_next   (drain_read_next),
    .drain_bank_next   (drain_bank_next),
    .alloc_pointer     (alloc_pointer),
    .free_valid        (free_valid),
    .free_pointer      (free_pointer),
    .window_low_next   (window_low_next),
    .age_drain_next    (age_drain_next),
    .fill_pending_next (fill_pending_next),
    .fill_pending      (fill_pending),
    .stall             (req_stall),
    .stall_next        (stall_next),
    .free_count0       (free_count0),
    .free_count1       (free_count1)
  );

  logic [8:0]  record_pointer;
  logic [35:0] record_data;

  always_ff @(posedge gated_clk) begin
    if (!slice_rst_n) begin
      record_write <= 1'b0;
      record_pointer <= '0;
      record_data <= '0;
    end else begin
      record_write <= request_valid;
      record_pointer <= alloc_pointer;
      record_data <= {link_valid, link_pointer, request_port, request_slot, request_depth, request_offset};
    end
  end

  logic        waiter_read;
  logic [8:0]  waiter_pointer;
  logic [35:0] waiter_record;

  nst_waiter_store u_store (
    .clk           (gated_clk),
    .rst_n         (slice_rst_n),
    .write         (record_write),
    .write_pointer (record_pointer),
    .write_record  (record_data),
    .read          (waiter_read),
    .read_pointer  (waiter_pointer),
    .read_record   (waiter_record)
  );

  // burst slots
  logic        query;
  logic [6:0]  query_slot;
  logic [1:0]  query_line;
  logic        query_outstanding;
  logic [47:0] table_links;

  nst_burst_table u_bursts (
    .clk                (gated_clk),
    .rst_n              (slice_rst_n),
    .pop                (pop),
    .pop_group          (pop_group),
    .pop_mask           (pop_mask),
    .pop_heads          (pop_heads),
    .pop_allowed        (pop_allowed),
    .burst_credit       (burst_credit),
    .burst_valid        (burst_valid),
    .burst_group        (burst_group),
    .burst_line         (burst_line),
    .burst_len          (burst_len),
    .burst_slot         (burst_slot),
    .query              (query),
    .query_slot         (query_slot),
    .query_line         (query_line),
    .query_outstanding  (query_outstanding),
    .read               (query),
    .read_slot          (query_slot),
    .read_links         (table_links),
    .bursts_outstanding (bursts_outstanding),
    .credits_out        (burst_credits_out)
  );

  // fill and drain
  logic fill_dropped;
  logic record_sent;

  nst_fill_drain u_drain (
    .clk               (gated_clk),
    .rst_n             (slice_rst_n),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .fill_line         (fill_line),
    .fill_stage        (fill_stage),
    .query             (query),
    .query_slot        (query_slot),
    .query_line        (query_line),
    .query_outstanding (query_outstanding),
    .table_links       (table_links),
    .waiter_read       (waiter_read),
    .waiter_pointer    (waiter_pointer),
    .waiter_record     (waiter_record),
    .drain_read_next   (drain_read_next),
    .drain_bank_next   (drain_bank_next),
    .free_valid        (free_valid),
    .free_pointer      (free_pointer),
    .drain_credit      (drain_credit),
    .drain_valid       (drain_valid),
    .drain_port        (drain_port),
    .drain_slot        (drain_slot),
    .drain_depth       (drain_depth),
    .drain_offset      (drain_offset),
    .drain_stage       (drain_stage),
    .drain_last        (drain_last),
    .drain_nodata      (drain_nodata),
    .fill_pending_next (fill_pending_next),
    .fill_dropped      (fill_dropped),
    .record_sent       (record_sent),
    .busy              (drain_busy)
  );

  // slice registers
  nst_slice_regs #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_regs (
    .clk                (gated_clk),
    .rst_n              (slice_rst_n),
    .slice_id           (slice_id),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata[7:0]),
    .reg_rdata          (reg_rdata),
    .age_epoch          (age_epoch),
    .window_used        (window_used),
    .free_count0        (free_count0),
    .free_count1        (free_count1),
    .stall              (req_stall),
    .fill_pending       (fill_pending),
    .age_drain          (age_drain),
    .count_request      (request_valid),
    .count_merge        (merge),
    .count_burst        (pop),
    .count_fill         (fill_valid),
    .count_fill_dropped (fill_dropped),
    .count_record       (record_sent),
    .count_stall        (stall_next),
    .count_stall_fill   (stall_next && fill_pending_next),
    .count_age_drain    (age_drain_start)
  );

endmodule
