# Heron-CEC

Heron-CEC is the uplink SRS channel-estimate compressor of a massive-MIMO fronthaul gateway. It takes comb-2 SRS
bins of a 64-antenna radio on a 128-bit AXI4-Stream, removes the base sequence, turns each 8-PRB antenna segment
into 64 delay taps with a four-lane IDFT, cuts a four-tap window for each of up to eight cyclic-shift users, and
streams the windows in block floating point (7-bit I/Q with a shared exponent) to the beamforming weight engine. A
tracker moves each user's window to the power peak of the previous symbol. The block, `heron_cec`, is hardened flat
in ASAP7 at 1.125 GHz (889 ps, SS, 0.63 V, 100 C) with ten SRAM macros.

![Layout of release 1.2: macros, cells by unit, and the clock spine on M6 and M7](runs/heron_cec_1_2.png)

![Release 1.2's two cells (blue) right of sequence macro 0, and their nets (green), x 108 to 140 um, y 104 to 116 um](runs/heron_cec_1_2_detail.png)

The pictures show release 1.2's final database (sha1 `d2ffbf86f8b4`), drawn by `make eco2-image`: the ten SRAM
macros, the cells coloured by unit and the clock spine's wires on M6 and M7, and below, the corner where the ECO's
two cells sit right of sequence macro 0, with their nets. The one that gates the store's writes crosses the macro
to its write gates on the left. `runs/heron_cec_1_1.png` is release 1.1's, with its `FULL_SCALE` cells in blue,
`runs/heron_cec.png` release 1.0.2's, and `runs/heron_cec_routed.png` shows 1.0.2's every signal wire at full
size.

## Targets

Release 1.2 keeps every word of the sequence store through a register reset, a core reset or both, and reads `ID`
as 0x4845_0003, as a functional ECO of 2 cells on release 1.1's final database (`eco/store_reset/`,
`runs/eco_store_reset.rst`). Every figure below comes from the build of commit `df9cc8b` in the working build
folder: `signoff run signoff/heron_cec_eco2.toml -j 8 --record` for the sign-off figures and `make final-checks`
for the final checks' figures. A release run (`--release`, and `make signoff` in a clean checkout) has not been
recorded for 1.2 yet. Release 1.1's figures, and earlier releases', are in `doc/release_notes.rst`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Symbol cycles (full band, 35 segments) | at most 35,840 | 35,840 | `signoff run`, bench | `df9cc8b` |
| Latency, first grid read to last tap-buffer write | at most 64, fixed | 57, spread 0 | `signoff run`, bench | `df9cc8b` |
| Setup slack, extracted, 5% OCV, modes func and shift | 0 | func +13.5 ps at SS, +148.8 at TT, +224.8 at FF; shift +217.0 ps at SS | `signoff run` | `df9cc8b` |
| Hold slack, extracted, 5% OCV, modes func and shift | 0 | +6.4 ps at FF, +13.9 at TT, +16.0 at SS (func); +6.4 ps at FF (shift) | `signoff run` | `df9cc8b` |
| Slew | 320 ps | none over; worst 300.6 ps at SS | `signoff run` (`electrical`) | `df9cc8b` |
| Clock insertion, skew over every register and macro clock pin, at the corner's own delays | 350 ps, 80 ps; insertion margin at least the 20.6 ps spread seen between builds | SS 318.5 and 53.3 ps (31.5 ps below the limit), FF 218.7 and 38.7 ps | `make final-checks` | `df9cc8b` |
| Clock spine: trunk, feed and tap nets on M6 and M7, with the spacing rule | jogs below M6 at most 5 um and 10% of a net; every net with the rule | 97.9% of 4,222 um on M6 and M7; 10.3 um of jogs, longest 1.2 um; 45 of 45 nets with the rule | `make final-checks` (`check-spine`) | `df9cc8b` |
| Utilization (cells, taps, macros over the core) | 47% | 46.5%, 275.8 x 230.0 um core | `make final-checks` | `df9cc8b` |
| SLVT share of cells | at most 25% | 10.8% | `make final-checks` | `df9cc8b` |
| Placed cells | about 95,000 | 93,953 | `signoff run` | `df9cc8b` |
| ECO: cells added, moved, removed | at most 4, 0, 0 | 2, 0, 0; 12 nets routed again | `signoff run` (`goals`, `frozen`) | `df9cc8b` |
| Routing, M2 to M7 | no open, short or marker | 0 violations; 644,070 um | `signoff run` | `df9cc8b` |
| DRC | nothing beyond a stock block's markers | 0 (140 of 696 windows) | `signoff run` | `df9cc8b` |
| LVS, equivalence with the patched resynthesis and with the patched RTL | pass | pass | `signoff run` (`lvs`, `equiv`, `rtl`) | `df9cc8b` |
| Static IR drop | 3% per rail | 0.79% worst rail | `signoff run` | `df9cc8b` |
| Power on the workload at TT | | 105.63 mW (51.1 mW SRAMs, 13.9 mW clock) | `signoff run` | `df9cc8b` |
| Central network: setup slack, overflow, exceptions | positive, zero, none | +69.5 ps extracted, 0, none | `make final-checks` | `df9cc8b` |
| Hand-off views against the final database | within 1% or 1 ps | setup and hold 0.00 ps, clock to output within 0.91 ps at SS, TT and FF | `make final-checks` | `df9cc8b` |
| Committed views equal to the build's (`rebuilt`) | equal, Liberty within 1% | 4 of 4 views | `signoff run` | `df9cc8b` |
| Store through resets: cut accesses, other words changed | none changed | 24,480 cuts, 0 (`make eco2-store-cuts`); `test=reset` 86 cuts and the word-0 check | `make final-checks`, `signoff run` (bench) | `df9cc8b` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff run` | `df9cc8b` |
| Coverage (lines, branches) | 90% | 92.8%, 92.8% | `signoff run` | `df9cc8b` |
| Sign-off at SS, TT and FF, func and shift | SIGNOFF PASS | SIGNOFF PASS: 31 groups passed, the planted fault among them; antenna, levels and record (written) not applicable | `signoff run` | `df9cc8b` |

## Signed off

- Release 1.2's build at `df9cc8b` ended in SIGNOFF PASS for its own configuration (`signoff/heron_cec_eco2.toml`,
  31 groups, the planted fault `store_write_in_reset` among them), and `make final-checks` passed on its final
  database (`runs/eco_store_reset.rst`). It is not a release yet: `--release` and a clean checkout's `make signoff`
  have not been recorded for it.
- Release 1.1, commit `19d4b75`, is the last release. In a clean checkout, `make signoff NUM_CORES=8` rebuilt
  every ECO database byte-equal to the build signed off at `6b5e066`, passed the final checks, and ended in
  SIGNOFF PASS for release 1.0.2's configuration (28 groups) and the ECO's (30 groups), with `runs/signoff.csv`
  unchanged; `signoff run signoff/heron_cec_eco.toml --release` ended in SIGNOFF PASS with 31 groups
  (`runs/release_1_1.rst`).
- Release 1.0.2, commit `66d70f4`: `make signoff` and `signoff run --release` in clean checkouts ended in SIGNOFF
  PASS (`runs/release_1_0_2.rst`). Releases 1.0 (`b7ee22a`) and 1.0.1 (`3bbc71f`) are recorded in
  `runs/closing_pass.rst` and `runs/release_1_0_1.rst`.
- The committed views in `views/` are 1.2's; their header names the sha1 of the database they were written from
  (`d2ffbf86f8b4`), and sign-off's `rebuilt` found them equal to the build's. Release 1.1's are at `19d4b75`,
  1.0.2's at `66d70f4`.

## How far a rebuild repeats

- The flow now gives the release's databases wherever and however it is started. A fresh clone of `9b18261` in
  another folder, with its build folder at another path, started from a pseudo-terminal with a minimal environment
  and `LANG=C`, gave every stage database from synthesis to the ECO stage byte-equal to the release build's (the
  global-route file aside, whose detailed route is byte-equal), the committed LEF and Liberty views byte for byte,
  and SIGNOFF PASS with `rebuilt` passing (`runs/rebuild_1_0_2.rst`).
- Before `9b18261`, scan stitching removed its tie cells in an order that followed memory addresses, so the
  databases changed from the first placement step on with the lengths of the build path and the environment. The
  rebuilds of 1.0 and of 1.0.2 that failed `rebuilt` parted there; the host was not the cause
  (`runs/rebuild_1_0.rst`).
- Release 1.1: a clean checkout built release 1.0.2's flow from an empty folder (at `4d23802`, whose flow keys
  `19d4b75` keeps) and the ECO steps at `19d4b75`; release 1.0.2's start database, every ECO database (netlist
  change, placement, both route passes, closure) and the final database (`307abef79079`) came out byte for byte as
  in the working build, and the views equal to the committed ones (`runs/release_1_1.rst`).
- Every build compared so far ran on hosts with one fingerprint (`build/flow/host.log`); no other CPU or binary has
  been tried.

## Status

RTL and outline are frozen (`doc/specification.rst`, RTL freeze). `signoff/pending` is empty: no configuration
has an open sign-off item.

- Closed: everything that release 1.0.2 signs off, and the cause of the rebuilds that parted from the release
  (`runs/rebuild_1_0_2.rst`).
- Closed: release 1.1 (`19d4b75`), the `FULL_SCALE` ECO (`eco/full_scale/`). It added 415 cells with no start
  cell moved, routed them in a window with every other wire held (13.7 min and 15.9 GB at 8 threads in the release
  run, against 1.4 to 1.9 h and 40 GB for a whole-die route), passed every project check and ended in SIGNOFF PASS,
  `--release` included. Its builds and what each fixed are in `runs/eco_full_scale.rst`, the release in
  `runs/release_1_1.rst`.
- Closed in the build, not yet released: release 1.2 (`eco/store_reset/`, the specification's Release 1.2). A
  register reset at offset 0 of a store write rewrote word 0 in releases 1.0 to 1.1; the store port now takes no
  SRAM write while its reset is high, 2 new cells on release 1.1's final database with no start cell moved, and
  `ID` reads 0x4845_0003 by one rewired pin. The plan's review (`doc/design_review.rst`) found that the top-level
  cuts could not reach most of the port's states, so its harness of the real units joined the project as `make
  eco2-store-cuts` (24,480 cuts, every state met, two planted faults caught). The first build ran three nets over
  the sequence macros on M2, since the route window cut them; the second, with a wider window, signed off
  (`runs/eco_store_reset.rst`).
- Open: release 1.2's release runs (`signoff run signoff/heron_cec_eco2.toml --release`, and `make signoff` in a
  clean checkout, which now builds and signs off 1.0.2, 1.1 and 1.2).
- Releases 1.0 to 1.1 keep the word-0 fault: `make eco-known-miss` still shows it failing on 1.1's RTL
  (`changed word 0: 42b696a55a000000, was 42b696a539caef7f`).
- CI (`.ci/run`, `make -j 4 ci`) runs release 1.2's lock, design and bench groups on its patched RTL and `make
  eco2-store-cuts` with its selftest; release 1.1's groups run in `make signoff`. On a fresh clone of `df9cc8b`
  with an empty HOME, alone on the host, it passed in 856 s (14.3 min, 2,959 s of CPU), within the requirements'
  aim of 20 minutes. With release 1.1's groups it passed at `bf8b12a` in 1,113 s (3,861 s of CPU) on a host that
  ran slower, and at `c2d56b7` in 741 s (2,656 s of CPU). The flow to placement is its longest path.

## Known weaknesses

- Mutant draws other than sign-off's own (seeds 2 and 3 on release 1.1's design) left survivors. The 1.1 bench
  now catches six of them, the new logic's +63 mantissa among them, and draw 3 passes its bars; the rest do not
  show at the ports, or only from some power-up states (`runs/eco_full_scale.rst`). Draw 3 still leaves four
  survivors within the bars, one of them the tap buffer's `word_starts_bank` condition.
- Until `f9a5c87` the interface counted a write as in flight only once both its address and its data were
  accepted, while the register block (1.0.2 and 1.1) counts it from the first of the two, and answers SLVERR at a
  core register when a core reset starts in between. The interface now gives the register block's rule, and the
  1.1 bench checks both halves (`test=reset`); a copy of the RTL that follows the old rule fails that step. Release
  1.0.2's bench has no such step. The recorded ECO sign-off at `6b5e066` ran the bench before it; the release run
  at `19d4b75` ran it.
- Release 1.1's closure chose its swaps on an extraction that missed the wires of its new flops' pins and nets (bare
  brackets in their names, escaped only from `eco-final` on). Release 1.2's new names have no brackets, and its
  closure step fails unless each new net has wire in that extraction (`make eco2-extracted-selftest` shows the
  check failing on 1.1's).
- Release 1.2's store fix rests on the register block's clear of the request and the store port's reset rising at
  the same `clk` edge, which the reset registers and the 2:1 clock give. A change to either reset path would undo
  it; `make eco2-store-cuts` and `test=reset` fail if it moves.
- `test=reset`'s cuts run with the core idle, so at the top level they meet the store port only in `IDLE`,
  `FETCH_WAIT` and the first `STORE` cycle. The other states, with the descrambler running, are cut only in `make
  eco2-store-cuts`, a harness of the register block, store port, descrambler and reset registers rather than the
  whole block. Release 1.2's mutant draw put no mutant in the new gate; the harness's two planted faults stand in.
- The window route (`eco/full_scale/route_window.py`) drops every cell that the window does not wholly hold, so a
  window that cuts a macro lets the router run wires over it; release 1.2's first build did. A build should keep
  every macro near its changed nets wholly inside or wholly outside the window, which only sign-off's `routing`
  checks.
- Release 1.1's make file is frozen, so release 1.2's closure and final steps repeat its recipes with 1.2's paths.

- Four drawn mutants survive, within the bars: two clock gates forced open (power only), the 32-bit symbol timer's
  saturation (seen only after 2^32 cycles) and a sequence-store capture that no input can observe.
- No bench case drives a quantizer exponent of 6 or 7 through the RTL. The model's width check sweeps every value.
- The four-state run covers one segment and one user. It runs on release 1.2's RTL and on its gate netlist
  (`make check-final-four-state-netlist`, from `a30d83a` on); on the netlist `scan_out` stays unknown after reset
  in function mode, since each chain's last flop drives it and scan flops carry no reset, and that port is listed
  as expected (`eco/full_scale/four_state_netlist_expected.txt`).
- The SRAMs have typical timing and power views only and no layout, so paths and power through them are estimates,
  and routing, DRC and LVS read them as black boxes.
- The flow's ECO stage repairs only by threshold-voltage swaps; its added-cell path needs a detailed route of the
  whole die, which it has not finished (`runs/eco_incremental.rst`). Release 1.1's window route
  (`eco/full_scale/route_window.py`) routes added cells with every other wire held. The detailed router does not
  check corner spacing or end-of-line rules between its wires and held ones, so a clean window route can still
  leave such errors, which only sign-off's `routing` finds (6 in the second build, 1 in the third). They are
  routed again by a second pass (`eco/full_scale/route_fix.txt`) named from that check, so a new build whose first
  pass routes differently could need another entry.
- Hold at FF is +6.4 ps, on grid SRAM 3's write data.
- The detailed router takes the spine's guides as a cost, not a bound. A build could leave a spine net on M4 or M5,
  and `make check-spine` would then fail it.
- The views' SDCs are the block's own sign-off constraints; no top-level SDC is written (`doc/integration.rst`).
- A whole build takes about 3.5 hours at 8 threads, most of it detailed routing at 40 to 42 GB.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make -j 4 ci

It runs the model's self-checks, checks the committed bench vectors, shows the bench failing against the
platform's OR-writing SRAM models, runs `signoff run signoff/heron_cec.toml --only
lock,design,bench,mutants,coverage` beside the flow, takes the flow through detailed placement with its floorplan, scan and
constraint checks (each also shown failing on a damaged copy), runs `signoff run --early` on the placed database,
shows the clock-tree check failing on the untreed placement, runs the scan shift simulation on the placed netlist,
and runs the four-state simulation with its failing copy.

| Command | What it does |
|---|---|
| `make bench` | the ten testbench runs in Verilator with overwrite SRAM models |
| `make four-state` | a four-state Icarus run in which no control output may be unknown after reset |
| `make place` | synthesis, floorplan, power grid, scan, placement (in `build/flow`) |
| `make scan-sim` | shift pseudo-random bits through all 16 scan chains of the placed netlist |
| `make final` | the flow on to detailed routing, fill, the final database and the GDS |
| `make eco` | the routed-database ECO from extracted wires: threshold-voltage swaps for slew, setup and hold, applied to the routed database outside openroad's router (`flow/scripts/eco_apply.py`) so that every wire stands, then judged on fresh extraction; upsizing and hold buffers, which cost a detailed route of the whole die, only with `HERON_ECO_ADD_CELLS = 1`; a database with nothing to repair is carried on unchanged |
| `make views` | GDS, LEF, both netlists, SPEF, an SDC per mode and a Liberty view per corner of release 1.2's final database in `build/views` |
| `make check-views` | the views against the final database and the GDS and database that sign-off reads, with `make check-views-selftest` |
| `make views-commit` | copy the LEF and Liberty views, with their headers, into `views/` |
| `make final-checks` | the floorplan, clock-tree, central-network, scan, four-state (RTL and gate netlist), start-release bench, views and clock-spine checks and `make eco2-store-cuts` on release 1.2's final database and RTL, each with its self-test |
| `make check-spine` | the trunk, feed and tap nets of the clock on M6 and M7 in the final database, with `make check-spine-selftest` |
| `make TARGET` | release 1.1's ECO steps, each keyed on its inputs' content: `eco-sources` (patched RTL and bench in `build/eco/src`), `eco-design`, `eco-resynth`, `eco-synth`, `eco-hookup-proof`, `eco-points`, `eco-netlist`, `eco-place`, `eco-route`, `eco-route-fix` (a second pass for the nets that `route_fix.txt` lists), `eco-close`, `eco-final`, `eco-image` (the picture of release 1.1), `eco-known-miss` |
| `make TARGET` | release 1.2's steps on release 1.1's final database: `eco2-sources` (1.1's copy with 1.2's patches in `build/eco2/src`), `eco2-design`, `eco2-resynth`, `eco2-netlist`, `eco2-place`, `eco2-route`, `eco2-route-fix`, `eco2-close`, `eco2-final`, `eco2-image` (the pictures of release 1.2), `eco2-store-cuts` and `eco2-store-cuts-selftest` (the store cut by resets in a harness of the real units), `eco2-extracted-selftest` |
| `make -C flow summary-image` | the README's picture, from the ECO stage's final database |
| `flow/scripts/repeat_place_matrix.sh` | the first placement step under eleven start conditions, each in an empty folder (`flow/scripts/repeat_place.sh` runs one) |
| `make -C flow stage-hashes` | the sha1 of each stage database, to compare two builds; each stage also writes its host to `build/flow/host.log` |
| `make signoff` | every result from a clean checkout: release 1.0.2's database and its sign-off, release 1.1's ECO and its sign-off, release 1.2's ECO on it, its views, the final checks on it and its sign-off |

Make `build/` a link to a cache folder before long runs. Each flow stage is keyed on the content of its inputs.

## Tools

The project needs `signoff` (the sign-off command; only its SIGNOFF PASS signs the block off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout and Python 3 with NumPy.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and reset registers behind wrappers |
| `tb/` | the top-level testbench, overwrite SRAM models and the clock-gate model for the project's own runs |
| `model/` | the reference model and the generator of `tests/cases/` |
| `flow/` | ORFS configuration, SDC files by mode, floorplan, power-grid, scan and check scripts |
| `eco/full_scale/` | release 1.1's patches and ECO steps on release 1.0.2's database |
| `eco/store_reset/` | release 1.2's patches, ECO steps on release 1.1's database and the store-cut harness |
| `tests/cases/` | the bench's vectors and the faults that sign-off and the selftests plant |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration guide and the draft release notes |
| `views/` | the LEF and Liberty views handed to the chip, each naming the run that built it |
| `runs/` | the run table and a record of each run that decided something |
