Runs
====

Every run below was made with ``make`` from the commit named, with 4 threads
(8 threads in runs 33, 34 and 37 on).
Until the clock tree the hold figures are with ideal clocks and unrepaired.
For placed runs the overflow column gives the global placer's routing
estimate (demand over capacity on the worst 5% of tiles, horizontal and
vertical). For routed runs it gives the global router's overflow, and the
timing and DRC figures are sign-off's. Timing is at the slow corner in
``func_aged`` (setup) and the fast corner in ``func_aged`` (hold), with the
SRAMs' own Liberty views. The top's figures rest on the partition's timing
views, so they are estimates for paths that cross a partition's edge.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - core area (um2)
     - cells
   * - 01
     - 07e1b9e
     - stand-in partition
     - detailed placement
     - -0.023
     - -0.023
     - -0.664
     - 1.033 / 0.716
     - not routed
     - 970,341
     - 20,223
   * - 02
     - 1da03ad
     - stand-in partition
     - floorplan check
     -
     -
     -
     -
     -
     -
     -
   * - 03
     - 1e961fd
     - imc_chan
     - detailed placement
     - -0.396
     - -14.101
     - -0.202
     - 0.934 / 0.754
     - not routed
     - 1,791,248
     - 49,207
   * - 04
     - 233a346
     - imc_chan
     - detailed placement
     - +0.242
     - 0.000
     - not read
     - 0.934 / 0.754
     - not routed
     - 1,794,006
     - 49,418
   * - 05
     - 233a346
     - imc_top
     - detailed placement
     - -1.638
     - -4.943
     - +0.103
     - 0.862 / 1.089
     - not routed
     - 8,138,411
     - 6,757
   * - 06
     - 233a346
     - imc_chan
     - equivalence
     -
     -
     -
     -
     -
     -
     -
   * - 07
     - 0e9e622
     - imc_chan
     - detailed placement, floorplan check, early sign-off
     - +0.445
     - 0.000
     - -0.219
     - 0.983 / 0.795
     - not routed
     - 1,603,697
     - 41,371
   * - 08
     - f67e3a9
     - imc_chan
     - detailed placement
     - +0.400
     - 0.000
     - -0.556
     - not read
     - not routed
     - 1,603,697
     - 41,360
   * - 08
     - f67e3a9
     - imc_top
     - detailed placement
     - +0.206
     - 0.000
     - +0.101
     - not read
     - not routed
     - 7,348,683
     - 6,724
   * - 09
     - 430c73c
     - imc_chan
     - GDS, sign-off FAIL (electrical, record)
     - +0.146
     - 0.000
     - +0.068
     - 0
     - 0
     - 1,605,526
     - 41,356
   * - 10
     - f8adfbf
     - imc_chan
     - GDS, sign-off PASS (south SRAMs 4.8 um apart)
     - +0.119
     - 0.000
     - +0.037
     - 0
     - 0
     - 1,605,526
     - 41,356
   * - 11
     - 1b57625
     - imc_chan
     - GDS, sign-off FAIL (slack, electrical)
     - -0.010
     - -0.010
     - +0.032
     - 0
     - 0
     - 1,605,526
     - 41,356
   * - 12
     - 8ad47e4
     - imc_chan
     - GDS, sign-off PASS
     - +0.383
     - 0.000
     - +0.049
     - 0
     - 0
     - 1,605,526
     - 41,356
   * - 13
     - 8ad47e4
     - imc_top
     - GDS, sign-off FAIL (gatesim)
     - +0.544
     - 0.000
     - +0.118
     - 0
     - 0
     - 7,348,683
     - 6,681
   * - 14
     - caecaf4
     - imc_chan
     - sign-off PASS on the frozen RTL, layout of run 12
     - +0.383
     - 0.000
     - +0.049
     - 0
     - 0
     - 1,605,526
     - 41,356
   * - 14
     - caecaf4
     - imc_top
     - sign-off PASS on the frozen RTL, layout of run 13
     - +0.544
     - 0.000
     - +0.118
     - 0
     - 0
     - 7,348,683
     - 6,681
   * - 15a
     - 09b60f2
     - imc_chan
     - clean sign-off run, FAIL (electrical: slew)
     - +0.269
     - 0.000
     - +0.057
     - 0
     - 0
     - 1,605,526
     - 41,356
   * - 15a
     - 09b60f2
     - imc_top
     - clean sign-off run, FAIL (levels)
     - +0.645
     - 0.000
     - +0.033
     - 0
     - 0
     - 7,348,683
     - 6,681
   * - 15b
     - aae215f
     - imc_chan
     - clean sign-off run, PASS
     - +0.409
     - 0.000
     - +0.092
     - 0
     - 0
     - 1,605,526
     - 41,356
   * - 15b
     - aae215f
     - imc_top
     - clean sign-off run, FAIL (record)
     - +0.699
     - 0.000
     - +0.141
     - 0
     - 0
     - 7,348,683
     - 6,681
   * - 15c
     - 6651150
     - imc_chan
     - clean sign-off run, PASS (release run)
     - +0.409
     - 0.000
     - +0.092
     - 0
     - 0
     - 1,605,526
     - 41,356
   * - 15c
     - 6651150
     - imc_top
     - clean sign-off run, PASS (release run)
     - +0.699
     - 0.000
     - +0.141
     - 0
     - 0
     - 7,348,683
     - 6,681
   * - 16
     - a9d68dd
     - imc_chan
     - release bars PASS, layout of run 15c
     - +0.409
     - 0.000
     - +0.092
     - 0
     - 0
     - 1,605,526
     - 41,356
   * - 16
     - a9d68dd
     - imc_top
     - release bars PASS, layout of run 15c
     - +0.699
     - 0.000
     - +0.141
     - 0
     - 0
     - 7,348,683
     - 6,681
   * - 17
     - 0f137e0
     - imc_chan
     - sign-off PASS in a clean run, layout of run 15c's flow
     - +0.409
     - 0.000
     - +0.092
     - 0
     - 0
     - 1,605,526
     - 41,356
   * - 17
     - 0f137e0
     - imc_top ECO
     - sign-off PASS in a clean run, the ECO on the release top
     - +0.581
     - 0.000
     - +0.139
     - 0
     - 0
     - 7,348,683
     - 6,873
   * - 18
     - 3390904
     - imc_chan
     - release bars PASS, layout of run 17
     - +0.409
     - 0.000
     - +0.092
     - 0
     - 0
     - 1,605,526
     - 41,356
   * - 18
     - 3390904
     - imc_top ECO
     - release bars PASS, layout of run 17
     - +0.581
     - 0.000
     - +0.139
     - 0
     - 0
     - 7,348,683
     - 6,873
   * - 19
     - f450f58
     - imc_chan
     - area breakdown, synthesis with units kept apart
     -
     -
     -
     -
     -
     -
     - 41,568
   * - 20
     - c720feb
     - imc_chan
     - area attempts 1 to 3, synthesis and placement
     - +0.399
     - 0.000
     -
     -
     -
     -
     - 35,238
   * - 21
     - f2cca5d
     - imc_chan
     - final, past a failed trunk repair (flow's figures)
     - +0.438
     - 0.000
     - +0.106
     -
     -
     - 1,605,526
     - 41,360
   * - 21
     - f2cca5d
     - imc_top
     - final, past a failed trunk repair (flow's figures)
     - +0.323
     - 0.000
     - +0.079
     -
     -
     -
     - 6,877
   * - 22
     - aab251a
     - imc_chan
     - final, flow's figures
     - +0.499
     - 0.000
     - +0.108
     - 0
     -
     - 1,435,680
     - 35,238
   * - 22
     - aab251a
     - imc_top
     - final, flow's figures
     - +0.676
     - 0.000
     - +0.130
     - 0
     -
     -
     - 6,877
   * - 23
     - aab251a
     - imc_chan
     - sign-off in a clean run, FAIL on the old record alone
     - +0.349
     - 0.000
     - +0.085
     - 0
     - 0
     - 1,435,680
     - 35,234
   * - 23
     - aab251a
     - imc_top
     - sign-off in a clean run, FAIL on the old record alone
     - +0.679
     - 0.000
     - +0.132
     - 0
     - 0
     - 6,643,665
     - 6,873
   * - 24
     - 5302caf
     - imc_chan
     - release bars PASS, layout of run 23
     - +0.349
     - 0.000
     - +0.085
     - 0
     - 0
     - 1,435,680
     - 35,234
   * - 24
     - 5302caf
     - imc_top
     - release bars PASS, layout of run 23
     - +0.679
     - 0.000
     - +0.132
     - 0
     - 0
     - 6,643,665
     - 6,873
   * - 25
     - 5302caf
     - imc_chan
     - sign-off PASS in a clean run
     - +0.349
     - 0.000
     - +0.085
     - 0
     - 0
     - 1,435,680
     - 35,234
   * - 25
     - 5302caf
     - imc_top
     - sign-off PASS in a clean run
     - +0.679
     - 0.000
     - +0.132
     - 0
     - 0
     - 6,643,665
     - 6,873
   * - 26
     - 6ea0baa
     - imc_top_eco
     - metal-only stage, sign-off timing, electrical, frozen and equivalence PASS
     - +0.679
     - 0.000
     - +0.132
     - 0
     - 0
     - 6,643,665
     - 6,890
   * - 27
     - 736567a
     - imc_chan
     - sign-off PASS in a clean run
     - +0.349
     - 0.000
     - +0.085
     - 0
     - 0
     - 1,435,680
     - 35,234
   * - 27
     - 736567a
     - imc_top
     - sign-off PASS in a clean run (release 2.0 top)
     - +0.679
     - 0.000
     - +0.132
     - 0
     - 0
     - 6,643,665
     - 6,873
   * - 27
     - 736567a
     - imc_top_eco
     - sign-off FAIL on the stale record alone, project checks PASS
     - +0.679
     - 0.000
     - +0.132
     - 0
     - 0
     - 6,643,665
     - 6,890
   * - 28
     - 13910e9
     - imc_chan
     - release bars PASS
     - +0.349
     - 0.000
     - +0.085
     - 0
     - 0
     - 1,435,680
     - 35,234
   * - 28
     - 13910e9
     - imc_top_eco
     - record, then release bars PASS
     - +0.679
     - 0.000
     - +0.132
     - 0
     - 0
     - 6,643,665
     - 6,890
   * - 29
     - 13910e9
     - imc_chan
     - sign-off PASS in a clean run
     - +0.349
     - 0.000
     - +0.085
     - 0
     - 0
     - 1,435,680
     - 35,234
   * - 29
     - 13910e9
     - imc_top
     - sign-off PASS in a clean run (release 2.0 top)
     - +0.679
     - 0.000
     - +0.132
     - 0
     - 0
     - 6,643,665
     - 6,873
   * - 29
     - 13910e9
     - imc_top_eco
     - sign-off PASS in a clean run, project checks PASS
     - +0.679
     - 0.000
     - +0.132
     - 0
     - 0
     - 6,643,665
     - 6,890
   * - 30
     - dc3057f
     - imc_chan
     - routed at 7.35 ns, flow's timer by class
     - +0.499
     - 0.000
     - +0.108
     - 0
     -
     - 1,435,680
     - 35,234
   * - 30
     - dc3057f
     - imc_top
     - routed at 7.35 ns, flow's timer by class
     - +0.676
     - 0.000
     -
     - 0
     -
     -
     - 6,873
   * - 30
     - f35951f
     - imc_chan
     - placed at 6.667 ns, ideal clocks
     - -0.219
     - -13.035
     - -0.567
     -
     -
     - 1,435,680
     - 36,099
   * - 30
     - f35951f
     - imc_chan
     - routed at 6.667 ns, flow's timer
     - -0.117
     - -9.133
     - +0.106
     - 0
     - 0
     - 1,456,192
     - 36,099
   * - 31
     - 887a5f4
     - imc_chan
     - routed, sign-off slack PASS, electrical FAIL (fanout)
     - +0.386
     - 0.000
     - +0.081
     - 0
     - 0
     - 1,456,192
     - 36,099
   * - 32
     - 54ef178
     - imc_chan
     - sign-off, every check PASS but the record
     - +0.437 (flow)
     - 0.000
     - +0.104 (flow)
     - 0
     - 0
     - 1,435,680
     - 36,099
   * - 32
     - 54ef178
     - imc_top
     - sign-off slack PASS, LVS before the partition's run
     - +0.583
     - 0.000
     - +0.092
     - 0
     -
     -
     - 6,896
   * - 33
     - 9077c4c
     - imc_chan
     - sign-off and release PASS, project checks PASS
     - +0.351
     - 0.000
     - +0.079
     - 0
     - 0
     - 1,435,680
     - 36,095
   * - 33
     - 9077c4c
     - imc_top
     - sign-off and release PASS, project checks PASS
     - +0.470
     - 0.000
     - +0.108
     - 0
     - 0
     - 6,662,477
     - 6,892
   * - 34
     - 1d64ee8
     - imc_chan
     - sign-off PASS in a clean run, project checks PASS
     - +0.351
     - 0.000
     - +0.079
     - 0
     - 0
     - 1,435,680
     - 36,095
   * - 34
     - 1d64ee8
     - imc_top
     - sign-off PASS in a clean run, project checks PASS
     - +0.470
     - 0.000
     - +0.108
     - 0
     - 0
     - 6,662,477
     - 6,892
   * - 35
     - 35020e7
     - imc_chan
     - placement at four RTL states, power estimate 39.88 to 31.16 mW
     - -0.172
     - not run
     - -0.227
     - not run
     - not routed
     - 1,435,680
     - 35,620
   * - 36
     - bcf9e75
     - imc_chan
     - sign-off timing, electrical and power PASS (42.73 mW); rest not run
     - +0.111
     - 0.000
     - +0.075
     - 0
     - not run
     - 1,435,680
     - 36,095
   * - 37
     - 4fe25b0
     - imc_chan
     - sign-off PASS but the record (33.94 mW); release 3.0's flow
     - +0.342
     - 0.000
     - +0.080
     - 0
     - 0
     - 1,435,680
     - 35,620
   * - 37
     - 4fe25b0
     - imc_top
     - sign-off FAIL: one crossing path, record (140.25 mW)
     - -0.016
     - -0.016
     - not read
     - 0
     - 0
     - 6,658,296
     - 6,482
   * - 38
     - 4b56ef3
     - imc_chan
     - sign-off PASS (34.07 mW); trunk report 2 nets without load
     - +0.083
     - 0.000
     - +0.070
     - 0
     - 0
     - 1,435,680
     - 35,620
   * - 38
     - 4b56ef3
     - imc_top
     - sign-off PASS (141.03 mW), project checks but the trunk report PASS
     - +0.435
     - 0.000
     - +0.116
     - 0
     - 0
     - 6,658,296
     - 6,539
   * - 39
     - c38ae37
     - imc_chan
     - release layouts: sign-off PASS (34.14 mW), --release PASS
     - +0.088
     - 0.000
     - +0.069
     - 0
     - 0
     - 1,435,680
     - 35,620
   * - 39
     - c38ae37
     - imc_top
     - sign-off PASS (141.26 mW), --release PASS, project checks PASS
     - +0.258
     - 0.000
     - +0.115
     - 0
     - 0
     - 6,658,296
     - 6,539
   * - 40
     - fc3ff16
     - imc_chan
     - sign-off PASS in a clean run (34.14 mW)
     - +0.088
     - 0.000
     - +0.069
     - 0
     - 0
     - 1,435,680
     - 35,620
   * - 40
     - fc3ff16
     - imc_top
     - sign-off PASS in a clean run (141.26 mW), project checks PASS
     - +0.258
     - 0.000
     - +0.115
     - 0
     - 0
     - 6,658,296
     - 6,539
   * - 41
     - 4ee5442
     - imc_chan
     - layout and timing groups only (RTL of 5372b32 not working): 13 passed, power not measured
     - +0.096
     - 0.000
     - +0.073
     - 0
     - 0
     - -
     - 35,405
   * - 41
     - 4ee5442
     - imc_top
     - layout and timing groups only: 13 passed
     - +0.687
     - 0.000
     - +0.124
     - 0
     - 0
     - -
     - -
   * - 42
     - 91f34c7
     - imc_chan
     - routed, flow's timer only: die 1.3943e6 um2 over its goal
     - +0.117 (flow)
     - 0.000
     - +0.076 (flow)
     - 0
     - -
     - -
     - 36,672
   * - 42
     - 91f34c7
     - imc_top
     - routed, flow's timer only: die 6.4876e6 um2 over its goal
     - +0.236 (flow)
     - 0.000
     - +0.087 (flow)
     - 0
     - -
     - -
     - -
   * - 43
     - 13bc0cf
     - imc_chan
     - sign-off PASS but for the record (34.96 mW), release 4.0's aim
     - +0.091
     - 0.000
     - +0.091
     - 0
     - 0
     - 1,363,845
     - 36,668
   * - 44
     - 13bc0cf
     - imc_chan
     - release 3.0's aim: timing, electrical and power groups PASS (35.68 mW)
     - +0.418
     - 0.000
     - +0.081
     - 0
     - -
     - 1,363,845
     - 36,668
   * - 45
     - e8d6bac
     - imc_chan
     - sign-off PASS but for the record (35.68 mW), release 3.0's aim
     - +0.418
     - 0.000
     - +0.081
     - 0
     - 0
     - 1,363,845
     - 36,668
   * - 45
     - e8d6bac
     - imc_top
     - sign-off FAIL: one TM2.bR marker in a channel (147.01 mW), project checks PASS
     - +0.554
     - 0.000
     - +0.124
     - 0
     - 1
     - 6,258,600
     - 6,539
   * - 46
     - a3e875f
     - imc_chan
     - release layouts: sign-off PASS (35.68 mW), --release PASS
     - +0.418
     - 0.000
     - +0.081
     - 0
     - 0
     - 1,363,845
     - 36,668
   * - 46
     - a3e875f
     - imc_top
     - sign-off PASS (147.03 mW), --release PASS, project checks PASS
     - +0.514
     - 0.000
     - +0.118
     - 0
     - 0
     - 6,226,872
     - 6,539
   * - 47
     - e8ad8fd
     - imc_chan
     - clean make signoff: sign-off PASS (35.68 mW)
     - +0.418
     - 0.000
     - +0.081
     - 0
     - 0
     - 1,363,845
     - 36,668
   * - 47
     - e8ad8fd
     - imc_top
     - clean make signoff: sign-off PASS (147.03 mW), project checks PASS
     - +0.514
     - 0.000
     - +0.118
     - 0
     - 0
     - 6,226,872
     - 6,539
   * - 48
     - 895cc5d
     - imc_chan_eco
     - ECO 3 from spares, Metal1 to Metal3 (flow's timer)
     - +0.572
     - 0.000
     - +0.109
     - 0
     - 0
     - 1,363,845
     - 36,759
   * - 48
     - 895cc5d
     - imc_top_eco
     - ECO 3 from spares, Metal1 to Metal3 (flow's timer)
     - +0.634
     - 0.000
     - +0.120
     - 0
     - 0
     - 6,226,872
     - 6,563
   * - 49
     - 895cc5d
     - imc_chan_eco
     - release layouts: sign-off PASS (35.68 mW), --release PASS
     - +0.418
     - 0.000
     - +0.081
     - 0
     - 0
     - 1,363,845
     - 36,759
   * - 49
     - 895cc5d
     - imc_top_eco
     - sign-off PASS (147.04 mW), --release PASS, project checks PASS
     - +0.511
     - 0.000
     - +0.118
     - 0
     - 0
     - 6,226,872
     - 6,563
   * - 50
     - b08cbdc
     - imc_chan_eco
     - clean make signoff: sign-off PASS (35.68 mW)
     - +0.418
     - 0.000
     - +0.081
     - 0
     - 0
     - 1,363,845
     - 36,759
   * - 50
     - b08cbdc
     - imc_top_eco
     - clean make signoff: sign-off PASS (147.04 mW), project checks PASS
     - +0.511
     - 0.000
     - +0.118
     - 0
     - 0
     - 6,226,872
     - 6,563
   * - 51
     - 6a9d6e3
     - imc_chan
     - RTL only: sign-off function checks PASS (mutants 27 of 30, 19 of 20)
     -
     -
     -
     -
     -
     -
     -
   * - 51
     - 6a9d6e3
     - imc_top
     - RTL only: sign-off function checks PASS (mutants 30 of 30, 18 of 20), trace against release 5.1 PASS
     -
     -
     -
     -
     -
     -
     -
   * - 52
     - 29cb827
     - imc_chan
     - portrait outline, SRAM pair south-east: sign-off PASS but record (34.83 mW)
     - +0.531 (flow)
     - 0.000
     - +0.205 (flow)
     - 0
     - 0
     - 1,365,755
     - 36,759
   * - 52
     - 0c88404 to d46ca1d
     - imc_top
     - mid-height fence and density trials at global route; reset synchronizers fenced; routed repair at two RC corners; clock pins between rails
     - +0.297 (flow)
     - 0.000
     - +0.122 (flow)
     - 0
     - 0
     - 6,257,425
     - 6,560
   * - 53
     - 157a0c1
     - imc_chan
     - release layouts: sign-off PASS (35.91 mW), --release PASS
     - +0.531
     - 0.000
     - +0.081
     - 0
     - 0
     - 1,365,755
     - 36,759
   * - 53
     - d46ca1d
     - imc_top
     - sign-off PASS (149.78 mW), --release PASS, project checks PASS
     - +0.379
     - 0.000
     - +0.119
     - 0
     - 0
     - 6,257,425
     - 6,560
   * - 54
     - 1f5d0b1
     - imc_chan
     - clean make signoff: sign-off PASS (35.91 mW)
     - +0.531
     - 0.000
     - +0.081
     - 0
     - 0
     - 1,365,755
     - 36,759
   * - 54
     - 1f5d0b1
     - imc_top
     - clean make signoff: sign-off PASS (149.78 mW), project checks PASS
     - +0.379
     - 0.000
     - +0.119
     - 0
     - 0
     - 6,257,425
     - 6,560
   * - 55
     - 07ab9ab
     - ``nlms`` alone
     - synthesis at two lanes, the layout estimate of the synthesis
     - +0.06
     -
     -
     -
     -
     -
     - 24,623
   * - 56
     - 71b8896
     - imc_chan
     - final, sign-off FAIL on power (47.37 mW against 39.0)
     - +0.339
     - 0.000
     - +0.091
     - 0
     - 0
     - 1,768,066
     - 48,840
   * - 56
     - 0a4ddb0
     - imc_top
     - final, sign-off FAIL on power (194.95 mW against 165.8) and the partition's verdict, project checks PASS
     - +0.360
     - 0.000
     - +0.120
     - 0
     - 0
     - 8,100,646
     - 6,572
   * - 57
     - 2fe98dc
     - imc_chan
     - RTL only: sign-off function checks PASS (mutants 28 of 30, 18 of 20)
     -
     -
     -
     -
     -
     -
     -
   * - 57
     - 2fe98dc
     - imc_top
     - RTL only: sign-off function checks PASS (mutants 29 of 30, 17 of 20), trace against release 6.0 PASS
     -
     -
     -
     -
     -
     -
     -
   * - 58
     - 5eb80f0
     - imc_chan
     - clean make signoff: sign-off OPEN on power (47.37 mW), layouts equal to run 56
     - +0.339
     - 0.000
     - +0.091
     - 0
     - 0
     - 1,768,066
     - 48,840
   * - 58
     - 5eb80f0
     - imc_top
     - clean make signoff: sign-off OPEN on power (194.95 mW), project checks PASS
     - +0.360
     - 0.000
     - +0.120
     - 0
     - 0
     - 8,100,646
     - 6,572
   * - 59
     - e9599d3
     - model
     - reference model only: bypass level of 1,201 negative tones, -57.5 dB at worst
     -
     -
     -
     -
     -
     -
     -
   * - 60
     - f205b3a
     - imc_top
     - run 56's layouts rebuilt: flat timing with clock-gate enables PASS, crossing margins +0.889 / +2.054 / +0.436 / +0.533 ns, flat-gate-bad fails as it must
     -
     -
     -
     -
     -
     -
     -

Cells are counted after synthesis, without the partitions at the top. The
core area is the placer's figure up to run 08 and sign-off's after it. Runs
30 and 32 give the layout flow's own timer where marked; it reads the
partition up to 0.255 ns better than sign-off. From run 36 on the partition's
flow times at sign-off's RC corners, and from run 45 on with release 3.0's
aim again (run 44). The
records that go with the runs are ``NN-*.rst`` in this folder.
