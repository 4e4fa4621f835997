"""Starling-FIE reference model"""

import sys
from dataclasses import dataclass

BRICK_X = 19
BRICK_Y = 19
BRICK_Z = 11
PLANE_POINTS = BRICK_X * BRICK_Y
BRICK_POINTS = PLANE_POINTS * BRICK_Z
BRICK_BEATS = (BRICK_POINTS + 1) // 2
TILE_RECORDS = 128
BRICK_COUNT_BITS = 23
ACC_BITS = 48
COUNTER_MAX = 255


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


@dataclass(frozen=True)
class Config:
    """Scale factors (16-bit signed) and spacing shift of one brick."""
    scale_x: int = 0x1000
    scale_y: int = 0x1000
    scale_z: int = 0x1000
    shift: int = 0

    @property
    def scales(self):
        return (self.scale_x, self.scale_y, self.scale_z)


RESET_CONFIG = Config()


@dataclass
class Particle:
    x: int
    y: int
    z: int
    charge: int

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF, signed(word >> 48, 16))

    def pack(self):
        return (self.x & 0xFFFF) | (self.y & 0xFFFF) << 16 | (self.z & 0xFFFF) << 32 | (self.charge & 0xFFFF) << 48

    @property
    def cell(self):
        return (self.x >> 12, self.y >> 12, self.z >> 12)

    @property
    def tile(self):
        return 2 * (self.y >> 15) + (self.x >> 15)


@dataclass
class Force:
    ident: int
    acc: tuple
    charge: int
    force: tuple

    def pack(self):
        fx, fy, fz = (value & 0xFFFFFFFF for value in self.force)
        return fx | fy << 32 | fz << 64 | (self.ident & 0xFFFFFFFF) << 96


# Spline weights of one axis
def fraction_powers(u):
    u1 = u & 0xFFF
    u2 = (u1 * u1) >> 12
    u3 = (u2 * u1) >> 12
    return u1, u2, u3


def spline(u):
    u1, u2, u3 = fraction_powers(u)
    weights = (4096 - 3 * u1 + 3 * u2 - u3,
               16384 - 6 * u2 + 3 * u3,
               4096 + 3 * u1 + 3 * u2 - 3 * u3,
               u3)
    derivatives = (-4096 + 2 * u1 - u2,
                   -4 * u1 + 3 * u2,
                   4096 + 2 * u1 - 3 * u2,
                   u2)
    return weights, derivatives


# Grid link
def grid_points(beats):
    """The brick's 3,971 potentials from the beats sent, the last one carrying grid_last."""
    points = [0] * BRICK_POINTS
    for index, beat in enumerate(beats[:BRICK_BEATS]):
        for half in range(2):
            point = 2 * index + half
            if point < BRICK_POINTS:
                points[point] = signed(beat >> (32 * half), 32)
    return points


def point_index(x, y, z):
    return x + BRICK_X * y + PLANE_POINTS * z


# Interpolation of one particle
def accumulate(points, particle):
    cx, cy, cz = particle.cell
    wx, dx = spline(particle.x)
    wy, dy = spline(particle.y)
    wz, dz = spline(particle.z)
    acc = [0, 0, 0]
    for k in range(4):
        for j in range(4):
            wyz = (wy[j] * wz[k]) >> 12
            dyz = (dy[j] * wz[k]) >> 12
            ydz = (wy[j] * dz[k]) >> 12
            for i in range(4):
                phi = points[point_index(cx + i, cy + j, cz + k)]
                ax = (phi * wx[i]) >> 12
                ddx = (phi * dx[i]) >> 12
                acc[0] += (ddx * wyz) >> 12
                acc[1] += (ax * dyz) >> 12
                acc[2] += (ax * ydz) >> 12
    return tuple(signed(value, ACC_BITS) for value in acc)


def scale_force(acc, charge, config):
    forces = []
    for value, scale in zip(acc, config.scales):
        product = (value * charge) >> 16
        forces.append(saturate((product * signed(scale, 16)) >> (16 + config.shift), 32))
    return tuple(forces)


@dataclass
class Counters:
    short: int = 0
    long: int = 0
    overflow: int = 0
    order: int = 0
    range: int = 0

    def bump(self, name):
        setattr(self, name, min(COUNTER_MAX, getattr(self, name) + 1))

    @property
    def grid_errors(self):
        return self.short | self.long << 8

    @property
    def part_errors(self):
        return self.overflow | self.order << 8 | self.range << 16


def admit(records, counters):
    """The dispatcher's drop rules, in arrival order: [(tile, index, particle)] of the accepted records."""
    taken = [0] * 4
    last_cz = [0] * 4
    accepted = []
    for word in records:
        particle = Particle.unpack(word)
        tile = particle.tile
        cz = particle.cell[2]
        if cz >= 8:
            counters.bump("range")
        elif taken[tile] and cz < last_cz[tile]:
            counters.bump("order")
        elif taken[tile] == TILE_RECORDS:
            counters.bump("overflow")
        else:
            accepted.append((tile, taken[tile], particle))
            taken[tile] += 1
            last_cz[tile] = cz
    return accepted


class Engine:
    """The block from its ports: bricks and particle lists in, force records out."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.brick_count = 0
        self.counters = Counters()

    def brick(self, grid_beats, records, config=RESET_CONFIG):
        """One brick: every grid beat sent (grid_last on the last), the records of its particle list, and its configuration."""
        if len(grid_beats) < BRICK_BEATS:
            self.counters.bump("short")
        elif len(grid_beats) > BRICK_BEATS:
            self.counters.bump("long")
        points = grid_points(grid_beats)
        forces = []
        for tile, index, particle in admit(records, self.counters):
            ident = (self.brick_count % (1 << BRICK_COUNT_BITS)) << 9 | tile << 7 | index
            acc = accumulate(points, particle)
            forces.append(Force(ident, acc, particle.charge, scale_force(acc, particle.charge, config)))
        self.brick_count += 1
        return forces


# Self-checks of the model
def _check_spline():
    for u in range(4096):
        weights, derivatives = spline(u)
        assert 24576 - 3 <= sum(weights) <= 24576 + 3, u
        assert -3 <= sum(derivatives) <= 3, u
        assert all(-32768 <= value < 32768 for value in weights + derivatives), u


def _check_linear_potential():
    slope = (1200, -700, 300)
    points = [0] * BRICK_POINTS
    for z in range(BRICK_Z):
        for y in range(BRICK_Y):
            for x in range(BRICK_X):
                points[point_index(x, y, z)] = slope[0] * x + slope[1] * y + slope[2] * z + 5000
    for word in (0x0000_7800_5400_3C00, 0x0000_1FFF_AFFF_F001):
        acc = accumulate(points, Particle.unpack(word))
        # The weights carry a factor of 6 on each axis and the derivatives a factor of 2, so the sum is 72 times the gradient.
        for value, gradient in zip(acc, slope):
            assert abs(value - 72 * gradient) <= 72 * abs(gradient) // 100 + 64, (word, acc)


def _check_drop_rules():
    counters = Counters()
    tile0 = [Particle(0x1000, 0x1000, z << 12, 1).pack() for z in (2, 1, 2, 9, 3, 0)]
    accepted = admit(tile0, counters)
    assert [particle.cell[2] for _, _, particle in accepted] == [2, 2, 3]
    assert (counters.order, counters.range) == (2, 1)
    counters = Counters()
    many = [Particle(0x9000, 0x9000, 0x3000, 1).pack()] * 130 + [Particle(0x9000, 0x9000, 0x2000, 1).pack()]
    accepted = admit(many, counters)
    assert len(accepted) == 128 and (counters.overflow, counters.order) == (2, 1)
    assert all(tile == 3 for tile, _, _ in accepted)


def _check_scaling():
    assert scale_force((1 << 47, 0, -(1 << 47)), -32768, Config(0x7FFF, 0x7FFF, -0x8000, 0)) == (-(1 << 31), 0, -(1 << 31))
    assert scale_force((-1, -1, -1), 1, RESET_CONFIG) == (-1, -1, -1)
    assert scale_force((1 << 30, 1 << 30, -(1 << 30)), 1 << 14, Config(0x1000, -0x1000, 0x1000, 15)) == (512, -512, -512)


def _check_record_layout():
    record = Force((5 << 9) | (2 << 7) | 17, (0, 0, 0), 1, (-1, 2, -3)).pack()
    assert record >> 96 == 0xB11 and record & 0xFFFFFFFF == 0xFFFFFFFF
    assert (record >> 32) & 0xFFFFFFFF == 2 and (record >> 64) & 0xFFFFFFFF == 0xFFFFFFFD


def main():
    for name, step in (("spline weights", _check_spline), ("linear potential", _check_linear_potential),
                       ("drop rules", _check_drop_rules), ("output scaling", _check_scaling),
                       ("record layout", _check_record_layout)):
        print(f"model check: {name}", flush=True)
        step()
    print("model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
