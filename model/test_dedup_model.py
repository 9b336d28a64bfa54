"""Known-answer tests of the reference model."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dedup_model as model


class GearTest(unittest.TestCase):
    def test_xorshift_first_words(self):
        # xorshift32 from 1 gives 270369 and then 67634689
        table = model.gear_table(1)
        self.assertEqual(table[0], 0x00042021)
        self.assertEqual(table[1], 67634689)

    def test_zero_seed(self):
        self.assertEqual(model.gear_table(0), model.gear_table(0x9E3779B9))

    def test_window(self):
        gear = model.gear_table(model.SEED_DEFAULT)
        rng = random.Random(3)
        data = [rng.randrange(256) for _ in range(100)]
        h = model.window_hash(data, gear)
        self.assertEqual(h, model.window_hash(data[-32:], gear))


class ChunkTest(unittest.TestCase):
    def test_hand_example(self):
        # Gear word b << 20 under mask 0x00F00000 matches after four zero
        # bytes. The zeros at 10..13 fall below the minimum length.
        gear = [b << 20 for b in range(256)]
        data = bytearray([1] * 200)
        data[10:14] = bytes(4)
        data[136:140] = bytes(4)
        chunks = model.chunk_job(bytes(data), mask=0x00F00000, gear=gear)
        self.assertEqual(chunks, [(0, 140, False), (140, 60, True)])

    def test_clamps(self):
        ones = [1] * 256
        self.assertEqual(model.chunk_job(bytes(5000), mask=1, gear=ones),
                         [(0, 2048, False), (2048, 2048, False), (4096, 904, True)])
        zeros = [0] * 256
        self.assertEqual(model.chunk_job(bytes(300), mask=0xFFFFFFFF, gear=zeros),
                         [(0, 128, False), (128, 128, False), (256, 44, True)])

    def test_single_byte(self):
        self.assertEqual(model.chunk_job(b"\x00"), [(0, 1, True)])

    def test_end_on_mask_boundary(self):
        zeros = [0] * 256
        self.assertEqual(model.chunk_job(bytes(256), mask=0, gear=zeros),
                         [(0, 128, False), (128, 128, True)])


class DigestTest(unittest.TestCase):
    def test_abc(self):
        value = model.digest(b"abc")
        self.assertEqual(value, 0xBA7816BF8F01CFEA414140DE5DAE2223B00361A396177A9CB410FF61F20015AD)
        shard, set_index, tag = model.digest_fields(value)
        self.assertEqual(shard, 0b10)
        self.assertEqual(set_index, 0xE9)
        self.assertEqual(tag, (value >> 150) & ((1 << 96) - 1))
        self.assertEqual(tag >> 90, 0x38)


class DescriptorTest(unittest.TestCase):
    def test_pack(self):
        word = model.pack_descriptor(0x1234, 0x5678, 2048, True, False, 0x800005)
        self.assertEqual(word, 0x200001680056781234)
        fields = model.unpack_descriptor(word)
        self.assertEqual((fields["length"], fields["final"], fields["ref"]), (2048, 1, 0x800005))


class IndexTest(unittest.TestCase):
    def test_lru(self):
        shard = model.Shard(1)
        base = 1 << 22
        results = [shard.lookup(7, tag) for tag in "ABCD"]
        self.assertEqual(results, [(False, base + n) for n in range(4)])
        self.assertEqual([way.tag for way in shard.sets[7]], ["D", "C", "B", "A"])
        self.assertEqual(shard.lookup(7, "A"), (True, base + 0))
        self.assertEqual(shard.lookup(7, "E"), (False, base + 4))
        self.assertEqual(shard.lookup(7, "B"), (False, base + 5))
        self.assertEqual(shard.lookup(7, "A"), (True, base + 0))
        self.assertEqual(shard.lookup(7, "C"), (False, base + 6))
        self.assertEqual(sorted(way.rank for way in shard.sets[7]), [0, 1, 2, 3])

    def test_age_limit(self):
        shard = model.Shard(0)
        self.assertEqual(shard.lookup(3, "A"), (False, 0))
        shard.lookup(3, "B")
        shard.allocations = 1 << 21
        self.assertEqual(shard.lookup(3, "B"), (True, 1))
        self.assertEqual(shard.lookup(3, "A"), (False, 1 << 21))
        self.assertEqual([way.tag for way in shard.sets[3]].count("A"), 1)

    def test_scrub(self):
        shard = model.Shard(0)
        shard.lookup(0, "A")
        shard.allocations = (1 << 21) + 4095
        shard.lookup(1, "B")
        self.assertEqual(shard.scrub_set, 1)
        self.assertFalse(any(way.tag == "A" and way.valid for way in shard.sets[0]))


class ReplayTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(5)
        body = bytes(rng.randrange(256) for _ in range(4000))
        self.jobs = [(1, body), (2, body), (3, b"x")]
        self.expected = model.expected_chunks(self.jobs, 7, 0xFF000000)
        self.good = [word for _, word in model.canonical_descriptors(self.jobs, 7, 0xFF000000)]

    def test_good_order(self):
        self.assertEqual(model.replay_egress(self.good, self.expected), [])

    def test_bad_inputs_fail(self):
        swapped_ref = list(self.good)
        swapped_ref[0] ^= 1 << 46
        self.assertNotEqual(model.replay_egress(swapped_ref, self.expected), [])
        self.assertNotEqual(model.replay_egress(self.good[:-1], self.expected), [])
        self.assertNotEqual(model.replay_egress(self.good + self.good[:1], self.expected), [])
        reserved = list(self.good)
        reserved[2] |= 1 << 100
        self.assertNotEqual(model.replay_egress(reserved, self.expected), [])


class CaseFileTest(unittest.TestCase):
    def test_case_is_current(self):
        folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        path = os.path.join(folder, "directed_expect.hex")
        if not os.path.exists(path):
            self.fail("missing " + path)
        with open(path) as handle:
            lines = [line.strip() for line in handle if not line.startswith("//")]
        config_seed, config_mask, jobs = model.directed_case()
        expect = model.canonical_descriptors(jobs, config_seed, config_mask)
        self.assertEqual(int(lines[0], 16), len(expect))
        self.assertEqual(int(lines[2], 16), expect[0][1])


if __name__ == "__main__":
    unittest.main()
