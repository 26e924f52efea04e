Run H reports
=============

Excerpts of run H (``runs/18_release_1_1.rst``), the release 1.1 tree on release 1.0's placement, copied unchanged from their generators but for the database path in the first line:

- ``recovery_5_cts_timing.txt`` and ``recovery_5_1_grt_timing.txt``: ``scripts/recovery_analysis.tcl`` with ``CHECK_PARTS=timing`` on the tree-stage and global-route databases, on the stage's own parasitics (the ``recovery_timing`` steps of ``make recovery-analysis``).
- ``clock_tree_5_cts_func_slow.txt``: ``scripts/clock_tree_report.tcl`` on the tree-stage database with ``CHECK_SPEF=placement``, functional mode, slow corner.
- ``tree_power_5_cts.txt``: ``scripts/tree_power.tcl`` on the tree-stage database with release 1.0's workload activity (``make tree-power``).
- ``5_2_route_timing.txt``: the first 60 lines of ``flow/timing_report.tcl`` on the detailed-route database, on the flow's own extraction (``flow/extract.tcl``), as the ECO stage reads it before its first pass.
- ``clock_tree_5_2_route_func_slow.txt``: the first 40 lines of ``scripts/clock_tree_report.tcl`` on the detailed-route database with the same extraction's slow SPEF, functional mode.
