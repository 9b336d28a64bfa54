Specification of the dedup subsystem
====================================

The dedup subsystem sits on the outbound path of a 300G WAN optimization
accelerator. It cuts host jobs into content-defined chunks, hashes each
chunk with SHA-256 and looks the digest up in a distributed index, so the
encoder downstream can send a reference in place of data it has sent
before. What is seen at the ports and registers is in ``interface.rst``.
This document gives the structure behind it, the floorplan and the
clocking, and derives the main sizes and margins.

The design is one top level, ``dedup_top`` (the spine), and four
instances ``u_engine_0`` to ``u_engine_3`` of one hardened partition,
``dedup_engine``. The kit is ASAP7 and the core clock is 1.475 GHz at the
slow corner (SS, 0.63 V, 100 C).

Data flow
---------

A job enters at the west edge as 256-bit beats. The distributor gives each
job to a free engine and unpacks the beats into 64-bit words, so each
engine takes 8 bytes a cycle. In the engine the chunker hashes the bytes
and marks chunk ends, the staging writer stores each chunk in a 24 KB
buffer starting on a fresh 16-byte word, and the dispatcher hands finished
chunks to idle SHA-256 cores. A core's digest goes to its lookup slot, the
slot sends a lookup through the hub at the centre of the spine to the home
shard (which may be in any engine), and the response comes back to the
slot, which sends the descriptor to the merge. The merge queue feeds a
pipeline to the egress at the east edge.

.. list-table:: Main sizes
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Engine lanes
     - 8 bytes a cycle
     - 32 bytes a cycle of ingress shared by four engines
   * - Digest cores
     - ``NUM_CORES`` = 8
     - 27 bytes a cycle / 4 engines / 0.86 bytes a cycle a core
   * - Staging
     - 6 x 256 x 16 bytes
     - 24 KB per engine, 12 maximum-size chunks
   * - Index
     - 4 shards x 256 sets x 4 ways
     - 4,096 entries, one 256x128 SRAM a way
   * - Descriptor credits
     - 4 per engine
     - merge queue of 16
   * - Scan chains
     - 11 core + 1 ring per engine, 8 + 1 at the top
     - at most 2,000 flops a chain

Engine pipeline
---------------

Chunker
~~~~~~~

The chunker takes a word of up to 8 bytes a cycle. Each byte lane reads
its gear value from its own 256x32 SRAM, addressed by the byte. Lane *k*
(0 first) needs ``h_k = (h << (k+1)) + S_k`` where ``S_k`` is the sum of
``gear[b_j] << (k-j)`` for ``j <= k``, so the only loop in the hash is one
32-bit add a beat, ``h' = (h << 8) + S_7``. The prefix sums are computed in
a pipeline ahead of the loop, and each lane's mask test is registered.

The boundary decision is a one-cycle loop on the 12-bit chunk length ``n``
(bytes of the current chunk before this beat). Lane *k* ends a chunk if its
mask matched and ``n + k + 1 >= 128``, or if ``n + k + 1 == 2048``. The
first such lane wins, and the new length is the count of bytes after it.
Because 128 is larger than a beat, at most one such end falls in a beat.
The job's last byte ends the final chunk, which can add a second end in the
last beat. The thresholds are compared against ``n`` with constants only
(``n >= 127 - k`` and ``n == 2047 - k``), so the loop is a 12-bit compare,
an 8-way priority select and a 4-bit add. It must keep 100 ps of setup slack
at the slow corner, because normalized chunking will add a second mask to
it.

Hash and length restart at every job, and the mask is latched at the
job's first word. The gear generator writes all eight tables at once, one
address a cycle, from the seed (``interface.rst``), after the first
configuration delivery that follows a core reset and whenever the
delivered seed differs from the one the tables were built from. It waits
until no job is inside the chunker, and holds ``strm_ready`` low for the
256 cycles.

Normalized chunking (ECO)
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO adds the second mask of ``interface.rst`` to the engine master, so
all four engines get it, and it leaves the outline, pins and top database
as frozen. The ring node gets ``NORMAL`` (12 bits) and ``MASK2`` (32 bits)
at the spare addresses, and the configuration link grows from 64 to 108
bits, so both travel with ``SEED`` and ``MASK``. The hash stage tests
every lane against both masks, latched at the job's first word like
``MASK``, and registers a second match bit a lane.

Lane *k* adds the chunk's byte number ``n + k + 1``, which passes the normal
size when ``n >= NORMAL - k``. The eight thresholds ``t_k = max(NORMAL - k,
0)`` are registered at the job's first word, one stage ahead of the loop, so
the loop compares ``n`` against a register instead of computing anything.
Lane *k* now fires if ``n >= 127 - k`` and the match bit that
``n >= t_k`` selects is set, or if ``n == 2047 - k``. The loop thus gains a
12-bit compare against a register beside its constant compare and a 2:1
select in front of the priority select, which is what its 100 ps of
reserve was kept for. With ``NORMAL`` at its reset value of 2048, ``t_k`` is
2048 - k, so lane *k* can select the second match bit only when its byte
would be past the 2048-byte clamp of an earlier lane (``n`` = 2045 and lane
3, say). The clamp ends the chunk first, and the chunks are the frozen
design's.

The ring port's node number and ID reads take ``engine_id`` through a
two-bit ring-domain register. ``engine_id`` is static and timed as a
``core_clk`` port, and its path through the node match into the wider read
mux no longer fitted the crossing bound. The register has no reset and
loads on every ``ring_clk`` edge, so it holds ``engine_id`` from the first
edge, long before the ring reset ends.

The change adds 270 flip-flops (44 ring registers, 44 bits of held copy
and 44 of core copy in the link, 32 for the latched ``MASK2``, 96 for the
thresholds, 8 match bits and 2 for ``engine_id``) and the logic of eight
32-bit mask tests. The second mask's test reads the lane hashes that the
first one reads, which already take the hash stage to the end of the
period. The ECO stage therefore ends with a VT swap: the cells of paths
within 10 ps of missing after the routed repair take the SLVT master of
the same cell, whose footprint and pins are those of the LVT one, so no
cell moves and no wire changes (``runs/eco.rst``).

Staging
~~~~~~~

Six 256x128 SRAMs form one circular buffer of 1,536 words of 16 bytes.
Word *w* is at bank ``w mod 6``, row ``w div 6``; the writer and the cores
step through (bank, row) pairs and never divide. Each chunk starts on a
fresh word. The writer packs the chunker's bytes into a 16-byte word and
queues full words; one beat can close up to three words (a word filled,
the tail of a chunk, and a short final chunk), so the queue holds four and
the writer stalls the chunker when fewer than three places are free. The
buffer's free space counts from the start of the oldest chunk that a core
has not finished reading.

When a chunk's last word is written, its record (start bank and row,
length, job, offset, final flag) enters a queue of 16 records in order.
The dispatcher gives the oldest waiting record to the lowest-numbered idle
core, one a cycle. A record retires from the queue once its core has read
the chunk and all older records have retired, and its words are then free.

Each bank is single-ported. In each cycle and bank the writer comes first,
then one core by round robin. A grant drives the bank's input registers,
the SRAM reads in the next cycle, its output is registered, and the word
reaches the core three cycles after the grant.

Digest pool
~~~~~~~~~~~

``NUM_CORES`` SHA-256 cores each hash one chunk at a time, one round a
cycle. A core prefetches 16-byte words into a four-word input buffer, pads
the chunk itself (0x80, zeros, 64-bit bit count) and starts the next block
in the cycle after round 63, so a block takes 65 cycles at most and a
chunk at most 8 cycles beyond its blocks. A chunk of 512 bytes is 9
blocks, which gives 512 / (9 x 65 + 8) = 0.86 bytes a cycle a core, against
the required 0.85.

The update of ``a`` is the longest path: Sigma0, Maj, Sigma1, Ch and the
precomputed ``h + K + W`` are reduced by carry-save adders to two words
and one 32-bit adder. ``h + K + W`` and ``d + h + K + W`` are computed a
round ahead, and a new block is loaded by gating the carry-save inputs,
so that no select follows the adder. A core is clock gated while idle.

Lookup slots
~~~~~~~~~~~~

A finished digest moves into its core's slot with the chunk's record, and
the core takes its next chunk. The slot unit sends one lookup at a time,
oldest slot first by round robin, when it holds a descriptor credit. It
spends the credit, waits for the response, and sends the descriptor
``{ref, final, hit, length, offset, job}`` in the cycle after the
response. An engine therefore never has two responses in one cycle, and
its response and descriptor ports need no ready.

Index shard
~~~~~~~~~~~

Four 256x128 SRAMs hold one way each. A word is ``{rank[1:0], valid,
count[21:0], tag[95:0]}`` in bits 120:0, with bits 127:121 at 0. A lookup
reads all four ways, compares, and writes all four back in the next cycle
with their new ranks, since the macro has no write mask. The shard holds
``sreq_ready`` low from acceptance until the write, so a lookup to a set
always sees the previous one, and it answers a fixed number of cycles
after acceptance. After reset it writes every set in a 256-cycle sweep.
The scrub of ``interface.rst`` goes through the same pipeline. It starts in
the write-back cycle of the allocation that makes it due and goes ahead of
any waiting lookup, with ``sreq_ready`` held low. The protocol models
found that a scrub which waits for an idle shard can be overtaken by the
next one under a steady stream of lookups (``protocol_models.rst``).

Ring node
~~~~~~~~~

Each engine and the top hold a node of the ring. The registers sit in the
ring domain. Configuration reaches the core through a held copy and a
four-phase handshake on a request level: the ring loads the held copy
(which has no reset), raises ``req``, the core takes the copy once its
synchronized ``req`` is high and raises ``ack``, and both return to 0 in
turn. The core holds a ``needs_config`` flag, set by a core reset and
cleared by a completed delivery. Its synchronized level makes the ring node
deliver again, so a core reset that ends before, during or after a ring
reset always ends with a delivery. While ``needs_config`` is set, the core
only takes a copy that the ring loaded after it saw the flag. Without that
rule a write to ``CONTROL`` in flight at a core reset could turn the
ingress back on after the reset. While the core is in reset its ``ack``
follows ``req``, so a handshake in flight completes. Counters cross the
other way through a snapshot handshake that runs continuously. Its held
register has no reset, and its ``ack`` also follows ``req`` while the core
is in reset, so the ring only ever reads a stable snapshot.

Spine
-----

The distributor registers the ingress at the west edge, tracks for each
TID whether a job is open and which engine has it, and keeps a queue of
eight beats per engine. It unpacks beats into 64-bit words at one a cycle
per engine. ``s_axis_tready`` is a register that is high when every queue
has two free places, since a beat can be in the input register and one on
the port when it falls. Because one ``tready`` serves all four jobs, a
full queue stops the other engines too. With four beats per engine the
workload reached 20.6 bytes a cycle, and with eight 27.3, against the
required 27 (scratch runs of the ``workload`` test before the first
synthesis).

The streams to the engines pass through register slices with registered
ready, two for the west engines and four for the east engines. The lookup
hub sits at the centre, where the inner ends of the four engines meet. It
registers each engine's request, arbitrates for each shard by round robin,
and returns responses by ``srsp_dst``. The merge takes up to four
descriptors a cycle in engine order into a queue of 16, returns a credit to
an engine as its descriptor leaves, and sends to the east edge over two
pipeline stages into a four-entry egress queue, with its own credits.

Latency
~~~~~~~

.. list-table:: Digest to egress, no contention, farthest shard
   :header-rows: 1

   * - Step
     - Cycles
     - Checked by
   * - Digest into the slot
     - 1
     - ``lookup_slots`` assertion
   * - Lookup request register
     - 1
     - ``lookup_slots`` assertion
   * - Hub input and output registers
     - 2
     - ``hub_merge_tb``, all 16 engine pairs
   * - Shard input, SRAM read, read register, compare and response
     - 4
     - ``index_shard`` assertion
   * - Hub response register
     - 1
     - ``hub_merge_tb``
   * - Engine response register and descriptor register
     - 2
     - ``lookup_slots`` assertion
   * - Merge queue, east pipeline and egress register
     - 5
     - ``hub_merge_tb``
   * - Total
     - 16
     -

The limit is 18. Every step is a fixed pipeline without a queue in front
of it when nothing else is in flight, which is what makes the sum exact.
The digest's hand-off is not visible at the ports, so the unit bench
``tb/unit/latency_tb.sv`` probes it inside each engine and counts the
cycles to the descriptor's acceptance at ``m_axis``. It reaches all 16
pairs of engine and shard, with literals and hits, and fails above
``+latency_limit`` (18 by default). Every chunk measured 16 cycles
(``make unit``, seeds 1 and 2). It covers single-block chunks from the
first digest core of each engine only.

Floorplan
---------

The outline of the engine follows from its first synthesis. Its standard
cells take 15,210 um2 after scan and its 18 SRAMs 16,854 um2, so at the
starting utilization of 64% the core needs 50,108 um2. We choose the
height ``h`` from ``2.5 h^2 + 40 h = area``, which makes two engines side
by side over the spine come out near 2.5:1 at the top, and round it to
whole rows. The outline fixed at RTL freeze is 375.03 x 135.00 um for the
engine (at most 50,630 um2 of die) and 770.256 x 310.5 um for the top
(2.48:1). The first full layout was 0.216 um wider (``runs/engine_layout.rst``
and ``runs/top_layout.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Engine die
     - 375.03 x 135.00 um, SRAMs in a row along the north edge
   * - Top die
     - 770.256 x 310.5 um
   * - Spine
     - 40.5 um between the north and south engines
   * - Channel between west and east engines
     - 10.1 um (at most 12)
   * - Channels at the west and east ends
     - about 5 um
   * - Engine orientations
     - ``u_engine_0`` NW R0, ``u_engine_1`` SW MX, ``u_engine_2`` NE MY,
       ``u_engine_3`` SE R180
   * - Layers
     - engine M1 to M6 with its grid to M6, top signals to M7, top grid on
       M8 and M9

Inside the engine (master R0, spine to the south, inner end to the east)
the data flows from the outer end to the inner end. The stream pins and
the gear SRAMs sit at the west end, the staging banks in the middle and
the index ways at the east end, with the lookup, shard and descriptor
pins below them. SRAMs stand in back-to-back pairs, so every pin edge
faces a logic channel of 21.6 um. Every engine pin is on the south edge
and on a track of the top in all four orientations.

The IR-drop limit of 3% a rail is shared as 0.75% for the engine and 2.25%
for the top, because their drops add. The top's supply is modelled as bump
pads on the M9 straps. Each pad is 16 um square and 50 um from the next pad
of its net in both directions, and VDD and VSS pads alternate 25 um apart
along each row. A pad joins every M9 strap of its net under it. M8 and M9
carry only the grid, as 1.92 um straps at a pitch of 6.4 um for each pair
of VDD and VSS, just under the layers' 2 um width limit. The four engines
draw about 1.2 A a rail over 0.24 mm2, and a first grid of 1.6 um straps
every 25 um dropped 7.4% (``runs/ir_top.rst``).

Inside each SRAM the M4 supply rails start 24 nm past the end of the signal
pins on the same rows. The engine grid leaves out any M4-M5 via whose M4
would come within 40 nm of such a pin, since the router's wire into the pin
would break the M4 line-end rule (``runs/drc_m4_line_ends.rst``).

Spare cells
-----------

Both levels carry groups of spare cells, so that a fix found after the
base layers are made can go in on the metal layers alone. A group holds
these LVT cells, all of them masters that the design already uses:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Typical use in a fix
   * - ``INVx2``
     - 2
     - inversion, a polarity fix
   * - ``BUFx4``
     - 2
     - a long wire, a hold delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - a gating term
   * - ``AOI22x1``, ``OAI22x1``
     - 1, 2
     - a two-way select or a wider term
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - a compare or a parity bit
   * - ``AO22x1``
     - 1
     - a 2:1 mux with one inverter
   * - ``SDFHx1``
     - 2
     - a state bit or a retiming stage
   * - ``TIELOx1``
     - 3
     - holds the group's 38 inputs low, at most 16 each

The groups follow the data flow. Every unit that holds logic gets one
group for every 300 of its registers and one for every 100 um of its
length, and at least one. The groups of a unit go to the centres of a
k-means split of its register places. A centre is where the unit's cells
and wires crowd most, so each group then moves to the 5.4 um bin within
16.2 um that has the least cell area plus estimated wire (RUDY, weighted
0.05 um2 a um of wire at the top and not at all in the engine), skipping
bins with less than three quarters of the mean cell area at the top, since
the placer leaves those nearly empty for the wires that cross the spine. A
bin takes one group at most. An SHA-256 core has 1,694 registers and gets six
groups. The boundary loop has 16 registers and gets one of its own, next
to the one-cycle loop that the normalized-chunking ECO changed. At the top
the output pins count as a unit, because the egress port's buffers stand
150 um east of the nearest spine register.

.. list-table::
   :header-rows: 1

   * - Level
     - Units (groups)
     - Groups
     - Spare cells
   * - Engine
     - eight SHA-256 cores (6 each), boundary loop (1), rest of the
       chunker (6), staging writer (3), dispatcher (4), staging banks (4),
       index shard (4), lookup slots (5), ring node (2)
     - 77
     - 1,463
   * - Top
     - distributor (32), hub (4), merge (6), stream pipes (8), egress (1),
       ring node (1), east pipe (1), output ports (8)
     - 61
     - 1,159

The engine's spares are 1.6% of its 89,191 synthesized cells and 1.2% of
its placed cell area. No placed logic cell is more than 34.6 um from a
group, and half of them are within 11.1 um. The top's spares are 1.9% of
its placed cells and 1.5% of their area, and its farthest cell, a repair
buffer on the egress path, is 76.0 um from a group (median 8.9 um). The floorplan check holds every level to
these rules (``scripts/check_spares.py`` with the level's
``spares.json``), with a bound of 40 um on the engine and 90 um on the top.
All figures come from the layouts of ``runs/spares.rst``.

Spare inputs are tied low and their outputs are left open. The gates and
tie cells are ``dont_touch``. The spare flops hang on their unit's clock
root before the tree is built, so every flop has a balanced leaf and a fix
that uses one needs no new clock wire. They stay off the scan chains, so
the chain count and the 2,000-flop bound stay as frozen. A fix that makes
a spare flop a functional register must add it to a chain by the same
metal change, or list it as unscanned. The flops are ``dont_touch`` once
the tree is built.

Metal fix: forced miss
----------------------

Release 1.2 adds ``LOOKUP`` (0x09, ``doc/interface.rst``) to the 1.1 ECO
engine on the metal layers alone. The register, a held copy and a core
copy are spare flops, and the decode, write, read and gating terms are
spare gates, reconnected on the ECO engine's final database by
``flow/metal/metal.tcl`` from the table ``flow/metal/gates.tsv``. No cell
is added, moved or resized, so every base layer stays as in 1.1.

The flops keep the RTL's values (``force_miss``, ``held_value[108]`` and
``core_value[108]`` of the configuration link), and their own mux does the
load: ``SE`` is the load enable and ``SI`` the new value, while ``D``
holds the old one through an inverter from ``QN``.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Use
   * - ``ring_node_0`` NAND2 x2, NOR2, OAI22 (as NAND2)
     - decode of address 0x09 from the port's address bits and its
       existing ``addr[7:4] == 0`` term
   * - ``ring_node_1`` NOR2
     - write select, the write strobe and the decode
   * - ``ring_node_0`` NOR2, AOI22 (as NOR2)
     - the written bit and the held value, each cleared by the ring reset
   * - ``ring_node_0`` SDFHx1
     - ``LOOKUP.force_miss`` on ``ring_clk``
   * - ``ring_node_1`` NOR2, ``ring_node_0`` AO22 (as OR2)
     - read data bit 0 at 0x09, ORed into the existing ``read_data[0]``
   * - ``ring_node_0`` INVx2 x2, SDFHx1
     - held copy on ``ring_clk``, loaded by the link's ``start``
   * - ``ring_node_0``, ``sha256_core_4_3``, ``sha256_core_3_3`` BUFx4
     - repeaters of the held copy towards the shard
   * - ``ring_node_0``, ``sha256_core_4_3``, ``sha256_core_3_3`` BUFx4
     - tap and repeaters of the link's core load enable (``core_rst`` or a
       taken delivery)
   * - ``index_shard_1`` AOI22 (as NOR2), INVx2, SDFHx1
     - core copy on ``core_clk``, cleared by the core reset
   * - ``index_shard_1`` AO22 (as AND2), NAND2 x2, NOR2
     - the hit term of ways 0 to 3, cleared while the core copy is set

The fix uses 26 of the 1,232 spare gates and flops of the engine, in five
groups. Of the 16 cells of each, ``ring_node_0`` keeps an OAI22, the XOR2
and the XNOR2, ``index_shard_1`` keeps an INVx2, both BUFx4, a NOR2, both
OAI22, the XOR2, the XNOR2 and an SDFHx1, and ``ring_node_1``,
``sha256_core_4_3`` and ``sha256_core_3_3`` keep 14 each. The spares
check holds the used pins to the table and every other spare to its tie
cells (``make check-flow-metal``).

The gating point is each way's hit term, not the ``hit`` net, because
synthesis feeds the count write-back from the four terms directly. A gate
on ``hit`` alone left 88 write-back registers unequal to the RTL
(``runs/metal_fix.rst``). Each term is cleared at the gate that forms it,
on its age input for ways 0 and 1 and on its match input for ways 2 and
3, whichever left more slack. The slack through ``hit`` at SS went from
67.3 ps to 26.1 ps, and the four gates have 26.1 to 51.3 ps at SS and 71
to 78 ps of hold at FF.

The ring node lies about 215 um west and 45 um south of the shard. The
held copy leaves its flop through a BUFx4 of its own group and two more
in groups about a third and two thirds of the way, and so does the load
enable, tapped by a BUFx4 beside the link so that the enable of the 108
existing bits keeps its load. The held path is a crossing under the link's
bound, and the metal configuration lists the new held and core copies
with the link's other held registers in its qualified crossing.

The three flops stay off the scan chains and are listed as unscanned,
since their ``SE`` and ``SI`` pins carry the load select and the new
value. Putting the register on a chain would take a mux gate ahead of its
``D`` and a break of a ring-domain chain, and the chains of the ECO stay
as they were.

Clocking and reset
------------------

``core_clk`` and ``ring_clk`` enter at the west edge. Each engine builds its
own tree, and the top balances its registers to the engines' insertion
delay read from their timing views. Clock gates use the kit's ICG cell
behind ``clock_gate``, with ``scan_en`` on the test enable, and open while
their domain is in reset. Every register has a synchronous reset from one
``reset_sync`` per domain and level, because no ASAP7 scan flop has an
asynchronous reset.

Scan is full. Each chain holds flops of one clock domain, at most 2,000 of
them, and the synchronizers stay off the chains. In ``shift`` mode both
clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1. At the top
the tester holds both resets released while it shifts. A reset would only
reach the flops' functional inputs, which ``scan_en`` deselects, so the
shift itself does not depend on it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per engine
     - Total
   * - Gear tables
     - ``fakeram7_256x32``, 8.36 x 42 um
     - 8
     - 32
   * - Staging
     - ``fakeram_256x128``, 16.72 x 84 um
     - 6
     - 24
   * - Index ways
     - ``fakeram_256x128``
     - 4
     - 16

Every SRAM sits behind ``sram_256x32`` or ``sram_256x128``. The macros have
only a typical timing view, so they are timed with a 10% derate, and their
clock-to-output of about 218 ps becomes about 240 ps. Every SRAM output
is therefore registered before any logic. The kit's simulation models OR a
write into the old word, so the project has its own model of each macro
(a write replaces the word, a read in the write cycle returns the old
word, and the output is unknown after a cycle without ``ce_in``), which
every simulation and the sign-off use. The design reads data only in the
cycle after a read.
