Function checks through sign-off
================================

Run function-b7e8edb
--------------------

``signoff run signoff/ni_top.toml --only lock,design,bench,coverage,mutants -j 8`` at commit
``b7e8edb``, the first commit at which every bench run passed.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - bench
     - PASS, 16 of 16 items, 111 s
     - inject and eject 1.0 flit/cycle, slice inject and eject 1.0, eject latency 17 cycles
   * - coverage
     - PASS, 119 s
     - lines 99.6%, branches 99.4%
   * - mutants
     - FAIL, 952 s
     - 25 of 30 caught over all modules (83.3%, bar 85%), 14 of 20 in control logic (70%, bar 70%)

The lines left uncovered are a saturation branch of the receive engine's discard counter, one
beat count of the frame logic, the saturation of the message table's visit counter and a
clearing write of ``EJ_DROP_COUNT``.

Survivors of the draw over all modules::

    survivor 4 (all): rtl/ni_slice_regs.sv:173: u_slice2.u_rx.discard_pulse inverted in
      'discard_pulse && (err_count != 16'hFFFF)', in the logic of u_slice2.u_regs.err_count
    survivor 6 (all): rtl/ni_completion.sv:216: bit 0 of a constant inverted in '{1'b0, count} + 8'd1'
    survivor 25 (all): rtl/ni_clock_gate.sv:9: ... test_enable stuck at 0 at pin SE of ...u_icg
    survivor 28 (all): rtl/ni_sram_1rw_256x64.sv:11: u_slice4.u_rx.u_admit.u_channel_table.write_data[35] stuck at 0
    survivor 31 (all): rtl/ni_top.sv:234: u_eject.g_stage[0].u_fifo.g_entry[0].u_entry_gate.test_enable stuck at 0

Survivors 4 and 28 sat in slices whose registers the bench never read back. Commit ``2bf6774``
adds to the ring run a read of ``ERR_COUNT`` in all eight slices after good traffic and a write,
read-back and disable of a channel entry that uses every base, size and write-pointer bit in
each slice. Survivor 6 moves the count trigger of ``irq`` by one cycle, which the specification
does not fix to the cycle, and survivors 25 and 31 show only with a clock gate's test pin high,
which the functional bench never drives. These three stay survivors. The control draw's six
survivors are in the completion count, the message table's timeout visit, the request drop of
the channel-table pipeline, and the send engine's request timer and beat count.

Run mutants-1743593 and mutants-after
-------------------------------------

CI at commit ``1743593`` (``.ci/run`` on a clean clone) drew a slightly different set, since RTL
edits move the draw: 25 of 30 over all modules again, with two new survivors, a drain-queue
entry's clock-gate enable in slice 3 and the write pointer of slice 2's VC 0 eject flag queue.
Both sit in queues that the bench never filled past one entry in that slice. The backpressure
run now gives every slice in turn a 64-cycle write stall under 24 one-packet messages on both
VCs. With that bench, ``signoff run --only mutants`` on the same RTL caught 26 of 30 over all
modules (the bar) and passed the control draw; the flag-queue pointer is caught, and the
drain-queue entry gate, the ``irq`` count trigger and the two clock-gate test pins survive.
