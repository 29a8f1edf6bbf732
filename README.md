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

![Placed slice, run slice-p9](runs/ni_slice_placed.png)

The specification is `doc/spec.rst`, what is seen at the ports and registers is in
`doc/interface.rst`, the review table is `doc/design_review.rst`, the protocol models are
described in `doc/model.rst` and the integration notes are in `doc/integration.rst`.

## Status

This revision carries the first full pass part of the way. The flow has every stage from the
RTL to GDS for both levels (clock tree, global and detailed routing, fill, final database,
GDS and the slice's views), and `make signoff` runs the sign-off command on each level and the
project's own checks. Both levels have been routed globally. The slice's detailed route converged
to an empty DRC report, but the stage's filler placement then failed and its database was lost,
and the top's detailed route was stopped (`runs/first_pass.rst`). So no level has a GDS yet, the
sign-off command has not run on a layout, and nothing is signed off. The RTL is not frozen.

| target | required | measured | commit, run |
|---|---|---|---|
| throughput at the router port | 1 flit/cycle each way | 1.0000 in, 1.0000 out | `1f9dad5`, bench `+test=workload` |
| one slice, one VC | 1 flit/cycle at `FLIT_DEPTH` 5 to 8 | 1.0000 in and out at 5 and 8 | `1bea6d4`, `make tb_flit_depth`, `runs/flit_depth.rst` |
| eject latency, north pins to last beat | at most 20 cycles | 18 cycles | bench `+test=latency`, `a78c9f0` |
| bench runs on the RTL | all pass, 90% lines and branches | 16 of 16 items, coverage passed | CI dry run on a clean clone at `a04f5e3` |
| mutants | 85% of 30, 70% of 20 in control | both draws passed | CI dry run at `a04f5e3` |
| slice setup WNS after global route, SS | 0 | -78.8 ps, worst at a clock-gate enable | run slice-r1, `runs/first_pass.rst` |
| slice global-route overflow | 0 | 0 | run slice-r1 |
| top setup WNS after the clock tree, SS | 0 | -471.0 ps | run top-r1 |
| slice cells | about 26,000 estimated, 52,000 locked | 48,895 synthesized (13,712 flops) | run slice-r1 synthesis |
| insertion delay, skew | 590 ps, 100 ps | slice alone 245 to 351 ps at SS; top's flops about 944 ps | run slice-r1 views, run top-r1 |
| SLVT share | at most 32% | 0% (synthesis maps LVT and RVT, repair swaps to LVT only) | run slice-r1 |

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
