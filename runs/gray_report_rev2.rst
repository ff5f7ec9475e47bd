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

The session read build/rev2/rc_lane/6_final.v, build/rev2/rc_lane/6_final.spef, and wrote its report at 2026-12-26 10:15 UTC.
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

The session read build/rev2/rc_lane/6_final.v, build/rev2/rc_lane/6_final.spef, and wrote its report at 2026-12-26 10:15 UTC.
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

The session read build/rev2/rc_lane/6_final.v, build/rev2/alunite_rc/6_final.v, build/rev2/alunite_rc/6_final.spef, build/rev2/rc_lane/6_final.spef, and wrote its report at 2026-12-26 10:15 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   190.6     79.4      270.0                    230.8
u_lane0/u_buffer.write_gray 1   190.6     79.6      270.2                    230.9
u_lane0/u_buffer.write_gray 2   191.2     78.5      269.7                    230.5
u_lane0/u_buffer.write_gray 3   191.2     81.5      272.7                    233.1
u_lane1/u_buffer.write_gray 0   198.0     79.4      277.5                    237.5
u_lane1/u_buffer.write_gray 1   198.0     79.6      277.6                    237.7
u_lane1/u_buffer.write_gray 2   198.6     78.5      277.1                    237.2
u_lane1/u_buffer.write_gray 3   198.6     81.5      280.1                    239.8
u_lane2/u_buffer.write_gray 0   208.0     79.4      287.4                    246.6
u_lane2/u_buffer.write_gray 1   208.0     79.6      287.6                    246.8
u_lane2/u_buffer.write_gray 2   208.6     78.5      287.1                    246.3
u_lane2/u_buffer.write_gray 3   208.5     81.5      290.1                    248.9
u_lane3/u_buffer.write_gray 0   196.2     79.4      275.6                    235.8
u_lane3/u_buffer.write_gray 1   196.2     79.6      275.8                    235.9
u_lane3/u_buffer.write_gray 2   196.8     78.5      275.3                    235.5
u_lane3/u_buffer.write_gray 3   196.7     81.5      278.3                    238.1
u_lane4/u_buffer.write_gray 0   233.3     79.4      312.8                    268.9
u_lane4/u_buffer.write_gray 1   233.4     79.6      312.9                    269.1
u_lane4/u_buffer.write_gray 2   233.9     78.5      312.4                    268.6
u_lane4/u_buffer.write_gray 3   233.9     81.5      315.5                    271.2
u_lane5/u_buffer.write_gray 0   235.3     79.4      314.8                    270.7
u_lane5/u_buffer.write_gray 1   235.4     79.6      314.9                    270.9
u_lane5/u_buffer.write_gray 2   235.9     78.5      314.4                    270.4
u_lane5/u_buffer.write_gray 3   235.9     81.5      317.4                    273.0
u_lane6/u_buffer.write_gray 0   237.1     79.4      316.5                    272.3
u_lane6/u_buffer.write_gray 1   237.1     79.6      316.7                    272.5
u_lane6/u_buffer.write_gray 2   237.7     78.5      316.2                    272.1
u_lane6/u_buffer.write_gray 3   237.7     81.5      319.2                    274.7
u_lane7/u_buffer.write_gray 0   232.0     79.4      311.4                    267.8
u_lane7/u_buffer.write_gray 1   232.0     79.6      311.6                    267.9
u_lane7/u_buffer.write_gray 2   232.6     78.5      311.1                    267.5
u_lane7/u_buffer.write_gray 3   232.6     81.5      314.1                    270.1
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 42.3   3.0  81.5              272.7
u_lane1/u_buffer.write_gray 42.9   3.0  81.5              280.1
u_lane2/u_buffer.write_gray 43.7   3.0  81.5              290.1
u_lane3/u_buffer.write_gray 42.8   3.0  81.5              278.3
u_lane4/u_buffer.write_gray 46.8   3.0  81.5              315.5
u_lane5/u_buffer.write_gray 47.0   3.0  81.5              317.4
u_lane6/u_buffer.write_gray 47.2   3.0  81.5              319.2
u_lane7/u_buffer.write_gray 46.6   3.0  81.5              314.1
=========================== ====== ==== ================= ==================

3.2 FF corner
-------------

The session read build/rev2/rc_lane/6_final.v, build/rev2/alunite_rc/6_final.v, build/rev2/alunite_rc/6_final.spef, build/rev2/rc_lane/6_final.spef, and wrote its report at 2026-12-26 10:16 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   105.5     41.0      146.5                    126.2
u_lane0/u_buffer.write_gray 1   105.5     41.0      146.6                    126.3
u_lane0/u_buffer.write_gray 2   106.3     40.6      146.9                    126.5
u_lane0/u_buffer.write_gray 3   106.3     41.8      148.1                    127.8
u_lane1/u_buffer.write_gray 0   108.8     41.0      149.8                    129.2
u_lane1/u_buffer.write_gray 1   108.8     41.0      149.8                    129.2
u_lane1/u_buffer.write_gray 2   109.6     40.6      150.2                    129.4
u_lane1/u_buffer.write_gray 3   109.5     41.8      151.3                    130.7
u_lane2/u_buffer.write_gray 0   113.1     41.0      154.1                    133.1
u_lane2/u_buffer.write_gray 1   113.1     41.0      154.1                    133.2
u_lane2/u_buffer.write_gray 2   113.9     40.6      154.5                    133.4
u_lane2/u_buffer.write_gray 3   113.8     41.8      155.7                    134.7
u_lane3/u_buffer.write_gray 0   107.9     41.0      148.8                    128.3
u_lane3/u_buffer.write_gray 1   107.9     41.0      148.9                    128.3
u_lane3/u_buffer.write_gray 2   108.7     40.6      149.3                    128.5
u_lane3/u_buffer.write_gray 3   108.6     41.8      150.4                    129.8
u_lane4/u_buffer.write_gray 0   130.6     41.0      171.6                    148.5
u_lane4/u_buffer.write_gray 1   130.6     41.0      171.6                    148.6
u_lane4/u_buffer.write_gray 2   131.4     40.6      172.0                    148.8
u_lane4/u_buffer.write_gray 3   131.3     41.8      173.2                    150.1
u_lane5/u_buffer.write_gray 0   131.6     41.0      172.6                    149.4
u_lane5/u_buffer.write_gray 1   131.6     41.0      172.7                    149.5
u_lane5/u_buffer.write_gray 2   132.4     40.6      173.0                    149.7
u_lane5/u_buffer.write_gray 3   132.4     41.8      174.2                    151.0
u_lane6/u_buffer.write_gray 0   133.2     41.0      174.2                    150.9
u_lane6/u_buffer.write_gray 1   133.3     41.0      174.3                    151.0
u_lane6/u_buffer.write_gray 2   134.0     40.6      174.6                    151.2
u_lane6/u_buffer.write_gray 3   134.0     41.8      175.8                    152.5
u_lane7/u_buffer.write_gray 0   130.4     41.0      171.3                    148.3
u_lane7/u_buffer.write_gray 1   130.4     41.0      171.4                    148.4
u_lane7/u_buffer.write_gray 2   131.1     40.6      171.8                    148.6
u_lane7/u_buffer.write_gray 3   131.1     41.8      172.9                    149.9
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 21.9   1.6  41.8              148.1
u_lane1/u_buffer.write_gray 22.2   1.6  41.8              151.3
u_lane2/u_buffer.write_gray 22.6   1.6  41.8              155.7
u_lane3/u_buffer.write_gray 22.2   1.6  41.8              150.4
u_lane4/u_buffer.write_gray 24.7   1.6  41.8              173.2
u_lane5/u_buffer.write_gray 24.8   1.6  41.8              174.2
u_lane6/u_buffer.write_gray 24.9   1.6  41.8              175.8
u_lane7/u_buffer.write_gray 24.6   1.6  41.8              172.9
=========================== ====== ==== ================= ==================

4 Result
========

Every bus meets both limits at both corners.
