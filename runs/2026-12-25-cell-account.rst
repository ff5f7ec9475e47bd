.. ==========================================================================
.. 2026-12-25-cell-account.rst
.. Cells that the layout flow adds, and their causes
.. ==========================================================================

============================================
Added cells of both levels, before and after
============================================

1 Run
=====

``make LEVEL=X cell-account`` compares each stage database with the one
before it, from the synthesis netlist to the final database, and traces
every added buffer or inverter through the other added cells back to the
driver and forward to the loads that synthesis gave it. Kinds and net
classes follow the names of cells, nets and pins. The hold buffers were not
timed by the account, so their mode and corner come from the probes named
below. Before is the signed-off layout of commit bae5df0
(runs/2026-12-25-signoff.rst); after is the signed-off layout of commit
9169875 (runs/2026-12-25-release.rst).

The table gives the cells of each level at synthesis and in the final
database, fill, decap and tap cells left out.

================== ============ ============ ============ ============
Level              Synthesis    Final before Final after  Change
================== ============ ============ ============ ============
rc_lane            28,488       32,071       31,620       -451
alunite_rc, own    14,342       33,117       21,784       -11,333
block, all levels  242,246      289,685      274,744      -14,941
================== ============ ============ ============ ============

The counts are the flow's, and sign-off counts 20 cells fewer in the top's
synthesized netlist (14,322). The top synthesized to 14,345 cells before
and 14,342 after, with the same RTL and a changed constraint.

2 Causes and fixes
==================

2.1 Crosstalk cures of the repair
---------------------------------

The router's design repair also buffers, against crosstalk, every net into
or over a hardened block and every net ahead of a reset pin. At the top's
global route it found 6,445 nets "into or over blocks that need sharper
edges" (RSZ-9972) and added 5,092 buffers to them, and at placement its
timing-driven pass had already spent about 4,700 cells on the same nets:
the window bus, the status and control nets and the lane channels, which
all run over the partitions and SRAMs. No limit of the specification asks
for crosstalk margins, and sign-off times none. The cures are now turned
off in the repair settings (tools notes, section 4). The partition holds no
block, and its count did not change.

2.2 Hold repair beyond the margin
---------------------------------

Hold repair aimed at the 10 ps margin but also kept slack in hand at ends
that already met it. On the top's global route it added 1,680 hold buffers
for 55 ends that missed; a probe on the same database with repair told to
pad only the ends that miss the margin added 88 and reached the same worst
slack of +10.0 ps. A lane input that stood at +24.3 ps before repair ended
at +43.5 ps. Every hold repair now pads only the misses.

The top's clock tree stage repaired hold on placement estimates, which put
the lane clocks 8 ps later at FF than the routed wires do and left lane
inputs up to 20 ps over the margin. The top now repairs hold from global
route on.

2.3 scan_clk against the lane registers
---------------------------------------

In shift mode the lane registers of every partition are clocked through
the lane muxes, behind delay chains fitted at the clock tree stage so that
they meet the mean arrival at the top's registers. Routed, they came 230 ps
after it at SS. Every lane input then needed hold padding in shift mode
(up to 85 ps at FF), and the same padding took the functional setup of the
lane inputs to -5.3 ps. Two faults of the fit were the cause. The nets from
the scan_clk pin to the muxes were estimated as signal wires, 170 ps slower
than as the clock nets they are routed as, and the remaining estimate error
put the lane clocks 130 ps later than fitted. The feeds are now clock nets,
and the fit aims the lane registers 250 ps ahead of the top's on the
estimates, about 120 ps once routed, which the clocks check of sign-off (5%
of the scan period) allows.

2.4 Shift-mode crossings in the partition
-----------------------------------------

In shift mode both clock pins of a partition carry scan_clk, and the Gray
pointer and buffer-word crossings, which have no hold relation in
functional mode, were timed for hold between the lane_clk and core_clk
trees: 107 hold buffers a partition. They end on D pins, which no scan
register takes while scan_en is high, or on unscanned synchronizer stages,
so the shift constraints now give them the functional mode's 800 ps bound
and no hold relation, each with its reason. The scan flush benches drive
every functional input at random while the chains shift, and every chain of
both levels still flushes.

2.5 test_mode
-------------

With the cures off, the test_mode net, which case analysis holds constant
in both modes, kept its loads and was shrunk by later sizing, and sign-off
read 567 ps of slew on it against 320. Placement now repairs it with the
case lifted and keeps its 23 buffers and inverters.

3 Results
=========

The tables give the added cells of the final database by kind, before and
after.

================ ========== ========== ========== ==========
Kind             rc_lane    rc_lane    top        top
                 before     after      before     after
================ ========== ========== ========== ==========
repeater         1,149      1,116      11,058     3,082
hold buffer      1,283      826        6,277      3,234
clock tree       323        399        370        327
scan_en tree     583        552        637        389
port buffer      334        334        434        600
tie cell         1          1          2          2
other            60         135        42         239
total            3,733      3,363      18,820     7,873
================ ========== ========== ========== ==========

At the top, by net class:

========================================== ========== ==========
Net class                                  Before     After
========================================== ========== ==========
lane data and lane clocks in the channels  2,808      1,803
window bus and broadcast                   3,253      1,295
status and control                         4,941      1,556
canceled output                            1,194      396
SRAM inputs and outputs                    2,473      953
scan chains, scan_en and scan_clk          2,421      833
AXI                                        1,346      713
reset                                      123        61
core_clk and cfg_clk trees                 261        263
========================================== ========== ==========

Kind "other" is logic that timing repair wrote anew. The top's port buffers
grew by 166, which the account does not explain.

4 What stays, and why
=====================

The added cells that remain are each needed by a limit, as the table gives.

=========================================== ========== =========================================
Cells                                       Count      Limit
=========================================== ========== =========================================
top: hold buffers on the lane inputs        1,495      hold at SS and FF of the lane inputs,
                                                       whose budget counts from the laneK_clk
                                                       pin with a least delay of 0 ps, while
                                                       the lane registers lie behind the lane
                                                       clock's insertion
top: hold buffers into the SRAMs            713        the SRAMs' 50 ps hold at every corner
partition: hold buffers on the core inputs  456        the partition's core input budget, whose
                                                       least delay is 0 ps
hold buffers on scan chains                 320 + 166  hold in shift mode at the 10 ps margin,
                                                       which flat timing needs
repeaters                                   1,116 +    the 320 ps slew limit and setup at
                                            3,082      1.0 GHz on long nets (window bus and
                                                       status between spine and partitions,
                                                       the history write data to ten SRAMs, the
                                                       FIR and LMS fan-out in the partition)
port buffers                                334 + 600  sign-off's buffer at each switching port
scan_en trees                               552 + 389  the 320 ps slew limit on 6,168 and 4,323
                                                       scan enable pins, built at the flow's
                                                       fanout of 24
clock trees                                 399 + 327  insertion and skew targets
=========================================== ========== =========================================

The fanout of 24 is the flow's setting, not a limit; a scan_en tree of
larger buffers with more loads each was not tried. The lane-input hold
padding follows from the least input delay of 0 ps at the laneK_clk pin,
which the constraints take because the specification gives the lane
budget's upper end only; a PHY that holds its data after its clock edge
would need less of it.

5 Global route overflow
=======================

The route record of the top gave 1 track of overflow on 1 gcell edge. That
figure was the last iteration's line of the router's log. Its final
congestion table shows no overflow on any layer, in that run and in this
one, and detailed routing ends with no violation. The congestion report in
the build folder was from an older run, since the router writes it only
where overflow remains; the flow now removes it before each global route.
The tightest area of this run lies in the spine at (148, 141) um, at 116%
of what detailed routing can fill, on 0.3% of the die.

6 Not checked
=============

The net classes are assigned by names, and a gate takes the class of its
nearest register, pin or port. The hold buffers' corners were read from
probes on single paths, not from a timing of every buffer.
