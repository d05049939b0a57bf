from collections import deque
from dataclasses import dataclass, field

WORD = 8


@dataclass
class ExecOptions:
    segments: int = 2                 # segments a cycle, 0 for no limit
    rtl_segments: bool = True         # the present rules for which segment may follow which
    short_match_own_cycle: bool = True
    pops_a_cycle: int = 1
    command_depth: int = 8
    match_depth: int = 12
    match_outstanding: int = 7
    write_depth: int = 6
    write_urgent: int = 2
    hold_back_next: bool = False      # hold reads off the bank of the write in the next cycle
    short_offset: int = 16            # matches this close copy from the recent output bytes
    read_latency: int = 4             # read issue to bytes in the match stream
    bypass_latency: int = 2
    recent_words: int = 8
    literal_latency: int = 3
    literal_depth: int = 4
    front_latency: int = 3            # record taken to command in the queue
    init_cycles: int = 6              # start to the first cycle of RUN with history
    first_cycles: int = 1             # start to the first cycle of RUN without history
    flush_partial: int = 7            # last copy to done with a partial last word
    flush_whole: int = 3              # last copy to done with a whole last word
    record_gap: int = 1               # least cycles from one record to the next
    tail_wait: bool = False           # predecessor's last words read in RUN as they arrive


@dataclass
class ExecResult:
    cycles: int = 0                   # start to done
    run_start: int = 0
    word_times: list = field(default_factory=list)
    full: int = 0
    partial: int = 0
    partial_bytes: int = 0
    partial_two: int = 0
    idle: int = 0
    idle_no_command: int = 0
    idle_write_full: int = 0
    idle_match: int = 0
    idle_window: int = 0
    idle_literal: int = 0
    idle_tail: int = 0
    write_lost: int = 0
    size: int = 0
    full_words: int = 0
    write_slot_wait: int = 0
    bank_log: dict = field(default_factory=dict)
    read_lost: int = 0


class Command:
    __slots__ = ("ll", "ml", "ring", "final", "lit_left", "match_left", "shift", "first_word", "count",
                 "issued", "arrival", "consumed")

    def __init__(self, ll, ml, ring, final, source):
        self.ll = ll
        self.ml = ml
        self.ring = ring
        self.final = final
        self.lit_left = ll
        self.match_left = ml
        self.shift = source % WORD
        self.first_word = source // WORD
        self.count = (self.shift + ml + WORD - 1) // WORD if ring else 0
        self.issued = 0
        self.arrival = []
        self.consumed = 0

    def match_bytes(self, now):
        arrived = 0
        for time in self.arrival:
            if time > now:
                break
            arrived += 1
        if arrived == self.count:
            return self.match_left
        return min(self.match_left, arrived * WORD - self.shift - (self.ml - self.match_left))


def build_commands(sequences, lit_size, base_offset, short_offset=16):
    commands = []
    position = 0
    used = 0
    for ll, ml, offset in sequences:
        source = base_offset + position + ll - offset
        commands.append(Command(ll, ml, offset > short_offset, False, source))
        position += ll + ml
        used += ll
    commands.append(Command(lit_size - used, 0, False, True, 0))
    return commands, position + lit_size - used


def run_unit(sequences, lit_size, base, history, options, record_times=None, window_ready=None,
             slot_ready=None, other_banks=None):
    """Cycle model of one unit in the executor, from its start to done.
    sequences are (literal length, match length, offset). record_times[i] is
    the first cycle from start in which record i can be taken. window_ready(w)
    is the cycle from which history word w (negative, before the unit's first
    word) can be read."""
    result = ExecResult()
    base_offset = base % WORD if history else 0
    base_word = base // WORD
    records, size = build_commands(sequences, lit_size, base_offset, options.short_offset)
    result.size = size
    t = options.init_cycles if history else options.first_cycles
    result.run_start = t

    # PREDECESSOR'S TAIL
    # The two words before the base, and the shared word when the base is inside a word, are read one a
    # cycle ahead of match reads, each once it has arrived.
    tail_words = deque(range(-2, 1 if base_offset else 0)) if options.tail_wait and history else deque()
    tail_loaded = t if not tail_words else None
    produced = 0

    record_index = 0
    last_record = -100
    front = deque()
    queue = deque()
    reads = deque()
    current = None

    literal_arrivals = deque()
    literal_fetched = 0
    literal_total = (lit_size + WORD - 1) // WORD
    literal_arrived = 0
    literal_taken = 0

    occupancy = 0                     # match words issued and not yet used
    fill = base_offset
    stage_word = 0
    write_queue = deque()
    write_port = None
    write_try = 0
    read_banks = {}
    copied = False
    limit = t + 20 * (size + 64) + 100000

    while (not copied or tail_loaded is None or tail_loaded > t) and t < limit:
        # FRONT END
        in_flight = len(queue) + len(front)
        if (record_index < len(records) and in_flight < options.command_depth - 1
                and t - last_record >= options.record_gap):
            command = records[record_index]
            ready_at = 0
            if record_times is not None and record_index < len(record_times):
                ready_at = record_times[record_index]
            if command.final and front:
                ready_at = t + 1
            if ready_at <= t:
                front.append((t + options.front_latency, command))
                record_index += 1
                last_record = t
        while front and front[0][0] <= t and len(queue) < options.command_depth:
            command = front.popleft()[1]
            queue.append(command)
            if command.ring and command.count:
                reads.append(command)

        # LITERAL READER
        while literal_arrivals and literal_arrivals[0] <= t:
            literal_arrivals.popleft()
            literal_arrived = min(lit_size, literal_arrived + WORD)
        held = (literal_arrived - literal_taken + WORD - 1) // WORD + len(literal_arrivals)
        if literal_fetched < literal_total and held < options.literal_depth:
            literal_arrivals.append(t + options.literal_latency)
            literal_fetched += 1

        # WRITE PORT
        banks = read_banks.pop(t, set())
        if other_banks is not None:
            banks = banks | other_banks(t)
        used = set(banks)
        urgent = write_port is not None and write_try <= t and len(write_queue) >= options.write_urgent
        urgent_bank = (base_word + write_port) % 4 if urgent else -1
        if options.hold_back_next:
            urgent_bank = -1
        if write_port is not None and write_try <= t:
            if slot_ready is not None and slot_ready(write_port) > t:
                result.write_slot_wait += 1
            elif (base_word + write_port) % 4 not in banks:
                used.add((base_word + write_port) % 4)
                write_port = None
            else:
                result.write_lost += 1
        if write_port is None and write_queue:
            write_port = write_queue.popleft()
            write_try = t + 1
        if options.hold_back_next:
            # reads keep off the bank that the write port takes in the next cycle
            urgent = write_port is not None and len(write_queue) + 1 >= options.write_urgent
            urgent_bank = (base_word + write_port) % 4 if urgent else -1

        # MATCH READER
        issued = []
        outstanding = sum(1 for c in reads for a in c.arrival if a > t)
        if current is not None and current.ring and current not in reads:
            outstanding += sum(1 for a in current.arrival if a > t)
        port = 0
        if tail_words and (window_ready is None or window_ready(tail_words[0]) <= t):
            tail_words.popleft()
            if not tail_words:
                # the load takes the cycle in which the last word returns, and copying resumes after it
                tail_loaded = t + options.read_latency + 1
            port = 2
        while reads and port < 2:
            command = reads[0]
            word = command.first_word + command.issued
            if occupancy >= options.match_depth or outstanding >= options.match_outstanding:
                break
            if port == 1 and occupancy + 1 > options.match_depth:
                break
            if word < 0:
                ready = window_ready is None or window_ready(word) <= t
                bypass = False
            else:
                distance = stage_word - word
                ready = distance >= 1
                bypass = distance <= options.recent_words
            bank = (base_word + word) % 4
            if not ready:
                break
            if not bypass and urgent and bank == urgent_bank:
                break
            if not bypass and bank in issued:
                break
            if not bypass and other_banks is not None and bank in other_banks(t + 1):
                result.read_lost += 1
                break
            if port == 1 and command.issued == 0 and command.count < 2:
                break
            command.arrival.append(t + (options.bypass_latency if bypass else options.read_latency))
            command.issued += 1
            occupancy += 1
            outstanding += 1
            if not bypass:
                issued.append(bank)
            port += 1
            if command.issued == command.count:
                reads.popleft()
        if issued:
            read_banks[t + 1] = set(issued)
        result.bank_log[t] = used

        # COPY ENGINE
        take = 0
        tail_pending = tail_loaded is None or tail_loaded > t
        if copied:
            pass
        elif tail_pending and base_offset:
            result.idle += 1
            result.idle_tail += 1
        elif current is None:
            if queue:
                current = queue.popleft()
            result.idle += 1
            result.idle_no_command += 1
        elif len(write_queue) >= options.write_depth:
            result.idle += 1
            result.idle_write_full += 1
        else:
            literals = literal_arrived - literal_taken
            plan = plan_cycle(options, current, queue, literals, t)
            if plan and tail_pending and produced < 16:
                # Until the tail is loaded the first 16 bytes go in whole words, and a match from the recent
                # bytes waits.
                short = any(match_part and not command.ring for command, _, match_part in plan)
                if short or sum(lit_part + match_part for _, lit_part, match_part in plan) != WORD:
                    plan = []
            if plan == []:
                result.idle += 1
                result.idle_tail += 1
            elif not plan:
                result.idle += 1
                if current.lit_left:
                    result.idle_literal += 1
                elif current.first_word < 0 and current.issued < current.count:
                    result.idle_window += 1
                else:
                    result.idle_match += 1
            else:
                pops = 0
                for command, lit_part, match_part in plan:
                    take += lit_part + match_part
                    literal_taken += lit_part
                    command.lit_left -= lit_part
                    command.match_left -= match_part
                    if command.ring:
                        used = (command.shift + command.ml - command.match_left) // WORD
                        if command.match_left == 0:
                            used = command.count
                        occupancy -= used - command.consumed
                        command.consumed = used
                # advance past finished commands
                while current is not None and current.lit_left == 0 and current.match_left == 0:
                    if current.final:
                        copied = True
                        current = None
                        break
                    if queue and pops < options.pops_a_cycle:
                        current = queue.popleft()
                        pops += 1
                    else:
                        current = None
                if take == WORD:
                    result.full += 1
                else:
                    result.partial += 1
                    result.partial_bytes += WORD - take
                    if len(plan) > 1:
                        result.partial_two += 1

        fill += take
        produced += take
        while fill >= WORD:
            fill -= WORD
            write_queue.append(stage_word)
            result.word_times.append(t)
            stage_word += 1
        t += 1

    if not copied:
        raise RuntimeError(f"unit of {size} bytes not copied in {t} cycles")

    # FLUSH
    result.full_words = stage_word
    last = t
    while write_queue or write_port is not None:
        if write_port is not None and write_try <= t and (slot_ready is None or slot_ready(write_port) <= t):
            write_port = None
        if write_port is None and write_queue:
            write_port = write_queue.popleft()
            write_try = t + 1
        t += 1
    if fill:
        result.word_times.append(t)
        t += options.flush_partial
    else:
        t += options.flush_whole
    result.cycles = max(t, last + 1)
    return result


def plan_cycle(options, current, queue, literals, now):
    """Segments of one copy cycle as (command, literal bytes, match bytes)."""
    if options.rtl_segments:
        return plan_present(current, queue, literals, now)
    return plan_general(options, current, queue, literals, now)


def plan_present(current, queue, literals, now):
    room = WORD
    if current.lit_left:
        first = min(current.lit_left, room)
        if literals < first:
            return None
        plan = [[current, first, 0]]
        room -= first
        if current.lit_left <= WORD and room and current.match_left and current.ring:
            second = min(room, current.match_left)
            if current.match_bytes(now) >= second:
                plan[0][2] = second
        return plan
    first = min(current.match_left, room)
    if current.ring and current.match_bytes(now) < first:
        return None
    plan = [[current, 0, first]]
    room -= first
    if current.match_left <= WORD and room and queue:
        following = queue[0]
        if following.lit_left:
            second = min(room, following.lit_left)
            if literals >= second:
                plan.append([following, second, 0])
        elif following.ring and not following.final and following.match_left > room:
            if following.match_bytes(now) >= room:
                plan.append([following, 0, room])
    return plan


def plan_general(options, current, queue, literals, now):
    if current.final and current.lit_left == 0:
        return [[current, 0, 0]]
    limit = options.segments or 1000
    room = WORD
    plan = []
    segments = 0
    chain = [current] + list(queue)
    for index, command in enumerate(chain):
        if room == 0 or segments >= limit:
            break
        lit_part = 0
        match_part = 0
        if command.lit_left:
            lit_part = min(room, command.lit_left, literals)
            if lit_part == 0:
                break
            literals -= lit_part
            room -= lit_part
            segments += 1
            if lit_part < command.lit_left or room == 0 or segments >= limit:
                plan.append([command, lit_part, 0])
                break
        if command.final:
            if lit_part:
                plan.append([command, lit_part, 0])
            break
        if command.match_left:
            if command.ring:
                match_part = min(room, command.match_left, max(0, command.match_bytes(now)))
            elif options.short_match_own_cycle and (segments > 0):
                match_part = 0
            else:
                match_part = min(room, command.match_left)
            if match_part == 0:
                if lit_part:
                    plan.append([command, lit_part, 0])
                break
            room -= match_part
            segments += 1
        plan.append([command, lit_part, match_part])
        if command.match_left > match_part:
            break
    return plan or None
