# Twite-LDC

Twite-LDC is a line-buffered lens distortion correction engine for an automotive vision SoC. It corrects the
luma planes of fisheye camera frames between a NoC read DMA and a NoC write DMA, one output sample per cycle of
its 1.0 GHz core clock. Source lines sit in a 32-line window of eight 256x256 SRAM banks, a bilinear mesh held
in three 256x32 macros gives each output sample a source coordinate with 1/16-pixel precision, and a separable
polyphase filter (VERTICAL_TAPS = 2 rows by 4 columns, 16 phases) computes the sample. The block is one flat
level in ASAP7. The specification is `doc/plan.rst`, the port behaviour `doc/interface.rst`.

![Routed layout](runs/layout.png)

The picture is the routed and filled database of the frozen design's fixed trunk repair (`build/flow/6_final.odb`
written from `build/flow/5_local7_fixed_slew.odb`, drawn by `flow/image.tcl` at a width of 700 pixels).

**The frozen design is signed off; the RTL ECO is not yet.** The whole run `signoff run
signoff/twite_ldc.toml -j 12 --record --out build/signoff/twite_ldc_fixed` on the frozen design's final
database ended with SIGNOFF PASS (28 checks passed, and frozen, antenna, rebuilt, levels, faults and
record had nothing to judge), and the routed audit (`tests/audit_rules.tcl`) passes the trunk rule, its
double spacing, the padding rule and the reserved M7 tracks on the same database
(`runs/17_fixed_trunks.rst`). The trunk rule took ten attempts; the tenth (`make trunk-fixed`) keeps the
trunk nets as ordinary nets with FIXED wires, so that the router judges every rule against them, and
routes again the signal nets beside them.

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

**The ECO is not yet signed off.** What ran (`runs/21_rtl_eco_signoff.rst`):
- The new scenarios fail on the frozen RTL and pass on the patched RTL (`make eco-tests-before`, in CI),
  and the patched bench passes bench, coverage and mutants (`make ci-eco-bench`, in CI). The four-state
  reset simulation passes on the patched RTL (`make eco-xprop`, 27 passed).
- The ECO's cells applied to the frozen synthesized netlist pass sign-off's `equiv` and `rtl` against the
  new synthesis and the patched RTL (run 20).
- Trials on the rebuild's hold ECO database found three faults of the ECO scripts, now mended: the
  dead-cell sweep removed the clock tree's 1,128 dummy loads, the new loads of the core reset nets
  broke the slew limit, and the new option paths missed setup by 225 ps once routed, since placement
  saw no wire on the new nets.
- On the signed-off database (a rebuild under `make finish` at `0316f48`), the ECO found the same 112
  register inputs and 492 cells, removed 426 dead cells and split five nets. Its first route left 21
  M2 shorts among the packed new cells after eight rounds; the repair on its extraction took setup
  from -220.4 ps to +25.4 ps at SS (119 cells resized, 84 of them by threshold voltage) with hold at
  +5.4 ps at FF; the second route ended with no router marker beyond the signed-off database's own, but
  left 99 nets open, which incremental global routing had not guided. The repair pass now guides them
  by a full global route; that change has not run.

Open: the repair pass and second route again, then the ECO's extraction, final views, sign-off,
audit and own checks. Until then every figure below is the frozen design's.

## Targets

Figures come from the RTL of commit `f32ece4`, frozen (see the specification, section RTL freeze), the bench of
commit `7311584` (`da3b3b5` for gate simulation), and the flow up to the hold ECO of commits `742bf3b` (clock
stage), `8b1a301` (extraction and ECO), `b9efc9c` (routed clock repair and the hold ECO) and `dd72190` (M7 strap
ends), followed by the trunk steps of commit `d15f6d1` (`make trunk-local`, `trunk-settle`, `trunk-space`,
`runs/15_local_trunks.rst` and `runs/16_settle_and_space.rst`) and the fixed trunk repair of commit `74df280`
(`make trunk-fixed`, `runs/17_fixed_trunks.rst`), all in `build/flow`. The stages from `make trunk-local` on
ran on a database that `make eco-hold` rebuilt at commit `0b905d8`; those after `make trunk-settle`, and the
final views (the commands of `make finish`), ran by hand with the recipes' commands, so a later `make` runs
them again. Sign-off figures are from the whole run named above, with `--record`, and are in
`runs/signoff.csv`. `make signoff` at commit `4547b42`, on a new machine from an empty build folder, rebuilt
the whole flow under make in 5 hours 5 minutes, repeating every stage's router markers, and its sign-off run
passed with its 17 figures equal to these (`record` 17 of 17, `runs/18_make_rebuild.rst`). The own checks ran on the same database with that run's parasitics. The records of each
pass are in `runs/` (`runs/runs.rst` lists them). The hold ECO's database, the final views up to run 16, was
signed off on three machines: by two whole runs (`runs/09_routed_clock_repair.rst`, `runs/10_trunk_route.rst`),
and after rebuilds from an empty build folder, which repeated the router's markers after each pass (route
15,310, 1,630, 644, 6, 1, 1 and 0; hold ECO 30, 1 and 0), by `make signoff SIGNOFF_JOBS=4` with `record` 17
of 17 (`runs/16_settle_and_space.rst`).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at least 710 output samples per 1,000 cycles | 998 | bench `workload` (signoff `bench`) |
| Bench | every run passes | 8 of 8 runs, 17 scenarios | signoff `bench` |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff `mutants` |
| Gate simulation | the bench on the synthesised and final netlists | every run passes from three random starts and from all ones, on both netlists | signoff `gatesim` |
| Cells | about 50,000 | 47,863 at synthesis, 48,243 placed, 62,875 final with 10,653 hold buffers (taps, fill and decap aside) | `runs/09_routed_clock_repair.rst`, `runs/17_fixed_trunks.rst`, `tests/check_targets.tcl` |
| Core clock `clk` | 1.0 ns at SS, 0.63 V, 100 C, 5% OCV | setup WNS +10.4 ps at SS, +154.9 ps at TT, +199.8 ps at FF | signoff `slack` |
| Hold | 8 ps uncertainty, every corner | +14.8 ps at SS, +14.7 ps at TT, +5.3 ps at FF | signoff `slack` |
| Shift mode | 100 MHz, hold at every corner | setup +403.3 ps at SS, hold as func | signoff `slack` |
| Clock skew at `clk` registers | 80 ps | 70.1 ps at SS, 60.4 ps at FF (sign-off's parasitics) | `tests/check_targets.tcl` |
| NoC clock `noc_clk` | 1.25 ns, asynchronous | met in func; skew 29.6 ps at SS after the tree | signoff `slack`, `runs/08_clock_balance.rst` |
| Port budgets | 500 ps in, 450 ps out, 550 ps status | met in func; in shift at 25% of the period, the output FIFO ports excepted | signoff `slack`, `sdc` |
| Slew | Liberty's 320 ps; clock pins 60 ps at TT | met; worst clock pin 50.7 ps at TT | signoff `electrical`, `clocks` |
| Scan | eight `clk` chains within 10%, one `noc_clk` chain | 1,424 to 1,425 flops, `noc_clk` chain 1,616; shift simulation passes on the final database | `tests/check_targets.tcl`, `make scan-shift` |
| Outline | 1.2:1, 46% utilization at the floorplan | 45.69%, die 292.032 x 244.080 um | `tests/check_floorplan.tcl` |
| Pins | south edge only, in the pin order | 374 pins on M5, all south, in order | `tests/check_floorplan.tcl` |
| SLVT cells | at most 35% | 5.1% final | `tests/check_targets.tcl` |
| Clock-gated flops | most flops behind a gate | 95.6% | `tests/check_targets.tcl` |
| Routing | no open, short or rule break | router: 0 markers after the fixed trunk repair; sign-off's routing items and LVS pass | `runs/17_fixed_trunks.rst`, signoff `routing`, `lvs` |
| DRC | no class of error beyond a stock block's | 0 markers beyond a stock block's classes on 150 of the 750 windows, and on another 150 (`--seed 2`) | signoff `drc` |
| Power and static IR drop | 2.5% per rail | 95.6 mW; drop 1.28% on VDD, 1.12% on VSS | signoff `power`, `ir` |
| Manufacturability rules | trunks on M6/M7 at minimum width and double spacing, padding, reserved M7 tracks | pass: every trunk net on M6 and M7 apart from its pin access (1,089 nets), 19,611 trunk boxes at 0.064 um or more from other nets, every M7 trunk segment on track index 2, no shape on a reserved M7 track; the padding list names no master | `tests/audit_rules.tcl`, `runs/17_fixed_trunks.rst` |

## What is closed and what is open

Closed: the specification, the interface and the design review table; the RTL, frozen at `f32ece4`; the reference
model and its vectors; the self-checking bench with coverage and mutants in CI; the four-state reset simulation
(`make xprop`); the gate-level scan shift simulation on the final database (`make scan-shift`); the own target
checks, skew included; the constraints of both modes; the flow from synthesis through placement, the clock stage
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
- The RTL ECO is not signed off: its repair pass and second route must run again
  with the full global route, then its final views, sign-off and own checks (`runs/21_rtl_eco_signoff.rst`).
- Two mutants of sign-off's `mutants` check survive, both in `rtl/ldc_issue_tag.v`, within its bars (29 of 30 and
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
