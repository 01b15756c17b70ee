Rebuild of release 1.0.2
========================

A clean build of release 1.0.2 (``make signoff NUM_CORES=8`` in a fresh clone of ``81e4716``, started detached in
a cache folder with a 33-character path) ended in SIGNOFF FAIL on ``rebuilt`` alone, on a host whose fingerprint
equals the one of the two machines on which release 1.0.1 had repeated. That build's databases and logs were read
on its machine, and the figures from it below are the ones read there. It parted at the first global placement,
``3_1_place_gp_skip_io`` (``c898113d1875c444cb2a`` against the release's ``aee833cc1961e3c3d90e``), and its
placement databases through ``3_6_place_repair_timing`` equalled those of the rebuild of 1.0 in
``rebuild_1_0.rst``, made on another machine on another day. Its layout was sound (SS insertion 317.0 ps, setup
+20.9 ps, hold +4.7 ps at FF, spine 45 of 45 nets with the rule), but its Liberty views differed from the committed
ones in 1,205 to 1,287 entries. Everything else in this record was run on the machine that holds the release build.

Where the stage parts
---------------------

The first placement step was run alone with ``flow/scripts/repeat_place.sh``, from the release build's
``2_floorplan.odb`` and ``2_floorplan.sdc``, each time in an empty work folder. With the release's scripts it gave
either of the two databases, and the placer's log was the same in both, down to the last iteration:

::

    Odb location = 70	Core center = 81177	Region center = 0
            0 |   0.9941 |  4.973056e+05 |   +0.00% |  2.79e-14 |
           10 |   0.9545 |  4.331836e+05 |  -12.89% |  4.53e-14 |
    [INFO GPL-1001] Global placement finished at iteration 438

The two databases are the same size and differ in 50 bytes. Read back with odb, they hold the same instances,
nets, masters, locations, placement states and connections under the same ids. The bytes that differ are links of
the tables' free lists, so the two differ only in which free ids the next stages take for the cells and nets that
they create. From the resizing step on, the stages then make different choices.

Cause
-----

``scan_stitch.tcl``, the hook that the flow runs after this step, disconnects the 16 ``scan_out`` ports from the
RTL's tie cells and then removes each tie cell and its net. It ordered those nets with ``lsort -unique`` on their
Tcl handles. A handle's text is the object's address, byte by byte from the lowest (``_90aa7b3f81550000_p_odb__dbNet``
for ``scan_out[0]``), and the 16 nets lie 128 bytes apart in one table page, so the sort put the nets in two groups
by the address's lowest byte, and which group came first depended on where the page lay. The heap's layout follows
the size of what the program has read before, including the environment and every path string, so the order
changed with the length of the build folder's path, of the clone's path and of the environment, and stayed the
same on every run started the same way, whatever the host, the thread count or address randomization. Printing
the order beside the result gave:

.. list-table::
   :header-rows: 1

   * - ``3_1_place_gp_skip_io.odb``
     - Order in which the tie nets were removed (``scan_out`` index)
   * - ``aee833cc1961e3c3d90e`` (release)
     - 0, 11, 13, 15, 2, 4, 6, 8, then 10, 12, 14, 1, 3, 5, 7, 9 (odd net ids first, then even)
   * - ``c898113d1875c444cb2a``
     - 10, 12, 14, 1, 3, 5, 7, 9, then 0, 11, 13, 15, 2, 4, 6, 8 (even net ids first)

The nets are now removed in an order fixed by their ids, odd ids first and then even ones, each ascending. Any
fixed order would have served; this one is the order that the release build happened to take, so the fix keeps
the release's databases. No other script of the flow sorts or keys handles in a way that reaches a database:
``write_views.tcl`` sorts master handles only to list the masters that the netlist leaves out, whose order does
not reach the written files.

Start conditions
----------------

``flow/scripts/repeat_place_matrix.sh`` runs the step under eleven start conditions, one thing changed at a time
from the first, each in an empty work folder. The clones are two checkouts of one commit, at paths of 18 and 54
characters, and the work folders' paths are 16 and 63 characters long. The minimal environment holds only
``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE``.

.. list-table::
   :header-rows: 1

   * - Condition
     - Before the fix (``81e4716``)
     - After the fix (``9b18261``)
   * - first: short clone and work paths, the machine's login environment (39 variables, ``LANG=C.UTF-8``),
       detached, the flow's make called directly
     - ``aee833cc`` (release)
     - ``aee833cc`` (release)
   * - the clone at the long path
     - ``aee833cc`` (release)
     - ``aee833cc`` (release)
   * - the work folder at the long path
     - ``aee833cc`` (release)
     - ``aee833cc`` (release)
   * - the minimal environment
     - ``c898113d``
     - ``aee833cc`` (release)
   * - the minimal environment and one more variable of 52 characters
     - ``c898113d``
     - ``aee833cc`` (release)
   * - ``LANG=C``
     - ``aee833cc`` (release)
     - ``aee833cc`` (release)
   * - ``LANG=en_US.UTF-8`` and ``LC_ALL=C.UTF-8``
     - ``c898113d``
     - ``aee833cc`` (release)
   * - started from a pseudo-terminal (``script``)
     - ``aee833cc`` (release)
     - ``aee833cc`` (release)
   * - started through ``make -C flow global_place``
     - ``c898113d``
     - ``aee833cc`` (release)
   * - started through ``make global_place`` in the clone
     - ``c898113d``
     - ``aee833cc`` (release)
   * - the minimal environment with ``LANG=C`` and the long work folder
     - ``aee833cc`` (release)
     - ``aee833cc`` (release)

Before the fix, five of the ten changed conditions moved the output, and a condition's effect also depended on the
rest (the long clone path gave the release's output here but not in a first series from other folders). After the
fix, every condition gave the release's output.

The views' header
-----------------

The LEF and Liberty headers named the final and ECO stage keys. The fix changes ``scan_stitch.tcl``, so it changes
every stage key from placement on, while the databases stay byte-equal. The headers now name the first 20
characters of the sha1 of the database that the views were written from (``a88a2e1439099e1cb3b9`` for the release's
ECO database), which changes only with the layout. The committed views were given the new header line, and
nothing else in them changed. The pin table of the integration guide, written with the same header, still gave
the pin positions of commit ``298bb88``; it was written again from the release database.

A build started another way
---------------------------

The fix was then shown on a whole build started in another place and another way. A fresh clone of ``9b18261``
(the fix and the views' new header) at ``/var/cache/heron-r102c/heron-cec`` (32 characters), with ``build/`` a link
to an empty folder at another path, a lock folder beside the clone, was started from a pseudo-terminal
(``script``) with ``env -i`` and only ``PATH``, ``HOME`` (an empty folder), ``FLOW_HOME``, ``PDK_ROOT``, ``PDK``,
``PYTHON_EXE``, ``LANG=C`` and ``TERM``, running ``make signoff NUM_CORES=8``. The release build had been started
detached from ``/work/wt_rb`` (its stages up to global route) and ``/work/main``, with the full login environment
and ``LANG=C.UTF-8``. Other runs shared the machine with it at times (the placement series above and bench
builds), and it took 3 h 52 min, its detailed route 1 h 52 min at a peak of 41.1 GB.

.. list-table::
   :header-rows: 1

   * - Stage database (sha1, first 20 characters)
     - Release build
     - This build
   * - ``1_synth`` to ``2_4_floorplan_pdn``
     - ``975f5f18019e5b8ae2f3`` to ``a6822db14e86a61ea547``
     - the same five
   * - ``3_1_place_gp_skip_io``
     - ``aee833cc1961e3c3d90e``
     - the same
   * - ``3_6_place_repair_timing`` (``3_place``)
     - ``030dd88d89bd3f0a5820``
     - the same
   * - ``4_1_cts``
     - ``cb77b23843527e2c231d``
     - the same
   * - ``5_1_grt``
     - ``b6b5165531fcd4f5cfa9``
     - ``ab97df895731cb095519``
   * - ``5_2_route``
     - ``380b42624d1a0ab92f6d``
     - the same
   * - ``5_route``, ``6_1_fill``
     - ``1923e72aca9da39bbd6e``
     - the same
   * - ``6_final``, ``eco/6_final``
     - ``a88a2e1439099e1cb3b9``
     - the same

Every stage database but the global-route file was byte-equal, and the detailed route read from that file was
byte-equal, with the release's router markers at every iteration (27,258, 3,582, 2,420, 68, 10, 10, 0), as in
the rebuild of 1.0.1 on a second machine (``rebuild_1_0_1.rst``). The ECO stage changed nothing, as in the release
build. The LEF and the three Liberty views were equal to the committed ones byte for byte, header included; the
netlist and both SDCs equalled the release build's, and the SPEF and GDS did so but for their date stamps (the GDS
record by record, with the library and structure dates left out). The final checks all passed, with the release's
figures (clock insertion and skew at SS 318.5 and 53.3 ps, spine PASS on 45 of 45 nets). The sign-off ended in
``SIGNOFF PASS heron_cec: 29 passed; not applicable: frozen, antenna, levels, faults, record``, with ``rebuilt``
and ``lock`` passing, and ``runs/signoff.csv`` unchanged.

What was not checked
--------------------

The build above ran on the machine that holds the release build, whose host line (``AMD EPYC`` family 25 model 1,
flags ``f96e9d3ae98f``, OpenROAD ``612d115f42d6b5f4``, libm ``210e35f5770639fc``) is the one of every build
compared so far. No host with another fingerprint was tried, so whether the flow repeats across CPUs or binaries
is not known. The failing build's machine was not available again, so the fix was not run there. The placement
series covered the first placement step alone; the later stages were shown independent of the start only by the
one whole build above, under one set of changed conditions.
