Rebuild under make from an empty build folder
=============================================

Run 17's final database came from stages that ran partly by hand (``17_fixed_trunks.rst``). This
run is ``make signoff`` at commit 4547b42 on a new machine, from a clean checkout with an empty
``build/`` (a link to a folder under ``/var/cache``), from 01:30 UTC: synthesis, every flow stage
to ``make trunk-fixed`` and the final views, all under make at the thread counts that the recipes
pin, then the sign-off command and the project's own checks. Logs are in ``build/flow/logs``.

Stages
------

The router's markers after each round, and the steps' own counts, repeated those of runs 16 and
17 at every stage read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Recorded (runs 16, 17)
     - This run
   * - route (``5_route.log``)
     - 15,310, 1,630, 644, 6, 1, 1, 0
     - 15,310, 1,630, 644, 6, 1, 1, 0
   * - ECO (``5_eco.log``)
     - 954, 17, 11, 0
     - 954, 17, 11, 0
   * - hold ECO (``5_hold.log``)
     - 30, 1, 0
     - 30, 1, 0
   * - local trunk and signal sessions
     - 100; 1,055; 1; 324
     - 100; 1,055; 1; 324
   * - settle and hold steps
     - 324 markers naming 146 nets, 0; 147 hold buffers, 0
     - 324 markers naming 146 nets, 0; 147 hold buffers, 0
   * - routed audit of the hold step's database
     - 109 trunk boxes on 50 nets, AUDIT FAIL (trunk_spacing)
     - 109 trunk boxes on 50 nets, AUDIT FAIL (trunk_spacing)
   * - third and fourth local trunk sessions
     - 11, 1 markers
     - 11, 1 markers
   * - space steps 5_local4, 5_local5
     - 5 markers and 5 nets without wires; 1 marker
     - 5 markers and 5 nets without wires; 1 marker
   * - space step 5_local6
     - 10, 0
     - 10, 0
   * - slew ECO of the space steps' database
     - 1 driver swapped (``wire18806``), setup 10.9 ps, hold 5.3 ps
     - 1 driver swapped (``wire18806``), setup 10.9 ps, hold 5.3 ps
   * - fixed trunk repair (``5_local7_fixed.log``)
     - 344 markers in; 1,076 nets FIXED, 13 ROUTED; 181 nets guided; 97, 97, 97, 25, 25, 0;
       170 out
     - 344 markers in; 1,076 nets FIXED, 13 ROUTED; 181 nets guided; 97, 97, 97, 25, 25, 0;
       170 out
   * - routed audit of the fixed repair's database
     - AUDIT PASS
     - AUDIT PASS
   * - slew ECO of the fixed repair's database
     - 0 pins over, setup 10.4 ps, hold 5.3 ps
     - 0 pins over, setup 10.4 ps, hold 5.3 ps

The flow, from synthesis to the final views, took 18,293 s (``SIGNOFF finish: passed in
18293 s``): the hold ECO's database at 03:12, the trunk stages from 03:12 to about 06:33, the
final views at 06:35.

Sign-off
--------

``signoff run signoff/twite_ldc.toml -j 8 --out build/signoff/twite_ldc`` from ``make signoff``,
06:35 to 07:02::

  PASS  record       17 of 17 items passed, 0 s
  figures: bench_output_samples_per_kcycle=998 bench_cycles=61518 synth_cells=47852 die_area_um2=71279 core_area_um2=68982 cell_area_um2=10222 wire_length_um=5.1544e+05 power_mw=95.64 period_ns=1 setup_slack_ns=0.01041 hold_slack_ns=0.005298 timed_endpoints=57131 exceptions=15 excepted_endpoints=7276 max_delays_ns=1
  SIGNOFF PASS twite_ldc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF signoff-run: passed in 1614 s

``record`` compares the run's figures with ``runs/signoff.csv``, written by run 17's whole run:
all 17 agree, so the rebuilt design has run 17's sign-off figures. ``drc`` passed on its 150
windows (1,603 s).

Own checks
----------

The own checks that ``make signoff`` runs after the sign-off command, on ``build/flow/6_final.odb``
with the sign-off run's parasitics::

  SIGNOFF xprop: passed in 3 s
  SIGNOFF xprop-selftest: passed in 4 s
  SIGNOFF scan-shift: passed in 343 s
  SIGNOFF scan-shift-selftest: passed in 405 s
  SIGNOFF audit: passed in 148 s
  SIGNOFF audit-defects: passed in 573 s
  SIGNOFF check-floorplan: passed in 7 s
  SIGNOFF check-floorplan-bad: passed in 8 s
  SIGNOFF check-targets: passed in 88 s
  SIGNOFF check-targets-bad: passed in 172 s
  12 passed, 0 failed

``tests/check_targets.tcl`` read 70.1 ps of skew at SS and 60.4 ps at FF, 5.1% SLVT cells (3,223
of 62,875), 95.6% of flops behind a clock gate and chains of 1,424 to 1,425 and 1,616 flops, as
in run 17. ``make signoff`` ended at 07:33, six hours after it started.
