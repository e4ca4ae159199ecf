# Twite-LDC

Twite-LDC is a line-buffered lens distortion correction engine for an automotive vision SoC. It corrects the
luma planes of fisheye camera frames between a NoC read DMA and a NoC write DMA, one output sample per cycle of
its 1.0 GHz core clock. Source lines sit in a 32-line window of eight 256x256 SRAM banks, a bilinear mesh held
in three 256x32 macros gives each output sample a source coordinate with 1/16-pixel precision, and a separable
polyphase filter (VERTICAL_TAPS = 2 rows by 4 columns, 16 phases) computes the sample. The block is one flat
level in ASAP7. The specification is `doc/plan.rst`, the port behaviour `doc/interface.rst`.

![Routed layout](runs/layout.png)

The picture is the routed and filled database of the third pass (`build/flow/6_final.odb`, drawn by
`flow/image.tcl` at a width of 700 pixels).

**Sign-off passes, and one manufacturability rule is open after eight attempts.** The third pass repaired clock
slew and skew on the routed design, added a hold ECO, extended the M7 supply strap ends and removed a time-0 race
from the testbench. The whole run `signoff run signoff/twite_ldc.toml -j 11 --record --out build/signoff/twite_ldc_r4`
on the final database ended with SIGNOFF PASS (28 checks passed, and frozen, antenna, rebuilt, levels, faults and
record had nothing to judge), and the whole run `signoff run signoff/twite_ldc.toml -j 6 --out
build/signoff/twite_ldc_r5` on the same database, which compared its figures with `runs/signoff.csv`, ended with
SIGNOFF PASS (29 checks passed, record among them). The project's own audit of the routed database still fails
the trunk rule. A third attempt, which routed the trunk nets alone with the other nets held, missed it
(`runs/10_trunk_route.rst`), and so did a fourth, which routed only the offending nets through pin holes cut
apart (`runs/11_trunk_holes.rst`), a fifth, which routed every trunk net first with the signal wires set
aside (`runs/12_trunks_first.rst`), a sixth, which first spread the cells on trunk nets apart and closed M5 by
a fence of wires (`runs/13_trunk_spread.rst`), and a seventh, which cut apart the pin holes of the same net too and
for the first time routed the signal nets around the held trunks to a database, but one with router markers, a
skew over the limit and hold misses (`runs/14_same_net_cuts.rst`). An eighth routed again, on the hold ECO's
database itself, only the 287 trunk nets that break the rule, and a second pass the 3 nets left, after which
the trunk rule passes on the trunk route; but the signal nets routed again around the new trunks did not reach a
clean route, and the skew rose over the limit (`runs/15_local_trunks.rst`). A ninth (`make trunk-settle` and `make
trunk-space`) routed those signal nets again without the ring, repaired hold, routed the nets beside a trunk
again with the ring near them only and the trunk pairs apart, and gave a database that passes the routed audit
and LVS with no router marker, but sign-off's routing and DRC checks fail on spacing below M6 beside the
trunks' pin access (`runs/16_settle_and_space.rst`). The block
therefore does not meet every requirement, and the rule stands in
`signoff/pending` with the figure of the final database.

## Targets

Figures come from the RTL of commit `f32ece4`, frozen (see the specification, section RTL freeze), the bench of
commit `7311584`, and the flow of commits `742bf3b` (clock stage), `8b1a301` (extraction and ECO), `b9efc9c` (routed clock repair
and the hold ECO) and `dd72190` (M7 strap ends), built by `make finish` in `build/flow`, with the bench of commit
`da3b3b5` for gate simulation. Sign-off figures are from the two whole runs named above, on that database, which gave
the same figures; they are in `runs/signoff.csv` (written by the first, with `--record`, and compared by the second). The own checks ran on the same database
with that run's parasitics. The run records are in `runs/` (`09_routed_clock_repair.rst` for this pass, and
`10_trunk_route.rst` for the third attempt at the trunk rule and the run without `--record`, `11_trunk_holes.rst`,
`12_trunks_first.rst`, `13_trunk_spread.rst`, `14_same_net_cuts.rst` and `15_local_trunks.rst` for the fourth to eighth attempts, whose databases were not taken into
the final views). The audit's trunk
spacing rule (1b) was added at commit `57c0484` and ran on the same database. On a new machine, `make finish` at commit `b0e5b39` rebuilt
the final database from an empty build folder, and its router logs give the same markers after each pass as
the recorded runs (route 15,310, 1,630, 644, 6, 1, 1 and 0; hold ECO 30, 1 and 0) and its hold ECO read the same
timing before repair (setup +21.5 ps at SS, hold -1.6 ps at FF); on a second new machine, `make eco-hold` at commit `0b905d8` gave the same
markers again, and `make signoff SIGNOFF_JOBS=4` on its final database ended with SIGNOFF PASS (29 checks,
`record` 17 of 17 against `runs/signoff.csv`) and the own checks with 11 passed and the audit failed
(`runs/16_settle_and_space.rst`).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at least 710 output samples per 1,000 cycles | 998 | bench `workload` (signoff `bench`) |
| Bench | every run passes | 8 of 8 runs, 17 scenarios | signoff `bench` |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff `mutants` |
| Gate simulation | the bench on the synthesised and final netlists | every run passes from three random starts and from all ones, on both netlists | signoff `gatesim` |
| Cells | about 50,000 | 47,863 at synthesis, 48,243 placed, 62,687 final with 10,452 hold buffers (taps, fill and decap aside) | `runs/09_routed_clock_repair.rst`, `tests/check_targets.tcl` |
| Core clock `clk` | 1.0 ns at SS, 0.63 V, 100 C, 5% OCV | setup WNS +21.5 ps at SS, +97.9 ps at TT, +140.9 ps at FF | signoff `slack` |
| Hold | 8 ps uncertainty, every corner | +25.6 ps at SS, +15.9 ps at TT, +8.3 ps at FF | signoff `slack` |
| Shift mode | 100 MHz, hold at every corner | setup +402.2 ps at SS, hold as func | signoff `slack` |
| Clock skew at `clk` registers | 80 ps | 77.9 ps at SS, 57.4 ps at FF (sign-off's parasitics) | `tests/check_targets.tcl` |
| NoC clock `noc_clk` | 1.25 ns, asynchronous | met in func; skew 29.6 ps at SS after the tree | signoff `slack`, `runs/08_clock_balance.rst` |
| Port budgets | 500 ps in, 450 ps out, 550 ps status | met in func; in shift at 25% of the period, the output FIFO ports excepted | signoff `slack`, `sdc` |
| Slew | Liberty's 320 ps; clock pins 60 ps at TT | met; worst clock pin 50.6 ps at TT | signoff `electrical`, `clocks` |
| Scan | eight `clk` chains within 10%, one `noc_clk` chain | 1,424 to 1,425 flops, `noc_clk` chain 1,616; shift simulation passes on the final database | `tests/check_targets.tcl`, `make scan-shift` |
| Outline | 1.2:1, 46% utilization at the floorplan | 45.69%, die 292.032 x 244.080 um | `tests/check_floorplan.tcl` |
| Pins | south edge only, in the pin order | 374 pins on M5, all south, in order | `tests/check_floorplan.tcl` |
| SLVT cells | at most 35% | 5.1% final | `tests/check_targets.tcl` |
| Clock-gated flops | most flops behind a gate | 95.6% | `tests/check_targets.tcl` |
| Routing | no open, short or rule break | router: 0 markers after the hold ECO; sign-off's routing items and LVS pass | `runs/09_routed_clock_repair.rst`, signoff `routing`, `lvs` |
| DRC | no class of error beyond a stock block's | 0 markers beyond a stock block's classes on 150 of the 750 windows | signoff `drc` |
| Power and static IR drop | 2.5% per rail | 95.7 mW; drop 1.28% on VDD, 1.12% on VSS | signoff `power`, `ir` |
| Manufacturability rules | trunks on M6/M7 at minimum width and double spacing, padding, reserved M7 tracks | reserved tracks and padding pass, every M7 trunk segment on track index 2, trunk spacing passes (12,700 trunk boxes at 0.064 um or more from other nets); 2,151 trunk shapes below M6 away from pins, 8 trunk nets that drive nothing | `tests/audit_rules.tcl` (open) |

## What is closed and what is open

Closed: the specification, the interface and the design review table; the RTL, frozen at `f32ece4`; the reference
model and its vectors; the self-checking bench with coverage and mutants in CI; the four-state reset simulation
(`make xprop`); the gate-level scan shift simulation on the final database (`make scan-shift`); the own target
checks, skew included; the constraints of both modes; the flow from synthesis through placement, the clock stage
with leaf slew repair and balance, global and detailed routing, the routed extraction, the ECO with routed clock
slew repair, the hold ECO, fill, the final views and the GDS, all from `make finish`; `make signoff`, which runs
the flow, the sign-off command and the project's own checks. In sign-off every check passes in both modes at every corner.

Open, in `signoff/pending` and `runs/`:
- The trunk rule. The ninth attempt (`runs/16_settle_and_space.rst`) reached a database that passes the routed
  audit, both trunk rules, and sign-off's LVS, with no router marker, 70.1 ps of skew at SS and every slack and
  slew group passing, but sign-off fails its `routing` check (174 items: corner spacing, end-of-line keep-out
  and spacing, metal spacing on M2 to M5, all beside clock nets) and its `drc` check (49 markers in 4 rules).
  The router did not judge those rules against the trunk metal that it held as fixed special wires. Not tried:
  a repair that routes the nets of those items again with the trunk nets ordinary. The final views keep the
  hold ECO's database. On that database:
  2,151 shapes of trunk nets lie below M6 away from their pins, on 281 of the 1,102 trunk nets,
  25 of them longer than 20 um. The root net from the `clk` pin runs north on M5. The audit also lists 8 former
  leaf drivers whose registers the ECO moved to other leaves, so that they drive nothing and have no wires.
  Eight attempts missed the rule: global routing with the clock nets held to M6 and M7; rerouting the offending
  nets among the others; routing the trunk nets alone with every other net held and M2 to M5 closed away from
  trunk pins, which reached 0 router markers but 5,896 failing shapes, because a hole around one net's pin was
  open to every trunk net; `make trunk` as it stands, which routes only the offending nets, with the holes of
  different nets cut apart and V5 open at one cut site a pin. Its first pass cut the offending shapes from 1,276
  to 262 by the stage's count (the audit: 2,151 to 410, with 71 boxes below the double spacing), but left 192
  router markers: 158 against the closed areas, and 34 between shapes,
  most of them trunk pads on the one M6 track between a VSS and a VDD strap under the clock buffers of the south
  rows, where the double spacing can't hold (a second pass, over the nets beside those markers too, was stopped with more than
  twice the markers); and `make trunks-first`, which routes every trunk net first with the signal nets' wires set
  aside, M2 to M4 closed except the cut holes and M5 except a window around one cut site a pin. It left 34 nets
  with 110 offending shapes by the stage's count, the fewest yet, but 557 router markers, 344 of them in the south
  rows and most on the clock nets of the FIFO entries, whose buffers stand packed in neighbouring rows under the M6
  supply straps, where the router found no legal way through their cut holes and windows; and the sixth, the same
  session after `make trunk-spread` had moved 1,524 of the 3,048 buffers and clock gates on trunk nets (2.26 um on
  average) out of the rows under the M6 strap pairs and apart from each other, with M5 closed by a fence of
  minimum-width wires, which the router does not count as wide metal, instead of obstructions. Its trunk session
  left 71 nets with 88 offending shapes by the stage's count (101 in the audit) and 60 router markers, 57 of them
  against the covers and the fence, which go after the route, and none of its M7 trunk segments off track index 2.
  Its signal session, which routes the signal nets again around the held trunks, stalled at 1,388 router markers,
  485 of them M6 spacing, mostly against the spacing obstructions that keep signal wires at the double spacing
  from the trunks and that the router counts as wide metal, and it stopped on scan inputs without an access point
  (DRT-1231) on nets whose wires it had kept, one new pin a route, so it gave no database. With a ring of
  minimum-width wires around the held trunks in place of those obstructions, it came down to 286 markers and
  stalled there, half of them M6 spacing to the ring, and it was stopped without a database at the end of the
  session. The seventh cut apart the pin holes of pins of the same net too, which took the trunk session to 29
  offending shapes on 5 nets (the audit), every one an M5 jog through another net's M5 window, and held the trunk
  metal on a special net of its own with the trunk pins disconnected, so that the signal session's write-back no
  longer crashed: its database (`build/flow_s7b/5_first.odb`) is the first routed database of the trunks-first
  route. It has 311 router markers, 9 trunk boxes under the double spacing, a skew of 95.6 ps at SS against the
  80 ps limit and hold 25.7 ps short at FF (the flow's own extraction). A repair step that routes the whole die
  again with every net free did not converge (421, then 416 markers) and stopped twice on pins without an access
  point, so it gave no database. What limits the rule is that OpenROAD's detailed
  router has no layer range per net, and reads the global router's clock layer range only through guides, which
  it may leave; the flow closes the lower layers by obstructions, which apply to every net and which the router
  counts as wide metal. Where a hole is open, the router jogs on M5, since trunks on M7 may use only one track in
  four; where the holes are closed down to one M5 window a pin, the trunk session converges, and the signal
  route around the held trunks ends with a database, but neither it nor the repair after it clears its markers,
  and the new trunks move the clock arrivals. M5 windows 240 nm tall instead of 320, to keep a second V5 out,
  left 3,003 markers after two rounds against 624, most M5 against the fence, and that run was stopped. The
  eighth (`make trunk-local`) kept the hold ECO's database and routed again only the 287 trunk nets that break
  the rule, with the 802 others held and the signal wires set aside, and removed the 13 buffers that drive
  nothing. Its trunk session left 11 offending shapes on 3 nets (the audit) and 100 router markers, 91 of them
  against the temporary covers and fence. The signal session routed again the 1,004 signal nets that met the new
  trunks and ended at 1,055 markers, 728 of them against the ring, and its database reads a skew of 83.9 ps at SS
  and hold 15.9 ps short at FF. The repair after it came down to 85 markers, mostly end-of-line keep-out and cut
  spacing between clock nets and their neighbours below M6, stalled there while its memory grew, and was stopped
  without a database. Holding the signal wires as fixed metal during the trunk session took the router 43 GB and
  stopped it (DRT-0053). A second local session on the 3 nets that still broke the rule, after a pin access session
  of its own, left none: on its database (`build/flow_s8b/5_local2_trunks.odb`) the audit's trunk rule passes for
  the first time. The signal session around those trunks then ran through at 324 router markers, 265 of them
  against the ring and 47 against the held trunk metal below M6, and on its database (`build/flow_s8b/5_local2.odb`)
  the trunk rule still passes, but the spacing rule fails on 19 trunk boxes that touch or crowd other clock nets
  in the south rows, left so by the first trunk session. A repair on that database had 183 markers after its first
  round and was stopped at the end of the session. A probe that swapped the latest
  register's balance buffer to SLVT brought the skew at SS on the signal-routed database to 79.8 ps. Two more local sessions on the trunk nets of those 19 boxes routed them apart by the stage's count, but left
  one load pin reached through the M5 fence by a V5 cut about 7 nm beyond the rule's reach; neither database was
  taken further. With the latest register's balance buffer and its leaf buffer in SLVT, a probe read 70.2 ps of
  skew at SS. `make trunk-local` now runs both local and signal sessions with the pin access between them, and
  `make trunk-settle` adds a settle route of the nets that the markers name, without the ring, and a hold step
  with those two swaps; both ran in the ninth attempt, above. Not tried: keeping signal wires from the
  held trunk metal below M6 by the end-of-line keep-out too; other ways to keep a
  second V5 out of a window; keeping the cells on trunk nets apart at the clock stage's own legalization; and
  routing the trunks first within the main flow, ahead of the signal route and the ECOs. The double spacing,
  which global routing reports as dropped on some nets (GRT-0273), holds in the detailed route: the audit's
  spacing rule passes.
- Two mutants of sign-off's `mutants` check survive, both in `rtl/ldc_issue_tag.v`, within its bars (29 of 30 and
  19 of 20 caught). Mutant 26 forces `act & row_match` to 1 in the term of `fill_low`, which a k-induction proof of
  the tag module against its mutant (SymbiYosys, outside the repository) found to be 0 in every reachable state of
  the original, so the mutant adds at most one early read of bank 2 a frame, whose data the restart's own reads
  overwrite. Mutant 95 counts any read in the data stage as the high word's in `pend_high`, which only delays a
  prefetch of the high word by a cycle; the cases never reach that state, and one that did (a scratch case) showed
  no change at the ports. Neither change is visible at the ports within what `doc/interface.rst` specifies, which
  leaves the stall length and first-output latency open, so no test from the specification can catch them, and
  none was added.
- Hold repair adds 10,452 buffers, most of them on scan inputs, where the direct path from a neighbour's output
  is shorter than the hold time and margins whatever the skew.
- Five of the eight bank clock pins hang on a buffer of their own rather than on a leaf of their S1 registers,
  after the balance chains and the slew repair; their arrivals lie 84 ps before to 68 ps after the mean of those
  registers at SS (`tests/check_targets.tcl`, notes `macro_clocks`). Sign-off's slack passes with them.

## Building and testing

The project needs the installed OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. Build outputs go
to `build/`. The test command, which CI runs from `.ci/run`, is

    make ci

It runs `signoff run signoff/twite_ldc.toml --only lock,design,bench,coverage,mutants`, the flow through placement
(`make ci-flow`), `signoff run --early` on the placed database, and the floorplan check
`tests/check_floorplan.tcl` on the placed database and on a damaged copy that it must reject. It ends with a
line that counts the steps that passed and failed.

`make signoff` runs the flow to GDS, the whole `signoff run` in both modes, and the project's own checks: the
four-state reset simulation, the scan shift simulation, the routed audit, the floorplan and target checks, each
with its bad-input run that must fail. A whole run takes hours, mostly gate simulation and DRC. Other targets:
`make synth`, `floorplan`, `place`, `cts-tree`, `cts-balance`, `cts`, `grt`, `route`, `eco`, `extract-eco`,
`eco-hold`, `finish`, `trunk-spread`, `trunk-access`, `trunk`, `trunks-first`, `trunk-local`, `trunk-settle`,
`trunk-space`, `trunk-local-repair`, `audit`, `xprop`, `scan-shift`. `make finish` routes, runs the ECO on its own
extraction of the routed database, then the hold ECO on the extraction of the ECO's routing, and writes the final
views from the hold ECO's database. `make trunk` routes again, in passes, the trunk nets that break the trunk
rule on the hold ECO's database with `TRUNK_SOURCE=5_hold.odb` (`runs/11_trunk_holes.rst`); `make finish ROUTED_DB=build/flow/5_trunk.odb`
takes its database instead. `make trunks-first` spreads the cells on trunk nets (`make trunk-spread`), routes every
trunk net first with the signal wires set aside, then the signal nets that meet the new trunks, then a repair of
the last markers with every net free (`runs/12_trunks_first.rst` to `runs/14_same_net_cuts.rst`);
`ROUTED_DB=build/flow/5_first_repair.odb` takes its database. `make trunk-space` follows `make trunk-local` and
`make trunk-settle` with the space steps, two more local trunk sessions and the slew ECO (`flow/eco_slew.tcl`);
`ROUTED_DB=build/flow/5_local6_spaced_slew.odb` takes its database (`runs/16_settle_and_space.rst`; in that run
the stages after `make trunk-settle` and the final views were run by hand with the recipes' commands). A stage runs again when the content of its inputs
changes.

| Folder | Contents |
| --- | --- |
| `rtl/` | the Verilog of the block, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the reference model, which writes the test vectors |
| `constraints/` | the sign-off SDC files of the `func` and `shift` modes |
| `flow/` | the flow scripts and the flow's own SDC |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tests/` | the project's own checks, with their inputs in `tests/cases/` |
| `doc/` | the specification, the interface, the design review |
| `runs/` | the table and records of the runs |
