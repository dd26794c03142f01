====
Runs
====

Each row is one run of the flow at full size. Slacks are the flow's own, in
ps: WNS and TNS for setup at SS, hold at FF from the clock tree on (at SS with
ideal clocks before it), after the last stage reached. DRC is the router's
violation count. Cells are placed standard cells and area their area in um2,
taps and fill left out. Up to full pass 4 the slacks are on the router's own
extraction; from the closure runs on they are on sign-off's extractor and
rules. A record in this folder gives the cause and fix of each run that
decided something; the sign-off figures of the full passes are in the record
First full pass, and those of the closure in the record Closure.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
     - record
   * - count p2, p4
     - synthesis
     -
     -
     -
     -
     -
     - 55,533, 79,970
     -
     - trial synthesis
   * - place 0
     - placement
     - −101.8
     - −10,977
     - +8.3 (SS)
     -
     -
     - 84,576
     -
     - trial placement
   * - place 1, ``repair_timing``
     - placement
     - −76.8
     - −2,674
     -
     -
     -
     - 84,527
     -
     - trial placement
   * - place 3, scan_en branches
     - placement
     - −5.5
     - −8.8
     -
     -
     -
     - 84,773
     -
     - trial placement
   * - place 8, RTL fixes
     - placement
     - +10.7
     - 0
     -
     -
     -
     - 87,083
     -
     - trial placement
   * - place 11
     - placement
     - +13.8
     - 0
     - +8.3 (SS)
     -
     -
     - 87,055
     -
     - trial placement
   * - route 1
     - detailed route
     - −97.9
     - −3,472
     - +6.2
     - 0
     - 1,529
     - 93,028
     -
     - first route
   * - route 2, grid out of the macro band
     - detailed route
     - −19.6
     - −114.7
     - +4.7
     - 0
     - 0
     - 93,805
     - 14,529
     - first full pass
   * - full pass 1
     - GDS, sign-off
     - −23.1
     - −23.1
     - +6.2
     - 0
     - 0
     - 93,194
     - 14,517
     - first full pass
   * - exp1, hand-built enable branch
     - clock tree
     - −73.1
     - −2,423
     - +6.0
     -
     -
     -
     -
     - first full pass
   * - exp2, plain clock gates, old grid
     - detailed route, stopped
     -
     -
     -
     - 0
     - 184
     -
     -
     - first full pass
   * - exp3, stacks on every strap
     - detailed route
     - −33.5
     - −389.6
     - +4.4
     - 0
     - 4
     - 93,438
     -
     - first full pass
   * - full pass 2, pin-strip clearance
     - GDS, sign-off
     - +4.3
     - 0
     - +5.0
     - 0
     - 0
     - 93,701
     - 14,469
     - first full pass
   * - exp5, one more M5 strap a macro
     - GDS, drop only
     - +0.4
     - 0
     - +2.5
     - 0
     - 0
     - 93,054
     - 14,438
     - first full pass
   * - exp6, three more M5 straps
     - detailed route, stopped
     -
     -
     -
     - 0
     - 15
     -
     -
     - first full pass
   * - exp7, straps mended
     - GDS, drop only
     - +7.9
     - 0
     - +8.9
     - 0
     - 52
     - 94,692
     - 14,543
     - first full pass
   * - full pass 3, M8 ends clear
     - GDS, sign-off
     - +5.8
     - 0
     - +8.4
     - 0
     - 0
     - 95,084
     - 14,592
     - first full pass
   * - full pass 4, 10 ps skew target
     - GDS, sign-off
     - +3.3
     - 0
     - +9.0
     - 0
     - 0
     - 95,633
     - 14,646
     - first full pass
   * - closure 1, clock-path limit, gate moves, scan restitch
     - GDS
     - +2.5
     - 0
     - +9.1
     - 0
     - 0
     - 92,056
     - 14,401
     - closure
   * - closure 2, idle tree buffers removed, ECO setup margin
     - GDS
     - +10.7
     - 0
     - +9.4
     - 0
     - 0
     - 91,980
     - 14,383
     - closure
   * - unclone, clone map merged back (four threads)
     - GDS
     - +11.0
     - 0
     - +9.4
     - 0
     - 0
     - 92,589
     - 14,206
     - cloning before and after
   * - release 1.0, clean checkout of 21cb5b2
     - GDS, sign-off, hand-off
     - +10.7
     - 0
     - +9.4
     - 0
     - 0
     - 91,980
     - 14,383
     - release 1.0
   * - unclone again, for the clone tables' paths (four threads)
     - GDS
     - +11.0
     - 0
     - +9.4
     - 0
     - 0
     - 92,589
     - 14,206
     - cloning before and after
   * - ECO 1.1, new cells legalized only
     - detailed route, stopped
     -
     -
     -
     - 779
     - 3,700
     -
     -
     - ECO 1.1
   * - ECO 1.1, new cells spread, cones on the leaves
     - detailed route
     - -80.3
     - -6,672.7
     - +9.4
     - 0
     - 0
     -
     -
     - ECO 1.1
   * - ECO 1.1, leaf buffers, repair to 0 ps
     - GDS
     - +2.9
     - 0
     - +9.4
     - 0
     - 0
     - 93,385
     - 14,541
     - ECO 1.1
   * - ECO 1.1, repair to 10 ps, record run of a3d83f3
     - GDS, sign-off, hand-off
     - +10.1
     - 0
     - +9.4
     - 0
     - 0
     - 93,385
     - 14,541
     - ECO 1.1
   * - release 1.1, first run, clean checkout of c51c50b
     - GDS, sign-off, hand-off
     - +10.1
     - 0
     - +9.4
     - 0
     - 0
     - 93,385
     - 14,541
     - release 1.1
   * - release 1.1, clean checkout of b4af17a
     - GDS, sign-off, hand-off
     - +10.1
     - 0
     - +9.4
     - 0
     - 0
     - 93,385
     - 14,541
     - release 1.1
   * - ECO 1.2, counters 2 and 3 gate in cluster 37
     - GDS
     - -1.9
     - -2.2
     - +9.4
     - 0
     - 0
     - 93,385
     - 14,541
     - ECO 1.2
   * - ECO 1.2, gate in cluster 36, SAT in cluster 45
     - GDS, sign-off, hand-off
     - +5.1
     - 0
     - +9.4
     - 0
     - 0
     - 93,385
     - 14,541
     - ECO 1.2
   * - release 1.2, first run, clean checkout of e90faae
     - GDS, sign-off, hand-off
     - +5.1
     - 0
     - +9.4
     - 0
     - 0
     - 93,385
     - 14,541
     - release 1.2
   * - release 1.2, clean checkout of caabfec
     - GDS, sign-off, hand-off
     - +5.1
     - 0
     - +9.4
     - 0
     - 0
     - 93,385
     - 14,541
     - release 1.2
   * - release 2.0 r2a, clock gating, first flow2
     - final, partial sign-off
     - +3.3
     - 0
     - +2.2
     - 0
     - 0
     - 81,770
     - 13,666
     - Release 2.0: power and area
   * - release 2.0 r2b, scan order by arrival, gate pads and climbs, repair without clock changes
     - final
     - -12.6
     - -45.6
     - +0.2
     - 0
     - 0
     - 82,157
     - 13,700
     - Release 2.0: power and area
   * - release 2.0 r2g, hold in the ECO alone, clock tree kept, gate pads 10 ps after the mean
     - GDS, sign-off
     - +19.6
     - 0
     - +6.0
     - 0
     - 0
     - 80,943
     - 13,611
     - Release 2.0: power and area
   * - release 2.0 r2h, early leaves padded too
     - GDS, partial sign-off
     - -4.0
     - -6.7
     - +6.1
     - 0
     - 0
     - 81,311
     - 13,607
     - Release 2.0: power and area
   * - release 2.0 r2i, ECO buffers for 9 gates' scan_en
     - final
     - -1.5
     - -3.0
     - +6.0
     - 0
     - 0
     - 81,308
     - 13,611
     - Release 2.0: power and area
   * - release 2.0 r2o, a halved tree of scan_en for 73 gates
     - ECO on r2n's routing (router's extraction)
     - -31.6
     - -869.5
     - +5.3
     - 0
     - 0
     - not kept
     - not kept
     - Release 2.0: power and area
   * - release 2.0 r2p, a spine of scan_en with a buffer a square
     - ECO on r2n's routing (router's extraction)
     - -51.0
     - -1,009.9
     - +5.6
     - 0
     - 0
     - 81,313
     - 13,608
     - Release 2.0: power and area
   * - release 2.0 r2q, one port buffer for the gates' pairs, gates chosen one edit at a time
     - ECO on r2n's routing (router's extraction)
     - -39.9
     - -182.7
     - +5.6
     - 0
     - 0
     - 81,307
     - 13,609
     - Release 2.0: power and area
   * - release 2.0 r2r, as r2q with the gates chosen before the edits, near gates sharing a pair (flow as committed)
     - GDS, whole sign-off (record run)
     - +4.9
     - 0
     - +6.1
     - 0
     - 0
     - 81,305
     - 13,608
     - Release 2.0: power and area
   * - release 2.0 r2s, r2r's ECO with the slow clock net split by a BUFx24 copy
     - ECO on r2n's routing (router's extraction)
     - -29.9
     - -106.4
     - -17.1
     - 0
     - 0
     - 81,359
     - 13,613
     - Release 2.0: power and area
   * - release 2.0 r2t, r2r's ECO with a BUFx12f copy routed and extracted before the round
     - ECO on r2n's routing (router's extraction)
     - -45.7
     - -67.5
     - +5.6
     - 0
     - 0
     - 81,359
     - 13,612
     - Release 2.0: power and area
   * - release 2.0 release run, commit 2a837c7 from a clean checkout (layout of r2r)
     - GDS, whole sign-off
     - +4.9
     - 0
     - +6.1
     - 0
     - 0
     - 81,305
     - 13,608
     - Release 2.0
   * - release 2.1 tree trials, the tree builder alone on one placement with leaves of 64, 40, 32 and 24 pins, spans of 20 and 50 um, aims of 45 and 60 ps
     - clock tree (placement estimate)
     -
     -
     -
     -
     -
     -
     -
     - Release 2.1: clock tree rebuilt
   * - release 2.1 r21a, gate copies, gates above trees of their own copied down, scan_en trees of the gates' and macros' own, ECO to 12 ps and hold to 6 ps
     - GDS
     - +19.5
     - 0
     - +2.8
     - 0
     - 0
     - 81,009
     - 13,732
     - Release 2.1: clock tree rebuilt
   * - release 2.1 r21b, as r21a with early gates hung lower, setup repaired with 15 ps after the tree and on the global routes, hold to 10 ps
     - GDS
     - +13.6
     - 0
     - +7.9
     - 0
     - 0
     - 81,845
     - 13,808
     - Release 2.1: clock tree rebuilt
   * - release 2.1 r21c, as r21b with the flops' sizes kept in the ECO and a buffer behind each slow delay cell (commit 5d29f61)
     - GDS, whole sign-off (first record run)
     - +13.5
     - 0
     - +10.0
     - 0
     - 0
     - 81,849
     - 13,809
     - Release 2.1: clock tree rebuilt
   * - release 2.1 r21d, as r21c with the ECO's setup margin at 15 ps (commit b33424d, from a clean checkout)
     - GDS, whole sign-off (record run)
     - +16.2
     - 0
     - +8.9
     - 0
     - 0
     - 81,851
     - 13,809
     - Release 2.1: clock tree rebuilt
   * - release 2.2 r22a, release 2.2's RTL laid out anew with release 2.1's flow
     - GDS; sign-off ``--only slack,electrical``
     - −3.6
     - −6.8
     - +4.7
     - 0
     - 0
     - 81,127
     - 13,704
     - Release 2.2: two repairs as an ECO
   * - release 2.2 r22b, as r22a with a BUFx24 at the ``scan_en`` pin
     - global route (stopped in detailed route)
     - −29.3
     - −405.2
     - −57.2
     - 0
     -
     - 80,247
     - 13,785
     - Release 2.2: two repairs as an ECO
   * - release 2.2 r22d, as r22a with the kept ``scan_en`` branches left out of the repair on the global routes
     - global route (stopped)
     - −80.6
     - −1,121.5
     - −0.1
     - 0
     -
     -
     -
     - Release 2.2: two repairs as an ECO
   * - release 2.2 r22e, as r22a with the flops' ``scan_en`` leaves as BUFx12f
     - detailed route (stopped in the ECO stage)
     - −0.8
     - −4.1
     - −5.4
     - 0
     -
     - 80,231
     - 13,770
     - Release 2.2: two repairs as an ECO
   * - release 2.2 r22f, as r22a with gates hung lower from 10 ps early
     - global route, equal to r22a (stopped)
     - −35.3
     - −163.6
     - −44.4
     - 0
     -
     -
     -
     - Release 2.2: two repairs as an ECO
   * - release 2.2 ECO 1, three cells on release 2.1's final layout
     - GDS
     - +16.2
     - 0
     - −6.4
     - 0
     - 0
     - 81,854
     - 13,809
     - Release 2.2: two repairs as an ECO
   * - release 2.2 ECO 2, as ECO 1 with a delay cell on ``axi_rst_n`` (commit ad4295d)
     - GDS; sign-off ``--only slack,electrical,frozen,equiv,placement,routing``
     - +16.2
     - 0
     - +8.9
     - 0
     - 0
     - 81,855
     - 13,809
     - Release 2.2: two repairs as an ECO
   * - release 2.2 record run, ECO 2 from a clean checkout of commit ad4295d (``make signoff-2-2 SIGNOFF_ARGS=--record``)
     - GDS, whole sign-off (record run)
     - +16.2
     - 0
     - +8.9
     - 0
     - 0
     - 81,855
     - 13,809
     - Release 2.2: two repairs as an ECO
   * - release 2.2 release run, from a clean checkout of the release commit 3ef0057 (``make signoff-2-2``)
     - GDS, whole sign-off (release run)
     - +16.2
     - 0
     - +8.9
     - 0
     - 0
     - 81,855
     - 13,809
     - Release 2.2: two repairs as an ECO
