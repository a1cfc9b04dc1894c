Runs
====

Each row is one run that decided something, with its record. WNS and TNS are
setup at the slow corner in ns, hold is the worst hold slack at the fast
corner, overflow is the global router's, and area is the standard-cell area
without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - :doc:`001-first-synthesis`
     - e614d74
     - synthesis
     - -0.097 (estimate)
     - -12.76 (estimate)
     - n/a
     - n/a
     - n/a
     - 8,309
   * - :doc:`002-placement`, first netlist
     - before 8429688
     - placement
     - -0.129
     - -1.77
     - n/a
     - 0
     - n/a
     - n/a
   * - :doc:`002-placement`, final settings
     - 4d4c49d
     - placement
     - +0.070
     - 0
     - n/a
     - 0
     - n/a
     - 10,284
   * - :doc:`003-clock-tree`, macros on the nearest leaf
     - on 8a8a41b
     - clock tree
     - -0.025
     - -0.045
     - +0.015
     - n/a
     - n/a
     - not kept
   * - :doc:`003-clock-tree`, macro buffer chains
     - on 8a8a41b
     - global route
     - +0.024
     - 0
     - +0.015
     - 0
     - n/a
     - not kept
   * - :doc:`004-macro-spacing`, 8 nm between macros
     - on 8a8a41b
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 60
     - not kept
   * - :doc:`004-macro-spacing`, 56 nm between macros
     - on 8a8a41b
     - detailed route
     - +0.024
     - 0
     - +0.014
     - 0
     - 12
     - 11,222
   * - :doc:`005-first-signoff`
     - on 8a8a41b
     - GDS, whole sign-off run
     - +0.065
     - 0
     - +0.013
     - 0
     - 0
     - 11,190
   * - :doc:`006-grid-and-scan-enable`, M7 at 5.4 um
     - on f4bc947
     - GDS, whole sign-off run
     - +0.039
     - 0
     - +0.013
     - 0
     - 0
     - 11,138
   * - :doc:`006-grid-and-scan-enable`, ``pqi_rev2``
     - on f4bc947
     - GDS, sign-off timing checks
     - +0.056
     - 0
     - +0.013
     - 0
     - 0
     - 10,799
   * - :doc:`007-final-signoff`, split at stitching
     - on f4bc947
     - GDS, sign-off stopped
     - +0.029 (flow)
     - 0
     - +0.014 (flow)
     - 0
     - 0
     - not kept
   * - :doc:`007-final-signoff`
     - on f4bc947
     - GDS, whole sign-off run
     - +0.039
     - 0
     - +0.013
     - 0
     - 0
     - 11,138
   * - :doc:`008-signoff-pass`
     - 5221045
     - GDS, whole sign-off run, SIGNOFF PASS; own clock slew 63.9 ps at SS
     - +0.039
     - 0
     - +0.013
     - 0
     - 0
     - 10,423
   * - :doc:`009-clock-slew-and-scan-enable`
     - on 480f935
     - GDS, whole sign-off run, SIGNOFF PASS; own clock slew 44.6 ps at SS
     - +0.046
     - 0
     - +0.014
     - 0
     - 0
     - 10,420
   * - :doc:`010-release-pqi`, first clean run
     - 66f4103
     - GDS, ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +0.046
     - 0
     - +0.014
     - 0
     - 0
     - 10,420
   * - :doc:`011-release-pqi_rev2`, first clean run
     - 66f4103
     - GDS, ``make signoff OUTLINE=pqi_rev2``, SIGNOFF FAIL (max slew on a
       ``test_mode`` net)
     - +0.034
     - 0
     - +0.011
     - 0
     - 0
     - 10,752
   * - :doc:`010-release-pqi`, release 1.0
     - 5a732c9
     - GDS, ``make signoff`` from a clean checkout, SIGNOFF PASS; release run
     - +0.047
     - 0
     - +0.014
     - 0
     - 0
     - 10,420
   * - :doc:`011-release-pqi_rev2`, release 1.0
     - 5a732c9
     - GDS, ``make signoff OUTLINE=pqi_rev2`` from a clean checkout, SIGNOFF
       PASS; release run
     - +0.033
     - 0
     - +0.011
     - 0
     - 0
     - 10,753
   * - :doc:`012-macro-power`, both outlines
     - release 1.0 layouts, 5ebf6d4's Liberty copies
     - power and IR only (``--only power,ir``): 60.8 and 61.6 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,420 and 10,753
   * - :doc:`013-ir-share`, both outlines
     - release 1.0 layouts, 2cad365's sources
     - power and IR only: worst rail 0.92% and 0.99%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,420 and 10,753
   * - :doc:`015-scan-chain-map`, both outlines
     - b478a0a's stitch, before commit
     - placement, floorplan check and scan shift
     - +0.062 and +0.052
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`014-clock-insertion`, trial
     - 2825b44
     - GDS, ``--only slack,clocks,electrical``; insertion 453.7 to 464.3 ps
     - +0.039 and +0.055
     - 0
     - +0.012 and +0.013
     - 0
     - n/a
     - n/a
   * - :doc:`016-release-1.1-pqi`, first clean run
     - e73b7c5
     - sign-off run stopped: a padding buffer named like its net
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - :doc:`016-release-1.1-pqi`, release candidate
     - d149c2c
     - GDS, both outlines' whole runs SIGNOFF PASS, ``pqi`` release run PASS;
       the models' earliest ``clk`` insertion 67 ps apart
     - +0.039 and +0.055
     - 0
     - +0.012 and +0.013
     - 0
     - 0
     - 10,490 and 10,548
   * - :doc:`016-release-1.1-pqi`, release 1.1
     - dfc1fad
     - GDS, ``make signoff`` from a clean checkout, SIGNOFF PASS; release run
     - +0.037
     - 0
     - +0.014
     - 0
     - 0
     - 10,501
   * - :doc:`017-release-1.1-pqi_rev2`, release 1.1
     - dfc1fad
     - GDS, ``make signoff OUTLINE=pqi_rev2`` from a clean checkout, SIGNOFF
       PASS; release run
     - +0.060
     - 0
     - +0.013
     - 0
     - 0
     - 10,577
   * - :doc:`018-eco-engine-trials`, ``pqi``
     - aeeb73a, 279e8f0
     - ECO on release 1.1 to GDS, a trial edit list; ``--only slack,frozen``
     - +0.037
     - 0
     - +0.008
     - none reported
     - 0
     - not measured
   * - :doc:`018-eco-engine-trials`, ``pqi_rev2``
     - aeeb73a, 279e8f0
     - ECO on release 1.1 to GDS, a trial edit list; ``--only slack,frozen``
     - +0.060
     - 0
     - +0.009
     - none reported
     - 0
     - not measured
   * - :doc:`019-min-area-eco-pqi`, first whole run
     - c2fabca
     - MIN_AREA ECO to GDS, whole run SIGNOFF FAIL (clocks)
     - +0.021
     - 0
     - +0.013
     - none reported
     - 0
     - 10,555
   * - :doc:`019-min-area-eco-pqi`
     - 15d58a3
     - MIN_AREA ECO to GDS, ``make eco-signoff``, SIGNOFF PASS
     - +0.023
     - 0
     - +0.013
     - none reported
     - 0
     - 10,551
   * - :doc:`020-min-area-eco-pqi_rev2`
     - 1b20d23
     - MIN_AREA ECO to GDS, ``make eco-signoff``, SIGNOFF PASS
     - +0.060
     - 0
     - +0.013
     - none reported
     - 0
     - 10,623
   * - :doc:`021-eco-trial-copy`
     - 15d58a3
     - MIN_AREA ECO on a copy, ``--only frozen`` for the rerouting bound
     - not run
     - not run
     - not run
     - none reported
     - 0
     - not measured
   * - :doc:`022-release-1.2-pqi`, release 1.2
     - 5a7c51d
     - ECO GDS, ``make signoff`` from a clean checkout: ``pqi_eco`` and
       ``pqi`` SIGNOFF PASS; ``pqi_eco`` release run
     - +0.023
     - 0
     - +0.013
     - none reported
     - 0
     - 10,551
   * - :doc:`023-release-1.2-pqi_rev2`, release 1.2
     - 5a7c51d
     - ECO GDS, ``make signoff OUTLINE=pqi_rev2`` from a clean checkout:
       ``pqi_rev2_eco`` and ``pqi_rev2`` SIGNOFF PASS; ``pqi_rev2_eco``
       release run
     - +0.060
     - 0
     - +0.013
     - none reported
     - 0
     - 10,623
   * - :doc:`024-spare-cells`, ``pqi``
     - the spare commits before 8a6c162
     - GDS with 1,035 spare cells; floorplan check, scan shift, SLVT share,
       sign-off's structure, design and equiv (flow's own timing)
     - +0.035
     - 0
     - +0.013
     - 0
     - 0
     - 10,767
   * - :doc:`024-spare-cells`, ``pqi_rev2``
     - the spare commits before 8a6c162
     - GDS with 1,035 spare cells; floorplan check, scan shift, SLVT share,
       sign-off's structure, design and equiv (flow's own timing)
     - +0.032
     - 0
     - +0.012
     - 0
     - 0
     - 10,705
   * - :doc:`025-input-hold-and-clock-tree`, ``pqi``
     - between 8a6c162 and f4b1bc4
     - GDS with spares, input hold repaired for ideal drivers, tree bound
       45 ps; whole sign-off SIGNOFF PASS, own checks
     - +0.050
     - 0
     - +0.011
     - 0
     - 0
     - 10,685
   * - :doc:`025-input-hold-and-clock-tree`, ``pqi_rev2``
     - between 8a6c162 and f4b1bc4
     - the same; whole sign-off SIGNOFF PASS, own checks
     - +0.038
     - 0
     - +0.013
     - 0
     - 0
     - 10,692
   * - :doc:`026-second-rtl-freeze`
     - 256adba to 0ff2429
     - the folded sources and the revision wrapper: simulator runs, model
       cases, CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`028-release-2.0-pqi`
     - 5cc7d07
     - GDS, ``make signoff`` from a clean checkout: SIGNOFF PASS, every own
       check; views; release run SIGNOFF PASS
     - +0.053
     - 0
     - +0.011
     - 0
     - 0
     - 10,704
   * - :doc:`029-release-2.0-pqi_rev2`
     - 5cc7d07
     - GDS, ``make signoff OUTLINE=pqi_rev2`` from a clean checkout: SIGNOFF
       PASS, every own check; views, insertion comparison; release run
     - +0.043
     - 0
     - +0.012
     - 0
     - 0
     - 10,672
   * - :doc:`027-frame-mark-metal-trial`, ``pqi``
     - 049147c on the layout of 5cc7d07
     - trial change in metal on 108 spares of release 2.0, to GDS; sign-off's
       frozen, structure, equiv, rtl and slack
     - +0.053
     - 0
     - +0.011
     - n/a
     - 0
     - unchanged
   * - :doc:`030-record-sequence-mapping`
     - 3010f3b (first layouts before it)
     - the record sequence patch mapped onto spares before layout; first
       ECO layouts missed setup (-148.3 and -333.6 ps), met after the fixes
     - +0.041 (ECO stage, both outlines)
     - 0
     - +0.012 (ECO stage, pqi)
     - n/a
     - 0
     - unchanged
   * - :doc:`031-release-2.1-eco-pqi`
     - bcdaecf, working build
     - ECO of ``pqi`` in metal to GDS; whole run of ``pqi_eco`` SIGNOFF
       PASS, every own check; views
     - +0.037
     - 0
     - +0.011
     - n/a
     - 0
     - unchanged
   * - :doc:`032-release-2.1-eco-pqi_rev2`
     - bcdaecf, working build
     - ECO of ``pqi_rev2`` in metal to GDS; whole run of ``pqi_rev2_eco``
       SIGNOFF PASS, every own check; views, insertion comparison
     - +0.043
     - 0
     - +0.012
     - n/a
     - 0
     - unchanged
   * - :doc:`033-equivalence-in-full`
     - bcdaecf, working build
     - sign-off's rtl check at sixteen times the budgets; equivalence of the
       final netlists and of the change's synthesis with the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`034-release-2.1-pqi`
     - e0ea1a5
     - ``make signoff`` from a clean checkout: ``pqi`` SIGNOFF PASS (figures
       of release 2.0), ECO in metal, ``pqi_eco`` SIGNOFF PASS, every own
       check of both; views; release run of ``pqi_eco``
     - +0.037
     - 0
     - +0.011
     - n/a
     - 0
     - 10,704
   * - :doc:`035-release-2.1-pqi_rev2`
     - e0ea1a5
     - ``make signoff OUTLINE=pqi_rev2`` from a clean checkout: ``pqi_rev2``
       SIGNOFF PASS (figures of release 2.0), ECO in metal,
       ``pqi_rev2_eco`` SIGNOFF PASS, every own check of both; views,
       insertion comparison; release run of ``pqi_rev2_eco``
     - +0.043
     - 0
     - +0.012
     - n/a
     - 0
     - 10,672
   * - :doc:`036-pqi7-first-synthesis`
     - e0399e0
     - synthesis of ``pqi7`` at seven taps (50,105 cells, 17 macros) and
       its outline by the nine-tap rule: die 184.896 x 651.510 um
     - met by 4 ps (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,425
   * - :doc:`037-pqi7-floorplan-and-placement`
     - c6a8e47
     - floorplan of ``pqi7`` judged at placement and global route, then
       routed (router's figures)
     - +0.033
     - 0
     - +0.014
     - 0
     - 0
     - n/a
   * - :doc:`038-eco-engine-identity`
     - c327b9d
     - ECO engine on the empty change ``identity`` of ``pqi``: empty edit
       list, layout frozen, every self-test and floorplan case caught
     - +0.037
     - 0
     - +0.014
     - n/a
     - 0
     - n/a
   * - :doc:`039-ci-two-levels`
     - 5d6b9c0
     - CI with ``pqi`` and ``pqi7`` side by side on a clean clone: 6 of 6
       steps, 485 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`040-pqi7-closure`
     - e571e7f
     - ``make signoff OUTLINE=pqi7`` in the working build: SIGNOFF PASS,
       every own check, equivalence proof, views
     - +0.032
     - 0
     - +0.014
     - 0
     - 0
     - 9,438
   * - :doc:`041-release-2.1-rebuild-lock`
     - e0ea1a5
     - lock, design and bench of the release 2.1 rebuild with main's
       limits copied in
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`042-release-3.0-candidate`, ``pqi``
     - 740a5eb
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, every step
     - +0.041
     - 0
     - +0.014
     - 0
     - 0
     - 10,657
   * - :doc:`042-release-3.0-candidate`, ``pqi_rev2``
     - 740a5eb
     - SIGNOFF PASS; floorplan check failed on the spares near the register
       block
     - +0.043
     - 0
     - +0.013
     - 0
     - 0
     - 10,570
   * - :doc:`042-release-3.0-candidate`, ``pqi7``
     - 740a5eb
     - SIGNOFF PASS
     - +0.032
     - 0
     - +0.014
     - 0
     - 0
     - 9,438
   * - :doc:`043-alignment-labels-skew`, ``pqi``
     - 2f75ac2
     - working build, routed (router's estimate)
     - +0.036
     - 0
     - +0.013
     - 0
     - not read
     - not read
   * - :doc:`044-release-3.0-builds`, second build, ``pqi``
     - 1eb5d39
     - SIGNOFF PASS, every step; views-insertion failed at FF (16.0 ps)
     - +0.040
     - 0
     - +0.013
     - 0
     - 0
     - 10,715
   * - :doc:`044-release-3.0-builds`, third build, ``pqi``
     - 8289bc6
     - SIGNOFF PASS, release run PASS, every step
     - +0.031
     - 0
     - +0.013
     - 0
     - 0
     - 10,728
   * - :doc:`044-release-3.0-builds`, third build, ``pqi_rev2``
     - 8289bc6
     - SIGNOFF PASS, release run PASS, every step
     - +0.051
     - 0
     - +0.011
     - 0
     - 0
     - 10,744
   * - :doc:`044-release-3.0-builds`, third build, ``pqi7``
     - 8289bc6
     - SIGNOFF PASS, release run PASS, every step
     - +0.051
     - 0
     - +0.013
     - 0
     - 0
     - 9,557
