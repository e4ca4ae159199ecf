# Twite-LDC

Twite-LDC is a line-buffered lens distortion correction engine for an automotive vision SoC. It corrects the
luma planes of fisheye camera frames between a NoC read DMA and a NoC write DMA, one output sample per cycle of
its 1.0 GHz core clock. Source lines sit in a 32-line window of eight 256x256 SRAM banks, a bilinear mesh held
in three 256x32 macros gives each output sample a source coordinate with 1/16-pixel precision, and a separable
polyphase filter (VERTICAL_TAPS = 2 rows by 4 columns, 16 phases) computes the sample. The block is one flat
level in ASAP7. The specification is `doc/plan.rst`, the port behaviour `doc/interface.rst`.

![Routed layout](runs/layout.png)

The picture is the routed and filled database of the RTL ECO (`build/eco/flow/6_final.odb`, written from
`build/eco/flow/rtl_eco_fix_slew.odb` at commit `b1b910c`, drawn by `flow/image.tcl` at a width of 700 pixels).

**The design with the RTL ECO is signed off.** The whole run `signoff run signoff/twite_ldc_eco.toml -j 11
--record --out build/signoff/twite_ldc_eco` on the ECO's final database, built by `make eco-final` at commit
`b1b910c`, ended with SIGNOFF PASS (29 checks passed, and antenna, rebuilt, levels, faults and record had
nothing to judge), with the ports, pins, pin order, outline and clock tree unchanged from the frozen design
(`frozen`). The routed audit of the three manufacturability rules, the scan shift simulation, the target
checks and the four-state reset simulation pass on it (`runs/21_rtl_eco_signoff.rst`). The frozen design
underneath, the fixed trunk repair's database, was signed off before (`signoff/twite_ldc.toml`,
`runs/17_fixed_trunks.rst`); the trunk rule took ten attempts, the tenth (`make trunk-fixed`) keeping the
trunk nets as ordinary nets with FIXED wires, so that the router judges every rule against them.

## RTL ECO

Five faults at the ports, in the output packer's frame tracking and first-beat flag and in the window
base, are mended by `eco/rtl.patch`, with one bench scenario each in `eco/tb.patch`; both are frozen at
commit `f5582bd` (the specification, section RTL freeze). The frozen RTL and flow still build the
signed-off database of the frozen design, and `make eco-signoff` puts the mends on it. It
applies the patches to a copy (`build/eco/src`), synthesizes it,
finds the cells by simulating both netlists (`eco/rtl_eco.py`), and adds, places and routes them on the
fixed trunk repair's database (`eco/rtl_eco.tcl`, `eco/rtl_eco_route.tcl`). The routed ECO is then
extracted, its new paths are repaired on that extraction (`eco/rtl_eco_repair.tcl`) and the changed
nets are routed again, and the final views are written in `build/eco/flow`. `signoff run
signoff/twite_ldc_eco.toml` judges the result with the same limits, a `[frozen]` table (ports, pins,
pin order, outline and clock tree as signed off) and a target on rerouted nets, and the project's own
checks run on it. `runs/20_rtl_eco.rst` and `runs/21_rtl_eco_signoff.rst` record the work.

What ran (`runs/21_rtl_eco_signoff.rst`):
- The new scenarios fail on the frozen RTL and pass on the patched RTL (`make eco-tests-before`, in CI),
  and the patched bench passes bench, coverage and mutants (`make ci-eco-bench`, in CI). The four-state
  reset simulation passes on the patched RTL (`make eco-xprop`, 27 passed).
- The ECO's cells applied to the frozen synthesized netlist pass sign-off's `equiv` and `rtl` against the
  new synthesis and the patched RTL (run 20), and so does the ECO's final database (run 21).
- Trials on the rebuild's hold ECO database found three faults of the ECO scripts, since mended: the
  dead-cell sweep removed the clock tree's 1,128 dummy loads, the new loads of the core reset nets
  broke the slew limit, and the new option paths missed setup by 225 ps once routed, since placement
  saw no wire on the new nets.
- On the signed-off database (a rebuild under `make finish` at `0316f48`), `make eco-final` at `b1b910c`
  found the same 112 register inputs and 492 cells, removed 426 dead cells and split five nets. Its first
  route left 21 M2 shorts among the packed new cells after eight rounds. The repair on its extraction took
  setup from -220.4 ps to +25.4 ps at SS (119 cells resized, 84 of them by threshold voltage) with hold at
  +5.4 ps at FF, and freed the marked nets; a full global route then guided all 251 nets without a wire.
  The second route ended with 0 markers and no open net (1,340, 85, 41, 0 by round), and setup read
  +2.3 ps at SS and hold +5.5 ps at FF after it. 1,422 nets were routed again in all (sign-off's `frozen`,
  at most 3,000).
- The whole sign-off with `--record`, the routed audit, `make eco-scan-shift` and `make eco-targets` ran
  by hand first. `make eco-signoff SIGNOFF_JOBS=12` then ran as one command on the same build: every ECO
  stage's inputs unchanged, SIGNOFF PASS (30 passed, `record` 17 of 17 against the recorded figures), and
  xprop, scan shift, audit and targets passed (6 passed, 0 failed).

## Targets

Figures are the design's with the RTL ECO: the patched RTL and bench of `eco/rtl.patch` and `eco/tb.patch`
(commit `f5582bd`) and the ECO scripts of commit `b1b910c`, on the frozen design's database, judged by the
whole sign-off run named above (its figures are the `twite_ldc_eco` rows of `runs/signoff.csv`) and by the own
checks on the same databases with that run's parasitics (`runs/21_rtl_eco_signoff.rst`). Where a row gives a
figure of the frozen design, it says so; the frozen design's own figures are in `runs/17_fixed_trunks.rst`
and the `twite_ldc` rows. The frozen design underneath comes from the RTL of commit `f32ece4`, frozen (see the specification, section RTL freeze), the bench of
commit `7311584` (`da3b3b5` for gate simulation), and the flow up to the hold ECO of commits `742bf3b` (clock
stage), `8b1a301` (extraction and ECO), `b9efc9c` (routed clock repair and the hold ECO) and `dd72190` (M7 strap
ends), followed by the trunk steps of commit `d15f6d1` (`make trunk-local`, `trunk-settle`, `trunk-space`,
`runs/15_local_trunks.rst` and `runs/16_settle_and_space.rst`) and the fixed trunk repair of commit `74df280`
(`make trunk-fixed`, `runs/17_fixed_trunks.rst`), all in `build/flow`. The stages from `make trunk-local` on
ran on a database that `make eco-hold` rebuilt at commit `0b905d8`; those after `make trunk-settle`, and the
final views (the commands of `make finish`), ran by hand with the recipes' commands, so a later `make` runs
them again. The frozen design's sign-off figures are from `signoff run signoff/twite_ldc.toml -j 12 --record
--out build/signoff/twite_ldc_fixed`, and are the `twite_ldc` rows of `runs/signoff.csv`. `make signoff` at
commit `4547b42`, on a new machine from an empty build folder, rebuilt the whole flow under make in 5 hours 5
minutes, repeating every stage's router markers, and its sign-off run passed with its 17 figures equal to the
frozen design's (`record` 17 of 17, `runs/18_make_rebuild.rst`). The records of each
pass are in `runs/` (`runs/runs.rst` lists them). The hold ECO's database, the final views up to run 16, was
signed off on three machines: by two whole runs (`runs/09_routed_clock_repair.rst`, `runs/10_trunk_route.rst`),
and after rebuilds from an empty build folder, which repeated the router's markers after each pass (route
15,310, 1,630, 644, 6, 1, 1 and 0; hold ECO 30, 1 and 0), by `make signoff SIGNOFF_JOBS=4` with `record` 17
of 17 (`runs/16_settle_and_space.rst`).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at least 710 output samples per 1,000 cycles | 998 | bench `workload` (signoff `bench`) |
| Bench | every run passes | 10 of 10 runs, 22 scenarios | signoff `bench` |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | signoff `mutants` |
| Gate simulation | the bench on the synthesised and final netlists | every run passes from three random starts and from all ones, on both netlists | signoff `gatesim` |
| Cells | about 50,000 | 48,266 at synthesis of the patched RTL, 62,953 final (taps, fill and decap aside); the frozen design had 48,243 placed and 10,653 hold buffers | signoff `size`, `tests/check_targets.tcl`, `runs/09_routed_clock_repair.rst` |
| Core clock `clk` | 1.0 ns at SS, 0.63 V, 100 C, 5% OCV | setup WNS +2.3 ps at SS, +102.3 ps at TT, +143.9 ps at FF | signoff `slack` |
| Hold | 8 ps uncertainty, every corner | +15.4 ps at SS, +15.4 ps at TT, +5.5 ps at FF | signoff `slack` |
| Shift mode | 100 MHz, hold at every corner | setup +402.6 ps at SS, hold as func | signoff `slack` |
| Clock skew at `clk` registers | 80 ps | 71.0 ps at SS, 61.3 ps at FF (sign-off's parasitics) | `tests/check_targets.tcl` |
| NoC clock `noc_clk` | 1.25 ns, asynchronous | met in func; port skew 18.2 ps at SS; skew 29.6 ps at SS after the tree of the frozen design, whose tree the ECO keeps | signoff `slack`, `clocks`, `runs/08_clock_balance.rst` |
| Port budgets | 500 ps in, 450 ps out, 550 ps status | met in func; in shift at 25% of the period, the output FIFO ports excepted | signoff `slack`, `sdc` |
| Slew | Liberty's 320 ps; clock pins 60 ps at TT | met; worst clock pin 51.3 ps at TT | signoff `electrical`, `clocks` |
| Scan | eight `clk` chains within 10%, one `noc_clk` chain | 1,424 to 1,425 flops, `noc_clk` chain 1,616; shift simulation passes on the final database | `tests/check_targets.tcl`, `make eco-scan-shift` |
| Outline | 1.2:1, 46% utilization at the floorplan | 45.69%, die 292.032 x 244.080 um (frozen design; the ECO keeps the outline) | `tests/check_floorplan.tcl`, signoff `frozen` |
| Pins | south edge only, in the pin order | 374 pins on M5, all south, in order (frozen design; the ECO keeps pins and order) | `tests/check_floorplan.tcl`, signoff `frozen` |
| SLVT cells | at most 35% | 5.4% final | `tests/check_targets.tcl` |
| Clock-gated flops | most flops behind a gate | 95.6% | `tests/check_targets.tcl` |
| Routing | no open, short or rule break | router: 0 markers at the end of the ECO's second route; sign-off: 0 of 64,184 signal nets open, 0 shorts, 0 rule breaks, LVS passes. The router's own full check has 6 markers on M3 beyond the places of the frozen design's 170 | `runs/21_rtl_eco_signoff.rst`, signoff `routing`, `lvs` |
| DRC | no class of error beyond a stock block's | 0 markers beyond a stock block's classes on 150 of the 750 windows, and on two other draws of 150 (`--only drc --seed 2` and `--seed 3`) | signoff `drc` |
| Power and static IR drop | 2.5% per rail | 95.7 mW; drop 1.28% on VDD, 1.12% on VSS | signoff `power`, `ir` |
| Manufacturability rules | trunks on M6/M7 at minimum width and double spacing, padding, reserved M7 tracks | pass: every trunk net on M6 and M7 apart from its pin access (1,089 nets), 19,611 trunk boxes at 0.064 um or more from other nets, every M7 trunk segment on track index 2, no shape on a reserved M7 track; the padding list names no master | `tests/audit_rules.tcl` (`make eco-audit`), `runs/21_rtl_eco_signoff.rst` |

## What is closed and what is open

Closed: the specification, the interface and the design review table; the RTL, frozen at `f32ece4`; the reference
model and its vectors; the self-checking bench with coverage and mutants in CI; the four-state reset simulation
(`make xprop`); the gate-level scan shift simulation on the final database (`make scan-shift`); the own target
checks, skew included; the RTL ECO of five port faults on the signed-off database, signed off with its own
checks (`make eco-final`, `runs/21_rtl_eco_signoff.rst`); the constraints of both modes; the flow from synthesis through placement, the clock stage
with leaf slew repair and balance, global and detailed routing, the routed extraction, the ECO with routed clock
slew repair, the hold ECO, the trunk steps (`make trunk-local` to `make trunk-fixed`), fill, the final views and
the GDS, all from `make finish`; `make signoff`, which runs
the flow, the sign-off command and the project's own checks, and which rebuilt the signed-off design from an
empty build folder (`runs/18_make_rebuild.rst`). In sign-off every check passes in both modes at every corner.

Closed as well: the three manufacturability rules, the trunk rule last. Its history, in the run records: global
routing with the clock nets held to M6 and M7 left guides and M5 jogs; routing the trunk nets alone with the lower
layers closed, through pin holes, first with the signal wires set aside, and after spreading their cells, moved
them onto M6 and M7 but left router markers or stalled signal routes (`runs/10_trunk_route.rst` to
`runs/14_same_net_cuts.rst`); routing again only the offending trunk nets on the hold ECO's database, then the
signal nets around them without and with a ring near them, reached a database that passes the audit with no
router marker (`runs/15_local_trunks.rst`, `runs/16_settle_and_space.rst`), but sign-off's routing and DRC checks
failed on spacing below M6 at the trunks' pin access, since the router had held the trunk metal as special wires
of one net and judged those rules against it only in part. `make trunk-fixed` keeps the trunk nets ordinary
with FIXED wires, so that the router judges every rule against them, and routes again the nets that its own
check names beside them; its database is the signed-off final one (`runs/17_fixed_trunks.rst`).

Open, in `runs/` (`signoff/pending` lists nothing):
- The RTL ECO's setup slack is +2.3 ps at SS: its repair left 25.4 ps before the second route, which lost
  about 23 ps. The frozen design had +10.4 ps. The ECO has not been rebuilt from an empty build folder
  (`runs/21_rtl_eco_signoff.rst`).
- The ECO's router check has 6 markers beyond the places of the frozen design's 170 (five on one M3 line end
  of net `_00489_`, one minimum width on `eco_net_8`); sign-off's routing, LVS and DRC pass with them.
- On the frozen RTL, two mutants of sign-off's `mutants` check survive, both in `rtl/ldc_issue_tag.v`, within its bars (29 of 30 and
  19 of 20 caught). Mutant 26 forces `act & row_match` to 1 in the term of `fill_low`, which a k-induction proof of
  the tag module against its mutant (SymbiYosys, outside the repository) found to be 0 in every reachable state of
  the original, so the mutant adds at most one early read of bank 2 a frame, whose data the restart's own reads
  overwrite. Mutant 95 counts any read in the data stage as the high word's in `pend_high`, which only delays a
  prefetch of the high word by a cycle; the cases never reach that state, and one that did (a scratch case) showed
  no change at the ports. Neither change is visible at the ports within what `doc/interface.rst` specifies, which
  leaves the stall length and first-output latency open, so no test from the specification can catch them, and
  none was added.
- On the RTL ECO's patched copy, the mutants that survive are 25 and 95 in `rtl/ldc_issue_tag.v` and 30 in
  the packer's lane load (`sample_index[3]` stuck at 1 in `sample_index == n` of lane 11), within the bars
  (`runs/20_rtl_eco.rst`); none has a test yet. By reading the packer, mutant 30 also loads lane 11 at
  sample 3, but every beat written after that has had lane 11 loaded again, at sample 11 or by the
  close's border fill of the lanes at and above the sample index, as long as a line holds a multiple of 16
  samples, which the specification requires; no proof was run.
- Hold repair adds 10,653 buffers, most of them on scan inputs, where the direct path from a neighbour's output
  is shorter than the hold time and margins whatever the skew.
- The plan's clock structure asks that each macro's clock pin hang on the leaf buffer that drives its own S1
  and write registers. Five of the eight bank clock pins (banks 1, 4, 5, 6 and 7) hang on a buffer of their own
  instead, after the balance chains and the slew repair, and each of those banks has its S1 registers on two
  leaves; their arrivals lie 74 ps before to 85 ps after the mean of those registers at SS (`tests/check_targets.tcl`,
  notes `macro_clocks`, on the final database). Sign-off's slack passes with them. The cause is mostly the
  placement: the north banks' S1 registers stood 93 to 173 um from their clock pin, whose end of the channel lies
  against the core's north edge, since the placer put them with the logic that drives them; bank 1's stood beside
  its pins, but on leaves whose drivers lie over 20 um away. A trial behind `BANK_LEAVES=1`
  (`runs/19_bank_leaves.rst`) moves each bank's S1 registers and S1 gate beside its pins after global placement
  and gives each bank macro and its `s1_ce` a leaf of their own: at the clock stage all eight bank clock pins then
  share a leaf with their `s1_ce`, 21.6 ps before to 34.8 ps after the mean of their S1 and write registers, at
  79.6 ps of skew at SS against 74.1 ps without (placement estimate, limit 80 ps). Global routing has no overflow, 4.4%
  more wire and setup met at SS after repair. The moves alone put all eight on a leaf of their S1 registers too,
  with 1.0% more wire at global routing and setup 0.7 ps short after repair. The stages after global routing, the trunk stages and sign-off have not run with either, so
  the signed-off flow runs without them. The three mesh macros' clock pins hang on the nearest leaf of their clock
  in both: no leaf of their input registers has its driver within 20 um, and none of their ungated input registers
  lies within 15 um of the pin.

## Building and testing

The project needs the installed OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. Build outputs go
to `build/`. The test command, which CI runs from `.ci/run`, is

    make ci

It runs `signoff run signoff/twite_ldc.toml --only lock,design,bench,coverage,mutants`, the same checks of the
RTL ECO's patched copy (`signoff/twite_ldc_eco.toml`), the patched bench on the frozen RTL (`make
eco-tests-before`, which must fail exactly the new runs), the flow through placement
(`make ci-flow`), `signoff run --early` on the placed database, and the floorplan check
`tests/check_floorplan.tcl` on the placed database and on a damaged copy that it must reject. It ends with a
line that counts the steps that passed and failed.

`make signoff` runs the flow to GDS, the whole `signoff run` in both modes, and the project's own checks: the
four-state reset simulation, the scan shift simulation, the routed audit, the floorplan and target checks, each
with its bad-input run that must fail. A whole run takes hours, mostly gate simulation and DRC. Other targets:
`make synth`, `floorplan`, `place`, `cts-tree`, `cts-balance`, `cts`, `grt`, `route`, `eco`, `extract-eco`,
`eco-hold`, `finish`, `trunk-spread`, `trunk-access`, `trunk`, `trunks-first`, `trunk-local`, `trunk-settle`,
`trunk-space`, `trunk-fixed`, `trunk-local-repair`, `audit`, `xprop`, `scan-shift`. `make finish` routes, runs the ECO
on its own extraction of the routed database, then the hold ECO on the extraction of the ECO's routing, then the
trunk steps of `make trunk-local`, `trunk-settle`, `trunk-space` and `trunk-fixed`, and writes the final views from
the fixed trunk repair's database after its slew ECO (`build/flow/5_local7_fixed_slew.odb`); `make finish
ROUTED_DB=build/flow/5_hold.odb` writes them from the hold ECO's database, as up to run 16. `make trunk` routes again, in passes, the trunk nets that break the trunk
rule on the hold ECO's database with `TRUNK_SOURCE=5_hold.odb` (`runs/11_trunk_holes.rst`); `make finish ROUTED_DB=build/flow/5_trunk.odb`
takes its database instead. `make trunks-first` spreads the cells on trunk nets (`make trunk-spread`), routes every
trunk net first with the signal wires set aside, then the signal nets that meet the new trunks, then a repair of
the last markers with every net free (`runs/12_trunks_first.rst` to `runs/14_same_net_cuts.rst`);
`ROUTED_DB=build/flow/5_first_repair.odb` takes its database. `make trunk-space` follows `make trunk-local` and
`make trunk-settle` with the space steps, two more local trunk sessions and the slew ECO (`flow/eco_slew.tcl`);
`ROUTED_DB=build/flow/5_local6_spaced_slew.odb` takes its database (`runs/16_settle_and_space.rst`; in that run
the stages after `make trunk-settle` and the final views were run by hand with the recipes' commands). `make trunk-fixed`
follows with the fixed trunk repair (`flow/trunk_fixed.tcl`), the audit, extraction and slew ECO of its database
(`runs/17_fixed_trunks.rst`). `make eco-final` runs the RTL ECO's stages (`eco-cells`, `eco-place`,
`eco-route`, `eco-repair`) and writes its final views, and `make eco-signoff` adds its sign-off and own
checks; `make signoff` ends with it. A stage runs again when the content of its inputs changes.

| Folder | Contents |
| --- | --- |
| `rtl/` | the Verilog of the block, one module per file, as frozen |
| `eco/` | the RTL ECO: its RTL and bench patches and its scripts |
| `tb/` | the self-checking testbench |
| `model/` | the reference model, which writes the test vectors |
| `constraints/` | the sign-off SDC files of the `func` and `shift` modes |
| `flow/` | the flow scripts and the flow's own SDC |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tests/` | the project's own checks, with their inputs in `tests/cases/` |
| `doc/` | the specification, the interface, the design review |
| `runs/` | the table and records of the runs |
