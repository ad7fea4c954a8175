-- SIZES
const
  SESSIONS : 2;
  SLOTS : 2;
  PICTURES : 3;
  FRAMES : 3;                    -- longest stream a session is given
  MAX_SLICES : 2;
  QUEUE : 2;                     -- commands of a session waiting to issue
  TIME_SLICE : 1;

-- SCENARIOS
  SCENARIO : 1;
  OPEN : 0;                      -- two one-slice commands of any legal fields, and one I frame
  IPPP : 1;                      -- next frame staged while its predecessor is blocked
  COLLIDE : 2;                   -- refresh and completion reach one slot in one cycle
  REUSE : 3;                     -- output picture written again while it is busy
  GIVE_WAY : 4;                  -- a session blocked for good holds both halves

-- FAULTS
-- FAULT removes one fix. The default build has every fix.
  FAULT : 0;
  FAULT_REFS_AT_STAGING : 1;     -- reference pictures read when the frame is staged
  FAULT_NO_WAIT : 2;             -- next frame judged before its predecessor's refresh lands
  FAULT_STALE_READY : 3;         -- ready stage does not see the refresh of the same cycle
  FAULT_COMPLETION_WINS : 4;     -- completion beats a refresh of the same slot
  FAULT_NO_BUSY : 5;             -- output picture reused while it is busy
  FAULT_COUNT_AT_SEND : 6;       -- slices counted when sent, not when the frame issues
  FAULT_NO_GIVE_WAY : 7;         -- blocked staged frames never give way

type
  session_t : 0..SESSIONS-1;
  slot_t : 0..SLOTS-1;
  picture_t : 0..PICTURES-1;
  frame_t : 0..FRAMES-1;
  frames_t : 0..FRAMES;
  slices_t : 1..MAX_SLICES;
  count_t : 0..MAX_SLICES;
  owed_t : 0..FRAMES*MAX_SLICES;
  half_t : 0..1;
  mask_t : array [slot_t] of boolean;

  command_t : record
    picture : picture_t;
    references : mask_t;
    refreshes : mask_t;
    slices : slices_t;
  end;

  slot_state_t : enum { EMPTY, PENDING, DECODED };
  slot_rec_t : record
    state : slot_state_t;
    picture : picture_t;
    count : count_t;
    producer : frame_t;          -- frame that refreshed the slot
  end;
  slot_table_t : array [session_t] of array [slot_t] of slot_rec_t;

  half_rec_t : record
    used : boolean;
    session : session_t;
    frame : frame_t;
    landed : boolean;            -- slice records loaded
    issued : boolean;            -- picked, held until its last slice item
    captured : array [slot_t] of picture_t;   -- only with FAULT_REFS_AT_STAGING
  end;

  sequencer_t : record
    busy : boolean;
    session : session_t;
    frame : frame_t;
    half : half_t;
    header_left : boolean;
    references_left : 0..SLOTS;
    slices_left : count_t;
    gap : boolean;               -- a slice item takes two cycles
  end;

  refresh_t : record
    valid : boolean;
    session : session_t;
    frame : frame_t;
    picture : picture_t;
    mask : mask_t;
    count : slices_t;
  end;

  completion_t : record
    valid : boolean;
    session : session_t;
    frame : frame_t;
    picture : picture_t;
  end;

var
  -- SCOREBOARD TABLES
  slots : slot_table_t;
  owed : array [session_t] of owed_t;                 -- slices in the cores
  busy : array [session_t] of array [picture_t] of boolean;
  halves : array [half_t] of half_rec_t;
  youngest : half_t;

  -- PIPELINE REGISTERS
  completion : completion_t;     -- arbiter output, matched in the next cycle
  refresh : refresh_t;           -- lands at the end of the cycle after the pick
  ready : array [session_t] of boolean;
  next_half : half_t;            -- picked frame waiting for the sequencer
  next_valid : boolean;
  sequencer : sequencer_t;
  turn : session_t;
  turn_frames : 0..TIME_SLICE;

  -- COMMAND QUEUE AND CORES
  arrived : array [session_t] of frames_t;
  issued : array [session_t] of frames_t;
  cores : array [session_t] of array [frame_t] of count_t;

  -- COMMANDS OF THE OPEN SCENARIO
  written : array [session_t] of array [frame_t] of command_t;
  filled : array [session_t] of mask_t;

  -- CHECKS
  expected : array [session_t] of array [slot_t] of picture_t;
  outstanding : array [session_t] of array [frame_t] of count_t;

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

function script_length(s : session_t) : frames_t;
begin
  if SCENARIO = OPEN then
    return s = 0 ? 2 : 1;
  end;
  if s = 0 then
    return SCENARIO = GIVE_WAY ? 2 : 3;
  end;
  return SCENARIO = GIVE_WAY ? 2 : 1;
end;

-- Masks are slot 0 in bit 0: 1 is slot 0, 2 is slot 1, 3 is both.
function script(s : session_t; i : frame_t) : command_t;
var
  c : command_t;
begin
  undefine c;
  if SCENARIO = OPEN & s = 0 then
    return written[s][i];
  end;
  if s = 1 then
    set_command(c, i, 0, 1, 1);
    return c;
  end;
  switch SCENARIO
  case IPPP:
    switch i
    case 0: set_command(c, 0, 0, 1, 1);
    case 1: set_command(c, 1, 1, 1, 1);
    else    set_command(c, 2, 1, 1, 1);
    end;
  case COLLIDE:
    switch i
    case 0: set_command(c, 0, 0, 1, 2);
    case 1: set_command(c, 1, 0, 1, 1);
    else    set_command(c, 2, 1, 2, 1);
    end;
  case REUSE:
    switch i
    case 0: set_command(c, 1, 0, 2, 1);
    case 1: set_command(c, 0, 0, 1, 1);
    else    set_command(c, 0, 0, 2, 1);
    end;
  else
    -- the first frame names a slot that nothing refreshes
    switch i
    case 0: set_command(c, 0, 2, 1, 1);
    else    set_command(c, 1, 0, 1, 1);
    end;
  end;
  return c;
end;

function sound(s : session_t) : boolean;
begin
  return SCENARIO != GIVE_WAY | s = 1;
end;

-- QUERIES ON THE CURRENT STATE
function staged_half(s : session_t; f : frame_t; var h : half_t) : boolean;
begin
  for i : half_t do
    if halves[i].used then
      if halves[i].session = s & halves[i].frame = f & !halves[i].issued then
        h := i;
        return true;
      end;
    end;
  end;
  return false;
end;

function is_staged(s : session_t; f : frame_t) : boolean;
var
  h : half_t;
begin
  return staged_half(s, f, h);
end;

function decoded_in(table : slot_table_t; s : session_t; c : command_t) : boolean;
begin
  for k : slot_t do
    if c.references[k] & table[s][k].state != DECODED then
      return false;
    end;
  end;
  return true;
end;

-- Head-frame summary of a session, as the scheduler sees it this cycle.
function head_ready(s : session_t) : boolean;
var
  c : command_t;
begin
  if issued[s] = arrived[s] then
    return false;
  end;
  if refresh.valid & refresh.session = s then
    return false;
  end;
  c := script(s, issued[s]);
  if FAULT != FAULT_NO_BUSY & busy[s][c.picture] then
    return false;
  end;
  return decoded_in(slots, s, c);
end;

-- Next frame of the session that is neither staged nor issued.
function unstaged(s : session_t; var f : frame_t) : boolean;
var
  i : frames_t;
begin
  i := issued[s];
  while i < arrived[s] do
    if !is_staged(s, i) then
      f := i;
      return true;
    end;
    i := i + 1;
  end;
  return false;
end;

function other(s : session_t) : session_t;
begin
  return (s + 1) % SESSIONS;
end;

-- STARTSTATE
startstate "empty scoreboard"
begin
  for s : session_t do
    for k : slot_t do
      undefine slots[s][k];
      slots[s][k].state := EMPTY;
      undefine expected[s][k];
    end;
    owed[s] := 0;
    for p : picture_t do
      busy[s][p] := false;
    end;
    ready[s] := false;
    arrived[s] := 0;
    issued[s] := 0;
    for f : frame_t do
      cores[s][f] := 0;
      outstanding[s][f] := 0;
    end;
  end;
  for h : half_t do
    undefine halves[h];
    halves[h].used := false;
  end;
  undefine youngest;
  undefine completion;
  completion.valid := false;
  undefine refresh;
  refresh.valid := false;
  undefine sequencer;
  sequencer.busy := false;
  undefine next_half;
  next_valid := false;
  turn := 0;
  turn_frames := 0;
  for s : session_t do
    for f : frame_t do
      undefine written[s][f];
    end;
    for k : slot_t do
      filled[s][k] := false;
    end;
  end;
end;

-- OPEN COMMANDS
-- A command of the open scenario may name only slots that its stream has
-- already refreshed, so every stream is sound.
ruleset s : session_t; p : picture_t; references : 0..3; refreshes : 0..3; n : slices_t do
  rule "command arrives"
    SCENARIO = OPEN & s = 0 & n = 1 & arrived[s] < script_length(s) & arrived[s] - issued[s] < QUEUE
    & (references % 2 = 0 | filled[s][0]) & (references / 2 = 0 | filled[s][1])
  ==>
  begin
    set_command(written[s][arrived[s]], p, references, refreshes, n);
    for k : slot_t do
      if written[s][arrived[s]].refreshes[k] then
        filled[s][k] := true;
      end;
    end;
    arrived[s] := arrived[s] + 1;
  end;
end;

-- CORE_CLK EDGE
-- The rule parameters are the environment of one cycle, namely which slice the
-- arbiter takes from the cores (if any), which staged halves finish loading their
-- records, and which sessions get their next command into the queue.
ruleset pick_session : session_t; pick_frame : frame_t; take : boolean;
        land : 0..3; arrive : 0..3 do
  rule "core_clk edge"
    (!take | cores[pick_session][pick_frame] > 0)
    & (take | (pick_session = 0 & pick_frame = 0))
    & (SCENARIO != OPEN | arrive % 2 = 0)
  ==>
  var
    next_slots : slot_table_t;
    ready_table : slot_table_t;
    matched : array [slot_t] of boolean;
    c : command_t;
    s : session_t;
    t : session_t;
    f : frame_t;
    h : half_t;
    candidate : half_t;
    found : boolean;
    picked : boolean;
    picked_session : session_t;
    picked_frame : frame_t;
    reference : picture_t;
    quiet : array [session_t] of boolean;    -- no slices left in the cores
  begin
    next_slots := slots;
    for k : slot_t do
      matched[k] := false;
    end;

    -- MATCH AND UPDATE
    if completion.valid then
      s := completion.session;
      if owed[s] > 0 then
        owed[s] := owed[s] - 1;
        outstanding[s][completion.frame] := outstanding[s][completion.frame] - 1;
        for k : slot_t do
          if slots[s][k].state = PENDING then
            if slots[s][k].picture = completion.picture then
              assert slots[s][k].producer = completion.frame "late completion counts down a newer frame's slot";
              matched[k] := true;
              next_slots[s][k].count := slots[s][k].count - 1;
              if next_slots[s][k].count = 0 then
                next_slots[s][k].state := DECODED;
                undefine next_slots[s][k].count;
              end;
            end;
          end;
        end;
      end;
    end;

    -- refresh lands and beats a completion on the same slot
    if refresh.valid then
      s := refresh.session;
      for k : slot_t do
        if refresh.mask[k] then
          if !(FAULT = FAULT_COMPLETION_WINS & completion.valid & completion.session = s & matched[k]) then
            next_slots[s][k].state := PENDING;
            next_slots[s][k].picture := refresh.picture;
            next_slots[s][k].count := refresh.count;
            next_slots[s][k].producer := refresh.frame;
          end;
        end;
      end;
    end;

    -- SEQUENCER
    -- Header, reference items, then one slice item every two cycles.
    if sequencer.busy then
      s := sequencer.session;
      if sequencer.header_left then
        sequencer.header_left := false;
      elsif sequencer.references_left > 0 then
        sequencer.references_left := sequencer.references_left - 1;
      elsif sequencer.gap then
        sequencer.gap := false;
      elsif sequencer.slices_left > 0 & halves[sequencer.half].landed then
        cores[s][sequencer.frame] := cores[s][sequencer.frame] + 1;
        if FAULT = FAULT_COUNT_AT_SEND then
          owed[s] := owed[s] + 1;
        end;
        sequencer.slices_left := sequencer.slices_left - 1;
        sequencer.gap := sequencer.slices_left > 0;
      end;
      if !sequencer.header_left & sequencer.references_left = 0 & sequencer.slices_left = 0 then
        undefine halves[sequencer.half];
        halves[sequencer.half].used := false;
        undefine youngest;
        undefine sequencer;
        sequencer.busy := false;
      end;
    end;

    -- the issue register moves into the sequencer as it finishes a frame
    if !sequencer.busy & next_valid then
      h := next_half;
      c := script(halves[h].session, halves[h].frame);
      sequencer.busy := true;
      sequencer.session := halves[h].session;
      sequencer.frame := halves[h].frame;
      sequencer.half := h;
      sequencer.header_left := true;
      sequencer.references_left := (c.references[0] ? 1 : 0) + (c.references[1] ? 1 : 0);
      sequencer.slices_left := c.slices;
      sequencer.gap := false;
      undefine next_half;
      next_valid := false;
    end;

    -- PICK
    -- The oldest staged head frame whose ready bit is set issues into the
    -- issue register, which may empty in the same cycle.
    picked := false;
    if !next_valid then
      found := false;
      for i : half_t do
        if halves[i].used then
          if !halves[i].issued then
            s := halves[i].session;
            if halves[i].frame = issued[s] & ready[s] then
              if !found then
                candidate := i;
                found := true;
              elsif !isundefined(youngest) then
                if youngest = candidate then
                  candidate := i;
                end;
              end;
            end;
          end;
        end;
      end;
      if found then
        picked := true;
        h := candidate;
        s := halves[h].session;
        f := halves[h].frame;
        picked_session := s;
        picked_frame := f;
        c := script(s, f);
        assert f = issued[s] "frames of a session issue out of order";

        -- reference items read the slots as they stand now
        for k : slot_t do
          if c.references[k] then
            if FAULT = FAULT_REFS_AT_STAGING then
              assert !isundefined(halves[h].captured[k]) "reference item names the wrong picture";
              reference := halves[h].captured[k];
            else
              assert slots[s][k].state != EMPTY "reference item names the wrong picture";
              reference := slots[s][k].picture;
            end;
            assert !isundefined(expected[s][k]) "reference item names the wrong picture";
            assert reference = expected[s][k] "reference item names the wrong picture";
            assert slots[s][k].state = DECODED "frame issues before its reference is decoded";
            assert outstanding[s][slots[s][k].producer] = 0 "frame issues before its reference is decoded";
            busy[s][slots[s][k].picture] := true;
          end;
        end;
        for k : slot_t do
          if c.refreshes[k] then
            expected[s][k] := c.picture;
          end;
        end;
        busy[s][c.picture] := true;
        if FAULT != FAULT_COUNT_AT_SEND then
          owed[s] := owed[s] + c.slices;
        end;
        outstanding[s][f] := c.slices;
        issued[s] := issued[s] + 1;
        if s = turn & turn_frames < TIME_SLICE then
          turn_frames := turn_frames + 1;
        end;
        halves[h].issued := true;
        undefine halves[h].captured;
        next_half := h;
        next_valid := true;
      end;
    end;

    -- BUSY PICTURES
    for i : session_t do
      quiet[i] := owed[i] = 0;
    end;

    -- GIVE WAY
    -- Both staged frames blocked while another session has a ready frame:
    -- the youngest leaves its half and its beats are discarded.
    if FAULT != FAULT_NO_GIVE_WAY & halves[0].used & halves[1].used & !picked then
      found := false;
      for i : half_t do
        s := halves[i].session;
        if halves[i].issued | (halves[i].frame = issued[s] & ready[s]) then
          found := true;
        end;
      end;
      if !found then
        for i : session_t do
          if head_ready(i) & !is_staged(i, issued[i]) then
            found := true;
          end;
        end;
        if found then
          undefine halves[youngest];
          halves[youngest].used := false;
          undefine youngest;
        end;
      end;
    end;

    -- TURN
    if turn_frames = TIME_SLICE | (!(sequencer.busy & sequencer.session = turn) & !head_ready(turn)) then
      turn := other(turn);
      turn_frames := 0;
    end;

    -- STAGING
    -- The session in turn stages its next frame ahead of other sessions until
    -- its time slice ends; otherwise a ready head frame is preferred and a
    -- blocked frame is named only when no session has a ready one.
    found := false;
    for i : half_t do
      if !halves[i].used & !found then
        candidate := i;
        found := true;
      end;
    end;
    if found then
      found := false;
      if unstaged(turn, f) then
        if f != issued[turn] | head_ready(turn) then
          s := turn;
          found := true;
        end;
      end;
      if !found then
        t := turn;
        for i : session_t do
          if !found & unstaged(t, f) then
            if f = issued[t] & head_ready(t) then
              s := t;
              found := true;
            end;
          end;
          t := other(t);
        end;
      end;
      if !found then
        t := turn;
        for i : session_t do
          if !found & unstaged(t, f) then
            s := t;
            found := true;
          end;
          t := other(t);
        end;
      end;
      if found then
        h := candidate;
        undefine halves[h];
        halves[h].used := true;
        halves[h].session := s;
        halves[h].frame := f;
        halves[h].landed := false;
        halves[h].issued := false;
        if FAULT = FAULT_REFS_AT_STAGING then
          c := script(s, f);
          for k : slot_t do
            if c.references[k] & slots[s][k].state != EMPTY then
              halves[h].captured[k] := slots[s][k].picture;
            end;
          end;
        end;
        if halves[1 - h].used then
          youngest := h;
        end;
      end;
    end;

    -- RECORDS LAND
    for i : half_t do
      if halves[i].used & (i = 0 ? land % 2 = 1 : land / 2 = 1) then
        halves[i].landed := true;
      end;
    end;

    -- COMMANDS ARRIVE
    for i : session_t do
      if (i = 0 ? arrive % 2 = 1 : arrive / 2 = 1) then
        if arrived[i] < script_length(i) & arrived[i] - issued[i] < QUEUE then
          arrived[i] := arrived[i] + 1;
        end;
      end;
    end;

    -- ARBITER
    undefine completion;
    completion.valid := false;
    if take then
      cores[pick_session][pick_frame] := cores[pick_session][pick_frame] - 1;
      completion.valid := true;
      completion.session := pick_session;
      completion.frame := pick_frame;
      c := script(pick_session, pick_frame);
      completion.picture := c.picture;
    end;

    -- REFRESH STAGE
    undefine refresh;
    refresh.valid := false;
    if picked then
      c := script(picked_session, picked_frame);
      refresh.valid := true;
      refresh.session := picked_session;
      refresh.frame := picked_frame;
      refresh.picture := c.picture;
      refresh.mask := c.refreshes;
      refresh.count := c.slices;
    end;

    -- READY STAGE
    -- A head frame is judged only once its predecessor's refresh has landed,
    -- and against the slots as this cycle leaves them.
    if FAULT = FAULT_STALE_READY then
      ready_table := slots;
    else
      ready_table := next_slots;
    end;
    slots := next_slots;
    for i : session_t do
      ready[i] := false;
      if issued[i] < arrived[i] & is_staged(i, issued[i]) then
        if FAULT = FAULT_NO_WAIT | !(refresh.valid & refresh.session = i) then
          c := script(i, issued[i]);
          ready[i] := decoded_in(ready_table, i, c)
                      & (FAULT = FAULT_NO_BUSY | quiet[i] | !busy[i][c.picture]);
        end;
      end;
      if quiet[i] then
        for p : picture_t do
          busy[i][p] := false;
        end;
      end;
    end;
  end;
end;

-- PROPERTIES
invariant "slices in the cores are counted"
  forall s : session_t do
    FAULT = FAULT_COUNT_AT_SEND
    | owed[s] >= cores[s][0] + cores[s][1] + cores[s][2] + (completion.valid & completion.session = s ? 1 : 0)
  end;

function finished() : boolean;
begin
  for s : session_t do
    if sound(s) & issued[s] < script_length(s) then
      return false;
    end;
    for f : frame_t do
      if sound(s) & cores[s][f] > 0 then
        return false;
      end;
    end;
  end;
  return !sequencer.busy;
end;

liveness "every frame of a sound stream issues and completes" finished();
