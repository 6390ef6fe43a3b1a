package netsim_pkg;

`ifdef NETSIM_TOP
  localparam int SCAN_WIDTH = 90;
  localparam int CONTROL_COUNT = 11;
  localparam string CONTROL_NAME [CONTROL_COUNT] = '{
    "trv0_req_ready", "trv1_req_ready", "trv2_req_ready", "trv3_req_ready",
    "trv0_rsp_valid", "trv1_rsp_valid", "trv2_rsp_valid", "trv3_rsp_valid",
    "l1_req_valid", "l1_fill_ready", "ring_out_valid"};
  localparam bit CONTROL_RING [CONTROL_COUNT] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1};

  // traversal and L1 inputs
  typedef struct packed {
    logic [3:0]       req_valid;
    logic [3:0][63:0] req_data;
    logic [3:0]       rsp_ready;
    logic             l1_req_ready;
    logic             l1_fill_valid;
    logic [511:0]     l1_fill_data;
    logic [11:0]      l1_fill_tag;
  } stimulus_t;

  // outputs that the L1 model reads
  typedef struct packed {
    logic [41:0] l1_req_addr;
    logic [1:0]  l1_req_len;
    logic [9:0]  l1_req_tag;
  } observed_t;

  localparam stimulus_t STIMULUS_IDLE = '{
    req_valid: '0, req_data: '0, rsp_ready: '1, l1_req_ready: 1'b1,
    l1_fill_valid: 1'b0, l1_fill_data: '0, l1_fill_tag: '0};
`else
  localparam int SCAN_WIDTH = 16;
  localparam int CONTROL_COUNT = 4;
  localparam string CONTROL_NAME [CONTROL_COUNT] = '{"req_stall", "burst_valid", "drain_valid", "ring_out_valid"};
  localparam bit CONTROL_RING [CONTROL_COUNT] = '{0, 0, 0, 1};

  // intake, fill tag and credit inputs, as the top drives them
  typedef struct packed {
    logic        req_valid;
    logic [39:0] req_group;
    logic [1:0]  req_line;
    logic [5:0]  req_offset;
    logic [1:0]  req_port;
    logic [9:0]  req_slot;
    logic [5:0]  req_depth;
    logic        burst_credit;
    logic        fill_valid;
    logic [6:0]  fill_slot;
    logic [1:0]  fill_line;
    logic [3:0]  fill_stage;
    logic        drain_credit;
  } stimulus_t;

  // burst and drain fields that the top's model reads
  typedef struct packed {
    logic [39:0] burst_group;
    logic [1:0]  burst_line;
    logic [1:0]  burst_len;
    logic [6:0]  burst_slot;
    logic [3:0]  drain_stage;
    logic        drain_last;
    logic        drain_nodata;
  } observed_t;

  localparam stimulus_t STIMULUS_IDLE = '0;
`endif

endpackage
