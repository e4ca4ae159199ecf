Fixed trunk repair
==================

This is the tenth attempt at the trunk rule, and the first whose database is signed off. It
starts from the space steps' database of the ninth (``5_local6_spaced_slew.odb``,
``16_settle_and_space.rst``), which passes the routed audit but failed sign-off's routing check
on 174 items and its DRC on 49 markers, all on M2 to M5 between a clock net and a neighbour. It
ran on the same machine and build folder as run 16, at commit d15f6d1 with
``flow/trunk_fixed.tcl`` added. The step and the stages after it (audit, extraction, slew ECO,
final views) were run by hand with the commands and environment of the recipes of
``make trunk-fixed`` and ``make finish``, which were written alongside, so their stamps were not
written; since the stages from ``make trunk-local`` on ran by hand or with an older
``flow/trunk_first.tcl``, a later ``make`` runs them again.

Cause
-----

Sign-off's routing check reads every net as an ordinary ROUTED net and runs the router's own
checker (``drt::check_drc``). The sessions of runs 14 to 16 held the trunk metal as boxes of one
special net, with the trunk pins disconnected. Against that metal the router judged the minimum
spacing, but not the corner spacing, end-of-line spacing and end-of-line keep-out of M2 to M5 at
the trunks' pin access, and between two trunk nets, all on one special net, it judged nothing.
Its counts of 0 markers therefore left out what sign-off found.

The step
--------

``flow/trunk_fixed.tcl`` (``FIXED_INPUT``, ``FIXED_OUTPUT``, ``FIXED_ITERATIONS``) keeps every
trunk net an ordinary net with its pins, and makes its wire FIXED, so that the router judges
every rule against it as sign-off does but does not route it again:

1. ``drt::check_drc`` on the input, with every net ordinary and ROUTED, as in sign-off.
2. Every trunk net is written out as DEF and read back with its wiring FIXED, except the trunk
   nets that a marker names together with another trunk net, which stay ROUTED. The router takes
   a net as FIXED from its encoded paths only, not from ``dbNet::setWireType``. Each net's wire
   must read back with the same shapes.
3. The other nets that the markers name get guides by global routing with their wires set aside,
   and keep their wires. Global routing passes over a net that has a wire, and the router rips up
   no net without guides.
4. Detailed routing, stopping on pins without an access point as the space step does.
5. The trunk nets are made ROUTED again; each FIXED wire must be as it was, and the router's check
   runs again on the output.

A first run without step 3 held markers at 97 from the first round to the second and was
stopped: the input database held guides for 40 nets only. With a FIXED net in the design, the
router's first three rounds rip up no net that has wires; in the later rounds only nets with
guides are ripped up.

Results
-------

``FIXED_INPUT=5_local6_spaced_slew.odb FIXED_OUTPUT=5_local7_fixed.odb FIXED_ITERATIONS=12`` on
12 threads, 21:34 to 22:02 UTC (``build/flow/logs/5_local7_fixed.log``)::

  Fixed trunks, input: 344 router markers
  Fixed trunks: 1089 trunk nets with wires, 1076 made FIXED, 13 left ROUTED beside another trunk
  Fixed trunks: 1076 nets rewired as FIXED
  Fixed trunks: 181 nets named by the markers get guides
  Fixed trunks: 1076 nets rewired as ROUTED
  Fixed trunks, output: 170 router markers
  Fixed trunks: 344 router markers before, 170 after, 0 nets with pins but no wire

The router's markers after each round were 97, 97, 97, 25, 25 and 0. Of the 344 markers of the
input check, 203 name two nets; they make 122 pairs of nets, and the 97 pairs of sign-off's 174
items are among them. The output check has 29 markers on two nets, 25 pairs, none of them a pair
that sign-off named; these 25 pairs were in the input check too, and sign-off's check, on its own
tiles and grid, did not report them on this database or on the signed-off hold ECO database. The
other 141 output markers name one net.

The routed audit of ``5_local7_fixed.odb`` and of the final database::

  1089 nets above the leaves, 1685 leaf nets
  82702 shapes on the upper nets, 57947 of them pin access below M6
  M7 trunk segments by track index mod 4: 0 on 0, 0 on 1, 7686 on 2, 0 on 3, 0 off the grid
  pass
  19611 trunk boxes on M6 and M7 against 27564 boxes of other nets
  pass
  AUDIT PASS

The extraction and slew ECO (``5_local7_slew.log``)::

  Slew ECO: 0 pins over the limit at the slow corner before
  Slew ECO: 0 drivers swapped, 0 pins over the limit after
  Slew ECO: setup WNS 10.4 ps at the slow corner, hold WNS 5.3 ps at the fast corner

The final views were written from ``5_local7_fixed_slew.odb`` with the commands of ``make finish
ROUTED_DB=build/flow/5_local7_fixed_slew.odb``. The whole sign-off run on them
(``signoff run signoff/twite_ldc.toml -j 12 --record --out build/signoff/twite_ldc_fixed``,
22:11 to 22:24)::

  PASS  electrical   13 of 13 items passed, 118 s
  PASS  slack        36 of 36 items passed, 120 s
  PASS  lvs          7 of 7 items passed, 220 s
  PASS  gatesim      16 of 16 items passed, 485 s
  PASS  routing      6 of 6 items passed, 525 s
  PASS  ir           2 of 2 items passed, 537 s
  PASS  mutants      2 of 2 items passed, 556 s
  PASS  drc          3 of 3 items passed, 709 s
        note: the deck ran on 150 of the die's 750 windows; --seed draws others
  figures: ... cell_area_um2=10222 wire_length_um=5.1544e+05 power_mw=95.64 period_ns=1 setup_slack_ns=0.01041 hold_slack_ns=0.005298 ...
  SIGNOFF PASS twite_ldc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ``--record`` wrote these figures to ``runs/signoff.csv``. Against the hold ECO's database,
which the final views kept up to run 16, setup slack is 10.4 ps against 21.5, hold slack 5.3 ps
against 8.3, cell area 10,222 um2 against 10,206 and wire length 515,441 um against 518,172.

A second draw of the DRC windows (``signoff run signoff/twite_ldc.toml -j 6 --only drc --seed 2
--out build/signoff_drc_seed2``) passed too, on another 150 of the 750 windows::

  PASS  drc          3 of 3 items passed, 752 s

The own checks of ``make signoff`` ran on the final database with that run's parasitics, by hand
with the targets' commands (``DB``, ``SCAN_ODB`` and ``ROUTED_DB`` naming ``build/flow/6_final.odb``),
since ``make signoff`` would first run the trunk stages again: ``xprop``, ``xprop-selftest``,
``scan-shift``, ``scan-shift-selftest``, ``audit-defects``, ``check-floorplan``,
``check-floorplan-bad``, ``check-targets`` and ``check-targets-bad`` passed, and the routed audit of
``6_final.odb`` passed (``AUDIT PASS``, 19,611 trunk boxes against 27,621 boxes of other nets).
``tests/check_targets.tcl``::

  PASS  skew_slow        70.1 ps over 11396 clk flops (SPEF), limit 80 ps, arrival 374.9 ps at u_input_decoder.g_entry[1].low[69]$_DFF_P_ to 445.0 ps at u_line_window.tail_entry[45]$_DFF_P_
  PASS  skew_fast        60.4 ps over 11396 clk flops (SPEF), limit 80 ps, arrival 221.3 ps at u_input_decoder.g_entry[1].low[69]$_DFF_P_ to 281.7 ps at u_line_window.tail_entry[21]$_DFF_P_
  PASS  slvt_share       5.1% (3223 SLVT of 62875 standard cells, taps, fill and decap aside), limit 35%
  PASS  gated_flops      95.6% (12434 of 13012 flops behind a clock gate, clk 10845 of 11396, noc_clk 1589 of 1616), floor 85%
  PASS  scan_chains      lengths 1424 1425 1424 1425 1424 1425 1424 1425 1616, clk chains 1424 to 1425, 0 of 13012 flops on no chain, 0 without scan

The final database has 10,653 instances named as hold buffers (``hold`` and a number), against
10,452 on the hold ECO's database; the 201 more came in the hold step of ``make trunk-settle``,
whose log reports 147 hold buffers inserted. The difference was not traced.

The picture ``runs/layout.png`` is of this final database.

Open
----

- The stages of ``make trunk-space`` and ``make trunk-fixed`` have not run under make; their
  commands are the recipes', but a clean rebuild of them has not been run.
- The two rounds that rip up nothing (about 7 minutes each on 12 threads) are the router's
  behaviour with a FIXED net in the design; they were left in.
