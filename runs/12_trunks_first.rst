Trunks first, on a die without signal wires
===========================================

This is the fifth attempt at the trunk rule. The fourth (``11_trunk_holes.rst``) routed the
offending trunk nets among the held signal wires, and left router markers where the signal wires
and the M6 supply straps left the trunks too little room. ``flow/trunk_first.tcl`` (``make
trunks-first``) routes every trunk net first, with the signal nets' wires set aside, and then, in a
second session, the signal nets that meet the new trunks again around them. All runs started from
the pin access session of the fourth attempt on the hold ECO's database
(``build/flow_trunk2/5_trunk_access.odb``, the same netlist and placement as ``build/flow/5_hold.odb``
with the 13 load-less buffers disconnected) and ran on 14 threads in ``build/flow_tf``. The final
database and GDS are unchanged: ``make finish`` still takes the hold ECO's database.

What the trunk session does
---------------------------

* Every one of the 1,089 trunk nets loses its wire and is routed again. The other 62,825 signal
  nets become special nets with their wires detached, so that neither router touches them; their
  wires come back unchanged after the route.
* M2 to M4 are closed except for the pin holes of the fourth attempt: each pin's box grown by
  0.95 um (0.5 um on M2), cut apart at the middle of the space between pins of different nets.
* Each pin gets one V5 cut site: the V5 cut of the hold ECO's trunk wire nearest the pin within
  its hole, or else the crossing of an M5 and an M6 track nearest the pin within its hole, clear of
  the supply straps and, where the hole allows, 150 nm from another net's site.
* M5 is closed except for a window around each cut site: 176 nm wide, one M5 track with the 72 nm
  that M5 keeps from wide metal on each side, and 320 nm tall, for a V4 on the M4 track above or
  below. A V5 can then stand only on a window, and no trunk can run along M5 between holes. A pin
  without a site keeps its whole hole open on M5.
* Global routing, then detailed routing in 9 rounds (``-droute_end_iter 8``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Closure below M6
     - Markers after each round
     - Trunk nets, shapes below M6 away from pins
   * - hold ECO's database (start)
     - 
     - 0
     - 287 nets, 1,276 shapes by the stage's count (281 nets, 2,151 shapes in the audit)
   * - 1
     - holes on M2 to M5, V5 closed except one window a pin, M6 straps covered
     - 4,092, 1,834, stopped in the third round
     - not counted
   * - 2
     - holes on M2 to M4, M5 closed except 76 nm wide windows
     - 20,553 after the first round, stopped
     - not counted
   * - 3, ``make trunks-first`` as committed
     - holes on M2 to M4, M5 closed except 176 nm wide windows
     - 4,449, 2,163, 1,771, 1,051, 834, 718, 623, 591, 557
     - 34 nets, 110 shapes by the stage's count

Run 1 ran an earlier form of the script: V5 closed except for a window of the cut site grown by
36 nm (as in the fourth attempt), a pin without an old V5 cut in its hole kept its whole hole open
on V5 (2,395 of 3,977 pins), and the M6 supply straps were covered, grown by 48 nm. After the
second round 807 of its 1,834 markers were V5 cuts against the closed V5, 730 of them within the
net's own hole and 354 of those within 200 nm of the net's own window: the router put the cut on
a neighbouring track crossing and left the clash with the cut-layer obstruction to its repair
rounds. Each round took about 20 minutes, so the run was stopped in its third round. Its log and
reports are in ``build/flow_tf/attempt5a``.

Run 2 closed M5 instead of V5, with windows 76 nm wide (the via's pad and 26 nm a side). After
its first round 13,099 of its 20,553 markers were M5 spacing to the obstruction: M5 and M4 keep
72 nm from metal wider than 24 nm (the layers' spacing tables), and the router counts an
obstruction as wide metal. It was stopped there.

Run 3 ran the committed script (its code matches ``flow/trunk_first.tcl`` line for line; only
comments were added after the run). Its log, ``build/flow_tf/logs/trunks.log``::

  Trunk nets: 1089 above 1685 leaf nets, 1276 shapes below M6 away from their pins before; 13 disconnected buffers to remove
  Holes: 3977 pins of 1089 nets, 16497 cuts between holes of different nets
  V5 windows: 2277 cut sites chosen at track crossings, 389 pins with the whole hole open
  V5 windows: 1311 taken from the old wire, 2666 without an old cut site
  Obstructions: 36353 on M2 to M5
  Signal nets set aside: 62815 with wires, 10 without
  ...
  [INFO DRT-0267] cpu time = 19:05:14, elapsed time = 01:38:59, memory = 10760.89 (MB), peak = 11843.88 (MB)
  Trunks first: 0 trunk nets unrouted, 34 with 110 shapes below M6 away from their pins, 557 DRC markers

The trunks' wire came to 19,533 um: 9,826 um on M6, 8,555 um on M7, and 93 um on M5, 292 um on
M4, 446 um on M3 and 318 um on M2. Global routing reported GRT-0273 (NDR dropped from its own
count) on 61 nets; the detailed router keeps the rule's spacing on them regardless.

The routed audit (``tests/audit_rules.tcl``) of run 3's database
(``build/flow_tf/5_first_trunks.odb``, with the signal wires back as they were)::

  1089 nets above the leaves, 1685 leaf nets
  100003 shapes on the upper nets, 61983 of them pin access below M6
  M7 trunk segments by track index mod 4: 0 on 0, 0 on 1, 12441 on 2, 3 on 3, 0 off the grid
  182 shapes break the rule
  29526 trunk boxes on M6 and M7 against 26296 boxes of other nets
  1832 trunk boxes on 312 nets break the rule
  AUDIT FAIL (trunk, trunk_spacing)

So the trunk rule failed on 182 shapes (410 in the fourth attempt, 2,151 on the final database).
The spacing rule (1b) says nothing yet here: the signal wires are the hold ECO's, routed around the
old trunks, and the signal session reroutes those that meet the new ones. Rules 2 and 3 passed.

Diagnosis
---------

With the whole die free of signal wires, the trunk nets found M6 and M7 room almost everywhere:
34 nets kept 110 shapes away from their pins, against 77 nets with 262 shapes in the fourth
attempt and 287 nets with 1,276 shapes on the hold ECO's database. But the router left 557
markers. 402 of them name an obstruction and at most one net: M5 and M4 shapes against the
closed areas (221 M5 spacing, 91 M4 spacing), that is, places where the router found no legal way
from a pin through its hole and window. 155 lie between shapes: 101 between a trunk and a VDD or
VSS strap, 50 between two trunk nets.

Where they lie. 344 of the 557 markers lie below y = 20 um, in the south rows, and the nets they
name are mostly the clock nets of the FIFO entries: ``u_output_packer.u_fifo.g_entry[*].entry_clk``
(174 mentions), ``u_input_decoder.u_pixel_fifo.g_entry[*].entry_clk`` (130) and
``u_mesh_interp.u_mesh_fifo.g_entry[*].entry_clk`` (28). Their buffers stand in adjacent rows, so
the holes are cut short between rows, and under the M6 strap pairs, so that a pin's window must
sit outside a strap pair that the cut hole may not reach. The 110 stray shapes lie on the same
nets: 20 on ``clknet_0_u_input_decoder.u_pixel_fifo.g_entry[4].entry_clk``, 15 on
``clknet_0_u_input_decoder.shadow_first_clk``, 13 on ``clknet_0_u_output_packer.u_fifo.g_entry[4].entry_clk``.

So the markers no longer follow the signal wires but the placement of the FIFO entries' clock
buffers, packed in neighbouring rows under the M6 supply straps of the south rows. Whether their
holes, once cut apart from the neighbours', leave any legal pin access within 1 um of the pins was
not checked pin by pin.

The trunk session's database was not taken, since its trunk wires carry router markers that the
signal session would hold as fixed metal. The signal session (``TRUNK_STEP=signals``) was started
on it to try its mechanics; its outcome is under the next heading.

Signal session
--------------

The signal session holds the trunk nets as special nets with their wires detached, puts an
obstruction one minimum spacing (32 nm) around every trunk box on M6 and M7, so that the signal
nets keep the trunk rule's double spacing, and removes the wires of the signal nets that come
within a layer's minimum spacing of trunk metal (twice that on M6 and M7). Its first run stopped
at the detailed router with no guides (DRT-0626, ``build/flow_tf/logs/signals_incremental.log``):
the trunk session had dropped the signal nets' guides, and incremental global routing routes only
the nets that a netlist change marks. The script now routes every signal net globally again, and
the second run, on 14 threads, read (``build/flow_tf/logs/signals.log``)::

  Trunk nets: 1089, 0 without wire, 110 shapes below M6 away from their pins
  Trunk metal: 100003 boxes, 29526 on M6 and M7
  Signal nets whose wires meet trunk metal or its spacing: 2166
  Held trunk nets: 1089, 48231 special boxes, 29526 spacing obstructions
  ...
  [INFO DRT-0199]   Number of violations = 13963.
  [INFO DRT-0199]   Number of violations = 999.

  [INFO DRT-0195] Start 2nd optimization iteration.
  [ERROR DRT-1231] Pin u_line_window.g_bank\[1\].u_slice.word_even\[17\]$_DFF_P_/SI does not have access point
  Error: trunk_first.signals.tcl, 757 DRT-1231

The detailed router's track assignment took only the 2,166 nets without wires, and kept the
other signal wires. After its second round it had 999 markers, 329 of them M6 spacing and 134 V5
cut spacing; they were not sorted by source, since the router reports its markers only every fifth
round here. In its third round it stopped on a scan input without an access point, so the session
has no database. The route reads the access points of the pin access session, which ran before the
trunks were routed again; whether a held trunk shape now covers that pin's access points was not
checked. So whether the signal nets close around held trunks is not known.

What was not tried: spreading the FIFO entries' clock buffers in the south rows, or keeping them
out from under the M6 strap pairs, before the clock stage's legalization (a placement change that
reroutes the whole block), and routing the trunks first within the main flow, ahead of the signal
route and the ECOs.
