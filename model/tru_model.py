"""Daphnis-TRU reference model."""

import math
import struct
from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
LANES_PER_QUAD = 4
QUADS = 8
MAX_REISSUES = 3

CODE_RESIDENT = 0b00
CODE_FALLBACK = 0b01
CODE_ZERO = 0b10


# Descriptor fields

def desc_pack(handle, tex_width_log2, tex_height_log2, tile_width_log2,
              tile_height_log2, max_lod, req_lod, active, sampler):
    return ((handle & 0xFFFFF)
            | (tex_width_log2 & 0xF) << 20
            | (tex_height_log2 & 0xF) << 24
            | (tile_width_log2 & 0xF) << 28
            | (tile_height_log2 & 0xF) << 32
            | (max_lod & 0xF) << 36
            | (req_lod & 0xFF) << 40
            | (active & 0xF) << 48
            | (sampler & 0xFFF) << 52)


@dataclass
class Descriptor:
    handle: int
    tex_width_log2: int
    tex_height_log2: int
    tile_width_log2: int
    tile_height_log2: int
    max_lod: int
    req_lod: int
    active: int
    sampler: int

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFFFFF, (word >> 20) & 0xF, (word >> 24) & 0xF,
                   (word >> 28) & 0xF, (word >> 32) & 0xF, (word >> 36) & 0xF,
                   (word >> 40) & 0xFF, (word >> 48) & 0xF, (word >> 52) & 0xFFF)


# Texel data

def texel(handle, u_bits, v_bits, level):
    """Filtered texel that the texture pipe returns for a resident lane."""
    x = (v_bits << 32) | u_bits
    x ^= (handle * 0x9E3779B97F4A7C15) & MASK64
    x ^= (level * 0xD6E8FEB86659FD93) & MASK64
    x ^= x >> 31
    x = (x * 0xBF58476D1CE4E5B9) & MASK64
    x ^= x >> 29
    return x


def resident_at(level, clamp):
    """A lane is resident at a whole level when that level reaches its clamp."""
    return level * 16 >= clamp


def ceil_lod(fractional):
    return (fractional + 15) >> 4


def floor_lod(fractional):
    return fractional >> 4


# Tile of a lane

def tile_span(tex_log2, tile_log2):
    diff = tex_log2 - tile_log2
    return min(max(diff, 0), 8)


def tile_coordinate(bits, span):
    if bits >> 31:
        return 0
    if ((bits >> 23) & 0xFF) >= 127:
        return (1 << span) - 1
    value = struct.unpack("<f", struct.pack("<I", bits))[0]
    return math.floor(value * (1 << span))


def lane_tile(desc, u_bits, v_bits):
    dx = tile_span(desc.tex_width_log2, desc.tile_width_log2)
    dy = tile_span(desc.tex_height_log2, desc.tile_height_log2)
    return tile_coordinate(u_bits, dx), tile_coordinate(v_bits, dy)


# Instruction and its expected outcome

@dataclass
class Lane:
    u: int
    v: int
    clamps: list          # clamp LOD (4.4) at the first sample and each reissue


@dataclass
class Reissue:
    lod: int
    mask: int
    number: int
    final: int


@dataclass
class Instruction:
    subcore: int
    dest: int
    phase: int
    flags: int
    descs: list           # eight 64-bit descriptors, active 0 for a quad without a beat
    lanes: list           # 32 Lane entries
    data: list = field(default_factory=lambda: [0] * 32)
    codes: list = field(default_factory=lambda: [CODE_ZERO] * 32)
    mask: int = 0
    reissues: list = field(default_factory=lambda: [[] for _ in range(QUADS)])
    records: list = field(default_factory=list)


def decide(reissue_enable, prev, k, max_lod, clamp_max):
    """Fallback decision for a quad: a reissue (lod, final) or None for zero."""
    if not reissue_enable or prev >= max_lod or k == MAX_REISSUES:
        return None
    lod = min(max(ceil_lod(clamp_max), prev + 1), max_lod)
    final = 1 if (k + 1 == MAX_REISSUES or lod == max_lod) else 0
    return lod, final


def run_quad(inst, quad, fb_enable, reissue_enable):
    desc = Descriptor.unpack(inst.descs[quad])
    base = quad * LANES_PER_QUAD
    if desc.active == 0:
        return

    active = desc.active
    level = floor_lod(desc.req_lod)
    sample = 0
    while True:
        missing = 0
        clamp_max = 0
        for i in range(LANES_PER_QUAD):
            if not (active >> i) & 1:
                continue
            lane = inst.lanes[base + i]
            clamp = lane.clamps[sample]
            if resident_at(level, clamp):
                inst.data[base + i] = texel(desc.handle, lane.u, lane.v, level)
                inst.codes[base + i] = CODE_RESIDENT if sample == 0 else CODE_FALLBACK
            else:
                missing |= 1 << i
                clamp_max = max(clamp_max, clamp)

        # feedback from the first return only, one record per distinct tile
        if sample == 0 and fb_enable and missing:
            seen = []
            for i in range(LANES_PER_QUAD):
                if (missing >> i) & 1:
                    lane = inst.lanes[base + i]
                    tile = lane_tile(desc, lane.u, lane.v)
                    if tile not in seen:
                        seen.append(tile)
                        inst.records.append((desc.handle, tile[0], tile[1], level))

        if not missing:
            return
        outcome = decide(reissue_enable, level, sample, desc.max_lod, clamp_max)
        if outcome is None:
            for i in range(LANES_PER_QUAD):
                if (missing >> i) & 1:
                    inst.data[base + i] = 0
                    inst.codes[base + i] = CODE_ZERO
            return
        lod, final = outcome
        sample += 1
        inst.reissues[quad].append(Reissue(lod, missing, sample, final))
        active = missing
        level = lod


def run_instruction(inst, fb_enable, reissue_enable):
    inst.mask = 0
    for quad in range(QUADS):
        active = Descriptor.unpack(inst.descs[quad]).active
        inst.mask |= active << (quad * LANES_PER_QUAD)
        run_quad(inst, quad, fb_enable, reissue_enable)
    for lane in range(32):
        if not (inst.mask >> lane) & 1:
            inst.data[lane] = 0
            inst.codes[lane] = CODE_ZERO


def predicate(inst):
    value = 0
    for lane in range(32):
        if (inst.mask >> lane) & 1 and inst.codes[lane] in (CODE_RESIDENT, CODE_FALLBACK):
            value |= 1 << lane
    return value


def feedback_minima(instructions):
    """Smallest requested LOD of every tile that the instructions name."""
    minima = {}
    for inst in instructions:
        for handle, tile_x, tile_y, lod in inst.records:
            key = (handle, tile_x, tile_y)
            minima[key] = min(lod, minima.get(key, lod))
    return minima
