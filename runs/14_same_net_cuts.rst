Same-net cuts, held trunk metal and a repair step
=================================================

This is the seventh attempt at the trunk rule. The sixth (``13_trunk_spread.rst``) left 101
offending shapes after its trunk session, and its signal session around the held trunks never
gave a database. This attempt changes three things in ``flow/trunk_first.tcl``:

* the trunk session cuts apart the pin holes of pins of the same net, as it already did for
  pins of different nets;
* the signal session holds the trunk metal on one special net of its own (``trunk_hold``) and
  disconnects the trunk nets' instance pins for the route, since with the trunk nets themselves
  special its write-back crashed;
* a repair step (``TRUNK_STEP=repair``) makes every net ordinary again and lets the detailed
  router take the markers that the signal session leaves.

The trunk session started from the sixth attempt's spread and pin access database
(``build/flow_s6/5_trunk_access.odb``), and it and the runs after it ran in ``build/flow_s7b``; one
signal session ran on the sixth attempt's trunk database in ``build/flow_s7a``. The runs were made by hand, on the
thread counts given below: the trunk and signal sessions and the first repair with the script of
commit a87ce24 (its comments aside), the second repair with that of commit 03b29d7, which moved
the signal session's DRT-1231 retries into a procedure that the repair shares.

Same-net cuts
-------------

Of the sixth attempt's 101 offending shapes, 71 reached into the 1 um zones of two pins of the same
net: the holes of two nearby pins of one net joined, and the router linked the pins on M3 or M4
through the joined hole, beyond 1 um of either pin. 2 touched the zone of one pin, and 28 touched
none; 21 of those were one net (``clknet_1_0_0_u_input_decoder.g_entry[1].high_clk``) running
through another net's hole. This was read from the audit report and the database
(``build/flow_s6/5_first_trunks.odb``) by a probe outside the repository.

The holes are now cut at the middle of the space between any two pins, of the same net or not.
The dry run (``TRUNK_DRY=1``) read::

  Holes: 3977 pins of 1089 nets, 15971 cuts between holes
  V5 windows: 3862 cut sites chosen at track crossings, 35 pins with the whole hole open

against 15,045 cuts and 34 whole holes in the sixth attempt.

Trunk session
-------------

On 8 threads, beside another run on 7 (``build/flow_s7b/logs/trunks.log``)::

  Signal nets set aside: 62003 with wires, 822 without
  [INFO DRT-0199]   Number of violations = 3034.
  [INFO DRT-0199]   Number of violations = 624.
  [INFO DRT-0199]   Number of violations = 382.
  [INFO DRT-0199]   Number of violations = 132.
  [INFO DRT-0199]   Number of violations = 87.
  [INFO DRT-0199]   Number of violations = 78.
  [INFO DRT-0199]   Number of violations = 72.
  Trunks first: 0 trunk nets unrouted, 5 with 18 shapes below M6 away from their pins, 72 DRC markers

The detailed route took 85 minutes (the sixth attempt: 40 on 14 threads). Of the 72 markers, 69
lie against the M3 and M4 covers or the M5 fence, which go after the route; 1 is an M6 short and 1
an M6 spacing between two trunk nets, and 1 is M5 spacing to a supply strap.

The routed audit of the session's database (``build/flow_s7b/5_first_trunks.odb``)::

  1089 nets above the leaves, 1685 leaf nets
  M7 trunk segments by track index mod 4: 0 on 0, 0 on 1, 12678 on 2, 0 on 3, 0 off the grid
  29 shapes break the rule

So 29 shapes break the trunk rule (101 in the sixth attempt), on 5 nets. Every one of them is an
M5 or V5 shape: the net drops from M6 through a V5 to an M5 piece of up to 600 nm and climbs
back through a second V5, which moves it to another M6 track. Each of the 11 V5 cuts among them
stands within 0.53 um of another trunk net's pin, and between 1.05 and 22 um from the nearest pin
of its own net, so the jogs run through other nets' M5 windows. A window is up to 320 nm tall and
so holds V5 cuts on more than one M6 track. (A probe outside the repository read this from the
database and the audit report.)

Signal session
--------------

A first signal session, on the sixth attempt's trunk database (``build/flow_s7a``, 7 threads, the
ring as committed in 001dac4 and nine rounds), ran through its route: 20,258, 1,671, 1,256, 364,
295, 286, 286, 286, 286 markers. It then crashed in the router's write-back
(``drt::io::Writer::updateDbAccessPoints``, ``odb::dbITerm::setAccessPoint``), as pin access did
with held special nets in the third attempt (``10_trunk_route.rst``), so the sixth attempt's ring
run would have ended so too. A test session (``pin_access`` alone) with the trunk metal on one
special net and the trunk pins disconnected first crashed in the router's reading of the design
(``TopLayerBTermHandler::processBTermsAboveTopLayer``) on the clock ports, which it had
disconnected as well; with the ports left on their nets, pin access ran through in 7 minutes.

Of that first session's 286 markers, 133 were M6 spacing between a signal wire and the ring.
Their boxes are 43 nm wide in 90 cases and 39 nm in 29: the signal wire's end stands that far from
the ring, so 75 and 71 nm from the trunk metal, more than the trunk rule's 64 nm. These markers
name only the ring, which goes after the route. 8 of the 133 are under 32 nm wide.

The committed session on the seventh attempt's trunk database, on 14 threads
(``build/flow_s7b/logs/signals.log``)::

  Trunk nets: 1089, 0 without wire, 18 shapes below M6 away from their pins
  Signal nets whose wires meet trunk metal or its spacing: 2517
  Held trunk nets: 1089, 51686 special boxes, 125536 ring wires around them on M6 and M7
  ...
  Trunks first, signals: 311 DRC markers, 5 signal nets with pins but no wire

Its markers after each round were 21,315, 1,768, 1,229, 366, 317, 311, 311, 311 and 311, and it
took 40 minutes. It wrote back, and every held trunk net got its wire back unchanged. Of the
311 markers, 143 name the ring (140 M6 spacing), 156 lie between a signal wire and the held trunk
metal below M6 (51 M2 end-of-line keep-out, 35 V3 and 10 V4 cut spacing, 18 M3 and 15 M4
end-of-line keep-out, and smaller groups), and 12 are M2 shorts between signal nets or with a
cell.

Repair
------

The repair step (``TRUNK_STEP=repair``) opens the signal session's database
(``build/flow_s7b/5_first.odb``), in which every net is ordinary again and the ring is gone, routes
globally the nets without wires, and runs the detailed router over the whole die, which keeps the
wires that no marker touches. Global routing found only 13 um to route, so it left the nets with
wires alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Markers after each round
     - Stop
   * - 1
     - 
     - first round, after 15 minutes: DRT-1231 on
       ``u_line_window.g_bank[3].u_slice.word_even[199]``/SE
   * - 2, with that pin's net routed from the start (``flow/repair_no_access.txt``)
     - 421 (22 minutes), 416 (23 minutes)
     - third round: DRT-1231 on ``u_line_window.g_bank[7].u_slice.word_odd[239]``/SI; the
       third route was stopped by hand at its start, so there is no database

With the ring gone, the 140 M6 markers against it went, but the first round of the repair ended
with 421 markers, more than the 311 that the signal session left, and the second round cleared
only five. After the second round (``5_first_repair_drc.rpt-1.rpt``) they were 111 M4, 63 M5, 57 M2
and 12 M3 end-of-line keep-out, 33 M4 and 16 M5 end-of-line spacing, 28 V3 and 7 V4 cut spacing,
and smaller groups; 359 of the 416 lie between a net whose name marks a clock net and another net, and 29 between two such nets. Which of the clock
nets are trunk nets was not counted. Each route costs about 50 minutes on 14 threads before it
reaches the point where it stopped, and a stop throws away the rounds before it, so the step was
not run again.

The signal session's database
-----------------------------

The signal session's database (``build/flow_s7b/5_first.odb``) is the first routed database of the
trunks-first route, with its 311 markers. Its routed audit::

  1089 nets above the leaves, 1685 leaf nets
  M7 trunk segments by track index mod 4: 0 on 0, 0 on 1, 12678 on 2, 0 on 3, 0 off the grid
  29 shapes break the rule
  31384 trunk boxes on M6 and M7 against 29737 boxes of other nets
  9 trunk boxes on 4 nets break the rule
  ...
  AUDIT FAIL (trunk, trunk_spacing)

So the trunk rule fails on the 29 jogs of the trunk session, and the spacing rule (1b) on 9 trunk
boxes, against 2,151 and 0 on the final database. With the flow's own extraction
(``EXTRACT_STAGE=5_first flow/extract.tcl``), ``tests/check_targets.tcl`` read::

  FAIL  skew_slow        95.6 ps over 11396 clk flops (SPEF), limit 80 ps, arrival 354.2 ps at u_input_decoder.active_tag[5]$_SDFF_PN0_ to 449.8 ps at u_line_window.g_bank[7].s1_ce$_SDFF_PN0_
  PASS  skew_fast        70.0 ps over 11396 clk flops (SPEF), limit 80 ps, ...

and a timing probe outside the repository, which reproduced sign-off's figures on the hold ECO's
database in the sixth attempt, read setup WNS +18.4 ps at SS and hold WNS -25.7 ps at FF, on
scan inputs and on ``u_output_packer.beat_user``/D. So the rerouted trunks move the arrivals by
more than the skew limit allows (77.9 ps on the final database), and the trunks-first database
would need its own clock balance and hold repair after the route, as well as a clean route.

Diagnosis
---------

Cutting the holes of the same net apart took the trunk session from 101 offending shapes to 29,
on 5 nets, and every one left is an M5 jog through another net's M5 window. Holding the trunk
metal on a special net of its own, with the trunk pins disconnected, let the signal session end
with a database for the first time, so the whole trunks-first route now runs through to a routed
database with every trunk net on M6 and M7 but for those 29 shapes. That database is not clean:
the signal session leaves 311 router markers, and the repair step, which should take them with
every net free, did not converge (421, then 416) and stopped twice on pins without an access
point, each stop costing a route of about 50 minutes. On that database the skew at SS reads
95.6 ps against the 80 ps limit, and hold misses by 25.7 ps at FF, so it would need its own clock
balance and hold repair too. The final views therefore keep the hold ECO's database, and the rule
stays open after seven attempts.

Shorter M5 windows. To keep a V5 on a second M6 track out of a window, one trunk session ran with
windows 240 nm tall instead of 320 (half-height 0.120 um in place of 0.160 in a copy of the script,
``build/flow_s7d``, 12 threads beside the CI rehearsal). A V5 64 nm from the site needs M5 up to
91 nm from it, which the end-to-end spacing of 40 nm to the fence then forbids, while a V4 on the
nearest M4 track still fits. Its markers after the first two rounds were 7,528 and 3,003, against
3,034 and 624 with the taller windows, and 2,710 of the 3,003 were M5 against the fence (1,692
end-of-line keep-out, 1,018 shorts): the router's M5 pieces in the windows need more room than that.
It was stopped in its third round, so it has no database, and the script keeps 320 nm windows.

What the runs point to, not tried:

* windows that keep a second V5 out by some other means than their height, so that no net can
  change M6 track through another net's window; that would remove the 29 jogs;
* in the signal session, keeping signal wires away from the held trunk metal below M6 by the
  end-of-line keep-out as well as the spacing, since 156 of its 311 markers are end-of-line and cut
  spacing against that metal, and the repair leaves them;
* a repair that routes only the nets that its markers name, instead of a whole-die detailed route,
  so that a DRT-1231 stop costs minutes rather than a route.
