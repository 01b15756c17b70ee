# Heron-CEC

Heron-CEC is the uplink SRS channel-estimate compressor of a massive-MIMO fronthaul gateway. It takes comb-2 SRS
bins of a 64-antenna radio on a 128-bit AXI4-Stream, removes the base sequence, turns each 8-PRB antenna segment
into 64 delay taps with a four-lane IDFT, cuts a four-tap window for each of up to eight cyclic-shift users, and
streams the windows in block floating point (7-bit I/Q with a shared exponent) to the beamforming weight engine. A
tracker moves each user's window to the power peak of the previous symbol. The block, `heron_cec`, is hardened flat
in ASAP7 at 1.125 GHz (889 ps, SS, 0.63 V, 100 C) with ten SRAM macros.

![Placed layout](runs/heron_cec_placed.png)

## Targets

Figures come from the runs named, at the commit given. The layout figures are from the pass on the frozen outline
(`runs/freeze_pass.rst`), built from a clean checkout of `298bb88`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Symbol cycles (full band, 35 segments) | at most 35,840 | 35,840 | bench `test=workload` | `298bb88` |
| Latency, first grid read to last tap-buffer write | at most 64, fixed | 57, spread 0 | bench `test=workload` | `298bb88` |
| Setup slack at SS, global route, 889 ps | 0 | +3.2 ps, TNS 0 | `runs/freeze_pass.rst` | `298bb88` |
| Hold at FF, global route | 0 | +11.3 ps | `runs/freeze_pass.rst` | `298bb88` |
| Utilization (cells, taps, macros over the core) | 47% | 46.7% at global route, 275.8 x 230.0 um core | `runs/freeze_pass.rst` | `298bb88` |
| SLVT share of cells | at most 25% | 11.4% at global route | `runs/freeze_pass.rst` | `298bb88` |
| Placed cells | planned 50,000, corrected to about 95,000 | 95,332 at global route | `runs/freeze_pass.rst` | `298bb88` |
| Global-route overflow, M2 to M7 | 0 | 0 | `runs/freeze_pass.rst` | `298bb88` |
| Clock insertion, skew (SS and FF) | 350 ps, 80 ps | SS 464.9 and 159.8 ps, FF 334.9 and 130.1 ps, at global route: missed | `runs/freeze_pass.rst` | `298bb88` |
| Central network: setup slack, overflow, exceptions | positive, zero, none | +48.5 ps, 0, none, at global route | `runs/freeze_pass.rst` | `298bb88` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff run --only ...,mutants` | `298bb88` |
| Coverage (lines, branches) | 90% | passed | `signoff run --only coverage` | `298bb88` |
| No control output unknown after reset | none | none on 14 ports over 2,338 edges | `runs/four_state.rst` | `1e0bae4` |
| Scan chains, shift simulation | 16 chains, every flop | 16 chains, 16,194 SDFH flops shift on the placed netlist | `runs/scan_shift.rst` | `cb66f77` |
| Clock insertion, skew with the placed trunk (SS and FF) | 350 ps, 80 ps | SS 409.8 and 87.2 ps (missed), FF 293.7 and 76.2 ps (met), at the clock-tree stage; setup -8.6 ps on 71 port paths there | `runs/clock_tree_trunk.rst` | `a6b25fc` |
| Static IR drop | 3% per rail | not measured | | |
| Sign-off at SS, TT and FF, func and shift | SIGNOFF PASS | lock, design, bench, mutants and coverage pass; the whole run waits for the routed database | | |

## Status

The block is not signed off. RTL is frozen at `1e0bae4`; from there on an RTL change cites a report, a review or a
failing test. The outline is frozen at a 275.832 x 230.040 um core (63,452 um2) in a 280.152 x 234.360 um die
(65,656 um2), sized from the first pass's routed cell area at 47% utilization in a 1.2:1 rectangle.
`signoff/pending` lists every open sign-off item with its reason.

- Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`) and the review table
  (`doc/design_review.rst`); the bit-exact reference model and its vectors; the full RTL with LANES = 4 and all ten
  macros; the top-level testbench, whose ten runs pass in Verilator and under `signoff run --only
  lock,design,bench,mutants,coverage`; the four-state run; scan with 16 chains; placement, clock tree and global
  route at 889 ps on the frozen outline with setup and hold met and no overflow.
- Open: the clock tree's insertion and skew. The flow now builds the plan's placed trunk (`runs/clock_tree_trunk.rst`),
  which meets both limits at FF and misses them at SS by 60 ps and 7 ps at the clock-tree stage; the routed pass of
  `298bb88` was built with the tree builder's own tree, before the trunk. Also open: detailed routing, the GDS and
  the hand-off views of the frozen design; a whole sign-off run; IR drop; the clock-tree, central-network and scan
  checks on the routed, extracted database.

## Known weaknesses

- Four drawn mutants survive, within the bars. Two force a clock gate open (the grid reader's and the tracker
  pipeline's) and change only power; the bench may not look inside the design, so no port shows them. One stops
  the 32-bit symbol timer from saturating, which shows only after 2^32 cycles in one symbol. One moves the sequence
  store's request capture by a cycle, which no input sequence can observe, since a new request waits for the last
  acknowledge.
- The bench's clock half-period rounds to whole picoseconds, so it runs at 0.890 ns rather than 0.889 ns.
- No bench case drives a quantizer exponent of 6 or 7 through the RTL; the 48-bin input keeps taps under about
  2,200. The model's width check sweeps every 13-bit value.
- The tracker (18,800 cells) and the IDFT (27,200) are far above the plan's estimates; the tracker's register
  files pay a multiplexer per bit because ASAP7 has no enable flip-flop.
- Hold repair after the tree added about 9,000 buffers, mostly on scan links at the 15 ps margin.
- The four-state run covers one segment and one user, without backpressure or framing errors, and runs on RTL only.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, checks the committed bench vectors, shows the bench failing against the
platform's OR-writing SRAM models, runs `signoff run signoff/heron_cec.toml --only
lock,design,bench,mutants,coverage`, takes the flow through detailed placement with its floorplan, scan and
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
| `make views` | GDS, LEF, netlist, SPEF, an SDC per mode and a Liberty view per corner in `build/views` |
| `make final-checks` | the floorplan, clock-tree, central-network, scan and four-state checks on the final database |
| `make signoff` | every result from a clean checkout, the views, the final checks and the sign-off command |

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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | the run table and a record of each run that decided something |
