"""Bit-exact reference model of the oriented-box culler."""

from dataclasses import dataclass
from fractions import Fraction

BOXES = 8
SLOTS = 256
MISS_DISTANCE = 0xFFFF
PARALLEL_LIMIT = 3
RECIPROCAL_BOUND = Fraction(1, 1 << 12)


# Integer helpers

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def dot(row, vector):
    return row[0] * vector[0] + row[1] * vector[1] + row[2] * vector[2]


# Fixed tables

def seed_table():
    # Entry i is round(2^10 * 2 / (m_lo + m_hi)) = round(2^17 / (129 + 2i)).
    # The divisor is odd, so no entry falls on a tie.
    table = []
    for i in range(64):
        divisor = 129 + 2 * i
        table.append(((1 << 18) + divisor) // (2 * divisor))
    return tuple(table)


def shift_table():
    table = {}
    for p in range(2, 20):
        bound = RECIPROCAL_BOUND + (1 + RECIPROCAL_BOUND) * Fraction(1, 1 << p)
        ratio = bound / (1 - bound)
        k = 0
        while Fraction(1, 1 << (k + 1)) >= ratio:
            k += 1
        table[p] = k
    return table


R0 = seed_table()
K = shift_table()


# Fields

@dataclass(frozen=True)
class Ray:
    origin: tuple
    direction: tuple
    t_min: int
    t_max: int


@dataclass(frozen=True)
class Box:
    center: tuple
    extent: tuple
    quaternion: tuple
    instance: int = 0


@dataclass(frozen=True)
class Request:
    ray: Ray
    slot: int
    count: int
    tag: int


@dataclass(frozen=True)
class Result:
    hit_mask: int
    order: tuple
    distances: tuple
    tag: int
    any_hit: bool
    count_error: bool


def put_field(value, low, width, signed=False):
    if signed:
        fits = -(1 << (width - 1)) <= value < (1 << (width - 1))
    else:
        fits = 0 <= value < (1 << width)
    if not fits:
        raise ValueError(f"{value} does not fit {width} bits at {low}")
    return (value & ((1 << width) - 1)) << low


def get_field(word, low, width, signed=False):
    value = (word >> low) & ((1 << width) - 1)
    return wrap(value, width) if signed else value


def pack_ray(ray):
    word = 0
    for j in range(3):
        word |= put_field(ray.origin[j], 18 * j, 18, True)
        word |= put_field(ray.direction[j], 54 + 16 * j, 16, True)
    word |= put_field(ray.t_min, 102, 16)
    word |= put_field(ray.t_max, 118, 16)
    return word


def unpack_ray(word):
    origin = tuple(get_field(word, 18 * j, 18, True) for j in range(3))
    direction = tuple(get_field(word, 54 + 16 * j, 16, True) for j in range(3))
    return Ray(origin, direction, get_field(word, 102, 16), get_field(word, 118, 16))


def pack_request(request):
    word = pack_ray(request.ray)
    word |= put_field(request.slot, 134, 8)
    word |= put_field(request.count, 142, 4)
    word |= put_field(request.tag, 146, 14)
    return word


def unpack_request(word):
    return Request(unpack_ray(word),
                   get_field(word, 134, 8),
                   get_field(word, 142, 4),
                   get_field(word, 146, 14))


def pack_box(box):
    word = 0
    for j in range(3):
        word |= put_field(box.center[j], 14 * j, 14, True)
        word |= put_field(box.extent[j], 42 + 10 * j, 10)
    for j in range(4):
        word |= put_field(box.quaternion[j], 72 + 10 * j, 10, True)
    word |= put_field(box.instance, 112, 16)
    return word


def unpack_box(word):
    center = tuple(get_field(word, 14 * j, 14, True) for j in range(3))
    extent = tuple(get_field(word, 42 + 10 * j, 10) for j in range(3))
    quaternion = tuple(get_field(word, 72 + 10 * j, 10, True) for j in range(4))
    return Box(center, extent, quaternion, get_field(word, 112, 16))


def pack_result(result):
    word = put_field(result.hit_mask, 0, 8)
    for k in range(BOXES):
        word |= put_field(result.order[k], 8 + 3 * k, 3)
        word |= put_field(result.distances[k], 32 + 16 * k, 16)
    word |= put_field(result.tag, 160, 14)
    word |= put_field(int(result.any_hit), 174, 1)
    word |= put_field(int(result.count_error), 175, 1)
    return word


def unpack_result(word):
    return Result(get_field(word, 0, 8),
                  tuple(get_field(word, 8 + 3 * k, 3) for k in range(BOXES)),
                  tuple(get_field(word, 32 + 16 * k, 16) for k in range(BOXES)),
                  get_field(word, 160, 14),
                  bool(get_field(word, 174, 1)),
                  bool(get_field(word, 175, 1)))


# Quaternion group

def rotation_matrix(quaternion):
    """Rows of |q|^2 R^T in units of 2^-18, each 20 bits signed."""
    w, x, y, z = quaternion
    ww, xx, yy, zz = w * w, x * x, y * y, z * z
    wx, wy, wz = w * x, w * y, w * z
    xy, xz, yz = x * y, x * z, y * z
    rows = ((ww + xx - yy - zz, 2 * (xy + wz), 2 * (xz - wy)),
            (2 * (xy - wz), ww - xx + yy - zz, 2 * (yz + wx)),
            (2 * (xz + wy), 2 * (yz - wx), ww - xx - yy + zz))
    return tuple(tuple(wrap(value, 20) for value in row) for row in rows)


# Reciprocal group

@dataclass(frozen=True)
class Reciprocal:
    p: int
    mt: int
    r0: int
    sq: int
    r1: int


def reciprocal(dmag):
    """Seed and one Newton step, r1 * 2^-(16+p) ~ 1/dmag for dmag >= 4."""
    # leading one, mantissa fraction 16b unsigned
    p = dmag.bit_length() - 1
    if p >= 16:
        mt = (dmag >> (p - 16)) - (1 << 16)
    else:
        mt = (dmag << (16 - p)) - (1 << 16)

    # seed 11b, square 21b, refined 17b, all unsigned
    r0 = R0[mt >> 10]
    sq = r0 * r0
    r1 = (r0 * (1 << 27) - ((1 << 16) + mt) * sq) >> 20
    return Reciprocal(p, mt, r0, sq, r1)


# Slab group

@dataclass(frozen=True)
class Slab:
    dp: int
    op: int
    dmag: int
    parallel: bool
    oh: int
    ew: int
    recip: Reciprocal = None
    an: int = None
    af: int = None
    xn: int = None
    xf: int = None
    near: int = None
    far: int = None


def slab(row, direction, offset, extent):
    # rotated direction in 2^-18 and offset in u, 20b signed
    dp = wrap(dot(row, direction) >> 15, 20)
    op = wrap(dot(row, offset) >> 18, 20)

    # sign fold, magnitude 20b unsigned, offset 21b signed
    negative = dp < 0
    dmag = -dp if negative else dp
    oh = -op if negative else op

    # widened extent, 11b unsigned
    ew = extent + ((extent + 63) >> 6) + 1

    if dmag <= PARALLEL_LIMIT:
        return Slab(dp, op, dmag, True, oh, ew)

    recip = reciprocal(dmag)

    # plane numerators 22b, products 39b signed
    an = -ew - oh
    af = ew - oh
    xn = an * recip.r1
    xf = af * recip.r1

    # scale to u, near floor and far ceiling, 19b signed
    shift = recip.p - 2
    near = saturate(xn >> shift, 19)
    far = saturate(-((-xf) >> shift), 19)

    # error margin, 20b signed
    k = K[recip.p]
    near = near - (abs(near) >> k) - 1
    far = far + (abs(far) >> k) + 1

    return Slab(dp, op, dmag, False, oh, ew, recip, an, af, xn, xf, near, far)


# Box test

@dataclass(frozen=True)
class BoxTrace:
    matrix: tuple
    offset: tuple
    slabs: tuple
    entry: int
    exit_distance: int
    parallel_miss: bool
    hit: bool
    out_entry: int


def box_trace(ray, box):
    matrix = rotation_matrix(box.quaternion)

    # origin less center, 19b signed
    offset = tuple(ray.origin[j] - box.center[j] for j in range(3))

    slabs = tuple(slab(matrix[i], ray.direction, offset, box.extent[i]) for i in range(3))

    # reduction, 20b signed
    entry = max([ray.t_min] + [s.near for s in slabs if not s.parallel])
    exit_distance = min([ray.t_max] + [s.far for s in slabs if not s.parallel])
    parallel_miss = any(s.parallel and abs(s.oh) > s.ew + 1 for s in slabs)
    hit = not parallel_miss and entry <= exit_distance
    out_entry = entry if hit else MISS_DISTANCE
    return BoxTrace(matrix, offset, slabs, entry, exit_distance, parallel_miss, hit, out_entry)


def box_test(ray, box):
    trace = box_trace(ray, box)
    return trace.hit, trace.out_entry


def tile(in_ray, in_box):
    """out_hit and out_entry of obc_tile for the raw port values."""
    return box_test(unpack_ray(in_ray), unpack_box(in_box))


# Block

def count_error(count):
    return count == 0 or count > BOXES


def box_results(request, leaf):
    """Per box (hit, distance) after masking, box 0 first."""
    if count_error(request.count):
        return [(False, MISS_DISTANCE)] * BOXES
    results = []
    for index in range(BOXES):
        if index < request.count:
            results.append(box_test(request.ray, leaf[index]))
        else:
            results.append((False, MISS_DISTANCE))
    return results


def sort_order(results):
    return tuple(sorted(range(BOXES),
                        key=lambda i: (not results[i][0], results[i][1], i)))


def assemble(results, tag, error):
    order = sort_order(results)
    hit_mask = sum(1 << i for i in range(BOXES) if results[i][0])
    distances = tuple(results[i][1] for i in order)
    return Result(hit_mask, order, distances, tag, hit_mask != 0, error)


def cull(request, leaf):
    """Result of a request against the eight boxes of its leaf."""
    results = box_results(request, leaf)
    return assemble(results, request.tag, count_error(request.count))


def cull_word(req_data, bank_words):
    """res_data for req_data, given bank_words[bank][slot] as 128-bit records."""
    request = unpack_request(req_data)
    leaf = [unpack_box(bank_words[b][request.slot]) for b in range(BOXES)]
    return pack_result(cull(request, leaf))
