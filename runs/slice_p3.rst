Run slice-p3: first synthesis and placement of the full slice
=============================================================

What was run
------------

``make slice-place`` from a clean build folder on the slice RTL as listed in
``designs/ni_slice.json``, then ``make slice-checks`` and ``make slice-image``. Synthesis maps to LVT
and RVT at SS with no adder map and ABC's delay script at a target of 888.9 ps.

Cell counts at the first synthesis
----------------------------------

From ``build/flow/ni_slice/synth_counts.txt``, written by ``flow/scripts/synth.tcl``:

.. list-table::
   :header-rows: 1

   * - count
     - value
   * - cells (macros aside)
     - 50,154
   * - flops
     - 14,657
   * - clock gates (ICGx1)
     - 143
   * - buffers and inverters
     - 9,535
   * - LVT cells
     - 19,411
   * - RVT cells
     - 30,743
   * - SLVT cells
     - 0
   * - area with macros (Liberty)
     - 9,215 um2

The plan estimated 26,000 cells and at least 5,500 flops. The cell count is within the locked
``cells = 52000``, and the flops are 29% of the cells, which the outline derivation in
``slice_outline.rst`` takes into account.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - slice-p3
   * - setup WNS at SS, 5% OCV, 27 ps uncertainty (ps)
     - -60.7
   * - setup TNS at SS (ps)
     - -1,587.9
   * - hold WNS at FF, not repaired (ps)
     - -9.3
   * - placed cells, taps and buffers included
     - 55,514
   * - cell area (um2)
     - 8,872
   * - utilization
     - 44.5%

Stage times on 4 threads: synthesis 41 s, floorplan 15 s, grid 63 s, scan swap 16 s, global
placement 36 s, stitch, repair and legalization 153 s, report 31 s.

The worst paths all start at a core ``ready`` input, which arrives 470 ps after the clock::

    Startpoint: dsc_cpl_ready (input port clocked by clk)
    Endpoint: u_completion.timer_left[14]$_SDFFE_PP0P_
       470.0  470.0 ^ input external delay
    ...
                           -60.7   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - start
     - end
     - module
     - logic cells after the port buffer
     - slack (ps)
   * - ``dsc_cpl_ready``
     - ``u_completion.timer_left[*]``
     - ``ni_completion``
     - 12
     - -60.7
   * - ``mrd_req_ready``
     - ``u_send.u_reader.u_info_fifo.g_entry[*].u_entry_gate`` (gate enable)
     - ``ni_send_reader``
     - 8
     - -38.7
   * - ``mrd_req_ready``
     - ``u_send.u_admit.slot_beats[*][*]``
     - ``ni_send_admit``
     - 10
     - -37.0
   * - ``dsc_cpl_ready``
     - ``irq``
     - ``ni_completion``
     - 12
     - -22.2
   * - ``mrd_req_ready``
     - ``u_send.u_reader.credits_used[*]``
     - ``ni_send_reader``
     - 10
     - -21.2

The plan lets a ``ready`` input drive only the enable of its own output register. Here it also
feeds the completion timer, the interrupt and the send engine's bookkeeping, through 8 to 12 cells
in the 330 ps that remain after the port budget. Those paths are the RTL's, not the placement's,
and are reported to the RTL owners. The worst register-to-register path is -6.2 ps
(``u_send.u_reader.u_info_fifo.read_ptr`` to ``u_send.u_packet``).

The electrical report showed the scan enable unbuffered (38 ns of slew at every SE pin): under the
functional case analysis ``repair_design`` leaves a constant net alone. The place stage now frees
``scan_en`` and ``test_mode`` for repair (run ``slice-p4``).

Checks: ``ci_checks.tcl`` and ``check_floorplan.tcl`` passed, with two chains of 7,329 and 7,328
flops. ``signoff run --early`` failed ``sdc`` only for the scan ports and ``clk``, which had no
``[[timing.port]]`` entry in ``signoff/ni_slice.toml``. They have one now.

Not checked: hold (no clock tree), routing, SLVT share (no SLVT yet). Timing through the SRAMs rests
on the kit's typical-only views and is an estimate.
