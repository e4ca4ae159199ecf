Trunk spread and M5 fence
=========================

This is the sixth attempt at the trunk rule. The fifth (``12_trunks_first.rst``) routed every
trunk net first on a die without signal wires and left 557 router markers: most lay against the
M5 and M4 obstructions around the pin windows, and 344 of them in the south rows, where the
buffers and clock gates of the FIFO entries' clock trees stand packed under the M6 supply straps.
This attempt changes three things ahead of the same two sessions (``flow/trunk_first.tcl``):

* ``flow/trunk_spread.tcl`` (``make trunk-spread``) moves the cells on trunk nets apart before pin
  access;
* the trunk session closes M5 with a fence of minimum-width wires instead of obstructions, and
  closes the gap inside each M6 strap pair;
* the signal session finds pin access again, and routes again the nets of pins that stop the
  router with DRT-1231.

All runs started from the hold ECO's database (``build/flow/5_hold.odb``) in ``build/flow_s6``.
The final database and GDS are unchanged: ``make finish`` still takes the hold ECO's database.

Trunk spread
------------

Every buffer, inverter and clock gate with a pin on a trunk net must stand in a row clear of the
M6 strap pairs, with its trunk pins clear of the M5 strap pairs in x, at least 0.6 um from any
other such cell in its row and 0.4 um from one in a neighbouring row. Those that already do stay;
the others move to the nearest free sites where they do (``flow/trunk_spread.py``). No other cell
moves, and every net of a moved cell loses its wire. Log (``build/flow_s6/logs/spread.log``)::

  Trunk spread: 1102 trunk nets, 3048 cells on them may move
  trunk spread: 3048 movable cells, 1524 stay, 1524 move (2.26 um on average, 11.34 um at most), 0 without a place in the search window
  Trunk spread: 1524 cells moved, 2.26 um on average, 11.34 um at most; 1828 nets lose their wires

``check_placement`` passed on the result. Below y = 20 um 470 of the 787 movable cells moved
(median 3.5 um); elsewhere 1,054 of 2,261 (median 1.35 um). The pin access session
(``TRUNK_STEP=access TRUNK_SOURCE=5_spread.odb``) then ran on 6 threads in 8 minutes.

With the cells apart, the trunk session found a V5 cut site at a free M5 and M6 track crossing
for 3,862 of the 3,977 trunk pins, and left the whole hole open for 34 (the fifth attempt: 2,277
and 389, with 1,311 sites taken from the old wire).

Trunk session
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - M5 closure
     - Threads
     - Markers after each round
   * - fifth attempt, for comparison
     - obstructions around 176 nm windows
     - 14
     - 4,449, 2,163, 1,771, 1,051, 834, 718, 623, 591, 557
   * - 1
     - as the fifth attempt, and the gaps of the M6 strap pairs closed
     - 10
     - 4,052, 2,436, 1,944, stopped
   * - 2
     - fence
     - 10
     - 2,688, 508, 259, 80, 65, 60, 60, stopped in the eighth round
   * - 3, as committed
     - fence, seven rounds
     - 14
     - 2,688, 508, 259, 80, 65, 60, 60

Run 1 kept the fifth attempt's obstructions. After its second round, 1,637 of its 2,436 markers
were M5 spacing to an obstruction, 296 M5 end-of-line spacing to one and 122 M5 shorts with one;
764 lay below y = 20 um (970 in the fifth attempt's second round) and 1,672 elsewhere (1,193).
The spread thus eased the south rows, but every pin now had a narrow window, and the router keeps
72 nm from an obstruction on M5, as from any metal wider than 24 nm.

Run 2 closed M5 with a fence instead: a 24 nm wire on every M5 track, on a special net of its
own, broken where the track runs through a window and left out under the M5 supply straps
(17,666 wires on 6,084 tracks, 3,335 tracks through windows). M5 metal in a window then keeps
only the minimum spacing to the fence. After the second round 508 markers were left, 367 of them
against the fence (195 end-of-line keep-out, 172 shorts). After the seventh round 60 were left:
20 M4 spacing, 9 M4 shorts, 5 M4 end-of-line spacing and 1 M3 short against the M3 and M4
covers, 19 M5 shorts and 3 M5 end-of-line keep-out against the fence, and 3 M5 markers against a
supply strap. The eighth round (stubborn tiles) had reached 40% after 22 minutes with the same 60
markers, and the run was stopped, so it has no database. The covers and the fence go after the
route, so 57 of those markers name metal that does not stay; whether the trunk wires there stay
within 1 um of their pins was not known from this run.

Run 3 is the committed form: the fence, seven rounds (``-droute_end_iter 6``), on 14 threads as
``make trunks-first`` runs it. Its markers after each round were those of run 2 to the last one,
on 14 threads as on 10. Its log (``build/flow_s6/logs/trunks.log``)::

  M5 fence: 17666 wires on 6084 tracks, 3335 tracks through windows
  Obstructions: 29859 on M2 to M4 and M6, 45 of them in the gaps of M6 strap pairs
  Signal nets set aside: 62003 with wires, 822 without
  ...
  [INFO DRT-0199]   Number of violations = 60.
  Trunks first: 0 trunk nets unrouted, 71 with 88 shapes below M6 away from their pins, 60 DRC markers

The detailed route took 40 minutes (the fifth attempt: 99). The routed audit of its database
(``build/flow_s6/5_first_trunks.odb``, with the signal wires back as they were)::

  1089 nets above the leaves, 1685 leaf nets
  100718 shapes on the upper nets, 64367 of them pin access below M6
  M7 trunk segments by track index mod 4: 0 on 0, 0 on 1, 11636 on 2, 0 on 3, 0 off the grid
  101 shapes break the rule
  ...
  AUDIT FAIL (trunk, trunk_spacing)

So 101 shapes break the trunk rule (182 in the fifth attempt, 410 in the fourth, 2,151 on the
final database), and no M7 trunk segment lies off track index 2 (3 in the fifth attempt). As there,
the spacing rule (1b) says nothing yet, since the signal wires are the hold ECO's. The offending
shapes are short M3 and M4 pieces just beyond the audit's 1 um from a pin, for example
``clknet_0_u_mesh_interp.u_mesh_fifo.g_entry[4].entry_clk`` on M4 from (126.465, 5.184) to
(127.641, 5.208): where the router's markers lay against the M3 and M4 covers, the wire runs in
the covered area. Of the 60 markers, 3 name a supply strap and stay; the other 57 name the covers
or the fence, which go after the route.

Skew after the trunks move
--------------------------

Rerouting the trunks moves the clock arrivals. On the fifth attempt's trunk database, with the
signal wires of the hold ECO and this flow's own extraction (``flow/extract.tcl``),
``tests/check_targets.tcl`` read::

  FAIL  skew_slow        80.1 ps over 11396 clk flops (SPEF), limit 80 ps, arrival 377.4 ps at u_input_decoder.g_entry[1].low[69]$_DFF_P_ to 457.5 ps at u_line_window.g_bank[7].s1_ce$_SDFF_PN0_
  PASS  skew_fast        62.1 ps over 11396 clk flops (SPEF), ...

against 77.9 ps and 57.4 ps on the hold ECO's database with the same extraction (sign-off read
77.9 ps there). In both, the latest register is ``u_line_window.g_bank[7].s1_ce``, alone on the
leaf of the balance buffer ``clock_balance_138014``: 13.3 ps after the next register on the fifth
attempt's trunks, 5.2 ps on the hold ECO's database. Without it the skew would be 66.8 ps there.
Its hold slack into the bank macro's ``ce_in`` was +19.9 ps at FF on the hold ECO's database.

Signal session
--------------

On the fifth attempt's trunk database the signal session, with pin access found again, stopped
in its third round on the same scan input as before (DRT-1231), so new access points did not
help. With that pin's net routed from the start (``flow/signals_no_access.txt``), it stopped in
its third round again, on two other scan inputs (``u_input_decoder.u_pixel_fifo.g_entry[6].entry[31]``
and ``u_input_decoder.active_coefs[231]``), after 13,969 and 1,000 markers. The session then took
their nets' wires away and started the route again, as 'signoff help closing' advises for such a
stop, and was stopped in that second route to give its cores to run 3. Two of the three pins lie
under an M6 trunk wire, the third 0.54 um from the nearest trunk shape; the cause was not found.

On run 3's trunk database (``build/flow_s6/5_first_trunks.odb``), with the
three pins above in ``flow/signals_no_access.txt``, the signal session on 14 threads read
(``build/flow_s6/logs/signals.log``)::

  Trunk nets: 1089, 0 without wire, 88 shapes below M6 away from their pins
  Trunk metal: 100718 boxes, 28507 on M6 and M7
  Signal nets whose wires meet trunk metal or its spacing: 2484
  Held trunk nets: 1089, 48078 special boxes, 28507 spacing obstructions

The 1,828 nets that the spread took the wires of were routed as well. Its routes:

.. list-table::
   :header-rows: 1

   * - Route
     - Markers after each round
     - Stop
   * - 1
     - 19,429, 1,169
     - third round, DRT-1231 on ``u_line_window.tail_entry[23]``/SI
   * - 2
     - 20,421, 2,149, 1,744, 1,397, then 1,388 from the fifth round to the twelfth
     - thirteenth round, DRT-1231 on ``u_input_decoder.u_pixel_fifo.g_entry[4].entry[49]``/SI
   * - 3
     - 
     - stopped by hand at its start

The second route made no progress from its fifth round on. After its sixth round
(``5_first_signals_drc.rpt-5.rpt``) its 1,388 markers were: 485 M6 spacing, 477 of them against
the spacing obstructions around the trunks, 175 V5 cut spacing, 144 M2 end-of-line keep-out, 134
rechecks on M2 and M3, 79 V3 cut spacing, 77 M2 shorts, and smaller groups; 199 lay below
y = 20 um. The
spacing obstructions stand 32 nm around the trunk metal on M6 and M7, so that signal wires keep
the trunk rule's double spacing, but the router counts them as wide metal too and keeps 72 nm
from them, which is more than the rule needs. The fence of the trunk session is the way round
that on M5; the ring run below does the same on M6 and M7. Each DRT-1231 stop named a scan input of a flop whose
net kept its wire, and each restart cost 25 to 35 minutes, so the session gave no database. The
two pins of this run were added to ``flow/signals_no_access.txt`` afterwards.

Ring run. The signal session was then run again on the same trunk database, on 11 threads
beside a CI rehearsal, with the five pins of ``flow/signals_no_access.txt`` and a ring of
minimum-width wires (32 nm) around each trunk box on M6 and M7, on a special net of its own, in
place of the spacing obstructions: a signal wire at the minimum spacing from the ring stands
twice that from the trunk. Log (``build/flow_s6/logs/signals.log``)::

  Held trunk nets: 1089, 48078 special boxes, 114028 ring wires around them on M6 and M7

Its markers after each round were 20,258, 1,671, 1,256, 364, 295, 286, and then 286 to the
eleventh round, against the obstructions' 20,421, 2,149, 1,744, 1,397 and 1,388. After the eleventh
(``5_first_signals_drc.rpt-10.rpt``) 142 of the 286 named the ring, 134 of them M6 spacing, and
144 lay between nets: 39 M2 and 21 M3 end-of-line keep-out, 29 V3 cut spacing, 15 M2 shorts and
smaller groups. Up to then it had not stopped on DRT-1231. It made no progress from its sixth
round on, and it was stopped by hand in its twelfth round at the end of the session's time, so
it has no database; the ring's M6 markers were not examined shape by shape.

Diagnosis
---------

The spread and the fence settled most of the trunk session's trouble: 60 markers against 557, all
but three against the temporary covers and the fence, and 101 offending shapes in the audit
against 182. The shapes that remain are short M3 and M4 pieces where the router ran a trunk into
the covered area beside a pin hole. The signal route around the held trunks is now the open step:
its spacing obstructions count as wide metal and left about 1,400 markers that the router did
not clear, and the route stopped on scan inputs without an access point on nets that kept their
wires. The ring in their place cut the markers to 286, half of them M6 spacing to the ring, but
that route too stalled, and it was stopped without a database.
The final views therefore keep the hold ECO's database, and the rule stays open after six
attempts.

What was not tried: routing every signal net again instead of only those that meet the trunks,
which 'signoff help closing' names for the DRT-1231 stops; keeping the cells on trunk nets apart
at the clock stage's own legalization; and routing the trunks first within the main flow.
