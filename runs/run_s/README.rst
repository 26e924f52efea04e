Run S reports
=============

Reports of run S, the release run (``runs/16_release.rst``), from ``make reports`` at the end of its ``make signoff``:

- ``clock_tree_func_slow.txt`` and ``clock_tree_shift_slow.txt`` are written by ``scripts/clock_tree_report.tcl`` (``make clock-tree-report``) on the final database with sign-off's slow-corner SPEF, and are copied unchanged. Do not edit them.
- ``timing_summary.rst``, ``ir_summary.rst``, ``ir_map.png`` and ``cell_growth.txt`` of run S were equal byte for byte to run G's in ``runs/run_g/`` (compared with ``cmp``), so they are not copied here.

The other clock-tree reports of the run (bist at both corners, func and shift at the fast corner) are not committed.

Recovery analysis
-----------------

The tables of ``runs/17_recovery.rst`` come from these files, made on run R's build (the databases and sign-off output of release 1.0) and copied unchanged:

- ``tree_power_5_cts.txt`` and ``tree_power_final.txt`` are written by ``scripts/tree_power.tcl`` (``make tree-power``), on the tree stage's database with the placement estimate and on the final database with sign-off's typical SPEF beside sign-off's ``power/instances.tsv``.
- ``recovery_1_synth.txt``, ``recovery_2_floorplan.txt`` and ``recovery_6_final.txt`` (clock tree by step, tie cells, constant gate inputs), ``recovery_*_timing.txt`` (setup, clock-gate enables and hold by endpoint class for the tree, global route, detailed route and ECO stages and for the final database on sign-off's SPEF) and ``recovery_hold_correlation.txt`` are written by ``scripts/recovery_analysis.tcl`` (``make recovery-analysis``).

Both targets ran with ``FLOW_DIR=/var/cache/pipirima/runR/build/flow SIGNOFF_OUT=/var/cache/pipirima/runR/build/signoff/pipirima``. The endpoint tables behind the correlation (``*_endpoints.tsv``, about 36,000 lines each) are not committed.
