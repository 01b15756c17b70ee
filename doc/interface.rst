Heron-CEC interface
===================

This document gives what you see at the ports and registers of ``heron_cec``. It is complete enough to
verify the block from its ports. Cycle counts are in ``clk`` cycles unless they name ``s_axil_aclk``. An event
"at edge n" is sampled at rising edge n of ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 889 ps
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - core reset, active low, synchronous
   * - ``s_axis_tdata``
     - 128
     - in
     - ``clk``
     - four SRS bins a beat
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - 1
     - in, out
     - ``clk``
     - input handshake
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - last beat of a segment
   * - ``s_axis_tuser``
     - 1
     - in
     - ``clk``
     - first beat of a symbol
   * - ``m_axis_tdata``
     - 64
     - out
     - ``clk``
     - one window word
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - 1
     - out, in
     - ``clk``
     - output handshake
   * - ``m_axis_tlast``
     - 1
     - out
     - ``clk``
     - last word of a segment
   * - ``m_axis_tuser``
     - 1
     - out
     - ``clk``
     - first word of a symbol
   * - ``s_axil_aclk``
     - 1
     - in
     - 
     - register clock, ``clk`` divided by 2 outside the block
   * - ``s_axil_aresetn``
     - 1
     - in
     - ``s_axil_aclk``
     - register reset, active low, synchronous
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - 13
     - in
     - ``s_axil_aclk``
     - byte address
   * - ``s_axil_wdata``, ``s_axil_rdata``
     - 32
     - in, out
     - ``s_axil_aclk``
     - data
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``s_axil_aclk``
     - byte strobes
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - 2
     - out
     - ``s_axil_aclk``
     - response: OKAY (0), SLVERR (2), DECERR (3)
   * - ``s_axil_awvalid``, ``awready``, ``wvalid``, ``wready``, ``bvalid``, ``bready``, ``arvalid``, ``arready``, ``rvalid``, ``rready``
     - 1
     - 
     - ``s_axil_aclk``
     - AXI4-Lite handshakes (all ``s_axil_``)
   * - ``scan_en``
     - 1
     - in
     - shift clock
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 16
     - in, out
     - shift clock
     - scan chains; ``scan_out`` is 0 in the RTL until the chains are stitched

Every ``s_axis_``, ``m_axis_`` and ``s_axil_`` output is driven straight from a flip-flop, and no input reaches an
output in the same cycle.

Input stream
------------

A symbol is a sequence of segments, and a segment is 768 beats: 12 beats for each of 64 antennas, antenna 0 first.
Beat ``b`` (0 to 11) of antenna ``a`` carries bins ``4b`` to ``4b+3`` of that antenna's 48 comb-2 bins. Bin ``j`` of
a beat (0 to 3) sits in ``s_axis_tdata[32j+31:32j]`` with I in the low 16 bits and Q in the high 16 bits, both
two's complement.

``s_axis_tuser`` is set on the first beat of segment 0 of a symbol, and ``s_axis_tlast`` on the last beat of every
segment. A symbol has as many segments as ``CONFIG.segments`` says (35 for the full band). The block keeps
``s_axis_tready`` high whenever a grid bank is free, so you can send a segment in 768 consecutive cycles.

Framing errors
~~~~~~~~~~~~~~

The ingress follows the markers, not a count, and recovers from every framing error without a stall of the
processing pipeline. Each case is counted in ``FRAMING0`` or ``FRAMING1``.

.. list-table::
   :header-rows: 1

   * - Case
     - What the block does
     - Counter
   * - ``tlast`` before beat 768 (early ``tlast``)
     - The segment ends at that beat. Bins of the beats that did not arrive read as zero. The next beat starts the
       next segment of the same symbol.
     - ``early_tlast``
   * - No ``tlast`` on beat 768 (missing ``tlast``)
     - The segment is closed after beat 768 and kept. Beats are then dropped until the next ``tuser``.
     - ``missing_tlast``
   * - ``tuser`` on a beat that does not start a segment
     - The segment in progress is closed before that beat, as for an early ``tlast``. The beat starts segment 0 of a
       new symbol.
     - ``tuser_in_segment``
   * - A symbol that ends before ``CONFIG.segments`` segments (a new ``tuser`` comes early)
     - The symbol ends after its last complete segment, and the new one starts normally.
     - ``short_symbol``
   * - Segments beyond ``CONFIG.segments`` before the next ``tuser``
     - Each is dropped without processing. An early ``tlast`` in it also counts in ``early_tlast``.
     - ``extra_segment``

A lost beat shows as an early ``tlast``: the segment that lost it is zero-filled at its end, and every later
segment is correct. After a core reset, the ingress drops beats until a beat with ``tuser``.

Output stream
-------------

The tap stream carries one 64-bit window word for each enabled user and antenna. A segment is sent user-major:
every antenna (0 to 63) of the lowest enabled user, then of the next, and so on. Disabled users are not sent. A
segment with no enabled user sends nothing.

.. list-table:: Window word
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0, 13:7
     - I, Q of the window's tap 0 (7-bit two's complement mantissas)
   * - 20:14, 27:21
     - I, Q of tap 1
   * - 34:28, 41:35
     - I, Q of tap 2
   * - 48:42, 55:49
     - I, Q of tap 3
   * - 59:56
     - shared exponent (0 to 7); a tap is the mantissa times 2 to that power
   * - 63:60
     - zero

``m_axis_tlast`` marks the last word of each segment and ``m_axis_tuser`` the first word of a symbol's first
segment. The words of one segment's bank are sent in order with no other segment between them. While
``m_axis_tready`` is high in at least 520 of every 981 consecutive cycles, the stream never slows the block. A
long-run share is not enough: ready that comes in long blocks can miss a window even at a higher share. A slower
receiver lowers the segment rate but never changes the latency or drops a word.

A core reset cuts the stream without ``tlast``. After it, the stream restarts at the first word of a symbol (with
``tuser``). The receiver discards a segment that was cut.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

These constants let you relate the ports to the status registers.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``START_DELAY``
     - 4
     - From the edge that accepts a segment's last beat to the edge of its first grid read, when the other start
       rules already hold. A start also comes at least 7 edges after the edge that accepts the last beat of an
       extra segment, whose bank control drops first.
   * - ``SLOT``
     - 16
     - Cycles between the starts of two antenna slots of one segment
   * - ``SEGMENT``
     - 1,024
     - Least cycles between the starts of two segments
   * - ``STREAM_DELAY``
     - 4
     - From the edge of a segment's last tap-buffer write to the first edge with that segment's first word valid on
       ``m_axis``, when the stream is idle
   * - ``REFILL_DELAY``
     - 4
     - From the last cycle of a segment's last antenna slot (``start + 1,023``) to the first edge at which
       ``s_axis`` takes a beat again, when no grid bank was free. While both banks are full, the ingress takes up
       to two more beats into its skid buffer.
   * - Latency
     - at most 64, fixed
     - From the edge of an antenna slot's first grid read to the edge of its last tap-buffer write

So the first word of a segment is valid at edge ``start + 63 x SLOT + latency + STREAM_DELAY``.

Registers
---------

The registers sit at 0x0000 to 0x0FFF and the sequence store at 0x1000 to 0x1FFF. Every register is 32 bits wide
and word aligned, so address bits [1:0] are ignored. Bits not listed read as zero and ignore writes. A write takes the bytes whose ``wstrb`` bit is
set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Fields
   * - 0x000
     - ``ID``
     - R
     - register
     - 0x4845_0003 from release 1.2 (0x4845_0002 in release 1.1, 0x4845_0001 in releases 1.0 to 1.0.2)
   * - 0x004
     - ``CONFIG``
     - RW, staged
     - register
     - [5:0] ``segments`` (1 to 35, reset 35), [8] ``tracking`` (reset 0)
   * - 0x008
     - ``APPLY``
     - RW1S
     - register
     - [0] ``apply``: write 1 to request a copy of the staged set; reads 1 until the copy is done
   * - 0x00C
     - ``CLEAR``
     - W
     - core
     - [0] write 1 to clear the framing counters, the latency figures and ``FULL_SCALE``; reads 0
   * - 0x010
     - ``STATUS``
     - R
     - core
     - [0] ``between_symbols``, [1] ``tracking_active`` (shadow), [7:2] ``segments`` (shadow)
   * - 0x014
     - ``SYMBOL_CYCLES``
     - R
     - core
     - cycles of the latest symbol to end, short or not, from its first grid read to the end of its last antenna
       slot (0 until a symbol has ended)
   * - 0x018
     - ``LATENCY``
     - R
     - core
     - [7:0] smallest and [15:8] largest antenna-slot latency since reset or ``CLEAR`` (255 and 0 when none)
   * - 0x01C
     - ``FRAMING0``
     - R
     - core
     - [15:0] ``early_tlast``, [31:16] ``missing_tlast``
   * - 0x020
     - ``FRAMING1``
     - R
     - core
     - [15:0] ``tuser_in_segment``, [31:16] ``extra_segment``
   * - 0x024
     - ``FRAMING2``
     - R
     - core
     - [15:0] ``short_symbol``
   * - 0x028
     - ``WINDOWS0``
     - R
     - core
     - window starts in use for users 0 to 3, user ``u`` in [8u+5:8u] (0 until the first publish after the core
       reset)
   * - 0x02C
     - ``WINDOWS1``
     - R
     - core
     - window starts in use for users 4 to 7 (0 until the first publish after the core reset)
   * - 0x030
     - ``SYMBOLS``
     - R
     - core
     - [15:0] symbols ended since reset, short ones included, wrapping
   * - 0x034
     - ``FULL_SCALE``
     - R
     - core
     - [15:0] ``bins``, [31:16] ``windows``: descrambled bins and tap windows at a format limit since reset or
       ``CLEAR`` (release 1.1 on; see Full-scale counts)
   * - 0x040 + 4u
     - ``USER0`` to ``USER7``
     - RW, staged
     - register
     - [5:0] ``window`` start tap, [13:8] ``precursor``, [21:16] ``range_start``, [29:24] ``range_last``
       (the range is ``range_last`` + 1 taps long), [31] ``enable``; all reset to 0

The register block answers one access at a time, a complete write before a waiting read. A register access is
answered at the first ``s_axil_aclk`` edge after its request is complete and the previous response has been taken.

Counters saturate at their largest value. An address in 0x0000 to 0x0FFF that is not listed gives DECERR on read
and write. A write to a read-only register is ignored and answered OKAY. Releases 1.0 to 1.0.2 have no
``FULL_SCALE``, and 0x034 gives DECERR there.

Full-scale counts
~~~~~~~~~~~~~~~~~

``FULL_SCALE`` (release 1.1 on) tells gain control how often the block's fixed-point formats run at their limits.

- ``bins`` [15:0] counts descrambled bins, the descrambler's 12-bit outputs (Number formats in the specification),
  in which I or Q is at a 12-bit limit: -2,048 or 2,047. A bin counts once, whether one or both of its components
  sit at a limit. The descrambler gives three bins a cycle, so the count rises by at most 3 a cycle. Every bin that
  the descrambler gives counts, for every antenna slot that runs, whether or not any user is enabled.
- ``windows`` [31:16] counts tap windows, the quantizer's output words, in which any of the eight 7-bit mantissas
  (four taps, I and Q) is at a limit: -64 or 63. A window counts once however many of its mantissas sit at a
  limit. The quantizer gives eight windows a slot, one for each user, enabled or not, so the count rises by at most 1
  a cycle.
- Each half saturates at 0xFFFF: an increment that would pass 0xFFFF leaves 0xFFFF (for ``bins``, a count of
  0xFFFE plus 3 reads 0xFFFF).
- Both halves clear to 0 with ``CLEAR`` and with the core reset, like the framing counters. A read while the core
  is in reset, or in flight when it starts, answers SLVERR with zero data. A write to 0x034 is ignored and answered
  OKAY, or SLVERR while the core is in reset or if the reset starts while it is in flight, as for the other
  read-only core registers.

Timing, in ``clk`` edges, for an antenna slot whose first grid read is at edge ``G`` (the edge at which the grid
SRAM samples the slot's first read, as in Slot schedule and latency in the specification). A unit gives a value at
the edge that loads its output register.

- The descrambler gives the bins of the slot's frame cycle ``c`` (0 to 15) at edge ``G + 5 + c``, and they are
  counted at edge ``G + 7 + c``.
- The quantizer gives the window of user ``u`` (0 to 7) at edge ``G + 48 + u``, and it is counted at edge
  ``G + 50 + u``. These edges follow from the block's latency of 57 cycles (Timing).
- A write of ``CLEAR`` = 1 whose ``bvalid`` rises at edge ``B`` zeroes both halves at edge ``B + 1``. A count due at
  edge ``B + 1`` is lost (the clear wins, as under Requests that meet), and counts from edge ``B + 2`` on are kept.
  The framing counters and latency figures clear at the same edge.
- A read whose ``rvalid`` rises at edge ``R`` returns the counts made up to edge ``R - 1``.

The core reset takes effect two ``clk`` edges after ``rst_n`` falls and ends two edges after it rises (the port
register and its distribution), so a read in those edges may find the core in reset or not. A reset of the
register block alone (``s_axil_aresetn``) leaves the counts running.

Each half is a 16-bit count that takes its sum to 17 bits and keeps 0xFFFF when the sum passes it. A read or write
is in flight until its response is given (``rvalid`` or ``bvalid`` rises): a read from the cycle in which its
address has been accepted, a write from the cycle in which its address or its data has been accepted, whichever
comes first. A write whose address alone, or data alone, has been accepted when the core reset starts therefore
answers SLVERR at a core register, even if its other half comes after the reset has ended. A read answered before the core reset starts keeps its data and
OKAY, even if ``rready`` is still low.

Staged configuration
~~~~~~~~~~~~~~~~~~~~

``CONFIG`` and ``USER0`` to ``USER7`` are staging registers. The core works from a shadow copy of them, which it
takes whole, and the shadow set then applies to one whole symbol. You write the staging registers and then set
``APPLY``. The copy is taken, and ``APPLY`` cleared, at the first of these moments:

1. when the core leaves reset (a copy is taken then whether ``APPLY`` is set or not),
2. at the end of a symbol, after its last window read in the tap network and before the tracker's peak search,
3. at once, if ``APPLY`` is set while the core is between symbols.

After every copy and every symbol end, the core publishes the window starts for the next symbol. With
``tracking`` set and at least one symbol accumulated since the core's reset, each user's window start is its peak
tap less its precursor (modulo 64). Otherwise it is ``USERu.window``. The first segment of a symbol does not start
until the windows are published, so a copy while the core is between symbols delays the next symbol by at most 100
cycles. ``WINDOWS0`` and ``WINDOWS1`` show the new starts once the publish ends, at most 80 cycles after
``APPLY`` clears.

A ``segments`` value of 0 is stored as 1 and a value over 35 as 35.

Peak search
~~~~~~~~~~~

The tracker sums each tap's power over every antenna and segment of a symbol. For user ``u`` it looks at taps
``range_start + i`` (modulo 64) for ``i`` = 0 to ``range_last``, picks the one with the largest sum, and on a tie the
one with the smallest ``i``. The window start is ``(peak - precursor) mod 64``. Every user is searched, enabled or not.
The sums are kept until the first segment of the next symbol, so a copy between symbols searches them again with
the new ranges and precursors.

Sequence store
--------------

The base sequence holds 1,680 entries, 48 for each of 35 segments. Entry ``e = 48 s + b`` is the sequence value for
bin ``b`` of segment ``s``. An entry is 16 bits: I in [7:0] and Q in [15:8], two's complement. Entries ``2m`` and
``2m+1`` sit at byte address ``0x1000 + 4m`` in bits [15:0] and [31:16]. Addresses up to 0x1FFF are storage
(512 words of 64 bits); those above entry 1,679 are unused.

Every 32-bit write to the store is done as a read, a merge of the bytes that ``wstrb`` enables, and a write of the
64-bit word, and it is answered only after the SRAM write. A read returns the 32-bit half that its address names.
The descrambler has priority on the SRAMs, and an access completes (``bvalid`` or ``rvalid`` high) within 16
``s_axil_aclk`` cycles of the cycle in which its address and data have both been accepted.

The store works while the core is in reset. A word written while a symbol runs is used from the descrambler's next
read of that word: antenna slots that read it before the SRAM write use the old value, later ones the new value.
``STATUS.between_symbols`` shows when a load cannot mix two sequences into one symbol.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write (address and data accepted) and a read wait in the same cycle
     - The write is done first, and the read returns the written value (a read of ``APPLY`` can already find it
       cleared by the copy that the write starts).
   * - A write of ``APPLY`` = 1 in the cycle that the core's copy clears it
     - ``APPLY`` stays set, and another copy follows at the next copy moment.
   * - A staging register written while ``APPLY`` is set
     - The order is free: the value goes into the pending copy or into the next one. Wait for ``APPLY`` to clear.
   * - ``CLEAR`` in a cycle in which a counter or latency figure would change
     - The clear wins, and that one event is not counted. For ``FULL_SCALE``, the bins and the window due at that
       edge are not counted.
   * - A sequence access and a descrambler read of the same SRAM in one cycle
     - The descrambler reads. The access waits, within the bound above.
   * - A sequence write and a descrambler read of the same word
     - As under Sequence store: the read before the SRAM write gets the old word.
   * - ``tuser`` and ``tlast`` on one beat
     - The beat starts a new symbol and is a one-beat segment (an early ``tlast``).

Resets
------

Both resets are active low and synchronous. ``rst_n`` resets the core (``clk`` domain) and must be held low for at
least 16 ``clk`` cycles. ``s_axil_aresetn`` resets the register block, the sequence store's access port and its
handshake, and must be held low for at least 8 ``s_axil_aclk`` cycles. Either reset may come alone, at any time. The
SRAM contents are kept. A store write that either reset or both cut, in any cycle, leaves its word with exactly the
old or the new value and every other word as it was, and a cut store read changes no word. The first store access
after the reset completes normally. Releases 1.0 to 1.1 could instead write the cut write's data into word 0 when
``s_axil_aresetn`` came in the cycle that the SRAM write was due.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_n`` alone
     - Stops the pipeline and clears the grid and tap-buffer flags, counters and status. ``s_axis_tready`` and
       ``m_axis_tvalid`` are low while it lasts. A status or ``CLEAR`` access while it lasts, or in flight when it
       starts, completes at once with SLVERR and reads zero. Staging registers, ``APPLY``, and sequence accesses are
       not touched, and a sequence load completes. On release the core copies the staged set, publishes windows
       from ``USERu.window``, and waits for a beat with ``tuser``.
   * - ``s_axil_aresetn`` alone
     - Clears the staging registers and ``APPLY`` to their reset values and ends any AXI4-Lite transfer without a
       response. All ``s_axil_`` ready and valid outputs are low while it lasts. The core keeps its shadow set and
       runs on: the symbol in progress, including its sequence reads, is unaffected.
   * - Both
     - Both of the above.

After either reset ends, a port may take a transfer from the first cycle in which its ready output is high.
