==================================================
Repair margins and the worst paths by their causes
==================================================

Runs closure-03 and closure-04 on the netlist of the RTL freeze, judged by
sign-off runs so-04 (slack, clocks, electrical, routing, antenna) and so-04p
(power). The reference is route-04 with its sign-off run signoff-rec.

Margins
=======

Route-04 was repaired 0.3 ns past zero setup slack after the tree and on the
global routes, because the flow's own timing did not match sign-off's. Once
the flow extracted as sign-off does, we compared each endpoint's slack in
``func`` between the repair's view and sign-off on route-04. For the 220
endpoints within 0.5 ns of failing on the global routes, sign-off read a
median of 0.015 ns less than the global-route estimate, 0.083 ns less at the
5th percentile and 0.222 ns less at worst. After the tree the placement
estimate was pessimistic for those endpoints (median 0.052 ns more at
sign-off, worst 0.050 ns less). For hold at fast the global-route estimate
was 0.021 ns optimistic at the 5th percentile.

The setup margin is now 0.1 ns, which covers the 5th percentile. Hold repair
before routing aims at 0.07 ns, the ECO stage's aim plus that 0.021 ns. The
ECO stage mends whatever is left on extracted parasitics, aiming at 0 ns of
setup at slow and 0.05 ns of hold at fast.

The flow keeps at least 0.05 ns of hold slack at the fast corner beyond the
SDC's 50 ps of hold uncertainty. Inside the block, launch and capture share
the chip's clock tree up to ``clk``, so its variation cancels. The port paths
do not: ``rx_*``, ``fw_in*`` and the APB inputs are timed from the mean clock
arrival with a minimum input delay of 0 ns, and any skew of the chip's tree
between the neighbouring block's registers and ours comes straight off their
hold slack. The margin also covers the hold paths into the SRAMs, whose clock
is now taken ahead of the rest of the tree (below). The repair lands above its
aim, because it also pads ends that meet the aim narrowly: closure-02 reached
+0.10 ns with an aim of 0.05 ns.

Worst paths by class
====================

Setup at slow and hold at fast in ``func``, the worst path of each class from
sign-off's own endpoint figures, with what limits it:

.. list-table::
   :header-rows: 1

   * - class
     - check
     - route-04
     - closure-04
     - limit
   * - SRAM read (capture, correlator)
     - setup
     - +0.134 ns
     - +0.404 ns
     - placement: the read registers sat 140 to 580 um from the SRAM pins
   * - lane multiply and accumulate
     - setup
     - +0.213 ns
     - +0.329 ns
     - wire, then logic depth: the hand-off sums; now the tap update term
   * - receive path (de-rotator product)
     - setup
     - +0.313 ns
     - +0.307 ns
     - logic depth and the fanout of the product's select terms
   * - frequency loop
     - setup
     - +0.392 ns
     - +0.459 ns
     - logic depth of the correlator product
   * - ports
     - setup
     - +0.982 ns
     - +1.077 ns
     - ``rx_valid`` to the sample counter, logic behind the input
   * - crossings
     - setup
     - +1.834 ns
     - +0.936 ns
     - wire: held APB address across the die to the tap snapshot, bound 8 ns
   * - SRAM inputs
     - setup
     - +1.391 ns
     - +0.818 ns
     - clock: the SRAM is now clocked about 0.4 ns early
   * - scan
     - setup
     - +3.216 ns
     - +3.003 ns
     - port budget of ``scan_out``
   * - SRAM inputs
     - hold
     - +0.036 ns
     - +0.053 ns
     - the SRAM's hold time against a short path from its data registers
   * - ports
     - hold
     - +0.042 ns
     - +0.126 ns
     - 0 ns minimum input delay against the clock tree's insertion delay
   * - scan
     - hold
     - +0.043 ns
     - +0.059 ns
     - short Q to scan input connections between neighbouring flops
   * - lane multiply and accumulate
     - hold
     - +0.129 ns
     - +0.129 ns
     - tag pipeline, neighbouring flops

In route-04 the 20 worst setup paths were all capture SRAM reads and the 20
worst hold paths were 12 on ``fw_in``, 6 scan and 2 into the capture SRAM.
In closure-04 the 20 worst setup paths are 6 receive-path products and 14
lane paths (tap update and accumulate), and the 20 worst hold paths are 11
into the SRAMs and 9 scan.

SRAM read. The path of route-04 shows the cause:

.. code-block:: text

   2.039 ^ u_capture.u_cap_sram0.u_macro/A_CLK
   8.824 ^ u_capture.u_cap_sram0.u_macro/A_DOUT[60]   6.785 ns read
   9.015 ^ rebuffer568/X (sg13g2_buf_1)              20.8 fF
   9.344 ^ u_capture.captured0[60]/D                  slack +0.134

The SRAM's clock arrived 0.16 ns after its read register's, and the register
with its load enable stood away from the pin. Closure-03 took each SRAM's
clock pin two levels up the tree (``sram_clock_lift``), which clocks it 0.41
ns earlier, but with the setup margin lowered the capture read fell to
+0.028 ns: a buffer drove 104 fF over 500 um at 0.66 ns of slew to the
register. Placement pulls these registers towards the register bank that
reads them. Closure-04 moves every register whose data comes from an SRAM
pin, with up to four gates of its load enable, to that pin after global
placement (212 registers), and the read paths gained 0.38 ns.

Lane accumulate. The partial sums of lag 2l leave lane l for the carry
register of lane l-1. Placement put them between the lanes, so the adder's
last gate (an ``a22oi_1``) drove 92 fF over 485 um at 1.2 ns of slew into the
hand-off register, inside the path from the product to the sum. The register
now goes to its adder after global placement (800 registers), and the long
wire is on the carry side, which has the whole period. The sum registers'
worst setup went from +0.199 ns (closure-02) to +0.375 ns (closure-04), with
a third of the setup margin. Together with the SRAM read registers, the moves
raised the half-perimeter wire length after legalisation by 8% (5.53 against
5.12 m for route-04), yet global routing overflowed less (414 against 456)
and the router ended with no violation.

Receive path. The de-rotator product ``u_nco.cos`` to ``i_cos`` is 36 gates
deep, with four buffering stages on the select terms and a capture clock
0.18 ns ahead of the launch clock. It meets with 0.3 ns, and nothing was changed.

Cost
====

.. list-table::
   :header-rows: 1

   * - figure
     - route-04
     - closure-04
   * - standard cells (flow)
     - 119,065
     - 118,518
   * - standard-cell area
     - 1,761,684 um2
     - 1,755,932 um2
   * - buffers and delay cells, inverters
     - 14,216 and 16,961
     - 14,262 and 16,375
   * - of which hold buffers
     - 232
     - 279
   * - workload power (sign-off)
     - 120.53 mW
     - 119.70 mW
   * - clock power (sign-off)
     - 22.63 mW
     - 22.15 mW
   * - setup at slow, hold at fast (sign-off, ``func``)
     - +0.134 ns, +0.036 ns
     - +0.307 ns, +0.053 ns

The margin was cheaper than it looked. Most of the 13,600 buffers named for
setup repair come from timing-driven global placement, which added 85,458
um2 (5.3%) of cell area in closure-04 before any margin applied, and
closure-04 has only 547 cells and 0.3% of cell area fewer than route-04. The
cause fixes gave setup slack back instead. The ECO
stage found nothing below its aims on closure-04 (setup +0.306 ns, hold
+0.053 ns before it), so the layout left it unchanged. A fresh run of the
flow in another folder took 10.1 minutes from netlist to GDS and the timing
reports, and gave a byte-identical ``final.def``. The two extractions took
6 of those minutes, so an ECO that changes nothing now reuses the routed
stage's SPEF files.

With the lane's partial sums packed into words, synthesis names them by bit
of the word, and the hand-off pattern takes both forms. On a netlist
synthesised from that RTL, global placement moved 790 hand-off registers and
211 SRAM read registers, against 800 and 212 here. That netlist was placed,
not routed.

Not checked on closure-04: drc, lvs, ir, gatesim and the sign-off checks
outside slack, clocks, electrical, routing, antenna and power.
