.. ==========================================================================
.. gray_report.rst
.. Gray pointer bus report, written by flow/gray_check.py
.. ==========================================================================

==========================
Gray pointer bus report
==========================

1 Measurement
=============

Each lane partition moves its elastic buffer's 4-bit Gray write pointer
(``u_buffer.write_gray``) from lane_clk into core_clk through the
two-stage synchronizer ``u_buffer.u_pointer_sync``. The figures below
were read by flow/gray_report.tcl from the routed netlist and its
extracted parasitics, with the functional constraints and propagated
clocks, one corner a session. The flat top reads the partition's netlist
and parasitics under each of its eight instances. The capture of each
bit is the one D pin in the fanout of its write_gray flop, and is held
to be the first stage of the same bit. The layout is that of the grade
whose core and lane clocks have a period of 909 ps.

Times are in ps and count from the rising edge of the launch clock at
its port, so they include the launch clock's insertion. The insertion is
the late arrival at the clock pin of the write_gray flop. The pin delay
is the late arrival at the D pin of the first synchronizer stage less
that insertion, which is the delay that set_max_delay bounds. The port
delay is the late arrival itself. The spread of a bus is its latest late
arrival less its earliest early arrival over the four bits, each taken
over both edges of the data. The skew is the same over the late arrivals
alone.

Both delays are held to 800 ps and the spread to 200 ps, at both corners
(Alunite-RC specification, section 7.3).

The buffer's data words also cross from lane_clk into core_clk, from
``u_buffer.storage`` to ``u_buffer.read_word``. They are read only after
the synchronized pointer passes them, so they are no Gray bus and are
not reported here. Their delay is bounded by set_max_delay.

2 Partition rc_lane
===================

2.1 SS corner
-------------

The session read build/1100/rc_lane/6_final.v, build/1100/rc_lane/6_final.spef, and wrote its report at 2026-12-26 02:07 UTC.
The table gives each bit.

=================== === ========= ========= ======================== =============
Bus                 Bit Insertion Pin delay Port delay, late arrival Early arrival
=================== === ========= ========= ======================== =============
u_buffer.write_gray 0   83.2      80.4      163.6                    137.5
u_buffer.write_gray 1   83.1      81.3      164.5                    138.3
u_buffer.write_gray 2   83.1      79.0      162.2                    136.2
u_buffer.write_gray 3   83.0      89.1      172.1                    145.2
=================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=================== ====== ==== ================= ==================
Bus                 Spread Skew Longest pin delay Longest port delay
=================== ====== ==== ================= ==================
u_buffer.write_gray 35.9   10.0 89.1              172.1
=================== ====== ==== ================= ==================

2.2 FF corner
-------------

The session read build/1100/rc_lane/6_final.v, build/1100/rc_lane/6_final.spef, and wrote its report at 2026-12-26 02:07 UTC.
The table gives each bit.

=================== === ========= ========= ======================== =============
Bus                 Bit Insertion Pin delay Port delay, late arrival Early arrival
=================== === ========= ========= ======================== =============
u_buffer.write_gray 0   48.7      41.4      90.1                     76.9
u_buffer.write_gray 1   48.2      41.7      90.0                     76.9
u_buffer.write_gray 2   48.7      40.8      89.4                     76.2
u_buffer.write_gray 3   48.6      45.0      93.5                     80.6
=================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=================== ====== ==== ================= ==================
Bus                 Spread Skew Longest pin delay Longest port delay
=================== ====== ==== ================= ==================
u_buffer.write_gray 17.3   4.1  45.0              93.5
=================== ====== ==== ================= ==================

3 Flat top alunite_rc
=====================

3.1 SS corner
-------------

The session read build/1100/rc_lane/6_final.v, build/1100/alunite_rc/6_final.v, build/1100/alunite_rc/6_final.spef, build/1100/rc_lane/6_final.spef, and wrote its report at 2026-12-26 02:07 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   195.8     80.4      276.3                    236.4
u_lane0/u_buffer.write_gray 1   195.8     81.3      277.1                    237.2
u_lane0/u_buffer.write_gray 2   195.8     79.0      274.8                    235.2
u_lane0/u_buffer.write_gray 3   195.7     89.1      284.8                    244.2
u_lane1/u_buffer.write_gray 0   195.2     80.4      275.6                    235.9
u_lane1/u_buffer.write_gray 1   195.2     81.3      276.5                    236.7
u_lane1/u_buffer.write_gray 2   195.2     79.0      274.2                    234.6
u_lane1/u_buffer.write_gray 3   195.1     89.1      284.2                    243.6
u_lane2/u_buffer.write_gray 0   193.6     80.4      274.0                    234.4
u_lane2/u_buffer.write_gray 1   193.5     81.3      274.9                    235.2
u_lane2/u_buffer.write_gray 2   193.5     79.0      272.5                    233.2
u_lane2/u_buffer.write_gray 3   193.4     89.1      282.5                    242.2
u_lane3/u_buffer.write_gray 0   195.2     80.4      275.7                    235.9
u_lane3/u_buffer.write_gray 1   195.2     81.3      276.5                    236.7
u_lane3/u_buffer.write_gray 2   195.2     79.0      274.2                    234.7
u_lane3/u_buffer.write_gray 3   195.1     89.1      284.2                    243.7
u_lane4/u_buffer.write_gray 0   234.3     80.4      314.8                    270.8
u_lane4/u_buffer.write_gray 1   234.3     81.3      315.6                    271.6
u_lane4/u_buffer.write_gray 2   234.3     79.0      313.3                    269.5
u_lane4/u_buffer.write_gray 3   234.2     89.1      323.3                    278.5
u_lane5/u_buffer.write_gray 0   231.8     80.4      312.3                    268.5
u_lane5/u_buffer.write_gray 1   231.8     81.3      313.1                    269.3
u_lane5/u_buffer.write_gray 2   231.8     79.0      310.8                    267.3
u_lane5/u_buffer.write_gray 3   231.7     89.1      320.8                    276.3
u_lane6/u_buffer.write_gray 0   229.1     80.4      309.5                    266.0
u_lane6/u_buffer.write_gray 1   229.0     81.3      310.3                    266.8
u_lane6/u_buffer.write_gray 2   229.0     79.0      308.0                    264.8
u_lane6/u_buffer.write_gray 3   228.9     89.1      318.0                    273.8
u_lane7/u_buffer.write_gray 0   231.3     80.4      311.7                    268.0
u_lane7/u_buffer.write_gray 1   231.3     81.3      312.6                    268.9
u_lane7/u_buffer.write_gray 2   231.3     79.0      310.3                    266.8
u_lane7/u_buffer.write_gray 3   231.2     89.1      320.3                    275.8
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 49.6   10.0 89.1              284.8
u_lane1/u_buffer.write_gray 49.5   10.0 89.1              284.2
u_lane2/u_buffer.write_gray 49.4   10.0 89.1              282.5
u_lane3/u_buffer.write_gray 49.5   10.0 89.1              284.2
u_lane4/u_buffer.write_gray 53.7   10.0 89.1              323.3
u_lane5/u_buffer.write_gray 53.5   10.0 89.1              320.8
u_lane6/u_buffer.write_gray 53.2   10.0 89.1              318.0
u_lane7/u_buffer.write_gray 53.4   10.0 89.1              320.3
=========================== ====== ==== ================= ==================

3.2 FF corner
-------------

The session read build/1100/rc_lane/6_final.v, build/1100/alunite_rc/6_final.v, build/1100/alunite_rc/6_final.spef, build/1100/rc_lane/6_final.spef, and wrote its report at 2026-12-26 02:08 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   107.9     41.4      149.3                    128.8
u_lane0/u_buffer.write_gray 1   107.4     41.7      149.1                    128.7
u_lane0/u_buffer.write_gray 2   107.8     40.8      148.6                    128.1
u_lane0/u_buffer.write_gray 3   107.7     45.0      152.7                    132.5
u_lane1/u_buffer.write_gray 0   107.5     41.4      148.9                    128.4
u_lane1/u_buffer.write_gray 1   107.0     41.7      148.8                    128.4
u_lane1/u_buffer.write_gray 2   107.5     40.8      148.2                    127.7
u_lane1/u_buffer.write_gray 3   107.4     45.0      152.3                    132.1
u_lane2/u_buffer.write_gray 0   106.8     41.4      148.2                    127.8
u_lane2/u_buffer.write_gray 1   106.3     41.7      148.0                    127.7
u_lane2/u_buffer.write_gray 2   106.7     40.8      147.5                    127.1
u_lane2/u_buffer.write_gray 3   106.6     45.0      151.6                    131.5
u_lane3/u_buffer.write_gray 0   107.6     41.4      149.0                    128.6
u_lane3/u_buffer.write_gray 1   107.2     41.7      148.9                    128.5
u_lane3/u_buffer.write_gray 2   107.6     40.8      148.4                    127.9
u_lane3/u_buffer.write_gray 3   107.5     45.0      152.4                    132.3
u_lane4/u_buffer.write_gray 0   132.1     41.4      173.4                    150.4
u_lane4/u_buffer.write_gray 1   131.6     41.7      173.3                    150.3
u_lane4/u_buffer.write_gray 2   132.0     40.8      172.8                    149.7
u_lane4/u_buffer.write_gray 3   131.9     45.0      176.9                    154.0
u_lane5/u_buffer.write_gray 0   130.1     41.4      171.5                    148.6
u_lane5/u_buffer.write_gray 1   129.6     41.7      171.3                    148.5
u_lane5/u_buffer.write_gray 2   130.0     40.8      170.8                    147.9
u_lane5/u_buffer.write_gray 3   129.9     45.0      174.9                    152.3
u_lane6/u_buffer.write_gray 0   129.6     41.4      171.0                    148.1
u_lane6/u_buffer.write_gray 1   129.1     41.7      170.8                    148.1
u_lane6/u_buffer.write_gray 2   129.5     40.8      170.3                    147.4
u_lane6/u_buffer.write_gray 3   129.4     45.0      174.4                    151.8
u_lane7/u_buffer.write_gray 0   130.6     41.4      171.9                    149.0
u_lane7/u_buffer.write_gray 1   130.1     41.7      171.8                    148.9
u_lane7/u_buffer.write_gray 2   130.5     40.8      171.3                    148.3
u_lane7/u_buffer.write_gray 3   130.4     45.0      175.4                    152.7
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 24.6   4.1  45.0              152.7
u_lane1/u_buffer.write_gray 24.6   4.1  45.0              152.3
u_lane2/u_buffer.write_gray 24.5   4.1  45.0              151.6
u_lane3/u_buffer.write_gray 24.6   4.1  45.0              152.4
u_lane4/u_buffer.write_gray 27.2   4.1  45.0              176.9
u_lane5/u_buffer.write_gray 27.0   4.1  45.0              174.9
u_lane6/u_buffer.write_gray 27.0   4.1  45.0              174.4
u_lane7/u_buffer.write_gray 27.1   4.1  45.0              175.4
=========================== ====== ==== ================= ==================

4 Result
========

Every bus meets both limits at both corners.
