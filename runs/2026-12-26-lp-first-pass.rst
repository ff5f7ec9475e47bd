.. ==========================================================================
.. 2026-12-26-lp-first-pass.rst
.. First full pass of the low-power build, outline frozen
.. ==========================================================================

=====================================================================
First full pass of the low-power build, outline frozen
=====================================================================

1 Partition
===========

The build (make LOW_POWER=1, build/lp) started from revision 0x03's copy
with the clock gating patch (eco/lp/rtl.patch). Synthesis with gating on
the RTL as ECO 2 left it gated only the probe magnitude (22 bits): the RTL
states few enables in the partition, and the bound on the elastic buffer
words' read paths keeps synthesis from gating them (a run with that bound
taken out of a scratch copy of the constraints gated 256 more bits). The
patch therefore states the accumulator's hold on a step of 0, which gave 32
gates over 896 bits, and places one wrapper gate on each buffer word. A
compare enable on the coefficient registers added 160 um2 of cells for
about 0.6 mW, and was dropped.

The first pass derived release 1.0's outline, 109.296 x 72.900 um at
62.0%, and routed with +32.8 ps of setup and +10.0 ps of hold in the flow.
Its whole sign-off run failed three checks:

.. code-block:: text

   ERROR rtl    read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  goals  fail power_mw: 19.222 (at most 18.2)
   ERROR record runs/signoff.csv has no row for rc_lane_lp

The buffer's words, written each on its own clock, made an array that the
RTL check read as a memory; they are now one packed vector. Power fell
from the base's 20.23 mW to 19.22 mW, short of the goal, and the recovery
steps of the power record (runs/2026-12-26-lp-power.rst) followed: a tree
of BUFx4 and BUFx6f cells, and the small drive strengths offered to
synthesis and repair. With them synthesis gave 3,853.3 um2 in place of
4,173.7 um2, and the outline derived from it at 62% is 105.408 x 70.740 um
(61.8%), 6.4% below release 1.0's. It was frozen there (flow/rc_lane.mk,
DIE_SIZE), with a goal of 7,457 um2 in rc_lane_lp.toml. The whole sign-off
run on it gave SIGNOFF PASS, 27 checks passed, with --record:

.. code-block:: text

   figures: synth_cells=29222 die_area_um2=7456.6 power_mw=17.176 setup_slack_ns=0.030632
            hold_slack_ns=0.009446
   SIGNOFF PASS rc_lane_lp: 27 passed

2 Top
=====

The top's first synthesis gated 1,485 register bits behind 57 gates. The
clock tree stage then failed its limits: the tree builder, which the top
gives only the register root and the cfg_clk gate's output, left the gated
nets unbuffered (fanout 32 against 24, slews up to 431 ps against 320
ps). With every gate's output named to the tree builder the limits held,
but the gated branches were built as trees of their own, and the flat
clock report read:

.. code-block:: text

   core_clk   top      SS       4148    414.4    587.1    469.0    172.7       -/- -
   core_clk   flat     SS      51372    414.4    587.1    456.6    172.7   600/100 FAIL

Moving each gate up its tree to make up its lag, and a build with at most
24 bits a gate and no named gate outputs, left the top's registers spread
over 187.0 and 167.7 ps at SS. The top's own registers therefore keep their
clocks (specification, section 14.2), about 1.1 mW of expected saving. A
partial sign-off run of that gated top also showed the release bumps' feed
points off the smaller die's straps (ir) and 53.8 ps of port skew at the
output stage (clocks); the feed points now come from the build's own
floorplan (signoff/alunite_rc_lp_bumps.toml, make LOW_POWER=1
LEVEL=alunite_rc bumps).

The SRAM gates at first drove the SRAM clock pins directly, and the
256x128's pin had 352 ps of slew. Each now drives a leaf buffer at the
pin, and is tried on the four register-tree nets that promise most where
its SRAM lies more than 20 ps from the registers' mean (review finding
L1). The SRAM pins then spread over 54.3 ps at SS. The top's outline
follows from the partition at 1.5:1, 271.296 x 407.160 um, with 9.18 um
channels, frozen with a goal of 110,462 um2. Its whole sign-off run, on
the partition's run above, gave SIGNOFF PASS with --record:

.. code-block:: text

   PASS  power        12 of 12 items passed
         note: each rc_lane counts with the 17.18 mW of its own run
   figures: synth_cells=14339 die_area_um2=1.1046e+05 power_mw=223.1 setup_slack_ns=0.078783
            hold_slack_ns=0.003257
   SIGNOFF PASS alunite_rc_lp: 29 passed

3 Own checks
============

On the frozen layouts: flat timing +22.4 ps of setup at SS and +9.7 ps of
hold at FF in both modes, port means read as sign-off reads them; clock
report with every gated register counted through its gate, core_clk
insertion 518.9 ps SS, flat skew 77.7 ps SS and 43.4 ps FF, partition skew
14.9 ps, lane clock insertion 260.3 ps and skew 4.0 ps; lane pins hold
+22.2 ps SS and +10.4 ps FF; Gray buses within 29.1 ps of spread and 199.0
ps from the port at FF (runs/gray_report_lp.rst); 20 resets with a latency
of 13 cycles and a spread of 0 (runs/reset_report_lp.rst); scan flush of
20 chains, reset X, check-final (65.3% in the partition, 0 SLVT),
sdc-figures (lane insertion 116 ps, scan_en bound 714 ps), the shift proof
(its buffer word pattern now also reads one packed vector) and the crossing
runs of the build's copy in both simulators. The partition's final netlist
was proved equal to revision 0x03's RTL from a reset with its gates read as
enables and scan_en at 0; the top's against its own RTL, since the checker
compares the SRAM clock pins, which the wrappers' gates drive, as pins of
black boxes.

4 Not checked
=============

The top's netlist is not proved against revision 0x03's RTL: that needs a
model of the SRAM that holds its read word while disabled, which the
checker does not take at the top. The SRAMs' power rests on their
typical-only views, and every saving at the SRAM clocks is an estimate.
Survivors of the mutant checks are listed in the README.
