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

![Placed design](doc/layout.png)

The picture is the placed design: from west to east the basis SRAM column
with the driver model, lane 0's column (coefficient SRAM above history SRAM)
with its logic band to the east, the centre band, and lanes 1 and 2 with
their columns mirrored to face the centre.

This is a trial netlist placed on its floorplan. It is not signed off: no
clock tree, routing or GDS exists yet.

## Targets and results

Figures come from commit `8a261f3`, built from a clean checkout by `make ci`
with 8 threads, unless a row says otherwise. Timing at placement is pre-tree:
ideal clocks with a skew allowance added to the setup uncertainty, 5% derates
and both corners loaded. SRAM figures rest on the kit's abstract Liberty views
of the macros and are estimates.

| Target | Limit | Result | Source | State |
|---|---|---|---|---|
| cancelled-sample spacing while pairs are queued | 144 cycles at most | 140 | bench `workload`, `FIGURE cycles_per_sample` | met on RTL |
| error loop, last coefficient read to error in every lane | 12 cycles at most | 12 | RTL assertion in every bench run | met on RTL, no spare cycle |
| restart to first cancelled sample | 288 cycles at most | 184 to 188 | bench `stop_restart` | met on RTL |
| clock stop after the sample boundary | 6 cycles at most | 4 after the last cancelled sample | bench `stop_restart` | met on RTL |
| stop and restart run | under 50,000 cycles, 20 clk_dsp and 10 clk_conv stops | 47,750 and 47,253 cycles (two seeds) | bench `stop_restart` | met on RTL; netlist not run |
| bench runs on RTL | all pass | 10 of 10 | `signoff run --only bench` | met |
| coverage | 90% of lines and branches | 99.7% lines, 99.3% branches | `signoff run --only coverage` | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff run --only mutants` | met, two survivors listed below |
| reset release | every flop within 4 cycles | 3 cycles, 9 distribution flops, 4,619 flops checked | `make reset-release` on the placed database | met |
| four-state reset | no control output unknown after reset | none | `make four-state` (Icarus) | met |
| cells | about 32,000 (`LANES` nearest) | 72,758 with 3 lanes; 75,110 with 4 lanes at the first count | `make synth`, `runs/first_synthesis.rst` | 3 lanes chosen; count open |
| starting utilization | 53% | 53.2% | floorplan report | met |
| outline | 3:2, long edges north and south | die 1,981 x 1,320 um | floorplan report | met |
| clk_dsp setup at placement, slow corner | WNS no worse than -0.34 ns | -1.467 ns, TNS -102.7 ns | `make place` | open |
| hold before the tree | met after the tree | -0.440 ns slow, -0.182 ns fast, at the SRAM inputs | `make place` | open, planned for after the tree |
| other clocks at placement | positive slack | clk_conv +5.11, clk_sys +3.81, clk_ring +5.37 ns | `make place` | met |
| routed timing, skew, insertion delay, IR drop, DRC, LVS | requirements | not run | | open |

## What is closed and what is open

Closed:
- the specification, the interface document and the design review table in
  `doc/`, with the four cases of the second review settled and tested;
- the full-size RTL with `LANES` = 3, the reference model and the
  self-checking bench, which passes all ten runs bit-exact on RTL;
- the flow through synthesis, floorplan, power grid and placement on the
  designed floorplan, with the floorplan and scan target check, the reset
  release check and the four-state simulation in CI.

Open (`signoff/pending` lists each with its figure):
- clk_dsp timing at placement, -1.467 ns against -0.34 ns
  (`runs/trial_netlist.rst`); the worst paths are the lane multipliers'
  operand fanout, built by repair as chains of small buffers;
- the cell count, more than twice the plan's;
- two mutants survive: the reset hold of one lane's SRAM enable (the lane is
  in reset at the same time, so nothing reaches a port) and the pass-start
  copy of lane 2, whose register loads are redundant outside the pass start;
  no port-level test can tell them apart, and the proofs did not finish;
- scan chains are replaced but not stitched; the scan shift simulation does
  not exist yet;
- clock trees, routing, GDS, the full sign-off in both modes, gate-level
  simulation, IR drop, DRC and LVS, and RTL freeze.

## Using the repository

The project needs the installed `signoff` command, which is the project's
sign-off; only its `SIGNOFF PASS` counts as signed off. It also needs Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, and the IHP SG13G2
kit under `$PDK_ROOT`. The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the
four-state reset simulation and its failing case, the flow through
placement, the floorplan and scan target check and its failing case, the
reset release check and its failing case, and `signoff run --early` on the
placed database. On a cold build folder with 8 threads it took 21 minutes at
commit `8a261f3`, of which placement took 13.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make layout`, `make four-state`. Each flow stage writes
`build/flow/N_stage.odb` and is redone when the content of its inputs
changes. `THREADS` (default 4) sets the thread count; results repeat at a
fixed count.

Documents: `doc/specification.rst` (the plan as the block's specification,
with floorplan and clocking), `doc/interface.rst` (ports, ring protocol,
registers and ordering rules), `doc/design_review.rst`. Runs and their
records are in `runs/`.
