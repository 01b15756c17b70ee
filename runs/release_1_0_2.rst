Release 1.0.2
=============

Release 1.0.2 keeps 1.0.1's synthesis, floorplan, placement, clock tree and global route, and routes the 45 clock
spine nets (trunk, feed and tap nets) with a rule of twice the spacing on M6 and M7. The RTL, the constraints and
the tree are those of 1.0.1; only the route stage's key changes.

Why
---

In 1.0.1 the latest sink was grid SRAM 3's clock pin at 331.1 ps, 18.9 ps below the 350 ps limit, less than the
20.6 ps by which a rebuild of 1.0 on another host came out later than its release. Its feed,
``clock_macro_feed_3_net``, had 36.9 fF in the views' SPEF, 17.1 fF of it to neighbours, against 32.6 and 14.3 fF
in 1.0; with every spine net held on M6 and M7, more of them ran beside each other (``release_1_0_1.rst``). A rule
of twice the spacing keeps the next track on each side of a spine wire free. A wider wire was not an option: the
width table of M6 and M7 allows nothing between 0.032 and 0.16 um.

What the flow does now
----------------------

- ``flow/scripts/clock_spine.tcl``, in the detailed-route stage's ``PRE_DETAIL_ROUTE_TCL``, creates the rule
  ``heron_spine`` with ``create_ndr -width *1 -spacing $HERON_SPINE_SPACING`` (``M6:M7 *2``, so 0.064 um on both
  layers) and assigns it to each spine net before it writes the nets' guides. The setting is in the ``Clock spine``
  section of ``flow/config.mk``, which the route key covers.
- ``flow/scripts/check_spine.py`` fails a spine net whose non-default rule is missing or spaces a named layer less
  than the setting asks. ``make check-spine-selftest`` takes the rule off the damaged net as well, and expects the
  check to fail on the net's layers and on its rule.

Trial
-----

Before the full route, the rule was tried on the spine nets alone: a copy of the clock-tree database (``4_cts.odb``
of the rebuild in ``rebuild_1_0_1.rst``) with every other signal net removed, a global route of the 45 nets, the
stage script, and ``detailed_route -droute_end_iter 5`` at 4 threads (20 min, 16.3 GB peak). The router met the
rule with 483, 2, 9 and then 0 violations. As in the trials of ``spine_1_0_1.rst``, two feeds routed alone kept a
leg on M4 (``clock_feed_3`` 42 um, ``clock_feed_17`` 88 um), and the check failed them; every net carried the rule.
A copy with ``clock_macro_feed_2_net`` lowered to M5 and its rule taken off failed on both counts.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - What it showed
   * - Synthesis to global route
     - the databases of the rebuild of 1.0.1 on the second machine (``rebuild_1_0_1.rst``), copied to this build's
       folder under the same keys (synth ``7b088aeed84b7bcd`` to global route ``178211fb4ea5ffd1``), each equal to
       the release build's
     - as 1.0.1
   * - Detailed route, fill, final database
     - ``make -C flow final NUM_CORES=8`` at ``baff45f`` (route key ``e56bc6a91e13e307``, final key
       ``55f8e0eae60b1713``), alone on the machine but for light checks: 1 h 22 min, 40.6 GB peak
     - ``spine: rule heron_spine on 45 nets, spacing M6 0.064 um, M7 0.064 um``; router markers 27,258, 3,582,
       2,420, 68, 10, 10, then 0 after the seventh iteration (1.0.1: 27,110, 3,592, 2,420, 73, 12, 12, 0);
       643,037 um and 962,323 vias by the router's count
   * - ECO
     - ``make views NUM_CORES=8`` at ``8e6e5c1`` (ECO key ``7ad5bf1ae6237a4c``)
     - before repair +5.04 ps of setup at SS and +6.42 ps of hold at FF on the stage's own extraction;
       ``eco: unchanged, no cell repaired and no marker left by the flow``
   * - Views
     - the same run; committed at ``627cafa``, their headers naming the final and ECO stage keys
     - check-views passes in the final checks below

The spine on the final database (``make check-spine``):

::

    spine: 45 nets, 4134 um on M6-M7 and 88 um below (97.9% above), 10.3 um below farther than 2 um from a pin, longest 1.2 um on M5
    spine: 45 of 45 nets carry a rule spacing M6 0.064 um, M7 0.064 um
    spine: PASS

Capacitance of the spine nets in the views' SPEF, 1.0.1 (the rebuild's views, equal to the release's) against
1.0.2, from ``python3 flow/scripts/spef_net_caps.py``:

::

    caps: 45 nets, 579.1 fF, 156.1 fF coupled, 423.0 fF to ground      (1.0.1)
    caps: 45 nets, 524.4 fF, 87.5 fF coupled, 436.8 fF to ground       (1.0.2)
    caps: clock_macro_feed_3_net: 36.9 -> 28.8 fF, coupled 17.1 -> 6.1 fF, ground 19.8 -> 22.7 fF
    caps: clock_feed_10_net: 24.3 -> 18.4 fF, coupled 11.2 -> 3.8 fF, ground 13.2 -> 14.6 fF
    caps: clock_macro_feed_2_net: 34.5 -> 30.1 fF, coupled 13.8 -> 7.0 fF, ground 20.8 -> 23.1 fF

Coupling on the spine fell by 44%; capacitance to ground rose by 3%, since a wire with free tracks beside it sees
more of the layers above and below. The feed's resistance is unchanged (2,917 against 2,924 ohm).

Clock
-----

``make check-final-clock-tree`` on the views' extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - 1.0.2
     - 1.0.1
   * - SS, insertion and skew
     - 318.5 ps at ``u_grid.g_macro[3].u_sram.read_data[35]``, 53.3 ps (derated latest 334.4 ps)
     - 331.1 ps at grid SRAM 3's clock pin, 60.1 ps (derated latest 347.7 ps)
   * - FF, insertion and skew
     - 218.6 ps at ``u_tap_buffer.fifo_data[3][4]``, 38.7 ps
     - 237.8 ps, 52.7 ps

Grid SRAM 3's clock pin now comes at 301.7 ps at SS. Its path, read with ``report_checks -format
full_clock_expanded`` on the final database, the views' SPEF and the functional SDC at SS without derates: port and
first trunk buffer 39.0 ps, second trunk buffer 45.2, macro feed buffer 32.5, feed wire and first pad 73.4 (95.1 in
1.0.1), four more pads 79.8, macro clock buffer 29.0 and the pin's wire 2.9. The latest sink is now a register of
the SRAM 3 wrapper below ``clock_tap_0_1``: 39.0, 45.2, four balance pads 88.4, the tap buffer 22.4, three levels
of BUFx12 114.6 and the leaf wire 8.9, 318.5 ps. That leaves 31.5 ps below the limit at SS.

Sign-off
--------

``make signoff NUM_CORES=8`` in a clean clone of ``627cafa`` (the views commit), with ``build`` linked to the build
above, ran the final checks beside the sign-off command, beside the sign-off of 1.0.1 on the same machine
(``rebuild_1_0_1.rst``); it took 39 min:

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    ...
    PASS  drc          3 of 3 items passed, 2283 s
    PASS  mutants      2 of 2 items passed, 2321 s
    SIGNOFF PASS heron_cec: 29 passed; not applicable: frozen, antenna, levels, faults, record
    final checks: all passed

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.2 (``627cafa``)
     - 1.0.1 (``e3954f0``)
   * - Setup at SS, ``func``; at TT and FF
     - +14.1 ps (``m_axis_tready`` to ``u_tap_buffer.fifo_data[2][36]``); +149.0 and +225.7 ps
     - +19.6 ps; +155.1 and +226.2 ps
   * - Setup at SS, ``shift``
     - +213.0 ps
     - +224.5 ps
   * - Hold at FF, both modes; at TT and SS (``func``)
     - +6.4 ps; +15.2 and +18.3 ps
     - +2.6 ps; +14.8 and +19.4 ps
   * - Worst slew at SS
     - 300.6 ps
     - 300.9 ps
   * - Clock insertion and skew at SS (``check_clock_tree.tcl``)
     - 318.5 ps, 53.3 ps (derated latest 334.4 ps)
     - 331.1 ps, 60.1 ps (derated latest 347.7 ps)
   * - Clock insertion and skew at FF
     - 218.6 ps, 38.7 ps
     - 237.8 ps, 52.7 ps
   * - Spine (``make check-spine``)
     - 4,134 um of 4,222 um on M6 and M7 (97.9%); 10.3 um of jogs, longest 1.2 um; 45 of 45 nets with the rule:
       PASS
     - 98.0%; 15.3 um of jogs, longest 3.7 um; no rule
   * - Central network
     - +69.8 ps
     - +68.9 ps
   * - Wire, vias (sign-off)
     - 639,770 um, 962,323
     - 639,758 um, 962,483
   * - Placed cells, utilization, SLVT
     - 93,536, 46.4%, 10,024 (10.7%)
     - 93,536, 46.4%, 10,027 (10.7%)
   * - Static drop, VDD and VSS
     - 0.66% and 0.78%
     - 0.66% and 0.78%
   * - Power on the workload at TT (SRAMs, clock)
     - 105.52 mW (51.1 mW, 13.9 mW)
     - 105.56 mW (51.1 mW, 13.9 mW)
   * - Leakage at TT and SS
     - 1.49 mW (sign-off), 1.46 mW and 2.56 mW (``make leakage``)
     - the same
   * - Views against the database
     - setup and hold 0.00 ps, clock to output within 0.91 ps, at SS, TT and FF
     - the same

Setup at SS lost 5.5 ps. Sign-off times the ports from the mean clock arrival at the registers, which came 8.3 ps
earlier (290.6 ps at SS against 298.9 ps in 1.0.1's sign-off). The worst setup path in both is a port path: from
``s_axis_tvalid`` into ``u_ingress`` in 1.0.1, from ``m_axis_tready`` into ``u_tap_buffer`` now. The capture
registers' own arrivals were not read, so how much of the loss each part of the tree took is not shown. Hold at FF
gained 3.8 ps on the same path as in 1.0.1, from ``u_grid.store_beat[3]`` into grid SRAM 3's write data
(``wd_in[131]``), whose clock pin now comes 29 ps earlier at SS.

Release
-------

Release 1.0.2 is commit ``66d70f4``, which adds ``runs/signoff.csv`` from the run above, a measuring script
(``flow/scripts/spef_net_caps.py``, read by no stage) and documents to ``627cafa``; no stage key changes. In two
clean checkouts of it, both with ``build`` linked to the build above, these ran side by side, beside the CI run
below, 42.5 min each:

- ``make signoff NUM_CORES=8``: ``SIGNOFF PASS heron_cec: 29 passed; not applicable: frozen, antenna, levels,
  faults, record`` and ``final checks: all passed``; ``runs/signoff.csv`` came out unchanged.
- ``signoff run signoff/heron_cec.toml -j 8 --release --out build/signoff/release``: ``SIGNOFF PASS heron_cec: 30
  passed; not applicable: frozen, antenna, levels, faults``.

The DRC deck ran on 140 of the die's 696 windows, as in 1.0.1. CI (``.ci/run`` in a fresh clone of ``66d70f4``
with an empty HOME) passed in 1,763 s, beside both runs.

``make -C flow routed-image NUM_CORES=4`` on the final database wrote ``heron_cec_routed.png``.
