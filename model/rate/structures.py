import argparse
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from engine import Costs, Structure, huffman_fill, phase_times, run_stream
from executor import ExecOptions
from units import stream_units

GOAL = 7.9
STREAMS = ("workload", "long_frame")

FULL_WORD = ExecOptions(rtl_segments=False, segments=0, pops_a_cycle=64)
BYTE_QUEUE = replace(FULL_WORD, short_match_own_cycle=False)
BYTE_QUEUE_FIXED = replace(BYTE_QUEUE, hold_back_next=True, short_offset=32)
OVERLAP = Structure(overlap=True, shared_banks=True)
PRESENT_OUTPUT = Structure(output_rate=1.0)
PRESENT_HOLD = replace(PRESENT_OUTPUT, exec_options=replace(ExecOptions(), hold_back_next=True))
PRESENT_SEQUENCES = replace(PRESENT_HOLD, early_sequences=True)
PRESENT_SNOOP = replace(PRESENT_SEQUENCES, merge_snoop=True)
BEST = replace(OVERLAP, merge_snoop=True, output_rate=1.0, early_sequences=True,
               exec_options=replace(BYTE_QUEUE_FIXED, write_depth=12, match_depth=16, match_outstanding=10))
CUT_THROUGH = replace(BEST, early_release=True, cut_through=True)
GATED = replace(CUT_THROUGH, gate_early=True)
SMALL_TABLE = replace(GATED, costs=replace(GATED.costs, huffman_fill_log=True))
IDEAL = {"C10n", "C16n"}


def built_c4(costs):
    # A word of part A is readable at the next lane eight cycles after its copy cycle (write queue, write
    # port, snoop register, sender queue, two port buffers, receiver write), three more than the lag and hop
    # give. In C4 the next executor waits on it word by word, so the three cycles are added here.
    return Structure(costs=replace(costs, huffman_fill_log=True, part_a_lag=costs.part_a_lag + 3),
                     output_rate=1.0, early_sequences=True, overlap=True, shared_banks=True,
                     offsets_with_window=True, resolve_holds_engine=True,
                     exec_options=replace(ExecOptions(), hold_back_next=True, tail_wait=True, init_cycles=1))


BUILT_C4 = built_c4(Costs())
BUILT_C4_SNOOP = replace(BUILT_C4, merge_snoop=True, snoop_next_only=True)

STRUCTURES = [
    ("P", "present RTL", Structure()),
    ("P1", "P, the output port reads a unit off the word grid at one word a cycle", PRESENT_OUTPUT),
    ("P2", "P1, reads held off the bank of the next write", PRESENT_HOLD),
    ("P3", "P2, sequences decoder started beside the literals decoder", PRESENT_SEQUENCES),
    ("P3h", "P3, Huffman table of 2^(code log) entries",
     replace(PRESENT_SEQUENCES, costs=replace(PRESENT_SEQUENCES.costs, huffman_fill_log=True))),
    ("P4", "P3, the merge takes the head unit at the executor's write port", PRESENT_SNOOP),
    ("P5", "P4, byte-queue copy engine, recent bytes 32 deep",
     replace(PRESENT_SNOOP, exec_options=BYTE_QUEUE_FIXED)),
    ("A0", "overlapped executors, ring input kept off the banks", Structure(overlap=True)),
    ("A", "overlapped executors, ring input on the banks", OVERLAP),
    ("B0", "A, copy engine of any number of segments, short matches in a cycle of their own",
     replace(OVERLAP, exec_options=FULL_WORD)),
    ("B", "A, byte-queue copy engine that also joins short matches to the bytes before them",
     replace(OVERLAP, exec_options=BYTE_QUEUE)),
    ("C", "B, reads held off the bank of the next write, recent bytes 32 deep",
     replace(OVERLAP, exec_options=BYTE_QUEUE_FIXED)),
    ("C1", "C, the merge takes the head unit at the executor's write port",
     replace(OVERLAP, exec_options=BYTE_QUEUE_FIXED, merge_snoop=True)),
    ("C2", "C1, the output port reads a unit off the word grid at one word a cycle",
     replace(OVERLAP, exec_options=BYTE_QUEUE_FIXED, merge_snoop=True, output_rate=1.0)),
    ("C3", "C2, write queue 12, match queue 16",
     replace(OVERLAP, merge_snoop=True, output_rate=1.0,
             exec_options=replace(BYTE_QUEUE_FIXED, write_depth=12, match_depth=16, match_outstanding=10))),
    ("C4", "C3, sequences decoder started beside the literals decoder",
     replace(OVERLAP, merge_snoop=True, output_rate=1.0, early_sequences=True,
             exec_options=replace(BYTE_QUEUE_FIXED, write_depth=12, match_depth=16, match_outstanding=10))),
    ("C6", "C4, window words on the next lane's compressed block sent last",
     replace(OVERLAP, merge_snoop=True, output_rate=1.0, early_sequences=True, block_words_last=True,
             exec_options=replace(BYTE_QUEUE_FIXED, write_depth=12, match_depth=16, match_outstanding=10))),
    ("C7", "C4, part A sent first and part B behind it, newest word first",
     replace(OVERLAP, merge_snoop=True, output_rate=1.0, early_sequences=True, own_output_first=True,
             exec_options=replace(BYTE_QUEUE_FIXED, write_depth=12, match_depth=16, match_outstanding=10))),
    ("C8", "C4, lane released before its window is forwarded, executor waits for the old forward",
     replace(BEST, early_release=True)),
    ("C8s", "C8, executor waits slot by slot for the old forward",
     replace(BEST, early_release=True, slot_release=True)),
    ("C9", "C8, window words forwarded as they are in the lane", CUT_THROUGH),
    ("C9s", "C9, executor waits slot by slot for the old forward",
     replace(BEST, early_release=True, slot_release=True, cut_through=True)),
    ("C9e", "C9, the receiver's block addresses open when its early phase 2 ends", GATED),
    ("C10", "C9e, inherited words ahead of own words on each link, oldest first",
     replace(GATED, link_order="oldest")),
    ("C10a", "C9e, own words first, inherited words oldest first", replace(GATED, link_order="own_oldest")),
    ("C10n", "C9e, own words first, inherited words by first use in any later unit (ideal)",
     replace(GATED, link_order="own_needed")),
    ("C11", "C10a, the words requested by the next lane ahead of the others once its request is in",
     replace(GATED, link_order="own_requested")),
    ("C12", "C9e, Huffman table of 2^(code log) entries", SMALL_TABLE),
    ("C12c", "C9 with the Huffman table of C12, the receiver's gate as in C9",
     replace(CUT_THROUGH, costs=SMALL_TABLE.costs)),
    ("C13", "C12 with C10a", replace(SMALL_TABLE, link_order="own_oldest")),
    ("C14", "C12 with C11", replace(SMALL_TABLE, link_order="own_requested")),
    ("C15", "C10a, an inherited word dropped once every later lane that could read it has answered",
     replace(GATED, link_order="pruned")),
    ("C16", "C12 with C15", replace(SMALL_TABLE, link_order="pruned")),
    ("C16w", "C16 with every inherited word held until a later lane asks for it",
     replace(SMALL_TABLE, link_order="pulled")),
    ("C16n", "C12, only the words that a later unit reads are sent, by first use (ideal)",
     replace(SMALL_TABLE, link_order="own_needed", referenced_only=True)),
    ("C4a", "step C4 as built: P3h with overlapped executors, the predecessor's tail read as it arrives, "
     "offsets sent with the window once the literals are decoded", BUILT_C4),
    ("C4a-P4", "C4a, the merge takes the word it waits for at the executor's write port", BUILT_C4_SNOOP),
    ("C4a-P4w", "C4a, the merge takes every word of the head unit at the executor's write port",
     replace(BUILT_C4, merge_snoop=True)),
    ("C4a-P5", "C4a-P4, byte-queue copy engine, recent bytes 32 deep",
     replace(BUILT_C4_SNOOP, exec_options=replace(BYTE_QUEUE_FIXED, tail_wait=True, init_cycles=1))),
    ("C4a-C8", "C4a, lane released before its window is forwarded, executor waits for the old forward",
     replace(BUILT_C4, early_release=True)),
    ("C4a-C9", "C4a-C8, window words forwarded as they are in the lane",
     replace(BUILT_C4, early_release=True, cut_through=True)),
    ("C5", "C4 on eight lanes",
     replace(OVERLAP, merge_snoop=True, output_rate=1.0, early_sequences=True, lanes=8,
             exec_options=replace(BYTE_QUEUE_FIXED, write_depth=12, match_depth=16, match_outstanding=10))),
]


def losses(units, result):
    """Cycles of the checker span above one word a cycle, by frame and by cause."""
    ideal = sum((u.size + 7) // 8 for u in units)
    profile = result.profile
    rows = {
        "checker cycles": result.checker_cycles,
        "output words": ideal,
        "above one word a cycle": result.checker_cycles - ideal,
        "window words sent over the ring": sum(len(t.arrival) for t in result.units),
    }
    previous = result.units[0].word_offset
    for index, unit in enumerate(units):
        if not unit.last:
            continue
        frame = [u for u in units if u.frame == unit.frame]
        words = sum((u.size + 7) // 8 for u in frame)
        done = result.units[index].merge_done
        rows[f"frame {unit.frame} ({len(frame)} units, {sum(u.size for u in frame)} bytes), cycles above words"] = \
            done - previous - words
        previous = done
    lanes = result.lanes

    # MERGE WAITS BY CAUSE
    for frame in sorted({u.frame for u in units}):
        members = [i for i, u in enumerate(units) if u.frame == frame and not u.first]
        after_phase = 0
        behind_chain = 0
        for i in members:
            words = (units[i].size + 7) // 8
            gap = result.units[i].merge_done - result.units[i - 1].merge_done - words
            if gap <= 1:
                continue
            late = max(0, min(gap, result.units[i].decoders_free - result.units[i - 1].merge_done))
            after_phase += late
            behind_chain += gap - late
        if after_phase + behind_chain > 100:
            rows[f"frame {frame} merge waits, for phase 2 of the unit / for its executor and window"] = \
                f"{after_phase:.0f} / {behind_chain:.0f}"
    for frame in sorted({u.frame for u in units}):
        inner = [i for i, u in enumerate(units) if u.frame == frame and not u.first and not u.last]
        if len(inner) < 2:
            continue
        times = [result.units[i] for i in inner]
        count = len(times)
        size = sum(units[i].size for i in inner) / count
        held = sum(t.lane_free - t.receive_start for t in times) / count
        if lanes * size / held >= 8:
            continue
        parts = {
            "receive": sum(t.receive_done - t.receive_start for t in times) / count,
            "phase 2": sum(t.decoders_free - t.receive_done for t in times) / count,
            "window": sum(t.send_done - t.window_start for t in times) / count,
            "of it waiting for its words": sum(t.source_wait for t in times) / count,
            "of it waiting for the receiver": sum(t.gate_wait for t in times) / count,
        }
        if result.early_release:
            parts.update({
                "execute and merge": sum(t.lane_free - t.decoders_free for t in times) / count,
                "block writer waiting for the old forward": sum(t.block_wait for t in times) / count,
                "executor waiting for the old forward": sum(t.forward_wait for t in times) / count,
                "forward lost to phase 2 and the block writer": sum(t.forward_lost for t in times) / count,
                "forward lost to the entropy state": sum(t.state_lost for t in times) / count,
            })
        rows[f"frame {frame} inner units, mean {size:.0f} bytes, lane held {held:.0f} cycles, "
             f"{lanes} lanes give at most {lanes * size / held:.2f} bytes a cycle"] = \
            ", ".join(f"{k} {v:.0f}" for k, v in parts.items())
    if result.early_release:
        rows.update({
            "block writer cycles waiting for the old forward": sum(t.block_wait for t in result.units),
            "executor start cycles waiting for the old forward": sum(t.forward_wait for t in result.units),
            "forward cycles lost to phase 2 and the block writer": sum(t.forward_lost for t in result.units),
            "forward cycles lost to the entropy state on the link": sum(t.state_lost for t in result.units),
            "ring input writes on the bank of the old forward (not charged)":
                sum(t.ring_meets for t in result.units),
            "executor bank cycles on the bank of the old forward (not charged)":
                sum(t.exec_meets for t in result.units),
        })
    rows.update({
        "partial copy cycles": profile["partial"],
        "bytes short in partial cycles": profile["partial_bytes"],
        "copy cycles without a byte": profile["idle"],
        "of those, no record": profile["idle_no_command"],
        "of those, write queue full": profile["idle_write_full"],
        "of those, match words not formed or not read": profile["idle_match"],
        "of those, window word not arrived": profile["idle_window"],
        "of those, predecessor's tail not loaded": profile["idle_tail"],
        "write port cycles waiting for its own slot": profile["write_slot_wait"],
        "write port cycles lost at a bank": profile["write_lost"],
        "match reads held back at a bank": profile["read_lost"],
    })
    return rows


def lane_bound(units, lanes, early_sequences, window=True):
    """Least checker cycles when every unit holds its lane for its receive,
    its phase 2 and the 1,024 ring beats of a full window, and the merge
    takes one word a cycle. Without the window the lane is held for the
    receive and phase 2 alone."""
    costs = Costs()
    total = 0
    rows = []
    for frame in sorted({u.frame for u in units}):
        members = [u for u in units if u.frame == frame]
        words = sum((u.size + 7) // 8 for u in members)
        held = 0
        for unit in members:
            receive, literals, release, _ = phase_times(unit, costs)
            if early_sequences and unit.kind == "compressed":
                phase = max(literals, costs.literal_header + release)
            else:
                phase = literals + release
            ring = 0 if unit.last or not window else min(1024, (unit.history + unit.size + 7) // 8)
            held += receive + phase + ring
        cycles = max(words, held / lanes)
        rows.append((frame, words, cycles))
        total += cycles
    return total, rows


def chain_bound(units, lanes, costs=None):
    """Least checker cycles when a unit holds its lane from its receive until
    the merge has taken it, phase 2 is as with the sequences decoder started
    early, the executor and the merge take one word a cycle, and the window
    costs nothing."""
    costs = costs or Costs()
    received = []
    merged = []
    for number, unit in enumerate(units):
        receive, literals, release, _ = phase_times(unit, costs)
        phase = max(literals, costs.literal_header + release) if unit.kind == "compressed" else 0
        start = received[-1] + 1 if received else 0
        if number >= lanes:
            start = max(start, merged[number - lanes] + 1 + costs.lane_clear)
        received.append(start + receive)
        words = (unit.size + 7) // 8
        merged.append(max(received[-1] + phase, merged[-1] if merged else 0) + words)
    first = merged[0] - (units[0].size + 7) // 8
    return merged[-1] - first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()

    units = {name: stream_units(name) for name in STREAMS}
    lines = [f"{'structure':<10} {'workload':>9} {'long_frame':>11}  description"]
    detail = []
    best = None
    best_six = None
    for key, text, structure in STRUCTURES:
        if arguments.only and key not in arguments.only:
            continue
        figures = {}
        for name in STREAMS:
            result = run_stream(units[name], replace(structure, name=key))
            figures[name] = result.rate
            detail.append(f"{key} {name}: rate {result.rate:.3f}, executor cycles {result.exec_cycles}, "
                          f"between starts {result.start_gap:.1f}")
            result.lanes = structure.lanes
            result.early_release = structure.early_release
            for label, value in losses(units[name], result).items():
                detail.append(f"    {label}: {value:.0f}" if isinstance(value, float) else f"    {label}: {value}")
        lines.append(f"{key:<10} {figures['workload']:>9.3f} {figures['long_frame']:>11.3f}  {text}")
        low = min(figures.values())
        if key in IDEAL:
            continue
        if best is None or low > best[1]:
            best = (key, low, figures)
        if structure.lanes == 6 and (best_six is None or low > best_six[1]):
            best_six = (key, low, figures)
    for lanes, early, window in ((6, False, True), (6, True, True), (8, True, True), (6, False, False),
                                 (6, True, False)):
        total, rows = lane_bound(units["workload"], lanes, early, window)
        slow = ", ".join(f"frame {f} {c - w:.0f}" for f, w, c in rows if c > w) or "no frame"
        lines.append(f"lane bound, {lanes} lanes{', early sequences' if early else ''}"
                     f"{'' if window else ', window forwarded after release'}: workload at most "
                     f"{sum(u.size for u in units['workload']) / total:.3f} bytes a cycle ({slow} cycles above words)")
    for name in STREAMS:
        for costs, text in ((Costs(), ""), (SMALL_TABLE.costs, ", Huffman table of 2^(code log) entries")):
            cycles = chain_bound(units[name], 6, costs)
            words = sum((u.size + 7) // 8 for u in units[name])
            lines.append(f"chain bound, 6 lanes, lane held until merged, window free{text}: {name} at most "
                         f"{sum(u.size for u in units[name]) / cycles:.3f} bytes a cycle "
                         f"({max(0, cycles - words):.0f} cycles above words)")
    for name in STREAMS:
        saved = [huffman_fill(u.huffman_weights_used, 11) - huffman_fill(u.huffman_weights_used, u.huffman_log)
                 for u in units[name] if u.huffman_log]
        if saved:
            lines.append(f"Huffman table of 2^(code log) entries: {name}, {len(saved)} units, fill shorter by "
                         f"{min(saved)} to {max(saved)} cycles, {sum(saved) / len(saved):.0f} on average")
    for label, (key, low, figures) in (("best on six lanes", best_six), ("best", best)):
        lines.append(f"{label} {key}: workload {figures['workload']:.3f}, long frame {figures['long_frame']:.3f}, "
                     f"goal {GOAL} on both {'reached' if low >= GOAL else 'not reached'}")
    text = "\n".join(lines + [""] + detail)
    print(text)
    Path(arguments.out).write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
