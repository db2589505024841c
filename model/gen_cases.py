#!/usr/bin/env python3
"""Daphnis-TRU testbench case generator."""

import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tru_model as model  # noqa: E402

GENERATOR = "model/gen_cases.py"

# instruction flags, as the testbench reads them
FLAG_ORDERED = 1      # issue beats in quad order
FLAG_HOLD = 2         # texture pipe holds the last quad's first return until released
FLAG_HOLD_ALL = 4     # texture pipe holds every first return until released

CTRL_FB = 1
CTRL_REISSUE = 2


# Coordinates

def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def random_coordinate(rng, special_percent):
    if rng.randrange(100) < special_percent:
        return rng.choice([
            0x80000000,                          # -0.0
            fp32(-rng.random()),                 # negative
            fp32(1.0),
            fp32(1.0 + rng.random() * 7.0),
            0x7F800000,                          # infinity
            0x7FC00001,                          # NaN
            0xFFC00000,                          # negative NaN
            rng.randrange(1, 1 << 23),           # denormal
            fp32(0.99999994),
        ])
    return fp32(rng.random())


def coordinate_in_tile(rng, tile, span):
    return fp32((tile + rng.uniform(0.01, 0.99)) / (1 << span))


# Descriptors

def random_geometry(rng):
    return dict(handle=rng.randrange(1 << 20),
                tex_width_log2=rng.randrange(16),
                tex_height_log2=rng.randrange(16),
                tile_width_log2=rng.randrange(16),
                tile_height_log2=rng.randrange(16),
                sampler=rng.randrange(1 << 12))


def plain_geometry(rng, handle=None):
    return dict(handle=rng.randrange(1 << 20) if handle is None else handle,
                tex_width_log2=rng.randrange(9, 13),
                tex_height_log2=rng.randrange(9, 13),
                tile_width_log2=rng.randrange(5, 8),
                tile_height_log2=rng.randrange(5, 8),
                sampler=rng.randrange(1 << 12))


def make_desc(geometry, max_lod, req_lod, active):
    return model.desc_pack(geometry["handle"], geometry["tex_width_log2"],
                           geometry["tex_height_log2"], geometry["tile_width_log2"],
                           geometry["tile_height_log2"], max_lod, req_lod, active,
                           geometry["sampler"])


def spans(geometry):
    return (model.tile_span(geometry["tex_width_log2"], geometry["tile_width_log2"]),
            model.tile_span(geometry["tex_height_log2"], geometry["tile_height_log2"]))


# Instructions

def new_instruction(rng, subcore, phase, flags):
    return model.Instruction(subcore=subcore, dest=rng.randrange(256), phase=phase,
                             flags=flags, descs=[0] * 8,
                             lanes=[model.Lane(0, 0, [0, 0, 0, 0]) for _ in range(32)])


def resident_instruction(rng, subcore, phase, flags=FLAG_ORDERED):
    """Every lane active and resident at its requested level."""
    inst = new_instruction(rng, subcore, phase, flags)
    geometry = plain_geometry(rng)
    for quad in range(8):
        req_lod = rng.randrange(0, 0xC0)
        max_lod = rng.randrange(req_lod >> 4, 16)
        inst.descs[quad] = make_desc(geometry, max_lod, req_lod, 0xF)
        for i in range(4):
            clamp = rng.randrange(0, (req_lod >> 4) * 16 + 1)
            inst.lanes[quad * 4 + i] = model.Lane(fp32(rng.random()), fp32(rng.random()),
                                                  [clamp] * 4)
    return inst


def one_reissue_quad(rng, inst, quad, geometry, active=0xF):
    """A quad with at least one missing lane that one reissue resolves."""
    level = rng.randrange(0, 10)
    req_lod = level * 16 + rng.randrange(16)
    max_lod = rng.randrange(level + 1, 16)
    inst.descs[quad] = make_desc(geometry, max_lod, req_lod, active)
    lanes = [i for i in range(4) if (active >> i) & 1]
    missing = rng.sample(lanes, rng.randrange(1, len(lanes) + 1))
    for i in range(4):
        if i in missing:
            clamp = rng.randrange(level * 16 + 1, max_lod * 16 + 1)
        else:
            clamp = rng.randrange(0, level * 16 + 1)
        inst.lanes[quad * 4 + i] = model.Lane(fp32(rng.random()), fp32(rng.random()),
                                              [clamp] * 4)


def reissue_instruction(rng, subcore, phase, flags=FLAG_ORDERED, quads=range(8)):
    inst = new_instruction(rng, subcore, phase, flags)
    geometry = plain_geometry(rng)
    for quad in quads:
        one_reissue_quad(rng, inst, quad, geometry)
    return inst


def random_instruction(rng, subcore, phase, handles, changing_percent=20):
    """Random masks, levels, coordinates and residency, some of it changing between samples."""
    inst = new_instruction(rng, subcore, phase, FLAG_ORDERED if rng.random() < 0.3 else 0)
    if rng.random() < 0.2:
        geometry = random_geometry(rng)
    else:
        geometry = plain_geometry(rng, rng.choice(handles))
    quads = [q for q in range(8) if rng.random() < 0.8] or [rng.randrange(8)]
    special = 8 if rng.random() < 0.3 else 0
    for quad in quads:
        active = rng.randrange(1, 16) if rng.random() < 0.4 else 0xF
        req_lod = rng.randrange(0xD0)
        max_lod = rng.choice([rng.randrange(16), rng.randrange(8, 16), 15])
        inst.descs[quad] = make_desc(geometry, max_lod, req_lod, active)
        for i in range(4):
            base = rng.choice([rng.randrange(256), rng.randrange((req_lod >> 4) * 16 + 1),
                               rng.randrange(256)])
            clamps = [base]
            for _ in range(3):
                # evict the tile between samples now and then
                if rng.randrange(100) < changing_percent:
                    clamps.append(rng.randrange(clamps[-1], 256))
                else:
                    clamps.append(clamps[-1])
            inst.lanes[quad * 4 + i] = model.Lane(random_coordinate(rng, special),
                                                  random_coordinate(rng, special), clamps)
    return inst


def feedback_instruction(rng, subcore, phase, geometry, tiles, level_range, level=None):
    """Every lane missing, with coordinates in the given tiles."""
    inst = new_instruction(rng, subcore, phase, FLAG_ORDERED)
    dx, dy = spans(geometry)
    for quad in range(8):
        whole = rng.randrange(*level_range) if level is None else level
        req_lod = whole * 16 + rng.randrange(16)
        inst.descs[quad] = make_desc(geometry, 15, req_lod, 0xF)
        for i in range(4):
            tile_x, tile_y = rng.choice(tiles)
            inst.lanes[quad * 4 + i] = model.Lane(coordinate_in_tile(rng, tile_x, dx),
                                                  coordinate_in_tile(rng, tile_y, dy),
                                                  [0xFF] * 4)
    return inst


def sparse_feedback_instruction(rng, subcore, phase, geometry, tiles):
    """About half the quads miss one lane, in a tile from a shared pool."""
    inst = new_instruction(rng, subcore, phase, FLAG_ORDERED)
    dx, dy = spans(geometry)
    for quad in range(8):
        req_lod = rng.randrange(0, 12) * 16 + rng.randrange(16)
        inst.descs[quad] = make_desc(geometry, 15, req_lod, 0xF)
        missing = rng.randrange(8)
        for i in range(4):
            tile_x, tile_y = rng.choice(tiles)
            clamp = 0xFF if i == missing else rng.randrange((req_lod >> 4) * 16 + 1)
            inst.lanes[quad * 4 + i] = model.Lane(coordinate_in_tile(rng, tile_x, dx),
                                                  coordinate_in_tile(rng, tile_y, dy), [clamp] * 4)
    return inst


def sparse_tiles_instruction(rng, subcore, phase, geometry, tiles):
    """Quads that miss two or three lanes, each lane in its own tile."""
    inst = new_instruction(rng, subcore, phase, FLAG_ORDERED)
    dx, dy = spans(geometry)
    for quad in range(8):
        req_lod = rng.randrange(0, 12) * 16 + rng.randrange(16)
        inst.descs[quad] = make_desc(geometry, 15, req_lod, 0xF)
        missing = rng.sample(range(4), rng.randrange(2, 4))
        chosen = rng.sample(tiles, 4)
        for i in range(4):
            tile_x, tile_y = chosen[i]
            clamp = 0xFF if i in missing else rng.randrange((req_lod >> 4) * 16 + 1)
            inst.lanes[quad * 4 + i] = model.Lane(coordinate_in_tile(rng, tile_x, dx),
                                                  coordinate_in_tile(rng, tile_y, dy), [clamp] * 4)
    return inst


# Review cases

def straddle_instruction(rng, subcore, phase):
    """Lanes 0-1 clamp 2.25 and lanes 2-3 clamp 4.50 in another tile, max LOD 8."""
    inst = new_instruction(rng, subcore, phase, FLAG_ORDERED)
    geometry = dict(handle=0x1D001, tex_width_log2=10, tex_height_log2=10,
                    tile_width_log2=7, tile_height_log2=7, sampler=0x5A5)
    inst.descs[0] = make_desc(geometry, 8, 0x10, 0xF)
    for i in range(4):
        tile_x = 2 if i < 2 else 3
        clamp = 0x24 if i < 2 else 0x48
        inst.lanes[i] = model.Lane(coordinate_in_tile(rng, tile_x, 3),
                                   coordinate_in_tile(rng, 5, 3), [clamp] * 4)
    return inst


def check_straddle(inst):
    assert len(inst.reissues[0]) == 1
    reissue = inst.reissues[0][0]
    assert (reissue.lod, reissue.mask, reissue.number) == (5, 0xF, 1)
    assert inst.codes[0:4] == [model.CODE_FALLBACK] * 4
    assert len(inst.records) == 2


def single_quad_instruction(rng, subcore, phase, quad, missing, flags=FLAG_ORDERED):
    inst = new_instruction(rng, subcore, phase, flags)
    geometry = plain_geometry(rng)
    if missing:
        one_reissue_quad(rng, inst, quad, geometry)
    else:
        level = rng.randrange(0, 12)
        inst.descs[quad] = make_desc(geometry, 15, level * 16, 0xF)
        for i in range(4):
            inst.lanes[quad * 4 + i] = model.Lane(fp32(rng.random()), fp32(rng.random()),
                                                  [level * 16] * 4)
    return inst


def two_quad_instruction(rng, subcore, phase):
    inst = new_instruction(rng, subcore, phase, FLAG_ORDERED | FLAG_HOLD)
    geometry = plain_geometry(rng)
    for quad in (0, 1):
        inst.descs[quad] = make_desc(geometry, 15, 0x30, 0xF)
        for i in range(4):
            inst.lanes[quad * 4 + i] = model.Lane(fp32(rng.random()), fp32(rng.random()),
                                                  [0x10] * 4)
    return inst


# Runs

def run_workload(rng):
    phases = []

    # spread over four sub-cores, then one sub-core, all resident
    phases.append((CTRL_FB | CTRL_REISSUE,
                   [resident_instruction(rng, n % 4, 0) for n in range(96)]))
    phases.append((CTRL_FB | CTRL_REISSUE,
                   [resident_instruction(rng, 0, 1) for n in range(64)]))

    # reissue burst over four sub-cores
    phases.append((CTRL_FB | CTRL_REISSUE,
                   [reissue_instruction(rng, n % 4, 2) for n in range(32)]))

    # isolated quads for the fallback latency
    phases.append((CTRL_FB | CTRL_REISSUE,
                   [single_quad_instruction(rng, n % 4, 3, (n * 3) % 8, True)
                    for n in range(8)]))

    # mixed traffic
    handles = [rng.randrange(1 << 20) for _ in range(4)]
    phases.append((CTRL_FB | CTRL_REISSUE,
                   [random_instruction(rng, n % 4, 4, handles) for n in range(32)]))
    return phases


def run_random(rng):
    handles = [rng.randrange(1 << 20) for _ in range(6)]
    phases = []
    for number, (ctrl, count) in enumerate([(CTRL_FB | CTRL_REISSUE, 120), (CTRL_FB, 32),
                                            (CTRL_REISSUE, 32), (0, 24)]):
        phases.append((ctrl, [random_instruction(rng, rng.randrange(4), number, handles)
                              for _ in range(count)]))
    return phases


def run_directed(rng):
    both = CTRL_FB | CTRL_REISSUE
    phases = []

    # tile-straddling quad
    phases.append((both, [straddle_instruction(rng, 0, 0)]))

    # returns in the cycle after the last descriptor beat
    dr3 = []
    for n in range(12):
        subcore = (0, 0, 2, 1)[n % 4]
        if n % 3 == 0:
            inst = single_quad_instruction(rng, subcore, 1, n % 8, n % 2 == 0)
        else:
            inst = reissue_instruction(rng, subcore, 1, 0, quads=rng.sample(range(8), 3))
        dr3.append(inst)
    phases.append((both, dr3))

    # dropped returns around a held quad
    phases.append((both, [two_quad_instruction(rng, 0, 2)]))

    # eight merges to bank 0
    phases.append((both, [reissue_instruction(rng, 0, 3, FLAG_ORDERED, quads=(0, 2, 4, 6))
                          for _ in range(2)]))

    # flush with distinct tiles
    handles = [rng.randrange(1 << 20) for _ in range(3)]
    phases.append((both, [random_instruction(rng, n % 4, 4, handles, 0) for n in range(12)]))

    # list full
    geometry = plain_geometry(rng)
    tiles = [(x, y) for x in range(4) for y in range(4)]
    phases.append((CTRL_FB, [feedback_instruction(rng, n % 4, 5, geometry, tiles, (2, 6))
                             for n in range(4)]))

    # returns right after the last beat while fallback reads keep the descriptor memory busy
    phases.append((both, [reissue_instruction(rng, n // 8, 6, 0,
                                              quads=rng.sample(range(8), rng.randrange(4, 9)))
                          for n in range(32)]))

    # a lone quad whose descriptor read meets the next instruction's beats
    lone = []
    for subcore in range(4):
        lone.append(single_quad_instruction(rng, subcore, 7, rng.randrange(8), True))
        held = resident_instruction(rng, subcore, 7, FLAG_ORDERED | FLAG_HOLD_ALL)
        lone.append(held)
    phases.append((both, lone))
    return phases


def run_feedback(rng):
    phases = []

    # same-tile bursts, one sub-core then spread
    geometry = plain_geometry(rng)
    phases.append((CTRL_FB, [feedback_instruction(rng, 0, 0, geometry, [(3, 1)], (1, 12))
                             for _ in range(8)]))
    geometry = plain_geometry(rng)
    phases.append((CTRL_FB, [feedback_instruction(rng, n % 4, 1, geometry, [(0, 2)], (1, 12))
                             for n in range(16)]))

    # distinct tiles with L1 open, then with L1 held off
    def flood(seed, phase):
        local = random.Random(seed)
        instructions = []
        for n in range(48):
            geometry = dict(plain_geometry(local), tex_width_log2=12, tex_height_log2=12,
                            tile_width_log2=4, tile_height_log2=4)
            tiles = [(local.randrange(256), local.randrange(256)) for _ in range(32)]
            instructions.append(feedback_instruction(local, n % 4, phase, geometry, tiles, (0, 8)))
        return instructions

    flood_seeds = [rng.randrange(1 << 30) for _ in range(2)]
    for phase in (2, 3):
        phases.append((CTRL_FB, flood(flood_seeds[phase - 2], phase)))

    # records at a rate the slices can pass on, over a pool of tiles that
    # share cache entries, so that the minima are exact across evictions
    geometries = [dict(plain_geometry(rng), tex_width_log2=12, tex_height_log2=12,
                       tile_width_log2=4, tile_height_log2=4) for _ in range(2)]
    pool = [(rng.randrange(256), rng.randrange(256)) for _ in range(150)]
    phases.append((CTRL_FB, [sparse_feedback_instruction(rng, n % 4, 4, geometries[n % 2], pool)
                             for n in range(64)]))

    # sub-core 0 streams one tile after the others have flooded their slices
    single = plain_geometry(rng)
    instructions = []
    for n in range(48):
        if n % 4 == 0:
            # the smallest levels come last, so that a lost record shows
            instructions.append(feedback_instruction(rng, 0, 5, single, [(1, 1)], (0, 1),
                                                     level=11 - n // 4))
        else:
            geometry = dict(plain_geometry(rng), tex_width_log2=12, tex_height_log2=12,
                            tile_width_log2=4, tile_height_log2=4)
            tiles = [(rng.randrange(256), rng.randrange(256)) for _ in range(32)]
            instructions.append(feedback_instruction(rng, n % 4, 5, geometry, tiles, (0, 8)))
    phases.append((CTRL_FB, instructions))

    # several tiles a quad, slowly enough that nothing drops
    geometry = dict(plain_geometry(rng), tex_width_log2=12, tex_height_log2=12,
                    tile_width_log2=4, tile_height_log2=4)
    pool = [(rng.randrange(256), rng.randrange(256)) for _ in range(120)]
    phases.append((CTRL_FB, [sparse_tiles_instruction(rng, n % 4, 6, geometry, pool)
                             for n in range(16)]))

    # the quads of phase 2 again with feedback off, for its reference return rate
    phases.append((0, flood(flood_seeds[0], 7)))
    return phases


def run_park(rng):
    handles = [rng.randrange(1 << 20) for _ in range(4)]
    return [
        (CTRL_FB | CTRL_REISSUE, [reissue_instruction(rng, 0, 0) for _ in range(12)]),
        (CTRL_FB | CTRL_REISSUE, [reissue_instruction(rng, n % 4, 1) for n in range(40)]),
        (CTRL_FB | CTRL_REISSUE, [random_instruction(rng, n % 4, 2, handles, 30)
                                  for n in range(24)]),
    ]


def run_reset(rng):
    handles = [rng.randrange(1 << 20) for _ in range(4)]
    both = CTRL_FB | CTRL_REISSUE
    return [
        (both, [random_instruction(rng, n % 4, 0, handles) for n in range(60)]),
        (both, [random_instruction(rng, n % 4, 1, handles) for n in range(24)]),
        (both, [random_instruction(rng, n % 4, 2, handles) for n in range(40)]),
    ]


def run_registers(rng):
    return [(CTRL_FB | CTRL_REISSUE, [two_quad_instruction(rng, 1, 0)])]


RUNS = {
    "workload": (run_workload, 11),
    "random_1": (run_random, 1),
    "random_2": (run_random, 2),
    "directed": (run_directed, 21),
    "feedback": (run_feedback, 31),
    "park": (run_park, 41),
    "reset": (run_reset, 51),
    "registers": (run_registers, 61),
}


# Output

def hex_word(value, digits):
    return format(value, "0{}x".format(digits))


def write_hex(path, header, lines):
    with open(path, "w") as handle:
        handle.write("// {}\n".format(header))
        for line in lines or ["0"]:
            handle.write(line + "\n")


def single_tile_streams(instructions):
    """Tiles whose records all come from sub-cores that name no other tile.

    A slice queue merges records for a held tile, so such a stream never
    fills it, and the top never drops a record.
    """
    tiles = {}
    for inst in instructions:
        for handle, tile_x, tile_y, _ in inst.records:
            tiles.setdefault(inst.subcore, set()).add((handle, tile_x, tile_y))
    exact = set()
    for subcore_tiles in tiles.values():
        if len(subcore_tiles) == 1:
            exact |= subcore_tiles
    for subcore_tiles in tiles.values():
        if len(subcore_tiles) > 1:
            exact -= subcore_tiles
    return exact


def reissue_field(reissue):
    return (1 << 16) | (reissue.number << 12) | (reissue.final << 8) | (reissue.lod << 4) | reissue.mask


def write_run(directory, name, phases):
    header = "Generated by {} from the reference model (model/tru_model.py); run {}".format(
        GENERATOR, name)
    instructions = []
    phase_words = []
    feedback = []
    for number, (ctrl, phase_instructions) in enumerate(phases):
        first = len(instructions)
        for inst in phase_instructions:
            assert inst.phase == number
            assert any(model.Descriptor.unpack(word).active for word in inst.descs)
            model.run_instruction(inst, ctrl & CTRL_FB, ctrl & CTRL_REISSUE)
            instructions.append(inst)
        phase_words.append((ctrl << 24) | (first << 12) | len(phase_instructions))
        minima = model.feedback_minima(phase_instructions)
        exact = single_tile_streams(phase_instructions)
        for key, lod in sorted(minima.items()):
            handle, tile_x, tile_y = key
            flags = 1 if key in exact else 0
            feedback.append((number << 56) | (flags << 52) | (lod << 48) | (handle << 16)
                            | (tile_x << 8) | tile_y)

    meta = [len(instructions), len(feedback), len(phases)] + phase_words
    write_hex(os.path.join(directory, name + ".meta.hex"), header,
              [hex_word(word, 8) for word in meta])

    write_hex(os.path.join(directory, name + ".insts.hex"), header,
              [hex_word((inst.phase << 24) | (inst.flags << 16) | (inst.dest << 8) | inst.subcore, 8)
               for inst in instructions])

    quads = []
    lanes = []
    for inst in instructions:
        for quad in range(8):
            expected = 0
            for index, reissue in enumerate(inst.reissues[quad]):
                expected |= reissue_field(reissue) << (20 * index)
            quads.append(hex_word((expected << 64) | inst.descs[quad], 32))
        for lane_index, lane in enumerate(inst.lanes):
            clamps = 0
            for index, clamp in enumerate(lane.clamps):
                clamps |= clamp << (8 * index)
            mask = (inst.mask >> lane_index) & 1
            word = ((clamps << 136) | (mask << 132) | (inst.codes[lane_index] << 128)
                    | (lane.v << 96) | (lane.u << 64) | inst.data[lane_index])
            lanes.append(hex_word(word, 42))
    write_hex(os.path.join(directory, name + ".quads.hex"), header, quads)
    write_hex(os.path.join(directory, name + ".lanes.hex"), header, lanes)
    write_hex(os.path.join(directory, name + ".feedback.hex"), header,
              [hex_word(word, 16) for word in feedback])

    reissues = sum(len(r) for inst in instructions for r in inst.reissues)
    print("{}: {} phases, {} instructions, {} reissues, {} feedback tiles".format(
        name, len(phases), len(instructions), reissues, len(feedback)))
    return instructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.runs:
        build, seed = RUNS[name]
        phases = build(random.Random(seed))
        instructions = write_run(args.out, name, phases)
        if name == "directed":
            check_straddle(instructions[0])


if __name__ == "__main__":
    main()
