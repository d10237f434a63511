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

The picture is the final database of the full run at commit `f7a0c1f`
(`make layout`, signal wires on Metal2 to Metal5, supply grid hidden): from
west to east the basis SRAM column with the driver model (its cells also in
the free core above that column), lane 0's column (coefficient SRAM above
history SRAM, with the channel between them) with its logic band to the
east, the centre band, and lanes 1 and 2 with their columns mirrored to face
the centre.

The block has been taken from RTL to a GDS by `make signoff` from a clean
checkout and an empty build folder (commit `faea8f1`), and again at commit
`f7a0c1f` in that build folder, where the stamps reran detailed routing (with
the same result) and the stages after it. In that run (figures below)
detailed routing ended without a marker, the timing ECO's three rounds left
setup and hold met at the flow's reading, and every check of the sign-off
command passed: setup +0.101 ns and hold +0.053 ns at their worst corners,
routing, antennas, DRC and LVS clean, clock slew and the electrical limits
met. Its verdict was FAIL only because `signoff/pending` still listed the
items that had failed in earlier runs; the list was cut to the project's own
open items and the full sign-off run repeated on the same GDS and database:
`SIGNOFF PASS canastero_ec: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults` (the lock is not applicable in a clone without the
locked files beside it; `signoff lock` in the project passes). The open items are listed below and in `signoff/pending`.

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

Figures come from commit `f7a0c1f`, built by `make signoff` in a clean clone
(8 threads, 14 for detailed routing and the ECO), and from the sign-off
command's full run on its GDS and database in both modes
(`signoff run signoff/canastero_ec.toml`, kept in
`build/signoff/canastero_ec`), unless a row says otherwise. That clone was
first built in full at `faea8f1` from an empty build folder; the ECO's change
(`f7a0c1f`) then reran, by the stamps, detailed routing (which gave the same
result) and the stages after it (`runs/rc_corners.rst`). Flow figures are at
the slow corner with the flow's estimated or extracted parasitics, which
take the sign-off corners' capacitance scale (12% over nominal at the slow
corner, 12% under at the fast); placement timing is before the tree. SRAM
figures rest on the kit's abstract Liberty views of the macros and are
estimates.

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
| power | reported | 91.22 mW on the bench workload, typical corner (clock 31.4 mW, SRAMs 13.0 mW) | sign-off `power` | reported (estimate: SRAM power from the abstract views) |
| static IR drop | 3% a rail | VSS 0.241% (2.90 mV), VDD 0.181% (2.18 mV), fed at the 637 feed points | sign-off `ir` (bar 3%) | met (estimate, as above) |
| reset release | every flop within 4 cycles | 3 cycles, 9 distribution flops, 5,153 flops checked | `make reset-release CHECK_STAGE=9_final` | met |
| four-state reset | no control output unknown after reset | none | `make four-state` (Icarus), also in CI | met |
| scan shift | every chain flushes | 8 chains, 1,061 bits each, none lost, on the final netlist | `make scan-shift` | met |
| floorplan and scan targets | the CI script's | all pass on the final database, signal wires of 80,858 routed nets on Metal5 and below | `make check CHECK_STAGE=9_final` | met |
| cells | about 32,000 (`LANES` nearest) | 72,751 synthesized with 3 lanes (without ABC's buffers; sign-off counts 75,653); 82,827 in the final database | `make synth`, `make final` | open |
| starting utilization | 53% | 53.16% (61.92% placed) | `make utilization CHECK_STAGE=9_final` | met |
| outline | 3:2, long edges north and south | die 1,980.96 x 1,320.48 um | floorplan | met |
| clk_dsp setup at placement, slow corner | WNS no worse than -0.34 ns | -0.072 ns, TNS -0.339 ns | `make place` | met |
| clk_dsp insertion delay | 2.7 ns at most, root gate included | 2.153 ns slow, 1.414 typ, 0.982 fast | `make clock-tree` with the sign-off run's SPEF | met |
| clk_dsp skew | 0.6 ns at most | 0.348 ns slow, SRAM pins included; 0.264 typ, 0.199 fast | same | met |
| other clocks' skew | 0.8 ns at most | 0.125 ns at most (clk_sys, slow) | same | met |
| SRAM clock pins early | 0.2 to 0.3 ns | 0.189 ns slow, 0.136 typ, 0.090 fast | same | short at every corner |
| clock slew | sign-off's 150 ps | 66.4 ps at most at the typical corner (framer stage 2), 0 of 5,153 pins over | sign-off `clocks` | met |
| setup | 0 ns at every corner | func: +0.101 ns at the slow corner (`u_clock.accepting` to `u_dsp.u_pass.halt_count[15]`), +2.291 typical, +2.817 fast, output paths included; shift met | sign-off `slack` | met |
| hold | 0 ns at every corner | +0.053 ns at the fast corner in func (lane 2's coefficient SRAM `B_DIN[3]`), +0.062 in shift; slow and typical met | sign-off `slack` | met |
| slew, capacitance, fanout | Liberty's and the SDC's | slow corner: worst slew 0.474 ns against 0.595 (lane 1's coefficient SRAM `B_DIN[5]`), worst capacitance 60.9 fF against 64 (basis SRAM `B_DOUT[29]`), fanout 8 of 8 at most; the other corners met | sign-off `electrical` | met |
| global route overflow | none | 0 | `make grt` | met |
| clk_dsp at global route | (judged before detailed routing) | -0.584 ns, TNS -21.9 ns; -0.451 ns, TNS -8.3 ns routed; +0.101 ns, TNS 0, hold +0.053 ns fast after the ECO's three rounds (flow's extraction) | `make grt`, `make route`, `make eco` | met after the ECO |
| detailed routing | no marker | 0 markers after eight rounds (22,247 after the first), and 0 after the antenna repair and each ECO round | `make route`, `make eco` | met |
| routing, antennas | sign-off | 0 of 80,986 signal nets open, 0 violations, 0 shorts, no signal above Metal5; 0 nets over the antenna ratio | sign-off `routing`, `antenna` | met |
| LVS | sign-off | 0 opens, 0 shorts; 166,957 instances, 81,223 nets and 293 ports compared | sign-off `lvs` | met |
| DRC | sign-off | 862 KLayout rules, 0 markers; density not checked (the command's note) | sign-off `drc` | met |

## What is closed and what is open

Closed:
- the specification, the interface document, the design review table and
  the integration notes in `doc/`;
- the full-size RTL with `LANES` = 3, frozen, with the reference model and
  the self-checking bench (all runs pass on RTL, on the synthesized netlist
  and on the final netlist, stop-and-restart runs among them), coverage and
  mutants in CI;
- the flow from synthesis to the GDS, each stage a make target with its
  checkpoint, run as one `make signoff`: placement in bands with crowds
  shifted apart at their edges (`runs/crowded_edges.rst`), scan stitched by
  location, the clock trees with the root-gate buffer, the stray-sink and
  far-leaf steps, global routing on routing views of the SRAMs, detailed
  routing with antenna repair, and a timing ECO of three rounds on the
  extracted parasitics of the routed database, each round buffering weak
  drivers and drivers over their capacitance limit, resizing, repairing hold
  and rerouting the nets it touched (`runs/rc_corners.rst`); and the block's
  views (`make views`: abstract LEF and one Liberty model a corner, each
  corner in a session of its own);
- the flow's parasitics follow the sign-off corners (capacitance 12% over
  nominal at the slow corner, 12% under at the fast one), so that its slack
  equals sign-off's: at `faea8f1` both read -0.103 ns;
- detailed routing without a marker, and the sign-off routing, antenna, DRC
  (862 rules) and LVS checks clean on the GDS;
- timing: setup and hold met at every corner in both modes, the electrical
  limits met, clock-pin slew within 150 ps, at sign-off (`runs/rc_corners.rst`);
- scan: eight chains stitched by location, one clock each, none ending on a
  synchronizer's first stage, checked by `make check` and flushed by the
  shift simulation on the final netlist;
- the clock trees: clk_dsp insertion 2.153 ns at the slow corner and every clock's skew
  within its limit at every corner on the sign-off run's parasitics; the
  tree nets within the fanout of 8;
- the static IR drop, 0.241% at most, with the feed points written down
  for the chip integrator (`doc/integration.rst`).

Open (`signoff/pending` lists each with its figure):
- the SRAM clock pins arrive 0.189, 0.136 and 0.090 ns early at the slow, typical and
  fast corners against the planned 0.2 to 0.3 ns; the tree's delays scale by
  about 2.3 from the fast to the slow corner, so a fixed set of buffers hits
  that window at one corner only. Setup and hold of the SRAM paths are met;
- the plan's clk_dsp trunk on upper metal at double width and spacing is not
  built: the tree has no non-default rule, and a trial of one on the 13
  trunk nets was taken only to global route (`runs/clock_tree_fixes.rst`);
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
  multiplexers is not reached (coverage lists it as missed);
- the multiplier's long nets: the worst path still runs through an
  `o21ai_1` whose net the router takes 488 um for 274 um between its pins,
  in the driver band, whose cells the band's shape spreads over its height;
  the ECO buffers it after routing, and the placement does not yet keep
  such nets short.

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
took 5 minutes 10 seconds at commit `d92fe64`.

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
`flow/route.mk`, of global routing in `flow/grt.mk`, of detailed routing in
`flow/drt.mk`, and of the timing ECO in `flow/eco.mk`. `THREADS` (default 8)
sets the thread count and is part of each stage's stamp, since results
repeat only at a fixed count; detailed routing and the ECO use
`ROUTE_THREADS` (default 14). On this machine the run at `faea8f1` took
75 minutes: 10 from synthesis to global route, 21 in detailed routing with
its antenna repair, 15 in two ECO rounds, 27 in the sign-off command and 2
in the own checks and views; at `f7a0c1f` each ECO round took 8.5, 7.8 and 5.0 minutes.
Run a stage by hand only with the thread count that built its folder:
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
