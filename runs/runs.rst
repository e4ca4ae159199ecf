Runs
====

Each row is one run of the flow on the full design. Times are func setup and
hold at the slow corner from the flow's own reports (placement or global-route
parasitics), unless a column says otherwise. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - VERTICAL_TAPS
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis trial
     - 2, 3, 4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,868 / 7,608 / 7,690
     - ``01_vertical_taps.rst``
   * - first placement
     - 4
     - placement
     - -2,436
     - -13,005,633
     - 
     - 
     - 
     - 9,770
     - ``02_first_placement.rst``
   * - enables held at 0
     - 4
     - placement
     - -17
     - -30
     - 
     - 
     - 
     - 9,483
     - ``02_first_placement.rst``
   * - setup repair between legalizations
     - 2
     - placement
     - +14.9
     - 0
     - 
     - 
     - 
     - 8,610
     - ``02_first_placement.rst``
   * - tree, macros on far leaves
     - 2
     - clock tree
     - -456.2
     - -2,675,796
     - -55.5
     - 
     - 
     - 
     - ``03_clock_tree.rst``
   * - tree, macros on own leaves
     - 2
     - clock tree
     - -0.7
     - -1.5
     - -40.1 (FF -62.0)
     - 
     - 
     - 10,192
     - ``03_clock_tree.rst``
   * - route of that tree
     - 2
     - global route, stopped
     - 
     - 
     - 
     - not converged after 111 iterations
     - 
     - 
     - ``04_global_route.rst``
   * - route, congestion allowed
     - 2
     - global route
     - -573.8
     - -9,677
     - -54.8 (FF -84.7)
     - 0, after 45 trunk nets lost double spacing
     - 
     - 10,192
     - ``04_global_route.rst``
   * - channels with blockages, quick route
     - 2
     - global route, no tree
     - -95.2
     - -1,655
     - 
     - 0
     - 
     - 
     - ``05_channel_placement.rst``
   * - channels without blockages, quick route
     - 2
     - global route, no tree
     - -3.5
     - -4.8
     - 
     - 0
     - 
     - 
     - ``05_channel_placement.rst``
   * - detailed route of the converged guides
     - 2
     - detailed route, first pass
     - 
     - 
     - 
     - 0
     - 20,458 after the first pass
     - 10,192
     - ``04_global_route.rst``
   * - open channels, density 0.6 (control)
     - 2
     - global route, stopped in hold repair
     - -198.6
     - -1,298
     - -7.6 (FF -28.4)
     - 0, after 37 trunk nets lost double spacing
     - 
     - 
     - ``06_open_channels.rst``
   * - open channels, density 0.45
     - 2
     - global route with repair
     - +2.3
     - 0
     - +16.7 (FF +4.7)
     - 0, after 25 trunk nets lost double spacing
     - 
     - 
     - ``06_open_channels.rst``
   * - detailed route of that run
     - 2
     - detailed route
     - 
     - 
     - 
     - 0
     - 15,606 after the first pass, 0 after the fifth
     - 
     - ``06_open_channels.rst``
   * - first sign-off of that route
     - 2
     - final database, GDS, sign-off (stopped)
     - +25.6 (sign-off)
     - 0
     - -2.3 at FF (sign-off)
     - 
     - 0 (router); deck not finished
     - 
     - ``07_first_signoff.rst``
   * - ECO with sign-off's parasitics
     - 2
     - ECO, final database, partial sign-off
     - +25.6 (sign-off)
     - 0
     - +3.6 at FF (sign-off)
     - 
     - 0 (router)
     - 
     - ``07_first_signoff.rst``
   * - clock slew repair and leaf balance, rebuilt from the frozen RTL
     - 2
     - clock stage with repair
     - +3.3
     - 0
     - +10.3 (FF -13.5)
     - 
     - 
     - 33,713
     - ``08_clock_balance.rst``
   * - global route of that run
     - 2
     - global route with repair
     - +0.4
     - 0
     - +18.2 (FF +9.3)
     - 0, after 52 trunk nets lost double spacing
     - 
     - 
     - ``08_clock_balance.rst``
   * - detailed route of that run
     - 2
     - detailed route on 14 threads
     - +21.5 (own extraction)
     - 0
     - +5.8 (FF -0.4, own extraction)
     - 0
     - 15,310 after the first pass, then 1,630, 644, 6, 1, 1 and 0
     - 33,827
     - ``08_clock_balance.rst``
   * - ECO with routed clock slew repair, from the detailed route above
     - 2
     - ECO on the routed extraction
     - +21.5 (own extraction)
     - 0
     - +22.1 (FF -1.6, own extraction)
     - 
     - 954 after the first pass, then 17, 11 and 0
     - 
     - ``09_routed_clock_repair.rst``
   * - hold ECO on that ECO's extraction, then fill and the M7 strap ends
     - 2
     - final database and GDS
     - +21.5 (sign-off)
     - 0
     - +25.6 (FF +8.3, sign-off)
     - 
     - 30 after the first pass, then 1 and 0
     - 10,206 (sign-off's cell area)
     - ``09_routed_clock_repair.rst``
   * - trunk nets routed alone, the other nets held and M2 to M5 closed away from
       trunk pins, from the hold ECO's database (not taken into the final views)
     - 2
     - trunk route
     - 
     - 
     - 
     - 0
     - 2,209, then 32, 15, 7, 7 and 0
     - 
     - ``10_trunk_route.rst``
   * - offending trunk nets only, holes of different nets cut apart, from the hold
       ECO's database (not taken into the final views)
     - 2
     - trunk route
     - 
     - 
     - 
     - 0
     - 66 after 9 rounds; 105 nets with 635 shapes below M6 away from pins
     - 
     - ``11_trunk_holes.rst``
   * - as above, with V5 open at one cut site a pin, pass 1 (not taken into the final views)
     - 2
     - trunk route
     - 
     - 
     - 
     - 0
     - 2,040, then 661 down to 192; 77 nets with 262 shapes below M6 away from pins
     - 
     - ``11_trunk_holes.rst``
   * - every trunk net first, on a die without signal wires, V5 closed except one window a pin
       (stopped in the third round)
     - 2
     - trunk route
     - 
     - 
     - 
     - 
     - 4,092, then 1,834
     - 
     - ``12_trunks_first.rst``
   * - as above, M5 closed except 76 nm windows (stopped after the first round)
     - 2
     - trunk route
     - 
     - 
     - 
     - 
     - 20,553
     - 
     - ``12_trunks_first.rst``
   * - as above, M5 closed except 176 nm windows, ``make trunks-first`` trunk session (not taken
       into the final views)
     - 2
     - trunk route
     - 
     - 
     - 
     - 
     - 4,449, then 2,163 down to 557; 34 nets with 110 shapes below M6 away from pins
     - 
     - ``12_trunks_first.rst``
   * - trunk spread, then the trunk session with obstruction windows and the M6 strap gaps closed
       (stopped in the third round)
     - 2
     - trunk route
     - 
     - 
     - 
     - 
     - 4,052, 2,436, 1,944
     - 
     - ``13_trunk_spread.rst``
   * - trunk spread, then the trunk session with the M5 fence, 10 threads (stopped in the eighth
       round)
     - 2
     - trunk route
     - 
     - 
     - 
     - 
     - 2,688, 508, 259, 80, 65, 60, 60
     - 
     - ``13_trunk_spread.rst``
   * - as above, seven rounds on 14 threads, ``make trunks-first`` trunk session (not taken into
       the final views)
     - 2
     - trunk route
     - 
     - 
     - 
     - 
     - 2,688, 508, 259, 80, 65, 60, 60; 71 nets with 88 shapes below M6 away from pins (audit: 101)
     - 
     - ``13_trunk_spread.rst``
   * - signal session around the held trunks of the run above (stopped by hand in its third route,
       after DRT-1231 stops in the first two)
     - 2
     - signal route
     - 
     - 
     - 
     - 
     - 19,429, 1,169; then 20,421, 2,149, 1,744, 1,397, 1,388 to the thirteenth round
     - 
     - ``13_trunk_spread.rst``
   * - signal session again, with a ring of minimum-width wires around the held trunks in place of
       the spacing obstructions (stopped by hand in its twelfth round)
     - 2
     - signal route
     - 
     - 
     - 
     - 
     - 20,258, 1,671, 1,256, 364, 295, 286, then 286 to the eleventh round
     - 
     - ``13_trunk_spread.rst``
   * - trunk session with the pin holes of the same net cut apart too (seventh attempt, 8 threads)
     - 2
     - trunk route
     - 
     - 
     - 
     - 
     - 3,034, 624, 382, 132, 87, 78, 72; 5 nets with 18 shapes below M6 away from pins (audit: 29)
     - 
     - ``14_same_net_cuts.rst``
   * - signal session with the ring on the sixth attempt's trunks, nine rounds (7 threads; crashed
       in the write-back of pin access, no database)
     - 2
     - signal route
     - 
     - 
     - 
     - 
     - 20,258, 1,671, 1,256, 364, 295, 286, 286, 286, 286
     - 
     - ``14_same_net_cuts.rst``
   * - signal session with the trunk metal on one special net and the trunk pins disconnected, on
       the seventh attempt's trunks (14 threads)
     - 2
     - signal route
     - 
     - 
     - 
     - 
     - 21,315, 1,768, 1,229, 366, 317, 311, 311, 311, 311
     - 
     - ``14_same_net_cuts.rst``
   * - repair step on the signal session's database, first run (14 threads; stopped in its first
       round with DRT-1231 on a scan enable pin)
     - 2
     - repair route
     - 
     - 
     - 
     - 
     - 
     - 
     - ``14_same_net_cuts.rst``
   * - repair step again, with that pin's net routed from the start (14 threads; stopped in its
       third round with DRT-1231 on a scan input, no database)
     - 2
     - repair route
     - 
     - 
     - 
     - 
     - 421, 416
     - 
     - ``14_same_net_cuts.rst``
   * - the signal session's database, with the flow's own extraction (skew and timing probes)
     - 2
     - signal route
     - +18.4
     - 
     - -25.7 at FF
     - 
     - 311; audit: 29 shapes below M6, 9 trunk boxes under the double spacing; skew 95.6 ps at SS
     - 
     - ``14_same_net_cuts.rst``
   * - trunk session as the seventh attempt's, with M5 windows 240 nm tall instead of 320 (12
       threads; stopped in its third round, no database)
     - 2
     - trunk route
     - 
     - 
     - 
     - 
     - 7,528, 3,003 (2,710 of them M5 against the fence)
     - 
     - ``14_same_net_cuts.rst``
   * - local trunk session on the hold ECO's database with the signal wires held as fixed metal,
       on one special net and then on their own nets (8 threads; stopped, DRT-0053, no database)
     - 2
     - trunk route
     - 
     - 
     - 
     - 
     - first tenth of the first round in 4 to 11 minutes at 43 GB
     - 
     - ``15_local_trunks.rst``
   * - local trunk session: the 287 offending trunk nets routed again, 802 held, signal wires set
       aside (eighth attempt, 8 threads)
     - 2
     - trunk route
     - 
     - 
     - 
     - 
     - 1,970, 456, 299, 157, 121, 106, 100 (91 against covers and fence); 3 nets with 7 shapes
       below M6 away from pins (audit: 11)
     - 
     - ``15_local_trunks.rst``
   * - signal session on the local trunks, 1,004 signal nets routed again (12 threads; one
       DRT-1231 stop and retry)
     - 2
     - signal route
     - +11.4
     - 
     - -15.9 at FF
     - 
     - 8,934, 1,524, 1,377, 1,063, 1,056, 1,055 (728 against the ring); audit: 11 shapes below
       M6, 19 trunk boxes under the double spacing; skew 83.9 ps at SS
     - 
     - ``15_local_trunks.rst``
   * - repair step on the local signal session's database (14 threads; stopped in its sixth
       round, no database)
     - 2
     - repair route
     - 
     - 
     - 
     - 
     - 170, 149, 138, 85, 85
     - 
     - ``15_local_trunks.rst``
   * - local trunk session again on the signal session's database, for the 3 nets that still
       break the rule (12 threads; stopped before routing with DRT-0218, guides not connected;
       with the router's own pin access, 1 marker, then a crash in its write-back)
     - 2
     - trunk route
     - 
     - 
     - 
     - 
     - 
     - 
     - ``15_local_trunks.rst``
   * - local trunk session again for those 3 nets, after a pin access session of its own on the
       signal session's database (12 threads)
     - 2
     - trunk route
     - 
     - 
     - 
     - 
     - 20, 3, 3, 3, 2, 2, 1 (against the fence); audit: trunk rule passes, 23 trunk boxes under the
       double spacing, signal wires not yet routed around the new trunks
     - 
     - ``15_local_trunks.rst``
   * - signal session around those trunks (12 threads)
     - 2
     - signal route
     - 
     - 
     - 
     - 
     - 407, 340, then 324 (265 against the ring); audit: trunk rule passes, 19 trunk boxes on 11
       nets under the double spacing, all against other clock nets
     - 
     - ``15_local_trunks.rst``
   * - repair step on that database (14 threads; stopped in its second round, no database)
     - 2
     - repair route
     - 
     - 
     - 
     - 
     - 183
     - 
     - ``15_local_trunks.rst``
   * - pin access session of its own on the second signal session's database (8 threads)
     - 2
     - pin access
     - 
     - 
     - 
     - 
     - 
     - 
     - ``15_local_trunks.rst``
   * - third local trunk session, on the 11 trunk nets of the 19 boxes under the double spacing
       (8 threads)
     - 2
     - trunk route
     - 
     - 
     - 
     - 
     - 155, 39, 22, 17, 17, 8, 8 (7 against the covers and fence); 1 shape below M6 away from its
       pin by the stage's count; no audit figure
     - 
     - ``15_local_trunks.rst``
   * - fourth local trunk session, on the 3 trunk nets that the third session's markers name
       (8 threads)
     - 2
     - trunk route
     - 
     - 
     - 
     - 
     - 39, 6, 2, 2, 2 (against the fence); the same pin reached by V5 about 7 nm beyond the rule's
       reach
     - 
     - ``15_local_trunks.rst``
   * - rebuild on a new machine: make eco-hold, make finish and make signoff (sign-off on 4 cores)
     - 2
     - final views
     - +21.5 (pre-repair, hold ECO)
     - 
     - -1.6 at FF (pre-repair)
     - 
     - route 15,310 to 0; hold ECO 30, 1, 0; SIGNOFF PASS, 29 checks, record 17 of 17; own
       checks 11 passed, the audit failed
     - 
     - ``16_settle_and_space.rst``
   * - make trunk-local again (8 and 12 threads)
     - 2
     - signal route around the trunks
     - 
     - 
     - 
     - 
     - 100, 1,055, 1 and 324, as recorded
     - 
     - ``16_settle_and_space.rst``
   * - settle step: the 146 signal nets that the 324 markers name, routed again without the ring
       (12 threads)
     - 2
     - detailed route
     - +11.5 (own extraction)
     - 0.0
     - -13.9 at FF
     - 
     - 1,239, 59, 18, 0; audit: rule 1 passes, rule 1b fails on 109 trunk boxes on 50 nets
     - 
     - ``16_settle_and_space.rst``
   * - hold step: two clock buffers to SLVT, 147 hold buffers, new nets routed (12 threads)
     - 2
     - detailed route
     - +11.5 (estimated)
     - 0.0
     - +9.7 at FF (estimated)
     - 
     - 276, 16, 14, 0; skew 69.2 ps at SS; audit as the settle step; sign-off stopped on 2 LVS
       shorts and 2 pins over the slew limit
     - 
     - ``16_settle_and_space.rst``
   * - space step: the 33 signal nets that the audit names beside a trunk, with the ring near
       them (12 threads)
     - 2
     - detailed route
     - 
     - 
     - 
     - 
     - 494, 138, 125, 9, 2, 2, 0; audit: rule 1b fails on 19 boxes between trunk pairs
     - 
     - ``16_settle_and_space.rst``
   * - pin access, third and fourth local trunk sessions on 14 and 3 trunk nets (12, 8 and 8
       threads)
     - 2
     - trunk route
     - 
     - 
     - 
     - 
     - 190 to 11, and 28 to 1 (against the fence)
     - 
     - ``16_settle_and_space.rst``
   * - second, third and fourth space steps (12 threads), slew ECO, final views
     - 2
     - final views
     - +10.9 (own extraction)
     - 
     - +5.3 at FF (own extraction)
     - 
     - 267 to 5 with 5 nets unrouted; 5 to 1 (an M3 short); 10, 0; audit passes; sign-off fails
       routing (174 items) and drc (49 markers in 4 rules); skew 70.1 ps at SS
     - 
     - ``16_settle_and_space.rst``
   * - fixed trunk repair (12 threads): trunk nets FIXED, the nets beside them routed again; slew
       ECO, final views, whole sign-off
     - 2
     - final views
     - +10.4 (sign-off)
     - 0
     - +5.3 at FF (sign-off)
     - 
     - router 97, 97, 97, 25, 25, 0; its check 344 to 170, none of sign-off's pairs left; audit
       passes; SIGNOFF PASS (routing and drc among the 28)
     - 10,222
     - ``17_fixed_trunks.rst``
   * - rebuild under ``make signoff`` from an empty build folder, commit 4547b42
     - 2
     - final views
     - +10.4 (sign-off)
     - 0
     - +5.3 at FF (sign-off)
     - 
     - every stage's router markers as in runs 16 and 17; audit passes; SIGNOFF PASS, ``record``
       17 of 17
     - 10,222
     - ``18_make_rebuild.rst``
   * - bank leaves trial (4 threads): S1 registers moved beside their bank's pins, each bank
       macro and its ``s1_ce`` on a leaf of their own; clock stages and global route only
     - 2
     - global route
     - +3.7 (global route, after repair; -0.7 with the moves alone)
     - 0
     - +18.4 at SS, +6.2 at FF
     - 0
     - 
     - 
     - ``19_bank_leaves.rst``
   * - RTL ECO trial on the hold ECO's database of a rebuild: 492 cells added, 1,574 removed,
       2,019 nets routed with the trunk nets FIXED
     - 2
     - detailed route (a second route, after one stopped by DRT-1231)
     - +21.5 (ECO repair, the flow's extraction)
     - 0
     - +18.5 at SS, +6.4 at FF
     - 
     - 5,835, 220, 130, 3, 0 by round; 180 in the router's own check after
     - 
     - ``20_rtl_eco.rst``
   * - RTL ECO on the signed-off database of the rebuild: 492 cells added, 426 removed, five nets
       split, 879 nets routed, then a repair on that routing's extraction and a second route
     - 2
     - second detailed route (99 nets left without guides and so without wire)
     - -220.4 after the first route, +25.4 after repair (the flow's extraction)
     - 0 after repair
     - +13.4 at SS, +5.4 at FF after repair
     - 
     - first route 2,619 to 21 in 9 rounds; second route 756, 24, 9, 0
     - 
     - ``21_rtl_eco_signoff.rst``
   * - RTL ECO on the signed-off database, again at commit ``b1b910c``: the repair pass guides
       every net without a wire by a full global route, then the second route, slew ECO, fill
       and final views
     - 2
     - final views
     - +2.3 (sign-off; +25.4 after repair in the flow's extraction)
     - 0
     - +15.4 at SS, +5.5 at FF (sign-off)
     - 
     - second route 1,340, 85, 41, 0; routing, LVS and DRC pass; SIGNOFF PASS
     - 10,229
     - ``21_rtl_eco_signoff.rst``
