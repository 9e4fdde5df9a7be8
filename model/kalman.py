"""Bit-exact arithmetic of one layer step of the track extrapolator."""

# FORMATS
# position p    u16, one unit (a hit coordinate h stands for 4 h)
# slope t       s16, 2^-8 units per z unit
# c00           u16, units^2
# c01           s16, 2^-8 units^2 per z unit
# c11           u16, 2^-16 units^2 per z unit^2
# dz            u16, Q8.8 z units
# dz2           u16, 2^-4 z units^2
# R, S          u16, units^2
# cut           u16, Q8.8


def clamp_u16(value):
    return min(max(value, 0), 0xFFFF)


def clamp_s16(value):
    return min(max(value, -0x8000), 0x7FFF)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def dz_squared(dz):
    return min((dz * dz) >> 12, 0xFFFF)


class Plane:
    __slots__ = ("p", "t", "c00", "c01", "c11")

    def __init__(self, p, t, c00, c01, c11):
        self.p = p
        self.t = t
        self.c00 = c00
        self.c01 = c01
        self.c11 = c11

    def copy(self):
        return Plane(self.p, self.t, self.c00, self.c01, self.c11)

    def as_tuple(self):
        return (self.p, self.t, self.c00, self.c01, self.c11)


def predict(plane, dz, q):
    dz2 = dz_squared(dz)
    p = clamp_u16(plane.p + ((dz * plane.t) >> 16))
    c01 = clamp_s16(plane.c01 + ((dz * plane.c11) >> 16))
    c00 = clamp_u16(plane.c00 + ((dz * plane.c01) >> 15) + ((dz2 * plane.c11) >> 20))
    c11 = clamp_u16(plane.c11 + q)
    return Plane(p, plane.t, c00, c01, c11)


def innovation_variance(pred, r):
    return max(1, clamp_u16(pred.c00 + r))


def reciprocal(s):
    """Normalized reciprocal: 1/s = mantissa * 2^(shift - 31)."""
    assert 1 <= s <= 0xFFFF
    shift = 16 - s.bit_length()
    normalized = s << shift
    mantissa = min((1 << 31) // normalized, 0xFFFF)
    return mantissa, shift


def gains(pred, s):
    mantissa, shift = reciprocal(s)
    k0 = min((pred.c00 * mantissa) >> (15 - shift), 0xFFFF)
    k1 = clamp_s16((pred.c01 * mantissa) >> (23 - shift))
    return k0, k1


def update_covariance(pred, k0, k1):
    c00 = pred.c00 - ((k0 * pred.c00) >> 16)
    c01 = clamp_s16(pred.c01 - ((k0 * pred.c01) >> 16))
    c11 = clamp_u16(pred.c11 - ((k1 * pred.c01) >> 8))
    return c00, c01, c11


def update(pred, s, hit):
    """Kalman update with hit coordinate `hit` (14 bits), or None to keep the prediction."""
    if hit is None:
        return pred.copy()
    k0, k1 = gains(pred, s)
    c00, c01, c11 = update_covariance(pred, k0, k1)
    residual = 4 * hit - pred.p
    p = clamp_u16(pred.p + ((k0 * residual) >> 16))
    t = clamp_s16(pred.t + ((k1 * residual) >> 8))
    return Plane(p, t, c00, c01, c11)


def bin_of(x_pos, y_pos):
    return ((x_pos >> 12) << 4) | (y_pos >> 12)


def chi_numerator(hit_x, hit_y, x_pred, y_pred, sx, sy):
    dx = 4 * hit_x - x_pred
    dy = 4 * hit_y - y_pred
    return dx * dx * sy + dy * dy * sx


def gate(hits, x_pred, y_pred, sx, sy, cut):
    """Nearest passing hit of a bin word's hits [(x, y), ...] in stored order, or None."""
    best = None
    best_value = None
    bound = cut * sx * sy
    for hit_x, hit_y in hits:
        value = chi_numerator(hit_x, hit_y, x_pred, y_pred, sx, sy)
        if value * 256 > bound:
            continue
        if best_value is None or value < best_value:
            best = (hit_x, hit_y)
            best_value = value
    return best
