# Heron-CEC

Heron-CEC is the uplink SRS channel-estimate compressor of a massive-MIMO fronthaul gateway. It takes comb-2 SRS
bins of a 64-antenna radio on a 128-bit AXI4-Stream, removes the base sequence, turns each 8-PRB antenna segment
into 64 delay taps with a four-lane IDFT, cuts a four-tap window for each of up to eight cyclic-shift users, and
streams the windows in block floating point (7-bit I/Q, shared exponent) to the beamforming weight engine. The
block, `heron_cec`, is hardened flat in ASAP7 at 1.125 GHz (889 ps, SS, 0.63 V, 100 C) with ten SRAM macros.

![Layout of release 1.2: macros, cells by unit, and the clock spine on M6 and M7](runs/heron_cec_1_2.png)

Release 1.2's final database (sha1 `d2ffbf86f8b4`, `make eco2-image`): the ten SRAM macros, cells coloured by unit,
the clock spine on M6 and M7. `runs/heron_cec_1_2_detail.png` shows the ECO's two cells beside sequence macro 0.

## Release 1.2

Release 1.2 is commit `b94599a`: it keeps every word of the sequence store through a register reset, a core reset
or both, and reads `ID` as 0x4845_0003, as a functional ECO of 2 cells on release 1.1's final database
(`eco/store_reset/`, `runs/eco_store_reset.rst`). The figures come from the release runs in a clean clone:
`signoff run signoff/heron_cec_eco2.toml --release` at `b94599a` and the final checks of `make signoff`
(`runs/release_1_2.rst`; databases built at `0f08edd`, whose build inputs `b94599a` keeps). They equal those of
the build signed off at `df9cc8b`. Earlier releases' figures are in `doc/release_notes.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles a symbol (35 segments); latency | 35,840; 64, fixed | 35,840; 57, spread 0 | sign-off `bench` |
| Setup slack, func and shift | 0 | func +13.5 ps SS, +148.8 TT, +224.8 FF; shift +217.0 SS | sign-off |
| Hold slack, func and shift | 0 | +6.4 ps FF, +13.9 TT, +16.0 SS | sign-off |
| Slew | 320 ps | worst 300.6 ps (SS) | sign-off |
| Clock insertion, skew (SS, FF) | 350 ps, 80 ps | 318.5, 53.3 ps; 218.7, 38.7 ps | `make final-checks` |
| Clock spine on M6 and M7 | jogs at most 5 um, 10% a net | 97.9% of 4,222 um; 45 of 45 nets with the rule | `make check-spine` |
| Utilization; SLVT share | 47%; 25% | 46.5%; 10.8% | `make final-checks` |
| Placed cells | about 95,000 | 93,953 | sign-off |
| ECO cells added, moved, removed | 4, 0, 0 | 2, 0, 0 (12 nets routed again) | sign-off `goals`, `frozen` |
| Routing, DRC, LVS, equivalence | clean, pass | 0, 0 beyond stock, pass, pass | sign-off |
| Static IR drop | 3% | 0.79% | sign-off |
| Power, workload at TT | | 105.63 mW | sign-off |
| Central network: slack, overflow | positive, 0 | +69.5 ps, 0 | `make final-checks` |
| Views against the database | 1% or 1 ps | within 0.91 ps | `make check-views` |
| Store cut by resets, words changed | none | 0 in 24,480 cuts | `make eco2-store-cuts` |
| Mutants caught (all, control); coverage | 26/30, 14/20; 90% | 28/30, 18/20; 92.8% | sign-off |
| Sign-off, SS, TT, FF, func and shift | SIGNOFF PASS | SIGNOFF PASS, `--release` included | sign-off |

## Signed off and open

- Release 1.2.1 (open): release 1.2's design built with the layout flow's port hold margin on the outputs too
  (`47684c8`, design review case C-5) and the interface corrected. In a clean clone of `3749973` on a new host,
  `make signoff` rebuilt release 1.0.2's flow and release 1.1's ECO byte-equal to their releases; release 1.2's
  ECO, its sign-off, the final checks and `make port-hold` were still running at this commit
  (`runs/release_1_2_1.rst`). Release 1.0.2's configuration failed `rtl` on that host (proof out of time at
  patience 4).
- Release 1.2, commit `b94599a`: in a clean clone on a new host, `make signoff` rebuilt every database of releases
  1.0.2, 1.1 and 1.2 byte-equal to the signed-off ones, passed the final checks and ended in SIGNOFF PASS for all
  three configurations; `signoff run signoff/heron_cec_eco2.toml --release` ended in SIGNOFF PASS
  (`runs/release_1_2.rst`). The views in `views/` are 1.2's. Release 1.2's configuration needs patience 8: at 4
  its `rtl` proof ran out of time beside other runs and that group failed.
- Release 1.1, commit `19d4b75` (`runs/release_1_1.rst`); release 1.0.2, commit `66d70f4`
  (`runs/release_1_0_2.rst`). Both have the word-0 erratum that 1.2 fixes (`doc/release_notes.rst`); `make
  eco-known-miss` shows it failing on 1.1's RTL.
- `signoff/pending` is empty. Known weaknesses and how far a rebuild repeats: `doc/release_notes.rst`, Release
  1.2. Every run: `runs/runs.rst`.
- CI (`.ci/run`) on a fresh clone of `336ea0a` with an empty HOME, alone on the release host, passed in 1,050 s
  (17.5 min), within the 20-minute aim; at `0f08edd`, beside the release build, in 1,013 s.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make -j 4 ci

It runs the model's self-checks, the bench-vector check, the bench against OR-writing SRAM models (which must
fail), `signoff run --only lock,design,bench,mutants,coverage` on release 1.0.2 and `lock,design,bench` on release
1.2, `make eco2-store-cuts` with its selftest, the flow to placement with its checks and `signoff run --early`, the
clock-tree selftest, the scan shift and the four-state simulations.

| Command | What it does |
|---|---|
| `make signoff` | every result from a clean checkout: release 1.0.2's flow, 1.1's and 1.2's ECOs, the views, the final checks and the three sign-offs, each run as soon as its database is built |
| `make bench`, `make four-state` | the bench in Verilator; a four-state Icarus run |
| `make place`, `make final` | release 1.0.2's flow to placement, and to the final database and GDS (`build/flow`) |
| `make eco-final`, `make eco2-final` | release 1.1's ECO on 1.0.2's database, and 1.2's on 1.1's, each step keyed on its inputs' content |
| `make views`, `make check-views`, `make views-commit` | GDS, LEF, netlists, SPEF, SDC per mode and Liberty per corner of release 1.2; their check; copy into `views/` |
| `make final-checks` | floorplan, clock tree, central network, scan, four-state, releases 1.0.2's and 1.1's benches, views, spine and store cuts on release 1.2, each with its selftest |

Make `build/` a link to a cache folder before long runs. In the release clone the whole chain took 4 h 18 min
to its last database and first sign-offs, most of it release 1.0.2's detailed route (1 h 37 min, 40.6 GB), and
one sign-off run takes 35 to 45 minutes at 8 threads; only one runs at a time.

## Tools

`signoff` (the sign-off command; only its SIGNOFF PASS signs the block off), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and Python 3
with NumPy.

## Layout of the repository

`rtl/` SystemVerilog; `tb/` bench and SRAM models; `model/` reference model and vector generator; `flow/` ORFS
configuration, SDC by mode, scripts and checks; `eco/full_scale/`, `eco/store_reset/` releases 1.1 and 1.2;
`tests/cases/` vectors and planted faults; `signoff/` configurations, locked limits, pending list; `doc/`
specification, interface, design review, integration guide, release notes; `views/` LEF and Liberty views;
`runs/` run table and records.
