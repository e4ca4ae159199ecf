Clock slew repair and leaf balance
==================================

The first sign-off (``07_first_signoff.rst``) left clock skew at 143 ps against
80 ps and 79 clock pins over the 60 ps slew limit at TT. This pass rebuilt the
design from the frozen RTL on a new machine, with the clock stage split into three
steps and the ECO made part of the chain, so that ``make finish`` builds the
signed-off database without a hand step. Build folder ``build/flow``.

Diagnosis
---------

The tree step's own slew report and a register-by-register read of the arrivals at
the slow corner, on the tree database read again with clock wires estimated on M6
and M7, showed:

* 51 clock pins on 11 leaf nets over 75 ps of slew at the slow corner. The worst
  were the clock pins of banks 5 to 7, hung on a leaf whose driver was 65 to 100 um
  away because no leaf of their input registers ended within 20 um (316, 282 and
  227 ps), and small groups of registers 25 um or more from their leaf driver (the
  input decoder's shadow registers at 208 ps).
* Arrivals from 320.9 to 454.9 ps once those pins had buffers: the early tail is
  leaves near the root of the ungated tree, the late tail the leaves behind the
  clock gates' subtrees.

A first attempt repaired the slew and then balanced in the same session, round by
round. The timer kept the slews of the moved pins from before their buffers
(the bank 6 and 7 clock pins still read 316 and 283 ps in the next round, while a
session that read the saved database found a single clock pin over 75 ps), so the
rounds kept treating pins that were already fixed. The same session's balance,
aimed at the latest register, added 1,399 buffers in its first round and was
stopped. A second attempt read the estimate with the
platform's clock wire figures instead of the tree's M6 and M7 figures, and saw 193
to 201 ps of skew where the tree saw 150 ps; it was stopped too.

Fix
---

``flow/cts.tcl`` builds the tree, hangs the macros on their leaves and runs one
round of ``repair_clock_leaf_slew`` (``flow/clock_balance.tcl``):

* a register over 75 ps and over 25 um from its driver moves to the nearest other
  leaf under the same clock gate or port whose driver lies within 25 um;
* other far pins get a BUFx8 next to them, and where a macro is among them a
  BUFx12f at the leaf's driver in front of it, so that the leaf's own registers keep
  their arrival;
* near pins get a stronger driver.

``flow/cts_balance.tcl`` reads that database afresh and gives each leaf whose
earliest register comes more than 50 ps before the arrival that 99.5% of the
``clk`` registers meet a chain of buffers of about 15 ps at its driver, as long as
the leaf's latest register stays within 10 ps past that arrival.
``flow/cts_repair.tcl`` reads the result afresh and sets the trunk rule, repairs
timing and legalizes.

Results
-------

From ``build/flow/logs/4_1_tree.log``, ``4_2_balance.log`` and ``4_cts.log``
(placement estimate, clock wires on M6 and M7)::

  Clock slew round 1: 51 clock pins on 11 leaf nets over 75 ps at the slow corner
    2 registers moved to a nearer leaf of their gate, 17 buffers (in pairs where a macro is among the pins) for pins over 25 um from the driver, 0 drivers resized, 1 leaves buffered at their sinks
  Clock balance: clk skew 134.0 ps at the slow corner (320.9 to 454.9 ps), 11396 registers on 1401 leaves, target 430.8 ps
    349 leaves delayed by 444 buffers of about 15 ps
  Timing after repair
    slow  setup WNS      3.3 ps  TNS        0.0 ps  hold WNS     10.3 ps
    fast  setup WNS    134.8 ps  TNS        0.0 ps  hold WNS    -13.5 ps
  Clock clk      slow  11396 registers  latency  380.9 to  455.0 ps  skew   74.1 ps
  Clock clk      fast  11396 registers  latency  220.7 to  278.1 ps  skew   57.4 ps

.. list-table::
   :header-rows: 1

   * - After the clock stage
     - ``06_open_channels.rst``
     - This pass
   * - clk skew, slow / fast (ps)
     - 137.1 / 105.1
     - 74.1 / 57.4
   * - Instances added by the tree, slew repair and balance
     - 3,297
     - 3,297 + 24 + 444
   * - Hold buffers at the clock stage
     - 9,158
     - 9,295 (11,088 endpoints)

The hold buffers did not fall with the skew. Nearly every scan input is a direct
path from its neighbour's output, which at FF is shorter than the hold time plus the
8 ps uncertainty and the 10 ps margin whatever the skew, so those endpoints need a
delay cell in any case.

Routing and the ECO
-------------------

Global route with repair ended at +0.4 ps setup and +18.2 ps hold at SS (+9.3 ps
at FF), with 52 of the 1,090 trunk nets losing the double spacing (GRT-0273): the
balance chains and slew buffers raised the trunk nets from 633 to 1,090. Detailed
routing on 14 threads went from 15,310 markers after the first pass to 1,630, 644,
6, 1, 1 and 0.

The routed database was extracted in a session of its own (``flow/extract.tcl``),
since extraction drops the router's patches from the database in memory, and the
ECO read that file for both corners::

  Routed timing before the ECO
    slow  setup WNS     21.5 ps  TNS        0.0 ps  hold WNS      5.8 ps
    fast  setup WNS    140.8 ps  TNS        0.0 ps  hold WNS     -0.4 ps
  Clock slew round 1: 101 clock pins on 14 leaf nets over 75 ps at the slow corner
     393.0 ps  u_input_decoder.g_entry[0].word[0]$_DFF_P_/CLK
    43 registers moved to a nearer leaf of their gate, 11 buffers (in pairs where a macro is among the pins) for pins over 25 um from the driver, 2 drivers resized, 5 leaves buffered at their sinks
  [INFO RSZ-0046] Found 221 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 235 hold buffers.
  ECO: wires of 259 nets removed for rerouting

The worst leaf, at 393 ps, is driven by a BUFx16f 72 um from its seven registers,
and is routed on M2 to M5. The tree step had judged it with M6 and M7 wire figures,
which hold for the trunks but not for the leaves, so it missed it. The router went
from 539 markers to 25, 8 and 0.

Two faults of the ECO stage were met on the way and fixed: its incremental global
route lacked the layers and adjustments of the global route stage and stopped with
GRT-0116, and the resized clock buffers stayed locked through legalization and
overlapped tap cells (DPL-0033). An ECO that extracted the database in its own
session saw hold at -47 ps at SS where the extraction file read +5.8 ps; that run
was stopped, and the ECO now only reads files.

Sign-off of the final database
------------------------------

``make finish`` wrote ``6_final.odb`` and the GDS from the ECO's database. The
whole run started on it::

  signoff run signoff/twite_ldc.toml -j 12 --out build/signoff/twite_ldc

It was stopped after 69 minutes so that the pass could end. Gate simulation,
mutants, the RTL proof and the DRC deck (6 of 150 windows done) had not reported.
The checks that had:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, bench, coverage, grid, equiv,
       crossings, parasitics, corners, lvs
     - pass (44,541 of 100,000 cells planned by the locked limits)
   * - slack
     - every item passes; the run fails the check only because its pending row
       from the first pass was still listed
   * - electrical
     - every item passes; likewise failed only by its stale pending row
   * - sdc, constrained, exceptions, power, macros
     - pass
   * - routing, ir
     - every item passes; each fails only by its stale pending row
   * - clocks
     - 14 of 16 items; clock slew at TT over 60 ps on 10 of 13,012 clock pins
       in each mode, worst 64.2 ps at ``u_input_decoder.g_entry[1].line[10]``

Worst slack from the timing reports of the run, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +21.5 / +97.8 / +140.9
     - +24.3 / +15.9 / +9.9
   * - shift
     - +402.3 / +570.9 / +661.5
     - +24.3 / +15.9 / +9.9

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/check_targets.tcl`` with sign-off's SPEF
     - skew 83.0 ps at SS (fail, 80 ps), 61.7 ps at FF; SLVT 5.1%; gated flops
       95.6%; chains 1,424 to 1,425 and 1,616
   * - ``make scan-shift`` on ``6_final.odb``
     - 10 passed, with the 50 ps flop output delay
   * - ``tests/audit_rules.tcl`` on the ECO's database
     - reserved tracks and padding pass; 1,880 trunk shapes below M6 away from
       their pins (fail); M7 trunk segments 3,970 on track index 2, 12 on 1, 18 on
       3
   * - ``make audit-defects``
     - the track, trunk and padding defects each fail with exit status 1
