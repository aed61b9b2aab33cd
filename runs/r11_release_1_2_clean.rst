Release 1.2, clean run
======================

Run r10 ended with status 2 on one item: the fixed top's whole run failed its record check,
because the record lacked the aspect ratio that its goals check gives. With that row recorded
(commit 79a25fe), this run made ``make signoff THREADS=4`` again on a clean checkout of commit
c3b56e3, with the locked limits beside it, and nothing else changed between the two.

It ended with status 0 in 2 hours 9 minutes (21:35 to 23:44):

.. list-table::
   :header-rows: 1

   * - Phase
     - Minutes
     - Result
   * - build of all five designs to GDS
     - 7
     - done
   * - ECO lane
     - 31
     - SIGNOFF PASS, 31 checks
   * - ECO top beside the fixed top
     - 20
     - SIGNOFF PASS, 33 checks each
   * - lane
     - 32
     - SIGNOFF PASS, 30 checks
   * - top beside the fixed top's release run
     - 24
     - SIGNOFF PASS, 32 checks, and the release run 33
   * - own checks
     - 14
     - 43 of 43 passed

Every figure equals run r10's: the fixed top reads setup +0.370 ns and hold +0.057 ns, the ECO top
+0.363 and +0.056, the ECO lane +0.334 and +0.095, the lane +0.487 and +0.096 and the top +0.453
and +0.075. Run r10 took 3 hours 47 minutes for the same work. We did not look into the
difference. Part of this run went on beside the release 1.3 work of run r12, whose sign-off runs
of the fixed top overlapped the first top pair and the second.

The reports are ``reports/signoff_*_r11_clean.txt`` and
``reports/signoff_gccd_metal_fix_r11_release.txt``.
