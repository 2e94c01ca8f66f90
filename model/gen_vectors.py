#!/usr/bin/env python3
"""Write the testbench vectors in tests/cases from the reference model."""

import argparse
import filecmp
import math
import random
import sys
import tempfile
from pathlib import Path

import obc_model as model
from obc_model import BOXES, SLOTS, Box, Ray, Request

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

ORIGIN_LIMIT = (1 << 17) - 1
CENTER_LIMIT = (1 << 13) - 1
DIRECTION_SCALE = 32767
NUDGES = tuple((a, b, c) for a in range(-2, 3) for b in range(-2, 3) for c in range(-2, 3))

RANDOM_SLOTS = range(0, 216)
CONSERV_SLOTS = range(216, 232)
SAT_SLOTS = range(232, 240)
FILL_SLOTS = range(248, 256)

README = """\
Generated test vectors
======================

Every file at the top of this folder is written by ``model/gen_vectors.py`` from the
reference model with fixed seeds, so the files carry no header and can be read
directly with ``$readmemh``. Each line holds one value, most significant digit
first, and each ``.count`` file holds the number of lines of its vector file in
hex.

To regenerate the folder after a model change, run::

    python3 model/gen_vectors.py

To confirm that the committed files match the generator, run::

    python3 model/gen_vectors.py --check

which writes a fresh copy to a temporary folder and fails on any difference.

The subfolders are written by hand and hold bad inputs for the flow's own checks:
``stage_inputs/`` is a make project whose stage sources a file that its stamp leaves out,
which ``scripts/stage_inputs.py --dir tests/cases/stage_inputs`` must reject.

==============================================  ==============================================
File                                            Line
==============================================  ==============================================
``tile_vectors.hex``                            {in_ray, in_box, out_hit, out_entry}, 263 bits
``banks.hex``                                   record of bank b, slot s on line 256 b + s
``requests.hex``, ``*_requests.hex``            req_data, 160 bits
``results.hex``, ``*_results.hex``              expected res_data, 176 bits
``fill_records.hex``                            {fill_addr on 12 bits, fill_data}, 140 bits
``fill_requests.hex``                           req_data, 160 bits
``fill_boxes_old.hex``, ``fill_boxes_new.hex``  {hit, distance} of boxes 7 to 0, 136 bits
==============================================  ==============================================

The bank image ``banks.hex`` is the initial fill for every top-level run.
Random requests read slots 0 to 215. The directed set ``conserv`` holds one
grazing, axis-aligned, face-touching, near-parallel or long shallow ray for
each box of slots 216 to 231. The set ``sat`` reads slots 232 to 235 and puts
hits with entry 0xFFFF against misses and equal entries against each other.
The set ``count`` covers every box count from 0 to 15. Slots 236 to 247 are left
to the top bench, which fills all eight banks of one of them with the box of a
tile vector and sends that vector's ray, so every tile sees every tile vector.
The tile vectors end with twelve near planes just beyond 2^19 u, which only the
saturation keeps from wrapping back into range.

The fill race uses slots 248 to 255 only. For every box of a request, the two
``fill_boxes`` files give the result with the old record from ``banks.hex``
and with the new record from ``fill_records.hex``, after the masking of boxes
at or above the request's box count.
"""


# Geometry, using only correctly rounded float operations so that every
# platform produces the same files

def clamp(value, limit):
    return max(-limit - 1, min(limit, value))


def unit_vector(rng, size=3):
    while True:
        vector = [rng.uniform(-1.0, 1.0) for _ in range(size)]
        length = math.sqrt(sum(c * c for c in vector))
        if 0.1 < length <= 1.0:
            return [c / length for c in vector]


def is_valid(quaternion):
    return abs(sum(v * v for v in quaternion) - (1 << 18)) <= 1 << 12


def valid_quaternion(rng):
    while True:
        q = tuple(clamp(round(512 * c), 511) for c in unit_vector(rng, 4))
        if is_valid(q):
            return q


def invalid_quaternion(rng):
    if rng.random() < 0.3:
        return tuple(rng.choice((-512, 511, -512, 0)) for _ in range(4))
    while True:
        q = tuple(rng.randint(-512, 511) for _ in range(4))
        if not is_valid(q):
            return q


AXIS_QUATERNIONS = (
    (-512, 0, 0, 0), (0, -512, 0, 0), (0, 0, -512, 0), (0, 0, 0, -512),
    (362, 362, 0, 0), (362, 0, 362, 0), (362, 0, 0, -362),
    (256, 256, 256, 256), (256, -256, 256, -256), (-256, 256, 256, 256),
)

# |q|^2 = 1 exactly, so the box frame of these is a signed axis permutation
UNIT_QUATERNIONS = tuple(q for q in AXIS_QUATERNIONS if sum(v * v for v in q) == 1 << 18)


def to_world(quaternion, local):
    """World offset of a box-frame point, valid quaternions only."""
    rows = model.rotation_matrix(quaternion)
    norm = sum(v * v for v in quaternion)
    return [sum(rows[i][j] * local[i] for i in range(3)) / norm for j in range(3)]


def direction_word(vector):
    return tuple(clamp(round(DIRECTION_SCALE * c), 32767) for c in vector)


def ray_through(rng, point, direction, distance, t_range=None):
    """Ray whose direction word passes near point at about the given distance."""
    origin = tuple(clamp(round(point[j] - distance * direction[j]), ORIGIN_LIMIT)
                   for j in range(3))
    if t_range is None:
        t_range = distance_range(rng, distance)
    return Ray(origin, direction_word(direction), *t_range)


def distance_range(rng, distance):
    reach = int(distance)
    pick = rng.random()
    if pick < 0.6:
        return 0, 0xFFFF
    if pick < 0.8:
        t_min = rng.randint(0, min(reach, 0xFFFF))
        return t_min, rng.randint(t_min, 0xFFFF)
    t_max = rng.randint(0, min(reach + 3000, 0xFFFF))
    return rng.randint(0, t_max), t_max


def tight_quaternion(rng):
    """|q|^2 just below 1 + 2^-6, where the widened extent has the least slack."""
    while True:
        scale = 512 * math.sqrt(1 + 1 / 64) - 0.2
        q = tuple(round(scale * c) for c in unit_vector(rng, 4))
        if is_valid(q) and all(-512 <= v < 512 for v in q):
            return q


def random_box(rng, center, spread, valid=True):
    box_center = tuple(clamp(center[j] + rng.randint(-spread, spread), CENTER_LIMIT)
                       for j in range(3))
    pick = rng.random()
    if not valid:
        quaternion = invalid_quaternion(rng)
    elif pick < 0.3:
        quaternion = tight_quaternion(rng)
    else:
        quaternion = valid_quaternion(rng)
    if pick < 0.3:
        extent = tuple(rng.choice((0, 64, 192, 448, 960, 1023)) for _ in range(3))
    elif pick < 0.4:
        extent = tuple(rng.randint(0, 40) for _ in range(3))
    else:
        extent = tuple(rng.randint(40, 1023) for _ in range(3))
    return Box(box_center, extent, quaternion, rng.getrandbits(16))


def random_point(rng, center, spread):
    return [center[j] + rng.uniform(-spread, spread) for j in range(3)]


# Test cases, each a (ray, box) pair

def random_case(rng, valid=True):
    box = random_box(rng, (0, 0, 0), CENTER_LIMIT, valid)
    spread = max(box.extent) + 20
    point = random_point(rng, box.center, spread)
    direction = unit_vector(rng)
    if rng.random() < 0.2:
        scale = rng.choice((0.02, 0.3, 1.4, 1.7))
        direction = [scale * c for c in direction]
    return ray_through(rng, point, direction, rng.uniform(0, 60000)), box


def grazing_case(rng):
    """Ray through a point within 1.5 u of an edge or a face."""
    box = random_box(rng, (0, 0, 0), CENTER_LIMIT)
    local = [rng.uniform(-e, e) for e in box.extent]
    for axis in rng.sample(range(3), rng.randint(1, 2)):
        local[axis] = rng.choice((-1, 1)) * box.extent[axis]
    local = [c + rng.uniform(-1.5, 1.5) for c in local]
    offset = to_world(box.quaternion, local)
    point = [box.center[j] + offset[j] for j in range(3)]
    return ray_through(rng, point, unit_vector(rng), rng.uniform(0, 60000)), box


def axis_aligned_case(rng):
    """Axis-permuting box frame, direction along an axis or in an axis plane."""
    quaternion = rng.choice(AXIS_QUATERNIONS)
    center = tuple(rng.randint(-CENTER_LIMIT, CENTER_LIMIT) for _ in range(3))
    extent = tuple(rng.randint(0, 1023) for _ in range(3))
    box = Box(center, extent, quaternion, rng.getrandbits(16))

    direction = unit_vector(rng)
    for axis in rng.sample(range(3), rng.randint(1, 2)):
        direction[axis] = 0.0
    if not any(direction):
        direction[rng.randrange(3)] = 1.0
    length = math.sqrt(sum(c * c for c in direction))
    direction = [c / length for c in direction]

    point = [center[j] + rng.randint(-extent[j] - 1, extent[j] + 1) for j in range(3)]
    for axis in rng.sample(range(3), rng.randint(1, 3)):
        point[axis] = center[axis] + rng.choice((-1, 1)) * (extent[axis] + rng.randint(-1, 1))
    return ray_through(rng, point, direction, rng.randint(0, 60000)), box


def touching_case(rng):
    """Integer geometry where the ray exactly touches a face, an edge or a corner."""
    quaternion = rng.choice(UNIT_QUATERNIONS)
    center = tuple(rng.randint(-CENTER_LIMIT, CENTER_LIMIT) for _ in range(3))
    extent = tuple(rng.randint(0, 1023) for _ in range(3))
    box = Box(center, extent, quaternion, rng.getrandbits(16))

    # touching point, on the surface in box frame
    local = [rng.randint(-e, e) for e in extent]
    for axis in rng.sample(range(3), rng.randint(1, 3)):
        local[axis] = rng.choice((-1, 1)) * extent[axis]
    offset = to_world(quaternion, local)
    point = [center[j] + round(offset[j]) for j in range(3)]

    # direction components of 2^-1 and 2^-2 keep every plane distance an integer
    direction = [rng.choice((-16384, 0, 16384, -8192, 8192)) for _ in range(3)]
    if not any(direction):
        direction[rng.randrange(3)] = 16384
    steps = rng.randint(0, 16383)
    origin = tuple(clamp(point[j] - steps * direction[j] // 8192, ORIGIN_LIMIT)
                   for j in range(3))
    arrival = steps * 4
    pick = rng.random()
    if pick < 0.4:
        t_range = (0, 0xFFFF)
    elif pick < 0.7:
        t_range = (rng.randint(0, arrival), min(arrival, 0xFFFF))
    else:
        t_range = (min(arrival, 0xFFFF), rng.randint(min(arrival, 0xFFFF), 0xFFFF))
    return Ray(origin, tuple(direction), *t_range), box


def near_parallel_case(rng, limit=8):
    """Direction almost in the plane of a face, origin on or near that face."""
    box = random_box(rng, (0, 0, 0), CENTER_LIMIT)
    axis = rng.randrange(3)
    if rng.random() < 0.5:
        extent = list(box.extent)
        extent[axis] = rng.choice((0, 0, 64, 320, 960))
        box = Box(box.center, tuple(extent), tight_quaternion(rng), box.instance)
    rows = model.rotation_matrix(box.quaternion)
    norm = sum(v * v for v in box.quaternion)

    # direction in the face plane, then nudged to the wanted rotated component
    local = unit_vector(rng)
    local[axis] = 0.0
    length = math.sqrt(sum(c * c for c in local))
    local = [c / length for c in local]
    base = direction_word(to_world(box.quaternion, local))
    goal = rng.randint(-limit, limit) << 15
    goal += rng.randint(0, (1 << 15) - 1)
    free = [j for j in range(3) if j != max(range(3), key=lambda j: abs(base[j]))]
    best = None
    for step_a in range(-24, 25):
        for step_b in range(-24, 25):
            word = list(base)
            word[free[0]] += step_a
            word[free[1]] += step_b
            miss = abs(model.dot(rows[axis], word) - goal)
            if best is None or miss < best[0]:
                best = (miss, word)
    direction = tuple(clamp(c, 32767) for c in best[1])

    # origin near the face, crossing the rest of the box at time
    time = rng.uniform(0, 60000)
    velocity = [model.dot(rows[i], direction) / norm / 32768 for i in range(3)]
    start = [rng.uniform(-e, e) - time * velocity[i] for i, e in enumerate(box.extent)]
    if rng.random() < 0.5:
        start[axis] = rng.choice((-1, 1)) * box.extent[axis] + rng.uniform(-2.0, 2.0)
    else:
        # drifting onto the face at time
        side = -1 if velocity[axis] >= 0 else 1
        start[axis] = side * box.extent[axis] - time * velocity[axis]
    offset = to_world(box.quaternion, start)
    origin = tuple(clamp(round(box.center[j] + offset[j]), ORIGIN_LIMIT) for j in range(3))
    return Ray(origin, direction, *distance_range(rng, time)), box


def shallow_case(rng):
    """Long ray entering a flat or tight box at a shallow angle, rounding against it.

    The offset and direction words are nudged until both floors fall on the late side,
    so the entry distance relies on the near-plane margin alone.
    """
    axis = rng.randrange(3)
    extent = [rng.randint(0, 1023) for _ in range(3)]
    extent[axis] = rng.choice((0, 0, 64, 320, 960))
    box = Box(tuple(rng.randint(-4000, 4000) for _ in range(3)), tuple(extent),
              tight_quaternion(rng), rng.getrandbits(16))
    rows = model.rotation_matrix(box.quaternion)
    norm = sum(v * v for v in box.quaternion)

    # direction floor just below the exact rotated component
    local = unit_vector(rng)
    local[axis] = 0.0
    length = math.sqrt(sum(c * c for c in local))
    slope = rng.uniform(0.004, 0.1)
    local = [c / length * math.sqrt(1 - slope * slope) for c in local]
    local[axis] = slope
    base = direction_word(to_world(box.quaternion, local))
    direction = max((tuple(clamp(base[j] + step[j], 32767) for j in range(3))
                     for step in NUDGES),
                    key=lambda word: model.dot(rows[axis], word) % (1 << 15))

    # offset floor just below the exact rotated offset
    time = rng.uniform(30000, 65000)
    velocity = [model.dot(rows[i], direction) / norm / 32768 for i in range(3)]
    start = [rng.uniform(-0.9 * e, 0.9 * e) - time * velocity[i] for i, e in enumerate(extent)]
    start[axis] = -extent[axis] - time * velocity[axis]
    offset = to_world(box.quaternion, start)
    base = [round(box.center[j] + offset[j]) for j in range(3)]
    origin = max((tuple(clamp(base[j] + step[j], ORIGIN_LIMIT) for j in range(3))
                  for step in NUDGES),
                 key=lambda word: model.dot(rows[axis], [word[j] - box.center[j]
                                                         for j in range(3)]) % (1 << 18))
    return Ray(origin, direction, 0, 0xFFFF), box


def extreme_case(rng):
    """Uniform field values, for wraps and saturation."""
    ray = model.unpack_ray(rng.getrandbits(134))
    box = model.unpack_box(rng.getrandbits(112))
    if rng.random() < 0.5:
        ray = Ray(ray.origin, tuple(c >> rng.randint(0, 15) for c in ray.direction),
                  ray.t_min, ray.t_max)
    return ray, box


def wrapped_near_cases():
    """Near planes a little beyond 2^19 u, where only the saturation keeps the box a miss.

    The slow axis crosses a thin slab at about 525,000 u, which wraps to a few hundred u in
    19 bits, while the fast axis starts inside its own slab.
    """
    identity = (-512, 0, 0, 0)
    cases = []
    for slow in range(3):
        fast = (slow + 1) % 3
        for sign in (1, -1):
            for behind in (65600, 65650):
                extent = [1000, 1000, 1000]
                extent[slow] = 50
                origin = [0, 0, 0]
                origin[slow] = -sign * (52 + behind)
                direction = [0, 0, 0]
                direction[fast] = 32767
                direction[slow] = sign * 4096
                cases.append((Ray(tuple(origin), tuple(direction), 0, 0xFFFF),
                              Box((0, 0, 0), tuple(extent), identity)))
    return cases


CONSERVATIVE_CASES = (grazing_case, axis_aligned_case, touching_case, near_parallel_case,
                      shallow_case)


# Fixed tile cases

def fixed_tile_cases():
    identity = (-512, 0, 0, 0)
    tilted = (288, -352, 224, 96)
    cases = [
        # parallel on every axis, inside and outside
        (Ray((10, -20, 30), (0, 0, 0), 0, 100), Box((0, 0, 0), (50, 50, 50), identity)),
        (Ray((70, -20, 30), (0, 0, 0), 0, 100), Box((0, 0, 0), (50, 50, 50), identity)),
        # empty distance range
        (Ray((-500, 0, 0), (32767, 0, 0), 900, 100), Box((0, 0, 0), (50, 50, 50), identity)),
        # origin inside, entry at t_min
        (Ray((0, 0, 0), (0, 32767, 0), 17, 0xFFFF), Box((0, 0, 0), (0, 0, 0), identity)),
        # saturated near and far planes
        (Ray((-131072, 0, 0), (4, 0, 0), 0, 0xFFFF), Box((0, 0, 0), (1023, 1023, 1023), tilted)),
        (Ray((131071, 131071, 131071), (-32768, -32768, -32768), 0, 0xFFFF),
         Box((-8192, -8192, -8192), (1023, 1023, 1023), identity)),
        # wrapped matrix and direction
        (Ray((1000, 2000, 3000), (-32768, -32768, -32768), 0, 0xFFFF),
         Box((0, 0, 0), (1023, 1023, 1023), (-512, -512, -512, -512))),
        (Ray((-131072, -131072, -131072), (-32768, 32767, -32768), 0, 0xFFFF),
         Box((8191, 8191, 8191), (0, 1023, 0), (-512, -512, 0, 0))),
        # box rotated 180 degrees about (1,1,1), ray in a face plane
        (Ray((-2905, 1814, -1688), (21844, -10922, 21844), 0, 0xFFFF),
         Box((100, -200, 300), (1020, 1020, 1020), (0, 296, 296, 296))),
    ]
    return cases


def tile_cases():
    rng = random.Random(101)
    cases = fixed_tile_cases()
    for _ in range(1301):
        cases.append(random_case(rng, valid=rng.random() < 0.95))
    for make in CONSERVATIVE_CASES:
        for _ in range(112):
            cases.append(make(rng))
    for _ in range(130):
        cases.append(extreme_case(rng))
    cases.extend(wrapped_near_cases())
    return cases


# Bank image and leaves

class Bank:
    def __init__(self):
        self.boxes = [[None] * SLOTS for _ in range(BOXES)]
        self.centers = [None] * SLOTS

    def leaf(self, slot):
        return [self.boxes[b][slot] for b in range(BOXES)]

    def words(self):
        return [[model.pack_box(self.boxes[b][s]) for s in range(SLOTS)] for b in range(BOXES)]


def random_leaf(rng):
    center = tuple(rng.randint(-6000, 6000) for _ in range(3))
    boxes = [random_box(rng, center, 420, valid=rng.random() < 0.97) for _ in range(BOXES)]
    return center, boxes


def leaf_ray(rng, center):
    point = random_point(rng, center, 320)
    return ray_through(rng, point, unit_vector(rng), rng.uniform(200, 62000))


def leaf_requests(rng, bank, slots, total, counts):
    requests = []
    for _ in range(total):
        slot = rng.choice(slots)
        ray = leaf_ray(rng, bank.centers[slot])
        requests.append(Request(ray, slot, rng.choice(counts), rng.getrandbits(14)))
    return requests


def sat_leaves():
    """Leaves on the ray along +x from (-60000, 40, -30), identity frames."""
    identity = (-512, 0, 0, 0)
    cube = (300, 300, 300)
    saturated = [
        Box((-7000, 0, 0), (500, 500, 500), identity, 0x1000),
        Box((0, 100, 0), cube, identity, 0x1001),
        Box((6400, 40, -30), cube, identity, 0x1002),
        Box((0, 2000, 0), cube, identity, 0x1003),
        Box((0, -2000, 0), cube, identity, 0x1004),
        Box((5874, 100, 0), (300, 500, 400), identity, 0x1005),
        Box((0, 0, 3000), cube, identity, 0x1006),
        Box((-8000, 0, -3000), cube, identity, 0x1007),
    ]
    same = [Box((3000, 40, -30), cube, identity, 0x1100 + i) for i in range(BOXES)]
    reverse = [Box((5000 - 1500 * i, 40, -30), (200, 200, 200), identity, 0x1200 + i)
               for i in range(BOXES)]
    end = [Box((5533 + 3 * i, 40 - 2 * i, -30), (4, 4, 4), identity, 0x1300 + i)
           for i in range(BOXES)]
    return [saturated, same, reverse, end]


def sat_requests(rng):
    requests = []
    origin = (-60000, 40, -30)
    for slot in SAT_SLOTS[:4]:
        for t_min, t_max in ((0, 0xFFFF), (0xFFFF, 0xFFFF), (0, 0xFFFE), (0xFFFE, 0xFFFF),
                             (40000, 0xFFFF)):
            for count in (8, 6, 5):
                ray = Ray(origin, (32767, 0, 0), t_min, t_max)
                requests.append(Request(ray, slot, count, rng.getrandbits(14)))
    return requests


def build_bank():
    rng = random.Random(202)
    bank = Bank()
    for slot in range(SLOTS):
        center, boxes = random_leaf(rng)
        bank.centers[slot] = center
        for b in range(BOXES):
            bank.boxes[b][slot] = boxes[b]

    for slot, leaf in zip(SAT_SLOTS, sat_leaves()):
        for b in range(BOXES):
            bank.boxes[b][slot] = leaf[b]
    return bank


def conserv_requests(rng, bank):
    """One request per box of the conserv slots, each aimed at its own box."""
    requests = []
    for slot in CONSERV_SLOTS:
        for b in range(BOXES):
            make = CONSERVATIVE_CASES[(slot + b) % len(CONSERVATIVE_CASES)]
            ray, box = make(rng)
            bank.boxes[b][slot] = box
            requests.append(Request(ray, slot, 8, rng.getrandbits(14)))
    return requests


def count_requests(rng, bank):
    counts = list(range(16)) + [0, 1, 8, 9, 15] * 2
    requests = []
    for count in counts:
        slot = rng.choice(RANDOM_SLOTS)
        ray = leaf_ray(rng, bank.centers[slot])
        requests.append(Request(ray, slot, count, rng.getrandbits(14)))
    return requests


def moved_box(rng, box):
    pick = rng.randrange(3)
    if pick == 0:
        center = tuple(clamp(c + rng.randint(-900, 900), CENTER_LIMIT) for c in box.center)
        return Box(center, box.extent, box.quaternion, box.instance ^ 0x8000)
    if pick == 1:
        return Box(box.center, box.extent, valid_quaternion(rng), box.instance ^ 0x8000)
    extent = tuple(rng.randint(0, 1023) for _ in range(3))
    return Box(box.center, extent, box.quaternion, box.instance ^ 0x8000)


def fill_race(rng, bank):
    records = []
    new_boxes = {}
    for slot in FILL_SLOTS:
        for b in range(BOXES):
            box = moved_box(rng, bank.boxes[b][slot])
            new_boxes[b, slot] = box
            records.append(((b << 8) | slot, box))
    requests = leaf_requests(rng, bank, list(FILL_SLOTS), 64, (8, 8, 8, 7, 3))
    old = [model.box_results(r, bank.leaf(r.slot)) for r in requests]
    new = [model.box_results(r, [new_boxes[b, r.slot] for b in range(BOXES)]) for r in requests]
    return records, requests, old, new


# Output

def hex_line(value, bits):
    return format(value, "0{}x".format((bits + 3) // 4))


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_count(path, count):
    write_lines(path, [hex_line(count, 32)])


def pack_box_results(results):
    word = 0
    for b, (hit, distance) in enumerate(results):
        word |= (int(hit) << 16 | distance) << (17 * b)
    return word


def write_requests(folder, name, requests, bank):
    prefix = name + "_" if name else ""
    results = [model.cull(r, bank.leaf(r.slot)) for r in requests]
    write_lines(folder / (prefix + "requests.hex"),
                [hex_line(model.pack_request(r), 160) for r in requests])
    write_lines(folder / (prefix + "results.hex"),
                [hex_line(model.pack_result(r), 176) for r in results])
    write_count(folder / (prefix + "requests.count"), len(requests))
    return results


def box_hit_rate(requests, results):
    tested = sum(0 if model.count_error(r.count) else r.count for r in requests)
    hits = sum(bin(res.hit_mask).count("1") for res in results)
    return hits / tested if tested else 0.0


def generate(folder):
    folder.mkdir(parents=True, exist_ok=True)
    summary = []

    # tile vectors
    cases = tile_cases()
    lines = []
    hits = 0
    for ray, box in cases:
        in_ray = model.pack_ray(ray)
        in_box = model.pack_box(box) & ((1 << 112) - 1)
        hit, entry = model.tile(in_ray, in_box)
        hits += hit
        lines.append(hex_line((in_ray << 129) | (in_box << 17) | (int(hit) << 16) | entry, 263))
    write_lines(folder / "tile_vectors.hex", lines)
    write_count(folder / "tile_vectors.count", len(lines))
    summary.append(f"tile_vectors: {len(lines)} vectors, {hits / len(lines):.1%} hit")

    # bank image and directed leaves
    rng = random.Random(303)
    bank = build_bank()
    conserv = conserv_requests(rng, bank)
    write_lines(folder / "banks.hex",
                [hex_line(word, 128) for bank_words in bank.words() for word in bank_words])

    # random requests
    requests = leaf_requests(random.Random(404), bank, list(RANDOM_SLOTS), 400,
                             (8,) * 12 + (1, 2, 3, 4, 5, 6, 7, 0, 9, 15))
    results = write_requests(folder, "", requests, bank)
    summary.append(f"requests: {len(requests)}, {box_hit_rate(requests, results):.1%} of boxes hit")

    # directed requests
    directed = (("sat", sat_requests(random.Random(505))),
                ("count", count_requests(random.Random(606), bank)),
                ("conserv", conserv))
    for name, requests in directed:
        results = write_requests(folder, name, requests, bank)
        summary.append(f"{name}: {len(requests)}, {box_hit_rate(requests, results):.1%} of boxes hit")

    # fill race
    records, requests, old, new = fill_race(random.Random(707), bank)
    write_lines(folder / "fill_records.hex",
                [hex_line((address << 128) | model.pack_box(box), 140) for address, box in records])
    write_count(folder / "fill_records.count", len(records))
    write_lines(folder / "fill_requests.hex",
                [hex_line(model.pack_request(r), 160) for r in requests])
    write_count(folder / "fill_requests.count", len(requests))
    write_lines(folder / "fill_boxes_old.hex", [hex_line(pack_box_results(r), 136) for r in old])
    write_lines(folder / "fill_boxes_new.hex", [hex_line(pack_box_results(r), 136) for r in new])
    changed = sum(o != n for o, n in zip(old, new))
    summary.append(f"fill race: {len(records)} records, {len(requests)} requests, "
                   f"{changed} with a changed result")

    (folder / "README.rst").write_text(README)
    return summary


def check(folder):
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        generate(fresh)
        expected = sorted(p.name for p in fresh.iterdir())
        present = sorted(p.name for p in folder.iterdir() if p.is_file()) if folder.is_dir() else []
        problems = [f"missing {name}" for name in expected if name not in present]
        problems += [f"not generated {name}" for name in present if name not in expected]
        problems += [f"differs {name}" for name in expected
                     if name in present and not filecmp.cmp(fresh / name, folder / name, shallow=False)]
    for problem in problems:
        print(problem)
    return not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES, help="output folder")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --out")
    args = parser.parse_args()

    if args.check:
        if check(args.out):
            print(f"{args.out} matches the generator")
            return 0
        print(f"{args.out} does not match the generator")
        return 1

    for line in generate(args.out):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
