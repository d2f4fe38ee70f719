.. =====================================================================
.. runs.rst
.. Table of flow runs
.. =====================================================================

==========
Flow runs
==========

Each run that decided something is listed below, newest last, with its
record. Slack is at SS for setup and FF for hold, with placement
parasitics and ideal clocks unless the stage says otherwise. Overflow is
from a trial global route after placement, or from the run's own global
route where it reached one. DRC is the router's count after detailed
routing.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 10 12 9 10 9 8

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Partition placement 1 (part-place-1.rst)
     - between feae7f1 and 8938495
     - detailed placement
     - -395.8
     - -50,741
     - -12.1
     - 0
     - not routed
     - 14,965
   * - Partition placement 2 (part-place-2.rst)
     - 9514526
     - detailed placement
     - -146.7
     - -25,679
     - -11.7
     - 0
     - not routed
     - 13,307
   * - Partition placement 3 (part-place-3.rst)
     - 2df1ef5 with the list_mgr lane fix
     - detailed placement
     - -139.3
     - -21,162
     - -12.0
     - 0
     - not routed
     - 13,165
   * - Partition placement 4 (part-place-4.rst)
     - 1a7671a
     - detailed placement
     - -125.9
     - -12,059
     - -11.6
     - 0
     - not routed
     - 13,213
   * - Partition placement 5 (part-place-5.rst)
     - 7c68668
     - detailed placement
     - -55.8
     - -4,740
     - -11.5
     - 0
     - not routed
     - 13,035
   * - Partition placement 6 (part-place-6.rst)
     - this record's commit
     - detailed placement
     - -35.9
     - -2,596
     - -12.5
     - 0
     - not routed
     - 13,029
   * - Partition placement 7, clock tree 2 (part-cts-2.rst)
     - 3a48c7d
     - clock tree, repaired
     - -16.9 (repair)
     - not recorded
     - -85.3
     - not run
     - not routed
     - not recorded
   * - Partition clock tree 3 and route 1 (part-route-1.rst)
     - c5a42f6
     - GDS
     - -7.2 (global route, func)
     - -47.7 (global route, func)
     - +6.4 (global route, func)
     - 0
     - 0
     - 24,420 with fill
   * - Partition sign-off 1 (signoff-part-1.rst)
     - c5a42f6, layout of route 1
     - whole sign-off
     - -6.9
     - -43.1
     - +11.4
     - --
     - 71 (V1.S.3, 58 windows)
     - 9,870
   * - Top placement 1 (top-place-1.rst)
     - between 8938495 and 0365ec4, stand-in partition views
     - detailed placement
     - -161.4
     - -173,400
     - +11.4
     - not run
     - not routed
     - not recorded
   * - Top placement 2 (top-place-2.rst)
     - 7c68668, partition views from placement 5
     - synthesis; floorplan stopped (MPL-0005)
     - not timed
     - not timed
     - not timed
     - not run
     - not routed
     - not recorded
   * - Top placement 3 (top-place-3.rst)
     - c5a42f6, views of partition placement 6
     - detailed placement
     - -139.4
     - -18,200
     - -0.2
     - 431,747 (trial)
     - not routed
     - not recorded
   * - Top placement 4 (top-place-3.rst, top-place-5.rst)
     - af4b787, views of partition clock tree 3
     - detailed placement
     - -152.7
     - -10,689
     - -0.2
     - 356,923 (trial)
     - not routed
     - not recorded
   * - Top placement 5, channels closed to global placement (top-place-5.rst)
     - 8c51cde with a trial hook, views of partition route 1
     - detailed placement
     - -1221.2
     - -398,779
     - +0.1
     - not run
     - not routed
     - not recorded
   * - Top placement 6 (top-place-6.rst)
     - 8c51cde RTL, 2ae7344 chains, views of partition route 1
     - detailed placement
     - -213.7
     - -7,946
     - -0.3
     - not run
     - not routed
     - 5,253
   * - Top clock tree 1, two trials (top-cts-1.rst)
     - top placement 6, hooks of this commit
     - clock tree; repair stopped
     - not timed
     - not timed
     - not timed
     - not run
     - not routed
     - --
   * - Partition route 2 and sign-off 2 (signoff-part-2.rst)
     - 0d752b5 RTL, 55b351c flow
     - whole sign-off
     - +12.5
     - 0
     - -9.7
     - 0
     - 0 (router); DRC passes
     - 9,712
   * - Top placement 7 (top-place-7.rst)
     - 3085453 RTL, views of partition route 2
     - detailed placement
     - -267.8
     - -4,734
     - -0.2
     - not run
     - not routed
     - 5,348
   * - Top placement 6, trial global route (top-place-7.rst)
     - placement 6
     - global route, 5 iterations
     - not timed
     - not timed
     - not timed
     - 357,130
     - not routed
     - --
   * - Top placement 8 (top-place-8.rst)
     - 708c711 RTL, views of partition route 2
     - detailed placement and setup repair
     - +0.1
     - 0
     - -1.1
     - not run
     - not routed
     - 5,633
   * - Partition ECO 1, stopped (part-eco-1.rst)
     - partition route 2, sign-off 2 parasitics
     - hold repair, stopped
     - not timed
     - not timed
     - -31.0 (shift, after moves)
     - --
     - --
     - --
   * - Top clock tree 2 (top-cts-2.rst)
     - top placement 8
     - clock tree, setup-only repair
     - -353.2
     - -546,307
     - -398.7
     - --
     - --
     - --
   * - Top clock tree 3 (top-cts-3.rst)
     - top placement 8, b4ffa08 hooks
     - clock tree, repair bounded
     - -228.0
     - -73,008
     - -215.9
     - --
     - --
     - --
   * - Partition route 3 and sign-off 3 (signoff-part-3.rst)
     - 0d752b5 RTL, clean rebuild at 974162a
     - whole sign-off
     - +12.5
     - 0
     - -9.7
     - 0
     - 0 (router); DRC passes
     - 9,712
   * - Top on the partition's global-placement views, trial global routes (top-grt-1.rst)
     - 708c711 RTL, 2f28209 hooks
     - global route, 5 iterations
     - +0.1 (placement)
     - 0
     - -1.1
     - 440,613; 175,025 with M7 open
     - not routed
     - --
   * - Top placement 9, trial global route (top-grt-1.rst)
     - 708c711 RTL, 974162a flow, views of partition route 3
     - global route, 5 iterations
     - +0.1 (placement)
     - 0
     - -1.1
     - 161,351
     - not routed
     - 5,633
   * - Top clock tree 4 (top-cts-4.rst)
     - top placement 9, 974162a hooks
     - clock tree, repair bounded
     - -228.0
     - -73,008
     - -215.9
     - --
     - --
     - --
   * - Top clock tree 5 (top-cts-5.rst)
     - top placement 9, 4b388bd hooks
     - clock tree, repair bounded
     - -228.0
     - -76,576
     - -215.9
     - --
     - --
     - --
   * - Top clock tree 6 and its global route (top-cts-5.rst)
     - top placement 9, 448da0d hooks; route 61faeba
     - global route (stage stopped by its incremental route)
     - -225.4 (tree)
     - -68,767 (tree)
     - -167.6 (tree)
     - 175,386
     - --
     - 6,767
   * - Top placement trial 10, channels closed (top-place-10.rst)
     - scratch, from 4b388bd
     - placement, repair stopped
     - -1,272 (repair stopped)
     - --
     - --
     - 441,672
     - not routed
     - --
   * - Top placement trial 11, channels at 10%, density 0.35 (top-place-10.rst)
     - scratch, from 4b388bd
     - placement
     - -900.0
     - -241,204
     - -1.2
     - 100,711
     - not routed
     - --
   * - Top placement 12, M6 open over the partitions, trial global route (top-place-12.rst)
     - 3481048
     - global route, 5 iterations
     - +1.3 (placement)
     - 0
     - -1.0
     - 21,364
     - not routed
     - 5,726
   * - Top clock tree 7 and its global route (top-cts-7.rst)
     - top placement 12, 17f6990 hooks
     - global route; detailed route started
     - -321.2 (tree)
     - -37,090 (tree)
     - -221.0 (tree)
     - 24,350
     - --
     - 6,645
   * - Top clock tree 7, detailed route (top-cts-7.rst)
     - top placement 12, 17f6990 hooks
     - detailed route; final stage stopped (ODB-1111)
     - -335.8 (route)
     - -140,638 (route)
     - -104.0 (route)
     - 24,350
     - 14,742
     - --
   * - Top placement 13 and clock tree 8, trial F2 (top-place-13.rst)
     - top placement 12's legalized cells, cf82ad9 hooks
     - global route
     - -427.1 (placement), -311.8 (tree)
     - -45,879 (placement), -50,179 (tree)
     - -106.9 (tree)
     - 37,187
     - --
     - --
   * - Top clock tree 7, final stage and sign-off runs 1 to 3 (top-final-7.rst)
     - 17f6990 hooks to the route, final stage of 5267d64
     - GDS and merged GDS; sign-off run 1 stopped in drc
     - -335.8 (sign-off, SS)
     - -139,800 (sign-off, SS)
     - -101.5 (sign-off, FF)
     - 24,350
     - 14,742
     - --
   * - Top placement 13 and clock tree 8, rebuilt by the flow (top-final-7.rst)
     - cf82ad9 hooks, built by make at 61c330f
     - top GDS; merged GDS stopped
     - -369.5 (route)
     - -143,858 (route)
     - -107.2 (route)
     - 37,187
     - 13,840
     - --
   * - Flat timing 1 on top clock tree 7 (flat-timing-1.rst)
     - 692fc80 script, tree 7 layouts
     - flat timing of both levels, both modes
     - -576.6 (flat, SS)
     - -403,618 (flat, SS)
     - -127.3 (flat, FF)
     - --
     - --
     - --
   * - Top placement 14 and clock tree 9, second setup repair (top-place-14.rst)
     - 93ca481
     - global route
     - -135.9 (placement), -168.9 (tree), -245.2 (global route)
     - -9,486 (placement), -32,705 (tree)
     - -96.9 (tree)
     - 35,608
     - not routed
     - --
   * - Partition ECO 2, route stopped (part-eco-2.rst)
     - partition route 3, flow/part/eco.tcl
     - ECO detailed route, stopped in its first iteration
     - +6.3 (stage, estimated)
     - --
     - +6.9 (stage, estimated)
     - --
     - 795,180 at 30% of the first iteration
     - --
   * - Top placement 15, units out of the channels (top-place-15.rst)
     - 4615ab6, rejected and taken out at 2294844
     - detailed placement and trial global route
     - -780.9 (placement)
     - -501,992 (placement)
     - -143.4 (placement)
     - 171,261 (trial)
     - not routed
     - 8,348
   * - Partition ECO 3 and partition sign-off 4 (part-eco-3.rst)
     - 4252b5b
     - ECO edits routed again from the start, GDS, whole sign-off
     - -16.8 (sign-off, SS)
     - -141.6 (sign-off, SS)
     - +10.3 (sign-off, FF)
     - 0
     - 0
     - 9,824
   * - Partition threshold-voltage ECO and partition sign-off 6 (part-eco-3.rst)
     - 8b355d7
     - GDS, whole sign-off
     - +5.3 (sign-off, SS)
     - 0
     - +10.3 (sign-off, FF)
     - 0
     - 0
     - 9,824
   * - Top placement 16 and clock tree 10, views of partition sign-off 6 (top-place-16.rst)
     - 28291ea
     - global route
     - -69.3 (placement), -142.0 (tree), -277.1 (global route)
     - -1,006 (placement), -14,850 (tree)
     - -98.9 (tree)
     - 42,848
     - not routed
     - --
   * - Top trial route 2, partition abstract without M6 signal obstructions (top-grt-2.rst)
     - 7dcebf9, scratch abstract
     - trial global route of placement 16
     - --
     - --
     - --
     - 20,115 (trial; 34,527 with the partition's own abstract)
     - not routed
     - --
   * - Top route 10: clock tree 10 routed with M6 and M7 at full capacity (top-route-10.rst)
     - d3511bf with f6e28ed
     - GDS and merged GDS
     - -191.3 (global route), -235.1 (routed)
     - -35,511 (routed)
     - -149.0 (routed)
     - 12,905
     - 18,315
     - --
   * - Top placement 17 and clock tree 11 from a clean checkout (top-route-10.rst)
     - e7acc23
     - global route
     - -100.5 (placement), -147.0 (tree), -174.9 (global route)
     - -7,479 (placement), -27,046 (tree)
     - -59.2 (tree)
     - 10,804
     - not routed
     - --
   * - Top sign-off 10: the whole sign-off of top route 10 (top-signoff-10.rst)
     - b94c2f4; 06408b4 and later for the runs after the fix
     - sign-off, SIGNOFF FAIL (gatesim, since fixed; rtl on a stale row; routing)
     - -235.1 (sign-off, SS)
     - -34,890 (sign-off, SS)
     - -148.97 (sign-off, FF)
     - --
     - 18,688 (sign-off's checker)
     - --
   * - Partition route 4, the rebuild of record, first start (part-route-4.rst)
     - 2e5cf99
     - global route, stopped for the scan chains
     - -230.8 (global route, before repair)
     - --
     - -23.0 (tree, within the 20 ps margin)
     - 0
     - not routed
     - 13,770 (placement)
   * - Partition route 4, the rebuild of record (part-route-4.rst)
     - 3bdf0a0
     - detailed route, running at this record
     - -55.3 (tree), -59.8 (global route)
     - -194.0 (global route)
     - -46.3 (tree), -33.7 (global route), within the 20 ps margin
     - 0
     - 3,361 after the router's third iteration (27,646 after its first)
     - 13,770 (placement), +5.5% at the tree, +0.8% at global route
   * - Top placement 18, routability mode on (top-place-18.rst)
     - 3bdf0a0
     - global placement, stopped after 26 routability rounds
     - --
     - --
     - --
     - 20.24% of the placer's tiles
     - not routed
     - 4,876 (cells before inflation)
   * - Top placement 18, routability mode off (top-place-18.rst)
     - a8794fc
     - placement repair, stopped
     - -2,792.6 (views without a clock tree)
     - -2,216,046
     - --
     - --
     - not routed
     - --
   * - Partition route 5, the rebuild of record on a new machine (part-route-5.rst)
     - 3e16144 (ECO stage to 782c95c)
     - ECO stage, stopped by RSZ-0074 in nine attempts
     - -59.8 (global route), -84.2 (routed, extraction)
     - -1,692.7 (routed, repair's 5 ps margin)
     - -33.7 (global route), -28.9 at SS and -42.7 at FF (routed)
     - 0
     - 0 after 46 iterations of the router
     - 13,770 (placement), +5.5% at the tree, +0.8% at global route
   * - Top placement 19, clock-tree views (top-place-19.rst)
     - 5b3316e
     - placement hook's setup repair, stopped
     - -882.4 (start of the hook's repair)
     - -367,216
     - --
     - --
     - not routed
     - 6,347 (cells after global placement)
   * - Top placement 20, virtual timing rounds (top-place-20.rst)
     - a9547c5 with the leaf stage and GPL_KEEP_OVERFLOW = 0
     - global placement, diverged
     - --
     - --
     - --
     - --
     - not routed
     - 4,788 (cells after global placement)
   * - Top placement 21, timing buffers removed before repair (top-place-21.rst)
     - 8d5b9a2 (flow; RTL of a9547c5)
     - placement hook's setup repair, stopped as not converging
     - -576.1 (start of the hook's repair), -322.5 from its 2,510th to its 3,537th iteration
     - -92,567 (start), -92,344 (3,537th iteration)
     - --
     - --
     - not routed
     - --
   * - Top placement 22, unit reset registers, leaf push and pointer-row registers (top-place-22.rst)
     - 1b492f3 (RTL of 8849010)
     - detailed placement
     - -518.4 (end of the hook's repair), -518.5 in an own session
     - -564,311 (end of the hook's repair)
     - --
     - --
     - not routed
     - --
   * - Partition ECO 4, hold repair and route from the start, and partition sign-off 8 (part-eco-4.rst)
     - 0b07549 (ECO), 986baff (threshold-voltage stage)
     - final, views and whole sign-off
     - -4.3 (sign-off, functional mode), -76.6 (flow, scan inputs)
     - -9.5 (sign-off, three endpoints)
     - +4.7 at FF (sign-off)
     - --
     - 0 after 31 iterations of the router
     - --
   * - Top placement 23, leaf port and bus inverters held, scan reordered (top-place-23.rst)
     - 4aa59f3 and the flow changes of its record (RTL of 8849010)
     - detailed placement
     - -353.6 (end of the hook's repair), -353.9 in an own session
     - -294,876 (end of the hook's repair)
     - --
     - --
     - not routed
     - 9,530 (cells)
   * - Top placement 24, the placer's wire buffers removed too, from placement 23's global placement (top-place-24.rst)
     - 4aa59f3 and the flow changes of its record (RTL of 8849010)
     - detailed placement
     - -359.4 (end of the hook's repair), -359.8 in an own session
     - -260,000 (end of the hook's repair)
     - --
     - --
     - not routed
     - 9,643 (cells)
   * - Partition fix 1, hold buffer chains and the SRAM clock buffer's rail, and partition sign-off 9 (part-fix-1.rst)
     - 4264cbd (fix stage), signed off at a5dcc37
     - final, views and whole sign-off (SIGNOFF PASS)
     - +5.5 (sign-off, functional mode)
     - 0 (sign-off)
     - +4.9 at FF (sign-off)
     - --
     - 0 after 4 iterations of the router
     - --
   * - Top placement 25, split leaf path and late link rows (top-place-25.rst)
     - 480870d with the RTL of 29bafc8
     - detailed placement
     - -609.7 (end of the hook's repair), -632.1 in an own session
     - -6,638 (end of the hook's repair)
     - -79.4 (stage report, ideal clock)
     - --
     - not routed
     - 9,187 (cells)
   * - Top placement 26, configuration write relay and port reset copies (top-place-26.rst)
     - d3b910c
     - detailed placement
     - -123.4 (end of the hook's repair and own session)
     - -219.6 (stage report)
     - -78.8 (stage report, ideal clock)
     - --
     - not routed
     - 8,533 (cells)
   * - Top placement 27, batch size in the intake and alarm branch registers (top-place-27.rst)
     - 1c47fc0, alarm branch script of 85829bb
     - detailed placement
     - -22.0 (stage report)
     - -69.7 (stage report)
     - -78.9 (stage report, ideal clock)
     - 17,462 (trial route, 5 iterations); 10,216 (15 iterations)
     - not routed
     - 8,594 (cells)
   * - Top clock tree 13 and its global route (top-cts-13.rst)
     - 9747ba4 on top placement 27
     - global route
     - -127.7 after the tree, -300.1 after global route
     - -20,257 (after the tree)
     - -89.8 at FF, -111.5 at SS (after the tree)
     - 18,767 (M6 10,617, M7 6,580)
     - not routed
     - 9,948 (cells)
   * - Partition sign-off 11, partition fix 1's layout with the benches of d2da622 (part-signoff-11.rst)
     - d2da622
     - whole sign-off (SIGNOFF PASS, 29 checks)
     - +5.5 (sign-off, functional mode)
     - 0 (sign-off)
     - +4.9 at FF (sign-off)
     - --
     - 0 (partition fix 1)
     - --
   * - Top placement 28, trial with copy 0 moved 55 um up (top-place-28.rst)
     - 72700f2 with one uncommitted line in flow/top/node_copies.tcl
     - detailed placement and trial route
     - -163.0 (stage report)
     - -1,440 (stage report)
     - -78.8 (stage report, ideal clock)
     - 9,300 (trial route, 5 iterations)
     - not routed
     - 9,070 (cells)
