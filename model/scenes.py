import math

from rmu_model import APRON_HEIGHT, APRON_WIDTH


def clamp(value):
    return max(0, min(255, int(round(value))))


def pack(red, green, blue):
    return (clamp(red) << 16) | (clamp(green) << 8) | clamp(blue)


def random_colour(rng, low=20, high=235):
    return [rng.randint(low, high) for _ in range(3)]


# SHAPES
class Surface:
    def __init__(self, rng, colour=None, slope=2.0):
        self.colour = colour or random_colour(rng)
        self.gradient = [(rng.uniform(-slope, slope), rng.uniform(-slope, slope)) for _ in range(3)]

    def shade(self, x, y):
        return [base + gx * x + gy * y for base, (gx, gy) in zip(self.colour, self.gradient)]


class Wall:
    def __init__(self, rng):
        self.surface = Surface(rng, slope=0.8)
        self.horizon = rng.uniform(-4, APRON_HEIGHT + 2)
        self.tilt = rng.uniform(-0.4, 0.4)

    def covers(self, x, y):
        return y < self.horizon + self.tilt * x


class Box:
    def __init__(self, rng):
        self.surface = Surface(rng, slope=1.0)
        self.left = rng.randint(-6, APRON_WIDTH - 4)
        self.top = rng.randint(-6, APRON_HEIGHT - 3)
        self.right = self.left + rng.randint(4, 20)
        self.bottom = self.top + rng.randint(3, 12)

    def covers(self, x, y):
        return self.left <= x < self.right and self.top <= y < self.bottom


class Disc:
    def __init__(self, rng):
        self.surface = Surface(rng, slope=1.5)
        self.centre = (rng.uniform(0, APRON_WIDTH), rng.uniform(0, APRON_HEIGHT))
        self.radius = rng.uniform(2.5, 9.0)

    def covers(self, x, y):
        return math.hypot(x - self.centre[0], y - self.centre[1]) <= self.radius


class Stripes:
    def __init__(self, rng):
        self.surfaces = (Surface(rng, slope=0.5), Surface(rng, slope=0.5))
        self.period = rng.randint(3, 8)
        self.tilt = rng.choice((0.0, 0.5, 1.0, -0.7))
        self.left = rng.randint(-4, APRON_WIDTH // 2)
        self.right = self.left + rng.randint(10, 30)
        self.surface = self

    def covers(self, x, y):
        return self.left <= x < self.right

    def shade(self, x, y):
        phase = int((x + self.tilt * y) // self.period)
        return self.surfaces[phase % 2].shade(x, y)


SHAPES = (Box, Disc, Disc, Stripes, Box)


# SCENES
def scene_tile(rng, clutter=None, noise=None):
    floor = Surface(rng, slope=1.5)
    layers = []
    if rng.random() < 0.6:
        layers.append(Wall(rng))
    if clutter is None:
        clutter = rng.choice((0, 1, 1, 2, 2, 3, 4))
    for _ in range(clutter):
        layers.append(rng.choice(SHAPES)(rng))
    if noise is None:
        noise = rng.choice((1, 2, 2, 3))

    apron = []
    for y in range(APRON_HEIGHT):
        for x in range(APRON_WIDTH):
            colour = floor.shade(x, y)
            for layer in layers:
                if layer.covers(x, y):
                    colour = layer.surface.shade(x, y)
            apron.append(pack(*(channel + rng.randint(-noise, noise) for channel in colour)))
    return apron


def uniform_tile(word):
    return [word] * (APRON_WIDTH * APRON_HEIGHT)


def two_region_tile():
    return [pack(40, 60, 90) if x < 13 else pack(200, 180, 60)
            for y in range(APRON_HEIGHT) for x in range(APRON_WIDTH)]


def two_label_tile():
    # The step is small enough that both blurred columns join the dark side at reset values.
    return [pack(100, 100, 100) if x < 13 else pack(108, 108, 100)
            for y in range(APRON_HEIGHT) for x in range(APRON_WIDTH)]


def noise_tile(rng):
    return [rng.randrange(1 << 24) for _ in range(APRON_WIDTH * APRON_HEIGHT)]


def column_stripe_tile():
    return [pack(230, 230, 230) if x % 2 else pack(20, 20, 20)
            for y in range(APRON_HEIGHT) for x in range(APRON_WIDTH)]


def checkerboard_tile(square=4):
    return [pack(210, 60, 60) if (x // square + y // square) % 2 else pack(30, 90, 200)
            for y in range(APRON_HEIGHT) for x in range(APRON_WIDTH)]


def ramp_tile(slopes, offsets):
    # slopes (x, y) and offsets per channel, in quarter levels
    return [pack(*((offset * 4 + sx * x + sy * y) // 4 for offset, (sx, sy) in zip(offsets, slopes)))
            for y in range(APRON_HEIGHT) for x in range(APRON_WIDTH)]
