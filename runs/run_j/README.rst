Run J reports
=============

Excerpts of run J (``runs/18_release_1_1.rst``), release 1.1 on its own 2540.16 um core, copied unchanged from their generators but for the database path in the first line:

- ``floorplan_check_4_1_global_place.txt``: the outline and utilization lines of ``make floorplan-check`` on run J's global placement.
- ``floorplan_check_run_i_outside_window.txt``: the same check, with the same script and outline, on run I's global placement at release 1.0's outline (``CHECK_ODB`` naming that database), where it fails.
- ``clock_tree_5_cts_func_slow.txt``: ``scripts/clock_tree_report.tcl`` on the tree-stage database with ``CHECK_SPEF=placement``, functional mode, slow corner.
- ``tree_power_5_cts.txt``: ``scripts/tree_power.tcl`` on the tree-stage database with release 1.0's workload activity.
- ``recovery_5_cts_timing.txt``: ``scripts/recovery_analysis.tcl`` with ``CHECK_PARTS=timing`` on the tree-stage database and the placement estimate.
- ``cell_growth_5_cts.txt``: ``scripts/cell_growth.tcl`` from the global placement to the tree stage.
- ``5_1_grt_timing.txt``: the totals, the worst functional endpoints and the mode lines of the global-route stage's report (``5_1_grt_timing.rpt``, written by ``flow/grt.tcl``).
