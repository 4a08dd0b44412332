#!/usr/bin/env python3
# Wave packer reference model

import argparse
import sys
from dataclasses import dataclass, field, fields

WORD_MASK = 0xFFFF_FFFF
LANES = 8
RECORD_BITS = 23
RECORDS_PER_BEAT = 8


@dataclass(frozen=True)
class Triangle:
    slots: tuple
    first_use: tuple
    degenerate: bool
    valid: bool = True

    @property
    def record(self):
        value = self.slots[0] | self.slots[1] << 6 | self.slots[2] << 12
        for corner, flag in enumerate(self.first_use):
            value |= int(flag) << (18 + corner)
        return value | int(self.degenerate) << 21 | int(self.valid) << 22

    @classmethod
    def from_record(cls, record):
        slots = tuple((record >> (6 * corner)) & 0x3F for corner in range(3))
        first_use = tuple(bool(record >> (18 + corner) & 1) for corner in range(3))
        return cls(slots, first_use, bool(record >> 21 & 1), bool(record >> 22 & 1))


@dataclass
class Wave:
    vertices: list = field(default_factory=list)
    triangles: list = field(default_factory=list)
    first_tri: int = 0
    draw_end: bool = False

    @property
    def vert_count(self):
        return len(self.vertices)

    @property
    def tri_count(self):
        return len(self.triangles)


@dataclass(frozen=True)
class VertexBeat:
    lanes: tuple
    vert_count: int
    tri_count: int
    first_tri: int
    draw_end: bool
    last: bool

    @property
    def data(self):
        return sum(lane << (32 * number) for number, lane in enumerate(self.lanes))

    @classmethod
    def from_data(cls, data, vert_count, tri_count, first_tri, draw_end, last):
        lanes = tuple((data >> (32 * number)) & WORD_MASK for number in range(LANES))
        return cls(lanes, vert_count, tri_count, first_tri, bool(draw_end), bool(last))


@dataclass(frozen=True)
class TriangleBeat:
    data: int
    last: bool

    @property
    def records(self):
        mask = (1 << RECORD_BITS) - 1
        return [(self.data >> (RECORD_BITS * number)) & mask for number in range(RECORDS_PER_BEAT)]


def check_parameters(tag_depth, vlimit, tlimit):
    if tag_depth < 6:
        raise ValueError(f"TAG_DEPTH {tag_depth} is below 6")
    if not 6 <= vlimit <= 64:
        raise ValueError(f"VLIMIT {vlimit} is outside 6..64")
    if not 2 <= tlimit <= 64:
        raise ValueError(f"TLIMIT {tlimit} is outside 2..64")


def check_index(index):
    if not 0 <= index <= WORD_MASK:
        raise ValueError(f"index {index} does not fit in 32 bits")
    return index


def new_indices(corners, latest, vert_count, tag_depth):
    oldest = vert_count - tag_depth
    return {index for index in corners if index not in latest or latest[index] < oldest}


def pack(draws, tag_depth=64, vlimit=64, tlimit=64):
    check_parameters(tag_depth, vlimit, tlimit)
    waves = []
    for draw in draws:
        indices = [check_index(index) for index in draw]
        wave = Wave()
        latest = {}
        for number in range(len(indices) // 3):
            corners = indices[3 * number:3 * number + 3]
            fresh = new_indices(corners, latest, wave.vert_count, tag_depth)

            # close the wave when the triangle does not fit
            if wave.vert_count + len(fresh) > vlimit or wave.tri_count + 1 > tlimit:
                waves.append(wave)
                wave = Wave(first_tri=number)
                latest = {}
                fresh = set(corners)

            # allocate slots in corner order
            slots = []
            first_use = []
            for index in corners:
                first_use.append(index in fresh)
                if index in fresh:
                    fresh.discard(index)
                    latest[index] = wave.vert_count
                    wave.vertices.append(index)
                slots.append(latest[index])
            wave.triangles.append(Triangle(tuple(slots), tuple(first_use), len(set(corners)) < 3))
        wave.draw_end = True
        waves.append(wave)
    return waves


def vertex_beats(wave):
    count = max(1, -(-wave.vert_count // LANES))
    padded = wave.vertices + [0] * (LANES * count - wave.vert_count)
    header = (wave.vert_count, wave.tri_count, wave.first_tri & WORD_MASK, wave.draw_end)
    return [VertexBeat(tuple(padded[LANES * beat:LANES * (beat + 1)]), *header, beat == count - 1)
            for beat in range(count)]


def triangle_beats(wave):
    count = -(-wave.tri_count // RECORDS_PER_BEAT)
    records = [triangle.record for triangle in wave.triangles]
    records += [0] * (RECORDS_PER_BEAT * count - wave.tri_count)
    beats = []
    for beat in range(count):
        group = records[RECORDS_PER_BEAT * beat:RECORDS_PER_BEAT * (beat + 1)]
        data = sum(record << (RECORD_BITS * number) for number, record in enumerate(group))
        beats.append(TriangleBeat(data, beat == count - 1))
    return beats


def channel_beats(waves):
    vertex = [beat for wave in waves for beat in vertex_beats(wave)]
    triangle = [beat for wave in waves for beat in triangle_beats(wave)]
    return vertex, triangle


def counters(draws, waves):
    triangles = sum(wave.tri_count for wave in waves)
    vertices = sum(wave.vert_count for wave in waves)
    values = {
        "triangles_in": triangles,
        "waves_out": sum(1 for wave in waves if wave.vert_count),
        "vertices_out": vertices,
        "reuse_hits": 3 * triangles - vertices,
        "draws": len(draws),
        "dropped_indices": sum(len(draw) % 3 for draw in draws),
    }
    return {name: value & WORD_MASK for name, value in values.items()}


def compare(expected, observed, name="beat"):
    if isinstance(expected, dict):
        return [f"{key}: expected {value}, observed {observed.get(key)}"
                for key, value in expected.items() if observed.get(key) != value]
    problems = []
    if len(expected) != len(observed):
        problems.append(f"{name} count: expected {len(expected)}, observed {len(observed)}")
    for number, (want, got) in enumerate(zip(expected, observed)):
        if want == got:
            continue
        if type(want) is type(got) and hasattr(want, "__dataclass_fields__"):
            for item in fields(want):
                if getattr(want, item.name) != getattr(got, item.name):
                    problems.append(f"{name} {number} {item.name}: expected "
                                    f"{getattr(want, item.name)}, observed {getattr(got, item.name)}")
        else:
            problems.append(f"{name} {number}: expected {want}, observed {got}")
    return problems


def read_case(path):
    draws = []
    with open(path) as case:
        for text in case:
            text = text.split("#", 1)[0].strip()
            if text:
                draws.append([int(token, 10) for token in text.split()])
    return draws


def format_vertex_beat(beat):
    return (f"vtx data={beat.data:064x} vert_count={beat.vert_count} tri_count={beat.tri_count} "
            f"first_tri={beat.first_tri} draw_end={int(beat.draw_end)} last={int(beat.last)}")


def format_triangle_beat(beat):
    return f"tri data={beat.data:046x} last={int(beat.last)}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Pack an index stream into waves.")
    parser.add_argument("case", help="case file, one draw per line, decimal indices")
    parser.add_argument("--tag-depth", type=int, default=64)
    parser.add_argument("--vlimit", type=int, default=64)
    parser.add_argument("--tlimit", type=int, default=64)
    parser.add_argument("--beats", action="store_true", help="print the channel beats only")
    args = parser.parse_args(argv)

    try:
        draws = read_case(args.case)
        waves = pack(draws, args.tag_depth, args.vlimit, args.tlimit)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    draw = 0
    for number, wave in enumerate(waves):
        if not args.beats:
            print(f"wave {number} draw {draw} vert_count {wave.vert_count} tri_count {wave.tri_count} "
                  f"first_tri {wave.first_tri} draw_end {int(wave.draw_end)}")
            print("  vertices " + " ".join(str(index) for index in wave.vertices))
            for position, triangle in enumerate(wave.triangles):
                print(f"  triangle {wave.first_tri + position} slots {' '.join(map(str, triangle.slots))} "
                      f"first_use {''.join(str(int(flag)) for flag in triangle.first_use)} "
                      f"degenerate {int(triangle.degenerate)}")
        for beat in vertex_beats(wave):
            print(format_vertex_beat(beat))
        for beat in triangle_beats(wave):
            print(format_triangle_beat(beat))
        draw += wave.draw_end

    print("counters " + " ".join(f"{name}={value}" for name, value in counters(draws, waves).items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
