Run I reports
=============

Excerpts of run I (``runs/18_release_1_1.rst``), every release 1.1 change on release 1.0's outline, copied unchanged from their generators but for the database path in the first line:

- ``recovery_5_cts.txt``: ``scripts/recovery_analysis.tcl`` with ``CHECK_PARTS="tree ties timing"`` on the tree-stage database, on the placement estimate.
- ``clock_tree_5_cts_func_slow.txt``: ``scripts/clock_tree_report.tcl`` on the tree-stage database with ``CHECK_SPEF=placement``, functional mode, slow corner.
- ``tree_power_5_cts.txt``: ``scripts/tree_power.tcl`` on the tree-stage database with release 1.0's workload activity.
