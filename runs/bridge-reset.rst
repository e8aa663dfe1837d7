==================================
APB bridge after both resets
==================================

With both resets asserted and the APB reset released first, an access in the
first apb_clk cycles after that release could end with ``apb_pslverr`` and
still be performed, and the next transfer could then return another
register's data with OKAY. A ``CAP_HI`` read that ended with the error moved
``CAP_ADDR``, a ``GAIN`` write that ended with the error changed ``GAIN``, and
an ``ID`` read after it returned 0x00000000 or the old ``GAIN`` with OKAY.
Releases up to 3.0 have the fault.

Cause
=====

The APB side keeps a two-flop copy of the core's synchronised reset, and the
APB reset set that copy to "alive". We did that so that the first access
after an APB reset alone is served at once. After both resets, though, the
copy showed the core alive for two apb_clk edges after the APB side's own
release, whatever the core's state. An access in that window raised the
request. When the copy fell, the APB side dropped the request, answered the
error and went back to idle at once, since no acknowledge had been seen. If
the core's reset released while the request was still high, the core's
synchroniser took it, the register bank performed the access and the core
raised its acknowledge. The next transfer started before that acknowledge
had crossed, took it as its own and returned the held read data of the
earlier access with OKAY.

Fix
===

The copy (``core_alive_meta`` and ``core_alive`` in ``rtl/ecr_apb_bridge.sv``)
has no reset now. ``apb_clk`` runs through the APB reset, so the copy follows
the core's reset state all the time: after an APB reset alone it shows the
core alive at once, and after both resets every access ends at once with the
error until the core's release has crossed. The APB side can no longer raise
a request while the core is in reset. A core reset alone still reaches the
APB side two or three apb_clk cycles late, but the reset lasts at least
200 ns, so the request that it meets is dropped while the core is still held
in reset and is never performed, and no acknowledge of an answered access is
left to cross.

Resetting the copy to "in reset" instead would have answered the first access
after an APB reset alone with the error, which the interface forbids.

The reset order run
===================

``make sim-reset-order`` runs ``tb/reset_order/reset_order_tb.sv``, a bench
of its own because the top-level bench is locked. Each point asserts
``rst_n`` and, 4.6 ns later, ``apb_rst_n``, holds both for 250 ns, releases
``apb_rst_n`` at T and starts twelve accesses back to back from T plus a lead
of 3, 7, 13 or 17 ns. ``rst_n`` rises at T plus 0 to 6 apb_clk cycles in
fifths (31 offsets). Four orders interleave ``ID`` and ``GAIN`` reads, whose
data are known, with ``CAP_HI`` reads and ``GAIN`` writes, which have
effects, so that either the first access or the one after it meets the
window. That is 496 points a run. Every OKAY read of ``ID`` or ``GAIN`` must
return the register, ``CAP_ADDR`` and ``GAIN`` must show exactly the accesses
that ended OKAY, every access that ends with the error must end at once, and
every point must see both outcomes.

The earlier bridge is kept as mutant ``bridge_alive_preset`` in
``tests/mutants/mutate.py``, and ``make sim-reset-order-mutant`` passes only
when it fails the run on a wrong read or an effect. Both are CI steps.

.. list-table::
   :header-rows: 1

   * - run
     - bridge
     - points with a wrong read or an effect
     - points with an error that waited
     - failures
   * - ``clk`` 8.0 ns
     - earlier (mutant)
     - 84 of 496 (core release 8/5 to 19/5 cycles)
     - 336
     - 492
   * - ``clk`` 7.0 ns
     - earlier (mutant)
     - 82 of 496 (8/5 to 20/5 cycles)
     - 328
     - 475
   * - ``clk`` 8.0 ns, 7.0 ns, and 8.0 ns with 4 lanes
     - mended
     - 0
     - 0
     - 0

On the earlier bridge at 8.0 ns the failures were 40 OKAY reads of ``ID``
with other data, 84 OKAY reads of ``GAIN`` with other data and 32 points at
which ``CAP_ADDR`` did not match the OKAY ``CAP_HI`` reads, besides the 336
errors that waited. For example:

.. code-block:: text

   BENCH FAIL reset_order: core release 11/5 cycle after the APB release, first access 3 ns after it, order 1: access 2, an OKAY read of GAIN, returned 45435202, expected 00001000
   BENCH FAIL reset_order: core release 11/5 cycle after the APB release, first access 3 ns after it, order 2: access 2, an OKAY read of ID, returned 00000000
   BENCH FAIL reset_order: core release 11/5 cycle after the APB release, first access 3 ns after it, order 2: CAP_ADDR reads 3 after 2 OKAY reads of CAP_HI

The mended bridge at 8.0 ns:

.. code-block:: text

   reset order: 496 points, clk 8.00 ns, LANES 8, 1264 accesses ended with the error and 4688 OKAY, 496 points saw both
   BENCH PASS

The copy is ``u_core_alive_sync`` as before, an ``ecr_sync`` with its reset
tied off, and the checks inside the design no longer check its reset value.
On the mended bridge, in the fresh clone of ``da977a7`` (signoff-143-02 and
signoff-14), the locked bench, the four-state reset check, the checks inside
the design and the reset order run pass, and ``make proofs`` in a working
tree of the same RTL proves the bridge against mutant 1 again (prove and
cover both pass, in 13 minutes). The crossings check counts the copy as a
crossing of the core's reset synchroniser, as before.

Not done
========

No formal property states that an access ending with the error has no
effect. The run above covers the resets at their specified length and the
rated clocks; a core reset far shorter than 200 ns is outside the
interface, and there the copy could miss it.
