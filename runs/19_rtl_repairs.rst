RTL repairs after release 1.0
=============================

Three faults of release 1.0's RTL were repaired in one change (``92b1d59``), completed by two more (``7273f2c``, ``4eb3490``) that make the link domain's hold a handshake, and the repaired RTL is laid out once by release 1.0's flow. Each fault first got a test that failed on the RTL before the change (``fad777e``) and passes after it.

Overwritten probe after a ring overflow
---------------------------------------

When the backlog of a channel reaches 112 while its oldest unfinished work is a queued update, the channel sets its ``RING_OVF`` bit, ignores its samples and keeps the update. ``sample_keep`` in ``rtl/scheduler.sv`` still took a sample with the frame-start flag, and the sample path wrote it at the channel's slot count. 112 symbols after the frame end that count is the first slot of the protected probe, so the update read a probe symbol that had not been received. The reference model had the same fault: it took the frame start and wrote the sample over the ring position that the queued update read later.

Fix: every sample, frame starts too, is ignored while the head is overflow-protected and unfinished, in the RTL and in the model. The term of the overflow test that remembered the head's overflow is unreachable after that and was removed.

Test: the ``overflow`` case gained the scenario of four trained channels with aligned frames, channel 8 among them. Channels 9 to 11 finish their frames first, so channel 8's update waits fourth in the queue, and channel 8 then sends 150 symbols at the full link rate with frame starts at symbols 48, 96 and 144. The generator refuses the case if channel 8's update could start before that burst ends at the fastest timing (it starts 9,286 cycles after the overflow, against the 873 needed), and it was seen to refuse it with updates shortened to 1,050 cycles. On ``fad777e``::

   BENCH FAIL: 3 errors in test=overflow, the first at 3636320.0 ns: tests/cases/overflow/stimulus.txt line 15427: register 58 reads 0441, expected 033f under mask ffff

The other two errors are ``DOPPLER_AVG[8]`` (0d1f against 0bed) and ``NOISE_VAR[8]`` (055c against 026d) after one more frame. The old RTL's values equal those of the model before its repair. ``DOPPLER_INDEX[8]`` reads 13 or 14 on both RTLs in this case, because too few updates have run for its average to settle, so the case rests on ``NOISE_VAR`` and ``DOPPLER_AVG``.

Reset crossings of the link domain
----------------------------------

In release 1.0 a datapath reset, a link reset or a BIST pass set a ``clk_core`` flop in ``clk_rst``, whose output cleared the link-side reset synchronizers asynchronously, at any phase of ``clk_link``. Two faults came from that.

- ``link_rx`` forms ``dropped`` from flops of the FIFO's link-side reset, and its overflow request, on the link reset, sampled it. The clear reaches the FIFO's write side (``wr_ready``, the read-pointer synchronizer) and ``complete`` at slightly different times, so a ``clk_link`` edge in between could set the request with no packet lost, and a datapath reset alone could set ``STATUS.RX_OVERFLOW``.
- ``link_tx`` cleared ``sd_valid`` and ``sd_data`` with the same reset, so a reset in operation cut an output packet at a ``clk_core`` edge, outside the 12 ns after a ``clk_link`` edge that the link timing allows.

Fix: ``rst_n`` alone clears the link domain asynchronously. The hold reaches the link domain through a two-flop synchronizer (``u_fifo_hold_sync``). Its output clears ``link_tx`` synchronously, and one edge later the flop ``fifo_link_held`` resets the FIFOs' link halves and ``link_rx``'s assembly just after a ``clk_link`` edge, so every flop that samples them does so a whole period later. The overflow request stays on the link reset and now survives every reset but ``rst_n``. The FIFOs' core halves are reset only once the held state has come back into the core through a second synchronizer (``u_link_held_sync``), and ``fifo_hold`` keeps the scheduler and the deinterleaver off the FIFOs from the first cycle of the hold. Without that order the link half would run for two or three ``clk_link`` cycles against a core half whose pointers had just been cleared, and could see a full FIFO that is not full or start a packet from a stale word.

In ``92b1d59`` the core dropped its request as soon as the reset ended. With ``clk_link`` stopped through a hold, neither half was then reset, and a clock that stopped in the middle of one, or a new hold right after the link halves' release, could reset one half while the other ran. ``7273f2c`` makes the request a four-phase handshake: ``fifo_link_hold`` rises only once the link halves are free and falls only once they have been held, so every hold completes on both sides, and with ``clk_link`` stopped the samples and the readout wait until it runs again.

Test of the request: ``make reset-crossing`` (``tests/reset_crossing``, part of ``make check``) elaborates ``pipirima_core`` with Yosys, simulates it in Icarus with an SDF interconnect delay on the reset of ``link_rx`` alone, and sweeps 50 datapath resets over the ``clk_link`` phase in 0.405 ns steps while complete packets stream, so that a packet is due at the edge where the hold lands. It fails on any rise of the overflow request and on ``STATUS.RX_OVERFLOW`` read over SPI. A control step with ``clk_core`` stopped must still report a real overflow. On ``fad777e``::

   ERROR at 9921.001 ns: overflow request in step 0 with no packet dropped on a full FIFO (hold 0.006 ns before a link edge, packet due 1, skew 1.000 ns)
   sweep: 50 DP_RESET pulses, 50 FIFO resets, 3 holds less than 1.000 ns before a packet's write, 896 packets written
   sweep: 3 overflow requests, STATUS 0012
   ERROR at 282081.001 ns: STATUS.RX_OVERFLOW set by the sweep, with no packet dropped on a full FIFO
   RESET CROSSING FAIL: 4 errors

On ``92b1d59``, ``7273f2c`` and ``4eb3490`` alike::

   sweep: 50 DP_RESET pulses, 50 FIFO resets, 3 holds less than 1.000 ns before a packet's write, 946 packets written
   sweep: 0 overflow requests, STATUS 0010
   control: clk_core stopped for 80 link cycles, 1 overflow requests, STATUS 0012
   RESET CROSSING PASS

.. list-table:: Overflow requests in the sweep by delay on ``link_rx``'s reset (delay file changed by hand)
   :header-rows: 1

   * - delay (ns)
     - ``fad777e``
     - ``92b1d59``
   * - 0.5
     - 2, fails
     - 0, passes
   * - 1.0 (committed)
     - 3, fails
     - 0, passes
   * - 2.0
     - 5, fails
     - 0, passes
   * - 3.0
     - 8, fails
     - 0, passes

With no delay, or with the delay on the FIFO instead of ``link_rx``, the test refuses to judge ("the delay file did not delay link_rx's FIFO reset"), and a zero-delay simulation of the old RTL shows no fault. It also fails, and never passes, without iverilog, vvp or Yosys, with Icarus 12 (no ``-ginterconnect``), or without its delay file, testbench or an RTL file.

Test of the outputs: the bench checks in every run that ``sd_valid`` and ``sd_data`` change only in the time step of a ``clk_link`` rising edge while ``rst_n`` is high and ``test_mode`` low. ``reset_dp`` and ``reset_link`` already wrote their resets with a packet on the pins. The ``bist`` command of the case format now waits for an output packet to start, and ``bist_traffic`` starts its pass in the middle of a 64QAM readout. On ``fad777e``::

   BENCH FAIL: 1 errors in test=reset_dp, the first at 997861.7 ns: link output timing: sd_valid 0 sd_data 00 changed 11.652 ns after the rising edge of clk_link
   BENCH FAIL: 1 errors in test=reset_link, the first at 1454340.8 ns: link output timing: sd_valid 0 sd_data 00 changed 10.780 ns after the rising edge of clk_link
   BENCH FAIL: 1 errors in test=bist_traffic, the first at 1139571.7 ns: link output timing: sd_valid 0 sd_data 00 changed 1.668 ns after the rising edge of clk_link

On ``92b1d59`` every bench run and the three BIST fault runs passed.

Holds with clk_link stopped
---------------------------

Tests of the handshake: ``reset_dp`` gained three instances. Two stop ``clk_link`` while an output packet is on the pins (case command ``ls``), set and clear ``CONTROL.DP_RESET`` or ``CONTROL.LINK_RESET``, and start the clock again 3 us later (``lr``). The packet on the pins must then end by the third rising edge, every later packet must equal the model's, a link reset may lose at most two packets of the block, and ``FRAME_SLIP`` must stay 0, so that no cut sample reaches the datapath. The third lets a stopped clock run for five edges after a link reset (``lp``), sets and clears ``CONTROL.DP_RESET`` while the link halves are still held, and starts the clock 150 periods later. The model waits with the readout and the samples while a hold waits for the clock. On ``92b1d59``::

   BENCH FAIL: 6 errors in test=reset_dp, the first at 2435770.0 ns: tests/cases/reset_dp/stimulus.txt line 9238: a reset was written with clk_link stopped, and the packet on the pins goes on after the third rising edge of clk_link

with ``FRAME_SLIP`` reading 0004 and ``STATUS`` 001c after the restarts. On ``7273f2c`` the first two instances passed and the third failed::

   BENCH FAIL: 1 errors in test=reset_dp, the first at 3719300.0 ns: channel 2 segment 2 packet 21: got 327ff888885b378728, expected 32888888a771648887

because a reset that came while the link halves were still held never raised the FIFO hold, and the reset readout's partial packet stayed in the transmit FIFO. ``4eb3490`` keeps such a reset until the hold can be raised, and ``reset_dp`` passes. The failure on ``7273f2c`` needs the second reset within 2.46 us of the end of the first; the case uses 1.2 us, with about as much margin on either side.

Bench, coverage and mutants
---------------------------

``make bench`` on ``4eb3490`` with every test above::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed
   PASS  bench        17 of 17 items passed, 179 s
   FAIL  mutants      1 of 2 items passed, 804 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The bench runs took 109 s in all (about 120 s on ``fad777e`` on the same loaded machine). The survivors are ``rtl/mbist.sv:110``, ``rtl/dfe.sv:185`` and ``rtl/scheduler.sv:597``, which release 1.0's draw left too, and two that the changed RTL text brought into the draw. ``rtl/link_tx.sv:24`` turns off the discard of a head entry without the packet-start flag, which the hold now leaves unreachable outside ``test_mode``. ``rtl/reset_sync.sv:23`` sends the core reset through its synchronizer in ``test_mode``, which delays the core's release by two ``clk_core`` cycles there. Runs of ``reset_dp``, ``reset_link`` and ``test_mode`` with each of the two on passed, and no run that the specification defines was found to reach either. The mutants check stands in ``signoff/pending`` with that figure.

The sign-off's crossings check, run alone on the floorplan database of run T's third attempt (``-D layout=build/flow/2_floorplan``), passed 15 of 15 items with the hold and the held state listed as synchronizer crossings. On the scan database of the first attempt it had failed on a listed name that synthesis had merged into ``fifo_hold``, which ``4eb3490`` no longer aliases.

Layout, run T
-------------

Run T lays the repaired RTL out with release 1.0's flow (``fad777e`` restored it, byte for byte the flow inputs of ``5b4d2c3``), ``make signoff FLOW_THREADS=8`` from an empty ``build/`` in ``/var/cache``, with ``HOME`` an empty folder, in a worktree whose flow inputs match the commit named. The stage figures are from the flow's reports (slow corner for setup, fast for hold). Two attempts were stopped for the later RTL changes, so run T's figures are those of its third attempt.

.. list-table::
   :header-rows: 1

   * - attempt
     - RTL
     - stage reached
     - tree stage setup WNS, TNS (ns), hold (ns)
   * - 1
     - ``92b1d59``
     - global route, stopped at 04:19 for the handshake
     - +0.056, 0, +0.145
   * - 2
     - ``7273f2c``
     - global route, stopped at 05:02 for the held reset
     - -1.516, -23.20, +0.142
   * - 3
     - ``4eb3490``
     - final database at 08:53, then the GDS stage when this record landed
     - -0.113, -0.53, +0.141

Attempt 3 at global route, after the repair of slew, setup and hold and the antenna check (``5_1_grt_timing.rpt``, router's parasitics), against run G:

.. list-table::
   :header-rows: 1

   * - stage
     - run T, attempt 3
     - run G (release 1.0)
   * - clock tree, after repair: setup WNS, TNS (ns), hold (ns)
     - -0.113, -0.53, +0.141
     - -1.571, -6.87, +0.145
   * - global route, after repair: setup WNS, TNS (ns), hold (ns)
     - -0.224, -1.53, +0.049
     - -0.292, -5.02, +0.101
   * - global route: overflow, Metal2 and Metal3 usage, wire
     - 0, 27.3%, 24.2%, 9.42 m
     - 0, 27.1%, 24.0%, 9.36 m
   * - antenna violations after the repair
     - 0
     - 0

The worst endpoints at global route are in solver lane 0 (``g_lane[0].u_lane/low_1[3][24]`` at -0.224 ns, ``low_1[1][24]`` at -0.158 ns). The setup repair itself ended at -0.096 ns on its estimate, and the hold repair with its reroute took the rest. The hold repairs of both modes ended at +0.049 ns with RSZ-0064 (short of the 0.1 ns margin, not below zero), at the scan input of ``u_corr_unit/outstanding[1]``, and hold is judged again after detailed route. Setup at global route is better than release 1.0's -0.292 ns with no overflow, which is the condition that the flow sets for going on to detailed route.

Detailed route ended at 08:42 with no DRC violation and, after two antenna repair rounds, no antenna violation. On the flow's extraction (``runs/run_t/5_2_route_timing.txt``) it met setup and hold with no ECO change:

.. list-table::
   :header-rows: 1

   * - detailed route, flow extraction
     - run T, attempt 3
     - run G (release 1.0)
   * - setup WNS, TNS (ns), slow
     - +0.010, 0
     - -0.215, -0.62
   * - hold WNS (ns), fast
     - +0.015
     - +0.064
   * - ECO passes
     - func: no violation; shift: setup +0.986 ns, no violation
     - four repair rounds, 16 cells, 57 nets, +0.028 ns

The worst setup endpoint is the solver's ``work_addr[7]`` (+0.010 ns), and the worst hold endpoints are in ``clk_link``: ``u_tx_fifo.rd_taken[1]`` and ``u_link_tx.bytes_left[2]`` at +0.015 ns, against +0.063 ns in ``clk_core``. Both are thinner than release 1.0's, and sign-off's own extraction has not judged them.

Run T wrote its final database at 08:53 (``runs/run_t/layout.png``) and was in its GDS stage when this record landed. It had not reached the GDS or the hand-off views. Its build folder was still on the machine in the next session, which completed and signed off the layout (``20_repaired_signoff.rst``). This run's stage times, on a machine shared with the benches: synthesis to the tree stage 38 minutes, tap 8, global route 1 h 45 min, detailed route 1 h 9 min.


Synthesis took 3 minutes and global placement 9 on an idle machine (attempt 1), and the tree stage ended 30 minutes after the start. Release 1.0's tree stage (run G) gave -1.571 ns and -6.87 ns. Attempt 2's worst endpoints at the tree stage were the solver's ``direct_data`` and ``tap_low`` registers, where run G's were in the solver lanes too. The spread between attempts 1 and 2, whose netlists differ by a few flops in ``clk_rst``, shows how far placement alone moves the tree stage's slack at this size.

