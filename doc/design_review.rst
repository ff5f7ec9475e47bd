.. ==========================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ==========================================================================

=========================
Alunite-RC design review
=========================

1 Method
========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second pass read the plan and the
requirements again after the specification was written. Each finding below
has its failing case, its severity, the fix now in the specification, and the
test or run that shows the fix holds.

2 Findings of the first pass
============================

The table lists each finding with the test or run that covers it.

==== ======================== ========================================= ======== ============================================= ============================
#    Finding                  Failing case                              Severity Fix                                           Test or run
==== ======================== ========================================= ======== ============================================= ============================
R1   cfg_clk stops in reset   a divider cleared by reset gives no       high     clock gate with a toggling enable that runs   bench run reset_alone (AXI
                              cfg_clk edge, so AXI outputs are unknown           through reset, cleared at the release, and a  access in the first cycle);
                              through reset                                      cfg reset register held until that release    four-state reset simulation
R2   latest lane across the   positions 118, 122, 125, 127, 2, 6, 10,   high     positions modulo 128, signed differences to   bench run random_phase with
     marker wrap              20 make a plain maximum ask for 115                the reference lane in (-64, 64], target from  the directed wrap case
                              samples of delay                                   the largest difference plus the margin        and the top unit tests
                                                                                                                               alignment_tb and skew_tb
R3   no zero symbol in the    a gap in ``tx_valid`` adds terms never    high     history start and gap record, a valid bit     bench runs tx_gaps and
     history                  sent, and unwritten SRAM words make taps           per window, invalid windows add zero and      delays; top unit test
                              unknown for good                                   hold their taps                               history_tb
R4   kit SRAM model           the model ORs writes and reads unknown    high     the project's own overwriting model under     bench run workload (more
                              with the enable low, so runs past 1,024            the macro's name                              than two history wraps)
                              cycles diverge
R5   bank read meets a write  a read a fixed lead ahead lands on the    medium   fixed four-cycle slot schedule, three-word    bench run delays (16
                              write cycle for 4 offsets in 16                    aligner, latency padded to the worst offset   consecutive offsets, both
                                                                                                                               ends); top unit test
                                                                                                                               history_tb
R6   elastic buffer nearly    start at a synchronized fill of 4 leaves  medium   start at a synchronized fill of 2, read       bench runs random_phase
     full                     one lane cycle of margin                           pointer from the synchronized write pointer   (phases across the capture
                                                                                 after a core reset alone                      edge) and reset_alone
R7   saturation from the      tap -1 plus 1 gives a carry-out with no   medium   overflow when the carries into and out of     lane accumulator unit test
     carry-out                overflow, so the tap clamps at every zero          bit 27 differ                                 (limits and zero crossings)
                              crossing
R8   ratios read two ways     the partition ratio read as width to      high     both ratios read as height to width of the    floorplan check script on
                              height left the spine three quarters               requirements' floorplan section, partition    the placed design
                              empty                                              1.5 times as wide as tall
R9   skew split               80 ps in a partition and 100 ps flat      medium   50 ps planned in a partition and 40 ps for    flat skew script at SS and
                              leave 20 ps for the spread of eight                the trunk, H-tree to the eight mirrored pins  FF (clock tree phase)
                              partition pins at both corners
R10  divided clock skew       a divider register's tree sits about 250  medium   cfg_clk from a clock gate on the core tree,   flat timing of cfg to core
                              ps behind core_clk sinks                           balanced with it                              paths at SS and FF
R11  one lane in reset        one valid bit for all lanes reports a     medium   ``out_valid`` per lane, zero samples, taps    bench run reset_alone
                              lane in reset as valid, and its LMS                and probe hold
                              learns from bad samples
R12  ends of the delay range  delays near 4,095 reach overwritten       low      usable range 0 to 3999 stated, larger delays  bench run delays
                              words, short delays meet the write                 give an invalid window
==== ======================== ========================================= ======== ============================================= ============================

3 Findings of the second pass
=============================

The second pass found the cases below. Each held for the plan as it stood.

==== ======================== ========================================= ======== ============================================= ============================
#    Finding                  Failing case                              Severity Fix                                           Test or run
==== ======================== ========================================= ======== ============================================= ============================
S1   lane input hold hidden   budgets count from the mean clock         high     time lane data and markers also from the      make lane-pin-timing, held
     by the budget            arrival, so with 200 ps of lane clock              ``laneK_clk`` pin (0 to 450 ps) with          flat at SS and FF, and the
                              insertion and 120 ps of data path the              propagated clocks, and match the data path    top's hold budget from the
                              real hold miss of 80 ps shows as slack             to the clock path                             pin
S2   profile blind to what    the probe correlated the error, so a      high     the probe correlates the aligned sample       bench run probe (second
     is canceled              canceled reflection vanishes from the              before cancelation                            sweep after convergence)
                              profile and software moves the window
S3   one idle cycle stops     restarting the history age on a gap       high     a record of four gap runs; only words whose   bench run tx_gaps
     cancelation              invalidates a window at delay 4,000 for            symbols touch a gap lose the window, and the
                              about 1,000 cycles                                 age restarts only when the record overflows
S4   drifted lane cannot      a margin of 4 samples leaves one word,    high     margin 16 samples and deskew range 0 to 71    bench run drift_rejoin
     rejoin                   so a lane that drifted two words and is            (three words of drift and one of phase)
                              then reset alone needs delay 124
S5   transmit code not        Gray against binary decoding leaves 36%   medium   the interface fixes the Gray code, the bit    model self-test of the code
     defined                  of the reflection power uncanceled                 position of each tributary and symbol, and    table; integration notes
                                                                                 the order in time
==== ======================== ========================================= ======== ============================================= ============================

4 Findings on the spare cells and ECO 2
=======================================

The spare-cell plan and ECO 2's method (Alunite-RC floorplan, section 3,
and specification, sections 11 and 12) were reviewed the same way, on the
placed and routed revision 0x02 base and the synthesized revision 0x03
netlists, before ECO 2 was made. Delays in the table are estimates from the
kit's delay tables, not timing runs.

==== ======================== ========================================= ======== ============================================= ============================
#    Finding                  Failing case                              Severity Fix                                           Test or run
==== ======================== ========================================= ======== ============================================= ============================
P1   uniform random vectors   the top's change sets ``axi_rdata[0]``    high     vectors drawn in segments of set density, so  the mapping step on the
     cannot see the top's     only on an accepted read of index 0, a             that wide decodes are met; every changed data ECO 2 top; the stage's
     change                   14-bit zero decode that 4,096 uniform              input of the edited base proved equal to the  check of a given edit list
                              vectors never hit, so an edit that                 patched one on decision diagrams before the   fails on one that leaves the
                              changes nothing passes the check                   stage edits anything                          register unchanged
P2   one group per register   both changed partition registers are      medium   the changed registers of a level are mapped   ECO 2 partition: one AOI21
                              nearest group 13, which holds one AOI21,           together, with both polarities of reused      and one AO22 of group 13
                              and the next AOI21 is 19 um further                nets and shared terms, from one group where   (runs/2026-12-26-eco2.rst)
                                                                                 one covers them
P3   reach counts the group   the reused MU2 and MU3 nets lie 52 and    low      the plan states 22 um as a register-to-group  mapping report, distance from
     only                     43 um from group 13, so the new wire is            figure; the mapping report gives the distance each spare pin to its net's
                              near 95 um and one inverter's slew                 from each spare pin to its net's driver       driver; sign-off slew limits
                              rises to about 143 ps at SS
P4   no spare wins back setup ``axi_rdata[0]`` keeps 78 ps of setup;    medium   the stage reports setup and hold of every     reports/6_eco_endpoints.rpt
                              a group 20 to 30 um away would leave -5            changed endpoint on extracted wires; a miss   of both levels; sign-off
                              to -28 ps                                          there is a miss of the metal-only goal        timing
P5   do-not-touch spares      the database refuses to move a pin of a   medium   the stage clears the mark on the spares it    ECO 2 stage of both levels
     refuse the pin moves     do-not-touch instance (ODB-0370)                   takes and their tie nets, moves the pins and
                                                                                 sets the tie nets' mark again
P6   top unit groups in one   both u_lane_status groups stood at        medium   a unit's registers are cut along the longer   placement log of the rev2
     row                      y = 130.4 um while its registers span 82           side of their bounding box                    top; reach in the floorplan
                              to 327 um                                                                                        document, section 3.1
P7   no spare pins on the     a new partition status bit cannot reach   medium   none in revision 0x02: such a bit is not a    floorplan document, section
     partition                the AXI registers, and the spare flop              metal-only change. The plan gives the cells   3, states it
                              has only QN, no reset and no scan                  a top-level status bit needs
P8   reused net ahead of      ``axi_araddr[11]`` passes four hold       medium   the stage times hold of every changed         reports/6_eco_endpoints.rpt
     hold padding             buffers, about 66 ps at FF, and a group's          register on extracted wires and puts spare    and the stage log of the
                              buffer and inverter pair gives about               buffers or inverter pairs in front of the     ECO 2 top; sign-off timing
                              21 ps. ECO 2's top fix took the read               spare input on the short path, one stage a
                              accept net ahead of the padding, and               round, until the margin is met (7 cells at
                              shift hold fell to -78.8 ps                        the top, +10.4 ps)
==== ======================== ========================================= ======== ============================================= ============================

5 Findings on the six-window derivative
=======================================

The plan of the derivative (Alunite-RC specification, section 13,
floorplan, section 4, and interface, section 7) was reviewed against the
requirements by working concrete cases through it, on the figures of the
derivative's first pass. The review read no RTL, scripts or run records.
The fixes in the table are those of the closure pass, which rebuilt the
top on the same outlines, and the results those of its final layout
(commit 8ce10b2, runs/2026-12-26-w6-closure.rst).

==== ======================== ========================================= ======== ============================================= ============================
#    Finding                  Failing case                              Severity Fix                                           Test or run
==== ======================== ========================================= ======== ============================================= ============================
V1   two figures of the top's the plan gave 84.0 ps of lane_clk         medium   the 84.0 ps is the latest late-derated        make WINDOWS=6 sdc-figures
     constraints taken from   insertion in the partition against the             arrival. The mean at the capture registers,   (0.11 and 0.33 ps apart),
     the partition's view     constraint's 76 ps, 8 ps apart where 5 ps          which the constraint uses, is 76.11 ps in the and flat timing of the final
                              is allowed, and ``lane4_data[24]`` had             derivative's view. The scan_en bound has an   layout (closure pass, commit
                              8.8 ps of setup. The scan_en bound was             entry of its own, 668 ps against 667.67 ps in 8ce10b2) with the lane
                              still the revision 0x02 base's 675 ps              the view. Both figures are stated in the      inputs at +50.7 ps of setup
                                                                                 floorplan, section 4.6                        at SS, func setup +37.2 ps
                                                                                                                               at SS, hold +24.1 ps at SS
                                                                                                                               and +9.8 ps at FF, and shift
                                                                                                                               hold +9.8 ps at FF
V2   static drop not          the 7 x 11 grid stays centred on a die    medium   the drop was read in the sign-off runs of the sign-off's static IR check
     computed, and the bump   29% larger. Its outer bumps stand 38.5 um          final layouts: 1.50% at the top (VSS, 1.35%   of both levels of the
     grid no longer covers    from the west and east edges and 37.9 um           on VDD) and 0.57% in the partition, so the    derivative, top at most 2%
     the die                  from the north and south edges (19.5 and           7 x 11 grid stays. Had either missed, the     (14 mV) and partition at
                              9.5 um at four windows), so 18.3% of the           grid would have moved to 8 x 12 bumps offset  most 1%; both pass
                              die lies outside the bump cells, with the          by half a pitch, whose outer bumps stand      (runs/2026-12-26-
                              core clock mux, the transmit logic and             18.5 um and 17.9 um from the edges            release-3.0.rst)
                              the AXI logic
V3   flat clock report not    the plan's clock figures came from the    low      the clock report's figures of the final       make WINDOWS=6 clock-report
     run, and lane clock skew flow's reports. Their derated spread of            layout stand in the floorplan, section 4.6.   on the final layout (closure
     not measured             36.3 ps in one partition cannot be set             At SS and FF the latest core_clk insertion is pass, commit 8ce10b2), every
                              against the 12.4 ps of the clock report            518.6 and 306.8 ps, flat skew 36.7 and 27.4   limit met at SS and FF
                              at four windows, and lane clock skew               ps, skew in one partition 9.4 and 11.0 ps,
                              (target 80 ps) had no figure                       latest lane clock insertion 239.1 and 136.2
                                                                                 ps and lane clock skew 1.9 and 1.7 ps
V4   partition ratio 1.485    a core one row pair lower gives a die of  low      none. flow/floorplan.py rounds the core       make check-floorplan, which
     where an outline nearer  129.168 x 85.860 um (1.504) at 61.94%,             height up to whole row pairs at 62%, and the  holds the ratio to 1.5
     1.5 exists               against the chosen 128.304 x 86.400 um             1.504 outline would need 9.18 um channels and within 2%, passes at 1.485
                              (1.485)                                            a top die 1.1% larger. The outline is frozen
                                                                                 at the first full pass
V5   top estimate of 1,000    the requirements give a figure for each   low      the specification, section 13.3, cites the    text of the specification,
     cells a window credited  further window only in the partition               1,000 cells as the specification's limits for section 13.3
     to the requirements      (2,500 cells), and 16,000 cells for the            the derivative give them, about 18,000 at six
                              top at four windows                                windows
V6   no die-area goal for the the locked goals are those of the         low      the specification's limits of the derivative  the derivative's sign-off
     derivative               four-window outline (7,967.7 and                   now carry goals at the frozen outline,        runs of release 3.0 (11,085.5
                              116,942.3 um2), which the derivative's             11,086 um2 for the partition and 150,852 um2  and 150,852 um2 against the
                              dies exceed by 39% and 29%                         for the top, and its configurations no        same figures)
                                                                                 longer carry their own (floorplan, section 4)
V7   windows 4 and 5 live at  software for the four-window part that    low      the interface, section 7, states that         the case at the end of the
     reset                    sets only WIN_DELAY 0 to 3, with window 0          WIN_DELAY 4 and 5 reset to 0, and that such   derivative's upper_windows
                              at delay 0, leaves three windows on the            software writes them with a delay of 4000 or  run: WIN_DELAY 4 and 5 read
                              same symbols. Their identical updates              more, which makes a window invalid, or reads  0, windows 0, 4 and 5 end
                              move the coefficient at that delay by 3 x          ID[15:8] first                                with equal taps, and with
                              2^(MU-16) and triple its dither                                                                  4000 and 4095 written their
                                                                                                                               taps hold (run record
                                                                                                                               2026-12-26-lp-findings)
==== ======================== ========================================= ======== ============================================= ============================

6 Findings on the low-power build
=================================

The plan of the low-power build (Alunite-RC specification, section 14,
clocking, section 6, and floorplan, section 5) was reviewed against the
requirements by working concrete cases through it: the tightest enable
path, a bank whose reset meets a closed gate, shift and capture with every
gate, the lane_clk gates against the lane clock targets, the latency over
resets and the flat skew with gated branches. The review read the plan and
the kit's Liberty views, and no RTL, scripts or run records. Its record is
runs/2026-12-26-lp-review.rst.

==== ======================== ========================================= ======== ============================================= ============================
#    Finding                  Failing case                              Severity Fix                                           Test or run
==== ======================== ========================================= ======== ============================================= ============================
L1   SRAM gates drop the leaf an ICGx2_R gate into the 25 fF SRAM clock high     each SRAM gate drives a leaf buffer of its    make LOW_POWER=1 clock-
     buffer of each SRAM      pin adds about 110 ps at SS with a 190 ps          own beside the SRAM's clock pin, and hangs    report on the final layout:
     clock pin                slew. Hung like the other gates, the SRAM          one level of the register tree higher than    SRAM pins within 54.3 ps at
                              pins come about 50 ps after the top's              the leaf that it replaces, so that its delay  SS, flat skew 77.7 ps at SS
                              registers, and the flat skew, which                stands in for that level's                    and 43.4 ps at FF
                              counts SRAM pins, reaches 90 to 147 ps             (flow/top_cts.tcl). The gate alone broke the
                              against 100 ps; each SRAM input needs              slew limit at the 256x128's pin in the first
                              about 50 ps more hold padding at FF                pass (352 ps against 320 ps)
L2   the top's base counts    8 x 20.23 + 34.1 (Liberty) + 54 (assumed) medium   the targets keep sign-off's figure, which     sign-off's power of
     the SRAMs twice          + 16.3 = 266.24 mW. Of the 21.2 mW that            counts both. The specification, section 14.1, alunite_rc_lp, SRAM power
                              the target needs, 18.8 mW is expected              states it, and marks every saving at an SRAM  shown apart in the power
                              from the SRAM clocks, on a typical-only            clock as an estimate on the typical-only view record
                              view
L3   the partition's expected the gates and the first recovery steps    medium   the recovery steps were measured one by one   sign-off of rc_lane_lp:
     savings do not reach its were expected to give 1.57 mW against the          (run record 2026-12-26-lp-first-pass): the    17.18 mW against 18.2 mW,
     target                   2.03 mW needed                                     gates gave 1.01 mW, the smaller tree buffers  PASS
                                                                                 0.43 mW and the small drive strengths 1.67 mW
L4   enables from top ports   an enable from tx_valid has 346 ps from   medium   the top's registers keep their clocks         sign-off of alunite_rc_lp:
     are tighter than those   pin to gate, and an AXI path at +37.2 ps           (specification, section 14.2), so no port     setup +78.8 ps, hold +3.3
     that section 14.5 names  to a flop would come to about -28 ps at a          reaches a gate there; sign-off and the flow   ps; flat timing +22.4 and
                              gate                                               time every SRAM gate's enable, in both modes  +9.7 ps
L5   the partition's scan_en  the gates' test enables take scan_en to   medium   the top's constraints carry an entry for the  make LOW_POWER=1 sdc-
     figure moves with the    clock pins about 98 ps ahead of the                build's partition view, 714 ps, derived from  figures: 714 ps against
     gates                    registers, which tightens the top's bound          that view                                     714.08 ps in the build's
                                                                                                                               view
L6   equivalence to revision  that RTL has no gates, and the SRAM clock medium   the partition's final netlist is proved       make LOW_POWER=1 final-
     0x03 as stated cannot    pins are driven by gate outputs; the test          against revision 0x03's RTL from a reset of   equivalence-levels, both
     hold                     enables join scan_en, so scan_en must be           every reset port, with clock gates read as    EQUIVALENT; against revision
                              held at 0                                          enables and scan_en held at 0. The top's is   0x03's RTL the top reads
                                                                                 proved against its own RTL, since the checker NOT-EQUIVALENT at the SRAM
                                                                                 compares the gated SRAM clock pins as pins of clock pin (open)
                                                                                 black boxes; the SRAM holding its read word
                                                                                 while disabled is argued, not proved
L7   hold trim of the lane    capture moves from 76 to 95.5 ps at SS,   low      the step is dropped (specification, section   text of the specification
     inputs works against the so each lane input needs more hold delay           14.6)
     deeper lane_clk tree
L8   the reason given for no  SLVT cells switch at 6 to 17% more energy low      the build has no SLVT cells, which is the     sign-off of both levels:
     threshold voltage step   than LVT, so a swap of SLVT cells with             reason now given                              slvt 0%
                              slack would save switching power
L9   the new enables make     forcing the accumulator's nonzero-step    low      such survivors are listed with their reason   sign-off's mutant check of
     mutants that no port can term high changes no value                         in the run record and the README              rc_lane_lp
     show
==== ======================== ========================================= ======== ============================================= ============================

7 Checked and found sound
=========================

The widths and counts agree: 8 bits per symbol period, 512 words of 8
symbols for 4,096 symbols, 5 symbols a window for 4 samples at 2 taps, 288
output bits. One word per bank every four cycles matches the 4 symbols a
cycle that a window uses. The LMS loop fits 10 cycles with about 7 needed.
With the margin of 16, initial delays lie within 16 to 52 samples (32 of
skew and 4 of buffer phase), and a lane that rejoins within 16 samples of its
old position stays within 0 to 71.

The output budget was questioned with the clock's full insertion counted
against 550 ps. Port budgets count from the mean clock arrival at the port
registers, so insertion cancels, and the output stage is placed at the mean
of core_clk.

For the spare cells, the counts were recomputed as 312 and 234 cells, 0.99%
and 1.07% of release 1.0's cells, and no partition cell lies more than
19.2 um from a group. A simulation of the base against the revision 0x03
netlist found only the two MU delay bits in the partition and bit 0 of the
read data at the top to differ. Each tie net drives 24 pins within the
electrical limits, the kit has no antenna rule or diode cell, so antenna
repair cannot add a cell, and the groups are fixed and bordered by fill,
which a metal-only route need not move. The step bound of revision 0x03
holds: 12 x 2^12 is below 2^16 and 12 x 2^13 above it.

In the six-window derivative the tap sum of 48 terms needs six adder
levels and 20 bits. Registered after levels 2, 4 and 6, with one padding
register, it keeps four stages behind the window stage, so the LMS loop
stays at 10 cycles and the latency at 13 to 14 cycles of the 22 allowed.
The window bus of 246 bits and the 103 other pins of the spine-facing
edge take 349 of its 1,800 M4 tracks. The 8.64 um channels hold 80 pins at
the die edge, against 68 lane inputs and 74 outputs, and a 6.48 um channel
would hold too few. The SRAM columns stand 8.16 um taller than the
partition column and, with their keep-out, end short of the margin regions.

The register map at six windows agrees with the interface: WIN_DELAY 4 and
5 at 0x0030 and 0x0034, SLVERR at 0x0038 and 0x003C, tap indices 0 to 47,
and the ID 0x414C0603. The partition uses 71% of its limit of 62,000 cells
and the top's own logic 75% of its 36,000, and every clock figure that the
flow had measured met its target.

For the low-power build, every enable that section 14.5 of the specification
names meets its gate: about 800 ps remain for a registered step, an OR of
20 bits and the reset and clear terms (about 200 ps), and about 770 ps for
a word gate's pointer decode on lane_clk (about 150 ps). Every bank resets,
since a synchronous reset that acts ahead of the enable opens the gate, and
an SRAM gate that stays closed in reset is harmless, because the aligner
loads only in the cycle after a read. In shift, scan_en opens every gate,
and test_mode holds the cfg_clk gate open. The lane clock insertion comes
to about 241 ps against 350 ps, and neither the elastic buffer's read
bound nor its Gray pointer changes. No gate sits on a crossing, so the
latency and its spread over resets cannot change. Register-to-register
skew comes to about 30 to 60 ps flat and 14.2 ps in the partition. The
outline arithmetic and the power targets recompute.
