.. ==========================================================================
.. floorplan.rst
.. Floorplan, pins and power grid of Alunite-RC
.. ==========================================================================

=====================
Alunite-RC floorplan
=====================

1 Top
=====

The top, ``alunite_rc``, is two columns of four lane partitions either side
of a vertical SRAM spine. The west column holds u_lane0 to u_lane3 from
north to south, and the east column u_lane4 to u_lane7 in the same order,
mirrored (MY) so that every partition turns its window bus edge to the
spine. Lane data enter on the west edge and run east through the channels
between the partition rows, and the canceled output leaves on the east edge
through the same channels. The transmit words and core_clk enter on the
north edge, and the AXI port and the test ports sit on the south edge. Both
ratios are read as height to width (Alunite-RC design review, finding R8),
so the die is 1.5 times as tall as it is wide.

The sizes below are derived by flow/top_floorplan.tcl from the outline of
the partition's own layout, and by flow/top_macros.tcl from the SRAM
outlines. Figures of a placed top name the run that made them, whose record
stands in runs/.

1.1 Outline and die
-------------------

The die is two partitions and the spine wide, and its height follows from
the ratio. Widths step by 0.432 um (8 sites, 9 M5 tracks) and heights by two
rows (0.54 um), as in the partition.

=============================== ================== ==================================
Figure                          Value              Derivation
=============================== ================== ==================================
partition outline               109.296 x 72.900   rc_lane LEF, 7,967.7 um2
spine width                     60.480             2 outer strips, 2 SRAM columns and
                                                   the centre strip
die width                       279.072            2 x 109.296 + 60.480
die height                      419.040            1.5 x 279.072, rounded up to 0.54
die area                        116,942 um2        height over width 1.502
core                            278.208 x 418.500  die less 0.432 west and east and
                                                   one row north and south
=============================== ================== ==================================

The core stops short of the die edge so that no rail or strap of the power
grid reaches it, since the supply enters only at the bumps. The partitions
reach the die edge west and east, outside the core.

The plan's figures (about 241 x 361 um) rested on a partition of about
90 x 60 um. The synthesized partition needs 109.296 x 72.900 um at 62%
utilization, which sets the die above.

1.2 Spine
---------

The spine holds, from west to east, an outer strip, the bank 0 SRAM column,
the centre strip, the bank 1 SRAM column and a second outer strip. The table
gives the widths in um.

=============================== ========== ================================================
Strip                           Width      Content
=============================== ========== ================================================
outer strip, each               5.400      lane status capture and broadcast repeaters next
                                           to the partition pins, 3.24 um of rows
SRAM column, each               16.720     fakeram_256x64 and fakeram_256x128 outline
centre strip                    16.240     window readout, aligners, broadcast registers,
                                           alignment, clock and reset roots, 11.92 um of
                                           rows
=============================== ========== ================================================

The fakeram pins all lie on the west edge of the macro, on M4, so the west
column is mirrored (MY) and both columns face the centre strip. Row r of the
columns holds the two banks of history copy r, the window copies from the
north end and then the probe copy, and the profile banks close the columns
at the south end, next to the AXI and profile logic. The columns are stacked
0.24 um apart and centred on the die, on the M4 pitch. Abutted, the lowest
pin of an SRAM lies too near the top of the one below for a wire to reach
it. The table gives each row's span.

=========================== ================== =================== =================
Row                         Banks              Height (um)         y span (um)
=========================== ================== =================== =================
window copy 0               256x64, 256x64     42.0                315.120 - 357.120
window copy 1               256x64, 256x64     42.0                272.880 - 314.880
window copy 2               256x64, 256x64     42.0                230.640 - 272.640
window copy 3               256x64, 256x64     42.0                188.400 - 230.400
probe copy                  256x64, 256x64     42.0                146.160 - 188.160
profile store               256x128, 256x128   84.0                61.920 - 145.920
=========================== ================== =================== =================

The columns are 295.2 um tall at WINDOWS = 4 and lie within the 319.14 um
of the partition column, so they do not reach into the margins. Each
further window adds a row of 42.24 um.

1.3 Partition rows, channels and margins
----------------------------------------

Partition rows are parted by plain channels of 9.18 um (34 rows), the
widest under the 10 um limit that makes the row pitch a multiple of 2.16 um
(8 rows, 45 M4 tracks). The rows step by 82.08 um, so that the partitions'
M4 pins lie on the top's tracks, which the router needs to reach them. The
mirrored copies are moved by 0.018 um so that their M3 pins do too. The
table gives the lower edge of each row.

=========== =============== =============== ==============================
Row         West            East            y (um)
=========== =============== =============== ==============================
0           u_lane0, R0     u_lane4, MY     295.920
1           u_lane1, R0     u_lane5, MY     213.840
2           u_lane2, R0     u_lane6, MY     131.760
3           u_lane3, R0     u_lane7, MY     49.680
=========== =============== =============== ==============================

The partition column is 319.14 um tall. The margins are 50.22 um north and
49.68 um south, the south one rounded down to 2.16 um. The north margin
takes the transmit write logic and gap record, and core_clk's entry. The
south margin takes the AXI registers and the profile store logic. The
registers of those units are held in a region of their margin that spans
the spine and half a partition either side, and stops short of the lane
and output bands beside the partition rows.

Rows are kept 1.08 um from the partitions on every side, and from the
SRAMs 2.16 um at their northern and southern edges and 1.08 um west and
east. The row cut reads the keep-out of a mirrored SRAM mirrored, against
the DEF, so the keep-out is the same on both sides of an SRAM.

1.4 Pins
--------

Every port group has its own edge and span. The table gives them, with x
counted from the west edge and the die centre at x = 139.536 um.

=================== ====== ======= ===================================================
Group               Edge   Layer   Span
=================== ====== ======= ===================================================
lane k inputs       west   M4      the channel north of partition row r = k mod 4,
                                   lane r then lane r+4, clock and reset first
lane k outputs      east   M4      the channel south of partition row r = k mod 4,
                                   ``out_valid[k]`` then the 36 bits of lane k
core_clk            north  M3      the spine axis
core_rst_n          north  M3      1 to 2 um west of the spine axis
tx_valid, tx_data   north  M3      1 to 13 um east of the spine axis
axi_*               south  M3      20 um either side of the spine axis
test ports          south  M3      22 to 50 um west of the spine axis, scan_en and
                                   test_mode nearest the spine
=================== ====== ======= ===================================================

The lane clock mux of lane k is placed beside ``laneK_clk`` at the west end
of its channel, so that the lane clock leaves with its data. The core clock
mux is placed below ``core_clk``.

1.5 Power grid
--------------

The grid runs from M1 to M9. Signals route on M2 to M7, and M8 and M9 carry
only power. The partitions' own grid ends in M6 straps, which are their
supply pins, and the top reaches them from its M7 straps. The SRAMs' supply
pins are M4 bars, which the top reaches from its M5 straps. The table gives
the straps; widths, pitches and offsets are in um, pitches are those of a
VDD and VSS pair, and offsets count from the core's lower left corner.

======= ========== ========== ========== ========================================
Layer   Width      Pitch      Offset     Role
======= ========== ========== ========== ========================================
M1, M2  0.018      0.540      rails      cell rails of the top's rows
M5      0.120      5.400      0.300      top rows, and over the SRAMs to their
                                         M4 pins
M6      0.288      5.400      1.500      top rows and over the SRAMs; cut at the
                                         partitions
M7      0.544      5.400      2.700      everywhere; takes the partitions' M6
                                         pins
M8      1.800      8.000      1.200      mesh
M9      1.800      8.000      1.200      mesh, bumps
======= ========== ========== ========== ========================================

The vias from M6 to M7 have a cut pitch of 0.34 by 0.08 um and those from
M8 to M9 one of 0.114 um, since the default via arrays break the cut
spacing rules of the kit.

The supply enters at bumps on a 40 um grid from the die centre, VDD and
VSS alternating like a chessboard, so that each net has a bump every 40 um
along both diagonals (56.6 um apart). Each bump has a 16 um pad, under which
lie two M9 straps of its net. The VSS strap of each pair is centred on the
offset and the VDD strap half a pitch east of it. Those strap pieces are the
top's supply pins. The pad holds each piece at its potential along its
length, so the feed points of the sign-off configuration lie along the
middle of each piece, at most 2 um apart, which ``make LEVEL=alunite_rc
bumps`` writes into it (flow/top_bumps.tcl). The grid has 39 VDD and 38 VSS bumps. The pads of the
northern and southern bump rows are cut back half a pitch short of their
net's outermost M8 strap, since the grid tool puts no via under a pin and
ends each strap at its last via.

The static drop limit of the top is 2% (14 mV at the typical 0.70 V), the
partition holding the other 1% inside itself. Sign-off draws each
partition's current from the middle of its M6 pins, and with M7 at twice
that pitch and one feed point a strap piece, the drop was 22.9 mV at the
partitions. Feed points along the pieces brought it to 15.4 mV, and M7 at
the M6 pitch with M8 and M9 at 1.8 um to 10.9 mV (1.56%), the worst now in
the spine (runs/2026-12-25-alunite_rc-ir.rst).

The rows of the spine's centre strip end at the halo of the east SRAM
column, where the regular M5 pair lies on the halo, beyond the rails' ends.
At 1.1 GHz a clock root buffer there dropped 2.245% on VSS, so that grade
adds an M5 pair (VDD, then VSS, 0.120 um wide, 0.072 um apart) whose VDD
strap is centred 0.5 um inside the rows' east end; the top's drop is then
1.53% (runs/2026-12-26-1100-dont-use.rst). The revision 0x02 base and ECO 2
carry the same pair at 1.0 GHz. Built without it, the base dropped 1.56% on
VDD at a clock root buffer at the row ends (146.0, 243.5 um), and with it
the row ends no longer set the worst drop (runs/2026-12-26-rev2.rst).
Release 1.0 and ECO 1 keep the grid of the table, on which their current
layouts drop 1.42% and release 1.0's layout dropped 1.51%
(runs/2026-12-27-clean-signoff.rst).

2 Lane partition
================

The partition, ``rc_lane``, is 1.5 times as wide as it is tall. Its lane
pins lie on the north edge and its output pins on the south edge, both near
the spine, and the window bus and every other net to the top on the edge
that faces the spine. The east column uses the same layout mirrored.

2.1 Outline
-----------

The outline follows from the synthesized cell area at 62% utilization.
flow/floorplan.py adds to the cell area of the netlist the growth of the
scan swap and the tap cells, divides by the utilization and solves for the
ratio, with widths stepping by 0.432 um and heights by two rows. The table
gives the figures of build/rc_lane/2_floorplan_size.tcl, which it wrote
from the netlist of the RTL at freeze.

=============================== ================== ==================================
Figure                          Value              Derivation
=============================== ================== ==================================
cells of the netlist            28,488             synthesis
cell area                       4,168.6 um2        synthesis
scan swap                       +449.6 um2         6,168 flops to SDFH
tap cells                       +53.5 um2          every 25 um in every row
area to place                   4,671.7 um2
core                            106.704 x 70.740   4,671.7 / 0.62 = 7,535 um2, rounded
                                                   up to 7,548.2 um2 (61.9%)
core margins                    1.296 and 1.080    west and east, north and south
die                             109.296 x 72.900   7,967.7 um2, width over height 1.499
=============================== ================== ==================================

Repair and the clock tree then add about 8% of cell area, so the routed
partition fills 67.5% of its core (runs/2026-12-25-rc_lane-signoff.rst).

2.2 Outline at RTL freeze
-------------------------

The outline at RTL freeze, for the limits' goal on ``die_area_um2``, is
the one below. The top's die is derived from the partition's in section
1.1.

=============== ====================== ===============
Level           Die (um)               Die area (um2)
=============== ====================== ===============
``rc_lane``     109.296 x 72.900       7,967.7
``alunite_rc``  279.072 x 419.040      116,942.3
=============== ====================== ===============

Every grade keeps this outline, and the six-window derivative has its own
(section 4.1). The partition's settings give it as
DIE_SIZE, which flow/floorplan.py takes in place of its sizing, and which
gives the floorplan of section 2.1 unchanged at 1.0 GHz. The 1.1 GHz
netlist is 29,178 cells and 4,247.7 um2, which with the scan swap and taps
fill 62.9% of the same core.

3 Spare cells
=============

From the revision 0x02 base on, both levels carry spare cells, so that a
late fix can be made in the metal layers alone. The spares stand in groups,
each one row long, and every group holds the same mix. The mix is sized from
the fixes that this design is likely to need late: a changed decode or read
value in the AXI registers, a changed condition or limit in a partition's
control and status logic (such as a clamp of a register field), a new status
bit, and hold padding on a rewired net. The table gives one group.

=========== ======= =====================================================
Cell        Count   Use in a fix
=========== ======= =====================================================
INVx2       2       polarity of a reused net, or an inverter pair for hold
BUFx2       1       hold padding or a split of a rewired net
NAND2x1     1       decode term, gating of a condition
NOR2x1      1       decode term, gating of a condition
AND2x2      1       enable or qualified bit
OR2x2       1       merged condition, forced bit of a read value
AOI21x1     1       select or priority term
OAI21x1     1       select or priority term
AO22x1      1       two-way select of a read value or a field
XOR2x1      1       compare or inversion under control
DFFHQNx1    1       new status bit or pipeline stage
TIELOx1     1       holds every input of the group low
=========== ======= =====================================================

A group is 13 cells. A fix of one field, such as the step shift clamp of
ECO 2 (specification, section 11), takes two or three gates, so one group
serves one such fix with room for polarity and hold. A new status bit of
the top takes the flop, its input gate, a gate that clears it in reset, an
inverter for its QN and a read term beside the read data registers, five
or six cells from one or two groups. A new status bit of the partition is
not a metal-only change, because the partition has no spare pins to carry
it to the top. The counts are derived below from the cells of
release 1.0 (specification, section 9), at about 1% of each level's cells.

=============== ============= ============ ========= ========= ============
Level           Cells,        Grid groups  Unit      Cells     Share
                release 1.0                groups
=============== ============= ============ ========= ========= ============
``rc_lane``     31,620        16           8         312       0.99%
``alunite_rc``  21,784        10           8         234       1.07%
=============== ============= ============ ========= ========= ============

3.1 Where the groups stand
--------------------------

After the first global placement, flow/spares.tcl divides the core into a
grid of bins (4 x 4 in the partition, 3 x 6 at the top) and places a group
at the median place of the standard cells in each bin that holds more than
a tenth of a bin's even share of them. At the top the bins over the spine
and the output band qualify, and those over the partitions do not. Further
groups stand beside the units whose logic a late fix most likely touches.
Each unit's registers are sorted along the longer side of their bounding
box and cut into as many runs as the unit gets groups, and a group stands
at the median place of each run. The partition's units are wider than
tall. At the top u_config_sync and u_lane_status run up the spine, and
sorted from west to east their groups stood in one row (Alunite-RC design
review, finding P6). The table gives the unit groups.

=============== ====================== =======
Level           Unit                   Groups
=============== ====================== =======
``rc_lane``     u_bus_capture          3
``rc_lane``     u_status               3
``rc_lane``     u_lms                  2
``alunite_rc``  u_axi_regs             4
``alunite_rc``  u_config_sync          2
``alunite_rc``  u_lane_status          2
=============== ====================== =======

The reach below is the Manhattan distance from each standard cell to the
centre of the nearest group, on the base's routed layout. It counts from a
group to the register that a fix changes. The new wire also runs to the
nets that the fix reuses, which can lie further away. The farthest top
cells lie in the lane input bands near the west edge, where a fix takes the
longer wire.

=============== ========== ========== ========== ==========
Level           Median     Within 22  Within 44  Farthest
=============== ========== ========== ========== ==========
``rc_lane``     9.4 um     100%       100%       22.2 um
``alunite_rc``  17.6 um    57%        88%        163.7 um
=============== ========== ========== ========== ==========

A group is placed fixed in the row nearest its place, in the first free
run of sites beside it, before the incremental placement that follows scan
stitching, so that the logic is placed around it. Inserted after that
placement, the groups displaced the FIR's adder trees and cost the
partition 7 ps of setup (runs/2026-12-26-rev2.rst).

3.2 Connections
---------------

Every input of a group is tied low by the group's TIELOx1, on the net
spare_NN_low, and every output is left open. A spare flop's clock pin is
connected, at insertion, to the clock net of the nearest register whose
clock net has at least 100 sinks,
which in the partition is core_clk or lane_clk and at the top the core clock
or cfg_clk. Gated and synchronizer clocks are left out that way. The spare
flops are then sinks of the tree that the clock tree stage builds, balanced
with the registers around them, and in shift mode they are clocked by
scan_clk through the same muxes. Their data pins are constant, so no timing
path ends at them in either mode and none is left unconstrained. They are
not scan flops and stand on no chain.

3.3 Flow
--------

The combinational spares, the tie cells and the tie nets are marked
do-not-touch, so repair neither sizes, buffers nor removes them. Spare
flops are left free, since the tree builder refuses a do-not-touch sink,
and repair has no path through them to act on. Scan stitching runs before
the groups exist. Fill is placed around them. The floorplan check lists
spare flops as their own kind, off the chains, and the cell account counts
spares as a kind of their own. check-final gives the partition's
utilization with and without them.

4 Six-window derivative
=======================

The six-window derivative (Alunite-RC specification, section 13) keeps the
plan of sections 1 to 3 and derives its own outlines by the same rules from
its larger netlists. Its spine holds 16 SRAMs. The outlines were frozen at
the derivative's first full pass, 128.304 x 86.400 um for the partition and
317.088 x 475.740 um for the top. The specification's limits of the
derivative carry die-area goals at these outlines, 11,086 um2 and 150,852
um2.

The outlines, pins and spine below are those of the first pass. The
closure pass rebuilt the top on them with a setup margin (section 4.4) and
a finer spare grid (section 4.7). After the top's first sign-off run it
also changed the test_mode tree (section 4.6), the buffers that placement
keeps and the hold repair of the shift-mode inputs (section 4.4). The
timing, clock and spare figures are those of the final layout (closure
pass, commit 8ce10b2, runs/2026-12-26-w6-closure.rst). The partition is
unchanged since the first pass.

4.1 Partition outline
---------------------

The outline follows from the synthesized cell area at 62% utilization and a
width 1.5 times the height, as in section 2.1. The table gives the figures
that flow/floorplan.py wrote for the derivative.

=============================== ================== ==================================
Figure                          Value              Derivation
=============================== ================== ==================================
cells of the netlist            40,154             synthesis
cell area                       5,873.5 um2        synthesis
scan swap                       +616.3 um2         8,454 flops to SDFH
tap cells                       +72.8 um2          every 25 um in every row
area to place                   6,562.6 um2
core                            125.712 x 84.240   6,562.6 / 0.62 = 10,585 um2, rounded
                                                   up to 10,590.0 um2 (62.0%)
core margins                    1.296 and 1.080    west and east, north and south
die                             128.304 x 86.400   11,085.5 um2, width over height 1.485
=============================== ================== ==================================

flow/floorplan.py rounds the core height up to whole row pairs, so the
height for 1.5 (85.95 um) becomes 86.40 um, and the width takes only the
area still needed, which leaves the die 1% short of 1.5. An outline one row
pair lower, 129.168 x 85.860 um, would lie nearer (1.504) at 61.94%, but it
needs channels of 9.18 um and a top die of 318.816 x 478.440 um, 1.1%
larger. The floorplan check holds the ratio to 1.5 within 2% and passes at
1.485, and the outline is kept. It is 39% larger than the four-window one
of 109.296 x 72.900 um. The routed partition holds 44,107 cells, which fill
65.3% of its core, or 65.0% without its spare cells.

4.2 Partition pins
------------------

The pins keep the edges of section 2, and flow/rc_lane_pins.tcl places them
from the outline. The table gives each group, with positions in um from the
partition's south-west corner.

====================== ====== ======= ====== ====================== =================
Group                  Edge   Layer   Pins   Span (um)              Pitch (um)
====================== ====== ======= ====== ====================== =================
status, control, test  east   M4      102    y 44.796 to 83.580     0.384, 8 tracks
core_clk               east   M4      1      y 43.212
window bus             east   M4      246    y 7.356 to 42.636      0.144, 3 tracks
lane inputs            north  M3      34     x 116.649 to 126.153   0.288, 8 tracks
outputs                south  M3      37     x 117.117 to 126.189   0.252, 7 tracks
====================== ====== ======= ====== ====================== =================

The east edge has 1,800 M4 tracks, and its 349 pins take about one in five.
The window bus takes every third track of the southern half, against every
fourth at four windows, and that half would hold about 418 pins at two
tracks a pin.

4.3 Top outline and spine
-------------------------

The die is two partitions and the spine wide, and 1.5 times as tall, as in
section 1.1. The table gives the figures that flow/top_floorplan.tcl wrote.

=============================== ================== ==================================
Figure                          Value              Derivation
=============================== ================== ==================================
partition outline               128.304 x 86.400   rc_lane LEF, 11,085.5 um2
spine width                     60.480             strips of section 1.2
die width                       317.088            2 x 128.304 + 60.480
die height                      475.740            1.5 x 317.088, rounded up to 0.54
die area                        150,851 um2        height over width 1.500
core                            316.224 x 475.200  die less 0.432 west and east and
                                                   one row north and south
=============================== ================== ==================================

The die is 29% larger than the four-window die, and its centre lies at
x = 158.544 um. The spine keeps the strips and keep-outs of sections 1.2 and
1.3, with the west SRAM column at x = 133.704 um, mirrored, and the east one
at x = 166.664 um. The columns are stacked 0.24 um apart from y = 48.000 um,
as the table gives.

=========================== ================== =================== =================
Row                         Banks              Height (um)         y span (um)
=========================== ================== =================== =================
window copy 0               256x64, 256x64     42.0                385.680 - 427.680
window copy 1               256x64, 256x64     42.0                343.440 - 385.440
window copy 2               256x64, 256x64     42.0                301.200 - 343.200
window copy 3               256x64, 256x64     42.0                258.960 - 300.960
window copy 4               256x64, 256x64     42.0                216.720 - 258.720
window copy 5               256x64, 256x64     42.0                174.480 - 216.480
probe copy                  256x64, 256x64     42.0                132.240 - 174.240
profile store               256x128, 256x128   84.0                48.000 - 132.000
=========================== ================== =================== =================

The columns are 379.68 um tall, 8.16 um more than the partition column of
371.52 um. Unlike at four windows they reach into the margins, by 4.32 um
north and 3.84 um south, and take the spine's part of the lane input band
north of row 0 and of the output band south of row 3. With their keep-out
they end at y = 429.84 and 45.84 um, short of the margin regions, which
begin at 432.00 and end at 43.20 um.

4.4 Partition rows, channels and margins
----------------------------------------

Partition rows are parted by channels of 8.64 um (32 rows), the widest under
the 10 um limit that makes the row pitch of 95.04 um a multiple of 2.16 um.
The rows' lower edges lie at y = 336.96, 241.92, 146.88 and 51.84 um, from
row 0 to row 3, and the mirrored copies stand at x = 188.766 um, 0.018 um
west of the spine's east edge. The margins are 52.38 um north and 51.84 um
south, the south one rounded down to 2.16 um.

The top's pins keep the groups and edges of section 1.4. A channel leaves
7.64 um of M4 at the die edge for the 68 lane input pins of two lanes, and
as much for their 74 output pins. Both take every second track, the closest
that the pin plan allows, so the next channel that the pitch allows
(6.48 um) would hold neither group.

The lane inputs of u_lane4 cross the spine above the SRAM columns, where
2.16 um of rows remain below the margin region. In the first pass the
east column's lane inputs were padded for hold on estimated wires before
the long wire took its repeaters, and they came out at +8.8 ps of setup at
SS (``lane4_data[24]`` into u_lane4) with +51.5 ps of hold at FF and
+124 ps at SS. The closure pass therefore keeps a setup margin of 30 ps in
the top's repair from the clock tree on (SETUP_MARGIN in
flow/alunite_rc.mk).

Setup repair on placement removes no buffer in the derivative
(PLACE_REPAIR_OPTIONS), because in the top's first sign-off run it had
taken out the port buffer of ``axi_araddr[4]``. On the final layout
sign-off's partial run finds no port that meets logic without a buffer.

scan_clk runs 475 um from the south test pins to the core clock mux at the
north edge. The flow's timer, sign-off and flat timing place its mean
arrival, from which the shift-mode budgets count, up to 22 ps apart. An
input can then meet hold in shift mode at FF in the flow and miss it in
sign-off, as ``tx_data[17]`` did on the layout with the new test_mode tree
and placement repair (+14.7 ps and -0.6 ps). Hold is therefore repaired to
10 ps as at four windows, and on the 107 shift-mode transmit, AXI and scan
inputs to 25 ps more (SHIFT_INPUT_HOLD_MARGIN, read by flow/scenes.tcl).
The lane inputs are left out, since padding on them costs the east
column's functional setup. A repair of every path to 30 ps had taken the
top from 27,173 to 36,115 cells in the flow's count.

The table gives the worst slacks of the final layout (closure pass, commit
8ce10b2), from the flow's finish report, flat timing of the top with its
eight partitions, and sign-off's partial run of its placement, electrical
and slack checks, which times the partitions by their views. The rows of
the flow and of sign-off give the worse of the two modes.

=============================== ============ ============ ============ ============
Run                             Setup SS     Setup FF     Hold SS      Hold FF
                                (ps)         (ps)         (ps)         (ps)
=============================== ============ ============ ============ ============
flow, finish stage              +37.2        +240.0       +29.3        +10.1
flat timing, functional         +37.2        +240.0       +24.1        +9.8
flat timing, shift              +344.2       +564.8       +24.1        +9.8
sign-off, partial run           +44.5        +263.7       +28.5        +8.0
=============================== ============ ============ ============ ============

The top's worst setup path is now ``axi_awaddr[3]`` into u_axi_regs, at
+37.2 ps at SS in the flow and in flat timing. It passes 21 hold buffers,
and the AXI inputs are among those repaired to the larger shift-mode hold.
The east column's worst lane input, ``lane5_data[1]`` into u_lane5, has
+50.7 ps at SS.

4.5 Power grid and drop
-----------------------

The grid is that of section 1.5 with the strap pair at the east end of the
centre strip's rows, whose VDD strap is centred at x = 165.064 um, 0.5 um
inside the rows' end. The bump grid stays centred on the die with seven
columns and eleven rows, 39 VDD and 38 VSS bumps. Its outer bumps stand
38.5 um from the west and east edges and 37.9 um from the north and south
edges, against 19.5 and 9.5 um at four windows, so 18.3% of the die lies
outside the 40 um bump cells. The part in the north margin holds the core
clock mux and the transmit logic, and that in the south margin the AXI and
profile logic. The SRAMs are assumed to draw 14 x 4.0 + 2 x 7.0 = 70 mW,
against 54 mW, along columns 84.48 um longer.

The drop limits stay 1% in the partition and 2% at the top. The static drop
of the derivative is 1.50% at the top (VSS; 1.35% on VDD) and 0.57% in the
partition (VDD; 0.29% on VSS), from its sign-off runs on the final layouts,
the worst at the supply pins of the north partitions. Both stay within
their shares, so the bumps keep the 7 x 11 grid. Had either missed, the
bumps would have moved to a grid of 8 x 12 offset by half a pitch from the
die centre, whose outer bumps stand 18.5 um from the west and east edges
and 17.9 um from the north and south edges.

4.6 Clock tree
--------------

The core clock keeps the structure of the Alunite-RC clocking document,
section 1. The trunk runs 237.6 um from the core clock mux to the centre of
the partition pins, with three BUFx12 buffers, against about 209 um and two
buffers at four windows. The H-tree's branches are 95.04 um at level 1 and
47.52 um at level 2, and 30.24 um at level 3 as before, so the path from the
mux to a partition pin grows from about 362 um to 410.4 um. The table gives
the figures that ``make WINDOWS=6 clock-report`` measured on the flat,
routed and extracted final layout (closure pass, commit 8ce10b2) with its
eight partitions, as in the Alunite-RC clocking document, section 5.

=============================== ============ ============== ==============
Figure                          Target       SS             FF
=============================== ============ ============== ==============
core_clk insertion, latest      600 ps       518.6 ps       306.8 ps
core_clk skew, flat             100 ps       36.7 ps        27.4 ps
core_clk skew, one partition    80 ps        9.4 ps         11.0 ps
lane clock insertion, latest    350 ps       239.1 ps       136.2 ps
lane clock skew                 80 ps        1.9 ps         1.7 ps
=============================== ============ ============== ==============

The first pass gave 36.3 ps of core_clk skew in one partition and 84.0 ps
of lane_clk insertion in the partition. Both come from the flow's latency
report of the partition at SS, which takes each early arrival with the
early derate and each late one with the late derate, and 84.0 ps is the
latest such arrival at any lane_clk register. Neither compares with the
table, whose figures lie midway between early and late arrival.

The top's constraints take two figures from the partition's view (the
Alunite-RC clocking document, section 4), which ``make WINDOWS=6
sdc-figures`` holds to the derivative's view within 5 ps. The table gives
them at SS.

========================= ========== ========== ======================================
Figure                    Constraint View       Derivation
========================= ========== ========== ======================================
lane_clk insertion        76 ps      76.11 ps   mean at the 32 lane capture registers
scan_en bound to the pins 668 ps     667.67 ps  800 ps less 294.61 ps from the pin to
                                                a register with its setup, plus that
                                                register's 162.28 ps arc to lane_clk
========================= ========== ========== ======================================

The scan_en bound is an entry of its own for the derivative's partition in
the top's functional constraints. The first pass still used the revision
0x02 base's 675 ps.

The test_mode tree runs from the south test pins to the lane clock muxes at
the west edge, the core clock mux at the north edge and the partitions'
test_mode pins. Repaired with the 40% slew margin of the revision 0x02 base
on estimated wires, its routed nets in the taller die reached 332 to
342 ps at u_lane6's pin and at the lane 3 and lane 7 clock muxes in the
top's first sign-off run, against limits of 314 and 320 ps. The derivative
repairs the tree with a margin of 60% and also cuts its wires at 100 um
(TEST_MODE_SLEW_MARGIN and TEST_MODE_MAX_WIRE in flow/alunite_rc.mk),
because an INVx2 at the spine later drove 278 um of routed wire to the
lane 3 and lane 7 clock muxes at 330 ps. On the final layout sign-off's
partial run reads the worst slew at u_lane6's test_mode pin, 311.1 ps
against 314.2 ps at SS.

4.7 Spare cells
---------------

The partition keeps the 4 x 4 grid and the unit groups of section 3.1, 24
groups of 13 cells. Its 312 spare cells are 0.71% of its 44,107 cells,
against 0.99% at four windows. The fixes that the mix is sized for change a
field or a condition in control and status logic, and their size does not
grow with the window count, so one group still serves one such fix.

The top's groups must reach the lane input bands, west and east, as well as
the spine and the output bands. In the revision 0x02 base 43% of the top's
own cells lay more than 22 um from a group, the farthest 163.7 um away in a
west lane input band. The first pass kept the 3 x 6 grid, whose ten grid
groups stood over the spine and in the east column's bands. None stood in
the west column, since a west lane input band holds only 77 to 107 of the
22,819 cells placed at the top, less than a tenth of a bin's share. A grid
reaches those bands only if each lies whole in a bin small enough for its
cells to pass that tenth.

The closure pass divides the top into an 8 x 8 grid, whose groups stand in
three of the four west lane input bands. The top then holds 507 spare cells
in 39 groups, 31 from the grid and the 8 unit groups of section 3.1, 1.8%
of its 28,452 cells. The table gives the reach, measured as in section 3.1
by ``make WINDOWS=6 spare-reach`` (flow/spare_reach.py) on the final
layouts (closure pass, commit 8ce10b2).

=============== =========== ========== ========== ========== ==========
Level           Grid        Median     Within 22  Within 44  Farthest
=============== =========== ========== ========== ========== ==========
``rc_lane``     4 x 4       11.1 um    98%        100%       26.7 um
``alunite_rc``  3 x 6       22.3 um    49%        84%        196.6 um
``alunite_rc``  8 x 8       15.2 um    65%        96%        156.6 um
=============== =========== ========== ========== ========== ==========

The 3 x 6 row was measured the same way on the first pass's layout. The
changes after the top's first sign-off run left the reach of the 8 x 8
grid as it was. The farthest top cell lies at the west edge in the lane
input band between u_lane2 and u_lane3 (y about 143 um), for which no bin
of the grid qualifies.

5 Low-power build
=================

The low-power build (Alunite-RC specification, section 14) keeps the plan
of sections 1 to 3 and derives its outlines by the same rules from its own
netlists. Its partition is synthesized with clock gates and with the small
drive strengths that the other builds bar, so its cell area is 7% below the
revision 0x02 base's and its outline smaller than release 1.0's. The table
gives the figures that flow/floorplan.py wrote.

=============================== ================== ==================================
Figure                          Value              Derivation
=============================== ================== ==================================
cells of the netlist            29,222             synthesis, 41 clock gates
cell area                       3,853.3 um2        synthesis
scan swap                       +449.6 um2         6,168 flops to SDFH
tap cells                       +51.8 um2          every 25 um in every row
core                            102.816 x 68.580   61.8%
die                             105.408 x 70.740   7,456.6 um2, 6.4% below release 1.0
=============================== ================== ==================================

A first pass with the clock gates alone came to release 1.0's outline,
109.296 x 72.900 um, at 62.0%. The outline above was derived once the
small drive strengths had joined synthesis, and frozen at the build's
first full pass (run record 2026-12-26-lp-first-pass).

The top follows from two partitions, the spine of 12 SRAMs and 1.5:1, as
in section 1, and comes to 271.296 x 407.160 um (110,461.0 um2), with
channels of 9.18 um and margins of 49.14 um north and 47.52 um south. The
build's sign-off configurations carry die-area goals at both outlines,
7,457 um2 and 110,462 um2, until they join the specification's limits,
whose goals are release 1.0's.

Placement puts each clock gate among its registers, and the tree builder
builds each gate's subtree there. Each SRAM gate drives a leaf buffer
beside the SRAM's clock pin (clocking, section 6).
