Interface of dedup_top
======================

The subsystem takes jobs on a 256-bit AXI4-Stream, cuts each job into
chunks with a gear rolling hash, computes the SHA-256 digest of every chunk
and looks the digest up in a four-shard index. Every chunk leaves as one
128-bit descriptor on the egress stream. Software reaches the registers
over an 8-bit ring on its own clock. This page gives what is seen at the
ports and registers, which is all a testbench needs.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.475 GHz (period 0.6779 ns). Every port but the ring
       and test ports is sampled on its rising edge.
   * - ``ring_clk``
     - in
     - Ring clock, 200 MHz, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous at the port.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous at the port.
   * - ``scan_en``, ``test_mode``
     - in
     - Held at 0 in functional operation.
   * - ``scan_in[56:0]``, ``scan_out[56:0]``
     - in, out
     - Scan chains. ``scan_out`` is 0 in the RTL and is stitched after
       synthesis.

Each reset is synchronized inside the subsystem. Its effect starts and
ends two to four ``ring_clk`` cycles (ring) or two to five ``core_clk``
cycles (core) after the port changes, because a change that arrives late
in a cycle is taken one edge later. We say that a domain is in reset from
that point on.

Minimum lengths: ``core_rst_n`` must stay low for at least 16 ``core_clk``
cycles and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles. Both clocks
must run during either reset. These lengths cover the synchronizer, the
cycle in which the clock gates open, and the handshakes between the
domains, which complete on their own during a reset of either side. At
power-up, ``core_rst_n`` must not rise before ``ring_rst_n`` has been low
for eight ``ring_clk`` cycles.

Ingress
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_tvalid``
     - in
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - Beat accepted when high with ``s_axis_tvalid``. Driven from a
       register.
   * - ``s_axis_tdata[255:0]``
     - in
     - 32 job bytes. Byte *i* of the beat is ``tdata[8i+7:8i]``, and
       byte 0 comes first in the job.
   * - ``s_axis_tkeep[31:0]``
     - in
     - Read on the last beat of a job only, where it must be contiguous
       from bit 0 and not zero. All 32 bytes of other beats are taken.
   * - ``s_axis_tlast``
     - in
     - Last beat of a job.
   * - ``s_axis_tid[1:0]``
     - in
     - Stream of the job. Up to four jobs, one on each TID, can
       interleave beat by beat in any order.
   * - ``s_axis_tuser[15:0]``
     - in
     - Job ID, read on the first beat of a job.

A job starts with the first beat on a TID after reset or after a beat with
``tlast`` on that TID. A job holds 1 to 65,536 bytes. Each new job is given
to the lowest-numbered engine that holds no job, and one always exists
because there are four engines and four TIDs. Which engine takes a job is
not visible at the ports. The subsystem takes 27 bytes a cycle when the
job DMA interleaves the four TIDs with at most eight beats in a row on one
TID.

``s_axis_tready`` is low while the core is in reset, and after a core reset
it stays low until software writes 1 to ``CONTROL.ingress_enable`` of the
top node. A job that was in flight at a core reset is lost whole, and no
descriptor of it leaves after the reset. The job DMA must therefore resume
at a job boundary. Descriptors of a lost job can have left before the
reset, so the receiver must drop every incomplete job at a core reset.
Writing 0 to ``ingress_enable`` stops the ingress after at most two more
beats, inside a job too.

Egress
------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axis_tvalid``
     - out
     - Descriptor valid, driven from a register. Once high it stays high
       with stable data until accepted.
   * - ``m_axis_tready``
     - in
     - Descriptor accepted when high with ``m_axis_tvalid``.
   * - ``m_axis_tdata[127:0]``
     - out
     - One descriptor, see below.
   * - ``m_axis_tlast``
     - out
     - 1 on every descriptor.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``job``
     - Job ID from ``s_axis_tuser``.
   * - 31:16
     - ``offset``
     - Byte offset of the chunk in its job.
   * - 43:32
     - ``length``
     - Chunk length in bytes, 1 to 2048.
   * - 44
     - ``hit``
     - 1 for a reference to an earlier chunk, 0 for a literal.
   * - 45
     - ``final``
     - 1 on the job's last chunk.
   * - 69:46
     - ``ref``
     - Reference ID, ``{shard[1:0], count[21:0]}``.
   * - 127:70
     - reserved
     - 0.

A literal carries the new ID under which the receiver stores its bytes. A
reference carries the ID of an earlier literal with the same digest. The
descriptors of a job may leave in any order, and the final chunk's
descriptor can leave before the others. A job is complete at the receiver
when the lengths received for it add up to the final chunk's offset plus
its length.

Chunking
--------

The gear table of an engine holds 256 words generated from the engine's
``SEED`` register with xorshift32::

   x = SEED if SEED != 0 else 0x9E3779B9
   for i in 0 .. 255:
       x ^= (x << 13) mod 2^32
       x ^= x >> 17
       x ^= (x << 5) mod 2^32
       gear[i] = x

Every job starts with hash ``h = 0`` and chunk length ``n = 0``. For each
byte ``b`` of the job in order::

   h = ((h << 1) + gear[b]) mod 2^32
   n = n + 1
   the chunk ends after b if (n >= 128 and (h & MASK) == 0)
                         or n == 2048
                         or b is the job's last byte
   at a chunk end, n = 0 (h carries on)

The hash carries across chunk ends inside a job. It only depends on the
last 32 bytes, so this is the same as restarting it at every chunk.
Chunks other than the final one are therefore 128 to 2048 bytes long, and
a final chunk can be as short as 1 byte. The job end can fall in the same
8-byte engine beat as a mask boundary, which gives two chunks ending in
one beat.

``SEED`` and ``MASK`` take effect at the start of the next job that the
engine takes. A write that reaches the core while a job is starting can
apply to that job or to the next, so software changes them between jobs. After a write of a new ``SEED``, the engine rebuilds its
table in 256 cycles between jobs, and holds its stream back meanwhile.

Normalized chunking
~~~~~~~~~~~~~~~~~~~

The ECO design (``make eco``) adds a second, looser mask that applies
once a chunk has passed a normal size. Two engine registers hold it,
``NORMAL`` at 0x07 and ``MASK2`` at 0x08. The rule above becomes::

   h = ((h << 1) + gear[b]) mod 2^32
   n = n + 1
   M = MASK2 if n > NORMAL else MASK
   the chunk ends after b if (n >= 128 and (h & M) == 0)
                         or n == 2048
                         or b is the job's last byte

The byte that brings the chunk to exactly ``NORMAL`` bytes is still tested
against ``MASK``, and every later byte against ``MASK2``. The 128-byte
minimum and the 2048-byte maximum hold whatever the two registers say, so
with ``NORMAL`` below 128 every byte that may end a chunk is tested against
``MASK2``, and with ``NORMAL`` at 2047 only the clamp can follow it.
``NORMAL`` is 12 bits wide, and every value from 2048 to 4095 leaves
``MASK2`` unused. The reset value of ``NORMAL`` is 2048, so after both
resets the ECO design cuts exactly the chunks of the frozen design,
whatever ``MASK2`` holds. A ring reset alone returns the registers to
their reset values but, as for ``MASK``, leaves the core with the values
it last received. Software can tell the ECO design from the frozen one by
``NORMAL``, which reads 0x800 after a ring reset where the frozen design
reads 0. For example, ``MASK`` = 0xFFE00000 (11 bits), ``MASK2`` =
0xFE000000 (7 bits) and ``NORMAL`` = 640 give a mean chunk length of about
680 bytes, close to the default ``MASK`` alone (about 640), but about three
chunks in four then end between 641 and 1,000 bytes, where the default
mask alone spreads them from 128 to 2,048.

``NORMAL`` and ``MASK2`` are delivered to the core with ``SEED`` and
``MASK``, and all four are taken at a job's first word, so a write during a
job changes neither that job nor the chunk in progress. The next job that
the engine takes uses the new values. As for ``MASK``, a write that reaches
the core while a job is starting can apply to that job or to the next.
Such a write can also split one delivery: the gear table is rebuilt for a
new ``SEED`` only between jobs, so the job can start on the old table with
the new ``MASK``, ``NORMAL`` and ``MASK2``. Software therefore changes all
four between jobs.

Digests and the index
---------------------

The digest ``D`` is the SHA-256 of the chunk's bytes, read as a 256-bit
big-endian number (the first digest byte is ``D[255:248]``).

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of ``D``
   * - shard
     - 255:254
   * - set
     - 253:246
   * - tag
     - 245:150

Each shard has 256 sets of four ways. A way holds a valid bit, the 96-bit
tag, a 22-bit count and a rank from 0 (most recent) to 3 (least recent).
The ranks of a set are always a permutation of 0 to 3. After a core reset
every way is invalid and way *w* has rank *w*, and the shard takes no
lookup during the 256 cycles that this takes.

A shard counts its allocations in ``N`` (22 bits, 0 after reset). The age
of a way is ``(N - count) mod 2^22``. A lookup of tag ``T`` in set ``S``:

* is a **hit** if a valid way of ``S`` holds ``T`` with an age below
  2^21. The descriptor is a reference with ``ref = {shard, count}``.
* is otherwise a **miss**. The victim is the way that holds ``T`` if one
  does (its entry was too old), else the invalid way of highest rank if
  any is invalid, else the way of rank 3. The victim is written with
  ``T``, valid and ``count = N``, the descriptor is a literal with
  ``ref = {shard, N}``, and ``N`` increments.

In both cases the way that was hit or written takes rank 0, and every way
whose rank was below its old rank moves up by one.

To stop counts from wrapping unseen, the shard scrubs one set after every
4,096 allocations, when ``N[11:0]`` returns to 0, before the shard takes
its next lookup. It visits set 0, 1, 2 and so on, and invalidates each way of that set with an age of 2^21 or more,
leaving the ranks. The whole index is therefore visited every 2^20
allocations, and an entry is invalid before its age can reach 2^22.

The receiver must keep the last 2^21 literals of each shard, because a
reference never names an older one.

Forced miss
~~~~~~~~~~~

The metal fix (``make metal``, release 1.2) adds the engine register
``LOOKUP`` at 0x09. While its bit 0, ``force_miss``, is 1 in the core,
every lookup that this engine's shard serves is a miss whatever the ages.
The victim is chosen as for any miss (the way that holds ``T`` if one
does, else the invalid way of highest rank, else rank 3), it is written
with ``T`` and ``count = N``, the descriptor is a literal with
``ref = {shard, N}``, and ``N`` increments. Scrubs, ranks, the age rule
and the receiver's duty to keep the last 2^21 literals of each shard stay
as above. ``HITS`` stops counting and ``CHUNKS`` goes on.

Software sets the bit in all four engines to get a stream of literals
only, for link bring-up or to load the receiver's store path, without a
core reset and the loss of the jobs in flight. The receiver keeps storing
every literal, so the references sent after the mode ends name literals
that it holds. For example, a digest stored with count 100 while ``N`` is
500 leaves, when looked up in the mode, as a literal with ``ref = {shard,
500}``, its way then holds count 500, and ``N`` becomes 501.

A write to ``LOOKUP`` reaches the core within the 16 ``ring_clk`` cycles
of any configuration write. A lookup that the shard starts after that uses
the new value, one started before the write uses the old one, and one in
between can use either. Unlike ``SEED``, ``MASK``, ``NORMAL`` and
``MASK2``, the bit is not taken at a job's first word. References that the
shard served before the write took effect can still leave after it, since
the merge holds descriptors while ``m_axis_tready`` is low.

A ring reset alone returns ``LOOKUP`` to 0 and leaves the core's copy as
it was, but the next write to any engine address delivers every register
to the core, ``LOOKUP`` = 0 among them. Software that wants the mode kept
across a ring reset must therefore write ``LOOKUP`` first after the reset,
before any other register and before ``ingress_enable``. A core reset
clears the core's copy, and the ring's delivery after the reset restores
it before ``core_ready`` rises. In the frozen and ECO designs 0x09 is a
spare address that reads 0, so software can tell the designs apart.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lookups to one set of one shard
     - The shard serves one lookup at a time, and the second sees the
       first one's update. The order between engines follows the turns
       below and is visible only through the descriptors.
   * - Lookups of several engines waiting for one shard
     - The shard takes them in turn, starting with the engine after the
       one it took last (engine 0 follows engine 3). Lookups that reach
       the hub in the same cycle are ordered the same way.
   * - One new digest from two engines at once
     - The first lookup served allocates and leaves as a literal, the
       second leaves as a reference to it.
   * - Literal and reference with the same ID
     - The reference never leaves before the literal.
   * - Descriptors of one shard
     - They leave in the order in which the shard served the lookups.
       A testbench can therefore replay the index in egress order.
   * - Descriptors of one job
     - Their order is free.
   * - Two chunk ends in one beat
     - Both chunks get descriptors, with the mask chunk's offset below
       the final chunk's.
   * - References to an old literal
     - An entry whose age has reached 2^21 no longer hits. The next
       lookup of its digest leaves as a new literal and rewrites it.
   * - Lookup responses to one engine
     - An engine has at most one lookup in flight, so it gets at most one
       response in a cycle.

Latency: from the cycle in which a digest completes to the cycle in which
its descriptor is valid on ``m_axis_tdata``, at most 18 ``core_clk``
cycles pass when no other lookup or descriptor is ahead of it and
``m_axis_tready`` is high. It is the same for every engine and shard, hit
or miss, and the digest's completion is not visible at the ports.

The ring
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - Ring bytes from software, sampled on ``ring_clk``.
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - Ring bytes back to software, on ``ring_clk``.

The ring has no flow control. A packet is six bytes on consecutive cycles
with ``ring_in_valid`` high. A cycle with ``valid`` low ends any packet
that is not complete. Its bytes pass on, but it is not served, and a write
in it never takes effect. A node sets ``done`` in byte 0 before it can
know whether the packet will be whole, so a cut packet can come back with
``done`` set although it was not served. Packets can follow each other
with no gap.

.. list-table:: Packet
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``op[7:6]`` (01 write, 10 read, other values pass untouched),
       ``done[5]``, ``4:3`` reserved 0, ``node[2:0]``
   * - 1
     - Register address
   * - 2 to 5
     - Data, least significant byte first

Packets pass the top node (node 0) and then engines 0 to 3 (nodes 1 to 4).
Each node delays the ring by one ``ring_clk`` cycle, so a byte sent leaves
``ring_out`` five cycles later. The node named in byte 0 serves a read or
write whose ``done`` bit is 0: it sets ``done``, and on a read it puts the
register's value into bytes 2 to 5. A write takes effect once byte 5 has
passed. A packet that comes back with ``done`` at 0 named no node. An
address that a node does not map reads 0, and a write to it or to a
read-only register changes no register. Every write that a node serves,
whatever its address, sends all of that node's registers to the core, so
after a ring reset alone such a write hands the core the reset values.

While its domain is in reset, a node passes nothing (``ring_out_valid``
is 0). Software must keep ``ring_in_valid`` low during a ring reset and for
four ``ring_clk`` cycles after ``ring_rst_n`` rises.

Bits that a register does not name read 0 and ignore writes.

.. list-table:: Top node registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x4A445400
     -
   * - 0x01
     - ``STATUS``
     - RO
     - see text
     - Bit 0 ``core_ready``: the core is out of reset and holds the
       configuration.
   * - 0x02
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``ingress_enable``. Cleared by every core reset, see below.
   * - 0x03
     - ``JOBS``
     - RO
     - 0
     - Jobs whose last beat was accepted.
   * - 0x04
     - ``DESCRIPTORS``
     - RO
     - 0
     - Descriptors accepted on ``m_axis``.

.. list-table:: Engine node registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x4A4445xx
     - ``xx`` is the engine number, 0 to 3.
   * - 0x01
     - ``STATUS``
     - RO
     - see text
     - Bit 0 ``core_ready``, bits 11:8 digest cores in the engine.
   * - 0x02
     - ``SEED``
     - RW
     - 0x243F6A88
     - Gear table seed.
   * - 0x03
     - ``MASK``
     - RW
     - 0xFF800000
     - Boundary mask.
   * - 0x04
     - ``CHUNKS``
     - RO
     - 0
     - Descriptors of this engine's lookups, counted when the engine
       hands each to the merge, which can be long before it leaves while
       ``m_axis_tready`` is low.
   * - 0x05
     - ``HITS``
     - RO
     - 0
     - Those of them with ``hit`` set.
   * - 0x06
     - ``BYTES``
     - RO
     - 0
     - Job bytes taken by this engine, counted when it takes them from its
       queue, after the beats queued ahead of them.
   * - 0x07
     - ``NORMAL``
     - RW
     - 0x00000800
     - ECO design: bits 11:0, normal chunk size in bytes. Frozen design:
       spare, reads 0.
   * - 0x08
     - ``MASK2``
     - RW
     - 0xFE000000
     - ECO design: boundary mask past the normal size. Frozen design:
       spare, reads 0.
   * - 0x09
     - ``LOOKUP``
     - RW
     - 0
     - Metal fix: bit 0 ``force_miss``, every lookup of this engine's shard
       is a miss. Frozen and ECO designs: spare, reads 0.

Counters are 32 bits and wrap. Each counts at the event that its
description names, and is copied to the ring domain continuously, so a
read returns the count as it stood at most 16 ``ring_clk`` cycles earlier,
except around a reset. After a ring reset a counter reads 0 for up to 16
``ring_clk`` cycles.

A core reset stops the copy, and the ring keeps the counts it took last.
A read during the reset returns those counts, as they stood at most 16
``ring_clk`` cycles before the reset started, however long it lasts. For
up to 16 ``ring_clk`` cycles after the reset ends a read can still return
them, and later reads return the counts since the reset. For example,
``DESCRIPTORS`` read in the middle of a long core reset gives the number of
descriptors sent up to the reset, and from 16 ``ring_clk`` cycles after
the reset it reads 0 until the ingress is enabled again.

Configuration reaches the core after a write, in at most 16 ``ring_clk``
cycles. After a core reset the ring nodes send every register to the core
again, and ``core_ready`` rises once that is done, within 32 ``ring_clk``
cycles after the later of the two resets ends. The top node first
clears ``ingress_enable``, so the ingress stays stopped until software
writes it again after ``core_ready`` is 1.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every job, chunk, lookup and descriptor in flight is lost. The
       index and the counters are cleared, the gear tables are rebuilt
       once the ring has sent the configuration again, and the ingress
       stays stopped until ``ingress_enable`` is written. Ring packets
       pass on, and the ring registers keep their values but
       ``ingress_enable``.
   * - ``ring_rst_n`` alone
     - Packets in flight on the ring are lost, and every ring register
       returns to its reset value. A ring reset alone leaves
       ``core_ready`` at 1. The core keeps the configuration that
       it last received and goes on working, so a read can show a default
       that the core does not use. Software must write every register
       again after a ring reset, ``LOOKUP`` first in the metal fix.
   * - both
     - As both of the above. The core is ready once both resets have
       ended and the ring has sent the configuration.
