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

The session read build/w6/rc_lane/6_final.v, build/w6/rc_lane/6_final.spef, and wrote its report at 2026-12-26 16:55 UTC.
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

The session read build/w6/rc_lane/6_final.v, build/w6/rc_lane/6_final.spef, and wrote its report at 2026-12-26 16:55 UTC.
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

The session read build/w6/rc_lane/6_final.v, build/w6/alunite_rc/6_final.v, build/w6/alunite_rc/6_final.spef, build/w6/rc_lane/6_final.spef, and wrote its report at 2026-12-26 16:56 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   212.0     87.8      299.8                    257.3
u_lane0/u_buffer.write_gray 1   211.4     77.8      289.2                    248.1
u_lane0/u_buffer.write_gray 2   212.2     85.2      297.4                    255.3
u_lane0/u_buffer.write_gray 3   211.5     82.8      294.3                    252.7
u_lane1/u_buffer.write_gray 0   214.4     87.8      302.2                    259.4
u_lane1/u_buffer.write_gray 1   213.8     77.8      291.6                    250.2
u_lane1/u_buffer.write_gray 2   214.6     85.2      299.8                    257.4
u_lane1/u_buffer.write_gray 3   213.9     82.8      296.7                    254.8
u_lane2/u_buffer.write_gray 0   215.3     87.8      303.1                    260.2
u_lane2/u_buffer.write_gray 1   214.7     77.8      292.5                    251.0
u_lane2/u_buffer.write_gray 2   215.5     85.2      300.7                    258.2
u_lane2/u_buffer.write_gray 3   214.8     82.8      297.6                    255.6
u_lane3/u_buffer.write_gray 0   215.6     87.8      303.3                    260.4
u_lane3/u_buffer.write_gray 1   215.0     77.8      292.8                    251.1
u_lane3/u_buffer.write_gray 2   215.8     85.2      301.0                    258.3
u_lane3/u_buffer.write_gray 3   215.1     82.8      297.9                    255.7
u_lane4/u_buffer.write_gray 0   253.2     87.8      340.9                    293.9
u_lane4/u_buffer.write_gray 1   252.6     77.8      330.4                    284.7
u_lane4/u_buffer.write_gray 2   253.4     85.2      338.5                    291.9
u_lane4/u_buffer.write_gray 3   252.7     82.8      335.5                    289.3
u_lane5/u_buffer.write_gray 0   249.1     87.8      336.9                    290.2
u_lane5/u_buffer.write_gray 1   248.5     77.8      326.3                    281.0
u_lane5/u_buffer.write_gray 2   249.3     85.2      334.5                    288.2
u_lane5/u_buffer.write_gray 3   248.6     82.8      331.4                    285.6
u_lane6/u_buffer.write_gray 0   255.1     87.8      342.9                    295.7
u_lane6/u_buffer.write_gray 1   254.5     77.8      332.3                    286.5
u_lane6/u_buffer.write_gray 2   255.3     85.2      340.5                    293.7
u_lane6/u_buffer.write_gray 3   254.6     82.8      337.4                    291.1
u_lane7/u_buffer.write_gray 0   250.1     87.8      337.9                    291.1
u_lane7/u_buffer.write_gray 1   249.5     77.8      327.3                    281.8
u_lane7/u_buffer.write_gray 2   250.3     85.2      335.5                    289.1
u_lane7/u_buffer.write_gray 3   249.6     82.8      332.4                    286.5
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 51.8   10.6 87.8              299.8
u_lane1/u_buffer.write_gray 52.0   10.6 87.8              302.2
u_lane2/u_buffer.write_gray 52.1   10.6 87.8              303.1
u_lane3/u_buffer.write_gray 52.2   10.6 87.8              303.3
u_lane4/u_buffer.write_gray 56.2   10.6 87.8              340.9
u_lane5/u_buffer.write_gray 55.9   10.6 87.8              336.9
u_lane6/u_buffer.write_gray 56.4   10.6 87.8              342.9
u_lane7/u_buffer.write_gray 56.0   10.6 87.8              337.9
=========================== ====== ==== ================= ==================

3.2 FF corner
-------------

The session read build/w6/rc_lane/6_final.v, build/w6/alunite_rc/6_final.v, build/w6/alunite_rc/6_final.spef, build/w6/rc_lane/6_final.spef, and wrote its report at 2026-12-26 16:57 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   119.3     44.7      164.0                    142.3
u_lane0/u_buffer.write_gray 1   119.1     40.3      159.4                    137.6
u_lane0/u_buffer.write_gray 2   119.5     43.4      162.9                    141.2
u_lane0/u_buffer.write_gray 3   118.8     42.3      161.1                    139.5
u_lane1/u_buffer.write_gray 0   120.1     44.7      164.8                    143.0
u_lane1/u_buffer.write_gray 1   119.9     40.3      160.2                    138.3
u_lane1/u_buffer.write_gray 2   120.3     43.4      163.7                    141.9
u_lane1/u_buffer.write_gray 3   119.5     42.3      161.9                    140.2
u_lane2/u_buffer.write_gray 0   120.8     44.7      165.5                    143.6
u_lane2/u_buffer.write_gray 1   120.6     40.3      160.9                    138.9
u_lane2/u_buffer.write_gray 2   121.1     43.4      164.4                    142.5
u_lane2/u_buffer.write_gray 3   120.3     42.3      162.6                    140.8
u_lane3/u_buffer.write_gray 0   121.9     44.7      166.5                    144.5
u_lane3/u_buffer.write_gray 1   121.6     40.3      162.0                    139.8
u_lane3/u_buffer.write_gray 2   122.1     43.4      165.5                    143.4
u_lane3/u_buffer.write_gray 3   121.3     42.3      163.6                    141.7
u_lane4/u_buffer.write_gray 0   144.4     44.7      189.1                    164.6
u_lane4/u_buffer.write_gray 1   144.2     40.3      184.6                    159.9
u_lane4/u_buffer.write_gray 2   144.7     43.4      188.0                    163.5
u_lane4/u_buffer.write_gray 3   143.9     42.3      186.2                    161.8
u_lane5/u_buffer.write_gray 0   143.0     44.7      187.7                    163.3
u_lane5/u_buffer.write_gray 1   142.8     40.3      183.2                    158.6
u_lane5/u_buffer.write_gray 2   143.3     43.4      186.6                    162.2
u_lane5/u_buffer.write_gray 3   142.5     42.3      184.8                    160.5
u_lane6/u_buffer.write_gray 0   144.5     44.7      189.1                    164.7
u_lane6/u_buffer.write_gray 1   144.2     40.3      184.6                    160.0
u_lane6/u_buffer.write_gray 2   144.7     43.4      188.1                    163.6
u_lane6/u_buffer.write_gray 3   143.9     42.3      186.2                    161.9
u_lane7/u_buffer.write_gray 0   144.1     44.7      188.8                    164.3
u_lane7/u_buffer.write_gray 1   143.9     40.3      184.2                    159.6
u_lane7/u_buffer.write_gray 2   144.3     43.4      187.7                    163.2
u_lane7/u_buffer.write_gray 3   143.6     42.3      185.9                    161.5
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 26.4   4.5  44.7              164.0
u_lane1/u_buffer.write_gray 26.5   4.5  44.7              164.8
u_lane2/u_buffer.write_gray 26.6   4.5  44.7              165.5
u_lane3/u_buffer.write_gray 26.8   4.5  44.7              166.5
u_lane4/u_buffer.write_gray 29.2   4.5  44.7              189.1
u_lane5/u_buffer.write_gray 29.1   4.5  44.7              187.7
u_lane6/u_buffer.write_gray 29.1   4.5  44.7              189.1
u_lane7/u_buffer.write_gray 29.2   4.5  44.7              188.8
=========================== ====== ==== ================= ==================

4 Result
========

Every bus meets both limits at both corners.
