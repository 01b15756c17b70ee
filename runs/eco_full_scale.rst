FULL_SCALE ECO on release 1.0.2
===============================

Release 1.1 adds the ``FULL_SCALE`` register as an ECO on release 1.0.2's signed-off database (the flow's ECO
stage output, sha1 ``a88a2e1439099e1cb3b9``). Every step is a target of ``eco/full_scale/eco.mk``, run here in
``/work/main`` with the build folder on ``/var/cache`` and 8 threads. This record covers placement, the route and
what came after it, for the first build (``37b404e`` to ``d7c2276``; the sections from "Netlist change and
placement" to "First build's sign-off"), the second (``a7577e9``, ``8441d0c``) and the third with the route's
second pass (``c703672`` to ``6b5e066``), which ended in SIGNOFF PASS.

Netlist change and placement
----------------------------

``eco-netlist`` imports the 385 synthesized cells (35 of them ``SDFHx1``) with the ``eco_`` prefix and moves the
36 response registers' D pins onto them. ``eco-place`` then locks every start cell and legalizes the new ones.

The first placement run failed with DPL-0036 and no cell placed. ``remove_fillers`` leaves a locked fill cell in
place, and the script had locked every start cell, fill included, before taking the fill out, so no row had room.
The fill now comes out first. The detailed placer then placed all 385 cells, none more than 10.7 um from its seed
(the mean of its placed neighbours), and no start cell moved. The fill that no new cell overlaps is put back under
its own name and place; the rest of each removed span is filled again with fill of the same threshold voltage.

::

    eco place: new cells legalized, largest move 10.7 um from the seed
    eco place: no start cell moved
    eco place: 180301 fill and decap cells put back, 479 gave way to new cells
    eco place: 411 new fill and decap cells in the spans left free
    eco clock: 35 flops on 11 leaves
    eco scan: chain 3 gains 17 flops, 1053 to 1070

The first version walked the chains from ``scan_in`` through ``SI`` pins alone and found every chain empty, since
each chain starts behind a hold buffer. The walk now follows buffers and inverters, and a new flop goes only into
a direct link between two chain flops. The 35 flops went into chains 3 to 6 (17, 4, 9 and 5 flops), so chain 3 is
now 17 flops longer than the others.

Route
-----

A detailed route of the whole routed die costs as much as the first route (``eco_incremental.rst``) and moves
wires that sign-off has passed. ``eco-route`` routes the changed nets alone, in a window with every other wire
held:

- A net is changed when its pins differ from the start database's: the 385 new nets and 254 start nets (registers'
  QN nets that the new logic reads, the 36 old D nets, 11 clock leaves, scan enables and the spliced scan links).
- ``route_window.py`` turns every other net into a special net whose wires are copied as special wires, so that
  both routers keep them as they are, and cuts the die to the changed nets' cells plus 10 um (204.8 x 99.9 um of
  280.2 x 234.4 um), with a blocked ring of 4 um around it.
- ``route.tcl`` routes the window globally and in detail with the flow's layers and settings, and
  ``route_copy.py`` copies the changed nets' wires into the placed database, which never passes through the router.
- When a round leaves markers, the held nets that they name are routed again with the changed nets in the next
  round. A held net stays held if it is a supply, reaches a port or belongs to the clock tree.

Trials before the route that stands:

- With every other net held and the window read from ``.odb``, the detailed router left 53 markers after 10
  iterations, each a short or spacing error between a changed net and a held one, and then crashed while writing
  its access points back (signal 11 in ``dbITerm::setAccessPoint``). The window now goes to the router as DEF with
  the flow's LEFs, which ended normally.
- The first rounds kept every clock net held. The third round then ended on one short between a changed net and a
  held clock leaf (``clknet_leaf_2_clock_axil_trunk_2_net``), which no later round could clear. Only the clock
  spine's nets (driven by ``HERON_SPINE_DRIVERS``) now stay held; a leaf routes on the signal layers like any net.
- Rounds of 10 iterations left 34 and then 26 markers, still falling at the tenth iteration, so the rounds after
  the second run to the flow's 64 iterations (the router stops once none is left).
- Shift-mode hold at FF, read on placement parasitics after the first placement, was -11.6 ps on a spliced link.
  ``place.tcl`` now buffers the new links before the route (below), and the route was run again from the start.

Placement before the route, with the hold buffers (``eco-place``, 8 threads)::

    eco place: new cells legalized, largest move 10.7 um from the seed
    eco hold: 28 buffers on 70 new scan links
    eco place: no start cell moved
    eco place: 180269 fill and decap cells put back, 511 gave way to new cells
    eco place: 443 new fill and decap cells in the spans left free

Every link read at least 15.1 ps of shift-mode hold at FF on placement parasitics after the buffers.

The route (``eco-route``, 8 threads) took three rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed (new)
     - Iterations
     - Markers left
     - Wall time
     - Peak memory
   * - 1
     - 667 (413)
     - 10
     - 60, naming 72 nets
     - 17 min 46 s
     - 10.0 GB
   * - 2
     - 702 (413)
     - 10
     - 6
     - 15 min 57 s
     - 10.7 GB
   * - 3
     - 704 (413)
     - 9 of 64
     - 0
     - 15 min 58 s
     - 11.4 GB

The three rounds took 49.7 minutes and at most 11.4 GB, against 1.4 to 1.9 hours and 40 to 41 GB for a detailed
route of the whole die (``rebuild_1_0_2.rst``). Pin access, about 3 minutes, and the first iteration are most of
each round. Of the start's nets, 291 were routed again: the 254 whose pins changed and 37 that markers named; the
supplies stayed held. ``route_copy.py`` then copied 704 nets and 29,499 shapes, each equal to its source. The
clock spine is unchanged: ``check_spine.py`` on the routed database reads 45 nets, 97.9% of 4,222 um on M6 and M7,
10.3 um below away from a pin, longest 1.2 um, 45 of 45 with the rule, the release's figures.

The route folder was later emptied by a rerun that a wrong step key started (``eco.mk`` read a flow setting before
defining its reader); the figures above come from the run's own log, and the closed database was kept.

Closure
-------

``eco-close`` runs the flow's ECO stage (``flow/scripts/eco.tcl``) on the routed database, on freshly extracted
wires, with threshold-voltage swaps only::

    eco: before repair, slow corner, worst setup slack 4.37 ps, worst hold slack 10.80 ps
    eco: before repair, fast corner, worst setup slack 213.91 ps, worst hold slack -4.05 ps
    eco: 4 cells on hold misses swapped to RVT
    eco: 0 drivers upsized, 0 cells added, 0 cells resized or moved, 6 swapped to another threshold voltage
    eco apply: 0 nets renamed, 6 cells swapped, 0 signal nets without wires
    eco: after repair, slow corner, worst setup slack 6.39 ps, worst hold slack 26.47 ps
    eco: after repair, fast corner, worst setup slack 213.91 ps, worst hold slack 4.60 ps
    eco: clean, no DRC marker and no negative slack at either corner

The six swaps are three new flops and one new gate (to RVT, for hold) and two start buffers, ``_130011_`` and
``_134664_`` (to SLVT, for setup). The swaps keep footprints and wires. The flow's stage reads mode ``func`` only;
the shift mode is judged by sign-off. Setup at SS fell from the release's +14.1 ps (sign-off) to +6.39 ps (the stage's own
extraction).

Final database, views and the project's checks
-----------------------------------------------

``eco-final`` escapes the brackets in the ECO's names (34 instances and 36 nets had bare brackets, which the
timer reads as bus bits, so the closure's SPEF left 204 pins and nets unannotated) and runs the flow's fill, final
report and GDS steps in a flow variant of its own. The final database's sha1 begins ``e49df2cd08f93da926e2``.
``make views`` wrote the 1.1 views from it; the LEF differs from 1.0.2's in its header line alone. The project's
checks on it, each run on its own:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-final-floorplan``
     - PASS: utilization 46.5% (46.4% in 1.0.2), SLVT 10.9% (10.7%), 16 chains ending at their ports, chains 3 to
       6 at 1,070, 1,057, 1,062 and 1,058 flops, 16,187 of 16,187 scan flops on a chain
   * - ``check-spine``
     - PASS, the release's figures
   * - ``check-final-clock-tree``
     - PASS: SS insertion 318.5 ps and skew 53.2 ps, FF 218.7 and 38.7 ps
   * - ``check-final-central-network``
     - PASS: 0 overflow, +69.8 ps
   * - ``check-final-scan``
     - SCAN PASS through all 16 chains with the new lengths
   * - ``check-final-four-state``
     - FOUR-STATE PASS on 1.1's RTL, once its bench read the new ID (it failed on that read alone before)
   * - ``check-views``
     - PASS: the views against the final database and the files that the ECO's sign-off reads
   * - ``check-final-start-bench``
     - START BENCH PASS: release 1.0.2's bench on the 1.1 netlist, every test run to its end, 10 of 10 with only
       the expected differences (``ID`` in each test, the read and write of 0x034 in ``registers``), 29.7 s of
       simulation

First build's sign-off
----------------------

``signoff run signoff/heron_cec_eco.toml -j 8 --record`` at ``d7c2276`` (after a first run at ``37b404e`` that
failed every layout group, because the configuration named a folder that ``eco-final`` never wrote):

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, bench, coverage, mutants, rtl, rebuilt, size, structure, placement, grid, crossings,
       parasitics, electrical, slack, corners, macros, exceptions, clocks, constrained, sdc, gatesim, power, ir,
       goals
     - PASS: setup +15.5 ps and hold +5.6 ps over both modes and corners, 105.63 mW on the workload at TT,
       ``cells_added`` and ``cells_moved`` within their goals (at most 900 and 0)
   * - ``frozen``
     - FAIL: two exception patterns (``FILLER*``, ``eco_fill_*``) matched no change, since the check does not
       count fill; removed at ``8b45c62``. The other six items passed, the 35 new clock sinks under the exception.
   * - ``equiv``
     - FAIL: the next states of the 36 rewired response registers (``u_regs.s_axil_rdata``, ``rresp``,
       ``bresp``) differ from the patched resynthesis'. Every other register and output is proved. The
       hook-up was proved against the patched RTL with the engine's idle state taken as ``engine[0]`` set;
       whether the netlist's encoding or a state that cannot be reached explains the difference was not found.
       ``gatesim`` passed every bench run on the final netlist, and release 1.0.2's bench on it showed only the
       expected differences.
   * - ``lvs``
     - FAIL: 27 shorts, such as ``_011691_`` to ``_046026_`` to ``eco_net__049_``. The window kept the held
       nets' wires through odb's path walker, which leaves out patch rectangles, so 89,641 of them were missing
       from the window, where the router could route over them. The shorts were not traced one by one to a patch.
       ``route_window.py`` adds the patches at ``8b45c62``; the route has not been run again to the end.
   * - ``routing``
     - FAIL: 87 M2 shorts and 41 shorts on the traced nets, with corner-spacing, end-of-line and spacing errors on
       M2 to M4, all in the ECO's area. Many are a held start net's M2 wire over a new cell (``_000007_`` and
       ``eco_u_full_scale.bin_count[15]``): the start's router used the free tracks over fill, the new cells sit
       under those wires, and the detailed router does not flag a special net over a pin. Others are spacing
       errors between rerouted nets and held ones, including spine nets on M4, which the router did not report
       against the special wires either.
   * - ``drc``
     - FAIL: one M2.S.6 and two M4.S.2 markers beyond a stock block's, at the same places
   * - Verdict
     - SIGNOFF FAIL: 25 groups passed; equiv, frozen, routing, drc and lvs failed

Second build
------------

Run at ``a7577e9`` and ``8441d0c`` (``eco-netlist`` to ``eco-final``, ``make views``, ``make final-checks``, then
``signoff run signoff/heron_cec_eco.toml -j 8`` without ``--record``), with three fixes:

- ``equiv``. A scratch SAT comparison of the 36 response registers' next-state cones, cut from the first build's
  final netlist and the patched resynthesis (Yosys, the cells' Liberty functions), found them equal whenever the
  engine's state bits are one-hot, and different only in the unreachable state with ``engine[0]`` (idle) and
  ``engine[2]`` (sequence) both set: synthesis recoded the engine one-hot, its logic lets the sequence bit win,
  and the hook-up took ``engine[0]`` alone as idle. The hook-up now takes idle as ``engine[0]`` without
  ``engine[2]`` (390 cells, 5 more); the same comparison on the new netlist found no difference, and
  ``eco-hookup-proof`` still passes and still fails on its damaged copy.
- ``route_window.py`` keeps the held nets' patch rectangles, clips the kept box to the die (a box past the die's
  edge stopped the global router with GRT-0228 on an edge of no capacity), and routes again every held net whose
  M1 or M2 wire crosses a new cell or comes within 0.04 um of one (the end-of-line keep-out and corner spacing of
  M2 reach 0.025 and 0.02 um).
- A file of held nets to route again from the first round (``eco/full_scale/route_also.txt``), for nets that a
  check of an earlier build named.

Placement and route, 8 threads::

    eco place: 390 new cells
    eco place: new cells legalized, largest move 10.4 um from the seed
    eco scan: chain 3 gains 20 flops, 1053 to 1073 (chains 4, 5 and 6: 1,058, 1,060 and 1,056)
    eco hold: 25 buffers on 70 new scan links
    eco place: no start cell moved
    eco place: 180268 fill and decap cells put back, 512 gave way to new cells
    round 1: route window: 613 held nets cross a new cell or come within 0.04 um of it on routing level 2 or below
    round 1: route window: 1283 nets to route, 415 of them new
    round 1: route window: (64.3, 0.0) to (280.2, 159.6) um, 215.8 x 159.6 um of a 280.2 x 234.4 um die
    round 1: eco route: detailed route took 1237 s
    round 1: eco route: 0 DRC markers, 0 changed nets without wires
    round 1: eco route: Maximum resident set size (kbytes): 16044296

One round of 20 min 49 s and 16.0 GB routed all 1,283 nets clean, against 49.7 minutes in three rounds for the
first build's 704 nets. Closure (``eco-close``) swapped one new flop to RVT: before, SS setup +5.06 ps and FF hold
+1.73 ps; after, +5.06 and +6.42 ps (the stage's extraction). The final database's sha1 begins
``040981521fd02b96309f``.

``make final-checks`` on it: all passed. Utilization 46.5%, SLVT 10.8%, clock tree SS 318.5 ps and 53.3 ps, FF
218.7 and 38.7 ps, central network +69.5 ps, spine 97.9% of 4,222 um on M6 and M7 with 45 of 45 nets on the rule,
scan shift through all 16 chains, four-state on 1.1's RTL, the views against the database (setup and hold 0.00
ps, clock to output within 0.91 ps), and release 1.0.2's bench on the 1.1 netlist with only the expected
differences.

Sign-off, 25 groups passed:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - ``equiv``, ``lvs``, ``drc``
     - Nothing failed under their rows; each failed only because its row still stood in ``signoff/pending``. The
       rows are removed.
   * - ``slack``
     - PASS: setup +13.6 ps (func, SS), hold +6.4 ps (FF, both modes)
   * - ``goals``
     - PASS: ``cells_added`` 415, ``cells_removed`` 0, ``cells_moved`` 0, 1,245 nets rerouted
   * - ``routing``
     - OPEN: 6 errors in three places, each between a net routed in the window and a held one: corner spacing on
       M2 (``_046679_``, held ``_046680_``), corner spacing on M3 (``_027747_``, held ``_028040_``), and end-of-line
       keep-out and spacing on M3 (``net380``, held ``_072741_``). The router checks shorts and spacing against the
       held special wires, but not these rules.
   * - ``rebuilt``
     - OPEN: the committed views are still 1.0.2's
   * - ``record``
     - not run with ``--record``
   * - Verdict
     - SIGNOFF FAIL: equiv, drc, lvs (rows to remove) and record; open: routing, rebuilt

Third build and the route's second pass
---------------------------------------

At ``c703672`` the three held nets that the second build's check named were routed again from the first round
(``route_also.txt``). The round routed 1,286 nets clean (18 min 39 s, 16.0 GB at 8 threads). Sign-off's
``routing`` on that final database (sha1 ``1eaf519f75e5``; ``signoff run signoff/heron_cec_eco.toml --only
routing,lvs,drc --out build/signoff/eco_layout``) found none of the six errors again, and one new one elsewhere:
corner spacing on M3 between the held ``_007652_`` and the routed ``eco_net__332_`` at (255.051, 86.867) um.
``lvs`` and ``drc`` passed. Routing every changed net again moves their wires, so each such build can leave new
errors of the kinds that the router does not check against held wires.

``eco-route-fix`` (``dc344d7``) therefore routes a second pass on the routed database: only the nets that
``eco/full_scale/route_fix.txt`` lists, here ``_007652_`` and ``eco_net__332_``, with every other wire held,
those of the first pass included (``route_window.py --only-listed``)::

    route window: 2 nets to route, 1 of them new
    route window: (234.5, 75.9) to (266.6, 98.6) um, 32.1 x 22.7 um of a 280.2 x 234.4 um die
    round 1: eco route: detailed route took 19 s
    round 1: eco route: 0 DRC markers, 0 changed nets without wires
    round 1: eco route: Maximum resident set size (kbytes): 2282112
    route copy: 2 nets copied, 64 shapes, 0 block vias copied

The first pass was not run again when ``--only-listed`` was added to ``route_window.py`` and
``HERON_ECO_WINDOW_ARGS`` to ``route_rounds.sh``: neither change touches the first pass, and its step stamp was
carried to the new key. A build from a clean checkout runs the first pass again. Closure then swapped the same
new flop to RVT (before: SS setup +5.06 ps, FF hold +1.70 ps; after: +5.06 and +6.42 ps, the stage's
extraction). The final database's sha1 begins ``307abef7907971fd286c``; ``make views`` wrote the 1.1 views from
it and ``make views-commit`` committed them (``6b5e066``).

Recorded sign-off
-----------------

``signoff run signoff/heron_cec_eco.toml -j 8 --record`` at ``6b5e066`` (the record committed at ``c2d56b7``),
with ``signoff/pending`` empty and the 1.1 views committed: SIGNOFF PASS, 30 groups passed (antenna, levels and
faults not applicable; the record written).

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - ``slack``
     - setup: func +13.3 ps at SS, +149.8 at TT, +224.8 at FF; shift +217.0 at SS. Hold: func +15.9 ps at SS,
       +15.0 at TT, +6.4 at FF; shift +6.4 at FF
   * - ``electrical``
     - no pin over 320 ps; worst 300.6 ps at SS (``_101495_/A``, a start cell)
   * - ``routing``, ``lvs``, ``drc``
     - 0 violations over 644,073 um; LVS clean (the SRAMs as LEF black boxes); 0 markers beyond a stock block's in
       140 of 696 windows
   * - ``equiv``, ``rtl``, ``gatesim``
     - the final netlist equals the patched resynthesis and the patched RTL; every bench run on it passed
   * - ``frozen``, ``goals``
     - ports, pins, pin order, outline, placement and clock tree kept (the 35 new flops under the tree's
       exception); ``cells_added`` 415 of at most 900, ``cells_moved`` 0, ``cells_removed`` 0; 1,246 nets routed
       again
   * - ``power``, ``ir``
     - 105.63 mW on the workload at TT; 0.79% drop
   * - ``mutants``, ``coverage``
     - 28 of 30 and 18 of 20 caught; 92.8% of lines and branches
   * - ``rebuilt``
     - the committed views equal the build's

``make final-checks`` on the same database, at ``6b5e066``: all passed (figures in the second build's section
above, unchanged: utilization 46.5%, SLVT 10.8%, clock tree SS 318.5 and 53.3 ps, FF 218.7 and 38.7 ps, central
network +69.5 ps, spine 97.9% on M6 and M7, scan chains 3 to 6 at 1,073, 1,058, 1,060 and 1,056 flops, four-state,
views, and release 1.0.2's bench with only the expected differences).

Four-state run on the gate netlist
----------------------------------

``make check-final-four-state-netlist`` (``eco/full_scale/four_state_netlist.mk``, added after the recorded
sign-off) runs 1.1's four-state bench in Icarus on the views netlist of the database at ``6b5e066`` (sha256
``21a8324bbffc12b9``), with cell models written from the kit's SS Liberty files by Yosys. It took 120 s of
simulation::

    four-state: ID: read 48450002
    four-state: 64 m_axis words by clk edge 2309, 1 with tuser, 1 with tlast
    four-state: 2338 clk edges checked, 2228 unknown samples on 1 of 14 ports
    four-state netlist: scan_out unknown after reset, expected
    FOUR-STATE NETLIST PASS

``scan_out`` was unknown from clk edge 17 on: the RTL ties it low, while the netlist drives it from each chain's last
flop, a datapath register without reset that the run never loads with known data. The port is listed with that
reason in ``four_state_netlist_expected.txt``; any other unknown port, or a listed port that stays known, fails the
run. The self-test, with the D pin of ``u_regs.s_axil_bvalid`` tied to its own QN, failed on ``s_axil_bvalid`` as it
must. Neither run is part of the recorded sign-off run's ``make final-checks``, which came before.

Interface: when a write is in flight
------------------------------------

The interface counted a write as in flight only once both its halves were accepted; the register block counts it
from the first, and answers SLVERR at a core register when a core reset starts in between, even if the other half
comes after the reset has ended. The interface now states the register block's rule (no RTL change), and
``tb.patch`` adds a step to ``test=reset``: a ``CLEAR`` write whose address alone, then whose data alone, was taken
four cycles before a 16-cycle core reset, the other half 40 register-clock cycles later, must answer SLVERR. In
``build/eco/src`` the bench's reset test passed (8 min 48 s with its build); on a copy of the patched RTL that sets
``write_reset_seen`` only with both halves held, it failed with both errors (``CLEAR write with its address alone
taken before rst_n: response 0, expected 2``, and the same for the data). The recorded sign-off at ``6b5e066`` ran
the bench before this step.

Clean-checkout rebuild
----------------------

This first attempt is described as it was left; the release itself was made in the same clone at ``19d4b75``
(``release_1_1.rst``), after a fix to the ECO steps' keys that this run brought to light.

``make signoff NUM_CORES=8`` in a fresh clone of ``4d23802``, with its build folder elsewhere under ``/var/cache``,
was started for release 1.1 and stopped with the session, during its first sign-off run. Every database compared
was byte-equal to the signed-off build's:

.. list-table::
   :header-rows: 1

   * - Database
     - sha1, clean checkout and signed-off build
   * - release 1.0.2's ECO-stage output, the ECO's start
     - ``a88a2e1439099e1cb3b9`` (the release's)
   * - ``eco-netlist``, ``eco-place``
     - ``fda201e32f16cb04``, ``8be092dd91dc6e59``
   * - ``eco-route`` (first pass), ``eco-route-fix`` (second pass)
     - ``0cbe4905c64b3b48``, ``f16891688e16d7db``
   * - ``eco-close``
     - ``b71a914f9222e195``
   * - ``eco-final``, the final database
     - ``307abef7907971fd286c`` (the signed-off one)
   * - ``make views``
     - LEF and the three Liberty views byte-equal to the committed ones

So the first pass, which the signed-off build had not run again after ``--only-listed`` was added, gives the same
wires from a clean checkout, and ``route_fix.txt`` names the right nets. The build was stopped during release
1.0.2's sign-off run (its first groups had passed); the final checks, both sign-off runs and ``signoff run
--release`` did not finish.

What is next
------------

- Release 1.1 was made at ``19d4b75`` (``release_1_1.rst``). The weaknesses that stay open are in the README.

First build's next steps, as written then:

- ``route_window.py`` now also routes again every held net whose M1 or M2 wire crosses a new cell (434 nets on
  the final placement, 1,101 nets in a window of 215.8 x 165.8 um), and holds the patches (``8b45c62``). Neither
  change has been routed to the end.
- The router does not check every rule between a routed net and a special wire, so holding every other net as
  special leaves spacing errors next to the held wires. A window whose nets near the change stay regular, and only
  the far ones special, would let the router see and repair them; this has not been tried.
- The cause of the 36 registers' difference in ``equiv`` is not found.
- Sign-off's other mutant draws left new-logic survivors (a +63 mantissa never counted) that need a better test.

Mutants on release 1.1's design
-------------------------------

Sign-off's own draw passed (28 of 30 over all modules, 18 of 20 in control logic, the same four survivors as
1.0.2); one of its mutants fell in the new module and was caught by ``test=full_scale``. Three more draws
(``--seed 2``, 3 and 4, ``--only mutants``) were run to reach more of the new logic:

- Draw 2 failed the bar with ten survivors. Each was applied by hand to a copy of the patched RTL. The bench now
  catches two (framing counters never cleared, and the tap buffer's last-bit write during a reset). The sequence
  store's port reset shows only from some power-up states and in the four-state run. The other six do not reach the
  ports in any cycle of any test (redundant terms, reads that no consumer uses, or tags that are equal anyway).
- Draw 3 failed the bar. Its survivors included the new logic's ``value == 7'h3f`` stuck at 0 (a +63 mantissa never
  counted), a write-response range in ``u_regs``, the store arm of ``s_axil_bresp`` and bit 6 of the framing
  counters. The bench now drives windows whose only limit mantissa is +63 or -64 at each of the eight positions
  (176 windows), every register address during a core reset, store accesses after an error response, and each
  framing counter past 63; each check fails on its mutant applied by hand. Two survivors (``!idft_busy`` in
  ``pipeline_idle`` and ``publish`` set in reset) do not show at the ports. Run again with this bench, draw 3 passed
  both bars, with four survivors left (a sine-table bit, an SRAM read bit, a tracker sum bit and the tap buffer's
  ``word_starts_bank`` condition). Sign-off's own draw still passes with the same four survivors as before.
- Draw 4 passed.

While writing those tests, a register reset at offset 0 of a sequence-store write was found to rewrite sequence
word 0, in the start RTL and 1.1's, where the interface keeps the store's contents. The check is kept in
``eco/full_scale/tb_word0_check.patch``, outside ``tb.patch`` so that the bench still passes, and
``eco-known-miss`` shows it failing in ``test=reset``; the RTL is not fixed. The same work found that the register
block answers SLVERR to a write whose address alone was taken before a core reset, where the interface gives OKAY
(README, known weaknesses).

