# Twite-LDC

Twite-LDC is a line-buffered lens distortion correction engine for an automotive vision SoC. It corrects the
luma planes of fisheye camera frames between a NoC read DMA and a NoC write DMA, one output sample per cycle of
its 1.0 GHz core clock. Source lines sit in a 32-line window of eight 256x256 SRAM banks, a bilinear mesh held
in three 256x32 macros gives each output sample a source coordinate with 1/16-pixel precision, and a separable
polyphase filter (VERTICAL_TAPS = 2 rows by 4 columns, 16 phases) computes the sample. The block is one flat
level in ASAP7. The specification is `doc/plan.rst`, the port behaviour `doc/interface.rst`.

![Routed layout](runs/layout.png)

The picture is the routed and filled database of the second full pass (`build/flow/6_final.odb`, drawn by
`flow/image.tcl` at a width of 700 pixels).

**The block is not signed off.** The second full pass rebuilt the design from the frozen RTL with `make finish`:
clock tree with leaf slew repair and balance, global and detailed routing, the ECO on the routed extraction, fill
and GDS, with no hand step. Its whole `signoff run` in both modes (`build/signoff/twite_ldc`) passed slack,
electrical, the constraint checks, LVS, routing, power, IR drop, equivalence and the other checks listed below, but gate simulation, the kit's DRC deck and the
RTL proof had not reported when the run was stopped after 69 minutes so that the pass could end. Every open item stands in `signoff/pending` with
its figure and cause.

## Targets

Figures come from the RTL of commit `f32ece4`, frozen (see the specification, section RTL freeze), the bench of
commit `7311584`, and the flow of commits `742bf3b` (clock stage) and `8b1a301` (extraction and ECO), built by
`make finish` in `build/flow`. Sign-off figures are from the whole run `signoff run signoff/twite_ldc.toml -j 12
--out build/signoff/twite_ldc` on that database, as far as it had reported. The run records are in `runs/`
(`08_clock_balance.rst` for this pass).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at least 710 output samples per 1,000 cycles | 998 | bench `workload` (signoff `bench`) |
| Bench | every run passes | 8 of 8 runs, 17 scenarios | signoff `bench` |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (first pass; CI) | signoff `mutants` |
| Cells | about 50,000 | 47,863 at synthesis, 48,243 placed, 62,586 final with 10,351 hold buffers (taps, fill and decap aside) | `runs/08_clock_balance.rst`, `tests/check_targets.tcl` |
| Core clock `clk` | 1.0 ns at SS, 0.63 V, 100 C, 5% OCV | setup WNS +21.5 ps at SS, +97.8 ps at TT, +140.9 ps at FF | signoff `slack` |
| Hold | 8 ps uncertainty, every corner | +24.3 ps at SS, +15.9 ps at TT, +9.9 ps at FF | signoff `slack` |
| Shift mode | 100 MHz, hold at every corner | setup +402.3 ps at SS, hold as func | signoff `slack` |
| Clock skew at `clk` registers | 80 ps | 83.0 ps at SS, 61.7 ps at FF (sign-off's parasitics) | `tests/check_targets.tcl` (open) |
| NoC clock `noc_clk` | 1.25 ns, asynchronous | met in func; skew 29.6 ps at SS after the tree | signoff `slack`, `runs/08_clock_balance.rst` |
| Port budgets | 500 ps in, 450 ps out, 550 ps status | met in func; in shift at 25% of the period, the output FIFO ports excepted | signoff `slack`, `sdc` |
| Slew | Liberty's 320 ps; clock pins 60 ps at TT | Liberty's limits met; 10 of 13,012 clock pins over 60 ps at TT, worst 64.2 ps (first pass: 79, worst 278 ps) | signoff `electrical`, `clocks` (open) |
| Scan | eight `clk` chains within 10%, one `noc_clk` chain | 1,424 to 1,425 flops, `noc_clk` chain 1,616; shift simulation passes on the final database | `tests/check_targets.tcl`, `make scan-shift` |
| Outline | 1.2:1, 46% utilization at the floorplan | 45.69%, die 292.032 x 244.080 um | `tests/check_floorplan.tcl` |
| Pins | south edge only, in the pin order | 374 pins on M5, all south, in order | `tests/check_floorplan.tcl` |
| SLVT cells | at most 35% | 5.1% final | `tests/check_targets.tcl` |
| Clock-gated flops | most flops behind a gate | 95.6% | `tests/check_targets.tcl` |
| Routing | no open, short or rule break | router: 0 markers after the ECO; sign-off's routing items and LVS pass | `runs/08_clock_balance.rst`, signoff `routing`, `lvs` |
| DRC | no class of error beyond a stock block's | not reported: 6 of 150 windows done when the run was stopped | signoff `drc` (open) |
| Power and static IR drop | 2.5% per rail | power passes; every IR drop item passes | signoff `power`, `ir` |
| Manufacturability rules | trunks on M6/M7, padding, reserved M7 tracks | reserved tracks and padding pass; 1,880 trunk shapes below M6 away from pins | `tests/audit_rules.tcl` (open) |

## What is closed and what is open

Closed: the specification, the interface and the design review table; the RTL, frozen at `f32ece4`; the reference
model and its vectors; the self-checking bench with coverage and mutants in CI; the four-state reset simulation
(`make xprop`); the gate-level scan shift simulation, now on the final database (`make scan-shift`); the own
target checks; the constraints of both modes; the flow from synthesis through placement, the clock stage with
leaf slew repair and balance, global and detailed routing, the routed extraction, the ECO, fill, the final views
and the GDS, all from `make finish`; `make signoff`, which runs the flow, the sign-off command and the project's
own checks. In sign-off: slack and electrical in both modes at every corner, sdc, constrained and exceptions,
LVS, routing, power, IR drop, macros, equivalence, structure, placement, grid, crossings, parasitics and corners.

Open, in `signoff/pending` and `runs/`:
- Clock skew at SS: 83.0 ps against 80 ps with sign-off's parasitics (61.7 ps at FF passes). The balance works
  on the placement estimate, and the ECO moved leaves and pins after it.
- The trunk rule: 1,880 shapes of trunk nets lie below M6 away from their pins, and 52 of the 1,090 trunk nets
  lost the double spacing at global route. The root net from the `clk` pin runs north on M5.
- Clock slew at TT: 10 of 13,012 clock pins over 60 ps, worst 64.2 ps.
- Gate simulation, DRC, the RTL proof and the run record had not reported when the pass ended. Gate simulation and
  DRC need hours at this size.
- Hold repair adds 10,351 buffers, most of them on scan inputs, where the direct path from a neighbour's output
  is shorter than the hold time and margins whatever the skew.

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
`make synth`, `floorplan`, `place`, `cts-tree`, `cts-balance`, `cts`, `grt`, `route`, `eco`, `finish`, `trunk`,
`audit`, `xprop`, `scan-shift`. `make finish` routes, runs the ECO stage on its own extraction of the routed
database and writes the final views from the ECO's database. A stage runs again when the content of its inputs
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
