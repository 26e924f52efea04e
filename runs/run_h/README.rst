Run H reports
=============

Excerpts of run H (``runs/18_release_1_1.rst``), the release 1.1 tree on release 1.0's placement, copied unchanged from their generators but for the database path in the first line:

- ``recovery_5_cts_timing.txt`` and ``recovery_5_1_grt_timing.txt``: ``scripts/recovery_analysis.tcl`` with ``CHECK_PARTS=timing`` on the tree-stage and global-route databases, on the stage's own parasitics (the ``recovery_timing`` steps of ``make recovery-analysis``).
- ``clock_tree_5_cts_func_slow.txt``: ``scripts/clock_tree_report.tcl`` on the tree-stage database with ``CHECK_SPEF=placement``, functional mode, slow corner.
- ``tree_power_5_cts.txt``: ``scripts/tree_power.tcl`` on the tree-stage database with release 1.0's workload activity (``make tree-power``).
