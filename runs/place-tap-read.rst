===========================================
Placed timing at 8 lanes: the tap read path
===========================================

Runs place-10 and place-11, slow corner, 5% derates, the SDC's uncertainty,
ideal clocks, scan flops and clock gates in.

The first placement of the 8-lane netlist (commit ``4011fab``) missed the
placed-timing target of -0.4 ns by half a nanosecond. Its worst path started
at ``u_regs.tap_index``, ran out to the farthest lane's tap read multiplexer
and back into ``u_regs.read_data``: 2.34 mm of wire, 12 gates and 7 buffers.

.. code-block:: text

   end                          start                slack    length
   u_regs.read_data[9]/D        u_regs.tap_index[1]  -0.936   2342 um
   g_lane[6].u_lane.tap_sat/D   u_canceller.pair_phase[3]  -0.364

The register bank sits at the north centre under its pins and the lanes fill
the south band, so the read path crosses the die twice in one cycle. In the
trial layout at 10 lanes, ``GAIN`` to the gain multipliers (-0.32 ns) and, in
one placement, ``STEP`` to the lane shifters (-1.11 ns) had the same shape.
All three are registers that only a host write changes.

Each lane's selected tap is now registered in the canceller beside the lane,
``GAIN`` has a copy in the receive path and ``STEP`` a clone per lane pair.
A host write or a tap read reaches the data path one cycle later, which the
interface already allows, and the bench passed all eight runs unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - placed WNS
     - placed TNS
     - routed WNS
     - routed hold
   * - place-10, route-02
     - ``4011fab``
     - -0.936 ns
     - -1.30 ns
     - 0.000 ns
     - +0.076 ns
   * - place-11, route-03
     - ``15d2149``
     - -0.094 ns
     - -0.13 ns
     - 0.000 ns
     - +0.064 ns

The remaining placed miss is in the de-rotator product stage
(``u_rx_path.g_branch[1].i_sin``), which the repair after the clock tree
closes. The cost is 416 flops, and the floorplan counted 1.6% more cell area
(1,653,751 against 1,627,332 um2).
