Runs
====

Every run that decided something has a record beside this table. Figures are
at the slow corner (1.08 V, 125 C) unless a column says otherwise. Placement
and clock-tree slack come from the flow's own estimates (placement parasitics,
5% derate, 0.25 ns setup uncertainty), not from extraction. Overflow and DRC
counts need a routed database and are empty until a level routes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS slow / fast (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - r01 first synthesis
     - d2b0d1e
     - pnc_part
     - synthesis
     - -1.22 (ideal clocks)
     - -524
     - 
     - 
     - 
     - 323,989
   * - r01 first synthesis
     - d2b0d1e
     - pnc_top
     - synthesis
     - -0.90 (ideal clocks)
     - -48
     - 
     - 
     - 
     - 393,323
   * - r02 placement
     - d3e7125
     - pnc_part
     - detailed placement
     - +0.089
     - 0
     - 
     - 
     - 
     - 410,098
   * - r02 placement
     - d3e7125
     - pnc_top
     - detailed placement
     - +1.515
     - 0
     - 
     - 
     - 
     - 495,672
   * - r03 clock tree
     - d3e7125
     - pnc_part
     - clock tree with RAM offsets
     - +0.178
     - 0
     - +0.054 / -0.000
     - 
     - 
     - 
   * - r03 clock tree
     - d3e7125
     - pnc_top
     - clock tree with RAM offsets
     - +0.055
     - 0
     - -0.021 / -0.047
     - 
     - 
     - 

   * - r04 routing
     - 79f0353
     - pnc_part
     - routed, GDS
     - -1.417
     - -91.6
     - +0.098 (slow)
     - 0 after rerouting
     - 0
     - 
   * - r04 routing
     - 79f0353
     - pnc_top
     - routed, GDS
     - +0.724
     - 0
     - +0.061 (slow)
     - 0
     - 0
     - 
   * - r06 partition closure
     - 17cb8e1
     - pnc_part
     - routed, ECO, GDS; whole sign-off PASS at 7699909
     - +0.072 (sign-off +0.029)
     - 0
     - +0.091 (sign-off +0.082)
     - 0 after rerouting
     - 0
     - 441,084
   * - r06 partition closure
     - 17cb8e1
     - pnc_top
     - routed, ECO, GDS
     - +0.802
     - 0
     - +0.098
     - 0 after rerouting
     - 0
     - 502,021
   * - r07 shift clocks
     - 3064017
     - pnc_part
     - routed, ECO, GDS (unchanged)
     - +0.072
     - 0
     - +0.091
     - 0 after rerouting
     - 0
     - 441,084
   * - r07 shift clocks
     - 3064017
     - pnc_top
     - routed, ECO, GDS
     - +0.829
     - 0
     - +0.100
     - 0 after rerouting
     - 0
     - 502,589
   * - r08 derived outline
     - c5b7ace
     - pnc_part
     - routed, ECO, GDS; sign-off setup -0.089
     - +0.085
     - 0
     - +0.071
     - 0 after rerouting
     - 0
     - 440,513
   * - r08 derived outline
     - c5b7ace
     - pnc_top
     - routed, ECO, GDS
     - +0.379
     - 0
     - +0.085
     - 0 after rerouting
     - 0
     - 507,112
   * - r08 top sign-off
     - 7d72896
     - pnc_part
     - routed, ECO, GDS; whole sign-off PASS
     - +0.072 (sign-off +0.029)
     - 0
     - +0.091 (sign-off +0.082)
     - 0 after rerouting
     - 0
     - 441,084
   * - r08 top sign-off
     - 7d72896
     - pnc_top
     - routed, ECO, GDS; whole sign-off run
     - +0.034
     - 0
     - +0.077
     - 0 after rerouting
     - 0
     - 507,715
   * - r09 RAM clock branch
     - 7b229e3
     - pnc_part
     - routed, ECO, GDS
     - +0.052 (sign-off -0.069)
     - 0
     - +0.111 (sign-off +0.069)
     - 0 after rerouting
     - 0
     - 439,132
   * - r09 lane regions, slew limit
     - dcef82a
     - pnc_part
     - routed, ECO, GDS
     - +0.212 (sign-off +0.085)
     - 0
     - +0.109 (sign-off +0.086)
     - 0 after rerouting
     - 0
     - 443,003
   * - r09 lane regions, slew limit
     - dcef82a
     - pnc_top
     - routed, ECO, GDS
     - +0.815 (sign-off +0.874)
     - 0
     - +0.074 (sign-off +0.098)
     - 0 after rerouting
     - 0
     - 512,348
   * - r12 release run
     - dbef9aa
     - pnc_part
     - routed, ECO, GDS; whole sign-off PASS
     - +0.135 (sign-off +0.077)
     - 0
     - +0.094 (sign-off +0.031)
     - 0 after rerouting
     - 0
     - 444,385
   * - r12 release run
     - dbef9aa
     - pnc_top
     - routed, ECO, GDS; whole sign-off OPEN (mutants)
     - +0.556 (sign-off +0.634)
     - 0
     - +0.078 (sign-off +0.088)
     - 0 after rerouting
     - 0
     - 512,891
   * - r15 release run
     - 20a2157
     - pnc_part
     - routed, ECO, GDS; whole sign-off PASS
     - +0.135 (sign-off +0.077)
     - 0
     - +0.094 (sign-off +0.031)
     - 0 after rerouting
     - 0
     - 444,385
   * - r15 release run
     - 20a2157
     - pnc_top
     - routed, ECO, GDS; whole sign-off PASS
     - +0.556 (sign-off +0.634)
     - 0
     - +0.078 (sign-off +0.088)
     - 0 after rerouting
     - 0
     - 512,891
   * - r16 repeat of r15
     - 20a2157
     - pnc_part
     - routed, ECO, GDS; whole sign-off PASS (top not run)
     - +0.135 (sign-off +0.077)
     - 0
     - +0.094 (sign-off +0.031)
     - 0 after rerouting
     - 0
     - 444,385
   * - r17 release run of 1.1
     - e6d3054
     - pnc_part
     - routed, ECO, GDS; whole sign-off PASS
     - +0.135 (sign-off +0.077)
     - 0
     - +0.094 (sign-off +0.031)
     - 0 after rerouting
     - 0
     - 444,385
   * - r17 release run of 1.1
     - e6d3054
     - pnc_top
     - routed, ECO, GDS; whole sign-off PASS
     - +0.556 (sign-off +0.634)
     - 0
     - +0.078 (sign-off +0.088)
     - 0 after rerouting
     - 0
     - 512,891
   * - r18 stricter antenna deck
     - e6d3054
     - both
     - GDS of r17 checked, 0 violations
     - 
     - 
     - 
     - 
     - 0
     - 
   * - r19 line-mask ECO, attempt 1 (cells at their neighbours' mean)
     - a538ef7 (logic step before spreading)
     - pnc_top_line_mask
     - detailed route, stopped
     - 
     - 
     - 
     - 
     - about 120 after three antenna rounds
     - 
   * - r19 line-mask ECO, attempt 4 (spread, released cells locked, nets named apart)
     - 19a9801
     - pnc_top_line_mask
     - routed ECO, GDS; own checks pass
     - +0.153
     - 0
     - +0.364 / +0.068
     - 0
     - 0
     - 542,598
   * - r20 line-mask sign-off on the working build
     - 19a9801
     - pnc_top_line_mask
     - whole sign-off: 27 checks passed, LVS error (no partition sign-off in that build), DRC not ended; no verdict
     - +0.153 (sign-off +0.151)
     - 0
     - +0.364 / +0.068 (sign-off +0.337 / +0.058)
     - 0
     - not ended
     - 542,598
   * - r21 release run of 1.2
     - 4df84ec
     - pnc_part, pnc_top, pnc_top_line_mask
     - clean make signoff: SIGNOFF PASS for all three, own checks pass; --release on the ECO passes; stricter antenna deck on the ECO GDS 0
     - ECO +0.153 (sign-off +0.151); released levels as r17
     - 0
     - ECO +0.364 / +0.068 (sign-off +0.337 / +0.058)
     - 0
     - 0
     - ECO 542,598
   * - r22 release 1.3 first pass, first whole run
     - 77cf455 (checks of e45210a)
     - pnc_part, pnc_top
     - make signoff: SIGNOFF OPEN at both levels (die-area goals pending); own static drop failed at the top (VSS 4.451%)
     - partition +0.098 (sign-off +0.138); top +0.824 (sign-off +0.760)
     - 0
     - partition +0.090 (sign-off +0.089); top +0.080 (sign-off +0.077)
     - 0
     - 0
     - partition 452,275; top 548,217
   * - r22 release 1.3 first pass, final top
     - 6fac990
     - pnc_part, pnc_top
     - strip row under the straps' start removed, top inputs' flat hold margin; top sign-off OPEN (die-area goal, levels); every own check passes
     - partition as above; top +0.444 (sign-off +0.423)
     - 0
     - top +0.075 (sign-off +0.074)
     - 0
     - 0
     - partition 452,275; top 557,940
   * - r23 configuration at the take, first whole run
     - f18f81b
     - pnc_part, pnc_top
     - make signoff: SIGNOFF OPEN at both levels (die-area goals pending); a new top mutant survives (PINC2 bit 11)
     - partition as r22; top +0.699 (sign-off +0.595)
     - 0
     - top +0.094 (sign-off +0.085)
     - 0
     - 0
     - partition 452,275; top 563,799
   * - r23 configuration at the take
     - 201f672
     - pnc_part, pnc_top
     - cfgstep catches the survivor; SIGNOFF OPEN at both levels (die-area goals, levels); every own check passes
     - as above
     - 0
     - as above
     - 0
     - 0
     - partition 452,275; top 563,799
   * - r24 stricter antenna deck on release 1.3
     - 96fb3b6 (layouts of 201f672)
     - pnc_part, pnc_top
     - make check-antenna on r23's GDS: 0 violations at both levels
     - 
     - 
     - 
     - 
     - 0
     - 
   * - r25 whole sign-off with the added own checks
     - 56e3e2f (layouts of 201f672)
     - pnc_part, pnc_top
     - make signoff: SIGNOFF OPEN at both levels (die-area goals, levels); every own check passes; figures as r23
     - as r23
     - 0
     - as r23
     - 0
     - 0
     - partition 452,275; top 563,799

The bench's mutant and coverage figures are in r05, and the random-start diagnosis
and the register names of pnc_pos are in r10. r14 records the function checks
after the bench caught two more of the top's mutants.

Sign-off runs are recorded in ``signoff.csv`` once a whole run has been made; the
release run r15 wrote the released levels' figures, which equal r12's, r17
matched them within the record check's 2%, and r21 wrote them again
unchanged together with the ECO top's rows (pnc_top_line_mask). r22 wrote release 1.3's
first-pass figures over the rows of pnc_part and pnc_top (its first whole run for
the partition, the final top's run for the top); the released levels' figures
stay in the history of the file at r21. r23 wrote the present top's figures over
pnc_top's rows; the partition's came out unchanged. r25 recorded both levels again
and left the file unchanged.
