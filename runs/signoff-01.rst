Whole sign-off run signoff-01
=============================

We built the layout from a clean checkout of commit ad3e225 with ``make route`` (RTL to GDS in about four
minutes of wall time on eight threads), ran the clock and lane checks on it, and started the whole
sign-off run, both modes, with ``signoff run signoff/sennar_fhp.toml`` pointed at that layout. The
layout is the first one built entirely from committed files: the reorder macros raised onto the M4
track grid and the 0.5 um gap between pairs (runs record route_first_layout) are now in the floorplan
script.

Groups reported so far, in the order the run printed them::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        19 of 19 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  power        8 of 8 items passed
    PASS  macros       11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed

Notes the run printed with them:

- the SRAMs are black boxes taken as their LEF pins in LVS, and ASAP7 has no LVS deck, so metal and vias
  were traced to the cell pins and no device was extracted,
- paths that touch the SRAMs are estimates, because their timing views are typical only,
- power and IR are estimates for the same reason, and glitch power is left out,
- crossings lists two entries as taken on their reason alone (the static ``PRBS_PER_SYMBOL`` into the
  receive lanes, and the reset ports beyond their synchronisers).

Worst slack by mode and corner, from the run's reports (ns, first path of each report)::

    func  SS  setup 0.1661  hold 0.0273      shift SS  setup 8.9273  hold 0.0273
    func  TT  setup 0.3999  hold 0.0171      shift TT  setup 9.2743  hold 0.0171
    func  FF  setup 0.5256  hold 0.0049      shift FF  setup 9.4624  hold 0.0049

Static IR drop at the workload's power, fed over the 13 M9 pin shapes of each rail: 0.99% on VDD and
1.16% on VSS, against 3%. The clock check gives core_clk skew 26.7 ps and insertion 304.9 ps at SS,
and the lane table passes on every lane at SS and FF (``runs/lane_table.rst``).

The run then reported the rest::

    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       40 of 40 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          25 of 25 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for sennar_fhp: run once with --record, and commit it
    figures: bench_ul_msps=469.4 bench_dl_msps=1866.2 bench_playout_latency_cycles=6 synth_cells=72452
      die_area_um2=78849 core_area_um2=76441 cell_area_um2=12995 wire_length_um=5.8993e+05 power_mw=80.237
      period_ns=0.9412 setup_slack_ns=0.010887 hold_slack_ns=0.00243
    SIGNOFF FAIL sennar_fhp (not signed off): 28 passed; failed: record;
      not applicable: frozen, antenna, rebuilt, levels, faults

The worst slack over both modes and all corners is +10.9 ps setup and +2.4 ps hold, so the first-path
figures above are not the worst. DRC ran the kit's deck on 169 of the 841 windows, and 81,927 markers
fell in the 17 rules that stock blocks also break, which the command does not judge.

The only failure is the record check, because this run was made without ``--record`` and there is no
``runs/signoff.csv`` yet. It stands in ``signoff/pending``, which makes the verdict SIGNOFF OPEN. The
exceptions that an earlier layout failed matched paths on this one.

Mutant survivors (26 of 30 and 16 of 20 caught) are in the transmit underflow path and its pulse
crossing, which no test reaches from the ports, in the crossing handshake, in a reset synchroniser's first
stage, and one in the playout's tag-valid reset (survivor 103), which is new in this draw and has no
better test yet.
