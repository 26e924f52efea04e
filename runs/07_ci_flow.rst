Run time of the CI flow
=======================

CI runs the flow through global placement only. ``make global-place`` stops after ``4_1_global_place.odb``, and ``make check`` runs the early sign-off and the floorplan check on that database. The flow part of ``make check`` was timed from an empty build folder, on ``4b7f38e`` as checked out, with eight threads pinned to eight cores of a machine that other jobs were also loading::

   make global-place early floorplan-check FLOW_DIR=build/flow_ci EARLY_OUT=build/flow_ci/early

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis (Yosys 4 min 16 s, of which ABC took 155 s)
     - 4 min 30 s
   * - floorplan and power grid
     - 12 s
   * - global placement
     - 10 min 12 s
   * - early sign-off (``SIGNOFF PARTIAL``, lock, sdc, constrained and exceptions passed)
     - 2 min 15 s
   * - floorplan check (``FLOORPLAN PASS``, utilization 49.3%)
     - 9 s
   * - total
     - 17 min 20 s

CI runs ``make -j 2 check``, so the bench and the mutants run beside the flow, and the flow is the longer of the two branches unless the mutants take more than about 17 minutes. The bench branch was not run here. Placement 5 ran its global placement on a machine with less other load, in 9 min 1 s against 10 min 12 s here, so the flow part should stay near 16 to 17 minutes, inside the aim of 20.

Global placement dominates, and within it the two timing-driven iterations, each a ``repair_design`` of the whole netlist and a timing update. In placement 6 they took 5 min 26 s and 2 min 19 s. The search below looked for time to save without a worse placement.

.. list-table::
   :header-rows: 1

   * - change to global placement
     - time
     - result
   * - none (the flow)
     - 9 min 50 s at seven threads, 10 min 12 s at eight
     - -0.829 ns before the setup repair, +0.139 ns after it
   * - one timing-driven iteration (at overflow 0.64) in place of two
     - 6 min 50 s
     - -2.845 ns and -645.9 ns TNS before the repair, 1,299 endpoints inside the margin
   * - not timing-driven
     - 1 min 40 s
     - -10.82 ns after ``repair_design``, 6,285 failing endpoints
   * - seven threads in place of eight
     - about the same
     - the same placement, cell for cell (placement 4 reproduced)

Neither change was kept, since both cost far more timing than the setup repair can win back. Seven and eight threads gave the same placement in about the same time, and eight is the most that the flow may use here, so the thread count is no lever either. In synthesis, ABC runs twice: once inside ``synth -run fine`` on generic gates and once on the kit's cells. Skipping the first (``SYNTH_ARGS = -noabc``) changes the netlist and was not tried, because it would need a full placement and repair to judge.

Not checked: the time on a machine without other load, and ``make check`` as a whole, with the bench and the mutants beside the flow.
