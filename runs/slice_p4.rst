Run slice-p4: scan enable buffered, chains stitched, early sign-off
===================================================================

What was run
------------

``make slice-place slice-image slice-checks`` on the same RTL as run ``slice-p3``, with the place
stage freeing ``scan_en`` and ``test_mode`` from case analysis for repair (``free_test_inputs`` in
``flow/scripts/setup.tcl``). The timing report still reads the functional SDC as committed. The
report stage now also routes globally to measure congestion. Tool lines as in ``slice-p1``, plus::

    signoff run signoff/ni_slice.toml -j 3 --early build/flow/ni_slice/placed.odb --out build/signoff/ni_slice.early

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice-p3
     - slice-p4
   * - setup WNS at SS (ps)
     - -60.7
     - -60.7
   * - setup TNS at SS (ps)
     - -1,587.9
     - -1,588.1
   * - hold WNS at FF, not repaired (ps)
     - -9.3
     - -9.3
   * - worst slew on a scan enable pin (ps)
     - 38,772
     - within the 320 ps limit
   * - buffers inserted by repair_design
     - 388
     - 554
   * - placed cells
     - 55,514
     - 55,680
   * - cell area (um2)
     - 8,872
     - 8,944
   * - utilization
     - 44.5%
     - 44.8%
   * - global route overflow (usage)
     - not run
     - 0 (27.3%)

Stage times on 4 threads: floorplan 20 s, grid 68 s, scan swap 14 s, global placement 38 s, stitch,
repair and legalization 163 s, report with global route 73 s, picture 14 s.

Checks
------

::

    build/flow/ni_slice/logs/ci_checks.log:CHECKS PASSED
    build/flow/ni_slice/logs/check_floorplan.log:utilization 44.8%
    build/flow/ni_slice/logs/check_floorplan.log:chain 0 clk 7329 flops
    build/flow/ni_slice/logs/check_floorplan.log:chain 1 clk 7328 flops
    build/flow/ni_slice/logs/check_floorplan.log:CHECKS PASSED
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 7 s
    PASS  exceptions   3 of 3 items passed, 125 s
    PASS  constrained  19 of 19 items passed, 125 s
    PASS  sdc          20 of 20 items passed, 126 s
    SIGNOFF PARTIAL ni_slice (not signed off): 5 passed

The worst paths are unchanged: they start at ``dsc_cpl_ready`` and ``mrd_req_ready`` and run
through 8 to 12 cells into the completion timer, the interrupt and the send engine's bookkeeping
(run ``slice-p3``). The placed slice misses the -44 ps target by 17 ps on those RTL paths alone;
without them the worst path is -6.2 ps. The picture is ``ni_slice_placed.png`` (scan flops blue,
other cells green, macros orange, keep-outs red).

Not checked: hold repair and the clock tree (later stages), routing, the SLVT share. Timing through
the SRAMs rests on typical-only views and is an estimate.
