Run 47: the revision's record run after release 1.3
===================================================

A clone of ``e148319`` (the same build as ``54a36e7``; the later commit adds
a run record only). ``make signoff-revision SIGNOFF_FLAGS=--record`` built
the base and the revision and started the record run beside the release
run 46; it was stopped when the release's revision sign-off ran out of
memory (run record 46). Once the release's base part had ended, the record
run was started again in the same clone on the built revision: ``signoff
run -j 4 --record signoff/kinneret_eft_close_hold.toml --out
build/signoff-close_hold``.

SIGNOFF PASS, 30 checks passed and four not applicable (antenna, levels,
faults, and record, which a run that writes the record does not judge).
It rewrote ``runs/signoff.csv`` with figures equal to those already there
(run 41's row), so the file did not change. Excerpt in
``runs/47-revision-record-excerpt.txt``.

No record run of the base followed the release. The base's figures in run
46 equal its row in ``runs/signoff.csv`` and release 1.2's.
