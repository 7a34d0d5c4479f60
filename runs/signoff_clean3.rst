Clean make signoff of commit 7df51d5
====================================

The third clean ``make signoff`` of this session ran in a fresh clone of commit 7df51d5 with
an empty build folder (``make signoff``, started 00:04 UTC, at low priority until the
stage-split run's DRC ended). It is the first clean run with the post-route repair as a stage
of its own.

Build
-----

Synthesis, floorplan, placement, tree and global route gave the same databases as the earlier
clean runs of this session: the repair's first round printed the same figures. The repair
stage ran in its own session and ended exactly as the stage-split trial of
runs/signoff_stage3.rst:

.. code-block:: text

   ECO round1  setup 0.391 ns, hold slow -0.196 ns, hold fast -0.245 ns, slew 44, capacitance 21, gclk 1.801 to 2.462 ns, skew 0.661 ns
   ECO round3  setup 0.174 ns, hold slow 0.100 ns, hold fast -0.025 ns, slew 0, capacitance 0, gclk 2.011 to 2.410 ns, skew 0.400 ns
   ECO after   setup 0.170 ns, hold slow 0.188 ns, hold fast 0.080 ns, slew 0, capacitance 0, gclk 2.011 to 2.410 ns, skew 0.400 ns

The views step (a sign-off run of ``parasitics`` alone, then ``make -j 4 views``) ended
``VIEWS PASS``. Its LEF and its three Liberty files equal those of the stage-split run byte for
byte (compared with cmp and diff; the repair ran with eight threads here and six there), and its
clock table gives the same figures (gclk 2.011 to 2.410 ns, skew 0.400 ns at slow). They are
committed under views/base.

Sign-off
--------

The lines that had come when this record was written:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 303 s
   FAIL  electrical   19 of 20 items passed, 301 s
           fail pending/capacitance/*: nothing fails under the pending row erodium_bin:electrical:capacitance/*: remove the row
   PASS  corners      12 of 12 items passed, 303 s

lock, design, size, structure, bench, equiv, crossings, antenna, placement, coverage, grid and
parasitics passed as well; frozen and rebuilt were N/A (no [[rebuilt]] entry at that commit).
The electrical failure is the pending row of the six capacitance misses, which commit 7df51d5
still held although nothing fails under it; it was removed in commit 829c1f9. This run's
verdict therefore cannot be SIGNOFF PASS. DRC was still running when the work landed, and the
project's scripts (scan flush, four-state check, clock report, floorplan check) run after it,
so none of their lines is in this record, and runs/signoff.csv from it was not committed.
