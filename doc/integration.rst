.. ==========================================================================
.. integration.rst
.. Datasheet of Alunite-RC for the chip top
.. ==========================================================================

==============================
Alunite-RC integration
==============================

1 Block
=======

Alunite-RC removes the reflection of the transceiver's own transmit signal
from eight lanes of ADC samples (Alunite-RC specification, section 1). It
is handed to the chip top as one hard block, ``alunite_rc``, built in ASAP7
in two speed grades, 1.0 GHz and 1.1 GHz (Alunite-RC specification, section
10). The figures of this datasheet are those of the 1.0 GHz grade. Three
revisions of the function exist (Alunite-RC specification, section 11),
a six-window derivative of revision 0x03 and a low-power build of it. The
table below gives the build that carries each.

=============== ========= ======================================== ======================
Build           Revision  Layout                                   Command
=============== ========= ======================================== ======================
1.0 GHz         0x01      release 1.0                              ``make``
ECO 1           0x02      release 1.0 with the ECO's cells         ``make ECO=1``
1.1 GHz         0x01      release 1.1, re-closed (runs/README)     ``make GRADE=1100``
base 0x02       0x02      full flow at 1.0 GHz, with spare cells   ``make REV=2``
ECO 2           0x03      base 0x02, metal layers only             ``make ECO=2``
six windows     0x03      full flow at 1.0 GHz with WINDOWS = 6,   ``make WINDOWS=6``
                          with spare cells
low-power       0x03      full flow at 1.0 GHz with clock gates    ``make LOW_POWER=1``
                          and power recovery, with spare cells
=============== ========= ======================================== ======================

ECO 1 keeps the ports, pin shapes and order, outline, macros, power grid,
clock tree and the place of every kept cell of release 1.0, so a chip top
built on the release 1.0 abstract takes the ECO's views unchanged in
placement and routing. Its LEF equals release 1.0's, and its Liberty, GDS,
netlist and parasitics are new.

The revision 0x02 base is a new layout in the outline, pins, SRAM places
and clock structure of release 1.0. It carries spare cells in groups at both
levels (Alunite-RC floorplan, section 3), 312 in each partition and 234 in
the top's own logic, over the standard-cell area and beside the
configuration, status and AXI register logic. ECO 2 rewires some of them
and changes no cell, fill or pin, so the base's LEF serves it and only its
Liberty, GDS, netlist and parasitics are new.

The six-window derivative (Alunite-RC specification, section 13) is built
by the whole flow in outlines of its own (Alunite-RC floorplan, section 4),
with spare cells at both levels. Its ID register reads 0x414C0603, and the
window bus into each partition is 246 bits wide, 240 symbol bits and 6
valid bits. Its ports and budgets are those of section 4, at the positions
of its larger die, whose spine axis lies at x = 158.544 um. Its register map
is given in the Alunite-RC interface, section 7, where software written for
the four-window part is also told how to set windows 4 and 5.

The low-power build (Alunite-RC specification, section 14) carries the
function, ports, registers and budgets of revision 0x03 at four windows
(ID 0x414C0403) in outlines of its own, smaller than release 1.0's. Its
partition gates 1,174 register bits behind 41 clock gates and is built of
smaller drive strengths, and its top gates each SRAM's clock with the
SRAM's enable. Every gate opens while ``scan_en`` is high, so scan shift
is as in the other builds. At the workload sign-off measures 17.18 mW a
partition and 223.10 mW for the block, against 20.23 and 266.24 mW of the
revision 0x02 base; the SRAM figures rest on typical-only views. Its
partition's lane_clk insertion at the capture registers is 116 ps, and its
timing view bounds ``scan_en`` to 714 ps at the pins.

The block contains eight copies of the lane partition
``rc_lane`` and twelve SRAMs (sixteen in the six-window derivative), and
the chip top sees only the ports of
``alunite_rc`` (Alunite-RC interface, section 2). The partition's files are
handed off as well, because the top's layout, netlist and parasitics refer
to them.

The two levels are given below.

=============== ========= ================== =============== ============= ================== ==================
Level           Instances Die (um)           Die area (um2)  Signal layers Supply pins        Run
=============== ========= ================== =============== ============= ================== ==================
``alunite_rc``  1         279.072 x 419.040  116,942.3       M2 to M7      M9, under the      clean 6a2332b
                                                                           bumps
``rc_lane``     8         109.296 x 72.900   7,967.7         M2 to M6      M6 straps          clean 6a2332b
=============== ========= ================== =============== ============= ================== ==================

The six-window derivative's levels are given below, with the same layers
and supply pins.

=============== ========= ================== =============== ==================
Level           Instances Die (um)           Die area (um2)  Run
=============== ========= ================== =============== ==================
``alunite_rc``  1         317.088 x 475.740  150,851.4       closure w6
``rc_lane``     8         128.304 x 86.400   11,085.5        closure w6
=============== ========= ================== =============== ==================

The low-power build's levels are given below, with the same layers and
supply pins.

=============== ========= ================== =============== ==================
Level           Instances Die (um)           Die area (um2)  Run
=============== ========= ================== =============== ==================
``alunite_rc``  1         271.296 x 407.160  110,460.9       first pass lp
``rc_lane``     8         105.408 x 70.740   7,456.6         first pass lp
=============== ========= ================== =============== ==================

The instances of the top are listed below. Their positions are given in the
Alunite-RC floorplan, section 1.

======================================== ================== =====================================
Instance                                 Cell               Place
======================================== ================== =====================================
``u_lane0`` to ``u_lane3``               ``rc_lane``        west column, north to south, R0
``u_lane4`` to ``u_lane7``               ``rc_lane``        east column, north to south, MY
``g_window[w].u_readout.u_bank{0,1}``    fakeram_256x64     spine, window copies w = 0 to 3,
                                                            or 0 to 5 at six windows
``u_probe_readout.u_bank{0,1}``          fakeram_256x64     spine, below the window copies
``u_profile_store.u_bank{0,1}``          fakeram_256x128    spine, south end
======================================== ================== =====================================

Each SRAM is the instance ``u_ram`` inside the bank named above. The
derivative's final DEF holds 16 of them, 14 of fakeram_256x64 (12 in
``g_window[0]`` to ``g_window[5]`` and 2 in ``u_probe_readout``) and 2 of
fakeram_256x128 in ``u_profile_store``.

Every figure in this datasheet names the run that made it, by the short
name below.

================== ============================================== =====================================
Run                Content                                        Record
================== ============================================== =====================================
sign-off 9169875   both levels' sign-off runs, made with          runs/2026-12-25-release.rst
                   ``--record`` on the databases of commit
                   9169875 (SIGNOFF PASS, 27 checks passed in
                   the partition and 29 in the top), and the
                   project's own flat timing, clock, lane pin,
                   SDC figure, Gray and final layout checks on
                   the same databases
flag clear 1.0     both levels' sign-off runs with ``--release``  runs/2026-12-27-signoff-pass.rst
                   on the 1.0 GHz layouts of commit dffa1c4
                   (SIGNOFF PASS, 28 checks passed in the
                   partition and 30 in the top), and the
                   project's own clock and Gray checks on them
hand-off 1.0       ``make handoff`` at 1.0 GHz on the databases   runs/2026-12-25-handoff-spef.rst
                   and sign-off runs of release 1.0, whose
                   figures equal those of sign-off 9169875
closure w6         the final layouts of the six-window            runs/2026-12-26-w6-closure.rst
                   derivative's closure pass, ``make WINDOWS=6``
                   at commit 8ce10b2, and the project's flat
                   timing, clock, lane pin and SDC figure checks
                   on them
sign-off w6        both levels' sign-off runs of the derivative   runs/2026-12-26-release-3.0.rst
                   on the databases of closure w6, recorded at
                   commit cf89f97 and repeated by release 3.0
                   (SIGNOFF PASS at both levels)
first pass lp      the low-power build's frozen layouts, both     runs/2026-12-26-lp-first-pass.rst
                   levels' sign-off runs made with ``--record``
                   (SIGNOFF PASS, 27 and 29 checks passed), and
                   the project's own checks on them
clean 6a2332b      ``make signoff`` with ``--release`` on a clean runs/2026-12-27-clean-signoff.rst
                   checkout of commit 6a2332b, at 1.0 GHz
                   SIGNOFF PASS with 28 checks passed in the
                   partition and 30 in the top, on the layouts of
                   flag clear 1.0, the project's own checks in it
                   (lane pin timing with the fix of
                   runs/2026-12-27-lane-pin-check.rst), and
                   ``make handoff`` on the same checkout
================== ============================================== =====================================

2 Hand-off files
================

``make handoff`` writes a package for each level of each build, into
build/handoff/LEVEL/ for 1.0 GHz, build/eco1/handoff/LEVEL/ for ECO 1,
build/1100/handoff/LEVEL/ for 1.1 GHz, build/rev2/handoff/LEVEL/ for the
revision 0x02 base, build/eco2/handoff/LEVEL/ for ECO 2,
build/lp/handoff/LEVEL/ for the low-power build and
build/w6/handoff/LEVEL/ for the six-window derivative, where LEVEL is
``alunite_rc`` or ``rc_lane``. ``make GRADE=1100 handoff``, ``make REV=2
handoff``, ``make ECO=2 handoff`` or ``make WINDOWS=6 handoff`` writes the
packages of one build. The table lists the files of a package.

============================== ============================================= ==========================
File                           Content                                       Corner or mode
============================== ============================================= ==========================
LEVEL.gds                      layout, merged with the kit's cell layouts
                               (the top's contains the partition's)
LEVEL.lef                      abstract view with outline, pins and
                               blockages
LEVEL_slow.lib                 timing view, functional mode                  SS, 0.63 V, 100 C
LEVEL_typical.lib              timing view, functional mode                  TT, 0.70 V, 25 C
LEVEL_fast.lib                 timing view, functional mode                  FF, 0.77 V, 0 C
LEVEL_shift_slow.lib           timing view, shift mode                       SS
LEVEL_shift_typical.lib        timing view, shift mode                       TT
LEVEL_shift_fast.lib           timing view, shift mode                       FF
LEVEL.v                        final netlist with the scan chains (the
                               top's instantiates ``rc_lane`` and the
                               SRAMs as cells)
LEVEL_slow.spef                parasitics of the final layout, as sign-off   SS
                               extracted and timed them
LEVEL_typical.spef             the same, for the typical corner              TT
LEVEL_fast.spef                the same, for the fast corner                 FF
LEVEL_func.sdc                 constraints, written out by the timing tool   functional mode
LEVEL_shift.sdc                constraints, written out by the timing tool   shift mode
readback_MODE.rpt              read-back of the SDC of each mode in a
                               session of its own, against sign-off's slack
MANIFEST.txt                   grade, clock period, commit, and the size,
                               checksum and source of every file
============================== ============================================= ==========================

The two SDC files of a level are written by the timing tool once the
project's constraints have been read on the final layout and the SS
parasitics. They stand alone, need none of the project's scripts, and time
every register with the kit's libraries as shipped. The kit's ICG cells
pass no clock edge in OpenSTA while their test enable is held at 1, so the
shift SDC of the top sets test_mode on the loads of its buffer tree and
leaves the cfg_clk gate's test enable free, and takes the test enable of
every gate that scan_en holds high as 0, in the top and in the low-power
partition. The functional SDC of the top gives the lane inputs' minimum
delay on the virtual clocks lane0_pin_clk to lane7_pin_clk, whose edge is
that at the laneK_clk pin, and their maximum on laneK_clk with the driver
of the partition's lane_clk pin as reference pin (section 8).

The parasitics are copied from the level's sign-off run, one file for each
corner. They come from sign-off's own extraction (OpenROAD's RC extraction
with the kit's rules and with the via resistances that sign-off sets on the
cut layers V1 to V9, 6.3 to 17.2 ohm). The kit has one set of RC rules, so
the three files hold the same values. The Liberty views were written on the
flow's own extraction, and the top's sign-off run read the partition's
views as they are. On the 24,373 nets of the top that both extractions
hold, sign-off's has 5.6% less wire capacitance, and the top's two worst
data paths are 7.3 and 13.0 ps faster at SS on it (hand-off 1.0).

Each SDC is read back alone on the package's netlist and SS parasitics,
with the kit's libraries as shipped, and its worst slack must lie within 2%
of the period of the slack of the build's sign-off run. The packages of
every build were built again on the layouts of the flag clear pass and
read back, every slack within 0.20 ps of sign-off's
(runs/2026-12-27-signoff-pass.rst), and once more on the clean checkout
of commit 6a2332b, with the same result (runs/2026-12-27-clean-signoff.rst). The read-back of the low-power
packages is given below, with sign-off's slack in brackets
(runs/2026-12-27-flag-clear.rst).
The top's worst functional path is a lane input, ``lane5_data[23]`` into
``u_lane5``, in both.

=============== ====== ====================== ====================== ==================
Level           Mode   Setup at SS (ps)       Hold at SS (ps)        Run
=============== ====== ====================== ====================== ==================
``rc_lane``     func   +30.63 (+30.63)        +24.70 (+24.70)        hand-off, low-power
``rc_lane``     shift  +558.68 (+558.66)      +24.70 (+24.70)        hand-off, low-power
``alunite_rc``  func   +28.30 (+28.30)        +16.56 (+16.56)        hand-off, low-power
``alunite_rc``  shift  +284.48 (+284.48)      +21.43 (+21.43)        hand-off, low-power
=============== ====== ====================== ====================== ==================

Two reports go with the files. The Gray bus report is made for each grade,
and a package holds the one of its grade (runs/gray_report_1100.rst at
1.1 GHz, runs/gray_report_eco1.rst for ECO 1). The 20-reset report and this
datasheet serve every build. The report was run on revision 0x01, and
revisions 0x02 and 0x03 change no latency, alignment or reset behaviour. Their
results at 1.0 GHz are given below.

================== ================================================ ============================ ==================
Report             Content                                          Result                       Run
================== ================================================ ============================ ==================
Gray bus report    spread and delay of every elastic buffer's Gray  spread 47.3 ps (limit 200),  flag clear 1.0,
                   write pointer, partition and flat top, SS and    delay 81.0 ps (limit 800),   runs/gray_report.rst
                   FF                                               flat top at SS
20-reset report    latency after each of 20 core resets with        13 cycles at every reset,    clean 6a2332b,
                   random lane phases and skews                     spread 0 (limit 1 cycle)     runs/reset_report.rst
================== ================================================ ============================ ==================

3 Clocks
========

The chip top drives ``core_clk``, the eight lane clocks and ``scan_clk``,
and receives ``axi_aclk``. The clocks are given below.

============== ================ ========= ===================================================
Clock          Pin              Period    Source and relation
============== ================ ========= ===================================================
core_clk       in, north, M3    1.0 ns    reference, through the core clock mux below the pin
laneK_clk      in, west, M4     1.0 ns    recovered clock of lane K, frequency-locked to
                                          core_clk, of any phase to it and to the others
cfg_clk        none             2.0 ns    core_clk through a clock gate, rising with core_clk
                                          at edges r + 4, r + 6 and so on (section 5)
axi_aclk       out, south, M3   2.0 ns    cfg_clk forwarded to the AXI master, high for
                                          0.5 ns
scan_clk       in, south, M3    10 ns     shift only, selected at every clock root by
                                          ``test_mode``
============== ================ ========= ===================================================

The block balances its trees. The chip tree must deliver core_clk to the
block's pin earlier than to the chip's registers, by the mean insertion of
the top's registers given below, so that both are clocked together. The
port budgets of section 4 count from that mean arrival, and with the
balance they count from the chip's edge. A lane clock travels beside its
data inside the block, and the elastic buffers take up its phase. The lane
clocks therefore need no balance against core_clk.

The insertion from the clock pin to the registers is given below, earliest
to latest, midway between the early and the late arrival of each register.
The means of core_clk and scan_clk at the top's registers are the sign-off
run's own clock arrival figures. The other figures come from the project's
clock report and from the top's timing views.

===================== ============================ ============================ ============================ ===================
Clock                 Reaches                      SS (ps)                      FF (ps)                      Run
===================== ============================ ============================ ============================ ===================
core_clk              every register and SRAM of   427.8 to 451.2, mean 435.6   244.5 to 262.4, mean 252.8   flag clear 1.0
                      the flat block
core_clk              the top's registers, which   mean 447.4                   mean 259.2                   flag clear 1.0
                      the port budgets count from
laneK_clk, K = 0 to 3 lane K's registers           183.0 to 191.3               99.7 to 105.4                flag clear 1.0
laneK_clk, K = 4 to 7 lane K's registers           214.7 to 232.5               119.8 to 129.4               flag clear 1.0
cfg_clk               the top's cfg_clk registers  440.4 to 442.3, mean 441.5   254.1 to 257.1, mean 255.9   flag clear 1.0
axi_aclk              its pin, from the core_clk   534.2 to 551.6               311.2 to 320.3               clean 6a2332b,
                      pin, rising, 40 ps slew,                                                               top's timing views
                      11.5 fF
scan_clk              the top's registers, shift   mean 1,107                   mean 584.6                   flag clear 1.0
===================== ============================ ============================ ============================ ===================

In the six-window derivative the means of core_clk at the top's registers,
from which its port budgets count, are 502.1 ps at SS and
293.9 ps at FF (make clock-report, closure w6). Its clock insertion and skew
are given in the Alunite-RC floorplan, section 4.6 (closure w6).

The Liberty views give the shortest and longest clock tree path of every
clock pin as a function of its slew. The clock uncertainty assumed inside
the block is given below. Cell and wire delays are derated by 5% early and
late.

============================== ============= ============
Clock                          Setup (ps)    Hold (ps)
============================== ============= ============
core_clk, cfg_clk, axi_aclk    30            8
laneK_clk                      40            8
scan_clk                       30            8
============================== ============= ============

4 Ports
=======

Every port group has its own edge, layer and span, as the table below
shows. The positions count from the spine axis, x = 139.536 um. A budget is
the part of the cycle that lies outside the block. For an input it is the
delay from the clock edge to the data at the pin. For an output it is the
delay from the pin to the capturing register, with its setup time (max) or
hold time (min). Every input is taken as driven by a BUFx4_ASAP7_75t_L, and
every output as loaded with 10 fF.

================================ =========== ================================= ========================== =============
Ports                            Edge, layer Span                              Counted from               Budget max,
                                                                                                          min (ps)
================================ =========== ================================= ========================== =============
``laneK_clk``, ``laneK_rst_n``   west, M4    channel north of partition row    clock and reset
                                             K mod 4, first of lane K's group
``laneK_data``, ``laneK_mark``   west, M4    after them, lane K mod 4 ahead    ``laneK_clk`` edge at its  450, 0
                                             of lane K mod 4 + 4               pin
``out_valid[K]``, ``out_data``   east, M4    channel south of partition row    mean core_clk arrival at   550, 0
                                             K mod 4, ``out_valid[K]`` ahead   the top's registers
                                             of lane K's 36 bits
``core_clk``                     north, M3   on the spine axis                 clock
``core_rst_n``                   north, M3   1 to 2 um west of the axis        reset
``tx_valid``, ``tx_data``        north, M3   1 to 13 um east of the axis       mean core_clk arrival at   500, 0
                                                                               the top's registers
``axi_aclk``                     south, M3   within 20 um of the axis          forwarded clock
other ``axi_*``                  south, M3   within 20 um of the axis          ``axi_aclk`` edge at its   900, 0
                                                                               pin
test ports                       south, M3   22 to 50 um west of the axis,     section 6
                                             ``scan_en`` and ``test_mode``
                                             nearest the axis
================================ =========== ================================= ========================== =============

The block's worst slacks in functional mode are given below.

======================================= ====================== ====================== ==================
Check                                   Setup SS, FF (ps)      Hold SS, FF (ps)       Run
======================================= ====================== ====================== ==================
top, partitions by their views          +58.9, +243.6          +24.2, +5.9            clean 6a2332b
flat, top and eight partitions          +41.7, +256.0          +22.0, +10.0           clean 6a2332b
lane pins, from the ``laneK_clk`` pin   +315.1, +407.9         +32.8, +10.6           clean 6a2332b
======================================= ====================== ====================== ==================

The six-window derivative's worst slacks in functional mode are given
below.

======================================= ====================== ====================== ==================
Check                                   Setup SS, FF (ps)      Hold SS, FF (ps)       Run
======================================= ====================== ====================== ==================
top, partitions by their views          +44.5 (worst)          +8.0 (worst)           sign-off w6
flat, top and eight partitions          +37.2, +240.0          +24.1, +9.8            closure w6
lane pins, from the ``laneK_clk`` pin   +290.7, +407.0         +35.5, +10.8           closure w6
======================================= ====================== ====================== ==================

5 Resets
========

Both resets assert asynchronously and are released through two-stage
synchronizers (Alunite-RC specification, section 7.2). The clocks must run
while a reset is held, because most registers are reset synchronously. The
core and lane resets may be asserted in any order, together or alone. After
a core reset the lanes are aligned once all eight report a marker
position, which needs every lane clock running and carrying markers. ``test_mode``
high holds every synchronized reset inactive.

The table gives each reset's minimum length and reach.

=============== ===================== ======================= =================================================
Reset           Minimum length        Pin to synchronizer     Resets
=============== ===================== ======================= =================================================
``core_rst_n``  16 core_clk cycles    800 ps, no hold check   core and cfg domains of the top and of every
                                                              partition, but not the SRAM contents
``laneK_rst_n`` 16 laneK_clk cycles   800 ps, no hold check   lane K's capture registers and the write side
                                                              of its elastic buffer
=============== ===================== ======================= =================================================

Core edges are counted from edge r, the core_clk edge that follows the rise
of ``core_rst_n`` by at least 100 ps. The table gives the first edge at
which each port takes part in a transfer.

================================ ========================== ====================================================
Ports                            First edge                 Note
================================ ========================== ====================================================
``tx_valid``, ``tx_data``        r + 3                      first word taken into the transmit history
AXI write and read requests      r + 10, a cfg_clk edge     ``axi_awready``, ``axi_wready`` and
                                                            ``axi_arready`` are low before it
AXI outputs                      low from the second        known from r + 6 in four-state simulation
                                 cfg_clk edge of the reset
``laneK_data``, ``laneK_mark``   laneK_clk edge l + 5       l is the first laneK_clk edge at which the lane's
                                                            synchronizer sees ``laneK_rst_n`` high (read from
                                                            the lane capture RTL, not checked by the testbench)
``out_valid[K]``                 after alignment            once all eight lanes report a position after a
                                                            core reset, or against the kept target after a
                                                            lane reset. It comes within 110 core cycles of
                                                            edge r, of edge l, or of output word w + 16 of a
                                                            REALIGN, once the lane's markers arrive
================================ ========================== ====================================================

The partitions leave reset together, since the top launches their
``core_rst_n`` high at edge r + 3. From edge r + 4 cfg_clk rises at every
second core edge. Before that it keeps its own phase, and the cycle that
ends at r + 4 may last three core cycles.

The latency after each of 20 core resets is given by the 20-reset report
of section 2. The four-state reset simulation checks the outputs in and
after reset, with the result below.

================================== ======================================== ==================
Check                              Result                                   Run
================================== ======================================== ==================
four-state reset simulation        passed on the RTL and on the top's       clean 6a2332b
                                   netlist, after a first and a second
                                   reset
================================== ======================================== ==================

6 Test
======

The block is tested by scan shift alone. ``test_mode`` high selects
``scan_clk`` at every clock root, holds the synchronized resets inactive
and holds the cfg_clk gate open. ``scan_en`` is high throughout shift. The
kit's scan flops shift through an inverting output, and a chain can
therefore invert the data that it shifts. Only shift mode is constrained and signed off.
Capture mode is neither timed nor signed off, and no fault list or pattern
set exists.

The chains are listed below.

================================ ============ ================= ============ ============ ==================
Chain                            Level        Clock in function Flops        Inversion    Run
================================ ============ ================= ============ ============ ==================
2K, K = 0 to 7                   ``u_laneK``  laneK_clk         299          odd          clean 6a2332b
2K + 1, K = 0 to 7               ``u_laneK``  core_clk          5,869        odd          clean 6a2332b
16 to 18                         top          core_clk          1,087 each   odd          clean 6a2332b
19                               top          core_clk          1,088        even         clean 6a2332b
all 20 chains                    both                           53,693                    clean 6a2332b
synchronizer stages, no chain    both                           100                       clean 6a2332b
================================ ============ ================= ============ ============ ==================

The SRAMs and the cfg_clk gate are on no chain. The test ports are used as
given below.

================== ============================================ ==========================================
Port               Functional mode                              Shift mode, budget max, min
================== ============================================ ==========================================
``test_mode``      held low                                     held high
``scan_en``        held low, bounded to 800 ps from the pin to  held high
                   every flop, with no hold check
``scan_in[19:0]``  static, bounded as ``scan_en``               in 3,000 ps, 0 ps
``scan_out[19:0]`` no meaning, timed as slow pins at 100 ps     out 3,000 ps, 0 ps
                   for the lane clock chains and 300 ps for
                   the core_clk chains
``scan_clk``       reaches the clock muxes alone, timed as a    100 MHz
                   slow pin at 300 ps
other ports        as in section 4                              in and out 3,000 ps, 0 ps
================== ============================================ ==========================================

In shift mode every budget counts from the mean arrival of ``scan_clk`` at
the top's registers. The lane registers are clocked about 120 ps ahead of
the top's registers at SS and about 50 ps ahead at FF, on the routed layout
of sign-off 9169875 (Alunite-RC clocking, section 3). The shift results are
given below.

======================================= ============================================ ==================
Check                                   Result                                       Run
======================================= ============================================ ==================
flat setup slack, shift                 +485.1 ps at SS, +636.4 ps at FF             clean 6a2332b
flat hold slack, shift                  +22.0 ps at SS, +10.0 ps at FF               clean 6a2332b
scan shift simulation                   passed on both final netlists, every chain   clean 6a2332b
======================================= ============================================ ==================

In the six-window derivative flat timing in shift mode reads +344.2 ps of
setup at SS and +564.8 ps at FF, and +24.1 ps and +9.8 ps of hold
(closure w6). Its shift-mode transmit, AXI and scan inputs are repaired to
25 ps more hold than the other paths, since the flow's timer, sign-off
and flat timing place the mean scan_clk arrival up to 22 ps apart in its
taller die (Alunite-RC floorplan, section 4.4).

7 Power
=======

The supply enters the top at bumps on M9, and the grid runs from M1 to M9.
M8 and M9 carry power alone. The partition's grid ends in M6 straps,
which the top reaches from its M7 straps. The bumps are described below.

============================== ==============================================================
Item                           Value
============================== ==============================================================
bump grid                      40 um pitch from the die centre, VDD and VSS alternating like
                               a chessboard
bumps                          39 VDD, 38 VSS
pad                            16 um, over two M9 straps of its net, which are the top's
                               supply pins
M8 and M9 mesh                 1.8 um straps at an 8 um pitch
supply, typical                0.70 V
============================== ==============================================================

The static drop from a bump to a cell of a partition is shared between the
two levels, as the table shows with the power and the drop at the
testbench's workload.

====================== ================ ===================== ========== ==================
Level                  Power            Static drop           Share      Run
====================== ================ ===================== ========== ==================
``rc_lane``, each      20.9 mW          0.37% (2.6 mV)        1%         clean 6a2332b
``alunite_rc``, whole  271.6 mW         1.42% (10.0 mV)       2%         clean 6a2332b
bump to partition cell                  1.79%, the sum        3%         clean 6a2332b
====================== ================ ===================== ========== ==================

The top's power counts each partition at the figure of its own run
(runs/2026-12-25-alunite_rc-ir.rst), and each SRAM at the power that the
top's sign-off limits assume, given below.

================== ======== ============== ============
SRAM               Count    Power each     Power, all
================== ======== ============== ============
fakeram_256x64     10       4 mW           40 mW
fakeram_256x128    2        7 mW           14 mW
================== ======== ============== ============

The six-window derivative carries 14 fakeram_256x64 and 2 fakeram_256x128,
70 mW in all at the same figures. Its bump grid keeps 7 x 11 bumps centred
on its die (Alunite-RC floorplan, section 4.5). The table gives its power
and drop.

====================== ======================== ========================== ========== ==================
Level                  Power                    Static drop                Share      Run
====================== ======================== ========================== ========== ==================
``rc_lane``, each      28.6 mW                  0.57% VDD, 0.29% VSS       1%         sign-off w6
``alunite_rc``, whole  366.0 mW                 1.35% VDD, 1.50% VSS       2%         sign-off w6
====================== ======================== ========================== ========== ==================

8 Estimates and limits
======================

Part of the hand-off rests on estimates, which the table lists.

========================== ============================================================ ==================
Item                       Estimate or limit                                            Run
========================== ============================================================ ==================
SRAM timing                typical-only views of both SRAMs, read at SS and FF with
                           10% derates in place of 5%
SRAM power                 the figures of section 7, which the top's power and drop
                           rest on
SRAM layout                none in the kit, and the SRAMs are empty cells in the GDS
parasitics                 one set of RC rules for all corners, so the three SPEF
                           files of a package hold the same extraction
DRC                        on the windows that sign-off draws, 36 of 88 in the          clean 6a2332b
                           partition and 236 of 1,176 in the top
antenna                    not checked, since the kit's technology LEF has no antenna
                           rule
top timing                 sign-off times the top through the partition's views, and
                           the flat timing of section 4 is the project's own check
lane input budget          the top's SDC counts it from the clock arrival at the driver sign-off, flow,
                           of the partition's lane_clk pin, plus the partition's        flat timing and
                           lane_clk insertion at SS (76 ps at both grades, measured     read-back
                           74.8 and 77.0 ps, 76.11 ps in the six-window derivative
                           and 116.35 ps in the low-power build); the hold budget
                           counts from the laneK_clk pin's edge, on the virtual
                           clock laneK_pin_clk, since the timer keeps one
                           reference pin for each port and clock
``scan_en`` bound          the top bounds ``scan_en`` to the partitions' pins at 800 ps sdc-figures at
                           less the partition's delay from its pin to a register with   each grade
                           its setup, plus that register's arc: 702 ps at 1.0 GHz (800
                           less 287 plus 190), 694 ps at 1.1 GHz, 668 ps in the
                           six-window derivative (800 less 294.6 plus 162.3) and
                           714 ps in the low-power build, whose worst arc is at a
                           word gate's test enable on lane_clk
========================== ============================================================ ==================

``make sdc-figures`` holds the two SDC figures taken from the partition to
the partition's current view, and fails if either differs from it by more
than 5 ps. The following remain open:

- capture-mode constraints, timing and test patterns
- SRAM views at SS and FF, their power and their layouts
- a second set of RC rules for the fast corner
- DRC over the whole die
