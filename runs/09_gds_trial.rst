GDS trial
=========

The final stages ran on a copy of the trial route's globally routed database (``build/final_dev``, older RTL, no detailed wires), to try the stream, the seal ring and the fill before a routed database existed. ``gds.tcl`` took 2 minutes 44 seconds on four threads::

   [INFO] seal ring boundary (0,0;3265920,3265920), design (0,0;3265920,3265920)
   [INFO] 11 cell areas, 9 macros, 64 bond pads
   [INFO] Activ and GatPoly: 32770 fill cells (14 s)
   [INFO] Metal2: 618320 fill cells (120 s)
   [INFO] TopMetal2: 45427 fill cells (135 s)

We then ran the sign-off command's ``drc`` alone on that GDS (``--only drc -D layout=build/final_dev/6_final``). Its main rule sets gave no marker in density, front end and wells, and 951 back-end markers, all ``Pad.fR`` on Metal2 to TopMetal2 around the pads (583 of them on Metal2). The command notes the kit's bond pad against its I/O cell as a known ``Pad.fR`` case. We have not yet sorted the Metal2 markers between that case and fill placed too near a pad. The kit's extra rules ran for over four hours and had not ended when this record was written, so the configuration now leaves them out (``[decks] extra_rules = false``), as a release of this size does.

Not run on this GDS: the routing, antenna and LVS checks, which need detailed wires.
