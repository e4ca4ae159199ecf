Trunk route with the other nets held
====================================

The third pass (``09_routed_clock_repair.rst``) passed sign-off, but the routed
audit still failed the trunk rule: 2,151 shapes of trunk nets below M6 away from
their pins, on 281 of the 1,102 trunk nets, and 8 trunk nets without wires. Two
attempts had missed the rule before this run: global routing with the clock nets
held to M6 and M7 under the trunk rule (every pass since ``04_global_route.rst``),
and a stage that destroyed the wires of the offending trunk nets and routed them
again among the others (``07_first_signoff.rst``: 0 markers rose to 915, still 442
after its second pass, stopped). This run is the third attempt. It adds the stage
``make trunk`` (``flow/trunk_route.tcl``) after the hold ECO. The stage ran in
``build/flow_trunk`` on 14 threads, as ``make`` pins it, from the third pass's
``5_hold.odb``.

Diagnosis
---------

The offending shapes of the audit on ``5_hold.odb``, by layer and length::

  1035 M5   501 V5   276 M4   134 M3   131 V4   40 M2   26 V3   8 V2
  < 0.2 um: 1,691    0.2 to 1 um: 126    1 to 5 um: 267    5 to 20 um: 42    over 20 um: 25

Three causes:

* Global routing left 30 of the 1,090 trunk nets with guides longer than 0.6 um
  below M6, the root net ``clk`` among them (73 um of M5 guide in
  ``build/flow/route.guide``). 22 of the 30 were among the nets whose trunk rule
  the router disabled (GRT-0273); the others were not.
* The detailed router treats guides as a preference. Short shapes that were
  looked at are jogs between M6 tracks through two V5 cuts and an M5 piece of about
  0.15 um, where the rule wants M7 (``clknet_0_clk`` at x = 104.88 um, y = 52.3 um).
* 100 nets fail on exactly one shape. The 20 of them that were listed are M2 to M5
  segments of about 1 to 2.5 um next to a pin, access paths that run beyond the
  1 um that the audit counts as pin access before they rise.

Rerouting among movable neighbours (the second attempt) let the router move the
neighbours as well and did not converge. The detailed router has no layer range
per net; it sees the global router's clock layer range only through the guides.

Fix
---

``flow/trunk_route.tcl`` routes the trunk nets again with nothing else movable and
with the lower layers closed to them:

* The 8 former leaf drivers that drive nothing are disconnected, and so, in turn,
  are 5 buffers that fed only them (13 in all); they are removed once the route is
  written back. Every net above the leaves carries the trunk rule.
* Pin access runs in a session of its own (``TRUNK_STEP=access``) and is saved
  with the database.
* In the route session (``TRUNK_STEP=route``) every other routed net is held: each
  of its segments and vias is copied as a special box, the net is made special, its
  guides are dropped and its wire is detached. Both routers then read it as fixed
  metal.
* Routing obstructions cover M2 to M5 over the whole die except each trunk pin's
  box grown by 0.95 um (15,024 rectangles around 3,977 pin holes).
* Global routing with the clock nets on M6 and M7, then detailed routing of the
  trunk nets alone, reading the saved access points (``-no_pin_access``).
* The obstructions and special boxes are removed, each held net's wire is attached
  again and compared with its shape count and coordinate checksum from before, and
  the stage stops if any differs.

Five runs of the stage were stopped by a fault that the next one removed, and the
sixth ran through:

.. list-table::
   :header-rows: 1

   * - Run
     - What stopped it
     - Change
   * - 1
     - DRT-0218 and DRT-0216: the held nets kept their guides from the ECO, and
       the detailed router reads guides of special nets too. Global routing had
       taken 20 minutes of extra iterations.
     - guides of held nets dropped; ten extra iterations a round
   * - 2
     - DRT-0222 on three driver pins: their nets fed only buffers that had been
       removed, so each was a net of one pin.
     - removal repeated until no trunk net is left without a load
   * - 3
     - detailed routing reached 0 markers, then crashed in its write-back of
       access points (``dbITerm::setAccessPoint``). ``pin_access`` alone, in test
       sessions, crashed with the held nets special, with or without the removal
       and with or without the obstructions; with no net held it ran through.
     - pin access before the nets are held
   * - 4
     - with pin access in the same session, the router kept its own copy of the
       design with the held nets as signal nets, and iteration 0 ended with 648,908
       markers over 519,475 um of wire. Stopped.
     - pin access in a session of its own, saved with the database
   * - 5
     - detailed routing reached 0 markers and wrote back, but the write-back
       dropped the wire of every special net, and the stage stopped on its own
       comparison (62,815 held nets changed).
     - held wires detached before the route and attached again after it

Results
-------

The sixth run, from ``build/flow_trunk/logs/5_trunk.log``::

  Disconnected buffers to remove after the route: 13
  Obstructions: 15024 on M2 to M5 around 3977 pin holes
  Held nets: 62815, 1062367 special boxes
  [INFO GRT-0014] Routed nets: 1089
  [INFO GRT-0303] Global routing runtime = 00:05:51
  [INFO DRT-0199]   Number of violations = 2209.
  [INFO DRT-0199]   Number of violations = 32.
  [INFO DRT-0199]   Number of violations = 15.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 0.
  Held nets restored unchanged: 62815
  Trunk nets after the route: 0 unrouted, 263 with 3337 shapes below M6 away from their pins
  Trunk route: 0 DRC markers

Global routing reported no overflow, and still disabled the trunk rule on 90 nets
(GRT-0273). Detailed routing took 37 minutes. The held nets kept every wire, and
the router left 0 markers. The trunk nets' wire came to 19,009 um, 8,804 um of it on
M6, 6,716 um on M7, 1,643 um on M5 and 817 um on M4.

The routed audit (``tests/audit_rules.tcl``) of ``build/flow_trunk/5_trunk.odb``::

  1089 nets above the leaves, 1685 leaf nets
  87029 shapes on the upper nets, 57494 of them pin access below M6
  5896 shapes break the rule
  FAIL clk has M5 at (111.600 47.876) (111.624 50.652), away from its pins
  FAIL clk has M5 at (112.224 9.540) (112.248 17.692), away from its pins

The rule failed worse than on ``5_hold.odb`` (2,159 failing items there: 2,151
shapes and 8 nets without wires). The obstructions are the same for every trunk
net, so the hole around one trunk net's pin is open to all of them. Clock buffers
stand close together, their holes overlap into lanes, and the router took M4 and
M5 through them: the 8 um of ``clk`` on M5 above crosses the hole of an input pin of
``clkbuf_3_2__f_u_mesh_interp.u_mesh_fifo.g_entry[7].entry_clk``, which is on
another net. Counted on ``5_trunk.odb``, 3,739 of the 3,975 holes overlap a hole of another
trunk net; the input and output pins of one clock buffer already lie within 1 um of
each other. Holes that open only to their own net would need the trunk nets routed
in groups whose holes don't meet, or a router that takes a layer range per net;
neither was tried.

The double spacing holds on both databases. The audit's new rule 1b measures, for
every M6 and M7 box of a trunk net, the distance to the nearest box of another net
on the same layer, and both ``5_hold.odb`` (12,700 trunk boxes) and ``5_trunk.odb``
(19,121) pass at 0.064 um. The GRT-0273 warnings concern the global router's
track count only; the detailed router kept the rule on every trunk net.

The third attempt missed the rule, so ``make finish`` keeps the hold ECO's
database, and the stage stays available as ``make trunk`` with
``ROUTED_DB=build/flow/5_trunk.odb``. The trunk rule stands in ``signoff/pending``
with the hold ECO's figure as the best of the three attempts.

Whole sign-off run without ``--record``
---------------------------------------

The final database of the third pass is unchanged by this run. A whole run without
``--record`` compared its figures with ``runs/signoff.csv`` for the first time::

  signoff run signoff/twite_ldc.toml -j 6 --out build/signoff/twite_ldc_r5

  PASS  slack        36 of 36 items passed, 966 s
  PASS  gatesim      16 of 16 items passed, 1814 s
  PASS  drc          3 of 3 items passed, 3158 s
          note: the deck ran on 150 of the die's 750 windows; --seed draws others
          note: 61333 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS twite_ldc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the fourth whole run (setup slack +21.5 ps, hold slack
+8.3 ps, 95.7 mW, 518,172 um of wire).
