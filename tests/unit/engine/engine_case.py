#!/usr/bin/env python3
"""Write a scenario for the engine testbench and the results the reference model expects."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("folder")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    folder = pathlib.Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)

    actions = []
    tracks = []
    statuses = []
    requests = {}
    register_set = Configuration()
    number = 0

    def add_writes(start, writes):
        for offset, (address, value) in enumerate(writes):
            actions.append((start + offset, "C", address, value))
            register_set_log.append((start + offset, address, value))

    register_set_log = []

    def copy_at(gate_time):
        """The set as a gate driven at gate_time loads it: writes driven strictly before."""
        configuration = Configuration()
        for time, address, value in sorted(register_set_log, key=lambda item: item[0]):
            if time < gate_time:
                configuration.write(address, value)
        return configuration

    # Seeds before the first window are returned late.
    for _ in range(2):
        tracks.append([number, 12, random_seed(rng), MUST_BE_LATE, None, 20])
        number += 1

    add_writes(30, random_configuration_writes(rng))

    # Events: number, tracks, share of stale answers, expected late count (None: not checked).
    # The stray seed of event 9 among event 1's takes a slot's issue edge in
    # the first round, so event 1 can step only 23 tracks.
    plan = [
        (0, 24, 0.0, 0),
        (1, 26, 0.0, 3),
        (2, 24, 0.15, 0),
        (3, 20, 0.0, None),
        (4, 0, 0.0, 0),
    ]
    first_open = 200
    stall = None
    for index, (event, count, stale_share, late_count) in enumerate(plan):
        open_time = first_open + index * PERIOD
        gate_time = open_time + PERIOD + GATE_DELAY
        actions.append((open_time, "O", event, 0))
        if index + 1 < len(plan):
            actions.append((gate_time, "G", event, 0))
        # New values for the next event, a DZ write on the edge before the gate
        # (in the copy) and a Q write with the gate (not in it).
        add_writes(open_time + 100, random_configuration_writes(rng)[:12])
        add_writes(gate_time - 1, [(0x00 + index % 8, rng.randrange(0x0800, 0x2000))])
        add_writes(gate_time, [(0x08 + index % 8, rng.randrange(1, 0x40))])
        configuration = copy_at(gate_time)
        for position in range(count):
            if late_count is None:
                expect = EITHER
            else:
                expect = MUST_STEP if position < count - late_count else MUST_BE_LATE
            seed = random_seed(rng)
            result = step_track(seed, configuration, event, stale_share, requests)
            tracks.append([number, event, seed, expect, result, open_time + 10])
            number += 1
            if event == 1 and position == 5:
                tracks.append([number, 9, random_seed(rng), MUST_BE_LATE, None, open_time + 10])
                number += 1
        if index + 1 < len(plan):
            statuses.append((event, -1 if late_count is None else late_count))
        if event == 3:
            stall = (gate_time + 150, gate_time + 450)
    last_open = first_open + (len(plan) - 1) * PERIOD
    actions.append((last_open + PERIOD + 300, "E", 0, 0))
    actions.append((stall[0], "S", stall[1], 0))
    actions.sort(key=lambda item: item[0])

    with open(folder / "actions.txt", "w") as output:
        for time, kind, first, second in actions:
            output.write(f"{kind} {time} {first} {second}\n")
    with open(folder / "tracks.txt", "w") as output:
        for track in tracks:
            number, event, seed, expect, result, release = track
            if result is None:
                result = (1, 0, seed[0], seed[1], seed[2], seed[3])
            output.write(f"{number} {event} {release} {seed[0]} {seed[1]} {seed[2]} {seed[3]} {expect} "
                         f"{result[0]} {result[1]} {result[2]} {result[3]} {result[4]} {result[5]}\n")
    with open(folder / "requests.txt", "w") as output:
        for (event, layer, x, y, sx, sy), (mode, hit_x, hit_y) in requests.items():
            output.write(f"{event} {layer} {x} {y} {sx} {sy} {mode} {hit_x} {hit_y}\n")
    with open(folder / "statuses.txt", "w") as output:
        for event, late in statuses:
            output.write(f"{event} {late}\n")


if __name__ == "__main__":
    main()
