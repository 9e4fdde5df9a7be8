#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import kalman  # noqa: E402

SPECIAL = (0x0000, 0x0001, 0x0002, 0x00FF, 0x0100, 0x7FFF, 0x8000, 0x8001, 0xFFFE, 0xFFFF)


def word(rng, typical):
    """A 16-bit field: a corner value, a small or typical one, or any value."""
    pick = rng.random()
    if pick < 0.15:
        return rng.choice(SPECIAL)
    if pick < 0.35:
        return rng.randrange(0, 64)
    if pick < 0.70:
        return min(0xFFFF, max(0, int(rng.gauss(typical, typical / 2))))
    return rng.randrange(0, 0x10000)


def signed_word(rng, typical):
    value = word(rng, typical)
    if rng.random() < 0.5:
        value = (-value) & 0xFFFF
    return value


def step(rng):
    plane = kalman.Plane(
        word(rng, 0x8000),
        kalman.to_signed(signed_word(rng, 0x0400), 16),
        word(rng, 0x0100),
        kalman.to_signed(signed_word(rng, 0x0200), 16),
        word(rng, 0x1000),
    )
    dz = word(rng, 0x1000)
    q = word(rng, 0x0010)
    r = word(rng, 0x0010)
    pred = kalman.predict(plane, dz, q)
    s = kalman.innovation_variance(pred, r)
    if rng.random() < 0.3:
        hit = None
        coordinate = rng.randrange(0, 0x4000)
    elif rng.random() < 0.7:
        coordinate = min(0x3FFF, max(0, (pred.p >> 2) + rng.randrange(-64, 65)))
        hit = coordinate
    else:
        coordinate = rng.randrange(0, 0x4000)
        hit = coordinate
    final = kalman.update(pred, s, hit)
    fields = [
        plane.p, plane.t & 0xFFFF, plane.c00, plane.c01 & 0xFFFF, plane.c11,
        dz, kalman.dz_squared(dz), q, r, int(hit is not None), coordinate,
        pred.p, s,
        final.p, final.t & 0xFFFF, final.c00, final.c01 & 0xFFFF, final.c11,
    ]
    return "".join(f"{field:04x}" for field in fields)


def main():
    parser = argparse.ArgumentParser(description="Write random layer steps of one plane and their results from the reference model.")
    parser.add_argument("--count", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    with open(arguments.output, "w") as output:
        for _ in range(arguments.count):
            output.write(step(rng) + "\n")


if __name__ == "__main__":
    main()
