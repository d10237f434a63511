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

The picture is the final database of the full run at commit `7127ad1`
(`make layout`, signal wires on Metal2 to Metal5, supply grid hidden): from
west to east the basis SRAM column with the driver model, lane 0's column
(coefficient SRAM above history SRAM, with the channel between them) with its
logic band to the east, the centre band, and lanes 1 and 2 with their columns
mirrored to face the centre.

The block has been taken from RTL to a GDS by `make signoff` from a clean
checkout and an empty build folder, and the sign-off command has run on it
in both modes. In that run (commit `7127ad1`) detailed routing stopped after
its six rounds with 2,319 router markers, so the GDS is not clean and the
block is not signed off. The placement change of the next commit, `af11a48`,
brought the same route to 86 markers after thirteen rounds in a second such
run, which had not finished when these figures were written
(`runs/channel_pass.rst`, `runs/placement_mirror.rst`). The open items are
listed below and in `signoff/pending`.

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

Figures come from commit `7127ad1`, built by `make signoff` in a clean clone
with an empty build folder (8 threads, 14 for detailed routing), and from the
sign-off command's full run on its GDS and database in both modes
(`signoff run signoff/canastero_ec.toml`, kept in `build/signoff/canastero_ec`),
unless a row says otherwise (`runs/channel_pass.rst`). Rows marked "trial"
come from the placement change of commit `af11a48` taken to global routing in
a trial folder (`runs/placement_mirror.rst`). Flow figures before routing are
at the slow corner with the flow's estimated parasitics; placement timing is
before the tree. Figures on the routed design rest on a route that still has
2,319 router markers (191 shorts in LVS), so they are readings of an
unfinished route, not sign-off values. SRAM figures rest on the kit's
abstract Liberty views of the macros and are estimates.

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
| power | reported | 90.85 mW on the bench workload, typical corner (clock 31.5 mW, SRAMs 13.0 mW) | sign-off `power` | reported (estimate: SRAM power from the abstract views) |
| static IR drop | 3% a rail | VSS 0.257% (3.08 mV), VDD 0.160% (1.92 mV), fed at the 637 feed points | sign-off `ir` (bar 3%) | met (estimate, as above) |
| reset release | every flop within 4 cycles | 3 cycles, 9 distribution flops, 5,153 flops checked | `make reset-release CHECK_STAGE=9_final` | met |
| four-state reset | no control output unknown after reset | none | `make four-state` (Icarus), also in CI | met |
| scan shift | every chain flushes | 8 chains, 1,061 bits each, none lost, on the final netlist | `make scan-shift` | met |
| floorplan and scan targets | the CI script's | all pass on the final database, signal wires of 80,304 routed nets on Metal5 and below | `make check CHECK_STAGE=9_final` | met |
| cells | about 32,000 (`LANES` nearest) | 72,751 synthesized with 3 lanes (without ABC's buffers; sign-off counts 75,653); 82,060 in the final database | `make synth`, `make final` | open |
| starting utilization | 53% | 53.16% (61.17% placed) | `make utilization CHECK_STAGE=9_final` | met |
| outline | 3:2, long edges north and south | die 1,980.96 x 1,320.48 um | floorplan | met |
| clk_dsp setup at placement, slow corner | WNS no worse than -0.34 ns | -0.080 ns, TNS -0.087 ns; -0.046 ns in the trial | `make place` | met |
| clk_dsp insertion delay | 2.7 ns at most, root gate included | 2.571 ns slow, 1.682 typ, 1.198 fast | `make clock-tree` with the sign-off run's SPEF | met |
| clk_dsp skew | 0.6 ns at most | 0.363 ns slow, SRAM pins included | same | met |
| other clocks' skew | 0.8 ns at most | 0.173 ns at most (clk_sys, slow) | same | met |
| SRAM clock pins early | 0.2 to 0.3 ns | 0.158 ns slow, 0.123 typ, 0.094 fast | same | short |
| clock slew | sign-off's 150 ps | 271 ps at the typical corner on 6 clk_sys pins (framer stage 1) | sign-off `clocks`, 26 of 28 | open |
| setup | 0 ns at every corner | func: -5.687 ns slow, 361 of 10,653 endpoints (lane 0's multiplier, `one_q[7]` to `words_q[32]`), -0.390 ns typical (3 endpoints); shift met | sign-off `slack` | open |
| hold | 0 ns at every corner | -0.082 ns fast in both modes (`scan_in[4]` to the stop synchronizer's scan data pin, 2 endpoints); slow and typical met | sign-off `slack` | open |
| slew, capacitance, fanout | Liberty's and the SDC's | slow corner: 13 pins over the slew limit (lane 2's history SRAM `A_MEN` 1.033 ns against 0.595 ns), 16 over the capacitance limit (SRAM read data, 123.1 fF against 64 fF); fanout met | sign-off `electrical`, 9 of 19 | open |
| global route overflow | none | 0 | `make grt` | met |
| clk_dsp at global route | (judged before detailed routing) | -2.445 ns, TNS -90.5 ns; -0.923 ns, TNS -31.2 ns in the trial | `make grt` | open |
| detailed routing | no marker | 2,319 markers after six rounds (28,967 after the first); the second run reached 86 after thirteen | `make route` | open |
| routing, antennas | sign-off | routing 4 of 14 items (2,218 markers, 865 shorts); 175 nets over the antenna ratio (one of the three listed at 574 against 200) | sign-off `routing`, `antenna` | open |
| LVS | sign-off | 10 of 11 items; 191 shorts, from the unfinished route | sign-off `lvs` | open |
| DRC | sign-off | 3 of 11 items: Metal2 spacing 220, Metal4 41, Metal3 37, Metal5 21 and 2, widths 2 and 2, off-grid 2 (327 markers); density not checked | sign-off `drc` | open |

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
  includes a timing ECO stage on the routed database (run once on a
  global-route database; on the routed one it waits for a route without
  markers) and the block's views (`make views`: abstract LEF and one Liberty
  model a corner, each corner in a session of its own);
- global routing without overflow, on routing views of the SRAMs
  (`runs/channel_pass.rst`: the global router had reserved Metal5 above every
  Metal4 shape of the kit's SRAM abstracts);
- scan: eight chains stitched by location, one clock each, none ending on a
  synchronizer's first stage, checked by `make check` and flushed by the
  shift simulation on the final netlist;
- clk_dsp insertion delay (2.571 ns) and the skew of every clock within
  their limits at every corner, on the sign-off run's parasitics; clk_dsp
  setup at placement within its target; the tree nets within the fanout of 8;
- a full sign-off run on the GDS in both modes: the function, logic,
  placement, macros, grid, power, IR drop, parasitics, corners, SDC,
  constraint and exception checks pass (the open ones are below);
- the static IR drop, 0.257% at most, with the feed points written down for
  the chip integrator (`doc/integration.rst`).

Open (`signoff/pending` lists each with its figure):
- detailed routing: at `7127ad1` the router's six rounds (13 to 9 minutes
  each on 14 threads, against 40 to 50 on the first floorplan) went from
  28,967 to 2,319 markers, clustered in front of lane 0's coefficient SRAM.
  So the routing, antenna, DRC and LVS checks fail, and every routed figure
  is a reading of an unfinished route. `runs/placement_mirror.rst` traces the
  cluster to the placement, which had stood 7,642 cells that crossed a
  column in lines in front of the SRAM pin edges; with them mirrored back
  (`af11a48`), the next run reached 86 markers after thirteen rounds, 75 of
  them Metal5 shorts (over lane 0's column, by the router's report after
  round 10), and had not finished: its round 13, the router's first
  "guides tiles" round, ran for more than 70 minutes on one or two threads.
  The routing settings now stop the router after round 12;
- antennas: 175 nets; the repair runs only on a route without markers. A
  trial on the routed database of `7127ad1` repaired all 175 in the global
  router's count in 28 s (235 diodes, 7 jumpers), and the incremental detailed
  route after it reopened 6,215 markers that its next three rounds brought
  to 2,028 (stopped there; `runs/channel_pass.rst`);
- setup: -5.687 ns at the slow corner in `func`, on lane 0's multiplier in
  front of its coefficient SRAM, where the route is crowded; -2.445 ns at
  global route, -0.923 ns with the placement change (trial);
- hold: -0.082 ns at the fast corner on `scan_in[4]` into the stop
  synchronizer, for the ECO stage once the route is clean;
- electrical limits: SRAM read data pins over their 64 fF and one SRAM enable
  over its slew limit, with long routes and the antenna diodes on them;
- the SRAM clock pins 0.16 ns early against the planned 0.2 to 0.3 ns (one
  buffer stage up is not enough; two, in a trial, gained 18 ps at the slow
  corner and lost at the fast one),
  clock slew on 6 clk_sys pins of framer stage 1, and the plan's clk_dsp
  trunk on upper metal at double width and spacing, which is not built;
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
took 9 minutes at commit `aebfa75`.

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
machine the run at `7127ad1` took about 1 h 40 min to the GDS, 77 minutes of it in
detailed routing (six rounds), and the sign-off run 51 minutes, most of it in
DRC. Run a stage by hand only with the thread count that built its folder:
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
