# Canastero-EC

Canastero-EC is the echo canceller of a full-duplex telemetry node for long
seafloor and borehole instrument cables. Transmit samples bound for the line
driver pass through a memory-polynomial model of that driver (odd orders to
the fifth, three samples of memory), and a complex LMS filter of 384 taps,
built as three lanes of 128 taps, turns the modelled waveform into an echo
estimate. The estimate is subtracted from the received sample, and the error,
quantized to a signed power of two, adapts the filter and the driver model.
Both converter ports carry 16-bit complex samples at 1.024 Msps, and the DSP
runs at 147.456 MHz, 144 cycles a sample. The block is one flat level,
`canastero_ec`, in IHP SG13G2, with four clocks, seven SRAMs and two modes
(`func`, `shift`).

![Routed design](doc/layout.png)

The picture is the final database of the release build
(`make layout`, signal wires on Metal2 to Metal5, supply grid hidden): from
west to east the basis SRAM column with the driver model, lane 0's column
(coefficient SRAM above history SRAM) with its logic band to the east, the
centre band, and lanes 1 and 2 with their columns mirrored to face the
centre.

The block is signed off at commit `0c5cc40`. The release build is one `make
signoff THREADS=8` at that commit, in a clean clone with an empty build
folder and the locked limits beside it, with no stage reused (2 hours 5 minutes, 8
threads, 14 for detailed routing and the ECO): every stage from synthesis to
the GDS, the hand-off set, the sign-off command and the own checks. The
sign-off command gave `SIGNOFF PASS canastero_ec: 31 passed; not applicable: frozen, levels, faults` (lock, goals, rebuilt and record
included), and every own check passed. A first clean run at the same commit, in
a folder without the locked limits beside it, gave the same figures to the
last digit (lock not applicable), and `signoff run --release` on that first
build, with the locked limits then copied beside it and an output folder of
its own, gave `SIGNOFF PASS canastero_ec: 31 passed` with the release bars
(`runs/release_1_0.rst`).

## Targets and results

Figures come from the release build described above (commit `0c5cc40`)
and from the sign-off command's run on its GDS and database in both modes,
unless a row says otherwise. Flow figures are at the slow corner with the flow's
estimated or extracted parasitics, which take the sign-off corners'
capacitance scale (12% over nominal at the slow corner, 12% under at the
fast one); placement timing is before the tree. SRAM figures rest on the
kit's abstract Liberty views of the macros and are estimates.

| Target | Limit | Result | Source | State |
|---|---|---|---|---|
| cancelled-sample spacing while pairs are queued | 144 cycles at most | 140 | bench `workload`, `FIGURE cycles_per_sample` | met on RTL |
| error loop, last coefficient read to error in every lane | 12 cycles at most | 12 | RTL assertion in every bench run | met on RTL, no spare cycle |
| restart to first cancelled sample | 288 cycles at most | 184 to 188 | bench `stop_restart` | met on RTL and on the final netlist |
| clock stop after the sample boundary | 6 cycles at most | 4 after the last cancelled sample | bench `stop_restart` | met on RTL and on the final netlist |
| bench runs | all pass on RTL and netlists | bench 17 of 17 items (11 runs, the test-mode run among them); gate simulation 22 of 22 on the synthesized and the final netlists | sign-off `bench`, `gatesim` | met |
| coverage | 90% of lines and branches | 99.70% lines, 99.53% branches | sign-off `coverage`, also in CI | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants`, also in CI | met, two survivors listed below |
| equivalence, RTL match, structure, crossings | sign-off | equiv 6/6, rtl 6/6, structure 6/6, crossings 12/12 | sign-off | met |
| cells | about 32,000 (an estimate) | 72,751 synthesized with 3 lanes (without ABC's buffers; sign-off counts 75,653); 82,770 in the final database | `make synth`, `make unit-size`, `make final` | estimate corrected: the specification's size by unit is the planned size |
| outline | 3:2, long edges north and south; die area at most 2,616,000 um2 | die 1,980.96 x 1,320.48 um, 2,615,818 um2 | floorplan, sign-off `goals` | met |
| starting utilization | 53% | 53.16% (61.88% placed) | `make utilization CHECK_STAGE=9_final` | met |
| clk_dsp setup at placement, slow corner | WNS no worse than -0.34 ns | -0.062 ns, TNS -0.290 ns | `make place` | met |
| clk_dsp insertion delay | 2.7 ns at most, root gate included | 1.982 ns slow, 1.297 typ, 0.926 fast | `make clock-tree` with the sign-off run's SPEF | met |
| clk_dsp skew | 0.6 ns at most | 0.243 ns slow, SRAM pins included; 0.177 typ, 0.154 fast | same | met |
| other clocks' skew | 0.8 ns at most | 0.132 ns at most (clk_sys, slow) | same | met |
| clk_dsp trunk | upper metal, double width and spacing | 186 trunk nets on a rule of 0.4 um width and 0.42 um spacing, routed on Metal4 and Metal5 | `make cts`, sign-off `routing` | built (sign-off does not check the rule's spacing) |
| SRAM clock pins early | inside the window derived per corner | 0.125 ns in -0.078 to 2.069 (slow), 0.084 in -0.044 to 2.935 (typ), 0.051 in 0.000 to 1.786 (fast) | `make clock-tree` | met (estimate: SRAM timing from the abstract views) |
| clock slew | sign-off's 150 ps at the registers | 70.8 ps at most at the typical corner; SRAM clock pins 240 ps (typical, not judged by sign-off) | sign-off `clocks`, `make clock-tree` | met |
| setup | 0 ns at every corner | func: +0.020 ns at the slow corner (the driver model's multiplier, `digits_1[16]` to `carry_1[20]`), more than 2.3 ns at the typical and fast corners; shift met | sign-off `slack` | met, 20 ps of margin |
| hold | 0 ns at every corner | +0.036 ns at the fast corner (lane 1's coefficient SRAM `B_DIN[24]`), +0.086 typical, +0.166 slow; shift the same | sign-off `slack` | met |
| slew, capacitance, fanout | Liberty's and the SDC's | slow corner: worst slew 0.543 ns against 0.595 (lane 0's history SRAM `A_DIN[1]`), worst capacitance 62.0 fF against 64 (basis SRAM `B_DOUT[18]`), fanout 8 of 8 at most | sign-off `electrical` | met |
| recovery and removal | met at both corners | met | sign-off `slack` | met |
| reset release | every flop within 4 cycles | 3 cycles, 9 distribution flops, 5,153 flops checked | `make reset-release CHECK_STAGE=9_final` | met |
| four-state reset | no control output unknown after reset | none | `make four-state` (Icarus), also in CI | met |
| scan shift | every chain flushes | 8 chains, 1,061 bits each, none lost, on the final netlist | `make scan-shift` | met |
| floorplan and scan targets | the CI script's | all pass on the final database, no chain ending on a synchronizer stage but the last | `make check CHECK_STAGE=9_final` | met |
| global route overflow | none | 0; clk_dsp -0.614 ns, TNS -18.9 ns at global route | `make grt` | met |
| detailed routing | no marker | 0 markers after the router's rounds, after the antenna repair, after each of the three ECO rounds (-0.236, -0.027, +0.020 ns) and after the scan-end stage | `make route`, `make eco`, `make scan-end` | met |
| routing, antennas | sign-off | 0 of 80,946 signal nets open, 0 violations, 0 shorts, no signal above Metal5; 0 nets over the antenna ratio | sign-off `routing`, `antenna` | met |
| LVS | sign-off | 0 opens, 0 shorts; 166,577 instances, 81,178 nets and 293 ports compared | sign-off `lvs` | met |
| DRC | sign-off | 0 markers with the kit's 862 KLayout rules in the release build's sign-off run; the `--release` run on the first clean build ran 590 (the command leaves the kit's extra rules out of a release of over 10,000 cells), also 0 markers; density not checked (the command's note) | sign-off `drc` | met |
| static IR drop | 3% a rail | VSS 0.208% (2.50 mV), VDD 0.153% (1.84 mV), fed at the 637 feed points | sign-off `ir` | met (estimate: SRAM power from the abstract views) |
| power | reported | 90.64 mW on the bench workload, typical corner (clock 31.0 mW, SRAMs 13.0 mW) | sign-off `power` | reported (estimate, as above) |
| hand-off views | committed views equal the built ones | LEF, 3 Liberty models, 2 SDCs: 6 of 6 equal | sign-off `rebuilt` | met |
| Liberty models | every port's slack within 10 ps of the flat run | 280 ports at each corner, worst 1.4 ps (`bus_in_data[35]` hold, slow) | `make liberty-check` | met |

## Release 1.0

Release 1.0 is the commit that carries this README (the repository carries
no tags). Its design and flow are those of `0c5cc40`, at which one `make
signoff` from a clean clone signed off the release build
(`runs/release_1_0.rst`); the commits after it change only documents,
records and the experiment notes in `runs/`. What it holds:

- the full-size RTL with `LANES` = 3, frozen, its reference model and the
  self-checking bench (11 runs, a test-mode run among them), passing on RTL,
  on the synthesized netlist and on the final netlist, with the
  stop-and-restart runs clean on the final netlist;
- the flow from synthesis to GDS, each stage a make target with its
  checkpoint, the clk_dsp trunk on its wide rule, the timing ECO and the
  scan-end stage;
- the hand-off set and its committed views under `views/`.

Open items are listed under "What is closed and what is open". To rebuild
the hand-off set from a clean checkout, run `make signoff` (or `make final
handoff`); it lands in `build/flow/handoff`, and `doc/integration.rst`
describes it.

## What is closed and what is open

Closed:
- the specification, the interface document (test mode at the ports
  included), the design review table and the integration notes in `doc/`;
- the planned size: the specification's table by unit from the frozen
  synthesis (`make unit-size`) replaces the requirements' estimate, with the
  causes of the difference checked against the netlist;
- the full-size RTL, frozen, with the bench, coverage and mutants in CI; the
  bench's test-mode run reaches the test-mode branch of the reset
  multiplexers;
- the flow from synthesis to the GDS as one `make signoff`, with the
  locked outline goal met: one run at `0c5cc40` from a clean clone and an
  empty build folder, with the locked limits beside it, gave SIGNOFF PASS
  (lock, goals, rebuilt and record included) and every own check passed;
- the clk_dsp trunk on upper metal at double width and spacing
  (`runs/clk_dsp_trunk.rst`): insertion 1.982 ns and skew 0.243 ns at the
  slow corner, against 2.153 and 0.348 ns at `f7a0c1f`;
- the SRAM clock arrival: the specification derives the window for each
  corner, and the clock-tree check places the pins inside it at every
  corner;
- timing met at every corner in both modes, and routing, antennas, DRC and
  LVS clean, at sign-off;
- the hand-off set, its committed views equal to the built ones, the
  standalone SDCs checked against the mode constraints, and the Liberty
  models within 1.4 ps of the flat timing.

Open:
- the requirements' estimate of about 32,000 cells: the block has 72,751, and
  the specification's size by unit is the corrected plan. Neither function
  nor area recovery was changed here;
- the margins are thin: setup +0.020 ns and hold +0.036 ns at sign-off. The
  worst setup paths run through the driver model's multiplier, whose cells
  the driver band spreads over about 800 um of height. A trial that places
  the multiplier's cells in a compact block at the foot of the band
  (`runs/driver_compact.rst`) took clk_dsp at global route from -0.614 to
  -0.342 ns and reached +0.028 ns after the second ECO round (-0.027 ns in
  the release build), but it was worse after detailed routing and has no
  sign-off figure yet; it is not in the flow;
- the router cannot route the trunk's nets in place once an ECO round has
  written them: 55 broke in an ECO round (DRT-0206) and 79 were left open by
  the scan-end stage until those nets were routed afresh in every later
  stage (`runs/clk_dsp_trunk.rst`). The cause inside the router was not
  found. Sign-off does not check the rule's double spacing. 55 trunk hops
  are longer than 400 um, up to 822 um, with no repeater;
- scan stitching still keeps only a synchronizer's first stage off a chain's
  end; the scan-end stage corrects the rest on the routed database;
- the SRAM clock pins' slew is 307, 240 and 192 ps (slow, typical, fast),
  within their Liberty limits but above the registers' 150 ps bar, which
  sign-off applies to registers only;
- two mutants survive, and the sign-off command's proofs of them did not
  finish. The first holds lane 2's local reset inactive. The second inverts
  the pass-start copy of lane 2's shift amounts, so that the lane latches
  them one cycle late and goes on following their source. Before the
  test-mode run was added, a scratch copy of the bench on the command's
  mutated netlist compared every port event of the ten bench runs and of
  further runs (reset at 14 points of a pass and during a cold start,
  `ENABLE` cleared at 16 points of a pass with `STEP` changed before
  re-enabling, ring writes to lane 2 racing the reset) and found none that
  differed. The shift amounts cannot change while a pass runs (`STEP` and
  cold start are refused while busy), and the reset mutant shows only where
  the interface document leaves the result open (a write racing a clk_dsp
  reset, SRAM contents at power-on), so no test was added;
- coverage misses two points (`clock_control.sv:131`,
  `driver_model.sv:151`); in test mode the open root gate cannot be seen at
  the ports, and the number of pairs discarded around a clk_conv reset in
  test mode is not specified;
- DRC density was not checked by the sign-off command, and the block carries
  no fill and no decap cells;
- the Liberty models hold one point for each input check (at the slew of an
  `sg13g2_buf_2`), and their script uses OpenSTA's `sta::clear_sta`, which is
  not a documented command. The check of the written SDCs compares each path
  group's worst slack only.

## RTL freeze

The RTL is frozen at commit `1d05494` (the files under `rtl/` have not
changed since). After freeze, an RTL change needs a reason from a report, a
review or a failing test, given in its commit and in `runs/`.

At freeze, synthesis gives 818,048 um2 of standard cells (72,751 cells
without ABC's buffers, 72,758 instances with the SRAMs) and 533,532 um2 of
SRAMs (four `RM_IHPSG13_2P_256x32_c2_bm_bist`, three
`RM_IHPSG13_1P_256x32_c2_bm_bist`), 1,351,580 um2 together. At the starting
utilization of 53% that needs a core of 2.55 mm2. The 3:2 outline with a
10.08 um margin is a die of 1,980.96 x 1,320.48 um (2.616 mm2, the locked
outline goal) and a core of 1,960.80 x 1,296.54 um (2.542 mm2), 53.2%
(`make utilization`).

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
placed database. A cold run of `.ci/run` with 8 threads (a clean clone, empty `HOME`) took 7 minutes 5 seconds at commit `0c5cc40` on this machine.

`make signoff` builds everything from a clean checkout to the GDS, writes
the hand-off set (`make handoff`), runs `signoff run
signoff/canastero_ec.toml`, and then the project's own checks on the final
database: scan shift, clock skew, insertion delay, clock-pin slew and the
SRAM clock window (on the sign-off run's extracted parasitics), four-state
reset, the floorplan and scan targets, reset release, utilization and the
Liberty models against the flat timing. Each stage of the flow is a target
of its own: `synth`, `floorplan`, `pdn`, `global-place`, `place`, `scan`,
`cts`, `grt`, `route`, `eco`, `final`. Each writes `build/flow/N_stage.odb`
and is redone when the content of its inputs changes. Settings through
placement are in `flow/config.mk`, those of scan and the clock trees in
`flow/route.mk`, of global routing in `flow/grt.mk`, of detailed routing in
`flow/drt.mk`, and of the timing ECO in `flow/eco.mk`. `THREADS` (default 8)
sets the thread count and is part of each stage's stamp, since results
repeat only at a fixed count; detailed routing and the ECO use
`ROUTE_THREADS` (default 14). On this machine the release build took 2 hours 5 minutes: 16 from synthesis to global route, 32 in detailed routing with its antenna repair, 35 in three ECO rounds, 5 in the scan-end stage, 8 for the hand-off set, 26 in the sign-off command and 4 in the own checks. Run a stage by hand only with the
thread count that built its folder: another count changes the stamps, and
every later stage is built again.

### The hand-off set

`make handoff` writes into `build/flow/handoff`: the GDS of the final
database, the abstract LEF, Liberty models at the slow, typical and fast
corners (from the flow's own extraction at that corner, one corner a
session), the final netlist with and without supply pins, SPEF at each
corner and standalone SDCs of the modes `func` and `shift`. The LEF, the
models and the SDCs are also committed under `views/`; the sign-off
command's `rebuilt` check compares them with the ones just built. To
rebuild the set from a clean checkout, run `make signoff` (or `make final
handoff`). `doc/integration.rst` describes the set and what the chip
integrator needs to place and close the block.

### Own checks

The own checks are `check` (floorplan and scan targets), `reset-release`,
`four-state`, `scan-shift`, `clock-tree` (skew, insertion delay, clock-pin
slew and the SRAM clock window), `utilization` and `liberty-check`. Each has
a failing case on a damaged input (`check-bad`, `scan-check-bad`,
`reset-release-bad`, `four-state-bad`, `scan-shift-bad`, `clock-tree-bad`,
`sram-window-bad`, `utilization-bad`, `liberty-check-bad`, `handoff-sdc-bad`
for the written SDCs, and `wire-check-bad` for the wire layers on a routed
database), and each was seen to fail on it. `make unit-size` writes the
specification's size table by unit.

Documents: `doc/specification.rst` (the plan as the block's specification,
with floorplan, clocking and the size by unit), `doc/interface.rst` (ports,
ring protocol, registers, ordering rules and test mode),
`doc/design_review.rst`, `doc/integration.rst` (notes for the chip
integrator). Runs and their records are in `runs/`.
