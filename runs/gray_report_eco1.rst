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

The session read build/eco1/rc_lane/6_final.v, build/eco1/rc_lane/6_final.spef, and wrote its report at 2026-12-26 00:51 UTC.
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

The session read build/eco1/rc_lane/6_final.v, build/eco1/rc_lane/6_final.spef, and wrote its report at 2026-12-26 00:51 UTC.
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

The session read build/eco1/rc_lane/6_final.v, build/eco1/alunite_rc/6_final.v, build/eco1/alunite_rc/6_final.spef, build/eco1/rc_lane/6_final.spef, and wrote its report at 2026-12-26 00:52 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   198.6     80.8      279.4                    239.3
u_lane0/u_buffer.write_gray 1   198.2     79.1      277.3                    237.6
u_lane0/u_buffer.write_gray 2   199.0     81.0      280.0                    239.8
u_lane0/u_buffer.write_gray 3   199.0     80.1      279.1                    239.0
u_lane1/u_buffer.write_gray 0   198.9     80.8      279.7                    239.6
u_lane1/u_buffer.write_gray 1   198.5     79.1      277.6                    237.9
u_lane1/u_buffer.write_gray 2   199.3     81.0      280.3                    240.1
u_lane1/u_buffer.write_gray 3   199.3     80.1      279.4                    239.2
u_lane2/u_buffer.write_gray 0   198.1     80.8      278.8                    238.8
u_lane2/u_buffer.write_gray 1   197.7     79.1      276.8                    237.1
u_lane2/u_buffer.write_gray 2   198.5     81.0      279.5                    239.4
u_lane2/u_buffer.write_gray 3   198.5     80.1      278.6                    238.5
u_lane3/u_buffer.write_gray 0   195.0     80.8      275.8                    236.1
u_lane3/u_buffer.write_gray 1   194.7     79.1      273.8                    234.4
u_lane3/u_buffer.write_gray 2   195.5     81.0      276.4                    236.6
u_lane3/u_buffer.write_gray 3   195.4     80.1      275.5                    235.8
u_lane4/u_buffer.write_gray 0   235.5     80.8      316.3                    272.2
u_lane4/u_buffer.write_gray 1   235.1     79.1      314.2                    270.5
u_lane4/u_buffer.write_gray 2   235.9     81.0      316.9                    272.7
u_lane4/u_buffer.write_gray 3   235.9     80.1      316.0                    271.9
u_lane5/u_buffer.write_gray 0   229.6     80.8      310.4                    266.9
u_lane5/u_buffer.write_gray 1   229.3     79.1      308.4                    265.2
u_lane5/u_buffer.write_gray 2   230.1     81.0      311.0                    267.4
u_lane5/u_buffer.write_gray 3   230.0     80.1      310.1                    266.6
u_lane6/u_buffer.write_gray 0   227.7     80.8      308.4                    265.2
u_lane6/u_buffer.write_gray 1   227.3     79.1      306.4                    263.5
u_lane6/u_buffer.write_gray 2   228.1     81.0      309.1                    265.7
u_lane6/u_buffer.write_gray 3   228.1     80.1      308.2                    264.8
u_lane7/u_buffer.write_gray 0   233.2     80.8      314.0                    270.2
u_lane7/u_buffer.write_gray 1   232.8     79.1      312.0                    268.5
u_lane7/u_buffer.write_gray 2   233.6     81.0      314.6                    270.7
u_lane7/u_buffer.write_gray 3   233.6     80.1      313.7                    269.8
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 42.4   2.7  81.0              280.0
u_lane1/u_buffer.write_gray 42.4   2.7  81.0              280.3
u_lane2/u_buffer.write_gray 42.4   2.7  81.0              279.5
u_lane3/u_buffer.write_gray 42.1   2.7  81.0              276.4
u_lane4/u_buffer.write_gray 46.4   2.7  81.0              316.9
u_lane5/u_buffer.write_gray 45.8   2.7  81.0              311.0
u_lane6/u_buffer.write_gray 45.6   2.7  81.0              309.1
u_lane7/u_buffer.write_gray 46.2   2.7  81.0              314.6
=========================== ====== ==== ================= ==================

3.2 FF corner
-------------

The session read build/eco1/rc_lane/6_final.v, build/eco1/alunite_rc/6_final.v, build/eco1/alunite_rc/6_final.spef, build/eco1/rc_lane/6_final.spef, and wrote its report at 2026-12-26 00:52 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   108.5     41.5      150.0                    129.5
u_lane0/u_buffer.write_gray 1   108.1     40.9      148.9                    128.4
u_lane0/u_buffer.write_gray 2   109.0     41.6      150.6                    130.0
u_lane0/u_buffer.write_gray 3   108.9     41.3      150.2                    129.5
u_lane1/u_buffer.write_gray 0   108.6     41.5      150.1                    129.6
u_lane1/u_buffer.write_gray 1   108.2     40.9      149.1                    128.6
u_lane1/u_buffer.write_gray 2   109.1     41.6      150.7                    130.1
u_lane1/u_buffer.write_gray 3   109.1     41.3      150.4                    129.7
u_lane2/u_buffer.write_gray 0   108.2     41.5      149.7                    129.2
u_lane2/u_buffer.write_gray 1   107.8     40.9      148.7                    128.2
u_lane2/u_buffer.write_gray 2   108.7     41.6      150.3                    129.7
u_lane2/u_buffer.write_gray 3   108.7     41.3      149.9                    129.3
u_lane3/u_buffer.write_gray 0   107.0     41.5      148.5                    128.2
u_lane3/u_buffer.write_gray 1   106.6     40.9      147.5                    127.1
u_lane3/u_buffer.write_gray 2   107.5     41.6      149.1                    128.7
u_lane3/u_buffer.write_gray 3   107.5     41.3      148.8                    128.2
u_lane4/u_buffer.write_gray 0   131.1     41.5      172.6                    149.7
u_lane4/u_buffer.write_gray 1   130.7     40.9      171.6                    148.6
u_lane4/u_buffer.write_gray 2   131.6     41.6      173.2                    150.2
u_lane4/u_buffer.write_gray 3   131.6     41.3      172.9                    149.7
u_lane5/u_buffer.write_gray 0   128.7     41.5      170.2                    147.5
u_lane5/u_buffer.write_gray 1   128.3     40.9      169.2                    146.4
u_lane5/u_buffer.write_gray 2   129.2     41.6      170.8                    148.0
u_lane5/u_buffer.write_gray 3   129.2     41.3      170.4                    147.5
u_lane6/u_buffer.write_gray 0   127.9     41.5      169.4                    146.8
u_lane6/u_buffer.write_gray 1   127.5     40.9      168.4                    145.8
u_lane6/u_buffer.write_gray 2   128.4     41.6      170.0                    147.3
u_lane6/u_buffer.write_gray 3   128.4     41.3      169.7                    146.9
u_lane7/u_buffer.write_gray 0   130.5     41.5      172.0                    149.1
u_lane7/u_buffer.write_gray 1   130.1     40.9      171.0                    148.1
u_lane7/u_buffer.write_gray 2   131.0     41.6      172.6                    149.7
u_lane7/u_buffer.write_gray 3   131.0     41.3      172.3                    149.2
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 22.2   1.7  41.6              150.6
u_lane1/u_buffer.write_gray 22.2   1.7  41.6              150.7
u_lane2/u_buffer.write_gray 22.1   1.7  41.6              150.3
u_lane3/u_buffer.write_gray 22.0   1.7  41.6              149.1
u_lane4/u_buffer.write_gray 24.6   1.7  41.6              173.2
u_lane5/u_buffer.write_gray 24.4   1.7  41.6              170.8
u_lane6/u_buffer.write_gray 24.3   1.7  41.6              170.0
u_lane7/u_buffer.write_gray 24.6   1.7  41.6              172.6
=========================== ====== ==== ================= ==================

4 Result
========

Every bus meets both limits at both corners.
