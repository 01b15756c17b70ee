Release 1.2.1
=============

Release 1.2.1 builds release 1.2's design with the port hold margin on the output ports as well as the inputs:
from ``47684c8`` the layout flow's constraints lower every minimum port delay derived from
``HERON_PORT_HOLD_MARGIN`` (15 ps) by that margin, where the four output groups' minimum delays were raised by it
before. The constraints are a build input of every flow stage, so every stage key changed and the whole chain ran
again from an empty build folder: release 1.0.2's flow, release 1.1's ECO, release 1.2's ECO, the views, the
project's final checks and the sign-off runs.

Host
----

The runs below ran in a fresh clone of ``3749973`` on a newly started host, with its ``build`` link to an empty
folder of its own under ``/var/cache`` and a copy of the locked limits beside the clone. This host is not the one of
the earlier builds: every stage wrote this line to ``build/flow/host.log``,

::

    cpu 'Intel(R) Xeon(R) Processor @ 2.00GHz' family 6 model 85 flags b27ab7ba70dc cores 15 openroad 612d115f42d6b5f4 yosys bef4562caf082b5e libm 210e35f5770639fc glibc 2.41

where the builds compared before gave ``cpu 'AMD EPYC' family 25 model 1`` with the same OpenROAD, Yosys and libm
checksums (``rebuild_1_0_1.rst``). It is the first build of the project on another CPU.

An earlier try of the same build, in a clean clone started at ``d927f3a`` on another host, gave every stage of
release 1.0.2's flow byte-equal to that release's, final database ``a88a2e1439099e1cb3b9`` included, and was
stopped with its host during release 1.1's ECO route; its logs went with the host.

make signoff
------------

``make signoff NUM_CORES=8`` from 22:03 on:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - What it gave
   * - Release 1.0.2's flow, synthesis to the ECO stage (8 threads)
     - 22:03 to 02:31 (4 h 28 min; detailed route 2 h 59 min at 40.9 GB)
     - every stage database byte-equal to release 1.0.2's: ``3_place.odb`` ``030dd88d89bd3f0a5820``, ``4_cts.odb``
       ``cb77b23843527e2c231d``, ``5_1_grt.odb`` ``bf3debb63834eef9dc79``, final ``a88a2e1439099e1cb3b9``; the ECO
       stage changed nothing
   * - Release 1.1's ECO: netlist, placement, route (34 min 26 s, 16.0 GB), second pass, closure, final
     - 02:31 to 03:43
     - netlist ``fda201e32f16``, placement ``8be092dd91dc``, final ``307abef7907971fd286c``, each release 1.1's;
       1,286 nets (415 new) in one route round, 0 violations
   * - ``signoff run signoff/heron_cec.toml -j 8 --record`` beside release 1.1's ECO
     - 02:31 to 03:20
     - ``SIGNOFF FAIL heron_cec (not signed off): 27 passed; failed: rtl``. ``rtl`` 4 of 6 items in 2,971 s: 738
       registers' next states and 4 macro inputs reported as differing from the RTL, 106 RTL registers and 6
       netlist registers without a partner, the same report as release 1.2's ``rtl`` failures at patience 4
       (``release_1_2.rst``). Release 1.0.2's configuration keeps patience 4. Every other group passed, with
       figures equal to ``runs/signoff.csv`` (``runs/signoff.csv`` was left unchanged).
   * - Release 1.1's sign-off run
     - 03:43
     - stopped as it started, so that release 1.2's run has the host alone; release 1.1's database is byte-equal to
       the one signed off in ``release_1_2.rst``
   * - Release 1.2's ECO
     - from 03:43
     - running when this record was written

What was not run
----------------

- Release 1.2's ECO, the views, the final checks, release 1.2's sign-off and ``make port-hold`` had not ended when
  this record was written; until they end, release 1.2 stays the signed-off release.

CI
--

``.ci/run`` in a fresh clone of ``3749973`` with an empty HOME, started beside the release clone's synthesis and
placement, passed in 1,569 s (26 min 9 s), over the 20-minute aim; a fresh clone of ``d927f3a``, beside that earlier
try's flow, passed in 1,006 s.
