.. ==========================================================================
.. 2026-12-26-lp-review.rst
.. Review of the low-power build's plan
.. ==========================================================================

=====================================================================
Review of the low-power build's plan
=====================================================================

1 Scope
=======

The plan of the low-power build (Alunite-RC specification, section 14, in
its first form, with clocking, section 6, and floorplan, section 5) was
reviewed against the requirements by a reviewer with no part in it, who
read those documents and the kit's Liberty views of the clock gates,
flip-flops, a buffer and both SRAMs, and no RTL, scripts or run records.
Every figure of the review is a hand calculation from those sources. The
cases worked were the tightest enable path at SS with the gate's early
clock and 30 ps of uncertainty, a bank whose enable is low when its
synchronous reset asserts, shift and capture with every gate, the
lane_clk gates against 350 ps of insertion and 80 ps of skew, the latency
over 20 resets, and the flat skew of 100 and 80 ps with gated branches.

2 Findings
==========

Nine findings were raised, one high, five medium and three low. Each
stands in the Alunite-RC design review, section 6, as L1 to L9, with its
failing case, fix and the run that covers it. In short:

==== ======== =================================================================
#    Severity Finding
==== ======== =================================================================
L1   high     the SRAM gates took the place of the SRAMs' leaf buffers, about
              110 ps slower at SS, which would spread the flat skew to 90 to
              147 ps and add hold padding at 1,016 SRAM inputs
L2   medium   the top's base counts the SRAMs twice (Liberty and assumed), and
              most of the top's saving rests on the typical-only SRAM view
L3   medium   the partition's expected savings (1.57 mW) fall short of the
              2.03 mW that its target needs
L4   medium   enables driven from top ports would be tighter than those the
              plan names
L5   medium   the gates' test enables move the partition's scan_en figure
L6   medium   a proof against revision 0x03's gateless RTL cannot pair the
              registers, and needs scan_en held at 0
L7   low      the lane input hold trim works against the deeper lane_clk tree
L8   low      the reason given for no threshold voltage step
L9   low      the new enables make mutants that no port can show
==== ======== =================================================================

3 What followed
===============

L1 was found true on the first top: a gate alone at the 256x128's pin gave
352 ps of slew, and SRAM pins spread over 104.5 ps at SS. Each SRAM gate
now drives a leaf buffer and is balanced on the register tree
(flow/top_cts.tcl); the final layout's SRAM pins spread over 54.3 ps and
the flat skew is 77.7 ps at SS. L3 was closed by measuring two more
recovery steps, L5 by a figure of the build's own partition view (714
ps), and L6 by a proof from a reset with gates read as enables and scan_en
at 0, which the equivalence checker accepted at both levels. L4 did not
arise in the form raised, since the top's registers were left without
gates (specification, section 14.2); sign-off times every SRAM gate's
enable. L2, L7 and L8 changed the specification's text, and L9 is listed
with the surviving mutants. The review found no fault in the enable
budgets of the gates it named, in the resets, in the latency over resets,
or in the outline arithmetic (design review, section 7).
