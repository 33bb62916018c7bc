Run 15: whole sign-off under the locked die-area goals, stopped
================================================================

The locked limits gained a die-area goal on each level (19,262 um2 for the
partition, 194,545 um2 for the top) and the partition's planned size fell
from 21,000 to 16,000 cells. ``make signoff SIGNOFF_FLAGS=--record`` ran in
a clone of commit 88f2843 beside the locked files, so that the ``lock``
check applied, with the build folder of run 14 copied in. No flow stage ran
again, since their inputs were unchanged.

The partition's run passed ``lock`` (2 of 2), ``size`` and every layout,
timing and drawn check it reached, but its coverage build was killed for
want of memory::

    ERROR coverage     1 of 2 items passed, 643 s
            error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus

Two benches, a CI run and an ECO trial were compiling on the machine at the
same time. The run was stopped there, before the top's run. Nothing in the
design was at fault, and the sign-off runs that followed were made with no
other compile beside them (run 17).
