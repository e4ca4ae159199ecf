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
   * - ``make check-targets-bad``
     - the SLVT copy fails ``slvt_share`` at 45.2%, three items against two
   * - ``make audit-defects`` on ``6_final.odb``
     - the track, trunk and padding defects each fail with exit status 1 and are
       named in the report

The defect runs of the audit found three faults in the test itself, all fixed. The
report listed 20 failures a rule, so the planted trunk shape was hidden among the
real ones. On a filled database the padding defect chose a decap master, which has
no signal pin and which the audit passes over. With the full report, ``grep -q``
ended the pipe early, which pipefail counted as a miss.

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

ECO
---

``flow/eco.tcl`` ran on ``5_route.odb`` with sign-off's SPEF of each corner::

  ECO: buffer on clock leaf clknet_4_9__leaf_u_input_decoder.g_entry\[1\].high_clk at 167.291 107.704 um, next to its 5 sinks
  [INFO RSZ-0034] Found 23 slew violations.
  [INFO RSZ-0039] Resized 21 instances.
  [INFO RSZ-0038] Inserted 11 buffers in 19 nets.
  [INFO RSZ-0046] Found 208 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 81 hold buffers.
  ECO: wires of 246 nets removed for rerouting

The detailed router went from 492 markers to 37, 18 and 0. The finished database
(``build/flow_eco``) was judged with
``--only slack,electrical,clocks,lvs,equiv,structure,placement,macros --out build/signoff_eco``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Setup WNS func SS / TT / FF (ps)
     - +25.6 / +97.2 / +138.2
     - +25.6 / +97.2 / +138.2
   * - Hold WNS SS / TT / FF (ps), both modes
     - +4.5 / +5.0 / -2.3
     - +4.6 / +5.2 / +3.6
   * - Pins over 320 ps of slew at SS
     - 20
     - 2 (``u_line_window.s1_wdata[185]/SI`` 368 ps, ``wire18453/Y`` 366 ps)
   * - Pins over 320 ps at TT and FF
     - 4 (one clock leaf)
     - 0
   * - Clock pins over 60 ps of slew at TT
     - 82, worst 333 ps
     - 79, worst 278 ps (``u_row_select.nbr_frame_first``)
   * - structure, placement, equiv, lvs, macros
     - pass (macros not reported)
     - pass
   * - Standard cells, taps and fill aside
     - 61,979
     - 62,194
   * - Trunk shapes below M6 away from their pins (audit)
     - 1,548
     - 1,560

Slack now passes in both modes at every corner, and sign-off gives the cell area
as 10,082 um2 (``cell_area_um2``). The two slew pins left at SS sit
on a net that the ECO's own buffering made (``wire18453``), so the next round needs
a tighter slew margin there. The committed flow still finishes from
``5_route.odb`` by default. The ECO reads sign-off's parasitics, so it runs after a
first sign-off as ``make eco ECO_SPEF_SLOW=... ECO_SPEF_FAST=...`` and then
``make finish ROUTED_DB=build/flow/5_eco.odb``.
