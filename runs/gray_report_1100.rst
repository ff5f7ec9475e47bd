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

The session read build/1100/rc_lane/6_final.v, build/1100/rc_lane/6_final.spef, and wrote its report at 2026-12-27 07:53 UTC.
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

The session read build/1100/rc_lane/6_final.v, build/1100/rc_lane/6_final.spef, and wrote its report at 2026-12-27 07:53 UTC.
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

The session read build/1100/rc_lane/6_final.v, build/1100/alunite_rc/6_final.v, build/1100/alunite_rc/6_final.spef, build/1100/rc_lane/6_final.spef, and wrote its report at 2026-12-27 07:54 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   197.1     80.4      277.5                    237.6
u_lane0/u_buffer.write_gray 1   197.0     81.3      278.4                    238.4
u_lane0/u_buffer.write_gray 2   197.0     79.0      276.1                    236.3
u_lane0/u_buffer.write_gray 3   196.9     89.1      286.0                    245.3
u_lane1/u_buffer.write_gray 0   194.4     80.4      274.8                    235.1
u_lane1/u_buffer.write_gray 1   194.3     81.3      275.6                    235.9
u_lane1/u_buffer.write_gray 2   194.3     79.0      273.3                    233.9
u_lane1/u_buffer.write_gray 3   194.2     89.1      283.3                    242.9
u_lane2/u_buffer.write_gray 0   196.6     80.4      277.0                    237.1
u_lane2/u_buffer.write_gray 1   196.5     81.3      277.9                    237.9
u_lane2/u_buffer.write_gray 2   196.5     79.0      275.5                    235.9
u_lane2/u_buffer.write_gray 3   196.4     89.1      285.5                    244.9
u_lane3/u_buffer.write_gray 0   197.7     80.4      278.1                    238.1
u_lane3/u_buffer.write_gray 1   197.6     81.3      279.0                    238.9
u_lane3/u_buffer.write_gray 2   197.7     79.0      276.7                    236.9
u_lane3/u_buffer.write_gray 3   197.6     89.1      286.6                    245.9
u_lane4/u_buffer.write_gray 0   235.4     80.4      315.9                    271.7
u_lane4/u_buffer.write_gray 1   235.4     81.3      316.7                    272.6
u_lane4/u_buffer.write_gray 2   235.4     79.0      314.4                    270.5
u_lane4/u_buffer.write_gray 3   235.3     89.1      324.4                    279.5
u_lane5/u_buffer.write_gray 0   231.6     80.4      312.1                    268.4
u_lane5/u_buffer.write_gray 1   231.6     81.3      312.9                    269.2
u_lane5/u_buffer.write_gray 2   231.6     79.0      310.6                    267.2
u_lane5/u_buffer.write_gray 3   231.5     89.1      320.6                    276.2
u_lane6/u_buffer.write_gray 0   232.8     80.4      313.3                    269.4
u_lane6/u_buffer.write_gray 1   232.8     81.3      314.1                    270.2
u_lane6/u_buffer.write_gray 2   232.8     79.0      311.8                    268.2
u_lane6/u_buffer.write_gray 3   232.7     89.1      321.8                    277.2
u_lane7/u_buffer.write_gray 0   228.9     80.4      309.3                    265.9
u_lane7/u_buffer.write_gray 1   228.8     81.3      310.2                    266.7
u_lane7/u_buffer.write_gray 2   228.9     79.0      307.9                    264.6
u_lane7/u_buffer.write_gray 3   228.8     89.1      317.8                    273.6
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 49.7   10.0 89.1              286.0
u_lane1/u_buffer.write_gray 49.4   10.0 89.1              283.3
u_lane2/u_buffer.write_gray 49.7   10.0 89.1              285.5
u_lane3/u_buffer.write_gray 49.7   10.0 89.1              286.6
u_lane4/u_buffer.write_gray 53.9   10.0 89.1              324.4
u_lane5/u_buffer.write_gray 53.4   10.0 89.1              320.6
u_lane6/u_buffer.write_gray 53.6   10.0 89.1              321.8
u_lane7/u_buffer.write_gray 53.2   10.0 89.1              317.8
=========================== ====== ==== ================= ==================

3.2 FF corner
-------------

The session read build/1100/rc_lane/6_final.v, build/1100/alunite_rc/6_final.v, build/1100/alunite_rc/6_final.spef, build/1100/rc_lane/6_final.spef, and wrote its report at 2026-12-27 07:55 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   108.4     41.4      149.8                    129.3
u_lane0/u_buffer.write_gray 1   108.0     41.7      149.7                    129.2
u_lane0/u_buffer.write_gray 2   108.4     40.8      149.2                    128.6
u_lane0/u_buffer.write_gray 3   108.3     45.0      153.2                    133.0
u_lane1/u_buffer.write_gray 0   107.3     41.4      148.6                    128.2
u_lane1/u_buffer.write_gray 1   106.8     41.7      148.5                    128.2
u_lane1/u_buffer.write_gray 2   107.2     40.8      148.0                    127.6
u_lane1/u_buffer.write_gray 3   107.1     45.0      152.1                    131.9
u_lane2/u_buffer.write_gray 0   108.2     41.4      149.5                    129.0
u_lane2/u_buffer.write_gray 1   107.7     41.7      149.4                    129.0
u_lane2/u_buffer.write_gray 2   108.1     40.8      148.9                    128.3
u_lane2/u_buffer.write_gray 3   108.0     45.0      153.0                    132.7
u_lane3/u_buffer.write_gray 0   108.7     41.4      150.1                    129.5
u_lane3/u_buffer.write_gray 1   108.2     41.7      149.9                    129.5
u_lane3/u_buffer.write_gray 2   108.6     40.8      149.4                    128.8
u_lane3/u_buffer.write_gray 3   108.5     45.0      153.5                    133.2
u_lane4/u_buffer.write_gray 0   131.7     41.4      173.1                    150.0
u_lane4/u_buffer.write_gray 1   131.3     41.7      173.0                    150.0
u_lane4/u_buffer.write_gray 2   131.7     40.8      172.5                    149.3
u_lane4/u_buffer.write_gray 3   131.6     45.0      176.6                    153.7
u_lane5/u_buffer.write_gray 0   130.5     41.4      171.9                    148.9
u_lane5/u_buffer.write_gray 1   130.0     41.7      171.7                    148.9
u_lane5/u_buffer.write_gray 2   130.4     40.8      171.2                    148.2
u_lane5/u_buffer.write_gray 3   130.3     45.0      175.3                    152.6
u_lane6/u_buffer.write_gray 0   131.2     41.4      172.5                    149.5
u_lane6/u_buffer.write_gray 1   130.7     41.7      172.4                    149.5
u_lane6/u_buffer.write_gray 2   131.1     40.8      171.9                    148.8
u_lane6/u_buffer.write_gray 3   131.0     45.0      176.0                    153.2
u_lane7/u_buffer.write_gray 0   129.1     41.4      170.5                    147.7
u_lane7/u_buffer.write_gray 1   128.7     41.7      170.4                    147.7
u_lane7/u_buffer.write_gray 2   129.1     40.8      169.9                    147.0
u_lane7/u_buffer.write_gray 3   129.0     45.0      173.9                    151.4
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 24.7   4.1  45.0              153.2
u_lane1/u_buffer.write_gray 24.5   4.1  45.0              152.1
u_lane2/u_buffer.write_gray 24.7   4.1  45.0              153.0
u_lane3/u_buffer.write_gray 24.7   4.1  45.0              153.5
u_lane4/u_buffer.write_gray 27.2   4.1  45.0              176.6
u_lane5/u_buffer.write_gray 27.1   4.1  45.0              175.3
u_lane6/u_buffer.write_gray 27.2   4.1  45.0              176.0
u_lane7/u_buffer.write_gray 27.0   4.1  45.0              173.9
=========================== ====== ==== ================= ==================

4 Result
========

Every bus meets both limits at both corners.
