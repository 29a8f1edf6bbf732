Run slice-p1: first placement of the slice
==========================================

What was run
------------

``make slice-place`` and ``make slice-checks`` on an earlier snapshot of the slice RTL (before
``ni_rx_queue`` existed), with the keep-outs as soft placement blockages. Tool lines::

    yosys -c flow/scripts/synth.tcl
    openroad -exit -no_init -threads 4 flow/ni_slice/floorplan.tcl      (then pdn, scan_swap,
                                                                         global_place, place, report)
    openroad -exit -no_init -threads 4 flow/scripts/ci_checks.tcl
    openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

What it showed
--------------

The flow ran through placement, and both checks failed, each on a real fault::

    CHECK FAIL supply: input1/VDD is not on a POWER net
    CHECK FAIL supply: 2964 more supply pins are not connected
    CHECK FAIL keep_out: 90 logic cells stand in the keep-out of u_completion.u_sram.u_macro
    CHECK FAIL keep_out: 73 logic cells stand in the keep-out of u_rx.u_drain.u_slots_low.u_macro

* Port buffers, repair buffers and ties added after the grid had no supply connection, since
  ``global_connect`` ran only in the grid stage. ``check_power_grid`` passed all the same, because it
  checks the grid's shapes, not the cells' pins. The place stage now ends with ``global_connect``.
* Global placement kept about 10 cells in each keep-out, at its edges, and legalization moved 70 to
  90 more into each. A soft blockage only guides global placement. The keep-outs are now hard
  blockages through placement.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-p1
   * - setup WNS at SS (ps)
     - -12.8
   * - setup TNS at SS (ps)
     - -47.8
   * - utilization
     - 45.2%

The timing figures rest on an RTL snapshot that has since changed, and on the kit's typical-only
SRAM views, so they are estimates and no target is judged on them.
