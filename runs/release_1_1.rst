Release 1.1
===========

Release 1.1 is commit ``19d4b75``: the ``FULL_SCALE`` register (0x034) and ID 0x4845_0002, as a functional ECO on
release 1.0.2's signed-off routed database (``eco_full_scale.rst``). Its layout, its views and every figure below
equal those of the ECO build signed off at ``6b5e066``; the release adds the run from a clean checkout.

Clean checkout
--------------

The release ran in a fresh clone of the repository, with its ``build`` link to a folder of its own under
``/var/cache``, not the working build folder. That clone was made at ``4d23802`` and built from an empty folder:
release 1.0.2's whole flow at 8 threads (synthesis to the ECO stage), then the ECO steps. Every database was
byte-equal to the signed-off build's (``eco_full_scale.rst``, clean-checkout rebuild). The clone was then moved on
to ``19d4b75``; between the two commits only documents and ``eco/full_scale/eco.mk`` changed, so release 1.0.2's
stage keys, and with them its stages, stayed as built, and the ECO steps were built again under their new keys.

Two faults in the make files showed on the way:

- The first ``make signoff`` in the clone (at ``4d23802``) took the ECO netlist step's key from the sha1 of its
  start database. On a clean checkout that database does not exist when make first reads ``eco.mk``, so the key
  was empty; the final checks' make, started beside the first sign-off run after the database was built, took the
  real key and began to build every ECO step again, under the running sign-off (the netlist step was rebuilt, the
  placement's stamp removed). The run was stopped with the session. ``19d4b75`` keys the ECO steps on the flow's
  own key for the ECO stage (``ECO_KEY`` in ``flow/Makefile``), which make knows from the committed files, and
  makes the netlist step wait for that stage. In the working build folder the ECO stamps were renamed to the new
  keys once the release clone had rebuilt every ECO database byte-equal under them.
- ``make -n signoff`` in the clone at ``19d4b75`` started both sign-off runs: GNU make runs a recipe line that
  holds ``$(MAKE)`` even under ``-n``, and the ``signoff`` recipe is one shell line that calls the final checks'
  make and both ``signoff run`` commands. The first (``signoff/heron_cec.toml --record``) ended in SIGNOFF PASS
  and left ``runs/signoff.csv`` unchanged; the second was stopped. Neither counts for the release. ``bf8b12a``,
  after the release, calls that make by name; with a stand-in ``signoff`` command on ``PATH``, ``make -n signoff``
  ran it twice before the change and only prints it after.

make signoff
------------

``make signoff NUM_CORES=8`` in the clone at ``19d4b75`` (a clean tree), 20:33 to 22:07, 1 h 33 min, with the
``--release`` run below beside it from 21:12 on:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - What it gave
   * - ``eco-netlist``, ``eco-place``
     - 2 and 5 min
     - 390 new cells; 25 hold buffers on 70 new scan links; no start cell moved; 512 fill and decap cells gave way,
       444 new ones in the spans left free
   * - ``eco-route`` (first pass)
     - 13 min 43 s wall, 15.9 GB peak, 8 threads
     - 1,286 nets in one round (415 new cells, 613 held nets that cross or come near a new cell, 3 from
       ``route_also.txt``), window 215.8 x 159.6 um; 0 markers
   * - ``eco-route-fix`` (second pass)
     - about 1 min
     - the 2 nets of ``route_fix.txt``, 0 markers
   * - ``eco-close``
     - 4 min
     - before repair: setup +5.06 ps at SS, hold +1.70 ps at FF on the stage's extraction; one cell swapped to RVT;
       after: +5.06 ps and +6.42 ps, no slew over 320 ps, no marker
   * - ``eco-final``, ``views``
     - 7 and 4 min
     - final database ``307abef7907971fd286c``, views written
   * - ``signoff run signoff/heron_cec.toml -j 8 --record`` (release 1.0.2) and ``make final-checks`` beside it
     - 26 min
     - ``SIGNOFF PASS heron_cec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``;
       ``final checks: all passed``
   * - ``signoff run signoff/heron_cec_eco.toml -j 8 --record``
     - 29 min
     - ``SIGNOFF PASS heron_cec_eco: 30 passed; not applicable: antenna, levels, faults, record``
   * - Whole run
     - ``make signoff exit 0``
     - ``runs/signoff.csv`` unchanged, so the tree stayed clean

Release 1.0.2's configuration has no ``[[rebuilt]]`` view, since the committed views are 1.1's; its own are at
``66d70f4``. With ``--record``, sign-off writes the figures and marks ``record`` not applicable.

Every ECO database came out byte-equal to the signed-off build's, under the new keys:

.. list-table::
   :header-rows: 1

   * - Database
     - sha1, release clone and signed-off build
   * - ``eco-netlist``, ``eco-place``
     - ``fda201e32f16``, ``8be092dd91dc``
   * - ``eco-route``, ``eco-route-fix``
     - ``0cbe4905c64b``, ``f16891688e16``
   * - ``eco-close``
     - ``b71a914f9222``
   * - ``eco-final``
     - ``307abef7907971fd286c``

The final checks on that database:

::

    clock tree: latest 318.5 ps at u_grid.g_macro[3].u_sram.read_data[35]$_DFFE_PP_/CLK      (SS, skew 53.3 ps)
    clock tree: latest 218.7 ps at u_tap_buffer.fifo_data[3][4]$_DFFE_PP_/CLK                 (FF, skew 38.7 ps)
    FIGURE central_network_slack_to_ps 69.5
    PASS scan chain 3: 1073 flops, domain clk, ends at scan_out[3]      (chains 4 to 6: 1058, 1060, 1056)
    spine: 45 nets, 4134 um on M6-M7 and 88 um below (97.9% above), 10.3 um below farther than 2 um from a pin, longest 1.2 um on M5
    spine: 45 of 45 nets carry a rule spacing M6 0.064 um, M7 0.064 um
    four-state: 2338 clk edges checked, 0 unknown samples on 0 of 14 ports
    four-state netlist: 2338 clk edges checked, 1 of 14 ports unknown after reset, 1 listed in eco/full_scale/four_state_netlist_expected.txt
    PASS liberty SS setup and hold: 852 arcs compared, 0 differ, largest difference 0.00 ps
    PASS liberty SS clock to output: 250 arcs compared, 0 differ, largest difference 0.91 ps
    PASS views: LEF, Liberty at SS, TT, FF, GDS and netlist agree with the final database
    final checks: all passed

signoff run --release
---------------------

``signoff run signoff/heron_cec_eco.toml -j 4 --release --out build/signoff/release_eco`` in the same clone at
``19d4b75``, once the views were written, 21:12 to 22:03 (51 min, beside ``make signoff``):

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 225 s
    PASS  bench        15 of 15 items passed, 1153 s
    PASS  mutants      2 of 2 items passed, 3000 s
    PASS  drc          3 of 3 items passed, 3054 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS heron_cec_eco: 31 passed; not applicable: antenna, levels, faults

Its bench is 1.1's with the in-flight step of ``test=reset`` (``f9a5c87``), which the recorded sign-off at
``6b5e066`` had not run; sign-off's own mutant draw on the patched design caught the same share as before.

.. list-table::
   :header-rows: 1

   * - Figure (``--release`` run at ``19d4b75``)
     - Release 1.1
     - Release 1.0.2 (``66d70f4``)
   * - Setup at SS, ``func``; at TT and FF
     - +13.3 ps; +149.8 and +224.8 ps
     - +14.1 ps; +149.0 and +225.7 ps
   * - Setup at SS, ``shift``
     - +217.0 ps
     - +213.0 ps
   * - Hold at FF, both modes; at TT and SS (``func``)
     - +6.4 ps; +15.0 and +15.9 ps
     - +6.4 ps; +15.2 and +18.3 ps
   * - Worst slew at SS
     - 300.6 ps
     - 300.6 ps
   * - ECO: cells added, moved, removed, resized; nets routed again
     - 415, 0, 0, 0; 1,246
     - no ECO
   * - Placed cells, utilization
     - 93,951, 46.5%
     - 93,536, 46.4%
   * - Wire, vias
     - 644,073 um, 973,733
     - 639,770 um, 962,323
   * - Routing, DRC, LVS
     - 0 violations; 0 beyond a stock block's markers (140 of 696 windows); clean
     - the same
   * - Static drop
     - 0.79%
     - 0.78%
   * - Power on the workload at TT (SRAMs, clock)
     - 105.63 mW (51.1 mW, 13.9 mW)
     - 105.52 mW (51.1 mW, 13.9 mW)
   * - Mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Coverage (lines, branches)
     - 92.8%, 92.8%
     - 92.7%

What was not run
----------------

- ``signoff run --release`` on release 1.0.2's configuration was not run at ``19d4b75``; ``make signoff`` signed it
  off with ``--record`` (above), and its release stands at ``66d70f4``.
- Release 1.0.2's stages in the release clone were built at ``4d23802`` under the keys that ``19d4b75`` still
  gives, not again at ``19d4b75``.
- Every build compared ran on hosts with one fingerprint (``build/flow/host.log``).

CI
--

``.ci/run`` in a fresh clone of ``bf8b12a`` with an empty HOME, nothing else running, passed in 1,113 s (18.5
min), 3,861 s of CPU at 366%. The same steps at ``c2d56b7`` took 741 s and 2,656 s of CPU. The host was slower:
the single-threaded synthesis took 283 s of CPU there, against 194 s in the release clone's build at ``4d23802``.
The flow from synthesis to placement, 14.5 min of it, is the run's longest path.
