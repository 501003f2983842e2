================================
040 Row count past 512 restored
================================

Release 1.1 shortened the testbench's backpressure run, and since then no run has taken the global row
count past 512. The staging tags compare all 16 bits of the global row, and the specification rests on
an old tag never meeting a row number that has wrapped, so that check was restored here as the row_wrap
run of the second testbench.

The run uses grid w, 16-line frames and video at full rate. In frame 0, beam 1 takes x = 0 to 7 of its
line 1 and stops that line early. Beam 1 then has every emitter off through frames 0 to 31 while the
other beams run every line in steps of 4 samples. Before its last line of frame 31 ends, EMIT_EN turns
beam 1 back on, so its prefetch of line 1 in frame 32 (row 513) looks up the words and clamp bit that
it staged at row 1. Frames f and f + 32 carry different images, and every sample is checked against
the reference model. A probe bound to every ``stage_buf`` counts the lookups that meet a held entry
512 rows away, and the run fails if an emitter of beam 1 never meets one.

Only a beam with every emitter off keeps its entries that long. Its lines never reach the lookup, which
is where an emitter's entries are released. An emitter that is on replaces its entries as its positions
advance, and no entry met at a lookup of such an emitter was more than 5 rows old in the run.

Results
=======

The runs are listed below.

==================================  ==================================================================
Run                                 Result
==================================  ==================================================================
``make check-row-wrap``             BENCH PASS, 2.74 ms simulated in about 50 s after a build of about
                                    4 minutes; 30 lookups met entries 512 rows old
``make check-row-wrap-bad``         the planted patch (row bit 9 left out of the tag compare) gives
                                    wrong samples at beam 1, line 1, x = 0 to 4 of frame 32, and the
                                    run fails there
Main testbench, twelve runs         pass, simulated times unchanged
Second testbench, ten listed runs   pass with the new probe bound
==================================  ==================================================================

The run takes about a minute on the RTL and the mutants check would repeat it for every mutant, so it is
a project check in ``make signoff`` and not an extra bench of the sign-off configurations. Mutants,
coverage and the netlists were not run with it. The team's simulator could not run the second testbench
on the RTL from an all-unknown start, so the check builds it as the sign-off command builds its benches.

Weakness found
==============

Nothing releases the staging entries of a beam that is switched off. If such a beam stays off for
exactly a multiple of 65,536 rows and is switched on at the line where it stopped, its old tags match
the wrapped row numbers in full, and its first samples there can take stale words. At a frame height of
1,024 lines that is a beam kept off for 64 frames. The run shows the mechanism at 512 rows with the
planted patch. The wrap of the 16-bit count itself is not simulated, and the design is unchanged at
release 1.2, so this stands as an open item.
