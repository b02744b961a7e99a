=======================================
Run 056: the release bars, both designs
=======================================

Run 056 is ``make release`` in the clean checkout of run 055 (commit
abed89a, release 1.0), on the build that run 055 made, with no stage rerun.
It ran ``signoff run signoff/fanworm.toml --release -j 12`` and then
``signoff run signoff/fanworm_eco.toml --release -j 12``, where nothing may
be open: the pending list still names each miss's cause but no longer
excuses it. Both ended SIGNOFF FAIL, on the
goals alone, so the target failed, as it must while goals are unmet::

    SIGNOFF FAIL fanworm (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL fanworm_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The failed items are the goals that run 055 left open on the pending list,
with the same figures:

::

    FAIL  goals        4 of 6 items passed, 0 s
            fail bench_desc_per_cycle: 3.253 (at least 4) [open: ...]
            fail bench_in_step_per_cycle: 3.277 (at least 4) [open: ...]

and, for the ECO, the base design's miss, which it leaves unchanged:

::

    FAIL  goals        7 of 8 items passed, 0 s
            fail bench_desc_per_cycle: 3.253 (at least 4) [open: 3.253 against 4.0, the base design's miss: ...]

Every other check passed in both runs, as in run 055. Under the release
bars the record check also ran, and passed 20 of 20 items on the base
design and 23 of 23 on the ECO: the runs' main figures lie within 2% of
``runs/signoff.csv``. Of the 103 figures of the base design and the 115 of
the ECO, only the bench's simulation time differs from run 055 (19.1 and
16.8 s for the base design, 18.5 and 14.2 s for the ECO). The base
design's run took 60 minutes and the ECO's 61, one after the other (07:13
to 09:14 UTC, 2026-12-25). ``make release`` ended ``0 passed, 2 failed``.

Release 1.0 is therefore not signed off: it stands open on the throughput
goals of 4.0 descriptors per cycle, whose cause and estimate are on the
pending list (runs 002 and 033).
