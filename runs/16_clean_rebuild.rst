Clean rebuild of run 15
=======================

Run 15's database had been built in one build folder across two commits (25b5170 for the base flow and the ECO
stage's first round, b340a81 for the second). This run rebuilt it from a clean checkout of one commit.

What was run
------------

A fresh clone at commit 22b7fcb (the head that carries run 15's record), with build/ linked to an empty folder
under /var/cache, ran ``make views`` on the machine of run 15 (15 cores): 22:31 UTC on 2026-12-22 to 00:48 UTC
on 2026-12-23, at the Makefile's thread counts (six, fourteen for routing and the ECO stage). The processes ran at
low priority beside run 17's ECO trials, which is why they took 2 h 17 min and not run 15's 1 h 40 min.

Results
-------

- The ECO stage's first round printed run 14's and run 15's figures again (setup +0.109, hold +0.039 ns on its
  own extraction), and the second round run 15's (setup +0.129, hold +0.053 ns).
- ``make views`` wrote LEF, the three Liberty views, both modes' SDC and the hold-buffer report byte for byte
  equal to those committed in views/ and doc/hold_buffers.rst (compared file by file with ``cmp``).

So run 15's database comes out of a clean checkout of one commit with the same views. No ``signoff run`` was
made on this rebuild, and the own scripts were not run on it: run 17, built the same way from a clean checkout
of its own commit, took its place as the database to judge (runs/17_area_recovery.rst).
