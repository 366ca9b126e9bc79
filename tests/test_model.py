import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_cases  # noqa: E402
import rmu_model as model  # noqa: E402
import scenes  # noqa: E402
import slice_cycles  # noqa: E402

CASES = Path(__file__).resolve().parent / "cases"


def stream_of(*packets):
    words = []
    for packet in packets:
        words += packet
    return model.run_stream(words)


def scene(seed, clutter=2):
    return scenes.scene_tile(random.Random(seed), clutter=clutter)


# MERGE RULE
@pytest.mark.parametrize("size, value", [(1, 4096), (31, 132), (40, 102), (512, 8)])
def test_reciprocal_examples(size, value):
    assert model.reciprocal(size) == value


def test_reciprocal_never_rises():
    values = [model.reciprocal(size) for size in range(1, 1024)]
    assert all(later <= earlier for earlier, later in zip(values, values[1:]))


def test_threshold_saturates():
    assert model.threshold(0, 1, 256) == 511
    assert model.threshold(63, 512, 4095) == 511
    assert model.threshold(55, 512, 4095) == 8 * 55 + 63
    assert model.threshold(57, 512, 4095) == 511
    assert model.threshold(0, 1, 0) == 0
    assert model.threshold(5, 512, 256) == 40 + 4


# PREPROCESSING
def test_gains_saturate():
    assert model.apply_gain(200, 255) == 255
    assert model.apply_gain(255, 16) == 255
    assert model.apply_gain(100, 24) == 150
    assert model.apply_gain(17, 8) == 8
    assert model.apply_gain(255, 0) == 0
    smoothed = model.preprocess(scenes.uniform_tile(0x204060), model.Config(gain_r=255, gain_g=255, gain_b=64))
    assert set(smoothed) == {(255, 255, 255)}


def test_smoothing_rounds_half_up():
    apron = [0] * model.APRON_PIXELS
    apron[1 * model.APRON_WIDTH + 1] = 0x020204
    smoothed = model.preprocess(apron, model.Config())
    assert smoothed[0] == (1, 1, 1)     # 4 * 2 + 8 = 16 and 4 * 4 + 8 = 24, both >> 4
    assert smoothed[1] == (0, 0, 1)     # 2 * 2 + 8 = 12 and 2 * 4 + 8 = 16


def test_edge_count():
    edges = model.tile_edges(model.preprocess(scene(1), model.Config()))
    assert len(edges) == 1906
    assert [sum(edge.direction == code for edge in edges) for code in range(4)] == [496, 480, 465, 465]


def test_sort_is_stable():
    ordered = model.segment(scene(2), model.Config()).sorted_edges
    keys = [(edge.weight, edge.index, edge.direction) for edge in ordered]
    assert keys == sorted(keys)


# SEGMENTATION
def test_uniform_tile_is_one_label():
    labels = model.segment(scenes.uniform_tile(0x5080A0), model.Config()).labels
    assert labels == [0] * model.PIXELS


def test_two_region_tile_gives_two_labels():
    labels = model.segment(scenes.two_label_tile(), model.Config()).labels
    assert labels == [0 if index % 32 < 13 else 13 for index in range(model.PIXELS)]


def test_blurred_columns_absorbed_below_min_size():
    apron = scenes.two_region_tile()
    assert len(set(model.segment(apron, model.Config()).labels)) == 4
    labels = model.segment(apron, model.Config(min_size=17)).labels
    assert labels == [0 if index % 32 < 12 else 12 for index in range(model.PIXELS)]


def test_min_size_above_tile_merges_everything():
    labels = model.segment(scene(3, clutter=4), model.Config(min_size=1023)).labels
    assert labels == [0] * model.PIXELS


def test_label_is_lowest_index_of_region():
    labels = model.segment(scene(4, clutter=4), model.Config(k=40)).labels
    for index, label in enumerate(labels):
        assert label <= index and labels[label] == label


# RECEIVER AND CONFIGURATION
def test_configuration_applies_from_next_tile_only():
    first = scene(5)
    second = scene(6)
    config = model.Config(k=30, min_size=2, gain_r=12, gain_g=20, gain_b=16)
    result = stream_of(gen_cases.tile_packet(1, first), gen_cases.config_packet(config),
                       gen_cases.tile_packet(2, second))
    assert [tile.config for tile in result.tiles] == [model.Config(), config]
    assert result.tiles[1].segmentation.labels == model.segment(second, config).labels
    assert result.tiles[1].segmentation.labels != model.segment(second, model.Config()).labels
    assert result.configs == 1 and result.malformed == 0


@pytest.mark.parametrize("words", [2, 1, 4, 5])
def test_malformed_configuration_changes_nothing(words):
    drastic = gen_cases.config_words(model.Config(k=0, min_size=0, gain_r=255))
    packet = gen_cases.packet((drastic + [0, 0])[:words])
    apron = scene(7)
    result = stream_of(packet, gen_cases.tile_packet(3, apron))
    assert result.malformed == 1 and result.configs == 0
    assert result.tiles[0].config == model.Config()
    assert result.tiles[0].segmentation.labels == model.segment(apron, model.Config()).labels


def test_configuration_ignores_spare_bits():
    config = model.Config(k=4095, min_size=1023, gain_r=1, gain_g=2, gain_b=3)
    result = stream_of(gen_cases.config_packet(config, spare=(0xFC00F000, 0xFF000000)),
                       gen_cases.tile_packet(4, scene(8)))
    assert result.tiles[0].config == config


def test_malformed_packets_are_counted_and_skipped():
    apron = scene(9)
    top_byte = list(apron)
    top_byte[611] |= 0x01000000
    tile = gen_cases.tile_packet(5, apron)
    result = stream_of(gen_cases.cut(tile, 612), gen_cases.extend(tile, [0]),
                       gen_cases.tile_packet(6, top_byte), gen_cases.packet([0x12000000, 0]),
                       gen_cases.packet([model.TILE_TYPE << 24]), gen_cases.tile_packet(7, apron, spare=0xEE))
    assert result.malformed == 5
    assert [tile.tile_id for tile in result.tiles] == [7]


def test_output_packing():
    labels = list(range(model.PIXELS))
    words = model.output_packet(0xBEEF, labels)
    assert len(words) == 257
    assert words[0] == 0xBEEF
    assert words[1] == 0x00010000 and words[256] == (511 << 16) | 510


# TESTBENCH CASES
def test_case_files_regenerate_exactly(tmp_path):
    for name, build in gen_cases.CASES.items():
        gen_cases.write_case(tmp_path, name, build())
        for suffix in (".in.hex", ".exp.hex", ".meta.hex"):
            assert (tmp_path / f"{name}{suffix}").read_text() == (CASES / f"{name}{suffix}").read_text(), \
                f"{name}{suffix} differs from a fresh run of model/gen_cases.py"


def test_config_case_changes_are_visible():
    result = model.run_stream(model.read_input(CASES / "config.in.hex"))
    for before, after in zip(result.tiles, result.tiles[1:]):
        if after.config != before.config:
            assert after.segmentation.labels != model.segment(after.apron, before.config).labels


def test_parity_tile_keeps_most_pixels_in_one_bank():
    segmentation = model.segment(scenes.ramp_tile(*gen_cases.PARITY_RAMP), model.Config())
    banks = [set() for _ in range(model.PIXELS)]
    for position, edge in enumerate(segmentation.sorted_edges):
        banks[edge.index].add(position & 1)
    assert sum(len(pixel) == 1 for pixel in banks) >= 340


def test_step_tiles_depend_on_the_top_weight_bucket(monkeypatch):
    tiles = model.run_stream(model.read_input(CASES / "extremes.in.hex")).tiles
    steps = [tile for tile in tiles if tile.config in gen_cases.STEP_SETTINGS]
    assert [tile.config for tile in steps] == list(gen_cases.STEP_SETTINGS)

    # the sort without its last bucket, as when the edge count misses the weight-63 edges
    sort_edges = model.sort_edges
    monkeypatch.setattr(model, "sort_edges", lambda edges: [edge for edge in sort_edges(edges) if edge.weight < 63])
    for tile in steps:
        assert model.segment(tile.apron, tile.config).labels != tile.segmentation.labels


# CYCLE MODEL
@pytest.mark.parametrize("slots", [4, 16])
@pytest.mark.parametrize("case", list(gen_cases.CASES))
def test_slot_engine_labels_match_model(case, slots):
    for tile in model.run_stream(model.read_input(CASES / f"{case}.in.hex")).tiles:
        for root_sharing in (False, True):
            slice_cycles.run_tile(tile, slots, root_sharing)


def test_slot_engine_check_catches_a_lost_broadcast(monkeypatch):
    class NoBroadcast(slice_cycles.Engine):
        def merge(self, first, second):
            root = super().merge(first, second)
            self.broadcast = ()
            return root

    monkeypatch.setattr(slice_cycles, "Engine", NoBroadcast)
    tile = model.run_stream(model.read_input(CASES / "workload.in.hex")).tiles[0]
    with pytest.raises(AssertionError, match="stale root at commit"):
        slice_cycles.run_tile(tile, 8, False)
