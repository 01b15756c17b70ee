Store reset ECO on release 1.1
==============================

Release 1.2 keeps the sequence store through a reset and reads ``ID`` as 0x4845_0003, as an ECO on release 1.1's
final database (sha1 ``307abef7907971fd286c``). Every step is a target of ``eco/store_reset/eco.mk``, run in
``/work/main`` with the build folder on ``/var/cache`` and 8 threads. The first build is at ``b4dc59c``; the second,
with a wider route window, is the one signed off, from the commit that records it.

The fault and the fix
---------------------

A bench copy of release 1.1 with the word-0 check (``make eco-known-miss``) fails in ``test=reset``, and the same
copy with the 1.2 RTL patch passes it:

::

    1.1 RTL: ERROR [cycle 3452] store write cut by s_axil_aresetn at offset 0 changed word 0: 42b696a55a000000, was 42b696a539caef7f
    1.2 RTL: no word-0 error (the two errors left were the old bench's ID, 0x4845_0002)

The plan's review cut 24,480 store accesses in a harness of the real register block, store port, descrambler and
reset registers (``doc/design_review.rst``, R2-1 to R2-5). That harness is now ``make eco2-store-cuts``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cut accesses
     - Writes outside the cut word
     - Errors
     - Descrambler reads checked, wrong
   * - 1.2 (``make eco2-store-cuts``)
     - 24,480
     - 0
     - 0
     - 1,765,063, 0
   * - 1.1's write put back (selftest)
     - 24,480
     - 295
     - 217
     - not judged
   * - only ``MERGE`` held back (selftest)
     - 24,480
     - 18
     - 18
     - not judged

Every port state of the plan's table was met with a symbol running (for writes, 65 cuts in ``FETCH``, 13 in
``FETCH`` yielding, 224 in ``FETCH_WAIT``, 130 in ``MERGE``, 280 in ``STORE`` and 76 in ``STORE`` yielding).

The bench patch (``eco/store_reset/tb.patch``) adds the word-0 check to ``test=reset`` and 86 cuts of store writes
and reads by each reset at every ``clk`` offset through the access, comparing the whole store through the register
port after each. On the 1.1 RTL it failed with 7 errors (2 of them the ID), the word-0 error at word 490 among
them; on the 1.2 RTL ``test=reset`` passed in 10.4 s and the whole bench in 16.3 s. The cuts run with the core idle,
so the waits for the descrambler are met only in ``make eco2-store-cuts``.

Netlist change and placement
----------------------------

``eco2-netlist`` finds both macros' write gates by their function, not by name, and adds the two cells:

::

    netlist change: macro 0 write gate _137268_ (OR2x2_ASAP7_75t_R) pin B reads STORE, feeding _137269_ (we_in) and _137757_ (read_pending)
    netlist change: macro 1 write gate _127931_ (OR3x1_ASAP7_75t_R) pin B reads STORE, feeding _127932_ (we_in) and _134968_ (read_pending)
    netlist change: ID, eco__690_/B from eco_net__340_ (a read of 0x000) to eco_net__339_ (not old D)
    netlist change: 2 cells created, 0 flip-flops; 2 new nets; 3 pins rewired

The plan's first ``ID`` change moved ``eco__691_``'s pin B to the old D net. That left 1.1's NOR2 driving a net with
no load, and the window route's copy step stopped on it (``route copy: FAIL net eco_net__341_ has no routed wire``).
The NOR2's pin B now joins its pin A's net instead, so that it passes the old D on.

``eco2-place`` puts each cell on the nearest run of fill or decap cells that is wide enough, with no detailed
placer and no start cell unlocked:

::

    eco place: eco2_store_write at (132.516, 109.890) MX, 4.0 um from its seed, over 1 fill and decap cells
    eco place: eco2_port_reset at (135.216, 108.810) MX, 0.5 um from its seed, over 1 fill and decap cells
    eco place: 2 fill and decap cells gave way, 4 new ones in the spans left free
    eco place: no start cell moved

Route
-----

Release 1.1's window route (``eco/full_scale/route_rounds.sh``) routed the 12 changed nets (2 new, 4 with changed
pins, 6 held nets that crossed a new cell on M1 or M2) in one round, with no marker, in 1 min 24 s and 5.5 GB.
Sign-off's ``routing`` then found 3 shorts on M2, each a changed net over a sequence macro:

::

    Short/M2: _045456_ and inst:u_sequence.g_macro[0].u_sram.u_macro at 122.030 110.889 um
    Short/M2: _059468_ and inst:u_sequence.g_macro[1].u_sram.u_macro at 122.030 121.347 um
    Short/M2: eco2_net_no_store_write and inst:u_sequence.g_macro[0].u_sram.u_macro at 122.030 109.935 um

The window was the changed nets' cells plus 10 um, (96.4, 96.7) to (159.7, 132.0) um, and ``route_window.py``
deletes every cell that the window does not wholly hold. Both sequence macros (y 73.2 to 115.2 and 119.1 to
161.1 um) reach past it, so the router never saw their obstructions. The window now takes a 40 um margin, which
holds both macros whole. ``route_window.py`` is release 1.1's and stays as it is; the margin is its own option.

The second build routed the same 12 nets in a window of (66.4, 66.7) to (189.7, 162.0) um, with 79,416 cells
kept, in one round with no marker, in 41 s and 3.4 GB. ``eco2_net_no_store_write`` now crosses macro 0 on M5 and
M6, and its extracted capacitance went from 2.27 to 4.52 fF. Sign-off's ``routing`` passed (6 of 6 items, 0
violations), and ``check-spine`` still finds 45 of 45 spine nets with their rule and 97.9% of their length on M6
and M7.

Closure
-------

In both builds the flow's routed-database ECO found nothing to repair, and its extraction holds both new nets under
their own names (second build):

::

    eco: before repair, slow corner, worst setup slack 5.06 ps, worst hold slack 24.27 ps
    eco: before repair, fast corner, worst setup slack 214.42 ps, worst hold slack 6.42 ps
    eco: unchanged, no cell repaired and no marker left by the flow
    eco2: eco2_net_port_reset extracted, 0.000585061 pF in build/eco2/close/eco.spef
    eco2: eco2_net_no_store_write extracted, 0.00452312 pF in build/eco2/close/eco.spef

These are the closure's own margins, equal to 1.1's after its repair. ``make eco2-extracted-selftest`` runs the
same extraction check on release 1.1's closure SPEF, which has no 1.2 net, and it fails there as it must.

Final database and sign-off
---------------------------

``eco2-final`` wrote the final database (sha1 ``d2ffbf86f8b4fc671545``) and GDS in 12 min 55 s for the whole chain
from the netlist change. ``make views``, ``make final-checks`` and ``signoff run signoff/heron_cec_eco2.toml -j 8
--record`` then ran on it:

::

    SIGNOFF PASS heron_cec_eco2: 31 passed; not applicable: antenna, levels, record
    final checks: all passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Setup slack, func at SS, TT, FF; shift at SS
     - +13.5, +148.8, +224.8; +217.0 ps
     - +13.3, +149.8, +224.8; +217.0 ps
   * - Hold slack at FF, TT, SS (func)
     - +6.4, +13.9, +16.0 ps
     - +6.4, +15.0, +15.9 ps
   * - Clock insertion and skew (final checks), SS and FF
     - 318.5 and 53.3 ps, 218.7 and 38.7 ps
     - the same
   * - Cells added, moved, removed, resized; nets routed again
     - 2, 0, 0, 0; 12
     - 415, 0, 0, 0; 1,246
   * - Placed cells, utilization
     - 93,953, 46.5%
     - 93,951, 46.5%
   * - Routing violations, DRC beyond stock, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Workload power at TT, IR drop
     - 105.63 mW, 0.79%
     - 105.63 mW, 0.79%
   * - Central network slack
     - +69.5 ps
     - +69.5 ps
   * - Mutants (all, control), coverage (lines, branches)
     - 28 of 30, 18 of 20; 92.8%, 92.8%
     - 28 of 30, 18 of 20; 92.8%, 92.8%
   * - Planted fault ``store_write_in_reset``
     - caught by the bench
     - no fault planted

``equiv`` proved the final netlist equal to the resynthesis of the 1.2 RTL (6 of 6 items), ``rtl`` matched it to
the RTL, ``frozen`` found ports, pins, pin order, outline, placement and clock tree as in release 1.1's final
database, and ``gatesim`` passed the 1.2 bench on both netlists (22 items), the longer ``test=reset`` included.
The LEF differs from 1.1's only in its header, and no Liberty figure moved by more than 0.07 ps. The final checks
passed the clock tree, central network, spine, scan shift (chains unchanged, 1,073, 1,058, 1,060 and 1,056 flops
in chains 3 to 6), the four-state runs on the 1.2 RTL and gate netlist, release 1.0.2's bench on the 1.2 netlist
with its four expected differences (``ID`` and 0x034), the views against the database, ``make eco2-store-cuts``
and every selftest.

Release 1.0.2's bench on the 1.2 netlist is judged by release 1.1's judge through
``eco/store_reset/start_bench_judge.py``, which moves the judge's probe for a wrong ``ID`` from 0x4845_0003 to 0x4845_0004. The 1.1
judge alone refuses the 1.2 rules, and the 1.2 judge refuses a copy of them that expects 0x4845_0004
(``START BENCH FAIL: the expect file has lines that cannot be used``).

The release runs, ``signoff run --release`` and a clean checkout's ``make signoff`` for release 1.2, are recorded
in ``release_1_2.rst``. Release 1.1's make file stays as it was, so 1.2's closure and
final steps repeat its recipes with 1.2's paths (``duplicates`` lists the pair).
