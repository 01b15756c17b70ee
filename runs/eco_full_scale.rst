FULL_SCALE ECO on release 1.0.2
===============================

Release 1.1 adds the ``FULL_SCALE`` register as an ECO on release 1.0.2's signed-off database (the flow's ECO
stage output, sha1 ``a88a2e1439099e1cb3b9``). Every step is a target of ``eco/full_scale/eco.mk``, run here in
``/work/main`` with the build folder on ``/var/cache`` and 8 threads. This record covers placement, the route and
what came after it.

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
