.. ==========================================================================
.. 2026-12-25-handoff-spef.rst
.. Hand-off parasitics taken from the sign-off run
.. ==========================================================================

=================================================
Hand-off parasitics taken from the sign-off run
=================================================

1 Cause
=======

At release 1.0 each package held the flow's SPEF, extracted by the router
at the finish stage (build/LEVEL/6_final.spef), and the top's functional
setup read back 11.2 ps under sign-off's own figure:

::

    setup        93.24      104.39         -11.16            20 pass

Every sign-off run leaves the parasitics that it timed in its run folder,
in parasitics/SS.spef, TT.spef and FF.spef. They are one extraction, made
by OpenROAD's extract_parasitics on sign-off's own import of 6_final.def,
with the kit's rcx_patterns.rules and with resistances that sign-off sets
on the cut layers (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and
V7, 6.3 on V8 and V9). The kit's technology LEF gives the cut layers no
resistance, so the flow's vias have none. The two extractions of the top
differ as the table shows.

==================================== ================== ==================
Item                                 Flow's SPEF        Sign-off's SPEF
==================================== ================== ==================
nets                                 24,398             24,373
wire capacitance, nets of both       74.38 pF           70.23 pF
resistors                            317,489            203,667
coupling capacitors                  392,060            306,125
==================================== ================== ==================

The 25 nets that sign-off's file leaves out are unused AXI input ports
with no wire. On the two worst setup paths of the top, timed by the same
SDC on both files, sign-off's parasitics make the data path faster and
both clock edges later:

========================================= ========== ========== ===========
Path, at SS                               Item       Flow's     Sign-off's
========================================= ========== ========== ===========
``axi_awvalid`` to                        data path  843.0 ps   830.1 ps
``u_axi_regs.sweep_dwell_log2[1]``        launch     577.8 ps   590.5 ps
                                          capture    410.1 ps   421.8 ps
                                          slack      +93.24 ps  +106.03 ps
``u_lane_status.position_valid[1]`` to    data path  823.9 ps   816.6 ps
``u_alignment.offset[13]``                launch     494.5 ps   507.8 ps
                                          capture    431.2 ps   445.8 ps
                                          slack      +94.81 ps  +104.39 ps
========================================= ========== ========== ===========

The clock edges move together at the core clock trunk, where sign-off's
extraction gives the core clock mux output 11.02 fF in place of 9.36 fF.
The data paths gain from the smaller wire capacitance, so sign-off's
parasitics give these paths 12.8 and 9.6 ps more setup slack.

2 Change
========

The packages now hold sign-off's parasitics, LEVEL_slow.spef,
LEVEL_typical.spef and LEVEL_fast.spef, copied from the run folder of the
grade's sign-off run. The stand-alone SDCs are written on the SS file, and
the read-back times the SS file. The shift views are still written on the
flow's extraction, as the functional views are. A package whose sign-off
run left no parasitics is not built.

3 Results
=========

``make handoff-level`` at 1.0 GHz on the databases and sign-off runs of
release 1.0 (build/release) built both packages into a folder of its own
and read them back in 76 s, 33 s for the partition and 43 s for the top.
It ran in a checkout of this change with the constraints of release 1.0,
since the read-back holds the constraints to those that the sign-off run
read, and the constraints now take the period from the grade.
The table gives the read-back's slack at SS, with sign-off's in brackets,
before and after the change.

=============== ====== ============================== ==============================
Level           Mode   Before, flow's SPEF (ps)       After, sign-off's SPEF (ps)
=============== ====== ============================== ==============================
``rc_lane``     func   setup 52.42 (52.74),           setup 52.73 (52.74),
                       hold 28.78 (28.43)             hold 28.43 (28.43)
``rc_lane``     shift  setup 597.68 (599.78),         setup 599.78 (599.78),
                       hold 28.78 (28.43)             hold 28.43 (28.43)
``alunite_rc``  func   setup 93.24 (104.39),          setup 99.35 (104.39),
                       hold 26.92 (25.64)             hold 25.65 (25.64)
``alunite_rc``  shift  setup 425.42 (435.19),         setup 435.19 (435.19),
                       hold 26.66 (19.98)             hold 19.95 (19.98)
=============== ====== ============================== ==============================

The partition now reads back within 0.01 ps, and the top's shift mode
within 0.03 ps, also with the partition's shift view. The top's functional
setup is left 5.04 ps under:

::

    pass  alunite_rc func setup slack at SS 99.35 ps, sign-off 104.39 ps, -5.04 ps, tolerance 20 ps
    pass  alunite_rc func hold slack at SS 25.65 ps, sign-off 25.64 ps, +0.01 ps, tolerance 20 ps

The core_clk path above reads back at +104.39 ps, sign-off's figure. The
read-back's worst path is ``lane5_data[8]`` into ``u_lane5`` at +99.35 ps,
which sign-off reports at +244.2 ps. The top's SDC counts the lane inputs'
maximum delay from the clock arrival at the driver of the partition's
lane_clk pin (``-reference_pin lane5_clock_2/Y``). The read-back adds that
arrival, 144.8 ps, and sign-off's report starts the path at the clock edge
with no network delay. The effective constraints of the sign-off run
(timing/func/SS/effective.sdc) hold the 256 lane input delays without a
reference pin, and keep it on the 684 that name a register's clock pin.
OpenROAD 26Q2, reading the top's functional constraints of release 1.0 on
sign-off's database in a separate session, wrote them back the same way. The hand-off SDC, written by
the router, keeps the reference pins.

Writing the SDC on sign-off's SS file moves the reference register of the
top's core_clk budgets (from ``u_output_stage.out_data[72]`` to
``u_history_write.pair_word[53]``). The hand-off SDC of release 1.0,
written on the flow's SPEF, read back on sign-off's parasitics with the
same slack to the last digit.

``make handoff-bad-level`` on the same build showed each read-back check
failing in 10 s, among them the new comparison with a sign-off run of
another period:

::

    FAIL  tests/cases/handoff_bad_figures/report.json: a sign-off run at a core_clk period of 500 ps, not the grade's 1000 ps

The same run at 1.1 GHz, on the grade's build (build/1100), first stopped
at the grade's Gray report, which was not yet committed:

::

    handoff: runs/gray_report_1100.rst is missing, and the package needs it

With the report that commit ac84416 holds, both packages were built
and read back in 87 s, 37 s for the partition and 50 s for the top, against
the partition's sign-off run (SIGNOFF PASS) and the top's (FAIL). The table
gives the read-back's slack, with sign-off's in brackets.

=============== ====== ====================== ====================== ===============
Level           Mode   Setup at SS (ps)       Hold at SS (ps)        Tolerance (ps)
=============== ====== ====================== ====================== ===============
``rc_lane``     func   42.99 (42.99)          26.71 (26.71)          18.18
``rc_lane``     shift  602.04 (602.04)        26.71 (26.71)          18.18
``alunite_rc``  func   6.83 (11.56)           25.24 (25.24)          18.18
``alunite_rc``  shift  510.74 (510.74)        25.24 (25.24)          18.18
=============== ====== ====================== ====================== ===============

Sign-off's worst path of the top, ``axi_awaddr[2]`` into a cfg_clk
register, reads back at +11.56 ps. The read-back's worst is again a lane
input, ``lane1_data[2]`` into ``u_lane1`` at +6.83 ps, then
``lane5_data[19]`` at +7.59 ps.

4 Not checked
=============

The three SPEF files of a package hold one extraction, since the kit has
one set of RC rules. The read-back compares slack at SS only. The loops of
``make handoff`` and ``make handoff-bad`` over both grades ran as dry runs
only, since the build folders of the current checkout were being rebuilt.
Both grades' builds were read level by level (``make handoff-level`` and
``make handoff-bad-level``), with every build file held as it was (``-o``).
The top's figures at 1.1 GHz come from a sign-off run that did not pass.
