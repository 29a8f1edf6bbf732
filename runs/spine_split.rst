Runs slice-p6 to slice-p9 and top-p4 to top-p5: the spine budget split
======================================================================

Cause
-----

Run ``top-p2`` missed by 104.1 ps on the eject bus: the path from the top's steering register
down the spine to the far slices needs about 490 ps of buffered wire, and the slice's Liberty
model asked for ``ej_flit`` about 390 ps before the clock. That was the slice's own internal
path, because the receive engine decoded the flit's kind and head and tail bits before its
first register. The interface asks every spine input but the pop to go straight to a register.

What was changed and run
------------------------

Each run is ``make slice-place slice-views top-place`` on the commit named, 4 threads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - slice WNS (ps)
     - worst slice path
     - top WNS (ps)
   * - slice-p6 (``1f9dad5`` less the RTL change)
     - spine inputs 400 to 600 ps in the slice SDC
     - -116.4
     - ``ej_flit[126]`` through the kind decode to the eject FIFO flags
     - not run
   * - slice-p7 (``1f9dad5``)
     - the slice registers ``ej_valid``, ``ej_vc`` and ``ej_flit`` at its pins
     - -70.8
     - ``inj_pop_vc`` to the ``inj_flit`` register
     - not run
   * - slice-p8, top-p4 (``1bea6d4``)
     - the pop inputs keep 400 ps; they come from the grant register at the centre cross
     - -47.8
     - ``seq_clear`` from the east pin to the sequence counter, 230 ps of wire
     - -42.4
   * - slice-p9, top-p5 (``295ef59``)
     - the slice registers ``seq_clear`` at its pin
     - -18.2
     - ``reg_req_valid`` to the enable of the register block's write-data register
     - -42.4

With the slice's eject port registered, the top's worst path in top-p4 and top-p5 is no longer
the eject bus but ``rt_ej_flit[127]`` from the north pin to the staging FIFO's input register
(-42.4 ps, ``runs/top_p5_setup.txt``), and the slice's is -18.2 ps
(``runs/slice_p9_setup.txt``). Both are within the -44 ps target, 5% of the period. The slice's eject register adds one cycle to the eject
latency (18 cycles in the bench) and to the top-to-slice credit loop (5 cycles, the most that
``FLIT_DEPTH`` = 5 allows; the bench's single-slice run still measures 1.0 flit per cycle).

Not checked
-----------

No clock tree, hold repair or routing; the top's global route was not run, so the spine
congestion of review finding R8 is not measured.
