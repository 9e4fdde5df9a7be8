"""Cycle model of the hit bank at its ports, with the gate arithmetic of model/kalman.py."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import kalman  # noqa: E402

EMPTY, FILLING, CLOSING, CLOSED = range(4)
QUEUE_DEPTH = 16
CLOSE_BUDGET = 15
LATENCY = 9
CUT_RESET = 0x0900

INPUT_DEFAULTS = {
    "rst_n": 1,
    "fill_valid": 0, "fill_layer": 0, "fill_x": 0, "fill_y": 0, "fill_evt": 0, "fill_hold": 0,
    "cfg_valid": 0, "cfg_layer": 0, "cfg_data": 0,
    "evt_open": 0, "evt_open_num": 0,
    "evt_gate": 0, "evt_gate_num": 0,
    "req_valid": 0, "req_layer": 0, "req_x": 0, "req_y": 0, "req_sx": 0, "req_sy": 0,
    "req_evt": 0, "req_tag": 0,
}

OUTPUTS = ["fill_credit", "fill_full", "fill_full_parity", "evt_done", "evt_done_num", "evt_drop_late",
           "rsp_valid", "rsp_stale", "rsp_found", "rsp_x", "rsp_y", "rsp_tag"]


def hit_bin(x, y):
    return ((x >> 10) << 4) | (y >> 10)


class Entry:
    __slots__ = ("x", "y", "parity", "live")

    def __init__(self, x, y, parity, live):
        self.x = x
        self.y = y
        self.parity = parity
        self.live = live


class Layer:
    def __init__(self):
        # Buffer contents survive a reset; the written flags do not.
        self.words = [{}, {}]
        self.clear()

    def clear(self):
        self.queue = []
        self.budget = 0
        self.merge = None
        self.credit = 0
        self.written = [set(), set()]

    def queued(self, parity):
        return sum(1 for entry in self.queue if entry.live and entry.parity == parity)

    def in_flight(self, parity):
        return self.merge is not None and self.merge[2] == parity

    def stored(self, parity, bin_number):
        if bin_number not in self.written[parity]:
            return []
        return list(self.words[parity].get(bin_number, []))


class Bank:
    """Registers as seen between two edges; edge() moves to the next cycle."""

    def __init__(self):
        self.layers = [Layer(), Layer()]
        self.reset_pending = False
        self.apply_reset()
        self.cycle = 0

    def apply_reset(self):
        for layer in self.layers:
            layer.clear()
        self.state = [EMPTY, EMPTY]
        self.tag = [0, 0]
        self.late = [0, 0]
        self.slots = []
        self.cut_set = [CUT_RESET, CUT_RESET]
        self.cut_copy = [[CUT_RESET, CUT_RESET], [CUT_RESET, CUT_RESET]]
        self.inputs = dict(INPUT_DEFAULTS)
        self.pending = {}
        self.out = {name: 0 for name in OUTPUTS}

    def outputs(self):
        return dict(self.out)

    # One edge: the inputs driven in this cycle are captured, and every
    # register moves on from the values it held in this cycle.
    def edge(self, driven):
        driven = {**INPUT_DEFAULTS, **driven}
        self.cycle += 1
        if self.reset_pending:
            self.apply_reset()
            self.reset_pending = not driven["rst_n"]
            return
        self.reset_pending = not driven["rst_n"]
        held = self.inputs
        self.step(held)
        self.inputs = dict(driven)

    def step(self, held):
        layers = self.layers
        out = self.out

        # CLOSE AND REPORT
        opening = bool(held["evt_open"])
        open_number = held["evt_open_num"]
        open_parity = open_number & 1
        closing_any = CLOSING in self.state
        closing_parity = 1 if self.state[1] == CLOSING else 0
        queued = [[layer.queued(p) for p in (0, 1)] for layer in layers]
        in_flight = [[layer.in_flight(p) for p in (0, 1)] for layer in layers]
        closing_push = bool(held["fill_valid"]) and (held["fill_evt"] & 1) == closing_parity
        drained = closing_any and not held["fill_hold"] and not closing_push and all(
            queued[l][closing_parity] == 0 or layers[l].budget == 0 for l in (0, 1))
        report_old = closing_any and (opening or drained)
        report_new = opening and self.state[open_parity] == FILLING
        kill = [(report_old and closing_parity == p) or (report_new and open_parity == p) for p in (0, 1)]
        clear = [opening and open_parity == p for p in (0, 1)]
        budget_load = opening and self.state[1 - open_parity] == FILLING

        next_state = list(self.state)
        next_tag = list(self.tag)
        for p in (0, 1):
            if clear[p]:
                next_state[p] = FILLING
                next_tag[p] = open_number
            elif report_old and closing_parity == p:
                next_state[p] = CLOSED
            elif opening and self.state[p] == FILLING:
                next_state[p] = CLOSING

        # PUSH
        pushing = bool(held["fill_valid"])
        push_event = held["fill_evt"]
        accept = (next_state[push_event & 1] in (FILLING, CLOSING)
                  and next_tag[push_event & 1] == push_event)

        # GATE REQUEST, answered from the buffer as it stands now
        if held["req_valid"]:
            self.pending[self.cycle - 1 + LATENCY] = self.answer(held)

        # FILL ENGINES
        late_add = [0, 0]
        full_flags = 0
        full_parities = 0
        credits = 0
        for index, layer in enumerate(layers):
            head = layer.queue[0] if layer.queue else None
            killed = head is not None and kill[head.parity]
            over = (head is not None and head.live and self.state[head.parity] == CLOSING
                    and layer.budget == 0)
            needs = head is not None and head.live and not killed and not over
            pop = head is not None and (not needs or layer.merge is None)
            if pop and over and not killed:
                late_add[head.parity] += 1

            if layer.merge is not None:
                x, y, parity, written = layer.merge
                if not (opening and kill[parity]):
                    bin_number = hit_bin(x, y)
                    hits = layer.stored(parity, bin_number) if written else []
                    if len(hits) >= 4:
                        full_flags |= 1 << index
                        full_parities |= parity << index
                    else:
                        layer.words[parity][bin_number] = hits + [(x, y)]
                        layer.written[parity].add(bin_number)

            next_merge = None
            if pop and needs:
                next_merge = (head.x, head.y, head.parity, hit_bin(head.x, head.y) in layer.written[head.parity])

            if budget_load:
                taken = pop and needs and self.state[head.parity] == FILLING
                layer.budget = CLOSE_BUDGET - int(taken)
            elif pop and needs and self.state[head.parity] == CLOSING:
                layer.budget -= 1

            if pop:
                layer.queue.pop(0)
            for entry in layer.queue:
                if kill[entry.parity]:
                    entry.live = False
            if pushing and held["fill_layer"] == index:
                assert len(layer.queue) < QUEUE_DEPTH, "queue overrun: credits not kept"
                layer.queue.append(Entry(held["fill_x"], held["fill_y"], push_event & 1, accept))
            for p in (0, 1):
                if clear[p]:
                    layer.written[p] = set()
            layer.merge = next_merge
            credits |= int(pop) << index

        # DROP RECORDS AND REPORT SLOTS
        refused = [int(pushing and not accept and (push_event & 1) == p) for p in (0, 1)]
        remaining = [queued[0][p] + queued[1][p]
                     + (int(in_flight[0][p]) + int(in_flight[1][p]) + refused[p] if opening else 0)
                     for p in (0, 1)]

        def record(p):
            return (self.tag[p], self.late[p], remaining[p])

        reports = []
        if report_old:
            reports.append(record(closing_parity))
        if report_new:
            reports.append(record(open_parity))
        for p in (0, 1):
            self.late[p] = min(255, (0 if clear[p] else self.late[p]) + late_add[p])
        self.state = next_state
        self.tag = next_tag

        out["fill_credit"] = credits
        out["fill_full"] = full_flags
        out["fill_full_parity"] = full_parities
        out["evt_done"] = 0
        if self.slots:
            number, late, rest = self.slots.pop(0)
            out["evt_done"] = 1
            out["evt_done_num"] = number
            out["evt_drop_late"] = min(255, late + rest)
        self.slots.extend(reports)
        assert len(self.slots) <= 2, "report slots overrun"

        # CUTS: a copy loads the set as it was before this edge's write
        if held["evt_gate"]:
            self.cut_copy[held["evt_gate_num"] & 1] = list(self.cut_set)
        if held["cfg_valid"]:
            self.cut_set[held["cfg_layer"]] = held["cfg_data"]

        # RESPONSE PORT
        response = self.pending.pop(self.cycle, None)
        out["rsp_valid"] = 0
        if response is not None:
            out["rsp_valid"] = 1
            out.update(response)

    def answer(self, held):
        layer = held["req_layer"]
        parity = held["req_evt"] & 1
        response = {"rsp_tag": held["req_tag"], "rsp_stale": 1, "rsp_found": 0, "rsp_x": 0, "rsp_y": 0}
        if self.state[parity] != CLOSED or self.tag[parity] != held["req_evt"]:
            return response
        response["rsp_stale"] = 0
        hits = self.layers[layer].stored(parity, kalman.bin_of(held["req_x"], held["req_y"]))
        cut = self.cut_copy[parity][layer]
        best = kalman.gate(hits, held["req_x"], held["req_y"], held["req_sx"], held["req_sy"], cut)
        if best is not None:
            response.update(rsp_found=1, rsp_x=best[0], rsp_y=best[1])
        return response
