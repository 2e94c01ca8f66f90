"""Tests of the reference model, run with python3 -m unittest discover -s model."""

import os
import random
import sys
import tempfile
import unittest
from fractions import Fraction
from pathlib import Path

# sibling modules, also when run by file name
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors
import obc_model as model
from exact import exact_box_test, norm_squared
from obc_model import MISS_DISTANCE, Box, Ray, Request, Result

IDENTITY = (-512, 0, 0, 0)
CUBE = (300, 300, 300)
FAR_AWAY = Box((0, 0, 8000), CUBE, IDENTITY)


def fits(value, bits, signed):
    if signed:
        return -(1 << (bits - 1)) <= value < (1 << (bits - 1))
    return 0 <= value < (1 << bits)


class TableTest(unittest.TestCase):

    def test_seed_table(self):
        listed = (
            1016, 1001, 986, 971, 957, 943, 930, 917, 904, 892, 880, 868, 857, 846, 835, 824,
            814, 804, 794, 785, 776, 767, 758, 749, 741, 732, 724, 716, 708, 701, 694, 686,
            679, 672, 665, 659, 652, 646, 639, 633, 627, 621, 615, 610, 604, 599, 593, 588,
            583, 577, 572, 567, 563, 558, 553, 548, 544, 539, 535, 531, 526, 522, 518, 514)
        self.assertEqual(model.R0, listed)

    def test_shift_table(self):
        listed = (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 10, 11, 11, 11, 11, 11, 11, 11)
        self.assertEqual(tuple(model.K[p] for p in range(2, 20)), listed)

    def test_reciprocal_bound_exhaustive(self):
        worst_error, worst_scale, worst_dmag = 0, 1, None
        for dmag in range(4, (1 << 19) + 1):
            recip = model.reciprocal(dmag)
            self.assertTrue(fits(recip.r0, 11, False))
            self.assertTrue(fits(recip.sq, 21, False))
            self.assertTrue(fits(recip.r1, 17, False))
            scale = 1 << (16 + recip.p)
            error = abs(dmag * recip.r1 - scale)
            if error * worst_scale > worst_error * scale:
                worst_error, worst_scale, worst_dmag = error, scale, dmag

        worst = Fraction(worst_error, worst_scale)
        self.assertLessEqual(worst, model.RECIPROCAL_BOUND)
        # below 2^-13.6, measured 2^-13.63 at dmag 67583
        self.assertLess(worst ** 5, Fraction(1, 1 << 68))
        self.assertEqual(worst_dmag, 67583)


class PackingTest(unittest.TestCase):

    def random_request(self, rng):
        ray = model.unpack_ray(rng.getrandbits(134))
        return Request(ray, rng.getrandbits(8), rng.getrandbits(4), rng.getrandbits(14))

    def test_round_trips(self):
        rng = random.Random(11)
        for _ in range(500):
            request = self.random_request(rng)
            self.assertEqual(model.unpack_request(model.pack_request(request)), request)
            word = rng.getrandbits(128)
            self.assertEqual(model.pack_box(model.unpack_box(word)), word)
            word = rng.getrandbits(176)
            result = model.unpack_result(word)
            self.assertEqual(model.pack_result(result), word)
            self.assertEqual(model.unpack_result(model.pack_result(result)), result)

    def test_field_positions(self):
        request = Request(Ray((-1, 2, -3), (4, -5, 6), 7, 8), 9, 10, 0x3FFF)
        word = model.pack_request(request)
        self.assertEqual(word >> 146, 0x3FFF)
        self.assertEqual((word >> 142) & 0xF, 10)
        self.assertEqual((word >> 134) & 0xFF, 9)
        self.assertEqual((word >> 118) & 0xFFFF, 8)
        self.assertEqual((word >> 102) & 0xFFFF, 7)
        self.assertEqual((word >> 86) & 0xFFFF, 6)
        self.assertEqual((word >> 70) & 0xFFFF, 0x10000 - 5)
        self.assertEqual((word >> 18) & 0x3FFFF, 2)
        self.assertEqual(word & 0x3FFFF, 0x40000 - 1)

        box = Box((1, -2, 3), (4, 5, 6), (7, -8, 9, -10), 0xBEEF)
        word = model.pack_box(box)
        self.assertEqual(word >> 112, 0xBEEF)
        self.assertEqual((word >> 102) & 0x3FF, 0x400 - 10)
        self.assertEqual((word >> 72) & 0x3FF, 7)
        self.assertEqual((word >> 62) & 0x3FF, 6)
        self.assertEqual((word >> 42) & 0x3FF, 4)
        self.assertEqual((word >> 14) & 0x3FFF, 0x4000 - 2)

        result = Result(0xA5, (7, 6, 5, 4, 3, 2, 1, 0), tuple(range(100, 108)), 0x2ABC, True, False)
        word = model.pack_result(result)
        self.assertEqual(word & 0xFF, 0xA5)
        self.assertEqual((word >> 8) & 0x7, 7)
        self.assertEqual((word >> 29) & 0x7, 0)
        self.assertEqual((word >> 32) & 0xFFFF, 100)
        self.assertEqual((word >> 144) & 0xFFFF, 107)
        self.assertEqual((word >> 160) & 0x3FFF, 0x2ABC)
        self.assertEqual(word >> 174, 1)

    def test_out_of_range_fields(self):
        with self.assertRaises(ValueError):
            model.pack_box(Box((8192, 0, 0), (0, 0, 0), IDENTITY))
        with self.assertRaises(ValueError):
            model.pack_box(Box((0, 0, 0), (1024, 0, 0), IDENTITY))
        with self.assertRaises(ValueError):
            model.pack_request(Request(Ray((0, 0, 0), (0, 0, 0), 0, 0), 0, 16, 0))


class SortTest(unittest.TestCase):
    ray = Ray((-60000, 40, -30), (32767, 0, 0), 0, 0xFFFF)

    def test_equal_entries_sort_by_index(self):
        near = Box((3000, 40, -30), CUBE, IDENTITY)
        leaf = [FAR_AWAY, near, FAR_AWAY, near, FAR_AWAY, FAR_AWAY, near, FAR_AWAY]
        result = model.cull(Request(self.ray, 0, 8, 5), leaf)
        entry = model.box_test(self.ray, near)[1]
        self.assertEqual(result.order, (1, 3, 6, 0, 2, 4, 5, 7))
        self.assertEqual(result.distances, (entry,) * 3 + (MISS_DISTANCE,) * 5)
        self.assertEqual(result.hit_mask, 0b01001010)

    def test_nearest_hit_first(self):
        leaf = [Box((5000 - 1500 * i, 40, -30), (200, 200, 200), IDENTITY) for i in range(8)]
        result = model.cull(Request(self.ray, 0, 8, 5), leaf)
        self.assertEqual(result.order, (7, 6, 5, 4, 3, 2, 1, 0))
        self.assertEqual(list(result.distances), sorted(result.distances))

    def test_saturated_hit_before_miss(self):
        leaf = [
            Box((-7000, 0, 0), (500, 500, 500), IDENTITY),
            Box((0, 100, 0), CUBE, IDENTITY),
            Box((6400, 40, -30), CUBE, IDENTITY),
            Box((0, 2000, 0), CUBE, IDENTITY),
            Box((0, -2000, 0), CUBE, IDENTITY),
            Box((5874, 100, 0), (300, 500, 400), IDENTITY),
            Box((0, 0, 3000), CUBE, IDENTITY),
            Box((-8000, 0, -3000), CUBE, IDENTITY),
        ]
        self.assertEqual(model.box_test(self.ray, leaf[5]), (True, 0xFFFF))
        self.assertEqual(model.box_test(self.ray, leaf[2]), (False, 0xFFFF))

        result = model.cull(Request(self.ray, 0, 8, 0x1234), leaf)
        self.assertEqual(result.order, (0, 1, 5, 2, 3, 4, 6, 7))
        self.assertEqual(result.hit_mask, 0b00100011)
        self.assertEqual(result.distances[2:], (0xFFFF,) * 6)
        self.assertTrue(result.any_hit)

    def test_result_word_round_trip(self):
        rng = random.Random(12)
        for _ in range(200):
            center = tuple(rng.randint(-3000, 3000) for _ in range(3))
            leaf = [gen_vectors.random_box(rng, center, 600) for _ in range(8)]
            ray = gen_vectors.leaf_ray(rng, center)
            request = Request(ray, rng.getrandbits(8), rng.randint(0, 15), rng.getrandbits(14))
            result = model.cull(request, leaf)
            self.assertEqual(model.unpack_result(model.pack_result(result)), result)
            self.assertEqual(result.any_hit, result.hit_mask != 0)
            self.assertEqual(sorted(result.order), list(range(8)))


class CountTest(unittest.TestCase):
    ray = Ray((-60000, 40, -30), (32767, 0, 0), 0, 0xFFFF)
    leaf = [Box((-6000 + 1000 * i, 40, -30), (100, 100, 100), IDENTITY) for i in range(8)]

    def cull(self, count):
        return model.cull(Request(self.ray, 3, count, 0x155), self.leaf)

    def test_count_errors(self):
        for count in (0, 9, 15):
            result = self.cull(count)
            self.assertEqual(result, Result(0, tuple(range(8)), (MISS_DISTANCE,) * 8, 0x155, False, True))

    def test_count_one(self):
        result = self.cull(1)
        self.assertEqual(result.hit_mask, 0x01)
        self.assertEqual(result.order, tuple(range(8)))
        self.assertEqual(result.distances[1:], (MISS_DISTANCE,) * 7)
        self.assertFalse(result.count_error)

    def test_count_eight(self):
        result = self.cull(8)
        self.assertEqual(result.hit_mask, 0xFF)
        self.assertEqual(result.order, tuple(range(8)))
        self.assertNotIn(MISS_DISTANCE, result.distances)
        self.assertFalse(result.count_error)

    def test_masked_boxes(self):
        for count in range(1, 9):
            self.assertEqual(self.cull(count).hit_mask, (1 << count) - 1)


class WidthTest(unittest.TestCase):

    def test_intermediate_widths(self):
        rng = random.Random(13)
        cases = [gen_vectors.extreme_case(rng) for _ in range(3000)]
        cases += [gen_vectors.random_case(rng, valid=False) for _ in range(1000)]
        for ray, box in cases:
            trace = model.box_trace(ray, box)
            for row in trace.matrix:
                self.assertTrue(all(fits(v, 20, True) for v in row))
            self.assertTrue(all(fits(v, 19, True) for v in trace.offset))
            for s in trace.slabs:
                self.assertTrue(fits(s.dmag, 20, False))
                self.assertTrue(fits(s.oh, 21, True))
                self.assertTrue(fits(s.ew, 11, False))
                if s.parallel:
                    continue
                self.assertIn(s.recip.p, range(2, 20))
                self.assertTrue(fits(s.an, 22, True) and fits(s.af, 22, True))
                self.assertTrue(fits(s.xn, 39, True) and fits(s.xf, 39, True))
                self.assertTrue(fits(s.near, 20, True) and fits(s.far, 20, True))
            if trace.hit:
                self.assertTrue(ray.t_min <= trace.out_entry <= ray.t_max)


class ConservativeTest(unittest.TestCase):
    """No false miss and no late entry against exact arithmetic."""

    def check(self, cases, least_hits):
        hits = 0
        for ray, box in cases:
            self.assertTrue(gen_vectors.is_valid(box.quaternion))
            exact_hit, exact_entry = exact_box_test(ray, box)
            hit, entry = model.box_test(ray, box)
            if exact_hit:
                hits += 1
                self.assertTrue(hit, f"false miss {ray} {box}")
                self.assertLessEqual(entry, exact_entry, f"late entry {ray} {box}")
        self.assertGreaterEqual(hits, least_hits)

    def test_random(self):
        rng = random.Random(21)
        self.check([gen_vectors.random_case(rng) for _ in range(3000)], 600)

    def test_grazing(self):
        rng = random.Random(22)
        self.check([gen_vectors.grazing_case(rng) for _ in range(1500)], 300)

    def test_axis_aligned(self):
        rng = random.Random(23)
        self.check([gen_vectors.axis_aligned_case(rng) for _ in range(1500)], 300)

    def test_face_touching(self):
        rng = random.Random(24)
        self.check([gen_vectors.touching_case(rng) for _ in range(1500)], 300)

    def test_near_parallel(self):
        rng = random.Random(25)
        self.check([gen_vectors.near_parallel_case(rng) for _ in range(1000)], 200)

    def test_long_shallow(self):
        rng = random.Random(26)
        self.check([gen_vectors.shallow_case(rng) for _ in range(600)], 500)

    def test_parallel_with_drift(self):
        # |q|^2 = 1 + 2^-6 and e = 960, so n e = 975 and ew = 976 has no slack
        box = Box((1000, -2000, 500), (960, 400, 400), (288, -352, 224, 96))
        ray = Ray((50683, -1615, 38863), (-25604, -7, -19200), 0, 0xFFFF)
        trace = model.box_trace(ray, box)
        slab = trace.slabs[0]
        self.assertEqual(norm_squared(box.quaternion), 1 + Fraction(1, 64))

        # rotated direction 3.875 LSB, parallel
        self.assertEqual(model.dot(trace.matrix[0], ray.direction), 126976)
        self.assertEqual((slab.dp, slab.parallel), (3, True))

        # offset n x0 = -975.953, outside n e by 0.953 u
        self.assertEqual(Fraction(model.dot(trace.matrix[0], trace.offset), 1 << 18),
                         Fraction(-249844, 256))
        self.assertEqual((slab.op, slab.ew), (-976, 976))

        # drift of 0.953 u at t = 64479, before t_max
        exact_hit, exact_entry = exact_box_test(ray, box)
        self.assertTrue(exact_hit)
        self.assertEqual(round(exact_entry), 64479)
        self.assertEqual(model.box_test(ray, box), (True, 63819))

    def test_just_above_parallel(self):
        box = Box((1000, -2000, 500), (960, 400, 400), (288, -352, 224, 96))
        ray = Ray((50931, -1551, 39016), (-25626, -39, -19200), 0, 0xFFFF)
        trace = model.box_trace(ray, box)
        slab = trace.slabs[0]

        # rotated direction 4.875 LSB, p = 2, k = 1
        self.assertEqual(model.dot(trace.matrix[0], ray.direction), 159744)
        self.assertEqual((slab.dp, slab.parallel, slab.recip.p), (4, False, 2))

        # offset n x0 = -976.203, outside n e by 1.203 u
        self.assertEqual(Fraction(model.dot(trace.matrix[0], trace.offset), 1 << 18),
                         Fraction(-249908, 256))
        self.assertEqual((slab.op, slab.an, slab.near), (-977, 1, 32765))

        exact_hit, exact_entry = exact_box_test(ray, box)
        self.assertTrue(exact_hit)
        self.assertEqual(round(exact_entry), 64696)
        self.assertEqual(model.box_test(ray, box), (True, 64081))

    def test_half_turn_face_plane(self):
        # 180 degrees about (1,1,1), |q|^2 = 1.0027, offset 1019 inside extent 1020
        box = Box((100, -200, 300), (1020, 1020, 1020), (0, 296, 296, 296))
        ray = Ray((-2905, 1814, -1688), (21844, -10922, 21844), 0, 0xFFFF)
        trace = model.box_trace(ray, box)
        slab = trace.slabs[0]
        self.assertEqual(norm_squared(box.quaternion), Fraction(262848, 262144))
        self.assertEqual((slab.dp, slab.op, slab.ew), (0, 1021, 1037))

        exact_hit, exact_entry = exact_box_test(ray, box)
        self.assertTrue(exact_hit)
        self.assertEqual(model.box_test(ray, box), (True, 2964))
        self.assertLessEqual(2964, exact_entry)


class VectorFileTest(unittest.TestCase):
    """Reads the generated files back through the raw-word interfaces."""

    @classmethod
    def setUpClass(cls):
        cls.scratch = tempfile.TemporaryDirectory()
        cls.folder = Path(cls.scratch.name)
        gen_vectors.generate(cls.folder)

    @classmethod
    def tearDownClass(cls):
        cls.scratch.cleanup()

    def read(self, name, digits):
        lines = (self.folder / name).read_text().splitlines()
        self.assertTrue(all(len(line) == digits for line in lines), name)
        return [int(line, 16) for line in lines]

    def count(self, name):
        return self.read(name, 8)[0]

    def test_tile_vectors(self):
        vectors = self.read("tile_vectors.hex", 66)
        self.assertEqual(len(vectors), self.count("tile_vectors.count"))
        for vector in vectors:
            self.assertEqual(vector >> 263, 0)
            in_ray = vector >> 129
            in_box = (vector >> 17) & ((1 << 112) - 1)
            hit, entry = model.tile(in_ray, in_box)
            self.assertEqual((hit << 16) | entry, vector & 0x1FFFF)

    def test_requests(self):
        words = self.read("banks.hex", 32)
        self.assertEqual(len(words), 2048)
        bank = [words[256 * b:256 * (b + 1)] for b in range(8)]
        for name in ("", "sat_", "count_", "conserv_"):
            requests = self.read(name + "requests.hex", 40)
            results = self.read(name + "results.hex", 44)
            self.assertEqual(len(requests), self.count(name + "requests.count"))
            self.assertEqual(len(results), len(requests))
            for request, result in zip(requests, results):
                self.assertEqual(model.cull_word(request, bank), result)

    def test_fill_race(self):
        records = self.read("fill_records.hex", 35)
        requests = self.read("fill_requests.hex", 40)
        self.assertEqual(len(records), self.count("fill_records.count"))
        self.assertEqual(len(requests), self.count("fill_requests.count"))
        words = self.read("banks.hex", 32)
        old_bank = [words[256 * b:256 * (b + 1)] for b in range(8)]
        new_bank = [list(column) for column in old_bank]
        for record in records:
            address = record >> 128
            new_bank[address >> 8][address & 0xFF] = record & ((1 << 128) - 1)

        for name, bank in (("fill_boxes_old.hex", old_bank), ("fill_boxes_new.hex", new_bank)):
            boxes = self.read(name, 34)
            self.assertEqual(len(boxes), len(requests))
            for request, word in zip(requests, boxes):
                result = model.unpack_result(model.cull_word(request, bank))
                for k, index in enumerate(result.order):
                    hit = (result.hit_mask >> index) & 1
                    self.assertEqual((word >> (17 * index)) & 0x1FFFF,
                                     (hit << 16) | result.distances[k])


if __name__ == "__main__":
    unittest.main()
