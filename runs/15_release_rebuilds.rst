Releases 1.0 and 1.1: their layouts rebuilt from their release commits
======================================================================

``make release`` rebuilds a release in a worktree under ``build/`` from
its own commit and runs that commit's ``make signoff``. Its sign-off half
was not run for 1.0 and 1.1: the sign-off command's lock check reads the
locked files beside the project, which now hold 2.0's limits and the 1.1
testbench, so it cannot pass there. What was run is the layout half, to
see that each release's committed files still make its layout.

Both worktrees were made the way the release target makes them (``git
worktree add --detach build/release-RELEASE COMMIT``), and each was built
with its own ``Makefile`` into a build folder inside it, on 8 threads,
with an empty environment (``env -i``, the system paths only, an empty
home folder). Nothing else ran on the machine.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Target
     - Time
     - Result
   * - 1.1
     - ``a4e2b50``
     - ``make eco`` (the 1.0 layout, then the ECO of format bit 2 on it)
     - 22:09 to 22:30 UTC, 21 minutes
     - exit 0; the ECO stage changed nothing (setup +5.6 ps, hold
       +10.8 ps, extracted)
   * - 1.0
     - ``050819c``
     - ``make final``
     - 22:30 to 22:43 UTC, 14 minutes
     - exit 0

The final DEF files have these SHA-256 sums:

.. code-block:: text

   fd04502795ad6de479a3eb6466b27dfbf4c74d92fd1f1a3bae628156f81c681c  1.0 (050819c, make final)
   fd04502795ad6de479a3eb6466b27dfbf4c74d92fd1f1a3bae628156f81c681c  1.0 (a4e2b50, make eco, its first half)
   ba72de6964d71c5a3a374c1f33c3450b8e26a497d01fab9fb8aad3e6dfc51975  ECO (a4e2b50, make eco)

They equal the sums that run record 09 gives for the 1.1 release run's
layouts, byte for byte. So both releases' layouts come back from their
commits on this machine's tools; their sign-off verdicts stand on the
release runs of run records 07 and 09 and were not repeated here.

Release 2.0's layout was rebuilt from a clean clone in its release run
(run record 14), whose DEF equalled the layout made before it.
``make release RELEASE=2.0`` checks out ``8476750``, which has the same
design, flow and sign-off files as ``c83863e`` and the figures its
release run recorded in ``runs/signoff.csv``.
