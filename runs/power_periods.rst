Power at 941.2 and 800 ps
=========================

The block is signed off with core_clk at 800 ps, and release 1.2 must also give its power at 941.2 ps
(1.0625 GHz) on the same layout and parasitics. Sign-off measures power only at the period of the
constraints, so we time the layout ourselves at both periods with activity from our own runs of the
workload.

Release 1.4
-----------

Run power-periods-03 is the same target in the checkout of sign-off run signoff-12 (layout
0a3ba2a270c8), on that run's TT parasitics:

::

    ===========  =========  =========  ========  ========  ===========  ============  ========  =========  =================  =================
    core_clk ps  activity   length us  total mW  clock mW  clock share  registers mW  comb. mW  macros mW  sign-off total mW  sign-off clock mW
    ===========  =========  =========  ========  ========  ===========  ============  ========  =========  =================  =================
    941.2        measured   26.78      70.19     5.04      7.2 %        7.12          1.14      56.89
    800.0        measured   26.75      76.77     5.68      7.4 %        8.01          1.14      61.93      76.56              5.64
    800.0        whole run  28.64      76.53     5.64      7.4 %        7.88          1.08      61.93      76.56              5.64
    ===========  =========  =========  ========  ========  ===========  ============  ========  =========  =================  =================

Our whole run at 800 ps reads 76.53 mW against sign-off's 76.56, and 70.19 mW at 941.2 ps, 0.46 mW under
release 1.2's 70.65.

Release 1.2
-----------

Run power-periods-02 is ``make power-periods POWER_SIGNOFF=build/signoff/sennar_fhp`` in the clean
checkout of sign-off run signoff-09 (commit 1edfe1e, layout of d57954c, final.def sha256 cfd1c890f7c2),
with that run's TT parasitics. Power figures are in mW::

    core_clk ps  activity   length us  total mW  clock mW  clock share  registers mW  comb. mW  macros mW  sign-off total mW  sign-off clock mW
    941.2        measured   26.78      70.65     5.30      7.5 %        7.36          1.09      56.89
    800.0        measured   26.75      77.30     5.97      7.7 %        8.29          1.10      61.93      77.09              5.92
    800.0        whole run  28.64      77.06     5.92      7.7 %        8.16          1.04      61.93      77.09              5.92

At 1.0625 GHz the block takes 70.65 mW, of which the clock network takes 5.30 mW (7.5%). At 1.25 GHz
sign-off gives 77.09 mW with 5.92 mW of clock (7.7%), and our run of the whole workload at 800 ps gives
77.06 mW, 0.04% under it. The clock network reads about 0.8 mW more than on the trial layout below at
both periods. The 1.2 tree has the trunk and larger drivers on its top levels, and we did not split the
increase by cell. Release
1.1 read 69.5 mW with 4.35 mW of clock at 1.0625 GHz (run signoff-05) on its own layout.

Trial layout
------------

These figures are from a trial layout: ``build/route`` with final.def of checksum ``d0cd3189c252``, the one
that sign-off run ``build/signoff/base800`` read (verdict PARTIAL, power check passed), with the 1.1.1 RTL
and tree at 800 ps. Run row power-periods-01, made by commit 9e83363.

Method
~~~~~~

- Activity comes from the workload (``+test=workload``, seed 1) at ``+period_ns=0.9412`` and ``0.8``, run
  four-state on the routed netlist (``final.v``) with the kit's cell models and no cell delays. We chose
  the gate-level run over the RTL because it gives every net of the layout its own activity, including the
  clock tree, the repair buffers and the scan stitching, which have no name in the RTL. One run takes
  about 2 minutes on 4 threads.
- The measured window starts where the testbench starts its uplink measurement, found by an RTL run of
  the same period, and runs to the end of the workload. The gate-level run must see the window start at
  the same picosecond as the RTL run. Every run ended with BENCH PASS, and the gate-level runs printed the
  same FIGURE lines as the RTL runs.
- The power script reads the TT Liberty of all three threshold voltages and the SRAMs, the routed
  netlist, a copy of the functional constraints with ``core_period`` set to the run's period, the TT
  parasitics of the sign-off run and the activity. Clocks are propagated. Every pin of the netlist
  (273,200) got its activity from the simulator.
- The SRAMs are counted as sign-off counts them. Their Liberty power is in the macro group, and the
  ``macro_mw`` of the limits file is added on top (8 fakeram7_2048x39 at 3.0 mW and 2 fakeram_256x64 at
  1.5 mW, 27.0 mW in all, the same at both periods).
- The clock network group holds the cells of the clock trees as the timer groups them. The internal power
  of the register clock pins counts under registers.

Results
~~~~~~~

Power figures are in mW.

=============  ==========  =========  =====  =============  ===========  =========  =============  ======
core_clk (ps)  window      length us  total  clock network  clock share  registers  combinational  macros
=============  ==========  =========  =====  =============  ===========  =========  =============  ======
941.2          measured    26.78      69.84  4.54           6.5 %        7.39       1.03           56.89
800.0          measured    26.75      76.39  5.10           6.7 %        8.32       1.03           61.93
800.0          whole run   28.64      76.17  5.07           6.7 %        8.19       0.98           61.93
=============  ==========  =========  =====  =============  ===========  =========  =============  ======

At 941.2 ps the block takes 69.84 mW, 6.55 mW (8.6%) less than at 800 ps over the same window. The
clock network takes 4.54 mW, 6.5% of the total, or 35.1% of the 12.96 mW of the standard cells alone.
The traffic of the workload is set in nanoseconds, so the data activity is the same at both periods and
only what is clocked every cycle scales with the frequency. The clock network and the registers fall by
a factor of 0.89 each, and the SRAMs' Liberty power by 0.86 (29.89 against 34.93 mW).

To check the method we also ran the whole workload at 800 ps, as sign-off does:

=====================  ==========  =========  ========
group (mW)             sign-off    our run    change
=====================  ==========  =========  ========
total                  76.20       76.17      -0.04%
clock network          5.07        5.07       0.0%
registers              8.21        8.19       -0.2%
combinational          0.99        0.98       -1.0%
macros                 61.93       61.93      0.0%
=====================  ==========  =========  ========

The measured window alone gives 76.39 mW at 800 ps, 0.2 mW above the whole run, since it leaves out the
quiet start-up of the first 1.89 us.

The table check was seen to fail on bad inputs (``make power-periods-check-cases``)::

    power case good: pass
    power case no_clock_line: refused as it should be (power table: Clock: 0 lines, expected exactly one)
    power case total_not_sum: refused as it should be (power table: Total: columns add up to 0.04916947553, not 0.0540864)
    power case no_macro_count: refused as it should be (power table: no macro counts)

Not measured on either layout
-----------------------------

- Glitch power. The runs have no cell delays, as sign-off's, so every net toggles at most once an edge.
- Other corners, seeds and tests. Only the workload at TT, seed 1, was run.
- The end of the window. It includes at least 3.5 us after the last symbol strobe, when the testbench
  checks the counters and reads the playout latency register, because the simulator's activity has a
  start time only.
- The SRAMs beyond their views. Their figure is the Liberty power plus ``macro_mw``, an estimate in both
  our run and sign-off's.
- Wires of 464 drivers. The parasitics have nothing for them, and all 464 drive nets without a load (462
  cell outputs, and the unused ``reg_addr[0]`` and ``reg_addr[1]`` inputs).
- Separate TT parasitics. The kit has one RC model, and TT.spef, SS.spef and FF.spef of the sign-off run
  are the same file byte for byte. A run folder without TT.spef is read at SS only when SS and FF are equal.
- IR drop at 941.2 ps, which was not run. We expect it below sign-off's figure at 800 ps, since every
  power group is lower there.
