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

The session read build/eco2/rc_lane/6_final.v, build/eco2/rc_lane/6_final.spef, and wrote its report at 2026-12-27 07:27 UTC.
The table gives each bit.

=================== === ========= ========= ======================== =============
Bus                 Bit Insertion Pin delay Port delay, late arrival Early arrival
=================== === ========= ========= ======================== =============
u_buffer.write_gray 0   83.3      79.4      162.7                    136.6
u_buffer.write_gray 1   83.3      79.6      162.9                    136.8
u_buffer.write_gray 2   83.9      78.5      162.4                    136.4
u_buffer.write_gray 3   83.9      81.5      165.4                    139.0
=================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=================== ====== ==== ================= ==================
Bus                 Spread Skew Longest pin delay Longest port delay
=================== ====== ==== ================= ==================
u_buffer.write_gray 29.1   3.0  81.5              165.4
=================== ====== ==== ================= ==================

2.2 FF corner
-------------

The session read build/eco2/rc_lane/6_final.v, build/eco2/rc_lane/6_final.spef, and wrote its report at 2026-12-27 07:27 UTC.
The table gives each bit.

=================== === ========= ========= ======================== =============
Bus                 Bit Insertion Pin delay Port delay, late arrival Early arrival
=================== === ========= ========= ======================== =============
u_buffer.write_gray 0   48.7      41.0      89.6                     76.4
u_buffer.write_gray 1   48.7      41.0      89.7                     76.5
u_buffer.write_gray 2   49.4      40.6      90.1                     76.7
u_buffer.write_gray 3   49.4      41.8      91.2                     78.0
=================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=================== ====== ==== ================= ==================
Bus                 Spread Skew Longest pin delay Longest port delay
=================== ====== ==== ================= ==================
u_buffer.write_gray 14.8   1.6  41.8              91.2
=================== ====== ==== ================= ==================

3 Flat top alunite_rc
=====================

3.1 SS corner
-------------

The session read build/eco2/rc_lane/6_final.v, build/eco2/alunite_rc/6_final.v, build/eco2/alunite_rc/6_final.spef, build/eco2/rc_lane/6_final.spef, and wrote its report at 2026-12-27 07:27 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   206.8     79.4      286.3                    245.6
u_lane0/u_buffer.write_gray 1   206.8     79.6      286.4                    245.7
u_lane0/u_buffer.write_gray 2   207.4     78.5      285.9                    245.3
u_lane0/u_buffer.write_gray 3   207.4     81.5      288.9                    247.9
u_lane1/u_buffer.write_gray 0   197.7     79.4      277.1                    237.1
u_lane1/u_buffer.write_gray 1   197.7     79.6      277.2                    237.3
u_lane1/u_buffer.write_gray 2   198.3     78.5      276.8                    236.8
u_lane1/u_buffer.write_gray 3   198.2     81.5      279.8                    239.4
u_lane2/u_buffer.write_gray 0   199.0     79.4      278.4                    238.3
u_lane2/u_buffer.write_gray 1   199.0     79.6      278.6                    238.4
u_lane2/u_buffer.write_gray 2   199.6     78.5      278.1                    238.0
u_lane2/u_buffer.write_gray 3   199.5     81.5      281.1                    240.6
u_lane3/u_buffer.write_gray 0   215.1     79.4      294.6                    253.1
u_lane3/u_buffer.write_gray 1   215.1     79.6      294.7                    253.2
u_lane3/u_buffer.write_gray 2   215.7     78.5      294.2                    252.8
u_lane3/u_buffer.write_gray 3   215.7     81.5      297.2                    255.4
u_lane4/u_buffer.write_gray 0   236.1     79.4      315.6                    271.4
u_lane4/u_buffer.write_gray 1   236.2     79.6      315.7                    271.6
u_lane4/u_buffer.write_gray 2   236.8     78.5      315.2                    271.2
u_lane4/u_buffer.write_gray 3   236.7     81.5      318.3                    273.8
u_lane5/u_buffer.write_gray 0   236.4     79.4      315.8                    271.8
u_lane5/u_buffer.write_gray 1   236.4     79.6      316.0                    271.9
u_lane5/u_buffer.write_gray 2   237.0     78.5      315.5                    271.5
u_lane5/u_buffer.write_gray 3   237.0     81.5      318.5                    274.1
u_lane6/u_buffer.write_gray 0   236.2     79.4      315.6                    271.5
u_lane6/u_buffer.write_gray 1   236.2     79.6      315.7                    271.6
u_lane6/u_buffer.write_gray 2   236.8     78.5      315.3                    271.2
u_lane6/u_buffer.write_gray 3   236.7     81.5      318.3                    273.8
u_lane7/u_buffer.write_gray 0   233.8     79.4      313.2                    269.4
u_lane7/u_buffer.write_gray 1   233.8     79.6      313.4                    269.5
u_lane7/u_buffer.write_gray 2   234.4     78.5      312.9                    269.1
u_lane7/u_buffer.write_gray 3   234.4     81.5      315.9                    271.7
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 43.6   3.0  81.5              288.9
u_lane1/u_buffer.write_gray 42.9   3.0  81.5              279.8
u_lane2/u_buffer.write_gray 43.1   3.0  81.5              281.1
u_lane3/u_buffer.write_gray 44.4   3.0  81.5              297.2
u_lane4/u_buffer.write_gray 47.1   3.0  81.5              318.3
u_lane5/u_buffer.write_gray 47.1   3.0  81.5              318.5
u_lane6/u_buffer.write_gray 47.1   3.0  81.5              318.3
u_lane7/u_buffer.write_gray 46.8   3.0  81.5              315.9
=========================== ====== ==== ================= ==================

3.2 FF corner
-------------

The session read build/eco2/rc_lane/6_final.v, build/eco2/alunite_rc/6_final.v, build/eco2/alunite_rc/6_final.spef, build/eco2/rc_lane/6_final.spef, and wrote its report at 2026-12-27 07:28 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   112.6     41.0      153.6                    132.7
u_lane0/u_buffer.write_gray 1   112.7     41.0      153.7                    132.8
u_lane0/u_buffer.write_gray 2   113.4     40.6      154.0                    133.0
u_lane0/u_buffer.write_gray 3   113.4     41.8      155.2                    134.3
u_lane1/u_buffer.write_gray 0   108.5     41.0      149.5                    128.9
u_lane1/u_buffer.write_gray 1   108.5     41.0      149.5                    128.9
u_lane1/u_buffer.write_gray 2   109.3     40.6      149.9                    129.1
u_lane1/u_buffer.write_gray 3   109.2     41.8      151.1                    130.4
u_lane2/u_buffer.write_gray 0   109.0     41.0      150.0                    129.3
u_lane2/u_buffer.write_gray 1   109.0     41.0      150.0                    129.4
u_lane2/u_buffer.write_gray 2   109.8     40.6      150.4                    129.6
u_lane2/u_buffer.write_gray 3   109.7     41.8      151.6                    130.9
u_lane3/u_buffer.write_gray 0   116.2     41.0      157.2                    135.9
u_lane3/u_buffer.write_gray 1   116.2     41.0      157.2                    136.0
u_lane3/u_buffer.write_gray 2   117.0     40.6      157.6                    136.2
u_lane3/u_buffer.write_gray 3   116.9     41.8      158.8                    137.5
u_lane4/u_buffer.write_gray 0   132.0     41.0      172.9                    149.7
u_lane4/u_buffer.write_gray 1   132.0     41.0      173.0                    149.8
u_lane4/u_buffer.write_gray 2   132.7     40.6      173.4                    150.0
u_lane4/u_buffer.write_gray 3   132.7     41.8      174.5                    151.3
u_lane5/u_buffer.write_gray 0   132.2     41.0      173.2                    150.0
u_lane5/u_buffer.write_gray 1   132.2     41.0      173.2                    150.0
u_lane5/u_buffer.write_gray 2   133.0     40.6      173.6                    150.2
u_lane5/u_buffer.write_gray 3   132.9     41.8      174.7                    151.5
u_lane6/u_buffer.write_gray 0   131.9     41.0      172.9                    149.7
u_lane6/u_buffer.write_gray 1   131.9     41.0      172.9                    149.8
u_lane6/u_buffer.write_gray 2   132.7     40.6      173.3                    150.0
u_lane6/u_buffer.write_gray 3   132.7     41.8      174.5                    151.3
u_lane7/u_buffer.write_gray 0   131.4     41.0      172.3                    149.2
u_lane7/u_buffer.write_gray 1   131.4     41.0      172.4                    149.3
u_lane7/u_buffer.write_gray 2   132.1     40.6      172.8                    149.5
u_lane7/u_buffer.write_gray 3   132.1     41.8      173.9                    150.8
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 22.5   1.6  41.8              155.2
u_lane1/u_buffer.write_gray 22.2   1.6  41.8              151.1
u_lane2/u_buffer.write_gray 22.3   1.6  41.8              151.6
u_lane3/u_buffer.write_gray 22.9   1.6  41.8              158.8
u_lane4/u_buffer.write_gray 24.8   1.6  41.8              174.5
u_lane5/u_buffer.write_gray 24.8   1.6  41.8              174.7
u_lane6/u_buffer.write_gray 24.8   1.6  41.8              174.5
u_lane7/u_buffer.write_gray 24.7   1.6  41.8              173.9
=========================== ====== ==== ================= ==================

4 Result
========

Every bus meets both limits at both corners.
