ci-15: CI with the run-time cell LEF
====================================

``bash .ci/run`` on fresh clones under /var/cache, with an empty environment apart from PATH and the kit variables and an empty HOME. No copy of the locked limits stood beside the clones, so the lock check had nothing to compare (N/A). The early sign-off on the placed database reads the run-time cell LEF as ``[platform] lef``, and the database is built from it.

::

   PASS flow
   PASS checks
   PASS function
   ci: 3 passed, 0 failed

On 366e54d it took 612 s, beside signoff-17's release bars. On 7c3226a, which adds the GDS antenna check to ``make signoff`` (not to CI) and the records, it took 639 s, beside the same bars. The commits after 7c3226a change only README.md and runs/.
