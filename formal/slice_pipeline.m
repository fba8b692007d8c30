-- ============================================================================
-- slice_pipeline.m
-- Slice memory pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  IDS           : 3;
  SLOTS         : 2;
  BANKS         : 2;
  ROWS          : 2;
  CHUNKS        : BANKS * ROWS;
  MAX_CHUNKS    : 2;
  MAX_MEMBERS   : MAX_CHUNKS * SLOTS;
  RESERVE       : 2;
  CONTEXTS      : 2;
  READ_LATENCY  : 2;

  -- Set to true only by the model-bad target. A context then counts as on
  -- its group from the cycle its head word arrives, not from allocation.
  BROKEN_SNAPSHOT : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  id_t       : scalarset(IDS);
  slot_t     : 0..SLOTS-1;
  fill_t     : 0..SLOTS;
  bank_t     : 0..BANKS-1;
  chunk_t    : 0..CHUNKS-1;
  length_t   : 0..MAX_CHUNKS;
  context_t  : 0..CONTEXTS-1;
  winner_t   : 0..CONTEXTS;
  id_set_t   : array [id_t] of boolean;
  chunk_set_t : array [chunk_t] of boolean;
  chunk_list_t : array [0..MAX_CHUNKS-1] of chunk_t;

  -- macros: list banks 0..BANKS-1, head table HEAD_MACRO
  macro_t    : 0..BANKS;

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

  context_state_t : enum { CONTEXT_IDLE, HEAD_REQUEST, HEAD_WAIT, CHUNK_REQUEST, CHUNK_WAIT };

  context_r : record
    state     : context_state_t;
    on_group  : boolean;
    wait      : 0..READ_LATENCY;
    head      : head_r;
    chunk     : chunk_r;
    pointer   : chunk_t;
    remaining : id_set_t;
    stale     : chunk_set_t;
  end;

  operation_t : enum { JOIN, PRUNE };

  editor_state_t : enum { EDIT_IDLE, EDIT_WRITE, EDIT_SWAP };

  write_r : record
    valid   : boolean;
    pointer : chunk_t;
    chunk   : chunk_r;
  end;

  edit_access_t : enum { COPY_WRITE, HEAD_SWAP, FREE_WRITE };

  demand_r : record
    wants      : array [context_t] of boolean;
    macro      : array [context_t] of macro_t;
    allocate   : context_t;
    allocating : boolean;
    edit       : boolean;
    edit_macro : macro_t;
    edit_kind  : edit_access_t;
  end;

  retire_r : record
    valid  : boolean;
    count  : length_t;
    chunks : chunk_list_t;
    wait   : array [context_t] of boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  memory      : array [chunk_t] of chunk_r;
  head        : head_r;
  free        : chunk_set_t;
  private     : chunk_set_t;
  context     : array [context_t] of context_r;

  editor      : editor_state_t;
  writes      : array [0..MAX_CHUNKS-1] of write_r;
  new_head    : head_r;
  segment     : retire_r;
  new_members : id_set_t;
  retire      : retire_r;
  golden      : id_set_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
const
  HEAD_MACRO : BANKS;

function bank_of(c : chunk_t) : bank_t;
begin
  return c / ROWS;
end;

function free_in_bank(b : bank_t) : 0..ROWS;
var n : 0..ROWS;
begin
  n := 0;
  for r : 0..ROWS-1 do
    if free[b * ROWS + r] then
      n := n + 1;
    endif;
  end;
  return n;
end;

function free_total() : 0..CHUNKS;
var n : 0..CHUNKS;
begin
  n := 0;
  for c : chunk_t do
    if free[c] then
      n := n + 1;
    endif;
  end;
  return n;
end;

function list_chunks() : chunk_list_t;
var chunks : chunk_list_t;
    c      : chunk_t;
    n      : length_t;
begin
  undefine chunks;
  if head.nonempty then
    c := head.pointer;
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

function list_length() : length_t;
var c : chunk_t;
    n : length_t;
begin
  if !head.nonempty then
    return 0;
  endif;
  c := head.pointer;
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

function list_members() : id_set_t;
var members : id_set_t;
    chunks  : chunk_list_t;
begin
  for i : id_t do
    members[i] := false;
  end;
  chunks := list_chunks();
  for k : 0..MAX_CHUNKS-1 do
    if k < list_length() then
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

-- Wanted bank, else the next bank with a free chunk, lowest free row
procedure allocate(wanted : bank_t; var c : chunk_t);
var b : bank_t;
    found : boolean;
begin
  b := wanted;
  found := false;
  for k : bank_t do
    if !found & free_in_bank(b) > 0 then
      found := true;
    elsif !found then
      b := (b + 1) % BANKS;
    endif;
  end;
  assert found "allocation with all free lists empty";
  c := b * ROWS;
  while !free[c] do
    c := c + 1;
  end;
  free[c] := false;
  private[c] := true;
end;

function fullest_bank() : bank_t;
var best : bank_t;
begin
  best := 0;
  for b : bank_t do
    if free_in_bank(b) > free_in_bank(best) then
      best := b;
    endif;
  end;
  return best;
end;

procedure stage_write(k : 0..MAX_CHUNKS-1; c : chunk_t; content : chunk_r);
begin
  writes[k].valid := true;
  writes[k].pointer := c;
  writes[k].chunk := content;
end;

procedure finish_record();
begin
  editor := EDIT_IDLE;
  undefine new_head;
  undefine new_members;
  undefine segment;
  segment.valid := false;
  for k : 0..MAX_CHUNKS-1 do
    undefine writes[k];
    writes[k].valid := false;
  end;
end;

-- Copy on write, planned from the live list. Only the editor writes lists,
-- so its reads are not modelled beyond this step.
procedure plan_record(operation : operation_t; i : id_t);
var chunks   : chunk_list_t;
    length   : length_t;
    position : length_t;
    slot     : slot_t;
    found    : boolean;
    needed   : length_t;
    copy     : chunk_t;
    previous : chunk_t;
    donor    : id_t;
    original : chunk_r;
    head_copy : chunk_r;
    old_head : chunk_t;
begin
  chunks := list_chunks();
  length := list_length();
  new_members := list_members();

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

  switch operation
  case JOIN:
    if found | member_count(new_members) = MAX_MEMBERS | free_total() < RESERVE + 1 then
      -- refresh, cap or reserve: no list change in this model
      finish_record();
    elsif length > 0 & memory[chunks[0]].fill < SLOTS then
      old_head := chunks[0];
      allocate(bank_of(old_head), copy);
      original := memory[old_head];
      original.ids[original.fill] := i;
      original.fill := original.fill + 1;
      stage_write(0, copy, original);
      new_head.nonempty := true;
      new_head.pointer := copy;
      segment.count := 1;
      segment.chunks[0] := old_head;
      new_members[i] := true;
      editor := EDIT_WRITE;
    else
      if length = 0 then
        allocate(fullest_bank(), copy);
      else
        allocate((bank_of(chunks[0]) + BANKS - 1) % BANKS, copy);
      endif;
      undefine original;
      original.fill := 1;
      original.ids[0] := i;
      if length = 0 then
        original.last := true;
      else
        original.last := false;
        original.next := chunks[0];
      endif;
      stage_write(0, copy, original);
      new_head.nonempty := true;
      new_head.pointer := copy;
      segment.count := 0;
      new_members[i] := true;
      editor := EDIT_WRITE;
    endif;

  case PRUNE:
    if found then
      head_copy := memory[chunks[0]];
      needed := position + 1;
      if head_copy.fill = 1 then
        needed := needed - 1;
      endif;
    endif;
    if !found then
      finish_record();
    elsif free_total() < needed then
      error "prune cannot be copied with the reserve";
    else
      old_head := chunks[0];
      if position = 0 then
        if slot < head_copy.fill - 1 then
          head_copy.ids[slot] := head_copy.ids[head_copy.fill - 1];
        endif;
      else
        donor := head_copy.ids[head_copy.fill - 1];
      endif;
      undefine head_copy.ids[head_copy.fill - 1];
      head_copy.fill := head_copy.fill - 1;

      undefine previous;
      for k := MAX_CHUNKS - 1 to 1 by -1 do
        if k <= position then
          original := memory[chunks[k]];
          if k = position then
            original.ids[slot] := donor;
          else
            original.next := previous;
            original.last := false;
          endif;
          allocate(bank_of(chunks[k]), copy);
          stage_write(k, copy, original);
          previous := copy;
        endif;
      end;

      new_head.nonempty := true;
      if head_copy.fill > 0 then
        if position > 0 then
          head_copy.next := previous;
          head_copy.last := false;
        endif;
        allocate(bank_of(old_head), copy);
        stage_write(0, copy, head_copy);
        new_head.pointer := copy;
      elsif position > 0 then
        new_head.pointer := previous;
      elsif !head_copy.last then
        new_head.pointer := head_copy.next;
      else
        new_head.nonempty := false;
      endif;

      segment.count := position + 1;
      for k : 0..MAX_CHUNKS-1 do
        if k <= position then
          segment.chunks[k] := chunks[k];
        endif;
      end;
      new_members[i] := false;
      editor := EDIT_WRITE;
    endif;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "after initialization"
begin
  undefine memory;
  head.nonempty := false;
  undefine head.pointer;
  for c : chunk_t do
    free[c] := true;
    private[c] := false;
  end;
  for x : context_t do
    undefine context[x];
    context[x].state := CONTEXT_IDLE;
  end;
  editor := EDIT_IDLE;
  for k : 0..MAX_CHUNKS-1 do
    undefine writes[k];
    writes[k].valid := false;
  end;
  undefine new_head;
  undefine new_members;
  undefine segment;
  segment.valid := false;
  undefine retire;
  retire.valid := false;
  for i : id_t do
    golden[i] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Requests of a cycle
-- ----------------------------------------------------------------------------
function lane_has_room(room : 0..3; x : context_t) : boolean;
begin
  if x = 0 then
    return room % 2 = 1;
  else
    return room / 2 = 1;
  endif;
end;

function retire_ready() : boolean;
begin
  return retire.valid & forall x : context_t do !retire.wait[x] end;
end;

-- A context whose read data reaches its bank register in this cycle asks
-- for its next chunk in the same cycle, through bank select.
function demand(request : boolean; room : 0..3) : demand_r;
var d : demand_r;
begin
  d.allocating := false;
  undefine d.allocate;
  for x : context_t do
    d.wants[x] := false;
    d.macro[x] := HEAD_MACRO;
    switch context[x].state
    case HEAD_REQUEST:
      d.wants[x] := true;
    case CHUNK_REQUEST:
      if lane_has_room(room, x) then
        d.wants[x] := true;
        d.macro[x] := bank_of(context[x].pointer);
      endif;
    case HEAD_WAIT:
      if context[x].wait = 1 & context[x].head.nonempty & lane_has_room(room, x) then
        d.wants[x] := true;
        d.macro[x] := bank_of(context[x].head.pointer);
      endif;
    case CHUNK_WAIT:
      if context[x].wait = 1 & !context[x].chunk.last & lane_has_room(room, x) then
        d.wants[x] := true;
        d.macro[x] := bank_of(context[x].chunk.next);
      endif;
    case CONTEXT_IDLE:
      if request & !d.allocating then
        d.allocating := true;
        d.allocate := x;
        d.wants[x] := true;
      endif;
    endswitch;
  end;

  d.edit := false;
  d.edit_macro := HEAD_MACRO;
  undefine d.edit_kind;
  if editor = EDIT_WRITE then
    for k : 0..MAX_CHUNKS-1 do
      if !d.edit & writes[k].valid then
        d.edit := true;
        d.edit_kind := COPY_WRITE;
        d.edit_macro := bank_of(writes[k].pointer);
      endif;
    end;
  elsif editor = EDIT_SWAP & (!retire.valid | segment.count = 0) then
    d.edit := true;
    d.edit_kind := HEAD_SWAP;
  elsif retire_ready() then
    d.edit := true;
    d.edit_kind := FREE_WRITE;
    d.edit_macro := bank_of(retire.chunks[retire.count - 1]);
  endif;
  return d;
end;

-- Winner of macro m. With two contexts and one editor request a cycle,
-- these two choices give every work-conserving outcome.
function winner_of(d : demand_r; m : macro_t; editor_first : boolean;
                   first : context_t) : winner_t;
var second : context_t;
begin
  second := CONTEXTS - 1 - first;
  if editor_first & d.edit & d.edit_macro = m then
    return CONTEXTS;
  elsif d.wants[first] & d.macro[first] = m then
    return first;
  elsif d.wants[second] & d.macro[second] = m then
    return second;
  elsif d.edit & d.edit_macro = m then
    return CONTEXTS;
  else
    return first;
  endif;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
-- Inputs of a cycle: a walk request, the room in each lane, arbiter order
ruleset request : boolean;
        room    : 0..3;
        editor_first : boolean;
        first   : context_t do
  rule "clock"
    true
  ==>
  var d         : demand_r;
      winner    : array [macro_t] of winner_t;
      finishing : array [context_t] of boolean;
      c         : chunk_t;
      k         : 0..MAX_CHUNKS;
  begin
    d := demand(request, room);
    for m : macro_t do
      winner[m] := winner_of(d, m, editor_first, first);
    end;

    -- bank registers: data of reads granted two cycles ago
    for x : context_t do
      finishing[x] := false;
      if context[x].state = HEAD_WAIT | context[x].state = CHUNK_WAIT then
        context[x].wait := context[x].wait - 1;
      endif;

      if context[x].state = HEAD_WAIT & context[x].wait = 0 then
        context[x].on_group := true;
        if context[x].head.nonempty then
          context[x].state := CHUNK_REQUEST;
          context[x].pointer := context[x].head.pointer;
        else
          assert member_count(context[x].remaining) = 0 "empty head for a non-empty version";
          finishing[x] := true;
        endif;
        undefine context[x].head;
        undefine context[x].wait;

      elsif context[x].state = CHUNK_WAIT & context[x].wait = 0 then
        assert context[x].chunk.fill > 0 "empty chunk in a list";
        for s : slot_t do
          if s < context[x].chunk.fill then
            assert context[x].remaining[context[x].chunk.ids[s]] "walk returned an ID of another version";
            context[x].remaining[context[x].chunk.ids[s]] := false;
          endif;
        end;
        if context[x].chunk.last then
          assert member_count(context[x].remaining) = 0 "walk missed an ID of its version";
          finishing[x] := true;
        else
          context[x].state := CHUNK_REQUEST;
          context[x].pointer := context[x].chunk.next;
        endif;
        undefine context[x].chunk;
        undefine context[x].wait;
      endif;
    end;

    -- new request takes the first idle context and asks for the head at once
    if d.allocating then
      context[d.allocate].state := HEAD_REQUEST;
      context[d.allocate].on_group := !BROKEN_SNAPSHOT;
    endif;

    -- walk reads, data captured at the macro edge of this cycle
    for x : context_t do
      if d.wants[x] & winner[d.macro[x]] = x then
        if d.macro[x] = HEAD_MACRO then
          assert context[x].state = HEAD_REQUEST "head grant in wrong state";
          context[x].state := HEAD_WAIT;
          context[x].head := head;
          context[x].remaining := list_members();
          for k : chunk_t do
            context[x].stale[k] := false;
          end;
        else
          assert context[x].state = CHUNK_REQUEST "chunk grant in wrong state";
          c := context[x].pointer;
          assert !free[c] & !private[c] "read of a free or unlinked chunk";
          assert !context[x].stale[c] "read of a chunk freed during the walk";
          context[x].state := CHUNK_WAIT;
          context[x].chunk := memory[c];
          undefine context[x].pointer;
        endif;
        context[x].wait := READ_LATENCY;
      endif;
    end;

    -- editor access
    if d.edit & winner[d.edit_macro] = CONTEXTS then
      switch d.edit_kind
      case COPY_WRITE:
        k := 0;
        while !writes[k].valid do
          k := k + 1;
        end;
        memory[writes[k].pointer] := writes[k].chunk;
        undefine writes[k];
        writes[k].valid := false;
        if forall j : 0..MAX_CHUNKS-1 do !writes[j].valid end then
          editor := EDIT_SWAP;
        endif;

      case HEAD_SWAP:
        -- head swap and snapshot in one cycle
        head := new_head;
        if !head.nonempty then
          undefine head.pointer;
        endif;
        golden := new_members;
        for j : chunk_t do
          private[j] := false;
        end;
        if segment.count > 0 then
          retire := segment;
          retire.valid := true;
          for x : context_t do
            retire.wait[x] := context[x].state != CONTEXT_IDLE
                              & context[x].on_group & !finishing[x];
          end;
        endif;
        finish_record();

      case FREE_WRITE:
        -- free-list link write of one retired chunk
        c := retire.chunks[retire.count - 1];
        undefine memory[c];
        free[c] := true;
        for x : context_t do
          if context[x].state != CONTEXT_IDLE & context[x].state != HEAD_REQUEST then
            context[x].stale[c] := true;
          endif;
        end;
        undefine retire.chunks[retire.count - 1];
        retire.count := retire.count - 1;
        if retire.count = 0 then
          undefine retire;
          retire.valid := false;
        endif;
      endswitch;
    endif;

    -- ctx_done clears the context and its bit in the retire entry
    for x : context_t do
      if finishing[x] then
        if retire.valid then
          retire.wait[x] := false;
        endif;
        undefine context[x];
        context[x].state := CONTEXT_IDLE;
      endif;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Record intake
-- ----------------------------------------------------------------------------
-- Taken between two cycles, one record at a time
ruleset operation : operation_t; id : id_t do
  rule "editor takes record"
    editor = EDIT_IDLE
  ==>
  begin
    plan_record(operation, id);
    if editor = EDIT_WRITE & forall k : 0..MAX_CHUNKS-1 do !writes[k].valid end then
      editor := EDIT_SWAP;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------
function chunk_uses(c : chunk_t) : 0..CHUNKS;
var n      : 0..CHUNKS;
    chunks : chunk_list_t;
begin
  n := 0;
  if free[c] then
    n := n + 1;
  endif;
  if private[c] then
    n := n + 1;
  endif;
  chunks := list_chunks();
  for k : 0..MAX_CHUNKS-1 do
    if k < list_length() then
      if chunks[k] = c then
        n := n + 1;
      endif;
    endif;
  end;
  if retire.valid then
    for k : 0..MAX_CHUNKS-1 do
      if k < retire.count then
        if retire.chunks[k] = c then
          n := n + 1;
        endif;
      endif;
    end;
  endif;
  return n;
end;

invariant "chunk ownership"
  forall c : chunk_t do
    chunk_uses(c) = 1
  end;

function golden_ok() : boolean;
var members : id_set_t;
begin
  members := list_members();
  return members = golden;
end;

invariant "list matches golden model"
  golden_ok();

liveness "all work drains"
  editor = EDIT_IDLE & !retire.valid
  & forall x : context_t do context[x].state = CONTEXT_IDLE end;
