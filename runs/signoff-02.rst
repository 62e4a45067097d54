Whole sign-off run signoff-02
=============================

We cloned commit f80082c into a fresh folder, built the layout there with ``make route`` (its final DEF
equal, byte for byte, to the one built in the working tree), and ran the whole sign-off, both modes,
with ``signoff run signoff/sennar_fhp.toml -j 8 --record``. The run took 84 minutes and wrote
``runs/signoff.csv``, which is committed.

Verdict lines, in the order the run printed them::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        8 of 8 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       40 of 40 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          25 of 25 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row sennar_fhp:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sennar_fhp (not signed off): 28 passed; failed: record;
      not applicable: frozen, antenna, rebuilt, levels, faults

The one failure is the pending row for the record check, which this run itself made stale by writing
``runs/signoff.csv``. Commit 48b6a58 removes the row and commits the file. ``make signoff`` then ran
again from another clean checkout of that commit (run signoff-03, ``runs/signoff-03.rst``).

Worst slack by mode and corner (ps), from the run's timing tables:

=====  ======  ===========  ==================================================  ==========  ======================================================
Mode   Corner  Setup        Setup path                                          Hold        Hold path
=====  ======  ===========  ==================================================  ==========  ======================================================
func   SS      +11.2        ``u_tx_lane2.u_out.fall_q[0]`` to ``tx_d2[0]``      +32.0       ``u_downlink.u_reorder.word[2]`` to a parser queue SI
func   TT      +20.0        the same transmit pin                               +20.5       the same scan path
func   FF      +24.5        the same transmit pin                               +11.3       ``req_wd[5]`` to reorder macro 0 ``wd_in[5]``
shift  SS      +1803.9      ``rx_frm0`` to ``u_rx_lane0.capture_fall[4]``       +32.0       the func SS scan path
shift  TT      +1846.2      the same receive pin                                +20.3       ``rx_d2[0]`` to ``u_rx_lane2.capture_rise[0]``
shift  FF      +1867.0      the same receive pin                                +11.3       the func FF SRAM input
=====  ======  ===========  ==================================================  ==========  ======================================================

The worst functional setup is the transmit pin window, where the data pin must switch within 100 ps of
its forwarded clock under 60 ps of uncertainty. The worst core register path has +63.0 ps at SS
(``now_index[0]`` to ``distance_up[17]`` in the classifier).

Other figures: 72,541 synthesized cells, 81,535 placed, cell area 13,025 um2 in a core of 76,441 um2,
589,513 um of wire, power 80.0 mW on the workload, static IR drop 0.97% on VDD and 1.21% on VSS,
clock skew 35.0 ps, mutants 29 of 30 and 19 of 20 (survivors 16 and 110, ``runs/mutants.rst``), line and
branch coverage 99.8% and 99.1%. DRC ran the deck on 169 of the 841 windows; 82,468 markers fell in the 17
rules that stock blocks also break, which the command does not judge.

Changes since signoff-01
------------------------

- A hold and design-rule round on extracted wires in both modes (``runs/route_hold_margin.rst``): hold
  from +2.4 to +11.3 ps, setup from +10.9 to +11.2 ps.
- 85 spare groups placed after the clock tree. Structure, equivalence and the RTL check accepted them
  with no allowance.
- The frame-buffer arbitration change of commit c6e387f, for a receive FIFO overrun found by the stress
  runs (89 more synthesized cells).
- The transmit underflow run (``test=tx_underflow``), which took the mutants from 26 and 16 to 29 and 19.
- The outline is now fixed at a 276.48 um core; it was the same size before.

Not judged by the command and not run here: flat timing with the chip, the SRAMs' own timing beyond their
typical views, and DRC on the 672 windows the draw left out.
