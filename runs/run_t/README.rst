Run T reports
=============

Excerpts of run T's third attempt (``runs/19_rtl_repairs.rst``), the RTL of ``4eb3490`` on release 1.0's flow, copied unchanged from the flow's reports:

- ``5_1_grt_timing.txt``: the first 40 lines of ``5_1_grt_timing.rpt``, written by ``flow/grt.tcl`` on the global-route database with the router's parasitics.
- ``5_2_route_timing.txt``: the first 60 lines of ``5_2_route_timing.rpt``, written by ``flow/timing_report.tcl`` on the detailed-route database with the flow's own extraction (``flow/extract.tcl``), as the ECO stage reads it before its first pass.
- ``layout.png``: the final database (``6_final.def``, 08:53), drawn by ``flow/picture.py`` as ``make picture`` runs it. It is not signed off, so the README keeps release 1.0's picture.
