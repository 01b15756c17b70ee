Rebuild of release 1.0
======================

Release 1.0 (``b7ee22a``) was built again with ``make signoff NUM_CORES=8`` in a fresh clone of ``b30110a`` (the
release with document commits only), with an empty build folder, on another machine of the same kind (15 cores,
47 GB, an AMD EPYC host with AVX2 and FMA; OpenROAD 26Q2, Yosys 0.69, signoff 1.6d). That run took 2 h 52 min and
ended in SIGNOFF FAIL on ``rebuilt`` alone. Its logs and database were read on that machine, and the figures below
are the ones read there; they are not in this repository. Everything else in this record was run on the machine
that holds the release build (``/var/cache`` build folder of the closing pass, second build).

The rebuild against the release
-------------------------------

Every stage key was the same (synth ``7b088aeed84b7bcd`` to route ``7fbcf1e977329fdf``), and so was synthesis
(81,189 cells, 26,442.6 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``closing_pass.rst``)
     - Rebuild
   * - Wire at global route
     - 793,614 um
     - 794,960 um
   * - Slew buffers at global route
     - 981
     - 960
   * - Hold buffers at the tree
     - 4,413 (read again from the release build's log)
     - 6,088
   * - Hold buffers at global route
     - 1,453
     - 784
   * - Router markers after the first iteration
     - 26,513, 0 after the fifth
     - 28,158, 0 after the seventh
   * - Detailed route
     - 1 h 24 min, 41.6 GB
     - 65 min, 41.0 GB
   * - ECO stage
     - 161 nets renamed; +8.25 ps at SS, +1.77 ps hold at FF
     - 171 nets renamed; +5.05 ps at SS, +5.47 ps hold at FF; nothing repaired
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL: 27 groups passed (setup +17.9 ps at SS, hold +5.5 ps at FF, 105.62 mW, 641,600 um), ``rebuilt``
       failed
   * - Clock tree at SS (``check_clock_tree.tcl``)
     - 327.9 ps insertion, 54.7 ps skew
     - 348.5 ps, 71.4 ps (derated latest 365.9 ps): 1.5 ps inside the limit
   * - Clock tree at FF
     - 227.0 ps, 41.6 ps
     - 246.4 ps, 59.1 ps

``rebuilt`` failed because each committed Liberty view differed from the rebuilt one in 1,284 to 1,349 entries, for
example the ``clk`` pin capacitance at FF (6.3089 against 6.0826 fF) and the ``clk`` insertion arcs (FF 219.41
against 239.06 ps, SS 309.51 against 330.67 ps). ``lock`` was not applicable there, since no lock folder stood beside
the clone.

The latest sink of the rebuild, ``u_grid.store_beat[107]``, is clocked through ``clock_trunk_1``, ``clock_feed_10``
(BUFx24), then ``clock_pad_6``, whose stage took 81.5 ps because it includes the feed wire, ``clock_pad_7``,
``clock_pad_82``, the ICG of ``u_grid.u_writer_gate`` and three BUFx12 levels. The feed net (from 96.7, 55.4 to
32.9, 138.5 um) was routed over 148 um with none of it on M6 or M7 (about 82 um on M3 and 59 um on M4), and
``clock_trunk_1``'s net (131 um) ran on M4 and M5. Of the 32 trunk, feed and tap nets, 2,100 of 2,502 um lay on M6
and M7. The global router's clock layer range is a preference, not a bound.

Where the builds part
---------------------

The first 20 characters of each stage database's sha1, as the flow's logs give them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release build
     - Rebuild
   * - ``1_synth`` to ``2_4_floorplan_pdn``
     - ``975f5f18019e5b8ae2f3`` ... ``a6822db14e86a61ea547``
     - the same five
   * - ``3_1_place_gp_skip_io``
     - ``aee833cc1961e3c3d90e``
     - ``c898113d1875c444cb2a``
   * - ``3_2_place_iop``
     - ``114a5abbb43d337023b4``
     - ``cc340e8d6394578c27ff``
   * - ``3_3_place_gp``
     - ``fbf37af4570c3a3ebded``
     - ``0cd657baaa50fefaa289``
   * - ``3_6_place_repair_timing``
     - ``030dd88d89bd3f0a5820``
     - ``3d94fdc3c3961f9a9294``
   * - ``4_1_cts``
     - ``61973ea47fd95375d586``
     - ``8930c735e94ced7d237b``
   * - ``5_1_grt``
     - ``1d6c2043d8d07f49b8e5``
     - ``03d2f9b8ded9ae038bc1``
   * - ``5_3_fillcell``
     - ``4edf9ef4b832ffadb7a5``
     - ``cee4d7b15a9053933dd3``

The floorplan and power grid (``2_4_floorplan_pdn``) are equal, and the first stage whose output differs is the
first global placement, ``3_1_place_gp_skip_io``: ``global_placement -skip_io -density 0.55`` on the equal
floorplan database, then the project's ``scan_stitch.tcl``. Every later stage follows from it.

That stage was run again on this machine from the release build's own ``2_floorplan.odb`` and ``2_floorplan.sdc``,
with the flow's ``do-3_1_place_gp_skip_io`` step and the committed configuration, each run in an empty folder:

.. list-table::
   :header-rows: 1

   * - Runs
     - Conditions
     - ``3_1_place_gp_skip_io.odb``
   * - 2
     - 8 threads, one after the other
     - ``aee833cc1961e3c3d90e`` both
   * - 4
     - 8 threads each, side by side (32 threads on 15 cores)
     - ``aee833cc1961e3c3d90e`` all four
   * - 2
     - 4 threads; 12 threads
     - ``aee833cc1961e3c3d90e`` both
   * - 1
     - 8 threads, address-space randomization off and the process pinned to cores 0 to 7
       (``setarch -R taskset -c 0-7``)
     - ``aee833cc1961e3c3d90e``

Nine runs gave the release's output, whatever the thread count, the load or the address layout. On this machine
the stage repeats exactly, and it does not depend on the thread count, so it is not a run-to-run effect and not a
thread-count effect. This record concluded that the rebuild's different output from an equal input came from its
host (AMD family 25 model 1 with the flags AVX2, FMA, SHA and VAES, OpenROAD's binary ``612d115f42d6b5f4``, libm
``210e35f5770639fc`` and glibc 2.41 here), and that ``scan_stitch.tcl`` ordered flops by database order and Tcl
sorts only, so that no cause in the project's own scripts was found.

That conclusion does not hold (``runs/rebuild_1_0_2.rst``). A build of 1.0.2 on a host with the fingerprint above
gave this rebuild's ``3_1_place_gp_skip_io`` (``c898113d1875c444cb2a``) and its placement databases through
``3_6_place_repair_timing`` byte for byte, so the host was not the cause. The cause is in ``scan_stitch.tcl``: it
sorted the tie nets of ``scan_out`` by their handles, whose text orders them by memory address, so the order in
which it removed the tie cells, and with it the free object ids that later stages take, followed the lengths of
the environment and of the build folder's path.
Every run above was started the same way from the same folders, which is why all nine agreed. In the first
placement step the two outputs hold the same instances, nets, connections and locations; only the databases' free
lists differ.

From this record on, each flow stage writes the host it ran on to ``build/flow/host.log`` (CPU model, family,
model, a hash of the CPU flags, core count, thread count, and sha256 of the OpenROAD and Yosys binaries and of libm),
and ``make -C flow stage-hashes`` lists each stage database's sha1 as above, so that the next comparison can tell
host from input.

The clock spine check on the release
------------------------------------

``flow/scripts/check_spine.py`` (``make check-spine``, with the limits of ``spine_1_0_1.rst``) on the release
build's ``6_final.odb`` failed, as it should, on 6 of its 45 trunk, feed and tap nets:

::

    FAIL spine.layers: clock_trunk_1 (from clock_trunk_1): a 50.5 um wire on M5 away from its pins (limit 5); 50.9 um below M6 away from its pins, 38.6% of its wire (limit 10%) ...
    FAIL spine.layers: clock_macro_feed_4 (from clock_macro_feed_4): 9.1 um below M6 away from its pins, 14.5% of its wire (limit 10%) ...
    FAIL spine.layers: clock_macro_feed_5 (from clock_macro_feed_5): a 5.1 um wire on M5 away from its pins (limit 5) ...
    FAIL spine.layers: clock_macro_feed_6 (from clock_macro_feed_6): a 43.8 um wire on M5 away from its pins (limit 5); 64.2 um below M6 away from its pins, 41.1% of its wire (limit 10%) ...
    FAIL spine.layers: clock_macro_feed_8 (from clock_macro_feed_8): a 48.7 um wire on M5 away from its pins (limit 5); 74.2 um below M6 away from its pins, 44.5% of its wire (limit 10%) ...
    FAIL spine.layers: clock_macro_feed_9 (from clock_macro_feed_9): a 121.1 um wire on M5 away from its pins (limit 5); 120.1 um below M6 away from its pins, 56.6% of its wire (limit 10%) ...
    spine: 45 nets, 3822 um on M6-M7 and 401 um below (90.5% above), 325.6 um below farther than 2 um from a pin, longest 121.1 um on M5
    spine: FAIL, 6 of 45 nets

So the release itself did not hold its spine on M6 and M7 either: the global router left up to 122 um of some
macro feeds on M5. The rebuild's database is not on this machine, so the check was not run on it.
