Release 1.4 rebuilt from its own commit
=======================================

Release 1.5 adds ``signoff/hog_compact.limits.toml`` to the locked files, so
release 1.4's checkout, which lacks it, fails the lock check beside the
current lock. The README gives the way to rebuild an earlier release with the
locked files of its own commit. We followed those steps once for release 1.4,
as a new user would, in an empty folder of its own with a fresh clone and an
empty build folder:

- clone, ``git checkout c6cd372``;
- the lock folder filled by ``git archive c6cd372`` with ``tb/hog_tb.sv``,
  ``signoff/hog.limits.toml``, ``signoff/hog_135.limits.toml`` and the eight
  locked case folders (``signoff lock``: 0 of 35 locked files missing or
  changed, ``LOCK PASS``);
- ``make release``.

It ended after 69 minutes with both configurations signed off under the
release bars, every figure within the record of ``c6cd372``::

  spare cells: PASS, every register within 250 um of a cluster
  scan shift passed: 6103 flops in 4 chains
  244 ports, 35 rows, 0 failures
  func and shift: 0 failures
  SIGNOFF PASS hog: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hog_135: 30 passed; not applicable: frozen, rebuilt, levels, faults

============================== ========== ==========
Figure                         ``hog``    ``hog_135``
============================== ========== ==========
Setup, slow corner             +1.131 ns  +0.233 ns
Hold, fast corner              +0.056 ns  +0.056 ns
Power on the workload          30.158 mW  33.823 mW
Static IR drop                 0.17%      0.20%
============================== ========== ==========

These are R11's figures to the last digit. The port and hand-off checks of
both grades passed. Nothing of the current main was used: the run read only
the commit's files and the copies of its locked files.
