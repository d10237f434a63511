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

![Routed design](doc/layout.png)

The picture is the final database (`make layout`, signal wires on Metal2 to
Metal5, supply grid hidden): from west to east the basis SRAM column with the
driver model, lane 0's column (coefficient SRAM above history SRAM) with its
logic band to the east, the centre band, and lanes 1 and 2 with their columns
mirrored to face the centre. The horizontal bands of wiring across the die,
in the gap between each column's two SRAMs and above the columns, are the
nets that cross the columns (see `runs/routed_pass.rst`).

The block has been taken from RTL to a GDS, and the sign-off command has run
on it in both modes. Detailed routing is not finished: this pass stops the
router after two rounds, which leave 73,505 markers, so the GDS is not clean
and the block is not signed off. The open items are listed below and in
`signoff/pending`.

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

Figures come from commit `e8a1f28`, built with `make final` (8 threads, 14
for detailed routing; the stages through global routing ran by make in a
trial folder with the same scripts and settings and were moved into
`build/flow`, so the whole chain has not yet run as one `make` from an empty
folder), and from the sign-off command's full run on its GDS
and database in both modes (`signoff run signoff/canastero_ec.toml`, kept in
`build/signoff/canastero_ec`), unless a row says otherwise. The commits after
it change the floorplan (each lane's coefficient SRAM at the top of the core,
leaving a channel through the column), the routing and ECO stages' handling
of parasitics, patches and marker counts, and the documents; the new
floorplan has been taken through global routing in a trial only
(`runs/routed_pass.rst`), so the routed figures below are of the older one.
Flow figures before routing are at the slow corner with the flow's estimated
parasitics; placement timing is before the tree. Figures on the routed design
rest on a route that still has 73,505 router markers (2,138 shorts in LVS),
so they are first readings, not sign-off values. SRAM figures rest on the
kit's abstract Liberty views of the macros and are estimates.

| Target | Limit | Result | Source | State |
|---|---|---|---|---|
| cancelled-sample spacing while pairs are queued | 144 cycles at most | 140 | bench `workload`, `FIGURE cycles_per_sample` | met on RTL |
| error loop, last coefficient read to error in every lane | 12 cycles at most | 12 | RTL assertion in every bench run | met on RTL, no spare cycle |
| restart to first cancelled sample | 288 cycles at most | 184 to 188 | bench `stop_restart` | met on RTL and on the final netlist |
| clock stop after the sample boundary | 6 cycles at most | 4 after the last cancelled sample | bench `stop_restart` | met on RTL and on the final netlist |
| bench runs | all pass on RTL and netlists | bench 16 of 16 items; gate simulation 20 of 20 on the synthesized and the final netlists | sign-off `bench`, `gatesim` | met |
| coverage | 90% of lines and branches | 99.7% lines, 99.3% branches | sign-off `coverage`, also in CI | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants`, also in CI | met, two survivors listed below |
| equivalence, RTL match, structure, crossings | sign-off | equiv 6/6, rtl 6/6, structure 6/6, crossings 12/12 | sign-off | met |
| placement, macros, grid, parasitics, corners, SDC, constraints, exceptions | sign-off | 3/3, 11/11, 7/7, 3/3, 12/12, 23/23, 19/19, 3/3 | sign-off | met |
| power | reported | 93.6 mW on the bench workload, typical corner | sign-off `power` | reported (estimate: SRAM power from the abstract views) |
| static IR drop | 3% a rail | VDD 0.17% (2.1 mV), VSS 0.37% (4.4 mV), fed at the 637 feed points | sign-off `ir` (bar 3%) | met (estimate, as above) |
| reset release | every flop within 4 cycles | 3 cycles, 9 distribution flops, 5,153 flops checked | `make reset-release CHECK_STAGE=9_final` | met |
| four-state reset | no control output unknown after reset | none | `make four-state` (Icarus), also in CI | met |
| scan shift | every chain flushes | 8 chains, 1,061 bits each, none lost, on the final netlist | `make scan-shift` | met |
| floorplan and scan targets | the CI script's | all pass on the final database | `make check CHECK_STAGE=9_final` | met |
| cells | about 32,000 (`LANES` nearest) | 72,758 synthesized with 3 lanes; 82,022 in the final database | `make synth`, `make final` | open |
| starting utilization | 53% | 53.16% (61.18% placed) | `make utilization CHECK_STAGE=9_final` | met |
| outline | 3:2, long edges north and south | die 1,980.96 x 1,320.48 um | floorplan | met |
| clk_dsp setup at placement, slow corner | WNS no worse than -0.34 ns | -0.496 ns, TNS -3.18 ns; -0.080 ns with the channel floorplan of the later commit (trial) | `make place` | missed at `e8a1f28`; met in the trial of the current floorplan |
| clk_dsp insertion delay | 2.7 ns at most, root gate included | 2.876 ns slow, 1.854 typ, 1.249 fast | `make clock-tree` with the sign-off run's SPEF | missed at the slow corner |
| clk_dsp skew | 0.6 ns at most | 0.598 ns slow, SRAM pins included | same | met, 2 ps to spare |
| other clocks' skew | 0.8 ns at most | 0.308 ns at most (clk_sys, slow) | same | met |
| SRAM clock pins early | 0.2 to 0.3 ns | 0.134 ns slow, 0.064 ns fast | same | short |
| clock slew | sign-off's 150 ps | 538 ps at the typical corner on 70 clk_sys pins (framer stage 1) | sign-off `clocks`, 26 of 28 | open |
| setup | 0 ns at every corner | func, slow: -4.880 ns, 476 of 10,653 endpoints, TNS -333.1 ns (lane Booth digit to the multiplier's `words_q`); all other modes and corners met | sign-off `slack` | open |
| hold | 0 ns at every corner | func: -0.272 ns slow, -0.252 typ, -0.229 fast (5, 18 and 36 endpoints, SRAM addresses from pass control); shift: -0.041 ns fast, -0.002 typ (`bus_in_data[9]`) | sign-off `slack` | open |
| slew, capacitance, fanout | Liberty's and the SDC's | 327 pins over the slew limit at the slow corner (worst 5.26 ns), 141 over the capacitance limit (worst 1,046 fF), 2 clock roots over the fanout of 8 (clk_ring 32, clk_conv 16) | sign-off `electrical`, 0 of 19 | open |
| global route overflow | none | 260, over the SRAM columns; 0 with the channel floorplan (trial) | `make grt` | open at `e8a1f28`; met in the trial of the current floorplan |
| detailed routing | no marker | 73,505 markers after two rounds (39,628 Metal2 shorts); the router was stopped there by setting | `make route` | open |
| routing, antennas | sign-off | routing 4 of 20 rules; 252 nets over the antenna ratio | sign-off `routing`, `antenna` | open |
| LVS | sign-off | 10 of 11 items; 2,138 shorts, all from the unfinished route | sign-off `lvs` | open |
| DRC | sign-off | 3 of 16 rules pass: Metal2 minimum area 56,918 markers (the final database lost the router's patches; with them kept, the routing check's Metal2 area markers fell from 16,287 to 3, `runs/routed_pass.rst`), Metal2 spacing 10,326, Metal3 area 8,414, and the shorts' spacing | sign-off `drc` | open |

## What is closed and what is open

Closed:
- the specification, the interface document, the design review table and
  the integration notes in `doc/`;
- the full-size RTL with `LANES` = 3, frozen, with the reference model and
  the self-checking bench (all runs pass on RTL, on the synthesized netlist
  and on the final netlist, stop-and-restart runs among them), coverage and
  mutants in CI;
- the flow from synthesis to the GDS, each stage a make target with its
  checkpoint, including a timing ECO stage on the routed database (run
  once on a global-route database; on the routed one it waits for a route
  without markers);
- scan: eight chains stitched by location, one clock each, none ending on a
  synchronizer's first stage, checked by `make check` and flushed by the
  shift simulation on the final netlist;
- clock skew within its limits on every clock at every corner, on the
  sign-off run's parasitics;
- a full sign-off run on the GDS in both modes: the function, logic,
  placement, macros, grid, power, IR drop, parasitics, corners, SDC,
  constraint and exception checks pass (the open ones are below);
- the static IR drop, 0.37% at most, with the feed points written down for
  the chip integrator (`doc/integration.rst`).

Open (`signoff/pending` lists each with its figure):
- detailed routing: the router leaves about 75,000 markers after each of its
  first rounds (40 to 50 minutes each on 12 to 14 threads), two thirds of
  them Metal2 shorts, and this pass stops it after two. So the routing,
  antenna, DRC and LVS checks fail, and every routed figure is a first
  reading. `runs/routed_pass.rst` traces the crowding to the nets that cross
  the SRAM columns: the global router reads no horizontal room over parts of
  each column and sends them through the gap between a column's two SRAMs
  and over the columns' ends, and giving Metal2 and Metal3 higher
  adjustments makes them detour (clk_dsp -7.5 to -19.7 ns at global route).
  Why the router reads no room there is not found; the floorplan now gives
  the crossings a channel through each lane column instead;
- setup: -4.880 ns at the slow corner in `func`, on the multiplier trees of
  the lanes and the driver model, after a repair that the routed database
  has not had yet;
- hold: -0.27 ns on SRAM address paths in `func` and -0.04 ns on one
  framer input in `shift`, for the ECO stage once the route is clean;
- electrical limits: long wires without repeaters on the unfinished route,
  and the clk_ring and clk_conv tree roots, which drive 32 and 16 buffers;
- clk_dsp insertion delay 2.876 ns against 2.7 ns at the slow corner, the
  SRAM clock pins 0.13 ns early against the planned 0.2 to 0.3 ns, clock
  slew on the clk_sys pins of framer stage 1, and the plan's clk_dsp trunk
  on upper metal at double width and spacing, which is not built;
- clk_dsp setup at placement: -0.496 ns against -0.34 ns on the routed
  pass's floorplan; the channel floorplan now committed gave -0.080 ns in a
  trial, and its global route had no overflow (against 260), but it has not
  been routed in detail yet;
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
placed database. A cold run with 8 threads took about 8 minutes at commit
`f22af3d`.

`make signoff` builds everything from a clean checkout to the GDS, then runs
`signoff run signoff/canastero_ec.toml` and the project's own checks on the
final database: scan shift, clock skew and insertion delay (on the sign-off
run's extracted parasitics), four-state reset, the floorplan and scan
targets, reset release and utilization. Each stage of the flow is a target of
its own: `synth`, `floorplan`, `pdn`, `global-place`, `place`, `scan`, `cts`,
`grt`, `route`, `eco`, `final`. Each writes `build/flow/N_stage.odb` and is
redone when the content of its inputs changes. Settings through placement
are in `flow/config.mk`, those of scan and the clock trees in
`flow/route.mk`, of global routing in `flow/grt.mk`, and of detailed routing
and the ECO in `flow/drt.mk`. `THREADS` (default 8) sets the thread count and
is part of each stage's stamp, since results repeat only at a fixed count;
detailed routing and the ECO use `ROUTE_THREADS` (default 14). On this machine the
stages to the GDS took about two hours in this pass, 89 minutes of it in
detailed routing, and the sign-off run 40 minutes, most of it in DRC.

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
