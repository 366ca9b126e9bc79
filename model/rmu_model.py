#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

# PACKETS
TILE_TYPE = 0xA5
CONFIG_TYPE = 0xC3
TILE_WIDTH = 32
TILE_HEIGHT = 16
APRON_WIDTH = TILE_WIDTH + 2
APRON_HEIGHT = TILE_HEIGHT + 2
PIXELS = TILE_WIDTH * TILE_HEIGHT
APRON_PIXELS = APRON_WIDTH * APRON_HEIGHT
TILE_WORDS = 1 + APRON_PIXELS
CONFIG_WORDS = 3
LABEL_WORDS = PIXELS // 2
OUTPUT_WORDS = 1 + LABEL_WORDS

# SEGMENTATION
WEIGHT_LEVELS = 64
THRESHOLD_MAX = 511
DIRECTIONS = ((1, 0), (0, 1), (1, 1), (-1, 1))  # E, S, SE, SW

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_FOLDER = REPOSITORY / "tests" / "cases"


@dataclass(frozen=True)
class Config:
    k: int = 256
    min_size: int = 8
    gain_r: int = 16
    gain_g: int = 16
    gain_b: int = 16


@dataclass(frozen=True)
class Edge:
    index: int
    direction: int
    other: int
    weight: int

    @property
    def edge_id(self):
        return (self.index << 2) | self.direction


@dataclass
class Segmentation:
    labels: list
    edges: list
    sorted_edges: list
    rejected: list
    merges: int
    absorbed: int

    @property
    def regions(self):
        return len(set(self.labels))


@dataclass
class TileResult:
    tile_id: int
    config: Config
    apron: list
    segmentation: Segmentation


@dataclass
class StreamResult:
    words: int
    tiles: list
    malformed: int
    configs: int
    open_words: int


# MERGE RULE
def reciprocal(size):
    if size < 32:
        return 4096 // size
    shift = size.bit_length() - 5
    return (4096 // (size >> shift)) >> shift


def threshold(weight, size, k):
    return min(THRESHOLD_MAX, 8 * weight + ((k * reciprocal(size)) >> 9))


# PREPROCESSING
def apply_gain(value, gain):
    return min(255, (value * gain) >> 4)


def split_pixel(word):
    return (word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF


def preprocess(apron, config):
    gains = (config.gain_r, config.gain_g, config.gain_b)
    scaled = [tuple(apply_gain(channel, gain) for channel, gain in zip(split_pixel(word), gains))
              for word in apron]

    kernel = ((1, 2, 1), (2, 4, 2), (1, 2, 1))
    smoothed = []
    for y in range(TILE_HEIGHT):
        for x in range(TILE_WIDTH):
            sums = [0, 0, 0]
            for dy in range(3):
                for dx in range(3):
                    pixel = scaled[(y + dy) * APRON_WIDTH + x + dx]
                    for channel in range(3):
                        sums[channel] += kernel[dy][dx] * pixel[channel]
            smoothed.append(tuple((total + 8) >> 4 for total in sums))
    return smoothed


def tile_edges(smoothed):
    edges = []
    for index in range(PIXELS):
        y, x = divmod(index, TILE_WIDTH)
        for direction, (dx, dy) in enumerate(DIRECTIONS):
            nx = x + dx
            ny = y + dy
            if not (0 <= nx < TILE_WIDTH and ny < TILE_HEIGHT):
                continue
            other = ny * TILE_WIDTH + nx
            distance = sum(abs(a - b) for a, b in zip(smoothed[index], smoothed[other]))
            edges.append(Edge(index, direction, other, min(WEIGHT_LEVELS - 1, distance >> 2)))
    return edges


def sort_edges(edges):
    counts = [0] * WEIGHT_LEVELS
    for edge in edges:
        counts[edge.weight] += 1

    offsets = []
    total = 0
    for count in counts:
        offsets.append(total)
        total += count

    ordered = [None] * len(edges)
    for edge in edges:
        ordered[offsets[edge.weight]] = edge
        offsets[edge.weight] += 1
    return ordered


# UNION-FIND
class Regions:
    def __init__(self, k):
        self.parent = list(range(PIXELS))
        self.size = [1] * PIXELS
        self.threshold = [threshold(0, 1, k)] * PIXELS

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        if self.size[first] < self.size[second]:
            first, second = second, first
        self.parent[second] = first
        self.size[first] += self.size[second]
        return first

    def labels(self):
        first_pixel = {}
        return [first_pixel.setdefault(self.find(index), index) for index in range(PIXELS)]


def segment(apron, config):
    edges = tile_edges(preprocess(apron, config))
    ordered = sort_edges(edges)
    regions = Regions(config.k)

    # union pass
    rejected = []
    merges = 0
    for edge in ordered:
        a = regions.find(edge.index)
        b = regions.find(edge.other)
        if a == b:
            continue
        level = 8 * edge.weight
        if level <= regions.threshold[a] and level <= regions.threshold[b]:
            root = regions.join(a, b)
            regions.threshold[root] = threshold(edge.weight, regions.size[root], config.k)
            merges += 1
        else:
            rejected.append(edge)

    # absorb pass
    absorbed = 0
    for edge in rejected:
        a = regions.find(edge.index)
        b = regions.find(edge.other)
        if a != b and (regions.size[a] < config.min_size or regions.size[b] < config.min_size):
            regions.join(a, b)
            absorbed += 1

    return Segmentation(regions.labels(), edges, ordered, rejected, merges, absorbed)


# OUTPUT PACKING
def label_words(labels):
    return [labels[2 * j] | (labels[2 * j + 1] << 16) for j in range(LABEL_WORDS)]


def output_packet(tile_id, labels):
    return [tile_id & 0xFFFF] + label_words(labels)


# RECEIVER
def config_from_packet(packet):
    first = packet[1]
    second = packet[2]
    return Config(k=first & 0xFFF,
                  min_size=(first >> 16) & 0x3FF,
                  gain_r=second & 0xFF,
                  gain_g=(second >> 8) & 0xFF,
                  gain_b=(second >> 16) & 0xFF)


def good_tile(packet):
    if len(packet) != TILE_WORDS:
        return False
    return all(word >> 24 == 0 for word in packet[1:])


def run_stream(words):
    shadow = Config()
    tiles = []
    malformed = 0
    configs = 0
    packet = []
    for data, last in words:
        packet.append(data)
        if not last:
            continue

        packet_type = packet[0] >> 24
        if packet_type == TILE_TYPE and good_tile(packet):
            apron = packet[1:]
            tiles.append(TileResult(packet[0] & 0xFFFF, shadow, apron, segment(apron, shadow)))
        elif packet_type == CONFIG_TYPE and len(packet) == CONFIG_WORDS:
            shadow = config_from_packet(packet)
            configs += 1
        else:
            malformed += 1
        packet = []

    return StreamResult(len(words), tiles, malformed, configs, len(packet))


def expected_words(result):
    words = []
    for tile in result.tiles:
        words += output_packet(tile.tile_id, tile.segmentation.labels)
    return words


# HEX FILES
def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_input(path):
    return [(value & 0xFFFFFFFF, value >> 32) for value in read_hex(path)]


def case_path(case, suffix):
    given = Path(case)
    if given.suffix == ".hex":
        return given.with_name(given.name.split(".")[0] + suffix)
    return CASE_FOLDER / (case + suffix)


# COMMAND LINE
def summary(case):
    result = run_stream(read_input(case_path(case, ".in.hex")))
    print(f"{case}: {result.words} words, {len(result.tiles)} good tiles, "
          f"{result.malformed} malformed packets, {result.configs} configurations accepted")
    if result.open_words:
        print(f"  {result.open_words} words after the last tlast are not a packet")

    print("  tile    k     min   gains        merges  rejected  absorbed  regions")
    for tile in result.tiles:
        config = tile.config
        segmentation = tile.segmentation
        gains = f"{config.gain_r} {config.gain_g} {config.gain_b}"
        print(f"  0x{tile.tile_id:04x}  {config.k:<5} {config.min_size:<5} {gains:<12} "
              f"{segmentation.merges:<7} {len(segmentation.rejected):<9} "
              f"{segmentation.absorbed:<9} {segmentation.regions}")

    expected = case_path(case, ".exp.hex")
    if expected.exists():
        same = read_hex(expected) == expected_words(result)
        print(f"  {expected.name}: {'matches' if same else 'DIFFERS'}")
        return 0 if same else 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Sarpsborg-RMU reference model")
    parser.add_argument("case", help="case name in tests/cases, or a path to NAME.in.hex")
    arguments = parser.parse_args()
    return summary(arguments.case)


if __name__ == "__main__":
    sys.exit(main())
