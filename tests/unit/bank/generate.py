#!/usr/bin/env python3
"""Writes the stimulus and expected ports of every bank unit test, cycle by cycle."""

import argparse
import random
from pathlib import Path

import bank_model
from bank_model import Bank, hit_bin

STIMULUS_FIELDS = [
    ("rst_n", 1), ("fill_valid", 1), ("fill_layer", 1), ("fill_x", 14), ("fill_y", 14), ("fill_evt", 4),
    ("fill_hold", 1), ("cfg_valid", 1), ("cfg_layer", 1), ("cfg_data", 16),
    ("evt_open", 1), ("evt_open_num", 4), ("evt_gate", 1), ("evt_gate_num", 4),
    ("req_valid", 1), ("req_layer", 1), ("req_x", 16), ("req_y", 16), ("req_sx", 16), ("req_sy", 16),
    ("req_evt", 4), ("req_tag", 4),
]

EXPECTED_FIELDS = [
    ("check", 1), ("fill_credit", 2), ("fill_full", 2), ("fill_full_parity", 2), ("evt_done", 1), ("evt_done_num", 4),
    ("evt_drop_late", 8), ("rsp_valid", 1), ("rsp_stale", 1), ("rsp_found", 1), ("rsp_x", 14),
    ("rsp_y", 14), ("rsp_tag", 4),
]


def pack(fields, values):
    word = 0
    for name, width in fields:
        value = values.get(name, 0)
        assert 0 <= value < (1 << width), (name, value)
        word = (word << width) | value
    return word


class Driver:
    """Drives the model cycle by cycle and keeps the credits a sender would."""

    def __init__(self):
        self.bank = Bank()
        self.stimulus = []
        self.expected = []
        self.credits = [16, 16]
        self.responses = []
        self.reports = []
        self.full_drops = []
        self.last_request = -10
        self.in_reset = True
        self.reset(4)

    @property
    def now(self):
        return len(self.stimulus)

    def cycle(self, **driven):
        outputs = self.bank.outputs()
        checked = self.now >= 2
        self.expected.append({"check": int(checked), **outputs})
        if outputs["rsp_valid"]:
            self.responses.append(dict(outputs, cycle=self.now))
        if outputs["evt_done"]:
            self.reports.append((outputs["evt_done_num"], outputs["evt_drop_late"]))
        for layer in (0, 1):
            if (outputs["fill_full"] >> layer) & 1:
                self.full_drops.append((layer, (outputs["fill_full_parity"] >> layer) & 1))
        if driven.get("fill_valid"):
            assert self.credits[driven.get("fill_layer", 0)] > 0, "hit sent without a credit"
            self.credits[driven.get("fill_layer", 0)] -= 1
        if driven.get("req_valid"):
            assert self.now - self.last_request >= 2, "requests closer than two cycles"
            self.last_request = self.now
        self.stimulus.append({**bank_model.INPUT_DEFAULTS, **driven})
        self.bank.edge(driven)
        # A credit can be spent in the cycle it arrives.
        for layer in (0, 1):
            if (self.bank.outputs()["fill_credit"] >> layer) & 1:
                self.credits[layer] += 1

    def idle(self, count=1):
        for _ in range(count):
            self.cycle()

    def reset(self, count):
        # The sender's credits and the bank's queues both restart.
        for _ in range(count):
            self.cycle(rst_n=0)
        self.idle(2)
        self.credits = [16, 16]

    def hit(self, layer, x, y, event, **more):
        self.cycle(fill_valid=1, fill_layer=layer, fill_x=x, fill_y=y, fill_evt=event, **more)

    def open(self, number, **more):
        self.cycle(evt_open=1, evt_open_num=number, **more)

    def gate(self, number, **more):
        self.cycle(evt_gate=1, evt_gate_num=number, **more)

    def request(self, layer, x, y, sx, sy, event, tag, **more):
        self.cycle(req_valid=1, req_layer=layer, req_x=x, req_y=y, req_sx=sx, req_sy=sy,
                   req_evt=event, req_tag=tag, **more)

    def drain(self, count=48):
        self.idle(count)

    def answers(self, since):
        return [response for response in self.responses if response["cycle"] >= since]

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "stimulus.hex", "w") as stream:
            for values in self.stimulus:
                stream.write(f"{pack(STIMULUS_FIELDS, values):036x}\n")
        with open(folder / "expected.hex", "w") as stream:
            for values in self.expected:
                stream.write(f"{pack(EXPECTED_FIELDS, values):016x}\n")
        (folder / "cycles").write_text(f"{len(self.stimulus)}\n")


def coordinates(bin_x, bin_y, low_x, low_y):
    return (bin_x << 10) | low_x, (bin_y << 10) | low_y


def prediction(hit_x, hit_y, dx=0, dy=0):
    return 4 * hit_x + dx, 4 * hit_y + dy


# SCENARIOS
# Each returns its driver and checks the intent of the case against the
# model, so that a model that drifted from the rules would fail here.

def scenario_four_hits():
    drive = Driver()
    hits = [coordinates(5, 9, 100, 200), coordinates(5, 9, 130, 190),
            coordinates(5, 9, 90, 260), coordinates(5, 9, 400, 500)]
    fifth = coordinates(5, 9, 101, 201)
    drive.open(2)
    for x, y in hits:
        drive.hit(0, x, y, 2)
        drive.idle(3)
    # The fifth hit comes with the open, so its full-bin drop is decided at
    # the edge that reports the event.
    drive.hit(0, *fifth, 2, evt_open=1, evt_open_num=3)
    drive.drain()
    assert drive.reports[-1] == (2, 0) and drive.full_drops == [(0, 0)], (drive.reports, drive.full_drops)
    drive.gate(2)
    start = drive.now
    x, y = hits[1]
    drive.request(0, *prediction(x, y, 3, -2), 40, 40, 2, 1)
    drive.idle(2)
    x, y = fifth
    drive.request(0, *prediction(x, y), 30, 30, 2, 2)
    drive.idle(2)
    x, y = hits[3]
    drive.request(0, *prediction(x, y, 2000, 0), 10, 10, 2, 3)
    drive.idle(2)
    drive.request(0, *prediction(*hits[2], 1, 1), 65535, 65535, 2, 4)
    drive.idle(2)
    drive.request(1, *prediction(*hits[2], 1, 1), 100, 100, 2, 5)
    drive.drain(16)
    answers = drive.answers(start)
    assert [(a["rsp_found"], a["rsp_x"], a["rsp_y"]) for a in answers[:2]] == [
        (1, *hits[1]), (1, *hits[0])], answers
    assert answers[2]["rsp_found"] == 0 and answers[3]["rsp_found"] == 1
    assert answers[4]["rsp_found"] == 0 and answers[4]["rsp_stale"] == 0
    return drive


def scenario_bin_reuse():
    drive = Driver()
    first = [coordinates(3, 3, 10 + 7 * i, 20 + 5 * i) for i in range(4)]
    other = coordinates(12, 1, 50, 60)
    drive.open(4)
    for x, y in first:
        drive.hit(1, x, y, 4)
        drive.idle()
    drive.hit(1, *other, 4)
    drive.idle(10)
    drive.open(5)
    drive.drain()
    drive.gate(4)
    drive.idle(4)
    drive.open(6)
    drive.idle(2)
    later = coordinates(3, 3, 300, 301)
    drive.hit(1, *later, 6)
    drive.drain()
    drive.open(7)
    drive.drain()
    drive.gate(6)
    start = drive.now
    drive.request(1, *prediction(*first[0]), 50, 50, 6, 7)
    drive.idle(2)
    drive.request(1, *prediction(*later, 4, 4), 50, 50, 6, 8)
    drive.idle(2)
    drive.request(1, *prediction(*other), 50, 50, 6, 9)
    drive.drain(16)
    answers = drive.answers(start)
    assert answers[0]["rsp_found"] == 0 and answers[0]["rsp_stale"] == 0
    assert (answers[1]["rsp_found"], answers[1]["rsp_x"], answers[1]["rsp_y"]) == (1, *later)
    assert answers[2]["rsp_found"] == 0
    return drive


def scenario_back_to_back():
    # Hits in consecutive cycles, then two hits at the same distance from the
    # prediction, where the one stored first must win.
    drive = Driver()
    same = coordinates(7, 7, 500, 500)
    first = coordinates(7, 7, 490, 510)
    second = coordinates(7, 7, 510, 490)
    drive.open(8)
    drive.hit(0, *same, 8)
    drive.hit(0, *same, 8)
    drive.hit(1, *first, 8)
    drive.hit(0, *coordinates(7, 7, 501, 499), 8)
    drive.hit(1, *second, 8)
    drive.hit(1, *coordinates(7, 7, 900, 100), 8)
    drive.idle(2)
    drive.open(9)
    drive.drain()
    assert drive.reports[-1] == (8, 0) and not drive.full_drops
    drive.gate(8)
    start = drive.now
    drive.request(0, *prediction(*same, 1, 1), 200, 200, 8, 0)
    drive.idle()
    drive.request(1, *prediction(*same), 1000, 1000, 8, 1)
    drive.idle()
    drive.request(1, *prediction(*same, 8, -8), 1000, 1500, 8, 2)
    drive.drain(16)
    answers = drive.answers(start)
    assert [(a["rsp_x"], a["rsp_y"]) for a in answers] == [same, first, second], answers
    return drive


def scenario_stale():
    drive = Driver()
    x, y = coordinates(1, 2, 3, 4)
    drive.request(0, *prediction(x, y), 10, 10, 0, 1)
    drive.idle(2)
    drive.open(10)
    drive.hit(0, x, y, 10)
    drive.request(0, *prediction(x, y), 10, 10, 10, 2)
    drive.idle(6)
    drive.open(11)
    drive.request(0, *prediction(x, y), 10, 10, 10, 3)
    drive.idle()
    drive.request(0, *prediction(x, y), 10, 10, 10, 4)
    drive.drain()
    drive.gate(10)
    start = drive.now
    drive.request(0, *prediction(x, y), 10, 10, 10, 5)
    drive.idle(2)
    drive.request(0, *prediction(x, y), 10, 10, 12, 6)
    drive.idle(2)
    drive.request(0, *prediction(x, y), 10, 10, 11, 7)
    drive.idle(2)
    drive.request(0, *prediction(x, y), 10, 10, 2, 8)
    drive.drain(16)
    answers = drive.answers(start)
    assert [a["rsp_stale"] for a in answers] == [0, 1, 1, 1]
    assert all(a["rsp_stale"] for a in drive.answers(0)[:3])
    return drive


def scenario_close_rule():
    # Hits as fast as credits allow, with the open in the cycle that spends
    # the last credit, leave sixteen hits of the event queued at the close:
    # fifteen are written and the newest is dropped.
    drive = Driver()
    drive.open(1)
    sent = []

    def send(**more):
        x, y = coordinates(len(sent) % 16, len(sent) // 16, 40, 40)
        sent.append((x, y))
        drive.hit(0, x, y, 1, **more)

    while len(sent) < 20 or drive.credits[0]:
        if drive.credits[0]:
            send()
        else:
            drive.idle()
    while not drive.credits[0]:
        drive.idle()
    send(evt_open=1, evt_open_num=2)
    drive.drain()
    done = [report for report in drive.reports if report[0] == 1]
    assert done == [(1, 1)], drive.reports
    drive.gate(1)
    start = drive.now
    for tag, (x, y) in enumerate(sent[-3:]):
        drive.request(0, *prediction(x, y), 16, 16, 1, tag)
        drive.idle()
    drive.drain(16)
    answers = drive.answers(start)
    assert [a["rsp_found"] for a in answers] == [1, 1, 0], answers
    return drive


def scenario_late_and_forced():
    drive = Driver()
    drive.open(3)
    for i in range(6):
        drive.hit(i % 2, *coordinates(i, 0, 1, 1), 3)
    drive.open(4)
    drive.hit(0, *coordinates(0, 0, 2, 2), 3)
    drive.hit(1, *coordinates(0, 0, 2, 2), 9)
    drive.drain()
    drive.hit(0, *coordinates(0, 0, 3, 3), 3)
    for i in range(12):
        drive.hit(0, *coordinates(1, 1, i, i), 4)
    drive.open(5)
    drive.open(7)
    drive.open(9)
    drive.idle(3)
    drive.open(10)
    drive.drain()
    numbers = [report[0] for report in drive.reports]
    assert numbers == [3, 4, 5, 7, 9], drive.reports
    start = drive.now
    drive.request(0, 0, 0, 1, 1, 9, 1)
    drive.idle()
    drive.request(0, 0, 0, 1, 1, 7, 2)
    drive.drain(16)
    assert [a["rsp_stale"] for a in drive.answers(start)] == [0, 1]
    return drive


def scenario_cuts():
    # A write taken in the cycle of a gate pulse reaches only later events.
    drive = Driver()
    hit = coordinates(2, 2, 100, 100)
    drive.open(6)
    drive.hit(0, *hit, 6)
    drive.hit(1, *hit, 6)
    drive.open(7)
    drive.hit(0, *hit, 7)
    drive.hit(1, *hit, 7)
    drive.drain()
    drive.cycle(cfg_valid=1, cfg_layer=0, cfg_data=0x0100)
    drive.gate(6, cfg_valid=1, cfg_layer=1, cfg_data=0x0040)
    start = drive.now
    drive.request(0, *prediction(*hit, 12, 0), 64, 64, 6, 0)
    drive.idle()
    drive.request(1, *prediction(*hit, 12, 0), 64, 64, 6, 1)
    drive.idle()
    drive.open(8)
    drive.drain()
    drive.cycle(cfg_valid=1, cfg_layer=0, cfg_data=0x0900)
    drive.gate(7)
    drive.request(0, *prediction(*hit, 12, 0), 64, 64, 7, 2)
    drive.idle()
    drive.request(1, *prediction(*hit, 12, 0), 64, 64, 7, 3)
    drive.drain(16)
    answers = drive.answers(start)
    assert [a["rsp_found"] for a in answers] == [0, 1, 1, 0], answers
    return drive


def scenario_reset():
    # A reset in mid-traffic, traffic in the cycle that releases it (ignored),
    # and an open, a hit and a request in the first cycle that is taken.
    drive = Driver()
    hit = coordinates(9, 9, 9, 9)
    drive.open(1)
    for _ in range(10):
        drive.hit(0, *hit, 1)
    drive.open(2)
    drive.request(0, *prediction(*hit), 100, 100, 1, 1)
    drive.idle()
    drive.cycle(rst_n=0, fill_valid=1, fill_layer=1, fill_x=5, fill_y=5, fill_evt=2)
    drive.last_request = drive.now - 2
    drive.cycle(rst_n=0, req_valid=1, req_layer=0, req_x=4, req_y=4, req_sx=1, req_sy=1, req_evt=1)
    drive.last_request = drive.now - 2
    drive.open(5, fill_valid=1, fill_layer=1, fill_x=7, fill_y=7, fill_evt=5,
               req_valid=1, req_layer=0, req_x=0, req_y=0, req_sx=1, req_sy=1, req_evt=1, req_tag=9)
    drive.credits = [16, 16]
    drive.last_request = drive.now - 2
    first = drive.now
    drive.open(3, fill_valid=1, fill_layer=0, fill_x=hit[0], fill_y=hit[1], fill_evt=3,
               req_valid=1, req_layer=0, req_x=0, req_y=0, req_sx=1, req_sy=1, req_evt=1, req_tag=2)
    drive.open(4)
    drive.drain()
    drive.gate(3)
    start = drive.now
    drive.request(0, *prediction(*hit), 100, 100, 3, 3)
    drive.drain(16)
    assert [a["rsp_tag"] for a in drive.answers(first - 12)] == [2, 3], drive.answers(first - 12)
    assert drive.answers(first)[0]["rsp_stale"] == 1
    assert drive.answers(start)[0]["rsp_found"] == 1
    assert [report[0] for report in drive.reports] == [3], drive.reports
    return drive


def scenario_hold():
    # While fill_hold is high the closing event waits, so its hit that comes
    # after the layer queues have drained is still written. An open during a
    # close ends it, and a hit of the closing event that comes with that open
    # is counted in the closing event's record.
    drive = Driver()
    drive.open(1)
    drive.hit(0, *coordinates(1, 1, 10, 10), 1)
    drive.open(2, fill_hold=1)
    for _ in range(12):
        drive.cycle(fill_hold=1)
    late_hit = coordinates(2, 2, 20, 20)
    drive.hit(1, *late_hit, 1)
    drive.drain()
    assert [report for report in drive.reports if report[0] == 1] == [(1, 0)], drive.reports
    drive.gate(1)
    start = drive.now
    drive.request(1, *prediction(*late_hit), 16, 16, 1, 3)
    drive.drain(16)
    assert drive.answers(start)[0]["rsp_found"] == 1
    drive.hit(0, *coordinates(3, 3, 30, 30), 2)
    drive.open(3, fill_hold=1)
    for _ in range(6):
        drive.cycle(fill_hold=1)
    drive.hit(1, *coordinates(4, 4, 40, 40), 2, evt_open=1, evt_open_num=4)
    drive.drain()
    assert [report for report in drive.reports if report[0] == 2] == [(2, 1)], drive.reports
    return drive


def scenario_full_count():
    # Every full-bin drop of one event is flagged with its buffer.
    drive = Driver()
    drive.open(5)
    for index in range(300):
        while not drive.credits[0]:
            drive.idle()
        drive.hit(0, *coordinates(7, 7, index, index), 5)
    drive.open(6)
    drive.drain()
    assert drive.reports[-1] == (5, 0) and drive.full_drops == [(0, 1)] * 296, (drive.reports, len(drive.full_drops))
    return drive


def scenario_random(seed):
    # Random traffic on every port: hits crowded into a few bins, opens at
    # random spacing with missing, doubled and repeated numbers, cut writes,
    # requests near stored hits and resets in mid-traffic.
    rng = random.Random(seed)
    drive = Driver()
    event = rng.randrange(16)
    closed_events = [event, event]
    next_open = drive.now + rng.randrange(1, 8)
    pending_gates = []
    bins = [(rng.randrange(16), rng.randrange(16)) for _ in range(20)]
    hits_of = {number: [] for number in range(16)}
    hold_until = 0
    for _ in range(6000):
        driven = {}
        if drive.now == next_open:
            if rng.random() < 0.08:
                event = (event + rng.choice([0, 2, 3, 15])) % 16
            else:
                closed_events.append(event)
                pending_gates.append((drive.now + 40, event))
                event = (event + 1) % 16
            hits_of[event] = []
            driven.update(evt_open=1, evt_open_num=event)
            next_open = drive.now + rng.choice([3, 20, 60, 120, 150, 200, 250, 300])
            hold_until = drive.now + rng.choice([0, 0, 2, 6, 14])
        if drive.now < hold_until:
            driven.update(fill_hold=1)
        if pending_gates and pending_gates[0][0] <= drive.now:
            driven.update(evt_gate=1, evt_gate_num=pending_gates.pop(0)[1])
        layer = rng.randrange(2)
        if rng.random() < 0.45 and drive.credits[layer]:
            bin_x, bin_y = rng.choice(bins)
            x, y = coordinates(bin_x, bin_y, rng.randrange(1024), rng.randrange(1024))
            if hits_of[event] and rng.random() < 0.15:
                x, y = rng.choice(hits_of[event])
            hit_event = event if rng.random() < 0.93 else rng.randrange(16)
            hits_of[hit_event].append((x, y))
            driven.update(fill_valid=1, fill_layer=layer, fill_x=x, fill_y=y, fill_evt=hit_event)
        if rng.random() < 0.02:
            driven.update(cfg_valid=1, cfg_layer=rng.randrange(2), cfg_data=rng.choice(
                [0x0900, 0x0400, 0x2000, rng.randrange(1 << 16)]))
        if drive.now - drive.last_request >= 2 and rng.random() < 0.4:
            chance = rng.random()
            target = closed_events[-1] if chance < 0.75 else closed_events[-2] if chance < 0.85 else rng.randrange(16)
            if hits_of[target] and rng.random() < 0.85:
                x, y = rng.choice(hits_of[target])
                spread = rng.choice([4, 40, 400])
                px = min(max(4 * x + rng.randrange(-spread, spread), 0), 0xFFFF)
                py = min(max(4 * y + rng.randrange(-spread, spread), 0), 0xFFFF)
            else:
                px, py = rng.randrange(1 << 16), rng.randrange(1 << 16)
            sx = rng.choice([1, rng.randrange(1, 64), rng.randrange(1, 4096), rng.randrange(1, 1 << 16)])
            sy = rng.choice([1, rng.randrange(1, 64), rng.randrange(1, 4096), rng.randrange(1, 1 << 16)])
            driven.update(req_valid=1, req_layer=rng.randrange(2), req_x=px, req_y=py, req_sx=sx, req_sy=sy,
                          req_evt=target, req_tag=rng.randrange(16))
        if rng.random() < 0.002:
            for _ in range(rng.randrange(1, 4)):
                drive.cycle(rst_n=0)
            drive.credits = [16, 16]
            drive.last_request = drive.now - 2
            pending_gates.clear()
            next_open = max(next_open, drive.now + 1)
            continue
        drive.cycle(**driven)
    drive.drain()
    found = sum(response["rsp_found"] for response in drive.responses)
    fresh = sum(1 - response["rsp_stale"] for response in drive.responses)
    assert found > 100 and fresh > 400 and len(drive.reports) > 20, (found, fresh, len(drive.reports))
    return drive


SCENARIOS = {
    "four_hits": scenario_four_hits,
    "bin_reuse": scenario_bin_reuse,
    "back_to_back": scenario_back_to_back,
    "stale": scenario_stale,
    "close_rule": scenario_close_rule,
    "late_and_forced": scenario_late_and_forced,
    "hold": scenario_hold,
    "full_count": scenario_full_count,
    "cuts": scenario_cuts,
    "reset": scenario_reset,
    "random_1": lambda: scenario_random(1),
    "random_2": lambda: scenario_random(2),
    "random_3": lambda: scenario_random(3),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    for name in arguments.names or SCENARIOS:
        drive = SCENARIOS[name]()
        drive.write(arguments.folder / name)
        print(f"{name}: {drive.now} cycles, {len(drive.responses)} responses, {len(drive.reports)} reports")


if __name__ == "__main__":
    main()
