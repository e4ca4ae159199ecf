Twite-LDC design review
=======================

The plan was reviewed by reading, against the requirements alone, before any design
work. The reviewers had no part in the plan. They looked for three kinds of failure
(ordinary operation, limits with errors and mode changes, and budgets), worked each
case through the plan step by step, and kept only faults they could show. The plan
was then fixed. O6, O7 and L7 come from a second review of the plan. Bench scenarios are
named as in the bench run list, and flow runs by the check that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 30 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A 60 degree view cut from a 190 degree fisheye at 1920 x 1536 needs source
       rows 516 to 539 for output line 0, but the window started at line 0, so
       about 12% of the frame came out as border and unread lines were left ahead
       of the next configuration.
     - serious
     - The configuration carries the first window line F, and the decoder drops
       lines below F and every line after the frame's last output line.
     - ``first_line``
   * - O2
     - A shift mesh with dx = +30.25 and dy = +2.0 at frame start filled word 0
       of rows 1 to 4 from the previous frame's data and then hit on it.
     - serious
     - Slices load only resident rows, and every slice tag is cleared at frame
       start.
     - ``straddle``, ``backtoback``
   * - O3
     - Fill cycles, write steals and the 5-cycle retire stalled the engine while
       every source row was resident, against one sample per cycle.
     - serious
     - A two-word row cache per bank with prefetch, writes in idle bank cycles,
       and issue that goes on during a retire. The line-start gap is stated in
       the interface specification.
     - ``workload`` (``FIGURE output_samples_per_kcycle``)
   * - O4
     - A stall between a mesh macro read and its capture loaded X, because the
       macro model drives X after a cycle with ``ce_in`` low.
     - moderate
     - Every macro read is captured by a register that no stall holds.
     - ``stalls_s8:seed=2``
   * - O5
     - The next frame's configuration could load while the last samples were
       between issue and the packer, giving them the next camera's border value
       and coefficients.
     - moderate
     - Shadow configuration registers take effect when the last sample has left
       the packer.
     - ``backtoback``
   * - O6
     - Grid points 1/16 pixel apart meet halfway at S = 8, and the half decides
       whether line 4 reads row 3 or row 4. An offline schedule that rounded the
       other way could retire row 3 while it was still read.
     - moderate
     - The offline tool finds tap rows with the specification's coordinate rule,
       halves rounded up. The filter text also states that v_m is not clamped to
       8 bits.
     - ``rounding``, model test of the schedule
   * - O7
     - A one-cycle ``irq`` had no stated way to be sampled, and nothing said how
       a status flag of one frame was cleared before the next.
     - moderate
     - ``irq`` and ``status`` are captured on ``clk``, pulses are at least W x H
       cycles apart, and bits 4:0 and 15:8 are replaced at every ``irq``.
     - ``status_clear``, irq checks in every run
   * - L1
     - After a reset of one domain alone the two input streams could stay one
       frame apart, so every later frame used another camera's mesh.
     - serious
     - An 8-bit frame tag in the configuration and in a mesh header. A frame
       starts only when both tags match, and the side that is behind is dropped.
     - ``tags``, ``reset_core``, ``reset_noc``
   * - L2
     - After a reset inside a configuration packet the decoder could take a
       middle beat as the start of a packet.
     - serious
     - ``pix_in_tuser`` has two bits, bit 0 on the first beat of a frame and bit
       1 on every configuration beat.
     - ``backtoback:reset=config``
   * - L3
     - The issue register and mesh stages were clocked only on issue, so they
       could not take a synchronous reset, and ``pix_out_tvalid`` was X after
       reset.
     - serious
     - These stages advance when the next stage is empty or takes their sample,
       and every clock gate opens while its domain's reset is asserted.
     - four-state reset simulation, ``reset_core``
   * - L4
     - With H = 1080 and S = 16 the last output lines needed a grid row that
       was never sent, because the grid had H/S + 1 rows.
     - serious
     - The grid has ceil(W/S) + 1 points a row and ceil(H/S) + 1 rows.
     - ``backtoback``
   * - L5
     - A core reset dropped ``pix_out_tvalid`` before its handshake and cut the
       output line short, which breaks AXI4-Stream and the DMA's line count.
     - serious
     - The FIFO pointers belong to ``noc_rst_n``. After a core reset the output
       closes the cut line with border beats and ``pix_out_tlast`` and flags the
       abort in status bit 2.
     - ``reset_core``
   * - L6
     - The input ports kept taking beats for several NoC cycles after the core
       entered reset, while the plan promised ``tready`` low.
     - moderate
     - The input FIFOs are not in reset during a core reset, their beats are
       dropped by the resynchronization rules, and the acceptance is stated in
       the interface specification.
     - ``reset_core``, ``reset_core:reset=first``
   * - L7
     - A core reset with tag 255 in the shadow registers left the pixel side at
       tag 0 and the mesh head at 255. Only the modulo rule drops the mesh, and
       the plan never said that tags run consecutively.
     - moderate
     - Tags increase by one per frame modulo 256 on both streams, and the rule
       holds while the heads are fewer than 128 frames apart.
     - ``tag_wrap:reset=shadow``
   * - B1
     - Double-width clock trunks are illegal on M6 and M7, and a 0.16 um wire
       does not fit between reserved M7 tracks.
     - serious
     - Minimum-width clock wires with double spacing, and M7 trunks on track
       index 2 mod 4.
     - routed audit and DRC
   * - B2
     - The issue stage was budgeted at the whole period, while clock to Q, clock
       gate setup, uncertainty, OCV and 110 to 160 ps of wire leave about 0.6 ns.
     - moderate
     - A logic budget of 0.6 ns, with the tag copies and the credit counter in
       the spine.
     - SS timing after placement
   * - B3
     - Hold at the macro inputs ignored skew, and its 4,500 to 11,000 delay cells
       were in neither the cell count nor the outline.
     - moderate
     - Each macro is clocked from the leaf of its own input registers, the HB
       delay cells are freed, and hold cells are counted before VERTICAL_TAPS is
       chosen.
     - FF hold and cell count after hold repair
   * - B4
     - Holding the clock gates' test enable at 1 in the flow's shift constraints
       leaves the gated flops unclocked in OpenSTA, so shift hold is never
       repaired between gated groups.
     - moderate
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and only
       the sign-off modes hold them.
     - shift-mode hold at FF
   * - B5
     - The configuration switch at the end of a frame, found again as O5.
     - moderate
     - As O5.
     - ``backtoback``
   * - Padding
     - Read literally, the padding rule selects no ASAP7 master, since
       AOI333xp33 has 10 signal pins in 11 sites.
     - note
     - None needed. The script, the padding step and the audit still run, and
       the specification records the empty list.
     - routed audit and DRC

Runs of the budget findings
---------------------------

The fixed trunk repair (run record ``17_fixed_trunks.rst``, sign-off out folder
``build/signoff/twite_ldc_fixed``), whose database gives the final views, gave these
figures for the findings that a flow run covers. The third pass's figures, on the hold
ECO's database, are in ``09_routed_clock_repair.rst``, and the earlier passes' in
``07_first_signoff.rst`` and ``08_clock_balance.rst``.

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
     - Result
   * - B1
     - Routed audit and DRC of the final database
     - No block shape touches a reserved M7 track, and all 4,067 M7 trunk
       segments lie on track index 2, but 2,151 trunk shapes on 281 of the
       1,102 trunk nets lie below M6 away from their pins. Trunk metal on M6
       and M7 keeps twice the minimum spacing from every other net (audit rule
       1b, 12,700 trunk boxes). Routing the trunk nets alone with the lower
       layers closed away from trunk pins left 5,896 failing shapes
       (``10_trunk_route.rst``); routing only the offending nets, with the
       holes cut apart and one V5 site a pin, left 262 shapes but also router
       markers (``11_trunk_holes.rst``); routing every trunk net first with
       the signal wires set aside and M5 open at one window a pin left 110
       shapes on 34 nets but 557 router markers, mostly on the FIFO entries'
       clock buffers in the south rows (``12_trunks_first.rst``); spreading
       the cells on trunk nets first and closing M5 by a fence of wires left
       101 shapes and 60 router markers, 57 of them against the temporary
       covers, but the signal route around the held trunks stalled at 1,388
       markers and stopped on scan inputs without an access point, and at
       286 with a ring of wires around the trunks (``13_trunk_spread.rst``);
       cutting the holes of the same net apart too left 29 shapes, all M5 jogs
       through other nets' windows, and holding the trunk metal on a net of its
       own gave the first signal-routed database, with 311 router markers, 95.6
       ps of skew at SS and hold 25.7 ps short at FF, which a repair route did
       not clear (``14_same_net_cuts.rst``). Routing again only the offending
       trunk nets on the hold ECO's database, with the others held, left 11
       shapes on 3 nets, and a second pass on those 3 left none, but the
       signal route around the new trunks ended at 1,055
       markers and its repair stalled at 85, with 83.9 ps of skew at SS
       (``15_local_trunks.rst``). Routing the nets that those markers name
       again without the ring, a hold step, spacing steps with the ring near
       the nets beside a trunk only and two more local trunk sessions gave a
       database that passes the routed audit and LVS with no router marker,
       but sign-off's routing and DRC checks find 174 items and 49 markers
       below M6 beside the trunks' pin access (``16_settle_and_space.rst``).
       The tenth attempt keeps the trunk nets ordinary with FIXED wires and
       routes again the nets beside them: its database, now the final one,
       passes the routed audit (every trunk net on M6 and M7 apart from its
       pin access, 19,611 trunk boxes at the double spacing, all 7,686 M7
       trunk segments on track index 2) and the whole sign-off, routing and
       DRC among it (``17_fixed_trunks.rst``). The rule is met.
       The kit's deck finds nothing beyond a stock block's classes on 150 of
       the 750 windows of the final database, and on another 150 drawn with
       ``--seed 2`` (``build/signoff/twite_ldc_fixed``,
       ``build/signoff_drc_seed2``).
   * - B2
     - SS timing in sign-off
     - Setup WNS +10.4 ps in func at SS, +154.9 ps at TT, +199.8 ps at FF.
   * - B3
     - FF hold and the cell count after hold repair
     - Hold +5.3 ps at FF, +14.7 ps at TT and +14.8 ps at SS. 62,875 standard
       cells (taps, fill and decap aside). The final netlist has 10,653
       instances named as hold buffers: 10,452 from the main flow, where the
       repair logs report 9,295 from the clock stage, 821 from global route,
       309 from the ECO and 20 from the hold ECO (7 more not traced), and 201
       from the hold step of the trunk route, whose log reports 147 (54 more
       not traced).
   * - B4
     - Shift-mode hold at FF in sign-off
     - +5.3 ps at FF, as in func; shift setup +403.3 ps at SS.
