# Wave packer reference model checks

import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
MODEL = ROOT / "model" / "wave_packer_model.py"
sys.path.insert(0, str(MODEL.parent))

import wave_packer_model as model  # noqa: E402


def summary(wave):
    records = [(triangle.slots, "".join(str(int(flag)) for flag in triangle.first_use),
                int(triangle.degenerate)) for triangle in wave.triangles]
    return wave.vertices, records, wave.first_tri, int(wave.draw_end)


def run_case(name, **limits):
    draws = model.read_case(CASES / name)
    return draws, model.pack(draws, **limits)


def split_by_draw(waves):
    groups = [[]]
    for wave in waves:
        groups[-1].append(wave)
        if wave.draw_end:
            groups.append([])
    assert groups[-1] == [], "stream ends inside a draw"
    return groups[:-1]


def next_triangle_fits(wave, corners, tag_depth, vlimit, tlimit):
    window = set(wave.vertices[max(0, wave.vert_count - tag_depth):])
    fresh = set(corners) - window
    return wave.vert_count + len(fresh) <= vlimit and wave.tri_count + 1 <= tlimit


def check_wave_slots(wave, tag_depth):
    allocated = 0
    for triangle in wave.triangles:
        before = allocated
        corners = [wave.vertices[slot] for slot in triangle.slots]
        for slot, used_first, index in zip(triangle.slots, triangle.first_use, corners):
            reachable = wave.vertices[max(0, before - tag_depth):allocated]
            if used_first:
                assert slot == allocated, "slots are not allocated in order of first use"
                assert index not in reachable, "a reusable vertex was allocated again"
                allocated += 1
            else:
                assert slot < allocated, "corner reuses a slot that is not allocated yet"
                assert slot >= before - tag_depth, "corner reuses a slot outside the window"
                highest = max(s for s in range(allocated) if wave.vertices[s] == index)
                assert slot == highest, "corner does not reuse the highest slot of its index"
        assert triangle.degenerate == (len(set(corners)) < 3)
        assert triangle.valid
    assert allocated == wave.vert_count, "a vertex has no first-use corner"


def check_stream(draws, waves, tag_depth, vlimit, tlimit):
    groups = split_by_draw(waves)
    assert len(groups) == len(draws)
    for draw, group in zip(draws, groups):
        expected = [tuple(draw[3 * n:3 * n + 3]) for n in range(len(draw) // 3)]
        if not expected:
            assert [summary(wave) for wave in group] == [([], [], 0, 1)]
            continue

        # rebuild triangles through the slots
        rebuilt = []
        for wave in group:
            assert wave.tri_count >= 1
            assert wave.vert_count <= vlimit and wave.tri_count <= tlimit
            assert wave.first_tri == len(rebuilt)
            rebuilt += [tuple(wave.vertices[slot] for slot in triangle.slots)
                        for triangle in wave.triangles]
            check_wave_slots(wave, tag_depth)
        assert rebuilt == expected

        # check every closed wave was full
        for wave, following in zip(group, group[1:]):
            corners = [following.vertices[slot] for slot in following.triangles[0].slots]
            assert not next_triangle_fits(wave, corners, tag_depth, vlimit, tlimit)
        assert [wave.draw_end for wave in group] == [False] * (len(group) - 1) + [True]


def random_draws(seed, count=12):
    generator = random.Random(seed)
    draws = []
    for _ in range(count):
        length = generator.choice([0, 1, 2, 3, 4, 5, 30, 61, 150, 400])
        pool = generator.choice([4, 40, 120, 100000])
        draw = []
        while len(draw) < length:
            if draw and generator.random() < 0.5:
                draw.append(draw[-generator.randint(1, min(len(draw), 70))])
            else:
                draw.append(generator.randrange(pool))
        draws.append(draw)
    return draws


SETTINGS = [(64, 64, 64), (32, 64, 64), (40, 64, 64), (48, 50, 20), (56, 64, 3),
            (6, 6, 2), (6, 16, 8), (8, 24, 64), (32, 48, 64), (64, 6, 64), (100, 64, 64),
            (32, 64, 2)]


# Hand-worked cases

def test_basic_case():
    draws, waves = run_case("basic.txt")
    assert [summary(wave) for wave in waves] == [
        ([0, 1, 2, 3, 4], [((0, 1, 2), "111", 0), ((2, 1, 3), "001", 0), ((2, 3, 4), "001", 0)], 0, 1),
        ([7, 8], [((0, 0, 1), "101", 1)], 0, 1),
        ([], [], 0, 1),
    ]
    check_stream(draws, waves, 64, 64, 64)


def test_triangle_limit_case():
    draws, waves = run_case("triangle_limit.txt", vlimit=6, tlimit=2)
    assert [summary(wave) for wave in waves] == [
        ([0, 1, 2, 3, 4, 5], [((0, 1, 2), "111", 0), ((3, 4, 5), "111", 0)], 0, 0),
        ([6, 7, 8], [((0, 1, 2), "111", 0)], 2, 1),
    ]
    check_stream(draws, waves, 64, 6, 2)


def test_vertex_limit_case():
    draws, waves = run_case("vertex_limit.txt", vlimit=6, tlimit=4)
    assert [summary(wave) for wave in waves] == [
        ([0, 1, 2, 3, 4], [((0, 1, 2), "111", 0), ((2, 3, 4), "011", 0)], 0, 0),
        ([4, 5, 6, 0, 1, 2], [((0, 1, 2), "111", 0), ((3, 4, 5), "111", 0)], 2, 1),
        ([9], [((0, 0, 0), "100", 1), ((0, 0, 0), "000", 1), ((0, 0, 0), "000", 1)], 0, 1),
    ]
    check_stream(draws, waves, 64, 6, 4)


def test_short_draws_case():
    draws, waves = run_case("short_draws.txt")
    assert [summary(wave) for wave in waves] == [
        ([], [], 0, 1),
        ([], [], 0, 1),
        ([1, 2, 3], [((0, 1, 2), "111", 0)], 0, 1),
        ([], [], 0, 1),
    ]
    assert model.counters(draws, waves) == {
        "triangles_in": 1, "waves_out": 1, "vertices_out": 3, "reuse_hits": 0,
        "draws": 4, "dropped_indices": 6}


def strip_records(count):
    return [((3 * n, 3 * n + 1, 3 * n + 2), "111", 0) for n in range(count)]


def test_window_reuse_case():
    draws, waves = run_case("window_reuse.txt", tag_depth=32)
    assert [summary(wave) for wave in waves] == [
        (list(range(36)) + [0, 3, 5, 1],
         strip_records(12) + [((36, 37, 4), "110", 0), ((36, 38, 39), "011", 0)], 0, 1),
    ]
    check_stream(draws, waves, 32, 64, 64)

    unlimited = model.pack(draws, tag_depth=64)
    assert [summary(wave) for wave in unlimited] == [
        (list(range(36)), strip_records(12) + [((0, 3, 4), "000", 0), ((0, 5, 1), "000", 0)], 0, 1),
    ]


def test_window_edge_case():
    draws, waves = run_case("window_edge.txt", tag_depth=32)
    assert [summary(wave) for wave in waves] == [
        (list(range(32)) + [32, 0, 33, 1, 2],
         strip_records(10) + [((30, 31, 0), "110", 0), ((0, 1, 32), "001", 0),
                              ((33, 1, 34), "101", 0), ((35, 33, 36), "101", 0)], 0, 1),
    ]
    check_stream(draws, waves, 32, 64, 64)


def test_window_fit_case():
    draws, waves = run_case("window_fit.txt", tag_depth=32, vlimit=37)
    assert [summary(wave) for wave in waves] == [
        (list(range(36)) + [0], strip_records(12) + [((36, 36, 35), "100", 1)], 0, 0),
        ([1, 35, 36], [((0, 1, 2), "111", 0)], 13, 1),
    ]
    check_stream(draws, waves, 32, 37, 64)

    unlimited = model.pack(draws, tag_depth=64, vlimit=37)
    assert [summary(wave) for wave in unlimited] == [
        (list(range(37)),
         strip_records(12) + [((0, 0, 35), "000", 1), ((1, 35, 36), "001", 0)], 0, 1),
    ]


# Properties on random streams

@pytest.mark.parametrize("seed", range(6))
@pytest.mark.parametrize("tag_depth,vlimit,tlimit", SETTINGS)
def test_random_stream_properties(seed, tag_depth, vlimit, tlimit):
    draws = random_draws(seed)
    waves = model.pack(draws, tag_depth, vlimit, tlimit)
    check_stream(draws, waves, tag_depth, vlimit, tlimit)


@pytest.mark.parametrize("seed", range(6))
@pytest.mark.parametrize("vlimit,tlimit", [(64, 64), (6, 2), (33, 10)])
def test_full_depth_is_unlimited_reuse(seed, vlimit, tlimit):
    draws = random_draws(seed)
    waves = model.pack(draws, 64, vlimit, tlimit)
    assert waves == model.pack(draws, 1 << 20, vlimit, tlimit)
    assert waves == model.pack(draws, vlimit, vlimit, tlimit)
    for wave in waves:
        assert len(set(wave.vertices)) == wave.vert_count


@pytest.mark.parametrize("tag_depth", range(32, 65, 8))
def test_depth_covering_vertex_limit_is_unlimited(tag_depth):
    draws = random_draws(11)
    assert model.pack(draws, tag_depth, tag_depth, 64) == model.pack(draws, 64, tag_depth, 64)


def test_first_use_once_per_vertex():
    for tag_depth, vlimit, tlimit in SETTINGS:
        for wave in model.pack(random_draws(3), tag_depth, vlimit, tlimit):
            owners = [slot for triangle in wave.triangles
                      for slot, used_first in zip(triangle.slots, triangle.first_use) if used_first]
            assert sorted(owners) == list(range(wave.vert_count))


def test_bad_parameters_rejected():
    for tag_depth, vlimit, tlimit in [(5, 64, 64), (64, 5, 64), (64, 65, 64), (64, 64, 1), (64, 64, 65)]:
        with pytest.raises(ValueError):
            model.pack([[0, 1, 2]], tag_depth, vlimit, tlimit)
    for index in (-1, 1 << 32):
        with pytest.raises(ValueError):
            model.pack([[0, 1, index]])


# Channel beats

def test_vertex_beat_lanes_and_zeroing():
    wave = model.Wave(list(range(101, 111)), [model.Triangle((0, 1, 2), (True,) * 3, False)] * 3, 7, True)
    beats = model.vertex_beats(wave)
    assert len(beats) == 2
    assert [beat.last for beat in beats] == [False, True]
    assert beats[0].lanes == tuple(range(101, 109))
    assert beats[1].lanes == (109, 110, 0, 0, 0, 0, 0, 0)
    assert beats[1].data == 109 | 110 << 32
    for lane in range(8):
        assert (beats[0].data >> (32 * lane)) & 0xFFFF_FFFF == 101 + lane
    for beat in beats:
        assert (beat.vert_count, beat.tri_count, beat.first_tri, beat.draw_end) == (10, 3, 7, True)
        assert model.VertexBeat.from_data(beat.data, 10, 3, 7, 1, beat.last) == beat


def test_triangle_beat_layout():
    _, waves = run_case("basic.txt")
    first = model.triangle_beats(waves[0])
    assert first == [model.TriangleBeat(0x5C2040 | 0x503042 << 23 | 0x5040C2 << 46, True)]
    assert model.triangle_beats(waves[1]) == [model.TriangleBeat(0x741000, True)]
    assert model.vertex_beats(waves[0])[0].data == 1 << 32 | 2 << 64 | 3 << 96 | 4 << 128
    for record, triangle in zip(first[0].records, waves[0].triangles):
        assert model.Triangle.from_record(record) == triangle


def test_triangle_beat_zeroing():
    triangles = [model.Triangle((n, n, n), (True, False, False), True) for n in range(9)]
    wave = model.Wave(list(range(9)), triangles, 0, False)
    beats = model.triangle_beats(wave)
    assert [beat.last for beat in beats] == [False, True]
    assert beats[0].records == [triangle.record for triangle in triangles[:8]]
    assert beats[1].records == [triangles[8].record] + [0] * 7
    assert beats[1].data >> 23 == 0
    assert beats[0].data < 1 << 184


def test_zero_count_wave_beats():
    _, waves = run_case("short_draws.txt")
    vertex, triangle = model.channel_beats(waves)
    empty = model.VertexBeat((0,) * 8, 0, 0, 0, True, True)
    assert vertex[:2] == [empty, empty] and vertex[3] == empty
    assert vertex[2].vert_count == 3 and vertex[2].last
    assert len(triangle) == 1
    assert sum(beat.draw_end for beat in vertex) == 4


@pytest.mark.parametrize("tag_depth,vlimit,tlimit", SETTINGS)
def test_beat_counts(tag_depth, vlimit, tlimit):
    for wave in model.pack(random_draws(5), tag_depth, vlimit, tlimit):
        vertex = model.vertex_beats(wave)
        triangle = model.triangle_beats(wave)
        assert len(vertex) == max(1, -(-wave.vert_count // 8))
        assert len(triangle) == -(-wave.tri_count // 8)
        assert [lane for beat in vertex for lane in beat.lanes][:wave.vert_count] == wave.vertices
        assert sum(beat.last for beat in vertex) == 1 and vertex[-1].last
        assert sum(bool(record) for beat in triangle for record in beat.records) == wave.tri_count


def test_largest_wave_beats():
    draws = [list(range(60)) + [60, 61, 62, 63, 0, 1]]
    (wave,) = model.pack(draws)
    assert (wave.vert_count, wave.tri_count) == (64, 22)
    vertex = model.vertex_beats(wave)
    assert len(vertex) == 8 and vertex[-1].lanes == tuple(range(56, 64))
    assert model.Triangle.from_record(wave.triangles[21].record).slots == (63, 0, 1)


# Counters

def test_counters_basic():
    draws, waves = run_case("basic.txt")
    assert model.counters(draws, waves) == {
        "triangles_in": 4, "waves_out": 2, "vertices_out": 7, "reuse_hits": 5,
        "draws": 3, "dropped_indices": 3}


@pytest.mark.parametrize("tag_depth,vlimit,tlimit", SETTINGS)
def test_counters_follow_stream(tag_depth, vlimit, tlimit):
    draws = random_draws(7)
    waves = model.pack(draws, tag_depth, vlimit, tlimit)
    values = model.counters(draws, waves)
    corners = [flag for wave in waves for triangle in wave.triangles for flag in triangle.first_use]
    assert values["triangles_in"] == sum(len(draw) // 3 for draw in draws)
    assert values["reuse_hits"] == corners.count(False)
    assert values["vertices_out"] == corners.count(True)
    assert values["waves_out"] == len(waves) - sum(1 for draw in draws if len(draw) < 3)
    assert values["draws"] == len(draws)
    assert values["dropped_indices"] == sum(len(draw) - 3 * (len(draw) // 3) for draw in draws)


# Comparison helper

def test_compare_reports_mismatch():
    draws, waves = run_case("basic.txt")
    vertex, triangle = model.channel_beats(waves)
    assert model.compare(vertex, list(vertex)) == []

    wrong = list(vertex)
    wrong[0] = model.VertexBeat((0, 1, 2, 3, 5, 0, 0, 0), 5, 3, 0, True, True)
    problems = model.compare(vertex, wrong, "vertex beat")
    assert len(problems) == 1 and problems[0].startswith("vertex beat 0 lanes")

    problems = model.compare(triangle, triangle[:-1], "triangle beat")
    assert problems == ["triangle beat count: expected 2, observed 1"]

    expected = model.counters(draws, waves)
    problems = model.compare(expected, dict(expected, reuse_hits=4))
    assert problems == ["reuse_hits: expected 5, observed 4"]


def test_stream_check_rejects_wrong_packing():
    draws, waves = run_case("triangle_limit.txt", vlimit=6, tlimit=2)
    check_stream(draws, waves, 64, 6, 2)

    early = [model.Wave([0, 1, 2], waves[0].triangles[:1], 0, False),
             model.Wave([3, 4, 5], [model.Triangle((0, 1, 2), (True,) * 3, False)], 1, False),
             waves[1]]
    with pytest.raises(AssertionError):
        check_stream(draws, early, 64, 6, 2)

    swapped = [model.Wave([0, 1, 2, 3, 5, 4], waves[0].triangles, 0, False), waves[1]]
    with pytest.raises(AssertionError):
        check_stream(draws, swapped, 64, 6, 2)


# Command line

def run_command(*arguments):
    return subprocess.run([sys.executable, str(MODEL), *arguments], capture_output=True, text=True)


def test_command_line_prints_waves_and_beats():
    result = run_command(str(CASES / "vertex_limit.txt"), "--vlimit", "6", "--tlimit", "4")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[0] == "wave 0 draw 0 vert_count 5 tri_count 2 first_tri 0 draw_end 0"
    assert "wave 2 draw 1 vert_count 1 tri_count 3 first_tri 0 draw_end 1" in lines
    assert "  triangle 3 slots 3 4 5 first_use 111 degenerate 0" in lines
    assert lines[-1] == ("counters triangles_in=7 waves_out=3 vertices_out=12 reuse_hits=9 "
                         "draws=2 dropped_indices=2")


def test_command_line_beats_only():
    result = run_command(str(CASES / "short_draws.txt"), "--beats")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[0] == "vtx data=" + "0" * 64 + " vert_count=0 tri_count=0 first_tri=0 draw_end=1 last=1"
    assert lines[3] == "tri data=" + format(0x5C2040, "046x") + " last=1"
    assert [line.split()[0] for line in lines] == ["vtx", "vtx", "vtx", "tri", "vtx", "counters"]


def test_command_line_fails_on_bad_input(tmp_path):
    broken = tmp_path / "broken.txt"
    broken.write_text("0 1 two\n")
    assert run_command(str(broken)).returncode != 0
    assert run_command(str(tmp_path / "missing.txt")).returncode != 0
    assert run_command(str(CASES / "basic.txt"), "--vlimit", "5").returncode != 0
