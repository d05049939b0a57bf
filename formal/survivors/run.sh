#!/usr/bin/env bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-build/formal/survivors}
mode=${2:-prove}
case "$mode" in
  prove|bad) ;;
  *) echo "usage: $0 [build folder] [prove|bad]"; exit 2 ;;
esac
limit=${SURVIVORS_TIME_LIMIT:-120}
jobs=${SURVIVORS_JOBS:-2}
mkdir -p "$build"
build=$(cd "$build" && pwd)

names=()
declare -A depth top options sources edits bad_depth cells

# $1 name, $2 depth, $3 top, $4 options of read_slang, $5 files from the root
proof() {
  names+=("$1")
  depth[$1]=$2
  top[$1]=$3
  options[$1]=$4
  sources[$1]=$5
}

# $1 name, $2 instances inside the top whose registers become free inputs.
# The reader flattens them into cells named after the instance, and a name
# that matches no cell stops the job.
cuts() {
  cells[$1]=$2
}

# $1 name, $2 file from the root, $3 sed program that breaks the proof,
# $4 depth of the search for a counterexample, if deeper than the proof's.
# A second call for the same proof edits one more file.
breaks() {
  edits[$1]+="$2|$3"$'\x1f'
  bad_depth[$1]=${4:-${bad_depth[$1]:-${depth[$1]}}}
}

# WRITE ONE JOB
# Macro models named as black boxes become free inputs, so those proofs hold
# for any contents of the tables and buffers. Arrays inside the units are
# mapped to registers, because the solver takes the read of merge_mask in the
# literal writer for a loop through its write.
write_job() {
  local name=$1 folder=$2 edited=${3:-} steps=${4:-${depth[$1]}} file list="" names_read=""
  mkdir -p "$folder"
  for file in ${sources[$name]}; do
    if [[ " $edited " == *" $file "* ]]; then
      list+="$folder/edited/$(basename "$file")"$'\n'
    else
      list+="$root/$file"$'\n'
    fi
    names_read+=" $(basename "$file")"
  done
  {
    echo "[options]"
    echo "mode prove"
    echo "depth $steps"
    echo "timeout $limit"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_slang$names_read --top ${top[$name]} ${options[$name]}"
    if [[ "${options[$name]}" == *--blackboxed-module* ]]; then
      echo "cutpoint -blackbox"
    fi
    for cell in ${cells[$name]:-}; do
      echo "select -assert-min 1 ${top[$name]}/c:\$driver\$$cell.*"
      echo "cutpoint ${top[$name]}/c:\$driver\$$cell.*"
    done
    echo "prep -top ${top[$name]}"
    echo "memory_map"
    echo
    echo "[files]"
    printf '%s' "$list"
  } > "$folder/$name.sby"
}

# RUN ONE JOB
# Leaves the word of sby's summary in result: PASS, FAIL, UNKNOWN, TIMEOUT
# or ERROR.
run_job() {
  local name=$1 folder=$2
  local start=$SECONDS
  (cd "$folder" && timeout $((limit + 60)) sby -f "$name.sby" > "$name.log" 2>&1)
  elapsed=$((SECONDS - start))
  result=$(awk '{print $1; exit}' "$folder/$name/status" 2>/dev/null)
  result=${result:-ERROR}
}

prove_one() {
  local name=$1
  write_job "$name" "$build/prove"
  run_job "$name" "$build/prove"
  if [ "$result" = PASS ]; then
    printf 'PASS  %-30s %4d s\n' "$name" "$elapsed"
  else
    printf 'FAIL  %-30s %4d s  %s, see %s\n' "$name" "$elapsed" "$result" "$build/prove/$name.log"
  fi
  [ "$result" = PASS ]
}

# A broken copy must differ from its source, and sby must find a
# counterexample, not merely fail to prove.
break_one() {
  local name=$1 folder=$build/bad/$1 entry file edit files=""
  mkdir -p "$folder/edited"
  while IFS= read -r -d $'\x1f' entry; do
    file=${entry%%|*}
    edit=${entry#*|}
    sed -e "$edit" "$root/$file" > "$folder/edited/$(basename "$file")"
    if cmp -s "$root/$file" "$folder/edited/$(basename "$file")"; then
      printf 'FAIL  %-30s the edit matched nothing in %s\n' "$name" "$file"
      return 1
    fi
    files+="${files:+ }$file"
  done <<< "${edits[$name]}"
  write_job "$name" "$folder" "$files" "${bad_depth[$name]}"
  run_job "$name" "$folder"
  if [ "$result" = FAIL ]; then
    printf 'CAUGHT %-29s %4d s  %s\n' "$name" "$elapsed" "$files"
  else
    printf 'MISSED %-29s %4d s  %s, see %s\n' "$name" "$elapsed" "$result" "$folder/$name.log"
  fi
  [ "$result" = FAIL ]
}

# PROOFS
models="tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v"
boxes="--blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_256x32"

# SURVIVORS AT THE TOP
# zdec_lane_arbiter.sv:44, bank_wdata with no grant
proof arbiter_bank_enable 1 zdec_lane_arbiter "-G CLIENTS=4" \
  "rtl/zdec_lane_arbiter.sv formal/survivors/arbiter_bank_enable.sv"
breaks arbiter_bank_enable rtl/zdec_lane_arbiter.sv \
  "s/^    bank_ce = '0;/    bank_ce = '1;/"

proof ram_hold 3 zdec_ram_256x64 "" \
  "rtl/zdec_ram_256x64.sv tb/models/fakeram_256x64.v formal/survivors/ram_hold.sv"
breaks ram_hold tb/models/fakeram_256x64.v \
  's/^    if (ce_in) begin/    if (ce_in || we_in) begin/'

# zdec_fse_builder.sv:391, bit 3 of the state after S_NEXT
proof fse_builder_next_state 12 zdec_fse_builder "-G TABLE_ID=1" \
  "rtl/zdec_fse_builder.sv formal/survivors/fse_builder_next_state.sv"
breaks fse_builder_next_state rtl/zdec_fse_builder.sv \
  's/^            state <= S_READ;$/            state <= S_WRITE;/'

# zdec_fse_builder.sv:306, step after an RLE start
proof fse_builder_step 12 zdec_fse_builder "-G TABLE_ID=2" \
  "rtl/zdec_fse_builder.sv formal/survivors/fse_builder_step.sv"
breaks fse_builder_step rtl/zdec_fse_builder.sv \
  '/^        S_RLE: begin/,/^        end/s/state <= S_IDLE;/state <= S_NEXT;/'

# zdec_lane_port_buffer.sv:29, skid_valid out of the reset
proof port_buffer_reset 4 zdec_lane_port_buffer "-G WIDTH=88" \
  "rtl/zdec_lane_port_buffer.sv formal/survivors/port_buffer_reset.sv"
breaks port_buffer_reset rtl/zdec_lane_port_buffer.sv \
  '/^    if (!rst_n) begin/,/^    end else begin/{/out_valid <= 1.b0;/d}'

# zdec_lane_port_buffer.sv:38, in_ready low while the head waits
proof port_buffer_ready 4 zdec_lane_port_buffer "-G WIDTH=70" \
  "rtl/zdec_lane_port_buffer.sv formal/survivors/port_buffer_ready.sv"
breaks port_buffer_ready rtl/zdec_lane_port_buffer.sv \
  's/^        in_ready <= !skid_valid;/        in_ready <= 1'"'"'b0;/' 8

proof reset_delay 6 reset_delay "" \
  "rtl/zdec_sync.sv rtl/zdec_reset.sv formal/survivors/reset_delay.sv"
breaks reset_delay rtl/zdec_reset.sv \
  's/^  assign core_open_next = scan_mode ? rst_n : core_stage_1;/  assign core_open_next = scan_mode ? rst_n : core_stage_1 \&\& rst_n;/'

# zdec_xxh_csa.sv:13, level 2b of the loop multiplier
proof xxh_loop_tree 3 zdec_xxh "" \
  "rtl/zdec_xxh_csa.sv rtl/zdec_xxh_csa7.sv rtl/zdec_xxh_csa8.sv rtl/zdec_xxh_mul.sv rtl/zdec_top_fifo.sv rtl/zdec_xxh.sv formal/survivors/xxh_loop_tree.sv"
breaks xxh_loop_tree formal/survivors/xxh_loop_tree.sv \
  's/u_level_2b\.b\[0\]/u_level_2b.b[2]/'

# zdec_ring_sender.sv:241, snoop_data loaded in every cycle
proof ring_sender_snoop 10 zdec_ring_sender "" \
  "rtl/zdec_pkg.sv rtl/zdec_ring_pkg.sv rtl/zdec_lane_port_buffer.sv rtl/zdec_ring_sender.sv formal/survivors/ring_sender_snoop.sv"
breaks ring_sender_snoop formal/survivors/ring_sender_snoop.sv \
  's/^    past_write_data <= exec_write_data;/    past_write_data <= snoop_data;/'

# SURVIVORS OF THE LANE
# zdec_lane.sv:908, size_known for kinds other than raw
proof ring_sender_tail_kind 12 zdec_ring_sender "" \
  "rtl/zdec_pkg.sv rtl/zdec_ring_pkg.sv rtl/zdec_lane_port_buffer.sv rtl/zdec_ring_sender.sv formal/survivors/ring_sender_tail_kind.sv"
breaks ring_sender_tail_kind formal/survivors/ring_sender_tail_kind.sv \
  's/^      assume (unit_error);/      assume (1);/
/^    if (!init \&\& sending)$/,+1d'

proof block_writer_kind 3 zdec_lane_block_writer "" \
  "rtl/zdec_pkg.sv rtl/zdec_lane_block_writer.sv formal/survivors/block_writer_kind.sv"
breaks block_writer_kind rtl/zdec_lane_block_writer.sv \
  's/^  assign beat_ready = enable \&\& !end_seen \&\& !write_busy;/  assign beat_ready = !end_seen \&\& !write_busy;/'

# zdec_huf_fse_weights.sv:278, norm written in reset
proof fse_weights_norm 6 zdec_huf_fse_weights "" \
  "rtl/zdec_huf_fse_weights.sv formal/survivors/fse_weights_norm.sv"
breaks fse_weights_norm rtl/zdec_huf_fse_weights.sv \
  's/^          if (start) begin$/          if (start || byte_hit) begin/'

# zdec_lit_decoder.sv:833, a_next_base written in reset
proof huf_stream_next_base 4 zdec_huf_stream "" \
  "rtl/zdec_huf_stream.sv formal/survivors/huf_stream_next_base.sv"
breaks huf_stream_next_base rtl/zdec_huf_stream.sv \
  '/^    if (!rst_n) begin/,/^    end else if (start) begin/{/has_next <= 1.b0;/d}'

proof lit_decoder_next_base 8 zdec_lit_decoder "$boxes" \
  "rtl/zdec_huf_fse_weights.sv rtl/zdec_huf_stream.sv rtl/zdec_huf_table_builder.sv rtl/zdec_lit_writer.sv rtl/zdec_ram_256x64.sv $models rtl/zdec_lit_decoder.sv formal/survivors/lit_decoder_next_base.sv"
breaks lit_decoder_next_base rtl/zdec_lit_decoder.sv \
  '0,/^      a_start <= 1.b0;/s//      a_start <= 1'"'"'b1;/'

# zdec_lit_decoder.sv:1309, finished not set in FINISH
proof lit_decoder_error_state 8 zdec_lit_decoder "$boxes" \
  "rtl/zdec_huf_fse_weights.sv rtl/zdec_huf_stream.sv rtl/zdec_huf_table_builder.sv rtl/zdec_lit_writer.sv rtl/zdec_ram_256x64.sv $models rtl/zdec_lit_decoder.sv formal/survivors/lit_decoder_error_state.sv"
breaks lit_decoder_error_state rtl/zdec_lit_decoder.sv \
  '/^        FINISH: begin/,/^        end/s/finished <= 1.b1;/finished <= 1'"'"'b0;/' 20

# zdec_lane_output.sv:113, the error beat without !hist_req
proof lane_output_in_flight 6 lane_output_in_flight "" \
  "rtl/zdec_lane_arbiter.sv rtl/zdec_exec_stream.sv rtl/zdec_lane_port_buffer.sv rtl/zdec_lane_output.sv formal/survivors/lane_output_in_flight.sv"
breaks lane_output_in_flight formal/survivors/lane_output_in_flight.sv \
  's/^    .hist_rvalid   (rvalid\[OUTPUT\]),/    .hist_rvalid   (other_req[0]),/
/^      assert (settled || after_clear || stalled);/d'

# zdec_fse_builder.sv:303, symbol cleared by a start in any state
proof seq_decoder_build_start 6 zdec_seq_decoder "$boxes" \
  "rtl/zdec_fse_builder.sv rtl/zdec_seq_header.sv rtl/zdec_seq_engine.sv rtl/zdec_seq_resolve.sv rtl/zdec_ram_256x64.sv rtl/zdec_ram_256x32.sv $models rtl/zdec_seq_decoder.sv formal/survivors/seq_decoder_build_start.sv"
breaks seq_decoder_build_start rtl/zdec_seq_decoder.sv \
  's/build_start\[t\] = state == S_PREPARE \&\& !build_active\[t\] \&\& /build_start[t] = state == S_PREPARE \&\& /' 20

# zdec_lit_decoder.sv:1309, a kill without the empty Huffman head
proof receiver_kill 4 zdec_ring_receiver "" \
  "rtl/zdec_pkg.sv rtl/zdec_ring_pkg.sv rtl/zdec_ring_receiver.sv formal/survivors/receiver_kill.sv"
breaks receiver_kill rtl/zdec_ring_receiver.sv \
  's/^          default: take = 1.b1;/          default: take = write_free;/'

# zdec_lane.sv:474, exec_start raised in reset
proof exec_start_reset 6 zdec_exec "--allow-use-before-declare" \
  "rtl/zdec_exec_stream.sv rtl/zdec_exec.sv formal/survivors/exec_start_reset.sv"
breaks exec_start_reset rtl/zdec_exec.sv \
  's/^          if (start)$/          if (start || seq_valid)/'

# UNITS CUT FROM THE LANE'S PROOF
# What the lane's proof below assumes of these units, proved on each.
proof exec_result_hold 6 zdec_exec "--allow-use-before-declare" \
  "rtl/zdec_exec_stream.sv rtl/zdec_exec.sv formal/survivors/exec_result_hold.sv"
breaks exec_result_hold rtl/zdec_exec.sv \
  's/ \&\& state != DRAIN \&\& state != FINISHED \&\& (!hist_wr_req/ \&\& state != DRAIN \&\& (!hist_wr_req/' 10

proof ring_sender_done 6 zdec_ring_sender "" \
  "rtl/zdec_pkg.sv rtl/zdec_ring_pkg.sv rtl/zdec_lane_port_buffer.sv rtl/zdec_ring_sender.sv formal/survivors/ring_sender_done.sv"
breaks ring_sender_done rtl/zdec_ring_sender.sv \
  's/^  assign done = state == FINISHED \&\& /  assign done = (state == FINISHED || state == TAIL_A) \&\& /' 20

proof ring_receiver_hold 6 zdec_ring_receiver "" \
  "rtl/zdec_pkg.sv rtl/zdec_ring_pkg.sv rtl/zdec_ring_receiver.sv formal/survivors/ring_receiver_hold.sv"
breaks ring_receiver_hold rtl/zdec_ring_receiver.sv \
  's/^            rep_1 <= ring_data\[13:0\];/            rep_1 <= ring_data[13:0];\n            base <= ring_data[12:0];/' 10

proof lit_decoder_hold 8 zdec_lit_decoder "$boxes" \
  "rtl/zdec_huf_fse_weights.sv rtl/zdec_huf_stream.sv rtl/zdec_huf_table_builder.sv rtl/zdec_lit_writer.sv rtl/zdec_ram_256x64.sv $models rtl/zdec_lit_decoder.sv formal/survivors/decoder_hold.sv formal/survivors/lit_decoder_hold.sv"
breaks lit_decoder_hold rtl/zdec_lit_decoder.sv \
  's/^          if (start) begin$/          if (start || first_unit) begin/'

proof seq_decoder_hold 6 zdec_seq_decoder "$boxes" \
  "rtl/zdec_fse_builder.sv rtl/zdec_seq_header.sv rtl/zdec_seq_engine.sv rtl/zdec_seq_resolve.sv rtl/zdec_ram_256x64.sv rtl/zdec_ram_256x32.sv $models rtl/zdec_seq_decoder.sv formal/survivors/decoder_hold.sv formal/survivors/seq_decoder_hold.sv"
breaks seq_decoder_hold rtl/zdec_seq_decoder.sv \
  's/^          if (fse_state_ready) begin$/          if (fse_state_ready) begin\n            seq_oversized <= 1'"'"'b0;/' 30

# THE LANE'S CLEAR OF ITS OUTPUT PORT
# The decoders, the executor and the ring units are black boxes, and the
# registers of the block and ring input buffers are cut, so all their outputs
# are free but for the assumptions in the checker. The clock gates are read
# as open, so every unit left runs on the lane's clock.
lane_boxes="--blackboxed-module zdec_ram_256x64 --blackboxed-module zdec_ram_256x32"
for unit in zdec_lit_decoder zdec_seq_decoder zdec_exec zdec_ring_receiver zdec_ring_sender; do
  lane_boxes+=" --blackboxed-module $unit"
done
lane_units="rtl/zdec_huf_fse_weights.sv rtl/zdec_huf_table_builder.sv rtl/zdec_huf_stream.sv rtl/zdec_lit_writer.sv rtl/zdec_lit_decoder.sv rtl/zdec_fse_builder.sv rtl/zdec_seq_header.sv rtl/zdec_seq_engine.sv rtl/zdec_seq_resolve.sv rtl/zdec_seq_decoder.sv rtl/zdec_exec_stream.sv rtl/zdec_exec.sv rtl/zdec_ring_receiver.sv rtl/zdec_ring_sender.sv"
proof lane_output_clear 4 zdec_lane "$lane_boxes --allow-use-before-declare" \
  "rtl/zdec_pkg.sv rtl/zdec_ring_pkg.sv formal/survivors/clock_gate_box.sv $models rtl/zdec_ram_256x64.sv rtl/zdec_ram_256x32.sv rtl/zdec_lane_port_buffer.sv rtl/zdec_lane_arbiter.sv rtl/zdec_lane_block_writer.sv $lane_units rtl/zdec_lane_output.sv rtl/zdec_lane.sv formal/survivors/lane_output_clear.sv"
cuts lane_output_clear "u_block_buffer u_ring_in_buffer"
breaks lane_output_clear rtl/zdec_lane.sv \
  's/ \&\& !unit_clear \&\& output_done \&\& send_done/ \&\& !unit_clear \&\& send_done/' 16
breaks lane_output_clear formal/survivors/lane_output_clear.sv \
  '/^        assert (final_sent);/d
/^        assert (unit_error || read_index == words_written);/d'

# RUN
failed=0
running=0
for name in "${names[@]}"; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n || failed=$((failed + 1))
    running=$((running - 1))
  fi
  if [ "$mode" = bad ]; then
    break_one "$name" &
  else
    prove_one "$name" &
  fi
  running=$((running + 1))
done
while [ "$running" -gt 0 ]; do
  wait -n || failed=$((failed + 1))
  running=$((running - 1))
done

echo "${#names[@]} run, $failed failed"
[ "$failed" -eq 0 ]
