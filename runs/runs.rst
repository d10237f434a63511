Runs
====

One line a run that decided something. Timing is clk_dsp at the slow corner
(setup) and the worst of both corners (hold); before the clock tree it is
taken with ideal clocks and the pre-tree skew allowance. SRAM timing rests on
the kit's abstract views, so every figure here is an estimate until sign-off.

``runs/signoff.csv`` is generated: the sign-off command writes it with
``signoff run signoff/canastero_ec.toml --record`` and its ``record`` check
compares later runs with it. It holds the figures of release 1.5's views run
(the second trial of the ECO's useful skew, the content of d2ff895), written
by a run limited to the checks that give them (``--only
bench,size,placement,routing,power,slack,exceptions,constrained,record``);
the release build at 9816263 compared its own figures with them (runs
release 1.5).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synthesis, LANES = 4
     - 130fc51
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 75,110
     - 885,410 + 679,290
     - first_synthesis
   * - synthesis, LANES = 3
     - 130fc51
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 61,172
     - 723,548 + 533,532
     - first_synthesis
   * - first placement, ripple-carry adders
     - before 130fc51
     - placement
     - -3.775
     - -378.1
     - -0.420
     - not run
     - not run
     - 64,074
     - 823,297 + 533,532
     - trial_netlist
   * - placement, Kogge-Stone adders
     - 130fc51
     - placement
     - -2.442
     - -353.2
     - -0.265
     - not run
     - not run
     - 65,534
     - 833,147 + 533,532
     - trial_netlist
   * - retimed RTL, seeded placement
     - 1d05494
     - placement
     - -1.35
     - -86.7
     - not read
     - not run
     - not run
     - 72,758 (synthesis)
     - not read
     - trial_netlist
   * - retimed RTL, placement in unit bands, worst 20% repaired
     - 8a261f3
     - placement
     - -1.467
     - -102.7
     - -0.440
     - not run
     - not run
     - 77,310
     - 933,841 + 533,532
     - trial_netlist
   * - third attempt, fanout trees from buf_2, WNS round
     - 41ccdbf
     - placement
     - -0.154
     - -0.46
     - -0.440
     - not run
     - not run
     - 77,351
     - 945,335 + 533,532
     - placed_timing
   * - RTL trial: tree levels moved, digit copies, FIFO head (not merged)
     - not committed
     - placement
     - -0.902
     - -62.1
     - not read
     - not run
     - not run
     - 77,520 (synthesis)
     - not read
     - placed_timing
   * - first tree, buffers every 100 um, on the trial placement
     - before 41ccdbf
     - clock tree
     - -1.120
     - -40.2
     - 0.044
     - not run
     - not run
     - 79,570
     - 1,007,926 + 533,532
     - first_full_pass
   * - first global route, adjustments 0.65 to 0.15
     - before 41ccdbf
     - global route, stopped after 50 rounds
     - 
     - 
     - 
     - 1,479 (trial of 5 rounds)
     - not run
     - 
     - 
     - first_full_pass
   * - first full pass: tree, global route (no repair), detailed route not finished
     - 6f86ef5
     - detailed route, round 1 running at the stop
     - -0.492 after the tree, -2.403 at global route
     - -5.98, -74.0
     - +0.032 after the tree, -0.456 at global route
     - 194
     - 84,227 markers after round 0
     - 82,046
     - 1,022,979 + 533,532
     - first_full_pass
   * - placement walls off only the SRAM columns, tree, global route at 0.2, 0.1, 0, 0
     - e0ec331
     - global route
     - -0.496 at placement, -0.511 after the tree, -1.940 at global route
     - -3.18, -8.88, -85.5
     - +0.050 after the tree, -0.383 at global route
     - 260
     - not run
     - 82,022
     - 1,021,944 + 533,532
     - routed_pass
   * - global-route trials on that tree: 0.65, 0.5, 0.15, 0; 0.4, 0.2, 0, 0; band regions
     - e0ec331 (settings on the command line)
     - global route
     - -15.104; -7.505; -18.196 and -2.690
     - 
     - -1.972; -0.941; -0.899 and -0.366
     - 3,946; 686; 1,316 and 260
     - not run
     - 82,022
     - 
     - routed_pass
   * - routed pass: two rounds of detailed routing, GDS, full sign-off run
     - e8a1f28
     - GDS and sign-off, router stopped after two rounds
     - -4.880 (sign-off, func, slow)
     - -333.1
     - -0.272 (func, slow), -0.041 (shift, fast)
     - 260
     - 73,505 router markers; LVS 2,138 shorts; DRC see record
     - 82,022
     - 1,021,944 + 533,532
     - routed_pass
   * - channel through each lane column (coefficient SRAM at the core's top), to global route
     - f22af3d (trial before it)
     - global route
     - -0.080 at placement, -0.314 after the tree, -3.842 at global route
     - -0.09, -3.83, -535.3
     - +0.044 after the tree, -1.034 at global route
     - 0 (2,151 with 0.65, 0.5, 0.15, 0)
     - not run
     - 82,074
     - 1,022,652 + 533,532
     - routed_pass
   * - channel pass: ``make signoff`` from an empty build folder, six rounds of detailed routing
     - 7127ad1
     - GDS and sign-off, router stopped after six rounds
     - -0.080 at placement, -0.309 after the tree, -2.445 at global route, -5.687 at sign-off (func, slow)
     - -0.09, -2.41, -90.5; sign-off 361 endpoints
     - sign-off -0.082 (fast, both modes)
     - 0
     - 2,319 router markers; LVS 191 shorts; DRC 327
     - 82,060
     - 1,021,640 + 533,532
     - channel_pass
   * - cells that cross a column mirrored back, to global route (trial)
     - af11a48 (trial before it, 4 threads)
     - global route
     - -0.046 at placement, -0.026 after the tree, -0.923 at global route
     - -0.09, -0.03, -31.2
     - +0.043 after the tree, -0.068 at global route
     - 0
     - not run
     - 82,252
     - 1,027,622 + 533,532
     - placement_mirror
   * - second full run with the mirrored placement, up to twenty rounds of detailed routing
     - af11a48
     - detailed route, stopped during round 13 (more than 70 minutes on one or two threads)
     - same as the trial through global route
     - 
     - 
     - 0
     - 86 router markers after round 12 (25,804 after round 0)
     - 
     - 
     - channel_pass
   * - tree stage hold margin 0.1 ns in place of 0.05 (trial, not taken)
     - af11a48 (trial before it, 4 threads)
     - global route
     - -0.021 after the tree, -1.123 at global route
     - -0.02, -35.2
     - +0.100 after the tree, -0.093 at global route
     - 0
     - not run
     - 
     - 
     - placement_mirror
   * - antenna repair and six rounds of incremental detailed route on the routed database (trial, stopped)
     - 7127ad1 (scratch session, 8 threads)
     - detailed route, round 3
     - 
     - 
     - 
     - 
     - 175 antenna nets to 0 (global router's count); 2,319 markers to 6,215, then 2,028 after round 3
     - 
     - 
     - channel_pass
   * - SRAM clock pins two tree stages up (trial, not taken)
     - af11a48 (trial before it, 4 threads)
     - tree
     - -0.026 after the tree
     - -0.03
     - +0.051 after the tree
     - 
     - not run
     - 
     - 
     - channel_pass
   * - Metal5 capacity cut by 30% over the SRAMs at global route (trial, not taken)
     - af11a48 (trial folder, 8 threads)
     - global route
     - -1.061 at global route
     - -27.6
     - -0.096 at global route
     - 0
     - not run
     - 
     - 
     - channel_pass
   * - SRAM strap vias with two rows of cuts, to global route; detailed route stopped after round 0 (trial V)
     - 7fd078d (trial before it, 7 threads)
     - detailed route, round 0
     - -0.046 at placement, -0.026 after the tree, -0.897 at global route
     - -0.09, -0.03, -34.6
     - +0.043 after the tree, -0.099 at global route
     - 0
     - 24,832 router markers after round 0
     - 82,252
     - 1,027,622 + 533,532
     - sram_via_rows
   * - via rows and cells above the basis column left in place, to global route (trial W)
     - e6b6b8e (trial before it, 7 threads)
     - global route
     - -0.034 at placement, -0.088 after the tree, -0.587 at global route
     - -0.04, -0.24, -19.6
     - +0.050 after the tree, -0.023 at global route
     - 0
     - not run
     - 82,321
     - 1,029,523 + 533,532
     - sram_via_rows
   * - stray registers on clock leaf nets moved, tree and global route (trial S, from trial W's scan database)
     - 9f9900b (trial before it, 2 threads)
     - global route
     - -0.088 after the tree, -0.589 at global route
     - -0.24, -19.4
     - +0.050 after the tree, -0.023 at global route
     - 0
     - not run
     - 82,321
     - 1,029,523 + 533,532
     - clock_tree_fixes
   * - full run: via rows, cells above the basis column, ``make signoff`` from an empty build folder (ECO stopped and switched off on make's command line)
     - 0d953f4
     - GDS and sign-off, router ended after round 12
     - -0.034 at placement, -0.088 after the tree, -0.587 at global route, -1.423 routed, -1.952 at sign-off (func, slow)
     - -0.04, -0.24, -19.6, -42.9; sign-off 227 endpoints
     - sign-off -0.030 (func, fast)
     - 0
     - 52 router markers (24,065 after round 0); LVS 11 shorts; DRC 13
     - 82,321
     - 1,029,523 + 533,532
     - via_rows_pass
   * - timing ECO on that routed database, with its incremental route (trial X, running at the records' writing)
     - 0d953f4 (ECO_REPAIR=1, 8 threads)
     - detailed route of the ECO, round 5
     - -0.393 after repair (flow's reading on extracted parasitics)
     - -5.7
     - met after repair (30 buffers)
     - 
     - 5,965 markers after round 0, 1,135 after round 5
     - 
     - 
     - via_rows_pass
   * - buffer beside the root clock gate, with the stray-sink change, tree stage and global route (trial)
     - 59cc8b5 (trial before it, 4 threads)
     - global route
     - -0.059 after the tree, -0.714 at global route
     - -0.14, -19.2
     - +0.050 after the tree, -0.032 at global route
     - 0
     - not run
     - 82,280
     - 1,028,730 + 533,532
     - clock_tree_fixes
   * - the stages rebuilt on a new machine from the committed files, to global route
     - 81be22e (8 threads)
     - global route
     - -0.059 after the tree, -0.714 at global route (the root-gate trial's figures)
     - -0.14, -19.2
     - +0.050 after the tree, -0.010 at global route
     - 0
     - not run
     - 82,280
     - 1,028,730 + 533,532
     - crowded_edges
   * - crowds at a band's edge shifted apart in strips (trial A)
     - c89c396's placement change (6 threads)
     - global route
     - +0.032 after the tree, -0.839 at global route
     - 0.000, -29.7
     - +0.050 after the tree, -0.129 at global route
     - 0
     - not run
     - 82,251
     - 1,028,220 + 533,532
     - crowded_edges
   * - trial A with 0.3 ns of setup margin in the repair after the tree (trial B)
     - c89c396 (8 threads)
     - global route
     - +0.220 after the tree, -0.410 at global route
     - 0.000, -7.1
     - +0.051 after the tree, -0.083 at global route
     - 0
     - not run
     - 82,280
     - 1,029,416 + 533,532
     - crowded_edges
   * - full run, make signoff in a clean clone
     - c89c396 (8 threads, 14 for detailed routing)
     - sign-off, both modes
     - -0.731 routed, -0.348 after the ECO (flow, nominal parasitics); sign-off -0.746 (func, slow)
     - -9.9 routed, -2.9 after the ECO; sign-off 106 endpoints, -21.1
     - sign-off met at every corner (+0.027 fast)
     - 0
     - 0 router markers; sign-off routing, antenna, DRC and LVS clean
     - 82,557
     - 1,031,800 + 533,532
     - rc_corners
   * - one ECO round with the corner RC scale, on that routed database (scratch)
     - faea8f1's ECO (6 threads)
     - ECO
     - -1.109 before, -0.434 after (slow corner at max RC)
     - -6.9 after
     - +0.034 fast after
     - 
     - 0 router markers, 0 antenna nets
     - 82,581
     - 1,032,911 + 533,532
     - rc_corners
   * - full run, make signoff in a clean clone
     - faea8f1 (8 threads, 14 for routing and the ECO)
     - sign-off, both modes
     - +0.179 after the tree, -0.584 at global route, -0.451 routed, -0.103 after two ECO rounds; sign-off -0.103 (func, slow)
     - -21.9 at global route, -8.3 routed, -0.16 after the ECO; sign-off 3 endpoints
     - sign-off met at every corner (+0.052 fast)
     - 0
     - 0 router markers; sign-off routing, antenna, DRC, LVS and clock slew clean; 1 SRAM pin over its capacitance limit
     - 82,803
     - 1,040,105 + 533,532
     - rc_corners
   * - the ECO's weak-driver rounds, on that clone (restart from detailed routing)
     - f7a0c1f (8 threads, 14 for routing and the ECO)
     - sign-off, both modes
     - -0.451 routed, +0.101 after three ECO rounds; sign-off +0.101 (func, slow)
     - 0.000
     - sign-off +0.053 (func, fast)
     - 0
     - 0 router markers; every sign-off check passes (failed only on stale pending rows)
     - 82,827
     - 1,040,526 + 533,532
     - rc_corners
   * - trunk rule, global route trial from f7a0c1f's scan database
     - 0937e37 (8 threads)
     - global route
     - -0.451
     - -19.1
     - -0.116 fast
     - 0
     - not run
     - 82,497
     - 1,037,274 + 533,532
     - clk_dsp_trunk
   * - full run with the trunk rule and the clk_dsp pin inside the outline
     - 71f39c4 (8 threads, 14 for routing and the ECO)
     - second ECO round, stopped (DRT-0206 on 55 trunk nets)
     - -0.614 at global route, -0.644 routed, -0.384 after the first ECO round
     - -18.9 at global route, -8.6 routed, -2.1 after one round
     - -0.045 fast after one round
     - 0
     - 0 router markers, 9 antenna nets left for the ECO
     - 82,752
     - 1,039,256 + 533,532
     - clk_dsp_trunk
   * - second ECO round, trunk nets rerouted (trial E2)
     - from 71f39c4's first round (7 threads)
     - ECO round
     - +0.022
     - 0.000
     - +0.046 fast
     - 0
     - 0 router markers, 0 antenna nets; sign-off routing check: no open
     - 82,830
     - 1,040,509 + 533,532
     - clk_dsp_trunk
   * - full run, make signoff in a clean clone with an empty build folder
     - c04ba39 (8 threads, 14 for routing and the ECO)
     - sign-off, both modes
     - +0.190 after the tree, -0.614 at global route, -0.644 routed, -0.236, -0.027 and +0.020 after the three ECO rounds; sign-off +0.020 (func, slow)
     - -18.9 at global route, -8.6 routed, 0.000 after the ECO
     - sign-off +0.036
     - 0
     - 0 router markers; sign-off routing, antenna, DRC, LVS and clock slew clean; crossings failed on chain 5's end
     - 82,770
     - 1,039,551 + 533,532
     - release_1_0
   * - release build: the clean run's folder with the scan-end stage, sign-off --release
     - d4dd0ff, sign-off at 533935c (14 threads for the stage)
     - sign-off, both modes, release bars
     - +0.020 (func, slow)
     - 0.000
     - +0.036 (func, fast)
     - 0
     - 0 router markers; SIGNOFF PASS with the release bars (31 passed), every check clean
     - 82,770
     - 1,039,551 + 533,532
     - release_1_0
   * - release build: one make signoff in a clean clone, locked limits beside it
     - 0c5cc40 (8 threads, 14 for routing and the ECO)
     - sign-off, both modes
     - +0.020 (func, slow)
     - 0.000
     - +0.036 (func, fast)
     - 0
     - 0 router markers; SIGNOFF PASS (31 passed) and every own check; an earlier clean run at the same commit gave the same figures, and --release on it passed
     - 82,770
     - 1,039,551 + 533,532
     - release_1_0
   * - trial F1: driver multiplier in a compact block (not committed)
     - 0c5cc40 with a scratch place.tcl (8 threads, 6 for routing)
     - second ECO round
     - -0.342 at global route, -0.819 routed, +0.028 after two ECO rounds
     - -9.1 at global route
     - +0.046 fast after two rounds
     - 0
     - 1 router marker after routing, 0 after the ECO rounds
     - 82,479 at global route
     - 
     - driver_compact
   * - rebuild of release 1.0 for the growth table and the wire estimate
     - 0c5cc40 (8 threads, 14 for routing and the ECO)
     - final database
     - +0.185 placement estimate after the tree, -0.614 at global route, -0.644 routed, +0.020 after the scan-end stage
     - 
     - 
     - 0
     - 0 router markers
     - 82,770
     - 1,039,551 + 533,532
     - area_recovery
   * - trials A, C: synthesis all for delay (A), all for area (C) (not committed)
     - before e9f7092 (4 threads)
     - placement and repair; stopped at the scan stage on the tie cells of the scan_out ports
     - A +0.001, C -1.247 after placement repair
     - C -26.2
     - 
     - 
     - 
     - A 47,326, C 46,292 placed
     - A 721,384, C 708,500 placed
     - area_recovery
   * - trial D: area mapping of the slow-clock and small units, ties shared, compact driver multiplier (not committed)
     - before e9f7092 (4 threads)
     - placement; stopped at the scan stage on the tie cells of the scan_out ports
     - +0.001 after placement repair
     - 0.000
     - 
     - 
     - 
     - 46,459 placed
     - 713,749 placed
     - area_recovery
   * - views run E: the new synthesis, ties, compact multiplier, new outline
     - 9910085 content (8 threads, 14 for routing and the ECO)
     - sign-off (stopped before the own checks)
     - +0.118 after the tree, -0.310 at global route, -0.253 routed, -0.020 after three ECO rounds; sign-off -0.020 (driver multiplier ``digits_1[7]`` to ``sum_1[10]``)
     - -5.4 at global route
     - +0.059 fast
     - 0
     - 1 router marker after routing, 0 after the ECO rounds; DRC and LVS clean; clock slew 173.9 ps (typical) on one clk_sys register
     - 50,544 at global route
     - 785,134 + 533,532 at global route
     - area_recovery
   * - run F: a fourth ECO round on E's result with a second, worst-path repair (not committed)
     - 9910085 content
     - one ECO round
     - -0.014 (the repair read +0.106 after five pin swaps)
     - 
     - 
     - 
     - 0 router markers
     - 
     - 
     - area_recovery
   * - run G: E's route, ECO repair without pin swaps
     - 4e76e53 content
     - sign-off
     - -0.408, +0.107 and +0.107 after the three ECO rounds
     - 0.000
     - +0.059 fast
     - 0
     - 0 router markers
     - 
     - 
     - area_recovery
   * - views run H: clk_sys leaves in the tree's stray-sink and far-leaf steps, ECO without pin swaps
     - 3b0688b content (8 threads, 14 for routing and the ECO), from E's scan stage
     - sign-off, views and record written
     - +0.118 after the tree, -0.316 at global route, -0.219 routed, +0.060, +0.102, +0.102 after the ECO rounds; sign-off +0.102
     - -4.9 at global route
     - +0.052 (func, fast)
     - 0
     - 0 router markers; sign-off 29 passed, failed rebuilt only (views not yet committed); own checks passed
     - 50,972
     - 790,413 + 533,532
     - area_recovery
   * - release 1.1 build: one make signoff in a clean clone, locked limits beside it
     - f77baa1 (8 threads, 14 for routing and the ECO)
     - sign-off, both modes
     - +0.102 (func, slow)
     - 0.000
     - +0.052 (func, fast)
     - 0
     - 0 router markers; SIGNOFF PASS (31 passed) with lock, rebuilt and record, and every own check; --release on the same build also SIGNOFF PASS
     - 50,972
     - 790,413 + 533,532
     - release_1_1
   * - N1: rounded update terms, cold start drops the FIFO, answer words without reset; flow of release 1.1
     - 1d35859 content (8 threads, 14 for routing and the ECO)
     - final database
     - +0.001 placed, +0.090 after the tree, -0.418 at global route, -0.563 routed, -0.524, -0.271, -0.798 after the ECO rounds (a fourth round at 6 threads: -0.366)
     - -5.4 at global route
     - +0.051 (fast, after the ECO)
     - 0
     - 0 router markers after the ECO
     - 47,526 synthesized
     - 629,778 + 533,532 synthesized
     - repair_layout
   * - S1: N1 with useful skew at the driver multiplier's sum_1 and carry_1
     - a97498a without the ECO changes
     - final database
     - +0.090 after the tree, -0.349 at global route, -0.422 routed, -0.358, -0.485, -0.680 after the ECO rounds
     - -5.5 at global route
     - +0.013 (fast, round 1)
     - 0
     - 0 router markers after the ECO
     - 
     - 
     - repair_layout
   * - S2: S1 with the lanes' product words skewed too
     - not committed
     - global route, stopped
     - -0.015 after the tree, -0.610 at global route
     - -9.3 at global route
     - 
     - 
     - 
     - 
     - 
     - repair_layout
   * - T: S1 with a second worst-path repair after the tree
     - not committed
     - tree, stopped
     - +0.090 after the tree (no change made)
     - 
     - 
     - 
     - 
     - 
     - 
     - repair_layout
   * - S3: S1 with weak drivers buffered in the ECO from 0.4 ns
     - a97498a content, from S1's routed database
     - ECO
     - -0.422 routed, -0.288, -0.232, -0.396 after the ECO rounds; round 2 kept
     - -2.2 (round 2)
     - +0.053 (fast, round 2)
     - 
     - 0 router markers after the ECO
     - 
     - 
     - repair_layout
   * - release 1.2 build: one make signoff in a clean clone, locked limits beside it
     - 1cb6652 (8 threads, 14 for routing and the ECO)
     - sign-off, both modes
     - -0.230 (func, slow)
     - 
     - -0.015 (func, fast)
     - 0
     - SIGNOFF FAIL: 57 clock nets open (routing, LVS, parasitics), 107 DRC markers on them, views and record not rewritten; own clock-tree check failed (SRAM window, fast)
     - 
     - 803,120 + 533,532
     - release_1_2
   * - closure trial I: a buffer branch for each shared SRAM input
     - 1cb6652 content, scratch copy of the flow
     - tree
     - -0.786 after the tree
     - 
     - 
     - 
     - 
     - 
     - 
     - sram_inputs_grt_repair
   * - closure trial A: driver model stacked compactly, SRAM inputs padded alone
     - 1cb6652 content, scratch copy of the flow
     - global route
     - -0.382 at global route (+0.054 after the tree)
     - 
     - 
     - 0
     - 
     - 
     - 
     - sram_inputs_grt_repair
   * - closure trial B: release 1.2 placement, SRAM inputs padded alone; with the setup repair on the global routes as a probe
     - 1cb6652 content, scratch copy of the flow
     - global route
     - -0.297 at global route, -0.054 after the probe's repair (+0.181 after the tree)
     - 
     - -0.115 (fast, global route)
     - 0
     - 
     - 
     - 
     - sram_inputs_grt_repair
   * - run C: B with the setup repair on the global routes, to the hand-off (views run)
     - be3b8df (8 threads, 14 for routing and the ECO)
     - hand-off
     - -0.285 routed; ECO rounds -0.532, -0.551, -0.237 (round 3 kept); -0.236 at sign-off
     - -0.372 (ECO round 3)
     - +0.052 (fast, sign-off)
     - 0
     - 0 router markers after the ECO and the scan-end stage
     - 50,542 synthesized
     - 802,629 + 533,532
     - sram_inputs_grt_repair
   * - trial D: C with the multiplicand register clocked one stage early and a global-route margin of 0.3 ns
     - ed9ea11 (withdrawn in 809eef8)
     - ECO round 1 (stopped)
     - -0.030 at global route, -0.347 routed
     - -1.675 (routed)
     - -0.115 (fast, routed, before the ECO)
     - 0
     - 
     - 
     - 
     - sram_inputs_grt_repair
   * - trial E: C with two useful-skew buffers in series at sum_1 and carry_1
     - 255f5b6 content, scratch copy of the flow
     - detailed route (stopped)
     - -0.037 at global route, -0.473 routed
     - -1.984 (routed)
     - -0.101 (fast, routed, before the ECO)
     - 0
     - 
     - 
     - 
     - sram_inputs_grt_repair
   * - trial F: C with buf_8 fanout trees behind a_held and digits_1
     - 255f5b6 content, scratch copy of the flow
     - detailed route (stopped)
     - -0.097 at global route, -0.440 routed
     - -1.975 (routed)
     - -0.111 (fast, routed, before the ECO)
     - 0
     - 1 router marker after routing
     - 
     - 799,405 placed after routing
     - sram_inputs_grt_repair
   * - release 1.3 build: one make signoff in a clean clone, locked limits beside it
     - 255f5b6 (8 threads, 14 for routing and the ECO)
     - sign-off, both modes
     - -0.236 (func, slow)
     - -0.369 (sign-off, 3 endpoints)
     - +0.052 (func, fast)
     - 0
     - 0 markers, 862 rules; SIGNOFF OPEN (30 passed, open: slack); every own check passed
     - 50,542 (sign-off count), 52,176 after the ECO
     - 802,629 + 533,532
     - release_1_3
   * - views run of release 1.4, first attempt: the RTL with the responder's hold-off, flow of release 1.3
     - 7ff4dae (8 threads, 14 for routing and the ECO)
     - scan-end stage (stopped: it swapped two synchronizer stages at chain 4's end without end)
     - +0.139 after the tree; -0.380 at global route, -0.351 after its repair; -0.234 routed; ECO rounds -0.444, -0.279, -0.281 (round 2 kept)
     - -0.700 (ECO round 2)
     - +0.054 (fast, ECO round 2)
     - 0
     - 1 router marker after routing and after ECO round 1, 0 after rounds 2 and 3
     - 47,664 synthesized
     - 804,844 after the ECO
     - release_1_4
   * - views run of release 1.4: the same database from the ECO on, with the scan-end stage mended
     - 8b40009 (8 threads, 14 for routing and the ECO)
     - hand-off, sign-off checks for the record
     - -0.287 at sign-off (6 endpoints)
     - -0.730 (sign-off)
     - +0.048 (fast, sign-off)
     - 0
     - 0 router markers after the scan-end stage
     - 50,702 (sign-off count)
     - 804,850 + 533,532
     - release_1_4
   * - release 1.4 build: one make signoff in a clean clone, locked limits beside it
     - d3aa88f (8 threads, 14 for routing and the ECO)
     - sign-off, both modes
     - -0.287 (func, slow)
     - -0.730 (sign-off, 6 endpoints)
     - +0.048 (func, fast)
     - 0
     - 0 markers, 862 rules; SIGNOFF OPEN (30 passed, open: slack); every own check passed
     - 50,702 (sign-off count), 52,413 after the ECO
     - 804,850 + 533,532
     - release_1_4
   * - ECO useful skew, first trial: the release 1.4 build from detailed routing on, the ECO redone
     - de0949e (8 threads, 14 for routing and the ECO)
     - ECO round 2 (stopped: the extracted clk_dsp spread was 0.703 ns derated, over the limit)
     - -0.234 routed; ECO round 1 -0.446
     - 
     - 
     - 0
     - 2 router markers after ECO round 1
     - 47,664 synthesized
     - 
     - eco_useful_skew
   * - ECO useful skew, second trial (views run of release 1.5): new buffers legalized at once and timed with a wire
     - d2ff895 (8 threads, 14 for routing and the ECO)
     - sign-off, both modes, and the hand-off
     - -0.234 routed; ECO rounds -0.444, -0.343, +0.118 (round 3 kept); +0.118 at sign-off
     - 0 (sign-off)
     - +0.048 (func, fast, sign-off)
     - 0
     - 0 markers after ECO rounds 2 and 3 and the scan-end stage; SIGNOFF FAIL only on the pending row and the views (slack, rebuilt); every own check passed
     - 50,702 (sign-off count), 52,433 final
     - 805,164 + 533,532
     - eco_useful_skew
   * - release 1.5 build: one make signoff in a clean clone, locked limits beside it
     - 9816263 (8 threads, 14 for routing and the ECO)
     - sign-off, both modes
     - +0.118 (func, slow)
     - 0 (sign-off)
     - +0.048 (func, fast)
     - 0
     - 0 markers, 862 rules; SIGNOFF PASS (31 passed); signoff run --release: SIGNOFF PASS; every own check passed
     - 50,702 (sign-off count), 52,433 final
     - 805,164 + 533,532
     - release_1_5
