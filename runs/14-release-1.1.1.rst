Release run 1.1.1
=================

This was the first release run of 1.1.1. scripts/release_run.sh cloned main at commit 4030ad2 into a new folder, linked it to a new, empty build folder and ran the release steps there on 8 threads: ``make signoff``, which built release 1.0 from synthesis to GDS, signed it off and ran its own checks on 4 threads beside ECO 1's stages, then signed off the ECO database; then ``make handoff`` beside ``signoff run --release`` of both configurations on 4 threads each; then the hand-off's four fault targets and the comparisons of every stage's fingerprint and every view's SHA-256 with the committed ones of the trial build (run 13, trial A). No commit was brought into the clone while it ran, and no step was started by hand. Two starts of the script at 2dfdf51 had been stopped during synthesis a few minutes in: the first had cloned into a folder away from the locked limits, where sign-off would not have compared the lock, and the second was stopped to let release 1.0's checks run beside the ECO's stages (4030ad2), which the sequential steps would otherwise have taken past the session's landing time.

The run took 4 hours 29 minutes, from 13:40 to 18:09 UTC. ``make signoff`` took 3 hours 45 minutes (13:40 to 17:25 UTC), the hand-off and both release checks side by side 42 minutes, and the fault targets and comparisons 2 minutes. Every step but one passed. The hand-off repeat check failed, because the manifest named the database by the checksum of its .odb file, which does not repeat (see Repeat), while every fingerprint and every view did. A release run that fails a step does not release, so release 1.1.1 has not been released, and the release run must run again from a clean clone of the commit that fixes the check.

.. code-block:: text

    release: 4030ad2
      signoff: exit 0
      handoff: exit 0
      release_1.0: exit 0
      release_eco1: exit 0
      handoff-check-fault: exit 0
      handoff-lvs-fault: exit 0
      handoff-models-fault: exit 0
      handoff-ocv-fault: exit 0
      fingerprints: exit 0
      eco1_fingerprints: exit 0
      handoff_repeat: exit 2

.. image:: 14-release-1.1.1.png

The picture is written from the ECO's final DEF by flow/scripts/picture.py, with the ECO's cells (named ``eco1_*``) in magenta.

Cause and fix
-------------

Run 12 could not rebuild its base: from one ``cts.odb`` the post-CTS stage's ``optimize_mirroring`` mirrored four hold buffers the other way than in run 10, and every later stage differed. Run 13 found that the command repeats on a database read back from disk but not after the repairs of its own session, so the place and post-CTS stages now mirror in a session of their own (flow/scripts/mirror.tcl). Every stage writes a fingerprint of its database, the GDS and the hand-off SPEF carry no date, the ECO stage starts only from the committed release database, and the ``rebuilt`` items of both sign-off configurations compare the final fingerprints with the committed ones. Run 13 built the fixed flow twice, with equal results, and committed trial A's fingerprints and views' SHA-256. The cost on the placed database was nothing, and after the tree 0.6 um of HPWL.

Since run 13, only 4030ad2 changed what ``make signoff`` does: the 1.0 sign-off and own checks run on 4 threads beside the ECO's stages, as they did in trial A, and the release script writes the views beside both release checks. Neither changes a stage's input. The other commits since the trials' own committed trial A's fingerprints, the renewed [frozen] exceptions (both copied into the trials by hand) and the views' manifest, changed comments and documents, and merged the register index of the ECO's released-slack and cone-count scripts, which then gave trial A's outputs byte for byte.

Repeat
------

Every fingerprint of the release run equals trial A's, from synthesis to the GDS of 1.0 and through every stage of ECO 1. ``make fingerprint-check`` and ``eco1-fingerprint-check`` compared them with signoff/fingerprints, and the ``rebuilt`` items of both sign-off runs compared the same files:

.. list-table::
   :header-rows: 1
   :widths: 20 30 17 17 16

   * - Stage
     - Release run (SHA-256, first 16 digits)
     - Components
     - Nets
     - Trial A
   * - 1.0 synth
     - ``b21933f9ff652c76``
     - netlist or stream
     - netlist or stream
     - equal
   * - 1.0 floorplan
     - ``41178783e18ae2cc``
     - 59318
     - 55338
     - equal
   * - 1.0 pdn
     - ``184d3d7149a4135c``
     - 59318
     - 55338
     - equal
   * - 1.0 scan
     - ``fae7b8b07dde4d1f``
     - 59318
     - 55338
     - equal
   * - 1.0 slices
     - ``053b2a716a0dfe9b``
     - 59318
     - 55338
     - equal
   * - 1.0 gpl
     - ``6123a65861959ad0``
     - 58064
     - 54084
     - equal
   * - 1.0 place
     - ``924e2c805c0e6886``
     - 58619
     - 54639
     - equal
   * - 1.0 cts
     - ``d5fb28929a5894f4``
     - 59086
     - 55064
     - equal
   * - 1.0 postcts
     - ``159a26fe7990e2c0``
     - 62282
     - 58260
     - equal
   * - 1.0 grt
     - ``eda05b5db1edea50``
     - 62770
     - 58748
     - equal
   * - 1.0 drt
     - ``eaf5ef35b015e6ae``
     - 62770
     - 58748
     - equal
   * - 1.0 eco
     - ``55bed758285133c6``
     - 62802
     - 58780
     - equal
   * - 1.0 final
     - ``47ddcb19b2193b69``
     - 140320
     - 58780
     - equal
   * - 1.0 gds
     - ``b05069bebcec6f07``
     - netlist or stream
     - netlist or stream
     - equal
   * - ECO 1 synth
     - ``6ce1da9e74b7735b``
     - netlist or stream
     - netlist or stream
     - equal
   * - ECO 1 eco_route
     - ``5ae824238d6eb151``
     - 63727
     - 59705
     - equal
   * - ECO 1 eco_repair
     - ``7b55248631638e66``
     - 139900
     - 59709
     - equal
   * - ECO 1 eco
     - ``25b85106f9e7e574``
     - 139900
     - 59709
     - equal
   * - ECO 1 final
     - ``e0626f57bfc80043``
     - 141436
     - 59709
     - equal
   * - ECO 1 gds
     - ``f14be26b16c10cef``
     - netlist or stream
     - netlist or stream
     - equal

Every view of the hand-off equals trial A's in size and SHA-256:

.. list-table::
   :header-rows: 1
   :widths: 34 18 30 18

   * - View
     - Bytes
     - SHA-256, first 16 digits
     - Trial A
   * - ``comp_slice.gds``
     - 77,974,454
     - ``f14be26b16c10cef``
     - equal
   * - ``comp_slice.lef``
     - 66,873
     - ``4230b14ef0a06c91``
     - equal
   * - ``comp_slice.v``
     - 6,730,033
     - ``bfefe09c19139615``
     - equal
   * - ``comp_slice_lvs.v``
     - 11,357,122
     - ``deb49654f1c26713``
     - equal
   * - ``comp_slice.spef``
     - 89,857,261
     - ``d396cad6c635b27f``
     - equal
   * - ``comp_slice_scan.txt``
     - 406,307
     - ``1b1f26db88bdeee1``
     - equal
   * - ``comp_slice_func_ss.lib``
     - 322,102
     - ``6c3cf9d595e53569``
     - equal
   * - ``comp_slice_func_ss_early.lib``
     - 322,108
     - ``f894e40968dbacae``
     - equal
   * - ``comp_slice_func_ss.sdc``
     - 3,442
     - ``0286373973b361df``
     - equal
   * - ``comp_slice_func_ff.lib``
     - 321,417
     - ``99dee3457504cecf``
     - equal
   * - ``comp_slice_func_ff_early.lib``
     - 321,423
     - ``788056cfd3935df6``
     - equal
   * - ``comp_slice_func_ff.sdc``
     - 3,426
     - ``49d30d717a16e4b7``
     - equal
   * - ``comp_slice_shift_ss.lib``
     - 322,584
     - ``863bab48da2feaf4``
     - equal
   * - ``comp_slice_shift_ss_early.lib``
     - 322,590
     - ``73f8147f64457224``
     - equal
   * - ``comp_slice_shift_ss.sdc``
     - 2,535
     - ``321efd9c5ea0b2cc``
     - equal
   * - ``comp_slice_shift_ff.lib``
     - 321,899
     - ``83270763292094fc``
     - equal
   * - ``comp_slice_shift_ff_early.lib``
     - 321,905
     - ``159a2da5bf1a6a94``
     - equal
   * - ``comp_slice_shift_ff.sdc``
     - 2,517
     - ``8226cdebaf5a28a5``
     - equal

The database that they were written from did not repeat as a file. Its DEF, and with it every instance, net, wire and pin, equals trial A's (the final fingerprint above), but the .odb file's SHA-256 is 725947463eccb7f6... where trial A's is 74edb0285cd5e584..., and the manifest's second line, which named the database by that checksum, differs. The .odb files of the flow are equal byte for byte through the post-CTS stage and differ from the global-route stage on, where trials A and B had also written different ``grt.odb`` files while their later databases were equal. Read back in OpenROAD, the two ``grt.odb`` files give every net the same route guides and every instance pin the same preferred access points (place and layer), and of 62,770 instances four point to another of their master's pin access patterns, 6 or 7:

.. code-block:: text

    release run:  wire5578 6    wire5581 7    wire5580 6    wire8956 6
    trial A:      wire5578 7    wire5581 6    wire5580 7    wire8956 7

The two ECO final databases differ in 520 bytes, in two places of the file, one of them where the ``grt.odb`` files differ too. They give every instance pin the same preferred access points and every instance the same pattern number, and what the differing bytes hold was not found. OpenROAD's source was not read for either. The design itself does not differ, so the manifest now names the database by its fingerprint (see What failed or went unchecked).

Release 1.0
-----------

The 1.0 flow took 1 hour 55 minutes from synthesis to its GDS (43 minutes of detailed routing and 28 minutes for one ECO round), while a CI run of the same commit and six seeded DRC draws of trial A's GDS, on 2 threads each, shared the machine. Its detailed route and ECO round gave run 10's lines:

.. code-block:: text

    drt: 0 routing violations left in drt_violations.rpt
    eco: route.odb extracted: setup 0.6 ps at SS, hold 24.7 ps at SS and 2.5 ps at FF, 43 slew, capacitance or fanout violations
    eco: 317 nets rerouted
    eco: 0 routing violations left in eco_1_violations.rpt
    eco: eco_1.odb extracted: setup 7.8 ps at SS, hold 24.7 ps at SS and 8.1 ps at FF, 0 slew, capacitance or fanout violations
    eco: eco_1.odb meets the targets

Its sign-off with signoff/comp_slice.toml and its own checks then ran on 4 threads beside ECO 1's stages and took 40 minutes. It gave SIGNOFF PASS with 30 checks passed, the lock among them (it did not apply in trial A's folder) and ``rebuilt`` with all 14 stage fingerprints. Its figures are run 10's:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      14 of 14 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2005 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... synth_cells=54508 ... cell_area_um2=7828.9 wire_length_um=3.5335e+05 power_mw=66.1 period_ns=0.8417 setup_slack_ns=0.007807 hold_slack_ns=0.007437 timed_endpoints=36419 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS comp_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: release 1.0: sign-off command exit 0, own checks exit 0, 2423 s

The IR drop read 1.32% on VDD and 1.44% on VSS at the even clip bank, and every own check passed (2,680 slice registers in their regions, 6,957 scan flops on 24 chains, every one of 6,969 clock sinks within 350 ps at SS with the latest at 318.6 ps, SLVT 13.9% of 57,992 cells).

ECO 1
-----

ECO 1 started from the 1.0 database that this run had just built, after its own check that the database is the committed release database. Every step gave trial A's lines. The ECO stage copied the 1,057 cells of the 54 changed registers' cones, swept the same 156 gates (``hold9178``, ``place2597``, ``place2598`` and ``rebuffer9014`` among them, as the [frozen] exceptions name them), repaired the new logic's setup with 24 cells and rerouted 1,570 nets without a router violation. The repair stage then gave the new loads of three released registers a buffer each, and the swap step put two new cells in SLVT:

.. code-block:: text

    eco1: the start database build/flow/final/comp_slice.odb is the committed release database
    eco: patch has 1057 cells and 54 register inputs
    eco: 1057 cells added, 156 cells swept
    eco: placed: setup -179.3 ps at SS, hold 1.2 ps at SS and -46.7 ps at FF
    eco: repairs added 24 cells
    eco: repaired: setup 13.6 ps at SS, hold 1.2 ps at SS and -46.7 ps at FF
    eco: 1570 nets rerouted
    eco: 0 routing violations left in eco_violations.rpt
    eco_released_slack: 433 registers read by the patch, 431 with released paths, written to build/eco1/released_slack.tcl
    eco_repair: routed and extracted: setup -25.8 ps at SS, hold 22.3 ps at SS and 6.9 ps at FF
    eco_repair: 0 slew or capacitance violations, 0 on released nets with new loads
    eco_repair: released paths from u_bank_seq.pipe_group\[1\]$_DFF_P_ lose 44.3 ps (18.5 ps before the ECO, -25.8 ps now)
    eco_repair: 3 registers whose released paths lose more than 5 ps and end below 10 ps, 418 more that lose as much and keep 10 ps
    eco_repair: u_bank_seq.pipe_group\[1\]$_DFF_P_ gives its 1 new loads to eco1_leaf_3 beside it
    eco_repair: 4 cells added or resized
    eco_repair: 8 nets rerouted
    eco_repair: 0 routing violations left in eco_repair_violations.rpt
    eco_vt: eco1_325 XOR2x2_ASAP7_75t_R -> XOR2x2_ASAP7_75t_SL
    eco_vt: eco1_404 OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_SL
    eco_vt: 2 cells swapped; setup 6.6 ps at SS, hold 22.3 ps at SS and 6.9 ps at FF, 0 slew, capacitance or fanout violations

ECO 1 took 82 minutes from the patched copy of the sources to its GDS: 4 for the synthesis of the patched RTL, 33 for the cones and the ECO stage, 36 for the repair stage, most of the last two in detailed routing, and 8 for the swap step, the final stage and the GDS. Its GDS has trial A's SHA-256 (``f14be26b...``), so the seeded DRC draws of trial A's GDS read this run's layout too (see What failed or went unchecked).

Sign-off and release checks
---------------------------

The ECO's sign-off with signoff/comp_slice_eco1.toml ran on 8 threads once the ECO's GDS and release 1.0's checks were done, and its own checks after it, in 28 minutes together. It gave SIGNOFF PASS with 31 checks passed: the lock, ``rebuilt`` with all 20 fingerprints of 1.0 and ECO 1, the [frozen] table with the renewed exceptions and every name matching a change, equivalence with the patched RTL's netlist, and the goals. Every figure of its report equals trial A's, and only the time of the RTL simulation differs:

.. code-block:: text

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      20 of 20 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 428 s
            note: placement: frozen.except allows 156 changes
            note: logic: frozen.except allows 54 changes
    PASS  slack        36 of 36 items passed, 283 s
    PASS  drc          3 of 3 items passed, 1330 s
            note: 24558 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=54062 ... cell_area_um2=7919.7 wire_length_um=3.747e+05 power_mw=64.169 period_ns=0.8417 setup_slack_ns=0.006582 hold_slack_ns=0.006859 timed_endpoints=36419 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS comp_slice_eco1: 31 passed; not applicable: antenna, levels, faults
    signoff: ECO 1: build exit 0, sign-off command exit 0, own checks exit 0, 1703 s

The goals read 1 edge from TILE_START to the first fill, 1.0000 pixel per lane per cycle on one-fill tiles, 1,085 cells added (at most 1,163), 156 removed (at most 599), none moved and 1,886 nets rerouted (at most 2,509). The IR drop read 1.31% on VDD and 1.43% on VSS at the even clip bank. Every own check passed on the ECO database: scan shift through all 24 chains, 29 known control outputs after reset, 2,680 slice registers in their regions, the floorplan check, insertion of 267.9 to 320.7 ps at the flops and 281.7 to 302.4 ps at the SRAM clock pins, and 14.3% SLVT. The worst setup path is a lane path of release 1.0 (``lanes[1].u_lane.e1_word_c3[2]``, +6.6 ps), and the released path from ``pipe_group[1]`` has +10.7 ps.

Then ``make handoff`` and ``signoff run --release`` of both configurations ran side by side, the release checks on 4 threads each with their own --out. Both gave SIGNOFF PASS with the release bars and nothing open, with the sign-off runs' figures:

.. code-block:: text

    signoff run signoff/comp_slice.toml -j 4 --release --out build/signoff/release
    PASS  rebuilt      14 of 14 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2226 s
            note: 23718 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF PASS comp_slice: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/comp_slice_eco1.toml -j 4 --release --out build/signoff/release_eco1
    PASS  rebuilt      20 of 20 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2367 s
            note: 24558 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF PASS comp_slice_eco1: 31 passed; not applicable: antenna, levels, faults

The least output hold slack in the ECO's release check is 53.1 ps at FF (``output_hold/func/FF``, ``tile_data[69]``).

Hand-off
--------

``make handoff`` wrote the views from the ECO database in 38 minutes, and every check passed:

.. code-block:: text

    check_handoff: PASS
    check_lvs_netlist: PASS: 102984 instances equal the layout's by cell, 6 of them macros without layout (fakeram7_256x32, fakeram_256x128), 38452 cells without devices left out (...)
    check_handoff_timing: PASS, func_ss worst slack and 426 ports within 1.0 ps of the block timing (largest difference 0.001 ps)
    check_handoff_models: PASS, func_ss clock-to-output of 173 outputs within 1.0 ps of the block, and 912 setup and hold checks of 228 inputs no more than 1.0 ps looser than the derated block

The timing and model checks passed in the same way for ``func`` FF, ``shift`` SS and ``shift`` FF. The port budgets count from ``u_stack_ctrl.counter_underflow[5]`` at SS, whose clock arrives 254.593 ps (early) and 292.408 ps (late) against a mean of 273.5 ps, and from ``u_drain.spare1[13]`` at FF, at 159.533 ps and 183.190 ps against 171.4 ps. The models give a clock tree path of 216.2 to 276.0 ps at SS and 140.9 to 190.0 ps at FF.

The four fault targets ran on the new views, and each check failed on its bad input as it must:

.. code-block:: text

    handoff-check-fault: the timing check failed as expected: FAIL: cmd_ready setup/hold slack 58.625/187.832 ps against 63.625/187.832 ps
    handoff-lvs-fault: comp_slice.v failed as expected: check_lvs_netlist: FAIL: no supply port VDD
    handoff-lvs-fault: one_decap_short.v failed as expected: check_lvs_netlist: FAIL: DECAPx10_ASAP7_75t_R: 6949 in the netlist, 6950 device-holding in the layout
    handoff-models-fault: the model check failed as expected: FAIL: scan_out[11] fall min: model 410.247 ps, block 392.199 ps
    handoff-ocv-fault: the model check failed as expected: FAIL: cmd_valid hold rise: model 141.719 ps, derated block 146.719 ps

Then the comparisons ran. Both fingerprint checks passed, and the hand-off repeat check failed on the manifest's second line:

.. code-block:: text

    fingerprint: all 14 stages equal the committed fingerprints in signoff/fingerprints/flow
    fingerprint: all 6 stages equal the committed fingerprints in signoff/fingerprints/eco1
    handoff: ERROR the views differ from the release build's:
    2c2
    < # Written by make handoff (flow/handoff.mk) from comp_slice.odb, SHA-256 74edb0285cd5e584a298983cb031c00e7300bc5dc86f906836da0b3ebbded0c6
    ---
    > # Written by make handoff (flow/handoff.mk) from comp_slice.odb, SHA-256 725947463eccb7f68d3593f4a693410602bc30f9f5c966f7beac9d0a266eaa0e
    make: *** [flow/handoff.mk:238: handoff-repeat-check] Error 1

After the run, commit 4bf9675 changed the manifest's second line to name the database by its fingerprint, and the committed manifest's second line with it. ``make handoff`` at that commit, run from the main checkout on this run's ECO database into folders of its own (``HANDOFF_DB``, ``HANDOFF_DIR`` and ``HANDOFF_WORK`` set, 4 threads), wrote every view again, passed every check, and gave the committed manifest, which the repeat check then accepted. With one view's checksum altered in a copy of the committed manifest the check failed:

.. code-block:: text

    handoff: every view's size and SHA-256 equal the release build's (signoff/fingerprints/handoff/comp_slice_manifest.txt)

    handoff: ERROR the manifest differs from the release build's:
    8c8
    < comp_slice.spef                89857261  e396cad6c635b27fe0a39314a24c7530d15dd8b7123cd8a5e638553be0aa47a6
    ---
    > comp_slice.spef                89857261  d396cad6c635b27fe0a39314a24c7530d15dd8b7123cd8a5e638553be0aa47a6

This is not the release run: the release run must repeat with the fix from a clean clone.

Against runs 10 and 12
----------------------

Sign-off figures of run 14's ECO database against release 1.0 (run 10, whose figures run 14's 1.0 sign-off repeats) and release 1.1 (run 12). Setup is at SS, hold at SS and FF, IR drop and power at TT. Every figure of run 14 equals trial A's in run 13.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Run 10, release 1.0
     - Run 12, release 1.1
     - Run 14, ECO 1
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

- The hand-off repeat check failed, so this release run did not pass and release 1.1.1 was not released. Its cause is described under Repeat. The fix names the database in the manifest by its fingerprint (flow/handoff.mk, with the committed manifest's second line in the new form) and was run on trial A's build and on this run's ECO database (see Hand-off), where the new line gives the final fingerprint ``e0626f57...`` in both. The release run must run again from a clean clone of the commit that holds the fix, at the start of a session.
- The .odb files do not repeat byte for byte from the global-route stage on. Between run 13's two trials every database file was byte-identical but ``grt.odb``, and their later databases were equal again; in this run they stayed different through the final databases. Every DEF fingerprint repeated in runs 13 and 14. Whether the varying pattern numbers can change a later route was not studied: in runs 13 and 14 every route repeated.
- DRC: the sign-off draw reached 13 of the 41 windows that hold ECO cells. This run's GDS has trial A's bytes, so seeded draws of trial A's GDS read this layout. Run 13 drew seeds 1 to 3, and six more draws (``signoff run signoff/comp_slice_eco1.toml --only drc --seed 4`` to ``9``, on 2 threads each, beside this run) all passed, with 23,730 to 26,411 markers in 17 or 18 rule classes that stock blocks also break and none in another class. ``scripts/eco_drc_windows.py`` over the ten draws counts all 41 windows with ECO cells reached, and ``scripts/drc_windows.py`` 182 of the die's 276 windows. The other 94 windows hold no ECO cell and have not been checked with the DRC deck on this GDS.
- The released path from ``pipe_group[1]`` loses 7.8 ps to the ECO's load, more than the ECO's margin, and keeps +10.7 ps at sign-off (runs/13-repeatable-trial.rst, Released paths under the ECO).
- The mirroring fix rests on ``optimize_mirroring`` repeating on a database read back from disk, as it did again here; OpenROAD's source was not read.
- The final stage's own SPEF, which is not a view, keeps its date. ``make handoff-1.0`` was not run, so release 1.0's views have not been written again from the rebuilt database.
