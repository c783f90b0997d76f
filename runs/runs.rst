=============
Table of runs
=============

Slack is at the slow corner unless marked, in ps; hold is the worst of both
corners. Overflow is the global router's count of tracks over the adjusted
capacity; none of these runs had an edge short of real tracks. Area counts
cells and macros. Each decided run has a record of its
own beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, LANES
     - Die (um)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router markers
     - Cells
   * - 01
     - first full RTL, 16
     - none
     - synthesis
     - -331 (estimate)
     -
     -
     -
     -
     - 113,814
   * - 02
     - pipelined, 6 to 16
     - none
     - synthesis
     - -145 (estimate, 6 lanes)
     -
     -
     -
     -
     - 82,620 at 6
   * - 03
     - first full RTL, 16
     - 290 x 145
     - placement
     - -274.6
     - -751,600
     - -28.7
     -
     -
     - 113,814
   * - 04a
     - pipelined, 6
     - 290 x 145
     - placement
     - -51.0
     - -3,108
     - -29.2 (not repaired)
     -
     -
     - 82,794
   * - 04b
     - pipelined, 6
     - 310 x 155
     - placement
     - -31.7
     - -52.1
     - -29.2 (not repaired)
     -
     -
     - 82,794
   * - 05
     - pipelined, 6
     - 310 x 155
     - GDS
     - -53.8
     - -7,783
     - -2.6 (fast)
     - 0, one tile at capacity
     - 0
     - 82,794
   * - 06a
     - six lanes
     - 310 x 155
     - GDS
     - -36.4
     - -6,040
     - -1.7 (fast)
     - 0
     - 0
     - 84,066
   * - 06b
     - six lanes
     - 310 x 155
     - GDS
     - -19.7
     - -3,263
     - 6.4 (fast)
     - 0
     - 0
     - 84,066
   * - 06c
     - six lanes
     - 310 x 155
     - GDS
     - +16.3
     - 0
     - 2.9 (fast)
     - 0
     - 0
     - 84,066
   * - 08
     - six lanes, CI
     - 310 x 155
     - GDS
     - +24.6
     - 0
     - 7.1 (fast)
     - 16 (M6)
     - 0
     - 84,066
   * - 10a
     - frozen RTL
     - 310 x 155
     - clock tree (stopped)
     - +4.5
     - 0
     - -19.4 (shift, fast)
     -
     -
     - 84,009
   * - 10b
     - frozen RTL
     - 308.34 x 154.17
     - GDS
     - +7.0
     - 0
     - 11.2 (fast)
     - 267 (M6)
     - 0
     - 84,009
   * - 10c
     - frozen RTL
     - 309.42 x 154.71
     - GDS
     - +11.5
     - 0
     - 12.4 (fast)
     - 4 (M6)
     - 0
     - 84,009
   * - 10d
     - frozen RTL, west strip at 30%
     - 309.42 x 154.71
     - detailed route
     - +10.0 (global route)
     - 0
     - 5.0 (fast, global route)
     - 40 (M6)
     - 0
     - 84,009
   * - 11
     - frozen RTL, sign-off
     - 309.42 x 154.71
     - GDS, SIGNOFF PASS
     - +12.2
     - 0
     - 10.6 (fast)
     - 2 (M6)
     - 0
     - 84,009
   * - 12a
     - frozen RTL, east edge opened
     - 309.42 x 154.71
     - detailed route
     - +10.9 (global route)
     - 0
     - 5.7 (fast, global route)
     - 1 (M6)
     - 0
     - 84,009
   * - 12b
     - as 12a, M5 to M7 reserve 15%
     - 309.42 x 154.71
     - detailed route
     - +15.2 (global route)
     - 0
     - 8.9 (fast, global route)
     - 6 (M6)
     - 0
     - 84,009
   * - 12c
     - as 12a, M6 reserve 15%
     - 309.42 x 154.71
     - detailed route
     - +16.8 (global route)
     - 0
     - 7.8 (fast, global route)
     - 6 (M6)
     - 0
     - 84,009
   * - 12d
     - as 12a, placer aim 0.9, ECO
     - 309.42 x 154.71
     - GDS
     - +16.6
     - 0
     - 15.0 (fast)
     - 0
     - 0
     - 84,009
   * - 13
     - frozen RTL, sign-off
     - 309.42 x 154.71
     - GDS, SIGNOFF PASS
     - +20.7
     - 0
     - 12.6 (fast)
     - 0
     - 0
     - 84,009
   * - 14
     - release 1.0, fresh clone
     - 309.42 x 154.71
     - GDS, SIGNOFF PASS (release)
     - +20.7
     - 0
     - 12.6 (fast)
     - 0
     - 0
     - 84,009
   * - 15
     - hold-off fix, new tests, sign-off
     - 309.42 x 154.71
     - GDS, SIGNOFF PASS
     - +8.7
     - 0
     - 12.9 (fast)
     - 0
     - 0
     - 84,059
   * - 16
     - release 1.1, fresh clone
     - 309.42 x 154.71
     - GDS, SIGNOFF PASS (release)
     - +8.7
     - 0
     - 12.9 (fast)
     - 0
     - 0
     - 84,059
   * - 17a
     - macro gates ICGx1
     - 309.42 x 154.71
     - clock tree
     - -104.3
     - -43,138
     - 28.0
     - not run
     - not run
     - 84,153
   * - 17c
     - macro gates ICGx4
     - 309.42 x 154.71
     - GDS (overflow waived for the experiment)
     - +16.9
     - 0
     - 15.1 (fast)
     - 7
     - 0
     - 84,153
   * - 18
     - macro gates off the pin columns (17e), sign-off
     - 309.42 x 154.71
     - GDS, SIGNOFF PASS, utilization 62.1% over the own check
     - +11.9
     - 0
     - 13.7 (fast)
     - 0
     - 0
     - 84,153
   * - 19
     - macro and enable-flop gates, sign-off
     - 309.42 x 154.71
     - GDS, SIGNOFF PASS, global route overflow open
     - +3.2
     - 0
     - 11.5 (fast)
     - 18
     - 0
     - 77,873
   * - 20
     - run 19's RTL, south pins off the bank row, sign-off
     - 309.42 x 154.71
     - GDS, SIGNOFF PASS
     - +10.3
     - 0
     - 5.6 (fast)
     - 0
     - 0
     - 77,873
   * - 21
     - release 1.2 (commit 5110ad9), make release
     - 309.42 x 154.71
     - GDS, SIGNOFF PASS under the release bars
     - +10.3
     - 0
     - 5.6 (fast)
     - 0
     - 0
     - 77,873
   * - 22
     - run 20's layout, the flow's timing against sign-off's
     - 309.42 x 154.71
     - comparison of 160 paths
     -
     -
     -
     -
     -
     -
   * - 23
     - one bitmap gate, balanced macro gates, sign-off
     - 309.42 x 154.71
     - GDS, SIGNOFF PASS
     - +6.7
     - 0
     - 11.9 (fast)
     - 0
     - 0
     - 78,210
   * - 24
     - release 1.2.1 (commit 2b4bf05), make release
     - 309.42 x 154.71
     - GDS, SIGNOFF PASS under the release bars
     - +6.7
     - 0
     - 11.9 (fast)
     - 0
     - 0
     - 78,210
   * - 25
     - release 1.2.1's RTL at 0.625 ns, 6
     - 309.42 x 154.71
     - clock tree
     - -29.9
     - -9,044
     - 10.2 (fast)
     -
     -
     - 78,668 (synthesis)
   * - 26
     - front-end RTL, 6
     - 309.42 x 154.71
     - clock tree
     - -69.9
     - -21,684
     - 15.0 (fast)
     -
     -
     - 80,734 (synthesis)
   * - 27
     - 26 with scan and ready fixes, 6
     - 309.42 x 154.71
     - clock tree
     - -24.1
     - -4,432
     - 15.0 (fast)
     -
     -
     -
   * - 28
     - edge store look-ahead, 6
     - 309.42 x 154.71
     - global route
     - -11.6
     - -577
     - 11.8 (fast)
     - 14
     -
     -
   * - 29
     - 28 with HB hold cells, 6
     - 309.42 x 154.71
     - global route (and diagnostic route)
     - -10.1
     - -612
     - 11.0 (fast)
     - 18
     - 0
     -
   * - 30
     - 29 with point port clock delay, 6
     - 309.42 x 154.71
     - global route
     - +1.4
     - 0
     - 18.5 (fast)
     - 6
     -
     -
   * - 31
     - 30 with placer target 85%, 6
     - 309.42 x 154.71
     - clock tree
     - -23 (tree)
     -
     -
     - 1 or more
     -
     -
   * - 32
     - 30 with vertex queue padding, 6
     - 309.42 x 154.71
     - global route
     - -11.4
     -
     -
     - 20
     -
     -
   * - 33
     - ready one select deep, 6
     - 309.42 x 154.71
     - routed, sign-off slack
     - -3.3
     - -73.6
     - 10.3 (fast)
     - 2
     - 0
     -
   * - 34
     - 33 with constraints read after extraction, 6
     - 309.42 x 154.71
     - routed, sign-off slack
     - +11.8
     - 0
     - 10.4 (fast)
     - 2
     - 0
     -
   * - 35
     - 34 with shared macro tie cells, 6
     - 309.42 x 154.71
     - routed
     - +9.8 (flow)
     - 0
     - 10.2 (fast, flow)
     - 1
     - 0
     -
   * - 36
     - 35, ECO flavour balance
     - 309.42 x 154.71
     - routed
     - +9.8 (flow)
     - 0
     - 10.2 (fast, flow)
     - 1
     - 0
     -
   * - 37
     - 35 with kept tie nets, 6
     - 309.42 x 154.71
     - routed
     - +6.1 (flow)
     - 0
     - 10.1 (fast, flow)
     - 0
     - 0
     -
   * - 38
     - 37, ECO end-cell flavours
     - 309.42 x 154.71
     - routed
     - +3.3 (flow)
     - 0
     - 10.1 (fast, flow)
     - 0
     - 0
     -
   * - 39
     - keep and last on the port gate, 6
     - 309.42 x 154.71
     - sign-off
     - +4.4
     - 0
     - 11.0 (fast)
     - 2
     - 0
     - 80,895
   * - 40
     - 39, three cut rows in the V5 to V7 stacks
     - 309.42 x 154.71
     - detailed route (stopped in the ECO)
     -
     -
     -
     - 2
     - 0
     -
   * - 41
     - 39 built with the conditional scan bound, 6
     - 309.42 x 154.71
     - sign-off
     - +4.4
     - 0
     - 11.0 (fast)
     - 2
     - 0
     - 80,895
   * - 42
     - settings reload acknowledged after ``rst_n``, 6
     - 309.42 x 154.71
     - GDS, views, rtl check
     - +10.5 (flow)
     - 0
     - 10.4 (fast, flow)
     - 1
     - 0
     -
   * - 43
     - 42 with the hit merge's next tile, 6
     - 309.42 x 154.71
     - sign-off
     - +8.1
     - 0
     - 10.4 (fast)
     - 4
     - 0
     - 81,612
