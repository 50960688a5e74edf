Chain release_6: one make signoff of commit 1e464df
===================================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on a clean checkout of
commit 1e464df (a detached worktree with an empty build folder), started
at 22:16 on 2026-12-22, beside the sign-off of release_5 until 23:05 and
alone after it. Against release_5 it changes only the global route stage:
slew is repaired with 20% of margin in place of 10%, and once more after
the stage's last hold and setup repairs (runs/release_5.rst gives the
cause of both slew pins that release_5 left).

Its pending list was settled before its sign-off started: once the ECO
stage had printed no slew violation left, with setup and hold met, the
electrical row was taken out (this commit), and the worktree was moved
here while the final stage ran. This commit differs from 1e464df only in
``signoff/pending``, the README, the integration notes, pictures and run
records, none of them an input of a flow stage.

This record is written as the stages end.
