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

The session read build/w6/rc_lane/6_final.v, build/w6/rc_lane/6_final.spef, and wrote its report at 2026-12-27 07:32 UTC.
The table gives each bit.

=================== === ========= ========= ======================== =============
Bus                 Bit Insertion Pin delay Port delay, late arrival Early arrival
=================== === ========= ========= ======================== =============
u_buffer.write_gray 0   83.0      87.8      170.8                    143.9
u_buffer.write_gray 1   82.4      77.8      160.2                    134.6
u_buffer.write_gray 2   83.2      85.2      168.4                    141.9
u_buffer.write_gray 3   82.5      82.8      165.3                    139.3
=================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=================== ====== ==== ================= ==================
Bus                 Spread Skew Longest pin delay Longest port delay
=================== ====== ==== ================= ==================
u_buffer.write_gray 36.1   10.6 87.8              170.8
=================== ====== ==== ================= ==================

2.2 FF corner
-------------

The session read build/w6/rc_lane/6_final.v, build/w6/rc_lane/6_final.spef, and wrote its report at 2026-12-27 07:32 UTC.
The table gives each bit.

=================== === ========= ========= ======================== =============
Bus                 Bit Insertion Pin delay Port delay, late arrival Early arrival
=================== === ========= ========= ======================== =============
u_buffer.write_gray 0   48.6      44.7      93.2                     80.2
u_buffer.write_gray 1   48.3      40.3      88.7                     75.5
u_buffer.write_gray 2   48.8      43.4      92.2                     79.1
u_buffer.write_gray 3   48.0      42.3      90.3                     77.4
=================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=================== ====== ==== ================= ==================
Bus                 Spread Skew Longest pin delay Longest port delay
=================== ====== ==== ================= ==================
u_buffer.write_gray 17.7   4.5  44.7              93.2
=================== ====== ==== ================= ==================

3 Flat top alunite_rc
=====================

3.1 SS corner
-------------

The session read build/w6/rc_lane/6_final.v, build/w6/alunite_rc/6_final.v, build/w6/alunite_rc/6_final.spef, build/w6/rc_lane/6_final.spef, and wrote its report at 2026-12-27 07:33 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   211.9     87.8      299.6                    257.1
u_lane0/u_buffer.write_gray 1   211.3     77.8      289.1                    247.9
u_lane0/u_buffer.write_gray 2   212.1     85.2      297.3                    255.1
u_lane0/u_buffer.write_gray 3   211.4     82.8      294.2                    252.5
u_lane1/u_buffer.write_gray 0   217.3     87.8      305.1                    262.0
u_lane1/u_buffer.write_gray 1   216.7     77.8      294.5                    252.8
u_lane1/u_buffer.write_gray 2   217.5     85.2      302.7                    260.0
u_lane1/u_buffer.write_gray 3   216.8     82.8      299.6                    257.4
u_lane2/u_buffer.write_gray 0   214.6     87.8      302.3                    259.5
u_lane2/u_buffer.write_gray 1   214.0     77.8      291.8                    250.3
u_lane2/u_buffer.write_gray 2   214.8     85.2      300.0                    257.5
u_lane2/u_buffer.write_gray 3   214.1     82.8      296.9                    254.9
u_lane3/u_buffer.write_gray 0   215.4     87.8      303.2                    260.3
u_lane3/u_buffer.write_gray 1   214.8     77.8      292.6                    251.1
u_lane3/u_buffer.write_gray 2   215.6     85.2      300.8                    258.3
u_lane3/u_buffer.write_gray 3   214.9     82.8      297.8                    255.7
u_lane4/u_buffer.write_gray 0   253.8     87.8      341.6                    294.5
u_lane4/u_buffer.write_gray 1   253.2     77.8      331.0                    285.2
u_lane4/u_buffer.write_gray 2   254.0     85.2      339.2                    292.5
u_lane4/u_buffer.write_gray 3   253.3     82.8      336.1                    289.9
u_lane5/u_buffer.write_gray 0   258.3     87.8      346.0                    298.5
u_lane5/u_buffer.write_gray 1   257.7     77.8      335.5                    289.3
u_lane5/u_buffer.write_gray 2   258.5     85.2      343.6                    296.5
u_lane5/u_buffer.write_gray 3   257.8     82.8      340.6                    293.9
u_lane6/u_buffer.write_gray 0   253.9     87.8      341.6                    294.6
u_lane6/u_buffer.write_gray 1   253.3     77.8      331.1                    285.3
u_lane6/u_buffer.write_gray 2   254.1     85.2      339.3                    292.6
u_lane6/u_buffer.write_gray 3   253.4     82.8      336.2                    290.0
u_lane7/u_buffer.write_gray 0   253.5     87.8      341.3                    294.1
u_lane7/u_buffer.write_gray 1   252.9     77.8      330.7                    284.9
u_lane7/u_buffer.write_gray 2   253.7     85.2      338.9                    292.1
u_lane7/u_buffer.write_gray 3   253.0     82.8      335.8                    289.5
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 51.7   10.6 87.8              299.6
u_lane1/u_buffer.write_gray 52.3   10.6 87.8              305.1
u_lane2/u_buffer.write_gray 52.1   10.6 87.8              302.3
u_lane3/u_buffer.write_gray 52.2   10.6 87.8              303.2
u_lane4/u_buffer.write_gray 56.3   10.6 87.8              341.6
u_lane5/u_buffer.write_gray 56.7   10.6 87.8              346.0
u_lane6/u_buffer.write_gray 56.3   10.6 87.8              341.6
u_lane7/u_buffer.write_gray 56.4   10.6 87.8              341.3
=========================== ====== ==== ================= ==================

3.2 FF corner
-------------

The session read build/w6/rc_lane/6_final.v, build/w6/alunite_rc/6_final.v, build/w6/alunite_rc/6_final.spef, build/w6/rc_lane/6_final.spef, and wrote its report at 2026-12-27 07:34 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   119.2     44.7      163.9                    142.2
u_lane0/u_buffer.write_gray 1   119.0     40.3      159.3                    137.5
u_lane0/u_buffer.write_gray 2   119.4     43.4      162.8                    141.1
u_lane0/u_buffer.write_gray 3   118.7     42.3      161.0                    139.4
u_lane1/u_buffer.write_gray 0   121.5     44.7      166.2                    144.3
u_lane1/u_buffer.write_gray 1   121.3     40.3      161.7                    139.6
u_lane1/u_buffer.write_gray 2   121.8     43.4      165.1                    143.2
u_lane1/u_buffer.write_gray 3   121.0     42.3      163.3                    141.5
u_lane2/u_buffer.write_gray 0   120.8     44.7      165.5                    143.6
u_lane2/u_buffer.write_gray 1   120.6     40.3      160.9                    138.9
u_lane2/u_buffer.write_gray 2   121.0     43.4      164.4                    142.5
u_lane2/u_buffer.write_gray 3   120.3     42.3      162.6                    140.8
u_lane3/u_buffer.write_gray 0   121.3     44.7      165.9                    144.0
u_lane3/u_buffer.write_gray 1   121.0     40.3      161.4                    139.3
u_lane3/u_buffer.write_gray 2   121.5     43.4      164.8                    142.9
u_lane3/u_buffer.write_gray 3   120.7     42.3      163.0                    141.2
u_lane4/u_buffer.write_gray 0   144.8     44.7      189.5                    165.0
u_lane4/u_buffer.write_gray 1   144.6     40.3      185.0                    160.3
u_lane4/u_buffer.write_gray 2   145.1     43.4      188.4                    163.9
u_lane4/u_buffer.write_gray 3   144.3     42.3      186.6                    162.2
u_lane5/u_buffer.write_gray 0   146.9     44.7      191.6                    166.8
u_lane5/u_buffer.write_gray 1   146.7     40.3      187.1                    162.2
u_lane5/u_buffer.write_gray 2   147.2     43.4      190.5                    165.8
u_lane5/u_buffer.write_gray 3   146.4     42.3      188.7                    164.1
u_lane6/u_buffer.write_gray 0   144.3     44.7      189.0                    164.5
u_lane6/u_buffer.write_gray 1   144.1     40.3      184.5                    159.9
u_lane6/u_buffer.write_gray 2   144.6     43.4      187.9                    163.5
u_lane6/u_buffer.write_gray 3   143.8     42.3      186.1                    161.8
u_lane7/u_buffer.write_gray 0   146.5     44.7      191.2                    166.4
u_lane7/u_buffer.write_gray 1   146.3     40.3      186.6                    161.7
u_lane7/u_buffer.write_gray 2   146.8     43.4      190.1                    165.3
u_lane7/u_buffer.write_gray 3   146.0     42.3      188.3                    163.6
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 26.4   4.5  44.7              163.9
u_lane1/u_buffer.write_gray 26.6   4.5  44.7              166.2
u_lane2/u_buffer.write_gray 26.6   4.5  44.7              165.5
u_lane3/u_buffer.write_gray 26.6   4.5  44.7              165.9
u_lane4/u_buffer.write_gray 29.2   4.5  44.7              189.5
u_lane5/u_buffer.write_gray 29.4   4.5  44.7              191.6
u_lane6/u_buffer.write_gray 29.1   4.5  44.7              189.0
u_lane7/u_buffer.write_gray 29.5   4.5  44.7              191.2
=========================== ====== ==== ================= ==================

4 Result
========

Every bus meets both limits at both corners.
