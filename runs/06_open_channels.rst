Open channels and a lower placement density
===========================================

The first detailed route of the clock-tree database took 44 minutes for its
first pass on six threads and left 20,458 markers, most of them on M2 and M3
(``eolKeepOut``, ``Recheck`` and ``Short``). Setup at global route was -573.8 ps,
and the worst paths ran through long wires to cloned clock gates::

  490.6 1011.7 v clone_1_u_input_decoder.g_entry[1].u_high_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
  -202.0   slack (VIOLATED)

The placed picture showed why. With the bank channels blocked and a target density
of 0.6, the cells packed into the south band and the spine, while the channels and
the top corners stayed empty, so the pin-access layers were crowded and the nets
across the spine detoured. Three changes went into one run, ``build/flow_v1``:

* no placement blockages over the bank channels, which had cut global-route wire
  length by 17% in ``05_channel_placement.rst``;
* a global placement density of 0.45 in place of 0.6;
* global-route adjustments of 0.5 on M2 and 0.35 on M3 (0.25 elsewhere), and setup
  and hold repair at global route with incremental rerouting, as a stage of its
  own that saves ``5_1_grt.odb``.

A control run, ``build/flow_v2``, had the open channels at a density of 0.6. It
reached global route with less wire (610,261 um) and better hold after the tree,
but 37 trunk nets lost their double spacing against 25, and it was stopped in its
hold repair when ``flow_v1`` was ready to route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Blocked channels, 0.6
     - Open channels, 0.6 (control)
     - Open channels, 0.45
   * - Placed setup WNS, func, SS (ps)
     - +14.9
     - +27.6
     - +10.0
   * - After the tree and repair, setup / hold WNS at SS (ps)
     - -0.7 / -40.1
     - +1.1 / +0.7
     - +0.9 / -25.7
   * - Hold WNS at FF after the tree (ps)
     - -62.0
     - -19.4
     - -69.7
   * - Hold buffers in the tree stage
     - 2,293
     - 9,140
     - 9,158
   * - clk skew SS / FF (ps)
     - 198.6 / 130.9
     - 126.2 / 81.4
     - 137.1 / 105.1
   * - Trunk nets / dropped double spacing
     - 605 / 45
     - 588 / 37
     - 633 / 25
   * - Global-route wire length (um)
     - 711,992
     - 610,261
     - 652,766
   * - Setup / hold WNS at SS at global route, before repair (ps)
     - -573.8 / -54.8
     - -198.6 / -7.6
     - -247.4 / -160.1
   * - Setup / hold WNS at SS and FF after repair at global route (ps)
     - 
     - 
     - +2.3 / +16.7 (FF +123.8 / +4.7)
   * - Markers after the first detailed-route pass
     - 20,458 (44 min, 6 threads)
     - 
     - 15,606 (24 min, 8 threads)

The hold buffers grew fourfold in both runs with open channels. Of the 10,264
hold buffers in ``flow_v1`` after global route, 8,413 end on a scan input, 1,566
and more on data inputs and 37 on macro pins, so the growth is shift hold between
neighbouring chain flops on gated branches of different latency, not the macro
inputs. The chains are stitched by location without regard to the clock branch.
