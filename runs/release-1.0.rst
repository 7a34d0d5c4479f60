Release 1.0
===========

Release 1.0 of Erodium-BIN is commit 1ae5a39. Both revisions were built and judged in one clone
of the repository, and both release verdicts are SIGNOFF PASS.

Commit
------

Commit 1ae5a39 differs from commit 1712385 in its flow by nothing: the commits between them
change documents, run records, the committed views, runs/signoff.csv and the [[rebuilt]]
entries of signoff/erodium_bin_revb.toml. The commits after 1ae5a39 change only documents, run
records and a make target that draws the Rev B picture.

Commands
--------

All commands ran in /work/clean5, a fresh ``git clone`` of the repository with an empty build
folder, on the machine's 15 cores.

.. list-table::
   :header-rows: 1
   :widths: 10 48 42

   * - Commit
     - Command
     - Result
   * - 1712385
     - ``make signoff``
     - synthesis to GDS, views (VIEWS PASS); its sign-off run was stopped during DRC when the
       machine's session ended, and gave no verdict
   * - ee4222f
     - ``make -k signoff-run signoff-scan signoff-xcheck signoff-clock signoff-floorplan
       JOBS=6``, after the Liberty files of the views step were copied to views/base
     - ``SIGNOFF PASS erodium_bin: 30 passed``, SCAN PASS, XCHECK PASS, CLOCK PASS, CHECK PASS,
       exit status 0 (runs/signoff_clean5.rst); base rows of runs/signoff.csv
   * - ee4222f, then d22eaad
     - ``make signoff-revb JOBS=6``, with the final layout above as its base
     - pin check, floorplan check, VIEWS PASS, 30 sign-off checks passed, ``rebuilt`` failed on
       the earlier Rev B Liberty, CLOCK PASS (runs/revb_signoff_clean2.rst); Rev B rows of
       runs/signoff.csv
   * - d22eaad
     - ``signoff run signoff/erodium_bin.toml -j 6 --release``
     - ``SIGNOFF PASS erodium_bin: 31 passed; not applicable: frozen, levels, faults``, a trial
       of the release bars for the base before Rev B was ready
   * - 1ae5a39
     - ``signoff run signoff/erodium_bin.toml -j 6 --release --out build/signoff/release_base``
     - ``SIGNOFF PASS erodium_bin: 31 passed; not applicable: frozen, levels, faults``, exit
       status 0; started at 11:12 UTC, last check after 1,067 s
   * - 1ae5a39
     - ``signoff run signoff/erodium_bin_revb.toml -j 6 -D base=<clone>/build/flow/results/ihp-sg13g2/erodium_bin/base
       --release --out build/signoff/release_revb``
     - ``SIGNOFF PASS erodium_bin_revb: 32 passed; not applicable: levels, faults``, exit status
       0; started at 11:12 UTC, last check after 1,093 s

The clone was brought from one commit to the next with ``git pull``; none of these pulls
changed a flow file, and the flow stages ran once for each revision.

Verdicts
--------

The two release runs ran side by side. Their full check lists follow; every check passed or had
nothing to judge (frozen in the base, which freezes nothing; levels, with no hardened partition;
faults, with none listed). signoff/pending was empty, and ``record`` compared the run's figures
with runs/signoff.csv within 2%.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  crossings    7 of 7 items passed, 134 s
   PASS  placement    3 of 3 items passed, 178 s
   PASS  antenna      1 of 1 items passed, 212 s
   PASS  grid         7 of 7 items passed, 245 s
   PASS  parasitics   3 of 3 items passed, 303 s
   PASS  electrical   19 of 19 items passed, 303 s
   PASS  slack        36 of 36 items passed, 305 s
   PASS  corners      12 of 12 items passed, 305 s
   PASS  coverage     3 of 3 items passed, 306 s
   PASS  bench        16 of 16 items passed, 411 s
   PASS  constrained  19 of 19 items passed, 528 s
   PASS  clocks       16 of 16 items passed, 529 s
   PASS  exceptions   3 of 3 items passed, 530 s
   PASS  sdc          21 of 21 items passed, 532 s
   PASS  gatesim      24 of 24 items passed, 549 s
   PASS  macros       19 of 19 items passed, 586 s
   PASS  routing      6 of 6 items passed, 595 s
   PASS  power        4 of 4 items passed, 603 s
   PASS  drc          3 of 3 items passed, 932 s
   PASS  rtl          6 of 6 items passed, 988 s
   PASS  lvs          13 of 13 items passed, 1027 s
   PASS  ir           2 of 2 items passed, 1050 s
   PASS  mutants      2 of 2 items passed, 1067 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_steps_per_lane_cycle=1 bench_entries_per_cycle=2 bench_cycles=8508 synth_cells=49684 die_area_um2=4.8981e+06 core_area_um2=4.7998e+06 cell_area_um2=1.0306e+06 wire_length_um=3.5789e+06 power_mw=43.724 period_ns=8.695 setup_slack_ns=0.18479 hold_slack_ns=0.036718 timed_endpoints=32529 exceptions=13 excepted_endpoints=874 max_delays_ns=8.695
   SIGNOFF PASS erodium_bin: 31 passed; not applicable: frozen, levels, faults

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  bench        16 of 16 items passed, 105 s
   PASS  frozen       1 of 1 items passed, 121 s
   PASS  crossings    7 of 7 items passed, 142 s
   PASS  placement    3 of 3 items passed, 173 s
   PASS  parasitics   3 of 3 items passed, 185 s
   PASS  electrical   19 of 19 items passed, 186 s
   PASS  grid         7 of 7 items passed, 206 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  corners      12 of 12 items passed, 206 s
   PASS  antenna      1 of 1 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  constrained  19 of 19 items passed, 337 s
   PASS  clocks       16 of 16 items passed, 337 s
   PASS  exceptions   3 of 3 items passed, 337 s
   PASS  sdc          21 of 21 items passed, 421 s
   PASS  routing      6 of 6 items passed, 607 s
   PASS  macros       19 of 19 items passed, 607 s
   PASS  power        4 of 4 items passed, 668 s
   PASS  gatesim      24 of 24 items passed, 916 s
   PASS  drc          3 of 3 items passed, 923 s
   PASS  rtl          6 of 6 items passed, 972 s
   PASS  lvs          13 of 13 items passed, 1004 s
   PASS  mutants      2 of 2 items passed, 1076 s
   PASS  ir           2 of 2 items passed, 1093 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_steps_per_lane_cycle=1 bench_entries_per_cycle=2 bench_cycles=8508 synth_cells=49684 die_area_um2=4.6975e+06 core_area_um2=4.6007e+06 cell_area_um2=1.0292e+06 wire_length_um=3.6646e+06 power_mw=43.819 period_ns=8.695 setup_slack_ns=0.26996 hold_slack_ns=0.051445 timed_endpoints=32527 exceptions=13 excepted_endpoints=874 max_delays_ns=8.695
   SIGNOFF PASS erodium_bin_revb: 32 passed; not applicable: levels, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Rev B
   * - Core (um), die area (um2)
     - 2772.48 x 1731.24, 4,898,067
     - 2772.48 x 1659.42, 4,697,500
   * - Cells placed, utilization (sign-off, floorplan check)
     - 67,629, 53.5%
     - 67,606, 55.8%
   * - Worst setup slack, worst hold slack (all corners, both modes)
     - +0.185 ns, +0.037 ns
     - +0.270 ns, +0.051 ns
   * - gclk insertion at slow, skew at slow / typical / fast (clock report)
     - 1.955 to 2.337 ns, 0.382 / 0.260 / 0.190 ns
     - 1.872 to 2.297 ns, 0.425 / 0.260 / 0.166 ns
   * - fclk skew at slow
     - 0.041 ns
     - 0.045 ns
   * - Power on the workload, static IR drop VDD / VSS
     - 43.72 mW, 0.13% / 0.15%
     - 43.82 mW, 0.08% / 0.08%
   * - Wire length
     - 3.579 m
     - 3.665 m
   * - DRC
     - 590 rules at release, 862 rules in the ``--record`` run (2997 s), no marker
     - 590 rules at release, 862 rules in the ``--record`` run (3674 s), no marker
   * - LVS
     - pass
     - pass
   * - Function (same RTL)
     - bench 16 of 16 items, steps 1.000 per lane cycle, 2.000 entries per cycle, coverage 99.38% lines
       and 98.65% branches, mutants 93.3% and 95.0%
     - as the base; frozen logic 0 changes, equiv 104 of 104 outputs

Not checked
-----------

The release runs left out the kit's extra DRC rules, as sign-off does at a release of over
10,000 cells; the ``--record`` runs of the same GDS files ran them (862 rules) without a marker.
DRC density and the kit's stricter antenna deck were not run. The SRAMs are black boxes in DRC
and LVS. The IR-drop figures assume the top level's TopMetal2 straps at a 200 um pitch.
