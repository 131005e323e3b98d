Runs
====

Each run that decided something has a record beside this table. Slacks
are at the slow corner unless stated, in ns; areas are the standard-cell
area in mm2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 001 first synthesis, three lanes
     - 7d8c917
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2.593
   * - 002 first placement, three lanes
     - d4331eb
     - detailed placement
     - +0.090
     - 0
     - -0.642 (unrepaired)
     - \-
     - \-
     - 3.15
   * - 003 floorplan and placement, one lane
     - c679f68
     - detailed placement
     - -0.058
     - -0.144
     - -0.665 (unrepaired)
     - \-
     - \-
     - 1.99
   * - 004 clock trunk and tree balance
     - cab5ca0
     - clock tree
     - +0.394
     - 0
     - +0.100
     - \-
     - \-
     - 2.02
   * - 005 global routing capacity
     - 1668dcf
     - detailed routing
     - +0.11
     - 0
     - -0.06 (fast)
     - 19 (729 before)
     - 0
     - 2.03
   * - 006 routed repair
     - e741a95
     - detailed routing, GDS
     - +0.114
     - 0
     - +0.086
     - 19
     - 0
     - 2.04
   * - 007 slack and electrical sign-off
     - 9eb0d26
     - GDS, sign-off slack and electrical
     - +0.145
     - 0
     - +0.053
     - 14
     - 0
     - 2.04
   * - 008 equivalence of the routed netlist
     - eef49ae
     - GDS, equivalence (inconclusive with clones, equal once folded)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 009 datapath fanout
     - 6060c21
     - GDS, sign-off slack and electrical
     - +0.096
     - 0
     - +0.015
     - 14
     - 0
     - 2.06
   * - 010 full sign-off
     - 130a745
     - GDS, whole sign-off
     - +0.165
     - 0
     - +0.040
     - 1 (40 after repair's incremental route)
     - 0
     - 2.11
   * - 011 make signoff, clean checkout
     - 2846571
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.165
     - 0
     - +0.040
     - 1 (40 after repair's incremental route)
     - 0
     - 2.11
   * - 012 twiddle table padding
     - b644aec and changes
     - global route
     - \-
     - \-
     - \-
     - 1 (23 after repair's incremental route)
     - \-
     - \-
   * - 013 repair on a trial route
     - b644aec and changes
     - global route, three placement seeds
     - \-
     - \-
     - \-
     - 1, 1, 8 (0, 0, 7 after repair)
     - \-
     - \-
   * - 014 routability target 0.9
     - b644aec and changes
     - global route, four placement seeds
     - \-
     - \-
     - \-
     - 0, 2, 0, 0 (0 after repair)
     - \-
     - \-
   * - 015 closing layout
     - 7fac006
     - GDS, sign-off slack and electrical
     - +0.317
     - 0
     - +0.109 (fast)
     - 0 (0 after repair)
     - 0
     - 2.12
   * - 016 recorded sign-off of the closing layout
     - 7fac006 (layout), 90e7bcf (views)
     - GDS, whole sign-off, SIGNOFF PASS, --record
     - +0.317
     - 0
     - +0.109 (fast)
     - 0 (0 after repair)
     - 0
     - 2.12
   * - 017 release: make signoff from a clean checkout, then --release
     - 2f26516
     - GDS, views, whole sign-off, own checks, release bars
     - +0.317
     - 0
     - +0.109 (fast)
     - 0 (0 after repair)
     - 0
     - 2.12
   * - 018 hand-off constraints against sign-off's port slacks
     - 1710ed6
     - hand-off views, sign-off slack check
     - +0.165
     - 0
     - +0.040
     - \-
     - \-
     - \-
   * - 019 corner parasitics and Liberty views against flat timing
     - 1710ed6
     - hand-off views
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 020 abstract check and committed views
     - 1710ed6
     - hand-off views
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 021 release bars on the base layout (failed: sign-off could not start a mutant bench run)
     - 862b4f5
     - GDS, views, whole sign-off with --release, SIGNOFF FAIL
     - +0.165
     - 0
     - +0.040
     - 1 (40 after repair's incremental route)
     - 0
     - 2.11
   * - 022 bound checkers in the sign-off bench (failed: the bench may not reach inside)
     - 83292bd and a changed file list
     - bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 023 synthesis at three lanes for release 2.0
     - a58adfa
     - synthesis, floorplan
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2.584
   * - 024 first layout at three lanes (lanes not over their memories, overflow)
     - b539968
     - GDS, slack
     - +0.220
     - 0
     - +0.085
     - 3 at the first route, 2 after repair
     - \-
     - 3.38
   * - 025 kit DRC with the extra rules on run 024's GDS, outside sign-off (stopped after 3 h 30 min with 235 of 272 extra rules ended)
     - 87e1972
     - GDS, kit DRC: density deck, extra rules on the whole layout, in twelve windows and on the SRAM masters
     - \-
     - \-
     - \-
     - \-
     - 147 density markers (no fill), 0 extra-rule markers
     - \-
   * - 026 lanes fenced over their memories, hold ECO, four-cut supply stacks
     - 6c69d9f
     - GDS, slack, electrical, own clock and stage checks
     - +0.182
     - 0
     - +0.078
     - 0 at every route
     - \-
     - 3.39
   * - 027 sign-off of the release 2.0 layout, figures recorded, views rebuilt
     - 6c69d9f
     - whole sign-off (all but record passed), --record, views and their comparisons
     - +0.285
     - 0
     - +0.095
     - 0
     - 0
     - 3.39
   * - 028 release 2.0 from a clean checkout: make signoff, make views, --release
     - 415f141
     - whole flow, views, sign-off and own checks, then --release alone, SIGNOFF PASS both
     - +0.285
     - 0
     - +0.095
     - 0
     - 0
     - 3.39
   * - 029 release make signoff killed for memory beside the extra-rule DRC (failed, before run 028)
     - 415f141
     - GDS, views, sign-off up to ir, then killed
     - +0.285
     - 0
     - +0.095
     - 0
     - \-
     - 3.39
   * - 030 kit DRC with every rule on the filled release 2.1 GDS, outside sign-off (extra rules in ten parts, all ended)
     - fe6dc47
     - GDS, kit DRC: extra rules, 37 main tables and density on the whole layout
     - \-
     - \-
     - \-
     - \-
     - 2,962 markers: 912 fill to fill (extra rules), 2,048 off-grid pins inside the kit's SRAM, AFil.g (Activ 34.94%), TM2.c (TopMetal2 left to the chip)
     - \-
   * - 031 metal fill, rail feeds, clock-gate and results placement, setup ECO (eleven layouts)
     - cd42dd1
     - GDS, own timing with and without the fill bound, density, equivalence
     - +0.256
     - 0
     - +0.048
     - 0 at every route
     - \-
     - 3.35
   * - 032 release 2.1: make signoff at e902719 (record failed), --record, then the release runs at 084dd00
     - 084dd00
     - whole flow, sign-off, own checks, --release
     - +0.257
     - 0
     - +0.048
     - 0 at every route
     - 0
     - 3.35
   * - 033 Activ fill in the fill stage, on the release 2.1 layout
     - 090154d
     - fill stage, GDS, kit filler and density decks
     - \-
     - \-
     - \-
     - \-
     - AFil.*, GFil.* clean; TM2.c
     - \-
   * - 034 floorplan check of every unit (release 2.1 and the run 031 layout)
     - a1b3ce1
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 035 clock within 2.7 ns with the fill: memory arms, lane 2 fence, recovery and gating ECO, scan chains by tree, Activ fill in the GDS
     - e91abad
     - whole flow, own checks, sign-off slack, LVS, power and routing record
     - +0.292
     - 0
     - +0.085
     - 0 at every route
     - \-
     - 3.35
   * - 036 kit DRC with the extra rules on the release 2.2 GDS
     - e91abad
     - DRC
     - \-
     - \-
     - \-
     - \-
     - 2,049 markers: 2,048 off-grid pins inside the kit's SRAM, TM2.c (TopMetal2 left to the chip)
     - \-
   * - 037 release 2.2: make signoff, views, density configuration, --release
     - e91abad
     - whole flow, sign-off, own checks, --release
     - +0.294
     - 0
     - +0.085
     - 0 at every route
     - 0
     - 3.35
   * - 038 spare cell clusters and metal revision pairs, outline held, buffer unit pulled into its region
     - 6210230
     - whole flow (six layouts), own checks, sign-off slack, electrical, structure, crossings
     - +0.184
     - 0
     - +0.098
     - 0 to 3 tracks with small changes, 0 on the kept layout
     - \-
     - 3.35
   * - 039 release 2.3 attempt: make signoff (record failed, then passed), fill bound failed on the reset's recovery
     - 6fc2fcd
     - whole flow, sign-off, own checks
     - +0.171
     - 0
     - +0.106
     - 4 tracks at the first route, 1 after repair_design, 0 after the later repairs
     - 0
     - 3.35
   * - 040 recovery margin 1.0 ns (fill bound still fails, interpolator setup -0.064 ns); release 2.4's ECO in a separate checkout
     - 8f7b951, a separate checkout
     - whole flow, sign-off, own checks; ECO with frozen, equiv, gatesim, electrical, slack
     - +0.171
     - 0
     - +0.106
     - 4 tracks at the first route, 1 after repair_design, 0 after the later repairs
     - 0
     - 3.35
   * - 041 fill bound: no net over 300 um after placement repair, ECO setup step buffers (fill-bound setup +0.011 ns); two further attempts kept out
     - 76956a5
     - whole flow, fill check
     - +0.190
     - 0
     - +0.106
     - 2 tracks at the first route and after repair_design, 1 after the later repairs
     - \-
     - \-
   * - 042 release 2.4 as a metal-only change of release 2.3 (frozen 0/0/0/0, 91 nets rerouted, equivalent to the resynthesized RTL); a clean make signoff failed on release 2.3's views, 87 fill spacings beside the change and the recorded power, all mended before run 044
     - c4dced0 (clean make signoff), e0b3c28
     - whole flow with the change, sign-off; frozen and equiv again on the development layout
     - +0.195
     - 0
     - +0.106
     - release 2.3's routes; the change's incremental route 10 tracks after its first pass, none after its rerouting passes
     - 87 (fill spacing, mended)
     - 3.38
   * - 043 release 2.3 from a clean checkout: make signoff with the release bars (SIGNOFF PASS after the power record was renewed), own checks, views, kit DRC with the extra rules
     - 32d6fed, 5da40e9
     - whole flow, sign-off, own checks, kit DRC
     - +0.195
     - 0
     - +0.106
     - 2 tracks at the first route and after repair_design, 1 after the later repairs
     - 0 (sign-off decks); kit DRC 43 of 48 jobs ended, TM2.c only
     - 3.38
   * - 044 release 2.4 from a clean checkout: make signoff with the frozen check and the release bars, own checks, views, kit DRC with the extra rules, CI
     - 7761104
     - whole flow with the change, sign-off, own checks, kit DRC
     - +0.196
     - 0
     - +0.106
     - release 2.3's routes; the change's own route as in run 042
     - 0 (sign-off decks); kit DRC all 48 jobs, TM2.c and SRAM off-grid pins
     - 3.38
   * - 045 route check held to the pending row's figures; release 2.4's hand-off figures from a rebuild; Activ fill as cells with sign-off 1.6d
     - 097417d
     - release 2.4's layout rebuilt, route check, views, own checks, sign-off power, ir and clocks
     - \-
     - \-
     - \-
     - 2, 2, 1, 1, 1 tracks, as the pending row gives
     - 0 router markers
     - 3.38
   * - 046 kit DRC on release 2.3's GDS to its end, on a rebuild of its commit
     - 5da40e9
     - GDS, kit DRC with the extra rules
     - \-
     - \-
     - \-
     - \-
     - kit DRC all 48 jobs, TM2.c and SRAM off-grid pins
     - 3.38
   * - 047 request timing after an ERROR, directed RTL simulation of the host bridge; CI on the result
     - b1d124a (simulation), c5b0961 (CI)
     - RTL simulation of ``ofdr_host``; ``.ci/run`` passed, 72 min 20 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
