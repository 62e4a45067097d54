make signoff run signoff-08 and release runs release-03 and release-04 (release 1.1.1)
=====================================================================================

The runs judge the layout of release 1.1 from clean checkouts of commit 551bb2e, with the views of
release 1.1.1 committed in ``views/``. signoff-08 and release-03 ran side by side, six
cores each, and took 127 and 95 minutes. Later commits change only documents, run records and the rule of ``make handoff-sdc-check``, which neither run uses.

make signoff (signoff-08)
-------------------------

``make signoff SIGNOFF_JOBS=6 PNR_THREADS=8`` with an empty environment (``env -i PATH HOME``). It built the
layout and the views, ran the whole sign-off command, then the own checks on that run's parasitics. The
closing lines::

    PASS  rebuilt      12 of 12 items passed, 8 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       9 faults are planted only at a release; no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sennar_fhp: 30 passed; not applicable: frozen, antenna, levels, faults
    verdict: SIGNOFF PASS sennar_fhp: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks after the verdict, in the order ``make signoff-checks`` runs them::

    PASS: floorplan and scan targets met
    PASS: no shape on a reserved M7 track
    layout checks: the clean case passes and 8 bad cases fail
    PASS: no shape on a reserved M7 track
    PASS slvt_share 5.3% of cells are SLVT, within the limit of 32.0%
    Clock tree check: pass
    Lane table: pass
    PASS: 8 lane groups, every pin of a lane on the same cells
    gls scan_flush: pass, expected pass, 2 s, scan_flush: 16 passed, 0 failed
    PASS: build/handoff/sennar_fhp.lef matches build/handoff/layout/final.def
    == func_SS, the block in the router's timer against sign-off's
    PASS: 1456 arcs of 340 pins within 1.0 ps of the block's timing (worst 0.22 ps)
    == func_FF, the block in the router's timer against sign-off's
    PASS: 1456 arcs of 340 pins within 1.0 ps of the block's timing (worst 0.23 ps)
    == func_SS
    PASS: 1456 arcs of 340 pins within 1.0 ps of the block's timing (worst 0.69 ps)
    == func_TT
    PASS: 1456 arcs of 340 pins within 1.0 ps of the block's timing (worst 0.52 ps)
    == func_FF
    PASS: 1456 arcs of 340 pins within 1.0 ps of the block's timing (worst 0.45 ps)
    == shift_SS
    PASS: 1480 arcs of 341 pins within 1.0 ps of the block's timing (worst 0.69 ps)
    == shift_FF
    PASS: 1480 arcs of 341 pins within 1.0 ps of the block's timing (worst 0.45 ps)
    hand-off checks: both clean views pass and 9 damaged views fail
    PASS: 36 rows in constraints/reference_registers.tsv, 36 in build/signoff/sennar_fhp, 0 differ

Release runs (release-03 and release-04)
-----------------------------------------

In the other checkout, ``make route``, ``make handoff`` and then ``signoff run signoff/sennar_fhp.toml
--release -j 6`` (release-03). Every group passed but ``faults``::

    PASS  rebuilt      12 of 12 items passed, 8 s
    ERROR faults       4 of 9 items passed, 81 s
            error view_fast_as_slow: the command fails without the fault: make: *** [mk/handoff.mk:170: handoff-check-liberty] Error 1; ...
    SIGNOFF FAIL sennar_fhp (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The four abstract faults were caught. The five Liberty faults compare a damaged view with the block timing
of ``make handoff-check``, which that checkout had not run, so the command failed on the clean copy too.
We made the block timing of the check there (``make build/handoff/check/block_func_SS.tsv``), repeated the
faults by hand on copies of that build (each clean copy passes, each damaged one fails with its line) and
ran the release again in the same checkout (release-04, ``-j 8``). Closing lines::

    PASS  rebuilt      12 of 12 items passed, 8 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       9 of 9 items passed, 91 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sennar_fhp: 31 passed; not applicable: frozen, antenna, levels

release-04 took 72 minutes alone on the machine. The record check compared its 19 figures with
``runs/signoff.csv`` within 2%, and the report marks the run as a release.

The release run compared the 12 committed views with the ones just built (``rebuilt``) and planted each of
the nine damaged views of ``[[fault]]`` in a copy of the build, where the hand-off check failed with the
expected line (``faults``).

Layout
------

``make layout-compare`` of the route of signoff-08's checkout against that of 625a2a4 (run signoff-05)::

    final.def
      reference  136335361 bytes  sha256 44ba9da2a0463005cadc288ca4960895df3c498f80673b83870d5e44ecdeef3b
      candidate  136335361 bytes  sha256 44ba9da2a0463005cadc288ca4960895df3c498f80673b83870d5e44ecdeef3b
    final.gds
      reference  134488016 bytes  sha256 ad4694def22ffe6e2574b06d76a14034de6d586da217ef5c74335866f1829239  dates zeroed c8c6c5e15814660cdf090b2d3e1682e2f26abee9c3cf601f821f8f42433255ff
      candidate  134488016 bytes  sha256 a092fdd30f50c948de5429bea12c888dac98c7731d716dfec2f2e941cd558d20  dates zeroed c8c6c5e15814660cdf090b2d3e1682e2f26abee9c3cf601f821f8f42433255ff
      records    14223145 in the reference, 14223145 in the candidate
      dated      227 BGNLIB and BGNSTR records in the reference, 227 in the candidate
      final.gds date: 217 more not listed
    Differences
      final.def  identical
      final.gds  date 227 (allowed)
    PASS: final.def identical, final.gds equal record by record apart from the dates of 227 BGNLIB and BGNSTR records
