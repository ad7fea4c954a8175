-- SIZES
const
  SESSIONS : 2;
  SLOTS : 2;
  PICTURES : 2;
  RING : 2;                      -- ring entries, also the command queue depth
  POINTERS : 4;                  -- pointer modulus, twice the ring
  MAX_SLICES : 2;
  READS : 3;                     -- outstanding read bursts
  FRAMES : 3;                    -- longest stream a session is given

-- SCENARIOS
-- Each run checks one seed. OPEN lets the host write any legal command.
  SCENARIO : 0;
  OPEN : 0;
  IPPP : 1;                      -- next frame staged while its predecessor is blocked
  REUSE : 2;                     -- output picture written again while it is busy
  DISABLE : 3;                   -- disable with completions outstanding, then a new stream
  RESETS : 4;                    -- either reset alone, register crossing cycle by cycle

-- FAULTS
-- FAULT removes one fix, or adds the stricter reg_ack check (10). The
-- default build has every fix.
  FAULT : 0;
  FAULT_NO_DRAIN_CORES : 1;      -- disable completes with slices in the cores
  FAULT_NO_DRAIN_READS : 2;      -- disable completes with reads outstanding
  FAULT_NO_BUSY : 3;             -- output picture reused while it is busy
  FAULT_RELEASE_AT_ISSUE : 4;    -- read pointer advanced when the frame issues
  FAULT_REFS_AT_STAGING : 5;     -- reference pictures read when the frame is staged
  FAULT_COUNT_AT_SEND : 6;       -- slices counted when sent, not when the frame issues
  FAULT_NO_PEER_FLAG : 7;        -- register crossing without peer-in-reset flags
  FAULT_LEVEL_REQUEST : 8;       -- request to the core follows reg_req until it falls
  FAULT_SHORT_RESET : 9;         -- resets end before the other domain has seen them
  FAULT_ACK_IN_RESET : 10;       -- checks that reg_ack is low for the whole core reset

type
  session_t : 0..SESSIONS-1;
  picture_t : 0..PICTURES-1;
  slot_t : 0..SLOTS-1;
  pointer_t : 0..POINTERS-1;
  entry_t : 0..RING-1;
  slices_t : 1..MAX_SLICES;
  count_t : 0..MAX_SLICES;
  owed_t : 0..2*FRAMES*MAX_SLICES;
  script_index_t : 0..FRAMES;
  half_t : 0..1;
  epoch_t : 0..1;
  read_index_t : 0..READS-1;
  mask_t : array [slot_t] of boolean;

  -- ring entry with its slice records, seq being the command number written there
  command_t : record
    picture : picture_t;
    references : mask_t;
    refreshes : mask_t;
    slices : slices_t;
    seq : pointer_t;
  end;

  frame_state_t : enum { FETCHING, QUEUED, STAGED, ISSUED };
  frame_t : record
    state : frame_state_t;
    command : command_t;
    half : half_t;
    captured : array [slot_t] of picture_t;   -- only with FAULT_REFS_AT_STAGING
  end;

  slot_state_t : enum { EMPTY, PENDING, DECODED };
  slot_rec_t : record
    state : slot_state_t;
    picture : picture_t;
    count : count_t;
    epoch : epoch_t;             -- frame that refreshed the slot
    seq : pointer_t;
  end;

  mode_t : enum { IDLE, ACTIVE, STOPPED, DRAINING };
  session_rec_t : record
    mode : mode_t;
    write_pointer : pointer_t;
    read_pointer : pointer_t;
    fetch_pointer : pointer_t;
    issue_pointer : pointer_t;
    window : array [entry_t] of frame_t;
    slots : array [slot_t] of slot_rec_t;
    owed : owed_t;               -- slices in the cores
    busy : array [picture_t] of boolean;
    writeback_due : boolean;
    epoch : epoch_t;
    expected : array [slot_t] of picture_t;   -- picture each slot holds in command order
  end;

  half_rec_t : record
    used : boolean;
    session : session_t;
    seq : pointer_t;
    landed : boolean;
  end;

  splitter_t : record
    busy : boolean;
    session : session_t;
    seq : pointer_t;
    epoch : epoch_t;
    half : half_t;
    picture : picture_t;
    slices : slices_t;
    sent : count_t;
  end;

  read_kind_t : enum { COMMAND_READ, RECORD_READ };
  read_t : record
    kind : read_kind_t;
    session : session_t;
    seq : pointer_t;
    half : half_t;
    discard : boolean;
  end;

  core_rec_t : record
    count : count_t;
    picture : picture_t;
  end;

  -- HOST AND REGISTER PORT
  host_phase_t : enum { RUNNING, STOPPING, NEED_POINTER, NEED_ENABLE };
  host_rec_t : record
    phase : host_phase_t;
    written : pointer_t;
    rung : pointer_t;
    released : pointer_t;
    restart : pointer_t;
    filled : mask_t;
    script : script_index_t;     -- next command of the stream
    frames_left : 0..FRAMES;
    disables_left : 0..1;
  end;

  op_kind_t : enum { WRITE_POINTER_OP, ENABLE_OP, DISABLE_OP, POLL_OP };
  op_t : record
    kind : op_kind_t;
    session : session_t;
    value : pointer_t;
    tag : boolean;
  end;

  reply_t : record
    tag : boolean;
    idle : boolean;
    pointer : pointer_t;
  end;

  access_t : enum { FREE, ASKING, HOLDING, RELEASING };
  port_state_t : enum { PORT_IDLE, PORT_REQUEST, PORT_ACK };

var
  -- MEMORY AND HOST
  ring : array [session_t] of array [entry_t] of command_t;
  host : array [session_t] of host_rec_t;
  core_resets_left : 0..1;
  reg_resets_left : 0..1;
  read_errors_left : 0..1;

  -- CORE DOMAIN
  block : array [session_t] of session_rec_t;
  halves : array [half_t] of half_rec_t;
  youngest : half_t;
  splitter : splitter_t;
  reads : array [read_index_t] of read_t;
  read_count : 0..READS;
  write_busy : boolean;
  write_session : session_t;
  write_value : pointer_t;
  cores : array [session_t] of array [epoch_t] of array [pointer_t] of core_rec_t;

  -- REGISTER CROSSING
  access : access_t;
  host_req : boolean;
  req_sampled : boolean;         -- reg_req has been seen by a reg_clk edge since it last changed
  host_op : op_t;
  retry : boolean;
  stale_op : boolean;            -- op raised before the last core reset
  performed : 0..2;              -- performs of host_op since the last core reset
  port_state : port_state_t;
  req_to_core : boolean;
  held_op : op_t;
  ack_meta : boolean;
  ack_sync : boolean;
  core_reset_meta : boolean;
  core_reset_sync : boolean;
  captured_reply : reply_t;
  core_in_reset : boolean;
  req_meta : boolean;
  req_sync : boolean;
  core_ack : boolean;
  reg_reset_meta : boolean;
  reg_reset_sync : boolean;
  core_reply : reply_t;          -- read data hold register, not cleared by core_rst_n
  reg_in_reset : boolean;

function crossing() : boolean;
begin
  return SCENARIO = RESETS;
end;

-- POINTERS
function distance(ahead : pointer_t; behind : pointer_t) : pointer_t;
begin
  return (ahead + POINTERS - behind) % POINTERS;
end;

function next(p : pointer_t) : pointer_t;
begin
  return (p + 1) % POINTERS;
end;

-- BLOCK QUERIES
function datapath_runs() : boolean;
begin
  return !core_in_reset;
end;

function reads_of(s : session_t) : boolean;
begin
  for i : read_index_t do
    if i < read_count then
      if reads[i].session = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function splitting(s : session_t; n : pointer_t) : boolean;
begin
  if !splitter.busy then
    return false;
  end;
  return splitter.session = s & splitter.seq = n & splitter.epoch = block[s].epoch;
end;

-- A slot blocks a frame unless it is decoded.
function references_decoded(s : session_t; c : command_t) : boolean;
begin
  for k : slot_t do
    if c.references[k] & block[s].slots[k].state != DECODED then
      return false;
    end;
  end;
  return true;
end;

function head_known(s : session_t) : boolean;
var
  e : entry_t;
begin
  if block[s].mode != ACTIVE | block[s].issue_pointer = block[s].fetch_pointer then
    return false;
  end;
  e := block[s].issue_pointer % RING;
  return block[s].window[e].state = QUEUED | block[s].window[e].state = STAGED;
end;

function head_ready(s : session_t) : boolean;
var
  e : entry_t;
begin
  if !head_known(s) then
    return false;
  end;
  e := block[s].issue_pointer % RING;
  if FAULT != FAULT_NO_BUSY & block[s].busy[block[s].window[e].command.picture] then
    return false;
  end;
  return references_decoded(s, block[s].window[e].command);
end;

function head_staged(s : session_t) : boolean;
begin
  return head_known(s) & block[s].window[block[s].issue_pointer % RING].state = STAGED;
end;

-- A staged frame is blocked unless it is its session's ready head.
function half_blocked(h : half_t) : boolean;
var
  s : session_t;
begin
  s := halves[h].session;
  if halves[h].seq != block[s].issue_pointer then
    return true;
  end;
  return !head_ready(s);
end;

function ready_elsewhere() : boolean;
begin
  for s : session_t do
    if head_ready(s) & block[s].window[block[s].issue_pointer % RING].state = QUEUED then
      return true;
    end;
  end;
  return false;
end;

-- Frames are staged in command order, so every frame ahead of n is staged.
function can_stage(s : session_t; n : pointer_t) : boolean;
var
  m : pointer_t;
begin
  if block[s].mode != ACTIVE then
    return false;
  end;
  if distance(n, block[s].issue_pointer) >= distance(block[s].fetch_pointer, block[s].issue_pointer) then
    return false;
  end;
  if block[s].window[n % RING].state != QUEUED then
    return false;
  end;
  m := block[s].issue_pointer;
  while m != n do
    if block[s].window[m % RING].state != STAGED then
      return false;
    end;
    m := next(m);
  end;
  return true;
end;

-- OWNERSHIP
-- The block may still read an entry or its records while a read of it is
-- outstanding or while its frame has not loaded its records for good.
function block_may_read(s : session_t; e : entry_t) : boolean;
begin
  for i : read_index_t do
    if i < read_count then
      if reads[i].session = s & reads[i].seq % RING = e then
        return true;
      end;
    end;
  end;
  if isundefined(block[s].window[e].state) then
    return false;
  end;
  return block[s].window[e].state != ISSUED;
end;

-- BLOCK ACTIONS
procedure free_half(h : half_t);
begin
  undefine halves[h];
  halves[h].used := false;
  undefine youngest;
end;

procedure clear_busy(s : session_t);
begin
  for p : picture_t do
    block[s].busy[p] := false;
  end;
end;

procedure settle(s : session_t);
var
  cores_clear : boolean;
  reads_clear : boolean;
  writes_clear : boolean;
begin
  if block[s].owed = 0 then
    clear_busy(s);
  end;
  cores_clear := block[s].owed = 0 | FAULT = FAULT_NO_DRAIN_CORES;
  reads_clear := !reads_of(s) | FAULT = FAULT_NO_DRAIN_READS;
  writes_clear := !(write_busy & write_session = s) & !block[s].writeback_due;
  if block[s].mode = DRAINING & cores_clear & reads_clear & writes_clear then
    block[s].mode := IDLE;
    if FAULT = FAULT_NO_DRAIN_CORES then
      block[s].owed := 0;
      clear_busy(s);
    end;
  end;
end;

procedure release(s : session_t);
var
  e : entry_t;
  done : boolean;
begin
  done := false;
  while !done do
    if block[s].read_pointer = block[s].issue_pointer then
      done := true;
    else
      e := block[s].read_pointer % RING;
      if FAULT != FAULT_RELEASE_AT_ISSUE & splitting(s, block[s].read_pointer) then
        done := true;
      else
        undefine block[s].window[e];
        block[s].read_pointer := next(block[s].read_pointer);
        block[s].writeback_due := true;
      end;
    end;
  end;
end;

-- Queued, staged and splitting frames of the session are dropped, and read
-- data still due for it is discarded on arrival.
procedure discard(s : session_t);
begin
  for e : entry_t do
    undefine block[s].window[e];
  end;
  block[s].fetch_pointer := block[s].read_pointer;
  block[s].issue_pointer := block[s].read_pointer;
  for h : half_t do
    if halves[h].used then
      if halves[h].session = s then
        free_half(h);
      end;
    end;
  end;
  for i : read_index_t do
    if i < read_count then
      if reads[i].session = s then
        reads[i].discard := true;
      end;
    end;
  end;
  if splitter.busy then
    if splitter.session = s then
      if FAULT != FAULT_COUNT_AT_SEND then
        block[s].owed := block[s].owed - (splitter.slices - splitter.sent);
      end;
      undefine splitter;
      splitter.busy := false;
    end;
  end;
end;

procedure empty_slots(s : session_t);
begin
  for k : slot_t do
    undefine block[s].slots[k];
    block[s].slots[k].state := EMPTY;
    undefine block[s].expected[k];
  end;
end;

procedure push_read(kind : read_kind_t; s : session_t; n : pointer_t; h : half_t);
begin
  undefine reads[read_count];
  reads[read_count].kind := kind;
  reads[read_count].session := s;
  reads[read_count].seq := n;
  if kind = RECORD_READ then
    reads[read_count].half := h;
  end;
  reads[read_count].discard := false;
  read_count := read_count + 1;
end;

procedure pop_read();
begin
  for i : read_index_t do
    if i < READS - 1 then
      reads[i] := reads[i + 1];
    end;
  end;
  undefine reads[READS - 1];
  read_count := read_count - 1;
end;

procedure reset_session(s : session_t);
begin
  undefine block[s];
  block[s].mode := IDLE;
  block[s].write_pointer := 0;
  block[s].read_pointer := 0;
  block[s].fetch_pointer := 0;
  block[s].issue_pointer := 0;
  block[s].owed := 0;
  clear_busy(s);
  block[s].writeback_due := false;
  block[s].epoch := 0;
  empty_slots(s);
end;

procedure clear_cores();
begin
  for s : session_t do
    for e : epoch_t do
      for n : pointer_t do
        undefine cores[s][e][n];
        cores[s][e][n].count := 0;
      end;
    end;
  end;
end;

-- REGISTER PERFORM
procedure perform(op : op_t);
var
  s : session_t;
begin
  s := op.session;
  undefine core_reply;
  core_reply.tag := op.tag;
  switch op.kind
  case WRITE_POINTER_OP:
    block[s].write_pointer := op.value;
  case ENABLE_OP:
    if block[s].mode = IDLE then
      block[s].mode := ACTIVE;
      block[s].fetch_pointer := block[s].read_pointer;
      block[s].issue_pointer := block[s].read_pointer;
      block[s].epoch := 1 - block[s].epoch;
    end;
  case DISABLE_OP:
    if block[s].mode = ACTIVE | block[s].mode = STOPPED then
      discard(s);
      empty_slots(s);
      block[s].mode := DRAINING;
      settle(s);
    end;
  case POLL_OP:
    core_reply.idle := block[s].mode = IDLE;
    core_reply.pointer := block[s].read_pointer;
  end;
end;

-- STREAMS
procedure set_command(var c : command_t; p : picture_t; references : 0..3; refreshes : 0..3; n : slices_t);
begin
  c.picture := p;
  c.references[0] := references % 2 = 1;
  c.references[1] := references / 2 = 1;
  c.refreshes[0] := refreshes % 2 = 1;
  c.refreshes[1] := refreshes / 2 = 1;
  c.slices := n;
end;

function script_length(s : session_t) : script_index_t;
begin
  switch SCENARIO
  case OPEN:
    return 1;
  case IPPP:
    return s = 0 ? 3 : 1;
  case REUSE:
    return s = 0 ? 3 : 1;
  case DISABLE:
    return s = 0 ? 3 : 1;
  else
    return s = 0 ? 2 : 0;
  end;
end;

-- Masks are slot 0 in bit 0: 1 is slot 0, 2 is slot 1, 3 is both.
function script(s : session_t; i : script_index_t) : command_t;
var
  c : command_t;
begin
  undefine c;
  if s = 1 then
    set_command(c, 1, 0, 1, 1);
    return c;
  end;
  switch SCENARIO
  case IPPP:
    switch i
    case 0: set_command(c, 0, 0, 1, 2);
    case 1: set_command(c, 1, 1, 1, 1);
    else    set_command(c, 0, 1, 1, 1);
    end;
  case REUSE:
    switch i
    case 0: set_command(c, 1, 0, 2, 1);
    case 1: set_command(c, 0, 0, 1, 1);
    else    set_command(c, 0, 0, 2, 1);
    end;
  case DISABLE:
    switch i
    case 0: set_command(c, 0, 0, 1, 2);
    case 1: set_command(c, 0, 0, 1, 1);
    else    set_command(c, 1, 1, 2, 1);
    end;
  else
    set_command(c, i, 0, 1, 1);
  end;
  return c;
end;

function no_references(c : command_t) : boolean;
begin
  return !c.references[0] & !c.references[1];
end;

procedure host_write(s : session_t; c : command_t);
var
  e : entry_t;
begin
  e := host[s].written % RING;
  assert !block_may_read(s, e) "host reuses a ring entry that the block may still read";
  ring[s][e] := c;
  ring[s][e].seq := host[s].written;
  host[s].written := next(host[s].written);
  host[s].frames_left := host[s].frames_left - 1;
  host[s].script := host[s].script + 1;
  for k : slot_t do
    if c.refreshes[k] then
      host[s].filled[k] := true;
    end;
  end;
end;

function host_may_write(s : session_t) : boolean;
begin
  return host[s].phase = RUNNING & host[s].frames_left > 0
         & distance(host[s].written, host[s].released) < RING;
end;

-- HOST
ruleset s : session_t; p : picture_t; references : 0..3; refreshes : 0..3; n : slices_t do
  rule "host writes any command"
    SCENARIO = OPEN & host_may_write(s)
    & (references / 2 = 0 | host[s].filled[1])
    & (references % 2 = 0 | host[s].filled[0])
  ==>
  var
    c : command_t;
  begin
    undefine c;
    set_command(c, p, references, refreshes, n);
    host_write(s, c);
  end;
end;

ruleset s : session_t do
  rule "host writes the next command of its stream"
    SCENARIO != OPEN & host_may_write(s)
  ==>
  begin
    host_write(s, script(s, host[s].script));
  end;
end;

procedure host_takes_reply();
var
  s : session_t;
begin
  assert captured_reply.tag = host_op.tag "reg_ack answers another request";
  s := host_op.session;
  if !stale_op then
    switch host_op.kind
    case WRITE_POINTER_OP:
      if host[s].phase = RUNNING then
        host[s].rung := host_op.value;
      elsif host[s].phase = NEED_POINTER then
        host[s].phase := NEED_ENABLE;
      end;
    case DISABLE_OP:
      host[s].phase := STOPPING;
    case POLL_OP:
      if captured_reply.idle then
        host[s].phase := NEED_POINTER;
        host[s].restart := captured_reply.pointer;
      end;
    case ENABLE_OP:
      host[s].phase := RUNNING;
      host[s].written := host[s].restart;
      host[s].rung := host[s].restart;
      host[s].released := host[s].restart;
      host[s].filled[0] := false;
      host[s].filled[1] := false;
      for e : entry_t do
        undefine ring[s][e];
      end;
    end;
  end;
end;

procedure start_access(s : session_t; kind : op_kind_t; value : pointer_t);
begin
  host_op.kind := kind;
  host_op.session := s;
  if kind = WRITE_POINTER_OP then
    host_op.value := value;
  else
    undefine host_op.value;
  end;
  host_op.tag := !host_op.tag;
  performed := 0;
  stale_op := false;
  if crossing() then
    access := ASKING;
    host_req := true;
    req_sampled := false;
  else
    perform(host_op);
    captured_reply := core_reply;
    host_takes_reply();
    undefine host_op.kind;
    undefine host_op.session;
    undefine host_op.value;
    undefine captured_reply;
    undefine core_reply;
  end;
end;

-- The host runs on reg_clk, so each level of reg_req lasts at least one edge.
function host_may_ask() : boolean;
begin
  if crossing() then
    return !reg_in_reset & req_sampled;
  end;
  return datapath_runs();
end;

function reg_ack() : boolean;
begin
  if reg_in_reset | port_state != PORT_ACK then
    return false;
  end;
  if FAULT = FAULT_NO_PEER_FLAG then
    return true;
  end;
  return !core_reset_sync;
end;

ruleset s : session_t do
  rule "host rings the doorbell"
    host_may_ask() & access = FREE & !retry & !reg_ack() & host[s].phase = RUNNING & host[s].rung != host[s].written
  ==>
  begin
    start_access(s, WRITE_POINTER_OP, host[s].written);
  end;

  rule "host disables a session"
    host_may_ask() & access = FREE & !retry & !reg_ack() & host[s].phase = RUNNING & host[s].disables_left > 0
    & (host[s].frames_left = 0 | SCENARIO = OPEN | no_references(script(s, host[s].script)))
  ==>
  begin
    host[s].disables_left := host[s].disables_left - 1;
    start_access(s, DISABLE_OP, 0);
  end;

  rule "host polls a stopping session"
    host_may_ask() & access = FREE & !retry & !reg_ack() & host[s].phase = STOPPING
  ==>
  begin
    start_access(s, POLL_OP, 0);
  end;

  rule "host sets the write pointer"
    host_may_ask() & access = FREE & !retry & !reg_ack() & host[s].phase = NEED_POINTER
  ==>
  begin
    start_access(s, WRITE_POINTER_OP, host[s].restart);
  end;

  rule "host enables a session"
    host_may_ask() & access = FREE & !retry & !reg_ack() & host[s].phase = NEED_ENABLE
  ==>
  begin
    start_access(s, ENABLE_OP, 0);
  end;
end;

rule "host repeats an access cut by its reset"
  crossing() & access = FREE & retry & !reg_in_reset & req_sampled & !reg_ack()
==>
begin
  retry := false;
  host_op.tag := !host_op.tag;
  performed := 0;
  access := ASKING;
  host_req := true;
  req_sampled := false;
end;

rule "host takes the acknowledge"
  crossing() & access = ASKING & reg_ack()
==>
begin
  host_takes_reply();
  access := HOLDING;
end;

rule "host lowers reg_req"
  access = HOLDING & req_sampled
==>
begin
  host_req := false;
  req_sampled := false;
  access := RELEASING;
end;

rule "host sees reg_ack low"
  access = RELEASING & !reg_ack()
==>
begin
  access := FREE;
  undefine host_op.kind;
  undefine host_op.session;
  undefine host_op.value;
  stale_op := false;
  performed := 0;
end;

-- REG_CLK SIDE OF THE CROSSING
-- All flops of the domain load together from the values before the edge.
rule "reg_clk edge"
  crossing() & !reg_in_reset
==>
var
  next_state : port_state_t;
  next_req : boolean;
  old_ack : boolean;
  old_flag : boolean;
begin
  old_ack := ack_sync;
  old_flag := core_reset_sync & FAULT != FAULT_NO_PEER_FLAG;
  next_state := port_state;
  next_req := req_to_core;

  switch port_state
  case PORT_IDLE:
    if host_req & (!old_ack | FAULT = FAULT_NO_PEER_FLAG) then
      held_op := host_op;
      next_req := true;
      next_state := PORT_REQUEST;
    end;
  case PORT_REQUEST:
    if old_ack & !old_flag then
      captured_reply := core_reply;
      next_state := PORT_ACK;
      if FAULT != FAULT_LEVEL_REQUEST & FAULT != FAULT_NO_PEER_FLAG then
        next_req := false;
      end;
    end;
  case PORT_ACK:
    if !host_req then
      next_state := PORT_IDLE;
      next_req := false;
    end;
  end;

  port_state := next_state;
  req_to_core := next_req;
  req_sampled := true;
  ack_sync := ack_meta;
  ack_meta := core_ack;
  core_reset_sync := core_reset_meta;
  core_reset_meta := core_in_reset;
  if old_flag then
    ack_sync := false;
    ack_meta := false;
  end;
  if port_state = PORT_IDLE & !req_to_core & !req_meta & !req_sync then
    undefine held_op;
  end;
  if port_state != PORT_ACK & port_state != PORT_REQUEST then
    undefine captured_reply;
  end;
end;

-- CORE_CLK SIDE OF THE CROSSING
rule "core_clk edge"
  crossing() & !core_in_reset
==>
var
  old_req : boolean;
  old_flag : boolean;
begin
  old_req := req_sync;
  old_flag := reg_reset_sync & FAULT != FAULT_NO_PEER_FLAG;
  req_sync := req_meta;
  req_meta := req_to_core;
  reg_reset_sync := reg_reset_meta;
  reg_reset_meta := reg_in_reset;

  if old_req & !core_ack & !old_flag then
    perform(held_op);
    if held_op.tag = host_op.tag then
      performed := performed + 1;
      assert performed = 1 "a register access is performed twice";
    end;
    core_ack := true;
  elsif !old_req & core_ack then
    core_ack := false;
  end;
end;

-- RESETS
rule "core_rst_n falls"
  !core_in_reset & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  core_in_reset := crossing();
  req_meta := false;
  req_sync := false;
  core_ack := false;
  reg_reset_meta := false;
  reg_reset_sync := false;

  for s : session_t do
    reset_session(s);
  end;
  for h : half_t do
    free_half(h);
  end;
  undefine splitter;
  splitter.busy := false;
  for i : read_index_t do
    undefine reads[i];
  end;
  read_count := 0;
  write_busy := false;
  undefine write_session;
  undefine write_value;
  clear_cores();

  -- the host software restarts every session that still has work
  for s : session_t do
    if host[s].frames_left > 0 then
      host[s].phase := NEED_POINTER;
      host[s].restart := 0;
    else
      host[s].phase := RUNNING;
      undefine host[s].restart;
    end;
    host[s].written := 0;
    host[s].rung := 0;
    host[s].released := 0;
    host[s].filled[0] := false;
    host[s].filled[1] := false;
    for e : entry_t do
      undefine ring[s][e];
    end;
  end;
  if access != FREE then
    stale_op := true;
  end;
  retry := false;
  performed := 0;
end;

rule "core_rst_n rises"
  core_in_reset
  & (FAULT = FAULT_SHORT_RESET | FAULT = FAULT_NO_PEER_FLAG | (core_reset_sync & !ack_meta & !ack_sync))
==>
begin
  core_in_reset := false;
end;

rule "reg_rst_n falls"
  crossing() & !reg_in_reset & reg_resets_left > 0
==>
begin
  reg_resets_left := reg_resets_left - 1;
  reg_in_reset := true;
  port_state := PORT_IDLE;
  req_to_core := false;
  ack_meta := false;
  ack_sync := false;
  core_reset_meta := false;
  core_reset_sync := false;
  undefine captured_reply;

  -- the access in progress is cut and the host repeats it afterwards,
  -- unless a core reset has made it stale
  if access = ASKING & !stale_op then
    retry := true;
  else
    undefine host_op.kind;
    undefine host_op.session;
    undefine host_op.value;
  end;
  access := FREE;
  host_req := false;
  req_sampled := true;
end;

rule "reg_rst_n rises"
  reg_in_reset
  & (FAULT = FAULT_SHORT_RESET | FAULT = FAULT_NO_PEER_FLAG | core_in_reset | (reg_reset_sync & !core_ack))
==>
begin
  reg_in_reset := false;
end;

-- FETCH
ruleset s : session_t do
  rule "fetch a command"
    datapath_runs() & block[s].mode = ACTIVE
    & block[s].fetch_pointer != block[s].write_pointer
    & distance(block[s].fetch_pointer, block[s].read_pointer) < RING
    & read_count < READS
  ==>
  var
    e : entry_t;
  begin
    e := block[s].fetch_pointer % RING;
    undefine block[s].window[e];
    block[s].window[e].state := FETCHING;
    push_read(COMMAND_READ, s, block[s].fetch_pointer, 0);
    block[s].fetch_pointer := next(block[s].fetch_pointer);
  end;
end;

-- AXI READ RESPONSES
-- One ID for every read, so data returns in request order.
rule "read data returns"
  datapath_runs() & read_count > 0
==>
var
  s : session_t;
  n : pointer_t;
  e : entry_t;
  h : half_t;
begin
  s := reads[0].session;
  n := reads[0].seq;
  e := n % RING;
  if !reads[0].discard then
    assert !isundefined(ring[s][e].seq) "ring entry or records read after release";
    assert ring[s][e].seq = n "ring entry or records read after reuse";
    if reads[0].kind = COMMAND_READ then
      assert block[s].window[e].state = FETCHING "command data for a frame that is not fetching";
      block[s].window[e].command := ring[s][e];
      block[s].window[e].state := QUEUED;
    else
      h := reads[0].half;
      assert halves[h].used & halves[h].session = s & halves[h].seq = n "record beats steered to another frame";
      halves[h].landed := true;
    end;
  end;
  pop_read();
  settle(s);
end;

rule "read error response"
  datapath_runs() & read_count > 0 & read_errors_left > 0
==>
var
  s : session_t;
begin
  read_errors_left := read_errors_left - 1;
  s := reads[0].session;
  if !reads[0].discard & block[s].mode = ACTIVE then
    discard(s);
    block[s].mode := STOPPED;
  end;
  pop_read();
  settle(s);
end;

-- STAGING
ruleset s : session_t; n : pointer_t; h : half_t do
  rule "stage a frame"
    datapath_runs() & !halves[h].used & can_stage(s, n) & read_count < READS
  ==>
  var
    e : entry_t;
  begin
    e := n % RING;
    block[s].window[e].state := STAGED;
    block[s].window[e].half := h;
    if FAULT = FAULT_REFS_AT_STAGING then
      for k : slot_t do
        if block[s].window[e].command.references[k] & block[s].slots[k].state != EMPTY then
          block[s].window[e].captured[k] := block[s].slots[k].picture;
        end;
      end;
    end;
    halves[h].used := true;
    halves[h].session := s;
    halves[h].seq := n;
    halves[h].landed := false;
    if halves[1 - h].used then
      youngest := h;
    end;
    push_read(RECORD_READ, s, n, h);
  end;
end;

rule "youngest staged frame gives way"
  datapath_runs() & !splitter.busy & halves[0].used & halves[1].used
  & half_blocked(0) & half_blocked(1) & ready_elsewhere()
==>
var
  s : session_t;
  e : entry_t;
begin
  s := halves[youngest].session;
  e := halves[youngest].seq % RING;
  block[s].window[e].state := QUEUED;
  undefine block[s].window[e].half;
  undefine block[s].window[e].captured;
  for i : read_index_t do
    if i < read_count then
      if reads[i].kind = RECORD_READ & reads[i].session = s & reads[i].seq = halves[youngest].seq then
        reads[i].discard := true;
      end;
    end;
  end;
  free_half(youngest);
end;

-- ISSUE
ruleset s : session_t do
  rule "issue a frame"
    datapath_runs() & !splitter.busy & head_staged(s) & head_ready(s)
  ==>
  var
    n : pointer_t;
    e : entry_t;
    p : picture_t;
    command : command_t;
    reference : picture_t;
  begin
    n := block[s].issue_pointer;
    e := n % RING;
    command := block[s].window[e].command;
    p := command.picture;

    -- reference items
    for k : slot_t do
      if command.references[k] then
        if FAULT = FAULT_REFS_AT_STAGING then
          assert !isundefined(block[s].window[e].captured[k]) "reference item names the wrong picture";
          reference := block[s].window[e].captured[k];
        else
          reference := block[s].slots[k].picture;
        end;
        assert !isundefined(block[s].expected[k]) "frame references a slot of another stream";
        assert reference = block[s].expected[k] "reference item names the wrong picture";
        assert cores[s][block[s].slots[k].epoch][block[s].slots[k].seq].count = 0
               & !splitting(s, block[s].slots[k].seq) "frame issues before its reference is decoded";
        block[s].busy[block[s].slots[k].picture] := true;
      end;
    end;

    -- output picture and refresh
    block[s].busy[p] := true;
    if FAULT != FAULT_COUNT_AT_SEND then
      block[s].owed := block[s].owed + command.slices;
    end;
    for k : slot_t do
      if command.refreshes[k] then
        block[s].slots[k].state := PENDING;
        block[s].slots[k].picture := p;
        block[s].slots[k].count := command.slices;
        block[s].slots[k].epoch := block[s].epoch;
        block[s].slots[k].seq := n;
        block[s].expected[k] := p;
      end;
    end;

    block[s].window[e].state := ISSUED;
    undefine block[s].window[e].captured;
    splitter.busy := true;
    splitter.session := s;
    splitter.seq := n;
    splitter.epoch := block[s].epoch;
    splitter.half := block[s].window[e].half;
    splitter.picture := p;
    splitter.slices := command.slices;
    splitter.sent := 0;
    block[s].issue_pointer := next(n);
    if FAULT = FAULT_RELEASE_AT_ISSUE then
      release(s);
    end;
  end;
end;

rule "slice item leaves"
  datapath_runs() & splitter.busy & halves[splitter.half].landed & splitter.sent < splitter.slices
==>
var
  s : session_t;
begin
  s := splitter.session;
  alias c : cores[s][splitter.epoch][splitter.seq] do
    c.count := c.count + 1;
    c.picture := splitter.picture;
  end;
  splitter.sent := splitter.sent + 1;
  if FAULT = FAULT_COUNT_AT_SEND then
    block[s].owed := block[s].owed + 1;
  end;
  if splitter.sent = splitter.slices then
    free_half(splitter.half);
    undefine splitter;
    splitter.busy := false;
    release(s);
  end;
end;

-- COMPLETIONS
-- The decode cores finish slices in any order.
ruleset s : session_t; e : epoch_t; n : pointer_t do
  rule "completion returns"
    datapath_runs() & cores[s][e][n].count > 0
  ==>
  var
    p : picture_t;
  begin
    p := cores[s][e][n].picture;
    cores[s][e][n].count := cores[s][e][n].count - 1;
    if cores[s][e][n].count = 0 then
      undefine cores[s][e][n].picture;
    end;

    if block[s].owed > 0 then
      block[s].owed := block[s].owed - 1;
      for k : slot_t do
        if block[s].slots[k].state = PENDING then
          if block[s].slots[k].picture = p then
            assert block[s].slots[k].epoch = e & block[s].slots[k].seq = n
                   "late completion counts down a newer frame's slot";
            block[s].slots[k].count := block[s].slots[k].count - 1;
            if block[s].slots[k].count = 0 then
              block[s].slots[k].state := DECODED;
              undefine block[s].slots[k].count;
            end;
          end;
        end;
      end;
      settle(s);
    end;
  end;
end;

-- READ POINTER WRITE-BACK
-- One write at a time, carrying the newest pointer of its session when it goes out.
ruleset s : session_t do
  rule "write-back goes out"
    datapath_runs() & !write_busy & block[s].writeback_due
  ==>
  begin
    write_busy := true;
    write_session := s;
    write_value := block[s].read_pointer;
    block[s].writeback_due := false;
  end;
end;

rule "write-back lands"
  datapath_runs() & write_busy
==>
var
  s : session_t;
begin
  s := write_session;
  assert distance(write_value, host[s].released) <= RING "write-back moves the read pointer back";
  -- the host owns every entry before the value that it reads
  while host[s].released != write_value do
    undefine ring[s][host[s].released % RING];
    host[s].released := next(host[s].released);
  end;
  write_busy := false;
  undefine write_session;
  undefine write_value;
  settle(s);
end;

-- START
startstate "both sessions enabled"
begin
  for s : session_t do
    reset_session(s);
    block[s].mode := ACTIVE;
    for e : entry_t do
      undefine ring[s][e];
    end;
    undefine host[s];
    host[s].phase := RUNNING;
    host[s].written := 0;
    host[s].rung := 0;
    host[s].released := 0;
    host[s].filled[0] := false;
    host[s].filled[1] := false;
    host[s].script := 0;
    host[s].frames_left := script_length(s);
    host[s].disables_left := (SCENARIO = OPEN | SCENARIO = DISABLE | SCENARIO = RESETS) & s = 0 ? 1 : 0;
  end;
  core_resets_left := SCENARIO = RESETS ? 1 : 0;
  reg_resets_left := SCENARIO = RESETS ? 1 : 0;
  read_errors_left := SCENARIO = OPEN ? 1 : 0;
  for h : half_t do
    free_half(h);
  end;
  undefine splitter;
  splitter.busy := false;
  for i : read_index_t do
    undefine reads[i];
  end;
  read_count := 0;
  write_busy := false;
  undefine write_session;
  undefine write_value;
  clear_cores();

  access := FREE;
  host_req := false;
  req_sampled := true;
  undefine host_op;
  host_op.tag := false;
  retry := false;
  stale_op := false;
  performed := 0;
  port_state := PORT_IDLE;
  req_to_core := false;
  ack_meta := false;
  ack_sync := false;
  core_reset_meta := false;
  core_reset_sync := false;
  undefine captured_reply;
  core_in_reset := false;
  req_meta := false;
  req_sync := false;
  core_ack := false;
  reg_reset_meta := false;
  reg_reset_sync := false;
  undefine core_reply;
  reg_in_reset := false;
end;

-- PROPERTIES
invariant "read pointer stays between release and fetch"
  forall s : session_t do
    distance(block[s].fetch_pointer, block[s].read_pointer) <= RING
    & distance(block[s].issue_pointer, block[s].read_pointer)
      <= distance(block[s].fetch_pointer, block[s].read_pointer)
  end;

invariant "reg_ack is low while the core domain is in reset"
  FAULT != FAULT_ACK_IN_RESET | !(core_in_reset & reg_ack());

function in_cores(s : session_t) : owed_t;
var
  total : owed_t;
begin
  total := 0;
  for e : epoch_t do
    for n : pointer_t do
      total := total + cores[s][e][n].count;
    end;
  end;
  return total;
end;

invariant "slices in the cores are counted"
  forall s : session_t do
    FAULT = FAULT_COUNT_AT_SEND | FAULT = FAULT_NO_DRAIN_CORES | block[s].owed >= in_cores(s)
  end;

function settled() : boolean;
begin
  if read_count > 0 | write_busy | splitter.busy | access != FREE | retry then
    return false;
  end;
  for s : session_t do
    if block[s].writeback_due then
      return false;
    end;
    for e : epoch_t do
      for n : pointer_t do
        if cores[s][e][n].count > 0 then
          return false;
        end;
      end;
    end;
    -- A write that was handed over before a core reset can leave an idle
    -- session with a stale write pointer, which the host rewrites before use.
    switch block[s].mode
    case ACTIVE:
      if host[s].phase != RUNNING | host[s].rung != host[s].written then
        return false;
      end;
      if block[s].read_pointer != block[s].write_pointer then
        return false;
      end;
    case IDLE:
      if host[s].phase != RUNNING | host[s].written != host[s].released then
        return false;
      end;
    case DRAINING:
      return false;
    end;
  end;
  return true;
end;

liveness "every frame written is issued and completed" settled();
