.. ==========================================================================
.. 2026-12-26-lp-breakdown.rst
.. Power breakdown of the revision 0x02 base and its enabled banks
.. ==========================================================================

=====================================================================
Power breakdown of the revision 0x02 base and its enabled banks
=====================================================================

1 Runs
======

The low-power build starts from the revision 0x02 base (``make REV=2``,
build/rev2). Its final DEFs equal release 2.0's (``sha256sum
build/rev2/*/6_final.def`` against the rev2 lines of
runs/release-2.0-defs.sha256), and sign-off's power check was run again
on them, one level after the other, with four cores:

.. code-block:: sh

   signoff run signoff/rc_lane_rev2.toml --only power -j 4 --out /var/cache/alunite/h_power/rc_lane_rev2
   signoff run signoff/alunite_rc_rev2.toml --only power -j 4 --out /var/cache/alunite/h_power/alunite_rc_rev2

Both passed their four and twelve items (SIGNOFF PARTIAL, 310 s and
138 s), with the activity of 100% of the pins from the workload test at
1 ns. Their logs lie in those folders and in the .log file of the same
name beside each.

The power tables were then split by unit, the registers that hold under an
enable listed from the RTL of revisions 0x03 (build/eco2/src) and 0x02
(build/rev2/src), and the workload test run on both copies with the
counters of sim/hold_monitor.sv bound in, which flow/hold_savings.py turns
into hold shares and a saving for each bank:

.. code-block:: sh

   H=/var/cache/alunite/h_power
   python3 flow/power_units.py $H/rc_lane_rev2/power/instances.tsv build/rev2/rc_lane/6_final.v > $H/rc_lane_rev2_units.txt
   python3 flow/power_units.py $H/alunite_rc_rev2/power/instances.tsv build/rev2/alunite_rc/6_final.v > $H/alunite_rc_rev2_units.txt
   python3 flow/hold_banks.py --sources build/eco2/src --out $H/banks/rev3
   python3 flow/hold_banks.py --sources build/rev2/src --out $H/banks/rev2
   make -f tools/hold_share.mk hold-share HOLD_POWER=$H

flow/hold_banks.py elaborates with Yosys (read_slang with the hierarchy
kept, then proc, opt and opt_dff). Its tables and logs lie in $H/banks,
and the simulator's logs and the savings tables in $H/hold.

2 Sign-off figures
==================

The table gives sign-off's figures of both runs, in mW and nJ. The top's run found
no whole run of the partition on its GDS beside its own folder, since a
run with ``--only power`` does not hash the GDS, so its macro power holds
the SRAMs alone: 34.08 mW from Liberty and 54 mW assumed (10 x 4 and 2 x
7 mW). The last column adds the partition's 20.228 mW eight times, as
sign-off does when it finds that run.

====================== ========= ============ ==================
Figure                 rc_lane   alunite_rc   alunite_rc with
                                 (run)        8 x rc_lane
====================== ========= ============ ==================
power_mw               20.228    104.337      266.164
internal_power_mw      13.715    41.658
switching_power_mw     6.477     7.105
leakage_power_mw       0.037     1.574
clock_power_mw         3.920     3.516
sequential_power_mw    10.439    6.676
combinational_power_mw 5.869     6.069
macro_power_mw         0         88.077       249.903
workload_energy_nj     53.42     275.55       702.9
====================== ========= ============ ==================

The partition's figures equal those of the earlier sign-off in
build/rev2/signoff/rc_lane to the last digit. The earlier top run there
(266.236 mW) was made on another top DEF (e89535c2...), not the one
release 2.0 froze, so it is not used here.

3 Power by unit
===============

A register counts in the unit of its hierarchical name. A combinational
cell counts in the units of the nearest registers or macros that it
drives, split evenly when they lie in several units. Clock tree cells are
those that reach a clock pin, and hold, repair and port buffers, spares,
fill and macros stand apart. Cells counts the combinational cells of a
unit, or the cells of a kind. The first table gives the partition, with
the share of its 20.228 mW.

==================== ========= ====== ======== ========
Unit or kind         Registers Cells  mW       Share
==================== ========= ====== ======== ========
u_lms                3,587     8,858  7.110    35.1%
u_fir                1,032     9,455  4.867    24.1%
clock tree                     304    3.920    19.4%
u_deskew             561       1,091  1.336    6.6%
repair buffers                 1,664  0.805    4.0%
u_buffer             313       760    0.521    2.6%
u_probe              323       1,012  0.488    2.4%
u_bus_capture        196       0      0.358    1.8%
u_cancel             74        262    0.248    1.2%
hold buffers                   747    0.210    1.0%
port buffers                   333    0.145    0.7%
other units, spares  94        994    0.220    1.1%
==================== ========= ====== ======== ========

Registers take 10.41 mW of the partition, 9.37 mW of it internal. A flop
that never toggles draws 1.144 uW at 1 GHz, so the clock pins of the 6,180
flops alone take about 7.1 mW, and the clock tree 3.9 mW more. The next
table gives the top's own 50.337 mW.

======================== ========= ====== ========
Unit or kind             Registers Cells  mW
======================== ========= ====== ========
fakeram_256x64                     10     28.439
fakeram_256x128                    2      5.638
clock tree                         344    3.523
repair buffers                     3,489  2.664
g_window[k].u_readout    1,016     3,491  2.345
u_broadcast              689       502    1.424
u_output_stage           296       298    0.931
hold buffers                       3,337  0.900
u_probe_sweep            597       1,204  0.751
port buffers                       602    0.707
u_lane_status            536       73     0.700
u_probe_readout          214       551    0.491
u_history_write          220       376    0.422
logic into u_laneN pins            382    0.368
u_alignment              233       782    0.292
u_gap_record             141       438    0.202
logic into output ports            302    0.163
u_axi_regs               202       956    0.129
other units, spares      183       889    0.252
======================== ========= ====== ========

4 Registers that hold under an enable
=====================================

Revisions 0x02 and 0x03 have the same enabled registers; 0x03 changes only
the value that enters the LMS step delay and the ID. In the partition 300
of 6,187 RTL registers hold under an enable (0.382 mW at sign-off), and
none of them in u_lms, u_fir or u_bus_capture, whose pipelines load every
cycle. At the top 1,808 of 4,335 do (1,802 flops in the final netlist,
2.504 mW). The table gives every bank of 16 bits or more, with the enable
as the RTL writes it, and four smaller banks. Hold is the share of the
workload's clock cycles in which the bank neither loads nor resets; the
u_axi_regs banks count cfg_clk cycles. Saving is the estimate of section
5, net of the gates, for all instances.

====================== ======================= ==== ===== ===================================== ================ ====== =========
Unit                   Bank                    Bits Inst. Enable                                Sync. reset      Hold   Saving uW
====================== ======================= ==== ===== ===================================== ================ ====== =========
u_buffer (lane_clk)    storage[k], 8 banks     8x32 8     write_reset_n && write_pointer[2:0]   no               0.875  2,319
                                                          == k
u_probe                magnitude               22   8     pair_ready                            reset_n, over    0.989  221
g_window[k].u_readout  u_aligner words         192  4     load (slot_phase[0])                  no               0.504  526
u_probe_readout        u_aligner words         184  1     load (slot_phase[0])                  no               0.504  126
u_probe_sweep          write_data[k], 8 banks  8x16 1     collect_end && write_delay[2:0] == k  no               0.999  157
u_alignment            offset                  56   1     start_target                          no (a)           0.998  75
u_history_write        low_word, write_data    96   1     odd_edge (!cycle[0])                  no               0.495  63
u_history_write        pair_word               64   1     !odd_edge                             no               0.504  42
u_profile_store        read_data               32   1     read_done                             no               0.999  42
u_probe_sweep          step_sum                25   1     collecting && lane_sum_ready          probe_dump, over 0.999  32
u_probe_sweep          probe_delay, steps_left 21   1     go_request || step_done &&            reset_n, over    0.990  26
                                                          !sweep_done
u_axi_regs             axi_rdata, axi_rresp    34   1     read_accept ? !is_profile(axi_araddr) reset_n, over    0.969  22
                                                          : profile_pending && profile_done
u_axi_regs             sweep settings          27   1     go_accept                             reset_n, over    0.979  17
u_deskew               word_delay, rotation    7    8     load_pending[2]                       reset_n, over    0.989  56
u_marker               position                7    8     state != LOCKED && marked &&          reset_n, over    0.989  56
                                                          !(expected && matched)
g_window_delay[k]      delay                   12   4     count == DELAY_SWITCH                 reset_n, over    0.990  56
u_buffer               read_pointer            4    8     read_now                              reset_n and      0.000  -20
                                                                                                !lane_active,
                                                                                                over
====================== ======================= ==== ===== ===================================== ================ ====== =========

(a) Lanes that are not reporting take offset 0, under the enable.

A reset "over" the enable loads the bank whatever the enable, so its gate
must be enabled by the reset as well. The aligner and history banks load
on every other edge and the buffer words on every eighth, whatever the
workload. The probe sweep, profile and AXI banks hold through nearly the
whole test only because it runs no sweep and few register reads.

The remaining banks under 16 bits were not measured: 1 one-bit and 8
two-bit banks a lane, and 40 one-bit, 2 two-bit, 25 banks of 3 to 7 bits
and 17 of 8 to 15 bits at the top.

5 Estimate of the saving
========================

In a held cycle a gated flop saves its clock pin's internal power, 1.144
uW (the least of the partition's SDFHx1 flops in instances.tsv, one that
never toggles), and the switching of its 0.49 fF clock pin, 0.241 uW at
0.7 V. A gate costs 2.538 uW in every cycle: the 1.424 uW internal power of
the top's own ICG (u_clock_reset.u_cfg_gate) and the switching of an
ICGx1's 2.27 fF clock pin. A gate pays when hold share times bits exceeds
1.83. Banks on cfg_clk are scaled to its 1,334 cycles.

The banks of 16 bits or more would save 2.54 mW over the eight partitions
(0.32 mW, 1.6% of each) and 1.13 mW at the top, 3.67 mW in all or 1.4% of
266.164 mW. The buffer words give 2.32 mW of it and the five aligners
0.65 mW. Every bank of 16 bits or more pays. Gates do not pay on
u_buffer.read_pointer, which loads in every cycle, nor on any one-bit bank,
and a two-bit bank pays only above a hold share of 0.92.

6 Not run or not checked
========================

The estimate is not a sign-off figure. It leaves out the leaf buffers that
would move behind a gate and the hold multiplexers that gating removes,
which both add to the saving, and the buffers of a gated subtree and the
enable's timing to the gate, which cost. The hold shares come from the RTL
on one workload of 2,642 core cycles, not from the final netlist. They
count the reset phase, in which a bank with a reset over its enable loads,
and leave out 1 to 4 cycles with an unknown enable before reset.

flow/power_units.py counts 344 cells as clock tree at the top (3.523 mW)
where sign-off's clock group has 275 (3.516 mW). It also counts the
rebuffer and delay cells of the scan clock and test-mode paths, and leaves
out axi_aclk_delay_1 to 3 and output5937. At the partition both agree on
304 cells and 3.920 mW. The RTL register totals miss nothing against the
netlists but 7 flops in the partition and 8 at the top (bits of
u_probe_readout's oldest word that no symbol select reads), which
synthesis removed.

The eco-sources copies were not made again. The RTL, bench and workload
lines of their source stamps equal the checkout's. The savings script was
seen to fail on a monitor log without counts and on one with a lane's
count removed, and power_units.py on a power table of the other level.
