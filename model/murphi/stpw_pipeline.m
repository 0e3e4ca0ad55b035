-- stpw request pipeline, cycle by cycle

const
  LINES: 2;
  VALUES: 2;
  STORE_ENTRIES: 2;
  GET_ENTRIES: 2;
  WAYS: 2;
  TAGS: 3;
  HOST_OPS: 3;
  RING_WRITES: 1;

  -- Set one of these to check the plan's original rule instead of the amended one.
  ORIGINAL_RULE1: false;
  ORIGINAL_RULE2: false;
  ORIGINAL_RULE4: false;

  -- Clear one of these to drop a bypass that the model had to add.
  MERGE_BYPASS: true;
  FILL_WAITS_FOR_STORE_WRITE: true;
  FILL_WAY_COMPARE: true;

  COMMANDS: STORE_ENTRIES + GET_ENTRIES;

type
  Line: 0..LINES-1;
  Value: 0..VALUES-1;
  Entry: 0..STORE_ENTRIES-1;
  GetIndex: 0..GET_ENTRIES-1;
  Way: 0..WAYS-1;
  Tag: 0..TAGS-1;
  Seq: 0..HOST_OPS;
  Command: 0..COMMANDS;
  ValueSet: array[Value] of boolean;

  ReqKind: enum { REQ_NONE, REQ_STORE, REQ_LOAD };
  Request: record
    kind: ReqKind;
    line: Line;
    data: Value;
    tag: Tag;
  end;

  -- S2 holds the tag read and, for a load, the store entries matched in S1.
  Lookup: record
    kind: ReqKind;
    line: Line;
    tag: Tag;
    hit: boolean;
    way: Way;
    match: array[Entry] of boolean;
  end;

  DataRead: record
    valid: boolean;
    tag: Tag;
    way: Way;
    merged: boolean;
    store_data: Value;
  end;

  StoreWrite: record
    valid: boolean;
    entry: Entry;
    data: Value;
  end;

  StoreState: enum { SB_FREE, SB_OPEN, SB_ISSUED, SB_ACKED };
  StoreEntry: record
    state: StoreState;
    line: Line;
    seq: Seq;
  end;

  GetState: enum { GT_FREE, GT_ALLOCATED, GT_ISSUED, GT_MERGED };
  GetEntry: record
    state: GetState;
    line: Line;
    data: Value;
    cancelled: boolean;
    settled: boolean;
  end;

  NetState: enum { NET_IDLE, NET_CMD, NET_RSP };
  PutMessage: record
    state: NetState;
    line: Line;
    data: Value;
    seq: Seq;
  end;
  GetMessage: record
    state: NetState;
    line: Line;
    data: Value;
  end;

  RspKind: enum { RSP_NONE, RSP_ACK, RSP_FILL };
  Response: record
    kind: RspKind;
    entry: Entry;
    get: GetIndex;
    data: Value;
  end;

  TagWay: record
    valid: boolean;
    line: Line;
  end;

  Completion: record
    valid: boolean;
    tag: Tag;
    data: Value;
  end;

  HostLoad: record
    pending: boolean;
    line: Line;
    accepted: ValueSet;
  end;

var
  s0: Request;
  s1: Request;
  s2: Lookup;
  s3: DataRead;
  store_write: StoreWrite;
  store_buffer: array[Entry] of StoreEntry;
  store_data: array[Entry] of Value;
  get_tracker: array[GetIndex] of GetEntry;
  waiters: array[GetIndex] of array[Tag] of boolean;
  tags: array[Way] of TagWay;
  cache_data: array[Way] of Value;
  put_net: array[Entry] of PutMessage;
  get_net: array[GetIndex] of GetMessage;
  net_rsp: Response;
  remote: array[Line] of Value;
  remote_seq: array[Line] of Seq;
  shadow: array[Line] of ValueSet;
  loads: array[Tag] of HostLoad;
  s4: Completion;
  cpl: Completion;
  ring_request: boolean;
  fence: boolean;
  sweep: boolean;
  store_seq: Seq;
  host_ops: 0..HOST_OPS;
  ring_writes: 0..RING_WRITES;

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

function store_live(e: Entry): boolean;
begin
  return store_buffer[e].state != SB_FREE;
end;

function entries_for(l: Line): 0..STORE_ENTRIES;
var n: 0..STORE_ENTRIES;
begin
  n := 0;
  for e: Entry do
    if store_live(e) & store_buffer[e].line = l then n := n + 1; endif;
  endfor;
  return n;
end;

function open_entry_exists(l: Line): boolean;
begin
  for e: Entry do
    if store_buffer[e].state = SB_OPEN & store_buffer[e].line = l then return true; endif;
  endfor;
  return false;
end;

function free_entry_exists(): boolean;
begin
  for e: Entry do
    if !store_live(e) then return true; endif;
  endfor;
  return false;
end;

function free_get_exists(): boolean;
begin
  for g: GetIndex do
    if !get_live(g) then return true; endif;
  endfor;
  return false;
end;

function cached_way_count(l: Line): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: Way do
    if tags[w].valid & tags[w].line = l then n := n + 1; endif;
  endfor;
  return n;
end;

function write_pending_for_line(l: Line): boolean;
begin
  return store_write.valid & store_buffer[store_write.entry].line = l;
end;

-- Merge order: entries that are no longer open, in index order, then the open one.
function merge_stores(l: Line; base: Value): Value;
var v: Value;
begin
  v := base;
  for e: Entry do
    if (store_buffer[e].state = SB_ISSUED | store_buffer[e].state = SB_ACKED) & store_buffer[e].line = l then
      v := store_data[e];
    endif;
  endfor;
  for e: Entry do
    if store_buffer[e].state = SB_OPEN & store_buffer[e].line = l then
      v := store_data[e];
    endif;
  endfor;
  return v;
end;

-- combinational terms of the current cycle

function fill_accepted(): boolean;
begin
  if net_rsp.kind != RSP_FILL then return false; endif;
  if FILL_WAITS_FOR_STORE_WRITE & write_pending_for_line(get_tracker[net_rsp.get].line) then
    return false;
  endif;
  return true;
end;

function merging_line(l: Line): boolean;
begin
  return MERGE_BYPASS & fill_accepted() &
         get_tracker[net_rsp.get].state = GT_ISSUED & get_tracker[net_rsp.get].line = l;
end;

function store_tag_write(): boolean;
begin
  return s2.kind = REQ_STORE & s2.hit;
end;

function s3_holds(): boolean;
begin
  return s3.valid & s4.valid & cpl.valid;
end;

function s2_stalls(): boolean;
var live: boolean;
begin
  if s2.kind != REQ_LOAD then return false; endif;
  if s2.hit then return s3_holds(); endif;
  live := line_get_live(s2.line);
  return !live & !free_get_exists();
end;

function fill_ready(g: GetIndex): boolean;
begin
  return get_tracker[g].state = GT_MERGED & !get_tracker[g].settled & !get_tracker[g].cancelled;
end;

function install_get(): Command;
begin
  for g: GetIndex do
    if fill_ready(g) then return g; endif;
  endfor;
  return GET_ENTRIES;
end;

-- The fill's way is compared with the lookups in S2 and S3; the data port serves S3 first.
function install_allowed(w: Way): boolean;
var g: Command;
begin
  g := install_get();
  if g = GET_ENTRIES | sweep | store_tag_write() | s3.valid then return false; endif;
  if FILL_WAY_COMPARE & s2.kind = REQ_LOAD & s2.hit & s2.way = w then return false; endif;
  if cached_way_count(get_tracker[g].line) > 0 then
    return tags[w].valid & tags[w].line = get_tracker[g].line;
  endif;
  return true;
end;

function tag_write(w: Way): boolean;
begin
  return sweep | store_tag_write() | install_allowed(w);
end;

function s1_exits(w: Way): boolean;
begin
  if s1.kind = REQ_NONE | fence | sweep | s2_stalls() | tag_write(w) then return false; endif;
  if s1.kind = REQ_STORE then
    return open_entry_exists(s1.line) | (entries_for(s1.line) < 2 & free_entry_exists());
  endif;
  for g: GetIndex do
    if get_tracker[g].state = GT_MERGED & get_tracker[g].line = s1.line then return false; endif;
  endfor;
  return !merging_line(s1.line);
end;

function allocating(): boolean;
begin
  return s1.kind = REQ_STORE & !open_entry_exists(s1.line) & entries_for(s1.line) < 2 & free_entry_exists();
end;

function coalesces_into(e: Entry; w: Way): boolean;
begin
  return s1.kind = REQ_STORE & s1_exits(w) &
         store_buffer[e].state = SB_OPEN & store_buffer[e].line = s1.line;
end;

function put_may_issue(e: Entry; w: Way): boolean;
begin
  if store_buffer[e].state != SB_OPEN | put_net[e].state != NET_IDLE then return false; endif;
  if store_write.valid & store_write.entry = e then return false; endif;
  for o: Entry do
    if o != e & store_live(o) & store_buffer[o].line = store_buffer[e].line then
      if ORIGINAL_RULE1 then
        if store_buffer[o].state = SB_ISSUED then return false; endif;
      else
        if store_buffer[o].state = SB_ISSUED | store_buffer[o].state = SB_ACKED then return false; endif;
      endif;
    endif;
  endfor;
  if ORIGINAL_RULE2 then
    return !(s1.kind != REQ_NONE & s1.line = store_buffer[e].line);
  endif;
  return !coalesces_into(e, w);
end;

function command_allowed(c: Command; w: Way): boolean;
begin
  if c = COMMANDS then return true; endif;
  if c < STORE_ENTRIES then return put_may_issue(c, w); endif;
  return get_tracker[c - STORE_ENTRIES].state = GT_ALLOCATED & get_net[c - STORE_ENTRIES].state = NET_IDLE;
end;

function quiescent(): boolean;
begin
  if s0.kind != REQ_NONE | s1.kind != REQ_NONE | s2.kind != REQ_NONE | s3.valid then return false; endif;
  if store_write.valid | s4.valid | cpl.valid | net_rsp.kind != RSP_NONE | ring_request | fence | sweep then return false; endif;
  for e: Entry do
    if store_live(e) | put_net[e].state != NET_IDLE then return false; endif;
  endfor;
  for g: GetIndex do
    if get_live(g) | get_net[g].state != NET_IDLE then return false; endif;
    for t: Tag do
      if waiters[g][t] then return false; endif;
    endfor;
  endfor;
  return true;
end;

function owners(t: Tag): 0..GET_ENTRIES+4;
var n: 0..GET_ENTRIES+4;
begin
  n := 0;
  if s0.kind = REQ_LOAD & s0.tag = t then n := n + 1; endif;
  if s1.kind = REQ_LOAD & s1.tag = t then n := n + 1; endif;
  if s2.kind = REQ_LOAD & s2.tag = t then n := n + 1; endif;
  if s3.valid & s3.tag = t then n := n + 1; endif;
  if s4.valid & s4.tag = t then n := n + 1; endif;
  if cpl.valid & cpl.tag = t then n := n + 1; endif;
  for g: GetIndex do
    if waiters[g][t] then n := n + 1; endif;
  endfor;
  return n;
end;

-- table updates

procedure free_store(e: Entry);
begin
  undefine store_buffer[e];
  store_buffer[e].state := SB_FREE;
  undefine store_data[e];
end;

procedure free_get(g: GetIndex);
begin
  undefine get_tracker[g];
  get_tracker[g].state := GT_FREE;
end;

procedure complete(t: Tag; v: Value);
begin
  cpl.valid := true;
  cpl.tag := t;
  cpl.data := v;
end;

procedure clear_request(var r: Request);
begin
  undefine r;
  r.kind := REQ_NONE;
end;

startstate "reset" begin
  clear_request(s0);
  clear_request(s1);
  undefine s2;
  s2.kind := REQ_NONE;
  undefine s3;
  s3.valid := false;
  undefine store_write;
  store_write.valid := false;
  for e: Entry do
    free_store(e);
    undefine put_net[e];
    put_net[e].state := NET_IDLE;
  endfor;
  for g: GetIndex do
    free_get(g);
    for t: Tag do waiters[g][t] := false; endfor;
    undefine get_net[g];
    get_net[g].state := NET_IDLE;
  endfor;
  for w: Way do
    undefine tags[w];
    tags[w].valid := false;
    undefine cache_data[w];
  endfor;
  undefine net_rsp;
  net_rsp.kind := RSP_NONE;
  for l: Line do
    remote[l] := 0;
    remote_seq[l] := 0;
    for x: Value do shadow[l][x] := (x = 0); endfor;
  endfor;
  for t: Tag do
    undefine loads[t];
    loads[t].pending := false;
  endfor;
  undefine s4;
  s4.valid := false;
  undefine cpl;
  cpl.valid := false;
  ring_request := false;
  fence := false;
  sweep := false;
  store_seq := 0;
  host_ops := HOST_OPS;
  ring_writes := RING_WRITES;
end;

-- host, network and ring, each asynchronous to the block's clock

ruleset l: Line; v: Value do
  rule "host presents store"
    s0.kind = REQ_NONE & host_ops > 0
  ==>
  begin
    s0.kind := REQ_STORE;
    s0.line := l;
    s0.data := v;
    host_ops := host_ops - 1;
  end;
endruleset;

ruleset l: Line; t: Tag do
  rule "host presents load"
    s0.kind = REQ_NONE & host_ops > 0 & !loads[t].pending
  ==>
  begin
    s0.kind := REQ_LOAD;
    s0.line := l;
    s0.tag := t;
    loads[t].pending := true;
    loads[t].line := l;
    host_ops := host_ops - 1;
  end;
endruleset;

ruleset e: Entry do
  rule "remote applies put"
    put_net[e].state = NET_CMD
  ==>
  begin
    assert put_net[e].seq > remote_seq[put_net[e].line] "puts to one line reached the remote out of order";
    remote[put_net[e].line] := put_net[e].data;
    remote_seq[put_net[e].line] := put_net[e].seq;
    put_net[e].state := NET_RSP;
  end;

  rule "network presents put acknowledgment"
    put_net[e].state = NET_RSP & net_rsp.kind = RSP_NONE
  ==>
  begin
    net_rsp.kind := RSP_ACK;
    net_rsp.entry := e;
    undefine put_net[e];
    put_net[e].state := NET_IDLE;
  end;
endruleset;

ruleset g: GetIndex do
  rule "remote answers get"
    get_net[g].state = NET_CMD
  ==>
  begin
    get_net[g].data := remote[get_net[g].line];
    get_net[g].state := NET_RSP;
  end;

  rule "network presents fill"
    get_net[g].state = NET_RSP & net_rsp.kind = RSP_NONE
  ==>
  begin
    net_rsp.kind := RSP_FILL;
    net_rsp.get := g;
    net_rsp.data := get_net[g].data;
    undefine get_net[g];
    get_net[g].state := NET_IDLE;
  end;
endruleset;

rule "host takes completion"
  cpl.valid
==>
begin
  assert loads[cpl.tag].pending "completion for a load that is not pending";
  assert loads[cpl.tag].accepted[cpl.data] "load returned a value the host never stored";
  undefine loads[cpl.tag];
  loads[cpl.tag].pending := false;
  undefine cpl;
  cpl.valid := false;
end;

rule "ring writes the descriptor"
  ring_writes > 0 & !ring_request
==>
begin
  ring_writes := ring_writes - 1;
  ring_request := true;
end;

-- one core clock edge

ruleset c: Command; w: Way; a: Entry do
  rule "clock"
    command_allowed(c, w) &
    (w = 0 | install_get() < GET_ENTRIES) &
    (allocating() ? !store_live(a) : a = 0)
  ==>
  var
    exits: boolean;
    install: boolean;
    g_install: Command;
    completing: boolean;
    delivered: boolean;
    old_s2: Lookup;
    fill_get: GetIndex;
    take_fill: boolean;
    take_ack: boolean;
    hold_s2: boolean;
    allocated: boolean;
    apply: boolean;
    coalesce: boolean;
    target: Entry;
    cancel: array[GetIndex] of boolean;
    free_e: array[Entry] of boolean;
    free_g: array[GetIndex] of boolean;
    v: Value;
  begin
    -- sample this cycle's decisions from the state before the edge
    exits := s1_exits(w);
    coalesce := false;
    target := a;
    for g: GetIndex do cancel[g] := false; endfor;
    if exits & s1.kind = REQ_STORE then
      for e: Entry do
        if store_buffer[e].state = SB_OPEN & store_buffer[e].line = s1.line then
          coalesce := true;
          target := e;
        endif;
      endfor;
      for g: GetIndex do
        if get_live(g) & get_tracker[g].line = s1.line then
          cancel[g] := (get_tracker[g].state = GT_MERGED & !get_tracker[g].settled) | merging_line(s1.line);
        endif;
      endfor;
    endif;
    g_install := install_get();
    install := install_allowed(w);
    hold_s2 := s2_stalls();
    take_fill := fill_accepted();
    take_ack := net_rsp.kind = RSP_ACK;
    -- Requests already past S1 finish their lookup before the sweep.
    apply := fence & !sweep & s2.kind = REQ_NONE & !s3.valid &
             !exists e: Entry do store_live(e) endexists &
             !exists g: GetIndex do get_live(g) endexists;
    for e: Entry do
      free_e[e] := store_buffer[e].state = SB_ACKED & !line_get_live(store_buffer[e].line);
    endfor;
    for g: GetIndex do
      free_g[g] := false;
      if get_tracker[g].state = GT_MERGED & get_tracker[g].settled then
        free_g[g] := ORIGINAL_RULE4 | !exists t: Tag do waiters[g][t] endexists;
      endif;
    endfor;

    -- finish S3 and hand its completion to the queue
    completing := s4.valid & !cpl.valid;
    if completing then
      complete(s4.tag, s4.data);
      undefine s4;
      s4.valid := false;
    endif;

    -- read the data array for S3 and merge its store bytes
    if s3.valid & !s4.valid then
      v := cache_data[s3.way];
      if s3.merged then v := s3.store_data; endif;
      s4.valid := true;
      s4.tag := s3.tag;
      s4.data := v;
      undefine s3;
      s3.valid := false;
    endif;

    -- answer one waiting load when the pipeline leaves the completion queue free
    delivered := false;
    for g: GetIndex do
      for t: Tag do
        if !cpl.valid & !completing & !delivered & waiters[g][t] &
           (get_tracker[g].state = GT_MERGED | (ORIGINAL_RULE4 & get_tracker[g].state = GT_FREE)) then
          complete(t, get_tracker[g].data);
          waiters[g][t] := false;
          delivered := true;
        endif;
      endfor;
    endfor;

    -- move S2 on, or allocate or join a get for a load miss
    old_s2 := s2;
    if s2.kind = REQ_LOAD & s2.hit & !hold_s2 then
      s3.valid := true;
      s3.tag := s2.tag;
      s3.way := s2.way;
      s3.merged := false;
      for e: Entry do
        if s2.match[e] & store_live(e) then
          s3.merged := true;
        endif;
      endfor;
      if s3.merged then
        s3.store_data := merge_stores(s2.line, 0);
      endif;
    elsif s2.kind = REQ_LOAD & !hold_s2 then
      if line_get_live(s2.line) then
        for g: GetIndex do
          if get_live(g) & get_tracker[g].line = s2.line then
            assert get_tracker[g].state != GT_MERGED "a load joined a get whose fill was already merged";
            waiters[g][s2.tag] := true;
          endif;
        endfor;
      else
        allocated := false;
        for g: GetIndex do
          if !allocated & !get_live(g) then
            get_tracker[g].state := GT_ALLOCATED;
            get_tracker[g].line := s2.line;
            get_tracker[g].cancelled := false;
            get_tracker[g].settled := false;
            for t: Tag do waiters[g][t] := false; endfor;
            waiters[g][s2.tag] := true;
            allocated := true;
          endif;
        endfor;
      endif;
    endif;
    if !hold_s2 then
      undefine s2;
      s2.kind := REQ_NONE;
    endif;

    -- tag writes: the sweep, a store's invalidation or a fill install
    if sweep then
      for x: Way do
        undefine tags[x];
        tags[x].valid := false;
        undefine cache_data[x];
      endfor;
      sweep := false;
      fence := false;
    elsif old_s2.kind = REQ_STORE & old_s2.hit then
      undefine tags[old_s2.way];
      tags[old_s2.way].valid := false;
    elsif install then
      tags[w].valid := true;
      tags[w].line := get_tracker[g_install].line;
      cache_data[w] := get_tracker[g_install].data;
      get_tracker[g_install].settled := true;
    endif;

    -- settle cancelled installs
    for g: GetIndex do
      if get_tracker[g].state = GT_MERGED & get_tracker[g].cancelled then
        get_tracker[g].settled := true;
      endif;
    endfor;

    -- network command port
    if c < STORE_ENTRIES then
      store_buffer[c].state := SB_ISSUED;
      put_net[c].state := NET_CMD;
      put_net[c].line := store_buffer[c].line;
      put_net[c].data := store_data[c];
      put_net[c].seq := store_buffer[c].seq;
    elsif c < COMMANDS then
      get_tracker[c - STORE_ENTRIES].state := GT_ISSUED;
      get_net[c - STORE_ENTRIES].state := NET_CMD;
      get_net[c - STORE_ENTRIES].line := get_tracker[c - STORE_ENTRIES].line;
    endif;

    -- network response port
    if take_ack then
      assert store_buffer[net_rsp.entry].state = SB_ISSUED "put acknowledgment for an entry that is not issued";
      store_buffer[net_rsp.entry].state := SB_ACKED;
      undefine net_rsp;
      net_rsp.kind := RSP_NONE;
    elsif take_fill then
      fill_get := net_rsp.get;
      assert get_tracker[fill_get].state = GT_ISSUED "fill for a get entry that is not issued";
      get_tracker[fill_get].data := merge_stores(get_tracker[fill_get].line, net_rsp.data);
      get_tracker[fill_get].state := GT_MERGED;
      undefine net_rsp;
      net_rsp.kind := RSP_NONE;
    endif;

    -- land last cycle's store-data write
    if store_write.valid then
      store_data[store_write.entry] := store_write.data;
      undefine store_write;
      store_write.valid := false;
    endif;

    -- S1: match, coalesce or allocate, and read the tags
    if exits then
      if s1.kind = REQ_STORE then
        store_seq := store_seq + 1;
        store_write.valid := true;
        store_write.data := s1.data;
        store_write.entry := target;
        if !coalesce then
          store_buffer[target].state := SB_OPEN;
          store_buffer[target].line := s1.line;
        endif;
        store_buffer[target].seq := store_seq;
        for g: GetIndex do
          if cancel[g] then get_tracker[g].cancelled := true; endif;
        endfor;
        for t: Tag do
          if loads[t].pending & loads[t].line = s1.line &
             !(s0.kind = REQ_LOAD & s0.tag = t) & !(s1.kind = REQ_LOAD & s1.tag = t) then
            loads[t].accepted[s1.data] := true;
          endif;
        endfor;
        for x: Value do shadow[s1.line][x] := (x = s1.data); endfor;
      else
        for x: Value do loads[s1.tag].accepted[x] := shadow[s1.line][x]; endfor;
      endif;
      s2.kind := s1.kind;
      s2.line := s1.line;
      if s1.kind = REQ_LOAD then s2.tag := s1.tag; endif;
      s2.hit := false;
      for x: Way do
        if tags[x].valid & tags[x].line = s1.line then
          s2.hit := true;
          s2.way := x;
        endif;
      endfor;
      if s1.kind = REQ_LOAD then
        for e: Entry do
          s2.match[e] := store_live(e) & store_buffer[e].line = s1.line;
        endfor;
      endif;
      clear_request(s1);
    endif;

    -- S0 to S1
    if s1.kind = REQ_NONE & s0.kind != REQ_NONE then
      s1 := s0;
      clear_request(s0);
    endif;

    -- free entries
    for e: Entry do
      if free_e[e] then free_store(e); endif;
    endfor;
    for g: GetIndex do
      if free_g[g] & get_tracker[g].state = GT_MERGED then
        if ORIGINAL_RULE4 then
          -- The list stays with the freed entry until the entry is reused.
          get_tracker[g].state := GT_FREE;
        else
          free_get(g);
        endif;
      endif;
    endfor;

    -- descriptor fence, apply and sweep
    if apply then
      sweep := true;
    endif;
    if ring_request & !fence then
      ring_request := false;
      fence := true;
    endif;
  end;
endruleset;

rule "idle"
  quiescent()
==>
begin
end;

-- ownership

invariant "one live get entry per line"
  forall a: GetIndex do forall b: GetIndex do
    a = b | !get_live(a) | !get_live(b) | get_tracker[a].line != get_tracker[b].line
  endforall endforall;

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

invariant "every pending load is owned exactly once"
  forall t: Tag do !loads[t].pending | owners(t) = 1 endforall;

-- data at rest

invariant "drained remote holds the last stored value"
  !quiescent() | forall l: Line do shadow[l][remote[l]] endforall;

invariant "drained cache matches the remote"
  !quiescent() |
  forall x: Way do !tags[x].valid | cache_data[x] = remote[tags[x].line] endforall;

-- deadlock

liveness "every state can drain" quiescent();
