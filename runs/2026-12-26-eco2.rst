.. ==========================================================================
.. 2026-12-26-eco2.rst
.. ECO 2, revision 0x03 as a metal-only change of the 0x02 base
.. ==========================================================================

============================================================
ECO 2, revision 0x03 as a metal-only change of the 0x02 base
============================================================

1 Change
========

Revision 0x03 uses min(MU, 12) as the LMS step shift and reads 0x03 in the
revision field of the ID register (Alunite-RC specification, section 11).
The change is held in three patches, which ``make ECO=2`` applies after
ECO 1's to a copy of the sources in build/eco2/src.

====================== ===============================================================
Patch                  Content
====================== ===============================================================
eco/eco2/rtl.patch     lane_lms.sv: mu_delay[0] captures min(lms_mu, 12);
                       top_axi_regs.sv: the revision field of ID_VALUE becomes 0x03
eco/eco2/model.patch   the reference model shifts by min(MU, 12), its self-tests
                       expect it, and a new test holds MU 12 to 15 equal
eco/eco2/tb.patch      the scoreboard shifts by min(MU, 12), the bench expects ID
                       0x414C0403, and adds the run step_clamp
====================== ===============================================================

step_clamp runs MU 10, 13, 15, 11 and 14 in turn on traffic that moves the
taps, so that MU crosses 12 both ways. In each phase it reads MU back as
written, reads two taps through TAP_SELECT and TAP_VALUE against the
scoreboard's values at 12, and fails a lane whose taps did not move; at the
end it reads ID. The patched model writes new workload vectors, since the
workload writes MU 13, and two of the seven vector files change. The run's
result on each RTL is below (``make ECO=2 eco-test eco-test-bad``, seed 9).

==================== ============================================================
RTL                  step_clamp
==================== ============================================================
revision 0x02        FAIL, 12,685 errors from the first word at MU 13, and ID
                     0x414C0402
revision 0x03        PASS, 2,045 words
==================== ============================================================

2 Method
========

The ECO stage (flow/eco_metal.tcl) runs on each level's routed base
database, which the base's own scripts rebuild in build/rev2, and follows
the method of the specification, section 12.

1. The revision 0x03 RTL is synthesized with the base's script, and the
   equivalence checker compares it with the base's synthesis register by
   register. The registers whose next state differs are the changed
   registers: u_lms.mu_delay[0][0] and [0][1] in the partition,
   u_axi_regs.axi_rdata[0] at the top.
2. flow/eco_spares.py simulates both netlists on shared register outputs
   and ports, 2,048 values in segments of set bit density, finds base nets
   that compute a part of each new function, and covers the rest with spare
   cells from the nearest group that covers all changed registers of the
   level. Each changed data input of the edited base is then proved equal
   to the patched one on decision diagrams. At the top three covers that
   matched every value failed the proof, and the differences found joined
   the values for the next round; the fourth round passed.
3. The stage moves pins and nothing else, reroutes the nets that gained or
   lost a pin incrementally, and times hold of each changed register on
   extracted wires. Where it misses the margin of 10 ps, spare buffers or
   inverter pairs go in front of the spare input on the short path, one
   stage a round.

3 Partition
===========

Both changed registers take a spare of group spare_13, 5 to 6 um from them.
The reused nets are the outputs of the MU capture registers and of the
inverters that fed the old data inputs.

=============================== =================== ========================================
Register                        Spare               Connections
=============================== =================== ========================================
u_lms.mu_delay[0][0]            spare_13_7 AOI21x1  A1 _15335_ (MU2), A2 _15336_ (MU3),
                                                    B _01619_ (MU0 inverted, register QN)
u_lms.mu_delay[0][1]            spare_13_9 AO22x1   A1, B1 _15334_ (MU1), A2 _01621_ (MU2
                                                    inverted), B2 _01622_ (MU3 inverted)
=============================== =================== ========================================

So bit 0 is MU0 and not (MU2 and MU3), and bit 1 is MU1 and not (MU2 and
MU3). The MU2 and MU3 nets reach the group from their drivers 43 to 53 um
away. Ten nets are rerouted: the two new data nets, the two old ones, the
five reused nets and the group's tie net. Hold of the two registers is
+23.6 and +34.4 ps at FF on extracted wires, so no hold round ran.

4 Top
=====

The changed register takes one AO22x1 of group spare_13 beside the AXI
registers.

=============================== =================== ========================================
Register                        Spare               Connections
=============================== =================== ========================================
u_axi_regs.axi_rdata[0]         spare_13_9 AO22x1   A1 _12648_ (present data input),
                                                    A2 net7095 (cfg reset released),
                                                    B1 _12502_ (read accept),
                                                    B2 _12658_ (decode of index 0)
=============================== =================== ========================================

The read accept net leaves the AXI port logic ahead of the hold buffers
that the old data path carries, so shift-mode hold at FF fell to -19.6 ps.
Three hold rounds put spare_13_2 (BUFx2), the pair spare_13_0 and
spare_13_1 (INVx2) and spare_12_2 (BUFx2) in front of B1, and hold reached
the margin (-19.6, -7.0 and -2.7 ps before the rounds, +17.6 ps after).
The stage changed 11 nets and no cell. Five spares of group spare_13 and
one of spare_12 now carry logic.

5 Timing and checks
===================

The table gives the base and ECO 2 at each level from the sign-off runs of
the clean run of release 2.0 (runs/2026-12-26-release-2.0.rst), and the
flat figures from make flat-timing in the same run. The changed paths are
far from the worst, so the worst figures do not move. On the extracted
wires of the stage, the changed registers read as below (FF, functional
and shift mode; the setup of the same paths at SS has more than 140 ps).

=============================== ================ ================
Register                        Hold, func FF    Hold, shift FF
=============================== ================ ================
u_lms.mu_delay[0][0]            +23.6 ps         +23.6 ps
u_lms.mu_delay[0][1]            +34.4 ps         +34.4 ps
u_axi_regs.axi_rdata[0]         +57.1 ps         +17.6 ps
=============================== ================ ================

=========================== ================= =================
Figure                      Base 0x02         ECO 2, 0x03
=========================== ================= =================
setup, rc_lane              +54.2 ps          +54.2 ps
hold, rc_lane               +7.8 ps           +7.8 ps
setup, alunite_rc           +101.8 ps         +101.7 ps
hold, alunite_rc            +5.7 ps           +5.7 ps
setup, flat                 +49.9 ps          +49.9 ps
hold, flat                  +10.1 ps          +10.1 ps
static drop, alunite_rc     1.37%             1.36%
power, alunite_rc           266.2 mW          265.4 mW
=========================== ================= =================

Sign-off held both levels to the base's ports, pins, pin order, outline,
clock tree, placement and base layers (0 changes each), and to the goals:
0 cells added, removed, moved or resized, and 10 nets rerouted in the
partition and 11 at the top against the bound of 20. The equivalence
checker proved both final netlists equal to the revision 0x03 RTL
(make ECO=2 eco-equivalence-levels).

6 Undone
========

- A spare that an ECO uses stays off the scan chains, as every spare flop
  does; ECO 2 uses no flop.
- The mapping step measures distances from cell origins and reports the
  length from each spare pin to its net's driver, but it does not time a
  cover before choosing it. The top's cover needed three hold rounds
  because the nearest cover reused a net ahead of the hold padding.
- The mapping step's own exact check was seen to fail on edit lists broken
  on purpose (a wrong pin, and a data pin moved on an unchanged register)
  in scratch netlists, not in a test that make runs.
