make signoff run signoff-03 and release run release-01
======================================================

Both runs judge the layout of commit f80082c, which later commits leave unchanged (their stage checksums
match, and ``make route`` built nothing in either checkout). They ran side by side, six cores each.

make signoff (signoff-03)
-------------------------

A fresh clone of commit 48b6a58 (``runs/signoff.csv`` committed, the pending list empty) ran ``make route``
and then ``make signoff SIGNOFF_JOBS=6`` with an empty environment (``env -i PATH HOME``). The whole run took
101 minutes, its verdict was checked by the Makefile, and the own checks followed on that run's parasitics.
The closing lines::

    PASS  mutants      2 of 2 items passed, 6032 s
    PASS  drc          3 of 3 items passed, 6043 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sennar_fhp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    verdict: SIGNOFF PASS sennar_fhp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks after the verdict, in the order ``make signoff-checks`` runs them::

    PASS: floorplan and scan targets met
    PASS: no shape on a reserved M7 track
    layout checks: the clean case passes and 7 bad cases fail
    PASS: no shape on a reserved M7 track
    PASS slvt_share 3.7% of cells are SLVT, within the limit of 32.0%
    Clock tree check: pass
    Lane table: pass
    gls reset_rtl: pass, expected pass, 1 s, reset_x: 59295 checks, 0 failed
    gls reset_synth: pass, expected pass, 1 s, reset_x: 59295 checks, 0 failed
    gls reset_placed: pass, expected pass, 2 s, reset_x: 59295 checks, 0 failed
    gls reset_late_rtl: pass, expected pass, 0 s, reset_x: 61459 checks, 0 failed
    gls reset_late_synth_1: pass, expected pass, 1 s, reset_x: 61459 checks, 0 failed
    gls reset_late_synth_2: pass, expected pass, 1 s, reset_x: 61459 checks, 0 failed
    gls reset_late_synth_3: pass, expected pass, 1 s, reset_x: 61459 checks, 0 failed
    gls reset_late_placed_1: pass, expected pass, 2 s, reset_x: 61459 checks, 0 failed
    gls reset_late_placed_2: pass, expected pass, 1 s, reset_x: 61459 checks, 0 failed
    gls reset_late_placed_3: pass, expected pass, 1 s, reset_x: 61459 checks, 0 failed
    gls scan_flush: pass, expected pass, 1 s, scan_flush: 16 passed, 0 failed

``make signoff`` exited 0.

Release run (release-01)
------------------------

The checkout of run signoff-02, brought to commit f75237c (the record, the empty pending list and an ignore
rule for Python byte-code), ran ``make route`` (nothing to build), ``make handoff handoff-check`` (both
checks passed, worst Liberty arc 0.59 ps at SS) and then
``signoff run signoff/sennar_fhp.toml --release -j 6 --out build/signoff/release``. It took about 100 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 95 s
    PASS  size         2 of 2 items passed, 101 s
    PASS  structure    7 of 7 items passed, 115 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        20 of 20 items passed, 390 s
    PASS  crossings    14 of 14 items passed, 493 s
    PASS  coverage     3 of 3 items passed, 557 s
    PASS  rtl          6 of 6 items passed, 841 s
    PASS  lvs          7 of 7 items passed, 934 s
    PASS  equiv        6 of 6 items passed, 1102 s
    PASS  placement    4 of 4 items passed, 1118 s
    PASS  grid         7 of 7 items passed, 1862 s
    PASS  electrical   13 of 13 items passed, 1965 s
    PASS  parasitics   3 of 3 items passed, 1972 s
    PASS  slack        42 of 42 items passed, 1978 s
    PASS  corners      11 of 11 items passed, 1978 s
    PASS  power        8 of 8 items passed, 2258 s
    PASS  macros       11 of 11 items passed, 2414 s
    PASS  exceptions   3 of 3 items passed, 4056 s
    PASS  constrained  19 of 19 items passed, 4057 s
    PASS  clocks       40 of 40 items passed, 4057 s
    PASS  sdc          25 of 25 items passed, 4058 s
    PASS  gatesim      24 of 24 items passed, 4281 s
    PASS  ir           2 of 2 items passed, 4319 s
    PASS  routing      6 of 6 items passed, 5139 s
    PASS  drc          3 of 3 items passed, 5948 s
    PASS  mutants      2 of 2 items passed, 5949 s
    N/A   levels       no macro is a hardened block with a gds and no 
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sennar_fhp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run drew the same mutants and DRC windows as signoff-02 and gave the same figures, within the
record check's 2%: setup +11.2 ps, hold +11.3 ps, power 80.0 mW, 72,541 synthesized cells. Its mutant
survivors are 16 and 110 (``runs/mutants.rst``). DRC ran on 169 of the 841 windows, as in every run.
