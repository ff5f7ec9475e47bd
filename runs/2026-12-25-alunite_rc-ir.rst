.. ==========================================================================
.. 2026-12-25-alunite_rc-ir.rst
.. Static drop of the top, from 3.3% to 1.6%
.. ==========================================================================

==============================
Top, static drop on the supply
==============================

1 Runs
======

The first sign-off run of the top's power and drop checks (``signoff run
signoff/alunite_rc.toml --only power,ir``) on the routed top of commit
f27a88f passed power (277.6 mW at the workload's activity, each partition
counted at the 21.35 mW of its own run) and failed the drop limit of 2%:

::

    fail drop/VDD: 3.2649 % (at most 2), 22.9 mV at u_lane5 (224.406, 249.204)
    fail drop/VSS: 2.6304 % (at most 2), 18.4 mV at u_lane5 (224.406, 248.82)

2 Diagnosis
===========

The drop map, binned from ir/VDD.voltage.csv in 14 um squares, showed about
8 mV in the channels even beside a bump, 16 to 21 mV in the spine and 22 to
23 mV at every partition. ir/VDD.current.csv shows that sign-off draws each
partition's current from the middle of each of its M6 pins, so that current
runs along the M6 pins to the M7 straps and up through M8 and M9.

* Each bump was fed at one point a strap piece, so all of a bump's current
  left through the thin M9 strap beside that point. The pad holds the whole
  piece at its potential.
* M7 ran at 10.8 um, twice the M6 pitch, and M8 and M9 at 1.6 um of 8 um.

3 Fixes and figures
===================

The feed points now lie along each strap piece under the pad, at most 2 um
apart (flow/top_bumps.tcl). M7 runs at 5.4 um, and M8 and M9 straps are
1.8 um wide, under the kit's 2 um limit (flow/top_pdn.tcl). The top was
rebuilt from synthesis in 2 minutes; global route left 1 track of overflow
on 1 gcell edge, detailed routing no violation.

=================================== ========== ========== ==========
Run                                 VDD (mV)   VSS (mV)   worst at
=================================== ========== ========== ==========
one feed point a piece              22.9       18.4       u_lane5
feed points along the pieces        15.4       passed     u_lane5
and M7 at 5.4 um, M8, M9 at 1.8 um  10.9       9.4        spine
=================================== ========== ========== ==========

The last run reads 1.5566% on VDD (at hold22318, 145.989, 187.92) and
1.3471% on VSS, against 2%. The denser M7 took setup at SS from +42.6 ps to
+15.5 ps in the flow's final report, and hold stays at +8.3 ps (shift, FF).
The power of the SRAMs rests on the limits' figures, so the drop is an
estimate. DRC of the wider straps was not run here.
