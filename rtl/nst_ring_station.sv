module nst_ring_station (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [2:0]  station_id,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_write,
  output logic        reg_read,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  output logic        access_pending
);

  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ  = 2'd2;
  localparam logic [1:0] CMD_FETCH = 2'd3;

  // frame position
  logic       aligned;
  logic [2:0] byte_index;
  logic       in_valid;

  assign in_valid = ring_in_valid && aligned;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      aligned <= 1'b0;
      byte_index <= '0;
    end else begin
      if (!ring_in_valid) begin
        aligned <= 1'b1;
      end
      if (!in_valid) begin
        byte_index <= '0;
      end else if (byte_index != 3'd6) begin
        byte_index <= byte_index + 3'd1;
      end
    end
  end

  // header decode
  logic       is_header;
  logic       addressed;
  logic [1:0] command;
  logic       busy;
  logic       take;
  logic       fetch;

  assign is_header = in_valid && (byte_index == 3'd0);
  assign addressed = is_header && (ring_in_data[7:5] == station_id);
  assign command = ring_in_data[4:3];
  assign take = addressed && !busy && ((command == CMD_WRITE) || (command == CMD_READ));
  assign fetch = addressed && !busy && (command == CMD_FETCH);

  // frame state of an addressed frame
  logic        taking;
  logic        taking_write;
  logic        replacing;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_data;
  logic [31:0] result;
  logic [31:0] access_result;
  logic        request;
  logic        acknowledge;

  assign busy = request || acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      taking <= 1'b0;
      taking_write <= 1'b0;
      replacing <= 1'b0;
    end else if (is_header) begin
      taking <= take;
      taking_write <= take && (command == CMD_WRITE);
      replacing <= fetch;
    end else if (!in_valid) begin
      taking <= 1'b0;
      taking_write <= 1'b0;
      replacing <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      access_addr <= '0;
      access_data <= '0;
      access_write <= 1'b0;
    end else if (in_valid && taking) begin
      if (byte_index == 3'd1) begin
        access_addr <= ring_in_data;
        access_write <= taking_write;
      end
      if (taking_write) begin
        case (byte_index)
          3'd2: access_data[7:0] <= ring_in_data;
          3'd3: access_data[15:8] <= ring_in_data;
          3'd4: access_data[23:16] <= ring_in_data;
          3'd5: access_data[31:24] <= ring_in_data;
          default: ;
        endcase
      end
    end
  end

  // four-phase request towards clk
  logic launch;

  assign launch = in_valid && taking && (byte_index == 3'd5);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      result <= '0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge) begin
        request <= 1'b0;
      end
      if (request && acknowledge && !access_write) begin
        result <= access_result;
      end
    end
  end

  // outgoing byte
  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in_data;
    if (addressed) begin
      if (busy && (command != 2'd0)) begin
        out_byte[1] = 1'b1;
      end
      if (take) begin
        out_byte[0] = 1'b1;
      end
      if (fetch) begin
        out_byte[2] = 1'b1;
      end
    end
    if (replacing) begin
      case (byte_index)
        3'd2: out_byte = result[7:0];
        3'd3: out_byte = result[15:8];
        3'd4: out_byte = result[23:16];
        3'd5: out_byte = result[31:24];
        default: ;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data <= in_valid ? out_byte : 8'd0;
    end
  end

  // clk side
  logic        request_sync;
  logic        acknowledge_clk;

  // the core reset leaves the handshake alone, because an acknowledge already on its way to
  // ring_clk must stay valid with its result; the access itself waits for the reset to end
  nst_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  assign access_pending = rst_n && request_sync && !acknowledge_clk;
  assign reg_write = access_pending && access_write;
  assign reg_read = access_pending && !access_write;
  assign reg_addr = access_addr;
  assign reg_wdata = access_data;

  always_ff @(posedge clk) begin
    acknowledge_clk <= request_sync && (acknowledge_clk || access_pending);
    if (reg_read) begin
      access_result <= reg_rdata;
    end
  end

  nst_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge_clk),
    .q     (acknowledge)
  );

endmodule
