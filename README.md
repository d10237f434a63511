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

The picture is the final database of the full run at commit `0d953f4`
(`make layout`, signal wires on Metal2 to Metal5, supply grid hidden): from
west to east the basis SRAM column with the driver model (its cells now also
in the free core above that column), lane 0's column (coefficient SRAM above
history SRAM, with the channel between them) with its logic band to the
east, the centre band, and lanes 1 and 2 with their columns mirrored to face
the centre.

The block has been taken from RTL to a GDS by `make signoff` from a clean
checkout and an empty build folder, and the sign-off command has run on it
in both modes. In the latest such run (commit `0d953f4`) detailed routing
ended after its thirteen rounds with 52 router markers (2,319 at `7127ad1`),
46 of them in one dense spot of the driver band, so the GDS is not clean and
the block is not signed off. The run's timing ECO stage reopened thousands of
markers in its incremental route, so it was stopped and the run finished
with the ECO switched off on make's command line (`ECO_REPAIR=0`); the ECO
went on as a trial (`runs/via_rows_pass.rst`). Two clock-tree changes made
after that run (`runs/clock_tree_fixes.rst`) have been tried only up to the
tree. The open items are listed below and in `signoff/pending`.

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

Figures come from commit `0d953f4`, built by `make signoff` in a clean clone
with an empty build folder (8 threads, 14 for detailed routing) and finished
with `ECO_REPAIR=0` given to make (the routed database passed to the final
stage unchanged), and from the sign-off command's full run on its GDS and
database in both modes (`signoff run signoff/canastero_ec.toml`, kept in
`build/signoff/canastero_ec`), unless a row says otherwise
(`runs/via_rows_pass.rst`). Rows marked "trial" come from the clock-tree
changes of commits `9f9900b` and `59cc8b5`, taken through the tree stage in a
trial folder (`runs/clock_tree_fixes.rst`). Flow figures before routing are
at the slow corner with the flow's estimated parasitics; placement timing is
before the tree. Figures on the routed design rest on a route that still has
52 router markers (11 shorts in LVS), so they are readings of an unfinished
route, not sign-off values. SRAM figures rest on the kit's abstract Liberty
views of the macros and are estimates.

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
| power | reported | 90.96 mW on the bench workload, typical corner (clock 31.4 mW, SRAMs 13.0 mW) | sign-off `power` | reported (estimate: SRAM power from the abstract views) |
| static IR drop | 3% a rail | VSS 0.231% (2.77 mV), VDD 0.158% (1.89 mV), fed at the 637 feed points | sign-off `ir` (bar 3%) | met (estimate, as above) |
| reset release | every flop within 4 cycles | 3 cycles, 9 distribution flops, 5,153 flops checked | `make reset-release CHECK_STAGE=9_final` | met |
| four-state reset | no control output unknown after reset | none | `make four-state` (Icarus), also in CI | met |
| scan shift | every chain flushes | 8 chains, 1,061 bits each, none lost, on the final netlist | `make scan-shift` | met |
| floorplan and scan targets | the CI script's | all pass on the final database, signal wires of 80,589 routed nets on Metal5 and below | `make check CHECK_STAGE=9_final` | met |
| cells | about 32,000 (`LANES` nearest) | 72,751 synthesized with 3 lanes (without ABC's buffers; sign-off counts 75,653); 82,321 in the final database | `make synth`, `make final` | open |
| starting utilization | 53% | 53.16% (61.48% placed) | `make utilization CHECK_STAGE=9_final` | met |
| outline | 3:2, long edges north and south | die 1,980.96 x 1,320.48 um | floorplan | met |
| clk_dsp setup at placement, slow corner | WNS no worse than -0.34 ns | -0.034 ns, TNS -0.042 ns | `make place` | met |
| clk_dsp insertion delay | 2.7 ns at most, root gate included | 2.786 ns slow, 1.757 typ, 1.152 fast; trial with a buffer at the root gate 2.341 ns slow (placement parasitics) | `make clock-tree` with the sign-off run's SPEF | open (miss at slow) |
| clk_dsp skew | 0.6 ns at most | 0.382 ns slow, SRAM pins included; trial 0.522 ns (placement parasitics) | same | met |
| other clocks' skew | 0.8 ns at most | 0.147 ns at most (clk_sys, slow) | same | met |
| SRAM clock pins early | 0.2 to 0.3 ns | 0.205 ns slow, 0.141 typ, 0.091 fast; trial 0.247, 0.209, 0.171 (placement parasitics) | same | short at typical and fast |
| clock slew | sign-off's 150 ps | 245.7 ps at the typical corner on 5 clk_sys pins (framer stage 1, a leaf net mixing the two edges; moved by the tree stage since `9f9900b`, trial) | sign-off `clocks`, 26 of 28 | open |
| setup | 0 ns at every corner | func: -1.952 ns slow, 227 of 10,653 endpoints (the driver model's multiplier, `digits_1[10]` to `sum_1[24]`); typical +1.588 ns; shift met | sign-off `slack` | open |
| hold | 0 ns at every corner | -0.030 ns fast in func (lane 0's history SRAM `A_DIN[25]`, 11 endpoints); shift and the other corners met | sign-off `slack` | open |
| slew, capacitance, fanout | Liberty's and the SDC's | slow corner: 8 pins over the slew limit (the driver model's `ram_write_data[13]` 3.188 ns against 2.507 ns), 1 over the capacitance limit at every corner (basis SRAM `B_DOUT[19]`, 84.3 fF against 64 fF); fanout met | sign-off `electrical`, 11 of 19 | open |
| global route overflow | none | 0 | `make grt` | met |
| clk_dsp at global route | (judged before detailed routing) | -0.587 ns, TNS -19.6 ns; -1.423 ns, TNS -42.9 ns routed (flow's extraction) | `make grt`, `make route` | open |
| detailed routing | no marker | 52 markers after thirteen rounds (24,065 after the first), 46 in one spot of the driver band | `make route` | open |
| routing, antennas | sign-off | routing 4 of 10 items (48 markers, 14 shorts); 137 nets over the antenna ratio (one listed at 459.9 against 200) | sign-off `routing`, `antenna` | open |
| LVS | sign-off | 10 of 11 items; 11 shorts, from the router's markers | sign-off `lvs` | open |
| DRC | sign-off | 3 of 7 items: Metal2 width 2 and spacing 9, Metal5 spacing 2 (13 markers, all at router markers); density not checked | sign-off `drc` | open |

## What is closed and what is open

Closed:
- the specification, the interface document, the design review table and
  the integration notes in `doc/`;
- the full-size RTL with `LANES` = 3, frozen, with the reference model and
  the self-checking bench (all runs pass on RTL, on the synthesized netlist
  and on the final netlist, stop-and-restart runs among them), coverage and
  mutants in CI;
- the flow from synthesis to the GDS, each stage a make target with its
  checkpoint, run as one `make signoff` from an empty build folder; it
  includes a timing ECO stage on the routed database (switched on in
  `flow/drt.mk`, but off in the latest run, see below) and the block's views (`make views`: abstract LEF and one Liberty
  model a corner, each corner in a session of its own);
- global routing without overflow, on routing views of the SRAMs
  (`runs/channel_pass.rst`: the global router had reserved Metal5 above every
  Metal4 shape of the kit's SRAM abstracts);
- scan: eight chains stitched by location, one clock each, none ending on a
  synchronizer's first stage, checked by `make check` and flushed by the
  shift simulation on the final netlist;
- the skew of every clock within its limit at every corner, on the sign-off
  run's parasitics; clk_dsp setup at placement within its target; the tree
  nets within the fanout of 8;
- a full sign-off run on the GDS in both modes: the function, logic,
  placement, macros, grid, power, IR drop, parasitics, corners, SDC,
  constraint and exception checks pass (the open ones are below);
- the static IR drop, 0.231% at most, with the feed points written down for
  the chip integrator (`doc/integration.rst`).

Open (`signoff/pending` lists each with its figure):
- detailed routing: at `0d953f4` the router's thirteen rounds (81.7 minutes
  on 14 threads) went from 24,065 to 52 markers. Two changes brought it
  there from 86 (`runs/sram_via_rows.rst`): the strap vias over the SRAM
  columns take two rows of cuts, since at the bars' full width their Metal5
  pads left fewer than half of the Metal5 tracks free to cross a column, and
  cells above the basis column stay where the placer put them. 46 of the 52
  markers sit in one spot of the driver band (x 395 to 420 um, y 255 to
  295 um) at 97% cell density, beside lane 0's history SRAM, where the
  driver model's cells that crossed that SRAM are mirrored back. So the
  routing, antenna, DRC and LVS checks fail, and every routed figure is a
  reading of an unfinished route;
- the timing ECO: in that run it repaired setup from -1.423 to -0.393 ns at
  the flow's reading, by resizing only (every buffering move failed with
  `RSZ-0075`), and hold with 30 buffers, and its incremental detailed route
  then started over the whole die (4,055 markers at 80% of its first round).
  The run was finished without it, and in a trial folder its route stood at
  1,135 markers after six rounds when these figures were written;
- antennas: 137 nets; the routing stage repairs only a route without
  markers, and the ECO stage's repair is not in the signed-off database;
- setup: -1.952 ns at the slow corner in `func` (227 endpoints), on the
  driver model's multiplier, whose cells the placement spreads over 450 um of
  the band's height (one `o21ai_1` drives a gate 240 um away); typical met;
- hold: -0.030 ns at the fast corner into lane 0's history SRAM data pins
  (11 endpoints), for the ECO;
- electrical limits: 8 slew misses on the driver model's long nets and one
  basis SRAM read data pin over its 64 fF, for the ECO;
- clk_dsp insertion delay, 2.786 ns at the slow corner against 2.7: the
  root clock gate (the kit's only size) drove 0.16 pF with 1.0 ns of slew.
  A buffer beside it (`59cc8b5`) gave 2.341 ns on placement parasitics in a
  tree-stage trial, and has not had a full run;
- the SRAM clock pins 0.205 ns early at the slow corner but 0.141 and
  0.091 ns at the typical and fast ones, against the planned 0.2 to 0.3 ns
  (0.247, 0.209 and 0.171 ns in the same trial);
- clock slew on 5 clk_sys pins of framer stage 1 (245.7 ps against 150 ps),
  from a leaf net that mixed the two edges; the tree stage moves such stray
  registers since `9f9900b`, tried up to global route only;
- the plan's clk_dsp trunk on upper metal at double width and spacing, which
  is not built;
- the cell count, more than twice the requirements' 32,000;
- two mutants survive, and the sign-off command's proofs of them did not
  finish. The first holds lane 2's local reset inactive. The second inverts
  the pass-start copy of lane 2's shift amounts, so that the lane latches
  them one cycle late and goes on following their source. A scratch copy of
  the bench on the command's mutated netlist compared every port event of the
  ten bench runs and of further runs (reset at 14 points of a pass and during
  a cold start, ENABLE cleared at 16 points of a pass with STEP changed before
  re-enabling, ring writes to lane 2 racing the reset) and found none that
  differed. The shift amounts cannot change while a pass runs (STEP and cold
  start are refused while busy), and the reset mutant shows only where the
  interface document leaves the result open (a write racing a clk_dsp reset,
  SRAM contents at power-on). The SRAM enables' hold in reset is internal,
  and the bench does not reach inside the block, so no test was added;
- the bench never sets `test_mode`, so the test-mode branch of the reset
  multiplexers is not reached (coverage lists it as missed).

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
placed database. A cold run with 8 threads (a clean clone, empty `HOME`)
took 9 minutes 29 seconds at commit `df4c6cc`.

`make signoff` builds everything from a clean checkout to the GDS, then runs
`signoff run signoff/canastero_ec.toml` and the project's own checks on the
final database: scan shift, clock skew and insertion delay (on the sign-off
run's extracted parasitics), four-state reset, the floorplan and scan
targets, reset release and utilization, and writes the block's views
(`make views`, into `build/flow/views`). Each stage of the flow is a target of
its own: `synth`, `floorplan`, `pdn`, `global-place`, `place`, `scan`, `cts`,
`grt`, `route`, `eco`, `final`. Each writes `build/flow/N_stage.odb` and is
redone when the content of its inputs changes. Settings through placement
are in `flow/config.mk`, those of scan and the clock trees in
`flow/route.mk`, of global routing in `flow/grt.mk`, and of detailed routing
and the ECO in `flow/drt.mk`. `THREADS` (default 8) sets the thread count and
is part of each stage's stamp, since results repeat only at a fixed count;
detailed routing and the ECO use `ROUTE_THREADS` (default 14). On this
machine the run at `0d953f4` took 21 minutes from synthesis to global
route, 82 minutes in detailed routing (thirteen rounds) and about an hour in
the sign-off run, most of it in DRC (59 minutes). With the ECO stage on, its
incremental detailed route costs about as long again as the first. Run a stage by hand only with the thread count that built its folder:
another count changes the stamps, and every later stage is built again.

The own checks are `check` (floorplan and scan targets), `reset-release`,
`four-state`, `scan-shift`, `clock-tree` and `utilization`. Each has a
failing case on a damaged input (`check-bad`, `scan-check-bad`,
`reset-release-bad`, `four-state-bad`, `scan-shift-bad`, `clock-tree-bad`,
`utilization-bad`, and `wire-check-bad` for the wire layers on a routed
database), and each was seen to fail on it.

Documents: `doc/specification.rst` (the plan as the block's specification,
with floorplan and clocking), `doc/interface.rst` (ports, ring protocol,
registers and ordering rules), `doc/design_review.rst`,
`doc/integration.rst` (notes for the chip integrator). Runs and their
records are in `runs/`.
