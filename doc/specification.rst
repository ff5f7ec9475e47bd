.. ==========================================================================
.. specification.rst
.. Alunite-RC reflection canceler specification
.. ==========================================================================

===================================
Alunite-RC specification
===================================

1 Design
========

Alunite-RC is the receive front block of a 25G single-fiber coherent-lite
transceiver DSP. It removes the reflection of the block's own transmit signal
from the received samples. Eight lanes of ADC samples arrive on their own
recovered clocks. Each lane is moved into core_clk by an elastic buffer,
aligned to the others by markers, and reduced by an estimate of the
reflection. The estimate is a sparse FIR over the transmitted PAM4 symbols,
read from a 4,096-symbol transmit history at WINDOWS programmable delays.
Each lane adapts its own taps by sign-error LMS. One more history copy, the
probe, sweeps the delays, and the reflection magnitude at each symbol delay
is kept in a delay-profile store that software reads to place the windows.

The block is built in ASAP7 at 1.0 GHz, with a 1.1 GHz grade (section 10),
and signed off at SS (0.63 V, 100 C) and FF. It is hierarchical: one lane
partition, ``rc_lane``, placed eight times, and the top, ``alunite_rc``,
which holds the SRAMs, the shared logic and the partitions. Ports and registers are given in the Alunite-RC
interface document. This document gives the function, the arithmetic and the
timing that the reference model and the testbench follow.

2 Parameters and figures
========================

The figures below are used throughout. WINDOWS is a parameter of both levels
with the same default.

============================ ========== ==================================================
Figure                       Value      Note
============================ ========== ==================================================
WINDOWS                      4          accepted 3 to 6
samples per lane and cycle   4          7 bits each
symbols per cycle            4          per tributary, 4 tributaries
history span                 4,096      symbols, 512 words of 64 bits per copy
history copies               WINDOWS+1  the windows and the probe
window delay range           0 to 3999  symbols; larger values make the window invalid
reference offset D0          128        symbols between the sample and delay 0
marker period P              128        samples
deskew range                 0 to 71    samples
alignment margin             16         samples
LMS loop                     10         cycles from error to updated estimate
tap accumulator              28         bits, signed
coefficient                  12         bits, accumulator bits [27:16]
output sample                9          bits, signed, saturated
gap record                   4          runs
============================ ========== ==================================================

3 Arithmetic
============

3.1 Sample and symbol time
--------------------------

Core edges are numbered from the edge at which the core reset is released
(edge r of the Alunite-RC interface, section 3), which is edge 0. Output
word t is the word that ``out_data`` launches at core edge t. Its sample j
has sample index n = 4t + j. The transmit word taken from
``tx_data`` at edge c holds the symbols with index 4c + s, s = 0 to 3.

For a window with delay d, output word t uses the five symbols

    m_i = 4t - 128 - d - 1 + i,   i = 0 to 4.

Sample j uses symbol m_(j+1) for tap 0 and m_j for tap 1, that is the
symbols with index n - 128 - d - k for taps k = 0 and 1. The physical
reflection delay covered by the window is therefore 128 + d and 129 + d
symbols.

3.2 Estimate and cancelation
----------------------------

Let L(b) be the level of a 2-bit code (Alunite-RC interface, section 2.2),
and sym_q(m) the code of tributary q in symbol m. Each lane has
WINDOWS x 2 x 4 taps. The tap of window w, tap k and tributary q has index
8w + 4k + q and a 28-bit accumulator a; its coefficient is c = a >> 16
(arithmetic shift, 12 bits signed).

For sample j of output word t:

    est_j = sum over valid windows w, k = 0..1, q = 0..3 of
            c(w, k, q) * L(sym_q(n - 128 - d_w - k))

    e_j   = sat9( floor((64 * x_j - est_j + 8) / 16) )

where x_j is the received 7-bit sample, sat9 clamps to -256 to 255 in
revision 0x01 and to -255 to 255 in revision 0x02 (section 11), and the
coefficients are those in force for word t (3.3). 64 x_j is the sample
scaled to the 9-bit output and given 4 fractional bits. ``out_data`` carries
e_j when the lane is aligned, else zero.

3.3 LMS update
--------------

For an output word t in which the lane is aligned and LMS_EN is in force,
each tap of every window that is valid for word t gets

    g(w, k, q) = sum over j = 0..3 of sgn(e_j) * L(sym_q(n - 128 - d_w - k))

    a <- sat28(a + g * 2^MU)

with sgn(0) = 0 and sat28 clamping to -2^27 to 2^27 - 1. The clamp is
detected from the carries into and out of bit 27. The update from word t is
in force for the estimate of word t + 10 and later, and not for word t + 9.
So the coefficient of word t' reflects exactly the updates of words up to
t' - 10, applied in order. Taps of a window that is invalid for word t, and
every tap of a lane that is not aligned, hold. TAP_CLEAR and a core reset set
every accumulator to zero.

3.4 Window validity
-------------------

Window w is valid for output word t when all of these hold:

- its delay d_w is 3999 or less;
- word t is not in the outage that follows a write to WIN_DELAY w (interface,
  section 4.2);
- each of its five symbols m_0 to m_4 was taken at an edge c with
  ``tx_valid`` high, at or after the history start c_h, and not inside a
  recorded gap run.

The history start c_h is the first edge at which ``tx_data`` is taken after a
core reset. A gap run is a maximal run of taking edges with ``tx_valid``
low. The gap record holds four runs. When a run starts at edge c, it takes an
entry that is free or whose run ended before edge c - 1040. If no entry is
available, the record overflows: it is cleared and c_h moves to the first
edge after this run with ``tx_valid`` high. No window can reach a run that
ended 1040 edges earlier, since the deepest symbol of a word lies 1032
cycles before it.

A run has ended before edge c - 1040 when its last idle edge is at or before
edge c - 1041. Output word t is judged against the history start and the
gap record as they stand after edge t - 32, at which the newest symbol of a
window at delay 0 is taken.

A window that is invalid contributes zero to the estimate and its taps hold.

3.5 Probe and delay profile
---------------------------

During a sweep the probe window is set to delay p. For each output word t
in the accumulating part of a dwell, in which the lane is aligned and the
probe window is valid (by the rules of section 3.4 with p for d_w, without
the outage), each lane adds

    corr_q <- corr_q + x_0 * L(sym_q(4t - 128 - p))

for q = 0 to 3. x_0 is the received sample 0 before cancelation, so the
profile shows the reflection whether or not a window cancels it. At the end
of the dwell the lane reports::

    mag = |corr_0| + |corr_1| + |corr_2| + |corr_3|

and clears its sums. Every L is odd, so the four sums share the parity of
the sum of the samples and mag is always even. The lane therefore reports
mag / 2 on 22 bits. The top adds the eight lanes' values, doubles the sum
and stores min(65535, sum >> SHIFT) as the profile entry for delay p.

A sweep covers 8 x (PROBE_COUNT + 1) delays from PROBE_START, modulo 4096.
With GO completing at edge w and D = 2^DWELL_LOG2, step i probes delay
PROBE_START + i. Its first 32 output words, from w + 16 + i x (32 + D), are
settling and not accumulated; the next D words are. Entries are written a
profile word (8 delays) at a time, after the last dwell of that word. Each
profile word is written within 64 cycles after its last accumulated word.
BUSY is
set from the GO until the last word is written, within 64 cycles after the
last accumulated word.

4 Lane partition
================

4.1 Units
---------

The units below are listed in data-flow order.

================== ============= ===============================================
Unit               Clock         Function
================== ============= ===============================================
lane capture       lane_clk      registers data and marker at the pins
elastic buffer     lane_clk to   8 words of 32 bits, Gray write pointer through a
                   core_clk      two-stage synchronizer
deskew             core_clk      marker search, position, delay 0 to 71 samples
FIR                core_clk      WINDOWS x 2 x 4 taps for 4 samples, adder tree
cancel             core_clk      scaled sample minus estimate, saturated
LMS                core_clk      sign-error update, 28-bit saturating accumulate
probe correlator   core_clk      decimated correlation of sample 0
status             core_clk      buffer and marker flags, tap readback
================== ============= ===============================================

4.2 Elastic buffer
------------------

The capture registers write one 32-bit word (28 data and 4 marker bits) each
lane cycle into an 8-word buffer. The 4-bit Gray write pointer crosses into
core_clk through a two-stage synchronizer. Reading starts once the
synchronized fill reaches 2, which is a true fill of 4 to 5 and leaves three
words of margin each way. The reader then takes one word every core cycle and
never stalls or recenters, since the lane latency must stay fixed. The
synchronized fill is only monitored. It is taken as a signed 4-bit number,
and one flag pulse is raised, while the lane is active and reading, when it
leaves 0 to 5: overflow at 6 or 7, underflow below 0. The synchronized fill
lags the true fill, so the underflow flag rises after 2 to 3 words of late
drift and the overflow flag after 3 to 4 words of early drift, one word of
drift before a sample is lost. Beyond that the lane's samples are wrong until
a lane reset restarts its buffer. After a core reset alone the read pointer
restarts from the synchronized write pointer. The lane clock is
frequency-locked to core_clk, so the fill drifts only with phase wander.

4.3 Deskew and alignment
------------------------

A lane reports a position once it has seen two markers 128 samples apart.
A marker elsewhere while the second one is awaited restarts the search from
it. The position is the sample index, modulo 128, at which the marker would
leave ``out_data`` with a deskew delay of zero. Once the position is valid,
each word that disagrees with it (a marker missing where one is due, or a
marker elsewhere) raises the marker error flag, and the position is kept.
The first word after a lane reset is the cleared capture register, with no
marker.

The top's alignment unit takes the positions p_k and computes

    diff_k  = ((p_k - p_r + 63) mod 128) - 63      in (-64, 64]
    target  = (p_r + max_k diff_k + 16) mod 128
    delay_k = (target - p_k) mod 128

with r the reference lane (lane 0, or at REALIGN the lowest active lane with
a position). Lanes with a delay above 71 get an alignment error and stay
invalid. The first target after a core reset is computed when all eight lanes
report a position. A lane that reports later, after its own reset, gets its
delay against the retained target and does not move the others. A lane
reset clears the lane's alignment error, so its next position is judged
against the target again. A REALIGN while no lane is active waits until a
lane reports.

The margin of 16 samples covers three words of buffer drift and one word of
synchronizer phase. A lane whose clock phase drifts by up to three words and
that is then reset alone comes back at most 16 samples away from its old
position, so its delay stays within 0 to 71. The deskew range is 32 samples
of skew, 4 of buffer phase, the 16-sample margin and 16 of drift and rejoin,
rounded up to whole words: 0 to 71.

The deskew delay is a word delay of 0 to 17 words and a rotation of 0 to 3
samples. When a load and a drop arrive with the same word, the drop wins. A
load is ignored while the lane is not active. After deskew, every lane's marker leaves at the target position, so
the lanes leave aligned.

4.4 FIR, cancel and LMS pipeline
--------------------------------

The window bus reaches the partition nine cycles before its output word
leaves ``out_data`` (interface, section 6.1). Each term selects c or 3c and
negates it by the code of its symbol, and the 8 x WINDOWS terms of a sample
are summed in a pipelined adder tree. The 3c values are kept beside the tap
registers, so that the select is the only logic ahead of the tree. A window
register stage ahead of the select holds the symbols and one live flag per
sample and window (valid and not cleared), so the clear does not fan out in
front of the select. The
scaled sample meets the estimate in the cancel stage, one register before the
partition's output register.

The update loop takes exactly 10 cycles from the error of word t to the
estimate of word t + 10. The symbols of each window are delayed to meet the
error of their word. The sum of the four sgn(e) x level products and the
shift by MU are done in one stage, the 28-bit saturating add in the next,
beside the tap register. The remaining cycles, among them a second sign
register, are padding that makes the loop exactly 10.

4.5 Probe correlator
--------------------

The correlator uses one symbol of the probe window (m_1), which is all that
the top sends of it. It adds x_0 x L(symbol) for the four tributaries into four
21-bit sums over a dwell of up to 4,096 words, and reports their magnitude
at ``probe_dump``, launching ``probe_ready`` 11 cycles after the top
launches ``probe_dump``. A dump reports and clears the sums whether or not
the lane is aligned; words of a lane that is not aligned add nothing. It uses one sample of four, so it costs four select
stages and four adders per lane.

5 Top
=====

5.1 Units
---------

================== ============== ===============================================
Unit               Clock          Function
================== ============== ===============================================
clocks and resets  all            clock muxes under ``test_mode``, cfg_clk gate,
                                  reset synchronizers
history write      core_clk       two transmit words to a 64-bit word, written to
                                  every copy; history start and gap record
window readout     core_clk       one per copy, slot schedule, 3-word aligner,
                                  5 symbols and a valid bit per window
broadcast          core_clk       window bus register in the spine, then one per
                                  half of the spine, into the partitions
alignment          core_clk       target and delays from the lanes' positions
probe sweep        core_clk       delay steps, dwell control, lane sum, profile
                                  word assembly and write
profile store      core_clk       two 256x128 SRAMs, probe writes and AXI reads
AXI registers      cfg_clk        register map, lane status, tap readback
output stage       core_clk       288 data and 8 valid bits, east edge
================== ============== ===============================================

5.2 History and window readout
------------------------------

Each copy is two 256x64 SRAMs: bank 0 holds the even history words and bank
1 the odd ones. A word holds 8 symbols of 8 bits, symbol s of the word at
bits [8s+7:8s]. The transmit words taken at edges 2u and 2u + 1 form history
word u, which is written to bank u mod 2 at address (u div 2) mod 256, in
every copy.

Core time runs in four-cycle slots. In each slot a bank has one write cycle
and one read cycle, and the read cycle of a bank is a write cycle of the
other bank, so reads and writes never meet. A window advances 4 symbols a
cycle and so needs one word of each bank every four cycles. The word that a
window needs is read at the first slot cycle of its bank that is early
enough for the worst symbol offset, and held in a three-word aligner from
which the five symbols are selected. The latency through the readout is
padded to the worst offset, so it does not depend on the delay. The aligner
loads exactly one cycle after each read.

With the reference offset D0 = 128, a symbol is read at least one cycle
after its word is written for delay 0, and for delay 3999 the deepest word
is read before the history overwrites it. Delays 4000 to 4095 give an
invalid window.

The SRAM model used in simulation overwrites the addressed word on a write,
returns the old word when a write and read meet (they never do here), and
holds its last output while the enable is low.

5.3 Broadcast
-------------

The window bus of WINDOWS x 41 bits and the probe's 10 bits (174 bits at
WINDOWS = 4) is registered in the spine's centre strip, once more in each
half of the spine, and then captured by each partition at its pins. The
control values sent with it (``lms_*``, ``tap_clear``, ``probe_*``) go
through the same stages so that they stay with their word.

5.4 Output stage
----------------

One register stage holds all 288 data and 8 valid bits beside the east edge.
It is clocked at the mean of core_clk, so the output budget counts from the
mean clock arrival.

6 Latency
=========

The latency is measured from the edge of ``laneK_clk`` that samples a word at
the latest lane's pins to the core edge that launches its samples on
``out_data``, counted as the core edges after that laneK_clk edge, up to and
including the one that launches the samples. The table gives the budget of
each stage, with the buffer's crossing at the upper end of its range.

=========================== ========= ================================================
Stage                       Cycles    Note
=========================== ========= ================================================
lane capture                1         lane clock
buffer write and crossing   4 to 5    true fill 4 to 5, synchronizer phase
deskew entry                1
deskew delay, latest lane   4         the 16-sample margin
cancel and partition output 2
top output stage            1
total                       13 to 14  the requirement is 22 or less
=========================== ========= ================================================

The testbench measures 13 cycles in its workload run and in each of the 20
resets of its phase run, so the buffer's crossing took its shorter figure
in every case seen. The latency varies by at most one cycle across resets,
through the buffer's synchronizer phase. The LMS loop is 10 cycles.

7 Clocks and resets
===================

7.1 Clocks
----------

============== ========== ================================ ===============================
Clock          Period     Source                           Relation
============== ========== ================================ ===============================
core_clk       1.0 ns     top pin, through the test mux    reference
lane_clk k     1.0 ns     ``laneK_clk``, through a test    asynchronous to core and to
                          mux beside the west pins         each other
cfg_clk        2.0 ns     core_clk through a clock gate    synchronous 2:1
axi_aclk       2.0 ns     cfg_clk forwarded to the port    as cfg_clk
scan_clk       10 ns      top pin                          shift only
============== ========== ================================ ===============================

Every clock root has a clock mux that selects ``scan_clk`` while
``test_mode`` is high. cfg_clk is core_clk after its mux, passed by a clock
gate whose enable toggles every core cycle. The toggle register has no
reset and keeps running through reset, so cfg_clk runs while its registers
are reset. It is cleared in the cycle in which the synchronized core reset
is released, so the cfg_clk phase is fixed against the release, from
power-up as well. The gate's test enable holds it open in shift mode.

7.2 Resets
----------

``core_rst_n`` asserts asynchronously and is released through a two-stage
synchronizer in the top. The synchronized reset reaches every partition
through two more registers, so all partitions leave reset in the same cycle.
The cfg_clk domain has its own two-stage synchronizer on cfg_clk, which
asserts with ``core_rst_n`` and is held until the synchronized core reset
is released. Its stages therefore see only cfg_clk edges of the fixed phase,
and the cfg domain leaves reset four core cycles after the core one. Each
partition synchronizes its own ``lane_rst_n`` on lane_clk, and passes the
lane's state into core_clk through a two-stage synchronizer.

The minimum lengths in the interface document (16 cycles of the reset's own
clock) cover the synchronizers (2 cycles), the distribution registers (2),
two cfg_clk edges in reset at the cfg registers (4 core cycles) and one
active cycle at every synchronously reset register, with margin.

Only the synchronizer wrappers have asynchronous reset flops, because the
kit's scan flops have none. Every other register is reset synchronously or
not at all. ``test_mode`` holds every synchronized reset inactive.

7.3 Crossings
-------------

Every crossing is a Gray pointer or a synchronized level. The only multi-bit
crossing that is synchronized is each elastic buffer's 4-bit write pointer.
Its bit-to-bit arrival spread must stay within 200 ps and its
launch-to-capture delay within 800 ps at both corners, which the
constraints bound by set_max_delay and the layout meets by placing pointer
and synchronizer together. The buffer's 32-bit words are written on
lane_clk and read on core_clk only once the synchronized pointer shows them
written, at least two core cycles later; their paths are bounded at 800 ps
as well.

8 RTL freeze
============

The RTL is frozen at commit e00009a, after the first full pass of both
levels through sign-off and the project's own checks. From then on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The outline at freeze is given in the floorplan document,
section 2.2.

9 Size
======

The design's size at WINDOWS = 4 is given below, in standard cells without
fill, decap and tap cells, as sign-off counts them on the layout of
release 1.0 (runs/2026-12-25-release.rst). It replaces the planned size of the
requirements (about 224,000 cells placed), which counted about 26,000
cells a partition and 16,000 for the top's own logic and no cells of the
layout flow.

================== =========== ========= ========= =========== ==========
Level              Synthesized Net added Placed    Copies      Placed in
                               by layout and final             the block
================== =========== ========= ========= =========== ==========
rc_lane            28,488      3,132     31,620    8           252,960
alunite_rc, own    14,322      7,462     21,784    1           21,784
block              242,226     32,518    274,744               274,744
================== =========== ========= ========= =========== ==========

The cells that the layout flow adds are given below by kind. Each kind is
needed by a limit, as the run record 2026-12-25-cell-account gives.

================== ========== ==========
Kind               rc_lane    alunite_rc
================== ========== ==========
repeaters          1,116      3,082
hold buffers       826        3,234
clock trees        399        327
scan_en tree       552        389
port buffers       334        600
other              136        241
================== ========== ==========

The counts of this table are the cells that the flow added and kept.
Timing repair also removes and remaps cells of synthesis, so the sum of a
column exceeds the net addition of the table above.

10 The 1.1 GHz grade
====================

The block has a second speed grade at 1.1 GHz. Its RTL, function, outline
and latency in cycles are those of the 1.0 GHz grade, and only the clocks
and the layout differ. The grade is built with ``make GRADE=1100`` in a
folder of its own and signed off by its own configurations. The clocks of
the grade are given below.

============== ========== ==========================================
Clock          Period     Note
============== ========== ==========================================
core_clk       909 ps     1.1 GHz
lane_clk k     909 ps     frequency-locked to core_clk, any phase
cfg_clk        1,818 ps   core_clk divided by 2
axi_aclk       1,818 ps   cfg_clk forwarded
scan_clk       10 ns      unchanged
============== ========== ==========================================

The clock uncertainties, the port budgets in ps (lane data 450, transmit
symbols 500, canceled output 550, AXI4-Lite 900 in and out), the Gray
pointer bounds of 800 ps delay and 200 ps spread, and the shares of static
drop (1% in a partition, 2% in the top) are those of the 1.0 GHz grade. So
are the clock targets in ps (core_clk insertion 600, skew 100 over the
block and 80 inside a partition, lane clock insertion 350 and skew 80),
the SLVT limit of 28% of cells, the partition's outline and the channels of
at most 10 um. Budgets that the constraints give as a share of the period,
such as those of the partition's core_clk ports and the scan outputs,
shrink with it.

The SRAMs are assumed to draw power in proportion to the clock, as shown
below.

================== =========== ===========
SRAM               1.0 GHz     1.1 GHz
================== =========== ===========
fakeram_256x64     4.0 mW      4.4 mW
fakeram_256x128    7.0 mW      7.7 mW
================== =========== ===========

The latency is 13 to 14 core cycles, as in section 6, which is 11.8 to
12.7 ns at 909 ps. The LMS loop stays at 10 cycles and the tap accumulate
at one cycle.

11 Revisions
============

Three revisions of the function exist. Each differs from the one before in
the points below and in nothing else, so latency, throughput, clocks and
port timing are those of sections 6 and 7 in all three.

=========================== ================= ================= =================
Item                        Revision 0x01     Revision 0x02     Revision 0x03
=========================== ================= ================= =================
sat9 of e_j (3.2)           -256 to 255       -255 to 255       -255 to 255
``out_data`` sample codes   9'h100 to 9'h0FF  9'h101 to 9'h0FF  9'h101 to 9'h0FF
step shift of the LMS (3.3) MU                MU                min(MU, 12)
ID register at WINDOWS = 4  0x414C0401        0x414C0402        0x414C0403
=========================== ================= ================= =================

In revision 0x02 the canceled output is symmetric and never carries 9'h100.
The LMS reads the same register, and its update uses only the sign of e_j
and whether it is zero, which the narrower clamp leaves as they were, so
the taps follow the same values in revisions 0x01 and 0x02.

In revision 0x03 the LMS update of section 3.3 reads a <- sat28(a + g *
2^min(MU, 12)). With a shift above 12 one update can move a coefficient
(a >> 16) by more than one step, so the taps dither by more than the
estimate's resolution. MU reads back as written, and a MU write takes
effect on the same word as before. The clamp acts where MU enters the
LMS's control delay line.

The builds are given below with the revision and window count that each
carries.

=============== ========== ======= ============================================= ================
Build           Revision   Windows Layout                                        make
=============== ========== ======= ============================================= ================
release 1.0     0x01       4       1.0 GHz, full flow                            (default)
release 1.1     0x01       4       1.1 GHz, full flow                            ``GRADE=1100``
ECO 1           0x02       4       release 1.0 layout, new cells placed          ``ECO=1``
base 0x02       0x02       4       1.0 GHz, full flow, with spare cells          ``REV=2``
ECO 2           0x03       4       base 0x02 layout, metal layers only           ``ECO=2``
six windows     0x03       6       1.0 GHz, full flow, with spare cells          ``WINDOWS=6``
=============== ========== ======= ============================================= ================

Every build also carries the lane flag clear, a patch applied after those
of its revision, which leaves the ID register as it is. A W1C of
LANE_STATUS clears only the flags that a read at the edge of its write
returns (Alunite-RC interface, section 4.2). Before the patch the clear
acted at two core edges and lost a flag pulse that reached the register
at the write's edge or the next. Each top was laid out again with it, and
each ECO was made again on its new base.

Every later revision is built from the released RTL with the patches of
eco/ applied in order to a copy. The revision 0x02 base has the outline,
pins, SRAM places, power grid and clock structure of release 1.0, and adds
the spare cells of section 12 and a strap pair at the east ends of the
spine's centre strip (floorplan document, section 1.5).

12 Spare cells and metal-only changes
=====================================

The revision 0x02 base carries groups of spare cells at both levels, 312
cells in the partition and 234 at the top, about 1% of each level's cells.
Their mix, places, connections and flow are given in the floorplan document,
section 3. A change that the spares can carry is made on the routed base as
a metal-only ECO, in which no cell is added, removed, moved or resized.

ECO 2 is made that way, in a scripted stage on each level's routed base.

1. The registers whose next state the change alters are found by proving
   the synthesized netlists of the two revisions equal register by register.
   In the partition these are bits 0 and 1 of the first stage of the MU
   delay line, and at the top bit 0 of the AXI read data.
2. The new next-state function of each such register is simulated on
   values of the registers and ports that both netlists share, and so is
   every net of the base. The values are drawn in segments of set bit
   density, because uniform values never meet a wide decode such as the
   read of address index 0 (Alunite-RC design review, finding P1). Nets of
   the base that already compute a part of the function, or its difference
   from the present one, are reused in either polarity.
3. What remains is mapped onto one or two spare cells, of the kinds that
   one group holds, from the nearest group that covers all changed
   registers of the level together. Before any edit is made, each changed
   data input of the edited base is proved equal to the patched one on
   decision diagrams, and a difference found there joins the values and the
   mapping runs again.
4. The stage moves only pins: the spares' inputs from their tie net to
   the reused nets, and each register's data pin to its spare's output. The
   nets that gain or lose a pin lose their wires and are routed again,
   incrementally. Fill and every cell stay in place.
5. Hold of each changed register is timed on extracted wires. Where a
   reused net arrives ahead of the base's hold padding, free spare buffers,
   or pairs of spare inverters, are put in front of the spare input on the
   short path, one stage a round, until the margin of 10 ps is met. No
   other repair runs, and a setup miss would stay a miss.
6. The equivalence checker proves each final netlist equal to the revision
   0x03 RTL, and sign-off holds the ECO's layout to the base's ports, pins,
   outline, clock tree, placement and base layers.

The top's ECO reads the partition's ECO views. A function that the spares
within reach cannot carry is a miss of the metal-only goal, recorded with
the change, and no cell is added for it.

13 Six-window derivative
========================

The six-window derivative is revision 0x03 built at WINDOWS = 6 and
1.0 GHz, from the released RTL with the patches of ECO 1, ECO 2 and the
derivative applied in order. The derivative's own patch sets WINDOWS to 6
in the RTL and the reference model and changes nothing else, so function,
latency and port timing are those of sections 3 to 7 with six windows. It
is built in a folder of its own (section 11) and signed off by its own
configurations. Its outlines and the die-area goals of those
configurations are given in the Alunite-RC floorplan, section 4, and its
register addresses in the Alunite-RC interface, section 7.

13.1 Figures
------------

The figures that change with the window count are given below.

============================ ============ ============ ===================================
Figure                       4 windows    6 windows    Note
============================ ============ ============ ===================================
history copies               5            7            the windows and the probe
fakeram_256x64               10           14           two banks a copy
fakeram_256x128              2            2            profile store
taps a lane                  32           48           8 x WINDOWS
window bus into a partition  164 bits     246 bits     40 x WINDOWS symbol bits and
                                                       WINDOWS valid bits
broadcast with the probe     174 bits     256 bits     WINDOWS x 41 + 10
ID register, revision 0x03   0x414C0403   0x414C0603
============================ ============ ============ ===================================

13.2 Tap sum
------------

The 48 terms of a sample are summed in six adder levels. As at four
windows, the tree is registered after every second level and after its
last, and one padding register fills the four stages behind the window
stage. The table compares the two trees.

=============== ======== =============== ========== =========
Terms a sample  Levels   Registered      Padding    Sum bits
                         after levels    registers
=============== ======== =============== ========== =========
32              5        2, 4, 5         1          19
48              6        2, 4, 6         1          20
=============== ======== =============== ========== =========

The last rank now holds two adder levels instead of one, and no register
stage is added. The estimate keeps its latency, the LMS loop stays at 10
cycles and the latency at 13 to 14 cycles against the bound of 22. In the
first pass of the derivative the routed partition met setup at SS with
59.7 ps to spare on the last rank and 48.4 ps on its worst path. Had the
last rank missed, the tree would be registered after levels 2, 4 and 5, with
level 6 ahead of the padding register, and the FIR would keep its five
stages. A further stage on the estimate path would lengthen the LMS loop
beyond its fixed 10 cycles.

13.3 Size
---------

The cost of a window was measured by synthesis of both window counts. The
four-window figures are those of the revision 0x02 base, whose function
differs from revision 0x03 only in the step shift clamp. The table sets the
cost against the estimate of a window, which for the partition is the
requirements' and for the top's own logic that of the specification's
limits for the derivative.

======================== ============ ============ ============ ============
Figure                   4 windows    6 windows    A window     Estimate
======================== ============ ============ ============ ============
rc_lane cells            28,363       40,154       5,896        2,500
rc_lane registers        6,180        8,466        1,143
rc_lane area             4,163.3 um2  5,873.5 um2  855.1 um2
alunite_rc own cells     14,605       17,072       1,234        1,000
alunite_rc own registers 4,327        5,149        411
======================== ============ ============ ============ ============

In the partition a window costs 2.4 times the estimate, in eight taps with
their accumulators and 3c values, 32 terms of the adder trees and a symbol
delay line in the LMS. At the top it costs about a quarter more.

The planned size counted no cells of the layout flow. For the partition it
rested on the requirements' 26,000 cells at four windows and 2,500 for each
further window. For the top's own logic it rested on the requirements'
16,000 cells at four windows and on the 1,000 cells for each further
window's history write, readout and broadcast that the specification's
limits for the derivative give. The table sets it against the final
layouts of the closure pass (commit 8ce10b2), counted as in section 9 with
the spare cells.

=============== ======= =========== ============ ============= ==========
Level           Copies  Planned     Synthesized  Placed and    Limit
                                                 final
=============== ======= =========== ============ ============= ==========
rc_lane         8       31,000      40,154       44,107        62,000
alunite_rc own  1       18,000      17,072       28,452        36,000
block                   266,000     338,304      381,308
=============== ======= =========== ============ ============= ==========

The top's final count is that of its DEF, as sign-off's partial run on the
final top reads it. The flow's finish report gives 28,476, because it
counts the 16 SRAMs and the eight partitions too. The changes that
followed the top's first sign-off run (Alunite-RC floorplan, sections 4.4
and 4.6) took the flow's count from 27,173 to 28,476. The measured figures
replace the planned size. The derivative is 43% above the plan and 39%
above release 1.0. The partition uses 71% of its limit and the top's own
logic 79%.

13.4 Results
------------

The table gives the final layouts of the closure pass (commit 8ce10b2).
Slacks are the worst of SS and FF, from the flow's finish report of each
level and from the project's flat timing of the top with its eight
partitions.

=================== ============ ============ ============= ===============
Layout              Setup (ps)   Hold (ps)    Utilization   Spare cells
=================== ============ ============ ============= ===============
``rc_lane``         +48.4        +10.1        65.3%         312
``alunite_rc``      +37.2        +10.1                      507
flat, function      +37.2        +9.8
flat, shift         +344.2       +9.8
=================== ============ ============ ============= ===============

The partition's utilization is that of its routed core, 65.0% without the
spare cells. Sign-off's partial run on the final top, of its placement,
electrical and slack checks, passes with +44.5 ps of setup and +8.0 ps of
hold. The 20-reset report of the derivative's RTL gives a latency of
13 cycles after every reset, with a spread of 0 (runs/reset_report_w6.rst).
The derivative's static drop is given in the Alunite-RC floorplan, section
4.5, and its sign-off figures in the Alunite-RC integration notes.

14 Low-power build
==================

The low-power build is revision 0x03 at four windows and 1.0 GHz (ID
0x414C0403, the function of ECO 2), built by the whole flow with spare
cells at both levels, as the revision 0x02 base is, and with clock gates
and power recovery. It is built with ``make LOW_POWER=1`` in build/lp from
the released RTL with the patches of ECO 1, ECO 2 and the build's own
patch applied in order, and signed off by its own configurations. Ports,
registers, clocks, modes, latency in cycles and port budgets are those of
sections 2 to 7. No step changes what is seen at the ports, and every
final netlist is proved equal to the revision 0x03 RTL as ECO 2 left it.

14.1 Power at the workload
--------------------------

Power is measured by sign-off on its workload at the typical corner,
against the revision 0x02 base, whose final layouts are release 2.0's
(run record 2026-12-26-lp-breakdown). The targets are 10% below the base
with the SRAMs' assumed 54 mW held out of the reduction, as below.

============ ========== ============================= ==========
Level        Base (mW)  Reduction                     Target (mW)
============ ========== ============================= ==========
rc_lane      20.23      10% of 20.23                  18.2
alunite_rc   266.24     10% of 266.24 - 54            245.0
============ ========== ============================= ==========

The top's figure holds the eight partitions' own figures, the SRAMs' power
from their Liberty views (34.1 mW for the twelve), their assumed 54 mW and
the top's own cells (16.3 mW in the base). Sign-off counts the SRAMs in both
ways, and the targets keep its figure. The SRAM views are typical-only, so
every saving at an SRAM clock is an estimate on that view. In the base partition the
registers take 10.4 mW and the clock tree 3.9 mW of 20.2 mW, and a
register that never toggles draws 1.14 uW at its clock pin alone. Only 300
of the partition's 6,180 registers hold under an enable that the RTL
states, since the FIR, LMS and deskew pipelines load every cycle. Each
SRAM draws 2.7 mW from its clock pin, whether it is enabled or not.

14.2 Clock gates
----------------

A bank of registers that loads under one enable gets an integrated clock
gate of the kit in place of its recirculating multiplexer. In the
partition, synthesis infers the gates from the enables that the RTL
states, from 8 bits up and with at most 32 registers behind a gate
(ICGx2_ASAP7_75t_L). Where a timing exception keeps synthesis from gating
a bank, or the sink is a macro, the RTL places the gate through the clock
gate wrapper, whose cell is ICGx2_ASAP7_75t_R. The build's patch adds the
accumulator's enable and the wrapper gates of the table below, and changes
nothing else.

==================== ========== ======= ========================================= ===========
Bank                 Bits       Gates   Enable                                    Placed by
==================== ========== ======= ========================================= ===========
tap accumulator      28 x 32    32      reset or clear, or a step other than 0    synthesis
elastic buffer word  32 x 8     8       write_reset_n and the word's pointer      wrapper
probe magnitude      22         1       pair_ready or reset                       synthesis
history SRAM clock   1 macro    10      the bank's enable                         wrapper
profile SRAM clock   1 macro    2       the bank's enable                         wrapper
==================== ========== ======= ========================================= ===========

A step of 0 leaves the tap's sum unchanged, so the accumulator holds
without it and the new enable changes no value. The elastic buffer's
words have a bound on their read paths (section 7.3), which keeps
synthesis from gating them. An SRAM keeps its read word while it is
disabled, so its clock may stop then.

The top's own registers keep their clocks. Synthesis would gate 1,485 of
their bits behind 57 gates, about 1.1 mW at the workload, but the top's
clock tree is built below its own trunk and H-tree, where the tree builder
builds a gated branch only as a tree of its own. In the build's first pass
those branches spread the top's core_clk registers over 172.7 ps at SS,
against the 100 ps of the flat skew target (run record
2026-12-26-lp-first-pass). The SRAM gates are twelve and are placed by the
flow (Alunite-RC clocking, section 6).

The table gives the share of the workload's cycles in which each bank
holds and the saving that it was expected to give, from the breakdown's
figures: 1.39 uW for each held register a cycle (its clock pin's internal
power and switching) less 2.54 uW for each gate a cycle, and 2.69 mW for
each SRAM clocked every cycle.

==================== ============= =====================
Bank                 Hold share    Expected saving (mW)
==================== ============= =====================
tap accumulator      0.24 to 0.51  0.35 a partition
elastic buffer word  0.875         0.29 a partition
probe magnitude      0.99          0.03 a partition
history SRAM clock   0.5           13.5 at the top
profile SRAM clock   0.99          5.3 at the top
==================== ============= =====================

The accumulator's share comes from the gates' enables in the first pass;
the others were measured on the RTL. Banks of fewer than 8 bits, the
coefficient registers, whose enable would be a compare of 26 bits a tap,
and registers that load in nearly every cycle keep their clocks.

14.3 Test enable
----------------

Every gate's test enable is joined to ``scan_en`` by the flow after
synthesis, so every gate is open while the chains shift and each gate
follows its enable in capture. The cfg_clk gate keeps ``test_mode`` as its
test enable (section 7.1). In functional mode ``scan_en`` is low and static,
and its paths to the gates are bounded like its paths to the scan flops.
The kit's ICG model passes no clock edge in OpenSTA while its test enable is
held at 1, so the shift constraints take every gate's test enable as 0. The
gate's enable, left free, then passes the clock, and the registers behind
the gates are timed in shift mode with the kit's libraries as shipped.

14.4 Resets and crossings
-------------------------

A synchronous reset that acts ahead of a bank's enable is part of the
gate's enable, so the gate opens in the cycles of the reset and the bank
resets whatever its own enable. The accumulator's gate opens for
``!reset_n``, ``clear`` and a nonzero step. Registers with an asynchronous
reset (the synchronizer wrappers) get no gate. The Gray pointers, their
synchronizers and the lane state synchronizer load in every cycle and keep
their clocks. The elastic buffer's word gates are on the lane_clk side and
change nothing on the read side, whose bound stays as it is.

14.5 Enable timing
------------------

A gate's clock pin is reached earlier than its registers by the gate's own
delay and its branch, up to 98 ps in the partition. An SRAM gate and its
leaf buffer take 70 to 190 ps, and the gate hangs that much higher up the
top's tree. The enable is timed to the gate's clock pin, so its
path has a period less that lead, the gate's setup and 30 ps of
uncertainty at SS. The enables are short: an OR of the step's 20 bits, a
pointer decode, a registered flag, or an SRAM enable that the readout's
slot schedule forms a cycle ahead.

14.6 Power recovery
-------------------

After the gates, the build recovers power by these steps, each measured by
sign-off on the final layout.

========================== ========================================= ====================
Step                       Means                                     Expected saving
========================== ========================================= ====================
clock tree                 BUFx4 and BUFx6f in the partition's tree  up to 0.6 mW a
                           in place of BUFx12, under the same root   partition
downsizing                 the small drive strengths that the other  up to 0.3 mW a
                           builds bar, offered to synthesis and      partition
                           repair in the partition
========================== ========================================= ====================

The hold padding of the top's lane inputs is not trimmed. The partition's
deeper lane_clk tree captures the lane data later, so those inputs need
more hold padding, not less. No threshold voltage step is taken: the build
uses no SLVT cells, and leakage at the typical corner is 0.04 mW a
partition and, for the SRAMs, 1.5 mW at the top.

14.7 Outline
------------

The partition's outline follows from the build's synthesis at 62%
utilization and the ratio 1:1.5, 105.408 x 70.740 um, 6.4% smaller than
release 1.0's. The top's follows from it and the spine at 1.5:1, 271.296 x
407.160 um. Both were frozen at the first full pass and are given in the
Alunite-RC floorplan, section 5.

14.8 Results
------------

Both levels of the build signed off on their frozen outlines in whole
sign-off runs (run records 2026-12-26-lp-first-pass and -lp-power). The
table gives the power goals and the timing of each level.

=============== ============ ============ =========== ========== ==========
Level           Base (mW)    Goal (mW)    Build (mW)  Setup      Hold
=============== ============ ============ =========== ========== ==========
``rc_lane``     20.23        18.2         17.18       +30.6 ps   +9.4 ps
``alunite_rc``  266.24       245.0        223.10      +78.8 ps   +3.3 ps
flat            -            -            -           +22.4 ps   +9.7 ps
=============== ============ ============ =========== ========== ==========

The top's figure holds the partitions' 137.41 mW, the SRAMs' 15.11 mW
from their Liberty views and their assumed 54 mW, and its own cells' 16.58
mW. The SRAM figure is an estimate on typical-only views. The latency is
13 cycles over 20 resets with a spread of 0 (runs/reset_report_lp.rst).
