Interface reference
===================

The detector ``vdfe_top`` serves eight PHY ports through eight identical
partitions ``vdfe_port`` (``u_port0`` to ``u_port7``). Each port takes one
four-pair symbol per cycle from the receive canceller and delivers four PAM16
decisions with their residuals to the LDPC decoder, all on ``dsp_clk``. The
detector is programmed and read through configuration packets on the management
clock ``mgmt_clk``, which is asynchronous to ``dsp_clk``. This reference gives
everything that can be seen at the ports and registers. The detector's function
is defined in the specification.

A transfer on a valid/ready stream takes place at a rising clock edge at which
valid and ready are both 1. A sender that has raised valid keeps valid and data
unchanged until the transfer.

Top-level ports
---------------

In the names below, P is the port number 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``dsp_clk``
     - in
     - 1
     -
     - DSP clock, 900 MHz
   * - ``mgmt_clk``
     - in
     - 1
     -
     - management clock, 250 MHz, asynchronous to ``dsp_clk``
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - DSP domain reset, active low
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - management domain reset, active low
   * - ``symP_valid``
     - in
     - 1
     - dsp
     - symbol valid for port P
   * - ``symP_data``
     - in
     - 48
     - dsp
     - four 12-bit samples, pair q at bits 12q+11 to 12q
   * - ``decP_valid``
     - out
     - 1
     - dsp
     - decision vector valid for port P
   * - ``decP_data``
     - out
     - 64
     - dsp
     - decisions and residuals, see `Decision vector`_
   * - ``cfg_rx_data``
     - in
     - 32
     - mgmt
     - request packet words
   * - ``cfg_rx_valid``
     - in
     - 1
     - mgmt
     - request word valid
   * - ``cfg_rx_ready``
     - out
     - 1
     - mgmt
     - request word accepted
   * - ``cfg_tx_data``
     - out
     - 32
     - mgmt
     - response packet words
   * - ``cfg_tx_valid``
     - out
     - 1
     - mgmt
     - response word valid
   * - ``cfg_tx_ready``
     - in
     - 1
     - mgmt
     - response word accepted
   * - ``lpi_req``
     - in
     - 8
     - dsp
     - bit P requests low-power idle for port P
   * - ``lpi_quiet``
     - out
     - 8
     - dsp
     - bit P is 1 while port P is quiet
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock gate test enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, makes the reset pins drive the resets directly, 0 in
       functional use
   * - ``scan_in``
     - in
     - 36
     -
     - chain inputs, port P on bits 4P+3 to 4P, top logic on bits 35 to 32
   * - ``scan_out``
     - out
     - 36
     -
     - chain outputs, same assignment, driven low in the RTL because the
       chains are stitched in the layout

Samples and residuals are 12-bit two's complement numbers. Decisions are 4-bit
level indices v (0 to 15) of the PAM16 level 128v - 960.

Timing is closed at 900 MHz on ``dsp_clk`` (1 GHz in the speed grade) and
250 MHz on ``mgmt_clk``. Either clock may run slower, as long as ``dsp_clk`` is
at least as fast as ``mgmt_clk``. Every signal between the two domains crosses
through a handshake, but with ``dsp_clk`` several times slower than
``mgmt_clk``, a management reset can let the first request after it take the
answer of an access from before it.

Decision vector
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``decP_data``
     - Content
   * - 4q+3 to 4q
     - decision of pair q (q = 0 to 3)
   * - 16+12q+11 to 16+12q
     - residual of pair q, 12-bit two's complement

The pair number q is always the physical pair of ``symP_data``, whatever order
the pairs are decided in.

Symbol timing
~~~~~~~~~~~~~

A symbol presented on ``symP_data`` with ``symP_valid`` high in cycle c appears
on ``decP_data`` with ``decP_valid`` high in cycle c + 12. Every valid symbol
gives exactly one valid decision vector, in order, and valid-low cycles pass
through as valid-low cycles. The port takes one symbol in every cycle, and
the latency does not depend on the traffic, the tap count or the feedback set.
``symP_data`` is ignored while ``symP_valid`` is low, and ``decP_data`` is
unspecified while ``decP_valid`` is low.

A symbol is dropped, and produces no decision vector, when it arrives while the
port's input is closed for low-power idle (see `Low-power idle`_) or while the
DSP domain is in reset.

Partition ports
---------------

Every ``vdfe_port`` port is on ``dsp_clk``. Every input goes straight into a
register (the symbol inputs only through the pair permutation) and every output
comes straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Function
   * - ``dsp_clk``
     - in
     - 1
     - partition clock pin
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high
   * - ``dp_clk_en``
     - in
     - 1
     - datapath clock enable from the idle sequencer, 1 while running
   * - ``lpi_idle``
     - in
     - 1
     - 1 from the closing of the input until it opens again, ends a running
       capture when it rises
   * - ``hist_clear``
     - in
     - 1
     - one-cycle pulse after the drain, makes every lane's history invalid
   * - ``sym_valid``
     - in
     - 1
     - symbol valid from the top input register
   * - ``sym_data``
     - in
     - 48
     - samples, layout of ``symP_data``
   * - ``dec_valid``
     - out
     - 1
     - decision vector valid
   * - ``dec_data``
     - out
     - 64
     - decision vector, layout of ``decP_data``
   * - ``dp_busy``
     - out
     - 1
     - 1 while a valid symbol is anywhere between the input register and the
       output register
   * - ``cfg_req_valid``
     - in
     - 1
     - one-cycle request strobe
   * - ``cfg_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_req_addr``
     - in
     - 11
     - word address in the port map
   * - ``cfg_req_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack_valid``
     - out
     - 1
     - one-cycle acknowledge
   * - ``cfg_ack_status``
     - out
     - 3
     - status code (OK, BUSY or ADDR)
   * - ``cfg_ack_rdata``
     - out
     - 32
     - read data, 0 for writes and refused requests
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, driven low in the RTL

The request fields are valid in the cycle in which ``cfg_req_valid`` is 1. At
most one request is outstanding at a partition, and the next request is sent
only after the acknowledge of the previous one. Exactly one acknowledge follows
every request, at least one cycle and at most 32 cycles after it, also while the
datapath clock is stopped. While ``rst`` is 1 the partition ignores requests
and gives no acknowledge.

Configuration packets
---------------------

A request packet is a header word, the write data words of a write, and a CRC
word. Every word of a packet counts toward its CRC-16.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Packet
     - Words in order
   * - write request
     - header, N data words, CRC word
   * - read request
     - header, CRC word
   * - response
     - response header, D data words, CRC word

Request header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Legal values
   * - 31 to 28
     - sync
     - 0xA
   * - 27 to 24
     - target
     - 0 to 7 for port 0 to 7, 8 for the top registers
   * - 23
     - command
     - 0 read, 1 write
   * - 22 to 19
     - length N
     - 1 to 8 data words
   * - 18 to 8
     - start address
     - any, word i of the packet uses address + i modulo 2048
   * - 7 to 0
     - header check
     - CRC-8 of bits 31 to 8

A header is valid when its sync, check, target and length are all legal. Any
other word in header position is a header error.

Check codes
~~~~~~~~~~~

Both codes are computed bit-serially, most significant bit first, with no
reflection of input or output and no final inversion.

.. list-table::
   :header-rows: 1
   :widths: 16 26 10 48

   * - Code
     - Polynomial
     - Initial
     - Input
   * - CRC-8
     - x^8 + x^2 + x + 1 (0x07)
     - 0x00
     - bits 31 to 8 of a header word, bit 31 first
   * - CRC-16
     - x^16 + x^12 + x^5 + 1 (0x1021)
     - 0xFFFF
     - every earlier word of the packet, header first, each word bit 31 first

The CRC word carries the CRC-16 in bits 15 to 0, and its bits 31 to 16 must be
0. Both codes apply in the same way to responses. Over the ASCII string
"123456789" the CRC-8 is 0xF4 and the CRC-16 is 0x29B1. The packets below can
serve as known answers (``PORT_ID`` read at ``NUM_TAPS`` = 10).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Packet
     - Words
   * - read of ``PORT_ID`` of port 0
     - 0xA00800E0, 0x00003A39
   * - its response
     - 0xA00800E0, 0x00000AD5, 0x00006B65
   * - write of ``COEF`` word 0 of port 3
     - 0xA392003E, 0x89ABCDEF, 0x01234567, 0x00007D42
   * - its response
     - 0xA3800043, 0x0000B697
   * - response to a header error
     - 0xA004001C, 0x000061CB

Response
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - 31 to 28
     - sync
     - 0xA
   * - 27 to 24
     - target
     - target of the request, 0 after a header error
   * - 23
     - command
     - command of the request, 0 after a header error
   * - 22 to 19
     - count D
     - number of data words that follow
   * - 18 to 16
     - status
     - see `Status codes`_
   * - 15 to 8
     - zero
     - 0
   * - 7 to 0
     - header check
     - CRC-8 of bits 31 to 8

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - every access was performed
   * - 1
     - BUSY
     - refused at once because the resource is in use (see `Requests that
       meet`_)
   * - 2
     - ADDR
     - unmapped address, write to a read-only register, read of a write-only
       register or illegal write value
   * - 3
     - RESET
     - the DSP domain was in reset, or its half of the crossing had not yet
       settled after the release, when the access was made, or the domain was
       reset while the access was in flight. Every register then holds its
       reset value after the release, but a ``COEF`` high-half write in flight
       may have written its SRAM word, which a reset leaves unchanged.
   * - 4
     - HEADER
     - header error
   * - 5
     - CRC
     - CRC-16 mismatch or nonzero bits 31 to 16 in the CRC word, nothing is
       executed
   * - 6
     - TIMEOUT
     - 1024 consecutive ``mgmt_clk`` cycles pass with no word transferred
       while a packet is incomplete, nothing is executed. Words read back from
       the replay buffer count as transferred.

Execution
~~~~~~~~~

A packet is executed only after its CRC word has been checked. Its N accesses
then run one at a time in address order. Execution stops at the first access
whose status is not OK, and the response carries that status. A read response
carries the D words read before the stop, and D = N when the status is OK. A
write response and every error response have D = 0. Packets are executed and
answered strictly in the order in which they arrive.

``cfg_rx_ready`` is 0 while a packet is executed or its response is sent, while
the engine reads words back from its replay buffer, while the management domain
is in reset, and after a reset of either domain until the crossing has been
seen idle (see `Resets`_). Otherwise it is 1, also while a packet is being
received.

Framing after errors
~~~~~~~~~~~~~~~~~~~~

After any error the engine hunts for a header. While hunting, it accepts words
and discards them without a response until a valid header arrives, which then
starts a packet. The engine starts from reset in the normal state, in which a
word in header position that is not a valid header is answered once with
HEADER and starts the hunt.

After a CRC or TIMEOUT error the engine answers once with that status and then
hunts through the words that followed the failed header (up to nine words, held
in a replay buffer) before it takes new words. A truncated packet that is
followed at once by a good packet therefore costs one CRC or TIMEOUT response,
and the good packet is executed and answered. A corrupted length field leads to
a HEADER or CRC response in the same way, and the packets that follow are
answered. Note that a data word which happens to form a valid header is taken
as one while hunting.

Port address map
----------------

Addresses are 11-bit addresses of 32-bit words. Every unlisted address answers
ADDR, and so does a write to a read-only register or a read of a write-only
register. Unlisted bits read 0 and are ignored on writes. The reset values are
those after a DSP reset.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Address
     - Name
     - Access
     - Function
   * - 0x000
     - ``PORT_ID``
     - RO
     - identifier and tap count
   * - 0x001
     - ``SET_SWITCH``
     - WO
     - load a feedback set and commit it
   * - 0x002
     - ``SET_STATUS``
     - RO
     - active set and switch state
   * - 0x003
     - ``CAPTURE_START``
     - WO
     - start a capture
   * - 0x004
     - ``CAPTURE_STATUS``
     - RO
     - capture state
   * - 0x005
     - ``SYMBOL_COUNT``
     - RO
     - valid symbols that entered the partition
   * - 0x200 to 0x2FF
     - ``COEF``
     - RW
     - coefficient SRAM, word w at 0x200 + 2w (bits 31 to 0) and 0x201 + 2w
       (bits 63 to 32)
   * - 0x400 to 0x5FF
     - ``CAP``
     - RO
     - capture SRAM, word w at 0x400 + 2w (bits 31 to 0) and 0x401 + 2w (bits
       63 to 32)

.. list-table:: Port register fields
   :header-rows: 1
   :widths: 18 12 10 60

   * - Register
     - Bits
     - Reset
     - Content
   * - ``PORT_ID``
     - 7 to 0
     - 0xD5
     - identifier
   * -
     - 11 to 8
     - ``NUM_TAPS``
     - postcursor taps per pair built into the partition
   * - ``SET_SWITCH``
     - 2 to 0
     -
     - set index 0 to 5, a larger value answers ADDR
   * - ``SET_STATUS``
     - 2 to 0
     - 7
     - index of the most recently committed set, 7 while none has been
   * -
     - 3
     - 0
     - switch pending
   * -
     - 31 to 16
     - 0
     - switch symbol count: valid symbols that had entered the partition before
       the first symbol of the most recently committed set, modulo 2^16
   * - ``CAPTURE_START``
     - 31 to 0
     -
     - any value starts a capture
   * - ``CAPTURE_STATUS``
     - 0
     - 0
     - capture running
   * -
     - 1
     - 0
     - done, 256 words captured
   * -
     - 2
     - 0
     - ended by idle entry
   * -
     - 3
     - 1
     - no capture started since reset
   * -
     - 24 to 16
     - 0
     - words captured by the latest capture (0 to 256)
   * - ``SYMBOL_COUNT``
     - 31 to 0
     - 0
     - valid symbols that entered the partition input register, modulo 2^32

Feedback sets
~~~~~~~~~~~~~

A ``SET_SWITCH`` write is answered at once. The partition then reads the chosen
set from the coefficient SRAM into a shadow bank, one word a cycle, and
attaches the set to the next valid symbol that enters the partition once the
bank is full (see `Response times`_). The first valid symbol to enter after
that bound is therefore the first of the new set, unless an earlier one has
already taken it. That symbol and every later one are decided with the new set,
and every earlier one with the old set. ``SET_STATUS`` shows the new index from
the moment the set is attached, and the pending bit stays 1 from the write
until the first symbol of the new set has passed the last lane. The set layout
is given in `Feedback set layout`_, and what a set changes in the decisions is
defined in the specification, section Feedback sets.

Coefficient SRAM access
~~~~~~~~~~~~~~~~~~~~~~~

A write of the low half of a word (even address) only loads the port's holding
register. A write of the high half (odd address) writes the high half together
with the holding register into the SRAM word. The holding register keeps its
value afterwards and is 0 after reset. A read of either half returns that half
of the SRAM word, never the holding register. The SRAMs are not reset. Their
contents after power-up are unspecified, and a reset leaves them unchanged.
Words 126 and 127 belong to no set and can be used freely.

Capture
~~~~~~~

A ``CAPTURE_START`` write clears the done, idle and no-capture bits and the
word count, and sets the running bit. The capture then writes the decision
vectors of the next 256 valid symbols that reach the partition output register
to capture words 0, 1, 2 and so on, clears the running bit and sets done. Each
word has the layout of the decision vector. The rise of ``lpi_idle`` ends a
running capture, which clears the running bit, sets the idle bit and keeps the
word count. A capture started while the port is in idle stays running and takes
the first 256 symbols after the wake. A DSP reset ends a capture like any other
state. The words of a completed capture equal 256 consecutive valid vectors on
``decP_data``, the first of them being the first valid vector to reach the
partition output register after the capture unit takes the write. Capture words
that the latest capture has not written hold older contents.

Top address map
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Address
     - Name
     - Access
     - Function
   * - 0x000
     - ``TOP_ID``
     - RO
     - identifier
   * - 0x001
     - ``LPI_STATUS``
     - RO
     - idle state of every port
   * - 0x008 + P
     - ``DROP_COUNT[P]``
     - RO
     - symbols dropped at port P while its input was closed
   * - 0x010
     - ``MSE_CTRL``
     - RW
     - monitor window and enable
   * - 0x020 + i
     - ``MSE[i]``
     - RO
     - mean squared residual of pair i = 4P + q (port P, pair q)

.. list-table:: Top register fields
   :header-rows: 1
   :widths: 18 12 10 60

   * - Register
     - Bits
     - Reset
     - Content
   * - ``TOP_ID``
     - 7 to 0
     - 0xD7
     - identifier
   * - ``LPI_STATUS``
     - 7 to 0
     - 0
     - ``lpi_quiet``
   * -
     - 15 to 8
     - 0
     - input closed, bit 8 + P for port P
   * - ``DROP_COUNT[P]``
     - 15 to 0
     - 0
     - dropped symbols, wraps at 2^16
   * - ``MSE_CTRL``
     - 3 to 0
     - 8
     - window exponent W, 4 to 12, a write of another value answers ADDR and
       changes nothing
   * -
     - 8
     - 1
     - enable
   * - ``MSE[i]``
     - 23 to 0
     - 0
     - sum of r^2 over 2^W valid decision vectors, shifted right by W
   * -
     - 31
     - 0
     - result written since reset

The monitor visits the pairs i = 0 to 31 in turn. For pair i it sums the square
of residual q of port P over the next 2^W consecutive valid decision vectors of
that port, as they leave the top, writes the result to ``MSE[i]`` and moves to
pair i + 1. It skips the pairs of a quiet port, and drops a sum in progress when
that port goes quiet, so that ``MSE[i]`` keeps its old value. The monitor leaves
the pair of a quiet port after one cycle, three on a pair that it came to by
completing a sum, and is then on pair 0 of the next port. A write to
``MSE_CTRL`` drops the sum in progress and restarts the monitor at pair 0 with
the new settings. While enable is 0 the monitor stops and the results keep
their values.

A valid vector of port P that leaves the top in cycle c (``decP_valid`` high) is
added to the sum of pair i in cycle c + 3, if the monitor is on pair i in both
cycles. The monitor comes to pair i + 1 in the cycle after it adds the last
vector of pair i, and to pair 0 in the cycle after a restart. After a DSP reset
it starts at pair 0 with the reset window. In the A0 and B0 steppings it waits
on a pair whose port is running but sends no valid symbols, so one such port
stops the monitor for all 32 pairs. From the B1 stepping on it leaves such a
pair. When 256 consecutive cycles on pair i pass without a vector added, counted
from the first cycle on the pair or from the cycle after the last vector added,
the monitor drops the sum in progress and is on pair i + 1 (pair 0 after pair
31) in the next cycle. ``MSE[i]`` keeps its old value, as for a quiet port. A
vector added in the 256th cycle is taken, the sum goes on and the count starts
again. A vector that leaves the top in the 253rd cycle on the pair, with none
added before it, therefore keeps the monitor on it. One that leaves a cycle
later is added to no sum, not even when pair i + 1 belongs to the same port, and
the sum is dropped. On leaving the pair of a quiet port the count starts at 0 on
the next pair. While enable is 0 the count holds.

Feedback set layout
-------------------

Set s (0 to 5) occupies coefficient SRAM words 21s to 21s + 20. The 21 words
form a 1344-bit vector B, in which word i holds bits 64i+63 to 64i. Fields are
indexed by the decision position k (0 to 3), not by the physical pair. Every
coefficient is a signed 12-bit number, and a field may straddle two words.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of B (lowest, width)
     - Field
   * - 12(16k + v), 12
     - M_k[v], lookahead multiple of tap 1 for the previous decision v = 0 to
       15, in LSB
   * - 768 + 12(9k + t - 2), 12
     - T_k[t], tap t = 2 to 10, taps above ``NUM_TAPS`` are ignored
   * - 1200 + 12e, 12
     - matrix entry L[k][j], e = 0 to 5 for (k, j) = (1, 0), (2, 0), (2, 1),
       (3, 0), (3, 1), (3, 2)
   * - 1272 + 2k, 2
     - order[k], the physical pair decided at position k, which must form a
       permutation (not checked)
   * - 1280, 4
     - active tap count, used up to ``NUM_TAPS``
   * - 1284 to 1343
     - reserved, written as 0

After reset no set is active. The working registers then hold the order 0, 1,
2, 3, all coefficients 0 and a tap count of 0, so the decisions are plain
slicing of the samples.

Low-power idle
--------------

Idle entry starts at the edge that first samples ``lpi_req[P]`` high while the
port runs. A valid symbol sampled at that edge is still taken, except at the
first edge after a DSP reset (see `Resets`_). From the next
edge on, the input is closed: every valid symbol is dropped and counted in
``DROP_COUNT[P]``. Every valid symbol offered is therefore either decided or
counted.
The port then waits until no valid symbol remains in the top input register,
the partition or the top output register, clears the decision history of every
lane, stops the port's clocks and raises ``lpi_quiet[P]``, at most 24 cycles
after ``lpi_req[P]`` rose. ``decP_valid`` is 0 while the port is quiet.

The wake starts at the edge that first samples ``lpi_req[P]`` low while the port
is quiet (at the earliest the edge after the rise of ``lpi_quiet[P]``). The
clocks restart at that edge, and eight cycles later ``lpi_quiet[P]`` falls and
the input opens at the same edge. A symbol sampled at the edge at which
``lpi_quiet[P]`` falls is dropped and counted. A symbol presented in the first
cycle in which ``lpi_quiet[P]`` is low is taken. An
entry always completes before a wake starts, and a wake completes before a new
entry starts. The first symbols after the wake are decided with no history, as
after a reset, but with the active feedback set.

Resets
------

Each reset pin is synchronized in the top with asynchronous assertion and
synchronous release. Either domain can be reset while the other runs.

A DSP reset (``dsp_rst_n`` low) affects the datapath, the partitions, the idle
sequencers, the monitor, the fabric and the DSP half of the crossing. All their
registers are in reset within four ``dsp_clk`` cycles of the pin falling.
Symbols inside the pipeline are lost, and vectors that leave before the reset
takes hold are correct. While the DSP domain is in reset, ``decP_valid`` and
``lpi_quiet`` are 0 and ``symP_valid`` and ``lpi_req`` are ignored. After the
release every port runs with no set active and every history invalid, and every
register holds its reset value. The SRAMs keep their contents. The management
domain keeps running. An access that is in flight when the DSP reset comes, or
that is made while the DSP domain is in reset, is answered with RESET, exactly
once, unless its answer had already reached the management half. The release of
the DSP reset takes four or five edges of each clock to pass the synchronizers.
A symbol sampled at one of the first five ``dsp_clk`` edges after ``dsp_rst_n``
rises is dropped, one at the sixth edge may be, and every symbol from the
seventh edge on is taken. ``lpi_req`` is first sampled at the edge at which the
top input register first runs after the release (the fifth or sixth), whose
symbol is dropped uncounted.

After the release the DSP half of the crossing takes no request until the
management half has answered its settle handshake, which the management half
does only once it has seen the reset and lowered any request raised before it.
Until then every access is answered with RESET and none is performed. At the
nominal clocks, counting ``mgmt_clk`` edges after ``dsp_rst_n`` rises, an access
that reaches the management half of the crossing at one of the first six edges
is answered with RESET, and one that reaches it from the tenth edge on is
served. At the seventh to ninth edges the synchronizers decide, and the access
is answered exactly once either way. Once the handshake is done,
``cfg_rx_ready`` is 0 for two ``mgmt_clk`` cycles until the crossing has been
seen idle, at two consecutive edges between the seventh and the eleventh.

A management reset (``mgmt_rst_n`` low) resets the packet engine and the
management half of the crossing. The reset takes hold at the third ``mgmt_clk``
edge after the pin falls, and the engine runs on until then, so words
transferred up to that edge belong to before the reset. ``mgmt_rst_n`` must be
low across at least three rising edges of ``mgmt_clk``, also at power-up, where
the management half is only reset once its clock runs. A packet being received
or executed is abandoned without a response, and a response being sent is cut
off. From the third edge on, ``cfg_tx_valid`` and ``cfg_rx_ready`` are 0 until
the release. The DSP half of the crossing is not reset by it, but takes no new
request while it sees ``mgmt_rst_n`` low through its own synchronizer. After the
release, ``cfg_rx_ready`` stays 0 until any access still in flight at the DSP
half has finished and its answer has been dropped. No answer to a request made
before the third edge is sent after it. The first word accepted after the
release is taken as a header in the normal state. The datapath, the idle
sequencing and the monitor are unaffected.

Response times
--------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Bound
   * - partition acknowledge after ``cfg_req_valid``
     - 32 ``dsp_clk`` cycles
   * - answer of an access at the DSP half of the crossing
     - 40 ``dsp_clk`` cycles
   * - response header after the CRC word, with ``cfg_tx_ready`` high
     - 16 + 32N ``mgmt_clk`` cycles for N accesses
   * - shadow bank full after the ``SET_SWITCH`` acknowledge
     - 32 ``dsp_clk`` cycles
   * - ``lpi_quiet[P]`` rise after ``lpi_req[P]`` rise
     - 24 ``dsp_clk`` cycles
   * - ``lpi_quiet[P]`` fall after ``lpi_req[P]`` fall
     - 8 ``dsp_clk`` cycles from the sampling edge, exactly
   * - decision vector after its symbol
     - 12 ``dsp_clk`` cycles, exactly

No access ever waits on symbol traffic. The packet bound follows from the
access bound with two synchronizer crossings each way per access, and holds
with ``dsp_clk`` at 900 MHz or above and ``mgmt_clk`` at 250 MHz or below.

Requests that meet
------------------

Accesses reach a partition one at a time, so two configuration accesses never
meet inside one partition. The cases below are the ones where an access meets
the datapath, a running unit or a reset. Wherever a case is not listed, the
accesses concerned touch separate state and their order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``COEF`` read or high-half write while a set is being read into the
       shadow bank (only with ``dsp_clk`` slower than nominal)
     - waits until the set read ends (at most 21 cycles), then is performed and
       answered OK within the partition bound. The shadow bank gets the
       contents from before the write. A low-half write only loads the holding
       register and is answered at once.
   * - ``COEF`` write to a set that is active
     - performed, the working registers keep the committed values until the next
       switch to that set
   * - ``CAP`` read while a capture runs
     - BUSY at once, nothing read
   * - ``SET_SWITCH`` while a switch is pending
     - BUSY at once, the pending switch goes on unchanged. An index above 5
       answers ADDR, which is checked first.
   * - ``CAPTURE_START`` while a capture runs
     - BUSY at once, the running capture goes on unchanged
   * - any access to a quiet port
     - served as usual within its bound, because the configuration logic has
       its own clock gate, and the port stays quiet
   * - ``SET_SWITCH`` to a quiet port, or one still pending at idle entry
     - the set is loaded at once and attached to the first valid symbol after
       the wake. A set already attached is completed by the drain.
   * - ``SET_SWITCH`` and ``CAPTURE_START`` in either order
     - independent. A capture that spans the switch holds symbols of both sets.
   * - history clear at idle entry with a set pending
     - every lane starts from an invalid history after the wake. The set
       commits on the first symbol after the wake, and its ordering change
       invalidates nothing further.
   * - ``CAPTURE_START`` while the port is closed or quiet
     - the capture takes the next 256 valid vectors at the partition output,
       those still draining first and then the symbols after the wake
   * - ``lpi_idle`` rising while a capture runs
     - the capture ends with the idle bit set
   * - ``SYMBOL_COUNT``, ``DROP_COUNT`` or ``MSE`` read while it changes
     - the order is free, the value read is the one before or after the change
   * - ``MSE_CTRL`` write while a sum is in progress
     - the sum is dropped and the monitor restarts at pair 0
   * - ``MSE_CTRL`` write that takes effect in one of the two cycles after the
       last vector of pair i is added, before that sum is stored
     - the completed sum is dropped, not stored with the new window, and
       ``MSE[i]`` keeps its old value
   * - (B1) a port's valid vector added in the cycle in which its pair's
       timeout would fall
     - the vector is taken and the count of cycles starts again, the monitor
       stays on the pair
   * - (B1) ``MSE_CTRL`` write that takes effect in the cycle of a timeout
     - the write wins: the monitor restarts at pair 0 with the new settings,
       and no result is written
   * - access in flight at a DSP reset, or made during it
     - RESET, exactly one response (an answer that had already crossed is
       delivered instead)
   * - access in flight at a management reset
     - no response, and its late answer is dropped at the crossing
   * - first access after the DSP reset release
     - RESET, see `Resets`_ for the window after which accesses are served
   * - first word after the management reset release
     - accepted when ``cfg_rx_ready`` rises and taken as a header
   * - symbol in the first cycle after the DSP reset release
     - dropped, see `Resets`_ for the first edge that takes a symbol
   * - ``lpi_req`` rise at the edge that takes a symbol
     - the symbol is taken, the next one is dropped
