Run slice-p5: slice after the completion port fix
=================================================

What was run
------------

``make slice-place slice-image`` from synthesis, on the RTL in which ``dsc_cpl_ready`` reaches only
its output register and the prefetch pointers. Flow and constraints as in run ``slice-p4``.

Cell counts at synthesis (``build/flow/ni_slice/synth_counts.txt``):

.. list-table::
   :header-rows: 1

   * - count
     - slice-p3
     - slice-p5
   * - cells (macros aside)
     - 50,154
     - 48,279
   * - flops
     - 14,657
     - 13,523
   * - clock gates
     - 143
     - 140
   * - buffers and inverters
     - 9,535
     - 10,121
   * - LVT / RVT / SLVT cells
     - 19,411 / 30,743 / 0
     - 18,725 / 29,554 / 0
   * - area with macros (um2)
     - 9,215
     - 8,786

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice-p4
     - slice-p5
   * - setup WNS at SS, 5% OCV, 27 ps uncertainty (ps)
     - -60.7
     - -14.1
   * - setup TNS at SS (ps)
     - -1,588.1
     - -151.3
   * - hold WNS at SS / FF, not repaired (ps)
     - 28.7 / -9.3
     - 29.3 / -9.2
   * - placed cells
     - 55,680
     - 53,684
   * - cell area (um2)
     - 8,944
     - 8,406
   * - utilization
     - 44.8%
     - 42.5%
   * - global route overflow (usage)
     - 0 (27.3%)
     - 0 (25.9%)

The placed slice meets the -44 ps target. Stage times on 4 threads: synthesis 52 s, floorplan 19 s,
grid 84 s, scan swap 19 s, global placement 42 s, stitch, repair and legalization 110 s, report
with global route 77 s.

The worst paths still start at ``mrd_req_ready`` and end in the send reader's bookkeeping, beyond
the output register that the plan lets a ``ready`` input drive::

    -14.1 mrd_req_ready u_send.u_reader.credits_used[4]$_SDFFE_PP0P_
    -13.3 mrd_req_ready u_send.u_reader.beat_index[9]$_SDFFE_PP0P_
     -9.7 mrd_req_ready u_send.u_reader.u_info_fifo.g_entry[14].u_entry_gate.u_icg
     -9.4 mrd_req_ready u_send.u_admit.slot_beats[2][3]$_SDFFCE_PN0P_

The synthesized area fell by 5%, so the outline of ``slice_outline.rst`` (set from run
``slice-p3``) now reads 42.5% placed, and about 47% at base freeze with 15% growth. The outline is
kept until the first routed pass, as the plan says.

``make slice-checks`` on this database: ``ci_checks.tcl`` and ``check_floorplan.tcl`` passed (42.5%,
chains of 6,762 and 6,761 flops), and ``signoff run --early`` gave SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passed.

Not checked: hold repair, the clock tree and routing (later stages), and the SLVT share. Timing
through the SRAMs rests on typical-only views and is an estimate.
