Design review
=============

The design review of the plan gave the findings below in two rounds, each with a concrete failing case. The fixes are in the specification, and every row names the testbench run, assertion or check that covers it.

The status column gives the last result that a run has shown. The bench runs and the gate-level simulation last ran in run V's sign-off, a clean checkout of ``5928768`` with the repaired RTL of ``4eb3490`` on a copy of run T's build (``runs/21_port_skew.rst``), and passed all 17 and all 24 items, the latter on the synthesized and the final netlist. Items that need a layout give that sign-off's result, in which every check passed except mutants, which is open, and clocks, which failed only on a stale pending row.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 24 20 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - Two macros hold 65,536 bits, so two blocks a channel leave 682 soft values, and a 0.6 s interleaver at 64QAM needs 46,080.
     - serious
     - Short interleaver of 224 data symbols a channel (1,344 soft values at 64QAM), kept in place within the 1,365 that the macros allow.
     - bench run ``test=interleave``: 64QAM on all 12 channels over two blocks against the model's deinterleaved order
     - passes
   * - DR-2
     - A Doppler measure within one probe follows the noise: a 1 Hz spread decorrelates by 1.7e-6 between the probe halves, against an estimation error of about 6e-4 at 20 dB.
     - serious
     - Measure between successive probes from the previous estimate's prediction error, noise-corrected, averaged per channel and quantized to the table index.
     - bench run ``test=doppler``: slow and fast fading channels, ``DOPPLER_INDEX`` against the model
     - passes
   * - DR-3
     - An SPI reset synchronizer on ``spi_sck`` releases at the second edge of the next transfer, so the first two command bits are lost.
     - serious
     - ``spi_cs_n`` alone clears the SPI logic. The request and ready flags are levels behind two-flop synchronizers, and the host waits 200 ns after ``rst_n`` rises.
     - bench run ``test=reset_chip``: SPI access at the first allowed time after the reset, then a write and read-back
     - passes
   * - DR-4
     - A link reset alone drives the receive FIFO's write pointer from Gray 0111 to 0000 while the read pointer stays, and the core reads stale words.
     - serious
     - Every reset that touches a FIFO holds both halves, the core half only once the link half is held, through a handshake between the domains, and ``link_rx`` drops bytes until a new frame-start header.
     - bench runs ``test=reset_chip``, ``reset_dp``, ``reset_link``, ``reset_spi``: each reset alone in mid-traffic, with an access in the first cycle after it, and in ``reset_dp`` with ``clk_link`` stopped; ``make reset-crossing``
     - passes
   * - DR-5
     - A ring write in cycle t followed by ``A_BIST_EN`` rising in t+1 breaks the macro's rule, and after a pass the correlation macros hold a background that is not positive definite.
     - serious
     - A pass holds the datapath and link in reset, changes ``A_BIST_EN`` only with both enables low and an idle cycle on each side, and the datapath restarts from reset.
     - bench run ``test=bist_traffic``, and the assertions ``bist_enable_entry`` and ``bist_enable_exit`` in ``sram_wrap``, which every bench run checks
     - passes
   * - DR-6
     - The cycle table left out 380 MACs of the correlation update, the column scaling and the multiply-accumulate cycles of each column.
     - minor
     - The table totals about 9,200 cycles against 12,000.
     - ``FIGURE update_cycles`` of ``test=workload``, 9,612 cycles
     - passes
   * - DR-7
     - 12 times 12,000 is 144,000 cycles, 250 over half a frame.
     - minor
     - None. The requirement's 12,000 stands, with 23% planned margin.
     - goal ``probe_round_cycles``, the update cycles times the channels, 115,344 against 144,000
     - passes
   * - DR-8
     - ``A_DOUT`` is timed from ``A_CLK`` only, so a separate ``A_BIST_CLK`` branch leaves BIST reads untimed.
     - minor
     - One clock net to both pins.
     - ``sram_wrap`` source, the macro path check (``make own-macro-paths``) and setup in mode ``bist``
     - passes: setup in ``bist`` is met in run V's sign-off (+0.010 ns at the slow corner, on a solver path), and the macro path check passed (2,520 macro pins at least 0.43 ns)
   * - DR-9
     - Sticky fail bits left from scan would fail a BIST pass.
     - minor
     - Cleared at the start of a pass.
     - bench run ``test=bist``: a pass with ``test_mode`` raised just after its start leaves all nine fail bits set, and the next pass must clear them at its start and report every macro good
     - passes
   * - DR-10
     - A tester holding ``spi_cs_n`` high during shift would clear the SPI flops.
     - minor
     - ``test_mode`` blocks the clear.
     - bench run ``test=test_mode`` (SPI reads in ``test_mode`` with ``spi_cs_n`` high), and the scan shift simulation on the final netlist (``make own-scan-shift``), which holds ``spi_cs_n`` high
     - passes: the bench run, and the shift simulation on run V's final netlist (all eight chains)
   * - DR-11
     - BIST power used the slow-corner access energy.
     - minor
     - 91 pJ at typical, 95 mW for the macros, about 110 mW in BIST (estimate).
     - sign-off power and IR in BIST activity (the second sign-off run of ``make signoff``)
     - passes: 87.01 mW in run V's sign-off
   * - DR-12
     - Chains stitched by location can end on a link synchronizer's first stage.
     - minor
     - No chain ends on a first stage.
     - scan check on the final database (``make own-scan``, its ``chain k end`` items) and the sign-off crossings check
     - passes: in run V no chain ends on a first stage, every first stage shifts into its own next stage (the scan check's order items), and the crossings check passes
   * - DR-13
     - No output pad was named, and a 4 mA pad misses the 10 ns half-cycle ``spi_miso`` path.
     - minor
     - ``sg13g2_IOPadOut16mA`` on every output.
     - sign-off timing of ``spi_miso`` in mode ``func``
     - passes: in run V's sign-off every port budget of ``func`` is met at every corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 24 20 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-14
     - In-place alternation of row and column order works only for a square block. With 7 rows by 32 columns the second block is read from the wrong addresses.
     - serious
     - Values are always written by rows, and a complete block is read out by columns before the channel's next data symbol is written.
     - ``test=interleave`` (two blocks)
     - passes
   * - DR-15
     - The header marks frames but not blocks, so after a link reset or a new transmission the deinterleaver counts frames from the wrong one and never recovers.
     - serious
     - Block-start flag in header bit 5. It resynchronizes the channel's deinterleaver, and a partial block is abandoned.
     - ``test=reset_link``, ``test=interleave``
     - passes
   * - DR-16
     - The previous estimate averages over many probes, so its prediction error grows with the forgetting factor, and the index hunts between a long and a short memory.
     - serious
     - The error is compensated with e(1-L)^2/(1-Le), using the L that formed the estimate, after subtracting 2/(1+L) times the noise.
     - ``test=doppler``
     - passes
   * - DR-17
     - A stored value was read only when a new value arrived, so the last block of a transmission never reached the host.
     - serious
     - The readout starts when a block completes and uses the block's own modulation.
     - ``test=modulations`` (last block of each channel)
     - passes
   * - DR-18
     - A link or datapath reset alone clears the transmit FIFO between a packet's header and its values, so the host assigns values to a wrong channel.
     - serious
     - A packet-start bit travels through the FIFO. After a FIFO hold the deinterleaver abandons its packet, both FIFO halves are empty, and ``link_tx`` starts again on a packet start.
     - ``test=reset_link``, ``test=reset_dp``
     - passes

Release 1.1 review
------------------

The plan for release 1.1 (power and area recovery) was reviewed against the kit's Liberty and release 1.0's flow and run records. Its findings concern the clock tree and the outline, and no requirement changes. Release 1.1 is deferred, and its flow changes, which the open statuses below refer to, are at ``549fbd6``.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 24 20 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - RR-1
     - A ``buf_2`` leaf with eight ``sdfrbpq_1`` clock pins (23.5 fF) and up to 46 fF of wire meets 150 ps on the placement estimate, but extraction adds about 16% to the router's load and the leaf then slews about 172 ps at the typical corner.
     - serious
     - Leaves are sized for 100 ps at the slow corner on the placement estimate (about 70 ps typical), from ``buf_4``, ``buf_8`` and ``buf_16``. ``buf_2`` is not offered to the tree.
     - worst clock-pin slew at the tree stage and in the sign-off clocks check of the release 1.1 run
     - open: worst register clock-pin slew at the slow corner 104.3 ps at run I's tree stage, 129.1 ps at run H's global route and 139.1 ps on run H's extracted detailed route (``runs/18_release_1_1.rst``); the sign-off clocks check of release 1.1 not yet run
   * - RR-2
     - Weaker leaves lengthen clock-to-Q and delay the clock gates above them, so a gate enable loses about 0.24 ns and release 1.0's worst detailed-route endpoints (-0.215, -0.147, -0.046 ns) would land near -0.45 ns.
     - serious
     - The 100 ps leaf rule, the trunk kept at ``buf_16``, and each clock gate tapped on the tree by its registers' arrival. Detailed route before the ECO must be no worse than -0.215 ns.
     - setup at the tree, global route and detailed route against release 1.0, with the worst clock-gate enables listed
     - open: on release 1.0's placement (run H) global route -0.149 ns against -0.292 ns and detailed route -0.080 ns against -0.215 ns, one clock-gate enable below zero against five; runs I and J at global route -0.507 and -0.900 ns in solver lane 0, whose multiplier the placer split across a macro; no release 1.1 database routed yet (``runs/18_release_1_1.rst``)
   * - RR-3
     - Release 1.0's 8,444 hold cells are already ``dlygate4sd3_1``, and balancing with delay cells would add fast-corner skew (slow-to-fast delay ratio 2.19 against 1.96 for buffers).
     - minor
     - The tree is balanced by taps and buffers only, and the hold-cell area stays in the estimate until a lower skew is measured.
     - hold cells by endpoint class in ``runs/17_recovery.rst`` and in the release 1.1 record
     - release 1.0 measured; release 1.1 open
   * - RR-4
     - A utilization window of one point is narrower than one 30.24 um outline step (1.25 points near a 2540 um core) and than the spread of hold cells between two builds.
     - minor
     - The floorplan check's window is two points either side, on the final database.
     - floorplan check seen to fail on a database outside the window and to pass on the release 1.1 database
     - open: the check with the two-point window failed on run I's global placement at release 1.0's outline (48.7% with the cells grown 1.10 times) and passed on run J's at the 2540.16 um core (52.1%); the final database not yet checked
