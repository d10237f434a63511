Routed pass: placement density, global-route layers, detailed route, ECO
=======================================================================

The first full pass (``first_full_pass``) stopped in detailed routing: its
first round took 41 minutes on 12 threads and left 84,227 markers, 38,780 of
them Metal2 shorts. This pass finds the cause, changes placement and the
global-route settings, and takes the design through detailed routing, a
timing ECO on the routed database, the GDS and the sign-off command. The RTL
is that of commit ``1d05494``, unchanged. Flow figures are at the slow corner
with the flow's estimated parasitics unless a line says otherwise.

Placement density
-----------------

Cell area per 50 um bin, counted from the databases (cells by their centre,
bins less than 30% free of SRAM left out), showed where the Metal2 shorts had
to come from. On the first pass's global-route database 89 bins were above
80% density, and they lay in strips the height of the core: along the edge
between lane 0's band and the centre band (x 850 to 900 um, 90 to 118%),
along the centre band's east edge (x 1,000 to 1,050 um), beside the basis
column (x 300 to 400 um) and in lane 2's band beside its column (x 1,650 to
1,700 um).

The strips come from the band step of global placement. After the free
placement, each unit is spread over its band and placed again, and the cells
that end up outside their band were put back on its edge: 12,634 cells, a
sixth of the design, lined up on the band edges. Where two logic bands abut
(lane 0, centre, lane 1) no wall is needed: a cell of one unit that drifts
into the next band is still on the same side of every SRAM column. The
placement step now keeps each unit within the span of abutting bands, and
puts back only the cells that crossed an SRAM column.

.. list-table::
   :header-rows: 1

   * - Placement
     - Cells put back
     - Bins over 80%
     - clk_dsp after placement
     - clk_dsp after the tree
   * - every band a wall (first pass)
     - 12,634
     - 89
     - -0.154 (TNS -0.46)
     - -0.492 (TNS -5.98)
   * - SRAM columns only are walls (kept)
     - 7,908
     - 38
     - -0.496 (TNS -3.18)
     - -0.511 (TNS -8.88)
   * - same, a cell put back as far inside as it had drifted out, up to half
       the band
     - 7,908
     - 99
     - -0.415 (TNS -2.84)
     - -0.344 (TNS -3.02)

The third variant spread the cells that crossed a column back into the band
by the distance they had drifted, but those that had drifted more than half a
band piled up at that limit, in new strips inside the bands; it was not taken
further. The kept placement is 0.34 ns worse than the first pass before the
tree, and equal to it after the tree; its histogram has 26 bins above 85%
against 65.

Global-route layer adjustments
------------------------------

The settings that the sign-off command's notes on closing give for this kit
at size (0.65 on Metal2, 0.5 on Metal3, 0.15 above) were tried first, with
Metal5 left at 0 since it is the only layer over the SRAM columns. Each line
is one global route of 30 rounds on the same database after the tree:

.. list-table::
   :header-rows: 1

   * - Placement, adjustments on Metal2 to Metal5
     - Overflow
     - Wire (m)
     - clk_dsp setup
     - Hold, worst corner
   * - first pass, 0.65, 0.5, 0.15, 0
     - 4,011
     - 7.47
     - -19.732
     - -0.642
   * - kept, 0.65, 0.5, 0.15, 0
     - 3,946
     - 7.32
     - -15.104
     - -1.972
   * - kept, 0.4, 0.2, 0, 0
     - 686
     - 6.18
     - -7.505
     - -0.941
   * - kept, 0.2, 0.1, 0, 0 (kept)
     - 260
     - 6.00
     - -1.940
     - -0.383

With the higher adjustments most of the overflow lies over the basis and
lane 0 columns, in gcells where the router reads no horizontal room at all.
Each column strap drops to every supply bar of the SRAMs, and the bars
(4.42 um wide, alternating VDD and VSS every 8.84 um) cover half the height
of a column, so about half of the Metal5 tracks over a column are free. When
the lower layers are made scarcer, the logic beside the columns moves its own
wiring up to Metal5, and the nets that have to cross a column detour: the
worst setup path at 0.65 ran through a ``nand2_1`` driving 0.86 pF. So the
lower layers keep 0.2 and 0.1, and the Metal2 relief comes from the
placement.

The same adjustments of 0.65, 0.5 and 0.15 set only over the logic bands,
as region adjustments clear of every SRAM column by 60 um, with 0.2, 0.1, 0
and 0 elsewhere, still ended with an overflow of 1,316 (1,030 of it in
gcells over the basis and lane 0 columns that the router reads as having no
horizontal room) and clk_dsp at -18.2 ns: the nets that cross a column take
Metal3 in the bands beside it, and with Metal3 scarce there they too climb
to Metal5 and detour.

Two more trials on the same database: region adjustments of 0.5 and 0.3 on
Metal2 and Metal3 clear of the columns by 150 um (which leaves only the
middle of the lane 0 to lane 1 span, x 746 to 1,187 um) moved 30,000 gcell
edges of demand from Metal2 up and ended with the same overflow of 260, but
clk_dsp at -2.69 ns; 0.55 on Metal2 everywhere, with band regions of 0.55 on
Metal2 and 0.1 on Metal3 clear of the columns by 60 um on top (the two
compound: Metal2 kept 24% of its tracks), ended with 1,747 and -13.7 ns. So
making Metal2 scarce, with Metal3 nearly as before, detours too.

The first full pass put the gcells without horizontal room down to the SRAM
abstracts' Metal4 obstruction strip. A trial that deleted every Metal4
obstruction of both SRAM masters from the database before global routing
(218 rectangles, adjustments 0.65, 0.5, 0.15 and 0) gave the same overflow
over the same columns, so that explanation was wrong. One such gcell, x 540
to 547.2 um and y 648 to 655.2 um over lane 0's coefficient SRAM, holds no
supply shape and no obstruction above Metal4; the SRAM and its halo's
placement blockage are all that the database has there. Why the global
router reads no horizontal room in it is not found.

Detailed routing on the kept placement
--------------------------------------

With the kept placement and adjustments of 0.2 and 0.1, the first round of
detailed routing (12 threads) took 45 minutes after 5 minutes of pin access
and left as many markers as in the first pass:

::

   [INFO DRT-0199]   Number of violations = 83744.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  13652      0    504      0    839      0    220
   Recheck            105      0   5707      0   2874      0   1231      0    515
   Short                0    137  38633    174  12518     29   3875     35   2681
   Total wire length on LAYER Metal2 = 1690007 um.
   Total wire length on LAYER Metal3 = 1641835 um.
   Total wire length on LAYER Metal4 = 1045663 um.
   Total wire length on LAYER Metal5 = 444928 um.

So the density strips were not the cause. The guides put 35% of the wire on
Metal2 and 34% on Metal3, and only 9% on Metal5; the router's up-vias from
Metal2 to Metal3 outnumber those from Metal3 to Metal4 seven to one.
