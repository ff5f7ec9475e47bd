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

The session read build/rev2/rc_lane/6_final.v, build/rev2/rc_lane/6_final.spef, and wrote its report at 2026-12-26 06:57 UTC.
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

The session read build/rev2/rc_lane/6_final.v, build/rev2/rc_lane/6_final.spef, and wrote its report at 2026-12-26 06:58 UTC.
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

The session read build/rev2/rc_lane/6_final.v, build/rev2/alunite_rc/6_final.v, build/rev2/alunite_rc/6_final.spef, build/rev2/rc_lane/6_final.spef, and wrote its report at 2026-12-26 06:58 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   190.4     79.4      269.8                    230.5
u_lane0/u_buffer.write_gray 1   190.4     79.6      270.0                    230.7
u_lane0/u_buffer.write_gray 2   191.0     78.5      269.5                    230.2
u_lane0/u_buffer.write_gray 3   190.9     81.5      272.5                    232.8
u_lane1/u_buffer.write_gray 0   196.5     79.4      275.9                    236.1
u_lane1/u_buffer.write_gray 1   196.5     79.6      276.1                    236.2
u_lane1/u_buffer.write_gray 2   197.1     78.5      275.6                    235.8
u_lane1/u_buffer.write_gray 3   197.1     81.5      278.6                    238.4
u_lane2/u_buffer.write_gray 0   191.4     79.4      270.8                    231.5
u_lane2/u_buffer.write_gray 1   191.4     79.6      271.0                    231.6
u_lane2/u_buffer.write_gray 2   192.0     78.5      270.5                    231.2
u_lane2/u_buffer.write_gray 3   192.0     81.5      273.5                    233.8
u_lane3/u_buffer.write_gray 0   193.7     79.4      273.2                    233.6
u_lane3/u_buffer.write_gray 1   193.8     79.6      273.3                    233.8
u_lane3/u_buffer.write_gray 2   194.4     78.5      272.8                    233.3
u_lane3/u_buffer.write_gray 3   194.3     81.5      275.9                    235.9
u_lane4/u_buffer.write_gray 0   231.3     79.4      310.7                    267.0
u_lane4/u_buffer.write_gray 1   231.3     79.6      310.9                    267.2
u_lane4/u_buffer.write_gray 2   231.9     78.5      310.4                    266.7
u_lane4/u_buffer.write_gray 3   231.8     81.5      313.4                    269.3
u_lane5/u_buffer.write_gray 0   233.8     79.4      313.2                    269.3
u_lane5/u_buffer.write_gray 1   233.8     79.6      313.4                    269.5
u_lane5/u_buffer.write_gray 2   234.4     78.5      312.9                    269.0
u_lane5/u_buffer.write_gray 3   234.3     81.5      315.9                    271.6
u_lane6/u_buffer.write_gray 0   227.9     79.4      307.3                    264.0
u_lane6/u_buffer.write_gray 1   227.9     79.6      307.5                    264.2
u_lane6/u_buffer.write_gray 2   228.5     78.5      307.0                    263.7
u_lane6/u_buffer.write_gray 3   228.4     81.5      310.0                    266.3
u_lane7/u_buffer.write_gray 0   225.4     79.4      304.8                    261.8
u_lane7/u_buffer.write_gray 1   225.4     79.6      305.0                    261.9
u_lane7/u_buffer.write_gray 2   226.0     78.5      304.5                    261.5
u_lane7/u_buffer.write_gray 3   225.9     81.5      307.5                    264.1
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 42.2   3.0  81.5              272.5
u_lane1/u_buffer.write_gray 42.8   3.0  81.5              278.6
u_lane2/u_buffer.write_gray 42.3   3.0  81.5              273.5
u_lane3/u_buffer.write_gray 42.5   3.0  81.5              275.9
u_lane4/u_buffer.write_gray 46.6   3.0  81.5              313.4
u_lane5/u_buffer.write_gray 46.9   3.0  81.5              315.9
u_lane6/u_buffer.write_gray 46.2   3.0  81.5              310.0
u_lane7/u_buffer.write_gray 46.0   3.0  81.5              307.5
=========================== ====== ==== ================= ==================

3.2 FF corner
-------------

The session read build/rev2/rc_lane/6_final.v, build/rev2/alunite_rc/6_final.v, build/rev2/alunite_rc/6_final.spef, build/rev2/rc_lane/6_final.spef, and wrote its report at 2026-12-26 06:58 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   105.5     41.0      146.5                    126.2
u_lane0/u_buffer.write_gray 1   105.5     41.0      146.5                    126.2
u_lane0/u_buffer.write_gray 2   106.3     40.6      146.9                    126.4
u_lane0/u_buffer.write_gray 3   106.2     41.8      148.1                    127.7
u_lane1/u_buffer.write_gray 0   108.1     41.0      149.1                    128.5
u_lane1/u_buffer.write_gray 1   108.1     41.0      149.1                    128.6
u_lane1/u_buffer.write_gray 2   108.9     40.6      149.5                    128.8
u_lane1/u_buffer.write_gray 3   108.8     41.8      150.6                    130.1
u_lane2/u_buffer.write_gray 0   105.9     41.0      146.9                    126.5
u_lane2/u_buffer.write_gray 1   105.9     41.0      146.9                    126.6
u_lane2/u_buffer.write_gray 2   106.7     40.6      147.3                    126.8
u_lane2/u_buffer.write_gray 3   106.6     41.8      148.4                    128.1
u_lane3/u_buffer.write_gray 0   107.2     41.0      148.2                    127.8
u_lane3/u_buffer.write_gray 1   107.3     41.0      148.3                    127.8
u_lane3/u_buffer.write_gray 2   108.0     40.6      148.6                    128.0
u_lane3/u_buffer.write_gray 3   108.0     41.8      149.8                    129.3
u_lane4/u_buffer.write_gray 0   129.7     41.0      170.6                    147.6
u_lane4/u_buffer.write_gray 1   129.7     41.0      170.7                    147.7
u_lane4/u_buffer.write_gray 2   130.4     40.6      171.1                    147.9
u_lane4/u_buffer.write_gray 3   130.4     41.8      172.2                    149.2
u_lane5/u_buffer.write_gray 0   131.0     41.0      172.0                    148.9
u_lane5/u_buffer.write_gray 1   131.0     41.0      172.0                    148.9
u_lane5/u_buffer.write_gray 2   131.8     40.6      172.4                    149.1
u_lane5/u_buffer.write_gray 3   131.7     41.8      173.5                    150.4
u_lane6/u_buffer.write_gray 0   128.4     41.0      169.3                    146.5
u_lane6/u_buffer.write_gray 1   128.4     41.0      169.4                    146.6
u_lane6/u_buffer.write_gray 2   129.1     40.6      169.8                    146.8
u_lane6/u_buffer.write_gray 3   129.1     41.8      170.9                    148.1
u_lane7/u_buffer.write_gray 0   127.2     41.0      168.2                    145.5
u_lane7/u_buffer.write_gray 1   127.2     41.0      168.2                    145.6
u_lane7/u_buffer.write_gray 2   128.0     40.6      168.6                    145.8
u_lane7/u_buffer.write_gray 3   128.0     41.8      169.8                    147.1
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 21.9   1.6  41.8              148.1
u_lane1/u_buffer.write_gray 22.2   1.6  41.8              150.6
u_lane2/u_buffer.write_gray 21.9   1.6  41.8              148.4
u_lane3/u_buffer.write_gray 22.0   1.6  41.8              149.8
u_lane4/u_buffer.write_gray 24.6   1.6  41.8              172.2
u_lane5/u_buffer.write_gray 24.7   1.6  41.8              173.5
u_lane6/u_buffer.write_gray 24.4   1.6  41.8              170.9
u_lane7/u_buffer.write_gray 24.3   1.6  41.8              169.8
=========================== ====== ==== ================= ==================

4 Result
========

Every bus meets both limits at both corners.
