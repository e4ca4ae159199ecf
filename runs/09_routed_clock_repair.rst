Routed clock repair and hold ECO
================================

The second full pass (``08_clock_balance.rst``) ended with clock skew at 83.0 ps
at SS against 80 ps, and with 10 clock pins over the 60 ps slew limit at TT, worst
64.2 ps. Both came from the ECO's clock slew repair on the routed extraction. This
run changed that repair, added a second, hold-only ECO on the first one's routing,
and reran both from ``5_route.odb`` of the second pass. The stages ran in
``build/flow_eco2`` with the thread counts that ``make`` pins. Their databases,
extractions and final views were then copied into ``build/flow``, and
``make finish OPENROAD=true OPENROAD_ROUTE=true`` wrote the stamps for them, so
that ``make finish`` now reports every stage unchanged.

Diagnosis
---------

Register-by-register arrivals at SS on the final database, with sign-off's
parasitics (``tests/check_targets.tcl`` and a listing of its arrivals)::

  FAIL  skew_slow        83.0 ps over 11396 clk flops (SPEF), limit 80 ps, arrival 372.1 ps at u_input_decoder.config_beat[1]$_SDFFE_PP0P_ to 455.2 ps at u_input_decoder.g_entry[0].line[5]$_DFF_P_
    q0.001 374.2   q0.999 444.8   q1.000 455.2

One group of 9 registers of the input decoder set the skew on its own, 10 ps
after the rest of the clock. They were the worst leaf of the routed design (393 ps
of slew, a BUFx16f 72 um away), and the ECO had given them a BUFx8 fed from their
own leaf. That cured the slew and added the buffer's delay to their arrival.
Without them the skew was 72.7 ps.

The 10 pins over 60 ps at TT were registers of the input decoder's FIFO entries
on two balance leaves whose registers spread 44 and 83 um from the driver. They
read 64 to 68 ps at SS, under the ECO's 75 ps threshold. The wire sets their slew,
so SS reads only about 6% above TT there.

Fix
---

``flow/eco_clock.tcl`` replaces the ECO's use of the clock stage's repair:

* the threshold is 55 ps at SS, so that a wire-bound leaf stays under 60 ps at TT;
* far registers still move to a nearer leaf of the same clock gate first;
* where the leaf driver is a tree buffer, the buffer for far or slow pins is fed
  from the driver's input net, beside the driver in the tree, so that its pins
  keep their arrival; a clock gate's leaf still gets a buffer on the leaf;
* near pins get a driver one size up, or a buffer beside the driver where it is
  already the largest.

The first ECO repairs hold before its new clock buffers have parasitics. On the
extraction of its routing one scan path then missed hold at FF by 1.6 ps: a
register moved to a new leaf launched 42 ps before its neighbour captured. The
stage ``eco-hold`` (``flow/eco_hold.tcl``) extracts the first ECO's routing in a
session of its own (``make extract-eco``), repairs hold with the same 10 ps
margin and reroutes. ``make finish`` now takes its database.

Results
-------

From ``build/flow_eco2/logs/5_eco.log``::

  Routed clock slew: 147 clock pins on 23 leaf nets over 55 ps at the slow corner
     393.0 ps  u_input_decoder.g_entry[0].word[0]$_DFF_P_/CLK
    58 registers moved to a nearer leaf of their gate, 16 buffers fed beside their leaf driver, 0 buffers on a clock gate's leaf, 4 drivers resized
  [INFO RSZ-0032] Inserted 309 hold buffers.
  ECO: wires of 357 nets removed for rerouting

The router went from 954 markers to 17, 11 and 0 in 38 minutes on 14 threads.

On the extraction of that routing the first ECO's own report had read +10.0 ps of
hold at FF, but a second session that read the database and the extraction file
found the miss that sign-off found (``build/flow_eco2/logs/5_hold.log``)::

  Timing of the first ECO's routing
    slow  setup WNS     21.5 ps  TNS        0.0 ps  hold WNS     22.1 ps
    fast  setup WNS    140.9 ps  TNS        0.0 ps  hold WNS     -1.6 ps
  [INFO RSZ-0046] Found 28 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 20 hold buffers.
  hold ECO: 54 nets new or changed, wires of 0 more removed for rerouting

Repair drops the wires of the nets that it splits, so the script's own removal
found none left. The router went from 30 markers to 1 and 0, in 46 minutes, most
of it two passes over the whole die.

.. list-table::
   :header-rows: 1

   * - Final database
     - Second pass
     - This run
   * - clk skew at SS / FF, sign-off's parasitics (ps)
     - 83.0 / 61.7
     - 77.9 / 57.4
   * - Clock pins over 60 ps at TT, worst (ps)
     - 10, 64.2
     - 0, worst 50.6
   * - func hold at SS / TT / FF (ps)
     - +24.3 / +15.9 / +9.9
     - +25.6 / +15.9 / +8.3
   * - func setup at SS (ps)
     - +21.5
     - +21.5
   * - Standard cells (taps, fill and decap aside)
     - 62,586
     - 62,687, of them 10,452 hold buffers

Whole sign-off run
------------------

``make finish`` wrote ``6_final.odb`` and the GDS from the hold ECO's database, and
the whole run started on it::

  signoff run signoff/twite_ldc.toml -j 14 --record --out build/signoff/twite_ldc

It passed every check but two.

* drc failed on one rule that stock blocks don't break::

    FAIL  drc          3 of 4 items passed, 4978 s
            fail rule/V7.M7.EN.1: 2 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (48.53, 242.54) in twite_ldc, (43.41, 242.54) in twite_ldc; stock blocks have none

  pdngen ends the VSS M7 straps at y = 242.560 um, flush with the topmost M8
  strap (240.960 to 242.560 um), and a 32 nm strap is no wider than its cut, so the
  outer row of each V7 array there had no enclosure on either pair of sides.
  ``flow/finish.tcl`` now extends every such end 20 nm past its array (57 ends).
* gatesim hung in every run from the random start with seed 2, on both netlists,
  before the bench printed anything, until each run's time-out of about an hour.
  A stack trace of a hung run showed the bench's NoC driving block. Gate-level
  runs start the bench's variables at random values, so ``noc_clk`` could begin
  high, and its falling edge at time 0 ran that block on random run state, whose
  stall search then looped. Both clocks are now declared low, and the start task
  reads the period from its plusarg instead of from the clock block's variable.
  All other runs passed.

drc reported 4,978 s into the run. The hung runs held most of the job slots in the
meantime, and the deck's windows waited for them.

The fixes were checked in runs of their own, each with its own out folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``--only gatesim`` on the same database with the fixed bench
       (``build/signoff_gatesim``)
     - gatesim passes, 16 of 16 items, 487 s into the run
   * - ``--only drc,lvs,grid,routing,ir -D flow=build/flow_m7`` on the final
       database rebuilt with the strap ends extended (``build/signoff_m7``)
     - all five pass; drc on 150 of the 750 windows, 1,223 s into the run, with 61,333
       markers in the 17 rules that stock blocks break too

The rebuilt final database was copied into ``build/flow`` as above.

Whole run on the fixed design
-----------------------------

With both fixes in place, a second whole run on ``build/flow``::

  signoff run signoff/twite_ldc.toml -j 11 --record --out build/signoff/twite_ldc_r4

ended::

  PASS  gatesim      16 of 16 items passed, 998 s
  PASS  drc          3 of 3 items passed, 1949 s
          note: the deck ran on 150 of the die's 750 windows; --seed draws others
          note: 61333 markers lie in 17 rules that stock blocks break too, and are not judged
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS twite_ldc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``, which ``--record`` wrote: setup slack
+21.5 ps, hold slack +8.3 ps, 95.7 mW on the workload at TT, 518,172 um of wire.
IR drop is 1.28% on VDD and 1.12% on VSS, and clock slew at TT is 50.6 ps at worst.
A run without ``--record`` will compare its figures with that file. It was not run.

The project's own checks on the same database, with that run's parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/check_targets.tcl``
     - skew 77.9 ps at SS and 57.4 ps at FF (pass); SLVT 5.1%; gated flops
       95.6%; chains 1,424 to 1,425 and 1,616
   * - ``make scan-shift`` and its selftest, on the final database before the
       strap ends were extended (same netlist and placement)
     - 10 passed; the broken chain fails as it should
   * - ``tests/audit_rules.tcl`` on ``5_hold.odb``
     - reserved tracks and padding pass; all 4,067 M7 trunk segments on track
       index 2; 2,151 trunk shapes below M6 away from their pins on 281 of the
       1,102 trunk nets, 25 longer than 20 um, and 8 trunk nets without wires
       (fail)
   * - ``make audit-defects``
     - the track, trunk and padding defects each fail with exit status 1

The 8 nets without wires belong to former leaf drivers whose registers the ECO
moved to other leaves. They drive nothing and are still in the netlist.
