"""Port-level reference model of the track extrapolator, event by event."""

from collections import deque
from dataclasses import dataclass, field

import kalman

LAYERS = 8
SLOTS = 12
STEP_CYCLES = 24
HITS_PER_BIN = 4
CLOSE_QUEUE = 15
FIRST_ISSUE_DEADLINE = 258

# RECORD KINDS
KIND_STEPPED = 0b00
KIND_LATE = 0b01
KIND_STALE = 0b10
KIND_STATUS = 0b11

# EXPECTED ENTRY FLAGS
FLAG_ALT_LATE = 0x01        # the alternate record is the track returned late
FLAG_ALT_BURST = 0x02       # the alternate record has the burst hit dropped
FLAG_FIGURE = 0x04          # counts toward the workload figures
FLAG_XBAR_SEEN = 0x08       # crossbar drops equal the burst alternates seen
FLAG_TWIN = 0x10            # crossbar drops equal those of the status named as its twin

NO_INDEX = 0xFFFF

REGISTER_RESET = {}
for _layer in range(LAYERS):
    REGISTER_RESET[0x00 + _layer] = 0x1000
    REGISTER_RESET[0x08 + _layer] = 0x0000
    REGISTER_RESET[0x10 + _layer] = 0x0010
    REGISTER_RESET[0x18 + _layer] = 0x0900
REGISTER_RESET[0x20] = 0x0100
REGISTER_RESET[0x21] = 0x1000


# WORD FORMATS

def track_word(track, event, x_pos, x_slope, y_pos, y_slope, reserved=0):
    word = 0b00 << 94
    word |= ((reserved >> 16) & 0x3) << 92
    word |= (track & 0xFF) << 84
    word |= (event & 0xF) << 80
    word |= (reserved & 0xFFFF) << 64
    word |= (x_pos & 0xFFFF) << 48
    word |= (x_slope & 0xFFFF) << 32
    word |= (y_pos & 0xFFFF) << 16
    word |= y_slope & 0xFFFF
    return word


def config_word(address, value, reserved=0):
    word = 0b01 << 94
    word |= (reserved & ((1 << 72) - 1)) << 22
    word |= (address & 0x3F) << 16
    word |= value & 0xFFFF
    return word


def hit_word(layer, x, y, reserved=0):
    return ((layer & 0x7) << 29) | ((reserved & 1) << 28) | ((x & 0x3FFF) << 14) | (y & 0x3FFF)


def word_type(word):
    return (word >> 94) & 0x3


def word_track(word):
    return (word >> 84) & 0xFF


def word_event(word):
    return (word >> 80) & 0xF


def word_seed(word):
    return ((word >> 48) & 0xFFFF, (word >> 32) & 0xFFFF, (word >> 16) & 0xFFFF, word & 0xFFFF)


def result_record(kind, event, track, mask, state):
    x_pos, x_slope, y_pos, y_slope = state
    record = kind << 94
    record |= (event & 0xF) << 90
    record |= (track & 0xFF) << 82
    record |= (mask & 0xFF) << 74
    record |= (x_pos & 0xFFFF) << 48
    record |= (x_slope & 0xFFFF) << 32
    record |= (y_pos & 0xFFFF) << 16
    record |= y_slope & 0xFFFF
    return record


def status_record(event, received, dropped_crossbar, dropped_full, late, early, missing):
    record = KIND_STATUS << 94
    record |= (event & 0xF) << 90
    record |= min(received, 0xFFF) << 78
    record |= min(dropped_crossbar, 0xFFF) << 66
    record |= min(dropped_full, 0xFFF) << 54
    record |= min(late, 0x3F) << 48
    record |= min(early, 0xF) << 44
    record |= min(missing, 0xF) << 40
    return record


# SCENARIO

@dataclass
class Hit:
    edge: int
    link: int
    layer: int
    x: int
    y: int
    reserved: int = 0        # bit 28, masked from release 1.4
    burst: int = -1          # index in its event's burst, -2 in a flood, else -1


@dataclass
class Word:
    offer: int
    data: int
    latest: int = 0          # edge by which the word must be taken, 0 for none
    late_allowed: bool = False
    figure: bool = False


@dataclass
class Scenario:
    name: str
    end: int
    resets: list = field(default_factory=list)      # (first low edge, first high edge)
    pulses: list = field(default_factory=list)      # (edge, event number)
    hits: list = field(default_factory=list)
    words: list = field(default_factory=list)
    ready: list = field(default_factory=list)       # (edge, level) changes, high at start
    burst_events: set = field(default_factory=set)  # pulse edges that open an event with a burst
    settings: dict = field(default_factory=dict)    # run words for the bench
    twins: list = field(default_factory=list)       # pulse edges of two windows with one flood
    drop_masked: bool = False                       # release 1.4: a hit with bit 28 set is dropped


class ModelError(Exception):
    pass


# TIMING BOUNDS
# The model runs the schedule twice, with the quickest and the slowest timing that the
# specification leaves to the implementation, and every expected outcome must agree.

@dataclass
class Timing:
    take_gap: int        # edges between two words taken at trk_in
    seed_room: int       # tracks waiting at the engine before trk_in holds back
    track_path: int      # trk_in to the head of the seed queue
    event_lag: int       # hit_evt to the engine
    gate_normal: int     # gate pulse after H(N+1) in normal traffic
    gate_burst: int      # gate pulse after H(N+1) after a burst at the window's end
    issue_wait: int      # extra wait of a first issue after the gate pulse
    clear: int           # previous event's last issue to the next event's first issue
    read: int            # step issue to the bank's buffer check
    result: int          # last issue to the record entering the engine's result queue
    late: int            # seed head to a late record entering the result queue
    status: int          # event's end to its status record entering the queue
    status_deadline: int  # event's status waits for H(N+1) plus this
    engine_room: int     # records reserved or queued in the engine
    port_delay: int      # top's result buffer to res_out
    reopen: int          # hit_evt to a buffer answering stale for its old event


TOP_RESULT_ENTRIES = 4

FAST = Timing(take_gap=1, seed_room=8, track_path=2, event_lag=1, gate_normal=3,
              gate_burst=8, issue_wait=0, clear=14, read=6, result=24, late=2,
              status=2, status_deadline=258, engine_room=24, port_delay=1, reopen=1)
SLOW = Timing(take_gap=2, seed_room=6, track_path=8, event_lag=6, gate_normal=16,
              gate_burst=40, issue_wait=4, clear=26, read=14, result=24, late=30,
              status=40, status_deadline=426, engine_room=14, port_delay=6, reopen=6)


# EVENT WINDOWS

@dataclass
class EventWindow:
    serial: int
    number: int
    epoch: int
    open_edge: int
    close_edge: int = None       # next taken pulse of the same epoch
    after_close_edge: int = None  # the pulse after that, when the buffer reopens
    burst: bool = False
    hits: list = field(default_factory=list)
    bins: dict = field(default_factory=dict)
    dropped_full: int = 0
    burst_hits: list = field(default_factory=list)
    flood_hits: list = field(default_factory=list)
    registers: dict = None


def reset_intervals(scenario):
    """Epochs of normal operation: (first normal edge, first edge of the next reset)."""
    epochs = []
    for index, (low, high) in enumerate(scenario.resets):
        following = scenario.resets[index + 1][0] if index + 1 < len(scenario.resets) else None
        epochs.append((high + 3, following, high))
    return epochs


def epoch_of(epochs, edge):
    for index, (start, stop, _) in enumerate(epochs):
        if edge >= start and (stop is None or edge < stop):
            return index
    return None


def build_windows(scenario, epochs):
    windows = []
    last_in_epoch = {}
    for edge, number in sorted(scenario.pulses):
        epoch = epoch_of(epochs, edge)
        if epoch is None:
            continue
        window = EventWindow(serial=len(windows) + 1, number=number, epoch=epoch,
                             open_edge=edge)
        window.burst = edge in scenario.burst_events
        previous = last_in_epoch.get(epoch)
        if previous is not None:
            previous.close_edge = edge
        # a buffer is reopened by the next window of its parity, normally two windows on
        for earlier in windows:
            if (earlier.epoch == epoch and earlier.close_edge is not None
                    and earlier.after_close_edge is None and (earlier.number - number) % 2 == 0):
                earlier.after_close_edge = edge
        last_in_epoch[epoch] = window
        windows.append(window)
    return windows


def window_at(windows, epoch, edge):
    current = None
    for window in windows:
        if window.epoch == epoch and window.open_edge <= edge:
            current = window
    return current


def assign_hits(scenario, epochs, windows):
    for hit in sorted(scenario.hits, key=lambda item: (item.edge, item.link)):
        if scenario.drop_masked and hit.reserved:
            continue
        epoch = epoch_of(epochs, hit.edge)
        if epoch is None:
            continue
        window = window_at(windows, epoch, hit.edge)
        if window is None:
            continue
        window.hits.append(hit)
    for window in windows:
        for hit in window.hits:
            key = (hit.layer, (hit.x >> 10) << 4 | (hit.y >> 10))
            stored = window.bins.setdefault(key, [])
            if len(stored) < HITS_PER_BIN:
                stored.append(hit)
            else:
                window.dropped_full += 1
            if hit.burst >= 0:
                window.burst_hits.append(hit)
            elif hit.burst == -2:
                window.flood_hits.append(hit)


# PULSE CHECK

def pulse_anomalies(scenario, epochs, end):
    """Edges at which the early and missing counters step: (edge, kind)."""
    anomalies = []
    for index, (start, stop, _) in enumerate(epochs):
        if index > 0:
            anomalies.append((scenario.resets[index][0], 3))
        stop_edge = end if stop is None else stop
        edges = [edge for edge, _ in sorted(scenario.pulses) if start <= edge < stop_edge]
        for previous, edge in zip(edges, edges[1:]):
            gap = edge - previous
            if gap < 424:
                anomalies.append((edge, 1))
            missing = previous + 441
            while missing <= edge:
                anomalies.append((missing, 2))
                missing += 432
        if edges:
            missing = edges[-1] + 441
            while missing < stop_edge:
                anomalies.append((missing, 2))
                missing += 432
    return sorted(anomalies)


def anomaly_counts(anomalies, edge):
    early = 0
    missing = 0
    for when, kind in anomalies:
        if when > edge:
            break
        if kind == 3:
            early = 0
            missing = 0
        elif kind == 1:
            early = min(early + 1, 15)
        else:
            missing = min(missing + 1, 15)
    return early, missing


# SCHEDULE

@dataclass
class TrackFate:
    kind: str = "pending"    # "late", "stepped" or "dropped"
    take: int = None
    first_issue: int = None
    produced: int = None
    departed: int = None
    window: int = None       # serial of its event window, or None


@dataclass
class ScheduleResult:
    takes: dict
    fates: dict
    status_produced: dict
    status_departed: dict
    replaced: dict = field(default_factory=dict)    # serial of a window -> the older one it replaced


def ready_at(scenario, edge):
    level = 1
    for when, value in scenario.ready:
        if when > edge:
            break
        level = value
    return level


def run_schedule(scenario, epochs, windows, timing):
    """Event-level schedule under one set of timing bounds."""
    takes = {}
    fates = {}
    status_produced = {}
    status_departed = {}
    replaced = {}
    by_serial = {window.serial: window for window in windows}

    def gate_edge(window):
        if window.close_edge is None:
            return None
        delay = timing.gate_burst if window.burst else timing.gate_normal
        return window.close_edge + delay

    word_index = 0
    last_take = -100
    transit = deque()
    seed = deque()
    slot_free = [0] * SLOTS
    in_flight = []
    results = deque()
    top_buffer = deque()
    reserved = 0
    last_issue_of_window = {}
    last_result_of_window = {}
    first_issue_done = set()
    status_done = set()

    for edge in range(scenario.end + 1):
        epoch = epoch_of(epochs, edge)

        # RESET
        resetting = any(low == edge for low, _ in scenario.resets[1:])
        if resetting:
            for item in list(transit) + list(seed):
                fates[item[1]].kind = "dropped"
            transit.clear()
            seed.clear()
            for _, index, _, _ in in_flight:
                fates[index].kind = "dropped"
            in_flight.clear()
            for record in list(results) + list(top_buffer):
                if record[0] == "track":
                    fates[record[1]].kind = "dropped"
            results.clear()
            top_buffer.clear()
            reserved = 0
            slot_free = [0] * SLOTS
        normal = epoch is not None

        # RESULT PORT
        if (normal and top_buffer and ready_at(scenario, edge)
                and top_buffer[0][2] + timing.port_delay <= edge):
            record = top_buffer.popleft()
            if record[0] == "track":
                fates[record[1]].departed = edge
            else:
                status_departed[record[1]] = edge
                for newer, older in replaced.items():
                    if older == record[1]:
                        status_departed[newer] = edge
        if normal and results and len(top_buffer) < TOP_RESULT_ENTRIES and results[0][2] < edge:
            record = results.popleft()
            top_buffer.append((record[0], record[1], edge))

        # PRODUCED RESULTS
        for entry in list(in_flight):
            produced, index, serial, _ = entry
            if produced == edge:
                fates[index].produced = edge
                results.append(("track", index, edge))
                reserved -= 1
                in_flight.remove(entry)
                last_result_of_window[serial] = edge

        # STATUS RECORDS
        for window in windows:
            if window.serial in status_done or window.close_edge is None or not normal:
                continue
            if window.epoch != epoch:
                continue
            ready_edge = window.close_edge + timing.status_deadline
            waiting = any(entry[2] == window.serial for entry in in_flight)
            waiting = waiting or any(fates[item[1]].window == window.serial for item in seed)
            if edge >= ready_edge and not waiting:
                finish = max(ready_edge, last_result_of_window.get(window.serial, 0))
                status_done.add(window.serial)
                produced = finish + timing.status
                status_produced[window.serial] = produced
                if window.serial not in replaced:
                    results.append(("status", window.serial, produced))

        # RECORDS REPLACED
        # A record of the same number that is still waiting when the engine sees the
        # pulse that closes this window takes this window's record in its place.
        for window in windows:
            if window.close_edge is None or window.close_edge + timing.event_lag != edge:
                continue
            held = [record[1] for record in list(results) + list(top_buffer)
                    if record[0] == "status"]
            older = [serial for serial in held if by_serial[serial].number == window.number
                     and by_serial[serial].epoch == window.epoch]
            if older:
                replaced[window.serial] = replaced.get(older[0], older[0])

        # TRACK INPUT
        if normal and word_index < len(scenario.words) and epochs[epoch][2] + 4 <= edge:
            word = scenario.words[word_index]
            room = len(seed) < timing.seed_room
            is_track = word_type(word.data) == 0
            if word.offer <= edge and edge - last_take >= timing.take_gap and (room or not is_track):
                takes[word_index] = edge
                last_take = edge
                if is_track:
                    fates[word_index] = TrackFate(take=edge)
                    transit.append((edge + timing.track_path, word_index))
                word_index += 1
        while transit and transit[0][0] <= edge:
            seed.append(transit.popleft())

        # SEED HEAD
        if normal and seed and seed[0][0] <= edge:
            index = seed[0][1]
            fate = fates[index]
            number = word_event(scenario.words[index].data)
            seen = edge - timing.event_lag
            opened = [w for w in windows if w.epoch == epoch and w.open_edge <= seen]
            filling = opened[-1] if opened else None
            gating = opened[-2] if len(opened) >= 2 else None
            target = None
            late = False
            if filling is None:
                late = True
            elif number == filling.number:
                target = filling
            elif gating is not None and number == gating.number:
                target = gating
            else:
                late = True
            if target is not None:
                fate.window = target.serial
                gate = gate_edge(target)
                if target.close_edge is not None and edge > target.close_edge + FIRST_ISSUE_DEADLINE:
                    late = True
                elif gate is not None and edge >= gate + timing.issue_wait:
                    slot = (edge // 2) % SLOTS if edge % 2 == 0 else None
                    previous = [w for w in opened if w.serial < target.serial]
                    clear = True
                    if target.serial not in first_issue_done:
                        for window in previous:
                            if window.serial in last_issue_of_window:
                                clear = clear and edge >= last_issue_of_window[window.serial] + timing.clear
                    if (slot is not None and slot_free[slot] <= edge and clear
                            and reserved + len(results) < timing.engine_room):
                        fate.kind = "stepped"
                        fate.first_issue = edge
                        slot_free[slot] = edge + LAYERS * STEP_CYCLES
                        first_issue_done.add(target.serial)
                        last_issue = edge + (LAYERS - 1) * STEP_CYCLES
                        last_issue_of_window[target.serial] = max(
                            last_issue_of_window.get(target.serial, 0), last_issue)
                        in_flight.append((last_issue + timing.result, index, target.serial, edge))
                        reserved += 1
                        seed.popleft()
            if late:
                if fate.window is None:
                    matching = [w for w in windows if w.epoch == epoch and w.number == number
                                and w.open_edge <= seen]
                    fate.window = matching[-1].serial if matching else None
                if reserved + len(results) < timing.engine_room:
                    fate.kind = "late"
                    fate.produced = edge + timing.late
                    results.append(("track", index, fate.produced))
                    seed.popleft()
                    if fate.window is not None:
                        last_result_of_window.setdefault(fate.window, 0)

    return ScheduleResult(takes, fates, status_produced, status_departed, replaced)


# STEP ARITHMETIC

def step_track(word, registers, window, stale_layers, dropped_burst=None):
    """Eight layer steps of one track. Returns (kind, mask, state, bins visited)."""
    x_pos, x_slope, y_pos, y_slope = word_seed(word)
    seed_c00 = registers[0x20]
    seed_c11 = registers[0x21]
    x = kalman.Plane(x_pos, kalman.to_signed(x_slope, 16), seed_c00, 0, seed_c11)
    y = kalman.Plane(y_pos, kalman.to_signed(y_slope, 16), seed_c00, 0, seed_c11)
    mask = 0
    stale_seen = False
    visited = []
    for layer in range(LAYERS):
        dz = registers[0x00 + layer]
        q = registers[0x08 + layer]
        r = registers[0x10 + layer]
        cut = registers[0x18 + layer]
        x_pred = kalman.predict(x, dz, q)
        y_pred = kalman.predict(y, dz, q)
        s_x = kalman.innovation_variance(x_pred, r)
        s_y = kalman.innovation_variance(y_pred, r)
        bin_index = kalman.bin_of(x_pred.p, y_pred.p)
        visited.append(bin_index)
        hit = None
        if layer in stale_layers:
            stale_seen = True
        else:
            stored = window.bins.get((layer, bin_index), [])
            hits = [(item.x, item.y) for item in stored if item is not dropped_burst]
            hit = kalman.gate(hits, x_pred.p, y_pred.p, s_x, s_y, cut)
        if hit is None:
            x = kalman.update(x_pred, s_x, None)
            y = kalman.update(y_pred, s_y, None)
        else:
            mask |= 1 << layer
            x = kalman.update(x_pred, s_x, hit[0])
            y = kalman.update(y_pred, s_y, hit[1])
    kind = KIND_STALE if stale_seen else KIND_STEPPED
    state = (x.p, x.t & 0xFFFF, y.p, y.t & 0xFFFF)
    return kind, mask, state, visited


# CONFIGURATION

def register_sets(scenario, epochs, windows, fast, slow):
    """Load every window's copy of the register set at its gate pulse."""
    writes = []
    for index, word in enumerate(scenario.words):
        if word_type(word.data) != 1:
            continue
        if index not in fast.takes or index not in slow.takes:
            raise ModelError(f"{scenario.name}: configuration word {index} is never taken")
        writes.append((fast.takes[index], slow.takes[index], (word.data >> 16) & 0x3F,
                       word.data & 0xFFFF, index))
    for window in windows:
        registers = dict(REGISTER_RESET)
        if window.close_edge is None:
            window.registers = registers
            continue
        gate_early = window.close_edge + FAST.gate_normal
        gate_late = window.close_edge + (SLOW.gate_burst if window.burst else SLOW.gate_normal)
        for take_early, take_late, address, value, index in writes:
            epoch_early = epoch_of(epochs, take_early)
            if epoch_early != epoch_of(epochs, take_late):
                raise ModelError(f"{scenario.name}: configuration word {index} may meet a reset")
            if epoch_early != window.epoch:
                continue
            if take_late + 4 <= gate_early:
                if address in registers:
                    registers[address] = value
            elif take_early + 4 > gate_late:
                continue
            else:
                raise ModelError(f"{scenario.name}: configuration word {index} is taken "
                                 f"between {take_early} and {take_late}, too near the gate "
                                 f"pulse of window {window.serial} ({gate_early}..{gate_late})")
        window.registers = registers


# EXPECTED RECORDS

@dataclass
class Expected:
    kind: int                # 1 result, 2 status
    flags: int
    before: int
    after: int
    group: int
    primary: int
    alternate: int
    note: str = ""


def stale_layers_of(window, fast_fate, slow_fate):
    """Layers that are surely stale, and layers whose answer may go either way."""
    sure = set()
    unsure = set()
    reopen = window.after_close_edge
    for layer in range(LAYERS):
        read_early = fast_fate.first_issue + layer * STEP_CYCLES + FAST.read
        read_late = slow_fate.first_issue + layer * STEP_CYCLES + SLOW.read
        if reopen is None:
            continue
        reopen_early = reopen + FAST.reopen
        reopen_late = reopen + SLOW.reopen
        if read_late < reopen_early:
            continue
        if read_early >= reopen_late:
            sure.add(layer)
        else:
            unsure.add(layer)
    return sure, unsure


def bin_of_hit(hit):
    return (hit.x >> 10) << 4 | (hit.y >> 10)


def reopened_flood(windows, window):
    """The window before this one when it ends in a flood and has the same parity, so
    that this window's pulse reopens the flooded buffer at once."""
    before = [item for item in windows if item.epoch == window.epoch
              and item.open_edge < window.open_edge]
    if not before or not before[-1].flood_hits or (before[-1].number - window.number) % 2:
        return None
    return before[-1]


def kept_at_close(hits):
    """Most hits of a burst at a window's end that a layer can keep: the 15 that the
    queue keeps at the close, and those written before it at one every 2 cycles."""
    span = max(hit.edge for hit in hits) - min(hit.edge for hit in hits)
    return CLOSE_QUEUE + (span + 2) // 2


def evaluate(scenario):
    """Expected records, anomaly edges and the run's bench settings."""
    epochs = reset_intervals(scenario)
    windows = build_windows(scenario, epochs)
    assign_hits(scenario, epochs, windows)
    fast = run_schedule(scenario, epochs, windows, FAST)
    slow = run_schedule(scenario, epochs, windows, SLOW)
    register_sets(scenario, epochs, windows, fast, slow)
    anomalies = pulse_anomalies(scenario, epochs, scenario.end)
    by_serial = {window.serial: window for window in windows}

    entries = []
    status_index = {}

    # STATUS RECORDS
    # A record still waiting when the engine sees the pulse that closes the next window
    # of its number leaves once, in its place, with the newer window's counts. One taken
    # after that window has opened but before then would carry part of its counts.
    superseded = set()
    for window in windows:
        if fast.replaced.get(window.serial) != slow.replaced.get(window.serial):
            raise ModelError(f"{scenario.name}: status of window {window.serial} "
                             f"(event {window.number}) may or may not replace an older one")
        older = [item for item in windows if item.epoch == window.epoch
                 and item.number == window.number and item.serial < window.serial]
        if not older:
            continue
        if window.serial in fast.replaced:
            root = fast.replaced[window.serial]
            superseded.update(item.serial for item in older
                              if fast.replaced.get(item.serial, item.serial) == root)
            for schedule in (fast, slow):
                done = schedule.status_produced.get(window.serial, 0)
                if schedule.status_departed.get(root, 0) <= done:
                    raise ModelError(f"{scenario.name}: status of window {root} may leave "
                                     f"before window {window.serial} that replaces it is done")
        elif (fast.status_departed.get(older[-1].serial, 0) >= window.open_edge
              or slow.status_departed.get(older[-1].serial, 0) >= window.open_edge):
            raise ModelError(f"{scenario.name}: status of window {older[-1].serial} "
                             f"(event {window.number}) may leave after window "
                             f"{window.serial} opens")
    for window in windows:
        made_fast = window.serial in fast.status_departed
        made_slow = window.serial in slow.status_departed
        if made_fast != made_slow:
            raise ModelError(f"{scenario.name}: status of window {window.serial} "
                             f"(event {window.number}) may or may not leave")
        if not made_fast or window.serial in superseded:
            continue
        status_index[window.serial] = len(entries)
        entries.append(None)

    # RESULTS
    results = []
    visits = {}
    for index, word in enumerate(scenario.words):
        if word_type(word.data) != 0:
            continue
        fate_fast = fast.fates.get(index)
        fate_slow = slow.fates.get(index)
        if fate_fast is None or fate_slow is None:
            raise ModelError(f"{scenario.name}: track word {index} is never taken")
        kinds = {fate_fast.kind if fate_fast.departed is not None or fate_fast.kind == "dropped"
                 else "undeparted",
                 fate_slow.kind if fate_slow.departed is not None or fate_slow.kind == "dropped"
                 else "undeparted"}
        if "undeparted" in kinds:
            raise ModelError(f"{scenario.name}: track word {index} has not left by the end")
        if kinds == {"dropped"}:
            continue
        if "dropped" in kinds:
            raise ModelError(f"{scenario.name}: track word {index} may or may not be dropped "
                             "by a reset")
        if fate_fast.window != fate_slow.window:
            raise ModelError(f"{scenario.name}: track word {index} meets different windows")
        window = by_serial.get(fate_fast.window)
        track = word_track(word.data)
        event = word_event(word.data)
        seed_state = word_seed(word.data)
        late_record = result_record(KIND_LATE, event, track, 0, seed_state)
        flags = FLAG_FIGURE if word.figure else 0
        group = window.serial if window is not None else 0
        stepped_record = None
        alternate = 0
        if "stepped" in kinds:
            stepped_fast = fate_fast if fate_fast.kind == "stepped" else fate_slow
            stepped_slow = fate_slow if fate_slow.kind == "stepped" else fate_fast
            sure, unsure = stale_layers_of(window, stepped_fast, stepped_slow)
            outcome = step_track(word.data, window.registers, window, sure)
            if unsure:
                other = step_track(word.data, window.registers, window, sure | unsure)
                if other[1:3] != outcome[1:3] or (other[0] != outcome[0] and not sure):
                    raise ModelError(f"{scenario.name}: track {track} of event {window.number} "
                                     f"reads layers {sorted(unsure)} across the buffer's reopening")
            stepped_record = result_record(outcome[0], event, track, outcome[1], outcome[2])
            visits.setdefault(window.serial, set()).update(enumerate(outcome[3]))
            burst = [hit for hit in window.burst_hits
                     if (hit.layer, bin_of_hit(hit)) in set(enumerate(outcome[3]))]
            if burst:
                if len(burst) > 1:
                    raise ModelError(f"{scenario.name}: track {track} meets two burst hits")
                dropped = step_track(word.data, window.registers, window, sure, burst[0])
                alternate = result_record(dropped[0], event, track, dropped[1], dropped[2])
                if alternate != stepped_record:
                    flags |= FLAG_ALT_BURST
                else:
                    alternate = 0
        if kinds == {"late"}:
            primary = late_record
        elif kinds == {"stepped"}:
            primary = stepped_record
        else:
            if not word.late_allowed:
                raise ModelError(f"{scenario.name}: track {track} may be stepped or late")
            if flags & FLAG_ALT_BURST:
                raise ModelError(f"{scenario.name}: track {track} has two alternatives")
            primary = stepped_record
            alternate = late_record
            flags |= FLAG_ALT_LATE
        before = NO_INDEX
        after = NO_INDEX
        if window is not None and window.serial in status_index:
            status_fast = fast.status_departed[window.serial]
            status_slow = slow.status_departed[window.serial]
            early = fate_fast.departed < status_fast and fate_slow.departed < status_slow
            later = fate_fast.departed > status_fast and fate_slow.departed > status_slow
            if "stepped" in kinds or (early and not later):
                before = status_index[window.serial]
            elif later:
                after = status_index[window.serial]
            else:
                raise ModelError(f"{scenario.name}: late track {track} may leave before or "
                                 f"after the status of event {window.number}")
        results.append(Expected(1, flags, before, after, group, primary, alternate,
                                note=f"track {track} event {word_event(word.data)}"))

    # STATUS CONTENTS
    for window in windows:
        if window.serial not in status_index:
            continue
        lows = {"late": 0, "crossbar": 0}
        highs = {"late": 0, "crossbar": 0}
        flags = 0
        for item in results:
            if item.group != window.serial or item.before != status_index[window.serial]:
                continue
            kind = item.primary >> 94
            if item.flags & FLAG_ALT_LATE:
                highs["late"] += 1
            elif kind == KIND_LATE:
                lows["late"] += 1
                highs["late"] += 1
        if window.burst_hits:
            burst = len(window.burst_hits)
            lows["crossbar"] += max(0, burst - kept_at_close(window.burst_hits))
            highs["crossbar"] += burst
            flags |= FLAG_XBAR_SEEN
            covered = sum(1 for item in results
                          if item.group == window.serial and item.flags & FLAG_ALT_BURST)
            if covered != burst:
                raise ModelError(f"{scenario.name}: {covered} of {burst} burst hits are "
                                 f"seen by a track")
        if window.flood_hits:
            flood = len(window.flood_hits)
            lows["crossbar"] += max(0, flood - kept_at_close(window.flood_hits))
            highs["crossbar"] += flood
            visited = visits.get(window.serial, set())
            for hit in window.flood_hits:
                if (hit.layer, bin_of_hit(hit)) in visited:
                    raise ModelError(f"{scenario.name}: a track visits the bin of a flood hit")
        full = window.dropped_full
        for hit in window.burst_hits + window.flood_hits:
            key = (hit.layer, bin_of_hit(hit))
            if len([item for item in window.hits if (item.layer, bin_of_hit(item)) == key]) > 1:
                raise ModelError(f"{scenario.name}: a hit of a burst or flood shares its bin")
        early, missing = anomaly_counts(anomalies, window.close_edge + 250)
        low = status_record(window.number, len(window.hits), lows["crossbar"], full,
                            lows["late"], early, missing)
        high = status_record(window.number, len(window.hits), highs["crossbar"], full,
                             highs["late"], 15, 15)
        entries[status_index[window.serial]] = Expected(2, flags, NO_INDEX, NO_INDEX,
                                                        window.serial, low, high,
                                                        note=f"status event {window.number}")
    # TWIN FLOODS
    # Two floods that arrive alike in their windows, on the two layers of one bank or on
    # the other layer of another bank, must lose the same number of hits, since the layer
    # queues and the banks are one design. So must two floods whose buffers the next
    # pulse reopens at once.
    for first_edge, second_edge in scenario.twins:
        pair = [window for window in windows if window.open_edge in (first_edge, second_edge)]
        if len(pair) != 2 or any(window.serial not in status_index for window in pair):
            raise ModelError(f"{scenario.name}: twin floods at {first_edge} and {second_edge} "
                             "lack a window or a status record")
        shapes = [sorted((hit.edge - window.close_edge, hit.link) for hit in window.flood_hits)
                  for window in pair]
        layers = [{hit.layer for hit in window.flood_hits} for window in pair]
        reopened = [any(reopened_flood(windows, item) is window for item in windows)
                    for window in pair]
        if (shapes[0] != shapes[1] or len(layers[0]) != 1 or len(layers[1]) != 1
                or min(layers[0]) % 2 == min(layers[1]) % 2 or reopened[0] != reopened[1]):
            raise ModelError(f"{scenario.name}: twin floods at {first_edge} and {second_edge} "
                             "differ")
        later = entries[status_index[pair[1].serial]]
        later.flags |= FLAG_TWIN
        later.after = status_index[pair[0].serial]

    entries.extend(results)

    # TRACK NUMBERS
    outstanding = {}
    for index, word in enumerate(scenario.words):
        if word_type(word.data) != 0 or index not in fast.fates:
            continue
        track = word_track(word.data)
        begin = min(fast.takes[index], slow.takes[index])
        finish = max(fast.fates[index].departed or 0, slow.fates[index].departed or 0)
        for other_begin, other_finish in outstanding.get(track, []):
            if begin <= other_finish + 8:
                raise ModelError(f"{scenario.name}: track number {track} is reused while "
                                 "outstanding")
        outstanding.setdefault(track, []).append((begin, finish))

    return {
        "entries": entries,
        "anomalies": anomalies,
        "windows": windows,
        "fast": fast,
        "slow": slow,
        "epochs": epochs,
    }
