import random

import trex_model as tm

LINKS = 4
SHARE = 8          # one masked hit for every 8 hits of a window
FEWEST = 12        # masked hits of a window with few hits or none
NEAR = 24          # most edges between a masked hit and the hit that it copies


def bin_limits(coordinate):
    low = coordinate & ~0x3FF
    return low, low + 0x3FF


class MaskedHits:
    """Hits with bit 28 set, which release 1.4 drops at the link as if it had been idle.

    They draw from a generator of their own, after every other hit of the run is placed,
    so the rest of the run is the same as the base run's. Each link still carries at most
    one hit every second edge.
    """

    def __init__(self, run):
        self.scenario = run.scenario
        self.rng = random.Random(run.seed + 14000)
        self.base = list(run.scenario.hits)
        self.busy = [set() for _ in range(LINKS)]
        for hit in self.base:
            hit.reserved = 0
            self.busy[hit.link].add(hit.edge)
        self.added = []

    def free(self, edge, link):
        return edge >= 0 and all(edge + delta not in self.busy[link] for delta in (-1, 0, 1))

    def add(self, edge, link, layer, x, y):
        if not self.free(edge, link):
            raise tm.ModelError(f"{self.scenario.name}: masked hit slot {edge} link {link} is taken")
        self.busy[link].add(edge)
        hit = tm.Hit(edge, link, layer, x, y, reserved=1)
        self.scenario.hits.append(hit)
        self.added.append(hit)
        return hit

    def free_link(self, edge, links=range(LINKS)):
        choices = [link for link in links if self.free(edge, link)]
        return self.rng.choice(choices) if choices else None

    def near(self, x, y, reach=6):
        """A point of the same bin within reach of (x, y)."""
        x_low, x_high = bin_limits(x)
        y_low, y_high = bin_limits(y)
        return (min(max(x + self.rng.randint(-reach, reach), x_low), x_high),
                min(max(y + self.rng.randint(-reach, reach), y_low), y_high))

    def anywhere(self):
        return self.rng.randrange(tm.LAYERS), self.rng.randrange(1 << 14), self.rng.randrange(1 << 14)

    # MIXING

    def mix(self, windows):
        """Masked hits in every window: copies of its hits, in their bins, on the same edge
        over another link or a few edges away, a share at random, and one on each side of
        its pulse."""
        for window in windows:
            stop = window.close_edge
            if stop is None:
                stop = min([low for low, _ in self.scenario.resets if low > window.open_edge]
                           + [self.scenario.end])
            own = [hit for hit in self.base if window.open_edge <= hit.edge < stop]
            for edge in (window.open_edge - 1, window.open_edge):
                link = self.free_link(edge)
                if link is not None:
                    self.add(edge, link, *self.anywhere())
            for _ in range(max(FEWEST, len(own) // SHARE)):
                draw = self.rng.random()
                if own and draw < 0.6:
                    copied = self.rng.choice(own)
                    edge = copied.edge
                    if draw >= 0.3:
                        edge += self.rng.randint(-NEAR, NEAR)
                    layer = copied.layer
                    x, y = self.near(copied.x, copied.y)
                else:
                    edge = self.rng.randrange(window.open_edge, stop)
                    layer, x, y = self.anywhere()
                for _ in range(4):
                    link = self.free_link(edge)
                    if link is not None:
                        self.add(edge, link, layer, x, y)
                        break
                    edge += 1

    # DIRECTED

    def link_only(self, link, first, stop, aimed=()):
        """Masked hits on every second edge of one link from first to stop, the first ones
        at the given points, the rest at random."""
        aimed = list(aimed)
        for edge in range(first, stop, 2):
            if aimed:
                layer, x, y = aimed.pop(0)
            else:
                layer, x, y = self.anywhere()
            self.add(edge, link, layer, x, y)
        if aimed:
            raise tm.ModelError(f"{self.scenario.name}: {len(aimed)} aimed masked hits left over")
