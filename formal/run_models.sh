#!/usr/bin/env bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
only=${MODEL_ONLY:-}
mkdir -p "$build"
build=$(cd "$build" && pwd)
passed=0
failed=0

# BUILD ONE VERIFIER
# An edited copy must differ from its source, so that an edit that no longer
# matches the model cannot pass as a mutant. The ring overlap model has no
# cycles, so its verifier checks for stuck states in place of a liveness
# property.
build_model() {
  local name=$1 source=$2 edit=$3
  local deadlock=off
  case $source in
    ring_overlap.m) deadlock=stuck ;;
  esac
  sed -e "$edit" "$here/$source" > "$build/$name.m" || return 1
  if [ -n "$edit" ] && cmp -s "$here/$source" "$build/$name.m"; then
    echo "$name: the edit matched nothing in $source"
    return 1
  fi
  rumur --deadlock-detection "$deadlock" --threads "$threads" \
    --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1 || {
    echo "$name: rumur failed, see $build/$name.rumur.log"
    return 1
  }
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || {
    echo "$name: the verifier did not compile"
    return 1
  }
}

# RUN ONE VERIFIER
run_model() {
  local name=$1
  local start=$SECONDS
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  elapsed=$((SECONDS - start))
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | awk '{print $1}')
  if [ "$status" -eq 124 ]; then
    states="over ${limit} s"
  fi
}

# The model must finish inside the time limit with no error.
expect_pass() {
  local name=$1 source=$2 edit=$3
  case $name in $only*) ;; *) return ;; esac
  if build_model "$name" "$source" "$edit"; then
    run_model "$name"
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      printf '%-28s pass  %10s states %5d s\n' "$name" "$states" "$elapsed"
      passed=$((passed + 1))
      return
    fi
    printf '%-28s FAIL  %10s states %5d s  (%s)\n' "$name" "${states:-?}" "$elapsed" "$build/$name.log"
  fi
  failed=$((failed + 1))
}

# A mutant must be caught, and for the reason given. Where the verifier's
# threads can meet either of two symptoms first, the reason lists both, one a
# line.
expect_fail() {
  local name=$1 source=$2 edit=$3 reason=$4
  case $name in $only*) ;; *) return ;; esac
  if build_model "$name" "$source" "$edit"; then
    run_model "$name"
    found=$(grep -oF "$reason" "$build/$name.log" | head -1)
    if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [ -n "$found" ]; then
      printf '%-28s caught: %s\n' "$name" "$found"
      passed=$((passed + 1))
      return
    fi
    printf '%-28s NOT CAUGHT (status %s, %s)\n' "$name" "$status" "$build/$name.log"
  fi
  failed=$((failed + 1))
}

# MODELS
long_frame='s/^  FRAMES : 2;/  FRAMES : 1;/
s/^  BLOCKS : 2; /  BLOCKS : 4; /
s/^  WINDOW_BLOCKS : 2; /  WINDOW_BLOCKS : 3; /
s/^  CHUNKS : 2; /  CHUNKS : 3; /'

expect_pass handoff handoff.m ''
expect_pass handoff_long_frame handoff.m "$long_frame"
expect_pass lane_phases lane_phases.m ''

# MUTANTS OF THE HANDOFF
expect_fail handoff_ring_order handoff.m \
  's/  return (l + 1) % LANES;/  return (l + LANES - 1) % LANES;/' \
  'ring message for another frame'
expect_fail handoff_entropy_late handoff.m \
  's/^  if m.kind = MSG_TAIL then/  if m.kind != MSG_KILL then/' \
  'liveness property "every frame is reported" violated'
expect_fail handoff_abort_no_drain handoff.m \
  's/lane\[l\].rx_end := next_block = 0;/lane[l].rx_end := next_block = 0 | kind = ABORT_UNIT;/' \
  'liveness property "every frame is reported" violated'
expect_fail handoff_no_kill handoff.m \
  's/    m.kind := MSG_KILL;/    m.kind := MSG_NONE;/' \
  'liveness property "every frame is reported" violated'
expect_fail handoff_abort_after_last handoff.m \
  '/^rule "stream ends inside the checksum"/,/^end;/{
s/^  abort_due() & next_block = BLOCKS$/  abort_due() \& next_block = BLOCKS \& !lane[dispatch_lane(dispatched)].busy/
s/^  end_frame(DESC_TRUNCATED);/  next_block := BLOCKS - 1; start_unit(dispatch_lane(dispatched), ABORT_UNIT, false, false); end_frame(DESC_TRUNCATED);/
}' \
  'unit of a frame that the merge has closed'
expect_fail handoff_merge_keeps_cut handoff.m \
  's/^  if frame_error\[f\] | lane\[l\].cut then/  if frame_error[f] then/' \
  'invariant "every status matches the fault" failed'
expect_fail handoff_window_not_awaited handoff.m \
  "$long_frame
s/^  return lane\[l\].first | lane\[l\].rx_end \& !lane\[l\].failed;/  return true;/" \
  'data decoded from an incomplete window'
expect_fail handoff_offsets_early handoff.m \
  's/^  elsif lane\[l\].tx_own < CHUNKS then/  elsif lane[l].tx_own + 1 < CHUNKS then/' \
  'ring message that the receiver does not expect'
expect_fail handoff_release_early handoff.m \
  's/^    & (!sends_handoff(l) | lane\[l\].tx_end)$/    \& true/' \
  'liveness property "every frame is reported" violated'
expect_fail handoff_long_cut_through handoff.m \
  "$long_frame
/^function tail_accepted/,/^end;/s/  return true;/  return lane[l].last | lane[l].tx_older + CHUNKS * (oldest_block(lane[l].block) - oldest_block(lane[l].block - 1)) >= lane[l].rx_own + lane[l].rx_older;/" \
  'liveness property "every frame is reported" violated'

# MUTANTS OF THE LANE
expect_fail lane_output_over_window lane_phases.m \
  's/^  return p < SLOTS | p - SLOTS >= window | arrived(p - SLOTS, newest, older);/  return true;/' \
  'window word written over newer output'
expect_fail lane_no_watermark lane_phases.m \
  's/^    return arrived(source, newest, older);/    return true;/' \
  'match read a window word that is not in its slot'
expect_fail lane_start_before_offsets lane_phases.m \
  's/^  return first | got_offsets & got_info;/  return first | got_entropy;/' \
  'match used a stale repeat offset'
expect_fail lane_no_free_space lane_phases.m \
  's/^        & decoded - old_fetched < queue_size() then/        then/' \
  'sequence record written over a record not yet fetched'
expect_fail lane_window_over_block lane_phases.m \
  's/elsif block_read = BLOCK_WORDS & !history_busy\[p % SLOTS\] then/elsif !history_busy[p % SLOTS] then/' \
  'window word written over the compressed block'
expect_fail lane_no_queue_bypass lane_phases.m \
  's/^        if queue_holds(old_queue, old_queued, j) then/        if false then/
s/elsif old_written > j \& !history_busy\[source % SLOTS\] then/elsif !history_busy[source % SLOTS] then/' \
  'match read an output word that is not in its slot'
expect_fail lane_tail_early lane_phases.m \
  's/^      if arrived(p, old_got_recent, old_got_older) & !history_busy\[p % SLOTS\] then/      if !history_busy[p % SLOTS] then/' \
  'tail read from a slot that does not hold it'
expect_fail lane_abort_no_drain lane_phases.m \
  's/^  if in_valid & !sender_done then/  if in_valid \& !sender_done \& !abort then/' \
  'liveness property "the unit completes" violated'
expect_fail lane_no_kill lane_phases.m \
  's/^    if killed then/    if false then/' \
  'liveness property "the unit completes" violated'

# RING OVERLAP MODELS
ring_long='s/^  FRAMES : 2;/  FRAMES : 1;/
s/^  BLOCKS : 2; /  BLOCKS : 4; /
s/^  FAULTS : true; /  FAULTS : false; /'
ring_frames='s/^  BLOCKS : 2; /  BLOCKS : 3; /
s/^  FAULTS : true; /  FAULTS : false; /'
ring_five='s/^  FRAMES : 2;/  FRAMES : 1;/
s/^  BLOCKS : 2; /  BLOCKS : 5; /
s/^  FAULTS : true; /  FAULTS : false; /'
ring_narrow="$ring_five
s/^  WINDOW : 3; /  WINDOW : 2; /"
ring_state="$ring_frames
s/^  STATE_WORDS : 1; /  STATE_WORDS : 2; /"

expect_pass ring_overlap ring_overlap.m ''
expect_pass ring_overlap_long ring_overlap.m "$ring_long"
expect_pass ring_overlap_frames ring_overlap.m "$ring_frames"
expect_pass ring_overlap_state ring_overlap.m "$ring_state"

# MUTANTS OF THE RING OVERLAP MODEL
expect_fail ring_no_skip_list ring_overlap.m \
  's/^  SKIP_LIST : true; /  SKIP_LIST : false; /' \
  'deadlock'
expect_fail ring_takes_over_block ring_overlap.m \
  's/^  if compressed(r) \& s < BLOCK_WORDS \& lane\[r\].read <= s then/  if false then/' \
  'window word written over the compressed block'
expect_fail ring_takes_unforwarded ring_overlap.m \
  's/^  if old_forward_pending(r, s) then/  if false then/' \
  'window word written over a word not yet forwarded'
expect_fail ring_release_without_input ring_overlap.m \
  's/^    lane\[l\].busy \& lane\[l\].merge_end \& lane\[l\].rx_end$/    lane[l].busy \& lane[l].merge_end/' \
  'deadlock'
expect_fail ring_block_over_forward ring_overlap.m \
  "$ring_long
s/^    \& !old_forward_pending(l, lane\[l\].written)$/    \& true/" \
  'compressed word written over a word not yet forwarded'
expect_fail ring_execute_during_old_forward ring_overlap.m \
  "$ring_frames
s/^    \& slot_arrived(l) \& old_forward_done(l)$/    \& slot_arrived(l)/" \
  'output written over a word not yet forwarded'
expect_fail ring_execute_over_state ring_overlap.m \
  "$ring_state
s/^    \& (lane\[l\].first | !keeps_state(l))$/    \& true/" \
  'output written over the kept entropy state'
expect_fail ring_offsets_before_resolve ring_overlap.m \
  's/^  return lane\[l\].resolved;/  return lane[l].first | lane[l].got_offsets;/' \
  'data decoded with stale repeat offsets'
expect_fail ring_no_drop ring_overlap.m \
  "$ring_narrow
s/^      if q != lane\[l\].block \& !in_window(lane\[l\].block + 1, q) then/      if false then/" \
  "ring word outside the receiver's window
output written over a word not yet forwarded"
expect_fail ring_output_over_window ring_overlap.m \
  "$ring_long
/^function slot_arrived/,/^end;/s/^  if lane\[l\].block < WINDOW then/  if true then/" \
  'window word written over newer output'
expect_fail ring_match_not_awaited ring_overlap.m \
  '/^function source_arrived/,/^end;/s/^  if lane\[l\].distance = 0 then/  if true then/' \
  'data decoded from an incomplete window'

# RULES OF THE FIRST DRAFT OF THE RATE STEPS, AND THOSE STILL OPEN
expect_fail ring_forward_before_length ring_overlap.m \
  "$ring_narrow
s/^  return found \& length_known(l, c);/  return found;/" \
  'ring word outside the receiver'"'"'s window'
expect_fail ring_release_before_state ring_overlap.m \
  "$ring_frames
s/^       | forward\[l\]\[own_context(l)\].entropy_sent \& forward\[l\]\[own_context(l)\].offsets_sent)/       | true)/" \
  'data decoded with stale repeat offsets
entropy state from the wrong block'
expect_fail ring_state_over_forward ring_overlap.m \
  "$ring_frames
/^function accepts_state/,/^end;/s/^    if s < STATE_WORDS \& old_forward_pending(r, s) then/    if false then/" \
  'entropy state written over a word not yet forwarded'
expect_fail ring_window_over_state ring_overlap.m \
  "$ring_long
s/^  if keeps_state(r) \& s < STATE_WORDS then/  if false then/" \
  'window word written over the kept entropy state'
expect_fail ring_kill_after_offsets ring_overlap.m \
  's/^    lane\[l\].busy \& lane\[l\].kind != ABORT_UNIT \& !lane\[l\].failed \& !lane\[l\].doomed \& lane\[l\].decoded$/    lane[l].busy \& lane[l].kind != ABORT_UNIT \& !lane[l].failed \& lane[l].decoded/
s/^    lane\[l\].busy \& lane\[l\].doomed \& !lane\[l\].failed \& !lane\[l\].resolved$/    lane[l].busy \& lane[l].doomed \& !lane[l].failed \& !lane[l].formed/
s/^  if !lane\[l\].stored | frame_error\[f\] | lane\[l\].cut then/  if !lane[l].stored | lane[l].cut then/' \
  'data out of order'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
