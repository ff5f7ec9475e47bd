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

The session read build/lp/rc_lane/6_final.v, build/lp/rc_lane/6_final.spef, and wrote its report at 2026-12-26 19:04 UTC.
The table gives each bit.

=================== === ========= ========= ======================== =============
Bus                 Bit Insertion Pin delay Port delay, late arrival Early arrival
=================== === ========= ========= ======================== =============
u_buffer.write_gray 0   127.4     80.7      208.0                    173.8
u_buffer.write_gray 1   127.3     83.1      210.4                    175.7
u_buffer.write_gray 2   127.4     84.0      211.4                    176.3
u_buffer.write_gray 3   127.2     85.7      212.9                    177.4
=================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=================== ====== ==== ================= ==================
Bus                 Spread Skew Longest pin delay Longest port delay
=================== ====== ==== ================= ==================
u_buffer.write_gray 39.1   4.9  85.7              212.9
=================== ====== ==== ================= ==================

2.2 FF corner
-------------

The session read build/lp/rc_lane/6_final.v, build/lp/rc_lane/6_final.spef, and wrote its report at 2026-12-26 19:04 UTC.
The table gives each bit.

=================== === ========= ========= ======================== =============
Bus                 Bit Insertion Pin delay Port delay, late arrival Early arrival
=================== === ========= ========= ======================== =============
u_buffer.write_gray 0   72.1      41.4      113.5                    96.6
u_buffer.write_gray 1   72.0      42.4      114.4                    97.6
u_buffer.write_gray 2   72.1      43.1      115.3                    98.2
u_buffer.write_gray 3   71.9      43.8      115.7                    98.7
=================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=================== ====== ==== ================= ==================
Bus                 Spread Skew Longest pin delay Longest port delay
=================== ====== ==== ================= ==================
u_buffer.write_gray 19.1   2.2  43.8              115.7
=================== ====== ==== ================= ==================

3 Flat top alunite_rc
=====================

3.1 SS corner
-------------

The session read build/lp/rc_lane/6_final.v, build/lp/alunite_rc/6_final.v, build/lp/alunite_rc/6_final.spef, build/lp/rc_lane/6_final.spef, and wrote its report at 2026-12-26 19:04 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   229.5     80.7      310.2                    263.2
u_lane0/u_buffer.write_gray 1   229.4     83.1      312.5                    265.1
u_lane0/u_buffer.write_gray 2   229.5     84.0      313.6                    265.7
u_lane0/u_buffer.write_gray 3   229.3     85.7      315.0                    266.8
u_lane1/u_buffer.write_gray 0   241.9     80.7      322.6                    274.5
u_lane1/u_buffer.write_gray 1   241.9     83.1      325.0                    276.4
u_lane1/u_buffer.write_gray 2   242.0     84.0      326.0                    277.0
u_lane1/u_buffer.write_gray 3   241.8     85.7      327.5                    278.1
u_lane2/u_buffer.write_gray 0   236.0     80.7      316.7                    269.1
u_lane2/u_buffer.write_gray 1   235.9     83.1      319.0                    271.1
u_lane2/u_buffer.write_gray 2   236.0     84.0      320.1                    271.6
u_lane2/u_buffer.write_gray 3   235.8     85.7      321.5                    272.8
u_lane3/u_buffer.write_gray 0   238.0     80.7      318.7                    270.9
u_lane3/u_buffer.write_gray 1   237.9     83.1      321.1                    272.9
u_lane3/u_buffer.write_gray 2   238.1     84.0      322.1                    273.5
u_lane3/u_buffer.write_gray 3   237.8     85.7      323.5                    274.6
u_lane4/u_buffer.write_gray 0   279.6     80.7      360.2                    308.1
u_lane4/u_buffer.write_gray 1   279.5     83.1      362.6                    310.1
u_lane4/u_buffer.write_gray 2   279.6     84.0      363.6                    310.6
u_lane4/u_buffer.write_gray 3   279.4     85.7      365.1                    311.7
u_lane5/u_buffer.write_gray 0   277.6     80.7      358.3                    306.2
u_lane5/u_buffer.write_gray 1   277.6     83.1      360.7                    308.2
u_lane5/u_buffer.write_gray 2   277.7     84.0      361.7                    308.7
u_lane5/u_buffer.write_gray 3   277.5     85.7      363.1                    309.9
u_lane6/u_buffer.write_gray 0   272.8     80.7      353.4                    301.9
u_lane6/u_buffer.write_gray 1   272.7     83.1      355.8                    303.9
u_lane6/u_buffer.write_gray 2   272.8     84.0      356.8                    304.4
u_lane6/u_buffer.write_gray 3   272.6     85.7      358.3                    305.6
u_lane7/u_buffer.write_gray 0   276.5     80.7      357.2                    305.3
u_lane7/u_buffer.write_gray 1   276.4     83.1      359.5                    307.2
u_lane7/u_buffer.write_gray 2   276.5     84.0      360.6                    307.8
u_lane7/u_buffer.write_gray 3   276.3     85.7      362.0                    308.9
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 51.9   4.9  85.7              315.0
u_lane1/u_buffer.write_gray 53.0   4.9  85.7              327.5
u_lane2/u_buffer.write_gray 52.4   4.9  85.7              321.5
u_lane3/u_buffer.write_gray 52.6   4.9  85.7              323.5
u_lane4/u_buffer.write_gray 57.0   4.9  85.7              365.1
u_lane5/u_buffer.write_gray 56.9   4.9  85.7              363.1
u_lane6/u_buffer.write_gray 56.4   4.9  85.7              358.3
u_lane7/u_buffer.write_gray 56.8   4.9  85.7              362.0
=========================== ====== ==== ================= ==================

3.2 FF corner
-------------

The session read build/lp/rc_lane/6_final.v, build/lp/alunite_rc/6_final.v, build/lp/alunite_rc/6_final.spef, build/lp/rc_lane/6_final.spef, and wrote its report at 2026-12-26 19:05 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   127.1     41.4      168.5                    144.6
u_lane0/u_buffer.write_gray 1   127.0     42.4      169.4                    145.5
u_lane0/u_buffer.write_gray 2   127.1     43.1      170.2                    146.2
u_lane0/u_buffer.write_gray 3   126.9     43.8      170.7                    146.7
u_lane1/u_buffer.write_gray 0   132.0     41.4      173.4                    149.2
u_lane1/u_buffer.write_gray 1   131.9     42.4      174.4                    150.1
u_lane1/u_buffer.write_gray 2   132.1     43.1      175.2                    150.8
u_lane1/u_buffer.write_gray 3   131.8     43.8      175.7                    151.3
u_lane2/u_buffer.write_gray 0   129.3     41.4      170.8                    146.7
u_lane2/u_buffer.write_gray 1   129.3     42.4      171.7                    147.7
u_lane2/u_buffer.write_gray 2   129.4     43.1      172.5                    148.4
u_lane2/u_buffer.write_gray 3   129.2     43.8      173.0                    148.9
u_lane3/u_buffer.write_gray 0   130.3     41.4      171.7                    147.5
u_lane3/u_buffer.write_gray 1   130.2     42.4      172.6                    148.5
u_lane3/u_buffer.write_gray 2   130.3     43.1      173.5                    149.2
u_lane3/u_buffer.write_gray 3   130.1     43.8      173.9                    149.7
u_lane4/u_buffer.write_gray 0   155.4     41.4      196.8                    170.0
u_lane4/u_buffer.write_gray 1   155.3     42.4      197.8                    171.0
u_lane4/u_buffer.write_gray 2   155.5     43.1      198.6                    171.6
u_lane4/u_buffer.write_gray 3   155.2     43.8      199.0                    172.2
u_lane5/u_buffer.write_gray 0   155.0     41.4      196.4                    169.5
u_lane5/u_buffer.write_gray 1   154.9     42.4      197.3                    170.5
u_lane5/u_buffer.write_gray 2   155.0     43.1      198.2                    171.1
u_lane5/u_buffer.write_gray 3   154.8     43.8      198.6                    171.7
u_lane6/u_buffer.write_gray 0   152.4     41.4      193.8                    167.2
u_lane6/u_buffer.write_gray 1   152.3     42.4      194.7                    168.2
u_lane6/u_buffer.write_gray 2   152.4     43.1      195.5                    168.8
u_lane6/u_buffer.write_gray 3   152.2     43.8      196.0                    169.4
u_lane7/u_buffer.write_gray 0   153.9     41.4      195.3                    168.6
u_lane7/u_buffer.write_gray 1   153.8     42.4      196.2                    169.6
u_lane7/u_buffer.write_gray 2   154.0     43.1      197.1                    170.2
u_lane7/u_buffer.write_gray 3   153.7     43.8      197.5                    170.7
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 26.1   2.2  43.8              170.7
u_lane1/u_buffer.write_gray 26.5   2.2  43.8              175.7
u_lane2/u_buffer.write_gray 26.2   2.2  43.8              173.0
u_lane3/u_buffer.write_gray 26.4   2.2  43.8              173.9
u_lane4/u_buffer.write_gray 29.0   2.2  43.8              199.0
u_lane5/u_buffer.write_gray 29.1   2.2  43.8              198.6
u_lane6/u_buffer.write_gray 28.8   2.2  43.8              196.0
u_lane7/u_buffer.write_gray 28.9   2.2  43.8              197.5
=========================== ====== ==== ================= ==================

4 Result
========

Every bus meets both limits at both corners.
