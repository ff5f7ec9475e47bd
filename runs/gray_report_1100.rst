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

The session read build/1100/rc_lane/6_final.v, build/1100/rc_lane/6_final.spef, and wrote its report at 2026-12-25 20:37 UTC.
The table gives each bit.

=================== === ========= ========= ======================== =============
Bus                 Bit Insertion Pin delay Port delay, late arrival Early arrival
=================== === ========= ========= ======================== =============
u_buffer.write_gray 0   82.8      79.6      162.4                    136.5
u_buffer.write_gray 1   84.2      81.6      165.8                    139.2
u_buffer.write_gray 2   82.8      79.6      162.4                    136.5
u_buffer.write_gray 3   82.8      89.0      171.8                    144.9
=================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=================== ====== ==== ================= ==================
Bus                 Spread Skew Longest pin delay Longest port delay
=================== ====== ==== ================= ==================
u_buffer.write_gray 35.3   9.4  89.0              171.8
=================== ====== ==== ================= ==================

2.2 FF corner
-------------

The session read build/1100/rc_lane/6_final.v, build/1100/rc_lane/6_final.spef, and wrote its report at 2026-12-25 20:37 UTC.
The table gives each bit.

=================== === ========= ========= ======================== =============
Bus                 Bit Insertion Pin delay Port delay, late arrival Early arrival
=================== === ========= ========= ======================== =============
u_buffer.write_gray 0   47.7      41.1      88.8                     75.8
u_buffer.write_gray 1   49.3      41.9      91.1                     77.9
u_buffer.write_gray 2   47.7      41.0      88.7                     75.7
u_buffer.write_gray 3   47.7      44.9      92.6                     79.9
=================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=================== ====== ==== ================= ==================
Bus                 Spread Skew Longest pin delay Longest port delay
=================== ====== ==== ================= ==================
u_buffer.write_gray 16.9   3.9  44.9              92.6
=================== ====== ==== ================= ==================

3 Flat top alunite_rc
=====================

3.1 SS corner
-------------

The session read build/1100/rc_lane/6_final.v, build/1100/alunite_rc/6_final.v, build/1100/alunite_rc/6_final.spef, build/1100/rc_lane/6_final.spef, and wrote its report at 2026-12-25 20:37 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   195.6     79.6      275.2                    235.5
u_lane0/u_buffer.write_gray 1   196.9     81.6      278.6                    238.3
u_lane0/u_buffer.write_gray 2   195.6     79.6      275.2                    235.6
u_lane0/u_buffer.write_gray 3   195.5     89.0      284.6                    244.0
u_lane1/u_buffer.write_gray 0   196.6     79.6      276.2                    236.5
u_lane1/u_buffer.write_gray 1   198.0     81.6      279.6                    239.3
u_lane1/u_buffer.write_gray 2   196.6     79.6      276.2                    236.5
u_lane1/u_buffer.write_gray 3   196.6     89.0      285.6                    244.9
u_lane2/u_buffer.write_gray 0   198.9     79.6      278.5                    238.5
u_lane2/u_buffer.write_gray 1   200.2     81.6      281.8                    241.3
u_lane2/u_buffer.write_gray 2   198.8     79.6      278.5                    238.5
u_lane2/u_buffer.write_gray 3   198.8     89.0      287.9                    247.0
u_lane3/u_buffer.write_gray 0   198.4     79.6      278.0                    238.1
u_lane3/u_buffer.write_gray 1   199.7     81.6      281.3                    240.8
u_lane3/u_buffer.write_gray 2   198.3     79.6      278.0                    238.1
u_lane3/u_buffer.write_gray 3   198.3     89.0      287.3                    246.5
u_lane4/u_buffer.write_gray 0   231.9     79.6      311.5                    267.9
u_lane4/u_buffer.write_gray 1   233.3     81.6      314.9                    270.7
u_lane4/u_buffer.write_gray 2   231.9     79.6      311.5                    267.9
u_lane4/u_buffer.write_gray 3   231.9     89.0      320.9                    276.4
u_lane5/u_buffer.write_gray 0   232.3     79.6      312.0                    268.3
u_lane5/u_buffer.write_gray 1   233.7     81.6      315.3                    271.1
u_lane5/u_buffer.write_gray 2   232.3     79.6      311.9                    268.3
u_lane5/u_buffer.write_gray 3   232.3     89.0      321.3                    276.8
u_lane6/u_buffer.write_gray 0   234.6     79.6      314.2                    270.4
u_lane6/u_buffer.write_gray 1   236.0     81.6      317.6                    273.1
u_lane6/u_buffer.write_gray 2   234.6     79.6      314.2                    270.4
u_lane6/u_buffer.write_gray 3   234.6     89.0      323.6                    278.8
u_lane7/u_buffer.write_gray 0   231.6     79.6      311.2                    267.6
u_lane7/u_buffer.write_gray 1   232.9     81.6      314.6                    270.4
u_lane7/u_buffer.write_gray 2   231.6     79.6      311.2                    267.6
u_lane7/u_buffer.write_gray 3   231.5     89.0      320.6                    276.1
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 49.0   9.4  89.0              284.6
u_lane1/u_buffer.write_gray 49.1   9.4  89.0              285.6
u_lane2/u_buffer.write_gray 49.4   9.4  89.0              287.9
u_lane3/u_buffer.write_gray 49.3   9.4  89.0              287.3
u_lane4/u_buffer.write_gray 53.0   9.4  89.0              320.9
u_lane5/u_buffer.write_gray 53.0   9.4  89.0              321.3
u_lane6/u_buffer.write_gray 53.2   9.4  89.0              323.6
u_lane7/u_buffer.write_gray 52.9   9.4  89.0              320.6
=========================== ====== ==== ================= ==================

3.2 FF corner
-------------

The session read build/1100/rc_lane/6_final.v, build/1100/alunite_rc/6_final.v, build/1100/alunite_rc/6_final.spef, build/1100/rc_lane/6_final.spef, and wrote its report at 2026-12-25 20:38 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   107.0     41.1      148.0                    127.7
u_lane0/u_buffer.write_gray 1   108.5     41.9      150.4                    129.8
u_lane0/u_buffer.write_gray 2   107.0     41.0      148.0                    127.6
u_lane0/u_buffer.write_gray 3   106.9     44.9      151.9                    131.8
u_lane1/u_buffer.write_gray 0   107.3     41.1      148.4                    128.0
u_lane1/u_buffer.write_gray 1   108.9     41.9      150.8                    130.1
u_lane1/u_buffer.write_gray 2   107.3     41.0      148.3                    127.9
u_lane1/u_buffer.write_gray 3   107.3     44.9      152.2                    132.1
u_lane2/u_buffer.write_gray 0   108.4     41.1      149.4                    129.0
u_lane2/u_buffer.write_gray 1   109.9     41.9      151.8                    131.1
u_lane2/u_buffer.write_gray 2   108.4     41.0      149.4                    128.9
u_lane2/u_buffer.write_gray 3   108.3     44.9      153.3                    133.1
u_lane3/u_buffer.write_gray 0   108.3     41.1      149.4                    128.9
u_lane3/u_buffer.write_gray 1   109.9     41.9      151.7                    131.1
u_lane3/u_buffer.write_gray 2   108.3     41.0      149.3                    128.9
u_lane3/u_buffer.write_gray 3   108.3     44.9      153.2                    133.0
u_lane4/u_buffer.write_gray 0   129.4     41.1      170.4                    147.6
u_lane4/u_buffer.write_gray 1   130.9     41.9      172.8                    149.7
u_lane4/u_buffer.write_gray 2   129.3     41.0      170.3                    147.5
u_lane4/u_buffer.write_gray 3   129.3     44.9      174.3                    151.7
u_lane5/u_buffer.write_gray 0   129.6     41.1      170.7                    147.9
u_lane5/u_buffer.write_gray 1   131.2     41.9      173.1                    150.0
u_lane5/u_buffer.write_gray 2   129.6     41.0      170.6                    147.8
u_lane5/u_buffer.write_gray 3   129.6     44.9      174.5                    152.0
u_lane6/u_buffer.write_gray 0   131.1     41.1      172.2                    149.2
u_lane6/u_buffer.write_gray 1   132.7     41.9      174.5                    151.3
u_lane6/u_buffer.write_gray 2   131.1     41.0      172.1                    149.1
u_lane6/u_buffer.write_gray 3   131.1     44.9      176.0                    153.3
u_lane7/u_buffer.write_gray 0   129.7     41.1      170.8                    147.9
u_lane7/u_buffer.write_gray 1   131.3     41.9      173.1                    150.1
u_lane7/u_buffer.write_gray 2   129.7     41.0      170.7                    147.9
u_lane7/u_buffer.write_gray 3   129.7     44.9      174.6                    152.0
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 24.2   3.9  44.9              151.9
u_lane1/u_buffer.write_gray 24.3   3.9  44.9              152.2
u_lane2/u_buffer.write_gray 24.3   3.9  44.9              153.3
u_lane3/u_buffer.write_gray 24.3   3.9  44.9              153.2
u_lane4/u_buffer.write_gray 26.7   3.9  44.9              174.3
u_lane5/u_buffer.write_gray 26.7   3.9  44.9              174.5
u_lane6/u_buffer.write_gray 26.9   3.9  44.9              176.0
u_lane7/u_buffer.write_gray 26.7   3.9  44.9              174.6
=========================== ====== ==== ================= ==================

4 Result
========

Every bus meets both limits at both corners.
