.. ==========================================================================
.. 2026-12-26-lp-findings.rst
.. Open findings of release 3.0, settled beside the low-power build
.. ==========================================================================

=====================================================================
Open findings of release 3.0, settled beside the low-power build
=====================================================================

1 Mean scan_clk arrival of the shift-mode port budgets
======================================================

Release 3.0's top read the mean scan_clk arrival, from which every
shift-mode port budget counts, up to 22 ps apart in the flow, in sign-off
and in flat timing, and the flow repaired the shift inputs 25 ps beyond
the constraints in its place. All three call the same helper of the
constraints (at_mean_arrival), which takes the mean of the clock's
arrivals when the constraints are read and then counts from the register
whose arrival lies nearest that mean. They differ in when they read the
constraints and over which registers, as measured read-only on the
derivative's final layout (build/w6, DEF sha256 a20184a8...).

================ ============================ ======== ============== ============= ====================
Timer            Registers                    Count    Mean SS / FF   Reference     tx_data[17] hold
                                                       (ps)           pin - mean    SS / FF (ps)
                                                                      SS / FF (ps)
================ ============================ ======== ============== ============= ====================
flow             top and SRAMs, picked on a   5,204    1196.2 / 649.9 -0.5 / +2.6   70.10 / 37.32
                 tree without wires
flat timing      top, SRAMs and every         73,124   1179.6 / 641.8 0.0 / 0.0     54.25 / 27.05
                 partition register
sign-off         top                          5,188    1195.8 / 654.3 0.0 / 0.0     67.75 / 33.04
================ ============================ ======== ============== ============= ====================

The flow read its constraints before the clock tree had wires, where the
mean is 511.6 ps at SS: 1,218 registers lay within 1 ps of it, and on
extracted wires those spread from -8.2 to +9.4 ps of the true mean at FF.
Flat timing counted the partitions' registers, which shift-mode clocks
reach ahead of the top's, and placed the mean 8.0 ps early at FF and
16.6 ps at SS. The rest, about 4 ps at FF, is sign-off's own extraction.
The repair of release 3.0 picked spare_28_11 as reference, 2.6 ps late at
FF on the final layout; on the layout where the 22 ps were first seen the
pick was probably about 13 ps late, which cannot be shown, as that layout
is gone.

The port budgets use sign-off's definition: for each corner, the mean of
the arrivals at the clock pins of the top's own registers, midway between
early and late, on extracted wires, without SRAMs, clock gates or the
partitions, and the register nearest that mean as the reference. A build
that sets PORT_MEAN = signoff now has the flow read its constraints on
placement estimates once the tree stands, and flat timing disable the
partitions' clock roots while it reads the top's constraints. Earlier
builds leave it empty, and their reports are unchanged. On the
derivative's final layout the three readings of tx_data[17] then lie
within 2.7 ps at SS and 1.9 ps at FF (68.88, 70.43 and 67.75 ps at SS;
34.12, 34.94 and 33.04 ps at FF), and every shift input pair of the flow
lies within 5 ps of sign-off's, inside the flow's 10 ps hold margin. The
low-power build is built that way, without extra shift input repair. The
derivative's released DEFs are unchanged: its 25 ps covered the flow's
late pick and flat timing's early mean.

2 Surviving mutants of the top
==============================

Three mutants of the top survived at six windows, and the same three
survive in every four-window sign-off (release 1.0, the 1.1 GHz grade,
ECO 1, the revision 0x02 base, ECO 2).

=========================== =================================================== ===============================
Mutant                      What it changes                                     Outcome
=========================== =================================================== ===============================
lane 1 clock mux select     lane 1's root becomes lane1_clk or scan_clk in      caught by the new run
stuck at 0                  test mode                                           test_mode, seed 11
window 2 delay counter      the counter keeps counting through a core reset     survives, shown below
without its core reset
alignment rejoin test stuck the top repeats the same deskew load every cycle    survives, shown below
at 1 for ``assigned``       while a lane stays aligned
=========================== =================================================== ===============================

The test_mode run raises test_mode with scan_en low for 40 scan_clk cycles
while every lane clock runs, checks that axi_aclk rose exactly 40 times,
that no lane shows a buffer flag, and that a core reset then restores the
output. On a copy with the mutant, lane 1 gets its own edges as well as
scan_clk's and its buffer underflows: ``lane 1 status 000d90e9 after test
mode, active with no buffer flag expected``, BENCH FAIL, at six windows
and at four. The run is in the benches of the derivative and of the
low-power build. Sign-off's mutant check of the derivative then caught 29
of 30 (was 28) and 19 of 20 control mutants.

The window delay counter matters only at the counts 3 and 15. A legal core
reset lasts at least 16 cycles, so window 2 sees at least 18 reset edges
and a running count is past 20 when the reset ends, while the outage and
delay registers beside it keep their own reset. Only a reset shorter than
the interface's minimum could show the mutant. The rejoin mutant repeats a
load of the same word delay and rotation; the target changes only while
no lane is aligned, a lane's position only while its marker search is not
locked, and everything that ends a lane's alignment also clears the
register in the correct design. Copies with either mutant pass all twelve
runs of the derivative's bench. Sign-off's equivalence search did not
settle either within its limit. Both stay listed in the README.

3 Windows 4 and 5 after a reset
===============================

The derivative's upper_windows run now ends with the case of review
finding V7. After a core reset WIN_DELAY 4 and 5 read 0. Windows 0 to 3
alone are written (0, 760, 1480, 3020), with a reflection at delay 0, and
windows 0, 4 and 5 then end with equal taps on every lane, in the
scoreboard and in 24 readbacks, while every output sample matches the
six-window estimate (leaving window 4 or 5 out changes 1,226 of 1,280
samples). Writing windows 4 and 5 with 4000 and 4095 makes their taps hold
while window 0 keeps adapting. The RTL and the interface agree.

4 Register unit test by revision and window count
=================================================

The top's register unit test takes the revision and window count, expects
the ID 0x414C0R0W, and checks every window register and every unmapped
slot up to 0x3C. make top-unit-revisions runs it on the release, revision
0x02, ECO 2, the derivative and the low-power build, each from its own
copy. Each copy is also run with the neighbouring revisions and the other
window count, and all 12 of those runs fail at the ID read, as they must
(for example ``read 0000: 414c0401, expected 414c0402``). The skew unit
test had assumed -256 at sample 0 and failed from revision 0x02 on, which
clamps to -255; it now takes the revision too.

5 ECO directed tests at 1 ps
============================

make eco-tests-rerun runs ECO 1's and ECO 2's directed tests on the
patched RTL and on the RTL that each starts from, with the bench ahead of
the cell models, and the rule now rejects a list in the old order. The
results equal those of the 10 ps runs of releases 1.2 and 2.0:

============================== ============ ================================
Test                           RTL          Result
============================== ============ ================================
ECO 1 negative_rail, seed 8    0x02         1,521 words, 0 errors, PASS
ECO 1 negative_rail, seed 8    0x01         1,521 words, 1,317 errors, FAIL
ECO 2 step_clamp, seed 9       0x03         2,045 words, 0 errors, PASS
ECO 2 step_clamp, seed 9       0x02         2,045 words, 12,692 errors, FAIL
============================== ============ ================================

It runs again in the release run of the low-power build.

6 Revision and window count of the vectors
==========================================

The vector files cannot name their build in their content: the
derivative's workload writes only windows 0 to 3, and revisions 0x02 and
0x03 differ only through the taps. The model therefore writes a side file,
workload_build.txt, with its revision, window count and the digest of
every vector file it wrote; the released copy stands in tests/cases. Every
make rule that runs the bench on a copy checks it against the build's
revision and window count first (flow/vector_check.py), and make
vector-check-bad feeds it every wrong pair, an edited vector file and a
missing side file, each rejected. Copying revision 0x03's vectors into
ECO 1's copy stopped make ECO=1 eco-test before it simulated. The side file
shows only which revision the model says it is, and sign-off's own bench
run on the released vectors has no make rule in front of it.
