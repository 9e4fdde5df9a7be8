"""Building blocks of the bench stimulus: hit slots, track seeds and aimed hits."""

import math

import kalman
import trex_model as tm


class HitSlots:
    """Edges and links for hits, at rates that no queue of the design can overflow.

    A link carries a hit at most every second edge, a layer gets at most one hit in any
    two edges, so its queue drains as fast as it fills, and a bank gets at most two hits
    in one edge.
    """

    def __init__(self, rng):
        self.rng = rng
        self.link_edges = [set() for _ in range(4)]
        self.layer_edges = [set() for _ in range(tm.LAYERS)]
        self.bank_count = {}

    def free(self, edge, link, layer):
        if any(edge + delta in self.link_edges[link] for delta in (-1, 0, 1)):
            return False
        if any(edge + delta in self.layer_edges[layer] for delta in (-1, 0, 1)):
            return False
        return self.bank_count.get((edge, layer // 2), 0) < 2

    def take(self, edge, link, layer):
        self.link_edges[link].add(edge)
        self.layer_edges[layer].add(edge)
        self.bank_count[(edge, layer // 2)] = self.bank_count.get((edge, layer // 2), 0) + 1

    def place(self, layer, first, last):
        for _ in range(2000):
            edge = self.rng.randint(first, last)
            link = self.rng.randrange(4)
            if self.free(edge, link, layer):
                self.take(edge, link, layer)
                return edge, link
        raise tm.ModelError(f"no hit slot for layer {layer} in {first}..{last}")


def seed_planes(seed, registers):
    x_pos, x_slope, y_pos, y_slope = seed
    x = kalman.Plane(x_pos, kalman.to_signed(x_slope, 16), registers[0x20], 0, registers[0x21])
    y = kalman.Plane(y_pos, kalman.to_signed(y_slope, 16), registers[0x20], 0, registers[0x21])
    return x, y


def predict_layer(planes, registers, layer):
    x, y = planes
    dz = registers[0x00 + layer]
    q = registers[0x08 + layer]
    r = registers[0x10 + layer]
    x_pred = kalman.predict(x, dz, q)
    y_pred = kalman.predict(y, dz, q)
    return (x_pred, y_pred,
            kalman.innovation_variance(x_pred, r), kalman.innovation_variance(y_pred, r))


def update_layer(prediction, hit):
    x_pred, y_pred, s_x, s_y = prediction
    if hit is None:
        return kalman.update(x_pred, s_x, None), kalman.update(y_pred, s_y, None)
    return kalman.update(x_pred, s_x, hit[0]), kalman.update(y_pred, s_y, hit[1])


def bin_range(position):
    low = (position >> 12) << 10
    return low, low + 1023


def hit_near(position, offset, low, high):
    return min(max((position + offset) // 4, low), high)


def aimed_hits(rng, prediction, registers, layer, mode):
    """Hits in the predicted bin of a track, passing or failing its cut as the mode asks."""
    x_pred, y_pred, s_x, s_y = prediction
    cut = registers[0x18 + layer] / 256.0
    x_low, x_high = bin_range(x_pred.p)
    y_low, y_high = bin_range(y_pred.p)
    sigma_x = math.sqrt(s_x)
    sigma_y = math.sqrt(s_y)
    reach = math.sqrt(max(cut, 0.01))
    hits = []

    def make(scale):
        angle = rng.uniform(0, 2 * math.pi)
        dx = int(scale * reach * sigma_x * math.cos(angle))
        dy = int(scale * reach * sigma_y * math.sin(angle))
        return (hit_near(x_pred.p, dx, x_low, x_high), hit_near(y_pred.p, dy, y_low, y_high))

    if mode == "pass":
        hits.append(make(rng.uniform(0.0, 0.6)))
    elif mode == "choice":
        for _ in range(rng.randint(2, 3)):
            hits.append(make(rng.uniform(0.0, 0.8)))
        if rng.random() < 0.5:
            hits.append(make(rng.uniform(1.5, 3.0)))
    elif mode == "fail":
        for _ in range(rng.randint(1, 2)):
            hits.append(make(rng.uniform(1.5, 4.0)))
    return hits


def random_seed(rng, slope=600):
    return (rng.randint(6000, 59000), rng.randint(-slope, slope) & 0xFFFF,
            rng.randint(6000, 59000), rng.randint(-slope, slope) & 0xFFFF)


def choose_mode(rng, weights=(0.25, 0.35, 0.2, 0.2)):
    draw = rng.random()
    for mode, weight in zip(("none", "pass", "choice", "fail"), weights):
        if draw < weight:
            return mode
        draw -= weight
    return "fail"
