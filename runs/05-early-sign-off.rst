Early sign-off and the floorplan check on the placed block
==========================================================

This run held the placed database of commit 0ccb3b6 (record 04) to the sign-off command's early checks and to the project's floorplan check.

``signoff run signoff/comp_slice.toml --early build/flow/placed.odb`` first failed its sdc check in both modes::

    FAIL  sdc          18 of 20 items passed, 100 s
            fail derate/func: fakeram_256x128 -early -cell_check, fakeram7_256x32 -early -cell_check: the derate helps, by 10%

The SDCs derated the fakerams' timing checks by 0.90 early and 1.10 late, like their delays. An early factor below 1 shortens a hold check, which is optimistic. Both SDCs now grow the fakeram checks by 10% at both ends, and the run passes::

    PASS  constrained  19 of 19 items passed, 113 s
    PASS  sdc          20 of 20 items passed, 114 s
    SIGNOFF PARTIAL comp_slice (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Early check
     - Before
     - After
   * - lock, placement (taps), constrained, exceptions
     - pass
     - pass
   * - sdc, func and shift
     - fail, fakeram early check derate
     - pass

Setup is unchanged by the fix, because the late factors stay as they were. The placed figures of record 04 were reproduced with the new SDC (WNS +11.0 ps, TNS 0).

``scripts/check_floorplan.tcl`` passes on the placed database. On a copy in which ``u_color_c1_p0`` was turned to MX, it failed as it should::

    FAIL: u_color_c1_p0.color_bank.u_sram.u_macro is FIRM in MX
    FAIL: u_color_c1_p0.color_bank.u_sram.u_macro sits on the core's south edge or on the bank below
    FAIL: u_color_c1_p0.color_bank.u_sram.u_macro has a soft keep-out over its channel
    check_floorplan: 3 checks failed

The CI path took 4 min 25 s for synthesis and 9 min 40 s from the floorplan to the end of global placement on six threads of the shared machine, of which global placement took 7 min 40 s. The early run took about two minutes on four threads.

Not checked here: everything that the early run leaves out (slack, clocks, parasitics, routing, power), and the shift mode's timing in the flow.
