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

The session read build/lp/rc_lane/6_final.v, build/lp/rc_lane/6_final.spef, and wrote its report at 2026-12-27 07:00 UTC.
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

The session read build/lp/rc_lane/6_final.v, build/lp/rc_lane/6_final.spef, and wrote its report at 2026-12-27 07:00 UTC.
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

The session read build/lp/rc_lane/6_final.v, build/lp/alunite_rc/6_final.v, build/lp/alunite_rc/6_final.spef, build/lp/rc_lane/6_final.spef, and wrote its report at 2026-12-27 07:00 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   228.8     80.7      309.5                    262.5
u_lane0/u_buffer.write_gray 1   228.7     83.1      311.9                    264.5
u_lane0/u_buffer.write_gray 2   228.9     84.0      312.9                    265.1
u_lane0/u_buffer.write_gray 3   228.7     85.7      314.3                    266.2
u_lane1/u_buffer.write_gray 0   241.8     80.7      322.5                    274.4
u_lane1/u_buffer.write_gray 1   241.8     83.1      324.9                    276.4
u_lane1/u_buffer.write_gray 2   241.9     84.0      325.9                    276.9
u_lane1/u_buffer.write_gray 3   241.7     85.7      327.4                    278.0
u_lane2/u_buffer.write_gray 0   233.2     80.7      313.9                    266.6
u_lane2/u_buffer.write_gray 1   233.2     83.1      316.3                    268.6
u_lane2/u_buffer.write_gray 2   233.3     84.0      317.3                    269.2
u_lane2/u_buffer.write_gray 3   233.1     85.7      318.7                    270.3
u_lane3/u_buffer.write_gray 0   243.5     80.7      324.2                    275.9
u_lane3/u_buffer.write_gray 1   243.5     83.1      326.6                    277.9
u_lane3/u_buffer.write_gray 2   243.6     84.0      327.6                    278.5
u_lane3/u_buffer.write_gray 3   243.4     85.7      329.0                    279.6
u_lane4/u_buffer.write_gray 0   290.5     80.7      371.1                    318.0
u_lane4/u_buffer.write_gray 1   290.4     83.1      373.5                    320.0
u_lane4/u_buffer.write_gray 2   290.5     84.0      374.5                    320.6
u_lane4/u_buffer.write_gray 3   290.3     85.7      376.0                    321.7
u_lane5/u_buffer.write_gray 0   279.6     80.7      360.3                    308.0
u_lane5/u_buffer.write_gray 1   279.6     83.1      362.7                    310.0
u_lane5/u_buffer.write_gray 2   279.7     84.0      363.7                    310.6
u_lane5/u_buffer.write_gray 3   279.5     85.7      365.2                    311.7
u_lane6/u_buffer.write_gray 0   274.2     80.7      354.8                    303.2
u_lane6/u_buffer.write_gray 1   274.1     83.1      357.2                    305.1
u_lane6/u_buffer.write_gray 2   274.2     84.0      358.2                    305.7
u_lane6/u_buffer.write_gray 3   274.0     85.7      359.7                    306.8
u_lane7/u_buffer.write_gray 0   276.5     80.7      357.2                    305.3
u_lane7/u_buffer.write_gray 1   276.4     83.1      359.6                    307.3
u_lane7/u_buffer.write_gray 2   276.6     84.0      360.6                    307.8
u_lane7/u_buffer.write_gray 3   276.3     85.7      362.0                    308.9
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 51.8   4.9  85.7              314.3
u_lane1/u_buffer.write_gray 53.0   4.9  85.7              327.4
u_lane2/u_buffer.write_gray 52.1   4.9  85.7              318.7
u_lane3/u_buffer.write_gray 53.1   4.9  85.7              329.0
u_lane4/u_buffer.write_gray 58.0   4.9  85.7              376.0
u_lane5/u_buffer.write_gray 57.1   4.9  85.7              365.2
u_lane6/u_buffer.write_gray 56.5   4.9  85.7              359.7
u_lane7/u_buffer.write_gray 56.8   4.9  85.7              362.0
=========================== ====== ==== ================= ==================

3.2 FF corner
-------------

The session read build/lp/rc_lane/6_final.v, build/lp/alunite_rc/6_final.v, build/lp/alunite_rc/6_final.spef, build/lp/rc_lane/6_final.spef, and wrote its report at 2026-12-27 07:01 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   126.7     41.4      168.1                    144.2
u_lane0/u_buffer.write_gray 1   126.6     42.4      169.0                    145.2
u_lane0/u_buffer.write_gray 2   126.7     43.1      169.9                    145.8
u_lane0/u_buffer.write_gray 3   126.5     43.8      170.3                    146.4
u_lane1/u_buffer.write_gray 0   131.9     41.4      173.4                    149.1
u_lane1/u_buffer.write_gray 1   131.9     42.4      174.3                    150.0
u_lane1/u_buffer.write_gray 2   132.0     43.1      175.1                    150.7
u_lane1/u_buffer.write_gray 3   131.8     43.8      175.6                    151.2
u_lane2/u_buffer.write_gray 0   128.2     41.4      169.6                    145.7
u_lane2/u_buffer.write_gray 1   128.1     42.4      170.6                    146.7
u_lane2/u_buffer.write_gray 2   128.3     43.1      171.4                    147.4
u_lane2/u_buffer.write_gray 3   128.0     43.8      171.8                    147.9
u_lane3/u_buffer.write_gray 0   132.7     41.4      174.2                    149.8
u_lane3/u_buffer.write_gray 1   132.7     42.4      175.1                    150.8
u_lane3/u_buffer.write_gray 2   132.8     43.1      175.9                    151.4
u_lane3/u_buffer.write_gray 3   132.6     43.8      176.4                    152.0
u_lane4/u_buffer.write_gray 0   159.5     41.4      200.9                    173.7
u_lane4/u_buffer.write_gray 1   159.4     42.4      201.8                    174.6
u_lane4/u_buffer.write_gray 2   159.5     43.1      202.7                    175.3
u_lane4/u_buffer.write_gray 3   159.3     43.8      203.1                    175.8
u_lane5/u_buffer.write_gray 0   156.0     41.4      197.4                    170.4
u_lane5/u_buffer.write_gray 1   155.9     42.4      198.4                    171.4
u_lane5/u_buffer.write_gray 2   156.1     43.1      199.2                    172.1
u_lane5/u_buffer.write_gray 3   155.8     43.8      199.7                    172.6
u_lane6/u_buffer.write_gray 0   152.9     41.4      194.3                    167.7
u_lane6/u_buffer.write_gray 1   152.8     42.4      195.2                    168.7
u_lane6/u_buffer.write_gray 2   152.9     43.1      196.1                    169.3
u_lane6/u_buffer.write_gray 3   152.7     43.8      196.5                    169.8
u_lane7/u_buffer.write_gray 0   153.9     41.4      195.3                    168.6
u_lane7/u_buffer.write_gray 1   153.8     42.4      196.2                    169.6
u_lane7/u_buffer.write_gray 2   153.9     43.1      197.1                    170.2
u_lane7/u_buffer.write_gray 3   153.7     43.8      197.5                    170.7
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 26.1   2.2  43.8              170.3
u_lane1/u_buffer.write_gray 26.5   2.2  43.8              175.6
u_lane2/u_buffer.write_gray 26.1   2.2  43.8              171.8
u_lane3/u_buffer.write_gray 26.6   2.2  43.8              176.4
u_lane4/u_buffer.write_gray 29.5   2.2  43.8              203.1
u_lane5/u_buffer.write_gray 29.2   2.2  43.8              199.7
u_lane6/u_buffer.write_gray 28.8   2.2  43.8              196.5
u_lane7/u_buffer.write_gray 28.9   2.2  43.8              197.5
=========================== ====== ==== ================= ==================

4 Result
========

Every bus meets both limits at both corners.
