.. ==========================================================================
.. 2026-12-27-flag-clear.rst
.. Lane flag clear and two constraint faults, every top laid out again
.. ==========================================================================

=====================================================================
Lane flag clear and two constraint faults: every top laid out again
=====================================================================

1 Faults
========

A W1C of LANE_STATUS cleared a flag that a read at its own edge does not
show (Alunite-RC interface, section 4.2). The AXI block registers the clear
on cfg_clk, so it stays high for two core cycles, and the sticky flags
applied it at both, w + 1 and w + 2. A marker error that reached the flag
at w or w + 1 was lost. eco/flag_clear/rtl.patch marks each clear with a
toggle, applies it at the one core edge after its cfg edge, and spares a
flag that a pulse set at the write's own edge. Every build applies it after
its own patches. The bench's new flag_clear run (eco/flag_clear/tb.patch)
finds the first cfg edge f whose read shows bit 19 and sweeps a W1C from
f - 8 to f + 4, one trial an edge.

The table gives the result of each W1C edge in the bench's trials (seed
12, lane 1, f = 396).

============= ====================== ======================
W1C edge      RTL before the patch   patched RTL
============= ====================== ======================
f - 8         flag kept              flag kept
f - 6, f - 4  flag kept              flag kept
f - 2         flag cleared (error)   flag kept
f to f + 4    flag cleared           flag cleared
============= ====================== ======================

The top's lane input delays gave the maximum on laneK_clk with the driver
of the partition's lane_clk pin as reference pin, and then the minimum of 0
on the same clock without one. The timer keeps one reference pin for each
port and clock, which the last command sets for both limits, so sign-off
timed lane input setup from the clock edge at the port. The minimum now
stands on a virtual clock, laneK_pin_clk, of the same waveform.

The kit's ICG cell has a conditional clock arc, and the timer passes no
rising clock edge through it while ENA or SE is held at 1. The shift
constraints held test_mode and scan_en at 1 at their ports, so the
registers behind the cfg_clk gate, and in the low-power partition behind
its 41 inferred gates and the buffer word gates, went untimed with the
kit's libraries as shipped. The top's shift constraints now set test_mode
on the loads of its buffer tree, with the polarity of its inverters, and
leave the cfg_clk gate's test enable free. Its path from test_mode is
bounded at 800 ps.
Every other gate, whose test enable scan_en holds, has it taken as 0.

2 Closure
=========

The partitions of the six earlier builds came out of the flow with the same
DEFs as their releases (runs/release-3.0-defs.sha256), and so did the
low-power partition (sha256 eb3a7702...). Every top was laid out again.
Three faults were found on the way and mended before the runs of record.

- Sign-off's record check failed the low-power partition on its exception
  count, 20 against 19, since the gates' test enables are one more case
  analysis. The figure was renewed with ``--only exceptions --record``.
- A case of 0 at the cfg_clk gate's test enable was read by sign-off's
  crossing check as a value of the whole test_mode net, which left 4,371
  registers of the top with no clock in shift mode. The constraints were
  changed to set the tree's loads, as above.
- Sign-off read the low-power top's hold at FF at -0.65 ps, and -0.14 ps
  after the constraints changed, on paths from core registers into the AXI
  block's scan inputs, where the flow read +10.0 ps. The top now repairs
  its core_clk to cfg_clk hold to 10 ps more (CFG_HOLD_MARGIN). The
  1.1 GHz top, laid out on the first constraints, also missed shift hold
  at its inputs in flat timing by up to 17.5 ps, since the registers behind
  the cfg_clk gate move the mean scan_clk arrival. Every top now reads the
  port budgets from sign-off's mean (TOP_PORT_MEAN).

The table compares the low-power top before and after. The untimed
endpoints were counted by check_setup on this pass's final netlists and
the flow's SS parasitics, with the kit's libraries as shipped, under
release 4.0's shift constraints and under the new ones.

======================================= ================== ==================
Figure                                  release 4.0        this pass
======================================= ================== ==================
sign-off setup, top                     +78.8 ps           +28.3 ps
worst setup path at sign-off            core_clk           lane5_data[23]
lane input arrival at sign-off, lane 5  from the port edge 143.6 ps later
sign-off hold, top                      +3.3 ps            +2.7 ps
shift endpoints untimed, partition      2,006              0
shift endpoints untimed, top            208                0
flat setup and hold                     +22.4, +9.7 ps     +22.4, +10.0 ps
flat skew SS, FF                        77.7, 43.4 ps      83.2, 39.1 ps
core_clk insertion SS                   518.9 ps           527.1 ps
lane pins hold SS, FF                   +22, +10 ps        +24.8, +10.6 ps
power, top                              223.10 mW          223.13 mW
static drop, top                        1.06%              1.06%
cells placed                            285,240            285,533
======================================= ================== ==================

3 Sign-off
==========

Sign-off ran one level at a time with eight jobs, the partition ahead of
its top, since the top's levels check reads the partition's verdict. The
tops ran with ``--record``, since their figures moved with the new
layouts, and the low-power top then ran again with ``--release``:

.. code-block:: text

   SIGNOFF PASS rc_lane_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS alunite_rc_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rc_lane_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS alunite_rc_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS rc_lane_w6: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS alunite_rc_w6: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

ECO 2 ran on the new revision 0x02 base as before: the spare mapping took
one register onto one spare cell with six pin moves, the stage rerouted 13
nets of the top in four hold rounds, and no cell was added, removed, moved
or resized. Its top signed off at +94.9 ps of setup and +4.3 ps of hold,
265.4 mW and a drop of 1.36%. rc_lane_eco2 ran with ``--release`` and
alunite_rc_eco2 with ``--record``. The derivative's top signed off at
+39.4 ps of setup and +6.6 ps of hold, 366.1 mW and a drop of 1.50%, with
``--record``, and its partition with ``--release``.

The low-power top signed off at +28.3 ps of setup and +2.7 ps of hold,
223.13 mW against its goal of 245.0 mW and a drop of 1.06%. Its worst
setup path is now a lane input, ``lane5_data[23]`` into ``u_lane5``, whose
arrival starts 143.6 ps after the lane clock edge, at the driver of the
partition's lane_clk pin; release 4.0's run started it at the edge itself.

Every own check of every build passed on the new layouts: flat timing,
the clock report, lane pin timing, the SDC figures, the Gray reports,
check-final, the shift proof, scan flush, reset X, the model tests of each
copy, the flag clear test and its bad input, both ECOs' equivalence and
directed tests, the derivative's windows test and the 20-reset reports,
and for the low-power build the final equivalence, the cell account, the
crossing runs, the lane and top unit tests of five copies, both ECOs'
directed tests again and own-checks-bad. make handoff of the low-power
build, ECO 2 and the derivative built and read back both packages of each
with the kit's libraries as shipped, every slack within 0.2 ps of
sign-off's (Alunite-RC integration notes, section 2).

4 Not done
==========

The tops of the 1.0 and 1.1 GHz builds, ECO 1 and the revision 0x02 base
were laid out again and passed every own check, but
were not signed off again, and neither were their partitions, whose DEFs
equal their releases'. Their hand-off packages were not
rebuilt, since make handoff needs both levels' sign-off runs of the
current layout and constraints. No clean checkout ran make signoff on
these commits. The cause of the flow's 10.7 ps of optimism on the
core_clk to cfg_clk hold was not traced, nor why the low-power top's
synthesized cells rose by 374 with the flag clear where the other tops
rose by 70 to 98. The timer reports each gate's test enable that the shift
constraints take as 0 (1521), and the read-back lets that message pass.
