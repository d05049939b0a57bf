const
  LANES : 3;
  FRAMES : 2;
  BLOCKS : 2;             -- blocks in every frame
  WINDOW_BLOCKS : 2;      -- blocks of history that one window covers
  CHUNKS : 2;             -- pieces of one block's output
  MAX_UNITS : FRAMES * BLOCKS + 1;
  MAX_OLDER : (WINDOW_BLOCKS - 1) * CHUNKS;

type
  lane_t : 0..LANES-1;
  frame_t : 0..FRAMES-1;
  block_t : 0..BLOCKS-1;
  block_count_t : 0..BLOCKS;
  seq_t : 0..MAX_UNITS;
  chunk_count_t : 0..CHUNKS;
  older_count_t : 0..MAX_OLDER;

  -- own tables, inherited tables (treeless or repeat mode), raw or RLE
  unit_kind_t : enum { OWN_TABLES, INHERITED_TABLES, RAW_BLOCK, ABORT_UNIT };
  history_t : enum { HISTORY_FREE, HISTORY_BLOCK, HISTORY_WINDOW };
  message_kind_t : enum { MSG_NONE, MSG_ENTROPY, MSG_TAIL, MSG_OFFSETS, MSG_INFO, MSG_KILL };
  descriptor_t : enum { DESC_NONE, DESC_CHECKSUM, DESC_TRUNCATED };
  status_t : enum { STATUS_NONE, STATUS_OK, STATUS_CORRUPT, STATUS_TRUNCATED };
  -- TRUNCATED ends the stream before block fault_block (or in the checksum),
  -- CUT ends it inside block fault_block
  fault_t : enum { FAULT_NONE, FAULT_CORRUPT, FAULT_TRUNCATED, FAULT_CUT };

  message_t : record
    kind : message_kind_t;
    frame : frame_t;
    source : block_t;     -- block whose output or tables the message carries
    part : 0..CHUNKS-1;
  end;

  lane_state_t : record
    busy : boolean;
    seq : seq_t;
    frame : frame_t;
    block : block_t;
    kind : unit_kind_t;
    first : boolean;
    last : boolean;
    cut : boolean;        -- the stream ended inside this block
    doomed : boolean;     -- this block will be found corrupt
    history : history_t;
    headers : boolean;
    tables : block_t;     -- block whose tables this unit uses or passes on
    got_entropy : boolean;
    rx_own : chunk_count_t;
    got_offsets : boolean;
    got_info : boolean;
    rx_older : older_count_t;
    rx_end : boolean;     -- ring input finished
    failed : boolean;
    produced : chunk_count_t;
    data_ok : boolean;
    out_end : boolean;
    merged : chunk_count_t;
    merge_end : boolean;
    tx_entropy : boolean;
    tx_own : chunk_count_t;
    tx_offsets : boolean;
    tx_info : boolean;
    tx_older : older_count_t;
    tx_end : boolean;
  end;

var
  lane : array [lane_t] of lane_state_t;

  -- DISPATCHER
  next_frame : 0..FRAMES;
  next_block : block_count_t;
  dispatched : seq_t;
  abort_next : boolean;
  descriptor : array [frame_t] of descriptor_t;
  tables_origin : array [frame_t] of array [block_t] of block_t;

  -- FAULT OF THIS RUN
  fault : fault_t;
  fault_frame : frame_t;
  fault_block : block_count_t;

  -- MERGE AND FINALIZER
  merge_seq : seq_t;
  frame_error : array [frame_t] of boolean;
  frame_merged : array [frame_t] of boolean;
  emitted : array [frame_t] of 0..BLOCKS*CHUNKS;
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
-- The tail of block b is the block's own output, sent first, and the older
-- blocks of the window, oldest first.

function oldest_block(b : block_t) : block_t;
begin
  if b + 1 > WINDOW_BLOCKS then
    return b + 1 - WINDOW_BLOCKS;
  end;
  return 0;
end;

function older_length(b : block_t) : older_count_t;
begin
  return CHUNKS * (b - oldest_block(b));
end;

function older_source(b : block_t; i : older_count_t) : block_t;
begin
  return oldest_block(b) + i / CHUNKS;
end;

-- LANE CONDITIONS

function tables_known(l : lane_t) : boolean;
begin
  switch lane[l].kind
  case OWN_TABLES:
    return lane[l].headers;
  case INHERITED_TABLES:
    return lane[l].headers & lane[l].got_entropy;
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

function window_complete(l : lane_t) : boolean;
begin
  return lane[l].first | lane[l].rx_end & !lane[l].failed;
end;

-- A raw or RLE unit keeps the state it forwards in its history ring, so the
-- window waits until that state has been sent.
function window_allowed(l : lane_t) : boolean;
begin
  if lane[l].history != HISTORY_WINDOW then
    return false;
  end;
  if lane[l].kind = RAW_BLOCK then
    return lane[l].last | lane[l].tx_entropy;
  end;
  return true;
end;

function older_present(l : lane_t; i : older_count_t) : boolean;
var source : block_t;
var b : block_t;
begin
  b := lane[l].block;
  source := older_source(b, i);
  if source = b - 1 then
    return lane[l].rx_own > i % CHUNKS;
  end;
  return lane[l].rx_older > (source - oldest_block(b - 1)) * CHUNKS + i % CHUNKS;
end;

-- Ring input is written into the history ring and forwarded from it by a read
-- pointer, so taking a tail chunk never waits for the next lane.
function tail_accepted(l : lane_t) : boolean;
begin
  return true;
end;

-- The message that a lane offers on its ring output, or MSG_NONE.
function offered(l : lane_t) : message_t;
var m : message_t;
var b : block_t;
begin
  m.kind := MSG_NONE;
  undefine m.frame;
  undefine m.source;
  undefine m.part;
  if !lane[l].busy then
    return m;
  end;
  if !sends_handoff(l) | lane[l].tx_end then
    return m;
  end;

  b := lane[l].block;
  m.frame := lane[l].frame;
  if lane[l].failed then
    m.kind := MSG_KILL;
    return m;
  end;

  if !lane[l].tx_entropy then
    if tables_known(l) then
      m.kind := MSG_ENTROPY;
      m.source := lane[l].tables;
    end;
  elsif lane[l].tx_own < CHUNKS then
    if lane[l].produced > lane[l].tx_own then
      m.kind := MSG_TAIL;
      m.source := b;
      m.part := lane[l].tx_own;
    end;
  elsif !lane[l].tx_offsets then
    if lane[l].produced = CHUNKS then
      m.kind := MSG_OFFSETS;
    end;
  elsif !lane[l].tx_info then
    m.kind := MSG_INFO;
  elsif lane[l].tx_older < older_length(b) then
    if older_present(l, lane[l].tx_older) then
      m.kind := MSG_TAIL;
      m.source := older_source(b, lane[l].tx_older);
      m.part := lane[l].tx_older % CHUNKS;
    end;
  end;
  return m;
end;

function offers(l : lane_t) : boolean;
var m : message_t;
begin
  m := offered(l);
  return m.kind != MSG_NONE;
end;

-- A lane takes ring input for a unit that is not first in its frame, until
-- the handoff has ended or a kill has come. A unit that drops its input takes
-- every message at once.
function takes_ring(l : lane_t; m : message_t) : boolean;
begin
  if !lane[l].busy then
    return false;
  end;
  if lane[l].first | lane[l].rx_end then
    return false;
  end;
  if lane[l].failed | lane[l].kind = ABORT_UNIT then
    return true;
  end;
  if m.kind = MSG_TAIL then
    return window_allowed(l) & tail_accepted(l);
  end;
  return true;
end;

procedure clear_lane(l : lane_t);
begin
  lane[l].busy := false;
  lane[l].history := HISTORY_FREE;
  undefine lane[l].seq;
  undefine lane[l].frame;
  undefine lane[l].block;
  undefine lane[l].kind;
  undefine lane[l].first;
  undefine lane[l].last;
  undefine lane[l].cut;
  undefine lane[l].doomed;
  undefine lane[l].headers;
  undefine lane[l].tables;
  undefine lane[l].got_entropy;
  undefine lane[l].rx_own;
  undefine lane[l].got_offsets;
  undefine lane[l].got_info;
  undefine lane[l].rx_older;
  undefine lane[l].rx_end;
  undefine lane[l].failed;
  undefine lane[l].produced;
  undefine lane[l].data_ok;
  undefine lane[l].out_end;
  undefine lane[l].merged;
  undefine lane[l].merge_end;
  undefine lane[l].tx_entropy;
  undefine lane[l].tx_own;
  undefine lane[l].tx_offsets;
  undefine lane[l].tx_info;
  undefine lane[l].tx_older;
  undefine lane[l].tx_end;
end;

procedure start_unit(l : lane_t; kind : unit_kind_t; cut : boolean; doomed : boolean);
begin
  assert !lane[l].busy "dispatch to a lane that holds a unit";
  assert lane[l].history = HISTORY_FREE "dispatch into a history ring that another unit owns";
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
  lane[l].headers := false;
  lane[l].got_entropy := false;
  lane[l].rx_own := 0;
  lane[l].got_offsets := false;
  lane[l].got_info := false;
  lane[l].rx_older := 0;
  lane[l].rx_end := next_block = 0;
  lane[l].failed := false;
  lane[l].produced := 0;
  lane[l].data_ok := true;
  lane[l].out_end := false;
  lane[l].merged := 0;
  lane[l].merge_end := false;
  lane[l].tx_entropy := false;
  lane[l].tx_own := 0;
  lane[l].tx_offsets := false;
  lane[l].tx_info := false;
  lane[l].tx_older := 0;
  lane[l].tx_end := false;
  if kind != ABORT_UNIT then
    lane[l].history := HISTORY_BLOCK;
  end;
  if lane[l].kind = RAW_BLOCK & lane[l].first then
    lane[l].tables := next_block;
    tables_origin[next_frame][next_block] := next_block;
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

-- Each run has at most one fault, chosen at the start, so that a fault can
-- never be the way out of a state that is stuck.
ruleset kind : fault_t; f : frame_t; b : block_count_t do
startstate
begin
  for l : lane_t do
    clear_lane(l);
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
    for c : block_t do
      undefine tables_origin[g][c];
    end;
  end;
  fault := kind;
  if (kind = FAULT_CORRUPT | kind = FAULT_CUT) & b = BLOCKS then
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

ruleset kind : unit_kind_t; found_corrupt : boolean do
  rule "dispatch a block"
    kind != ABORT_UNIT & next_frame < FRAMES & next_block < BLOCKS & !abort_due()
    & !lane[dispatch_lane(dispatched)].busy
    & (!found_corrupt | at_fault(FAULT_CUT))
  ==>
  var cut : boolean;
  begin
    cut := at_fault(FAULT_CUT);
    start_unit(dispatch_lane(dispatched), kind, cut, found_corrupt | at_fault(FAULT_CORRUPT));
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
  start_unit(dispatch_lane(dispatched), ABORT_UNIT, false, false);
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

  rule "parse block headers"
    lane[l].busy & lane[l].kind != ABORT_UNIT & lane[l].kind != RAW_BLOCK
    & !lane[l].failed & !lane[l].headers
  ==>
  begin
    lane[l].headers := true;
    if lane[l].kind = OWN_TABLES then
      lane[l].tables := lane[l].block;
      tables_origin[lane[l].frame][lane[l].block] := lane[l].block;
    end;
  end;

  -- Literals and the bitstream are read out of the history ring, so the
  -- block stays there until its tables are known.
  rule "move compressed block out of the history ring"
    lane[l].busy & lane[l].history = HISTORY_BLOCK & tables_known(l)
  ==>
  begin
    lane[l].history := HISTORY_WINDOW;
  end;

  -- Execution starts once the predecessor's offsets and window description
  -- have come. A piece beyond the first may reach into the older window.
  rule "execute"
    lane[l].busy & lane[l].kind != ABORT_UNIT & !lane[l].failed & lane[l].history = HISTORY_WINDOW
    & tables_known(l) & lane[l].produced < CHUNKS
    & (lane[l].first | lane[l].got_offsets & lane[l].got_info)
    & (lane[l].produced = 0 | window_complete(l))
    & !(lane[l].doomed & lane[l].produced = CHUNKS - 1)
  ==>
  begin
    if !lane[l].first then
      lane[l].data_ok := lane[l].data_ok & lane[l].rx_own = CHUNKS;
      if lane[l].produced > 0 then
        lane[l].data_ok := lane[l].data_ok & lane[l].rx_older = older_length(lane[l].block - 1);
      end;
    end;
    lane[l].produced := lane[l].produced + 1;
  end;

  rule "block found corrupt"
    lane[l].busy & lane[l].doomed & !lane[l].failed
  ==>
  begin
    lane[l].failed := true;
  end;

  rule "unit output ends"
    lane[l].busy & !lane[l].out_end
    & (lane[l].failed | lane[l].kind = ABORT_UNIT | lane[l].produced = CHUNKS)
  ==>
  begin
    lane[l].out_end := true;
  end;

  rule "release the lane"
    lane[l].busy & lane[l].merge_end & lane[l].rx_end
    & (!sends_handoff(l) | lane[l].tx_end)
  ==>
  begin
    clear_lane(l);
  end;

  -- One ring hop, from lane l to the next lane in ring order.
  rule "ring transfer"
    offers(l) & takes_ring(ring_next(l), offered(l))
  ==>
  var m : message_t;
  var r : lane_t;
  var expected : message_kind_t;
  var b : block_t;
  begin
    m := offered(l);
    r := ring_next(l);
    b := lane[r].block;

    -- sender side
    switch m.kind
    case MSG_ENTROPY:
      lane[l].tx_entropy := true;
    case MSG_TAIL:
      if lane[l].tx_own < CHUNKS then
        lane[l].tx_own := lane[l].tx_own + 1;
      else
        lane[l].tx_older := lane[l].tx_older + 1;
      end;
    case MSG_OFFSETS:
      lane[l].tx_offsets := true;
    case MSG_INFO:
      lane[l].tx_info := true;
    case MSG_KILL:
      assert !lane[l].tx_offsets "kill after the offsets";
      lane[l].tx_end := true;
    end;
    if lane[l].tx_info & lane[l].tx_older = older_length(lane[l].block) then
      lane[l].tx_end := true;
    end;

    -- what the receiver expects
    if !lane[r].got_entropy then
      expected := MSG_ENTROPY;
    elsif lane[r].rx_own < CHUNKS then
      expected := MSG_TAIL;
    elsif !lane[r].got_offsets then
      expected := MSG_OFFSETS;
    elsif !lane[r].got_info then
      expected := MSG_INFO;
    else
      expected := MSG_TAIL;
    end;
    assert m.frame = lane[r].frame "ring message for another frame";
    assert m.kind = expected | m.kind = MSG_KILL "ring message that the receiver does not expect";

    switch m.kind
    case MSG_ENTROPY:
      assert m.source = tables_origin[m.frame][b - 1] "entropy state from the wrong block";
      lane[r].got_entropy := true;
      if lane[r].kind = INHERITED_TABLES | lane[r].kind = RAW_BLOCK then
        lane[r].tables := m.source;
        tables_origin[lane[r].frame][b] := m.source;
      end;
    case MSG_TAIL:
      if lane[r].rx_own < CHUNKS then
        assert m.source = b - 1 & m.part = lane[r].rx_own "window chunk out of order";
        lane[r].rx_own := lane[r].rx_own + 1;
      else
        assert m.source = older_source(b - 1, lane[r].rx_older) & m.part = lane[r].rx_older % CHUNKS
          "window chunk out of order";
        lane[r].rx_older := lane[r].rx_older + 1;
      end;
    case MSG_OFFSETS:
      lane[r].got_offsets := true;
    case MSG_INFO:
      lane[r].got_info := true;
    case MSG_KILL:
      lane[r].rx_end := true;
      lane[r].failed := true;
    end;
    if lane[r].got_info & lane[r].rx_older = older_length(b - 1) then
      lane[r].rx_end := true;
    end;
  end;

end;

-- MERGE

rule "merge takes a piece"
  lane[dispatch_lane(merge_seq)].busy & lane[dispatch_lane(merge_seq)].seq = merge_seq
  & lane[dispatch_lane(merge_seq)].merged < lane[dispatch_lane(merge_seq)].produced
==>
var l : lane_t;
var f : frame_t;
begin
  l := dispatch_lane(merge_seq);
  f := lane[l].frame;
  if frame_error[f] | lane[l].cut then
    -- discarded
  elsif lane[l].failed | lane[l].doomed then
    -- output of a block found corrupt is undefined
  else
    assert lane[l].data_ok "data decoded from an incomplete window";
    assert emitted[f] = lane[l].block * CHUNKS + lane[l].merged "data out of order";
    emitted[f] := emitted[f] + 1;
  end;
  lane[l].merged := lane[l].merged + 1;
end;

rule "merge takes the end of a unit"
  lane[dispatch_lane(merge_seq)].busy & lane[dispatch_lane(merge_seq)].seq = merge_seq
  & lane[dispatch_lane(merge_seq)].merged = lane[dispatch_lane(merge_seq)].produced
  & lane[dispatch_lane(merge_seq)].out_end & !lane[dispatch_lane(merge_seq)].merge_end
==>
var l : lane_t;
var f : frame_t;
begin
  l := dispatch_lane(merge_seq);
  f := lane[l].frame;
  assert !frame_merged[f] "unit of a frame that the merge has closed";
  if lane[l].failed | lane[l].kind = ABORT_UNIT | lane[l].cut then
    frame_error[f] := true;
  end;
  if lane[l].last then
    frame_merged[f] := true;
  end;
  lane[l].merge_end := true;
  merge_seq := merge_seq + 1;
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
    | (fault = FAULT_NONE | fault_frame != f) & status[f] = STATUS_OK & emitted[f] = BLOCKS * CHUNKS
    | fault = FAULT_CORRUPT & fault_frame = f & status[f] = STATUS_CORRUPT
      & emitted[f] >= fault_block * CHUNKS & emitted[f] < (fault_block + 1) * CHUNKS
    | (fault = FAULT_TRUNCATED | fault = FAULT_CUT) & fault_frame = f & status[f] = STATUS_TRUNCATED
      & emitted[f] = fault_block * CHUNKS
  end;

invariant "no data after the first error of a frame"
  forall f : frame_t do
    fault = FAULT_NONE | fault_frame != f | emitted[f] <= (fault_block + 1) * CHUNKS
  end;

invariant "a history ring holds one owner"
  forall l : lane_t do
    (lane[l].history = HISTORY_FREE | lane[l].busy)
    & (!lane[l].busy | lane[l].kind != ABORT_UNIT | lane[l].history = HISTORY_FREE)
  end;

liveness "every frame is reported"
  finalized = FRAMES & forall l : lane_t do !lane[l].busy end;
