.. ==========================================================================
.. 2026-12-26-w6-gatesim.rst
.. Six-window workload failure from start state 3
.. ==========================================================================

===============================================
Six-window workload failure from start state 3
===============================================

1 Failure
=========

The sign-off run of the six-window derivative (build/w6/signoff/rc_lane)
simulated the top testbench in Verilator with the partition's netlists in
place of its RTL, from four start states. The workload run passed on the
synthesized netlist from every start state, and on the final netlist from
all ones and from seeds 1 and 2. From seed 3 (+verilator+rand+reset+2
+verilator+seed+3) the final netlist's run failed in the vector check.

::

    ERROR 386950 word 363: vector word 363 lane 5: expected valid 1 data fa6f3d9d8, got 1 fa6efd7d7
    ERROR 387950 word 364: vector word 364 lane 1: expected valid 1 data f86f3c9e8, got 1 f86f3c9e9
    test workload: 2602 words checked, 34 errors

The bench prints its first 30 messages and names lanes only for the first
10 differing words, so the log showed words 363 to 371 and looked like a
short burst. The 34 errors are 33 lane messages and the unprinted summary
line. The two sets of expected outputs named in section 3 differ in 2,237
of the 2,300 vector words, from word 363 to word 2599.

2 Reproduction
==============

The two gate-level benches (final and synthesized netlist) were copied
from the sign-off folder to build/gatesim_debug and run there unchanged,
with the sign-off's plusargs. The vector files were copied too, so that no
rebuild of the sources could change them during a run. The table gives the
results.

================ ================================ ==================== ==========
Netlist          Workload vectors                 Start states         Errors
================ ================================ ==================== ==========
final            build/w6/src/tests/cases         seed 3               0
synthesized      build/w6/src/tests/cases         seed 3               0
final            copy of the derivative's         ones, seeds 1 to 3   0 each
synthesized      copy of the derivative's         ones, seeds 1 to 3   0 each
final            released tests/cases             seed 3               34
synthesized      released tests/cases             seed 3               34
================ ================================ ==================== ==========

The failure did not reproduce with the derivative's vectors. With the
released vectors both netlists gave 34 errors, and the final netlist's
ERROR lines were identical to those of the sign-off log. Every passing run
matched all 2,300 vector words bit for bit, so the synthesized and final
netlists gave the same outputs from every start state and no register of
the partition was found to differ.

3 Cause
=======

The failing run read the released expected outputs (revision 0x01, four
windows) in place of the derivative's. The bench reads its four workload
files at the start of the run from build/w6/src/tests/cases, the folder
that the design description (build/w6/designs/rc_lane.json) names. The
recipe of the patched copy in flow/eco.mk removes build/w6/src, copies
rtl, tb, model and tests/cases from the released tree, applies the patches
and then lets the patched model rewrite the workload vectors. Between the
copy and the rewrite the folder holds the released vectors under the
derivative's name.

The change of eco/w6/tb.patch at 12:02:07 changed the sources' signature,
and a build of the derivative made the copy again while the sign-off's
runs were in progress. The table gives the file times (creation and last
change).

============== ================================================================
Time (UTC)     Event
============== ================================================================
11:48          both gate-level benches read their sources from build/w6/src
11:57:08       synthesized netlist, workload from seed 3 starts (passed)
12:01:44       synthesized netlist, workload from all ones starts (passed)
12:02:07.07    eco/w6/tb.patch changed
12:02:10.88    build/w6/stamps/sources.sum written, build/w6/src removed
12:02:10.94    released workload_out.hex copied into build/w6/src/tests/cases
12:02:16.92    final netlist, workload from seed 3 starts
12:02:17.28    model rewrites workload_setup.hex and workload_tx.hex
12:02:17.36    model rewrites workload_out.hex (closed)
12:02:19.15    run ends with 34 errors
============== ================================================================

The run read its vectors about 0.4 s before the rewrite. The released
setup, transmit and lane files are byte for byte those of the derivative,
so only the expected outputs were wrong, and the design's outputs were
compared with the wrong revision. Every other workload run of this
sign-off started before 12:02:10. The only other run in progress then
(resets, seed 1) reads no vector files.

The fault lies in the bench set-up, not in the design, the layout or the
cell models. A register without reset, a flop or buffer added by the
layout flow, or a zero-delay race would show on the final netlist from
seed 3 with the derivative's vectors, and that run passes. A folder that
is missing when the bench starts fails the run (``workload vectors not
read``, tried on seeds 1 to 3), so only the copy made from the released
tree can go unnoticed.

4 Other builds
==============

The builds of ECO 1, revision 0x02 and ECO 2 make their copies with the
same recipe, and their benches read build/eco1, build/rev2 and
build/eco2/src/tests/cases, so a rebuild during their sign-off carries
the same risk. The table gives their final netlists' benches from seed 3,
run on copies of the vectors.

=========== ==================== ====================== =============================
Build       Own vectors          Released vectors       Words that differ
=========== ==================== ====================== =============================
ECO 1       0 errors             2 errors               78 of 2,300, from word 2202
rev2        0 errors             2 errors               78 of 2,300, from word 2202
ECO 2       0 errors             24 errors              2,230 of 2,300, from word 370
=========== ==================== ====================== =============================

Release 1.0 and the 1.1 GHz grade read tests/cases itself, which no build
rewrites, so they are not exposed.

5 Fix
=====

The copy is now made, patched and given its vectors in a staging folder
beside it (``$(ECO_SOURCES).new``), and it takes the old copy's place by two
renames once its ready file is written (flow/eco.mk). A reader sees the old
copy, the new one, or for the moment between the renames no folder, which
fails the run loudly. Rebuilt so over the existing copy of the derivative,
the copy equals the one made in place (``diff -r``), and a second make
rebuilds nothing. No test was written for a reader during the rebuild.

The derivative's partition is signed off again, with no build of build/w6
in progress, by the release run (runs/2026-12-26-release-3.0.rst).

6 Not checked
=============

The internal state of the two netlists was not traced, because their
outputs did not differ. A difference confined to windows 4 and 5, which
stay invalid in the workload, would not show in these runs. The resets and
step_clamp failures of the sign-off were not rerun with the present bench.
The top's gate-level runs of the derivative (build/w6/signoff/alunite_rc)
read the same folder and were not examined. The bench still cannot tell
vectors of another revision or window count from its own, because the
vector files carry neither.
