===========================
Pontarlier-SCH: run records
===========================

1. Run table
============

Each run of the layout flow that decided something is listed below, with a
record of its own where the run changed the design or its settings. Slack is
setup at the slow corner (SS, 0.63 V, 100 C) with the long-life derates and
uncertainty, in ps, as the flow reported it at the stage reached. Hold is
before hold repair where the stage is placement. Overflow counts global
routing cells over their adjusted capacity, as estimated at placement.

.. list-table::
   :header-rows: 1
   :widths: 8 16 9 9 8 10 12 8 10 10

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Cells
     - DRC
     - Cell area um2
     - Record
   * - P1
     - detailed placement
     - +69.8
     - 0
     - -9.2
     - 3,739
     - 97,230
     - n/a
     - 11,713
     - place-01
   * - P2
     - detailed placement
     - +55.7
     - 0
     - -10.7
     - 1,844
     - 95,547
     - n/a
     - 11,583
     - place-01
   * - P3
     - detailed placement
     - +81.1
     - 0
     - -19.1
     - 1,811
     - 95,974
     - n/a
     - 11,567
     - place-03
   * - P4
     - detailed placement
     - +61.7
     - 0
     - -9.3
     - 1,755
     - 95,161
     - n/a
     - 11,532
     - place-03
   * - P5a
     - detailed placement
     - +72.6
     - 0
     - -11.3
     - 2,501
     - 85,018
     - n/a
     - 10,286
     - place-05
   * - P5b
     - detailed placement
     - +99.6
     - 0
     - -16.9
     - 2,787
     - 74,291
     - n/a
     - 9,275
     - place-05
   * - P5c
     - detailed placement
     - +77.1
     - 0
     - -17.5
     - 2,954
     - 74,776
     - n/a
     - 9,316
     - place-05

Runs P1 to P4 used the RTL at QUEUE_DEPTH 8 (65,656 synthesized cells). From
P5a on, QUEUE_DEPTH is 4 (57,494 synthesized cells). DRC is not counted
before detailed routing.

2. Routed runs
==============

The runs to GDS are listed below, each with its whole sign-off run. Slack
and the other figures are sign-off's, at the worst corner of the main mode.

.. list-table::
   :header-rows: 1
   :widths: 7 18 8 8 8 9 8 6 10 12

   * - Run
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - Cells
     - DRC
     - Cell area um2
     - Record
   * - R1
     - GDS, sign-off stopped
     - +32.8 (flow)
     - 0
     - -63.2 (shift)
     - log lost
     - n/a
     - not run
     - n/a
     - route-r1
   * - R2
     - GDS, SIGNOFF FAIL
     - +48.2
     - 0
     - +9.8
     - 623
     - n/a
     - 55
     - 10,480
     - route-r2
   * - R3
     - GDS, SIGNOFF PASS
     - +39.9
     - 0
     - +9.9
     - 734
     - n/a
     - 0
     - 10,454
     - route-r3
   * - R4
     - GDS, SIGNOFF PASS
     - +39.9
     - 0
     - +9.9
     - 734
     - n/a
     - 0
     - 10,454
     - route-r3

   * - R5a
     - GDS, sign-off checks alone
     - +43.7
     - 0
     - +10.3
     - 798
     - 78,366
     - not run
     - n/a
     - route-r5
   * - R5b
     - GDS, sign-off checks alone
     - +47.5
     - 0
     - +10.3
     - 665
     - n/a
     - not run
     - n/a
     - route-r5
   * - R6
     - GDS, SIGNOFF stopped (equiv failed)
     - n/a
     - n/a
     - n/a
     - 668
     - n/a
     - not run
     - n/a
     - route-r5
   * - R7
     - GDS, sign-off checks alone
     - +43.8
     - 0
     - +10.1
     - 668
     - 78,435
     - not run
     - n/a
     - route-r5
   * - R8
     - GDS, SIGNOFF FAIL (rebuilt only)
     - +43.8
     - 0
     - +10.1
     - 668
     - 78,435
     - 0
     - 10,383
     - route-r8
   * - R9
     - SIGNOFF PASS, --release on R8's build
     - +43.8
     - 0
     - +10.1
     - 668
     - 78,435
     - 0
     - 10,383
     - route-r8
   * - R10
     - GDS, SIGNOFF PASS, v1.0 rebuilt
     - +43.8
     - 0
     - +10.1
     - 668
     - 78,435
     - 0
     - 10,383
     - release-1.1
   * - G1
     - global route
     - +73.7
     - 0
     - +10.2
     - 298
     - 85,347
     - n/a
     - 11,000
     - release-1.1
   * - G2
     - global route
     - +52.6
     - 0
     - +10.0
     - 621
     - 85,026
     - n/a
     - 11,025
     - release-1.1
   * - G4
     - global route
     - +32.5
     - 0
     - +10.0
     - 298
     - 74,099
     - n/a
     - 9,756
     - release-1.1
   * - G8
     - global route
     - +33.2
     - 0
     - +10.0
     - 595
     - 72,469
     - n/a
     - 9,671
     - release-1.1
   * - G11
     - global route
     - +28.6
     - 0
     - +10.0
     - 309
     - 70,689
     - n/a
     - 9,570
     - release-1.1
   * - G14
     - global route
     - +28.7
     - 0
     - +10.0
     - 309
     - 70,011
     - n/a
     - 9,652
     - release-1.1
   * - G16
     - global route
     - +29.5
     - 0
     - +10.0
     - 641
     - 69,693
     - n/a
     - 9,499
     - release-1.1
   * - G20
     - global route
     - +30.1
     - 0
     - +10.0
     - 309
     - 69,479
     - n/a
     - 9,474
     - release-1.1
   * - G22
     - global route
     - +31.6
     - 0
     - +9.5
     - 328
     - 69,887
     - n/a
     - 9,511
     - release-1.1
   * - G23
     - global route
     - +30.3
     - 0
     - +7.4
     - 713
     - 69,895
     - n/a
     - 9,599
     - release-1.1
   * - R11
     - GDS, SIGNOFF FAIL (rebuilt only), layout figures failed
     - +49.0
     - 0
     - +9.8
     - n/a
     - 69,961
     - 0
     - 9,602
     - release-1.1
   * - G24
     - GDS, layout figures failed (clock transition 41.8 ps)
     - +65.6
     - 0
     - +10.2
     - n/a
     - 70,301
     - n/a
     - n/a
     - release-1.1
   * - G25
     - GDS, layout figures failed (clock transition 40.0 ps)
     - +66.6
     - 0
     - +9.8
     - n/a
     - 70,597
     - n/a
     - n/a
     - release-1.1
   * - G26
     - GDS, SLVT 7.5%, 21.32 mW
     - +119.6
     - 0
     - +9.6
     - n/a
     - 70,949
     - n/a
     - n/a
     - release-1.1
   * - G28
     - tree, 18,900 cells resized by hold repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release-1.1
   * - G29
     - GDS, withdrawn (mode repaired by the tool)
     - n/a
     - n/a
     - n/a
     - n/a
     - 82,029
     - n/a
     - n/a
     - release-1.1
   * - G30
     - GDS, layout figures met, 19.77 mW
     - +49.0
     - 0
     - +10.1
     - n/a
     - 71,110
     - n/a
     - n/a
     - release-1.1
   * - G31
     - GDS, layout figures failed (transitions)
     - +51.9
     - 0
     - +9.5
     - n/a
     - 70,304
     - n/a
     - n/a
     - release-1.1
   * - G32
     - GDS, layout figures failed (transitions), 18.59 mW
     - +50.9
     - 0
     - +6.6
     - n/a
     - 71,826
     - n/a
     - n/a
     - release-1.1
   * - G33
     - GDS, layout figures met, 19.74 mW
     - +49.5
     - 0
     - +9.6
     - n/a
     - 70,306
     - n/a
     - n/a
     - release-1.1
   * - G36
     - GDS, layout figures met, 19.24 mW
     - +47.2
     - 0
     - +10.0
     - n/a
     - 70,477
     - n/a
     - n/a
     - release-1.1
   * - R12
     - GDS, sign-off but rebuilt passed, read-back of input hold at FF failed
     - +47.2
     - 0
     - +10.2
     - 371
     - 70,477
     - 0
     - 9,599
     - release-1.1
   * - R13
     - sign-off with --release on R12's build, SIGNOFF PASS
     - +47.2
     - 0
     - +10.2
     - 371
     - 70,477
     - 0
     - 9,599
     - release-1.1
   * - E1
     - ECO routed, repair buffered 292 nets
     - +29.1
     - n/a
     - +10.0
     - n/a
     - n/a
     - 0
     - n/a
     - eco-1
   * - E2
     - ECO routed, equiv and frozen failed
     - +29.1
     - n/a
     - +9.6
     - n/a
     - 70,825
     - 0
     - n/a
     - eco-1
   * - E3
     - ECO routed, superseded
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - eco-1
   * - E4
     - ECO routed, scan, equiv and frozen passed
     - +47.3
     - 0
     - n/a
     - n/a
     - 70,847
     - 0
     - n/a
     - eco-1
   * - E5
     - ECO routed, parasitics failed
     - +29.1
     - n/a
     - +9.6
     - n/a
     - 70,841
     - 0
     - n/a
     - eco-1
   * - E6
     - ECO routed, parasitics, equiv, frozen, slack, clocks passed
     - +47.3
     - 0
     - +10.2
     - n/a
     - 70,841
     - 0
     - n/a
     - eco-1
   * - R14
     - clean make record of both levels, SIGNOFF PASS at both
     - +47.3
     - 0
     - +10.2
     - n/a
     - 70,841
     - 0
     - 9,636
     - eco-1
   * - R15
     - sign-off of the ECO level with --release on R14's build, SIGNOFF PASS
     - +47.3
     - 0
     - +10.2
     - n/a
     - 70,841
     - 0
     - 9,636
     - eco-1
   * - R16
     - make signoff of release 1.2 in a clean clone, SIGNOFF PASS at both
       levels, DEFs equal to R14's
     - +47.3
     - 0
     - +10.2
     - 0
     - 70,841
     - 0
     - 9,636
     - eco-1
   * - T1
     - sign-off timing of R14's ECO layout at 1.111 ns
     - -91.7
     - -31,190
     - +10.2
     - n/a
     - 70,841
     - n/a
     - 9,636
     - grade-900
   * - A
     - 900 MHz grade, routed; 18 pins over the transition limit
     - +42.9
     - 0
     - +9.5
     - 0
     - 70,872
     - 0
     - 9,839
     - grade-900
   * - B
     - A with design repair after the setup repair of global routing
     - +52.5
     - 0
     - +8.3
     - 0
     - 70,895
     - 0
     - 9,840
     - grade-900
   * - C
     - B from an empty grade folder, committed settings; DEF equal to B's
     - +52.5
     - 0
     - +8.3
     - 0
     - 70,895
     - 0
     - 9,840
     - grade-900
   * - D
     - C with a mode for each corner behind the tree (not kept)
     - +26.9
     - 0
     - +4.2
     - 0
     - 70,844
     - n/a
     - 10,179
     - grade-900
   * - R17
     - make signoff-900 with --record in a clean clone, SIGNOFF PASS; DEF
       equal to B's
     - +52.5
     - 0
     - +8.3
     - 0
     - 70,895
     - 0
     - 9,841
     - grade-900
   * - R18
     - sign-off of the 900 MHz grade with --release on R17's build,
       SIGNOFF PASS
     - +52.5
     - 0
     - +8.3
     - 0
     - 70,895
     - 0
     - 9,841
     - grade-900
   * - R19
     - make signoff of release 1.3 in a clean clone, SIGNOFF PASS at all three levels, DEFs equal to R14's and R17's
     - +47.3
     - 0
     - +10.2
     - 0
     - 70,841
     - 0
     - 9,636
     - lowpower
   * - M1
     - sign-off power of R14's layout at the level scheduler_lp (78.802 mW)
     - n/a
     - n/a
     - n/a
     - n/a
     - 70,841
     - n/a
     - 9,636
     - lowpower
   * - L0
     - low-power part, committed flow, no clock gating
     - n/a
     - n/a
     - n/a
     - n/a
     - 71,336
     - n/a
     - 10,209
     - lowpower
   * - L1
     - L0 with the setup repair's finish left out
     - n/a
     - n/a
     - n/a
     - n/a
     - 71,647
     - n/a
     - 9,740
     - lowpower
   * - L2
     - L1 with the RTL's clock gating
     - +43.8
     - 0
     - +10.2
     - n/a
     - 70,163
     - n/a
     - 9,639
     - lowpower
   * - L3
     - a mode for each corner, the part's own step after global routing
     - +65.1
     - 0
     - +5.3
     - n/a
     - 69,755
     - n/a
     - 9,701
     - lowpower
   * - L4
     - L3 with setup repaired after global routing only where a mode misses
     - +40.4
     - 0
     - +2.9
     - n/a
     - 69,406
     - n/a
     - 9,559
     - lowpower
   * - L5
     - L4 with a 15 ps hold margin throughout
     - +38.3
     - 0
     - -0.3
     - n/a
     - 71,196
     - n/a
     - 9,682
     - lowpower
   * - L6
     - L4 with a 15 ps hold margin after global routing
     - n/a
     - n/a
     - n/a
     - n/a
     - 71,229
     - n/a
     - 9,696
     - lowpower
   * - L7
     - the committed flow of the part; one pin at 72.2 ps
     - +39.6
     - 0
     - +3.5
     - n/a
     - 69,460
     - n/a
     - 9,563
     - lowpower
   * - L8
     - L7 with a 20% margin on the last transition repair
     - +20.7
     - 0
     - -1.2
     - n/a
     - 69,725
     - n/a
     - 9,582
     - lowpower
   * - R20
     - whole sign-off of L7 at scheduler_lp, SIGNOFF FAIL (electrical, and rebuilt and record not yet possible)
     - +39.6
     - 0
     - +3.5
     - n/a
     - 69,460
     - 0
     - 9,564
     - lowpower
   * - X1
     - the 900 MHz grade with the part's step after global routing; DEF not R17's
     - +20.6 (flow)
     - 0
     - -0.7 (flow)
     - n/a
     - n/a
     - n/a
     - 9,895
     - lowpower
   * - C1
     - the part's closing stage on L7's routed layout, one round
     - +33.3 (flow)
     - 0
     - +9.9 (flow)
     - n/a
     - n/a
     - n/a
     - 9,565 (flow)
     - lowpower
   * - C2
     - C1 with rounds until the routed result meets the margins
     - +39.6
     - 0
     - +7.3
     - 0
     - 69,506
     - 0
     - 9,567
     - lowpower
   * - R21
     - whole sign-off of C2 at scheduler_lp, SIGNOFF PASS, hold under the 10 ps margin
     - +39.6
     - 0
     - +7.3
     - 0
     - 69,506
     - 0
     - 9,567
     - lowpower
   * - C3
     - C2 with hold repaired 4 ps past the margin; 740 buffers, clock net at 41.8 ps, dropped
     - +33.3 (flow)
     - 0
     - +14.0 (flow)
     - n/a
     - n/a
     - n/a
     - 9,606 (flow)
     - lowpower
   * - C4
     - the committed closing stage: modes made on the extraction, transitions first, hold 2 ps past the margin
     - +39.6
     - 0
     - +11.4
     - 0
     - 69,995
     - 0
     - 9,595
     - lowpower
   * - R22
     - whole sign-off of C4 at scheduler_lp with --record, SIGNOFF PASS
     - +39.6
     - 0
     - +11.4
     - 0
     - 69,995
     - 0
     - 9,595
     - lowpower
   * - R23
     - make signoff-lp in a clean clone at 9bd15db, SIGNOFF PASS, DEF equal to C4's
     - +39.6
     - 0
     - +11.4
     - 0
     - 69,995
     - 0
     - 9,595
     - lowpower
   * - R24
     - release run of release 1.4: make signoff of all four levels in a clean clone at 4e69548, SIGNOFF PASS at each, DEFs equal to R23's and C4's
     - +39.6
     - 0
     - +11.4
     - 0
     - 69,995
     - 0
     - 9,595
     - lowpower
   * - K1
     - closing stage on R23's base layout with one port's wires taken off: routed again, figures met, database written
     - +33.3 (stage)
     - 0
     - +12.0 (stage)
     - n/a
     - n/a
     - 0
     - 9,594
     - lowpower
   * - K2
     - K1 with every layer blocked over the pin: database written with 761 routing violations and 3 clock pins over 40 ps
     - +33.3 (stage)
     - 0
     - +12.0 (stage)
     - n/a
     - n/a
     - 761
     - 9,594
     - lowpower
   * - K3
     - the stage with its end check: base layout rebuilt to C4's DEF; on K2's input it stops without a database
     - +33.3 (stage)
     - 0
     - +12.0 (stage)
     - n/a
     - 69,995
     - 0
     - 9,595
     - lowpower
   * - K4
     - closing stage on the base layout with the worst setup path's SLVT cells at LVT under dont_touch: stops on setup -22.85 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lowpower
   * - K5
     - the same with the worst hold path under dont_touch: stops on one hold end under 10 ps in func_fast and shift_fast
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lowpower
   * - K6
     - the same with the worst data pin's net and driver under dont_touch: stops on one data pin over the limit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lowpower
   * - K7
     - the same with a shift mode file without clocks: stops on no max path in scene shift_slow
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lowpower
   * - K8
     - make -k -j 2 lp-closure-cases: the blocked pin and K4 to K7, all five stop as they must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lowpower
   * - S1
     - spare base of release 1.5: 704 spare cells in release 1.4's filler sites, tie nets routed with every other wire held; SIGNOFF PASS, 29 passed
     - +39.6
     - 0
     - +11.4
     - n/a
     - 70,699
     - 0
     - 9,679
     - release-1.5
   * - S2
     - make power-breakdown of S1 beside R22 on the same workload: +1.7 uW, 0.79 uW of it the spares' leakage
     - n/a
     - n/a
     - n/a
     - n/a
     - 70,699
     - n/a
     - 9,679
     - release-1.5
   * - W1
     - the window run on release 1.4's RTL (fails) and on the patched RTL (passes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release-1.5
   * - W2
     - bench, coverage and mutants on the patched copy: 12 runs pass, 100% lines, 29 of 30 and 19 of 20 mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release-1.5
   * - F1
     - first metal-only ECO on S1: 99 spares, 186 nets routed with every other wire held; misses setup and 225 transitions, no database
     - -148.8 (stage)
     - n/a
     - +11.8 (stage)
     - n/a
     - 70,699
     - 0
     - 9,679
     - release-1.5
   * - F2
     - ECO with the data bits' control net rectified: 74 spares, 138 nets; misses setup, hold on a spliced scan input and 185 transitions
     - -164.5 (stage)
     - n/a
     - -11.1 (stage)
     - n/a
     - 70,699
     - 0
     - 9,679
     - release-1.5
   * - F3
     - F2 with gates pulled to their registers and buffered scan inputs: 72 spares, 128 nets; hold met, setup and 149 transitions missed
     - -118.8 (stage)
     - n/a
     - +11.5 (stage)
     - n/a
     - 70,699
     - 0
     - 9,679
     - release-1.5
   * - F4
     - mapping only: sums of products over nearby nets for the copied registers; 78 gates and an unsafe don't-care, not kept
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release-1.5
   * - R25
     - clean clone of abb48e1: every level's layout rebuilt, the five released DEFs equal to their recorded checksums; the spare base's whole sign-off, SIGNOFF PASS, 30 passed
     - +39.6
     - 0
     - +11.4
     - n/a
     - 70,699
     - 0
     - 9,679
     - release-1.5
   * - F5
     - ECO as logic over the base's own nets, covered by the mapper: 28 spares in four modules, 56 nets; setup and hold met, 72 data pins over 70 ps
     - +33.3 (stage)
     - n/a
     - +11.6 (stage)
     - n/a
     - 70,699
     - 0
     - 9,679
     - release-1.5
   * - F6
     - ECO written gate by gate and placed: 22 spares (all 20 of module 3_0, 2 of 2_0), 42 nets; every part of the stage's end check met
     - +33.3 (stage)
     - n/a
     - +12.1 (stage)
     - n/a
     - 70,699
     - 0
     - 9,679
     - release-1.5
   * - F7
     - make eco2-map-case on F6's mapping: seven spoiled edits, a short reach and three spoiled copies of the logic, each stops the mapper
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release-1.5
   * - R26
     - the ECO's part built from R25's spare base at 4eee94c, its views and figures recorded; SIGNOFF PASS, 30 passed, cells added, removed, resized and moved 0
     - +39.6
     - 0
     - +11.0
     - n/a
     - 70,699
     - 0
     - 9,679
     - release-1.5
   * - R27
     - the ECO's whole sign-off with the release bars at the release commit 6733c27 on R26's build, committed views and recorded figures compared; SIGNOFF PASS, 31 passed
     - +39.6
     - 0
     - +11.0
     - n/a
     - 70,699
     - 0
     - 9,679
     - release-1.5

T1 and the grade's runs A to C give sign-off's slack (setup at SS in the
func mode, hold at FF) at 1.111 ns; D gives the flow's final report, as
sign-off did not time it. Overflow is the count of gcell edges short of
tracks after global routing. The runs of the part with recovered power (M1
and L0 to L8) give sign-off's slack from --only runs where one timed them,
and n/a where only power was measured; X1 gives the flow's final report,
and C1 and C3 the closing stage's own figures on the flow's extraction.
The runs of release 1.5 (S, W, F and R25 onwards) are recorded in
release-1.5.rst; F1 to F6 give the ECO stage's own timing on the flow's
extraction. Their worst setup, +33.3 ps in both F5 and F6, is on a path
that neither fix touches; sign-off times the base at +39.6 ps.

The E runs are the trial ECOs of release 1.2 on R12's database, with slack
from the ECO script's global-route estimate where no sign-off run timed them
(E1, E2 and E5) and from sign-off otherwise. Their cells are R12's 70,477
with the frozen check's cells added and removed, where it ran.

R4 is the clean rebuild of make signoff, from synthesis to GDS, followed by
the whole sign-off run and the project's checks, which all passed. Its
figures equal those of R3. Overflow is global routing's, in tracks over the
adjusted capacity after the last rerouting pass, read from each run's
global routing log. R2 and R3 left no gcell edge short of tracks, and the
detailed router then left no violation. R1's log was overwritten by a later
run and its overflow cannot be read again. DRC counts markers in rules that
stock blocks do not break. R1's whole sign-off run was stopped before its
deck and function groups, so its DRC was not run. The G runs of release
1.1 stop at global routing and give slack as the flow read it there, with
cells as sign-off counts them and cell area without taps, row ends and
decap. From G26 on they were routed, and setup (SS) and hold (FF) are the
layout figures' on sign-off's extraction; G28 stopped after the tree.
