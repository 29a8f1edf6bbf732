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

![Routed slice, run slice-r2](runs/ni_slice_routed.png)

The specification is `doc/spec.rst`, what is seen at the ports and registers is in
`doc/interface.rst`, the review table is `doc/design_review.rst`, the protocol models are
described in `doc/model.rst` and the integration notes are in `doc/integration.rst`.

## Status

Both levels have been taken to GDS once (runs slice-r2 and top-r2, `runs/second_pass.rst`), and
the sign-off command has run on each in every mode and check group, with its figures recorded in
`runs/signoff.csv`. Neither level is signed off. The slice is routed clean and passed 22 check
groups, DRC, LVS and IR drop among them. Its structure and mutant misses have since been mended
(allowed tied-low and reserved ports, sharper bench checks, each seen to pass in an `--only`
run). It misses setup by 56.9 ps at SS, hold by 1.4 ps, the slew limit at 78 pins and the port
skew. The top's detailed route was held to six iterations and left
4,727 violations where the spine meets the north band, and it misses timing by 672 ps (a logic
depth fault of the eject steering), IR drop and the clock budgets. Every miss stands in
`signoff/pending` with its figure.

The RTL is frozen at commit `29eb725` (the top's reset registers kept apart). From there on an
RTL change needs a reason from a report, a review or a failing test. Three have landed since: the
eject steering is pipelined once more (a head register for each VC and one steering register for
each column, for the 672 ps setup miss of run top-r2, read against the specification by a
reviewer, `doc/design_review.rst`), and the slice's core address ports lose bits 3:0, which the
top ties low with its own cells (the top's 64 unconstrained endpoints), and eager admission of
single-packet messages (the data-rate finding R12, below).

Admission cost each message a request flit and a reply flit, so 64-byte messages moved one data
packet every six cycles one way and every seven both ways, against the requirement's one every
five. The specification works through cheaper designs and builds eager single-packet messages:
a message of at most 64 bytes goes out without a request and completes on the receiver's grant.
The bench now reads one 64-byte packet every five cycles one way and every six both ways (the
third RTL change, model-checked and reviewed). No design that keeps the protocol's guarantees
reaches five cycles both ways, and that miss stands in `signoff/pending`.

| target | required | measured | commit, run |
|---|---|---|---|
| throughput at the router port | 1 flit/cycle each way | 1.0000 in, 1.0000 out | bench `+test=workload`, sign-off run of top-r2 |
| one slice, one VC | 1 flit/cycle at `FLIT_DEPTH` 5 to 8 | 1.0000 in and out at 5 and 8 | `make tb_flit_depth` at `29eb725` |
| eject latency, north pins to last beat | at most 20 cycles | 19 cycles | bench `+test=latency`, `signoff run --only bench` on the eject pipeline |
| data rate, 64-byte messages | one data packet every 5 cycles (1.0 data flit a cycle) | 1.0000 data flits a cycle one way, 0.8343 in and 0.8327 out both ways | bench `+test=single_slice +data_rate` on the eager RTL |
| bench runs on the RTL | all pass, 90% lines and branches | 16 of 16 items, coverage passed | sign-off runs of slice-r2 and top-r2 |
| mutants | 85% of 30, 70% of 20 in control | top passed; slice 26 of 30 and 19 of 20 after the new checks | `signoff run --only mutants` at `bb22041` |
| slice setup and hold | 0 | -56.9 ps at SS, -1.4 ps at FF | run slice-r2, sign-off |
| slice DRC, LVS, routing | clean | clean (0 router violations) | run slice-r2, sign-off |
| slice static IR drop | 0.7% of the 3% | 0.62% on VDD | run slice-r2, sign-off |
| slice cells and area | 52,000 locked | 55,739 placed, 9,194.9 um2 of cells, 46.3% of the core | run slice-r2 |
| top setup and hold | 0 | -672.4 ps at SS, -61.5 ps | run top-r2, sign-off |
| top routing | clean | 4,727 router violations, 124 shorts | run top-r2 |
| top static IR drop | 2.3% of the 3% | 7.41% on VDD, 13.73% on VSS | run top-r2, sign-off |
| insertion delay, skew | 590 ps, 100 ps | 1,113.0 ps and 294.6 ps flat at SS (540.8 ps to the slice pins, up to 374.5 ps inside) | run top-r2, `make clock-tree` |
| SLVT share | at most 32% | 0% (synthesis maps LVT and RVT, repair swaps to LVT only) | runs slice-r2 and top-r2 |

`make signoff` has not been run end to end in one go. Its parts were run in this pass, and from
their times it takes about 8 hours at 7 to 8 threads: the slice to GDS about 3 h 45 min (2 h 35
min of it in detailed routing), the top about 2 h 10 min, the two sign-off runs 17.5 and 40
minutes, and the own checks about 1 h 15 min (`runs/second_pass.rst`).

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
| `make figures`, `make figures-bad` | flat timing across both netlists, flat insertion delay and skew, threshold-voltage share, partition utilization and gaps |

`build/` holds every result and can be removed at any time; every result is rebuilt from the
committed files.

## Tools

The flow uses the tools on this machine's path: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and rumur for `make model` (installed by `make model-tools`). Sign-off is the
installed `signoff` command, which the project needs and does not ship; only its SIGNOFF PASS
counts as signed off.
