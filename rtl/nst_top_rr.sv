module nst_top_rr #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] above_grant;
  logic             masked_seen;
  logic             plain_seen;
  logic             grant_seen;

  assign masked_request = request & priority_mask;

  // lowest request at or above the pointer, else lowest overall
  always_comb begin
    masked_seen = 1'b0;
    plain_seen = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      masked_grant[index] = masked_request[index] & !masked_seen;
      plain_grant[index] = request[index] & !plain_seen;
      masked_seen = masked_seen | masked_request[index];
      plain_seen = plain_seen | request[index];
    end
  end

  assign grant = masked_seen ? masked_grant : plain_grant;

  always_comb begin
    grant_seen = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      above_grant[index] = grant_seen;
      grant_seen = grant_seen | grant[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (advance) begin
      priority_mask <= above_grant;
    end
  end

endmodule
