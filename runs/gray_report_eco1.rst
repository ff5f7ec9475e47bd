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
whose core and lane clocks have a period of 1000 ps.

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

The session read build/eco1/rc_lane/6_final.v, build/eco1/rc_lane/6_final.spef, and wrote its report at 2026-12-27 14:57 UTC.
The table gives each bit.

=================== === ========= ========= ======================== =============
Bus                 Bit Insertion Pin delay Port delay, late arrival Early arrival
=================== === ========= ========= ======================== =============
u_buffer.write_gray 0   82.0      80.8      162.8                    136.8
u_buffer.write_gray 1   81.7      79.1      160.8                    135.2
u_buffer.write_gray 2   82.5      81.0      163.5                    137.4
u_buffer.write_gray 3   82.5      80.1      162.6                    136.5
=================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=================== ====== ==== ================= ==================
Bus                 Spread Skew Longest pin delay Longest port delay
=================== ====== ==== ================= ==================
u_buffer.write_gray 28.3   2.7  81.0              163.5
=================== ====== ==== ================= ==================

2.2 FF corner
-------------

The session read build/eco1/rc_lane/6_final.v, build/eco1/rc_lane/6_final.spef, and wrote its report at 2026-12-27 14:57 UTC.
The table gives each bit.

=================== === ========= ========= ======================== =============
Bus                 Bit Insertion Pin delay Port delay, late arrival Early arrival
=================== === ========= ========= ======================== =============
u_buffer.write_gray 0   47.7      41.5      89.2                     76.2
u_buffer.write_gray 1   47.3      40.9      88.2                     75.2
u_buffer.write_gray 2   48.2      41.6      89.8                     76.8
u_buffer.write_gray 3   48.2      41.3      89.5                     76.3
=================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=================== ====== ==== ================= ==================
Bus                 Spread Skew Longest pin delay Longest port delay
=================== ====== ==== ================= ==================
u_buffer.write_gray 14.6   1.7  41.6              89.8
=================== ====== ==== ================= ==================

3 Flat top alunite_rc
=====================

3.1 SS corner
-------------

The session read build/eco1/rc_lane/6_final.v, build/eco1/alunite_rc/6_final.v, build/eco1/alunite_rc/6_final.spef, build/eco1/rc_lane/6_final.spef, and wrote its report at 2026-12-27 14:57 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   203.0     80.8      283.8                    243.5
u_lane0/u_buffer.write_gray 1   202.7     79.1      281.8                    241.8
u_lane0/u_buffer.write_gray 2   203.5     81.0      284.4                    244.0
u_lane0/u_buffer.write_gray 3   203.4     80.1      283.5                    243.2
u_lane1/u_buffer.write_gray 0   197.8     80.8      278.6                    238.6
u_lane1/u_buffer.write_gray 1   197.5     79.1      276.6                    236.9
u_lane1/u_buffer.write_gray 2   198.3     81.0      279.3                    239.2
u_lane1/u_buffer.write_gray 3   198.3     80.1      278.4                    238.3
u_lane2/u_buffer.write_gray 0   200.1     80.8      280.9                    240.7
u_lane2/u_buffer.write_gray 1   199.8     79.1      278.9                    239.0
u_lane2/u_buffer.write_gray 2   200.6     81.0      281.6                    241.2
u_lane2/u_buffer.write_gray 3   200.6     80.1      280.7                    240.4
u_lane3/u_buffer.write_gray 0   197.7     80.8      278.5                    238.5
u_lane3/u_buffer.write_gray 1   197.3     79.1      276.5                    236.8
u_lane3/u_buffer.write_gray 2   198.1     81.0      279.1                    239.0
u_lane3/u_buffer.write_gray 3   198.1     80.1      278.2                    238.2
u_lane4/u_buffer.write_gray 0   246.6     80.8      327.3                    282.4
u_lane4/u_buffer.write_gray 1   246.2     79.1      325.3                    280.7
u_lane4/u_buffer.write_gray 2   247.0     81.0      328.0                    282.9
u_lane4/u_buffer.write_gray 3   247.0     80.1      327.1                    282.1
u_lane5/u_buffer.write_gray 0   231.2     80.8      312.0                    268.4
u_lane5/u_buffer.write_gray 1   230.9     79.1      310.0                    266.7
u_lane5/u_buffer.write_gray 2   231.7     81.0      312.7                    268.9
u_lane5/u_buffer.write_gray 3   231.7     80.1      311.8                    268.0
u_lane6/u_buffer.write_gray 0   236.3     80.8      317.1                    273.0
u_lane6/u_buffer.write_gray 1   236.0     79.1      315.1                    271.3
u_lane6/u_buffer.write_gray 2   236.7     81.0      317.7                    273.5
u_lane6/u_buffer.write_gray 3   236.7     80.1      316.8                    272.7
u_lane7/u_buffer.write_gray 0   234.3     80.8      315.1                    271.2
u_lane7/u_buffer.write_gray 1   234.0     79.1      313.1                    269.5
u_lane7/u_buffer.write_gray 2   234.8     81.0      315.8                    271.7
u_lane7/u_buffer.write_gray 3   234.8     80.1      314.9                    270.8
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 42.7   2.7  81.0              284.4
u_lane1/u_buffer.write_gray 42.3   2.7  81.0              279.3
u_lane2/u_buffer.write_gray 42.6   2.7  81.0              281.6
u_lane3/u_buffer.write_gray 42.3   2.7  81.0              279.1
u_lane4/u_buffer.write_gray 47.3   2.7  81.0              328.0
u_lane5/u_buffer.write_gray 46.0   2.7  81.0              312.7
u_lane6/u_buffer.write_gray 46.5   2.7  81.0              317.7
u_lane7/u_buffer.write_gray 46.3   2.7  81.0              315.8
=========================== ====== ==== ================= ==================

3.2 FF corner
-------------

The session read build/eco1/rc_lane/6_final.v, build/eco1/alunite_rc/6_final.v, build/eco1/alunite_rc/6_final.spef, build/eco1/rc_lane/6_final.spef, and wrote its report at 2026-12-27 14:57 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   110.3     41.5      151.8                    131.2
u_lane0/u_buffer.write_gray 1   109.9     40.9      150.8                    130.1
u_lane0/u_buffer.write_gray 2   110.8     41.6      152.4                    131.7
u_lane0/u_buffer.write_gray 3   110.8     41.3      152.1                    131.3
u_lane1/u_buffer.write_gray 0   108.1     41.5      149.6                    129.1
u_lane1/u_buffer.write_gray 1   107.7     40.9      148.5                    128.1
u_lane1/u_buffer.write_gray 2   108.6     41.6      150.2                    129.6
u_lane1/u_buffer.write_gray 3   108.5     41.3      149.8                    129.2
u_lane2/u_buffer.write_gray 0   109.1     41.5      150.6                    130.1
u_lane2/u_buffer.write_gray 1   108.7     40.9      149.6                    129.0
u_lane2/u_buffer.write_gray 2   109.6     41.6      151.2                    130.6
u_lane2/u_buffer.write_gray 3   109.6     41.3      150.9                    130.1
u_lane3/u_buffer.write_gray 0   108.1     41.5      149.6                    129.1
u_lane3/u_buffer.write_gray 1   107.7     40.9      148.5                    128.0
u_lane3/u_buffer.write_gray 2   108.6     41.6      150.2                    129.6
u_lane3/u_buffer.write_gray 3   108.5     41.3      149.8                    129.2
u_lane4/u_buffer.write_gray 0   135.7     41.5      177.3                    153.9
u_lane4/u_buffer.write_gray 1   135.4     40.9      176.2                    152.8
u_lane4/u_buffer.write_gray 2   136.2     41.6      177.9                    154.4
u_lane4/u_buffer.write_gray 3   136.2     41.3      177.5                    153.9
u_lane5/u_buffer.write_gray 0   129.3     41.5      170.8                    148.0
u_lane5/u_buffer.write_gray 1   128.9     40.9      169.8                    147.0
u_lane5/u_buffer.write_gray 2   129.8     41.6      171.4                    148.5
u_lane5/u_buffer.write_gray 3   129.8     41.3      171.1                    148.1
u_lane6/u_buffer.write_gray 0   132.0     41.5      173.5                    150.5
u_lane6/u_buffer.write_gray 1   131.6     40.9      172.4                    149.4
u_lane6/u_buffer.write_gray 2   132.5     41.6      174.1                    151.0
u_lane6/u_buffer.write_gray 3   132.4     41.3      173.7                    150.5
u_lane7/u_buffer.write_gray 0   130.8     41.5      172.4                    149.4
u_lane7/u_buffer.write_gray 1   130.5     40.9      171.3                    148.4
u_lane7/u_buffer.write_gray 2   131.3     41.6      173.0                    149.9
u_lane7/u_buffer.write_gray 3   131.3     41.3      172.6                    149.5
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 22.3   1.7  41.6              152.4
u_lane1/u_buffer.write_gray 22.1   1.7  41.6              150.2
u_lane2/u_buffer.write_gray 22.2   1.7  41.6              151.2
u_lane3/u_buffer.write_gray 22.1   1.7  41.6              150.2
u_lane4/u_buffer.write_gray 25.1   1.7  41.6              177.9
u_lane5/u_buffer.write_gray 24.5   1.7  41.6              171.4
u_lane6/u_buffer.write_gray 24.7   1.7  41.6              174.1
u_lane7/u_buffer.write_gray 24.6   1.7  41.6              173.0
=========================== ====== ==== ================= ==================

4 Result
========

Every bus meets both limits at both corners.
