.. ==========================================================================
.. interface.rst
.. Ports, registers and ordering rules of Alunite-RC
.. ==========================================================================

===============================
Alunite-RC interface
===============================

This document gives what is seen at the ports and registers of both levels,
completely enough to verify the block from. Arithmetic and the internal
pipeline are in the Alunite-RC specification. All times are counted in
core_clk cycles unless stated otherwise. WINDOWS is the size parameter of
both levels (default 4, accepted 3 to 6).

1 Conventions
=============

A core cycle is named by the rising edge of core_clk that starts it. When a
signal is "launched at edge t" it changes just after edge t and is sampled by
the next stage at edge t + 1. Output word t is the value of ``out_data`` and
``out_valid`` launched at edge t.

cfg_clk is core_clk divided by two inside the block. Each rising edge of
cfg_clk (and of the forwarded ``axi_aclk``) coincides with a rising edge of
core_clk. A configuration write "completes at edge w" when the cfg_clk edge w
samples ``axi_awvalid``, ``axi_awready``, ``axi_wvalid`` and ``axi_wready``
all high.

Samples are two's complement. Bit 0 is the least significant bit. Sample 0 of
a word is the first in time.

2 Top level, alunite_rc
=======================

2.1 Lane inputs
---------------

Each lane k (0 to 7) has its own group of ports, on the west edge. The lane
ports are sampled on the rising edge of ``laneK_clk``.

==================== ===== ===== ==================================================
Port                 Dir   Width Description
==================== ===== ===== ==================================================
``laneK_clk``        in    1     recovered clock of lane k, 1.0 GHz
``laneK_rst_n``      in    1     asynchronous reset of lane k, active low
``laneK_data``       in    28    4 samples of 7 bits; sample j at bits [7j+6:7j]
``laneK_mark``       in    4     bit j set on the sample that carries the marker
==================== ===== ===== ==================================================

Lanes 2q and 2q+1 carry the even and odd sampling phase of tributary q
(0 XI, 1 XQ, 2 YI, 3 YQ). Every lane is processed alike, so the assignment
only matters to software that places windows.

Markers recur every 128 samples on every lane, at the same sampling instant
on all lanes. Exactly one bit of ``laneK_mark`` is set in a word that carries
a marker, and the others are zero.

2.2 Transmit symbols
--------------------

``tx_data`` and ``tx_valid`` are sampled on core_clk, on the north edge. They
form a valid-only link with no back-pressure.

============ ===== ===== ===========================================================
Port         Dir   Width Description
============ ===== ===== ===========================================================
``tx_valid`` in    1     the word on ``tx_data`` is a transmitted word
``tx_data``  in    32    4 symbols of 4 tributaries, PAM4, 2 bits each
============ ===== ===== ===========================================================

Symbol s (0 to 3, 0 first in time) of tributary q (0 XI, 1 XQ, 2 YI, 3 YQ)
is at bits [8s+2q+1 : 8s+2q], bit 8s+2q+1 being the first code bit. The code
is Gray, as in the PAM4 links of IEEE 802.3:

==== ======
Code Level
==== ======
00   -3
01   -1
11   +1
10   +3
==== ======

2.3 Canceled output
-------------------

=============== ===== ===== =========================================================
Port            Dir   Width Description
=============== ===== ===== =========================================================
``out_valid``   out   8     bit k set when lane k carries aligned, canceled samples
``out_data``    out   288   lane k, sample j at bits [36k+9j+8 : 36k+9j], 9 bits
=============== ===== ===== =========================================================

Both are launched by one register stage on core_clk, on the east edge. A lane
whose ``out_valid`` bit is low gives zero in all its 36 bits. Each sample is
two's complement, from -256 to 255 in revision 0x01 and from -255 to 255 in
revisions 0x02 and 0x03, which never give 9'h100 (Alunite-RC specification,
section 11). The ID register names the revision.

2.4 Configuration port
----------------------

AXI4-Lite, 32-bit data, 16-bit byte address, on the south edge. All AXI
signals are timed against ``axi_aclk``, which the block drives: it is cfg_clk,
500 MHz, high for 0.5 ns of each 2 ns.

================= ===== ===== =====================================================
Port              Dir   Width Description
================= ===== ===== =====================================================
``axi_aclk``      out   1     forwarded cfg_clk
``axi_awvalid``   in    1     write address valid
``axi_awready``   out   1     write address ready
``axi_awaddr``    in    16    write byte address
``axi_awprot``    in    3     ignored
``axi_wvalid``    in    1     write data valid
``axi_wready``    out   1     write data ready
``axi_wdata``     in    32    write data
``axi_wstrb``     in    4     byte strobes
``axi_bvalid``    out   1     write response valid
``axi_bready``    in    1     write response ready
``axi_bresp``     out   2     OKAY (00) or SLVERR (10)
``axi_arvalid``   in    1     read address valid
``axi_arready``   out   1     read address ready
``axi_araddr``    in    16    read byte address
``axi_arprot``    in    3     ignored
``axi_rvalid``    out   1     read data valid
``axi_rready``    in    1     read data ready
``axi_rdata``     out   32    read data
``axi_rresp``     out   2     OKAY (00) or SLVERR (10)
================= ===== ===== =====================================================

The write channel accepts an address and its data together: ``axi_awready``
and ``axi_wready`` are raised in the same cycle, only while both valids are
high and no write response is waiting. A write response waits from the edge at
which its write completes until ``axi_bready`` takes it. The read channel
holds one request at a time. Reads and writes are otherwise independent.
Address bits [1:0] are ignored. Byte lanes whose strobe is low keep their old
value.

2.5 Clocks, resets and test
---------------------------

================ ===== ===== =======================================================
Port             Dir   Width Description
================ ===== ===== =======================================================
``core_clk``     in    1     core clock, 1.0 GHz, north edge
``core_rst_n``   in    1     asynchronous core reset, active low, north edge
``scan_clk``     in    1     scan clock, 100 MHz, shift mode only
``test_mode``    in    1     selects scan_clk at every clock root, holds resets off
``scan_en``      in    1     shift enable
``scan_in``      in    20    scan chain inputs
``scan_out``     out   20    scan chain outputs
================ ===== ===== =======================================================

Chains 2k and 2k+1 lie in lane partition k (its lane_clk and core_clk
registers). Chains 16 to 19 lie in the top. Every register but the stages of
the synchronizers is on a chain. The scan flops of the kit have an inverting
output, so a chain may invert the data that it shifts. In functional use
``test_mode`` and ``scan_en`` are low, and ``scan_out`` shows the last
register of each chain, which carries no meaning there.

3 Resets
========

=============== ======================= ===================== ==================================
Reset           Minimum length          Asserts               Releases
=============== ======================= ===================== ==================================
``core_rst_n``  16 core_clk cycles      at once               through a two-stage synchronizer
``laneK_rst_n`` 16 laneK_clk cycles     at once               through a two-stage synchronizer
=============== ======================= ===================== ==================================

A core reset resets the core and cfg domains of the top and of every
partition: configuration registers, taps, history age, gap record, alignment
target, probe sweep and every lane's read side of its elastic buffer. It does
not reset the lane clock domains, and SRAM contents are kept. cfg_clk keeps
running through the reset, so the AXI outputs are driven low while reset is
held. ``out_valid`` and ``out_data`` are zero from the second core edge after
``core_rst_n`` falls. After power-up the toggle behind cfg_clk starts from its
own state, so the AXI outputs are low from the second cfg_clk edge of the
reset on. In four-state simulation that state is unknown until the release
clears it, and the AXI outputs are known from edge r + 6.

After a core reset alone, each elastic buffer restarts its read pointer from
the synchronized write pointer, every lane searches its markers again, and a
new target is computed once all eight lanes report a position. A lane is
aligned within 110 core cycles of edge r, of edge l, or of output word w + 16
of a REALIGN, once the lane's markers arrive.

A lane reset alone resets lane k's capture registers and write side of its
buffer. Its core side sees the reset through a synchronizer and holds the
lane: ``out_valid[k]`` is low, its samples are zero, its taps hold and its
words add nothing to its probe sums. The other lanes and the target are not
disturbed. After release, the lane restarts its buffer, finds its markers,
takes its delay from the retained target and raises ``out_valid[k]`` again.
Edge l is the first laneK_clk edge at which the lane's synchronizer sees
``laneK_rst_n`` high.

When ``core_rst_n`` rises at least 100 ps before a core_clk edge, that edge is
edge r. The core logic leaves reset so that ``tx_data`` is first taken at
edge r + 3, and an AXI request is first accepted at edge r + 10, which is a
cfg_clk edge. cfg_clk rises at edges r + 4, r + 6 and so on after every
reset. No port accepts a transfer while the logic behind it is
in reset: ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low, and
``tx_valid`` and the lane ports are ignored.

``test_mode`` high holds every synchronized reset inactive.

4 Registers
===========

4.1 Map
-------

The registers below are in the cfg_clk domain. Unmapped addresses give
SLVERR, reads of them return zero and writes to them change nothing. Writes
to read-only fields are ignored with OKAY. Reserved bits read zero.

========= ================ ===== =============================================================
Offset    Name             Type  Fields
========= ================ ===== =============================================================
0x0000    ID               RO    [31:16] 0x414C, [15:8] WINDOWS, [7:0] revision 0x01 to 0x03
0x0004    CTRL             RW    [0] LMS_EN, [1] TAP_CLEAR, [2] REALIGN
0x0008    MU               RW    [3:0] step size shift
0x000C    STATUS           RO    [7:0] lane aligned, [15:8] lane active, [23:16] alignment error
0x0010    TARGET           RO    [6:0] target position, [8] target valid
0x0014    TAP_SELECT       RW    [2:0] lane, [13:8] tap index
0x0018    TAP_VALUE        RO    [27:0] selected tap, sign-extended to 32 bits
0x0020+4w WIN_DELAY w      RW    [11:0] delay of window w in symbols, for w < WINDOWS
0x0040    PROBE_START      RW    [11:3] first probe delay, a multiple of 8
0x0044    PROBE_COUNT      RW    [8:0] profile words to sweep, minus one
0x0048    PROBE_CTRL       RW    [0] GO, [11:8] DWELL_LOG2, [19:16] SHIFT
0x004C    PROBE_STATUS     RO    [0] BUSY, [1] DONE, [27:16] current probe delay
0x0100+4k LANE_STATUS k    mixed see 4.3
0x4000    PROFILE          RO    0x4000 to 0x5FFC, see 4.4
========= ================ ===== =============================================================

All RW fields reset to zero. TAP_CLEAR, REALIGN and GO are write-one pulses
that read as zero. DWELL_LOG2 values above 12 act as 12, and values below 4
act as 4, and read back as written. PROBE_STATUS reads zero after a core
reset. In revision 0x03 MU values above 12 act as 12 in the LMS update and
read back as written.

4.2 When a write takes effect
-----------------------------

Let a write complete at edge w. Each field takes effect on the output words
as listed. Output words before the stated edge see the old value.

=============== =======================================================================
Field           Effect
=============== =======================================================================
LMS_EN          errors of output words t >= w + 16 update the taps, earlier ones
                follow the old value
MU              updates from errors of output words t >= w + 16 use the new shift
TAP_CLEAR       every tap of every lane is zero for output words w + 16 to w + 25,
                and errors of words before w + 16 are discarded
WIN_DELAY w     window w is invalid for output words w + 16 to w + 47, and from
                w + 48 on uses the new delay
REALIGN         every lane drops ``out_valid`` from output word w + 16 and is aligned
                again to a new target once all active lanes report a position.
                Lanes keep their positions. The new target is taken at the first
                cycle at which every active lane has a position, and a lane that
                becomes active later joins against it.
PROBE_CTRL.GO   a sweep starts, see section 5.3
TAP_SELECT      TAP_VALUE shows the new tap within 8 cfg_clk cycles. A TAP_VALUE read
                accepted at edge e returns the accumulator in force for output word
                e + 5. Before the 8 cycles its value is undefined.
=============== =======================================================================

A write that leaves WIN_DELAY w unchanged still starts the outage of window w.
A write to WIN_DELAY w with no byte strobe set still starts the outage. A flag
pulse from a lane wins over a W1C clear at the same edge, and a W1C completing
at edge w clears only the flags that a read accepted at w returns. After a
sweep, PROBE_STATUS keeps the last probed delay. A read returns the register
value at the edge where the read address is accepted. A read and a write
accepted at the same edge, to the same register, return the old value.

4.3 Lane status
---------------

=========== ======= ====================================================================================
Bits        Type    Meaning
=========== ======= ====================================================================================
[6:0]       RO      marker position, 0 to 127
[7]         RO      position valid
[14:8]      RO      deskew delay in samples
[15]        RO      aligned, equal to ``out_valid[k]`` of word e - 1 for a read accepted at edge e
[16]        RO      active, lane k out of reset as seen in core_clk, within 8 core cycles of the
                    fall of ``laneK_rst_n`` and 12 of edge l
[17]        W1C     buffer fill above 5 seen (overflow within one word), sticky
[18]        W1C     buffer fill below 0 seen (underflow within one word), sticky
[19]        W1C     marker error seen (a marker missing or out of period), sticky
[20]        RO      alignment error: the lane's delay from the target is above 71
=========== ======= ====================================================================================

4.4 Delay profile
-----------------

The store holds a 16-bit magnitude for each probe delay 0 to 4095. The
32-bit word at 0x4000 + 4i holds delay 2i at bits [15:0] and delay 2i + 1 at
bits [31:16]. Entries never written since power-up read an undefined value.

5 Ordering where requests meet
==============================

5.1 Profile store
-----------------

The profile SRAMs have one port, shared by the probe sweep (writes) and AXI
(reads). When both request the same cycle, the probe write is done first
and the read waits one core cycle, so a read of the word being written
returns the new word. A read never returns a part-written word. A read of a
word that the running sweep has not reached yet returns its old contents.

5.2 History and windows
-----------------------

History writes and window reads use fixed slots and never meet (see the
specification). A ``tx_valid`` gap is recorded and only invalidates the
output words whose five symbols touch it.

5.3 Probe sweep against other requests
--------------------------------------

A GO while BUSY is ignored. A GO uses the DWELL_LOG2 and SHIFT written with
it. A write to PROBE_START, PROBE_COUNT, DWELL_LOG2 or SHIFT during a sweep
changes nothing until the next GO. A lane reset or REALIGN during a sweep does
not stop it: the lanes that are not aligned contribute zero. A core reset ends
the sweep. DONE is set when the last word of a sweep is written and cleared by
the next GO.

5.4 Alignment against lane resets
---------------------------------

If a lane reset meets the initial alignment, the target is computed once the
other seven lanes and that lane all report positions again. A lane whose
position is reported after the target is set gets (target - position) mod 128
against the retained target, and is flagged with an alignment error if that
exceeds 71, in which case it stays invalid until a REALIGN or a core reset.

6 Lane partition, rc_lane
=========================

The partition is hardened once and placed eight times. Every core_clk port
other than the clock is registered inside the partition next to its pin, and
driven or captured by a register of the top. The window bus and all other
core_clk ports face the spine, the lane ports sit on the north edge and the
output ports on the south edge, both near the spine.

================== ===== =============== ================================================
Port               Dir   Width           Description
================== ===== =============== ================================================
lane_clk           in    1               lane clock, from the top's clock mux
lane_rst_n         in    1               asynchronous lane reset, active low
lane_data          in    28              as ``laneK_data``
lane_mark          in    4               as ``laneK_mark``
core_clk           in    1               core clock, from the top's tree
core_rst_n         in    1               synchronous core reset, active low
win_data           in    40*WINDOWS      window w symbols at bits [40w+39:40w]
win_valid          in    WINDOWS         window w valid
probe_data         in    8               probe symbol m_1
probe_valid        in    1               probe window valid and accumulating
probe_dump         in    1               last word of a dwell
lms_enable         in    1               LMS update enable
lms_mu             in    4               step size shift
tap_clear          in    1               clear every tap
tap_select         in    6               tap index for readback
tap_value          out   28              selected tap
deskew_delay       in    7               delay to apply, samples
deskew_load        in    1               apply deskew_delay and align
deskew_drop        in    1               drop alignment (REALIGN)
marker_position    out   7               marker position, 0 to 127
marker_valid       out   1               position valid
aligned            out   1               lane aligned
lane_active        out   1               lane out of reset, in core_clk
buffer_overflow    out   1               one-cycle pulse
buffer_underflow   out   1               one-cycle pulse
marker_error       out   1               one-cycle pulse
probe_magnitude    out   22              half the dwell's magnitude, summed over tributaries
probe_ready        out   1               one-cycle pulse with probe_magnitude
out_data           out   36              sample j at bits [9j+8:9j]
out_valid          out   1               lane aligned and samples valid
test_mode          in    1               test mode
scan_en            in    1               shift enable
scan_in            in    2               chain 0 (lane_clk), chain 1 (core_clk)
scan_out           out   2               chain outputs
================== ===== =============== ================================================

``tap_value`` reads zero for a ``tap_select`` of 8 x WINDOWS or more.

A window symbol is 8 bits, tributary q at bits [2q+1:2q] in the code of 2.2.
Symbol i of a window (0 to 4) is at bits [8i+7:8i], and symbol i is the
oldest (i = 0) to newest (i = 4) of the five that the output word needs.

6.1 Timing between the levels
-----------------------------

The window bus, ``probe_*``, ``lms_*``, ``tap_clear``, ``deskew_load`` and
``deskew_drop`` values launched by the top at edge tau belong to the output
word that ``out_data`` launches at edge tau + 9. ``rc_lane`` launches its
``out_data`` and ``out_valid`` at edge tau + 8, and the top's output register
passes them on at tau + 9. So a lane loaded at tau leaves aligned, with the
new delay, from output word tau + 9, and a lane dropped at tau gives an
invalid word from tau + 9.

The top launches the partition's ``core_rst_n`` high at edge 3, counting
core edges from the release as in the specification (section 3.1). Every
partition therefore leaves reset in the same cycle, and a partition can keep
a core cycle count that equals the edge number modulo 32.

7 Values that depend on WINDOWS
===============================

The register map of section 4.1 follows WINDOWS. The table gives its values
at four windows and in the six-window derivative (Alunite-RC specification,
section 13), whose ``win_data`` and ``win_valid`` ports are 240 and 6 bits
wide.

========================== ============================ ============================
Item                       WINDOWS = 4                  WINDOWS = 6
========================== ============================ ============================
ID in revision 0x03        0x414C0403                   0x414C0603
WIN_DELAY w                0x0020 to 0x002C, word       0x0020 to 0x0034, word
                           indices 8 to 11              indices 8 to 13
unmapped, up to 0x003C     0x0030 to 0x003C             0x0038 and 0x003C
TAP_SELECT tap index       0 to 31                      0 to 47
TAP_VALUE zero at index    32 to 63                     48 to 63
========================== ============================ ============================

At six windows taps 32 to 47 are those of windows 4 and 5, by the index
8w + 4k + q of the specification, section 3.2.

WIN_DELAY 4 and 5 reset to zero like every RW field (section 4.1), so after
a reset windows 4 and 5 are live at delay 0. Software written for the
four-window part must read ID[15:8] first, or write WIN_DELAY 4 and 5 as
well, for example with a delay of 4000 to 4095, which makes a window invalid
so that it adds zero and its taps hold (Alunite-RC specification, section
3.4). Left at zero, windows 4 and 5 read the same symbols as a window
programmed to delay 0 and receive identical updates, so with window 0 at
delay 0 the combined coefficient there moves three times as far per update,
with three times the dither.
