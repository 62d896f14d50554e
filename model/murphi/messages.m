-- SIZES
-- Node 0 is level 2, homed in slice 0 and held there for the whole run. It takes no way and is
-- never evicted, because its parent is pinned and its eviction always drains. Nodes 1 and 2 are
-- level 1, both homed in slice 0, so that two parents of one slice can overflow together. Nodes
-- 3 to 6 are leaves, children of 1 (3, 4) and of 2 (5, 6). Leaves 3 to 5 are homed in slice 1
-- and leaf 6 in slice 0. A slice has one set of two ways: leaves may use way 0, level 1 ways 0
-- and 1. Minors of level-1 nodes are one bit wide, so the second writeback of a child overflows.
-- Node 0 takes four writebacks of a child, which keeps its overflows rare.

const
  SLICES: 2;
  WAYS: 2;
  ENTRIES: 2;          -- entry 1 reserved for level 1
  NODES: 7;
  MAX_MAJOR: 3;
  MAX_MINOR: 1;
  TOP_MINOR: 3;        -- largest minor of node 0
  WRITES: 2;           -- WRITE requests in one run
  OUTSTANDING: 1;      -- READ and WRITE requests in flight at once
  WALK_BUFFER: true;   -- false gives the rule set without the walk buffer
  PIN_REBASE_PARENT: false; -- true keeps a parent cached for its whole walk
  REBASE_FETCH: true;  -- a REBASE may fetch an absent child into a clean way
  OLD_PREAD: true;     -- the old counter of a slot not done is served without the walk parent
  WALK_RULES: true;    -- false drops the rules for a walk parent that is not cached

type
  slice_t: 0..SLICES-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  node_t: 0..NODES-1;
  level_t: 0..2;
  slot_t: 0..1;
  buffer_t: 0..2;      -- 0 and 1 eviction buffers by level, 2 walk buffer
  major_t: 0..MAX_MAJOR;
  minor_t: 0..TOP_MINOR;
  budget_t: 0..WRITES;

  counter_t: record
    major: major_t;
    minor: minor_t;
  end;

  content_t: record
    major: major_t;
    minor: array [slot_t] of minor_t;
  end;

  way_state_t: enum { WAY_EMPTY, WAY_PENDING, WAY_VALID };
  way_rec_t: record
    state: way_state_t;
    node: node_t;
    dirty: boolean;
  end;

  entry_state_t: enum { ENTRY_FREE, ENTRY_PREAD };
  entry_rec_t: record
    state: entry_state_t;
    node: node_t;
  end;

  buffer_state_t: enum { BUF_FREE, BUF_PREAD, BUF_READY, BUF_PUPD, BUF_ANSWER };
  buffer_rec_t: record
    state: buffer_state_t;
    node: node_t;
    counter: counter_t;
  end;

  walk_rec_t: record
    busy: boolean;
    parent: node_t;
    old: content_t;
    done: array [slot_t] of boolean;
  end;

  request_t: enum { REQ_NONE, REQ_READ, REQ_WRITE };

var
  ways: array [slice_t] of array [way_t] of way_rec_t;
  entries: array [slice_t] of array [entry_t] of entry_rec_t;
  buffers: array [slice_t] of array [buffer_t] of buffer_rec_t;
  walks: array [slice_t] of walk_rec_t;
  cached: array [node_t] of content_t;        -- live copy while cached or buffered
  memory: array [node_t] of content_t;        -- node image in memory
  memory_counter: array [node_t] of counter_t; -- counter the image is hashed under
  last_writeback: array [node_t] of counter_t;
  requests: array [node_t] of request_t;
  writes_left: budget_t;

-- TREE
function level(n: node_t): level_t;
begin
  if n = 0 then return 2; endif;
  if n <= 2 then return 1; endif;
  return 0;
end;

function parent(n: node_t): node_t;
begin
  if n <= 2 then return 0; endif;
  if n <= 4 then return 1; endif;
  return 2;
end;

function slot(n: node_t): slot_t;
begin
  if n <= 2 then return n - 1; endif;
  return (n - 3) % 2;
end;

function child(p: node_t; s: slot_t): node_t;
begin
  if p = 0 then return 1 + s; endif;
  return 3 + 2 * (p - 1) + s;
end;

function home(n: node_t): slice_t;
begin
  if n <= 2 | n = 6 then return 0; endif;
  return 1;
end;

function newer(a: counter_t; b: counter_t): boolean;
begin
  return a.major > b.major | (a.major = b.major & a.minor > b.minor);
end;

-- WHERE A NODE IS
function in_way(n: node_t; st: way_state_t): boolean;
begin
  return exists w: way_t do ways[home(n)][w].state = st & ways[home(n)][w].node = n end;
end;

function in_buffer(n: node_t): boolean;
begin
  return exists b: buffer_t do buffers[home(n)][b].state != BUF_FREE & buffers[home(n)][b].node = n end;
end;

function absent(n: node_t): boolean;
begin
  return !in_way(n, WAY_PENDING) & !in_way(n, WAY_VALID) & !in_buffer(n);
end;

function dirty_cached(n: node_t): boolean;
begin
  return exists w: way_t do
    ways[home(n)][w].state = WAY_VALID & ways[home(n)][w].node = n & ways[home(n)][w].dirty
  end;
end;

function rebase_parent(h: slice_t; n: node_t): boolean;
begin
  return walks[h].busy & walks[h].parent = n;
end;

function minor_limit(p: node_t): minor_t;
begin
  if p = 0 then return TOP_MINOR; endif;
  return MAX_MINOR;
end;

function held(n: node_t): boolean;
begin
  return n = 0 | in_way(n, WAY_VALID);
end;

-- A walk buffer in PREAD holds no copy yet.
function buffer_copy(n: node_t): boolean;
begin
  return exists b: buffer_t do
    buffers[home(n)][b].state != BUF_FREE & buffers[home(n)][b].state != BUF_PREAD &
    buffers[home(n)][b].node = n end;
end;

-- COUNTER A PARENT GIVES A CHILD
function parent_content(p: node_t): content_t;
begin
  if held(p) | buffer_copy(p) then return cached[p]; endif;
  return memory[p];
end;

function given_counter(n: node_t): counter_t;
var p: node_t; c: content_t; result: counter_t;
begin
  p := parent(n);
  if rebase_parent(home(p), p) & !walks[home(p)].done[slot(n)] then
    result.major := walks[home(p)].old.major;
    result.minor := walks[home(p)].old.minor[slot(n)];
    return result;
  endif;
  c := parent_content(p);
  result.major := c.major;
  result.minor := c.minor[slot(n)];
  return result;
end;

-- A record-valued call inside an invariant does not compile in rumur, so compare here.
function memory_matches(n: node_t): boolean;
var c: counter_t;
begin
  c := given_counter(n);
  return memory_counter[n] = c;
end;

-- A child of a running walk whose slot is not done yet
function walk_child(n: node_t): boolean;
begin
  if n = 0 then return false; endif;
  return rebase_parent(home(parent(n)), parent(n)) & !walks[home(parent(n))].done[slot(n)];
end;

-- SERVICE CONDITIONS AT A HOME
function parent_ready(n: node_t): boolean;
begin
  return held(parent(n)) | (OLD_PREAD & walk_child(n));
end;

function pupd_served(n: node_t): boolean;
var p: node_t; h: slice_t;
begin
  p := parent(n);
  if WALK_RULES & walk_child(n) then return true; endif;
  if !held(p) then return false; endif;
  h := home(p);
  if rebase_parent(h, p) then
    return !walks[h].done[slot(n)] | cached[p].minor[slot(n)] < minor_limit(p);
  endif;
  return cached[p].minor[slot(n)] < minor_limit(p) | !walks[h].busy;
end;

-- A node is wanted at its home when something waits on it there.
function wanted(n: node_t): boolean;
begin
  if level(n) = 0 & requests[n] != REQ_NONE then return true; endif;
  if exists s: slice_t do exists e: entry_t do
       entries[s][e].state = ENTRY_PREAD & parent(entries[s][e].node) = n end end then
    return true;
  endif;
  if exists s: slice_t do exists b: buffer_t do
       (buffers[s][b].state = BUF_PUPD | buffers[s][b].state = BUF_PREAD) &
       parent(buffers[s][b].node) = n end end then
    return true;
  endif;
  if !WALK_BUFFER & n != 0 then
    if rebase_parent(home(parent(n)), parent(n)) & !walks[home(parent(n))].done[slot(n)] then
      return true;
    endif;
  endif;
  return false;
end;

-- VICTIM AND ENTRY RULES
function way_allowed(w: way_t; k: level_t): boolean;
begin
  if k = 0 then return w = 0; endif;
  return true;
end;

function victim_ok(h: slice_t; w: way_t; k: level_t): boolean;
var v: way_rec_t;
begin
  v := ways[h][w];
  if !way_allowed(w, k) then return false; endif;
  if v.state = WAY_EMPTY then return true; endif;
  if v.state = WAY_PENDING then return false; endif;
  if PIN_REBASE_PARENT & rebase_parent(h, v.node) then return false; endif;
  if !v.dirty then return true; endif;
  return level(v.node) >= k & buffers[h][level(v.node)].state = BUF_FREE;
end;

-- A REBASE takes a way only when its victim needs no eviction buffer.
function clean_victim(h: slice_t; w: way_t; k: level_t): boolean;
var v: way_rec_t;
begin
  v := ways[h][w];
  if !way_allowed(w, k) then return false; endif;
  if v.state = WAY_EMPTY then return true; endif;
  if v.state = WAY_PENDING then return false; endif;
  if PIN_REBASE_PARENT & rebase_parent(h, v.node) then return false; endif;
  return !v.dirty;
end;

-- The lowest free entry that the level may use is taken.
function entry_ok(h: slice_t; e: entry_t; k: level_t): boolean;
begin
  return entries[h][e].state = ENTRY_FREE & (e = 0 | k >= 1) &
         forall x: entry_t do x < e -> entries[h][x].state != ENTRY_FREE end;
end;

-- ORDERING COMPARE
function conflict(p: node_t): boolean;
begin
  return exists s: slice_t do
    (exists e: entry_t do entries[s][e].state != ENTRY_FREE &
       (entries[s][e].node = p | parent(entries[s][e].node) = p) end)
    | (exists b: buffer_t do buffers[s][b].state != BUF_FREE &
       (buffers[s][b].node = p |
        (buffers[s][b].state = BUF_PREAD & parent(buffers[s][b].node) = p)) end)
  end;
end;

-- PARENT UPDATE
procedure apply_pupd(n: node_t; var answer: counter_t);
var p: node_t; h: slice_t; s: slot_t;
begin
  p := parent(n);
  s := slot(n);
  h := home(p);
  if rebase_parent(h, p) & !held(p) then
    -- The open slot's minor is 0 in every copy of the parent since the overflow, so the rebase
    -- unit answers without the parent.
    assert WALK_RULES & !walks[h].done[s] "PUPD served without its parent";
    cover "PUPD answered from the rebase unit" true;
    walks[h].done[s] := true;
    answer.major := walks[h].old.major + 1;
    answer.minor := 0;
    return;
  endif;
  if rebase_parent(h, p) then
    walks[h].done[s] := true;
    cached[p].minor[s] := cached[p].minor[s] + 1;
  elsif cached[p].minor[s] < minor_limit(p) then
    cached[p].minor[s] := cached[p].minor[s] + 1;
  else
    assert cached[p].major < MAX_MAJOR "major range too small for this run";
    walks[h].busy := true;
    walks[h].parent := p;
    walks[h].old := cached[p];
    for t: slot_t do
      walks[h].done[t] := (t = s);
      cached[p].minor[t] := 0;
    end;
    cached[p].major := cached[p].major + 1;
  endif;
  for w: way_t do
    if ways[h][w].state = WAY_VALID & ways[h][w].node = p then
      ways[h][w].dirty := true;
    endif;
  end;
  answer.major := cached[p].major;
  answer.minor := cached[p].minor[s];
end;

procedure write_back(n: node_t; c: counter_t);
begin
  assert !in_way(n, WAY_PENDING) & !in_way(n, WAY_VALID) "writeback of a node that is also cached";
  assert newer(c, last_writeback[n]) "counter reused for a writeback";
  last_writeback[n] := c;
  memory_counter[n] := c;
  memory[n] := cached[n];
end;

procedure verify(n: node_t; c: counter_t);
begin
  if memory_counter[n] != c then
    error "false alarm: memory holds the last writeback and does not verify";
  endif;
  cached[n] := memory[n];
end;

-- START STATE
startstate
begin
  for s: slice_t do
    for w: way_t do
      ways[s][w].state := WAY_EMPTY;
      undefine ways[s][w].node;
      ways[s][w].dirty := false;
    end;
    for e: entry_t do
      entries[s][e].state := ENTRY_FREE;
      undefine entries[s][e].node;
    end;
    for b: buffer_t do
      buffers[s][b].state := BUF_FREE;
      undefine buffers[s][b].node;
      undefine buffers[s][b].counter;
    end;
    walks[s].busy := false;
    undefine walks[s].parent;
    undefine walks[s].old;
    for t: slot_t do walks[s].done[t] := false; end;
  end;
  for n: node_t do
    undefine cached[n];
    memory[n].major := 0;
    for t: slot_t do memory[n].minor[t] := 0; end;
    memory_counter[n].major := 0;
    memory_counter[n].minor := 0;
    last_writeback[n].major := 0;
    last_writeback[n].minor := 0;
    requests[n] := REQ_NONE;
  end;
  -- Leaves 3 and 5 start one writeback from an overflow of their parents, node 1 one from an
  -- overflow of node 0.
  memory[0].minor[0] := TOP_MINOR;
  cached[0] := memory[0];
  memory_counter[1].minor := TOP_MINOR;
  last_writeback[1].minor := TOP_MINOR;
  memory[1].minor[0] := 1;
  memory_counter[3].minor := 1;
  last_writeback[3].minor := 1;
  memory[2].minor[0] := 1;
  memory_counter[5].minor := 1;
  last_writeback[5].minor := 1;
  writes_left := WRITES;
end;

-- CHANNEL REQUESTS
function outstanding(): node_t;
var count: node_t;
begin
  count := 0;
  for n: node_t do
    if requests[n] != REQ_NONE then count := count + 1; endif;
  end;
  return count;
end;

ruleset n: node_t do
  -- A read of a leaf that is cached, pending or buffered changes nothing that is modelled, so
  -- reads are sent only for absent leaves.
  rule "read request"
    level(n) = 0 & requests[n] = REQ_NONE & absent(n) & outstanding() < OUTSTANDING
  ==>
  begin
    requests[n] := REQ_READ;
  end;

  rule "write request"
    level(n) = 0 & requests[n] = REQ_NONE & writes_left > 0 & outstanding() < OUTSTANDING
  ==>
  begin
    requests[n] := REQ_WRITE;
    writes_left := writes_left - 1;
  end;

  rule "hit"
    level(n) = 0 & requests[n] != REQ_NONE & in_way(n, WAY_VALID)
  ==>
  begin
    if requests[n] = REQ_WRITE then
      for w: way_t do
        if ways[home(n)][w].state = WAY_VALID & ways[home(n)][w].node = n then
          ways[home(n)][w].dirty := true;
        endif;
      end;
    endif;
    requests[n] := REQ_NONE;
  end;
end;

-- MISS: VICTIM, BUFFER, ENTRY
ruleset n: node_t; w: way_t; e: entry_t do
  rule "fetch"
    n != 0 & entry_ok(home(n), e, level(n)) & absent(n) &
    ((victim_ok(home(n), w, level(n)) & wanted(n)) |
     (REBASE_FETCH & walk_child(n) & clean_victim(home(n), w, level(n))))
  ==>
  var h: slice_t; v: node_t;
  begin
    h := home(n);
    if ways[h][w].state = WAY_VALID then
      v := ways[h][w].node;
      if ways[h][w].dirty then
        buffers[h][level(v)].state := BUF_READY;
        buffers[h][level(v)].node := v;
      else
        undefine cached[v];
      endif;
    endif;
    ways[h][w].state := WAY_PENDING;
    ways[h][w].node := n;
    ways[h][w].dirty := false;
    entries[h][e].state := ENTRY_PREAD;
    entries[h][e].node := n;
  end;
end;

-- PARENT READ
-- The counter cannot change between the answer and the verification (the child is pending and a
-- rebase keeps its old counter), so the answer and the check are one step.
ruleset s: slice_t; e: entry_t do
  rule "pread answered, fill verified"
    entries[s][e].state = ENTRY_PREAD & parent_ready(entries[s][e].node)
  ==>
  var n: node_t;
  begin
    n := entries[s][e].node;
    if !in_way(n, WAY_PENDING) then error "parent counter for an entry whose way is not pending"; endif;
    verify(n, given_counter(n));
    for w: way_t do
      if ways[s][w].state = WAY_PENDING & ways[s][w].node = n then
        ways[s][w].state := WAY_VALID;
      endif;
    end;
    entries[s][e].state := ENTRY_FREE;
    undefine entries[s][e].node;
  end;
end;

-- EVICTION: ORDERING QUERY, PARENT UPDATE, WRITEBACK
ruleset s: slice_t; b: buffer_t do
  -- Query, compare and grant are one step. A grant only reflects the tables at the compare, and
  -- the parent's home checks again when the PUPD arrives.
  rule "eviction query answered"
    buffers[s][b].state = BUF_READY
  ==>
  begin
    if conflict(parent(buffers[s][b].node)) then
      buffers[s][b].state := BUF_READY;
    else
      buffers[s][b].state := BUF_PUPD;
    endif;
  end;

  rule "parent update served"
    buffers[s][b].state = BUF_PUPD & pupd_served(buffers[s][b].node)
  ==>
  var answer: counter_t;
  begin
    apply_pupd(buffers[s][b].node, answer);
    buffers[s][b].counter := answer;
    buffers[s][b].state := BUF_ANSWER;
  end;

  rule "parent update answer, writeback"
    buffers[s][b].state = BUF_ANSWER
  ==>
  var n: node_t;
  begin
    n := buffers[s][b].node;
    write_back(n, buffers[s][b].counter);
    buffers[s][b].state := BUF_FREE;
    undefine buffers[s][b].node;
    undefine buffers[s][b].counter;
    undefine cached[n];
  end;

  -- The walk buffer's PUPD changes only its own slot, so it needs no ordering query.
  rule "walk buffer pread answered, fill verified"
    b = 2 & buffers[s][b].state = BUF_PREAD & parent_ready(buffers[s][b].node)
  ==>
  begin
    verify(buffers[s][b].node, given_counter(buffers[s][b].node));
    if WALK_RULES then
      buffers[s][b].state := BUF_PUPD;
    else
      buffers[s][b].state := BUF_READY;
    endif;
  end;
end;

-- REBASE WALK
-- A child that waits for its ordering query will send its PUPD to the walk parent later.
function buffer_ok(n: node_t): boolean;
begin
  return WALK_RULES & exists b: buffer_t do
    b != 2 & buffers[home(n)][b].state = BUF_READY & buffers[home(n)][b].node = n end;
end;

ruleset s: slice_t; t: slot_t do
  rule "rebase served"
    walks[s].busy & !walks[s].done[t] &
    (in_way(child(walks[s].parent, t), WAY_VALID) | buffer_ok(child(walks[s].parent, t)) |
     (WALK_BUFFER & absent(child(walks[s].parent, t)) &
      buffers[home(child(walks[s].parent, t))][2].state = BUF_FREE))
  ==>
  var c: node_t; h: slice_t;
  begin
    c := child(walks[s].parent, t);
    h := home(c);
    if buffer_ok(c) then
      cover "REBASE answered OK to a waiting eviction buffer" true;
      walks[s].done[t] := true;
    elsif in_way(c, WAY_VALID) then
      for w: way_t do
        if ways[h][w].state = WAY_VALID & ways[h][w].node = c then
          ways[h][w].dirty := true;
        endif;
      end;
      walks[s].done[t] := true;
    else
      -- walk buffer: fetch, verify under the old counter, then evict as a dirty node
      buffers[h][2].state := BUF_PREAD;
      buffers[h][2].node := c;
    endif;
  end;
end;

ruleset s: slice_t do
  rule "walk end"
    walks[s].busy & forall t: slot_t do walks[s].done[t] end
  ==>
  begin
    walks[s].busy := false;
    undefine walks[s].parent;
    undefine walks[s].old;
    for t: slot_t do walks[s].done[t] := false; end;
  end;
end;

-- OWNERSHIP
invariant "one copy of every node"
  forall n: node_t do
    forall s: slice_t do
      forall w: way_t do
        (ways[s][w].state != WAY_EMPTY & ways[s][w].node = n) ->
          (s = home(n) &
           (forall x: way_t do (x != w & ways[s][x].state != WAY_EMPTY) -> ways[s][x].node != n end) &
           (forall b: buffer_t do buffers[s][b].state != BUF_FREE -> buffers[s][b].node != n end))
      end
    end
  end;

invariant "one buffer per node"
  forall s: slice_t do forall b: buffer_t do forall c: buffer_t do
    (b != c & buffers[s][b].state != BUF_FREE & buffers[s][c].state != BUF_FREE) ->
      buffers[s][b].node != buffers[s][c].node
  end end end;

-- DATA: memory verifies whenever it holds the last writeback of a node that is not dirty above it
invariant "memory matches the counter its parent gives"
  forall n: node_t do
    (n != 0 & !dirty_cached(n) & !in_buffer(n)) -> memory_matches(n)
  end;

-- DEADLOCK AND LIVELOCK
cover "walk parent buffered with a PUPD that would overflow node 0"
  walks[0].busy & buffers[0][1].state != BUF_FREE & buffers[0][1].node = walks[0].parent &
  cached[0].minor[slot(walks[0].parent)] = TOP_MINOR;

cover "walk of node 0"
  walks[0].busy & walks[0].parent = 0;

liveness "traffic drains"
  (forall n: node_t do requests[n] = REQ_NONE end) &
  (forall s: slice_t do
     !walks[s].busy &
     (forall e: entry_t do entries[s][e].state = ENTRY_FREE end) &
     (forall b: buffer_t do buffers[s][b].state = BUF_FREE end)
   end);
