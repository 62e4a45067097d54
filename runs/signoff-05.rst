Whole sign-off runs signoff-04 and signoff-05 (release 1.1)
===========================================================

signoff-04
----------

A fresh clone of commit 5339fd5 built the layout with ``make route`` and ran the whole sign-off with
``--record``. Every group passed but rtl, which stopped before comparing anything::

    ERROR rtl          0 of 1 items passed
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The check reads the RTL and maps its memories to flops. The FIFO storage, now written through one
clock gate an entry, is an array with a write port on each gated clock, which that mapping leaves as a
memory. Commit 8e2f10d declares the storage as a packed array, which is plain flops to every reader; the
netlist keeps its cells and only the flop names change. ``signoff run --only rtl`` on that layout then
passed in 224 s. The same change let the mutant check's prover model the design again
(``runs/mutants.rst``). Commit 625a2a4 then placed the pins in the order of release 1.0, which changed
the layout.

signoff-05
----------

A fresh clone of commit 625a2a4 built the layout with ``make route`` (its final DEF equal, byte for
byte, to the one of the working tree and of the later clean checkouts) and ran
``signoff run signoff/sennar_fhp.toml -j 8 --record``. The run took 61 minutes and wrote
``runs/signoff.csv``, committed in b4e2455. Verdict lines, in the order the run printed them::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  grid         7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        8 of 8 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       40 of 40 items passed
    PASS  sdc          25 of 25 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sennar_fhp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (ps), from the run's figures:

=====  ======  =========  =======
Mode   Corner  Setup      Hold
=====  ======  =========  =======
func   SS      +10.9      +38.5
func   TT      +19.8      +24.7
func   FF      +24.4      +11.0
shift  SS      +1743.5    +38.5
shift  TT      +1807.3    +24.7
shift  FF      +1839.7    +11.0
=====  ======  =========  =======

The worst functional setup is the transmit pin window, as in 1.0. The worst hold is an SRAM write-data
input at FF (``req_wd[219]`` to reorder macro 5 ``wd_in[24]``). Every hold class keeps at least
11.0 ps (``python3 scripts/hold_classes.py 1.0=signoff-02 1.1=signoff-05`` on the two runs' timing
tables)::

    Worst path of each class in 1.1:
      SRAM inputs: 11.0 ps, func FF
      scan input ports: 15.3 ps, func FF, scan_in[10] to u_tx_lane0.u_out.low_hold[4]/SI
      scan shift: 14.3 ps, func FF
      lane stages: 16.3 ps, shift FF, rx_d1[0] to u_rx_lane1.capture_rise[0]/D
      MAC and symbol-time ports: 21.3 ps, func FF, sym_time[16] to u_symtime.time_in[16]/D
      register to register: 18.4 ps, func FF
    PASS every hold class keeps 5.0 ps in 1.1

Against release 1.0
-------------------

=============================================  =====================  =====================
Figure                                         1.0 (signoff-02)       1.1 (signoff-05)
=============================================  =====================  =====================
Synthesized cells (macros aside)               72,541                 51,186
Registers                                      19,757                 17,609
Placed cells, with buffers, taps and fill      81,535                 64,536
Cell area (um2)                                13,024.8               11,061.7
Die area (um2)                                 78,848.6 (280.8 um)    75,251.5 (274.32 um)
Wire length (um)                               589,513                475,416
Power on the workload (mW)                     80.0                   69.5
Clock power (mW)                               7.48                   4.35
Sequential power (mW)                          14.57                  7.26
Worst setup, all modes and corners (ps)        +11.2                  +10.9
Worst hold, all modes and corners (ps)         +11.3                  +11.0
Static IR drop, VDD and VSS                    0.97%, 1.21%           0.90%, 1.09%
core_clk skew and insertion at SS (ps)         23.1, 325.8            19.9, 335.8
tx_clk skew and insertion at SS (ps)           35.0, 182.0            41.0, 138.8
Transmit output stage, worst lane at SS (ps)   271.5                  220.0
Least receive margin, SS and FF (ps)           155.1                  154.2
Largest transmit pin skew, SS and FF (ps)      28.8                   29.1
Mutants caught, all and control                29 of 30, 19 of 20     27 of 30, 19 of 20
Line and branch coverage                       99.8%, 99.1%           99.8%, 99.1%
=============================================  =====================  =====================

Clock trees, lanes and the output stage are from ``make clock-check`` and ``make lane-table`` on the run's
parasitics (``runs/lane_table.rst``). The cells by unit of both releases are in the plan, section Size.
Power falls by 10.5 mW, nearly all of it in the registers and their clock (the SRAMs take 56.9 mW in both,
from their stated figures, on the same workload).

Not judged by the command and not run here: flat timing with the chip, the SRAMs' own timing beyond their
typical views, and DRC on the 627 windows the draw left out (the deck ran on 157 of 784; 80,242 markers
fell in the 16 rules that stock blocks also break, which the command does not judge).
