Runs
====

One row per run of the layout flow or the sign-off command that decided something. Slack is at SS in mode
``func`` with 5% derates and the clock uncertainty; WNS and TNS are setup, hold is the worst hold slack. Each run
has a record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First placement
     - ``66de3d6`` with a local tap-network fix
     - global placement, pins placed
     - -323.6
     - -99.8
     - -4.2
     - not read
     - not run
     - 28,654 (57% of a 246 x 205 um core)
     - ``first_placement.rst``
   * - Placement at 889 ps
     - ``cb66f77``
     - detailed placement
     - +7.9
     - 0
     - -7.5 (FF, ideal clocks)
     - not read
     - not run
     - 28,516 (44.1% of a 278.5 x 232.2 um core)
     - ``placement_889.rst``
   * - First clock tree
     - ``6cfc5c7``
     - clock tree
     - +1.3
     - 0
     - +9.6 (FF)
     - not read
     - not run
     - 29,753 (46.0%)
     - ``clock_tree_first.rst``
   * - First global route
     - ``6cfc5c7``
     - global route
     - +12.0
     - 0
     - +10.6 (FF)
     - 0 on M2 to M7
     - not run
     - 29,788 (46.1%)
     - ``global_route_first.rst``
   * - Frozen outline, placement
     - ``298bb88``
     - detailed placement
     - +3.6
     - 0
     - -5.6 (FF, ideal clocks)
     - not read
     - not run
     - 28,443 (44.8% of a 275.8 x 230.0 um core)
     - ``freeze_pass.rst``
   * - Frozen outline, clock tree
     - ``298bb88``
     - clock tree
     - +0.4
     - 0
     - +14.3 (FF)
     - not read
     - not run
     - 29,596 (46.6%)
     - ``freeze_pass.rst``
   * - Frozen outline, global route
     - ``298bb88``
     - global route
     - +3.2
     - 0
     - +11.3 (FF)
     - 0 on M2 to M7
     - not run
     - 29,613 (46.7%)
     - ``freeze_pass.rst``
   * - Clock tree with a placed trunk
     - ``a6b25fc``
     - clock tree
     - -8.6
     - -0.2
     - +11.3 (FF)
     - not read
     - not run
     - 29,326 (46.2%)
     - ``clock_tree_trunk.rst``
   * - Frozen outline, routed and signed off
     - ``298bb88`` (sign-off ``248793f``)
     - final database, GDS, whole sign-off run
     - +8.4 (extracted)
     - 0
     - -6.4 (FF, one endpoint)
     - 0 on M2 to M7
     - 0 beyond stock; 3 router markers
     - 29,613 (46.7%)
     - ``freeze_pass.rst``
   * - First routed-database ECO
     - ``4dcdfe5``
     - repair and legalization; detailed route stopped
     - +11.7 before repair
     - 
     - -7.8 before repair
     - not read
     - 1,103,562 router markers at 30%, stopped
     - 
     - ``eco_first.rst``
   * - Incremental ECO on the pass of ``298bb88``
     - ``861f013`` with the ECO's changes
     - repair, legalization and global route; detailed route stopped at 27 GB
     - +11.7 before repair
     - 
     - -7.8 before repair
     - 0
     - 0 at 10% of the first iteration, stopped
     - 
     - ``eco_incremental.rst``
   * - Closing clock tree, clock-tree stage
     - ``34cfc6a``
     - clock tree
     - -10.2 (budgets read again)
     - -0.1
     - +13.5 (FF)
     - not read
     - not run
     - 29,240 (46.1%)
     - ``clock_tree_closing.rst``
   * - Closing pass, first build
     - ``34cfc6a`` (ECO and views at ``190c643``)
     - final database, ECO; sign-off run cut off when the machine was replaced
     - +16.1 (ECO extraction, 25 nets without wires)
     - 0
     - +1.8 (FF)
     - 0 on M2 to M7
     - 0 router markers; LVS 25 open nets
     - 29,459 (46.4%)
     - ``closing_pass.rst``
   * - Closing pass, second build: ``make signoff``
     - ``6ff70ac`` (ECO, views and sign-off at ``c0cc6b0``)
     - final database, ECO, views, final checks, whole sign-off run: SIGNOFF PASS
     - +18.3 (sign-off)
     - 0
     - +1.8 (FF)
     - 0 on M2 to M7
     - 0 router markers, 0 beyond a stock block's
     - 29,459 (46.4%)
     - ``closing_pass.rst``
   * - Release 1.0: ``make signoff`` and ``signoff run --release``
     - ``b7ee22a``
     - same database as the closing pass: SIGNOFF PASS in both
     - +18.3 (sign-off)
     - 0
     - +1.8 (FF)
     - 0 on M2 to M7
     - 0 router markers, 0 beyond a stock block's
     - 29,459 (46.4%)
     - ``closing_pass.rst``
   * - Rebuild of 1.0 on another host: ``make signoff``
     - ``b30110a``
     - whole build and sign-off run from an empty build folder: SIGNOFF FAIL on ``rebuilt``
     - +17.9 (sign-off)
     - 0
     - +5.5 (FF)
     - 0 on M2 to M7
     - 0 router markers
     - not read
     - ``rebuild_1_0.rst``
   * - Spine guides, 45 nets routed alone (five trials)
     - ``8f81e34`` (working tree)
     - detailed route of the spine nets alone on the release's global route
     - not timed
     - not timed
     - not timed
     - not read
     - 0 router markers in each
     - not read
     - ``spine_1_0_1.rst``
   * - 1.0.1 build
     - ``8f81e34`` (ECO and views at ``9c84c3b``)
     - clock tree to final database, ECO, views
     - +5.87 (ECO extraction)
     - 0
     - +2.56 (FF, ECO extraction)
     - 0 on M2 to M7
     - 0 router markers
     - 29,459 (46.4%)
     - ``release_1_0_1.rst``
   * - 1.0.1: ``make signoff``
     - ``e3954f0``
     - final checks and whole sign-off run: SIGNOFF PASS
     - +19.6 (sign-off)
     - 0
     - +2.6 (FF)
     - 0 on M2 to M7
     - 0 router markers, 0 beyond a stock block's
     - 29,459 (46.4%)
     - ``release_1_0_1.rst``
   * - Release 1.0.1: ``make signoff`` and ``signoff run --release``
     - ``3bbc71f``
     - same database as the 1.0.1 build: SIGNOFF PASS in both
     - +19.6 (sign-off)
     - 0
     - +2.6 (FF)
     - 0 on M2 to M7
     - 0 router markers, 0 beyond a stock block's
     - 29,459 (46.4%)
     - ``release_1_0_1.rst``
   * - 1.0.1 second build
     - ``8f81e34``, another checkout, empty build folder
     - synthesis to final database: every stage database byte-equal to the first build's but global route (same
       content)
     - not timed
     - not timed
     - not timed
     - 0 on M2 to M7
     - 0 router markers
     - 29,459 (46.4%)
     - ``release_1_0_1.rst``
   * - 1.0.1 rebuild on a second machine
     - ``9e58a22`` (release inputs), fresh clone, empty build folder
     - ``make signoff NUM_CORES=8`` to the views, stopped at its sign-off run: every stage database byte-equal to
       the release build's but global route (same routing); views equal but for the header line, so ``rebuilt``
       failed on the LEF's header
     - +5.87 (ECO extraction)
     - 0
     - +2.56 (FF, ECO extraction)
     - 0 on M2 to M7
     - 0 router markers
     - 29,459 (46.4%)
     - ``rebuild_1_0_1.rst``
   * - Release 1.0.1 on the second machine: ``make signoff``
     - ``3bbc71f``, clean clone, ``build`` linked to the rebuild above, views written again
     - final checks and whole sign-off run: SIGNOFF PASS, ``rebuilt`` passing, ``runs/signoff.csv`` unchanged
     - +19.6 (sign-off)
     - 0
     - +2.6 (FF)
     - 0 on M2 to M7
     - 0 router markers, 0 beyond a stock block's
     - 29,459 (46.4%)
     - ``rebuild_1_0_1.rst``
   * - Spine spacing trial
     - ``baff45f``, a copy of the tree database with only the 45 spine nets
     - detailed route of the spine nets alone with the rule: 0 violations after four iterations; two feeds kept a leg
       on M4, as in the earlier trials
     - not timed
     - not timed
     - not timed
     - not read
     - 0 router markers
     - not read
     - ``release_1_0_2.rst``
   * - 1.0.2 build
     - ``baff45f`` (ECO and views at ``8e6e5c1``)
     - detailed route to final database, ECO, views, on 1.0.1's global route
     - +5.04 (ECO extraction)
     - 0
     - +6.42 (FF, ECO extraction)
     - 0 on M2 to M7
     - 0 router markers
     - 29,459 (46.4%)
     - ``release_1_0_2.rst``
   * - 1.0.2: ``make signoff``
     - ``627cafa``
     - final checks and whole sign-off run: SIGNOFF PASS
     - +14.1 (sign-off)
     - 0
     - +6.4 (FF)
     - 0 on M2 to M7
     - 0 router markers, 0 beyond a stock block's
     - 29,459 (46.4%)
     - ``release_1_0_2.rst``
   * - Release 1.0.2: ``make signoff`` and ``signoff run --release``
     - ``66d70f4``
     - same database as the 1.0.2 build: SIGNOFF PASS in both
     - +14.1 (sign-off)
     - 0
     - +6.4 (FF)
     - 0 on M2 to M7
     - 0 router markers, 0 beyond a stock block's
     - 29,459 (46.4%)
     - ``release_1_0_2.rst``
   * - First placement step under eleven start conditions, before and after the tie-cell order fix
     - ``81e4716`` and ``9b18261``
     - ``3_1_place_gp_skip_io`` alone: before, five of ten changed conditions gave ``c898113d``; after, all eleven
       gave the release's ``aee833cc``
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
     - ``rebuild_1_0_2.rst``
   * - Rebuild of 1.0.2 started elsewhere: ``make signoff``
     - ``9b18261``
     - whole flow, views, final checks and sign-off: SIGNOFF PASS, ``rebuilt`` passing; every stage database equal
       to the release build's but the global-route file
     - +14.1 (sign-off)
     - 0
     - +6.4 (FF)
     - 0 on M2 to M7
     - 0 router markers, 0 beyond a stock block's
     - 29,459 (46.4%)
     - ``rebuild_1_0_2.rst``
   * - Release 1.1 ECO, first whole build: ``eco.mk`` steps and ``signoff run signoff/heron_cec_eco.toml``
     - ``37b404e`` to ``d7c2276``
     - placement, window route (3 rounds), closure, final database, views; sign-off FAIL on ``lvs`` (27 shorts),
       ``equiv`` (36 registers) and ``frozen`` (two exception patterns)
     - +6.39 (the stage's extraction)
     - 0
     - +4.60 (FF, the stage's extraction)
     - 0 in the window
     - 0 router markers; 27 LVS shorts
     - 46.5% utilization
     - ``eco_full_scale.rst``
   * - Release 1.1 ECO, second build: ``eco.mk`` steps, ``make final-checks`` and ``signoff run
       signoff/heron_cec_eco.toml`` without ``--record``
     - ``a7577e9``, ``8441d0c``
     - hook-up reading ``engine[2]``, window route of 1,283 nets in one round (20.8 min, 16.0 GB), one swap;
       final checks all pass; sign-off: 25 groups passed, ``equiv``, ``lvs`` and ``drc`` clean, ``routing`` 6
       errors between routed and held wires
     - +13.6 (sign-off)
     - 0
     - +6.4 (FF, sign-off)
     - 0 in the window
     - 0 router markers; 6 in sign-off's ``routing``; 0 LVS shorts
     - 46.5% utilization
     - ``eco_full_scale.rst``
   * - Release 1.1 ECO, third build: ``route_also.txt``'s three nets routed again; ``signoff run --only
       routing,lvs,drc --out build/signoff/eco_layout``
     - ``c703672``
     - window route of 1,286 nets in one round (18.7 min, 16.0 GB); ``lvs`` and ``drc`` pass, ``routing`` 1 corner
       spacing error on M3 between a held and a routed net, elsewhere
     - +5.06 (the stage's extraction)
     - 0
     - +6.42 (FF, the stage's extraction)
     - 0 in the window
     - 0 router markers; 1 in sign-off's ``routing``
     - 46.5% utilization
     - ``eco_full_scale.rst``
   * - Release 1.1 ECO with the route's second pass: ``eco-route-fix``, ``make final-checks``, ``signoff run
       signoff/heron_cec_eco.toml -j 8 --record``
     - ``6b5e066`` (record at ``c2d56b7``)
     - 2 nets routed again in a 32 x 23 um window (20 s); final checks all pass; SIGNOFF PASS, 30 groups
     - +13.3 (sign-off)
     - 0
     - +6.4 (FF, sign-off)
     - 0 on M2 to M7
     - 0 router markers, 0 beyond a stock block's, LVS clean
     - 93,951 cells (46.5%)
     - ``eco_full_scale.rst``
   * - Release 1.1: ``make signoff`` and ``signoff run signoff/heron_cec_eco.toml --release``
     - ``19d4b75``, clean checkout
     - ECO steps built again under their new keys (route 13.7 min, 15.9 GB at 8 threads), every ECO database equal
       to the signed-off build's; final checks all pass; SIGNOFF PASS for 1.0.2's configuration (28 groups) and the
       ECO's (30), then ``--release``: SIGNOFF PASS, 31 groups
     - +13.3 (sign-off)
     - 0
     - +6.4 (FF, sign-off)
     - 0 on M2 to M7
     - 0 router markers, 0 beyond a stock block's, LVS clean
     - 93,951 cells (46.5%)
     - ``release_1_1.rst``
   * - Release 1.2 ECO, first build: ``eco2-final`` with a 10 um route window; ``signoff run --only
       logic,layout,decks,timing,goals --out build/signoff/eco2_layout``
     - ``b4dc59c``
     - 2 cells on fill; window route of 12 nets in one round (1.4 min, 5.5 GB); ``equiv``, ``rtl``, ``frozen``,
       ``slack``, ``lvs``, ``drc`` pass; ``routing`` 3 shorts on M2 over the sequence macros, which the window
       had cut
     - +13.5 (sign-off)
     - 0
     - +6.4 (FF, sign-off)
     - 0 in the window
     - 0 router markers; 3 in sign-off's ``routing``
     - 46.5% utilization
     - ``eco_store_reset.rst``
   * - Release 1.2 ECO, second build with a 40 um window: ``eco2-final``, ``make final-checks``, ``signoff run
       signoff/heron_cec_eco2.toml -j 8 --record``
     - ``df9cc8b``
     - 12 nets routed in one round (41 s, 3.4 GB); final checks all pass; SIGNOFF PASS, 31 groups
     - +13.5 (sign-off)
     - 0
     - +6.4 (FF, sign-off)
     - 0 on M2 to M7
     - 0 router markers, 0 beyond a stock block's, LVS clean
     - 93,953 cells (46.5%)
     - ``eco_store_reset.rst``
   * - Release 1.2, clean clone on a new host: ``make signoff NUM_CORES=8`` from an empty build folder
     - ``0f08edd``
     - every database of 1.0.2, 1.1 and 1.2 rebuilt byte-equal; SIGNOFF PASS for 1.0.2 and 1.1, final checks
       passed; 1.2's sign-off killed out of memory; ``--release`` failed ``rtl`` (proof out of time)
     - +13.5 (1.2 database)
     - 0
     - +6.4 (FF)
     - 0 on M2 to M7
     - 0 beyond a stock block's
     - 93,953 cells (46.5%)
     - ``release_1_2.rst``
   * - Release 1.2: ``make signoff`` again, sign-off runs one at a time, and ``signoff run
       signoff/heron_cec_eco2.toml -j 4 --release`` with patience 8
     - ``73af706`` and ``b94599a``
     - SIGNOFF PASS for 1.0.2, 1.1 and 1.2, final checks passed (release 1.1's bench on the 1.2 netlist among
       them), ``make signoff`` exit 0; ``--release`` SIGNOFF PASS
     - +13.5 (sign-off)
     - 0
     - +6.4 (FF, sign-off)
     - 0 on M2 to M7
     - 0 beyond a stock block's, LVS clean
     - 93,953 cells (46.5%)
     - ``release_1_2.rst``
   * - Release 1.2.1, clean clone on a new host (another CPU): ``make signoff NUM_CORES=8`` from an empty build
       folder, with the outputs' port hold margin restored; ``make port-hold``
     - ``3749973``
     - every database of 1.0.2, 1.1 and 1.2 byte-equal to its release's, views equal; SIGNOFF PASS for 1.2, final checks passed; 1.0.2's
       failed ``rtl`` (proof out of time), 1.1's stopped
     - +13.5 (sign-off)
     - 0
     - +6.4 (FF, sign-off); ports +11.4 (``s_axil_`` inputs, FF)
     - not read
     - 0 beyond a stock block's, LVS clean
     - 93,953 cells (46.5%)
     - ``release_1_2_1.rst``
