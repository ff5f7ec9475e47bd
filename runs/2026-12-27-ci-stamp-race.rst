.. ==========================================================================
.. 2026-12-27-ci-stamp-race.rst
.. Two CI steps garbled one stage stamp
.. ==========================================================================

=====================================
Two CI steps garbled one stage stamp
=====================================

1 Failing run
=============

``.ci/run`` on a clean clone of commit 9632330 failed two steps within a
second of their start, ci-lane-layout and ci-lane-equivalence, and so
ci-top-early and ci-bad never ran. Both steps start when ci-lane-place
ends, and both make the partition of the 1.0 GHz build.

::

   mv: cannot stat 'build/stamps/sources.sum.new': No such file or directory
   sources.sum: inputs changed
   eco sources: build/src
   rm: cannot remove 'build/src.new': Directory not empty

2 Cause and fix
===============

Every make that reaches a stage recomputes its stamp, here that of the
patched copy of the sources, into the file STAMP.new, compares it with
the stamp and renames it if it differs. Two makes at once wrote the same
STAMP.new. One of them compared a half-written copy, took the sources as
changed and rebuilt the patched copy while the other did the same, and
both failed. Earlier CI runs had passed with the same steps, in which the
two makes had not met there.

Each make now writes its own temporary copy, named with its process
number, so two makes that find the same content both leave the stamp
alone. A make of the partition's synthesis on an unchanged build still
did nothing. The CI run on the mended commit is given in the README.
