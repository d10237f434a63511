# Canastero-EC

Canastero-EC is the nonlinear echo canceller of a full-duplex cable modem node.
Transmit samples pass through a memory-polynomial model of the line driver
(odd orders to the fifth, three samples of memory), and a complex LMS filter
of 384 taps, built as three lanes of 128 taps, turns that reference into an
echo estimate. The estimate is subtracted from the received sample, and the
error, quantized to a signed power of two, adapts the filter and the driver
model. Both converter ports carry 16-bit complex samples at 1.024 Msps, and the
DSP runs at 147.456 MHz, 144 cycles a sample. The block is one flat level,
`canastero_ec`, in IHP SG13G2, with four clocks, seven SRAMs and two modes
(`func`, `shift`).

![Design after global routing](doc/layout.png)

The picture is the design after the clock trees and global routing
(`make layout LAYOUT_STAGE=7_grt`): from west to east the basis SRAM column
with the driver model, lane 0's column (coefficient SRAM above history SRAM)
with its logic band to the east, the centre band, and lanes 1 and 2 with
their columns mirrored to face the centre.

The block has been taken from RTL through scan stitching, clock trees and
global routing; detailed routing of the full design had not finished when
these figures were taken, so there is no GDS yet. It is not signed off: the
open items are listed below and in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit `1d05494` (the files under `rtl/` have not
changed since). After freeze, an RTL change needs a reason from a report, a
review or a failing test, given in its commit and in `runs/`.

At freeze, synthesis gives 818,048 um2 of standard cells (72,758 cells,
counted without ABC's buffers) and 533,532 um2 of SRAMs (four
`RM_IHPSG13_2P_256x32_c2_bm_bist`, three `RM_IHPSG13_1P_256x32_c2_bm_bist`),
1,351,580 um2 together. At the starting utilization of 53% that needs a core
of 2.55 mm2. The 3:2 outline with a 10.08 um margin is a die of
1,980.96 x 1,320.48 um (2.616 mm2) and a core of 1,960.80 x 1,296.54 um
(2.542 mm2), 53.2% (`make utilization`).

## Targets and results

Figures come from commit `6f86ef5`, built with `make` on 8 threads, unless a
row says otherwise. Flow figures are at the slow corner with estimated
parasitics; placement timing is before the tree (ideal clocks with a skew
allowance). SRAM figures rest on the kit's abstract Liberty views of the
macros and are estimates. Sign-off rows name the run in `build/signoff/` that
gave them; those marked pre-route ran with the global-route database
(`-D final=7_grt`), since detailed routing had not finished (see below).

| Target | Limit | Result | Source | State |
|---|---|---|---|---|
| cancelled-sample spacing while pairs are queued | 144 cycles at most | 140 | bench `workload`, `FIGURE cycles_per_sample` | met on RTL |
| error loop, last coefficient read to error in every lane | 12 cycles at most | 12 | RTL assertion in every bench run | met on RTL, no spare cycle |
| restart to first cancelled sample | 288 cycles at most | 184 to 188 | bench `stop_restart` | met on RTL and gates |
| clock stop after the sample boundary | 6 cycles at most | 4 after the last cancelled sample | bench `stop_restart` | met on RTL and gates |
| bench runs | all pass on RTL and netlists | 10 of 10 on RTL; 20 of 20 gate runs on the synthesized and the post-tree netlists | `signoff --only bench`; `--only gatesim` in `build/signoff/pre_route_gatesim` | met; the routed netlist not run |
| coverage | 90% of lines and branches | 99.7% lines, 99.3% branches | `signoff --only coverage`, in CI | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff --only mutants`, in CI | met, two survivors listed below |
| equivalence, structure, crossings | sign-off | pass (equiv 6/6, rtl 6/6, structure 6/6, crossings 12/12) | `signoff --only logic` in `build/signoff/pre_route_logic` | met |
| placement, macros, grid | sign-off | pass (3/3, 11/11, 7/7) | same run, `build/signoff/pre_route_logic` | met |
| reset release | every flop within 4 cycles | 3 cycles, 9 distribution flops, 5,153 flops checked | `make reset-release` on the global-route database | met |
| four-state reset | no control output unknown after reset | none | `make four-state` (Icarus), in CI | met |
| scan shift | every chain flushes | 8 chains, 1,061 bits each, none lost | `scripts/scan_shift.sh` on the netlist of the global-route database | met before routing |
| cells | about 32,000 (`LANES` nearest) | 72,758 synthesized with 3 lanes; 82,046 after the tree and repairs | `make synth`, `make grt` | open |
| starting utilization | 53% | 53.16% | `make utilization` | met |
| outline | 3:2, long edges north and south | die 1,980.96 x 1,320.48 um | floorplan | met |
| clk_dsp setup at placement, slow corner | WNS no worse than -0.34 ns | -0.154 ns, TNS -0.46 ns | `make place` | met |
| clk_dsp insertion delay | 2.7 ns at most, root gate included | 2.574 ns slow, 1.790 typ, 1.312 fast | `make clock-tree`, placement parasitics | met before routing (estimate) |
| clk_dsp skew | 0.6 ns at most | 0.405 ns slow, SRAM pins included | `make clock-tree` | met before routing (estimate) |
| other clocks' skew | 0.8 ns at most | 0.171 ns at most (clk_sys, slow) | `make clock-tree` | met before routing (estimate) |
| SRAM clock pins early | 0.2 to 0.3 ns | 0.177 ns slow, 0.153 ns fast | `make clock-tree` | short by 0.02 to 0.05 ns |
| clk_dsp setup after the tree | sign-off at 0 ns | -0.492 ns, TNS -5.98 (placement parasitics); -2.403 ns, TNS -74.0 with global-route parasitics | `make cts`, `make grt` | open |
| hold after the tree | sign-off at 0 ns | +0.032 ns slow, +0.050 ns fast (placement parasitics); -0.325 ns fast on clk_dsp and -0.456 ns on clk_sys with global-route parasitics | `make cts`, `make grt` | open |
| global route overflow | none | 194 (Metal5 over the SRAM columns) | `make grt` | open, see `runs/first_full_pass.rst` |
| detailed routing, GDS, routed timing, power, IR drop, DRC, LVS | sign-off | not finished: the first routing round took 41 minutes on 12 threads and left 84,227 markers, two thirds on Metal2; the second round was at 81,588 markers halfway through at the stop | `make route`, `make final` | open |

## What is closed and what is open

Closed:
- the specification, the interface document, the design review table and
  the integration notes in `doc/`;
- the full-size RTL with `LANES` = 3, frozen, with the reference model and
  the self-checking bench (all runs pass on RTL and on the gate netlists
  before routing), coverage and mutants in CI;
- the flow from synthesis through scan stitching, clock trees and global
  routing, each stage a make target with its checkpoint;
- clk_dsp timing at placement (-0.154 ns against -0.34 ns), after three
  attempts (`runs/placed_timing.rst`);
- scan: eight chains stitched by location, one clock each, none ending on a
  synchronizer's first stage, checked by `make check` and flushed by the
  shift simulation;
- the clock trees within the skew and insertion-delay limits at every corner
  before routing (placement parasitics);
- the sign-off command's logic group, and its placement, macros, grid and
  gate-simulation checks, on the database before detailed routing.

Open (`signoff/pending` lists each with its figure):
- detailed routing, the final database and GDS, and therefore the full
  sign-off run in both modes (timing on extracted parasitics, routing,
  antennas, power, IR drop, DRC and LVS); the first detailed route left
  84,227 markers after its first round (41 minutes on 12 threads), mostly
  Metal2 shorts, and was still running when these figures were taken;
- clk_dsp setup after the tree: -0.49 ns with placement parasitics and
  -2.40 ns with global-route parasitics; repair at global route did not
  finish its first pass in 16 minutes and was taken out;
- hold with global-route parasitics: -0.33 ns (clk_dsp) and -0.46 ns
  (clk_sys) at the fast corner, to be repaired by an ECO stage on the routed
  database;
- global-route overflow of 194 over the SRAM columns (`runs/first_full_pass.rst`
  traces most of it to the SRAM abstracts and the via stacks of the column
  straps);
- the SRAM clock pins arrive 0.15 to 0.18 ns early, short of the planned 0.2
  to 0.3 ns;
- the cell count, more than twice the requirements' 32,000;
- two mutants survive: the reset hold of one lane's SRAM enable (the lane is
  in reset at the same time, so nothing reaches a port) and the pass-start
  copy of lane 2, whose register loads are redundant outside the pass start;
  no port-level test can tell them apart, and the proofs did not finish.

The block is one flat level, so timing across a hierarchy of levels does not
apply.

## Using the repository

The project needs the installed `signoff` command, which is the project's
sign-off; only its `SIGNOFF PASS` counts as signed off. It also needs Yosys
with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, and the IHP
SG13G2 kit under `$PDK_ROOT`. The test command, which CI runs through
`.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the
four-state reset simulation and its failing case, the flow through global
placement, the floorplan and scan target check and its failing case, the
reset release check and its failing case, and `signoff run --early` on the
placed database. A cold run with 8 threads took 11 minutes at commit
`6f86ef5`.

`make signoff` builds everything from a clean checkout to the GDS, then runs
`signoff run signoff/canastero_ec.toml` and the project's own checks on the
final database: scan shift, clock skew and insertion delay, four-state reset,
the floorplan and scan targets, reset release and utilization. Each stage of
the flow is a target of its own: `synth`, `floorplan`, `pdn`, `global-place`,
`place`, `scan`, `cts`, `grt`, `route`, `final`. Each writes
`build/flow/N_stage.odb` and is redone when the content of its inputs
changes. Settings through placement are in `flow/config.mk`, and those of
the later stages in `flow/route.mk`. `THREADS` (default 8) sets the thread
count and is part of each stage's stamp, since results repeat only at a fixed
count; detailed routing uses `ROUTE_THREADS` (default 12).

The own checks are `check` (floorplan and scan targets), `reset-release`,
`four-state`, `scan-shift`, `clock-tree` and `utilization`. Each has a
failing case on a damaged input (`check-bad`, `scan-check-bad`,
`reset-release-bad`, `four-state-bad`, `scan-shift-bad`, `clock-tree-bad`,
`utilization-bad`), and each was seen to fail on it.

Documents: `doc/specification.rst` (the plan as the block's specification,
with floorplan and clocking), `doc/interface.rst` (ports, ring protocol,
registers and ordering rules), `doc/design_review.rst`,
`doc/integration.rst` (notes for the chip integrator). Runs and their
records are in `runs/`.
