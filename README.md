# Laberge-NI cluster message network interface

Laberge-NI connects the eight cores of a cluster to the cluster's mesh router. Each core has
its own slice (`ni_slice`, placed eight times), which reads posted messages from core memory,
sends them as packets of one header flit and four 128-bit payload flits, and writes received
packets into receive channels in core memory. A message is admitted by the receiver (request,
then grant, refuse or reject) before its data is sent, so a receiver never has to take a
packet it has no room for. The top (`ni_top`) merges the slices' flits onto the router's
inject channel, steers eject flits to the slices, keeps the link credits of two virtual
channels and hosts the register ring node. The block is built in the ASAP7 kit at 1.125 GHz,
with five SRAMs in each slice and forty in the block.

![Routed slice in the outline of the specification, run slice-r13](runs/ni_slice_routed.png)
![Routed top with the slices' layouts merged (routing layers M2 to M9), run top-r18](runs/ni_top_routed.png)

The specification is `doc/spec.rst`, what is seen at the ports and registers is in
`doc/interface.rst`, the review table is `doc/design_review.rst`, the protocol models are
described in `doc/model.rst` and the integration notes are in `doc/integration.rst`.

## Status

**The block as it stands is not signed off at either level.** The RTL mends four faults seen
at the ports (`runs/thirteenth_pass.rst`, `runs/fourteenth_pass.rst`): a full message table no
longer deadlocks under many-to-one traffic, because staged data of a message without its grant
is thrown away and read again after the grant once a granted message has data to send (at
once for a refused message, after 63 cycles for an unanswered one), while messages are still
read ahead of their answers so that a lone slice keeps one flit per cycle; the reply queue
holds 7 answers, so a burst of requests one a cycle is answered in full; the inject arbiter no
longer starts a slice twice in a row after a single-flit packet; and the descriptor-order
pointer no longer holds a retired slot behind reads after a grant. **No layout of the present
RTL is signed off.** Its slice is routed clean: run slice-r25 (`runs/seventeenth_pass.rst`)
routes the tree's inner clock nets under the default rule, which took the slice's first route
iteration from 54 to 19 minutes at 11 threads, and the whole detailed route to 0 violations in
2 h 9 min (two stages of 69 and 60 minutes, against four to five hours before). After
its ECO stages the flow's final report still reads setup -34.5 ps at SS on the core inputs `mwr_ready` and
`dsc_cpl_ready` into the write port and the completion registers (and 152.4 ps of clock slew at
TT on a leaf net that feeds four clock gates, where sign-off's clock check passes), and its sign-off (`signoff run signoff/ni_slice.toml --record` on run slice-r25)
fails setup by 34.2 ps at SS on 51 endpoints (`dsc_cpl_ready` into `dsc_cpl_data[7]`), and was stopped unfinished when this pass ended: 22 check groups had passed or were
N/A, among them equivalence, LVS, clocks, electrical, bench, coverage and power, and routing, DRC,
IR drop, mutants and the gate-level bench had not reported. The top has
reached global route on that slice's tree views (run top-r24: no overflow, -36.5 and -0.2 ps) and
its detailed route was stopped in its second iteration (12,770 violations at its 40% mark) so
that the slice's sign-off had the machine; revision B's slice has reached global route only (run revb-f3: no overflow,
-26.1 and +8.7 ps). **The last finished layouts, routed and signed off, are of commit `959b7cb`,
before the mends, and still carry the faults above**: runs slice-r13 and top-r18 and the
revision-B run revb-f1 below, whose `make signoff` rebuilds them with the flow of that commit.
The slice's setup on those core inputs, then the top and revision B on the
present RTL and their sign-off, are the next work.

Before the mends both levels of the base were signed off, each from held databases of earlier runs: run slice-r13
gives **SIGNOFF PASS** at `ni_slice`, 28 check groups (`signoff run signoff/ni_slice.toml --record`
at `16a9501`, 1,409 s; setup +4.5 ps at SS, hold +5.5 ps at FF, clock slew 51.3 ps at TT, port
skew 29.3 ps, IR 0.63%), and run top-r18 gives **SIGNOFF PASS** at `ni_top`, 29 check groups
(`signoff run signoff/ni_top.toml --record` at `7d05ae8`; setup +0.1 ps at SS, hold +3.1 ps at FF,
clock slew 37.4 ps at TT, port skew 37.7 ps, IR 1.91%, DRC, LVS, levels, bench, gate-level bench,
coverage, mutants, power 431 mW at TT). **The block is not signed off.** The project's own flat
timing across both levels (`make flat-timing` on runs slice-r13 and top-r18) misses setup by
18.2 ps at SS on 142 paths into the slices and hold by 6.8 ps at FF on 13 handshake inputs, where
sign-off, which times the top by the slices' views, reads +0.1 and +3.1 ps: the views are
characterized at an ideal input edge while the top's long wires deliver slow ones, and flat core
inputs count from the mean arrival of all registers, which lies earlier than the top's own. One `make signoff`
from a clean checkout has not yet run to its end. The open items stand in `signoff/pending`:
flat setup and hold, the flat clock tree (854.5 ps of insertion and 303.0 ps of skew at SS against
590 and 100, `make clock-tree` on runs slice-r13 and top-r18), the slice's utilization (52.30%
against 50% within half a point), the 64-byte data rate both ways (one packet every six cycles
against five), a lone slice's 64-byte rate one way (0.6240 data flits a cycle against 1.0) and
a lone slice's rate with messages of 65 to 128 bytes at a receiver's round trip (0.8410 flit a
cycle against 1.0).

The twelfth pass (`runs/twelfth_pass.rst`) aimed the top's hold pass at flat timing: it times
the repeat pass's layout flat with the slice's netlist and parasitics and gives each endpoint the
difference between the flat slack and its own as extra margin, which took flat timing from -48.4
to -18.2 ps of setup and from -20.9 to -6.8 ps of hold (run top-r18 against run top-r17). The
eleventh pass (`runs/eleventh_pass.rst`) closed the top's last setup misses by sign-off's views in its clock tree, and then found them open in flat timing.
A timing session on sign-off's own inputs showed both causes: the eject registers into slice 3
were tight on both sides, and the core inputs' budget, which counts from the top's registers,
lost its last picoseconds to the derate on the unshared clock paths. The ECO's threshold-voltage
pass now takes three taps and one delay chain of the top's tree to SLVT, which moves the top's
registers about 8 ps earlier, and clocks a register that launches a failing path earlier by taking
its own clock buffers to SLVT, keeping each swap only where no other path or hold loses. The tenth
pass (`runs/tenth_pass.rst`) made the routed ECO route only what it changed and signed off the
slice. `runs/signoff.csv` holds the recorded sign-off figures of runs slice-r13 and top-r18.

The RTL is frozen at commit `29eb725`. From there on an RTL change needs a reason from a report, a
review or a failing test. These have landed:

- The eject steering is pipelined once more, with a head register for each VC and one steering
  register for each column (the 672 ps setup miss of run top-r2). Eject latency 19 cycles.
- The slice's core address ports lose bits 3:0, which the top ties low with its own cells (the
  top's 64 unconstrained endpoints).
- Eager admission of single-packet messages (review finding R12): a message of at most 64 bytes
  goes out without a request and completes on the receiver's grant. 64-byte messages now move one
  data packet every five cycles one way and every six both ways. No design that keeps the
  protocol's guarantees reaches five cycles both ways (specification, "Admission cost and
  throughput"), and that miss stands in `signoff/pending`.
- Three timing changes from run slice-r4's global route, none of which changes what is seen at a
  port: the admission pipeline's clock-gate enable leaves out the blocking compares (proved equal
  to its registers' load condition in every state, `make formal-admit-enable`), the admission
  request queue loads its free entry on every request, and the register port loads its request
  fields every cycle.
- The write port's register takes `mwr_ready` in the last gate before each bit, as a select
  between its next values for a ready and a stalled core (run slice-r6's -111.1 ps at global
  route); proved equal, register for register, to the earlier form (`make formal-write-port`).

- Four faults seen at the ports, each with a bench run that fails before the mend. Messages
  are read ahead of their answers, and a staged packet that waits for an answer while a granted
  message has data to send is thrown away with the rest of its message's data, which is read
  again after its grant (the admission window model, `make model`, fails with descriptor order
  and no discard and passes with this rule; review findings W1 to W7 and D1 to D8). The reply
  queue holds 7 answers. The inject arbiter's pick in a start's cycle ranks the slices after
  the starting one. The descriptor-order pointer passes a closed slot while the reader is busy.
  A register command that only a write-back holds now keeps requests out, and a grant of an
  eager packet that arrives before its repeated request has left withdraws that request.

Each architectural change was specified first, and read against the specification by a reviewer who
had no part in it; the findings are in `doc/design_review.rst`. Revision B (CRC-32 per packet) is
written as `eco/revb.patch` with its own bench runs (`make revb-bench`: 12 top runs and 3 slice
runs passed on the patch before the mends, and again on the present base at `a6570bc`, where
the patch applies with no offsets, with 16 damaged packets and 16 status-4 notifications in the
top's CRC cases, 8 and 8 in the slice's, and the two-packet stream at 1.0000 flit a cycle); its second reading found no RTL fault, and its five findings are closed: three fixed in the patch,
and two (a damaged eager packet that is also dropped or refused counts twice in `ERR_COUNT`; the
error completion's time, 18 cycles against the 20-cycle bound) stated in the documents and checked
by the bench. The send-side CRC fold that restored the send rate was read again on its own (finding
B6, no fault in the cases worked). Its synthesized slice is 13.3% larger in cells (58,676 against
51,781) and 12.1% in cell area, about 54.8% of the base outline (`make revb-synth-area` at
`d725698`, whose slice netlist is the one at `abeb9c6`). Its CRC steps now start from registers,
which took the placed slice from -75.7 to -34.3 ps of setup at SS (third reading B7 and B8, no
fault found). The first revision-B slice layout (run revb-f1, `runs/revb_first_layout.rst`) routes
clean in the base outline and pins and meets setup and hold at sign-off, but fails its port skew
(55.0 ps against 44.4) and its utilization goal (57.39% against 54.5%), and the top on its views
reads -21.5 ps of setup at SS in the flow, so revision B is not signed off.

| target | required | measured | commit, run |
|---|---|---|---|
| throughput at the router port | 1 flit/cycle each way | 1.0000 in, 1.0000 out | bench `+test=workload`, CI dry run at `4844091` |
| data rate, 64-byte messages | one packet every 5 cycles (1.0 data flit/cycle) with any mix of slices | all eight slices sending: 1.0000 one way, 0.8333 in and 0.8313 out both ways; one slice alone: 0.6240 one way (one message every 8.00 cycles, 16 back-to-back in 116 cycles, read latency 1, answers one cycle after the tail), a miss in `signoff/pending` | bench `+test=single_slice +data_rate`, CI dry run at `4844091` |
| one slice, one VC | 1 flit/cycle at `FLIT_DEPTH` 5 to 8 | 1.0000 in and out at 5 and 8, router credit delay 5 | `make tb_flit_depth` at `87310b9`; about 35 min with both depths built side by side (`63fb085`), most of it in compiling |
| one slice, messages of 65 to 192 bytes | one flit/cycle at the router port with any mix of slices, read latency up to 14 | one slice alone at read latency 14, each grant on `rt_ej_flit` 20 cycles after its request: 0.8410 at 128 and at 65 bytes (0.7640 data flits, one message every 12.99 cycles), a miss in `signoff/pending`, and 1.0000 at 192 bytes; with each grant one cycle after its request, 1.0000 at 128 and at 65 bytes | bench `+test=single_slice`, phases `round_trip_20` and `two_packet`, CI dry run at `7a321b4` |
| eject latency, north pins to last beat | at most 20 cycles | 19 cycles (data and eager packets) | bench `+test=latency`, CI dry run at `4844091` |
| router eject credit loop | block share 3 cycles, 8 in all with the router's 5 | 3 and 8, 1.0000 flit/cycle | bench `+ej_credit_delay=5`, CI dry run at `4844091` |
| bench, coverage, mutants | all pass, 90% lines and branches, 85% of 30 and 70% of 20 | top: 16 of 16, coverage and mutants pass on the mended RTL; slice: 29 of 30 and 19 of 20 with its own bench (before the timing changes) | top: CI dry run at `4844091`; slice: `signoff run --only bench,mutants` at `9a346da` |
| slice outline | at most 22,900 um2, 50% at base freeze | 22,842.8 um2 (155.52 x 146.88 um); 52.30% of the core routed (9,769.2 um2 of cells) | run slice-r13, sign-off at `16a9501` |
| slice detailed route | 0 violations | present RTL: 0 in two stages of about 69 and 60 minutes at 11 threads with the tree builder's clock rule off (25,560 violations after the first iteration, 132 after the fourth; peak 31.1 GB), run slice-r25; RTL of `959b7cb`: 0 after 10 iterations (12,286 s at 8 threads, 26.6 GB, run slice-r9), the ECO's route 67 then 0 (8 minutes at 12 threads, 27.1 GB, run slice-r13) | runs slice-r25, slice-r9 and slice-r13 |
| slice timing at global route (flow's estimate) | 0 ps at SS and FF | setup -19.0 ps, hold +12.0 ps, with `mwr_ready` in the last gate of the write port and data-bus registers by their logic (against -111.1 ps in run slice-r6) | trial slice-t13 (netlist identical to `abeb9c6`) |
| slice clock tree | at most 250 ps below the pin at SS, 55 ps skew | 281.1 ps mean and 322.5 ps max below the pin (flow's clock report on the final layout); port skew 29.3 ps, clock skew 63.0 ps and clock slew 51.3 ps at TT at sign-off (run slice-r13) | run slice-r13 |
| top outline | at most 220,000 um2, twice as tall as wide | 219,721 um2 (331.344 x 663.12 um, 2.001) | run top-r3 |
| top routing | no overflow, then clean | 1 overflow at global route (allowed at the top); detailed route 0 violations after 7 iterations (5,207 s at 6 threads, 16.8 GB, run top-r10); the ECO's routes 0 violations (route pass 3,724 s at 6 threads, run top-r12; repeat pass 1,918 s and hold pass 1,008 s at 8 threads, run top-r13; hold pass again 967 s at 8 threads, run top-r15; hold pass with 1,892 hold buffers 185 then 0 violations, run top-r18); sign-off's routing check and LVS find nothing | runs top-r10, top-r12, top-r13, top-r15 and top-r18 |
| insertion delay, skew | 590 ps, 100 ps at every corner | flat through both levels: 854.5 ps and 303.0 ps at SS, 706.3 and 251.7 at TT, 620.6 and 219.8 at FF; block pin to slice pins up to 364.9 ps at SS (budget 280), inside a slice 295.6 ps at most (budget 250) | `make clock-tree` on runs slice-r13 and top-r18 |
| slice at sign-off | clean, 0.7% IR | SIGNOFF PASS: 28 check groups pass (setup +4.5 ps, hold +5.5 ps, slew, clock slew 51.3 ps at TT, port skew 29.3 ps, IR 0.63%, DRC, LVS, routing, equivalence, bench, gate-level bench, coverage, mutants) | run slice-r13, `signoff run signoff/ni_slice.toml --record` at `16a9501` (1,409 s) |
| top at sign-off | clean, 2.3% IR | SIGNOFF PASS: 29 check groups pass (setup +0.1 ps at SS, hold +3.1 ps at FF, no slew pin over 320 ps, clock slew 37.4 ps at TT, port skew 37.7 ps, IR 1.91%, DRC, LVS, routing, levels, bench, gate-level bench, coverage, mutants, power 431 mW at TT, cell area 4,156.2 um2); the project's flat timing misses (setup -18.2 ps at SS on 142 endpoints, hold -6.8 ps at FF on 13) | run top-r18 on run slice-r13's views, `signoff run signoff/ni_top.toml --record` at `7d05ae8` (3,885 s beside other runs); flat timing on its sign-off netlists |
| SLVT share | at most 32% | slice: 5.10% of cells (3.62% of cell area); top: 9.83% of its own cells (11.52%); block 5.34% (4.00%) | `make vt-share` on runs slice-r8 and top-r9 |

`make signoff` has not been run end to end in one go. In the fifth pass its parts took: the slice
from synthesis to global route about 40 minutes, its detailed route 7,138 s at 11 threads, its
last stages and views 8 minutes and its sign-off 1,445 s; the top from synthesis to global route
about 65 minutes on the slice's views after its tree (beside the slice's route), its detailed route
7,526 s at 4 threads, its last stages 4 minutes, and its sign-off without DRC 1,457 s, with DRC
about 75 minutes more (run top-t8). `make signoff` as written builds the levels one after the
other, about 8 hours at these thread counts; with the top started on the slice's views after its
tree, as in this pass, about 5 hours.

In the seventh pass the slice's detailed route took 12,340 s at 8 threads (run slice-r8), its last
stages and views 9 minutes and its sign-off 2,313 s; the top from placement to global route took
about 45 minutes on the slice's global-route views, its detailed route 5,849 s at 6 threads (run
top-r9), its last stages 4 minutes and its sign-off without DRC 1,346 s, beside the slice's route
and sign-off. The top's DRC took 7,786 s in the sixth pass (run top-r8).

In the tenth pass the slice's ECO stages, from its routed database to its views, took about 28
minutes at 12 threads (run slice-r13) and its sign-off 1,409 s at 6 jobs; the top's repeat and
hold passes took 49 minutes at 8 threads (run top-r13) and its full sign-off, DRC included,
2,535 s at 12 jobs. In the eleventh pass the top's hold pass, final stage and GDS took 18 minutes
at 8 threads (run top-r15) and its full sign-off 2,690 s at 12 jobs. In the twelfth pass the three
flat-slack sessions took 4 minutes side by side at 4 threads each, and the hold pass with 1,892
hold buffers 1,471 s at 12 threads (run top-r18).

The run table is `runs/runs.csv`, with a record of each run that decided something. Open
items stand in `signoff/pending`, one row each with its figure.

## Use

| command | what it does |
|---|---|
| `make test` | the CI checks: bench through sign-off, the slice through placement with its own checks, bad inputs of those checks, early constraint checks of both levels |
| `make unit` | the designers' unit benches |
| `make reset-xcheck`, `make reset-xcheck-bad` | four-state reset simulation in Icarus, and its bad inputs |
| `make model`, `make model-broken` | the Murphi protocol models and their broken variants (not in CI) |
| `make tb_flit_depth` | full rate into and out of one slice at `FLIT_DEPTH` 5 and 8 |
| `make slice-place`, `make top-place` | synthesis, floorplan, grid, scan and placement of each level |
| `make slice-gds`, `make top-gds` | each level on to its clock tree, routing, fill, final database and GDS |
| `make revb-bench`, `make revb-synth-area` | revision B (`eco/revb.patch`) applied to a copy of the tree: its bench, and its slice's synthesized area against the base |
| `make signoff` | both levels to GDS, `signoff run` on each with `--record`, then the own checks below, each with its bad input |
| `make scan-shift`, `make scan-shift-bad` | scan shift through every chain of both final netlists |
| `make pin-order`, `make pin-order-bad` | each level's pin order (edge, layer, order, offset) written from its final database into `build/handoff` and read back against it; a moved pin must fail |
| `make figures`, `make figures-bad` | flat timing across both netlists, flat insertion delay and skew, threshold-voltage share, partition utilization and gaps |
| `make formal-admit-enable`, `make formal-admit-enable-bad` | proof that the admission pipeline gate's enable equals its registers' load condition in every state, and a wrong enable that must give a counterexample |
| `make formal-write-port`, `make formal-write-port-bad` | proof that the write port's register, with `mwr_ready` in the last gate before each bit, equals the earlier form that loaded it under one enable, register for register; a wrong select that must stay unproven |
| `make revb-layout`, `make revb-signoff` | revision B's slice placed and routed in the base outline and pins, the top's final stage with its views, and the sign-off command on both revision-B configurations (the slice and its sign-off run once, run revb-f1; the top's sign-off not yet) |
| `make compare-pins`, `make compare-pins-bad` | every pin, macro place and the outline of revision B against the base; a moved pin must fail |
| `make power-sources-check`, `make power-sources-check-bad` | the bump source points that both tops' sign-off reads (`signoff/ni_top.power.toml`), printed again from the top's grid and compared; a moved point must fail (`make power-sources` writes the file) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both revisions and both levels into `build/handoff`, with a checksum list |

`build/` holds every result and can be removed at any time; every result is rebuilt from the
committed files.

## Tools

The flow uses the tools on this machine's path: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and rumur for `make model` (installed by `make model-tools`). Sign-off is the
installed `signoff` command, which the project needs and does not ship; only its SIGNOFF PASS
counts as signed off.
