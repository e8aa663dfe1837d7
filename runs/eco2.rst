======================================================
ECO 2: held-symbol flag and ID revision, in metal only
======================================================

ECO 2 adds ``HOLD_SEEN`` (bit 6 of ``STATUS``, W1C, set at every update point
whose symbol is held) and changes ``ID`` to 0x45435202 (specification, "ECO 2
in metal"). It is made on release 2.1's routed layout with release 2.1's own
spare cells, and it changes metal and via masks only. The RTL, model, cases
and bench changes are the patches in ``eco/eco2``, which ``make eco2-source``
applies to a copy in ``build/eco2/source``. Main still builds release 2.1.

Every layout figure below comes from ``make eco2-layout`` and the rules named
with it, on the build of commit ``152aacb`` (run eco2-01), which a fresh
clone of ``cd25e3e`` rebuilt identically. Sign-off figures are under
"Sign-off".

Start
=====

The start is release 2.1's routed database before metal fill
(``build/tarawera_ecr/layout/9_eco.odb``), which main rebuilds from its own
RTL and scripts. ``make eco2-start-check`` holds main's rebuilt ``final.def``
against release 2.1's checksum (``eco/eco2/start.sha256``), and failed as it
should on a wrong checksum. ``make mask-check`` with ``--identical`` compared
the rebuilt start's GDS with the GDS of the release 2.1 build in a fresh
clone: all 40 layers identical (the two files differ only in the header's
date, from byte 18).

Patch
=====

The patch is the connection list ``eco/eco2/connections.txt``. The stage
``1_patch`` (``flow/eco2_patch.tcl``) frees the used spares and their tie nets
of their do-not-touch marks, moves each listed pin to its net, destroys the
wires of every net that changed and routes those nets again with incremental
global and detailed routing. It stops on an antenna violation, since a diode
would be a new cell, and on any cell added, removed, moved or resized. The
detailed route ended with 0 violations and ``check_antennas`` found 0, so no
antenna repair was needed.

The netlist's own nets serve wherever they can. We found them by evaluating
every gate cone over the ten decoded address bits, ``request`` and ``write``:
``_029962_`` is the ``ID`` decode, ``_029911_`` the ``STATUS`` decode,
``_030293_`` the inverted ``STATUS`` write strobe and ``_000551_`` a buffered
``request``. ``_033053_`` is the frequency loop's update point, the enable of
``LOOP_HOLD``, and ``_051957_`` is ``LOOP_HOLD``'s next state, which equals the
held decision at an update point.

.. list-table::
   :header-rows: 1

   * - spare
     - function
   * - ``spare_r6_c06_sdfrbpq_1``
     - ``HOLD_SEEN`` register
   * - ``spare_r7_c06_mux2_1``
     - set: update point and held decision (``A0`` stays tied low)
   * - ``spare_r6_c06_inv_1``, ``spare_r6_c06_nand2_1``
     - keep: not a ``STATUS`` write with bit 6 set
   * - ``spare_r6_c06_a21o_1``
     - next state: set, or kept while set
   * - ``spare_r6_c06_nand2_2``, ``spare_r6_c06_nor2_1``
     - ``ID`` read (``request`` and ``ID`` decode)
   * - ``spare_r6_c06_xor2_1``, ``spare_r7_c06_xor2_1``
     - ahead of ``read_data[0]`` and ``[1]``: each flips under an ``ID`` read,
       since the old value there is 1 and 0
   * - ``spare_r6_c06_a21oi_1``
     - not a ``STATUS`` read (``request`` and ``STATUS`` decode)
   * - ``spare_r6_c06_mux2_1``
     - ahead of ``read_data[6]``: ``HOLD_SEEN`` under a ``STATUS`` read, else
       the old value, which is 0 there

Eleven spares are used: 2 NAND2, 1 NOR2, 1 AND-OR, 1 AND-OR-invert, 1
inverter, 2 multiplexers, 2 XOR and 1 scan flop. No spare buffer was needed,
since the joined paths keep at least 0.78 ns even under the grounded fill
bound (below). 1,381 spares are left (``make eco2-spare-list``). No cell of the
start loses its last load, so the change leaves no logic dead.

The ``HOLD_SEEN`` register takes its clock from ``clknet_leaf_341_clk``, a leaf
of the ungated ``clk`` tree whose buffer stands about 20 um away, with 5 sinks, and its reset from
``net18950``, a branch of the synchronised core reset (after the
``test_mode`` bypass) with 6 loads. Its scan input and enable stay tied low,
so it is on no chain and the chains and their patterns stay as released.

Loads of every net that the patch taps, from the stage's report
(``eco2_patch.txt``); the kit's limit is 8:

.. code-block:: text

   clknet_leaf_341_clk          5 -> 6     _029962_ (ID decode)         3 -> 4
   net18950 (core reset)        6 -> 7     _029911_ (STATUS decode)     3 -> 4
   _033053_ (update point)      3 -> 4     _000551_ (request)           6 -> 7
   _051957_ (LOOP_HOLD next)    1 -> 2     u_apb_bridge.request         4 -> 5
   _030293_ (STATUS write)      2 -> 3     u_apb_bridge.write_data[6]   5 -> 6

Worst slew at the loads of each tapped net at slow, on extraction, before
and after (``make eco2-paths``, ns):

.. code-block:: text

   clknet_leaf_341_clk          0.084 -> 0.095     _029962_ (ID decode)         0.353 -> 0.627
   net18950 (core reset)        0.272 -> 0.336     _029911_ (STATUS decode)     0.158 -> 0.242
   _033053_ (update point)      0.166 -> 0.279     _000551_ (request)           0.284 -> 0.419
   _051957_ (LOOP_HOLD next)    0.066 -> 0.175     u_apb_bridge.request         0.337 -> 0.402
   _030293_ (STATUS write)      0.177 -> 0.346     u_apb_bridge.write_data[6]   0.373 -> 0.534
   _044460_ (old read_data[0])  0.103 -> 0.344     _059443_ (old read_data[6])  0.135 -> 0.285
   _044462_ (old read_data[1])  0.108 -> 0.271

The new nets reach at most 0.475 ns (``eco2_read_data_0``). Sign-off's
electrical check, which holds every pin to the kit's slew and capacitance
limits, passed (see Sign-off). The slew columns were added to the report
after the release run, on the same layout.

Clock arrival at slow (fast), from ``make eco2-paths``: the new register
2.061 ns (0.908), the 266 registers of the register bank 1.968 to 2.063 ns
(0.842 to 0.908), mean 2.022 (0.874). The new sink is within 2 ps of the
bank's latest.

Timing of the joined paths
==========================

``make eco2-paths`` times every net that the patch taps, leaves or creates,
in both modes, worst setup path through the net at slow. The patch was first
applied in memory to the start and timed on placement estimates, against the
start on the same estimates, before any routing. Columns: the start on its
extraction, the start and the patched start on placement estimates, the
routed patch on its extraction, and the routed patch under the grounded fill
bound with ECO 2's fill (see Fill). Slack in ns, ``func`` at slow.

.. list-table::
   :header-rows: 1

   * - path through
     - start
     - start, estimate
     - patch, estimate
     - patch
     - patch, grounded fill
   * - ``_044460_``, ``read_data[0]``
     - 1.945
     - 2.076
     - 1.371
     - 1.113
     - 0.781
   * - ``_044462_``, ``read_data[1]``
     - 2.278
     - 2.096
     - 1.437
     - 1.627
     - 1.309
   * - ``_059443_``, ``read_data[6]``
     - 2.408
     - 2.301
     - 1.890
     - 1.942
     - 1.706
   * - ``_029962_``, ID decode
     - 1.530
     - 2.054
     - 1.935
     - 1.392
     - 1.154
   * - ``_029911_``, STATUS decode
     - 1.954
     - 2.237
     - 2.174
     - 1.835
     - 1.589
   * - ``_000551_``, request
     - 2.274
     - 2.615
     - 1.610
     - 1.198
     - 0.933
   * - ``_033053_``, update point
     - 2.173
     - 1.979
     - 1.775
     - 1.953
     - 1.691
   * - ``HOLD_SEEN`` next state
     - 
     - 
     - 4.159
     - 4.032
     - 3.931
   * - every endpoint
     - 0.303
     - 0.276
     - 0.276
     - 0.303
     - 0.185

The read paths lost 0.4 to 0.8 ns to the detour through the spares 90 to 150
um away, and keep at least 1.11 ns without fill and 0.78 ns under the
grounded bound, against the ECO stage's aim of 0.25 ns and 0 ns. In
``shift`` the address paths through these nets have the same slack (they are
bounded at 8 ns in both modes), and the ``request`` and update point paths
keep over 31 ns. The worst endpoint of ``shift`` moved from +0.968 to +0.951
ns (``read_data[22]``, a path that the patch does not join, 22 ps from
rerouted neighbours). Hold at fast of every joined path is at least 0.26 ns.

Fill
====

Stage ``2_fill`` (``flow/eco2_fill.tcl`` with ``flow/eco2_settings.tcl``)
fills as release 2.1 does, with the timed keep-out added: it times the
patched layout in both modes at slow, and every net on a setup path with
less than 0.66 ns of slack keeps the clock nets' spacing on its own layer and
the routing layers next to it. The guard is the largest loss that grounded
fill caused on release 2.1 near failing (0.46 ns, APB address to
``read_data[15]``, in both modes) with 0.2 ns of margin. On the ECO layout
1,122 nets of ``func`` got the keep-out and none of ``shift``, whose worst
path (0.95 ns) is above the guard.

Grounded fill bound (``make eco2-fill-ground``: the fill drawn as VSS,
extracted, timed with ECO 2's constraints), ns:

.. list-table::
   :header-rows: 1

   * - 
     - release 2.1, no fill
     - release 2.1, grounded
     - ECO 2, no fill
     - ECO 2, grounded
   * - ``func`` setup, every endpoint
     - +0.3027
     - +0.0560
     - +0.3027
     - +0.1847
   * - ``func`` setup, APB to ``read_data``
     - +0.9675
     - +0.6049
     - +0.9505
     - +0.6087
   * - ``shift`` setup, every endpoint
     - +0.9676
     - +0.6050
     - +0.9505
     - +0.6088
   * - hold at fast
     - +0.0890
     - +0.0933
     - +0.0890
     - +0.0933
   * - ``fw_in`` setup
     - +0.8976
     - +0.7662
     - +0.8970
     - +0.7657
   * - ``rx_`` setup
     - +1.2023
     - +1.0499
     - +1.2022
     - +1.0507
   * - ``scan_in`` hold
     - +0.1126
     - +0.0963
     - +0.1127
     - +0.0983

Every other port arc keeps more, in both modes
(``build/eco2/fill-ground/slack-table.txt``).

The density run ``make eco2-drc-extra`` (drc-extra-e2, on the working build's
ECO GDS, alone with the sign-off run signoff-eco2-int1 for its first hour)
found no marker of the kit's extra or density rules but ``TM2.c``, which the
pending list carries, since TopMetal2 is left to the chip. Global and worst
800 um window density (%), from ``scripts/fill_density.py``:

.. list-table::
   :header-rows: 1

   * - layer
     - release 2.1 (drc-extra-r21)
     - ECO 2 (drc-extra-e2)
   * - Activ
     - 38.07 / 36.87
     - 38.07 / 36.87
   * - Metal1
     - 37.92 / 35.88
     - 37.71 / 35.83
   * - Metal2
     - 36.93 / 34.16
     - 36.74 / 33.97
   * - Metal3
     - 36.92 / 32.52
     - 36.70 / 32.46
   * - Metal4
     - 38.76 / 30.58
     - 38.21 / 30.26
   * - Metal5
     - 40.99 / 31.41
     - 40.86 / 31.38
   * - TopMetal1
     - 44.94
     - 44.94

The keep-out costs 0.1 to 0.6 points of global density, and every layer
keeps the kit's global and window limits.

Masks
=====

``make mask-check`` compares release 2.1's GDS with ECO 2's layer by layer
(``scripts/mask_check.py``): each cell's shapes and the top cell's instances
and shapes, counted over every placement. No layer below Metal1 changed,
Activ fill and ``Cont`` included. The changed masks are Metal1 to Metal5 and
Via1 to Via4, drawing and fill. TopVia1, TopMetal1 and their fill are
unchanged. ``make mask-check-test`` shows the check failing on a copy with
one Activ fill square moved and on one with one GatPoly shape moved inside a
cell, each naming only that layer, and passing with Metal2 listed on a copy
with one Metal2 wire moved.

Checks
======

On the ECO layout, from the make targets named:

- ``eco2-equivalence``: the routed netlist is equivalent to ECO 2's RTL
  through ECO 2's synthesis stages. Release 2.1's unpatched DEF against the
  same RTL fails at ``apb_prdata[0]``.
- ``eco2-layout-check``: floorplan, pins and spare groups, with the 11 used
  spares exempt from the ties and the reach counted over the 1,381 unused
  spares (registers within 134.3 um, SRAM pins within 108.1 um).
  ``eco2-layout-check-test`` fails with one used spare left out of the list.
- ``eco2-scan-check``: 16 chains, the same as release 2.1's (11 of 821, 4 of
  822, 1 of 76), shift simulation passed, and ``spare_r6_c06_sdfrbpq_1`` named
  as the one register off the chains with its reason.
- ``eco2-xcheck``, ``eco2-inside``: the four-state reset check and the checks
  inside the design, on ECO 2's RTL with its own inside bench and cases.
- ``eco2-latency``: 6 and 6 cycles receive to transmit, 19 and 22 reference to
  cancellation, on RTL, synthesised and routed netlists.
- ``eco2-bench``: the twelve runs, ``hold_seen`` among them, passed on ECO 2's
  RTL and failed on release 2.1's (``read of 000 expected 45435202 ... got
  45435201``, ``clear 0 edges after the update point of a held symbol:
  HOLD_SEEN 0, expected 1``).

Sign-off
========

In a fresh clone of ``cd25e3e`` under /work with an empty build folder,
after ``make signoff SIGNOFF_FLAGS=--record`` (signoff-12, release 2.1's
layout, SIGNOFF PASS), ``make signoff-eco2 SIGNOFF_FLAGS=--record`` built
ECO 2's layout, ran the project's checks above (all passed, the start
checksum and both failing cases among them) and then
``signoff run signoff/tarawera_ecr_eco2.toml --record`` (signoff-eco2-01), in
79 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 1601 s
   PASS  bench        16 of 16 items passed, 1707 s
   PASS  electrical   19 of 19 items passed, 1717 s
   PASS  slack        36 of 36 items passed, 1722 s
   PASS  rtl          7 of 7 items passed, 2286 s
   PASS  equiv        6 of 6 items passed, 1030 s
   PASS  crossings    7 of 7 items passed, 1085 s
   PASS  clocks       16 of 16 items passed, 2507 s
   PASS  lvs          12 of 12 items passed, 2880 s
   PASS  drc          3 of 3 items passed, 2967 s
   PASS  gatesim      24 of 24 items passed, 3314 s
   PASS  mutants      2 of 2 items passed, 3320 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tarawera_ecr_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Frozen against release 2.1's ``final.def``: base layers, ports, pins, pin
order and outline unchanged, 0 cells added, removed, resized or moved, 30
nets rerouted. Setup +0.302 ns in ``func`` and +0.951 ns in ``shift`` at
slow, hold +0.089 ns at fast, 93.49 mW, IR drop 0.12% (1.39 mV), lines 100%,
branches 99.7%, mutants 93.3% and 95%. ``equiv`` compared the routed netlist
with the synthesis of ECO 2's RTL (96,220 cells), and ``rtl`` with ECO 2's
RTL. Electrical, clocks and crossings passed with the new register on
``clknet_leaf_341_clk`` and the synchronised core reset.

The clone's ``final.def`` of ECO 2 has the checksum of the working build's
(``ea52711...``), and ``make mask-check --identical`` found the two GDS files
identical on every layer, so the density run drc-extra-e2 of the working
build stands for the clone's GDS. ECO 2's hand-off in the same clone
(``make eco2-handoff eco2-handoff-check eco2-handoff-doc``) held all six
sessions within 5 ps of signoff-eco2-01 and wrote
``doc/eco2_handoff_figures.rst``. Its views check is under
"Release 2.2: ECO 2's views" in ``runs/handoff-views.rst``.
