-- message protocol of the node streamer with one slice, one rule firing per
-- message or table step
--
-- the L1 and the memory behind it are one store, which a fill reads when the
-- L1 takes its burst, and the whole store changes version at once
--
-- left out: the predictor (a prefetch of any group and span may be asked at
-- any time), the ring, counters, more than one slice, and cycle timing, which
-- the slice pipeline model covers

const
  PORTS: 2;
  RAY_SLOTS: 1;
  GROUPS: 2;
  LINES: 3;
  WINDOW_DEPTH: 2;
  BURST_SLOTS: 2;
  BURST_CREDITS: 2;
  STAGING_LINES: 2;
  RECORD_QUEUE: 2;
  PREFETCH_GROUPS: 1;
  PREFETCH_QUEUE: 1;
  PREFETCH_ENABLE: true;

  -- a core reset answers every request by discarding it, so the runs that
  -- check that every request can be answered leave it out
  CORE_RESET: true;

  -- the L1 side of the link is reset with the core
  L1_RESET: true;

  WAITERS: PORTS * RAY_SLOTS;

type
  port_t: 0..PORTS - 1;
  ray_t: 0..RAY_SLOTS - 1;
  group_t: 0..GROUPS - 1;
  line_t: 0..LINES - 1;
  version_t: 0..1;
  waiter_t: 0..WAITERS - 1;
  pointer_t: 0..WAITERS;
  entry_index_t: 0..WINDOW_DEPTH - 1;
  burst_t: 0..BURST_SLOTS - 1;
  stage_t: 0..STAGING_LINES - 1;
  prefetch_t: 0..PREFETCH_GROUPS - 1;

  data_t: record
    group: group_t;
    line: line_t;
    version: version_t;
  end;

  core_slot_t: record
    busy: boolean;
    group: group_t;
    line: line_t;
  end;

  miss_t: record
    valid: boolean;
    ray: ray_t;
    group: group_t;
    line: line_t;
  end;

  hit_t: record
    valid: boolean;
    ray: ray_t;
    buffer: prefetch_t;
    line: line_t;
  end;

  entry_t: record
    valid: boolean;
    group: group_t;
    mask: array [line_t] of boolean;
    head: array [line_t] of pointer_t;
  end;

  burst_record_t: record
    valid: boolean;
    group: group_t;
    pending: array [line_t] of boolean;
    head: array [line_t] of pointer_t;
  end;

  l1_line_t: record
    valid: boolean;
    data: data_t;
  end;

  -- a second copy holds a fill that the L1 still owes for an older burst with
  -- the same tag, which only a broken rule can leave behind
  copy_t: 0..1;

  stage_line_t: record
    valid: boolean;
    data: data_t;
  end;

  fill_tag_t: record
    slot: burst_t;
    line: line_t;
    stage: stage_t;
  end;

  walk_t: record
    active: boolean;
    pointer: pointer_t;
    stage: stage_t;
  end;

  drain_record_t: record
    nodata: boolean;
    last: boolean;
    port: port_t;
    ray: ray_t;
    stage: stage_t;
  end;

  response_t: record
    valid: boolean;
    ray: ray_t;
    data: data_t;
  end;

  prefetch_line_t: enum { INVALID, IN_FLIGHT, VALID, DISCARD };

  buffer_group_t: record
    valid: boolean;
    group: group_t;
    state: array [line_t] of prefetch_line_t;
    data: array [line_t] of version_t;
  end;

  prefetch_burst_t: record
    buffer: prefetch_t;
    group: group_t;
    first: line_t;
    last: line_t;
  end;

  phase_t: enum { RUNNING, CHANGED, INVALIDATING };

var
  -- cores and software
  core: array [port_t] of array [ray_t] of core_slot_t;
  memory_version: version_t;
  phase: phase_t;

  -- top
  miss: array [port_t] of miss_t;
  hit_queue: array [port_t] of hit_t;
  buffer: array [prefetch_t] of buffer_group_t;
  demand_queue: record count: 0..BURST_CREDITS; slot: array [0..BURST_CREDITS - 1] of burst_t; end;
  prefetch_queue: record count: 0..PREFETCH_QUEUE; burst: array [0..PREFETCH_QUEUE - 1] of prefetch_burst_t; end;
  staging: array [stage_t] of stage_line_t;
  record_queue: record count: 0..RECORD_QUEUE; entry: array [0..RECORD_QUEUE - 1] of drain_record_t; end;
  -- the parking register of the record queue: one record that left the queue head without a port;
  -- line_open while it is not its line's last record (the records behind it up to that last are
  -- of its line, and the last may not leave the queue while it is parked)
  park: record valid: boolean; line_open: boolean; entry: drain_record_t; end;
  response: array [port_t] of response_t;

  -- L1
  l1_demand: array [burst_t] of array [line_t] of array [copy_t] of l1_line_t;
  l1_prefetch: array [prefetch_t] of array [line_t] of array [copy_t] of l1_line_t;

  -- slice
  window: array [entry_index_t] of entry_t;
  next: array [waiter_t] of pointer_t;
  burst: array [burst_t] of burst_record_t;
  fill_queue: record count: 0..STAGING_LINES; tag: array [0..STAGING_LINES - 1] of fill_tag_t; end;
  walk: walk_t;


function waiter_of(port: port_t; ray: ray_t): waiter_t;
begin
  return port * RAY_SLOTS + ray;
end;


function window_count(): 0..WINDOW_DEPTH;
var count: 0..WINDOW_DEPTH;
begin
  count := 0;
  for i: entry_index_t do
    if window[i].valid then count := count + 1; endif;
  endfor;
  return count;
end;


function buffer_hit(group: group_t; line: line_t): boolean;
begin
  return exists e: prefetch_t do
    buffer[e].valid & buffer[e].group = group & buffer[e].state[line] = VALID
  endexists;
end;


function replaceable(e: prefetch_t): boolean;
begin
  return (forall l: line_t do buffer[e].state[l] != IN_FLIGHT & buffer[e].state[l] != DISCARD endforall) &
         (forall p: port_t do !(hit_queue[p].valid & hit_queue[p].buffer = e) endforall);
end;


function discard_pending(): boolean;
begin
  return exists e: prefetch_t do exists l: line_t do buffer[e].state[l] = DISCARD endexists endexists;
end;


procedure clear_streamer();
begin
  for p: port_t do
    undefine miss[p];
    miss[p].valid := false;
    undefine hit_queue[p];
    hit_queue[p].valid := false;
    undefine response[p];
    response[p].valid := false;
  endfor;
  for e: prefetch_t do
    undefine buffer[e];
    buffer[e].valid := false;
    for l: line_t do buffer[e].state[l] := INVALID; endfor;
  endfor;
  undefine demand_queue;
  demand_queue.count := 0;
  undefine prefetch_queue;
  prefetch_queue.count := 0;
  for s: stage_t do
    undefine staging[s];
    staging[s].valid := false;
  endfor;
  undefine record_queue;
  record_queue.count := 0;
  undefine park;
  park.valid := false;
  park.line_open := false;
  for i: entry_index_t do
    undefine window[i];
    window[i].valid := false;
  endfor;
  for w: waiter_t do
    undefine next[w];
  endfor;
  for k: burst_t do
    undefine burst[k];
    burst[k].valid := false;
  endfor;
  undefine fill_queue;
  fill_queue.count := 0;
  undefine walk;
  walk.active := false;
end;


procedure clear_l1();
begin
  for k: burst_t do
    for l: line_t do
      for c: copy_t do
        undefine l1_demand[k][l][c];
        l1_demand[k][l][c].valid := false;
      endfor;
    endfor;
  endfor;
  for e: prefetch_t do
    for l: line_t do
      for c: copy_t do
        undefine l1_prefetch[e][l][c];
        l1_prefetch[e][l][c].valid := false;
      endfor;
    endfor;
  endfor;
end;


procedure deliver(port: port_t; ray: ray_t; data: data_t);
begin
  assert !response[port].valid "response buffer overrun";
  response[port].valid := true;
  response[port].ray := ray;
  response[port].data := data;
end;


startstate
begin
  for p: port_t do
    for r: ray_t do
      undefine core[p][r];
      core[p][r].busy := false;
    endfor;
  endfor;
  memory_version := 0;
  phase := RUNNING;
  clear_streamer();
  clear_l1();
end;


-- port intake with the prefetch lookup
ruleset p: port_t; r: ray_t; g: group_t; l: line_t do
rule "request"
  phase = RUNNING & !core[p][r].busy &
  ((buffer_hit(g, l) & !hit_queue[p].valid) | !miss[p].valid)
==>
begin
  core[p][r].busy := true;
  core[p][r].group := g;
  core[p][r].line := l;
  if buffer_hit(g, l) & !hit_queue[p].valid then
    hit_queue[p].valid := true;
    hit_queue[p].ray := r;
    hit_queue[p].line := l;
    for e: prefetch_t do
      if buffer[e].valid & buffer[e].group = g & buffer[e].state[l] = VALID then
        hit_queue[p].buffer := e;
      endif;
    endfor;
  else
    miss[p].valid := true;
    miss[p].ray := r;
    miss[p].group := g;
    miss[p].line := l;
  endif;
end;
end;


-- crossbar grant and the window step of the slice
ruleset p: port_t do
rule "intake"
  miss[p].valid &
  (window_count() < WINDOW_DEPTH |
   exists i: entry_index_t do window[i].valid & window[i].group = miss[p].group endexists)
==>
var
  w: waiter_t;
  line: line_t;
  merged: boolean;
  position: 0..WINDOW_DEPTH;
begin
  w := waiter_of(p, miss[p].ray);
  line := miss[p].line;
  merged := false;
  for i: entry_index_t do
    if window[i].valid & window[i].group = miss[p].group then
      merged := true;
      next[w] := window[i].mask[line] ? window[i].head[line] : WAITERS;
      window[i].mask[line] := true;
      window[i].head[line] := w;
    endif;
  endfor;

  if !merged then
    next[w] := WAITERS;
    position := window_count();
    for i: entry_index_t do
      if window[i].valid & window[i].group > miss[p].group & i < position then
        position := i;
      endif;
    endfor;
    for i := WINDOW_DEPTH - 1 to 1 by -1 do
      if i > position then window[i] := window[i - 1]; endif;
    endfor;
    undefine window[position];
    window[position].valid := true;
    window[position].group := miss[p].group;
    for m: line_t do
      window[position].mask[m] := false;
      window[position].head[m] := WAITERS;
    endfor;
    window[position].mask[line] := true;
    window[position].head[line] := w;
  endif;

  undefine miss[p];
  miss[p].valid := false;
end;
end;


ruleset k: burst_t do
rule "pop"
  window[0].valid & !burst[k].valid & demand_queue.count < BURST_CREDITS &
  forall j: burst_t do j < k -> burst[j].valid endforall
==>
var first: line_t; last: line_t;
begin
  for i: entry_index_t do
    if i > 0 & window[i].valid then
      assert window[i].group > window[0].group "pop is not the lowest group";
    endif;
  endfor;
  for l: line_t do
    if window[0].mask[LINES - 1 - l] then first := LINES - 1 - l; endif;
    if window[0].mask[l] then last := l; endif;
  endfor;
  burst[k].valid := true;
  burst[k].group := window[0].group;
  for l: line_t do
    burst[k].pending[l] := l >= first & l <= last;
    burst[k].head[l] := window[0].mask[l] ? window[0].head[l] : WAITERS;
  endfor;
  for i := 0 to WINDOW_DEPTH - 2 do
    window[i] := window[i + 1];
  endfor;
  undefine window[WINDOW_DEPTH - 1];
  window[WINDOW_DEPTH - 1].valid := false;
  demand_queue.slot[demand_queue.count] := k;
  demand_queue.count := demand_queue.count + 1;
end;
end;


-- predictor request, contiguous lines of one group
ruleset g: group_t; first: line_t; last: line_t; e: prefetch_t do
rule "prefetch"
  PREFETCH_ENABLE & first <= last & prefetch_queue.count < PREFETCH_QUEUE &
  !(exists f: prefetch_t do buffer[f].valid & buffer[f].group = g endexists) &
  replaceable(e) &
  forall f: prefetch_t do f < e -> !replaceable(f) endforall
==>
begin
  buffer[e].valid := true;
  buffer[e].group := g;
  for l: line_t do
    undefine buffer[e].data[l];
    if l >= first & l <= last then
      buffer[e].state[l] := IN_FLIGHT;
    else
      buffer[e].state[l] := INVALID;
    endif;
  endfor;
  prefetch_queue.burst[prefetch_queue.count].buffer := e;
  prefetch_queue.burst[prefetch_queue.count].group := g;
  prefetch_queue.burst[prefetch_queue.count].first := first;
  prefetch_queue.burst[prefetch_queue.count].last := last;
  prefetch_queue.count := prefetch_queue.count + 1;
end;
end;


-- the L1 takes demand bursts ahead of prefetches and reads the store
rule "issue demand"
  demand_queue.count > 0
==>
var k: burst_t; c: copy_t;
begin
  k := demand_queue.slot[0];
  assert burst[k].valid "burst slot freed before the L1 took its burst";
  for l: line_t do
    if burst[k].pending[l] then
      c := l1_demand[k][l][0].valid ? 1 : 0;
      assert !l1_demand[k][l][c].valid "L1 owes three fills for one tag";
      l1_demand[k][l][c].valid := true;
      l1_demand[k][l][c].data.group := burst[k].group;
      l1_demand[k][l][c].data.line := l;
      l1_demand[k][l][c].data.version := memory_version;
    endif;
  endfor;
  for i := 0 to BURST_CREDITS - 1 do
    if i + 1 < demand_queue.count then demand_queue.slot[i] := demand_queue.slot[i + 1]; endif;
  endfor;
  undefine demand_queue.slot[demand_queue.count - 1];
  demand_queue.count := demand_queue.count - 1;
end;


rule "issue prefetch"
  demand_queue.count = 0 & prefetch_queue.count > 0
==>
var pf: prefetch_burst_t; c: copy_t;
begin
  pf := prefetch_queue.burst[0];
  for l: line_t do
    if l >= pf.first & l <= pf.last then
      c := l1_prefetch[pf.buffer][l][0].valid ? 1 : 0;
      assert !l1_prefetch[pf.buffer][l][c].valid "L1 owes three fills for one tag";
      l1_prefetch[pf.buffer][l][c].valid := true;
      l1_prefetch[pf.buffer][l][c].data.group := pf.group;
      l1_prefetch[pf.buffer][l][c].data.line := l;
      l1_prefetch[pf.buffer][l][c].data.version := memory_version;
    endif;
  endfor;
  for i := 0 to PREFETCH_QUEUE - 1 do
    if i + 1 < prefetch_queue.count then prefetch_queue.burst[i] := prefetch_queue.burst[i + 1]; endif;
  endfor;
  undefine prefetch_queue.burst[prefetch_queue.count - 1];
  prefetch_queue.count := prefetch_queue.count - 1;
end;


-- a demand fill needs a free staging line
ruleset k: burst_t; l: line_t; c: copy_t; s: stage_t do
rule "demand fill"
  l1_demand[k][l][c].valid & !staging[s].valid & fill_queue.count < STAGING_LINES &
  forall t: stage_t do t < s -> staging[t].valid endforall
==>
begin
  staging[s].valid := true;
  staging[s].data := l1_demand[k][l][c].data;
  fill_queue.tag[fill_queue.count].slot := k;
  fill_queue.tag[fill_queue.count].line := l;
  fill_queue.tag[fill_queue.count].stage := s;
  fill_queue.count := fill_queue.count + 1;
  undefine l1_demand[k][l][c];
  l1_demand[k][l][c].valid := false;
end;
end;


ruleset e: prefetch_t; l: line_t; c: copy_t do
rule "prefetch fill"
  l1_prefetch[e][l][c].valid
==>
begin
  if buffer[e].state[l] = IN_FLIGHT then
    buffer[e].state[l] := VALID;
    buffer[e].data[l] := l1_prefetch[e][l][c].data.version;
    assert buffer[e].valid & buffer[e].group = l1_prefetch[e][l][c].data.group "prefetch fill for another group";
  elsif buffer[e].state[l] = DISCARD then
    buffer[e].state[l] := INVALID;
  else
    error "prefetch fill for a line that is not in flight";
  endif;
  undefine l1_prefetch[e][l][c];
  l1_prefetch[e][l][c].valid := false;
end;
end;


-- fill tag reads the burst record and starts the list walk
rule "walk start"
  !walk.active & fill_queue.count > 0
==>
var tag: fill_tag_t;
begin
  tag := fill_queue.tag[0];
  for i := 0 to STAGING_LINES - 1 do
    if i + 1 < fill_queue.count then fill_queue.tag[i] := fill_queue.tag[i + 1]; endif;
  endfor;
  undefine fill_queue.tag[fill_queue.count - 1];
  fill_queue.count := fill_queue.count - 1;

  walk.active := true;
  walk.stage := tag.stage;
  if burst[tag.slot].valid & burst[tag.slot].pending[tag.line] then
    walk.pointer := burst[tag.slot].head[tag.line];
    burst[tag.slot].pending[tag.line] := false;
    undefine burst[tag.slot].head[tag.line];
    if forall m: line_t do !burst[tag.slot].pending[m] endforall then
      undefine burst[tag.slot];
      burst[tag.slot].valid := false;
    endif;
  else
    -- dropped and counted, the record only frees the staging line
    walk.pointer := WAITERS;
  endif;
end;


rule "walk step"
  walk.active & record_queue.count < RECORD_QUEUE
==>
var entry: drain_record_t;
begin
  undefine entry;
  entry.stage := walk.stage;
  if walk.pointer = WAITERS then
    entry.nodata := true;
    entry.last := true;
  else
    entry.nodata := false;
    entry.port := walk.pointer / RAY_SLOTS;
    entry.ray := walk.pointer % RAY_SLOTS;
    entry.last := next[walk.pointer] = WAITERS;
  endif;
  record_queue.entry[record_queue.count] := entry;
  record_queue.count := record_queue.count + 1;

  if entry.last then
    undefine walk;
    walk.active := false;
  else
    walk.pointer := next[walk.pointer];
  endif;
  if !entry.nodata then
    undefine next[waiter_of(entry.port, entry.ray)];
  endif;
end;


-- the head record enters its port's response buffer and reads the staging line
rule "record out"
  record_queue.count > 0 &
  (record_queue.entry[0].nodata | !response[record_queue.entry[0].port].valid) &
  !(park.valid & park.line_open & !record_queue.entry[0].nodata & record_queue.entry[0].last)
==>
var entry: drain_record_t;
begin
  entry := record_queue.entry[0];
  for i := 0 to RECORD_QUEUE - 1 do
    if i + 1 < record_queue.count then record_queue.entry[i] := record_queue.entry[i + 1]; endif;
  endfor;
  undefine record_queue.entry[record_queue.count - 1];
  record_queue.count := record_queue.count - 1;

  assert staging[entry.stage].valid "record reads a free staging line";
  if !entry.nodata then
    deliver(entry.port, entry.ray, staging[entry.stage].data);
  endif;
  if entry.last then
    undefine staging[entry.stage];
    staging[entry.stage].valid := false;
  endif;
end;


-- a head record with data that no port takes moves into the empty parking register, so that the
-- record behind it becomes the head
rule "record park"
  record_queue.count > 0 & !record_queue.entry[0].nodata & !park.valid
==>
var entry: drain_record_t;
begin
  entry := record_queue.entry[0];
  for i := 0 to RECORD_QUEUE - 1 do
    if i + 1 < record_queue.count then record_queue.entry[i] := record_queue.entry[i + 1]; endif;
  endfor;
  undefine record_queue.entry[record_queue.count - 1];
  record_queue.count := record_queue.count - 1;
  park.valid := true;
  park.line_open := !entry.last;
  park.entry := entry;
end;


-- the parked record enters its port's response buffer and reads the staging line
rule "park out"
  park.valid & !response[park.entry.port].valid
==>
var entry: drain_record_t;
begin
  entry := park.entry;
  undefine park;
  park.valid := false;
  park.line_open := false;
  assert staging[entry.stage].valid "parked record reads a free staging line";
  deliver(entry.port, entry.ray, staging[entry.stage].data);
  if entry.last then
    undefine staging[entry.stage];
    staging[entry.stage].valid := false;
  endif;
end;


-- one buffer read serves every port whose queue head names the line
ruleset e: prefetch_t; l: line_t do
rule "buffer read"
  exists p: port_t do
    hit_queue[p].valid & hit_queue[p].buffer = e & hit_queue[p].line = l & !response[p].valid
  endexists
==>
var data: data_t;
begin
  assert buffer[e].valid & buffer[e].state[l] = VALID "hit reads a line that is not valid";
  data.group := buffer[e].group;
  data.line := l;
  data.version := buffer[e].data[l];
  for p: port_t do
    if hit_queue[p].valid & hit_queue[p].buffer = e & hit_queue[p].line = l & !response[p].valid then
      deliver(p, hit_queue[p].ray, data);
      undefine hit_queue[p];
      hit_queue[p].valid := false;
    endif;
  endfor;
end;
end;


ruleset p: port_t do
rule "response"
  response[p].valid
==>
var r: ray_t;
begin
  r := response[p].ray;
  assert core[p][r].busy "response for a request that is not outstanding";
  assert response[p].data.group = core[p][r].group & response[p].data.line = core[p][r].line
    "response carries another line";
  assert response[p].data.version = memory_version "response carries stale data";
  undefine core[p][r];
  core[p][r].busy := false;
  undefine response[p];
  response[p].valid := false;
end;
end;


rule "core reset"
  CORE_RESET
==>
begin
  for p: port_t do
    for r: ray_t do
      undefine core[p][r];
      core[p][r].busy := false;
    endfor;
  endfor;
  clear_streamer();
  if L1_RESET then
    clear_l1();
  endif;
  phase := RUNNING;
end;


-- software changes node data only while no request is outstanding
rule "memory change"
  phase = RUNNING & forall p: port_t do forall r: ray_t do !core[p][r].busy endforall endforall
==>
begin
  memory_version := 1 - memory_version;
  phase := CHANGED;
end;


rule "invalidate"
  phase = CHANGED
==>
begin
  for e: prefetch_t do
    buffer[e].valid := false;
    undefine buffer[e].group;
    for l: line_t do
      if buffer[e].state[l] = IN_FLIGHT then
        buffer[e].state[l] := DISCARD;
      elsif buffer[e].state[l] = VALID then
        buffer[e].state[l] := INVALID;
      endif;
      undefine buffer[e].data[l];
    endfor;
  endfor;
  phase := INVALIDATING;
end;


rule "invalidate done"
  phase = INVALIDATING & !discard_pending()
==>
begin
  phase := RUNNING;
end;


function held(port: port_t; ray: ray_t): 0..WAITERS + 8;
var
  count: 0..WAITERS + 8;
  w: waiter_t;
  pointer: pointer_t;
begin
  w := waiter_of(port, ray);
  count := 0;
  if miss[port].valid & miss[port].ray = ray then count := count + 1; endif;
  if hit_queue[port].valid & hit_queue[port].ray = ray then count := count + 1; endif;
  if response[port].valid & response[port].ray = ray then count := count + 1; endif;
  for i := 0 to RECORD_QUEUE - 1 do
    if i < record_queue.count then
      if !record_queue.entry[i].nodata & record_queue.entry[i].port = port & record_queue.entry[i].ray = ray then
        count := count + 1;
      endif;
    endif;
  endfor;
  if park.valid then
    if park.entry.port = port & park.entry.ray = ray then count := count + 1; endif;
  endif;
  for i: entry_index_t do
    for l: line_t do
      if window[i].valid then
        if window[i].mask[l] then
          pointer := window[i].head[l];
          while pointer != WAITERS & count < WAITERS + 8 do
            if pointer = w then count := count + 1; endif;
            pointer := next[pointer];
          end;
        endif;
      endif;
    endfor;
  endfor;
  for k: burst_t do
    for l: line_t do
      if burst[k].valid then
        if burst[k].pending[l] then
          pointer := burst[k].head[l];
          while pointer != WAITERS & count < WAITERS + 8 do
            if pointer = w then count := count + 1; endif;
            pointer := next[pointer];
          end;
        endif;
      endif;
    endfor;
  endfor;
  if walk.active then
    pointer := walk.pointer;
    while pointer != WAITERS & count < WAITERS + 8 do
      if pointer = w then count := count + 1; endif;
      pointer := next[pointer];
    end;
  endif;
  return count;
end;


invariant "each outstanding request is held exactly once"
  forall p: port_t do forall r: ray_t do
    held(p, r) = (core[p][r].busy ? 1 : 0)
  endforall endforall;

invariant "window sorted and packed"
  forall i: entry_index_t do
    (i > 0 & window[i].valid) -> (window[i - 1].valid & window[i - 1].group < window[i].group)
  endforall;

liveness "every request can be answered"
  forall p: port_t do forall r: ray_t do !core[p][r].busy endforall endforall;
