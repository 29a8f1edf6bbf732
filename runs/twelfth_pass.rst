Twelfth pass: the top's hold pass aimed at flat timing
======================================================

Figures in this record come from the runs named beside them; the run table is ``runs/runs.csv``.
The top's run went from a worktree of commit ``fb83cba`` (the flow of ``9998a86`` with the
netlist fix), the flat-slack sessions at 4 threads and the hold pass at 12.

Why sign-off and flat timing disagreed
--------------------------------------

Run top-r17 passed sign-off with +0.1 ps of setup at SS and +4.1 ps of hold at FF, while
``make flat-timing`` on the same layouts read -48.4 ps and -20.9 ps (``runs/eleventh_pass.rst``).
A timing session on sign-off's inputs showed where a view loses the difference. The worst setup
path, ``reg_req_addr[3]`` into slice 0, reaches the slice pin through a chain of four repair
buffers up the spine, and its last 123 um give 187 ps of slew at the pin. The slice's view holds
the pin as one setup value (89.0 ps) taken at an ideal edge, so the top reads +11.6 ps, while the
slice's first gates behind that edge (three hold buffers and the input buffer) cost about 60 ps
more when timed flat. Only 54 of the slices' 3,040 timed inputs have both more than 100 ps of slew
and less than 60 ps of slack by the views, so repeating every slow net, as trial top-r16 did,
treats the wrong set.

For hold, the core inputs' budget counts from the mean clock arrival of the registers. Sign-off
of the top sees only the top's own registers, flat timing also the slices', whose mean lies
earlier. That difference, and the slice registers' own spread, left 1,273 slice input pins (838
of them ``mrd_rsp_data`` and 405 ``dsc_post_data``) under zero by flat timing.

The flow change
---------------

Neither difference can be read from the views, so the top's hold pass now times the repeat pass's
layout flat first (``flow/scripts/flat_slack.tcl``: the top's netlist and parasitics with the
final slice's, one corner a session, setup at SS in func mode and hold at FF in func and shift
mode). Each endpoint of the top's own timing gets its flat slack: a slice input pin the worst of
the leaf pins that it drives inside its slice, a top register or output port its own. Where the
flat figure is lower than the top's, the difference becomes that endpoint's extra margin for the
rest of the pass (``flow/scripts/flat_margin.tcl``). The threshold-voltage swaps, the launch
advance and the hold buffers then count each endpoint's slack with its extra margin taken off,
and a hold buffer still needs 30 ps of setup by the same count. Without the figures the pass is
the one of run top-r17. ``make flat-margin-cases`` shows the reader stop on a missing, empty,
misnamed or unparsed figure file.

On the repeat pass's layout of run top-r17 the flat sessions read -77.3 ps of setup and -28.2 ps
of hold (each about 4 minutes and 7.6 GB). 5,735 setup endpoints and 2,850 hold endpoints got
extra margin, up to 72.8 and 77.4 ps.

Run top-r18
-----------

The hold pass took 319 threshold-voltage swaps (six of them launch advances, among them the roots
of the east eject gate's and the west steering gate's subtrees) and 1,892 hold buffers on 1,351
endpoints, and
routed 3,243 nets again: 185 violations, then 2, 2 and 0 (1,471 s in all). 96 hold endpoints were
left, since their setup by the same count was under 30 ps: the handshake inputs
``dsc_cpl_ready``, ``mrd_req_ready``, ``dsc_post_valid`` and ``mwr_ready``, whose paths run deep
into the slice. The pass's own estimate after the swaps was -18.3 ps of setup.

.. list-table:: Runs top-r17 and top-r18 on run slice-r13
   :header-rows: 1

   * - figure
     - run top-r17
     - run top-r18
   * - sign-off setup at SS
     - +0.1 ps
     - +0.1 ps
   * - sign-off hold at FF
     - +4.1 ps
     - +3.1 ps
   * - flat setup at SS (func)
     - -48.4 ps, 321 endpoints
     - -18.2 ps, 142 endpoints
   * - flat hold at FF (func)
     - -20.9 ps, 1,699 endpoints
     - -6.8 ps, 13 endpoints
   * - cell area by sign-off
     - 4,019.1 um2
     - 4,156.2 um2
   * - power at TT
     - 431.0 mW
     - 431.1 mW

Sign-off (``signoff run signoff/ni_top.toml -j 10 --record`` at ``7d05ae8``, 3,885 s beside the
revision-B slice's route) gives SIGNOFF PASS at ``ni_top``: 29 check groups, clock slew 37.4 ps
at TT, port skew 37.7 ps, IR 1.91%. Excerpts are in ``runs/signoff_excerpts_twelfth.txt``.
``make flat-timing`` on its netlists and parasitics (shift mode: +415.9 ps of setup at SS) leaves
these misses:

* Setup, 142 endpoints, nearly all from the top into the slices. The worst is the eject bus into
  slice 2 (``ej_flit_q[46]``, -18.2 ps). Every cell of its top part, from the launching register
  through the channel repeaters to the last rebuffer, is at SLVT already, and that rebuffer still
  gives 90.1 ps of slew at the slice pin. One path from slice 7 into the eject credit count
  stays at -9.1 ps, as in run top-r17.
* Hold, 13 endpoints, the worst ``core7_dsc_cpl_ready`` into ``u_slice7/dsc_cpl_valid``
  (-6.8 ps). These are the handshake inputs that the pass left, whose setup and hold windows
  together are narrower than the flat difference.

What was not done
-----------------

The block stays not signed off, since flat timing still misses. The remaining setup needs the
slow edges at the slice pins removed where they arise (the repair chains of the spine ending
next to each pair of slice pins) or views characterized at the edge the top delivers. The
remaining hold needs the handshake inputs' paths inside the slice shortened, which is a slice
change. ``make clock-tree`` on run top-r18 reads 854.5 ps of insertion and 303.0 ps of skew at
SS (run top-r15: 841.2 and 294.0 ps). Its tree is run top-r17's with six clock buffers taken to
SLVT by the launch advance, and the flat clock tree stays open as well.
