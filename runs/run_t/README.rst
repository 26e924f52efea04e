Run T reports
=============

Excerpts of run T's third attempt, the RTL of ``4eb3490`` on release 1.0's flow (``runs/19_rtl_repairs.rst``), and of its sign-off on a clean checkout of ``cc06116`` (``runs/20_repaired_signoff.rst``), copied unchanged:

- ``5_1_grt_timing.txt``: the first 40 lines of ``5_1_grt_timing.rpt``, written by ``flow/grt.tcl`` on the global-route database with the router's parasitics.
- ``5_2_route_timing.txt``: the first 60 lines of ``5_2_route_timing.rpt``, written by ``flow/timing_report.tcl`` on the detailed-route database with the flow's own extraction (``flow/extract.tcl``), as the ECO stage reads it before its first pass.
- ``layout.png``: the final database (``6_final.def``), drawn by ``flow/picture.py`` as ``make picture`` runs it. The README shows the same picture as ``doc/layout.png``.
- ``timing_summary.rst``, ``ir_summary.rst``, ``ir_map.png`` and ``cell_growth.txt``: written by ``make reports`` after the sign-off (``scripts/release_reports.py`` and ``scripts/cell_growth.tcl``).
- ``clock_tree_func_slow.txt``: the first 12 lines of ``build/reports/clock_tree_func_slow.txt`` (``scripts/clock_tree_report.tcl``), the arrivals by clock and register group in func at the slow corner on sign-off's extraction.
