First routed-database ECO
=========================

``make eco`` (``flow/scripts/eco.tcl``, commit ``4dcdfe5``, 8 threads) read the final database of the routed pass
(``freeze_pass.rst``) to repair the 72 slew misses and the hold miss that sign-off found. It extracted the wires
once and gave the result to both corners, which then read as sign-off does within a few picoseconds:

::

    eco: before repair
    worst slack max 11.66
    worst slack min -7.77

A first try had extracted the wires with both corners defined and read -32.9 ps of hold and no slew miss, because
only one corner carried the parasitics; the script now writes the SPEF and reads it for each corner.

The repair part worked. ``repair_design`` works from estimated wires and found nothing, so the script upsizes the
driver of each net whose SS slew is over 290 ps (30 ps under Liberty's limit), then repairs hold:

::

    eco: slew round 1, 112 drivers over the limit, 112 upsized
    eco: slew round 2, 2 drivers over the limit, 2 upsized
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: 379 nets to route again

Routing did not. ``global_route`` printed no congestion report, and the first iteration of ``detailed_route`` had
1,103,562 markers by 30% of the die and 43 GB of memory at 40%, against 0 at 20%. The run was stopped there, 20
minutes into detailed routing, to keep the machine from running out of memory. The likely cause is that the
router had guides only for the opened nets, or none, and treated the routed nets' wires as its own to redo; it
was not confirmed. The next attempt follows the incremental form of the flow's own global-route stage
(``global_route -start_incremental`` before the edits and ``-end_incremental`` after them), on a copy, with the
router's memory watched.

``make signoff`` reads the flow's final database until the ECO routes cleanly; ``make eco`` stays as the stage to
finish.
