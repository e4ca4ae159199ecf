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
