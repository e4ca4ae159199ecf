Settle, hold and space steps after the local trunk route
========================================================

This is the ninth attempt at the trunk rule. It continues the eighth (``15_local_trunks.rst``)
on a new machine, from an empty build folder, with ``make eco-hold``, ``make trunk-local`` and
``make trunk-settle`` at commit 0b905d8, and then with the space steps, a pin access session, two
more local trunk sessions and a slew ECO that this run added (``make trunk-space``). All stages
ran in ``build/flow`` at the thread counts that the make targets pin. The stages after
``make trunk-settle`` were run by hand with the same commands and environment as the recipes of
``make trunk-space``, while the recipes were being written, so their stamps were not written.
Since ``flow/trunk_first.tcl`` changed after ``make trunk-local`` ran, a later ``make`` runs that
target and the settle step again. The final views were written by hand with the commands of
``make finish ROUTED_DB=build/flow/5_local6_spaced_slew.odb`` (``flow/finish.tcl``, then its
slow and fast views).

Rebuild
-------

``make eco-hold`` ran from 14:55 to 16:25 UTC. The router's markers after each round were
15,310, 1,630, 644, 6, 1, 1 and 0 in the route stage, 954, 17, 11 and 0 in the ECO, and 30, 1
and 0 in the hold ECO, as recorded before. ``make finish`` on that database and ``make signoff
SIGNOFF_JOBS=4`` gave::

  SIGNOFF PASS twite_ldc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF signoff-run: passed in 2598 s
  SIGNOFF audit: FAILED in 90 s
  11 passed, 1 failed

The whole run compared its figures with ``runs/signoff.csv`` (``record`` 17 of 17), so the
rebuild repeats the recorded sign-off figures. The one own check that failed is the routed audit
(rule 1), as before.

``make trunk-local`` ran from 16:26 to 17:29 and repeated the recorded markers: 100 after the
first local trunk session, 1,055 after the first signal session, 1 after the second local
session and 324 after the second signal session.

Settle and hold
---------------

``make trunk-settle`` ran from 17:31 to 17:51 (``build/flow/logs/5_local2_settle.log`` and
``5_local2_hold.log``)::

  Settle: 324 markers of the signal session name 146 signal nets with wires
  Held trunk nets: 1089, 39579 special boxes, 0 ring wires around them on M6 and M7
  Trunks first, settle: 0 DRC markers, 0 signal nets with pins but no wire

  Clock buffer clock_balance_138014: BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
  Clock buffer clkbuf_leaf_7_clk_regs: BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
  Timing of the settled route
    slow  setup WNS     11.5 ps  TNS        0.0 ps  hold WNS     13.3 ps
    fast  setup WNS    143.2 ps  TNS        0.0 ps  hold WNS    -13.9 ps
  [INFO RSZ-0032] Inserted 147 hold buffers.
  Timing after hold repair, estimated on the changed nets
    fast  setup WNS    143.2 ps  TNS        0.0 ps  hold WNS      9.7 ps
  Trunks first, hold: 0 DRC markers, 0 signal nets with pins but no wire

The settle route's markers after each round were 1,239, 59, 18 and 0 (6 minutes on 12 threads),
and the hold step's 276, 16, 14 and 0. Without the ring the router clears every marker. The
routed audit of both databases passes rule 1 for the first time on a routed design with no
router markers, but fails the spacing rule::

  19515 trunk boxes on M6 and M7 against 27314 boxes of other nets
  109 trunk boxes on 50 nets break the rule
  AUDIT FAIL (trunk_spacing)

90 of the 109 lie beside signal or leaf nets, which the settle and hold routes placed on the
track next to a trunk (0.032 or 0.033 um from it), since without the ring the router keeps only
the single spacing. The other 19
are the trunk pairs of the FIFO entries in the south rows that the second signal session left.
``tests/check_targets.tcl`` on the hold step's database and extraction read 69.2 ps of skew at
SS and 60.0 ps at FF, both within 80 ps.

A whole sign-off run on the final views of that database (``--out
build/signoff/twite_ldc_hold``) was stopped once two groups had failed::

  FAIL  electrical   11 of 13 items passed, 214 s
        fail slew/func/SS: 2 pins over; worst place4501/A 0.3857 ns (at most 0.32), wire18806/Y 0.3841 ns (at most 0.32)
  FAIL  lvs          6 of 7 items passed, 281 s
        fail shorts: 2 shorts: VSS to clknet_3_6_0_u_input_decoder.u_pixel_fifo.g_entry[7].entry_clk, clknet_0_u_output_packer.u_fifo.g_entry[5].entry_clk to clknet_3_0_0_u_output_packer.u_fifo.g_entry[5].entry_clk

The two shorts are markers that the first local trunk session left (an M5 short with VSS and an
M6 short with held trunk metal, ``5_local_trunks_drc.rpt``). Every later session held the trunk
metal as fixed, and the router does not report markers between two fixed shapes, so their counts
of 0 did not show them. The slew is on ``net18802``, which a hold buffer (``wire18806``,
HB1xp67 in RVT) drives 83 um to its load.

Space steps
-----------

``TRUNK_STEP=space`` routes again, around the held trunks, the signal nets that the routed
audit names beside a trunk (``TRUNK_SPACE_AUDIT``), or without an audit those whose wires meet
the trunk metal or its double spacing, with the signal session's ring around only the trunk
metal within 2 um of those nets, so that wires elsewhere are not judged against it. On the hold
step's database (``5_local2_spaced``)::

  Space: 109 rule 1b boxes in the audit, 19 beside another trunk, 33 signal nets with wires to route again, 6779 trunk boxes ringed

Its markers were 494, 138, 125, 9, 2, 2 and 0, and the audit of its database left only the 19
boxes between trunk pairs (rule 1 passes; skew 70.2 ps at SS and 60.5 ps at FF).

To route the trunk pairs and the two shorts apart, a pin access session ran on that database
(``TRUNK_STAGE=5_local2_spaced``, 12 threads, 2 minutes), then a third local trunk session
(``TRUNK_STAGE=5_local3``, 8 threads) on the 14 trunk nets that the audit names beside another
trunk or that the first local session's markers name, and a fourth (``5_local4``) on the 3 that
the third session's markers name. Their markers were 190, 56, 40, 22, 22, 11 and 11, then 28,
2, 2, 2, 1, 1 and 1; the last one is an M5 short with the temporary fence, which goes after the
route, and the stage's count left no trunk shape below M6 away from its pins.

A space step on the fourth session's database, with the 34 signal nets that meet the new trunks
(``5_local4``), ended at 5 markers and left 5 nets without wires: the nets of the scan inputs in
``flow/signals_no_access.txt``, whose wires every session removes before its route. The routed
audit of that database passes. A third space step (``5_local5``) found no net beside a trunk and
routed those 5 nets, and ended at one marker::

  violation type: Short  srcs: net:net8418 net:trunk_hold  bbox = (175.6440, 7.8180) - (175.6620, 7.8190) on Layer M3

where the pin access of the leaf net ``net8418`` on M3 meets a trunk's via to its buffer pin
beside it. The sign-off run on those final views (``--out build/signoff/twite_ldc_space``) found
that short in ``lvs`` and was stopped; every group before it passed, ``electrical`` among them.
The fourth space step (``5_local6``, ``TRUNK_SPACE_MARKERS`` naming the third one's marker
report) routed that net again; its markers were 10 and 0.

Slew ECO
--------

``flow/eco_slew.tcl`` reads a routed database and its extraction, and swaps every driver of a pin
over the Liberty slew limit at the slow corner to the SLVT master of the same footprint, so that no
cell moves and no wire changes. On ``5_local6_spaced`` (``build/flow/logs/5_local6_slew.log``)::

  Slew ECO: 2 pins over the limit at the slow corner before
  Slew ECO: wire18806 HB1xp67_ASAP7_75t_R -> HB1xp67_ASAP7_75t_SL, for place4501/A
  Slew ECO: 1 drivers swapped, 0 pins over the limit after
  Slew ECO: setup WNS 10.9 ps at the slow corner, hold WNS 5.3 ps at the fast corner

The step fails if a pin is still over the limit afterwards.

Results
-------

The routed audit of ``5_local6_spaced.odb`` and of the final database written from
``5_local6_spaced_slew.odb`` (``build/flow/6_final.odb``)::

  1089 nets above the leaves, 1685 leaf nets
  M7 trunk segments by track index mod 4: 0 on 0, 0 on 1, 7687 on 2, 0 on 3, 0 off the grid
  pass
  19615 trunk boxes on M6 and M7 against 27567 boxes of other nets
  pass
  AUDIT PASS

So every trunk net lies on M6 and M7 apart from its pin access, and keeps the double spacing, on a
database with no router marker. The whole sign-off run on those final views
(``signoff run signoff/twite_ldc.toml -j 12 --record --out build/signoff/twite_ldc_final``) did
not sign it off::

  PASS  electrical   13 of 13 items passed, 147 s
  PASS  slack        36 of 36 items passed, 151 s
  PASS  lvs          7 of 7 items passed, 241 s
  FAIL  routing      5 of 15 items passed, 801 s
        fail rules/Corner_Spacing/M2: 10 ...
        fail rules/Corner_Spacing/M3: 30 ...
        fail rules/Corner_Spacing/M4: 31 ...
        fail rules/Corner_Spacing/M5: 6 ...
        fail rules/Lef58EolKeepOut/M4: 48 in ...: _20581_ and clknet_0_clk at 111.247 86.160 um, ...
        fail rules/Lef58EolKeepOut/M5: 21 ...
        fail rules/Lef58SpacingEndOfLine/M4: 15 ...
        fail rules/Lef58SpacingEndOfLine/M5: 7 ...
        fail rules/Metal_Spacing/M4: 3 ...
        fail rules/Metal_Spacing/M5: 3 ...
  FAIL  drc          3 of 7 items passed, 857 s
        fail rule/M2.S.6: 7 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
        fail rule/M3.S.6: 22 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
        fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' ...; stock blocks have none
        fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' ...; stock blocks have none
  SIGNOFF FAIL twite_ldc (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 24 groups passed, gate simulation, mutants, IR drop and slack in both modes among them.
All 174 routing items in the run's ``routing/violations.txt`` lie on M2 to M5 between a clock net
and a neighbour (corner spacing, end-of-line keep-out and spacing, and metal spacing); 117 of them
name no net whose name marks the leaf level, so most lie at the trunks' pin access below M6. The router does not judge these rules
between its wires and the held trunk metal, which every session after the first local trunk
session kept as fixed special wires, so its count of 0 markers did not include them. The run's
``--record`` rewrote ``runs/signoff.csv`` with the failing run's figures; that change was undone,
and the file keeps the figures of the signed-off database.

``tests/check_targets.tcl`` on the final database with that run's parasitics::

  PASS  skew_slow        70.1 ps over 11396 clk flops (SPEF), limit 80 ps, arrival 374.4 ps at u_input_decoder.g_entry[1].low[69]$_DFF_P_ to 444.5 ps at u_line_window.tail_entry[45]$_DFF_P_
  PASS  skew_fast        60.4 ps over 11396 clk flops (SPEF), limit 80 ps, arrival 221.0 ps at u_input_decoder.g_entry[1].low[69]$_DFF_P_ to 281.5 ps at u_line_window.tail_entry[21]$_DFF_P_
  PASS  slvt_share       5.1% (3223 SLVT of 62875 standard cells, taps, fill and decap aside), limit 35%

The final views of the project therefore stay those of the hold ECO's database, which this
session's rebuild signed off again.

Diagnosis
---------

The settle step showed that the signal route around held trunks converges once the ring is gone,
and that the ring had caused the markers that stalled every earlier signal session. Without it,
the router places signal wires at the single spacing from the trunks. A ring only around the
trunk metal near the few nets that break the double spacing kept them apart and still converged.
The sessions that held the trunk metal could not show markers between two held shapes, so the
shorts that the first local trunk session left reached sign-off's LVS. Routing those trunk nets
again in local sessions, and each signal net that a marker names again, cleared them, and the
database passed the audit and LVS. What is left is of the same kind: the spacing rules below M6
between the trunks' pin access and their neighbours, which the router does not check against
held metal. A repair that routes the nets of those 174 items again with the trunk nets ordinary,
so that the router judges both sides, is the next step; it was not run, since the whole-die
repair of the eighth attempt took 24 minutes a round.
