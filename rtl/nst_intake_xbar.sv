module nst_intake_xbar (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       miss_valid,
  input  logic [3:0][39:0] miss_group,
  input  logic [3:0][1:0]  miss_line,
  input  logic [3:0][5:0]  miss_offset,
  input  logic [3:0][9:0]  miss_slot,
  input  logic [3:0][5:0]  miss_depth,
  output logic [3:0]       miss_grant,

  input  logic [3:0]       slice_stall,
  output logic [3:0]       slice_valid,
  output logic [3:0][39:0] slice_group,
  output logic [3:0][1:0]  slice_line,
  output logic [3:0][5:0]  slice_offset,
  output logic [3:0][1:0]  slice_port,
  output logic [3:0][9:0]  slice_slot,
  output logic [3:0][5:0]  slice_depth
);

  logic [3:0]      stall_q;
  logic [3:0][3:0] slice_request;
  logic [3:0][3:0] slice_grant;
  logic [3:0]      slice_take;

  // the only register between the slice stall flop and the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 4'hf;
    end else begin
      stall_q <= slice_stall;
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      for (int port = 0; port < 4; port++) begin
        slice_request[slice][port] = miss_valid[port] & (miss_group[port][1:0] == slice[1:0]) & !stall_q[slice];
      end
      slice_take[slice] = |slice_request[slice];
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    nst_top_rr #(
      .WIDTH(4)
    ) u_port_rr (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (slice_request[slice]),
      .advance (slice_take[slice]),
      .grant   (slice_grant[slice])
    );
  end

  always_comb begin
    miss_grant = '0;
    for (int slice = 0; slice < 4; slice++) begin
      miss_grant = miss_grant | slice_grant[slice];
    end
  end

  // registers at the slice request pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      slice_valid <= slice_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      for (int port = 0; port < 4; port++) begin
        if (slice_grant[slice][port]) begin
          slice_group[slice] <= miss_group[port];
          slice_line[slice] <= miss_line[port];
          slice_offset[slice] <= miss_offset[port];
          slice_port[slice] <= port[1:0];
          slice_slot[slice] <= miss_slot[port];
          slice_depth[slice] <= miss_depth[port];
        end
      end
    end
  end

endmodule
