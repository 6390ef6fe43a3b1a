-- one rule firing is one clock cycle of a slice and the parts of the top
-- that close its loops (stall register, crossbar register, burst queue,
-- staging count, drain record queue)
--
-- the crossbar is a free source of one request per cycle, which covers every
-- mix of ports, and requests carry no port because the port choice at the
-- top is a free choice of when a record leaves the drain queue
--
-- left out: prefetch hits, reset, the ring and counters (the message model
-- covers the first two), staging line contents (a count here) and the top's
-- burst arbitration, because the L1 takes each burst in the cycle after it
-- reaches the top

const
  REVISION_B: false;

  GROUPS: 2;
  LINES: 2;
  WINDOW_DEPTH: 4;
  WINDOW_MARGIN: 4;
  BANK_SLOTS: 5;
  WAITER_MARGIN: 4;
  WAITER_MARGIN_FILL: 8;
  BURST_SLOTS: 2;
  BURST_CREDITS: 2;
  DRAIN_CREDITS: 4;
  STAGING_LINES: 2;

  -- environment: a busy L1 returns a line in every cycle that a staging line
  -- is free, and ready ports take a record from the queue in every cycle
  L1_BUSY: true;
  PORTS_READY: true;

  -- cycles without progress allowed while the slice drains
  PATIENCE: 4;

  -- epochs of two pops keep the age counters small
  AGE_EPOCH: 1;
  AGE_BOUND: 2 * (AGE_EPOCH + 1) + WINDOW_DEPTH;

  NO_REQUEST: GROUPS * LINES;
  NO_FILL: BURST_SLOTS * LINES;

type
  group_t: 0..GROUPS - 1;
  line_t: 0..LINES - 1;
  bank_t: 0..1;
  slot_t: scalarset(2 * BANK_SLOTS);
  burst_t: 0..BURST_SLOTS - 1;
  entry_index_t: 0..WINDOW_DEPTH - 1;
  entry_count_t: 0..WINDOW_DEPTH;
  free_count_t: 0..BANK_SLOTS;
  age_t: 0..AGE_BOUND;

  pointer_t: record
    null: boolean;
    id: slot_t;
  end;

  request_t: record
    valid: boolean;
    group: group_t;
    line: line_t;
  end;

  entry_t: record
    valid: boolean;
    group: group_t;
    mask: array [line_t] of boolean;
    head: array [line_t] of pointer_t;
    aged: boolean;
    -- pops since insertion, kept only to check the bound
    age: age_t;
  end;

  -- group and line of a waiter are kept only to check the drain
  waiter_t: record
    bank: bank_t;
    used: boolean;
    next: pointer_t;
    group: group_t;
    line: line_t;
  end;

  free_list_t: record
    count: free_count_t;
    slot: array [0..BANK_SLOTS - 1] of slot_t;
  end;

  burst_record_t: record
    valid: boolean;
    group: group_t;
    first: line_t;
    last: line_t;
    pending: array [line_t] of boolean;
    head: array [line_t] of pointer_t;
  end;

  -- the group and line of the data in the staging line go along as a check
  fill_tag_t: record
    slot: burst_t;
    line: line_t;
    data_group: group_t;
    data_line: line_t;
  end;

  walk_t: record
    active: boolean;
    group: group_t;
    line: line_t;
    head: pointer_t;
  end;

  drain_record_t: record
    valid: boolean;
    last: boolean;
    nodata: boolean;
  end;

var
  -- top
  stall_seen: boolean;
  crossbar: request_t;
  burst_queue: record valid: boolean; slot: burst_t; end;
  burst_credit_return: boolean;
  l1_lines: array [burst_t] of array [line_t] of boolean;
  fill_in: record valid: boolean; tag: fill_tag_t; end;
  staging_used: 0..STAGING_LINES;
  record_queue: record count: 0..DRAIN_CREDITS; entry: array [0..DRAIN_CREDITS - 1] of drain_record_t; end;
  drain_credit_return: boolean;

  -- slice
  input: request_t;
  stall: boolean;
  window: array [entry_index_t] of entry_t;
  waiter: array [slot_t] of waiter_t;
  free_list: array [bank_t] of free_list_t;
  burst: array [burst_t] of burst_record_t;
  burst_out: record valid: boolean; slot: burst_t; end;
  burst_credits: 0..BURST_CREDITS;
  fill_queue: record count: 0..STAGING_LINES; tag: array [0..STAGING_LINES - 1] of fill_tag_t; end;
  walk: walk_t;
  drain_out: drain_record_t;
  drain_credits: 0..DRAIN_CREDITS;
  epoch_pops: 0..AGE_EPOCH;
  age_drain: boolean;

  -- once closing, no request arrives and the L1 and the ports never wait
  closing: boolean;
  idle_cycles: 0..PATIENCE;


procedure clear_pointer(var pointer: pointer_t);
begin
  pointer.null := true;
  undefine pointer.id;
end;


procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.valid := false;
end;


procedure clear_burst(var entry: burst_record_t);
begin
  undefine entry;
  entry.valid := false;
end;


function window_count(): entry_count_t;
var count: entry_count_t;
begin
  count := 0;
  for i: entry_index_t do
    if window[i].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;


function fill_pending(): boolean;
begin
  return fill_queue.count > 0 | walk.active;
end;


function first_fill(): 0..NO_FILL;
begin
  if staging_used = STAGING_LINES then
    return NO_FILL;
  endif;
  for k: burst_t do
    for l: line_t do
      if l1_lines[k][l] then
        return k * LINES + l;
      endif;
    endfor;
  endfor;
  return NO_FILL;
end;


-- weights fall along the path of a request, so every step that moves work
-- lowers the sum
const
  WALK_LINE: 1;
  WALK_EMPTY: 3;
  QUEUED_TAG: 4;
  FILL_TAG: 5;
  L1_LINE: 6;
  QUEUED_BURST: 7;
  ISSUED_BURST: 8;
  ENTRY_LINE: 9;
  WAITER_WALK: 3;
  WAITER_BURST: 4;
  WAITER_WINDOW: 5;
  INPUT_REQUEST: WAITER_WINDOW + ENTRY_LINE * LINES + 2;


function list_length(head: pointer_t): 0..2 * BANK_SLOTS;
var
  pointer: pointer_t;
  length: 0..2 * BANK_SLOTS;
begin
  pointer := head;
  length := 0;
  while !pointer.null & length < 2 * BANK_SLOTS do
    length := length + 1;
    pointer := waiter[pointer.id].next;
  end;
  return length;
end;


function remaining_work(): 0..10000;
var work: 0..10000;
begin
  work := record_queue.count + (drain_out.valid ? 2 : 0);
  if crossbar.valid then work := work + INPUT_REQUEST + 1; endif;
  if input.valid then work := work + INPUT_REQUEST; endif;
  for i: entry_index_t do
    if window[i].valid then
      work := work + 1;
      for l: line_t do
        if window[i].mask[l] then
          work := work + WAITER_WINDOW * list_length(window[i].head[l]);
        endif;
        if (exists m: line_t do m <= l & window[i].mask[m] endexists) &
           (exists m: line_t do m >= l & window[i].mask[m] endexists) then
          work := work + ENTRY_LINE;
        endif;
      endfor;
    endif;
  endfor;
  for k: burst_t do
    if burst[k].valid then
      for l: line_t do
        if burst[k].pending[l] then
          work := work + WAITER_BURST * list_length(burst[k].head[l]);
          if burst_out.valid & burst_out.slot = k then
            work := work + ISSUED_BURST;
          elsif burst_queue.valid & burst_queue.slot = k then
            work := work + QUEUED_BURST;
          elsif l1_lines[k][l] then
            work := work + L1_LINE;
          elsif fill_in.valid & fill_in.tag.slot = k & fill_in.tag.line = l then
            work := work + FILL_TAG;
          else
            work := work + QUEUED_TAG;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  if walk.active then
    if walk.head.null then
      work := work + WALK_EMPTY;
    else
      work := work + WALK_LINE + WAITER_WALK * list_length(walk.head);
    endif;
  endif;
  return work;
end;


function ownership_holds(): boolean;
var
  seen: array [slot_t] of 0..2;
  pointer: pointer_t;
  steps: 0..2 * BANK_SLOTS + 1;
begin
  for s: slot_t do
    seen[s] := 0;
  endfor;

  -- free lists
  for b: bank_t do
    for i := 0 to BANK_SLOTS - 1 do
      if i < free_list[b].count then
        if waiter[free_list[b].slot[i]].bank != b then
          return false;
        endif;
        if seen[free_list[b].slot[i]] < 2 then
          seen[free_list[b].slot[i]] := seen[free_list[b].slot[i]] + 1;
        endif;
      endif;
    endfor;
  endfor;

  -- waiter lists in the window, the burst table and the walk
  for i: entry_index_t do
    if window[i].valid then
      for l: line_t do
        if window[i].mask[l] then
          pointer := window[i].head[l];
          steps := 0;
          while !pointer.null do
            if steps = 2 * BANK_SLOTS then return false; endif;
            steps := steps + 1;
            if seen[pointer.id] < 2 then seen[pointer.id] := seen[pointer.id] + 1; endif;
            pointer := waiter[pointer.id].next;
          end;
        endif;
      endfor;
    endif;
  endfor;

  for k: burst_t do
    if burst[k].valid then
      for l: line_t do
        if burst[k].pending[l] then
          pointer := burst[k].head[l];
          steps := 0;
          while !pointer.null do
            if steps = 2 * BANK_SLOTS then return false; endif;
            steps := steps + 1;
            if seen[pointer.id] < 2 then seen[pointer.id] := seen[pointer.id] + 1; endif;
            pointer := waiter[pointer.id].next;
          end;
        endif;
      endfor;
    endif;
  endfor;

  if walk.active then
    pointer := walk.head;
    steps := 0;
    while !pointer.null do
      if steps = 2 * BANK_SLOTS then return false; endif;
      steps := steps + 1;
      if seen[pointer.id] < 2 then seen[pointer.id] := seen[pointer.id] + 1; endif;
      pointer := waiter[pointer.id].next;
    end;
  endif;

  for s: slot_t do
    if seen[s] != 1 then
      return false;
    endif;
  endfor;
  return true;
end;


startstate
var filled: 0..2 * BANK_SLOTS;
    bank: bank_t;
begin
  stall_seen := false;
  undefine crossbar;
  crossbar.valid := false;
  undefine burst_queue;
  burst_queue.valid := false;
  burst_credit_return := false;
  for k: burst_t do
    for l: line_t do
      l1_lines[k][l] := false;
    endfor;
  endfor;
  undefine fill_in;
  fill_in.valid := false;
  staging_used := 0;
  undefine record_queue;
  record_queue.count := 0;
  drain_credit_return := false;

  undefine input;
  input.valid := false;
  stall := false;
  for i: entry_index_t do
    clear_entry(window[i]);
  endfor;

  undefine free_list;
  free_list[0].count := 0;
  free_list[1].count := 0;
  filled := 0;
  for s: slot_t do
    if filled < BANK_SLOTS then bank := 0; else bank := 1; endif;
    undefine waiter[s];
    waiter[s].bank := bank;
    waiter[s].used := false;
    free_list[bank].slot[free_list[bank].count] := s;
    free_list[bank].count := free_list[bank].count + 1;
    filled := filled + 1;
  endfor;

  for k: burst_t do
    clear_burst(burst[k]);
  endfor;
  undefine burst_out;
  burst_out.valid := false;
  burst_credits := BURST_CREDITS;
  undefine fill_queue;
  fill_queue.count := 0;
  undefine walk;
  walk.active := false;
  undefine drain_out;
  drain_out.valid := false;
  drain_credits := DRAIN_CREDITS;
  epoch_pops := 0;
  age_drain := false;
  closing := false;
  idle_cycles := 0;
end;


ruleset request: 0..NO_REQUEST; fill: 0..NO_FILL; take: boolean do
rule "cycle"
  (request = NO_REQUEST | (!stall_seen & !closing)) &
  (fill = NO_FILL | (l1_lines[fill / LINES][fill % LINES] & staging_used < STAGING_LINES)) &
  ((L1_BUSY | closing) -> ((fill = NO_FILL) = (first_fill() = NO_FILL))) &
  (closing -> fill = first_fill()) &
  (!take | record_queue.count > 0) &
  ((PORTS_READY | closing) -> take = (record_queue.count > 0))
==>
var
  seen_stall: boolean;
  granted: request_t;
  arriving: request_t;
  fill_tag: record valid: boolean; tag: fill_tag_t; end;
  new_record: drain_record_t;
  credit_back: boolean;
  burst_back: boolean;
  burst_issued: record valid: boolean; slot: burst_t; end;

  drain_reads: boolean;
  drain_bank: bank_t;
  slot: slot_t;
  freed: slot_t;
  bank: bank_t;
  tag: fill_tag_t;
  merge_index: entry_index_t;
  merge: boolean;
  pop: boolean;
  pop_slot: burst_t;
  popped: entry_t;
  new_entry: entry_t;
  count: entry_count_t;
  position: entry_count_t;
  started_drain: boolean;
  any_aged: boolean;
  threshold: 0..WAITER_MARGIN_FILL;
  work_before: 0..10000;
begin
  work_before := remaining_work();

  -- register values at the start of the cycle
  seen_stall := stall;
  granted := crossbar;
  arriving := input;
  fill_tag := fill_in;
  new_record := drain_out;
  credit_back := drain_credit_return;
  burst_back := burst_credit_return;
  burst_issued := burst_out;

  -- top: drain record queue
  if take then
    if record_queue.entry[0].last | record_queue.entry[0].nodata then
      staging_used := staging_used - 1;
    endif;
    for i := 0 to DRAIN_CREDITS - 1 do
      if i + 1 < record_queue.count then
        record_queue.entry[i] := record_queue.entry[i + 1];
      endif;
    endfor;
    undefine record_queue.entry[record_queue.count - 1];
    record_queue.count := record_queue.count - 1;
  endif;
  drain_credit_return := take;
  if new_record.valid then
    assert record_queue.count < DRAIN_CREDITS "drain record queue overflow";
    record_queue.entry[record_queue.count] := new_record;
    record_queue.count := record_queue.count + 1;
  endif;

  -- top: burst issue, the L1 takes every burst at once
  burst_credit_return := burst_queue.valid;
  if burst_queue.valid then
    for l: line_t do
      if l >= burst[burst_queue.slot].first & l <= burst[burst_queue.slot].last then
        l1_lines[burst_queue.slot][l] := true;
      endif;
    endfor;
  endif;
  if burst_issued.valid then
    burst_queue := burst_issued;
  else
    undefine burst_queue;
    burst_queue.valid := false;
  endif;

  -- top: fill into a staging line
  if fill != NO_FILL then
    l1_lines[fill / LINES][fill % LINES] := false;
    staging_used := staging_used + 1;
    fill_in.valid := true;
    fill_in.tag.slot := fill / LINES;
    fill_in.tag.line := fill % LINES;
    fill_in.tag.data_group := burst[fill / LINES].group;
    fill_in.tag.data_line := fill % LINES;
  else
    undefine fill_in;
    fill_in.valid := false;
  endif;

  -- top: stall register and crossbar
  stall_seen := seen_stall;
  if request != NO_REQUEST then
    crossbar.valid := true;
    crossbar.group := request / LINES;
    crossbar.line := request % LINES;
  else
    undefine crossbar;
    crossbar.valid := false;
  endif;

  -- slice: pop decision from the state at the start of the cycle
  pop := window[0].valid & burst_credits > 0 & exists k: burst_t do !burst[k].valid endexists;
  if pop then
    for k: burst_t do
      if !burst[k].valid then pop_slot := k; endif;
    endfor;
    popped := window[0];
  endif;

  -- slice: drain walk, one waiter record per cycle
  drain_reads := false;
  undefine drain_out;
  drain_out.valid := false;
  if walk.active & drain_credits > 0 then
    drain_credits := drain_credits - 1;
    drain_out.valid := true;
    if walk.head.null then
      drain_out.last := true;
      drain_out.nodata := true;
      undefine walk;
      walk.active := false;
    else
      freed := walk.head.id;
      drain_reads := true;
      drain_bank := waiter[freed].bank;
      assert waiter[freed].used "drain reads a free waiter slot";
      assert waiter[freed].group = walk.group & waiter[freed].line = walk.line "record takes the data of another line";
      drain_out.nodata := false;
      drain_out.last := waiter[freed].next.null;
      walk.head := waiter[freed].next;
      if walk.head.null then
        undefine walk;
        walk.active := false;
      endif;
      undefine waiter[freed];
      waiter[freed].bank := drain_bank;
      waiter[freed].used := false;
      free_list[drain_bank].slot[free_list[drain_bank].count] := freed;
      free_list[drain_bank].count := free_list[drain_bank].count + 1;
    endif;
  elsif !walk.active & fill_queue.count > 0 then

    -- walk start reads the burst record, and the last line read frees the
    -- slot, so that a new pop cannot overwrite heads that a queued tag needs
    tag := fill_queue.tag[0];
    for i := 0 to STAGING_LINES - 1 do
      if i + 1 < fill_queue.count then
        fill_queue.tag[i] := fill_queue.tag[i + 1];
      endif;
    endfor;
    undefine fill_queue.tag[fill_queue.count - 1];
    fill_queue.count := fill_queue.count - 1;
    assert burst[tag.slot].valid & burst[tag.slot].pending[tag.line] "fill for a line that is not outstanding";
    walk.active := true;
    walk.group := tag.data_group;
    walk.line := tag.data_line;
    walk.head := burst[tag.slot].head[tag.line];
    burst[tag.slot].pending[tag.line] := false;
    clear_pointer(burst[tag.slot].head[tag.line]);
    if forall l: line_t do !burst[tag.slot].pending[l] endforall then
      clear_burst(burst[tag.slot]);
    endif;
  endif;
  if fill_tag.valid then
    assert fill_queue.count < STAGING_LINES "fill tag queue overflow";
    fill_queue.tag[fill_queue.count] := fill_tag.tag;
    fill_queue.count := fill_queue.count + 1;
  endif;

  -- slice: window cycle
  merge := false;
  if arriving.valid then
    for i: entry_index_t do
      if window[i].valid & window[i].group = arriving.group & !(pop & i = 0) then
        merge := true;
        merge_index := i;
      endif;
    endfor;

    -- waiter allocation, the drain keeps its bank
    if drain_reads then
      bank := 1 - drain_bank;
    elsif free_list[1].count > free_list[0].count then
      bank := 1;
    else
      bank := 0;
    endif;
    if free_list[bank].count = 0 then
      if drain_reads & free_list[drain_bank].count > 0 then
        error "waiter write needs the bank that the drain reads, so the fill would wait";
      else
        error "waiter write lost, allocation from an empty bank";
      endif;
    endif;
    slot := free_list[bank].slot[free_list[bank].count - 1];
    undefine free_list[bank].slot[free_list[bank].count - 1];
    free_list[bank].count := free_list[bank].count - 1;
    assert !waiter[slot].used "allocated waiter slot is in use";
    waiter[slot].used := true;
    waiter[slot].group := arriving.group;
    waiter[slot].line := arriving.line;

    if merge then
      if window[merge_index].mask[arriving.line] then
        waiter[slot].next := window[merge_index].head[arriving.line];
      else
        clear_pointer(waiter[slot].next);
      endif;
      window[merge_index].mask[arriving.line] := true;
      window[merge_index].head[arriving.line].null := false;
      window[merge_index].head[arriving.line].id := slot;
    else
      clear_pointer(waiter[slot].next);
      undefine new_entry;
      new_entry.valid := true;
      new_entry.group := arriving.group;
      for l: line_t do
        new_entry.mask[l] := false;
        clear_pointer(new_entry.head[l]);
      endfor;
      new_entry.mask[arriving.line] := true;
      new_entry.head[arriving.line].null := false;
      new_entry.head[arriving.line].id := slot;
      new_entry.aged := false;
      new_entry.age := 0;
    endif;
  endif;

  -- pop the lowest entry into a burst
  undefine burst_out;
  burst_out.valid := false;
  if pop then
    for i: entry_index_t do
      if i > 0 & window[i].valid then
        assert window[i].group > popped.group "pop is not the lowest group";
      endif;
    endfor;
    for i := 0 to WINDOW_DEPTH - 2 do
      window[i] := window[i + 1];
    endfor;
    clear_entry(window[WINDOW_DEPTH - 1]);

    burst_credits := burst_credits - 1;
    burst_out.valid := true;
    burst_out.slot := pop_slot;
    burst[pop_slot].valid := true;
    burst[pop_slot].group := popped.group;
    for l: line_t do
      if popped.mask[LINES - 1 - l] then burst[pop_slot].first := LINES - 1 - l; endif;
      if popped.mask[l] then burst[pop_slot].last := l; endif;
    endfor;
    for l: line_t do
      burst[pop_slot].pending[l] := l >= burst[pop_slot].first & l <= burst[pop_slot].last;
      if popped.mask[l] then
        burst[pop_slot].head[l] := popped.head[l];
      else
        clear_pointer(burst[pop_slot].head[l]);
      endif;
      assert !l1_lines[pop_slot][l] "burst slot reused with lines outstanding";
    endfor;

    -- age epochs act on the entries that were in the window before this
    -- cycle, and pops during an age drain count toward the next epoch
    for i: entry_index_t do
      if window[i].valid then
        assert window[i].age + 1 < AGE_BOUND "entry waits past the age bound";
        window[i].age := window[i].age + 1;
      endif;
    endfor;
    started_drain := false;
    any_aged := exists i: entry_index_t do window[i].valid & window[i].aged endexists;
    if epoch_pops = AGE_EPOCH then
      epoch_pops := 0;
      if !age_drain then
        if any_aged then
          age_drain := true;
          started_drain := true;
        else
          for i: entry_index_t do
            if window[i].valid then window[i].aged := true; endif;
          endfor;
        endif;
      endif;
    else
      epoch_pops := epoch_pops + 1;
    endif;
    if age_drain & !started_drain & !any_aged then
      age_drain := false;
      for i: entry_index_t do
        if window[i].valid then window[i].aged := true; endif;
      endfor;
    endif;
  endif;

  -- insert a new entry at its sorted place
  if arriving.valid & !merge then
    count := window_count();
    if count = WINDOW_DEPTH then
      error "window overflow";
    endif;
    position := count;
    for i: entry_index_t do
      if window[i].valid & window[i].group > arriving.group & i < position then
        position := i;
      endif;
    endfor;
    for i := WINDOW_DEPTH - 1 to 1 by -1 do
      if i > position then
        window[i] := window[i - 1];
      endif;
    endfor;
    window[position] := new_entry;
  endif;

  -- stall from next-state counts, fill pending included, which holds
  -- through the cycle that reads the last record of a walk
  if REVISION_B & (fill_pending() | drain_reads) then
    threshold := WAITER_MARGIN_FILL;
  else
    threshold := WAITER_MARGIN;
  endif;
  stall := free_list[0].count < threshold | free_list[1].count < threshold |
           WINDOW_DEPTH - window_count() < WINDOW_MARGIN | age_drain;

  input := granted;
  if credit_back then
    drain_credits := drain_credits + 1;
  endif;
  if burst_back then
    burst_credits := burst_credits + 1;
  endif;

  -- progress while closing
  if closing then
    assert remaining_work() <= work_before "work grows while closing";
    if remaining_work() < work_before | work_before = 0 then
      idle_cycles := 0;
    else
      assert idle_cycles + 1 < PATIENCE "no progress while the slice drains";
      idle_cycles := idle_cycles + 1;
    endif;
  endif;
end;
end;


rule "close"
  !closing
==>
begin
  closing := true;
  idle_cycles := 0;
end;


rule "reopen"
  closing & remaining_work() = 0
==>
begin
  closing := false;
  idle_cycles := 0;
end;


invariant "each waiter slot is free or on exactly one list"
  ownership_holds();

invariant "window sorted and packed"
  forall i: entry_index_t do
    (i > 0 & window[i].valid) -> (window[i - 1].valid & window[i - 1].group < window[i].group)
  endforall;

invariant "burst credits conserved"
  burst_credits + (burst_out.valid ? 1 : 0) + (burst_queue.valid ? 1 : 0) + (burst_credit_return ? 1 : 0) = BURST_CREDITS;

invariant "drain credits conserved"
  drain_credits + (drain_out.valid ? 1 : 0) + record_queue.count + (drain_credit_return ? 1 : 0) = DRAIN_CREDITS;

