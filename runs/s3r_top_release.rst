Release check of 1.0.1 at the top
=================================

``make release-check RELEASE_LEVELS=dlc_top`` on release 1.0.1's layouts,
at commit 4590bad (clean tree), ``SIGNOFF_JOBS=8``, with no other sign-off
run beside it.

Two runs decided it:

* S3r1, at 8cd9865 on layouts equal to S3's, ended in SIGNOFF FAIL on two
  checks only, ``levels`` ("dlc_channel: no run of its own has judged this
  GDS") and ``record`` (``power_mw`` 119.26 against the recorded 246.32).
  Every other check passed, ``drc`` after 7,781 s. Both failures have one
  cause: the top's run finds the partition's run under ``build/signoff``,
  and that clone's folder held no partition run, so the partition counted
  neither as judged nor with its power. ``make release-check`` now stops at
  once, with a message, when the top is checked without the partition's
  whole run in ``build/signoff/dlc_channel``.
* S3r2, at 4590bad in a new checkout on a new machine. ``make
  layout-channel-final layout-abstract layout-top-final`` rebuilt both
  layouts from the committed files; the final DEFs equal S3's (SHA-256
  929636cd... for the partition, 89349234... for the top). The partition's
  whole run (``signoff run signoff/dlc_channel.toml -j 8``, 25 minutes) ended
  in SIGNOFF PASS, 28 passed. The top's release run then took 69 minutes.

S3r2, the top's release run (excerpt of ``release_steps/release-dlc_top.log``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  placement    4 of 4 items passed, 74 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  grid         7 of 7 items passed, 141 s
    PASS  rtl          6 of 6 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 245 s
    PASS  bench        24 of 24 items passed, 403 s
    PASS  parasitics   3 of 3 items passed, 517 s
    PASS  electrical   13 of 13 items passed, 520 s
    PASS  slack        36 of 36 items passed, 533 s
    PASS  corners      11 of 11 items passed, 536 s
    PASS  crossings    6 of 6 items passed, 540 s
    PASS  macros       11 of 11 items passed, 594 s
    PASS  coverage     4 of 4 items passed, 617 s
    PASS  lvs          7 of 7 items passed, 1013 s
    PASS  power        12 of 12 items passed, 1259 s
    PASS  routing      5 of 5 items passed, 1618 s
    PASS  ir           2 of 2 items passed, 1684 s
    PASS  gatesim      24 of 24 items passed, 1717 s
    PASS  mutants      2 of 2 items passed, 3035 s
    PASS  exceptions   3 of 3 items passed, 3139 s
    PASS  clocks       16 of 16 items passed, 3140 s
    PASS  constrained  19 of 19 items passed, 3141 s
    PASS  sdc          29 of 29 items passed, 3147 s
    PASS  drc          3 of 3 items passed, 4143 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 17 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=49278 ... cell_area_um2=15482 ... power_mw=246.32 ...
    SIGNOFF PASS dlc_top: 31 passed; not applicable: frozen, antenna, rebuilt

``frozen``, ``antenna`` and ``rebuilt`` had nothing to judge (no frozen
configuration, no antenna rules in the kit, no ``[[rebuilt]]`` view). The
``mutants`` check passed its bars with the one control survivor that
``signoff/pending`` lists. With S3r's partition run, both levels of release
1.0.1 have now passed their release bars.
