.. ==========================================================================
.. 2026-12-27-causes.rst
.. Causes of the tops' cell counts and of the flow's cfg_clk hold
.. ==========================================================================

=================================================================
Causes of the tops' cell counts and of the flow's cfg_clk hold
=================================================================

1 Runs
======

Two figures of the flag clear pass (runs/2026-12-27-flag-clear.rst) were
left without a cause. The tops' synthesized cells, as sign-off counts them,
moved by -234 to +374 against their releases, and the flow's timer read
the low-power top's core_clk to cfg_clk hold at FF up to 10.7 ps above
sign-off. Both were traced on the layouts and netlists of commit 6a2332b,
in a scratch folder, with no change to any stage. No figure of a signed-off
layout comes from these runs.

2 Synthesized cells of the tops
===============================

Each top was synthesized twice with its build's synthesis script,
settings and partition view, two threads each. One run read the build's
RTL, the other the copy's RTL from before the flag clear patch
(unfixed_rtl/). The low-power copy keeps that RTL ahead of its own patch,
so for it the low-power patch was applied to it first, which it takes
without offset. The runs on the build's RTL gave exactly the cells of the
build's own synthesis. flow/cell_owners.py then counted each netlist's
cells by the unit that they feed: a register by its top-level instance, a
gate by that of the nearest register or macro on its output.

The table gives the counts less the 20 macros, which equal sign-off's
synthesized cells of the release (before) and of the current layout
(after).

================ ======== ======== ======== ============== ============ ========
Top              Before   After    Change   Lane status,   AXI          Other
                                            regs + gates   regs + gates units
================ ======== ======== ======== ============== ============ ========
1.0 GHz          14,322   14,400   +78      +25 +49        +1 -12       +15
1.1 GHz          14,582   14,634   +52      +25 +25        +1 +5        -4
ECO 1            14,299   14,277   -22      +25 +29        +1 -14       -63
revision 0x02    14,585   14,351   -234     +25 +27        +1 -46       -241
low-power        14,339   14,713   +374     +25 +51        +1 +57       +240
================ ======== ======== ======== ============== ============ ========

The patch itself adds the same 26 registers to every top: 24 pulse flags
and the toggle's copy in the top's lane status unit and the toggle in the
AXI register block. Its gates in the lane status unit number 25 to 51. The
rest of each change, -241 to +240 cells, is spread over every unit, among
them the window readouts, the probe sweep and the gap record, whose RTL the
patch leaves unchanged. The synthesis maps the flat top as one design, and
its timing-driven mapping of the unchanged units came out different with
the new logic beside them. In the low-power top the estimate of the
synthesis's own slack went from +1 ps to +36 ps with the 240 cells, and in
the revision 0x02 base from +3 ps to +2 ps with 241 fewer.

3 Core_clk to cfg_clk hold in the flow
======================================

The low-power top's final database was timed at FF in functional mode by
the router's timer, in the flow's four scenes and with the fast corner
alone, each once with the flow's extraction (6_final.spef) and once with
sign-off's (parasitics/FF.spef). The table gives the hold slack of the
worst core_clk to cfg_clk path, from u_profile_store.bank_write to
u_axi_regs.sweep_done_seen, which sign-off's own report gives as
+12.3 ps.

======================== ==================== ====================
Session                  flow's extraction    sign-off's extraction
======================== ==================== ====================
four scenes (the flow's) +26.5 ps             +12.3 ps
fast corner alone        +26.5 ps             +12.3 ps
======================== ==================== ====================

The scenes change nothing, and the extraction accounts for the whole
difference. With sign-off's parasitics the launch clock reaches its
register 10.5 ps later (265.2 ps against 254.7 ps) and the capture clock
22.4 ps later (300.7 ps against 278.3 ps). The cfg_clk gate sits on the
core tree next to its root, and its own tree reaches the AXI registers
over long nets, so the capture side gains more. The table gives the wire
delays of the longest ones.

================================ ========= ============ ==============
Net                              Length    flow (ps)    sign-off (ps)
================================ ========= ============ ==============
core_register_delay_1_net        111 um    14.3         16.7
clknet_0_net6283                 153 um    21.7         29.7
clknet_1_0_0_net6283             278 um    18.8         21.5
================================ ========= ============ ==============

Both extractions give these nets the same resistance and capacitance
within 7% (clknet_0_net6283: 2,082 against 2,087 ohm, 23.0 against
24.0 fF). Sign-off's extraction merges resistors up to 50 ohm and so
builds the net from 7 resistors, with 6.5 fF on each of two nodes. The
router's extraction builds it from 44, with about 0.3 fF on each node. The
lumped network gives the larger delay. The router's extraction, run again
with -max_res 50 and with sign-off's via resistances on the cut layers,
wrote the same parasitics apart from the numbering of a few coupling
nodes, and the path kept its +26.5 ps, so the flow cannot be set to
extract as sign-off does.

The top's repair therefore keeps its margin of its own (CFG_HOLD_MARGIN,
10 ps) on these paths. A flow that repairs hold on sign-off's extraction,
made by the open tools on a DEF of the routed top, would remove the
difference, and it would change every top's layout. It was not tried.

4 Not checked
=============

The owner of a gate is the unit of the first register on its output, so a
gate that feeds two units counts for the nearer one. The extraction was
compared on the low-power top and on these three nets in detail. The
other tops' core_clk to cfg_clk paths, which sign-off passes with their
own hold repair, were not timed again.
