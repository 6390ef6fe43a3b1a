module nst_slice_regs #(
  parameter int WINDOW_DEPTH = 53
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_id,

  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [7:0]  reg_wdata,
  output logic [31:0] reg_rdata,

  output logic [7:0]  age_epoch,

  input  logic [7:0]  window_used,
  input  logic [8:0]  free_count0,
  input  logic [8:0]  free_count1,
  input  logic        stall,
  input  logic        fill_pending,
  input  logic        age_drain,

  input  logic        count_request,
  input  logic        count_merge,
  input  logic        count_burst,
  input  logic        count_fill,
  input  logic        count_fill_dropped,
  input  logic        count_record,
  input  logic        count_stall,
  input  logic        count_stall_fill,
  input  logic        count_age_drain
);

  localparam int COUNTERS = 9;

  // counters from REQUESTS (0x03) to AGE_DRAINS (0x0B)
  logic [COUNTERS-1:0] event_pulse;
  logic [31:0]         counter [COUNTERS];
  logic                counter_clear;

  assign event_pulse = {count_age_drain, count_stall_fill, count_stall, count_record, count_fill_dropped, count_fill, count_burst, count_merge, count_request};
  assign counter_clear = reg_write && (reg_addr == 8'h0F);

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n || counter_clear) begin
        counter[index] <= '0;
      end else if (event_pulse[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_epoch <= 8'h7F;
    end else if (reg_write && (reg_addr == 8'h01)) begin
      age_epoch <= reg_wdata[7:0];
    end
  end

  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      8'h00: reg_rdata = {8'h5C, 8'(WINDOW_DEPTH), 14'd0, slice_id};
      8'h01: reg_rdata = {24'd0, age_epoch};
      8'h02: reg_rdata = {3'd0, age_drain, fill_pending, stall, free_count1, free_count0, window_used};
      8'h03: reg_rdata = counter[0];
      8'h04: reg_rdata = counter[1];
      8'h05: reg_rdata = counter[2];
      8'h06: reg_rdata = counter[3];
      8'h07: reg_rdata = counter[4];
      8'h08: reg_rdata = counter[5];
      8'h09: reg_rdata = counter[6];
      8'h0A: reg_rdata = counter[7];
      8'h0B: reg_rdata = counter[8];
      default: reg_rdata = '0;
    endcase
  end

endmodule
