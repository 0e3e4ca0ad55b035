-- stpw message-level protocol model

const
  LINES: 2;
  VALUES: 2;
  NODES: 2;
  STORE_ENTRIES: 2;
  GET_ENTRIES: 2;
  WAYS: 2;
  TAGS: 2;
  HOST_OPS: 3;
  RING_WRITES: 1;
  CORE_RESETS: 1;

  -- Set one of these to check the plan's original rule instead of the amended one.
  ORIGINAL_RULE1: false;
  ORIGINAL_RULE2: false;
  ORIGINAL_RULE4: false;

type
  Line: 0..LINES-1;
  Value: 0..VALUES-1;
  Node: 0..NODES-1;
  Entry: 0..STORE_ENTRIES-1;
  GetIndex: 0..GET_ENTRIES-1;
  Way: 0..WAYS-1;
  Tag: 0..TAGS-1;
  Seq: 0..HOST_OPS;
  Count: 0..HOST_OPS;
  ValueSet: array[Value] of boolean;

  ReqKind: enum { REQ_NONE, REQ_STORE, REQ_LOAD };
  Request: record
    kind: ReqKind;
    line: Line;
    data: Value;
    tag: Tag;
  end;

  StoreState: enum { SB_FREE, SB_OPEN, SB_ISSUED, SB_ACKED };
  StoreEntry: record
    state: StoreState;
    line: Line;
    node: Node;
    data: Value;
    seq: Seq;
    updated: boolean;
  end;

  GetState: enum { GT_FREE, GT_ALLOCATED, GT_ISSUED, GT_MERGED };
  GetEntry: record
    state: GetState;
    line: Line;
    node: Node;
    data: Value;
    cancelled: boolean;
    settled: boolean;
  end;

  NetState: enum { NET_IDLE, NET_CMD, NET_RSP };
  PutMessage: record
    state: NetState;
    node: Node;
    line: Line;
    data: Value;
    seq: Seq;
  end;
  GetMessage: record
    state: NetState;
    node: Node;
    line: Line;
    data: Value;
  end;

  TagWay: record
    valid: boolean;
    line: Line;
    data: Value;
  end;

  HostLoad: record
    pending: boolean;
    line: Line;
    node: Node;
    accepted: ValueSet;
  end;

  Completion: record
    valid: boolean;
    tag: Tag;
    data: Value;
    failed: boolean;
  end;

var
  update_mode: boolean;
  s1: Request;
  store_buffer: array[Entry] of StoreEntry;
  get_tracker: array[GetIndex] of GetEntry;
  waiters: array[GetIndex] of array[Tag] of boolean;
  put_net: array[Entry] of PutMessage;
  get_net: array[GetIndex] of GetMessage;
  cache: array[Way] of TagWay;
  remote: array[Node] of array[Line] of Value;
  remote_seq: array[Node] of array[Line] of Seq;
  shadow: array[Node] of array[Line] of ValueSet;
  loads: array[Tag] of HostLoad;
  cpl: Completion;
  window_valid: boolean;
  window_node: Node;
  fence: boolean;
  fence_node: Node;
  sweeping: boolean;
  draining: boolean;
  store_seq: Seq;
  host_ops: Count;
  ring_writes: 0..RING_WRITES;
  core_resets: 0..CORE_RESETS;

-- table queries

function get_live(g: GetIndex): boolean;
begin
  return get_tracker[g].state != GT_FREE;
end;

function line_get_live(l: Line): boolean;
begin
  for g: GetIndex do
    if get_live(g) & get_tracker[g].line = l then return true; endif;
  endfor;
  return false;
end;

function entries_for(l: Line): 0..STORE_ENTRIES;
var n: 0..STORE_ENTRIES;
begin
  n := 0;
  for e: Entry do
    if store_buffer[e].state != SB_FREE & store_buffer[e].line = l then n := n + 1; endif;
  endfor;
  return n;
end;

function cached_way_count(l: Line): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: Way do
    if cache[w].valid & cache[w].line = l then n := n + 1; endif;
  endfor;
  return n;
end;

-- Merge order: entries that are no longer open, in index order, then the open one.
function merge_stores(l: Line; base: Value): Value;
var v: Value;
begin
  v := base;
  for e: Entry do
    if (store_buffer[e].state = SB_ISSUED | store_buffer[e].state = SB_ACKED) & store_buffer[e].line = l then
      v := store_buffer[e].data;
    endif;
  endfor;
  for e: Entry do
    if store_buffer[e].state = SB_OPEN & store_buffer[e].line = l then
      v := store_buffer[e].data;
    endif;
  endfor;
  return v;
end;

function put_may_issue(e: Entry): boolean;
begin
  if store_buffer[e].state != SB_OPEN | draining | put_net[e].state != NET_IDLE then return false; endif;
  for o: Entry do
    if o != e & store_buffer[o].state != SB_FREE & store_buffer[o].line = store_buffer[e].line then
      if ORIGINAL_RULE1 then
        if store_buffer[o].state = SB_ISSUED then return false; endif;
      else
        if store_buffer[o].state = SB_ISSUED | store_buffer[o].state = SB_ACKED then return false; endif;
      endif;
    endif;
  endfor;
  -- The original rule 2 lets any request matching in S1 hold off put issue, waiting ones included.
  if ORIGINAL_RULE2 & s1.kind != REQ_NONE & s1.line = store_buffer[e].line then return false; endif;
  return true;
end;

function owners(t: Tag): 0..GET_ENTRIES+2;
var n: 0..GET_ENTRIES+2;
begin
  n := 0;
  if s1.kind = REQ_LOAD & s1.tag = t then n := n + 1; endif;
  if cpl.valid & cpl.tag = t then n := n + 1; endif;
  for g: GetIndex do
    if waiters[g][t] then n := n + 1; endif;
  endfor;
  return n;
end;

function quiescent(): boolean;
begin
  if s1.kind != REQ_NONE | cpl.valid | fence | sweeping | draining then return false; endif;
  for e: Entry do
    if store_buffer[e].state != SB_FREE | put_net[e].state != NET_IDLE then return false; endif;
  endfor;
  for g: GetIndex do
    if get_live(g) | get_net[g].state != NET_IDLE then return false; endif;
  endfor;
  for t: Tag do
    if loads[t].pending then return false; endif;
  endfor;
  return true;
end;

-- table updates

procedure free_store(e: Entry);
begin
  undefine store_buffer[e];
  store_buffer[e].state := SB_FREE;
end;

procedure free_get(g: GetIndex);
begin
  undefine get_tracker[g];
  get_tracker[g].state := GT_FREE;
end;

procedure clear_waiters(g: GetIndex);
begin
  for t: Tag do waiters[g][t] := false; endfor;
end;

procedure settle_check(g: GetIndex);
var idle: boolean;
begin
  idle := true;
  for t: Tag do
    if waiters[g][t] then idle := false; endif;
  endfor;
  if get_tracker[g].settled & idle then
    free_get(g);
  elsif get_tracker[g].settled & ORIGINAL_RULE4 then
    -- The data stays for the list that is still being answered.
    get_tracker[g].state := GT_FREE;
  endif;
end;

procedure clear_cache();
begin
  for w: Way do
    undefine cache[w];
    cache[w].valid := false;
  endfor;
end;

procedure note_store(l: Line; v: Value);
begin
  for t: Tag do
    if loads[t].pending & loads[t].line = l & loads[t].node = window_node then
      loads[t].accepted[v] := true;
    endif;
  endfor;
  for x: Value do shadow[window_node][l][x] := (x = v); endfor;
end;

procedure complete(t: Tag; v: Value; failed: boolean);
begin
  cpl.valid := true;
  cpl.tag := t;
  cpl.data := v;
  cpl.failed := failed;
end;

procedure accept_load(t: Tag);
begin
  loads[t].node := window_node;
  for x: Value do loads[t].accepted[x] := shadow[window_node][loads[t].line][x]; endfor;
end;

procedure retire_s1();
begin
  undefine s1;
  s1.kind := REQ_NONE;
end;

ruleset mode: boolean do
startstate "reset" begin
  update_mode := mode;
  undefine s1;
  s1.kind := REQ_NONE;
  for e: Entry do
    free_store(e);
    undefine put_net[e];
    put_net[e].state := NET_IDLE;
  endfor;
  for g: GetIndex do
    free_get(g);
    clear_waiters(g);
    undefine get_net[g];
    get_net[g].state := NET_IDLE;
  endfor;
  clear_cache();
  for n: Node do
    for l: Line do
      remote[n][l] := 0;
      remote_seq[n][l] := 0;
      for x: Value do shadow[n][l][x] := (x = 0); endfor;
    endfor;
  endfor;
  for t: Tag do
    undefine loads[t];
    loads[t].pending := false;
  endfor;
  undefine cpl;
  cpl.valid := false;
  window_valid := true;
  window_node := 0;
  fence := false;
  undefine fence_node;
  sweeping := false;
  draining := false;
  store_seq := 0;
  host_ops := HOST_OPS;
  ring_writes := RING_WRITES;
  core_resets := CORE_RESETS;
end;
endruleset;

-- host requests

ruleset l: Line; v: Value do
  rule "host sends store"
    s1.kind = REQ_NONE & !sweeping & host_ops > 0
  ==>
  begin
    s1.kind := REQ_STORE;
    s1.line := l;
    s1.data := v;
    host_ops := host_ops - 1;
  end;
endruleset;

ruleset l: Line; t: Tag do
  rule "host sends load"
    s1.kind = REQ_NONE & !sweeping & host_ops > 0 & !loads[t].pending
  ==>
  begin
    s1.kind := REQ_LOAD;
    s1.line := l;
    s1.tag := t;
    loads[t].pending := true;
    loads[t].line := l;
    host_ops := host_ops - 1;
  end;
endruleset;

rule "host takes completion"
  cpl.valid
==>
begin
  assert loads[cpl.tag].pending "completion for a load that is not pending";
  if !cpl.failed then
    assert loads[cpl.tag].accepted[cpl.data] "load returned a value the host never stored";
  endif;
  undefine loads[cpl.tag];
  loads[cpl.tag].pending := false;
  undefine cpl;
  cpl.valid := false;
end;

-- S1 with the window invalid

rule "S1 request to an invalid window"
  s1.kind != REQ_NONE & !window_valid & !fence & !cpl.valid
==>
begin
  if s1.kind = REQ_LOAD then
    accept_load(s1.tag);
    complete(s1.tag, 0, true);
  endif;
  retire_s1();
end;

-- S1 store

rule "S1 store coalesces"
  s1.kind = REQ_STORE & window_valid & !fence &
  exists e: Entry do store_buffer[e].state = SB_OPEN & store_buffer[e].line = s1.line endexists
==>
begin
  store_seq := store_seq + 1;
  for e: Entry do
    if store_buffer[e].state = SB_OPEN & store_buffer[e].line = s1.line then
      store_buffer[e].data := s1.data;
      store_buffer[e].seq := store_seq;
    endif;
  endfor;
  for w: Way do
    if !update_mode & cache[w].valid & cache[w].line = s1.line then
      undefine cache[w];
      cache[w].valid := false;
    endif;
  endfor;
  for g: GetIndex do
    if get_tracker[g].state = GT_MERGED & get_tracker[g].line = s1.line then
      get_tracker[g].cancelled := true;
    endif;
  endfor;
  note_store(s1.line, s1.data);
  retire_s1();
end;

ruleset e: Entry do
  rule "S1 store allocates"
    s1.kind = REQ_STORE & window_valid & !fence & store_buffer[e].state = SB_FREE &
    entries_for(s1.line) < 2 &
    !exists o: Entry do store_buffer[o].state = SB_OPEN & store_buffer[o].line = s1.line endexists
  ==>
  begin
    store_seq := store_seq + 1;
    store_buffer[e].state := SB_OPEN;
    store_buffer[e].line := s1.line;
    store_buffer[e].node := window_node;
    store_buffer[e].data := s1.data;
    store_buffer[e].seq := store_seq;
    store_buffer[e].updated := !update_mode;
    for w: Way do
      if !update_mode & cache[w].valid & cache[w].line = s1.line then
        undefine cache[w];
        cache[w].valid := false;
      endif;
    endfor;
    for g: GetIndex do
      if get_tracker[g].state = GT_MERGED & get_tracker[g].line = s1.line then
        get_tracker[g].cancelled := true;
      endif;
    endfor;
    note_store(s1.line, s1.data);
    retire_s1();
  end;
endruleset;

-- S1 load

rule "S1 load joins a get"
  s1.kind = REQ_LOAD & window_valid & !fence &
  exists g: GetIndex do
    (get_tracker[g].state = GT_ALLOCATED | get_tracker[g].state = GT_ISSUED) & get_tracker[g].line = s1.line
  endexists
==>
begin
  for g: GetIndex do
    if (get_tracker[g].state = GT_ALLOCATED | get_tracker[g].state = GT_ISSUED) & get_tracker[g].line = s1.line then
      waiters[g][s1.tag] := true;
    endif;
  endfor;
  accept_load(s1.tag);
  retire_s1();
end;

ruleset w: Way do
  rule "S1 load hits"
    s1.kind = REQ_LOAD & window_valid & !fence & !cpl.valid & !line_get_live(s1.line) &
    cache[w].valid & cache[w].line = s1.line
  ==>
  begin
    accept_load(s1.tag);
    complete(s1.tag, merge_stores(s1.line, cache[w].data), false);
    retire_s1();
  end;
endruleset;

ruleset g: GetIndex do
  rule "S1 load misses and allocates a get"
    s1.kind = REQ_LOAD & window_valid & !fence & get_tracker[g].state = GT_FREE &
    !line_get_live(s1.line) & cached_way_count(s1.line) = 0
  ==>
  begin
    get_tracker[g].state := GT_ALLOCATED;
    get_tracker[g].line := s1.line;
    get_tracker[g].node := window_node;
    get_tracker[g].cancelled := false;
    get_tracker[g].settled := false;
    -- A reused entry starts with an empty waiting list.
    clear_waiters(g);
    waiters[g][s1.tag] := true;
    accept_load(s1.tag);
    retire_s1();
  end;
endruleset;

-- store buffer to network

ruleset e: Entry do
  rule "put issued"
    put_may_issue(e)
  ==>
  begin
    store_buffer[e].state := SB_ISSUED;
    put_net[e].state := NET_CMD;
    put_net[e].node := store_buffer[e].node;
    put_net[e].line := store_buffer[e].line;
    put_net[e].data := store_buffer[e].data;
    put_net[e].seq := store_buffer[e].seq;
  end;

  rule "update write"
    (store_buffer[e].state = SB_ISSUED | store_buffer[e].state = SB_ACKED) & !store_buffer[e].updated
  ==>
  begin
    for w: Way do
      if cache[w].valid & cache[w].line = store_buffer[e].line then
        cache[w].data := store_buffer[e].data;
      endif;
    endfor;
    store_buffer[e].updated := true;
  end;

  rule "store entry freed"
    store_buffer[e].state = SB_ACKED & store_buffer[e].updated & !line_get_live(store_buffer[e].line)
  ==>
  begin
    free_store(e);
  end;

  rule "remote applies put"
    put_net[e].state = NET_CMD
  ==>
  begin
    assert put_net[e].seq > remote_seq[put_net[e].node][put_net[e].line] "puts to one line reached the remote out of order";
    remote[put_net[e].node][put_net[e].line] := put_net[e].data;
    remote_seq[put_net[e].node][put_net[e].line] := put_net[e].seq;
    put_net[e].state := NET_RSP;
  end;

  rule "put acknowledgment"
    put_net[e].state = NET_RSP
  ==>
  begin
    if draining then
      -- dropped and counted
    else
      assert store_buffer[e].state = SB_ISSUED "put acknowledgment for an entry that is not issued";
      store_buffer[e].state := SB_ACKED;
    endif;
    undefine put_net[e];
    put_net[e].state := NET_IDLE;
  end;
endruleset;

-- get tracker to network and back

ruleset g: GetIndex do
  rule "get issued"
    get_tracker[g].state = GT_ALLOCATED & !draining & get_net[g].state = NET_IDLE
  ==>
  begin
    get_tracker[g].state := GT_ISSUED;
    get_net[g].state := NET_CMD;
    get_net[g].node := get_tracker[g].node;
    get_net[g].line := get_tracker[g].line;
  end;

  rule "remote answers get"
    get_net[g].state = NET_CMD
  ==>
  begin
    get_net[g].data := remote[get_net[g].node][get_net[g].line];
    get_net[g].state := NET_RSP;
  end;

  rule "fill response"
    get_net[g].state = NET_RSP
  ==>
  begin
    if draining then
      -- dropped and counted
    else
      assert get_tracker[g].state = GT_ISSUED "fill for a get entry that is not issued";
      get_tracker[g].data := merge_stores(get_tracker[g].line, get_net[g].data);
      get_tracker[g].state := GT_MERGED;
    endif;
    undefine get_net[g];
    get_net[g].state := NET_IDLE;
  end;

  rule "fill install cancelled"
    get_tracker[g].state = GT_MERGED & !get_tracker[g].settled & get_tracker[g].cancelled
  ==>
  begin
    get_tracker[g].settled := true;
    settle_check(g);
  end;
endruleset;

ruleset g: GetIndex; w: Way do
  rule "fill installed"
    get_tracker[g].state = GT_MERGED & !get_tracker[g].settled & !get_tracker[g].cancelled &
    (cached_way_count(get_tracker[g].line) = 0 | (cache[w].valid & cache[w].line = get_tracker[g].line))
  ==>
  begin
    cache[w].valid := true;
    cache[w].line := get_tracker[g].line;
    cache[w].data := get_tracker[g].data;
    get_tracker[g].settled := true;
    settle_check(g);
  end;
endruleset;

-- Under the original rule 4 a freed entry keeps its list until the entry is reused.
ruleset g: GetIndex; t: Tag do
  rule "waiting load answered"
    waiters[g][t] & !cpl.valid & (get_tracker[g].state = GT_MERGED | (ORIGINAL_RULE4 & get_tracker[g].state = GT_FREE))
  ==>
  begin
    complete(t, get_tracker[g].data, false);
    waiters[g][t] := false;
    if get_tracker[g].state = GT_MERGED then settle_check(g); endif;
  end;
endruleset;

-- descriptor rewrite over the ring

ruleset n: Node do
  rule "descriptor write"
    ring_writes > 0 & !fence & !sweeping
  ==>
  begin
    ring_writes := ring_writes - 1;
    fence := true;
    fence_node := n;
  end;
endruleset;

rule "descriptor applied, tags swept"
  fence &
  !exists e: Entry do store_buffer[e].state != SB_FREE endexists &
  !exists g: GetIndex do get_live(g) endexists
==>
begin
  window_valid := true;
  window_node := fence_node;
  fence := false;
  undefine fence_node;
  clear_cache();
end;

-- core reset and the drain after it

rule "core reset"
  core_resets > 0
==>
begin
  core_resets := core_resets - 1;
  for e: Entry do
    if store_buffer[e].state != SB_FREE then
      for x: Value do shadow[store_buffer[e].node][store_buffer[e].line][x] := true; endfor;
    endif;
    if put_net[e].state = NET_CMD then
      for x: Value do shadow[put_net[e].node][put_net[e].line][x] := true; endfor;
    endif;
    free_store(e);
  endfor;
  if s1.kind = REQ_STORE then
    for x: Value do shadow[window_node][s1.line][x] := true; endfor;
  endif;
  for g: GetIndex do
    free_get(g);
    clear_waiters(g);
  endfor;
  for t: Tag do
    undefine loads[t];
    loads[t].pending := false;
  endfor;
  retire_s1();
  undefine cpl;
  cpl.valid := false;
  clear_cache();
  window_valid := false;
  fence := false;
  undefine fence_node;
  sweeping := true;
  draining := true;
end;

-- From here on the environment resets no more, so a drain reached later is not owed to a reset.
rule "no further core reset"
  core_resets > 0
==>
begin
  core_resets := 0;
end;

rule "reset sweep ends"
  sweeping & !fence
==>
begin
  sweeping := false;
end;

-- The drain time covers the network's longest response time, so it ends only after every old message.
rule "drain ends"
  draining &
  !exists e: Entry do put_net[e].state != NET_IDLE endexists &
  !exists g: GetIndex do get_net[g].state != NET_IDLE endexists
==>
begin
  draining := false;
end;

-- A drained system may stay idle, so only a stuck busy state is a deadlock.
rule "idle"
  quiescent()
==>
begin
end;

-- ownership

invariant "one live get entry per line"
  forall l: Line do
    forall a: GetIndex do forall b: GetIndex do
      a = b | !get_live(a) | !get_live(b) | get_tracker[a].line != l | get_tracker[b].line != l
    endforall endforall
  endforall;

invariant "at most two store entries and one open entry per line"
  forall l: Line do
    entries_for(l) <= 2 &
    forall a: Entry do forall b: Entry do
      a = b | store_buffer[a].state != SB_OPEN | store_buffer[b].state != SB_OPEN |
      store_buffer[a].line != l | store_buffer[b].line != l
    endforall endforall
  endforall;

invariant "a line is cached in at most one way"
  forall l: Line do cached_way_count(l) <= 1 endforall;

invariant "a line with an unmerged get is not cached"
  forall g: GetIndex do
    !(get_tracker[g].state = GT_ALLOCATED | get_tracker[g].state = GT_ISSUED) |
    cached_way_count(get_tracker[g].line) = 0
  endforall;

invariant "every pending load is owned exactly once"
  forall t: Tag do
    !loads[t].pending | owners(t) = 1
  endforall;

-- data at rest

invariant "drained remote holds the last stored value"
  !quiescent() |
  forall n: Node do forall l: Line do shadow[n][l][remote[n][l]] endforall endforall;

invariant "drained cache matches the remote"
  !quiescent() | !window_valid |
  forall w: Way do !cache[w].valid | cache[w].data = remote[window_node][cache[w].line] endforall;

-- deadlock

liveness "every state can drain without a reset" quiescent() & core_resets = 0;
