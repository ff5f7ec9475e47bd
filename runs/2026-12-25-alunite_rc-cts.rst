.. ==========================================================================
.. 2026-12-25-alunite_rc-cts.rst
.. Clock tree of the top
.. ==========================================================================

======================
Top, clock tree
======================

1 Run
=====

The placed top was taken through ``make LEVEL=alunite_rc cts``
(flow/top_cts.tcl), which builds the core trunk and H-tree, the lane clock
repeaters and the register tree, balances them and repairs timing in both
modes at SS and FF. The design is described in the Alunite-RC clocking
document. The stage ran on 8 threads in about 40 s. The router's strict
mode stops at two messages that the partition models raise in shift mode
(STA-3792, STA-3793), which the shared make include does not let pass, so
the stages from the tree on were run with those two added to the messages
let pass, from a wrapper outside the repository.

2 Results
=========

The table gives the figures of build/alunite_rc/reports/4_cts_summary.rpt
and 4_cts_flat_clocks.rpt of the last run, on placement estimates.

=========================================== ======================================
Figure                                      Value
=========================================== ======================================
trunk, H-tree                               2 buffers, 7 buffers to 8 pins
register tree                               4,124 sinks on the register root
delay ahead of the register root            4 BUFx4, partitions -9.9 ps at SS after
cfg_clk gate                                on the register root net, 15.2 ps from
                                            the partitions at SS
shift balance of the lane muxes             23 rounds, 92 BUFx4 on 4 channels
axi_aclk in shift mode                      2 BUFx4, hold slack -18.3 to +17.1 ps
setup WNS, hold WNS (worst scene)           +47.4 ps, +10.0 ps
hold buffers                                3,443
cells (no tap or fill)                      24,947
=========================================== ======================================

3 Findings
==========

3.1 Partitions against the top's registers
------------------------------------------

With the register root beside the H-tree root, the partitions' registers
came 87.9 ps after the top's at SS, from the stage log:

.. code-block:: text

   clock tree: partitions +87.9 ps from the top's registers at SS
   clock tree: partitions +62.6 ps from the top's registers at SS
   clock tree: partitions +38.4 ps from the top's registers at SS
   clock tree: partitions +14.3 ps from the top's registers at SS
   clock tree: partitions -9.9 ps from the top's registers at SS

Four BUFx4 between the trunk end and the register root closed the gap.

3.2 cfg_clk
-----------

Left on the leaf where the tree builder put it, the cfg_clk gate clocked
its 204 registers 107 ps after the core_clk registers at SS, and a first
choice of a net by its arrival alone put them 248 ps late, because the
tree builder makes the cfg_clk tree deeper than its sinks need. The gate
now tries the five nets nearest in arrival and keeps the best, 15.2 ps
from the partitions.

3.3 scan_en and the lane clocks
-------------------------------

The functional constraints gave scan_en every delay with ``-add_delay``,
so that on the second reading the delay from before the tree stayed
beside the new one. The top's flops then missed hold by up to 440 ps at SS
against edge 0. Its core_clk delay, counted from the mean arrival near
480 ps, then missed setup at the partitions' lane_clk pins by 169 ps, and
bounded as a crossing it missed its 800 ps by 384 ps. scan_en is now timed
against the lane clocks alone, the first delay replacing, with 20% of the
period, and its paths into the flops of other clocks are bounded as
crossings. In the sign-off run of this record the crossing bound and the
budgets pass.

3.4 Shift mode
--------------

In shift mode the lane registers came 672 ps before the top's at SS. The
lane chains' scan_out then needed over 400 ps of hold delay in shift mode
and had 180 ps to give in functional mode. Buffers ahead of the lane muxes'
test inputs close the gap to under 8 ps, and ``axi_aclk``, which leaves as
data in shift mode, takes buffers to a hold slack of 17.4 ps.

3.5 Unread AXI inputs
---------------------

The low address bits, the protection bits, 14 data bits and one strobe are
read by nothing. In shift mode their delay named a reference pin, and the
router listed each as an endpoint of its own, which the timing check stops
at. Their delay now counts from the scan_clk edge at the port.

4 Not checked
=============

Flat timing with the partitions' netlists was not run; the flat skew is
composed from the partitions' Liberty insertion.
