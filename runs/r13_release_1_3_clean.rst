Release 1.3, clean run
======================

Run r12 signed release 1.3's fixed top off on the working build. This run made
``make signoff THREADS=4`` on a clean checkout of commit 57098d9, with the locked limits beside
it, so that every design and own check of release 1.3 comes from committed files alone. The
commits after 57098d9 change documents and run records only.

It ended with status 0 in 1 hour 51 minutes (00:14 to 02:04):

.. list-table::
   :header-rows: 1

   * - Phase
     - Minutes
     - Result
   * - build of all five designs to GDS
     - 9
     - done
   * - ECO lane
     - 30
     - SIGNOFF PASS, 31 checks
   * - ECO top beside the fixed top
     - 19
     - SIGNOFF PASS, 33 checks each, record checks included
   * - lane
     - 26
     - SIGNOFF PASS, 30 checks
   * - top beside the fixed top's release run
     - 18
     - SIGNOFF PASS, 32 checks, and the release run 33
   * - own checks
     - 9
     - 47 of 47 passed

The own checks now include the reset crossing proof on release 1.3 and its expected failure on
release 1.2, and the clear timing check with its self-test. The figures equal run r12's for the
fixed top (setup +0.375 ns, hold +0.057 ns, 265.36 mW) and run r11's for the other designs, but
for the tops' bench interval of 629 cycles and their power on the 24-codeword workload (top
257.24 mW, ECO top 265.49 mW), which runs r12 recorded.

The reports are ``reports/signoff_*_r13_clean.txt`` and
``reports/signoff_gccd_metal_fix_r13_release.txt``.
