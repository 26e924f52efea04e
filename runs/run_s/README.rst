Run S reports
=============

Reports of run S, the release run (``runs/16_release.rst``), from ``make reports`` at the end of its ``make signoff``:

- ``clock_tree_func_slow.txt`` and ``clock_tree_shift_slow.txt`` are written by ``scripts/clock_tree_report.tcl`` (``make clock-tree-report``) on the final database with sign-off's slow-corner SPEF, and are copied unchanged. Do not edit them.
- ``timing_summary.rst``, ``ir_summary.rst``, ``ir_map.png`` and ``cell_growth.txt`` of run S were equal byte for byte to run G's in ``runs/run_g/`` (compared with ``cmp``), so they are not copied here.

The other clock-tree reports of the run (bist at both corners, func and shift at the fast corner) are not committed.
