RTL ECO on the signed-off database
==================================

The RTL ECO of run 20 ran on the fixed trunk repair's database (``5_local7_fixed_slew.odb``) of a
rebuild under ``make finish`` at commit ``0316f48``. Before that, two more trials on the rebuild's
hold ECO database found three faults of the ECO scripts, which are mended in ``eco/``.

Trials
------

The first trial's routed database (run 20) was extracted, and the slew ECO stopped on it::

  Slew ECO: 90 pins over the limit at the slow corner before
  Error: eco_slew.tcl, 57 slew ECO: u_reset_ctrl.core_rst_q$_DFF_P_ is SLVT already and still
  drives eco_cell_273/B over the limit

Its timing on that extraction was -202.6 ps of setup at SS on the new window-option inputs and
-9.0 ps of hold at FF on scan inputs that the patch never touched. Two causes were found.

- The dead-cell sweep of ``eco/apply_patch.tcl`` had removed all 1,128 dummy loads of the clock
  tree (``clkload*``), which drive nothing by design. The clock net ``clknet_3_2__leaf_clk_regs``
  lost one of its two loads and its routing, and the leaf after it arrived 29 ps later, which
  broke hold at ``u_line_window.g1_valid``. The sweep now keeps every cell with an input on a clock
  net: 426 cells go instead of 1,574, and 883 nets are routed instead of 2,019.
- Placement timed the ECO against the signed-off extraction, which holds no wire for a new net
  and only the old wire of a net that gains loads. Four nets broke the slew limit after routing,
  three of them the core reset, its inverse and a FIFO flag with 16 to 37 new loads about 75 um
  from their drivers, and the new option paths had slews up to 248 ps on the nets that gained
  loads. Every existing net that gains eight or more new loads now drives them through a BUFx4
  at their centre (five nets), and a new stage repairs the routed ECO on its own extraction
  (``eco/rtl_eco_repair.tcl``) and routes the nets that the repair changes again.

Second trial, with both mends, on the same database:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Router markers by round
   * - placement and repair (no wire on new nets)
     - +21.5
     - +5.5
     - 
   * - first route, its extraction
     - -224.9
     - +8.1
     - 2,147, 162, 124, 5, 0
   * - repair on that extraction (101 cells resized, 71 of them to another threshold voltage,
       5 buffers, 204 nets changed)
     - +16.5
     - +7.7
     - 
   * - second route, its extraction, slew ECO
     - +2.3
     - +7.5
     - 623, 37, 9, 0

Slew broke again after the second route on one net of 120 um, where wire repair had put a hold
cell (HB1xp67); the slew ECO's threshold swap left 2 pins over. The repair now keeps the hold
cells out of wire repair, and repairs setup to 25 ps, since the new cells lost about 14 ps once
routed.

ECO on the fixed trunk repair's database
----------------------------------------

The rebuild's signed-off database reads +10.4 ps of setup at SS and +5.3 ps of hold at FF in the
flow's extraction. ``eco/rtl_eco.py`` found the same 112 changed register inputs and 492 cells as on
the earlier databases, 426 cells were left driving nothing, and five nets were split::

  RTL ECO: 24 new loads of _12547_ behind eco_split_019352 at (180.8, 79.6) um
  RTL ECO: 76 new loads of _12735_ behind eco_split_119353 at (190.3, 87.9) um
  RTL ECO: 16 new loads of _14437_ behind eco_split_219354 at (159.6, 38.9) um
  RTL ECO: 40 new loads of _14734_ behind eco_split_319355 at (186.3, 78.8) um
  RTL ECO: 37 new loads of _18662_ behind eco_split_419356 at (181.8, 78.7) um

The first route, on 14 threads with all 1,089 trunk nets held FIXED, drew 879 nets. Its markers
by round were 2,619, 211, 136, 63, 42, 35, 35, 21 and 21, with up to 7 minutes a round at the end;
a run of the same route without a round limit was stopped in its twelfth round at 20 markers.
The 21 markers left are M2 shorts (one on M3) between new and existing nets among the packed new
cells at x = 184 to 199 um, y = 78 to 110 um, none at a place where the signed-off database's own
router check has a marker. The repair pass takes those nets' wires off as well (34 nets), so that
global routing gives them new guides.

Repair on the first route's extraction::

  Timing of the ECO's routing
    slow  setup WNS   -220.4 ps  TNS    -4210.9 ps  hold WNS     13.4 ps
    fast  setup WNS    143.9 ps  TNS        0.0 ps  hold WNS      5.4 ps
  [INFO RSZ-0051] Resized 119 instances: 35 up, 0 up match, 0 down, 84 VT
  After repair, before routing
    slow  setup WNS     25.4 ps  TNS        0.0 ps  hold WNS     13.4 ps
    fast  setup WNS    143.9 ps  TNS        0.0 ps  hold WNS      5.4 ps
  RTL ECO repair: 216 nets new or changed, to be routed

The second route drew the 216 changed nets and the 34 freed ones with markers 756, 24, 9 and 0
by round, every held trunk wire as it was, and its router check had 170 markers, at the same
places as the 170 of the signed-off database's own check but one (a minimum-width marker on M3 of
``eco_net_8``). But it left 99 nets without a wire::

  RTL ECO: 1089 nets rewired as ROUTED
  RTL ECO: 99 nets with pins but no wire

In the repaired database before that route, 251 nets had no wire and only 152 of them had guides;
the 99 without guides are the ones left open. Incremental global routing guides only the nets whose
pins changed, so the nets that the repair freed for the markers, and those of cells that moved
without a change of pins, got none, and the detailed router routes no net without guides. The
repair pass now runs a full global route after the incremental one, which passes over every net
with a wire, as the fixed trunk repair does (``flow/trunk_fixed.tcl``), and fails if a net is left
with neither wire nor guides; the route script now fails on a net left without a wire.

Second pass, at commit ``b1b910c``
----------------------------------

``make eco-final`` ran the ECO again from the first route, since the route script had changed
(its stamp follows the script's content). The first route repeated its markers round by round
(2,619 to 21) and left no net without a wire, and the repair repeated its figures (setup -220.4
to +25.4 ps at SS, 119 cells resized, 84 of them by threshold voltage, 3 buffers for one slew
miss and 3 to split loads). The full global route then gave guides to every net without a wire::

  RTL ECO repair: 216 nets new or changed, to be routed
  RTL ECO repair: 34 more nets named by the first route's markers, to be routed
  RTL ECO repair: 251 nets without wire, each with guides

The second route, on 14 threads with the trunk nets held FIXED, drew the 251 nets in 29 minutes
with markers 1,340, 85, 41 and 0 by round, and left every held trunk wire as it was::

  RTL ECO: 1089 nets rewired as ROUTED
  RTL ECO: 0 nets with pins but no wire

Its router check has 175 markers. 169 lie at places of the 170 in the signed-off database's own
check; the 6 others are five on one M3 line end of
net ``_00489_`` and one minimum-width marker on M3 of ``eco_net_8``. Sign-off's routing and DRC
checks pass with them (below).

The extraction of that routing and the slew ECO::

  Slew ECO: 0 pins over the limit at the slow corner before
  Slew ECO: 0 drivers swapped, 0 pins over the limit after
  Slew ECO: setup WNS 2.3 ps at the slow corner, hold WNS 5.5 ps at the fast corner

So the repair's 25 ps of setup margin fell to 2.3 ps once routed, about 23 ps, against 14 ps in
the trial. The final views (fill, GDS, slow and fast timing views, each corner in a session of
its own) came from ``rtl_eco_fix_slew.odb``. The whole ``make eco-final`` took about 1 hour 35 minutes.

Sign-off
--------

``signoff run signoff/twite_ldc_eco.toml -j 11 --record --out build/signoff/twite_ldc_eco`` on
``build/eco/flow/6_final.odb``::

  SIGNOFF PASS twite_ldc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - ``slack``
     - func setup +2.3 ps at SS, +102.3 ps at TT, +143.9 ps at FF; hold +15.4 ps at SS and TT,
       +5.5 ps at FF; shift setup +402.6 ps at SS, hold as func
   * - ``frozen``
     - ports, pins, pin order, outline and clock tree: 0 changes; 504 cells added, 426 removed,
       45 resized, 2 moved
   * - ``goals``
     - 1,422 nets rerouted (at most 3,000); 998 output samples per 1,000 cycles
   * - ``bench``, ``coverage``, ``mutants``
     - 10 runs pass; 100% of lines, 99.3% of branches; 28 of 30 mutants, 19 of 20 in control
       (survivors 25, 30 and 95, as in run 20)
   * - ``routing``, ``lvs``, ``drc``
     - 0 of 64,184 signal nets open, 0 shorts, 0 rule breaks; LVS passes; 0 markers beyond the
       stock classes on 150 of the 750 windows
   * - ``clocks``
     - skew 71.0 ps at SS; worst clock pin slew 51.3 ps at TT; port skew 33.5 ps on ``clk``
   * - ``power``, ``ir``
     - 95.7 mW; drop 1.28% on VDD, 1.12% on VSS
   * - ``size``
     - 48,266 cells at synthesis of the patched RTL

The run wrote its 15 figures to ``runs/signoff.csv`` as ``twite_ldc_eco``.

Own checks on the same databases:

- ``make eco-audit`` (``tests/audit_rules.tcl`` on ``rtl_eco_fix_slew.odb``): AUDIT PASS; 1,089
  nets above the leaves, 7,686 M7 trunk segments all on track index 2, 19,611 trunk boxes at
  0.064 um or more from other nets, no shape on a reserved M7 track.
- ``make eco-scan-shift`` on the ECO's final database: 10 passed, 0 failed, 1,872 cycles shifted
  on each clock.
- ``make eco-targets`` with sign-off's parasitics: 5 passed; skew 71.0 ps at SS and 61.3 ps at
  FF, SLVT 5.4% of 62,953 standard cells, 95.6% of flops behind a clock gate, chains of 1,424 to
  1,425 flops and the ``noc_clk`` chain of 1,616.
- ``make eco-xprop`` on the patched RTL: 27 passed, 0 failed.

These ran by hand first, with ``--record`` added to the sign-off run. Then ``make eco-signoff
SIGNOFF_JOBS=12`` ran as one command on the same build folder; every ECO stage found its inputs
unchanged::

  SIGNOFF eco-final: passed in 16 s
  SIGNOFF PASS twite_ldc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF eco-signoff-run: passed in 2110 s
  SIGNOFF eco-xprop: passed in 9 s
  SIGNOFF eco-scan-shift: passed in 684 s
  SIGNOFF eco-audit: passed in 220 s
  SIGNOFF eco-targets: passed in 161 s
  6 passed, 0 failed

Its ``record`` check passed 17 of 17 items against the figures that the first run wrote.

Not run
-------

- Sign-off's ``drc`` samples 150 of the 750 windows. Two more draws of 150, which may overlap
  the first, ``signoff run signoff/twite_ldc_eco.toml --only drc --seed 2`` and ``--seed 3``, each
  in its own ``--out``, passed (3 of 3 items each; 60,455 and 60,505 markers in the stock classes,
  not judged). No run covered all 750 windows.
- No rebuild of the ECO from an empty build folder.
