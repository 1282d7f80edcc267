===============================
Compositor slice release 1.0
===============================

``comp_slice`` 1.0 is the first release of the compositor slice of the vector UI GPU: a flat ASAP7 block of 57,992 cells and six SRAM macros (four ``fakeram_256x128`` color banks and two ``fakeram7_256x32`` clip banks) on a 227.88 x 113.94 um outline, closed at 1,188 MHz (841.7 ps). The top places it four times. The hand-off guide describes the views and the integration notes how to place, power, clock and time the block.


Release
=======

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
=======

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
=====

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
==========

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
- Flow. The post-CTS stage does not repeat bit for bit at 8 threads (two hold buffers were flipped between runs 09 and 10), although every database from global routing on was the same. The ECO's retry after DRT-1231 has never been needed in a run. An ECO round with rerouting takes about 26 minutes. The hand-off SDCs are not written again when the sign-off command's sdc.tcl changes.


Corrections after release
=========================

The views are unchanged. After they went to the top, these statements of the 1.0 documents were corrected:

- The hand-off guide advised covering the OCV that the models' setup and hold arcs leave out with a ``-cell_check`` derate on the model. Most of those setup times are negative, so a late check derate loosens the check instead of adding margin. The advice is withdrawn, and the guide's figures are margins that you add on your paths into the block.
- The integration notes allowed R0 or MX without a condition. In MX the M4 pins sit 12 nm off the track grid that holds an R0 instance's pins, so the notes now give the placement grid of each orientation.
- The reference register's arrivals, the mean arrival at FF, the models' clock tree paths, the least output hold slack and the ``tile_valid`` arrivals are now quoted from run 10's logs and reports in its run record. No figure changed.
- The port budgets' gap was added to the open items above and to the README.
- The hand-off guide put every input on the west edge and every output on the east edge, while ``cmd_ready`` and ``pix_ready`` are outputs on the west edge and ``tile_ready`` an input on the east edge. The integration notes named run 10 as the closure run, which is run 09, and the closure run's record called ``u_clip_p0`` the odd clip bank, which holds the even groups.
