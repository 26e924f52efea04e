Release run
===========

Run R is the release run of release 1.0. It is a clean checkout of ``3bba28b``, which has the flow inputs of run G (``078b3ee``). It ran ``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=--release`` from an empty ``build/`` in ``/var/cache``, with ``HOME`` an empty folder and nothing else large on the machine. The Makefile passes ``SIGNOFF_RECORD`` to the main sign-off run, so this one run rebuilt every flow stage, gave the sign-off and the release verdict, and then ran the own checks and the reports. No stage was reused from run G, whose build no longer exists. The run started at 14:33.

Scan enable on a bad database
-----------------------------

The specification's table of timing exceptions proves the setup false path through ``SCD`` partly with the scan check's ``scan enable`` item, which had not yet been seen to fail. A copy of this run's scan-stitched database had one flop's ``SCE`` moved from the ``scan_en`` tree to another net (``u_core/u_clk_rst.fifo_core_run$_DFF_PN0_``, onto the net of its own ``RESET_B``), with a few lines of OpenROAD (``findITerm SCE``, ``disconnect``, ``connect``, ``write_db``). The scan check on that copy::

   PASS coverage: 14281 of 14281 scan flops on the chains
   FAIL scan enable: 1 scan flops not enabled by the scan_en pad
   SCAN CHECK FAIL (1)

It exited with status 1. On the unchanged copy the same item passed (``0 scan flops not enabled by the scan_en pad``, ``SCAN CHECK PASS``).

Tie cells
---------

The floorplan database of this run holds 10,696 tie cells (77,627 um2), read with a short OpenROAD query over every ``sg13g2_tie*`` instance and the pins on its output net:

.. list-table::
   :header-rows: 1

   * - tied pins
     - level
     - count
   * - ``RESET_B`` of ``sg13g2_sdfrbpq_1`` (flops without a reset)
     - high
     - 8,848
   * - ``A_BIST_BM[63:0]`` of the nine macros
     - high
     - 576
   * - ``A_DLY`` of the nine macros
     - high
     - 9
   * - inputs of ``a22oi``, ``inv`` and other gates that synthesis left with a constant
     - low 1,182, high 71
     - 1,253
   * - ``D`` of a scan flop
     - low 5, high 5
     - 10

Every tie cell drives one pin, since ``repair_tie_fanout`` runs in ``flow/floorplan.tcl`` and again in ``flow/place.tcl``.
