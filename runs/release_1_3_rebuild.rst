Release 1.3 rebuilt from its own commit
=======================================

Release 1.4 changes the locked files (the bench becomes release 1.3's patched
bench, the ``hog_eco`` limits leave and the 135 MHz limits come in), so
release 1.3's own ``make release`` no longer passes beside the current lock.
The README gives the way to rebuild it with the locked files of its commit.
We followed those steps once, as a new user would, in an empty folder of its
own with a fresh clone and an empty build folder:

- clone, ``git checkout 6e42784``;
- the lock folder filled by ``git archive 6e42784`` with ``tb/hog_tb.sv``,
  ``signoff/hog.limits.toml``, ``signoff/hog_eco.limits.toml`` and the eight
  locked case folders (``signoff lock``: 0 of 35 locked files missing or
  changed, ``LOCK PASS``);
- ``make release``.

It ended after 68 minutes with both configurations signed off under the
release bars, every figure equal to the record of ``6e42784``::

  SIGNOFF PASS hog: 30 passed; not applicable: frozen, rebuilt, levels, faults
  base layers: PASS, equal to the recorded start
  spare cells: PASS, every register within 250 um of a cluster
  scan shift passed: 6096 flops in 4 chains
  SIGNOFF PASS hog_eco: 31 passed; not applicable: rebuilt, levels, faults

The hand-off checks of both layouts passed (``244 ports, 35 rows, 0
failures``; ``func and shift: 0 failures``). Nothing of the current main was
used: the run read only the commit's files and the copies of its locked
files.
