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

The picture is the placed design of the trial netlist (run `trial_netlist`
in `runs/`).

## Targets and results

Figures are from commit `FIGURES_COMMIT` unless a row says otherwise. Timing at
placement is pre-tree: ideal clocks with a skew allowance added to the setup
uncertainty, 5% derates, both corners loaded. SRAM figures rest on the kit's
abstract Liberty views of the macros and are estimates.

| Target | Limit | Result | Source | State |
|---|---|---|---|---|
| cancelled sample spacing | 144 cycles at most | 140 | bench `workload`, `FIGURE cycles_per_sample` | met (RTL) |
| bench runs on RTL | all pass | see below | `signoff run --only bench` | open |
| cells | about 32,000 planned, `LANES` nearest | 59,830 with 3 lanes, 74,132 with 4 | first synthesis, `runs/first_synthesis.rst` | 3 lanes chosen; count over plan |
| clk_dsp setup at placement, slow corner | WNS no worse than -0.34 ns | PLACED_WNS | `make place` | PLACED_STATE |
| starting utilization | 53% | 53.2% | `make place`, floorplan report | met |
| outline | 3:2, long edges north and south | 1,901 x 1,268 um die | floorplan report | met |
| routed timing, clock tree, skew, insertion, IR drop, DRC, LVS | requirements | not run | | open |

## What is closed and what is open

Closed:
- specification, interface document and design review table (`doc/`);
- full-size RTL with `LANES` = 3, reference model and self-checking bench;
- the flow through global and detailed placement on the designed floorplan.

Open:
- see `signoff/pending` and `tb/pending` for each open sign-off item with its
  figure;
- clock trees, routing, GDS, full sign-off in both modes, scan stitching and
  the scan shift simulation, coverage in CI, RTL freeze.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, and the IHP
SG13G2 kit under `$PDK_ROOT`. The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants`, the flow through
placement, `signoff run --early` on the placed database, the floorplan and
scan target check and its failing case, and the four-state reset simulation.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make four-state`. Each flow stage writes `build/flow/N_stage.odb` and is
redone when the content of its inputs changes.
