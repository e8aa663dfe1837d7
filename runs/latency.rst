====================================
Latency on the RTL and both netlists
====================================

Run latency-01, ``make latency LATENCY_DIR=build/verif/latency`` at commit
``dcfdead`` with the default folders: the synthesised netlist of
``build/tarawera_ecr/synth`` and the routed netlist written from
``build/tarawera_ecr/layout/final.def`` (layout route-04). Each design ran the
``workload`` case in the four-state simulator with 2 threads, and the whole
target took 34 s.

Both latencies are required in RTL and netlist simulation with the cloned
registers in place. Sign-off's gate-level runs print only the bench's two
figures, the one receive-to-transmit latency and the larger of the two
reference-to-cancellation figures. The bench now also prints its latency by
spacing, and the table takes the reference-to-cancellation figure of each
impulse-timing section.

.. code-block:: text

   design  rx to tx, 8  rx to tx, 9  ref to cancel, 8  ref to cancel, 9
   rtl     6            6            19                22
   synth   6            6            19                22
   routed  6            6            19                22

Each log holds the same lines, for example the routed netlist's:

.. code-block:: text

   FIGURE latency_cycles 6
   latency at spacing 8: 6 to 6 cycles over 3070 samples
   latency at spacing 9: 6 to 6 cycles over 72 samples
   latency at spacing 10 or more: 6 to 6 cycles over 1 samples
   impulse section 0: sample 8 left at cycle 261, first cancelled sample 12 at 8-cycle spacing, 19 cycles
   impulse section 1: sample 80 left at cycle 846, first cancelled sample 84 at 9-cycle spacing, 22 cycles
   FIGURE ref_to_cancel_cycles 22
   BENCH PASS

The same RTL in the sign-off bench check (run bench-01, ``signoff run
signoff/tarawera_ecr.toml --only lock,design,bench,coverage -j 2 --out
build/verif/so-bench``, Verilator) printed the same lines, and the check
passed all eight runs.

The routed netlist holds 119,058 cells, 12,361 of them scan flops, out of
243,655 instances in the layout with fill, decap and antenna cells. Writing it
took 14 s. To see that the netlist is what runs, a copy of the
routed netlist whose ``u_rx_path.tx_valid`` flop takes a constant 0 as its
data was run the same way. The bench ended with ``BENCH FAIL workload: 3146
failures``, and the table script stopped with ``the run did not pass``.

Not covered: the runs have no delays, so they show cycles and not timing,
which sign-off's timing checks cover. Only ``workload`` runs here, since it
holds both impulse-timing sections. A release layout is measured by rerunning
the targets with ``LATENCY_SYNTH`` and ``LATENCY_LAYOUT`` set to its folders.

latency-02: the release layout
==============================

``make signoff`` in the fresh clone of commit ``80a405f`` ran ``make
latency`` on its own build: the RTL, the synthesised netlist and the routed
netlist of route-05, the release layout (run signoff-05). The figures equal
those of latency-01:

.. code-block:: text

   design  rx to tx, 8  rx to tx, 9  ref to cancel, 8  ref to cancel, 9
   rtl     6            6            19                22
   synth   6            6            19                22
   routed  6            6            19                22
