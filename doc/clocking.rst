.. ==========================================================================
.. clocking.rst
.. Clock networks of the Alunite-RC top
.. ==========================================================================

=====================
Alunite-RC clocking
=====================

1 Core clock
============

``core_clk`` enters on the north edge on the spine axis (x = 139.536 um) and
passes the core clock mux just below its pin. A trunk of BUFx12 buffers
runs down the spine axis to the centre of the eight partition core_clk
pins, with a buffer every 70 um at most. There the trunk end drives two
roots side by side: the root of the H-tree, which reaches the partitions,
and the register root, which carries the top's own registers, the SRAMs and
the cfg_clk gate. Both are built by flow/top_cts.tcl. Clock wires are
estimated with the resistance and capacitance of M5, on which the trunks
are routed.

1.1 H-tree
----------

The H-tree has three levels of BUFx12 buffers on the spine axis. The root
drives one buffer at the middle of the two northern partition rows and one
at the middle of the two southern rows. Each of those drives a buffer at
the height of each of its rows, and that buffer drives the west and the
east partition pin of its row. The branches of a level are equal, as the
table shows.

=========== ================================= ========== ==================
Level       From                              To         Branch (um)
=========== ================================= ========== ==================
1           centre of the pins                2 buffers  82.08 north, south
2           middle of two rows                4 buffers  41.04 north, south
3           height of a row                   8 pins     30.24 west, east
=========== ================================= ========== ==================

1.2 Register tree
-----------------

The tree builder builds the tree below the register root alone, bounded to
40 ps of skew. It sees only the top's registers and the cfg_clk gate: the
partition pins hang on the H-tree, and the SRAM clock pins are taken off
the root before the tree is built. Each SRAM then gets a leaf buffer of its
own beside its clock pin, driven by the net that drives the nearest
register leaf, so that it is clocked at the level of the registers around
it.

1.3 Balance with the partitions
-------------------------------

A partition's registers are reached at its core_clk pin plus its own
insertion, which its Liberty view gives as the shortest and longest clock
tree path at the pin's slew. The
top's registers are brought to the same mean at SS by BUFx4 buffers between
the trunk end and the register root, one at a time, until the two means lie
within 8 ps or the gap changes sign. Where the top's registers came late,
the buffers would go ahead of the H-tree root instead. The balance is
measured again on every rerun, so a new partition view is taken up without
an edit.

1.4 cfg_clk
-----------

The cfg_clk gate is the only clock gate of the top. The tree builder builds
the cfg_clk tree below it, and would hang the gate on a leaf of the
register tree, where cfg_clk comes later than core_clk by the gate and its
own tree. The gate's clock pin is therefore moved to the net of the trunk
end, the delay chain or the register tree within 200 um of it whose arrival
makes up that difference. The five nets whose arrival comes nearest are
tried in turn, and the gate stays on the one that brings the mean of
cfg_clk nearest that of the partitions at SS. ``axi_aclk`` leaves from the
cfg_clk tree through its port buffer.

2 Lane clocks
=============

Each lane clock runs from its port on the west edge through its lane clock
mux, which sits beside the pin, and then east through the channel north of
its partition row, beside its data, with a BUFx12 every 60 um at most. The
clocks of the east column cross the spine in the same channel. No register
of the top is on a lane clock, so a lane clock's insertion is that of its
partition's lane_clk pin plus the partition's own.

3 Scan clock
============

In shift mode ``scan_clk`` reaches every partition's lane_clk pin through
the lane muxes, and the top's registers through the core mux and the whole
core tree. Left alone, the lane registers would be clocked over 500 ps
before the top's at SS, and the lane chains' scan ports, which count from
the mean arrival at the top's registers, could not meet hold in shift mode
and setup in functional mode at once. The lane muxes therefore take
scan_clk behind a chain of BUFx4 buffers at the west end of each channel.
Each channel's chain is fitted on its own, one buffer a round, until the
lane registers of that channel come within 8 ps of 250 ps ahead of the
top's registers at SS on the estimated wires, since scan_clk reaches the
northern channels last. Routed, the lane clocks come about 130 ps later
against the top's than estimated, so the lane registers end about 120 ps
ahead of the top's at SS and 50 ps at FF. A lane register late against the
mean arrival would need hold padding on every lane input in shift mode, and
the functional setup of the same inputs cannot spare it. The nets from the
scan_clk pin to the muxes are clock nets, estimated and routed as such. The
test input of a lane mux is used in shift mode alone.

In shift mode the forwarded ``axi_aclk`` leaves as data against the mean
arrival of scan_clk. Buffers ahead of its port buffer bring its hold slack
to 30 ps on the estimated wires, since repair leaves a clock net alone and
routing took 18 ps of it.

4 Constraints on the tree
=========================

The port budgets count from the mean arrival of each clock at the top's
registers, so both modes' constraints are read again once the tree stands,
before timing repair. Every stage from the tree on times both modes at SS
and FF.

``scan_en`` and the scan inputs are static in functional use and change
only in test, so they are timed like the resets: their delay from the pin
to the flops of every clock is bounded at 800 ps, with no hold relation.
The partition keeps 400 ps of that bound from its own pin. A partition's
view nets the clock arrival of the register that sets the check out of the
check at its scan_en pin, so the top bounds scan_en to those pins at 702 ps
as the view counts it: the 800 ps bound less the partition's 287 ps from
its pin to a register with its setup, plus that register's 190 ps arc.
make sdc-figures holds both partition figures of the top's constraints,
this bound and the lane_clk insertion below, to the partition's current
view within 5 ps.

The lane data are captured inside the partitions, which the top sees by
their views. The top therefore counts their 450 ps budget from the arrival
at the driver of each partition's lane_clk pin plus the partition's own
lane_clk insertion at SS (76 ps, 74.8 ps in the current view), and their
hold budget from the edge at the laneK_clk pin. The timer keeps one
reference pin for each port and clock, so the hold budget is set on a
virtual clock of the same waveform, laneK_pin_clk. Flat timing reads both
from the capture registers themselves.

The partitions are timed by their Liberty views. In shift mode one clock
drives both clock pins of a partition, and the paths between them inside
the partition, which end on the first stages of its synchronizers, are not
seen by the top. Those stages are on no scan chain.

5 Targets and results
=====================

The table gives the targets of the specification and the figures that
``make clock-report`` measured on the flat, routed and extracted top with
its eight partitions, on the 1.0 GHz layout that the clean checkout of
commit 6a2332b built and signed off (record 2026-12-27-clean-signoff).
Each figure is the rising edge's arrival at a register or SRAM clock pin
from the edge at the clock's own pin, midway between the early and the
late arrival.

=============================== ============ ============== ==============
Figure                          Target       SS             FF
=============================== ============ ============== ==============
core_clk insertion, latest      600 ps       451.2 ps       262.4 ps
core_clk skew, flat             100 ps       23.4 ps        17.8 ps
core_clk skew, one partition    80 ps        12.4 ps        10.2 ps
lane clock insertion, latest    350 ps       232.5 ps       129.4 ps
lane clock skew                 80 ps        3.2 ps         3.5 ps
=============================== ============ ============== ==============

On the layout of release 1.0 (commit 9169875) the latest core_clk
insertion was 469.1 ps at SS and the flat skew 38.8 ps.

The balance is set on the estimates of the clock tree stage, and the flat
skew includes what routing moved.

6 Low-power build
=================

The low-power build (specification, section 14) puts clock gates between
the partition's trees and its registers, and between the top's register
tree and its SRAMs. The partition's tree is built by the tree builder over
the whole of core_clk and lane_clk, through the gates, so each gate hangs
on the tree like a register with a subtree of its own below it, and the
tree is balanced through them. It is built of BUFx4 and BUFx6f cells below
a BUFx12 root, in place of BUFx12 throughout, to save clock power.

At the top each SRAM gate drives a leaf buffer beside the SRAM's clock pin,
since a gate alone broke the slew limit at the 256x128's pin (352 ps
against 320 ps). The gate first hangs one level above the nearest register
leaf. Where its SRAM then lies more than 20 ps (GATE_BALANCE_TOLERANCE)
from the mean of the top's registers at SS, the four nets of the register
tree within 200 um that promise most are tried in turn, each timed on
estimated wires, and the gate stays on the best. The top's own registers
have no gates (specification, section 14.2).

The table gives the figures of ``make clock-report`` on the build's final,
extracted layout, with every gated register counted through its gate.

=============================== ============ ============== ==============
Figure                          Target       SS             FF
=============================== ============ ============== ==============
core_clk insertion, latest      600 ps       518.9 ps       293.4 ps
core_clk skew, flat             100 ps       77.7 ps        43.4 ps
core_clk skew, one partition    80 ps        14.9 ps        13.2 ps
SRAM clock pins, spread         -            54.3 ps        32.4 ps
lane clock insertion, latest    350 ps       260.3 ps       145.4 ps
lane clock skew                 80 ps        4.0 ps         3.9 ps
=============================== ============ ============== ==============

The lane_clk tree of the partition also feeds the eight word gates of the
elastic buffer, and its smaller buffers make it deeper: the lane capture
registers are reached at 116 ps in the partition, against 76 ps in the
other builds, and the top's constraints carry that figure for this
layout.
