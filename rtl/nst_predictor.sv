module nst_predictor (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       request_valid,
  input  logic [3:0][39:0] request_group,
  input  logic [3:0][1:0]  request_line,
  input  logic [1:0]       threshold,

  output logic             prefetch_valid,
  output logic [39:0]      prefetch_group,
  output logic [3:0]       prefetch_mask
);

  // table word
  localparam int TAG_LSB = 0;
  localparam int SUCCESSOR_LSB = 16;
  localparam int MASK_LSB = 56;
  localparam int CONFIDENCE_LSB = 60;

  logic [3:0]        last_valid;
  logic [3:0][39:0]  last_group;
  logic [3:0][1:0]   last_line;
  logic [3:0][39:0]  previous_group;
  logic [3:0]        train_pending;
  logic [3:0]        lookup_pending;
  logic [255:0]      written;

  logic              train_read;
  logic [7:0]        train_index;
  logic [15:0]       train_tag;
  logic [39:0]       train_successor;
  logic [1:0]        train_line;
  logic              write_valid;
  logic [7:0]        write_index;
  logic [63:0]       write_word;
  logic              lookup_read;
  logic [7:0]        lookup_index;
  logic [15:0]       lookup_tag;

  logic [3:0]        train_grant;
  logic [3:0]        lookup_grant;
  logic              do_train;
  logic              do_lookup;
  logic [39:0]       train_from;
  logic [39:0]       train_to;
  logic [1:0]        train_to_line;
  logic [39:0]       lookup_group;
  logic              memory_enable;
  logic [7:0]        memory_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]       read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [15:0]       word_tag;
  logic [39:0]       word_successor;
  logic [3:0]        word_mask;
  logic [1:0]        word_confidence;
  logic              train_word_written;
  logic              lookup_word_written;
  logic [3:0]        line_bit;
  logic [63:0]       trained_word;

  function automatic logic [7:0] group_hash(input logic [39:0] group);
    group_hash = group[7:0] ^ group[15:8] ^ group[23:16] ^ group[31:24] ^ group[39:32];
  endfunction

  // per port history; a newer request replaces work not yet started
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= '0;
      train_pending <= '0;
      lookup_pending <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (request_valid[port]) begin
          last_valid[port] <= 1'b1;
          train_pending[port] <= last_valid[port] & (request_group[port] != last_group[port]);
          lookup_pending[port] <= 1'b1;
        end else begin
          if (train_grant[port] & do_train) begin
            train_pending[port] <= 1'b0;
          end
          if (lookup_grant[port] & do_lookup) begin
            lookup_pending[port] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (request_valid[port]) begin
        last_group[port] <= request_group[port];
        last_line[port] <= request_line[port];
        previous_group[port] <= last_group[port];
      end
    end
  end

  // memory schedule: write back, then training read, then lookup read
  assign do_train = !write_valid & !train_read & (|train_pending);
  assign do_lookup = !write_valid & !do_train & (|lookup_pending);

  nst_top_rr #(
    .WIDTH(4)
  ) u_train_rr (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (train_pending),
    .advance (do_train),
    .grant   (train_grant)
  );

  nst_top_rr #(
    .WIDTH(4)
  ) u_lookup_rr (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (lookup_pending),
    .advance (do_lookup),
    .grant   (lookup_grant)
  );

  always_comb begin
    train_from = '0;
    train_to = '0;
    train_to_line = '0;
    lookup_group = '0;
    for (int port = 0; port < 4; port++) begin
      if (train_grant[port]) begin
        train_from = train_from | previous_group[port];
        train_to = train_to | last_group[port];
        train_to_line = train_to_line | last_line[port];
      end
      if (lookup_grant[port]) begin
        lookup_group = lookup_group | last_group[port];
      end
    end
  end

  assign memory_enable = write_valid | do_train | do_lookup;

  always_comb begin
    if (write_valid) begin
      memory_address = write_index;
    end else if (do_train) begin
      memory_address = group_hash(train_from);
    end else begin
      memory_address = group_hash(lookup_group);
    end
  end

  nst_sram_256x64 u_table (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (write_valid),
    .addr  (memory_address),
    .wdata (write_word),
    .rdata (read_word)
  );

  // The memory is neither reset nor cleared, so a word counts only once
  // training has written it after the last core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (write_valid) begin
      written[write_index] <= 1'b1;
    end
  end

  assign train_word_written = written[train_index];
  assign lookup_word_written = written[lookup_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_read <= 1'b0;
      lookup_read <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      train_read <= do_train;
      lookup_read <= do_lookup;
      write_valid <= train_read;
    end
  end

  always_ff @(posedge clk) begin
    if (do_train) begin
      train_index <= group_hash(train_from);
      train_tag <= train_from[23:8];
      train_successor <= train_to;
      train_line <= train_to_line;
    end
    if (do_lookup) begin
      lookup_index <= group_hash(lookup_group);
      lookup_tag <= lookup_group[23:8];
    end
    if (train_read) begin
      write_index <= train_index;
      write_word <= trained_word;
    end
  end

  // training of the word read one cycle earlier
  assign word_tag = read_word[TAG_LSB +: 16];
  assign word_successor = read_word[SUCCESSOR_LSB +: 40];
  assign word_mask = read_word[MASK_LSB +: 4];
  assign word_confidence = read_word[CONFIDENCE_LSB +: 2];
  assign line_bit = 4'b0001 << train_line;

  always_comb begin
    trained_word = '0;
    trained_word[TAG_LSB +: 16] = train_tag;
    trained_word[SUCCESSOR_LSB +: 40] = train_successor;
    trained_word[MASK_LSB +: 4] = line_bit;
    trained_word[CONFIDENCE_LSB +: 2] = 2'd1;
    if (train_word_written & (word_tag == train_tag)) begin
      if (word_successor == train_successor) begin
        trained_word[MASK_LSB +: 4] = word_mask | line_bit;
        trained_word[CONFIDENCE_LSB +: 2] = (word_confidence == 2'd3) ? 2'd3 : word_confidence + 2'd1;
      end else if (word_confidence > 2'd1) begin
        trained_word[SUCCESSOR_LSB +: 40] = word_successor;
        trained_word[MASK_LSB +: 4] = word_mask;
        trained_word[CONFIDENCE_LSB +: 2] = word_confidence - 2'd1;
      end
    end
  end

  // lookup result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
    end else begin
      prefetch_valid <= lookup_read & lookup_word_written & (word_tag == lookup_tag) & (word_confidence >= threshold);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      prefetch_group <= word_successor;
      prefetch_mask <= word_mask;
    end
  end

  read_exclusive: assert property (@(posedge clk) disable iff (!rst_n) !(train_read & lookup_read));

endmodule
