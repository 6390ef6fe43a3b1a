module nst_issue_arb (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       burst_valid,
  input  logic [3:0][39:0] burst_group,
  input  logic [3:0][1:0]  burst_line,
  input  logic [3:0][1:0]  burst_len,
  input  logic [3:0][6:0]  burst_slot,
  output logic [3:0]       burst_credit,

  input  logic             prefetch_valid,
  input  logic [39:0]      prefetch_group,
  input  logic [1:0]       prefetch_line,
  input  logic [1:0]       prefetch_len,
  input  logic [3:0]       prefetch_entry,
  output logic             prefetch_space,

  input  logic             issue_space,
  output logic             issue_valid,
  output logic [41:0]      issue_addr,
  output logic [1:0]       issue_len,
  output logic [9:0]       issue_tag
);

  // demand entry: group, first line, length, burst slot
  logic [3:0][1:0]       demand_valid;
  logic [3:0][1:0][50:0] demand_entry;
  logic [3:0]            demand_write;
  logic [3:0]            demand_read;

  // prefetch entry: group, first line, length, buffer group
  logic [1:0]            prefetch_queue_valid;
  logic [1:0][47:0]      prefetch_queue_entry;
  logic                  prefetch_write_pointer;
  logic                  prefetch_read_pointer;

  logic [3:0]            demand_head_valid;
  logic [3:0][50:0]      demand_head;
  logic [47:0]           prefetch_head;
  logic                  prefetch_head_valid;
  logic [3:0]            demand_grant;
  logic [3:0]            demand_pop;
  logic                  demand_any;
  logic                  prefetch_pop;
  logic [50:0]           chosen;
  logic [1:0]            chosen_slice;

  // slice burst queues, two entries to match the slice's two credits
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      demand_head_valid[slice] = demand_valid[slice][demand_read[slice]];
      demand_head[slice] = demand_entry[slice][demand_read[slice]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand_valid <= '0;
      demand_write <= '0;
      demand_read <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (burst_valid[slice]) begin
          demand_valid[slice][demand_write[slice]] <= 1'b1;
          demand_write[slice] <= !demand_write[slice];
        end
        if (demand_pop[slice]) begin
          demand_valid[slice][demand_read[slice]] <= 1'b0;
          demand_read[slice] <= !demand_read[slice];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (burst_valid[slice]) begin
        demand_entry[slice][demand_write[slice]] <= {burst_group[slice], burst_line[slice], burst_len[slice], burst_slot[slice]};
      end
    end
  end

  // prefetch queue
  assign prefetch_space = !(&prefetch_queue_valid);
  assign prefetch_head_valid = prefetch_queue_valid[prefetch_read_pointer];
  assign prefetch_head = prefetch_queue_entry[prefetch_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_queue_valid <= '0;
      prefetch_write_pointer <= 1'b0;
      prefetch_read_pointer <= 1'b0;
    end else begin
      if (prefetch_valid) begin
        prefetch_queue_valid[prefetch_write_pointer] <= 1'b1;
        prefetch_write_pointer <= !prefetch_write_pointer;
      end
      if (prefetch_pop) begin
        prefetch_queue_valid[prefetch_read_pointer] <= 1'b0;
        prefetch_read_pointer <= !prefetch_read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_valid) begin
      prefetch_queue_entry[prefetch_write_pointer] <= {prefetch_group, prefetch_line, prefetch_len, prefetch_entry};
    end
  end

  // demand first, round-robin among slices, prefetch when no demand waits
  assign demand_any = |demand_head_valid;

  nst_top_rr #(
    .WIDTH(4)
  ) u_slice_rr (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (demand_head_valid),
    .advance (issue_space & demand_any),
    .grant   (demand_grant)
  );

  assign demand_pop = issue_space ? demand_grant : 4'h0;
  assign prefetch_pop = issue_space & !demand_any & prefetch_head_valid;

  always_comb begin
    chosen = '0;
    chosen_slice = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (demand_grant[slice]) begin
        chosen = chosen | demand_head[slice];
        chosen_slice = chosen_slice | slice[1:0];
      end
    end
  end

  assign issue_valid = issue_space & (demand_any | prefetch_head_valid);

  always_comb begin
    if (demand_any) begin
      issue_addr = {chosen[50:11], chosen[10:9]};
      issue_len = chosen[8:7];
      issue_tag = {1'b0, chosen_slice, chosen[6:0]};
    end else begin
      issue_addr = {prefetch_head[47:8], prefetch_head[7:6]};
      issue_len = prefetch_head[5:4];
      issue_tag = {1'b1, 5'b00000, prefetch_head[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_credit <= '0;
    end else begin
      burst_credit <= demand_pop;
    end
  end

  demand_overflow: assert property (@(posedge clk) disable iff (!rst_n) (burst_valid & {demand_valid[3][demand_write[3]], demand_valid[2][demand_write[2]], demand_valid[1][demand_write[1]], demand_valid[0][demand_write[0]]}) == 4'h0);
  prefetch_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(prefetch_valid & !prefetch_space));

endmodule
