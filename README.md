# Twite-LDC

Twite-LDC is a line-buffered lens distortion correction engine for an automotive vision SoC. It corrects the
luma planes of fisheye camera frames between a NoC read DMA and a NoC write DMA, one output sample per cycle of
its 1.0 GHz core clock. Source lines sit in a 32-line window of eight 256x256 SRAM banks, a bilinear mesh held
in three 256x32 macros gives each output sample a source coordinate with 1/16-pixel precision, and a separable
polyphase filter (VERTICAL_TAPS = 2 rows by 4 columns, 16 phases) computes the sample. The block is one flat
level in ASAP7. The specification is `doc/plan.rst`, the port behaviour `doc/interface.rst`.

![Routed layout](runs/layout.png)

The picture is the routed and filled database of the first full pass (`build/flow_v1/6_final.odb`, drawn by
`flow/image.tcl` at a width of 700 pixels).

**The block is not signed off.** The first full pass reached a routed database with no router markers, a GDS, and
a whole `signoff run` in both modes that was stopped after its timing, layout-versus-schematic, equivalence and
power checks had passed or reported, because gate simulation and the kit's DRC deck each need hours more. Every
open item stands in `signoff/pending` with its figure and cause.

## Targets

Figures come from the RTL of commit `f32ece4`, frozen (see the specification, section RTL freeze), the bench of
commit `7311584`, the flow scripts of commit `2c7d9ed` from synthesis to detailed routing and the ECO script of
commit `852e9dc`, run in `build/flow_v1`. Sign-off figures are from that pass's whole run (`signoff run
signoff/twite_ldc.toml -D flow=build/flow_v1`, out folder `build/signoff_v1`) on the routed database before the
ECO, and from a partial run on the ECO's database (`build/signoff_eco`) where a row says so. The run records are
in `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at least 710 output samples per 1,000 cycles | 998 | bench `workload` (signoff `bench`) |
| Bench | every run passes | 8 of 8 runs, 17 scenarios | signoff `bench` |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | signoff `coverage` (CI) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff `mutants` (CI) |
| Cells | about 50,000 | 47,863 at synthesis, 48,243 placed, 61,979 routed with 10,264 hold buffers, 62,194 after the ECO (taps and fill aside) | `runs/06_open_channels.rst`, `runs/07_first_signoff.rst` |
| Core clock `clk` | 1.0 ns at SS, 0.63 V, 100 C, 5% OCV | setup WNS +25.6 ps at SS, +97.2 ps at TT, +138.2 ps at FF | signoff `slack` |
| Hold | 8 ps uncertainty, every corner | +4.5 ps at SS, +5.0 ps at TT, -2.3 ps at FF (one endpoint); after the ECO +4.6, +5.2 and +3.6 ps | signoff `slack` (`build/signoff_eco` after the ECO) |
| Shift mode | 100 MHz, hold at every corner | setup +389 ps at SS, hold as func (after the ECO +3.6 ps at FF) | signoff `slack` |
| Clock skew at `clk` registers | 80 ps | 143.2 ps at SS, 117.5 ps at FF | `tests/check_targets.tcl` (open) |
| NoC clock `noc_clk` | 1.25 ns, asynchronous | met in func; skew 29.6 ps at SS after the tree | signoff `slack`, `runs/06_open_channels.rst` |
| Port budgets | 500 ps in, 450 ps out, 550 ps status | met in func; in shift at 25% of the period, the output FIFO ports excepted | signoff `slack`, `sdc` |
| Slew | Liberty's 320 ps; clock pins 60 ps at TT | 20 pins up to 357 ps at SS, 2 after the ECO (368 ps); 82 clock pins over 60 ps at TT, 79 after the ECO | signoff `electrical`, `clocks` (open) |
| Scan | eight `clk` chains within 10%, one `noc_clk` chain | 1,424 to 1,425 flops, `noc_clk` chain 1,616; shift simulation passes on the placed database | `tests/check_targets.tcl`, `make scan-shift` |
| Outline | 1.2:1, 46% utilization at the floorplan | 45.69%, die 292.032 x 244.080 um | `tests/check_floorplan.tcl` |
| Pins | south edge only, in the pin order | 374 pins on M5, all south, in order | `tests/check_floorplan.tcl` |
| SLVT cells | at most 35% | 5.2% routed | `tests/check_targets.tcl` |
| Clock-gated flops | most flops behind a gate | 95.6% | `tests/check_targets.tcl` |
| Routing | no open, short or rule break | router: 0 markers after five passes; LVS passes | `runs/06_open_channels.rst`, signoff `lvs` |
| DRC | no class of error beyond a stock block's | not finished (12 of 150 windows) | signoff `drc` (open) |
| Power and static IR drop | 2.5% per rail | power passes; IR drop not reported before the run was stopped | signoff `power` (IR open) |
| Manufacturability rules | trunks on M6/M7, padding, reserved M7 tracks | reserved tracks and padding pass; 1,548 trunk shapes below M6 away from pins | `tests/audit_rules.tcl` (open) |

## What is closed and what is open

Closed: the specification, the interface and the design review table; the RTL, frozen at `f32ece4`; the reference
model and its vectors; the self-checking bench with coverage and mutants in CI; the four-state reset simulation
(`make xprop`); the gate-level scan shift simulation on the placed database (`make scan-shift`); the own target
checks; the constraints of both modes; the flow from synthesis through placement, the clock tree, global and
detailed routing, an ECO stage, fill, the final views and the GDS; `make signoff`, which runs the flow, the sign-off
command and the project's own checks.

Open, in `signoff/pending` and `runs/`:
- Hold at FF (-2.3 ps at one endpoint) and slew (20 pins at SS, one clock leaf at every corner) on the routed
  database. The ECO stage (`flow/eco.tcl`, run with sign-off's parasitics) brings hold to +3.6 ps at FF and
  leaves 2 slew pins at SS (`runs/07_first_signoff.rst`). `make signoff` still finishes from the database
  before the ECO.
- Clock skew (143 ps against 80 ps) and clock slew at 82 pins: the tree builder balances the gated branches
  only coarsely and leaves long leaf wires.
- The trunk rule: 1,548 shapes of trunk nets lie below M6 away from their pins, and 25 trunk nets lost the
  double spacing at global route. Rerouting the stray trunks (`make trunk`) had not converged.
- Gate simulation, DRC, IR drop, routing, macros and the RTL proof did not report before the whole run was
  stopped. Gate simulation and DRC need hours at this size.
- Hold repair added 10,264 buffers, 8,413 of them on scan inputs, because the chains are stitched by location
  across gated branches of different latency.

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
`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `trunk`, `eco`, `finish`, `audit`, `xprop`. A stage
runs again when the content of its inputs changes.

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
