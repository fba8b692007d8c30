-- ============================================================================
-- list_messages.m
-- List update protocol of one slice, message level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  GROUPS        : 1;
  IDS           : 3;
  SLOTS         : 2;
  BANKS         : 2;
  ROWS          : 2;
  CHUNKS        : BANKS * ROWS;
  MAX_CHUNKS    : 2;
  MAX_MEMBERS   : MAX_CHUNKS * SLOTS;
  RESERVE       : 2;
  WALKS         : 2;
  RECORD_DEPTH  : 1;
  PRUNE_DEPTH   : 1;
  RETIRE_DEPTH  : 1;
  SEQUENCE_MOD  : RECORD_DEPTH + 2;

  -- Set to true only by the model-bad target. The editor then retires a
  -- segment without waiting for the walks recorded at its head swap.
  BROKEN_RETIRE : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  group_t    : 0..GROUPS-1;
  id_t       : scalarset(IDS);
  slot_t     : 0..SLOTS-1;
  fill_t     : 0..SLOTS;
  bank_t     : 0..BANKS-1;
  chunk_t    : 0..CHUNKS-1;
  length_t   : 0..MAX_CHUNKS;
  walk_t     : scalarset(WALKS);
  sequence_t : 0..SEQUENCE_MOD-1;
  id_set_t   : array [id_t] of boolean;
  chunk_list_t : array [0..MAX_CHUNKS-1] of chunk_t;

  chunk_r : record
    fill : fill_t;
    ids  : array [slot_t] of id_t;
    next : chunk_t;
    last : boolean;
  end;

  head_r : record
    nonempty : boolean;
    pointer  : chunk_t;
  end;

  chunk_set_t : array [chunk_t] of boolean;

  message_kind_t : enum { READ_HEAD, READ_CHUNK };

  message_r : record
    valid   : boolean;
    kind    : message_kind_t;
    group   : group_t;
    pointer : chunk_t;
  end;

  walk_state_t : enum { WALK_IDLE, WALK_HEAD, WALK_CHUNK };

  walk_r : record
    state     : walk_state_t;
    group     : group_t;
    viewed    : boolean;
    remaining : id_set_t;
    stale     : chunk_set_t;
  end;

  scan_state_t : enum { SCAN_IDLE, SCAN_HEAD, SCAN_CHUNK };

  scan_r : record
    state   : scan_state_t;
    group   : group_t;
    pointer : chunk_t;
    stale   : chunk_set_t;
  end;

  operation_t : enum { JOIN, PRUNE, EXPIRY };

  record_r : record
    operation : operation_t;
    group     : group_t;
    id        : id_t;
    sequence  : sequence_t;
  end;

  editor_state_t : enum { EDIT_IDLE, EDIT_APPLY };

  retire_r : record
    start  : chunk_t;
    length : length_t;
    wait_walk : array [walk_t] of boolean;
    wait_scan : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  memory        : array [chunk_t] of chunk_r;
  head          : array [group_t] of head_r;
  free          : chunk_set_t;
  free_count    : array [bank_t] of 0..ROWS;

  walk          : array [walk_t] of walk_r;
  memory_in     : array [walk_t] of message_r;

  scan          : scan_r;
  prune_queue   : array [0..PRUNE_DEPTH-1] of record_r;
  prune_count   : 0..PRUNE_DEPTH;

  record_queue  : array [0..RECORD_DEPTH-1] of record_r;
  record_count  : 0..RECORD_DEPTH;
  next_arrival  : sequence_t;
  next_apply    : sequence_t;

  editor        : editor_state_t;
  current       : record_r;

  retire_queue  : array [0..RETIRE_DEPTH-1] of retire_r;
  retire_count  : 0..RETIRE_DEPTH;

  golden        : array [group_t] of id_set_t;
  expired       : array [group_t] of id_set_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function bank_of(c : chunk_t) : bank_t;
begin
  return c / ROWS;
end;

function free_total() : 0..CHUNKS;
var total : 0..CHUNKS;
begin
  total := 0;
  for b : bank_t do
    total := total + free_count[b];
  end;
  return total;
end;

function list_length(g : group_t) : length_t;
var c : chunk_t;
    n : length_t;
begin
  if !head[g].nonempty then
    return 0;
  endif;
  c := head[g].pointer;
  n := 1;
  while !memory[c].last do
    if n = MAX_CHUNKS then
      error "list longer than the cap";
    endif;
    c := memory[c].next;
    n := n + 1;
  end;
  return n;
end;

function list_chunks(g : group_t) : chunk_list_t;
var chunks : chunk_list_t;
    c      : chunk_t;
    n      : length_t;
begin
  undefine chunks;
  if head[g].nonempty then
    c := head[g].pointer;
    n := 0;
    chunks[0] := c;
    while !memory[c].last do
      if n + 1 = MAX_CHUNKS then
        error "list longer than the cap";
      endif;
      c := memory[c].next;
      n := n + 1;
      chunks[n] := c;
    end;
  endif;
  return chunks;
end;

function list_members(g : group_t) : id_set_t;
var members : id_set_t;
    chunks  : chunk_list_t;
begin
  for i : id_t do
    members[i] := false;
  end;
  chunks := list_chunks(g);
  for k : 0..MAX_CHUNKS-1 do
    if k < list_length(g) then
      for s : slot_t do
        if s < memory[chunks[k]].fill then
          members[memory[chunks[k]].ids[s]] := true;
        endif;
      end;
    endif;
  end;
  return members;
end;

function member_count(members : id_set_t) : 0..IDS;
var n : 0..IDS;
begin
  n := 0;
  for i : id_t do
    if members[i] then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- Bank for a new chunk: the wanted bank, else the next one with a free chunk
function pick_bank(wanted : bank_t) : bank_t;
var b : bank_t;
begin
  b := wanted;
  for k : bank_t do
    if free_count[b] > 0 then
      return b;
    endif;
    b := (b + 1) % BANKS;
  end;
  error "allocation with all free lists empty";
  return wanted;
end;

function fullest_bank() : bank_t;
var best : bank_t;
begin
  best := 0;
  for b : bank_t do
    if free_count[b] > free_count[best] then
      best := b;
    endif;
  end;
  return best;
end;

procedure allocate(wanted : bank_t; var c : chunk_t);
var b : bank_t;
begin
  b := pick_bank(wanted);
  c := b * ROWS;
  while !free[c] do
    c := c + 1;
  end;
  free[c] := false;
  free_count[b] := free_count[b] - 1;
  undefine memory[c];
end;

procedure release_chunk(c : chunk_t);
var b : bank_t;
begin
  b := bank_of(c);
  undefine memory[c];
  free[c] := true;
  free_count[b] := free_count[b] + 1;

  -- ghost: a walk that read its head before this point must never reach c
  for w : walk_t do
    if walk[w].state != WALK_IDLE & walk[w].viewed then
      walk[w].stale[c] := true;
    endif;
  end;
  if scan.state = SCAN_CHUNK then
    scan.stale[c] := true;
  endif;
end;

-- ctx_done of a walk, or the end or abort of a scan walk
procedure walk_ends(w : walk_t);
begin
  for e : 0..RETIRE_DEPTH-1 do
    if e < retire_count then
      retire_queue[e].wait_walk[w] := false;
    endif;
  end;
  undefine walk[w];
  walk[w].state := WALK_IDLE;
end;

procedure scan_walk_ends();
begin
  for e : 0..RETIRE_DEPTH-1 do
    if e < retire_count then
      retire_queue[e].wait_scan := false;
    endif;
  end;
  undefine scan.stale;
end;

-- Snapshot of walks on g, taken in the head swap
procedure push_retire(g : group_t; start : chunk_t; length : length_t);
var e : 0..RETIRE_DEPTH;
begin
  assert retire_count < RETIRE_DEPTH "retire queue overflow";
  e := retire_count;
  retire_queue[e].start := start;
  retire_queue[e].length := length;
  for w : walk_t do
    retire_queue[e].wait_walk[w] := walk[w].state != WALK_IDLE & walk[w].group = g & !BROKEN_RETIRE;
  end;
  retire_queue[e].wait_scan := scan.state = SCAN_CHUNK & scan.group = g & !BROKEN_RETIRE;
  retire_count := retire_count + 1;
end;

procedure finish_record();
begin
  editor := EDIT_IDLE;
  undefine current;
end;

-- Ghost check of a read by a walk or the scanner
procedure check_read(stale : chunk_set_t; c : chunk_t);
begin
  assert !isundefined(memory[c].fill) "read of a free chunk";
  assert !stale[c] "read of a chunk freed during the walk";
end;

function chunk_uses(c : chunk_t) : 0..CHUNKS;
var n    : 0..CHUNKS;
    p    : chunk_t;
    done : boolean;
begin
  n := 0;

  -- free lists
  for b : bank_t do
    p := b * ROWS;
    for k : 0..ROWS-1 do
      if free[p + k] then
        if p + k = c then
          n := n + 1;
        endif;
        if !isundefined(memory[p + k].fill) then
          return 0;
        endif;
      endif;
    end;
  end;

  -- live lists
  for g : group_t do
    if head[g].nonempty then
      p := head[g].pointer;
      done := false;
      for k : 0..CHUNKS-1 do
        if !done then
          if p = c then
            n := n + 1;
          endif;
          done := memory[p].last;
          if !done then
            p := memory[p].next;
          endif;
        endif;
      end;
    endif;
  end;

  -- retiring segments
  for e : 0..RETIRE_DEPTH-1 do
    if e < retire_count then
      p := retire_queue[e].start;
      for k : 0..MAX_CHUNKS-1 do
        if k < retire_queue[e].length then
          if p = c then
            n := n + 1;
          endif;
          if k + 1 < retire_queue[e].length then
            p := memory[p].next;
          endif;
        endif;
      end;
    endif;
  end;
  return n;
end;

function golden_ok(g : group_t) : boolean;
var members : id_set_t;
begin
  members := list_members(g);
  return members = golden[g];
end;

-- Head chunk holds 1..SLOTS IDs, every other chunk is full
function list_shape_ok(g : group_t) : boolean;
var chunks : chunk_list_t;
    length : length_t;
    c      : chunk_t;
begin
  length := list_length(g);
  chunks := list_chunks(g);
  for k : 0..MAX_CHUNKS-1 do
    if k < length then
      c := chunks[k];
      if memory[c].fill = 0 then
        return false;
      endif;
      if k > 0 & memory[c].fill != SLOTS then
        return false;
      endif;
    endif;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  undefine memory;
  for c : chunk_t do
    free[c] := true;
  end;
  for b : bank_t do
    free_count[b] := ROWS;
  end;
  for g : group_t do
    head[g].nonempty := false;
    undefine head[g].pointer;
    for i : id_t do
      golden[g][i] := false;
      expired[g][i] := false;
    end;
  end;
  for w : walk_t do
    undefine walk[w];
    walk[w].state := WALK_IDLE;
    undefine memory_in[w];
    memory_in[w].valid := false;
  end;
  undefine scan;
  scan.state := SCAN_IDLE;
  undefine prune_queue;
  prune_count := 0;
  undefine record_queue;
  record_count := 0;
  next_arrival := 0;
  next_apply := 0;
  editor := EDIT_IDLE;
  undefine current;
  undefine retire_queue;
  retire_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Parser records
-- ----------------------------------------------------------------------------
-- Parser prunes are left out to keep the run short. They take the copy
-- path of the expiry prunes without the timer check.
ruleset g : group_t; i : id_t do
  rule "join arrives"
    record_count < RECORD_DEPTH
  ==>
  begin
    record_queue[record_count].operation := JOIN;
    record_queue[record_count].group := g;
    record_queue[record_count].id := i;
    record_queue[record_count].sequence := next_arrival;
    record_count := record_count + 1;
    next_arrival := (next_arrival + 1) % SEQUENCE_MOD;
  end;
end;

-- ----------------------------------------------------------------------------
-- Aging
-- ----------------------------------------------------------------------------
-- Timers only cross their expiry when a tick moves the epoch, and a tick
-- is taken only when the previous sweep and its prunes are done. All
-- members expire together, which fills the prune queue.
ruleset g : group_t do
  rule "tick, every member expires, sweep starts"
    scan.state = SCAN_IDLE & prune_count = 0
    & !(editor = EDIT_APPLY & current.operation = EXPIRY)
    & exists i : id_t do golden[g][i] & !expired[g][i] end
  ==>
  begin
    for i : id_t do
      expired[g][i] := golden[g][i];
    end;
    scan.state := SCAN_HEAD;
    scan.group := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Walks
-- ----------------------------------------------------------------------------
-- A context takes its request and sends the head read in the same step
ruleset w : walk_t; g : group_t do
  rule "request to walk context"
    walk[w].state = WALK_IDLE
  ==>
  begin
    assert !memory_in[w].valid "idle walk context with a read outstanding";
    walk[w].state := WALK_HEAD;
    walk[w].group := g;
    walk[w].viewed := false;
    memory_in[w].valid := true;
    memory_in[w].kind := READ_HEAD;
    memory_in[w].group := g;
  end;
end;

-- ----------------------------------------------------------------------------
-- Memory port of the walks
-- ----------------------------------------------------------------------------
-- The read and the walk's use of its data are one step. The response
-- channel may hold a walk before it for any time, and only its eventual
-- progress is assumed.
ruleset w : walk_t do
  rule "memory answers walk"
    memory_in[w].valid
  ==>
  var m : message_r;
      g : group_t;
      c : chunk_t;
  begin
    m := memory_in[w];
    undefine memory_in[w];
    memory_in[w].valid := false;

    switch m.kind
    case READ_HEAD:
      if walk[w].state != WALK_HEAD then
        error "head read in wrong walk state";
      endif;
      g := m.group;
      walk[w].viewed := true;
      walk[w].remaining := list_members(g);
      for k : chunk_t do
        walk[w].stale[k] := false;
      end;
      if head[g].nonempty then
        walk[w].state := WALK_CHUNK;
        memory_in[w].valid := true;
        memory_in[w].kind := READ_CHUNK;
        memory_in[w].pointer := head[g].pointer;
      else
        walk_ends(w);
      endif;

    case READ_CHUNK:
      if walk[w].state != WALK_CHUNK then
        error "chunk read in wrong walk state";
      endif;
      c := m.pointer;
      check_read(walk[w].stale, c);
      assert memory[c].fill > 0 "empty chunk in a list";
      for s : slot_t do
        if s < memory[c].fill then
          assert walk[w].remaining[memory[c].ids[s]] "walk returned an ID of another version";
          walk[w].remaining[memory[c].ids[s]] := false;
        endif;
      end;
      if memory[c].last then
        assert member_count(walk[w].remaining) = 0 "walk missed an ID of its version";
        walk_ends(w);
      else
        memory_in[w].valid := true;
        memory_in[w].kind := READ_CHUNK;
        memory_in[w].pointer := memory[c].next;
      endif;

    else
      error "unexpected message at memory port";
    endswitch;
  end;
end;

-- ----------------------------------------------------------------------------
-- Scanner
-- ----------------------------------------------------------------------------
procedure scan_next_group();
begin
  scan_walk_ends();
  if scan.group = GROUPS - 1 then
    undefine scan;
    scan.state := SCAN_IDLE;
  else
    scan.group := scan.group + 1;
    scan.state := SCAN_HEAD;
    undefine scan.pointer;
  endif;
end;

rule "scanner reads head"
  scan.state = SCAN_HEAD
==>
begin
  if head[scan.group].nonempty then
    scan.state := SCAN_CHUNK;
    scan.pointer := head[scan.group].pointer;
    for c : chunk_t do
      scan.stale[c] := false;
    end;
  else
    scan_next_group();
  endif;
end;

-- Chunk and timer word are read together. A full prune queue ends the walk
-- and the group is started again from its head.
rule "scanner reads chunk"
  scan.state = SCAN_CHUNK
==>
var c       : chunk_t;
    aborted : boolean;
begin
  c := scan.pointer;
  check_read(scan.stale, c);
  aborted := false;
  for s : slot_t do
    if !aborted & s < memory[c].fill then
      if expired[scan.group][memory[c].ids[s]] then
        if prune_count = PRUNE_DEPTH then
          aborted := true;
        else
          prune_queue[prune_count].operation := EXPIRY;
          prune_queue[prune_count].group := scan.group;
          prune_queue[prune_count].id := memory[c].ids[s];
          undefine prune_queue[prune_count].sequence;
          prune_count := prune_count + 1;
        endif;
      endif;
    endif;
  end;

  if aborted then
    scan_walk_ends();
    scan.state := SCAN_HEAD;
    undefine scan.pointer;
  elsif memory[c].last then
    scan_next_group();
  else
    scan.pointer := memory[c].next;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Editor
-- ----------------------------------------------------------------------------
rule "editor takes parser record"
  editor = EDIT_IDLE & record_count > 0
==>
begin
  current := record_queue[0];
  for k : 0..RECORD_DEPTH-1 do
    if k + 1 < RECORD_DEPTH then
      record_queue[k] := record_queue[k + 1];
    endif;
  end;
  undefine record_queue[RECORD_DEPTH - 1];
  record_count := record_count - 1;

  assert current.sequence = next_apply "records applied out of arrival order";
  next_apply := (next_apply + 1) % SEQUENCE_MOD;
  if record_count = 0 then
    next_arrival := 0;
    next_apply := 0;
  endif;
  undefine current.sequence;
  editor := EDIT_APPLY;
end;

rule "editor takes expiry prune"
  editor = EDIT_IDLE & prune_count > 0
==>
begin
  current := prune_queue[0];
  for k : 0..PRUNE_DEPTH-1 do
    if k + 1 < PRUNE_DEPTH then
      prune_queue[k] := prune_queue[k + 1];
    endif;
  end;
  undefine prune_queue[PRUNE_DEPTH - 1];
  prune_count := prune_count - 1;
  editor := EDIT_APPLY;
end;

-- Whole record from head read to head swap. Walks only see the swap, since
-- the copies are written into chunks that no walk can reach.
rule "editor applies record"
  editor = EDIT_APPLY
==>
var g        : group_t;
    i        : id_t;
    chunks   : chunk_list_t;
    length   : length_t;
    position : length_t;
    slot     : slot_t;
    found    : boolean;
    members  : 0..IDS;
    needed   : length_t;
    new_head : chunk_t;
    copy     : chunk_t;
    previous : chunk_t;
    donor_id   : id_t;
    original   : chunk_r;
    head_copy  : chunk_r;
    old_head   : chunk_t;
    hold       : boolean;
begin
  g := current.group;
  i := current.id;
  chunks := list_chunks(g);
  length := list_length(g);
  members := member_count(list_members(g));
  hold := false;

  -- search
  found := false;
  position := 0;
  slot := 0;
  for k : 0..MAX_CHUNKS-1 do
    if k < length then
      for s : slot_t do
        if !found & s < memory[chunks[k]].fill then
          if memory[chunks[k]].ids[s] = i then
            found := true;
            position := k;
            slot := s;
          endif;
        endif;
      end;
    endif;
  end;

  switch current.operation
  case JOIN:
    if found then
      -- timer refresh in place, the only write to a reachable word
      expired[g][i] := false;
      finish_record();

    elsif members = MAX_MEMBERS then
      finish_record();

    elsif free_total() < RESERVE + 1 then
      if retire_count > 0 then
        hold := true;
      else
        finish_record();
      endif;

    elsif length > 0 & memory[chunks[0]].fill < SLOTS then
      if retire_count = RETIRE_DEPTH then
        hold := true;
      else
        old_head := chunks[0];
        allocate(bank_of(old_head), copy);
        memory[copy] := memory[old_head];
        memory[copy].ids[memory[old_head].fill] := i;
        memory[copy].fill := memory[old_head].fill + 1;
        head[g].pointer := copy;
        push_retire(g, old_head, 1);
        golden[g][i] := true;
        expired[g][i] := false;
        finish_record();
      endif;

    else
      if length = 0 then
        allocate(fullest_bank(), copy);
      else
        allocate((bank_of(chunks[0]) + BANKS - 1) % BANKS, copy);
      endif;
      memory[copy].fill := 1;
      memory[copy].ids[0] := i;
      if length = 0 then
        memory[copy].last := true;
      else
        memory[copy].last := false;
        memory[copy].next := chunks[0];
      endif;
      head[g].nonempty := true;
      head[g].pointer := copy;
      golden[g][i] := true;
      expired[g][i] := false;
      finish_record();
    endif;

  case PRUNE, EXPIRY:
    if !found then
      finish_record();
    elsif current.operation = EXPIRY & !expired[g][i] then
      -- refreshed since the scanner read it
      finish_record();
    else
      head_copy := memory[chunks[0]];
      needed := position + 1;
      if head_copy.fill = 1 then
        needed := needed - 1;
      endif;

      if retire_count = RETIRE_DEPTH then
        hold := true;
      elsif free_total() < needed then
        if retire_count > 0 then
          hold := true;
        else
          error "prune cannot be copied with the reserve";
        endif;
      else
        old_head := chunks[0];

        -- head copy loses the pruned ID or the donor
        if position = 0 then
          if slot < head_copy.fill - 1 then
            head_copy.ids[slot] := head_copy.ids[head_copy.fill - 1];
          endif;
        else
          donor_id := head_copy.ids[head_copy.fill - 1];
        endif;
        undefine head_copy.ids[head_copy.fill - 1];
        head_copy.fill := head_copy.fill - 1;

        -- copies written last to first, each linked to the one after it
        undefine previous;
        for k := MAX_CHUNKS - 1 to 1 by -1 do
          if k <= position then
            original := memory[chunks[k]];
            if k = position then
              original.ids[slot] := donor_id;
            else
              original.next := previous;
              original.last := false;
            endif;
            allocate(bank_of(chunks[k]), copy);
            memory[copy] := original;
            previous := copy;
          endif;
        end;

        if head_copy.fill > 0 then
          if position > 0 then
            head_copy.next := previous;
            head_copy.last := false;
          endif;
          allocate(bank_of(old_head), copy);
          memory[copy] := head_copy;
          new_head := copy;
          head[g].pointer := new_head;
        elsif position > 0 then
          head[g].pointer := previous;
        elsif !head_copy.last then
          head[g].pointer := head_copy.next;
        else
          head[g].nonempty := false;
          undefine head[g].pointer;
        endif;

        push_retire(g, old_head, position + 1);
        golden[g][i] := false;
        expired[g][i] := false;
        finish_record();
      endif;
    endif;
  endswitch;

  if hold then
    assert retire_count > 0 "editor holds with nothing retiring";
  endif;
end;

-- ----------------------------------------------------------------------------
-- Retire queue
-- ----------------------------------------------------------------------------
-- Any entry whose walks have all finished may free its next chunk.
ruleset e : 0..RETIRE_DEPTH-1 do
  rule "retire one chunk"
    e < retire_count
    & !retire_queue[e].wait_scan
    & forall w : walk_t do !retire_queue[e].wait_walk[w] end
  ==>
  var c : chunk_t;
      n : chunk_t;
  begin
    c := retire_queue[e].start;
    if retire_queue[e].length > 1 then
      n := memory[c].next;
    endif;
    release_chunk(c);
    if retire_queue[e].length > 1 then
      retire_queue[e].start := n;
      retire_queue[e].length := retire_queue[e].length - 1;
    else
      for k : 0..RETIRE_DEPTH-1 do
        if k >= e & k + 1 < retire_count then
          retire_queue[k] := retire_queue[k + 1];
        endif;
      end;
      undefine retire_queue[retire_count - 1];
      retire_count := retire_count - 1;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------
-- Every chunk is free, live or retiring, exactly once
invariant "chunk ownership"
  forall c : chunk_t do
    chunk_uses(c) = 1
  end;

invariant "list shape"
  forall g : group_t do
    list_shape_ok(g)
  end;

invariant "lists match golden model"
  forall g : group_t do
    golden_ok(g)
  end;

liveness "all work drains"
  editor = EDIT_IDLE & record_count = 0 & prune_count = 0 & retire_count = 0
  & scan.state = SCAN_IDLE
  & forall w : walk_t do walk[w].state = WALK_IDLE end;
