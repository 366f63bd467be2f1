-- DCOH message model: host, gateway and L2 exchanging the link and fabric messages

const
  -- seeded fault, 0 for the real design (see the Makefile)
  FAULT : 0;

  LINES : 2;
  ENTRIES : 2;
  WAYS : 1;
  SNOOP_CREDITS : 2;
  BLOCKED_SLOTS : 1;
  ANSWER_SLOTS : 1;
  RSP_LINES : 2;
  VICTIM_ENTRIES : 1;
  -- VICTIM_CTRL[0] after reset, and whether software may write it (0 or 1)
  VICTIM_ENABLE : 0;
  VICTIM_TOGGLE : 0;
  REQ_CREDITS : 1;
  RSP_CREDITS : 1;
  DAT_CREDITS : 1;
  WIRE_DEPTH : 4;

  -- entry lifetime design (0 or 1): EVICT slots, write-back slots, early
  -- credits and requests that wait in R1 and the request queue
  LIFETIME : 0;
  EVICT_SLOTS : 1;
  WB_SLOTS : 1;
  EARLY_CREDITS : 1;
  REQUEST_QUEUE : 0;

  -- Every run has at most this many L2 requests and host snoops, so every run
  -- ends, and a run that ends with work outstanding is a deadlock.
  REQUEST_BUDGET : 4;
  SNOOP_BUDGET : 3;
  QUEUE_DEPTH : 4;

type
  Line : scalarset(LINES);
  Entry : scalarset(ENTRIES);
  Way : 0..WAYS-1;
  Buffer : 0..RSP_LINES-1;
  Victim : scalarset(VICTIM_ENTRIES);
  WbSlot : scalarset(WB_SLOTS);

  Copy : enum { COPY_I, COPY_S, COPY_E };
  L2Copy : enum { L2_I, L2_S, L2_E, L2_EVICTING };
  L2Pending : enum { L2_NONE, L2_RD_SHARED, L2_RD_OWN, L2_UPGRADE };
  HostSnoop : enum { NO_SNOOP, WANT_E, WANT_S };
  SnoopKind : enum { SNOOP_INV, SNOOP_DATA };

  -- host to gateway
  HostOp : enum { H_SNP_INV, H_SNP_DATA, H_GO_E, H_WB_ACK, H_VWB_ACK, H_SWB_ACK, H_DATA_S, H_DATA_E };
  HostMsg : record
    op : HostOp;
    line : Line;
    entry : Entry;
    victim : Victim;
    slot : WbSlot;
    fresh : boolean;
  end;
  HostWire : record
    count : 0..WIRE_DEPTH;
    slot : array [0..WIRE_DEPTH-1] of HostMsg;
  end;

  -- gateway to host; G_VWB is the writeback of a victim entry (link tag 64
  -- plus its index), G_SWB one that holds a write-back slot (128 plus its index)
  GwOp : enum { G_RD_SHARED, G_RD_OWN, G_UPGRADE, G_WB, G_VWB, G_SWB, G_RSP_I, G_RSP_S, G_RSP_I_DATA, G_RSP_S_DATA };
  GwMsg : record
    op : GwOp;
    line : Line;
    entry : Entry;
    victim : Victim;
    slot : WbSlot;
    buffer : Buffer;
    fresh : boolean;
    waits : boolean;
  end;
  GwQueue : record
    count : 0..WIRE_DEPTH;
    slot : array [0..WIRE_DEPTH-1] of GwMsg;
  end;

  -- gateway to L2
  DownOp : enum { F_FILL_S, F_FILL_E, F_GRANT_E, F_SNP_INV, F_SNP_DATA, F_BINV };
  DownMsg : record
    op : DownOp;
    line : Line;
    buffer : Buffer;
    fresh : boolean;
  end;
  DownQueue : record
    count : 0..QUEUE_DEPTH;
    slot : array [0..QUEUE_DEPTH-1] of DownMsg;
  end;

  -- L2 to gateway
  UpOp : enum { L_RD_SHARED, L_RD_OWN, L_UPGRADE, L_EVICT, L_SNP_RSP, L_BINV_ACK };
  UpMsg : record
    op : UpOp;
    line : Line;
    dirty : boolean;
    shared : boolean;
    buffer : Buffer;
    fresh : boolean;
  end;
  UpQueue : record
    count : 0..QUEUE_DEPTH;
    slot : array [0..QUEUE_DEPTH-1] of UpMsg;
  end;

  EntrySet : array [Entry] of boolean;

  Snoop : record
    kind : SnoopKind;
    line : Line;
  end;
  SnoopQueue : record
    count : 0..SNOOP_CREDITS;
    slot : array [0..SNOOP_CREDITS-1] of Snoop;
  end;

  -- filter and tracker
  FilterState : enum { F_INVALID, F_SHARED, F_EXCL, F_PEND, F_EVICT };
  FilterWay : record
    state : FilterState;
    line : Line;
    owner : Entry;
  end;

  EntryKind : enum { K_RD_SHARED, K_RD_OWN, K_UPGRADE, K_EVICT };
  Phase : enum { P_FREE, P_WAIT, P_WAIT_VICTIM, P_LOOKUP, P_VICTIM, P_READY, P_SENT, P_FILL, P_INSTALL, P_REPLAY };
  Writeback : enum { WB_IDLE, WB_BINV, WB_PENDING, WB_QUEUED, WB_ACK_WAIT };

  TrackerEntry : record
    phase : Phase;
    kind : EntryKind;
    line : Line;
    dirty : boolean;
    wait_for : Entry;
    looked_upgrade : boolean;
    held : boolean;
    ahead : 0..SNOOP_CREDITS;
    answers_ahead : 0..ANSWER_SLOTS;
    older_snoop : boolean;
    request : GwOp;
    victim : Line;
    buffer : Buffer;
    writeback : Writeback;
    wb_fresh : boolean;
    resolved : boolean;
    installed : boolean;
    grant : Copy;
    fill_fresh : boolean;
    early : boolean;
    evicts_ahead : 0..EVICT_SLOTS;
    wb_slot : WbSlot;
    blocked_count : 0..BLOCKED_SLOTS;
    blocked : array [0..BLOCKED_SLOTS-1] of Snoop;
  end;

  -- victim buffer of the final revision
  VictimState : enum { V_FREE, V_BINV, V_BINV_SENT, V_WB, V_WB_QUEUED, V_WB_SENT };
  VictimEntry : record
    state : VictimState;
    line : Line;
    buffer : Buffer;
    wb_fresh : boolean;
  end;

var
  -- host: its own caches, memory and its view of the GPU
  host_copy : array [Line] of Copy;
  host_fresh : array [Line] of boolean;
  host_dirty : array [Line] of boolean;
  host_dir : array [Line] of Copy;
  host_snoop : array [Line] of HostSnoop;
  host_conflict : array [Line] of boolean;
  memory_fresh : array [Line] of boolean;
  snoop_credits : 0..SNOOP_CREDITS;
  snoop_budget : 0..SNOOP_BUDGET;
  ack_due : array [Entry] of boolean;
  ack_line : array [Entry] of Line;
  ack_hold : array [Entry] of boolean;
  vack_due : array [Victim] of boolean;
  vack_line : array [Victim] of Line;
  vack_hold : array [Victim] of boolean;
  sack_due : array [WbSlot] of boolean;
  sack_line : array [WbSlot] of Line;
  sack_hold : array [WbSlot] of boolean;
  deferred_valid : array [Line] of boolean;
  deferred : array [Line] of GwMsg;

  -- L2
  l2_copy : array [Line] of L2Copy;
  l2_fresh : array [Line] of boolean;
  l2_dirty : array [Line] of boolean;
  l2_pending : array [Line] of L2Pending;
  l2_credits : 0..ENTRIES;
  request_budget : 0..REQUEST_BUDGET;

  -- gateway
  way : array [Way] of FilterWay;
  tracker : array [Entry] of TrackerEntry;
  snoop_queue : SnoopQueue;
  blocked_used : 0..BLOCKED_SLOTS;
  answer_used : 0..ANSWER_SLOTS;
  buffer_used : array [Buffer] of boolean;
  forward_valid : array [Buffer] of boolean;
  forward : array [Buffer] of Snoop;
  victim : array [Victim] of VictimEntry;
  victim_enable : boolean;

  -- entry lifetime tables: clean EVICTs waiting for their lookup (in
  -- allocation order), write-back slots, requests in R1 and the request queue
  evict_count : 0..EVICT_SLOTS;
  evict_line : array [0..EVICT_SLOTS-1] of Line;
  wb_slot_used : array [WbSlot] of boolean;
  early_count : 0..ENTRIES;
  waiting_count : 0..REQUEST_QUEUE+1;
  waiting : array [0..REQUEST_QUEUE] of UpMsg;

  -- forwarded snoops whose answers wait for their victim (rule 15)
  wait_victim : array [Buffer] of boolean;
  which_victim : array [Buffer] of Victim;

  -- seeded fault 28: such answers are held aside and join the answer order only when released
  held_valid : array [Buffer] of boolean;
  held : array [Buffer] of GwMsg;

  -- channels
  host_wire : HostWire;
  request_queue : GwQueue;
  answer_queue : GwQueue;
  gw_wire : GwQueue;
  down : DownQueue;
  up : UpQueue;

-- queues

procedure push_host(var q : HostWire; m : HostMsg);
begin
  assert q.count < WIRE_DEPTH "host wire overflow";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop_host(var q : HostWire);
begin
  for i := 0 to WIRE_DEPTH-2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i+1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure push_gw(var q : GwQueue; m : GwMsg);
begin
  assert q.count < WIRE_DEPTH "gateway queue overflow";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop_gw(var q : GwQueue);
begin
  for i := 0 to WIRE_DEPTH-2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i+1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure push_down(m : DownMsg);
begin
  assert down.count < QUEUE_DEPTH "fabric egress overflow";
  down.slot[down.count] := m;
  down.count := down.count + 1;
end;

procedure pop_down();
begin
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < down.count then
      down.slot[i] := down.slot[i+1];
    end;
  end;
  down.count := down.count - 1;
  undefine down.slot[down.count];
end;

procedure push_up(m : UpMsg);
begin
  assert up.count < QUEUE_DEPTH "fabric ingress overflow";
  up.slot[up.count] := m;
  up.count := up.count + 1;
end;

procedure pop_up();
begin
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < up.count then
      up.slot[i] := up.slot[i+1];
    end;
  end;
  up.count := up.count - 1;
  undefine up.slot[up.count];
end;

-- message builders

procedure send_host(op : HostOp; line : Line; entry : Entry; fresh : boolean; with_data : boolean);
var m : HostMsg;
begin
  undefine m;
  m.op := op;
  m.line := line;
  m.entry := entry;
  if with_data then m.fresh := fresh; end;
  push_host(host_wire, m);
end;

procedure send_snoop(op : HostOp; line : Line);
var m : HostMsg;
begin
  undefine m;
  m.op := op;
  m.line := line;
  push_host(host_wire, m);
end;

procedure send_down(op : DownOp; line : Line; buffer : Buffer; fresh : boolean; with_buffer : boolean; with_data : boolean);
var m : DownMsg;
begin
  undefine m;
  m.op := op;
  m.line := line;
  if with_buffer then m.buffer := buffer; end;
  if with_data then m.fresh := fresh; end;
  push_down(m);
end;

procedure send_up(op : UpOp; line : Line; dirty : boolean; shared : boolean; buffer : Buffer; fresh : boolean; with_buffer : boolean);
var m : UpMsg;
begin
  undefine m;
  m.op := op;
  m.line := line;
  m.dirty := dirty;
  m.shared := shared;
  if with_buffer then m.buffer := buffer; end;
  if dirty & op != L_EVICT then m.fresh := fresh; end;
  push_up(m);
end;

function is_data(op : GwOp) : boolean;
begin
  return op = G_WB | op = G_VWB | op = G_SWB | op = G_RSP_I_DATA | op = G_RSP_S_DATA;
end;

function is_request(op : GwOp) : boolean;
begin
  return op = G_RD_SHARED | op = G_RD_OWN | op = G_UPGRADE;
end;

function channel(op : GwOp) : 1..3;
begin
  if is_request(op) then return 1; end;
  if is_data(op) then return 3; end;
  return 2;
end;

-- A message may enter the link only while its channel has a credit. The host
-- returns the credit when it takes the message off the link.
function has_credit(op : GwOp) : boolean;
var n : 0..WIRE_DEPTH;
begin
  n := 0;
  for i := 0 to WIRE_DEPTH-1 do
    if i < gw_wire.count then
      if channel(gw_wire.slot[i].op) = channel(op) then
        n := n + 1;
      end;
    end;
  end;
  switch channel(op)
  case 1: return n < REQ_CREDITS;
  case 3: return n < DAT_CREDITS;
  else return n < RSP_CREDITS;
  end;
end;

-- data versions

function live(e : Entry) : boolean;
begin
  return tracker[e].phase != P_FREE;
end;

-- A store makes every other copy of the line stale, wherever it is.
procedure store(x : Line);
begin
  memory_fresh[x] := false;
  if host_copy[x] != COPY_I then host_fresh[x] := false; end;
  if l2_copy[x] != L2_I then l2_fresh[x] := false; end;
  for i := 0 to WIRE_DEPTH-1 do
    if i < host_wire.count then
      if host_wire.slot[i].line = x & (host_wire.slot[i].op = H_DATA_S | host_wire.slot[i].op = H_DATA_E) then
        host_wire.slot[i].fresh := false;
      end;
    end;
    if i < request_queue.count then
      if request_queue.slot[i].line = x & is_data(request_queue.slot[i].op) then
        request_queue.slot[i].fresh := false;
      end;
    end;
    if i < answer_queue.count then
      if answer_queue.slot[i].line = x & is_data(answer_queue.slot[i].op) then
        answer_queue.slot[i].fresh := false;
      end;
    end;
    if i < gw_wire.count then
      if gw_wire.slot[i].line = x & is_data(gw_wire.slot[i].op) then
        gw_wire.slot[i].fresh := false;
      end;
    end;
  end;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < down.count then
      if down.slot[i].line = x & (down.slot[i].op = F_FILL_S | down.slot[i].op = F_FILL_E) then
        down.slot[i].fresh := false;
      end;
    end;
    if i < up.count then
      if up.slot[i].line = x & up.slot[i].dirty & up.slot[i].op != L_EVICT then
        up.slot[i].fresh := false;
      end;
    end;
  end;
  for e : Entry do
    if tracker[e].phase = P_FILL & tracker[e].line = x & !isundefined(tracker[e].fill_fresh) then
      tracker[e].fill_fresh := false;
    end;
    if live(e) & tracker[e].writeback = WB_PENDING & tracker[e].victim = x then
      tracker[e].wb_fresh := false;
    end;
  end;
  for v : Victim do
    if victim[v].state = V_WB & victim[v].line = x then
      victim[v].wb_fresh := false;
    end;
  end;
end;

-- gateway helpers

function buffer_free() : boolean;
begin
  return exists b : Buffer do !buffer_used[b] end;
end;

function first_free_buffer() : Buffer;
begin
  for b : Buffer do
    if !buffer_used[b] then return b; end;
  end;
  error "no free snoop-response line";
end;

-- A snoop that matches this entry in S1 joins its blocked list.
function blocks_snoops(e : Entry) : boolean;
begin
  if tracker[e].phase = P_FREE then return false; end;
  -- Before its lookup an EVICT leaves the line in the filter, and a snoop is
  -- forwarded to the L2, which answers with the data. Blocking it there
  -- would hold the snoop behind a rule 3 wait or a victim's WB_ACK.
  if tracker[e].kind = K_EVICT then
    if FAULT = 9 then
      return !tracker[e].resolved;
    end;
    return tracker[e].phase = P_VICTIM;
  end;
  return tracker[e].phase = P_SENT | tracker[e].phase = P_FILL
       | tracker[e].phase = P_INSTALL | tracker[e].phase = P_REPLAY;
end;

procedure append_blocked(e : Entry; s : Snoop);
begin
  assert tracker[e].blocked_count < BLOCKED_SLOTS "blocked list overflow";
  tracker[e].blocked[tracker[e].blocked_count] := s;
  tracker[e].blocked_count := tracker[e].blocked_count + 1;
end;

function make_answer(op : GwOp; x : Line; b : Buffer; fresh : boolean; with_data : boolean) : GwMsg;
var m : GwMsg;
begin
  undefine m;
  m.op := op;
  m.line := x;
  if with_data then
    m.buffer := b;
    m.fresh := fresh;
  end;
  m.waits := false;
  return m;
end;

procedure answer(op : GwOp; x : Line; b : Buffer; fresh : boolean; with_data : boolean);
begin
  push_gw(answer_queue, make_answer(op, x, b, fresh, with_data));
end;

-- The answer takes its place in the answer order now and leaves only once
-- victim v has resolved (rule 15).
procedure answer_after(op : GwOp; x : Line; b : Buffer; fresh : boolean; with_data : boolean; v : Victim);
var m : GwMsg;
begin
  m := make_answer(op, x, b, fresh, with_data);
  -- the waiting answer keeps its snoop-response line, as the table entry does
  m.buffer := b;
  m.waits := true;
  m.victim := v;
  if FAULT = 28 then
    held_valid[b] := true;
    held[b] := m;
    return;
  end;
  push_gw(answer_queue, m);
end;

-- victim buffer

function busy(v : Victim) : boolean;
begin
  return victim[v].state != V_FREE;
end;

-- The L2 no longer holds the line and the host has its value, or will have
-- it before anything that the gateway sends later (rule 15).
function resolved(v : Victim) : boolean;
begin
  if FAULT = 24 then
    return victim[v].state = V_FREE;
  end;
  return victim[v].state = V_FREE | victim[v].state = V_WB_SENT;
end;

-- A request that meets this entry waits for it (rule 16).
function holds_requests(v : Victim) : boolean;
begin
  if FAULT = 25 then
    return busy(v) & !resolved(v);
  end;
  return busy(v);
end;

function victim_of(x : Line) : boolean;
begin
  return exists v : Victim do busy(v) & victim[v].line = x end;
end;

function request_victim(x : Line) : boolean;
begin
  return exists v : Victim do holds_requests(v) & victim[v].line = x end;
end;

-- Answers watch their victim from the snoop's F4 on.
procedure release_waits(v : Victim);
begin
  for b : Buffer do
    if wait_victim[b] then
      if which_victim[b] = v then
        wait_victim[b] := false;
        undefine which_victim[b];
      end;
    end;
  end;
  for i := 0 to WIRE_DEPTH-1 do
    if i < answer_queue.count then
      if answer_queue.slot[i].waits then
        if answer_queue.slot[i].victim = v then
          answer_queue.slot[i].waits := false;
          undefine answer_queue.slot[i].victim;
        end;
      end;
    end;
  end;
  for b : Buffer do
    if held_valid[b] then
      if held[b].waits then
        if held[b].victim = v then
          held[b].waits := false;
          undefine held[b].victim;
        end;
      end;
    end;
  end;
end;

procedure wake_victim_waiters();
begin
  for f : Entry do
    if tracker[f].phase = P_WAIT_VICTIM then
      tracker[f].phase := P_LOOKUP;
    end;
  end;
end;

procedure victim_resolves(v : Victim);
begin
  if resolved(v) then
    release_waits(v);
  end;
  if FAULT = 25 then
    wake_victim_waiters();
  end;
end;

procedure victim_frees(v : Victim);
begin
  undefine victim[v];
  victim[v].state := V_FREE;
  release_waits(v);
  wake_victim_waiters();
end;

-- Handle one snoop from S1 to F4. The caller holds a blocked slot, an answer
-- slot and snoop-response line b; whatever is not used goes back.
procedure handle_snoop(s : Snoop; b : Buffer; skip : EntrySet);
var target : Entry;
    found : boolean;
    w : Way;
    hit : boolean;
    hv : Victim;
begin
  -- tracker match, an entry that is not waiting first
  found := false;
  for e : Entry do
    if !found & live(e) & tracker[e].line = s.line & blocks_snoops(e)
       & tracker[e].phase != P_WAIT & !skip[e] then
      found := true;
      target := e;
    end;
  end;
  for e : Entry do
    if !found & live(e) & tracker[e].line = s.line & blocks_snoops(e)
       & !skip[e] then
      found := true;
      target := e;
    end;
  end;
  if found then
    append_blocked(target, s);
    answer_used := answer_used - 1;
    buffer_used[b] := false;
    return;
  end;

  -- victim buffer, rule 14
  found := false;
  for v : Victim do
    if !found & busy(v) then
      if victim[v].line = s.line then
        found := true;
        hv := v;
      end;
    end;
  end;
  if found then
    blocked_used := blocked_used - 1;
    switch victim[hv].state
    case V_BINV, V_BINV_SENT:
      if FAULT = 21 then
        answer(G_RSP_I, s.line, b, false, false);
        buffer_used[b] := false;
        return;
      end;
      -- the L2 may still hold the line
      forward_valid[b] := true;
      forward[b] := s;
      if FAULT != 22 then
        wait_victim[b] := true;
        which_victim[b] := hv;
      end;
      if s.kind = SNOOP_INV then
        send_down(F_SNP_INV, s.line, b, false, true, false);
      else
        send_down(F_SNP_DATA, s.line, b, false, true, false);
      end;
    case V_WB, V_WB_QUEUED:
      if FAULT = 23 then
        answer(G_RSP_I, s.line, b, false, false);
        buffer_used[b] := false;
        return;
      end;
      answer_after(G_RSP_I, s.line, b, false, false, hv);
    else
      if resolved(hv) then
        answer(G_RSP_I, s.line, b, false, false);
        buffer_used[b] := false;
      else
        answer_after(G_RSP_I, s.line, b, false, false, hv);
      end;
    end;
    return;
  end;

  -- filter
  hit := false;
  for v : Way do
    if !hit & way[v].state != F_INVALID then
      if way[v].line = s.line then
        hit := true;
        w := v;
      end;
    end;
  end;

  if hit & way[w].state = F_EVICT then
    -- the victim is still on its way out
    append_blocked(way[w].owner, s);
    answer_used := answer_used - 1;
    buffer_used[b] := false;
    return;
  end;

  blocked_used := blocked_used - 1;

  if !hit then
    answer(G_RSP_I, s.line, b, false, false);
    buffer_used[b] := false;
    return;
  end;

  switch way[w].state
  case F_PEND:
    -- The way of an upgrade that has looked up is still held shared by the L2.
    if tracker[way[w].owner].kind = K_UPGRADE & tracker[way[w].owner].held & FAULT != 4 then
      if s.kind = SNOOP_DATA then
        answer(G_RSP_S, s.line, b, false, false);
        buffer_used[b] := false;
      else
        tracker[way[w].owner].held := false;
        forward_valid[b] := true;
        forward[b] := s;
        send_down(F_SNP_INV, s.line, b, false, true, false);
      end;
    else
      answer(G_RSP_I, s.line, b, false, false);
      buffer_used[b] := false;
    end;
  case F_SHARED:
    if s.kind = SNOOP_DATA then
      answer(G_RSP_S, s.line, b, false, false);
      buffer_used[b] := false;
    else
      way[w].state := F_INVALID;
      undefine way[w].line;
      forward_valid[b] := true;
      forward[b] := s;
      send_down(F_SNP_INV, s.line, b, false, true, false);
    end;
  case F_EXCL:
    forward_valid[b] := true;
    forward[b] := s;
    if s.kind = SNOOP_DATA then
      way[w].state := F_SHARED;
      send_down(F_SNP_DATA, s.line, b, false, true, false);
    else
      way[w].state := F_INVALID;
      undefine way[w].line;
      send_down(F_SNP_INV, s.line, b, false, true, false);
    end;
  else
    error "snoop met an unexpected filter state";
  end;
end;

procedure wake_any();
begin
  for f : Entry do
    if tracker[f].phase = P_WAIT then
      if isundefined(tracker[f].wait_for) then
        tracker[f].phase := P_LOOKUP;
      end;
    end;
  end;
end;

procedure retire(e : Entry);
begin
  if LIFETIME = 1 & tracker[e].early then
    early_count := early_count - 1;
  else
    l2_credits := l2_credits + 1;
  end;
  undefine tracker[e];
  tracker[e].phase := P_FREE;
  for f : Entry do
    if tracker[f].phase = P_WAIT then
      if isundefined(tracker[f].wait_for) then
        tracker[f].phase := P_LOOKUP;
        undefine tracker[f].wait_for;
      elsif tracker[f].wait_for = e then
        tracker[f].phase := P_LOOKUP;
        undefine tracker[f].wait_for;
      end;
    end;
  end;
end;

-- The victim (or the evicted line) has left: the way is free for the entry's own line.
procedure resolve(e : Entry);
begin
  tracker[e].resolved := true;
  if tracker[e].kind = K_EVICT then
    tracker[e].phase := P_REPLAY;
  else
    for v : Way do
      if way[v].state = F_EVICT then
        if way[v].owner = e then
          way[v].state := F_PEND;
          way[v].line := tracker[e].line;
        end;
      end;
    end;
    tracker[e].phase := P_READY;
  end;
  undefine tracker[e].victim;
end;

function entry_of_buffer(b : Buffer) : Entry;
begin
  for e : Entry do
    if live(e) & tracker[e].writeback = WB_BINV then
      if tracker[e].buffer = b then return e; end;
    end;
  end;
  error "back-invalidate answer with no owner";
end;

function wb_slot_free() : boolean;
begin
  return exists s : WbSlot do !wb_slot_used[s] end;
end;

-- A lookup that sends a BINV takes a write-back slot with its
-- snoop-response line, so that no entry that blocks snoops ever waits for a
-- WB_ACK. Seeded fault 46 takes the slot only when the WB is ready to leave.
procedure take_wb_slot(e : Entry);
var found : boolean;
begin
  if LIFETIME = 0 | FAULT = 46 then return; end;
  found := false;
  for s : WbSlot do
    if !found & !wb_slot_used[s] then
      found := true;
      wb_slot_used[s] := true;
      tracker[e].wb_slot := s;
    end;
  end;
  assert found "BINV sent without a write-back slot";
end;

function victim_ready() : boolean;
begin
  return victim_enable & exists v : Victim do !busy(v) end;
end;

-- entries owed a WB_ACK in the one set, for the base path's set wait; with
-- the entry lifetime tables, the live write-back slots
function owes_ack(e : Entry) : boolean;
begin
  if LIFETIME = 1 then
    return exists s : WbSlot do wb_slot_used[s] end;
  end;
  return exists f : Entry do f != e & live(f) & tracker[f].writeback = WB_ACK_WAIT end;
end;

-- A dirty EVICT and a set conflict of the base path each send a BINV at once, which holds a
-- snoop-response line; a victim entry waits for its line after the lookup.
function lookup_needs_buffer(e : Entry) : boolean;
var hit : boolean;
    evicting : boolean;
begin
  hit := false;
  evicting := false;
  for u : Way do
    if way[u].state != F_INVALID then
      if way[u].line = tracker[e].line then
        hit := true;
        evicting := way[u].state = F_EVICT;
      end;
    end;
  end;
  if evicting then return false; end;
  if request_victim(tracker[e].line) & FAULT != 27 then return false; end;
  if owes_ack(e) & FAULT != 10 & FAULT != 43 then return false; end;
  if tracker[e].kind = K_EVICT then return tracker[e].dirty; end;
  if hit then return false; end;
  if exists u : Way do way[u].state = F_INVALID end then return false; end;
  if victim_ready() then return false; end;
  return exists u : Way do way[u].state = F_SHARED | way[u].state = F_EXCL end;
end;

startstate
begin
  undefine host_fresh;
  undefine host_dirty;
  undefine ack_line;
  undefine ack_hold;
  undefine deferred;
  undefine l2_fresh;
  undefine l2_dirty;
  undefine way;
  undefine tracker;
  undefine forward;
  undefine which_victim;
  undefine held;
  undefine vack_line;
  undefine vack_hold;
  undefine victim;
  undefine sack_line;
  undefine sack_hold;
  undefine evict_line;
  undefine waiting;
  undefine host_wire;
  undefine request_queue;
  undefine answer_queue;
  undefine gw_wire;
  undefine down;
  undefine up;
  undefine snoop_queue;
  for x : Line do
    host_copy[x] := COPY_I;
    host_dir[x] := COPY_I;
    host_snoop[x] := NO_SNOOP;
    host_conflict[x] := false;
    memory_fresh[x] := true;
    deferred_valid[x] := false;
    l2_copy[x] := L2_I;
    l2_pending[x] := L2_NONE;
  end;
  for e : Entry do
    ack_due[e] := false;
    tracker[e].phase := P_FREE;
  end;
  for v : Way do
    way[v].state := F_INVALID;
  end;
  for b : Buffer do
    buffer_used[b] := false;
    forward_valid[b] := false;
    wait_victim[b] := false;
    held_valid[b] := false;
  end;
  for v : Victim do
    victim[v].state := V_FREE;
    vack_due[v] := false;
  end;
  for w : WbSlot do
    wb_slot_used[w] := false;
    sack_due[w] := false;
  end;
  evict_count := 0;
  early_count := 0;
  waiting_count := 0;
  victim_enable := VICTIM_ENABLE = 1;
  snoop_credits := SNOOP_CREDITS;
  snoop_budget := SNOOP_BUDGET;
  l2_credits := ENTRIES;
  request_budget := REQUEST_BUDGET;
  blocked_used := 0;
  answer_used := 0;
  host_wire.count := 0;
  request_queue.count := 0;
  answer_queue.count := 0;
  gw_wire.count := 0;
  down.count := 0;
  up.count := 0;
  snoop_queue.count := 0;
end;

-- host cores

ruleset x : Line do

  rule "host reads"
    host_snoop[x] = NO_SNOOP & host_copy[x] = COPY_I & !deferred_valid[x]
    & (host_dir[x] != COPY_E | (snoop_credits > 0 & snoop_budget > 0 & host_wire.count < WIRE_DEPTH))
  ==>
  begin
    if host_dir[x] = COPY_E then
      host_snoop[x] := WANT_S;
      snoop_credits := snoop_credits - 1;
      snoop_budget := snoop_budget - 1;
      send_snoop(H_SNP_DATA, x);
    else
      host_copy[x] := COPY_S;
      host_fresh[x] := memory_fresh[x];
      host_dirty[x] := false;
    end;
  end;

  rule "host takes ownership"
    host_snoop[x] = NO_SNOOP & host_copy[x] != COPY_E & !deferred_valid[x]
    & (host_dir[x] = COPY_I | (snoop_credits > 0 & snoop_budget > 0 & host_wire.count < WIRE_DEPTH))
  ==>
  begin
    if host_dir[x] != COPY_I then
      host_snoop[x] := WANT_E;
      snoop_credits := snoop_credits - 1;
      snoop_budget := snoop_budget - 1;
      send_snoop(H_SNP_INV, x);
    else
      if host_copy[x] = COPY_I then
        host_fresh[x] := memory_fresh[x];
      end;
      host_copy[x] := COPY_E;
      host_dirty[x] := false;
    end;
  end;

  rule "host stores"
    host_copy[x] = COPY_E & !(host_fresh[x] & host_dirty[x])
  ==>
  begin
    store(x);
    host_fresh[x] := true;
    host_dirty[x] := true;
  end;

end;

-- host home agent

procedure host_writes_back_own(x : Line);
begin
  if host_copy[x] = COPY_E & host_dirty[x] then
    memory_fresh[x] := host_fresh[x];
  end;
end;

procedure host_answers(m : GwMsg; exclusive : boolean);
begin
  if host_snoop[m.line] != NO_SNOOP then
    host_conflict[m.line] := true;
  end;
  switch m.op
  case G_RD_SHARED:
    host_writes_back_own(m.line);
    if host_copy[m.line] = COPY_E then
      host_copy[m.line] := COPY_S;
      host_dirty[m.line] := false;
    end;
    if exclusive & host_copy[m.line] = COPY_I then
      host_dir[m.line] := COPY_E;
      send_host(H_DATA_E, m.line, m.entry, memory_fresh[m.line], true);
    else
      host_dir[m.line] := COPY_S;
      send_host(H_DATA_S, m.line, m.entry, memory_fresh[m.line], true);
    end;
  case G_RD_OWN:
    host_writes_back_own(m.line);
    host_copy[m.line] := COPY_I;
    undefine host_fresh[m.line];
    undefine host_dirty[m.line];
    host_dir[m.line] := COPY_E;
    send_host(H_DATA_E, m.line, m.entry, memory_fresh[m.line], true);
  case G_UPGRADE:
    host_writes_back_own(m.line);
    host_copy[m.line] := COPY_I;
    undefine host_fresh[m.line];
    undefine host_dirty[m.line];
    host_dir[m.line] := COPY_E;
    send_host(H_GO_E, m.line, m.entry, false, false);
  else
    error "host asked to answer a message that is not a request";
  end;
end;

-- The choice grants DATA_E to a RD_SHARED, or holds a writeback's WB_ACK
-- until the host's own snoop to the line is answered.
ruleset choice : boolean do
  rule "host takes a message from the link"
    gw_wire.count > 0 & host_wire.count < WIRE_DEPTH
    & (choice -> (gw_wire.slot[0].op = G_RD_SHARED
                  | ((gw_wire.slot[0].op = G_WB | gw_wire.slot[0].op = G_VWB | gw_wire.slot[0].op = G_SWB)
                     & host_snoop[gw_wire.slot[0].line] != NO_SNOOP)))
  ==>
  var m : GwMsg;
      x : Line;
  begin
    m := gw_wire.slot[0];
    x := m.line;
    pop_gw(gw_wire);
    switch m.op
    case G_RD_SHARED, G_RD_OWN, G_UPGRADE:
      -- DR-4: no request for a line until the host has completed its writeback
      if exists f : Entry do ack_due[f] & ack_line[f] = x end
         | exists v : Victim do vack_due[v] & vack_line[v] = x end
         | exists w : WbSlot do sack_due[w] & sack_line[w] = x end then
        error "request for a line whose writeback the host has not completed";
      end;
      -- Seeded fault 6 is a host that holds a request behind its own snoop.
      if FAULT = 6 & host_snoop[x] != NO_SNOOP then
        assert !deferred_valid[x] "second request deferred";
        deferred_valid[x] := true;
        deferred[x] := m;
      else
        host_answers(m, choice);
      end;
    case G_WB:
      memory_fresh[x] := m.fresh;
      host_dir[x] := COPY_I;
      assert !ack_due[m.entry] "second writeback from one entry";
      ack_due[m.entry] := true;
      ack_line[m.entry] := x;
      ack_hold[m.entry] := choice;
    case G_SWB:
      memory_fresh[x] := m.fresh;
      host_dir[x] := COPY_I;
      assert !sack_due[m.slot] "second writeback on one write-back tag";
      sack_due[m.slot] := true;
      sack_line[m.slot] := x;
      sack_hold[m.slot] := choice;
    case G_VWB:
      memory_fresh[x] := m.fresh;
      host_dir[x] := COPY_I;
      assert !vack_due[m.victim] "second writeback from one victim entry";
      vack_due[m.victim] := true;
      vack_line[m.victim] := x;
      vack_hold[m.victim] := choice;
    case G_RSP_I, G_RSP_S, G_RSP_I_DATA, G_RSP_S_DATA:
      if host_snoop[x] = NO_SNOOP then
        error "snoop answer with no snoop outstanding";
      end;
      if host_snoop[x] = WANT_E & (m.op = G_RSP_S | m.op = G_RSP_S_DATA) then
        error "SNP_INV answered with a shared copy kept";
      end;
      if is_data(m.op) then
        memory_fresh[x] := m.fresh;
      end;
      if host_conflict[x] then
        -- A request of the GPU came in while the snoop was out, so the answer
        -- may predate the grant. The host keeps the grant's view and asks again.
        host_conflict[x] := false;
      else
        if m.op = G_RSP_S | m.op = G_RSP_S_DATA then
          host_dir[x] := COPY_S;
        else
          host_dir[x] := COPY_I;
        end;
        if host_copy[x] = COPY_I then
          host_fresh[x] := memory_fresh[x];
        end;
        if host_snoop[x] = WANT_E then
          host_copy[x] := COPY_E;
        else
          host_copy[x] := COPY_S;
        end;
        host_dirty[x] := false;
      end;
      host_snoop[x] := NO_SNOOP;
    end;
  end;
end;

ruleset x : Line do
  rule "host answers a deferred request"
    deferred_valid[x] & host_snoop[x] = NO_SNOOP & host_wire.count < WIRE_DEPTH
  ==>
  begin
    host_answers(deferred[x], false);
    deferred_valid[x] := false;
    undefine deferred[x];
  end;
end;

-- The host may hold WB_ACK until its own snoop to the line is answered.
ruleset e : Entry do
  rule "host acknowledges a writeback"
    ack_due[e] & host_wire.count < WIRE_DEPTH
    & (!ack_hold[e] | host_snoop[ack_line[e]] = NO_SNOOP)
  ==>
  begin
    send_host(H_WB_ACK, ack_line[e], e, false, false);
    ack_due[e] := false;
    undefine ack_line[e];
    undefine ack_hold[e];
  end;
end;

ruleset w : WbSlot do
  rule "host acknowledges a write-back slot's writeback"
    sack_due[w] & host_wire.count < WIRE_DEPTH
    & (!sack_hold[w] | host_snoop[sack_line[w]] = NO_SNOOP)
  ==>
  var m : HostMsg;
  begin
    undefine m;
    m.op := H_SWB_ACK;
    m.line := sack_line[w];
    m.slot := w;
    push_host(host_wire, m);
    sack_due[w] := false;
    undefine sack_line[w];
    undefine sack_hold[w];
  end;
end;

ruleset v : Victim do
  rule "host acknowledges a victim writeback"
    vack_due[v] & host_wire.count < WIRE_DEPTH
    & (!vack_hold[v] | host_snoop[vack_line[v]] = NO_SNOOP)
  ==>
  var m : HostMsg;
  begin
    undefine m;
    m.op := H_VWB_ACK;
    m.line := vack_line[v];
    m.victim := v;
    push_host(host_wire, m);
    vack_due[v] := false;
    undefine vack_line[v];
    undefine vack_hold[v];
  end;
end;

-- L2

ruleset x : Line do

  rule "L2 reads shared"
    l2_credits > 0 & request_budget > 0 & up.count < QUEUE_DEPTH & l2_pending[x] = L2_NONE
    & (l2_copy[x] = L2_I | l2_copy[x] = L2_EVICTING)
  ==>
  begin
    l2_credits := l2_credits - 1;
    request_budget := request_budget - 1;
    l2_pending[x] := L2_RD_SHARED;
    send_up(L_RD_SHARED, x, false, false, 0, false, false);
  end;

  rule "L2 reads for ownership"
    l2_credits > 0 & request_budget > 0 & up.count < QUEUE_DEPTH & l2_pending[x] = L2_NONE
    & (l2_copy[x] = L2_I | l2_copy[x] = L2_EVICTING)
  ==>
  begin
    l2_credits := l2_credits - 1;
    request_budget := request_budget - 1;
    l2_pending[x] := L2_RD_OWN;
    send_up(L_RD_OWN, x, false, false, 0, false, false);
  end;

  rule "L2 upgrades"
    l2_credits > 0 & request_budget > 0 & up.count < QUEUE_DEPTH & l2_pending[x] = L2_NONE & l2_copy[x] = L2_S
  ==>
  begin
    l2_credits := l2_credits - 1;
    request_budget := request_budget - 1;
    l2_pending[x] := L2_UPGRADE;
    send_up(L_UPGRADE, x, false, false, 0, false, false);
  end;

  rule "L2 evicts"
    l2_credits > 0 & request_budget > 0 & up.count < QUEUE_DEPTH & l2_pending[x] = L2_NONE
    & (l2_copy[x] = L2_S | l2_copy[x] = L2_E)
  ==>
  begin
    l2_credits := l2_credits - 1;
    request_budget := request_budget - 1;
    if l2_dirty[x] then
      -- a dirty EVICT keeps the line until a BINV or forwarded snoop pulls it
      l2_copy[x] := L2_EVICTING;
      send_up(L_EVICT, x, true, false, 0, false, false);
    else
      l2_copy[x] := L2_I;
      undefine l2_fresh[x];
      undefine l2_dirty[x];
      send_up(L_EVICT, x, false, false, 0, false, false);
    end;
  end;

  rule "L2 stores"
    l2_copy[x] = L2_E & !(l2_fresh[x] & l2_dirty[x])
  ==>
  begin
    store(x);
    l2_fresh[x] := true;
    l2_dirty[x] := true;
  end;

end;

rule "L2 takes a message from the fabric"
  down.count > 0 & up.count < QUEUE_DEPTH
==>
var m : DownMsg;
    x : Line;
    dirty : boolean;
    fresh : boolean;
begin
  m := down.slot[0];
  x := m.line;
  pop_down();
  switch m.op
  case F_FILL_S, F_FILL_E:
    if l2_pending[x] = L2_NONE then
      error "fill with no read outstanding";
    end;

    if m.op = F_FILL_S & l2_pending[x] != L2_RD_SHARED then
      error "FILL_S for an ownership request";
    end;
    if l2_copy[x] = L2_EVICTING then
      error "fill while the L2 still holds a dirty EVICT";
    end;
    if l2_copy[x] = L2_E then
      error "fill of a line the L2 owns";
    end;
    l2_pending[x] := L2_NONE;
    l2_copy[x] := (m.op = F_FILL_S) ? L2_S : L2_E;
    l2_fresh[x] := m.fresh;
    l2_dirty[x] := false;
  case F_GRANT_E:
    if l2_pending[x] != L2_UPGRADE | l2_copy[x] != L2_S then
      error "GRANT_E without the shared copy it upgrades";
    end;

    l2_pending[x] := L2_NONE;
    l2_copy[x] := L2_E;
  case F_SNP_INV, F_SNP_DATA, F_BINV:
    dirty := (l2_copy[x] = L2_E | l2_copy[x] = L2_EVICTING) & l2_dirty[x];
    if !dirty then
      fresh := false;
    else
      fresh := l2_fresh[x];
    end;
    if m.op = F_SNP_DATA & (l2_copy[x] = L2_S | l2_copy[x] = L2_E) then
      send_up(L_SNP_RSP, x, dirty, true, m.buffer, fresh, true);
      l2_copy[x] := L2_S;
      l2_dirty[x] := false;
    else
      if m.op = F_BINV then
        send_up(L_BINV_ACK, x, dirty, false, m.buffer, fresh, true);
      else
        send_up(L_SNP_RSP, x, dirty, false, m.buffer, fresh, true);
      end;
      l2_copy[x] := L2_I;
      undefine l2_fresh[x];
      undefine l2_dirty[x];
    end;
  end;
end;

-- gateway: link ingress

rule "gateway takes a message from the link"
  host_wire.count > 0
==>
var m : HostMsg;
    s : Snoop;
begin
  m := host_wire.slot[0];
  pop_host(host_wire);
  switch m.op
  case H_SNP_INV, H_SNP_DATA:
    assert snoop_queue.count < SNOOP_CREDITS "snoop without a credit";
    s.kind := (m.op = H_SNP_INV) ? SNOOP_INV : SNOOP_DATA;
    s.line := m.line;
    snoop_queue.slot[snoop_queue.count] := s;
    snoop_queue.count := snoop_queue.count + 1;
  case H_GO_E, H_DATA_S, H_DATA_E:
    alias t : tracker[m.entry] do
      if t.phase != P_SENT then
        error "host answer for an entry that has no request out";
      end;
      if (m.op = H_GO_E) != (t.request = G_UPGRADE) then
        error "host answer does not match the request";
      end;
      if m.op = H_DATA_S & t.request != G_RD_SHARED then
        error "DATA_S for an ownership request";
      end;
      if m.line != t.line then
        error "host answer for another line";
      end;
      t.phase := P_FILL;
      t.grant := (m.op = H_DATA_S) ? COPY_S : COPY_E;
      if m.op != H_GO_E then
        t.fill_fresh := m.fresh;
      end;
    end;
  case H_WB_ACK:
    if tracker[m.entry].phase = P_FREE then
      error "WB_ACK for a free entry";
    end;
    if tracker[m.entry].writeback != WB_ACK_WAIT then
      error "WB_ACK with no writeback on the link";
    end;
    tracker[m.entry].writeback := WB_IDLE;
    if FAULT = 1 & !tracker[m.entry].resolved then
      resolve(m.entry);
    end;
  case H_SWB_ACK:
    if !wb_slot_used[m.slot] then
      error "WB_ACK for a write-back slot that is not in use";
    end;
    wb_slot_used[m.slot] := false;
    if FAULT != 44 then
      wake_any();
    end;
  case H_VWB_ACK:
    -- seeded fault 47: link ingress takes WB_ACK only with a write-back slot's tag
    if FAULT = 47 then return; end;
    if victim[m.victim].state != V_WB_SENT then
      error "WB_ACK for a victim entry with no writeback on the link";
    end;
    victim_frees(m.victim);
  end;
end;

-- gateway: snoop admission and the filter pipeline

rule "snoop enters the pipeline"
  snoop_queue.count > 0 & blocked_used < BLOCKED_SLOTS & answer_used < ANSWER_SLOTS & buffer_free()
==>
var s : Snoop;
    b : Buffer;
    skip : EntrySet;
begin
  s := snoop_queue.slot[0];
  for i := 0 to SNOOP_CREDITS-2 do
    if i + 1 < snoop_queue.count then
      snoop_queue.slot[i] := snoop_queue.slot[i+1];
    end;
  end;
  snoop_queue.count := snoop_queue.count - 1;
  undefine snoop_queue.slot[snoop_queue.count];
  snoop_credits := snoop_credits + 1;

  -- arrival stamps
  for e : Entry do
    if live(e) then
      if tracker[e].ahead > 0 then
        tracker[e].ahead := tracker[e].ahead - 1;
      end;
      if tracker[e].line = s.line then
        tracker[e].older_snoop := false;
      end;
    end;
  end;

  blocked_used := blocked_used + 1;
  answer_used := answer_used + 1;
  b := first_free_buffer();
  buffer_used[b] := true;
  for f : Entry do skip[f] := false; end;
  handle_snoop(s, b, skip);
end;

ruleset e : Entry do
  rule "blocked snoop replays"
    (tracker[e].phase = P_REPLAY | tracker[e].phase = P_READY)
    & tracker[e].blocked_count > 0 & answer_used < ANSWER_SLOTS & buffer_free()
  ==>
  var s : Snoop;
      b : Buffer;
      skip : EntrySet;
  begin
    s := tracker[e].blocked[0];
    for i : 0..BLOCKED_SLOTS-1 do
      if i + 1 < tracker[e].blocked_count then
        tracker[e].blocked[i] := tracker[e].blocked[i+1];
      end;
    end;
    tracker[e].blocked_count := tracker[e].blocked_count - 1;
    undefine tracker[e].blocked[tracker[e].blocked_count];
    answer_used := answer_used + 1;
    b := first_free_buffer();
    buffer_used[b] := true;
    for f : Entry do skip[f] := (f = e); end;
    handle_snoop(s, b, skip);
  end;
end;

-- gateway: fabric ingress

-- R1: the request takes an entry, or a clean EVICT an EVICT slot
function allocatable(m : UpMsg) : boolean;
begin
  if exists f : Entry do tracker[f].phase = P_FREE end then return true; end;
  return m.op = L_EVICT & !m.dirty & evict_count < EVICT_SLOTS
         & (FAULT = 41 | !exists f : Entry do live(f) & tracker[f].line = m.line end);
end;

function r1_can_allocate() : boolean;
begin
  if LIFETIME = 0 | waiting_count = 0 then return false; end;
  return allocatable(waiting[0]);
end;

procedure allocate(m : UpMsg);
var e : Entry;
    found : boolean;
begin
  if LIFETIME = 1 & m.op = L_EVICT & !m.dirty & evict_count < EVICT_SLOTS
     & (FAULT = 41 | !exists f : Entry do live(f) & tracker[f].line = m.line end) then
    evict_line[evict_count] := m.line;
    evict_count := evict_count + 1;
    l2_credits := l2_credits + 1;
    return;
  end;
  found := false;
  for f : Entry do
    if !found & tracker[f].phase = P_FREE then
      found := true;
      e := f;
    end;
  end;
  assert found "request without a credit";
  alias t : tracker[e] do
    undefine t;
    switch m.op
    case L_RD_SHARED: t.kind := K_RD_SHARED;
    case L_RD_OWN: t.kind := K_RD_OWN;
    case L_UPGRADE: t.kind := K_UPGRADE;
    else t.kind := K_EVICT;
    end;
    t.line := m.line;
    if m.op = L_EVICT then
      t.dirty := m.dirty;
    end;
    t.ahead := snoop_queue.count;
    t.older_snoop := exists i : 0..SNOOP_CREDITS-1 do
      i < snoop_queue.count & snoop_queue.slot[i].line = m.line end;
    t.writeback := WB_IDLE;
    t.resolved := false;
    t.installed := false;
    t.early := false;
    t.evicts_ahead := evict_count;
    t.blocked_count := 0;
    t.phase := P_LOOKUP;
    for f : Entry do
      if f != e & live(f) & tracker[f].line = m.line then
        t.phase := P_WAIT;
        t.wait_for := f;
      end;
    end;
    -- R1 does not match the victims, so a request meets one at its lookup
    -- (rule 16). Seeded fault 26 matches them here, ahead of rule 3.
    if FAULT = 26 & request_victim(m.line) then
      t.phase := P_WAIT_VICTIM;
      undefine t.wait_for;
    end;
  end;
end;

-- The head of the request queue (or R0) waits in R1 until it finds a free
-- entry, or for a clean EVICT with no live entry of its line a free slot.
-- R1 allocates in the cycle after an entry frees, long before a credit
-- returned then can bring another request to R0, so the fabric ingress
-- takes nothing while R1 can allocate.
rule "R1 allocates"
  r1_can_allocate()
==>
begin
  allocate(waiting[0]);
  for i : 0..REQUEST_QUEUE do
    if i + 1 < waiting_count then
      waiting[i] := waiting[i+1];
    end;
  end;
  waiting_count := waiting_count - 1;
  undefine waiting[waiting_count];
end;

-- A clean EVICT in a slot looks up ahead of every entry allocated after it.
-- Its credit went back when it took the slot.
rule "EVICT slot looks up the filter"
  LIFETIME = 1 & evict_count > 0
==>
var x : Line;
begin
  x := evict_line[0];
  for i : 0..EVICT_SLOTS-1 do
    if i + 1 < evict_count then
      evict_line[i] := evict_line[i+1];
    end;
  end;
  evict_count := evict_count - 1;
  undefine evict_line[evict_count];
  for e : Entry do
    if live(e) then
      if tracker[e].evicts_ahead > 0 then
        tracker[e].evicts_ahead := tracker[e].evicts_ahead - 1;
      end;
    end;
  end;
  for u : Way do
    if way[u].state != F_INVALID then
      if way[u].line = x then
        switch way[u].state
        case F_SHARED, F_EXCL:
          way[u].state := F_INVALID;
          undefine way[u].line;
          undefine way[u].owner;
        case F_PEND:
          error "an EVICT slot's lookup found its line pending";
        else
          -- a victim way: its entry's claim removes the line
        end;
      end;
    end;
  end;
end;

rule "gateway takes a message from the L2"
  up.count > 0 & !r1_can_allocate()
==>
var m : UpMsg;
    e : Entry;
    found : boolean;
    op : GwOp;
begin
  m := up.slot[0];
  pop_up();
  switch m.op
  case L_RD_SHARED, L_RD_OWN, L_UPGRADE, L_EVICT:
    if LIFETIME = 1 then
      -- R0 never waits: the request goes to R1 or the request queue
      if waiting_count = 0 & allocatable(m) then
        allocate(m);
      elsif waiting_count > REQUEST_QUEUE then
        error "R0 holds a request with R1 and the request queue full";
      else
        waiting[waiting_count] := m;
        waiting_count := waiting_count + 1;
      end;
    else
      allocate(m);
    end;
  case L_SNP_RSP:
    if !forward_valid[m.buffer] then
      error "snoop answer from the L2 with no forwarded snoop";
    end;
    if forward[m.buffer].line != m.line then
      error "snoop answer from the L2 for another line";
    end;
    if forward[m.buffer].kind = SNOOP_INV then
      if m.shared then
        error "L2 kept a copy after SNP_INV";
      end;
      op := m.dirty ? G_RSP_I_DATA : G_RSP_I;
    else
      if m.dirty then
        op := m.shared ? G_RSP_S_DATA : G_RSP_I_DATA;
      else
        op := m.shared ? G_RSP_S : G_RSP_I;
      end;
    end;
    forward_valid[m.buffer] := false;
    undefine forward[m.buffer];
    if wait_victim[m.buffer] then
      answer_after(op, m.line, m.buffer, m.fresh, m.dirty, which_victim[m.buffer]);
      wait_victim[m.buffer] := false;
      undefine which_victim[m.buffer];
    else
      answer(op, m.line, m.buffer, m.fresh, m.dirty);
      if !m.dirty then
        buffer_used[m.buffer] := false;
      end;
    end;
  case L_BINV_ACK:
    found := false;
    for v : Victim do
      if !found & victim[v].state = V_BINV_SENT then
        if victim[v].buffer = m.buffer then
          found := true;
          if m.line != victim[v].line then
            error "back-invalidate answer for another line";
          end;
          if m.dirty then
            victim[v].state := V_WB;
            victim[v].wb_fresh := m.fresh;
          else
            buffer_used[m.buffer] := false;
            victim_frees(v);
          end;
        end;
      end;
    end;
    if found then return; end;
    e := entry_of_buffer(m.buffer);
    alias t : tracker[e] do
      if m.line != t.victim then
        error "back-invalidate answer for another line";
      end;
      if m.dirty then
        t.writeback := WB_PENDING;
        t.wb_fresh := m.fresh;
        if FAULT = 5 then
          resolve(e);
          t.victim := m.line;
        end;
      else
        t.writeback := WB_IDLE;
        buffer_used[t.buffer] := false;
        undefine t.buffer;
        if LIFETIME = 1 & FAULT != 46 then
          wb_slot_used[t.wb_slot] := false;
          undefine t.wb_slot;
          wake_any();
        end;
        resolve(e);
      end;
    end;
  end;
end;

-- gateway: tracker

-- A BINV of the line is not yet queued, or not yet answered to the gateway.
function binv_outstanding(x : Line) : boolean;
begin
  return exists v : Victim do
           (victim[v].state = V_BINV | victim[v].state = V_BINV_SENT) & victim[v].line = x end
       | exists e : Entry do
           live(e) & tracker[e].writeback = WB_BINV & tracker[e].victim = x end;
end;

ruleset e : Entry do

  rule "entry looks up the filter"
    tracker[e].phase = P_LOOKUP & (buffer_free() | !lookup_needs_buffer(e))
    & (LIFETIME = 0 | FAULT = 42 | tracker[e].evicts_ahead = 0)
    & (LIFETIME = 0 | FAULT = 46 | wb_slot_free() | !lookup_needs_buffer(e))
  ==>
  var hit : boolean;
      w : Way;
      free : boolean;
      victim_found : boolean;
      v : Way;
      vfree : boolean;
  begin
    alias t : tracker[e] do
      -- answer stamp: a snoop answer already queued may carry this line's dirty data
      t.answers_ahead := answer_queue.count;
      if FAULT = 28 then
        -- an answer that waits for its victim is left out of the count
        for i := 0 to WIRE_DEPTH-1 do
          if i < answer_queue.count then
            if answer_queue.slot[i].waits then
              t.answers_ahead := t.answers_ahead - 1;
            end;
          end;
        end;
      end;

      -- rule 16: the line is a victim still held in the victim buffer
      if request_victim(t.line) & FAULT != 27 then
        t.phase := P_WAIT_VICTIM;
        return;
      end;

      -- rule 8: a victim of the base path is named by nothing once its way is claimed
      if owes_ack(e) & FAULT != 10 & FAULT != 43 & LIFETIME = 1 then
        -- waits until an entry retires or a write-back slot frees
        t.phase := P_WAIT;
        undefine t.wait_for;
        return;
      end;
      if owes_ack(e) & FAULT != 10 & LIFETIME = 0 then
        for f : Entry do
          if f != e & live(f) & tracker[f].writeback = WB_ACK_WAIT then
            t.phase := P_WAIT;
            t.wait_for := f;
          end;
        end;
        return;
      end;

      hit := false;
      for u : Way do
        if !hit & way[u].state != F_INVALID then
          if way[u].line = t.line then
            hit := true;
            w := u;
          end;
        end;
      end;

      if hit & way[w].state = F_EVICT then
        -- the line is another entry's victim
        t.phase := P_WAIT;
        t.wait_for := way[w].owner;
      elsif hit & way[w].state = F_PEND then
        error "two entries reserved one line";
      elsif t.kind = K_EVICT then
        if hit then
          way[w].state := F_INVALID;
          undefine way[w].line;
          undefine way[w].owner;
        end;
        if !t.dirty then
          t.resolved := true;
          t.phase := P_REPLAY;
        else
          t.buffer := first_free_buffer();
          buffer_used[t.buffer] := true;
          take_wb_slot(e);
          t.victim := t.line;
          t.writeback := WB_BINV;
          t.phase := P_VICTIM;
          send_down(F_BINV, t.line, t.buffer, false, true, false);
        end;
      elsif hit then
        if t.kind = K_UPGRADE & way[w].state = F_EXCL then
          error "upgrade of a line the filter shows exclusive";
        end;
        if t.kind = K_UPGRADE & way[w].state = F_SHARED then
          t.looked_upgrade := true;
          t.held := true;
        else
          t.looked_upgrade := false;
          t.held := false;
        end;
        way[w].state := F_PEND;
        way[w].owner := e;
        t.phase := P_READY;
      else
        t.looked_upgrade := false;
        t.held := false;
        free := false;
        for u : Way do
          if !free & way[u].state = F_INVALID then
            free := true;
            w := u;
          end;
        end;
        victim_found := false;
        for u : Way do
          -- seeded fault 29 may also pick a way reserved for another entry's read
          if !victim_found & (way[u].state = F_SHARED | way[u].state = F_EXCL
                              | (FAULT = 29 & way[u].state = F_PEND & victim_ready())) then
            victim_found := true;
            v := u;
          end;
        end;
        if free then
          way[w].state := F_PEND;
          way[w].line := t.line;
          way[w].owner := e;
          t.phase := P_READY;
        elsif victim_found & victim_ready() then
          -- set conflict, victim buffer: the way is the entry's at once
          vfree := false;
          for u : Victim do
            if !vfree & !busy(u) then
              vfree := true;
              undefine victim[u];
              victim[u].state := V_BINV;
              victim[u].line := way[v].line;
            end;
          end;
          way[v].line := t.line;
          way[v].state := F_PEND;
          way[v].owner := e;
          t.phase := P_READY;
        elsif victim_found then
          -- set conflict, base path
          t.victim := way[v].line;
          way[v].state := F_EVICT;
          way[v].owner := e;
          t.buffer := first_free_buffer();
          buffer_used[t.buffer] := true;
          take_wb_slot(e);
          t.writeback := WB_BINV;
          t.phase := P_VICTIM;
          send_down(F_BINV, t.victim, t.buffer, false, true, false);
        elsif !victim_found then
          t.phase := P_WAIT;
          undefine t.wait_for;
        end;
      end;
    end;
  end;

  rule "entry queues its writeback"
    LIFETIME = 0 & live(e) & tracker[e].writeback = WB_PENDING & request_queue.count < WIRE_DEPTH
  ==>
  var m : GwMsg;
  begin
    undefine m;
    m.op := G_WB;
    m.line := tracker[e].victim;
    m.entry := e;
    m.buffer := tracker[e].buffer;
    m.fresh := tracker[e].wb_fresh;
    undefine tracker[e].wb_fresh;
    push_gw(request_queue, m);
    tracker[e].writeback := WB_QUEUED;
  end;

  rule "entry queues its writeback with its write-back slot"
    LIFETIME = 1 & live(e) & tracker[e].writeback = WB_PENDING & request_queue.count < WIRE_DEPTH
    & (FAULT != 46 | wb_slot_free())
  ==>
  var m : GwMsg;
      found : boolean;
  begin
    undefine m;
    m.op := G_SWB;
    if FAULT = 46 then
      found := false;
      for s : WbSlot do
        if !found & !wb_slot_used[s] then
          found := true;
          m.slot := s;
          wb_slot_used[s] := true;
        end;
      end;
    else
      m.slot := tracker[e].wb_slot;
      undefine tracker[e].wb_slot;
    end;
    m.line := tracker[e].victim;
    m.entry := e;
    m.buffer := tracker[e].buffer;
    m.fresh := tracker[e].wb_fresh;
    undefine tracker[e].wb_fresh;
    push_gw(request_queue, m);
    tracker[e].writeback := WB_QUEUED;
  end;

  rule "entry is sent to the host"
    tracker[e].phase = P_READY & tracker[e].kind != K_EVICT
    & (tracker[e].ahead = 0 | FAULT = 2)
    & (tracker[e].answers_ahead = 0 | FAULT = 8)
    & tracker[e].blocked_count = 0 & request_queue.count < WIRE_DEPTH
  ==>
  var m : GwMsg;
  begin
    alias t : tracker[e] do
      assert !t.older_snoop "request sent ahead of an older snoop to its line";
      undefine m;
      switch t.kind
      case K_RD_SHARED: m.op := G_RD_SHARED;
      case K_RD_OWN: m.op := G_RD_OWN;
      else
        m.op := (t.looked_upgrade & (t.held | FAULT = 3)) ? G_UPGRADE : G_RD_OWN;
      end;
      m.line := t.line;
      m.entry := e;
      t.request := m.op;
      push_gw(request_queue, m);
      t.phase := P_SENT;
    end;
  end;

  rule "fill or grant goes to the L2"
    tracker[e].phase = P_FILL & down.count < QUEUE_DEPTH
  ==>
  begin
    alias t : tracker[e] do
      -- The L2 would give up the new copy to the older BINV.
      if binv_outstanding(t.line) then
        error "fill or grant queued behind an unanswered back-invalidate of its line";
      end;
      if t.request = G_UPGRADE then
        send_down(F_GRANT_E, t.line, 0, false, false, false);
      elsif t.grant = COPY_S then
        send_down(F_FILL_S, t.line, 0, t.fill_fresh, false, true);
      else
        send_down(F_FILL_E, t.line, 0, t.fill_fresh, false, true);
      end;
      undefine t.fill_fresh;
      t.phase := (FAULT = 7) ? P_REPLAY : P_INSTALL;
      if LIFETIME = 1 & (early_count < EARLY_CREDITS | FAULT = 45) then
        t.early := true;
        early_count := early_count + 1;
        l2_credits := l2_credits + 1;
      end;
    end;
  end;

  rule "entry installs its line"
    (tracker[e].phase = P_INSTALL | (FAULT = 7 & tracker[e].phase = P_REPLAY & tracker[e].blocked_count = 0))
    & !tracker[e].installed & tracker[e].kind != K_EVICT
  ==>
  var found : boolean;
  begin
    found := false;
    for v : Way do
      if way[v].state = F_PEND then
        if way[v].owner = e then
          found := true;
          way[v].state := (tracker[e].grant = COPY_S) ? F_SHARED : F_EXCL;
          undefine way[v].owner;
        end;
      end;
    end;
    assert found "install without a pending way";
    tracker[e].installed := true;
    tracker[e].phase := P_REPLAY;
  end;

  rule "entry retires"
    tracker[e].phase = P_REPLAY & tracker[e].blocked_count = 0 & tracker[e].writeback = WB_IDLE
    & (tracker[e].installed | tracker[e].kind = K_EVICT)
  ==>
  begin
    retire(e);
  end;

end;

-- gateway: victim buffer

ruleset v : Victim do

  rule "victim sends its back-invalidate"
    victim[v].state = V_BINV & buffer_free() & down.count < QUEUE_DEPTH
  ==>
  begin
    victim[v].buffer := first_free_buffer();
    buffer_used[victim[v].buffer] := true;
    send_down(F_BINV, victim[v].line, victim[v].buffer, false, true, false);
    victim[v].state := V_BINV_SENT;
  end;

  rule "victim queues its writeback"
    victim[v].state = V_WB & request_queue.count < WIRE_DEPTH
  ==>
  var m : GwMsg;
  begin
    undefine m;
    m.op := G_VWB;
    m.line := victim[v].line;
    m.victim := v;
    m.buffer := victim[v].buffer;
    m.fresh := victim[v].wb_fresh;
    undefine victim[v].wb_fresh;
    push_gw(request_queue, m);
    victim[v].state := V_WB_QUEUED;
  end;

end;

ruleset b : Buffer do
  rule "held answer joins the answer order"
    FAULT = 28 & held_valid[b]
  ==>
  begin
    if !held[b].waits then
      push_gw(answer_queue, held[b]);
      held_valid[b] := false;
      undefine held[b];
    end;
  end;
end;

-- Software may clear and set VICTIM_CTRL[0] at any time.
rule "software writes the victim buffer enable"
  VICTIM_TOGGLE = 1
==>
begin
  victim_enable := !victim_enable;
end;

-- gateway: link egress

rule "request or writeback leaves on the link"
  request_queue.count > 0 & gw_wire.count < WIRE_DEPTH & has_credit(request_queue.slot[0].op)
==>
var m : GwMsg;
begin
  m := request_queue.slot[0];
  pop_gw(request_queue);
  push_gw(gw_wire, m);
  if m.op = G_WB then
    alias t : tracker[m.entry] do
      buffer_used[m.buffer] := false;
      undefine t.buffer;
      t.writeback := WB_ACK_WAIT;
      if FAULT != 1 & FAULT != 5 then
        resolve(m.entry);
      end;
    end;
  end;
  if m.op = G_SWB then
    -- the entry goes on without waiting for WB_ACK
    alias t : tracker[m.entry] do
      buffer_used[m.buffer] := false;
      undefine t.buffer;
      t.writeback := WB_IDLE;
      resolve(m.entry);
    end;
  end;
  if m.op = G_VWB then
    buffer_used[m.buffer] := false;
    undefine victim[m.victim].buffer;
    victim[m.victim].state := V_WB_SENT;
    victim_resolves(m.victim);
  end;
end;

rule "snoop answer leaves on the link"
  answer_queue.count > 0 & gw_wire.count < WIRE_DEPTH & has_credit(answer_queue.slot[0].op)
  & !answer_queue.slot[0].waits
==>
var m : GwMsg;
begin
  m := answer_queue.slot[0];
  pop_gw(answer_queue);
  push_gw(gw_wire, m);
  answer_used := answer_used - 1;
  for e : Entry do
    if live(e) & !isundefined(tracker[e].answers_ahead) then
      if tracker[e].answers_ahead > 0 then
        tracker[e].answers_ahead := tracker[e].answers_ahead - 1;
      end;
    end;
  end;
  if !isundefined(m.buffer) then
    buffer_used[m.buffer] := false;
  end;
end;

-- properties

invariant "single writer, multiple readers"
  forall x : Line do
    (l2_copy[x] = L2_E -> host_copy[x] = COPY_I)
    & (host_copy[x] = COPY_E -> (l2_copy[x] = L2_I | l2_copy[x] = L2_EVICTING))
  end;

invariant "every copy holds the latest data"
  forall x : Line do
    ((l2_copy[x] = L2_S | l2_copy[x] = L2_E) -> l2_fresh[x])
    & (host_copy[x] != COPY_I -> host_fresh[x])
  end;

-- rule 13: at most one place names a victim line
invariant "a victim line is in no filter way and in one victim entry"
  forall v : Victim do
    busy(v) ->
      (forall u : Way do way[u].state != F_INVALID -> way[u].line != victim[v].line end
       & forall w : Victim do (w != v & busy(w)) -> victim[w].line != victim[v].line end)
  end;

-- The checker is run with deadlock detection on stuck states, so a run that
-- stops anywhere but here is a deadlock.
rule "every snoop and request is answered"
  forall x : Line do
    host_snoop[x] = NO_SNOOP & l2_pending[x] = L2_NONE & l2_copy[x] != L2_EVICTING
  end
  & forall e : Entry do tracker[e].phase = P_FREE & !ack_due[e] end
  & forall v : Victim do !busy(v) & !vack_due[v] end
  & forall b : Buffer do !held_valid[b] end
  & forall w : WbSlot do !wb_slot_used[w] & !sack_due[w] end
  & evict_count = 0 & waiting_count = 0

==>
begin
end;
