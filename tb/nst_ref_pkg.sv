package nst_ref_pkg;

  // sizes
  localparam int PORTS = 4;
  localparam int SLICES = 4;
  localparam int WINDOW_DEPTH = 53;
  localparam int BANK_SLOTS = 256;
  localparam int STAGING_LINES = 16;
  localparam int PF_GROUPS = 16;
  localparam int RAY_SLOTS = 1024;
  localparam int BURST_SLOTS = 128;
  localparam int RING_STATIONS = 5;

  // handshake and stall rules
  localparam int STALL_FREE_MIN = 4;
  localparam int STALL_FREE_MIN_FILL = 8;
  localparam int STALL_LAG = 3;
  localparam int SLICE_BURST_CREDITS = 2;
  localparam int SLICE_DRAIN_CREDITS = 6;

  // latencies in clk cycles unless named ring
  localparam int HIT_LATENCY_MAX = 7;
  localparam int MISS_LATENCY_MAX = 9;
  localparam int READY_AFTER_RESET_MAX = 8;
  localparam int CORE_RESET_MIN = 16;
  localparam int RING_RESET_MIN = 8;
  localparam int RING_QUIET_AFTER_RESET = 4;
  localparam int RING_ACCESS_MAX = 12;

  // ring commands and status bits
  localparam logic [1:0] RING_NOP = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ = 2'd2;
  localparam logic [1:0] RING_FETCH = 2'd3;
  localparam int STATUS_ACCEPT = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_DONE = 2;

  // slice registers
  localparam logic [7:0] SLICE_ID = 8'h00;
  localparam logic [7:0] SLICE_CONTROL = 8'h01;
  localparam logic [7:0] SLICE_STATUS = 8'h02;
  localparam logic [7:0] SLICE_REQUESTS = 8'h03;
  localparam logic [7:0] SLICE_MERGES = 8'h04;
  localparam logic [7:0] SLICE_BURSTS = 8'h05;
  localparam logic [7:0] SLICE_FILLS = 8'h06;
  localparam logic [7:0] SLICE_FILLS_DROPPED = 8'h07;
  localparam logic [7:0] SLICE_RECORDS = 8'h08;
  localparam logic [7:0] SLICE_STALL_CYCLES = 8'h09;
  localparam logic [7:0] SLICE_STALL_FILL_CYCLES = 8'h0A;
  localparam logic [7:0] SLICE_AGE_DRAINS = 8'h0B;
  localparam logic [7:0] COUNTER_CLEAR = 8'h0F;

  // top registers
  localparam logic [7:0] TOP_ID = 8'h00;
  localparam logic [7:0] PF_CONTROL = 8'h01;
  localparam logic [7:0] PF_INVALIDATE = 8'h02;
  localparam logic [7:0] TOP_REQUESTS = 8'h03;
  localparam logic [7:0] PF_HITS = 8'h04;
  localparam logic [7:0] PF_ISSUED = 8'h05;
  localparam logic [7:0] L1_BURSTS = 8'h06;
  localparam logic [7:0] L1_FILLS = 8'h07;
  localparam logic [7:0] PF_FILLS_DROPPED = 8'h08;
  localparam logic [7:0] RESPONSES = 8'h09;

  localparam logic [31:0] CONTROL_RESET = 32'h0000_007F;
  localparam logic [31:0] PF_CONTROL_RESET = 32'h0000_0005;
  localparam logic [31:0] TOP_ID_VALUE = 32'h7000_0004;

  function automatic logic [31:0] slice_id_value(int slice);
    return {8'h5C, 8'(WINDOW_DEPTH), 14'd0, 2'(slice)};
  endfunction

  function automatic logic [31:0] slice_status_value(int used, int bank0_free, int bank1_free,
                                                     bit stall, bit fill_pending, bit age_drain);
    logic [31:0] value;
    value = '0;
    value[7:0] = 8'(used);
    value[16:8] = 9'(bank0_free);
    value[25:17] = 9'(bank1_free);
    value[26] = stall;
    value[27] = fill_pending;
    value[28] = age_drain;
    return value;
  endfunction

  localparam logic [31:0] SLICE_STATUS_IDLE = {3'd0, 1'b0, 1'b0, 1'b0, 9'd256, 9'd256, 8'd0};

  // slice revision, +revision=A or +revision=B
  localparam string REVISION_DEFAULT = "A";

  function automatic bit slice_revision_b();
    string name;
    if (!$value$plusargs("revision=%s", name))
      name = REVISION_DEFAULT;
    if (name != "A" && name != "B")
      $fatal(1, "revision %s is neither A nor B", name);
    return name == "B";
  endfunction

  // Revision A stalls below 4 free slots in either waiter bank. Revision B
  // stalls below 8 while a fill for the slice is pending.
  function automatic int waiter_free_min(bit revision_b, bit fill_pending);
    return revision_b && fill_pending ? STALL_FREE_MIN_FILL : STALL_FREE_MIN;
  endfunction

  function automatic bit slice_stall(bit revision_b, int used, int bank0_free, int bank1_free, bit fill_pending,
                                     bit age_drain);
    int free_min;
    free_min = waiter_free_min(revision_b, fill_pending);
    return bank0_free < free_min || bank1_free < free_min || WINDOW_DEPTH - used < STALL_FREE_MIN || age_drain;
  endfunction

  // The stall bit of STATUS is registered from the same next-state values
  // as the other fields, so one read must agree with the rule.
  function automatic string slice_status_problem(bit revision_b, logic [31:0] value);
    bit expected;
    expected = slice_stall(revision_b, int'(value[7:0]), int'(value[16:8]), int'(value[25:17]), value[27], value[28]);
    if (value[26] === expected)
      return "";
    return $sformatf("STATUS %h shows stall %0d with %0d entries, %0d and %0d free slots, fill pending %0d and age drain %0d, revision %s expects %0d",
                     value, value[26], value[7:0], value[16:8], value[25:17], value[27], value[28],
                     revision_b ? "B" : "A", expected);
  endfunction

  function automatic string slice_register_name(logic [7:0] address);
    case (address)
      SLICE_ID: return "ID";
      SLICE_CONTROL: return "CONTROL";
      SLICE_STATUS: return "STATUS";
      SLICE_REQUESTS: return "REQUESTS";
      SLICE_MERGES: return "MERGES";
      SLICE_BURSTS: return "BURSTS";
      SLICE_FILLS: return "FILLS";
      SLICE_FILLS_DROPPED: return "FILLS_DROPPED";
      SLICE_RECORDS: return "RECORDS";
      SLICE_STALL_CYCLES: return "STALL_CYCLES";
      SLICE_STALL_FILL_CYCLES: return "STALL_FILL_CYCLES";
      SLICE_AGE_DRAINS: return "AGE_DRAINS";
      COUNTER_CLEAR: return "COUNTER_CLEAR";
      default: return $sformatf("0x%02h", address);
    endcase
  endfunction

  function automatic string top_register_name(logic [7:0] address);
    case (address)
      TOP_ID: return "ID";
      PF_CONTROL: return "PF_CONTROL";
      PF_INVALIDATE: return "PF_INVALIDATE";
      TOP_REQUESTS: return "REQUESTS";
      PF_HITS: return "PF_HITS";
      PF_ISSUED: return "PF_ISSUED";
      L1_BURSTS: return "L1_BURSTS";
      L1_FILLS: return "L1_FILLS";
      PF_FILLS_DROPPED: return "PF_FILLS_DROPPED";
      RESPONSES: return "RESPONSES";
      COUNTER_CLEAR: return "COUNTER_CLEAR";
      default: return $sformatf("0x%02h", address);
    endcase
  endfunction

  function automatic string register_name(int station, logic [7:0] address);
    if (station == 0)
      return {"top ", top_register_name(address)};
    return $sformatf("slice%0d %s", station - 1, slice_register_name(address));
  endfunction

  // reset value of a register, and whether it has one to check
  function automatic bit register_reset_value(int station, logic [7:0] address, output logic [31:0] value);
    value = '0;
    if (station == 0) begin
      case (address)
        TOP_ID: value = TOP_ID_VALUE;
        PF_CONTROL: value = PF_CONTROL_RESET;
        COUNTER_CLEAR: return 0;
        default: value = '0;
      endcase
      return 1;
    end
    case (address)
      SLICE_ID: value = slice_id_value(station - 1);
      SLICE_CONTROL: value = CONTROL_RESET;
      SLICE_STATUS: value = SLICE_STATUS_IDLE;
      COUNTER_CLEAR: return 0;
      default: value = '0;
    endcase
    return 1;
  endfunction

  // bits a write can change, zero for read-only and unlisted addresses
  function automatic logic [31:0] register_write_mask(int station, logic [7:0] address);
    if (station == 0)
      return address == PF_CONTROL ? 32'h7 : 32'h0;
    return address == SLICE_CONTROL ? 32'hFF : 32'h0;
  endfunction

  // request word of a traversal port
  function automatic logic [63:0] request_word(logic [47:0] address, logic [9:0] slot, logic [5:0] depth);
    return {address, slot, depth};
  endfunction

  // memory content of a line by version
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] line_data(logic [41:0] line, int unsigned version);
    logic [511:0] data;
    logic [63:0] seed;
    seed = {line, 22'd0} ^ (64'(version) * 64'hD1B5_4A32_D192_ED03);
    for (int word = 0; word < 8; word++)
      data[word*64 +: 64] = mix64(seed ^ 64'(word));
    return data;
  endfunction

  class memory_model;
    int unsigned versions[logic [41:0]];

    function int unsigned version_of(logic [41:0] line);
      return versions.exists(line) ? versions[line] : 0;
    endfunction

    function void change(logic [41:0] line);
      versions[line] = version_of(line) + 1;
    endfunction

    function logic [511:0] data(logic [41:0] line);
      return line_data(line, version_of(line));
    endfunction
  endclass

  // predictor
  function automatic logic [7:0] predictor_hash(logic [39:0] group);
    return group[7:0] ^ group[15:8] ^ group[23:16] ^ group[31:24] ^ group[39:32];
  endfunction

  function automatic logic [15:0] predictor_tag(logic [39:0] group);
    return group[23:8];
  endfunction

  // A core reset empties the predictor. The memory itself has no reset and
  // keeps whatever it held, so only an entry that training has written since
  // the last core reset can hit, and training takes any other entry as empty.
  class predictor_model;
    bit written[256] = '{default: 0};
    logic [15:0] tag[256] = '{default: 0};
    logic [39:0] successor[256] = '{default: 0};
    logic [3:0] mask[256] = '{default: 0};
    int confidence[256] = '{default: 0};

    function void clear();
      foreach (written[index])
        written[index] = 0;
    endfunction

    function void train(logic [39:0] from, logic [39:0] to, logic [1:0] to_line);
      logic [7:0] index;
      index = predictor_hash(from);
      if (written[index] && tag[index] == predictor_tag(from)) begin
        if (successor[index] == to) begin
          if (confidence[index] < 3)
            confidence[index]++;
          mask[index][to_line] = 1'b1;
        end else begin
          confidence[index]--;
          if (confidence[index] <= 0) begin
            successor[index] = to;
            mask[index] = 4'b0001 << to_line;
            confidence[index] = 1;
          end
        end
      end else begin
        written[index] = 1;
        tag[index] = predictor_tag(from);
        successor[index] = to;
        mask[index] = 4'b0001 << to_line;
        confidence[index] = 1;
      end
    endfunction

    function bit lookup(logic [39:0] group, int threshold, output logic [39:0] next, output logic [3:0] lines);
      logic [7:0] index;
      index = predictor_hash(group);
      next = successor[index];
      lines = mask[index];
      return written[index] && tag[index] == predictor_tag(group) && confidence[index] >= threshold;
    endfunction
  endclass

  // prefetch buffer as seen from the L1 side
  typedef enum int {LINE_INVALID, LINE_IN_FLIGHT, LINE_VALID, LINE_DISCARD} line_state_t;

  class prefetch_model;
    bit held[PF_GROUPS] = '{default: 0};
    logic [39:0] group[PF_GROUPS] = '{default: 0};
    line_state_t state[PF_GROUPS][4];

    function void clear();
      foreach (held[entry]) begin
        held[entry] = 0;
        for (int line = 0; line < 4; line++)
          state[entry][line] = LINE_INVALID;
      end
    endfunction

    function new();
      clear();
    endfunction

    function int entry_of(logic [39:0] node_group);
      foreach (held[entry])
        if (held[entry] && group[entry] == node_group)
          return entry;
      return -1;
    endfunction

    function bit busy(int entry);
      for (int line = 0; line < 4; line++)
        if (state[entry][line] == LINE_IN_FLIGHT || state[entry][line] == LINE_DISCARD)
          return 1;
      return 0;
    endfunction

    function line_state_t line_state(logic [41:0] line);
      int entry;
      entry = entry_of(line[41:2]);
      return entry < 0 ? LINE_INVALID : state[entry][line[1:0]];
    endfunction

    // returns an error text, empty when the burst is legal
    function string issue(int entry, logic [41:0] first, int len);
      string problem;
      problem = "";
      if (busy(entry))
        problem = $sformatf("prefetch group %0d reused with a line still in flight", entry);
      else if (entry_of(first[41:2]) >= 0)
        problem = $sformatf("prefetch of group %h that group %0d already holds", first[41:2], entry_of(first[41:2]));
      held[entry] = 1;
      group[entry] = first[41:2];
      for (int line = 0; line < 4; line++)
        state[entry][line] = (line >= first[1:0] && line <= first[1:0] + len) ? LINE_IN_FLIGHT : LINE_INVALID;
      return problem;
    endfunction

    // returns 1 when the fill is discarded
    function bit fill(int entry, int line);
      if (state[entry][line] == LINE_DISCARD) begin
        state[entry][line] = LINE_INVALID;
        return 1;
      end
      state[entry][line] = LINE_VALID;
      return 0;
    endfunction

    function void invalidate();
      foreach (held[entry]) begin
        held[entry] = 0;
        for (int line = 0; line < 4; line++)
          state[entry][line] = state[entry][line] == LINE_IN_FLIGHT ? LINE_DISCARD
                             : state[entry][line] == LINE_DISCARD ? LINE_DISCARD : LINE_INVALID;
      end
    endfunction

    function int discards_pending();
      int count;
      count = 0;
      foreach (held[entry])
        for (int line = 0; line < 4; line++)
          if (state[entry][line] == LINE_DISCARD)
            count++;
      return count;
    endfunction
  endclass

  // expected responses, one per accepted request, keyed by port and ray slot
  typedef struct {
    logic [41:0] line;
    logic [5:0] depth;
    logic [5:0] offset;
    int unsigned version;
    longint accepted;
    bit expect_hit;
  } expected_response_t;

  class response_scoreboard;
    expected_response_t pending[int];

    function int key(int port, logic [9:0] slot);
      return port * RAY_SLOTS + int'(slot);
    endfunction

    function bit outstanding(int port, logic [9:0] slot);
      return pending.exists(key(port, slot));
    endfunction

    function string add(int port, logic [9:0] slot, expected_response_t expected);
      if (outstanding(port, slot))
        return $sformatf("port %0d slot %0d accepted twice", port, slot);
      pending[key(port, slot)] = expected;
      return "";
    endfunction

    function string answer(int port, logic [9:0] slot, logic [5:0] depth, logic [5:0] offset,
                           logic [511:0] data, output expected_response_t expected);
      if (!outstanding(port, slot))
        return $sformatf("port %0d response for slot %0d that has no request outstanding", port, slot);
      expected = pending[key(port, slot)];
      pending.delete(key(port, slot));
      if (depth !== expected.depth || offset !== expected.offset)
        return $sformatf("port %0d slot %0d depth %0d offset %0d, expected depth %0d offset %0d",
                         port, slot, depth, offset, expected.depth, expected.offset);
      if (data !== line_data(expected.line, expected.version)) begin
        for (int version = 0; version < 8; version++)
          if (data === line_data(expected.line, version))
            return $sformatf("port %0d slot %0d line %h has version %0d of the data, expected %0d",
                             port, slot, expected.line, version, expected.version);
        return $sformatf("port %0d slot %0d data is not line %h", port, slot, expected.line);
      end
      return "";
    endfunction

    function int count();
      return pending.num();
    endfunction

    function bit line_outstanding(logic [41:0] line);
      foreach (pending[index])
        if (pending[index].line == line)
          return 1;
      return 0;
    endfunction

    function void clear();
      pending.delete();
    endfunction
  endclass

  // slice waiters and bursts
  typedef struct {
    logic [39:0] group;
    logic [1:0] line;
    logic [5:0] offset;
    logic [1:0] port;
    logic [9:0] slot;
    logic [5:0] depth;
    longint arrived;
    int burst;
  } waiter_t;

  typedef struct {
    logic [39:0] group;
    logic [1:0] line;
    logic [1:0] len;
    int slot;
    longint issued;
    bit [3:0] filled;
  } burst_t;

  // small generator with its own state, so stimulus follows +seed alone
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = mix64(64'(seed) ^ 64'h5A5A_1234_0F0F_9876);
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      return limit <= 1 ? 0 : int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
