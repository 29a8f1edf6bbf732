Revision B: first layout of the slice
=====================================

Figures in this record come from run revb-f1 and the commands named beside them. The slice was
built by the flow's own targets in a patched copy of commit ``9ab1671`` with the patch of commit
``7d05ae8`` (the copy's RTL and slice bench are the same, file for file, as the patch of
``c3520c4`` gives), placed and routed in the base slice's outline, pins, macro places and grid.

The CRC logic before the layout
-------------------------------

The first placement of the revision-B slice missed setup by 75.7 ps at SS on 1,849 endpoints, all
in the CRC steps: the send engine read the data buffer through its 16-entry read multiplexer and
byte mask into a 160-input XOR tree, and the receive engine took its step from the stage
register through the VC multiplexer. The patch now starts every CRC path from registers. The
read response buffer and its information queue have head registers, the receive engine's data
term is taken at the eject input register and carried beside the flit through the eject FIFO,
each VC has its own state tree and compare, and the compare's result is registered with the
tail's error flag. The eject latency stays at 19 cycles. The placed slice then read -34.3 ps at
SS, and after the tree's repair -5.2 ps on 21 endpoints.

``make revb-bench`` on the patch of ``c3520c4`` passes every run: the 12 runs of the top's
design file, among them the CRC cases with 16 damaged packets and 16 notifications with status
4, and the slice's 3 runs with 8 and 8 (2,170 s). The head register's own checks wait for the
first reset, since the slice bench starts with its state random. A second reading of the
restructured CRC, by a reviewer who did not write it, found no fault in the cases that it worked
(``doc/design_review.rst``, B7 and B8).

Run revb-f1
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - time
   * - synthesis
     - 57,968 cells (14,862 flops), 10,175.7 um\ :sup:`2`, against 51,781 (14,002) and
       9,174.9 um\ :sup:`2` for the base
     - 50 s
   * - floorplan
     - 852 pins, 5 macros and the outline the same as run slice-r13's
     - 18 s
   * - placement
     - 310 s at 6 threads
     -
   * - clock tree and repair
     - setup -5.2 ps at SS on 21 endpoints, 1,990 hold buffers
     - 414 s
   * - global route
     - setup +14.6 ps at SS, hold +11.0 ps at FF (flow's estimate)
     - 1,368 s
   * - detailed route
     - 31,125 violations, then 6,062, 4,349, 236, 38, 2, 2 and 0
     - 6,947 s at 12 threads, peak about 27 GB
   * - ECO stages and views
     - setup +8.1 ps at SS, hold +7.3 ps at FF (flow's final report)
     - 13 minutes at 12 threads

Sign-off of the slice (``signoff run signoff/ni_slice_revb.toml -j 10 -D revb=build/revb_f1``
at ``e0df00f``, 1,077 s) gives SIGNOFF FAIL with 27 groups passed. It passes the frozen pins,
ports, pin order and outline against run slice-r13, slack at every corner and mode (setup
+8.1 ps, hold +7.5 ps), LVS, DRC, routing, IR, the bench, the gate-level bench, coverage and
mutants. It fails three items:

* the port skew of ``clk``: 55.0 ps against 44.4 ps, 13 of 1,038 port registers over, the latest
  ``mwr_data[35]`` at 345.2 ps against a mean of 290.2 ps at SS. The base slice's tree balanced
  its port registers to 29.3 ps. This tree was built by the same script on a different netlist
  and was not aligned afterwards;
* the utilization goal: 57.39% against at most 54.5% (10,898 um\ :sup:`2` of cells, against
  9,769.2 for run slice-r13), about 2.5 points over the synthesis estimate, since the tree,
  repair and 1,990 hold buffers add more than in the base;
* the record: the run was made without ``--record``, so ``runs/signoff.csv`` has no row for it.

Excerpts are in ``runs/signoff_excerpts_revb_f1.txt``.

The top on the revision-B views
-------------------------------

``make revb-top-gds`` runs the top's final stage on run top-r18's final database with the
revision-B slice's views. Its first start stopped because the rule copied the base database
under the name of the ECO's first stage, where the final stage loads the hold pass's output;
both the name and the reports folder are mended. The flow's final report then reads -21.5 ps of
setup at SS on 4 endpoints, the worst from ``u_slice0`` into ``bus_rsp_rdata[2]`` (the slice's
register read data into the top), and -5.1 ps of hold at FF. The top needs a timing ECO on the
revision-B views before its sign-off, which was not run.

What is open
------------

* The slice's port skew, to be mended by aligning the late port registers' clock leaves, and
  its utilization over the goal.
* The top's timing ECO on the revision-B views, then the top's sign-off of revision B.
* ``make handoff-revb``, the pin order comparison of both revisions and release 1.0.
