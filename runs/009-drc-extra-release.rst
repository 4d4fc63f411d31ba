DRC extra rule sets on the release 1.0 GDS
==========================================

Run record 006 ran the kit's extra DRC rule sets on the layout of run record 004 only,
and the release layout differs from it. This run checks the release 1.0 GDS. The
110 MHz ``6_final.gds`` and ``6_final.def`` of the build were copied to a folder of their
own, whose DEF equals the one that a clean checkout of commit 1d6dfd9 builds (byte for
byte, run record 010), so that later builds could not change the files under the run.
The configuration ``signoff/icache-drc-extra.toml`` takes the block's limits and the
110 MHz files with the extra rules on and a patience of 1.7 (about five hours for the
deck), while ``make signoff`` keeps ``extra_rules = false``. It was started first in the
session, at 17:18, pinned to five cores. Nothing else used them while four or more sets
ran. After 19:10, with two sets left, two short jobs (about five minutes together) ran
there too::

    signoff run signoff/icache-drc-extra.toml --only drc -D layout=build/release-1.0 \
        --out build/signoff/drc-extra-1.0 -j 4

``make drc-extra`` runs the same on the current build. The check first held the GDS to
the DEF (17:18 to 17:26). Each rule set then ran as its own KLayout process, flat on the
whole GDS with its fill cells. The times below are those the deck logs give, and the
markers are the items of each set's marker database (``drc/*.lyrdb``).

============================================ ============ ============ ============ =========
rule set                                     run 006      this run     rules        markers
                                             (min)        (min)
============================================ ============ ============ ============ =========
main deck, front end                         8.7          8.8          \-           0
main deck, back end                          9.2          7.2          \-           0
main deck, wells                             12.4         11.5         \-           0
extra 0, front end (NW, pSD, Cnt and more)   216.2        196.6        194          0
extra 1, latch-up LU.a                       25.1         22.4         1            0
extra 2, latch-up LU.d                       23.9         19.2         1            0
extra 3, latch-up LU.d1                      21.8         16.3         1            0
extra 4, latch-up LU.c and LU.c1             over 299     over 300     2            unknown
extra 5, metal, metal fill and slots         10.9         8.6          93           0
============================================ ============ ============ ============ =========

The latch-up set LU.c and LU.c1 had not finished after 300 minutes (17:26 to 22:27),
and the run was stopped then, before the sixth hour of the session and before the
check's own time-out. Its log stays empty until the set ends, so its markers are not
known. It has now failed to finish twice, on two layouts, and it was not run to its end
on any layout of this block. The other five extra sets and the main deck finished on the
release 1.0 GDS with no marker. The front-end set took 197 minutes, 20 minutes less
than in run record 006, which shared its machine with layout runs.

No marker was found in any set that finished, so nothing needed a fix. The extra sets
stay out of ``make signoff``: with the front-end set alone at more than three hours, a
sign-off of three revisions would not fit a working session.
