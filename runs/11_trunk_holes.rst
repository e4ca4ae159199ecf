Trunk route of the offending nets only, with holes cut apart
============================================================

This is the fourth attempt at the trunk rule. The third (``10_trunk_route.rst``) routed every
trunk net again with every other net held and M2 to M5 closed away from trunk pins. It reached
0 router markers, but 5,896 shapes broke the rule, because the holes around the pins of different
nets overlapped and the router ran M4 and M5 through them. ``flow/trunk_route.tcl`` was changed in
three steps, each run from the hold ECO's database of the third pass (``build/flow/5_hold.odb``) on
14 threads. Runs 2 and 3 ran the script of commit ``b571ee7``, byte for byte; run 1 ran an
earlier form of it, without the V5 windows and the marker distance. The final database and GDS are
unchanged: ``make finish`` still takes the hold ECO's database.

What the stage does now
-----------------------

* Only the trunk nets that break the rule are routed again: nets with a shape below M6 outside
  every one of their pins' boxes grown by 1 um (the audit's measure), and nets without wire. The
  other 802 trunk nets keep their wires and are held with the signal nets.
* The 13 buffers that drive nothing are removed as before, and each net that fed one loses its
  wire in the access session, so that its dangling branch is routed again.
* Holes are cut apart. Between two pins of different nets to route, each hole ends short of the
  middle of the space between the pins' boxes, on the axis on which the boxes stand further apart,
  with a cut of 0.03 um or a quarter of the space. On M2 the hole reaches 0.5 um and is cut only
  where the boxes stand 0.1 um apart or more, so that the first pad over a pin keeps its room.
* V5 is closed too, except for one cut site over each pin: the V5 cut of the net's old wire
  within the pin's hole that lies nearest the pin, grown by 0.036 um. That leaves room for one cut
  and none on the next M5 or M6 track, so that no net can go down through another pin's window
  and climb out again. A pin whose net had no V5 cut within its hole keeps its whole hole open on
  V5.
* The stage can route in passes (``TRUNK_PASSES``). Each pass after the first routes the nets
  that still break the rule, the nets that the pass before left with a router marker, and the
  trunk nets with a shape within 1 um of such a marker. A pass ends after the router's first
  stubborn-tile round (9 rounds). ``make trunk`` runs one pass, for the reason under run 3.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Holes
     - Nets routed
     - Markers left
     - Nets, shapes below M6 away from pins
   * - hold ECO's database (start)
     - 
     - 
     - 0
     - 281 nets, 2,151 shapes in the audit; 287 nets, 1,276 shapes by the stage's count
   * - 1, ``build/flow_trunk2``
     - cut apart, V5 open
     - 287
     - 66
     - 105 nets, 635 shapes
   * - 2, ``build/flow_trunk3`` pass 1
     - cut apart, one V5 site a pin
     - 287
     - 192
     - 77 nets, 262 shapes
   * - 3, ``build/flow_trunk3`` pass 2
     - as run 2
     - 367
     - 447 after 6 rounds, stopped
     - not counted

The stage counts a shape, where the audit counts each layer of a via as a box of its own, so the
two counts differ on the same wire. The stage's count on the hold ECO's database is 1,276 shapes.

Run 1 was first started with 20 rounds. It had 66 markers after its first stubborn-tile round
(the ninth), and was stopped in its twelfth round, since each stubborn-tile round took a quarter of
an hour among the held nets' million boxes. It was run again with 9 rounds; the log of that run
is ``build/flow_trunk2/logs/5_trunk_pass1.log``::

  Pass 1: 287 of 1089 trunk nets to route (1276 shapes below M6 away from their pins, 8 nets without wire, ...)
  Holes: 1502 pins of 287 nets, 3396 cuts between holes of different nets
  Obstructions: 15800 on M2 to M5 around 1502 pin holes
  Held nets: 63617, 1081073 special boxes
  ...
  Held nets restored unchanged: 63617
  Trunk nets after pass 1: 0 unrouted, 105 with 635 shapes below M6 away from their pins
  Trunk route pass 1: 66 DRC markers

The session that ran it had its script edited on disk while it was routing; the routing and the
lines above came from the script as it was read before the edit, and the session then stopped on
an error in the script's tail, after it had saved its database. Later runs read a copy of the
script that was not touched.

Run 2, ``build/flow_trunk3/logs/5_trunk_pass1.log``::

  Holes: 1502 pins of 287 nets, 3396 cuts between holes of different nets
  V5 windows: 962 one-cut windows, 540 pins with the whole hole open
  Obstructions: 19807 on M2 to M5 and V5 around 1502 pin holes
  [INFO DRT-0199]   Number of violations = 2040.
  [INFO DRT-0199]   Number of violations = 661.
  ...
  [INFO DRT-0199]   Number of violations = 192.
  Held nets restored unchanged: 63617
  Trunk nets after pass 1: 0 unrouted, 77 with 262 shapes below M6 away from their pins
  Trunk route pass 1: 192 DRC markers

The routed audit (``tests/audit_rules.tcl``) of run 2's database
(``build/flow_trunk3/5_trunk_pass1.odb``), which counts each layer of a via as a box::

  1089 nets above the leaves, 1685 leaf nets
  81587 shapes on the upper nets, 57467 of them pin access below M6
  M7 trunk segments by track index mod 4: 0 on 0, 0 on 1, 7273 on 2, 3 on 3, 0 off the grid
  410 shapes break the rule
  18849 trunk boxes on M6 and M7 against 26296 boxes of other nets
  71 trunk boxes on 21 nets break the rule
  AUDIT FAIL (trunk, trunk_spacing)

So the trunk rule failed on 410 shapes, where the hold ECO's database fails on 2,151 shapes and 8
nets without wire, but the double spacing (rule 1b), which passes on the hold ECO's database,
failed on 71 boxes of 21 nets; they were not matched one by one against the router's markers
between shapes (see the diagnosis). Three M7 trunk segments lay on track index 3, next to a
reserved track, where the hold ECO's database has none. Rules 2 and 3 passed.

Global routing took under two minutes and detailed routing 41 minutes. The routed nets' wire came
to 10,410 um: 5,361 um on M6, 4,518 um on M7, and 185 um on M5, 190 um on M4, 198 um on M3 and
84 um on M2.

Run 3, the second pass on run 2's database, ``build/flow_trunk3/logs/5_trunk_pass2.log``::

  Pass 2: 367 of 1089 trunk nets to route (262 shapes below M6 away from their pins, 0 nets without
  wire, 290 more with or beside markers of the pass before)
  Holes: 1580 pins of 367 nets, 5595 cuts between holes of different nets
  V5 windows: 1071 one-cut windows, 509 pins with the whole hole open
  [INFO DRT-0199]   Number of violations = 2685.
  [INFO DRT-0199]   Number of violations = 1172.
  [INFO DRT-0199]   Number of violations = 934.
  [INFO DRT-0199]   Number of violations = 606.
  [INFO DRT-0199]   Number of violations = 497.
  [INFO DRT-0199]   Number of violations = 447.

The nets within 1 um of a marker brought the routed set from 77 to 367 nets, more than the first
pass routed, and the markers after six rounds stood at more than twice the first pass's (230 after
six rounds there; 211 of the 447 were V5 cuts against the closed areas). The run was stopped there,
so it has no database, and ``TRUNK_PASSES`` is set to one pass.

Diagnosis
---------

Where the strays went. With holes cut apart and V5 open (run 1) no hole connects two nets, yet
635 shapes broke the rule. ``tests/audit_rules.tcl`` on run 1's database lists them, and the
M5 segment of ``clk`` at x = 111.216 um, y = 25.412 to 26.716 um, overlaps no obstruction: it lies
in the hole of the input pin of ``clkbuf_leaf_27_clk``, on ``clknet_2_0_0_clk``. The router left
M6 through V5 into another net's hole, jogged on M5 and climbed out again. Trunks on M7 can use
only one track in four (index 2), since the double spacing keeps them a track away from the
reserved ones, so a jog between M6 tracks often has no M7 track nearby, and the router took M5
wherever a hole opened it. One V5 site a
pin (run 2) closed most of those jogs: 262 shapes on 77 nets were left. Which pins they lie next
to, and whether they are the 540 pins whose whole hole stayed open on V5, was not checked.

Where the markers lie. The router's report lists every marker with its sources. Of run 2's 192
markers, 158 name an obstruction and at most one net: cuts and pads that the router put against
or into the closed areas, 100 of them V5 cuts outside the windows. Those are not shapes of the
layout, but each is a place where the router found no legal way within the holes. The other 34 lie
between two nets' shapes, 27 of them M6 spacing. 25 of those lie between a trunk pad and a VSS or
VDD strap: 20 on the one M6 track between the VSS and VDD straps at y = 8.217 to 8.313 um, under
the FIFO entries' clock buffers of the input decoder and the output packer, 4 at y = 13.6 um and
1 at y = 40.3 um. There the trunk rule's double spacing can't hold. Run 1 left 36 markers
between shapes, 28 of them M6 spacing. On the hold ECO's database the straps there are VSS from
y = 7.929 to 8.217 um and VDD from 8.313 to 8.601 um, and the route left them on M5: the input of
``clkbuf_3_5_0_u_input_decoder.u_pixel_fifo.g_entry[0].entry_clk`` (pin y = 8.134 to 8.336 um)
rises on M5 from 8.496 to 8.732 um and reaches M6 at 8.720 um, 0.1 um clear of the VDD strap and
within the audit's 1 um. The cut holes end short of the pins in the neighbouring rows, so a hole
may not reach that far, and the router then put the pad on the track between the straps.

The attempt missed the rule: the offending shapes fell from 1,276 to 262 by the stage's count,
and the audit's count from 2,151 to 410, but the router left markers and rule 1b failed, so the
database is not taken. Whether the pins at these markers lost their old V5 site to a cut was not
checked. ``make finish`` keeps the hold ECO's
database, and the trunk rule stays in ``signoff/pending``.

What was not tried: cutting the holes only on the layer whose direction crosses the line
between the two pins, opening V5 windows from the access points rather than from the old wire, and
moving the clock buffers under the straps of the south rows, which is a placement change.
