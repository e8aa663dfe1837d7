=================
Trial synthesis
=================

The trial synthesis counts the cells of the whole block so that ``LANES`` can
be set to come nearest the planned 105,000 standard cells. We synthesised the
RTL of commit ``abcfb47`` flat at 8, 10 and 12 lanes with ``make synth``, at
the slow corner (1.08 V, 125 C) against ``constraints/func.sdc``, with every
register kept as the RTL names it. A fourth run at 10 lanes kept the units
apart (``SYNTH_HIERARCHY=1``) to count the cells of each unit. Each run took
under a minute on 6 threads.

Totals
======

Area is in square micrometres. The standard-cell area excludes the six SRAMs,
whose macro area is the same in every run. Scan flops are not in these counts,
because the layout swaps them in after the floorplan.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - without buffers
     - registers
     - standard-cell area
     - macro area
   * - 8
     - 105,300
     - 100,489
     - 11,945
     - 1,458,715
     - 558,622
   * - 10
     - 124,359
     - 118,803
     - 14,406
     - 1,732,842
     - 558,622
   * - 12
     - 144,551
     - 137,049
     - 16,867
     - 2,023,482
     - 558,622

Each lane costs about 9,800 cells and 141,000 um2 between 8 and 12 lanes,
against the 7,200 cells of the plan, and the rest of the block about 26,500
cells. So 10 lanes come out 18% over the plan, and 8 lanes come within 0.3% of
105,000. ``LANES`` is therefore set to 8, which gives each transmit-to-receive
path 16 taps (1.0 us) in place of 20. Note that every synthesised
figure stays below the ceiling of the sign-off size check (1.5 times
105,000 cells, or 157,500).

Units at 10 lanes
=================

The hierarchical run counts 122,632 cells, within 1.4% of the flat run, so
its split holds for the flat netlist too.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - standard-cell area
     - plan
   * - ``ecr_lane`` (each of 10)
     - 9,215
     - 1,197
     - 133,977
     - 7,200
   * - ``ecr_rx_path``
     - 14,615
     - 629
     - 163,541
     - 12,000
   * - ``ecr_freq_loop``
     - 9,112
     - 667
     - 111,413
     - 9,000 with the NCO
   * - ``ecr_nco``
     - 1,827
     - 60
     - 18,500
     -
   * - ``ecr_canceller`` (clones and buffers)
     - 1,975
     - 452
     - 36,234
     - 2,500
   * - ``ecr_regs``
     - 1,134
     - 234
     - 19,555
     - 7,000 with the bridge
   * - ``ecr_apb_bridge``
     - 377
     - 114
     - 7,873
     -
   * - ``ecr_capture``
     - 777
     - 154
     - 12,784
     - 2,000
   * - ``ecr_ref_delay``
     - 536
     - 130
     - 9,779
     - 3,000
   * - top and reset synchronisers
     - 129
     - 4
     - 1,190
     -

The lanes take 75% of the cells. A lane holds 1,197 registers and 8,018 other
cells, where the plan counted 384 tap flops and four multipliers of about 900
cells each within its 7,200.

Timing
======

Synthesis keeps no hold timing, and its slack rests on estimated wires, so the
figures below only show where the long paths are. the synthesis tool's estimate of the
layout, with port buffers, clock tree and repair, meets 8 ns in all three flat
runs:

.. code-block:: text

   [FLOW-040] 124359 cells, 14406 of them registers, area 2291463.3; the clock
   of 8.00 ns is met with 0.19 ns to spare, by an estimate of the layout

Its plain timing with ideal clocks and wires by fan-out, before any repair,
misses by 1.2 to 1.7 ns. At 10 lanes the worst path runs from the pair clone
of the lane phase through the tap select and the 14x14 multiplier into a lane
product register:

.. code-block:: text

   Endpoint u_canceller.g_lane[3].u_lane.term_im[9]$_DFFE_PP0P_/D, slack -1.3180
   Startpoint u_canceller.pair_phase[1][1]$_DFF_PP0_/CLK, rising edge of clk
                  8.8265   arrival at u_canceller.g_lane[3].u_lane.term_im[9]$_DFFE_PP0P_/D
                  7.5085   required

At 8 lanes the worst path is in the discriminator's CORDIC
(``u_freq_loop.vector_x``, -1.69 ns), and at 12 lanes in the correlator's
complex product (``u_freq_loop.term_real``, -1.38 ns).

.. list-table::
   :header-rows: 1

   * - lanes
     - estimate of the layout
     - worst slack before repair
     - total negative slack before repair
   * - 8
     - +0.28 ns
     - -1.69 ns
     - -428.7 ns
   * - 10
     - +0.19 ns
     - -1.32 ns
     - -615.1 ns
   * - 12
     - +0.39 ns
     - -1.38 ns
     - -727.8 ns

Not checked
===========

Hold, the clock tree and the scan flops are not in these runs. The first
placement at 10 lanes was made from the same netlist, and its figures belong
to the layout's own records.
