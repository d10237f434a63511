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

The picture is the final database of the release 1.5 build
(`make layout`, signal wires on Metal2 to Metal5, supply grid hidden): from
west to east the basis SRAM column with the driver model, lane 0's column
(coefficient SRAM above history SRAM) with its logic band to the east, the
centre band, and lanes 1 and 2 with their columns mirrored to face the
centre.

Release 1.5 is signed off at commit `9816263`: one `make signoff
THREADS=8` in a clean clone with an empty build folder and the locked limits
beside it, with no stage reused (2 hours 1 minute, 8 threads, 14 for detailed
routing and the ECO), gave `SIGNOFF PASS canastero_ec: 31 passed; not
applicable: frozen, levels, faults`, and every own check passed
(`runs/release_1_5.rst`); `git checkout 9816263` and `make signoff
THREADS=8` build it again. It is release 1.4's design with the timing ECO's
useful skew, which closes clk_dsp setup at the slow corner. Releases 1.2, 1.3
and 1.4 repaired defects of release 1.1 and were built but not signed off,
since clk_dsp setup missed at the slow corner (below). The targets table
below, the picture, `views/`, `runs/signoff.csv` and the integration notes
give release 1.5's figures; the release 1.1 and 1.0 sections keep their own.

Release 1.1 was one `make signoff THREADS=8` at `f77baa1` in the same way:
`SIGNOFF PASS canastero_ec: 31 passed; not applicable: frozen, levels,
faults` (lock, goals, rebuilt and record included), every own check passed,
and `signoff run --release` on that build gave the same verdict
(`runs/release_1_1.rst`). `git checkout f77baa1` and `make signoff
THREADS=8` build it again. Release 1.0 (`0c5cc40`) is described below; a
rebuild reproduced its final database (82,770 cells, 1,039,551 um2, +0.020
ns after the scan-end stage).

## Releases 1.2 to 1.5: the repairs

Release 1.2 repairs three defects of release 1.1 and lays the block out
again. Its RTL, reference model and bench changed (`23bb4c0`):

- Update terms are rounded to nearest with halves away from zero. The
  specification's terms floored, so each nonzero term carried half an LSB
  against the sign of its error, and the filter did not cancel a noiseless
  linear echo. The new bench run `cancel` gives 15.6 dB with three lanes
  (`make bench-lanes`: 14.7 dB with four) where it is held to 11 dB; the old
  arithmetic gave -10.0 and -11.9 dB.
- A cold start drops every pair in the FIFO, marked or not. A marked pair
  pushed just before a halt was processed after the cold start.
- The ring answer words have no reset, so a clk_dsp reset leaves them as the
  ring node may still take them. The acknowledge's reset could tear the
  status and word that the node was taking.
- The reset release check now measures the release from the netlist and
  fails on a reset that bypasses the synchronizer, with a failing case for
  each way (`make reset-release-bad`).
- The interface and the specification state the rules that a reader had to
  guess, and one that was false (the first pair after a `rst_conv_n`).

The rounding adds 1,009 cells at synthesis (47,526, 629,778 um2), and the
outline follows it: a die of 1,838.88 x 1,225.98 um. The first layout missed
clk_dsp by 0.56 ns after routing, in the driver model's multiplier. The tree
stage clocks the multiplier's `sum_1` and `carry_1` registers one buffer
late, since the stage after them had 2.0 ns to spare, the ECO buffers weak
drivers from 0.4 ns (the kit's XOR cells come in one size), and the ECO keeps
its best round (`a97498a`, `runs/repair_layout.rst`).

The release 1.2 build (`1cb6652`, `runs/release_1_2.rst`) gave `SIGNOFF
FAIL`: clk_dsp setup -0.230 ns and hold -0.015 ns, 57 clock nets left open
by the scan-end stage, which read back the trunk of the kept ECO round
without routing it again, and the SRAM clock pins 0.022 ns early at the fast
corner against their window.

Release 1.3 changes only the flow (`be3b8df`, `runs/sram_inputs_grt_repair.rst`):
each SRAM input under the hold margin gets a delay cell in front of the SRAM
pin alone before the general hold repair, setup is repaired on the global
routes, and the scan-end stage checks antennas first and routes the clk_dsp
trunk afresh when it reroutes. Its build at `255f5b6` gave `SIGNOFF OPEN`
(30 passed; open: slack) with clk_dsp setup -0.236 ns at the slow corner,
hold +0.052 ns, and every own check passed (`runs/release_1_3.rst`).

Release 1.4 repairs one more defect, in the ring answer words, and one in
the flow (`runs/ring_answer_holdoff.rst`):

- After a short clk_dsp reset the responder refused the ring node's request,
  still high, on the sixth clk_dsp edge after the release and loaded the
  answer words with 4'h9 and zero, while the node's synchronizers could still
  show the acknowledge from before the reset, so the node could take the
  words as they changed (`7ff4dae`). The responder now keeps `ready` and the
  acknowledge low for 24 clk_dsp cycles after it leaves reset (163 ns, about
  four clk_ring periods) and answers no request before that: the node always
  sees the reset, and its take window has closed before the words can load
  again. `make ring-take` (RTL only, since it reaches inside the design)
  asserts `rst_dsp_n` for 1 to 30 ns at 61 offsets around the node's take of
  a done read, 366 trials: it fails if the words change while the node's
  synchronized acknowledge is high or just before a take, and checks that
  every report is 4'h8 with the word or 4'h9 with zero. It passes, and fails
  117 times on the responder before the change (`make ring-take-bad`).
- The change moved the mutant draw, and a new survivor showed that the
  bench's `reset_ring` run never cut a coefficient write while clk_dsp
  performed it; the run now also cuts 39 writes in steps of 3 ns over the
  three clk_ring cycles after their last byte (`edc97ed`).
- The scan-end stage swapped a chain's last flop with the one before it until
  the chain ended on no synchronizer stage; in the new layout chain 4 ended
  on eight synchronizer stages in a row and the stage swapped two of them
  without end. The nearest flop that is no synchronizer stage now moves to
  the end in one step (`8b40009`).

The hold-off count adds 138 cells at synthesis (47,664, 630,878 um2 by
`make unit-size`); the outline is unchanged. In the views run of release
1.4, clk_dsp setup was +0.139 ns after the tree, -0.380 ns at global route
before its setup repair and -0.351 ns after it (lane 1's tap register to its
accumulator rows), -0.234 ns after detailed routing with one router marker,
and the ECO rounds read -0.444, -0.279 and -0.281 ns; the second was kept,
and the scan-end stage repaired its one antenna violation. Sign-off reads
-0.287 ns at the slow corner (6 endpoints, `a_held[19]` to `sum_1[8]` in the
driver model's multiplier), and hold is met (+0.048 ns at the fast corner).
Five layouts and three further trials missed clk_dsp setup by 0.23 to 0.47
ns after routing, always in the multiplier's first stage, which starts at the
high-fanout Booth digit and multiplicand registers: the target stayed on the
pending list until release 1.5. The pending list is now empty.

Release 1.5 changes only the timing ECO (`de0949e`, `8eb00d9`, `d2ff895`,
`runs/eco_useful_skew.rst`). Between its setup and hold repair, each ECO
round gives the clk_dsp endpoints that the repair leaves under its margin of
0.1 ns useful skew (`flow/eco_skew.tcl`): a later capture clock by one
`sg13g2_buf_2` at a time between the register's clock pin and its net (at
most three on a register), or an earlier launch clock by moving a launching
register to the earliest tree net within 150 um that has a free fanout,
which in practice is a net above the leaves, and, with the spread binding,
a later clock on the earliest sink. Each move must better the endpoint, keep
the margin on the other side of the moved register and keep the clk_dsp
sinks' spread within 0.55 ns (the limit is 0.6 ns); registers on port paths
are left alone. Each new buffer is legalized at once and its net timed with
a wire, since the first trial's buffers landed 50 to 120 um from their
registers and broke the spread once routed. In the build, the three rounds
added 10 buffers on 9 registers and moved 5 launching registers (3 nets
above the leaves lost the trunk rule), and read -0.444, -0.343 and +0.118 ns;
the third was kept. Sign-off reads +0.118 ns at the slow corner (lane 2's
coefficient SRAM read to its `ring_rdata[22]`, an estimate on the SRAM's
abstract view) and hold +0.048 ns at the fast corner; the clk_dsp skew is
0.548 ns at the slow corner.

## Targets and results

Figures come from the release 1.5 build described above (commit `9816263`)
and from the sign-off command's run on its GDS and database in both modes,
unless a row says otherwise (`runs/release_1_5.rst`). Flow figures are at the
slow corner with the flow's estimated or extracted parasitics, which take
the sign-off corners' capacitance scale (12% over nominal at the slow
corner, 12% under at the fast one); placement timing is before the tree.
SRAM figures rest on the kit's abstract Liberty views of the macros and are
estimates.

| Target | Limit | Result | Source | State |
|---|---|---|---|---|
| cancelled-sample spacing while pairs are queued | 144 cycles at most | 140 | bench `workload`, `bench_cycles_per_sample` | met on RTL |
| error loop, last coefficient read to error in every lane | 12 cycles at most | 12 | RTL assertion in every bench run | met on RTL, no spare cycle |
| restart to first cancelled sample | 288 cycles at most | within the limit in the 16 restart checks of the two `stop_restart` runs (release 1.1's bench measured 184 to 188) | bench `stop_restart` | met on RTL and on the final netlist |
| clock stop after the sample boundary | 6 cycles at most | within the limit in the 40 gate checks of the same runs (release 1.1: 4 after the last cancelled sample) | bench `stop_restart` | met on RTL and on the final netlist |
| cancellation of a linear echo | 11 dB at least (the specification's Updates) | 15.6 dB with three lanes, 14.7 dB with four | bench `cancel`, `make bench-lanes` | met on RTL and on the final netlist |
| bench runs | all pass on RTL and netlists | bench 18 of 18 items (12 runs); gate simulation 24 of 24 on the synthesized and the final netlists | sign-off `bench`, `gatesim` | met |
| ring answer words at a short clk_dsp reset | unchanged while the node may take them; every report done with its word or refused with zero | 366 trials passed (264 done, 102 refused); 117 failures on the responder before the change | `make ring-take`, `make ring-take-bad`, also in CI | met on RTL |
| coverage | 90% of lines and branches | 99.70% lines, 99.54% branches | sign-off `coverage`, also in CI | met |
| mutants | 85% of all, 70% in control | 29 of 30, 19 of 20 | sign-off `mutants`, also in CI | met, two survivors listed below |
| equivalence, RTL match, structure, crossings | sign-off | equiv 6/6, rtl 6/6, structure 6/6, crossings 12/12 | sign-off | met |
| cells | about 32,000 (an estimate) | 47,664 synthesized with 3 lanes (without ABC's buffers; sign-off counts 50,702); 52,433 in the final database | `make synth`, `make unit-size`, flow reports | estimate corrected: the specification's size by unit is the planned size |
| standard-cell area at synthesis | at most 695,000 um2 (15% under release 1.0) | 630,878 um2 | `make unit-size` | met |
| outline | 3:2, long edges north and south; die area at most 2,616,000 um2 | die 1,838.88 x 1,225.98 um, 2,254,426 um2 | floorplan, sign-off `goals` | met |
| starting utilization | 53% | 53.26% (61.23% placed in the final database) | `make utilization CHECK_STAGE=9_final` | met |
| clk_dsp setup at placement, slow corner | WNS no worse than -0.34 ns | 0.000 ns, TNS 0 | `make place` | met |
| clk_dsp insertion delay | 2.7 ns at most, root gate included | 2.190 ns slow, 1.418 typ, 0.975 fast (the latest sinks behind the ECO's useful-skew buffers) | `make clock-tree` with the sign-off run's SPEF | met |
| clk_dsp skew | 0.6 ns at most | 0.548 ns slow, SRAM pins and the useful skew of the tree stage and the ECO included; 0.337 typ, 0.227 fast | same | met |
| other clocks' skew | 0.8 ns at most | 0.465 ns at most (clk_sys, slow) | same | met |
| clk_dsp trunk | upper metal, double width and spacing | 177 trunk nets on a rule of 0.4 um width and 0.42 um spacing after the tree stage, 174 in the final database (the ECO moved registers onto 3 nets above the leaves, which lost the rule), routed on Metal4 and Metal5 | `make cts`, sign-off `routing` | built (sign-off does not check the rule's spacing) |
| SRAM clock pins early | inside the window derived per corner | 0.004 ns in -0.084 to 1.561 (slow), 0.030 in -0.084 to 2.915 (typ), 0.034 in -0.020 to 1.798 (fast) | `make clock-tree` | met (estimate: SRAM timing from the abstract views) |
| clock slew | sign-off's 150 ps at the registers | 111.4 ps at most at the typical corner (clk_sys, sign-off `clocks`); 146.3 ps at most at the slow corner (clk_sys, `make clock-tree`), 125.8 ps on clk_dsp (`carry_1[20]`, behind a useful-skew buffer); SRAM clock pins 180 ps (typical, not judged by sign-off) | sign-off `clocks`, `make clock-tree` | met |
| setup | 0 ns at every corner | func: +0.118 ns at the slow corner (lane 2's coefficient SRAM `A_DOUT[22]` to `ring_rdata[22]`), +2.39 ns typical (`canc_data[0]` output), +2.88 ns fast; shift met | sign-off `slack` | met (estimate at the slow corner: the worst path starts at an SRAM's abstract view) |
| hold | 0 ns at every corner | +0.048 ns at the fast corner (`bus_in_data[17]` to the framer's first stage), +0.098 typical, +0.088 slow; shift +0.048 at the fast corner | sign-off `slack` | met |
| slew, capacitance, fanout | Liberty's and the SDC's | slow corner: worst slew 0.436 ns against 0.595 (lane 1's coefficient SRAM `B_DIN[19]`), worst capacitance 61.4 fF against 64 (lane 0's coefficient SRAM `A_DOUT[10]`), fanout 8 of 8 at most | sign-off `electrical` | met |
| recovery and removal | met at every corner | recovery +1.925 ns, removal +0.318 ns at worst | sign-off `slack` | met |
| reset release | every flop within 4 cycles | 3 cycles, 9 distribution flops, 5,066 flops checked (4,436 without reset, tied off) | `make reset-release CHECK_STAGE=9_final` | met |
| four-state reset | no control output unknown after reset | none | `make four-state` (Icarus), also in CI | met |
| scan shift | every chain flushes | 8 chains (1,021, 1,022, 1,021, 1,022, then 143, 519, 149 and 169), a 1,038-bit pattern returned whole through each, on the final netlist | `make scan-shift` | met |
| floorplan and scan targets | the CI script's | all pass on the final database, no chain ending on a synchronizer stage but the last | `make check CHECK_STAGE=9_final` | met |
| global route overflow | none | 0; clk_dsp -0.380 ns before the setup repair on the global routes, -0.351 ns after it | `make grt` | met |
| detailed routing | no marker | 1 marker after the router's rounds (a short between two framer bus nets on Metal5 over lane 2's coefficient SRAM), 2 after ECO round 1, 0 after ECO rounds 2 and 3 (-0.444, -0.343, +0.118 ns; the third kept) and after the scan-end stage | `make route`, `make eco`, `make scan-end` | met |
| routing, antennas | sign-off | 0 of 50,582 signal nets open, 0 violations, 0 shorts, no signal above Metal5; 0 nets over the antenna ratio | sign-off `routing`, `antenna` | met |
| LVS | sign-off | 0 opens, 0 shorts; 121,149 instances, 50,798 nets and 293 ports compared | sign-off `lvs` | met |
| DRC | sign-off | 0 markers with the kit's 862 KLayout rules; density not checked (the command's note) | sign-off `drc` | met |
| static IR drop | 3% a rail | VSS 0.318% (3.82 mV), VDD 0.213% (2.55 mV), fed at the 516 feed points | sign-off `ir` | met (estimate: SRAM power from the abstract views) |
| power | reported | 85.76 mW on the bench workload, typical corner (clock-tree buffers, the ECO's skew buffers and the root gate 29.5 mW, SRAMs 13.0 mW, summed from the sign-off run's instance table) | sign-off `power` | reported (estimate, as above) |
| hand-off views | committed views equal the built ones | LEF, 3 Liberty models, 2 SDCs: 6 of 6 equal | sign-off `rebuilt` | met |
| Liberty models | every port's slack within 10 ps of the flat run | 280 ports at each corner, worst 1.5 ps (`bus_in_data[49]` hold, slow) | `make liberty-check` | met |

## Release 1.1

Release 1.1 recovers area in synthesis and the flow with the RTL, the bench
and the reference model unchanged, and derives a smaller outline from it
(`runs/area_recovery.rst`):

- synthesis flattens the multipliers and carry-save trees into the lane, the
  driver model and the error unit before mapping, and maps the converter
  port, ring node, framer stages, reset synchronizers, pair FIFO and clock
  control for area; the lanes, the driver model, the error unit, the pass
  control and the DSP core stay on the delay script, since mapping them for
  area left clk_dsp 1.247 ns short after placement;
- the tie cells are shared after placement, each driving up to 8 nearby loads;
- the driver model's multiplier is placed in a compact block at the foot of
  its band;
- the outline follows the new synthesized area at 53%;
- the clock tree's stray-sink and far-leaf steps now see the clk_sys leaves,
  and the ECO's setup repair no longer swaps pins, whose nets it then judged
  without their extracted parasitics.

| Figure | Release 1.0 (`0c5cc40`) | Release 1.1 (`f77baa1`) |
|---|---|---|
| cells at synthesis (without ABC's buffers) | 72,751 | 46,517 |
| standard-cell area at synthesis | 818,018 um2 | 620,158 um2 |
| tie cells at synthesis / in the final database | 7,779 / 7,771 | 5,663 / 984 (992 after sharing, 8 of them replaced by the scan output buffers) |
| cells in the final database | 82,770 | 50,972 |
| standard-cell area in the final database | 1,039,551 um2 | 790,413 um2 |
| growth from synthesis to the final database | +27.1% | +27.4% |
| die | 1,980.96 x 1,320.48 um, 2,615,818 um2 | 1,833.12 x 1,222.20 um, 2,240,438 um2 |
| core | 1,960.80 x 1,296.54 um, 2,542,256 um2 | 1,812.96 x 1,198.26 um, 2,172,397 um2 |
| utilization after placement (placed cells and macros over the core) | 58.7% | 57.3% |
| wire length | 4.4376 m | 3.1136 m |
| power on the bench workload, typical corner | 90.64 mW | 84.42 mW |
| setup at sign-off | +0.020 ns | +0.102 ns |
| hold at sign-off | +0.036 ns | +0.052 ns |
| release build's run time, 8 threads (14 for routing and the ECO) | 2 h 5 min | 1 hour 30 minutes |

Where the area between synthesis and the final database goes, by class
(`make area-growth`; release 1.0 from a rebuild of `0c5cc40` with the release
build's thread counts, which reproduced its final database):

| Class | Release 1.0 cells | Release 1.0 area (um2) | Release 1.1 cells | Release 1.1 area (um2) |
|---|---|---|---|---|
| scan flops and port buffers | 8 | 74,869 | 8 | 73,447 |
| tie cells | -8 | -58 | -4,679 | -33,958 |
| design repair buffers | 6,053 | 73,510 | 5,272 | 60,184 |
| timing repair buffers | 179 | 2,872 | 91 | 1,377 |
| timing repair sizing | 0 | 833 | 0 | 697 |
| clock tree | 1,175 | 49,477 | 1,125 | 47,731 |
| hold buffers | 348 | 5,683 | 308 | 5,030 |
| antenna diodes | 2,094 | 11,398 | 2,040 | 11,104 |
| ECO rounds | 170 | 2,919 | 290 | 4,592 |
| scan chain ends | 0 | 0 | 0 | 0 |
| other | 0 | 0 | 0 | 0 |
| synthesized netlist | 72,751 | 818,048 | 46,517 | 620,209 |
| final database | 82,770 | 1,039,551 | 50,972 | 790,413 |

Areas here are the cells' LEF outlines, so the synthesized netlist reads 620,209 um2
against 620,158 from the slow Liberty. The flow does not yet recover area between
synthesis and the final database: the growth is the same share as at release 1.0
(see What is open).

## Release 1.0

Release 1.0 is commit `5e5850c` (the repository carries no tags). Its design
and flow are those of `0c5cc40`, at which one `make signoff` from a clean
clone signed off its release build (`runs/release_1_0.rst`): 72,751 cells at
synthesis, a die of 1,980.96 x 1,320.48 um, setup +0.020 ns and hold +0.036 ns
at sign-off. To build it again, check out `0c5cc40` in a clean clone and run
`make signoff THREADS=8` (about 2 hours on this machine); its committed views
and `runs/signoff.csv` belong to that commit.

Both releases hold:

- the full-size RTL with `LANES` = 3, frozen, its reference model and the
  self-checking bench (11 runs, a test-mode run among them), passing on RTL,
  on the synthesized netlist and on the final netlist, with the
  stop-and-restart runs clean on the final netlist;
- the flow from synthesis to GDS, each stage a make target with its
  checkpoint, the clk_dsp trunk on its wide rule, the timing ECO and the
  scan-end stage;
- the hand-off set and its committed views under `views/`.

To rebuild the hand-off set from a clean checkout, run `make signoff` (or
`make final handoff`); it lands in `build/flow/handoff`, and
`doc/integration.rst` describes it.

## What is closed and what is open

Closed:
- the specification, the interface document (test mode at the ports
  included), the design review table and the integration notes in `doc/`;
- the planned size: the specification's table by unit from the release 1.1
  synthesis (`make unit-size`) replaces the requirements' estimate, with the
  causes of the difference checked against the netlist;
- the synthesized standard-cell area: 630,878 um2 in release 1.4 (629,778 in
  releases 1.2 and 1.3, 620,158 in release 1.1) against the bar of 695,000
  um2 (release 1.0: 818,018), and the outline derived from it at 53%;
- the full-size RTL, frozen, with the bench, coverage and mutants in CI; the
  bench's test-mode run reaches the test-mode branch of the reset
  multiplexers;
- the flow from synthesis to the GDS as one `make signoff`, with the locked
  outline goal met: one run at `f77baa1` (release 1.1) from a clean clone
  and an empty build folder, with the locked limits beside it, gave SIGNOFF
  PASS (lock, goals, rebuilt and record included) and every own check
  passed; the release 1.3 build at `255f5b6` and the release 1.4 build at
  `d3aa88f` passed every check but clk_dsp setup (SIGNOFF OPEN) and every own
  check; the release 1.5 build at `9816263` gave SIGNOFF PASS again (lock,
  goals, rebuilt and record included) and every own check passed;
- clk_dsp setup at the slow corner with the repairs of releases 1.2 to 1.4 in
  the RTL: +0.118 ns at sign-off in release 1.5, after five layouts and
  three trials had missed by 0.23 to 0.47 ns, by useful skew in the timing
  ECO (`runs/eco_useful_skew.rst`);
- the ring answer words at a short clk_dsp reset: the responder waits 24
  clk_dsp cycles after its reset before it raises `ready` or answers, and
  `make ring-take` holds the words unchanged while the node may take them;
- the driver model's multiplier in a compact block at the foot of its band
  (trial F1 of release 1.0, `runs/driver_compact.rst`), now in the flow;
- in release 1.1, margins at sign-off larger than release 1.0's: setup
  +0.102 ns and hold +0.052 ns against +0.020 and +0.036 ns;
- the clk_dsp trunk on upper metal at double width and spacing
  (`runs/clk_dsp_trunk.rst`);
- the SRAM clock arrival: the specification derives the window for each
  corner, and the clock-tree check places the pins inside it at every
  corner;
- timing met at every corner in both modes at sign-off in releases 1.1 and
  1.5; hold met at every corner in releases 1.3 to 1.5 (+0.052, +0.048 and
  +0.048 ns at the fast corner, where release 1.2 missed by 0.015 ns); routing, antennas, DRC and LVS clean at
  sign-off in both, and no open net after the scan-end stage (release 1.2
  left 57);
- the hand-off set, its committed views equal to the built ones, the
  standalone SDCs checked against the mode constraints, and the Liberty
  models checked against the flat timing.

Open:
- the useful skew of the ECO works round what its rounds still do: the
  second round of the release 1.5 build left one endpoint under its margin
  after its repair, and its reroute read -0.343 ns (`a_held[19]` to
  `sum_1[8]`, a path it did not touch); the third round's buffers on that
  register closed it. The setup margin at sign-off is +0.118 ns, and the
  clk_dsp spread 0.548 ns against the limit of 0.6 ns, so another repair of
  this stage has little skew left to spend. A register that the step moves
  to a net above the leaves lengthens that net by up to 150 um, which the
  ECO's timer does not see until the next extraction. Register duplication
  in the RTL, a Booth select decode duplicated per row group and a placement
  of the Booth rows beside the registers were not tried;
- the cancellation that the bench holds the design to is 11 dB after 3,000
  pairs with a weak echo (gains of 0.03/(1+k)), chosen so that the run fits
  the bench's time budget and the old arithmetic fails it; it is not the
  depth after 12,000 pairs of a stronger echo;
- with four lanes only the `cancel` run is run (`make bench-lanes`); the two
  `stop_restart` runs exceed the bench's limit of 50,000 cycles there,
  because commissioning 512 taps takes longer;
- `make ring-take` reaches inside the design, so it runs on the RTL only, and
  it shows that the answer words do not change while the node may take them,
  not a torn word itself, which no two-state simulation shows; the bench's
  `reset_dsp` run checks the reports at the ports on the netlists too;
- after a `rst_ring_n` release, a packet cut by the reset can start an access
  if 7 or more of its bytes follow the release (the interface says so); this
  is the design's behaviour, not a rule asked for;
- the reset release check counts clock edges in the netlist; that the
  buffered reset arrives within its cycle is left to recovery and removal
  timing, and its cell table is typed into the script;
- releases 1.3 and 1.4 were not run with `signoff run --release`, since
  clk_dsp setup was open; release 1.5 was (the same verdict, `SIGNOFF PASS`, `runs/release_1_5.rst`);
- the requirements' estimate of about 32,000 cells: the block has 47,664 at
  synthesis and 52,433 in the final database, mostly because of the Booth
  multipliers (the specification's Size section);
- area between synthesis and the final database is not recovered: it grows
  by 27.6% in release 1.5 (805,164 against 630,927 um2 by the cells' LEF
  outlines; release 1.4: 27.6%, release 1.3: 27.4%, release 1.0: 27.1%),
  most of it in the scan flops, the design
  repair's fanout buffers (the kit's fanout limit of 8) and the clock tree's
  buf_16 stages. Downsizing on paths with slack and a design repair with
  smaller margins were not tried;
- the placement estimate of the wires is not corrected. `runs/area_recovery.rst`
  measured it against the global routes and the routed wires: its wire
  capacitance is within 1.3% of the routed wires' over all nets, and the
  0.83 ns that release 1.0's worst path lost from the tree to routing sits on
  a few detoured nets inside the driver model's multiplier, which a scale for
  the whole block does not fit. Repair before routing therefore still
  works on estimated wires, and the ECO rounds close the rest (-0.219 ns
  routed to +0.102 ns in release 1.1);
- the router cannot route the trunk's nets in place once an ECO round has
  written them, so they are routed afresh in every later stage
  (`runs/clk_dsp_trunk.rst`). Sign-off does not check the rule's double
  spacing. Trunk hops longer than 400 um have no repeater;
- scan stitching still keeps only a synchronizer's first stage off a chain's
  end; the scan-end stage corrects the rest on the routed database;
- the SRAM clock pins' slew is above the registers' 150 ps bar, which
  sign-off applies to registers only (248, 180 and 140 ps at the slow, typical
  and fast corners in release 1.5);
- two mutants survive, and the sign-off command's proofs of them did not
  finish. The first holds lane 2's local reset inactive. The second inverts
  the pass-start copy of lane 2's shift amounts, so that the lane latches
  them one cycle late and goes on following their source. Before the
  test-mode run was added, a scratch copy of the bench on the command's
  mutated netlist compared every port event of the ten bench runs and of
  further runs and found none that differed; the shift amounts cannot change
  while a pass runs, and the reset mutant shows only where the interface
  document leaves the result open, so no test was added;
- coverage misses two points: `clock_control.sv:137` (a stop request that
  falls again while the stop is under way, which no bench run does) and
  `driver_model.sv:142` (the default item of a case whose items name every
  state);
- DRC density was not checked by the sign-off command, and the block carries
  no fill and no decap cells;
- the Liberty models hold one point for each input check (at the slew of an
  `sg13g2_buf_2`), and their script uses OpenSTA's `sta::clear_sta`, which is
  not a documented command. The check of the written SDCs compares each path
  group's worst slack only.

## RTL freeze

The RTL was frozen at commit `1d05494`. After freeze, an RTL change needs a
reason from a report, a review or a failing test, given in its commit and in
`runs/`. It changed at `23bb4c0` (the three repairs of release 1.2) and at
`7ff4dae` (the responder's hold-off of release 1.4).

At release 1.1, synthesis gives 620,209 um2 of standard cells by their LEF
outlines (46,517 cells without ABC's buffers) and 533,532 um2 of SRAMs (four
`RM_IHPSG13_2P_256x32_c2_bm_bist`, three `RM_IHPSG13_1P_256x32_c2_bm_bist`).
At the starting utilization of 53% that needs a core of 2.18 mm2. The 3:2
outline with a 10.08 um margin is a die of 1,833.12 x 1,222.20 um (2.240 mm2,
under the locked outline goal of 2.616 mm2) and a core of 1,812.96 x
1,198.26 um (2.172 mm2), 53.1% (`make utilization`). Release 1.0 had 818,048
um2 of cells and a die of 1,980.96 x 1,320.48 um.

## Using the repository

The project needs the installed `signoff` command, which is the project's
sign-off; only its `SIGNOFF PASS` counts as signed off. It also needs Yosys
with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, and the IHP
SG13G2 kit under `$PDK_ROOT`. The test command, which CI runs through
`.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the
ring answer bench (`make ring-take`) and its failing case, the
four-state reset simulation and its failing case, the flow through global
placement, the floorplan and scan target check and its failing case, the
reset release check and its failing case, and `signoff run --early` on the
placed database. A cold run of `.ci/run` with 8 threads (a clean clone, empty `HOME`) took 30 minutes 31 seconds at commit `a97498a`, at low priority beside a layout run (10 of 10 steps passed, the LANES = 4 cancellation run `make bench-lanes` among them); 4 minutes 38 seconds at `a224a7b` (9 of 9); at `f77baa1`, at low priority beside the release build, 5 minutes 33 seconds; at `255f5b6`, at low priority beside the release 1.3 build, 4 minutes 54 seconds (10 of 10); at `edc97ed`, at low priority beside the views run of release 1.4 in detailed routing, 12 minutes 24 seconds (12 of 12); at `6c94cc7`, alone, 6 minutes 9 seconds (12 of 12); at `9816263`, at low priority beside the release 1.5 build, 7 minutes 29 seconds (12 of 12); at `b151d16`, alone, 5 minutes 36 seconds (12 of 12); at `44d6dab`, alone, with only `PATH` and an empty `HOME` in the environment, 5 minutes 39 seconds (12 of 12).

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
`ROUTE_THREADS` (default 14). On this machine the release 1.5 build took 2 hours 1 minute, with a CI rehearsal and a `signoff run --release` beside it: about 8 from synthesis to global route, 20 in detailed routing, 51 in three ECO rounds (the useful-skew step included), 6 for the scan-end stage, about 24 in the sign-off command (its DRC the longest check), and the rest in the final database, the GDS, the hand-off set and the own checks. The release 1.4 build took 1 hour 38 minutes. The release 1.3 build took 2 hours 11 minutes. The release 1.1 build took 1 hour 30 minutes: 11 from synthesis to global route, 24 in detailed routing with its antenna repair (a CI rehearsal ran beside it), 25 in three ECO rounds, 2 for the scan-end stage, the final database and the GDS, 8 for the hand-off set, 22 in the sign-off command (with the `--release` run beside it) and 3 in the own checks. Run a stage by hand only with the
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
`four-state`, `ring-take` (the ring answer words at short clk_dsp resets),
`scan-shift`, `clock-tree` (skew, insertion delay, clock-pin
slew and the SRAM clock window), `utilization` and `liberty-check`. Each has
a failing case on a damaged input (`check-bad`, `scan-check-bad`,
`reset-release-bad`, `four-state-bad`, `ring-take-bad`, `scan-shift-bad`, `clock-tree-bad`,
`sram-window-bad`, `utilization-bad`, `liberty-check-bad`, `handoff-sdc-bad`
for the written SDCs, and `wire-check-bad` for the wire layers on a routed
database), and each was seen to fail on it. `make unit-size` writes the
specification's size table by unit, and `make area-growth` the table of
cells and area added from synthesis to the final database, by class.
`scripts/wire_estimate.tcl` (through `make run-script`) compares the
placement estimate of the wires with the global routes and the routed
wires, `scripts/eco_skew_reading.tcl` reads what the ECO's useful-skew step
does on a routed stage without routing, and `scripts/pin_spans.tcl` prints the pin spans of the integration
notes.

Documents: `doc/specification.rst` (the plan as the block's specification,
with floorplan, clocking and the size by unit), `doc/interface.rst` (ports,
ring protocol, registers, ordering rules and test mode),
`doc/design_review.rst`, `doc/integration.rst` (notes for the chip
integrator). Runs and their records are in `runs/`.
