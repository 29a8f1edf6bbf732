Runs top-gr2 to top-gr6 and slice-gr1 to slice-gr2: routing layers over the slices
==================================================================================

Cause
-----

Run top-gr1 never finished its global route. A short global route of the same placed top
(top-gr2, two overflow iterations, ``-allow_congestion``) shows why: 328,119 gcells of overflow,
254,589 of them on M3 in the spine. The slice's abstract blocked M1 to M6 over the whole slice,
and M7 is the only signal layer above it, vertical, so the top could not leave the 11.7 um spine
sideways. Every vertical wire of the top had to fit in the spine, about 1,000 nets at each cut
against roughly 525 usable tracks.

At the same time the inject merge's ``OR4`` gates pulled four slices' 144-bit flits to one spot
at the centre cross and between rows 0 and 1, which doubled the buses in the spine around them.

What was changed and run
------------------------

Every run here is a global route with ``-allow_congestion`` and the stated number of overflow
iterations, at 4 threads, on the databases named. The placed slice and top are those of commit
``a78c9f0`` unless stated.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (gcells)
   * - top-gr2
     - placed top of top-p5, slice abstract blocking M1 to M6, 2 iterations
     - 328,119 (M3 254,589)
   * - top-gr3
     - the same with the slice's M6 obstruction removed
     - 6,702
   * - slice-gr1
     - slice after the clock tree, signals on M2 to M5, 3 iterations
     - 5,082, all west of x = 60 um
   * - slice-gr2
     - the same on M2 to M6
     - 15
   * - top-gr4
     - slice M6 blocked only west of x = 64.8 um, 2 iterations
     - 6,702
   * - top-gr5
     - inject merge with each outer row's pair ORed first, new slice views, 3 iterations
     - 2,235, spread thinly along the spine

The slice's congestion (slice-gr1) sits over its core ports and macro columns, where M2 and M4
carry the pin escapes. So the slice keeps M6 for itself west of 64.8 um, and an M6 obstruction
over the rest of the slice leaves only the supply straps there (``TOP_ACCESS`` in the flow). The
abstract gives the slice's M6 obstruction over the west part only, and the top crosses the slice's
east part on M6 and reaches M7 over it. The slice's own global route then has no overflow
(M6 18.9% used in its west part).

The inject merge keeps its function and its two register stages. Only the order of the OR
changed: ``row3_flit`` (slices 3 and 7) and ``row1_flit`` (slices 1 and 5) are kept nets, so
each outer pair is merged beside its own row and a cut of the spine carries one inject bus.
The bench passed all 16 items on it (``signoff run --only bench``, 88 s).

Open
----

- Run top-gr5 still has 2,235 gcells of overflow after three iterations. The full global route
  of the routed top is recorded with the top's route.
- The top's M5 straps still reach M8 through via stacks in the spine, which the plan keeps out
  of it.
