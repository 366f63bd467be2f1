-- DCOH pipeline model: snoops and request lookups from S1 to F4, cycle by cycle

const
  -- seeded fault, 0 for the real design (see the Makefile)
  FAULT : 0;

  LINES : 2;
  ENTRIES : 2;
  WAYS : 2;
  SNOOP_QUEUE : 2;
  BLOCKED_SLOTS : 1;
  ANSWER_SLOTS : 1;
  RSP_LINES : 1;
  -- victim buffer of the final revision; with two ways there are no set conflicts
  VICTIM_ENTRIES : 1;
  -- VICTIM_CTRL[0] (0 or 1); with 0 every set conflict takes the base path
  VICTIM_ENABLE : 1;
  -- rule 11's answer count, and the hold of a lookup behind an unanswered
  -- forward (0 or 1)
  ANSWER_ORDER : 0;

  -- entry lifetime design (0 or 1): EVICT slots, write-back slots, early
  -- credits and requests that wait in R1 and the request queue
  LIFETIME : 0;
  EVICT_SLOTS : 1;
  WB_SLOTS : 1;
  EARLY_CREDITS : 1;
  REQUEST_QUEUE : 0;
  REQUEST_BUDGET : 3;
  SNOOP_BUDGET : 3;

type
  Line : 0..LINES-1;
  Entry : 0..ENTRIES-1;
  Way : 0..WAYS-1;
  Victim : 0..VICTIM_ENTRIES-1;
  EvictSlot : 0..EVICT_SLOTS-1;
  WbSlot : 0..WB_SLOTS-1;
  -- a first lookup in allocation order: an entry, or ENTRIES plus an EVICT slot
  LookupIndex : 0..ENTRIES+EVICT_SLOTS-1;

  Copy : enum { COPY_I, COPY_S, COPY_E };
  SnoopKind : enum { SNOOP_INV, SNOOP_DATA };
  RequestKind : enum { REQ_RD_SHARED, REQ_RD_OWN, REQ_UPGRADE, REQ_EVICT };

  -- one bank, one set: both lines meet in every filter access
  FilterState : enum { F_INVALID, F_SHARED, F_EXCL, F_PEND, F_EVICT };
  FilterWay : record
    state : FilterState;
    line : Line;
    owner : Entry;
  end;
  Word : array [Way] of FilterWay;

  Snoop : record
    kind : SnoopKind;
    line : Line;
  end;

  OpKind : enum { OP_SNOOP, OP_BLOCKED, OP_LOOKUP, OP_INSTALL, OP_CLAIM };
  Op : record
    kind : OpKind;
    line : Line;
    snoop : SnoopKind;
    replay : boolean;
    entry : Entry;
    slot : boolean;
    holds : boolean;
    held : Entry;
    victim_hit : boolean;
    victim : Victim;
    victim_dropped : boolean;
    evict_slot : boolean;
    wb_match : boolean;
    forward_match : boolean;
    word : Word;
  end;
  Stage : record
    valid : boolean;
    op : Op;
  end;

  -- A forward waits at the L2 and an answer in snoop control or link
  -- egress; either may be held for a victim (rule 15). Joined answers stand
  -- ahead of held ones, in the order they joined (rule 11). An older answer
  -- was made before a lookup of its line went on, a met one answers a snoop
  -- that met a victim, and a seen one has been seen resolved once (fault 38).
  Forward : record
    line : Line;
    waits : boolean;
    victim : Victim;
    older : boolean;
  end;
  Answer : record
    line : Line;
    with_line : boolean;
    waits : boolean;
    victim : Victim;
    older : boolean;
    met : boolean;
    seen : boolean;
  end;

  Phase : enum { P_FREE, P_WAIT, P_WAIT_VICTIM, P_LOOKUP, P_LOOKING, P_READY, P_SENT, P_ANSWERED,
                 P_FILLED, P_INSTALLING, P_REPLAY,
                 P_EVICTING, P_EVICT_WB, P_CLAIM, P_CLAIMING, P_CLAIM_REPLAY };
  TrackerEntry : record
    phase : Phase;
    kind : RequestKind;
    line : Line;
    wait_for : Entry;
    looked_upgrade : boolean;
    held : boolean;
    ahead : 0..SNOOP_QUEUE+4;
    older_snoop : boolean;
    request : RequestKind;
    grant : Copy;
    installed : boolean;
    victim_line : Line;
    wait_victim : Victim;
    owes_ack : boolean;
    again : boolean;
    early : boolean;
    wb_slot : WbSlot;
    answers_ahead : 0..ANSWER_SLOTS;
    blocked_count : 0..BLOCKED_SLOTS;
    blocked : array [0..BLOCKED_SLOTS-1] of Snoop;
  end;

  VictimState : enum { V_FREE, V_BINV, V_BINV_SENT, V_WB, V_WB_SENT };
  VictimEntry : record
    state : VictimState;
    line : Line;
  end;

  State : record
    -- L2 and host
    l2_copy : array [Line] of Copy;
    l2_pending : array [Line] of boolean;
    l2_credits : 0..ENTRIES;
    request_budget : 0..REQUEST_BUDGET;
    host_snoop : array [Line] of boolean;
    snoop_budget : 0..SNOOP_BUDGET;

    -- snoop queue before S1, R1, the stages and the write-back register
    queue_count : 0..SNOOP_QUEUE;
    queue : array [0..SNOOP_QUEUE-1] of Snoop;
    r1_valid : boolean;
    r1_line : Line;
    r1_kind : RequestKind;
    s1 : Stage;
    f2 : Stage;
    f3 : Stage;
    f4 : Stage;
    wb_valid : boolean;
    wb_word : Word;
    snoop_class_last : boolean;

    -- tables
    filter : Word;
    tracker : array [Entry] of TrackerEntry;

    -- reservations of rule 4
    blocked_used : 0..BLOCKED_SLOTS;
    answer_used : 0..ANSWER_SLOTS;
    lines_used : 0..RSP_LINES;

    -- forwarded snoops at the L2, answers in snoop control and link
    -- egress, and whether the L2 answered a forward in the last cycle
    forward_count : 0..RSP_LINES;
    forward : array [0..RSP_LINES-1] of Forward;
    answer_count : 0..ANSWER_SLOTS;
    answer : array [0..ANSWER_SLOTS-1] of Answer;
    since_answer : 0..1;

    -- victim buffer, and a victim written late (seeded fault 31)
    victim : array [Victim] of VictimEntry;
    late_valid : boolean;
    late_line : Line;
    late_age : 0..1;

    -- seeded fault 33: a free seen only as a strobe, against matches made before it
    freed : array [Victim] of boolean;
    freed_line : array [Victim] of Line;

    -- entry lifetime tables: R0 and the request queue ahead of R1, the
    -- stamp that R1 took when it loaded (seeded fault 55), EVICT slots,
    -- first lookups in allocation order, write-back slots, early credits,
    -- and the cycles since a write-back slot last freed
    r0_valid : boolean;
    r0_line : Line;
    r0_kind : RequestKind;
    request_count : 0..REQUEST_QUEUE;
    request_line : array [0..REQUEST_QUEUE] of Line;
    request_kind : array [0..REQUEST_QUEUE] of RequestKind;
    r1_ahead : 0..SNOOP_QUEUE+4;
    evict_valid : array [EvictSlot] of boolean;
    evict_line : array [EvictSlot] of Line;
    first_count : 0..ENTRIES+EVICT_SLOTS;
    first : array [0..ENTRIES+EVICT_SLOTS-1] of LookupIndex;
    wb_slot_used : array [WbSlot] of boolean;
    wb_slot_line : array [WbSlot] of Line;
    wb_slot_hold : array [WbSlot] of boolean;
    early_count : 0..ENTRIES;
    since_free : 0..2;
  end;

var
  st : State;

-- helpers

function live(s : State; e : Entry) : boolean;
begin
  return s.tracker[e].phase != P_FREE;
end;

function sent(s : State; e : Entry) : boolean;
begin
  switch s.tracker[e].phase
  case P_SENT, P_ANSWERED, P_FILLED, P_INSTALLING, P_REPLAY:
    return true;
  else
    return false;
  end;
end;

function new_snoop(g : Stage) : boolean;
begin
  return g.valid & (g.op.kind = OP_SNOOP | g.op.kind = OP_BLOCKED) & !g.op.replay;
end;

-- new snoops ahead of a request allocated now, for the arrival stamp
function snoops_in_flight(s : State) : 0..SNOOP_QUEUE+4;
var n : 0..SNOOP_QUEUE+4;
begin
  n := s.queue_count;
  if new_snoop(s.s1) then n := n + 1; end;
  if new_snoop(s.f2) then n := n + 1; end;
  if new_snoop(s.f3) then n := n + 1; end;
  if new_snoop(s.f4) then n := n + 1; end;
  return n;
end;

function older_snoop_to(s : State; x : Line) : boolean;
begin
  if exists i : 0..SNOOP_QUEUE-1 do i < s.queue_count & s.queue[i].line = x end then
    return true;
  end;
  return (new_snoop(s.s1) & s.s1.op.line = x)
       | (s.f2.valid & s.f2.op.kind = OP_SNOOP & !s.f2.op.replay & s.f2.op.line = x)
       | (s.f3.valid & s.f3.op.kind = OP_SNOOP & !s.f3.op.replay & s.f3.op.line = x)
       | (s.f4.valid & s.f4.op.kind = OP_SNOOP & !s.f4.op.replay & s.f4.op.line = x);
end;

-- an answer or forward to the line that was made before a lookup of the line went on
function older_answer_to(s : State; x : Line) : boolean;
begin
  return exists i : 0..ANSWER_SLOTS-1 do i < s.answer_count & s.answer[i].line = x & s.answer[i].older end
       | exists i : 0..RSP_LINES-1 do i < s.forward_count & s.forward[i].line = x & s.forward[i].older end;
end;

function holds_entry(g : Stage; e : Entry) : boolean;
begin
  return g.valid & g.op.kind = OP_SNOOP & g.op.holds & g.op.held = e;
end;

function own_op(g : Stage; e : Entry) : boolean;
begin
  return g.valid & (g.op.replay | g.op.kind = OP_INSTALL | g.op.kind = OP_CLAIM) & g.op.entry = e;
end;

-- victim buffer

function busy(s : State; v : Victim) : boolean;
begin
  return s.victim[v].state != V_FREE;
end;

function resolved(s : State; v : Victim) : boolean;
begin
  return s.victim[v].state = V_FREE | s.victim[v].state = V_WB_SENT;
end;

function is_victim(s : State; x : Line) : boolean;
begin
  return exists v : Victim do busy(s, v) & s.victim[v].line = x end;
end;

-- R1's match against the victims as the design first stood, kept for seeded
-- fault 57
procedure wait_at_r1(s : State; var t : TrackerEntry);
begin
  for v : Victim do
    if busy(s, v) & s.victim[v].line = t.line then
      t.phase := P_WAIT_VICTIM;
      t.wait_victim := v;
    end;
  end;
end;

-- the BINV of a line is not yet answered by the L2
function binv_outstanding(s : State; x : Line) : boolean;
begin
  return exists v : Victim do
           (s.victim[v].state = V_BINV | s.victim[v].state = V_BINV_SENT) & s.victim[v].line = x end
       | exists e : Entry do s.tracker[e].phase = P_EVICTING & s.tracker[e].victim_line = x end;
end;

procedure match_victim(s : State; var op : Op);
begin
  op.victim_hit := false;
  undefine op.victim;
  for v : Victim do
    if busy(s, v) then
      if s.victim[v].line = op.line then
        op.victim_hit := true;
        op.victim := v;
      end;
    end;
  end;
end;

-- A snoop's match drops in a cycle in which its victim entry is FREE, and
-- so does a lookup's until it leaves F3.
procedure drop_hit(var g : Stage; v : Victim; lookups : boolean);
begin
  if g.valid then
    if (g.op.kind = OP_SNOOP | (lookups & g.op.kind = OP_LOOKUP)) & !isundefined(g.op.victim_hit) then
      if !g.op.victim_hit then return; end;
      if g.op.victim = v then
        g.op.victim_hit := false;
        undefine g.op.victim;
        if g.op.kind = OP_LOOKUP then
          g.op.victim_dropped := true;
        end;
      end;
    end;
  end;
end;

procedure free_victim(var s : State; v : Victim);
var old_line : Line;
begin
  old_line := s.victim[v].line;
  undefine s.victim[v];
  s.victim[v].state := V_FREE;
  drop_hit(s.s1, v, false);
  drop_hit(s.f2, v, false);
  drop_hit(s.f3, v, true);
  drop_hit(s.f4, v, false);
  if FAULT = 33 then
    s.freed[v] := true;
    s.freed_line[v] := old_line;
  end;
end;

-- answer queue

function joined_count(s : State) : 0..ANSWER_SLOTS;
var n : 0..ANSWER_SLOTS;
begin
  n := 0;
  for i : 0..ANSWER_SLOTS-1 do
    if i < s.answer_count then
      if !s.answer[i].waits then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Answer i joins the answer order behind every answer that joined before it.
procedure join_answer(var s : State; i : 0..ANSWER_SLOTS-1);
var a : Answer;
    place : 0..ANSWER_SLOTS;
begin
  place := joined_count(s);
  a := s.answer[i];
  a.waits := false;
  undefine a.victim;
  undefine a.seen;
  for j : 0..ANSWER_SLOTS-1 do
    if ANSWER_SLOTS-1-j > place & ANSWER_SLOTS-1-j <= i then
      s.answer[ANSWER_SLOTS-1-j] := s.answer[ANSWER_SLOTS-2-j];
    end;
  end;
  s.answer[place] := a;
end;

-- A held answer joins in the first cycle in which its victim is seen
-- resolved (rule 15), and a forward still at the L2 latches the resolution.
procedure release_waits(var s : State; old : State);
var again : boolean;
begin
  for i : 0..RSP_LINES-1 do
    if i < s.forward_count then
      if s.forward[i].waits then
        if resolved(old, s.forward[i].victim) then
          s.forward[i].waits := false;
          undefine s.forward[i].victim;
        end;
      end;
    end;
  end;
  again := true;
  while again do
    again := false;
    for i : 0..ANSWER_SLOTS-1 do
      if !again & i < s.answer_count then
        if s.answer[i].waits then
          if resolved(old, s.answer[i].victim) then
            if FAULT = 38 & !s.answer[i].seen then
              s.answer[i].seen := true;
            else
              join_answer(s, i);
              again := true;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- An entry that waited looks up again. With the entry lifetime tables its
-- lookup then goes ahead of the first lookups.
procedure look_again(var t : TrackerEntry);
begin
  t.phase := P_LOOKUP;
  if LIFETIME = 1 then
    t.again := true;
  end;
end;

-- A write-back slot frees: entries waiting for any retire or free look up again.
procedure free_wb_slot(var s : State; w : WbSlot);
begin
  s.wb_slot_used[w] := false;
  undefine s.wb_slot_line[w];
  undefine s.wb_slot_hold[w];
  s.since_free := 0;
  for f : Entry do
    if s.tracker[f].phase = P_WAIT then
      if isundefined(s.tracker[f].wait_for) then
        look_again(s.tracker[f]);
      end;
    end;
  end;
end;

-- A clean EVICT's lookup from its slot writes its line's way invalid. The
-- tracker ignores the result.
procedure decide_evict_slot(var s : State; op : Op);
var word : Word;
begin
  word := op.word;
  for v : Way do
    if word[v].state != F_INVALID then
      if word[v].line = op.line then
        switch word[v].state
        case F_SHARED, F_EXCL:
          word[v].state := F_INVALID;
          undefine word[v].line;
          undefine word[v].owner;
        case F_PEND:
          error "an EVICT slot's lookup found its line pending";
        else
          -- a victim way: its entry's claim removes the line
        end;
      end;
    end;
  end;
  if word != op.word then
    s.wb_valid := true;
    s.wb_word := word;
  end;
end;

-- whether an op writes the set, from its decision
function will_write(s : State; g : Stage) : boolean;
var hit : boolean;
    w : Way;
begin
  if !g.valid then return false; end;
  switch g.op.kind
  case OP_BLOCKED:
    return false;
  case OP_LOOKUP, OP_INSTALL, OP_CLAIM:
    return true;
  else
    if g.op.victim_hit then return false; end;
    hit := false;
    for v : Way do
      if !hit & g.op.word[v].state != F_INVALID then
        if g.op.word[v].line = g.op.line then
          hit := true;
          w := v;
        end;
      end;
    end;
    if !hit then return false; end;
    switch g.op.word[w].state
    case F_SHARED:
      return g.op.snoop = SNOOP_INV;
    case F_EXCL:
      return true;
    else
      return false;
    end;
  end;
end;

-- request lookups, installs and claims hold their set from F2 to F4
function holds_set(g : Stage) : boolean;
begin
  if !g.valid then return false; end;
  return g.op.kind = OP_LOOKUP | g.op.kind = OP_INSTALL | g.op.kind = OP_CLAIM;
end;

function set_busy(s : State) : boolean;
begin
  if FAULT = 17 then return false; end;
  return holds_set(s.f2) | holds_set(s.f3) | holds_set(s.f4) | will_write(s, s.f4);
end;

-- The ops in F2 and F3 read the word before a snoop's write lands, and F3
-- takes the ways that it changes through the bypass.
procedure bypass_write(var s : State; old_word : Word; new_word : Word);
begin
  for v : Way do
    if new_word[v] != old_word[v] then
      if s.f3.valid & s.f3.op.kind != OP_BLOCKED then
        s.f3.op.word[v] := new_word[v];
      end;
      if s.f2.valid & s.f2.op.kind != OP_BLOCKED then
        s.f2.op.word[v] := new_word[v];
      end;
    end;
  end;
end;

-- A joined answer goes in behind the joined ones and a held answer at the end.
procedure insert_answer(var s : State; a : Answer);
var place : 0..ANSWER_SLOTS;
begin
  if s.answer_count >= ANSWER_SLOTS then
    error "F4 has no answer slot for a snoop answer";
  end;
  place := a.waits ? s.answer_count : joined_count(s);
  for j : 0..ANSWER_SLOTS-1 do
    if ANSWER_SLOTS-1-j > place & ANSWER_SLOTS-1-j <= s.answer_count then
      s.answer[ANSWER_SLOTS-1-j] := s.answer[ANSWER_SLOTS-2-j];
    end;
  end;
  s.answer[place] := a;
  s.answer_count := s.answer_count + 1;
end;

-- an answer held until victim v has resolved (rule 15)
procedure push_answer_after(var s : State; x : Line; with_line : boolean; v : Victim; older : boolean);
var a : Answer;
begin
  undefine a;
  a.line := x;
  a.with_line := with_line;
  a.waits := true;
  a.victim := v;
  a.seen := false;
  if ANSWER_ORDER = 1 then
    a.older := older;
    a.met := true;
  end;
  insert_answer(s, a);
end;

procedure push_answer(var s : State; x : Line; with_line : boolean; older : boolean);
var a : Answer;
begin
  undefine a;
  a.line := x;
  a.with_line := with_line;
  a.waits := false;
  if ANSWER_ORDER = 1 then
    a.older := older;
    a.met := false;
  end;
  insert_answer(s, a);
end;

procedure append_blocked(var s : State; e : Entry; n : Snoop);
begin
  assert s.tracker[e].blocked_count < BLOCKED_SLOTS "blocked list overflow";
  s.tracker[e].blocked[s.tracker[e].blocked_count] := n;
  s.tracker[e].blocked_count := s.tracker[e].blocked_count + 1;
end;

-- F4

procedure decide_snoop(var s : State; op : Op; var joined : boolean);
var hit : boolean;
    w : Way;
    o : Entry;
    word : Word;
    forward : boolean;
    n : Snoop;
begin
  joined := false;

  -- rule 14: the victim entry's state in F4 decides
  if op.victim_hit then
    switch s.victim[op.victim].state
    case V_BINV, V_BINV_SENT:
      if s.forward_count >= RSP_LINES then
        error "F4 has no snoop-response line for a forwarded snoop";
      end;
      undefine s.forward[s.forward_count];
      s.forward[s.forward_count].line := op.line;
      s.forward[s.forward_count].waits := true;
      s.forward[s.forward_count].victim := op.victim;
      if ANSWER_ORDER = 1 then
        s.forward[s.forward_count].older := false;
      end;
      s.forward_count := s.forward_count + 1;
      if op.snoop = SNOOP_INV then
        s.l2_copy[op.line] := COPY_I;
      elsif s.l2_copy[op.line] = COPY_E then
        s.l2_copy[op.line] := COPY_S;
      end;
    case V_WB:
      if s.l2_copy[op.line] != COPY_I then
        error "RSP_I while the L2 holds the line";
      end;
      push_answer_after(s, op.line, true, op.victim, false);
    else
      if s.l2_copy[op.line] != COPY_I then
        error "RSP_I while the L2 holds the line";
      end;
      push_answer(s, op.line, false, false);
      s.lines_used := s.lines_used - 1;
    end;
    return;
  end;

  word := op.word;
  hit := false;
  for v : Way do
    if !hit & word[v].state != F_INVALID then
      if word[v].line = op.line then
        hit := true;
        w := v;
      end;
    end;
  end;

  forward := false;
  if hit & word[w].state = F_EVICT then
    -- a victim of the base path: join the entry that evicts it
    n.kind := op.snoop;
    n.line := op.line;
    append_blocked(s, word[w].owner, n);
    s.answer_used := s.answer_used - 1;
    s.lines_used := s.lines_used - 1;
    joined := true;
    return;
  end;
  if !hit then
    if s.l2_copy[op.line] != COPY_I then
      error "RSP_I while the L2 holds the line";
    end;
    push_answer(s, op.line, false, false);
  else
    switch word[w].state
    case F_PEND:
      o := word[w].owner;
      if s.tracker[o].phase != P_FREE & s.tracker[o].kind = REQ_UPGRADE & s.tracker[o].held then
        if op.snoop = SNOOP_DATA then
          push_answer(s, op.line, false, false);
        else
          s.tracker[o].held := false;
          forward := true;
        end;
      else
        if s.l2_copy[op.line] != COPY_I then
          error "RSP_I while the L2 holds the line";
        end;
        push_answer(s, op.line, false, false);
      end;
    case F_SHARED:
      if op.snoop = SNOOP_DATA then
        if s.l2_copy[op.line] = COPY_E then
          error "RSP_S while the L2 owns the line";
        end;
        push_answer(s, op.line, false, false);
      else
        word[w].state := F_INVALID;
        undefine word[w].line;
        forward := true;
      end;
    case F_EXCL:
      if op.snoop = SNOOP_DATA then
        word[w].state := F_SHARED;
      else
        word[w].state := F_INVALID;
        undefine word[w].line;
      end;
      forward := true;
    end;
  end;

  if forward then
    if s.forward_count >= RSP_LINES then
      error "F4 has no snoop-response line for a forwarded snoop";
    end;
    undefine s.forward[s.forward_count];
    s.forward[s.forward_count].line := op.line;
    s.forward[s.forward_count].waits := false;
    if ANSWER_ORDER = 1 then
      s.forward[s.forward_count].older := false;
    end;
    s.forward_count := s.forward_count + 1;
    -- the L2 takes the forwarded snoop after any fill already taken
    if op.snoop = SNOOP_INV then
      s.l2_copy[op.line] := COPY_I;
    elsif s.l2_copy[op.line] = COPY_E then
      s.l2_copy[op.line] := COPY_S;
    end;
  else
    if FAULT != 12 then
      s.lines_used := s.lines_used - 1;
    end;
  end;

  if word != op.word then
    s.wb_valid := true;
    s.wb_word := word;
    bypass_write(s, op.word, word);
  end;
end;

-- The lookup that lets an entry go on takes the answer stamp of rule 11
-- from the count at the start of its F4 cycle. The answers and forwards to
-- its line that exist now are older than its request.
procedure lookup_goes_on(var s : State; e : Entry);
begin
  if ANSWER_ORDER = 1 then
    s.tracker[e].answers_ahead := joined_count(s);
    for i : 0..ANSWER_SLOTS-1 do
      if i < s.answer_count then
        if s.answer[i].line = s.tracker[e].line then
          s.answer[i].older := true;
        end;
      end;
    end;
    for i : 0..RSP_LINES-1 do
      if i < s.forward_count then
        if s.forward[i].line = s.tracker[e].line then
          s.forward[i].older := true;
        end;
      end;
    end;
  end;
end;

procedure decide_lookup(var s : State; op : Op);
var hit : boolean;
    w : Way;
    free : boolean;
    candidate : boolean;
    taken : boolean;
    word : Word;
begin
  word := op.word;
  alias t : s.tracker[op.entry] do
    -- rules 8 and 11: the F3 compare against the live write-back slots and
    -- the unanswered forwards drops the lookup, and a slot that freed or an
    -- answer taken since then sends it round at once
    if (LIFETIME = 1 & op.wb_match) | (ANSWER_ORDER = 1 & op.forward_match) then
      if (LIFETIME = 1 & s.since_free = 0 & FAULT != 51) | (ANSWER_ORDER = 1 & s.since_answer = 0) then
        look_again(t);
      else
        t.phase := P_WAIT;
        undefine t.wait_for;
      end;
      return;
    end;

    -- rule 16: a lookup that met a busy victim in F3 is dropped here, and
    -- waits unless that entry has freed since
    if op.victim_hit & FAULT != 37 then
      if busy(s, op.victim) | FAULT = 33 then
        t.phase := P_WAIT_VICTIM;
        t.wait_victim := op.victim;
        return;
      elsif FAULT != 39 then
        look_again(t);
        return;
      end;
    end;

    -- rule 8: the set of an entry still owed its WB_ACK
    for f : Entry do
      if f != op.entry & s.tracker[f].phase != P_FREE & s.tracker[f].owes_ack then
        t.phase := P_WAIT;
        t.wait_for := f;
      end;
    end;
    if t.phase = P_WAIT then return; end;

    hit := false;
    for v : Way do
      if !hit & word[v].state != F_INVALID then
        if word[v].line = t.line then
          hit := true;
          w := v;
        end;
      end;
    end;
    if hit then
      if word[w].state = F_PEND then
        error "two entries reserved one line";
      end;
      if word[w].state = F_EVICT then
        -- another entry's victim of the base path
        t.phase := P_WAIT;
        t.wait_for := word[w].owner;
        return;
      end;
      if t.kind = REQ_EVICT then
        word[w].state := F_INVALID;
        undefine word[w].line;
        undefine word[w].owner;
        t.phase := P_REPLAY;
        s.wb_valid := true;
        s.wb_word := word;
        return;
      end;
      t.looked_upgrade := t.kind = REQ_UPGRADE & word[w].state = F_SHARED;
      t.held := t.looked_upgrade;
    else
      if t.kind = REQ_EVICT then
        -- the line is gone already
        t.phase := P_REPLAY;
        return;
      end;
      t.looked_upgrade := false;
      t.held := false;
      free := false;
      for v : Way do
        if !free & word[v].state = F_INVALID then
          free := true;
          w := v;
        end;
      end;
      if !free then
        candidate := false;
        for v : Way do
          -- seeded fault 34 may also pick a way reserved for another entry's read
          if !candidate & (word[v].state = F_SHARED | word[v].state = F_EXCL
                           | (FAULT = 34 & word[v].state = F_PEND)) then
            candidate := true;
            w := v;
          end;
        end;
        if !candidate then
          -- every way reserved: wait for any entry to retire
          t.phase := P_WAIT;
          undefine t.wait_for;
          return;
        end;

        -- set conflict: a victim entry if one is free, else the base path
        taken := false;
        for v : Victim do
          if !taken & VICTIM_ENABLE = 1 & (!busy(s, v) | FAULT = 36) then
            taken := true;
            if FAULT = 31 then
              s.late_valid := true;
              s.late_line := word[w].line;
              s.late_age := 0;
            else
              undefine s.victim[v];
              s.victim[v].state := V_BINV;
              s.victim[v].line := word[w].line;
            end;
          end;
        end;
        if !taken & LIFETIME = 1 then
          -- the BINV takes a write-back slot, which its WB keeps until WB_ACK
          if !exists u : WbSlot do !s.wb_slot_used[u] end then
            t.phase := P_WAIT;
            undefine t.wait_for;
            return;
          end;
          taken := false;
          for u : WbSlot do
            if !taken & !s.wb_slot_used[u] then
              taken := true;
              s.wb_slot_used[u] := true;
              s.wb_slot_line[u] := word[w].line;
              t.wb_slot := u;
            end;
          end;
          taken := false;
        end;
        if !taken then
          t.victim_line := word[w].line;
          word[w].state := F_EVICT;
          word[w].owner := op.entry;
          t.phase := P_EVICTING;
          lookup_goes_on(s, op.entry);
          s.wb_valid := true;
          s.wb_word := word;
          return;
        end;
      end;
      word[w].line := t.line;
    end;
    word[w].state := F_PEND;
    word[w].owner := op.entry;
    t.phase := P_READY;
    lookup_goes_on(s, op.entry);
  end;
  s.wb_valid := true;
  s.wb_word := word;
end;

-- The base path's victim has left: its way becomes the entry's own.
procedure decide_claim(var s : State; op : Op);
var found : boolean;
    word : Word;
begin
  word := op.word;
  found := false;
  for v : Way do
    if word[v].state = F_EVICT then
      if word[v].owner = op.entry then
        found := true;
        word[v].state := F_PEND;
        word[v].line := s.tracker[op.entry].line;
      end;
    end;
  end;
  if !found then
    error "claim found no evicting way";
  end;
  -- the snoops that joined through the victim way replay first
  s.tracker[op.entry].phase := P_CLAIM_REPLAY;
  s.wb_valid := true;
  s.wb_word := word;
end;

procedure decide_install(var s : State; op : Op);
var found : boolean;
    word : Word;
begin
  word := op.word;
  found := false;
  for v : Way do
    if word[v].state = F_PEND then
      if word[v].owner = op.entry then
        found := true;
        word[v].state := (s.tracker[op.entry].grant = COPY_S | FAULT = 20) ? F_SHARED : F_EXCL;
        undefine word[v].owner;
      end;
    end;
  end;
  if !found then
    error "install found no pending way";
  end;
  s.tracker[op.entry].installed := true;
  s.tracker[op.entry].phase := P_REPLAY;
  s.wb_valid := true;
  s.wb_word := word;
end;

procedure push_first(var s : State; i : LookupIndex);
begin
  assert s.first_count < ENTRIES + EVICT_SLOTS "first lookup queue overflow";
  s.first[s.first_count] := i;
  s.first_count := s.first_count + 1;
end;

procedure pop_first(var s : State);
begin
  for i : 0..ENTRIES+EVICT_SLOTS-2 do
    if i + 1 < s.first_count then
      s.first[i] := s.first[i+1];
    end;
  end;
  s.first_count := s.first_count - 1;
  undefine s.first[s.first_count];
end;

-- seeded fault 52: an entry's first lookup leaves ahead of older ones
procedure remove_first(var s : State; e : Entry);
var found : boolean;
begin
  found := false;
  for i : 0..ENTRIES+EVICT_SLOTS-2 do
    if i < s.first_count then
      if s.first[i] = e then found := true; end;
    end;
    if found & i + 1 < s.first_count then
      s.first[i] := s.first[i+1];
    end;
  end;
  if found | (s.first_count > 0 & s.first[s.first_count-1] = e) then
    s.first_count := s.first_count - 1;
    undefine s.first[s.first_count];
  end;
end;

-- one clock cycle of the gateway
procedure clock(var s : State);
var old : State;
    op : Op;
    target : Entry;
    found : boolean;
    e : Entry;
    s1_moves : boolean;
    s1_wants_port : boolean;
    install_wants : boolean;
    lookup_held : boolean;
    install_entry : Entry;
    lookup_wants : boolean;
    lookup_entry : Entry;
    grant_snoop_class : boolean;
    from_first : boolean;
    slot_lookup : boolean;
    lookup_slot : EvictSlot;
    allocated : boolean;
    moved : boolean;
    appended : array [Entry] of boolean;
    s1_hold : boolean;
    s1_held : Entry;
    slot_ok : boolean;
    s1_blocks : boolean;
    blocked : Snoop;
    joined : boolean;
    claim : boolean;
begin
  old := s;

  -- seeded fault 31: the victim entry is written two cycles after F4
  if s.late_valid then
    if s.late_age = 0 then
      s.late_age := 1;
    else
      undefine s.victim[0];
      s.victim[0].state := V_BINV;
      s.victim[0].line := s.late_line;
      s.late_valid := false;
      undefine s.late_line;
      undefine s.late_age;
    end;
  end;
  s1_blocks := false;
  for f : Entry do appended[f] := false; end;

  -- F1: a pending write-back takes the port first
  if s.wb_valid then
    s.filter := s.wb_word;
    s.wb_valid := false;
    undefine s.wb_word;
  end;

  -- F4
  if s.f4.valid then
    op := s.f4.op;
    switch op.kind
    case OP_SNOOP:
      decide_snoop(s, op, joined);
      if op.slot & !joined then
        s.blocked_used := s.blocked_used - 1;
      end;
    case OP_BLOCKED:
      if FAULT != 12 then
        s.answer_used := s.answer_used - 1;
        s.lines_used := s.lines_used - 1;
      end;
    case OP_LOOKUP:
      if LIFETIME = 1 & op.evict_slot then
        decide_evict_slot(s, op);
      else
        decide_lookup(s, op);
      end;
    case OP_INSTALL:
      decide_install(s, op);
    case OP_CLAIM:
      decide_claim(s, op);
    end;
    if new_snoop(s.f4) then
      for f : Entry do
        if live(s, f) & s.tracker[f].ahead > 0 then
          s.tracker[f].ahead := s.tracker[f].ahead - 1;
        end;
        if live(s, f) & op.kind = OP_SNOOP then
          if s.tracker[f].line = op.line then
            s.tracker[f].older_snoop := false;
          end;
        end;
      end;
    end;
  end;

  -- F3 to F4, F2 to F3. F3 compares an entry's lookup with the write-back
  -- slots and the unanswered forwards, and F2 with the busy victims.
  s.f4 := s.f3;
  if LIFETIME = 1 & s.f4.valid then
    if s.f4.op.kind = OP_LOOKUP & !s.f4.op.evict_slot then
      s.f4.op.wb_match := exists u : WbSlot do old.wb_slot_used[u] end;
    end;
  end;
  if ANSWER_ORDER = 1 & s.f4.valid then
    if s.f4.op.kind = OP_LOOKUP & !(LIFETIME = 1 & s.f4.op.evict_slot) then
      s.f4.op.forward_match := old.forward_count > 0 & FAULT != 58;
    end;
  end;
  s.f3 := s.f2;
  if s.f3.valid then
    if s.f3.op.kind = OP_LOOKUP & !(LIFETIME = 1 & s.f3.op.evict_slot) then
      if FAULT != 32 then
        match_victim(old, s.f3.op);
      else
        s.f3.op.victim_hit := false;
      end;
      if s.f3.op.victim_hit then
        s.f3.op.victim_dropped := false;
      end;
    end;
  end;
  undefine s.f2;
  s.f2.valid := false;

  -- S1: match the registered snoop against the tracker as it was at the clock edge
  s1_moves := false;
  s1_wants_port := false;
  s1_hold := false;
  if old.s1.valid then
    op := old.s1.op;
    found := false;
    for f : Entry do
      if !found & live(old, f) & old.tracker[f].line = op.line & sent(old, f)
         & !(op.replay & op.entry = f) then
        found := true;
        target := f;
      end;
    end;
    if found then
      -- rule 1: join the list of an entry already sent or completing
      slot_ok := op.slot;
      if !slot_ok & s.blocked_used < BLOCKED_SLOTS then
        slot_ok := true;
        s.blocked_used := s.blocked_used + 1;
      end;
      if slot_ok then
        blocked.kind := op.snoop;
        blocked.line := op.line;
        append_blocked(s, target, blocked);
        appended[target] := true;
        if !op.replay then
          for f : Entry do
            if live(s, f) & s.tracker[f].line = op.line then
              s.tracker[f].older_snoop := false;
            end;
          end;
        end;
        op.kind := OP_BLOCKED;
        op.slot := false;
        s.f2.valid := true;
        s.f2.op := op;
        s1_moves := true;
        s1_blocks := true;
      end;
    else
      -- an entry not yet sent keeps its issue until this snoop leaves F4
      for f : Entry do
        if live(old, f) & old.tracker[f].line = op.line & !sent(old, f)
           & !(op.replay & op.entry = f) then
          s1_hold := true;
          s1_held := f;
        end;
      end;
      s1_wants_port := true;
    end;
  end;

  -- F1 arbitration: snoop class (install, then S1) against request lookups
  install_wants := false;
  lookup_wants := false;
  claim := false;
  for f : Entry do
    if (old.tracker[f].phase = P_FILLED | old.tracker[f].phase = P_CLAIM) & !install_wants then
      install_wants := true;
      install_entry := f;
      claim := old.tracker[f].phase = P_CLAIM;
    end;
    if old.tracker[f].phase = P_LOOKUP & !lookup_wants
       & (LIFETIME = 0 | FAULT = 52 | old.tracker[f].again) then
      lookup_wants := true;
      lookup_entry := f;
    end;
  end;

  -- with the entry lifetime tables, lookups again go first, then the first
  -- lookups of entries and EVICT slots in allocation order
  from_first := false;
  slot_lookup := false;
  if LIFETIME = 1 & !lookup_wants & old.first_count > 0 then
    lookup_wants := true;
    from_first := true;
    if old.first[0] < ENTRIES then
      lookup_entry := old.first[0];
    else
      slot_lookup := true;
      lookup_slot := old.first[0] - ENTRIES;
    end;
  end;
  if FAULT = 15 & install_wants then
    -- the install rides as a request lookup
    if !lookup_wants then
      lookup_wants := true;
      lookup_entry := install_entry;
    end;
    install_wants := false;
  end;

  -- a blocked snoop takes the F2 slot as a no-access op
  -- A lookup waits while a snoop that may forward is in F2, and on its turn
  -- the snoop class waits with it (rule 11's compare runs in the lookup's F3).
  lookup_held := lookup_wants & old.f2.valid & old.f2.op.kind = OP_SNOOP;
  if !s1_blocks & !old.wb_valid & !set_busy(old) & (s1_wants_port | install_wants | lookup_wants)
     & !(lookup_held & (!(s1_wants_port | install_wants) | old.snoop_class_last)) then
    if (s1_wants_port | install_wants) & lookup_wants then
      grant_snoop_class := !old.snoop_class_last;
    else
      grant_snoop_class := s1_wants_port | install_wants;
    end;
    s.snoop_class_last := grant_snoop_class;
    undefine op;
    op.word := old.filter;
    if grant_snoop_class & install_wants then
      op.kind := claim ? OP_CLAIM : OP_INSTALL;
      op.entry := install_entry;
      op.line := old.tracker[install_entry].line;
      op.replay := false;
      s.tracker[install_entry].phase := claim ? P_CLAIMING : P_INSTALLING;
      s.f2.valid := true;
      s.f2.op := op;
    elsif grant_snoop_class then
      op := old.s1.op;
      op.word := old.filter;
      -- the victim match is taken in the cycle the snoop leaves S1
      if FAULT != 35 then
        match_victim(old, op);
      end;
      op.holds := s1_hold;
      if s1_hold then op.held := s1_held; else undefine op.held; end;
      s.f2.valid := true;
      s.f2.op := op;
      s1_moves := true;
    elsif slot_lookup then
      -- the slot frees as its lookup is loaded
      op.kind := OP_LOOKUP;
      op.evict_slot := true;
      op.line := old.evict_line[lookup_slot];
      op.replay := false;
      s.evict_valid[lookup_slot] := false;
      undefine s.evict_line[lookup_slot];
      pop_first(s);
      s.f2.valid := true;
      s.f2.op := op;
    else
      op.kind := OP_LOOKUP;
      op.entry := lookup_entry;
      op.line := old.tracker[lookup_entry].line;
      op.replay := false;
      if LIFETIME = 1 then
        op.evict_slot := false;
        s.tracker[lookup_entry].again := false;
        if FAULT = 52 then
          remove_first(s, lookup_entry);
        elsif from_first then
          pop_first(s);
        end;
      end;
      if s.tracker[lookup_entry].phase = P_FILLED then
        s.tracker[lookup_entry].phase := P_INSTALLING;
        op.kind := OP_INSTALL;
      else
        s.tracker[lookup_entry].phase := P_LOOKING;
      end;
      s.f2.valid := true;
      s.f2.op := op;
    end;
  end;

  -- S1 load: replays first, then a new snoop with its reservations
  if !old.s1.valid | s1_moves then
    undefine s.s1;
    s.s1.valid := false;
    found := false;
    for f : Entry do
      if !found & live(s, f) & s.tracker[f].blocked_count > 0
         & (s.tracker[f].phase = P_INSTALLING | s.tracker[f].phase = P_REPLAY
            | s.tracker[f].phase = P_CLAIM_REPLAY
            | (FAULT = 15 & s.tracker[f].phase = P_FILLED))
         & s.answer_used < ANSWER_SLOTS & s.lines_used < RSP_LINES then
        found := true;
        e := f;
      end;
    end;
    if found then
      undefine op;
      op.kind := OP_SNOOP;
      op.snoop := s.tracker[e].blocked[0].kind;
      op.line := s.tracker[e].blocked[0].line;
      op.replay := true;
      op.entry := e;
      for i : 0..BLOCKED_SLOTS-1 do
        if i + 1 < s.tracker[e].blocked_count then
          s.tracker[e].blocked[i] := s.tracker[e].blocked[i+1];
        end;
      end;
      s.tracker[e].blocked_count := s.tracker[e].blocked_count - 1;
      undefine s.tracker[e].blocked[s.tracker[e].blocked_count];
      op.slot := true;
      match_victim(s, op);
      if FAULT != 12 then
        s.answer_used := s.answer_used + 1;
        s.lines_used := s.lines_used + 1;
      end;
      s.s1.valid := true;
      s.s1.op := op;
    elsif s.queue_count > 0
          & (FAULT = 11 | s.blocked_used < BLOCKED_SLOTS)
          & (FAULT = 12 | (s.answer_used < ANSWER_SLOTS & s.lines_used < RSP_LINES)) then
      undefine op;
      op.kind := OP_SNOOP;
      op.snoop := s.queue[0].kind;
      op.line := s.queue[0].line;
      op.replay := false;
      for i : 0..SNOOP_QUEUE-1 do
        if i + 1 < s.queue_count then
          s.queue[i] := s.queue[i+1];
        end;
      end;
      s.queue_count := s.queue_count - 1;
      undefine s.queue[s.queue_count];
      op.slot := FAULT != 11;
      match_victim(s, op);
      if op.slot then
        s.blocked_used := s.blocked_used + 1;
      end;
      if FAULT != 12 then
        s.answer_used := s.answer_used + 1;
        s.lines_used := s.lines_used + 1;
      end;
      s.s1.valid := true;
      s.s1.op := op;
    end;
  end;

  -- issue: rule 2 stamp, rule 1 hold (S1 included, same cycle)
  for f : Entry do
    if old.tracker[f].phase = P_READY
       & (old.tracker[f].ahead = 0 | FAULT = 16)
       & (ANSWER_ORDER = 0 | old.tracker[f].answers_ahead = 0)
       & (FAULT = 18 | !((FAULT != 13 & s1_hold & s1_held = f)
                         | holds_entry(old.f2, f) | holds_entry(old.f3, f) | holds_entry(old.f4, f))) then
      alias t : s.tracker[f] do
        assert !t.older_snoop "request sent ahead of an older snoop to its line";
        if ANSWER_ORDER = 1 & older_answer_to(s, t.line) then
          error "request sent ahead of an older snoop answer to its line";
        end;
        if t.kind = REQ_UPGRADE then
          t.request := (t.looked_upgrade & (t.held | FAULT = 19)) ? REQ_UPGRADE : REQ_RD_OWN;
        else
          t.request := t.kind;
        end;
        t.phase := P_SENT;
      end;
    end;
  end;

  -- a claimed entry goes to the host after its victim's snoops have replayed
  for f : Entry do
    if old.tracker[f].phase = P_CLAIM_REPLAY & old.tracker[f].blocked_count = 0
       & s.tracker[f].phase = P_CLAIM_REPLAY
       & !own_op(s.s1, f) & !own_op(s.f2, f) & !own_op(s.f3, f) & !own_op(s.f4, f) & !appended[f] then
      s.tracker[f].phase := P_READY;
    end;
  end;

  -- Rule 16 waits on a level, the victim entry being FREE. Fault 33 wakes on
  -- the free strobe instead, so a wait that begins after it never ends.
  for f : Entry do
    if old.tracker[f].phase = P_WAIT_VICTIM & s.tracker[f].phase = P_WAIT_VICTIM then
      if FAULT = 33 then
        if old.freed[old.tracker[f].wait_victim] then
          look_again(s.tracker[f]);
          undefine s.tracker[f].wait_victim;
        end;
      elsif !busy(old, old.tracker[f].wait_victim) then
        look_again(s.tracker[f]);
        undefine s.tracker[f].wait_victim;
      end;
    end;
  end;

  -- retire after the install and the last replay, never in a cycle with an append
  for f : Entry do
    if old.tracker[f].phase = P_REPLAY & old.tracker[f].blocked_count = 0 & !old.tracker[f].owes_ack
       & !own_op(s.s1, f) & !own_op(s.f2, f) & !own_op(s.f3, f) & !own_op(s.f4, f)
       & (FAULT = 14 | !appended[f]) then
      if appended[f] then
        s.blocked_used := s.blocked_used - s.tracker[f].blocked_count;
      end;
      if LIFETIME = 1 & s.tracker[f].early then
        s.early_count := s.early_count - 1;
      else
        s.l2_credits := s.l2_credits + 1;
      end;
      undefine s.tracker[f];
      s.tracker[f].phase := P_FREE;
      for g : Entry do
        if s.tracker[g].phase = P_WAIT then
          if isundefined(s.tracker[g].wait_for) then
            look_again(s.tracker[g]);
          elsif s.tracker[g].wait_for = f then
            look_again(s.tracker[g]);
            undefine s.tracker[g].wait_for;
          end;
        end;
      end;
    end;
  end;

  -- R1 with the entry lifetime tables: a request waits there for an entry
  -- that is free at the start of the cycle, a clean EVICT with no live entry
  -- of its line takes an EVICT slot instead, and R1 then loads from the
  -- request queue or R0
  if LIFETIME = 1 then
    allocated := false;
    if old.r1_valid then
      if old.r1_kind = REQ_EVICT & exists u : EvictSlot do !old.evict_valid[u] end
         & (FAULT = 54 | !exists f : Entry do live(s, f) & s.tracker[f].line = old.r1_line end) then
        for u : EvictSlot do
          if !allocated & !old.evict_valid[u] then
            allocated := true;
            s.evict_valid[u] := true;
            s.evict_line[u] := old.r1_line;
            s.l2_credits := s.l2_credits + 1;
            push_first(s, ENTRIES + u);
          end;
        end;
      else
        for f : Entry do
          if !allocated & old.tracker[f].phase = P_FREE & s.tracker[f].phase = P_FREE then
            allocated := true;
            e := f;
          end;
        end;
        if allocated then
          alias t : s.tracker[e] do
            undefine t;
            t.kind := old.r1_kind;
            t.line := old.r1_line;
            t.ahead := (FAULT = 55) ? old.r1_ahead : snoops_in_flight(s);
            t.older_snoop := older_snoop_to(s, t.line);
            t.installed := false;
            t.owes_ack := false;
            t.again := false;
            t.early := false;
            t.blocked_count := 0;
            t.phase := P_LOOKUP;
            for f : Entry do
              if f != e & live(s, f) & s.tracker[f].line = t.line then
                t.phase := P_WAIT;
                t.wait_for := f;
              end;
            end;
            -- R1 does not match the victims (rule 13); seeded fault 57
            -- waits here, outside the queue of first lookups
            if FAULT = 57 & t.phase = P_LOOKUP then
              wait_at_r1(s, t);
            end;
            if t.phase = P_LOOKUP then
              push_first(s, e);
            end;
          end;
        end;
      end;
    end;

    moved := false;
    if !old.r1_valid | allocated then
      undefine s.r1_line;
      undefine s.r1_kind;
      undefine s.r1_ahead;
      s.r1_valid := false;
      if old.request_count > 0 then
        s.r1_valid := true;
        s.r1_line := old.request_line[0];
        s.r1_kind := old.request_kind[0];
        for i : 0..REQUEST_QUEUE do
          if i + 1 < old.request_count then
            s.request_line[i] := old.request_line[i+1];
            s.request_kind[i] := old.request_kind[i+1];
          end;
        end;
        s.request_count := old.request_count - 1;
        undefine s.request_line[s.request_count];
        undefine s.request_kind[s.request_count];
      elsif old.r0_valid then
        moved := true;
        s.r1_valid := true;
        s.r1_line := old.r0_line;
        s.r1_kind := old.r0_kind;
      end;
      if s.r1_valid then
        s.r1_ahead := snoops_in_flight(s);
      end;
    end;
    if old.r0_valid & !moved then
      if s.request_count >= REQUEST_QUEUE then
        error "R0 holds a request with R1 and the request queue full";
      end;
      s.request_line[s.request_count] := old.r0_line;
      s.request_kind[s.request_count] := old.r0_kind;
      s.request_count := s.request_count + 1;
    end;
    if old.r0_valid then
      s.r0_valid := false;
      undefine s.r0_line;
      undefine s.r0_kind;
    end;
    if s.since_free < 2 then
      s.since_free := s.since_free + 1;
    end;
  end;

  -- R1: the request is allocated after the snoop of the same cycle
  if LIFETIME = 0 & old.r1_valid then
    found := false;
    for f : Entry do
      if !found & s.tracker[f].phase = P_FREE then
        found := true;
        e := f;
      end;
    end;
    assert found "request without a credit";
    alias t : s.tracker[e] do
      undefine t;
      t.kind := old.r1_kind;
      t.line := old.r1_line;
      t.ahead := snoops_in_flight(s);
      t.older_snoop := older_snoop_to(s, t.line);
      t.installed := false;
      t.owes_ack := false;
      t.blocked_count := 0;
      t.phase := P_LOOKUP;
      for f : Entry do
        if f != e & live(s, f) & s.tracker[f].line = t.line then
          t.phase := P_WAIT;
          t.wait_for := f;
        end;
      end;
    end;
    s.r1_valid := false;
    undefine s.r1_line;
    undefine s.r1_kind;
  end;

  -- held answers whose victim is seen resolved in this cycle join
  release_waits(s, old);
  if ANSWER_ORDER = 1 then
    s.since_answer := 1;
  end;

  -- the strobes of fault 33 last one cycle
  for v : Victim do
    s.freed[v] := false;
    undefine s.freed_line[v];
  end;
end;

function quiescent(s : State) : boolean;
begin
  return (LIFETIME = 1 -> (!s.r0_valid & s.request_count = 0 & s.first_count = 0
                           & forall u : EvictSlot do !s.evict_valid[u] end
                           & forall u : WbSlot do !s.wb_slot_used[u] end))
       & !s.r1_valid & s.queue_count = 0 & !s.s1.valid & !s.f2.valid & !s.f3.valid & !s.f4.valid
       & !s.wb_valid & s.forward_count = 0 & s.answer_count = 0
       & forall e : Entry do s.tracker[e].phase = P_FREE end
       & forall v : Victim do !busy(s, v) end & !s.late_valid
       & forall x : Line do !s.host_snoop[x] & !s.l2_pending[x] end;
end;

function clock_moves(s : State) : boolean;
var t : State;
begin
  t := s;
  clock(t);
  return t != s;
end;

-- Each host snoop must be in the gateway somewhere until its answer leaves.
function snoop_tracked(s : State; x : Line) : boolean;
begin
  return (exists i : 0..SNOOP_QUEUE-1 do i < s.queue_count & s.queue[i].line = x end)
       | (s.s1.valid & s.s1.op.line = x)
       | (s.f2.valid & s.f2.op.line = x & (s.f2.op.kind = OP_SNOOP))
       | (s.f3.valid & s.f3.op.line = x & (s.f3.op.kind = OP_SNOOP))
       | (s.f4.valid & s.f4.op.line = x & (s.f4.op.kind = OP_SNOOP))
       | (exists e : Entry do exists i : 0..BLOCKED_SLOTS-1 do
            live(s, e) & i < s.tracker[e].blocked_count & s.tracker[e].blocked[i].line = x end end)
       | (exists i : 0..RSP_LINES-1 do i < s.forward_count & s.forward[i].line = x end)
       | (exists i : 0..ANSWER_SLOTS-1 do i < s.answer_count & s.answer[i].line = x end);
end;

startstate
begin
  undefine st;
  for x : Line do
    st.l2_copy[x] := COPY_I;
    st.l2_pending[x] := false;
    st.host_snoop[x] := false;
  end;
  st.l2_credits := ENTRIES;
  st.request_budget := REQUEST_BUDGET;
  st.snoop_budget := SNOOP_BUDGET;
  st.queue_count := 0;
  st.r1_valid := false;
  st.s1.valid := false;
  st.f2.valid := false;
  st.f3.valid := false;
  st.f4.valid := false;
  st.wb_valid := false;
  st.snoop_class_last := false;
  for v : Way do
    st.filter[v].state := F_INVALID;
  end;
  for e : Entry do
    st.tracker[e].phase := P_FREE;
  end;
  st.blocked_used := 0;
  st.answer_used := 0;
  st.lines_used := 0;
  st.forward_count := 0;
  st.answer_count := 0;
  for v : Victim do
    st.victim[v].state := V_FREE;
  end;
  st.late_valid := false;
  for v : Victim do
    st.freed[v] := false;
  end;
  if ANSWER_ORDER = 1 then
    st.since_answer := 1;
  end;
  if LIFETIME = 1 then
    st.r0_valid := false;
    st.request_count := 0;
    st.first_count := 0;
    for u : EvictSlot do
      st.evict_valid[u] := false;
    end;
    for u : WbSlot do
      st.wb_slot_used[u] := false;
    end;
    st.early_count := 0;
    st.since_free := 2;
  end;
end;

rule "clock"
  clock_moves(st)
==>
begin
  clock(st);
end;

-- host

ruleset x : Line; kind : SnoopKind do
  rule "host sends a snoop"
    !st.host_snoop[x] & st.queue_count < SNOOP_QUEUE & st.snoop_budget > 0
  ==>
  begin
    st.host_snoop[x] := true;
    st.snoop_budget := st.snoop_budget - 1;
    st.queue[st.queue_count].kind := kind;
    st.queue[st.queue_count].line := x;
    st.queue_count := st.queue_count + 1;
  end;
end;

ruleset e : Entry; exclusive : boolean do
  rule "host answers a request"
    st.tracker[e].phase = P_SENT & (exclusive -> st.tracker[e].request = REQ_RD_SHARED)
  ==>
  begin
    st.tracker[e].phase := P_ANSWERED;
    st.tracker[e].grant := (st.tracker[e].request = REQ_RD_SHARED & !exclusive) ? COPY_S : COPY_E;
  end;
end;

rule "snoop answer leaves on the link"
  st.answer_count > 0 & !st.answer[0].waits
==>
var x : Line;
begin
  x := st.answer[0].line;
  if st.answer[0].with_line & FAULT != 12 then
    st.lines_used := st.lines_used - 1;
  end;
  for i : 0..ANSWER_SLOTS-1 do
    if i + 1 < st.answer_count then
      st.answer[i] := st.answer[i+1];
    end;
  end;
  st.answer_count := st.answer_count - 1;
  undefine st.answer[st.answer_count];
  if FAULT != 12 then
    st.answer_used := st.answer_used - 1;
  end;
  st.host_snoop[x] := false;
  if ANSWER_ORDER = 1 then
    for e : Entry do
      if st.tracker[e].phase != P_FREE then
        if !isundefined(st.tracker[e].answers_ahead) then
          if st.tracker[e].answers_ahead > 0 then
            st.tracker[e].answers_ahead := st.tracker[e].answers_ahead - 1;
          end;
        end;
      end;
    end;
  end;
end;

-- L2

ruleset x : Line; kind : RequestKind do
  rule "L2 sends a request"
    (LIFETIME = 0 -> !st.r1_valid) & (LIFETIME = 1 -> !st.r0_valid)
    & st.l2_credits > 0 & st.request_budget > 0 & !st.l2_pending[x]
    & (kind = REQ_UPGRADE -> st.l2_copy[x] = COPY_S)
    & ((kind = REQ_RD_SHARED | kind = REQ_RD_OWN) -> st.l2_copy[x] = COPY_I)
    & (kind = REQ_EVICT -> (LIFETIME = 1 & st.l2_copy[x] != COPY_I))
  ==>
  begin
    st.l2_credits := st.l2_credits - 1;
    st.request_budget := st.request_budget - 1;
    if kind = REQ_EVICT then
      -- a clean EVICT drops the copy at once and has no answer
      st.l2_copy[x] := COPY_I;
    else
      st.l2_pending[x] := true;
    end;
    if LIFETIME = 1 then
      st.r0_valid := true;
      st.r0_line := x;
      st.r0_kind := kind;
    else
      st.r1_valid := true;
      st.r1_line := x;
      st.r1_kind := kind;
    end;
  end;
end;

ruleset e : Entry do
  rule "fabric egress takes a fill or grant"
    st.tracker[e].phase = P_ANSWERED
  ==>
  var x : Line;
  begin
    x := st.tracker[e].line;
    if binv_outstanding(st, x) then
      error "fill or grant behind an unanswered back-invalidate of its line";
    end;
    if st.tracker[e].request = REQ_UPGRADE then
      if st.l2_copy[x] != COPY_S then
        error "GRANT_E without the shared copy it upgrades";
      end;
    elsif st.l2_copy[x] = COPY_E then
      error "fill of a line the L2 owns";
    end;
    st.l2_copy[x] := st.tracker[e].grant;
    st.l2_pending[x] := false;
    st.tracker[e].phase := P_FILLED;
    if LIFETIME = 1 & (st.early_count < EARLY_CREDITS | FAULT = 56) then
      st.tracker[e].early := true;
      st.early_count := st.early_count + 1;
      st.l2_credits := st.l2_credits + 1;
    end;
  end;
end;

rule "L2 answers a forwarded snoop"
  st.forward_count > 0 & st.answer_count < ANSWER_SLOTS
==>
var f : Forward;
begin
  f := st.forward[0];
  for i : 0..RSP_LINES-1 do
    if i + 1 < st.forward_count then
      st.forward[i] := st.forward[i+1];
    end;
  end;
  st.forward_count := st.forward_count - 1;
  undefine st.forward[st.forward_count];
  if f.waits then
    push_answer_after(st, f.line, true, f.victim, f.older);
  elsif ANSWER_ORDER = 1 then
    push_answer(st, f.line, true, f.older);
  else
    push_answer(st, f.line, true, false);
  end;

  -- rule 11: lookups held by an unanswered forward look up again
  if ANSWER_ORDER = 1 then
    st.since_answer := 0;
    for e : Entry do
      if st.tracker[e].phase = P_WAIT then
        if isundefined(st.tracker[e].wait_for) then
          look_again(st.tracker[e]);
        end;
      end;
    end;
  end;
end;

-- victim buffer and the base path's back-invalidates

ruleset v : Victim do
  rule "victim's back-invalidate is taken by the fabric egress"
    st.victim[v].state = V_BINV
  ==>
  begin
    st.victim[v].state := V_BINV_SENT;
  end;
end;

ruleset v : Victim; dirty : boolean do
  rule "L2 answers a victim's back-invalidate"
    st.victim[v].state = V_BINV_SENT & (dirty -> st.l2_copy[st.victim[v].line] = COPY_E)
  ==>
  begin
    st.l2_copy[st.victim[v].line] := COPY_I;
    if dirty then
      st.victim[v].state := V_WB;
    else
      free_victim(st, v);
    end;
  end;
end;

ruleset v : Victim do
  rule "victim's writeback leaves on the link"
    st.victim[v].state = V_WB
  ==>
  begin
    st.victim[v].state := V_WB_SENT;
  end;

  rule "host completes a victim's writeback"
    st.victim[v].state = V_WB_SENT
  ==>
  begin
    free_victim(st, v);
  end;
end;

ruleset e : Entry; dirty : boolean do
  rule "L2 answers an entry's back-invalidate"
    st.tracker[e].phase = P_EVICTING & (dirty -> st.l2_copy[st.tracker[e].victim_line] = COPY_E)
  ==>
  begin
    st.l2_copy[st.tracker[e].victim_line] := COPY_I;
    st.tracker[e].phase := dirty ? P_EVICT_WB : P_CLAIM;
    if LIFETIME = 1 & !dirty then
      free_wb_slot(st, st.tracker[e].wb_slot);
      undefine st.tracker[e].wb_slot;
    end;
  end;
end;

-- The host may hold a WB_ACK until its own snoop to the line is answered.
ruleset e : Entry; hold : boolean do
  rule "entry's writeback leaves on the link"
    st.tracker[e].phase = P_EVICT_WB & (hold -> LIFETIME = 1)
  ==>
  begin
    if LIFETIME = 1 then
      st.wb_slot_hold[st.tracker[e].wb_slot] := hold;
      undefine st.tracker[e].wb_slot;
    else
      st.tracker[e].owes_ack := true;
    end;
    st.tracker[e].phase := P_CLAIM;
  end;
end;

ruleset w : WbSlot do
  rule "host completes a write-back slot's writeback"
    LIFETIME = 1 & st.wb_slot_used[w] & !isundefined(st.wb_slot_hold[w])
    & (st.wb_slot_hold[w] -> !st.host_snoop[st.wb_slot_line[w]])
  ==>
  begin
    free_wb_slot(st, w);
  end;
end;

ruleset e : Entry do
  rule "host completes an entry's writeback"
    st.tracker[e].phase != P_FREE & st.tracker[e].owes_ack
  ==>
  begin
    st.tracker[e].owes_ack := false;
  end;
end;

rule "every snoop and request is answered"
  quiescent(st)
==>
begin
end;

-- properties

invariant "every host snoop is held somewhere in the gateway"
  forall x : Line do st.host_snoop[x] -> snoop_tracked(st, x) end;

invariant "the filter or the victim buffer covers every L2 copy"
  forall x : Line do
    st.l2_copy[x] != COPY_I
    -> (exists v : Way do
          (st.filter[v].state != F_INVALID & st.filter[v].line = x)
          | (st.wb_valid & st.wb_word[v].state != F_INVALID & st.wb_word[v].line = x)
        end
        | binv_outstanding(st, x))
  end;

-- The victim entry is written a cycle before the filter word, so the word
-- waiting in the write-back register counts.
invariant "a victim line is in no filter way"
  forall v : Victim do
    busy(st, v)
    -> forall w : Way do
         ((st.wb_valid & st.wb_word[w].state != F_INVALID) -> st.wb_word[w].line != st.victim[v].line)
         & ((!st.wb_valid & st.filter[w].state != F_INVALID) -> st.filter[w].line != st.victim[v].line)
       end
  end;

-- The case of rule 15's margin: a lookup whose victim entry was busy in its
-- F2 cycle and FREE in its F3 cycle reaches F4, and an answer held for that
-- victim has joined the count that F4 reads.
function margin_case(s : State) : boolean;
begin
  if !s.f4.valid then return false; end;
  if s.f4.op.kind != OP_LOOKUP then return false; end;
  if isundefined(s.f4.op.victim_dropped) then return false; end;
  if !s.f4.op.victim_dropped then return false; end;
  return exists i : 0..ANSWER_SLOTS-1 do
           i < s.answer_count & !s.answer[i].waits & s.answer[i].line = s.f4.op.line
           & s.answer[i].met end;
end;

-- rumur fails a run whose cover is never hit, so a run without the answer
-- count meets it trivially and every run with it must reach the case.
cover "a lookup reaches F4 a cycle after its victim frees, behind a held answer"
  ANSWER_ORDER = 0 | margin_case(st);
