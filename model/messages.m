-- Plainsong-HDM message model

const
  -- each fix, false selects the rule as first written
  FIX_DR1 : true;
  FIX_DR2 : true;
  FIX_DR3 : true;
  FIX_U9 : true;
  FIX_U10 : true;

  -- size
  LINES : 2;
  WAYS : 1;
  REQUESTS : 3;
  VERSIONS : 2;

  -- queue depths
  LINK_DEPTH : 2;
  S2M_DEPTH : 3;
  HELD_DEPTH : 2;
  MEDIA_DEPTH : REQUESTS + LINES;
  TRACKER_DEPTH : LINES;

type
  line_t : scalarset(LINES);
  way_t : 0..WAYS-1;
  version_t : 0..VERSIONS;
  epoch_t : 0..1;
  budget_t : 0..REQUESTS;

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
    media_done : boolean;
  end;

  link_fifo_t : record
    slots : array [0..LINK_DEPTH-1] of message_t;
    count : 0..LINK_DEPTH;
  end;

  s2m_fifo_t : record
    slots : array [0..S2M_DEPTH-1] of message_t;
    count : 0..S2M_DEPTH;
  end;

  -- device
  way_entry_t : record
    valid : boolean;
    line : line_t;
  end;

  held_t : record
    opcode : opcode_t;
    meta : meta_t;
    version : version_t;
  end;

  held_queue_t : record
    slots : array [0..HELD_DEPTH-1] of held_t;
    count : 0..HELD_DEPTH;
  end;

  media_op_t : record
    write : boolean;
    line : line_t;
    version : version_t;
    epoch : epoch_t;
    done : boolean;
    before_conflict : boolean;
  end;

  tracker_state_t : enum { WAIT_SWITCH, WAIT_DRAIN, WAIT_ALL };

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
  -- link channels, each in order, none ordered against another
  m2s_req : link_fifo_t;
  m2s_rwd : link_fifo_t;
  m2s_birsp : link_fifo_t;
  s2m_bisnp : link_fifo_t;

  -- NDR and the controller's DRS share one ordered path to the host
  s2m_response : s2m_fifo_t;

  -- snoop filter, one set
  filter : array [way_t] of way_entry_t;
  victim_pointer : way_t;

  -- match table, kept per line
  pending_bi : array [line_t] of boolean;
  bisnp_sent : array [line_t] of boolean;
  write_in_flight : array [line_t] of boolean;
  held : array [line_t] of held_queue_t;
  ordered_version : array [line_t] of version_t;

  -- read epochs and conflict tracker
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
  budget : budget_t;

-- Queue procedures

procedure link_push(var fifo : link_fifo_t; message : message_t);
begin
  assert fifo.count < LINK_DEPTH "link channel overflow";
  fifo.slots[fifo.count] := message;
  fifo.count := fifo.count + 1;
end;

procedure link_pop(var fifo : link_fifo_t);
begin
  for i := 0 to LINK_DEPTH - 2 do
    if i + 1 < fifo.count then
      fifo.slots[i] := fifo.slots[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.slots[fifo.count];
end;

procedure s2m_push(message : message_t);
begin
  assert s2m_response.count < S2M_DEPTH "S2M channel overflow";
  s2m_response.slots[s2m_response.count] := message;
  s2m_response.count := s2m_response.count + 1;
end;

procedure s2m_pop();
begin
  for i := 0 to S2M_DEPTH - 2 do
    if i + 1 < s2m_response.count then
      s2m_response.slots[i] := s2m_response.slots[i + 1];
    end;
  end;
  s2m_response.count := s2m_response.count - 1;
  undefine s2m_response.slots[s2m_response.count];
end;

function make_message(opcode : opcode_t; line : line_t) : message_t;
var message : message_t;
begin
  undefine message;
  message.opcode := opcode;
  message.line := line;
  return message;
end;

function link_full(fifo : link_fifo_t) : boolean;
begin
  return fifo.count = LINK_DEPTH;
end;

function s2m_full() : boolean;
begin
  return s2m_response.count = S2M_DEPTH;
end;

-- Match table procedures

procedure held_push(line : line_t; entry : held_t);
begin
  assert held[line].count < HELD_DEPTH "held queue overflow";
  held[line].slots[held[line].count] := entry;
  held[line].count := held[line].count + 1;
end;

procedure held_remove(line : line_t; position : 0..HELD_DEPTH-1);
begin
  for i := 0 to HELD_DEPTH - 2 do
    if i >= position & i + 1 < held[line].count then
      held[line].slots[i] := held[line].slots[i + 1];
    end;
  end;
  held[line].count := held[line].count - 1;
  undefine held[line].slots[held[line].count];
end;

function held_write(line : line_t) : boolean;
begin
  return exists i : 0..HELD_DEPTH-1 do
    i < held[line].count & held[line].slots[i].opcode = MEM_WR
  end;
end;

-- A new write may pass held reads that wait for the BIRsp, never anything else.
function write_must_wait(line : line_t) : boolean;
begin
  if write_in_flight[line] then
    return true;
  end;
  if !FIX_DR1 & pending_bi[line] then
    return true;
  end;
  if FIX_U10 & pending_bi[line] then
    return held_write(line);
  end;
  return held[line].count > 0;
end;

function request_must_wait(line : line_t) : boolean;
begin
  return pending_bi[line] | write_in_flight[line] | held[line].count > 0;
end;

-- Next held entry that may go, or HELD_DEPTH for none
function replay_position(line : line_t) : 0..HELD_DEPTH;
var position : 0..HELD_DEPTH;
begin
  position := HELD_DEPTH;
  if held[line].count = 0 | write_in_flight[line] then
    return HELD_DEPTH;
  end;
  if !FIX_DR1 & pending_bi[line] then
    return HELD_DEPTH;
  end;

  -- a held write goes ahead of reads that wait for the BIRsp
  if FIX_U10 & pending_bi[line] then
    for i := HELD_DEPTH - 1 to 0 by -1 do
      if i < held[line].count & held[line].slots[i].opcode = MEM_WR then
        position := i;
      end;
    end;
    return position;
  end;

  if pending_bi[line] & held[line].slots[0].opcode != MEM_WR then
    return HELD_DEPTH;
  end;
  return 0;
end;

-- Snoop filter

function filter_hit(line : line_t) : boolean;
begin
  return exists w : way_t do filter[w].valid & filter[w].line = line end;
end;

procedure filter_allocate(line : line_t);
var victim : way_t;
var found : boolean;
begin
  if !filter_hit(line) then
    found := false;
    for w : way_t do
      if !found & !filter[w].valid then
        found := true;
        filter[w].valid := true;
        filter[w].line := line;
      end;
    end;

    -- evict the way under the pointer
    if !found then
      victim := victim_pointer;
      pending_bi[filter[victim].line] := true;
      bisnp_sent[filter[victim].line] := false;
      filter[victim].line := line;
      victim_pointer := (victim_pointer + 1) % WAYS;
    end;
  end;
end;

procedure filter_remove(line : line_t);
begin
  for w : way_t do
    if filter[w].valid & filter[w].line = line then
      filter[w].valid := false;
      undefine filter[w].line;
    end;
  end;
end;

-- Decision

procedure media_push(write : boolean; line : line_t; version : version_t);
begin
  assert media_count < MEDIA_DEPTH "media queue overflow";
  media_ops[media_count].write := write;
  media_ops[media_count].line := line;
  media_ops[media_count].version := version;
  media_ops[media_count].done := false;
  media_ops[media_count].before_conflict := false;
  if write | !FIX_DR3 then
    undefine media_ops[media_count].epoch;
  else
    media_ops[media_count].epoch := current_epoch;
    read_count[current_epoch] := read_count[current_epoch] + 1;
  end;
  media_count := media_count + 1;
end;

procedure media_remove(position : 0..MEDIA_DEPTH-1);
begin
  for i := 0 to MEDIA_DEPTH - 2 do
    if i >= position & i + 1 < media_count then
      media_ops[i] := media_ops[i + 1];
    end;
  end;
  media_count := media_count - 1;
  undefine media_ops[media_count];
end;

procedure issue_request(line : line_t; opcode : opcode_t; meta : meta_t);
begin
  assert !pending_bi[line] "request issued to a line under BISnp";
  assert !write_in_flight[line] "request issued past a write in flight";
  if meta != META_I then
    filter_allocate(line);
  end;
  if opcode = MEM_RD then
    media_push(false, line, ordered_version[line]);
  else
    s2m_push(make_message(CMP_E, line));
  end;
end;

procedure issue_write(line : line_t; version : version_t);
begin
  assert !write_in_flight[line] "write issued past a write in flight";
  filter_remove(line);
  write_in_flight[line] := true;
  ordered_version[line] := version;
  media_push(true, line, version);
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

function switch_waiting() : boolean;
begin
  return exists i : 0..TRACKER_DEPTH-1 do
    i < tracker_count & tracker[i].state = WAIT_SWITCH
  end;
end;

procedure take_conflict(line : line_t);
var entry : tracker_entry_t;
begin
  assert pending_bi[line] & bisnp_sent[line] "BIConflict for a line with no BISnp";
  assert tracker_count < TRACKER_DEPTH "tracker overflow";

  -- mark what the ack must follow
  for i := 0 to MEDIA_DEPTH - 1 do
    if i < media_count & media_ops[i].line = line then
      media_ops[i].before_conflict := true;
    end;
  end;

  entry.line := line;
  entry.wait_write := write_in_flight[line];
  if !FIX_DR2 then
    entry.state := WAIT_ALL;
    undefine entry.epoch;
  elsif !FIX_DR3 then
    entry.state := WAIT_DRAIN;
    undefine entry.epoch;
  elsif !FIX_U9 | (!switch_waiting() & read_count[1 - current_epoch] = 0) then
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

function reads_in_flight(line : line_t) : boolean;
begin
  return exists i : 0..MEDIA_DEPTH-1 do
    i < media_count & !media_ops[i].write & media_ops[i].line = line
  end;
end;

function ack_ready(position : 0..TRACKER_DEPTH-1) : boolean;
var entry : tracker_entry_t;
begin
  entry := tracker[position];
  if entry.state = WAIT_ALL then
    return held[entry.line].count = 0 & !write_in_flight[entry.line]
           & !reads_in_flight(entry.line);
  end;
  if entry.wait_write | entry.state = WAIT_SWITCH then
    return false;
  end;
  if FIX_DR3 then
    return read_count[entry.epoch] = 0;
  end;
  return true;
end;

-- Device: decision of a Req

rule "decide Req"
  m2s_req.count > 0 & !s2m_full()
==>
var message : message_t;
var entry : held_t;
begin
  message := m2s_req.slots[0];
  link_pop(m2s_req);

  if message.opcode = BI_CONFLICT then
    take_conflict(message.line);
  elsif request_must_wait(message.line) then
    undefine entry;
    entry.opcode := message.opcode;
    entry.meta := message.meta;
    held_push(message.line, entry);
  else
    issue_request(message.line, message.opcode, message.meta);
  end;
end;

-- Device: decision of an RwD

rule "decide RwD"
  m2s_rwd.count > 0
==>
var message : message_t;
var entry : held_t;
begin
  message := m2s_rwd.slots[0];
  link_pop(m2s_rwd);

  if write_must_wait(message.line) then
    undefine entry;
    entry.opcode := MEM_WR;
    entry.meta := message.meta;
    entry.version := message.version;
    held_push(message.line, entry);
  else
    issue_write(message.line, message.version);
  end;
end;

-- Device: BIRsp

rule "take BIRsp"
  m2s_birsp.count > 0
==>
var message : message_t;
begin
  message := m2s_birsp.slots[0];
  link_pop(m2s_birsp);
  assert pending_bi[message.line] & bisnp_sent[message.line] "BIRsp with no pending back-invalidate";
  pending_bi[message.line] := false;
  bisnp_sent[message.line] := false;
end;

-- Device: replay, BISnp, completions and acks

ruleset line : line_t do

  rule "replay held request"
    replay_position(line) < HELD_DEPTH & !s2m_full()
  ==>
  var entry : held_t;
  var position : 0..HELD_DEPTH-1;
  begin
    position := replay_position(line);
    entry := held[line].slots[position];
    held_remove(line, position);
    if entry.opcode = MEM_WR then
      issue_write(line, entry.version);
    else
      issue_request(line, entry.opcode, entry.meta);
    end;
  end;

  rule "send BISnp"
    pending_bi[line] & !bisnp_sent[line] & !(FIX_DR1 & held_write(line))
    & !link_full(s2m_bisnp)
  ==>
  begin
    link_push(s2m_bisnp, make_message(BISNP_INV, line));
    bisnp_sent[line] := true;
  end;

endruleset;

ruleset position : 0..MEDIA_DEPTH-1 do

  rule "controller executes"
    position < media_count & !media_ops[position].done & !s2m_full()
    & !(exists i : 0..MEDIA_DEPTH-1 do
          i < position & !media_ops[i].done & media_ops[i].line = media_ops[position].line
        end)
  ==>
  var message : message_t;
  var line : line_t;
  begin
    line := media_ops[position].line;
    if media_ops[position].write then
      media[line] := media_ops[position].version;
    else
      message := make_message(DRS, line);
      message.version := media[line];
      message.expected := media_ops[position].version;
      s2m_push(message);
    end;
    media_ops[position].done := true;
  end;

  rule "take completion"
    position < media_count & media_ops[position].done & !s2m_full()
  ==>
  var line : line_t;
  var message : message_t;
  begin
    line := media_ops[position].line;
    if media_ops[position].write then
      message := make_message(CMP, line);
      message.media_done := media_ops[position].done;
      s2m_push(message);
      write_in_flight[line] := false;
      for i := 0 to TRACKER_DEPTH - 1 do
        if i < tracker_count & tracker[i].line = line then
          tracker[i].wait_write := false;
        end;
      end;
    elsif FIX_DR3 then
      read_count[media_ops[position].epoch] := read_count[media_ops[position].epoch] - 1;
    end;
    media_remove(position);
  end;

endruleset;

rule "switch epoch"
  FIX_U9 & switch_waiting() & read_count[1 - current_epoch] = 0
==>
var first : 0..TRACKER_DEPTH;
begin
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

ruleset position : 0..TRACKER_DEPTH-1 do

  rule "send BIConflictAck"
    position < tracker_count & !s2m_full() & ack_ready(position)
  ==>
  var line : line_t;
  begin
    line := tracker[position].line;
    assert !(exists i : 0..MEDIA_DEPTH-1 do
               i < media_count & media_ops[i].line = line & media_ops[i].before_conflict
               & (media_ops[i].write | !media_ops[i].done)
             end) "BIConflictAck overtakes a completion it must follow";
    s2m_push(make_message(BI_CONFLICT_ACK, line));
    tracker_remove(position);
  end;

endruleset;

-- Host

ruleset line : line_t do

  -- A read without caching may overlap the line's own write-back.
  rule "host reads without caching"
    budget > 0 & host[line].cache = H_I & host[line].request = REQ_NONE
    & host[line].snoop = SNOOP_NONE & !link_full(m2s_req)
  ==>
  var message : message_t;
  begin
    message := make_message(MEM_RD, line);
    message.meta := META_I;
    link_push(m2s_req, message);
    host[line].request := REQ_RD_I;
    budget := budget - 1;
  end;

  rule "host reads shared"
    budget > 0 & host[line].cache = H_I & host[line].request = REQ_NONE
    & !host[line].writeback & host[line].snoop = SNOOP_NONE & !link_full(m2s_req)
  ==>
  var message : message_t;
  begin
    message := make_message(MEM_RD, line);
    message.meta := META_S;
    link_push(m2s_req, message);
    host[line].request := REQ_RD_S;
    budget := budget - 1;
  end;

  rule "host reads for ownership"
    budget > 0 & host[line].cache != H_E & host[line].request = REQ_NONE
    & !host[line].writeback & host[line].snoop = SNOOP_NONE & !link_full(m2s_req)
  ==>
  var message : message_t;
  begin
    message := make_message(MEM_RD, line);
    message.meta := META_A;
    link_push(m2s_req, message);
    host[line].request := REQ_RD_A;
    budget := budget - 1;
  end;

  -- The host overwrites the whole line after a MemInv, so it needs a free version.
  rule "host takes ownership without data"
    budget > 0 & host[line].cache != H_E & host[line].request = REQ_NONE
    & !host[line].writeback & host[line].snoop = SNOOP_NONE
    & latest_version[line] < VERSIONS
    & !link_full(m2s_req)
  ==>
  var message : message_t;
  begin
    message := make_message(MEM_INV, line);
    message.meta := META_A;
    link_push(m2s_req, message);
    host[line].request := REQ_INV_A;
    budget := budget - 1;
  end;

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
    & host[line].snoop = SNOOP_NONE & !link_full(m2s_rwd)
  ==>
  var message : message_t;
  begin
    message := make_message(MEM_WR, line);
    message.meta := META_I;
    message.version := host[line].version;
    link_push(m2s_rwd, message);
    host[line].writeback := true;
    host[line].cache := H_I;
    host[line].dirty := false;
    undefine host[line].version;
  end;

  -- Answer a snoop once the line's own write-back has its Cmp.
  rule "host answers BISnp"
    (host[line].snoop = SNOOP_CURRENT | host[line].snoop = SNOOP_OLD)
    & !host[line].writeback & !link_full(m2s_rwd) & !link_full(m2s_birsp)
  ==>
  var message : message_t;
  begin
    if host[line].snoop = SNOOP_CURRENT & host[line].dirty then
      message := make_message(MEM_WR, line);
      message.meta := META_I;
      message.version := host[line].version;
      link_push(m2s_rwd, message);
      host[line].writeback := true;
      host[line].cache := H_I;
      host[line].dirty := false;
      undefine host[line].version;
    else
      if host[line].snoop = SNOOP_CURRENT then
        host[line].cache := H_I;
        undefine host[line].version;
      end;
      link_push(m2s_birsp, make_message(BIRSP_I, line));
      host[line].snoop := SNOOP_NONE;
    end;
  end;

endruleset;

rule "host takes BISnp"
  s2m_bisnp.count > 0 & !link_full(m2s_req)
==>
var line : line_t;
begin
  line := s2m_bisnp.slots[0].line;
  link_pop(s2m_bisnp);
  assert host[line].snoop = SNOOP_NONE "BISnp for a line whose snoop is not answered";
  if host[line].request != REQ_NONE then
    link_push(m2s_req, make_message(BI_CONFLICT, line));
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
  s2m_pop();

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
  undefine m2s_req;
  undefine m2s_rwd;
  undefine m2s_birsp;
  undefine s2m_bisnp;
  undefine s2m_response;
  m2s_req.count := 0;
  m2s_rwd.count := 0;
  m2s_birsp.count := 0;
  s2m_bisnp.count := 0;
  s2m_response.count := 0;

  for w : way_t do
    filter[w].valid := false;
    undefine filter[w].line;
  end;
  victim_pointer := 0;

  for line : line_t do
    pending_bi[line] := false;
    bisnp_sent[line] := false;
    write_in_flight[line] := false;
    undefine held[line];
    held[line].count := 0;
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
  end;

  current_epoch := 0;
  read_count[0] := 0;
  read_count[1] := 0;
  undefine tracker;
  tracker_count := 0;
  undefine media_ops;
  media_count := 0;
  budget := REQUESTS;
end;

-- Properties

function quiescent() : boolean;
begin
  return m2s_req.count = 0 & m2s_rwd.count = 0 & m2s_birsp.count = 0
         & s2m_bisnp.count = 0 & s2m_response.count = 0
         & media_count = 0 & tracker_count = 0
         & forall line : line_t do
             !pending_bi[line] & held[line].count = 0
             & host[line].request = REQ_NONE & !host[line].writeback
             & host[line].snoop = SNOOP_NONE
           end;
end;

-- Keep the drained end state from counting as a deadlock.
rule "idle"
  quiescent()
==>
begin
end;

invariant "inclusion: every line the host holds is tracked"
  forall line : line_t do
    host[line].cache != H_I -> (filter_hit(line) | pending_bi[line])
  end;

invariant "one filter entry per line"
  forall v : way_t do forall w : way_t do
    (v != w & filter[v].valid & filter[w].valid) -> filter[v].line != filter[w].line
  end end;

liveness "every message is answered"
  quiescent();

-- Coverage
cover "back-invalidate pending"
  exists line : line_t do pending_bi[line] end;
cover "request held"
  exists line : line_t do held[line].count > 0 end;
cover "write issued while its line is under BISnp"
  exists line : line_t do pending_bi[line] & write_in_flight[line] end;
cover "BIConflict waits in the tracker"
  tracker_count > 0;
