RTL ECO of five port faults
===========================

Five faults showed at the ports with legal input, four in the output packer and one in the line
window. Each has a bench scenario that fails on the frozen RTL (``eco/tb.patch``), and the mends
are one RTL patch (``eco/rtl.patch``). Since the block is laid out and signed off, the mends go
onto the signed-off database as an ECO (``eco/eco.mk``), and the frozen RTL and flow stay as they
are, so that ``make`` still rebuilds that database.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - A frame that starts as a cut line's last closing beat is written is never closed
     - In the resolve cycle the resolve won over the start, so the new frame was neither loaded
       nor made active
     - A start in the resolve cycle loads the frame's width and border and makes it active
   * - A frame start in the cycle in which a core reset reaches the core is reported as cut and as
       dropped (0x0214)
     - The packer took the start during the core reset, while the mesh loader did not pop the header
     - The packer's start is qualified by the core reset, as in every other unit
   * - The abort is lost when a second core reset comes before the next frame
     - The abort waited in the status unit, which the second reset cleared
     - The packer holds the abort until the next frame starts and reports it in every cycle out of
       reset until then
   * - A closing beat carries ``pix_out_tuser``
     - The first-beat flag was not cleared when its beat went to the FIFO
     - The flag is cleared with the full beat
   * - The window base wraps past 4095
     - The base and its limit are 12-bit counts that the schedule can take to 8188
     - The base stops advancing once it passes 2047 (at 2050 at most), above every row of a frame

A first mend of the base saturated each of the four base options at 2047. It broke the identity of
bit 0 of options 0 and 2 (and of 1 and 3), which synthesis had used to merge those registers, so
the new netlist had four registers that the signed-off database lacks, and the comparison below
found every path through the base as changed. The mend kept stops the advance instead: the four
options keep their sums, only the enable changes, and the merged registers stay merged.

Scenarios
---------

The bench gains two runs of five scenarios (``eco/tb.patch``, 10 runs in all). ``make
eco-tests-before`` runs the patched bench on the frozen RTL: the eight frozen runs pass and the two
new runs fail (``tests before: 10 of 10 runs as expected``). On the patched RTL, ``signoff run
signoff/twite_ldc_eco.toml --only lock,design,bench,coverage,mutants`` passed all five checks in 352 s:
bench 14 of 14 items, coverage 3 of 3, mutants 2 of 2, with survivors 25 and 95 in
``rtl/ldc_issue_tag.v`` and 30 in the packer's lane load (``sample_index[3]`` stuck at 1 in
``sample_index == n`` of lane 11). The judge of the scenarios fails on a bad input: given the report
of the patched RTL, where the new runs pass, it ends with ``8 of 10 runs as expected`` and exit 1.

Method
------

``eco/rtl_eco.py`` simulates the new synthesis and the routed database on the same 65,536 random
values at every register output, macro output and input port, matched by name, and compares every
register, clock gate and macro input pin and every output port. Two registers that synthesis had
merged under the other name in one netlist (an out-of-reset flag and a FIFO pointer's top bit) are
matched by their inputs first. The endpoints that differ must be those of ``eco/endpoints.txt``,
and the run fails on any other. Each changed endpoint takes the new netlist's cone, cut wherever a
new net computes what a database net already does (directly or inverted, and never on a net with
fewer than 64 ones or zeros); ``eco/rtl_eco.tcl`` adds the cells, moves the register inputs,
removes what then drives nothing, legalizes the new cells with every other cell locked, repairs
setup and hold, and ``eco/rtl_eco_route.tcl`` routes the new and changed nets with the trunk nets
held as FIXED metal.

On the frozen synthesis, 112 endpoints differ (46 base and 46 limit options, 7 line-width, 8 border
and 5 control registers of the packer), the patch adds 492 cells and removes 454. The patched
netlist passed sign-off's equivalence checks against the new synthesis and the patched RTL::

  PASS  equiv        6 of 6 items passed, 97 s
  PASS  rtl          6 of 6 items passed, 434 s

Layout trials
-------------

The signed-off database comes from a rebuild under make, which had reached the trunk stages when
this record was written, so the ECO ran on earlier databases of the same rebuild.

On the routed database before the first ECO (``5_route.odb``), the same 112 endpoints and 492 cells
came out, and 1,554 cells were left driving nothing. Placement and repair took 6 minutes; setup was
-161 ps at SS after the patch and +21.5 ps after repair (9 hold buffers). The first routing held
every untouched net as FIXED metal: after the router's first round it had 5,989 markers, 2,700 of
them shorts at the new cells' pins, which the router cannot clear against fixed wires, and its
second round took about 45 minutes; it was stopped. The route now holds only the trunk nets.

On the hold ECO's database (``5_hold.odb``, extracted on its own), 112 endpoints and 492 cells
again; 1,574 cells were left driving nothing and 455 nets went with them. Timing from the flow's
extraction::

  Signed-off timing
    slow  setup WNS     21.5 ps  TNS        0.0 ps  hold WNS     25.6 ps
    fast  setup WNS    140.9 ps  TNS        0.0 ps  hold WNS      8.3 ps
  After the patch, before repair
    slow  setup WNS   -160.9 ps  TNS    -2232.5 ps  hold WNS      3.9 ps
    fast  setup WNS    140.9 ps  TNS        0.0 ps  hold WNS     -1.2 ps
  After repair, before routing
    slow  setup WNS     21.5 ps  TNS        0.0 ps  hold WNS     18.5 ps
    fast  setup WNS    140.9 ps  TNS        0.0 ps  hold WNS      6.4 ps

The route held 788 trunk nets as FIXED and drew 2,019 nets. Its first round left 5,835 markers
(2,640 shorts, most on M2 and M3), the second 220, each round about 25 minutes on 8 threads beside
the rebuild's trunk stages. The third stopped on a pin without an access point::

  [ERROR DRT-1231] Pin u_line_window.tail_entry\[23\]$_DFF_P_/SI does not have access point

That scan input's net was not touched by the patch. The route script now takes the wires off the
net of such a pin and routes again, up to six times, as the fixed trunk repair does. The second
route, with that net free from the start, ran to the end: 5,835, 220, 130, 3 and 0 markers by round,
every held trunk wire as it was, and no net with pins but no wire (``rtl_eco.odb``). The router's own
check of the whole database afterwards lists 180 markers, which were not compared with the same
check on the database before the ECO.

Not run
-------

- The ECO on the fixed trunk repair's database, which ``make eco-signoff`` runs once the rebuild
  has made it, and so the ECO's extraction, slew ECO, final views, routed audit, sign-off and own
  checks. No layout figure of the mended design exists yet.
- Gate simulation and timing of the mended design in sign-off.

CI rehearsal
------------

``.ci/run`` on a clean clone of commit ``213e0fe`` with an empty HOME: 7 passed, 0 failed in 34
minutes 39 seconds (``ci-bench`` 237 s, ``ci-eco-bench`` 311 s, ``eco-tests-before`` 47 s, then the
flow through placement and its checks).
