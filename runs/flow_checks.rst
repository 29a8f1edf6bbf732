Flow checks on bad inputs
=========================

``make flow-cases`` runs each deliberately bad input in ``tests/cases`` through the check that must
catch it, on the placed slice of run ``slice-p5``. An SDC case replaces the port constraints; a Tcl
case damages a copy of the placed database. Every case failed its check with the expected item
(8.5 minutes on 4 threads)::

    case sdc_typo: failed as expected: CHECK FAIL sdc: get_ports ej_vallid matches nothing
    case sdc_no_outputs: failed as expected: CHECK FAIL constrained: 447 endpoints are unconstrained: {dsc_cpl_data[0]} ...
    case macro_overlap: failed as expected: CHECK FAIL macros: u_completion.u_sram.u_macro lies outside the core
    case supply_open: failed as expected: CHECK FAIL supply: _79614_/VDD is not on a POWER net
    case keep_out_intrusion: failed as expected: CHECK FAIL keep_out: 1 logic cells stand in the keep-out of u_completion.u_sram.u_macro
    case pin_wrong_side: failed as expected: CHECK FAIL pins: irq is on the east edge, planned west
    case pin_above_top_layer: failed as expected: CHECK FAIL layers: inj_flit[0] pin is on M7, above M6
    case macro_mirrored: failed as expected: CHECK FAIL orientation: u_rx.u_drain.u_slots_low.u_macro stands MY with its pins facing east, planned R0 facing west
    case chain_broken: failed as expected: CHECK FAIL chains: chain 0 does not reach scan_out[0] after 2474 flops
    case utilization_overfull: failed as expected: CHECK FAIL utilization: 53.5% is outside 40.0% to 50.0%

The macro case also moves the channel table onto the send queue; the log lists that overlap after
the first failure. The same checks found real faults before any bad input was written: supply pins
left open by port and repair buffers and logic legalized into soft keep-outs (run ``slice-p1``), a
spine 0.12 um over its limit (run ``top-p2``), and 64 unconstrained outputs at the top (below).

At the top, ``make top-checks`` fails on one item, which sign-off's early run also reports::

    CHECK FAIL constrained: 64 endpoints are unconstrained: {core0_mrd_req_addr[0]} ... {core1_mrd_req_addr[1]}
    FAIL  constrained  17 of 19 items passed
            fail endpoints/func: 64 endpoints are unconstrained: core0_mrd_req_addr[0], ...

Bits 3 to 0 of every slice's ``mrd_req_addr`` and ``mwr_addr`` are constant, since beats are 16-byte
aligned. Inside the slice they come from tie cells, so the slice's timing model has no arc to them
and the top's ports have no path. This is left open for an interface decision.

A repeat of the slice from its floorplan (``slice-p5`` again, same netlist, 4 threads) gave
bit-identical ``floorplan.odb``, ``global.odb``, ``placed.odb`` and ``placed.def``.
