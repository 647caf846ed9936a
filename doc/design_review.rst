Design review
=============

The plan of the detector was reviewed before design work by reviewers who got
only the requirements and the plan. They worked concrete cases through it by
hand, recomputed its budgets and reported only faults that they could show,
each with its failing case. Findings R1 to R11 come from that review. The
revised plan was reviewed again in the same way, which gave cases C1 to C5. The
plan was fixed as stated below, and the specification describes the fixed
design. The plan of the 1 GHz grade was read against its budgets by one
further reviewer who got only the requirements and the plan, which gave
findings G1 to G4. The B1 change, the monitor's timeout, was reviewed by one
reviewer who got only the specification's monitor section and the RTL patch,
which gave findings M1 to M3. The reviewer found no fault in the patch's
logic; it worked, among others, the silent pair, a vector in the timeout's
cycle and one cycle later, each cause of a pair change, the wrap from pair 31,
the split sum's carry at a timeout and an ``MSE_CTRL`` write in the timeout's
cycle, and noted that the patch alone does not show the pipeline behind the
specification's c + 3.

The settle handshake of the configuration crossing and the monitor's dropped
store after a restart were reviewed by one reviewer who got the requirements,
the plan, the changed RTL and the interface reference, and who simulated the
cases it suspected, the crossing alone over 1,000 random runs at clock ratios
from 1/120 to 120. That gave findings X1 to X3, of which X1 and X2 were present
before the change. No request raised before the management half knew of a DSP
reset was performed, no access was performed twice and no run deadlocked.

The last column names the testbench run (a plusarg of the top-level testbench)
or the run that covers each row; the runs are recorded in the run table of
``runs/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With levels at 256v - 1920, tap 1 at 0.25 and two outer symbols in a row
       give a true sample of 2400, which clips at 2047. The outer candidate then
       slices one level low.
     - serious
     - Levels at 128v - 960 and a slicer on [-1024, 1023], which leave 1,087
       LSB of headroom above the outer level.
     - ``+test=headroom``
   * - R2
     - Reordering (A, B, C, D) to (B, A, C, D) feeds the decisions of A into the
       taps and select of B, and a cleared history entry reads as the lowest
       level. The first decisions after the switch are off by several levels,
       also in lanes whose pair did not move.
     - serious
     - A valid bit on every history entry, a zero product for an invalid entry,
       an unoffset seventeenth candidate for an invalid previous decision, and
       invalidation only of lanes whose pair changes. Handing history to a pair
       that moves later is listed as a limitation.
     - ``+test=reorder``
   * - R3
     - A capture stopped by idle entry after 100 symbols leaves a read of
       capture word 0 waiting forever, with every later request queued behind
       it. A coefficient write during a stalled set read hangs in the same way.
     - serious
     - A capture read during a capture is answered BUSY at once, idle entry and
       a DSP reset end a capture with a status bit, and both SRAMs and their
       controllers run on the configuration clock gate.
     - ``+test=capture_idle``
   * - R4
     - One flipped bit in a length field makes the engine take the following
       headers as data and swallow the packets behind them. A misframed packet
       can also pass the CRC-16 by chance.
     - serious
     - A header with a sync pattern and its own CRC-8, a length bound, and a
       hunt for the next valid header after every error, starting with the
       words that followed a failed header.
     - ``+test=framing``
   * - R5
     - A management reset while the DSP half of the crossing holds a request
       lets the old answer be taken for the first request after the reset.
     - serious
     - The DSP half finishes the old access and drops its answer through the
       handshake, and ``cfg_rx_ready`` stays low until the synchronized
       acknowledge and busy flags are both clear.
     - ``+test=mgmt_reset``
   * - R6
     - A symbol every ten cycles keeps the partition busy, so quiet never
       rises, and a symbol taken just before the gate closes comes out after
       the wake inside the new stream. ``decP_valid`` can also stay high while
       quiet.
     - serious
     - The input is closed first and dropped symbols are counted, quiet waits
       until the input register, the partition and the output register are
       empty, and the input opens only after the wake wait.
     - ``+test=idle``
   * - R7
     - With one trunk, the west strip registers of port 0 are clocked about
       30 ps after the partition clock pin and the partition registers a whole
       partition insertion later. The 200 ps of skew fails hold on the symbol
       buses.
     - serious
     - Latency budgets by register group: T at most 250 ps to each partition
       pin, I at most 250 ps inside, and the top registers that exchange data
       with a partition within 50 ps of T + I.
     - flat timing script ``scripts/flat_timing.tcl`` at SS and FF, run F1
   * - R8
     - With M7 straps fed at one point per 40 um tile, one strap carries about
       0.8 mA over 31 um at 0.74 ohm/um, about 18 mV or 2.6%, which exceeds the
       share of the top.
     - serious
     - Feed points on every M7 strap at each crossing of the chip grid's M8
       straps at a 20 um pitch, stated as a requirement on the chip grid, and
       the limit split as 0.4% partition and 1.6% top.
     - sign-off ir check of ``vdfe_top``, run ST2
   * - R9
     - The tap-2 loop in LVT cells at SS, with sixteen slicers inside, takes
       about 1,121 ps before wires against a 1,111 ps period. Splitting the
       loop would raise the latency to 16 cycles, over the limit of 13.
     - serious
     - Candidate sums registered before saturation and one slicer after the
       select, SLVT cells by slack on the loop cones only, and multiplexed
       precomputed multiples if the SLVT share exceeds 20%.
     - placed timing of ``vdfe_port`` at SS (run P2) and the SLVT share
       script ``scripts/slvt_share.py`` (run T2)
   * - R10
     - About 3,700 scan flops and 22,000 other cells need about 3,600 um2,
       which fills a 125 x 62.5 um partition to 60% instead of 53%.
     - minor
     - The partition is sized from the first scan-swapped synthesis, first
       estimate 133 x 66.5 um, and the top floorplan takes the size as a
       parameter.
     - CI floorplan check ``scripts/check_floorplan.py``
   * - R11
     - Read as width to height, 1:2 partitions in two columns give a top about
       twice as tall as wide.
     - minor
     - None needed. The plan lays the 1:2 rectangle with its long side
       east-west, which keeps the top near square and the buses short.
     - none, because the finding is a reading of the requirement and nothing
       in the design changed
   * - C1
     - After a wake, the lane histories still hold decisions from before the
       quiet period, and the first symbols are decided with feedback from a
       channel that has since been retrained.
     - serious
     - The idle sequencer pulses a history clear after the drain, while the
       clock still runs, and every lane starts the wake with no history.
     - ``+test=idle``
   * - C2
     - A reset synchronizer output with asynchronous assertion, used directly
       as a synchronous reset, reaches the registers at an untimed moment, so
       that parts of the logic enter reset on different edges.
     - serious
     - Two plain flops follow the synchronizer, and every synchronous reset is
       taken from the last of them.
     - reset-structure check in the crossing sign-off check, and
       ``+test=dsp_reset``
   * - C3
     - A DSP reset while an access is in flight clears the DSP half of the
       crossing, and the management half then waits forever for an
       acknowledge, so the packet engine never answers.
     - serious
     - The DSP reset is synchronized into the management domain. A waiting
       access then completes with RESET, and new accesses complete with RESET
       at once.
     - ``+test=dsp_reset``
   * - C4
     - Resetting the DSP half of the crossing with the management reset leaves
       the fabric and the partition running, and their late acknowledge of the
       old access answers the first request after the reset.
     - serious
     - The DSP half is not reset by the management reset. Its busy and
       acknowledge flags are synchronized back, and a new request starts only
       when both are clear.
     - ``+test=mgmt_reset``
   * - C5
     - Counted from the ``dsp_clk`` pin, the 555 ps output delay and 33 ps of
       uncertainty leave 523 ps, which an output register clocked up to 595 ps
       after the pin overruns by 72 ps.
     - serious
     - Port delays count from the mean clock arrival at the port registers, as
       the sign-off timing does, and the canceller and decoder clocks are
       aligned to that arrival.
     - flat timing script ``scripts/flat_timing.tcl`` at SS and FF, run F1
   * - G1
     - The top's IR drop of 1.39% at 900 MHz grows with the current to about
       1.54% at 1 GHz with A0's SLVT share. SLVT leaks about ten times as much
       as LVT at TT, so the 1.6% limit is reached near 17% SLVT, well before
       the 28% share limit.
     - serious
     - The top's drop bounds SLVT first. It is estimated from the grade's
       first placed power with its real SLVT share before routing, and the
       grid is strengthened only if the estimate demands it, with the chip
       grid's 20 um feed pitch unchanged.
     - runs G1E (estimate from placed power 1.55% at 5.5% SLVT, made after
       the top was routed) and GT2S (sign-off drop 1.56% and 1.53%, A0's grid)
       in ``runs/grade-1ghz.rst``
   * - G2
     - A grade sized from its own synthesis gets a larger outline, or on A0's
       outline a higher utilization.
     - serious
     - The grade takes A0's outlines as built and must place within the
       floorplan check's 52% to 57%.
     - floorplan check on the grade's placed partition (52.8%, run GC1 on GS2)
       and the die-area goals of GP2 and GT2S
   * - G3
     - At 28% SLVT quiet power is about 9% of a 1 GHz full load, so quiet
       power does not bound SLVT first, as the plan said.
     - minor
     - The order of the limits is the top's IR drop, the 28% share, then quiet
       power.
     - SLVT share (5.74%) and quiet power (3.47% of full load) of the grade, run GC1
   * - G4
     - 700 + 267 + 33 ps fill the 1.000 ns period, so a boundary path that
       uses both budgets has no room for the 100 ps clock window or the derate
       on unshared branches, and an enable into a partition's root clock gate,
       clocked about I early, has less than the table gives.
     - minor
     - The budgets count from the mean clock arrival, and flat timing judges
       the window.
     - flat timing of the grade at SS and FF in run GC1: the worst
       ``dp_clk_en`` path into a partition's root clock gate +275.1 ps at SS,
       the window 15.6 ps at SS and 24.0 ps at FF, and flat hold +0.5 ps at FF
       on ``dec4_data[13]``
   * - M1
     - The specification said that no cycles are counted while the port is
       quiet, which reads as a count that pauses and resumes. The monitor on
       pair 9 with 100 cycles counted leaves it at once when port 2 goes
       quiet, and the count starts at 0 on pair 12 and again on pair 9's next
       visit, so a test written from the sentence would expect a timeout 156
       cycles after the wake.
     - minor
     - The interface reference now says that a quiet port's pair is left at
       once and the count starts at 0 on the next pair, and that the count
       holds while enable is 0.
     - ``registers`` (quiet port 6 skipped, its results kept) and
       ``silent_port`` (exact timing of every pair)
   * - M2
     - A vector that leaves the top in the 254th cycle on a pair was said to
       be dropped with the sum, but it was never in the sum, and it is not
       added to pair i + 1 either, even when that pair belongs to the same
       port, because it carries the old pair's tag.
     - minor
     - The interface reference now says that such a vector is added to no
       sum and that the sum is dropped.
     - ``silent_port`` (first vector in the 254th cycle: ``MSE[1]`` keeps its
       value and pair 2 takes the vectors from the cycle after the timeout)
   * - M3
     - ``TOP_ID`` reads 0xD7 in every stepping, so software cannot tell B1's
       monitor from B0's by a register.
     - minor
     - None in the block: the change is the monitor's alone, and the
       integration notes state that software must know the stepping from the
       chip's own revision.
     - none (documented in the integration notes, section Steppings)
   * - X1
     - A ``COEF`` high-half write whose answer a short DSP reset destroys
       before it crosses is answered RESET, yet its SRAM word holds the new
       value, because the SRAMs are not reset (nominal clocks, a 0.5 ns pulse
       39 to 46 ``dsp_clk`` edges after the CRC word).
     - minor
     - None in the logic: the access was performed before the reset, and only
       the answer is lost. The status table and the integration notes say that
       a ``COEF`` write answered RESET may have written its word, so software
       rewrites the coefficients after a DSP reset.
     - ``reset_write``, which holds every register to its reset value after a
       RESET answer and accepts the SRAM word's old or new contents
   * - X2
     - With ``dsp_clk`` 5 to 17 times slower than ``mgmt_clk``, a management
       reset while the DSP half's synchronizer holds the old request lets the
       released management half raise a new request before the DSP half's
       busy crosses, and the new request takes the old answer (``dsp_clk`` 30
       and 40 ns, ``mgmt_clk`` 4 ns, 8 of 1,000 random runs of the crossing).
     - minor
     - None in the logic: it needs a clock ratio far from the product's. The
       interface reference states that ``dsp_clk`` must be at least as fast as
       ``mgmt_clk``.
     - random runs of the crossing alone in the review, at ratios from 1/120
       to 120; none failed with ``dsp_clk`` at most five times slower
   * - X3
     - The reset windows first given for the crossing held only when each
       two-flop synchronizer took its shortest time. With one more edge in
       each, an access at the ninth ``mgmt_clk`` edge after the release can be
       refused, and ``cfg_rx_ready`` falls as late as the tenth and eleventh
       edges. The two figures also counted cycles differently.
     - minor
     - The interface reference counts edges for both, with the longer
       synchronizer times: RESET at the first six edges, served from the
       tenth, and ``cfg_rx_ready`` 0 at two consecutive edges between the
       seventh and the eleventh.
     - 176 phase pairs of the review, and the same with one more edge in every
       synchronizer
