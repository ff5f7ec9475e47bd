.. ==========================================================================
.. 2026-12-26-eco1.rst
.. ECO 1, revision 0x02 on the release 1.0 layouts
.. ==========================================================================

===============================================
ECO 1, revision 0x02 on the release 1.0 layouts
===============================================

1 Change
========

Revision 0x02 clamps the canceled output to -255..+255, so that
``out_data`` never carries 9'h100, and reads 0x02 in the revision field of
the ID register (Alunite-RC specification, section 11). The change is held
in three patches, which ``make ECO=1`` applies to a copy of the sources in
build/eco1/src. rtl/, tb/, model/ and tests/ stay as released.

====================== ===============================================================
Patch                  Content
====================== ===============================================================
eco/eco1/rtl.patch     lane_cancel.sv: the low clamp LOWEST becomes -255;
                       top_axi_regs.sv: the revision field of ID_VALUE becomes 0x02
eco/eco1/model.patch   the reference model clamps to -255..255, and its self-test
                       expects it
eco/eco1/tb.patch      the scoreboard expects -255..+255; the bench expects ID
                       0x414C0402, flags any valid 9'h100 in every run, and adds the
                       run negative_rail
====================== ===============================================================

The patches stood in eco/ at the time of this record and were moved to
eco/eco1/ when ECO 2 was added.

negative_rail drives all lanes at -64 with zero taps (a difference of half
a code below -255) and then against converged taps with all symbols at +3
(a difference near -450), and reads ID. The patched model writes new
workload vectors, in which 94 samples change from -256 to -255; the other
six vector files are unchanged. The run's result on each RTL is below
(``make ECO=1 eco-test eco-test-bad``, seed 8).

==================== ============================================================
RTL                  negative_rail
==================== ============================================================
released             FAIL, 1,317 errors, every one a -256 seen at the output
patched              PASS, every lane at -255 on at least 32 and 96 samples
==================== ============================================================

2 Method
========

The ECO stage (flow/eco.tcl) runs on each level's routed release database,
which the frozen scripts rebuild to release 1.0's DEF (compared by cmp
with release 1.0's for this record). Its steps are these.

1. The patched RTL is synthesized with the release's script. The
   equivalence checker compares the patched netlist with the release's
   register by register, and the registers whose next state differs are
   the changed registers.
2. flow/eco_cones.py walks each changed register's fan-in cone in the
   patched netlist back to register outputs and input ports, and writes it
   as data for the stage. Register names match between the netlists, gate
   and net names do not.
3. The stage removes the fill, creates the cone's cells and nets, connects
   the leaves to the release's register outputs (input ports after their
   port buffers), moves each changed register's D pin to its new cone, and
   removes every gate that then drives nothing.
4. The new cells start at the mean of their neighbours and are legalized
   with every release cell locked. Repair then runs with every release cell
   and every net that no new cell reaches held by do-not-touch flags, so it
   sizes and buffers only the new cones.
5. Nets with a new or lost pin lose their wires and are routed again,
   globally in incremental mode and then in detail. Fill is placed again,
   the supply connected, and the final database, DEF, netlist and
   parasitics are written as the finish stage writes them.

The top's ECO reads the partition's ECO views, whose LEF equals the
release's (cmp), and applies its own patch. The release layouts hold no
spare cells: the flow never placed any, since no ECO was planned when the
layouts were closed. The new cells therefore take free sites where fill
stood, the base layers change, and the ECO is not metal-only.

3 Cones and size of the change
==============================

The changed registers and cones are those that the stage found. The counts
of added, removed, resized and moved cells and of rerouted nets are
sign-off's own figures of its frozen check, against the release DEF.

=================== ============================== ===================================
Item                rc_lane                        alunite_rc
=================== ============================== ===================================
changed registers   u_cancel.error[0], [9], [18],  u_axi_regs.axi_rdata[0], [1]
                    [27] (bit 0 of each sample)
cone cells          191 (94 FAx1, 78 INVx1, 19     153 (read multiplexer of bits 0
                    other; the sample's 20-bit     and 1)
                    difference and clamp)
cone leaves         108 register outputs           63 register outputs, 16 ports
cells added         191                            147 (136 of the cone, 8 that
                                                   repair rebuilt, 3 hold buffers)
cells removed       9                              43
cells resized       0                              0
cells moved         0                              0
nets rerouted       392                            376
=================== ============================== ===================================

Only bit 0 of each error register changes function, since the old and new
clamps differ in the lowest bit alone. Its cone reads the whole difference
of the sample, so the copy repeats the subtraction that bits 1 to 8 still
use, and only nine gates of the old bit 0 logic fall dead.

4 Timing and power, before and after
====================================

Sign-off figures are from the runs of rc_lane_eco1 and alunite_rc_eco1 in
build/eco1/signoff, both SIGNOFF PASS (28 and 30 passed). Flat figures are
from ``make ECO=1 flat-timing``. The release figures are those of release
1.0 (runs/2026-12-25-release.rst).

=============================== ============ ============
Figure                          Release 1.0  ECO 1
=============================== ============ ============
rc_lane setup, sign-off         +52.7 ps     +39.0 ps
rc_lane hold, sign-off          +9.7 ps      +9.7 ps
alunite_rc setup, sign-off      +104.4 ps    +104.8 ps
alunite_rc hold, sign-off       +7.4 ps      +7.4 ps
flat setup, func SS             +55.8 ps     +23.9 ps
flat hold, func FF              +9.9 ps      +9.8 ps
flat hold, shift FF             +3.1 ps      +3.1 ps
rc_lane power                   20.91 mW     21.00 mW
alunite_rc power                271.6 mW     272.4 mW
static drop, rc_lane            0.368%       0.370%
static drop, alunite_rc         1.508%       1.508%
=============================== ============ ============

The partition's worst path now runs through the new cone of
u_cancel.error[27], from the adder tree's owed bit through a ripple chain
of full adders, at +23.9 ps in the flow and +39.0 ps at sign-off. The
top's worst path is unchanged. The ECO's equivalence checks prove both final
netlists equal to the patched RTL (``make ECO=1 eco-equivalence-levels``),
and every own check of the 1.0 GHz grade passes on the ECO layouts.

5 Left undone
=============

- No spare cells exist, so the ECO is not metal-only (section 2).
- The cone copy is whole, from register to register. A cut at internal
  nets that the release already computes would have reused the
  subtraction and added only the clamp's gates, but the flow has no search
  for internal equivalent points.
- Repair on the new cells reports estimated hold misses on kept nets that
  it may not touch. Hold after routing and extraction passes at both
  levels, which the stage's own checks confirm.
- Every rerouted net is routed again whole, leaf nets included, not only
  the new branches.
- The frozen check's list of removed cells stands in each configuration
  as the stage's change report gives it. A change of the patch needs the
  list renewed.
- DRC ran on sign-off's sampled windows, as for the release.
