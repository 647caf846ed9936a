Moville-VDFE specification
==========================

Moville-VDFE is the joint four-pair vector decision-feedback detector of an
octal multi-gigabit twisted-pair PHY, built in ASAP7 for a 900 MHz DSP clock.
Each of the eight PHY ports has its own detector partition ``vdfe_port``. A
partition takes one four-pair symbol per cycle from the receive canceller,
subtracts the postcursor taps of every pair, and decides the four pairs in a
programmed order, cancelling the residual far-end crosstalk of the earlier
pairs through a lower-triangular matrix. The first tap is unrolled by
lookahead into sixteen candidate sums, one of which the pair's previous
decision selects. The four PAM16 decisions and their 12-bit residuals go to the
LDPC decoder. The top ``vdfe_top`` holds the eight partitions, the bus
retiming, the configuration packet engine, the low-power-idle sequencing and a
mean-squared-error monitor.

The ports, packets, registers and the outcome of every request conflict are
given in the interface reference. This document describes how the design
produces them and how it is built.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 12 40

   * - Level
     - Module
     - Instances
     - Cells
     - Macros
   * - top
     - ``vdfe_top``
     - 1
     - 14,000
     - eight partitions
   * - partition
     - ``vdfe_port``
     - ``u_port0`` to ``u_port7``
     - 26,000
     - ``fakeram7_128x64`` (feedback sets), ``fakeram_256x64`` (capture)

The design holds about 222,000 cells and 16 SRAMs. The partition is hardened
once and placed eight times. Its size is set by ``NUM_TAPS``, the number of
postcursor taps per pair (legal 4 to 10, planned 6). ``NUM_TAPS`` is fixed once,
after the first synthesis, at the value whose partition cell count lies nearest
26,000. That value is 10: the synthesized partition holds 16,344, 17,839, 19,270
and 20,680 cells at 4, 6, 8 and 10 taps, all below the estimate. The
signed-off synthesis holds 19,842 cells in the partition (run SO3) and 11,653
at the top (run ST3), and these replace the estimates of 26,000 and 14,000 in
the table above. The ceiling of the sign-off size check is set at twice each
estimate, against a runaway synthesis.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Clock
     - Function
   * - ``sym_retime``
     - dsp
     - symbol input registers of every port, in the west strip
   * - ``dec_retime``
     - dsp
     - decision output registers of every port, in the east strip, with the
       residual tap for the monitor
   * - ``cfg_engine``
     - mgmt
     - packet parsing, check codes, execution and responses
   * - ``cfg_cdc``
     - both
     - request and answer handshake between the clock domains
   * - ``cfg_fabric``
     - dsp
     - registered distribution of accesses to the ports and the top registers
   * - ``lpi_seq``
     - dsp
     - idle sequencer, one per port
   * - ``mse_mon``
     - dsp
     - round-robin mean-squared-error monitor over the 32 pairs
   * - ``rst_sync``
     - each
     - reset synchronizers
   * - ``port_datapath``
     - dsp
     - partition input register with the pair permutation, four lanes, the
       inverse permutation and the partition output register

Inside the partition, the set controller, the capture unit and the port
registers sit beside ``port_datapath``. The SRAMs, clock gates and
synchronizers are reached only through the wrappers ``sram_coef``,
``sram_capture``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.

Number formats
--------------

Samples and residuals are 12-bit two's complement. The sixteen PAM16 levels lie
at odd multiples of 64 LSB:

.. math::

   \mathrm{level}(v) = 128v - 960 = \sum_{i=0}^{3} (2b_i - 1)\, 2^i \cdot 64,
   \qquad v = 0 \ldots 15

where b3 to b0 are the bits of v. The outer levels leave 1,087 LSB of headroom
to the ends of the 12-bit range for the postcursor ISI and crosstalk that the
sample still carries, and the canceller interface is specified at this scale.

Internal sums carry 16 bits, wrap modulo 2^16 and saturate only in the slicer.
The slicer takes a 16-bit input x, saturates it to [-1024, 1023], and takes the
decision v from bits 10 to 7 of the saturated value plus 1024. The residual is
x - level(v), saturated to 12 bits.

Taps and matrix entries are signed 12-bit fractions of one level unit (value
C/2048). The product of a coefficient C with a decision v uses the bits of v as
signs. It is four signed, shifted copies of C, and no multiplier is needed:

.. math::

   \mathrm{prod}(C, v) = \sum_{i=0}^{3} (2b_i - 1)\,(C \ggg (5 - i))

where the shift is arithmetic and rounds toward minus infinity. The lookahead
multiples M_k[v] are stored 12-bit values in LSB, normally prod(T1, v) for tap 1
of the pair, and are used as stored.

For symbol n, position k and the pair p = order[k] decided there, the slicer
input is

.. math::

   x_k(n) = s_p(n) - m_k(n) - \sum_{t=2}^{c} h_{k,t}(n)
            - \sum_{j<k} \mathrm{prod}(L_{kj}, v_j(n))

with s_p(n) the sign-extended sample and c the active tap count of the set,
limited to ``NUM_TAPS``. The history term h_{k,t}(n) is prod(T_k[t], d), where d
is the t-th most recent valid decision of lane k, and 0 when that entry is
invalid. The lookahead term m_k(n) is M_k[d] for the most recent valid decision
d, and 0 when that entry is invalid or c = 0. The lane's decision v_k(n) and
residual come from the slicer and leave on pair p of the decision vector. Every
symbol is decided wholly with one feedback set.

Lane pipeline
-------------

The datapath is four lanes, one per decision position k = 0 to 3, between two
crossbars that map the physical pairs to positions and back. Lane k runs two
cycles behind lane k-1, so the decision of position k-1 for a symbol is
registered one cycle before lane k's closing stage needs it. Edges are counted
from the top input register.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - 1
     - top input register, west strip
   * - 2
     - partition input register after the pair permutation
   * - 2 + 2k
     - lane k partial sum: delayed sample, taps 3 and up of its own history,
       and the crosstalk terms of positions k-2 and earlier (lane 0 forms its
       partial sum beside the input register)
   * - 3 + 2k
     - lane k closing stage: tap 2 of its own history and the crosstalk term
       of position k-1 added to the partial sum in carry-save form, offset by
       the sixteen lookahead multiples, giving sixteen candidate sums and a
       seventeenth without offset, registered before saturation
   * - 4 + 2k
     - lane k select and slicer: the previous decision picks one candidate
       (the unoffset sum while it is invalid), one slicer gives the decision
       and the residual, both registered
   * - 11
     - inverse permutation, partition output register, capture write
   * - 12
     - top output register, east strip

A symbol captured at edge 1 leaves the top after edge 12, one cycle inside the
latency limit of 13. Two loops close in one cycle each:

  slicer back to it,
  next lane's crosstalk product), the carry-save sum and sixteen offset adders
  into the candidate registers.

Slicing after the select takes the saturation out of the tap-2 loop, which a
first estimate in LVT cells at the slow corner put 10 ps over the period with
sixteen slicers inside. Only the cones of these loops get SLVT cells, chosen by
slack. If the SLVT share after the first placement exceeds 20% of the cells,
the four-copy products in the loop give way to 16:1 multiplexers over tap-2 and
crosstalk multiples that the set controller computes when it loads a set.

Each decision register exists four times: for the select, for the tap-2
product, for the next lane's crosstalk product, and for the older taps and the
output. This splits the decision fan-out, and synthesis is told to keep the
copies.

Bubbles and history
~~~~~~~~~~~~~~~~~~~

Valid-low cycles flow down the pipeline as bubbles, and the output valid is the
input valid delayed by the pipeline. A lane's history shifts only on a valid
decision. Each operand that reads the history picks its entry by the number of
valid symbols in the stages between it and the select. A bubble therefore never
shifts a tap. At the closing stage, for example, tap 2 is the newest history
entry when the select stage holds a valid symbol and the second newest when it
holds a bubble. That choice is known a cycle ahead and stays out of the loop.

Every history entry has a valid bit. A lane counts the valid decisions since its
last invalidation, saturating at ``NUM_TAPS``, and entry t is valid when t is at
most that count. An invalid entry gives a zero product, and the select takes the
unoffset sum while the newest entry is invalid. The history of every lane is
invalidated by a reset and by the history clear of idle entry. At a set commit,
the history of each lane whose pair changes is invalidated. An invalidation
takes effect from the first symbol of the new set, which sees no history from
before it in that lane.

Feedback sets
-------------

A feedback set holds the pair ordering, the six off-diagonal entries of the
unit-diagonal lower-triangular matrix, taps 2 to 10 and the sixteen lookahead
multiples for each position, and the active tap count. At ``NUM_TAPS`` = 10
this needs 768 + 432 + 72 + 12 bits, which fits a fixed stride of 21 words, so
the six sets fill words 0 to 125 of the coefficient SRAM at any tap count. The
layout is in the interface reference, section Feedback set layout.

A ``SET_SWITCH`` write makes the set controller read the set into a shadow bank,
one word a cycle. Once the bank is full, the next valid symbol that enters the
partition input register carries a tag, and every stage loads its working
registers from the bank as the tag passes it. The switch stays pending until the
tag leaves the last lane, and a second switch is refused until then. The
controller and both SRAMs run on the configuration clock. A switch can
therefore be loaded while the port is quiet, and it commits on the first valid
symbol after the wake.

When the ordering changes, a lane whose pair stays keeps its history. A lane
whose pair changes invalidates its history as the tag passes, and that pair
restarts with no feedback and gains one tap for each valid symbol. A pair that
moves to an earlier lane cannot take its history along, because that lane runs
ahead of its old one.

The history of a pair that moves to a later lane is not handed over either,
although the timing would allow it, to keep the history write path simple. This
is a limitation: after an ordering change, every pair that changes lane is
decided with incomplete feedback for its next ``NUM_TAPS`` valid symbols.
Firmware that reorders a live link must allow for these symbols.

Capture
-------

The capture unit writes the decision vectors of the next 256 valid symbols at
the partition output register into the capture SRAM, in the layout of the
decision vector, and then stops and sets its done flag. The write happens at
edge 11 beside the output register. A read of the capture memory while a capture
runs is refused at once, and no request ever waits on symbols. Idle entry and a
DSP reset end a running capture, and the status says which. The capture unit
runs on the configuration clock, never on the datapath clock.

Configuration
-------------

Configuration arrives as packets of 32-bit words on ``cfg_rx`` and is answered
on ``cfg_tx``, both on ``mgmt_clk``. ``cfg_engine`` checks each header with its
CRC-8 and each packet with its CRC-16, executes the accesses one at a time and
sends a response. After an error it hunts for the next valid header, first
through a replay buffer of the nine words that followed the failed header and
then in new words. The formats and rules are given in the interface reference.

``cfg_cdc`` carries each access across with a four-phase level handshake. The
management half raises the request with its fields held stable. The DSP half
sees it through two flops, performs the access through ``cfg_fabric``, holds the
answer stable and raises the acknowledge. The management half sees the
acknowledge through two flops, takes the answer and lowers the request, and the
DSP half then lowers the acknowledge. The DSP half also has a busy flag, set
from taking a request until the fabric answers. Busy and acknowledge are both
synchronized into the management half, which starts a new access only when both
read 0.

``cfg_fabric`` registers the access, sends it to the ``cfg_req`` port of the
addressed partition through one register stage, or to the top registers, and
returns the acknowledge through one register stage. A partition answers within
32 cycles and the fabric within 40, also while the port is quiet, because the
configuration logic of a partition has its own clock gate.

Low-power idle
--------------

One ``lpi_seq`` per port runs the idle sequence. When ``lpi_req`` rises it
closes the port's input at the top input register, where every ignored valid
symbol is counted as dropped, and raises ``lpi_idle`` to the partition. It then
waits until the top input register, the partition (``dp_busy``) and the top
output register hold no valid symbol. With the clocks still running it pulses
``hist_clear`` for one cycle, which invalidates every lane's history. It then
stops the partition's datapath clock and the port's retiming clocks and raises
``lpi_quiet``.

The history clear after the drain is needed because a quiet period can be long,
and the canceller retrains in it. Decisions from before the idle would
otherwise feed the taps and selects of the first symbols after the wake.

When ``lpi_req`` falls, the sequencer restarts the clocks, waits eight cycles,
lowers ``lpi_quiet`` and only then opens the input and lowers ``lpi_idle``. The
exact cycle counts and bounds are in the interface reference, section Low-power
idle.

Mean-squared-error monitor
--------------------------

``mse_mon`` visits the 32 pairs in turn. For each pair it sums the square of the
residual, taken from the top output register, over 2^W valid vectors of the
port, stores the sum shifted right by W, and moves to the next pair. Pairs of a
quiet port are skipped. From the B1 stepping on, the monitor also leaves a pair
that has taken no valid vector for 256 cycles, without a result, so that a port
which runs but sends no valid symbols no longer stops it. The register interface
and the exact cycles are in the interface reference, section Top address map.

Resets
------

``dsp_rst_n`` and ``mgmt_rst_n`` are asynchronous, active low. Each enters a
``reset_sync`` in the top: two flops with asynchronous assertion and
synchronous release (``DFFASRHQNx1_ASAP7_75t_L``, kept off the scan chains),
followed by two plain flops on the destination clock. Every synchronous reset is
taken from the last plain flop. No flop outside the synchronizers has an
asynchronous reset, and the output of the asynchronous stage never reaches logic
as a synchronous reset, because its assertion is not timed against the clock.
The DSP reset reaches each partition through one more register near it, as the
partition's ``rst`` pin. The partition retimes it once more for each gated
domain, so its datapath leaves reset one edge after the first symbol that the
top input registers take after the release, and that symbol is dropped. In
``scan_mode`` the reset pin drives the resets directly, so that test controls
them.

A DSP reset alone clears the datapath, the set controllers, the captures, the
idle sequencers, the monitor, the fabric and the DSP half of the crossing. The
DSP reset is also synchronized into the management domain as
``dsp_in_reset`` (asynchronous assertion from ``dsp_rst_n``, synchronous release
on ``mgmt_clk``, then two plain flops). The packet engine is not reset. Without
this, the engine would wait forever for an acknowledge that the reset
destroyed.

Each half sees the other's reset two or three of its own edges late, so the
DSP half settles with a handshake of its own before it takes a request. After
its reset it waits until the management half's ``settle_ack`` is low, raises
``settling`` and waits until ``settle_ack`` is high and ``req`` is low. The
management half counts the DSP domain as down while ``dsp_in_reset`` or its
synchronized copy of ``settling`` is 1. While it is down, an access waiting in
the management half completes with RESET, a request that is up is lowered, and
new accesses to any target complete with RESET at once. ``settle_ack`` follows
``settling`` one cycle after ``req`` is low. A request raised before the
management half knew of the reset is therefore always lowered and answered with
RESET, and never performed after the release, whatever the pulse width and the
ratio of the clocks.

A management reset alone clears the packet engine and the management half of
the crossing, and abandons a packet in progress without a response. The DSP half
is not reset by it. It finishes an access in flight and raises its acknowledge.
The reset management half has lowered its request, and the DSP half then
lowers the acknowledge and the answer is dropped. ``mgmt_rst_n`` is also
synchronized into the DSP domain as ``mgmt_in_reset``, and while it is 1 the DSP
half takes no request and does not leave its settle state, because a
management half that has not yet been reset, such as one whose clock starts
after the DSP release, can hold any request. ``cfg_rx_ready`` stays 0 until
the synchronized acknowledge and busy both read 0, so an old answer can never be
taken for a new request. The datapath, the idle sequencing and the monitor keep
running.

Clocks and clock gating
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - Functional mode
     - Shift mode
     - Registers
   * - ``dsp_clk``
     - 1.111 ns
     - 10 ns
     - partitions, retiming, idle sequencing, monitor, fabric, DSP half of the
       crossing
   * - ``mgmt_clk``
     - 4.0 ns
     - 10 ns
     - packet engine, management half of the crossing

The two clocks are asynchronous. Setup uncertainty is 33 ps on ``dsp_clk`` and
120 ps on ``mgmt_clk`` and in shift mode, and hold uncertainty is 5 ps.

All clock gates are ASAP7 ICG cells (``ICGx1_ASAP7_75t_L``) inside the
``clock_gate`` wrapper, with the test enable on ``scan_en``. Each partition has
a datapath gate at the root of its datapath tree, enabled by ``dp_clk_en``, and
a configuration gate for the SRAMs, the set controller, the capture unit and the
port registers, enabled while a request, an acknowledge, a set load or switch,
or a capture is active. Each port has one retiming gate in the top for its
``sym_retime`` and ``dec_retime`` registers, driven by its ``lpi_seq``.

Clock latency budget
~~~~~~~~~~~~~~~~~~~~

The ``dsp_clk`` root is at the middle of the south edge. A trunk runs up the
central channel and branches along each horizontal channel to the two partition
clock pins and the strip registers of that row. The budget is set by register
group.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Register group
     - Clock arrival
   * - partition clock pin (top tree, T)
     - at most 250 ps
   * - partition registers (partition tree, I, from its pin)
     - at most 250 ps after T
   * - top registers that exchange data with a partition (strips, fabric, idle
       sequencers)
     - within 50 ps of T + I
   * - all registers of both levels
     - one 100 ps window, at most 595 ps

Without the third row the strip registers would be clocked about I earlier than
the partition registers, and hold would fail on the symbol buses. These figures
cover both levels together and are measured by the project's flat timing at
the slow and fast corners, not by the partition or top run alone.

Port delay reference
~~~~~~~~~~~~~~~~~~~~

The input and output delays of the top count from the mean clock arrival at the
registers of each port's bus, as the sign-off timing measures them, not from the
``dsp_clk`` pin. The integrator must therefore clock the canceller and the
decoder aligned to that arrival, which lies at about T + I after the
``dsp_clk`` pin. The integration notes give its value at each corner.

What is left of the 1,111 ps cycle then follows directly. On the symbol path,
445 ps of input delay and 33 ps of setup uncertainty leave 633 ps from the
symbol pin to the top input register, less its setup time and the derate. On the
decision path, 555 ps of output delay and 33 ps of uncertainty leave 523 ps for
the clock-to-output of the top output register, the wire and the port buffer.
Counted from the ``dsp_clk`` pin instead, a register clocked at the 595 ps limit
would leave -72 ps on the decision path.

Power grid
----------

The 2% static IR-drop limit per rail is split into 0.4% for the partition grid,
fed at its M6 pins, and 1.6% for the top grid, since the drops of the two
levels add. Each SRAM is taken as 2 mW.

The partition has M1 and M2 rails, M5 and M6 straps, and a macro grid over the
SRAMs, and its supply pins are its M6 straps. The top has M7 straps over the
whole die, joined to each partition's M6 straps, and its own rails and straps in
the strips and channels. Over a partition the top owns only M7, which runs
north-south, so current cannot spread sideways there. The top is therefore fed
on every M7 strap at each crossing with the chip grid's M8 straps, taken at a
20 um pitch. That pitch is a requirement on the chip grid, and the integration
notes state it. Fed at one point per 40 um, one strap was estimated at about
2.6%. Halving the distance between feeds halves both the length and the current
of each strap section, which brings that estimate to about 0.65%, inside the
top's share.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 1:2 rectangle laid with its long side east-west, because the
data flows west to east and two columns of such partitions make a near-square
top with the least east-west crossing. It routes on M1 to M6. Symbol pins sit on
the west edge and decision pins on the east edge, in pair order. Configuration,
idle, scan and reset pins sit on the south edge, and the clock pin at the middle
of the south edge. The four lanes are stacked in position order between the
input stage (west) and the output stage (east). The capture SRAM stands at the
north-east corner next to the output stage and the coefficient SRAM at the north
edge over the middle of the lanes. The SRAM pins lie on the west edge of each
macro, which faces the logic.

The size is set so that the standard cells and both SRAMs fill 53% of the core
after scan insertion. The first estimate:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 3,700 scan flops at 0.36 um2 (``SDFHx1``)
     - 1,350 um2
   * - 22,300 other cells at about 0.10 um2
     - 2,230 um2
   * - coefficient SRAM, 16.72 x 21.6 um
     - 361 um2
   * - capture SRAM, 16.72 x 42 um
     - 702 um2
   * - total
     - 4,643 um2
   * - core at 53%
     - 8,760 um2

A 1:2 core of that area is 132.4 x 66.2 um, rounded to 133 x 66.5 um. The flops
count for more than their number suggests, and the partition would reach 60% if
all 26,000 cells were taken at 0.10 um2. The size is therefore fixed from the
first scan-swapped synthesis, and the top floorplan takes it as a parameter.

The pin edges have ample room. The west edge carries 49 symbol pins and the east
edge 65 decision pins over 66.5 um, and the south edge about 100 pins over
133 um.

Top
~~~

The partitions form two columns and four rows, row r holding ports 2r (west)
and 2r + 1 (east), all in the same orientation. Symbol buses enter on the west
edge and decision buses leave on the east edge, port 0 at the north.
Configuration, idle and scan pins sit on the south edge, with the clock and
reset pins at its middle. The top routes to M7.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Dimension
     - Size
   * - west strip, two partitions, central channel, east strip
     - 15 + 2 x 133 + 10 + 15 = 306 um
   * - four rows, each with a 10 um channel above it, and the south strip
     - 4 x (66.5 + 10) + 20 = 326 um

The west strip holds the input registers and the east strip the output
registers, each next to its row. The south strip holds the packet engine, the
crossing, the fabric, the idle sequencers, the monitor and the reset
synchronizers, under the configuration and idle pins. Channels are 10 um, inside
the 12 um limit. The channel above row 0 is its north margin.

M7 runs north-south, so top wires over a partition go north-south only. The
east-west buses of a row (the east partition's 49 symbol wires and the west
partition's 65 decision wires, 114 in all) run in the channel above the row and
in the central channel, with their repeaters placed there. A 10 um channel
holds about 200 M4 tracks and 150 M6 tracks.

Scan
----

The design has full scan with clock gating. Flops map to ``SDFHx1`` and its
sizes, whose only output is QN, and every chain inverts. There are 36 chains,
four per partition and four in the top, on ``scan_in`` and ``scan_out`` bits 4p
to 4p + 3 for partition p and 32 to 35 for the top. A chain never mixes clocks,
so no lockup latch is needed. In the top, chain 35 holds the ``mgmt_clk`` flops
and chains 32 to 34 share the ``dsp_clk`` flops evenly. Shift runs at 100 MHz.
The reset synchronizer flops and the SRAMs are not scanned.

The RTL declares the scan ports with the outputs driven low. Flops are swapped
to scan flops after the floorplan, and the chains are stitched by location after
the first global placement.

Idle power
----------

Standard-cell power with all eight ports quiet must be at most 15% of the power
at full load. Almost all the clock load sits behind the per-port gates: the
datapath gate at the root of each partition tree and the retiming gates. What
remains is leakage, the top trunk, the configuration logic and the monitor.
SLVT cells are held to 28% of the cells to keep leakage within this budget. The
ratio is computed by the project's own script from two windows of the testbench
workload, one at full load and one with every port quiet.

B0 stepping
-----------

A0 ships as built. The B0 stepping raises the hold uncertainty to 10 ps and
tightens the data-net transition limit to 75 ps for a customer's
extended-temperature qualification. B0 is an ECO on each routed A0 database, in
which the RTL, floorplan, pins, macros, power grid and clock tree stay frozen.
The frozen clock trees keep the A0 transition limit of 100 ps.
The ECO may add and resize cells and move at most 3% of the existing instances
of a partition, setup must still close, and hold buffers must stay under 8% of
the cell area. The 53% utilization leaves room for this. A0 repair is run with a
transition margin to leave B0 mostly to resizing.

Hold buffers are the instances whose name begins with ``hold``, the name that
timing repair gives the buffers it adds for hold, and every instance of the
kit's delay cells ``HB1xp67`` to ``HB4xp67``. A buffer that the ECO inserts by
name must take the same prefix. Their area is taken over the standard-cell area
of each level on its own, which leaves out fill, decap and tap cells (LEF
classes ``CORE SPACER`` and ``CORE WELLTAP``), the SRAMs and, at the top, the
partitions. The existing instances of a partition are its 29,128 standard cells
in A0. An instance has moved when its origin, orientation or placement status
differs from A0, whether or not it was also resized. The macros, the supply
pins and every special wire of the power grid must equal those of A0.

B1 stepping
-----------

B1 is B0 with one functional change, the monitor's timeout on a silent pair
(section Mean-squared-error monitor). It is an ECO on the routed B0 top
database. The partition is B0's and is not touched. The logic change is taken
from the changed RTL, synthesized at the top's constraints, by copying the
next-state logic of the registers whose function changed, and of the new
timeout counter, into the database and removing the old logic that then drives
nothing. Incremental placement, repair and routing follow. The ECO may add and
resize cells and move at most 3% of the existing instances of the top, with the
B0 constraints and limits. The new counter's flip-flops are not on a scan chain.

Targets
-------

Every target holds at the slow corner (SS, 0.63 V, 100 C) with OCV, and hold
also holds at the fast corner (FF). The idle power ratio is measured at that
slow corner.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Quantity
     - Target
     - Checked by
   * - DSP clock
     - 900 MHz (1.111 ns)
     - sign-off timing
   * - management clock
     - 250 MHz, asynchronous
     - sign-off timing
   * - scan shift clock
     - 100 MHz
     - sign-off timing
   * - setup uncertainty, DSP clock
     - 33 ps
     - sign-off timing
   * - setup uncertainty, management clock
     - 120 ps
     - sign-off timing
   * - hold uncertainty
     - 5 ps (B0: 10 ps)
     - sign-off timing
   * - data-net transition
     - 100 ps (B0: 75 ps)
     - sign-off timing
   * - input delay, symbol buses
     - 445 ps
     - sign-off timing
   * - output delay, decision buses
     - 555 ps
     - sign-off timing
   * - delay on configuration streams
     - 1.8 ns
     - sign-off timing
   * - delay on idle inputs and outputs
     - 500 ps
     - sign-off timing
   * - clock skew
     - at most 100 ps
     - flat timing
   * - clock insertion delay
     - at most 595 ps
     - flat timing
   * - throughput per port
     - one symbol per cycle (800 MBd in service)
     - testbench workload
   * - symbol to decision latency
     - at most 13 cycles (design: 12)
     - testbench workload
   * - SLVT share
     - at most 28% of cells
     - SLVT share script
   * - standard-cell power, all ports quiet
     - at most 15% of full load
     - idle power script
   * - static IR drop per rail
     - 2% (0.4% partition, 1.6% top), 2 mW per SRAM
     - sign-off power grid
   * - partition utilization
     - 53%
     - floorplan check
   * - channels between partitions
     - at most 12 um (design: 10 um)
     - floorplan check
   * - partition shape and layers
     - 1:2, M1 to M6
     - floorplan check
   * - top shape and layers
     - near square, up to M7
     - floorplan check
   * - cells
     - 26,000 per partition, 14,000 top
     - synthesis report
   * - scan chains
     - 36, four per partition
     - floorplan check and scan shift simulation
   * - B0 moved instances
     - at most 3% per partition
     - B0 sign-off
   * - B0 hold buffers
     - under 8% of cell area
     - hold buffer script
