Pipirima-HFD integration notes
==============================

The part is a 3356.64 um square die in a 64-pin QFN. Its ring holds 32 signal pads, eight core supply pairs (VDD and VSS, 1.2 V) and eight I/O supply pairs (IOVDD and IOVSS, 3.3 V), 16 pads a side. Samples enter on the west side and soft decisions leave on the east side, both on ``clk_link``. SPI, the interrupt, the BIST pins and the test controls are on the north side, and the core clock and reset on the south side. The ports, packets, SPI protocol and registers are specified in the interface description (Pipirima-HFD interface).

Pad list
--------

The table below is ``doc/pads.csv``. The floorplan check (``scripts/check_floorplan.tcl``, ``make floorplan-check``) reads the same file and fails unless every placed pad has the listed side, position, cell and port, so the table and the pad ring's script (``flow/outline.tcl``) cannot drift apart.

- Position counts along a side as the pad ring's script does, west to east on the south and north sides and south to north on the west and east sides.
- Package pins are numbered counterclockwise from the top, with pin 1 at the north end of the west side. The notes assume one bond wire from each pad to the pin beside it, in ring order.
- The budget column holds in functional operation and in BIST, against the named clock at the pins. Inputs give the window after the clock's rising edge in which they may change, and outputs give the board's share of the period after the chip's own delay into 10 pF.
- The shift budget holds in scan shift, against ``clk_core`` at 25 MHz.
- Pins marked ``async`` have no clock at the pin. Their figure bounds the wire on the die between the pad and its synchronizer or register, and the board may take any delay.

.. csv-table:: Pads of the 64-pin QFN
   :file: pads.csv
   :header-rows: 1
   :widths: 4 5 5 14 14 9 6 7 6 15 15

Supplies and power
------------------

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - at the pins
     - current
     - pins
   * - VDD, VSS
     - 1.2 V
     - 1.152 V to 1.32 V
     - 64 mA in functional activity, 77 mA in BIST
     - VDD 4, 13, 20, 29, 36, 45, 52, 61. VSS 5, 12, 21, 28, 37, 44, 53, 60
   * - IOVDD, IOVSS
     - 3.3 V
     - 3.0 V to 3.6 V
     - about 8 mA from the link outputs (estimate)
     - IOVDD 17, 19, 23, 27, 31, 35, 40, 57. IOVSS 10, 18, 22, 26, 30, 32, 41, 56

The core currents come from the sign-off power of run G (``078b3ee``, ``runs/15_fifth_full_pass.rst``) at the typical corner, 78.9 mW with the workload's activity and 86.9 mW with BIST activity, taken as drawn from the 1.2 V rail. The currents of the individual supply pads and their limits are in the floorplan notes (Pipirima-HFD floorplan, Supply pad electromigration). The I/O currents were not measured. The estimate takes the worst case, in which each of the nine link outputs toggles in every ``clk_link`` cycle into 10 pF, 2.7 mW a pin. The I/O range is that of the I/O library's slow and fast corners.

Every VDD pin sits next to a VSS pin, so each core pair can take one decoupling capacitor right at its two pins. The core current rises by about 7 mA when a BIST pass starts, from the functional to the BIST figure (estimate). No package model is available, so the capacitor values are left to the board design. Power-up order between the two supplies has not been simulated or analysed.

IR budget
~~~~~~~~~

The specification's limit on static drop is 3% of 1.2 V, 36 mV, on each rail in functional and BIST activity. The chip is one level, so the whole 36 mV belongs to the die, from the supply pads to the cells. Neither the requirements nor the architecture give a share to the package and the board, so what is left for them is derived from the timing corner.

- Setup is signed off with 1.08 V across every cell, 10% under nominal.
- A cell sees the voltage between VDD and VSS at the pads less the drop on both rails, which is 72 mV when both rails reach the limit.
- VDD to VSS at the pads must therefore stay at or above 1.152 V. The regulator's tolerance, the board and the package together may take 48 mV (4%) below 1.2 V.
- Hold is signed off at 1.32 V, which bounds the supply from above.

The sign-off of run G measured at most 0.257% (3.08 mV) on any rail, in BIST activity, and 0.240% (2.87 mV) in the workload's (``runs/run_g/ir_summary.rst``). The notes still give the package and board only 48 mV, so that the die keeps its whole budget for later runs.

Clocks and reset
----------------

- ``clk_core`` comes from a 115 MHz source on the board (pin 24). Its period must not be shorter than 8.695 ns. The constraints assume a 1 ns transition at every input pin.
- ``clk_link`` (pin 9) comes from the FPGA with the sample data. The link is system-synchronous and counts from the clock pin, so the board's skew between the link clock and its data counts against the FPGA's share of the budgets in the pad list.
- ``spi_sck`` (pin 55) runs only during transfers, up to 10 MHz, and idles low.
- The three clocks need no phase relation.
- ``rst_n`` (pin 25) comes from a supervisor or from the host. It must be low while the supplies come up, and the bench holds it low for 20 ``clk_link`` cycles (400 ns) with both clocks running, which is the tested minimum.
- ``test_mode`` and ``scan_en`` must be tied low on a system board. ``bist_start`` can be tied low if BIST is not used in the field.

Start-up
--------

1. Apply power with ``rst_n`` low and ``spi_cs_n`` high, and start ``clk_core`` and ``clk_link``.
2. Hold ``rst_n`` low for at least 400 ns, then raise it.
3. Wait 200 ns, then read ``ID`` (0x5048) and ``CAPABILITY`` (0x002C) over SPI.
4. Program ``MOD[ch]`` for each channel and, if the defaults do not suit the channel, ``FF_TABLE``.
5. Start the sample stream. Send the frame-start flag on the first sample of every frame and the block-start flag on the first frame of every interleaver block. A channel delivers soft values from the first block that starts after its first successful update, which is normally the second or third frame.

Resets in operation
-------------------

``CONTROL.DP_RESET`` restarts the datapath and ``CONTROL.LINK_RESET`` the link, each alone. Register contents survive both, except ``DOPPLER_INDEX``, ``DOPPLER_AVG`` and ``NOISE_VAR``, which read 0 after a datapath reset. The link outputs then change only on ``clk_link`` edges. If ``clk_link`` is stopped, the FIFOs are emptied when it runs again, and until then no sample is taken and no packet is written. After either, the host resends the block-start flag on each channel. Packets cut by a reset are lost, and the next packet on each side starts with a clean header.

Keep-out for the temperature sensor
-----------------------------------

The 300 um square from (2693.76, 2693.76) to (2993.76, 2993.76) um, in die coordinates with the origin at the south-west corner, is held for the temperature sensor of the next revision. It lies in the north-east corner of the core, inside the core ring. The nearest pads are those of pins 48 (``sd_valid``) and 49 (``irq``).

- It has no standard cell rows and a hard placement blockage, so no cell is placed there.
- Metal1 to Metal5 carry a routing obstruction over the whole square, so no signal wire, rail or via stack enters it.
- Only the TopMetal1 and TopMetal2 straps of the grid cross it.

The floorplan check holds every database to this, and passed on run G's final database (0 instances, 0 rows and 0 of 1,934,493 Metal1 to Metal5 shapes inside).

Memory BIST procedure
---------------------

One pass tests all nine macros in parallel with March C-, first with a solid background and then with a checkerboard, 20 operations an address. It takes 10,250 core cycles (89.1 us at 115 MHz), against the limit of 16,000 cycles (139 us).

.. list-table:: BIST pins and registers
   :header-rows: 1

   * - pin or register
     - use
   * - ``bist_start`` (pin 62)
     - a rising edge starts a pass, through a two-flop synchronizer on ``clk_core``
   * - ``bist_done`` (pin 59)
     - low from the start of a pass, high from its end until the next pass starts
   * - ``bist_fail`` (pin 58)
     - OR of the nine sticky fail bits, cleared at the start of a pass
   * - ``BIST_RESULT`` (0x08)
     - bits 8 to 0 fail bits of ``u_ring0``, ``u_ring1``, ``u_ring2``, ``u_corr0``, ``u_corr1``, ``u_coef0``, ``u_coef1``, ``u_dint0``, ``u_dint1``, bit 14 pass running, bit 15 done
   * - ``BIST_CYCLES`` (0x09)
     - length of the last pass in core cycles
   * - ``STATUS.BIST_DONE`` (0x03 bit 5)
     - set at the end of a pass, cleared by writing 1, and drives ``irq`` while ``CONTROL.IRQ_ENABLE`` is set

To run a pass:

1. Hold ``test_mode`` and ``scan_en`` low, keep ``rst_n`` high and run ``clk_core`` at 115 MHz and ``clk_link`` at 50 MHz.
2. Optionally set ``CONTROL.IRQ_ENABLE`` (write 0x0004 to 0x02) to get ``irq`` at the end of the pass.
3. Raise ``bist_start`` and hold it high for at least 80 ns, as the bench does. It must be low again before the next pass can start.
4. Wait for ``bist_done`` to rise. A second rising edge of ``bist_start`` during the pass is ignored.
5. Read ``bist_fail``, or ``BIST_RESULT`` and ``BIST_CYCLES`` over SPI. A set bit of ``BIST_RESULT`` names a failing macro.
6. Restart traffic with frame-start and block-start flags on every channel.

The pass holds the datapath, the link domain and both FIFOs in reset for its whole length. Samples in flight and soft values not yet sent are lost. The register file keeps its contents, including ``CONTROL``, ``MOD`` and ``FF_TABLE``. The pass erases every macro, so the datapath starts again from reset afterwards. A chip reset clears ``BIST_RESULT``, ``BIST_CYCLES``, ``bist_done`` and ``bist_fail``.

A tester checks the following after the rising edge of ``bist_start``.

.. list-table::
   :header-rows: 1

   * - item
     - good part
   * - ``bist_done``
     - low once the pass has started, high no later than 16,000 core cycles after the edge (10,250 cycles in the bench's ``test=bist`` run of run G's sign-off)
   * - ``bist_fail``
     - low after ``bist_done`` rises
   * - ``BIST_RESULT``
     - 0x4000 during the pass, 0x8000 after it
   * - ``BIST_CYCLES``
     - 10,250 (0x280A)

The following bench runs exercise this sequence, and each of them passed in run G's sign-off. The first three are runs of ``design.json`` and ran in the sign-off command's bench check. The fault runs ran in its coverage check.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=bist``
     - two undisturbed passes with the register results above, the ignored second edge, ``irq`` on ``STATUS.BIST_DONE``, registers kept through the passes, fail bits left by a pass cut by ``test_mode`` and cleared by the next pass, and the results cleared by a chip reset
   * - ``test=bist_traffic``
     - a pass started in mid-traffic on channels 4 and 9, registers kept, and traffic restarted from reset
   * - ``test=test_mode``
     - ``bist_start`` starts no pass while ``test_mode`` is high
   * - ``test=bist_fault`` with a stuck-at-1 fault in ``u_corr1`` (address 0x1A5, bit 37)
     - ``bist_fail`` high and ``BIST_RESULT`` 0x8010
   * - ``test=bist_fault`` with a transition fault in ``u_ring2`` (address 0x1FF, bit 0)
     - ``bist_fail`` high and ``BIST_RESULT`` 0x8004
   * - ``test=bist_fault`` with a coupling fault in ``u_dint0`` (address 0x100, bit 63)
     - ``bist_fail`` high and ``BIST_RESULT`` 0x8080

The fault runs are ``[[extra_bench]]`` entries of ``signoff/pipirima.toml``, and the macro model in ``tb/sram_fault_model.sv`` takes the fault from their plusargs. The sign-off command's gate-level simulation repeats the runs of ``design.json`` on the synthesized and the final netlist. In run G every one of them passed on both, and mode ``bist`` met setup (+0.028 ns at the slow corner) and hold in the same sign-off.

Scan procedure
--------------

Every flop is a scan flop on one of eight chains. Each chain starts at an ``smp_data`` pin and ends at the ``sd_data`` pin of the same bit, where a ``test_mode`` multiplexer selects the chain's last flop. The chains are stitched by placement, so their lengths change from one layout to the next. The flow writes them to ``4_scan.chains`` beside the database, and the tester program must take them from the list of the released layout.

.. list-table:: Chains of the flow run from a clean checkout of ``078b3ee`` (run G)
   :header-rows: 1

   * - chain
     - scan in (pin)
     - scan out (pin)
     - flops
     - shift cycles
     - lock-up latches
   * - 0
     - ``smp_data[0]`` (16)
     - ``sd_data[0]`` (33)
     - 1,785
     - 1,785
     - 0
   * - 1
     - ``smp_data[1]`` (15)
     - ``sd_data[1]`` (34)
     - 1,785
     - 1,785
     - 2
   * - 2
     - ``smp_data[2]`` (14)
     - ``sd_data[2]`` (38)
     - 1,785
     - 1,785
     - 7
   * - 3
     - ``smp_data[3]`` (11)
     - ``sd_data[3]`` (39)
     - 1,785
     - 1,785
     - 3
   * - 4
     - ``smp_data[4]`` (6)
     - ``sd_data[4]`` (42)
     - 1,786
     - 1,786
     - 3
   * - 5
     - ``smp_data[5]`` (3)
     - ``sd_data[5]`` (43)
     - 1,785
     - 1,785
     - 3
   * - 6
     - ``smp_data[6]`` (2)
     - ``sd_data[6]`` (46)
     - 1,785
     - 1,785
     - 2
   * - 7
     - ``smp_data[7]`` (1)
     - ``sd_data[7]`` (47)
     - 1,785
     - 1,784
     - 0

That run has 14,281 scan flops and 20 lock-up latches, and the chains are 0.06% apart. Chain 7 starts with ``u_spi_slave.miso``, which is clocked on the falling edge and passes its bit to the next flop in the same cycle, so that chain needs one shift cycle fewer than it has flops. Loading every chain takes 1,786 shift cycles, 71.4 us at 25 MHz.

A lock-up latch stands wherever a chain passes between two clock trees on the same edge. It is open while the launching clock is low, so the receiving flop gets half a period of hold margin against the skew between the trees. No chain ends on the first stage of a synchronizer.

Set-up
~~~~~~

1. Stop ``clk_core``, ``clk_link`` and ``spi_sck`` low.
2. Raise ``test_mode`` with ``scan_en`` low. The link and SPI logic then take ``clk_core`` through their clock muxes, the reset synchronizers are bypassed, the ``spi_cs_n`` clear is blocked, ``bist_start`` is ignored and every macro's enables are held low, so no macro is written.
3. Pulse ``rst_n`` low, then hold it high. In ``test_mode`` it reaches the reset of every flop directly, so a low level during shift clears part of every chain.
4. Raise ``scan_en`` and start ``clk_core`` at 25 MHz.

Change ``test_mode`` only with the clocks stopped low or with ``rst_n`` low. The clock muxes are plain multiplexers, and a change while a clock runs can cut a pulse short.

Shift and capture
~~~~~~~~~~~~~~~~~

- Drive the scan inputs 2 ns to 10 ns after each rising edge of ``clk_core``, and strobe the scan outputs in the last 10 ns before the next rising edge.
- Hold ``test_mode``, ``scan_en`` and ``rst_n`` high, ``clk_link``, ``spi_sck``, ``bist_start``, ``smp_valid``, ``smp_frame`` and ``spi_mosi`` low, and ``spi_cs_n`` high. These are the levels of the shift simulation.
- Capture with ``scan_en`` low and one or more pulses of ``clk_core``, with ``test_mode`` and ``rst_n`` still high.

Scan shift is a sign-off mode (``constraints/shift.sdc``). In the sign-off of run G it met setup (+0.815 ns slow) and hold (+0.064 ns fast) at every corner. Capture is not a sign-off mode. Its timing between the link and SPI trees and the core tree has not been analysed, and no capture patterns are generated in this project. A tester should capture at the shift rate.

The shift simulation (``scripts/scan_shift_sim.sh``, run by ``make own-scan-shift``) writes the final database's netlist, takes the chain lengths from ``4_scan.chains`` and shifts a pseudo-random byte into every chain for the longest chain's length plus 300 cycles. Inputs change 10 ns after the rising edge, outputs are strobed 3 ns before the next one, and every bit must leave its chain exactly its length later. On the final netlist of run G it passed on all eight chains (0 wrong bits of 300 to 302 compared in each).
