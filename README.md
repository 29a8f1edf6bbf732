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

This revision is the trial netlist: specification, protocol models, full-size RTL, testbench,
constraints and a Tcl flow that carries both levels through placement. Nothing is signed off:
no level has a clock tree, routing or GDS yet, and the RTL is not frozen. Figures from placed
databases rest on ideal clocks and on the kit's typical-only SRAM views, so they are estimates.

| target | required | measured | commit, run |
|---|---|---|---|
| throughput at the router port | 1 flit/cycle each way | 1.0000 in, 1.0000 out | `1f9dad5`, bench `+test=workload` |
| one slice, one VC | 1 flit/cycle at `FLIT_DEPTH` 5 to 8 | 1.0000 in and out at 5 and 8 | `1bea6d4`, `make tb_flit_depth`, `runs/flit_depth.rst` |
| eject latency, north pins to last beat | at most 20 cycles | 18 cycles | `1f9dad5`, bench `+test=latency` |
| bench runs on the RTL | all pass | 12 of 12, lines 99.6%, branches 99.4% | CI at `1743593`; coverage at `b7e8edb` |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 and the control draw passed | `signoff run --only mutants` on the final bench, `runs/function.rst` |
| slice setup WNS, placed, SS | no worse than -44 ps | -18.2 ps | `295ef59`, run slice-p9 |
| top setup WNS, placed, SS | no worse than -44 ps | -42.4 ps | `295ef59`, run top-p5 |
| slice cells | about 26,000 estimated | 48,895 (13,712 flops) | run slice-p9 synthesis |
| partition utilization | 50% at base freeze | 42.9% placed, outline from the first synthesis | run slice-p9, `runs/slice_outline.rst` |
| insertion delay, skew | 590 ps, 100 ps | no clock tree yet | |
| SLVT share | at most 32% | 0% (synthesis maps LVT and RVT) | run slice-p9 |
| static IR drop | 0.7% slice, 2.3% top | not run | |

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

`build/` holds every result and can be removed at any time; every result is rebuilt from the
committed files.

## Tools

The flow uses the tools on this machine's path: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and rumur for `make model` (installed by `make model-tools`). Sign-off is the
installed `signoff` command, which the project needs and does not ship; only its SIGNOFF PASS
counts as signed off.
