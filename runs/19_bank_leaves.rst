Bank leaves (trial at the clock tree)
=====================================

The plan's clock structure hangs each macro's clock pin on the leaf buffer that drives its own S1
registers. On the signed-off database five of the eight bank clock pins hang on a buffer of their
own instead, 74 ps before to 85 ps after the mean arrival of their S1 and write registers at SS
(``17_fixed_trunks.rst``). This trial looks for the cause and judges a fix at the clock tree, the
stage that sets it; it does not run the routing and sign-off stages after the tree. It ran beside
the rebuild of ``18_make_rebuild.rst``, in a build folder of its own, from that rebuild's
``2_pdn.odb``, on 4 threads, with ``flow/global_place.tcl``, ``flow/place.tcl``,
``flow/cts.tcl``, ``flow/cts_balance.tcl``, ``flow/cts_repair.tcl`` and ``flow/global_route.tcl``
run by hand. Global placement gave the same result on 4 threads as on the rebuild's 8 (the same
HPWL of 354,310 um at its last iteration). The code of the last attempt is committed behind
``BANK_LEAVES=1`` (``flow/bank_moves.tcl``, ``flow/cts_bank_leaves.tcl``); the signed-off flow runs
without it. All figures below are the flow's own, from placement parasitics at the clock stages,
not sign-off's.

Cause
-----

The banks' address, enable, write enable and clock pins all stand at the north end of the
macro's pin edge (``addr_in`` 79.4 to 80.5 um, ``we_in``, ``ce_in`` and ``clk`` 83.4 to 83.7 um
of its 84 um height). On the rebuild's tree database (``4_1_tree.odb``), each bank's ten S1
registers (``s1_ce``, ``s1_we``, ``s1_addr``) and its S1 clock gate stood:

.. list-table::
   :header-rows: 1

   * - Banks
     - S1 registers from the clock pin
     - Clock pin
   * - 0 to 3 (row S)
     - 2 to 15 um
     - on a leaf with ``s1_ce`` or the S1 gate (0, 2, 3); on a buffer of its own (1)
   * - 4 to 7 (row N)
     - 93 to 173 um
     - on a buffer of its own, 110 ps after its S1 registers at SS (banks 6, 7)

Row N stands flush with the core's north edge, so the pin end of its banks' channels lies
against the edge, and the placer put their S1 registers with the logic that drives them,
further south. No leaf can reach both. The tree stage hangs a macro on its input registers' leaf
only where that leaf's driver lies within 20 um, and the leaf slew repair then gives a far macro
a buffer of its own. The S1 registers also sit on two leaves by construction: ``s1_ce`` on the
free clock and ``s1_we`` and ``s1_addr`` behind the bank's S1 clock gate, so a macro can share a
net with ``s1_ce`` and the gate's clock input, never with the gated registers.

Attempts
--------

Each attempt ran global placement, placement and the three clock stages. The base is the
rebuild's own run of the same stages.

1. Fences in global placement, one a pair channel (28 x 12 um at the pin end, both banks' S1
   registers and gates, ``odb::dbRegion_create``, EXCLUSIVE). Placement HPWL after legalisation
   438,445 um against 393,720 (+11.4%); after the tree, the S1 registers of banks 3, 4 and 7
   stood 28 to 36 um from their pin, across the channel. In this attempt and the next, the tree
   stage chose a macro's input-register leaf by its register nearest the pin rather than by its
   driver.
2. Fences a bank (13 x 12 um on the bank's side of the channel): HPWL 424,932 um (+7.9%); the
   S1 registers stood 7 to 24 um from the pin, and six macros joined the leaf of their ``s1_ce``;
   banks 4 and 7, with theirs 23 and 24 um away, beyond the 20 um reach, did not.
   The placement's worst func slack was +3.1 ps against +10.0. The fences cost wire length well
   beyond the 88 cells they hold and were dropped.
3. Corner moves (``flow/bank_moves.tcl``): global placement runs as in the signed-off flow,
   and each bank's S1 registers and S1 gate move to the channel corner beside its pins before
   the scan chains are stitched; legalisation spreads them. HPWL 404,402 um (+2.7%), worst
   func slack +5.6 ps, scan chains 1424 to 1425 and 1616, as before (``tests/check_floorplan.tcl``
   passes 11 of 11 on this placement). At the tree (``flow/cts_bank_leaves.tcl``), each macro
   whose ungated input registers lie within 15 um of its clock pin gets a leaf of its own
   beside them (a BUFx8 in attempts a to d), for the macro and those registers (each bank's
   ``s1_ce``), fed from the net above the leaf of the nearest of them:

   a. With the clock gates of nearby gated registers on the bank leaf too, the write data gate
      (256 registers, three buffer levels below it) came on bank 0's leaf and its registers
      reached 659 ps at SS against 455 ps in the base.
   b. With only local gates, the S1 gates' registers, two buffer levels below them, reached
      584 ps. Clock gates stay where the tree builder put them from here on.
   c. With ``s1_ce`` alone: the four north bank leaves hung on one net above them, which then
      spanned the 120 um of bank row N and slowed every leaf under it; its ``s1_ce`` registers came last in
      the tree, at 517 ps, and the balanced skew was 87.2 ps at SS.
   d. The bank leaves of one upper net on a feed buffer of its own beside that net's driver, fed
      from the same net (a copy of the driver, BUFx12f): the bank leaves still came 23 to 32 ps
      after the balance target; skew 81.7 ps.
   e. The run meant for the next variant skipped the bank leaf step: the step had gone behind
      ``BANK_LEAVES=1`` while the run started, and the run did not set it. It therefore measured
      the corner moves alone, with the tree stage's own rule, which hangs a macro on the leaf of
      its input registers whose driver lies within 20 um of its pin. With the S1 registers beside
      the pins, all eight bank macros took such a leaf, and ``tests/check_targets.tcl`` reads each
      of them on a leaf of its S1 registers at ``4_cts.odb``.
   f. The corner moves with bank leaves, the feed a BUFx16f and the bank leaves BUFx12f: the code
      committed behind ``BANK_LEAVES=1``, run under make from ``2_pdn.odb``
      (``make grt BANK_LEAVES=1 FLOW_BUILD=build/flow_repro NUM_CORES=4``; synthesis and the
      floorplan stages' stamps found their inputs unchanged). Its placement repeated that of e
      (HPWL 404,401.9 um).

Results
-------

Clock stages of f (``build/flow_repro/logs``, ``4_1_tree.log``, ``4_2_balance.log``, ``4_cts.log``)::

  Bank leaves: 8
  Clock balance: clk skew 155.3 ps at the slow corner (354.5 to 509.8 ps), 11396 registers on 1402 leaves, target 483.0 ps
  Timing after repair
    slow  setup WNS      8.5 ps  TNS        0.0 ps  hold WNS      5.4 ps
    fast  setup WNS    134.8 ps  TNS        0.0 ps  hold WNS    -30.5 ps
  Clock clk      slow  11396 registers  latency  430.2 to  509.8 ps  skew   79.6 ps
  Clock clk      fast  11396 registers  latency  251.6 to  312.1 ps  skew   60.5 ps

.. list-table::
   :header-rows: 1

   * - Figure, after the clock stages
     - Base (rebuild)
     - e: corner moves
     - f: corner moves and bank leaves
   * - Placement HPWL after legalisation
     - 393,720 um
     - 404,402 um
     - 404,402 um
   * - ``clk`` skew at the registers, SS / FF
     - 74.1 / 57.4 ps
     - 79.6 / 57.5 ps
     - 79.6 / 60.5 ps
   * - Setup WNS at SS after repair
     - +3.3 ps
     - +8.5 ps
     - +8.5 ps
   * - Hold WNS at FF after repair (hold is repaired after routing)
     - -13.5 ps
     - -20.9 ps
     - -30.5 ps
   * - Bank clock pins on a leaf of their S1 registers
     - 3 of 8 (tree stage)
     - 8 of 8
     - 8 of 8
   * - Bank clock pin against the mean of its S1 and write registers, SS
     - -74 to +85 ps (final database)
     - -56.6 to +35.9 ps
     - -21.6 to +34.8 ps

The latest register of e and f is the same, ``u_input_decoder.config_beat[4]`` at 509.8 ps, on a
tree that differs from the base's; the bank leaves of f arrive before it.

Global routing of e's ``4_cts.odb`` (``flow/global_route.tcl``, 05:11 to 05:44 UTC)::

  Total          7055454        946011           13.41%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 661498 um
  Timing after repair at global route
    slow  setup WNS     -0.7 ps  TNS       -0.7 ps  hold WNS     11.7 ps
    fast  setup WNS    125.3 ps  TNS        0.0 ps  hold WNS      9.9 ps

and of the base (the rebuild's ``5_1_grt.log``)::

  Total          7055436        935838           13.26%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 654925 um
  Timing after repair at global route
    slow  setup WNS      0.4 ps  TNS        0.0 ps  hold WNS     18.2 ps
    fast  setup WNS    132.2 ps  TNS        0.0 ps  hold WNS      9.3 ps

No overflow in either, 1.0% more wire in e, and setup 0.7 ps short at SS on one endpoint after
repair at global route, where the base ended 0.4 ps over; the detailed route and its ECOs were
not run.

Global routing of f (``make grt BANK_LEAVES=1``, ``build/flow_repro/logs/5_1_grt.log``)::

  Total          7055452        979412           13.88%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 683858 um
  Timing at global route
    slow  setup WNS   -243.3 ps  TNS   -33128.3 ps  hold WNS    -88.5 ps
    fast  setup WNS    103.1 ps  TNS        0.0 ps  hold WNS   -138.4 ps
  Timing after repair at global route
    slow  setup WNS      3.7 ps  TNS        0.0 ps  hold WNS     18.4 ps
    fast  setup WNS    124.1 ps  TNS        0.0 ps  hold WNS      6.2 ps

No overflow, 4.4% more wire than the base and 3.4% more than e, and setup met after repair. Why
the bank leaves cost 3.4% of wire over e was not traced.

``tests/check_targets.tcl`` on f's ``4_cts.odb`` (placement estimate; 5 passed, 0 failed), notes
``macro_clocks``::

  bank 0: slow 472.0 ps against 469.8 ps (+2.2), fast 284.0 ps against 274.3 ps (+9.7) over 266 registers, on a leaf of its S1 registers
  bank 1: slow 471.0 ps against 469.8 ps (+1.2), fast 283.0 ps against 274.3 ps (+8.7) over 266 registers, on a leaf of its S1 registers
  bank 2: slow 447.5 ps against 469.1 ps (-21.6), fast 264.2 ps against 273.8 ps (-9.6) over 266 registers, on a leaf of its S1 registers
  bank 3: slow 449.1 ps against 468.5 ps (-19.4), fast 266.1 ps against 273.5 ps (-7.4) over 266 registers, on a leaf of its S1 registers
  bank 4: slow 504.3 ps against 469.5 ps (+34.8), fast 312.5 ps against 274.2 ps (+38.3) over 266 registers, on a leaf of its S1 registers
  bank 5: slow 502.1 ps against 469.6 ps (+32.6), fast 310.5 ps against 274.2 ps (+36.3) over 266 registers, on a leaf of its S1 registers
  bank 6: slow 495.9 ps against 469.4 ps (+26.5), fast 304.8 ps against 274.2 ps (+30.7) over 266 registers, on a leaf of its S1 registers
  bank 7: slow 497.1 ps against 469.4 ps (+27.7), fast 305.9 ps against 274.2 ps (+31.7) over 266 registers, on a leaf of its S1 registers

The mean includes the 256 write data registers behind their own gate; against its own ``s1_ce``
each macro lies within a few picoseconds, since they share the net.

Open
----

- The skew of 79.6 ps at SS in e and f leaves 0.4 ps to the 80 ps target at the clock stage; in
  the signed-off flow the routed clock repair took the base from 74.1 ps to 70.1 ps, but that was
  not run here. The north bank macros of f arrive 27 to 35 ps after the mean of their S1 and write
  registers; the cause was not traced.
- The stages after the tree (routing, ECOs, the trunk stages and sign-off) have not run with
  ``BANK_LEAVES=1``; the trunk stages' pin lists (``flow/signals_no_access.txt``,
  ``flow/repair_no_access.txt``) name pins of the signed-off database, and a new placement may
  stop the router on others.
- The routed clock slew repair (``flow/eco_clock.tcl``) may move a slow register to another leaf
  of its gate; on a bank leaf that would part ``s1_ce`` from its macro. Bank leaves hold three
  pins within 15 um, so it was not expected to act there, but it was not run.
- The mesh macros' clock pins still hang on the nearest leaf of their clock: their input
  registers lie more than 15 um from their pins.
