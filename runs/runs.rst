Runs
====

One row for each run that decided something. Figures are the slow corner's
setup slack and the fast corner's hold slack as the flow's own timer reports
them after the last stage reached, with 5% derates and 33 ps of setup
uncertainty. A dash means that the run did not reach the stage that gives
the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 01 first synthesis
     - adc4298
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5,503 um2 of cells, 41,930 cells
   * - 02 Select-cycle paths
     - 4e2e489
     - synthesis, timed with ideal wires
     - -60
     - -2.0
     - \-
     - \-
     - \-
     - 41,349 cells
   * - 03 placement at 900 MHz
     - (this commit's flow)
     - placement, ideal clocks
     - +0.9
     - 0.0
     - +14.0
     - \-
     - \-
     - 53.9% (56.2% with taps), 54,975 instances
   * - 04 placement faults and slew clean-up
     - 52ff156 with the placement edits of 9301a78
     - placement, ideal clocks
     - +0.9
     - 0.0
     - +14.0
     - \-
     - \-
     - 56.2% with taps
   * - 05 first scan, clock tree and global route
     - 9301a78
     - global route, stopped on congestion (GRT-0116)
     - +0.1 after the tree
     - 0.0
     - +15.0
     - 70 after 30 iterations
     - \-
     - 53.9% (placement), 41,255 cells at synthesis
   * - 06 scan-gated RTL to GDS
     - d8cfe37
     - detailed route and GDS
     - -89.4 extracted
     - -4.71
     - +4.8
     - 0
     - 0 router markers
     - 55.9% after the tree (cells, taps, macros), 41,255 cells at synthesis
   * - 07 first whole sign-off run
     - 182e051 (database of run 06)
     - sign-off, every mode and corner
     - -85.9 (func_on, SS)
     - -4.6
     - +4.8 (FF)
     - \-
     - 207 DRC markers
     - 56.1% (cells, taps, macros)
   * - 08 trials on the misses of run 07
     - 85d1079 to 12e4820
     - placement (trace region), power grid stream (DRC), repair on the routed database of run 06
     - -8.0 at placement; -89.5 after 503 swaps on run 06
     - -0.84 after the swaps
     - +4.8
     - \-
     - no M6.W.2 or V7.M7.EN.1 marker in the grid's stream
     - 56.1% at placement
   * - 09 every fix, to GDS and through sign-off
     - d911ff8, repair stage of 597f07f
     - sign-off, every mode and corner
     - -15.8 (func_on, SS)
     - -0.075
     - -5.9 (FF)
     - 0
     - 0 router markers, no judged DRC marker
     - 56.0% (cells, taps, macros), 40,376 cells at synthesis
   * - 10 trials on the misses of run 09
     - 21de3fe to b9253ef
     - placement (new pins); three repair rounds on the routed database of run 09
     - +2.0 at placement; +3.8 after the rounds on run 09
     - 0.0
     - +15.0 at placement
     - \-
     - \-
     - 53.8% at the floorplan
   * - 11 clean make signoff
     - b9253ef, pending of f9812a8 for the second command run
     - sign-off, every mode and corner
     - +11.4 (func_on, SS)
     - 0.0
     - +5.4 (FF)
     - 0
     - 0 router markers, no judged DRC marker
     - 56.3% (cells, taps, macros), 40,376 cells at synthesis
   * - 12 release run, stopped in detailed routing
     - 9d95f33
     - detailed route, one marker left from the 13th iteration on
     - +23.2 at global route (63 ps margin)
     - \-
     - +15.0 at global route (FF)
     - 0
     - 1 router marker
     - utilization 0.5383 at the floorplan, fixed outline
   * - 13 release run, stopped by a marker at a supply via stack
     - 6f21fed
     - detailed route, three markers after two repair rounds
     - \-15.2 extracted (\+22.3 at global route)
     - \-0.022
     - +4.1 extracted (FF)
     - 0
     - 3 router markers
     - utilization 0.5383 at the floorplan, fixed outline
   * - 14 release run 1.0
     - e4bf3a8
     - sign-off, every mode and corner, SIGNOFF PASS
     - +13.6 (func_on, SS)
     - 0.0
     - +8.2 (FF)
     - 0
     - 0 router markers, no judged DRC marker
     - 56.4% (cells, taps, macros), 40,376 cells at synthesis
   * - 15 second clean run of release 1.0, second machine
     - 8a46ae1 (flow inputs of e4bf3a8)
     - sign-off, every mode and corner, SIGNOFF PASS
     - +11.5 (SS)
     - 0.0
     - +8.4 (FF)
     - 0
     - 0 router markers, no judged DRC marker
     - not recorded
   * - 16 power baseline of release 1.0
     - 8a46ae1 (run 14's databases)
     - power by part and register group on run 14's final database
     - \-
     - \-
     - \-
     - \-
     - \-
     - 80.338 mW at peak, 77.815 mW isolated
   * - 17 first run of the gated design
     - 94f5d0e
     - sign-off, SIGNOFF FAIL (IR drop on VSS, port skew, clock slew)
     - +12.6 (SS)
     - 0.0
     - +6.9 (FF)
     - 0
     - 0 router markers, no judged DRC marker
     - 31,724 cells at synthesis, 73.79 mW at peak
   * - 18 release run 1.1
     - c2f5428
     - sign-off, SIGNOFF FAIL on three small misses; SIGNOFF OPEN with them pending
     - +12.7 (SS)
     - 0.0
     - +7.0 (FF)
     - 0
     - 0 router markers, no judged DRC marker
     - 31,724 cells at synthesis, 74.06 mW at peak
   * - 19 first run of the flow's own clock trees
     - a9d86c2
     - sign-off, SIGNOFF FAIL (three stale pending rows, port skew goal in shift at 55.8 ps)
     - +16.0 (SS)
     - 0.0
     - +4.7 (FF)
     - 0
     - 0 router markers, no judged DRC marker
     - 31,724 cells at synthesis, 74.89 mW at peak
   * - 20 scan chains by clock gate
     - 3033627
     - clock tree (stopped in routing)
     - -9.3 (SS)
     - -0.3
     - +12.6 (FF)
     - \-
     - \-
     - 1,611 hold buffers at the tree stage (4,547 in run 19)
   * - 21 release run 1.2
     - 54fbe1b
     - sign-off, every mode and corner, SIGNOFF PASS
     - +12.2 (SS)
     - 0.0
     - +5.6 (FF)
     - 0
     - 0 router markers, no judged DRC marker
     - 31,724 cells at synthesis, 38,441 placed, 74.89 mW at peak
   * - 22 release run 1.3, the AHB reset ECO
     - 37b65d1
     - sign-off of release 1.2 (SIGNOFF PASS) and of the ECO
     - +16.7 (SS)
     - 0.0
     - +6.4 (FF)
     - 0
     - 0 router markers after 10 iterations of the ECO's full reroute
     - 6 cells added, 3 removed, 0 moved, 30,858 nets rerouted; port skew 50.3 ps (goal 50, pending)
   * - 23 release run 1.3, repair step routed
     - 7cbdfe6
     - sign-off of release 1.2 (SIGNOFF PASS) and of the ECO (SIGNOFF FAIL: routing, drc, lvs)
     - +19.3 (SS)
     - 0.0
     - +7.7 (FF)
     - 0
     - 0 router markers; the repair step's database, written after extraction, lost the router's patches (15,287 M2 minimum-area markers)
     - 7 cells added, 3 removed, 0 moved, 37,422 nets rerouted; port skew 47.6 ps
   * - 24 release run 1.3, the AHB reset ECO
     - b75bae2
     - sign-off of release 1.2 and of the ECO, both SIGNOFF PASS
     - +19.3 (SS)
     - 0.0
     - +7.7 (FF)
     - 0
     - 0 router markers after the ECO's routing and after its repair round
     - 7 cells added, 3 removed, 0 moved, 34,082 nets rerouted; port skew 47.6 ps (goal 50)
   * - 25 release run 1.3, the netlist's power intent
     - feab12f
     - sign-off of release 1.2 and of the ECO, both SIGNOFF PASS; check-upf fails on four trace outputs behind always-on buffers
     - +19.3 (SS)
     - 0.0
     - +7.7 (FF)
     - 0
     - 0 router markers after the ECO's routing and after its repair round
     - 7 cells added, 3 removed, 0 moved, 34,082 nets rerouted; port skew 47.6 ps (goal 50); the same layout as run 24
   * - 26 release run 1.3, trace domain buffers
     - 38d96ac
     - sign-off of release 1.2 and of the ECO, both SIGNOFF PASS; the nine always-on buffers between trace outputs and clamps moved into the trace domain; check-upf passes
     - +21.8 (SS)
     - 0.0
     - +1.5 (FF)
     - 0
     - 0 router markers after the ECO's routing; no pin over a limit, so no repair round
     - 6 cells added, 3 removed, 9 moved, 34,103 nets rerouted; port skew 46.5 ps (goal 50)
