-- Plainsong-HDM pipeline model

const
  -- each fix, false selects the rule as first written
  FIX_DR3 : true;
  FIX_DR4_STORAGE : true;
  FIX_DR4_PASS : true;
  FIX_U1 : true;
  FIX_U6 : true;
  FIX_U10 : true;

  -- open question: the link layer keeps its last Req credit for BIConflict
  HOST_KEEPS_CONFLICT_CREDIT : false;

  -- size
  LINES : 2;
  WAYS : 1;
  MT_DEPTH : 3;
  RWD_KEEP : 1;
  BI_CAP : 2;
  REQUESTS : 3;
  VERSIONS : 1;

  -- credits and queue depths
  CREDITS : 2;
  SUBCHANNEL_DEPTH : 2;
  NDR_DEPTH : 2;
  WRITEBACK_DEPTH : 2;
  TRACKER_DEPTH : 2;
  S2M_DEPTH : 3;
  MEDIA_DEPTH : 4;

type
  line_t : scalarset(LINES);
  way_t : 0..WAYS-1;
  entry_t : 0..MT_DEPTH-1;
  version_t : 0..VERSIONS;
  epoch_t : 0..1;
  channel_t : enum { CH_REQ, CH_RWD, CH_BIRSP };

  opcode_t : enum {
    MEM_RD, MEM_INV, BI_CONFLICT, MEM_WR, BIRSP_I,
    DRS, CMP, CMP_E, BI_CONFLICT_ACK, BISNP_INV
  };
  meta_t : enum { META_I, META_S, META_A };

  message_t : record
    opcode : opcode_t;
    line : line_t;
    meta : meta_t;
    version : version_t;
    expected : version_t;
    tag : entry_t;
    media_done : boolean;
  end;

  queue_t : record
    slots : array [0..CREDITS-1] of message_t;
    count : 0..CREDITS;
  end;

  s2m_fifo_t : record
    slots : array [0..S2M_DEPTH-1] of message_t;
    count : 0..S2M_DEPTH;
  end;

  -- a message in stages 1 to 4
  stage_t : record
    valid : boolean;
    message : message_t;
    replay : boolean;
    entry : entry_t;
    match : array [entry_t] of boolean;
  end;

  kind_t : enum { WRITE_IN_FLIGHT, PENDING_BI, HELD_REQ, HELD_WRITE, REPLAYING };

  table_entry_t : record
    valid : boolean;
    kind : kind_t;
    line : line_t;
    opcode : opcode_t;
    meta : meta_t;
    version : version_t;
    order : 0..MT_DEPTH-1;
    sent : boolean;
  end;

  subchannel_request_t : record
    write : boolean;
    line : line_t;
    version : version_t;
    epoch : epoch_t;
    entry : entry_t;
    before_conflict : boolean;
  end;

  media_op_t : record
    request : subchannel_request_t;
    done : boolean;
  end;

  resource_t : enum {
    USES_ENTRY, USES_REQUEST_ENTRY, USES_BI_SLOT, USES_WRITEBACK,
    USES_SUBCHANNEL, USES_NDR, USES_TRACKER
  };

  tracker_state_t : enum { WAIT_SWITCH, WAIT_DRAIN };

  tracker_entry_t : record
    line : line_t;
    state : tracker_state_t;
    epoch : epoch_t;
    wait_write : boolean;
  end;

  -- host
  cache_t : enum { H_I, H_S, H_E };
  request_t : enum { REQ_NONE, REQ_RD_I, REQ_RD_S, REQ_RD_A, REQ_INV_A };
  snoop_t : enum { SNOOP_NONE, SNOOP_CONFLICT, SNOOP_CURRENT, SNOOP_OLD };

  host_line_t : record
    cache : cache_t;
    dirty : boolean;
    version : version_t;
    request : request_t;
    writeback : boolean;
    snoop : snoop_t;
    completed_first : boolean;
  end;

var
  -- link, one ordered queue for each channel
  link : array [channel_t] of queue_t;
  credits : array [channel_t] of 0..CREDITS;
  s2m_response : s2m_fifo_t;
  s2m_bisnp : s2m_fifo_t;

  -- ingress
  receive : array [channel_t] of queue_t;
  replay_slot : stage_t;
  round_robin_rwd : boolean;
  lost : boolean;

  -- stages 1 to 4
  stage : array [1..4] of stage_t;

  -- match table
  table : array [entry_t] of table_entry_t;
  ordered_version : array [line_t] of version_t;

  -- snoop filter, one set of one bank
  filter : array [way_t] of record valid : boolean; line : line_t; end;
  victim_pointer : way_t;
  writeback_count : 0..WRITEBACK_DEPTH;

  -- egress
  subchannel : array [0..SUBCHANNEL_DEPTH-1] of subchannel_request_t;
  subchannel_count : 0..SUBCHANNEL_DEPTH;
  ndr : array [0..NDR_DEPTH-1] of message_t;
  ndr_count : 0..NDR_DEPTH;
  current_epoch : epoch_t;
  read_count : array [epoch_t] of 0..MEDIA_DEPTH;
  tracker : array [0..TRACKER_DEPTH-1] of tracker_entry_t;
  tracker_count : 0..TRACKER_DEPTH;

  -- subchannel controller
  media_ops : array [0..MEDIA_DEPTH-1] of media_op_t;
  media_count : 0..MEDIA_DEPTH;
  media : array [line_t] of version_t;

  -- host
  host : array [line_t] of host_line_t;
  latest_version : array [line_t] of version_t;
  host_bi_tag : array [line_t] of entry_t;
  budget : 0..REQUESTS;
  finished : boolean;

-- Queue procedures

procedure queue_push(var queue : queue_t; message : message_t);
begin
  assert queue.count < CREDITS "queue overflow";
  queue.slots[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure queue_remove(var queue : queue_t; position : 0..CREDITS-1);
begin
  for i := 0 to CREDITS - 2 do
    if i >= position & i + 1 < queue.count then
      queue.slots[i] := queue.slots[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.slots[queue.count];
end;

procedure s2m_push(var fifo : s2m_fifo_t; message : message_t);
begin
  assert fifo.count < S2M_DEPTH "S2M channel overflow";
  fifo.slots[fifo.count] := message;
  fifo.count := fifo.count + 1;
end;

procedure s2m_pop(var fifo : s2m_fifo_t);
begin
  for i := 0 to S2M_DEPTH - 2 do
    if i + 1 < fifo.count then
      fifo.slots[i] := fifo.slots[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.slots[fifo.count];
end;

procedure ndr_push(message : message_t);
begin
  assert ndr_count < NDR_DEPTH "NDR queue overflow";
  ndr[ndr_count] := message;
  ndr_count := ndr_count + 1;
end;

function make_message(opcode : opcode_t; line : line_t) : message_t;
var message : message_t;
begin
  undefine message;
  message.opcode := opcode;
  message.line := line;
  return message;
end;

function is_request(opcode : opcode_t) : boolean;
begin
  return opcode = MEM_RD | opcode = MEM_INV;
end;

-- Stage contents

function allocating(message : message_t) : boolean;
begin
  return is_request(message.opcode) & message.meta != META_I;
end;

function changes_filter(message : message_t) : boolean;
begin
  return allocating(message) | message.opcode = MEM_WR;
end;

function needs(resource : resource_t; message : message_t; replay : boolean) : boolean;
begin
  switch resource
  case USES_ENTRY:
    return !replay & (is_request(message.opcode) | message.opcode = MEM_WR);
  case USES_REQUEST_ENTRY:
    return !replay & is_request(message.opcode);
  case USES_BI_SLOT:
    return allocating(message);
  case USES_WRITEBACK:
    return changes_filter(message);
  case USES_SUBCHANNEL:
    return message.opcode = MEM_RD | message.opcode = MEM_WR;
  case USES_NDR:
    return message.opcode = MEM_INV;
  case USES_TRACKER:
    return message.opcode = BI_CONFLICT;
  end;
  return false;
end;

-- Messages in stages 1 to 4 that hold a reservation
function staged(resource : resource_t) : 0..4;
var count : 0..4;
begin
  count := 0;
  for s := 1 to 4 do
    if stage[s].valid then
      if needs(resource, stage[s].message, stage[s].replay) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Match table

function entries_used() : 0..MT_DEPTH;
var count : 0..MT_DEPTH;
begin
  count := 0;
  for e : entry_t do
    if table[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function request_entries_used() : 0..MT_DEPTH;
var count : 0..MT_DEPTH;
begin
  count := 0;
  for e : entry_t do
    if table[e].valid
       & (table[e].kind = PENDING_BI | table[e].kind = HELD_REQ
          | (table[e].kind = REPLAYING & table[e].opcode != MEM_WR)) then
      count := count + 1;
    end;
  end;
  return count;
end;

function pending_count() : 0..MT_DEPTH;
var count : 0..MT_DEPTH;
begin
  count := 0;
  for e : entry_t do
    if table[e].valid & table[e].kind = PENDING_BI then
      count := count + 1;
    end;
  end;
  return count;
end;

function line_has(line : line_t; kind : kind_t) : boolean;
begin
  return exists e : entry_t do
    table[e].valid & table[e].line = line & table[e].kind = kind
  end;
end;

function held_on_line(line : line_t) : 0..MT_DEPTH;
var count : 0..MT_DEPTH;
begin
  count := 0;
  for e : entry_t do
    if table[e].valid & table[e].line = line
       & (table[e].kind = HELD_REQ | table[e].kind = HELD_WRITE | table[e].kind = REPLAYING) then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_entry() : entry_t;
var found : boolean;
var result : entry_t;
begin
  found := false;
  for e : entry_t do
    if !found & !table[e].valid then
      found := true;
      result := e;
    end;
  end;
  assert found "match table overflow";
  return result;
end;

-- Remove an entry from its line's replay order.
procedure leave_order(entry : entry_t);
begin
  for e : entry_t do
    if e != entry & table[e].valid & table[e].line = table[entry].line
       & (table[e].kind = HELD_REQ | table[e].kind = HELD_WRITE | table[e].kind = REPLAYING)
       & table[e].order > table[entry].order then
      table[e].order := table[e].order - 1;
    end;
  end;
end;

procedure free(entry : entry_t);
begin
  undefine table[entry];
  table[entry].valid := false;
end;

-- Forward an entry allocated at the decision to the two requests behind it.
procedure forward(entry : entry_t; line : line_t);
begin
  for s := 2 to 3 do
    if stage[s].valid & stage[s].message.opcode != BI_CONFLICT & stage[s].message.line = line then
      stage[s].match[entry] := true;
    end;
  end;
end;

-- Snoop filter

function filter_hit(line : line_t) : boolean;
begin
  return exists w : way_t do filter[w].valid & filter[w].line = line end;
end;

-- Sets evicted, and the victim line, when the allocation evicts.
procedure filter_allocate(line : line_t; var evicted : boolean; var victim : line_t);
var found : boolean;
begin
  evicted := false;
  if !filter_hit(line) then
    found := false;
    for w : way_t do
      if !found & !filter[w].valid then
        found := true;
        filter[w].valid := true;
        filter[w].line := line;
      end;
    end;
    if !found then
      evicted := true;
      victim := filter[victim_pointer].line;
      filter[victim_pointer].line := line;
      victim_pointer := (victim_pointer + 1) % WAYS;
    end;
  end;
  assert writeback_count < WRITEBACK_DEPTH "filter write-back queue overflow";
  writeback_count := writeback_count + 1;
end;

procedure filter_remove(line : line_t);
begin
  for w : way_t do
    if filter[w].valid & filter[w].line = line then
      filter[w].valid := false;
      undefine filter[w].line;
    end;
  end;
  assert writeback_count < WRITEBACK_DEPTH "filter write-back queue overflow";
  writeback_count := writeback_count + 1;
end;

-- Egress

procedure subchannel_push(write : boolean; line : line_t; version : version_t; entry : entry_t);
begin
  assert subchannel_count < SUBCHANNEL_DEPTH "subchannel queue overflow";
  subchannel[subchannel_count].write := write;
  subchannel[subchannel_count].line := line;
  subchannel[subchannel_count].version := version;
  subchannel[subchannel_count].before_conflict := false;
  if write then
    subchannel[subchannel_count].entry := entry;
    undefine subchannel[subchannel_count].epoch;
  else
    undefine subchannel[subchannel_count].entry;
    subchannel[subchannel_count].epoch := current_epoch;
    if FIX_DR3 then
      read_count[current_epoch] := read_count[current_epoch] + 1;
    end;
  end;
  subchannel_count := subchannel_count + 1;
end;

function switch_waiting() : boolean;
begin
  return exists i : 0..TRACKER_DEPTH-1 do
    i < tracker_count & tracker[i].state = WAIT_SWITCH
  end;
end;

procedure tracker_remove(position : 0..TRACKER_DEPTH-1);
begin
  for i := 0 to TRACKER_DEPTH - 2 do
    if i >= position & i + 1 < tracker_count then
      tracker[i] := tracker[i + 1];
    end;
  end;
  tracker_count := tracker_count - 1;
  undefine tracker[tracker_count];
end;

function ack_ready(position : 0..TRACKER_DEPTH-1) : boolean;
begin
  if tracker[position].wait_write | tracker[position].state = WAIT_SWITCH then
    return false;
  end;
  return !FIX_DR3 | read_count[tracker[position].epoch] = 0;
end;

-- Decision

-- Requests to a line that is written or under BISnp are never issued.
procedure check_issue(line : line_t);
begin
  assert !line_has(line, PENDING_BI) "request issued to a line under BISnp";
  assert !line_has(line, WRITE_IN_FLIGHT) "request issued past a write in flight";
end;

procedure issue_request(line : line_t; opcode : opcode_t; meta : meta_t;
                        has_entry : boolean; entry : entry_t);
var evicted : boolean;
var victim : line_t;
var bi_entry : entry_t;
begin
  check_issue(line);
  evicted := false;
  if meta != META_I then
    filter_allocate(line, evicted, victim);
  end;

  -- the request's own entry becomes the victim's pending back-invalidate
  if evicted then
    if has_entry then
      bi_entry := entry;
    else
      bi_entry := free_entry();
    end;
    undefine table[bi_entry];
    table[bi_entry].valid := true;
    table[bi_entry].kind := PENDING_BI;
    table[bi_entry].line := victim;
    table[bi_entry].sent := false;
    if FIX_U6 then
      forward(bi_entry, victim);
    end;
  elsif has_entry then
    free(entry);
  end;

  if opcode = MEM_RD then
    subchannel_push(false, line, ordered_version[line], 0);
  else
    ndr_push(make_message(CMP_E, line));
  end;
end;

procedure issue_write(line : line_t; version : version_t; entry : entry_t);
begin
  assert !line_has(line, WRITE_IN_FLIGHT) "write issued past a write in flight";
  filter_remove(line);
  table[entry].valid := true;
  table[entry].kind := WRITE_IN_FLIGHT;
  table[entry].line := line;
  table[entry].opcode := MEM_WR;
  undefine table[entry].meta;
  table[entry].version := version;
  undefine table[entry].order;
  undefine table[entry].sent;
  ordered_version[line] := version;
  subchannel_push(true, line, version, entry);
  forward(entry, line);
end;

procedure hold(message : message_t; entry : entry_t);
var order : 0..MT_DEPTH;
begin
  order := held_on_line(message.line);
  undefine table[entry];
  table[entry].valid := true;
  if message.opcode = MEM_WR then
    table[entry].kind := HELD_WRITE;
    table[entry].version := message.version;
  else
    table[entry].kind := HELD_REQ;
    table[entry].meta := message.meta;
  end;
  table[entry].line := message.line;
  table[entry].opcode := message.opcode;
  table[entry].order := order;
  forward(entry, message.line);
end;

-- Held reads that wait for the BIRsp do not hold back a write.
function write_blocked(s : stage_t) : boolean;
var requests_block : boolean;
begin
  requests_block := !FIX_U10 | !line_has(s.message.line, PENDING_BI);
  return exists e : entry_t do
    s.match[e] & table[e].valid & table[e].line = s.message.line
    & (table[e].kind = WRITE_IN_FLIGHT | table[e].kind = HELD_WRITE
       | (table[e].kind = REPLAYING & table[e].opcode = MEM_WR)
       | (requests_block & (table[e].kind = HELD_REQ | table[e].kind = REPLAYING)))
  end;
end;

function request_blocked(s : stage_t) : boolean;
begin
  return exists e : entry_t do
    s.match[e] & table[e].valid & table[e].line = s.message.line
  end;
end;

procedure take_conflict(line : line_t);
var entry : tracker_entry_t;
begin
  assert line_has(line, PENDING_BI) "BIConflict for a line with no BISnp";
  assert tracker_count < TRACKER_DEPTH "tracker overflow";

  -- mark what the ack must follow
  for i := 0 to MEDIA_DEPTH - 1 do
    if i < media_count & media_ops[i].request.line = line then
      media_ops[i].request.before_conflict := true;
    end;
  end;
  for i := 0 to SUBCHANNEL_DEPTH - 1 do
    if i < subchannel_count & subchannel[i].line = line then
      subchannel[i].before_conflict := true;
    end;
  end;

  entry.line := line;
  entry.wait_write := line_has(line, WRITE_IN_FLIGHT);
  if !FIX_DR3 then
    entry.state := WAIT_DRAIN;
    undefine entry.epoch;
  elsif !switch_waiting() & read_count[1 - current_epoch] = 0 then
    entry.state := WAIT_DRAIN;
    entry.epoch := current_epoch;
    current_epoch := 1 - current_epoch;
  else
    entry.state := WAIT_SWITCH;
    undefine entry.epoch;
  end;
  tracker[tracker_count] := entry;
  tracker_count := tracker_count + 1;
end;

function would_evict(line : line_t) : boolean;
begin
  return !filter_hit(line) & forall w : way_t do filter[w].valid end;
end;

-- Resources the decision of this message needs now
function decision_can_go(s : stage_t) : boolean;
var message : message_t;
var held : boolean;
var line : line_t;
begin
  message := s.message;
  line := message.line;
  if message.opcode = BI_CONFLICT then
    return tracker_count < TRACKER_DEPTH;
  end;

  if message.opcode = MEM_WR then
    if s.replay then
      held := line_has(line, WRITE_IN_FLIGHT);
    else
      held := write_blocked(s);
      if entries_used() = MT_DEPTH then
        return false;
      end;
    end;
    return held | (writeback_count < WRITEBACK_DEPTH & subchannel_count < SUBCHANNEL_DEPTH);
  end;

  if s.replay then
    held := line_has(line, WRITE_IN_FLIGHT) | line_has(line, PENDING_BI);
  else
    held := request_blocked(s);
    if held & entries_used() = MT_DEPTH then
      return false;
    end;
  end;
  if held then
    return true;
  end;
  if allocating(message) & writeback_count = WRITEBACK_DEPTH then
    return false;
  end;
  if allocating(message) & would_evict(line) then
    if pending_count() >= BI_CAP | (!s.replay & entries_used() = MT_DEPTH) then
      return false;
    end;
  end;
  if message.opcode = MEM_RD & subchannel_count = SUBCHANNEL_DEPTH then
    return false;
  end;
  if message.opcode = MEM_INV & ndr_count = NDR_DEPTH then
    return false;
  end;
  return true;
end;

procedure decide(s : stage_t);
var message : message_t;
var entry : entry_t;
begin
  message := s.message;

  if message.opcode = BI_CONFLICT then
    take_conflict(message.line);

  elsif s.replay then
    entry := s.entry;
    if message.opcode = MEM_WR then
      if line_has(message.line, WRITE_IN_FLIGHT) then
        table[entry].kind := HELD_WRITE;
      else
        leave_order(entry);
        issue_write(message.line, message.version, entry);
      end;
    elsif line_has(message.line, WRITE_IN_FLIGHT) | line_has(message.line, PENDING_BI) then
      table[entry].kind := HELD_REQ;
    else
      leave_order(entry);
      issue_request(message.line, message.opcode, message.meta, true, entry);
    end;

  elsif message.opcode = MEM_WR then
    entry := free_entry();
    if write_blocked(s) then
      hold(message, entry);
    else
      issue_write(message.line, message.version, entry);
    end;

  elsif request_blocked(s) then
    hold(message, free_entry());
  else
    issue_request(message.line, message.opcode, message.meta, false, 0);
  end;
end;

-- Admission

-- Every resource the message may need downstream must be free before it enters stage 1.
function can_admit(message : message_t; replay : boolean) : boolean;
begin
  if !FIX_U1 then
    return true;
  end;
  if needs(USES_ENTRY, message, replay)
     & entries_used() + staged(USES_ENTRY) >= MT_DEPTH then
    return false;
  end;
  if needs(USES_REQUEST_ENTRY, message, replay)
     & request_entries_used() + staged(USES_REQUEST_ENTRY) >= MT_DEPTH - RWD_KEEP then
    return false;
  end;
  if needs(USES_BI_SLOT, message, replay)
     & pending_count() + staged(USES_BI_SLOT) >= BI_CAP then
    return false;
  end;
  if needs(USES_WRITEBACK, message, replay)
     & writeback_count + staged(USES_WRITEBACK) >= WRITEBACK_DEPTH then
    return false;
  end;
  if needs(USES_SUBCHANNEL, message, replay)
     & subchannel_count + staged(USES_SUBCHANNEL) >= SUBCHANNEL_DEPTH then
    return false;
  end;
  if needs(USES_NDR, message, replay)
     & ndr_count + staged(USES_NDR) >= NDR_DEPTH then
    return false;
  end;
  if needs(USES_TRACKER, message, replay)
     & tracker_count + staged(USES_TRACKER) >= TRACKER_DEPTH then
    return false;
  end;
  return true;
end;

procedure enter_stage_one(message : message_t; replay : boolean; entry : entry_t);
begin
  undefine stage[1];
  stage[1].valid := true;
  stage[1].message := message;
  stage[1].replay := replay;
  if replay then
    stage[1].entry := entry;
  end;
  for e : entry_t do
    stage[1].match[e] := false;
  end;
end;

procedure admit();
var position : 0..CREDITS;
var admitted : boolean;
begin
  admitted := false;

  -- replay entry first
  if replay_slot.valid then
    if can_admit(replay_slot.message, true) then
      enter_stage_one(replay_slot.message, true, replay_slot.entry);
      undefine replay_slot;
      replay_slot.valid := false;
      admitted := true;
    end;
  end;

  -- then a BIConflict from anywhere in the Req queue
  if !admitted then
    position := CREDITS;
    for i := CREDITS - 1 to 0 by -1 do
      if i < receive[CH_REQ].count & receive[CH_REQ].slots[i].opcode = BI_CONFLICT
         & (FIX_DR4_PASS | i = 0) then
        position := i;
      end;
    end;
    if position < CREDITS then
      if can_admit(receive[CH_REQ].slots[position], false) then
        enter_stage_one(receive[CH_REQ].slots[position], false, 0);
        queue_remove(receive[CH_REQ], position);
        credits[CH_REQ] := credits[CH_REQ] + 1;
        admitted := true;
      end;
    end;
  end;

  -- then the Req and RwD heads in turn
  if !admitted & round_robin_rwd & receive[CH_RWD].count > 0 then
    if can_admit(receive[CH_RWD].slots[0], false) then
      enter_stage_one(receive[CH_RWD].slots[0], false, 0);
      queue_remove(receive[CH_RWD], 0);
      credits[CH_RWD] := credits[CH_RWD] + 1;
      round_robin_rwd := false;
      admitted := true;
    end;
  end;
  if !admitted & receive[CH_REQ].count > 0 & receive[CH_REQ].slots[0].opcode != BI_CONFLICT then
    if can_admit(receive[CH_REQ].slots[0], false) then
      enter_stage_one(receive[CH_REQ].slots[0], false, 0);
      queue_remove(receive[CH_REQ], 0);
      credits[CH_REQ] := credits[CH_REQ] + 1;
      round_robin_rwd := true;
      admitted := true;
    end;
  end;
  if !admitted & !round_robin_rwd & receive[CH_RWD].count > 0 then
    if can_admit(receive[CH_RWD].slots[0], false) then
      enter_stage_one(receive[CH_RWD].slots[0], false, 0);
      queue_remove(receive[CH_RWD], 0);
      credits[CH_RWD] := credits[CH_RWD] + 1;
      admitted := true;
    end;
  end;
end;

-- Replay release

-- Next held entry of a line that may replay
procedure find_replay(line : line_t; var found : boolean; var entry : entry_t);
var pending : boolean;
begin
  found := false;
  if !line_has(line, REPLAYING) & !line_has(line, WRITE_IN_FLIGHT) then
    pending := line_has(line, PENDING_BI);

    -- a held write goes ahead of reads that wait for the BIRsp
    if FIX_U10 & pending then
      for order := MT_DEPTH - 1 to 0 by -1 do
        for e : entry_t do
          if table[e].valid & table[e].kind = HELD_WRITE & table[e].line = line
           & table[e].order = order then
            found := true;
            entry := e;
          end;
        end;
      end;
    else
      for e : entry_t do
        if table[e].valid & table[e].line = line
           & (table[e].kind = HELD_WRITE | (table[e].kind = HELD_REQ & !pending))
           & table[e].order = 0 then
          found := true;
          entry := e;
        end;
      end;
    end;
  end;
end;

procedure release_replay();
var entry : entry_t;
var found : boolean;
var done : boolean;
begin
  done := false;
  for line : line_t do
    if !done then
      find_replay(line, found, entry);
    end;
    if !done & found then
      done := true;
      undefine replay_slot;
      replay_slot.valid := true;
      replay_slot.replay := true;
      replay_slot.entry := entry;
      replay_slot.message := make_message(table[entry].opcode, line);
      if table[entry].opcode = MEM_WR then
        replay_slot.message.version := table[entry].version;
      else
        replay_slot.message.meta := table[entry].meta;
      end;
      table[entry].kind := REPLAYING;
    end;
  end;
end;

-- Clock edge

procedure clock(sample_req : boolean; sample_rwd : boolean; sample_birsp : boolean);
var stall : boolean;
var write : boolean;
var taken : boolean;
var message : message_t;
var entry : entry_t;
var first : 0..TRACKER_DEPTH;
begin
  -- compare the request entering stage 3 against the table before this edge
  if stage[2].valid & stage[2].message.opcode != BI_CONFLICT then
    for e : entry_t do
      stage[2].match[e] := table[e].valid & table[e].line = stage[2].message.line;
    end;
  end;

  -- take one media completion
  taken := false;
  for i := 0 to MEDIA_DEPTH - 1 do
    if !taken & i < media_count & media_ops[i].done then
      write := media_ops[i].request.write;
      if !write | ndr_count + staged(USES_NDR) < NDR_DEPTH then
        taken := true;
        if write then
          entry := media_ops[i].request.entry;
          assert table[entry].valid & table[entry].kind = WRITE_IN_FLIGHT "write completion with no write in flight";
          message := make_message(CMP, media_ops[i].request.line);
          message.media_done := media_ops[i].done;
          ndr_push(message);
          for t := 0 to TRACKER_DEPTH - 1 do
            if t < tracker_count & tracker[t].line = media_ops[i].request.line then
              tracker[t].wait_write := false;
            end;
          end;
          free(entry);
        elsif FIX_DR3 then
          read_count[media_ops[i].request.epoch] := read_count[media_ops[i].request.epoch] - 1;
        end;
        for j := 0 to MEDIA_DEPTH - 2 do
          if j >= i & j + 1 < media_count then
            media_ops[j] := media_ops[j + 1];
          end;
        end;
        media_count := media_count - 1;
        undefine media_ops[media_count];
      end;
    end;
  end;

  -- BIRsp path into the table
  if receive[CH_BIRSP].count > 0 then
    message := receive[CH_BIRSP].slots[0];
    assert table[message.tag].valid & table[message.tag].kind = PENDING_BI
           & table[message.tag].line = message.line & table[message.tag].sent
           "BIRsp with no pending back-invalidate";
    free(message.tag);
    queue_remove(receive[CH_BIRSP], 0);
    credits[CH_BIRSP] := credits[CH_BIRSP] + 1;
  end;

  -- switch epoch for the oldest waiting BIConflict
  if FIX_DR3 & switch_waiting() & read_count[1 - current_epoch] = 0 then
    first := TRACKER_DEPTH;
    for i := TRACKER_DEPTH - 1 to 0 by -1 do
      if i < tracker_count & tracker[i].state = WAIT_SWITCH then
        first := i;
      end;
    end;
    tracker[first].state := WAIT_DRAIN;
    tracker[first].epoch := current_epoch;
    current_epoch := 1 - current_epoch;
  end;

  -- send one BIConflictAck
  taken := false;
  for i := 0 to TRACKER_DEPTH - 1 do
    if !taken & i < tracker_count & ndr_count + staged(USES_NDR) < NDR_DEPTH then
      if ack_ready(i) then
        taken := true;
        assert !(exists m : 0..MEDIA_DEPTH-1 do
                   m < media_count & media_ops[m].request.line = tracker[i].line
                   & media_ops[m].request.before_conflict
                   & (media_ops[m].request.write | !media_ops[m].done)
                 end)
               & !(exists q : 0..SUBCHANNEL_DEPTH-1 do
                     q < subchannel_count & subchannel[q].line = tracker[i].line
                     & subchannel[q].before_conflict
                   end) "BIConflictAck overtakes a completion it must follow";
        ndr_push(make_message(BI_CONFLICT_ACK, tracker[i].line));
        tracker_remove(i);
      end;
    end;
  end;

  -- decision at stage 4, or a stall when a resource is missing
  stall := false;
  if stage[4].valid then
    if decision_can_go(stage[4]) then
      decide(stage[4]);
    else
      assert !FIX_U1 "stall after admission";
      stall := true;
    end;
  end;

  -- drain the filter write-back queue in a cycle with no lookup
  if writeback_count > 0 & (stall | !stage[2].valid) then
    writeback_count := writeback_count - 1;
  end;

  -- NDR to the link layer
  if ndr_count > 0 & s2m_response.count < S2M_DEPTH then
    s2m_push(s2m_response, ndr[0]);
    for i := 0 to NDR_DEPTH - 2 do
      if i + 1 < ndr_count then
        ndr[i] := ndr[i + 1];
      end;
    end;
    ndr_count := ndr_count - 1;
    undefine ndr[ndr_count];
  end;

  -- BISnp for victims with no held write
  for e : entry_t do
    if table[e].valid & table[e].kind = PENDING_BI & !table[e].sent
       & !line_has(table[e].line, HELD_WRITE) & s2m_bisnp.count < S2M_DEPTH then
      message := make_message(BISNP_INV, table[e].line);
      message.tag := e;
      s2m_push(s2m_bisnp, message);
      table[e].sent := true;
    end;
  end;

  -- advance the stages and admit
  if !stall then
    stage[4] := stage[3];
    stage[3] := stage[2];
    stage[2] := stage[1];
    undefine stage[1];
    stage[1].valid := false;
    admit();
  end;

  if !replay_slot.valid then
    release_replay();
  end;

  -- sample the link
  if sample_req & link[CH_REQ].count > 0 then
    if receive[CH_REQ].count = CREDITS | (!FIX_DR4_STORAGE & receive[CH_REQ].count = 1) then
      lost := true;
    else
      queue_push(receive[CH_REQ], link[CH_REQ].slots[0]);
    end;
    queue_remove(link[CH_REQ], 0);
  end;
  if sample_rwd & link[CH_RWD].count > 0 then
    if receive[CH_RWD].count = CREDITS | (!FIX_DR4_STORAGE & receive[CH_RWD].count = 1) then
      lost := true;
    else
      queue_push(receive[CH_RWD], link[CH_RWD].slots[0]);
    end;
    queue_remove(link[CH_RWD], 0);
  end;
  if sample_birsp & link[CH_BIRSP].count > 0 then
    queue_push(receive[CH_BIRSP], link[CH_BIRSP].slots[0]);
    queue_remove(link[CH_BIRSP], 0);
  end;
end;

function device_busy() : boolean;
begin
  return link[CH_REQ].count > 0 | link[CH_RWD].count > 0 | link[CH_BIRSP].count > 0
         | receive[CH_REQ].count > 0 | receive[CH_RWD].count > 0 | receive[CH_BIRSP].count > 0
         | replay_slot.valid | writeback_count > 0 | subchannel_count > 0 | ndr_count > 0
         | tracker_count > 0 | media_count > 0
         | (exists s : 1..4 do stage[s].valid end)
         | (exists e : entry_t do table[e].valid end);
end;

ruleset sample_req : boolean; sample_rwd : boolean; sample_birsp : boolean do
  rule "clock edge"
    device_busy()
    & (!sample_req | link[CH_REQ].count > 0)
    & (!sample_rwd | link[CH_RWD].count > 0)
    & (!sample_birsp | link[CH_BIRSP].count > 0)
  ==>
  begin
    clock(sample_req, sample_rwd, sample_birsp);
  end;
endruleset;

-- Subchannel controller

rule "controller takes request"
  subchannel_count > 0 & media_count < MEDIA_DEPTH
==>
begin
  media_ops[media_count].request := subchannel[0];
  media_ops[media_count].done := false;
  media_count := media_count + 1;
  for i := 0 to SUBCHANNEL_DEPTH - 2 do
    if i + 1 < subchannel_count then
      subchannel[i] := subchannel[i + 1];
    end;
  end;
  subchannel_count := subchannel_count - 1;
  undefine subchannel[subchannel_count];
end;

ruleset position : 0..MEDIA_DEPTH-1 do
  rule "controller executes"
    position < media_count & !media_ops[position].done
    & s2m_response.count < S2M_DEPTH
    & !(exists i : 0..MEDIA_DEPTH-1 do
          i < position & !media_ops[i].done
          & media_ops[i].request.line = media_ops[position].request.line
        end)
  ==>
  var message : message_t;
  var line : line_t;
  begin
    line := media_ops[position].request.line;
    if media_ops[position].request.write then
      media[line] := media_ops[position].request.version;
    else
      message := make_message(DRS, line);
      message.version := media[line];
      message.expected := media_ops[position].request.version;
      s2m_push(s2m_response, message);
    end;
    media_ops[position].done := true;
  end;
endruleset;

-- Host

procedure host_send(channel : channel_t; message : message_t);
begin
  assert credits[channel] > 0 "host sends without a credit";
  credits[channel] := credits[channel] - 1;
  queue_push(link[channel], message);
end;

procedure host_write_back(line : line_t);
var message : message_t;
begin
  message := make_message(MEM_WR, line);
  message.meta := META_I;
  message.version := host[line].version;
  host_send(CH_RWD, message);
  host[line].writeback := true;
  host[line].cache := H_I;
  host[line].dirty := false;
  undefine host[line].version;
end;

ruleset line : line_t; meta : meta_t; opcode : opcode_t do
  rule "host sends request"
    budget > 0 & is_request(opcode)
    & credits[CH_REQ] > (HOST_KEEPS_CONFLICT_CREDIT ? 1 : 0)
    & host[line].request = REQ_NONE & host[line].snoop = SNOOP_NONE
    & (opcode = MEM_RD | meta = META_A)
    & (meta = META_I -> host[line].cache = H_I)
    & (meta = META_S -> (host[line].cache = H_I & !host[line].writeback))
    & (meta = META_A -> (host[line].cache != H_E & !host[line].writeback))
    & (opcode = MEM_INV -> latest_version[line] < VERSIONS)
  ==>
  var message : message_t;
  begin
    message := make_message(opcode, line);
    message.meta := meta;
    host_send(CH_REQ, message);
    if opcode = MEM_INV then
      host[line].request := REQ_INV_A;
    elsif meta = META_I then
      host[line].request := REQ_RD_I;
    elsif meta = META_S then
      host[line].request := REQ_RD_S;
    else
      host[line].request := REQ_RD_A;
    end;
    budget := budget - 1;
  end;
endruleset;

ruleset line : line_t do

  rule "host modifies"
    host[line].cache = H_E & host[line].snoop = SNOOP_NONE
    & latest_version[line] < VERSIONS
  ==>
  begin
    latest_version[line] := latest_version[line] + 1;
    host[line].version := latest_version[line];
    host[line].dirty := true;
  end;

  rule "host drops clean line"
    host[line].cache != H_I & !host[line].dirty & host[line].request = REQ_NONE
    & host[line].snoop = SNOOP_NONE
  ==>
  begin
    host[line].cache := H_I;
    undefine host[line].version;
  end;

  rule "host writes back dirty line"
    host[line].cache = H_E & host[line].dirty & !host[line].writeback
    & host[line].snoop = SNOOP_NONE & credits[CH_RWD] > 0
  ==>
  begin
    host_write_back(line);
  end;

  rule "host answers BISnp"
    (host[line].snoop = SNOOP_CURRENT | host[line].snoop = SNOOP_OLD)
    & !host[line].writeback
    & ((host[line].snoop = SNOOP_CURRENT & host[line].dirty) -> credits[CH_RWD] > 0)
    & (!(host[line].snoop = SNOOP_CURRENT & host[line].dirty) -> credits[CH_BIRSP] > 0)
  ==>
  var message : message_t;
  begin
    if host[line].snoop = SNOOP_CURRENT & host[line].dirty then
      host_write_back(line);
    else
      if host[line].snoop = SNOOP_CURRENT then
        host[line].cache := H_I;
        undefine host[line].version;
      end;
      message := make_message(BIRSP_I, line);
      message.tag := host_bi_tag[line];
      host_send(CH_BIRSP, message);
      host[line].snoop := SNOOP_NONE;
      undefine host_bi_tag[line];
    end;
  end;

endruleset;

rule "host takes BISnp"
  s2m_bisnp.count > 0
  & (host[s2m_bisnp.slots[0].line].request = REQ_NONE | credits[CH_REQ] > 0)
==>
var line : line_t;
begin
  line := s2m_bisnp.slots[0].line;
  assert host[line].snoop = SNOOP_NONE "BISnp for a line whose snoop is not answered";
  host_bi_tag[line] := s2m_bisnp.slots[0].tag;
  s2m_pop(s2m_bisnp);
  if host[line].request != REQ_NONE then
    host_send(CH_REQ, make_message(BI_CONFLICT, line));
    host[line].snoop := SNOOP_CONFLICT;
    host[line].completed_first := false;
  else
    host[line].snoop := SNOOP_CURRENT;
  end;
end;

rule "host takes S2M response"
  s2m_response.count > 0
==>
var message : message_t;
var line : line_t;
begin
  message := s2m_response.slots[0];
  line := message.line;
  s2m_pop(s2m_response);

  switch message.opcode
  case DRS:
    assert host[line].request = REQ_RD_I | host[line].request = REQ_RD_S
           | host[line].request = REQ_RD_A "data with no read";
    assert message.version = message.expected "read returns data other than the last write ordered before it";
    if host[line].request = REQ_RD_S then
      host[line].cache := H_S;
    elsif host[line].request = REQ_RD_A then
      host[line].cache := H_E;
    end;
    if host[line].request != REQ_RD_I then
      host[line].version := message.version;
      host[line].dirty := false;
    end;
    host[line].request := REQ_NONE;
    if host[line].snoop = SNOOP_CONFLICT then
      host[line].completed_first := true;
    end;

  case CMP_E:
    assert host[line].request = REQ_INV_A "Cmp-E with no MemInv";
    latest_version[line] := latest_version[line] + 1;
    host[line].cache := H_E;
    host[line].version := latest_version[line];
    host[line].dirty := true;
    host[line].request := REQ_NONE;
    if host[line].snoop = SNOOP_CONFLICT then
      host[line].completed_first := true;
    end;

  case CMP:
    assert host[line].writeback "Cmp with no write";
    assert message.media_done "Cmp before the media completion";
    host[line].writeback := false;

  case BI_CONFLICT_ACK:
    assert host[line].snoop = SNOOP_CONFLICT "BIConflictAck with no BIConflict";
    if host[line].completed_first then
      host[line].snoop := SNOOP_CURRENT;
    else
      -- the request is ordered after the snoop, so only the old copy is dropped
      if host[line].cache != H_I then
        host[line].cache := H_I;
        undefine host[line].version;
      end;
      host[line].snoop := SNOOP_OLD;
    end;
    host[line].completed_first := false;

  else
    error "unexpected S2M message";
  end;
end;

-- Start

startstate
begin
  for c : channel_t do
    undefine link[c];
    link[c].count := 0;
    undefine receive[c];
    receive[c].count := 0;
    credits[c] := CREDITS;
  end;
  undefine s2m_response;
  s2m_response.count := 0;
  undefine s2m_bisnp;
  s2m_bisnp.count := 0;

  undefine replay_slot;
  replay_slot.valid := false;
  round_robin_rwd := false;
  lost := false;
  for s := 1 to 4 do
    undefine stage[s];
    stage[s].valid := false;
  end;

  for e : entry_t do
    undefine table[e];
    table[e].valid := false;
  end;
  for w : way_t do
    filter[w].valid := false;
    undefine filter[w].line;
  end;
  victim_pointer := 0;
  writeback_count := 0;

  undefine subchannel;
  subchannel_count := 0;
  undefine ndr;
  ndr_count := 0;
  current_epoch := 0;
  read_count[0] := 0;
  read_count[1] := 0;
  undefine tracker;
  tracker_count := 0;
  undefine media_ops;
  media_count := 0;

  for line : line_t do
    ordered_version[line] := 0;
    media[line] := 0;
    latest_version[line] := 0;
    host[line].cache := H_I;
    host[line].dirty := false;
    undefine host[line].version;
    host[line].request := REQ_NONE;
    host[line].writeback := false;
    host[line].snoop := SNOOP_NONE;
    host[line].completed_first := false;
    undefine host_bi_tag[line];
  end;
  budget := REQUESTS;
  finished := false;
end;

-- Properties

function quiescent() : boolean;
begin
  return !device_busy() & s2m_response.count = 0 & s2m_bisnp.count = 0
         & forall line : line_t do
             host[line].request = REQ_NONE & !host[line].writeback
             & host[line].snoop = SNOOP_NONE
           end;
end;

-- Toggle a flag in the drained end state, so that only a stuck state stutters.
rule "idle"
  quiescent() & budget = 0
==>
begin
  finished := !finished;
end;

invariant "no credited message is lost"
  !lost;

invariant "inclusion: every line the host holds is tracked"
  forall line : line_t do
    host[line].cache != H_I -> (filter_hit(line) | line_has(line, PENDING_BI))
  end;

liveness "every message is answered"
  quiescent();

-- Coverage
cover "back-invalidate pending"
  exists e : entry_t do table[e].valid & table[e].kind = PENDING_BI end;
cover "request held"
  exists e : entry_t do table[e].valid & table[e].kind = HELD_REQ end;
cover "replay in the pipeline"
  exists s : 1..4 do stage[s].valid & stage[s].replay end;
cover "BIConflict waits in the tracker"
  tracker_count > 0;
