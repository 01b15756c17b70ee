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
   * - Release 1.2's ECO: netlist, placement, route (1 min 34 s, 3.4 GB), closure, final; views
     - 03:43 to 04:13
     - netlist ``e733281326b3``, placement ``f1f2d06e9e1f``, route and closure ``d2ffbf86f8b4``, final
       ``d2ffbf86f8b4fc671545``, each release 1.2's; 12 nets (2 new) in one round, 0 violations; the closure step
       changed nothing; LEF and the three Liberty views byte-equal to the committed ones
   * - ``signoff run signoff/heron_cec_eco2.toml -j 8 --record``
     - 04:14 to 05:12 (58 min), patience 8
     - ``SIGNOFF PASS heron_cec_eco2: 31 passed; not applicable: antenna, levels, record``; ``rtl`` 6 of 6 items
       in 2,495 s; setup +13.5 ps (func SS), +148.8 (TT), +224.8 (FF); hold +6.4 ps (FF); 93,953 placed cells,
       46.5%; cells added 2, moved 0, removed 0; IR drop 0.79%; 105.63 mW on the workload at TT; mutants 28 of 30
       and 18 of 20; coverage 92.8%; each equal to release 1.2's, and ``runs/signoff.csv`` was left unchanged
   * - ``make final-checks``, beside release 1.2's sign-off
     - 04:13 to 05:16
     - ``final checks: all passed``, with release 1.2's figures: clock insertion and skew 318.5 and 53.3 ps at
       SS, 218.7 and 38.7 ps at FF; central network +69.5 ps; views within 0.91 ps of STA on the database

``make signoff`` ended at 05:16 after 7 h 13 min with exit status 2, since release 1.0.2's run failed and
release 1.1's gave no verdict; its peak was 40.9 GB in one process (release 1.0.2's detailed route).

Every release ECO of 1.1 and 1.2 (``eco/full_scale/``, ``eco/store_reset/``) ran in this build, and each gave its
release's database: no ECO script or patch is left outside the build by the restored margin.

make port-hold
--------------

``make port-hold`` in the clone at 04:17, beside release 1.2's sign-off, on the final database
``d2ffbf86f8b4fc671545`` and the views' SPEF, with the func constraints as sign-off reads them (margin 0). The
worst path of each group (lines excerpted from its output, FF):

::

    port hold: FF inputs  s_axis worst   +33.2 ps, s_axis_tvalid to u_ingress.s_axis_tready$_SDFF_PP0_/D
    port hold: FF inputs  m_axis worst   +44.4 ps, m_axis_tready to u_tap_buffer.fifo_valid[1]$_SDFF_PP0_/D
    port hold: FF inputs  s_axil worst   +11.4 ps, s_axil_wdata[14] to u_regs.write_value[14]$_DFFE_PP_/D
    port hold: FF inputs  core   worst   +24.8 ps, rst_n to u_core_reset.port_reset$_DFF_P_/D
    port hold: FF outputs s_axis worst   +70.3 ps, u_ingress.s_axis_tready$_SDFF_PP0_/QN to s_axis_tready
    port hold: FF outputs m_axis worst   +54.4 ps, u_tap_buffer.fifo_data[0][11]$_DFFE_PP_/QN to m_axis_tdata[11]
    port hold: FF outputs s_axil worst  +103.9 ps, u_regs.s_axil_rdata[14]$_SDFFE_PP0P_/QN to s_axil_rdata[14]
    port hold: FF outputs core   worst   +39.6 ps, u_idft.g_rotate2[3].u_multiply.imag_first[84]$_DFF_P_/QN to scan_out[5]

At SS and TT every group keeps more: the ``s_axil_`` inputs +39.3 and +21.2 ps, ``rst_n`` +58.4 and +44.6 ps,
``scan_out`` +102.1 and +58.9 ps, and the other groups +46.4 ps or more (the release notes give the whole table).
Every output group keeps more than the 30 ps that the flow now repairs to at its estimate; the ``s_axil_`` inputs
(+11.4 ps) and ``rst_n`` (+24.8 ps) keep less at FF, as they did under the old constraints, whose input lines were
already right.

The same script at FF, with a copy of the func constraints without the two ``set_output_delay`` lines of
``scan_out``, printed ``FAIL port hold: FF outputs core: no timed hold path`` and exited with status 1.

What was not run
----------------

- Release 1.1's sign-off (stopped, above). Release 1.0.2's was not run again after its ``rtl`` failure.
- ``signoff run --release`` on release 1.2's configuration: on this host it would have taken over an hour beside
  ``make signoff``'s own run, which with ``--record`` is the sign-off of this release.
- The cases behind the nine interface corrections (the interface and specification at ``d7c36d7``) were not run
  again; no RTL, bench or layout file changed with them.

CI
--

``.ci/run`` in a fresh clone of ``3749973`` with an empty HOME, started beside the release clone's synthesis and
placement, passed in 1,569 s (26 min 9 s), over the 20-minute aim; a fresh clone of ``d927f3a``, beside that earlier
try's flow, passed in 1,006 s.
