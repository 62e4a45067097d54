make signoff run signoff-06 and release run release-02 (release 1.1)
====================================================================

Both runs judge the layout of commit 625a2a4 from clean checkouts of commit b4e2455, which commits
``runs/signoff.csv`` of run signoff-05 and empties the pending list. Their final DEFs are equal, byte for
byte, to that of signoff-05. They ran side by side, six cores each, and each took about 91 minutes.
Commit b4e2455 is tagged v1.1 where tags are kept.

make signoff (signoff-06)
-------------------------

``make signoff SIGNOFF_JOBS=6`` with an empty environment (``env -i PATH HOME``). The verdict is checked by
the Makefile, and the own checks follow on that run's parasitics. The closing lines::

    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sennar_fhp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    verdict: SIGNOFF PASS sennar_fhp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks after the verdict, in the order ``make signoff-checks`` runs them::

    PASS: floorplan and scan targets met
    PASS: no shape on a reserved M7 track
    layout checks: the clean case passes and 8 bad cases fail
    PASS: no shape on a reserved M7 track
    PASS slvt_share 5.3% of cells are SLVT, within the limit of 32.0%
    Clock tree check: pass
    Lane table: pass
    gls scan_flush: pass, expected pass, 4 s, scan_flush: 16 passed, 0 failed
    PASS: 8 lane groups, every pin of a lane on the same cells

The four-state reset runs on the RTL, the synthesized and the placed netlists (eleven runs with late
clocks among them) also passed, and the scan flush shifted every one of the 16 chains with the gated
storage in them. The floorplan check holds the derived outline and the pin order of release 1.0.

Release run (release-02)
------------------------

In the other checkout, ``make route`` and ``make handoff`` built nothing: the layout and the views had been
built there from commit 625a2a4, and the stage checksums matched after the checkout moved to b4e2455. ``signoff run signoff/sennar_fhp.toml --release -j 6``, closing lines::

    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sennar_fhp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 19 figures with ``runs/signoff.csv`` within 2%, and the report marks
the run as a release. ``make handoff-check`` in the same checkout passes the abstract and misses the
Liberty bound on one pin (``runs/handoff_views.rst``); the sign-off command does not judge the views.
