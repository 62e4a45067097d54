Gate-level reset and scan runs
==============================

``make gls`` and ``make gls-faults`` on a clean checkout of commit f6cd0b6, on the synthesized netlist
and on the placed netlist of the same build as run signoff-01, in the four-state simulator (about 36 s
of wall time). The reset bench starts every reset unknown, holds it for eight cycles of every clock,
releases it and checks at every edge that ``dl_axis_tready``, ``ul_axis_tvalid``, ``ul_axis_tlast``,
``reg_ack``, the forwarded clocks and the idle transmit pins are known. The late runs start the transmit
and receive clocks only after their resets are released, from random flop states. The scan flush shifts
a marker and a 0011 pattern through each of the 16 chains in shift mode and checks each ``scan_out``
after exactly the chain's length.

::

    gls reset_rtl: pass, expected pass, 0 s, reset_x: 59295 checks, 0 failed
    gls reset_synth: pass, expected pass, 4 s, reset_x: 59295 checks, 0 failed
    gls reset_placed: pass, expected pass, 4 s, reset_x: 59295 checks, 0 failed
    gls reset_late_rtl: pass, expected pass, 0 s, reset_x: 61459 checks, 0 failed
    gls reset_late_synth_1: pass, expected pass, 1 s, reset_x: 61459 checks, 0 failed
    gls reset_late_synth_2: pass, expected pass, 2 s, reset_x: 61459 checks, 0 failed
    gls reset_late_synth_3: pass, expected pass, 1 s, reset_x: 61459 checks, 0 failed
    gls reset_late_placed_1: pass, expected pass, 3 s, reset_x: 61459 checks, 0 failed
    gls reset_late_placed_2: pass, expected pass, 2 s, reset_x: 61459 checks, 0 failed
    gls reset_late_placed_3: pass, expected pass, 1 s, reset_x: 61459 checks, 0 failed
    gls scan_flush: pass, expected pass, 3 s, scan_flush: 16 passed, 0 failed
    gls fault_reset_rtl: fail, expected fail, 0 s, reset_x: 59295 checks, 3195 failed
    gls fault_reset_synth: fail, expected fail, 3 s, reset_x: 59295 checks, 30 failed
    gls fault_scan_flush: fail, expected fail, 3 s, scan_flush: 15 passed, 1 failed

The three fault runs are the checks seen to fail on bad inputs: the RTL with ``reg_ack`` left without a
reset, the synthesized netlist with the counter bank's clock-gate enable tied low (finding R8), and the
placed netlist with one flop taken out of chain 7.

Not in ``make gls``: the late-clock run with every gate-level flop starting unknown
(``make gls-reset-late-x``). It fails, because the running side of a crossing reads the echo bits of the
stopped side from flops that were never clocked, and the unknown value never clears. From random start
states both netlists recover, so we take it as four-state pessimism, and it stays listed as open.
