First sign-off of the routed design
===================================

The routed database of ``06_open_channels.rst`` (``build/flow_v1/5_route.odb``,
0 router markers) was finished by ``flow/finish.tcl``: fill, ``6_final.odb``, the
DEF, netlist, abstract, SDC and SPEF, and the GDS streamed by KLayout. The whole
sign-off run then judged it in both modes::

  signoff run signoff/twite_ldc.toml -D flow=build/flow_v1 -j 6 --out build/signoff_v1

It was stopped once the checks that decide the next step had reported. Gate
simulation and the DRC deck were still running: each gate-level bench run takes
about 40 minutes on each netlist and start, and the deck runs 150 windows of about
10 minutes each.

Sign-off results
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, bench
     - pass (44,541 of 100,000 cells planned by the locked limits)
   * - structure, placement, grid, equiv, lvs, crossings, parasitics, corners
     - pass
   * - sdc, constrained, exceptions, power
     - pass
   * - antenna
     - pass (the kit has no antenna rules)
   * - slack
     - 34 of 36 items; hold -2.3 ps at FF at one endpoint in each mode
   * - electrical
     - 7 of 13 items; slew over 320 ps on 20 pins at SS, four of them clock pins
   * - clocks
     - 14 of 16 items; clock slew over 60 ps at TT on 82 of 13,012 clock pins
   * - gatesim, drc, routing, macros, rtl, ir, coverage, mutants
     - not reported when the run was stopped

Worst slack from sign-off's timing, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +25.6
     - +97.2
     - +138.2
     - +4.5
     - +5.0
     - -2.3
   * - shift
     - +389.5
     - +563.3
     - +661.4
     - +4.5
     - +5.0
     - -2.3

The hold miss is a scan path::

  fail hold/func/FF: -0.002328 ns (at least 0), u_mesh_interp.u_sampler.out_data[31]$_SDFF_PN0_/QN
    to u_line_window.head_entry[5]$_DFF_P_/SI; 1 of 28383 endpoints miss

The shift mode's hold check covers 28,381 endpoints against 28,383 in func, and
its worst path on an earlier trial database ran between two gated flops (through
``u_slice.u_odd_gate`` and ``g_stage_gate[1]``), so sign-off times the flops
behind clock gates in shift as well. Plain OpenSTA with the same shift SDC finds no
path to the scan input of such a flop.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make xprop`` and its broken copy
     - 27 passed; the copy fails on ``irq``
   * - ``make scan-shift`` on ``3_place.odb`` and its broken chain
     - 10 passed, 1,872 shift cycles a clock; the broken chain fails
   * - ``tests/check_targets.tcl`` with sign-off's SPEF
     - skew 143.2 ps at SS and 117.5 ps at FF (fail, 80 ps); SLVT 5.2%; gated
       flops 95.6%; chains 1,424 to 1,425 and 1,616
   * - ``tests/audit_rules.tcl`` on ``6_final.odb``
     - reserved tracks and padding pass; 1,548 trunk shapes below M6 away from
       their pins (fail); every M7 trunk segment on track index 2
   * - ``tests/check_floorplan.tcl`` and its damaged copy
     - 11 passed; the copy fails on pin order, bank pairs, reserved tracks and
       the blocked channel

The first run also showed two constraint faults, fixed before this one. The
shift SDC's output budget of 2.5 ns left the output FIFO's read mux no room inside
its 1.0 ns crossing bound (-1.75 ns on 130 ports), so those paths are excepted in
shift, where the NoC samples nothing from them. Sign-off requires the shift mode's
port budgets at 25% of the period, so the specification's absolute budgets could
not be used there instead. The structure check wanted reasons for ``status[7:6]``,
which the specification ties to 0, and for ``mesh_in_tlast``, which the loader
never reads.

Trunk repair
------------

Detailed routing left lower-layer wire away from the pins on 239 trunk nets. A
stage that destroys and reroutes them (``flow/trunk_repair.tcl``) rose from 0 to
915 markers in its first pass and still had 442 after its second, when it was
stopped, so the final views come from the database before it.
