#!/usr/bin/env python3
"""Reference model of the dedup subsystem as seen at its ports."""

import argparse
import hashlib
import os
import random
import sys

MIN_CHUNK = 128
MAX_CHUNK = 2048
SEED_DEFAULT = 0x243F6A88
MASK_DEFAULT = 0xFF800000
NORMAL_DEFAULT = 2048
NORMAL_BITS = 0xFFF
MASK2_DEFAULT = 0xFE000000
GEAR_ZERO_START = 0x9E3779B9

SHARDS = 4
SETS = 256
WAYS = 4
COUNT_BITS = 22
COUNT_MOD = 1 << COUNT_BITS
AGE_LIMIT = 1 << 21
SCRUB_PERIOD = 4096

RESERVED_MASK = ((1 << 128) - 1) ^ ((1 << 70) - 1)


# gear table and chunker

def gear_table(seed):
    x = seed if seed != 0 else GEAR_ZERO_START
    table = []
    for _ in range(256):
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        table.append(x)
    return table


def chunk_job(data, seed=SEED_DEFAULT, mask=MASK_DEFAULT, gear=None,
              normal=NORMAL_DEFAULT, mask2=MASK2_DEFAULT):
    """Return the chunks of one job as (offset, length, final) tuples."""
    if not 1 <= len(data) <= 65536:
        raise ValueError("a job holds 1 to 65536 bytes")
    if gear is None:
        gear = gear_table(seed)
    normal &= NORMAL_BITS
    chunks = []
    h = 0
    n = 0
    start = 0
    last = len(data) - 1
    for position, byte in enumerate(data):
        h = ((h << 1) + gear[byte]) & 0xFFFFFFFF
        n += 1
        current = mask2 if n > normal else mask
        if position == last:
            chunks.append((start, n, True))
        elif (n >= MIN_CHUNK and (h & current) == 0) or n == MAX_CHUNK:
            chunks.append((start, n, False))
            start = position + 1
            n = 0
    return chunks


def window_hash(window, gear):
    """Gear hash after the given bytes, starting from h = 0."""
    h = 0
    for byte in window:
        h = ((h << 1) + gear[byte]) & 0xFFFFFFFF
    return h


# digests

def digest(chunk_bytes):
    return int.from_bytes(hashlib.sha256(bytes(chunk_bytes)).digest(), "big")


def digest_fields(value):
    shard = (value >> 254) & 0x3
    set_index = (value >> 246) & 0xFF
    tag = (value >> 150) & ((1 << 96) - 1)
    return shard, set_index, tag


# index

class Way:
    __slots__ = ("valid", "tag", "count", "rank")

    def __init__(self, rank):
        self.valid = False
        self.tag = 0
        self.count = 0
        self.rank = rank


class Shard:
    def __init__(self, shard_id):
        self.shard_id = shard_id
        self.reset()

    def reset(self):
        self.sets = [[Way(w) for w in range(WAYS)] for _ in range(SETS)]
        self.allocations = 0
        self.scrub_set = 0
        # the core's copy of LOOKUP.force_miss, which a core reset clears
        self.force_miss = False

    def age(self, way):
        return (self.allocations - way.count) % COUNT_MOD

    def touch(self, ways, chosen):
        old = ways[chosen].rank
        for way in ways:
            if way.rank < old:
                way.rank += 1
        ways[chosen].rank = 0

    def lookup(self, set_index, tag):
        """Return (hit, ref) and update the set."""
        ways = self.sets[set_index]
        for number, way in enumerate(ways):
            if way.valid and way.tag == tag and self.age(way) < AGE_LIMIT and not self.force_miss:
                self.touch(ways, number)
                return True, (self.shard_id << COUNT_BITS) | way.count

        victim = None
        for number, way in enumerate(ways):
            if way.valid and way.tag == tag:
                victim = number
        if victim is None:
            invalid = [n for n, way in enumerate(ways) if not way.valid]
            if invalid:
                victim = max(invalid, key=lambda n: ways[n].rank)
            else:
                victim = [n for n, way in enumerate(ways) if way.rank == 3][0]

        count = self.allocations
        ways[victim].valid = True
        ways[victim].tag = tag
        ways[victim].count = count
        self.touch(ways, victim)
        self.allocations = (self.allocations + 1) % COUNT_MOD
        if self.allocations % SCRUB_PERIOD == 0:
            self.scrub()
        return False, (self.shard_id << COUNT_BITS) | count

    def scrub(self):
        # The hardware runs the scrub when no lookup waits, so it can come a few
        # lookups late. Only entries of age 2^21 or more are touched, which no
        # lookup in between can hit anyway.
        for way in self.sets[self.scrub_set]:
            if way.valid and self.age(way) >= AGE_LIMIT:
                way.valid = False
        self.scrub_set = (self.scrub_set + 1) % SETS


class Index:
    def __init__(self):
        self.shards = [Shard(s) for s in range(SHARDS)]

    def reset(self):
        for shard in self.shards:
            shard.reset()

    def lookup(self, digest_value):
        shard, set_index, tag = digest_fields(digest_value)
        return self.shards[shard].lookup(set_index, tag)

    def set_force_miss(self, shard, value):
        """LOOKUP.force_miss of the shard's engine, as its core has taken it."""
        self.shards[shard].force_miss = bool(value)


# descriptors

def pack_descriptor(job, offset, length, final, hit, ref):
    return ((ref & 0xFFFFFF) << 46) | (int(final) << 45) | (int(hit) << 44) \
        | ((length & 0xFFF) << 32) | ((offset & 0xFFFF) << 16) | (job & 0xFFFF)


def unpack_descriptor(word):
    return {
        "job": word & 0xFFFF,
        "offset": (word >> 16) & 0xFFFF,
        "length": (word >> 32) & 0xFFF,
        "hit": (word >> 44) & 1,
        "final": (word >> 45) & 1,
        "ref": (word >> 46) & 0xFFFFFF,
        "reserved": word & RESERVED_MASK,
    }


def expected_chunks(jobs, seed, mask, normal=NORMAL_DEFAULT, mask2=MASK2_DEFAULT):
    """Map job ID to {offset: (length, final, digest)} for a list of (job_id, bytes)."""
    gear = gear_table(seed)
    table = {}
    for job_id, data in jobs:
        if job_id in table:
            raise ValueError("job ID %d used twice" % job_id)
        chunks = {}
        for offset, length, final in chunk_job(data, seed, mask, gear, normal, mask2):
            chunks[offset] = (length, final, digest(data[offset:offset + length]))
        table[job_id] = chunks
    return table


def canonical_descriptors(jobs, seed, mask, index=None, normal=NORMAL_DEFAULT, mask2=MASK2_DEFAULT):
    """Descriptors with the index served in job order, then offset order."""
    if index is None:
        index = Index()
    gear = gear_table(seed)
    result = []
    for job_id, data in jobs:
        for offset, length, final in chunk_job(data, seed, mask, gear, normal, mask2):
            value = digest(data[offset:offset + length])
            hit, ref = index.lookup(value)
            result.append((value, pack_descriptor(job_id, offset, length, final, hit, ref)))
    return result


def replay_egress(observed, expected, index=None):
    """Check descriptors taken in egress order against the expected chunks.

    Descriptors of one shard leave in the order in which the shard served
    them, so replaying the index in egress order predicts every hit and ref.
    Returns a list of error strings (empty when everything matches).
    """
    if index is None:
        index = Index()
    errors = []
    seen = set()
    for number, word in enumerate(observed):
        fields = unpack_descriptor(word)
        where = "descriptor %d (job %d offset %d)" % (number, fields["job"], fields["offset"])
        if fields["reserved"]:
            errors.append(where + ": reserved bits set")
        chunks = expected.get(fields["job"])
        if chunks is None or fields["offset"] not in chunks:
            errors.append(where + ": no such chunk")
            continue
        key = (fields["job"], fields["offset"])
        if key in seen:
            errors.append(where + ": sent twice")
            continue
        seen.add(key)
        length, final, value = chunks[fields["offset"]]
        if fields["length"] != length or fields["final"] != int(final):
            errors.append(where + ": length %d final %d, expected %d %d"
                          % (fields["length"], fields["final"], length, int(final)))
        hit, ref = index.lookup(value)
        if fields["hit"] != int(hit) or fields["ref"] != ref:
            errors.append(where + ": hit %d ref %06x, expected %d %06x"
                          % (fields["hit"], fields["ref"], int(hit), ref))
    for job_id, chunks in expected.items():
        for offset in chunks:
            if (job_id, offset) not in seen:
                errors.append("job %d offset %d: no descriptor" % (job_id, offset))
    return errors


# directed case

def same_set_contents(count, rng, length=3):
    """Short distinct contents whose digests share one shard and set."""
    first = bytes(rng.randrange(256) for _ in range(length))
    shard, set_index, _ = digest_fields(digest(first))
    found = [first]
    while len(found) < count:
        candidate = bytes(rng.randrange(256) for _ in range(length))
        fields = digest_fields(digest(candidate))
        if fields[:2] == (shard, set_index) and candidate not in found:
            found.append(candidate)
    return found


def directed_case(seed_value=1):
    rng = random.Random(seed_value)
    config_seed = 0x13579BDF
    config_mask = 0xF8000000
    jobs = []

    def add(data):
        jobs.append((0x100 + len(jobs), bytes(data)))

    add([0x5A])
    body = bytes(rng.randrange(256) for _ in range(3001))
    add(body)
    add(body)
    add(bytes(5000))
    for length in range(1, 34):
        add(bytes(rng.randrange(256) for _ in range(length)))
    add(bytes(rng.randrange(256) for _ in range(65536)))

    # six contents of one set, with hits between the misses
    victims = same_set_contents(6, rng)
    for name in [0, 1, 2, 3, 0, 4, 1, 5, 2, 0, 3]:
        add(victims[name])

    add(body[:1500] + bytes(rng.randrange(256) for _ in range(700)))
    return config_seed, config_mask, jobs


def write_case(folder, command):
    config_seed, config_mask, jobs = directed_case()
    header = "// Generated by %s, do not edit.\n" % command

    lines = [header, "%08x%08x\n" % (config_seed, config_mask), "%016x\n" % len(jobs)]
    for number, (job_id, data) in enumerate(jobs):
        tid = number % 4
        lines.append("%016x\n" % ((tid << 33) | (job_id << 17) | len(data)))
        padded = data + bytes(-len(data) % 8)
        for word in range(0, len(padded), 8):
            lines.append("%016x\n" % int.from_bytes(padded[word:word + 8], "little"))
    with open(os.path.join(folder, "directed_jobs.hex"), "w") as handle:
        handle.writelines(lines)

    expect = canonical_descriptors(jobs, config_seed, config_mask)
    lines = [header, "%064x\n" % len(expect)]
    for value, word in expect:
        lines.append("%064x\n" % value)
        lines.append("%064x\n" % word)
    with open(os.path.join(folder, "directed_expect.hex"), "w") as handle:
        handle.writelines(lines)
    return len(jobs), len(expect)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", metavar="FOLDER", required=True,
                        help="write the directed case into FOLDER")
    options = parser.parse_args(argv)
    command = "python3 model/dedup_model.py --cases %s" % options.cases
    jobs, descriptors = write_case(options.cases, command)
    print("%d jobs, %d descriptors" % (jobs, descriptors))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
