.. ==========================================================================
.. 2026-12-25-1100-misses.rst
.. Release 1.0 layout timed at the 1.1 GHz period
.. ==========================================================================

=============================================
Release 1.0 layout at 909 ps
=============================================

1 Runs
======

The layouts of release 1.0 (commit f818f91, both levels built from a clean
checkout) were timed at the 1.1 GHz grade's period of 909 ps, with the
grade's limits and the functional constraints as they stand at commit
8cff0b7, which take the period from the grade. Nothing was rebuilt.

- Partition: ``signoff run signoff/rc_lane_1100.toml -D build=RELEASE
  --only slack``, on the routed partition and sign-off's own extraction.
- Top: ``signoff run signoff/alunite_rc_1100.toml -D build=RELEASE --only
  slack``, with the release partition's Liberty views, which were written
  at 1.0 GHz. The views' arcs do not depend on the period, but their
  minimum period at the core_clk pin does.
- Flat: the flat timing sessions of ``make flat-timing`` (both netlists,
  the flow's SPEF of each copy, the top's constraints) at SS and FF in both
  modes, and one more SS session that listed every failing endpoint with
  its start point.

2 Results
=========

Hold and the shift mode were met everywhere. Setup at SS missed at each
level and flat.

===================== ============ ============ ========== ==========================
Timing                Setup WNS    Setup TNS    Failing    Hold WNS
                                                endpoints
===================== ============ ============ ========== ==========================
rc_lane alone         -26.1 ps     -444.7 ps    54         +9.7 ps
alunite_rc alone      -76.0 ps     -80.2 ps     2          +7.4 ps
alunite_rc, partition -33.4 ps                  8 pins     
minimum period
flat, func SS         -89.2 ps     -10,646 ps   952        +26.9 ps (SS), +9.9 ps (FF)
flat, shift           +425.6 ps                 0          +4.3 ps (SS), +3.1 ps (FF)
===================== ============ ============ ========== ==========================

The table below sorts the 952 flat failing endpoints by the classes of
the plan's risks. The counts are over the eight copies.

=================================================== ========= ========== ====================================
Class                                               Endpoints Worst      Paths
=================================================== ========= ========== ====================================
Partition FIR adder tree                            592       -33.2 ps   window symbols and window valid bits
                                                                         into the tree's partial sums, tree
                                                                         level 2 to level 4, into the error
LMS 28-bit saturating accumulate                    272       -35.2 ps   tap accumulator to itself (172), the
                                                                         step into the tap (36), the error
                                                                         sign into the step (64)
Probe correlator (not a class of the plan)          78        -26.3 ps   correlation sum, absolute value and
                                                                         pair sum into the magnitude
AXI4-Lite inputs (transmit and lane inputs class)   10        -89.2 ps   axi_awvalid and axi_araddr through
                                                                         the register decode
Transmit and lane inputs                            0         +8.9 ps    lane5_data into its capture register
Gray pointer and buffer word crossings              0                    bounded by 800 ps, not by the period
Window bus and broadcast from the spine             0
Canceled output to the east edge                    0
Top-to-partition paths seen only flat               0                    none of the failing paths crosses a
                                                                         partition's edge
=================================================== ========= ========== ====================================

3 Causes
========

The partition's classes are logic depth at a clock the netlist was not
built for. Synthesis had mapped the FIR tree, the accumulator and the
probe for 1,000 ps, and the layout used no SLVT. The worst partition path
(u_fir tree level 2 to level 4) spends 784 ps after its register's output
in 21 LVT cells, 15 of them full-adder carries (FAx1) in a chain.

The AXI misses come from hold padding. The AXI inputs count from the
forwarded clock, whose pin is about 590 ps after core_clk, with a least
input delay of 0 ps, so every AXI input took hold buffers (the worst path
holds 15 of them, 300 ps) to keep the cfg_clk registers' hold at FF. At
1,818 ps the remaining setup is too short for them.

The partition view's minimum period at its core_clk pin is the
partition's own worst path, so it follows the partition.

4 What followed
===============

The grade is built from the RTL at its own period, and its fixes are in
the record 2026-12-25-1100-closure: synthesis for 909 ps, SLVT offered to
setup repair's threshold swap on late paths, and the top's AXI paths
repaired for both checks at the new period.
