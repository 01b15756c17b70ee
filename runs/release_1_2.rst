Release 1.2
===========

Release 1.2 keeps every word of the sequence store through a register reset, a core reset or both, and reads ``ID``
as 0x4845_0003, as a functional ECO of 2 cells on release 1.1's final database (``eco_store_reset.rst``). Its
layout, its views and every figure below equal those of the ECO build signed off at ``df9cc8b``; the release adds
the runs from a clean checkout.

Clean checkout
--------------

The release ran in a fresh clone of the repository on a newly started host, with its ``build`` link to an empty
folder of its own under ``/var/cache``; no earlier build folder was on the host. Every flow stage wrote the same
host line to ``build/flow/host.log`` as the builds compared before (``rebuild_1_0_1.rst``).

First make signoff, at 0f08edd
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=8`` in the clone at ``0f08edd``, 02:12 to 06:30 (4 h 18 min), built release 1.0.2's flow,
release 1.1's ECO and release 1.2's ECO from the empty folder, with each sign-off run started as soon as its
database was built:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - What it gave
   * - Release 1.0.2's flow, synthesis to the ECO stage (8 threads)
     - 02:12 to 04:50 (2 h 37 min; detailed route 1 h 37 min at 40.6 GB)
     - every stage database as in the release builds, ``3_place.odb`` ``030dd88d89bd3f0a5820``, ``4_cts.odb``
       ``cb77b23843527e2c231d``, final and ECO stage ``a88a2e1439099e1cb3b9`` (release 1.0.2's)
   * - Release 1.1's ECO: netlist, placement, route (19 min 26 s, 15.7 GB), second pass, closure, final
     - 04:50 to 05:31
     - netlist ``fda201e32f16``, placement ``8be092dd91dc``, final ``307abef7907971fd286c`` (release 1.1's);
       1,286 nets in one route round, 0 markers
   * - Release 1.2's ECO: netlist, placement, route (48 s, 3.5 GB), closure, final; views
     - 05:31 to 05:50
     - netlist ``e733281326b3``, placement ``f1f2d06e9e1f``, route and closure ``d2ffbf86f8b4``, final
       ``d2ffbf86f8b4fc671545`` (the signed-off build's); 12 nets in one round; LEF and the three Liberty views
       byte-equal to the committed ones
   * - ``signoff run signoff/heron_cec.toml -j 4 --record`` beside release 1.1's ECO
     - 04:50 to 05:42
     - ``SIGNOFF PASS heron_cec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
       record``
   * - ``signoff run signoff/heron_cec_eco.toml -j 4 --record`` beside release 1.2's ECO
     - 05:31 to 06:30
     - ``SIGNOFF PASS heron_cec_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``
   * - ``make final-checks``
     - 05:50 to 06:26
     - ``final checks: all passed``
   * - ``signoff run signoff/heron_cec_eco2.toml -j 4 --record``
     - 05:50 to 05:55
     - killed by the kernel when the host ran out of memory (its process held 11.8 GB), with release 1.1's
       sign-off, the final checks and a ``--release`` run beside it; no verdict, so ``make signoff`` failed

Two faults showed:

- ``lock`` was not applicable in these three runs, since the clone had no copy of the locked limits beside it.
  The clone was given one before the runs below, and ``signoff lock`` then passed.
- Sign-off runs side by side do not fit the host's 47 GB. ``73af706`` makes ``make signoff`` take a lock around
  each sign-off run, so that one runs at a time (beside a flow step or the final checks), at ``NUM_CORES``
  threads.

The ``--release`` run started beside that run, at ``0f08edd``, ended in SIGNOFF FAIL on ``rtl`` alone (4 of 6
items; 738 registers' next states reported as differing from the RTL, with 106 RTL registers and 6 netlist
registers without a partner). It ran beside three to four other sign-off and check processes. Unlike the passing
runs, its ``rtl`` folder holds a third reading of the RTL (``read_slang-optimised``), made 38 minutes after the
first two; the RTL files under ``build/eco2/src`` had not changed since they were written at 02:12, and the same RTL
and database passed ``rtl`` in the signed-off build at ``df9cc8b``.

Second make signoff, at 73af706
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=8`` in the same clone at ``73af706`` from 06:51 on, every database in place (no flow or
ECO step ran again), with the sign-off runs one at a time under the lock and a ``--release`` run beside them:

- ``signoff run signoff/heron_cec.toml -j 8 --record``, 06:51 to 07:26: ``SIGNOFF PASS heron_cec: 28 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults, record`` (``lock`` passed).
- The ``--release`` run beside it, at ``73af706``, 06:51 to 07:51, failed ``rtl`` in the same way: its reading of
  the written RTL at 06:56, the optimised reading 42 minutes later at 07:38, and 738 registers reported as
  differing. The proof of the 1.2 netlist had run out of time under patience 4 twice, about 40 minutes in, while
  release 1.1's ``rtl`` passed in 2,346 s beside the same load in the first run. The run was stopped once
  ``rtl`` had failed.
- ``b94599a`` gives release 1.2's configuration patience 8 (time-outs eight times the defaults), and nothing else.
  The clone was moved to it at 07:53, while release 1.1's sign-off ran and release 1.2's waited for the lock; the
  configurations of 1.0.2 and 1.1, the make files and every build input are the same at both commits, so release
  1.2's run of this ``make signoff`` reads ``b94599a``'s configuration.

The rest of the run:

- ``make final-checks``, 06:51 to 07:44 beside release 1.0.2's sign-off: ``final checks: all passed``,
  release 1.1's bench on the 1.2 netlist (``check-final-bench-1-1``, new at ``2d108f4``) among them: 11 tests, each
  run to its end with only the ``ID`` differences of ``eco/store_reset/bench_1_1_expected.txt``, on the netlist
  view with sha256 ``c9647663bd53bd70``; its selftest failed the runs against the rules without the register test's
  second ``ID`` read, as it must.
- ``signoff run signoff/heron_cec_eco.toml -j 8 --record``, 07:26 to 08:07: ``SIGNOFF PASS heron_cec_eco: 29
  passed; not applicable: antenna, rebuilt, levels, faults, record``.
- ``signoff run signoff/heron_cec_eco2.toml -j 8 --record``, 08:07 to 08:49, patience 8: ``SIGNOFF PASS
  heron_cec_eco2: 31 passed; not applicable: antenna, levels, record``; ``rtl`` 6 of 6 items in 1,909 s, with only
  the two readings of the written RTL, as in the signed-off build.
- ``make signoff`` ended with exit status 0 at 08:49 (1 h 58 min, 14.4 GB peak in one process).
  ``runs/signoff.csv`` was unchanged, so the clone's tree stayed clean.

Figures of release 1.2's run, equal to the signed-off build's at ``df9cc8b``: setup +13.5 ps (func SS), +148.8
(TT), +224.8 (FF), shift +217.0 ps (SS); hold +6.4 ps (FF), +13.9 (TT), +16.0 (SS); cells added 2, removed 0,
resized 0, moved 0, 12 nets routed again; 93,953 placed cells, 46.5%; 644,070 um of wire; routing 0 violations,
DRC 0 beyond a stock block's markers; IR drop 0.79%; 105.63 mW on the workload at TT; mutants 28 of 30 and 18 of
20; coverage 92.8% of lines and branches; the planted fault ``store_write_in_reset`` caught.

signoff run --release
---------------------

``signoff run signoff/heron_cec_eco2.toml -j 4 --release --out build/signoff/release_eco2`` in the clone at
``b94599a``, 07:53 to 09:09 (1 h 16 min), beside ``make signoff``:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 318 s
    PASS  lvs          7 of 7 items passed, 496 s
    PASS  equiv        6 of 6 items passed, 690 s
    PASS  slack        36 of 36 items passed, 950 s
    PASS  bench        15 of 15 items passed, 1852 s
    PASS  routing      6 of 6 items passed, 2872 s
    PASS  rtl          6 of 6 items passed, 2944 s
    PASS  gatesim      22 of 22 items passed, 3061 s
    PASS  drc          3 of 3 items passed, 4308 s
    PASS  mutants      2 of 2 items passed, 4374 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 174 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS heron_cec_eco2: 32 passed; not applicable: antenna, levels

(lines excerpted from its log; the other 17 groups passed too). Its figures equal those of ``make signoff``'s run
above and of the signed-off build at ``df9cc8b``: setup +13.5 ps, hold +6.4 ps, 93,953 cells, 105.63 mW, record 17
of 17 within 2% of ``runs/signoff.csv``. The clone's tree was clean after both runs.

Release 1.2 is therefore commit ``b94599a``: its build inputs are those of ``0f08edd``, where every database was
built, and of ``73af706``, where ``make signoff`` ran, with release 1.2's patience 8 added.

What was not run
----------------

- ``signoff run --release`` on the configurations of releases 1.0.2 and 1.1 was not run again; ``make signoff``
  signed them off with ``--record`` (above), and their releases stand at ``66d70f4`` and ``19d4b75``.
- Every build compared ran on hosts with one fingerprint (``build/flow/host.log``), this new host included.

CI
--

``.ci/run`` in a fresh clone of ``336ea0a`` with an empty HOME, alone on the release host after the release runs,
passed in 1,050 s (17.5 min), within the 20-minute aim. A fresh clone of ``0f08edd``, run beside the release
clone's flow, passed in 1,013 s.
