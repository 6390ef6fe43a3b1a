// ring inputs idle, the other functional inputs from the testbench
module netsim_dut
  import netsim_pkg::*;
(
  input  logic                     clk,
  input  logic                     ring_clk,
  input  logic                     rst_n,
  input  logic                     ring_rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_WIDTH-1:0]    scan_in,
  output logic [SCAN_WIDTH-1:0]    scan_out,
  input  stimulus_t                stimulus,
  output observed_t                observed,
  output logic [CONTROL_COUNT-1:0] control
);

`ifdef NETSIM_TOP
  logic [3:0] req_ready;
  logic [3:0] rsp_valid;
  logic       l1_req_valid;
  logic       l1_fill_ready;
  logic       ring_out_valid;

  assign control = {ring_out_valid, l1_fill_ready, l1_req_valid, rsp_valid, req_ready};

  nst_top u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .trv0_req_valid  (stimulus.req_valid[0]),
    .trv0_req_ready  (req_ready[0]),
    .trv0_req_data   (stimulus.req_data[0]),
    .trv0_rsp_valid  (rsp_valid[0]),
    .trv0_rsp_ready  (stimulus.rsp_ready[0]),
    .trv0_rsp_data   (),
    .trv0_rsp_slot   (),
    .trv0_rsp_depth  (),
    .trv0_rsp_offset (),
    .trv1_req_valid  (stimulus.req_valid[1]),
    .trv1_req_ready  (req_ready[1]),
    .trv1_req_data   (stimulus.req_data[1]),
    .trv1_rsp_valid  (rsp_valid[1]),
    .trv1_rsp_ready  (stimulus.rsp_ready[1]),
    .trv1_rsp_data   (),
    .trv1_rsp_slot   (),
    .trv1_rsp_depth  (),
    .trv1_rsp_offset (),
    .trv2_req_valid  (stimulus.req_valid[2]),
    .trv2_req_ready  (req_ready[2]),
    .trv2_req_data   (stimulus.req_data[2]),
    .trv2_rsp_valid  (rsp_valid[2]),
    .trv2_rsp_ready  (stimulus.rsp_ready[2]),
    .trv2_rsp_data   (),
    .trv2_rsp_slot   (),
    .trv2_rsp_depth  (),
    .trv2_rsp_offset (),
    .trv3_req_valid  (stimulus.req_valid[3]),
    .trv3_req_ready  (req_ready[3]),
    .trv3_req_data   (stimulus.req_data[3]),
    .trv3_rsp_valid  (rsp_valid[3]),
    .trv3_rsp_ready  (stimulus.rsp_ready[3]),
    .trv3_rsp_data   (),
    .trv3_rsp_slot   (),
    .trv3_rsp_depth  (),
    .trv3_rsp_offset (),
    .l1_req_valid    (l1_req_valid),
    .l1_req_ready    (stimulus.l1_req_ready),
    .l1_req_addr     (observed.l1_req_addr),
    .l1_req_len      (observed.l1_req_len),
    .l1_req_tag      (observed.l1_req_tag),
    .l1_fill_valid   (stimulus.l1_fill_valid),
    .l1_fill_ready   (l1_fill_ready),
    .l1_fill_data    (stimulus.l1_fill_data),
    .l1_fill_tag     (stimulus.l1_fill_tag),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   ()
  );
`else
  logic req_stall;
  logic burst_valid;
  logic drain_valid;
  logic ring_out_valid;

  assign control = {ring_out_valid, drain_valid, burst_valid, req_stall};

  nst_slice u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .slice_id       (2'd1),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (stimulus.req_valid),
    .req_group      (stimulus.req_group),
    .req_line       (stimulus.req_line),
    .req_offset     (stimulus.req_offset),
    .req_port       (stimulus.req_port),
    .req_slot       (stimulus.req_slot),
    .req_depth      (stimulus.req_depth),
    .req_stall      (req_stall),
    .burst_valid    (burst_valid),
    .burst_group    (observed.burst_group),
    .burst_line     (observed.burst_line),
    .burst_len      (observed.burst_len),
    .burst_slot     (observed.burst_slot),
    .burst_credit   (stimulus.burst_credit),
    .fill_valid     (stimulus.fill_valid),
    .fill_slot      (stimulus.fill_slot),
    .fill_line      (stimulus.fill_line),
    .fill_stage     (stimulus.fill_stage),
    .drain_valid    (drain_valid),
    .drain_port     (),
    .drain_slot     (),
    .drain_depth    (),
    .drain_offset   (),
    .drain_stage    (observed.drain_stage),
    .drain_last     (observed.drain_last),
    .drain_nodata   (observed.drain_nodata),
    .drain_credit   (stimulus.drain_credit),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  ()
  );
`endif

endmodule
