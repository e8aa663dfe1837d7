==========================================
Hand-off timing views against flat timing
==========================================

Chip integration gets one Liberty view of the block per corner (slow, typ,
fast). The router writes each view in a session of its own from the routed
database, the corner's hand-off SPEF and a copy of ``constraints/func.sdc``
without its driving cells. Until now only the netlist, SPEF and SDC files had
been timed again (run record "Hand-off constraints read by a fresh timer"),
and nothing had compared the views' port arcs with flat timing of the block.

This record covers the views that release 1.1 handed over (commit
``ad37979``, ECO 1 layout of run eco1-04), read from the release's build
folder. Commands are under Rerunning.

How the arcs are compared
=========================

``scripts/handoff_arcs.tcl`` runs one timer session per side, mode and corner,
12 sessions in all. The flat side reads the hand-off netlist, the corner's
SPEF and the kit's Liberty. The view side reads the view alone, in a wrapper
with the block's ports that ``scripts/handoff_compare.py`` writes from the
view. Both sides source the mode's hand-off SDC with two changes. Every port
delay counts from its clock edge at the port and is 0, and the clock
uncertainty is left out, so that each slack reads directly as an arc. The
clocks, case analysis, derates, driving cells and loads stay as the SDC has
them. On the view side the exceptions and the internal pins they name are
left out and listed, because a Liberty cell can carry neither.

For every port with a port delay, each session reports the worst path from
(or to) the port for each transition, by clock. With the period T and the
slack s:

.. list-table::
   :header-rows: 1

   * - arc
     - Liberty groups
     - value
   * - setup of an input
     - setup, recovery
     - T - s
   * - hold of an input
     - hold, removal
     - -s
   * - clock to output, max
     - rising_edge
     - T - s
   * - clock to output, min
     - rising_edge
     - s

The difference is the view's slack minus the flat slack, so a positive
difference means the view is optimistic. The check fails on any of these:

- an arc that is optimistic by more than the tolerance
- an arc found on one side only
- a Liberty arc of the view that no constraint of the mode reaches
- a port that is not on both sides
- a missing file, a line that cannot be read, or a warning or error in a
  session log

The view's clock tree, minimum period and pulse width groups (8 per view) are
listed but not compared.

The tolerance is 2 ps. The views keep 5 decimals in ns, so their rounding is
0.01 ps. We drove both clock ports with the same 0.078 ns ramp on the two
sides, and then no arc at slow was more than 1.6 ps optimistic. That remainder
is the difference in delay calculation and table interpolation between the
router, which wrote the views, and the timer that reads them.

Modes
=====

The views carry no ``mode_definition``, ``when`` or ``mode``. They are
written from the func constraints with ``test_mode`` and ``scan_en`` held at
0, so they describe func only. The scan ports still have arcs in them
(``scan_in`` setup and hold, ``scan_out`` clock to output), because the kit's
scan flop has no condition on its ``SCD`` checks and func times them. A top
timer would use the same arcs in shift. **The views do not cover shift.** The
check compares shift against the same views and prints the result for
information, and only func can fail it. The comparison script stops with an
error on a view that does carry modes or conditions, since it does not read
them.

Results
=======

``make handoff-views-check`` took 8 minutes with ``-j2`` and two threads per
session. Every session log was free of warnings and errors, and 1100 arcs
matched on the two sides in each of the six cases. Differences in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - faults
     - largest optimistic
     - largest pessimistic
   * - func
     - slow
     - 545
     - +4.9 ``tx_data[43]`` min fall
     - -41.8 ``fw_in_valid`` hold fall
   * - func
     - typ
     - 391
     - +3.5 ``tx_data[10]`` min rise
     - -27.5 ``fw_in_valid`` hold fall
   * - func
     - fast
     - 22
     - +2.3 ``rx_data[19]`` setup rise
     - -17.9 ``fw_in_valid`` hold fall
   * - shift (not covered)
     - slow
     - 547
     - +4.9 ``tx_data[5]`` min fall
     - -311.6 ``apb_pslverr`` max rise
   * - shift (not covered)
     - typ
     - 422
     - +3.5 ``tx_data[10]`` min rise
     - -205.4 ``apb_pslverr`` max rise
   * - shift (not covered)
     - fast
     - 22
     - +2.3 ``rx_data[19]`` setup rise
     - -135.6 ``apb_pslverr`` max rise

.. code-block:: text

   handoff_compare: func slow: 1100 arcs compared, 545 faults; not compared: 2 max_clock_tree_path, 2 min_clock_tree_path, 2 min_pulse_width, 2 minimum_period; left out on the view side: all_registers, get_pins, set_false_path, set_max_delay
     largest optimistic: +4.9 ps at tx_data[43] min fall (clk), flat 3.7052 ns, view 3.7101 ns
     FAIL: view arc untimed: apb_rst_n setup rise (apb_clk): no func constraint reaches it
     FAIL: view arc untimed: rst_n setup rise (clk): no func constraint reaches it
     FAIL: optimistic: tx_data[43] min fall (clk): by 4.9 ps: view 3.7101 ns, flat 3.7052 ns through u_rx_path.g_part[3].output_value[1]$_DFFE_PP0P_/Q
   handoff_compare: FAIL at a tolerance of 2.0 ps, 958 faults in func

Of the 958 faults in func, 952 are optimism of just over 2.0 to 4.9 ps, and
6 are the reset arcs (two per corner). Every optimistic arc lies on the clock side, and
every arc is shifted the same way. The view's clock to output is later than
flat (min arcs +1.7 to +4.9 ps at slow, max arcs -3.0 to -11.5 ps), and its
setup is smaller (+2.0 to +4.1 ps). The view therefore sees the clock arrive
about 3 to 5 ps later than flat timing does.

Cause: the wire at the clock pins
---------------------------------

The root buffer of each tree sits about 80 um from its pin. ``clk`` enters
at (1192.8, 0.4) and ``clkbuf_0_clk`` is placed at (1218.7, 56.7). For
``apb_clk`` the pin is at (1193.3, 1504.1) and ``clkbuf_0_apb_clk`` at
(1161.6, 1459.1). The wire between them carries 0.012 pF on ``clk`` and
0.009 pF on ``apb_clk``. The timer models that wire in two ways. With the
SDC's ``sg13g2_buf_2`` driving the port (flat side), it gives the wire no
delay and almost no slew. With a ramp at the port, which is how a Liberty view
is characterized, it gives the wire 1.6 ps of delay and 3.3 ps more slew. Path
of ``fw_out[0]`` min rise at slow, flat, with a ramp of the driver's slew and
then with the driving cell:

.. code-block:: text

   ramp 0.0785 ns at clk
      0.02023    0.07850    0.00000    0.00000 ^ clk (in)
                 0.08180    0.00157    0.00157 ^ clkbuf_0_clk/A (sg13g2_buf_8)
      0.13306    0.12124    0.15657    0.15814 ^ clkbuf_0_clk/X (sg13g2_buf_8)
   driving cell sg13g2_buf_2
      0.02023    0.07834    0.04699    0.04699 ^ clk (in)
                 0.07845    0.00000    0.04699 ^ clkbuf_0_clk/A (sg13g2_buf_8)
      0.13306    0.12117    0.15473    0.20172 ^ clkbuf_0_clk/X (sg13g2_buf_8)

After the first buffer both trees are the same to the picosecond. The ramp's
clock is therefore 3.4 ps later, and the view carries that in every arc.

To confirm it, we ran func at slow with both clock ports driven by a 0.078
ns ramp on both sides and all other inputs by the driving cell:

.. list-table::
   :header-rows: 1

   * - clock ports
     - optimistic faults
     - largest optimistic
   * - ``sg13g2_buf_2`` (hand-off SDC)
     - 543
     - +4.9 ps
   * - 0.078 ns ramp on both sides
     - 0
     - +1.6 ps

We have not checked which of the two models is closer to silicon, and with a
driving cell the 80 um wire gets no delay at all. The check holds the views
to flat timing under the hand-off SDC, so it reports the difference as
optimism. Placing each root buffer at its clock pin in the clock tree stage
would shrink that wire, and with it the difference. Alternatively, the
hand-off SDC could drive the clock ports with an input transition in place of
a cell. Neither fix is made here, since both change the signed-off layout or
constraints. Until one of them is made, the integration notes should tell the
top to keep 5 ps at slow (3.5 at typ, 2.3 at fast) of extra setup margin on
the inputs and extra hold margin on the min clock to output.

Cause: the reset arcs
---------------------

Each view carries a ``setup_rising`` arc on ``rst_n`` (to ``clk``) and on
``apb_rst_n`` (to ``apb_clk``). The constraints leave both resets
asynchronous and give them no port delay. Instead they bound each reset to
the reset pins with a ``set_max_delay -to [all_registers -async_pins]`` and
drop its hold check. The router's log of every view session warns that the
model writer leaves out exceptions with ``-through`` or ``-to``. The bound is
therefore dropped, and the recovery checks at the two reset synchronisers
(``u_core_reset_sync`` and ``u_apb_reset_sync``) stand in the views as clocked
arcs that no hand-off constraint reaches.

The arcs are true as numbers. With a copy of the func constraints that clocks
both resets (port delay 0) and has no reset exceptions, flat recovery came to
8.88616 ns of slack on ``rst_n`` against the view's 8.88815 ns. For
``apb_rst_n`` it was 20.05653 ns against 20.05911 ns. The 2.0 and 2.6 ps are
again the clock pins. Still, they are checks that the constraints do not
make, on synchronisers that are there to absorb them.

Fix: ``flow/handoff.tcl`` now sets ``set_false_path -from [get_ports {rst_n
apb_rst_n}]`` after reading the constraints. The model writer keeps that
exception because it names only ``-from``. We wrote the slow view again from
the release 1.1 database, SPEF and constraint copy with the changed script, in
a scratch folder, and timed it with the same session:

.. list-table::
   :header-rows: 1

   * - slow view
     - reset arcs
     - arc slacks against the release view
     - faults in func
   * - release 1.1
     - 2
     - (reference)
     - 545
   * - changed ``flow/handoff.tcl``
     - 0
     - all 1100 identical
     - 543

Shift
-----

In shift the same 1100 arcs match on both sides, and every difference is
within 0.3 ps of its func difference except on ``apb_pready`` and
``apb_pslverr``. On their max arcs flat timing in shift is up to 312 ps
shorter than the views (pessimistic), because the case values of shift cut
the slowest path to them. No arc is missing on either side. Used in shift, the
views are therefore as close as in func, but they do not say so themselves.
The integration notes should state that they were made in func.

Verdict
=======

The check fails on the release 1.1 views. Are the views true? Every port arc
is present on both sides, and the largest optimism is 4.9 ps at slow, 3.5 ps
at typ and 2.3 ps at fast. All of it comes from the clock pin wire described
above, and none of it comes from a missing or wrong path. The two reset arcs
hold numbers that flat recovery confirms, but no hand-off constraint asks for
them. The views cover func only. On the pessimistic side the hold of
``fw_in_valid`` is up to 42 ps higher than flat. We did not look into why.

Seen failing
============

``make handoff-views-check-test`` copies the slow view and lowers both
``cell_rise`` tables of ``tx_data[9]`` (late and early) by 0.1 ns. It then
compares func at slow. The comparison exited 1, and against the view's own
faults it found exactly one more:

.. code-block:: text

     FAIL: optimistic: tx_data[9] max rise (clk): by 95.5 ps: view 5.1201 ns, flat 5.2156 ns through u_rx_path.g_part[0].output_value[9]$_DFFE_PP0P_/Q
   func    slow    optimistic      tx_data[9] max rise (clk)
   handoff: the comparison failed on exactly tx_data[9] max rise, as it should

The min rise arc of the same pin lost its fault, which the target allows,
because the lowered early table moves that arc to the pessimistic side. The
comparison also exited 2, without a verdict, when given a missing session
file, a session file with a short ``arc`` line, and a view cut off after
400 kB.

Not checked
===========

- The clock tree path, minimum period and minimum pulse width groups of the
  views, and their pin capacitances, transition and capacitance limits.
- Which model of the clock pin wire is closer to silicon.
- The changed ``flow/handoff.tcl`` at typ and fast, and in a full ``make
  handoff``. Only the slow view was written again.
- Shift against views made in shift, since none exist.

Release 2.0
===========

For release 2.0 the clock tree stage places each root buffer at its pin
(``flow/cts.tcl``), and ``flow/handoff.tcl`` cuts the reset arcs. In the
release's fresh clone of ``8ce3311`` (run signoff-10), ``make handoff`` wrote
the views and ``make -k -j2 handoff-views-check handoff-views-check-test
HANDOFF_THREADS=2`` compared them, in 6 minutes. The same figures came from
the working build's route-09 before.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - faults (release 1.1)
     - faults
     - largest optimistic
     - largest pessimistic
   * - func
     - slow
     - 545
     - 14
     - +2.4 ``tx_data[9]`` min fall
     - -41.4 ``rx_valid`` hold fall
   * - func
     - typ
     - 391
     - 1
     - +2.1 ``tx_data[55]`` min fall
     - -23.0 ``fw_in_valid`` hold rise
   * - func
     - fast
     - 22
     - 0
     - +1.7 ``tx_data[55]`` min fall
     - -15.5 ``fw_in_valid`` hold rise
   * - shift (not covered)
     - slow
     - 547
     - 14
     - +2.3 ``tx_data[9]`` min fall
     - -361.7 ``apb_pslverr`` max rise

.. code-block:: text

   handoff_compare: func slow: 1100 arcs compared, 14 faults
     largest optimistic: +2.4 ps at tx_data[9] min fall (clk), flat 3.1793 ns, view 3.1817 ns
     FAIL: optimistic: rx_data[8] setup rise (clk): by 2.2 ps: view -0.4834 ns, flat -0.4811 ns through u_rx_path.sample[8]$_DFFE_PP0P_/D
   handoff: the comparison failed on exactly tx_data[9] max rise, as it should
   handoff_compare: FAIL at a tolerance of 2.0 ps, 15 faults in func

No reset arc is left. The 15 faults are optimistic by 2.1 to 2.4 ps, 0.1 to
0.4 ps past the tolerance, on ``tx_data`` minimum clock to output, ``rx_data``
setup and one ``scan_out`` arc. They are within 0.8 ps of the 1.6 ps that two
identical ramps left on release 1.1's views, which the tolerance was set
from, and their cause was not traced further. The check therefore still fails
on release 2.0's views, and the integration notes ask for 2.5 ps of extra
margin at slow on those arcs. The test target still sees exactly the
shortened arc.

Release 2.1
===========

Release 2.1 hands off a view of each mode at each corner. ``make handoff``
writes the ``shift`` views (``tarawera_ecr_shift_slow.lib``, ``_typ``,
``_fast``) beside the ``func`` views, which keep their names. Every view is
written by the router in a session of its own with one corner loaded, from a
copy of the mode's constraints without the driving cell. The check compares
each mode with its own views, and both modes can fail it.

All runs below read release 2.0's layout, SPEF and netlist from its build
folder (commit ``7a01fac``, run signoff-10) and wrote the views again into
``build/views-dev``. The SPEF files and the hand-off SDC came out identical to
the release's apart from their date lines. In views-02 the ``func`` views
were byte for byte release 2.0's, and ``make handoff-check`` passed with all
six sessions within 5 ps of sign-off, as in the release.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - folder under ``build/views-dev``
   * - views-01
     - ``make handoff``, then ``make -k -j2 handoff-views-check
       handoff-views-check-test``, with the model writer's joint inputs off
       (below), four threads a session
     - ``r20``
   * - views-02
     - the same with every default and no settings file, and ``make
       handoff-check`` against signoff-10
     - ``r20-default``
   * - views-03
     - views-01's views and flat timing with both clock ports driven by the
       same 0.08 ns ramp in place of the driving cell
     - ``trial/ramp``

Shift views
-----------

The shift views come from ``constraints/shift.sdc``, so they hold
``test_mode``, ``scan_en`` and both resets at 1. Each carries the same 558
timing groups as its ``func`` view, with other values where the case values of
shift cut a path. The fast views carry fast delays: ``clk``'s minimum clock
tree path at zero slew is 1.353 ns at slow, 0.869 ns at typ and 0.598 ns at
fast in both modes.

Read against its own views, shift no longer shows the 362 ps of pessimism on
``apb_pready`` and ``apb_pslverr`` that the ``func`` views gave it in release
2.0. Its largest differences are those of ``func``:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - faults
     - largest optimistic
     - largest pessimistic
   * - func
     - slow
     - 14
     - +2.4 ``tx_data[9]`` min fall
     - -7.6 ``tx_data[25]`` max fall
   * - func
     - typ
     - 1
     - +2.1 ``tx_data[55]`` min fall
     - -3.0 ``tx_data[55]`` max fall
   * - func
     - fast
     - 0
     - +1.7 ``tx_data[55]`` min fall
     - -2.4 ``tx_data[55]`` max fall
   * - shift
     - slow
     - 16
     - +2.6 ``apb_psel`` setup fall
     - -7.6 ``tx_data[25]`` max fall
   * - shift
     - typ
     - 1
     - +2.1 ``tx_data[55]`` min fall
     - -3.0 ``tx_data[55]`` max fall
   * - shift
     - fast
     - 0
     - +1.6 ``tx_data[55]`` min fall
     - -2.4 ``tx_data[55]`` max fall

.. code-block:: text

   handoff_compare: shift slow: 1100 arcs compared, 16 faults; not compared: 2 max_clock_tree_path, ...
     largest optimistic: +2.6 ps at apb_psel setup fall (apb_clk), flat 1.1995 ns, view 1.1969 ns
     largest pessimistic: -7.6 ps at tx_data[25] max fall (clk), flat 4.7679 ns, view 4.7754 ns
   handoff_compare: FAIL at a tolerance of 2.0 ps, 32 faults in func and shift

The check therefore fails on release 2.0's layout in both modes, with 15
faults in ``func`` and 17 in ``shift`` (views-01). Every fault is optimism of
2.1 to 2.6 ps, on ``rx_data`` setup, on the minimum clock to output of
``tx_data``, ``scan_out[15]`` and ``apb_prdata[24]``, and in shift also on
``apb_psel`` and ``apb_penable`` setup.

Cause of the optimism
---------------------

We traced ``tx_data[9]`` min fall in ``func`` at slow, 2.39 ps optimistic.
Both sides drive ``clk`` by the SDC's ``sg13g2_buf_2``. Flat timing, from the
check's own session:

.. code-block:: text

      Cap       Slew      Delay       Time   Description
   0.02293    0.08660    0.05206    0.05206 ^ clk (in)
              0.08660    0.00000    0.05206 ^ clkbuf_0_clk/A (sg13g2_inv_8)
   0.06355    0.06214    0.06613    0.11819 v clkbuf_0_clk/Y (sg13g2_inv_8)
   ...
              0.07300    0.00083    1.72079 ^ u_rx_path.g_part[0].output_value[9]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   0.01832    0.12074    0.37678    2.09757 v u_rx_path.g_part[0].output_value[9]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   0.26337    0.68906    0.49262    2.74573 v rebuffer739/X (sg13g2_buf_2)
   0.01187    0.09120    0.29260    3.17862 v output26097/X (sg13g2_buf_1)
              0.09121    0.00070    3.17932 v tx_data[9] (out)

The same arc through the view:

.. code-block:: text

      Cap       Slew      Delay       Time   Description
   0.02293    0.08864    0.05186    0.05186 ^ clk (in)
              0.08864    0.00000    0.05186 ^ u_view/clk (tarawera_ecr)
   0.01187    0.09240    3.12986    3.18171 v u_view/tx_data[9] (tarawera_ecr)
              0.09240    0.00000    3.18171 v tx_data[9] (out)

The view's early ``cell_fall`` table of ``tx_data[9]`` spans clock slews of 0
and 0.0966 ns and loads of 0.0019 and 0.0234 pF. We timed the flat netlist at
those four points with a ramp at ``clk``, setting each load before the SPEF
is read. The table lies 1.2 to 1.4 ps above the timer's figures, 0.96 ps of
it at ``rebuffer739``, which drives 0.263 pF with a 0.69 ns slew. The router's
own timing of the flat netlist, at both slews and the real load, gives the
table's value within 0.13 ps. Linear interpolation between the points costs
0.14 ps in slew and 0.14 ps in load, both to the pessimistic side. The 2.39 ps add up as follows:

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - table against the timer at the same ramp and load: the router's
       delay calculation (+1.2) less interpolation (-0.3)
     - +0.94
   * - slew at ``clk``: the driving cell gives 0.08864 ns into the view's
       lumped 22.9 fF and 0.08660 ns into the routed net
     - +0.94
   * - the driving cell's waveform against a ramp of the same slew, which
       the table assumes: behind a ramp the timer also gives the 26 ohm
       between the pin and ``clkbuf_0_clk`` a delay
     - +0.72
   * - the driving cell's own delay, 0.05186 ns against 0.05206 ns
     - -0.20
   * - sum (the check: +2.39)
     - +2.40

The table points are therefore not the cause. The other 1.46 ps come from
the driving cell that the hand-off SDC puts on the clock port, which the
timer models one way in front of the routed ``clk`` net and another in front
of a Liberty pin, and which moves every arc of a clock alike. Views-03 takes
it out by driving both clock ports with the same 0.08 ns ramp. The clock ports' share
of each arc, views-01 less views-03, in ps, with the sign it has on setup and
minimum clock to output (hold and maximum clock to output have the other):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typ
     - fast
   * - ``clk``
     - +1.5
     - +1.0
     - +0.8
   * - ``apb_clk``
     - +2.0 to +2.1
     - +1.6 to +1.8
     - +1.0 to +1.1

With it taken out, what is left is the router's delay calculation against
the timer's:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - faults
     - largest optimistic
     - largest pessimistic
   * - func
     - slow
     - 0
     - +1.6 ``fw_in[26]`` hold rise
     - -6.0 ``tx_data[25]`` max fall
   * - func
     - typ
     - 0
     - +1.5 ``apb_pslverr`` max fall
     - -1.9 ``tx_data[55]`` max fall
   * - func
     - fast
     - 0
     - +0.9 ``rx_valid`` hold fall
     - -1.6 ``tx_data[55]`` max fall
   * - shift
     - slow
     - 2
     - +3.6 ``apb_pready`` max fall
     - -5.9 ``tx_data[25]`` max fall

The two shift faults are ``apb_pready`` and ``apb_pslverr`` max fall from
``u_apb_bridge.u_core_alive_sync.q``. There the timer is the pessimistic
side. At the ``sg13g2_nand2_1`` ``_085046_`` it keeps the worst slew of both
inputs, 0.1797 ns, and times the next ``sg13g2_nor2_1`` ``_085047_`` 3.4 ps
slower than the router, which keeps the 0.1694 ns of the input on the path.
In views-01 the clock ports' -2.2 ps hides this, so these arcs pass.

Neither part is a fault of the views' tables, and neither can be mended in
the files that write them. The router offers no other delay calculation. The
timer's own model writer, which we tried at slow, writes each arc as a table
of load alone at the session's clock slew, and ``tx_data[9]`` moves by 40 ps
between a clock slew of 0 and 0.0866 ns. The clock ports' share would go only
if the constraints drove the clock ports by a slew in place of a cell, which
changes the project's constraints and sign-off's timing, and we left it to
their owners. So the optimism stays, listed with its cause, and the tolerance
stays 2 ps. A top that times with the views should keep 2.6 ps of extra
margin at slow, 2.1 ps at typ and 1.7 ps at fast on input setup and on the
minimum clock to output.

Hold pessimism
--------------

The hold of ``rx_valid``, ``fw_in_valid``, ``apb_psel`` and ``apb_penable``
was 31 to 41 ps larger in the views than in flat timing at slow. The router
times the inputs of a gate that carry one signal as switching together,
unless told otherwise, and the timer times them one by one. ``rx_valid``
reaches the load multiplexer of ``u_rx_path.sample[34]``, a
``sg13g2_a22oi_1`` (``_098982_``), as the load enable on ``B2`` and as its
complement on ``A1``, both from ``rebuffer23434``. The router's own timing of
that path at slow, with joint inputs and then without:

.. code-block:: text

      Cap       Slew      Delay       Time   Description
   0.00340    0.07839    0.08026    2.53949 ^ _098982_/Y (sg13g2_a22oi_1)
   0.00451    0.04218    0.06111    2.60084 v _098983_/Y (sg13g2_inv_1)
                                    2.60110   data arrival time

   0.00340    0.09618    0.11338    2.57261 ^ _098982_/Y (sg13g2_a22oi_1)
   0.00451    0.04558    0.06775    2.64059 v _098983_/Y (sg13g2_inv_1)
                                    2.64085   data arrival time

The earliest data came 40 ps sooner with joint inputs, and the view wrote
that into its hold tables. The other three ports end at load multiplexers of
the same kind (``u_freq_loop.last_fw_in``, ``u_apb_bridge.write_data``),
which we did not trace gate by gate. The command that turns joint inputs off
is the router's own, so ``flow/handoff.tcl`` sources it from the file that
``HANDOFF_MODEL_SETUP`` names, by default ``tools/handoff_model.tcl`` where
that file exists. Views-01 named a file with that one command, and the hold
arcs of these ports came within 2.1 ps of flat timing. Views-02, without the
file, kept release 2.0's figures in both modes:

.. list-table::
   :header-rows: 1

   * - port, largest pessimism in ps
     - release 2.0 and views-02 slow
     - typ
     - fast
     - views-01 slow
     - typ
     - fast
   * - ``rx_valid`` hold
     - -41.4
     - -20.5
     - -12.8
     - -0.8
     - -0.8
     - -0.1
   * - ``fw_in_valid`` hold
     - -37.0
     - -23.0
     - -15.5
     - -1.1
     - -0.8
     - -0.6
   * - ``apb_psel`` hold
     - -34.1
     - -21.4
     - -14.8
     - -2.0
     - -1.6
     - -1.2

Shift gives the same figures. Setting the joint inputs off changed no fault,
and views-01 and views-02 list the same 32. Whether switching together is
closer to silicon for a multiplexer's enable and its complement was not
checked. Sign-off times them one by one, and the views now agree with it.

Seen failing
------------

``make handoff-views-check-test`` now runs the shortened view of each mode.
On views-01 both comparisons exited 1 and found exactly one more fault:

.. code-block:: text

   func	slow	optimistic	tx_data[9] max rise (clk)
   handoff: the comparison of func failed on exactly tx_data[9] max rise, as it should
   shift	slow	optimistic	tx_data[9] max rise (clk)
   handoff: the comparison of shift failed on exactly tx_data[9] max rise, as it should

A ``func`` view that was written with several corners loaded would differ
from flat timing at fast by the whole gap between the corners, so the check
also covers the rule of one corner a session. We did not write such a view to
see it fail.

Release 2.1's views
-------------------

In the fresh clone of ``cefa75b`` that built release 2.1 (layout route-10),
``make handoff`` wrote the views of both modes with the joint inputs off, and
``make -k -j2 handoff-views-check handoff-views-check-test`` (run views-21)
compared them with flat timing. The check failed, and its test passed in
both modes (exactly ``tx_data[9]`` max rise added):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - faults
     - largest optimistic (ps)
     - largest pessimistic (ps)
   * - func
     - slow
     - 25
     - +2.8 ``tx_data[36]`` min fall
     - -6.9 ``tx_data[38]`` max rise
   * - func
     - typ
     - 18
     - +2.8 ``tx_data[13]`` min rise
     - -3.9 ``tx_data[7]`` max rise
   * - func
     - fast
     - 0
     - +1.7 ``scan_out[13]`` min fall
     - -2.4 ``tx_data[32]`` max rise
   * - shift
     - slow
     - 27
     - +2.8 ``tx_data[36]`` min fall
     - -6.9 ``tx_data[38]`` max rise
   * - shift
     - typ
     - 19
     - +2.8 ``tx_data[13]`` min rise
     - -3.9 ``tx_data[7]`` max rise
   * - shift
     - fast
     - 0
     - +1.7 ``scan_out[13]`` min fall
     - -2.4 ``tx_data[32]`` max rise

Every fault but two is a minimum clock-to-output arc of ``tx_data``,
``tx_valid`` or ``scan_out``, the kind traced above. The other two are the
setup of ``apb_psel`` and ``apb_penable`` in ``shift`` at slow, where flat
timing keeps the worse input slew at a NAND gate, as on release 2.0. The new
layout's ``clk`` tree is 0.12 ns deeper at slow than release 2.0's, and 89
arcs now cross the tolerance against 15. The tolerance stays 2 ps, and the
integration notes ask for 3 ps of margin.

Not checked
-----------

- The clock tree path, minimum period and pulse width groups of the shift
  views, as for ``func``.
- Which of the two delay calculations, and which model of the clock port, is
  closer to silicon.

Rerunning
=========

On the views of release 1.1 or 2.0, which have none for ``shift``, from the
main checkout, with the results in a folder of their own (release 1.1's
folder shown):

.. code-block:: sh

   make -k -j2 handoff-views-check handoff-views-check-test HANDOFF_THREADS=2 \
     HANDOFF_VIEW_MODES=func \
     HANDOFF_DIR=/var/cache/tarawera-ecr/release11-build/eco1/handoff \
     HANDOFF_ARCS_DIR=build/handoff-arcs/release-1.1

On a new release's views, after ``make handoff``, the defaults point at
``build/handoff`` and write the results to ``build/handoff/work/arcs``:

.. code-block:: sh

   make -k -j2 handoff-views-check handoff-views-check-test HANDOFF_THREADS=2

Views written again from another layout go to a folder of their own, as for
views-01 (the check needs the views in place, so it runs after ``make
handoff`` has finished):

.. code-block:: sh

   make -j2 handoff HANDOFF_LAYOUT=/var/cache/tarawera-ecr/release20-build/tarawera_ecr/layout \
     HANDOFF_DIR=build/views-dev/r20 HANDOFF_THREADS=4
   make -k -j2 handoff-views-check handoff-views-check-test \
     HANDOFF_DIR=build/views-dev/r20 HANDOFF_THREADS=4

``largest.tsv``, ``differences.tsv`` and ``faults.tsv`` in the results folder
hold the table above, every arc's difference and every fault.

Release 2.2: ECO 2's views (views-22)
=====================================

ECO 2's constraints drive ``clk`` and ``apb_clk`` by a 0.15 ns input
transition in the hand-off sessions, in place of the ``sg13g2_buf_2``
driving cell, which release 2.1's views check traced its faults to. The
value is the kit's clock slew bar at typical, which the chip's clock tree
must meet at every clock pin that it drives. Every other input keeps the
driving cell. ``make eco2-handoff eco2-handoff-views-check
eco2-handoff-views-check-test`` ran in the fresh clone of ``cd25e3e`` on ECO
2's layout (views-22). A trial of the same constraints on release 2.1's
layout gave the same three faults.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - faults, release 2.1 (views-21)
     - faults, release 2.2 (views-22)
     - largest optimistic, release 2.2
   * - func
     - slow
     - 25
     - 0
     - +1.6 ps (``rx_data[1]`` hold)
   * - func
     - typ
     - 18
     - 2
     - +2.7 ps (``apb_pslverr`` and ``apb_pready`` max)
   * - func
     - fast
     - 0
     - 0
     - +0.9 ps
   * - shift
     - slow
     - 27
     - 1
     - +2.4 ps (``apb_pready`` max)
   * - shift
     - typ
     - 19
     - 0
     - +1.7 ps
   * - shift
     - fast
     - 0
     - 0
     - +1.4 ps

.. code-block:: text

   FAIL: optimistic: apb_pslverr max fall (apb_clk): by 2.7 ps: view 1.2341 ns, flat 1.2368 ns through u_apb_reset_sync.u_release_sync.q$_DFF_PN0_/Q
   FAIL: optimistic: apb_pready max fall (apb_clk): by 2.7 ps: view 1.3850 ns, flat 1.3877 ns through u_apb_reset_sync.u_release_sync.q$_DFF_PN0_/Q
   FAIL: optimistic: apb_pready max fall (apb_clk): by 2.4 ps: view 1.8585 ns, flat 1.8609 ns through u_apb_bridge.u_core_alive_sync.q$_DFF_PP1_/Q
   handoff_compare: FAIL at a tolerance of 2.0 ps, 3 faults in func and shift

The three arcs pass a reset bypass gate (the multiplexer ``_085045_`` in
``func``, the NAND ``_085046_`` in ``shift``). Flat timing carries the slower
slew of the gate's ``apb_rst_n`` side input, 0.0379 ns against the path's own
0.0324 ns, and the router that writes the views carries the path's own, so
the views are 2.4 to 2.7 ps shorter. In the trial on release 2.1's layout, the
router's own flat timing agreed with the views within 0.5 ps there. The
tolerance stays 2 ps and the check stays
failing on these three arcs. The test of the check failed, as it should, on
exactly the shortened ``tx_data[9]`` arc in each mode.

views-30: release 3.0 at 7.0 ns
===============================

In the release clone of ``b007927``, after the hand-off scripts' fixes of
``5a3a721`` and ``d02fa8f``, ``make handoff handoff-views-check
handoff-views-check-test`` wrote the views of both modes at every corner
from the 7.0 ns constraints, with both clock ports driven by the 0.15 ns
ramp in every hand-off session, and compared each mode's 1,100 port arcs
with flat timing at each corner:

.. code-block:: text

   handoff_compare: func slow: 1100 arcs compared, 0 faults
     largest optimistic: +1.7 ps at rx_data[2] hold rise (clk), flat 0.7197 ns, view 0.7180 ns
     largest pessimistic: -3.7 ps at tx_data[15] max fall (clk), flat 3.7968 ns, view 3.8005 ns
   handoff_compare: func typ: 1100 arcs compared, 0 faults
   handoff_compare: func fast: 1100 arcs compared, 0 faults
   handoff_compare: shift slow: 1100 arcs compared, 0 faults
   handoff_compare: shift typ: 1100 arcs compared, 0 faults
   handoff_compare: shift fast: 1100 arcs compared, 0 faults
   handoff_compare: PASS at a tolerance of 2.0 ps, 0 faults in func and shift

The check passes for the first time: release 2.1's views failed on 89 arcs
and release 2.2's on 3. The reset bypass arcs of ``apb_pready`` and
``apb_pslverr`` that release 2.2 missed by up to 0.7 ps now agree within the
tolerance on this layout. The test of the check failed, as it should, on
exactly the shortened ``tx_data[9]`` arc in each mode.

views-31: release 3.1 at 7.0 ns
===============================

In the release clone of ``da977a7``, ``make handoff handoff-views-check``
wrote the views of both modes at every corner from the new layout, in one
session a corner and mode, with both clock ports driven by the 0.15 ns ramp,
and compared each mode's 1,100 port arcs with flat timing at each corner:

.. code-block:: text

   handoff_compare: func slow: 1100 arcs compared, 2 faults
     FAIL: optimistic: tx_data[18] min fall (clk): by 2.2 ps: view 3.8229 ns, flat 3.8207 ns
     FAIL: optimistic: tx_data[22] min fall (clk): by 2.1 ps: view 3.3853 ns, flat 3.3832 ns
   handoff_compare: func typ: 1100 arcs compared, 0 faults
   handoff_compare: func fast: 1100 arcs compared, 0 faults
   handoff_compare: shift slow: 1100 arcs compared, 7 faults
     FAIL: optimistic: apb_psel setup fall (apb_clk): by 11.2 ps: view 1.6311 ns, flat 1.6423 ns through u_apb_bridge.address[6]$_DFFE_PP_/D
     FAIL: optimistic: apb_penable setup fall (apb_clk): by 11.0 ps
     FAIL: optimistic: apb_pready min rise (apb_clk): by 8.0 ps through u_apb_bridge.u_core_alive_sync.q$_DFF_P_/Q
     FAIL: optimistic: apb_pslverr min rise (apb_clk): by 7.7 ps
     FAIL: optimistic: apb_pwdata[1] setup fall (apb_clk): by 2.3 ps
     FAIL: optimistic: tx_data[18] min fall (clk): by 2.2 ps
     FAIL: optimistic: tx_data[22] min fall (clk): by 2.0 ps
   handoff_compare: shift typ: 1100 arcs compared, 4 faults
     (apb_psel and apb_penable setup fall by 5.2 ps, apb_pready and apb_pslverr min rise by 3.9 and 3.7 ps)
   handoff_compare: shift fast: 1100 arcs compared, 2 faults
     (apb_psel and apb_penable setup fall by 4.9 and 4.6 ps)
   handoff_compare: FAIL at a tolerance of 2.0 ps, 15 faults in func and shift

The check fails on 15 of 6,600 arcs, where release 3.0's layout passed.
Every fault is on the optimistic side. We read one flat path, that of
``apb_psel`` at slow in ``shift``: the port reaches an ``sg13g2_nand4_1``
that forms the bridge's start of a transfer, whose output the flat timer
gives a fall slew of 0.424 ns, and then a chain of four ``sg13g2_buf_1``
that repair left on that net, which has 20 ns of slack in shift. A slow
gate with four switching inputs fits the cause found for release 2.1's
views (the flat timer keeps the worst slew of a gate's inputs, and the
router's views the slew of the arc's own input), but the view side of this
arc and the other 14 faults were not traced. The views are not mended here.
The integration notes give the margin of each arc to a top that times with
the views.

The hand-off check passed: its six sessions were within 5 ps of
signoff-143-02. ``make handoff-views-check-test`` failed, as it should, on
exactly the shortened ``tx_data[9]`` arc in each mode.
