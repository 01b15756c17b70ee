# Heron-CEC

Heron-CEC is the uplink SRS channel-estimate compressor of a massive-MIMO fronthaul gateway. It takes comb-2 SRS
bins of a 64-antenna radio on a 128-bit AXI4-Stream, removes the base sequence, turns each 8-PRB antenna segment
into 64 delay taps with a four-lane IDFT, cuts a four-tap window for each of up to eight cyclic-shift users, and
streams the windows in block floating point (7-bit I/Q, shared exponent) to the beamforming weight engine. The
block, `heron_cec`, is hardened flat in ASAP7 at 1.125 GHz (889 ps, SS, 0.63 V, 100 C) with ten SRAM macros.

![Layout of release 1.2.1: macros, cells by unit, and the clock spine on M6 and M7](runs/heron_cec_1_2.png)

Release 1.2.1's final database, byte-equal to release 1.2's (sha1 `d2ffbf86f8b4`, `make eco2-image`): the ten SRAM
macros, cells coloured by unit, the clock spine on M6 and M7. `runs/heron_cec_1_2_detail.png` shows release 1.2's
two ECO cells beside sequence macro 0.

## Release 1.2.1

Release 1.2.1 is commit `3749973`: release 1.2's design, built with the layout flow's port hold margin (15 ps)
lowering the outputs' minimum delays as well as the inputs' (design review, case C-5), and with the interface
corrected in nine places. Every database came out byte-equal to release 1.2's, so the layout, the views in `views/`
and the figures below are 1.2's; `make port-hold` gives each port group's hold slack. The figures come from the runs
in a clean clone at `3749973` (`runs/release_1_2_1.rst`): `make signoff`, whose sign-off of release 1.2's
configuration gives the sign-off rows, and `make port-hold`. Earlier releases' figures are in
`doc/release_notes.rst`.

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
| Port hold slack, worst group (FF) | 0 | inputs +11.4 ps (`s_axil_`), outputs +39.6 ps (`scan_out`) | `make port-hold` |
| Sign-off, SS, TT, FF, func and shift | SIGNOFF PASS | SIGNOFF PASS (`make signoff`, `--record`) | sign-off |

## Signed off and open

- Release 1.2.1, commit `3749973`: in a clean clone on a new host with another CPU, `make signoff` rebuilt every
  database of releases 1.0.2, 1.1 and 1.2 byte-equal to the released ones and the LEF and Liberty views equal to
  those in `views/`, and ended in SIGNOFF PASS for release 1.2's configuration at every corner and mode
  (`runs/release_1_2_1.rst`). On that host release 1.0.2's configuration failed `rtl` (its proof cut off at
  patience 4 beside the ECO build) and release 1.1's sign-off was stopped, so `make signoff` ended with a failure;
  both databases are the ones signed off in release 1.2's runs. `signoff run --release` was not run for 1.2.1.
- Release 1.2, commit `b94599a` (`runs/release_1_2.rst`): the same layout, signed off with `signoff run --release`.
  Release 1.2's configuration needs patience 8: at 4 its `rtl` proof ran out of time beside other runs.
- Release 1.1, commit `19d4b75` (`runs/release_1_1.rst`); release 1.0.2, commit `66d70f4`
  (`runs/release_1_0_2.rst`). Both have the word-0 erratum that 1.2 fixes (`doc/release_notes.rst`); `make
  eco-known-miss` shows it failing on 1.1's RTL.
- The release ECOs of 1.1 and 1.2 (`eco/full_scale/`, `eco/store_reset/`) stay in the build: release 1.2.1's
  layout is still release 1.0.2's flow with both applied.
- `signoff/pending` is empty. Known weaknesses and how far a rebuild repeats: `doc/release_notes.rst`, Release
  1.2.1 and Release 1.2. Every run: `runs/runs.rst`.
- CI (`.ci/run`) on a fresh clone of `3749973` with an empty HOME passed in 1,569 s (26 min), over the 20-minute
  aim, beside the release clone's synthesis and placement; the commits after it change documents and run records
  only. At `336ea0a`, alone on a release host, it passed in 1,050 s.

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
| `make port-hold` | worst hold slack of each port group at SS, TT and FF under sign-off's constraints, from the final database and the views' SPEF |
| `make final-checks` | floorplan, clock tree, central network, scan, four-state, releases 1.0.2's and 1.1's benches, views, spine and store cuts on release 1.2, each with its selftest |

Make `build/` a link to a cache folder before long runs. In release 1.2.1's clean clone the whole chain took 6 h
11 min to its last database, most of it release 1.0.2's detailed route (2 h 59 min, 40.9 GB, on a host about half
as fast in routing as release 1.2's, where the chain took 4 h 18 min); one sign-off run takes 35 to 60 minutes at 8
threads, and only one runs at a time.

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
