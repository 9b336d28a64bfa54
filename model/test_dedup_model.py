"""Known-answer tests of the reference model."""

import os
import random
import statistics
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


class NormalTest(unittest.TestCase):
    # Gear word b << 20 again: MASK 0x00F00000 needs four zero bytes in a row
    # and MASK2 0x00300000 only two.
    gear = [b << 20 for b in range(256)]
    mask = 0x00F00000
    mask2 = 0x00300000

    def pair_at(self, *ends):
        data = bytearray([1] * 600)
        for end in ends:
            data[end - 2:end] = bytes(2)
        return bytes(data)

    def chunks(self, data, normal):
        return model.chunk_job(data, mask=self.mask, gear=self.gear, normal=normal, mask2=self.mask2)

    def test_byte_at_normal_uses_mask(self):
        data = self.pair_at(300, 402)
        self.assertEqual(self.chunks(data, 300), [(0, 402, False), (402, 198, True)])
        self.assertEqual(self.chunks(data, 299), [(0, 300, False), (300, 300, True)])
        self.assertEqual(model.chunk_job(data, mask=self.mask, gear=self.gear), [(0, 600, True)])

    def test_byte_after_normal_uses_mask2(self):
        data = self.pair_at(301)
        self.assertEqual(self.chunks(data, 300), [(0, 301, False), (301, 299, True)])
        self.assertEqual(self.chunks(data, 301), [(0, 600, True)])

    def test_normal_below_minimum(self):
        data = self.pair_at(62, 132)
        for normal in (0, 1, 61, 127):
            self.assertEqual(self.chunks(data, normal), [(0, 132, False), (132, 468, True)])
        zeros = [0] * 256
        self.assertEqual(model.chunk_job(bytes(300), mask=0xFFFFFFFF, gear=zeros, normal=0, mask2=0),
                         [(0, 128, False), (128, 128, False), (256, 44, True)])

    def test_large_normal_is_frozen_rule(self):
        rng = random.Random(11)
        gear = model.gear_table(0x2468ACE1)
        data = bytes(rng.randrange(256) for _ in range(30000))
        frozen = model.chunk_job(data, mask=0xFF000000, gear=gear)
        self.assertGreater(len(frozen), 20)
        for normal in (2047, 2048, 2049, 3000, 4095, 0x10800):
            self.assertEqual(model.chunk_job(data, mask=0xFF000000, gear=gear, normal=normal, mask2=0), frozen)
        self.assertEqual(model.chunk_job(data, mask=0xFF000000, gear=gear, normal=2048), frozen)

    def test_normal_is_twelve_bits(self):
        data = self.pair_at(132)
        self.assertEqual(self.chunks(data, 0x1000), self.chunks(data, 0))
        self.assertEqual(self.chunks(data, 0x1000), [(0, 132, False), (132, 468, True)])

    def test_limits_hold(self):
        ones = [1] * 256
        self.assertEqual(model.chunk_job(bytes(5000), mask=1, gear=ones, normal=100, mask2=0xFFFFFFFF),
                         [(0, 2048, False), (2048, 2048, False), (4096, 904, True)])
        rng = random.Random(12)
        data = bytes(rng.randrange(256) for _ in range(60000))
        for normal, mask2 in ((0, 0xC0000000), (130, 0), (640, 0xFE000000), (2047, 0)):
            chunks = model.chunk_job(data, mask=0xFFF00000, normal=normal, mask2=mask2)
            self.assertTrue(all(128 <= length <= 2048 for _, length, final in chunks if not final))
            self.assertEqual(sum(length for _, length, _ in chunks), len(data))

    def test_narrower_spread(self):
        rng = random.Random(13)
        data = bytes(rng.randrange(256) for _ in range(65536))
        plain = [length for _, length, final in model.chunk_job(data) if not final]
        normal = [length for _, length, final in
                  model.chunk_job(data, mask=0xFFE00000, normal=640, mask2=0xFE000000) if not final]
        ratio = statistics.pstdev(normal) / statistics.pstdev(plain)
        self.assertLess(ratio, 0.6)
        self.assertGreater(sum(1 for length in normal if 641 <= length <= 1000), len(normal) * 0.6)
        self.assertLess(abs(statistics.mean(normal) - statistics.mean(plain)), 150)

    def test_descriptors_follow_normal(self):
        rng = random.Random(14)
        body = bytes(rng.randrange(256) for _ in range(6000))
        jobs = [(1, body)]
        plain = model.expected_chunks(jobs, 7, 0xFF000000)
        normal = model.expected_chunks(jobs, 7, 0xFF000000, normal=200, mask2=0xF0000000)
        self.assertNotEqual(sorted(plain[1]), sorted(normal[1]))
        words = [word for _, word in model.canonical_descriptors(jobs, 7, 0xFF000000, normal=200, mask2=0xF0000000)]
        self.assertEqual(model.replay_egress(words, normal), [])
        self.assertNotEqual(model.replay_egress(words, plain), [])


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

    def test_force_miss(self):
        shard = model.Shard(2)
        base = 2 << 22
        for tag in "ABC":
            shard.lookup(5, tag)
        shard.force_miss = True
        way = [w.tag for w in shard.sets[5]].index("B")
        self.assertEqual(shard.lookup(5, "B"), (False, base + 3))
        self.assertEqual(shard.sets[5][way].count, 3)
        self.assertEqual(shard.sets[5][way].rank, 0)
        self.assertEqual(shard.allocations, 4)
        self.assertEqual([w.tag for w in shard.sets[5] if w.valid].count("B"), 1)
        shard.force_miss = False
        self.assertEqual(shard.lookup(5, "B"), (True, base + 3))

    def test_force_miss_scrub(self):
        shard = model.Shard(0)
        shard.lookup(0, "A")
        shard.force_miss = True
        shard.allocations = 4095
        shard.lookup(1, "B")
        self.assertEqual(shard.scrub_set, 1)
        self.assertTrue(any(way.tag == "A" and way.valid for way in shard.sets[0]))

    def test_force_miss_reset(self):
        index = model.Index()
        index.set_force_miss(3, 1)
        self.assertTrue(index.shards[3].force_miss)
        index.reset()
        self.assertFalse(index.shards[3].force_miss)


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
