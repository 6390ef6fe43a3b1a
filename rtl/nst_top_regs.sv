module nst_top_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  output logic        prefetch_enable,
  output logic [1:0]  prefetch_threshold,
  output logic        invalidate,
  input  logic        invalidate_busy,

  input  logic [3:0]  request_events,
  input  logic [3:0]  hit_events,
  input  logic        prefetch_sent,
  input  logic        burst_sent,
  input  logic        fill_accepted,
  input  logic        prefetch_dropped,
  input  logic [3:0]  response_events
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PF_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_PF_INVALIDATE = 8'h02;
  localparam logic [7:0] ADDR_REQUESTS = 8'h03;
  localparam logic [7:0] ADDR_PF_HITS = 8'h04;
  localparam logic [7:0] ADDR_PF_ISSUED = 8'h05;
  localparam logic [7:0] ADDR_L1_BURSTS = 8'h06;
  localparam logic [7:0] ADDR_L1_FILLS = 8'h07;
  localparam logic [7:0] ADDR_PF_FILLS_DROPPED = 8'h08;
  localparam logic [7:0] ADDR_RESPONSES = 8'h09;
  localparam logic [7:0] ADDR_COUNTER_CLEAR = 8'h0f;

  localparam logic [31:0] ID_VALUE = 32'h70000004;

  logic [2:0]  control;
  logic        counter_clear;
  logic [2:0]  request_step;
  logic [2:0]  hit_step;
  logic [2:0]  response_step;
  logic        prefetch_step;
  logic        burst_step;
  logic        fill_step;
  logic        dropped_step;
  logic [31:0] requests;
  logic [31:0] prefetch_hits;
  logic [31:0] prefetch_issued;
  logic [31:0] bursts;
  logic [31:0] fills;
  logic [31:0] prefetch_fills_dropped;
  logic [31:0] responses;

  function automatic logic [2:0] event_count(input logic [3:0] events);
    event_count = {2'b00, events[0]} + {2'b00, events[1]} + {2'b00, events[2]} + {2'b00, events[3]};
  endfunction

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 3'b101;
      invalidate <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      if (reg_write & (reg_addr == ADDR_PF_CONTROL)) begin
        control <= reg_wdata[2:0];
      end
      invalidate <= reg_write & (reg_addr == ADDR_PF_INVALIDATE) & reg_wdata[0];
      counter_clear <= reg_write & (reg_addr == ADDR_COUNTER_CLEAR);
    end
  end

  assign prefetch_enable = control[0];
  assign prefetch_threshold = control[2:1];

  // event counts are registered before the adders to keep the counters local
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_step <= '0;
      hit_step <= '0;
      response_step <= '0;
      prefetch_step <= 1'b0;
      burst_step <= 1'b0;
      fill_step <= 1'b0;
      dropped_step <= 1'b0;
    end else begin
      request_step <= event_count(request_events);
      hit_step <= event_count(hit_events);
      response_step <= event_count(response_events);
      prefetch_step <= prefetch_sent;
      burst_step <= burst_sent;
      fill_step <= fill_accepted;
      dropped_step <= prefetch_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      requests <= '0;
      prefetch_hits <= '0;
      prefetch_issued <= '0;
      bursts <= '0;
      fills <= '0;
      prefetch_fills_dropped <= '0;
      responses <= '0;
    end else begin
      requests <= requests + {29'd0, request_step};
      prefetch_hits <= prefetch_hits + {29'd0, hit_step};
      prefetch_issued <= prefetch_issued + {31'd0, prefetch_step};
      bursts <= bursts + {31'd0, burst_step};
      fills <= fills + {31'd0, fill_step};
      prefetch_fills_dropped <= prefetch_fills_dropped + {31'd0, dropped_step};
      responses <= responses + {29'd0, response_step};
    end
  end

  // the station samples read data at the end of its read strobe
  always_comb begin
    case (reg_addr)
      ADDR_ID: reg_rdata = ID_VALUE;
      ADDR_PF_CONTROL: reg_rdata = {29'd0, control};
      ADDR_PF_INVALIDATE: reg_rdata = {31'd0, invalidate_busy | invalidate};
      ADDR_REQUESTS: reg_rdata = requests;
      ADDR_PF_HITS: reg_rdata = prefetch_hits;
      ADDR_PF_ISSUED: reg_rdata = prefetch_issued;
      ADDR_L1_BURSTS: reg_rdata = bursts;
      ADDR_L1_FILLS: reg_rdata = fills;
      ADDR_PF_FILLS_DROPPED: reg_rdata = prefetch_fills_dropped;
      ADDR_RESPONSES: reg_rdata = responses;
      default: reg_rdata = 32'd0;
    endcase
  end

endmodule
