R42 to R45: release 1.3 at a commit that passes
===============================================

Release 1.3 was first named at commit c8ea22c, the commit of its layout. That
commit does not pass its own sign-off: its clean ``make signoff`` (R40) ended
with an error in the make rule of one bad input (corrected by de3f3ec), its
grade CI failed the floorplan check's placed band (corrected by 3cae971), and
R40 ran the 1.1 GHz level before the locked limits were put beside the
checkout, so that level's lock was not applicable. A release is a commit
whose clean ``make signoff``, with an empty HOME and the lock in place from
the start, exits 0 with SIGNOFF PASS at every level.

The lock also grew a third limits file, that of the 7x7 derivative, and the
lock check fails at every level until the project holds it. Commit d8da753
copies it into ``signoff/``, and nothing else: no layout stage, RTL file or
constraint changed after c8ea22c.

R42: clean build of d8da753
---------------------------

``make signoff`` on a clean clone of d8da753, with an empty HOME and the
locked limits beside the clone from the start, in 86 minutes on a machine
that ran other layouts and sign-off runs at the same time. It exited 0:

::

    SIGNOFF PASS ddc_slice: 32 passed; not applicable: antenna, levels
    every own check failed on its bad input
    SIGNOFF PASS ddc_slice_1200: 32 passed; not applicable: antenna, levels
    every own check failed on its bad input

Both levels passed the lock, and every own check passed on the built layout
before it was seen to fail on its bad input. The final DEFs equal those of
the earlier runs byte for byte:

==========================  ==================  ==========
DEF                         sha256 (start)      Equal to
==========================  ==================  ==========
1.1 GHz base layers         ff64e7c3fcb80be1    R20
1.1 GHz patched layout      b5c7cdd1a1987a4d    R22
1.2 GHz grade               478c967d69cfe4f9    R38
==========================  ==================  ==========

The figures are those of R38 and R40 (1.1 GHz: setup +25.7 ps, hold +9.8 ps,
38.30 mW; grade: setup +27.2 ps, hold +7.3 ps, 38.88 mW), and the record
check passed at both levels.

R43: release bars
-----------------

``signoff run --release`` at each level on R42's checkout, both at once with
6 jobs each:

::

    SIGNOFF PASS ddc_slice: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ddc_slice_1200: 32 passed; not applicable: antenna, levels

in 68 and 73 minutes. Both reports are marked release and list nothing
pending.

R44: release 1.0 from its commit
--------------------------------

``make signoff`` on a clean checkout of release 1.0's commit 42f5283, with
an empty HOME and the locked limits beside it, in 51 minutes. Sign-off
passed 28 checks and failed only the lock:

::

    fail files: 3 of 3 locked files are missing or changed: signoff/ddc_slice.limits.toml,
      signoff/ddc_slice_1200.limits.toml, signoff/ddc_slice_7x7.limits.toml
    SIGNOFF FAIL ddc_slice (not signed off): 28 passed; failed: lock; not applicable:
      frozen, antenna, rebuilt, levels, faults

Release 1.0 predates the outline goals, the grade and the derivative, so its
limits file differs from today's and the two newer files are missing: the
lock has grown since, and this is the only failure. Every own check passed
and failed on its bad input. The record check passed (setup +36.6 ps, hold
+7.2 ps, R18's figures). The final DEF's sha256 starts 07ad82f6. R18's own
DEF is no longer kept on this machine, so it was not compared byte for byte
in this run; R21 and R25 did compare it.

R45: release 1.2 from its commit
--------------------------------

``make signoff`` on a clean checkout of release 1.2's commit ecf2d78, with
an empty HOME and the locked limits beside it, in 109 minutes on a shared
machine. Both levels passed 31 checks and failed only the lock:

::

    SIGNOFF FAIL ddc_slice (not signed off): 31 passed; failed: lock; not applicable: antenna, levels
    SIGNOFF FAIL ddc_slice_1200 (not signed off): 31 passed; failed: lock; not applicable: antenna, levels

Release 1.2 predates the derivative, so its checkout lacks the derivative's
limits file that the lock now holds; nothing else failed. Every own check
passed at both levels and failed on its bad input. The 1.1 GHz base and
patched DEFs equal R20's and R22's byte for byte (``ff64e7c3...``,
``b5c7cdd1...``), and the grade's final DEF equals R28's (``ee2d10e0...``).

Releases 1.1 and 1.0.1 were not built from their own commits in this round.
Their layouts are shown by the DEFs that every build of release 1.2 and
later rebuilds byte for byte: R20's base layers (release 1.0.1) and R22's
patched layout (release 1.1), in R42, R45 and R53.
