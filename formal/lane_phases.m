const
  SLOTS : 4;              -- history ring words, one per bank
  LITERAL_SLOTS : 4;      -- literal buffer words, one per bank
  SEQUENCES : 2;          -- sequences of the unit, one output word each
  BLOCK_WORDS : 2;        -- compressed block: literal section, sequence bitstream
  QUEUE_DEPTH : 2;        -- executor write queue
  POSITIONS : SLOTS + SEQUENCES;

type
  slot_t : 0..SLOTS-1;
  literal_slot_t : 0..LITERAL_SLOTS-1;
  position_t : 0..POSITIONS-1;
  position_count_t : 0..POSITIONS;
  window_t : 0..SLOTS;
  sequence_index_t : 0..SEQUENCES-1;
  sequence_count_t : 0..SEQUENCES;
  block_count_t : 0..BLOCK_WORDS;
  queue_count_t : 0..QUEUE_DEPTH;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_t : array [queue_index_t] of sequence_index_t;
  offset_t : 1..SLOTS;

  operation_t : enum { OP_LITERAL, OP_MATCH };
  sequence_t : record
    operation : operation_t;
    offset : offset_t;
    repeat : boolean;     -- offset taken from the inherited repeat offsets
  end;

  history_kind_t : enum { H_EMPTY, H_COMPRESSED, H_DATA };
  history_word_t : record
    kind : history_kind_t;
    index : position_t;   -- compressed word or frame position
  end;

  literal_kind_t : enum { L_EMPTY, L_LITERAL, L_BITSTREAM, L_RECORD };
  literal_word_t : record
    kind : literal_kind_t;
    index : sequence_index_t;
  end;

  ring_kind_t : enum { RING_ENTROPY, RING_TAIL, RING_OFFSETS, RING_INFO, RING_KILL };

var
  -- UNIT
  first : boolean;
  last : boolean;
  abort : boolean;
  inherit : boolean;      -- treeless or repeat-mode tables
  window : window_t;      -- inherited window words
  recent : window_t;      -- of which the predecessor's own output, sent first
  program : array [sequence_index_t] of sequence_t;

  -- MEMORIES
  history : array [slot_t] of history_word_t;
  literal : array [literal_slot_t] of literal_word_t;

  -- PHASE 1 AND 2
  block_written : block_count_t;
  block_read : block_count_t;
  block_data : boolean;   -- compressed word on the read port
  headers : boolean;
  literals_written : sequence_count_t;
  bitstream_written : boolean;
  bitstream_loaded : boolean;
  bitstream_read : boolean;
  decoded : sequence_count_t;

  -- RING INPUT
  got_entropy : boolean;
  got_recent : window_t;
  got_offsets : boolean;
  got_info : boolean;
  got_older : window_t;
  killed : boolean;
  sender_entropy : boolean;
  sender_recent : window_t;
  sender_offsets : boolean;
  sender_info : boolean;
  sender_older : window_t;
  sender_done : boolean;

  -- EXECUTOR
  fetched : sequence_count_t;
  record_ready : boolean;
  issued : sequence_count_t;
  data_ready : boolean;
  queue : queue_t;
  queued : queue_count_t;
  written : sequence_count_t;

  -- OUTPUT PORT
  out_next : sequence_count_t;
  out_read : boolean;
  out_valid : boolean;
  out_done : boolean;

  -- RING OUTPUT
  sent_entropy : boolean;
  sent_own : sequence_count_t;
  sent_offsets : boolean;
  sent_info : boolean;
  sent_older : window_t;
  ring_read : boolean;
  ring_valid : boolean;
  ring_kind : ring_kind_t;
  sent_end : boolean;

-- UNIT LAYOUT

function literals_of(n : sequence_count_t) : sequence_count_t;
var c : sequence_count_t;
begin
  c := 0;
  for i : sequence_index_t do
    if i < n & program[i].operation = OP_LITERAL then
      c := c + 1;
    end;
  end;
  return c;
end;

function literal_count() : sequence_count_t;
begin
  return literals_of(SEQUENCES);
end;

function queue_size() : literal_slot_t;
begin
  return LITERAL_SLOTS - literal_count() - 1;
end;

function record_slot(j : sequence_index_t) : literal_slot_t;
begin
  return literal_count() + 1 + j % queue_size();
end;

function position_of(i : sequence_index_t) : position_t;
begin
  return window + i;
end;

-- Older window words that this unit passes on, after its own output.
function older_start() : position_t;
begin
  if window + SEQUENCES > SLOTS then
    return window + SEQUENCES - SLOTS;
  end;
  return 0;
end;

-- The predecessor sends its own output (the newest window words) first and
-- the older words after its offsets and window description.
function arrived(p : position_t; newest : window_t; older : window_t) : boolean;
begin
  if p >= window - recent then
    return newest > p - (window - recent);
  end;
  return older > p;
end;

function executes() : boolean;
begin
  return first | got_offsets & got_info;
end;

function tables_known() : boolean;
begin
  return headers & (!inherit | got_entropy);
end;

function sends_handoff() : boolean;
begin
  return !last & !abort;
end;

function stopped() : boolean;
begin
  return abort | killed;
end;

function queue_holds(q : queue_t; n : queue_count_t; i : sequence_index_t) : boolean;
var hit : boolean;
begin
  hit := false;
  for k : queue_index_t do
    if k < n & q[k] = i then
      hit := true;
    end;
  end;
  return hit;
end;

-- A window word that has not arrived still owns its slot.
function slot_writable(p : position_t; newest : window_t; older : window_t) : boolean;
begin
  return p < SLOTS | p - SLOTS >= window | arrived(p - SLOTS, newest, older);
end;

-- Repeat offsets that have not arrived leave the executor with the frame's
-- starting offsets, which differ.
function offset_used(i : sequence_index_t) : offset_t;
begin
  if program[i].repeat & !got_offsets then
    return program[i].offset % SLOTS + 1;
  end;
  return program[i].offset;
end;

function match_ready(i : sequence_index_t; newest : window_t; older : window_t) : boolean;
var source : position_t;
begin
  source := position_of(i) - program[i].offset;
  if source < window then
    return arrived(source, newest, older);
  end;
  return true;
end;

procedure clear_memories();
begin
  for k : slot_t do
    history[k].kind := H_EMPTY;
    undefine history[k].index;
  end;
  for k : literal_slot_t do
    literal[k].kind := L_EMPTY;
    undefine literal[k].index;
  end;
end;

ruleset unit_first : boolean; unit_last : boolean; unit_abort : boolean; unit_inherit : boolean;
        unit_window : window_t; unit_recent : window_t;
        operation_0 : operation_t; offset_0 : offset_t; repeat_0 : boolean;
        operation_1 : operation_t; offset_1 : offset_t; repeat_1 : boolean do
startstate
begin
  first := unit_first;
  last := unit_last | unit_abort;
  abort := unit_abort;
  inherit := unit_inherit & !unit_first & !unit_abort;
  if unit_first then
    window := 0;
  elsif unit_window = 0 then
    window := 1;
  else
    window := unit_window;
  end;
  if unit_first then
    recent := 0;
  elsif unit_recent = 0 | unit_recent > window then
    recent := window;
  else
    recent := unit_recent;
  end;

  -- PROGRAM
  program[0].operation := operation_0;
  program[0].offset := offset_0;
  program[0].repeat := repeat_0 & !unit_first;
  program[1].operation := operation_1;
  program[1].offset := offset_1;
  program[1].repeat := repeat_1 & !unit_first;
  for i : sequence_index_t do
    if program[i].operation = OP_MATCH & program[i].offset > position_of(i) then
      program[i].operation := OP_LITERAL;
    end;
    if program[i].operation = OP_LITERAL | unit_abort then
      undefine program[i].offset;
      undefine program[i].repeat;
    end;
    if unit_abort then
      undefine program[i].operation;
    end;
  end;

  clear_memories();
  block_written := 0;
  block_read := 0;
  block_data := false;
  headers := false;
  literals_written := 0;
  bitstream_written := false;
  bitstream_read := false;
  bitstream_loaded := false;
  decoded := 0;

  got_entropy := false;
  got_recent := 0;
  got_offsets := false;
  got_info := false;
  got_older := 0;
  killed := false;
  sender_entropy := false;
  sender_recent := 0;
  sender_offsets := false;
  sender_info := false;
  sender_older := 0;
  sender_done := unit_first;

  fetched := 0;
  record_ready := false;
  issued := 0;
  data_ready := false;
  for k : queue_index_t do
    undefine queue[k];
  end;
  queued := 0;
  written := 0;

  out_next := 0;
  out_read := false;
  out_valid := false;
  out_done := false;

  sent_entropy := false;
  sent_own := 0;
  sent_offsets := false;
  sent_info := false;
  sent_older := 0;
  ring_read := false;
  ring_valid := false;
  undefine ring_kind;
  sent_end := false;
end;
end;

-- ONE CLOCK CYCLE
-- Every unit decides from the values at the start of the cycle (the old_
-- copies). Each bank serves one access a cycle, in the order of the code.

ruleset in_valid : boolean; next_ready : boolean; merge_ready : boolean; send_kill : boolean do
rule "clock"
  !(out_done & (!sends_handoff() | sent_end & !ring_valid) & (first | sender_done))
==>
var history_busy : array [slot_t] of boolean;
var literal_busy : array [literal_slot_t] of boolean;
var old_written : sequence_count_t;
var old_got_recent : window_t;
var old_got_older : window_t;
var old_executes : boolean;
var old_decoded : sequence_count_t;
var old_fetched : sequence_count_t;
var old_queue : queue_t;
var old_queued : queue_count_t;
var old_tables : boolean;
var old_out_valid : boolean;
var old_ring_valid : boolean;
var old_block_written : block_count_t;
var old_headers : boolean;
var old_bitstream_written : boolean;
var message : ring_kind_t;
var k : 0..LITERAL_SLOTS;
var p : 0..POSITIONS;
var source : 0..POSITIONS;
var i : sequence_index_t;
var j : sequence_index_t;
var pushed : boolean;
begin
  for b : slot_t do
    history_busy[b] := false;
  end;
  for b : literal_slot_t do
    literal_busy[b] := false;
  end;
  old_written := written;
  old_got_recent := got_recent;
  old_got_older := got_older;
  old_executes := executes();
  old_decoded := decoded;
  old_fetched := fetched;
  old_queue := queue;
  old_queued := queued;
  old_tables := tables_known();
  old_out_valid := out_valid;
  old_ring_valid := ring_valid;
  old_block_written := block_written;
  old_headers := headers;
  old_bitstream_written := bitstream_written;

  -- PHASE 1, BLOCK WRITER
  if !abort & block_written < BLOCK_WORDS then
    history[block_written].kind := H_COMPRESSED;
    history[block_written].index := block_written;
    history_busy[block_written] := true;
    block_written := block_written + 1;
  end;

  -- PHASE 2, COMPRESSED BLOCK READS
  if block_data then
    block_data := false;
    if block_read = 1 then
      headers := true;
    end;
  end;
  if !stopped() & block_read < old_block_written & !block_data & !history_busy[block_read]
     & (block_read = 0 | literals_written = literal_count()) then
    assert history[block_read].kind = H_COMPRESSED & history[block_read].index = block_read
      "compressed word overwritten before it was read";
    history_busy[block_read] := true;
    block_read := block_read + 1;
    block_data := true;
  end;

  -- PHASE 2, LITERALS AND BITSTREAM INTO THE LITERAL BUFFER
  if !stopped() & old_headers & literals_written < literal_count() then
    k := literals_written;
    literal[k].kind := L_LITERAL;
    literal[k].index := k;
    literal_busy[k] := true;
    literals_written := literals_written + 1;
  elsif !stopped() & block_read = BLOCK_WORDS & !block_data & !bitstream_written then
    k := literal_count();
    literal[k].kind := L_BITSTREAM;
    undefine literal[k].index;
    literal_busy[k] := true;
    bitstream_written := true;
  end;

  -- SEQUENCE DECODER
  if !stopped() & old_bitstream_written & !bitstream_read & !literal_busy[literal_count()] then
    assert literal[literal_count()].kind = L_BITSTREAM "bitstream overwritten before it was read";
    literal_busy[literal_count()] := true;
    bitstream_read := true;
  elsif bitstream_read & !bitstream_loaded then
    bitstream_loaded := true;
  elsif !stopped() & bitstream_loaded & old_tables & decoded < SEQUENCES
        & decoded - old_fetched < queue_size() then
    k := record_slot(decoded);
    if !literal_busy[k] then
      assert literal[k].kind != L_LITERAL & literal[k].kind != L_BITSTREAM
        "sequence record written over literals or bitstream";
      assert literal[k].kind != L_RECORD | literal[k].index < old_fetched
        "sequence record written over a record not yet fetched";
      literal[k].kind := L_RECORD;
      literal[k].index := decoded;
      literal_busy[k] := true;
      decoded := decoded + 1;
    end;
  end;

  -- RING INPUT
  if in_valid & !sender_done then
    if send_kill & !sender_offsets then
      message := RING_KILL;
    elsif !sender_entropy then
      message := RING_ENTROPY;
    elsif sender_recent < recent then
      message := RING_TAIL;
    elsif !sender_offsets then
      message := RING_OFFSETS;
    elsif !sender_info then
      message := RING_INFO;
    else
      message := RING_TAIL;
    end;

    switch message
    case RING_ENTROPY:
      sender_entropy := true;
      got_entropy := true;
    case RING_OFFSETS:
      sender_offsets := true;
      got_offsets := true;
    case RING_INFO:
      sender_info := true;
      got_info := true;
    case RING_KILL:
      sender_done := true;
      killed := true;
    case RING_TAIL:
      if sender_recent < recent then
        p := window - recent + sender_recent;
      else
        p := sender_older;
      end;
      if stopped() then
        if sender_recent < recent then
          sender_recent := sender_recent + 1;
        else
          sender_older := sender_older + 1;
        end;
      elsif block_read = BLOCK_WORDS & !history_busy[p % SLOTS] then
        assert history[p % SLOTS].kind != H_COMPRESSED | history[p % SLOTS].index < block_read
          "window word written over the compressed block";
        assert history[p % SLOTS].kind != H_DATA | history[p % SLOTS].index < p
          "window word written over newer output";
        history[p % SLOTS].kind := H_DATA;
        history[p % SLOTS].index := p;
        history_busy[p % SLOTS] := true;
        if sender_recent < recent then
          sender_recent := sender_recent + 1;
          got_recent := got_recent + 1;
        else
          sender_older := sender_older + 1;
          got_older := got_older + 1;
        end;
      end;
    end;
    if sender_info & sender_older = window - recent then
      sender_done := true;
    end;
  end;

  -- EXECUTOR, WRITE QUEUE TO HISTORY
  if !stopped() & old_queued > 0 then
    p := position_of(old_queue[0]);
    if slot_writable(p, old_got_recent, old_got_older) & !history_busy[p % SLOTS] then
      assert history[p % SLOTS].kind != H_DATA | history[p % SLOTS].index < p
        "output written over newer data";
      history[p % SLOTS].kind := H_DATA;
      history[p % SLOTS].index := p;
      history_busy[p % SLOTS] := true;
      for q : queue_index_t do
        if q + 1 < queued then
          queue[q] := queue[q + 1];
        end;
      end;
      undefine queue[queued - 1];
      queued := queued - 1;
      written := written + 1;
    end;
  end;

  -- EXECUTOR, OUTPUT WORD INTO THE QUEUE
  pushed := false;
  if data_ready then
    queue[queued] := issued - 1;
    queued := queued + 1;
    data_ready := false;
    pushed := true;
  end;

  -- EXECUTOR, ISSUE
  if !stopped() & old_executes & record_ready & queued < QUEUE_DEPTH & !pushed then
    i := issued;
    if program[i].operation = OP_LITERAL then
      k := literals_of(i);
      if !literal_busy[k] then
        assert literal[k].kind = L_LITERAL & literal[k].index = k "literal read from a reused slot";
        literal_busy[k] := true;
        record_ready := false;
        data_ready := true;
        issued := issued + 1;
      end;
    elsif match_ready(i, old_got_recent, old_got_older) then
      assert offset_used(i) = program[i].offset "match used a stale repeat offset";
      source := position_of(i) - offset_used(i);
      if source < window then
        if !history_busy[source % SLOTS] then
          assert history[source % SLOTS].kind = H_DATA & history[source % SLOTS].index = source
            "match read a window word that is not in its slot";
          history_busy[source % SLOTS] := true;
          record_ready := false;
          data_ready := true;
          issued := issued + 1;
        end;
      else
        j := source - window;
        if queue_holds(old_queue, old_queued, j) then
          record_ready := false;
          data_ready := true;
          issued := issued + 1;
        elsif old_written > j & !history_busy[source % SLOTS] then
          assert history[source % SLOTS].kind = H_DATA & history[source % SLOTS].index = source
            "match read an output word that is not in its slot";
          history_busy[source % SLOTS] := true;
          record_ready := false;
          data_ready := true;
          issued := issued + 1;
        end;
      end;
    end;
  end;

  -- EXECUTOR, RECORD FETCH
  if !stopped() & !record_ready & issued = fetched & fetched < SEQUENCES & old_decoded > fetched then
    k := record_slot(fetched);
    if !literal_busy[k] then
      assert literal[k].kind = L_RECORD & literal[k].index = fetched "sequence record overwritten";
      literal_busy[k] := true;
      fetched := fetched + 1;
      record_ready := true;
    end;
  end;

  -- RING OUTPUT
  if ring_valid & next_ready then
    ring_valid := false;
    undefine ring_kind;
  end;
  if ring_read then
    ring_read := false;
    ring_valid := true;
    ring_kind := RING_TAIL;
  elsif !old_ring_valid & sends_handoff() & !sent_end then
    if killed then
      ring_valid := true;
      ring_kind := RING_KILL;
      sent_end := true;
    elsif !sent_entropy then
      if old_tables then
        ring_valid := true;
        ring_kind := RING_ENTROPY;
        sent_entropy := true;
      end;
    elsif sent_own < SEQUENCES then
      p := position_of(sent_own);
      if old_written > sent_own & !history_busy[p % SLOTS] then
        assert history[p % SLOTS].kind = H_DATA & history[p % SLOTS].index = p
          "own output read from a slot that does not hold it";
        history_busy[p % SLOTS] := true;
        ring_read := true;
        sent_own := sent_own + 1;
      end;
    elsif !sent_offsets then
      ring_valid := true;
      ring_kind := RING_OFFSETS;
      sent_offsets := true;
    elsif !sent_info then
      ring_valid := true;
      ring_kind := RING_INFO;
      sent_info := true;
      sent_end := older_start() >= window;
    else
      p := older_start() + sent_older;
      if arrived(p, old_got_recent, old_got_older) & !history_busy[p % SLOTS] then
        assert history[p % SLOTS].kind = H_DATA & history[p % SLOTS].index = p
          "tail read from a slot that does not hold it";
        history_busy[p % SLOTS] := true;
        ring_read := true;
        sent_older := sent_older + 1;
        sent_end := older_start() + sent_older >= window;
      end;
    end;
  end;

  -- OUTPUT PORT
  if out_valid & merge_ready then
    out_valid := false;
    out_next := out_next + 1;
  end;
  if out_read then
    out_read := false;
    out_valid := true;
  elsif !old_out_valid & (out_next = SEQUENCES | stopped()) then
    if merge_ready then
      out_done := true;
    end;
  elsif !old_out_valid & !out_done then
    j := out_next;
    p := position_of(j);
    if queue_holds(old_queue, old_queued, j) then
      out_valid := true;
    elsif old_written > j & !history_busy[p % SLOTS] then
      assert history[p % SLOTS].kind = H_DATA & history[p % SLOTS].index = p
        "merge read a slot that does not hold the unit's output";
      history_busy[p % SLOTS] := true;
      out_read := true;
    end;
  end;
end;
end;

-- PROPERTIES

invariant "the window words stay within the window"
  got_recent <= recent & got_older <= window - recent;

liveness "the unit completes"
  out_done & (!sends_handoff() | sent_end & !ring_valid) & (first | sender_done);
