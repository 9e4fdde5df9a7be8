#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import kalman  # noqa: E402

PERIOD = 432        # cycles between windows
GATE_DELAY = 30     # gate pulse after the next window opens
MUST_STEP = 0
MUST_BE_LATE = 1
EITHER = 2
DROPPED_OR_EITHER = 3   # in flight at a reset: no record after it

# Response modes of the bank model
NO_HIT = 0
HIT = 1
STALE = 2
MISSING = 3
WRONG_TAG = 4


class Configuration:
    def __init__(self):
        self.dz = [0x1000] * 8
        self.q = [0x0000] * 8
        self.r = [0x0010] * 8
        self.seed_c00 = 0x0100
        self.seed_c11 = 0x1000

    def copy(self):
        other = Configuration()
        other.dz = list(self.dz)
        other.q = list(self.q)
        other.r = list(self.r)
        other.seed_c00 = self.seed_c00
        other.seed_c11 = self.seed_c11
        return other

    def write(self, address, value):
        kind, layer = address >> 3, address & 7
        if kind == 0:
            self.dz[layer] = value
        elif kind == 1:
            self.q[layer] = value
        elif kind == 2:
            self.r[layer] = value
        elif address == 0x20:
            self.seed_c00 = value
        elif address == 0x21:
            self.seed_c11 = value


def response(request, stale_share):
    """The bank answer, a function of the request alone."""
    rng = random.Random(hash(request))
    event, layer, x, y, sx, sy = request
    pick = rng.random()
    if pick < stale_share:
        mode = rng.choice((STALE, MISSING, WRONG_TAG))
    elif pick < stale_share + 0.3:
        mode = NO_HIT
    else:
        mode = HIT
    hit_x = min(0x3FFF, max(0, (x >> 2) + rng.randrange(-40, 41)))
    hit_y = min(0x3FFF, max(0, (y >> 2) + rng.randrange(-40, 41)))
    return mode, hit_x, hit_y


def step_track(seed, configuration, event, stale_share, requests):
    x = kalman.Plane(seed[0], kalman.to_signed(seed[1], 16), configuration.seed_c00, 0, configuration.seed_c11)
    y = kalman.Plane(seed[2], kalman.to_signed(seed[3], 16), configuration.seed_c00, 0, configuration.seed_c11)
    mask = 0
    stale = False
    for layer in range(8):
        dz, q, r = configuration.dz[layer], configuration.q[layer], configuration.r[layer]
        x_pred = kalman.predict(x, dz, q)
        y_pred = kalman.predict(y, dz, q)
        sx = kalman.innovation_variance(x_pred, r)
        sy = kalman.innovation_variance(y_pred, r)
        request = (event, layer, x_pred.p, y_pred.p, sx, sy)
        mode, hit_x, hit_y = response(request, stale_share)
        requests[request] = (mode, hit_x, hit_y)
        if mode == HIT:
            mask |= 1 << layer
            x = kalman.update(x_pred, sx, hit_x)
            y = kalman.update(y_pred, sy, hit_y)
        else:
            stale |= mode in (STALE, MISSING, WRONG_TAG)
            x = x_pred
            y = y_pred
    kind = 2 if stale else 0
    return (kind, mask, x.p, x.t & 0xFFFF, y.p, y.t & 0xFFFF)


def random_seed(rng):
    return (rng.randrange(0x2000, 0xE000), rng.randrange(-0x300, 0x300) & 0xFFFF,
            rng.randrange(0x2000, 0xE000), rng.randrange(-0x300, 0x300) & 0xFFFF)


def random_configuration_writes(rng):
    writes = []
    for layer in range(8):
        writes.append((0x00 + layer, rng.randrange(0x0800, 0x2000)))
        writes.append((0x08 + layer, rng.choice((0, rng.randrange(0, 0x40)))))
        writes.append((0x10 + layer, rng.choice((0, rng.randrange(1, 0x80)))))
        writes.append((0x18 + layer, rng.randrange(0, 0x10000)))
    writes.append((0x20, rng.randrange(0x40, 0x400)))
    writes.append((0x21, rng.randrange(0x400, 0x2000)))
    writes.append((0x2A, rng.randrange(0, 0x10000)))
    return writes


class Case:
    """Timed actions of the top, seeds with their expected records, bank answers, status records."""

    def __init__(self, rng):
        self.rng = rng
        self.actions = []
        self.tracks = []
        self.statuses = []
        self.requests = {}
        self.writes = []
        self.number = 0
        self.phase = 0

    def write(self, start, writes):
        for offset, (address, value) in enumerate(writes):
            self.actions.append((start + offset, "C", address, value))
            self.writes.append((start + offset, address, value))

    def copy_at(self, gate_time):
        """The set that a gate driven at gate_time loads: the writes driven before it, since the last reset."""
        configuration = Configuration()
        resets = [time for time, kind, _, _ in self.actions if kind == "R" and time < gate_time]
        since = max(resets, default=-1)
        for time, address, value in sorted(self.writes, key=lambda item: item[0]):
            if since < time < gate_time:
                configuration.write(address, value)
        return configuration

    def seed(self, event, outcome, release, result=None):
        seed = random_seed(self.rng)
        self.tracks.append([self.number, event, seed, outcome, result, release, self.phase])
        self.number += 1
        return seed

    def event(self, event, open_time, gate_time, count, stale_share, late_count, stray_at=None):
        """An event with count seeds, gated at gate_time (None: never)."""
        self.actions.append((open_time, "O", event, 0))
        if gate_time is None:
            return
        self.actions.append((gate_time, "G", event, 0))
        configuration = self.copy_at(gate_time)
        for position in range(count):
            if late_count is None:
                outcome = EITHER
            else:
                outcome = MUST_STEP if position < count - late_count else MUST_BE_LATE
            seed = random_seed(self.rng)
            result = step_track(seed, configuration, event, stale_share, self.requests)
            self.tracks.append([self.number, event, seed, outcome, result, open_time + 10, self.phase])
            self.number += 1
            if position == stray_at:
                self.seed(9, MUST_BE_LATE, open_time + 10)
        self.statuses.append((event, -1 if late_count is None else late_count, self.phase))

    def save(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        self.actions.sort(key=lambda item: item[0])
        with open(folder / "actions.txt", "w") as output:
            for time, kind, first, second in self.actions:
                output.write(f"{kind} {time} {first} {second}\n")
        with open(folder / "tracks.txt", "w") as output:
            for number, event, seed, outcome, result, release, phase in self.tracks:
                if result is None:
                    result = (1, 0, seed[0], seed[1], seed[2], seed[3])
                output.write(f"{number} {event} {release} {seed[0]} {seed[1]} {seed[2]} {seed[3]} {outcome} "
                             f"{result[0]} {result[1]} {result[2]} {result[3]} {result[4]} {result[5]} {phase}\n")
        with open(folder / "requests.txt", "w") as output:
            for (event, layer, x, y, sx, sy), (mode, hit_x, hit_y) in self.requests.items():
                output.write(f"{event} {layer} {x} {y} {sx} {sy} {mode} {hit_x} {hit_y}\n")
        with open(folder / "statuses.txt", "w") as output:
            for event, late, phase in self.statuses:
                output.write(f"{event} {late} {phase}\n")


def traffic(case):
    """Full, overrun, stale and stalled events, with configuration writes around each gate."""
    rng = case.rng

    # Seeds before the first window are returned late.
    for _ in range(2):
        case.seed(12, MUST_BE_LATE, 20)
    case.write(30, random_configuration_writes(rng))

    # Events: number, seeds, share of stale answers, expected late count (None:
    # not checked). The stray seed of event 9 among event 1's takes a slot's
    # issue edge in the first round, so event 1 can step only 23 seeds.
    plan = [
        (0, 24, 0.0, 0),
        (1, 26, 0.0, 3),
        (2, 24, 0.15, 0),
        (3, 20, 0.0, None),
        (4, 0, 0.0, 0),
    ]
    first_open = 200
    for index, (event, count, stale_share, late_count) in enumerate(plan):
        open_time = first_open + index * PERIOD
        gate_time = open_time + PERIOD + GATE_DELAY
        last = index + 1 == len(plan)
        # New values for the next event, a DZ write on the edge before the
        # gate (in the copy) and a Q write with the gate (not in it).
        case.write(open_time + 100, random_configuration_writes(rng)[:12])
        case.write(gate_time - 1, [(0x00 + index % 8, rng.randrange(0x0800, 0x2000))])
        case.write(gate_time, [(0x08 + index % 8, rng.randrange(1, 0x40))])
        case.event(event, open_time, None if last else gate_time, count, stale_share, late_count,
                   stray_at=5 if event == 1 else None)
        if event == 3:
            case.actions.append((gate_time + 150, "S", gate_time + 450, 0))
    case.actions.append((first_open + len(plan) * PERIOD + 300, "E", 0, 0))


def reset(case):
    """A reset while an event is stepping, then a full event from the first cycle after it."""
    rng = case.rng
    case.write(30, random_configuration_writes(rng))
    case.event(0, 200, 200 + PERIOD + GATE_DELAY, 24, 0.0, 0)
    case.actions.append((200 + PERIOD, "O", 1, 0))
    for track in case.tracks:
        track[3] = DROPPED_OR_EITHER
    case.statuses.clear()
    reset_time = 200 + PERIOD + GATE_DELAY + 100
    reset_cycles = 12
    case.actions.append((reset_time, "R", reset_cycles, 0))

    # The engine leaves reset one edge after rst_n rises, so the first cycle
    # after it is reset_time + reset_cycles + 1.
    case.phase = 1
    first = reset_time + reset_cycles + 1
    case.write(first, random_configuration_writes(rng))
    case.event(5, first, first + PERIOD + GATE_DELAY, 24, 0.0, 0)
    case.actions.append((first + PERIOD, "O", 6, 0))
    case.actions.append((first + 2 * PERIOD, "O", 7, 0))
    case.statuses.append((6, 0, 1))
    case.actions.append((first + 2 * PERIOD + 300, "E", 0, 0))


def main():
    parser = argparse.ArgumentParser(description="Write a case for the engine testbench and the records the reference model expects.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scenario", choices=("traffic", "reset"), default="traffic")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    case = Case(random.Random(arguments.seed))
    {"traffic": traffic, "reset": reset}[arguments.scenario](case)
    case.save(pathlib.Path(arguments.folder))


if __name__ == "__main__":
    main()
