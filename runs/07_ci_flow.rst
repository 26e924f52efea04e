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

Scan settings in the floorplan check
------------------------------------

The chains are stitched after global placement, so CI never saw them, and a scan stage set to seven chains or other pads, or a scan check with a looser balance limit, passed CI. The floorplan check now parses ``flow/scan_stitch.tcl`` and ``scripts/check_scan.tcl`` without sourcing them and holds their settings to the specification's scan targets: ``chain_count`` in both files, the pad and pin that start chain K (``u_pad_smp_data_K``, ``p2c``) and the mux and pin that end it (``u_scan_muxK``, ``A1``), and the scan check's ``balance_limit``. The pads and muxes are followed on the database to their ports. On this global placement each mux drives a buffer that the placer inserted, then its output pad. ``CHECK_SCAN_STAGE`` and ``CHECK_SCAN_CHECK`` can name copies of the two files.

We built the global placement of ``fad777e`` from an empty build folder with ``make global-place FLOW_THREADS=4``, on a machine shared with a longer flow run, in 12 min 53 s (synthesis 3 min 2 s, floorplan and grid 17 s, global placement 9 min 35 s). ``make floorplan-check CHECK_ODB=build/flow/4_1_global_place.odb`` at ``d57c1e0`` passed in 10.8 s, of which the scan items take 0.5 to 0.9 s. The scan check's file gave the same three lines for chains, inputs and outputs::

   PASS scan_chains: chain_count 8 in /work/wt-ci/flow/scan_stitch.tcl, specified 8
   PASS scan_inputs: chain K starts at u_pad_smp_data_K/p2c in /work/wt-ci/flow/scan_stitch.tcl, specified smp_data[K] for K = 0 to 7
   PASS scan_outputs: chain K ends at u_scan_muxK/A1 in /work/wt-ci/flow/scan_stitch.tcl, specified sd_data[K] for K = 0 to 7
   PASS scan_balance: balance_limit 5.0 in /work/wt-ci/scripts/check_scan.tcl, specified 5.0%
   FLOORPLAN PASS: 4_1_global_place.odb

The same target was run on copies in a scratch folder, each one line away from the real file: the stage with ``set chain_count 7``, the stage with ``findInst u_pad_sd_data_$k`` for the scan-in pad, and the scan check with ``set balance_limit 6.0``. For the outputs, a copy of the database had the outputs of ``u_scan_mux2`` and ``u_scan_mux3`` swapped. Each copy failed its own item and no other (the swapped database on both files' ``scan_outputs``), and make exited with status 2. The pad line is cut after two pads here::

   FAIL scan_chains: chain_count 7 in /var/cache/pipirima/ci/scan_bad/seven/scan_stitch.tcl, specified 8
   FAIL scan_inputs: chain K starts at u_pad_sd_data_K/p2c in /var/cache/pipirima/ci/scan_bad/pad/scan_stitch.tcl, specified smp_data[K] for K = 0 to 7, 8 differ: u_pad_sd_data_0 on sd_data[0] without an output p2c; u_pad_sd_data_1 on sd_data[1] without an output p2c; ...
   FAIL scan_balance: balance_limit 6.0 in /var/cache/pipirima/ci/scan_bad/limit/check_scan.tcl, specified 5.0%
   FAIL scan_outputs: chain K ends at u_scan_muxK/A1 in /work/wt-ci/flow/scan_stitch.tcl, specified sd_data[K] for K = 0 to 7, 2 differ: u_scan_mux2 drives sd_data[3]; u_scan_mux3 drives sd_data[2]

A stage copy that named pin ``X`` of the mux failed ``scan_outputs`` (``u_scan_mux0 without an input X``), and a scan check file that does not exist failed all four of its items (``chain_count not found``).

Not checked: whether ``test_mode`` selects the mux input that takes the chain, and the new items on the placed and final databases, which were not built here. Chain lengths, balance and the shift itself stay with the scan check and the shift simulation of ``make signoff``.
