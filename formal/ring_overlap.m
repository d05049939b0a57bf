const
  LANES : 3;
  FRAMES : 2;
  BLOCKS : 2;             -- blocks in every frame, one output word each
  WINDOW : 3;             -- window and history ring, in words
  BLOCK_WORDS : 1;        -- compressed block, from history word 0
  STATE_WORDS : 1;        -- kept entropy state of a raw or RLE unit, from history word 0
  SKIP_LIST : true;       -- words the receiver cannot take yet are skipped
  FAULTS : true;          -- runs with a corrupt block or the end of the stream
  MAX_UNITS : FRAMES * BLOCKS + 1;
  NO_UNIT : MAX_UNITS;

type
  lane_t : 0..LANES-1;
  frame_t : 0..FRAMES-1;
  block_t : 0..BLOCKS-1;
  block_count_t : 0..BLOCKS;
  seq_t : 0..MAX_UNITS;
  slot_t : 0..WINDOW-1;
  context_t : 0..1;
  compressed_t : 0..BLOCK_WORDS;
  distance_t : 0..WINDOW;     -- match distance in words, 0 for a literal word
  arrival_t : 0..WINDOW;
  arrival_index_t : 0..WINDOW-1;

  unit_kind_t : enum { OWN_TABLES, INHERITED_TABLES, RAW_BLOCK, ABORT_UNIT };
  word_kind_t : enum { WORD_EMPTY, WORD_COMPRESSED, WORD_STATE, WORD_DATA };
  descriptor_t : enum { DESC_NONE, DESC_CHECKSUM, DESC_TRUNCATED };
  status_t : enum { STATUS_NONE, STATUS_OK, STATUS_CORRUPT, STATUS_TRUNCATED };
  -- TRUNCATED ends the stream before block fault_block (or in the checksum),
  -- CUT ends it inside block fault_block
  fault_t : enum { FAULT_NONE, FAULT_CORRUPT, FAULT_TRUNCATED, FAULT_CUT };

  history_word_t : record
    kind : word_kind_t;
    frame : frame_t;
    index : seq_t;        -- frame position of a data word, unit of a compressed word or state
  end;

  unit_t : record
    busy : boolean;
    seq : seq_t;
    frame : frame_t;
    block : block_t;
    kind : unit_kind_t;
    first : boolean;
    last : boolean;
    cut : boolean;        -- the stream ended inside this block
    doomed : boolean;     -- this block will be found corrupt
    distance : distance_t;
    written : compressed_t;   -- compressed words stored by the block writer
    read : compressed_t;      -- compressed words that phase 2 has read
    decoded : boolean;        -- sequences decoded, output length known
    resolved : boolean;       -- repeat offsets resolved, own final offsets known
    got_entropy : boolean;
    got_offsets : boolean;    -- offsets and info beat
    offsets_from : seq_t;
    received : array [block_t] of boolean;
    rx_end : boolean;
    failed : boolean;
    formed : boolean;
    stored : boolean;
    window_ok : boolean;
    offsets_ok : boolean;
    merge_end : boolean;
  end;

  -- The forward of one unit's handoff. It outlives the unit, because the lane
  -- is released before its window has been forwarded.
  forward_t : record
    active : boolean;
    seq : seq_t;
    frame : frame_t;
    block : block_t;
    kind : unit_kind_t;
    first : boolean;
    killed : boolean;
    entropy_sent : boolean;
    offsets_sent : boolean;
    pending : array [block_t] of boolean;   -- words still to be read from the history ring
    order : array [arrival_index_t] of block_t;
    arrivals : arrival_t;
  end;

var
  lane : array [lane_t] of unit_t;

  -- RING STATE OF EACH LANE
  history : array [lane_t] of array [slot_t] of history_word_t;
  tables : array [lane_t] of seq_t;         -- unit whose tables the table builders hold
  offsets : array [lane_t] of seq_t;        -- unit after which the final offsets register stands
  forward : array [lane_t] of array [context_t] of forward_t;

  -- DISPATCHER
  next_frame : 0..FRAMES;
  next_block : block_count_t;
  dispatched : seq_t;
  abort_next : boolean;
  descriptor : array [frame_t] of descriptor_t;
  tables_origin : array [seq_t] of seq_t;

  -- FAULT OF THIS RUN
  fault : fault_t;
  fault_frame : frame_t;
  fault_block : block_count_t;

  -- MERGE AND FINALIZER
  merge_seq : seq_t;
  frame_error : array [frame_t] of boolean;
  frame_merged : array [frame_t] of boolean;
  emitted : array [frame_t] of block_count_t;
  status : array [frame_t] of status_t;
  finalized : 0..FRAMES;

-- RING AND DISPATCH ORDER

function ring_next(l : lane_t) : lane_t;
begin
  return (l + 1) % LANES;
end;

function dispatch_lane(n : seq_t) : lane_t;
begin
  return n % LANES;
end;

-- WINDOW LAYOUT
-- Frame position q is held in history word q mod WINDOW. The window of block
-- b is the last WINDOW words of the frame before it.

function in_window(b : block_count_t; q : block_t) : boolean;
begin
  return q < b & q + WINDOW >= b;
end;

function window_complete(l : lane_t) : boolean;
begin
  for q : block_t do
    if in_window(lane[l].block, q) & !lane[l].received[q] then
      return false;
    end;
  end;
  return true;
end;

function context_of(n : seq_t) : context_t;
begin
  return n % 2;
end;

function own_context(l : lane_t) : context_t;
begin
  return context_of(lane[l].seq);
end;

function old_context(l : lane_t) : context_t;
begin
  return 1 - context_of(lane[l].seq);
end;

-- A word of an active forward that it has not yet read still owns its slot.
function slot_pending(l : lane_t; c : context_t; s : slot_t) : boolean;
begin
  if !forward[l][c].active then
    return false;
  end;
  for q : block_t do
    if forward[l][c].pending[q] & q % WINDOW = s then
      return true;
    end;
  end;
  return false;
end;

function old_forward_pending(l : lane_t; s : slot_t) : boolean;
begin
  return slot_pending(l, old_context(l), s);
end;

function old_forward_done(l : lane_t) : boolean;
begin
  return !forward[l][old_context(l)].active;
end;

-- LANE CONDITIONS

function source_arrived(l : lane_t) : boolean;
begin
  if lane[l].distance = 0 then
    return true;
  end;
  return lane[l].received[lane[l].block - lane[l].distance];
end;

-- The window word that the unit's output word replaces has arrived.
function slot_arrived(l : lane_t) : boolean;
begin
  if lane[l].block < WINDOW then
    return true;
  end;
  return lane[l].received[lane[l].block - WINDOW];
end;

function compressed(l : lane_t) : boolean;
begin
  return lane[l].kind = OWN_TABLES | lane[l].kind = INHERITED_TABLES;
end;

function tables_known(l : lane_t) : boolean;
begin
  switch lane[l].kind
  case OWN_TABLES:
    return lane[l].decoded;
  case INHERITED_TABLES:
    return lane[l].got_entropy;
  case RAW_BLOCK:
    return lane[l].first | lane[l].got_entropy;
  else
    return false;
  end;
end;

function sends_handoff(l : lane_t) : boolean;
begin
  return lane[l].kind != ABORT_UNIT & !lane[l].last;
end;

function drops_input(l : lane_t) : boolean;
begin
  return lane[l].failed | lane[l].kind = ABORT_UNIT;
end;

-- A raw or RLE unit that is not last keeps the entropy state that it forwards
-- in history words 0 and up until it has been sent.
function keeps_state(l : lane_t) : boolean;
var c : context_t;
begin
  if lane[l].kind != RAW_BLOCK | lane[l].last | lane[l].failed then
    return false;
  end;
  c := own_context(l);
  return !forward[l][c].entropy_sent & !forward[l][c].killed;
end;

-- RECEIVER'S ACCEPTANCE
-- The receiver tells the sender which words it can take. Every term only
-- grows while the unit is in the lane, so a registered copy is safe.
function accepts(r : lane_t; q : block_t) : boolean;
var s : slot_t;
begin
  if drops_input(r) then
    return true;
  end;
  s := q % WINDOW;
  if compressed(r) & s < BLOCK_WORDS & lane[r].read <= s then
    return false;
  end;
  if keeps_state(r) & s < STATE_WORDS then
    return false;
  end;
  if old_forward_pending(r, s) then
    return false;
  end;
  return true;
end;

-- A raw or RLE unit stores the state in history words 0 and up, which the old
-- forward may still have to read.
function accepts_state(r : lane_t) : boolean;
begin
  if drops_input(r) | lane[r].kind != RAW_BLOCK | lane[r].last then
    return true;
  end;
  for s : slot_t do
    if s < STATE_WORDS & old_forward_pending(r, s) then
      return false;
    end;
  end;
  return true;
end;

-- FORWARD CONDITIONS
-- The sending unit is present while it is still in its lane. Once released,
-- every word it forwards is in the history ring and its state is sent.

function present(l : lane_t; c : context_t) : boolean;
begin
  return lane[l].busy & lane[l].seq = forward[l][c].seq;
end;

function link_open(l : lane_t; c : context_t) : boolean;
var r : lane_t;
begin
  r := ring_next(l);
  return forward[l][c].active & lane[r].busy & lane[r].seq = forward[l][c].seq + 1;
end;

function length_known(l : lane_t; c : context_t) : boolean;
begin
  if !present(l, c) then
    return true;
  end;
  return lane[l].decoded;
end;

function own_ready(l : lane_t; c : context_t) : boolean;
begin
  if !present(l, c) then
    return true;
  end;
  return lane[l].stored;
end;

function entropy_ready(l : lane_t; c : context_t) : boolean;
begin
  if !present(l, c) then
    return true;
  end;
  return tables_known(l);
end;

function offsets_ready(l : lane_t; c : context_t) : boolean;
begin
  if !present(l, c) then
    return true;
  end;
  return lane[l].resolved;
end;

-- Without the skip list the forward sends its own output word first, then
-- inherited words in the order of their arrival. BLOCKS stands for none.
function head_word(l : lane_t; c : context_t) : block_count_t;
var found : block_count_t;
begin
  found := BLOCKS;
  if forward[l][c].pending[forward[l][c].block] & own_ready(l, c) then
    return forward[l][c].block;
  end;
  if length_known(l, c) then
    for i : arrival_index_t do
      if found = BLOCKS & i < forward[l][c].arrivals then
        if forward[l][c].pending[forward[l][c].order[i]] then
          found := forward[l][c].order[i];
        end;
      end;
    end;
  end;
  return found;
end;

-- An inherited word is ready once it has arrived and the output length is known.
function word_ready(l : lane_t; c : context_t; q : block_t) : boolean;
var found : boolean;
begin
  if !forward[l][c].pending[q] then
    return false;
  end;
  if q = forward[l][c].block then
    return own_ready(l, c);
  end;
  found := false;
  for i : arrival_index_t do
    if i < forward[l][c].arrivals then
      if forward[l][c].order[i] = q then
        found := true;
      end;
    end;
  end;
  return found & length_known(l, c);
end;

-- Without the skip list, a word that the receiver cannot take yet stops the
-- link, the state beats with it.
function link_stopped(l : lane_t; c : context_t) : boolean;
var h : block_count_t;
begin
  if SKIP_LIST then
    return false;
  end;
  h := head_word(l, c);
  if h = BLOCKS then
    return false;
  end;
  return !accepts(ring_next(l), h);
end;

-- HISTORY WRITES

function holds(l : lane_t; f : frame_t; q : block_t) : boolean;
var s : slot_t;
begin
  s := q % WINDOW;
  return history[l][s].kind = WORD_DATA & history[l][s].frame = f & history[l][s].index = q;
end;

procedure clear_forward(l : lane_t; c : context_t);
begin
  forward[l][c].active := false;
  undefine forward[l][c].seq;
  undefine forward[l][c].frame;
  undefine forward[l][c].block;
  undefine forward[l][c].kind;
  undefine forward[l][c].first;
  undefine forward[l][c].killed;
  undefine forward[l][c].entropy_sent;
  undefine forward[l][c].offsets_sent;
  for q : block_t do
    forward[l][c].pending[q] := false;
  end;
  for i : arrival_index_t do
    undefine forward[l][c].order[i];
  end;
  forward[l][c].arrivals := 0;
end;

-- A history word that no forward and no step of the unit in the lane will
-- read again is cleared, so that states differ only in live words. A read of
-- a cleared word fails its check like a read of a wrong word.
procedure clean_history(l : lane_t);
var needed : boolean;
var q : seq_t;
begin
  for s : slot_t do
    needed := false;
    for c : context_t do
      if slot_pending(l, c, s) then
        needed := true;
      end;
      if s < STATE_WORDS & forward[l][c].active & !forward[l][c].killed & !forward[l][c].entropy_sent
         & forward[l][c].kind = RAW_BLOCK & !forward[l][c].first then
        needed := true;
      end;
    end;
    if lane[l].busy & !lane[l].failed & history[l][s].kind != WORD_EMPTY then
      q := history[l][s].index;
      switch history[l][s].kind
      case WORD_COMPRESSED:
        if q = lane[l].seq & lane[l].read <= s then
          needed := true;
        end;
      case WORD_DATA:
        if history[l][s].frame = lane[l].frame then
          if q = lane[l].block & lane[l].stored & !lane[l].merge_end then
            needed := true;
          end;
          if q < lane[l].block & !lane[l].formed then
            if lane[l].received[q] then
              needed := true;
            end;
          end;
        end;
      end;
    end;
    if !needed then
      history[l][s].kind := WORD_EMPTY;
      undefine history[l][s].frame;
      undefine history[l][s].index;
    end;
  end;
end;

-- Inherited words leave the arrival order once read or dropped.
procedure compact_order(l : lane_t; c : context_t);
var n : arrival_t;
var kept : array [arrival_index_t] of block_t;
begin
  n := 0;
  for i : arrival_index_t do
    if i < forward[l][c].arrivals then
      if forward[l][c].pending[forward[l][c].order[i]] then
        kept[n] := forward[l][c].order[i];
        n := n + 1;
      end;
    end;
  end;
  for i : arrival_index_t do
    if i < n then
      forward[l][c].order[i] := kept[i];
    else
      undefine forward[l][c].order[i];
    end;
  end;
  forward[l][c].arrivals := n;
end;

procedure read_forward_word(l : lane_t; c : context_t; q : block_t);
begin
  assert holds(l, forward[l][c].frame, q) "forward read a slot that does not hold its word";
  forward[l][c].pending[q] := false;
  compact_order(l, c);
  clean_history(l);
end;

procedure close_forward(l : lane_t; c : context_t);
var done : boolean;
begin
  done := forward[l][c].entropy_sent & forward[l][c].offsets_sent;
  for q : block_t do
    if forward[l][c].pending[q] then
      done := false;
    end;
  end;
  if done then
    clear_forward(l, c);
    clean_history(l);
  end;
end;

-- A failed unit that still forwards sends a kill in place of the rest.
procedure fail_unit(l : lane_t);
var c : context_t;
begin
  lane[l].failed := true;
  if sends_handoff(l) then
    c := own_context(l);
    if forward[l][c].active then
      forward[l][c].killed := true;
      for q : block_t do
        forward[l][c].pending[q] := false;
      end;
      compact_order(l, c);
    end;
    if tables[l] = lane[l].seq then
      tables[l] := NO_UNIT;
    end;
    if offsets[l] = lane[l].seq then
      offsets[l] := NO_UNIT;
    end;
  end;
  clean_history(l);
end;

procedure drop_overwritten(l : lane_t);
var c : context_t;
begin
  c := own_context(l);
  if sends_handoff(l) & forward[l][c].active then
    for q : block_t do
      if q != lane[l].block & !in_window(lane[l].block + 1, q) then
        forward[l][c].pending[q] := false;
      end;
    end;
    compact_order(l, c);
  end;
end;

procedure clear_lane(l : lane_t);
begin
  lane[l].busy := false;
  undefine lane[l].seq;
  undefine lane[l].frame;
  undefine lane[l].block;
  undefine lane[l].kind;
  undefine lane[l].first;
  undefine lane[l].last;
  undefine lane[l].cut;
  undefine lane[l].doomed;
  undefine lane[l].distance;
  undefine lane[l].written;
  undefine lane[l].read;
  undefine lane[l].decoded;
  undefine lane[l].resolved;
  undefine lane[l].got_entropy;
  undefine lane[l].got_offsets;
  undefine lane[l].offsets_from;
  for q : block_t do
    undefine lane[l].received[q];
  end;
  undefine lane[l].rx_end;
  undefine lane[l].failed;
  undefine lane[l].formed;
  undefine lane[l].stored;
  undefine lane[l].window_ok;
  undefine lane[l].offsets_ok;
  undefine lane[l].merge_end;
end;

procedure start_unit(l : lane_t; kind : unit_kind_t; distance : distance_t; cut : boolean; doomed : boolean);
var c : context_t;
begin
  assert !lane[l].busy "dispatch to a lane that holds a unit";
  lane[l].busy := true;
  lane[l].seq := dispatched;
  lane[l].frame := next_frame;
  lane[l].block := next_block;
  lane[l].first := next_block = 0;
  lane[l].kind := kind;
  if kind = INHERITED_TABLES & next_block = 0 then
    lane[l].kind := OWN_TABLES;
  end;
  lane[l].last := kind = ABORT_UNIT | next_block = BLOCKS - 1;
  lane[l].cut := cut;
  lane[l].doomed := doomed & kind != ABORT_UNIT;
  lane[l].distance := 0;
  if kind != ABORT_UNIT & distance <= next_block then
    lane[l].distance := distance;
  end;
  lane[l].written := 0;
  lane[l].read := 0;
  lane[l].decoded := kind = RAW_BLOCK;
  lane[l].resolved := false;
  lane[l].got_entropy := false;
  lane[l].got_offsets := false;
  undefine lane[l].offsets_from;
  for q : block_t do
    lane[l].received[q] := false;
  end;
  lane[l].rx_end := next_block = 0;
  lane[l].failed := false;
  lane[l].formed := false;
  lane[l].stored := false;
  lane[l].window_ok := true;
  lane[l].offsets_ok := true;
  lane[l].merge_end := false;
  if lane[l].kind = OWN_TABLES | lane[l].kind = RAW_BLOCK & lane[l].first then
    tables_origin[dispatched] := dispatched;
  elsif kind != ABORT_UNIT then
    tables_origin[dispatched] := tables_origin[dispatched - 1];
  end;

  c := own_context(l);
  assert !forward[l][c].active "forward of an older unit still running";
  if sends_handoff(l) then
    clear_forward(l, c);
    forward[l][c].active := true;
    forward[l][c].seq := dispatched;
    forward[l][c].frame := next_frame;
    forward[l][c].block := next_block;
    forward[l][c].kind := lane[l].kind;
    forward[l][c].first := lane[l].first;
    forward[l][c].killed := false;
    forward[l][c].entropy_sent := false;
    forward[l][c].offsets_sent := false;
    for q : block_t do
      forward[l][c].pending[q] := q = next_block | in_window(next_block, q);
    end;
    if lane[l].kind = RAW_BLOCK then
      drop_overwritten(l);
    end;
  end;
  dispatched := dispatched + 1;
end;

procedure end_frame(d : descriptor_t);
begin
  descriptor[next_frame] := d;
  next_frame := next_frame + 1;
  next_block := 0;
  abort_next := false;
end;

function at_fault(kind : fault_t) : boolean;
begin
  return fault = kind & next_frame = fault_frame & next_block = fault_block;
end;

function abort_due() : boolean;
begin
  return abort_next | at_fault(FAULT_TRUNCATED);
end;

ruleset kind : fault_t; f : frame_t; b : block_count_t do
startstate
begin
  for l : lane_t do
    clear_lane(l);
    for s : slot_t do
      history[l][s].kind := WORD_EMPTY;
      undefine history[l][s].frame;
      undefine history[l][s].index;
    end;
    tables[l] := NO_UNIT;
    offsets[l] := NO_UNIT;
    for c : context_t do
      clear_forward(l, c);
    end;
  end;
  next_frame := 0;
  next_block := 0;
  dispatched := 0;
  abort_next := false;
  for g : frame_t do
    descriptor[g] := DESC_NONE;
    frame_error[g] := false;
    frame_merged[g] := false;
    emitted[g] := 0;
    status[g] := STATUS_NONE;
  end;
  for n : seq_t do
    undefine tables_origin[n];
  end;
  fault := kind;
  if (kind = FAULT_CORRUPT | kind = FAULT_CUT) & b = BLOCKS | !FAULTS then
    fault := FAULT_NONE;
  end;
  if fault = FAULT_NONE then
    undefine fault_frame;
    undefine fault_block;
  else
    fault_frame := f;
    fault_block := b;
  end;
  merge_seq := 0;
  finalized := 0;
end;
end;

-- DISPATCH

ruleset kind : unit_kind_t; distance : distance_t; found_corrupt : boolean do
  rule "dispatch a block"
    kind != ABORT_UNIT & next_frame < FRAMES & next_block < BLOCKS & !abort_due()
    & !lane[dispatch_lane(dispatched)].busy
    & (!found_corrupt | at_fault(FAULT_CUT))
    & distance <= next_block & distance <= 1
  ==>
  var cut : boolean;
  begin
    cut := at_fault(FAULT_CUT);
    start_unit(dispatch_lane(dispatched), kind, distance, cut, found_corrupt | at_fault(FAULT_CORRUPT));
    if cut & next_block = BLOCKS - 1 then
      end_frame(DESC_TRUNCATED);
    else
      abort_next := cut;
      next_block := next_block + 1;
    end;
  end;
end;

rule "frame complete at the dispatcher"
  next_frame < FRAMES & next_block = BLOCKS & !abort_due()
==>
begin
  end_frame(DESC_CHECKSUM);
end;

-- One abort unit closes a frame that the stream ends between blocks or inside a block.
rule "stream ends inside a frame"
  abort_due() & next_block < BLOCKS & !lane[dispatch_lane(dispatched)].busy
==>
begin
  start_unit(dispatch_lane(dispatched), ABORT_UNIT, 0, false, false);
  end_frame(DESC_TRUNCATED);
end;

-- The stream ends inside the content checksum, after the last unit went out.
rule "stream ends inside the checksum"
  abort_due() & next_block = BLOCKS
==>
begin
  end_frame(DESC_TRUNCATED);
end;

-- LANE WORK

ruleset l : lane_t do

  -- Phase 1. Each word waits until the old forward has read its slot.
  rule "block writer stores a compressed word"
    lane[l].busy & compressed(l) & lane[l].written < BLOCK_WORDS
    & !old_forward_pending(l, lane[l].written)
  ==>
  var s : slot_t;
  begin
    s := lane[l].written;
    assert !old_forward_pending(l, s) "compressed word written over a word not yet forwarded";
    history[l][s].kind := WORD_COMPRESSED;
    history[l][s].frame := lane[l].frame;
    history[l][s].index := lane[l].seq;
    lane[l].written := lane[l].written + 1;
  end;

  -- Literals are decoded out of the compressed block, so it stays in the
  -- history ring until the tables are known.
  rule "phase 2 reads the compressed block"
    lane[l].busy & compressed(l) & !lane[l].failed & lane[l].written = BLOCK_WORDS
    & !lane[l].decoded & (lane[l].kind = OWN_TABLES | lane[l].got_entropy)
  ==>
  begin
    for s : slot_t do
      if s < BLOCK_WORDS then
        assert history[l][s].kind = WORD_COMPRESSED & history[l][s].index = lane[l].seq
          "compressed word overwritten before it was read";
      end;
    end;
    lane[l].read := BLOCK_WORDS;
    lane[l].decoded := true;
    if lane[l].kind = OWN_TABLES & sends_handoff(l) then
      tables[l] := lane[l].seq;
    end;
    drop_overwritten(l);
    clean_history(l);
  end;

  rule "resolve pass"
    lane[l].busy & lane[l].kind != ABORT_UNIT & !lane[l].failed & !lane[l].doomed & lane[l].decoded
    & !lane[l].resolved & (lane[l].first | lane[l].got_offsets)
  ==>
  begin
    if !lane[l].first & lane[l].offsets_from + 1 != lane[l].seq then
      lane[l].offsets_ok := false;
    end;
    lane[l].resolved := true;
    if sends_handoff(l) then
      offsets[l] := lane[l].seq;
    end;
  end;

  -- A match waits for its source word, which may be the predecessor's output.
  -- A raw or RLE unit that is neither first nor last starts only after its
  -- kept entropy state has been sent. The wait is on the start and holds
  -- every output word, not only those on the kept state.
  rule "executor forms the output word"
    lane[l].busy & lane[l].kind != ABORT_UNIT & !lane[l].failed & !lane[l].doomed
    & lane[l].resolved & !lane[l].formed
    & (lane[l].first | !keeps_state(l))
    & source_arrived(l)
  ==>
  var q : block_t;
  begin
    if lane[l].distance > 0 then
      q := lane[l].block - lane[l].distance;
      if !holds(l, lane[l].frame, q) then
        lane[l].window_ok := false;
      end;
    end;
    lane[l].formed := true;
    clean_history(l);
  end;

  -- The word waits for the window word of its slot and for the end of the old forward.
  rule "executor writes the output word"
    lane[l].busy & !lane[l].failed & lane[l].formed & !lane[l].stored
    & slot_arrived(l) & old_forward_done(l)
  ==>
  var s : slot_t;
  begin
    s := lane[l].block % WINDOW;
    assert !slot_pending(l, old_context(l), s) "output written over a word not yet forwarded";
    assert history[l][s].kind != WORD_STATE | !keeps_state(l)
      "output written over the kept entropy state";
    if sends_handoff(l) then
      for q : block_t do
        assert !(forward[l][own_context(l)].pending[q] & q % WINDOW = s & q != lane[l].block)
          "output written over a word not yet forwarded";
      end;
    end;
    history[l][s].kind := WORD_DATA;
    history[l][s].frame := lane[l].frame;
    history[l][s].index := lane[l].block;
    lane[l].stored := true;
  end;

  -- Every check is made by phase 2 or the resolve pass, so a kill never
  -- follows the offsets.
  rule "block found corrupt"
    lane[l].busy & lane[l].doomed & !lane[l].failed & !lane[l].resolved
  ==>
  begin
    fail_unit(l);
  end;

  -- The lane is released before its window has been forwarded. Its entropy
  -- state and offsets must be out first, because the next unit rebuilds both.
  rule "release the lane"
    lane[l].busy & lane[l].merge_end & lane[l].rx_end
    & (!sends_handoff(l) | !forward[l][own_context(l)].active | forward[l][own_context(l)].killed
       | forward[l][own_context(l)].entropy_sent & forward[l][own_context(l)].offsets_sent)
  ==>
  begin
    clear_lane(l);
    clean_history(l);
  end;

end;

-- RING HOPS
-- One beat a cycle a link, from lane l to the next lane in ring order, for
-- the forward in context c of lane l.

ruleset l : lane_t; c : context_t do

  rule "ring sends a kill"
    link_open(l, c) & forward[l][c].killed
  ==>
  var r : lane_t;
  begin
    r := ring_next(l);
    assert forward[l][c].frame = lane[r].frame "ring message for another frame";
    clear_forward(l, c);
    clean_history(l);
    lane[r].rx_end := true;
    if !lane[r].failed then
      fail_unit(r);
    end;
  end;

  rule "ring sends the entropy state"
    link_open(l, c) & !forward[l][c].killed & !forward[l][c].entropy_sent
    & entropy_ready(l, c) & !link_stopped(l, c) & accepts_state(ring_next(l))
  ==>
  var r : lane_t;
  var source : seq_t;
  begin
    r := ring_next(l);
    if forward[l][c].kind = RAW_BLOCK & !forward[l][c].first then
      for s : slot_t do
        if s < STATE_WORDS then
          assert history[l][s].kind = WORD_STATE & history[l][s].index = tables_origin[forward[l][c].seq]
            "entropy state read from a word that does not hold it";
        end;
      end;
      source := history[l][0].index;
    elsif forward[l][c].kind = RAW_BLOCK then
      source := forward[l][c].seq;
    else
      source := tables[l];
      tables[l] := NO_UNIT;
    end;
    forward[l][c].entropy_sent := true;

    assert forward[l][c].frame = lane[r].frame "ring message for another frame";
    assert !lane[r].got_entropy "ring message that the receiver does not expect";
    lane[r].got_entropy := true;
    if !drops_input(r) then
      assert source = tables_origin[forward[l][c].seq] "entropy state from the wrong block";
      if lane[r].kind = INHERITED_TABLES & sends_handoff(r) then
        tables[r] := source;
      end;
      if lane[r].kind = RAW_BLOCK & !lane[r].last then
        for s : slot_t do
          if s < STATE_WORDS then
            assert !old_forward_pending(r, s) "entropy state written over a word not yet forwarded";
            history[r][s].kind := WORD_STATE;
            history[r][s].frame := lane[r].frame;
            history[r][s].index := source;
          end;
        end;
      end;
    end;
    clean_history(l);
    close_forward(l, c);
  end;

  rule "ring sends the offsets and info"
    link_open(l, c) & !forward[l][c].killed & forward[l][c].entropy_sent
    & !forward[l][c].offsets_sent & offsets_ready(l, c) & !link_stopped(l, c)
  ==>
  var r : lane_t;
  begin
    r := ring_next(l);
    forward[l][c].offsets_sent := true;
    assert forward[l][c].frame = lane[r].frame "ring message for another frame";
    assert lane[r].got_entropy & !lane[r].got_offsets "ring message that the receiver does not expect";
    lane[r].got_offsets := true;
    lane[r].offsets_from := offsets[l];
    offsets[l] := NO_UNIT;
    if window_complete(r) then
      lane[r].rx_end := true;
    end;
    close_forward(l, c);
  end;

  ruleset q : block_t do

    -- The sender skips a word that the receiver cannot take yet, and the word
    -- stays in its history ring. Words go in any order that the receiver allows.
    rule "ring sends a window word"
      link_open(l, c) & !forward[l][c].killed & word_ready(l, c, q) & accepts(ring_next(l), q)
      & (SKIP_LIST | q = head_word(l, c))
    ==>
    var r : lane_t;
    var s : slot_t;
    begin
      r := ring_next(l);
      read_forward_word(l, c, q);

      assert forward[l][c].frame = lane[r].frame "ring message for another frame";
      assert in_window(lane[r].block, q) "ring word outside the receiver's window";
      assert !lane[r].received[q] "window word received twice";
      lane[r].received[q] := true;
      if !drops_input(r) then
        s := q % WINDOW;
        assert !(history[r][s].kind = WORD_COMPRESSED & history[r][s].index = lane[r].seq
                 & lane[r].read <= s)
          "window word written over the compressed block";
        assert history[r][s].kind != WORD_STATE | !keeps_state(r)
          "window word written over the kept entropy state";
        assert !(history[r][s].kind = WORD_DATA & history[r][s].frame = lane[r].frame
                 & history[r][s].index > q)
          "window word written over newer output";
        assert !old_forward_pending(r, s) "window word written over a word not yet forwarded";
        history[r][s].kind := WORD_DATA;
        history[r][s].frame := lane[r].frame;
        history[r][s].index := q;
        if sends_handoff(r) & forward[r][own_context(r)].active & !forward[r][own_context(r)].killed
           & forward[r][own_context(r)].pending[q] then
          forward[r][own_context(r)].order[forward[r][own_context(r)].arrivals] := q;
          forward[r][own_context(r)].arrivals := forward[r][own_context(r)].arrivals + 1;
        end;
      end;
      if lane[r].got_offsets & window_complete(r) then
        lane[r].rx_end := true;
      end;
      close_forward(l, c);
    end;

  end;

end;

-- MERGE

-- The merge takes a unit's word and its end, with the error flag.
rule "merge takes a unit"
  lane[dispatch_lane(merge_seq)].busy & lane[dispatch_lane(merge_seq)].seq = merge_seq
  & !lane[dispatch_lane(merge_seq)].merge_end
  & (lane[dispatch_lane(merge_seq)].failed | lane[dispatch_lane(merge_seq)].kind = ABORT_UNIT
     | lane[dispatch_lane(merge_seq)].stored)
==>
var l : lane_t;
var f : frame_t;
begin
  l := dispatch_lane(merge_seq);
  f := lane[l].frame;
  if !lane[l].stored | frame_error[f] | lane[l].cut then
    -- no data, or discarded
  elsif lane[l].failed | lane[l].doomed then
    -- output of a block found corrupt is undefined
  else
    assert lane[l].window_ok "data decoded from an incomplete window";
    assert lane[l].offsets_ok "data decoded with stale repeat offsets";
    assert emitted[f] = lane[l].block "data out of order";
    emitted[f] := emitted[f] + 1;
  end;
  assert !frame_merged[f] "unit of a frame that the merge has closed";
  if lane[l].failed | lane[l].kind = ABORT_UNIT | lane[l].cut then
    frame_error[f] := true;
  end;
  if lane[l].last then
    frame_merged[f] := true;
  end;
  lane[l].merge_end := true;
  merge_seq := merge_seq + 1;
  clean_history(l);
end;

rule "finalizer reports a frame"
  finalized < FRAMES & frame_merged[finalized] & descriptor[finalized] != DESC_NONE
==>
var f : frame_t;
begin
  f := finalized;
  if descriptor[f] = DESC_TRUNCATED then
    status[f] := STATUS_TRUNCATED;
  elsif frame_error[f] then
    status[f] := STATUS_CORRUPT;
  else
    status[f] := STATUS_OK;
  end;
  finalized := finalized + 1;
end;

-- PROPERTIES

invariant "every status matches the fault"
  forall f : frame_t do
    status[f] = STATUS_NONE
    | (fault = FAULT_NONE | fault_frame != f) & status[f] = STATUS_OK & emitted[f] = BLOCKS
    | fault = FAULT_CORRUPT & fault_frame = f & status[f] = STATUS_CORRUPT & emitted[f] = fault_block
    | (fault = FAULT_TRUNCATED | fault = FAULT_CUT) & fault_frame = f & status[f] = STATUS_TRUNCATED
      & emitted[f] = fault_block
  end;

invariant "no data after the first error of a frame"
  forall f : frame_t do
    fault = FAULT_NONE | fault_frame != f | emitted[f] <= fault_block
  end;

-- Every rule moves a unit, a forward or the dispatcher on and none
-- goes back, so no run returns to a state. The verifier's check for a state
-- with no rule enabled therefore stands in for the liveness property, and
-- this rule keeps the finished state from counting as stuck.
rule "every frame is reported"
  finalized = FRAMES
  & forall l : lane_t do
      !lane[l].busy & forall c : context_t do !forward[l][c].active end
    end
==>
begin
end;
