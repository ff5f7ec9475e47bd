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
to be the first stage of the same bit.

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

The session read build/rc_lane/6_final.v, build/rc_lane/6_final.spef, and wrote its report at 2026-12-25 10:43 UTC.
The table gives each bit.

=================== === ========= ========= ======================== =============
Bus                 Bit Insertion Pin delay Port delay, late arrival Early arrival
=================== === ========= ========= ======================== =============
u_buffer.write_gray 0   83.8      236.6     320.4                    261.4
u_buffer.write_gray 1   84.0      244.3     328.2                    265.7
u_buffer.write_gray 2   84.3      247.9     332.2                    270.9
u_buffer.write_gray 3   84.2      243.5     327.7                    265.1
=================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=================== ====== ==== ================= ==================
Bus                 Spread Skew Longest pin delay Longest port delay
=================== ====== ==== ================= ==================
u_buffer.write_gray 70.8   11.8 247.9             332.2
=================== ====== ==== ================= ==================

2.2 FF corner
-------------

The session read build/rc_lane/6_final.v, build/rc_lane/6_final.spef, and wrote its report at 2026-12-25 10:43 UTC.
The table gives each bit.

=================== === ========= ========= ======================== =============
Bus                 Bit Insertion Pin delay Port delay, late arrival Early arrival
=================== === ========= ========= ======================== =============
u_buffer.write_gray 0   49.1      122.0     171.1                    146.5
u_buffer.write_gray 1   49.3      125.6     174.9                    149.8
u_buffer.write_gray 2   49.7      127.4     177.1                    151.6
u_buffer.write_gray 3   49.5      125.3     174.8                    149.6
=================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=================== ====== ==== ================= ==================
Bus                 Spread Skew Longest pin delay Longest port delay
=================== ====== ==== ================= ==================
u_buffer.write_gray 30.6   6.1  127.4             177.1
=================== ====== ==== ================= ==================

3 Flat top alunite_rc
=====================

3.1 SS corner
-------------

The session read build/rc_lane/6_final.v, build/alunite_rc/6_final.v, build/alunite_rc/6_final.spef, build/rc_lane/6_final.spef, and wrote its report at 2026-12-25 10:44 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   190.0     236.6     426.6                    354.8
u_lane0/u_buffer.write_gray 1   190.2     244.3     434.5                    359.1
u_lane0/u_buffer.write_gray 2   190.5     247.9     438.4                    364.3
u_lane0/u_buffer.write_gray 3   190.4     243.5     433.9                    358.5
u_lane1/u_buffer.write_gray 0   189.7     236.6     426.3                    354.5
u_lane1/u_buffer.write_gray 1   189.9     244.3     434.1                    358.8
u_lane1/u_buffer.write_gray 2   190.2     247.9     438.1                    364.0
u_lane1/u_buffer.write_gray 3   190.0     243.5     433.6                    358.2
u_lane2/u_buffer.write_gray 0   191.0     236.6     427.6                    355.7
u_lane2/u_buffer.write_gray 1   191.2     244.3     435.4                    360.0
u_lane2/u_buffer.write_gray 2   191.5     247.9     439.4                    365.1
u_lane2/u_buffer.write_gray 3   191.4     243.5     434.9                    359.4
u_lane3/u_buffer.write_gray 0   192.5     236.6     429.1                    357.0
u_lane3/u_buffer.write_gray 1   192.7     244.3     437.0                    361.3
u_lane3/u_buffer.write_gray 2   193.0     247.9     440.9                    366.5
u_lane3/u_buffer.write_gray 3   192.9     243.5     436.4                    360.8
u_lane4/u_buffer.write_gray 0   225.9     236.6     462.5                    386.8
u_lane4/u_buffer.write_gray 1   226.1     244.3     470.4                    391.1
u_lane4/u_buffer.write_gray 2   226.5     247.9     474.3                    396.3
u_lane4/u_buffer.write_gray 3   226.3     243.5     469.8                    390.5
u_lane5/u_buffer.write_gray 0   227.0     236.6     463.6                    387.8
u_lane5/u_buffer.write_gray 1   227.2     244.3     471.5                    392.1
u_lane5/u_buffer.write_gray 2   227.5     247.9     475.4                    397.3
u_lane5/u_buffer.write_gray 3   227.4     243.5     470.9                    391.6
u_lane6/u_buffer.write_gray 0   228.1     236.6     464.7                    388.8
u_lane6/u_buffer.write_gray 1   228.3     244.3     472.5                    393.1
u_lane6/u_buffer.write_gray 2   228.6     247.9     476.5                    398.3
u_lane6/u_buffer.write_gray 3   228.5     243.5     472.0                    392.5
u_lane7/u_buffer.write_gray 0   227.2     236.6     463.8                    387.9
u_lane7/u_buffer.write_gray 1   227.4     244.3     471.6                    392.2
u_lane7/u_buffer.write_gray 2   227.7     247.9     475.6                    397.4
u_lane7/u_buffer.write_gray 3   227.6     243.5     471.1                    391.6
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 83.6   11.8 247.9             438.4
u_lane1/u_buffer.write_gray 83.6   11.8 247.9             438.1
u_lane2/u_buffer.write_gray 83.7   11.8 247.9             439.4
u_lane3/u_buffer.write_gray 83.9   11.8 247.9             440.9
u_lane4/u_buffer.write_gray 87.5   11.8 247.9             474.3
u_lane5/u_buffer.write_gray 87.6   11.8 247.9             475.4
u_lane6/u_buffer.write_gray 87.7   11.8 247.9             476.5
u_lane7/u_buffer.write_gray 87.7   11.8 247.9             475.6
=========================== ====== ==== ================= ==================

3.2 FF corner
-------------

The session read build/rc_lane/6_final.v, build/alunite_rc/6_final.v, build/alunite_rc/6_final.spef, build/rc_lane/6_final.spef, and wrote its report at 2026-12-25 10:44 UTC.
The table gives each bit.

=========================== === ========= ========= ======================== =============
Bus                         Bit Insertion Pin delay Port delay, late arrival Early arrival
=========================== === ========= ========= ======================== =============
u_lane0/u_buffer.write_gray 0   110.3     122.0     232.3                    200.3
u_lane0/u_buffer.write_gray 1   110.6     125.6     236.2                    203.5
u_lane0/u_buffer.write_gray 2   110.9     127.4     238.4                    205.3
u_lane0/u_buffer.write_gray 3   110.8     125.3     236.1                    203.3
u_lane1/u_buffer.write_gray 0   110.1     122.0     232.1                    200.1
u_lane1/u_buffer.write_gray 1   110.3     125.6     235.9                    203.3
u_lane1/u_buffer.write_gray 2   110.7     127.4     238.1                    205.1
u_lane1/u_buffer.write_gray 3   110.5     125.3     235.8                    203.1
u_lane2/u_buffer.write_gray 0   110.7     122.0     232.7                    200.6
u_lane2/u_buffer.write_gray 1   110.9     125.6     236.5                    203.9
u_lane2/u_buffer.write_gray 2   111.3     127.4     238.7                    205.6
u_lane2/u_buffer.write_gray 3   111.1     125.3     236.4                    203.7
u_lane3/u_buffer.write_gray 0   111.5     122.0     233.4                    201.3
u_lane3/u_buffer.write_gray 1   111.7     125.6     237.3                    204.6
u_lane3/u_buffer.write_gray 2   112.1     127.4     239.5                    206.4
u_lane3/u_buffer.write_gray 3   111.9     125.3     237.2                    204.4
u_lane4/u_buffer.write_gray 0   132.6     122.0     254.5                    220.1
u_lane4/u_buffer.write_gray 1   132.8     125.6     258.4                    223.4
u_lane4/u_buffer.write_gray 2   133.2     127.4     260.6                    225.2
u_lane4/u_buffer.write_gray 3   133.0     125.3     258.3                    223.2
u_lane5/u_buffer.write_gray 0   133.2     122.0     255.2                    220.7
u_lane5/u_buffer.write_gray 1   133.5     125.6     259.1                    224.0
u_lane5/u_buffer.write_gray 2   133.9     127.4     261.3                    225.8
u_lane5/u_buffer.write_gray 3   133.7     125.3     259.0                    223.8
u_lane6/u_buffer.write_gray 0   133.8     122.0     255.8                    221.2
u_lane6/u_buffer.write_gray 1   134.0     125.6     259.6                    224.5
u_lane6/u_buffer.write_gray 2   134.4     127.4     261.8                    226.3
u_lane6/u_buffer.write_gray 3   134.2     125.3     259.5                    224.3
u_lane7/u_buffer.write_gray 0   134.0     122.0     256.0                    221.3
u_lane7/u_buffer.write_gray 1   134.2     125.6     259.8                    224.6
u_lane7/u_buffer.write_gray 2   134.6     127.4     262.0                    226.4
u_lane7/u_buffer.write_gray 3   134.4     125.3     259.7                    224.4
=========================== === ========= ========= ======================== =============

The spread and the longest delays of each bus are given below.

=========================== ====== ==== ================= ==================
Bus                         Spread Skew Longest pin delay Longest port delay
=========================== ====== ==== ================= ==================
u_lane0/u_buffer.write_gray 38.1   6.1  127.4             238.4
u_lane1/u_buffer.write_gray 38.1   6.1  127.4             238.1
u_lane2/u_buffer.write_gray 38.1   6.1  127.4             238.7
u_lane3/u_buffer.write_gray 38.2   6.1  127.4             239.5
u_lane4/u_buffer.write_gray 40.5   6.1  127.4             260.6
u_lane5/u_buffer.write_gray 40.6   6.1  127.4             261.3
u_lane6/u_buffer.write_gray 40.6   6.1  127.4             261.8
u_lane7/u_buffer.write_gray 40.7   6.1  127.4             262.0
=========================== ====== ==== ================= ==================

4 Result
========

Every bus meets both limits at both corners.
