ci-14: CI after the port repairs
================================

``bash .ci/run`` on a fresh clone of e69528b under /var/cache, with an empty environment apart from PATH and the kit variables and an empty HOME, beside the detailed route of signoff-15 on twelve threads. No copy of the locked limits stood beside the clone, so the lock check had nothing to compare (N/A). CI no longer builds ECO 1's patched copy, since the RTL holds the change.

::

   PASS flow
   PASS checks
   PASS function
   ci: 3 passed, 0 failed

It took 636 s. The function part passed the bench (17 of 17 items), coverage (99.14% of lines, 98.91% of branches) and mutants: 29 of 30 caught (at least 85%) and 18 of 20 control mutants (at least 70%). The survivors are mutants 2, 98 and 107, the same three that runs/mutants-3.rst describes.

CI passed again on d31ac53, the commit with signoff-15's records, in 735 s, beside the first stages of the release run of 1.5.
