Run V reports
=============

Excerpts of run V, the port skew stage on a copy of run T's build, and of its sign-off on a clean checkout of ``5928768`` (``runs/21_port_skew.rst``), copied unchanged:

- ``5_4_port_skew_move.txt``: the arrivals, groups, feeds and removed far buffers that ``flow/port_skew.tcl`` printed, with its antenna counts (lines picked from its log by ``grep``).
- ``5_4_port_skew_hold.txt``: the slack before and after each mode's hold repair in ``flow/hold_eco.tcl``, the resizer's counts and the antenna counts (lines picked from its log by ``grep``).
- ``5_4_port_skew_timing.txt``: the first 60 lines of ``5_4_port_skew_timing.rpt``, written by ``flow/timing_report.tcl`` on the stage's last extraction.
- ``layout.png``: the final database (``6_final.def``), drawn by ``flow/picture.py`` as ``make picture`` runs it. The README shows the same picture as ``doc/layout.png``.
- ``timing_summary.rst``, ``ir_summary.rst`` and ``ir_map.png``: written by ``scripts/release_reports.py`` (``make release-reports``) from the two sign-off runs, into a folder of their own while ``make signoff`` went on with the own checks. ``make reports`` at the end of ``make signoff`` wrote the same three files, byte for byte.
- ``cell_growth.txt``: written by ``make reports`` (``scripts/cell_growth.tcl``).
- ``clock_tree_func_slow.txt``: the first 12 lines of ``build/reports/clock_tree_func_slow.txt`` (``scripts/clock_tree_report.tcl``), the arrivals by clock and register group in func at the slow corner on sign-off's extraction.
