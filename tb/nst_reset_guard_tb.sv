`timescale 1ns/1ps

// Unit bench of where the slice's checks start, on the burst table's credit check.
// The table is reset for +low_edges=N rising edges, then the top returns a burst
// credit while both credits are held, which breaks the credit protocol.
// - N = 2 stands for the power-up state that the slice's and the top's reset
//   registers can give by chance, with the top's credit register not reset: the
//   check must stay quiet, and the run passes.
// - N = 16 is a reset from the pin at the interface specification's minimum
//   length: the check must fire, and the run fails.
module nst_reset_guard_tb;

  logic clk = 1'b0;
  always #0.476 clk = ~clk;

  logic rst_n = 1'b1;
  logic burst_credit = 1'b0;
  int   low_edges;

  nst_burst_table dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pop                (1'b0),
    .pop_group          (40'd0),
    .pop_mask           (4'd0),
    .pop_heads          (44'd0),
    .pop_allowed        (),
    .burst_credit       (burst_credit),
    .burst_valid        (),
    .burst_group        (),
    .burst_line         (),
    .burst_len          (),
    .burst_slot         (),
    .query              (1'b0),
    .query_slot         (7'd0),
    .query_line         (2'd0),
    .query_outstanding  (),
    .read               (1'b0),
    .read_slot          (7'd0),
    .read_links         (),
    .bursts_outstanding (),
    .credits_out        ()
  );

  initial begin
    if (!$value$plusargs("low_edges=%d", low_edges))
      low_edges = 2;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_edges) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    burst_credit = 1'b1;
    @(negedge clk);
    burst_credit = 1'b0;
    repeat (4) @(negedge clk);
    $display("GUARD low_edges %0d checks_on %0d", low_edges, dut.reset_seen);
    $finish;
  end

endmodule
