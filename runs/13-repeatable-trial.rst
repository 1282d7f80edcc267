Repeatable build trial
======================

This run made the flow repeat bit for bit and built it twice from clean clones, to give the fingerprints that the release run of 1.1.1 must repeat. Trial A and trial B are two clones of main in empty build folders of different names, run side by side on 8 threads each. They are trials, not the release run. Both ran ``make gds`` at a58fa6b. Before their ECO stages the clones were fast-forwarded to b8f6ddd, which changes only the ECO's scripts and make rules, the hand-off's make rules and scripts that no stage reads. Trial A's 1.0 fingerprints were then copied into both clones' signoff/fingerprints/flow, so that each ECO stage checked its start database against them, and the renewed [frozen] exceptions were copied in before the ECO's sign-off. In trial A, the steps of ``make signoff`` were run one at a time (``signoff-tool``, ``signoff-own``, then the ECO's) so that the 1.0 sign-off could run beside the ECO stages, with the sign-off command on 4 threads. Trial A's fingerprints, exceptions and views' SHA-256 are committed, and trial B repeats them.

.. image:: 13-repeatable-trial.png

The picture is written from trial A's ECO database by flow/scripts/picture.py, with the ECO's cells named ``eco1_*`` in magenta.

Cause
-----

Two runs of the post-CTS stage from run 12's ``cts.odb``, on 8 threads in separate folders, wrote byte-identical databases after their repairs and legalization (SHA-256 6e14d5ac... for both), and differed only after ``optimize_mirroring``:

.. code-block:: text

    first run:   [INFO DPL-0020] Mirrored 22401 instances   HPWL after 301147.8 u
    second run:  [INFO DPL-0020] Mirrored 22403 instances   HPWL after 301148.4 u

    <     - hold5790 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 8910 ) S ;
    >     - hold5790 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 8910 ) FS ;
    <     - hold6188 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2268 32670 ) FS ;
    >     - hold6188 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2268 32670 ) S ;
    <     - hold6190 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2268 33750 ) FS ;
    >     - hold6190 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2268 33750 ) S ;
    <     - hold8746 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 153738 87480 ) N ;
    >     - hold8746 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 153738 87480 ) FN ;

These are the four hold buffers that run 12 flipped against run 10. Every instance's master and place was equal, and only these orientations differed. ``optimize_mirroring`` alone, on the legalized database read from disk, gave the same result in eleven runs: four on 1 thread, four on 8 threads and three with address randomization switched off (``setarch -R``), all with 22,403 cells mirrored and one DEF. The command's result therefore depends on the state of the process, not on the database alone. The reading that fits every run is that it visits the cells in an order set by their addresses in memory, which a fresh read lays out in the database's order and which the repairs of the same session, on 8 threads, leave different from run to run. OpenROAD's source was not read to confirm it.

Fix and its cost
----------------

The place and post-CTS stages now end with their legalized database, and flow/scripts/mirror.tcl reads it from disk in a session of its own, runs ``optimize_mirroring``, connects the supplies and checks the placement. The reports of both stages moved into sessions of their own (flow/scripts/place_report.tcl, postcts_report.tcl). Three runs of the fixed post-CTS stage from run 12's ``cts.odb`` gave one fingerprint, and so did both trials.

On the placed database the fix costs nothing: trial A's placed database has run 12's fingerprint, with 20,280 cells mirrored, 291,113.6 um of HPWL and +9.90 ps of setup at SS, as in run 12. After the tree, the fixed stage mirrors 22,403 cells to 301,148.4 um against run 12's 22,402 cells and 301,147.8 um (0.6 um more), and its report gives run 12's figures (setup -10.64 ps, hold -6.50 ps, both with placement parasitics).

Every stage now writes a fingerprint of its database (flow/scripts/fingerprint.sh): the SHA-256 of the DEF that OpenROAD writes from it, which holds no date, with the count and SHA-256 of each DEF section. The GDS and the hand-off SPEF are written without dates.

Repeat
------

Trial B's fingerprint equals trial A's at every stage, from synthesis through the GDS of 1.0 and through ECO 1's stages (table below). The databases themselves are byte-identical too, except ``grt.odb``, whose bytes differ with equal fingerprints (found after this record was first written), so the hand-off manifest's database checksum repeated. The release run's databases differ in bytes from the global-route stage on (runs/14-release-1.1.1.rst). Both trials ran in build folders of different names, which showed one more fault: Yosys wrote the path of the ECO's patched sources through the build folder's real place into every ``src`` attribute, so the two ECO netlists differed. The ECO's synthesis rule now names the copy ``eco1/src`` (b8f6ddd), and both netlists then had one checksum, which run 12's netlist also has once renamed.

Against the earlier runs, the trials' databases equal run 12's up to the clock tree and differ from the post-CTS stage on. They equal run 10's at every stage but the post-CTS one, where run 10's database has ``hold5790`` mirrored the other way; from global routing on the difference is gone, and run 10's GDS with its dates cleared has trial A's bytes. The fixed flow therefore rebuilds the database of release 1.0 as delivered.

.. list-table::
   :header-rows: 1
   :widths: 16 22 11 10 10 17 14

   * - Stage
     - Trial A (SHA-256, first 16 digits)
     - Components
     - Nets
     - Trial B
     - Run 10
     - Run 12
   * - 1.0 synth
     - ``b21933f9ff652c76``
     - netlist or stream
     - netlist or stream
     - equal
     - equal
     - equal
   * - 1.0 floorplan
     - ``41178783e18ae2cc``
     - 59318
     - 55338
     - equal
     - equal
     - equal
   * - 1.0 pdn
     - ``184d3d7149a4135c``
     - 59318
     - 55338
     - equal
     - equal
     - equal
   * - 1.0 scan
     - ``fae7b8b07dde4d1f``
     - 59318
     - 55338
     - equal
     - equal
     - equal
   * - 1.0 slices
     - ``053b2a716a0dfe9b``
     - 59318
     - 55338
     - equal
     - equal
     - equal
   * - 1.0 gpl
     - ``6123a65861959ad0``
     - 58064
     - 54084
     - equal
     - equal
     - equal
   * - 1.0 place
     - ``924e2c805c0e6886``
     - 58619
     - 54639
     - equal
     - equal
     - equal
   * - 1.0 cts
     - ``d5fb28929a5894f4``
     - 59086
     - 55064
     - equal
     - equal
     - equal
   * - 1.0 postcts
     - ``159a26fe7990e2c0``
     - 62282
     - 58260
     - equal
     - differs
     - differs
   * - 1.0 grt
     - ``eda05b5db1edea50``
     - 62770
     - 58748
     - equal
     - equal
     - differs
   * - 1.0 drt
     - ``eaf5ef35b015e6ae``
     - 62770
     - 58748
     - equal
     - equal
     - differs
   * - 1.0 eco
     - ``55bed758285133c6``
     - 62802
     - 58780
     - equal
     - equal
     - differs
   * - 1.0 final
     - ``47ddcb19b2193b69``
     - 140320
     - 58780
     - equal
     - equal
     - differs
   * - 1.0 gds
     - ``b05069bebcec6f07``
     - netlist or stream
     - netlist or stream
     - equal
     - equal, dates cleared
     - differs (dated)
   * - ECO 1 synth
     - ``6ce1da9e74b7735b``
     - netlist or stream
     - netlist or stream
     - equal
     - no ECO
     - equal once renamed
   * - ECO 1 eco_route
     - ``5ae824238d6eb151``
     - 63727
     - 59705
     - equal
     - no ECO
     - other base
   * - ECO 1 eco_repair
     - ``7b55248631638e66``
     - 139900
     - 59709
     - equal
     - no ECO
     - other base
   * - ECO 1 eco
     - ``25b85106f9e7e574``
     - 139900
     - 59709
     - equal
     - no ECO
     - other base
   * - ECO 1 final
     - ``e0626f57bfc80043``
     - 141436
     - 59709
     - equal
     - no ECO
     - other base
   * - ECO 1 gds
     - ``f14be26b16c10cef``
     - netlist or stream
     - netlist or stream
     - equal
     - no ECO
     - other base

The post-CTS stage of run 10 and run 12 differs from the trials' in the orientation of one and four hold buffers. The GDS of runs 10 and 12 carry dates, and run 10's is compared with its dates cleared by flow/scripts/gds_clear_dates.py. The ECO stages of run 12 started from another base.

Before it touches anything, the ECO stage fingerprints its start database and compares it with the committed release database. Run on run 12's rebuild of 1.0 (``make eco1-start-check`` with that build folder), it stopped and named the post-CTS stage:

.. code-block:: text

    eco1: ERROR the start database .../release11_build/flow/final/comp_slice.odb is not the committed release database
    fingerprint: first stage that differs: postcts (equal before it: synth floorplan pdn scan slices gpl place cts)
    fingerprint:   committed sha256 159a26fe7990e2c03cf78d84f082814060893d5db0aa70b7435739bcbddcce57
    fingerprint:   built     sha256 6b37d75840a68435d5b6d2834553e9ad87e13fe7ff259e0a82e297294b842eee
    make: *** [eco/eco1/eco1.mk:89: eco1-start-check] Error 1

In both trials the same check passed on their own 1.0 database:

.. code-block:: text

    eco1: the start database build/flow/final/comp_slice.odb is the committed release database

Released paths under the ECO
----------------------------

In run 12 the ECO's new load on ``u_bank_seq.pipe_group[1]`` took a released path to ``u_bank_seq.lane_input[0].color_bit_q`` from +7.1 to +2.2 ps at SS by sign-off. Read with the flow's own timing on run 12's databases, the register's output went from 4 loads and 3.0 fF to 5 loads and 3.9 fF (the fifth is the buffer that the repair stage gave the new loads), its delay from 78.2 to 83.9 ps and the next inverter's from 24.7 to 26.9 ps, and the path lost 8.9 ps (11.1 to 2.2 ps). The register is a scan flop whose only output is QN, the weakest output on the path, and every new load sits on it.

The ECO stage now records the worst released setup slack from each of the 433 registers that the patch reads, on the start database with its extraction (flow/scripts/eco_released_slack.tcl), and the repair stage compares it with the routed patch. On run 12's patch, 415 registers lost more than the ECO's 5 ps margin at this point, where the new loads still hang on the registers' outputs directly, and four of them ended below the flow's 10 ps setup margin:

.. code-block:: text

    eco_repair: released paths from u_bank_seq.act_group\[1\]$_DFF_P_ lose 34.6 ps (37.1 ps before the ECO, 2.5 ps now)
    eco_repair: released paths from u_bank_seq.act_type\[1\]$_DFFE_PP_ lose 44.1 ps (50.0 ps before the ECO, 6.0 ps now)
    eco_repair: released paths from u_bank_seq.pipe_group\[0\]$_DFF_P_ lose 10.9 ps (20.0 ps before the ECO, 9.1 ps now)
    eco_repair: released paths from u_bank_seq.pipe_group\[1\]$_DFF_P_ lose 38.5 ps (11.1 ps before the ECO, -27.4 ps now)
    eco_repair: 4 registers whose released paths lose more than 5 ps and end below 10 ps, 411 more that lose as much and keep 10 ps

The repair at the cause would take the new loads off the register's output. A first version moved them to a buffer or inverter on the strongest of the register's own buffers (``pipe_group[1]`` has a BUFx10 behind its output). The new paths then started behind the buffer tree and failed by 63.3 ps, and the resizer stopped on the released net that it would have had to buffer:

.. code-block:: text

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -63.286 |   -18812.7 |    -2289.0 |     53 | u_bank_seq.act_level\[2\]$_DFFE_PP_/D
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net9367

The register itself may not be resized, because the [frozen] table holds every released cell. The repair stage therefore gives the new loads of each such register one buffer beside it, which leaves a single BUFx2 input on the register's output. Run again on run 12's patch, it gave the four registers a buffer each, routed clean, and the swap step read +2.2 ps at SS, the same as run 12. What remains is that one input and the rerouted wire to it, and the new logic must read the register. These passes on run 12's patch ran the repair stage alone in a scratch folder on 4 threads, from run 12's kept ECO-stage database.

ECO 1 on the release database
------------------------------

Because the fixed flow rebuilds run 10's database, ECO 1 ran on the database of release 1.0 as delivered, as run 11's trial did, and not on run 12's rebuild. The patched netlist and its cones are those of run 12 (1,057 cells for 54 register inputs). The ECO stage swept 156 gates, the same ones as in run 11, so the [frozen] exceptions go back to run 11's names (``hold9178``, ``place2597``, ``place2598``, ``rebuffer9014``), and flow/scripts/eco_cone_count.tcl counts 599 cells in the released cones, so the bounds on cells added, removed and moved and nets rerouted stand as derived. On this base ``pipe_group[1]`` has 18.5 ps of released slack before the ECO, against 11.1 ps on run 12's.

.. code-block:: text

    eco1: the start database build/flow/final/comp_slice.odb is the committed release database
    eco: patch has 1057 cells and 54 register inputs
    eco: 1057 cells added, 156 cells swept
    eco: placed: setup -179.3 ps at SS, hold 1.2 ps at SS and -46.7 ps at FF
    eco: repaired: setup 13.6 ps at SS, hold 1.2 ps at SS and -46.7 ps at FF
    eco: 1570 nets rerouted
    eco: 0 routing violations left in eco_violations.rpt
    eco_released_slack: 433 registers read by the patch, 431 with released paths, written to build/eco1/released_slack.tcl
    eco_repair: routed and extracted: setup -25.8 ps at SS, hold 22.3 ps at SS and 6.9 ps at FF
    eco_repair: released paths from u_bank_seq.act_group\[1\]$_DFF_P_ lose 38.9 ps (43.0 ps before the ECO, 4.1 ps now)
    eco_repair: released paths from u_bank_seq.act_type\[1\]$_DFFE_PP_ lose 46.5 ps (56.5 ps before the ECO, 9.9 ps now)
    eco_repair: released paths from u_bank_seq.pipe_group\[1\]$_DFF_P_ lose 44.3 ps (18.5 ps before the ECO, -25.8 ps now)
    eco_repair: 3 registers whose released paths lose more than 5 ps and end below 10 ps, 418 more that lose as much and keep 10 ps
    eco_repair: u_bank_seq.act_group\[1\]$_DFF_P_ gives its 5 new loads to eco1_leaf_1 beside it
    eco_repair: u_bank_seq.act_type\[1\]$_DFFE_PP_ gives its 4 new loads to eco1_leaf_2 beside it
    eco_repair: u_bank_seq.pipe_group\[1\]$_DFF_P_ gives its 1 new loads to eco1_leaf_3 beside it
    eco_repair: 4 cells added or resized
    eco_repair: 8 nets rerouted
    eco_repair: 0 routing violations left in eco_repair_violations.rpt
    eco_vt: pass 1, worst setup -5.4 ps at SS
    eco_vt: eco1_325 XOR2x2_ASAP7_75t_R -> XOR2x2_ASAP7_75t_SL
    eco_vt: eco1_404 OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_SL
    eco_vt: 2 cells swapped; setup 6.6 ps at SS, hold 22.3 ps at SS and 6.9 ps at FF, 0 slew, capacitance or fanout violations

The released path from ``pipe_group[1]`` to ``lane_input[0].color_bit_q``, read with the flow's own timing at SS without the sign-off OCV, went from 18.5 ps on the release database to 10.7 ps on the ECO database. The register's output went from 4 loads and 2.9 fF to 5 loads and 3.7 fF, and its delay from 77.6 to 82.5 ps. The loss of 7.8 ps is more than the ECO's 5 ps margin. It comes from the one buffer input, and its wire, that the new logic needs on that output, which cannot be taken off (see Released paths under the ECO), so it stands.

Sign-off
--------

In trial A the 1.0 sign-off (``make signoff-tool`` on 4 threads, beside the ECO stages) gave SIGNOFF PASS with 29 checks passed, ``rebuilt`` 14 of 14 against the committed fingerprints and ``record`` 16 of 16, and every own check passed. Its figures are run 10's to the last digit (setup +7.8 ps at SS, hold +7.4 ps at FF, 66.1 mW, 23,718 stock-class markers). The ECO's sign-off, its own checks, both hand-offs, the layout picture and three seeded DRC draws then ran side by side in the two build folders, as separate make processes:

.. code-block:: text

    PASS  rebuilt      20 of 20 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 435 s
            note: placement: frozen.except allows 156 changes
            note: logic: frozen.except allows 54 changes
    PASS  slack        36 of 36 items passed, 291 s
    PASS  drc          3 of 3 items passed, 1206 s
            note: 24558 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS comp_slice_eco1: 30 passed; not applicable: lock, antenna, levels, faults

The goals read 1 edge from TILE_START to the first fill, 1.0000 pixel per lane per cycle on one-fill tiles, 1,085 cells added (at most 1,163), 156 removed (at most 599), none moved and 1,886 nets rerouted (at most 2,509). Every own check passed on the ECO database: scan shift through all 24 chains, 29 known control outputs after reset, 2,680 slice registers in their regions, the floorplan check, insertion of 267.9 to 320.7 ps at the flops and 281.7 to 302.4 ps at the SRAM clock pins, and 14.3% SLVT. The worst setup path at sign-off is a lane path of release 1.0 (``lanes[1].u_lane.e1_word_c3[2]``, +6.6 ps, +7.8 ps in 1.0), and the path from ``pipe_group[1]`` is among the five that the report lists, at +10.7 ps (run 12: +2.2 ps, its worst).

Hand-off
--------

``make handoff`` ran in both trials on their ECO databases and passed every check: pins across the views, stand-alone timing (every port within 0.001 ps of the block), the models (every output and every setup and hold check within 1 ps of the derated block, nothing of the OCV left out) and the LVS netlist (102,984 instances equal the layout's by cell). The two manifests are equal line for line, the GDS and SPEF included, and trial A's is committed as signoff/fingerprints/handoff/comp_slice_manifest.txt, which ``make handoff-repeat-check`` compares:

.. code-block:: text

    # Written by make handoff (flow/handoff.mk) from comp_slice.odb, SHA-256 74edb0285cd5e584a298983cb031c00e7300bc5dc86f906836da0b3ebbded0c6
    comp_slice.gds                 77974454  f14be26b16c10cef2f73966ea4f9ecd7420e287a6572d2238f49b0bc5179bf8a
    comp_slice.spef                89857261  d396cad6c635b27fe0a39314a24c7530d15dd8b7123cd8a5e638553be0aa47a6
    comp_slice_func_ss.lib           322102  6c3cf9d595e53569c6efa8ce1475b3151ded68801ea3fcb664e3642eee8403aa

The hand-off's fault targets then ran on trial A's views, and each check failed on its bad input as it must:

.. code-block:: text

    handoff-check-fault: the timing check failed as expected: FAIL: cmd_ready setup/hold slack 58.625/187.832 ps against 63.625/187.832 ps
    handoff-lvs-fault: comp_slice.v failed as expected: check_lvs_netlist: FAIL: no supply port VDD
    handoff-models-fault: the model check failed as expected: FAIL: scan_out[11] fall min: model 410.247 ps, block 392.199 ps
    handoff-ocv-fault: the model check failed as expected: FAIL: cmd_valid setup rise: model -83.136 ps, derated block -78.136 ps

Against runs 10 and 12
----------------------

Sign-off figures of the ECO database of trial A against release 1.0 (run 10, whose figures trial A's 1.0 sign-off repeats) and release 1.1 (run 12). Setup is at SS, hold at SS and FF, IR drop and power at TT.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Run 10, release 1.0
     - Run 12, release 1.1
     - Run 13, trial A, ECO 1
   * - Setup slack
     - +7.8 ps
     - +2.2 ps
     - +6.6 ps
   * - Hold slack, SS and FF
     - +24.7 and +7.4 ps
     - +19.1 and +7.0 ps
     - +22.3 and +6.9 ps
   * - Static IR drop, VDD and VSS
     - 1.32% and 1.44%
     - 1.31% and 1.43%
     - 1.31% and 1.43%
   * - DRC in the sign-off draw
     - 23,718 markers in 17 stock classes
     - 24,584 markers in 17 stock classes
     - 24,558 markers in 17 stock classes
   * - Power
     - 66.1 mW (1.0 workload)
     - 64.2 mW
     - 64.2 mW
   * - Placed cells, SLVT share
     - 57,992, 13.9%
     - 58,817, 14.3%
     - 58,921, 14.3%
   * - First fill after TILE_START
     - 2 edges
     - 1 edge
     - 1 edge
   * - One-fill full tiles
     - 0.9846 pixel per lane per cycle
     - 1.0000
     - 1.0000

What failed or went unchecked
-----------------------------

- The trials failed twice at their start and were started again: the content stamps wrote their temporary file under a process number that differs between recipe lines (2d34ee3), and the fingerprint stopped on the floorplan's missing special nets (a58fa6b).
- This is not the release run. The clones were fast-forwarded before the ECO stages, the committed fingerprints and the renewed exceptions were copied into them by hand, and ``make signoff`` ran in its separate steps. The release run of 1.1.1 must repeat these fingerprints from one clean clone of one commit, and has not run.
- The mirroring fix rests on ``optimize_mirroring`` visiting cells in the order in which a fresh read of the database lays them out in memory. That held in every run made here (eleven runs of the command alone, three of the fixed stage and both trials), but the command's source was not read, and an OpenROAD build that allocates differently could break it. The fingerprints would then name the post-CTS or place stage.
- The final stage's own SPEF, which only the insertion check reads, still carries its date; it is not a view.
- The hand-off views of release 1.0 were not written again from the rebuilt database (``make handoff-1.0``), so run 10's manifest has not been compared.
- DRC: the sign-off draw reached 13 of the 41 windows that hold ECO cells, and the 28 others hold 705 of the 1,085 added cells. Three seeded draws of the same GDS (``signoff run signoff/comp_slice_eco1.toml --only drc --seed 1`` to ``3``, on 2 threads each, beside the hand-off) each passed, with 25,784, 26,644 and 25,018 markers in 16 to 17 rule classes that stock blocks also break and none in another class. ``scripts/eco_drc_windows.py`` over the four draws counts 36 of the 41 windows reached. The five left, (1,6), (1,7), (1,8), (6,5) and (9,6) as column and row from the die's lower left corner, hold 46 of the 1,085 added cells and have not been checked with the DRC deck. A release run that repeats the GDS bytes repeats these draws' windows too.
- The released path from ``pipe_group[1]`` loses 7.8 ps to the ECO's load, more than the ECO's margin, and is left as it is (see Released paths under the ECO).
