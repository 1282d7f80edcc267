Release run 1.0
===============

This run built release 1.0 from a clean clone of main into a new, empty build folder on 8 threads. It started at commit 142772c, which holds the routing stages' stop on violations and the LVS netlist, and ran ``make signoff`` without ``--record``, so that the sign-off command's record check compared it with run 09's runs/signoff.csv. While detailed routing ran, the clone was fast-forwarded to commit 051fc62, which adds the earliest timing models, the model check, the OCV and drop reports and documents. None of the files that a stage's content stamp covers changed between the two commits (``git diff 142772c 051fc62`` is empty for rtl/, constraints/, signoff/, tb/, tests/, flow/config.mk, flow/flow.mk, flow/settings.tcl and every stage script), so the databases are what 051fc62 builds. The sign-off command, the own checks, ``make handoff`` and ``signoff run --release`` all ran at 051fc62.

The stages took 1 hour 42 minutes: 35 minutes from synthesis to the end of global routing, 38 minutes of detailed routing, 26 minutes for the ECO's two rounds (one repair round, 317 nets rerouted), under a minute for the final stage and 2 minutes for the GDS. The sign-off command and the own checks took 21 minutes together. A CI run shared the machine at low priority for part of the flow.

.. image:: 10-release.png

The picture is written from this run's final DEF by flow/scripts/picture.py. It is byte for byte the picture of run 09.

Against run 09
--------------

The flow repeats exactly at a fixed thread count, and no stage's inputs changed in what they do. Every figure of the sign-off report is the same as run 09's, and so is every line of the final stage's timing report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - Setup at SS, ``func`` (sign-off)
     - +7.8 ps
     - +7.8 ps
   * - Hold at SS, TT, FF (sign-off)
     - +24.7, +14.2, +7.4 ps
     - +24.7, +14.2, +7.4 ps
   * - Port skew, clock skew, clock slew
     - 25.8 ps, 50.1 ps, 31.9 ps
     - 25.8 ps, 50.1 ps, 31.9 ps
   * - Insertion at SS, flops
     - 263.2 to 318.6 ps
     - 263.2 to 318.6 ps
   * - Static IR drop, VDD and VSS
     - 1.32%, 1.44%
     - 1.32%, 1.44%
   * - DRC markers in the 56 windows drawn
     - 23,718, all of stock rule classes
     - 23,718, all of stock rule classes
   * - Cells, cell area (final)
     - 57,992, 7,828.9 um2
     - 57,992, 7,828.9 um2
   * - Wire length and vias after detailed routing
     - 353,428 um, 571,640
     - 353,428 um, 571,640
   * - Wire length and vias after the ECO
     - 353,354 um, 571,824
     - 353,354 um, 571,824
   * - Power on the workload
     - 66.1 mW
     - 66.1 mW
   * - Coverage, mutants
     - 100% and 99.7%, 90% and 90%
     - 100% and 99.7%, 90% and 90%
   * - Sign-off verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed

The differences found, each explained:

- Sign-off passed 29 checks, one more than run 09, because the record check now had a record to compare with (16 of 16 items). In run 09 it was N/A, because that run wrote the record.
- Of the 86 figures in the two sign-off reports, only the RTL simulation time differs (6.96 s against 5.92 s), which is wall time.
- The detailed-routing stage now reads the router's own report. It printed ``drt: 0 routing violations left in drt_violations.rpt``, where run 09's stage counted the database's markers and printed ``drt: 2 violations left`` for the same route. The route is the same (353,428 um and 571,640 vias in both).
- The post-CTS database differs from run 09's in the orientation of two hold buffers (``hold5790`` and ``hold6188``, FS against S), so the post-CTS stage does not repeat bit for bit at 8 threads. The global-route stage's first route counted 3 vias more in run 09 for that reason (489,631 against 489,628). The global-route database's placement and routing guides, written out as DEF and guides, are the same in both runs, and so is every later stage.
- The final DEF is the same as run 09's apart from its date line, and KLayout's layout comparison finds the two GDS files identical. The files' bytes differ in the GDS header's date and in the database's own bookkeeping, so their SHA-256 differ from run 09's.
- The hand-off SPEF carries the date of its extraction, so its SHA-256 changes with every run.

Sign-off
--------

.. code-block:: text

    PASS  slack        36 of 36 items passed, 234 s
    PASS  ir           2 of 2 items passed, 768 s
    PASS  drc          3 of 3 items passed, 986 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... wire_length_um=3.5335e+05 power_mw=66.1 period_ns=0.8417 setup_slack_ns=0.007807 hold_slack_ns=0.007437 timed_endpoints=36419 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS comp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: sign-off command exit 0, own checks exit 0, 1247 s

Own checks, from the same ``make signoff``:

.. code-block:: text

    scan shift: PASS, every chain shows its pattern after exactly its length
    reset: PASS, 29 control outputs known from the third edge of reset to 100 edges after it
    PASS: all 2680 slice registers inside their regions
    PASS: 6957 of 6957 scan flops on chains
    PASS: every one of 6969 clock sinks within 350.0 ps at SS
    LVT 11964, RVT 37958, SLVT 8070 (13.9% of cells)

Hand-off
--------

``make handoff`` ran at 051fc62 on this run's final database and passed in 16 minutes, 5 of them in the checks. Every view but the GDS and the SPEF has the SHA-256 that the same scripts gave on run 09's database, and those two differ only in the dates in their headers. The manifest is in doc/release.rst and doc/handoff.rst.

.. code-block:: text

    handoff: wrote build/handoff/comp_slice_lvs.v (11240957 bytes), 102393 instances, supply ports VDD and VSS, kept 44395 device-holding physical cells (...), left out 37927 cells without devices (...)
    handoff: wrote build/handoff/comp_slice_func_ss_early.lib with the earliest clock-to-output of 173 outputs
    check_handoff: PASS
    check_lvs_netlist: PASS: 102393 instances equal the layout's by cell, 6 of them macros without layout (fakeram7_256x32, fakeram_256x128), 37927 cells without devices left out (...), and 618868 via instances
    check_handoff_timing: PASS, func_ss worst slack and 426 ports within 1.0 ps of the block timing (largest difference 0.001 ps)
    check_handoff_models: PASS, func_ss earliest and latest clock-to-output of 173 outputs within 1.0 ps of the block (largest difference 0.001 ps)

The timing and model checks passed in the same way for ``func`` FF, ``shift`` SS and ``shift`` FF. On the same views, ``make handoff-check-fault``, ``handoff-lvs-fault`` and ``handoff-models-fault`` each failed as expected, with the same lines as on run 09's database, and ``make handoff-derates`` and ``make ir-estimate`` gave the figures of the hand-off guide and the integration notes:

.. code-block:: text

    handoff-check-fault: the timing check failed as expected: FAIL: cmd_ready setup/hold slack 70.952/168.459 ps against 75.952/168.459 ps
    handoff_derates: SS func: summary, the model leaves out up to +30.1 ps of setup (tile_ready), +20.5 ps of hold (pix_data[21]), +28.1 ps on the latest output (pix_ready) and +21.7 ps on the earliest output (scan_out[12])
    handoff_derates: SS shift: summary, the model leaves out up to +150.7 ps of setup (scan_en), +20.5 ps of hold (pix_data[21]), ...
    # macros at liberty power, block 51.700 mW at 0.70 V
    VDD worst drop 6.86 mV, 0.981% of 0.70 V, at u_clip_p0.clip_bank.u_sram.u_macro (106.0240, 23.3280)
    VSS worst drop 7.47 mV, 1.067% of 0.70 V, at u_clip_p0.clip_bank.u_sram.u_macro (106.0240, 22.9440)

Figures for the top
-------------------

The integration notes and the hand-off guide give the top figures that the lines below come from. They were read afterwards from this run's logs and reports, and no session was run again for them. The hand-off SDC step printed the mean clock arrival and the reference register's arrivals, and the pin check the models' clock tree paths (build/make_handoff.log):

.. code-block:: text

    handoff: comp_slice_func.sdc read with the tree built, mean clock arrival 270.5 ps, budgets against u_pix_queue.entry0[130]$_DFFE_PP_/CLK
    handoff: budgets of comp_slice_func.sdc at SS count from u_pix_queue.entry0[130]$_DFFE_PP_/CLK, clock arrival 250.390 ps early, 290.685 ps late
    handoff: comp_slice_func.sdc read with the tree built, mean clock arrival 169.4 ps, budgets against u_stack_ctrl.written0[197]$_SDFF_PN0_/CLK
    handoff: budgets of comp_slice_func.sdc at FF count from u_stack_ctrl.written0[197]$_SDFF_PN0_/CLK, clock arrival 156.895 ps early, 181.995 ps late
    PASS: comp_slice_func_ss.lib gives the insertion delay on clk (212.11246 to 274.35693 ps)
    PASS: comp_slice_func_ff.lib gives the insertion delay on clk (138.22456 to 188.78996 ps)

The ``shift`` sessions printed the same arrivals and clock tree paths. The sign-off report (build/signoff/full/report.json) gives the mean arrival at both corners and the least output hold slack, here as item name and text and as figures:

.. code-block:: text

    port_skew/func/SS/clk: 0.024794 ns (at most 0.042085), u_stack_ctrl.snapshot1[18]$_SDFFE_PN0P_/CLK at 0.2953, mean 0.2705; 0 of 555 port registers over
    port_skew/func/FF/clk: 0.02524 ns (at most 0.042085), u_stack_ctrl.snapshot1[18]$_SDFFE_PN0P_/CLK at 0.1947, mean 0.1694; 0 of 555 port registers over
    output_hold/func/SS: 0.10511 ns (at least 0), u_drain.out_beat[69]$_DFFE_PP_/QN to tile_data[69]
    output_hold/func/FF: 0.054316 ns (at least 0), u_drain.out_beat[69]$_DFFE_PP_/QN to tile_data[69]
    clock_arrival_clk_func_SS_ns 0.27053812904152896, clock_arrival_clk_func_FF_ns 0.16944257120275902

The gaps of the integration notes are the mean less the early arrival (20.1 ps at SS, 12.5 ps at FF) and the late arrival less the mean (20.2 ps and 12.6 ps). The 20.2 ps is taken against the mean as the log rounds it. Against the report's 270.538 ps it is 20.147 ps, so the notes overstate it by less than 0.1 ps, which is on the safe side for the top. The output hold slack less the first gap gives 85.0 ps at SS and 41.8 ps at FF.

The worst slack of each port group comes from the sign-off command's timing data (build/signoff/full/timing/func/SS/sta.tsv and FF/sta.tsv, with the corner put in front and tabs shown as spaces). Setup is worst at SS and hold at FF in every group:

.. code-block:: text

    SS  slack max output setup 1 0.075952 cmd_ready u_reset_sync.sync_stage2$_DFF_P_/QN
    SS  slack max output setup 1 0.094287 pix_ready u_reset_sync.sync_stage2$_DFF_P_/QN
    SS  slack max output setup 1 0.142921 tile_valid u_reset_sync.sync_stage2$_DFF_P_/QN
    SS  slack max setup 0 0.028247 u_drain.out_beat[42]$_DFFE_PP_/D tile_ready
    FF  slack min hold 0 0.007437 u_pix_queue.tail$_SDFFE_PN0P_/D pix_valid
    FF  slack min hold 0 0.011120 u_cmd_queue.input_data[1]$_DFFE_PP_/D cmd_data[1]
    FF  slack min hold 0 0.016713 u_drain.spare_count[0]$_SDFF_PN0_/D tile_ready
    FF  slack min output hold 1 0.054316 tile_data[69] u_drain.out_beat[69]$_DFFE_PP_/QN

The earliest and latest clock-to-output of ``tile_valid`` come from the Liberty step's record (build/handoff_work/model_arrivals_func_ss.txt):

.. code-block:: text

    # Clock-to-output of comp_slice at SS in func without derates or external load, ps: port edge earliest latest
    tile_valid rise 420.982 533.041

The margins of the hand-off guide's OCV table come from ``make handoff-derates`` on this run's views (build/handoff_work/logs/derates_func_ss.log and derates_func_ff.log):

.. code-block:: text

    handoff_derates: SS func: inputs cmd_* (65 ports, 41 timed) left out: setup +18.8 ps (cmd_data[28] fall, -62.6 derated, -81.4 model), derates alone +18.8 ps; hold +19.2 ps (cmd_data[28] fall, 139.4 derated, 120.2 model), derates alone +19.2 ps
    handoff_derates: SS func: inputs pix_* (161 ports, 161 timed) left out: setup +22.2 ps (pix_valid fall, 50.1 derated, 28.0 model), derates alone +22.2 ps; hold +20.5 ps (pix_data[21] fall, 121.5 derated, 101.0 model), derates alone +20.5 ps
    handoff_derates: SS func: inputs tile_* (1 ports, 1 timed) left out: setup +30.1 ps (tile_ready fall, 175.2 derated, 145.1 model), derates alone +30.1 ps; hold +20.1 ps (tile_ready fall, 146.5 derated, 126.5 model), derates alone +20.1 ps
    handoff_derates: SS func: inputs other (26 ports, 25 timed) left out: setup +19.8 ps (scan_in[3] fall, -37.2 derated, -57.1 model), derates alone +19.8 ps; hold +20.4 ps (scan_in[3] fall, 121.1 derated, 100.7 model), derates alone +20.4 ps
    handoff_derates: FF func: inputs cmd_* (65 ports, 41 timed) left out: setup +11.3 ps (cmd_data[33] fall, -75.3 derated, -86.6 model), derates alone +11.3 ps; hold +11.6 ps (cmd_data[28] fall, 121.2 derated, 109.6 model), derates alone +11.6 ps
    handoff_derates: FF func: inputs pix_* (161 ports, 161 timed) left out: setup +12.8 ps (pix_valid fall, -2.3 derated, -15.1 model), derates alone +12.8 ps; hold +12.4 ps (pix_data[21] fall, 119.1 derated, 106.7 model), derates alone +12.4 ps
    handoff_derates: FF func: inputs tile_* (1 ports, 1 timed) left out: setup +18.8 ps (tile_ready rise, 85.3 derated, 66.5 model), derates alone +18.8 ps; hold +13.0 ps (tile_ready rise, 119.4 derated, 106.4 model), derates alone +13.0 ps
    handoff_derates: FF func: inputs other (26 ports, 25 timed) left out: setup +12.3 ps (scan_in[3] fall, -55.7 derated, -68.0 model), derates alone +12.3 ps; hold +12.7 ps (scan_in[3] fall, 108.5 derated, 95.8 model), derates alone +12.7 ps
    handoff_derates: SS shift: inputs other (26 ports, 26 timed) left out: setup +150.7 ps (scan_en fall, 2762.9 derated, 2612.3 model), ...
    handoff_derates: FF shift: inputs other (26 ports, 26 timed) left out: setup +109.7 ps (scan_en fall, 2029.4 derated, 1919.7 model), ...

The ``cmd_data[28]`` line shows why these figures are margins to add and not a check derate on the model. Its setup time is negative, and the block's own OCV raises it from -81.4 ps to -62.6 ps, while a late check derate of 1.2 would lower it to -97.7 ps.

Release check
-------------

``signoff run signoff/comp_slice.toml --release`` ran at 051fc62 with its own output folder after the hand-off, in 19 minutes. Its report gives the verdict PASS with ``release`` true and nothing open:

.. code-block:: text

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS comp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

runs/signoff.csv stays the record of run 09, because this run was compared with it and matched in all 16 items.

Further DRC draws
-----------------

After the release check, ``signoff run signoff/comp_slice.toml --only drc --seed N`` drew other windows of the same GDS for a review, for seeds 1 to 12, each with its own output folder. Each draw checked 56 windows and passed, with 23,412 to 25,465 markers in 16 to 18 rule classes that stock blocks also break and none in another class. scripts/drc_windows.py tells the windows apart by their contents (the same shapes on every layer make the same window) and stops if one run's windows are not all different. It was seen to stop on a folder whose two windows were copies of one. Over the release run's draw and the twelve others it counted:

.. code-block:: text

    drc_windows: full: 56 windows, 56 distinct so far
    drc_windows: drc_seed1: 56 windows, 94 distinct so far
    drc_windows: drc_seed4: 56 windows, 146 distinct so far
    drc_windows: drc_seed8: 56 windows, 176 distinct so far
    drc_windows: drc_seed12: 56 windows, 186 distinct so far
    drc_windows: 186 distinct windows drawn in 13 runs

Not run or not checked: the DRC deck on the 90 windows that no draw reached; a top-level tool reading the hand-off views; the block placed at a top in R0 or MX, so neither orientation's placement grid has been tested; LVS of the LVS netlist against the GDS device by device, since the kit has no LVS deck; the plan's M6 trunk, which is not built.
