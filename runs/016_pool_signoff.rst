.. =============================================================================
.. 016_pool_signoff.rst : first make signoff with the sign-off pool, no verdict
.. =============================================================================

===========================================================
Run 016: make signoff of four levels with the sign-off pool
===========================================================

Run 016 was the first ``make signoff`` with the scheduler of commit
5b7ae94, which starts at most three sign-off runs at once and each only
with 13 GB of headroom after the running runs' reserve. It ran in a fresh
clone of commit 5b7ae94 with an empty build folder and
``SIGNOFF_FLAGS=--release``, so that all four levels had the release bars
(the ECO 2 level has its record from run 015).

The run was ended before its verdicts, when the machine was shut down
about 1 h 35 min after the start, and its build folder, with its logs and
its memory table, was lost with the machine. It gave no verdict and wrote
no record, and no figure of it is used elsewhere.

What was seen while it ran:

- The scheduler started the first three runs as their layouts were built
  and held the fourth (ECO 2) in its queue, so no more than three runs ran
  at once. The project steps had reached the spare level's views.
- Each running sign-off run held about 8 to 10 GB in its process tree,
  more than the 6 to 8 GB of run 015, with its timing sessions besides.
  With the grade's trial layouts of run 017 in the working build beside
  it, the memory available fell to about 4 GB at its lowest. Whether the
  kernel ended any process is not known, since the logs were lost.

The same make signoff, with the grade as a fifth level, ran again as run
018.
