import heapq
from bisect import bisect_left
from dataclasses import dataclass, field, replace

from executor import ExecOptions, run_unit, WORD

LANES = 6
HELD = 2                              # records the engine holds while the resolve pass waits


@dataclass
class Costs:
    # phase 1, block port at 8 bytes a beat
    receive_fixed: int = 2
    receive_per_byte: float = 0.125
    # phase 2, fitted to the lane trace
    literal_fixed: float = 1030.0
    literal_per_literal: float = 0.869
    literal_per_byte: float = -0.034
    literal_huffman_table: float = 195.0
    release_fixed: float = 261.0
    release_per_byte: float = 0.0915
    release_per_literal: float = 0.0652
    build_fixed: float = 60.0
    build_per_offset_state: float = 5.0
    build_per_match_state: float = 3.9
    record_cycles: float = 2.0
    literal_header: int = 20          # receive done to a known literals header
    huffman_fill_log: bool = False    # Huffman table of 2^(code log) entries only
    # ring and handoff
    handoff: int = 5                  # executor done to offsets and info at the next lane
    start: int = 1                    # handoff or decoders free to executor start
    hop: int = 3                      # ring word from sender to the receiver's history ring
    part_a_lag: int = 2               # executor write to the ring sender
    export_cycles: int = 500          # tables built to the end of the entropy state on the ring
    late_send_rate: float = 1.0       # part A words a cycle in the late order
    history_send_rate: float = 0.92   # part B words a cycle read from the history ring
    # merge and checker
    output_lag: int = 20              # executor done to the merge's last beat of a unit it heads
    merge_follow: float = 0.88        # words a cycle the merge takes from a unit still executing
    readback_misaligned: float = 0.75 # words a cycle the output port reads of a unit off the word grid
    checker_first: int = 6            # first output word to the first checker byte
    checker_last: int = 4
    lane_clear: int = 4


@dataclass
class Structure:
    name: str = "present"
    exec_options: ExecOptions = field(default_factory=ExecOptions)
    overlap: bool = False             # offsets resolved in the sequence decoder, successor starts early
    resolve_cycles: float = 1.0       # cycles a record in the resolve pass of the sequence decoder
    offsets_with_window: bool = False # offsets go with the window description once the literals are decoded
    resolve_holds_engine: bool = False  # decoding engine stops while the resolve pass waits for the offsets
    shared_banks: bool = False        # ring input and merge reads take history ports of the running unit
    merge_snoop: bool = False         # merge takes the head unit's words at the executor's write port
    snoop_next_only: bool = False     # only the word that the merge waits for is taken at the write port
    output_rate: float = None         # words a cycle of the output port on a unit off the word grid
    lanes: int = LANES
    early_sequences: bool = False     # sequences decoder starts beside the literals decoder
    block_words_last: bool = False    # window words on the next lane's compressed block go last
    own_output_first: bool = False    # part A first, then part B newest first
    early_release: bool = False       # lane released before its window is forwarded
    slot_release: bool = False        # executor waits for the old forward slot by slot, not for its end
    cut_through: bool = False         # window words forwarded in the order they are in the lane
    gate_early: bool = False          # receiver's block addresses open when its early decoders are free
    link_order: str = "own"           # cut through: own, oldest, own_oldest, own_needed, own_requested, pruned, pulled
    request_horizon: int = 5          # later units whose requests a lane waits for before it drops a word
    request_cycles: int = 32          # reference bitmap of 1,024 bits on a 32-bit request path
    referenced_only: bool = False     # with link order needed, a word that no later unit reads is not sent
    costs: Costs = field(default_factory=Costs)


@dataclass
class UnitTimes:
    receive_start: float = 0
    receive_done: float = 0
    literals_done: float = 0
    decoders_free: float = 0
    handoff: float = 0
    exec_start: float = 0
    exec_done: float = 0
    merge_done: float = 0
    finished: float = 0
    exec_cycles: int = 0
    result: object = None
    late: bool = False                # ring sender in the late order
    tables_built: float = 0
    lengths_known: float = 0
    info_known: float = 0
    offsets_in: float = 0
    resolved: float = 0
    offsets_sent: float = 0
    window_start: float = 0
    part_a_sent: float = 0
    send_done: float = 0
    word_offset: float = 0
    source_wait: float = 0
    gate_wait: float = 0
    arrival: dict = field(default_factory=dict)
    lane_free: float = 0
    read_times: dict = field(default_factory=dict)    # forward read of every window word, by address
    read_banks: dict = field(default_factory=dict)    # bank of the forward read, by cycle
    block_wait: float = 0
    forward_wait: float = 0
    forward_lost: float = 0
    state_lost: float = 0
    ring_meets: int = 0
    exec_meets: int = 0


@dataclass
class RunResult:
    units: list
    checker_bytes: int
    checker_cycles: float
    rate: float
    exec_cycles: int
    start_gap: float
    profile: dict


def phase_times(unit, costs):
    receive = costs.receive_fixed + costs.receive_per_byte * unit.block_size
    if unit.kind != "compressed":
        return receive, 0, 0, None
    literals = (costs.literal_fixed + costs.literal_per_literal * unit.literals
                + costs.literal_per_byte * unit.block_size
                + (costs.literal_huffman_table if unit.literal_mode == "huffman" else 0))
    if costs.huffman_fill_log and unit.huffman_log:
        literals -= huffman_fill(unit.huffman_weights_used, 11) - huffman_fill(unit.huffman_weights_used,
                                                                                unit.huffman_log)
    release = (costs.release_fixed + costs.release_per_byte * unit.block_size
               + costs.release_per_literal * unit.literals)
    logs = unit.table_logs
    build = (costs.build_fixed + costs.build_per_offset_state * (1 << logs[1])
             + costs.build_per_match_state * (1 << logs[2]))
    return receive, literals, release, build


def huffman_fill(weights, size_log):
    """Cycles of the table builder's fill for a table of 2^size_log entries. A
    symbol of weight w takes 2^(w - 1) entries of a table of 2^log entries,
    where log is its longest code. A symbol writes a word a cycle, and one of
    fewer than four entries takes one cycle."""
    log = (sum(1 << (weight - 1) for weight in weights) - 1).bit_length()
    return sum(max(1, (1 << (weight - 1 + size_log - log)) // 4) for weight in weights)


def receive_window(number, units, times, costs, lanes=LANES, early_release=False):
    start = 0.0
    if number:
        start = times[number - 1].receive_done + 1
    if number >= lanes:
        start = max(start, times[number - lanes].lane_free + costs.lane_clear)
    receive = costs.receive_fixed + costs.receive_per_byte * units[number].block_size
    done = start + receive
    unit = units[number]
    if early_release and number >= lanes and unit.kind == "compressed":
        # The block writer must not overwrite a word of the old window before the forward has read it.
        old = times[number - lanes].read_times
        beat = start + costs.receive_fixed
        for word in range((unit.block_size + WORD - 1) // WORD):
            beat = max(beat + 1, old.get(word, -1000000) + 1)
        done = max(done, beat)
    return start, done


def run_stream(units, structure):
    costs = structure.costs
    times = []
    position = 0
    frame_position = {}
    references = frame_references(units) if structure.link_order.endswith(("needed", "requested", "pulled", "pruned")) \
        else None
    for number, unit in enumerate(units):
        record = UnitTimes()
        receive, literals, release, build = phase_times(unit, costs)

        # LANE AND BLOCK PORT
        record.receive_start, record.receive_done = receive_window(number, units, times, costs,
                                                                    structure.lanes, structure.early_release)
        record.block_wait = record.receive_done - record.receive_start - receive
        record.literals_done = record.receive_done + literals
        record.decoders_free = record.literals_done + release
        sequences_start = record.literals_done + 1
        if structure.early_sequences and unit.kind == "compressed":
            sequences_start = record.receive_done + costs.literal_header
            record.decoders_free = max(record.literals_done, sequences_start + release)
        position = frame_position.get(unit.frame, 0)
        frame_position[unit.frame] = position + unit.size

        # HANDOFF
        predecessor = times[-1] if not unit.first else None
        record.tables_built = sequences_start + (build or 0)
        record.lengths_known = record.receive_done
        if unit.kind == "compressed":
            record.lengths_known = record.tables_built + costs.record_cycles * len(unit.sequences)
        ready = record.decoders_free
        if structure.overlap:
            # offsets resolved in the sequence decoder travel behind the entropy state
            record.offsets_in = 0
            if predecessor is not None:
                record.offsets_in = predecessor.offsets_sent + costs.hop + costs.handoff
            count = len(unit.sequences)
            record.resolved = max(record.lengths_known, record.offsets_in + structure.resolve_cycles * count)
            if structure.resolve_holds_engine:
                record.resolved = max(record.resolved, record.offsets_in + costs.record_cycles * (count - HELD))
            record.offsets_sent = max(record.resolved, record.tables_built + costs.export_cycles)
            if structure.offsets_with_window:
                # No kill may follow the offsets, so they wait for the literals decoder as well.
                record.offsets_sent = max(record.offsets_sent, record.literals_done)
            record.handoff = record.offsets_in
            ready = max(ready, record.offsets_in)
        elif predecessor is not None:
            handoff = max(predecessor.exec_done + costs.handoff, predecessor.part_a_sent + costs.hop)
            record.handoff = handoff
            ready = max(ready, handoff)
        old = times[number - structure.lanes] if number >= structure.lanes else None
        if structure.early_release and old is not None and not structure.slot_release:
            record.forward_wait = max(0, old.send_done + 1 - ready)
            ready = max(ready, old.send_done + 1)
        record.exec_start = ready + costs.start
        record.info_known = record.decoders_free
        if predecessor is not None:
            if predecessor.late:
                record.info_known = max(record.info_known, record.handoff)
            else:
                record.info_known = max(record.info_known, predecessor.window_start + costs.hop)

        # RECORDS
        record_times = None
        record.late = False
        if unit.kind == "compressed" and unit.sequences:
            first = sequences_start + build - record.exec_start
            record_times = [first + costs.record_cycles * i for i in range(len(unit.sequences))]
            if structure.overlap:
                begin = record.offsets_in - record.exec_start
                record_times = [max(time, begin + structure.resolve_cycles * i) + 1
                                for i, time in enumerate(record_times)]
                if structure.resolve_holds_engine:
                    record_times = [max(time, begin + costs.record_cycles * (i - HELD) + 1)
                                    for i, time in enumerate(record_times)]
            else:
                record.late = first + costs.record_cycles * len(unit.sequences) > 0
        if not structure.overlap and not unit.last and unit.first and unit.kind == "compressed":
            record.late = True

        # EXECUTOR
        window_ready = None
        slot_ready = None
        other_banks = None
        if predecessor is not None:
            window_ready = window_words(predecessor.arrival, position, record.exec_start,
                                        structure.link_order in ("pulled", "pruned") or structure.referenced_only)
            if structure.overlap:
                old_reads = old.read_times if structure.slot_release and old is not None else {}
                slot_ready = own_slots(predecessor.arrival, position, record.exec_start, old_reads)
            if structure.shared_banks:
                other_banks = ring_writes(predecessor.arrival, record.exec_start)
        sequences = [(ll, ml, offset) for ll, ml, offset, _ in unit.sequences]
        literal_size = unit.literals if unit.kind == "compressed" else unit.size
        result = run_unit(sequences, literal_size, position % 8192, unit.history, structure.exec_options,
                          record_times=record_times, window_ready=window_ready, slot_ready=slot_ready,
                          other_banks=other_banks)
        record.result = result
        record.exec_cycles = result.cycles
        record.exec_done = record.exec_start + result.cycles

        # MERGE
        words = (position % WORD + unit.size + WORD - 1) // WORD if unit.size else 1
        merge_start = times[-1].merge_done if times else 0
        first_word = record.exec_start + (result.word_times[0] if result.word_times else result.cycles)
        merge_start = max(merge_start, first_word)
        # The output port keeps at most four words in its stream and in flight, and a read takes four
        # cycles to reach the stream. A unit that does not start on a word boundary holds one word
        # back in the stream, so it is read at three words in four cycles.
        rate = costs.readback_misaligned if position % WORD else 1.0
        if structure.output_rate is not None and position % WORD:
            rate = structure.output_rate
        if structure.shared_banks or structure.merge_snoop or structure.overlap:
            record.merge_done = merge_schedule(record, result, words, merge_start, rate, position, structure)
        elif merge_start < record.exec_done:
            during = min(words, (record.exec_done - merge_start) * min(rate, costs.merge_follow))
            record.merge_done = record.exec_done + max(costs.output_lag, (words - during) / rate)
        else:
            record.merge_done = merge_start + words / rate

        # RING HOP TO THE NEXT LANE
        record.arrival = {}
        record.part_a_sent = record.exec_done
        record.send_done = record.exec_done
        record.lane_free = max(record.merge_done, record.exec_done) + 1
        if not unit.last:
            hop_ring(record, predecessor, unit, position, times, number, units, costs, structure, references)

        record.word_offset = first_word
        record.finished = max(record.merge_done, record.send_done, record.exec_done) + 1
        if not structure.early_release:
            record.lane_free = record.finished
        if structure.slot_release and old is not None:
            record.exec_meets = bank_meets(old.read_banks, result.bank_log, record.exec_start)
        times.append(record)

    data = [(u, t) for u, t in zip(units, times) if u.size]
    first_byte = data[0][1].word_offset + costs.checker_first
    last_byte = max(t.merge_done for _, t in data) + costs.checker_last
    checker_bytes = sum(u.size for u in units)
    cycles = last_byte - first_byte + 1
    starts = sorted(t.exec_start for t in times)
    gap = (starts[-1] - starts[0]) / (len(starts) - 1) if len(starts) > 1 else 0
    profile = {}
    for name in ("full", "partial", "partial_bytes", "partial_two", "idle", "idle_no_command", "idle_write_full",
                 "idle_match", "idle_window", "idle_literal", "idle_tail", "write_lost", "write_slot_wait", "read_lost"):
        profile[name] = sum(getattr(t.result, name) for t in times)
    return RunResult(times, checker_bytes, cycles, checker_bytes / cycles, sum(t.exec_cycles for t in times),
                     gap, profile)


def own_slots(arrival, position, start, old_reads=None):
    """Cycle from the unit's start at which the window word that output word j
    overwrites has arrived, and the forward of the lane's previous unit has
    read the slot."""
    base_word = (position % 8192) // WORD
    old_reads = old_reads or {}

    def ready(word):
        slot = (base_word + word) % 1024
        return max(arrival.get(slot, -1000000), old_reads.get(slot, -1000000) + 1) - start
    return ready


def bank_meets(read_banks, bank_log, start):
    """Cycles in which the executor took the bank that the old forward reads.
    The forward is lower in the bank order, so each is a cycle it would lose."""
    count = 0
    for cycle, bank in read_banks.items():
        if bank in bank_log.get(int(cycle - start), ()):
            count += 1
    return count


def ring_writes(arrival, start):
    """Banks taken by the ring receiver's writes, by cycle from the unit's start."""
    writes = {}
    for address, time in arrival.items():
        cycle = int(time - start)
        if cycle >= 0:
            writes.setdefault(cycle, set()).add(address % 4)

    def banks(cycle):
        return writes.get(cycle, set())
    return banks


def merge_schedule(record, result, words, merge_start, rate, position, structure):
    """The merge reads the head unit one word a cycle once it is written. A
    read takes a history port that no other client holds in that cycle, unless
    the merge takes the word at the write port."""
    base_word = (position % 8192) // WORD
    written = [record.exec_start + t + 1 for t in result.word_times]
    while len(written) < words:
        written.append(record.exec_done)
    time = merge_start
    step = 1.0 / rate
    for index in range(words):
        waiting = written[index] + 1 >= time + step
        time = max(time + step, written[index] + 1)
        if structure.merge_snoop and structure.snoop_next_only and waiting:
            continue
        if structure.shared_banks and (not structure.merge_snoop or structure.snoop_next_only):
            bank = (base_word + index) % 4
            while bank in result.bank_log.get(int(time - record.exec_start), ()):
                time += 1
    return max(time, record.exec_done + 1)


def cut_through_order(own, inherited, replaced, start, size_known):
    """Link order when every word goes on as soon as it is in the lane. The
    unit's own words go first when both are ready. An inherited word is
    dropped once its slot is written again, or once the unit's length shows
    that it will be."""
    own = sorted(own, key=lambda entry: entry[1])
    inherited = sorted(inherited, key=lambda entry: entry[1])
    order = []
    send = start
    mine = 0
    theirs = 0
    while mine < len(own) or theirs < len(inherited):
        own_time = max(send + own[mine][2], own[mine][1]) if mine < len(own) else None
        while theirs < len(inherited):
            entry = inherited[theirs]
            candidate = max(send + entry[2], entry[1])
            if entry[0] not in replaced or (replaced[entry[0]] > candidate and size_known > candidate):
                break
            theirs += 1
        other_time = max(send + inherited[theirs][2], inherited[theirs][1]) if theirs < len(inherited) else None
        if own_time is None and other_time is None:
            break
        if other_time is None or (own_time is not None and own_time <= other_time):
            order.append(own[mine])
            send = own_time
            mine += 1
        else:
            order.append(inherited[theirs])
            send = other_time
            theirs += 1
    return order


def window_words(arrival, position, start, sent_only=False):
    """Cycle from the unit's start at which history word w (negative, before
    the unit's first word) is in the lane. When the lanes send only some of
    the window, a word that was read and never sent stops the run."""
    base_word = (position % 8192) // WORD

    def ready(word):
        slot = (base_word + word) % 1024
        if sent_only and slot not in arrival:
            raise RuntimeError(f"window word {word} of the unit at frame byte {position} read but never sent")
        return arrival.get(slot, -1000000) - start
    return ready


def frame_references(units):
    """Frame byte positions of the matches that read each frame word, by
    frame and word, in order."""
    references = {}
    position = 0
    for unit in units:
        if unit.first:
            position = 0
        words = references.setdefault(unit.frame, {})
        cursor = position
        for ll, ml, offset, _ in unit.sequences:
            cursor += ll
            source = cursor - offset
            for word in range(source // WORD, (source + ml - 1) // WORD + 1):
                words.setdefault(word, []).append(cursor)
            cursor += ml
        position += unit.size
    return references


def keyed_order(entries, replaced, start, size_known, key, switch=None, rekey=None, unwanted=None):
    """Link order when the ready word of least key goes first. An inherited
    word is dropped as in cut_through_order. From cycle switch on, the words
    are ordered by rekey."""
    entries = sorted(entries, key=lambda entry: entry[1])
    ready = []
    order = []
    send = start
    index = 0
    count = 0
    ranking = key
    while index < len(entries) or ready:
        if switch is not None and ranking is key and send >= switch:
            ranking = rekey
            ready = [(ranking(entry), number, entry) for _, number, entry in ready]
            heapq.heapify(ready)
        while index < len(entries) and entries[index][1] <= send + entries[index][2]:
            heapq.heappush(ready, (ranking(entries[index]), count, entries[index]))
            index += 1
            count += 1
        if not ready:
            first = entries[index][1]
            while index < len(entries) and entries[index][1] <= first:
                heapq.heappush(ready, (ranking(entries[index]), count, entries[index]))
                index += 1
                count += 1
        entry = heapq.heappop(ready)[2]
        candidate = max(send + entry[2], entry[1])
        if not entry[3] and entry[0] in replaced and (replaced[entry[0]] <= candidate or size_known <= candidate):
            continue
        if unwanted is not None and unwanted.get(entry[0], candidate + 1) <= candidate:
            continue
        order.append(entry)
        send = candidate
    return order


def hop_ring(record, predecessor, unit, position, times, number, units, costs, structure, references=None):
    """Times of the window words at the next lane. Early order: part B in
    address order, part A as written, offsets. Late order: part A, offsets,
    part B newest first."""
    result = record.result
    base = position % 8192
    first_word = base // WORD
    size = unit.size
    a_words = (base % WORD + size + WORD - 1) // WORD if size else 0
    a_times = list(result.word_times)
    while len(a_times) < a_words:
        a_times.append(result.cycles)
    a_list = [((first_word + i) % 1024, record.exec_start + a_times[i] + costs.part_a_lag) for i in range(a_words)]
    if unit.history + size >= 8192:
        b_addresses = [(first_word + a_words + i) % 1024 for i in range(1024 - a_words)]
    else:
        b_addresses = list(range(first_word))
    inherited = predecessor.arrival if predecessor is not None else {}
    if structure.cut_through:
        # Every inherited word is passed on once it has arrived, since the lane does not know which of
        # them its own output will replace until its sequences are decoded.
        b_addresses = sorted(inherited)
    b_list = [(address, inherited.get(address, record.exec_start)) for address in b_addresses]

    # The next lane takes no window word before its own block is in, and a word on the addresses of
    # its compressed block only once its decoders have released the history ring.
    receiver_open = 0
    block_words = 0
    receiver_free = 0
    if number + 1 < len(units):
        times.append(record)
        receiver_open = receive_window(number + 1, units, times, costs, structure.lanes,
                                       structure.early_release)[1]
        times.pop()
        following = units[number + 1]
        receive, literals, release, _ = phase_times(following, costs)
        if following.kind == "compressed":
            block_words = (following.block_size + WORD - 1) // WORD
            receiver_free = receiver_open + literals + release
            if structure.gate_early and structure.early_sequences:
                receiver_free = receiver_open + max(literals, costs.literal_header + release)

    # Behind an early release the next lane may still be forwarding the window of its previous unit.
    # A ring word waits at the receiver until that forward has read its slot.
    behind = {}
    behind_banks = {}
    if structure.early_release and number + 1 >= structure.lanes and number + 1 < len(units):
        behind = times[number + 1 - structure.lanes].read_times
        behind_banks = times[number + 1 - structure.lanes].read_banks

    late = record.late
    history_pace = 1.0 / costs.history_send_rate
    step = 1.0
    if late:
        step = 1.0 / costs.late_send_rate
        history_pace = step
    b_entries = [(address, available, history_pace, False) for address, available in b_list]
    a_entries = [(address, available, step, True) for address, available in a_list]
    order = (a_entries + list(reversed(b_entries))) if late else (b_entries + a_entries)
    if structure.own_output_first and not late:
        order = a_entries + list(reversed(b_entries))
    if structure.block_words_last and not late:
        order = ([entry for entry in order if entry[0] >= block_words]
                 + [entry for entry in order if entry[0] < block_words])
    if not structure.cut_through:
        # the paces go by place in the order, as calibrated
        order = [(address, available, history_pace if not late and index < len(b_entries) else step, own)
                 for index, (address, available, _, own) in enumerate(order)]
    last_a = len(order) - 1
    if late:
        last_a = max((index for index, entry in enumerate(order) if entry[3]), default=-1)
    if structure.cut_through:
        send = receiver_open
    elif late:
        send = max(receiver_open, record.tables_built + costs.export_cycles)
    else:
        send = max(record.info_known, receiver_open, record.lengths_known,
                   record.tables_built + costs.export_cycles)
    if structure.offsets_with_window and not structure.cut_through:
        # the window follows the info and offsets beats
        send = max(send, record.offsets_sent + 1)
    replaced = {address: available for address, available in a_list}

    # Phase 2 and the block writer are ahead of the forward in the bank order. Their reads are taken
    # as a rate, two for every word of the compressed block over phase 2, and each takes the
    # forward's bank one cycle in four. Cut through, the forward also meets its own unit's phase 2.
    busy = []
    if structure.cut_through and unit.kind == "compressed":
        receive, literals, release, _ = phase_times(unit, costs)
        words = (unit.block_size + WORD - 1) // WORD
        busy.append((record.receive_done, record.decoders_free,
                     0.25 * min(1.0, 2 * words / max(1.0, record.decoders_free - record.receive_done))))
    if structure.early_release and number + structure.lanes < len(units):
        upcoming = units[number + structure.lanes]
        if upcoming.kind == "compressed":
            receive, literals, release, _ = phase_times(upcoming, costs)
            begin = record.lane_free + costs.lane_clear
            words = (upcoming.block_size + WORD - 1) // WORD
            busy += [(begin, begin + receive, 0.25),
                     (begin + receive, begin + receive + literals + release,
                      0.25 * min(1.0, 2 * words / max(1.0, literals + release)))]

    # Cut through, the window words share the link with the entropy state, which is packed four
    # table entries to a beat and read out one entry a cycle.
    shared = []
    if structure.cut_through:
        shared = [(record.tables_built, record.tables_built + costs.export_cycles, 0.25)]

    record.window_start = send
    record.state_lost = 0
    arrival = {}
    part_a_end = send
    record.source_wait = 0
    record.gate_wait = 0
    record.forward_lost = 0
    record.ring_meets = 0
    reads = {}
    read_banks = {}
    if structure.cut_through:
        # The receiver tells the sender which of its words it can take now, so a word on the next
        # lane's compressed block or on a slot not yet forwarded from there waits aside.
        def gate(entry):
            address, available, pace, own = entry
            if address < block_words:
                available = max(available, receiver_free)
            if address in behind:
                available = max(available, behind[address] + 1 - costs.hop)
            return address, available, pace, own
        a_entries = [gate(entry) for entry in a_entries]
        b_entries = [gate(entry) for entry in b_entries]
        if structure.link_order == "own":
            order = cut_through_order(a_entries, b_entries, replaced, send, record.lengths_known)
        elif structure.link_order in ("pulled", "pruned"):
            b_entries, decided = pulled_words(b_entries, record, unit, position, units, number, times, costs,
                                              structure, references)
            order = ranked_order(a_entries + b_entries, replaced, send, record, unit, position, units, number,
                                 times, costs, replace(structure, link_order="own_oldest"), references,
                                 decided if structure.link_order == "pruned" else None)
        else:
            order = ranked_order(a_entries + b_entries, replaced, send, record, unit, position, units, number,
                                 times, costs, structure, references)
    for index, (address, available, pace, own) in enumerate(order):
        if structure.offsets_with_window and not structure.cut_through and own and available < send:
            # An own word written before the sender is ready for it is read back from the ring like an
            # inherited one, since the write port snoop takes only the word being written.
            pace = history_pace
        for begin, end, share in busy:
            if begin <= send < end:
                record.forward_lost += pace * share / (1 - share)
                pace = pace / (1 - share)
        for begin, end, share in shared:
            if begin <= send < end:
                record.state_lost += pace * share / (1 - share)
                pace = pace / (1 - share)
        record.source_wait += max(0, available - (send + pace))
        send = max(send + pace, available)
        if address < block_words and receiver_free > send:
            record.gate_wait += receiver_free - send
            send = receiver_free
        if address in behind and behind[address] + 1 > send + costs.hop:
            record.gate_wait += behind[address] + 1 - costs.hop - send
            send = behind[address] + 1 - costs.hop
        if behind_banks.get(int(send + costs.hop)) == address % 4:
            record.ring_meets += 1
        reads[address] = send
        read_banks[int(send)] = address % 4
        arrival[address] = send + costs.hop
        if index == last_a:
            part_a_end = send
    if structure.cut_through and structure.link_order in ("pulled", "pruned"):
        # The slot of a word that was not sent is free once every lane that could read it has answered.
        for address, time in decided.items():
            reads.setdefault(address, time)
    record.arrival = arrival
    record.read_times = reads
    record.read_banks = read_banks
    record.part_a_sent = part_a_end
    record.send_done = send


def ranked_order(entries, replaced, send, record, unit, position, units, number, times, costs, structure,
                 references, unwanted=None):
    """Cut-through link order by age or by need. A word's frame word is the
    newest one of its slot up to the unit's end. With own in the order's name
    the unit's own words keep their place ahead of inherited ones."""
    end = position + unit.size
    top = (end - 1) // WORD
    mode = structure.link_order
    own_first = mode.startswith("own_")
    mode = mode[4:] if own_first else mode

    def frame_word(address):
        return top - (top - address) % 1024

    def group(entry):
        return 0 if own_first and entry[3] else 1

    def oldest(entry):
        return group(entry), 1, frame_word(entry[0]), 0
    if mode == "oldest":
        return keyed_order(entries, replaced, send, record.lengths_known, oldest, unwanted=unwanted)

    words = references.get(unit.frame, {})
    never = float("inf")

    def first_use(word, limit):
        uses = words.get(word, ())
        place = bisect_left(uses, end)
        if place < len(uses) and uses[place] < limit:
            return uses[place]
        return never

    if mode == "needed":
        # Ideal: every later unit's references are known to the sender from the start.
        def needed(entry):
            word = frame_word(entry[0])
            use = first_use(word, never)
            return (group(entry), 0, use, word) if use < never else (group(entry), 1, word, 0)
        if structure.referenced_only:
            entries = [entry for entry in entries if first_use(frame_word(entry[0]), never) < never]
        return keyed_order(entries, replaced, send, record.lengths_known, needed)

    # The next lane sends the bitmap of the window words its records read once they are resolved. Until
    # it arrives the words go oldest first, and after it the requested words go first, oldest first.
    following = units[number + 1]
    limit = end + following.size
    switch = None
    if following.kind == "compressed" and following.sequences and not following.first:
        resolved = projected_resolves(number, end, units, times, record, costs, structure, 1)[0][3]
        switch = resolved + structure.request_cycles + costs.hop

    def requested(entry):
        word = frame_word(entry[0])
        return group(entry), 0 if first_use(word, limit) < never else 1, word, 0
    return keyed_order(entries, replaced, send, record.lengths_known, oldest, switch, requested)


def projected_resolves(number, start, units, times, record, costs, structure, count):
    """Cycle at which the records of each of the next count units are
    resolved, by the same rules as run_stream. start is the frame byte after
    this unit. Returns (unit, frame start, frame end, resolved)."""
    projected = []
    chain = times + [record]
    previous = record
    # Beyond five units the lane of this unit would be needed again.
    for following in range(number + 1, min(len(units), number + 1 + min(count, structure.lanes - 1))):
        unit = units[following]
        if unit.first:
            break
        receive, literals, release, build = phase_times(unit, costs)
        entry = UnitTimes()
        entry.receive_start, entry.receive_done = receive_window(following, units, chain, costs, structure.lanes,
                                                                  structure.early_release)
        literals_done = entry.receive_done + literals
        sequences_start = literals_done + 1
        if structure.early_sequences and unit.kind == "compressed":
            sequences_start = entry.receive_done + costs.literal_header
        entry.tables_built = sequences_start + (build or 0)
        lengths = entry.receive_done
        if unit.kind == "compressed":
            lengths = entry.tables_built + costs.record_cycles * len(unit.sequences)
        offsets = max(previous.resolved, previous.tables_built + costs.export_cycles) + costs.hop + costs.handoff
        entry.resolved = max(lengths, offsets + structure.resolve_cycles * len(unit.sequences))
        projected.append((following, start, start + unit.size, entry.resolved))
        start += unit.size
        chain.append(entry)
        previous = entry
    return projected


def pulled_words(entries, record, unit, position, units, number, times, costs, structure, references):
    """Inherited words sent only when a later lane has asked for them. Each
    lane sends the bitmap of the window words its records read once they are
    resolved, and every lane passes the bits on toward the lane that holds the
    word, one request path a hop. A word waits until its first request is in,
    and is dropped once every later unit that could read it has answered. A
    word that a unit beyond the horizon could read is sent as in C9. Returns
    the words to send and the cycle at which each dropped word's slot is
    free."""
    end = position + unit.size
    top = (end - 1) // WORD
    words = references.get(unit.frame, {})
    pulled = structure.link_order == "pulled"
    projected = projected_resolves(number, end, units, times, record, costs, structure, structure.request_horizon)
    hop_cost = structure.request_cycles + costs.hop
    answered = [(start, finish, resolved + (following - number) * hop_cost)
                for following, start, finish, resolved in projected]
    horizon = answered[-1][1] if answered else end
    complete = not answered or units[projected[-1][0]].last
    kept = []
    decided = {}
    for entry in entries:
        address = entry[0]
        word = top - (top - address) % 1024
        reach = word * WORD + WORD + 8192          # a unit starting at or after this cannot read the word
        if reach > horizon and not complete:
            kept.append(entry)
            continue
        uses = words.get(word, ())
        asked = None
        for use in uses[bisect_left(uses, end):]:
            if use >= horizon:
                break
            for start, finish, known in answered:
                if start <= use < finish:
                    asked = known if asked is None else min(asked, known)
                    break
        if asked is not None:
            kept.append((address, max(entry[1], asked) if pulled else entry[1], entry[2], entry[3]))
            continue
        candidates = [known for start, finish, known in answered if start < reach]
        decided[address] = max(candidates) if candidates else entry[1]
        if not pulled:
            kept.append(entry)
    return kept, decided
