Local trunk route on the hold ECO's database
============================================

This is the eighth attempt at the trunk rule. The fifth to seventh attempts routed every trunk
net first and then every signal net again around them, on a spread placement, so that the whole
die had to be routed again and its clock arrivals moved (``14_same_net_cuts.rst``). This attempt
keeps the hold ECO's routed database, which signs off but for the trunk rule, and routes again only
what breaks the rule. ``flow/trunk_first.tcl`` gains a step for it (``TRUNK_STEP=local``,
``TRUNK_STAGE=5_local``, ``make trunk-local``):

* the trunk nets with a shape below M6 away from their pins, or without a wire, are routed again
  (287 of 1,089), with the trunk session's pin holes, M5 windows, covers and fence built for their
  pins only;
* the other 802 trunk nets are held as fixed metal on one special net with their pins
  disconnected, as the signal session holds trunks;
* the signal nets are set aside without wires, as in the trunk session;
* buffers whose outputs drive nothing are disconnected, and removed after the route. The search
  repeats, since a buffer that loses its only load drives nothing in turn; it found 13, the 8 that
  the audit lists as trunk nets without wires and 5 buffers that fed only them.

The signal session (``TRUNK_STEP=signals``) and the repair step (``TRUNK_STEP=repair``) then run
as in the seventh attempt, on ``5_local_trunks.odb`` and ``5_local.odb``. The runs were made by
hand in ``build/flow_s8`` from ``build/flow/5_hold.odb``, with the script of commit e491d0d.

Holding the signal wires
------------------------

The first runs held every signal wire as fixed metal too, so that only the trunk nets would be
routed. With all of it on one special net, the router's first round needed 11 minutes and 43 GB
for its first tenth; with each net's wire as special wires of that net, 4 minutes and 43 GB, and
it then stopped with::

  [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.

against 2 minutes and 6 GB for the whole trunk session of the seventh attempt. The signal nets are
therefore set aside without wires, as there, and routed again afterwards where they meet the new
trunks.

Trunk session
-------------

On 8 threads (``build/flow_s8/logs/local.log``)::

  Local repair: 287 of 1089 trunk nets to route again, 13 buffers without loads disconnected
  Trunk nets: 1089 above 1685 leaf nets, 1348 shapes below M6 away from their pins before; 13 disconnected buffers to remove
  Holes: 1502 pins of 287 nets, 3769 cuts between holes
  V5 windows: 611 cut sites chosen at track crossings, 53 pins with the whole hole open
  Held trunk nets: 802, 18706 special boxes
  Nets set aside: 62815 with wires, 10 without
  ...
  Trunks first: 0 trunk nets unrouted, 3 with 7 shapes below M6 away from their pins, 100 DRC markers

The markers after each round were 1,970, 456, 299, 157, 121, 106 and 100, in 55 minutes. Of the
100, 91 lie against the M2 to M4 covers or the M5 fence, which go after the route (53 of them are
M5 shorts with the fence, where trunk metal runs on a fenced track near its own pin). The other 9
are 5 M6 spacing between two trunk nets, 3 M5 spacing or shorts with VSS and 1 M6 short with the
held trunk metal (counted from ``5_local_trunks_drc.rpt`` by a probe outside the repository).

The routed audit of its database (``build/flow_s8/5_local_trunks.odb``, signal wires back as they
were)::

  1089 nets above the leaves, 1685 leaf nets
  M7 trunk segments by track index mod 4: 0 on 0, 0 on 1, 7637 on 2, 0 on 3, 0 off the grid
  11 shapes break the rule

So 11 shapes on 3 nets break the trunk rule, against 2,151 on 281 nets on the final database and
29 after the seventh attempt's trunk session. Rule 1b fails here, as it must, because the signal
wires still overlap the new trunks.

Signal session
--------------

On 12 threads (``build/flow_s8/logs/signals.log``)::

  Trunk nets: 1089, 0 without wire, 7 shapes below M6 away from their pins
  Signal nets whose wires meet trunk metal or its spacing: 1004
  Held trunk nets: 1089, 39582 special boxes, 78068 ring wires around them on M6 and M7
  ...
  Trunks first, signals: 1055 DRC markers, 6 signal nets with pins but no wire

The first route stopped in its third round (8,208 and 789 markers before) with::

  [ERROR DRT-1231] Pin u_input_decoder.g_coef_beat\[5\].coefs\[73\]$_DFF_P_/SE does not have access point

and the retry, with that pin's net routed from the start, ran its nine rounds: 8,934, 1,524,
1,377, 1,063, 1,056 and four times 1,055, 55 minutes in all. 1,004 signal nets met the new
trunks, against 2,517 in the seventh attempt.

Of the 1,055 markers, 728 are M6 spacing between a signal wire and the ring. The ring stands
around every trunk on M6 and M7, the 802 held ones included, whose neighbours the original route
had placed at the double spacing. 648 of those 728 markers are 39 to 48 nm wide, so the signal
wire stands 71 to 80 nm from the trunk metal, more than the rule's 64 nm, and 80 are narrower. The
rest are 89 V5 cut spacing between signal nets, 66 end-of-line keep-out and 26 cut spacing between
signal wires and held trunk metal below M6, 24 M2 shorts and smaller groups.

Repair
------

The repair step on 14 threads (``build/flow_s8/logs/repair.log``), with the two pins that had
stopped routes added to ``flow/repair_no_access.txt``, made every net ordinary again and routed the
whole die. Its markers after each round were 170 (24 minutes), 149 (19 minutes), 138, 85 and 85,
and its sixth round, the first on stubborn tiles, was 70% through after 19 minutes with 85 markers
still, while the router's memory rose from 14 to 29 GB. It was stopped there, so it has no
database.

Of the 85 markers after the fifth round (``5_local_repair_drc.rpt-4.rpt``), 51 are end-of-line
keep-out or end-of-line spacing on M2 to M5, 13 cut spacing on V3 and V4, 9 spacing or shorts on M6
and M7, 3 against VSS on M5, and the rest single spacing and shorts on M4 and M5. 81 of the 85
involve a net whose name marks a clock net (25 of them between two such nets), and 33 lie in the
south rows below y = 15 um, where the FIFO entries' clock buffers stand under the M6 straps. The
seventh attempt's repair had 421 and 416 markers after its first two rounds.

A second local trunk session, on the signal session's database, for the 3 nets that still break
the rule (12 threads, ``build/flow_s8b``, a copy of the script reading ``5_local.odb``), stopped
before its first round::

  [WARNING DRT-0215] Pin clkbuf_3_0_0_u_input_decoder.u_pixel_fifo.g_entry\[1\].entry_clk/A not covered by guide.
  [ERROR DRT-0218] Guide is not connected to design for net clknet_0_u_input_decoder.u_pixel_fifo.g_entry\[1\].entry_clk

Global routing routed the three nets (128 um), but the detailed router, which this step runs
without its own pin access, found their load pins outside the guides. The access points stored in
that database come from the signal session, during which the trunk pins were disconnected, whereas
the first local session read those of the hold ECO's route. With the step's ``-no_pin_access``
taken out, the router ran its own pin access and routed the three nets down to 1 marker, and then
crashed in its write-back of the access points (``odb::dbITerm::setAccessPoint``), as in the
seventh attempt, since the set-aside signal nets are special and connected.

Pin access was therefore run in a session of its own on ``5_local.odb``, with every net ordinary
(``pin_access``, 4 minutes on 12 threads), and the local step again on that database::

  Local repair: 3 of 1089 trunk nets to route again, 0 buffers without loads disconnected
  Holes: 21 pins of 3 nets, 4 cuts between holes
  Held trunk nets: 1086, 39279 special boxes
  ...
  Trunks first: 0 trunk nets unrouted, 0 with 0 shapes below M6 away from their pins, 1 DRC markers

Its markers after each round were 20, 3, 3, 3, 2, 2 and 1, in 3 minutes, and the last is an M5
short with the fence, which goes after the route. The routed audit of that database
(``build/flow_s8b/5_local2_trunks.odb``)::

  Rule 1: clk and noc_clk nets above the leaf level on M6 and M7 only, apart from pin access
  1089 nets above the leaves, 1685 leaf nets
  M7 trunk segments by track index mod 4: 0 on 0, 0 on 1, 7636 on 2, 0 on 3, 0 off the grid
  pass
  ...
  19515 trunk boxes on M6 and M7 against 27078 boxes of other nets
  23 trunk boxes on 12 nets break the rule
  AUDIT FAIL (trunk_spacing)

So every trunk net lies on M6 and M7 but for its pin access, for the first time in any database of
this design. This database is not a routed design yet: its signal wires are those of the first
signal session, 5 signal nets meet the new trunks of the three nets, the spacing rule (1b) fails on
23 trunk boxes, and the markers of the first signal session are still there.

The signal session on it (``TRUNK_STAGE=5_local2``, 12 threads, ``build/flow_s8b/logs/signals.log``)
routed again the 5 signal nets that met the new trunks and the nets of the listed pins, and ran
its nine rounds without a stop: 407, 340 and seven times 324 markers, in 26 minutes, with every
held trunk wire back unchanged and no signal net left without a wire. Of the 324, 265 are M6
spacing to the ring, 238 of them at 32 nm or more from it, so 64 nm or more from the trunk metal;
12 more are against the ring on M6 and M7, and 47 are end-of-line keep-out, end-of-line spacing and
cut spacing between signal wires and the held trunk metal below M6. The V5 cut spacing between
signal nets and the M2 shorts of the first signal session are gone.

The routed audit of that database (``build/flow_s8b/5_local2.odb``)::

  Rule 1: clk and noc_clk nets above the leaf level on M6 and M7 only, apart from pin access
  ...
  pass
  19515 trunk boxes on M6 and M7 against 27078 boxes of other nets
  19 trunk boxes on 11 nets break the rule
  AUDIT FAIL (trunk_spacing)

Every one of the 19 boxes stands too near another clock net's metal on M6: two trunk nets of the
FIFO entries in the south rows (both clock nets of ``u_output_packer.u_fifo`` and
``u_input_decoder.u_pixel_fifo``), or such a trunk and the leaf net
``u_output_packer.g_lane[5].lane_clk``. Several read 0.000 um, so they touch: these are the M6
spacing markers and the short between trunk nets that the first local trunk session left, which
the signal session cannot move, since it holds every trunk.

The repair step on that database (14 threads) ended its first round at 183 markers, after 24
minutes, and was stopped in its second round at the end of the session, so it has no database.

Timing
------

The signal session's database was extracted by the flow's own extraction
(``EXTRACT_STAGE=5_local flow/extract.tcl``). ``tests/check_targets.tcl`` on it read::

  FAIL  skew_slow        83.9 ps over 11396 clk flops (SPEF), limit 80 ps, arrival 373.9 ps at u_input_decoder.g_entry[1].low[69]$_DFF_P_ to 457.8 ps at u_line_window.g_bank[7].s1_ce$_SDFF_PN0_
  PASS  skew_fast        64.2 ps over 11396 clk flops (SPEF), limit 80 ps, arrival 220.8 ps at u_input_decoder.g_entry[1].low[69]$_DFF_P_ to 285.0 ps at u_line_window.g_bank[7].s1_ce$_SDFF_PN0_

and the timing probe outside the repository that the seventh attempt used read setup WNS +11.4 ps
at SS and hold WNS -15.9 ps at FF, on two scan inputs of bank 6's slice, a write data pin of bank
6's macro and two more endpoints. The routed audit of that database::

  11 shapes break the rule
  19517 trunk boxes on M6 and M7 against 27078 boxes of other nets
  19 trunk boxes on 11 nets break the rule

So the local route moves the arrivals far less than the seventh attempt's whole route (95.6 ps of
skew at SS, hold -25.7 ps at FF), but the skew is still 3.9 ps over the limit. The latest register
is ``u_line_window.g_bank[7].s1_ce``, as in the seventh attempt, which sits alone behind a balance
buffer of its own (``clock_balance_138014``, BUFx8 in LVT). A probe outside the repository swapped
that buffer to its SLVT twin in a copy of the database, which needs no new routing, and ran
``tests/check_targets.tcl`` on the copy with the same extraction::

  PASS  skew_slow        79.8 ps over 11396 clk flops (SPEF), limit 80 ps, arrival 373.9 ps at u_input_decoder.g_entry[1].low[69]$_DFF_P_ to 453.7 ps at u_line_window.g_bank[7].s1_ce$_SDFF_PN0_
  PASS  skew_fast        62.8 ps over 11396 clk flops (SPEF), limit 80 ps, ...

so the swap alone brings the skew under the limit, by 0.2 ps. Its effect on hold was not read.

Diagnosis
---------

Routing again only the offending trunk nets, with the compliant ones held, takes the trunk rule
from 2,151 offending shapes on 281 nets to 11 on 3, and removes the 13 buffers that drive nothing,
which the ECO had left. It also leaves far less for the signal route: 1,004 signal nets met the
new trunks, and the repair after the signal session came down to 85 markers, against 416 in the
seventh attempt. It does not give a clean route: the markers left lie between clock nets and their
neighbours below M6, mostly end-of-line keep-out and cut spacing around the trunks' pin access in
the south rows, and the repair stopped improving at 85 while its memory grew. On the signal-routed
database the skew at SS is 83.9 ps and hold misses by 15.9 ps at FF, so even a clean route would
need a clock balance and hold repair, whose own detailed route may move trunk wires again. A
second local session on the three nets left, after a pin access session of its own, brought the
trunk rule to a pass, so the trunk route itself is solved; what is open is a clean signal route
around the new trunks and the timing repair after it. The final views therefore keep the hold
ECO's database, and the rule stays open after eight attempts.

What the runs point to, not tried:

* a repair that routes only the nets that its markers name, with the trunk metal held, rather
  than the whole die, whose first round alone takes over 20 minutes on 14 threads;
* keeping the signal wires from the held trunk metal below M6 by the end-of-line keep-out as well
  as the spacing in the signal session;
* the second local session's pin access session and trunk session in the flow (``make
  trunk-local`` runs one local session, on the hold ECO's database);
* the swap of that balance buffer in the flow, with a hold repair after the route, judged with the
  audit afterwards.

Spacing passes
--------------

The spacing rule (1b) failed on the second signal session's database on 19 trunk boxes between
trunk nets in the south rows, which the signal session cannot move, since it holds every trunk.
Two more local trunk sessions were run by hand in ``build/flow_s9`` on it, to route those trunk
nets again, with the script of commit b0e5b39 except that the third session's reading of the audit
took both nets of every rule 1b failure, not only pairs of trunk nets. A rerun with the pair
filter chose the same 11 nets and was stopped after that count, since it would repeat the run:

* a pin access session of its own on ``5_local2.odb`` (``TRUNK_STEP=access``, 8 threads,
  6 minutes), written as ``5_local2_access.odb``;
* a third local session on that database (``TRUNK_STAGE=5_local3``,
  ``TRUNK_INPUT=5_local2_access.odb``, 8 threads), with ``TRUNK_AUDIT`` naming the routed audit's
  report of ``5_local2.odb``, so that the trunk nets on both sides of each rule 1b failure between
  two trunk nets are routed again: 11 nets;
* a fourth local session on the third one's trunk database (``TRUNK_STAGE=5_local4``,
  ``TRUNK_INPUT=5_local3_trunks.odb``, 8 threads), with ``TRUNK_MARKERS`` naming the third
  session's marker report, so that the trunk nets its markers name, those against the covers and
  the fence aside, are routed again: 3 nets.

The third session's markers after each round were 155, 39, 22, 17, 17, 8 and 8. Of the last 8, 6
lie against the fence and 1 against an M4 cover, which go after the route, and 1 is an M6 spacing
marker between ``clknet_0`` and ``clknet_3_0_0`` of ``u_output_packer.u_fifo.g_entry[2]``. The
stage's own count left 1 shape below M6 away from its pin, on
``clknet_3_2_0_u_output_packer.u_fifo.g_entry[2].entry_clk``. The fourth session's markers were 39,
6, 2, 2 and 2, both of the last M5 shorts with the fence, and the same net kept its one offending
path: its load pin ``clkbuf_4_5__f_...g_entry[2]/A`` (x 179.838 to 179.88 um, y 24.867 to
25.083 um) is reached by M3 down to y 24.06 um, then M4 and M5 (x 180.48 to 180.504 um, y 23.876 to
24.072 um) through the fence, and a V5 cut at about y 23.88 um, which lies about 7 nm beyond the
rule's reach of that pin. Above the pin, M6 holds the VDD and VSS straps (y 24.129 to 24.801 um).
On ``5_local2.odb`` the same net reached that pin by compliant M6 directly above it (x 179.328 to
180.076 um, y 24.896 to 24.928 um), so the new route lost the site the older one had used.

An audit of the third session's trunk database was started but did not end before the machine
was replaced, so it has no figure, and neither session was followed by a signal session. These
passes therefore end with the spacing boxes of ``5_local2.odb`` routed apart, by the stage's count,
and one pin of one net broken instead; neither database was taken further.

Timing of the second signal session's database
----------------------------------------------

``EXTRACT_STAGE=5_local2 flow/extract.tcl`` and ``tests/check_targets.tcl`` on it read a skew of
84.0 ps at SS (limit 80 ps; latest ``u_line_window.g_bank[7].s1_ce`` at 457.8 ps, next latest a
tail entry of the output FIFO at 444.0 ps, earliest ``u_input_decoder.g_entry[1].low[69]`` at
373.9 ps) and 64.2 ps at FF. The timing probe outside the repository read setup WNS +11.4 ps at SS
and hold WNS -15.9 ps at FF, on scan inputs of bank 6's slice and a write data pin of bank 6's
macro. The s1_ce register hangs alone on ``clock_balance_138014`` (BUFx8 in LVT), behind
``clkbuf_leaf_7_clk_regs`` (BUFx8 in LVT, fanout 4). A probe outside the repository swapped both
to their SLVT twins, of the same footprint, in a copy of the database and read 70.2 ps of skew at
SS and 60.4 ps at FF with the same extraction; the balance buffer alone gave 79.8 ps. The two
swaps are listed in ``flow/clock_vt_swap.txt``, which the hold step (``TRUNK_STEP=hold``) applies
before its hold repair.

The flow after the second signal session
----------------------------------------

``make trunk-local`` now runs the first local session, the first signal session, the pin access
session, the second local session and the second signal session. ``make trunk-settle`` follows with
a settle step (``TRUNK_STEP=settle``), which routes again, around the held trunks and without the
ring, only the signal nets that the second signal session's markers name, an extraction, the hold
step, which swaps the listed clock buffers, repairs hold on that extraction as the hold ECO does
and routes the new and changed nets around the held trunks, and a last extraction. The whole-die
repair is ``make trunk-local-repair``. The settle and hold steps have not been run yet, so no
figure stands for them.
