r35: proofs of the remaining survivors
=================================== ==================================================
target                              result
=================================== ==================================================
``mutant-proof-scan-bad``           ``scan_outputs_low`` fails at frame 0
``mutant-proof-over-bad``           the miter asserted in frame 3 (24 s)
``mutant-proof-release-bad``        ``release_after_start`` fails at frame 3
``mutant-proof-stopped-bad``        ``release_while_stopped`` fails at frame 2
``mutant-proof-loss-bad``           not equivalent, difference at ``alloc_key[15]``
``mutant-proof-clear-data-bad``     the miter asserted in frame 3
``mutant-proof-idle-bad``           the miter asserted in frame 2
``mutant-proof-clear-steps-bad``    ``in_order`` fails
=================================== ==================================================

The bad targets of runs r26 and r33 were repeated after the script changes and
fail as before.
