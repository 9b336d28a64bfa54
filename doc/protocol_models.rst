Protocol models of the lookup path
==================================

Two Murphi models in ``model/murphi`` check the lookup path before and
beside the RTL. ``lookup_exchange.m`` follows lookups as messages between
the engines, the hub, one shard and the merge queue, up to a receiver that
stores literals and resolves references. ``shard_pipeline.m`` follows the
shard's read-compare-write pipeline cycle by cycle, with the SRAM array,
its output register and every pipeline register. Both are checked with
rumur::

   make -C model/murphi            # both models, must pass
   make -C model/murphi mutants    # known bugs, each must be caught

Builds and logs go to ``build/murphi``. A run fails on any error trace, on
a verifier that does not report "No error found", and on a time-out of
five minutes. The verifier runs on two threads.

.. list-table:: Results
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``lookup_exchange``
     - 4,489,398
     - 16,709,797
     - 114 s
   * - ``shard_pipeline``
     - 628,958
     - 1,613,628
     - 9 s

The lookup exchange
-------------------

Each engine has a slot, a descriptor credit and at most one lookup in
flight. A lookup spends the credit, waits in its hub register, is served by
the shard and travels back over a response path of fixed length to the
engine's response register. The descriptor enters the merge queue one tick
later, and its credit returns, after any delay, once the descriptor has
left. Fixed-latency paths advance together on one ``tick`` rule, and
everything else (new digests, egress, credit returns, the shard's choice
between waiting engines) happens in any order between ticks. A stalled
egress is an egress rule that does not fire.

The index is one set of two ways with a 3-bit count, so the age limit is 4
and the receiver keeps the last 4 literals. A digest can also belong to
"another set", which always misses and allocates. Such lookups move the
count on while the modelled set is left alone, which is what makes the
scrub observable. The scrub alternates between the modelled set and the
others and runs after every second allocation, so the modelled set is
visited every four.

The receiver checks that literal IDs arrive in order and that a reference
names a literal it still keeps, with the same digest. Invariants check that
credits are conserved, that an engine has one lookup in flight at most,
that a response is for the slot in flight, that ranks stay a permutation
and that a tag is valid in one way at most. The ``liveness`` property
requires that every state can drain to empty slots and an empty merge
queue, and an invariant requires that a full slot always has a way
forward.

The shard pipeline
------------------

One rule firing is one clock edge. A request is taken in cycle *t*, the
SRAM reads in *t+1*, the read register is loaded in *t+2*, the compare runs
in *t+3* from registered data, and in *t+4* all four ways are written back
and the response is valid. ``sreq_ready`` is low from *t+1* to *t+3* and can
be high again in *t+4*, because the next read is then in *t+5*. The SRAM
output is undefined after a cycle without a read, and rumur stops on any
read of an undefined value, so the model also shows that no stale or
unknown SRAM data reaches the compare.

A reference copy of the index is updated in zero time when a request is
taken. Each response must match it in *t+4*, and whenever the pipeline is
idle the array must equal it. The SRAM holds one set of four ways with
five tags and a 3-bit count, and the reset sweep is two writes of that set.

Decisions
---------

These came out of the models and are built into ``rtl/index_shard.sv``:

* A due scrub takes the pipeline ahead of a waiting lookup. It starts in
  the write-back cycle of the lookup that made it due, and ``sreq_ready``
  stays low for it. When the scrub waited for an idle shard instead, both
  models found a stream of lookups that made a second scrub due before the
  first had run. Because of this, a scrub always runs straight after its
  allocation, before any other lookup, and a model of the index can apply
  it there.
* The response path from a shard must take the same number of cycles to
  every engine. The merge takes descriptors of one cycle in engine order,
  so a path only one cycle shorter to a lower-numbered engine already lets
  a reference leave ahead of its literal.
* The merge queue must hold every credit of every engine. One place less
  overflows when the egress stalls.
* A hit needs an age below half the count space, and the receiver keeps
  that many literals. Ages start at 1, so this leaves one literal spare. An
  age limit two above that names literals the receiver has dropped.
* The scrub must visit every set within half the count space of
  allocations, that is ``COUNT_W >= 8 + SCRUB_W + 1`` with 256 sets. The
  defaults (22 and 12) meet it with a factor of two. A narrowed unit test
  such as ``COUNT_W = 6`` with ``SCRUB_W = 2`` does not, which is fine for
  comparing the RTL with a model of the rule but not for a receiver check.

These were choices of the model writer and are in the RTL as well:

* A way "holds" a tag only when it is valid. The tag and count of an
  invalid way are never looked at, so the scrub only clears the valid bit.
* The scrub reads the allocation count in its own compare cycle. Since it
  runs right after the allocation, that is the count after it.
* After the sweep, ``sreq_ready`` rises in the cycle after the last write.
* The word is ``{rank, valid, count, tag}`` from bit 0 up, which fills bits
  120:0. The other bits are written as 0.

What they leave out
-------------------

``lookup_exchange`` has two engines with one slot and one credit each, a
merge queue of two and one shard. With two slots and two credits per
engine it had not finished after ten minutes (29 million states), and with
one slot and two credits not after five (19 million). The choice between full slots and between waiting engines is
free, which covers round robin but not its fairness. Resets, the ring and
the shard's internal latency are not modelled.

``shard_pipeline`` has one set, so set addressing and the scrub pointer are
not checked, and the sweep of 256 sets is two writes. The request source
and slot fields are not modelled. Clock gating and scan are left out of
both.

Test cases from counterexamples
-------------------------------

Each counterexample found while building the models became a test case.

.. list-table::
   :header-rows: 1

   * - Case
     - Where it is tested
   * - Two engines look up one new digest in consecutive shard cycles, and
       the response path to the lower engine is one cycle shorter. The
       reference must still leave after the literal.
     - Top-level testbench (shard order in egress). The hub's unit bench
       should check equal response latency for every engine pair.
   * - Lookups back to back to one shard while a scrub is due. The scrub
       must run before the next lookup, and a second scrub must never fall
       due while one waits.
     - ``tb/unit/index_shard_tb.sv`` (back-to-back phase and gap-free
       random lookups, model scrubs right after the allocation), and an
       assertion in the RTL.
   * - Egress stalled with every credit of every engine spent. The merge
       queue must not overflow, and no engine may send a lookup.
     - Unit bench of the hub and merge, ``tb/unit/lookup_slots_tb.sv``
       (lookup sent with no credit).
   * - A digest looked up again after more than half the count space of
       allocations. It must leave as a new literal and rewrite its way.
     - ``tb/unit/index_shard_tb.sv`` with ``COUNT_W = 6`` (stale rewrites
       counted and required).
   * - An entry left alone for longer than the count space. The scrub must
       have cleared it before its count wraps.
     - ``tb/unit/index_shard_tb.sv`` (scrub drops counted and required).
       The wrap itself is only checked by the model.
   * - A request waiting when the previous lookup's write-back is due. It
       must read the set after the write.
     - ``tb/unit/index_shard_tb.sv`` (back-to-back phase), and an assertion
       that ``sreq_ready`` is low while the pipeline is busy.
   * - Ranks updated for ways above the chosen one. Ranks must stay a
       permutation.
     - Assertion in ``rtl/index_shard.sv`` on every write, and the unit
       bench.
   * - A request waiting from reset. It must not be taken during the sweep.
     - ``tb/unit/index_shard_tb.sv`` (at least 256 cycles), and an assertion.
   * - A response one cycle late.
     - ``tb/unit/index_shard_tb.sv`` (due cycle of each response), and an
       assertion.
