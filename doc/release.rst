=============================
Compositor slice releases
=============================

``comp_slice`` is the compositor slice of the vector UI GPU: a flat ASAP7 block with six SRAM macros (four ``fakeram_256x128`` color banks and two ``fakeram7_256x32`` clip banks) on a 227.88 x 113.94 um outline, closed at 1,188 MHz (841.7 ps). The top places it four times. The hand-off guide describes the views and the integration notes how to place, power, clock and time the block. Release 1.1 is the current release. Release 1.2, which corrects screen and exclusion, is built and signed off and waits for its release run.


Release 1.2
===========

Release 1.2 corrects two of the separable blend modes. Screen is now (P (-) X) (+) Q and exclusion (P (-) X) (+) (Q (-) X), the W3C Compositing and Blending formulas in premultiplied form. In releases 1.0 and 1.1, P + Q was clipped at 255 before X was taken off, so every screen or exclusion whose P + Q passed 255 in a channel came out too dark (opaque grey 200 screened over grey 200 gave 98 for 243, and exclusion gave 0 for 86). Only those pops change. Every other result, the command set, the ports, the schedule of release 1.1 and its throughput figures are the same.

The block was laid out again by the full flow from the mended RTL, in which ECO 1's change is now part of the sources, so release 1.2 is a new layout and not an ECO on release 1.1's database. The outline, the pins and their order, the supply pins and the floorplan are those of releases 1.0 and 1.1, but every cell, wire and timing figure is new. A top that holds release 1.1 takes every view of release 1.2 in its place, as one set. Release 1.1.1, ECO 1 on the rebuilt database of release 1.0 (run 14), was never released, and release 1.2 takes its place.

Release 1.2 is built and signed off, but not yet released: its views come from run 15, a build in a working checkout, and a release run from a clean clone of the release commit must repeat them bit for bit before you take them. ``signoff run --release`` already passes on run 15's database. Until then release 1.1 is the released version.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - Version
     - 1.2, built and signed off, not released
   * - Commit
     - flow inputs of 8cf44f4, fingerprints and sign-off at 6f290a9 (main)
   * - Run
     - run 15 (runs/15-release-1.2.rst), a build in the working checkout on 8 threads
   * - ``make signoff``
     - SIGNOFF PASS with signoff/comp_slice.toml, 29 checks passed (frozen, antenna, levels and faults not applicable, record written with ``--record``), every own check passed
   * - ``signoff run --release``
     - SIGNOFF PASS with the release bars on run 15's database, 30 checks passed (the record among them), nothing open
   * - ``make handoff``
     - every check passed: pins across the views, stand-alone timing and timing models within 0.001 ps of the block at every port, every setup and hold arc within 1 ps of the derated block, LVS netlist against the GDS; the four fault targets failed on their bad inputs
   * - Release run
     - not run

What changes for a top
----------------------

- Screen (mix mode 2) and exclusion (mix mode 8) give other colours wherever P + Q passes 255 in a channel of a pop. Across the project's generated cases, 0.2% to 3.2% of the tile pixels change, and 0.2% to 0.7% in the three random cases. Every other command and result is that of release 1.1.
- The ports, the outline, the pin positions and their order, the supply pins and the placement grids of the integration notes are unchanged. The abstract (``comp_slice.lef``) has the same bytes as release 1.1's.
- The timing, the clock insertion, the power and the drop are those of a new layout. The integration notes and the hand-off guide give run 15's figures.
- Take every view below again as one set, and check each with ``sha256sum`` and ``stat -c %s`` against its row.

Figures
-------

Every figure is from run 15. Sign-off figures are at its corners: SS (0.63 V, 100 C) for setup, SS, TT and FF for hold, TT for power and IR drop.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Limit
     - Release 1.2
     - Release 1.1
   * - Setup slack, extracted
     - 0 ps at SS
     - +6.8 ps
     - +2.2 ps
   * - Hold slack, extracted
     - 0 ps, 5 ps kept inside the block
     - +23.6 ps SS, +15.7 ps TT, +7.4 ps FF
     - +19.1 ps SS, +12.6 ps TT, +7.0 ps FF
   * - Clock insertion at SS
     - 350 ps to every sink
     - 274.6 to 345.1 ps (flops), 297.4 to 314.1 ps (SRAM clock pins)
     - 267.7 to 319.6 ps (flops), 281.7 to 297.5 ps (SRAM clock pins)
   * - Clock slew, port skew
     - 60 ps, 30 ps
     - 31.9 ps, 26.0 ps
     - 32.6 ps, 25.5 ps
   * - Static IR drop
     - 3% per rail
     - 1.31% VDD, 1.43% VSS
     - 1.31% VDD, 1.43% VSS
   * - DRC
     - no class beyond a stock block's
     - 23,099 markers in the 56 windows drawn, all of 16 stock classes
     - 24,584 markers in the 56 windows drawn, all of the 17 stock classes
   * - LVS, routing
     - clean
     - pass, 0 router violations
     - pass, 0 router violations
   * - Cells, cell area, utilization
     - about 50,000 cells
     - 60,031, 7,998.6 um2, 59.0%
     - 58,817, 7,914.1 um2, 58.7%
   * - SLVT share
     - 35%
     - 12.7%
     - 14.3%
   * - First fill after TILE_START, stream of one-fill full tiles
     - 1 edge; 1.0 pixel per lane per cycle
     - 1 edge, 1.0000
     - 1 edge, 1.0000
   * - Power on the workload
     - reported
     - 64.5 mW
     - 64.2 mW
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 100% lines, 99.5% branches; 90% and 90%
     - 100% lines, 99.8% branches; 90% and 90%

Views
-----

The views were written by ``make handoff`` from run 15's final database (build/flow/final/comp_slice.odb, fingerprint SHA-256 8fe23626ef61e152655434030992aab02f9f38fc37452f7c4c1e096cb30e43cf, the SHA-256 of its DEF), and its manifest (``comp_slice_manifest.txt``, committed as signoff/fingerprints/handoff/comp_slice_manifest.txt) lists them with their size and SHA-256:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - File
     - Bytes
     - SHA-256
   * - ``comp_slice.gds``
     - 77,234,550
     - b5353388b69f5916c4e0ddb6190e4990c24ca91fee73922ce949be8bd6b4c9eb
   * - ``comp_slice.lef``
     - 66,873
     - 71471c57809e2f86f34f2dc770d79b7aa2da27507c39f44d3079c2be4b772808
   * - ``comp_slice.v``
     - 7,027,340
     - e2ff517385f2aa56a2e9f4ae3a2a2c547ccbab942467af905c9d72fae7f5e32a
   * - ``comp_slice_lvs.v``
     - 11,684,657
     - 3589011f39b06282ad676fa5c9f8737e75e184a3470f02c79077e1c04b18017a
   * - ``comp_slice.spef``
     - 88,109,345
     - 0d9da1b6c4f9f9fc1700ffda1876661cbdfa38ec8f506d2e567cb005d2d18ab0
   * - ``comp_slice_scan.txt``
     - 406,438
     - 3405bd074a1578c8eb3f915af9e3ce62aaf2c5537d1776d9ace11bc0fc8c30b8
   * - ``comp_slice_func_ss.lib``
     - 321,912
     - b69fd22aa9a9cdade33974b32b892693298151b74af0b6198a463f83a003eed4
   * - ``comp_slice_func_ss_early.lib``
     - 321,918
     - d8cb247f31bb7e43ac92d802b18b5ba0b67a6a78ec41181110e5be3eaa857980
   * - ``comp_slice_func_ss.sdc``
     - 3,424
     - 89488ce61987a11e49e59ed915f97808fdbeea7e5b83af69d274efcff4e47aae
   * - ``comp_slice_func_ff.lib``
     - 321,373
     - 27338baae9ca5c62b760b93b6d65c01314a7cc273eca8103331bd131216eafe4
   * - ``comp_slice_func_ff_early.lib``
     - 321,379
     - 5467b1bf877ee484bc0a749f92322251871f745d4358f3cca376ee383cdca6fa
   * - ``comp_slice_func_ff.sdc``
     - 3,440
     - e83ffdca0bdcc1512cd86e5abd5f10d3f06ff4d4221a4af72b0da8908039c716
   * - ``comp_slice_shift_ss.lib``
     - 322,394
     - 067e3ed13fa37107356aaaf36ec5460cc1a6fc5bc4014a234f749d4324ac2204
   * - ``comp_slice_shift_ss_early.lib``
     - 322,400
     - 9d55b2dbe28f3ea8d574be22f981e42ef4a25c85eabf67db5ea2e1310b326aeb
   * - ``comp_slice_shift_ss.sdc``
     - 2,517
     - 4f65612e6afac7fffffdf5a2f1912e6c530f9b68d0d1d265aeb731492a81bb85
   * - ``comp_slice_shift_ff.lib``
     - 321,855
     - 24f40f4060094acbb979d25e716a64adcfb8daf09d019288b1e25cec7d2f082c
   * - ``comp_slice_shift_ff_early.lib``
     - 321,861
     - 42b7f2d541d4a3f21a2cd9e6821d38e81b263c8034e78b4fd04afeed3978dca6
   * - ``comp_slice_shift_ff.sdc``
     - 2,531
     - 50c6c99aa6c2c33d1e112ab2b3e53e683feba1cae63b887199eab2530b39df0a

The abstract has the bytes of release 1.1's. Every other view is new. To check a delivery, compare the output of ``sha256sum`` and ``stat -c %s`` of each file with its row.

Open items
----------

signoff/pending holds no row. These are the limits of release 1.2 that you should know:

- Release run. No release run has repeated run 15 from a clean clone. ``signoff run --release`` passed on run 15's database. The flow has repeated every stage from global routing on in earlier builds, but no second build of this RTL and flow exists.
- Clock insertion. The latest flop clock arrives 345.1 ps after ``clk`` at SS, 4.9 ps inside the 350 ps that the rasterizer's and writeback's trees are balanced to. The worst setup paths lose about 40 ps to skew between the lanes' leaves of the H-tree, more than the plan's 30 ps.
- DRC coverage. The sign-off command draws 56 of the die's 276 windows. In those, DRC found 23,099 markers, all in 16 rule classes that stock blocks also break. Three seeded draws of the same GDS (``--seed`` 1 to 3) found nothing else, and the four draws together checked 138 distinct windows. The other 138 have not been checked with the DRC deck.
- Port budgets. The block's constraints count each port budget from the register nearest the mean clock arrival, with its late arrival for setup and its early arrival for hold. At SS the late arrival is 19.0 ps after the mean and the early one 19.0 ps before it (11.4 ps each at FF). Sign-off therefore lets an output arrive up to 19.0 ps later than the specification's budget allows, so writeback is left 321.0 ps of its 340 ps, and it lets an output change 19.0 ps before the mean. In run 15 every output's slack covers the gap (at least 46.8 ps of setup at SS and 53.2 ps of hold at FF), but no check holds a later database to it.
- Timing models. The setup and hold arcs carry the block's OCV, and the model check holds each of them within 1 ps of the derated block. Setup and hold are still single values for a 0 ps input transition.
- SRAM views. The platform's SRAM Liberty has one typical corner, so every SRAM path and the macros' power are estimates.
- No top-level tool has read the views, and no top has placed the block in either orientation.
- Testbench. Under its default arguments, which no listed run uses, three cases fail on the testbench's own bookkeeping (the README lists them), with no tile beat differing from the model.


Release 1.1
===========

Release 1.1 changes the function of release 1.0 by ECO 1: a tile's first command becomes active one edge after its TILE_START, where it took two, and an operation handed to an empty slot while the sequencer can take it goes straight to the sequencer, so PUSH_LAYER and END_TILE leave no bubble. A stream of one-fill full tiles now runs at one pixel per lane per cycle at two lanes (128 cycles a tile, against 130 in release 1.0). The specification and the interface description give both schedules. The timing models now carry the block's own OCV in their setup and hold arcs, so you no longer add the margins that release 1.0 needed.

The ECO was applied as a script to a routed database of release 1.0, with every unchanged cell locked: 1,057 cells of the patched netlist's cones and 24 cells of its repairs were added, 155 released gates were swept, no released cell moved, and 1,913 nets were routed again. Note that the release run rebuilt that database from the 1.0 sources and that the rebuild is not bit for bit the database of the delivered release 1.0 (see Open items). The outline, the pins, their order and the clock tree are unchanged, and a top that holds release 1.0 takes every view of release 1.1 in its place.

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - Version
     - 1.1
   * - Commit
     - 3a2f6f8 (main), RTL frozen at 0ccb3b6 with the patches of eco/eco1
   * - Run
     - run 12 (runs/12-release-1.1.rst), a clean clone into an empty build folder on 8 threads
   * - ``make signoff``, release 1.0
     - SIGNOFF PASS with signoff/comp_slice.toml, 29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable), every own check passed
   * - ``make signoff``, ECO 1
     - SIGNOFF PASS with signoff/comp_slice_eco1.toml, 30 checks passed (antenna, rebuilt, levels and faults not applicable), the [frozen] table, equivalence with the patched RTL and the goals among them; every own check passed
   * - ``signoff run signoff/comp_slice_eco1.toml --release``
     - SIGNOFF PASS with the release bars, 30 checks passed, nothing open
   * - ``make handoff``
     - every check passed: pins across the views, stand-alone timing and timing models within 0.001 ps of the block at every port, every setup and hold arc within 1 ps of the derated block, LVS netlist against the GDS

The run started at commit 95448c4 and ran through two fixes of its own: 95aa426 renewed the names of the [frozen] exceptions for the rebuilt 1.0 database, and 3a2f6f8 added a slew repair to the ECO's repair stage after the first ECO database failed sign-off on slew at SS. The stages that 3a2f6f8 changes were run again in the same build folder, and sign-off, the release check and the hand-off ran at 3a2f6f8. The run record gives the details.

Figures
-------

Every figure is from run 12. Sign-off figures are at its corners: SS (0.63 V, 100 C) for setup, SS, TT and FF for hold, TT for power and IR drop. Release 1.0's figures are from run 10.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Limit
     - Release 1.1
     - Release 1.0
   * - Setup slack, extracted
     - 0 ps at SS
     - +2.2 ps
     - +7.8 ps
   * - Hold slack, extracted
     - 0 ps, 5 ps kept inside the block
     - +19.1 ps SS, +12.6 ps TT, +7.0 ps FF
     - +24.7 ps SS, +14.2 ps TT, +7.4 ps FF
   * - Clock insertion at SS
     - 350 ps to every sink
     - 267.7 to 319.6 ps (flops), 281.7 to 297.5 ps (SRAM clock pins)
     - 263.2 to 318.6 ps (flops), 277.4 to 300.1 ps (SRAM clock pins)
   * - Clock slew, port skew
     - 60 ps, 30 ps
     - 32.6 ps, 25.5 ps
     - 31.9 ps, 25.8 ps
   * - Static IR drop
     - 3% per rail
     - 1.31% VDD, 1.43% VSS
     - 1.32% VDD, 1.44% VSS
   * - DRC
     - no class beyond a stock block's
     - 24,584 markers in the 56 windows drawn, all of the 17 stock classes
     - 23,718 markers in the 56 windows drawn, all of the 17 stock classes
   * - LVS, routing
     - clean
     - pass, 0 router violations
     - pass, 0 router violations
   * - Cells, cell area, utilization
     - about 50,000 cells
     - 58,817, 7,914.1 um2, 58.7%
     - 57,992, 7,828.9 um2, 58.3%
   * - SLVT share
     - 35%
     - 14.3%
     - 13.9%
   * - First fill after TILE_START
     - the next cycle (DR-05), at most 1 edge
     - 1 edge
     - 2 edges
   * - Stream of one-fill full tiles
     - at least 1.0 pixel per lane per cycle
     - 1.0000
     - 0.9846
   * - Power on the workload
     - reported
     - 64.2 mW, on the patched testbench's longer workload
     - 66.1 mW
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 100% lines, 99.8% branches; 90% and 90%
     - 100% lines, 99.7% branches; 90% and 90%
   * - ECO size
     - goals of signoff/comp_slice_eco1.toml
     - 1,081 cells added (at most 1,163), 155 removed (599), 0 moved (0), 1,913 nets rerouted (2,509)
     - not applicable

The first-fill and short-tile figures of release 1.0 are the patched testbench's on the 1.0 RTL.

Views
-----

The views were written by ``make handoff`` from run 12's ECO database (build/eco1/final/comp_slice.odb, SHA-256 52a73d69046bd8470c667e3cf47d2547aea2ea4c73d5e72863b8e095edd66543), and its manifest (``comp_slice_manifest.txt``) lists them with their size and SHA-256:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - File
     - Bytes
     - SHA-256
   * - ``comp_slice.gds``
     - 78,034,642
     - fd3b5b6889db03e520d1114de596271fd74ba770d0b98115bee7070044104a74
   * - ``comp_slice.lef``
     - 66,873
     - 71471c57809e2f86f34f2dc770d79b7aa2da27507c39f44d3079c2be4b772808
   * - ``comp_slice.v``
     - 6,722,114
     - 848018ef6dd200e8b13dc4d08de5a1a6a7a782b08452ac81a3b9c75e4e2e77ff
   * - ``comp_slice_lvs.v``
     - 11,348,812
     - d3658c56a854ff7833af90b1b5b5c5863105751fb2099d169e46a8dcf7486239
   * - ``comp_slice.spef``
     - 90,019,289
     - e300c2537f0e02365ce2e745ec585df7a2f7b5416d731f6a01ee53ac2124bfd8
   * - ``comp_slice_scan.txt``
     - 406,307
     - 4b427129f36b41d86b7ac9a25a00e08012f040c7eda9dce5c38b38b1e1d4c56e
   * - ``comp_slice_func_ss.lib``
     - 322,111
     - 841d21cfcd96bcfb7508e157e127ff38fc58184e2c719f52520afe87d9e7b61d
   * - ``comp_slice_func_ss_early.lib``
     - 322,117
     - 74644a6432fde113b0b6535a4e82886f904f2d1e5a6509c8f1db0d73694c4d3f
   * - ``comp_slice_func_ss.sdc``
     - 3,433
     - aeb5281c01a9338c79392cd27a1079aaaccd0d5a4bf6df6a17232746b18edf9d
   * - ``comp_slice_func_ff.lib``
     - 321,417
     - 43f0bd9a5776e62964bedc44842381583f4282921ab18e3231c8f7f3d37b4a4f
   * - ``comp_slice_func_ff_early.lib``
     - 321,423
     - 11b641a64e27b0031213242ba7f18b90c084abfe63e0aa77ccce8187044eb52b
   * - ``comp_slice_func_ff.sdc``
     - 3,444
     - 14cb797d051b4a313f8b4b51d7d9b5d26abba8417bc8f46b198403bfeb240080
   * - ``comp_slice_shift_ss.lib``
     - 322,593
     - 5cee81ebfe8c6af406a34392c309e847365314bf09a44d350e9b56726244f7d4
   * - ``comp_slice_shift_ss_early.lib``
     - 322,599
     - 95a11084ce4ecc44a24f95a19359005fdeaecccf650a4f9434303b34e03df3be
   * - ``comp_slice_shift_ss.sdc``
     - 2,526
     - 7293b95144794e760f1c0f3ecdf271314c5a3a75985d1f5086a13ac902270218
   * - ``comp_slice_shift_ff.lib``
     - 321,899
     - 5af1462fe99c651731a9940b2ae13fd987acc9843ad296505afa7ccb06d3eb2c
   * - ``comp_slice_shift_ff_early.lib``
     - 321,905
     - 02100991216f619af93a009985fb728bf2052d0fce35b9dff893eaa8cdcf19d0
   * - ``comp_slice_shift_ff.sdc``
     - 2,535
     - 059f1fd32708b7dc13b2d2fe110c335711640d7a74a4bc642a9fcfa607b380c2

Every view differs from release 1.0's. The abstract keeps the pins, the supply pins and the size of release 1.0's, and only its blockage rectangles differ: they start at y = 0.037 um, where release 1.0's start at 0.085 um, since the abstract takes their extent from the routed shapes. The scan description keeps the chains, their lengths and their order, and gives other buffer counts. To check a delivery, compare the output of ``sha256sum`` and ``stat -c %s`` of each file with its row.

Open items
----------

signoff/pending holds no row, and the release check found nothing open. These are the limits of release 1.1 that you should know, besides those of release 1.0 below that still stand (the clock tree, SRAM views, drop share, port budgets and the dates in the SPEF and the GDS):

- Base database. The post-CTS stage does not repeat bit for bit at 8 threads. In run 12 it flipped four hold buffers, the global route and its repairs then differed, and the rebuilt 1.0 database differs from run 10's in 790 of its cells (689 of the rebuild's) and in its routing. Both sign off, but release 1.1 is ECO 1 on that rebuild, not on the database of the delivered release 1.0, so its views differ from 1.0's far beyond the ECO's cells. Outline, pins, their order and the clock tree are those of 1.0, and the views must be taken as one set. This rebuild cannot be made again. The flow was fixed after this release (run 13), and it now rebuilds release 1.0's own database, on which ECO 1 is to be released again as 1.1.1. The first release run of 1.1.1 (run 14) repeated the trial build in every stage's fingerprint and every view and passed both sign-offs and both release checks, but failed the hand-off's repeat check on the checksum of the database file, which does not repeat. The check now compares the database's fingerprint, and 1.1.1 is released only after a release run that passes every step.
- Rebuilding 1.1. signoff/comp_slice_eco1.toml names the swept gates, among them one repair buffer (``rebuffer9018``), as they are in run 12's rebuild of 1.0. Another rebuild can give the released cones other repair buffers, and the frozen check then fails until the names are taken from the ECO stage's "swept" lines. ``make signoff`` from a clean checkout therefore repeats release 1.1 only while the post-CTS stage repeats run 12's result.
- Setup margin. The worst setup path is released logic from ``u_bank_seq.pipe_group[1]``, whose register also drives a new load, with +2.2 ps at SS. The ECO may change only its own cells and buffers, so it does not repair released paths.
- DRC coverage. The sign-off draw reached 14 of the 42 windows that hold ECO cells; three seeded draws of the same GDS (``--seed`` 1 to 3) passed and bring that to 37. The five windows left, (1,6), (1,7), (1,8), (6,5) and (9,6) counted as column and row from the lower left corner, hold 47 of the 1,081 added cells and have not been checked with the DRC deck. The other windows of the 1.1 GDS were checked only where these four draws reached them, since the twelve further draws of release 1.0 read run 10's GDS.
- Timing models. The setup and hold arcs carry the block's OCV, and the model check holds each of them within 1 ps of the derated block. Setup and hold are still single values for a 0 ps input transition.
- No top-level tool has read the views, and no top has placed the block in either orientation.
- Flow. The ECO's detailed routes take 20 to 30 minutes each, because the router works over the whole block for a few hundred nets. The ECO stage's retry after DRT-1231 has never been needed in a run. make's ECO targets cannot run side by side, since they share the content stamp of the patched sources.


Release 1.0
===========

Release 1.0 is the first release, a block of 57,992 cells.

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - Version
     - 1.0
   * - Commit
     - 051fc62 (main), RTL frozen at 0ccb3b6
   * - Run
     - run 10 (runs/10-release.rst), a clean clone into an empty build folder on 8 threads
   * - ``make signoff``
     - SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable), every own check passed
   * - ``signoff run --release``
     - SIGNOFF PASS with the release bars, 29 checks passed, nothing open
   * - ``make handoff``
     - every check passed: pins across the views, stand-alone timing and timing models within 0.001 ps of the block at every port, LVS netlist against the GDS

The run started at commit 142772c and was fast-forwarded to 051fc62 during detailed routing. No file that a flow stage reads differs between the two, so the databases are those of 051fc62, and sign-off, the hand-off views and the release check ran at 051fc62. The run record gives the details and compares every figure with run 09, the closure run, whose sign-off figures it repeats exactly.


Figures
-------

Every figure is from run 10. Sign-off figures are at its corners: SS (0.63 V, 100 C) for setup, SS, TT and FF for hold, TT for power and IR drop.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Release 1.0
   * - Setup slack, extracted
     - 0 ps at SS
     - +7.8 ps
   * - Hold slack, extracted
     - 0 ps, 5 ps kept inside the block
     - +24.7 ps SS, +14.2 ps TT, +7.4 ps FF
   * - Clock insertion at SS
     - 350 ps to every sink
     - 263.2 to 318.6 ps (flops), 277.4 to 300.1 ps (SRAM clock pins)
   * - Clock slew, port skew
     - 60 ps, 30 ps
     - 31.9 ps, 25.8 ps
   * - Static IR drop
     - 3% per rail
     - 1.32% VDD, 1.44% VSS
   * - DRC
     - no class beyond a stock block's
     - 23,718 markers in the 56 windows drawn, all of the 17 stock classes
   * - LVS, routing
     - clean
     - pass, 0 router violations
   * - Cells, cell area, utilization
     - about 50,000 cells
     - 57,992, 7,828.9 um2, 58.3%
   * - SLVT share
     - 35%
     - 13.9%
   * - Power on the workload
     - reported
     - 66.1 mW (51.7 mW from Liberty and 14.4 mW of the specification's macro power)
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 100% lines, 99.7% branches; 90% and 90%


Views
-----

The views were written by ``make handoff`` from run 10's final database, and its manifest (``comp_slice_manifest.txt``) lists them with their size and SHA-256:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - File
     - Bytes
     - SHA-256
   * - ``comp_slice.gds``
     - 75,638,746
     - 371f84f3835351f0cb4de978f2a0d6e6a5a53e6bd034bb95f2fbef57aa00addc
   * - ``comp_slice.lef``
     - 66,873
     - 4230b14ef0a06c91b5e72e2732cafe7499c4f4ed74835d303f8329add7c9209f
   * - ``comp_slice.v``
     - 6,619,621
     - 790c236f5c17001b3c537d76f12519037888c2b8a1c1399876d0e46cf9eb6f03
   * - ``comp_slice_lvs.v``
     - 11,240,957
     - 29538e7d26fb9eae1ac338204068cb6541c0a2ee9fa2a85d0c840b4201923a59
   * - ``comp_slice.spef``
     - 85,848,339
     - 467dfc28996e52dacdce0464ae4452cbfb8c3a5c6506e8354a6644d533098b97
   * - ``comp_slice_scan.txt``
     - 406,307
     - 1b1f26db88bdeee135bccf152e2fd5b3ddf408eb3b125faae9047e2c8c594ea5
   * - ``comp_slice_func_ss.lib``
     - 322,186
     - 8ea87c70434c36f8ae300cdb7d3b7703ab81b1be334dca13b422b6d268a5d543
   * - ``comp_slice_func_ss_early.lib``
     - 322,192
     - 59ed9a6572405b6440a24434d01bbb2c89386641023b26a172160caa3360b6c1
   * - ``comp_slice_func_ss.sdc``
     - 3,429
     - 2d47187c640548d562a880d4bf582c3a1ee0345543e210b45bcf4f7569438654
   * - ``comp_slice_func_ff.lib``
     - 321,339
     - a13eda4cd831775354c5fc8c75ef4498bb37b72232859c65b34bf951ead3c27b
   * - ``comp_slice_func_ff_early.lib``
     - 321,345
     - b4175fc9d3881948a6fc9785375d69c0b7923cff5fb525bbbf52afe6820fc3d4
   * - ``comp_slice_func_ff.sdc``
     - 3,435
     - ed6635d14f123199c0fe0f1b242c66ed903630dcdbd13db4bfe8280452ed07ff
   * - ``comp_slice_shift_ss.lib``
     - 322,668
     - 3c6ec83c2d69eeb7d11bebea9cf6dd9cd23d2baec02675e33f143d5fb11f17aa
   * - ``comp_slice_shift_ss_early.lib``
     - 322,674
     - fed66c50cf11cfe3803fedeb42ad55e178c8e80b3e1daf8785e3d5ab1a6532dd
   * - ``comp_slice_shift_ss.sdc``
     - 2,522
     - ec5b6742c6529d242daa1acc1fd06891c7776735de02afbb6d87add1f541b0ff
   * - ``comp_slice_shift_ff.lib``
     - 321,821
     - b7cf24b6a5330d1dfc033e7adf9a56c0118bbb7ca07f42cbec6130b2f3f488cd
   * - ``comp_slice_shift_ff_early.lib``
     - 321,827
     - 23d87d9c7abae1d25b59a08657dc44bb69d8432340c24143f6504fac98d8839d
   * - ``comp_slice_shift_ff.sdc``
     - 2,526
     - e9bb232645d68f4e22b320791903a60621104d3ca86e08e3c2955b612ca2eedc

The database they were written from (build/flow/final/comp_slice.odb of run 10) has the SHA-256 2ab670bcc087f621b6cd266817a738ad46f6d6b89e9f47772986e964392b1776. To check a delivery, compare the output of ``sha256sum`` and ``stat -c %s`` of each file with its row.


Open items
----------

signoff/pending holds no row, and the release check found nothing open. These are the limits of the release that you should know:

- Clock tree. The block uses OpenROAD's H-tree, not the plan's M6 trunk with M7 drops (the specification, section Clock tree, gives the reason). The ten worst setup paths start at one register of lane 1 that sits on a late leaf of the lane's gated subtree, and each loses about 44 ps to skew, more than the plan's 30 ps term. They still meet with +7.8 ps.
- DRC coverage. The sign-off command draws 56 of the die's 276 windows. In those, DRC found 23,718 markers, all in the 17 rule classes that stock blocks also break. Twelve further draws of the same GDS (``--seed`` 1 to 12) found nothing else, and together the thirteen draws checked 186 distinct windows. The other 90 windows have not been checked with the DRC deck.
- First fill. A tile's first fill issues two edges after its TILE_START, where DR-05 of the design review asks for the next cycle. The testbench checks the stated cycles plus two.
- No top-level tool has read the views. The abstract, the models, the SDCs and the LVS netlist have been read back only by the project's own checks in OpenROAD and KLayout. No top has been placed, routed, timed or run through LVS with them, so the placement grid of each orientation in the integration notes is derived from the abstract and untested.
- Timing models. Setup and hold are single values for a 0 ps input transition, and the setup and hold arcs leave out the block's own OCV, up to 30.1 ps of setup and 20.5 ps of hold at SS and 18.8 ps and 13.0 ps at FF in ``func`` (150.7 ps and 109.7 ps of setup on ``scan_en`` in ``shift``). You add the hand-off guide's figure for each input group as margin on your paths into the block. Release 1.1's models will carry the OCV in their setup and hold arcs.
- Port budgets. The block's constraints count each port budget from the register nearest the mean clock arrival, with its late arrival for setup and its early arrival for hold. At SS the late arrival is 20.2 ps after the mean and the early one 20.1 ps before it (12.6 ps and 12.5 ps at FF). Sign-off therefore lets an output arrive up to 20.2 ps later than the specification's budget allows, so writeback is left 319.8 ps of its 340 ps, and it lets an output change 20.1 ps before the mean. In run 10 every output's slack covers the gap (at least 75.9 ps of setup at SS and 54.3 ps of hold at FF), but no check holds a later database to it. The integration notes give the figures for each output.
- SRAM views. The platform's SRAM Liberty has one typical corner, derated by 10% at SS and FF, and charges every clock edge the same energy, so every SRAM path and the macros' power are estimates.
- Drop share. The 1.56% of the drop limit left to the top comes from the sign-off drop, which counts the macros at their Liberty power plus the specification's. OpenROAD estimates 0.98% and 1.07% at the Liberty power alone.
- Repeatability of files. The SPEF carries the date of its extraction and the GDS the date of its writing, so their SHA-256 change with every run of the same commit, while their content does not.
- Flow. The post-CTS stage does not repeat bit for bit at 8 threads (two hold buffers were flipped between runs 09 and 10), although every database from global routing on was the same. The ECO's retry after DRT-1231 has never been needed in a run. An ECO round with rerouting takes about 26 minutes. The hand-off SDCs are not written again when the sign-off command's sdc.tcl changes. Since run 13 the flow rebuilds this release's databases from global routing on, and its GDS with the dates cleared, bit for bit; the post-CTS database differs from run 10's in the orientation of ``hold5790``.


Corrections after release
-------------------------

The views are unchanged. After they went to the top, these statements of the 1.0 documents were corrected:

- The hand-off guide advised covering the OCV that the models' setup and hold arcs leave out with a ``-cell_check`` derate on the model. Most of those setup times are negative, so a late check derate loosens the check instead of adding margin. The advice is withdrawn, and the guide's figures are margins that you add on your paths into the block.
- The integration notes allowed R0 or MX without a condition. In MX the M4 pins sit 12 nm off the track grid that holds an R0 instance's pins, so the notes now give the placement grid of each orientation.
- The reference register's arrivals, the mean arrival at FF, the models' clock tree paths, the least output hold slack and the ``tile_valid`` arrivals are now quoted from run 10's logs and reports in its run record. No figure changed.
- The port budgets' gap was added to the open items above and to the README.
- The hand-off guide put every input on the west edge and every output on the east edge, while ``cmd_ready`` and ``pix_ready`` are outputs on the west edge and ``tile_ready`` an input on the east edge. The integration notes named run 10 as the closure run, which is run 09, and the closure run's record called ``u_clip_p0`` the odd clip bank, which holds the even groups.
