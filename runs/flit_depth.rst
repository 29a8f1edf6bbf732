FLIT_DEPTH choice
=================

``FLIT_DEPTH`` sets the per-VC depth of the slice's four flit FIFOs and is chosen in 5 to 8 to
come nearest the plan's estimate of 26,000 cells a slice. The slice was synthesized at each
depth by Yosys's generic ``synth`` (macros and the clock gate as black boxes), on the slice RTL
of commit ``9c83ce4`` with the receive engine as it stood just before it was committed:

.. list-table::
   :header-rows: 1

   * - FLIT_DEPTH
     - generic cells
   * - 5
     - 46,492
   * - 6
     - 47,197
   * - 8
     - 50,182

Depth 5 comes nearest, so the package sets 5. The slice stays well above the estimate at
every depth: the flit FIFOs, the two-packet staging buffer and the 16-beat read response
buffer alone hold about 5,900 flops on the send side, and the message table, eject FIFOs and
pipeline registers about 7,600 on the receive side. No function was cut or added to move the
count. The mapped count of the first ASAP7 synthesis at depth 6 was 50,154 cells with 14,657
flops (run slice-p3), and at depth 5 after the fixes since, 48,279 with 13,523 flops (run
slice-p5).

Full rate holds at both ends of the range: ``make tb_flit_depth`` at commit ``1bea6d4``
measured one slice on one VC at 1.0000 flit per cycle in and 1.0000 out at depth 5 and at
depth 8.
