Run records
===========

Each run that decided something has a short record beside this table, with its layout picture where it reached placement. Figures are at the SS corner (WC libraries, 0.63 V, 100 C) unless a record says otherwise. WNS and TNS are setup slack in the ``func`` mode, hold is the worst hold slack, overflow is global-route overflow and DRC the detailed router's count.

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
     - Cell area (um2)
     - Record
   * - 01
     - 5bf95d7
     - synthesis, LANES 4 and 2
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 10,659.5 and 6,916.5
     - 01-first-synthesis.rst
   * - 02
     - before the lane RTL
     - global placement, failed (GPL-0304)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - 02-slice-placement.rst
   * - 03
     - between 927d265 and 6b24a13
     - slice step, failed (160 lane registers unnamed)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 10,659.5 (four lanes)
     - 03-lane-register-names.rst
   * - 04 before
     - 49aafd9
     - detailed placement
     - -229.0
     - -4.14
     - not timed
     - not run
     - not run
     - 7,542.5
     - 04-placement-two-lanes.rst
   * - 04 after
     - 0ccb3b6
     - detailed placement
     - +11.0
     - 0.00
     - +7.3 (ideal clock)
     - not run
     - not run
     - 7,437.7
     - 04-placement-two-lanes.rst
   * - 05
     - 0ccb3b6
     - detailed placement, early sign-off
     - +11.0
     - 0.00
     - +7.3 (ideal clock)
     - not run
     - not run
     - 7,437.7
     - 05-early-sign-off.rst
   * - 06
     - RTL 0ccb3b6, flow of daab810 up to its floorplan and stitch changes
     - GDS, first route
     - +9.2 (ECO, extracted)
     - 0.00
     - +5.2 (ECO, extracted, SS and FF)
     - 0
     - 3 after routing, 1 after the ECO
     - 7,784.7
     - 06-first-route.rst
   * - 07
     - RTL 0ccb3b6, flow b357cb4
     - GDS and full sign-off
     - +2.6 (sign-off, extracted)
     - 0.00
     - -5.1 (sign-off, FF, 2 endpoints)
     - 0
     - 0 after routing; sign-off DRC 2 rule classes of the grid
     - 7,813.6
     - 07-clean-run-sign-off.rst
   * - 08
     - grid, pins and tree changes of ab090b4, 5cb9c68 and 1ef06ed (M8 at its first offset)
     - global route, grid judged on the placed database
     - -5.0 (global route)
     - -0.01
     - +11.4 (global route)
     - 0
     - not routed; sign-off DRC on the placed GDS finds neither grid rule
     - 7,957 (design area less the macros)
     - 08-grid-pins-trial.rst
   * - 09
     - RTL 0ccb3b6, flow c2c67fd (stages to detailed routing at a5de303 with identical stamps), pending emptied at 992ab03
     - GDS and full sign-off
     - +7.8 (sign-off, extracted)
     - 0.00
     - +7.4 (sign-off, FF)
     - 0
     - 0 after routing and after the ECO; sign-off DRC none beyond a stock block's
     - 7,828.9
     - 09-closure-sign-off.rst
   * - 10
     - 051fc62 (started at 142772c, same stage inputs), RTL 0ccb3b6
     - release 1.0: GDS, full sign-off, hand-off views, release check
     - +7.8 (sign-off, extracted)
     - 0.00
     - +7.4 (sign-off, FF)
     - 0
     - 0 after routing and after the ECO; sign-off DRC none beyond a stock block's
     - 7,828.9
     - 10-release.rst
   * - 11
     - ECO 1 passes at fb56f22, 8654c90, 8a86e37 and 3411223 on run 10's database, RTL 0ccb3b6 with eco/eco1
     - ECO 1 trial: patched database, GDS and sign-off with signoff/comp_slice_eco1.toml
     - +6.7 (sign-off, extracted; -189.4 in the first pass)
     - 0.00
     - +7.1 (sign-off, FF)
     - not run (incremental routes of the ECO's nets)
     - 0 in each of the ECO's routes; sign-off DRC none beyond a stock block's
     - 7,919.8
     - 11-eco1-trial.rst
   * - 12
     - 3a2f6f8 (started at 95448c4), RTL 0ccb3b6 with eco/eco1
     - release 1.1: 1.0 rebuilt and signed off, ECO 1 applied, its GDS, sign-off, hand-off views, release check
     - +2.2 (sign-off, extracted; +7.1 on the 1.0 rebuild)
     - 0.00
     - +7.0 (sign-off, FF)
     - 0 (1.0 rebuild)
     - 0 in every route; sign-off DRC none beyond a stock block's
     - 7,914.1
     - 12-release-1.1.rst
   * - 13
     - a58fa6b for the 1.0 flow, b8f6ddd for ECO 1 and the hand-off, RTL 0ccb3b6 with eco/eco1
     - trial of release 1.1.1, twice from clean clones: 1.0 to GDS (equal to release 1.0 from global routing on), ECO 1, sign-off of both, hand-off views; every stage's fingerprint and every view's SHA-256 equal between the two
     - +6.6 (sign-off, extracted; +7.8 on 1.0)
     - 0.00
     - +6.9 (sign-off, FF)
     - 0
     - 0 in every route; sign-off DRC none beyond a stock block's
     - 7,919.7
     - 13-repeatable-trial.rst
   * - 14
     - 4030ad2, RTL 0ccb3b6 with eco/eco1
     - first release run of 1.1.1, one clean clone: 1.0 and ECO 1 to GDS, both sign-offs and both release checks pass, hand-off and its fault targets pass, every stage's fingerprint and every view equal to run 13's trial A; failed the hand-off repeat check on the database file's checksum, so not released
     - +6.6 (sign-off, extracted; +7.8 on 1.0)
     - 0.00
     - +6.9 (sign-off, FF)
     - 0
     - 0 in every route; sign-off DRC none beyond a stock block's
     - 7,919.7
     - 14-release-1.1.1.rst
   * - 15 first
     - 02112ab with the RTL of 8c0b56a
     - release 1.2 trial, RTL with screen and exclusion mended and ECO 1 folded in: GDS, sign-off failed on one flop's clock slew (62.7 ps at TT) and the die area (one row taller than the frozen outline)
     - +9.9 (sign-off, extracted)
     - 0.00
     - +6.1 (sign-off, FF)
     - 0
     - 0 in every route; sign-off DRC none beyond a stock block's
     - 7,958.2
     - 15-release-1.2.rst
   * - 15
     - 8cf44f4 (sign-off at 6f290a9)
     - release 1.2 trial, second build from the floorplan: GDS, SIGNOFF PASS, own checks and hand-off pass; no release run yet
     - +6.8 (sign-off, extracted)
     - 0.00
     - +7.4 (sign-off, FF)
     - 0
     - 0 in every route; sign-off DRC none beyond a stock block's
     - 7,998.6
     - 15-release-1.2.rst
